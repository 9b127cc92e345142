Routing of cvb
==============

The top was taken from placement through its clock tree, repair after the
tree, global and detailed routing on M2 to M7, filler cells, the final
report and the GDS merge, at commit ``aa236ac``. The partitions came in as
the views that the partition flow wrote from their routed databases, and
as their routed GDS. The netlist was synthesized at the same commit. The
flow ran with four threads::

    make synth-cvb
    make place-cvb
    make route-cvb
    make final-cvb

``route-cvb`` first measures the mean clock insertion delay of each
partition's registers on its own routed tree (``make insertion-cvb``), then
runs the clock tree, global route and detailed route stages from the placed
database. ``final-cvb`` writes the final database and DEF before extraction,
runs the final report at both corners, merges the GDS with the partitions'
GDS and draws ``runs/pictures/cvb_route.png``. The line SRAMs have no
layout and stay empty cells in the GDS. The whole pass took under three
minutes.

Clock tree
----------

The clock enters at (159.3, 0) um under the tile column. Its root buffer
drives one trunk north through the tile column to (188.0, 103.4) um, where
it splits into the writer's branch and the branch to the tiles and the west
region. The tree has 241 buffers, 12 levels and 1,471 sinks.

The tree builder reaches a partition's clock pin early by the largest
insertion delay in its timing view. In the writer that is the clock of its
latest cost SRAM, after its registers, so the writer pin came 26.7 ps too
early against the top's registers in this run, and 120 ps with the
writer's earlier views. The post-tree hook therefore delays each partition
clock pin with ``BUFx2_ASAP7_75t_R`` cells, while it is early by more than
half of one buffer (17 ps), against the mean of the top's registers less
the mean insertion delay of that partition's own registers. The writer took
one buffer and the tiles none. The six line SRAM clock pins are held off the
net while the tree is built. Each is then driven by a ``BUFx12f`` at its
pin edge, fed beside the leaf within 40 um whose arrival is nearest the
registers' mean.

Arrivals at the slow corner after extraction:

=============================== ============ ============ ==============
Sink                            Pin (ps)     Insertion    Registers (ps)
                                             (ps)
=============================== ============ ============ ==============
top registers, mean of 1,466    486.0        \            486.0
``u_tile0`` to ``u_tile3``      229.1-231.1  243.3        472.4-474.4
``u_writer``                    143.4        356.4        499.8
line SRAMs                      484.8-506.1  \            \
=============================== ============ ============ ==============

The repair after the tree read ``constraints/cvb_func.sdc`` again with
``::clock_tree_built`` set, and repaired setup and hold at the slow and fast
corners together. ``scan_en`` is free in the flow so that shift paths get
hold repair. Its setup paths are set false in the hook only, because at
889 ps they made repair judge the whole target out of reach.

Results
-------

Timing from the final report, function mode, extracted parasitics:

================================= ============ ============
Figure                            Slow         Fast
================================= ============ ============
WNS                               -75.3 ps     +98.2 ps
TNS                               -840.1 ps    0
Worst hold                        +40.5 ps     +14.6 ps
Worst hold, ``scan_en`` free      \            +14.6 ps
================================= ============ ============

================================= ==================
Figure                            Value
================================= ==================
Die                               468.504 x 211.14 um
Cells (no fill, taps or macros)   14,216
Cell area                         1,723.0 um2
Hold buffers (tree, global
route, detailed route)            1,606 + 1,360 + 168
Global route overflow             1 track on 1 edge
Tightest global route area        104% at (45.6, 84.4) um
Router violations                 0
Wire length (signal)              167,418 um
Vias                              120,778
================================= ==================

Every failing setup endpoint is a scan hop between partitions, where a
tile's segment ends on a lockup latch that opens at the falling edge. The
worst, ``u_tile3/scan_out[13]`` to ``u_writer/scan_in[13]``, in the layout
of ``b8572a0`` (-75.3 ps in the final one):

