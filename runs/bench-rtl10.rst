bench-rtl10
===========

The RTL after freeze took four repairs, each found by driving the ports of
``rop`` with legal input and checking the results against the interface
specification. This record gives the bench runs before and after them. The
tests came first (commit fc5226f), so the run bench-before is the testbench
of that commit on the RTL of fb1975e, and bench-rtl10 is the same testbench on
the repaired RTL (commits 9d06594 and 38686ad). Both are ``signoff run
signoff/rop.toml --only design,bench`` in Verilator.

The defects
-----------

* STATUS.store_dropped was a core-domain flop on the core reset, so a core
  reset alone cleared it and an AXI reset alone left it set. The bit is now a
  flop of the register block, and the core domain only holds each drop for
  two cycles, so that a ``clk_reg`` edge sees it.
* SWEEP pacing. While an ordered operation waited, a SWEEP went only with
  fewer than three SWEEPs ahead of the pixels that the resolve had taken,
  counted through one more register, and the loop from a SWEEP to the resolve
  taking its pixels is longer than the twelve cycles that three SWEEPs cover.
  Otherwise SWEEPs went as the request credits allowed, and with ``wb_ready``
  low they filled the slices' request buffers and held STOREs behind them.
  The tile controller now counts the SWEEPs that the slices can take, and
  the resolve takes a pixel in the cycle in which its last sample arrives.
* A full fragment table. Answered FETCHes held all 32 entries of a slice, so
  the next FETCH at a pixel waited in the top for the entry that its
  predecessor's STORE freed, and the loop took 21 cycles. The interface now
  counts an answered FETCH against its cluster's eight until 16 cycles after
  its STORE, and the bench's cluster driver obeys that rule in every run.
* An AXI reset near a ``clk_reg`` edge could reset some shadow bits on one
  edge and others on the next, and a TILE_END released in between copied a
  mix. The register block's resets now pass through two flops on
  ``clk_reg`` (``u_reg_flop_reset``), so their assertion is synchronous.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - test
     - bench-before (RTL of fb1975e)
     - bench-rtl10
   * - ``status_reset``
     - fails: STATUS reads 0 after a core reset alone and 1 after an AXI
       reset alone
     - passes
   * - ``sweep_pace``
     - fails: beats span 595 cycles (RGBA16F) and 594 (RGB10A2), 511 with
       nothing after the tile
     - passes: 511, 510, 511, 511
   * - ``sweep_stall``
     - fails: G's count 346, STATUS reads 0x2 at cycle 40, no beat for the
       FETCH at a swept index in 300 cycles
     - passes: G's count 11
   * - ``table_full``
     - passes, count 11; with ``+rule_off`` count 20
     - passes, count 11; with ``+rule_off`` count 20
   * - ``release_axi_reset``
     - passes
     - passes
   * - ``loop_distributor``, ``loop_port_beats``, ``loop_port_stall``,
       ``loop_sweep_pairs``
     - counts 17, 16, 139, 14
     - counts 17, 16, 139, 14
   * - ``test=workload``
     - 7.11 samples per cycle, 10,474 cycles
     - 7.11 samples per cycle, 10,472 cycles
   * - bench check
     - fails, 11 of 15 items
     - passes, 15 of 15 items

The lines of bench-rtl10's logs::

    tile 0 in RGBA16F, 512 beats from cycle 15304 to cycle 15815, span 511 cycles, followed by 1024 BLENDs
    tile 1 in RGB10A2, 256 beats from cycle 15993 to cycle 16503, span 510 cycles, followed by one BLEND at index 127
    loop case sweep_stall: 1 loops measured, worst count 11 (limit 14)
    loop case loop_distributor: 192 loops measured, worst count 17 (limit 14)
    loop case loop_port_beats: 64 loops measured, worst count 16 (limit 14)
    loop case loop_port_stall: 2 loops measured, worst count 139 (limit 14)
    loop case loop_sweep_pairs: 48 loops measured, worst count 14 (limit 14)
    FIGURE blend_loop_max 139

``+rule_off`` is not in the bench's list. It was run alone on bench-rtl10's
binary::

    loop case table_full with +rule_off: 2 loops measured, worst count 20 (limit 14)
    BENCH FAIL

``make check-loop-bound`` on bench-rtl10's log of ``test=loop`` fails at a
count of 139 against 14, which stays listed as ``loop_bound_collisions``.
The collision cases print their counts and do not fail their run, as the
bench's other loops do, since the loop bound is judged by that check.

``release_axi_reset`` loads the old shadow values when the TILE_END's answer
comes up to 3 cycles after ``axi_aresetn`` falls and the reset values from 4
cycles on, never a mix. A zero-delay simulation cannot show the mixed load
that metastability gave, so that test checks only the cycle-level behaviour.

Coverage and mutants
--------------------

The function runs fn-rtl10-top and fn-rtl10-slice are ``signoff run --only
lock,design,bench,coverage,mutants`` on the same RTL and testbench, side by
side, the top on four pinned cores (20.8 minutes) and the slice on three
(14.3 minutes).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - coverage, lines and branches
     - mutants, all and control
     - survivors
   * - top
     - 99.5%, 99.3% (99.66%, 99.63% in rtl9-coverage)
     - 28 of 30, 18 of 20
     - 5, 28, 92, 96
   * - slice
     - 97.8%, 97.7% (99.7%, 99.7% in slice-route-2's sign-off)
     - 29 of 30, 17 of 20
     - 8, 100, 101, 102

Both pass their bars. Survivors 28 and 96 at the top and 101 and 102 at the
slice were caught before the cluster driver took the rule of eight
outstanding operations, which cut the held FETCHes of several directed cases
(the fill of the loops that meet a SWEEP went from 30 held entries to 16), and
coverage fell for the same reason::

    note: survivor 28 (all): rtl/rop_slice_lowest.sv:20: g_slice[7].u_slice.u_sequencer.u_first_urgent.prefix[75] stuck at 0
    note: survivor 96 (control): rtl/rop_slice_sequencer.sv:145: g_slice[4].u_slice.u_sequencer.pending_fetch stuck at 1 in '~pending_fetch'
    note: survivor 101 (control): rtl/rop_slice_sequencer.sv:234: 'pick[i] & entry_urgent[i]' stuck at 0 in 'pick_urgent | (pick[i] & entry_urgent[i])'

With the directed cases of held FETCHes filled again within the rule
(testbench of 427459f), the runs fn-rtl10b-top and fn-rtl10b-slice catch all four
again: 29 of 30 and 19 of 20 at each level, survivors 5 and 92 at the top
and 8 and 100 at the slice. Mutants 101 and 102 are caught only at a fill of
25 held FETCHes, so that catch is fragile. Coverage stays at 99.5%/99.3% and
97.8%/97.7%. The lines that the slice no longer reaches are its request
buffer (``rop_slice_request``): with the SWEEP pacing every request finds
the head register free, so the buffer is never written in a legal run.

Not checked
-----------

* The runs took 35.3 s of simulation in bench-rtl10, under the command's aim
  of 40 s, and 56 s in bench-before, whose CPUs other runs shared.
* The new path from the resolve channel's receive registers into the
  resolve's sample select has not been timed. The top has not been laid out
  with this RTL.
* Gate-level simulation was not run on the repaired RTL.
