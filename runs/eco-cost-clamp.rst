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

Release 1.1 has had three builds:

============ ========================== ======================================
Build        Commits                    The clamp's last step
============ ========================== ======================================
first        ``ab88eb9`` to             one compare ahead of the cost
             ``3bc62bc`` (``v1.1``)     register; 288 gates, tile at 60.2%
                                        utilization
second       ``bb211ff`` to             bit 0 of the cost register from the
             ``6a18c82`` (``v1.1.1``)   saturated byte; 71 gates, tile setup
                                        +21.7 ps
third        from ``aba5d7b``           bit 0 of each cost as the word
                                        register loads it; 64 gates, tile
                                        setup +41.1 ps
============ ========================== ======================================

Figures below are from the third build's development runs of ``aba5d7b``
to ``c35d330`` on the release 1.0 build, unless a row names another run.
The release run of ``e0b342e`` (``runs/release-1.1.rst``) rebuilt the
ECO's tile and top DEFs byte for byte and met every recorded figure.

The patch
---------

============================ =================================================
File                         Change
============================ =================================================
``rtl/cvb_tile.sv``          the word register's next value as release 1.0
                             loads it is kept as a net (``word_next``), and
                             bit 0 of each unit's byte also loads 1 where
                             the word loads that unit's cost as ``8'h80``
                             (``cost_floor``). The units' cost registers are
                             release 1.0's.
``tb/cvb_model_pkg.sv``      the reference model clamps to -127 .. 127
``tb/cvb_tb.sv``             a run may name several tests; the new ``clamp``
                             test; a record of the output beats
``designs/cvb_tile.json``,   ``+test=clamp +seed=1`` added, and ``reset``
``designs/cvb.json``         and ``stall_reset`` run as one run, since
                             sign-off takes at most 12 bench runs
============================ =================================================

A unit's cost register still holds ``Q`` clamped to -128 .. 127, and the
word register takes ``8'h81`` for ``8'h80`` as it loads, in the same cycle
as before. Ports, latency and every other register are release 1.0's. The
specification's cost definition says so.

The ``clamp`` test sends four strips of one row, each with its own scale and
shift, whose group sums give ``Q`` = 127, 128, -127, -128, -129, the halves
-126.5 and -127.5, and values far beyond both ends (down to -8.3 million),
at shift 0 and at shifts 1 and 8 with rounding. All 45,056 costs are
compared with the model and with the expected bytes typed into the test, in
the interface manual's output order. 7,744 of them are ``8'h7f`` and 13,824
are ``8'h81``. With release 1.0's RTL and model together the model check
passes and the by-value check fails (``sum -128 ... cost 80, expected 81``).

The second build's paths
------------------------

