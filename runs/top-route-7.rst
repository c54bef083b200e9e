top-route-7
===========

The top's third full pass, on the RTL of commit cc6bc06 (RTL freeze), from
the grid stage on with the flow of commit 8b6a354. Synthesis, floorplan and
scan swap are those of top-route-6, whose stage hashes still held. The
slice's stages and views are those of slice-route-2. The stages ran with
eight threads pinned to eight CPUs, the detailed routes with twelve. Setup
is at SS and hold at FF.

The changes
-----------

- The top row of slices has a south halo of 1.9 um, so that the row
  channel's top VSS rail gets its 130 missing via stacks to M5 (commit
  34f9d07).
- The register clock mux's clk input is fed from the divider's clock
  through a buffer of its own and a delay chain balanced against the
  divided clock, instead of a leaf of the core tree behind 31 buffers.
- The forwarded clock ``reg_clk`` gets its port buffer back once the trees
  are built.
- The ECO stage balances the port registers' clock leaves on the extracted
  wires ahead of its repair (``flow/rop/port_leaves.tcl``).

Tree
----

The mux's clk input arrived 162.6 ps (SS) and 83.4 ps (FF) ahead of the
divided clock once moved, and seven balance buffers brought it within
7.7 ps and 2.7 ps::

    31 buffers that fed the mux's clk input alone removed
    mux clk input 469.9/260.8 ps, divided clock input 477.6/263.5 ps, offset -7.7/-2.7 ps (SS/FF)
    7 balance buffers ahead of the test tree (4 and 3 of BUFx4_ASAP7_75t_L and BUFx12f_ASAP7_75t_L planned)

In top-route-6 the register block was clocked at 0.777 ns in shift at FF,
against 0.423 ns for the core registers and 0.345 ns for itself in func
(sign-off figures ``clock_arrival_clk_reg_shift_FF_ns`` and its func
counterpart).

Figures
-------

::

                                    top-route-6 (c819d58)         top-route-7 (8b6a354)
    placement WNS / TNS             -22.9 ps / -0.54 ns           -22.9 ps / -0.54 ns
    placement hold                  -14.4 ps                      -14.4 ps
    after the tree's repair         -50.1 / -140.1 ps             -50.1 / -142.2 ps (TNS -12.1 / -20.3 ns)
    global route, before repair     -254.2 / -125.4 ps            -254.3 / -158.0 ps (TNS -130.2 ns)
    after setup repair              -100.8 ps                     -95.8 ps (TNS -76.6 ns)
    slew misses at the second repair 6                            9
    hold delay buffers              9,727                         8,122
    setup after the stage           -211.7 ps / -106.1 ns         -136.1 ps / -78.9 ns
    hold after the stage            -5.3 ps / -6.9 ps             +4.9 ps / 0
    cells                           111,095                       109,444
    SLVT                            16.3%                         17.3%
    signal nets across the midline  2,278                         2,258
    overflow                        none                          none
    stage time                      2,260 s                       1,911 s

Detailed route
--------------

The route ran from the global route's database with twelve threads, bounded
to 13 passes as in top-route-6, in 1 h 44 min (6,269 s). Its violations
after each pass::

    79,065  15,217  13,859  1,198  331  200  165  154  138  130  87  33  26

Of the 26 left, 21 are M7 shorts on the bottom row's pin row (y 63.3 to
63.5 um), where a pin's own net meets another net's M7 wire, as in
top-route-6; 4 are M6 shorts of one net each with a slice's obstruction and
VDD, at (177.2, 76.4) over slice 0 and (360.8, 152.0) over slice 1 (two
markers each); 1 is an M3 spacing miss to VSS in the band. The misses in
the middle of the band, 61 of top-route-6's 123, are gone. The antenna
check found no violation.

Final database ahead of the ECO
-------------------------------

So that sign-off could run while the ECO stage runs, the final stage also
ran by hand on the detailed route's database, in a build folder of its own,
as in top-route-6, and the GDS was streamed from it. Neither has a stage
hash. On its extracted wires::

    worst slack max -169.4
    tns max -143324.9
    worst slack min -65.1
    tns min -7769.9

against -301.1 ps, -183.8 ns and -93.4 ps on top-route-6's. The worst setup
path now runs from a port output register of the crossbar
(``g_half[0].u_half/g_port[3].u_output/read``) to the fetch output register
of port 3, through a long wire with a slew of 177 ps; its launch clock comes
137 ps after its capture clock on the global route.

Sign-off ahead of the ECO
-------------------------

