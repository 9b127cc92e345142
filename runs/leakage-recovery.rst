Release 1.2: leakage recovery by threshold-voltage swap
=======================================================

Release 1.2 is release 1.1 with LVT and RVT cells swapped in place to
their RVT or HVT twins where the timing allows. HVT is the kit's
high-threshold standard-cell class, whose cells and files the kit names
``_ASAP7_75t_SRAM``; it is a standard-cell library, not the memory macros.
The twins share footprint, pins and obstructions, so no cell moves and no
wire changes; only the threshold implant and the master name differ.
Clock-tree cells and clock gates keep their masters. Releases 1.0 and 1.1
are unchanged.

**Status: not signed off.** The writer signs off (``SIGNOFF PASS``, 42.1%
of release 1.1's standard-cell leakage at TT) and the top's own cells meet
the aim (46.9%). The tile misses it: 0.0059214 mW against the aim's
0.005828 mW, 50.8% of release 1.1's, with its setup at +35.01 ps.
Its sign-off says ``SIGNOFF OPEN`` on that goal alone, and the top's says
OPEN on its levels check, which needs the tile's run to pass. The open
items stand in ``signoff/pending``. On the flat design the budget
correlation fails at 79 of the writer's outputs, so the margin policy is
not met either. No release run was made of this attempt.

Figures below come from the development build of 2026-12-23 on release
1.1's databases of the build before, four threads for each tool run, with
the stage and configurations of ``f499fe6``.

Four attempts
-------------

================================ ========== ========== ========== ===================================
Attempt                          Tile TT    Writer TT  Top TT     What decided it
                                 sign-off   sign-off   sign-off
================================ ========== ========== ========== ===================================
1. LVT to RVT, greedy by slack,  61.2% own  not run    not run    an estimate of an earlier build
   flow's extraction             sum
2. LVT to RVT, slack first above 57.9%      59.0%      not run    guard on the flow's extraction and
   95 ps, then area over cost                                     constraints
3. as 2, on release 1.1's        54.7%      58.4%      60.5%      the guard in sign-off's own terms;
   sign-off extraction and                                        LVT to RVT alone cannot reach 50%
   effective constraints                                          (writer floor about 56%)
4. LVT and RVT to RVT or HVT,    50.8%      42.1%      46.9%      the HVT class; the tile's cost
   by leakage saved per ps,                                       datapath holds 4,139 LVT cells at
   from release 1.1 again                                         the +35 ps guard
================================ ========== ========== ========== ===================================

The fourth attempt is release 1.2. It starts again from release 1.1's
routed databases, with the third attempt's setting: sign-off's SS and FF
extraction of release 1.1 and its effective func constraints, the order
partitions, views, top, and four threads.

The HVT class
-------------

``make hvt-class`` (``scripts/hvt_class_check.py``) compares each of the
200 HVT masters that the stage may take (every master but fill, decap, tap
and tie cells) with its RVT twin, and passes:

.. code-block:: none

   LEF: 200 of 200 masters equal to their RVT twins outside the implant layers; implant shapes in HVT none; RVT RVTN (200 masters), RVTP (200 masters)
   Liberty: 200 of 200 masters at all of SS, TT, FF (167 combinational, 33 sequential)
   GDS: 200 of 200 HVT cells with shapes, 200 equal to their RVT twins outside the implant layers; layers beyond the RVT twin 110/0 SRAMVT drawing (200 masters)
   hvt class check: PASS

The HVT LEF is the RVT LEF without the RVTN and RVTP shapes. The eight
masters whose LEF class differs are the six decap cells (CORE against RVT's
CORE SPACER) and the two tie cells (CORE against CORE TIEHIGH and TIELOW);
the fillers' class is the same. None of them is a swap target. In 18
masters the kit's GDS draws some M1 pin labels twice, in every class; the
check lists and accepts them. ``make hvt-class-cases`` shows it refusing a
LEF with one pin of ``NAND2xp33_ASAP7_75t_SRAM`` moved by 18 nm and one
with a statement that it does not read (``tests/cases/hvt_moved_pin.py``).

Sign-off handles the class. A probe, ``make lp-cvb_tile LP_VARIANT=lp-probe
LP_SWAP_LIMIT=12`` (twelve LVT buffers to HVT), then ``signoff run
signoff/cvb_tile_lp.toml -D variant=lp-probe``, passed every check that
reads cells: timing at SS, TT and FF, gate-level simulation, equivalence,
extraction, DRC, LVS and power (28 checks). It failed ``record`` only,
whose figure was the third attempt's, and stayed open on the leakage goal.
The platform's threshold list cannot name the class's files, so
``lp/config.mk`` adds its LEF and Liberty around each level's own settings
and ``lp/lp.mk`` adds its GDS to each level's merge.

The swap stage
--------------

``make lp-cvb_tile lp-cvb_writer``, then ``views-lp-cvb_tile`` and
``views-lp-cvb_writer``, then ``lp-cvb`` and ``views-lp-cvb``
(``lp/lp.mk``, ``flow/scripts/vt_swap.tcl``).

- Candidates are every LVT and RVT cell other than fill, tap, decap and tie
  cells, clock gates, drivers of clock nets and the registers on the clock
  net of a port constraint's reference pin. Cells on the ports' paths keep
  their class at every level, and at the top so do the cells on paths
  across the partitions' pins, as in the third attempt.
- The moves are LVT to RVT, LVT to HVT and RVT to HVT.
- The estimate of standard-cell leakage is the sum of each cell's leakage
  at TT from the kit's Liberty (``scripts/master_leakage.py``). The aim
  with its margin is 45% of release 1.1's, since that sum read the third
  attempt up to 1.9 points over sign-off's figure. It read the fourth 1.8
  points over at the tile.
- Passes run at floors over the guard (+35 ps, +36 at the top), each on the
  classes that it moves: +60 ps for LVT and RVT cells, then +30, +15 and 0
  for LVT cells, then +30, +15 and 0 for RVT cells. The first pass takes
  cells by leakage saved, each to HVT where it can. Each later pass ranks
  its cells by the best of their moves in leakage saved per ps of slack
  that the move costs at the cell's output, tries that move first and the
  other next, and none runs once the estimate stands at the aim with its
  margin.
- A swap stays only if no pin of the cell and no driver of its inputs ends
  below the pass's floor (or its slack before), and for a register no hold
  slack below zero.
- An endpoint check then takes back the latest move on the worst path of
  any endpoint below the guard or below zero hold, one move at a time, and
  the swapped cells on the nets of any new slew, capacitance or fan-out
  miss.

=========== ====== ====== ====== ====== ================ ============== ==========
Level       LVT to LVT to RVT to Undone Setup, stage     Hold, stage    Stage time
            RVT    HVT    HVT           (1.1 to 1.2)     (1.1 to 1.2)
=========== ====== ====== ====== ====== ================ ============== ==========
cvb_tile    3,810  1,552  7,432  17     +41.10, +35.00   +13.33, +13.23 1,079 s
cvb_writer  92     502    17,502 3      +30.39, +30.39   +15.11, +13.44 89 s
cvb (own)   642    582    7,611  0      +52.59, +50.75   +14.52, +15.60 83 s
=========== ====== ====== ====== ====== ================ ============== ==========

The writer's three undone swaps mended three slew misses. The writer's
stage reads its lockup-latch paths to ``scan_out`` at +30.39 ps, which
sign-off times at +75 ps and leaves out of its figure. No SLVT cell was
added, no cell ended below its release 1.1 class (``make
gds-implant-diff``), and no slew, capacitance or fan-out miss was added at
any level.

Which cells the order took
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slack profiles of release 1.1 (``make lp-profile-LEVEL-1.1``) decided
the order. The writer's and the top's paths mostly lie 100 ps or more over
the worst, with their RVT cells; the tile's 9,565 LVT cells sit on paths
within 100 ps of the worst, spread evenly from +41 to +141 ps.

- Writer: the first pass took it to 46.7% by the estimate, and the LVT
  passes then took 59 cells, 9 of them at the guard. The first RVT pass
  stopped at the aim, 45.0%, after 320 swaps; the 911 LVT cells left and
  the RVT cells nearer the guard keep their class.
- Top: the first pass took 59.6%, the second (LVT cells over +66 ps) 48.4%,
  and the third stopped at the aim, 45.0%, 99 cells in. The 3,065 cells on
  the boundary paths, and 724 LVT cells, keep their class.
- Tile, by pass (estimate after each):

  ==== ======== ======= ===== ======= ========
  Pass Floor    Moves   Taken Refused Estimate
  ==== ======== ======= ===== ======= ========
  1    +95 ps   L and R 7,349 5,985   82.1%
  2    +65 ps   L       2,165 4,347   66.5%
  3    +50 ps   L       913   4,591   59.2%
  4    +35 ps   L       620   4,135   54.2%
  5    +65 ps   R       256   2,005   54.0%
  6    +50 ps   R       761   3,855   53.5%
  7    +35 ps   R       1,629 7,537   52.5%
  ==== ======== ======= ===== ======= ========

  The endpoint check took back 17 moves (52.6%). LVT cells go before RVT
  cells near the guard because an RVT cell saves about a tenth of what an
  LVT cell saves for the same slack: a first run that moved both classes in
  every pass took 2,254 RVT to HVT swaps under +95 ps for 266 nW, on paths
  whose LVT cells then could not move.

Tile runs on the way
~~~~~~~~~~~~~~~~~~~~

Each decided something; runs b and c were judged by the stage's estimate
alone.

============================== ======== ========== ============================================
Tile run                       Estimate Sign-off   Finding
============================== ======== ========== ============================================
a. both classes every pass,    52.5%    50.81%,    a scan input timed from another reference
full undo                               +33.46 ps  register
b. as a, LVT first near the    53.5%    not run    more LVT moved (6.65 uW left against 6.83)
guard, ports +30 ps, RVT only                      but fewer RVT
at +65 ps
c. as b, RVT passes to the     52.9%    not run    130 moves undone, each back to release 1.1's
guard                                              class (51.8% before the check)
d. as c, undo one move at a    51.9%    50.13%,    flat: 69 writer ``cost_data`` budgets 26 to
time                                    +35.01 ps  36 ps more optimistic than flat
e. as d, every port path kept  52.6%    50.80%,    flat: 79 writer ``cost_data`` budgets over
(release 1.2)                           +35.01 ps  25 ps still
============================== ======== ========== ============================================

Faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off times the ports from a reference register that the constraints
  pick by their clock arrival when sign-off reads them. Release 1.1's tile
  run picked ``g_unit[1].u_unit.product_even[1]``, whose clock arrives near
  the mean; run a picked ``g_unit[4].right[16]``, behind a clock gate,
  whose clock arrived 264.4 ps late at SS against a mean of 241.4 ps. The
  path from ``scan_in[2]`` through three hold buffers, which run a had made
  HVT, lost those 23 ps and signed off at +33.46 ps. Runs b to d kept
  30 ps more over each floor on the ports' paths; run d picked
  ``load_product_high``. Why the pick lands 23 ps off the mean was not
  found.
- Run d, with the writer's run of the same stage, signed off, but on the
  flat design 69 of the writer's ``cost_data`` outputs were 26 to 36 ps
  more optimistic in their budget than in flat timing (``make
  check-budgets``; release 1.1: 16.4 ps at most). A port path is judged by
  each side's budget and again end to end, and its cells had gone to HVT. Run e keeps every cell on a
  port path at its class, as the top already did, and the miss stayed (79
  outputs), so the swapped cells were not its cause.
- The writer's first run broke nine ``scan_out`` endpoints by 0.2 ps and
  could not mend them: their output delay counts from a reference register
  whose clock arrival moved with the load of swapped registers on its net,
  and the stage's names of instances with brackets (escaped in the
  database) did not match timing's, so no swap on those paths was found.
  Registers on a reference pin's clock net now keep their class, and the
  stage keys its cells by timing's names.
