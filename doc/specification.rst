Bowerbird-CVB specification
===========================

Bowerbird-CVB builds a group-wise correlation cost volume for the stereo NPU.
Left and right feature rows arrive on a 64-bit valid/ready stream at the west
edge. For every left pixel of a strip of up to 64 pixels the block correlates
each of eight channel groups with the right pixels at 64 disparities, scales
each group sum to a signed 8-bit cost, and sends the finished strip,
disparity-major, on a 256-bit valid/ready stream at the east edge. It runs on
one clock of 1.125 GHz (889 ps) in ASAP7.

The ports, the packet format and the output byte order are given in the
Bowerbird-CVB interface manual.

Levels and names
----------------

=================== ============================== ==========================================
Level               Instances                      Contents
=================== ============================== ==========================================
``cvb``             top                            packet parser, configuration, pixel
                                                   assembly, six line SRAMs, read sequencer,
                                                   launch registers, reset and stall
                                                   distribution
``cvb_tile``        ``u_tile0`` to ``u_tile3``     ``UNITS`` disparity units, left fan-out,
                                                   right chain, word packing
``cvb_writer``      ``u_writer``                   input registers, packing, crossbar, eight
                                                   bank queues, 16 cost SRAMs, ping-pong
                                                   control, reader, output registers
=================== ============================== ==========================================

``UNITS`` is a constant of the RTL package, 16 in this design, and may be 12,
16 or 20. ``D = 4 * UNITS`` is the number of disparities and ``B = UNITS / 4``
the number of 16-disparity words that the four tiles give in one step.

=================== ====== ====== ======
Figure              12     16     20
=================== ====== ====== ======
``D``               48     64     80
``B``               3      4      5
widest strip        64     64     51
largest offset      209    193    177
cycles per strip    1,776  2,032  2,080
(widest strip)
banks in use        8      8      8
=================== ====== ====== ======

Function
--------

Cost definition
~~~~~~~~~~~~~~~

Let ``L(x)`` be the left pixel at column ``x`` and ``R(c)`` the right pixel at
column ``c`` of the same row, each 32 signed 8-bit channels, with ``R(c) = 0``
for ``c < 0``. For a strip that starts at column ``xs``, with width ``W``,
offset ``O``, scale ``a`` and shift ``s``, the cost of strip column ``i``
(0 to ``W-1``), group ``g`` and disparity ``d`` (0 to ``D-1``) is

.. code-block:: text

   S = sum over m = 0..3 of L(xs+i)[4g+m] * R(xs+i-d-O)[4g+m]       (signed, 18 bits)
   P = S * a                                                        (a unsigned, 0..255)
   Q = floor((P + (s > 0 ? 2^(s-1) : 0)) / 2^s)                     (round half up)
   cost = Q clamped to -127 .. 127                                   (release 1.1)

A left pixel that its packet did not deliver (strip column ``i >= N``) is zero.

The clamp is symmetric from release 1.1 on, so that a cost can be negated
without overflow: any ``Q < -127`` gives ``8'h81``. Release 1.0 clamps to
-128 .. 127, and any ``Q < -128`` gives ``8'h80`` there. Nothing else differs
between the two releases. Release 1.1 is built as an ECO of release 1.0, as
the integration notes describe. Its units' cost registers still hold ``Q``
clamped to -128 .. 127 (cycle 9 below), and the tile's word register, which
loads in the next cycle, takes ``8'h81`` for a cost of ``8'h80``. The
latency and every port are those of release 1.0.

Strips and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

A strip is one left packet. The top keeps a pending configuration, which every
configuration packet replaces. A left header copies the pending configuration
into the configuration set of the left buffer half that it loads, so each
strip carries the set that was pending when its left segment began, whatever
arrives later. Width and offset are limited as the interface manual states.

Up to four strips are live at once: one loading into a left half, one in the
correlation, one being written into a cost half and read out of the other,
and one waiting in a full cost half. For that reason configuration travels
with the strip. The strip parity (0 for the first strip after reset, then
alternating) names the left half, the configuration set and the cost half. The
top writes the set's scale and shift to the tiles, and its width and offset to
the writer, in the strip's first step. The writer copies the set's width and
offset into the reader's record of the cost half once the strip has been
written completely. By then the half's previous strip has been read out, so a
record is never replaced while the reader uses it.

Line memories
~~~~~~~~~~~~~

Pixels are assembled from four beats into one 256-bit word, channel ``n`` in
bits ``8n+7:8n``, and written pixel-major into the line SRAMs
(``fakeram7_64x256``, 64 words of 256 bits, one read or write a cycle).

