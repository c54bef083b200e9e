top-route-14
============

The top on the current RTL (cd4f66f, whose top netlist equals that of
91d441f) with the hand-off views of the signed-off slice-route-5, flow of
commit cd45a48. The top's synthesis came from a fresh clone of c3ca10b,
whose inputs are the same, and the run is ``make cts-top NUM_CORES=8`` in a
worktree of cd45a48, on CPUs 0 to 7.

Run times::

    build/rop/synth.v took 218 s
    build/rop/floorplan.odb took 19 s
    build/rop/scan.odb took 19 s
    build/rop/grid.odb took 31 s
    build/rop/place.odb took 1117 s
    build/rop/stitch.odb took 134 s

Placement, against top-route-13's on the views of slice-route-3:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-13
     - top-route-14
   * - logic cells, buffers, inverters and ties aside, and flops
     - 58,086 and 21,857
     - 58,086 and 21,857
   * - setup and hold (estimates, ideal clocks)
     - -2.5 ps (TNS -3.2 ps), -20.1 ps
     - -1.3 ps (TNS -1.3 ps), -15.6 ps
   * - SLVT share, utilization
     - 21.2%, 78%
     - 20.9%, 78%

The tree stage was still running when this record was written, so there is
no clock tree, global route or later figure for this run yet, and the
changes to the top's tree that top-probe-5 calls for are not in it.
