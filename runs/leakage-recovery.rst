Release 1.2: leakage recovery by threshold-voltage swap
=======================================================

Release 1.2 is release 1.1 with LVT cells swapped in place to their RVT
twins where the timing allows. The twins share footprint, pins and
obstructions, so no cell moves and no wire changes; only the threshold
implant and the master name differ. Clock-tree cells and clock gates keep
their masters. Releases 1.0 and 1.1 are unchanged.

**Status: not signed off.** Each level's whole sign-off says ``SIGNOFF
OPEN``: every check passes but the goal on standard-cell leakage, whose
bound is the release's aim of 50% of release 1.1's, and at the top the
levels check, which needs the partitions' own runs to pass. Every margin of
the policy is met, and every project check passes on the flat routed
design. The open items are listed in ``signoff/pending``.

Figures below come from a development build on 2026-12-22, the build folder
emptied and rebuilt from committed files at the start, four threads for
each tool run. Its stages and sign-off runs used the files of ``73d6dc3``
(tile and writer stages) and ``146dec8`` (the top's stage, and every
sign-off configuration); the two differ in the top's boundary option and
the stage's messages only. The release run of ``146dec8``
(``runs/release-1.2.rst``) rebuilt all of it from an empty folder and gave
every figure below again.

Three attempts
--------------

================================ ========== ========== ========== ===================================
Attempt                          Tile TT    Writer TT  Top TT     What decided it
                                 sign-off   sign-off   sign-off
================================ ========== ========== ========== ===================================
1. greedy by slack, flow's       61.2% own  not run    not run    an estimate of an earlier build
   extraction, +35 ps guard      sum
2. slack first above 95 ps,      57.9%      59.0%      not run    guard on the flow's extraction and
   then area over slack cost                                      constraints, +36.48 ps at the tile's
                                                                  start against sign-off's +41.1
3. as 2, on release 1.1's        54.7%      58.4%      60.5%      the guard in sign-off's own terms
   sign-off extraction and                                        (its SS and FF parasitics and its
   effective constraints                                          effective constraints of func mode
                                                                  at SS); the top keeps its boundary
================================ ========== ========== ========== ===================================

The third attempt is release 1.2. Its stage reads release 1.1's tile at
+41.10 ps setup and +13.33 ps hold, sign-off's own figures to 0.01 ps. Two
faults were found and mended on the way, each by a sign-off or check run:

- The writer's first run of the third attempt still read the project's own
  constraints, where the budgets of ``cost_ready`` and the scan outputs
  stand apart from sign-off's; it signed off at +34.05 ps. With sign-off's
  effective constraints it signs off at +36.16 ps. Those constraints are
  written in ns, and read as ps they give release 1.1 a slack of -758 ps:
  the stage now refuses any negative start (``make lp-cases``).
- The top's first run signed off at +34.25 ps, 0.8 ps under the stage's
  own figure on a path from a line SRAM into the launch registers, and the
  flat design then missed two aims: flat setup +19.8 ps (from the
  ``feat_valid`` input into the parser) and two partition inputs 32 and 33
  ps past their budgets (``u_tile3/config_set``, ``u_writer/rst_n``). The
  top's guard is now +36 ps, and its stage keeps every cell in the fan-in
  of a partition input, the fan-out of a partition output and the cones of
  the top's ports (3,071 cells, 193 of them LVT), since flat timing and the
  budgets judge those paths in terms that the top's constraints and the
  partitions' views do not give.

The swap stage
--------------

``make lp-cvb_tile lp-cvb_writer``, then ``views-lp-cvb_tile`` and
``views-lp-cvb_writer``, then ``lp-cvb`` and ``views-lp-cvb``
(``lp/lp.mk``, ``flow/scripts/vt_swap.tcl``). Each level starts from
release 1.1's routed database, with sign-off's SS and FF extraction of
release 1.1 for the slow and fast corners and sign-off's effective
constraints of func mode at SS; the top reads the new partition views.
Candidates are LVT cells other than fill, clock gates and drivers of clock
nets whose worst output slack is at or above the guard (+35 ps, +36 at the
top). Cells with 60 ps or more over the guard are swapped first, by slack;
the rest are ranked by area over the slack that their swap alone costs.
Each swap is kept only if no pin of the cell and no driver of its inputs
falls below the guard (or its slack before), and for a register no hold
slack falls below zero. An endpoint check then undoes swaps on the worst
path of any endpoint below the guard or below zero hold, and the stage
fails if a slew, capacitance or fan-out miss is added. Threads are pinned
at four.

