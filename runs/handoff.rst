Hand-off views
==============

``make handoff`` (``scripts/handoff.mk``) builds the views of ``cvb_tile``,
``cvb_writer`` and ``cvb`` under ``build/handoff/`` from the results of
``make signoff``, and ``make handoff-cases`` shows each of its checks
refusing a bad input. The views below were built by the rule of commit
``643dee3`` from the layouts of ``0b2e555`` and their sign-off runs (the
tile's run 8, the writer's run 16 and the top's run 6), and the flat
reports were made again by the rule of the next commit, which adds the
scan enable step.

Inputs of this run
------------------

The project's build folder was being rebuilt by later runs while the
hand-off was written.
The flow results of the tile and the writer were replaced by new layouts,
the top was being routed again, and the writer's sign-off folder was
emptied for a new run. ``make handoff`` on that folder stops at its first
check, as it must::

   handoff layout: FAIL, build/handoff/cvb_tile/cvb_tile.gds is not the layout of
   build/signoff/cvb_tile/layout/final.def: 159 masters placed a different number of times, ...

The run therefore read the sign-off folders of the three runs above and,
for the GDS, LEF and Liberty, the copies that the previous hand-off rule
had taken of the same layouts, given to the rule with
``FLOW_WORK=<copy>/flow``. Their checksums are those of the previous
manifest, and the layout check below finds each GDS and LEF equal to the
signed-off DEF. ``build/handoff/sources.txt`` lists every input with its
checksum and the three verdicts (``PASS``). The flat reports were made
again with ``HANDOFF_FLAT`` and ``HANDOFF_LATENCY`` pointing at copies of
the same flat inputs, after the writer's sign-off folder had been emptied.

What it made
------------

The hand-off holds 76 files, 562 MB, each with its sha256 in
``manifest.sha256``, which ``sha256sum -c`` verifies.

=================================== ==========================================================
File                                Content
=================================== ==========================================================
``LEVEL/LEVEL.gds``                 the flow's ``6_final.gds``, for the top the GDS that the
                                    flow merges with both partitions' GDS (``6_1_merged.gds``
                                    copied)
``LEVEL/LEVEL.lef``                 abstract of ``make views-LEVEL``
``LEVEL/LEVEL_CORNER.lib``          Liberty of ``make views-LEVEL`` at slow, typical and fast
``LEVEL/LEVEL.v``                   routed netlist without the cells that have no signal pin
``LEVEL/LEVEL_physical.v``          routed netlist with every cell
``LEVEL/LEVEL_CORNER.spef``         sign-off's extraction of each corner that it timed
``LEVEL/LEVEL_MODE_CORNER.sdc``     constraints of ``func`` and ``shift`` at each corner
``budgets.tsv``                     every port budget of every level with its derivation
``pins.tsv``, ``pins_summary.tsv``  every port of every level, and the ports grouped by bus
``flat/``                           worst paths and summaries of the flat timing, slew and
                                    capacitance limits, clock insertion, scan enable tree,
                                    budget correlation and latency
``sources.txt``                     the inputs, their checksums and the sign-off verdicts
=================================== ==========================================================

The netlists leave out taps, fill and decap only (22,337 cells in the tile,
100,342 in the writer, 461,062 in the top). No tie cell was used.

Constraints
-----------