In the second build each unit's new ``cost[0]`` was ``saturated[0] |
(saturated == 8'h80)``, built from release 1.0's saturated byte (the cost
registers' data nets). Its worst setup path at sign-off ran from
``shift[3]`` to ``g_unit[7].u_unit.cost[0]``, +21.7 ps at the slow corner:

- the saturated bit 1 (``_25649_``, an AO331x1 whose C input is the
  high-saturation select) arrived at 0.977 ns, 73 ps after that select, with
  the new OR4 as a second load;
- the new ``eco_clamp_g43`` (OR4x1, 46 ps) and ``eco_clamp_g44`` (OAI21x1,
  15 ps) followed, to a data arrival of 1.039 ns against 1.060 ns required.

The new cells sat within 2 um of the saturated byte's drivers and of the
register (for unit 7: the OR4 at (113.18, 27.27) um, the register at
(114.21, 27.27), the AO331 at (113.02, 26.46)), so wires cost little. They
were all of size x1. The repair had added 9 buffers and swapped pins on 5
cells, for the flow's 10 ps margin.

The saturated byte itself left little. In release 1.0's routed tile (the
flow's timing at the slow corner) the eight saturated bits of a unit arrive
between 0.91 and 1.00 ns against 1.055 to 1.075 ns required, and in most
units the latest two or three bits arrive within 10 ps of each other. A
compare of eight bits takes two gate levels, about 55 to 60 ps in these
cells, so no order of its inputs puts one late bit last, and the term could
not gain more than a few picoseconds while it read that byte.

Three attempts
--------------

1. **The repair's margin raised for the ECO's own registers.** The ECO stage
   raised the setup uncertainty of the 16 changed registers alone by 30 ps
   during the repair, so that the repair would work their cones to about
   40 ps while release 1.0's cells stayed held. It swapped pins, found no
   further step worth its cost, and in its next round counted the worst
   ends as met where they stood. The flow's final report read +1.6 ps,
   against +10.5 ps without the raise (tools' README). Dropped.
2. **A bit-0 term from the saturation selects.** ``cost[0]`` equals
   ``high | low | rounded[0]`` with ``low`` meaning a sum of -128 or below.
   Simulation of release 1.0's routed tile found the high select as a net
   in all 16 units, the low select (inverted) in 9, a net equal to "-128 or
   below" in none, and the rounded low byte only in part. With the two
   selects kept as nets, the cone script copied 192 gates and 33 inverters
   and left 29 gates dead, since it rebuilt the missing compares from the
   shifter; the first build had missed the utilization window with 288.
   Dropped at the cone script's report, before layout.
3. **The term after the cost register (kept).** The word register loads
   each cost one cycle after the cost register, from the cost registers'
   outputs, which arrive early in the cycle. Setting bit 0 there gives the
   same bytes at the tile's ports in the same cycle and leaves the cost
   registers' cones as release 1.0 built them. The patch is 64 gates, the
   routed patch met the flow's margins with nothing to repair, and the
   tile's worst path is release 1.0's again (+41.1 ps at sign-off).

The cones
---------

``scripts/eco_cones.py`` finds the changed registers without being told. It
simulates the routed tile and the resynthesized tile from the same register
states and inputs, 131,072 vectors a net, drawn per bus as uniform words,
small signed words and the values around each power of two. A register
whose next state differs in any vector is changed. Each changed register's
fan-in cone is then copied from the resynthesized netlist back to the nets
that the routed netlist already has with the same function, the one driven
nearest to the register being taken. Equivalence at sign-off proves the
result.

===================================== ==============================================
Item                                  Count
===================================== ==============================================
changed registers                     16 of 2,936 (``word_data[8u]``, bit 0 of
                                      each unit's byte)
gates copied from the new netlist     64: NOR2x1, AND3x1, AND5x1 and AO21x1, one
                                      of each for each unit
inverters for nets found inverted     0
cut points on release 1.0's nets      145
dead gates removed                    0
nets touched by the patch             209
===================================== ==============================================

For each unit the AND5, AND3 and NOR2 compare the cost register's outputs
with ``8'h80`` and the word-load enable, and the AO21 ORs that into release
1.0's word-load net, which stays as it was and drives the new gate. The
``keep`` on ``word_next`` is what keeps those nets: without it synthesis
built the word's load anew, and the cone script gave 48 gates and an
inverter but left release 1.0's 16 word-load gates (AO32x1) dead, which the
tile's frozen placement item does not allow.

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

In the third build the routed patch met the flow's setup and hold margins
at once, so the repair added nothing. The flow's final report gives setup
+36.5 ps and hold +13.5 ps, release 1.0's figures. The detailed route ended
with no marker, and the stage took 18 s.

``make picture-eco-cvb_tile`` draws the routed tile
(``runs/pictures/cvb_tile_eco_route.png``) and, with
``scripts/patch_picture.py``, the cells that the ECO added in red on
release 1.0's cells (``runs/pictures/cvb_tile_eco_patch.png``). The patch
lies on the tile's east side, between the units' cost registers and the word
registers at the east edge.

.. image:: pictures/cvb_tile_eco_patch.png
   :width: 600
   :alt: the ECO tile's cells in grey, the 64 added cells in red on its east side

The first build
---------------

The first build wrote the clamp as one compare. Its cones were 273 copied
gates and 15 inverters with 550 cut points, and 28 gates of the old compare
died. Five runs decided its stage (flow timing, function mode):

1. The first patch took the first of several equal nets and had no repair.
   Setup fell to -91.4 ps on unchanged registers: the copied gates hung
   seven and eight more loads on the tile-wide shift decode.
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

All of this, the nearest-net choice, the hold margin and the locked cells,
stays in the stage. The first build's tile stood at 60.2% utilization
against the design figures' 58 +/- 2%.

The second build wrote bit 0 of the cost register from the kept saturated
byte: 52 copied gates and 19 inverters, 128 cut points, 199 nets touched.
Its routed patch missed setup by 7.0 ps on five ``cost[0]`` endpoints, and
the repair added 9 buffers. Two faults of the cone script were found on the
way and fixed in ``d250c3e``: it left a changed register's old data net out
of the nets that a cone may end on, and it took a net that only an added
inverter reads for dead.

Frozen
------

The tile's configuration keeps ports, pins, pin order, outline, clock tree
and placement of release 1.0's ``6_final.def``; no gate is removed, so
nothing stands under ``except``. The bounds follow from the patch's size,
64 gates, no dead gate and 209 nets touched:

- cells added: one repair buffer for each patch gate may come on top of the
  patch, 2 x 64 = 128;
- cells removed: no gate dies, 0;
- cells resized and moved: the repair holds every release 1.0 cell, 0;
- nets rerouted: the router may move one neighbour for each net that it
  routes again, 2 x 209 = 418.

=============== ========= ======== ============== ==============
Figure          Bound     Measured Second build   First build
                                   (bound, meas.) (bound, meas.)
=============== ========= ======== ============== ==============
cells_added     128       64       142, 80        576, 388
cells_removed   0         0        0, 0           28, 28
cells_resized   0         0        0, 0           0, 0
cells_moved     0         0        0, 0           0, 0
nets_rerouted   418       213      398, 310       1,776, 1,107
=============== ========= ======== ============== ==============

The top is neither placed nor routed again. Its filled database of release
1.0 is reported again against the ECO tile's views, and its GDS is merged
with the ECO tile's GDS. Its frozen check starts from release 1.0's routed
top. Sign-off reads databases of an older schema than the router writes:
given the router's own ``6_final.odb`` of release 1.0's top, it stopped with
"incompatible database schema revision 0.139 > 0.129". Given release 1.0's
DEF, which is the ECO top's DEF byte for byte, it refused the start as "the
final layout itself" (the second build's open row). ``make eco-cvb-start``
therefore has the open OpenROAD read release 1.0's routed DEF with release
1.0's LEFs and write it as ``build/eco/cvb_start.odb``, which sign-off reads.
On the third build's development run the check compared every kept item
(ports, netlist, clock tree, placement, base layers, pins, pin order,
outline) and every layer from M1 to M9 and V0 to V8: 26 of 26 items passed,
every figure 0, and goals bound each figure to 0.

Before and after
----------------

Tile figures are from the whole sign-off of ``cvb_tile`` in the release run
of ``fa0c75f`` (release 1.0), of ``cvb_tile_eco`` in the release run of
``6a18c82`` (second build), and of ``cvb_tile_eco`` at ``aba5d7b`` (third
build, with ``--record``).

================================ ============ ============ ============
Figure                           Release 1.0  Second build Third build
================================ ============ ============ ============
setup slack, function, SS        +41.1 ps     +21.7 ps     +41.1 ps
hold slack, function, FF         +13.3 ps     +13.3 ps     +13.3 ps
setup slack, function, TT        +138.0 ps    +137.9 ps    +137.3 ps
port skew                        21.7 ps      21.8 ps      21.9 ps
clock skew                       27.4 ps      27.6 ps      27.6 ps
placed cells                     22,182       22,262       22,246
cell area                        3,225.6 um2  3,232.5 um2  3,231.7 um2
utilization                      59.7%        59.8%        59.8%
wire length                      97,604 um    97,847 um    98,437 um
power, workload                  7.31 mW      7.31 mW      7.32 mW
IR drop                          0.262%       0.263%       0.262%
DRC, router markers              0, 0         0, 0         0, 0
flat setup, hold                 +36.2, +13.3 +15.3, +13.3 +36.9, +13.3
top's min. period at a tile pin  +36.5 ps     +10.3 ps     +36.5 ps
================================ ============ ============ ============

The third build's worst setup path is release 1.0's own,
``g_unit[10].u_unit.product_odd[0]`` to ``group_sum[16]``, +41.1 ps. The
ECO's aim was at least +35 ps at the tile's sign-off and at least +30 ps in
flat timing across the levels; the third build meets both (+41.1 and
+36.9 ps, ``make checks CHECK_RELEASE=1.1`` on the development build). The
top's whole sign-off with the third build's views reads +36.5 ps at the
minimum-period check of a tile's clock pin, as in release 1.0, and its
function-mode slacks (+54.0 ps setup, +14.5 ps hold) and IR drop (1.84%
VDD, 1.91% VSS) are release 1.0's; workload power is 187.31 mW against
187.26.

Sign-off
--------

Development runs of ``aba5d7b``:

.. code-block:: none

   SIGNOFF PASS cvb_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS cvb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  frozen       6 of 6 items passed (tile)
   PASS  frozen       26 of 26 items passed (top)
   PASS  equiv        5 of 5 items passed
           pass registers: 2936 of 2936 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed

The fault ``clamp_gives_0x80`` (``tests/cases/clamp_gives_0x80.sed``)
removes the new term, so that the word loads each cost as its unit's
register holds it, release 1.0's low value ``8'h80``; the clamp test fails
on it (``cost 80, expected 81``). The tile's design bench reached 100% of
lines and branches and caught 28 of 30 mutants and 18 of 20 control
mutants; the top's caught 29 of 30 and 19 of 20 (``runs/mutants.rst``).
Both runs wrote their figures to ``runs/signoff.csv`` (``--record``).

Not run or not checked
----------------------

- The cut points rest on simulation, which could take two nets for equal
  that differ in a rare case. Sign-off's equivalence check proved every
  register's next state, so none did here.
- The unit's cost register holds ``8'h80`` for a sum of -128 or below, as
  in release 1.0; only the word register and the ports carry ``8'h81``. A
  scan dump of the cost registers shows release 1.0's value.
- ``tests/cases/cost_example_1.txt`` holds release 1.0's costs (``-128``)
  and is not patched. No check reads it.