=================== ======= ==================================================
Use                 SRAMs   Addressing
=================== ======= ==================================================
left halves         2       half = strip parity, address = strip column
right ring          4       slot = right sequence number mod 256, SRAM =
                            slot bits 7:6, address = slot bits 5:0
=================== ======= ==================================================

Right pixels are numbered by a running sequence count ``rc`` of right pixels
received since reset. A row's column ``c`` has sequence number
``rowbase + c``, where ``rowbase`` is the value of ``rc`` when the row's first
left header (``row_start``) was accepted. The ring is addressed by pixel, not
by segment, so narrow strips pack into it without gaps.

A strip is live from its left header until its last line read. A live strip
needs the sequence numbers from ``f = rowbase + max(0, xs - O - (D-1))``
upward. The right pixel with sequence number ``rc`` overwrites ``rc - 256``,
and it is written only when ``rc - 256 < f`` for every live strip. Comparisons
are taken modulo the width of the count. The count is 11 bits wide, and
differences are taken in -1,024 .. 1,023. A stream in which a live strip's
first needed pixel lies further from the count is not supported.

Offset range. The right segment of strip ``k-1`` writes up to column
``xs(k) - 1`` before strip ``k`` is live. Strip ``k`` needs columns from
``xs(k) - O - (D-1)`` on, so ``O + D <= 257`` keeps them, which gives the
largest offsets in the table above. Under that limit the write rule only
delays the input and never loses a pixel. When ``W + O + D > 257`` the tail of
a right segment waits for the running strip to finish, which costs input rate
and throughput, not data.

A strip is ready when its left packet is complete, its last needed right pixel
(column ``xs + W - 1 - O``, none when that is negative) has been written, and
the previous strip has issued its last line read. Under the write rule a
ready strip's pixels stay in the ring until its last read, and a strip that
waits for right pixels can always get them once the running strip ends, so a
well-formed stream never stops.

Port schedule. A line SRAM is read only in the first cycle of a step that is
not held, and written only in a cycle in which it is not read. One pixel
arrives at most every four cycles, so a one-pixel holding register between
the assembly and the SRAMs is enough. An assertion in the line-memory control
checks that no SRAM is asked for a read and a write in one cycle.

Correlation
~~~~~~~~~~~

A strip is eight group passes, ``g = 0`` to ``7``. A pass is ``D - 1 + W``
steps of two cycles. In step ``j`` the top reads the right pixel at column
``xs - O - (D-1) + j`` (zero left of column 0) and, from ``j = D - 1`` on, the
left pixel at strip column ``i = j - (D-1)``, and selects group ``g`` of each
(a 32-bit slice). The first ``D - 1`` steps of a pass are fill steps, which
shift the right chain and give no word.

Every unit holds one right slice. Right slices enter unit 0 of ``u_tile0``,
move one unit each step, and pass from the last unit of one tile to unit 0 of
the next. The left slice is broadcast to every unit of every tile in the same
cycle. Global unit ``d`` therefore holds ``R(xs+i-d-O)`` while ``L(xs+i)`` is
broadcast. Each unit has two signed 8-bit multipliers and forms channels 0 and
1 in the first cycle and channels 2 and 3 in the second, then the group sum,
the scaled sum, and the rounded and saturated cost. Tile ``k`` packs the costs
of its units into one word, unit ``u`` in byte ``u``, so the word covers
disparities ``UNITS * k`` to ``UNITS * k + UNITS - 1``.

Each step carries its tags with it from the top through the tiles to the
writer: compute step, strip column ``i``, group ``g``, strip parity, and the
strip's last word (``g = 7``, ``i = W - 1``). No unit keeps a count of its
own.

Passes follow each other without a gap, and the next strip's first step
follows the previous strip's last step when the next strip is ready. Steady
throughput is one strip every ``16 * (D - 1 + W)`` cycles, 2,032 at
``UNITS = 16`` and ``W = 64``, against the goal of 2,040.

Cost memory
~~~~~~~~~~~

The writer concatenates the four tile words of a step into ``D`` costs and
cuts them into ``B`` words of 16 costs, word ``b`` holding disparities
``16b`` to ``16b + 15``. At ``UNITS = 16`` each word is one tile's word, and at
12 and 20 a word spans two tiles.

Each of the eight banks holds two ``fakeram_256x128`` SRAMs, one for each
cost half. A word of strip column ``i``, group ``g`` and block ``b`` goes to

