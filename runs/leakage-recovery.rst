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

**Status: signed off.** The release run of ``a28027b`` gave ``SIGNOFF
PASS`` at every level of releases 1.0, 1.1 and 1.2, the lock check
included, and every project check passed (``runs/release-1.2.rst``); tag
``v1.2`` marks that commit. Release 1.2 meets its
leakage aim at every level by sign-off's figures and keeps every margin
of its policy: the tile 48.2% of release 1.1's standard-cell leakage at
TT, the writer 43.7%, the top's own cells 48.1% and the whole block 47.7%.
The release run's swaps, sign-off figures, check lines, endpoint margins,
leakage tables and picture equal the development build's below.

Figures below come from the development build of ``3dbdcb3`` on
2026-12-23, which rebuilt release 1.0's layouts, release 1.1 and its
sign-off runs from an empty build folder and then release 1.2, four
threads for each tool run.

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
4. LVT and RVT to RVT or HVT,    48.2%      43.7%      48.1%      the HVT class, and each cell weighed
   by leakage saved per ps,                                       by its own leakage in release 1.1's
   from release 1.1 again                                         sign-off (tile run f)
================================ ========== ========== ========== ===================================

The fourth attempt is release 1.2. It starts again from release 1.1's
routed databases, with the third attempt's setting: sign-off's SS and FF
extraction of release 1.1 and its effective func constraints, the order
partitions, views, top, and four threads. Its first five tile runs
(a to e, below) weighed each cell by the kit's Liberty default and left
the tile at 50.8%; run f, which weighs each cell by sign-off's own
leakage of it, is release 1.2.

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
- The estimate of standard-cell leakage takes each cell's leakage at TT
  from release 1.1's sign-off power run of its level (sign-off's
  ``power/instances.tsv``), scaled for a swapped cell by the ratio of the
  kit's Liberty defaults of the new and old masters
  (``scripts/master_leakage.py``). Sign-off's leakage of a cell depends on
  its inputs' states: in the tile it ran from 0.37 to 1.07 times the
  Liberty default (full adders 0.48, scan flip-flops 1.07), so the sum of
  defaults that runs a to e used read the tile 1.8 points over sign-off's
  figure and chose its cells by a wrong weight. On run e's 12,794 swaps the
  new estimate of the swapped cells came within 0.5% of sign-off's figure
  for them (618.8 against 621.5 nW). The aim with its margin is 48% of
  release 1.1's. The stage refuses a table whose cell has another master
  than the database gives it (``make lp-cases``).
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
cvb_tile    3,868  1,565  7,469  32     +41.10, +35.01   +13.33, +14.02 2,695 s
cvb_writer  45     492    17,218 3      +30.39, +30.39   +15.11, +15.51 243 s
cvb (own)   577    567    7,624  0      +52.59, +52.29   +14.52, +15.60 169 s
=========== ====== ====== ====== ====== ================ ============== ==========

Stage times are the development build's, where the tile's stage ran
beside two sign-off runs; alone, the same stage took 1,085 s on the day
before. The writer's three undone swaps mended three slew misses. The writer's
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

- Writer: the first pass, over +95 ps, took 17,758 of its 19,053 cells,
  and the estimate stood at 43.5%, under the aim with its margin, so no
  later pass ran. The 968 LVT cells left lie on paths nearer the guard or
  on the ports' paths (4,108 cells kept for the budgets).
- Top: the first pass took 60.2%, the second (LVT cells over +66 ps) 48.7%,
  and the third stopped at the aim, 48.0%, 13 cells in. The 3,065 cells on
  the boundary paths, and 804 LVT cells, keep their class.
- Tile, by pass (estimate after each):

  ==== ======== ======= ===== ======= ========
  Pass Floor    Moves   Taken Refused Estimate
  ==== ======== ======= ===== ======= ========
  1    +95 ps   L and R 7,392 5,942   80.4%
  2    +65 ps   L       2,232 4,273   63.3%
  3    +50 ps   L       900   4,527   55.5%
  4    +35 ps   L       637   4,054   49.8%
  5    +65 ps   R       288   2,073   49.6%
  6    +50 ps   R       758   3,880   49.1%
  7    +35 ps   R       1,609 7,309   48.0%, stopped at the aim
  ==== ======== ======= ===== ======= ========

  The endpoint check took back 32 moves in three rounds (25, 6 and 1
  endpoints broken, then none), and the estimate ended at 48.1%. LVT
  cells go before RVT cells near the guard because an RVT cell saves about
  a tenth of what an LVT cell saves for the same slack: a first run that
  moved both classes in every pass took 2,254 RVT to HVT swaps under
  +95 ps for 266 nW, on paths whose LVT cells then could not move.
  Against run e, sign-off's weights made the stage take 64 more LVT scan
  flip-flops (which leak 1.07 times their default in sign-off, 172 nW
  saved) and fewer full adders (0.48 times, 82 nW less). The last RVT
  pass stopped at the aim with 7,309 of its cells refused or not reached.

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
time                                    +35.01 ps  36 ps over, a fault of the check (below)
e. as d, every port path kept  52.6%    50.80%,    79 such budgets over 25 ps; the Liberty
                                        +35.01 ps  sum read the tile 1.8 points high
