# PROJECT CHECKS
# The chip is checked at the stage that CHECK_CHIP_STAGE names, and the partition at CHECK_LANES_STAGE.
# Each check writes its log under build/checks and ends with a PASS or FAIL line.
CHECKS := build/checks
CHECK_CHIP_STAGE ?= 3_place
CHECK_LANES_STAGE ?= 6_final
CHECK_CHIP_DEF := build/lrp_chip/$(CHECK_CHIP_STAGE).def
CHECK_LANES_DEF := build/lrp_lanes/$(CHECK_LANES_STAGE).def
CHECK_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_SRAM_LEF := $(foreach m,512x16 512x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(m)_c2_bm_bist.lef)
CHECK_LEFS := $(CHECK_PLATFORM_LEF)/sg13g2_tech.lef $(CHECK_PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM_LEF)/sg13g2_io.lef $(CHECK_PLATFORM_LEF)/bondpad_70x70.lef $(CHECK_SRAM_LEF) \
  views/lrp_ptmon.lef build/lrp_lanes/lrp_lanes.lef

# UTILIZATION
# Repair and the clock tree add cells after the outline is fixed, which may take up to one point.
UTILIZATION_TARGET ?= 52
UTILIZATION_MARGIN ?= 1

check_utilization = python3 scripts/check_utilization.py --def $(1) --lanes-def $(2) --lef $(CHECK_LEFS) \
  --target $(UTILIZATION_TARGET) --margin $(UTILIZATION_MARGIN)

.PHONY: check-utilization
check-utilization:
	mkdir -p $(CHECKS)
	$(call check_utilization,$(CHECK_CHIP_DEF),$(CHECK_LANES_DEF)) 2>&1 | tee $(CHECKS)/utilization.log

# TESTS OF THE CHECKS
# Each check must fail on a bad input. A case passes here when the check exits non-zero and prints FAIL.
expect_fail = if ( $(1) ) > $(CHECKS)/tests/$(2).log 2>&1; then \
    echo "test $(2): the check passed a bad input"; exit 1; \
  elif ! grep -q '^FAIL' $(CHECKS)/tests/$(2).log; then \
    echo "test $(2): the check gave no FAIL line"; exit 1; \
  else \
    echo "test $(2): $$(grep '^FAIL' $(CHECKS)/tests/$(2).log | head -1)"; \
  fi

.PHONY: test-checks
test-checks:
	mkdir -p $(CHECKS)/tests
	awk '!/^ROW/ || $$5 < 1600000' $(CHECK_CHIP_DEF) > $(CHECKS)/tests/low_core.def
	$(call expect_fail,$(call check_utilization,$(CHECKS)/tests/low_core.def,$(CHECK_LANES_DEF)),utilization_low_core)
	$(call expect_fail,$(call check_utilization,$(CHECKS)/tests/missing.def,$(CHECK_LANES_DEF)),utilization_missing_def)
