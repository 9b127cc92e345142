Release 1.1
===========

Release 1.1 is release 1.0 with the symmetric cost clamp, built as an ECO
on release 1.0's routed databases (``runs/eco-cost-clamp.rst``). It has had
two builds. The second, whose release run is the clean ``make signoff`` of
``6a18c82`` below, rebuilt release 1.0 and then the ECO. At the release bars
the ECO top's sign-off fails on its frozen check alone, which sign-off
cannot run on a layout equal to its start; that item stands in
``signoff/pending`` with a reason that starts with 'tool:'. Everything else
passed, every project check of release 1.1 included. Release 1.1 is
therefore **not signed off**. The first build's run (``3bc62bc``) is
summarized at the end.

Release run
-----------

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``6a18c82``
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` of the repository, with ``build/`` a
                  link to an empty folder
Ended             2026-12-22 03:24:30 UTC
Wall time         4,389 s (73 min), four threads for each tool run
Exit status       2, from the open frozen item of ``cvb_eco``, after every step ran
Hand-off          ``make handoff handoff-cases`` in the same clone, 124 s,
                  exit 0
CI                ``.ci/run`` at ``6a18c82`` on a fresh clone with an empty
                  home folder, 21 passed, 0 failed, 923 s
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   design figures: PASS, 25 figures met
   SIGNOFF PASS cvb_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF FAIL cvb_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   ERROR frozen       0 of 1 items passed, 12 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   the ECO top's layout equals release 1.0's
   design figures: PASS, 25 figures met

Release 1.0's three routed DEFs are byte for byte those of its own release
run (``fa0c75f``) and of the first build's run (``3bc62bc``). The ECO's tile
and top DEFs are byte for byte those of the development build of
``bb211ff`` and ``6a18c82``, so every recorded figure was met within the
record check's 2%. Every project check of both releases ran, and every bad
input was refused. The wall time was 8 minutes longer than the first
build's run; the cause was not looked into.

Release 1.1 against its targets
-------------------------------

================================= =============== ============================
Target                            Required        Release 1.1, second build
================================= =============== ============================
whole sign-off, tile              SIGNOFF PASS    PASS, 30 checks
whole sign-off, top               SIGNOFF PASS    FAIL on frozen alone (tool),
                                                  30 checks passed
setup slack, function, SS         0 or more       tile +21.7, top +54.0 ps
hold slack, FF                    0 or more       tile +13.3, top +14.5 ps
port register skew                at most 44.45   tile 21.8, top 30.0 ps
static IR drop                    0.5%, 2.0%      tile 0.263%, top 1.84% VDD,
                                                  1.91% VSS
flat timing across the levels     0 or more       +15.3 ps setup, +13.3 ps hold
budgeted port slack against flat  within 25 ps    0 of 2,088 over, the most
                                                  optimistic 15.8 ps
left line read to bank write      16 cycles       14 cycles, all 12,064 words
scan chains                       16              16 shifted
control outputs after reset       from cycle 4    0 unknown samples
tile utilization                  58 +/- 2%       59.8%
ECO cells added, removed          142, 0          80, 0
ECO cells resized, moved          0, 0            0, 0
ECO nets rerouted                 398             310
coverage, design bench            90%             tile 100/100, top 99.2/99.1
mutants, design bench             85%, 70%        tile 97/90, top 93/95
top's layout against release 1.0  equal           equal byte for byte
================================= =============== ============================

The writer is release 1.0's, with its figures.

Hand-off
--------

``build/handoff/`` holds 76 files and the manifest, 547 MB, and the first
line of ``manifest.sha256`` names the release. ``sources.txt`` names commit
``6a18c82`` and the open frozen item of ``cvb_eco``. The tile and the top
come from the ECO, the writer from release 1.0. Every written SDC times
within 0.01 ps of the committed constraints, every GDS and LEF matches its
signed-off DEF, and the hand-off refused its seven bad inputs. Release
1.0's hand-off (``HANDOFF_RELEASE=1.0``) was not built again in this clone:
its routed DEFs are byte for byte those of the first build's run, whose
``build/handoff-1.0/`` held 76 files.

Not run or not checked
----------------------

- The ECO top's frozen check did not run, as above. The byte comparison of
  its DEF with release 1.0's stands in.
- Every item that release 1.0's record lists as not run stays so
  (``runs/release-1.0.rst``).

The first build
---------------

The first build's release run was the clean ``make signoff
SIGNOFF_FLAGS=--release`` of ``3bc62bc`` (3,884 s, exit 2). Release 1.0
passed as in its own release run. ``cvb_tile_eco`` gave ``SIGNOFF PASS``
(30 checks) and ``cvb_eco`` failed on frozen alone, as now, and the project
checks of release 1.1 passed but one: the tile's utilization of 60.2%
missed 58 +/- 2%. Its ECO copied 273 gates and 15 inverters, removed 28
gates and added 99 repair buffers and a slew buffer (388 cells, 1,107 nets
rerouted); its tile's setup slack was +41.1 ps and flat setup +36.1 ps. Its
hand-offs of release 1.1 and 1.0 (76 files each) were built at ``f1ceef1``,
and CI passed there (21 of 21, 745 s). The commit after the run that carries
tag ``v1.1`` is ``8c7cc78``. The second build replaces it; its hand-off
should not be used.
