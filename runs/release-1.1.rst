Release 1.1
===========

Release 1.1 is release 1.0 with the symmetric cost clamp, built as an ECO
on release 1.0's routed databases (``runs/eco-cost-clamp.rst``). It has had
three builds. The third, whose release run is the clean ``make signoff`` of
``e0b342e`` below, rebuilt release 1.0 and then the ECO, and every level of
both releases gave ``SIGNOFF PASS`` at the release bars. Every project check
of release 1.1 passed on the ECO's flat routed design. Release 1.1 is
therefore **signed off**; tag ``v1.1.2`` marks the last commit of its
records. The first and second builds' runs are summarized at the end.

Release run
-----------

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``e0b342e``
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` of the repository, with ``build/`` a
                  link to an empty folder
Started, ended    2026-12-22 05:21:07 and 06:32:00 UTC
Wall time         4,253 s (71 min), four threads for each tool run
Exit status       0
Hand-off          ``make handoff handoff-cases`` in the same clone, 105 s,
                  exit 0
CI                ``.ci/run`` at ``e0b342e`` on a fresh clone with an empty
                  home folder, 21 passed, 0 failed, 829 s
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   design figures: PASS, 25 figures met
   PASS  frozen       6 of 6 items passed, 61 s
   SIGNOFF PASS cvb_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   PASS  frozen       26 of 26 items passed, 101 s
   SIGNOFF PASS cvb_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat func slow: setup 36.9 ps (0 failing), hold 24.4 ps (0 failing), 0 nets without parasitics, routed, propagated clocks
   flat func fast: setup 167.0 ps (0 failing), hold 13.3 ps (0 failing), 0 nets without parasitics, routed, propagated clocks
   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top
   LATENCY 14 cycles: 12064 words
   scan shift: 16 chains shifted through every level
   RESET control outputs known from cycle 4, 0 unknown samples after cycle 4, 1 strips out
   design figures: PASS, 25 figures met

Release 1.0's three routed DEFs are byte for byte those of its own release
run (``fa0c75f``) and of the second build's run (``6a18c82``). The ECO's
tile and top DEFs are byte for byte those of the development build of
``aba5d7b`` to ``c35d330``, whose whole sign-off runs wrote the ECO's rows
of ``runs/signoff.csv``; the record check met every one. The patch script
wrote the same patch, and the committed pictures came out unchanged. Every
project check of both releases ran, and every bad input was refused.

Release 1.1 against its targets
-------------------------------

================================= =============== ============================
Target                            Required        Release 1.1, third build
================================= =============== ============================
whole sign-off, tile              SIGNOFF PASS    PASS, 30 checks
whole sign-off, top               SIGNOFF PASS    PASS, 31 checks
setup slack, function, SS         0 or more       tile +41.1, top +54.0 ps
hold slack, FF                    0 or more       tile +13.3, top +14.5 ps
port register skew                at most 44.45   tile 21.9, top 30.0 ps
static IR drop                    0.5%, 2.0%      tile 0.262%, top 1.84% VDD,
                                                  1.91% VSS
flat timing across the levels     0 or more       +36.9 ps setup, +13.3 ps hold
budgeted port slack against flat  within 25 ps    0 of 2,088 over, the most
                                                  optimistic 14.5 ps
left line read to bank write      16 cycles       14 cycles, all 12,064 words
scan chains                       16              16 shifted
control outputs after reset       from cycle 4    0 unknown samples
tile utilization                  58 +/- 2%       59.8%
ECO cells added, removed          128, 0          64, 0
ECO cells resized, moved          0, 0            0, 0
ECO nets rerouted                 418             213
top against release 1.0           frozen          26 of 26 items, every figure 0
coverage, design bench            90%             tile 100/100, top 99.2/99.1
mutants, design bench             85%, 70%        tile 93/90, top 97/95
ECO's aim: tile setup, flat setup +35, +30 ps     +41.1, +36.9 ps
================================= =============== ============================

The writer is release 1.0's, with its figures. The last row is the ECO's
own aim, not a limit.

Hand-off
--------

``build/handoff/`` holds 76 files and the manifest, 547 MB, and the first
line of ``manifest.sha256`` names the release. ``sources.txt`` names commit
``e0b342e`` and the ``SIGNOFF PASS`` of ``cvb_tile_eco``, ``cvb_writer`` and
``cvb_eco``. The tile and the top come from the ECO, the writer from release
1.0. Every written SDC times within 0.01 ps of the committed constraints,
every GDS and LEF matches its signed-off DEF, and the hand-off refused its
seven bad inputs, among them ``tests/cases/handoff_open_tool``, a report
whose only failing item is open as a fault of the sign-off command. Release
1.0's hand-off (``HANDOFF_RELEASE=1.0``) was not built again in this clone:
its routed DEFs are byte for byte those of the first build's run, whose
``build/handoff-1.0/`` held 76 files.

Not run or not checked
----------------------

- Every item that release 1.0's record lists as not run stays so
  (``runs/release-1.0.rst``).
- The ECO's own not-run items are listed in ``runs/eco-cost-clamp.rst``.

The earlier builds
------------------

The first build's release run was the clean ``make signoff
SIGNOFF_FLAGS=--release`` of ``3bc62bc`` (3,884 s, exit 2). Release 1.0
passed as in its own release run. ``cvb_tile_eco`` gave ``SIGNOFF PASS``
(30 checks) and ``cvb_eco`` failed on frozen alone, and the project checks
of release 1.1 passed but one: the tile's utilization of 60.2% missed 58
+/- 2%. Its ECO copied 273 gates and 15 inverters, removed 28 gates and
added 99 repair buffers and a slew buffer (388 cells, 1,107 nets rerouted);
its tile's setup slack was +41.1 ps and flat setup +36.1 ps. Its hand-offs
of release 1.1 and 1.0 (76 files each) were built at ``f1ceef1``, and CI
passed there (21 of 21, 745 s). The commit after the run that carries tag
``v1.1`` is ``8c7cc78``.

The second build's release run was the clean ``make signoff
SIGNOFF_FLAGS=--release`` of ``6a18c82`` (4,389 s, exit 2). Release 1.0
passed again, ``cvb_tile_eco`` gave ``SIGNOFF PASS`` (30 checks), every
project check of release 1.1 passed, and ``cvb_eco`` failed on frozen alone:
its start was release 1.0's DEF, which sign-off refused as "the final layout
itself", and the item stood in ``signoff/pending`` as a fault of the
sign-off command. Its patch read the saturated byte ahead of the cost
register (71 gates, 9 repair buffers, 80 cells added, 310 nets rerouted),
and its tile's setup slack was +21.7 ps and flat setup +15.3 ps. Its
hand-off of release 1.1 held 76 files, and CI passed at ``6a18c82`` (21 of
21, 923 s). The commit after the run that carries tag ``v1.1.1`` is
``0ca6853``.

The third build replaces both; their hand-offs should not be used.
