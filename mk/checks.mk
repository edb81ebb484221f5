# PROJECT CHECKS
# The chip is checked at the stage that CHECK_CHIP_STAGE names, and the partition at CHECK_LANES_STAGE.
# Each check writes its log under build/checks (build/checks_1k for the derivative) and ends with a PASS
# or FAIL line.
CHECKS := build/checks$(LEVEL_SUFFIX)
CHECK_CHIP_STAGE ?= $(lastword $(foreach stage,3_place 4_cts 5_route 6_final,$(if $(wildcard $(CHIP)/$(stage).def),$(stage))))
CHECK_LANES_STAGE ?= 6_final
CHECK_CHIP_DEF := $(CHIP)/$(CHECK_CHIP_STAGE).def
CHECK_LANES_DEF := $(LANES)/$(CHECK_LANES_STAGE).def
CHECK_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
CHECK_SRAM_LEF := $(foreach m,$(CHIP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
CHECK_LEFS := $(CHECK_PLATFORM_LEF)/sg13g2_tech.lef $(CHECK_PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(CHECK_PLATFORM_LEF)/sg13g2_io.lef $(CHECK_PLATFORM_LEF)/bondpad_70x70.lef $(CHECK_SRAM_LEF) \
  views/lrp_ptmon.lef $(LANES)/lrp_lanes.lef

# SPEED GRADES
# One layout serves every grade. Each entry gives the grade's name, its CLK period in ns and the names of
# the chip's and the partition's sign-off runs at that period. The checks whose result depends on the
# period read GRADE, which is the first grade unless it is given, and check-NAME-GRADE runs one of them
# at another grade. The first grade's checks keep their target and log names, and the others add the
# grade's name to both. The derivative has only the 120 MHz grade.
ifeq ($(DERIVATIVE),)
SPEED_GRADES := 120mhz:8.333:lrp_chip:lrp_lanes 150mhz:6.667:lrp_chip-150mhz:lrp_lanes-150mhz
else
SPEED_GRADES := 120mhz:8.333:$(CHIP_LEVEL):$(LANES_LEVEL)
endif
GRADED_CHECKS := check-flat-timing check-clock-insertion check-res-skew check-fill-timing check-power-target check-power \
  check-short-pixels check-reset-arcs check-reset-race
grade_names := $(foreach entry,$(SPEED_GRADES),$(firstword $(subst :, ,$(entry))))
other_grades := $(wordlist 2,$(words $(grade_names)),$(grade_names))
GRADE ?= $(firstword $(grade_names))
ifeq ($(filter $(GRADE),$(grade_names)),)
$(error GRADE $(GRADE) is none of the speed grades $(grade_names))
endif

# grade, field (2 the period, 3 the chip's run, 4 the partition's run)
grade_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(SPEED_GRADES))))
grade_file = $(if $(filter $(1),$(firstword $(grade_names))),,_$(1))
GRADE_PERIOD := $(call grade_field,$(GRADE),2)
GRADE_CHIP_RUN := $(call grade_field,$(GRADE),3)
GRADE_LANES_RUN := $(call grade_field,$(GRADE),4)
GRADE_FILE := $(call grade_file,$(GRADE))
# The constraints take CLK_PERIOD, and a session fails unless its CLK has the period in CHECK_PERIOD.
GRADE_ENV := CLK_PERIOD=$(GRADE_PERIOD) CHECK_PERIOD=$(GRADE_PERIOD) CHECK_GRADE=$(GRADE) CHECK_SUFFIX=$(GRADE_FILE)

# a check target, at every grade
all_grades = $(1) $(addprefix $(1)-,$(other_grades))
graded_targets := $(foreach check,$(GRADED_CHECKS),$(addprefix $(check)-,$(other_grades)))

.PHONY: $(graded_targets)
$(graded_targets):
	$(MAKE) -s $(patsubst %-$(lastword $(subst -, ,$@)),%,$@) GRADE=$(lastword $(subst -, ,$@))

# UTILIZATION
# The floorplan is held to the target itself. Repair and the clock tree add cells after the outline is
# fixed, so the placed chip may lie up to one point above it.
UTILIZATION_TARGET ?= 52
UTILIZATION_MARGIN ?= 1
UTILIZATION_STAGE ?= 3_place

# DEF, partition DEF, margin, stage name
check_utilization = python3 scripts/check_utilization.py --def $(1) --lanes-def $(2) --lef $(CHECK_LEFS) \
  --target $(UTILIZATION_TARGET) --margin $(3) --stage $(4)

.PHONY: check-utilization
check-utilization:
	mkdir -p $(CHECKS)
	status=0; \
	$(call check_utilization,$(CHIP)/2_floorplan.def,$(CHECK_LANES_DEF),0,floorplan) || status=1; \
	$(call check_utilization,$(CHIP)/$(UTILIZATION_STAGE).def,$(CHECK_LANES_DEF),$(UTILIZATION_MARGIN),placed) \
	  || status=1; \
	exit $$status

