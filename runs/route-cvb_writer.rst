Routing of cvb_writer
=====================

The writer was taken from its placed database through clock tree, repair,
global and detailed routing, fill and GDS with ``make final-cvb_writer``,
four threads, slow and fast corners. Runs 1 to 7 used the netlist of the
writer RTL before ``ae5dc72``, and run 8 a netlist synthesized again from
``ae5dc72`` with ``make synth-cvb_writer``. Runs that changed the floorplan
(the strap pitch or the row halo) were placed again with
``make place-cvb_writer``. Timing is the flow's own final report on
extracted parasitics, function mode, slow corner for setup and fast corner
for hold. The last run used the flow of commit ``1e03de8``.

Runs
----

=== ================================= ========= ========= ========= ========= ==========
Run Change                            After     After     Final     Final     Sign-off
                                      tree      global    WNS       hold      setup
                                      (ps)      route     (ps)      (ps)      (ps)
=== ================================= ========= ========= ========= ========= ==========
1   first run, straps at 5.4 um       +19.7     \-        -2.5      +6.0      +25.3
2   straps at 3.6 um, placed again    -31.7     -28.2     -118.6    -2.5      \-
3   strong SRAM clock buffer          -51.4     -90.5     -104.2    -0.4      \-
4   repair after routing              -51.4     -90.5     -84.5     +7.7      \-
5   repair settings of the tool       -30.5     -49.1     -67.2     +9.0      \-
6   straps at 5.4 um, row halo 1 um   -42.1     -25.0     -29.5     +11.1     -41.3
7   straps at 3.6 um, row halo 1 um   -30.9     failed    \-        \-        \-
8   new netlist, halo 2 um, SRAM      -36.6     -111.1    -72.3     +9.3      -83.9
    clock one stage early
9   SRAM clock one stage earlier      -59.4     -161.3    -133.2    +11.0     \-
    still
=== ================================= ========= ========= ========= ========= ==========

Run 7 stopped in global routing with ``GRT-0232``, 6% of the die asking for
more tracks than detailed routing can fill. Runs 2 to 5 had the same
placement. A further run of 8 with ``-all_gains`` on the
repair after routing ended at the same -72.3 ps. Run 9 tried to give the
read paths out of the SRAMs the 82 ps of setup that the writes into them
had to spare in run 8. The worst read path went from -34.6 to -58.0 ps and
the scan inputs lost 60 ps, so the change was taken back, and the last
layout is that of run 8, made again from the same inputs.

Figures of the last run:

=============================== ===========================================
Figure                          Value
=============================== ===========================================
Clock latency, slow corner      373 to 388 ps, tree skew 15 ps
Global route overflow           4,470 tracks (3,819 on M6), 6% of the die
                                above capacity
Router markers                  6, all between SRAM obstructions
Cell and SRAM area, no fill     26,075 um2, 54% utilization
=============================== ===========================================

IR drop and the strap pitch
---------------------------

The first whole sign-off run failed IR drop on both rails, against the
partition's limit of 0.5%::

    fail drop/VDD: 0.55129 % (at most 0.5), 3.86 mV at clkbuf_leaf_3_clk (48.276, 152.01)
    fail drop/VSS: 0.582 % (at most 0.5), 4.07 mV at clkbuf_leaf_3_clk (48.276, 152.28)

Every hot spot was a large clock buffer. The grid keeps its M5 straps more
than 2 um from each SRAM, so in the pair channels some cells sat up to
7.5 um along the M1 and M2 rails from the nearest strap of their supply.
At a pitch of 3.6 um (run 2) the drop was 0.38% on VDD and 0.487% on VSS.
A row halo of 1 um beside the SRAMs with the common 5.4 um pitch (run 6)
gave 0.57% and 0.72%, the worst at a clock buffer near the east edge, so the
pitch is the fix. The cost is in routing. The M6 straps are 1.5 times as
dense, M6 overflow at global routing rose from 1,182 to 3,819 tracks, and
with the halo of 1 um the die no longer routed (run 7). The better fix is a
denser M5 pitch alone, since only M6 carries the wires across the SRAMs,
but the grid script takes one pitch for both layers.

SRAM clocks
-----------

The cost SRAMs are taken off the clock net before the tree and hung on the
register tree after it, each through a buffer of its own at its clock pin.
The first version copied the size of the nearest leaf, which was BUFx4 for
some SRAMs, and drove the 25 fF pin with a slew of 104 ps, 85 ps late::

     1   25.33  103.97   84.98  400.39 ^ sram_clock_buffer_8/Y (BUFx4_ASAP7_75t_R)

