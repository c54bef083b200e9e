top-route-16
============

top-route-15 on the same RTL (cd4f66f), the same slice views and the same
placement, with one more section in the tree stage's script
(``flow/rop/slice_tree.tcl``, section "Delay buffers ahead of late
branches", commit of this record). It was run as ``make groute-top
NUM_CORES=8 FLOW_CPUS=6-13``, which redid the tree, clock tree and global
route stages.

The change
----------

On top-route-15 the clock gates of the port inputs' ordered queues hang
from leaf buffers below delay buffers that the tree builder adds for its
latency balance, so those queues' registers came late, and the worst path
at the global route ran from port 2's read_select register (clock 785.3 ps)
into the distributor's entry_credits (649.5 ps, -81.9 ps). The new section
takes out, one at a time, the delay buffer whose registers are latest
against the registers on clk at SS by more than 10 ps, and keeps it out only
if its registers come more than a picosecond nearer and stay within 15 ps
of the mean at FF. It took out four::

    delay buffer delaybuf_107_clk ahead of 768 registers: offset +27.2/+17.0 ps, without it +13.5/+10.2 ps (SS/FF)
    delay buffer delaybuf_59_clk ahead of 2048 registers: offset +14.3/-1.4 ps, without it -0.5/-9.0 ps (SS/FF)
    delay buffer delaybuf_108_clk ahead of 2412 registers: offset +13.8/+11.1 ps, without it -6.4/+0.6 ps (SS/FF)
    delay buffer delaybuf_104_clk ahead of 956 registers: offset +11.1/+11.4 ps, without it +3.5/+11.9 ps (SS/FF)

Results
-------

Run times were 1,203 s for the tree stage, 765 s for the clock tree and
2,187 s for the global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-15
     - top-route-16
   * - after the clock tree stage's repair, setup and hold
     - -56.3 ps, -32.4 ps
     - -57.9 ps, -32.4 ps
   * - worst port-input endpoint after the clock tree stage
     - -54.4 ps (port 0's read_select[0])
     - -47.0 ps (port 2's count[2])
   * - global route, setup and hold
     - -81.9 ps (TNS -49.5 ns), +10.0 ps
     - -78.2 ps (TNS -40.4 ns), +10.0 ps
   * - global route overflow and usage
     - none, 17.5%
     - none, 17.5%

The ordered queues' paths gained about 7 ps at the clock tree stage and the
global route's TNS fell by a fifth, but the top is still far from its
target. The worst path at the global route is the same, from port 2's
read_select (781.1 ps) into entry_credits[5] (637.6 ps), so the queues'
registers stay about 140 ps behind the distributor's. After the clock tree
the worst endpoints are the resolve's partial sums (``u_resolve_odd``,
-57.9 ps), launched from its ``floating`` registers at 736.3 ps and caught
at 611.8 ps, which no section of the tree stage weighs yet. The reset path
from ``rst_n`` to ``sc3_fetch_valid`` now misses its 549 ps budget by 34.3
ps at the global route, where top-route-15 met it by 15.0 ps: its AND gate
drives 19.1 fF with a slew of 117.6 ps.

The top was not routed in detail, since its setup is not nearly met and the
RTL changed after this run.