# FLAT TIMING, CLOCK INSERTION AND RES SKEW
# The chip's netlist with the partition's routed netlist under u_lanes, one corner a session. Once sign-off
# has extracted the routed chip, its netlist and parasitics are taken. Before that a routed chip is
# extracted here with the flow's rules, and a placed one estimated, and the netlist is written in the same
# session so that the names agree.
# The partition's netlist and parasitics are those of its own sign-off run. By default each level takes
# the newest finished sign-off run of the grade's name for it that holds the files a check reads.
# level, file
latest_signoff = $(shell for run in $$(ls -td build/signoff/*/ 2>/dev/null); do \
  if [ -e $${run}$(2) ] && grep -q '^ "name": "$(1)"' $${run}report.json 2>/dev/null; then echo $${run%/}; break; fi; done)
ifndef CHECK_LANES_SIGNOFF
CHECK_LANES_SIGNOFF := $(or $(call latest_signoff,$(GRADE_LANES_RUN),parasitics/slow_1p08V_125C.spef),build/signoff/$(GRADE_LANES_RUN))
endif
ifndef CHECK_CHIP_SIGNOFF
CHECK_CHIP_SIGNOFF := $(or $(call latest_signoff,$(GRADE_CHIP_RUN),parasitics/slow_1p08V_125C.spef),build/signoff/$(GRADE_CHIP_RUN))
endif
CHECK_LANES_NETLIST ?= $(CHECK_LANES_SIGNOFF)/layout/final.v
check_corner_slow := slow_1p08V_125C
check_corner_fast := fast_1p32V_m40C
CHECK_CHIP_ROUTED := $(filter 5_route 6_final,$(CHECK_CHIP_STAGE))
# A sign-off run older than the chip's DEF is not taken.
check_signoff_fresh = $(shell [ -e $(CHECK_CHIP_SIGNOFF)/parasitics/$(check_corner_slow).spef ] && \
  ! [ $(CHECK_CHIP_DEF) -nt $(CHECK_CHIP_SIGNOFF)/parasitics/$(check_corner_slow).spef ] && echo yes)
CHECK_CHIP_PARASITICS ?= $(if $(CHECK_CHIP_ROUTED),$(if $(check_signoff_fresh),signoff,extract),estimate)
CHECK_CHIP_TREE := $(if $(filter 2_floorplan 3_place,$(CHECK_CHIP_STAGE)),0,1)
INSERTION_LIMIT ?= 3.5
RES_SKEW_LIMIT ?= 1.0

# The layout's databases are read, never made here: a check starts no stage of the flow.
ifeq ($(CHECK_CHIP_PARASITICS),signoff)
check_chip_netlist := $(CHECK_CHIP_SIGNOFF)/layout/final.v
check_chip_spef = $(CHECK_CHIP_SIGNOFF)/parasitics/$(check_corner_$(1)).spef
check_estimate := mkdir -p $(CHECKS)/flat
else
check_chip_netlist := $(CHECKS)/flat/lrp_chip_$(CHECK_CHIP_STAGE).v
check_chip_spef = $(CHECKS)/flat/lrp_chip_$(CHECK_CHIP_STAGE)_$(CHECK_CHIP_PARASITICS).spef
check_estimate_spef := $(CHECKS)/flat/lrp_chip_$(CHECK_CHIP_STAGE)_$(CHECK_CHIP_PARASITICS).spef
check_estimate_log := $(CHECKS)/flat/lrp_chip_$(CHECK_CHIP_STAGE).log
check_estimate = mkdir -p $(CHECKS)/flat && \
  if [ ! -s $(check_estimate_spef) ] || [ $(CHECK_CHIP_DEF) -nt $(check_estimate_spef) ] || \
     [ scripts/chip_parasitics.tcl -nt $(check_estimate_spef) ]; then \
    test -s $(CHECK_CHIP_DEF) || { echo "FAIL: no $(CHECK_CHIP_DEF)"; exit 1; }; \
    env CHECK_DEF=$(CHECK_CHIP_DEF) CHECK_LANES_LEF=$(LANES)/lrp_lanes.lef CHECK_SPEF=$(check_estimate_spef) \
      CHECK_PARASITICS=$(CHECK_CHIP_PARASITICS) CHECK_NETLIST=$(check_chip_netlist) \
      $(PNR_RUN) scripts/chip_parasitics.tcl > $(check_estimate_log) 2>&1 || \
      { tail -5 $(check_estimate_log); rm -f $(check_estimate_spef); echo "FAIL: no chip parasitics"; exit 1; }; \
  fi
endif

# corner, script, limit
flat_run = env $(GRADE_ENV) CHECK_CORNER=$(1) CHECK_LIMIT=$(3) CHECK_OUT=$(CHECKS)/flat CHECK_CHIP_TREE=$(CHECK_CHIP_TREE) \
  CHECK_CHIP_STAGE=$(CHECK_CHIP_STAGE) CHECK_CHIP_PARASITICS=$(CHECK_CHIP_PARASITICS) \
  CHECK_CHIP_NETLIST=$(check_chip_netlist) CHECK_CHIP_SPEF=$(call check_chip_spef,$(1)) \
  CHECK_LANES_NETLIST=$(CHECK_LANES_NETLIST) CHECK_LANES_SPEF=$(CHECK_LANES_SIGNOFF)/parasitics/$(check_corner_$(1)).spef

flat_check = log=$(CHECKS)/flat/$(2)_$(1)$(GRADE_FILE).log; \
  $(flat_run) $(PNR_RUN) scripts/$(2).tcl > $$log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)|^  |^the chip|^flat design|^parasitics|^constraints' $$log; \
  grep -qE '^(PASS|FAIL)' $$log || echo "FAIL $(2) $(GRADE) $(1): no verdict (see $$log)"; \
  test $$status -eq 0 && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log

.PHONY: check-flat-timing check-clock-insertion check-res-skew
check-flat-timing:
	$(check_estimate)
	status=0; \
	( $(call flat_check,slow,flat_timing,0) ) || status=1; \
	( $(call flat_check,fast,flat_timing,0) ) || status=1; \
	exit $$status

check-clock-insertion:
	$(check_estimate)
	$(call flat_check,slow,clock_insertion,$(INSERTION_LIMIT))

check-res-skew:
	$(check_estimate)
	status=0; \
	( $(call flat_check,slow,res_skew,$(RES_SKEW_LIMIT)) ) || status=1; \
	( $(call flat_check,fast,res_skew,$(RES_SKEW_LIMIT)) ) || status=1; \
	exit $$status

# SCAN SHIFT
# Cell models come from the kit's Liberty, scripts/cell_models.v adds the clock gate and the bond pad, and
# the SRAMs are boxes. A chain is traced in the netlist to count its flops, then a random pattern is shifted
# through all chains in shift mode and must come out after exactly that many cycles.
SCAN_KIT_CELLS := $(CHECKS)/scan/kit_cells.v
SCAN_IO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
SCAN_LANES_NETLIST ?= $(CHECK_LANES_NETLIST)
SCAN_BALANCE ?= 0.10

$(SCAN_KIT_CELLS): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# level, top, scan-in, scan-out, clock, holds, netlists, models, further options
scan_prepare = mkdir -p $(CHECKS)/scan/$(1) && python3 scripts/scan_shift.py prepare --top $(2) --scan-in '$(3)' \
  --scan-out '$(4)' --clock $(5) --hold $(6) --netlist $(7) --models $(SCAN_KIT_CELLS) scripts/cell_models.v scripts/sram_boxes.v $(8) \
  --balance $(SCAN_BALANCE) --out $(CHECKS)/scan/$(1) $(9)
scan_simulate = printf '%s\n' $(SCAN_KIT_CELLS) scripts/cell_models.v scripts/sram_boxes.v $(3) $(2) $(CHECKS)/scan/$(1)/scan_shift_tb.v \
  > $(CHECKS)/scan/$(1)/files.f && { $(call SIM_LIST_RUN,$(CHECKS)/scan/$(1)/files.f,scan_shift_tb) \
  > $(CHECKS)/scan/$(1)/simulation.log 2>&1 || { echo "FAIL scan_shift: the simulation stopped (see $(CHECKS)/scan/$(1)/simulation.log)"; false; }; }
scan_judge = python3 scripts/scan_shift.py judge --top $(2) --scan-in '$(3)' --scan-out '$(4)' --balance $(SCAN_BALANCE) \
  --out $(CHECKS)/scan/$(1) --log $(CHECKS)/scan/$(1)/simulation.log

scan_lanes = $(call scan_prepare,$(1),lrp_lanes,scan_in[{i}],scan_out[{i}],clk,rst_n=1 scan_en=1,$(2),) && \
  $(call scan_simulate,$(1),$(2),) && \
  $(call scan_judge,$(1),lrp_lanes,scan_in[{i}],scan_out[{i}])
scan_chip_models := $(SCAN_IO_MODELS) views/lrp_ptmon_model.v
# level, holds, netlists, further options
scan_chip = $(call scan_prepare,$(1),lrp_chip,TS_D[{i}],RES_D[{i}],CLK,$(2),$(3),$(scan_chip_models),$(4)) && \
  $(call scan_simulate,$(1),$(3),$(scan_chip_models)) && \
  $(call scan_judge,$(1),lrp_chip,TS_D[{i}],RES_D[{i}])

.PHONY: check-scan check-scan-lanes check-scan-chip
check-scan:
	status=0; \
	$(MAKE) -s check-scan-lanes || status=1; \
	$(MAKE) -s check-scan-chip || status=1; \
	exit $$status

check-scan-lanes: $(SCAN_KIT_CELLS)
	$(call scan_lanes,lrp_lanes,$(SCAN_LANES_NETLIST)) 2>&1 | tee $(CHECKS)/scan_lanes.log

check-scan-chip: $(SCAN_KIT_CELLS)
	$(check_estimate)
	$(call scan_chip,lrp_chip,RST_N=1 TEST_MODE=1 SCAN_EN=1 SPI_CS_N=1,$(check_chip_netlist) $(SCAN_LANES_NETLIST)) \
	  2>&1 | tee $(CHECKS)/scan_chip.log

# The simulator reads the RTL with the kit's functional models and a derivative's defines.
CHECK_SIM_DEFINES := +define+FUNCTIONAL$(if $(RTL_DEFINES), $(addprefix +define+,$(RTL_DEFINES)))

# OUTPUTS KNOWN AFTER RESET
# A four-state run from power-up, with every register unknown and RST_N low from the start, on the RTL,
# the synthesized netlists and the chip's netlist at CHECK_CHIP_STAGE. The SRAMs take the kit's models.
X_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addsuffix .v,$(CHIP_SRAMS)))
X_MODELS := $(SCAN_KIT_CELLS) scripts/cell_models.v $(SCAN_IO_MODELS) $(X_SRAM_MODELS)
X_RTL := $(wildcard rtl/*.v)
X_SYNTH := $(CHIP)/1_synth.v $(LANES)/1_synth.v rtl/lrp_ptmon.v
X_LAYOUT = $(check_chip_netlist) $(SCAN_LANES_NETLIST) rtl/lrp_ptmon.v

# level, design files
x_check = mkdir -p $(CHECKS)/x_check && \
  printf '%s\n' $(CHECK_SIM_DEFINES) $(2) $(X_MODELS) scripts/x_check_tb.sv > $(CHECKS)/x_check/$(1).f && \
  $(call SIM_LIST_RUN,$(CHECKS)/x_check/$(1).f,x_check_tb) +level=$(1) > $(CHECKS)/x_check/$(1).log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|unknown)' $(CHECKS)/x_check/$(1).log; \
  grep -qE '^(PASS|FAIL)' $(CHECKS)/x_check/$(1).log || echo "FAIL x_check $(1): no verdict (see $(CHECKS)/x_check/$(1).log)"; \
  test $$status -eq 0 && grep -q '^PASS' $(CHECKS)/x_check/$(1).log

.PHONY: check-x
check-x: $(SCAN_KIT_CELLS)
	$(check_estimate)
	status=0; \
	( $(call x_check,rtl,$(X_RTL)) ) || status=1; \
	( $(call x_check,synth,$(X_SYNTH)) ) || status=1; \
	( $(call x_check,layout,$(X_LAYOUT)) ) || status=1; \
	exit $$status

# POWER GRID
# Sign-off gives each level's static drop. The chip's grid from the pads to the partition's pins and the
# partition's own grid share the specification's 3%, and straps and pad connections are held to the
# technology LEF's current density at the workload's power, from sign-off's currents of each segment.
# Each grade's runs draw the currents of the workload at its own clock.
ifndef IR_LANES_SIGNOFF
IR_LANES_SIGNOFF := $(or $(call latest_signoff,$(GRADE_LANES_RUN),ir/VDD.current.csv),$(call latest_signoff,$(GRADE_LANES_RUN),layout/final.def),build/signoff/$(GRADE_LANES_RUN))
endif
ifndef IR_CHIP_SIGNOFF
IR_CHIP_SIGNOFF := $(or $(call latest_signoff,$(GRADE_CHIP_RUN),ir/VDD.current.csv),$(call latest_signoff,$(GRADE_CHIP_RUN),layout/final.def),build/signoff/$(GRADE_CHIP_RUN))
endif
IR_SHARE_CHIP ?= 2.0
IR_SHARE_LANES ?= 1.0
IR_TOTAL ?= 3.0
CHECK_TECH_LEF := $(CHECK_PLATFORM_LEF)/sg13g2_tech.lef

# chip report, partition report, and a name for the chip in place of lrp_chip
check_ir_split = python3 scripts/check_ir_split.py --level $(or $(3),lrp_chip)=$(1):$(IR_SHARE_CHIP) \
  lrp_lanes=$(2):$(IR_SHARE_LANES) --total $(IR_TOTAL)
# level, sign-off run
check_current_density = python3 scripts/check_current_density.py --tech-lef $(CHECK_TECH_LEF) --level $(1) \
  --def $(2)/layout/final.def --currents VDD=$(2)/ir/VDD.current.csv VSS=$(2)/ir/VSS.current.csv --lef $(CHECK_LEFS)

.PHONY: check-power check-ir check-current-density
check-power:
	status=0; \
	$(MAKE) -s check-ir || status=1; \
	$(MAKE) -s check-current-density || status=1; \
	exit $$status

check-ir:
	mkdir -p $(CHECKS)
	$(call check_ir_split,$(IR_CHIP_SIGNOFF)/report.json,$(IR_LANES_SIGNOFF)/report.json) 2>&1 | tee $(CHECKS)/ir$(GRADE_FILE).log

check-current-density:
	mkdir -p $(CHECKS)
	status=0; \
	$(call check_current_density,lrp_lanes,$(IR_LANES_SIGNOFF)) || status=1; \
	$(call check_current_density,lrp_chip,$(IR_CHIP_SIGNOFF)) || status=1; \
	exit $$status

# POWER TARGET
# The workload power at typical, partition included, from each level's newest sign-off run of the grade
# that holds its power table. The bench of each grade's run clocks CLK at the grade's period, so both
# runs must give that period. The release's target is 40.0 mW at every grade.
POWER_TARGET ?= 40.0
ifndef POWER_TARGET_CHIP
POWER_TARGET_CHIP := $(or $(call latest_signoff,$(GRADE_CHIP_RUN),power/instances.tsv),build/signoff/$(GRADE_CHIP_RUN))
endif
ifndef POWER_TARGET_LANES
POWER_TARGET_LANES := $(or $(call latest_signoff,$(GRADE_LANES_RUN),power/instances.tsv),build/signoff/$(GRADE_LANES_RUN))
endif
check_power_target = python3 scripts/check_power_target.py --chip $(1) --lanes $(2) --limit $(3) \
  --period $(GRADE_PERIOD) --grade $(GRADE)

.PHONY: check-power-target
check-power-target:
	mkdir -p $(CHECKS)
	$(call check_power_target,$(POWER_TARGET_CHIP),$(POWER_TARGET_LANES),$(POWER_TARGET)) 2>&1 \
	  | tee $(CHECKS)/power_target$(GRADE_FILE).log

# GRADE DESIGN FILES
# The 150 MHz grade's design files are written from the 120 MHz ones by scripts/grade_designs.py and must
# still be what it would write.
.PHONY: check-grade-designs
check-grade-designs:
	mkdir -p $(CHECKS)
	python3 scripts/grade_designs.py check 2>&1 | tee $(CHECKS)/grade_designs.log

# RESET CROSSING INTO THE SRAMS
# Every register that drives an input of the weight SRAM, whose tables outlive RST_N, must be cleared only
# by a reset that asserts on a CLK edge. The other eight SRAMs are listed with their counts. The released
# chip is the metal revision that the hand-off carries, since the frozen base still has the crossing.
RESET_CROSSING_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
RESET_CROSSING_NETLIST = $(if $(DERIVATIVE),$(CHIP)/6_final.v,$(ECO)/$(HANDOFF_ECO)/6_final.v)
reset_crossing = python3 scripts/check_reset_crossing.py --netlist $(1) --liberty $(RESET_CROSSING_LIBS) \
  --macro 'RM_IHPSG13_.*' --retained 'u_core/u_engine/u_weight/u_sram' --case TEST_MODE=0 SCAN_EN=0

.PHONY: check-reset-crossing
check-reset-crossing:
	mkdir -p $(CHECKS)
	$(call reset_crossing,$(RESET_CROSSING_NETLIST)) > $(CHECKS)/reset_crossing.log 2>&1; status=$$?; \
	  cat $(CHECKS)/reset_crossing.log; exit $$status

# Bad netlists and a missing one. The checked netlist with the clocked reset's second stage cleared by
# RST_N, which in the released chip is the spare flop that metal revision 3 takes, and for the released
# chip its frozen base, whose weight SRAM inputs are still cleared from the CLK domain's reset.
RESET_CROSSING_STAGE = $(if $(DERIVATIVE),u_weight_reset_sync/stage2,spare_024_flop)

test-checks: test-reset-crossing
.PHONY: test-reset-crossing
test-reset-crossing:
	mkdir -p $(CHECKS)/tests
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  clear = re.search(r"u_clk_reset_sync/stage1\S*\s*\((?:[^;]*?)\.RESET_B\(([^)]*)\)", text).group(1); \
	  found = re.search(r"(" + sys.argv[2] + r"\S*\s*\((?:[^;]*?)\.RESET_B\()([^)]*)\)", text); \
	  sys.stdout.write(text[:found.start(2)] + clear + text[found.end(2):])' \
	  $(RESET_CROSSING_NETLIST) $(RESET_CROSSING_STAGE) > $(CHECKS)/tests/async_weight_reset.v
	$(call expect_fail,$(call reset_crossing,$(CHECKS)/tests/async_weight_reset.v),reset_crossing_async_stage)
ifeq ($(DERIVATIVE),)
	$(call expect_fail,$(call reset_crossing,$(CHIP)/6_final.v),reset_crossing_frozen_base)
endif
	$(call expect_fail,$(call reset_crossing,$(CHECKS)/tests/no_such_netlist.v),reset_crossing_missing)

# RESET ASSERTION INTO THE WEIGHT SRAM
# The clocked weight reset's assertion, through the clear-to-output arcs of the registers that it clears,
# at each input of the weight SRAM, at slow and fast in the functional mode (scripts/reset_arcs.tcl). The
# released chip is the metal revision that the hand-off carries, with its sign-off run of the grade; the
# derivative is its chip with its newest sign-off run. The run must have judged the same DEF.
RESET_ARCS_DB = $(if $(DERIVATIVE),$(CHIP)/6_final,$(ECO)/$(HANDOFF_ECO)/6_final)
RESET_ARCS_SIGNOFF = $(if $(DERIVATIVE),$(CHECK_CHIP_SIGNOFF),build/signoff/eco_$(HANDOFF_ECO)$(if $(GRADE_FILE),-$(GRADE)))
RESET_ARCS_FROM = $(if $(DERIVATIVE),u_core/weight_reset.u_weight_reset_sync/stage2$$_DFF_P_/CLK,spare_024_flop/CLK)
RESET_ARCS_MACRO := u_core/u_engine/u_weight/u_sram

# database, sign-off run, log folder
reset_arcs = grep -q "\"$(1).def\": \"$$(sha256sum $(1).def | cut -d ' ' -f 1)\"" $(2)/report.json || \
    { echo "FAIL reset_arcs $(GRADE): $(2) holds no sign-off run of $(1).def"; exit 1; }; \
  mkdir -p $(3); status=0; \
  for corner in slow fast; do \
    env $(GRADE_ENV) SIGNOFF_MODE=func FLOW_CORNER=$$corner FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(1) \
      LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) TIMING_PARASITICS=$(2)/parasitics \
      RESET_ARCS_FROM='$(RESET_ARCS_FROM)' RESET_ARCS_MACRO=$(RESET_ARCS_MACRO) \
      $(PNR_RUN) scripts/reset_arcs.tcl > $(3)/reset_arcs_$$corner$(GRADE_FILE).log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL)' $(3)/reset_arcs_$$corner$(GRADE_FILE).log | sed 's/^\([A-Z]*\) reset_arcs/\1 reset_arcs $(GRADE)/' || \
      { echo "FAIL reset_arcs $(GRADE) $$corner: no verdict (see $(3)/reset_arcs_$$corner$(GRADE_FILE).log)"; status=1; }; \
  done; exit $$status

.PHONY: check-reset-arcs
check-reset-arcs:
	$(call reset_arcs,$(RESET_ARCS_DB),$(RESET_ARCS_SIGNOFF),$(CHECKS)/reset_arcs)

# The check on a database that its sign-off run did not judge, and with the reset's stage named wrongly
test-checks: test-reset-arcs
.PHONY: test-reset-arcs
test-reset-arcs:
	mkdir -p $(CHECKS)/tests
	$(call expect_fail,$(call reset_arcs,$(CHIP)/4_cts,$(RESET_ARCS_SIGNOFF),$(CHECKS)/tests/reset_arcs_unjudged),reset_arcs_unjudged)
	$(call expect_fail,$(MAKE) -s check-reset-arcs RESET_ARCS_FROM=no_such_stage/CLK CHECKS=$(CHECKS)/tests/reset_arcs_pin,reset_arcs_no_pin)

# RESET RACE AT THE CLOCKED WEIGHT RESET
# When RST_N falls, the CLK domain's clear may change a register that the clocked weight reset clears, or
# its clock gate's enable, and RST_N must reach the clocked reset's first stage, within its setup limit,
# before that change does (scripts/reset_race.tcl), at slow and fast in the functional mode. The same
# databases and sign-off runs as the reset arcs above. In the test modes the bypass gives those registers
# the CLK domain's clear, and the race does not hold. RESET_RACE_BOUND is the margin in ns to exceed.
RESET_RACE_FIRST = $(if $(DERIVATIVE),u_core/weight_reset.u_weight_reset_sync/stage1$$_DFF_P_,spare_021_flop)
RESET_RACE_SECOND = $(if $(DERIVATIVE),u_core/weight_reset.u_weight_reset_sync/stage2$$_DFF_P_,spare_024_flop)
# ns the margin must exceed
RESET_RACE_BOUND ?= 0

# database, sign-off run, log folder
reset_race = grep -q "\"$(1).def\": \"$$(sha256sum $(1).def | cut -d ' ' -f 1)\"" $(2)/report.json || \
    { echo "FAIL reset_race $(GRADE): $(2) holds no sign-off run of $(1).def"; exit 1; }; \
  mkdir -p $(3); status=0; \
  for corner in slow fast; do \
    env $(GRADE_ENV) SIGNOFF_MODE=func FLOW_CORNER=$$corner FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(1) \
      LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) TIMING_PARASITICS=$(2)/parasitics \
      RESET_RACE_FIRST='$(RESET_RACE_FIRST)' RESET_RACE_SECOND='$(RESET_RACE_SECOND)' RESET_RACE_BOUND=$(RESET_RACE_BOUND) \
      $(PNR_RUN) scripts/reset_race.tcl > $(3)/reset_race_$$corner$(GRADE_FILE).log 2>&1 || status=1; \
    grep -E '^(PASS|FAIL)' $(3)/reset_race_$$corner$(GRADE_FILE).log | sed 's/^\([A-Z]*\) reset_race/\1 reset_race $(GRADE)/' || \
      { echo "FAIL reset_race $(GRADE) $$corner: no verdict (see $(3)/reset_race_$$corner$(GRADE_FILE).log)"; status=1; }; \
  done; exit $$status

.PHONY: check-reset-race
check-reset-race:
	$(call reset_race,$(RESET_ARCS_DB),$(RESET_ARCS_SIGNOFF),$(CHECKS)/reset_race)

# The check on a database that its sign-off run did not judge, with a bound of 5 ns that no margin meets,
# and with the second stage named as the first, which RST_N does not reach
test-checks: test-reset-race
.PHONY: test-reset-race
test-reset-race:
	mkdir -p $(CHECKS)/tests
	$(call expect_fail,$(call reset_race,$(CHIP)/4_cts,$(RESET_ARCS_SIGNOFF),$(CHECKS)/tests/reset_race_unjudged),reset_race_unjudged)
	$(call expect_fail,$(MAKE) -s check-reset-race RESET_RACE_BOUND=5 CHECKS=$(CHECKS)/tests/reset_race_bound,reset_race_bound)
	$(call expect_fail,$(MAKE) -s check-reset-race \
	  RESET_RACE_FIRST='$(if $(DERIVATIVE),u_core/weight_reset.u_weight_reset_sync/stage2$$$$_DFF_P_,spare_024_flop)' \
	  CHECKS=$(CHECKS)/tests/reset_race_first,reset_race_no_path)

# ALL CHECKS
# Every check runs, whatever the others gave, and the summary lists each one's verdict.
CHECK_TARGETS := check-utilization $(call all_grades,check-flat-timing) $(call all_grades,check-clock-insertion) \
  $(call all_grades,check-res-skew) check-scan check-x $(call all_grades,check-power) \
  $(call all_grades,check-power-target) check-pads \
  check-grade-designs check-reset-crossing $(call all_grades,check-reset-arcs) $(call all_grades,check-reset-race)

.PHONY: checks
checks:
	mkdir -p $(CHECKS)
	status=0; summary=""; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) -s $$target > $(CHECKS)/$$target.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/$$target.log; \
	  summary="$$summary$$verdict $$target\n"; \
	done; \
	printf "$$summary"; exit $$status

# TESTS OF THE CHECKS
# Each check must fail on a bad input. A case passes here when the check exits non-zero and prints FAIL.
expect_fail = if ( $(1) ) > $(CHECKS)/tests/$(2).log 2>&1; then \
    echo "test $(2): the check passed a bad input"; exit 1; \
  elif ! grep -q '^FAIL' $(CHECKS)/tests/$(2).log; then \
    echo "test $(2): the check gave no FAIL line"; exit 1; \
  else \
    echo "test $(2): $$(grep '^FAIL' $(CHECKS)/tests/$(2).log | head -1)"; \
  fi

IR_CASES := tests/cases/checks/ir_split

.PHONY: test-checks
test-checks: $(SCAN_KIT_CELLS)
	$(check_estimate)
	mkdir -p $(CHECKS)/tests
	awk '!/^ROW/ || $$5 < 1600000' $(CHIP)/$(UTILIZATION_STAGE).def > $(CHECKS)/tests/low_core.def
	$(call expect_fail,$(call check_utilization,$(CHECKS)/tests/low_core.def,$(CHECK_LANES_DEF),1,placed),utilization_low_core)
	$(call expect_fail,$(call check_utilization,$(CHECKS)/tests/missing.def,$(CHECK_LANES_DEF),0,placed),utilization_missing_def)
	awk '/^\*CAP/ { inside = 1; print; next } /^\*(RES|END)/ { inside = 0 } inside && NF >= 3 { $$NF = $$NF * 30 } { print }' \
	  $(CHECK_LANES_SIGNOFF)/parasitics/$(check_corner_slow).spef > $(CHECKS)/tests/heavy_lanes.spef
	$(call expect_fail,$(call flat_run,slow,flat_timing,0) CHECK_LANES_SPEF=$(CHECKS)/tests/heavy_lanes.spef \
	  $(PNR_RUN) scripts/flat_timing.tcl,flat_timing_heavy_lanes)
	$(call expect_fail,$(call flat_run,slow,clock_insertion,$(INSERTION_LIMIT)) CHECK_LANES_SPEF=$(CHECKS)/tests/heavy_lanes.spef \
	  $(PNR_RUN) scripts/clock_insertion.tcl,clock_insertion_heavy_lanes)
	$(call expect_fail,$(call flat_run,slow,flat_timing,0) CHECK_LANES_SPEF=$(CHECKS)/tests/missing.spef \
	  $(PNR_RUN) scripts/flat_timing.tcl,flat_timing_missing_spef)
	sed 's/^ sg13g2_IOPadOut16mA u_pad_RES_D_0 / sg13g2_IOPadOut4mA u_pad_RES_D_0 /' $(check_chip_netlist) > $(CHECKS)/tests/weak_res_pad.v
	$(call expect_fail,$(call flat_run,fast,res_skew,$(RES_SKEW_LIMIT)) CHECK_CHIP_NETLIST=$(CHECKS)/tests/weak_res_pad.v \
	  $(PNR_RUN) scripts/res_skew.tcl,res_skew_weak_pad)
	sed "0,/\.RESET_B([^)]*)/s//.RESET_B(1'b0)/" $(SCAN_LANES_NETLIST) > $(CHECKS)/tests/flop_in_reset.v
	$(call expect_fail,$(call scan_lanes,test_flop_in_reset,$(CHECKS)/tests/flop_in_reset.v),scan_flop_in_reset)
	$(call expect_fail,$(call check_ir_split,$(IR_CASES)/chip.json,$(IR_CASES)/lanes.json),ir_split_lanes_over)
	$(call expect_fail,$(call check_power_target,$(POWER_TARGET_CHIP),$(POWER_TARGET_LANES),1.0),power_target_over)
	$(call expect_fail,$(call check_power_target,$(POWER_TARGET_CHIP),$(CHECKS)/tests/missing,$(POWER_TARGET)),power_target_missing_run)
	$(call expect_fail,python3 scripts/check_current_density.py --tech-lef $(CHECK_TECH_LEF) --level test \
	  --def tests/cases/checks/current_density/strap.def \
	  --currents VDD=tests/cases/checks/current_density/overload.csv,current_density_overload)
	python3 scripts/check_current_density.py --tech-lef $(CHECK_TECH_LEF) --level test \
	  --def tests/cases/checks/current_density/strap.def --currents VDD=tests/cases/checks/current_density/within.csv \
	  > $(CHECKS)/tests/current_density_within.log
	echo "test current_density_within: $$(grep '^PASS' $(CHECKS)/tests/current_density_within.log)"
	mkdir -p $(CHECKS)/tests/x_check
	sed '/irq <= 1.b0;/d' rtl/lrp_reg_file.v > $(CHECKS)/tests/x_check/lrp_reg_file.v
	$(call expect_fail,$(call x_check,test_irq_without_reset,$(filter-out rtl/lrp_reg_file.v,$(X_RTL)) \
	  $(CHECKS)/tests/x_check/lrp_reg_file.v),x_check_irq_without_reset)
	$(call expect_fail,$(call scan_chip,test_functional_mode,RST_N=1 TEST_MODE=0 SCAN_EN=1 SPI_CS_N=1,\
	  $(check_chip_netlist) $(SCAN_LANES_NETLIST)),scan_functional_mode)

# EXCEPTIONS, CLOCK TREES AND BOARD TIMING SHEET
# These read a chip sign-off run, by default the newest one that holds its netlist and parasitics. The
# exceptions are counted at slow with the partition and the SRAMs as their Liberty views, as sign-off
# times the chip. Each case analysis is then left out once, to show what it hides.
TIMING_RUN ?= $(CHECK_CHIP_SIGNOFF)
TIMING_LANES_VIEWS ?= $(LANES)
TIMING_OUT := $(CHECKS)/timing

# mode, SDC lines left out, parasitics in place of the run's
exception_cover = env CHECK_MODE=$(1) CHECK_WITHOUT="$(2)" CHECK_CORNER=slow CHECK_CHIP_NETLIST=$(TIMING_RUN)/layout/final.v \
  CHECK_CHIP_SPEF=$(or $(3),$(TIMING_RUN)/parasitics/$(check_corner_slow).spef) \
  CHECK_LANES_LEF=$(TIMING_LANES_VIEWS)/lrp_lanes.lef CHECK_LANES_LIB=$(TIMING_LANES_VIEWS)/lrp_lanes_$(check_corner_slow).lib \
  CHECK_OUT=$(TIMING_OUT) $(PNR_RUN) scripts/exception_cover.tcl

.PHONY: exception-cover
exception-cover:
	mkdir -p $(TIMING_OUT)
	status=0; \
	for mode in func shift capture; do \
	  log=$(TIMING_OUT)/exceptions_$$mode.log; \
	  if ! $(call exception_cover,$$mode,) > $$log 2>&1 || ! grep -q '^mode ' $$log; then \
	    grep '^FAIL' $$log; echo "FAIL exception_cover $$mode: no count (see $$log)"; status=1; continue; \
	  fi; \
	  grep -E '^(exception|mode|  )' $$log; \
	  for site in $$(awk '$$1 == "exception" && $$3 == "set_case_analysis" { print $$2 }' $$log); do \
	    without=$(TIMING_OUT)/exceptions_$${mode}_without_$${site##*:}.log; \
	    if $(call exception_cover,$$mode,$$site) > $$without 2>&1 && grep -q '^mode ' $$without; then \
	      grep -E "^exception $$site |^mode " $$without; \
	    else \
	      echo "FAIL exception_cover $$mode without $$site (see $$without)"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# corner
clock_trees = $(call flat_run,$(1),clock_trees,$(INSERTION_LIMIT)) \
  CHECK_LANES_LIB=$(TIMING_LANES_VIEWS)/lrp_lanes_$(check_corner_$(1)).lib CHECK_OUT=$(TIMING_OUT) \
  $(PNR_RUN) scripts/clock_trees.tcl > $(TIMING_OUT)/clock_trees_$(1).log 2>&1 && \
  grep -E '^(CLK|TS_CLK|SCLK|RES_CLK|  sinks|FAIL)' $(TIMING_OUT)/clock_trees_$(1).log || \
  { grep '^FAIL' $(TIMING_OUT)/clock_trees_$(1).log; echo "FAIL clock_trees $(1) (see $(TIMING_OUT)/clock_trees_$(1).log)"; false; }

.PHONY: clock-trees
clock-trees:
	$(check_estimate)
	mkdir -p $(TIMING_OUT) $(CHECKS)/flat
	status=0; \
	( $(call clock_trees,slow) ) || status=1; \
	( $(call clock_trees,fast) ) || status=1; \
	exit $$status

# BOARD TIMING SHEET
# Each grade has its sheet, doc/board_timing.rst for the first and doc/board_timing_GRADE.rst for the
# others. A sheet is written from a chip sign-off run of its grade, by default the newest whole one, and
# from the RES skew timed here on that run's own netlist and parasitics, with the partition's netlist
# and parasitics from CHECK_LANES_SIGNOFF. A run made with --only is partial and is not taken by default.
# level, file
latest_whole_signoff = $(shell for run in $$(ls -td build/signoff/*/ 2>/dev/null); do \
  if [ -e $${run}$(2) ] && grep -q '^ "name": "$(1)"' $${run}report.json 2>/dev/null && \
     ! grep -q '^ "verdict": "PARTIAL"' $${run}report.json; then echo $${run%/}; break; fi; done)
