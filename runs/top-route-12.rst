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

Detailed route
--------------

``make route-top`` (twelve threads on CPUs 0 to 11) started from the global
route's database once top-route-11's route had ended, and took 10,746 s.
Violations by pass::

    81360 15914 14979 1394 284 160 85 47 44 42 32 23 21

against 31 on top-route-11 and 13 on top-route-10. The 21 are where the
earlier passes left theirs:

* 10 M7 shorts and one V6 cut-spacing marker at the bottom row's pin row
  (y = 63.2 to 63.7 um), each between two top nets, one of them in nine
  a net of the slices' pins (``g_slice[0].slice_state[34]``,
  ``g_slice[2].out_rsp_color[3]``, ``req_color[72]`` and others);
* 4 M6 markers at slice 1's right edge (x = 360.3 to 360.9 um, y = 108.2
  and 168.2 um), two nets each shorted to slice 1's obstruction and to VDD
  or VSS, one of them ``state_clear[63]``;
* 2 M6 markers (spacing and end of line) at slice 2's edge (x = 544.3 um);
* 4 M3 spacing markers to VDD and VSS in the distributor (x = 249.8 and
  265.8 to 266.0 um, y = 47.8 to 50.7 um).

ECO by threshold-voltage swaps
------------------------------

The top's ECO stage until then (``flow/rop/eco.tcl`` and its route) made the
top worse on top-route-9 and was not used, so every later pass ended in a
final database made by hand from its detailed route. Commit 5a41261 puts
``flow/rop/vt_eco.tcl`` in its place: cells on the paths that miss setup take
the next faster flavour (R to L, L to SL; flops and latches R to L only,
clock gates never), round by round, in a session with the slow corner
alone; cells on the paths that miss hold take the next slower flavour in a
session with the fast corner alone, each only if its pins' worst setup
slack in the first session was above 30 ps. A cell keeps its footprint,
pins and obstructions in every flavour of the kit, so no wire changes, the
route's extraction stands for both sessions, and no route follows.
``flow/rop/eco.tcl`` stays in the tree outside the build; it ran last at
commit 931e9e9 (``make eco-route-top``).

The script was tried first outside the project's build on top-route-11's
routed database and the extraction of its final database (RTL 38686ad)::

    setup at SS   before  -230.0 ps, TNS -60.2 ns, 1,733 endpoints within 2 ps
                  after   -230.1 ps, TNS -12.1 ns,   457 endpoints, 1,828 swaps in 12 rounds
    hold at FF    before   -20.0 ps, TNS -0.80 ns,   159 endpoints
                  after    -13.8 ps, TNS -0.12 ns,    23 endpoints, 486 swaps in 3 rounds

The worst setup path there, the clock gate that da1c323 mends, has no cell
to swap. Of the hold swaps, 242 were SDFHx1 flops from L to R. The worst
hold path left, from the input ``sc0_frag_valid`` to port 0's
``input_valid`` (-13.8 ps), has only RVT cells; 17 of the 19 endpoints in
the report after the swaps are the tile controller's ``state_clear`` and
``state_const`` registers, the release copy from the register block's
shadow registers. On the worst of them (``state_clear[52]``, -11.6 ps after
the swaps) the launching flop and the delay cell are RVT, and the tile
controller's two next-state cells (OR3x1 and OA211x2) and the capturing flop
stay SLVT and LVT, since they have less than 30 ps of setup slack. A
variant of the hold session with 20 ps of room and one step a cell
(469 swaps) left -13.8 ps, TNS -0.16 ns on 37 endpoints, so the stage keeps
30 ps and lets a cell take two steps.

