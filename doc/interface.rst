Bowerbird-CVB interface
=======================

All ports of every level of Bowerbird-CVB are synchronous to the rising
edge of ``clk``. ``rst_n`` is active low and synchronous. Widths below use
``UNITS`` (disparity units per tile, 16 in this design), ``D = 4 * UNITS``
(disparities) and ``B = UNITS / 4`` (16-disparity words per step). The
function behind the ports is described in the Bowerbird-CVB specification.

Top level ``cvb``
-----------------

========================= ====== ========= ===========================================
Port                      Dir    Edge      Meaning
========================= ====== ========= ===========================================
``clk``                   in     south     core clock, 889 ps
``rst_n``                 in     south     synchronous reset, active low
``scan_en``               in     south     scan shift enable, 0 in function mode
``scan_in[15:0]``         in     south     scan chain inputs
``scan_out[15:0]``        out    south     scan chain outputs
``feat_valid``            in     west      input beat valid
``feat_ready``            out    west      input beat accepted when both are high
``feat_data[63:0]``       in     west      input beat
``cost_valid``            out    east      output beat valid
``cost_ready``            in     east      output beat taken when both are high
``cost_data[255:0]``      out    east      output beat, byte order below
``cost_first``            out    east      first beat of a strip
``cost_last``             out    east      last beat of a strip
``cost_width[6:0]``       out    east      width of the strip in pixels
``cost_offset[7:0]``      out    east      disparity offset of the strip
========================= ====== ========= ===========================================

Both streams follow the usual valid/ready rules. A beat moves in a cycle in
which valid and ready are both high, and a source that raises valid keeps the
beat unchanged until it moves. ``cost_valid`` and the ``cost_*`` outputs are
driven from registers at the east edge, and ``cost_ready`` reaches only the
enables of those registers. ``feat_data`` and ``feat_valid`` are registered at
the west edge and ``feat_ready`` is a register output gated by the top's reset
copy.

Input packets
~~~~~~~~~~~~~

Every packet starts with one header beat, followed by ``length`` payload beats.

=========== ====== ==========================================================
Field       Bits   Meaning
=========== ====== ==========================================================
type        7:0    1 configuration, 2 left pixels, 3 right pixels
row_start   8      left pixels only: the strip is the first of a new row
length      31:16  payload beats that follow, 0 to 65535
=========== ====== ==========================================================

Other header bits are ignored. The outcome of each header value is:

==================== ===========================================================
Header               Outcome
==================== ===========================================================
type 1, length 0     no change
type 1, length >= 1  the first payload beat replaces the pending configuration,
                     and further beats are consumed and dropped
type 2               the payload loads the next left buffer half as one strip
type 3               the payload is appended to the right pixel ring
any other type       the payload is consumed and dropped
==================== ===========================================================

A packet of type 2 or 3 carries ``N = floor(length / 4)`` pixels. Beats left
over after the last whole pixel are consumed and dropped. ``feat_valid`` may go
low between any two beats, also inside a pixel.

Configuration payload beat:

=========== ====== ============ ==============================================
Field       Bits   Reset value  Meaning
=========== ====== ============ ==============================================
scale       7:0    1            unsigned multiplier of the group sum
shift       12:8   0            right shift after the multiplier, 0 to 31
width       22:16  W_MAX        strip width in pixels
offset      31:24  0            disparity offset in pixels
=========== ====== ============ ==============================================

Other payload bits are ignored. A width of 0 or above ``W_MAX`` is taken as
``W_MAX``, and an offset above ``O_MAX`` is taken as ``O_MAX``:

=========== ====== ====== ======
UNITS       12     16     20
=========== ====== ====== ======
``D``       48     64     80
``W_MAX``   64     64     51
``O_MAX``   209    193    177
=========== ====== ====== ======

Pixel beats. A pixel is 32 signed 8-bit channels in four beats. Beat ``j``
(0 to 3) carries channels ``8j`` to ``8j+7``, channel ``8j+i`` in bits
``8i+7:8i``. Channel group ``g`` is channels ``4g`` to ``4g+3``.

