top-probe-5
===========

Clock arrivals and the worst setup paths on the global route database of
top-route-13 (RTL 91d441f, the stages run by hand), timed with scratch
scripts that load the stage's views and SDC as the flow's stages do. The
probe was run to find how much of the top's setup miss at the global route
(-94.1 ps) is clock skew and how much is logic. Figures are at SS with the
SDC's 5% late and early derates on cells and nets.

Skew on the worst paths
-----------------------

The three worst paths each launch from a port's ordered queue entry, and
their launch clock arrives 170 to 205 ps after their capture clock:

=  ===================================================================  =====  ======  =======  ====  =====
   path                                                                 slack  launch  capture  CRPR  data
=  ===================================================================  =====  ======  =======  ====  =====
A  port 1 ordered queue entry 3 to ``u_distributor/entry_credits[10]``  -94.1  863.4   664.0    22.9  782.8
B  port 1 ordered queue entry 5 to port 0's ``read_select[0]``          -87.0  870.2   664.9    22.9  754.1
C  port 0 ordered queue entry 3 to ``u_distributor/req_port[14]``       -85.8  838.6   669.4    22.9  797.7
=  ===================================================================  =====  ======  =======  ====  =====

Times are in ps. With the derates taken out, path A's launch and capture
clocks arrive at 822.3 and 698.9 ps, so 123.3 ps of its 176.5 ps of skew
(net of reconvergence pessimism) is in the tree itself and the rest comes
from the derates acting on two branches that part close to the root. The
launch branch of path A passes five CTS delay buffers (``delaybuf_130`` to
``delaybuf_134``) right after the tree's first level, and then the entry's
clock gate. Its data path has 21 levels, seven of them buffers and
inverters, from the entry through ``u_merge`` to the distributor's credit
update, and 31 ps of its 783 ps are wire.

Late arrivals by group
----------------------

Over the 22,075 top registers the late arrival lies between 732.7 and 821.7
ps for 80% of them (median 762.4 ps). Port 1's ordered queue is the latest
group (mean 858.0 ps), followed by port 0's input registers (829.9 ps) and
the response crossbar's first half (809.3 ps). The distributor, which
captures paths A and C, sits at 777.6 ps late and 677.4 ps early.

Worst 300 endpoints
-------------------

The 300 worst endpoints were sorted by the structure of their paths, and
each was timed again with its launch and capture clocks made equal (its
derate spread is then counted as skew too):

=====================================================  ===  =====  ========  =================
group                                                  n    worst  TNS (ps)  pass at zero skew
=====================================================  ===  =====  ========  =================
queue entry to distributor credit counters             54   -94.1  -3,502    54
queue entry to ordered queue pop (read_select, count)  23   -87.0  -1,533    23
queue entry to distributor request registers           151  -85.8  -9,563    151
crossbar half read register to port output register    29   -76.3  -1,838    29
resolve stage 2 (partial sums and carries)             38   -66.2  -2,156    1
others                                                 5    -62.7  -295      2
=====================================================  ===  =====  ========  =================

Of the 300, 260 would pass with no skew between launch and capture. The
crossbar group only just passes (worst +1.1 ps), since its paths carry 207
ps of wire over about 412 um. The resolve's second stage misses by 44.3 ps
even with no skew, so it needs work in its logic or its placement, and a
better tree will not mend it.

Arrivals after the top tree
---------------------------

To see where the spread comes from, the top tree's own database of
top-route-13 (``top_tree.odb``, before the slices' tree and repair) was
timed again with placement estimates and after a plain global route with
the stage's layers and adjustments. Late arrivals at SS, in ps:

============================  ===================  ============
registers                     placement estimates  global route
============================  ===================  ============
10th percentile               698.2                698.7
median                        722.1                727.8
90th percentile               748.2                784.5
port 1 ordered queue, mean    774                  788
port 0 input registers, mean  758                  785
distributor, mean             726                  795
============================  ===================  ============

The tree builder balances the tree on the placement estimates, and the
routed wires then widen the middle 80% of the arrivals from 50 to 86 ps.
Several of the tree's upper nets span 110 to 165 um (``clknet_3_0_1_clk``
133 um), and on path A's branch the wire from ``clkbuf_3_0_1_clk`` and the
repair buffer ``wire36533`` at its end take 78.3 ps on the global route,
where the placement estimates gave 61.0 ps.
Below it, four delay buffers of the tree builder's latency balance
(``delaybuf_120`` to ``delaybuf_123``, 124 ps) bring entry 3's clock gate
to 669.5 ps, and the gate and the two buffer levels of its gated tree add
another 121 ps, so its registers arrive 53 ps (estimates) to 63 ps (global
route) after the median already on the tree's own database. The latency balance thus undercounts the gated
trees of the ordered queues, and the routed wires add to it. A top tree
built again from the same scan-stitched database with the tree builder's
``-delay_buffer_derate 0.5`` came out the same, with the same 148 delay
buffers and the same arrivals, so that option does not reach them.

Outcome
-------

Most of the top's setup miss at its global route is the late branch of the
port inputs' gated clocks against the distributor. The next top run is to
balance the gated trees of the port inputs to the median on routed
estimates, and to cut the delay buffers on those branches. This was not run
in this probe, and no figure here comes from a changed tree.
