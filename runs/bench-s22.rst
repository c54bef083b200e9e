bench-s22
=========

The sustained rate stays under 7.0 samples per cycle when each layer of the
workload's four RGBA16F tiles comes in column, Morton or 8x8-block order
(6.14, 6.92 and 6.99 on the RTL of commit bc39db7, record bench-rtl14). This
run tried the repair that the cause points to, measured it, and found that it
breaks the 15-cycle bound of the programmable-blend loop. A second version,
which answers at most four BLENDs per slice ahead of the sweep in four
entries of their own, keeps the bound and lifts Morton and 8x8-block order
over 7.0. That version is the RTL repair that follows this record.

The cause
---------

While a sweep runs, the merge opens a port only for a pixel index below the
next SWEEP, and admission goes strictly in tag order. The next tile's first
operation at an index that the sweep has not reached therefore holds every
later operation in the ports' queues, and each of them keeps its cluster's
credit. In column order a column spans indices 0 to 120, so the first
column's 32 BLENDs hold all 32 credits for about 480 cycles while the sweep
walks the indices. A tile then takes 2,655 cycles from its first BLEND to
the next tile's first, against 2,204 in 4x2 blocks.

Credits cannot come back earlier while a BLEND is answered at its release,
and release needs the sweep's clear. Admitting later operations past the
waiting one gains little, because each cluster's eight operations in one
column also span every index.

The attempt: answer a BLEND ahead of the sweep
----------------------------------------------

``runs/bench-s22.patch`` applies to the RTL of commit bc39db7 (``git apply
runs/bench-s22.patch``). It changes four things.

* The merge sends ordered operations of the next tile as soon as SWEEP 0
  has left the distributor, at any pixel index.
* Each slice keeps the next index that its sweep will clear. An admission at
  that index or above waits in the fragment table, and the SWEEP of its
  pixel releases the oldest waiting operation there, as a retirement does.
  A SWEEP and an admission are both the request at the slice's head, so they
  never meet in one cycle.
* A BLEND admitted to wait for the sweep is answered at once, without
  leaving the table. When the sweep releases it, it moves into the read
  queue without a second beat.
* Everything else is unchanged, and a FETCH is still answered by its data.

The bench of this commit, built by Verilator on a copy of the patched RTL
and run with seed 1 as ``make order-rates`` runs it, gave these rates. The
tile periods, from one TILE_END's admission to the next, and the cycles for
which each TILE_END was held come from a second copy of the patched RTL
whose tile controller also printed its phase changes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - order of a layer's pixels
     - current RTL (bench-rtl14)
     - with the patch
     - tile period with the patch
   * - 4x2 blocks (``test=workload``)
     - 7.11
     - 7.11
     - 2,204 cycles, TILE_END held 27
   * - scanline
     - 7.05
     - 7.07
     -
   * - 8x8 blocks, each in scanline order
     - 6.99
     - 7.07
     - 2,206 to 2,222 cycles, held 45
   * - Morton
     - 6.92
     - 7.03
     -
   * - columns
     - 6.14
     - 6.68
     - 2,364 cycles, held 71 to 73

Column order stays under 7.0 even so. Its TILE_END is held about 71 cycles
while the last column's 32 BLENDs drain through two slices, and during the
sweep only the operations below the sweep's index can run, so the blenders
are short of work in the sweep's first half and the backlog is left for
after it. The ``order`` run failed its sweep guard case, which checks the
rule that the patch changes (``an operation of the next tile at an index
that the held sweep has not reached was answered``).

Why it was not taken
--------------------

``test=loop`` failed on the patch, in the first tile after the opening
TILE_END::

  ERROR cycle 1152: blend loop of 22 cycles (> 14): STORE accepted at cycle 1130, first beat of FETCH tag 009b at (0,0) on port 0
  ERROR cycle 1180: blend loop of 22 cycles (> 14): STORE accepted at cycle 1158, first beat of FETCH tag 00a2 at (0,0) on port 0

A probe of slice 0 showed its table at 30 to 32 busy entries from cycle
1040 to 1152, all of them released BLENDs waiting for room in the read
queue. About half had been answered ahead of the sweep, so their clusters
no longer counted them and had sent more. From cycle 1102 the slice's entry
credits ran out and the merge could admit one operation for it every four
cycles, so the FETCH that the loop measures waited in the top behind older
operations for that slice.

The loop's bound rests on interface rule 3. Every entry is held by an
operation that its cluster counts, so the 32 operations that the clusters
may have outstanding always find entries, and the next FETCH at a pixel is
admitted before the earlier FETCH's STORE. Any BLEND answered while it
still holds an entry breaks that argument, whatever limit is put on such
answers, because the clusters may then send 32 more operations for the same
slice. A table with room for those BLENDs besides the 32 counted operations
would keep the bound, at the cost of a larger match in the interlock's
one-cycle loop. That was not tried.

Of the other bench runs (``signoff``'s twelve plusargs entries, run by hand
on the patched RTL), the ten besides ``order`` and ``loop`` ended in BENCH
PASS, and the workload's figure was 7.11 samples per cycle. Neither the slice
testbench nor the ordering models were run on the patch.

Answers ahead of the sweep, limited
-----------------------------------

The argument above holds for every entry that the top counts. So the second
version gives each slice entries beyond the 32 that the top counts
(``AHEAD_ENTRIES``), answers a BLEND that waits for the sweep at its
admission only while one of them is free, and gives the entry back to the
top's count with the answer. Such a BLEND keeps its physical entry until it
moves into the read queue, and it is the only kind of entry that the top
does not count. A BLEND that finds them all taken waits unanswered, as
before. The entries that the top counts are then always held by operations
that the clusters count, as the loop bound needs.

The same bench on copies of the RTL with this version gave these rates
(seed 1, ``make order-rates`` for the order tests and ``+test=workload
+scenario=FILE`` on the scenarios of ``model/order_survey.py`` for the
others).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - order of a layer's pixels
     - 4 entries
     - 8 entries
     - 16 entries
     - 32 entries
   * - 4x2 blocks, 2x2 quads
     - 7.11
     -
     -
     -
   * - scanline, and with odd rows reversed
     - 7.07
     -
     - 7.07
     -
   * - 8x8 blocks
     - 7.07
     - 7.07
     - 7.07
     -
   * - Morton
     - 7.01
     - 7.02
     - 7.03
     -
   * - columns
     - 6.32
     - 6.33
     - 6.50
     - 6.68
   * - random
     - 6.19
     -
     -
     -

Four entries are the fewest tried with which Morton and 8x8-block order
pass, and 96 gave the same 6.68 in column order as 32, so column order
stays under 7.0 with this repair, as the first version showed. With four
entries the twelve bench runs of sign-off ended in BENCH PASS except the
``order`` run, whose sweep guard case checks the old rule, and the ``loop``
run read 13 cycles at most for the 81 loops during a sweep, 14 in
``loop_sweep_pairs`` and 11 at most in ``table_full`` and ``table_blends``,
which are the counts of bench-rtl14 for those cases.
