top-route-4
===========

The top's first full pass: the tree's repair, the global route and the
detailed route on the stages of top-route-3 with the present abstract, at
commit 673282d, RTL of commit 6033ead, eight threads pinned (twelve for the
detailed route). Setup is at SS and hold at FF.

The tree's repair and the global route
--------------------------------------

``make groute-top`` ran from 17:19 to 18:27. The tree stage's repair (839 s)
and the global route (3,081 s), against top-route-3::

                                         top-route-3               top-route-4
    after the tree stage                 -204.4 / -344.4 ps         -148.9 / -273.1 ps (setup / hold, estimates)
    after the tree's repair              -202.6 / +4.8 ps           -95.5 / -2.2 ps (TNS -6.7 ns / -0.01 ns)
    global route, before repair          -262.1 / -105.3 ps         -256.3 / -114.3 ps
    hold delay buffers                   8,391                      9,984
    hold repair                          about 920 moves, 2 h 10    200 iterations bound, 482 buffers, to -12.5 ps
    second electrical repair             436 slews, 385 buffers     464 slews, 584 buffers
    cells                                117,693                    113,289
    SLVT                                 15.5%                      15.7%
    setup WNS / TNS                      -290.1 ps / -132.2 ns      -836.0 ps / -130.0 ns
    hold WNS / TNS                       -93.0 ps / -5.0 ns         -20.8 ps / -0.18 ns
    signal nets across the midline       not in the record          2,441

The bound on hold repair brought the stage from about three hours to 51
minutes, and hold ends far closer than before. No overflow is left (17.46% of
the capacity used).

Setup is worse, all of it on the slices' tile-state inputs of the top row::

    -836.0  g_slice[5].u_slice/state_clear[28]    (108 state_clear pins miss)
    -545.9  g_slice[7].u_slice/state_const[39]    (27 state_const pins miss)
    -272.8  u_tile_control/state_blend[*]/D
    -206.7  u_tile_control/state_write_mask[*]/D
    -124.3  g_half[*].u_half/g_port[*].u_output/u_head_gate/u_icg/ENA

The worst pin is driven by a BUFx5 in the channel between slices 5 and 6,
which feeds the pins of slices 4 and 5 on one net of about 230 um along the
row channel. Its wire reaches slice 5 with a slew of 3,399 ps::

     2  116.6   72.0   72.9  985.8 ^ place28655/Y (BUFx5_ASAP7_75t_L)
              3399.2 1132.9 2118.6 ^ g_slice[5].u_slice/state_clear[28] (rop_slice)

The slice's timing views give its inputs no transition limit, so
``repair_design`` never sees such a net, and only the setup repair, bounded
to the worst 1% of the endpoints, can buffer it. After the first electrical
repair of the stage the worst endpoint was still a half's output register
(-214.0 ps), so these nets were rerouted long by the incremental routes after
the hold repair. With a limit of 320 ps on every pin, placement estimates of
this database put 973 slice inputs above it (request data, tile state, scan
inputs). The top's SDC now sets that limit (commit 36d3210, not in this run).

The detailed route
------------------

``make route-top`` started at 18:28 with twelve threads. Its passes, against
top-route-2 with the old abstract::

    pass    top-route-2    top-route-4    minutes (top-route-4)
    0       96,067         92,959         36
    1       21,887         20,668         19.5
    2       19,221         18,078         15.7
    3        3,387          2,778          7.5
    4        1,789          1,683          3.7
    5        1,397          1,581          2.9
    6        1,239          1,466          1.7
    7        1,179          1,421          2.2
    8        1,142          1,400          3.2 (bounded route only)

The count fell by about 3% a pass from the fifth on, as in top-route-2, whose
ninth pass took 19 minutes. The router's 64 passes would not have ended in
the session, and the stage writes nothing before its end, so it was stopped
after its eighth pass. It ran again from the same global route with a copy
of the stage script that ends after eight passes (``-droute_end_iter 8``)
and writes a report after every pass, started by hand with the stage's
environment, threads and CPUs. That database is the one the rest of this
pass uses. It carries no stage hash, so ``make`` builds it again.

