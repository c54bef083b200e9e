top-route-8
===========

The top's fourth full pass, on the RTL of commit cc6bc06, from the tree
stage on with the flow of commit cd66884, to its detailed route. Synthesis, floorplan, scan swap,
grid, placement and scan stitch are those of top-route-7, copied with their
stage hashes into a build folder of its own. The slice's stages and views are
those of slice-route-2. The stages ran with eight threads pinned to eight
CPUs, the detailed route with twelve. Setup is at SS and hold at FF.

The change
----------

The tree builder hangs the ungated registers on its register tree
(``clk_regs``) and the clock gates on the macro tree, and its latency balance
puts a chain of delay buffers ahead of the register tree's root. On
top-route-7's sign-off tables that chain left the ungated registers 40.7 ps
after the gated ones at SS, and most failing setup endpoints launched there
(top-route-7, Setup at SS, by register group). The tree stage now measures
both groups at SS and FF, with their global-route corrections, and takes
chain buffers out, the one nearest its driver first, while the larger of the
two offsets falls by more than a picosecond. From its log::

    registers on clk: 3755 on the register tree, 17351 gated
    registers on the register tree 698.1/404.5 ps, gated 656.4/370.3 ps, offset +41.6/+34.2 ps (SS/FF)
    registers on the register tree 681.0/395.3 ps, gated 656.4/370.3 ps, offset +24.5/+25.0 ps (SS/FF)
    registers on the register tree 664.4/386.4 ps, gated 656.4/370.3 ps, offset +7.9/+16.1 ps (SS/FF)
    registers on the register tree 648.2/377.8 ps, gated 656.4/370.3 ps, offset -8.3/+7.5 ps (SS/FF)
    registers on the register tree 631.3/369.0 ps, gated 657.8/371.0 ps, offset -26.5/-2.0 ps (SS/FF)
    3 buffers taken out of the register tree's chain: delaybuf_99_clk delaybuf_100_clk delaybuf_96_clk
    2 balance buffers ahead of the top tree (0 and 2 of BUFx4_ASAP7_75t_L and BUFx12f_ASAP7_75t_L planned)
    registers above the band 711.1/430.9 ps, on clk 689.0/390.6 ps, offset +22.1/+40.3 ps (SS/FF)

The fourth buffer would have made the register tree 26.5 ps early at SS and
was put back. With the register tree earlier, the registers on clk came
earlier on their mean, and the top's tree took two balance buffers against
the slices in place of one. The channel tree, with no delay of its own to
take out, stays 22.1 ps late at SS and 40.3 ps at FF against the mean (13.4
and 35.7 ps in top-route-7).

Figures
-------

On the stages' own estimates and global route:

.. list-table::
   :header-rows: 1

   * - stage
     - top-route-7
     - top-route-8
   * - tree, before repair
     - -102.5 ps, TNS -60.3 ns
     - -85.8 ps, TNS -52.0 ns
   * - tree repair, end
     - -50.1 ps, TNS -12.1 ns, 2,528 hold buffers
     - -77.6 ps, TNS -32.5 ns, 3,156 hold buffers
   * - global route, end
     - -136.1 ps, TNS -78.9 ns, hold +4.9 ps
     - -106.3 ps, TNS -54.7 ns, hold +5.0 ps
   * - overflow
     - none
     - none
   * - signal nets across the midline
     - 2,258
     - 2,270
   * - cells after the global route
     - 109,444, SLVT 17.3%
     - 108,025, SLVT 16.9%
   * - global route stage
     - 1,911 s
     - 1,502 s

The tree repair ended worse than in top-route-7 because its bounded setup
repair (the worst 1% of the endpoints) now met the ordered queues and the
distributor's credits at the top of its list, which are data-path misses on
one tree, and resized 403 cells for a gain of 9 ps. At the end of the global
route, where the paths are timed on routed estimates, setup is 29.8 ps and
23.9 ns of TNS better than in top-route-7.

Detailed route
--------------

