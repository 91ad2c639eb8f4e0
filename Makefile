FLOW_HOME ?= /opt/orfs/flow

# Plain make builds release 1.4, the 1,200 MHz grade with spare cells, to GDS, signs it off and
# writes its hand-off views, and rebuilds releases 1.1, 1.2 and 1.3 to check their final layouts
# against the recorded ones.
.DEFAULT_GOAL := all
PYTHON ?= python3
BUILD := $(CURDIR)/build
GRADE := erft_aut_1200
WORK_HOME := $(BUILD)/$(GRADE)_spares

# PLATFORM
# The grade keeps a platform copy of its own, since the releases' build writes build/platform.
PLATFORM_DIR := $(WORK_HOME)/platform/asap7

.PHONY: platform
platform:
	$(PYTHON) flow/platform/setup_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

# SYNTHESIS
ORFS_RESULTS := $(WORK_HOME)/results/asap7/erft_aut/base
SYNTH_NETLIST := $(WORK_HOME)/synth/1_2_yosys.v

# The platform's list is replaced on the command line, since its config.mk
# sets it after ours. ICG cells stay usable, and DFFHQx4 is barred because it
# has no scan twin, so flops map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=base \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

# ORFS decides whether synthesis is up to date, and the copy keeps the date of
# its netlist, so that later stages start again only after a new synthesis.
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): platform
	$(ORFS) synth
	mkdir -p $(@D)
	cp -p $(ORFS_RESULTS)/1_2_yosys.v $@

-include flow/pnr.mk


# RELEASES 1.1 AND 1.2
# releases/1.1 holds release 1.1's sources, design JSON, SDC, stage settings and scripts as they
# built it, with release 1.2's ECO. Its own Makefile builds release 1.1 in build/erft_aut and
# release 1.2 in build/progress, and serves their function checks, sign-off and views. The final
# DEFs of both must equal the ones recorded in releases/final_def.sha256.
# Its Makefile was written for a serial make, so it runs with one job beside the grade's.
RELEASE_MAKE = $(MAKE) --no-print-directory -j1 -f releases/1.1/Makefile
RELEASE_HASHES := releases/final_def.sha256

.PHONY: release_defs release_check release_check_cases release_signoff release_views
release_defs:
	$(RELEASE_MAKE) progress_gds

# Release 1.4's final DEF, from the mainline flow, is checked beside them.
release_check: release_defs release_13 $(FINAL_GDS) release_check_cases
	sha256sum --check --strict $(RELEASE_HASHES)

# A list whose first hash is changed in one digit must fail on that hash, with both DEFs there, so
# that a missing file ("FAILED open or read") does not count.
release_check_cases: release_defs release_13 $(FINAL_GDS)
	mkdir -p $(BUILD)/release_check
	sed '1{s/^0/1/;t;s/^./0/}' $(RELEASE_HASHES) > $(BUILD)/release_check/final_def_changed.sha256
	! cmp -s $(RELEASE_HASHES) $(BUILD)/release_check/final_def_changed.sha256
	@if sha256sum --check --strict $(BUILD)/release_check/final_def_changed.sha256 > $(BUILD)/release_check/final_def_changed.log 2>&1; \
		then echo "final_def_changed: the check passed a bad list"; exit 1; fi
	grep -E ': FAILED$$' $(BUILD)/release_check/final_def_changed.log
	@if grep -F 'FAILED open or read' $(BUILD)/release_check/final_def_changed.log; then \
		echo "final_def_changed: a final DEF is missing"; exit 1; fi
	@echo "final_def_changed: failed as it must"

release_signoff:
	$(RELEASE_MAKE) signoff

release_views:
	$(RELEASE_MAKE) views

# RELEASE 1.3
# Release 1.3 is built by its own Makefile from its release commit, which git archive writes to
# build/release_1.3/src, into build/release_1.3. Its final database is release 1.4's frozen start,
# and its final DEF must equal the recorded one.
RELEASE_13_COMMIT := 0cbfacfaeba185b23247f5cba21bb9856fea7e69
RELEASE_13_SRC := $(BUILD)/release_1.3/src
RELEASE_13_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_13_SRC) BUILD=$(BUILD)/release_1.3

.PHONY: release_13 release_13_src
release_13_src:
	@if [ "$$(cat $(RELEASE_13_SRC)/.commit 2>/dev/null)" != "$(RELEASE_13_COMMIT)" ]; then \
		rm -rf $(RELEASE_13_SRC) && mkdir -p $(RELEASE_13_SRC) \
		&& git archive $(RELEASE_13_COMMIT) | tar -x -C $(RELEASE_13_SRC) \
		&& echo $(RELEASE_13_COMMIT) > $(RELEASE_13_SRC)/.commit \
		|| { echo "release_13: cannot write commit $(RELEASE_13_COMMIT) to $(RELEASE_13_SRC)"; rm -rf $(RELEASE_13_SRC); exit 1; }; \
	fi

