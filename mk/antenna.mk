# STRICT ANTENNA RULES
# The router's antenna check reads the partition as its abstract, which has no antenna values, and the
# kit's antenna deck counts a net as protected once any metal joins a diffusion to it, even one above
# the layer being etched. So both levels' GDS are also run through a copy of the kit's deck in which
# each metal layer counts only while the net has no diffusion through that layer. The copy is made at
# run time and never committed. A cumulative metal ratio up to ANTENNA_LIMIT may stand, against the
# kit's limit of 200. Every other marker, and one without a readable ratio, fails.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := $(CHECKS)/antenna
ANTENNA_DECK := $(ANTENNA_OUT)/antenna_strict.drc
ANTENNA_CHIP_GDS ?= $(CHIP)/6_final.gds
ANTENNA_LANES_GDS ?= $(LANES)/6_final.gds
ANTENNA_LIMIT ?= 220
ANTENNA_THREADS ?= $(THREADS)

# The three edits must all take, or the copy would be the kit's own deck under another name.
# kit deck, strict copy
antenna_deck = sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(1) > $(2).new && \
  if grep -q "put('has_diode', 0)" $(2).new && grep -q 'area(d) > 0.16 ? 0 : area(\#{var})' $(2).new && \
     grep -q '{ "d" => diode, var =>' $(2).new && grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(2).new; then \
    mv $(2).new $(2); \
  else \
    rm -f $(2).new; echo "FAIL antenna_strict: $(1) no longer takes the strict edits"; exit 1; \
  fi

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc mk/antenna.mk
	mkdir -p $(@D)
	$(call antenna_deck,$<,$@)

# level, GDS, top cell, output folder
antenna_check = mkdir -p $(4) && rm -f $(4)/$(1).lyrdb && \
  { test -s $(2) || { echo "FAIL antenna_strict $(1): no $(2)"; exit 1; }; } && \
  start=$$(date +%s) && \
  { $(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$(abspath $(4))/$(1).lyrdb \
      -rd threads=$(ANTENNA_THREADS) > $(4)/$(1).log 2>&1 || \
    { tail -5 $(4)/$(1).log; echo "FAIL antenna_strict $(1): the deck stopped (see $(4)/$(1).log)"; exit 1; }; } && \
  echo "antenna_strict $(1): $(2) in $$(( $$(date +%s) - start )) s" && \
  python3 scripts/check_antenna_strict.py --report $(4)/$(1).lyrdb --top $(3) --level $(1) --limit $(ANTENNA_LIMIT)

.PHONY: antenna-strict antenna-strict-chip antenna-strict-lanes
antenna-strict:
	status=0; \
	$(MAKE) -s antenna-strict-lanes || status=1; \
	$(MAKE) -s antenna-strict-chip || status=1; \
	exit $$status

antenna-strict-lanes: $(ANTENNA_DECK)
	$(call antenna_check,lrp_lanes,$(ANTENNA_LANES_GDS),lrp_lanes,$(ANTENNA_OUT)) 2>&1 | tee $(ANTENNA_OUT)/lrp_lanes_check.log

antenna-strict-chip: $(ANTENNA_DECK)
	$(call antenna_check,lrp_chip,$(ANTENNA_CHIP_GDS),lrp_chip,$(ANTENNA_OUT)) 2>&1 | tee $(ANTENNA_OUT)/lrp_chip_check.log

CHECK_TARGETS += antenna-strict

# Each metal revision's GDS, whose new wires may run into the partition's inputs as any chip wire can
.PHONY: $(addprefix antenna-strict-eco-,$(ECO_LAYOUT_NAMES))
$(addprefix antenna-strict-eco-,$(ECO_LAYOUT_NAMES)): antenna-strict-eco-%: $(ANTENNA_DECK)
	$(call antenna_check,eco_$*,$(ECO_LAYOUTS)/$*/6_final.gds,lrp_chip,$(ANTENNA_OUT)) 2>&1 | tee $(ANTENNA_OUT)/eco_$*_check.log

# A 400 um Metal2 wire on an inverter's input, driven through Metal3 only, which the kit's deck passes.
# The same report with every ratio set to 210 must pass, and fail again once the ratios are taken out.
# A kit deck whose diode flag reads otherwise must stop the strict copy.
ANTENNA_TESTS := $(CHECKS)/tests/antenna
ANTENNA_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
antenna_judge = python3 scripts/check_antenna_strict.py --report $(ANTENNA_TESTS)/$(1).lyrdb --top antenna_case \
  --level test --limit $(ANTENNA_LIMIT)

.PHONY: test-antenna-strict
test-checks: test-antenna-strict
test-antenna-strict: $(ANTENNA_DECK)
	mkdir -p $(ANTENNA_TESTS)
	$(KLAYOUT) -zz -r tests/cases/checks/antenna/long_wire.py -rd cells=$(ANTENNA_CELLS) \
	  -rd output=$(ANTENNA_TESTS)/long_wire.gds > $(ANTENNA_TESTS)/long_wire_gds.log 2>&1
	$(call expect_fail,$(call antenna_check,long_wire,$(ANTENNA_TESTS)/long_wire.gds,antenna_case,$(ANTENNA_TESTS)),antenna_strict_long_wire)
	sed -E 's/(\[#sum_m1_[a-z0-9]+\] float: )[0-9.e+-]+/\1210/' $(ANTENNA_TESTS)/long_wire.lyrdb > $(ANTENNA_TESTS)/within.lyrdb
	$(call antenna_judge,within) > $(CHECKS)/tests/antenna_strict_within.log
	echo "test antenna_strict_within: $$(grep '^PASS' $(CHECKS)/tests/antenna_strict_within.log)"
	sed '/\[#sum_m1_/d' $(ANTENNA_TESTS)/within.lyrdb > $(ANTENNA_TESTS)/no_ratio.lyrdb
	$(call expect_fail,$(call antenna_judge,no_ratio),antenna_strict_no_ratio)
	$(call expect_fail,$(call antenna_judge,missing),antenna_strict_missing_report)
	sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_TESTS)/changed_kit.drc
	$(call expect_fail,$(call antenna_deck,$(ANTENNA_TESTS)/changed_kit.drc,$(ANTENNA_TESTS)/changed_strict.drc),antenna_strict_changed_deck)
