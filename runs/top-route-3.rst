top-route-3
===========

The top run again from its floorplan through its global route (``make
groute-top``) at commit efaa814, RTL of commit 6033ead, eight threads,
pinned, with probes of the slice's abstract and of the top's tree beside it.
The slice's abstract now leaves its pins free, which changes the slice's LEF
and so every stage of the top. Setup is at SS and hold at FF. The detailed
route did not run: the stage took until late in the session, and its
abstract has since changed again (commit 8e40842).

The slice's abstract
--------------------

The detailed route of top-route-2 stalled at about 1,100 violations, most of
them shorts at the slices' south edges. ``write_abstract_lef
-bloat_occupied_layers`` writes one obstruction over the whole of each
occupied layer, and on M6 that obstruction also covers the slice's 414
signal pins. We now keep the whole-layer obstruction on every other layer and
rewrite only M6 (``flow/rop_slice/pin_clearance.py``, run by ``make
handoff-slice``). Each signal pin gets a window of one M6 pitch (64 nm) on
every side, and the slice's real M6 shapes inside the windows go back in as
obstructions, less the pins themselves::

    pin_clearance: 414 signal pins on M6, windows of 64 dbu, 829 own shapes in the windows, 1250 obstruction rectangles on M6

The real shapes matter. The slice's router runs its own M6 stubs and V5 vias
beside the pins, and the nearest shape of another net stands 53 nm from a pin
(``rsp_color[55]``'s via beside the pin of ``rsp_color[54]``). A window with
nothing in it would have let the top's router short to them. The script
stops when a shape of another net overlaps a pin, when its result still
covers a pin, or when the LEF's M6 obstruction is not the single whole-layer
rectangle it expects (seen on its own output as input). The slice's timing
views are written again unchanged, one corner a session.

The stages up to the tree repeat top-route-1 and top-route-2 exactly (WNS
-33.8 ps after placement, -204.4 ps and hold -344.4 ps after the tree, -202.6
ps and hold +4.8 ps after its repair).

Clock gates cloned next to their registers, tried and not taken
---------------------------------------------------------------

The worst enable of a clock gate after the global route of top-route-2 was
``g_half[0].u_half/g_port[2].u_output/u_head_gate/u_icg/ENA`` (-296.4 ps).
Its gate is clocked at 438.1 ps against 826.9 ps for the flop that launches
the enable, because the gate drives 81 registers over 177 um through three
levels of BUFx12f. A probe script split every gate whose registers spread
over more than 30 um into clusters of at most 30 um and 32 registers, with a
clone of the gate at each cluster's centre on the same CLK, ENA and SE nets
(141 gates, 575 clones, 7,802 registers moved). The tree stage and the setup
repair of the tree stage's repair ran on it as on the stage's own database,
two threads, placement estimates::

                                          stage      clones
    tree stage, setup WNS / TNS           -204.4     -271.2 ps / -82.6 ns
    after setup repair, WNS / TNS         -202.4     -175.3 ps / -64.2 ns (stage -42.3 ns)
    port 2 head gate ENA after repair     -202.4     -137.2 ps
    enables that miss after repair        11         28 (-0.80 against -2.67 ns)
    lead of the gates over their flops    111.5      94.2 ps (mean)
    hold before hold repair, TNS          -91.5      -105.8 ns

The clones move the gate's clock later by 83.5 ps, but the enable then has to
reach every clone: its OR2 went from 2 loads to 7 and its far wire from 12.1
to 62.7 ps. The tree builder still put two buffer levels under each clone,
and balancing 794 gate sinks coarsely cost setup on registers that no clone
touches. The path itself does not need a later gate alone: its launching flop
``head_valid`` is a register of the free tree, clocked about 90 ps after the
gate's own registers, and the data path takes 736 ps. It is a round trip from
a half's output register to the merge of the two halves at the middle of the
band and back into the half's pop, and the fix belongs in the RTL (a pop that
depends on registers near the half only). The clones were not taken, and the
full tree repair on them, stopped in hold repair, was not finished.

Clock arrival by class after the tree
-------------------------------------

On the tree stage's database with placement estimates, the mean clock
arrival of the top's registers by class::

    class                      registers   SS mean   FF mean   FF/SS
    clock gates                    218       545.2     329.4    0.604
    free registers (clk)          3796       683.4     416.2    0.609
    register block (reg_clk)       232       679.1     330.7    0.487
    gated queue entries           7808       650.4     381.1    0.586
    gated resolve buffer          6144       668.2     382.9    0.573
    gated head and tail           2192       639.4     374.7    0.586

The free registers are clocked about 33 ps after the gated ones at SS and 38
ps after them at FF here. On the global route's parasitics of top-route-2 the
port registers were clocked about 170 ps after the gated leaves at FF. Most of the imbalance therefore comes from the clock nets' wires
on the global route, which the estimates do not show, and a tree balanced on
routed clock nets comes first in the next change to the trees.

Clock arrival on the global route
---------------------------------

The same classes on the global route's parasitics, with the tree stage's
database routed as the stage routes it and no repair (a probe,
``estimate_parasitics -global_routing``)::

    class                      registers   SS mean   SS range        FF mean
    slice clock pins                 8       418.6   366.0 - 473.8     266.5
    clock gates                    218       603.0   527.8 - 653.2     359.2
    free registers (clk)          3796       743.0   653.3 - 879.1     456.2
    register block (reg_clk)       232       681.2   659.8 - 719.2     329.0
    gated queue entries           7808       722.0   687.1 - 763.6     415.7
    gated resolve buffer          6144       723.1   679.9 - 771.7     414.0
    gated head and tail           2192       706.8   680.3 - 752.3     409.8

