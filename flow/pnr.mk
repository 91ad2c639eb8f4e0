# PLACE AND ROUTE STAGES
PNR_THREADS ?= 6
PNR_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(CURDIR)/flow/config.mk)
ifeq ($(strip $(PNR_VT)),)
  $(error no ASAP7_USE_VT read from flow/config.mk)
endif
FLOORPLAN_ODB := $(WORK_HOME)/floorplan/floorplan.odb
PDN_ODB := $(WORK_HOME)/pdn/pdn.odb
SPARE_ODB := $(WORK_HOME)/spares/spares.odb
PLACE_ODB := $(WORK_HOME)/place/place.odb
CTS_ODB := $(WORK_HOME)/cts/cts.odb
GRT_ODB := $(WORK_HOME)/grt/grt.odb
ROUTED_DEF := $(WORK_HOME)/route/route.def
ECO_DEF := $(WORK_HOME)/eco/eco.def
ROUTE_TECH_LEF := $(WORK_HOME)/route/tech_route.lef
FINAL_ODB := $(WORK_HOME)/final/final.odb
FINAL_GDS := $(WORK_HOME)/final/final.gds
PNR_UTIL := flow/scripts/pnr_util.tcl
ROUTED_TIMING := flow/scripts/routed_timing.tcl
PNR_PYTHON := $(or $(PYTHON_EXE),python3)
OPENROAD_RUN := timeout 3600 openroad -no_init -no_splash -exit

# The fast corner takes the platform's BC libraries, which carry two dates for some families.
# The SRAM has one typical view, read at both corners.
FAST_LIB_FAMILIES := AO@211120 INVBUF@220122 OA@211120 SIMPLE@211120 SEQ@220123

# $(call fast_cell_libs,KIT): the fast corner's cell Liberty files in a kit's folder
fast_cell_libs = $(foreach vt,$(PNR_VT),$(foreach family,$(FAST_LIB_FAMILIES), \
	$(wildcard $(1)/lib/NLDM/asap7sc7p5t_$(subst @,_$(vt)_FF_nldm_,$(family)).lib*)))

# Each stage's script gets its settings in the environment.
PNR_ENV = $(PNR_BASE_ENV) $(PNR_SETTINGS)
PNR_SETTINGS = $(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(SPARE_SETTINGS) $(PLACE_SETTINGS) $(CTS_SETTINGS) $(GRT_SETTINGS) \
	$(ROUTE_SETTINGS) $(ECO_SETTINGS)
PNR_BASE_ENV = \
	NUM_CORES=$(PNR_THREADS) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)" \
	MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	SLOW_LIBS="$(foreach vt,$(PNR_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
		$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
		$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	TYPICAL_LIBS="$(foreach vt,$(PNR_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
		$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))) \
		$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	FAST_LIBS="$(call fast_cell_libs,$(PLATFORM_DIR)) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	TRACKS_TCL=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	FUNC_SDC=constraints/erft_aut_func.sdc \
	SHIFT_SDC=constraints/erft_aut_shift.sdc \
	SRAM_MASTER=fakeregfile_128x64 \
	MACRO_ORIENTATIONS="R0 MY" \
	TOP_LAYER=M7 \
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	PDN_ODB=$(PDN_ODB) \
	SPARE_ODB=$(SPARE_ODB) \
	PLACE_ODB=$(PLACE_ODB) \
	CTS_ODB=$(CTS_ODB) \
	GRT_ODB=$(GRT_ODB) \
	ROUTED_DEF=$(ROUTED_DEF) \
	ECO_DEF=$(ECO_DEF) \
	ROUTE_TECH_LEF=$(ROUTE_TECH_LEF) \
	FINAL_ODB=$(FINAL_ODB)

# STAGE INPUTS
# A stage runs again when the content of its inputs or its settings change, not their dates, so
# that a new checkout over a kept build folder reruns nothing that is unchanged. Each stage has a
# stamp that holds the checksums of its input files and its settings. The stamp is rewritten only
# when that changes, and the stage's database depends on the stamp alone.
STAMP_DIR := $(WORK_HOME)/stamps

