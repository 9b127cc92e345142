Placement of cvb
================

The top was placed to detailed placement with the four tiles and the writer
as hardened blocks and the six line SRAMs as macros. No top netlist stood in
``build/synth`` at the time, so the netlist was synthesized with the project's
rule (``make synth-cvb``) into ``build/flow/cvb/head/synth`` from a clean
export of commit ``9cc0908``, whose last RTL change is ``5e50686``. The writer
RTL was not yet committed and was copied from the working tree. It is a black
box in the top, so only its ports count. Synthesis gave 5,172 cells, 1,401
registers and 9,857.6 um2 with the SRAMs.

The partition views came from the placed databases of the third runs in
"Placement of cvb_tile" and "Placement of cvb_writer". Each timing view was
written in a session of its own from that partition's placed SDC without its
driving cells. The flow ran at commit ``fd8db2a`` with four threads::

    make -f Makefile -f flow/cvb/cvb.mk abstract
    make -f Makefile -f flow/cvb/cvb.mk FLOW_SYNTH=$PWD/build/flow/cvb/head/synth place-cvb

The Makefile does not include ``flow/cvb/cvb.mk`` yet, hence the second
``-f``. The timing reports were then read again on the same database with
the report script of this record's commit, which adds the fast corner and
reads the project's SDC. Timing is read after detailed placement at the
slow and fast corners, function mode, with ideal clocks and placement
parasitics, before any timing repair.

Floorplan
---------

Every size below comes from the LEF of the blocks and the settings in
``flow/cvb/config.mk``.

================================ =============================================
Item                             Size
================================ =============================================
Line SRAM                        33.25 x 46.8 um, two columns of three, 140.4 um
                                 high, in the middle of the core height
SRAM channel between columns     18 um, 15.8 um of rows inside the row halos
Launch strip                     14 um, 11.8 um of rows
West region                      98.58 um
Tile                             121.878 x 47.25 um
Tile pitch                       52.45 um, a quarter of the writer height
Tile channel                     5.20 um, with 2.6 um margins north and south
Channel to the writer            3 um, no rows
Writer                           231.066 x 209.79 um, full core height
East port strip                  14 um, 13 um of rows
Core                             468.558 x 210.06 um (778 rows)
Die                              469.638 x 211.14 um, 2.22 to 1
================================ =============================================

The die is wider than the plan's 434 um because the tile came out at
121.9 um and the writer at 231.1 um, against 104 and 224. The blocks alone
take 66.5 + 121.9 + 231.1 = 419.5 um of width, and the two SRAM-side strips,
the writer channel and the port strip add 49 um. The height is set by the
writer, so the ratio cannot reach 2 to 1 with these outlines.

The channel width follows from the SRAM pins. Each SRAM has 521 signal pins
on its 46.8 um edge, every other M4 track, and the holding register's 256
write bits reach all six SRAMs across the stack. After placement the channel
holds 2,032 buffers, most of them on that write data. The launch strip and
the port strip are 14 um wide, so that their rows stay clear of the short
row pieces beside macros that can be left without taps. They leave 11.8 and
13 um of rows, far more than the 212 launch registers and 374 port buffers
need.

The ``feat_*`` pins stand on M6 over the middle SRAM row (82.18 to 128.98 um,
0.709 um apart), ``cost_*`` on M4 level with the writer's own cost pins,
``scan_in*``, ``scan_en`` and ``rst_n`` on M5 under the west region (2.54 to
97.12 um), ``clk`` under the middle of the tile column (160.06 um) and
``scan_out*`` under its east end (172.25 to 220.00 um). No port stands under
the writer.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps of
0.544 um at 10.8 um, and M8 and M9 straps of 1.6 um at 10.8 um. The
partitions' M6 pins reach the M7 straps, and the SRAMs' M4 bars reach M5
straps at 2.4 um. V6 and V8 are placed at cut pitches of 0.078 and
0.114 um. The grid generator left out 28 M5 to M6 vias along y = 82.5 um,
at the lower edge of the middle SRAM row. Other M6 straps join that stretch.

