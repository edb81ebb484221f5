# Builds, checks and hands off the design. The tools and their command lines are in tools/tools.mk.

include tools/tools.mk

# DESIGN
# DERIVATIVE selects the design: empty for the released lrp_chip, 1k for lrp_chip_1k, which stores 1,024
# timestamp words per pixel. The derivative is built from the same RTL with other defines and memories,
# in build and sign-off folders of its own, so that both designs can be built side by side. Its layout is
# closed at its only grade, 120 MHz, and its die is derived by the floorplan until its RTL freeze.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),)
LEVEL_SUFFIX :=
RTL_DEFINES :=
TIMESTAMP_SRAM := RM_IHPSG13_1P_512x16_c2_bm_bist
else ifeq ($(DERIVATIVE),1k)
LEVEL_SUFFIX := _1k
RTL_DEFINES := LRP_1K=1
TIMESTAMP_SRAM := RM_IHPSG13_1P_1024x16_c2_bm_bist
LAYOUT_PERIOD ?= 8.333
else
$(error DERIVATIVE=$(DERIVATIVE) names no design; leave it empty or give 1k)
endif
LANES_LEVEL := lrp_lanes$(LEVEL_SUFFIX)
CHIP_LEVEL := lrp_chip$(LEVEL_SUFFIX)
LANES := build/$(LANES_LEVEL)
CHIP := build/$(CHIP_LEVEL)
# the chip's design file, whose bench runs the project's own simulations repeat
CHIP_DESIGN_FILE := $(if $(DERIVATIVE),designs/$(CHIP_LEVEL).json,design.json)
# Every session of a derivative, layout stages and checks alike, reads its settings after the released
# ones, and the released design's command lines and environment stay as they were.
DERIVATIVE_SETTINGS := $(if $(DERIVATIVE),flow/lrp_chip/settings_$(DERIVATIVE).tcl)
ifneq ($(DERIVATIVE),)
export FLOW_DERIVATIVE_SETTINGS := $(DERIVATIVE_SETTINGS)
endif

# SPEED GRADE OF THE LAYOUT
# One layout of each level serves both speed grades, closed at the faster one's CLK period. The
# constraints read it from CLK_PERIOD, whose default there is the specification's 8.333 ns; sign-off
# sets it for each grade in its configuration. Every stage's hash holds it, so that a new period reruns
# the flow from synthesis.
LAYOUT_PERIOD ?= 6.667
LAYOUT_ENV := CLK_PERIOD=$(LAYOUT_PERIOD)
-include flow/lrp_chip/chip.mk
-include mk/checks.mk
-include mk/antenna.mk
-include mk/spares.mk
# Metal revisions are ECOs on the released chip's database and do not apply to a derivative.
ifeq ($(DERIVATIVE),)
-include mk/eco.mk
endif
-include mk/timing.mk
-include mk/power.mk
-include mk/skew.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# LANES PARTITION
LANES_RTL := rtl/lrp_lanes.v rtl/lrp_lane.v rtl/lrp_clock_gate.v rtl/lrp_metal_bit.v
LANES_KEEP ?= lrp_lane
LANES_SDC := constraints/lrp_lanes.sdc
LANES_SETTINGS := flow/lrp_lanes/settings.tcl
FLOW_COMMON := flow/common/platform.tcl flow/common/setup.tcl flow/common/timing.tcl
LANES_LOGS := $(LANES)/logs

# Each stage restarts from the previous stage's database. A stage reruns when the sha256 of its inputs,
# or the make settings that it takes, change: the hash file is rewritten only then, and only its date
# is seen by make.
lanes_synth_inputs := $(LANES_RTL) $(LANES_SDC) flow/common/platform.tcl tools/synth.tcl tools/tools.mk
lanes_synth_values := $(LANES_KEEP)$(if $(RTL_DEFINES), $(RTL_DEFINES))
lanes_floorplan_inputs := $(LANES)/1_synth.v $(LANES_SDC) $(FLOW_COMMON) flow/common/tracks.tcl \
  flow/common/scan_swap.tcl $(LANES_SETTINGS) flow/lrp_lanes/floorplan.tcl flow/lrp_lanes/pdn.tcl
lanes_place_inputs := $(LANES)/2_floorplan.odb $(LANES_SDC) $(FLOW_COMMON) flow/common/scan_stitch.tcl \
  flow/common/spares.tcl flow/common/revision_ties.tcl $(LANES_SETTINGS) flow/lrp_lanes/place.tcl
