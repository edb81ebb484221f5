ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/engine
PDK_ROOT ?= /opt/pdk
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
HERE := $(ROOT)/tests/unit/engine
LANES ?= 16

# SIM_RUN, the four-state simulator's command, comes from the tool settings.
-include $(ROOT)/tools/tools.mk

LANES_RTL := $(addprefix $(ROOT)/rtl/,lrp_lanes.v lrp_lane.v lrp_clock_gate.v lrp_metal_bit.v)
ENGINE_RTL := $(addprefix $(ROOT)/rtl/,lrp_engine.v lrp_sequencer.v lrp_phase_gen.v \
  lrp_table_loader.v lrp_weight_arbiter.v lrp_peak_finder.v lrp_refine.v lrp_drain.v \
  lrp_sram_ts.v lrp_sram_score.v lrp_sram_weight.v)
SRAM_RTL := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_256x16_c2_bm_bist.v)

.PHONY: all lanes ports engine lanes-4state engine-4state clean

all: lanes ports engine

$(BUILD):
	mkdir -p $@

$(BUILD)/lanes.f: | $(BUILD)
	printf '%s\n' $(HERE)/cell_models.v $(LANES_RTL) $(HERE)/lanes_tb.sv > $@

$(BUILD)/engine.f: | $(BUILD)
	printf '%s\n' +define+FUNCTIONAL $(HERE)/cell_models.v $(SRAM_RTL) $(LANES_RTL) $(ENGINE_RTL) \
	  $(HERE)/engine_tb.sv > $@

# LANE PARTITION
lanes: $(BUILD)/lanes.f
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$(LANES) \
	  --top-module lanes_tb -f $< --Mdir $(BUILD)/lanes_$(LANES) -o lanes_tb
	$(BUILD)/lanes_$(LANES)/lanes_tb

lanes-4state: $(BUILD)/lanes.f
	$(SIM_RUN) -f $< --top lanes_tb

# LANE PARTITION AT ITS DEFAULT SIZE, SCORES READ AT ITS PORTS
$(BUILD)/ports.f: | $(BUILD)
	printf '%s\n' $(HERE)/cell_models.v $(LANES_RTL) $(HERE)/lanes_ports_tb.sv > $@

ports: $(BUILD)/ports.f
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lanes_ports_tb -f $< --Mdir $(BUILD)/ports -o lanes_ports_tb
	$(BUILD)/ports/lanes_ports_tb $(PLUSARGS)

# ENGINE WITH LANES AND SRAM MODELS
SUITE ?= mixed
SEED ?= 1
PLUSARGS ?=
VECTORS := $(BUILD)/vectors_$(SUITE)_$(LANES)_$(SEED)

$(VECTORS)/expect.hex: make_vectors.py $(ROOT)/model/lrp_model.py
	python3 make_vectors.py $(VECTORS) $(SUITE) $(LANES) $(SEED)

engine: $(BUILD)/engine.f $(VECTORS)/expect.hex
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$(LANES) \
	  --top-module engine_tb -f $< --Mdir $(BUILD)/engine_$(LANES) -o engine_tb
	$(BUILD)/engine_$(LANES)/engine_tb +vectors=$(VECTORS) $(PLUSARGS)

engine-4state: $(BUILD)/engine.f $(VECTORS)/expect.hex
	$(SIM_RUN) -f $< --top engine_tb +vectors=$(VECTORS) $(PLUSARGS)

clean:
	rm -rf $(BUILD)
