fn-s22
======

Function checks and the slice's layout on the RTL of commit 0c9dbf8, which
answers up to four BLENDs per slice ahead of the sweep (record bench-s22).

``signoff run --only lock,design,bench,coverage,mutants -j 3`` at each level
from the checkout of 0c9dbf8, on three pinned CPUs each:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - group
     - fn-s22-top
     - fn-s22-slice
   * - lock, design
     - pass
     - pass
   * - bench
     - 15 of 15 items, 488 s; the twelve runs took 47 s in all, over the
       command's 40 s guide
     - 14 of 14 items, 458 s
   * - coverage
     - pass, 391 s
     - pass, 452 s (98.0% of lines and 97.9% of branches by the top's bench
       alone)
   * - mutants
     - pass, 1,153 s, 6 survivors noted
     - pass, 758 s, 3 survivors noted

The figures of the top's bench: 7.11 samples per cycle on the workload,
10,476 cycles, loop count 13 in its ordinary runs.

The slice was laid out from synthesis to GDS on the same RTL (run s22-slice,
``make gds-slice NUM_CORES=8 FLOW_CPUS=6-13``, started 07:21 before the last
comment change of the interlock): placement +1.3 ps of setup, clock tree
+0.2 ps, global route +0.1 ps and hold +5.4 ps, detailed route 4,422 s, ECO
route 3,389 s. The final database reads setup -1.9 ps at SS and hold
+6.6 ps at FF, so its setup is not met, and the hand-off views and the
slice's sign-off were not run on it. The top has not been laid out on this
RTL.
