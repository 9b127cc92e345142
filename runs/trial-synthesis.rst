Trial synthesis
===============

Each level was synthesized on its own with ``make synth-LEVEL`` from a clean
export of the RTL commit named in the table. Synthesis ran at the slow corner
(SS, 0.63 V, 100 C) on LVT and RVT cells with the function-mode constraints
(889 ps), registers kept by name and flip-flops held to ``DFFHQNx1``. The
worst path is the ideal-clock timing that synthesis reports, with wires
estimated by fan-out and no repair. The layout estimate is the slack that
synthesis predicts once placement has buffered its large nets.

Results
-------

============ ========= ======== ========== ========= ====== ========== ==========
Level        RTL       Cells    Flip-flops Area um2  SLVT   Worst path Layout
                                                            (TNS) ps   estimate
============ ========= ======== ========== ========= ====== ========== ==========
cvb_tile     a535379   20,882   2,953      2,853.5   0%     -49.5      met, 0 ps
                                                            (-5,394)
cvb_tile     3973f3d   20,942   2,936      2,847.1   0%     -65.6      met, 3 ps
                                                            (-7,095)
============ ========= ======== ========== ========= ====== ========== ==========

The cell count holds every inverter that follows a flip-flop, because the
kit's flip-flops have only an inverted output and synthesis keeps the stored
polarity. The tile netlist also contains the 100 clock gates of its RTL.
Two runs of the same commit gave the same netlist byte for byte.

Tile
----

At ``a535379`` the worst path started at ``load_product_high``, one register
that chose the channel pair for the multipliers of all 16 units. Its net
reached every unit's operand multiplexer through five stages of inverters
(about 130 ps) before the 8-bit multiply:

.. code-block:: none

   Endpoint g_unit[8].u_unit.product_even[14]$_DFF_P_/D, slack -49.4691
   Startpoint load_product_high$_DFF_P_/CLK, rising edge of clk
      33.8575   156.3246 ^     16    17.3192    54.8041  _37578_/A -> Y (INVx4_ASAP7_75t_L) _19464_
      37.3430   193.6676 v     31    27.7531    50.4291  _37579_/A -> Y (INVx6_ASAP7_75t_L) _19465_

Commit ``34d6629`` gave each unit its own select (``second_pair``). The worst
path now starts there, and the select still drives the 32 bits of both
operand multiplexers (fan-out 35) before the multiply:

.. code-block:: none

   Endpoint g_unit[4].u_unit.product_odd[13]$_DFF_P_/D, slack -65.6193
   Startpoint g_unit[4].u_unit.second_pair$_DFF_P_/CLK, rising edge of clk
      49.0002   121.0519 ^     35    33.6386    75.2831  _35829_/A -> Y (INVx6_ASAP7_75t_L) _17427_
      40.1527   161.2047 v     30    25.3441    53.0175  _35833_/A -> Y (INVx6_ASAP7_75t_L) _17431_

By the layout estimate the tile meets 889 ps with 3 ps to spare, the last path
being the scaling multiply (``scale[2]`` to ``scaled[25]``). The product stage
has no margin either way, so the operand multiplexer should move ahead of a
pair register (the pair chosen one cycle earlier and the multiplier fed from
a register alone). SLVT cells are a second lever: with SLVT added to the mix
at the default leakage weighting (on ``a535379``), 26% of the cells were SLVT,
which is over the limit of 25%. SLVT would then need a higher leakage weighting or a
restriction to the product stages.

The partition equivalence check (``make equiv-cvb_tile``) proved the netlist
of ``3973f3d`` equal to its RTL in 7.5 s, with ``scan_en`` held at 0. Early
sign-off (``make early-cvb_tile``) passed its sdc, constrained and exceptions
checks in both modes (SIGNOFF PARTIAL).

Tile outline
------------

The scan swap replaces each ``DFFHQNx1`` (0.2916 um2) by ``SDFHx1``
(0.3645 um2) and adds 16 lockup latches (``DLLx1``, 0.2187 um2).

================================= ============
Item                              um2
================================= ============
cells after synthesis             2,847.1
scan swap, 2,936 x 0.0729         214.0
lockup latches, 16 x 0.2187       3.5
cells after scan insertion        3,064.6
core at 58% utilization           5,284
planned outline, 104 x 40 um      4,160
================================= ============

The planned outline would be filled to 74%, before any clock tree or repair
buffer, so it must grow by about 27%. Four tiles and three channels of 10 um
fit the die height of 210 um up to a tile height of 45 um, which gives an
outline of about 118 x 45 um. Keeping the height of 40 um needs a width of
about 132 um. Either widens the die by 14 to 28 um.

Not checked
-----------

The worst-path figures rest on estimated wires and ideal clocks, so they are
not layout slack. Hold was not timed in synthesis.
