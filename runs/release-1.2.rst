Release 1.2
===========

Release 1.2 is release 1.1 with standard-cell leakage recovered by swapping
cells to higher threshold classes on release 1.1's routed databases
(``runs/leakage-recovery.rst``). The fourth attempt's release run, the
clean ``make signoff SIGNOFF_FLAGS=--release`` of ``a28027b`` in a fresh
clone beside the working checkout, where sign-off finds the locked files,
started at 2026-12-23 08:16:01 UTC and had not ended when this record
landed. By then it had given ``SIGNOFF PASS`` for release 1.0's three
levels with the lock check run. The run below is the release run of the
third attempt, LVT to RVT only.

That run rebuilt releases 1.0 and 1.1 and then release 1.2 from an empty
build folder. Every level of releases 1.0 and 1.1 gave ``SIGNOFF PASS``
and every project check of both passed again. Release 1.2's three levels
gave ``SIGNOFF FAIL`` at the release bars, where nothing may be open, on
the goal that holds the release's leakage aim and, at the top, on the
levels check that needs the partitions' runs to pass; every other check
passed, and every project check passed on release 1.2's flat routed
design. Release 1.2 is therefore **not signed off**, and has no tag.

Release run
-----------

================= ==========================================================
Item              Value
================= ==========================================================
Commit            ``146dec8``
Command           ``make signoff SIGNOFF_FLAGS=--release``
Checkout          a fresh ``git clone`` of the repository, with ``build/`` a
                  link to an empty folder, outside the work folder
Started, ended    2026-12-22 20:51:34 and 22:32:34 UTC
Wall time         6,060 s (101 min), four threads for each tool run
Exit status       2: the three sign-off runs of release 1.2 failed, and
                  nothing else (``build/eco/failed.txt``)
CI                ``.ci/run`` on a fresh clone with an empty home folder:
                  at ``c08d42d`` 21 passed, 0 failed, 759 s (beside a
                  sign-off run); at ``a1edf6b`` 21 passed, 0 failed, 619 s
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS cvb_tile_eco: 29 passed; not applicable: lock, macros, antenna, rebuilt, levels
   SIGNOFF PASS cvb_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF FAIL cvb_tile_lp (not signed off): 28 passed; failed: goals; not applicable: lock, macros, antenna, rebuilt, levels
           fail std_cell_leakage_mw: 0.0063793 (at most 0.005828)
   SIGNOFF FAIL cvb_writer_lp (not signed off): 28 passed; failed: goals; not applicable: lock, antenna, rebuilt, levels, faults
           fail std_cell_leakage_mw: 0.0033251 (at most 0.0028485)
   SIGNOFF FAIL cvb_lp (not signed off): 28 passed; failed: levels, goals; not applicable: lock, antenna, rebuilt, faults
           fail cvb_tile, cvb_writer: their report.json says FAIL
           fail std_cell_leakage_mw: 0.0026726 (at most 0.002208)

The lock check was not applicable in this clone, which stood outside the
work folder where the locked files lie; the development build's sign-off
runs of release 1.2 passed it (2 of 2 items at each level). The project's
own checks of release 1.0 and 1.1 passed as in their release runs (budget
correlation, design figures and every bad case refused).

Release 1.2 in the release run
------------------------------

Every figure equals the development build's in ``runs/leakage-recovery.rst``:

- Swap stages: tile 5,544 swapped, 3,995 kept, 26 undone (138 s); writer
  1,399, 88, 0 (20 s); top 1,451, 304, 0 (41 s).
- Sign-off: setup / hold tile +35.08 / +13.32 ps, writer +36.16 / +15.10,
  top +35.27 / +15.80; standard-cell leakage at TT 0.0063793, 0.0033251 and
  0.0026726 mW, 54.7%, 58.4% and 60.5% of release 1.1's; frozen 25 of 25
  items and the goals on cells and nets passed at every level; the record
  check passed its figures against ``runs/signoff.csv``.
- ``make checks check-cases CHECK_RELEASE=1.2``: flat setup +30.1 ps and
  hold +13.3 ps, 0 of 2,088 ports over 25 ps, 14 cycles for all 12,064
  words, 16 chains shifted with 0 errors, reset known from cycle 4, design
  figures PASS (25 met), and every bad case refused.
- Leakage table, GDS comparison (PASS at every level; the bad cases
  refused), slack profiles, the swap stage's bad case and the endpoint
  margins (7 / 189, 3 / 41 and 3 / 46 endpoints within 5 ps of the worst,
  release 1.1 / 1.2) all ran and passed.

What was not run
----------------

- ``make handoff HANDOFF_RELEASE=1.2`` in this clone: in the development
  build it is refused at its sources, since release 1.2's sign-off runs do
  not pass.
