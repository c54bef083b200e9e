top-route-15
============

The top on the current RTL (cd4f66f) with the hand-off views of the slice
rebuilt from a clean checkout of 1b3b209 (s21-slice, record fn-s21), run as
``make groute-top NUM_CORES=8 FLOW_CPUS=6-13`` from the flow of commit
a40abc3. Its tree stage ran a copy of ``flow/rop/slice_tree.tcl`` with one
more section, which measured the registers behind each clock gate driven
straight by a delay buffer of the tree builder and took out none (one such
group, 12.7 ps early at SS). That section is not committed, so the stage
did what the committed script does.

Run times::

    build/rop/synth.v took 137 s
    build/rop/place.odb took 788 s
    build/rop/stitch.odb took 80 s
    build/rop/tree.odb took 1105 s
    build/rop/cts.odb took 1102 s
    build/rop/groute.odb took 2085 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-13
     - top-route-15
   * - placement, setup and hold (estimates)
     - -2.5 ps, -20.1 ps (top-route-13's placement)
     - -1.3 ps (TNS -1.3 ps), -15.6 ps, as top-route-14
   * - after the tree stage's repair, setup and hold
     - -63.5 ps
     - -56.3 ps (TNS -23.6 ns), -32.4 ps
   * - global route, setup and hold
     - -94.1 ps (TNS -52.0 ns)
     - -81.9 ps (TNS -49.5 ns), +10.0 ps
   * - global route overflow and usage
     - none
     - none, 17.5% of the resources

The register tree's chain gave up two delay buffers in the tree stage
(``delaybuf_132_clk``, ``delaybuf_133_clk``), which left the register tree
7.6 ps ahead of the gated registers at SS. The clock gates of the port
inputs' ordered queues hang from leaf buffers of the tree, below delay
buffers that also feed other branches (``delaybuf_105_clk`` with six loads,
and ``delaybuf_120_clk`` to ``delaybuf_122_clk`` under the root), so a
change that takes out delay buffers must weigh every register behind each
one. Such a change was written and started on a copy of this run's
top-tree database, and no figure of it is here. The top was not routed in
detail.