release_13: release_13_src
	$(RELEASE_13_MAKE) gds

# RELEASE 1.2 AT THE GRADE'S CLOCKS
# Release 1.2's final layout and parasitics timed under the grade's constraints, with each failing
# endpoint counted in a class of paths, at SS and FF. It builds nothing. The grade's own final
# layout takes RETIME_FINAL=$(WORK_HOME)/final RETIME_DIR=$(WORK_HOME)/classes.
RELEASE_FINAL := $(BUILD)/progress/erft_aut/final
RETIME_FINAL ?= $(RELEASE_FINAL)
RETIME_DIR ?= $(WORK_HOME)/retime

.PHONY: retime_release
retime_release: platform
	mkdir -p $(RETIME_DIR)
	@for corner in SS FF; do \
		$(PNR_ENV) RETIME_CORNER=$$corner RETIME_ODB=$(RETIME_FINAL)/final.odb RETIME_SPEF=$(RETIME_FINAL)/final.spef \
			RETIME_TABLE=$(RETIME_DIR)/classes_$$corner.txt $(OPENROAD_RUN) tools/retime_classes.tcl \
			> $(RETIME_DIR)/retime_$$corner.log 2>&1 || { tail -20 $(RETIME_DIR)/retime_$$corner.log; exit 1; }; \
		cat $(RETIME_DIR)/classes_$$corner.txt; \
	done

# CLOCK FIGURES
# Insertion delay and skew of both clocks and the least SRAM clock lead on a routed layout, one
# corner a session. Release 1.2's figures come from CLOCK_ODB=$(RELEASE_FINAL)/final.odb with
# CLOCK_SDC=releases/1.1/constraints/erft_aut_func.sdc.
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SDC ?= constraints/erft_aut_func.sdc
CLOCK_DIR ?= $(WORK_HOME)/clock

.PHONY: clock_figures
clock_figures: platform
	mkdir -p $(CLOCK_DIR)
	@for corner in SS TT FF; do \
		$(PNR_ENV) FUNC_SDC=$(CLOCK_SDC) CLOCK_CORNER=$$corner \
			CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(basename $(CLOCK_ODB)).spef CLOCK_TABLE=$(CLOCK_DIR)/clock_$$corner.txt \
			$(OPENROAD_RUN) tools/clock_figures.tcl > $(CLOCK_DIR)/clock_$$corner.log 2>&1 \
			|| { tail -20 $(CLOCK_DIR)/clock_$$corner.log; exit 1; }; \
		cat $(CLOCK_DIR)/clock_$$corner.txt; \
	done

# RESET TO ENABLE PATH
# The path from rst_cfg_n to the enable synchronizer's first stage on each release's final layout at
# SS, under that release's own functional SDC with one clk_core period as the path's bound, as the
# SDC sets it from release 1.4 on. Release 1.3's SDC is read from a run-time copy that sources its
# own common SDC. It builds nothing: releases 1.1 to 1.3 come from make release_check.
RESET_PATH_DIR := $(BUILD)/reset_path
RESET_PATH_LAYOUTS := \
	release_1.1=$(BUILD)/erft_aut/final=releases/1.1/constraints/erft_aut_func.sdc \
	release_1.2=$(BUILD)/progress/erft_aut/final=releases/1.1/constraints/erft_aut_func.sdc \
	release_1.3=$(BUILD)/release_1.3/erft_aut_1200/final=$(RESET_PATH_DIR)/release_1.3_func.sdc \
	release_1.4=$(WORK_HOME)/final=constraints/erft_aut_func.sdc

