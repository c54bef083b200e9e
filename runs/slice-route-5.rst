slice-route-5
=============

The slice of RTL cd4f66f laid out again from its floorplan with the flow of
commit cd45a48. Two things changed against slice-route-4. The floorplan
moves each SRAM by up to half a strap pitch until the stretch of row west of
it, and the one east of the last SRAM, holds a whole M5 strap pair, so that
no rail is left without a via to the grid. The clock tree stage counts a
clock gate as late below 15 ps of enable slack, where it used 0 ps. The
synthesis of slice-route-4 was reused, since none of its inputs changed.
The run is ``make gds-slice handoff-slice NUM_CORES=8`` in a worktree of
commit cd45a48, on CPUs 4 to 11.

The SRAMs stand at x = 10.368, 52.272, 93.312 and 134.784 um; SRAM 1 moved
0.432 um east of its place on slice-route-4. The slice's own supply,
floorplan and SLVT checks pass on the placed database (29.2% SLVT), and CI's
flow on the same commit passes them on its global placement.

Run times::

    build/rop_slice/floorplan.odb took 29 s
    build/rop_slice/scan.odb took 27 s
    build/rop_slice/grid.odb took 32 s
    build/rop_slice/place.odb took 1335 s
    build/rop_slice/stitch.odb took 112 s
    build/rop_slice/cts.odb took 754 s
    build/rop_slice/groute.odb took 333 s
    build/rop_slice/route.odb took 8948 s
    build/rop_slice/route_extracted.spef took 49 s
    build/rop_slice/eco.odb took 144 s
    build/rop_slice/eco_route.odb took 7050 s
    build/rop_slice/final.odb took 212 s
    build/rop_slice/final.gds took 21 s
    build/rop_slice/views/rop_slice.lef took 267 s

Placement to the global route
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-route-4
     - slice-route-5
   * - placement: setup and hold (estimates), utilization
     - +17.0 ps, -9.9 ps, 49%
     - +23.1 ps, -9.9 ps, 49%
   * - clock tree stage: setup, hold, hold buffers
     - -0.9 ps (TNS -1.8 ps), +9.7 ps, 9,324
     - +1.1 ps, +9.8 ps, 9,119
   * - buffers ahead of clock gates
     - 4
     - 7
   * - global route: setup, hold (estimates)
     - -14.3 ps (TNS -45.9 ps), +5.0 ps
     - -0.7 ps (TNS -1.0 ps), +5.3 ps
   * - routing resources used, overflow
     - 25.3%, none
     - 25.3%, none

With the 15 ps margin the tree stage moved ten clock gates to the LVT cell
and put buffers ahead of seven of them. The request buffer's enables then
had 18.3 to 31.8 ps of slack at the tree stage, where slice-route-4 left
entries 1 and 6 at -0.7 and +2.9 ps. At the global route the request
buffer's gates are no longer among the worst endpoints, which are the
blender's ``second_base`` registers at -0.7 and -0.3 ps.

Detailed route, ECO and final
-----------------------------

The detailed route took 10 passes, with 25,689, 4,129, 3,767, 129, 37, 24,
21, 18, 18 and 0 violations. On its extracted wires the ECO stage read
setup at -0.7 ps on two endpoints and hold at +2.0 ps. It found no input
port that needed a buffer, resized two cells to a faster flavour (setup
+7.1 ps), put in 104 hold buffers (hold +8.0 ps) and rerouted 334 nets::

       0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -0.747 | -0.7 | -0.7 | 2 | u_sequencer/pending_pixel\[1\]$_DFF_P_/D
    final |  0 |  2 |  0 | 0 | 0 | +0.0% |  7.102 |  0.0 |  0.0 | 0 | u_interlock/g_entry\[16\].answer_q$_SDFFE_P

The first attempt of the ECO route stopped with DRT-1231, a pin of
``u_blend/u_blender/g_lane[1].u_source_multiply/u_level4/_52_`` with no
access point. The stage's retry destroyed the wires of that cell's three
nets and routed again, and the second attempt ended with no violation
after five passes (437, 323, 314, 1 and 0). The final database reads setup
at +7.0 ps and hold at +3.9 ps.

Sign-off
--------

The full ``signoff`` run from the checkout of commit f4e5095 (run
slice-route-5, ``-j 12 --record``, 30 minutes) ends in SIGNOFF PASS::

    SIGNOFF PASS rop_slice: 29 passed; not applicable: frozen, antenna, levels, goals, record

A first run from the checkout of 8bdac91 was stopped after its lvs
group failed on the pending row ``rop_slice:lvs``, which had been written
for slice-route-4's cut rails and found nothing to cover. The rows for
those rails were taken out (commit f4e5095) and the run was started again.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-route-4 (sign-off without the function groups)
     - slice-route-5
   * - setup at SS, hold at FF
     - +5.6 ps, +6.0 ps
     - +7.0 ps, +3.9 ps
   * - port skew, clock slew
     - 29.3 ps, 46.3 ps
     - 33.7 ps, 53.8 ps
   * - static drop, VDD and VSS
     - VSS cut, not measured
     - 0.25%, 0.24%
   * - power at TT on the workload
     - 25.55 mW
     - 25.66 mW
   * - cell area, utilization
     - 10,958 um2, 54.5%
     - 10,957 um2, 54.5%
   * - wire length
     - 437,313 um
     - 437,013 um
   * - coverage, lines and branches
     - not run
     - 97.9%, 97.8%
   * - mutants, all and control
     - not run
     - 29 of 30, 19 of 20 (survivors 7 and 100)

The drc group ran its deck on 54 of the die's 270 windows, as the command
draws them, and found nothing beyond the 21,606 markers in 15 rules that
stock blocks break too. The kit update has not been carried to this slice.

.. image:: slice_route.png

The picture is the final database without its supply nets (``make picture
LEVEL=rop_slice STAGE=final PICTURE=runs/slice_route.png RESOLUTION=0.125``):
the four SRAMs along the north edge and the pins on the south edge.