The fifth pass's report, binned by kind and place::

    381  end-of-line keep-out  M6  net to net           slice edge
    238  spacing               M7  net to net           slice edge
    213  spacing               M6  slice and net        slice edge
    135  short                 M6  net to net           slice edge
    128  short                 M7  net to net           slice edge
    119  cut spacing           V6  net to net           slice edge
    111  short                 M5  slice and net        slice edge
     47  end-of-line spacing   M6  net to net           slice edge
    ...
   1,581 in all, 1,464 of them at the slices' south edges

Binned by their place within the 10.8 um pitch of the top's M7 straps, the
misses at the slice edges are not spread along the pin rows. 1,393 of the
1,464 lie in the 1.6 um under the strap pairs, 725 at the top row and 668 at
the bottom row::

    position in the strap pitch (um)   misses
    2.4 - 2.8                           299
    2.8 - 3.2                           309
    3.2 - 3.6                           462
    3.6 - 4.0                           323
    anywhere else                       at most 8 per 0.4 um

Each slice pin is a short M6 bar on the slice's lowest M6 track, at a pitch
of four M7 tracks, and the top reaches it from M7 through V6. Under a strap
pair the router cannot drop onto the pins, and tries M6 along the pin row or
M5 into the slice's obstruction instead, which breaks the rules against the
neighbouring pins. The top's grid now cuts every M7 strap from 1 um below
each slice's edge to 0.4 um above it, under the slice's lowest M6 strap
(commit a79713b on the next run's branch, 256 cuts, not in this run).

The bounded route ran from 19:59 to 21:31. Its passes repeat those of the
full-length attempt exactly, and its ninth and last pass ends at 1,400::

    [INFO DRT-0199]   Number of violations = 1400.
    [INFO DRT-0180] Post processing.
    [INFO ANT-0002] Found 0 net violations.

Of the 1,400, 1,332 lie under the M7 strap pairs at the slices' south edges
(683 at the top row, 649 at the bottom row), 58 elsewhere along the bottom
row's edges and 10 elsewhere.

.. image:: top_route.png
   :width: 700

The picture is the final database (``make picture LEVEL=rop STAGE=final``)
without the supply nets: M7 (pink) runs north over the bottom row from the
band to the row channel, and M6 (blue) runs along the band and the channel.

The final stage and the GDS
---------------------------

The ECO stage did not run. The final stage (filler, netlist, extraction,
timing) and the stream-out ran by hand on the detailed route's database, with
the stage's environment, in 4.5 minutes and 40 seconds. Its own lines on the
extracted wires::

    worst slack max -568.7
    tns max -195100.6
    worst slack min -74.8
    tns min -4343.5

    -568.7  g_slice[*].u_slice/state_clear[*]     105 endpoints
    -539.9  g_slice[*].u_slice/state_const[*]      26
    -279.3  u_tile_control/state_blend[*]/D          2
    -271.8  u_tile_control/state_write_mask[*]/D     2
    -222.6  g_slice[*].u_slice/state_blend[*]        3
    -221.4  g_half[*].u_half/g_port[*].u_output/u_head_gate/u_icg/ENA
    -175.6  u_distributor/req_color[*]/D            31

The final stage's cell counts take in the 1.58 million filler cells, so the
cell figures of this record are the global route's. 1,374 pins break the
slew limit of the kit's cells on the extracted wires; the slices' inputs have
none in this run's SDC.

Sign-off
--------

``signoff run signoff/rop.toml`` ran on the final database and GDS in five
groups side by side, each with ``--only`` and a folder of its own under
``build/signoff/top-route-4-*``, so that the long checks did not hold up the
short ones. The command's own lines::

    PASS  lock         2 of 2 items passed
    OPEN  size         fail cells: 62316 cells (at most 48000), buffers and ties aside; 32000 planned
    PASS  design       14 of 14 items passed
    FAIL  structure    fail constant_output: axi_bresp[0], axi_rresp[0]
                       fail unread_input: axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
    N/A   antenna      the kit has no antenna rules
    FAIL  crossings    fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_slice[7].u_slice.scan_in[3] (clk)
                       fail synchroniser/rst_n: rst_n, u_divider_sync.*: matches no crossing that an earlier entry has not taken
    PASS  placement    4 of 4 items passed
    FAIL  grid         fail pending/*: nothing fails under the pending row rop:grid: remove the row
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          fail registers: 1292 of 21283 registers' next states differ from the RTL
                       fail macros: 7 of 2064 macro inputs differ from the RTL: g_slice[7].u_slice/rst_n, ...
    PASS  power        3 of 3 items passed (power_mw=228.32, of it 196.71 in the eight slices)
    FAIL  ir           fail drop/VDD: 2.2861 % (at most 2), 16 mV at clkbuf_0_clk (364.392, 140.67)
                       fail drop/VSS: 6.3889 % (at most 2), 44.7 mV at slice_clock_top (340.2, 210.6)
    OPEN  lvs          fail shorts: 122 shorts: VDD to VSS to clknet_6_31_0_clk_regs to g_half[0].half_credit[0], ...
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  electrical   fail slew/func/SS: 1333 pins over; worst slice_clock_bottom_east/A 0.6767 ns (at most 0.32)
                       fail port_buffers: 26 ports meet logic with no buffer or pad between: axi_aresetn, axi_arready, ...
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        fail setup/func/SS: -0.56866 ns, g_slice[4].slice_state[143]$_DFF_P_/QN to g_slice[4].u_slice/state_clear[58]; 2724 of 44968 endpoints miss, by 195.6 ns in all
                       fail hold/func/FF: -0.074838 ns, u_reg_block/data[25]$_DFFE_PP_/QN to u_divider_sync/data_out$_SDFF_PN0_/SI; 554 of 45003 endpoints miss, by 4.275 ns in all
                       fail output_setup/func/SS: -0.030555 ns, g_port[3].u_input/frag_ready$_SDFF_PN0_/QN to sc3_frag_ready
                       fail output_setup/shift/SS: -3.5183 ns, rst_n to sc3_fetch_valid; 9 of 532 endpoints miss
                       fail hold/shift/SS: -0.73828 ns, axi_arvalid to u_reg_block/r_resp[1]$_SDFFE_PN0P_/D; 297 of 45003 endpoints miss
    PASS  corners      11 of 11 items passed

Sign-off's slack equals the final stage's own figures (-568.7 and -74.8 ps).
In shift, the outputs that the raw ``rst_n`` masks miss their 4 ns budget,
and hold misses on paths from functional inputs into the register block,
whose flops take their scan inputs in that mode. Neither has been diagnosed
further.

The function group also ran coverage and mutants on the RTL::

    PASS  coverage     99.658 % of lines (1165 of 1169), 99.625 % of branches (532 of 534)
    PASS  mutants      29 of 30 caught, 19 of 20 in control logic (survivors 4 and 92, as before)

When the session ended, the deck had finished 95 of the 548 windows of
``drc``, and routing, clocks, levels, goals and record in the main group had
not reported. Those checks have no verdict from this pass.

The synthesized and the final netlists pass the testbench from three random
starts and from all ones (gatesim), and the final netlist is proved equal to
the synthesized one (equiv). The grid passes with the bump sources of commit
53498f7 (544 points a net), and its pending row goes.

The structure and crossing misses are the configuration's: the AXI4-Lite
byte offset has no function, bit 0 of both responses is constant, the scan
inputs reach only SI pins in func, and the divider's synchronizer entry stood
behind the reset entry, which took every crossing from ``rst_n``. The
configuration now lists them with their reasons.

The ``rtl`` check compares the final netlist with the RTL register by
register. 178 registers of the RTL have no partner, the ordered queues'
one-hot read pointers (``u_ordered_queue.read_select``), which synthesis
recoded, and every register whose next state differs is fed through them.
The eight slices' reset stages (``slice_rst_n`` in ``rop.sv``) were merged by
synthesis into one register, which then drives all eight slices' ``rst_n``
across the die, so seven slices' reset inputs have no partner either. Both
need the registers kept as written, which the next synthesis must show.

The drop exceeds the top's share on both rails. The worst VSS point is the
slices' tree buffer in the row channel, and VSS drops nearly three times as
much as VDD. This has not been diagnosed.

The LVS shorts are the detailed route's shorts at the slice edges, some of
them onto the M7 straps, which join VDD, VSS and signal nets into one group.

With those entries (``--only structure,crossings``, folder
``top-route-4-config``)::

    PASS  structure    7 of 7 items passed
    PASS  crossings    6 of 6 items passed