- Run c's check undid every move of a cell on a broken path back to
  release 1.1's class; it now takes back the latest move only.

Timing
------

Sign-off's own figures: setup at SS and hold at FF over both modes, the
endpoints within 5 ps of the worst setup slack in its timing facts of func
mode at SS, and its clock insertion delay and skew (``make
endpoint-margins``, ``scripts/endpoint_margin.py``; endpoints that
sign-off sets aside from its figure are not counted). The third attempt's
runs were kept apart before the fourth and read by the same script.

=========== ============ ============ ============ ================ ================ ================
Level       Setup (ps)   Hold (ps)    Endpoints    Insertion delay  Clock skew (ps)  Port skew (ps)
            1.1 / 3 / 4  1.1 / 3 / 4  within 5 ps  (ps) 1.1 / 3 /   1.1 / 3 / 4      1.1 / 3 / 4
                                      1.1 / 3 / 4  4
=========== ============ ============ ============ ================ ================ ================
cvb_tile    41.11 /      13.32 /      7 / 189 /    241.6 / 241.5 /  27.6 / 27.6 /    21.9 / 21.9 /
            35.08 /      13.32 /      317 of 5,988 241.4            27.7             22.0
            35.01        13.23
cvb_writer  45.71 /      15.10 /      3 / 41 / 5   352.9 / 352.9 /  46.4 / 46.4 /    26.6 / 26.6 /
            36.16 /      15.10 /      of 10,822    352.6            46.0             27.0
            36.05        13.44