ifndef BOARD_TIMING_RUN
BOARD_TIMING_RUN := $(or $(call latest_whole_signoff,$(GRADE_CHIP_RUN),timing/func/$(check_corner_slow)/sta.tsv),build/signoff/$(GRADE_CHIP_RUN))
endif
BOARD_TIMING_OUT := $(CHECKS)/board_timing

# corner
board_res_skew = env $(GRADE_ENV) CHECK_CORNER=$(1) CHECK_LIMIT=$(RES_SKEW_LIMIT) CHECK_OUT=$(BOARD_TIMING_OUT) CHECK_CHIP_TREE=1 \
  CHECK_CHIP_STAGE=signoff CHECK_CHIP_PARASITICS=signoff CHECK_CHIP_NETLIST=$(BOARD_TIMING_RUN)/layout/final.v \
  CHECK_CHIP_SPEF=$(BOARD_TIMING_RUN)/parasitics/$(check_corner_$(1)).spef CHECK_LANES_NETLIST=$(CHECK_LANES_NETLIST) \
  CHECK_LANES_SPEF=$(CHECK_LANES_SIGNOFF)/parasitics/$(check_corner_$(1)).spef \
  $(PNR_RUN) scripts/res_skew.tcl > $(BOARD_TIMING_OUT)/res_skew_$(1)$(GRADE_FILE).log 2>&1; \
  grep -qE '^(PASS|FAIL) res_skew' $(BOARD_TIMING_OUT)/res_skew_$(1)$(GRADE_FILE).log || \
  { grep '^FAIL' $(BOARD_TIMING_OUT)/res_skew_$(1)$(GRADE_FILE).log; echo "FAIL board_timing $(GRADE): no RES skew at $(1)"; exit 1; }