The buffer is now ``BUFx12f_ASAP7_75t_R``. A buffer that drives only clock
gates stood high in the tree and had been taken for a leaf, which put some
SRAMs 100 ps ahead of the registers. Leaves now count flip-flop and latch
clock pins only, and each SRAM is fed from two levels above its nearest
leaf, so that some of its 50 ps of hold on every input and some time for
the read paths come from the clock. In run 8 the SRAM clocks arrive
between 300 and 413 ps at the slow corner (mean 360 ps), and the
registers between 358 and 417 ps (mean 377 ps).

Worst paths
-----------

Two kinds of path miss in the last run. Most are the scan inputs in
function mode, whose budget counts from half the period:

.. code-block:: none

   Startpoint: scan_in[13] (input port clocked by clk)
                        564.50  941.59 ^ input external delay
     1   26.52   82.09   99.65 1113.83 ^ rebuffer4652/Y (INVx11_ASAP7_75t_L)
                 47.81   10.50 1216.09 ^ g_bank[3].u_bank.tail_data[8]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)
                                -72.25   slack (VIOLATED)

The stitch runs each chain north to south through a vertical strip of
flops, west to east by chain. Since ``d63d203`` the writer's ``scan_in``
pins lie at the south end of the west edge (y from 1.3 to 7.2 um), where
run 1 still had them in the middle. The head of chain 13 is the north end
of a strip near the east side, at (186.5, 173.6) um, 358 um of Manhattan
distance from its pin at (0.1, 2.0) um. The wire and its six inverters take
274 ps where the budget leaves 202 ps, so repair cannot close it in the
layout. Since the pins moved, the stitch should run each chain from the
south end of its strip, or better out and back through two half strips so
that head and tail both lie at the south edge, near ``scan_in`` and
``scan_out``.

The second is the read path from an SRAM to the output registers, which
placement had already named for the RTL (``g_bank[6]`` SRAM to
``u_output.output_beat[147]``, -37.5 ps at sign-off). A register for the
gathered read data in the channel between the rows, or a copy of the read
select for each group of banks, would remove it.

Second pass
-----------

Runs 10 to 16 followed the RTL change of ``08847b3`` (a register for the
gathered read data, a third skid entry, and the tile words taken in every
cycle) and the function-mode exception on the scan inputs of ``decd989``.
The netlist of run 10 still loaded each word's valid onto 128 enables, and
runs 11 to 15 used the netlist of 13,595 cells. The flow now routes a writer
in about five minutes, so each run went from placement or the tree to GDS.

=== ======================================= ======== ======== ======== ===============
Run Change                                  Global   Final    Final    Port registers
                                            route    WNS      hold     (latest after
                                            overflow (ps)     (ps)     mean, ps)
=== ======================================= ======== ======== ======== ===============
10  gather register, scan inputs false in   not read +42.5    +13.7    +50.3 (sign-off)
    function mode for setup
11  tile words without an enable            5,840    -1.0     +10.4    +45.5 (sign-off)
12  delay buffers on early port registers,  5,840    -86.2    -21.7    +29.1
    SRAM clock buffer a strap pitch out
13  placement density 0.1 above             2,570    +25.9    +15.7    +168.7
    utilization, not 0.2
14  tree cells under SRAM buffers resized   2,652    +17.2    +15.7    +28.3
15  run 14 from the committed flow          2,652    +17.2    +15.7    +28.3
16  port budgets from flat timing, outline  634      +32.9    +13.4    +18.0
    allowance 42%
=== ======================================= ======== ======== ======== ===============

Run 11 met setup at sign-off but failed three other checks::

    fail port_skew/func/SS/clk: 0.045526 ns (at most 0.04445), u_input.data[106]$_DFF_P_/CLK at 0.381, mean 0.3354; 55 of 854 port registers over
    fail slew/func/SS: 5 pins over; worst rebuffer4994/A 0.4154 ns (at most 0.32), rebuffer2159/A 0.4132 ns (at most 0.32)
    fail drop/VSS: 0.52643 % (at most 0.5), 3.69 mV at sram_clock_buffer_2 (87.858, 208.98)

