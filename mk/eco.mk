# METAL-ONLY ECO
# make eco-NAME takes the folder eco/NAME: its RTL patch, an optional bench patch and its mapping. The
# patched RTL is synthesized as the chip is, the mapping is applied to the routed and filled chip, the
# changed nets are routed while every other net is held, the metal is refilled round the new wires, and
# the ECO'd DEF, netlist and GDS are written to build/eco/NAME. The stage then proves both netlists
# equal to the patched RTL and holds the GDS to the base on every layer below Metal1.
ECO := build/eco
ECO_BASE := $(CHIP)/6_final
ECO_NAMES := $(patsubst eco/%/mapping,%,$(wildcard eco/*/mapping))
ECO_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_FILL_WINDOW ?= 5.0
ECO_FILL_GAP ?= 1.5

# name, script, stage out, further settings
eco_stage = mkdir -p $(ECO)/$(1)/logs && env $(LAYOUT_ENV) FLOW_SDC=$(CHIP_SDC) LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
  FLOW_OUT=$(ECO)/$(1)/$(3) $(4) $(PNR_RUN) $(2) 2>&1 | tee $(ECO)/$(1)/logs/$(3).log > /dev/null

# PATCHED COPIES
# The patch names its files from the checkout's top, as git diff writes them.
$(ECO)/%/rtl.patched: eco/%/rtl.patch $(CHIP_RTL) $(wildcard tb/*.sv) $(wildcard eco/*/bench.patch)
	rm -rf $(ECO)/$*/rtl $(ECO)/$*/tb
	mkdir -p $(ECO)/$*
	cp -r rtl $(ECO)/$*/rtl
	cp -r tb $(ECO)/$*/tb
	patch -d $(ECO)/$* -p1 --no-backup-if-mismatch -i $(CURDIR)/eco/$*/rtl.patch
	if [ -f eco/$*/bench.patch ]; then patch -d $(ECO)/$* -p1 --no-backup-if-mismatch -i $(CURDIR)/eco/$*/bench.patch; fi
	touch $@

# SYNTHESIS OF THE CHANGE
# The same recipe and settings as the chip's own netlist, on the patched copy
$(ECO)/%/1_synth.v: $(ECO)/%/rtl.patched $(CHIP)/analog_pad.v $(CHIP_SDC) $(CHIP_VIEWS) tools/synth.tcl
	mkdir -p $(ECO)/$*/logs $(ECO)/$*/synth
	$(LAYOUT_ENV) SYNTH_TOP=lrp_chip SYNTH_RTL="$$(ls $(ECO)/$*/rtl/*.v) $(CHIP)/analog_pad.v" SYNTH_SDC=$(CHIP_SDC) SYNTH_KEEP="" \
	  SYNTH_RESET=RST_N SYNTH_LIBS="$(CHIP_SYNTH_LIBS)" SYNTH_BLACKBOX="$(CHIP_SYNTH_BLACKBOX)" SYNTH_SEPARATOR=/ \
	  SYNTH_OUT=$(ECO)/$*/synth THREADS=$(THREADS) $(SYNTH_RUN) 2>&1 | tee $(ECO)/$*/logs/1_synth.log > /dev/null
	cp $(ECO)/$*/synth/lrp_chip.v $@
	python3 flow/common/eco_netlist.py diff $(CHIP)/1_synth.v $@ | tee $(ECO)/$*/netlist_diff.txt

# MAPPING AND ROUTE
$(ECO)/%/6_1_edit.def: $(ECO)/%/1_synth.v eco/%/mapping $(ECO_BASE).odb flow/lrp_chip/eco_metal.tcl flow/common/eco_netlist.py
	$(call eco_stage,$*,flow/lrp_chip/eco_metal.tcl,6_1_edit,FLOW_IN=$(ECO_BASE) ECO_MAPPING=eco/$*/mapping \
	  ECO_NETLIST=$(ECO)/$*/1_synth.v ECO_BASE_NETLIST=$(CHIP)/1_synth.v ECO_PREFIX=eco_$*)
	grep '^eco:' $(ECO)/$*/logs/6_1_edit.log

$(ECO)/%/6_2_route.def: $(ECO)/%/6_1_edit.def flow/common/eco_route.tcl
	$(call eco_stage,$*,flow/common/eco_route.tcl,6_2_route,FLOW_IN=$(ECO)/$*/6_1_edit ECO_NETS=$(ECO)/$*/6_1_edit.nets \
	  ECO_SETTINGS=flow/lrp_chip/settings.tcl ECO_VIEWS=flow/lrp_chip/views.tcl)
	grep '^eco_route:' $(ECO)/$*/logs/6_2_route.log

$(ECO)/%/6_3_spliced.def: $(ECO)/%/6_2_route.def flow/common/eco_def.py
	python3 flow/common/eco_def.py splice --edited $(ECO)/$*/6_1_edit.def --routed $(ECO)/$*/6_2_route.def \
	  --nets $(ECO)/$*/6_1_edit.nets --out $@

# METAL FILL
$(ECO)/%/6_final.def: $(ECO)/%/6_3_spliced.def flow/common/eco_refill.tcl $(FILL_RULES) flow/common/eco_def.py
	$(call eco_stage,$*,flow/common/eco_refill.tcl,6_final,FLOW_IN=$(ECO)/$*/6_3_spliced ECO_NETS=$(ECO)/$*/6_1_edit.nets \
	  ECO_VIEWS=flow/lrp_chip/views.tcl FILL_RULES=$(FILL_RULES) FILL_WINDOW=$(ECO_FILL_WINDOW) FILL_GAP=$(ECO_FILL_GAP))
	grep '^eco_refill:' $(ECO)/$*/logs/6_final.log
	python3 flow/common/eco_def.py compare --base $(ECO_BASE).def --changed $@ --nets $(ECO)/$*/6_1_edit.nets \
	  | tee $(ECO)/$*/held_nets.log

$(ECO)/%/6_final.v $(ECO)/%/6_final.odb: $(ECO)/%/6_final.def ;

# GDS
# The chip's own merge, seal ring and Activ and GatPoly fill, on the ECO'd DEF
$(ECO)/%/6_merged.gds: $(ECO)/%/6_final.def flow/lrp_chip/gds.py $(LANES)/6_final.gds
	GDS_EMPTY_CELLS=lrp_ptmon $(KLAYOUT) -zz -r flow/lrp_chip/gds.py -rd def_file=$< -rd top=lrp_chip \
	  -rd lefs="$(CHIP_GDS_LEFS)" -rd gds_files="$(CHIP_GDS_CELLS)" -rd partition_gds=$(LANES)/6_final.gds \
	  -rd keepout_cells=lrp_ptmon -rd out_file=$@ 2>&1 | tee $(ECO)/$*/logs/6_merged.log

$(ECO)/%/6_sealed.gds: $(ECO)/%/6_merged.gds
	$(chip_klayout_kit) -r $(CHIP_KLAYOUT_SCRIPTS)/sealring.py -rd width=$(chip_die_side) -rd height=$(chip_die_side) \
	  -rd input=$< -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(ECO)/$*/logs/6_sealed.log

$(ECO)/%/6_final.gds: $(ECO)/%/6_sealed.gds flow/common/fill_feol.py
	$(KLAYOUT) -zz -r flow/common/fill_feol.py -rd input=$< -rd top=lrp_chip -rd output=$@ 2>&1 \
	  | tee $(ECO)/$*/logs/6_feol.log

# BASE LAYERS
# Cells never move in a metal-only change, so every layer below Metal1, fill included, equals the base.
check_base_layers = python3 scripts/check_base_layers.py --layer-map $(ECO_LAYER_MAP) --top lrp_chip --threads $(THREADS) $(1) $(2)

$(ECO)/%/base_layers.log: $(ECO)/%/6_final.gds scripts/check_base_layers.py $(CHIP)/6_final.gds
	$(call check_base_layers,$(CHIP)/6_final.gds,$<) > $@.new; status=$$?; grep -v 'equal$$' $@.new; mv $@.new $@; exit $$status

# EQUIVALENCE
# The netlist of the change is proved equal to the patched RTL, and the ECO'd netlist equal to the netlist
# of the change, so that both follow the RTL. A proof that fails or gives no answer stops the stage. The
# ECO'd netlist is not proved against the RTL directly, because with metal revision 3's spare
# synchronizer that proof found no relation between the registers within its budget.
$(ECO)/%/equiv_synth.passed: $(ECO)/%/1_synth.v tools/equiv_chip.sh
	THREADS=$(THREADS) $(EQUIV_CHIP_RUN) $< $(ECO)/$*/equiv_synth $$(ls $(ECO)/$*/rtl/*.v) $(CHIP)/analog_pad.v \
	  > $(ECO)/$*/logs/equiv_synth.log 2>&1 || { tail -3 $(ECO)/$*/logs/equiv_synth.log; exit 1; }
	grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO)/$*/logs/equiv_synth.log
	touch $@

$(ECO)/%/equiv_final.passed: $(ECO)/%/6_final.def $(ECO)/%/equiv_synth.passed tools/equiv_chip.sh
	EQUIV_GOLDEN=$(ECO)/$*/1_synth.v THREADS=$(THREADS) $(EQUIV_CHIP_RUN) $(ECO)/$*/6_final.v $(ECO)/$*/equiv_final \
	  $$(ls $(ECO)/$*/rtl/*.v) $(CHIP)/analog_pad.v > $(ECO)/$*/logs/equiv_final.log 2>&1 || \
	  { tail -3 $(ECO)/$*/logs/equiv_final.log; exit 1; }
	grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO)/$*/logs/equiv_final.log
	touch $@

.PHONY: $(addprefix eco-,$(ECO_NAMES))
$(addprefix eco-,$(ECO_NAMES)): eco-%: $(ECO)/%/base_layers.log $(ECO)/%/equiv_synth.passed $(ECO)/%/equiv_final.passed

# BENCH OF THE CHANGE
# The patched bench, with the folder's bench.args, runs ECO_BENCH_TESTS on the patched RTL and on the
# ECO'd netlist, where it must pass, and on the release's RTL, where it must fail: that run shows the
# bench seeing the change. The netlist runs are functional (no delays), with the kit's models.
ECO_BENCH_TESTS ?= registers
ECO_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addsuffix .v,$(CHIP_SRAMS)))
ECO_MODELS = $(SCAN_KIT_CELLS) scripts/cell_models.v $(SCAN_IO_MODELS) $(ECO_SRAM_MODELS)