.PHONY: board-timing board-timing-grade
board-timing:
	status=0; \
	for grade in $(grade_names); do $(MAKE) --no-print-directory board-timing-grade GRADE=$$grade || status=1; done; \
	exit $$status

board-timing-grade:
	mkdir -p $(BOARD_TIMING_OUT)
	$(call board_res_skew,slow)
	$(call board_res_skew,fast)
	python3 scripts/board_timing.py --run $(BOARD_TIMING_RUN) --skew $(BOARD_TIMING_OUT)/res_skew_slow$(GRADE_FILE).log \
	  $(BOARD_TIMING_OUT)/res_skew_fast$(GRADE_FILE).log --period $(GRADE_PERIOD) --interface doc/interface.rst \
	  --sdc constraints/lrp_chip.sdc --out doc/board_timing$(GRADE_FILE).rst

# TESTS OF THE TIMING RECORDS
# The sheet must refuse a partition's run and an interface specification that no longer states the
# reset length or when SCAN_EN and RST_N may change in the test modes, the counts a run without
# parasitics, and the tree figures a missing partition view.
.PHONY: test-timing-records
test-checks: test-timing-records
test-timing-records:
	mkdir -p $(CHECKS)/tests
	sed 's/must stay low for at least/must be low for/' doc/interface.rst > $(CHECKS)/tests/interface_no_reset.rst
	$(call expect_fail,python3 scripts/board_timing.py --run $(BOARD_TIMING_RUN) --skew $(BOARD_TIMING_OUT)/res_skew_slow.log \
	  $(BOARD_TIMING_OUT)/res_skew_fast.log --period $(GRADE_PERIOD) --interface $(CHECKS)/tests/interface_no_reset.rst \
	  --out $(CHECKS)/tests/board_timing.rst,board_timing_no_reset_rule)
	sed 's/They may change only from/They may change from/' doc/interface.rst > $(CHECKS)/tests/interface_no_test_pins.rst
	! cmp -s doc/interface.rst $(CHECKS)/tests/interface_no_test_pins.rst
	$(call expect_fail,python3 scripts/board_timing.py --run $(BOARD_TIMING_RUN) --skew $(BOARD_TIMING_OUT)/res_skew_slow.log \
	  $(BOARD_TIMING_OUT)/res_skew_fast.log --period $(GRADE_PERIOD) --interface $(CHECKS)/tests/interface_no_test_pins.rst \
	  --out $(CHECKS)/tests/board_timing.rst,board_timing_no_test_pin_rule)
	$(call expect_fail,python3 scripts/board_timing.py --run $(CHECK_LANES_SIGNOFF) --skew $(BOARD_TIMING_OUT)/res_skew_slow.log \
	  $(BOARD_TIMING_OUT)/res_skew_fast.log --period $(GRADE_PERIOD) --out $(CHECKS)/tests/board_timing.rst,board_timing_partition_run)
	$(call expect_fail,$(call exception_cover,func,,$(CHECKS)/tests/missing.spef),exception_cover_missing_spef)
	$(call expect_fail,$(call flat_run,slow,clock_trees,$(INSERTION_LIMIT)) CHECK_LANES_LIB=$(CHECKS)/tests/missing.lib \
	  CHECK_OUT=$(CHECKS)/tests $(PNR_RUN) scripts/clock_trees.tcl,clock_trees_missing_view)

# METAL FILL IN THE PARASITICS
# Sign-off's extraction reads no fill, so its timing leaves the metal fill out. Each level's filled
# database is extracted here with the kit's rules, once as it stands and once with every fill shape in a
# grounded net, and timed with the fill in every mode at both corners. The chip's macros, the partition
# among them, are their Liberty views. Each session writes the same two SPEF files of its level.
FILL_TIMING_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_TIMING_CHIP_DB ?= $(CHIP)/6_final.odb
FILL_TIMING_LANES_DB ?= $(LANES)/6_fill.odb
FILL_TIMING_MODES ?= func shift capture
FILL_TIMING_OUT := $(CHECKS)/fill
CHECK_TARGETS += $(call all_grades,check-fill-timing)

