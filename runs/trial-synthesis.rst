Trial synthesis
===============

Each level was synthesized on its own with ``make synth-LEVEL`` from a clean
export of the commit named in the tables. Synthesis ran at the slow corner
(SS, 0.63 V, 100 C) on LVT and RVT cells with the function-mode constraints
(889 ps), registers kept by name and flip-flops held to ``DFFHQNx1``. The
partitions are black boxes in the top. The worst path is the ideal-clock
timing that synthesis reports, with wires estimated by fan-out and large nets
left unbuffered. The layout estimate is the slack that synthesis predicts once
placement has buffered those nets.

Results
-------

All figures below come from commit ``8aba6a2``, which holds the tile RTL of
``3973f3d``, the writer RTL of ``d6d2762`` and the top RTL of ``5e50686``.

============ ======== ========== ========== ====== ============ ==============
Level        Cells    Flip-flops Area um2   SLVT   Worst path   Layout
                                                   (TNS) ps     estimate ps
============ ======== ========== ========== ====== ============ ==============
cvb_tile     19,839   2,936      2,757.4    0%     -26.5 (-333) -2
cvb_writer   14,129   3,712      24,039.2   0%     -70.4        +3
                                                   (-1,254)
cvb          4,797    1,401      9,841.2    0%     +7.9 (0)     0
============ ======== ========== ========== ====== ============ ==============

The areas include the macros: 16 cost SRAMs (22,471.7 um2) in the writer and
6 line SRAMs (9,336.6 um2) in the top. The cell counts hold the inverter that
follows most flip-flops, because the kit's flip-flops have only an inverted
output and synthesis keeps the stored polarity. The netlists also hold the
clock gates of the RTL: 100 in the tile, 18 in the writer and 10 in the top.
Two runs of one commit gave the same netlists byte for byte.

The partition equivalence check proved both partition netlists equal to
their RTL, with ``scan_en`` held at 0, the tile in 7.9 s and the writer in
4.1 s (``make equiv-cvb_tile``, ``make equiv-cvb_writer``). Early sign-off
(``make early-LEVEL``) passed the lock, sdc, constrained and exceptions checks
in both modes at every level (SIGNOFF PARTIAL).

Tile
----

The first trial, on ``a535379``, missed by 49.5 ps. Its worst path started at
``load_product_high``, one register that chose the channel pair for the
multipliers of all 16 units, and spent 130 ps in the inverter tree that
reached every unit before the 8-bit multiply:

.. code-block:: text

   Endpoint g_unit[8].u_unit.product_even[14]$_DFF_P_/D, slack -49.4691
   Startpoint load_product_high$_DFF_P_/CLK, rising edge of clk
      33.8575   156.3246 ^     16    17.3192    54.8041  _37578_/A -> Y (INVx4_ASAP7_75t_L) _19464_
      37.3430   193.6676 v     31    27.7531    50.4291  _37579_/A -> Y (INVx6_ASAP7_75t_L) _19465_

Commit ``34d6629`` gave each unit its own select (``second_pair``), but the
select still drives both 16-bit operand multiplexers ahead of the multiply,
and the miss grew to 65.6 ps at medium effort. Synthesis was then set to high
effort with 5% of path margin beyond the late derate, which gave:

============================== ============ ========== ==========
Tile at 3973f3d                Worst path   TNS ps     Area um2
                               ps
============================== ============ ========== ==========
medium effort, no margin       -65.6        -7,095     2,847.1
medium effort, 5% margin       -27.9        -132       2,929.7
high effort, 5% margin         -26.5        -333       2,757.4
============================== ============ ========== ==========

The remaining paths all run from ``second_pair`` through the operand
multiplexer into the product registers:

.. code-block:: text

   Endpoint g_unit[13].u_unit.product_even[10]$_DFF_P_/D, slack -26.4648
   Startpoint g_unit[13].u_unit.second_pair$_DFF_P_/CLK, rising edge of clk
      29.9886    96.3992 v     16    14.5334    39.2224  _23050_/A -> Y (INVx4_ASAP7_75t_L) _04221_
      50.8564   147.2556 ^     27    19.7460    82.0401  _23051_/A -> Y (INVx3_ASAP7_75t_L) _04222_