``signoff run`` ran on that database in groups, each with its own folder
(build/signoff/top-route-7r-GROUP), from a checkout of commit e264f98. Its
own lines::

    PASS  power        3 of 3 items passed, 527 s
    OPEN  ir           0 of 2 items passed, 1233 s
            fail drop/VDD: 2.2987 % (at most 2), 16.1 mV at g_slice[5].u_slice (275.049, 282.085)
            fail drop/VSS: 2.2457 % (at most 2), 15.7 mV at g_slice[4].u_slice (91.689, 281.701)
    figures: power_mw=230.47

    OPEN  electrical   1 of 13 items passed, 1672 s
            fail slew/func/SS: 1194 pins over; worst g_half[1].u_half/g_port[1].u_output/_461_/A 0.5404 ns (at most 0.32), ...
            fail capacitance/func/SS: 21 pins over; worst g_half[1].u_half/g_port[0].u_output/_370_/Y 27.4 fF (at most 23.04), ...
    PASS  parasitics   3 of 3 items passed, 1676 s
    OPEN  slack        27 of 33 items passed, 1679 s
            fail output_setup/func/SS: -0.035743 ns (at least 0), g_port[3].u_input/frag_ready$_SDFF_PN0_/QN to sc3_frag_ready; 1 of 496 endpoints miss, by 0.03574 ns in all
            fail setup/func/SS: -0.16942 ns (at least 0), g_half[0].u_half/g_port[3].u_output/read$_SDFFE_PN0P_/QN to g_fetch[3].u_output/u_output/head_data[6]$_DFF_P_/D; 2971 of 45902 endpoints miss, by 143.3 ns in all
            fail hold/func/TT: -0.036363 ns (at least 0), u_tile_control/state_const[4]$_SDFFE_PN0P_/QN to g_pair[3].u_state_stage/state_out[25]$_DFF_P_/D; 32 of 45937 endpoints miss, by 0.226 ns in all
            fail hold/func/FF: -0.065109 ns (at least 0), u_tile_control/state_const[4]$_SDFFE_PN0P_/QN to g_pair[3].u_state_stage/state_out[25]$_DFF_P_/D; 554 of 45937 endpoints miss, by 7.266 ns in all
            fail hold/shift/TT: -0.036363 ns (at least 0), u_tile_control/state_const[4]$_SDFFE_PN0P_/QN to g_pair[3].u_state_stage/state_out[25]$_DFF_P_/D; 32 of 45937 endpoints miss, by 0.226 ns in all
            fail hold/shift/FF: -0.065108 ns (at least 0), u_tile_control/state_const[4]$_SDFFE_PN0P_/QN to g_pair[3].u_state_stage/state_out[25]$_DFF_P_/D; 521 of 45937 endpoints miss, by 5.499 ns in all
    PASS  corners      11 of 11 items passed, 1679 s
    OPEN  clocks       13 of 16 items passed, 3635 s
            fail port_skew/func/SS/clk: 0.047382 ns (at most 0.04545), g_port[3].u_input/input_data[43]$_DFF_P_/CLK at 0.6915, mean 0.6441; 3 of 850 port registers over
            fail slew/func/TT: 65.109 ps (at most 60), g_slice[3].g_bottom_row.u_response_receiver/data_out[86]$_DFF_P_/CLK; 2 of 21847 pins over

The main group's first run printed these lines and was then stopped, with
the function, equivalence, LVS and DRC groups, when the machine's disk filled
at 09:42::

    PASS  design       14 of 14 items passed, 172 s
    OPEN  size         1 of 2 items passed, 172 s
            fail cells: 61806 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  structure    7 of 7 items passed, 234 s
    PASS  placement    4 of 4 items passed, 633 s
    PASS  crossings    5 of 5 items passed, 1101 s
    PASS  grid         7 of 7 items passed, 1834 s
    PASS  macros       7 of 7 items passed, 2081 s

Its folder was emptied by the next run, which took only the checks that had
not finished (folder top-route-7r-main2). The other groups ran again in their
own folders::

    PASS  equiv        6 of 6 items passed, 79 s
    PASS  rtl          6 of 6 items passed, 134 s
    PASS  gatesim      24 of 24 items passed, 618 s
    OPEN  lvs          6 of 7 items passed, 979 s
            fail shorts: 22 shorts: VDD to net31665 to net7092, net26566 to req_color[99], net26534 to req_color[81], net27974 to net31707, g_slice[0].slice_state[65] to net31797 and 17 more

The 22 shorts (75 in top-route-6) are the detailed route's: the M7 shorts
at the bottom row's pins and the two M6 shorts with VDD over slices 0 and 1.

