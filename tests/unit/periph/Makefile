ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/periph
HERE := $(ROOT)/tests/unit/periph
SEEDS ?= 1 2 3
export PDK_ROOT ?= /opt/pdk

# The four-state simulator's command line is kept with the other tool settings.
-include $(ROOT)/tools/tools.mk

BENCHES := ts_fifo spi reset_sync ingest result_port
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: all all-4state clean $(BENCHES) $(addsuffix -4state,$(BENCHES))

all: $(BENCHES)

all-4state: $(addsuffix -4state,$(BENCHES))

# File lists hold paths from the repository root.
$(BENCHES):
	cd $(ROOT) && verilator $(VERILATOR_FLAGS) --top-module $@_tb -f $(HERE)/$@.f --Mdir $(BUILD)/$@ -o $@_tb
	cd $(ROOT) && for seed in $(SEEDS); do \
	  $(BUILD)/$@/$@_tb +seed=$$seed > $(BUILD)/$@/seed_$$seed.log 2>&1; \
	  grep -q '^TEST PASS' $(BUILD)/$@/seed_$$seed.log || { echo "$@ seed $$seed failed"; exit 1; }; \
	done
	@echo "$@ passed for seeds $(SEEDS)"

$(addsuffix -4state,$(BENCHES)):
	@test -n '$(call sim4_run,x,y)' || { echo "no four-state simulator command in tools/tools.mk"; exit 1; }
	cd $(ROOT) && $(call sim4_run,$(HERE)/$(@:-4state=).f,$(@:-4state=)_tb)

clean:
	rm -rf $(BUILD)/ts_fifo $(BUILD)/spi $(BUILD)/reset_sync $(BUILD)/ingest $(BUILD)/result_port
