# TIMING BY PATH GROUP
# The worst setup and hold path of each group, in every mode at slow and fast, from the final chip
# database and the corner parasitics of a sign-off run that judged the same DEF. Each speed grade has
# its page in doc/, written from the tables of its six sessions, with CLK at the grade's period and the
# chip's and the partition's sign-off runs of that grade.
TIMING_SIGNOFF ?= build/signoff/$(GRADE_CHIP_RUN)
TIMING_LANES_SIGNOFF ?= build/signoff/$(GRADE_LANES_RUN)
TIMING_RUN_NAME ?=
TIMING_COMMIT ?= $(shell git rev-parse --short HEAD)
TIMING_DATABASE ?= $(CHIP)/6_final
TIMING_DOC ?= doc/timing_groups$(GRADE_FILE).rst
TIMING_TABLES := build/timing_groups$(LEVEL_SUFFIX)$(GRADE_FILE)
TIMING_MODES := func shift capture
TIMING_CORNERS := slow fast

# mode, corner, constraints, folder, parasitics
timing_session = env CLK_PERIOD=$(GRADE_PERIOD) TIMING_PERIOD=$(GRADE_PERIOD) TIMING_GRADE=$(GRADE) \
  TIMING_STEP=paths SIGNOFF_MODE=$(1) FLOW_CORNER=$(2) FLOW_SDC=$(3) FLOW_IN=$(TIMING_DATABASE) \
  LANES_LEF=$(LANES)/lrp_lanes.lef LANES_LIB=$(LANES)/lrp_lanes_CORNER.lib \
  TIMING_PARASITICS=$(5) TIMING_OUT=$(4)/$(1)_$(2).tsv \
  $(PNR_RUN) scripts/timing_groups.tcl > $(4)/$(1)_$(2).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(4)/$(1)_$(2).log; \
  grep -qE '^(PASS|FAIL)' $(4)/$(1)_$(2).log || echo "FAIL timing_groups $(GRADE) $(1) $(2): no verdict (see $(4)/$(1)_$(2).log)"; \
  test $$status -eq 0 && grep -q '^PASS' $(4)/$(1)_$(2).log && ! grep -q '^FAIL' $(4)/$(1)_$(2).log

# A run of another layout would give parasitics of other nets.
timing_same_def = test -s $(TIMING_DATABASE).def && test -s $(TIMING_SIGNOFF)/report.json && \
  grep -q "\"$(TIMING_DATABASE).def\": \"$$(sha256sum $(TIMING_DATABASE).def | cut -d ' ' -f 1)\"" \
    $(TIMING_SIGNOFF)/report.json || \
  { echo "FAIL timing_groups $(GRADE): $(TIMING_SIGNOFF) holds no sign-off run of $(TIMING_DATABASE).def"; exit 1; }

# chip sign-off run, tables, page
timing_document = env TIMING_STEP=document TIMING_PERIOD=$(GRADE_PERIOD) TIMING_GRADE=$(GRADE) TIMING_TABLES=$(2) \
  TIMING_SIGNOFF=$(1) TIMING_LANES_SIGNOFF=$(TIMING_LANES_SIGNOFF) TIMING_RUN_NAME="$(TIMING_RUN_NAME)" \
  TIMING_COMMIT=$(TIMING_COMMIT) TIMING_DATABASE=$(TIMING_DATABASE).odb TIMING_DOC=$(3) tclsh scripts/timing_groups.tcl

.PHONY: timing-groups timing-groups-grade test-timing-groups
timing-groups:
	status=0; \
	for grade in $(grade_names); do $(MAKE) --no-print-directory timing-groups-grade GRADE=$$grade || status=1; done; \
	exit $$status

timing-groups-grade:
	$(timing_same_def)
	rm -rf $(TIMING_TABLES)
	mkdir -p $(TIMING_TABLES)
	status=0; \
	for mode in $(TIMING_MODES); do \
	  for corner in $(TIMING_CORNERS); do \
	    ( $(call timing_session,$${mode},$${corner},constraints/lrp_chip.sdc,$(TIMING_TABLES),$(TIMING_SIGNOFF)/parasitics) ) || status=1; \
	  done; \
	done; \
	test $$status -eq 0
	$(call timing_document,$(TIMING_SIGNOFF),$(TIMING_TABLES),$(TIMING_DOC))

# The script must fail where a group has no path: TS_CLK made a virtual clock leaves its group empty,
# and a folder without parasitics leaves nothing to time.
TIMING_TESTS := $(CHECKS)/timing_groups

# name, constraints, parasitics folder, the line that the failure prints
timing_expect_fail = if ( $(call timing_session,func,slow,$(2),$(TIMING_TESTS)/$(1),$(3)) ) \
    > $(TIMING_TESTS)/$(1).log 2>&1; then \
    echo "test $(1): the script passed a bad input"; exit 1; \
  elif ! grep -q '$(4)' $(TIMING_TESTS)/$(1).log; then \
    echo "test $(1): the script failed without saying so"; exit 1; \
  else \
    echo "test $(1): $$(grep -m 1 '$(4)' $(TIMING_TESTS)/$(1).log)"; \
  fi

test-timing-groups:
	rm -rf $(TIMING_TESTS)
	mkdir -p $(TIMING_TESTS)/empty_group $(TIMING_TESTS)/missing_parasitics
	sed 's/^\(  create_clock -name TS_CLK -period 10.0\) \[get_ports TS_CLK\]/\1/' constraints/lrp_chip.sdc \
	  > $(TIMING_TESTS)/virtual_ts_clk.sdc
	! cmp -s constraints/lrp_chip.sdc $(TIMING_TESTS)/virtual_ts_clk.sdc
	$(call timing_expect_fail,empty_group,$(TIMING_TESTS)/virtual_ts_clk.sdc,$(TIMING_SIGNOFF)/parasitics,matches no)
	$(call timing_expect_fail,missing_parasitics,constraints/lrp_chip.sdc,$(TIMING_TESTS)/none,cannot read)

test-checks: test-timing-groups
