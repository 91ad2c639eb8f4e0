FLOW_HOME ?= /opt/orfs/flow

# Releases 1.1 and 1.2, built from the project's root with make -f releases/1.1/Makefile. Plain
# make builds release 1.2 to GDS, signs it off and writes its hand-off views.
.DEFAULT_GOAL := all
PYTHON ?= python3
BUILD := $(CURDIR)/build

# PLATFORM
PLATFORM_DIR := $(BUILD)/platform/asap7

.PHONY: platform
platform:
	$(PYTHON) releases/1.1/flow/platform/setup_platform.py --kit $(FLOW_HOME)/platforms/asap7 --out $(PLATFORM_DIR)

# SYNTHESIS
WORK_HOME := $(BUILD)/erft_aut
ORFS_RESULTS := $(WORK_HOME)/results/asap7/erft_aut/base
SYNTH_NETLIST := $(WORK_HOME)/synth/1_2_yosys.v

# The platform's list is replaced on the command line, since its config.mk
# sets it after ours. ICG cells stay usable, and DFFHQx4 is barred because it
# has no scan twin, so flops map to DFFHQN.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/releases/1.1/flow/config.mk \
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

-include releases/1.1/flow/pnr.mk
-include releases/1.1/flow/progress.mk

# CONTINUOUS INTEGRATION
SIGNOFF_CONFIG := signoff/erft_aut.toml
CI_CORES ?= 8

.PHONY: model_check function_check early_check ci
model_check:
	mkdir -p $(BUILD)
	$(PYTHON) releases/1.1/model/aut_model.py
	! $(PYTHON) releases/1.1/model/aut_model.py --fault > $(BUILD)/model_fault.log 2>&1

function_check: platform
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j $(CI_CORES)

early_check: $(PLACE_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_ODB) --out $(BUILD)/signoff/early -j $(CI_CORES)

# Release 1.2's patched RTL, bench and model get the same function checks.
.PHONY: progress_model_check progress_function_check
progress_model_check: $(PROGRESS_DESIGN)
	$(PYTHON) $(PROGRESS_SRC)/model/aut_model.py
	! $(PYTHON) $(PROGRESS_SRC)/model/aut_model.py --fault > $(BUILD)/progress_model_fault.log 2>&1

progress_function_check: $(PROGRESS_DESIGN) platform
	signoff run $(PROGRESS_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/progress_function -j $(CI_CORES)

CI_STEPS := model_check function_check progress_model_check progress_function_check place floorplan_check \
	floorplan_check_cases stage_check_cases scan_shift xprop design_figures checks_cases early_check

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

-include releases/1.1/signoff/checks.mk

# SIGN-OFF
# The block from the netlist to GDS, the whole signoff run, and the project's own checks on the
# final layout with their bad-input cases. Every step runs, and the target fails if the signoff
# verdict is FAIL or ERROR or if any own check fails. SIGNOFF OPEN, with every miss in
# signoff/pending, passes.
# make signoff and make views serve release 1.2, and signoff_base and views_base release 1.1.
SIGNOFF_OUT := $(BUILD)/signoff/erft_aut
PROGRESS_CONFIG := signoff/erft_aut_progress.toml
PROGRESS_SIGNOFF_OUT := $(BUILD)/signoff/erft_aut-progress
SIGNOFF_STEPS := signoff_run checks checks_cases floorplan_check_cases

# $(call sign_off,CONFIG,OUT,ODB,GDS,CHECK SETTINGS)
define sign_off
@failed=""; \
for step in $(SIGNOFF_STEPS); do \
	echo "== $$step"; \
	case $$step in \
		signoff_run) signoff run $(1) --record --out $(2) -j $(CI_CORES) ;; \
		*) $(MAKE) --no-print-directory -f releases/1.1/Makefile $$step CHECKS_ODB=$(3) CHECKS_GDS=$(4) $(5) ;; \
	esac || failed="$$failed $$step"; \
done; \
if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
echo "signoff: $(words $(SIGNOFF_STEPS)) steps passed; the verdict is the last line of signoff run"
endef

.PHONY: all signoff signoff_base views views_base
all: signoff views

signoff: progress_gds
	$(call sign_off,$(PROGRESS_CONFIG),$(PROGRESS_SIGNOFF_OUT),$(PROGRESS_FINAL_ODB),$(PROGRESS_FINAL_GDS),CHECKS_DIR=$(PROGRESS_DIR)/checks CHECKS_DESIGN=$(PROGRESS_DESIGN))

signoff_base: $(FINAL_GDS)
	$(call sign_off,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(FINAL_ODB),$(FINAL_GDS),)

views: progress_views

views_base: block_views
