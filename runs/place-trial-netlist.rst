Placement of the trial netlist
==============================

Every level was placed again once the RTL of all three levels had landed,
to judge the long paths before the clock trees. The tile and the writer ran
``make place-cvb_tile`` and ``make place-cvb_writer`` on netlists from
``664e3ba`` (the partitions' RTL is the same at ``1b7e0b6``), the writer
after ``d63d203`` moved its scan inputs. The top ran ``make place-cvb`` on
its netlist from ``1b7e0b6`` with the partitions' views written from those
placed databases. Timing is at the slow corner with scan flip-flops, clock
gates, 5% derates and 30 ps setup uncertainty, on ideal clocks after
detailed placement. The placement report then repairs setup in memory,
without saving it, to tell a path that buffering mends from one that needs
the RTL.

Results
-------

Cells are counted in each placed DEF without taps, macros and blocks.

=========== ======== ======= ============== ============= ===========================
Level       Cells    Taps    Placed WNS ps  After trial   Worst path
                             (TNS)          repair ps
=========== ======== ======= ============== ============= ===========================
cvb_tile    20,837   676     +3.7 (0)       +28.7         group sum of unit 15
cvb_writer  16,559   8,543   -169.2         +28.1         ``scan_in`` to the first
                             (-1,367)                     flip-flop of a chain
cvb         9,465    4,749   -11.2 (-84.5)  not run       scan hop from ``u_tile1``
                                                          to ``u_tile2``
=========== ======== ======= ============== ============= ===========================

The four tiles, the writer and the top hold 109,372 cells before the clock
trees and hold repair.

Paths and fixes
---------------

The top's first placement at ``5e50686`` missed by 172.7 ps on the scan hop
from ``u_tile3`` to the writer, whose scan inputs stood in the middle of its
west edge, about 100 um north of where the chains arrive. ``d63d203`` put
them at the south end, and the same hop now meets by 71.2 ps.

The second top placement, at ``664e3ba``, missed by 64.9 ps on the right
slice select:

.. code-block:: text

   Startpoint: u_sequencer.read_right_keep$_SDFFE_PP0P_
   Endpoint: u_launch.right_slice_q[3]$_SDFF_PP0_
     4   16.90  212.75  147.22  147.22 ^ u_sequencer.read_right_keep$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    37   27.07   45.11   83.94  486.81 v rebuffer3298/Y (BUFx8_ASAP7_75t_L)
                                -64.91   slack (VIOLATED)

The select decoded SRAM, group and mask after the read, then drove 37 loads
ahead of a 32-input OR tree. ``1b7e0b6`` decodes the selects in the read
cycle into one-hot registers, and the path now meets. The top's own
registers have 0.0 ps left, and the worst top path is the scan hop between
tiles at -11.2 ps, which the port buffers of the top's repair will mend.

The writer's worst placed paths run from ``scan_in`` to the first flip-flop
of each chain, which the stitch picks by location far from the new pin
position, and from ``cost_ready`` to the 273 enables of the east-edge
registers. Buffering mends both, and the trial repair gives +28.1 ps.

Interfaces of the top
---------------------

======================================= ==========
Interface                               Slack ps
======================================= ==========
feature inputs                          +88.4
launch registers to the tiles           +160.6
right hop between tiles                 +318.8
configuration to the partitions         +141.0
``stall`` to the top and the tiles      +210.3
tile words to the writer                +203.0
cost outputs, ``cost_ready``            +189.1, +234.9
scan, tile to tile                      -11.2
======================================= ==========

Not checked
-----------

No clock tree, hold repair or routing ran in these runs, so hold and
congestion are not judged here. The top's trial repair was not run.