# A fix whose change shows in more than REVISION runs the release's RTL with the release's REVISION, so
# that the run fails on the change itself.
ECO_RELEASE_REVISION := $(firstword $(shell grep -o '+revision=[0-9A-Fa-f]*' design.json))
eco_release_args_metal_revision_2 := $(ECO_RELEASE_REVISION)
eco_release_args_metal_revision_3 := $(ECO_RELEASE_REVISION)

# name, run, design files, expected verdict (PASS or FAIL), bench arguments (the folder's bench.args
# if empty)
eco_bench = mkdir -p $(ECO)/$(1)/bench && \
  printf '%s\n' +define+FUNCTIONAL $(3) $(ECO_MODELS) $(ECO)/$(1)/tb/lrp_chip_tb.sv > $(ECO)/$(1)/bench/$(2).f && \
  for test in $(ECO_BENCH_TESTS); do \
    $(call SIM_LIST_RUN,$(ECO)/$(1)/bench/$(2).f,lrp_chip_tb) +test=$$test $(if $(5),$(5),$$(cat eco/$(1)/bench.args 2>/dev/null)) \
      > $(ECO)/$(1)/bench/$(2)_$$test.log 2>&1; status=$$?; \
    verdict=$$(grep -m1 -oE '^BENCH (PASS|FAIL)' $(ECO)/$(1)/bench/$(2)_$$test.log | cut -d' ' -f2); \
    first=$$(grep -m1 '^BENCH' $(ECO)/$(1)/bench/$(2)_$$test.log); \
    if [ -z "$$verdict" ]; then echo "FAIL eco bench $(1) $(2) $$test: no verdict"; exit 1; fi; \
    if [ $$verdict = PASS ] && [ $$status -ne 0 ]; then echo "FAIL eco bench $(1) $(2) $$test: exit $$status"; exit 1; fi; \
    if [ $$verdict != $(4) ]; then echo "FAIL eco bench $(1) $(2) $$test: $$first, expected $(4)"; exit 1; fi; \
    echo "PASS eco bench $(1) $(2) $$test: $$first, as expected"; \
  done

