# WORKLOAD POWER BY LEVEL, UNIT AND COMPONENT
# Reads each level's sign-off run with its power check, the final netlists and a VCD of the workload on
# the RTL. Point the variables at a later release's runs to redo it.
POWER := build/power$(LEVEL_SUFFIX)
POWER_CHIP_SIGNOFF ?= build/signoff/$(CHIP_LEVEL)
POWER_LANES_SIGNOFF ?= build/signoff/$(LANES_LEVEL)
POWER_CHIP_NETLIST ?= $(CHIP)/6_final.v
POWER_LANES_NETLIST ?= $(LANES)/6_fill.v
POWER_VCD ?= $(POWER)/workload.vcd
POWER_TEST ?= workload
POWER_RUN_NAME ?= the sign-off power runs in $(POWER_CHIP_SIGNOFF) and $(POWER_LANES_SIGNOFF)
POWER_COMMIT ?= $(shell git rev-parse --short HEAD)
POWER_FRAGMENT ?= $(POWER)/breakdown.rst
POWER_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
POWER_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addsuffix .v,$(CHIP_SRAMS)))
POWER_MODELS = $(SCAN_KIT_CELLS) scripts/cell_models.v $(POWER_SRAM_MODELS) $(SCAN_IO_MODELS)
# The derivative's run takes its defines and its design file's plusargs; the released one stays as it was.
POWER_DEFINES := $(addprefix +define+,$(RTL_DEFINES))
POWER_ARGS = $(if $(DERIVATIVE),$(wordlist 2,9,$(call bench_run,$(POWER_TEST))))

# WORKLOAD ACTIVITY
# The bench's workload run on the RTL. Arrays go into the VCD too, or the FIFO storage and the register
# file's tables are missing and the breakdown stops.
.PHONY: power-activity
power-activity: $(POWER_VCD)

$(POWER_VCD): $(SCAN_KIT_CELLS) $(CHIP_RTL) tb/lrp_chip_tb.sv
	mkdir -p $(dir $(POWER_VCD)) $(POWER)
	printf '%s\n' $(POWER_DEFINES) $(POWER_MODELS) $(CHIP_RTL) tb/lrp_chip_tb.sv > $(POWER)/workload.f
	$(call SIM_LIST_VCD_RUN,$(POWER)/workload.f,lrp_chip_tb,$(POWER_VCD)) +test=$(POWER_TEST) $(POWER_ARGS) > $(POWER)/workload.log 2>&1 \
	  || { echo "FAIL power_activity: the simulation stopped (see $(POWER)/workload.log)"; exit 1; }
	grep -E '^(case|FIGURE|BENCH)' $(POWER)/workload.log
	grep -q '^BENCH PASS' $(POWER)/workload.log || { echo "FAIL power_activity: no BENCH PASS in $(POWER)/workload.log"; exit 1; }

# BREAKDOWN
# The fragment in build/ is copied into the run record and the plan by hand, with the runs that it names.
# chip sign-off run, partition sign-off run, further arguments
power_breakdown = python3 scripts/power_breakdown.py --chip-signoff $(1) --lanes-signoff $(2) \
  --chip-netlist $(POWER_CHIP_NETLIST) --lanes-netlist $(POWER_LANES_NETLIST) --liberty $(POWER_LIBERTY) $(3)

.PHONY: power-breakdown
power-breakdown: $(POWER_VCD)
	mkdir -p $(POWER)
	$(call power_breakdown,$(POWER_CHIP_SIGNOFF),$(POWER_LANES_SIGNOFF),--rtl $(CHIP_RTL) --vcd $(POWER_VCD) \
	  --runs "$(POWER_RUN_NAME) at $(POWER_COMMIT)" --rst $(POWER_FRAGMENT)) | tee $(POWER)/breakdown.log

# A chip run whose clock figure is 2% above its instances' sum must fail the comparison, and an RTL
# register that the VCD lacks must stop the count.
POWER_TESTS := $(CHECKS)/tests/power

# name, command, the line that the failure prints
power_expect_fail = if ( $(2) ) > $(POWER_TESTS)/$(1).log 2>&1; then \
    echo "test $(1): the script passed a bad input"; exit 1; \
  elif ! grep -q '$(3)' $(POWER_TESTS)/$(1).log; then \
    echo "test $(1): the script failed without saying why"; exit 1; \
  else \
    echo "test $(1): $$(grep -m 1 '$(3)' $(POWER_TESTS)/$(1).log)"; \
  fi

.PHONY: test-power-breakdown
test-checks: test-power-breakdown
test-power-breakdown: $(POWER_VCD)
	rm -rf $(POWER_TESTS)
	mkdir -p $(POWER_TESTS)/clock_high $(POWER_TESTS)/rtl
	ln -s $(abspath $(POWER_CHIP_SIGNOFF))/power $(abspath $(POWER_CHIP_SIGNOFF))/activity $(POWER_TESTS)/clock_high/
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"]["clock_power_mw"] *= 1.02; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_CHIP_SIGNOFF)/report.json $(POWER_TESTS)/clock_high/report.json
	$(call power_expect_fail,power_clock_high,$(call power_breakdown,$(POWER_TESTS)/clock_high,$(POWER_LANES_SIGNOFF),\
	  --rtl $(CHIP_RTL)),chip clock:)
	cp $(CHIP_RTL) $(POWER_TESTS)/rtl/
	sed -i 's/^endmodule/  reg late;\n  always @(posedge ts_clk) late <= ts_vld;\nendmodule/' $(POWER_TESTS)/rtl/lrp_ts_capture.v
	$(call power_expect_fail,power_register_not_in_vcd,$(call power_breakdown,$(POWER_CHIP_SIGNOFF),\
	  $(POWER_LANES_SIGNOFF),--rtl $$(ls $(POWER_TESTS)/rtl/*.v) --vcd $(POWER_VCD)),not in $(POWER_VCD))