.. code-block:: text

   m       = B * i + b
   bank    = m mod 8
   address = {g, floor(m / 8)}          (g in bits 7:5)

The ``B`` words of a step have consecutive ``m`` and so go to ``B`` different
banks. At ``UNITS = 16`` the bank is ``{i[0], b}`` and the address
``{g, i[5:1]}``, and consecutive steps use disjoint sets of four banks. The
two words of an output beat (columns ``2p`` and ``2p+1``) differ by ``B`` in
``m``, which is not a multiple of 8, so they lie in different banks and are
read in one cycle. The largest ``m`` is 255 at 16 (``W = 64``), 191 at 12 and
254 at 20 (``W = 51``), so every strip fits one half, 32 KB.

A cost half is full from the moment its strip has been written completely
(the ``B`` words tagged last have been written) until the reader has read its
last word. A bank writes the word at the head of its queue when the word's
cost half is not full, one word a cycle.

Reader. When the current read half is full the reader sends the strip in the
order of the interface manual, one beat a cycle while ``cost_ready`` allows,
reading one word from each of the two banks of a beat. The reader takes the
strip's width and offset from its record of the half. After the half's last
read it marks the half free and turns to the other half. The read data of
the eight banks is gathered and registered once before the east edge, since
the SRAMs stand up to the partition's height from the output registers. Two
reads can then be in flight, so the reader issues a read only while the
output register, three skid entries and the reads in flight leave a place
free. The output register and the skid entries at the east edge keep the
stream at one beat a cycle, and ``cost_ready`` reaches only the enables of
those registers.

Back-pressure
~~~~~~~~~~~~~

``stall`` comes from one register in the writer. It rises in the cycle after a
word enters the queue of a bank whose half is full, and stays high while any
queue holds a word that its bank cannot write. The top and every tile
register ``stall`` at their edge, and in every cycle in which that register is
high, every stage ahead of the writer's queues (line reads, the step phase,
the top's launch registers and every tile register) keeps its value. The
writer's own input stages keep draining into the queues.

In-flight count. Let the first word for a full half enter its queue at the end
of cycle ``t``. ``stall`` is high in ``t+1``, the edge registers in ``t+2``,
and from ``t+2`` nothing ahead of the queues moves. The tiles' word registers
loaded once more, at the end of ``t``, with the next step's words, which reach
the queues at the end of ``t+2``. Nothing else is in flight. A bank takes at
most one word of a step, so a queue holds at most two words, one from each
of two consecutive steps, and that happens at ``UNITS = 20`` only. Two entries
per bank are therefore enough at every ``UNITS`` value, and no word is lost.
The line reads and all four tiles stop within two cycles of ``stall``, and in
the same cycle, so the right chain and the left broadcast keep their
alignment.

Pipeline
~~~~~~~~

Cycles from the left line read of a step, with no stall:

======= ============================================ ==========================
Cycle   Register loaded at the end of the cycle      Where
======= ============================================ ==========================
0       line SRAM read issued                        top, west
1       group select, left and right slice register  top, west
2       launch register, one per tile (left), one    top, east side of the west
        for the right chain                          region
3       tile input register                          tile, west edge
4       unit operand and right registers             tile
5       products of channels 0 and 1                 tile
6       products of channels 2 and 3                 tile
7       group sum                                    tile
8       scaled sum                                   tile
9       rounded and saturated cost                   tile
10      word register                                tile, east edge
11      writer input register                        writer, west edge
12      packing and crossbar, queue entry            writer
13      bank write issued                            writer
======= ============================================ ==========================

The left line read to the bank write takes 14 cycles, two under the limit of
16. The four left launch registers are equal in depth, so every tile sees the
left slice in the same cycle. The top's placement puts each tile's launch
registers in the launch strip beside that tile's left pins. Every register path is single-cycle, even where
a register loads once per step, and there is no multicycle path.

Reset
~~~~~

The block has one clock and one reset. ``rst_n`` is registered in the top
(the top's reset copy), registered again for the partitions, and registered a
third time at each partition's pin (the partition's reset copy). A reset
drops every packet in progress, forgets the contents of the line and cost
memories, returns the configuration to its reset values, and clears every
queue and the output stream. The port behaviour in the cycles around a reset
is given in the interface manual. Every clock-gate enable includes the
level's reset copy, so a reset reaches held registers during a stall, and
``stall`` is low while the writer is in reset.

