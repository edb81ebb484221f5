# SPARE CELLS
# Each level's final DEF against the spares of its placed database. The reach is the level's own setting,
# and the list of spares goes into the level's build folder for the hand-off.
spare_reach = $(shell awk '/^set spare_reach / {print $$3}' flow/$(1)/settings.tcl)

# level, placed DEF, final DEF, further arguments
check_spares = python3 scripts/check_spares.py --level $(1) --placed $(2) --def $(3) --lef $(CHECK_LEFS) \
  --reach $(call spare_reach,$(1)) $(4)

CHECK_TARGETS += check-spares

.PHONY: check-spares
check-spares:
	mkdir -p $(CHECKS)
	status=0; \
	$(call check_spares,lrp_lanes,build/lrp_lanes/3_place.def,$(CHECK_LANES_DEF),--csv build/lrp_lanes/spares.csv) \
	  || status=1; \
	$(call check_spares,lrp_lanes,build/lrp_lanes/3_place.def,build/lrp_lanes/6_fill.def) || status=1; \
	$(call check_spares,lrp_chip,build/lrp_chip/3_place.def,$(CHECK_CHIP_DEF),--csv build/lrp_chip/spares.csv) \
	  || status=1; \
	exit $$status

# One spare moved by a site, one spare input moved to the next island's tie net, and a missing DEF
.PHONY: test-spares
test-checks: test-spares
test-spares:
	mkdir -p $(CHECKS)/tests
	awk '$$2 == "spare_000_nand" { $$7 += 480 } { print }' $(CHECK_LANES_DEF) > $(CHECKS)/tests/spare_moved.def
	$(call expect_fail,$(call check_spares,lrp_lanes,build/lrp_lanes/3_place.def,$(CHECKS)/tests/spare_moved.def),spares_moved)
	sed -e 's/ ( spare_000_nand A )//' -e 's/^\( *- spare_001_low \)/\1( spare_000_nand A ) /' $(CHECK_CHIP_DEF) \
	  > $(CHECKS)/tests/spare_rewired.def
	$(call expect_fail,$(call check_spares,lrp_chip,build/lrp_chip/3_place.def,$(CHECKS)/tests/spare_rewired.def),spares_rewired)
	$(call expect_fail,$(call check_spares,lrp_chip,build/lrp_chip/3_place.def,$(CHECKS)/tests/missing.def),spares_missing_def)
