Release 1.2: leakage recovery by threshold-voltage swap
=======================================================

Release 1.2 is release 1.1 with LVT cells swapped in place to their RVT
twins where the timing allows. The twins share footprint, pins and
obstructions, so no cell moves and no wire changes; only the threshold
implant and the master name differ. Clock-tree cells and clock gates keep
their masters. Releases 1.0 and 1.1 are unchanged.

**Status: not signed off.** The aim of 50% is missed at every level, the
top's whole sign-off has not been run, and no release run of release 1.2
has been made. The open items are listed in signoff/pending.

All figures below come from a development build of ``6c5a036`` on
2026-12-22 (the build folder emptied and rebuilt from committed files), four
threads for each tool run.

The swap stage
--------------

``make lp-cvb_tile lp-cvb_writer``, then ``views-lp-cvb_tile`` and
``views-lp-cvb_writer``, then ``lp-cvb`` (``lp/lp.mk``,
``flow/scripts/vt_swap.tcl``). Each level starts from release 1.1's routed
database and its extracted parasitics, read for the slow and the fast
corner. Candidates are LVT cells other than fill, clock gates and drivers of
clock nets whose worst output slack is at or above the guard (+35 ps on the
flow's extraction). Cells with 60 ps or more over the guard are swapped
first, by slack; the rest are ranked by area over the slack that their swap
alone costs. Each swap is kept only if no pin of the cell and no driver of
its inputs falls below the guard (or its slack before), and for a register
no hold slack falls below zero. An endpoint check then undoes swaps on the
worst path of any endpoint below the guard or below zero hold, and the stage
fails if a slew, capacitance or fan-out miss is added.

=========== ======= ===== ====== ============== ============== ===========
Level       Swapped Kept  Undone Setup, flow    Hold, flow     Stage time
                                 (1.1 to 1.2)   (1.1 to 1.2)
=========== ======= ===== ====== ============== ============== ===========
cvb_tile    5,162   4,395 8      +36.48, +35.00 +13.47, +13.65 5 min 44 s
cvb_writer  1,374   131   0      +37.76, +35.02 +15.69, +15.69 46 s
cvb (own)   1,598   350   0      +34.37, +34.37 +14.62, +16.09 1 min 27 s
=========== ======= ===== ====== ============== ============== ===========

Stage times include the report and the GDS merge. No slew, capacitance or
fan-out miss was added at any level (0 before and after). The top's worst
setup on the flow's extraction was +34.37 ps before the swap and stayed
there; its sign-off figure is open.

Leakage by threshold class
--------------------------

``make leakage-table`` (``scripts/leakage_table.py``) sums the kit's
Liberty leakage of every placed cell of each routed DEF at TT and at SS,
100 C. A cell that drives a clock net or is a clock gate counts as clock
tree. The top's rows are its own cells; the SRAMs, tiles and writer are
listed as macros without leakage. ``make leakage-table-cases`` shows the
script refusing a DEF with a cell that no Liberty file holds. The total
rows count fill, tap and decap cells too, which leak nothing in the kit's
Liberty.

.. code-block:: none

   ========== ======= ===== ========== ======== ======== ========
   Level      Release Class Group      Cells    TT (uW)  SS (uW)
   ========== ======= ===== ========== ======== ======== ========
   cvb_tile   1.1     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.1     RVT   registers     2,554   0.7087   9.7274
   cvb_tile   1.1     RVT   logic         9,705   1.2410  16.9515
   cvb_tile   1.1     LVT   registers       398   1.1736  11.4023
   cvb_tile   1.1     LVT   logic         9,167  13.1944 127.4880
   cvb_tile   1.1     all   total        44,220  16.5037 168.1487
   cvb_tile   1.2     RVT   clock tree      422   0.1860   2.5794
   cvb_tile   1.2     RVT   registers     2,792   0.7763  10.6564
   cvb_tile   1.2     RVT   logic        14,629   1.9473  26.5442
   cvb_tile   1.2     LVT   registers       160   0.5213   5.0625
   cvb_tile   1.2     LVT   logic         4,243   6.4020  61.9281
   cvb_tile   1.2     all   total        44,220   9.8331 106.7705
   cvb_writer 1.1     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.1     RVT   registers     4,234   1.1855  16.2724
   cvb_writer 1.1     RVT   logic        17,427   2.3872  32.7297
   cvb_writer 1.1     LVT   registers        80   0.2685   2.6043
   cvb_writer 1.1     LVT   logic         1,425   3.0584  29.4374
   cvb_writer 1.1     none  macros           16                  
   cvb_writer 1.1     all   total       122,961   7.1112  83.9686
   cvb_writer 1.2     RVT   clock tree      353   0.2115   2.9248
   cvb_writer 1.2     RVT   registers     4,290   1.2074  16.5736
   cvb_writer 1.2     RVT   logic        18,745   2.6825  36.7959
   cvb_writer 1.2     LVT   registers        24   0.0565   0.5480
   cvb_writer 1.2     LVT   logic           107   0.1706   1.6506
   cvb_writer 1.2     none  macros           16                  
   cvb_writer 1.2     all   total       122,961   4.3287  58.4928
   cvb        1.1     RVT   clock tree      240   0.1054   1.4579
   cvb        1.1     RVT   registers     1,444   0.4245   5.8269
   cvb        1.1     RVT   logic        10,862   1.7040  23.4756
   cvb        1.1     LVT   registers        22   0.0722   0.7012
   cvb        1.1     LVT   logic         1,926   3.5458  34.0454
   cvb        1.1     none  macros           11                  
   cvb        1.1     all   total       472,896   5.8519  65.5069
   cvb        1.2     RVT   clock tree      240   0.1054   1.4579
   cvb        1.2     RVT   registers     1,464   0.4314   5.9214
   cvb        1.2     RVT   logic        12,440   2.0029  27.5832
   cvb        1.2     LVT   registers         2   0.0057   0.0555
   cvb        1.2     LVT   logic           348   0.6308   5.9726
   cvb        1.2     none  macros           11                  
   cvb        1.2     all   total       472,896   3.1761  40.9906
   ========== ======= ===== ========== ======== ======== ========

Standard-cell leakage against release 1.1 (own sum from the Liberty):

==================== ============ ============ ======= ============ ============ =======
Level                TT 1.1 (uW)  TT 1.2 (uW)  Ratio   SS 1.1 (uW)  SS 1.2 (uW)  Ratio
==================== ============ ============ ======= ============ ============ =======
cvb_tile             16.504       9.833        59.6%   168.15       106.77       63.5%
cvb_writer           7.111        4.329        60.9%   83.97        58.49        69.7%
cvb (own cells)      5.852        3.176        54.3%   65.51        40.99        62.6%
whole block          78.98        46.84        59.3%   822.1        526.6        64.1%
==================== ============ ============ ======= ============ ============ =======

The whole block is four tiles, the writer and the top's own cells.

Sign-off's ``leakage_power_mw`` at TT
-------------------------------------

Release 1.1's figures come from its release run's power reports (read in an
earlier build of the same commit, ``e0b342e``; that build folder is gone).
Release 1.2's come from the whole sign-off runs of this build.

=========== ================== ============== ================ ===========================
Level       1.1 total (mW)     SRAMs (mW)     1.1 std (uW)     1.2 std (uW)
=========== ================== ============== ================ ===========================
cvb_tile    0.011656           none           11.656           6.747 (57.9%)
cvb_writer  2.0681             2.0624 (16)    5.697            3.362 (59.0%)
cvb (own)   0.77782            0.7734 (6)     4.416            not run
=========== ================== ============== ================ ===========================

The partitions add no leakage to the top's own figure.

The aim and why it is missed
----------------------------

The release's aim is standard-cell leakage at TT of at most 50% of release
1.1's at each level and for the whole block. It is missed everywhere:

- The writer cannot meet it by this swap at all: its RVT cells already leak
  51% of release 1.1's standard-cell leakage (sign-off's split), so with
  every LVT cell swapped the floor is about 56%. Only a higher-threshold
  class than RVT could go lower, which this release does not use.