f. as e, each cell weighed by  48.1%    48.17%,    release 1.2: the aim met with 2 points
its sign-off leakage, aim                +35.15 ps  of margin; 0 budgets over 25 ps
less 2 points
============================== ======== ========== ============================================

Runs a to e's sign-off figures are from development builds of the day
before; run f's are from its development build and its release run.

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
  flat design 69 of the writer's ``cost_data`` outputs read 26 to 36 ps
  more optimistic in their budget than in flat timing (``make
  check-budgets``; release 1.1: 16.4 ps at most), and 79 in run e, which
  kept every cell on a port path at its class. The fault was the check's.
  Port delays count from a register at the mean clock arrival, which the
  constraints pick when they are read, and over 4,000 of the writer's
  registers lie within a fraction of a ps of that mean. The check's own
  timing session picked ``u_output.output_beat[40]``, on the clock leaf of
  the ``cost_data`` launch registers, where the writer's sign-off had
  picked ``u_input.data[249]``; the shared leaf gave the check 51.4 ps of
  clock reconvergence credit on those outputs against 19.8 ps. The check
  now reads the reference pin from the constraints that each partition's
  sign-off run wrote, at each corner, and refuses constraints that name
  more or fewer than one (``tests/cases/effective_two_references.sdc``).
  With it, releases 1.0, 1.1 and run e of 1.2 pass: 2,088 ports within
  25 ps of flat.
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
            35.08 /      13.32 /      320 of 5,988 241.4            27.7             22.1
            35.15        14.02
cvb_writer  45.71 /      15.10 /      3 / 41 / 3   352.9 / 352.9 /  46.4 / 46.4 /    26.6 / 26.6 /
            36.16 /      15.10 /      of 10,822    352.6            46.0             27.0
            45.88        15.51
cvb (own)   54.02 /      14.52 /      3 / 46 / 5   443.8 / 443.8 /  41.2 / 41.2 /    30.0 / 30.0 /
            35.27 /      15.80 /      of 5,413     443.6            41.2             30.2
            52.69        15.60
=========== ============ ============ ============ ================ ================ ================

The fourth attempt's column is run f. The writer and the top, which
stopped at the aim with slack to spare, keep 3 and 5 endpoints within
5 ps of their worst (3 each in release 1.1; run e had 5 and 32), and the
writer's worst setup moved from +45.71 to +45.88 ps. The tile, which
needs its near-critical LVT cells to reach the aim, spent its slack to
the guard: 320 endpoints within 5 ps (run e 317, the third attempt 189),
and 470 within 10 ps. That wall is the price of the tile's aim; it leaves
the tile no slack for a later ECO on those paths. Registers changed class
at every level, yet sign-off's insertion delay, clock skew and port skew
moved by at most 0.4 ps.

Leakage
-------

Sign-off's standard-cell leakage is its ``leakage_power_mw`` at TT less the
SRAMs': 2.0624 mW for the writer's 16 cost SRAMs and 0.7734 mW for the
top's 6 line SRAMs; the partitions add nothing to the top's figure.

=========== ================ ================ ================ ================
Level       Release 1.1 (uW) Attempt 3 (uW)   Attempt 4, run e Attempt 4, run f
                                              (uW)             (release 1.2, uW)
=========== ================ ================ ================ ================
cvb_tile    11.656           6.379 (54.7%)    5.921 (50.8%)    5.615 (48.2%)
cvb_writer  5.697            3.325 (58.4%)    2.398 (42.1%)    2.488 (43.7%)
cvb (own)   4.416            2.673 (60.5%)    2.073 (46.9%)    2.124 (48.1%)
whole block 56.737           31.51 (55.5%)    28.157 (49.6%)   27.072 (47.7%)
=========== ================ ================ ================ ================

