Clean make signoff at the release bars
======================================

The specification signs the design off when one ``make signoff`` from a
clean checkout gives ``SIGNOFF PASS`` at every level and the project's own
checks pass. The run below did that at the release bars, where sign-off
counts only each level's design bench for mutants and coverage and nothing
may be open.

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``fa0c75f``
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` of the repository, with ``build/`` a
                  link to a folder emptied before the run
Started, ended    2026-12-21 19:13:33 and 20:00:32 UTC
Wall time         2,819 s (47 min), four threads for each tool run, the two
                  partitions' layouts side by side
Exit status       0
================= ==========================================================

Verdicts
--------

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's whole sign-off took 293 s, the writer's 470 s and the top's
1,690 s, most of it in DRC. Synthesis, the two partition layouts, the top's
layout and the views took the rest. Every level's routed DEF is byte for
byte the one that the development build of ``e359ed0`` had made, so the
figures of ``runs/signoff.csv`` were met within the record check's 2%.

Project checks
--------------

``make checks check-cases`` ran last, on the flat routed design with every
level's netlist and parasitics from its sign-off run.

======================== ========================================================== =======
Check                    Result                                                     Verdict
======================== ========================================================== =======
flat timing              func: setup +36.2 ps (slow), hold +13.3 ps (fast); shift:  pass
                         setup +4,367.7 ps, hold +13.3 ps; 0 nets without
                         parasitics
budget correlation       2,088 port checks within 25 ps of flat, 24 ports unused    pass
latency                  12,064 of 12,064 words paired, largest and smallest 14     pass
                         cycles against 16
scan shift               16 chains shifted through every level, 0 errors            pass
reset                    control outputs known from cycle 4, 0 unknown samples      pass
design figures           25 figures met                                             pass
bad inputs               12 bad inputs, each refused by its check                   pass
======================== ========================================================== =======

.. code-block:: none

   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top
   LATENCY largest 14 cycles, smallest 14 cycles, limit 16, the read and write cycles both counted
   scan shift: 16 chains shifted through every level
   RESET control outputs known from cycle 4, 0 unknown samples after cycle 4, 1 strips out
   design figures: PASS, 25 figures met

``make handoff handoff-cases`` then ran in the same clone as a second
command (138 s, exit 0, ``runs/handoff.rst``).

Earlier attempts
----------------

Two clean runs failed before this one, each on a fault of the project that
was then fixed.

=========== ========= ==================================================== ===========
Commit      Wall time Failure                                              Fix
=========== ========= ==================================================== ===========
``b4cec4c`` 31 s      the two partition layouts ran as parallel jobs, and  ``f7df4fe``
                      the flow's own makefile raced (``No rule to make
                      target .../2_1_floorplan.sdc``)
``f7df4fe`` 2,832 s   the top's record check (``power_mw: 187.26, recorded ``fa0c75f``
                      as 182.65``). The top's power counts the writer at
                      the power of its own run, and the top had been
                      recorded before the writer's design bench changed.
                      The tile and the writer passed, and the project
                      checks did not run.
=========== ========= ==================================================== ===========

Not run or not checked
----------------------

- CI ran on fresh clones with an empty home folder and passed 18 of 18
  steps, at ``f7df4fe`` in 1,235 s and at ``f0b82b2`` in 1,037 s.
- Sign-off's DRC ran on its sample of windows, and no metal fill was added.
- The SRAMs have typical views only and no layout, so every figure through
  an SRAM is an estimate.
- The writer's global route leaves three edges one track over the adjusted
  capacity, with no router marker (``runs/route-cvb_writer.rst``). Sign-off
  does not judge global-route overflow.

Release 1.1
-----------

``make signoff`` now goes on to release 1.1 after release 1.0: the ECO
(``make eco``), the whole sign-off of the ECO's tile and top, and the
project's checks of release 1.1. Up to the second build it also compared
the top's layout with release 1.0's byte for byte, in place of the top's
frozen check; that comparison was removed once the frozen check ran in
full. A failed sign-off of the ECO top or a failed check of
release 1.1 stops none of the steps after it and fails the rule at the end.
The clean run of the first build of release 1.1 (``3bc62bc``) took 3,884 s
and ended with exit 2 on the two items then open for release 1.1. The clean
run of the second build (``6a18c82``) took 4,389 s and ended with exit 2 on
the one item then open, the ECO top's frozen check ('tool:'). The clean
run of the third build (``e0b342e``) took 4,253 s and ended with exit 0:
every level of both releases gave ``SIGNOFF PASS`` and every check passed.
Release 1.0 passed as before in all three (``runs/release-1.1.rst``).