.. code-block:: none

     444.50  444.50   clock clk (fall edge)
       0.22  711.19 v u_tile3/clk (cvb_tile)
     401.31 1112.50 v u_tile3/scan_out[13] (cvb_tile)
       0.72 1113.23 v u_writer/scan_in[13] (cvb_writer)
     889.00  889.00   clock clk (rise edge)
       0.60 1018.25 ^ u_writer/clk (cvb_writer)
     -30.00  988.25   clock uncertainty
       8.93  997.17   clock reconvergence pessimism
      21.89 1019.07   library setup time
             -94.16   slack (VIOLATED)

The top's wire is 0.7 ps. The tile view puts ``scan_out`` 158 ps after the
tile's own registers are clocked (401.3 ps from its pin, of which 243.3 ps
is its insertion delay). The writer view's setup time of -21.9 ps against
an insertion delay of 356.4 ps leaves about 320 ps from ``scan_in`` to its
first flop. Together they take more than the half period. The tile-to-tile
hops fail the same way, by up to 55.1 ps, with 35 ps of top wire across the
channel. Of the 44 failing endpoints 11, 14, 11 and 8 start at ``u_tile0``
to ``u_tile3``. The worst path that is not a scan hop,
``u_writer/cost_data[18]`` to its port, meets by 0.2 ps.

Runs that changed the scripts
-----------------------------

================================= ==================== ====================
Item                              Before               After
================================= ==================== ====================
Router violations at the SRAM     12 (shorts and       0
stacks                            spacing on M4)
Line SRAM clocks that differ      5 of 6               0
from the synthesized netlist
Static drop at the line SRAMs,    2.31%                0.94%
VSS, without partition power
Static drop into the writer,      2.81%                2.07%
VDD, with its 106 mW
``u_writer/clk`` against its aim  -34.5 ps             -2.1 ps
Line SRAM clock after the         up to 56 ps          up to 40 ps
registers' mean
================================= ==================== ====================

With the three SRAMs of a column abutting, the router could not reach
``rd_out[0]`` of each upper SRAM, 48 nm above the obstruction of the lower
one. The SRAMs of a column now stand 0.288 um apart (``SRAM_STACK_GAP``),
which keeps every pin on its M4 track.

The first SRAM clock hook took the nearest leaf whatever drove it, and five
SRAMs landed on leaves behind clock gates. Sign-off's equivalence check
named their clock pins, and the workload on the final netlist read only
zero costs. The hook now follows each leaf back through one-input cells to
the clock port and refuses clock gates. The tree uses ``CKINVDC``
inverters, so this walk does not match cell names.

The drop was judged by sign-off at the bump sites of ``flow/cvb/bumps.toml``.
Before the partitions' own runs existed, its peak sat at the west line
SRAMs, where the nearest VSS bumps are 20 um away. Halving the M8 and M9
pitch to 5.4 um put twice the straps under each pad and halved the mesh
resistance. Once sign-off counted the writer with the 106 mW of its own
run, the peak moved into the writer. Sign-off draws that current from the
middle of each of the writer's M6 supply pins, and with M7 straps 10.8 um
apart 1.6 mA ran 5.2 um along the 0.288 um pin to the nearest strap. M7
straps at 5.4 um shortened that run to 1.1 um. Straps of 2.0 um on M8 and
M9 left 249 spacing markers in the router and were not kept.

A copy of the nearest leaf drove the 25 fF SRAM clock pin at 85 ps of slew.
The ``BUFx12f`` and the choice by arrival cut the lag behind the registers
from 56 to 40 ps on the same views, and to 15 ps in the final run, and the
flow's hold buffers fell from 2,844 to 2,580.

Second pass
-----------

The top was placed and routed again from the flow of ``0b2e555``, with the
partition views of that commit's routed tile and writer (port budgets from
flat timing, outlines sized for the routed growth, the writer's gather
register), the function-mode constraints of ``decd989``, which take the
setup check off the scan hops, and an M7 grid that stands a VDD strap on
the writer's centre (``runs/signoff-cvb.rst`` gives why). The other top
scripts did not change.

================================= ============ ============
Figure                            First pass   This pass
================================= ============ ============
Die                               468.50 x     478.66 x
                                  211.14 um    211.14 um