The bump list ``flow/cvb/bumps.toml`` gives each rail's bumps on a 50 um
lattice, the VSS lattice offset by 25 um in both directions, with 16 um
pads. It holds 40 VDD bumps (52 source points) and 36 VSS bumps
(44 points), one point on each M9 strap of the bump's rail under its pad.
The sign-off configuration takes it as ``include = ["signoff/cvb.limits.toml", "flow/cvb/bumps.toml"]``,
which ``signoff validate`` accepted. ``make check-bumps-cvb`` shows the
generator refusing a 1 um pad.

Results
-------

==================================== ==================
Figure                               Value
==================================== ==================
Die area                             99,159 um2
Core area                            98,425 um2
Utilization (cells, taps, macros)    83.6%
Utilization of the top's rows        9.2%
Cells (no taps)                      9,440
Scan flip-flops                      1,401
Lockup latches                       16
Taps                                 4,720
Cell area (no taps)                  1,257.1 um2
WNS, slow corner                     -171.0 ps
TNS, slow corner                     -2,329.8 ps
Failing setup endpoints, slow        43
Worst hold, slow corner              +28.2 ps
WNS, fast corner                     +71.7 ps
Worst hold, fast corner              -6.6 ps
Hold TNS, fast corner                -127.0 ps
Failing hold endpoints, fast         42
==================================== ==================

Of the 9,440 cells, 3,684 are buffers from timing-driven global placement
and 374 are port buffers. ``check_placement`` found nothing. A scratch global
route on M2 to M7, not part of the flow, ended without overflow, and its
tightest area was the SRAM channel beside the north SRAMs' pins.

The worst setup path of each interface of the top:

=================================== ========== ==========================================
Interface                           Slack ps   Worst path
=================================== ========== ==========================================
feature inputs                      +63.1      ``feat_valid`` to ``u_parser.second[63]``
``feat_ready``                      +250.9     ``u_reset_port`` to ``feat_ready``
launch to tile left inputs          +238.3     ``u_launch.left_step[0]`` to
                                               ``u_tile0/left_step``
launch to tile 0 right input        +455.6     ``u_launch.right_launch[13]``
right hop, tile 0 to 1              +375.1     ``right_out[23]`` to ``right_in[23]``
right hop, tile 1 to 2              +375.3     ``right_out[23]`` to ``right_in[23]``
right hop, tile 2 to 3              +375.0     ``right_out[23]`` to ``right_in[23]``
configuration to the partitions     +181.5     ``u_sequencer.config_set`` to
                                               ``u_writer/config_set``
stall, writer to the top            +315.2     ``u_writer/stall`` to ``held``
stall, writer to the tiles          +182.9     ``u_writer/stall`` to ``u_tile3/stall``
tile words to the writer            +189.1     ``u_tile2/word_valid``
cost outputs                        +65.5      ``u_writer/cost_data[158]``
``cost_ready``                      +78.7      ``cost_ready`` to ``u_writer/cost_ready``
scan, top to tile 0                 +235.5     ``scan_lockup_14`` to ``u_tile0/scan_in[14]``
scan, tile to tile                  +142.8     ``u_tile2/scan_out[14]``
scan, tile 3 to the writer          -171.0     ``u_tile3/scan_out[14]`` to
                                               ``u_writer/scan_in[14]``
scan outputs                        +106.6     ``u_writer/scan_out[1]``
top registers                       -92.9      ``u_sequencer.left_column[2]`` to
                                               ``u_launch.left_slice_q[26]``
=================================== ========== ==========================================

Failing paths
-------------

Twelve endpoints fail at ``u_writer/scan_in``, all from ``u_tile3/scan_out``.
The scan segment of tile 3 ends on a lockup latch that opens at the falling
edge, and the writer's view holds a setup time of 353.5 ps on its scan
inputs:

.. code-block:: none

                         444.50  444.50   clock clk (fall edge)
        96.91  541.41 v u_tile3/scan_out[14] (cvb_tile)
        39.02  580.43 v max_length5009/Y (BUFx10_ASAP7_75t_R)
        46.52  626.96 v max_length4818/Y (BUFx2_ASAP7_75t_R)
        21.21  648.17 v rebuffer1045/Y (BUFx6f_ASAP7_75t_L)
        21.08  669.25 v rebuffer1046/Y (BUFx12f_ASAP7_75t_L)
                         676.46   data arrival time
      -353.54  505.46   library setup time
                       -171.00   slack (VIOLATED)

The writer's budget for ``scan_in`` allows 120 ps after the falling edge
outside the writer, which leaves it 294.5 ps inside, so the writer alone
misses by 59 ps. The other 112 ps come from the pin plans. Tile 3's
``scan_out`` pins stand on its south edge at the east end, and the writer's
``scan_in`` pins in the middle of its west edge (0.47 to 0.53 of its height),
about 100 um apart, where the budget counts a 10 um channel. Moving the
writer's ``scan_in`` to the south end of its west edge, and starting each of
its chains at the flop nearest the pin, would close both parts. Both are in
the partition scripts, not in the top's.

Thirty-one endpoints fail at ``u_launch.left_slice_q``. The path is in the
RTL. It starts at ``u_sequencer.left_column``, passes the compare
``left_keep = left_valid & ({1'b0, left_column} < run_count)`` in
``cvb_sequencer.sv``, the keep mask and the group select of ``cvb_launch.sv``,
and ends at the left slice register. It is 10 logic cells deep (INV, AO32,
OA332, OA332, AO21, INV, AND3, AND3, AO332, OR5) with 6 buffers, and the
weak INVx1 and AND3x1 in the middle reach slews of 137 and 193 ps. Repair
after the clock tree should upsize them. If it does not, ``left_keep`` can be
registered with the read, since the compare is known in the cycle before the
slice register loads.

The worst path of the synthesized netlist, ``u_parser.head`` to
``u_sequencer.next_sequence``, meets by 89.9 ps after placement.

At the fast corner all 42 hold misses are write-data pins of the line SRAMs,
which ask for 50 ps of hold. Each is driven from ``u_line_memory.holding_data``
through one inverter, and the worst reaches 51.4 ps against 58 ps with ideal
clocks. Hold repair after the clock tree has room for the buffers in the
SRAM channel.

Runs that changed the scripts
-----------------------------

Two faults were found and mended during the trial placements, which used
scratch partition views.

=============================================== ================== ===================
Item                                            Before             After
=============================================== ================== ===================
``scan_in[3]`` to the first top flop            -173.4 ps          met
Early sign-off of ``3_place.def``               sdc, constrained   PASS (PARTIAL
                                                and exceptions     verdict)
                                                ERROR
=============================================== ================== ===================

The first stitch connected each chain's first flop to the net that had fed
``u_tile0/scan_in``, which placement had already buffered across the die to
the north, so the first flop hung behind five buffers. The stitch now
removes those buffers, starts at the port buffer and takes the nearest flop
first. Sign-off also reads a typical view of each hardened block, and
without one it stopped with "a macro's lib has no entry for TT, typical or
typical". The abstract target now writes slow, typical and fast views.

Not done or unchecked
---------------------

No timing repair or clock tree ran, so the slacks above are for the placed
netlist with ideal clocks. The early sign-off run passed lock, placement
(taps), exceptions, constrained and sdc with verdict SIGNOFF PARTIAL, but
only from a copy of ``signoff/cvb.toml`` with the typical views added. The
committed configuration lists slow and fast views only, and fails those
checks. IR drop, routing, the clock tree and the partitions' abstracts
against routed databases were not run. The scan chains were not simulated.
In function mode the last flop of three top chains drives a long wire to its
lockup latch at ``u_tile0``, and the data borrows up to 58.9 ps of the
latch's open phase (``scan_lockup_1``). The pictures are
``runs/pictures/cvb_place_die.png`` (the whole die) and
``runs/pictures/cvb_place_west.png`` (the top's own rows, at a scale where
cells are drawn).