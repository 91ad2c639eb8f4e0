# RELEASE 1.2: THE PROGRESS ECO
# Release 1.2 puts the PROGRESS register into release 1.1's final database by a scripted ECO. The
# RTL and bench changes are patches in releases/1.1/eco/progress, applied to a copy of release
# 1.1's rtl/, tb/ and model/ that the ECO's sign-off configuration reads. The change alone is
# synthesized from aut_progress_patch.sv and spliced into the start database by patch.tcl. Release
# 1.1's ECO stage, final stage and GDS then run on the patched database in a work folder of their
# own, where they route the patch's nets with the repair's.
PROGRESS_DIR := $(BUILD)/progress
PROGRESS_SRC := $(PROGRESS_DIR)/src
PROGRESS_DESIGN := $(PROGRESS_DIR)/design.json
PROGRESS_PATCHES := releases/1.1/eco/progress/rtl.patch releases/1.1/eco/progress/bench.patch
PROGRESS_WORK := $(PROGRESS_DIR)/erft_aut
PROGRESS_SYNTH := $(PROGRESS_DIR)/synth/1_2_yosys.v
PROGRESS_PATCH_WORK := $(PROGRESS_DIR)/patch_synth
PROGRESS_PATCH_DIR := $(PROGRESS_WORK)/patch
PROGRESS_CELLS := $(PROGRESS_PATCH_DIR)/cells.tcl
PROGRESS_PATCHED_ODB := $(PROGRESS_PATCH_DIR)/patched.odb
PROGRESS_FINAL_ODB := $(PROGRESS_WORK)/final/final.odb
PROGRESS_FINAL_GDS := $(PROGRESS_WORK)/final/final.gds
PROGRESS_START ?= $(FINAL_ODB)

