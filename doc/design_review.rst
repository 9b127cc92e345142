Bowerbird-CVB design review
===========================

Rows R1 to R12 are faults of the plan that were found against the
requirements before design work began, and rows D1 and D2 were found in a
second reading of the plan. Rows S1 and S2 were found while the
specification was written, and rows L1 and L2 in layout runs, where they
changed the floorplan. Every fault was shown with a concrete case. A row
gives the fix taken into the specification and the test or run that checks
it, and its status names the commit at which that run last showed the
outcome. Bench runs are those of the sign-off testbench (``tb/cvb_tb.sv``),
run by ``signoff run signoff/cvb.toml --only bench``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Row
     - Failing case
     - Severity
     - Fix
     - Checked by
     - Status
   * - R1
     - A configuration packet parsed while the previous strip runs is applied
       one strip early, and two packets within one strip time lose the first
       strip's width for the reader.
     - high
     - A pending configuration is copied into the left half's set at the left
       header, so each strip carries its own set. Configuration packets are
       never held. Tiles and writer take the set in the strip's first step,
       and the writer keeps a record per cost half.
     - bench run ``config``
     - passes, ``08847b3``
   * - R2
     - A one-cycle reset during a long stall misses clock-gated registers, and
       held words land in the first strip after the reset.
     - high
     - Every clock-gate enable includes the level's reset copy, and ``stall``
       is low while the writer is in reset.
     - bench run ``stall_reset``
     - passes, ``08847b3``
   * - R3
     - At ``UNITS = 20`` a strip of 80 disparities does not fit a 32 KB half,
       five words a step need ten banks under the plan's bank map, and at
       ``UNITS = 12`` a 16-disparity word spans two tiles.
     - high
     - The writer packs the tiles' costs into 16-disparity words. The bank is
       ``(B * column + block) mod 8`` and the address
       ``{group, floor((B * column + block) / 8)}``, which is the plan's map at
       16 and fits every value. The widest strip is 64 at 12 and 16 and 51 at
       20.
     - elaboration and a short run at 12 and 20 (project script
       ``scripts/units_check.sh``), sign-off bench at 16
     - passes at 12 and 20, ``08847b3``
   * - R4
     - At a large offset a right segment overwrites the ring slot that the
       running strip still reads, and a row change does the same.
     - medium
     - The ring is addressed by a running pixel count. A right pixel is
       written only into a slot that no live strip needs, and ``feat_ready``
       holds it otherwise. The offset is limited to ``257 - D``.
     - bench run ``offset``
     - passes, ``08847b3``
   * - R5
     - A narrow strip reads and writes one single-port line SRAM in the same
       cycle.
     - medium
     - An SRAM is read only in the first cycle of a step that is not held,
       and written only in a cycle without a read of that SRAM. An RTL
       assertion checks it.
     - bench run ``narrow`` with the RTL assertion
     - passes, ``08847b3``
   * - R6
     - ``feat_ready`` and ``cost_valid`` from registers reset by the level's
       copy still accept or offer a beat in the first cycle of reset.
     - medium
     - ``feat_ready`` is gated by the top's reset copy and ``cost_valid`` by
       the writer's. The outcome of a beat in each cycle around a reset is
       stated in the interface manual.
     - bench run ``reset``
     - passes, ``08847b3``
   * - R7
     - The top's 1.5% share of IR drop cannot close over the line SRAMs, and
       the top grid never reached their M4 supply pins.
     - high
     - The drop is shared as 2.0% to the top and 0.5% to each partition.
       Bumps 50 um apart on each rail are the top's sources, and an M5 to M7
       grid lies over the line SRAMs.
     - sign-off ``ir`` at every level
     - passes at every level, with top 1.77% VDD and 1.84% VSS, tile
       0.288% and writer 0.321%, ``0b2e555``
   * - R8
     - The clock pin and half the scan outputs sat on the south edge under
       the writer, where the top has no rows.
     - medium
     - Every south port lies under the west region and the tile column.
     - project floorplan check (pin sides)
     - passes, with every top pin on its edge (``make check-figures``) and
       every partition pin on its side (``make check-floorplan``),
       ``0b2e555``
   * - R9
     - Port budgets from the floorplan miss the OCV on the clock path that the
       two levels do not share, about 30 ps against a window of 25 ps.
     - medium
     - Budgets come from the top's timing after its clock tree, with one trunk
       to the tile column.
     - project budget correlation on the flat routed design
     - passes, every one of 2,088 port checks within 25 ps (worst 15.3 ps),
       ``fa0c75f``, after row L2
   * - R10
     - Port registers behind step clock gates spread the clock arrival beyond
       the 44 ps window of the port registers.
     - medium
     - Every register on a port path sits at the edge and is clocked without a
       gate. The writer's output is registered at the east edge and
       ``cost_ready`` reaches only register enables.
     - sign-off ``clocks`` at every level
     - passes at every level, with port register skew of 14.8 ps in the
       tile, 9.9 ps in the writer and 38.5 ps in the top, ``0b2e555``
   * - R11
     - Disparity-major at single-disparity granularity needs 32 word reads a
       beat or a transpose store larger than the cost memory.
     - decision
     - Disparity-major at word granularity, with the byte order given exactly
       in the interface manual.
     - every bench run checks the order
     - passes, ``08847b3``
   * - R12
     - The plan's outlines assume 0.10 um2 a cell, which leaves too little
       once scan flip-flops are counted.
     - low
     - Outlines are set from the first full-size synthesis with scan
       flip-flops counted.
     - trial synthesis record
     - recorded in "Trial synthesis"
   * - D1
     - At strip width 16 and offset 0 the segment-addressed ring holds only 64
       pixels while strip ``k`` needs 79, so segment ``k`` overwrites
       segment ``k - 4`` before strip ``k`` runs. Width 32 fails the same way
       from offset 34.
     - high
     - The ring is addressed by pixel (running count modulo 256), and the
       write rule protects every live strip, the loaded one as well as the
       running one.
     - bench run ``narrow``
     - passes, ``08847b3``
   * - D2
     - With slow ``cost_ready`` four strips are live. The writer switched to
       strip ``k + 2``'s width while the reader was still sending strip ``k``
       from the same half, and three quarters of that strip was lost.
     - high
     - The writer keeps its configuration sets apart from the reader's two
       records, and copies a set into a record only when that half's new
       strip has been written completely, which needs the old one read out.
     - bench run ``slow_reader``
     - passes, ``08847b3``
   * - S1
     - A configuration packet held while both sets are in use (the plan's R1
       fix) makes configuration wait on the correlation for no gain, and the
       left header is the point where a set is known to be free.
     - low
     - The pending configuration is copied at the left header, and
       configuration packets are never held.
     - bench run ``config``
     - passes, ``08847b3``
   * - S2
     - The latency from left line read to bank write is internal, and the
       sign-off bench may not look inside the design.
     - low
     - The interface manual states the fixed start and reader delays, so the
       bench derives the latency from the first beat of a strip that starts
       with the block idle.
     - bench run ``workload`` (``FIGURE latency_cycles``)
     - 14 cycles, ``08847b3``
   * - L1
     - The cost SRAM's read pins fill its lower 37 um. In the writer's south
       row they face the die's south edge, 50 um from the reader in the
       channel between the rows, and the read data of four pairs congested the
       third pair's channel, with 1,007 tracks of global-route overflow.
     - medium
     - The south row is mirrored about the x axis (R180 west, MX east), so
       the read pins of both rows face the middle channel. The backs of
       neighbouring pairs stand 0.288 um apart.
     - writer global route and the floorplan check
     - overflow from 1,007 tracks to 3 edges, no router marker, floorplan
       check passes, ``fa0c75f``
   * - L2
     - The plan puts one launch register per tile next to the tile's pins,
       but the placer gathered all four near their common fan-in. The step
       of ``u_tile0`` then spent 353 ps outside the tile against its budget
       of 250 ps, and the budget correlation failed by 103 ps.
     - medium
     - The top's placement moves each register that drives a tile's left
       pin, with the cell behind it, into the launch strip beside that pin,
       and the left and right budgets are derived again with 40 ps of margin.
     - ``make check-budgets`` on the flat routed design
     - passes, ``fa0c75f``