The stage then ran on this pass (``make gds-top``, eight threads on CPUs 0
to 7): the extraction took 159 s and the two ECO sessions 605 s::

    setup at SS   before  -105.4 ps, TNS -27.1 ns, 1,162 endpoints within 2 ps
                  after    -92.8 ps, TNS  -4.0 ns,   241 endpoints, 1,407 swaps in 12 rounds
    hold at FF    before   -22.2 ps, TNS -0.56 ns,   293 endpoints within 2 ps
                  after     -8.5 ps, TNS -0.02 ns,     7 endpoints, 485 swaps in 2 rounds

Of the hold swaps, 405 are SDFHx1 flops from L to R. 93,624 cells had more
than 30 ps of setup slack after the setup session.

The worst setup path after the swaps (-92.8 ps) is the one that led the
global route: port 3's read register in the response crossbar's first half
(``g_half[0].u_half/g_port[3].u_output/read``), launched 88 ps after the
capturing register's clock (683.3 against 594.9 ps of latency), drives 41
and 42 loads through two buffers and then three BUFx3 repeaters across the
band to ``g_fetch[3].u_output/u_output/head_data[48]``, one of them 189.7 ps
on its wire. Its logic cells are SLVT already and its flops LVT, the fastest
flavour that the stage gives a flop. The next are the distributor's
``req_color`` and ``req_mask`` registers (-69.9 ps and below) and
``entry_credits`` (-53.7 ps). The worst hold path left (-8.5 ps) runs from
slice 3's response receiver to a response queue entry of the crossbar's
second half through one inverter, with the capture clock 96 ps later.

Final database
--------------

The final stage (514 s) and the GDS (73 s) followed in the same ``make
gds-top``. The final stage's own timing on its extraction, with both corners
loaded, reads -92.8 ps of setup (TNS -4.07 ns), as the ECO's setup session
did; its hold figure (-43.2 ps) is read with both corners loaded and is not
used. The own SLVT check on the final database gives 21,368 of 104,752
cells, 20.4% (19.7% at the global route). ``runs/top_route.png`` is this
database, drawn by ``make picture LEVEL=rop STAGE=final``.

Sign-off in groups
------------------

The `signoff` command ran in groups on the final database and GDS from the
checkout of commit 5a41261 (RTL da1c323), each group pinned to its own CPUs,
in folders ``top-route-12e-*``, once the slice's own sign-off run had passed
on this machine (slice-s16b, record slice-route-2)::

    top-route-12e-equiv      PASS  equiv        6 of 6 items passed, 141 s
                             PASS  rtl          6 of 6 items passed, 272 s
    top-route-12e-crossings  PASS  structure    7 of 7 items passed, 190 s
                             PASS  crossings    5 of 5 items passed, 327 s
    top-route-12e-power      PASS  power        3 of 3 items passed, 1351 s
                             PASS  ir           2 of 2 items passed, 2581 s
        figures: power_mw=230.09
    top-route-12e-timing     PASS  parasitics   3 of 3 items passed, 2837 s
                             PASS  corners      11 of 11 items passed, 2842 s
                             OPEN  slack        28 of 33 items passed, 2841 s
                             OPEN  electrical   1 of 13 items passed, 2837 s

Power counts each slice at the 24.57 mW of its own run. The static drop is
1.06% on VDD and 1.08% on VSS. The timing group's misses, abridged::

    fail setup/func/SS: -0.092823 ns, g_half[0].u_half/g_port[3].u_output/read to
         g_fetch[3].u_output/u_output/head_data[48]; 221 of 45918 endpoints miss, by 4.353 ns in all
    fail hold/func/FF: -0.008474 ns, g_slice[3].g_bottom_row.u_response_receiver/data_out[3] to
         g_half[1].u_half/g_receive[1].u_queue/g_entry[2].value[65]; 5 of 45953 endpoints miss
    fail hold/func/SS: -0.004157 ns, g_port[0].u_input/input_data[76] to
         g_port[0].u_input/u_store_queue/g_entry[1].value[76]; 2 of 45953 endpoints miss
    (shift: the same hold misses)
    fail slew/func/SS: 847 pins over; worst place27489/A 0.6661 ns (at most 0.32)
    fail capacitance/func/SS: 17 pins over; worst g_half[1].u_half/g_port[0].u_output/_444_/Y 27.96 fF