lanes_cts_inputs := $(LANES)/3_place.odb $(LANES_SDC) $(FLOW_COMMON) $(LANES_SETTINGS) flow/lrp_lanes/cts.tcl
lanes_route_inputs := $(LANES)/4_cts.odb $(LANES_SDC) $(FLOW_COMMON) $(LANES_SETTINGS) flow/lrp_lanes/route.tcl
lanes_check_inputs := $(LANES)/3_place.odb $(LANES_SDC) $(FLOW_COMMON) flow/lrp_lanes/check.tcl
lanes_layout_inputs := $(LANES)/3_place.odb $(FLOW_COMMON) $(LANES_SETTINGS) scripts/check_lanes_floorplan.tcl
lanes_equiv_inputs := $(LANES)/3_place.v $(LANES_RTL) tools/equiv.sh tools/tools.mk

$(LANES)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(lanes_$*_inputs); echo '$(lanes_$*_values)'; echo 'period $(LAYOUT_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES)/hash/floorplan: $(LANES)/1_synth.v
$(LANES)/hash/place: $(LANES)/2_floorplan.odb
$(LANES)/hash/cts: $(LANES)/3_place.odb
$(LANES)/hash/route: $(LANES)/4_cts.odb
$(LANES)/hash/check: $(LANES)/3_place.odb
$(LANES)/hash/equiv: $(LANES)/3_place.odb
$(LANES)/hash/layout: $(LANES)/3_place.odb

# One layout session: script, database in, name out, and further settings of the environment
lanes_stage = mkdir -p $(LANES_LOGS) && env $(LAYOUT_ENV) FLOW_SDC=$(LANES_SDC) FLOW_IN=$(LANES)/$(2) FLOW_OUT=$(LANES)/$(3) \
  FLOW_NETLIST=$(LANES)/1_synth.v $(4) $(PNR_RUN) $(1) 2>&1 | tee $(LANES_LOGS)/$(3).log > /dev/null

$(LANES)/1_synth.v: $(LANES)/hash/synth
	mkdir -p $(LANES_LOGS) $(LANES)/synth
	$(LAYOUT_ENV) SYNTH_TOP=lrp_lanes SYNTH_RTL="$(LANES_RTL)" SYNTH_SDC=$(LANES_SDC) SYNTH_KEEP="$(LANES_KEEP)" SYNTH_RESET=rst_n \
	  $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)" )SYNTH_OUT=$(LANES)/synth THREADS=$(THREADS) $(SYNTH_RUN) 2>&1 | tee $(LANES_LOGS)/1_synth.log > /dev/null
	cp $(LANES)/synth/lrp_lanes.v $@

$(LANES)/2_floorplan.odb: $(LANES)/hash/floorplan
	$(call lanes_stage,flow/lrp_lanes/floorplan.tcl,1_synth,2_floorplan)

$(LANES)/3_place.odb: $(LANES)/hash/place
	$(call lanes_stage,flow/lrp_lanes/place.tcl,2_floorplan,3_place)

# Files that a stage writes beside its database have an empty recipe, so that make reads their dates
# again once the stage has run and remakes what depends on them.
$(LANES)/3_place.v $(LANES)/3_place.def: $(LANES)/3_place.odb ;

$(LANES)/4_cts.odb: $(LANES)/hash/cts
	$(call lanes_stage,flow/lrp_lanes/cts.tcl,3_place,4_cts)

$(LANES)/5_route.odb: $(LANES)/hash/route
	$(call lanes_stage,flow/lrp_lanes/route.tcl,4_cts,5_route)

# CHECKS OF THE PLACED PARTITION
# every sign-off mode in a session of its own
$(LANES)/3_place.checked: $(LANES)/hash/check
	for mode in func shift capture; do \
	  $(call lanes_stage,flow/lrp_lanes/check.tcl,3_place,3_place_check_$$mode,SIGNOFF_MODE=$$mode) || exit 1; \
	done
	touch $@

# outline, utilization, pin edges, scan chains and routing layers against the settings
$(LANES)/3_place.layout_checked: $(LANES)/hash/layout
	$(call lanes_stage,scripts/check_lanes_floorplan.tcl,3_place,3_place_layout_check)
	touch $@

$(LANES)/3_place.equivalent: $(LANES)/hash/equiv
	mkdir -p $(LANES_LOGS)
	$(if $(RTL_DEFINES),EQUIV_DEFINES="$(RTL_DEFINES)" )THREADS=$(THREADS) $(EQUIV_RUN) lrp_lanes $(LANES)/3_place.v $(LANES)/equiv $(LANES)/synth/stages \
	  $(LANES_RTL) 2>&1 | tee $(LANES_LOGS)/3_place_equiv.log > /dev/null
	touch $@

