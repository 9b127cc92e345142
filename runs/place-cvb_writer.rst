Placement of cvb_writer
=======================

No writer netlist stood in ``build/synth`` when these runs were made, and the
writer RTL (``rtl/cvb_writer*.sv``) was not yet committed. The netlist was
therefore synthesized into ``build/flow/synth/cvb_writer`` with
``tools/synth.tcl`` and the writer's function-mode constraints, from the
working copy at RTL commit ``54ba724`` plus the uncommitted writer files
(11,726 cells, 3,718 registers, 23,985.1 um2 with the SRAMs). The runs must be
repeated on the committed netlist. The flow ran to detailed placement with
``make place-cvb_writer FLOW_SYNTH=build/flow/synth``, four threads, slow and
fast corners, with the same constraints and derates as the tile. Timing is
read after detailed placement with ideal clocks, before any timing repair.

The outline was derived from 2,241.1 um2 of cells after the scan swap,
2,353.1 um2 with 5% for the clock tree and repair, and 22,471.7 um2 of
SRAMs, at 52% and the full height of 210 um, which gives a core of 229.99 x
208.71 um in a die of 231.07 x 209.79 um. The SRAMs stand as planned, banks
0 to 3 in the north row and 4 to 7 in the south row, west to east, so that
the two banks of a beat lie one above the other. Each pair channel is 14.4
um wide, the west and east edges 19.3 um, and the gap between the rows 40.7
um.

Results
-------

=============================== ============ ============ ============
Figure                          First run    Second run   Third run
=============================== ============ ============ ============
Utilization (cells, taps and    52.8%        52.8%        52.8%
SRAMs)
Cells (no taps or SRAMs)        16,112       not kept     16,116
Scan flip-flops                 3,718        3,718        3,718
Area with SRAMs                 25,329 um2   25,329 um2   25,330 um2
WNS, slow corner                -131.3 ps    -191.5 ps    -85.8 ps
TNS, slow corner                -2,896.8 ps  -4,151.2 ps  -2,446.3 ps
WNS, fast corner                +73.1 ps     -33.3 ps     +73.0 ps
Worst hold, slow corner         +38.7 ps     +38.7 ps     +38.6 ps
Worst hold, fast corner         -0.5 ps      +0.1 ps      -0.4 ps
=============================== ============ ============ ============

The first run used the flow of commit ``a3a8b0a``, with each chain's lockup
latch at its ``scan_out`` pin. The second placed the latch beside the chain's
last flop, which helped the tile, but here the chains end far from the pins at
the south-west end, and the wire fell on the latch's half cycle:

.. code-block:: none

   0.00    0.00  444.50 v scan_lockup_8/CLK (DLLx1_ASAP7_75t_R)
   ...
            28.27    0.23  790.45 ^ scan_out[8] (out)
                  -260.00  599.00   output external delay
                             -191.45   slack (VIOLATED)

The third run, at the commit of this record, keeps the latch at the pin and
puts a buffer beside each chain's last flop, so the wire loads neither the
latch's half cycle nor the flop's functional paths.

Worst paths
-----------

Two kinds of path fail in the third run. The first is the scan input of a
chain that starts at the far east end, in function mode, where ``scan_in``
has half the period as its budget:

.. code-block:: none

   Startpoint: scan_in[14] (input port clocked by clk)
   Endpoint: g_bank[3].u_bank.g_entry[1].data[72]$_DFF_P_
                     564.50  564.50 ^ input external delay
     1   19.24  105.80  118.75  729.84 ^ load_slew5829/Y (BUFx3_ASAP7_75t_R)
                              -85.77   slack (VIOLATED)

The stitch runs every chain north to south in its own strip of flops, west to
east, while the writer's ``scan_in`` pins are in the middle of the west edge,
so the wire to chain 14 is about 190 um. Placement only buffered it for slew.
Repair after the clock tree should meet it (about 1 ps/um buffered). If it
does not, the chains should start at the west edge.

The second is the reader's read path to the output registers at the east
edge:

.. code-block:: none

   Startpoint: u_reader.lower_select_register[14]$_DFF_P_
   Endpoint: u_output.output_beat[2]$_DFFE_PP_
     2    4.05   62.34   77.36   77.36 ^ u_reader.lower_select_register[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    32   23.09   89.92  113.18  338.30 v load_slew5862/Y (BUFx3_ASAP7_75t_R)
     1    8.99   96.82   96.96  719.70 v _15576_/Y (OR5x1_ASAP7_75t_L)
                              -80.71   slack (VIOLATED)

The path is 13 cells deep. Six of them (460 ps) spread the select register
over 128 multiplexer bits, then an AND-OR and OR5 multiplexer gathers the
eight banks' read data, and a buffered wire crosses the 190 um to the east
edge. The fix belongs in the RTL. A copy of the select register for each
group of banks, or a register for the gathered read data in the channel
between the rows, ahead of the output register, would each remove about half
of it. ``upper_select_register`` to ``output_beat[165]`` fails the same way
(-67.4 ps).

Hold at the fast corner misses by 0.4 ps on the write data into the SRAMs
(``g_bank[0].u_bank.g_entry[1].data[58]`` to
``g_bank[0].u_bank.g_half[1].u_sram.u_macro``), which repair after the clock
tree will pad.

Not done or unchecked
---------------------

No timing repair ran, the clock tree was not built, and routing, congestion
and IR drop were not run, so the SRAM straps and pin access are unproven.
Shift paths are not timed, because the function-mode constraints hold
``scan_en`` at 0. The ``scan_en`` port has a buffer tree but no port buffer.
Early sign-off of the first run's ``3_place.def`` passed lock, placement
(taps), exceptions, constrained and sdc, with verdict SIGNOFF PARTIAL.
``make check-floorplan-cvb_writer`` passed on the third run: utilization
52.8%, 16 SRAMs R0 or MY facing their channels, 888 pins on their edges and
16 chains of 232 or 233 flops, each with one lockup latch.