The slew misses were repeaters on 100 um wires along the south row, where
the gather logic had been pushed by the congestion in the channel of the
south row's third pair (``g_bank[6]``), with 5,840 tracks of global-route
overflow, all within x 100 to 160 um and y 0 to 60 um. Run 12 showed how
much the congestion matters. With only the clock changed, one gather net ran
53 fF behind an OR4 and its repeater took 249 ps::

     1   52.92  269.55  124.74  976.69 v _18584_/Y (OR4x2_ASAP7_75t_L)
     2    6.22   47.93  249.18 1225.87 v rebuffer10909/Y (BUFx2_ASAP7_75t_L)
                                -86.24   slack (VIOLATED)

Placing at a density 0.1 above the utilization (run 13) halved the
overflow and met setup with margin. The ground strap drop came from the
pair of M5 straps nearest each SRAM. The halo cut its VSS strap, whose VDD
partner stayed, so a BUFx12f at the row end drew its ground current 3.5 um
along the rails. The SRAM clock buffer now stands one strap pitch out.

Run 13 also showed why the port registers spread. Seven SRAM clock buffers
had been hung on one net driven by a BUFx2 of the tree, whose branch of
west-edge input registers then came 150 ps after the mean. The post-tree
hook now records the arrival at each tree cell on a net before it gives the
net SRAM buffers, and resizes the net's driver to the size that brings them
back nearest that arrival (``clkbuf_5_2_0_clk`` became BUFx12f, within
12.4 ps). The port registers then lay within 28.3 ps of their mean, under
the hook's aim of 30 ps, and no delay buffer was needed.

Run 16 took the port budgets derived from the flat timing of the routed
design (``165d5fe``) and an outline allowance of 42%, the growth of the
writer's cells from the scan netlist (2,462 um2) to run 15's routed layout
(3,494 um2), in place of the common 5%, which had left run 15 at 54.1%
against the target of 52%. The die grew from 233.23 to 241.65 um in width,
global-route overflow fell to 634 tracks, and the routed writer sat at
52.0%. The flow of ``841750a``, whose hook changes do nothing in the writer
(three lockup latches move, all to one leaf), made the same layout again.

A trial of the previous pass had stitched each chain out and back from its
scan pins. It met setup (+12.4 ps) but failed port skew at 49.1 ps, and
with the scan inputs false for setup in function mode the stitch order no
longer matters for timing, so it was not kept.

Third pass
----------

Runs 17 to 23 aimed at a writer that routes with no global-route overflow
and no router markers, with IR drop, port skew and timing still passing.
Each went from the floorplan to GDS with ``make place-cvb_writer
final-cvb_writer`` on the netlist of ``c0d178e`` (synthesis unchanged since
``08847b3``). Runs 20 to 22 ran in scratch copies of the project, and their
IR drop and port skew come from ``signoff run --only power,ir,clocks`` on
each. Setup and hold are the flow's final report.

=== ======================================= ======== ======= ======== ======== ========= =========
Run Change                                  Global   Router  Final    Final    IR drop   Port
                                            route    markers WNS (ps) hold     (worst    skew
                                            overflow                  (ps)     rail)     (ps)
=== ======================================= ======== ======= ======== ======== ========= =========
16  last run of the second pass             634      6       +32.9    +13.4    0.321%    18.0
17  M6 straps at 5.4 um, M5 at 3.6 um,      1,007    0       +21.3    \-       \-        \-
    pair backs 0.288 um apart
18  south row mirrored (R180, MX)           3        0       +17.8    \-       \-        \-
19  row halo 3 um                           0        0       +8.7     +13.3    0.586%    52.9
20  halo 3 um, M6 at 3.6 um                 4        0       +9.9     +13.6    0.389%    55.7
21  halo 2 um, M6 at 3.6 um                 3        0       +39.3    +15.7    0.445%    26.6
22  run 21 with soft blockages 8 um deep    3        0       +5.4     +13.7    \-        \-
    at the mouths of the pair channels
23  run 21 again, from the committed flow   3        0       +39.3    +15.7    see       see
                                                                                sign-off  sign-off
=== ======================================= ======== ======= ======== ======== ========= =========

Run 17 separated the pitches of M5 and M6 in the grid script and left a
gap of 0.288 um between the backs of neighbouring pairs, where 0.04 um had
held the six markers. The markers went, but the overflow rose, all of it
in the south row around the third pair's channel (x 120 to 160 um, y 0 to
60 um), on nets such as the read data of ``g_bank[6]`` and ``g_bank[7]``
and the gathered read registers. The cost SRAM's read pins fill its lower
37 um (``rd_out`` at y 0.05 to 36.6 um), so in the south row they faced
the die's south edge, 50 um from the reader in the channel between the
rows, while in the north row they face that channel. Run 18 mirrors the
south row about the x axis, and the global route's demand fell from
1,069,812 to 921,287 and its overflow to three edges:

.. code-block:: none

   run 17  Total          4359745        1069812           24.54%             4 /  2 / 1007
   run 18  Total          4359195         921287           21.13%             1 /  1 /    3

Global-route overflow by 20 um square of the writer (x east and y north
in um, tracks over the adjusted capacity, from each run's congestion report),
before the south row was mirrored and in the final layout:

.. code-block:: none

   run 17 total 1007
      y\x     0   20   40   60   80  100  120  140  160  180  200  220  240
      200     .    .    .    .    .    .    .    .    .    .    .    .    .
      180     .    .    .    .    .    .    .    .    .    .    .    .    .
      160     .    .    .    .    .    .    .    .    .    .    .    .    .
      140     .    .    .    .    .    .    .    .    .    .    .    .    .
      120     .    .    .    .    .    .    .    .    .    .    .    .    .
      100     .    .    .    .    .    .    .    .    .    .    .    .    .
       80     .    .    .    .    .    .    7    2    .    .    .    .    .
       60     .    .    .    .    .    .   27    .    .    .    .    .    .
       40     .    .    .    .    .    4   42   41    .    .    .    .    .
       20     .    .    .    .    .    8  234  187    4    .    .    .    .
        0     .    .    .    .    .   25  293  133    .    .    .    .    .
   run 23 total 3
      y\x     0   20   40   60   80  100  120  140  160  180  200  220  240
      200     .    .    .    .    .    .    .    .    .    .    .    .    .
      180     .    .    .    .    .    .    .    .    .    .    .    .    .
      160     .    .    .    .    .    .    .    .    .    .    .    .    .
      140     .    .    .    .    .    .    .    .    .    .    .    .    .
      120     .    .    .    .    .    .    .    .    .    .    .    .    .
      100     .    .    .    .    .    .    .    .    .    .    .    .    .
       80     .    .    .    .    .    .    3    .    .    .    .    .    .
       60     .    .    .    .    .    .    .    .    .    .    .    .    .
       40     .    .    .    .    .    .    .    .    .    .    .    .    .
       20     .    .    .    .    .    .    .    .    .    .    .    .    .
        0     .    .    .    .    .    .    .    .    .    .    .    .    .

The three edges of run 18 lay at SRAM pin edges, where a pair's wires turn
into a channel. A row halo of 3 um (run 19) took them to zero, but the
whole sign-off of run 19 failed IR drop (0.579% on VDD and 0.586% on VSS,
at a clock buffer in the west strip) and port skew (52.9 ps against
44.45 ps, 15 input registers late). Runs 20 and 21 separate the two
settings. IR drop follows the M6 pitch, because sign-off feeds the writer
at its M6 pins, 39 of them at 5.4 um against 58 at 3.6 um. Port skew
follows the halo. With 3 um the west strip of input registers is 1 um
narrower, and the tree reached 15 of them 50 ps late. Run 22 put soft
blockages at the eight channel mouths, and the three overflowing edges
moved over the south SRAMs instead, at 34 ps less setup slack.

The writer is built as run 21 (run 23 repeats it from the committed flow
and gives the same DEF). Its global route leaves three edges one track
over the adjusted capacity, each with free tracks, at the corner of
``g_bank[6]``'s west SRAM where the read wires of the third pair turn into
the middle channel:

.. code-block:: none

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   bbox = (136.8000, 82.0800) - (137.3700, 82.6500)    capacity:6 usage:7
   bbox = (137.3700, 83.7900) - (137.9400, 84.3600)    capacity:10 usage:11
   bbox = (137.9400, 83.7900) - (138.5100, 84.3600)    capacity:21 usage:22

Three attempts (runs 19, 20 and 22) did not close these three edges
without losing IR drop or port skew, so they stay open with their cause.
The router leaves no marker.

Not done or unchecked
---------------------

The six M4 spacing markers at the abutting backs of the SRAM pairs, which
sign-off's routing check could not see because both sides are macro
obstructions, were removed in the third pass by a gap of 0.288 um. Three
global-route edges stay one track over the adjusted capacity (run 21).
Metal fill was not added.

.. image:: pictures/cvb_writer_route.png