.PHONY: $(addprefix bench-eco-,$(ECO_NAMES))
$(addprefix bench-eco-,$(ECO_NAMES)): bench-eco-%: $(ECO)/%/rtl.patched $(ECO)/%/6_final.def $(SCAN_KIT_CELLS)
	$(call eco_bench,$*,patched_rtl,$$(ls $(ECO)/$*/rtl/*.v),PASS)
	$(call eco_bench,$*,eco_netlist,$(ECO)/$*/6_final.v $(LANES)/6_fill.v rtl/lrp_ptmon.v,PASS)
	$(call eco_bench,$*,release_rtl,$(CHIP_RTL),FAIL,$(eco_release_args_$*))

# FAULTS IN THE COUNTER CLEAR
# Each fault is a patch on a copy of the released metal revision's patched RTL, and the patched bench's
# run named beside it must fail with the message of the check that it aims at: the clear not held off in
# the test modes, the clear one cycle late, which only CNT_RECORD's exact edge shows, and CNT_RECORD left
# on RST_N alone.
ECO_CLEAR_NAME := metal_revision_3
ECO_CLEAR := $(ECO)/$(ECO_CLEAR_NAME)
ECO_CLEAR_FAULTS := clear_test_mode clear_late clear_record

eco_clear_test_clear_test_mode := capture_reset
eco_clear_message_clear_test_mode := CTRL bit 1 written in capture mode between two words: CNT_RANGE read 1, expected 2

eco_clear_test_clear_late := drops
eco_clear_message_clear_late := clear timing: CNT_RECORD lost events up to offset 2 and kept them from 3

eco_clear_test_clear_record := registers
eco_clear_message_clear_record := after the clear: CNT_RECORD read 4, expected 0

# fault
eco_clear_fault = folder=$(ECO)/tests_clear/$(1); rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_CLEAR)/rtl $$folder/rtl && \
  patch -s -p1 -d $$folder < tests/cases/checks/eco/$(1).patch && \
  printf '%s\n' +define+FUNCTIONAL $$folder/rtl/*.v $(ECO_MODELS) $(ECO_CLEAR)/tb/lrp_chip_tb.sv > $$folder/bench.f && \
  { $(call SIM_LIST_RUN,$$folder/bench.f,lrp_chip_tb) +test=$(eco_clear_test_$(1)) $$(cat eco/$(ECO_CLEAR_NAME)/bench.args) \
    > $$folder/run.log 2>&1; code=$$?; }; \
  if [ $$code -ne 0 ] && grep -q 'BENCH FAIL $(eco_clear_message_$(1))' $$folder/run.log; then \
    echo "test eco_$(1): $$(grep -m1 'BENCH FAIL $(eco_clear_message_$(1))' $$folder/run.log)"; \
  else echo "test eco_$(1): no '$(eco_clear_message_$(1))' from the bench (exit $$code, see $$folder/run.log)"; false; fi

.PHONY: test-eco-clear
test-checks: test-eco-clear
test-eco-clear: $(ECO_CLEAR)/rtl.patched $(SCAN_KIT_CELLS)
	status=0; $(foreach fault,$(ECO_CLEAR_FAULTS),( $(call eco_clear_fault,$(fault)) ) || status=1;) exit $$status

# DESIGN FOR SIGN-OFF
# design.json with the patched RTL and bench, and with each bench run given the folder's bench.args,
# which replace the run's own plusargs of the same name; design_150mhz.json the same from the 150 MHz
# grade's design file
eco_design = python3 -c 'import json, sys; \
	  source, folder, out, extra = sys.argv[1], sys.argv[2], sys.argv[3], open(sys.argv[4]).read().split() if len(sys.argv) > 4 else []; \
	  design = json.load(open(source)); \
	  design["files"] = [name.replace("rtl/", folder + "/rtl/", 1) for name in design["files"]]; \
	  bench = design["bench"]; \
	  bench["files"] = [folder + "/" + name for name in bench["files"]]; \
	  bench["inc"] = [folder + "/" + name for name in bench["inc"]]; \
	  names = {word.split("=")[0] for word in extra}; \
	  bench["plusargs"] = [" ".join([word for word in run.split() if word.split("=")[0] not in names] + extra) \
	    for run in bench["plusargs"]]; \
	  json.dump(design, open(out, "w"), indent=2)' $(1) $(ECO)/$(2) $(3) $(wildcard eco/$(2)/bench.args)

$(ECO)/%/design.json: design.json $(ECO)/%/rtl.patched
	$(call eco_design,design.json,$*,$@)

$(ECO)/%/design_150mhz.json: designs/lrp_chip_150mhz.json $(ECO)/%/rtl.patched
	$(call eco_design,designs/lrp_chip_150mhz.json,$*,$@)

# A trial has no sign-off configuration of its own. Its bench, gate-level runs, equivalence, frozen
# layout, timing, electrical limits, routing, DRC and LVS are judged by a copy of metal revision 1's,
# made for its files, without the goals and with the clock tree left out of the frozen table, since a
# spare flop joins a tree.
ECO_TRIAL_CHECKS ?= bench,gatesim,equiv,frozen,slack,electrical,routing,drc,lvs
$(ECO)/%/signoff.toml: signoff/lrp_chip_metal_revision_1.toml mk/eco.mk
	python3 -c 'import re, sys; text = open(sys.argv[1]).read().replace("metal_revision_1", sys.argv[2]); \
	  text = re.sub(r"\n\[\[goal\]\]\nfigure = \"[a-z_]*\"\nmax = [0-9]+\n", "\n", text); \
	  text = text.replace("\"clock_tree\", ", ""); \
	  text = re.sub(r"reason = \"metal revision 1 [^\n]*", "reason = \"a trial of the stage\"", text); \
	  text = text.replace("\ndesign = ", "\nname = \"lrp_chip_" + sys.argv[2] + "\"\ndesign = ", 1); \
	  open(sys.argv[3], "w").write(text)' $< $* $@

.PHONY: $(addprefix check-eco-,$(ECO_NAMES))
$(addprefix check-eco-,$(ECO_NAMES)): check-eco-%: eco-% $(ECO)/%/design.json $(ECO)/%/signoff.toml
	$(SIGNOFF) run $(ECO)/$*/signoff.toml --only $(ECO_TRIAL_CHECKS) -j $(THREADS) --out build/signoff/eco_$*