against top-route-10r's -142.3 ps on 1,996 endpoints (TNS -80.5 ns), -25.8 ps
at FF on 290, and 986 and 16 pins, and top-route-11r's -230.0 ps on 1,714 and
-20.0 ps on 115. The port budgets, which top-route-10r missed at
``sc3_frag_ready``, pass. The hold misses at SS are on a path that the ECO
does not time, since its hold session loads the fast corner alone.

A group of lock, size, placement, grid, macros, sdc, constrained and
exceptions ran beside them (top-route-12e-main): lock, placement and grid
pass, and size fails on 64,303 cells against 48,000. It was then stopped by
hand before macros, sdc, constrained and exceptions, to give LVS memory:
the first LVS run (top-route-12e-lvs) had been ended by the kernel after
23 minutes, with six groups running, and LVS ran again in the same folder
beside the timing, power, clocks and routing groups (1,666 s)::

    OPEN  lvs          6 of 7 items passed, 1666 s
        fail shorts: 12 shorts: VDD to state_clear[63], VSS to net48626, net27356 to
             req_color[72], g_slice[2].slice_state[137] to net25492,
             g_slice[7].g_top_row.u_response_repeater/net29567 to net26223 and 7 more

No net of 104,636 is open, and the GDS holds every wire and cell of the
database. The five shorts that the check names are the detailed route's, at
slice 1's right edge and at the bottom row's pin row, and the count of 12
matches the route's 10 M7 shorts at that pin row and its two nets at slice
1's edge that meet VDD and VSS; top-route-11r had 14 and top-route-10r 8.

A second group of design, macros, sdc, constrained and exceptions
(top-route-12e-main2, CPUs 0 to 3) passed design (14 of 14 items) and macros
(7 of 7). The clocks group (CPUs 10 and 11, started at the end of equiv),
the routing group (CPUs 8 and 9) and the rest of main2 were still running
after 115, 120 and 60 minutes when this record was written, with no report,
so this pass has no sign-off figure for clock slew, port skew or the
routing check.

The remaining groups
--------------------

The routing group, started beside the others from the checkout of 5a41261,
ended after its record was first written (top-route-12e-routing, 4,227 s).
The clocks group and a group of sdc, constrained and exceptions ran again
on the same databases from the checkout of 69f04b0, one pinned core each
(top-route-12e-clocks and top-route-12e-sdc)::

    OPEN  routing      4 of 10 items passed, 4227 s
        inside: 0 signal nets have a wire or pin wholly outside the die
        opens: 0 of 104634 signal nets open
        shorts: 12 shorts: VDD to state_clear[63] on V6 at 360.336 168.208 um, ...
    OPEN  clocks       14 of 16 items passed, 11152 s
        fail slew/func/TT: 90.115 ps (at most 60), g_port[3].u_input/input_data[38]$_DFF_P_/CLK; 5 of 21855 pins over
        port_skew/func/SS/clk pass 0.035053 ns (at most 0.04545); 0 of 850 port registers over
    PASS  exceptions   3 of 3 items passed, 11329 s
    PASS  constrained  19 of 19 items passed, 11330 s
    PASS  sdc          20 of 20 items passed, 11332 s

The routing check finds the detailed route's 21 markers in six rules (one
V6 cut spacing, one M6 end-of-line and one M6 spacing, four M3 spacing, four
M6 and ten M7 shorts) and no open. Port skew passes at every corner in both
modes. The clock slew at TT misses at five pins, where top-route-10r missed
at one (88.7 ps).

Not run
-------

The drc and gatesim groups, and the function groups (bench, coverage and
mutants, which ran on this RTL as bench-rtl11 and fn-rtl11-top). The own
checks other than the SLVT share (flat timing, scan shift) did not run on
this pass's netlists.