``feat_ready`` is gated by the top's reset copy and stays low until the
partitions' copies are released. ``cost_valid`` is gated by the writer's copy.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates are the kit's ICG cell behind the wrapper ``cvb_clock_gate``,
with the test enable on ``scan_en``. They gate the stage registers of each
unit and every stage that ``stall`` holds. A register on a port path sits at
its level's edge and is clocked without a clock gate, holding by its enable.

Scan is full. Flip-flops are swapped for scan flip-flops after the floorplan
and stitched by location after global placement, 16 chains at every level,
with a lockup latch at the end of each partition segment. Shift mode holds
``scan_en`` at 1 at 100 MHz.

Physical design
---------------

Outlines
~~~~~~~~

Each outline was derived in the flow from the synthesized netlist: the cell
area after the scan swap (``DFFHQNx1`` becomes ``SDFHx1``, 0.0729 um2 more,
and 16 lockup latches are added), an allowance for the clock tree and
repair, the tap cells, and the macros, over the target utilization. The
allowance comes from the growth of the cells from the scan netlist to the
routed layout that the first full pass measured. In the writer it is the
whole growth, 42%, most of it hold buffers at the SRAM inputs. In the tile,
whose cells grew by 8.7%, it is 6%, so that the placed and the routed tile
both lie within two points of the target. Core and die keep a margin of
0.54 um on every side. Since RTL freeze the flow keeps the outlines below
and prints the size that the netlist would ask for beside them.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``08847b3``. A later RTL change needs a reason
from a report, a review finding or a failing test. The outlines below are
fixed with it, from the netlists that the constraints of the last
layouts synthesize.

=============== ============= =========== ========== ===================== =====================
Level           Cells,        Cell area   Target     Core (um)             Die (um)
                synthesized   (um2)
=============== ============= =========== ========== ===================== =====================
``cvb_tile``    19,749        2,743.7     58%        119.23 x 45.63        120.31 x 46.71
``cvb_writer``  13,226        24,163.8,   52%, full  240.57 x 208.71       241.65 x 209.79
                              SRAMs       height
                              included
``cvb``         4,930         9,862.5,    \          477.58 x 210.06       478.66 x 211.14
                              line SRAMs
                              included
=============== ============= =========== ========== ===================== =====================

The four tiles, the writer and the top synthesize to 97,152 cells, and the
routed levels hold 126,550 placed cells with scan, clock trees and repair
(the run records in ``runs/`` give the figures of each level). The tile is
larger than the plan's 104 x 40 um, because scan flip-flops are a sixth of its cells, and so the
die is 2.27:1 rather than 2:1.

Floorplan
~~~~~~~~~

The die follows the data flow from west to east in three columns.

=================== ======================================================
Column              Contents
=================== ======================================================
west region         six line SRAMs in two mirrored columns of three (MY on
98.58 um            the west, R0 on the east) facing an 18 um channel with
                    the pixel assembly and the read logic, left halves in
                    the middle row, and a 14 um strip of launch registers
                    on its east side
tile column         ``u_tile0`` (north) to ``u_tile3`` (south), all R0, at
120.31 um           a pitch of a quarter of the writer's height, with 5.7 um
                    channels that carry the right chain's return wires
