released-identity-2: release 1.5's layouts after the derivative's fixes
=======================================================================

The clock tree script gained a step for the derivative's RES pad registers (derivative-res-skew-1),
behind a setting that is off for the released chip, and the checks and pad tables learned the
derivative's files. We repeated released-identity-1 on commit 2c6db9d: a clean clone, ``build/`` on
an empty folder, ``make THREADS=8 gds-lanes gds-chip eco-metal_revision_1 eco-metal_revision_2``. It
took 4 min 58 s and ended with exit 0.

Every file of released-identity-1's table came out equal to release-8's again: the final DEFs of
both levels (6e2d4f78 for the chip, 510264b9 for the partition), the ECO'd DEFs of metal revisions 1
and 2 (73980786, 59c075a4) and the four synthesized netlists.