# METAL REVISIONS IN THE RELEASE
# make signoff signs off the metal revision that the release carries, after the chip, and the project's
# checks then read its runs too. Metal revisions 1 and 2 keep their configurations, and make
# signoff-eco-NAME still runs them.
SIGNOFF_ECOS := metal_revision_3

# Their stages are built one after another, and then every configuration runs side by side, each with
# THREADS cores.
eco_config_out = build/signoff/eco_$(subst _150mhz,-150mhz,$(patsubst signoff/lrp_chip_%.toml,%,$(1)))
signoff_eco_configs = $(foreach name,$(SIGNOFF_ECOS),$(call eco_grades,$(name)))

.PHONY: signoff-ecos
signoff-ecos: signoff-chip $(foreach name,$(SIGNOFF_ECOS),eco-$(name) $(ECO)/$(name)/design.json $(ECO)/$(name)/design_150mhz.json)
	mkdir -p $(ECO)/logs
	status=0; pids=""; \
	$(foreach config,$(signoff_eco_configs),$(SIGNOFF) run $(config) $(SIGNOFF_BARS) -j $(THREADS) --out $(call eco_config_out,$(config)) \
	  > $(ECO)/logs/signoff_$(basename $(notdir $(config))).log 2>&1 & pids="$$pids $$!"; ) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(foreach config,$(signoff_eco_configs),cat $(ECO)/logs/signoff_$(basename $(notdir $(config))).log; ) \
	exit $$status
