Routing of cvb
==============

The top was taken from placement through its clock tree, repair after the
tree, global and detailed routing on M2 to M7, filler cells, the final
report and the GDS merge, at commit ``b8572a0``. The partitions came in as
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
region. The tree has 229 buffers, 13 levels and 1,471 sinks.

The tree builder reaches a partition's clock pin early by the largest
insertion delay in its timing view. In the writer that is the clock of its
latest cost SRAM, after its registers, so the writer pin came 34.5 ps too
early against the top's registers in this run, and 120 ps with the
writer's earlier views. The post-tree hook therefore
delays each partition clock pin with ``BUFx2_ASAP7_75t_R`` cells until it
leads the mean of the top's registers by the mean insertion delay of that
partition's own registers. The six line SRAM clock pins are held off the
net while the tree is built. Each is then driven by a ``BUFx12f`` at its
pin edge, fed beside the leaf within 40 um whose arrival is nearest the
registers' mean.

Arrivals at the slow corner after extraction:

=============================== ============ ============ ==============
Sink                            Pin (ps)     Insertion    Registers (ps)
                                             (ps)
=============================== ============ ============ ==============
top registers, mean of 1,466    501.5        \            501.5
``u_tile0`` to ``u_tile3``      262.1-262.5  243.3        505.4-505.8
``u_writer``                    154.8        356.4        511.2
line SRAMs                      501.4-516.3  \            \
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
WNS                               -94.2 ps     +93.2 ps
TNS                               -813.2 ps    0
Worst hold                        +39.9 ps     +14.6 ps
Worst hold, ``scan_en`` free      \            +14.6 ps
================================= ============ ============

================================= ==================
Figure                            Value
================================= ==================
Die                               468.504 x 211.14 um
Cells (no fill, taps or macros)   13,166
Cell area                         1,602.9 um2
Hold buffers (tree, global
route, detailed route)            1,293 + 999 + 293
Global route overflow             1 track on 1 edge
Tightest global route area        104% at (46.7, 132.2) um
Router violations                 0
Wire length (signal)              167,927 um
Vias                              116,984
================================= ==================

Every failing setup endpoint is a scan hop between partitions, where a
tile's segment ends on a lockup latch that opens at the falling edge. The
worst is ``u_tile3/scan_out[13]`` to ``u_writer/scan_in[13]``:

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
hops fail the same way, by up to 46.6 ps, with 35 ps of top wire across the
channel. Of the 37 failing endpoints 9, 11, 9 and 8 start at ``u_tile0``
to ``u_tile3``. The worst path that is not a scan hop, ``cost_ready`` to
``u_writer/cost_ready``, meets by 1.8 ps.

Runs that changed the scripts
-----------------------------

================================= ==================== ====================
Item                              Before               After
================================= ==================== ====================
Router violations at the SRAM     12 (shorts and       0
stacks                            spacing on M4)
Line SRAM clocks that differ      5 of 6               0
from the synthesized netlist
Static drop, VSS                  2.31%                0.94%
Static drop, VDD                  1.57%                0.72%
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
Its peak sat at the west line SRAMs, where the nearest VSS bumps are 20 um
away. Halving the M8 and M9 pitch to 5.4 um put twice the straps under
each pad and halved the mesh resistance.

A copy of the nearest leaf drove the 25 fF SRAM clock pin at 85 ps of slew.
The ``BUFx12f`` and the choice by arrival cut the lag behind the registers
from 56 to 40 ps on the same views, and to 15 ps in the final run, and the
flow's hold buffers fell from 2,844 to 2,580.

Not done or unchecked
---------------------

The scan hops above stay open. They need the tile's lockup latch nearer its
``scan_out`` pins and the writer's chains to start nearer its ``scan_in``
pins. The delay buffers put a tile pin within one buffer (about 34 ps) of
its aim, so the tiles' registers are clocked about 4 ps after the top's.
Flat timing across the levels, and the budget correlation at the partition
ports, were not run.