The whole block is four tiles, the writer and the top's own cells. By
sign-off's figures every level and the whole block are under half of
release 1.1's. Run f spends less at the writer and the top than run e did,
since each now stops at 48% by an estimate that reads sign-off's figure
closely, and more at the tile, which reaches the aim.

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
   cvb_tile   1.2     HVT   registers       922   0.0593   0.7405
   cvb_tile   1.2     HVT   logic         8,112   0.2258   2.8693
   cvb_tile   1.2     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.2     RVT   registers     1,851   0.5186   7.1186
   cvb_tile   1.2     RVT   logic         6,807   0.9986  13.5798
   cvb_tile   1.2     LVT   registers       179   0.5715   5.5502
   cvb_tile   1.2     LVT   logic         3,953   6.0101  58.2131
   cvb_writer 1.1     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.1     RVT   registers     4,234   1.1855  16.2724
   cvb_writer 1.1     RVT   logic        17,427   2.3872  32.7297
   cvb_writer 1.1     LVT   registers        80   0.2685   2.6043
   cvb_writer 1.1     LVT   logic         1,425   3.0584  29.4374
   cvb_writer 1.2     HVT   registers     3,405   0.2225   2.7817
   cvb_writer 1.2     HVT   logic        14,305   0.4526   5.8920
   cvb_writer 1.2     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.2     RVT   registers       844   0.2436   3.3445
   cvb_writer 1.2     RVT   logic         3,644   0.5172   7.0932
   cvb_writer 1.2     LVT   registers        65   0.1998   1.9377
   cvb_writer 1.2     LVT   logic           903   1.4736  14.2318
   cvb        1.1     RVT   clock tree      240   0.1054   1.4579
   cvb        1.1     RVT   registers     1,444   0.4245   5.8269
   cvb        1.1     RVT   logic        10,862   1.7040  23.4756
   cvb        1.1     LVT   registers        22   0.0722   0.7012
   cvb        1.1     LVT   logic         1,926   3.5458  34.0454
   cvb        1.2     HVT   registers       814   0.0544   0.6816
   cvb        1.2     HVT   logic         7,377   0.2538   3.3876
   cvb        1.2     RVT   clock tree      240   0.1054   1.4579
   cvb        1.2     RVT   registers       646   0.1976   2.7127
   cvb        1.2     RVT   logic         4,613   0.7562  10.4285
   cvb        1.2     LVT   registers         6   0.0171   0.1665
   cvb        1.2     LVT   logic           798   1.3893  13.2743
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
   four tiles              66.02   672.60    34.28   362.60
   writer                   7.11    83.97     3.32    38.21
   top's own cells          5.85    65.51     2.77    32.11
   standard cells          78.98   822.07    40.38   432.92
   22 SRAMs (estimate)   2835.80  2835.80  2835.80  2835.80
   block                 2914.78  3657.87  2876.18  3268.72
   ==================== ======== ======== ======== ========

The SRAMs hold 97% of the block's leakage at TT by this model, so the
recovery reaches only the standard cells' 2.7% of it (22.5% at SS); release
1.2 takes the standard cells from 78.98 to 40.38 uW at TT (51.1%) and from
822.1 to 432.9 uW at SS (52.7%). By the kit's Liberty defaults the block
stays over half; by sign-off's state-dependent figures, which the aim is
judged by, it is under (above).

The aim at the tile
-------------------

Run f meets the aim at the tile: 0.0056151 mW, 48.2% of release 1.1's,
with setup at +35.15 ps. The cells that keep a lower class, and the paths
that hold them:

- 4,132 LVT cells keep their class. In sign-off's power run they leak
  4,085 of the tile's 5,615 nW: 1,372 full adders 1,295 nW, 179 scan
  flip-flops 606 nW, 412 AO32 284 nW and 582 inverters 234 nW, the
  multipliers' and adders' cells of the cost datapath, and the cells on
  the ports' paths, which keep their class for the budgets.
- In release 1.2's profile (``make lp-profile-cvb_tile-1.2``, the stage's
  timing with sign-off's extraction), 3,143 LVT cells lie on paths within
  5 ps of the worst setup slack and 3,804 within 10 ps; 366 endpoints lie
  within 5 ps there. An RVT step on such a cell puts its path under the
  +35 ps guard.
- The stage stopped at the aim with its margin, so it took no more of
  them than the aim needed: the last RVT pass ended with 7,309 cells
  refused or not reached.

.. image:: pictures/cvb_tile_lp_vt.png

``runs/pictures/cvb_tile_lp_vt.png`` (``make picture-lp-cvb_tile``): the
routed tile of release 1.2 in the four classes' colours (HVT 9,034, RVT
9,080, LVT 4,132, SLVT 0), with the 410 LVT cells outlined whose release
1.1 slack stood within 20 ps of the guard. They run in chains along the
cost datapath's adders.