# level, database, mode, corner, and for another database of the level its output folder and name
fill_timing = env $(GRADE_ENV) CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_RULES=$(FILL_TIMING_RULES) \
  CHECK_LANES_LIB=$(TIMING_LANES_VIEWS)/lrp_lanes_$(check_corner_$(4)).lib CHECK_OUT=$(or $(strip $(5)),$(FILL_TIMING_OUT)) \
  $(if $(strip $(6)),CHECK_NAME=$(strip $(6)))

fill_check = log=$(or $(strip $(5)),$(FILL_TIMING_OUT))/$(1)_$(3)_$(4)$(GRADE_FILE).log; \
  $(call fill_timing,$(1),$(2),$(3),$(4),$(5),$(6)) $(PNR_RUN) scripts/fill_timing.tcl > $$log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|parasitics)' $$log; \
  grep -qE '^(PASS|FAIL)' $$log || echo "FAIL fill_timing $(GRADE) $(or $(strip $(6)),$(1)) $(3) $(4): no verdict (see $$log)"; \
  test $$status -eq 0 && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log

.PHONY: check-fill-timing
check-fill-timing:
	mkdir -p $(FILL_TIMING_OUT)
	status=0; \
	$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,slow fast, \
	  ( $(call fill_check,lrp_chip,$(FILL_TIMING_CHIP_DB),$(mode),$(corner)) ) || status=1; \
	  ( $(call fill_check,lrp_lanes,$(FILL_TIMING_LANES_DB),$(mode),$(corner)) ) || status=1;)) \
	exit $$status

# A database without fill, a missing one, and rules that give every wire thirty times its capacitance
.PHONY: test-fill-timing
test-checks: test-fill-timing
test-fill-timing:
	mkdir -p $(CHECKS)/tests $(CHECKS)/tests/fill
	$(call expect_fail,$(call fill_timing,lrp_chip,$(CHIP)/6_eco.odb,func,slow) \
	  $(PNR_RUN) scripts/fill_timing.tcl,fill_timing_unfilled)
	$(call expect_fail,$(call fill_timing,lrp_chip,$(CHECKS)/tests/missing.odb,func,slow) \
	  $(PNR_RUN) scripts/fill_timing.tcl,fill_timing_missing_db)
	awk 'NF == 4 && $$1 ~ /^[0-9.]+$$/ { $$2 *= 30; $$3 *= 30 } { print }' $(FILL_TIMING_RULES) \
	  > $(CHECKS)/tests/fill/heavy.rules
	$(call expect_fail,$(call fill_timing,lrp_chip,$(FILL_TIMING_CHIP_DB),func,slow) \
	  CHECK_RULES=$(CHECKS)/tests/fill/heavy.rules CHECK_OUT=$(CHECKS)/tests/fill \
	  $(PNR_RUN) scripts/fill_timing.tcl,fill_timing_heavy_rules)

# TESTS OF THE GRADES
# A copy of the 150 MHz design files with the chip's bench at an older revision must fail the design
# file check.
GRADE_DESIGN_TESTS := $(CHECKS)/tests/grade_designs

.PHONY: test-grade-designs
test-checks: test-grade-designs
test-grade-designs:
	rm -rf $(GRADE_DESIGN_TESTS)
	mkdir -p $(GRADE_DESIGN_TESTS)
	cp designs/lrp_chip_150mhz.json designs/lrp_lanes_150mhz.json $(GRADE_DESIGN_TESTS)/
	sed -i 's/+revision=0400/+revision=0200/' $(GRADE_DESIGN_TESTS)/lrp_chip_150mhz.json
	! cmp -s designs/lrp_chip_150mhz.json $(GRADE_DESIGN_TESTS)/lrp_chip_150mhz.json
	$(call expect_fail,python3 scripts/grade_designs.py check --folder $(GRADE_DESIGN_TESTS),grade_designs_stale)

# Every grade beyond the first runs each check that depends on the period once on a bad input of its
# own: CLK at 5.0 ns, which the layout misses, in flat and fill timing, a session whose constraints keep
# the first grade's period, a weak RES pad, and the first grade's runs given to the power target, the
# timing page and the board sheet.
first_grade := $(firstword $(grade_names))
FIRST_GRADE_CHIP := build/signoff/$(call grade_field,$(first_grade),3)
FIRST_GRADE_LANES := build/signoff/$(call grade_field,$(first_grade),4)
GRADE_TESTS := $(CHECKS)/tests/grade$(GRADE_FILE)

.PHONY: test-grades test-grade
test-checks: test-grades
test-grades:
	status=0; \
	$(foreach grade,$(other_grades),$(MAKE) -s test-grade GRADE=$(grade) || status=1;) \
	exit $$status

test-grade:
	$(check_estimate)
	rm -rf $(GRADE_TESTS)
	mkdir -p $(GRADE_TESTS)/fill
	$(call expect_fail,$(call flat_run,slow,flat_timing,0) CLK_PERIOD=5.0 CHECK_PERIOD=5.0 \
	  $(PNR_RUN) scripts/flat_timing.tcl,flat_timing_$(GRADE)_short_period)
	$(call expect_fail,$(call flat_run,slow,clock_insertion,$(INSERTION_LIMIT)) \
	  CLK_PERIOD=$(call grade_field,$(first_grade),2) $(PNR_RUN) scripts/clock_insertion.tcl,clock_insertion_$(GRADE)_first_period)
	sed 's/^ sg13g2_IOPadOut16mA u_pad_RES_D_0 / sg13g2_IOPadOut4mA u_pad_RES_D_0 /' $(check_chip_netlist) \
	  > $(GRADE_TESTS)/weak_res_pad.v
	$(call expect_fail,$(call flat_run,fast,res_skew,$(RES_SKEW_LIMIT)) CHECK_CHIP_NETLIST=$(GRADE_TESTS)/weak_res_pad.v \
	  $(PNR_RUN) scripts/res_skew.tcl,res_skew_$(GRADE)_weak_pad)
	$(call expect_fail,$(call fill_timing,lrp_chip,$(FILL_TIMING_CHIP_DB),func,slow) CLK_PERIOD=5.0 CHECK_PERIOD=5.0 \
	  CHECK_OUT=$(GRADE_TESTS)/fill $(PNR_RUN) scripts/fill_timing.tcl,fill_timing_$(GRADE)_short_period)
	$(call expect_fail,$(call check_power_target,$(FIRST_GRADE_CHIP),$(FIRST_GRADE_LANES),$(POWER_TARGET)),power_target_$(GRADE)_first_runs)
	$(call expect_fail,$(call timing_document,$(FIRST_GRADE_CHIP),$(GRADE_TESTS)/none,$(GRADE_TESTS)/page.rst),timing_groups_$(GRADE)_first_run)
	$(call expect_fail,python3 scripts/board_timing.py --run $(FIRST_GRADE_CHIP) --skew $(GRADE_TESTS)/missing.log \
	  $(GRADE_TESTS)/missing.log --period $(GRADE_PERIOD) --out $(GRADE_TESTS)/board_timing.rst,board_timing_$(GRADE)_first_run)

# SRAM REQUESTERS
# Every run of the chip's bench, in the simulator, with tb/lrp_bank_requesters.sv bound into the engine
# and the weight arbiter. Sign-off's bench check refuses a bind into the design, so the checker is not
# among the bench's files in design.json and runs only here. The bench's weight tie probe is on here as
# well (LRP_TIE_PROBE): the registers run's weight tie case must log two requests, each meeting the
# loader's read that it aims at. The runs start from zeros, as sign-off's
# two-state bench does: the weight SRAM is unknown until the host writes it, and the counters run selects
# a table that it never wrote, whose unknown weights a four-state run carries through the clock gates to
# RES_D.
BANK_OUT := $(CHECKS)/bank_requesters
BANK_CHECKER := tb/lrp_bank_requesters.sv
BANK_MESSAGES := two requesters on|host requester|weight tie probe: the request met
BANK_TIE_RUN := registers
BANK_TIE_LINE := weight tie probe: the frame started
# one CLK cycle ahead of the bench's count at 8.333 ns, for the failure test
BANK_TIE_EARLY := 4444
# the bench runs of the chip's design file, with a comma for each space inside a run
BANK_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") \
  for run in json.load(open("$(CHIP_DESIGN_FILE)"))["bench"]["plusargs"]))')
CHECK_TARGETS += check-bank-requesters

# list file, further bench files
bank_list = mkdir -p $(dir $(1)) && \
  printf '%s\n' +define+LRP_TIE_PROBE $(CHECK_SIM_DEFINES) $(X_RTL) $(X_MODELS) $(BANK_CHECKER) $(2) tb/lrp_chip_tb.sv > $(1)

# run name, log, exit status
bank_judge = message=$$(grep -m1 -E '$(BANK_MESSAGES)' $(2)); \
  if [ -n "$$message" ]; then echo "FAIL bank_requesters $(1): $$message"; false; \
  elif [ $(3) -ne 0 ] || [ "$$(tail -1 $(2))" != "BENCH PASS" ]; then \
    echo "FAIL bank_requesters $(1): the run failed (exit $(3), see $(2))"; false; \
  elif echo "$(1)" | grep -q '^test=$(BANK_TIE_RUN)\(,\|$$\)' && [ "$$(grep -c '$(BANK_TIE_LINE)' $(2))" -ne 2 ]; then \
    echo "FAIL bank_requesters $(1): $$(grep -c '$(BANK_TIE_LINE)' $(2)) weight tie requests logged, not 2"; false; \
  else echo "PASS bank_requesters $(1)"; fi