# VIEWS FOR THE CHIP
# The abstract and timing views come from the latest stage that the chip may place against. Each corner
# is written in a session of its own, from constraints without driving cells, which write_timing_model
# would count into every arc.
LANES_ABSTRACT_STAGE ?= 5_route
lanes_views_tree := $(if $(filter 3_place,$(LANES_ABSTRACT_STAGE)),0,1)
lanes_views_routed := $(if $(filter 5_route,$(LANES_ABSTRACT_STAGE)),1,0)
LANES_CORNERS := slow_1p08V_125C:slow typ_1p20V_25C:typical fast_1p32V_m40C:fast
lanes_abstract_inputs := $(LANES)/$(LANES_ABSTRACT_STAGE).odb $(LANES_SDC) $(FLOW_COMMON) flow/lrp_lanes/abstract.tcl
lanes_abstract_values := $(LANES_ABSTRACT_STAGE)
$(LANES)/hash/abstract: $(LANES)/$(LANES_ABSTRACT_STAGE).odb

$(LANES)/lrp_lanes.lef: $(LANES)/hash/abstract
	grep -v set_driving_cell $(LANES_SDC) > $(LANES)/abstract.sdc
	for corner in $(LANES_CORNERS); do \
	  $(call lanes_stage,flow/lrp_lanes/abstract.tcl,$(LANES_ABSTRACT_STAGE),lrp_lanes,FLOW_CORNER=$${corner#*:} \
	    FLOW_TREE=$(lanes_views_tree) FLOW_ROUTED=$(lanes_views_routed) FLOW_SDC=$(LANES)/abstract.sdc) || exit 1; \
	  mv $(LANES_LOGS)/lrp_lanes.log $(LANES_LOGS)/abstract_$${corner%:*}.log; \
	done

doc/images/$(LANES_LEVEL)_placed.png: $(LANES)/3_place.def flow/lrp_lanes/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(LANES)/3_place FLOW_OUT=$@ $(OPENROAD) -no_init -exit flow/lrp_lanes/picture.tcl

# GDS
# Metal fill covers the partition's own area, so that the chip's density windows over it pass. It goes
# into a copy of the routed database, whose DEF the GDS is streamed from. The partition's DEF for
# sign-off stays the routed one, since the chip's stages count the partition's cells from it and rerun
# when it changes; the extraction reads no fill, so sign-off sees the same parasitics either way. Activ
# and GatPoly fill then goes into what the cells leave free. The platform's layer file names no LEF, so
# a copy that names the views by their full paths is made beside the DEF, or the vias would be lost.
$(LANES)/6_final.def: $(LANES)/5_route.odb
	cp $(LANES)/5_route.def $@

FILL_RULES := flow/common/fill_metal.json
lanes_fill_inputs := $(LANES)/5_route.odb $(FILL_RULES) flow/common/fill_metal.tcl
$(LANES)/hash/fill: $(LANES)/5_route.odb

$(LANES)/6_fill.odb: $(LANES)/hash/fill
	$(call lanes_stage,flow/common/fill_metal.tcl,5_route,6_fill,FILL_RULES=$(FILL_RULES) FILL_MARGIN=1.0 \
	  FILL_CORNER=0 FILL_HOLES= FILL_GAP=3.0)

$(LANES)/6_fill.def: $(LANES)/6_fill.odb ;

$(LANES)/6_merged.gds: $(LANES)/6_fill.def
	sed -e "s|<lef-files></lef-files>|<lef-files>$(PLATFORM)/lef/sg13g2_tech.lef</lef-files><lef-files>$(PLATFORM)/lef/sg13g2_stdcell.lef</lef-files>|" \
	  -e "s|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM)/sg13g2.map</map-file>|" \
	  $(PLATFORM)/sg13g2.lyt > $(LANES)/gds.lyt
	$(KLAYOUT) -zz -rd design_name=lrp_lanes -rd in_def=$(LANES)/6_fill.def -rd in_files=$(PLATFORM)/gds/sg13g2_stdcell.gds \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(LANES)/gds.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANES_LOGS)/6_gds.log

$(LANES)/6_final.gds: $(LANES)/6_merged.gds flow/common/fill_feol.py
	$(KLAYOUT) -zz -r flow/common/fill_feol.py -rd input=$< -rd top=lrp_lanes -rd output=$@ 2>&1 \
	  | tee $(LANES_LOGS)/6_feol.log

.PHONY: abstract-lanes image-lanes fill-lanes gds-lanes handoff-lanes signoff-lanes signoff
abstract-lanes: $(LANES)/lrp_lanes.lef
image-lanes: doc/images/$(LANES_LEVEL)_placed.png
fill-lanes: $(LANES)/6_fill.odb
gds-lanes: $(LANES)/6_final.gds $(LANES)/6_final.def

# The partition's GDS, abstract and Liberty at three corners, which its sign-off and the chip read. The
# chip's hand-off target puts them in the hand-off folder with the partition's netlist, constraints and
# sign-off parasitics.
handoff-lanes: gds-lanes abstract-lanes