The detailed route of 13 passes took 4,515 s with twelve threads, and ended
at 28 violations (23 shorts, 5 metal spacing; 13 markers on M7, 9 on M6, 5 on
M3 and 1 on M2), against 26 in top-route-7::

    violations by pass: 76111 14319 13101 940 192 98 44 39 35 35 30 29 28

On its extracted wires, timed in the flow's own session as the ECO stage
times them (``report_worst_slack`` with both corners on the one SPEF)::

    worst slack max -141.8
    tns max -85682.5
    worst slack min -64.3
    tns min -9958.2

top-route-7 read -169.4 ps (TNS -143.3 ns) and -65.1 ps (TNS -7.8 ns) the
same way, so setup is 27.6 ps and 57.6 ns of TNS better, and hold about the
same. The worst setup path now runs inside the tile controller, from
``u_tile_control/phase[0]`` to ``u_tile_control/state_clear[20]``, and its
launch still passes the five chain buffers left ahead of the register
tree's root. The pass has no ECO, final database or sign-off yet.

The ECO stage would meet the global-route detours of top-route-7's ECO. A
probe on that ECO's database destroyed the wires of the 3,001 further nets
with a pin in the row channel's overflowing region (x = 320 to 390 um,
y = 155 to 215 um) and routed globally again: 14,041 nets in 29 minutes with
an overflow of 69, and 376 nets whose guides reach more than 50 um past
their pins' box, against 321 after the ECO's own global route. Kept wires
are therefore not the whole cause, and the channel has too little room for
the ECO's new cells.

Grid probe for the drop
-----------------------

The top's static drop was probed against its power-only M8 and M9 straps on
top-route-7's placed database (``build/rop/place.odb``), in OpenROAD's own
analysis (``analyze_power_grid``). Each variant took the supply wires out and
ran the grid stage's own commands again with one layer's width or pitch
changed, and the bump points were placed again as
``scripts/bump_sources.py`` places them. The rebuild with today's figures gave
the same shapes and the same drop to 0.01 mV. Each layer had sign-off's own
resistances (0.401 ohm a square on M7 to M9), and each instance its power
from sign-off's workload run on top-route-7, 216.2 mW of the 230.5 mW, since
the tree and repair buffers are not yet placed. The slices are macros here,
so the figure is the drop at their supply pins, to which a slice adds about
0.3% of its own. At those pins the analysis read what sign-off read (2.30%
on VDD at slices 4 and 5, 2.25% on VSS at slice 4).

.. list-table:: Worst drop at the slices' supply pins, % of 0.7 V
   :header-rows: 1

   * - M8 width / pitch (um)
     - M9 width / pitch (um)
     - VDD
     - VSS
   * - 1.6 / 21.6 (today)
     - 1.6 / 21.6
     - 2.34
     - 2.25
   * - 1.6 / 21.6
     - 3.2 / 21.6
     - 1.99
     - 1.98
   * - 1.6 / 21.6
     - 4.8 / 21.6
     - 1.84
     - 1.82
   * - 1.6 / 10.8
     - 1.6 / 21.6
     - 1.76
     - 1.69
   * - 1.6 / 7.2
     - 1.6 / 21.6
     - 1.25
     - 1.38
   * - 1.6 / 7.2
     - 4.8 / 21.6
     - 1.07
     - 1.13

An M7 at twice today's density (0.544 um at 5.4 um) read 2.03% and 2.04%, and
would take twice the M7 tracks over the slices that the top's routing needs.
pdngen refuses M8 straps wider than 2.0 um (PDN-0107), so the wider M8 was
tried as more straps of 1.6 um. A wider M9 also needs the plan's strap width
in ``flow/rop/bump_plan.toml``, since the bump script stops on a wider strap.
The drop of the top's own cells read differently in a session that loads the
flow's Liberty and SDC than in one that reads the database alone, as
sign-off's does, and that difference was not explained, so only the slice
pins' figures are compared here. At the slices' pins both ways of loading
agree within 0.15 points, and the table's rows come from either. No variant was routed or checked for DRC.
M8 at a 7.2 um pitch with M9 at 4.8 um is the next grid to run.

Sign-off ahead of the ECO
-------------------------

