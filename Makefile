FLOW_HOME ?= /opt/orfs/flow

# Plain make builds the block to GDS, signs it off and writes the hand-off views.
.DEFAULT_GOAL := all
PYTHON ?= python3
BUILD := $(CURDIR)/build

# PLATFORM
PLATFORM_DIR := $(BUILD)/platform/asap7

.PHONY: platform
platform:
	$(PYTHON) flow/platform/setup_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

# SYNTHESIS
WORK_HOME := $(BUILD)/erft_aut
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

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/erft_aut.toml
CI_CORES ?= 8

.PHONY: model_check function_check early_check ci
model_check:
	mkdir -p $(BUILD)
	$(PYTHON) model/aut_model.py
	! $(PYTHON) model/aut_model.py --fault > $(BUILD)/model_fault.log 2>&1

function_check: platform
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(CI_CORES)

early_check: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff/early -j $(CI_CORES)

CI_STEPS := model_check function_check place floorplan_check floorplan_check_cases stage_check_cases \
	scan_shift xprop design_figures checks_cases early_check

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

-include signoff/checks.mk

# SIGN-OFF
# The block from the netlist to GDS, the whole signoff run, and the project's own checks on the
# final layout with their bad-input cases. Every step runs, and the target fails if the signoff
# verdict is FAIL or ERROR or if any own check fails. SIGNOFF OPEN, with every miss in
# signoff/pending, passes.
SIGNOFF_OUT := $(BUILD)/signoff/erft_aut
SIGNOFF_STEPS := signoff_run checks checks_cases floorplan_check_cases

.PHONY: all signoff
all: signoff views

signoff: $(FINAL_GDS)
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