=========== ======= ============= ====== ================ ============== ==========
Level       Swapped Kept LVT      Undone Setup, stage     Hold, stage    Stage time
                                         (1.1 to 1.2)     (1.1 to 1.2)
=========== ======= ============= ====== ================ ============== ==========
cvb_tile    5,544   4,021         26     +41.10, +35.01   +13.33, +13.33 140 s
cvb_writer  1,399   106           0      +30.39, +30.39   +15.11, +15.11 19 s
cvb (own)   1,451   497 (193 on   0      +36.31, +36.04   +14.52, +15.80 35 s
                    the boundary)
=========== ======= ============= ====== ================ ============== ==========

Stage times include the final report and the GDS merge; the tile's and
writer's come from the files' times, the top's from the stage's own record.
The writer's stage reads its lockup-latch paths to ``scan_out`` at +30.39
ps, which sign-off times at +75 ps and leaves out of its figure, so those
endpoints hold their release 1.1 slack. The top's start is release 1.1's
top with release 1.2's partition views. No slew, capacitance or fan-out
miss was added at any level (0 before and after), no SLVT cell was added,
and no RVT cell became LVT (leakage table).

Timing and leakage, release 1.1 against 1.2
-------------------------------------------

Sign-off's own figures: setup at SS and hold at FF over both modes, and the
endpoints within 5 ps of the worst setup slack in its timing facts of func
mode at SS (``make endpoint-margins``, ``scripts/endpoint_margin.py``; the
endpoints that sign-off sets aside from its figure are not counted).

=========== ============ ============ ================ ====================== =======================
Level       Setup (ps)   Hold (ps)    Endpoints within Std-cell leakage, TT   Own sum TT / SS (uW)
            1.1 / 1.2    1.1 / 1.2    5 ps, 1.1 / 1.2  sign-off (uW)
=========== ============ ============ ================ ====================== =======================
cvb_tile    41.11 /      13.32 /      7 / 189          11.656 / 6.379         16.504 / 9.317 (56.5%),
            35.08        13.32        of 5,988         (54.7%)                168.15 / 102.02 (60.7%)
cvb_writer  45.71 /      15.10 /      3 / 41           5.697 / 3.325          7.111 / 4.288 (60.3%),
            36.16        15.10        of 10,822        (58.4%)                83.97 / 58.12 (69.2%)
cvb (own)   54.02 /      14.52 /      3 / 46           4.416 / 2.673          5.852 / 3.518 (60.1%),
            35.27        15.80        of 5,413         (60.5%)                65.51 / 44.14 (67.4%)
whole block n/a          n/a          n/a              56.74 / 31.51 (55.5%)  78.98 / 45.07 (57.1%),
                                                                              822.1 / 510.3 (62.1%)
=========== ============ ============ ================ ====================== =======================

The whole block is four tiles, the writer and the top's own cells.
Sign-off's standard-cell leakage is its ``leakage_power_mw`` at TT less the
SRAMs': 2.0624 mW for the writer's 16 cost SRAMs and 0.7734 mW for the top's
6 line SRAMs; the partitions add nothing to the top's figure. The own sum
is the kit's Liberty leakage of every placed cell (``make leakage-table``,
``scripts/leakage_table.py``, seen to refuse a cell missing from the
Liberty in ``make leakage-table-cases``); SS is at 100 C.

Cells by threshold class and group (own sum; clock tree counts every
driver of a clock net and every clock gate):

