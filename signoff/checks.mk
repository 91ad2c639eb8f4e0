# PROJECT CHECKS
# The checks read the placed design unless told otherwise, for example
#   make checks CHECKS_ODB=build/erft_aut/final/final.odb
# They build nothing and fail on a database or GDS that is not there.
ifndef PNR_VT
  $(error signoff/checks.mk needs flow/pnr.mk to be included first)
endif
CHECKS_ODB ?= $(PLACE_ODB)
CHECKS_GDS ?= $(WORK_HOME)/final/final.gds
CHECKS_DIR ?= $(WORK_HOME)/checks
CHECKS_DESIGN ?= design.json
CHECKS_STAGE = $(CHECKS_DIR)/$(basename $(notdir $(CHECKS_ODB)))
CHECKS_TIMEOUT := timeout 3600
CHECKS_LIBS := $(foreach vt,$(PNR_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
CHECKS_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
SRAM_MODEL := rtl/models/fakeregfile_128x64.sv
SLVT_MAX_SHARE := 0.32

.PHONY: checks scan_shift scan_timing xprop gds_layers design_figures route_drc checks_cases
checks: scan_shift scan_timing xprop gds_layers design_figures route_drc spare_check

# SCAN SHIFT
scan_shift:
	mkdir -p $(CHECKS_STAGE)
	@CHECK_ODB=$(CHECKS_ODB) NETLIST=$(CHECKS_STAGE)/netlist.v $(OPENROAD_RUN) signoff/scripts/write_netlist.tcl \
		> $(CHECKS_STAGE)/write_netlist.log 2>&1 || { cat $(CHECKS_STAGE)/write_netlist.log; exit 1; }
	$(CHECKS_TIMEOUT) $(PYTHON) signoff/scripts/scan_shift.py --netlist $(CHECKS_STAGE)/netlist.v \
		$(CHECKS_LIBS:%=--lib %) --macro fakeregfile_128x64=$(SRAM_MODEL) --out $(CHECKS_STAGE)/scan_shift

# SCAN TIMING
# Every scan input has a hold check at FF in both modes, shown on a Benes middle register below a
# clock gate and on a tile-buffer capture register. The bad case reads the kit's own Liberty,
# whose clock-gate arcs hold only with ENA or SE at 1 and pass no clock in shift.
SCAN_TIMING_EXAMPLES := u_exit.g_level*.g_middle.middle* u_tile_buffer.g_bank*.capture*
SCAN_TIMING_ENV = $(PNR_BASE_ENV) CHECK_ODB=$(CHECKS_ODB) EXAMPLE_REGISTERS="$(SCAN_TIMING_EXAMPLES)"
KIT_FAST_LIBS = $(call fast_cell_libs,$(FLOW_HOME)/platforms/asap7) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

scan_timing:
	mkdir -p $(CHECKS_STAGE)
	@for mode in func shift; do \
		log=$(CHECKS_STAGE)/scan_timing_$$mode.log; \
		$(SCAN_TIMING_ENV) CHECK_SDC=constraints/erft_aut_$$mode.sdc $(OPENROAD_RUN) flow/checks/scan_timing.tcl \
			> $$log 2>&1; status=$$?; grep '^scan_timing:' $$log || tail -20 $$log; [ $$status -eq 0 ] || exit 1; \
	done

# FOUR-STATE RESET
xprop:
	$(CHECKS_TIMEOUT) $(PYTHON) signoff/scripts/xprop.py --design $(CHECKS_DESIGN) --macro $(SRAM_MODEL) \
		$(CHECKS_LIBS:%=--lib %) --out $(CHECKS_DIR)/xprop

# GDS LAYERS
gds_layers:
	@test -n "$(PYTHON_EXE)" || { echo "gds_layers: FAIL: PYTHON_EXE names no Python with klayout"; exit 1; }
	$(CHECKS_TIMEOUT) $(PYTHON_EXE) signoff/scripts/gds_layers.py --lyt $(CHECKS_LYT) $(CHECKS_GDS)

# DESIGN FIGURES
# The floorplan check holds the aspect, the utilization at floorplan and the pin sides, and the
# figures script adds the SLVT share.
design_figures:
	mkdir -p $(CHECKS_STAGE)
	@CHECK_ODB=$(CHECKS_ODB) SLVT_MAX_SHARE=$(SLVT_MAX_SHARE) $(OPENROAD_RUN) signoff/scripts/design_figures.tcl \
		> $(CHECKS_STAGE)/design_figures.log 2>&1; status=$$?; cat $(CHECKS_STAGE)/design_figures.log; exit $$status
	@$(FLOORPLAN_CHECK_ENV) CHECK_ODB=$(CHECKS_ODB) $(OPENROAD_RUN) flow/checks/floorplan_check.tcl \
		> $(CHECKS_STAGE)/floorplan_check.log 2>&1; status=$$?; cat $(CHECKS_STAGE)/floorplan_check.log; exit $$status

# ROUTER DRC
# The router's own checker on the layout's DEF, read into the router's copy of the technology
ROUTE_DRC_THREADS := 4
ROUTE_DRC_RUN = $(PNR_BASE_ENV) DRC_THREADS=$(ROUTE_DRC_THREADS) $(OPENROAD_RUN) flow/checks/route_drc.tcl

route_drc: $(ROUTE_TECH_LEF)
	mkdir -p $(CHECKS_STAGE)
	@CHECK_DEF=$(basename $(CHECKS_ODB)).def DRC_REPORT=$(CHECKS_STAGE)/route_drc.rpt $(ROUTE_DRC_RUN) \
		> $(CHECKS_STAGE)/route_drc.log 2>&1; status=$$?; \
		grep '^route_drc:' $(CHECKS_STAGE)/route_drc.log || tail -20 $(CHECKS_STAGE)/route_drc.log; exit $$status

# BAD INPUTS
# Each check must fail on its case in tests/cases with the given message.
CASES_DIR := $(CHECKS_DIR)/cases

# $(call expect_failure,CASE,MESSAGE,COMMAND)
expect_failure = log=$(CASES_DIR)/$(1).log; \
	if $(3) > $$log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -F "$(2)" $$log || { echo "$(1): no '$(2)' in $$log"; tail -20 $$log; exit 1; }; \
	echo "$(1): failed as it must"

checks_cases: $(ROUTE_TECH_LEF) spare_check_cases
	mkdir -p $(CASES_DIR)
	@GOOD_ODB=$(CHECKS_ODB) CHECK_ODB=$(CASES_DIR)/scan_shift_se_low.odb $(OPENROAD_RUN) tests/cases/scan_shift_se_low.tcl \
		> $(CASES_DIR)/scan_shift_se_low.make.log 2>&1 || { cat $(CASES_DIR)/scan_shift_se_low.make.log; exit 1; }
	@CHECK_ODB=$(CASES_DIR)/scan_shift_se_low.odb NETLIST=$(CASES_DIR)/scan_shift_se_low.v \
		$(OPENROAD_RUN) signoff/scripts/write_netlist.tcl >> $(CASES_DIR)/scan_shift_se_low.make.log 2>&1 \
		|| { cat $(CASES_DIR)/scan_shift_se_low.make.log; exit 1; }
	@$(call expect_failure,scan_shift_se_low,FAIL: chain scan_in[,$(CHECKS_TIMEOUT) $(PYTHON) signoff/scripts/scan_shift.py \
		--netlist $(CASES_DIR)/scan_shift_se_low.v $(CHECKS_LIBS:%=--lib %) --macro fakeregfile_128x64=$(SRAM_MODEL) \
		--out $(CASES_DIR)/scan_shift_se_low)
	@$(call expect_failure,xprop_lost_reset,FAIL: cmd_ready is x,$(CHECKS_TIMEOUT) $(PYTHON) signoff/scripts/xprop.py \
		--design design.json --macro $(SRAM_MODEL) $(CHECKS_LIBS:%=--lib %) \
		--replace rtl/aut_reset_sync.sv=tests/cases/xprop_lost_reset.sv --out $(CASES_DIR)/xprop_lost_reset)
	@$(PYTHON_EXE) tests/cases/gds_layers_m8.py $(CASES_DIR)
	@$(call expect_failure,gds_layers_m8,FAIL: 1 shapes on M8,$(PYTHON_EXE) signoff/scripts/gds_layers.py \
		--lyt $(CHECKS_LYT) $(CASES_DIR)/gds_layers_m8.gds)
	@$(call expect_failure,gds_layers_truncated,FAIL: cannot read,$(PYTHON_EXE) signoff/scripts/gds_layers.py \
		--lyt $(CHECKS_LYT) $(CASES_DIR)/gds_layers_truncated.gds)
	@$(call expect_failure,gds_layers_missing,FAIL: no GDS,$(PYTHON_EXE) signoff/scripts/gds_layers.py \
		--lyt $(CHECKS_LYT) $(CASES_DIR)/gds_layers_missing.gds)
	@GOOD_ODB=$(CHECKS_ODB) CHECK_ODB=$(CASES_DIR)/design_figures_slvt.odb $(OPENROAD_RUN) tests/cases/design_figures_slvt.tcl \
		> $(CASES_DIR)/design_figures_slvt.make.log 2>&1 || { cat $(CASES_DIR)/design_figures_slvt.make.log; exit 1; }
	@$(call expect_failure,design_figures_slvt,FAIL: SLVT share,CHECK_ODB=$(CASES_DIR)/design_figures_slvt.odb \
		SLVT_MAX_SHARE=$(SLVT_MAX_SHARE) $(OPENROAD_RUN) signoff/scripts/design_figures.tcl)
	@$(call expect_failure,scan_timing_kit_liberty,scan_timing: FAIL: shift leaves,$(SCAN_TIMING_ENV) \
		FAST_LIBS="$(KIT_FAST_LIBS)" CHECK_SDC=constraints/erft_aut_shift.sdc $(OPENROAD_RUN) flow/checks/scan_timing.tcl)
	@$(PNR_PYTHON) tests/cases/eco_held_moved.py $(CASES_DIR)
	$(PNR_PYTHON) flow/scripts/eco_splice.py held --routed $(CASES_DIR)/eco_held_routed.def \
		--eco $(CASES_DIR)/eco_held_kept.def --nets $(CASES_DIR)/eco_held_nets.txt
	@$(call expect_failure,eco_held_moved,eco held wires: FAIL,$(PNR_PYTHON) flow/scripts/eco_splice.py held \
		--routed $(CASES_DIR)/eco_held_routed.def --eco $(CASES_DIR)/eco_held_moved.def --nets $(CASES_DIR)/eco_held_nets.txt)
	@$(PNR_BASE_ENV) GOOD_DEF=$(basename $(CHECKS_ODB)).def CHECK_DEF=$(CASES_DIR)/route_drc_short.def \
		$(OPENROAD_RUN) tests/cases/route_drc_short.tcl > $(CASES_DIR)/route_drc_short.make.log 2>&1 \
		|| { cat $(CASES_DIR)/route_drc_short.make.log; exit 1; }
	@$(call expect_failure,route_drc_short,route_drc: Short,CHECK_DEF=$(CASES_DIR)/route_drc_short.def \
		DRC_REPORT=$(CASES_DIR)/route_drc_short.rpt $(ROUTE_DRC_RUN))
