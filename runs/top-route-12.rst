top-route-12
============

The top's eighth full pass, on the RTL of commit da1c323, whose only change
against top-route-11's RTL (38686ad) is the enable of the first-stage clock
gates of the resolve's averaging units. The flow is that of commit 9068329,
unchanged, at the same thread counts as every pass, in a build folder of its
own; the slice's stages and views are those rebuilt for top-route-11 (the
figures of slice-route-2). The stages up to the global route ran on seven
CPUs beside top-route-11's global and detailed routes. Setup is at SS and
hold at FF, on placement estimates up to the tree and on the global route's
parasitics after it.

The RTL change and its checks
-----------------------------

top-route-11's tree stage read -161.8 ps at the clock gates
``u_resolve/u_resolve_odd/g_stage_gate[0].u_gate/u_icg/ENA`` and the even
unit's, whose enable was ``pair_issue``. That signal waits for a slice's
sample valid on its way from the row, and a clock gate is clocked about
200 ps ahead of its registers (top-route-11 record). In da1c323 the gates open
on ``pair_expected``: both pixels of the next pair are complete or lack only
their last sample, from registers alone. ``pair_issue`` implies it, and
``valid[0]`` still follows ``pair_issue``, so a first stage loaded without a
pair is never taken on.

Runs on that RTL, with the testbench of 427459f:

* bench-rtl11 (``signoff run --only lock,design,bench``): design 14 of 14,
  bench 15 of 15. The figures equal bench-rtl10's: 7.11 samples per cycle,
  loop count 11 in the ordinary runs, and 17, 16, 139 and 14 in the
  collision cases ``loop_distributor``, ``loop_port_beats``,
  ``loop_port_stall`` and ``loop_sweep_pairs``; spans of 511 and 510
  cycles; G's count 11 with the writeback stalled.
* fn-rtl11-top (``--only coverage,mutants``): lines 99.5% (1,194 of 1,200),
  branches 99.27% (545 of 549), mutants 29 of 30 and 19 of 20 in control
  logic, the same survivors 5 and 92 as fn-rtl10b-top. No mutant of that
  run lies on the changed lines.
* A probe with ``pixel_expected`` cut to the complete pixels alone (so that
  the first stage misses every pixel taken as its last sample arrives):
  every one of the bench's runs fails with a wrong writeback beat, so the
  bench sees the enable.

The slice's RTL is unchanged, so its function runs stand.

Synthesis to the clock tree
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-11 (38686ad)
     - top-route-12 (da1c323)
   * - cells at synthesis
     - 70,251
     - 69,827
   * - logic cells, flops
     - 58,751, 21,855
     - 58,156, 21,855
   * - placement (estimates, ideal clocks)
     - -1.3 ps, TNS -2.4 ps, hold -15.9 ps
     - -2.0 ps, TNS -3.0 ps, hold -13.4 ps
   * - after scan stitching
     - -10.0 ps
     - -12.5 ps
   * - tree stage, before repair
     - -161.8 ps, TNS -54.4 ns
     - -96.0 ps, TNS -25.5 ns
   * - clock tree stage, after its setup repair
     - -107.0 ps, TNS -8.2 ns
     - -42.3 ps, TNS -4.4 ns
   * - SI delay cells, hold repair cells
     - 8,983, 1,494
     - 9,864, 1,834
   * - clock tree stage, end
     - -107.2 ps, TNS -8.6 ns, hold -147.9 ps
     - -42.7 ps, TNS -4.7 ns, hold -51.2 ps

top-route-10 ended its clock tree stage at -47.3 ps, TNS -11.1 ns and
+2.0 ps of hold. The placement took 1,339 s, the tree stage 2,078 s and the
clock tree stage 2,013 s, beside top-route-11's routes.

The tree stage was timed again in an own session with the slow corner alone
(same constraints and parasitics as the stage): 1,003 endpoints miss, 709 of
them in the distributor and 165 in the resolve, against 1,368 on
top-route-11. The worst are port 2's ordered queue ``read_select[0]``
(-96.0 ps) and the queues' ``count`` registers (-94.5 ps), the grant loop
between the port inputs and the distributor; no clock gate is among them.

The clock tree stage's database, timed in an own session with the fast
corner alone (same constraints and parasitics as the stage), reads -2.4 ps
of hold on 10 endpoints, all of them port 2's input registers, against
-51.2 ps in the stage's own session with both corners loaded. The
difference is the divided clock's latency, which with both corners loaded
takes the slow corner's delay up to the divider at FF as well (top-route-11
record).

Global route
------------

The stage took 3,683 s and ends with no overflow (17.9% of the resources
used) and 2,076 signal nets across the midline::

    first global route   worst slack max -151.0, tns max -31354.5, worst slack min -86.8
    setup repair         1144 cells resized, 1139 of them to a faster threshold voltage
    hold delay cells     6032 on 5964 pins: HB2xp67 5655, HB3xp67 204, HB4xp67 173
    after them           worst slack max -159.1, tns max -16905.3, worst slack min -86.8
    second setup repair  1005 cells resized, 1002 of them to a faster threshold voltage
    end                  worst slack max -84.6, tns max -11240.4, worst slack min -15.7

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - end of the global route
     - top-route-10 (cc6bc06)
     - top-route-11 (38686ad)
     - top-route-12 (da1c323)
   * - setup
     - -77.5 ps, TNS -27.8 ns
     - -162.3 ps, TNS -20.9 ns
     - -84.6 ps, TNS -11.2 ns
   * - hold (both corners loaded)
     - +10.0 ps
     - -1.4 ps
     - -15.7 ps
   * - hold delay cells
     - 6,649 on 6,464 pins
     - 8,973 on 8,474 pins
     - 6,032 on 5,964 pins
   * - cells, SLVT
     - 102,903, 19.8%
     - 107,812, 19.4%
     - 104,752, 19.7%

The worst endpoint is ``g_fetch[3].u_output/u_output/head_data[48]``
(-84.6 ps), from the response crossbar's first half, whose read register
drives 41 and then 42 loads, across the band to port 3's fetch output
register through three BUFx3 repeaters, the last of them 195 ps on a long
wire; the next are the averaging units' stage 2 (-62.1 ps) and the
distributor's entry credits (-48.3 ps). 200 endpoints are listed in the
stage's report, against 201 on top-route-11, whose two first-stage clock
gates were at -162.3 and -160.5 ps. Half of top-route-10's TNS is left.

Not run
-------

The detailed route and everything after it. The detailed route of
top-route-11 (on the RTL of 38686ad) held twelve of the machine's fifteen
CPUs and most of its memory, and a second top route beside it would not have
fitted, so this pass stops at its global route.