Left packet. While no left buffer half is free, the header and at most one
further beat are accepted, and ``feat_ready`` then stays low until a half is
free. The header copies the pending configuration into the half's
configuration set, and pixels ``0`` to ``W-1`` of the payload become the strip's pixels. Pixels from
``W`` on are consumed and dropped, and when ``N < W`` the missing pixels read
as zero. The strip's first column ``xs`` is 0 when ``row_start`` is set and
otherwise the previous strip's ``xs`` plus that strip's width. A reset also starts
a row. Until the first left header with ``row_start``, column 0 is the first
right pixel after the reset, and the first strip's ``xs`` is 0. The
``row_start`` bit of other packet types is ignored. A left packet is complete
at its last payload beat, or at its header when its length is 0.

Right packet. Each pixel is appended to the right ring as the next right
pixel of the current row. A right pixel is written only into a ring slot that
no live strip still needs (see the specification, right ring), and the input
is held by ``feat_ready`` until then. The row's column 0 is the first right
pixel appended after the most recent left header with ``row_start``.

A well-formed stream sends, for each row, ``CFG? L0 R0 CFG? L1 R1 ...``, where
``Lk`` is strip ``k``'s left segment and ``Rk`` the right pixels of the same
columns. A stream in another order is processed by the same rules. It may
stop the input until reset, when a strip waits for right pixels that cannot
be written.

Output stream
~~~~~~~~~~~~~

A strip leaves as ``B * 8 * ceil(W / 2)`` beats, 1,024 at ``UNITS = 16`` and
``W = 64``, in this order:

.. code-block:: text

   for block b in 0 .. B-1                 (disparities 16b .. 16b+15)
     for group g in 0 .. 7
       for pair p in 0 .. ceil(W/2)-1      (columns 2p and 2p+1)
         one beat

=================== ===========================================================
Beat bits           Content
=================== ===========================================================
``8i+7:8i``         cost of column ``2p``, group ``g``, disparity ``16b+i``
``128+8i+7:128+8i`` cost of column ``2p+1``, group ``g``, disparity ``16b+i``
=================== ===========================================================

Each cost is a signed byte, clamped to -127 .. 127 in release 1.1 (``8'h81``
to ``8'h7f``, so ``8'h80`` never appears) and to -128 .. 127 in release 1.0.

Here ``i`` runs from 0 to 15, and a column is counted from the strip's first
pixel. When ``W`` is odd the last pair has no column ``2p+1`` and its upper
128 bits are zero. ``cost_first`` is high on the strip's first beat and
``cost_last`` on its last. ``cost_width`` and ``cost_offset`` hold the strip's
width and offset (after the limits above) on each of its beats. Strips leave
in the order in which their left packets arrived.

Timing seen at the ports
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below hold at every ``UNITS`` value with no back-pressure and are
what the testbench measures.

==================================== =========================================
Item                                 Value
==================================== =========================================
step                                 2 cycles
steps per group pass                 ``D - 1 + W``
cycles per strip, steady state       ``16 * (D - 1 + W)``, 2,032 at ``W = 64``
trigger to first line read           3 cycles
left line read to bank write (L)     14 cycles, the read and write cycles both
                                     counted
last bank write to first beat        4 cycles
==================================== =========================================

The trigger of a strip is the accepted input beat that completes the last of
its inputs: the last payload beat of its left packet, or the last right
pixel that it needs (column ``xs + W - 1 - offset``), whichever comes later. For a strip that
starts with the block idle and ``cost_ready`` high, the strip's first output
beat is therefore seen ``16 * (D - 1 + W) + L + 4`` cycles after the trigger
(the first line read 3 cycles after it, the last read ``16 * (D - 1 + W) - 2``
cycles after the first, the last bank write ``L - 1`` cycles after that, and
the first beat 4 cycles after the write): 1,794 cycles at ``UNITS = 12`` and
2,050 at 16 for ``W = 64``, and 2,098 at 20 for ``W = 51``.

Reset
~~~~~

``rst_n`` sampled low in cycle ``c`` resets the top from cycle ``c+1`` and the
partitions from cycle ``c+3``. A reset drops every packet in progress, empties
the line and cost memories (their contents are never read again), returns the
configuration to the reset values above, and clears the output stream.

==================================== =========================================
Cycle                                Port behaviour
==================================== =========================================
``c`` (first cycle with ``rst_n``    an input beat offered may be accepted,
low)                                 and it is dropped with the rest
``c+1`` until the reset ends         ``feat_ready`` is low
``c+1``, ``c+2``                     an output beat may still move, and the
                                     strip that it belongs to is cut short
