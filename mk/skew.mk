# SRAM CLOCK LEAD
# Each bank's clock lead over its capture registers at slow and fast, on the final chip and the parasitics
# of the 150 MHz grade's sign-off run, which judged the same DEF. The lead does not depend on the period,
# and the read and input slacks beside it are those of the faster grade. The targets are the plan's
# (Speed grades).
# The derivative has only the 120 MHz grade, and its own run.
SKEW_SIGNOFF ?= build/signoff/$(if $(DERIVATIVE),$(CHIP_LEVEL),lrp_chip-150mhz)
SKEW_PERIOD ?= $(if $(DERIVATIVE),8.333,6.667)
SKEW_DATABASE ?= $(CHIP)/6_final
SKEW_LEADS ?= *score_bank* 1.0 *ts_bank* 0.7 *u_weight* 0.0
SKEW_OUT := $(CHECKS)/sram_skew
CHECK_TARGETS += check-sram-skew

# corner, parasitics folder, targets, log
sram_skew = env CLK_PERIOD=$(SKEW_PERIOD) SIGNOFF_MODE=func FLOW_CORNER=$(1) FLOW_SDC=constraints/lrp_chip.sdc FLOW_IN=$(SKEW_DATABASE) \
  LANES_LEF=$(LANES)/lrp_lanes.lef LANES_LIB=$(LANES)/lrp_lanes_CORNER.lib CHECK_PARASITICS=$(2) \
  CHECK_LEADS="$(3)" $(PNR_RUN) scripts/sram_skew.tcl > $(4) 2>&1; \
  status=$$?; grep -v '^\[\|^read \|^generated' $(4) | grep -E '^(PASS|FAIL|bank|u_core)'; \
  grep -qE '^(PASS|FAIL)' $(4) || echo "FAIL sram_skew $(1): no verdict (see $(4))"; \
  test $$status -eq 0 && grep -q '^PASS' $(4) && ! grep -q '^FAIL' $(4)

.PHONY: check-sram-skew test-sram-skew
check-sram-skew:
	$(timing_same_def_skew)
	mkdir -p $(SKEW_OUT)
	status=0; \
	( $(call sram_skew,slow,$(SKEW_SIGNOFF)/parasitics,$(SKEW_LEADS),$(SKEW_OUT)/slow.log) ) || status=1; \
	( $(call sram_skew,fast,$(SKEW_SIGNOFF)/parasitics,$(SKEW_LEADS),$(SKEW_OUT)/fast.log) ) || status=1; \
	exit $$status

# A sign-off run of another layout would give parasitics of other nets.
timing_same_def_skew = test -s $(SKEW_DATABASE).def && test -s $(SKEW_SIGNOFF)/report.json && \
  grep -q "\"$(SKEW_DATABASE).def\": \"$$(sha256sum $(SKEW_DATABASE).def | cut -d ' ' -f 1)\"" \
    $(SKEW_SIGNOFF)/report.json || \
  { echo "FAIL sram_skew: $(SKEW_SIGNOFF) holds no sign-off run of $(SKEW_DATABASE).def"; exit 1; }

# The check must fail on a target beyond the lead and on a folder without parasitics.
test-checks: test-sram-skew
test-sram-skew:
	mkdir -p $(SKEW_OUT)/tests
	$(call expect_skew_fail,high_target,$(call sram_skew,slow,$(SKEW_SIGNOFF)/parasitics,*score_bank* 3.0 *ts_bank* 0.7 *u_weight* 0.0,$(SKEW_OUT)/tests/high_target.log),under its target)
	$(call expect_skew_fail,missing_parasitics,$(call sram_skew,slow,$(SKEW_OUT)/tests/none,$(SKEW_LEADS),$(SKEW_OUT)/tests/missing_parasitics.log),cannot read)

# name, command, the line that the failure prints
expect_skew_fail = if ( $(2) ) > $(SKEW_OUT)/tests/$(1).out 2>&1; then \
    echo "test sram_skew_$(1): the check passed a bad input"; exit 1; \
  elif ! grep -q '$(3)' $(SKEW_OUT)/tests/$(1).out; then \
    echo "test sram_skew_$(1): the check failed without saying so"; exit 1; \
  else \
    echo "test sram_skew_$(1): $$(grep -m 1 '$(3)' $(SKEW_OUT)/tests/$(1).out)"; \
  fi