The committed SDC counts every port delay from the clock arrival at a
reference register, which it finds with ``at_mean_arrival``, an SDC
procedure that sign-off provides. ``write_sdc`` keeps such a delay as
``-reference_pin``, which needs that procedure's choice of register and the
layout's clock tree. The hand-off's SDC is written by the timer from the
routed layout, the sign-off SPEF of the corner and the committed SDC of the
mode, and each reference is turned into a number: the late arrival at the
reference register for input max and output min delays, the early one for
input min and output max delays. For an output the timer also credits the
clock path that the reference register shares with the launching register
(up to 12.55 ps on the tile's outputs at the slow corner), which an ideal
clock does not give, so the credit of the worst path through each port is
folded into its delay. The file sources nothing and carries no reference
pin.

Each written file is read back in a fresh session, and every port's worst
setup and hold slack and the worst slack of the level must come within
1 ps of the committed constraints:

========== ===== =============== ================== ===================
Level      Mode  Slacks compared Largest difference Corners
========== ===== =============== ================== ===================
cvb_tile   func  598             0.01 ps            slow, typical, fast
cvb_tile   shift 598             0.01 ps            slow, typical, fast
cvb_writer func  1,686           0.01 ps            slow, typical, fast
cvb_writer shift 1,702           0.01 ps            slow, typical, fast
cvb        func  734             0.01 ps            slow, typical, fast
cvb        shift 750             0.01 ps            slow, typical, fast
========== ===== =============== ================== ===================

Layout and flat timing
----------------------

.. code-block:: none

   handoff layout: cvb_tile, ... places 44669 instances as build/signoff/cvb_tile/layout/final.def does,
     ... cvb_tile.lef matches its outline and 302 pins, empty cells: none
   handoff layout: cvb_writer, ... places 123833 instances ..., 890 pins, empty cells: fakeram_256x128
   handoff layout: cvb, ... places 474820 instances ..., 376 pins, empty cells: fakeram7_64x256, fakeram_256x128
   flat func slow: setup 32.9 ps (0 failing), hold 36.3 ps (0 failing), 0 nets without parasitics, ...
   flat func slow: max slew slack 52.62 ps at u_writer/hold6466/Y, 0 violations; max capacitance slack
     11.31 fF at u_writer/hold6466/Y, 0 violations
   flat func fast: setup 150.4 ps (0 failing), hold 12.1 ps (0 failing), ...
   flat func fast: max slew slack 181.00 ps at u_writer/rebuffer2231/A, 0 violations; ...
   scan enable slow: 17920 SE pins, scan_en to SE 96.8 to 1073.1 ps
   scan enable fast: 17920 SE pins, scan_en to SE 57.3 to 534.7 ps
   clock insertion slow: clk to every register and SRAM 385.0 to 531.6 ps, mean 454.7 ps
   clock insertion fast: clk to every register and SRAM 216.2 to 305.3 ps, mean 256.6 ps
   LATENCY 14 cycles from the left line read to the bank write, both counted, limit 16
   budget correlation: 2 port checks over the limit, listed in budget_failures.txt

The summary of ``scripts/flat_timing.tcl`` holds setup and hold alone, so
the hand-off adds ``scripts/flat_limits.tcl``, which reads the same inputs
and constraints and fails on any pin over its slew or capacitance limit.
The flat timing itself is copied from the last ``make checks``, not run
again.

Bad inputs
----------

=============================== ========================================== ===========================================
Check                           Bad input                                  Refusal
=============================== ========================================== ===========================================
SDC read-back                   ``handoff_sdc_budget.sed``, the tile's     ``stall setup is 88.55 ps under the
                                ``stall`` input delay raised to 900 ps     committed constraints and 16.02 ps from``
                                                                           the written file
SDC read-back                   ``handoff_sdc_source.sed``, the sign-off   ``still uses source``
                                procedures sourced again
top GDS merge                   ``handoff_top_unmerged.gds``, the top      ``places cvb_tile without its layout, so
                                placing empty partition cells              the partitions' GDS was not merged``
GDS against sign-off            the writer's GDS against                   ``is not the layout of
                                ``floorplan_writer_bad.def``               tests/cases/floorplan_writer_bad.def``
flat limits                     ``flat_tight_slew.sdc``, a transition      ``max slew slack -262.38 ps ...,
                                limit of 5 ps                              482511 violations``
sign-off verdicts               ``figures_signoff``, reports without a     ``the sign-off verdict of cvb_tile ...
                                verdict                                    is None, not PASS``
=============================== ========================================== ===========================================

Not included or not checked
---------------------------

- The SRAMs are abstracts. Their GDS cells are empty and their Liberty is
  typical only. Real memories must replace them.
- The three SPEF files of a level are one extraction, since sign-off
  extracts once with the kit's one set of rules, so they are equal.
- The Liberty views are not compared with the layout. The LEF is, pin by
  pin, and both come from the same ``make views-LEVEL`` run.
- No DEF, no netlist with supply pins, no SDF and no IR drop maps are in the
  hand-off. Flat timing is at the slow and fast corners only.
- The written SDC holds numbers for this layout's clock tree. A new layout
  needs a new hand-off.
- ``make handoff`` is run after ``make signoff``, which does not call it.