cvb (own)   54.02 /      14.52 /      3 / 46 / 32  443.8 / 443.8 /  41.2 / 41.2 /    30.0 / 30.0 /
            35.27 /      15.80 /      of 5,413     443.6            41.2             30.2
            50.01        15.60
=========== ============ ============ ============ ================ ================ ================

The writer and the top, which stopped at the aim, keep 5 and 32 endpoints
within 5 ps of their worst (3 each in release 1.1). The tile, which misses
the aim, spent its slack to the guard and has a higher wall than the third
attempt's: 317 endpoints within 5 ps. Registers changed class at every
level, yet sign-off's insertion delay, clock skew and port skew moved by
at most 0.4 ps.

Leakage
-------

Sign-off's standard-cell leakage is its ``leakage_power_mw`` at TT less the
SRAMs': 2.0624 mW for the writer's 16 cost SRAMs and 0.7734 mW for the
top's 6 line SRAMs; the partitions add nothing to the top's figure.

=========== ================ ================ ================
Level       Release 1.1 (uW) Attempt 3 (uW)   Attempt 4 (uW)
=========== ================ ================ ================
cvb_tile    11.656           6.379 (54.7%)    5.921 (50.8%)
cvb_writer  5.697            3.325 (58.4%)    2.398 (42.1%)
cvb (own)   4.416            2.673 (60.5%)    2.073 (46.9%)
whole block 56.737           31.51 (55.5%)    28.157 (49.6%)
=========== ================ ================ ================

