kit-top-1
=========

The top's kit-update ECO, as a first run of its stages on a top that is not
signed off. The start database is the final database made by hand from
top-route-8's detailed route (top-route-8r), which misses setup and hold and
has 28 routing violations, so this run tries the stages and gives no
sign-off figure. The kit slice is that of kit-slice-1 (run kit-slice-s11).
The stages ran from the flow's files as committed with this record, pinned
to three CPUs with three threads.

The stages
----------

``make kit-top`` (``flow/kit_update.mk``) runs them from the frozen top in
``KIT_TOP_START`` (by default ``build/rop``, which ``final-top`` builds):

* ``kit-start-extract-top`` gives the frozen top's slices the kit slice's
  abstract (``flow/rop/kit_start.tcl``) and extracts the database on the
  updated kit's rules (``flow/rop/kit_extract.tcl``). The database holds the
  frozen slice's abstract, and a second library named ``rop_slice`` is
  refused, so the kit slice's LEF is read under a library of its own, the
  slices take it with their places unchanged, and the frozen abstract is
  removed. The nets on the pins whose shapes changed are listed for the ECO.
* ``kit-eco-top`` (``flow/rop/kit_eco.tcl``) swaps every banned instance by
  the slice ECO's rules, repairs with the banned cells and the flow's own
  list barred, locks the untouched cells in legalisation, reroutes the nets
  of changed and abutting cells and of the changed slice pins by global
  route, and checks before it writes that no banned instance is left and
  that the outline, pins and slices are kept.
* ``kit-route-top`` routes the changed nets with the top ECO's own route
  stage and its retries; ``kit-final-top`` and ``kit-gds-top`` follow, and
  ``kit-signoff-top`` runs the ``signoff`` command on
  ``signoff/rop_kit.toml``, made from ``signoff/rop.toml`` as the slice's
  kit configuration is made from the slice's.

Every stage loads the top through ``flow/rop/kit_load.tcl``, which reads the
updated kit, the SRAM's views and the kit slice's views, and stops when the
database's slices do not have the kit slice's abstract.

Figures
-------

From the stages' own sessions::

    8 slices on the kit slice's abstract: 62 of 416 pins changed shape, on 496 nets of the top, obstructions changed
    frozen top on the updated kit: setup -162.8 ps (TNS -124.0 ns) at SS, hold -67.4 ps (TNS -12.3 ns) at FF
    swapped 33485 instances
    after the swaps: setup -148.0 ps (TNS -98.8 ns) at SS, hold -91.2 ps (TNS -20.3 ns) at FF
    after repair: setup -129.5 ps (TNS -76.6 ns) at SS, hold 3.1 ps (TNS 0.0 ns) at FF
    3216 cells new, 20967 moved, 36948 new, swapped, resized or moved, 15345 abutting them, 496 nets on changed slice pins
    77201 nets to reroute
    no banned instance left; outline, 1094 pin shapes and 8 macros unchanged

.. list-table:: Banned instances at the start
   :header-rows: 1

   * - cell
     - instances
     - swapped to
   * - BUFx2_ASAP7_75t_L
     - 25,682
     - BUFx3_ASAP7_75t_L
   * - INVx1_ASAP7_75t_R
     - 3,698
     - INVx2_ASAP7_75t_R
   * - BUFx2_ASAP7_75t_R
     - 3,337
     - BUFx3_ASAP7_75t_R
   * - INVx1_ASAP7_75t_SL
     - 388
     - INVx2_ASAP7_75t_SL
   * - BUFx2_ASAP7_75t_SL
     - 342
     - BUFx3_ASAP7_75t_SL
   * - INVx1_ASAP7_75t_L
     - 38
     - INVx2_ASAP7_75t_L

The start holds no SLVT flop, latch or clock gate and no HB1xp67. Most of
the BUFx2 are the tree stage's and the global route's hold buffers, which
the flow of commit f908dca takes from HB2xp67 to HB4xp67 instead.
Electrical repair inserted 704 buffers in 634 nets, setup repair resized
298 instances (297 of them to a faster threshold voltage), and hold repair
inserted 2,509 buffers in four steps. With the untouched cells locked,
legalisation succeeded at its first try and moved 20,967 cells, by 0.3 um
on average and at most 79.8 um. The global route of the 77,201 nets ended
with no overflow and 1,417,396 um of wire, in 42 minutes. The stage took
3,702 s.

The detailed route was ended in its first pass, at 50% with 43,157
violations after 54 minutes, since at three threads it could not end within
the session. No final database, GDS or sign-off exists for this run.

Checks
------

* The banned-cell check fails on the start database (``make
  kit-banned-case-top``: ``FAIL banned_cells: 33485 of 1706703 instances``,
  then ``PASS banned_cells_case``). On the ECO's database the stage's own
  check found none left; the check of the final database has not run.
* The kept-layout check passes on the start stage's database against the
  start (die, core, 1,094 pin shapes and 8 macros), and fails on a copy of
  the start with slice 0 moved by one site (``tests/cases/faults/kit_top_moved_slice.tcl``:
  ``FAIL kept_layout: 2 differences``).
* The load's abstract check stops on the frozen ``final.odb``, whose slices
  have the frozen abstract, and passed in every stage that ran.
* ``signoff run signoff/rop_kit.toml --only lock,design`` passed both
  checks, and an early run on the ECO's database passed lock, placement,
  exceptions, constrained and sdc. The fault case
  ``kit_top_banned_inverter.tcl`` needs a final database and has not run.

Open
----

* The kit slice's obstructions reach 18 nm closer to its south edge, and
  only the nets on changed pins are rerouted, so top wires near that edge
  may break spacing; not checked.
* The ECO leaves out the top timing ECO's balance of the port registers'
  leaves, and setup misses by 129.5 ps on its estimates.
* The ``report`` key of the slice's ``[[macro]]`` entry in
  ``signoff/rop_kit.toml`` passes ``signoff validate``, but the levels
  check that reads it has not run.
