slice-route-4
=============

The slice laid out again on the RTL of commit cd4f66f, whose read queue
holds sixteen answered BLENDs, each slot's payload behind a clock gate of
its own (record bench-rtl14). The flow is that of slice-route-3 with the ECO
stage of commit fdfe78d, which buffers every input port whose net reaches
logic inside the ECO's incremental global route. Every stage reran from
synthesis, since the RTL changed. The run is ``make gds-slice handoff-slice
NUM_CORES=8 ROUTE_CORES=12`` in a worktree of the landing commit's RTL, on
CPUs 4 to 11 and the detailed route on CPUs 0 to 11.

Run times::

    build/rop_slice/synth.v took 278 s
    build/rop_slice/floorplan.odb took 26 s
    build/rop_slice/scan.odb took 23 s
    build/rop_slice/grid.odb took 24 s
    build/rop_slice/place.odb took 1018 s
    build/rop_slice/stitch.odb took 83 s
    build/rop_slice/cts.odb took 653 s
    build/rop_slice/groute.odb took 280 s
    build/rop_slice/route.odb took 8293 s
    build/rop_slice/route_extracted.spef took 55 s
    build/rop_slice/eco.odb took 204 s
    build/rop_slice/eco_route.odb took 3636 s
    build/rop_slice/final.odb took 201 s
    build/rop_slice/final.gds took 22 s
    build/rop_slice/views/rop_slice.lef took 297 s

Synthesis to the global route
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-route-3 (RTL 91d441f)
     - slice-route-4 (RTL cd4f66f)
   * - logic cells after synthesis, buffers, inverters and ties aside
     - 50,956
     - 53,726
   * - flops after synthesis
     - 9,455
     - 10,542
   * - cell area after synthesis
     - 8,483.7 um2
     - 9,016.5 um2
   * - SLVT share after synthesis
     - 33.8%
     - 32.6%
   * - placement: setup and hold (estimates), utilization
     - +18.4 ps, -9.9 ps, 49%
     - +17.0 ps, -9.9 ps, 49%
   * - clock tree stage: setup, hold, hold buffers
     - -0.1 ps (TNS -0.1 ps), +9.9 ps, 7,891
     - -0.9 ps (TNS -1.8 ps), +9.7 ps, 9,324
   * - global route: setup, hold (estimates)
     - -7.3 ps (TNS -16.1 ps), +5.1 ps
     - -14.3 ps (TNS -45.9 ps), +5.0 ps
   * - utilization at the global route, overflow
     - 54%, none
     - 54%, none

A first synthesis with the queue's payload registers on the plain clock
gave 55,759 logic cells and 9,226.2 um2, since each of the 1,136 payload
flops then needs a hold mux. With a clock gate per slot the slice keeps
533 um2 (6.3%) more cell area than slice-route-3, and the tree stage put
1,433 more hold buffers in.