signoff-checks: signoff-ecos

# The release's checks read the layout of the signed-off metal revision too.
CHECK_TARGETS += $(addprefix check-eco-layout-,$(SIGNOFF_ECOS))

# The configurations name the partition's runs at both grades, which a missing report makes first.
ECO_LANES_RUNS := build/signoff/lrp_lanes/report.json build/signoff/lrp_lanes-150mhz/report.json
build/signoff/lrp_lanes-150mhz/report.json:
	$(MAKE) signoff-lanes

# An ECO with a 150 MHz configuration (signoff/lrp_chip_NAME_150mhz.toml) is signed off at both grades,
# side by side, each with THREADS cores; the 150 MHz run writes build/signoff/eco_NAME-150mhz.
eco_grades = signoff/lrp_chip_$(1).toml $(wildcard signoff/lrp_chip_$(1)_150mhz.toml)

.PHONY: $(addprefix signoff-eco-,$(ECO_NAMES))
$(addprefix signoff-eco-,$(ECO_NAMES)): signoff-eco-%: eco-% $(ECO)/%/design.json $(ECO)/%/design_150mhz.json $(ECO_LANES_RUNS)
	mkdir -p $(ECO)/$*/logs
	status=0; pids=""; \
	for config in $(call eco_grades,$*); do \
	  log=$(ECO)/$*/logs/signoff_$$(basename $$config .toml).log; \
	  case $$config in *_150mhz.toml) out=build/signoff/eco_$*-150mhz;; *) out=build/signoff/eco_$*;; esac; \
	  $(SIGNOFF) run $$config $(SIGNOFF_BARS) -j $(THREADS) --out $$out > $$log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(call eco_grades,$*); do cat $(ECO)/$*/logs/signoff_$$(basename $$config .toml).log; done; \
	exit $$status

# METAL REVISION HAND-OFF
# A metal revision with its own sign-off gets a second hand-off set, named by the REVISION that its parts
# read: its GDS, routed netlist and abstract, the corner parasitics of its 120 MHz sign-off run and the
# Liberty timed on them. Pads, constraints and the partition's views are those of the base set.
HANDOFF_ECO := metal_revision_3
HANDOFF_ECO_REVISION := 0x0403
HANDOFF_ECO_SET := $(HANDOFF)_$(HANDOFF_ECO_REVISION)
HANDOFF_ECO_SIGNOFF ?= build/signoff/eco_$(HANDOFF_ECO)
handoff: $(HANDOFF_ECO_SET)/manifest.tsv

handoff_eco = env HANDOFF_LEVEL=lrp_chip FLOW_IN=$(ECO)/$(HANDOFF_ECO)/6_final HANDOFF_VIEWS="$(1)" FLOW_SDC=$(CHIP_SDC) \
  FLOW_OUT=$(HANDOFF_ECO_SET)/lrp_chip LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) $(2) \
  $(PNR_RUN) flow/lrp_chip/handoff.tcl 2>&1 | tee -a $(CHIP_LOGS)/handoff_lrp_chip_$(HANDOFF_ECO_REVISION).log > /dev/null

$(HANDOFF_ECO_SIGNOFF)/report.json:
	$(MAKE) signoff-eco-$(HANDOFF_ECO)

$(HANDOFF_ECO_SET)/lrp_chip/lrp_chip.v: $(ECO)/$(HANDOFF_ECO)/6_final.def $(ECO)/$(HANDOFF_ECO)/6_final.gds \
    $(HANDOFF_ECO_SIGNOFF)/report.json flow/lrp_chip/handoff.tcl $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D) $(CHIP_LOGS)
	rm -f $(CHIP_LOGS)/handoff_lrp_chip_$(HANDOFF_ECO_REVISION).log
	$(call handoff_eco,layout,FLOW_CORNER=slow SIGNOFF_MODE=func)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_eco,lib,FLOW_CORNER=$$corner SIGNOFF_MODE=func HANDOFF_PARASITICS=$(HANDOFF_ECO_SIGNOFF)/parasitics) || exit 1; \
	done
	for corner in $(handoff_corner_names); do \
	  cp $(HANDOFF_ECO_SIGNOFF)/parasitics/$$corner.spef $(@D)/lrp_chip_$$corner.spef || exit 1; \
	done
	cp $(ECO)/$(HANDOFF_ECO)/6_final.gds $(@D)/lrp_chip.gds

