ECO: symmetric cost clamp
=========================

Release 1.1 clamps a cost to -127 .. 127 instead of -128 .. 127, so that
negating a cost never overflows a signed byte. The change is an ECO on
release 1.0's routed databases. Release 1.0's sources, constraints and flow
scripts stay as they are, and ``make`` still rebuilds release 1.0 from them.
``make eco`` applies ``eco/cost-clamp.patch`` to a copy of the sources under
``build/eco/source``, synthesizes the patched tile, changes release 1.0's
routed tile by script, and reports and merges the top again with the new
tile. Figures below are from the runs of ``ab88eb9`` to ``e491e07`` on the
release 1.0 build, unless a row names another run.

The patch
---------

============================ =================================================
File                         Change
============================ =================================================
``rtl/cvb_tile_unit.sv``     ``rounded < -127`` gives ``8'h81`` (was
                             ``rounded < -128`` gives ``8'h80``)
``tb/cvb_model_pkg.sv``      the reference model clamps to -127 .. 127
``tb/cvb_tb.sv``             a run may name several tests; the new ``clamp``
                             test; a record of the output beats
``designs/cvb_tile.json``,   ``+test=clamp +seed=1`` added, and ``reset``
``designs/cvb.json``         and ``stall_reset`` run as one run, since
                             sign-off takes at most 12 bench runs
============================ =================================================

The ``clamp`` test sends four strips of one row, each with its own scale and
shift, whose group sums give ``Q`` = 127, 128, -127, -128, -129, the halves
-126.5 and -127.5, and values far beyond both ends (down to -8.3 million),
at shift 0 and at shifts 1 and 8 with rounding. All 45,056 costs are
compared with the model and with the expected bytes typed into the test, in
the interface manual's output order. 7,744 of them are ``8'h7f`` and 13,824
are ``8'h81``. With release 1.0's RTL and model together the model check
passes and the by-value check fails (``sum -128 ... cost 80, expected 81``).

The cones
---------

Only bit 0 of each unit's cost register changes its function: ``8'h81`` and
``8'h80`` differ there alone. ``scripts/eco_cones.py`` finds this without
being told. It simulates the routed tile and the resynthesized tile from the
same register states and inputs, 131,072 vectors a net, drawn per bus as
uniform words, small signed words and the values around each power of two,
so that a sum of exactly -128 at a matching shift is met. A register whose
next state differs in any vector is changed. Each changed register's fan-in
cone is then copied from the resynthesized netlist back to the nets that the
routed netlist already has with the same function, the one driven nearest to
the register being taken. Equivalence at sign-off proves the result.

===================================== =========
Item                                  Count
===================================== =========
changed registers                     16 of 2,936 (``g_unit[*].u_unit.cost[0]``)
gates copied from the new netlist     273
inverters for nets found inverted     15
cut points on release 1.0's nets      550
dead gates removed                    28
nets touched by the patch             888
===================================== =========

The copied gates are AND and OR gates of three to five inputs and AO/OA
gates (AO32x1 43, AND4x1 35, AND5x1 30, AND3x1 24, AO21x1 24, OR3x1 22,
INVx1 21 and 71 others). They rebuild the new low-end compare from the
shifter's outputs, because no net of release 1.0 holds ``rounded < -127``.
The dead gates are the old compare's own gates (AO21x1 8, AO32x1 8, INVx1 5,
AND3x1 4, XOR2x2 2, AO221x1 1).

The ECO stage
-------------

``flow/scripts/eco_tile.tcl`` runs as flow variant ``eco`` on a copy of
release 1.0's ``6_final.odb``. It removes the fill, applies the patch,
places the new gates at the mean of their neighbours and legalizes them with
every other cell locked, destroys the wires of the touched nets, routes
globally and in detail, repairs on extracted wires with every release 1.0
cell held in size and place, fills and writes ``6_1_fill.odb``. The flow's
own final report and GDS merge follow. The database before repair is kept as
``6_0_routed.odb``.

Five runs decided the stage (flow timing, function mode):

1. The first patch took the first of several equal nets and had no repair.
   Setup fell to -91.4 ps on unchanged registers: the copied gates hung
   seven and eight more loads on the tile-wide shift decode (``_04076_``,
   ``_04185_``).
2. With the least loaded equal net and the repair after routing, setup came
   to +16.3 ps, but the repair padded 250 endpoints that the ECO had not
   touched with 217 hold buffers.