The DRC deck ran to its end for the first time at the top, in 7,741 s with
four jobs, on 548 of the die's 2,738 windows as the command draws them::

    OPEN  drc          3 of 4 items passed, 7741 s
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (177.52, 76.42) in rop, (177.52, 76.45) in rop; stock blocks have none

Its 364,262 other markers lie in 19 rules that stock blocks break too, which
it does not judge. The two markers sit on the detailed route's M6 short over
slice 0 at (177.2, 76.4).

Sign-off's routing check (folder top-route-7r-routing) ran in 1,233 s with
eight jobs and finds the detailed route's own violations::

    OPEN  routing      4 of 8 items passed, 1233 s
            fail rules/Metal_Spacing/M3: 1 ... VSS and u_distributor/net19732 at 260.416 42.103 um
            fail rules/Short/M6: 4 ... VDD and net31665 at 360.820 152.016 um, VDD and net7092 at 177.363 76.432 um, ...
            fail rules/Short/M7: 21 ... g_slice[0].out_rsp_color[47] and net31534 at 84.432 63.536 um, ...
            fail shorts: 23 shorts: VDD to net7092 on V6 at 177.232 76.432 um, VDD to net31665 on V6 at 360.784 152.016 um, ...

The main group's remaining checks (folder top-route-7r-main2)::

    PASS  exceptions   3 of 3 items passed, 3722 s
    PASS  constrained  19 of 19 items passed, 3722 s
    PASS  sdc          20 of 20 items passed, 3723 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row rop:levels: remove the row
    ERROR goals        0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s

The levels check now finds the slice's run slice-s10 on the same GDS and
RTL, and its only failed item is the pending row ``rop:levels``, which is
removed. Goals and record need the bench figures and a full run with
``--record``, which a run in groups does not give.

The VSS drop fell from 6.07% to 2.25% with the row channel's via stacks,
close to the 2.21% that the probe on top-route-4 read, and both supplies now
drop most inside the top row's slices. In shift the hold misses across the
test clock mux are gone: the worst shift hold path is the func one, and
shift meets hold at SS, where top-route-6 missed it by 309 ps. The port
registers' skew, ahead of the ECO's leaf balance, is 47.4 ps at SS with 3
registers over, against 70.5 ps and 125 in top-route-6; TT and FF pass. Two
clock pins of slice 3's response receiver in the band have a slew of
65.1 ps at TT, which top-route-6 did not have.

ECO on the extracted wires
--------------------------

The stage was first tried on top-route-6's routed database and SPEF, in a
build folder of its own. There one hold repair call took the total from
-18.6 ns to -1.8 ns in about 1,200 iterations, and then added a buffer an
iteration with the total unchanged, past both its iteration and its pass
bound, until its buffer bound stopped it with ``RSZ-0060`` at 5,093
buffers. In steps of 0.5% of the instances each, the same database reached
a total of 0 in seven steps. Moving single port registers to a leaf of the
same branch near the mean found one for 18 of the 394 registers beyond
30 ps, since whole leaves lie early or late, so the stage now lifts or
delays whole leaves.

On top-route-7 the stage read the detailed route's extracted wires. Its own
lines::

    before the ECO
    worst slack max -169.4
    worst slack min -65.1
    port round 0: 850 port registers, mean 689.5/394.5 ps, worst 48.9/33.9 ps from it (SS/FF)
    port round 0: 101 leaves with port registers, 38 changed, 0 late at a branch root, 0 left as a lift would overshoot
    port registers after 41 lifts and 17 delay buffers, on estimates for the changed nets: mean 674.1/384.8 ps, worst 28.5/20.1 ps from it (SS/FF)
    [INFO RSZ-0034] Found 597 slew violations.
    [INFO RSZ-0038] Inserted 660 buffers in 652 nets.
        final |       0 |     246 |        0 |      4 |     1 |    +0.0% | -112.490 |   -15500.6 |   -77862.4 |   2294 | ...
    hold step 0: total -4831.2 ps
    hold step 1: total -1290.8 ps
    hold step 2: total -53.8 ps
    hold step 3: total 0.0 ps
    after repair
    worst slack max -112.5
    worst slack min 4.3
    total displacement      24437.9 u
    17196 nets to reroute

The last hold step met hold in its first iterations and then spent its
buffer bound on SI pins within the 8 ps margin, so a step that starts with
little left to repair wastes up to 0.5% of the instances in buffers. The
changed nets' wires were taken out and the incremental global route
started at about 08:45. It was still in FastRoute's maze routing
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``, by
a stack sample) more than an hour later, when the machine's disk filled at
09:42 and every run was ended, this one included, so the ECO wrote no
database. The same route on top-route-6's
database had run 47 minutes when it was stopped. A probe that moved 22,218
cells of top-route-6's routed database by one site each, with no repair,
rerouted incrementally in 26 s, so the count of nets alone does not explain
the time. The congestion that the repair's new buffers add is the likely
cause, which has not been shown.

