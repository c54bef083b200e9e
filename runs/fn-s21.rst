fn-s21
======

Three faults passed every check of CI on commit 1b3b209: two one-line changes
of the RTL and a bend in the top's M6. This record gives the checks that
catch each of them, and the function runs of both levels on the testbenches
that now hold those checks. The RTL is that of cd4f66f throughout, and no
RTL or layout was changed. All runs were made on the working tree that was
then committed with this record.

The request buffer of the slice
-------------------------------

A request buffer that keeps its count when a request leaves
(``tests/cases/faults/request_occupancy_kept.patch``) changes nothing at the
ports of ``rop``, since the top sends a SWEEP only when the slice will take
it at once and every request finds the head register free. The slice's own
testbench, ``tb/rop_slice_tb.sv``, withholds the resolve credits behind a
resolving SWEEP and fills the buffer behind it.

* ``make slice-bench`` passes its 16 runs, eight at each of four and two
  blend lanes.
* ``make slice-bench-mutant`` applies the fault to a copy of the RTL, and
  all eight runs fail at both widths. The target fails on a patch that does
  not apply and on one that changes only a comment.
* The faults group of the slice's sign-off plants the same patch and runs
  ``make slice-bench`` (run fn-s21-slice-faults).

The SWEEP spacing of the top
----------------------------

A tile controller that counts its SWEEP spacing up instead of down
(``tests/cases/faults/sweep_spacing_up.patch``) wraps from 3 to 0, so a
sweep sends a SWEEP every two cycles. Resolving sweeps wait for resolve
credits, but the clear-only sweep after a core reset needs none, and it ends
in about half the time. The top's bench now fails any run in which a
fragment input is ready fewer than 511 cycles after the first edge with
``rst_n`` high.

* In fn-s21-top every run that resets the core reports 525 cycles.
* ``make sweep-spacing-fault`` builds the bench on a copy of the RTL with
  the fault. Both runs named there, ``reset_core`` and ``powerup_random``,
  fail on the check at 271 cycles. The target fails on a patch that does
  not apply.
* The faults group of the top's sign-off plants the same patch, and the
  bench's run ``test=workload`` fails at 271 cycles (run fn-s21-top-faults,
  226 s).

The M6 bend of the top
----------------------

The top of commit 1b3b209, built from a clean checkout, has an M6 bend at
(559.676, 103.360) um. The drc group of the sign-off command runs the kit's
deck on 36 windows of 10 um or a fifth of a larger die's, and with its
default seed none of them reaches that place. No routed top exists on this
machine, and none was built here, so the bend itself was not seen here.

``scripts/metal_shapes.drc`` reads the whole layout. It checks that no shape
on M4 to M7 bends, and it checks M1 to M3 spacing with each pair of facing
edges sorted by the length of both edges, as the design rule manual's M1 to
M3 tables do (S.1 to S.5). Both sign-off configurations run it as an own
deck of the drc group, and ``make check-metal-shapes`` runs it alone.

* ``make metal-shapes-case`` writes nine small layouts. Each of eight breaks
  one rule and gives markers in that rule alone, and the ninth, with every
  gap at its limit and two collinear M6 wires that overlap, gives none.
* ``make metal-shapes-stock`` built the flow's stock block gcd with the
  flow's own settings, in 4 minutes on one core. It breaks four of
  the spacing rules: M1.S.2 (84 markers), M1.S.4 (19), M1.S.5 (10) and
  M3.S.2 (8). The target fails when the script lists other stock rules, as
  it did with M1.S.5 left out of the list.
* On the slice's layout rebuilt from a clean checkout of 1b3b209 with
  ``make gds-slice NUM_CORES=8`` (run s21-slice, the flow and RTL of
  slice-route-5, whose final report gives the same setup of +7.0 ps and hold
  of +3.9 ps), ``make check-metal-shapes LEVEL=rop_slice`` finds no bend and
  no marker in the rules that the stock block keeps. It counts M1.S.2
  14,462, M1.S.4 6,603, M1.S.5 3,135 and M3.S.2 3,012 markers. The M1
  markers lie between the router's V1 landing pads and cell pins, and the M3
  markers between VIA23 and VIA34 pads, whose ends are 34 nm long, and
  wires 21 nm away. The check took 2 minutes on one core.

Function runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - result
   * - fn-s21-top (``--only lock,design,bench,coverage``, CPUs 6 to 13)
     - 15 bench items pass, 7.11 samples per cycle on the workload, worst
       loop count 139 (``loop_port_stall``), coverage 99.5% of lines and
       99.3% of branches
   * - fn-s21-top-mutants (``--only lock,design,mutants``, 784 s)
     - 29 of 30, 18 of 20 in control logic, survivors 6, 91 and 109, the
       draw of fn-rtl14-top
   * - fn-s21-slice (``--only lock,design,bench,coverage,mutants``)
     - 14 bench items pass, coverage 99.7% of lines and 99.7% of branches
       (97.9% and 97.8% by the top's bench alone), mutants 29 of 30 and 20
       of 20 in control logic, survivor 7
   * - fn-s21-top-faults, fn-s21-slice-faults (``--only faults``)
     - the planted faults above
   * - s21-slice-drc (``--only drc`` on s21-slice, one core, 2,097 s)
     - passes: the own deck ran its 15 rules over the whole die with no
       marker, and the kit's deck ran on 54 of the 270 windows with 21,606
       markers in 15 rules that stock blocks break too, as on slice-route-5

Weaknesses
----------

* The slice bench sends SWEEPs ahead of their resolve credits, which the
  slice's side of the interface allows and the top never does. It waits 12
  cycles after a reset, a length that the interface does not give, and it
  sends no FP16 blend.
* The clear sweep's bound leaves out every pipeline stage but the reset
  synchronizer and the SWEEP spacing, so a fault that shortens the sweep by
  less than 14 cycles passes it.
* The four stock spacing rules are counted and do not fail. They are true
  breaks of the design rule manual, in the slice as in the stock block, and
  no flow change for them has been tried.
* The own deck has not run on a top layout.