3. With the repair's hold margin just under zero, since release 1.0's hold
   stands as signed off, setup came to +36.5 ps with no hold buffer.
4. With the equal net driven nearest to the register, 2 um counted for each
   load it has, setup came to +34.9 ps, and sign-off's frozen check found 93
   cells of release 1.0 moved by the repair's legalization.
5. The run kept also holds every release 1.0 cell locked until the fill is
   placed: +35.0 ps and +13.5 ps, 388 cells added (288 of the patch, 99
   repair buffers, one slew buffer), none of release 1.0 resized or moved.
   Before its repair the routed patch missed setup by 388 ps, because 65
   copied gates read the true polarity of ``shift[0]``, which one INVx1
   (``_22892_``) drives in release 1.0. The repair split that net and
   others with buffers.

The incremental global route warned that the routes already in memory
overflow their gcell edges by 23 to 24 tracks, which is how the global grid
reads the detailed wires of release 1.0's routed tile. The detailed route
ended with no marker, and sign-off's routing check passed.

Frozen
------

The tile's configuration keeps ports, pins, pin order, outline, clock tree
and placement of release 1.0's ``6_final.def``, with the 28 dead gates under
``except``. The bounds follow from the patch's size (288 gates, 28 dead, 888
nets touched): one repair buffer for each patch gate, no release 1.0 cell
resized or moved, and one neighbour rerouted for each net routed again.

=============== ======== =========
Figure          Bound    Measured
=============== ======== =========
cells_added     576      388
cells_removed   28       28
cells_resized   0        0
cells_moved     0        0
nets_rerouted   1,776    1,107
=============== ======== =========

The top is neither placed nor routed again. Its filled database of release
1.0 is reported again against the ECO tile's views, and its GDS is merged
with the ECO tile's GDS. Its DEF equals release 1.0's byte for byte. Sign-off
refuses a frozen start whose content equals the final layout ("frozen.start
is the final layout itself"), so the top's frozen check stays open in
``signoff/pending`` with a reason that starts with 'tool:', and
``make check-eco-top-frozen`` compares the two layouts in its place. It was
seen to refuse a layout with one cell moved by one site
(``tests/cases/eco_top_moved_cell.sed``).

Before and after
----------------

Tile figures are from the whole sign-off of ``cvb_tile`` in the release run
of ``fa0c75f`` and of ``cvb_tile_eco`` at ``ab88eb9``.

================================ ============ ============
Figure                           Release 1.0  ECO
================================ ============ ============
setup slack, function, SS        +41.1 ps     +41.1 ps
hold slack, function, FF         +13.3 ps     +13.3 ps
setup slack, function, TT        +138.0 ps    +138.3 ps
port skew                        21.7 ps      22.1 ps
clock skew                       27.4 ps      27.6 ps
placed cells                     22,182       22,542
cell area                        3,225.6 um2  3,258.1 um2
utilization                      59.7%        60.2%
wire length                      97,604 um    102,028 um
power, workload                  7.31 mW      7.36 mW
IR drop                          0.262%       0.262%
DRC, router markers              0, 0         0, 0
================================ ============ ============

The top's whole sign-off with the ECO tile's views and GDS differs from
release 1.0's only where the tile does. Function-mode slacks are unchanged
at every corner (setup +54.0 ps, hold +14.5 ps), shift-mode setup moves by
less than 0.4 ps, workload power rises from 187.26 to 187.45 mW (four tiles
at 7.36 mW), and the IR-drop figures stay as they were (1.84% VDD, 1.91%
VSS). The cells of all levels count 97,784, 60 more than release 1.0's
synthesized 97,724 (15 in each tile's patched netlist).

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS cvb_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN cvb_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       7 of 7 items passed
   PASS  equiv        5 of 5 items passed
           pass registers: 2936 of 2936 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed

The fault ``clamp_gives_0x80`` plants release 1.0's low value, ``8'h80``, in
the patched tile, and the clamp test fails on it (``cost 80, expected 81``).
The tile's design bench reached 100% of lines and branches and caught 28 of
30 mutants and 18 of 20 control mutants; the survivors are release 1.0's
(``runs/mutants.rst``).

Not run or not checked
----------------------

- The cut points rest on simulation, which could take two nets for equal
  that differ in a rare case. Sign-off's equivalence check proved every
  register's next state, so none did here.
- The top's frozen check cannot run, as above.
- ``tests/cases/cost_example_1.txt`` holds release 1.0's costs (``-128``)
  and is not patched. No check reads it.