``c+3`` until the reset ends         ``cost_valid`` is low
``rst_n`` high again                 ``feat_ready`` rises in cycle ``h+4``,
                                     where ``h`` is the first cycle in which
                                     ``rst_n`` is sampled high.
                                     ``cost_valid`` stays low until a strip
                                     loaded after the reset is finished
==================================== =========================================

A beat held on ``feat_*`` across the end of the reset is accepted once, when
``feat_ready`` rises, and is taken as the first beat of a packet.

Scan
~~~~

``scan_en`` high selects shift mode at 100 MHz, in which each ``scan_in[i]``
shifts through chain ``i`` to ``scan_out[i]``. The chains thread the top's own
flip-flops, then those of ``u_tile0`` to ``u_tile3`` in order, then
``u_writer``. In function mode ``scan_en`` is low and ``scan_out`` carries no
meaning. The RTL drives ``scan_out`` low, and the chains are stitched in
the layout.

Correlation tile ``cvb_tile``
-----------------------------

======================================= ====== ============ ==================================
Port                                    Dir    Edge         Meaning
======================================= ====== ============ ==================================
``clk``, ``rst_n``                      in     west         clock, reset copy from the top
``scan_en``                             in     west         scan shift enable
``scan_in[15:0]``                       in     north, west  scan segment inputs
``scan_out[15:0]``                      out    south, east  scan segment outputs
``left_step``                           in     west         a new step is on ``left_*``
``left_slice[31:0]``                    in     west         left slice of the step
``left_valid``                          in     west         the step is a compute step
``left_column[5:0]``                    in     west         column of the left pixel in its strip
``left_group[2:0]``                     in     west         channel group of the pass
``left_strip``                          in     west         strip parity (configuration set)
``left_last``                           in     west         last compute step of the strip
``config_valid``                        in     west         write one configuration set
``config_set``                          in     west         set written
``config_scale[7:0]``                   in     west         scale of that set
``config_shift[4:0]``                   in     west         shift of that set
``right_in[31:0]``                      in     north, west  right slice into unit 0
``right_out[31:0]``                     out    south, east  right slice of unit ``UNITS-1``
``stall``                               in     east         the writer asks every stage to hold
``word_valid``                          out    east         one-cycle pulse for each new word
``word_data[8*UNITS-1:0]``              out    east         costs, byte ``i`` for unit ``i``
``word_column[5:0]``                    out    east         tag: column
``word_group[2:0]``                     out    east         tag: group
``word_strip``                          out    east         tag: strip parity
``word_last``                           out    east         tag: last word of the strip
======================================= ====== ============ ==================================

Every input is registered at its edge, and every output comes from a register
at its edge, clocked without a clock gate.

Step timing. The top's launch register loads a step's ``left_*`` and the
right slice ``right_in`` of tile 0 at the end of cycle ``n`` and raises
``left_step`` for cycle ``n+1``. The tile's input register loads ``left_*`` at
the end of ``n+1``, and the unit operand and right registers load at the end
of ``n+2``, unit 0 taking ``right_in``. Unit ``u`` then multiplies channels 0
and 1 of its slices in cycle ``n+3`` and channels 2 and 3 in cycle ``n+4``,
forms the group sum at the end of ``n+5``, the scaled sum at ``n+6``, the
rounded and saturated cost at ``n+7``, and the word register loads at the end
of ``n+8``. ``word_valid`` is high in cycle ``n+9``. ``right_out`` is unit
``UNITS-1``'s right register and feeds ``right_in`` of the next tile, so
global unit ``d = UNITS * k + u`` of tile ``k`` holds the right slice that
entered tile 0 ``d`` steps earlier. Fill steps carry ``left_valid = 0``
and still shift the right chain. They give no word.

Steps are at least two cycles apart, counting only cycles that are not held,
and an RTL assertion in the tile checks it.

Hold. ``stall`` is registered at the tile's edge. In every cycle in which that
register is high, every register of the tile except the edge registers of
``stall``, ``config_*`` and ``rst_n`` keeps its value. The top holds in
exactly the same cycles, so the step seen on ``left_*`` is not lost. The hold
begins two cycles after ``stall`` rises at the writer. ``word_valid`` is high
in the cycle after the word register loads, which can be the first held
cycle, and never in a later one, so each word is offered exactly once.

