Release 1.0
===========

Release 1.0 is the design as the clean release run of commit ``fa0c75f``
built and signed it off (``runs/make-signoff.rst``). The commits after
``fa0c75f`` change run records and documents only, and the commit tagged
``v1.0`` is the last of them. No file that builds or judges the design
changed after the run.

Release run
-----------

================= ==========================================================
Item              Value
================= ==========================================================
Command           ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone
                  of ``fa0c75f`` with an empty build folder
Wall time         2,819 s (47 min), exit 0
Hand-off          ``make handoff handoff-cases`` in the same clone, 138 s,
                  exit 0
CI                ``.ci/run`` on a fresh clone with an empty home folder,
                  18 passed, 0 failed: at ``f7df4fe`` in 1,235 s and at
                  ``f0b82b2`` in 1,037 s
================= ==========================================================

.. code-block:: none

   SIGNOFF PASS cvb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cvb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top
   LATENCY largest 14 cycles, smallest 14 cycles, limit 16, the read and write cycles both counted
   scan shift: 16 chains shifted through every level
   design figures: PASS, 25 figures met

Hand-off
--------

The hand-off holds 76 files, 547 MB, under ``build/handoff/``, each with its
sha256 in ``manifest.sha256`` (``runs/handoff.rst``).

=============== ======= =======================================================
Folder          Files   Content
=============== ======= =======================================================
``cvb/``        16      GDS merged with both partitions, LEF, Liberty at slow,
                        typical and fast, netlist with and without
                        physical-only cells, SPEF of each corner, SDC of both
                        modes at each corner
``cvb_tile/``   16      the same for the tile partition
``cvb_writer/`` 16      the same for the writer partition
``flat/``       24      flat timing, slew and capacitance of both modes at
                        both corners, clock insertion, scan enable tree,
                        budget correlation and latency
top folder      4       ``budgets.tsv``, ``pins.tsv``, ``pins_summary.tsv``,
                        ``sources.txt``
=============== ======= =======================================================

Every written SDC times within 0.01 ps of the committed constraints, and
every GDS and LEF matches its signed-off DEF.

Not run or not checked
----------------------

- The writer's global route leaves three edges one track over the adjusted
  capacity, each with free tracks, and the router leaves no marker there
  (``runs/route-cvb_writer.rst``).
- The SRAMs are abstracts with typical views only. Every path, power and
  IR-drop figure through them is an estimate, and their GDS cells are empty.
- Sign-off's DRC ran on its sample of windows. No metal fill was added.
- Flat timing ran at the slow and fast corners only. The typical corner is
  timed in each level's sign-off.
- The top's repair is not held to the partition budgets. They are checked
  after routing (``runs/budgets.rst``).
- The latency of every word was measured without back-pressure.
- Mutants were drawn at sign-off's default seed only. Two survive at each
  level, and each was examined (``runs/mutants.rst``).
- CI ran on ``f7df4fe`` and on ``f0b82b2``. The commit after ``f0b82b2``
  changes two comments in the hand-off's rules and bad inputs, and
  ``make handoff-cases`` passed after it.