Sign-off of release 1.2
-----------------------

``signoff/cvb_tile_lp.toml``, ``cvb_writer_lp.toml`` and ``cvb_lp.toml``
keep their frozen settings: start from release 1.1's routed DEF, keep
ports, logic, clock tree, placement, pins, pin order and outline, with M1
to M9 and V0 to V8 frozen. Goals: no cell added, removed or moved, no net
rerouted, cells resized at most the stage's swaps (12,902, 17,755 and
8,768, which each comment states), and the leakage aim. The development
build of ``3dbdcb3`` ran each level's whole sign-off with ``--record``,
which wrote the levels' rows of ``runs/signoff.csv``:

.. code-block:: none

   cvb_tile_lp: setup_slack_ns=0.035146 hold_slack_ns=0.014018 std_cell_leakage_mw=0.0056151
   SIGNOFF PASS cvb_tile_lp: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

   cvb_writer_lp: setup_slack_ns=0.045884 hold_slack_ns=0.015505 std_cell_leakage_mw=0.0024877
   SIGNOFF PASS cvb_writer_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   cvb_lp: setup_slack_ns=0.052686 hold_slack_ns=0.015604 std_cell_leakage_mw=0.0021238
   SIGNOFF PASS cvb_lp: 30 passed; not applicable: antenna, rebuilt, faults, record

Each run's frozen check passed its 25 items, the lock check its 2, and the
goals (7, 7 and 9 items) passed at every level. ``signoff/pending`` is
empty. The release run's verdicts, at the release bars and with the
record check comparing these rows, are in ``runs/release-1.2.rst``.

Checks on the flat routed design
--------------------------------

``make -k checks check-cases CHECK_RELEASE=1.2``, on the three sign-off
runs' netlists and extraction, in the development build of ``3dbdcb3``:

.. code-block:: none

   flat func slow: setup 35.0 ps (0 failing), hold 25.0 ps (0 failing), 0 nets without parasitics, routed, propagated clocks
   flat func fast: setup 158.6 ps (0 failing), hold 14.0 ps (0 failing), 0 nets without parasitics, routed, propagated clocks
   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top
   LATENCY 14 cycles: 12064 words
   scan shift: 16 chains shifted through every level
   RESET control outputs known from cycle 4, 0 unknown samples after cycle 4, 1 strips out
   design figures: PASS, 25 figures met

Every bad case of the checks was refused. Flat setup is +35.0 ps against
the policy's +30 (release 1.1: +36.9, third attempt: +30.1), and the most
optimistic budget is the writer's ``cost_data`` at 12.8 ps over flat
(limit 25). SLVT is 0% at every level and the tile's utilization 59.8%.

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

     cvb_tile:   12902 swapped to a higher threshold class (L->R 3868, L->HVT 1565, R->HVT 7469), 0 cells with other changes
     cvb_writer: 17755 swapped to a higher threshold class (L->R 45, L->HVT 492, R->HVT 17218), 0 cells with other changes
     cvb:        39425 swapped to a higher threshold class (L->R 4490, L->HVT 2624, R->HVT 32311), 0 cells with other changes

  The top's count holds its own 8,768 and the partitions' 12,902 and
  17,755, each partition's GDS once. ``make
  gds-implant-diff-cases`` shows it refusing a moved M2 wire, an LVT
  reference made SLVT, an RVT reference made LVT and HVT references made
  RVT or LVT.
- Hand-off: ``make handoff HANDOFF_RELEASE=1.2`` builds in the release
  run's clone (76 files, 551 MB, 177 s), as in the development build, and
  ``make handoff-compare handoff-compare-cases`` passes: each level's LEF
  equals release 1.1's byte for byte, and its GDS differs from release
  1.1's only on the implants.

What was not done
-----------------

- A change of cell size, or of the clock tree, which the release does not
  allow.
- Tile runs b and c were judged by the stage's estimate only; runs a to e
  were not repeated with the fixed budget check, but for run e, which
  passed it.
- The tile's wall of 320 endpoints within 5 ps of its worst setup slack
  was not lowered: fewer near-critical LVT cells would leave the tile over
  the aim's 48% estimate.
- Sign-off's leakage of a cell depends on its inputs' states in sign-off's
  power run; the stage weighs each cell by release 1.1's figure, and a
  swapped cell's by the ratio of Liberty defaults, so its estimate of a
  swap is not sign-off's own (0.5% apart on run e's swaps).
- Why sign-off's pick of the ports' reference register landed 23 ps off
  the mean clock arrival in tile run a was not found.