Configuration. When ``config_valid`` is high the tile stores
``config_scale`` and ``config_shift`` as set ``config_set``, two cycles later.
The store is not held by ``stall``. A word takes the scale and shift of set
``left_strip`` of its step. The top writes a set in the first step of the
strip that uses it, ``D - 1`` steps ahead of the strip's first word.

Reset. The pin register of ``rst_n`` is the tile's reset copy. While it is
low every clock gate is open, every register with a reset value takes it, and
``word_valid`` is low. The right chain has no reset value, so ``right_out`` is
unknown after a reset until fill steps have shifted the chain.

Cost-volume writer ``cvb_writer``
---------------------------------

======================================= ====== ======== ======================================
Port                                    Dir    Edge     Meaning
======================================= ====== ======== ======================================
``clk``, ``rst_n``                      in     west     clock, reset copy from the top
``scan_en``                             in     west     scan shift enable
``scan_in[15:0]``                       in     west,    scan segment inputs, level with
                                               south    ``u_tile3``'s ``scan_out``
``scan_out[15:0]``                      out    south    scan segment outputs
``word0_*`` to ``word3_*``              in     west     the tiles' ``word_*``, each at its
                                                        tile's height
``config_valid``, ``config_set``        in     west     as at the tile
``config_width[6:0]``                   in     west     width of that set
``config_offset[7:0]``                  in     west     offset of that set
``stall``                               out    west     hold request to the top and tiles
``cost_*``                              \      east     as at the top
======================================= ====== ======== ======================================

``wordK_valid``, ``wordK_data``, ``wordK_column``, ``wordK_group``,
``wordK_strip`` and ``wordK_last`` mirror tile ``K``'s outputs. The four
pulses are always high together. The writer takes every word that it is
offered.

``stall`` comes from a register. It rises in the cycle after a word enters the
queue of a bank whose cost half is not free, stays high while any queue holds
a word that its bank cannot write, and is low while the writer's reset copy is
low.

The writer stores ``config_width`` and ``config_offset`` as set
``config_set`` when ``config_valid`` is high, and copies set ``s`` into the
reader's record of cost half ``s`` when the strip of parity ``s`` has been
written completely.

Requests that meet on one resource
-----------------------------------

=============================================== ================================================
Case                                            Outcome
=============================================== ================================================
Two words of one step for one bank              Cannot happen. The ``B`` words of a step go to
                                                ``B`` different banks (bank map in the
                                                specification).
Words of consecutive steps for one bank         The bank's queue takes both, and a bank writes
                                                one word a cycle.
A word for a bank whose cost half is full       The word waits in the queue, ``stall`` rises in
                                                the next cycle, every stage ahead of the queues
                                                holds two cycles after that, and at most two
                                                words wait in any queue. Nothing is lost.
A queue full                                    Cannot happen (two entries, derivation in the
                                                specification).
Read and write of one cost SRAM in a cycle      Cannot happen. The writer writes only the half
                                                that is not full and the reader reads only the
                                                half that is full.
Configuration packet at any time                Accepted. It replaces the pending configuration,
                                                which takes effect at the next left header.
                                                When several packets precede one left header,
                                                the last one counts.
Left header while both left halves are in use   The header and at most one further beat are
                                                accepted. ``feat_ready`` is then low until two
                                                cycles after the running strip's last line read.
Right pixel whose slot a live strip still needs Held by ``feat_ready`` until no live strip needs
                                                the slot. ``feat_ready`` rises three cycles after
                                                the last line read that frees the slot, when
                                                ``stall`` does not hold the top.
Read and write of one line SRAM in a cycle      Cannot happen. Reads are issued only in the
                                                first cycle of a step that is not held, and
                                                writes only in cycles with no read of that SRAM.
                                                An assertion in the RTL checks it.
Reset in mid-transfer                           See Reset above.
Configuration set written while a word of its   Cannot happen. A set is written in the first
previous strip is in a tile                     step of its strip, at least ``D - 1`` steps
                                                after the previous strip of the same parity
                                                has left the tiles.
Writer's record replaced while its half is      Cannot happen. The record is copied when the
being read                                      next strip of that half is complete, which needs
                                                the half to be free.
=============================================== ================================================

Outside reset, ``feat_ready`` is low only in the held cases of this table and
while ``stall`` holds the top. While the tiles are held, a line SRAM that holds
read data is not written, so a pixel for that SRAM waits in the holding
register.