# SPEED GRADES
# Each level is signed off at both grades, the 120 MHz configuration and the 150 MHz one side by side,
# each with THREADS cores. Their outputs are printed once both have ended. The derivative has only the
# 120 MHz grade.
SIGNOFF_GRADES := signoff/NAME.toml$(if $(DERIVATIVE),, signoff/NAME_150mhz.toml)

# RELEASE=1 applies sign-off's release bars to every level's runs: only the chip's own bench counts for
# mutants, and no item may stand pending.
RELEASE ?=
SIGNOFF_BARS := $(if $(filter 1 yes,$(RELEASE)),--release)

# level, logs folder
signoff_grades = status=0; pids=""; \
  for config in $(subst NAME,$(1),$(SIGNOFF_GRADES)); do \
    $(SIGNOFF) run $$config $(SIGNOFF_BARS) -j $(THREADS) > $(2)/signoff_$$(basename $$config .toml).log 2>&1 & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  for config in $(subst NAME,$(1),$(SIGNOFF_GRADES)); do cat $(2)/signoff_$$(basename $$config .toml).log; done; \
  exit $$status

# The chip's include adds its own level to the signoff target.
signoff-lanes: handoff-lanes
	mkdir -p $(LANES_LOGS)
	$(call signoff_grades,$(LANES_LEVEL),$(LANES_LOGS))
signoff: signoff-lanes

.PHONY: synth-lanes floorplan-lanes place-lanes cts-lanes route-lanes check-lanes equiv-lanes ci-lanes early-lanes
synth-lanes: $(LANES)/1_synth.v
floorplan-lanes: $(LANES)/2_floorplan.odb
place-lanes: $(LANES)/3_place.odb
cts-lanes: $(LANES)/4_cts.odb
route-lanes: $(LANES)/5_route.odb
check-lanes: $(LANES)/3_place.checked $(LANES)/3_place.layout_checked
equiv-lanes: $(LANES)/3_place.equivalent

# Synthesis, floorplan and placement with their checks, then the placed netlist against the RTL
ci-lanes: check-lanes equiv-lanes

early-lanes: $(LANES)/3_place.def
	$(SIGNOFF) run signoff/$(LANES_LEVEL).toml --early $(LANES)/3_place.def

# SIGN-OFF
# The project's own checks read the sign-off results of both levels, so they run last. Their failure
# tests run whatever the checks gave.
.PHONY: signoff-checks
signoff-checks: signoff-chip
	status=0; $(MAKE) checks || status=1; $(MAKE) test-checks || status=1; exit $$status
signoff: signoff-checks

# CONTINUOUS INTEGRATION
# The model's own tests, the bench with its coverage and mutants at both levels, the partition's flow through
# placement with its checks and proof, the early sign-off of both levels, and the chip's floorplan check on
# the placed chip, which holds the keep-out empty.
.PHONY: ci ci-model ci-function ci-early ci-chip
ci: ci-model ci-function ci-lanes ci-early ci-chip

ci-chip: check-chip

ci-model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

ci-function:
	python3 scripts/grade_designs.py check
	$(SIGNOFF) run signoff/lrp_chip.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_chip_function
	$(SIGNOFF) run signoff/lrp_lanes.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_lanes_function
	$(SIGNOFF) run signoff/lrp_chip_150mhz.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_chip_150mhz_function

ci-early: early-lanes $(CHIP)/1_synth.v
	$(SIGNOFF) run signoff/lrp_chip.toml --early $(CHIP)/1_synth.v --out build/signoff/ci_chip_early

# The derivative's part runs in its own build folders and sign-off runs, so it can run beside the
# released part. Its three parts run side by side: the chip's bench with coverage and mutants, the
# partition's, and the flow part, which takes the partition through placement with its checks, its early
# sign-off on the placed DEF and the proof of the placed netlist, and the chip's early sign-off on its
# synthesized netlist.
.PHONY: ci-1k
ci-1k:
	$(MAKE) -j 3 DERIVATIVE=1k ci-derivative-chip ci-derivative-lanes ci-derivative-flow

ifneq ($(DERIVATIVE),)
.PHONY: ci-derivative ci-derivative-chip ci-derivative-lanes ci-derivative-flow
ci-derivative: ci-derivative-chip ci-derivative-lanes ci-derivative-flow

ci-derivative-chip:
	$(SIGNOFF) run signoff/$(CHIP_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci_$(CHIP_LEVEL)_function

ci-derivative-lanes:
	$(SIGNOFF) run signoff/$(LANES_LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/ci_$(LANES_LEVEL)_function

ci-derivative-flow: ci-lanes early-lanes $(CHIP)/1_synth.v
	$(SIGNOFF) run signoff/$(CHIP_LEVEL).toml --early $(CHIP)/1_synth.v --out build/signoff/ci_$(CHIP_LEVEL)_early
endif

FORCE:
