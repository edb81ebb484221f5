chip-antenna-1: the chip's GDS under a stricter antenna deck
============================================================

Sign-off's antenna check reads the router's own antenna check, and the kit's
antenna deck passes most nets into the partition's pins, since it counts a
driver that only a higher metal joins as protection. We ran a stricter copy of
the kit's deck on the chip's GDS, in which a net counts as protected only by a
diode of its own. The copy is made at run time from the kit's deck and is not
committed:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
       -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=lrp_chip.gds -rd topcell=lrp_chip -rd report=antenna.lyrdb

The GDS was that of commit 9992b87 (routed chip after the test-mode repair,
before the density fill, which adds no device and no connected metal). The run
took 16 min 35 s on one thread and wrote no marker:

.. code-block:: text

   Executing rule Ant.g
   Executing rule Ant.h
   Executing rule Ant.i
   antenna.lyrdb: 0 items

Not done: the deck was not run on a GDS with a known antenna fault, so this
record shows that the deck ran to its end, not that it would have flagged a
fault. It is not part of ``make checks``, because of its run time.