# SOURCES
# The copy's design JSON names the patched files by their paths from the project's root. The copy
# and both syntheses are made again only when the content of their inputs changes, as the layout
# stages are.
PROGRESS_STAMPS := $(PROGRESS_DIR)/stamps
PROGRESS_INPUTS := releases/1.1/design.json $(PROGRESS_PATCHES) \
	$(wildcard releases/1.1/rtl/*.sv releases/1.1/rtl/models/*.sv releases/1.1/tb/*.sv releases/1.1/model/*.py)

.PHONY: progress_source
progress_source: $(PROGRESS_DESIGN)

$(PROGRESS_STAMPS)/source: $(PROGRESS_INPUTS) FORCE
	$(call stamp,)

$(PROGRESS_DESIGN): $(PROGRESS_STAMPS)/source
	rm -rf $(PROGRESS_SRC)
	mkdir -p $(PROGRESS_SRC)
	cp -r releases/1.1/rtl releases/1.1/tb releases/1.1/model $(PROGRESS_SRC)
	for patch in $(PROGRESS_PATCHES); do patch -p1 -s -d $(PROGRESS_SRC) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; design = json.load(open("releases/1.1/design.json")); \
		moved = lambda path: sys.argv[1] + path[12:] if path.split("/")[:3] in (["releases", "1.1", part] for part in ("rtl", "tb", "model")) else path; \
		design["files"] = [moved(path) for path in design["files"]]; \
		design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
		design["model"] = moved(design["model"]); \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' $(PROGRESS_SRC:$(CURDIR)/%=%) $@

# SYNTHESIS
# The whole changed RTL, which the ECO's equivalence check reads, and the change alone.
.PHONY: progress_synth
progress_synth: $(PROGRESS_SYNTH) $(PROGRESS_CELLS)

$(PROGRESS_STAMPS)/synth: $(PROGRESS_STAMPS)/source $(PLATFORM_STAMP) FORCE
	$(call stamp,)

$(PROGRESS_SYNTH): $(PROGRESS_STAMPS)/synth $(PROGRESS_DESIGN)
	$(ORFS) WORK_HOME=$(PROGRESS_DIR)/synth_work DESIGN_JSON=$(PROGRESS_DESIGN) synth
	mkdir -p $(@D)
	cp -p $(PROGRESS_DIR)/synth_work/results/asap7/erft_aut/base/1_2_yosys.v $@

$(PROGRESS_STAMPS)/cells: releases/1.1/eco/progress/aut_progress_patch.sv releases/1.1/eco/progress/aut_progress_patch.sdc \
		releases/1.1/eco/progress/patch.json releases/1.1/flow/scripts/eco_netlist.py $(PLATFORM_STAMP) FORCE
	$(call stamp,)

$(PROGRESS_CELLS): $(PROGRESS_STAMPS)/cells
	$(ORFS) WORK_HOME=$(PROGRESS_PATCH_WORK) DESIGN_NAME=aut_progress_patch DESIGN_JSON=$(CURDIR)/releases/1.1/eco/progress/patch.json synth
	mkdir -p $(@D)
	$(PYTHON) releases/1.1/flow/scripts/eco_netlist.py $(PROGRESS_PATCH_WORK)/results/asap7/aut_progress_patch/base/1_2_yosys.v \
		--top aut_progress_patch --out $@

# SPLICE
# Each new flop takes an ungated clk_core leaf, and a leaf takes at most four of them.
PROGRESS_SETTINGS = PROGRESS_SINKS_PER_LEAF=4

$(PROGRESS_WORK)/stamps/patch: $(PROGRESS_START) $(PROGRESS_CELLS) releases/1.1/eco/progress/patch.tcl $(PNR_UTIL) FORCE
	$(call stamp,$(PROGRESS_SETTINGS))

$(PROGRESS_PATCHED_ODB): $(PROGRESS_WORK)/stamps/patch
	mkdir -p $(@D)
	$(PNR_ENV) $(PROGRESS_SETTINGS) PROGRESS_START_ODB=$(PROGRESS_START) PROGRESS_CELLS=$(PROGRESS_CELLS) \
		PROGRESS_PATCH_NETS=$(@D)/patch_nets.txt PROGRESS_PATCHED_ODB=$@ \
		$(OPENROAD_RUN) releases/1.1/eco/progress/patch.tcl > $(@D)/patch.log 2>&1 || { tail -40 $(@D)/patch.log; rm -f $@; exit 1; }
	grep '^progress:' $(@D)/patch.log

# ECO, FINAL AND GDS
# Release 1.1's stages, with the patched database as their routed input.
# The router's copy of the technology is release 1.1's. The ECO check also counts markers that
# name a cell on a routed net (ECO_CHECK_CELLS), since the new cells sit under held wires, while
# release 1.1's own stage keeps the rule that rebuilt its layout.
PROGRESS_MAKE = ECO_CHECK_CELLS=1 $(MAKE) --no-print-directory -f releases/1.1/Makefile WORK_HOME=$(PROGRESS_WORK) ROUTE_TECH_LEF=$(ROUTE_TECH_LEF) \
	ROUTED_DEF=$(PROGRESS_PATCH_DIR)/patched.def ECO_EXTRA_NETS=$(PROGRESS_PATCH_DIR)/patch_nets.txt \
	-o $(PROGRESS_PATCH_DIR)/patched.def

.PHONY: progress_gds progress_views
progress_gds: $(PROGRESS_PATCHED_ODB) $(PROGRESS_SYNTH) $(ROUTE_TECH_LEF)
	$(PROGRESS_MAKE) gds
	$(MAKE) --no-print-directory -f releases/1.1/Makefile $(PROGRESS_WORK)/final/progress_paths.rpt $(PROGRESS_WORK)/final/eco_cells.png

# The worst paths of the change at SS and FF
$(PROGRESS_WORK)/final/progress_paths.rpt: $(PROGRESS_FINAL_ODB) releases/1.1/eco/progress/report.tcl
	$(PNR_ENV) FINAL_ODB=$(PROGRESS_FINAL_ODB) $(OPENROAD_RUN) releases/1.1/eco/progress/report.tcl > $(@D)/progress_paths.log 2>&1 \
		|| { tail -20 $(@D)/progress_paths.log; rm -f $@; exit 1; }
	cat $@

progress_views: progress_gds
	$(PROGRESS_MAKE) block_views

# The cells that release 1.1's final layout lacks, over the cell outlines and the SRAMs
$(PROGRESS_WORK)/final/eco_cells.png: $(PROGRESS_FINAL_ODB)
	$(PNR_PYTHON) releases/1.1/flow/scripts/layout_image.py $(basename $<).def $@ --new-since $(basename $(FINAL_ODB)).def --width 600 \
		--macro fakeregfile_128x64 $(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,--lef $(lef))
