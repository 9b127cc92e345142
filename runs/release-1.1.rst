Release 1.1
===========

Release 1.1 is release 1.0 with the symmetric cost clamp, built as an ECO
on release 1.0's routed databases (``runs/eco-cost-clamp.rst``). Its
release run is the clean ``make signoff`` of ``3bc62bc`` below, which
rebuilt release 1.0 and then the ECO. Release 1.1 is **not signed off**:
at the release bars the ECO top's sign-off fails on its frozen check alone,
which sign-off cannot run on a layout equal to its start, and the project's
design figures miss the tile's utilization window by 0.2 points. Both stand
in ``signoff/pending``. Everything else passed.

Release run
-----------

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``3bc62bc``
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` of the repository, with ``build/`` a
                  link to an empty folder
Ended             2026-12-22 00:53:37 UTC
Wall time         3,884 s (65 min), four threads for each tool run
Exit status       2, from the two open items above, after every step ran
Hand-off          ``make handoff handoff-cases`` at ``f1ceef1`` in the same
                  clone, 93 s, exit 0, and with ``HANDOFF_RELEASE=1.0``, 99 s,
                  exit 0
CI                ``.ci/run`` at ``f1ceef1`` on a fresh clone with an empty
                  home folder, 21 passed, 0 failed, 745 s
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   design figures: PASS, 25 figures met
   SIGNOFF PASS cvb_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF FAIL cvb_eco (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   the ECO top's layout equals release 1.0's
   design figures: FAIL, 1 of 25 missed: utilization, cvb_tile (sign-off)

Release 1.0's three routed DEFs are byte for byte those of its own release
run (``fa0c75f``), and the ECO's tile and top DEFs are those of the
development build of ``ab88eb9``, so every recorded figure was met within
the record check's 2%. Every project check of both releases ran, and every
bad input was refused.

Release 1.1 against its targets
-------------------------------

================================= =============== ============================
Target                            Required        Release 1.1
================================= =============== ============================
whole sign-off, tile              SIGNOFF PASS    PASS, 30 checks
whole sign-off, top               SIGNOFF PASS    FAIL on frozen alone (tool),
                                                  30 checks passed
setup slack, function, SS         0 or more       tile +41.1, top +54.0 ps
hold slack, FF                    0 or more       tile +13.3, top +14.5 ps
port register skew                at most 44.45   tile 22.1, top 30.0 ps
static IR drop                    0.5%, 2.0%      tile 0.262%, top 1.84% VDD,
                                                  1.91% VSS
flat timing across the levels     0 or more       +36.1 ps setup, +13.3 ps hold
budgeted port slack against flat  within 25 ps    0 of 2,088 over, the most
                                                  optimistic 15.2 ps
left line read to bank write      16 cycles       14 cycles, all 12,064 words
scan chains                       16              16 shifted
control outputs after reset       from cycle 4    0 unknown samples
tile utilization                  58 +/- 2%       60.2% (missed, open)
ECO cells added, removed          576, 28         388, 28
ECO cells resized, moved          0, 0            0, 0
ECO nets rerouted                 1,776           1,107
coverage, design bench            90%             tile 100/100, top 99.2/99.1
mutants, design bench             85%, 70%        tile 93/90, top 97/95
top's layout against release 1.0  equal           equal byte for byte
================================= =============== ============================

The writer is release 1.0's, with its figures.

Hand-off
--------

``build/handoff/`` holds 76 files, 551 MB, and the first line of
``manifest.sha256`` names the release. ``sources.txt`` names the open
frozen item of ``cvb_eco``. The tile and the top come from the ECO, the
writer from release 1.0. Every written SDC times within 0.01 ps of the
committed constraints, every GDS and LEF matches its signed-off DEF, and
the hand-off refused its seven bad inputs. ``build/handoff-1.0/`` holds
release 1.0's 76 files.

Two faults of the project stopped the hand-off of release 1.1 after the run
and were fixed before it was built:

- ``make eco`` did not write the ECO top's own views. ``views-eco-cvb`` now
  does (``fa0a430``). Its LEF equals release 1.0's.
- The hand-off took only levels whose sign-off passed. It now also takes a
  level whose only failing items stand open as faults of the sign-off
  command, names them in ``sources.txt``, and refuses any other failing item
  (``f1ceef1``, ``tests/cases/handoff_open_not_tool``).

Not run or not checked
----------------------

- The ECO top's frozen check did not run, as above. The byte comparison of
  its DEF with release 1.0's stands in.
- The tile's utilization after the ECO is 60.2% against 58 +/- 2%. A
  smaller patch that reuses release 1.0's saturated outputs (about five
  gates a unit, ``d0 | d7 & ~(d6 | ... | d1)`` of the old cost inputs) was
  not built, because the ECO copies the resynthesized cones. Over the cone
  script's 131,072 vectors its function equalled the new ``cost[0]`` of all
  16 units. The cost inputs it would extend have 57 to 68 ps of setup slack
  in the ECO tile (flow timing).
- Every item that release 1.0's record lists as not run stays so
  (``runs/release-1.0.rst``).
- After the run, the ECO stage lost one unused variable and the cone script
  its opening docstring. ``make eco-cvb_tile`` then gave the same DEF as the
  release run, and the cone script the same patch.