The product stage has no margin by either measure. Choosing the channel pair
one cycle earlier, into a pair register that feeds the multipliers directly,
would take the multiplexer off this path. SLVT cells are the other option.
Added to the mix at the default leakage weighting (on ``a535379``), they
made up 26% of the tile's cells, which is over the limit of 25%.

Writer and top
--------------

The writer's worst path starts at ``u_reader.read_half``, whose output drives
34 loads (the chip enables of the cost SRAMs and the stall logic) before
placement buffers it:

.. code-block:: text

   Endpoint u_control.stall_register$_DFF_P_/D, slack -70.4181
   Startpoint u_reader.read_half$_DFFE_PP_/CLK, rising edge of clk
     228.2573   228.2573 ^     34    32.1493   375.7148  u_reader.read_half$_DFFE_PP_/CLK -> QN (DFFHQNx1_ASAP7_75t_L) _03653_

With that net buffered, the layout estimate meets 889 ps with 3 ps to spare.
``cost_valid`` leaves the writer through a NOR2 gate from ``u_reset``, the
writer's reset copy, rather than straight from a register. That register
must therefore be placed near the east edge, or the path crosses the writer
(about 224 um) inside the 369 ps that its output budget leaves.

The top meets with 7.9 ps to spare on ideal clocks. Its latest path runs
from the line-memory holding register to the sequencer's column count.

Outlines
--------

The scan swap replaces each ``DFFHQNx1`` (0.2916 um2) by ``SDFHx1``
(0.3645 um2) and adds 16 lockup latches (``DLLx1``, 0.2187 um2) per
partition. Utilization counts cells and macros over the core.

================================= ============ ============
Item (um2)                        cvb_tile     cvb_writer
================================= ============ ============
cells after synthesis             2,757.4      1,567.5
macros                            0            22,471.7
scan swap, flip-flops x 0.0729    214.0        270.6
lockup latches, 16 x 0.2187       3.5          3.5
total after scan insertion        2,974.9      24,313.3
core at the target utilization    5,129 (58%)  46,756 (52%)
planned outline                   4,160        47,040
utilization of the plan           72%          52%
================================= ============ ============

The writer fits its planned outline of 224 x 210 um. The tile's planned
outline of 104 x 40 um would be 72% full before any clock tree or repair
buffer, so it must grow by about 23%. Four tiles and three channels of 10 um
fit the die height of 210 um up to a tile height of 45 um, which gives about
114 x 45 um. Keeping the height of 40 um needs about 128 x 40 um. Either
widens the die by 10 to 24 um.

Choice of UNITS
---------------

The same synthesis was run at every value of ``UNITS`` from a clean export of
``9f260dd`` with only the package constant changed, the partitions as black
boxes in the top as before:

======= ========= =========== ====== =========
UNITS   cvb_tile  cvb_writer  cvb    Total
======= ========= =========== ====== =========
12      15,039    14,098      4,898  79,152
16      19,839    14,129      4,797  98,282
20      25,112    16,397      4,808  121,653
======= ========= =========== ====== =========

The totals count four tiles. By synthesized cells alone, 20 lies nearest the
specified 126,000. ``UNITS`` stays at 16 for three reasons. The requirement
counts cells as placed, and at 16 the placed levels already hold 20,837
(each tile), 16,559 (writer) and 9,465 (top) cells before the clock tree and
hold repair (see "Placement of the trial netlist"), 109,372 in all, which
those steps bring toward 126,000, while the same growth at 20 gives about
140,000. At 20 the widest strip is 51 pixels and a strip takes 2,080 cycles,
so the signed-off throughput goal of 2,040 cycles per 64-pixel strip could
not be met. And 16 is the value that the pipeline, the bank map and the
outlines were planned for.

Not checked
-----------

The worst paths rest on estimated wires and ideal clocks, so they are not
layout slack. Hold was not timed in synthesis. The top's figures leave out
the paths inside the partitions, which are black boxes there.