$(HANDOFF_ECO_SET)/manifest.tsv: $(HANDOFF_ECO_SET)/lrp_chip/lrp_chip.v scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_ECO_SET) --run lrp_chip_$(HANDOFF_ECO)=$(HANDOFF_ECO_SIGNOFF) \
	  --from lrp_chip/lrp_chip.gds=lrp_chip_$(HANDOFF_ECO):$(ECO)/$(HANDOFF_ECO)/6_final.gds \
	  $(foreach corner,$(handoff_corner_names),lrp_chip/lrp_chip_$(corner).spef=lrp_chip_$(HANDOFF_ECO):parasitics/$(corner).spef) \
	  --made 'lrp_chip/lrp_chip.lef=flow/lrp_chip/handoff.tcl' 'lrp_chip/lrp_chip.v=flow/lrp_chip/handoff.tcl' \
	  'lrp_chip/lrp_chip_*.lib=flow/lrp_chip/handoff.tcl' --uses 'lrp_chip/lrp_chip_*.lib=lrp_chip_$(HANDOFF_ECO)' \
	  --note 'lrp_chip/lrp_chip_*.lib=timed in mode func on the corner SPEF of sign-off run lrp_chip_$(HANDOFF_ECO)' \
	  'lrp_chip/lrp_chip.v=routed, without fill cells and I/O fillers; REVISION reads $(HANDOFF_ECO_REVISION)' > $@.new
	mv $@.new $@

# TESTS OF THE STAGE'S CHECKS
# The base-layer check on a copy of the base GDS with one standard cell moved by a site and on one with
# one Activ fill tile removed; the held-net comparison on the ECO'd DEF of the released metal revision
# with one held net's first wire moved by a track; the trial's bench check run on the release's RTL as
# if it held the fix; the trial's mapping with its spare flop's reset on a net that already drives 8
# pins; the timing of changed nets given a net that the database lacks and one that is neither timed,
# constant nor held by the mode; and the proof of that ECO'd netlist against the unpatched RTL.
ECO_TESTS := $(CHECKS)/tests/eco
ECO_TEST_NAME := metal_revision_3
# the chip's sign-off run, which make signoff gives before the tests
ECO_TEST_PARASITICS ?= build/signoff/lrp_chip/parasitics
# the monitor's analog input between its pad and the keep-out: never timed, never constant, and read by
# no logic that a mode holds
ECO_TEST_UNTIMED_NET := _00705_

.PHONY: test-eco
test-checks: test-eco
test-eco: $(CHIP)/6_final.gds $(ECO)/$(ECO_TEST_NAME)/6_final.def $(ECO)/trial_irq_disable/rtl.patched \
  $(ECO)/trial_irq_disable/1_synth.v $(SCAN_KIT_CELLS)
	mkdir -p $(ECO_TESTS)
	for fault in moved_cell removed_fill; do \
	  $(KLAYOUT) -zz -r flow/common/eco_plant.py -rd input=$(CHIP)/6_final.gds -rd top=lrp_chip -rd fault=$$fault \
	    -rd output=$(ECO_TESTS)/$$fault.gds || exit 1; \
	done
	$(call expect_fail,$(call check_base_layers,$(CHIP)/6_final.gds,$(ECO_TESTS)/moved_cell.gds),base_layers_moved_cell)
	$(call expect_fail,$(call check_base_layers,$(CHIP)/6_final.gds,$(ECO_TESTS)/removed_fill.gds),base_layers_removed_fill)
	awk '!moved && /^    - _00001_ / { net = 1 } net && /\+ ROUTED Metal/ { $$4 += 480; moved = 1; net = 0 } { print }' \
	  $(ECO)/$(ECO_TEST_NAME)/6_final.def > $(ECO_TESTS)/held_net_moved.def
	$(call expect_fail,python3 flow/common/eco_def.py compare --base $(ECO_BASE).def --changed $(ECO_TESTS)/held_net_moved.def \
	  --nets $(ECO)/$(ECO_TEST_NAME)/6_1_edit.nets,eco_held_net_moved)
	$(call expect_fail,$(call eco_bench,trial_irq_disable,release_rtl_as_fixed,$(CHIP_RTL),PASS),eco_bench_release_rtl)
	sed 's|irq_status\[1\]\$$_DFF_PN0_/RESET_B|irq_mask[0]$$_DFFE_PN0P_/RESET_B|' eco/trial_irq_disable/mapping \
	  > $(ECO_TESTS)/full_reset.mapping
	$(call expect_fail,$(call eco_stage,tests_full_reset,flow/lrp_chip/eco_metal.tcl,6_1_edit,FLOW_IN=$(ECO_BASE) \
	  ECO_MAPPING=$(ECO_TESTS)/full_reset.mapping ECO_NETLIST=$(ECO)/trial_irq_disable/1_synth.v \
	  ECO_BASE_NETLIST=$(CHIP)/1_synth.v ECO_PREFIX=eco_test) || true; \
	  grep -q 'past its fan-out limit' $(ECO)/tests_full_reset/logs/6_1_edit.log && \
	  { echo "FAIL $$(grep -o 'eco: the change takes a net past its fan-out limit' $(ECO)/tests_full_reset/logs/6_1_edit.log)"; false; },eco_fanout_full_reset)
	test -s $(ECO_TEST_PARASITICS)/slow_1p08V_125C.spef || { echo "test-eco: no parasitics in $(ECO_TEST_PARASITICS)"; exit 1; }
	echo 'no_such_net' > $(ECO_TESTS)/missing_net.nets
	$(call expect_fail,env SIGNOFF_MODE=func FLOW_CORNER=slow FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(ECO_BASE) \
	  ECO_NETS=$(ECO_TESTS)/missing_net.nets LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
	  TIMING_PARASITICS=$(ECO_TEST_PARASITICS) TIMING_OUT=$(ECO_TESTS)/missing_net.tsv \
	  $(PNR_RUN) scripts/eco_timing.tcl,eco_timing_missing_net)
	echo '$(ECO_TEST_UNTIMED_NET)' > $(ECO_TESTS)/untimed_net.nets
	$(call expect_fail,env SIGNOFF_MODE=func FLOW_CORNER=slow FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(ECO_BASE) \
	  ECO_NETS=$(ECO_TESTS)/untimed_net.nets LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
	  TIMING_PARASITICS=$(ECO_TEST_PARASITICS) TIMING_OUT=$(ECO_TESTS)/untimed_net.tsv \
	  $(PNR_RUN) scripts/eco_timing.tcl,eco_timing_untimed_net)
	$(call expect_fail,env SIGNOFF_MODE=func FLOW_CORNER=slow FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(ECO_BASE) \
	  ECO_NETS=$(ECO_TESTS)/untimed_net.nets LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
	  ECO_ASYNC_INPUTS="$(ECO_ASYNC_INPUTS)" TIMING_PARASITICS=$(ECO_TEST_PARASITICS) \
	  TIMING_OUT=$(ECO_TESTS)/untimed_net_async.tsv $(PNR_RUN) scripts/eco_timing.tcl,eco_timing_untimed_net_async)
	$(call expect_fail,THREADS=$(THREADS) $(EQUIV_CHIP_RUN) $(ECO)/$(ECO_TEST_NAME)/6_final.v $(ECO_TESTS)/equiv_unpatched \
	  $(CHIP_RTL) $(CHIP)/analog_pad.v > $(ECO_TESTS)/equiv_unpatched.log 2>&1 || \
	  { grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(ECO_TESTS)/equiv_unpatched.log | sed 's/^/FAIL equivalence: /'; false; },eco_equiv_unpatched_rtl)