- The tile keeps 4,403 LVT cells (160 of them scan flops) worth 6.92 uW of
  its 9.83 uW at TT. Their worst paths stood within the guard's reach in
  release 1.1: the flow's worst setup was +36.48 ps against a guard of +35,
  and the cost datapath's full adders, and-or gates and buffers sit on a
  dense band of paths just above it. The picture below outlines the 210 LVT
  cells left whose release 1.1 slack was within 10 ps of the guard.
- The top keeps 350 LVT cells; its own worst setup on the flow's extraction
  was below the guard before the swap (+34.37 ps), so paths near it keep
  their cells.

Attempts: (1) greedy by slack, most slack first, gave 61.2% of the tile's
own-sum leakage (an estimate of an earlier build); (2) the stage above,
slack-first above 60 ps of margin and then ranked by area over the slack
cost, gave 59.6% (own sum) and 57.9% (sign-off). A third attempt, judging
the guard in sign-off's terms (the tile's sign-off setup, +38.6 ps after
the swap, stands 3.6 ps above the flow's, and the writer's +36.8 ps stands
1.8 ps above), was not run in this session.

.. image:: pictures/cvb_tile_lp_vt.png

``runs/pictures/cvb_tile_lp_vt.png`` (``make picture-lp-cvb_tile``): the
routed tile of release 1.2, RVT cells and LVT cells in their own colours,
with the LVT cells outlined whose release 1.1 slack was within 10 ps of the
guard.

