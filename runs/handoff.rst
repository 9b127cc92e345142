Hand-off views
==============

``make handoff`` (``scripts/handoff.mk``) builds the views of ``cvb_tile``,
``cvb_writer`` and ``cvb`` under ``build/handoff/`` from the results of
``make signoff``, and ``make handoff-cases`` shows each of its checks
refusing a bad input. The views below were built by the rule of commit
``fa0c75f`` in its clean release run, from the build that ``make signoff
SIGNOFF_FLAGS=--release`` had just made in the same fresh clone
(``runs/make-signoff.rst``). ``make handoff handoff-cases`` took 138 s and
exited 0. ``build/handoff/sources.txt`` lists the 51 inputs with their
checksums and the three sign-off verdicts, all ``PASS``.

An earlier run of the rule, at ``643dee3``, read the layouts of ``0b2e555``
from copies, because the project's build folder was being rebuilt at the
time. Its tables were the same in form, and its figures are not repeated
here.

What it made
------------

The hand-off holds 76 files, 547 MB, each with its sha256 in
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

The netlists leave out taps, fill and decap only (21,965 cells in the tile,
99,442 in the writer, 458,402 in the top). No tie cell was used.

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

   handoff layout: cvb_tile, ... places 44147 instances as build/signoff/cvb_tile/layout/final.def does,
     ... cvb_tile.lef matches its outline and 302 pins, empty cells: none
   handoff layout: cvb_writer, ... places 122977 instances ..., 890 pins, empty cells: fakeram_256x128
   handoff layout: cvb, ... places 472907 instances ..., 376 pins, empty cells: fakeram7_64x256, fakeram_256x128
   flat func slow: setup 36.2 ps (0 failing), hold 24.4 ps (0 failing), 0 nets without parasitics, ...
   flat func slow: max slew slack 51.77 ps at u_writer/hold4788/Y, 0 violations; max capacitance slack
     11.27 fF at u_writer/hold4788/Y, 0 violations
   flat func fast: setup 158.5 ps (0 failing), hold 13.3 ps (0 failing), ...
   flat func fast: max slew slack 178.76 ps at u_writer/rebuffer2091/A, 0 violations; ...
   scan enable slow: 17920 SE pins, scan_en to SE 45.4 to 1180.1 ps
   scan enable fast: 17920 SE pins, scan_en to SE 28.9 to 603.6 ps
   clock insertion slow: clk to every register and SRAM 379.6 to 539.7 ps, mean 455.8 ps
   clock insertion fast: clk to every register and SRAM 219.0 to 301.0 ps, mean 259.8 ps
   LATENCY largest 14 cycles, smallest 14 cycles, limit 16, the read and write cycles both counted
   budget correlation: 0 port checks over the limit, listed in budget_failures.txt

The summary of ``scripts/flat_timing.tcl`` holds setup and hold alone, so
the hand-off adds ``scripts/flat_limits.tcl``, which reads the same inputs
and constraints and fails on any pin over its slew or capacitance limit.
The flat timing itself is copied from the ``make checks`` of the same
release run, not run again. From ``6902825`` every flat script derates
every level's SRAMs by 10%; the hand-offs of all three releases were built
again at that commit (``runs/flat-sram-derate.rst``), and release 1.0's
summary above came out the same.

Bad inputs
----------

=============================== ========================================== ===========================================
Check                           Bad input                                  Refusal
=============================== ========================================== ===========================================
SDC read-back                   ``handoff_sdc_budget.sed``, the tile's     ``stall setup is 116.67 ps under the
                                ``stall`` input delay raised to 900 ps     committed constraints and 30.29 ps from``
                                                                           the written file
SDC read-back                   ``handoff_sdc_source.sed``, the sign-off   ``still uses source``
                                procedures sourced again
top GDS merge                   ``handoff_top_unmerged.gds``, the top      ``places cvb_tile without its layout, so
                                placing empty partition cells              the partitions' GDS was not merged``
GDS against sign-off            the writer's GDS against                   ``is not the layout of
                                ``floorplan_writer_bad.def``               tests/cases/floorplan_writer_bad.def``
flat limits                     ``flat_tight_slew.sdc``, a transition      ``max slew slack -263.23 ps ...,
                                limit of 5 ps                              487929 violations``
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
  In the release it ran as a second command in the same clone.

Release 1.1
-----------

From release 1.1 on, ``make handoff`` builds release 1.1 under
``build/handoff/`` from the ECO's tile and top and release 1.0's writer,
and ``make handoff HANDOFF_RELEASE=1.0`` builds release 1.0 under
``build/handoff-1.0/``. The first line of ``manifest.sha256`` and the second
of ``sources.txt`` name the release. ``scripts/releases.mk`` says where each
level of each release lies. A level is handed off only when its whole
sign-off passed. Up to the second build of release 1.1 a level whose only
failing items stood open as faults of the sign-off command was handed off
too and named in ``sources.txt``; with the ECO top's frozen check now run
in full, no such item is left, and the rule was removed. The bad input
``tests/cases/handoff_open_tool``, a report whose only failing item is open
as a fault of the sign-off command, is refused. In the clone of the first
build's release run (``3bc62bc``) both hand-offs held 76 files; in that of
the second build (``6a18c82``) release 1.1's held 76 files again, with the
ECO's new tile (``runs/release-1.1.rst``).

Release 1.2
-----------

``make handoff HANDOFF_RELEASE=1.2`` builds release 1.2 under
``build/handoff-1.2/`` from the three levels of flow variant ``lp`` and
their sign-off runs, and ``make handoff-compare handoff-compare-cases``
compares it with release 1.1: each level's LEF must equal release 1.1's
view byte for byte, and its GDS must differ from release 1.1's only on the
threshold implants (``scripts/gds_implant_diff.py``); a LEF with a changed
size is refused. In the clone of the release run of ``a28027b`` (``runs/release-1.2.rst``) it held 76 files, 551 MB, and took 177 s, as in the development build of ``3dbdcb3``; the comparison passed at all three levels (tile 12,902, writer 17,755 and top 39,425 references swapped, none with another change).
