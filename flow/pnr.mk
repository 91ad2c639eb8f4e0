# PLACE AND ROUTE STAGES
PNR_THREADS ?= 6
PNR_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' $(CURDIR)/flow/config.mk)
ifeq ($(strip $(PNR_VT)),)
  $(error no ASAP7_USE_VT read from flow/config.mk)
endif
FLOORPLAN_ODB := $(WORK_HOME)/floorplan/floorplan.odb
PDN_ODB := $(WORK_HOME)/pdn/pdn.odb
PLACE_ODB := $(WORK_HOME)/place/place.odb
PNR_UTIL := flow/scripts/pnr_util.tcl
PNR_PYTHON := $(or $(PYTHON_EXE),python3)
OPENROAD_RUN := timeout 3600 openroad -no_init -no_splash -exit

# Each stage's script gets its settings in the environment.
PNR_ENV = \
	NUM_CORES=$(PNR_THREADS) \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	CELL_LEFS="$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)" \
	MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	SLOW_LIBS="$(foreach vt,$(PNR_VT),$(foreach family,AO INVBUF OA SEQ SIMPLE, \
		$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
		$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	TRACKS_TCL=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	RC_TCL=$(PLATFORM_DIR)/setRC.tcl \
	SYNTH_NETLIST=$(SYNTH_NETLIST) \
	FUNC_SDC=constraints/erft_aut_func.sdc \
	SRAM_MASTER=fakeregfile_128x64 \
	TOP_LAYER=M7 \
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
	PDN_ODB=$(PDN_ODB) \
	PLACE_ODB=$(PLACE_ODB) \
	$(FLOORPLAN_SETTINGS) $(PDN_SETTINGS) $(PLACE_SETTINGS)

# FLOORPLAN
# The SRAM halo is 20 sites by 2 rows. A channel holds one scan flop per SRAM signal pin and five
# hold buffers per SRAM input at half density.
FLOORPLAN_SETTINGS = \
	CORE_UTILIZATION=0.48 \
	CORE_ASPECT_RATIO=1.2 \
	CORE_MARGIN_LATTICES=1 \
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

$(FLOORPLAN_ODB): $(SYNTH_NETLIST) flow/scripts/floorplan.tcl $(PNR_UTIL)
	mkdir -p $(@D)
	@echo "openroad flow/scripts/floorplan.tcl > $(@D)/floorplan.log"
	@$(PNR_ENV) $(OPENROAD_RUN) flow/scripts/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| { tail -40 $(@D)/floorplan.log; rm -f $@; exit 1; }
	grep -E '^(core|channel|utilization)' $(@D)/floorplan.log
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/floorplan.png

# POWER GRID
# Bumps of each rail stand on a 40 um lattice, VSS 20 um from VDD in x and y, under 10 um pads.
PDN_SETTINGS = \
	BUMP_PITCH=40 \
	BUMP_RAIL_SHIFT=20 \
	BUMP_PAD=10 \
	BUMPS_CSV=$(WORK_HOME)/pdn/bumps.csv

.PHONY: pdn
pdn: $(PDN_ODB)

$(PDN_ODB): $(FLOORPLAN_ODB) flow/scripts/pdn.tcl $(PNR_UTIL)
	mkdir -p $(@D)
	@echo "openroad flow/scripts/pdn.tcl > $(@D)/pdn.log"
	@$(PNR_ENV) $(OPENROAD_RUN) flow/scripts/pdn.tcl > $(@D)/pdn.log 2>&1 \
		|| { tail -40 $(@D)/pdn.log; rm -f $@; exit 1; }
	grep -E '^(bump|VDD|VSS)' $(@D)/pdn.log
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/pdn.png

# PLACEMENT
PLACE_SETTINGS = \
	PLACE_DENSITY=0.62 \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"

.PHONY: place
place: $(PLACE_ODB)

$(PLACE_ODB): $(PDN_ODB) flow/scripts/place.tcl $(PNR_UTIL) constraints/erft_aut_func.sdc
	mkdir -p $(@D)
	@echo "openroad flow/scripts/place.tcl > $(@D)/place.log"
	@$(PNR_ENV) $(OPENROAD_RUN) flow/scripts/place.tcl > $(@D)/place.log 2>&1 \
		|| { tail -40 $(@D)/place.log; rm -f $@; exit 1; }
	grep -E '^(scan flops|chain|Design area|placed cells|worst slack|tns)' $(@D)/place.log
	$(MAKE) --no-print-directory layout_image DATABASE=$@ IMAGE=$(@D)/place.png

# PICTURES
.PHONY: layout_image
layout_image:
	$(PNR_PYTHON) flow/scripts/layout_image.py $(DATABASE) $(IMAGE) --macro fakeregfile_128x64 \
		$(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
			$(foreach vt,$(PNR_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) \
			$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef,--lef $(lef))

# FLOORPLAN CHECK
# The placed design is held to the floorplan and scan targets. Each case under tests/cases spoils a
# good database in one way, and the check must fail on it with the given message.
CHECK_DIR := $(WORK_HOME)/check
FLOORPLAN_CHECK_ENV = $(PNR_ENV) \
	UTILIZATION_TOLERANCE=0.005 \
	ASPECT_TOLERANCE=0.01 \
	MIN_CHANNEL=14
CHECK_CASES := \
	floorplan_sram_r90:"FAIL: bank 2 orientation R90" \
	floorplan_pin_moved:"FAIL: 1 ports off their edge din_data[70]"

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
