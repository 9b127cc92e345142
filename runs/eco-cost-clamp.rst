ECO: symmetric cost clamp
=========================

Release 1.1 clamps a cost to -127 .. 127 instead of -128 .. 127, so that
negating a cost never overflows a signed byte. The change is an ECO on
release 1.0's routed databases. Release 1.0's sources, constraints and flow
scripts stay as they are, and ``make`` still rebuilds release 1.0 from them.
``make eco`` applies ``eco/cost-clamp.patch`` to a copy of the sources under
``build/eco/source``, synthesizes the patched tile, changes release 1.0's
routed tile by script, and reports and merges the top again with the new
tile.

Release 1.1 has had two builds. The first (``3bc62bc``, tag ``v1.1``)
copied cones of 288 gates and left the tile at 60.2% utilization; it is
described under "The first build" below. The second, from ``bb211ff`` on,
writes the patched RTL so that the cones read release 1.0's saturated byte,
and copies 71 gates. Figures below are from the second build: the
development runs of ``bb211ff`` and ``6a18c82`` on the release 1.0 build,
which the release run of ``6a18c82`` repeated (``runs/release-1.1.rst``),
unless a row names another run.

The patch
---------

============================ =================================================
File                         Change
============================ =================================================
``rtl/cvb_tile_unit.sv``     the byte saturated to -128 .. 127, as release 1.0
                             loads it, is kept as a net (``saturated``), and
                             the cost register loads ``8'h81`` where it is
                             ``8'h80``: bit 0 becomes ``saturated[0] |
                             (saturated == 8'h80)``, bits 7 to 1 stay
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

The RTL is written for the ECO. Written as one clamp (``rounded < -127``
gives ``8'h81``), synthesis builds the new low-end compare from the
shifter's outputs, and no net of release 1.0 holds it (the first build).
Written as a change of the saturated byte without ``keep``, the byte is no
net of the resynthesized tile, and the patch was 429 gates, with the cone
script both before and after ``d250c3e``. With the byte kept, the script
before ``d250c3e`` gave 236. With the byte kept and the script's first fault
below fixed, each new ``cost[0]`` reads the saturated byte, which release
1.0's routed tile holds as the data nets of its cost registers, and the
patch is 71 gates.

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
gates copied from the new netlist     52
inverters for nets found inverted     19
patch gates in all                    71
cut points on release 1.0's nets      128
dead gates removed                    0
nets touched by the patch             199
===================================== =========

The copied gates are OR3x1 16, OR4x1 14, OAI21x1 12, NOR2x1 4, AO21x1 2,
AO32x1 2 and INVx1 2: per unit three or four gates that compare the
saturated byte with ``8'h80`` and OR in bit 0. The 19 inverters give
complements of saturated bits, bit 0 and bit 6, that release 1.0 holds in
one polarity only.
The old data net of each ``cost[0]`` stays and drives the new cone, so no
gate of release 1.0 dies.

Two faults of the cone script were found on the way and fixed in
``d250c3e``. It left a changed register's old data net out of the nets that
a cone may end on, so the new cone was copied down to the shifter (the
trial of 236 gates above). And it took a net that only an added inverter reads for
dead: with the first fault fixed it would have removed 32 gates that drive
such nets, leaving the inverters undriven. Sign-off's equivalence check
would have failed on that; the cone script's report showed it before any
layout was made.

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

In the second build the routed patch missed setup by 7.0 ps on five
``cost[0]`` endpoints before its repair (8.1 ps in all): each new cone adds
an OR4, an inverter and an AO32 or OAI21, about 80 ps, behind the saturated
byte. The repair added 9 buffers and met the flow's 10 ps setup margin
(+10.5 ps), with no hold buffer. The detailed route ended with no marker.
The whole stage took 15 s.

The first build
---------------

The first build (``ab88eb9`` to ``3bc62bc``) wrote the clamp as one
compare. Its cones were 273 copied gates and 15 inverters with 550 cut
points, and 28 gates of the old compare died. Five runs decided the stage
(flow timing, function mode):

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

All of this, the nearest-net choice, the hold margin and the locked cells,
stays in the second build's stage. The first build's tile stood at 60.2%
utilization against the design figures' 58 +/- 2%, which its release run
listed as open.

Frozen
------

The tile's configuration keeps ports, pins, pin order, outline, clock tree
and placement of release 1.0's ``6_final.def``; no gate is removed, so
nothing stands under ``except``. The bounds follow from the patch's size (71
gates, no dead gate, 199 nets touched): one repair buffer for each patch
gate, no release 1.0 cell resized or moved, and one neighbour rerouted for
each net routed again.

=============== ========= ======== =============================
Figure          Bound     Measured First build (bound, measured)
=============== ========= ======== =============================
cells_added     142       80       576, 388
cells_removed   0         0        28, 28
cells_resized   0         0        0, 0
cells_moved     0         0        0, 0
nets_rerouted   398       310      1,776, 1,107
=============== ========= ======== =============================

Sign-off counts 80 cells added: the 71 of the patch and 9 repair buffers.

The top is neither placed nor routed again. Its filled database of release
1.0 is reported again against the ECO tile's views, and its GDS is merged
with the ECO tile's GDS. Its DEF equals release 1.0's byte for byte. Sign-off
refuses a frozen start whose content equals the final layout ("frozen.start
is the final layout itself"), so the top's frozen check stays open in
``signoff/pending`` with a reason that starts with 'tool:', and
``make check-eco-top-frozen`` compares the two layouts in its place. It was
seen to refuse a layout with one cell moved by one site
(``tests/cases/eco_top_moved_cell.sed``). With sign-off 1.6d the check was
tried again on the second build (``--only frozen``) and refused the same
way.

Before and after
----------------

Tile figures are from the whole sign-off of ``cvb_tile`` in the release run
of ``fa0c75f``, of ``cvb_tile_eco`` at ``ab88eb9`` (first build) and at
``bb211ff`` (second build, recorded).

================================ ============ ============ ============
Figure                           Release 1.0  First build  Second build
================================ ============ ============ ============
setup slack, function, SS        +41.1 ps     +41.1 ps     +21.7 ps
hold slack, function, FF         +13.3 ps     +13.3 ps     +13.3 ps
setup slack, function, TT        +138.0 ps    +138.3 ps    +137.9 ps
port skew                        21.7 ps      22.1 ps      21.8 ps
clock skew                       27.4 ps      27.6 ps      27.6 ps
placed cells                     22,182       22,542       22,262
cell area                        3,225.6 um2  3,258.1 um2  3,232.5 um2
utilization                      59.7%        60.2%        59.8%
wire length                      97,604 um    102,028 um   97,847 um
power, workload                  7.31 mW      7.36 mW      7.31 mW
IR drop                          0.262%       0.262%       0.263%
DRC, router markers              0, 0         0, 0         0, 0
================================ ============ ============ ============

The second build's worst setup path is now a new cone: ``shift[3]`` to
``g_unit[7].u_unit.cost[0]`` at the slow corner, +21.7 ps. Flat timing
across the levels, which times the tiles inside the top, gives +15.3 ps
setup and +13.3 ps hold (``make check-flat-timing`` on the second build;
first build +36.1 and +13.3 ps).

The top's whole sign-off with the second build's views and GDS differs from
release 1.0's only where the tile does. Function-mode slacks are unchanged
at every corner (setup +54.0 ps, hold +14.5 ps). The minimum-period check
at a tile's clock pin, which reads the tile view's own worst path, falls
from +36.5 to +10.3 ps at the slow corner. Workload power is 187.28 mW
(release 1.0 187.26, first build 187.45), and the IR-drop figures stay as
they were (1.84% VDD, 1.91% VSS).

Sign-off
--------

Development runs of the second build, ``bb211ff`` and ``6a18c82``:

.. code-block:: none

   SIGNOFF PASS cvb_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF OPEN cvb_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       6 of 6 items passed
   PASS  equiv        5 of 5 items passed
           pass registers: 2936 of 2936 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed

The fault ``clamp_gives_0x80`` (``tests/cases/clamp_gives_0x80.sed``) makes
the patched tile load the saturated byte as it is, release 1.0's low value
``8'h80``, and the clamp test fails on it (``cost 80, expected 81``). The
tile's design bench reached 100% of lines and branches and caught 29 of 30
mutants and 18 of 20 control mutants; the survivors are release 1.0's
(``runs/mutants.rst``). The release run's verdicts are in
``runs/release-1.1.rst``.

Not run or not checked
----------------------

- The cut points rest on simulation, which could take two nets for equal
  that differ in a rare case. Sign-off's equivalence check proved every
  register's next state, so none did here.
- The top's frozen check cannot run, as above.
- The tile's setup slack fell from +41.1 to +21.7 ps, and flat setup from
  +36.1 to +15.3 ps. Both meet the limit; the new cones are now the tile's
  worst paths.
- ``tests/cases/cost_example_1.txt`` holds release 1.0's costs (``-128``)
  and is not patched. No check reads it.
