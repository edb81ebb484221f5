# SPARE CELLS
# Each level's final DEF against the spares of its placed database, their share of the placed cells and
# their reach, which are the release's targets. The list of spares goes into the level's build folder for
# the hand-off.
SPARE_SHARE ?= 1.5 3.0
SPARE_REACH ?= 100

# level, placed DEF, final DEF, further arguments
check_spares = python3 scripts/check_spares.py --level $(1) --placed $(2) --def $(3) --lef $(CHECK_LEFS) \
  --reach $(SPARE_REACH) --share $(SPARE_SHARE) $(4)

CHECK_TARGETS += check-spares

.PHONY: check-spares
check-spares:
	mkdir -p $(CHECKS)
	status=0; \
	$(call check_spares,lrp_lanes,$(LANES)/3_place.def,$(CHECK_LANES_DEF),--csv $(LANES)/spares.csv) \
	  || status=1; \
	$(call check_spares,lrp_lanes,$(LANES)/3_place.def,$(LANES)/6_fill.def) || status=1; \
	$(call check_spares,lrp_chip,$(CHIP)/4_cts.def,$(CHECK_CHIP_DEF),--csv $(CHIP)/spares.csv) \
	  || status=1; \
	exit $$status

# One spare moved by a site, one spare input moved to the next island's tie net (with the targets opened,
# so that only the wiring is judged), a missing DEF, the partition held to a higher share and a shorter
# reach, and the chip without its and-or spares
.PHONY: test-spares
test-checks: test-spares
test-spares:
	mkdir -p $(CHECKS)/tests
	awk '$$2 == "spare_000_nand" { $$7 += 480 } { print }' $(CHECK_LANES_DEF) > $(CHECKS)/tests/spare_moved.def
	$(call expect_fail,$(call check_spares,lrp_lanes,$(LANES)/3_place.def,$(CHECKS)/tests/spare_moved.def),spares_moved)
	sed -e 's/ ( spare_000_nand A )//' -e 's/^\( *- spare_001_low \)/\1( spare_000_nand A ) /' $(CHECK_CHIP_DEF) \
	  > $(CHECKS)/tests/spare_rewired.def
	$(call expect_fail,$(call check_spares,lrp_chip,$(CHIP)/4_cts.def,$(CHECKS)/tests/spare_rewired.def) \
	  --share 0 100 --reach 1000,spares_rewired)
	$(call expect_fail,$(call check_spares,lrp_chip,$(CHIP)/4_cts.def,$(CHECKS)/tests/missing.def),spares_missing_def)
	$(call expect_fail,$(call check_spares,lrp_lanes,$(LANES)/3_place.def,$(CHECK_LANES_DEF)) --share 2.0 3.0,spares_share_low)
	$(call expect_fail,$(call check_spares,lrp_lanes,$(LANES)/3_place.def,$(CHECK_LANES_DEF)) --reach 80,spares_reach_short)
	awk '$$1 == "-" && $$2 ~ /^spare_[0-9]+_and_or$$/ { skip = 1 } !skip { print } /;/ { skip = 0 }' $(CHECK_CHIP_DEF) \
	  > $(CHECKS)/tests/spare_no_and_or.def
	$(call expect_fail,$(call check_spares,lrp_chip,$(CHECKS)/tests/spare_no_and_or.def,$(CHECKS)/tests/spare_no_and_or.def),spares_kind_missing)

# SPARE MAPS
# Each level's final DEF drawn with its spare islands, a circle of the reach round each island and every
# logic cell that lies beyond it. The same distance rule as check-spares gives the count printed.
PYTHON_EXE ?= python3

# level, DEF, picture
spare_map = $(PYTHON_EXE) scripts/spare_map.py --level $(1) --def $(2) --lef $(CHECK_LEFS) --reach $(SPARE_REACH) \
  --output $(3)

.PHONY: spare-maps
spare-maps:
	$(call spare_map,lrp_chip,$(CHIP)/6_final.def,doc/images/$(CHIP_LEVEL)_spares.png)
	$(call spare_map,lrp_lanes,$(LANES)/6_final.def,doc/images/$(LANES_LEVEL)_spares.png)

# A missing DEF, and the partition with its spares renamed, so that it holds none
.PHONY: test-spare-maps
test-checks: test-spare-maps
test-spare-maps:
	mkdir -p $(CHECKS)/tests
	$(call expect_fail,$(call spare_map,lrp_chip,$(CHECKS)/tests/missing.def,$(CHECKS)/tests/spare_map.png),spare_map_missing_def)
	sed 's/^\( *- \)spare_/\1unused_/' $(CHECK_LANES_DEF) > $(CHECKS)/tests/no_spares.def
	$(call expect_fail,$(call spare_map,lrp_lanes,$(CHECKS)/tests/no_spares.def,$(CHECKS)/tests/spare_map.png),spare_map_no_spares)
