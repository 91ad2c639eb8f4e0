# SPARE CELLS
# The spares of a layout against the committed map (flow/spares/map.csv), which spare_map writes
# from the final layout and its SPEF. The check builds nothing, reads the placed design unless
# told otherwise, and fails on a layout or map that is not there.
ifndef CASES_DIR
  $(error signoff/spares.mk needs signoff/checks.mk to be included first)
endif
SPARE_MAP ?= flow/spares/map.csv
MAP_OUT ?= flow/spares/map.csv
SPARE_CHECK_RUN = $(PNR_ENV) SPARE_MAP=$(SPARE_MAP) $(OPENROAD_RUN) flow/checks/spare_check.tcl

.PHONY: spare_check spare_check_cases spare_map
spare_check:
	mkdir -p $(CHECKS_STAGE)
	@CHECK_ODB=$(CHECKS_ODB) $(SPARE_CHECK_RUN) > $(CHECKS_STAGE)/spare_check.log 2>&1; status=$$?; \
		grep '^spare_check:' $(CHECKS_STAGE)/spare_check.log || tail -20 $(CHECKS_STAGE)/spare_check.log; exit $$status

# BAD INPUTS
# Each case spoils the good layout in one way, and a map that is not there must fail as well.
SPARE_CASES := \
	spare_moved:"spare_check: FAIL: spare_C02_nand1 at" \
	spare_loaded:"spare_check: FAIL: spare_N05_inv0/Y drives" \
	spare_off_chain:"spare_check: FAIL: spare_E04_dff1/QN reaches nothing"

spare_check_cases:
	mkdir -p $(CASES_DIR)
	@for entry in $(SPARE_CASES); do \
		name=$${entry%%:*}; expected=$${entry#*:}; \
		GOOD_ODB=$(CHECKS_ODB) CHECK_ODB=$(CASES_DIR)/$$name.odb $(OPENROAD_RUN) tests/cases/$$name.tcl \
			> $(CASES_DIR)/$$name.make.log 2>&1 || { cat $(CASES_DIR)/$$name.make.log; exit 1; }; \
		$(call expect_failure,$$name,$$expected,CHECK_ODB=$(CASES_DIR)/$$name.odb $(SPARE_CHECK_RUN)); \
	done
	@$(call expect_failure,spare_map_missing,spare_check: FAIL: no map,CHECK_ODB=$(CHECKS_ODB) \
		$(PNR_ENV) SPARE_MAP=$(CASES_DIR)/spare_map_missing.csv $(OPENROAD_RUN) flow/checks/spare_check.tcl)

# MAP
# Written from the final layout, timed at SS with its SPEF, and named by its DEF's checksum.
spare_map:
	@for file in $(FINAL_ODB) $(basename $(FINAL_ODB)).def $(basename $(FINAL_ODB)).spef; do \
		test -f $$file || { echo "spare_map: no $$file"; exit 1; }; \
	done
	mkdir -p $(CHECKS_DIR)
	@$(PNR_ENV) MAP_ODB=$(FINAL_ODB) MAP_SPEF=$(basename $(FINAL_ODB)).spef \
		MAP_DEF_SHA=$$(sha256sum < $(basename $(FINAL_ODB)).def | cut -c1-64) MAP_OUT=$(MAP_OUT) \
		$(OPENROAD_RUN) tools/spare_map.tcl > $(CHECKS_DIR)/spare_map.log 2>&1 \
		|| { grep -E '^(Error|\[ERROR)' $(CHECKS_DIR)/spare_map.log || tail -20 $(CHECKS_DIR)/spare_map.log; exit 1; }
	grep '^spare_map:' $(CHECKS_DIR)/spare_map.log
	head -1 $(MAP_OUT)