.PHONY: check-bank-requesters
check-bank-requesters: $(SCAN_KIT_CELLS)
	$(call bank_list,$(BANK_OUT)/bench.f,)
	status=0; count=0; failed=0; \
	for run in $(BANK_RUNS); do \
	  name=$${run//+/}; log=$(BANK_OUT)/$${name//[=,]/_}.log; count=$$((count + 1)); \
	  $(call SIM_LIST_ZERO_RUN,$(BANK_OUT)/bench.f,lrp_chip_tb) $${run//,/ } > $$log 2>&1; code=$$?; \
	  ( $(call bank_judge,$$name,$$log,$$code) ) || { status=1; failed=$$((failed + 1)); }; \
	done; \
	if [ $$count -eq 0 ]; then echo "FAIL bank_requesters: no bench run in $(CHIP_DESIGN_FILE)"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS check-bank-requesters: $$count bench runs, no bank with two requesters"; \
	else echo "FAIL check-bank-requesters: $$failed of $$count bench runs failed"; fi; \
	exit $$status

# Each fault of tests/cases/checks/bank_requesters puts a second requester on a busy bank or on the
# weight SRAM in the short run, or lets a host request go ahead of the loader in the weight tie case,
# and the check must fail with the matching message. The same run with the fault module and no fault
# chosen must pass, and, judged as the registers run, must fail for want of the weight tie case's two
# requests. The weight tie case with its frames one CLK cycle early must fail at the probe.
BANK_FAULT_MODULE := tests/cases/checks/bank_requesters/lrp_bank_fault.sv
BANK_FAULT_RUN ?= +test=short
bank_fault_timestamp := two requesters on timestamp bank
bank_fault_score := two requesters on score bank
bank_fault_weight_shared := two requesters on the weight SRAM
bank_fault_weight_unrequested := with no request waiting
bank_fault_weight_starved := host requester on the weight SRAM passed by the loader twice
bank_fault_weight_host_first := host requester on the weight SRAM went ahead of a loader request
bank_fault_run_weight_host_first := +test=weight_tie
BANK_FAULTS := timestamp score weight_shared weight_unrequested weight_starved weight_host_first

# fault
bank_fault_run = log=$(BANK_OUT)/tests/$(1).log; \
  $(call SIM_LIST_ZERO_RUN,$(BANK_OUT)/tests/bench.f,lrp_chip_tb) $(or $(bank_fault_run_$(1)),$(BANK_FAULT_RUN)) +fault=$(1) > $$log 2>&1; code=$$?; \
  verdict=$$( $(call bank_judge,$(1),$$log,$$code) ); \
  if [ $$code -ne 0 ] && echo "$$verdict" | grep -q '^FAIL.*$(bank_fault_$(1))'; then \
    echo "test bank_requesters_$(1): $$verdict"; \
  else echo "test bank_requesters_$(1): no '$(bank_fault_$(1))' from the check ($$verdict)"; false; fi

.PHONY: test-bank-requesters
test-checks: test-bank-requesters
test-bank-requesters: $(SCAN_KIT_CELLS)
	$(call bank_list,$(BANK_OUT)/tests/bench.f,$(BANK_FAULT_MODULE))
	status=0; \
	log=$(BANK_OUT)/tests/no_fault.log; \
	$(call SIM_LIST_ZERO_RUN,$(BANK_OUT)/tests/bench.f,lrp_chip_tb) $(BANK_FAULT_RUN) > $$log 2>&1; code=$$?; \
	verdict=$$( $(call bank_judge,no_fault,$$log,$$code) ); \
	echo "test bank_requesters_no_fault: $$verdict"; \
	case "$$verdict" in PASS*) ;; *) status=1;; esac; \
	verdict=$$( $(call bank_judge,test=$(BANK_TIE_RUN),$$log,0) ); \
	case "$$verdict" in FAIL*"weight tie requests logged"*) echo "test bank_requesters_tie_missing: $$verdict";; \
	  *) echo "test bank_requesters_tie_missing: the short run passed as the registers run ($$verdict)"; status=1;; esac; \
	log=$(BANK_OUT)/tests/tie_early.log; \
	$(call SIM_LIST_ZERO_RUN,$(BANK_OUT)/tests/bench.f,lrp_chip_tb) +test=weight_tie +tie_cycles=$(BANK_TIE_EARLY) > $$log 2>&1; code=$$?; \
	verdict=$$( $(call bank_judge,tie_early,$$log,$$code) ); \
	case "$$verdict" in FAIL*"weight tie probe: the request met"*) echo "test bank_requesters_tie_early: $$verdict";; \
	  *) echo "test bank_requesters_tie_early: no probe failure ($$verdict)"; status=1;; esac; \
	$(foreach fault,$(BANK_FAULTS),( $(call bank_fault_run,$(fault)) ) || status=1;) \
	exit $$status

# SHORT PIXELS
# BENCH FAULTS
# Each fault is a patch on a copy of the RTL, and the bench run named beside it, with any arguments
# given for it, must fail with the message of the bench check that it aims at. The capture-mode reset
# faults are survivor 24 of the chip's mutant draw, which the resets run and both cases of the
# capture_reset run must show.
BENCH_FAULT_OUT := $(CHECKS)/bench_faults
BENCH_FAULTS := irq_mask_ignored irq_toggles irq_record_early irq_stuck_low capture_reset \
  capture_stop_low capture_stop_high

bench_fault_patch_irq_mask_ignored := tests/cases/checks/bench/irq_mask_ignored.patch
bench_fault_test_irq_mask_ignored := short
bench_fault_message_irq_mask_ignored := IRQ high with IRQ_MASK 0

bench_fault_patch_irq_toggles := tests/cases/checks/bench/irq_toggles.patch
bench_fault_test_irq_toggles := resets
bench_fault_message_irq_toggles := IRQ fell with no write to IRQ_STATUS or IRQ_MASK

bench_fault_patch_irq_record_early := tests/cases/checks/bench/irq_record_early.patch
bench_fault_test_irq_record_early := resets
bench_fault_message_irq_record_early := IRQ rose with no unmasked event

bench_fault_patch_irq_stuck_low := tests/cases/checks/bench/irq_stuck_low.patch
bench_fault_test_irq_stuck_low := resets
bench_fault_message_irq_stuck_low := IRQ low after a record with RECORD unmasked

bench_fault_patch_capture_reset := tests/cases/mutants/24_write_gray_sync.patch
bench_fault_test_capture_reset := resets
bench_fault_message_capture_reset := after RST_N pulsed in capture mode

bench_fault_patch_capture_stop_low := tests/cases/mutants/24_write_gray_sync.patch
bench_fault_test_capture_stop_low := capture_reset
bench_fault_args_capture_stop_low := +clock_stop=low
bench_fault_message_capture_stop_low := RES_VLD high for [0-9]* cycles after RST_N pulsed in capture mode with CLK stopped low

bench_fault_patch_capture_stop_high := tests/cases/mutants/24_write_gray_sync.patch
bench_fault_test_capture_stop_high := capture_reset
bench_fault_args_capture_stop_high := +clock_stop=high
bench_fault_message_capture_stop_high := RES_VLD high for [0-9]* cycles after RST_N pulsed in capture mode with CLK stopped high

# the run of the chip's design file whose test is $(1)
bench_run = $(shell python3 -c 'import json, sys; print(next(run for run in json.load(open("$(CHIP_DESIGN_FILE)"))["bench"]["plusargs"] \
  if run.split()[0] == "+test=" + sys.argv[1]))' $(1))

# fault
bench_fault = folder=$(BENCH_FAULT_OUT)/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
  patch -s -p1 -d $$folder < $(bench_fault_patch_$(1)) && \
  printf '%s\n' $(CHECK_SIM_DEFINES) $$folder/rtl/*.v $(X_MODELS) tb/lrp_chip_tb.sv > $$folder/bench.f && \
  { $(call SIM_LIST_ZERO_RUN,$$folder/bench.f,lrp_chip_tb) $(call bench_run,$(bench_fault_test_$(1))) \
    $(bench_fault_args_$(1)) > $$folder/run.log 2>&1; \
    code=$$?; }; \
  if [ $$code -ne 0 ] && grep -q 'BENCH FAIL $(bench_fault_message_$(1))' $$folder/run.log; then \
    echo "test bench_$(1): $$(grep -m1 'BENCH FAIL $(bench_fault_message_$(1))' $$folder/run.log)"; \
  else echo "test bench_$(1): no '$(bench_fault_message_$(1))' from the bench (exit $$code, see $$folder/run.log)"; false; fi

.PHONY: test-bench-faults
test-checks: test-bench-faults
test-bench-faults: $(SCAN_KIT_CELLS)
	status=0; $(foreach fault,$(BENCH_FAULTS),( $(call bench_fault,$(fault)) ) || status=1;) exit $$status

# DERIVATIVE BENCH FAULTS
# The derivative's runs on the released RTL, where each must fail, and faults in the counter clear, each a
# patch on a copy of the RTL whose derivative run named beside it must fail with the message of the check
# aimed at: CNT_RANGE's clock gate not opened by the clear, the clear one cycle late, CNT_RECORD left
# out of the clear, a saturated CNT_CAP that the clear cannot load, and the clear held off in capture.
BENCH_1K_OUT := $(CHECKS)/bench_1k_faults
BENCH_1K_ARGS := +words=1024 +revision=0500
BENCH_1K_SRAMS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  RM_IHPSG13_1P_1024x16_c2_bm_bist.v)
BENCH_1K_MODELS := $(filter-out $(BENCH_1K_SRAMS),$(X_MODELS)) $(BENCH_1K_SRAMS)
BENCH_1K_RUNS := workload short basic sizes separation tables drops registers resets capture_reset spi_edge counters
BENCH_1K_FAULTS := clear_gate_closed clear_late clear_record clear_saturated clear_test_mode

bench_1k_test_clear_gate_closed := registers
bench_1k_message_clear_gate_closed := after the clear: CNT_RANGE read 6, expected 0

bench_1k_test_clear_late := drops
bench_1k_message_clear_late := clear edges: CNT_RECORD lost events up to offset 2 and kept them from 3

bench_1k_test_clear_record := registers
bench_1k_message_clear_record := after the clear: CNT_RECORD read 4, expected 0

bench_1k_test_clear_saturated := counters
bench_1k_message_clear_saturated := clear from saturation: CNT_CAP read 65535, expected 0

bench_1k_test_clear_test_mode := capture_reset
bench_1k_message_clear_test_mode := CTRL bit 1 written in capture mode between two words: CNT_RANGE read 2, expected 1

# run
bench_1k_released = folder=$(BENCH_1K_OUT)/released; mkdir -p $$folder && \
  printf '%s\n' +define+FUNCTIONAL $(X_RTL) $(BENCH_1K_MODELS) tb/lrp_chip_tb.sv > $$folder/bench.f && \
  { $(call SIM_LIST_ZERO_RUN,$$folder/bench.f,lrp_chip_tb) +test=$(1) $(BENCH_1K_ARGS) > $$folder/$(1).log 2>&1; code=$$?; }; \
  if [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $$folder/$(1).log; then \
    echo "test bench_1k_released_$(1): $$(grep -m1 '^BENCH FAIL' $$folder/$(1).log)"; \
  else echo "test bench_1k_released_$(1): the derivative's run passed on the released RTL (exit $$code)"; false; fi

# fault
bench_1k_fault = folder=$(BENCH_1K_OUT)/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
  patch -s -p1 -d $$folder < tests/cases/checks/bench_1k/$(1).patch && \
  printf '%s\n' +define+FUNCTIONAL +define+LRP_1K=1 $$folder/rtl/*.v $(BENCH_1K_MODELS) tb/lrp_chip_tb.sv > $$folder/bench.f && \
  { $(call SIM_LIST_ZERO_RUN,$$folder/bench.f,lrp_chip_tb) +test=$(bench_1k_test_$(1)) $(BENCH_1K_ARGS) \
    > $$folder/run.log 2>&1; code=$$?; }; \
  if [ $$code -ne 0 ] && grep -q 'BENCH FAIL $(bench_1k_message_$(1))' $$folder/run.log; then \
    echo "test bench_1k_$(1): $$(grep -m1 'BENCH FAIL $(bench_1k_message_$(1))' $$folder/run.log)"; \
  else echo "test bench_1k_$(1): no '$(bench_1k_message_$(1))' from the bench (exit $$code, see $$folder/run.log)"; false; fi

.PHONY: test-bench-1k-faults
test-checks: test-bench-1k-faults
test-bench-1k-faults: $(SCAN_KIT_CELLS)
	rm -rf $(BENCH_1K_OUT)
	status=0; \
	$(foreach run,$(BENCH_1K_RUNS),( $(call bench_1k_released,$(run)) ) || status=1;) \
	$(foreach fault,$(BENCH_1K_FAULTS),( $(call bench_1k_fault,$(fault)) ) || status=1;) \
	exit $$status

# The capture_reset run on the design, at both speed grades' CLK periods, where it must pass
CAPTURE_RUN_OUT := $(CHECKS)/capture_reset_run
CAPTURE_RUN_PERIODS := 8.333 6.667

# CLK period
capture_run_design = folder=$(CAPTURE_RUN_OUT)/design_$(1); rm -rf $$folder && mkdir -p $$folder && \
  printf '%s\n' $(CHECK_SIM_DEFINES) $(X_RTL) $(X_MODELS) tb/lrp_chip_tb.sv > $$folder/bench.f && \
  { $(call SIM_LIST_RUN,$$folder/bench.f,lrp_chip_tb) $(call bench_run,capture_reset) +period_ns=$(1) \
    > $$folder/run.log 2>&1; code=$$?; }; \
  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log && ! grep -q 'BENCH FAIL' $$folder/run.log; then \
    echo "test capture_reset_run_design_$(1): BENCH PASS"; \
  else echo "test capture_reset_run_design_$(1): the run failed on the design (exit $$code, see $$folder/run.log)"; false; fi

.PHONY: test-capture-reset-run
test-checks: test-capture-reset-run
test-capture-reset-run: $(SCAN_KIT_CELLS)
	status=0; $(foreach period,$(CAPTURE_RUN_PERIODS),( $(call capture_run_design,$(period)) ) || status=1;) exit $$status

# Bursts of pixels of each length in SHORT_PIXEL_LENGTHS through the chip, with the steady-state CLK cycles
# between records held to a bound. From T_min (15 words at 20 lanes) up the bound is the throughput
# formula, as in the bench's short and workload runs. Below T_min the plan derives a floor of 1,036 cycles
# whatever the length, and SHORT_PIXEL_BOUND adds the 60 cycles that the formula leaves above that floor
# at 16 words, where the bench's short run is held to 1,096.
SHORT_PIXEL_OUT := $(CHECKS)/short_pixels
SHORT_PIXEL_BOUND ?= 1096
SHORT_PIXEL_LENGTHS ?= 1,2,4,8,14,15,16
CHECK_TARGETS += $(call all_grades,check-short-pixels)

# bound below T_min, log
short_pixels = mkdir -p $(SHORT_PIXEL_OUT) $(dir $(2)) && \
  printf '%s\n' $(CHECK_SIM_DEFINES) $(X_RTL) $(X_MODELS) tb/lrp_short_pixels_tb.sv > $(SHORT_PIXEL_OUT)/bench.f && \
  $(call SIM_LIST_RUN,$(SHORT_PIXEL_OUT)/bench.f,lrp_short_pixels_tb) +lengths=$(SHORT_PIXEL_LENGTHS) +bound=$(1) \
    +period_ns=$(GRADE_PERIOD) \
    > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) short_pixels' $(2); \
  grep -qE '^(PASS|FAIL) short_pixels:' $(2) || echo "FAIL short_pixels: no verdict (see $(2))"; \
  lengths=$$(echo $(SHORT_PIXEL_LENGTHS) | tr ',' '\n' | wc -l); \
  measured=$$(grep -cE '^(PASS|FAIL) short_pixels [0-9]+ words' $(2)); \
  test $$measured -eq $$lengths || echo "FAIL short_pixels: $$measured of $$lengths lengths measured (see $(2))"; \
  test $$status -eq 0 && grep -q '^PASS short_pixels:' $(2) && ! grep -q '^FAIL' $(2) && test $$measured -eq $$lengths

.PHONY: check-short-pixels
check-short-pixels: $(SCAN_KIT_CELLS)
	$(call short_pixels,$(SHORT_PIXEL_BOUND),$(SHORT_PIXEL_OUT)/short_pixels$(GRADE_FILE).log)

# The check with the bound below T_min at 1,000 cycles, under the measured cost
.PHONY: test-short-pixels
test-checks: test-short-pixels
test-short-pixels: $(SCAN_KIT_CELLS)
	mkdir -p $(CHECKS)/tests
	$(call expect_fail,$(call short_pixels,1000,$(CHECKS)/tests/short_pixels_tight.run.log),short_pixels_tight_bound)

# MUTANT PROOFS
# Each patch in tests/cases/mutants puts one survivor of sign-off's mutants check into a copy of the RTL.
# make mutant-proofs proves the survivors of MUTANT_UNIT equal to the design at the ports of the unit
# named after the colon, with those ports free, which is enough for the chip and takes seconds.
# make mutant-proofs-chip tries the survivors of MUTANT_EQUAL on the whole chip from reset in functional
# mode, with the partition built in and the SRAMs compared at their pins. It ends without a proof of any
# of them (runs/mutant-proofs-1.rst) and stays as a listed miss. Survivor 4 changes the order of SRAM
# accesses, so its proof must fail, as must survivor 24's at the FIFO, whose free resets come with no
# clock edge.
MUTANT_CASES := tests/cases/mutants
MUTANT_UNIT ?= 14_pass_load:lrp_drain 95_waited:lrp_weight_arbiter
MUTANT_EQUAL ?= 02_job_base 14_pass_load 24_write_gray_sync 28_shadow_enable 95_waited
MUTANT_DIFFERENT := 04_host_grant
MUTANT_DIFFERENT_UNIT := 24_write_gray_sync:lrp_ts_fifo

# patch name, folder, unit (empty for the chip)
mutant_proof = mkdir -p $(2) && start=$$(date +%s); \
  EQUIV_TOP=$(3) THREADS=$(THREADS) $(EQUIV_MUTANT_RUN) $(MUTANT_CASES)/$(1).patch $(2)/$(1) $(CHIP_RTL) > $(2)/$(1).log 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); \
  grep '^equiv_mutant:' $(2)/$(1).log; \
  if [ $$status -eq 0 ]; then echo "PASS mutant_proof $(1): equal to the design from reset at $(or $(3),lrp_chip), $$seconds s"; \
  else echo "FAIL mutant_proof $(1): exit $$status at $(or $(3),lrp_chip) after $$seconds s (see $(2)/$(1).log)"; false; fi

.PHONY: mutant-proofs mutant-proofs-chip
mutant-proofs:
	status=0; count=0; failed=0; \
	for entry in $(MUTANT_UNIT); do \
	  count=$$((count + 1)); \
	  ( $(call mutant_proof,$${entry%%:*},$(CHECKS)/mutants_unit,$${entry#*:}) ) || { status=1; failed=$$((failed + 1)); }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS mutant-proofs: $$count survivors proved to change no output of their unit"; \
	else echo "FAIL mutant-proofs: $$failed of $$count survivors not proved"; fi; \
	exit $$status

mutant-proofs-chip:
	status=0; count=0; failed=0; \
	for mutant in $(MUTANT_EQUAL); do \
	  count=$$((count + 1)); \
	  ( $(call mutant_proof,$$mutant,$(CHECKS)/mutants,) ) || { status=1; failed=$$((failed + 1)); }; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS mutant-proofs-chip: $$count survivors proved to change no output"; \
	else echo "FAIL mutant-proofs-chip: $$failed of $$count survivors not proved"; fi; \
	exit $$status

# The proof on survivor 4, which must end without a pass, from the proof itself and not from an earlier step
.PHONY: test-mutant-proofs
test-checks: test-mutant-proofs
test-mutant-proofs:
	mkdir -p $(CHECKS)/tests
	$(call expect_fail,$(call mutant_proof,$(MUTANT_DIFFERENT),$(CHECKS)/tests/mutants,),mutant_proof_different)
	grep -q '^equiv_mutant: netlist of the patched RTL against the design RTL' \
	  $(CHECKS)/tests/mutants/$(MUTANT_DIFFERENT).log || \
	  { echo "test mutant_proof_different: the proof against the design did not run"; exit 1; }
	$(call expect_fail,$(call mutant_proof,$(firstword $(subst :, ,$(MUTANT_DIFFERENT_UNIT))),$(CHECKS)/tests/mutants_unit,$(lastword $(subst :, ,$(MUTANT_DIFFERENT_UNIT)))),mutant_proof_different_unit)
	grep -q '^equiv_mutant: netlist of the patched RTL against the design RTL' \
	  $(CHECKS)/tests/mutants_unit/$(firstword $(subst :, ,$(MUTANT_DIFFERENT_UNIT))).log || \
	  { echo "test mutant_proof_different_unit: the proof against the design did not run"; exit 1; }

# CAPTURE-MODE RESET BENCH
# The chip's extra bench, which sign-off's bench and mutants checks run beside the chip's own. It must
# pass on the design at both speed grades' CLK periods, and fail with the message named below on each
# mutant patch of tests/cases/mutants that it answers.
RESET_BENCH := tb/lrp_capture_reset_tb.sv
RESET_BENCH_OUT := $(CHECKS)/capture_reset_bench
RESET_BENCH_PERIODS := 8.333 6.667
RESET_BENCH_MUTANTS := 24_write_gray_sync
reset_bench_message_24_write_gray_sync := RES_VLD high for

# run name, CLK period, patch name (none for the design)
reset_bench_run = folder=$(RESET_BENCH_OUT)/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
  $(if $(3),patch -s -p1 -d $$folder < $(MUTANT_CASES)/$(3).patch &&) \
  printf '%s\n' $(CHECK_SIM_DEFINES) $$folder/rtl/*.v $(X_MODELS) $(RESET_BENCH) > $$folder/bench.f && \
  { $(call SIM_LIST_RUN,$$folder/bench.f,lrp_capture_reset_tb) +period_ns=$(2) > $$folder/run.log 2>&1; code=$$?; }

# CLK period
reset_bench_design = $(call reset_bench_run,design_$(1),$(1),); \
  if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $$folder/run.log && ! grep -q 'BENCH FAIL' $$folder/run.log; then \
    echo "test capture_reset_bench_design_$(1): BENCH PASS"; \
  else echo "test capture_reset_bench_design_$(1): the bench failed on the design (exit $$code, see $$folder/run.log)"; false; fi

# patch name
reset_bench_mutant = $(call reset_bench_run,$(1),8.333,$(1)); \
  if [ $$code -ne 0 ] && grep -q 'BENCH FAIL.*$(reset_bench_message_$(1))' $$folder/run.log; then \
    echo "test capture_reset_bench_$(1): $$(grep -m1 'BENCH FAIL' $$folder/run.log)"; \
  else echo "test capture_reset_bench_$(1): no '$(reset_bench_message_$(1))' from the bench (exit $$code, see $$folder/run.log)"; false; fi

.PHONY: test-capture-reset-bench
test-checks: test-capture-reset-bench
test-capture-reset-bench: $(SCAN_KIT_CELLS)
	status=0; \
	$(foreach period,$(RESET_BENCH_PERIODS),( $(call reset_bench_design,$(period)) ) || status=1;) \
	$(foreach mutant,$(RESET_BENCH_MUTANTS),( $(call reset_bench_mutant,$(mutant)) ) || status=1;) \
	exit $$status

# METAL REVISIONS
# The checks that read the chip's layout also run on each metal revision's ECO'd database in
# build/eco/NAME, the graded ones at every grade that the revision has a sign-off configuration for.
# The partition is the release's, so its netlist, views and sign-off runs are the base's. Nothing here
# makes a database, and a missing one fails the check.
ECO_LAYOUTS := build/eco
ECO_LAYOUT_NAMES := $(patsubst eco/%/mapping,%,$(wildcard eco/*/mapping))
ECO_LAYOUT_OUT := $(CHECKS)/eco
ECO_GRADED_CHECKS := check-fill-timing-eco check-power-eco

# name
eco_grades_signed = $(firstword $(grade_names)) \
  $(foreach grade,$(other_grades),$(if $(wildcard signoff/lrp_chip_$(1)_$(grade).toml),$(grade)))
eco_layout_targets = check-scan-eco-$(1) check-x-eco-$(1) antenna-strict-eco-$(1) \
  $(foreach grade,$(call eco_grades_signed,$(1)),$(foreach check,$(ECO_GRADED_CHECKS),$(check)-$(1)$(call grade_suffix,$(grade))))
grade_suffix = $(if $(filter $(1),$(firstword $(grade_names))),,-$(1))

eco_graded_targets := $(foreach name,$(ECO_LAYOUT_NAMES),$(foreach check,$(ECO_GRADED_CHECKS),\
  $(addprefix $(check)-$(name)-,$(other_grades))))

.PHONY: $(eco_graded_targets)
$(eco_graded_targets):
	$(MAKE) -s $(patsubst %-$(lastword $(subst -, ,$@)),%,$@) GRADE=$(lastword $(subst -, ,$@))

# Every check of the revision runs, whatever the others gave, and the summary lists each one's verdict.
.PHONY: $(addprefix check-eco-layout-,$(ECO_LAYOUT_NAMES))
$(addprefix check-eco-layout-,$(ECO_LAYOUT_NAMES)): check-eco-layout-%:
	mkdir -p $(ECO_LAYOUT_OUT)/$*
	status=0; summary=""; \
	for target in $(call eco_layout_targets,$*); do \
	  if $(MAKE) -s $$target > $(ECO_LAYOUT_OUT)/$*/$$target.log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  grep -E '^(PASS|FAIL)' $(ECO_LAYOUT_OUT)/$*/$$target.log; \
	  summary="$$summary$$verdict $$target\n"; \
	done; \
	printf "$$summary"; exit $$status

# SCAN SHIFT OF A REVISION
# The ECO'd netlist with the partition's, as check-scan-chip runs the chip. A spare flop that the
# revision takes is on no chain and starts unknown in the simulator's four states, since shift mode
# holds its reset off. Every register pin that its output reaches through logic is watched from the
# first cycle on, and must never be unknown. The number of such flops must equal the mapping's flop
# gates, so that a renamed or lost spare cannot leave the watch empty.
scan_chip_shift := RST_N=1 TEST_MODE=1 SCAN_EN=1 SPI_CS_N=1

# name
eco_spare_flops = $(shell grep -cE '^gate [^ ]+ flop(@[0-9]+)? ' eco/$(1)/mapping)

# level, ECO'd netlist, spare flops in use
scan_eco = $(call scan_chip,$(1),$(scan_chip_shift),$(2) $(SCAN_LANES_NETLIST),--unknown-sources 'spare_*_flop' \
  --expect-sources $(3))

.PHONY: $(addprefix check-scan-eco-,$(ECO_LAYOUT_NAMES))
$(addprefix check-scan-eco-,$(ECO_LAYOUT_NAMES)): check-scan-eco-%: $(SCAN_KIT_CELLS)
	mkdir -p $(ECO_LAYOUT_OUT)/$*
	$(call scan_eco,eco_$*,$(ECO_LAYOUTS)/$*/6_final.v,$(call eco_spare_flops,$*)) 2>&1 | tee $(ECO_LAYOUT_OUT)/$*/scan.log

# OUTPUTS KNOWN AFTER RESET, IN A REVISION
# The patched RTL, its synthesized netlist with the partition's, and the ECO'd netlist with the
# partition's routed one
.PHONY: $(addprefix check-x-eco-,$(ECO_LAYOUT_NAMES))
$(addprefix check-x-eco-,$(ECO_LAYOUT_NAMES)): check-x-eco-%: $(SCAN_KIT_CELLS)
	status=0; \
	( $(call x_check,eco_$*_rtl,$(wildcard $(ECO_LAYOUTS)/$*/rtl/*.v)) ) || status=1; \
	( $(call x_check,eco_$*_synth,$(ECO_LAYOUTS)/$*/1_synth.v $(LANES)/1_synth.v rtl/lrp_ptmon.v) ) || status=1; \
	( $(call x_check,eco_$*_layout,$(ECO_LAYOUTS)/$*/6_final.v $(SCAN_LANES_NETLIST) rtl/lrp_ptmon.v) ) || status=1; \
	exit $$status

# FILL TIMING OF A REVISION
# The ECO'd and refilled chip in every mode at both corners, as check-fill-timing times the base
.PHONY: $(addprefix check-fill-timing-eco-,$(ECO_LAYOUT_NAMES))
$(addprefix check-fill-timing-eco-,$(ECO_LAYOUT_NAMES)): check-fill-timing-eco-%:
	mkdir -p $(ECO_LAYOUT_OUT)/$*/fill
	status=0; \
	$(foreach mode,$(FILL_TIMING_MODES),$(foreach corner,slow fast, \
	  ( $(call fill_check,lrp_chip,$(ECO_LAYOUTS)/$*/6_final.odb,$(mode),$(corner),$(ECO_LAYOUT_OUT)/$*/fill,eco_$*) ) \
	  || status=1;)) \
	exit $$status

# POWER GRID OF A REVISION
# The revision's sign-off run at the grade (build/signoff/eco_NAME, eco_NAME-150mhz) must be of that grade
# and must have judged the ECO'd DEF as it now stands. Its drop then shares the specification's 3% with
# the partition's, and its straps and pad connections are held to the current density.
ECO_LAYOUT_RUNS ?= build/signoff

# name
eco_layout_run = $(ECO_LAYOUT_RUNS)/eco_$(1)$(call grade_suffix,$(GRADE))
eco_layout_run_name = lrp_chip_$(1)$(call grade_suffix,$(GRADE))

# name, sign-off run, ECO'd DEF
eco_run_judged = if ! test -s $(2)/report.json; then \
    echo "FAIL eco_run $(1) $(GRADE): no sign-off report in $(2)"; false; \
  elif ! grep -q '^ "name": "$(call eco_layout_run_name,$(1))"' $(2)/report.json; then \
    echo "FAIL eco_run $(1) $(GRADE): $(2) is no run of $(call eco_layout_run_name,$(1))"; false; \
  elif ! test -s $(3); then \
    echo "FAIL eco_run $(1) $(GRADE): no $(3)"; false; \
  elif ! grep -qE "\"[^\"]*/6_final.def\": \"$$(sha256sum $(3) | cut -d ' ' -f 1)\"" $(2)/report.json; then \
    echo "FAIL eco_run $(1) $(GRADE): $(2) judged no DEF equal to $(3)"; false; \
  else echo "eco_run $(1) $(GRADE): $(2) judged $(3)"; fi

# name, sign-off run
eco_power = $(call eco_run_judged,$(1),$(2),$(ECO_LAYOUTS)/$(1)/6_final.def) && \
  status=0 && \
  { $(call check_ir_split,$(2)/report.json,$(IR_LANES_SIGNOFF)/report.json,eco_$(1)) || status=1; } && \
  { $(call check_current_density,eco_$(1),$(2)) || status=1; } && \
  test $$status -eq 0

.PHONY: $(addprefix check-power-eco-,$(ECO_LAYOUT_NAMES))
$(addprefix check-power-eco-,$(ECO_LAYOUT_NAMES)): check-power-eco-%:
	mkdir -p $(ECO_LAYOUT_OUT)/$*
	( $(call eco_power,$*,$(call eco_layout_run,$*)) ) 2>&1 | tee $(ECO_LAYOUT_OUT)/$*/power$(GRADE_FILE).log

# TESTS OF THE REVISION CHECKS
# On the released metal revision: its netlist with the clear no longer held off by TEST_MODE, so that
# the spare flop's unknown state reaches the counters' resets in shift; the release's netlist in its
# place, which takes no spare flop; the patched RTL without the IRQ register's reset; a database and a
# GDS that are missing; and for the power grid, the release chip's run, a copy of it under the revision's
# name, and no run at all.
ECO_LAYOUT_TEST := metal_revision_3
ECO_LAYOUT_TESTS := $(CHECKS)/tests/eco_layout
eco_test_folder := $(ECO_LAYOUTS)/$(ECO_LAYOUT_TEST)

# name, command, the words that the failure must print
eco_expect_fail = if ( $(2) ) > $(CHECKS)/tests/$(1).log 2>&1; then \
    echo "test $(1): the check passed a bad input"; exit 1; \
  elif ! grep -q '^FAIL.*$(strip $(3))' $(CHECKS)/tests/$(1).log; then \
    echo "test $(1): the check failed without '$(strip $(3))'"; exit 1; \
  else \
    echo "test $(1): $$(grep -m1 '^FAIL.*$(strip $(3))' $(CHECKS)/tests/$(1).log)"; \
  fi

.PHONY: test-eco-layout
ifeq ($(DERIVATIVE),)
test-checks: test-eco-layout
endif
test-eco-layout: $(SCAN_KIT_CELLS) $(eco_test_folder)/6_final.def
	rm -rf $(ECO_LAYOUT_TESTS)
	mkdir -p $(ECO_LAYOUT_TESTS)/x_check
	sed -E 's/^( sg13g2_a21o_1 spare_009_and_or \(\.A2\()[^)]*\)/\1spare_009_high)/' $(eco_test_folder)/6_final.v \
	  > $(ECO_LAYOUT_TESTS)/clear_ungated.v
	! cmp -s $(eco_test_folder)/6_final.v $(ECO_LAYOUT_TESTS)/clear_ungated.v
	$(call eco_expect_fail,eco_scan_clear_ungated,$(call scan_eco,test_eco_clear_ungated,$(ECO_LAYOUT_TESTS)/clear_ungated.v,$(call eco_spare_flops,$(ECO_LAYOUT_TEST))),\
	  scan_shift unknown sources: [0-9]* pins of their fan-out unknown)
	$(call eco_expect_fail,eco_scan_release_netlist,$(call scan_eco,test_eco_release_netlist,$(CHIP)/6_final.v,1),\
	  0 flops on no chain drive logic)
	sed '/irq <= 1.b0;/d' $(eco_test_folder)/rtl/lrp_reg_file.v > $(ECO_LAYOUT_TESTS)/x_check/lrp_reg_file.v
	! cmp -s $(eco_test_folder)/rtl/lrp_reg_file.v $(ECO_LAYOUT_TESTS)/x_check/lrp_reg_file.v
	$(call eco_expect_fail,eco_x_irq_without_reset,$(call x_check,test_eco_irq_without_reset,\
	  $(filter-out %/lrp_reg_file.v,$(wildcard $(eco_test_folder)/rtl/*.v)) $(ECO_LAYOUT_TESTS)/x_check/lrp_reg_file.v),\
	  x_check test_eco_irq_without_reset: [0-9]* of [0-9]* samples unknown)
	$(call eco_expect_fail,eco_x_missing_netlist,$(call x_check,test_eco_missing_netlist,\
	  $(ECO_LAYOUT_TESTS)/missing.v $(SCAN_LANES_NETLIST) rtl/lrp_ptmon.v),x_check test_eco_missing_netlist: no verdict)
	$(call eco_expect_fail,eco_fill_timing_missing_db,\
	  $(call fill_check,lrp_chip,$(ECO_LAYOUT_TESTS)/missing.odb,func,slow,$(ECO_LAYOUT_TESTS),eco_test),\
	  fill_timing $(GRADE) eco_test func slow: cannot read)
	$(call eco_expect_fail,eco_antenna_missing_gds,\
	  $(call antenna_check,eco_test,$(ECO_LAYOUT_TESTS)/missing.gds,lrp_chip,$(ECO_LAYOUT_TESTS)),antenna_strict eco_test: no)
	$(call eco_expect_fail,eco_power_release_run,$(call eco_power,$(ECO_LAYOUT_TEST),$(CHECK_CHIP_SIGNOFF)),is no run of)
	mkdir -p $(ECO_LAYOUT_TESTS)/renamed_run
	sed 's/^ "name": "[^"]*"/ "name": "$(call eco_layout_run_name,$(ECO_LAYOUT_TEST))"/' $(CHECK_CHIP_SIGNOFF)/report.json \
	  > $(ECO_LAYOUT_TESTS)/renamed_run/report.json
	$(call eco_expect_fail,eco_power_other_def,$(call eco_power,$(ECO_LAYOUT_TEST),$(ECO_LAYOUT_TESTS)/renamed_run),judged no DEF equal)
	$(call eco_expect_fail,eco_power_missing_run,$(call eco_power,$(ECO_LAYOUT_TEST),$(ECO_LAYOUT_TESTS)/missing_run),\
	  no sign-off report)