.. code-block:: none

   ========== ======= ===== ========== ======== ======== ========
   Level      Release Class Group      Cells    TT (uW)  SS (uW)
   ========== ======= ===== ========== ======== ======== ========
   cvb_tile   1.1     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.1     RVT   registers     2,554   0.7087   9.7274
   cvb_tile   1.1     RVT   logic         9,705   1.2410  16.9515
   cvb_tile   1.1     LVT   registers       398   1.1736  11.4023
   cvb_tile   1.1     LVT   logic         9,167  13.1944 127.4880
   cvb_tile   1.2     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.2     RVT   registers     2,807   0.7812  10.7226
   cvb_tile   1.2     RVT   logic        14,996   2.0028  27.2919
   cvb_tile   1.2     LVT   registers       145   0.4748   4.6103
   cvb_tile   1.2     LVT   logic         3,876   5.8722  56.8159
   cvb_writer 1.1     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.1     RVT   registers     4,234   1.1855  16.2724
   cvb_writer 1.1     RVT   logic        17,427   2.3872  32.7297
   cvb_writer 1.1     LVT   registers        80   0.2685   2.6043
   cvb_writer 1.1     LVT   logic         1,425   3.0584  29.4374
   cvb_writer 1.2     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.2     RVT   registers     4,295   1.2091  16.5971
   cvb_writer 1.2     RVT   logic        18,765   2.6855  36.8366
   cvb_writer 1.2     LVT   registers        19   0.0400   0.3874
   cvb_writer 1.2     LVT   logic            87   0.1419   1.3727
   cvb        1.1     RVT   clock tree      240   0.1054   1.4579
   cvb        1.1     RVT   registers     1,444   0.4245   5.8269
   cvb        1.1     RVT   logic        10,862   1.7040  23.4756
   cvb        1.1     LVT   registers        22   0.0722   0.7012
   cvb        1.1     LVT   logic         1,926   3.5458  34.0454
   cvb        1.2     RVT   clock tree      240   0.1054   1.4579
   cvb        1.2     RVT   registers     1,464   0.4314   5.9214
   cvb        1.2     RVT   logic        12,293   1.9640  27.0428
   cvb        1.2     LVT   registers         2   0.0057   0.0555
   cvb        1.2     LVT   logic           495   1.0119   9.6596
   ========== ======= ===== ========== ======== ======== ========

No level has an SLVT cell in either release. Fill, tap and decap cells,
which leak nothing in the kit's Liberty, and the macros are left out here
(``build/lp/leakage_LEVEL_VARIANT.csv`` holds them).

The aim and why it is missed
----------------------------

The release's aim is standard-cell leakage at TT of at most 50% of release
1.1's at each level and for the whole block. Three attempts missed it; the
best is the third, above.

- The writer cannot meet it by this swap at all: its RVT cells already leak
  51% of release 1.1's standard-cell leakage, so with every LVT cell
  swapped the floor is about 56%. Only a class above RVT could go lower,
  which this release does not use.
- The tile keeps 4,021 LVT cells, 5.87 uW of its 9.32 uW at TT: 1,057 full
  adders, and-or gates, and 145 scan flip-flops of the cost datapath. Every
  one of them sits on a path that the swap has brought to the guard: in the
  stage's profile of release 1.2 (``make lp-profile-cvb_tile-1.2``), 2,702
  of them lie on paths within 5 ps of the worst setup slack and 3,828
  within 15 ps, and the endpoints within 5 ps of the worst rose from 7 to
  189. The tile's release 1.1 paths spread evenly from +41 to +141 ps,
  with 9,031 of its 9,565 LVT cells on paths within 100 ps of the worst
  (``make lp-profile-cvb_tile-1.1``), so there was no band of free slack to
  spend.
- The top keeps 497 LVT cells: 193 on paths across the partitions' pins
  and the top's ports, kept so that flat timing and the budgets hold, and
  304 at its +36 ps guard.

.. image:: pictures/cvb_tile_lp_vt.png

``runs/pictures/cvb_tile_lp_vt.png`` (``make picture-lp-cvb_tile``): the
routed tile of release 1.2, RVT cells and LVT cells in their own colours,
with the 420 LVT cells outlined whose release 1.1 slack stood within 20 ps
of the guard. They run in chains along the cost datapath's adders.

Sign-off of release 1.2
-----------------------