.PHONY: reset_enable_path
reset_enable_path: platform
	mkdir -p $(RESET_PATH_DIR)
	sed 's#^source constraints/#source $(RELEASE_13_SRC)/constraints/#' $(RELEASE_13_SRC)/constraints/erft_aut_func.sdc \
		> $(RESET_PATH_DIR)/release_1.3_func.sdc
	grep -q '^source $(RELEASE_13_SRC)/constraints/erft_aut_common.sdc$$' $(RESET_PATH_DIR)/release_1.3_func.sdc
	@rm -f $(RESET_PATH_DIR)/reset_path.txt; \
	for layout in $(RESET_PATH_LAYOUTS); do \
		name=$${layout%%=*}; rest=$${layout#*=}; final=$${rest%%=*}; sdc=$${rest#*=}; \
		$(PNR_ENV) FUNC_SDC=$$sdc RESET_PATH_NAME=$$name RESET_PATH_ODB=$$final/final.odb RESET_PATH_SPEF=$$final/final.spef \
			RESET_PATH_TABLE=$(RESET_PATH_DIR)/$$name.txt $(OPENROAD_RUN) tools/reset_enable_path.tcl \
			> $(RESET_PATH_DIR)/$$name.log 2>&1 || { tail -20 $(RESET_PATH_DIR)/$$name.log; exit 1; }; \
		cat $(RESET_PATH_DIR)/$$name.txt | tee -a $(RESET_PATH_DIR)/reset_path.txt; \
	done

# THE LOCKED BENCH ON RELEASES 1.1 AND 1.2
# Release 1.4's bench (tb/) built by Verilator against release 1.1's RTL (releases/1.1/rtl) and
# release 1.2's (the patched copy in build/progress/src), each with its SRAM model, with the clock
# gate cell modelled by tests/cases/icg_cell_model.sv, and run once with its queue run's plusargs
# at their clk_core period of 0.943 ns. The bench checks the grade's interface, so release 1.1 also
# fails its PROGRESS reads. The target prints each run's ERROR lines and verdict, and fails when a
# build or a run gives no verdict line. It builds no layout.
OLD_BENCH_DIR := $(BUILD)/old_release_bench
OLD_BENCH_RUN := +test=queue +seed=5 +period_ns=0.943
OLD_BENCH_RTL = \
	release_1.1=releases/1.1/rtl/models/fakeregfile_128x64.sv,$(shell $(PYTHON) -c 'import json; print(",".join(json.load(open("releases/1.1/design.json"))["files"]))') \
	release_1.2=$(BUILD)/progress/src/rtl/models/fakeregfile_128x64.sv,$(shell $(PYTHON) -c 'import json; print(",".join(json.load(open("$(BUILD)/progress/design.json"))["files"]))')

.PHONY: old_release_bench old_release_source
old_release_source:
	$(RELEASE_MAKE) progress_source

old_release_bench: old_release_source
	mkdir -p $(OLD_BENCH_DIR)
	@rm -f $(OLD_BENCH_DIR)/verdicts.txt; \
	for entry in $(OLD_BENCH_RTL); do \
		name=$${entry%%=*}; files=$$(echo $${entry#*=} | tr , ' '); \
		rm -rf $(OLD_BENCH_DIR)/$$name; \
		verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module erft_aut_tb --timescale 1ns/1ps \
			-Mdir $(OLD_BENCH_DIR)/$$name -j 4 tests/cases/icg_cell_model.sv $$files tb/aut_scratchpad.sv tb/erft_aut_tb.sv \
			> $(OLD_BENCH_DIR)/$$name.build.log 2>&1 || { tail -20 $(OLD_BENCH_DIR)/$$name.build.log; exit 1; }; \
		timeout 300 $(OLD_BENCH_DIR)/$$name/Verft_aut_tb $(OLD_BENCH_RUN) > $(OLD_BENCH_DIR)/$$name.log 2>&1; \
		grep -q -E '^BENCH (PASS|FAIL)$$' $(OLD_BENCH_DIR)/$$name.log || { tail -20 $(OLD_BENCH_DIR)/$$name.log; echo "old_release_bench: $$name gave no verdict"; exit 1; }; \
		grep -E '^(ERROR|BENCH)' $(OLD_BENCH_DIR)/$$name.log | sed "s/^/$$name: /" | tee -a $(OLD_BENCH_DIR)/verdicts.txt; \
	done

# ECO PATH TRACE
# The worst setup path at SS and the hold paths at FF from one input port (TRACE_FROM), on release
# 1.4's routed layout before the ECO (with the extraction that the ECO's clock pass read) and on its
# final layout, each corner in a session of its own (tools/eco_path_trace.tcl). It builds nothing.
TRACE_DIR := $(BUILD)/eco_path_trace
TRACE_FROM ?= cmd_desc[23]
TRACE_LAYOUTS := \
	before_eco=$(WORK_HOME)/route/route.odb=$(WORK_HOME)/eco_clock/before.spef \
	final=$(FINAL_ODB)=$(WORK_HOME)/final/final.spef

.PHONY: eco_path_trace
eco_path_trace: platform
	mkdir -p $(TRACE_DIR)
	@rm -f $(TRACE_DIR)/trace.txt; \
	for layout in $(TRACE_LAYOUTS); do \
		name=$${layout%%=*}; rest=$${layout#*=}; odb=$${rest%%=*}; spef=$${rest#*=}; \
		for corner in SS FF; do \
			$(PNR_ENV) TRACE_NAME=$$name TRACE_CORNER=$$corner TRACE_ODB=$$odb TRACE_SPEF=$$spef TRACE_FROM='$(TRACE_FROM)' \
				$(OPENROAD_RUN) tools/eco_path_trace.tcl > $(TRACE_DIR)/$$name.$$corner.log 2>&1 \
				|| { tail -20 $(TRACE_DIR)/$$name.$$corner.log; exit 1; }; \
			grep '^trace ' $(TRACE_DIR)/$$name.$$corner.log | tee -a $(TRACE_DIR)/trace.txt; \
		done; \
	done

# DRC DRAWS
# signoff's drc check runs the deck on 36 of the die's 143 windows, and --seed draws others.
# drc_draws runs the check once for each seed of DRC_SEEDS, each into a folder of its own, and then
# tools/drc_windows.py maps the clips of those draws and of the whole sign-off's default draw to
# windows, and lists each window that holds cells and that no draw checked. It fails when a draw
# fails or such a window is left. A draw is run again when the DEF or the configuration changed.
# With the default draw, the seeds below draw every window that holds cells on release 1.4's final
# layout (runs/028): twenty chosen from probes of release 1.3's layout (runs/022) and three (317, 252,
# 248) from probes of release 1.4's. A draw follows the layout, so they hold for that layout only.
# Release 1.2's ECO windows: DRC_CONFIG=signoff/erft_aut_progress.toml
# DRC_DEF=$(RELEASE_FINAL)/final.def DRC_SINCE=$(BUILD)/erft_aut/final/final.def
# DRC_DEFAULT=$(BUILD)/signoff/erft_aut-progress/drc DRC_SEEDS="305 307 310 311 340", after
# make release_signoff for the default draw.
DRC_CONFIG ?= $(SIGNOFF_CONFIG)
DRC_DEF ?= $(WORK_HOME)/final/final.def
DRC_DEFAULT ?= $(SIGNOFF_OUT)/drc
DRC_SINCE ?=
DRC_SEEDS ?= 174 22 69 156 63 4 11 12 164 6 9 13 16 36 38 138 163 177 199 214 317 252 248
DRC_DIR ?= $(BUILD)/drc_draws/$(notdir $(basename $(DRC_CONFIG)))
DRC_JOBS ?= 4

.PHONY: drc_draws
drc_draws: platform
	mkdir -p $(DRC_DIR)
	@test -f $(DRC_DEF) || { echo "drc_draws: no $(DRC_DEF)"; exit 1; }
	@ls $(DRC_DEFAULT)/window*.gds > /dev/null 2>&1 || { echo "drc_draws: no default draw in $(DRC_DEFAULT)"; exit 1; }
	@stamp=$$(cat $(DRC_DEF) $(DRC_CONFIG) | sha256sum | cut -c1-64); \
	for seed in $(DRC_SEEDS); do \
		out=$(DRC_DIR)/seed$$seed; \
		if [ -f $$out.stamp ] && [ "$$(cat $$out.stamp)" = "$$stamp" ]; then echo "seed $$seed: drawn before"; continue; fi; \
		rm -f $$out.stamp; \
		signoff run $(DRC_CONFIG) --only drc --seed $$seed --out $$out -j $(DRC_JOBS) > $$out.log 2>&1; \
		grep -q '^PASS  drc' $$out.log || { tail -20 $$out.log; echo "drc_draws: seed $$seed failed"; exit 1; }; \
		echo "$$stamp" > $$out.stamp; \
		grep '^PASS  drc' $$out.log | sed "s/^/seed $$seed: /"; \
	done
	$(PNR_PYTHON) tools/drc_windows.py default=$(DRC_DEFAULT) $(foreach seed,$(DRC_SEEDS),seed$(seed)=$(DRC_DIR)/seed$(seed)/drc) \
		--def $(DRC_DEF) $(if $(DRC_SINCE),--since $(DRC_SINCE)) --macro fakeregfile_128x64 --json $(DRC_DIR)/windows.json \
		$(foreach lef,$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,--lef $(lef)) > $(DRC_DIR)/windows.txt; \
		status=$$?; cat $(DRC_DIR)/windows.txt; exit $$status

# SPARE PICTURE
# The final layout's cell outlines with every spare cell drawn over them
.PHONY: spare_image
spare_image:
	$(MAKE) --no-print-directory layout_image DATABASE=$(basename $(FINAL_ODB)).def IMAGE=$(WORK_HOME)/final/spares.png \
		LAYOUT_IMAGE_ARGS="--mark ^spare_"

# METAL-ONLY TRIAL
# On a copy of release 1.4's final database, flow/scripts/metal_eco.tcl moves the command queue's
# ready register and three gates of its logic onto the spares of group N10 in metal alone, and
# only the changed nets are routed again, over the others' wires. The result is judged by
# signoff/erft_aut_1200_metal_trial.toml (frozen with base_layers, equiv and rtl), route_drc and
# the GDS layer check. It is not released.
TRIAL_DIR := $(WORK_HOME)/metal_trial
TRIAL_DEF := $(TRIAL_DIR)/final.def
METAL_ECO_SETTINGS = METAL_ECO_REGISTER='u_cmd_queue.ready_reg$$_SDFF_PN1_' METAL_ECO_GROUP=N10 METAL_ECO_GATES=3

# TRIAL_INPUTS= runs the trial on a final layout as it stands, without bringing it up to date.
TRIAL_INPUTS ?= $(FINAL_GDS) $(ROUTE_TECH_LEF) flow/scripts/metal_eco.tcl

$(TRIAL_DEF): $(TRIAL_INPUTS)
	rm -rf $(@D)
	$(call run_stage,metal_eco,$(call eco_files,$(@D)) $(METAL_ECO_SETTINGS) METAL_ECO_ODB=$(FINAL_ODB) \
		ECO_ROUTE_NETS=$(@D)/route_nets_1.txt $(OPENROAD_RUN),^metal eco)
	$(call eco_route_loop)
	$(call run_stage,final,ECO_DEF=$(@D)/spliced.def FINAL_ODB=$(@D)/final.odb $(OPENROAD_RUN),^([Tt]otal wire|[Ww]ire length|setup|hold))
	$(PNR_PYTHON) flow/scripts/eco_splice.py held --routed $(basename $(FINAL_ODB)).def --eco $@ --nets $(@D)/routed_nets.txt \
		|| { rm -f $@; exit 1; }
	$(call write_gds,$@,$(@D)/final.gds)

.PHONY: metal_trial
metal_trial: $(TRIAL_DEF)
	signoff run signoff/$(GRADE)_metal_trial.toml --only frozen,equiv,rtl --out $(BUILD)/signoff/$(GRADE)_metal_trial -j $(CI_CORES)
	$(MAKE) --no-print-directory route_drc gds_layers CHECKS_ODB=$(TRIAL_DIR)/final.odb CHECKS_GDS=$(TRIAL_DIR)/final.gds \
		CHECKS_DIR=$(TRIAL_DIR)/checks

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/$(GRADE)_spares.toml
CI_CORES ?= 8

.PHONY: model_check function_check early_check ci
model_check:
	mkdir -p $(WORK_HOME)
	$(PYTHON) model/aut_model.py
	! $(PYTHON) model/aut_model.py --fault > $(WORK_HOME)/model_fault.log 2>&1

function_check: platform
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(GRADE)_spares-function -j $(CI_CORES)

early_check: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff/$(GRADE)_spares-early -j $(CI_CORES)

# Releases 1.1 and 1.2 keep their function checks.
.PHONY: release_function_check
release_function_check:
	$(RELEASE_MAKE) model_check function_check progress_model_check progress_function_check

CI_STEPS := release_function_check model_check function_check place floorplan_check floorplan_check_cases \
	stage_check_cases scan_shift xprop design_figures spare_check checks_cases early_check

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

-include signoff/checks.mk
-include signoff/spares.mk

# SIGN-OFF
# The grade from the netlist to GDS, the whole signoff run, and the project's own checks on the
# final layout with their bad-input cases. Every step runs, and the target fails if the signoff
# verdict is FAIL or ERROR or if any own check fails. SIGNOFF OPEN, with every miss in
# signoff/pending, passes.
SIGNOFF_OUT := $(BUILD)/signoff/$(GRADE)_spares
SIGNOFF_STEPS := signoff_run checks checks_cases floorplan_check_cases

.PHONY: all signoff views
all: signoff views release_check

# The frozen check's start is release 1.3's final database.
signoff: $(FINAL_GDS) release_13
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "== $$step"; \
		case $$step in \
			signoff_run) signoff run $(SIGNOFF_CONFIG) --record --out $(SIGNOFF_OUT) -j $(CI_CORES) ;; \
			*) $(MAKE) --no-print-directory $$step CHECKS_ODB=$(FINAL_ODB) CHECKS_GDS=$(FINAL_GDS) ;; \
		esac || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps passed; the verdict is the last line of signoff run"

views: block_views