.PRECIOUS: $(ECO)/%/rtl.patched $(ECO)/%/1_synth.v $(ECO)/%/6_1_edit.def $(ECO)/%/6_2_route.def $(ECO)/%/6_3_spliced.def \
  $(ECO)/%/6_final.def $(ECO)/%/6_merged.gds $(ECO)/%/6_sealed.gds $(ECO)/%/6_final.gds $(ECO)/%/equiv_synth.passed

# TIMING OF THE CHANGED NETS
# The worst setup and hold path through each changed net, in every mode at slow and fast, on the ECO'd
# database with the parasitics of the ECO's sign-off run at each grade (build/signoff/eco_NAME and
# eco_NAME-150mhz), which must have judged the same DEF. A grade without a run of its own is left out
# only where the ECO has no configuration for it.
ECO_TIMING_CORNERS := slow fast
# RST_N is asynchronous; the constraints bound it into its synchronizers' first flops by set_max_delay alone.
ECO_ASYNC_INPUTS := RST_N
# The clocked weight reset's second stage asserts its clear two CLK edges after RST_N falls, while RST_N holds
# every other register in reset, so its clear matters only where it reaches the weight SRAM.
ECO_RESET_HELD := spare_024_flop
ECO_RESET_HELD_TO := u_core/u_engine/u_weight/u_sram
ECO_TIMING_MODES := func shift capture

# name, run folder, grade, period
eco_timing_grade = grep -q "\"$(ECO)/$(1)/6_final.def\": \"$$(sha256sum $(ECO)/$(1)/6_final.def | cut -d ' ' -f 1)\"" \
	  $(2)/report.json || { echo "FAIL eco_timing: $(2) holds no sign-off run of $(ECO)/$(1)/6_final.def"; exit 1; }; \
	for mode in $(ECO_TIMING_MODES); do for corner in $(ECO_TIMING_CORNERS); do \
	  out=$(ECO)/$(1)/timing_$(3)_$${mode}_$$corner; \
	  env CLK_PERIOD=$(4) SIGNOFF_MODE=$$mode FLOW_CORNER=$$corner FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(ECO)/$(1)/6_final \
	    ECO_NETS=$(ECO)/$(1)/6_1_edit.nets LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) ECO_ASYNC_INPUTS="$(ECO_ASYNC_INPUTS)" \
	    ECO_RESET_HELD="$(ECO_RESET_HELD)" ECO_RESET_HELD_TO="$(ECO_RESET_HELD_TO)" \
	    TIMING_PARASITICS=$(2)/parasitics TIMING_OUT=$$out.tsv $(PNR_RUN) scripts/eco_timing.tcl > $$out.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$out.log | sed 's/^\([A-Z]*\) eco_timing/\1 eco_timing $(3)/'; \
	  grep -qE '^PASS' $$out.log || status=1; \
	done; done