The whole block is four tiles, the writer and the top's own cells. By
sign-off's figures it is under half of release 1.1's, at 49.6%; the aim
holds at each level as well, and the tile misses there.

Cells by threshold class and group, from the kit's Liberty at TT and at SS,
100 C (``make leakage-table``, ``scripts/leakage_table.py``; the clock tree
counts every driver of a clock net and every clock gate):

.. code-block:: none

   ========== ======= ===== ========== ======== ======== ========
   Level      Release Class Group      Cells    TT (uW)  SS (uW)
   ========== ======= ===== ========== ======== ======== ========
   cvb_tile   1.1     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.1     RVT   registers     2,554   0.7087   9.7274
   cvb_tile   1.1     RVT   logic         9,705   1.2410  16.9515
   cvb_tile   1.1     LVT   registers       398   1.1736  11.4023
   cvb_tile   1.1     LVT   logic         9,167  13.1944 127.4880
   cvb_tile   1.2     HVT   registers       838   0.0539   0.6725
   cvb_tile   1.2     HVT   logic         8,146   0.2272   2.8899
   cvb_tile   1.2     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.2     RVT   registers     1,871   0.5234   7.1851
   cvb_tile   1.2     RVT   logic         6,766   0.9998  13.5940
   cvb_tile   1.2     LVT   registers       243   0.7483   7.2680
   cvb_tile   1.2     LVT   logic         3,960   5.9343  57.4621
   cvb_writer 1.1     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.1     RVT   registers     4,234   1.1855  16.2724
   cvb_writer 1.1     RVT   logic        17,427   2.3872  32.7297
   cvb_writer 1.1     LVT   registers        80   0.2685   2.6043
   cvb_writer 1.1     LVT   logic         1,425   3.0584  29.4374
   cvb_writer 1.2     HVT   registers     3,401   0.2222   2.7786
   cvb_writer 1.2     HVT   logic        14,603   0.4641   6.0408
   cvb_writer 1.2     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.2     RVT   registers       848   0.2447   3.3593
   cvb_writer 1.2     RVT   logic         3,403   0.4763   6.5323
   cvb_writer 1.2     LVT   registers        65   0.1998   1.9377
   cvb_writer 1.2     LVT   logic           846   1.3815  13.3350
   cvb        1.1     RVT   clock tree      240   0.1054   1.4579
   cvb        1.1     RVT   registers     1,444   0.4245   5.8269
   cvb        1.1     RVT   logic        10,862   1.7040  23.4756
   cvb        1.1     LVT   registers        22   0.0722   0.7012
   cvb        1.1     LVT   logic         1,926   3.5458  34.0454
   cvb        1.2     HVT   registers       803   0.0535   0.6702
   cvb        1.2     HVT   logic         7,390   0.2547   3.4019
   cvb        1.2     RVT   clock tree      240   0.1054   1.4579
   cvb        1.2     RVT   registers       654   0.2006   2.7536
   cvb        1.2     RVT   logic         4,683   0.7683  10.5927
   cvb        1.2     LVT   registers         9   0.0260   0.2522
   cvb        1.2     LVT   logic           715   1.2238  11.6839
   ========== ======= ===== ========== ======== ======== ========

