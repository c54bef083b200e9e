kit-slice-1
===========

The first run of the kit update on the slice. ``make kit-update`` wrote the
updated platform to ``build/kit_update/asap7``, and the slice's ECO stages ran
from the signed-off database of slice-route-2 with
``KIT_SLICE_START`` naming that run's folder, on CPUs 12 to 14 at three
threads.

Updated kit
-----------

The script marks 62 cells dont_use in 24 Liberty files: every SLVT flop,
latch and clock gate (the fake multi-bit flops included), and INVxp33,
INVxp67, INVx1, BUFx2 and HB1xp67 in the R, L, SL and SRAM flavours. It
stops if a pattern of the ban list matches no cell, or if an SLVT cell with a
flop, latch or clock-gate group is left out. From its log::

    kit_update: rcx M2: 244 rows, capacitance figures summed 0.0138619 -> 0.0152481 (x1.1000)
    kit_update: rcx M5: 352 rows, capacitance figures summed 0.0207129 -> 0.0219557 (x1.0600)
    kit_update: rcx example Metal 2 OVER 0: '0.018 9.61991e-05 8.84607e-06 0.0148563' -> '0.018 0.000105819 9.730677e-06 0.0148563'
    kit_update: rcx example Metal 5 OVER 0: '0.024 0.000113306 1.14609e-05 0.0094967' -> '0.024 0.0001201044 1.214855e-05 0.0094967'
    kit_update: setRC M2 capacitance 1.84542E-01 -> 2.029962E-01
    kit_update: setRC M5 capacitance 1.71593E-01 -> 1.818886E-01
    kit_update: setRC signal capacitance 1.73323E-01 -> 1.906553E-01

In a row of the rules the second and third figures (coupling and fringe) are
capacitance, the first is the spacing and the fourth the resistance. The
RESOVER tables hold no capacitance and are left alone, as are M8, M9 and Pad.
The signed-off slice extracted on the new rules has 72.2 pF of wire
capacitance over its 73,898 nets, against 66.3 pF on the installed rules, so
8.9% more, which matches its wire split (69% of the signal wire on M2 and M3).

ECO
---

The banned-cell check fails on the signed-off slice as it should::

    FAIL banned_cells: 18088 of 438191 instances in /var/cache/rop/build/rop_slice/final.odb are banned (INVx1_ASAP7_75t_R 8361, BUFx2_ASAP7_75t_R 7782, BUFx2_ASAP7_75t_L 1618, INVx1_ASAP7_75t_SL 274, INVx1_ASAP7_75t_L 30, BUFx2_ASAP7_75t_SL 23)

It holds no SLVT flop, latch or clock gate and no HB1xp67, so every swap was
INVx1 to INVx2 or BUFx2 to BUFx3 in the same flavour, one site wider. From
the ECO stage's log, on the signed-off wires extracted with the new rules::

    signed-off slice on the updated kit
    worst slack max -12.6
    tns max -146.1
    worst slack min 5.6
    after the swaps
    worst slack max -15.5
    tns max -112.4
    worst slack min -0.1
    after repair
    worst slack max 5.8
    worst slack min 8.0
    [INFO RSZ-0032] Inserted 27 hold buffers.
    max displacement            5.7 u
    18247 instances new, changed or moved, 7487 abutting them, 37545 nets to reroute
    outline, 466 pin shapes and 4 macros unchanged

Setup repair resized six cells. The swapped cells were legalised with every
other cell locked. The SLVT share of the ECO database is 25.4%
(``make check-slvt-slice``).

Detailed route
--------------

The first detailed route rerouted only the 28,226 nets on new, swapped or
moved cells. It ended at 17,974 violations after the first pass and 2,724
after the second, with a peak of 10.4 GB, and stopped in the third::

    [ERROR DRT-1231] Pin u_blend/u_blender/g_lane\[2\].u_source_round/u_divide/u_carry_save/_51_/A does not have access point

That cell was unchanged, and no cell within 1.5 um of it had changed. The ECO
stage now also reroutes the nets of the 7,486 cells that abut a changed one,
and those of that cell, 37,545 nets in all, and the route was started again.
Its first pass ended at 23,913 violations after 40 minutes and its second at
3,263 after 45 more, with a peak of 10.4 GB. It was ended in its third pass
when the machine's disk filled and every run was stopped.

The route then ran again from the same ECO database, at three threads on
CPUs 12 to 14, and ended clean in its eighth pass::

    violations by pass: 23913 3263 2993 77 24 22 22 0
    [INFO DRT-0267] cpu time = 06:51:52, elapsed time = 02:18:58, memory = 3190.85 (MB), peak = 18287.91 (MB)
    build/kit_update/rop_slice/kit_route.odb took 8710 s

The final stage read setup +3.8 ps and hold +5.0 ps on its own extraction,
with SLVT at 25.5% of the cells. The GDS and the views (one corner a
session) followed, 5 minutes in all.

Checks
------

The banned-cell check passes on the ECO database before routing::

    PASS banned_cells: none of 77370 instances in build/kit_update/rop_slice/kit_eco.odb is banned (10 patterns)

The layout check fails on a copy of the signed-off slice with one SRAM moved
one site east (``tests/cases/faults/kit_moved_macro.tcl``)::

    FAIL kept_layout: 2 differences between /var/cache/rop/build/rop_slice/final.odb and /tmp/kit10_fault/build/kit_update/rop_slice/final.odb

The early sign-off run on the ECO database (``--early``, updated Liberty)
ended in ``SIGNOFF PARTIAL rop_slice_kit (not signed off): 4 passed``, with
placement, exceptions, constrained and sdc passed and lock not applicable in
this checkout.

On the final database and netlist, from ``make kit-slice``::

    PASS banned_cells: none of 428893 instances in build/kit_update/rop_slice/final.odb is banned (10 patterns)
    PASS banned_cells: none of 74409 instances in build/kit_update/rop_slice/final.v is banned (10 patterns)
    PASS kept_layout: die, core, 466 pin shapes and 4 macros of build/kit_update/rop_slice/final.odb equal those of build/kit_update/rop_slice/signed_off.odb

The database count includes the filler and tap cells. The ECO changed 18,247
instances (new, swapped, resized or moved) of the slice's 77,370.

Sign-off
--------

``signoff run signoff/rop_slice_kit.toml -j 7 --record`` with the frozen
slice's folder given by ``-D frozen=``, from a checkout of commit c928e3d
(run kit-slice-s11, 18 minutes)::

    PASS  frozen       4 of 4 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 312 s
    PASS  mutants      2 of 2 items passed, 1080 s
    N/A   antenna      the kit has no antenna rules
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=24.836 period_ns=0.909 setup_slack_ns=0.000654 hold_slack_ns=0.004994 ...
    SIGNOFF PASS rop_slice_kit: 30 passed; not applicable: antenna, levels, goals, record

The slice is signed off on the updated kit, at setup +0.7 ps and hold
+5.0 ps, with no banned cell and its outline, pins and macros kept. Its
figures are in ``runs/signoff.csv`` under ``rop_slice_kit``. The top on the
updated kit has not been started. It needs an ECO stage of its own that reads
these views.

