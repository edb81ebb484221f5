# CHIP
# Stages of lrp_chip, each from the previous stage's database. The partition is a macro with the abstract,
# timing views and routed DEF of its own flow.
CHIP := build/lrp_chip
CHIP_SDC := constraints/lrp_chip.sdc
CHIP_LOGS := $(CHIP)/logs
CHIP_RTL := $(wildcard rtl/*.v)
CHIP_SCRIPTS := flow/common/platform.tcl flow/common/setup.tcl flow/common/timing.tcl flow/common/tracks.tcl \
  flow/lrp_chip/settings.tcl flow/lrp_chip/views.tcl flow/lrp_chip/area.tcl
CHIP_VIEWS := views/lrp_ptmon.lef views/lrp_ptmon_slow.lib views/lrp_ptmon_typ.lib views/lrp_ptmon_fast.lib

CHIP_LANES_LEF := build/lrp_lanes/lrp_lanes.lef
CHIP_LANES_LIB := build/lrp_lanes/lrp_lanes_CORNER.lib
CHIP_LANES_DEF := build/lrp_lanes/6_final.def
CHIP_LANES_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,build/lrp_lanes/lrp_lanes_$(corner).lib)
CHIP_LANES_VIEWS := $(CHIP_LANES_LEF) $(CHIP_LANES_LIBS) $(CHIP_LANES_DEF)

# Synthesis keeps the partition and the monitor as instances and maps to the macros' Liberty. The analog
# pad's Liberty has no usable delays, so it is kept as an instance too, declared by a port-only module
# taken from the kit's pad models at build time.
CHIP_SYNTH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,512x16 512x32 256x16,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(m)_c2_bm_bist_slow_1p08V_125C.lib) \
  views/lrp_ptmon_slow.lib
CHIP_SYNTH_BLACKBOX := lrp_lanes lrp_ptmon sg13g2_IOPadAnalog
CHIP_PAD_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v

chip_synth_inputs := $(CHIP_RTL) $(CHIP_SDC) $(CHIP_VIEWS) flow/common/platform.tcl tools/synth.tcl tools/tools.mk
chip_floorplan_inputs := $(CHIP)/1_synth.v $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/floorplan.tcl flow/lrp_chip/scan.tcl flow/lrp_chip/macros.tcl flow/lrp_chip/pad_ring.tcl \
  flow/lrp_chip/pdn.tcl
chip_place_inputs := $(CHIP)/2_floorplan.odb $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/scan.tcl flow/lrp_chip/place.tcl

$(CHIP)/hash/%: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(chip_$*_inputs); echo '$(chip_$*_values)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

chip_cts_inputs := $(CHIP)/3_place.odb $(CHIP_SDC) $(CHIP_SCRIPTS) $(CHIP_VIEWS) $(CHIP_LANES_VIEWS) \
  flow/lrp_chip/cts.tcl flow/lrp_chip/test_hold.tcl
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

chip_stage = mkdir -p $(CHIP_LOGS) && env FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(CHIP)/$(2) FLOW_OUT=$(CHIP)/$(3) \
  FLOW_NETLIST=$(CHIP)/1_synth.v LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) \
  LANES_DEF=$(CHIP_LANES_DEF) $(4) \
  $(PNR_RUN) $(1) 2>&1 | tee $(CHIP_LOGS)/$(3).log > /dev/null

$(CHIP)/analog_pad.v: $(CHIP_PAD_MODELS)
	mkdir -p $(@D)
	awk '/^module sg13g2_IOPadAnalog/ {keep = 1} keep && (/^module/ || /^\t*inout/) {print} keep && /^endmodule/ {print; exit}' $< > $@

$(CHIP)/1_synth.v: $(CHIP)/hash/synth $(CHIP)/analog_pad.v
	mkdir -p $(CHIP_LOGS) $(CHIP)/synth
	SYNTH_TOP=lrp_chip SYNTH_RTL="$(CHIP_RTL) $(CHIP)/analog_pad.v" SYNTH_SDC=$(CHIP_SDC) SYNTH_KEEP="" SYNTH_RESET=RST_N \
	  SYNTH_LIBS="$(CHIP_SYNTH_LIBS)" SYNTH_BLACKBOX="$(CHIP_SYNTH_BLACKBOX)" \
	  SYNTH_SEPARATOR=/ \
	  SYNTH_OUT=$(CHIP)/synth \
	  THREADS=$(THREADS) $(SYNTH_RUN) 2>&1 | tee $(CHIP_LOGS)/1_synth.log > /dev/null
	cp $(CHIP)/synth/lrp_chip.v $@

$(CHIP)/2_floorplan.odb: $(CHIP)/hash/floorplan
	$(call chip_stage,flow/lrp_chip/floorplan.tcl,1_synth,2_floorplan)

$(CHIP)/3_place.odb: $(CHIP)/hash/place
	$(call chip_stage,flow/lrp_chip/place.tcl,2_floorplan,3_place)

$(CHIP)/3_place.def: $(CHIP)/3_place.odb

# The tree and functional repair, then hold repair in each test mode
$(CHIP)/4_cts.odb: $(CHIP)/hash/cts
	$(call chip_stage,flow/lrp_chip/cts.tcl,3_place,4_cts_func)
	$(call chip_stage,flow/lrp_chip/test_hold.tcl,4_cts_func,4_cts_capture,SIGNOFF_MODE=capture)
	$(call chip_stage,flow/lrp_chip/test_hold.tcl,4_cts_capture,4_cts,SIGNOFF_MODE=shift)

$(CHIP)/4_cts.def: $(CHIP)/4_cts.odb

$(CHIP)/5_route.odb: $(CHIP)/hash/route
	$(call chip_stage,flow/lrp_chip/route.tcl,4_cts,5_route)

$(CHIP)/5_route.def $(CHIP)/5_route.v: $(CHIP)/5_route.odb

# ECO
# Timing repair on the routed database, from the flow's extraction or, with ECO_PARASITICS naming the
# parasitics folder of a sign-off run, from sign-off's own.
$(CHIP)/6_eco.odb: $(CHIP)/hash/eco
	$(call chip_stage,flow/lrp_chip/eco.tcl,5_route,6_eco,$(if $(ECO_PARASITICS),ECO_PARASITICS=$(ECO_PARASITICS)))

$(CHIP)/6_eco.def $(CHIP)/6_eco.v: $(CHIP)/6_eco.odb

# GDS
# The cells', pads', SRAMs' and partition's GDS are merged under the final DEF, the seal ring goes round the
# die, and Activ and GatPoly fill goes into the free area of the top cell. The monitor is a black box
# without layout, and its keep-out gets no fill.
CHIP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHIP_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHIP_SRAMS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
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

$(CHIP)/6_final.def $(CHIP)/6_final.v: $(CHIP)/6_final.odb

$(CHIP)/6_merged.gds: $(CHIP)/6_final.odb flow/lrp_chip/gds.py build/lrp_lanes/6_final.gds
	GDS_EMPTY_CELLS=lrp_ptmon $(KLAYOUT) -zz -r flow/lrp_chip/gds.py -rd def_file=$(CHIP)/6_final.def -rd top=lrp_chip \
	  -rd lefs="$(CHIP_GDS_LEFS)" -rd gds_files="$(CHIP_GDS_CELLS)" -rd partition_gds=build/lrp_lanes/6_final.gds \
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
doc/images/lrp_chip_fill_corner.png: $(CHIP)/6_final.gds flow/common/fill_picture.py
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/common/fill_picture.py -rd input=$< -rd top=lrp_chip \
	  -rd box="0 0 440 440" -rd output=$@

# CHECKS OF THE PLACED CHIP
$(CHIP)/3_place.checked: $(CHIP)/3_place.odb scripts/check_floorplan.tcl flow/lrp_chip/settings.tcl
	$(call chip_stage,scripts/check_floorplan.tcl,3_place,3_place_check)
	touch $@

# The early sign-off reads the placed DEF: constraints in every mode and corner, without parasitics.
early-chip: $(CHIP)/3_place.def
	$(SIGNOFF) run signoff/lrp_chip.toml --early $(CHIP)/3_place.def

doc/images/lrp_chip_placed.png: $(CHIP)/3_place.odb flow/lrp_chip/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(CHIP)/3_place.def PICTURE=$@ LANES_LEF=$(CHIP_LANES_LEF) \
	  PICTURE_HIDDEN="Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1" PICTURE_SCALE=1.0 \
	  $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lrp_chip/picture.tcl

doc/images/lrp_chip.png: $(CHIP)/6_final.odb flow/lrp_chip/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_IN=$(CHIP)/6_final.def PICTURE=$@ LANES_LEF=$(CHIP_LANES_LEF) \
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
image-chip: doc/images/lrp_chip_placed.png doc/images/lrp_chip.png

# HAND-OFF
# The chip's GDS, abstract, netlist and nominal SPEF, its Liberty at three corners from the functional
# mode, its constraints written out for each mode, and the partition's own views beside them.
HANDOFF := build/handoff
CHIP_HANDOFF_CORNERS := slow typical fast
CHIP_MODES := func shift capture
chip_handoff = $(PNR_RUN) flow/lrp_chip/handoff.tcl 2>&1 | tee -a $(CHIP_LOGS)/handoff.log > /dev/null

$(HANDOFF)/lrp_chip/lrp_chip.lef: $(CHIP)/6_final.odb $(CHIP)/6_final.gds flow/lrp_chip/handoff.tcl $(CHIP_SDC)
	mkdir -p $(@D) $(CHIP_LOGS)
	rm -f $(CHIP_LOGS)/handoff.log
	for corner in $(CHIP_HANDOFF_CORNERS); do \
	  env FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(CHIP)/6_final FLOW_OUT=$(@D) FLOW_CORNER=$$corner SIGNOFF_MODE=func \
	    LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) HANDOFF_VIEWS=lib $(chip_handoff) || exit 1; \
	done
	for mode in $(CHIP_MODES); do \
	  env FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(CHIP)/6_final FLOW_OUT=$(@D) FLOW_CORNER=slow SIGNOFF_MODE=$$mode \
	    LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) HANDOFF_VIEWS=sdc $(chip_handoff) || exit 1; \
	done
	env FLOW_SDC=$(CHIP_SDC) FLOW_IN=$(CHIP)/6_final FLOW_OUT=$(@D) FLOW_CORNER=slow SIGNOFF_MODE=func \
	  LANES_LEF=$(CHIP_LANES_LEF) LANES_LIB=$(CHIP_LANES_LIB) HANDOFF_VIEWS=layout $(chip_handoff)
	cp $(CHIP)/6_final.gds $(@D)/lrp_chip.gds

$(HANDOFF)/lrp_lanes/lrp_lanes.lef: $(CHIP_LANES_VIEWS) build/lrp_lanes/6_final.gds build/lrp_lanes/5_route.v
	mkdir -p $(@D)
	cp $(CHIP_LANES_LEF) $(CHIP_LANES_LIBS) build/lrp_lanes/6_final.gds build/lrp_lanes/lrp_lanes.spef $(@D)/
	cp build/lrp_lanes/5_route.v $(@D)/lrp_lanes.v
	mv $(@D)/6_final.gds $(@D)/lrp_lanes.gds
	for mode in $(CHIP_MODES); do \
	  printf 'set SIGNOFF_MODE %s\n' $$mode | cat - $(LANES_SDC) > $(@D)/lrp_lanes_$$mode.sdc; \
	done

.PHONY: handoff signoff-chip
handoff: $(HANDOFF)/lrp_chip/lrp_chip.lef $(HANDOFF)/lrp_lanes/lrp_lanes.lef

# The partition is signed off first, then the chip.
signoff-chip: signoff-lanes $(CHIP)/1_synth.v $(CHIP)/6_final.def $(CHIP)/6_final.gds
	$(SIGNOFF) run signoff/lrp_chip.toml -j $(THREADS)
signoff: signoff-chip