.PHONY: $(addprefix eco-timing-,$(ECO_NAMES))
$(addprefix eco-timing-,$(ECO_NAMES)): eco-timing-%: $(ECO)/%/6_final.def
	status=0; \
	$(call eco_timing_grade,$*,build/signoff/eco_$*,120mhz,8.333); \
	if [ -f signoff/lrp_chip_$*_150mhz.toml ]; then $(call eco_timing_grade,$*,build/signoff/eco_$*-150mhz,150mhz,6.667); fi; \
	exit $$status
# The timing of metal revision 3's changed nets at a CLK period of 5 ns, where the clocked weight reset's
# clear reaches the weight SRAM after the next edge, and with the SRAM that it must reach misnamed
ECO_TIMING_TEST_RUN := build/signoff/eco_metal_revision_3
eco_timing_test = env SIGNOFF_MODE=func FLOW_CORNER=slow FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(ECO)/metal_revision_3/6_final \
  ECO_NETS=$(ECO)/metal_revision_3/6_1_edit.nets LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
  ECO_ASYNC_INPUTS="$(ECO_ASYNC_INPUTS)" ECO_RESET_HELD="$(ECO_RESET_HELD)" TIMING_PARASITICS=$(ECO_TIMING_TEST_RUN)/parasitics \
  TIMING_OUT=$(ECO_TESTS)/$(1).tsv $(2) $(PNR_RUN) scripts/eco_timing.tcl

.PHONY: test-eco-timing
test-checks: test-eco-timing
test-eco-timing: $(ECO)/metal_revision_3/6_final.def
	mkdir -p $(ECO_TESTS)
	$(call expect_fail,$(call eco_timing_test,reset_arcs_late,CLK_PERIOD=5.0 ECO_RESET_HELD_TO="$(ECO_RESET_HELD_TO)"),eco_timing_reset_arcs_late)
	grep -q 'reset_arcs_held setup -' $(CHECKS)/tests/eco_timing_reset_arcs_late.log || \
	  { echo "test eco_timing_reset_arcs_late: no negative slack at the weight SRAM"; exit 1; }
	$(call expect_fail,$(call eco_timing_test,reset_arcs_no_macro,CLK_PERIOD=8.333 ECO_RESET_HELD_TO=no_such_sram),eco_timing_reset_arcs_no_macro)

# MAP OF THE CHANGE
# The ECO'd DEF drawn whole and zoomed to the changed nets, with the spares that the change took named
# by their gates and the changed nets' wires by layer, and a table of the spares taken, their reach to
# the pins that they drive and the changed nets' wire lengths against the base.
ECO_MAP_TEST_NAME := metal_revision_3

# name, DEF, changed nets, chip picture, zoomed picture, table
eco_map = $(PYTHON_EXE) scripts/eco_map.py --eco $(1) --def $(2) --nets $(3) --mapping eco/$(1)/mapping --prefix eco_$(1) \
  --base $(ECO_BASE).def --lef $(CHECK_LEFS) --output $(4) --zoom-output $(5) --csv $(6)

.PHONY: $(addprefix eco-map-,$(ECO_NAMES))
$(addprefix eco-map-,$(ECO_NAMES)): eco-map-%: $(ECO)/%/6_final.def
	$(call eco_map,$*,$<,$(ECO)/$*/6_1_edit.nets,doc/images/lrp_chip_$*.png,doc/images/lrp_chip_$*_zoom.png,$(ECO)/$*/spares_taken.csv)

# A missing DEF, and a list of changed nets that names a net the DEF lacks
.PHONY: test-eco-map
test-checks: test-eco-map
test-eco-map: $(ECO)/$(ECO_MAP_TEST_NAME)/6_final.def
	mkdir -p $(CHECKS)/tests
	$(call expect_fail,$(call eco_map,$(ECO_MAP_TEST_NAME),$(CHECKS)/tests/missing.def,$(ECO)/$(ECO_MAP_TEST_NAME)/6_1_edit.nets,\
	  $(CHECKS)/tests/eco_map.png,$(CHECKS)/tests/eco_map_zoom.png,$(CHECKS)/tests/eco_map.csv),eco_map_missing_def)
	{ cat $(ECO)/$(ECO_MAP_TEST_NAME)/6_1_edit.nets; echo no_such_net; } > $(CHECKS)/tests/eco_map_missing_net.nets
	$(call expect_fail,$(call eco_map,$(ECO_MAP_TEST_NAME),$<,$(CHECKS)/tests/eco_map_missing_net.nets,\
	  $(CHECKS)/tests/eco_map.png,$(CHECKS)/tests/eco_map_zoom.png,$(CHECKS)/tests/eco_map.csv),eco_map_missing_net)
	grep -q 'no_such_net' $(CHECKS)/tests/eco_map_missing_net.log