A final database and GDS were made by hand from the detailed route, as for
top-route-7r, and the `signoff` command ran in groups on them from a
checkout of commit 8426002 (folders top-route-8r-*). Lines from the groups
that had ended when this record was written::

    fail setup/func/SS: -0.14176 ns (at least 0), u_tile_control/phase[0]$_SDFFE_PN0P_/QN to u_tile_control/state_clear[20]$_SDFFE_PN0P_/D; 1690 of 45902 endpoints miss, by 85.69 ns in all
    fail hold/func/FF: -0.058722 ns (at least 0), u_clock_div/phase_n$_SDFF_PN1_/QN to g_pair[3].u_state_stage/state_out[1]$_DFF_P_/SI; 1052 of 45937 endpoints miss, by 9.467 ns in all
    fail hold/func/SS: -0.003208 ns (at least 0), sc0_frag_data[94] to g_port[0].u_input/input_data[94]$_DFF_P_/D; 3 of 45937 endpoints miss, by 0.00563 ns in all
    fail slew/func/SS: 954 pins over; worst g_slice[6].u_slice/req_color[23] 0.5151 ns (at most 0.32)
    fail capacitance/func/SS: 13 pins over
    fail drop/VDD: 2.299 % (at most 2), 16.1 mV at g_slice[5].u_slice (275.049, 282.085)
    fail drop/VSS: 2.2457 % (at most 2), 15.7 mV at g_slice[4].u_slice (91.689, 281.701)

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - top-route-7r
     - top-route-8r
   * - setup at SS
     - -169.4 ps, 2,971 endpoints, TNS -143.3 ns
     - -141.8 ps, 1,690 endpoints, TNS -85.7 ns
   * - hold at FF
     - -65.1 ps, 554 endpoints
     - -58.7 ps, 1,052 endpoints, TNS -9.5 ns
   * - slew and capacitance at SS
     - 1,194 and 21 pins
     - 954 and 13 pins
   * - power, drop
     - 230.5 mW, 2.30% and 2.25%
     - 230.3 mW, 2.30% and 2.25%

Hold at FF now misses on more endpoints, as the first-order estimate
expected, and its worst path runs from the divider into ``g_pair[3]``'s state
stage. Design, structure, placement, crossings, grid, macros, parasitics,
corners and power pass, and size fails as before (61,806 cells). The LVS
group was ended by the kernel's out-of-memory killer (20 GB) while the other
groups ran, and the DRC group had not ended, so neither has a figure for
this pass. The clocks check had not reported when this record was written.

Clocks and routing checks
-------------------------

The clocks and routing checks ran again on the same final database in a run
of their own, from the same checkout (folder top-route-8r-clocks, 3,600 s
for clocks and 4,400 s for routing with four jobs). Every clock item passes:

.. list-table::
   :header-rows: 1

   * - item
     - top-route-8r
     - limit
   * - port skew on clk at SS, TT, FF
     - 36.4, 25.1, 21.8 ps, 0 of 850 port registers over
     - 45.45 ps
   * - port skew on clk_reg at SS, TT, FF
     - 29.7, 27.5, 25.5 ps, 0 of 231 over
     - 90.9 ps
   * - clock slew at TT
     - 55.1 ps at ``g_half[0].u_half/g_port[2].u_output/tail_valid``, 0 of 21,847 pins over
     - 60 ps

The check itself reports FAIL, since nothing fails under the pending row
``rop:clocks`` any more. top-route-7r read 47.4 ps of port skew at SS and a
clock slew of 65.1 ps at TT at two pins.

The routing check passes 4 of its 9 items and finds the detailed route's
violations: 5 M3 spacing misses and 1 M2 short in the distributor at
x = 266 um in the band, 9 M6 short markers of top nets with VDD and VSS over
the slices at x = 361 and 556 um, and 13 M7 shorts of top nets with the
bottom row's slice pins at y = 63.5 um; 18 shorts in all. Its figure of wire
length is 1,575,700 um. The DRC group had not ended when its session
stopped, and the LVS group was ended by the out-of-memory killer, so neither
has a figure for this pass.
