Bowerbird-CVB integration notes
===============================

Bowerbird-CVB is delivered as one hardened block, ``cvb``, that contains four
hardened ``cvb_tile`` partitions and one hardened ``cvb_writer`` partition.
These notes give what the NPU's integration needs beyond the interface
manual: placement next to its neighbours, clock and reset, power, test and
the hand-off views.

Placement
---------

The feature extractor abuts the west edge, where ``feat_*`` stand, and its
output registers must meet the 360 ps input budget counted from the block's
mean clock arrival. The cost-aggregation engine lies across a channel to the
east, where ``cost_*`` stand, with 420 ps outside the block in each
direction. Every south port lies under the west region and the tile column,
not under the writer.

The block routes signals on M1 to M7. M8 and M9 carry its power mesh and take
the NPU's bumps. Nothing of the NPU may route over the block on M1 to M7.

Clock and reset
---------------

``clk`` is the only clock. The block's port budgets count from the mean
arrival of ``clk`` at its own registers, so the NPU's tree must deliver
``clk`` to the block's clock pin with the latency that the NPU's timing of
the neighbours assumes.

``rst_n`` is synchronous and active low. Hold it low for at least one cycle.
The block is fully reset four cycles after ``rst_n`` is first sampled low.
``feat_ready`` rises within eight cycles after ``rst_n`` is sampled high
again. The configuration returns to its reset values, so a configuration
packet should precede the first left packet after a reset.

Power
-----

Bumps on the M9 straps feed the block, each rail's bumps 50 um apart. The
static IR drop budget of 2.5% per rail is shared as 2.0% in the top grid and
0.5% in each partition.

Test
----

Scan is full, with 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Shift
mode holds ``scan_en`` at 1 and runs at 100 MHz. Each chain passes the top's
own flip-flops, then ``u_tile0`` to ``u_tile3``, then ``u_writer``, with a
lockup latch where each segment leaves a partition. The flip-flops are
``SDFHx1``, whose only output is inverted, so every chain inverts at each
flip-flop. Clock gates take ``scan_en`` as their test enable. In function
mode the block's constraints take the setup check off the paths into the
scan inputs, because no function-mode cycle captures them, and keep their
hold check, so the NPU's function-mode timing of ``scan_in`` should do the
same.

Hand-off views
--------------

``make handoff`` gathers the views of every level into
``build/handoff/<level>/`` with a checksum list, from the results that
``make signoff`` builds from the checkout and the installed tools. The
views are built files and are not kept in the repository.

========================= =========================================================
View                      Built at
========================= =========================================================
GDS                       ``build/flow/<level>/results/asap7/<level>/base/6_final.gds``
LEF abstract              ``build/flow/abstract/<level>/<level>.lef``
Liberty, slow, typical,   ``build/flow/abstract/<level>/<level>_<corner>.lib``, each
fast                      written in a session of its own
netlist                   ``build/flow/<level>/results/asap7/<level>/base/6_final.v``
SPEF                      ``build/flow/<level>/results/asap7/<level>/base/6_final.spef``
                          (the flow's extraction); sign-off's own is
                          ``build/signoff/<level>/parasitics/<corner>.spef``
SDC                       ``constraints/<level>_func.sdc``,
                          ``constraints/<level>_shift.sdc`` and the
                          ``constraints/<level>_ports.sdc`` that both read
========================= =========================================================

The SRAM views are typical only, so every timing figure that passes through
an SRAM is an estimate, and sign-off derates those macros by 10%.