WNS, slow                         -75.3 ps     +43.9 ps
TNS, slow                         -840.1 ps    0
Worst hold, fast                  +14.6 ps     +15.1 ps
Global route overflow             1 track      1 track
Router violations                 0            0
Area with macros and partitions   82,099 um2   84,302 um2
================================= ============ ============

The post-tree hook delayed the pins of ``u_tile0``, ``u_tile1`` and
``u_writer`` by one buffer each, and left the other two tiles' pins early
by less than half a buffer:

.. code-block:: none

   clock tree: u_tile0 from 216.4 to 248.7, aim 235.2 (insertion 267.2), 1 delay buffers
   clock tree: u_tile2 from 220.4 to 220.4, aim 235.2 (insertion 267.2), 0 delay buffers
   clock tree: u_writer from 119.6 to 150.8, aim 148.7 (insertion 353.7), 1 delay buffers

Before the writer's word inputs lost their enable, a run of the top with
the first views of this pass missed by 17.5 ps on ``u_tile1/word_valid`` to
``u_writer/word1_valid``. The writer's view asked for 303 ps of setup at
that pin, the time to load 128 enables, while the tile was clocked 162 ps
after the writer's pin. Without the enable the same interface met by
171.5 ps, and the worst path moved inside the top.

Third pass
----------

The top was placed and routed again after the budget correlation had
failed at two tile pins (``runs/budgets.rst``) and the writer's floorplan
had changed (``runs/route-cvb_writer.rst``). The placement hook now moves
each tile's launch registers beside its left pins after global placement.
Each run went from the floorplan to GDS with ``make place-cvb route-cvb
final-cvb``.

=== ========================================= ======== ======= ======== ========
Run Change                                    Global   Router  Final    Final
                                              route    markers WNS (ps) hold
                                              overflow                  (ps)
=== ========================================= ======== ======= ======== ========
1   flow of ``0b2e555``                       1        0       +43.9    +15.1
2   launch registers beside their tiles,      1        10      +12.1    \-
    new tile and writer views
3   tile outline held at its RTL-freeze size  0        0       +47.2    +14.4
4   writer with M6 straps at 3.6 um           0        0       +53.7    +14.6
=== ========================================= ======== ======= ======== ========

Run 2 used a tile whose outline the flow had derived again from a netlist
synthesized with the new budgets, 120.47 x 46.98 um instead of 120.31 x
46.71 um. The top's die grew with it, its M6 straps moved against the
``feat_data`` pins on the west edge, and the router left ten spacing
markers between those pins' wires and the VSS straps. The partitions' flow
now keeps the outline of RTL freeze and prints what the netlist would ask
for beside it, and run 3 has the die of ``0b2e555`` again, 478.66 x
211.14 um.

With the launch registers beside their pins, the paths into the tiles'
left pins have over 300 ps of slack at placement, where ``u_tile0``'s step
had 84 ps in the flat timing of ``0b2e555``:

.. code-block:: none

   launch to tile left inputs         max slack    320.5  from u_launch.left_step[3]$_SDFFE_PP0P_/QN  to u_tile3/left_step

The post-tree hook aligned the partition clock pins as before:

.. code-block:: none

   clock tree: u_tile0 from 229.4 to 263.6, aim 254.6 (insertion 249.1), 1 delay buffers
   clock tree: u_tile2 from 243.1 to 243.1, aim 254.6 (insertion 249.1), 0 delay buffers
   clock tree: u_writer from 117.6 to 148.3, aim 136.8 (insertion 366.9), 1 delay buffers

Not done or unchecked
---------------------

The scan hops and the drop into the writer, open at the end of the first
pass, passed sign-off in this pass (``runs/signoff-cvb.rst``). Flat timing
and the budget correlation ran on the routed levels (``runs/checks.rst``).
The partition clock pins land within 15 ps of their aim, under half of one
delay buffer, since the hook adds whole buffers. Metal fill was not added, and
the line SRAMs stay empty cells in the GDS.

