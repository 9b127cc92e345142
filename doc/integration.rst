Bowerbird-CVB integration
=========================

Bowerbird-CVB is delivered as one hardened block, ``cvb``, of 478.66 x
211.14 um in ASAP7, clocked at 1.125 GHz (889 ps). It contains four
hardened ``cvb_tile`` partitions, one hardened ``cvb_writer`` partition,
six line SRAMs in its own west region and sixteen cost SRAMs in the
writer. The ports and the protocol are given in the Bowerbird-CVB
interface manual.

Figures below come from the release run of ``fa0c75f``, a clean ``make
signoff SIGNOFF_FLAGS=--release`` that ended in ``SIGNOFF PASS`` at every
level and then ran the project checks (recorded in
``runs/make-signoff.rst``), and from ``make handoff`` on its layouts, unless
a table names another run. Figures marked *estimate* rest on the SRAMs'
abstract views (see "SRAMs").

Releases
--------

Release 1.1 is release 1.0 with a symmetric cost clamp (-127 .. 127, see
the specification's cost definition), built as an ECO on release 1.0's
routed databases. Only the tile's layout changed: each tile's word register
takes ``8'h81`` for a cost of ``8'h80`` through 64 new gates, placed in
free sites and routed, while every cell of release 1.0 kept its size and
place and none was removed. The top's own layout is release 1.0's, as its
frozen check against release 1.0's routed top shows, and its GDS is merged
with the new tile. Ports, pins, outline, LEF, clock structure, latency,
constraints and budgets are the same in both releases. In the release run
of ``e0b342e`` (``runs/release-1.1.rst``) every level of both releases gave
``SIGNOFF PASS``. The top's function-mode slacks and IR drop figures did
not change, its workload power is 187.31 mW against 187.26, the tile's own
setup slack is +41.1 ps as in release 1.0, and flat setup across the levels
is +36.9 ps against +36.2. The figures below hold for both releases unless
a table names release 1.1.

Two earlier builds of release 1.1 are superseded, and their hand-offs
should not be used: ``3bc62bc`` (tag ``v1.1``), which left the tile at
60.2% utilization, and ``6a18c82`` (tag ``v1.1.1``), whose new cones cut
the tile's setup slack to +21.7 ps and whose top's frozen check did not
run.

Placement
---------

The block is placed unrotated (R0). The feature extractor abuts the west
edge, where the ``feat_*`` pins stand, and the cost-aggregation engine lies
across a channel to the east, where the ``cost_*`` pins stand. Clock, reset
and scan pins are on the south edge, under the west region and the tile
column.

The block routes signals on M1 to M7, and M8 and M9 carry its power mesh.
Its LEF obstructs M1 to M9 over the whole outline, so no NPU wire may cross
it. Every pin is drawn 0.24 um deep from the die edge.

Pins
----

======= ====== ===================== ==== ==========================
Edge    Layer  Port                  Dir  Position (um), bit 0 first
======= ====== ===================== ==== ==========================
west    M6     ``feat_data[63:0]``   in   y 127.184 to 82.512
west    M6     ``feat_ready``        out  y 127.888
west    M6     ``feat_valid``        in   y 128.592
east    M4     ``cost_data[255:0]``  out  y 178.620 to 42.444
east    M4     ``cost_first``        out  y 41.916
east    M4     ``cost_last``         out  y 41.388
east    M4     ``cost_offset[7:0]``  out  y 40.860 to 37.116
east    M4     ``cost_ready``        in   y 36.588
east    M4     ``cost_valid``        out  y 36.060
east    M4     ``cost_width[6:0]``   out  y 35.532 to 32.316
south   M5     ``scan_in[15:0]``     in   x 5.148 to 83.964
south   M5     ``scan_en``           in   x 89.244
south   M5     ``rst_n``             in   x 94.476
south   M5     ``clk``               in   x 159.276
south   M5     ``scan_out[15:0]``    out  x 172.764 to 216.972
======= ====== ===================== ==== ==========================

Positions are pin centres from the top's routed DEF in the release run. Bus
pins stand on the routing tracks, 0.528 or 0.576 um apart on the east edge,
0.704 or 0.768 um on the west edge and about 5.3 and 2.9 um apart for
``scan_in`` and ``scan_out``. ``build/handoff/pins.tsv`` (``make handoff``,
written by ``scripts/handoff_pins.py``) lists every port of every level with
its layer, edge and position, and for each partition port the top net and
the partition pin or top port that it meets. ``pins_summary.tsv`` beside it
groups the ports by bus.

Clock
-----

``clk`` is the only clock. The tree of each level starts at its own clock
pin, and the top's tree delays each partition's pin so that registers at
every level see the clock together. The insertion delay from the ``clk``
pin was measured on the flat routed design with the sign-off extraction of
every level (``scripts/clock_insertion.tcl``, run by ``make handoff`` on
the release run's layouts):

======== ================ ====================================== ========================
Corner   Top registers,   Every register and SRAM clock pin,     Run
         mean (ps)        earliest, mean, latest (ps)
======== ================ ====================================== ========================
SS       443.7            379.6, 455.8, 539.7                    hand-off, flat
TT       321.1            not measured                           sign-off ``clocks``,
                                                                 release run
FF       250.0            219.0, 259.8, 301.0                    hand-off, flat
======== ================ ====================================== ========================

The port budgets count from the mean clock arrival at the top's registers,
which sign-off reports within 0.1 ps of these figures (443.8 ps at SS,
250.1 ps at FF). The NPU's tree must therefore balance the ``clk`` pin as a
sink whose insertion delay is that mean. The registers of the extractor and
the aggregation engine that meet the block's ports are to be clocked
443.7 ps after the pin at SS and 250.0 ps after it at FF. Any skew from that
aim is taken from the budgets below. The block's own port registers lie
within 30.0 ps of the mean at SS, against the sign-off window of 44.45 ps
(release run).

Port budgets
------------

Each budget is the time outside the block, from the block's mean clock
arrival, with 30 ps of setup and 8 ps of hold uncertainty and 5% early and
late derates. Every min delay is 0.

==================================== ======== ==========================================
Ports                                Budget   Meets
==================================== ======== ==========================================
``feat_valid``, ``feat_data`` in     360 ps   the extractor's output registers
``feat_ready`` out                   360 ps   the extractor
``cost_*`` out                       420 ps   the aggregation engine across the channel
``cost_ready`` in                    420 ps   the aggregation engine
``rst_n``, ``scan_en``, ``scan_in``  360 ps   the NPU beside the block
in
``scan_out`` out                     150 ps   the NPU's scan network
==================================== ======== ==========================================

``build/handoff/budgets.tsv`` gives these and every partition budget with
the derivation in its constraints. The flat timing across the levels meets
every path, with setup +36.2 ps at SS and hold +13.3 ps at FF in function
mode, setup +4,367.7 ps and hold +13.3 ps in shift mode, with no slew or
capacitance violation. These are timed with the sign-off settings, every
SRAM of every level derated 10% as the specification gives
(``make check-flat-timing`` at ``6902825`` on the layouts of the clean
release run of ``225f266``, ``runs/flat-sram-derate.rst``, and the
hand-off's limits report).

Reset
-----

``rst_n`` is synchronous and active low, and must be held low for at least
one cycle. It is registered once in the top and twice more on the way to
each partition. When ``rst_n`` is sampled low in cycle ``c``, the top's
registers take their reset values at the end of ``c+1`` and every partition
register at the end of ``c+3``, so the whole block is reset from cycle
``c+4``. No transfer is accepted in reset. ``feat_ready`` is low from
``c+1`` and ``cost_valid`` from ``c+3`` until the reset ends. The cycle in
which ``feat_ready`` rises after a reset is given once, in the interface
manual, section "Reset" of the top level. The configuration returns to its reset values, so a configuration packet
should precede the first left packet after a reset. ``make check-reset``
found no control output unknown from cycle 4 of a reset from unknown
values in the release run (RTL of ``08847b3``, which ``fa0c75f`` still
holds).

Scan
----

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]`` and
17,492 scan flip-flops in all (``make check-scan`` in the release run). Each
chain passes the top's own flip-flops, then ``u_tile0`` to ``u_tile3``, then
``u_writer``. A lockup latch that opens at the falling edge ends each of the
six segments, 96 in all. The flip-flops are ``SDFHx1``, whose output is
inverted, and every chain holds an even number of inversions, so
``scan_out[i]`` gives back the bit that entered ``scan_in[i]``.

============================ =======
Chains                       Flops
============================ =======
0, 2, 8, 10                  1,090
4, 6, 12, 14                 1,092
5, 13                        1,094
1, 3, 7, 9, 11, 15           1,096
============================ =======

Shift mode holds ``scan_en`` at 1 and runs at 100 MHz, where the flat
timing has +4,367.7 ps of setup and +13.3 ps of hold. All 16 chains
shifted a random pattern without error in the gate-level simulation of the
flat netlist.

``scan_en`` also drives the test enable of the 428 clock gates. Both modes
hold it constant, so its changes are not timed by the block's constraints.
From the pin it reaches the 17,920 ``SE`` pins in 45.4 to 1,180.1 ps at SS
and 28.9 to 603.6 ps at FF (``scripts/scan_enable.tcl``, hand-off flat
reports). It must therefore settle before the active edge that follows a
change. Changing it one shift cycle ahead is enough, and a capture at the
function-mode period directly after shift is not supported. In function
mode the block's constraints take the setup check off the paths from the
scan inputs, because no function-mode cycle captures them, and keep their
hold check, so the NPU's function-mode timing of ``scan_in`` should do the
same.

Power
-----

The block is fed from bumps on its M9 straps, which are 1.6 um wide at a
pitch of 5.4 um and grouped under the bump columns of their rail. Bump
sites are 16 um pads on a checkerboard of 25 um, so each rail's bumps lie
on a square lattice of 50 um, centred on the die (``flow/cvb/bumps.toml``):

====== ====== ================================== ============== =============
Rail   Bumps  Centres (um)                       M9 source      Current,
                                                 points         workload
====== ====== ================================== ============== =============
VDD    40     x = 14.33 + 50i (i = 0 to 9),      108            268 mA,
              y = 18.07 + 50j (j = 0 to 3)                      *estimate*
VSS    36     x = 39.33 + 50i (i = 0 to 8),      100            268 mA,
              y = 43.07 + 50j (j = 0 to 3)                      *estimate*
====== ====== ================================== ============== =============

The current is the sign-off power of the workload run at TT (187.26 mW,
release run) over the 0.7 V supply. Of it, each tile takes 7.31 mW
(10.4 mA), the writer 111.41 mW (159 mA) and the top's own cells and line
SRAMs the remaining 46.6 mW (67 mA). Each partition is counted at the power
of its own sign-off in the same run. The SRAMs are counted at 4 mW for each
line SRAM and 3 mW for each cost SRAM.

Static IR drop is limited to 2.5% per rail, shared as 2.0% to the top grid
and 0.5% to each partition. Sign-off takes every bump site as an ideal
source.

================ ========= =========== =========== ============================
Level            Share     VDD         VSS         Run
================ ========= =========== =========== ============================
top grid         2.0%      1.84%       1.91%       release run, *estimate*
``cvb_tile``     0.5%      0.250%      0.262%      release run, *estimate*
``cvb_writer``   0.5%      0.284%      0.452%      release run, *estimate*
top and tile     2.5%      2.09%       2.17%       ``make check-figures``,
                                                   release run
top and writer   2.5%      2.12%       2.36%       ``make check-figures``,
                                                   release run
================ ========= =========== =========== ============================

Sign-off draws each partition's current from the middle of each of its M6
supply pins, so the top's peak drop lies in the writer at (343.3, 104.6).

Timing models
-------------

Each level has a Liberty view at the slow (SS, 0.63 V, 100 C), typical and
fast corners, written from its routed database in a session for each
corner, and a LEF abstract. The top's view covers the whole block, with
the partitions' views inside it. The hand-off also holds each level's
constraints of both modes at each corner, written by the timer with every
clock arrival as a number and checked to time within 1 ps of the committed
constraints.

The SRAMs have a typical view only, which every corner uses with a 10%
early and late derate. Every path into or out of an SRAM, the SRAMs'
minimum period and clock pins, the writer's read path and the line reads
of the top are therefore estimates, and so are the power and IR drop
figures, which take the SRAMs' power as stated above.

SRAMs
-----

================== ====== ===================== ================== ==================
SRAM               Count  Size (um)             Level              Halo in the rows
================== ====== ===================== ================== ==================
fakeram7_64x256    6      33.25 x 46.80         top, west region   1.08 x 0.54 um
fakeram_256x128    16     16.72 x 84.00         writer             2 um
================== ====== ===================== ================== ==================

The SRAMs are abstracts of the kit. Their cells in the hand-off GDS are
empty, sign-off took their DRC and LVS as their LEF pins, and their timing
and power are the estimates above. Real memories must replace them with
the same footprint and pin positions, and bring their own GDS, Liberty at
every corner, halos and DRC. The block must then be timed, its IR drop
analysed and its DRC and LVS run again with those views.

Hand-off views
--------------

``make handoff`` writes the views of release 1.1 into ``build/handoff/``
from the results of ``make signoff``, with a sha256 of every file in
``manifest.sha256``, whose first line names the release. The tile and the
top come from the ECO, the writer from release 1.0. ``make handoff
HANDOFF_RELEASE=1.0`` writes release 1.0's views into
``build/handoff-1.0/``. The hand-off figures in this manual come from
``make handoff`` on the release run's layouts. ``runs/handoff.rst`` records
how the hand-off is built and checked, on the layouts of ``0b2e555``.

=============================== ================================================
File                            Content
=============================== ================================================
``LEVEL/LEVEL.gds``             GDS, the top's merged with both partitions
``LEVEL/LEVEL.lef``             LEF abstract
``LEVEL/LEVEL_CORNER.lib``      Liberty at slow, typical and fast
``LEVEL/LEVEL.v``,              routed netlist without and with the cells that
``LEVEL/LEVEL_physical.v``      have no signal pin (taps, fill, decap)
``LEVEL/LEVEL_CORNER.spef``     sign-off's extraction of each corner
``LEVEL/LEVEL_MODE_CORNER.sdc`` constraints of ``func`` and ``shift``
``budgets.tsv``, ``pins.tsv``   port budgets and pin assignment of every level
``flat/``                       flat timing across the levels, limits, clock
                                insertion, budget correlation and latency
=============================== ================================================

Open items
----------

- No metal fill was added. The rows hold filler and decap cells, and the
  top adds filler cells alone after routing.
- The DRC deck ran on a sample of windows: 36 of 65 in the tile, 105 of 525
  in the writer and 212 of 1,056 in the top. Markers in the rules that the
  kit's stock blocks break too were not judged. The kit has no antenna
  rules and no LVS deck, so LVS traced metal and vias to the cells' pins.
- The writer's global route leaves three edges one track over the
  adjusted capacity, each with free tracks, at the corner of the west SRAM
  of ``g_bank[6]``. The router left no marker there
  (``runs/route-cvb_writer.rst``, third pass).
- Flat timing was run at SS and FF only. Each level's sign-off
  times the typical corner.
- The hand-off constraints hold this layout's clock arrivals. A new layout
  needs a new hand-off.