The free registers spread over 226 ps. The 315 of them clocked after 840 ps
at SS sit in the row channel and near it: the top row's request and response
repeaters, the distributor, the response receivers, the top row's tile-state
stage and the tile controller's state registers. Those registers launch the
tile-state and request paths into the slices, so a late launch there is part
of the tile-state misses. The register block's clock is about 85 ps early at
FF against the others, and the slices' clock pins spread over 108 ps.

A probe with ``-distance_between_buffers 80`` on the top's tree, to cut its
long trunk wires, made it worse on the global route (setup -341.2 against
-255.8 ps, free registers 635.6 to 897.0 ps at SS) and was not taken.

The global route (``make groute-top``)
--------------------------------------

The stage ran from 13:09 to 16:05 and ends with no overflow (17.61% of the
capacity used). Its own lines, against top-route-2::

                                 top-route-2               top-route-3
    before repair                -256.7 / -91.8 ps          -262.1 / -105.3 ps (setup / hold)
    first electrical repair      680 slews, 520 buffers     664 slews, 528 buffers
    hold delay buffers           9,022                      8,391
    hold repair                  895 endpoints, 2 h         928 endpoints, about 920 moves in 2 h 10 min, to -40.5 ps (TNS -1.4 ns)
    second electrical repair     (none)                     436 slews, 385 buffers in 427 nets
    cells                        118,299                    117,693
    SLVT                         15.1%                      15.5%
    setup WNS / TNS              -301.6 ps / -136.4 ns      -290.1 ps / -132.2 ns
    hold WNS / TNS               -31.6 ps / -0.2 ns         -93.0 ps / -5.0 ns
    pins over the slew limit     326                        100

The bound of four passes on hold repair did not shorten it, so the stage now
bounds that repair to 200 of its iterations (``-max_iterations``). The second
electrical repair took the slices' tile-state pins off the top of the setup
list (slice pins -301.6 to -219.8 ps) but left 100 slews, among them the
inputs of the slices' tree buffers ``slice_clock_bottom_west`` (765.5 ps) and
``slice_clock_bottom_east`` (737.9 ps), and its legalisation undid part of the
hold repair. The worst endpoints are now::

    -290.1  g_half[0].u_half/g_port[2].u_output/u_head_gate/u_icg/ENA
    -274.4  u_distributor/req_color[128]$_DFF_P_/D
    -240.5  u_tile_control/state_write_mask[3]$_SDFFE_PN1P_/D
    -233.3  g_half[0].u_half/g_port[2].u_output/u_tail_gate/u_icg/ENA

The stage wrote its database and reports and then stopped on its last lines
(``invalid command name "$clocked"``), because its script was edited while it
ran. OpenROAD reads a script file as it goes, not at the start, so after the
repair block it read the edited file at a shifted offset. The log shows the
midline count, ``write_db`` and the stage's report after the block, with the
error after them, where a fragment of the last block was read again. The
stage is not marked built, and the figures above are those of its report.

Probe routes of the abstract
----------------------------

Before the new abstract reached the top's own route, the saved global route
of top-route-2 was routed as probes with the slices' master swapped for a
copy of each version of the abstract (``detailed_route`` as the stage calls
it, seven and eight threads). The first pass of each, by class at the
slices' south edges (``route_drc.rpt-1``)::

    class                                   own stubs as obstructions   own stubs joined to the pins
    end-of-line keep-out, M6, slice          1,886                       0
    end-of-line keep-out, M6, net to net       439                       919
    short, M6, slice                           369                       0
    short, M6, net to net                       69                       221
    short, M5, slice                           146                       71
    spacing, M6, slice                         370                       247
    short, M7                                  384                       130
    rect only, M6                                0                       339
    all at the slice edges                   4,249                       2,719
    all                                       25,244                      23,624

With the stubs as obstructions, every wire that ends on a pin next to a stub
breaks the end-of-line rule against the slice. Joined to the pins, the stubs
bring the pins' ends back to where the slice's own router drew them. The
rect-only misses come from the vias, whose whole outline (the M5 and M6
enclosures together) had been joined to the pin, so that pin and wire made a
polygon that is not a rectangle. The present version (commit 8e40842) takes
each via's M6 box alone, which lies within the pin's height, and the pins'
windows then run together into one strip along the south edge (three
obstruction rectangles on M6)::

    pin_clearance: 414 signal pins on M6, windows of 64 dbu, 829 shapes in the windows, 829 of them added to their pins, 3 obstruction rectangles on M6

That version has not been routed. The first probe was stopped in its third
pass. The second finished its third pass with 20,878 violations (top-route-2:
19,221 after its third pass), and its slice-edge violations did not fall
(2,813, of them 1,005 end-of-line keep-outs from net to net on M6 and 345 rect
only), so with that version they do not clear with more passes. Part of the
end-of-line misses may come from the same via outlines, which stood 11 nm
above and below the pins' row, but that has not been shown. The old
abstract's route of top-route-2 has no report of its first pass to compare
with.

With the present abstract
-------------------------

At the end of the session the top's stages ran again from the hand-off
through the tree stage with the abstract of commit 8e40842 (``make
stitch-top``, then ``make tree-top``). The slice's views and the placement
changed with it: after placement WNS -2.4 ps and hold -13.6 ps (SLVT 21.3%),
against -33.8 and -14.7 ps, and after the tree stage -148.9 ps setup and
-273.1 ps hold on placement estimates, against -204.4 and -344.4 ps. The
tree's repair, the global route and the detailed route have not run on it.