HVT is the kit's ``_ASAP7_75t_SRAM`` class. No level has an SLVT cell in
either release. Fill, tap and decap cells, which leak nothing in the kit's
Liberty, and the macros are left out here (``build/lp/leakage_LEVEL_VARIANT.csv``
holds them).

The whole block by part (``build/lp/leakage_block.txt``,
``scripts/leakage_block.py``), the kit's Liberty for standard cells and the
SRAMs' Liberty, which is typical only, so the SRAMs' figure is an estimate
and stands for SS too:

.. code-block:: none

   ==================== ======== ======== ======== ========
   Part (uW)            1.1 TT   1.1 SS   1.2 TT   1.2 SS
   ==================== ======== ======== ======== ========
   four tiles              66.02   672.60    34.69   366.60
   writer                   7.11    83.97     3.20    36.91
   top's own cells          5.85    65.51     2.63    30.81
   standard cells          78.98   822.07    40.52   434.32
   22 SRAMs (estimate)   2835.80  2835.80  2835.80  2835.80
   block                 2914.78  3657.87  2876.32  3270.12
   ==================== ======== ======== ======== ========

The SRAMs hold 97% of the block's leakage at TT by this model, so the
recovery reaches only the standard cells' 2.7% of it (22.5% at SS); release
1.2 takes the standard cells from 78.98 to 40.52 uW at TT (51.3%) and from
822.1 to 434.3 uW at SS (52.8%).

The aim at the tile
-------------------

The tile's best figure within the margin policy is run e's, 0.0059214 mW
(50.8%); run d's 50.13% came with the cells on the ports' paths swapped. 4,203 LVT
cells keep their class, 6.68 of the 8.67 uW that the kit's Liberty gives
the tile at TT. 4,139 of them are cells that the stage may swap: 1,228
full adders (2.47 uW), 375 AO32, 504 inverters and 217 scan flip-flops
(0.68 uW), the multipliers' and adders' cells of the cost datapath; the
rest lie on the ports' paths. In release 1.1 their paths stood 6 to 135 ps
over the guard; in release 1.2's profile (``make
lp-profile-cvb_tile-1.2``) 3,142 LVT cells lie on paths within 5 ps of the
worst setup slack and 3,788 within 10 ps. An RVT step on any of them puts
a path under +35 ps.

.. image:: pictures/cvb_tile_lp_vt.png

``runs/pictures/cvb_tile_lp_vt.png`` (``make picture-lp-cvb_tile``): the
routed tile of release 1.2, HVT, RVT and LVT cells in their own colours,
with the 403 LVT cells outlined whose release 1.1 slack stood within 20 ps
of the guard. They run in chains along the cost datapath's adders.

Sign-off of release 1.2
-----------------------

``signoff/cvb_tile_lp.toml``, ``cvb_writer_lp.toml`` and ``cvb_lp.toml``
keep their frozen settings: start from release 1.1's routed DEF, keep
ports, logic, clock tree, placement, pins, pin order and outline, with M1
to M9 and V0 to V8 frozen. Goals: no cell added, removed or moved, no net
rerouted, cells resized at most the stage's swaps (12,794, 18,096 and
8,835), and the leakage aim. Whole runs with ``--record``:

.. code-block:: none

   cvb_tile_lp: setup_slack_ns=0.035013 hold_slack_ns=0.013225 std_cell_leakage_mw=0.0059214
   OPEN  goals        6 of 7 items passed   fail std_cell_leakage_mw: 0.0059214 (at most 0.005828)
   SIGNOFF OPEN cvb_tile_lp (not signed off): 28 passed; open: goals

   cvb_writer_lp: setup_slack_ns=0.03605 hold_slack_ns=0.013439 std_cell_leakage_mw=0.0023983
   SIGNOFF PASS cvb_writer_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cvb_lp: setup_slack_ns=0.050012 hold_slack_ns=0.015604 std_cell_leakage_mw=0.0020726
   OPEN  levels       1 of 2 items passed   fail cvb_tile: build/signoff/cvb_tile_lp/report.json says OPEN
   SIGNOFF OPEN cvb_lp (not signed off): 29 passed; open: levels

Each run's frozen check passed its 25 items, and the goals on cells added,
removed and moved, nets rerouted and cells resized passed at every level.
The tile's run read the pending row of run d, whose figure it renewed.

Checks on the flat routed design
--------------------------------

``make -k checks check-cases CHECK_RELEASE=1.2``, on the three sign-off
runs' netlists and extraction:

.. code-block:: none

   flat func slow: setup 35.0 ps (0 failing), hold 25.0 ps (0 failing)
   flat func fast: setup 158.6 ps (0 failing), hold 13.2 ps (0 failing)
   budget correlation: FAIL, 79 of 2088 port checks more optimistic than flat by over 25 ps
   LATENCY 14 cycles: 12064 words
   SHIFT: 16 chains, 0 errors
   RESET control outputs known from cycle 4, 0 unknown samples after cycle 4
   design figures: PASS, 25 figures met (SLVT 0% at every level, tile utilization 59.8%)

Every bad case of the checks was refused. Flat setup is +35.0 ps against
the policy's +30 (release 1.1: +36.9, third attempt: +30.1).

The budget correlation fails, so the margin policy is **not met**: 79 of
the writer's ``cost_data`` outputs read 26.3 to 42.3 ps better in the
writer's own sign-off, against its output budget, than in flat timing
(worst ``u_writer/cost_data[31]``); release 1.1 and the third attempt had
16.4 ps at most. Run e keeps every cell on the writer's and the top's paths
to those ports at its release 1.1 class, so the paths themselves did not
change. The flat check times the top's ports from the register that the
constraints pick near the mean clock arrival (``at_mean_arrival``), and
the top's sign-off picked ``u_parser.g_beat[1].beat_q[41]`` in this run
against ``u_sequencer.g_half[1].record_q[80]`` in releases 1.1 and 1.2's
third attempt; a later pick moves every output's required time earlier.
That the same shift explains the flat figure was not shown: a probe of the
flat session's pick printed nothing and was not repeated. The row stands
in ``signoff/pending`` as ``budgets-1.2``.

Views and GDS against release 1.1
---------------------------------

- LEF: the views of all three levels equal release 1.1's byte for byte
  (``cmp`` in each ``views-lp-LEVEL`` rule).
- GDS: each level's merge includes the HVT class's GDS. ``make
  gds-implant-diff`` passes at every level: every reference in the same
  place with the same or a swapped master, and every swapped master pair,
  flattened, differing only on the implant layers (98/0 for LVT, 110/0 for
  HVT).

  .. code-block:: none

     cvb_tile:   12794 swapped to a higher threshold class (L->R 3810, L->HVT 1552, R->HVT 7432), 0 cells with other changes
     cvb_writer: 18096 swapped to a higher threshold class (L->R 92, L->HVT 502, R->HVT 17502), 0 cells with other changes
     cvb:        39725 swapped to a higher threshold class (L->R 4544, L->HVT 2636, R->HVT 32545), 0 cells with other changes

  The top's count holds its own 8,835 and the partitions'. ``make
  gds-implant-diff-cases`` shows it refusing a moved M2 wire, an LVT
  reference made SLVT, an RVT reference made LVT and HVT references made
  RVT or LVT.
- Hand-off: ``make handoff HANDOFF_RELEASE=1.2`` is refused at its
  sources, since the tile's and the top's sign-off runs say OPEN.

What was not done
-----------------

- The tile's aim, by 0.8 points; it stays open in ``signoff/pending``.
  Release 1.2 is therefore not signed off, has no tag and no hand-off.
- A change of cell size, or of the clock tree, which the release does not
  allow.
- Tile runs b and c were judged by the stage's estimate only.
- The budget correlation of the flat design (79 writer outputs over 25
  ps); its cause is not shown.
- A release run of this attempt: the development build ended too late for
  one. The lock check in a release run therefore stays unshown.
