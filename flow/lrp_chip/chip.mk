# CHIP
# Stages of lrp_chip, each from the previous stage's database. The partition is a macro with the abstract,
# timing views and routed DEF of its own flow.
CHIP_SDC := constraints/lrp_chip.sdc
CHIP_LOGS := $(CHIP)/logs
CHIP_RTL := $(wildcard rtl/*.v)
CHIP_SCRIPTS := flow/common/platform.tcl flow/common/setup.tcl flow/common/timing.tcl flow/common/tracks.tcl \
  flow/lrp_chip/settings.tcl flow/lrp_chip/views.tcl flow/lrp_chip/srams.tcl flow/lrp_chip/area.tcl$(if $(DERIVATIVE_SETTINGS), $(DERIVATIVE_SETTINGS))
CHIP_VIEWS := views/lrp_ptmon.lef views/lrp_ptmon_slow.lib views/lrp_ptmon_typ.lib views/lrp_ptmon_fast.lib

CHIP_LANES_LEF := $(LANES)/lrp_lanes.lef
CHIP_LANES_LIB := $(LANES)/lrp_lanes_CORNER.lib
CHIP_LANES_DEF := $(LANES)/6_final.def
CHIP_LANES_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(LANES)/lrp_lanes_$(corner).lib)
CHIP_LANES_VIEWS := $(CHIP_LANES_LEF) $(CHIP_LANES_LIBS) $(CHIP_LANES_DEF)

# Synthesis keeps the partition and the monitor as instances and maps to the macros' Liberty. The analog
# pad's Liberty has no usable delays, so it is kept as an instance too, declared by a port-only module
# taken from the kit's pad models at build time.
CHIP_SRAMS := $(TIMESTAMP_SRAM) RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
CHIP_SYNTH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(CHIP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib) \
  views/lrp_ptmon_slow.lib
CHIP_SYNTH_BLACKBOX := lrp_lanes lrp_ptmon sg13g2_IOPadAnalog
CHIP_PAD_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

chip_synth_inputs := $(CHIP_RTL) $(CHIP_SDC) $(CHIP_VIEWS) flow/common/platform.tcl tools/synth.tcl tools/tools.mk
chip_synth_values := $(RTL_DEFINES)
chip_floorplan_inputs := $(CHIP)/1_synth.v $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/floorplan.tcl flow/lrp_chip/scan.tcl flow/lrp_chip/macros.tcl flow/lrp_chip/pad_ring.tcl \
  flow/lrp_chip/pdn.tcl
chip_place_inputs := $(CHIP)/2_floorplan.odb $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/scan.tcl flow/common/spares.tcl flow/common/revision_ties.tcl flow/lrp_chip/place.tcl

$(CHIP)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(chip_$*_inputs); echo '$(chip_$*_values)'; echo 'period $(LAYOUT_PERIOD)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

chip_cts_inputs := $(CHIP)/3_place.odb $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/cts.tcl flow/lrp_chip/test_hold.tcl flow/common/spares.tcl
chip_route_inputs := $(CHIP)/4_cts.odb $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/route.tcl
chip_eco_inputs := $(CHIP)/5_route.odb $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/eco.tcl
chip_eco_values := $(ECO_PARASITICS)

$(CHIP)/hash/floorplan: $(CHIP)/1_synth.v $(CHIP_LANES_VIEWS)
$(CHIP)/hash/place: $(CHIP)/2_floorplan.odb $(CHIP_LANES_VIEWS)
$(CHIP)/hash/cts: $(CHIP)/3_place.odb $(CHIP_LANES_VIEWS)
$(CHIP)/hash/route: $(CHIP)/4_cts.odb $(CHIP_LANES_VIEWS)
$(CHIP)/hash/eco: $(CHIP)/5_route.odb $(CHIP_LANES_VIEWS)

$(CHIP_LANES_LIBS): $(CHIP_LANES_LEF) ;

chip_stage = mkdir -p $(CHIP_LOGS) && env $(LAYOUT_ENV) FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(CHIP)/$(2) FLOW_OUT=$(CHIP)/$(3) \
  FLOW_NETLIST=$(CHIP)/1_synth.v LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
  LANES_DEF=$(CHIP_LANES_DEF) $(4) \
  $(PNR_RUN) $(1) 2>&1 | tee $(CHIP_LOGS)/$(3).log > /dev/null

$(CHIP)/analog_pad.v: $(CHIP_PAD_MODELS)
	mkdir -p $(@D)
	awk '/^module sg13g2_IOPadAnalog/ {keep = 1} keep && (/^module/ || /^\t*inout/) {print} keep && /^endmodule/ {print; exit}' $< > $@

$(CHIP)/1_synth.v: $(CHIP)/hash/synth $(CHIP)/analog_pad.v
	mkdir -p $(CHIP_LOGS) $(CHIP)/synth
	$(LAYOUT_ENV) SYNTH_TOP=lrp_chip SYNTH_RTL="$(CHIP_RTL) $(CHIP)/analog_pad.v" SYNTH_SDC=$(CHIP_SDC) SYNTH_KEEP="" SYNTH_RESET=RST_N \
	  SYNTH_LIBS="$(CHIP_SYNTH_LIBS)" SYNTH_BLACKBOX="$(CHIP_SYNTH_BLACKBOX)" \
	  SYNTH_SEPARATOR=/ $(if $(RTL_DEFINES),SYNTH_DEFINES="$(RTL_DEFINES)" )\
	  SYNTH_OUT=$(CHIP)/synth \
	  THREADS=$(THREADS) $(SYNTH_RUN) 2>&1 | tee $(CHIP_LOGS)/1_synth.log > /dev/null
	cp $(CHIP)/synth/lrp_chip.v $@

$(CHIP)/2_floorplan.odb: $(CHIP)/hash/floorplan
	$(call chip_stage,flow/lrp_chip/floorplan.tcl,1_synth,2_floorplan)

$(CHIP)/3_place.odb: $(CHIP)/hash/place
	$(call chip_stage,flow/lrp_chip/place.tcl,2_floorplan,3_place)

$(CHIP)/3_place.def: $(CHIP)/3_place.odb ;

# The tree and functional repair, then hold repair in each test mode
$(CHIP)/4_cts.odb: $(CHIP)/hash/cts
	$(call chip_stage,flow/lrp_chip/cts.tcl,3_place,4_cts_func)
	$(call chip_stage,flow/lrp_chip/test_hold.tcl,4_cts_func,4_cts_capture,SIGNOFF_MODE=capture)
	$(call chip_stage,flow/lrp_chip/test_hold.tcl,4_cts_capture,4_cts,SIGNOFF_MODE=shift)

$(CHIP)/4_cts.def: $(CHIP)/4_cts.odb ;

$(CHIP)/5_route.odb: $(CHIP)/hash/route
	$(call chip_stage,flow/lrp_chip/route.tcl,4_cts,5_route)

$(CHIP)/5_route.def $(CHIP)/5_route.v: $(CHIP)/5_route.odb ;

# ECO
# Timing repair on the routed database, from the flow's extraction or, with ECO_PARASITICS naming the
# parasitics folder of a sign-off run, from sign-off's own.
# Each mode is repaired in a session of its own, the functional one first. The test modes' hold misses
# come from the TS_CLK and SCLK registers, which take CLK there through short trees.
$(CHIP)/6_eco.odb: $(CHIP)/hash/eco
	$(call chip_stage,flow/lrp_chip/eco.tcl,5_route,6_eco_func,SIGNOFF_MODE=func \
	  $(if $(ECO_PARASITICS),ECO_PARASITICS=$(ECO_PARASITICS)))
	$(call chip_stage,flow/lrp_chip/eco.tcl,6_eco_func,6_eco_capture,SIGNOFF_MODE=capture)
	$(call chip_stage,flow/lrp_chip/eco.tcl,6_eco_capture,6_eco,SIGNOFF_MODE=shift)

$(CHIP)/6_eco.def $(CHIP)/6_eco.v: $(CHIP)/6_eco.odb ;

# GDS
# The cells', pads', SRAMs' and partition's GDS are merged under the final DEF, the seal ring goes round the
# die, and Activ and GatPoly fill goes into the free area of the top cell. The monitor is a black box
# without layout, and its keep-out gets no fill.
CHIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_GDS_LEFS := $(CHIP_PLATFORM)/lef/sg13g2_tech.lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef \
  $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_VIEWS)/lef/$(m).lef) views/lrp_ptmon.lef $(CHIP_LANES_LEF)
CHIP_GDS_CELLS := $(CHIP_PLATFORM)/gds/sg13g2_stdcell.gds $(CHIP_PLATFORM)/gds/sg13g2_io.gds \
  $(CHIP_PLATFORM)/gds/bondpad_70x70.gds $(foreach m,$(CHIP_SRAMS),$(CHIP_SRAM_VIEWS)/gds/$(m).gds)
CHIP_KLAYOUT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
chip_klayout_kit = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
chip_die_side = $$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(CHIP)/6_eco.def)

# METAL FILL
# Metal fill goes into the database, so that the DEF that sign-off reads and the GDS hold the same shapes.
# It keeps 5 um inside the seal ring and its bevelled corners, which is drawn alone first to be measured,
# and out of the partition, which has its own, and the keep-out. TopMetal2 lies at 25.8% against its
# global minimum of 25% without fill, so both top metals get a coarse fill of their own.
FILL_RING_TILES := Metal2 2.0 5.0 0.6
CHIP_FILL_HOLES := u_lanes u_ptmon
CHIP_FILL_RULES = $(FILL_RULES) flow/common/fill_topmetal.json
chip_fill_inputs = $(CHIP)/6_eco.odb $(CHIP)/sealring.gds $(CHIP_FILL_RULES) flow/common/fill_metal.tcl \
  flow/common/fill_seal.py
chip_fill_values := $(CHIP_FILL_HOLES) $(FILL_RING_TILES)
$(CHIP)/hash/fill: $(CHIP)/6_eco.odb $(CHIP)/sealring.gds

$(CHIP)/sealring.gds: $(CHIP)/6_eco.def
	$(chip_klayout_kit) -r $(CHIP_KLAYOUT_SCRIPTS)/sealring.py -rd width=$(chip_die_side) -rd height=$(chip_die_side) \
	  -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(CHIP_LOGS)/6_sealring.log

$(CHIP)/6_final.odb: $(CHIP)/hash/fill
	read margin corner <<< "$$($(KLAYOUT) -zz -r flow/common/fill_seal.py -rd input=$(CHIP)/sealring.gds -rd clearance=5.0)" && \
	$(call chip_stage,flow/common/fill_metal.tcl,6_eco,6_final,FILL_RULES="$(CHIP_FILL_RULES)" FILL_MARGIN=$$margin \
	  FILL_CORNER=$$corner FILL_HOLES="$(CHIP_FILL_HOLES)" FILL_GAP=3.0 FILL_RING_TILES="$(FILL_RING_TILES)")

$(CHIP)/6_final.def $(CHIP)/6_final.v: $(CHIP)/6_final.odb ;

$(CHIP)/6_merged.gds: $(CHIP)/6_final.odb flow/lrp_chip/gds.py $(LANES)/6_final.gds
	GDS_EMPTY_CELLS=lrp_ptmon $(KLAYOUT) -zz -r flow/lrp_chip/gds.py -rd def_file=$(CHIP)/6_final.def -rd top=lrp_chip \
	  -rd lefs="$(CHIP_GDS_LEFS)" -rd gds_files="$(CHIP_GDS_CELLS)" -rd partition_gds=$(LANES)/6_final.gds \
	  -rd keepout_cells=lrp_ptmon -rd out_file=$@ 2>&1 \
	  | tee $(CHIP_LOGS)/6_merged.log

$(CHIP)/6_sealed.gds: $(CHIP)/6_merged.gds
	$(chip_klayout_kit) -r $(CHIP_KLAYOUT_SCRIPTS)/sealring.py -rd width=$(chip_die_side) -rd height=$(chip_die_side) \
	  -rd input=$< -rd output=$@ 2>&1 | grep -v 'already destroyed' | tee $(CHIP_LOGS)/6_sealed.log

# ACTIV AND GATPOLY FILL
$(CHIP)/6_final.gds: $(CHIP)/6_sealed.gds flow/common/fill_feol.py
	$(KLAYOUT) -zz -r flow/common/fill_feol.py -rd input=$< -rd top=lrp_chip -rd output=$@ 2>&1 \
	  | tee $(CHIP_LOGS)/6_feol.log

# The south-west corner of the filled chip: Activ and GatPoly stripes, pad ring, bond pads and seal ring
doc/images/$(CHIP_LEVEL)_fill_corner.png: $(CHIP)/6_final.gds flow/common/fill_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/fill_picture.py -rd input=$< -rd top=lrp_chip \
	  -rd box="0 0 440 440" -rd output=$@

# CHECKS OF THE PLACED CHIP
$(CHIP)/3_place.checked: $(CHIP)/3_place.odb scripts/check_floorplan.tcl flow/lrp_chip/settings.tcl
	$(call chip_stage,scripts/check_floorplan.tcl,3_place,3_place_check)
	touch $@

# The early sign-off reads the placed DEF: constraints in every mode and corner, without parasitics.
early-chip: $(CHIP)/3_place.def
	$(SIGNOFF) run signoff/$(CHIP_LEVEL).toml --early $(CHIP)/3_place.def

doc/images/$(CHIP_LEVEL)_placed.png: $(CHIP)/3_place.odb flow/lrp_chip/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(CHIP)/3_place.def PICTURE=$@ LANES_LEF=$(CHIP_LANES_LEF) \
	  PICTURE_HIDDEN="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" PICTURE_SCALE=1.0 \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lrp_chip/picture.tcl

# The routed chip is drawn before its fill, which would hide the wires, and the fill in a corner of its own.
doc/images/$(CHIP_LEVEL).png: $(CHIP)/6_eco.odb flow/lrp_chip/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(CHIP)/6_eco.def PICTURE=$@ LANES_LEF=$(CHIP_LANES_LEF) \
	  PICTURE_HIDDEN="" PICTURE_SCALE=3.0 \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lrp_chip/picture.tcl

.PHONY: synth-chip floorplan-chip place-chip cts-chip route-chip eco-chip fill-chip gds-chip check-chip early-chip image-chip
synth-chip: $(CHIP)/1_synth.v
floorplan-chip: $(CHIP)/2_floorplan.odb
place-chip: $(CHIP)/3_place.odb
cts-chip: $(CHIP)/4_cts.odb
route-chip: $(CHIP)/5_route.odb
eco-chip: $(CHIP)/6_eco.odb
fill-chip: $(CHIP)/6_final.odb
gds-chip: $(CHIP)/6_final.gds
check-chip: $(CHIP)/3_place.checked
image-chip: doc/images/$(CHIP_LEVEL)_placed.png doc/images/$(CHIP_LEVEL).png

# HAND-OFF
# Every view of both levels goes to one folder. Each level's parasitics are those of its sign-off run,
# which writes a SPEF for every corner, and the chip's Liberty is timed on them. The partition's abstract
# and Liberty are the views that the chip was built and signed off with. A missing run is made here,
# and a run that judged other files than the checkout and build now hold stops the manifest.
HANDOFF := build/handoff$(LEVEL_SUFFIX)
HANDOFF_CHIP_SIGNOFF ?= build/signoff/$(CHIP_LEVEL)
HANDOFF_LANES_SIGNOFF ?= build/signoff/$(LANES_LEVEL)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture
handoff_corner_names := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LANES := $(LANES)
HANDOFF_LANES_SDC := constraints/lrp_lanes.sdc
# The 150 MHz grade's constraints, written beside the 120 MHz ones
HANDOFF_FAST_GRADE := CLK_PERIOD=6.667 HANDOFF_GRADE=150mhz
SPARE_CHIP_DEF ?= $(CHIP)/6_final.def
SPARE_LANES_DEF ?= $(HANDOFF_LANES)/6_final.def

# The chip's run judges the partition's report too, so a missing run of either level is made by the
# chip's sign-off target, which signs off the partition first.
$(HANDOFF_CHIP_SIGNOFF)/report.json $(HANDOFF_LANES_SIGNOFF)/report.json &:
	$(MAKE) signoff-chip

# level, database, views, further settings
handoff_session = env HANDOFF_LEVEL=$(1) FLOW_IN=$(2) HANDOFF_VIEWS="$(3)" LANES_LEF=$(CHIP_LANES_LEF) \
  LANES_LIB=$(CHIP_LANES_LIB) $(4) $(PNR_RUN) flow/lrp_chip/handoff.tcl 2>&1 | tee -a $(CHIP_LOGS)/handoff_$(1).log > /dev/null
handoff_chip = $(call handoff_session,lrp_chip,$(CHIP)/6_final,$(1),FLOW_SDC=$(CHIP_SDC) FLOW_OUT=$(HANDOFF)/lrp_chip $(2))
handoff_lanes = $(call handoff_session,lrp_lanes,$(HANDOFF_LANES)/5_route,$(1),FLOW_SDC=$(HANDOFF_LANES_SDC) \
  FLOW_OUT=$(HANDOFF)/lrp_lanes $(2))

HANDOFF_VIEW_LEFS := $(CHIP_PLATFORM)/lef/sg13g2_io.lef $(CHIP_PLATFORM)/lef/bondpad_70x70.lef views/lrp_ptmon.lef
die_tables = python3 scripts/die_tables.py --def $(1) --lef $(HANDOFF_VIEW_LEFS) \
  --tech-lef $(CHIP_PLATFORM)/lef/sg13g2_tech.lef --pads doc/pads_table$(LEVEL_SUFFIX).rst \
  --monitor doc/monitor_table$(LEVEL_SUFFIX).rst --level $(CHIP_LEVEL)

$(HANDOFF)/lrp_chip/lrp_chip.lef: $(CHIP)/6_final.odb $(CHIP)/6_final.gds $(HANDOFF_CHIP_SIGNOFF)/report.json \
    flow/lrp_chip/handoff.tcl scripts/die_tables.py $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS)
	rm -rf $(@D)
	mkdir -p $(@D) $(CHIP_LOGS)
	rm -f $(CHIP_LOGS)/handoff_lrp_chip.log
	$(call handoff_chip,layout,FLOW_CORNER=slow SIGNOFF_MODE=func)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_chip,lib,FLOW_CORNER=$$corner SIGNOFF_MODE=func \
	    HANDOFF_PARASITICS=$(HANDOFF_CHIP_SIGNOFF)/parasitics) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_chip,sdc,FLOW_CORNER=slow SIGNOFF_MODE=$$mode) || exit 1; \
	  $(call handoff_chip,sdc,FLOW_CORNER=slow SIGNOFF_MODE=$$mode $(HANDOFF_FAST_GRADE)) || exit 1; \
	done
	for corner in $(handoff_corner_names); do \
	  cp $(HANDOFF_CHIP_SIGNOFF)/parasitics/$$corner.spef $(@D)/lrp_chip_$$corner.spef || exit 1; \
	done
	cp $(CHIP)/6_final.gds $(@D)/lrp_chip.gds
	$(call die_tables,$(CHIP)/6_final.def) --check --csv $(@D)/lrp_chip_pads.csv

$(HANDOFF)/lrp_lanes/lrp_lanes.lef: $(CHIP_LANES_VIEWS) $(HANDOFF_LANES)/6_final.gds $(HANDOFF_LANES)/5_route.odb \
    $(HANDOFF_LANES_SIGNOFF)/report.json flow/lrp_chip/handoff.tcl $(HANDOFF_LANES_SDC) $(CHIP_SCRIPTS)
	rm -rf $(@D)
	mkdir -p $(@D) $(CHIP_LOGS)
	rm -f $(CHIP_LOGS)/handoff_lrp_lanes.log
	$(call handoff_lanes,sdc layout,FLOW_CORNER=slow SIGNOFF_MODE=func)
	$(call handoff_lanes,sdc,FLOW_CORNER=slow SIGNOFF_MODE=shift)
	$(call handoff_lanes,sdc,FLOW_CORNER=slow SIGNOFF_MODE=capture)
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_lanes,sdc,FLOW_CORNER=slow SIGNOFF_MODE=$$mode $(HANDOFF_FAST_GRADE)) || exit 1; \
	done
	for corner in $(handoff_corner_names); do \
	  cp $(HANDOFF_LANES_SIGNOFF)/parasitics/$$corner.spef $(@D)/lrp_lanes_$$corner.spef || exit 1; \
	done
	cp $(CHIP_LANES_LIBS) $(@D)/
	cp $(HANDOFF_LANES)/6_final.gds $(@D)/lrp_lanes.gds
	cp $(CHIP_LANES_LEF) $@

$(HANDOFF)/lrp_ptmon/lrp_ptmon.lef: $(CHIP_VIEWS) views/lrp_ptmon_model.v
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(CHIP_VIEWS) views/lrp_ptmon_model.v $(@D)/

# MANIFEST
# Each file that a sign-off run judged or wrote is held to that run's copy, and the rest is named by the
# script that wrote it.
HANDOFF_LEVELS := $(HANDOFF)/lrp_chip/lrp_chip.lef $(HANDOFF)/lrp_lanes/lrp_lanes.lef $(HANDOFF)/lrp_ptmon/lrp_ptmon.lef
handoff_sources := lrp_chip/lrp_chip.gds=lrp_chip:$(CHIP)/6_final.gds \
  $(foreach corner,$(handoff_corner_names),lrp_chip/lrp_chip_$(corner).spef=lrp_chip:parasitics/$(corner).spef) \
  lrp_lanes/lrp_lanes.gds=lrp_lanes:$(HANDOFF_LANES)/6_final.gds lrp_lanes/lrp_lanes.lef=lrp_chip:$(CHIP_LANES_LEF) \
  $(foreach corner,$(handoff_corner_names),lrp_lanes/lrp_lanes_$(corner).lib=lrp_chip:$(HANDOFF_LANES)/lrp_lanes_$(corner).lib) \
  $(foreach corner,$(handoff_corner_names),lrp_lanes/lrp_lanes_$(corner).spef=lrp_lanes:parasitics/$(corner).spef) \
  $(foreach view,$(CHIP_VIEWS) views/lrp_ptmon_model.v,lrp_ptmon/$(notdir $(view))=lrp_chip:$(view))
handoff_made := 'lrp_chip/lrp_chip.lef=flow/lrp_chip/handoff.tcl' 'lrp_chip/lrp_chip.v=flow/lrp_chip/handoff.tcl' \
  'lrp_chip/lrp_chip_*.lib=flow/lrp_chip/handoff.tcl' \
  'lrp_chip/lrp_chip_*.sdc=flow/lrp_chip/handoff.tcl from $(CHIP_SDC)' \
  'lrp_chip/lrp_chip_pads.csv=scripts/die_tables.py from $(CHIP)/6_final.def' \
  'lrp_lanes/lrp_lanes.v=flow/lrp_chip/handoff.tcl' \
  'lrp_lanes/lrp_lanes_*.sdc=flow/lrp_chip/handoff.tcl from $(HANDOFF_LANES_SDC)' \
  'lrp_chip/lrp_chip_spares.csv=scripts/spare_tables.py from $(SPARE_CHIP_DEF)' \
  'lrp_chip/lrp_chip_revision_ties.csv=scripts/spare_tables.py from $(SPARE_CHIP_DEF)' \
  'lrp_lanes/lrp_lanes_spares.csv=scripts/spare_tables.py from $(SPARE_LANES_DEF)' \
  'lrp_lanes/lrp_lanes_revision_ties.csv=scripts/spare_tables.py from $(SPARE_LANES_DEF)'
handoff_notes := 'lrp_chip/lrp_chip_*.lib=timed in mode func on the corner SPEF of sign-off run lrp_chip' \
  'lrp_lanes/lrp_lanes_*.lib=timed by the partition flow on its own nominal extraction at every corner' \
  'lrp_chip/lrp_chip.v=routed, without fill cells and I/O fillers' \
  'lrp_lanes/lrp_lanes.v=routed, without fill cells' \
  '*.sdc=written out for the mode with the clock tree propagated, at 120 MHz, or at 150 MHz where named _150mhz' \
  '*_spares.csv=lower left corners in um, in the coordinates of the level' \
  'lrp_chip/lrp_chip_revision_ties.csv=METAL_REVISION[3:0], in die coordinates' \
  'lrp_lanes/lrp_lanes_revision_ties.csv=METAL_REVISION[7:4], in the coordinates of the partition'

$(HANDOFF)/manifest.tsv: $(HANDOFF_LEVELS) $(HANDOFF)/lrp_chip/lrp_chip_spares.csv scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --folder $(HANDOFF) \
	  --run lrp_chip=$(HANDOFF_CHIP_SIGNOFF) lrp_lanes=$(HANDOFF_LANES_SIGNOFF) --from $(handoff_sources) \
	  --made $(handoff_made) --uses 'lrp_chip/lrp_chip_*.lib=lrp_chip' --note $(handoff_notes) > $@.new
	mv $@.new $@

# SPARE CELLS AND REVISION TIES
# Both levels' spare-cell lists and revision tie cells go to their hand-off folders, and the tables in
# doc/ must agree with the same DEFs. The partition's cells are named and placed in its own frame, and
# in doc/ under u_lanes in die coordinates.
SPARE_TABLES ?= --spare-table doc/spares_table.rst --tie-table doc/revision_ties_table.rst
spare_tables = python3 scripts/spare_tables.py --chip-def $(1) --lanes-def $(2) \
  --lef $(CHIP_PLATFORM)/lef/sg13g2_stdcell.lef $(SPARE_TABLES)

$(HANDOFF)/lrp_chip/lrp_chip_spares.csv: $(HANDOFF)/lrp_chip/lrp_chip.lef $(HANDOFF)/lrp_lanes/lrp_lanes.lef \
    $(SPARE_CHIP_DEF) $(SPARE_LANES_DEF) scripts/spare_tables.py
	$(call spare_tables,$(SPARE_CHIP_DEF),$(SPARE_LANES_DEF)) --check \
	  --csv lrp_chip=$(HANDOFF)/lrp_chip lrp_lanes=$(HANDOFF)/lrp_lanes

.PHONY: spare-tables check-spare-tables
spare-tables: $(SPARE_CHIP_DEF) $(SPARE_LANES_DEF)
	$(call spare_tables,$(SPARE_CHIP_DEF),$(SPARE_LANES_DEF))

check-spare-tables: $(SPARE_CHIP_DEF) $(SPARE_LANES_DEF)
	$(call spare_tables,$(SPARE_CHIP_DEF),$(SPARE_LANES_DEF)) --check

# The tables must fail on a tie cell moved, a revision bit moved to its other tie by metal, a spare of
# the wrong master and a wrapper without its tie-high cell.
SPARE_TESTS := build/checks$(LEVEL_SUFFIX)/spare_tables
spare_bit_zero := u_metal_bit_0\\\/u_tie_

# command, name, the line that the failure prints
spare_expect_fail = if ( $(1) ) > $(SPARE_TESTS)/$(2).log 2>&1; then \
    echo "test $(2): the check passed a bad input"; exit 1; \
  elif ! grep -q '$(3)' $(SPARE_TESTS)/$(2).log; then \
    echo "test $(2): the check failed without saying so"; exit 1; \
  else \
    echo "test $(2): $$(grep -m 1 '$(3)' $(SPARE_TESTS)/$(2).log)"; \
  fi

.PHONY: test-spare-tables
test-spare-tables: $(SPARE_CHIP_DEF) $(SPARE_LANES_DEF)
	rm -rf $(SPARE_TESTS)
	mkdir -p $(SPARE_TESTS)
	$(call spare_tables,$(SPARE_CHIP_DEF),$(SPARE_LANES_DEF)) --check
	sed 's/^\(    - u_core\\\/u_reg_file\\\/$(spare_bit_zero)high sg13g2_tiehi + [A-Z]* ( \)\([0-9]*\)/\11\2/' \
	  $(SPARE_CHIP_DEF) > $(SPARE_TESTS)/moved_tie.def
	! cmp -s $(SPARE_CHIP_DEF) $(SPARE_TESTS)/moved_tie.def
	$(call spare_expect_fail,$(call spare_tables,$(SPARE_TESTS)/moved_tie.def,$(SPARE_LANES_DEF)) --check,moved_tie,differs from the layout)
	sed -e 's/\($(spare_bit_zero)\)low L_LO )/\1swapped )/' -e 's/\($(spare_bit_zero)\)high L_HI )/\1low L_LO )/' \
	  -e 's/\($(spare_bit_zero)\)swapped )/\1high L_HI )/' $(SPARE_CHIP_DEF) > $(SPARE_TESTS)/other_tie.def
	! cmp -s $(SPARE_CHIP_DEF) $(SPARE_TESTS)/other_tie.def
	$(call spare_expect_fail,$(call spare_tables,$(SPARE_TESTS)/other_tie.def,$(SPARE_LANES_DEF)) --check,other_tie,differs from the layout)
	sed 's/^\(    - spare_000_nand \)sg13g2_nand2_1 /\1sg13g2_nand2_2 /' $(SPARE_LANES_DEF) > $(SPARE_TESTS)/wrong_spare.def
	! cmp -s $(SPARE_LANES_DEF) $(SPARE_TESTS)/wrong_spare.def
	$(call spare_expect_fail,$(call spare_tables,$(SPARE_CHIP_DEF),$(SPARE_TESTS)/wrong_spare.def) --check,wrong_spare,not a sg13g2_nand2_1)
	grep -v -E 'u_metal_bit_3(\\/|\.)u_tie_high sg13g2_tiehi' $(SPARE_LANES_DEF) > $(SPARE_TESTS)/no_tie_high.def
	! cmp -s $(SPARE_LANES_DEF) $(SPARE_TESTS)/no_tie_high.def
	$(call spare_expect_fail,$(call spare_tables,$(SPARE_CHIP_DEF),$(SPARE_TESTS)/no_tie_high.def) --check,no_tie_high,has no u_tie_high)

# PAD LIST AND KEEP-OUT TABLES
# The tables in doc/ are written from the final DEF, and the check fails when they differ from it.
PADS_DEF ?= $(CHIP)/6_final.def

.PHONY: handoff pads check-pads test-handoff signoff-chip
handoff: $(HANDOFF)/manifest.tsv

pads: $(PADS_DEF)
	$(call die_tables,$(PADS_DEF))

check-pads: $(PADS_DEF)
	$(call die_tables,$(PADS_DEF)) --check

# Each check of the hand-off must fail on a bad input: a pad moved in the DEF, a view that is not the
# one that sign-off judged, a sign-off run of another GDS, and corner parasitics that miss routed nets.
HANDOFF_TESTS := build/checks$(LEVEL_SUFFIX)/handoff

# command, name, the line that the failure prints
handoff_expect_fail = if ( $(1) ) > $(HANDOFF_TESTS)/$(2).log 2>&1; then \
    echo "test $(2): the check passed a bad input"; exit 1; \
  elif ! grep -q '$(3)' $(HANDOFF_TESTS)/$(2).log; then \
    echo "test $(2): the check failed without saying so"; exit 1; \
  else \
    echo "test $(2): $$(grep -m 1 '$(3)' $(HANDOFF_TESTS)/$(2).log)"; \
  fi

test-handoff: $(PADS_DEF) $(HANDOFF)/manifest.tsv test-spare-tables
	rm -rf $(HANDOFF_TESTS)
	mkdir -p $(HANDOFF_TESTS)/run $(HANDOFF_TESTS)/views $(HANDOFF_TESTS)/parasitics
	sed 's/^\(    - u_pad_CLK sg13g2_IOPadIn + FIXED ( \)1195000/\11196000/' $(PADS_DEF) > $(HANDOFF_TESTS)/moved_pad.def
	$(call handoff_expect_fail,$(call die_tables,$(HANDOFF_TESTS)/moved_pad.def) --check,moved_pad,^FAIL)
	sed 's/SIZE 400.000 BY 400.000/SIZE 400.000 BY 399.000/' views/lrp_ptmon.lef > $(HANDOFF_TESTS)/views/lrp_ptmon.lef
	$(call handoff_expect_fail,python3 scripts/handoff_manifest.py --folder $(HANDOFF_TESTS)/views \
	  --run lrp_chip=$(HANDOFF_CHIP_SIGNOFF) --from lrp_ptmon.lef=lrp_chip:views/lrp_ptmon.lef,other_view,^FAIL)
	sed 's|"$(CHIP)/6_final.gds": "[0-9a-f]*"|"$(CHIP)/6_final.gds": "0000"|' $(HANDOFF_CHIP_SIGNOFF)/report.json \
	  > $(HANDOFF_TESTS)/run/report.json
	$(call handoff_expect_fail,python3 scripts/handoff_manifest.py --folder $(HANDOFF)/lrp_chip \
	  --run lrp_chip=$(HANDOFF_TESTS)/run --from lrp_chip.gds=lrp_chip:$(CHIP)/6_final.gds --made '*=test',other_run,^FAIL)
	awk '/^\*D_NET/ { nets++ } nets <= 100' $(HANDOFF_CHIP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  > $(HANDOFF_TESTS)/parasitics/slow_1p08V_125C.spef
	$(call handoff_expect_fail,env HANDOFF_LEVEL=lrp_chip FLOW_IN=$(CHIP)/6_final HANDOFF_VIEWS=lib FLOW_SDC=$(CHIP_SDC) \
	  FLOW_OUT=$(HANDOFF_TESTS) FLOW_CORNER=slow SIGNOFF_MODE=func HANDOFF_PARASITICS=$(HANDOFF_TESTS)/parasitics \
	  LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) $(PNR_RUN) flow/lrp_chip/handoff.tcl,short_spef,misses routed nets)

# The partition is signed off first, then the chip.
signoff-chip: signoff-lanes $(CHIP)/1_synth.v $(CHIP)/6_final.def $(CHIP)/6_final.gds
	mkdir -p $(CHIP_LOGS)
	$(call signoff_grades,$(CHIP_LEVEL),$(CHIP_LOGS))
signoff: signoff-chip