# $(call stamp,SETTINGS): the recipe of a stamp whose prerequisites are the stage's input files
define stamp
@mkdir -p $(@D)
@{ for file in $(filter-out FORCE,$^); do echo "$$(sha256sum < $$file | cut -c1-64) $$(basename $$file)"; done; \
	echo '$(subst $(CURDIR)/,,$(subst $(WORK_HOME),WORK_HOME,$(PNR_BASE_ENV) $(1)))'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# The platform's own stamp holds the checksum of its edited files, so that every stage reruns
# when a run-time copy of the kit changes.
PLATFORM_STAMP := $(PLATFORM_DIR)/stamp
$(PLATFORM_STAMP): platform ;

# $(call run_stage,NAME,RUNNER,PATTERN[,LOG]): the recipe of a stage that runs flow/scripts/NAME.tcl,
# keeps its log beside the output (NAME.log or LOG.log), removes the output if the script fails,
# and prints the log's summary lines
OPENROAD_LONG_RUN := timeout 7200 openroad -no_init -no_splash -exit
define run_stage
mkdir -p $(@D)
@echo "openroad flow/scripts/$(1).tcl > $(@D)/$(or $(4),$(1)).log"
@$(PNR_ENV) $(2) flow/scripts/$(1).tcl > $(@D)/$(or $(4),$(1)).log 2>&1 \
	|| { tail -40 $(@D)/$(or $(4),$(1)).log; rm -f $@; exit 1; }
grep -E '$(3)' $(@D)/$(or $(4),$(1)).log
endef

# FLOORPLAN
# The SRAM halo is 20 sites by 2 rows. A channel holds one scan flop per SRAM signal pin and five
# hold buffers per SRAM input at half density.
# The outline is fixed at RTL freeze. doc/plan.rst derives it from 48% utilization at an aspect of
# 1.2, and the floorplan check holds the core to it.
FLOORPLAN_SETTINGS = \
	DIE_AREA="0 0 102.492 122.040" \
	CORE_AREA="2.160 2.160 100.332 119.880" \
	TAP_DISTANCE=25 \
	MACRO_HALO_X=1.08 \
	MACRO_HALO_Y=0.54 \
	MIN_ROW_BESIDE_MACRO=14 \
	MIN_ROW_GAP=8 \
	CHANNEL_REGISTER=SDFHx1_ASAP7_75t_L \
	HOLD_BUFFER=BUFx2_ASAP7_75t_L \
	HOLD_BUFFERS_PER_INPUT=5 \
	CHANNEL_DENSITY=0.5 \
	PIN_LAYER_HORIZONTAL=M4 \
	PIN_LAYER_VERTICAL=M5 \
	PIN_CORNER_KEEPOUT=1.0

.PHONY: floorplan
floorplan: $(FLOORPLAN_ODB)

$(STAMP_DIR)/floorplan: $(SYNTH_NETLIST) flow/scripts/floorplan.tcl $(PNR_UTIL) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(STAMP_DIR)/floorplan
	$(call run_stage,floorplan,$(OPENROAD_RUN),^(core|channel|utilization))
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/floorplan.png

# POWER GRID
# Bumps of each rail stand on a 40 um lattice, VSS 20 um from VDD in x and y, under 10 um pads.
PDN_SETTINGS = \
	SRAM_GRID_HALO_BOTTOM=0.27 \
	BUMP_PITCH=40 \
	BUMP_RAIL_SHIFT=20 \
	BUMP_PAD=10 \
	BUMPS_CSV=$(WORK_HOME)/pdn/bumps.csv

.PHONY: pdn
pdn: $(PDN_ODB)

$(STAMP_DIR)/pdn: $(FLOORPLAN_ODB) flow/scripts/pdn.tcl $(PNR_UTIL) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(PDN_SETTINGS))

$(PDN_ODB): $(STAMP_DIR)/pdn
	$(call run_stage,pdn,$(OPENROAD_RUN),^(bump|VDD|VSS))
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/pdn.png

# SPARE CELLS
# Groups of spare cells for fixes in metal alone, placed and fixed ahead of global placement.
# flow/spares/groups.csv gives each group's centre, threshold voltage and clock.
SPARE_SETTINGS = \
	SPARE_GROUPS=flow/spares/groups.csv \
	SPARE_MAX_SHIFT=5

.PHONY: spares
spares: $(SPARE_ODB)

$(STAMP_DIR)/spares: $(PDN_ODB) flow/scripts/spares.tcl flow/spares/groups.csv $(PNR_UTIL) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(SPARE_SETTINGS))

$(SPARE_ODB): $(STAMP_DIR)/spares
	$(call run_stage,spares,$(OPENROAD_RUN),^spares)

# PLACEMENT
PLACE_SETTINGS = \
	PLACE_DENSITY=0.62 \
	PLACE_MAX_FANOUT=32 \
	TIE_HIGH=TIEHIx1_ASAP7_75t_L/H \
	TIE_LOW=TIELOx1_ASAP7_75t_L/L \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: place
place: $(PLACE_ODB)

$(STAMP_DIR)/place: $(SPARE_ODB) flow/scripts/place.tcl $(PNR_UTIL) $(wildcard constraints/*.sdc) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(PLACE_SETTINGS))

$(PLACE_ODB): $(STAMP_DIR)/place
	$(call run_stage,place,$(OPENROAD_RUN),^(scan flops|chain|Design area|placed cells|worst slack|tns))
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/place.png

# IR DROP ESTIMATE
# A static estimate at TT on the placed database, for planning. Current enters at the grid
# stage's bumps, and each SRAM draws IR_SRAM_MW, since its Liberty has no power. The placed
# database has no clock tree yet, so the figures read low against sign-off's.
IR_DIR := $(WORK_HOME)/ir
IR_SETTINGS = \
	IR_SRAM_MW=2.27 \
	IR_BUMPS_CSV=$(WORK_HOME)/pdn/bumps.csv \
	IR_REPORT=$(IR_DIR)/ir_estimate.rpt

# It builds nothing, so that it can run at another thread count.
IR_ODB ?= $(PLACE_ODB)

.PHONY: ir_estimate
ir_estimate:
	mkdir -p $(IR_DIR)
	@$(PNR_ENV) $(IR_SETTINGS) IR_ODB=$(IR_ODB) $(OPENROAD_RUN) flow/scripts/ir_estimate.tcl \
		> $(IR_DIR)/ir_estimate.log 2>&1 || { tail -40 $(IR_DIR)/ir_estimate.log; exit 1; }
	grep '^ir ' $(IR_DIR)/ir_estimate.log
	cat $(IR_DIR)/ir_estimate.rpt

# CLOCK TREE
# A delay buffer adds about 28 ps at the slow corner. The SRAM clocks lead by 105 ps at the slow
# corner so that at least 50 ps remain at the fast one.
CTS_SETTINGS = \
	CLOCK_WIRE_LAYER=M5 \
	CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
	CTS_ROOT_BUFFER=BUFx12f_ASAP7_75t_L \
	CLOCK_DELAY_BUFFER=BUFx4_ASAP7_75t_L \
	CLOCK_DELAY_STEP=28 \
	CLOCK_TARGET_QUANTILE=0.9 \
	CLOCK_SRAM_ADVANCE=105 \
	CLOCK_SRAM_LATE=5 \
	CLOCK_SRAM_EARLY=25 \
	CLOCK_SRAM_BUFFER=BUFx8_ASAP7_75t_L \
	CLOCK_GATE_BUFFER=BUFx8_ASAP7_75t_L \
	CLOCK_MAX_SLEW=50 \
	CLOCK_HANG_RADIUS=30 \
	PORT_REGISTER_OFFSET=30 \
	SETUP_MARGIN=5 \
	HOLD_MARGIN=5 \
	HOLD_DELAY_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L"

.PHONY: cts
cts: $(CTS_ODB)

$(STAMP_DIR)/cts: $(PLACE_ODB) flow/scripts/cts.tcl $(PNR_UTIL) $(wildcard constraints/*.sdc) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(CTS_SETTINGS))

$(CTS_ODB): $(STAMP_DIR)/cts
	$(call run_stage,cts,$(OPENROAD_RUN),^(slow clock|balance|delay buffers|sram clock lead|clk_cfg trim|latency|port registers|clock slew|clock tree cells|cells from|setup|hold|cts stage))
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/cts.png

# GLOBAL ROUTE
# At the platform's 0.25 on every layer, M2 and M3 carried 33 and 35% of their capacity and M4 to
# M7 6 to 21%, and the detailed router's first pass left 12,500 markers, nearly all on M2 and M3.
# Their adjustments rise to move demand up, while M4 to M7 keep 0.25 for the buses over the
# SRAM field. The stage runs in an offscreen GUI session, which alone fills the routing heat map.
GRT_SETTINGS = \
	SIGNAL_LAYERS=M2-M7 \
	CLOCK_LAYERS=M4-M7 \
	LAYER_ADJUSTMENTS="M2 0.5 M3 0.4 M4-M7 0.25" \
	FIELD_LAYER=M6 \
	GRT_SLEW_MARGIN=20 \
	GRT_SETUP_LOSS=20 \
	GRT_HOLD_LOSS=5
OPENROAD_GUI_RUN := QT_QPA_PLATFORM=offscreen timeout 3600 openroad -gui -no_init -no_splash -exit

.PHONY: grt
grt: $(GRT_ODB)

$(STAMP_DIR)/grt: $(CTS_ODB) flow/scripts/grt.tcl $(PNR_UTIL) $(wildcard constraints/*.sdc) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(CTS_SETTINGS) $(GRT_SETTINGS))

$(GRT_ODB): $(STAMP_DIR)/grt
	$(call run_stage,grt,$(OPENROAD_GUI_RUN),^(antenna|repair round|setup|hold|cells from|global route))
	cat $(@D)/overflow.txt

# DETAILED ROUTE AND FILL
# Fillers come in every threshold voltage used, since a row gap takes its neighbours' implant.
ROUTE_SETTINGS = \
	ROUTE_THREADS=8 \
	FILL_CELLS="$(foreach vt,$(PNR_VT),FILLERxp5_ASAP7_75t_$(vt:%VT=%) FILLER_ASAP7_75t_$(vt:%VT=%))" \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# The router gets a run-time copy of the technology without V9 and Pad, which stand on M7 once
# M8 and M9 are gone and crash its track assignment. The routed DEF is read back into the
# platform's technology for the final database.
$(ROUTE_TECH_LEF): $(PLATFORM_STAMP)
	mkdir -p $(@D)
	awk '/^LAYER (V9|Pad)$$/ { skip = 1 } !skip { print } skip && /^END (V9|Pad)$$/ { skip = 0 }' \
		$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $@
	! grep -Eq '^LAYER (V9|Pad)$$|^LAYER (M8|M9|V7|V8)$$' $@ || { rm -f $@; exit 1; }
	grep -Eq '^LAYER M7$$' $@ || { rm -f $@; exit 1; }

.PHONY: route
route: $(FINAL_ODB)

$(STAMP_DIR)/route: $(GRT_ODB) $(ROUTE_TECH_LEF) flow/scripts/route.tcl $(PNR_UTIL) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(GRT_SETTINGS) $(ROUTE_SETTINGS))

$(ROUTED_DEF): $(STAMP_DIR)/route
	$(call run_stage,route,$(OPENROAD_LONG_RUN),^detailed route)

# TIMING ECO
# The last slew, setup and hold misses of the extracted layout are repaired on the routed database,
# with margins over the flow's extraction for sign-off's own. Extraction runs in sessions of its
# own before and after the repair, since it drops the router's patches from a session's wires, and
# reads the DEF into the platform's technology, as the final stage does.
# The ECO runs in two passes. The clock pass lists the clock nets with a pin over ECO_CLOCK_SLEW,
# and the repair pass, timed on their new routes, lists the nets that its repair changed. After
# each list, a scratch session routes those nets alone while it holds every other net's wires
# as special wires. The new wiring is spliced into the repaired DEF, and the router's checker reads
# the result. A held net that blocks a new pin, or that a checker's marker names beside a routed
# net, is listed too, and the route is tried again, up to ECO_ROUTE_ATTEMPTS times. The block is
# then filled, every net outside the last list must have kept its routed wiring, and no clock pin
# may read over ECO_CLOCK_SLEW. Hold is aimed at 8 ps at FF. The repair times its new nets on
# wire-load estimates, which read up to 2.2 ps high against the extraction after the route in run
# 024, so its margin is 10 ps. Run 024's repair pass needed six route attempts, all that it had.
ECO_SETTINGS = \
	ECO_SLEW_MARGIN=10 \
	ECO_SETUP_MARGIN=5 \
	ECO_HOLD_MARGIN=10 \
	ECO_ROUTE_ITERATIONS=8 \
	ECO_ROUTE_ATTEMPTS=$(ECO_ROUTE_ATTEMPTS) \
	ECO_CLOCK_SLEW=57 \
	ECO_CHECK_STEP=630
ECO_ROUTE_ATTEMPTS := 10
ECO_DIR := $(WORK_HOME)/eco
ECO_CLOCK_DIR := $(WORK_HOME)/eco_clock
ECO_CLOCK_DEF := $(ECO_CLOCK_DIR)/eco.def

# Nets that a functional ECO changed ahead of this stage are routed with the repair's own.
ECO_EXTRA_NETS ?=

.PHONY: eco
eco: $(ECO_DEF)

$(STAMP_DIR)/eco: $(ROUTED_DEF) flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/eco_route.tcl \
		flow/scripts/eco_splice.py flow/scripts/eco_check.tcl flow/scripts/gcell_grid.tcl flow/scripts/eco_fill.tcl flow/scripts/clock_slew.tcl $(PNR_UTIL) $(ROUTED_TIMING) $(wildcard constraints/*.sdc) \
		$(ECO_EXTRA_NETS) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(CTS_SETTINGS) $(GRT_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS))

# $(call eco_pass,INPUT_DEF,PASS,EXTRA_NETS): a pass of the ECO into $(@D) from INPUT_DEF and the
# database beside it. The clock pass routes the slow clock nets alone; the repair pass then times
# the layout with their new routes and repairs it.
define eco_pass
rm -rf $(@D)
$(call run_stage,extract,EXTRACT_DEF=$(1) EXTRACT_SPEF=$(@D)/before.spef \
	$(OPENROAD_RUN),^(before|slew|setup|hold|clock),before)
$(call run_stage,eco,$(call eco_files,$(@D)) ROUTED_DEF=$(1) ECO_DEF=$@ ECO_PASS=$(2) EXTRACT_SPEF=$(@D)/before.spef \
	ECO_ROUTE_NETS=$(@D)/changed_nets.txt $(OPENROAD_LONG_RUN),^ECO)
LC_ALL=C sort -u $(@D)/changed_nets.txt $(3) > $(@D)/route_nets_1.txt
$(call eco_route_loop)
$(call run_stage,eco_fill,$(call eco_files,$(@D)) ECO_DEF=$@ $(OPENROAD_RUN),^eco fill)
$(PNR_PYTHON) flow/scripts/eco_splice.py held --routed $(1) --eco $@ --nets $(@D)/routed_nets.txt \
	|| { rm -f $@; exit 1; }
endef

# $(call eco_route_loop): routes the nets of $(@D)/route_nets_1.txt alone over the others' wires,
# splices them into $(@D)/repaired.def as $(@D)/spliced.def, checks the splice, and tries again
# with the nets that the check lists, up to ECO_ROUTE_ATTEMPTS times. $(@D)/routed_nets.txt gets
# the last list.
define eco_route_loop
@if [ -s $(@D)/route_nets_1.txt ]; then \
	attempt=1; \
	while :; do \
		list=$(@D)/route_nets_$$attempt.txt; next=$(@D)/route_nets_$$((attempt + 1)).txt; \
		echo "eco: attempt $$attempt routes $$(wc -l < $$list) nets"; \
		if $(PNR_ENV) $(call eco_files,$(@D)) ECO_ROUTE_NETS=$$list ECO_ROUTE_NETS_NEXT=$$next $(OPENROAD_LONG_RUN) \
				flow/scripts/eco_route.tcl > $(@D)/eco_route_$$attempt.log 2>&1 \
			&& $(PNR_PYTHON) flow/scripts/eco_splice.py splice --repaired $(@D)/repaired.def \
				--routed $(@D)/route/eco_route.def --nets $$list --out $(@D)/spliced.def \
			&& $(PNR_ENV) $(call eco_files,$(@D)) ECO_ROUTE_NETS=$$list ECO_ROUTE_NETS_NEXT=$$next $(OPENROAD_RUN) \
				flow/scripts/eco_check.tcl > $(@D)/eco_check_$$attempt.log 2>&1; then \
			grep -E '^eco (route|check):' $(@D)/eco_route_$$attempt.log $(@D)/eco_check_$$attempt.log; break; \
		fi; \
		grep -hE '^eco (route|check):|^Error' $(@D)/eco_route_$$attempt.log $(@D)/eco_check_$$attempt.log 2>/dev/null; \
		if [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ] || [ ! -s $$next ]; then rm -f $@; exit 1; fi; \
		attempt=$$((attempt + 1)); \
	done; \
	cp $(@D)/route_nets_$$attempt.txt $(@D)/routed_nets.txt; \
else \
	echo "eco: no net changed"; : > $(@D)/routed_nets.txt; cp $(@D)/repaired.def $(@D)/spliced.def; \
fi
endef

eco_files = ECO_REPAIRED_DEF=$(1)/repaired.def ECO_SPLICED_DEF=$(1)/spliced.def ECO_ROUTE_DEF=$(1)/route/eco_route.def

$(ECO_CLOCK_DEF): $(STAMP_DIR)/eco
	$(call eco_pass,$(ROUTED_DEF),clock,)

$(ECO_DEF): $(ECO_CLOCK_DEF)
	$(call eco_pass,$(ECO_CLOCK_DEF),repair,$(ECO_EXTRA_NETS))
	$(call run_stage,extract,EXTRACT_DEF=$@ EXTRACT_SPEF=$(@D)/after.spef EXTRACT_CHECK_CLOCK_SLEW=1 \
		$(OPENROAD_RUN),^(after|slew|setup|hold|clock),after)

$(STAMP_DIR)/final: $(ECO_DEF) flow/scripts/final.tcl $(PNR_UTIL) $(ROUTED_TIMING) $(wildcard constraints/*.sdc) $(PLATFORM_STAMP) FORCE
	$(call stamp,$(ROUTE_SETTINGS))

$(FINAL_ODB): $(STAMP_DIR)/final
	$(call run_stage,final,$(OPENROAD_RUN),^([Tt]otal wire|[Ww]ire length|setup|hold))
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/final.png

# GDS
# The SRAM has no layout in the kit and stays an empty cell, as the platform allows for its
# placeholder memories.
GDS_CELLS := $(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

.PHONY: gds
gds: $(FINAL_GDS)

$(STAMP_DIR)/gds: $(FINAL_ODB) flow/scripts/gds.py $(PLATFORM_STAMP) FORCE
	$(call stamp,$(GDS_CELLS))

# $(call write_gds,DEF,GDS)
define write_gds
$(PNR_PYTHON) flow/scripts/gds.py $(1) $(2) --top erft_aut \
	--tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,--lef $(lef)) \
	$(foreach gds,$(GDS_CELLS),--cells $(gds)) \
	--allow-empty 'fakeregfile_128x64$$' > $(dir $(2))gds.log 2>&1 || { cat $(dir $(2))gds.log; rm -f $(2); exit 1; }
cat $(dir $(2))gds.log
endef

$(FINAL_GDS): $(STAMP_DIR)/gds
	$(call write_gds,$(basename $(FINAL_ODB)).def,$@)

# HAND-OFF VIEWS
# The abstract LEF, the netlists with and without supplies, the timing models of each corner, the
# final SPEF and the SDC of both modes. Each corner's models are written in a session of their own,
# from a run-time copy of the SDC without the driving cell, which the session adds back for the
# values that it measures on the flat block. The SDC is written back from a session that has read
# the constraints as the flow reads them, so that it needs neither the sign-off install nor the
# constraints folder. make views then reads every view back and runs the bad-view cases.
VIEWS_DIR := $(WORK_HOME)/views
VIEW_SDC_DIR := $(WORK_HOME)/view_sdc
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_FILES = $(VIEWS_DIR)/erft_aut.lef $(VIEWS_DIR)/erft_aut.spef $(VIEW_CORNERS:%=$(VIEWS_DIR)/erft_aut_%.lib) \
	$(VIEW_CORNERS:%=$(VIEWS_DIR)/erft_aut_%_min.lib) $(VIEW_MODES:%=$(VIEWS_DIR)/erft_aut_%.sdc)

.PHONY: block_views
block_views: $(VIEW_FILES)
	rm -rf $(VIEWS_DIR)/model_sdc $(VIEWS_DIR)/erft_aut_common.sdc
	$(MAKE) --no-print-directory views_check
	$(MAKE) --no-print-directory views_check_cases
	ls $(VIEWS_DIR)

$(VIEWS_DIR)/erft_aut.lef: $(FINAL_ODB) flow/scripts/views.tcl
	mkdir -p $(@D)
	@$(PNR_ENV) VIEW=abstract VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/abstract.log 2>&1 \
		|| { tail -40 $(@D)/abstract.log; rm -f $@; exit 1; }
	grep '^views:' $(@D)/abstract.log

$(VIEWS_DIR)/erft_aut.spef: $(FINAL_ODB)
	mkdir -p $(@D)
	cp $(basename $(FINAL_ODB)).spef $@

# The reference pins of the port budgets are chosen over all corners of the views at once.
$(VIEW_MODES:%=$(VIEWS_DIR)/erft_aut_%.sdc): $(VIEWS_DIR)/erft_aut_%.sdc: $(FINAL_ODB) constraints/erft_aut_%.sdc \
		constraints/erft_aut_common.sdc flow/scripts/views.tcl $(PNR_UTIL) $(ROUTED_TIMING)
	mkdir -p $(@D)
	@$(PNR_ENV) VIEW=sdc VIEW_MODE=$* VIEW_CORNERS="$(VIEW_CORNERS)" FUNC_SDC=constraints/erft_aut_$*.sdc \
		VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/sdc_$*.log 2>&1 \
		|| { tail -40 $(@D)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^views:' $(@D)/sdc_$*.log

$(VIEW_SDC_DIR)/erft_aut_func.sdc: constraints/erft_aut_func.sdc constraints/erft_aut_common.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/erft_aut_common.sdc > $(@D)/erft_aut_common.sdc
	grep '^set_driving_cell' constraints/erft_aut_common.sdc > $(@D)/erft_aut_drivers.sdc || { rm -f $@; exit 1; }
	sed 's|^source constraints/erft_aut_common.sdc|source $(@D)/erft_aut_common.sdc|' $< > $@
	grep -q '^source $(@D)/erft_aut_common.sdc' $@ || { rm -f $@; exit 1; }

# Each session writes the main view and then the early view beside it.
$(VIEW_CORNERS:%=$(VIEWS_DIR)/erft_aut_%.lib): $(VIEWS_DIR)/erft_aut_%.lib: $(FINAL_ODB) $(VIEW_SDC_DIR)/erft_aut_func.sdc \
		flow/scripts/views.tcl $(PNR_UTIL) $(ROUTED_TIMING)
	mkdir -p $(@D)
	@$(PNR_ENV) VIEW=liberty VIEW_CORNER=$* FUNC_SDC=$(VIEW_SDC_DIR)/erft_aut_func.sdc \
		DRIVER_SDC=$(VIEW_SDC_DIR)/erft_aut_drivers.sdc VIEWS_DIR=$(VIEWS_DIR) \
		$(OPENROAD_RUN) flow/scripts/views.tcl > $(@D)/liberty_$*.log 2>&1 \
		|| { tail -40 $(@D)/liberty_$*.log; rm -f $@ $(@D)/erft_aut_$*_min.lib; exit 1; }
	grep '^views:' $(@D)/liberty_$*.log

$(VIEW_CORNERS:%=$(VIEWS_DIR)/erft_aut_%_min.lib): $(VIEWS_DIR)/erft_aut_%_min.lib: $(VIEWS_DIR)/erft_aut_%.lib
	@test -f $@ || { echo "no $@ beside $<"; rm -f $<; exit 1; }

# VIEWS CHECK
# The views are read back without the flow's setup. The abstract goes into the seven-metal
# technology with the cell LEFs. Each mode's SDC is read on the flat block at all corners and must
# give every port's arrival or required time and every group's worst slack of the constraints
# within VIEWS_SDC_TOLERANCE (ps), which allows for the four decimals that write_sdc keeps.
# Each corner's Liberty views are timed in OpenSTA in a top that holds the block alone, under the
# functional SDC, and each group's worst slack must agree with the flat block's at that corner
# within VIEWS_SLACK_TOLERANCE (ps). The driving cell at the top sees the view's one pin
# capacitance, where the flat block's timer takes the low end of the pin buffer's capacitance
# range for early arrivals. At SS that moves the early clock edge at the block by 1.4 ps and a
# data input by 0.3 ps, and the load interpolation at 4 fF adds less than 0.1 ps, so the bound is
# 1.8 ps. The check builds nothing and fails on a view that is not there.
VIEWS_CHECK_DIR := $(WORK_HOME)/check/views
VIEWS_SDC_TOLERANCE := 0.01
VIEWS_SLACK_TOLERANCE := 2.0
VIEWS_CHECK_GROUPS := cmd din dout axil
STA_RUN := timeout 3600 sta -no_init -no_splash -threads $(PNR_THREADS) -exit

# $(call views_flat,MODE,CORNERS,SDC,NAME): the flat block's figures in $(VIEWS_CHECK_DIR)/NAME.fig,
# SDC being a file or "constraints"
views_flat = $(PNR_ENV) FUNC_SDC=constraints/erft_aut_$(1).sdc CHECK_CORNERS="$(2)" CHECK_SDC=$(3) \
	FIGURES=$(VIEWS_CHECK_DIR)/$(4).fig CHECK_WRITTEN_SDC=$(VIEWS_CHECK_DIR)/$(4).sdc \
	$(OPENROAD_RUN) flow/checks/views_flat.tcl > $(VIEWS_CHECK_DIR)/$(4).log 2>&1 \
	|| { tail -20 $(VIEWS_CHECK_DIR)/$(4).log; exit 1; }

# $(call views_top,CORNER,VIEWS,NAME): the top's figures in $(VIEWS_CHECK_DIR)/NAME.fig
views_top = $(PNR_ENV) CHECK_CORNER=$(1) VIEWS_DIR=$(2) VIEW_SDC=$(VIEWS_DIR)/erft_aut_func.sdc \
	FLAT_FIGURES=$(VIEWS_CHECK_DIR)/flat_$(1).fig TOP_DIR=$(VIEWS_CHECK_DIR)/$(3) \
	FIGURES=$(VIEWS_CHECK_DIR)/$(3).fig $(STA_RUN) flow/checks/views_top.tcl > $(VIEWS_CHECK_DIR)/$(3).log 2>&1 \
	|| { tail -20 $(VIEWS_CHECK_DIR)/$(3).log; exit 1; }

# $(call views_compare,LOG,SETTINGS): a comparison of figures, with its log printed
views_compare = $(2) $(OPENROAD_RUN) flow/checks/views_compare.tcl > $(1) 2>&1; status=$$?; \
	grep -v '^\[INFO' $(1); exit $$status

.PHONY: views_check views_lef_check views_sdc_check views_liberty_check views_check_cases
views_check: views_lef_check views_sdc_check views_liberty_check

views_lef_check:
	mkdir -p $(VIEWS_CHECK_DIR)
	@$(PNR_ENV) CHECK_LEF=$(VIEWS_DIR)/erft_aut.lef $(OPENROAD_RUN) flow/checks/views_lef.tcl \
		> $(VIEWS_CHECK_DIR)/lef.log 2>&1; status=$$?; grep -E '^(pass|FAIL|views_lef)' $(VIEWS_CHECK_DIR)/lef.log \
		|| tail -20 $(VIEWS_CHECK_DIR)/lef.log; exit $$status

views_sdc_check:
	mkdir -p $(VIEWS_CHECK_DIR)
	@for mode in $(VIEW_MODES); do \
		test -f $(VIEWS_DIR)/erft_aut_$$mode.sdc || { echo "views_check: FAIL: no $(VIEWS_DIR)/erft_aut_$$mode.sdc"; exit 1; }; \
		$(call views_flat,$$mode,$(VIEW_CORNERS),constraints,sdc_$${mode}_constraints); \
		$(call views_flat,$$mode,$(VIEW_CORNERS),$(VIEWS_DIR)/erft_aut_$$mode.sdc,sdc_$${mode}_views); \
		( $(call views_compare,$(VIEWS_CHECK_DIR)/sdc_$$mode.log,COMPARE=sdc CHECK_MODE=$$mode \
			TOLERANCE=$(VIEWS_SDC_TOLERANCE) REFERENCE_FIGURES=$(VIEWS_CHECK_DIR)/sdc_$${mode}_constraints.fig \
			CHECK_FIGURES=$(VIEWS_CHECK_DIR)/sdc_$${mode}_views.fig \
			REFERENCE_WRITTEN_SDC=$(VIEWS_CHECK_DIR)/sdc_$${mode}_constraints.sdc \
			CHECK_WRITTEN_SDC=$(VIEWS_CHECK_DIR)/sdc_$${mode}_views.sdc) ) || exit 1; \
	done

views_liberty_check:
	mkdir -p $(VIEWS_CHECK_DIR)
	@for corner in $(VIEW_CORNERS); do \
		for file in $(VIEWS_DIR)/erft_aut_$$corner.lib $(VIEWS_DIR)/erft_aut_$${corner}_min.lib $(VIEWS_DIR)/erft_aut.v \
			$(VIEWS_DIR)/erft_aut_func.sdc; do \
			test -f $$file || { echo "views_check: FAIL: no $$file"; exit 1; }; \
		done; \
		$(call views_flat,func,$$corner,$(VIEWS_DIR)/erft_aut_func.sdc,flat_$$corner); \
		$(call views_top,$$corner,$(VIEWS_DIR),top_$$corner); \
		( $(call views_compare,$(VIEWS_CHECK_DIR)/liberty_$$corner.log,COMPARE=liberty CHECK_CORNER=$$corner \
			CHECK_GROUPS="$(VIEWS_CHECK_GROUPS)" TOLERANCE=$(VIEWS_SLACK_TOLERANCE) \
			FLAT_FIGURES=$(VIEWS_CHECK_DIR)/flat_$$corner.fig TOP_FIGURES=$(VIEWS_CHECK_DIR)/top_$$corner.fig) ) || exit 1; \
	done

# VIEWS CHECK CASES
# Each case spoils a good view in one way (tests/cases/NAME.tcl writes it into its own folder),
# and the check named after it must fail with the given message. The cases reuse the good views'
# figures of views_check and make them when they are missing.
VIEWS_CASES := \
	views_lef_pin_moved:lef:"FAIL: 1 pins off their edge or layer din_data[70]" \
	views_liberty_ss_as_ff:liberty_FF:"FAIL: FF cmd input setup" \
	views_sdc_delay_changed:sdc_func:"FAIL: func SS input arrivals"

views_check_cases:
	mkdir -p $(VIEWS_CHECK_DIR)/cases
	@test -f $(VIEWS_CHECK_DIR)/flat_FF.fig || { $(call views_flat,func,FF,$(VIEWS_DIR)/erft_aut_func.sdc,flat_FF); }
	@test -f $(VIEWS_CHECK_DIR)/sdc_func_constraints.fig || \
		{ $(call views_flat,func,$(VIEW_CORNERS),constraints,sdc_func_constraints); }
	@for entry in $(VIEWS_CASES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; check=$${rest%%:*}; expected=$${rest#*:}; \
		work=$(VIEWS_CHECK_DIR)/cases/$$name; rm -rf $$work; mkdir -p $$work; \
		GOOD_VIEWS=$(VIEWS_DIR) CASE_DIR=$$work $(OPENROAD_RUN) tests/cases/$$name.tcl > $$work/case.log 2>&1 \
			|| { cat $$work/case.log; exit 1; }; \
		log=$$work/check.log; \
		case $$check in \
			lef) $(PNR_ENV) CHECK_LEF=$$work/erft_aut.lef $(OPENROAD_RUN) flow/checks/views_lef.tcl > $$log 2>&1;; \
			liberty_*) corner=$${check#liberty_}; \
				$(call views_top,$$corner,$$work,cases/$$name/top); \
				COMPARE=liberty CHECK_CORNER=$$corner CHECK_GROUPS="$(VIEWS_CHECK_GROUPS)" \
					TOLERANCE=$(VIEWS_SLACK_TOLERANCE) FLAT_FIGURES=$(VIEWS_CHECK_DIR)/flat_$$corner.fig \
					TOP_FIGURES=$(VIEWS_CHECK_DIR)/cases/$$name/top.fig \
					$(OPENROAD_RUN) flow/checks/views_compare.tcl > $$log 2>&1;; \
			sdc_*) mode=$${check#sdc_}; \
				$(call views_flat,$$mode,$(VIEW_CORNERS),$$work/erft_aut_$$mode.sdc,cases/$$name/flat); \
				COMPARE=sdc CHECK_MODE=$$mode TOLERANCE=$(VIEWS_SDC_TOLERANCE) \
					REFERENCE_FIGURES=$(VIEWS_CHECK_DIR)/sdc_$${mode}_constraints.fig \
					CHECK_FIGURES=$(VIEWS_CHECK_DIR)/cases/$$name/flat.fig \
					REFERENCE_WRITTEN_SDC=$(VIEWS_CHECK_DIR)/sdc_$${mode}_constraints.sdc \
					CHECK_WRITTEN_SDC=$(VIEWS_CHECK_DIR)/cases/$$name/flat.sdc \
					$(OPENROAD_RUN) flow/checks/views_compare.tcl > $$log 2>&1;; \
			*) echo "$$name: no check $$check"; exit 1;; \
		esac \
		&& { echo "$$name: the check passed a bad view"; exit 1; }; \
		grep -F "$$expected" $$log || { echo "$$name: no '$$expected' in $$log"; tail -20 $$log; exit 1; }; \
		echo "$$name: failed as it must"; \
	done

# PICTURES
.PHONY: layout_image
layout_image:
	$(PNR_PYTHON) flow/scripts/layout_image.py $(DATABASE) $(IMAGE) --macro fakeregfile_128x64 \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,--lef $(lef)) $(LAYOUT_IMAGE_ARGS)

# FLOORPLAN CHECK
# The placed design is held to the floorplan and scan targets. Each case under tests/cases spoils a
# good database in one way, and the check must fail on it with the given message.
CHECK_DIR := $(WORK_HOME)/check
# The outline, the SRAM field (each bank's origin, banks 0 to 7) and the pins are release 1.2's.
FLOORPLAN_CHECK_ENV = $(PNR_ENV) \
	CORE_ASPECT_RATIO=1.2 \
	ASPECT_TOLERANCE=0.01 \
	MIN_CHANNEL=14 \
	SRAM_FIELD="18.306 66.960 42.876 66.960 51.246 66.960 75.816 66.960 18.306 23.760 42.876 23.760 51.246 23.760 75.816 23.760"
CHECK_CASES := \
	floorplan_sram_r90:"FAIL: bank 2 orientation R90" \
	floorplan_sram_shifted:"FAIL: bank 5 at (43.092, 23.760) um" \
	floorplan_pin_moved:"FAIL: 1 ports off their edge din_data[70]" \
	floorplan_die_grown:"FAIL: die 102.924 x 122.040 um"

.PHONY: floorplan_check floorplan_check_cases
floorplan_check: $(PLACE_ODB)
	mkdir -p $(CHECK_DIR)
	@$(FLOORPLAN_CHECK_ENV) CHECK_ODB=$(PLACE_ODB) $(OPENROAD_RUN) flow/checks/floorplan_check.tcl \
		> $(CHECK_DIR)/floorplan_check.log 2>&1; status=$$?; cat $(CHECK_DIR)/floorplan_check.log; exit $$status

floorplan_check_cases: $(PLACE_ODB)
	mkdir -p $(CHECK_DIR)
	@for entry in $(CHECK_CASES); do \
		name=$${entry%%:*}; expected=$${entry#*:}; log=$(CHECK_DIR)/$$name.log; \
		$(PNR_ENV) GOOD_ODB=$(PLACE_ODB) CHECK_ODB=$(CHECK_DIR)/$$name.odb \
			$(OPENROAD_RUN) tests/cases/$$name.tcl > $(CHECK_DIR)/$$name.make.log 2>&1 \
			|| { cat $(CHECK_DIR)/$$name.make.log; exit 1; }; \
		if $(FLOORPLAN_CHECK_ENV) CHECK_ODB=$(CHECK_DIR)/$$name.odb $(OPENROAD_RUN) \
			flow/checks/floorplan_check.tcl > $$log 2>&1; then \
			echo "$$name: the check passed a bad database"; exit 1; \
		fi; \
		grep -F "$$expected" $$log || { echo "$$name: no '$$expected' in $$log"; tail -20 $$log; exit 1; }; \
		echo "$$name: failed as it must"; \
	done

# STAGE GUARDS
# Each case gives one stage a bad input, an SDC of its own (tests/cases/NAME.sdc), a list of spare
# groups (tests/cases/NAME.csv) or a database that tests/cases/NAME.tcl spoils from the stage's
# good input. The stage must stop with the given message.
GUARD_DIR := $(CHECK_DIR)/guards
GUARD_CASES := \
	place_sdc_unmatched:place:"queries in tests/cases/place_sdc_unmatched.sdc match nothing" \
	place_unconstrained_output:place:"1 unconstrained endpoints: dout_valid" \
	place_sram_overlap:place:"1 macro faults: u_tile_buffer.g_bank\\[1\\].u_bank.u_macro overlaps" \
	spares_in_sram:spares:"spare group X01: no free stretch" \
	pdn_cell_off_rails:pdn:"Check connectivity failed on VDD"

.PHONY: stage_check_cases
stage_check_cases: $(FLOORPLAN_ODB) $(SPARE_ODB)
	@for entry in $(GUARD_CASES); do \
		name=$${entry%%:*}; rest=$${entry#*:}; stage=$${rest%%:*}; expected=$${rest#*:}; \
		work=$(GUARD_DIR)/$$name; rm -rf $$work; mkdir -p $$work; \
		case $$stage in \
			pdn) input=FLOORPLAN_ODB; good=$(FLOORPLAN_ODB); \
				outputs="PDN_ODB=$$work/pdn.odb BUMPS_CSV=$$work/bumps.csv";; \
			place) input=SPARE_ODB; good=$(SPARE_ODB); outputs="PLACE_ODB=$$work/place.odb";; \
			spares) input=PDN_ODB; good=$(PDN_ODB); outputs="SPARE_ODB=$$work/spares.odb";; \
			*) echo "$$name: no stage $$stage"; exit 1;; \
		esac; \
		overrides="$$input=$$good"; \
		if [ -f tests/cases/$$name.sdc ]; then \
			overrides="$$overrides FUNC_SDC=tests/cases/$$name.sdc"; \
		elif [ -f tests/cases/$$name.csv ]; then \
			overrides="$$overrides SPARE_GROUPS=tests/cases/$$name.csv"; \
		elif [ -f tests/cases/$$name.tcl ]; then \
			env $(PNR_ENV) GOOD_ODB=$$good CHECK_ODB=$$work/input.odb $(OPENROAD_RUN) tests/cases/$$name.tcl \
				> $$work/case.log 2>&1 || { cat $$work/case.log; exit 1; }; \
			overrides="$$input=$$work/input.odb"; \
		else \
			echo "$$name: no tests/cases/$$name.sdc or .tcl"; exit 1; \
		fi; \
		if env $(PNR_ENV) $$overrides $$outputs $(OPENROAD_RUN) flow/scripts/$$stage.tcl > $$work/$$stage.log 2>&1; then \
			echo "$$name: $$stage passed a bad input"; exit 1; \
		fi; \
		grep -F "$$expected" $$work/$$stage.log || { echo "$$name: no '$$expected' in $$work/$$stage.log"; tail -20 $$work/$$stage.log; exit 1; }; \
		echo "$$name: $$stage failed as it must"; \
	done
