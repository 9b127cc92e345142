Release 1.2
===========

Release 1.2 is release 1.1 with standard-cell leakage recovered by swapping
cells to higher threshold classes on release 1.1's routed databases
(``runs/leakage-recovery.rst``): LVT to RVT or HVT and RVT to HVT, HVT
being the kit's high-threshold class, which it names ``_ASAP7_75t_SRAM``.
Its release run is the clean ``make signoff SIGNOFF_FLAGS=--release`` of
``a28027b`` below, which rebuilt releases 1.0 and 1.1 and then release 1.2
from an empty build folder. Every level of the three releases gave ``SIGNOFF PASS`` at the release bars, the lock check included, and every project check of release 1.2 passed on its flat routed design. Release 1.2 is therefore **signed off**, and tag ``v1.2`` marks ``a28027b``.

Release run
-----------

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``a28027b``
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` of the repository beside the working
                  checkout, where sign-off finds the project's locked files,
                  with ``build/`` a link to an empty folder
Started, ended    2026-12-23 08:16:01 and 12:01:58 UTC
Wall time         13,557 s (226 min), four threads for each tool run
Exit status       0, with ``build/eco/failed.txt`` absent
Hand-off          ``make handoff HANDOFF_RELEASE=1.2`` in the same clone, 177 s, exit 0, 76 files, 551 MB; then ``make handoff-compare handoff-compare-cases`` at ``700bb58`` on the same build: LEFs equal to release 1.1's, GDS differing only on implants, at every level
CI                ``.ci/run`` at ``3dbdcb3`` on a fresh clone with an empty
                  home folder: 21 passed, 0 failed, 1,473 s beside the
                  development build; not run again after ``3dbdcb3``, whose later commits change records, the run table, ``runs/signoff.csv`` and the hand-off comparison only
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   design figures: PASS, 25 figures met
   SIGNOFF PASS cvb_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS cvb_eco: 31 passed; not applicable: antenna, rebuilt, faults
   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top
   design figures: PASS, 25 figures met
   SIGNOFF PASS cvb_tile_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS cvb_writer_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_lp: 31 passed; not applicable: antenna, rebuilt, faults
   flat func slow: setup 35.0 ps (0 failing), hold 25.0 ps (0 failing), 0 nets without parasitics, routed, propagated clocks
   flat func fast: setup 158.6 ps (0 failing), hold 14.0 ps (0 failing), 0 nets without parasitics, routed, propagated clocks
   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top
   LATENCY 14 cycles: 12064 words
   scan shift: 16 chains shifted through every level
   RESET control outputs known from cycle 4, 0 unknown samples after cycle 4, 1 strips out
   design figures: PASS, 25 figures met

The lock check ran and passed at all eight levels (2 or 3 items each),
and the record check compared each level's figures with
``runs/signoff.csv`` and passed. Release 1.2's sign-off figures: setup /
hold tile +35.146 / +14.018 ps, writer +45.884 / +15.505, top +52.686 /
+15.604; standard-cell leakage at TT 0.0056151, 0.0024877 and 0.0021238
mW, 48.2%, 43.7% and 48.1% of release 1.1's. The swap stages made 12,902,
17,755 and 8,768 swaps, as in the development build (stage times 1,711,
149 and 192 s). Releases 1.0 and 1.1 gave their earlier figures (flat
setup +36.2 and +36.9 ps). The endpoint margins, the leakage tables and
the threshold picture came out equal to the development build's, and
every bad case of the checks and records was refused.

Release 1.2 against its targets: ``README.rst``, section "Release 1.2",
and ``runs/leakage-recovery.rst``.

Earlier release run: the third attempt
--------------------------------------

The release run of ``146dec8`` (2026-12-22, 6,060 s) rebuilt releases 1.0
and 1.1 with ``SIGNOFF PASS`` at every level and every project check
passing, and gave ``SIGNOFF FAIL`` at release 1.2's three levels on the
leakage goal (54.7%, 58.4% and 60.5% of release 1.1's, LVT to RVT only)
and, at the top, on the levels check. The lock check was not applicable
there, since that clone stood outside the work folder where the locked
files lie.