``signoff/cvb_tile_lp.toml``, ``cvb_writer_lp.toml`` and ``cvb_lp.toml``
include each level's locked limits and start ``[frozen]`` from release 1.1's
routed DEF, keeping ports, logic, clock tree, placement, pins, pin order and
outline with M1 to M9 and V0 to V8 frozen; ``netlist`` and ``base_layers``
are not kept, since a swap changes a cell's master name and implant. Goals:
no cell added, removed or moved, no net rerouted, cells resized at most the
stage's swaps, and the leakage aim. Whole runs with ``--record``:

.. code-block:: none

   cvb_tile_lp: setup_slack_ns=0.035077 hold_slack_ns=0.013322 std_cell_leakage_mw=0.0063793
   OPEN  goals        6 of 7 items passed   fail std_cell_leakage_mw: 0.0063793 (at most 0.005828)
   SIGNOFF OPEN cvb_tile_lp (not signed off): 28 passed; open: goals

   cvb_writer_lp: setup_slack_ns=0.036158 hold_slack_ns=0.015102 std_cell_leakage_mw=0.0033251
   OPEN  goals        6 of 7 items passed   fail std_cell_leakage_mw: 0.0033251 (at most 0.0028485)
   SIGNOFF OPEN cvb_writer_lp (not signed off): 28 passed; open: goals

   cvb_lp: setup_slack_ns=0.035266 hold_slack_ns=0.015797 std_cell_leakage_mw=0.0026726
   OPEN  levels       0 of 2 items passed   cvb_tile, cvb_writer: report.json says OPEN
   OPEN  goals        8 of 9 items passed   fail std_cell_leakage_mw: 0.0026726 (at most 0.002208)
   SIGNOFF OPEN cvb_lp (not signed off): 28 passed; open: levels, goals

Each run's frozen check passed its 25 items, and the goals on cells added,
removed and moved, nets rerouted and cells resized passed at every level.

Checks on the flat routed design
--------------------------------

``make checks check-cases CHECK_RELEASE=1.2``, on the three sign-off runs'
netlists and extraction, 88 s:

.. code-block:: none

   flat func slow: setup 30.1 ps (0 failing), hold 24.3 ps (0 failing)
   flat func fast: setup 159.6 ps (0 failing), hold 13.3 ps (0 failing)
   budget correlation: PASS, 2088 ports within 25 ps of flat (most optimistic 16.4 ps, u_writer/cost_data[114])
   LATENCY 14 cycles: 12064 words
   SHIFT: 16 chains, 0 errors
   RESET control outputs known from cycle 4
   design figures: PASS, 25 figures met (SLVT 0% at every level, tile utilization 59.8%)

Every bad case of the checks was refused. Flat setup is +30.1 ps against
the policy's +30 (release 1.1: +36.9).

Views and GDS against release 1.1
---------------------------------

- LEF: the views of all three levels (``views-lp-LEVEL``) equal release
  1.1's byte for byte (``cmp`` in each rule).
- GDS: ``make gds-implant-diff`` (``scripts/gds_implant_diff.py``, KLayout)
  compares every cell named in both files layer by layer, every
  reference's place and master, and each swapped L/R master pair
  flattened. It passes at every level: the tile's 5,544 references
  swapped, the writer's 1,399, and the top's 8,394 (its own 1,451 and the
  partitions'); every master pair differs only on 98/0, LVT drawing. Shapes
  that repeat more often in one file than the other are accepted and
  listed, since they draw the same geometry: the kit's L masters draw some
  M1 pin labels twice, and the top's GDS merge appends a master's shapes
  once for each file that defines it (the kit's library and each partition
  that uses the master). That is why release 1.1's top holds
  ``AND2x4_ASAP7_75t_R`` twice and release 1.2's three times, which an
  earlier form of the comparison took for a difference. ``make
  gds-implant-diff-cases`` shows it refusing a moved M2 wire and an LVT
  reference made SLVT.
- Hand-off: ``make handoff HANDOFF_RELEASE=1.2`` finds every view and is
  refused at its sources, since the three sign-off runs say OPEN, not PASS.

What was not done
-----------------

- The release's aim of 50%; it is open in ``signoff/pending`` at all three
  levels, so release 1.2 is not signed off and has no tag.
- A swap from LVT to a higher class than RVT, or any change of size, which
  the release does not allow.
- Release 1.2's hand-off, which needs passing sign-off runs.
