top-route-5
===========

The top from its synthesis through its global route with the changes that
top-route-3 and top-route-4 called for, on the branch of commit 42bcc24 (RTL
of commit 1749fb7), before the tile release change (commit 920115f). The
stages ran beside top-route-4 with eight threads pinned to one or two CPUs,
so their figures equal an eight-thread run and their times do not. The
slice's stages and views are those of top-route-4. Setup is at SS and hold
at FF.

The changes
-----------

- The response crossbar's halves use a ring output register
  (``rop_top_ring_pipe``), whose clock-gate enables never take the pop.
  ``make pipe-proof`` proves its ports equal to the plain register's.
- The top's SDC holds every pin, the slices' inputs too, to 320 ps.
- The top's grid cuts its M7 straps over the slices' pin rows::

      256 M7 straps cut over the slices' pin rows, 0 vias removed

- The top's trees are balanced on the global route, with the registers above
  the band on a root of their own and the slices' branches in the row
  channel (commit db34fdc).

Figures
-------

::

                                    top-route-3 and 4 (6033ead)   top-route-5
    logic cells after synthesis     55,767                        55,690
    placement WNS / TNS             -2.4 ps / not in the record   -65.6 ps / -3.6 ns
    after the tree stage            -148.9 / -273.1 ps            -119.8 / -211.9 ps (estimates)
    after the tree's repair         -95.5 / -2.2 ps               -42.7 / +4.9 ps (TNS -5.2 ns / 0)
    global route, before repair     -256.3 / -114.3 ps            -116.9 / -94.2 ps (TNS -83.3 ns)
    hold delay buffers              9,984                         7,713
    hold after the repair           -12.5 ps                      +5.0 ps
    setup after the stage           -836.0 ps / -130.0 ns         -405.0 ps / -45.2 ns
    hold after the stage            -20.8 ps / -0.18 ns           -80.8 ps / -6.1 ns
    cells                           113,289                       110,066
    SLVT                            15.7%                         16.9%
    signal nets across the midline  2,441                         2,269

The tree stage's balance on the global route, in its own lines::

    registers above the band 707.8/407.5 ps, on clk 712.6/403.5 ps, offset -4.8/+4.0 ps (SS/FF)
    registers on clk_reg 730.9/375.3 ps, on clk 710.9/402.7 ps, offset +19.9/-27.4 ps (SS/FF)
    11 balance buffers ahead of the divider tree (2 and 9 of BUFx4_ASAP7_75t_L and BUFx12f_ASAP7_75t_L planned)

The placement is worse than top-route-4's: its worst paths run from the
slices' idle flags across the band to the tile controller's release and its
151-bit state copy (``u_tile_control/state_const``, -65.6 ps). The tile
release now takes the flags through a register (commit 920115f). With it,
synthesis and placement ran again at the end of the session (same threads
and CPUs)::

    logic cells, no buffers, inverters or ties 55744
    SLVT 16978 cells, 22.2%
    worst slack max -0.4
    tns max -0.8
    worst slack min -14.2

The tree stage then ran on it (-86.8 ps setup and -196.0 ps hold on
placement estimates). Its repair was stopped in hold repair at the end of the
session, at -31.7 ps setup after the setup repair, and nothing after it has
run.

Hold was met inside the stage. Setup repair left -76.7 ps, and the hold
repair ended at +5.0 ps with 99 buffers. The stage's last electrical repair
then found 326 slews and added 746 buffers, and after its legalisation and
incremental route the stage ends at -405.0 ps setup and -80.8 ps hold. The
same step took top-route-4 from about -214 to -836.0 ps. So the stage's last
repair and route undo its timing repair, and the next change to the stage
belongs there.

The worst paths now end on the tile-state pins of the bottom row's far
slices, fed straight from the tile controller above the band::

     1   29.0   21.1   89.1 1016.3 v wire61855/Y (BUFx16f_ASAP7_75t_R)
     1   30.0   29.1  163.0 1179.3 v wire61854/Y (BUFx16f_ASAP7_75t_R)
     1   24.1   29.9  174.2 1353.6 v wire61853/Y (BUFx16f_ASAP7_75t_R)
               182.3   56.4 1713.2 v g_slice[3].u_slice/state_blend[8] (rop_slice)
                            -405.0   slack (VIOLATED)

    -405.0  g_slice[*].u_slice/state_blend[*]        26 endpoints
    -334.3  g_slice[*].u_slice/state_write_mask[*]    7
    -320.6  g_slice[*].u_slice/state_const[*]        31
    -312.9  g_slice[*].g_top_row.u_response_repeater/data_out[*]/D
    -195.7  g_fetch[*].u_output/u_output/head_data[*]/D

The bottom row takes the tile state with no register stage, and the tile
controller now sits above the band with the registers of the row channel.
The halves' clock-gate enables are no longer among the misses.

Not run
-------

The detailed route, the ECO, the GDS and sign-off. Nothing of this run has
been checked against the M7 strap cuts except the grid stage's own count.
