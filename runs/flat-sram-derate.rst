Flat timing with every SRAM derated
===================================

The specification, "Timing budgets", gives the SRAMs, whose views are
typical only, 10% early and late derates, against 5% on other cells and on
nets. Up to ``225f266`` the scripts that time the whole block flat (flat
timing with the budget correlation's flat slacks, the flat limits, the
scan enable tree and the clock insertion) read the top's constraints of the
mode alone. Those derate the line SRAMs (``fakeram7_64x256``) and nothing
else, since the cost SRAMs (``fakeram_256x128``) sit inside the writer and
only the writer's constraints name them. In every flat run of releases 1.0,
1.1 and 1.2 the 16 cost SRAMs therefore took 5%, and each cost-SRAM read
path was timed about 11 ps short for setup at SS and 11 ps long for hold at
FF. The writer's own sign-off timed them at 10%.

From ``6902825``, ``constraints/cvb_flat.sdc`` derates both SRAMs by 10%,
and every flat script reads it after the top's constraints. The top's own
constraint file is unchanged: in the top's own runs the writer is an
abstract view, and the file would match no cell there. The SRAMs' setup and
hold constraints are not derated, at any level or in the flat runs, as
before: the derate is on cell delays, as the specification's is on the
other cells.

Layouts
-------

No layout, ECO or sign-off run was made for this change. The build folder
of the earlier release runs was not on this machine, so the layouts of all
three releases were rebuilt, unchanged, by a clean release run before the
flat checks were run again:

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``225f266`` (its build and sign-off files are those of
                  ``a28027b``, tag ``v1.2``)
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` beside the working checkout, where
                  sign-off finds the project's locked files, with ``build/``
                  a link to an empty folder
Started, ended    2026-12-23 19:33:04 and 2026-12-24 00:09:40 UTC
Wall time         16,596 s (277 min), four threads for each tool run
Exit status       0, with ``build/eco/failed.txt`` absent; the records that it
                  writes into the clone (tables, threshold picture) came out
                  equal to the committed ones
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cvb_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS cvb_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cvb_tile_lp: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS cvb_writer_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_lp: 31 passed; not applicable: antenna, rebuilt, faults

The checks of that run, with the flat scripts of ``225f266``, gave the flat
figures that the earlier release runs recorded, to 0.1 ps, at every release
(below, "before"), so the rebuilt layouts time as those did.

Runs
----

At ``6902825``, on the layouts above, in the working checkout:

- ``make check-flat-timing check-budgets check-flat-timing-cases
  check-budgets-cases CHECK_RELEASE=R`` for R = 1.0, 1.1 and 1.2: exit 0,
  72 to 105 s each, every bad case refused as before (a tile SPEF without
  nets, a loose tile budget, constraints with two reference registers).
  The logs show ``constraints/cvb_flat.sdc`` read in every run.
- ``make handoff HANDOFF_RELEASE=R`` for each release, which runs the flat
  limits, the scan enable tree and the clock insertion again with the same
  constraints and copies the flat timing of the checks: exit 0, 295, 239 and 203 s, 76 files each.
- A probe session that links the flat design as the flat check does, in
  function mode at each corner, reports the worst path from the clock pins of
  each SRAM kind and the worst path into its other inputs, first with the
  top's constraints alone and then after reading ``constraints/cvb_flat.sdc``
  into the same session. The probe was not committed.

Results
-------

Whole design, function mode, setup at SS and hold at FF, before and after
the change; shift mode and the budget correlation below the table:

========= ================= ================= ================= ===============
Release   Flat setup, SS    Flat hold, FF     Shift setup, SS;  Ports over 25
          before, after     before, after     hold, FF (after)  ps (after)
========= ================= ================= ================= ===============
1.0       +36.2, +36.2 ps   +13.3, +13.3 ps   +4,367.7; +13.3   0 of 2,088
1.1       +36.9, +36.9 ps   +13.3, +13.3 ps   +4,367.4; +13.3   0 of 2,088
1.2       +35.0, +35.0 ps   +14.0, +14.0 ps   +4,367.1; +14.0   0 of 2,088
========= ================= ================= ================= ===============

No whole-design figure moved, and the flat slack through every partition
pin, which the budget correlation reads, is equal before and after at every
release, in both modes and at both corners. The worst flat paths lie in the
tiles and between the levels; none starts or ends at an SRAM. The derate
moves the cost SRAMs' read paths, as the probe shows:

========= ======================== ================ ================ ==========
Release   Paths                    Before           After            Change
========= ======================== ================ ================ ==========
1.0, 1.1  cost SRAM clock to its   +208.2 ps        +197.3 ps        -10.9 ps
          read data's register,
          setup at SS
1.0, 1.1  the same, hold at FF     +188.3 ps        +177.4 ps        -10.9 ps
1.2       setup at SS              +164.6 ps        +153.7 ps        -10.9 ps
1.2       hold at FF               +195.1 ps        +184.2 ps        -10.9 ps
all       line SRAM reads, into    unchanged        unchanged        0
          either SRAM's inputs
========= ======================== ================ ================ ==========

The worst paths into the cost SRAMs' inputs (+100.1 ps setup and +15.3 ps
hold in releases 1.0 and 1.1, +95.0 and +28.0 ps in release 1.2) end at the
SRAMs' setup and hold checks, which the derate does not touch.

Every flat figure meets its limit of 0 ps and release 1.2's own aim of
+30 ps of flat setup, so nothing was entered in ``signoff/pending``. The
hand-off's flat summary of release 1.0 (slew and capacitance slack, scan
enable tree, clock insertion) equals the one that ``runs/handoff.rst``
recorded before the change; no such summary was recorded for releases 1.1
and 1.2. Release 1.2's hand-off gives a slew slack of 39.59 ps with no
violation, a scan enable tree of 62.3 to 1,671.8 ps at SS and 34.8 to
756.6 ps at FF, and clock insertion of 379.6 to 539.4 ps at SS.