Own checks
----------

``make flat-timing LEVEL=rop`` on the final netlists of both levels ahead of
the ECO and the SPEF joined across the slice pins, with two threads a
session. Every session linked both netlists and annotated every loaded
driver::

    FAIL rop func slow setup wns -169.4 ps tns -154343.7 ps
    FAIL rop func slow hold wns -30.8 ps tns -1453.2 ps
    PASS rop func fast setup wns 151.1 ps tns 0.0 ps
    FAIL rop func fast hold wns -65.1 ps tns -16253.2 ps
    PASS rop func typical setup wns 72.9 ps tns 0.0 ps
    FAIL rop func typical hold wns -37.0 ps tns -5283.2 ps
    PASS rop shift slow setup wns 5134.1 ps tns 0.0 ps
    FAIL rop shift slow hold wns -30.8 ps tns -1408.8 ps
    PASS rop shift fast setup wns 5411.9 ps tns 0.0 ps
    FAIL rop shift fast hold wns -65.1 ps tns -13774.8 ps
    PASS rop shift typical setup wns 5305.2 ps tns 0.0 ps
    FAIL rop shift typical hold wns -37.0 ps tns -5190.4 ps

Flat, hold at slow misses by 30.8 ps where sign-off, which times the slices
by their views, meets it.

``make scan-shift LEVEL=rop SCAN_SIMULATOR=verilator`` with four threads on
the same netlists traced the 36 chains and shifted them in 25 minutes, 22 of
them in Verilator's build::

    PASS scan_shift chain 0: 2314 flops, 8672 bits checked, 0 mismatches
    PASS scan_shift chain 35: 5461 flops, 5525 bits checked, 0 mismatches
    scan_shift PASS after 10986 cycles

Verilator also passes the slice's four chains on its final netlist, and
fails all four with every SE pin tied low (1,187 to 1,238 mismatches a
chain), so the top now runs the check in Verilator. Verilator is two-state,
so this run does not show that no scan_out is unknown, which the Icarus run
on top-route-6's tree-stage netlist did.

A second global route for the ECO
---------------------------------

After the disk had filled, the ECO stage ran again by hand from the same
extracted wires, in a build folder of its own, with a copy of
``flow/rop/eco.tcl`` that takes the changed nets' wires out and then runs a
plain ``global_route -allow_congestion`` in place of the incremental one.
Its repair gave the same figures (-112.5 ps, +4.3 ps, 17,196 nets). The
global route then routed the nets without wires alone, in 23 minutes, and
stopped after its 50 extra iterations with an overflow of 57::

    Total         12644730        716001            5.66%             4 /  1 / 57
    [INFO GRT-0014] Routed nets: 17196
    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [INFO GRT-0303] Global routing runtime = 00:23:06

The detailed route of that database, with seven threads, stopped in its
first pass, at 34,163 violations after 27 minutes::

    [ERROR DRT-1231] Pin u_resolve/g_buffer\[4\].g_entry\[0\].value\[15\]$_DFF_P_/SE does not have access point

The slice's kit ECO stopped on the same error at a cell that it had not
changed, and went on once the nets of the cells that abut a changed cell,
and those of the cell it had stopped on, were rerouted as well (record
kit-slice-1).

The ECO through the flow
------------------------

The ECO stage then changed in three ways (commits d83cfb0 and 7b6ba18). Cells
that the ECO leaves alone are locked during legalisation, so that only new
and resized cells move. The nets of cells that abut a changed cell in its
row are rerouted too, as in the slice's kit ECO. The changed nets are routed
by a plain global route. The ECO route stage (``flow/rop/eco_route.tcl``)
runs again after a DRT-1231 stop, with the wires of every net on the cell
that the router names destroyed, up to four attempts. The first run of the
new stage failed its legalisation check on 17 overlaps, the port balance's
17 delay buffers, which had been locked where they were inserted because
the placement was recorded after the balance. The record is now taken
ahead of it.

``make gds-top`` then ran the ECO, its route, the final stage and the GDS on
top-route-7's extracted wires. Repair gave the figures above. The stage's own
lines from there::

    Total cells:                    3456
    total displacement      19670.6 u
    max displacement           82.8 u
    3490 instances new, resized or moved, 1889 abutting them
    11040 nets to reroute
    Total         12634673        819210            6.48%             6 /  2 / 91
    [INFO GRT-0303] Global routing runtime = 00:23:58
    build/rop/eco.odb took 2051 s
    route attempt 1 of 4 passed
    build/rop/eco_route.odb took 3291 s