writer              ``u_writer`` at full core height, 3 um east of the
241.65 um           tiles, its 16 cost SRAMs in eight mirrored pairs (pins
                    facing the pair's channel), banks 0 to 3 in the north
                    row (MY west, R0 east) and 4 to 7 in the south row (R180
                    west, MX east), with the crossbar and reader in the
                    channel between the rows
east strip 14 um    the cost port buffers
=================== ======================================================

Each tile's word pins stand level with its quarter of the writer's west
edge. Every south port (``clk``, ``rst_n``, ``scan_*``) lies under the west
region and the tile column. Every SRAM's pins are on its left edge on M4,
so each copy is placed with that edge facing a logic channel. The read pins
fill the lower 37 um of the cost SRAM, so the writer's south row is mirrored
about the x axis and the read pins of both rows face the channel between
them, where the reader gathers them. The backs of neighbouring pairs stand
0.288 um apart, so that the router has a legal gap between the two
obstructions.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M1 to M6 and keep their supply within M6. The top
routes signals on M1 to M7, over the partitions on M7, and its M8 and M9
carry power only.

Clock
~~~~~

One clock, ``clk``, enters on the south edge below the tile column. Each
partition builds its own tree. The top's tree runs one trunk to the tile
column before it branches, and reaches each partition's clock pin early by
that partition's insertion delay, so that registers at every level see the
clock together. Port registers at every level are clocked without a clock
gate, so that their arrivals stay within the window that sign-off holds them
to (5% of the period, 44 ps).

Power
~~~~~

=============== =========================================================
Level           Grid
=============== =========================================================
partitions      M1 and M2 rails, M5 and M6 straps, straps over every
                SRAM for its M4 supply pins, supply pins on M6
top             M8 and M9 mesh joined to the partitions' M6 pins and to
                the top's own rows, and an M5 to M7 grid over the line
                SRAMs
=============== =========================================================

The NPU feeds the block from bumps on the top's M9 straps, each rail's bumps
50 um apart, and those bump sites at the bump's size are the top's power
sources. Static IR drop is limited to 2.5% per rail, shared as 2.0% to the top
grid and 0.5% to each partition, because a cell in a partition sees both
drops and the whole block's current crosses the top grid. The SRAMs count as
4 mW for each ``fakeram7_64x256`` and 3 mW for each ``fakeram_256x128``, all
active.

Timing budgets
~~~~~~~~~~~~~~

Both modes are signed off at SS 0.63 V 100 C for setup and hold and at FF for
hold, with 30 ps setup and 8 ps hold uncertainty, 5% early and late derates on
cells and nets, and 10% on the SRAMs, whose views are typical only. Function
mode runs at 889 ps with ``scan_en`` held at 0, shift mode at 10 ns with
``scan_en`` held at 1.

Port delays count from the mean clock arrival at the level's registers. A
partition port's budget is the time spent outside the partition. The first
estimate came from the floorplan: 90 ps for a register and its port buffer,
50 ps for a port buffer and setup, buffered wire at about 1 ps/um, and 30 ps
for the clock paths that the two levels do not share. After the top's clock
tree, each budget was raised to the time outside that the flat timing of the
routed design measured, over every instance, plus 10 ps and rounded up to
10 ps, where that was larger (flat timing of commit ``689c4c5``). The
partitions were then laid out again with these budgets, and the flat timing
of those layouts (commit ``28256f6``) raised the tile's configuration budget
once more. The tile's left and right budgets were raised a last time from
the flat timing of the layouts of ``0b2e555``, to 40 ps above the largest
time outside, rounded up to 10 ps, when the top's paths to those pins had
been seen to move by up to 100 ps between top layouts.

=================== ==================== ========== ========== ==========================
Level               Ports                Floorplan  Budget     Measured outside, flat
                                         (ps)       (ps)       (ps)
=================== ==================== ========== ========== ==========================
``cvb``             ``feat_*``           360        360        the extractor abuts the
                                                               block
``cvb``             ``cost_*``           420        420        an aggregation engine
                                                               across a channel
``cvb_tile``        ``left_slice``,      160        230        181 (``0b2e555``)
                    ``left_column``,
                    ``left_group``,
                    ``left_strip`` in
``cvb_tile``        ``left_step``,       160        400        353 (``0b2e555``)
                    ``left_valid``,
                    ``left_last`` in
``cvb_tile``        ``config_*``,        320        410        395
                    ``scan_en`` in
``cvb_tile``        ``rst_n`` in         320        440        424
``cvb_tile``        ``right_in`` in      240        470        422 (``0b2e555``)
``cvb_tile``        ``right_out`` out    200        430        389 (``0b2e555``)
``cvb_tile``        ``stall`` in         310        550        534
``cvb_tile``        ``word_*`` out       90         490        476, the writer's input
                                                               paths with hold buffers
``cvb_writer``      ``word*_*`` in       130        350        334
``cvb_writer``      ``config_*``,        320        320        at most 320
                    ``scan_en`` in
``cvb_writer``      ``rst_n`` in         320        480        468
``cvb_writer``      ``stall`` out        330        480        464
``cvb_writer``      ``cost_*`` out       490        590        572
``cvb_writer``      ``cost_ready`` in    490        490        at most 490
=================== ==================== ========== ========== ==========================

A partition's ``scan_in`` counts from half the period, because the previous
segment ends on a lockup latch that opens at the falling edge. In function
mode no scan flip-flop takes its scan input, but the kit's scan flip-flop has
one setup check on ``SI`` that no condition on ``SE`` turns off. The function
mode constraints of the writer and the top therefore take the setup check off
the paths into the scan inputs, and keep their hold check. Shift mode times
those paths in full. The scan chain check shows on the routed netlists that
each net from a scan input, a lockup latch or a segment's ``scan_out``
reaches only the chain's next element, and that every ``SE`` pin is driven
from ``scan_en`` through buffers and pairs of inverters alone.

The project's budget correlation check holds every partition port's
budgeted slack within 25 ps of its flat extracted slack, on the optimistic
side.
