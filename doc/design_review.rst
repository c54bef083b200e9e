Design review
=============

The plan was given with the requirements for review before any design work,
and every finding below was worked through a concrete case and fixed in the
plan. Rows 1 to 11 are the findings on the first plan, rows 12 to 17 the
findings on the fixed plan, and rows 18 to 20 cases found at the ports after
RTL freeze, whose fixes changed the slice's read sequencer, its read queue and
the admission of the next tile during a sweep. The bench runs are named by their ``test=``
argument, and ``make model`` runs the Murphi models. A status of passes means
that the covering runs passed, the bench with all twelve runs under ``signoff
run --only bench`` in run fn-rtl14-top and the models under ``make model``
(about 3 min 40 s, with the message model cut to one credit per cluster). Open means
that a run has shown the case unresolved, and planned that the covering run
has not yet run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 22 10

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - 1
     - BLEND A is released at pixel P. In the cycle its last sample is
       written, BLEND B for P is admitted, reads a count of 1 and waits, while
       A's retirement finds no waiting entry. B waits for ever and the next
       TILE_END never starts.
     - high
     - An admission sees the state after that cycle's retirement and is
       released at once when nothing is left outstanding.
     - ``model/murphi/interlock.m``, ``test=order``
     - passes
   * - 2
     - A STORE with mask 1111 needs all four SRAM write ports while the
       blender writes one every cycle. With the blender first the STORE can
       wait without bound and the 15-cycle loop fails.
     - high
     - STORE first at the write ports and at retirement, with the blend
       pipeline held for one cycle.
     - ``model/murphi/interlock.m``, ``test=loop``
     - passes
   * - 3
     - With seven other slices returning beats to the same port and BLENDs
       ahead in the read sequencer, the loop's first beat leaves after 16 to
       19 cycles.
     - high
     - The loop has priority at the read sequencer, the slice response output
       and the port arbiter. Twelve cycles planned, fifteen at full load.
     - the loop measurement of each bench run, ``test=loop``
     - passes, worst loop 13 cycles
   * - 4
     - A vertical line of 32 BLENDs at x = 0 is admitted and answered in 16
       cycles while slice 0 needs 64 read cycles, so up to 128 released
       BLENDs pile up in one slice with no storage bound.
     - medium
     - The fragment table holds an operation until its last read is issued,
       or a FETCH until its STORE, and admission waits for a free entry.
     - ``model/murphi/protocol.m``, ``test=order``
     - passes
   * - 5
     - A BLEND with mask 0000 never writes a last sample and never retires. A
       FETCH with mask 0000 returns no beat and its credit is lost.
     - high
     - Every ordered operation is answered exactly once. An empty BLEND is
       answered at release and retires after one token step through the blend
       pipeline, and an empty FETCH returns one zero beat and waits for its
       STORE.
     - ``model/murphi/protocol.m``, ``test=order``
     - passes
   * - 6
     - Tile N is RGBA8 and tile N+1 RGBA16F with another clear color. With one
       active state either the clear writes the old format or the resolve
       reads the old tile in the new one.
     - high
     - Two active states, the ending tile's for its sweep and the next
       tile's for the clear and new operations, copied at the TILE_END
       release. The first tile after a reset uses the reset values.
     - ``test=formats``
     - passes
   * - 7
     - A core reset alone with all 32 credits in use and tag 1032 expected
       clears the merge to tag 0. The answers are lost, and the clusters hold
       no credit and send tags that are never admitted.
     - high
     - The clusters take the same ``rst_n`` and return to eight credits and
       tag 0. No ready is asserted from the edge on which ``rst_n`` falls.
     - ``test=reset_core``, ``test=reset_both``
     - passes
   * - 8
     - A repeated STORE from cluster 0 retires cluster 1's released FETCH at
       the same pixel and writes the wrong color with no error.
     - medium
     - The STORE carries its FETCH's tag and matches by pixel and tag. A
       STORE without a match is dropped and sets STATUS.store_dropped.
     - ``test=order``, ``test=axi``
     - passes
   * - 9
     - A 115 x 106 um slice on a 2:1 die leaves 23 to 28 um for both bands,
       while about 1,250 east-west wires cross the midline on M4 and M6.
     - high
     - Crossbars in two halves with the merge at the middle (about 1,000
       wires at the midline), a band of about 55 um, slices of about
       133 x 100 um and a die of about 570 x 285 um.
     - run records ``top-probe-1`` (global route overflow and the midline
       net count), ``top-probe-2``, ``top-route-1``, ``top-route-6`` and
       ``top-route-7``
     - passes, the global route of the third full pass has no overflow
       with 16% of M2 to M6 kept, and 2,258 signal nets cross the midline
       (top-route-7)
   * - 10
     - A tile end stopped the unit for about 1,100 cycles, which gives 5.2
       samples per cycle at four layers per tile against 7.0.
     - high
     - A sweep over the pixel indices at two pixels per cycle, 512 cycles a
       tile, with the next tile admitted behind it.
     - ``test=workload``, ``test=tiles``
     - passes, 7.12 samples per cycle
   * - 11
     - A register stage at the slice pins left 450 to 565 um of wire in one
       cycle, and a ready could not cross it and come back. The top's flops
       at the pins were also hold-critical against the slices' clock
       insertion.
     - medium
     - Credit flow control between the top and the slices, with the register
       stage halfway along the route in the band.
     - run records ``top-place-6``, ``top-probe-1``, ``top-probe-3``,
       ``top-route-1``, ``top-route-6`` and ``top-route-7`` (placed,
       global-route and extracted timing of the top), flat timing across the
       levels
     - open, the third full pass misses setup by 169.4 ps on the extracted
       wires of its detailed route, ahead of its ECO, worst from a crossbar
       port's output register to fetch port 3's output register, and hold at
       FF by 65.1 ps, worst from the tile controller into the state stage of
       slices 6 and 7 (top-route-7); flat timing across the levels missed
       setup by 325.5 ps at slow and hold by 70.6 ps at fast on the second
       full pass (top-route-6)
   * - 12
     - A shader writes a different color to each sample of one pixel. The
       first STORE retires the FETCH and the second finds no FETCH.
     - high
     - The FETCH keeps its mask as remaining. Each STORE writes its samples
       within it and clears them, and the FETCH retires when none remain or
       on an empty STORE.
     - ``model/murphi/protocol.m``, ``test=order``, ``test=random``
     - passes
   * - 13
     - A short tile's TILE_END admitted during the previous sweep overwrites
       state still in use and starts a second sweep.
     - high
     - The merge holds a TILE_END and everything after it until the previous
       sweep has finished its last clear and resolve.
     - ``model/murphi/protocol.m``, ``test=tiles``
     - passes
   * - 14
     - A core reset alone puts a runt or metastable edge on the running
       register clock.
     - high
     - The divider is reset synchronously from ``rst_n`` through a plain
       two-flop synchronizer on ``clk``. The delay is part of ``rst_n``'s
       minimum length.
     - ``test=reset_core``, ``test=reset_both``
     - passes
   * - 15
     - Eight FETCHes released for one port break the 15-cycle loop, since the
       last first beat leaves in cycle 18.
     - high
     - A cluster has at most four unanswered FETCHes within its eight
       credits, and first beats have priority at the port. The four-FETCH
       limit is a rule of the interface, which the design does not enforce.
       Two cases stay open. STOREs that collide at the distributor and first
       beats that collide at the port can add up to 18 cycles, which the
       design does not exclude. The response buffer that the four ports of a
       slice share is read at its head, so another port's beats, and above all
       a stalled port, can delay a first beat.
     - ``test=loop`` with its directed cases ``loop_distributor``,
       ``loop_port_beats`` and ``loop_port_stall``
     - open, worst counts 17, 20 and 139 against 14
   * - 16
     - A stalled writeback fills the shared response buffer with resolve
       samples and blocks fetch data for 200 cycles.
     - high
     - Resolve samples have their own channel, credits and buffer. SWEEPs go
       only when every slice will have the resolve credits to take them at
       once, so a stall stops the sweep in the top, and no SWEEP holds STOREs
       or operations at swept indices in a slice's request buffer.
     - ``test=wbstall``, ``test=sweep_stall``
     - passes
   * - 17
     - After a core reset during writeback, L2 loses its place in the tile.
     - high
     - The writeback receiver's beat counter takes the same ``rst_n`` and
       restarts at beat 0.
     - ``test=reset_core``
     - passes
   * - 18
     - Three ports send 60 to 100 BLENDs to one slice, each answered at its
       release. The released BLENDs keep their table entries until their last
       reads, so the table fills and the last 24 BLENDs wait in the top. A
       FETCH at a pixel of that slice waits in the top behind them and then
       in the slice behind their reads, and its loop counts up to 192.
     - high
     - A BLEND's answer moves it from the table into the slice's read queue
       and frees its entry, so every entry belongs to an operation that its
       cluster counts. The queue reads only when no FETCH read takes the
       memory.
     - ``test=loop`` with ``table_blends``
     - passes
   * - 19
     - The workload's four tiles are sent with each layer in scanline order.
       A row of 32 pixels falls into four slices, eight BLENDs in each, and
       each slice answers a released BLEND only while its two-entry read
       queue has room. The four slices of one row hold most of the clusters'
       32 credits unanswered, the slices of the next row run dry, and the
       rate falls to 6.44 samples per cycle.
     - high
     - The read queue holds sixteen BLENDs, so a row's BLENDs are answered
       and return their credits. Scanline order gives 7.05, and no other
       order measured falls below the design that answered at release by
       more than 0.01. Column, Morton, 8x8-block and random orders stay
       under 7.0, as they were before the read queue, and stand open.
     - ``test=order_rate_scanline``
     - passes
   * - 20
     - The workload's four tiles are sent with each layer in Morton order or
       in 8x8 blocks. The next tile's first layer meets pixel indices that
       the sweep has not cleared, the merge admits nothing past the first
       of them, and its BLENDs wait in the ports' queues unanswered, holding
       all 32 credits. The rate falls to 6.92 and 6.99 samples per cycle.
     - high
     - The next tile's operations go to the slices once SWEEP 0 is out and
       wait there for the SWEEP of their index. A slice answers up to four
       such BLENDs at admission, in four entries that the top does not
       count, so the 32 that it counts stay with operations that the
       clusters count and the loop bound holds. Answering every such BLEND
       took the loop to 22 cycles (record bench-s22). Column order (6.32)
       and random order (6.19) stay under 7.0 and stand open.
     - ``test=order_rate_morton``, ``test=order_rate_blocks``, the limit
       case of ``test=order``, ``table_ahead`` in ``test=loop``, the slice
       bench's ``test=sweep_ahead``, ``model/murphi/protocol.m``
     - passes