Locking cut the rerouted nets from 17,196 to 11,040. The detailed route
needed one attempt, so the access-error retry has not been exercised at the
top. It ended its 13 passes at 153 violations (145 shorts, 6 metal spacing,
2 cut spacing), against 26 ahead of the ECO. There are 104 markers on M6,
pairs where a top net's M6 wire over a slice meets the slice's obstruction
and its supply, and 41 on M7, 27 of them on the bottom row's pin row.

The final stage's timing on its own extraction was much worse::

    worst slack max -10629.7
    tns max -754036.0
    worst slack min -747.4

Its worst path runs from the register block (``u_reg_block/shadow_const[16]``)
into the tile controller through ten hold buffers. They stand within 8 um of
each other, yet each drives 108 to 130 fF and takes 1.4 to 2.0 ns at SS. The
net from ``hold61657`` to ``hold60735`` has a bounding box of 7.3 um and 689 um
of wire, and its guides in the ECO's database already run from x = 187.5 to
371.6 um and y = 201.8 to 354.5 um. Over the final DEF, 596 nets have more
wire than four times their bounding box plus 50 um, the longest 1,026 um,
against 434 ahead of the ECO, the longest 211 um. The global route's
congestion report lists gcells in the row channel around x = 358 to 375 um
and y = 167 to 201 um with a capacity of 0 and a usage of 1. We take that to
mean that the plain global route counts the wires kept on the other nets as
obstructions, so in the full row channel the new nets found no room and went
round the slices. The incremental global route keeps its own routes of every
net, and it spent over an hour here on 17,196 nets. A probe that took out
the wires of every further net with a pin in the overflowing region as well
left more detours, not fewer (top-route-8, Not finished), so the channel has
too little room for the ECO's new cells, whatever the kept wires add.

The ECO's database is therefore not used. The sign-off groups started on it
were stopped after about ten minutes, and no sign-off figure comes from it.
The sign-off figures of this record remain those ahead of the ECO.

Setup at SS, by register group
------------------------------

A pass over sign-off's path tables and netlist of top-route-7r-timing
(``func/SS``) splits the registers on clk into three groups. The tree builder's
register tree (``clk_regs``) has the 3,755 ungated registers, the macro tree
has the 218 clock gates with 17,350 gated registers behind them, and the
channel tree has the 509 registers above the band. Its latency balance
(CTS-0033, 102 delay buffers) put eight BUFx12f ahead of the register tree's
root, 176.3 ps at SS, which leaves the ungated registers 40.7 ps after the
gated ones on their mean at SS. The flow's own balance
(``flow/rop/slice_tree.tcl``) compares all registers on clk with the slices and
the register block, so it did not see the split.

Of the 2,971 failing setup endpoints, 1,806 (85.2 ns of the 143.3 ns TNS)
launch on the register tree and capture on a gated register or above the
band, and none fail the other way round. The worst path has 122.2 ps of
clock skew between launch and capture (712.9 ps against 565.4 ps, less
25.3 ps of common path). Its data path takes 896.3 ps against the 849.1 ps
that the cycle leaves, 346.7 ps of it in one 147 um wire, from a BUFx3
driving 47.8 fF into a BUFx2. The far half's crossbar-to-fetch paths, 395
failing endpoints, also need a repeater or pipeline decision of their own.
On hold at FF, 278 of the 554 failing endpoints run from slice outputs into
the register tree's receivers, and the worst, -65.1 ps, from the tile
controller into a late leaf of ``g_pair[3]``'s state stage on the channel tree.

The tree stage therefore takes buffers out of that chain until the two
groups' means meet at SS and FF (commit cd66884). The same first-order pass
over the tables gave, for two buffers out, 2,052 failing setup endpoints and
-82.7 ns TNS, a port-register skew of 29.2 ps at SS and no hold miss from
the slices into the receivers, at the cost of about 1,100 small hold misses
(at most 23 ps) on paths with at least 631 ps of setup slack. These are
estimates, and run top-route-8 is their test.

Next
----

- Route the ECO's new nets without the detours above, with fewer new cells
  in the row channel.
- Start the last hold step only while the total misses by more than a few
  picoseconds, so that the step does not spend its buffers on the margin.
- Repeaters or a pipeline stage on the far half's crossbar-to-fetch paths.
- Try denser or wider M8 and M9 straps for the drop, since both layers carry
  supply alone.
- Finish the kit update at both levels.