Sign-off of release 1.2
-----------------------

``signoff/cvb_tile_lp.toml``, ``cvb_writer_lp.toml`` and ``cvb_lp.toml``
include each level's locked limits and start ``[frozen]`` from release 1.1's
routed DEF, keeping ports, logic, clock tree, placement, pins, pin order and
outline with M1 to M9 and V0 to V8 frozen. ``netlist`` and ``base_layers``
are not kept, since a swap changes a cell's master name and implant.

.. code-block:: none

   cvb_tile_lp: setup_slack_ns=0.038626 hold_slack_ns=0.013466 std_cell_leakage_mw=0.0067472
   PASS  frozen       25 of 25 items passed, 179 s
   FAIL  goals        6 of 7 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cvb_tile_lp (not signed off): 28 passed; failed: goals, record

   cvb_writer_lp: setup_slack_ns=0.036763 hold_slack_ns=0.015102 std_cell_leakage_mw=0.0033615
   PASS  frozen       25 of 25 items passed, 218 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail std_cell_leakage_mw: 0.0033615 (at most 0.0028485)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL cvb_writer_lp (not signed off): 28 passed; failed: goals, record

At both levels the goal that failed is the leakage aim; the record fails because
``runs/signoff.csv`` has no row for release 1.2 yet.

What was not done
-----------------

- The top's whole sign-off of release 1.2 (``make signoff-cvb_lp``).
- The project's checks on release 1.2's flat routed design (flat timing,
  budgets, latency, scan, reset, design figures): ``scripts/releases.mk``
  does not yet know release 1.2.
- The number of endpoints within 5 ps of the worst setup slack at each level.
- ``make handoff`` for release 1.2 and its views' comparison. The
  partitions' views were compared: both release 1.2 LEFs equal release
  1.1's (``cmp`` in ``views-lp-cvb_tile`` and ``views-lp-cvb_writer``).
- The GDS comparison is done for the partitions only. ``make
  gds-implant-diff`` (``scripts/gds_implant_diff.py``, KLayout) compares
  every cell named in both files layer by layer, every reference's place
  and master, and each swapped L/R master pair flattened against the kit's
  implant layers. The tile (5,162 references swapped, 69 master pairs) and
  the writer (1,374, 57 pairs) PASS: their pairs differ only on 98/0, LVT
  drawing, apart from M1 pin labels that the kit's L masters draw twice.
  The top FAILS, with 43 cells whose own shapes differ: an RVT master such
  as ``AND2x4_ASAP7_75t_R`` holds no shapes in release 1.1's top GDS and
  the kit's full layout in release 1.2's, and 15 of its 82 pairs then
  differ on every drawn layer. The cause has not been found; whether
  release 1.1's top GDS holds empty RVT masters is open. The checker's bad
  inputs (a moved M2 wire and an SLVT master, ``make
  gds-implant-diff-cases``) were not run in this build.
- The release run and the tag.
