bench-rtl14
===========

A defect of the read queue of commit 91d441f was found after RTL freeze by
driving the ports of ``rop`` with legal input: the workload's four RGBA16F
tiles of four full-coverage BLEND layers, with each layer's pixels in
scanline order, ran at 6.44 samples per cycle against the plan's 7.0. The
test came with the repair (commit 6dd99d2, tests ``order_rate_scanline``,
``order_rate_columns`` and ``order_rate_morton``), so the run
bench-before14 is that testbench on the RTL before the repair
(``READ_QUEUE_DEPTH`` set back to 2 in a worktree), and fn-rtl14-top and
fn-rtl14-slice are the function checks of the repaired RTL (commit
183b7c1).

The defect
----------

A slice answers a released BLEND only while its read queue has room, and
the answer returns the cluster's credit. A row of 32 pixels in scanline
order falls into four slices, eight BLENDs in each. With two entries a slice
answered two of its eight and held the rest, so the four slices of one row
held most of the clusters' 32 credits, and the four slices of the next row
ran out of work. Before the read queue, a BLEND was answered at its release
and the 32-entry table took the backlog. The queue now has sixteen entries.

Depth and pixel order
---------------------

The figures below are the workload's rate (``test=workload``, 4x2 blocks)
and the same four tiles in other orders, from the scenarios that
``model/order_survey.py`` writes, run as ``+test=workload
+scenario=FILE`` on benches built from the RTL of 9da42fd with
``READ_QUEUE_DEPTH`` set to 2, 8, 16 and 32, and on the RTL of 69f04b0,
which answered a BLEND at its release. Every run ended in BENCH PASS, so the
written tiles matched the model.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - order of a layer's pixels
     - queue of 2
     - queue of 8
     - queue of 16
     - queue of 32
     - answer at release
   * - 4x2 blocks (the workload)
     - 7.11
     - 7.11
     - 7.11
     - 7.11
     - 7.11
   * - 2x2 quads
     - 7.11
     - 7.11
     - 7.11
     - 7.11
     - 7.11
   * - scanline
     - 6.44
     - 7.05
     - 7.05
     - 7.05
     - 7.06
   * - scanline, odd rows reversed
     - 6.44
     - 7.05
     - 7.05
     - 7.05
     - 7.06
   * - columns
     - 3.98
     - 5.73
     - 6.14
     - 6.14
     - 6.00
   * - Morton
     - 6.92
     - 6.92
     - 6.92
     - 6.92
     - 6.92
   * - 8x8 tiles, each in scanline order
     - 6.99
     - 6.99
     - 6.99
     - 6.99
     - 7.00
   * - random, a new order for each layer
     - 5.26
     - 5.86
     - 5.97
     - 5.98
     - 5.98

A queue of four gave 7.05 in scanline order too, but 4.54 in column order
and 5.59 in the random one. Sixteen is the smallest power of two at which
no order falls more than 0.01 below the design that answered at release.

Column, Morton, 8x8-tile and random orders stay under 7.0 with any depth,
as they did before the queue. With the first layer of each tile in sweep
order and the other three as named (``scenario_first_*``), Morton order
reached 7.11 and column order 6.84 on the queue of 16. So the first layer
of the next tile, which meets pixel indices that the sweep has not yet
cleared, is what holds Morton order back: its BLENDs wait there
unanswered, each holding a credit, as the interface requires. Column order
loses the rest of its rate because a column's 32 BLENDs fall into two
slices. These orders stand open as ``rate_pixel_order`` in the pending
list, and ``make order-rates`` runs the three order tests.

Results
-------

bench-before14 is ``signoff run signoff/rop.toml --only lock,design,bench``
in a worktree (the lock check had no locked limits to compare there and
said so). fn-rtl14-top and fn-rtl14-slice are ``signoff run --only
lock,design,bench,coverage,mutants`` of each level from the checkout of
commit 8ae0f8b, on three CPUs each. The column and Morton figures on the
repaired RTL are those of ``make order-rates``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - test
     - bench-before14 (queue of 2)
     - fn-rtl14-top and fn-rtl14-slice (queue of 16)
   * - ``order_rate_scanline``
     - fails: 6.44 samples per cycle
     - passes: 7.05
   * - ``order_rate_columns``, ``order_rate_morton``
     - fail: 3.98 and 6.92 (hand runs of the test)
     - fail: 6.14 and 6.92 (``make order-rates``)
   * - ``test=workload``
     - 7.11 samples per cycle, 10,476 cycles
     - 7.11 samples per cycle, 10,476 cycles
   * - ``table_blends``, ``table_full``
     - counts 11, 10, 10, 11, 10, 11 and 11
     - counts 11, 10, 10, 11, 10, 11 and 11
   * - bench check
     - fails, 14 of 15 items (199 s)
     - top: passes, 15 of 15 items (510 s); slice: passes, 14 of 14 (616 s)
   * - coverage, lines and branches
     - not run
     - top: 99.5%, 99.3%; slice: 97.9%, 97.8%
   * - mutants
     - not run
     - top: 29 of 30 (one more proved equivalent) and 18 of 20, survivors
       6, 91 and 109; slice: 29 of 30 (two more proved equivalent, one set
       aside) and 19 of 20, survivors 7 and 100

Slice mutant 100 is the change that fn-rtl12b-slice drew as 99, an urgent
bit's reset value, here entry 3's.