At the global route the worst setup endpoints are again the request
buffer's clock-gate enables behind ``req_valid``, which also led
slice-route-3's list::

    u_request/g_entry[6].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1037.43 1051.71  -14.28 (VIOLATED)
    u_request/g_entry[1].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1035.85 1046.81  -10.97 (VIOLATED)
    u_request/g_entry[3].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1059.61 1068.85   -9.25 (VIOLATED)
    u_request/g_entry[7].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1058.49 1067.43   -8.94 (VIOLATED)
    u_sequencer/step_color[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1139.94 1138.91    1.02 (MET)

The first new path in the list is the read queue's head color into the step
register, through the sixteen-way slot select, at +1.0 ps. The routing
resources used are 25.3% (M2 44.5%, M3 38.4%), with no overflow, so the
detailed route was started on the usual settings.

Detailed route, ECO and final
-----------------------------

The detailed route took 14 passes, with 26,281, 4,056, 3,710, 103, 42, 31,
28, 23, 19, 18, 2, 1, 1 and 0 violations. On its extracted wires the ECO
stage read setup at -10.4 ps (TNS -24.6 ps) and hold at -3.1 ps. It
buffered ``req_op[1]``, put in 119 hold buffers and rerouted 389 nets, each
with a route guide, and the ECO route ended with no violation. Its setup
repair stopped at -4.8 ps on three clock-gate enables::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  | WNS    | StTNS | EnTNS | Viol | Worst
     22* |       0 |       1 |        0 |      0 |   2 | +0.0% | -4.797 |  -4.8 |  -4.8 |    8 | u_request/g_entry\[6\].u_gate/u_icg/ENA
   final |       0 |       1 |        0 |      0 |   2 | +0.0% | -4.797 |  -4.8 |  -4.8 |    3 | u_request/g_entry\[6\].u_gate/u_icg/ENA

The final database reads setup at -6.3 ps (TNS -8.8 ps) and hold at +6.0
ps. The worst path runs from ``req_valid`` through four cells to the enable
of request entry 6's clock gate, whose clock pin sits 139.7 ps ahead of the
launch latency that the input delay assumes::

    314.4  314.4   clock network delay (propagated)
    560.0  874.4 ^ input external delay
     30.8  905.2 ^ req_valid (in)
                  ...
      4.7 1014.8 ^ u_request/g_entry[6].u_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
    174.7 1083.7   clock network delay (propagated)
    -48.3 1008.5   library setup time
           -6.3   slack (VIOLATED)

The tree stage had moved gates 1 and 6 to the LVT cell and left them at
-0.7 and +2.9 ps, so it gave them no buffer ahead of their clock pins.
Routing cost them 2 to 9 ps more. The stage now counts a gate as late below
a 15 ps margin (commit cd45a48).

Supply grid
-----------

The slice's own supply check (``make check-supply-slice``) fails on this
layout, as CI's global placement of the same RTL did: 24 VSS rails, on
M1 and M2, between SRAM 0 and SRAM 1, from x = 44.4 to 49.8 um, have no via to
the M5 grid (PSM-0069). The core grew 4 um in width with the larger RTL,
and that 5.4 um stretch of row then lay between two strap pairs, each of
which overhangs one end of the rails and gets no via. On slice-route-3 the
same stretch held a whole pair. The floorplan now moves each SRAM by up to
half a strap pitch until the stretch west of it holds a whole pair, and
stops if none does (commit cd45a48). The next run, slice-route-5, starts
from that floorplan.

Sign-off
--------

The ``signoff`` command ran on this layout from the checkout of commit
cd45a48, with every group but bench, coverage and mutants, which ran on the
same RTL and testbench as fn-rtl14-slice (run slice-route-4, ``-j 3``, about
5,400 s). It ends in SIGNOFF FAIL on the supply grid alone, and on pending rows
that name slice-route-3b's unrouted input, which this layout no longer has::

    FAIL  grid         6 of 7 items passed, 692 s
            fail connected/VSS: 1048 pins and shapes are cut off: PHY_EDGE_ROW_453_2_Left_431/VSS, ...
    OPEN  lvs          6 of 7 items passed, 704 s
            fail opens: 1 of 80325 nets open: VSS (PHY_EDGE_ROW_453_2_Right_347/VSS on M1 at 49.734 123.660 um does not reach port VSS)
    ERROR ir           1 of 2 items passed, 3616 s
            error drop/VSS: VSS is not in one piece; see the check grid
    ERROR faults       3 of 4 items passed, 180 s
            error supply_pin_cut: the command fails without the fault: [ERROR PSM-0069] Check connectivity failed on VSS.
    FAIL  routing      6 of 7 items passed: nothing fails under the pending row rop_slice:routing
    FAIL  parasitics   3 of 4 items passed: nothing fails under the pending row rop_slice:parasitics

Every other group passes: design, size, structure, placement, crossings,
equiv, rtl, macros, electrical, slack, corners, power, exceptions, clocks,
constrained, sdc, gatesim (22 of 22) and drc (on 54 of 270 windows). The
fault ``supply_pin_cut`` fails because the slice's own supply check, which it
plants a cut into, already fails on the clean copy. The main figures:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - slice-route-4 sign-off
   * - setup at SS, hold at FF
     - +5.6 ps, +6.0 ps (43,674 endpoints)
   * - power at TT on the workload
     - 25.55 mW
   * - synthesized cells in the size check
     - 68,795
   * - cell area, core area
     - 10,958 um2, 25,109 um2
   * - wire length
     - 437,310 um

Sign-off times the inputs against the port's reference register (302.5 ps
of latency for ``req_valid``), where the flow's final stage takes the
tree's mean (314.4 ps), so the enable of request entry 6's clock gate
passes in sign-off at +5.6 ps and misses in the flow's report at -6.3 ps. The pending rows
``rop_slice:lvs``, ``rop_slice:routing`` and ``rop_slice:parasitics`` of
slice-route-3b were replaced by rows for the cut VSS rails.
