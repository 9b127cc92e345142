Budget correlation
==================

The Bowerbird-CVB specification (section "Timing budgets") allows a
partition port's budgeted slack to be no more optimistic than its flat
extracted slack by over 25 ps. ``make check-budgets`` times every partition
at its own ports with its budgets (``scripts/partition_ports.tcl``) and
compares each port with the flat timing of the routed design
(``scripts/flat_timing.tcl``), setup at the slow corner and hold at the fast
one.

Cause
-----

On the layouts of ``0b2e555`` two of 2,088 port checks were over:

.. code-block:: none

   u_tile0  left_step     budget setup 187.5  flat setup 84.2   (103.3 ps optimistic)
   u_tile2  right_in[18]  budget setup 226.1  flat setup 174.4  (51.7 ps optimistic)

The flat path to ``u_tile0/left_step`` started at
``u_launch.left_step[0]``, which the placer had put beside its three
siblings near their common fan-in, far south of ``u_tile0``. Seven
repeaters carried the step up the tile column:

.. code-block:: none

     2    1.3   38.5   90.1  586.5 v u_launch.left_step[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
     2    1.7   14.4   32.7  619.3 v rebuffer608/Y (BUFx2_ASAP7_75t_L)
     ...
     1    2.1   15.5   28.2  833.6 v rebuffer6625/Y (BUFx2_ASAP7_75t_L)
     1    1.0   16.4   12.8  847.3 ^ _07318_/Y (INVx1_ASAP7_75t_L)

That is 353 ps outside the tile against a budget of 250 ps. The RTL has
one launch register per tile, as the plan asks, so the cause was their
placement, which no budget derived from one layout could hold for the
next. The right hop into ``u_tile2`` took 422 ps outside against 370 ps,
most of it in ``u_tile1``'s own path from its last unit to its pin
(270 ps), which the budget of the hop had not counted.

Fix
---

- The top's placement hook (``flow/scripts/top_launch.tcl``) moves each
  register that drives a tile's left pin, with the inverter behind it, into
  the launch strip beside that pin, after global placement and before the
  scan chains are stitched. All 180 left pins of the four tiles are moved.
- The tile's left and right budgets were derived again from the flat
  timing of ``0b2e555``, 40 ps above the largest time outside over the
  four tiles and rounded up to 10 ps (``constraints/cvb_tile_ports.sdc``).
  The tile's sign-off configuration gives the same figures.

============== ================ ================
Tile ports     Budget before    Budget after
               (ps outside)     (ps outside)
============== ================ ================
``left_*``     160              230
step, valid,   250              400
last
``right_in*``  370              470
``right_out*`` 370              430
============== ================ ================

The budgets of the step, valid and last bits are pessimistic now that the
registers stand beside the pins, which the correlation allows. The tile
met them at sign-off with the same outline.

Results
-------

Worst optimism of each port group (budgeted minus flat slack, largest over
the instances, where a negative figure is a pessimistic budget):

================= ========================== ==========================
Port group        ``0b2e555``                release run of ``fa0c75f``
================= ========================== ==========================
``left_step``     +103.3 (``u_tile0``)       -278.0 (``u_tile3``)
``right_in``      +51.7 (``u_tile2``)        -114.9 (``u_tile2``)
``left_group``    +20.8 (``u_tile3``)        -67.8 (``u_tile3``)
``right_out``     +18.7 (``u_tile1``)        -44.5 (``u_tile1``)
``left_strip``    +3.5 (``u_tile3``)         -82.7 (``u_tile2``)
``config_set``    -49.1 (``u_tile3``)        +5.5 (``u_tile0``)
``cost_ready``    -11.0 (writer)             -15.4 (writer)
``cost_data``     -21.7 (writer)             +15.3 (writer)
================= ========================== ==========================

.. code-block:: none

   budget correlation: PASS, 2088 ports within 25 ps of flat, 24 ports unused in the top

The figures after the fix come from ``make check-budgets`` in the clean
release run of commit ``fa0c75f`` (``runs/make-signoff.rst``), on every
level's sign-off extraction. ``u_tile0/left_step`` now has 396.7 ps of flat
setup slack against 96.9 ps budgeted, and ``u_tile2/right_in[18]`` 298.2 ps
against 131.0 ps. The most optimistic port is ``cost_data[114]`` of the
writer, 15.3 ps, which the top's paths from the writer's output registers to
the east port buffers decide; the writer's budgets were not changed.

Not done
--------

The top's own repair is not held to the budgets. Its timing of the paths
into a partition pin still counts the partition's real delay from its view,
not the budget. The launch placement removes the path that moved most from
one top layout to the next, and the margins of 40 ps cover the rest that
was seen, but a later top layout is only checked, not bound.
