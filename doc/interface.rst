Cherrystone-ROP interface specification
=======================================

The unit ``rop`` has four shader-cluster ports, a writeback port toward L2, an
AXI4-Lite register port, and the clock, reset and test ports. The shader and
writeback ports are valid/ready channels on ``clk``, and the register port runs
on ``clk_reg``, whose copy leaves on ``reg_clk``. The partition ``rop_slice`` is
placed eight times inside ``rop``, and its ports are given here as well, since
it is hardened and signed off separately.

A transfer takes place on a rising edge of its clock at which valid and ready
are both high. A sender that has raised valid keeps valid and its data
unchanged until the transfer, except in reset. A receiver may raise and lower
ready at any time. Vectors are little-endian, bit 0 is the least significant.

Ports of rop
------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_aresetn``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan, puts ``clk`` on the register domain
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in[35:0]``
     - in
     - 36
     - ``clk``
     - scan chain inputs
   * - ``scan_out[35:0]``
     - out
     - 36
     - ``clk``
     - scan chain outputs
   * - ``reg_clk``
     - out
     - 1
     - ``clk_reg``
     - forwarded register clock, 1818 ps
   * - ``scN_frag_valid``
     - in
     - 1
     - ``clk``
     - operation valid, N = 0 to 3
   * - ``scN_frag_ready``
     - out
     - 1
     - ``clk``
     - operation taken
   * - ``scN_frag_data[95:0]``
     - in
     - 96
     - ``clk``
     - operation, fields below
   * - ``scN_fetch_valid``
     - out
     - 1
     - ``clk``
     - fetch return beat valid
   * - ``scN_fetch_ready``
     - in
     - 1
     - ``clk``
     - fetch return beat taken
   * - ``scN_fetch_data[79:0]``
     - out
     - 80
     - ``clk``
     - fetch return beat, fields below
   * - ``wb_valid``
     - out
     - 1
     - ``clk``
     - writeback beat valid
   * - ``wb_ready``
     - in
     - 1
     - ``clk``
     - writeback beat taken
   * - ``wb_data[127:0]``
     - out
     - 128
     - ``clk``
     - writeback beat, format below
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - ``clk_reg``
     - write address handshake
   * - ``axi_awaddr[7:0]``
     - in
     - 8
     - ``clk_reg``
     - write byte address
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - ``clk_reg``
     - write data handshake
   * - ``axi_wdata[31:0]``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``axi_wstrb[3:0]``
     - in
     - 4
     - ``clk_reg``
     - byte enables of the write data
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - ``clk_reg``
     - write response handshake
   * - ``axi_bresp[1:0]``
     - out
     - 2
     - ``clk_reg``
     - write response, OKAY or SLVERR
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - ``clk_reg``
     - read address handshake
   * - ``axi_araddr[7:0]``
     - in
     - 8
     - ``clk_reg``
     - read byte address
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - ``clk_reg``
     - read data handshake
   * - ``axi_rdata[31:0]``
     - out
     - 32
     - ``clk_reg``
     - read data
   * - ``axi_rresp[1:0]``
     - out
     - 2
     - ``clk_reg``
     - read response, OKAY or SLVERR

Ports of rop_slice
------------------

The slice has the parameter ``BLEND_LANES`` (4 by default, 2 allowed). Each
channel signal is driven from a flop on the sending side and captured in a
flop on the receiving side, so no path passes through the slice from port to
port.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - name
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset from the top's synchronizer, registered once more
       inside
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - 4
     - ``clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - 4
     - ``clk``
     - scan chain outputs, tied low in the RTL
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - request valid
   * - ``req_op[1:0]``
     - in
     - 2
     - ``clk``
     - REQ_BLEND 0, REQ_FETCH 1, REQ_STORE 2, REQ_SWEEP 3
   * - ``req_port[1:0]``
     - in
     - 2
     - ``clk``
     - shader port that the answer or fetch data go to
   * - ``req_pixel[6:0]``
     - in
     - 7
     - ``clk``
     - pixel index {y[4:1], x[4:2]}, or the sweep index for REQ_SWEEP
   * - ``req_mask[3:0]``
     - in
     - 4
     - ``clk``
     - sample mask, and for REQ_SWEEP bit 0 set to send the samples to the
       resolve (0 clears only)
   * - ``req_tag[15:0]``
     - in
     - 16
     - ``clk``
     - order tag, or for REQ_STORE the tag of its FETCH
   * - ``req_color[63:0]``
     - in
     - 64
     - ``clk``
     - color in four 16-bit lanes
   * - ``req_credit``
     - out
     - 1
     - ``clk``
     - one pulse per freed slot of the request buffer (depth REQ_DEPTH)
   * - ``entry_credit[1:0]``
     - out
     - 2
     - ``clk``
     - number of entries given back to the top's count this cycle (0 to 2),
       one for each FETCH retired and each BLEND answered
   * - ``idle``
     - out
     - 1
     - ``clk``
     - all 128 counts are zero and no write is pending, with the same latency
       as ``entry_credit``
   * - ``store_drop``
     - out
     - 1
     - ``clk``
     - one-cycle pulse in the cycle after the interlock takes the STORE from
       the request buffer, when the STORE found no released FETCH with its
       pixel and tag
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - response beat valid
   * - ``rsp_port[1:0]``
     - out
     - 2
     - ``clk``
     - shader port of the beat
   * - ``rsp_tag[15:0]``
     - out
     - 16
     - ``clk``
     - order tag of the answered operation
   * - ``rsp_color[63:0]``
     - out
     - 64
     - ``clk``
     - unpacked sample, zero for an answer beat
   * - ``rsp_first``
     - out
     - 1
     - ``clk``
     - first beat of a FETCH released by any retirement, a STORE's or a
       BLEND's, or by its SWEEP, including the single zero beat of an empty
       mask, which has priority
   * - ``rsp_credit``
     - in
     - 1
     - ``clk``
     - one pulse per freed slot of the top's response buffer for this slice
       (depth RSP_DEPTH)
   * - ``rsv_valid``
     - out
     - 1
     - ``clk``
     - resolve sample valid
   * - ``rsv_data[63:0]``
     - out
     - 64
     - ``clk``
     - one sample unpacked with ``sweep_format``, samples 0 to 3 of one pixel
       in order
   * - ``rsv_credit``
     - in
     - 1
     - ``clk``
     - one pulse per freed slot of the top's resolve buffer for this slice
       (depth RSV_DEPTH)
   * - ``state_format[1:0]``
     - in
     - 2
     - ``clk``
     - current format
   * - ``state_blend[14:0]``
     - in
     - 15
     - ``clk``
     - current blend state
   * - ``state_write_mask[3:0]``
     - in
     - 4
     - ``clk``
     - current channel write mask
   * - ``state_const[63:0]``
     - in
     - 64
     - ``clk``
     - current constant color
   * - ``state_clear[63:0]``
     - in
     - 64
     - ``clk``
     - current clear color
   * - ``sweep_format[1:0]``
     - in
     - 2
     - ``clk``
     - format of the tile being resolved

The channel depths are REQ_DEPTH = 8, RSP_DEPTH = 6 and RSV_DEPTH = 12, and the
specification derives them from the credit round trips. The sender of each
channel owns its credit counter, which starts full at reset. The top's resolve
buffer frees a pixel's four slots together and returns their credits on
``rsv_credit`` one per cycle. The state inputs change only while the slice is
idle. The top sends REQ_BLEND or REQ_FETCH only when it holds a request credit
and a free entry of that slice, so the slice takes each request from its buffer
at once. A SWEEP with mask bit 0 set is taken from the head of the request
buffer only when at most two beats of the previous sweep pixel remain and the
slice holds resolve credits for them. Until then it stays at the head, the
requests behind it wait, and the blend pipeline holds. The top sends a SWEEP
only when the slice will take it at once.

A SWEEP of index 0 starts a sweep in the slice, and the SWEEP of index 127
ends it. While a sweep runs, a REQ_BLEND or REQ_FETCH for a pixel index at or
above that of the next SWEEP waits in the fragment table whatever the
pixel's count, and the SWEEP of its index releases the oldest operation
waiting there, as a retirement does. The top sends no BLEND or FETCH of the
next tile ahead of SWEEP 0. The slice has 36 entries. The top counts 32 of
them, and the other four hold BLENDs answered ahead of the sweep. A BLEND
that waits for the sweep is answered when the slice takes it, as long as
fewer than four BLENDs answered so hold entries, that is, have not yet moved
into the read queue. It goes back to the top's count with that answer, and
later moves into the read queue without a second beat. Any other BLEND is answered after its release.

Operation fields
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:0]
     - color
     - four 16-bit lanes, R in [15:0], G in [31:16], B in [47:32], A in
       [63:48], FP16 for RGBA16F, right-aligned UNORM for RGBA8 and RGB10A2
   * - [68:64]
     - x
     - pixel column within the tile
   * - [73:69]
     - y
     - pixel row within the tile
   * - [77:74]
     - mask
     - sample mask, bit s for sample s
   * - [93:78]
     - tag
     - order tag, or for a STORE the tag of the FETCH that it answers
   * - [95:94]
     - op
     - 0 BLEND, 1 FETCH, 2 STORE, 3 TILE_END

The color of a FETCH is ignored. A TILE_END uses only its op and tag, and its
other fields are ignored. Lane bits above the channel width of the format are
ignored.

Fetch return fields
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - [63:0]
     - color
     - a stored sample unpacked to four lanes in the current format (bits
       above the channel width zero), or zero in an answer beat
   * - [79:64]
     - tag
     - order tag of the operation answered

Each ordered operation is answered once, after it is released, except that
a BLEND of the next tile at a pixel index that the running sweep has not yet
cleared is answered when its slice takes it, as long as fewer than four
BLENDs answered so hold entries in that slice. A BLEND's answer can wait after its release until the slice has
room to queue its reads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - operation
     - answer
   * - FETCH with mask m
     - one beat per set bit of m, in ascending sample order, each the
       stored color of that sample
   * - FETCH with an empty mask
     - one beat of zero color
   * - BLEND
     - one beat of zero color, with or without samples
   * - TILE_END
     - one beat of zero color when its sweep starts

An operation counts as answered when the last beat of its answer has been
taken. The order of beats of different operations on one port is free, and
the beats of one FETCH keep their ascending sample order.

Writeback beats
---------------

Each tile gives 512 beats in RGBA16F and 256 beats in RGBA8 or RGB10A2, in
the format of the tile being written back. A pixel is the average of its four
samples, packed as a stored word of that format. An RGBA16F beat holds two
pixels, the first in [63:0]. A beat of a 32-bit format holds four pixels, the
first in [31:0].

The beats follow the 4x2 blocks of the tile in raster order, row 0 of a block
before row 1. For beat b of a tile (counted from 0) the block index is i, with
block row i[6:3] and block column i[2:0].

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 24 24

   * - format
     - beats
     - block i
     - pixel k at bits
     - pixel k at (x, y)
   * - RGBA16F
     - 512
     - b[8:2]
     - [64k+63:64k], k = 0, 1
     - (4·i[2:0] + 2·b[0] + k, 2·i[6:3] + b[1])
   * - RGBA8, RGB10A2
     - 256
     - b[7:1]
     - [32k+31:32k], k = 0 to 3
     - (4·i[2:0] + k, 2·i[6:3] + b[0])

The clear-only sweep after a core reset sends no beat.

Register map
------------

The registers are 32 bits wide at byte addresses on ``clk_reg``. Address bits
[1:0] are ignored for reads and writes, so the register is selected by bits
[7:2] alone, and 0x19 to 0x1B address STATUS like 0x18. They are shadow
registers and reach the core only when a
TILE_END is released. Unused bits read 0 and ignore writes, and ``axi_wstrb``
is honoured byte by byte.

.. list-table::
   :header-rows: 1
   :widths: 9 13 10 28 9 10 21

   * - addr
     - name
     - bits
     - field
     - access
     - reset
     - register reset value
   * - 0x00
     - CONTROL
     - [1:0]
     - format (code 3 behaves as RGBA16F and reads back as 3)
     - RW
     - 0
     - 0x0000_00F0
   * -
     -
     - [7:4]
     - write_mask, bit 4 R, 5 G, 6 B, 7 A
     - RW
     - 0xF
     -
   * - 0x04
     - BLEND
     - [14:0]
     - blend_state, [2:0] source color factor, [5:3] destination color
       factor, [8:6] source alpha factor, [11:9] destination alpha factor,
       [13:12] operation, [14] enable
     - RW
     - 0
     - 0x0000_0000
   * - 0x08
     - CONST_RG
     - [31:0]
     - constant color R in [15:0], G in [31:16]
     - RW
     - 0
     - 0x0000_0000
   * - 0x0C
     - CONST_BA
     - [31:0]
     - constant color B in [15:0], A in [31:16]
     - RW
     - 0
     - 0x0000_0000
   * - 0x10
     - CLEAR_RG
     - [31:0]
     - clear color R in [15:0], G in [31:16]
     - RW
     - 0
     - 0x0000_0000
   * - 0x14
     - CLEAR_BA
     - [31:0]
     - clear color B in [15:0], A in [31:16]
     - RW
     - 0
     - 0x0000_0000
   * - 0x18
     - STATUS
     - [0]
     - store_dropped, sticky
     - RW1C
     - 0
     - 0x0000_0000 (sweep_busy aside)
   * -
     -
     - [1]
     - sweep_busy
     - RO
     - core state
     -

The constant and clear colors are given in lanes like a fragment color, in the
format that they will be used with. Reads and writes of an address from 0x1C up
(bits [7:2] above 6) are answered with SLVERR (2'b10), a read returns 0 and a
write changes nothing. All other accesses are answered with OKAY. The slave
accepts a write's address and data in either order, and the readies and
response latency are otherwise those of AXI4-Lite. While the AXI reset is
applied, from its falling edge and before any register clock edge, the
readies and ``axi_bvalid`` and ``axi_rvalid`` are low and ``axi_bresp`` and
``axi_rresp`` are OKAY.

STATUS.store_dropped is set within 32 ``clk`` cycles of a dropped STORE being
taken at its port, and stays set until software writes 1 to it.
STATUS.sweep_busy is 1 while a sweep runs, including the clear-only sweep
after a core reset. A read accepted after a TILE_END's answer has been taken
and before the tile's first writeback beat has been taken returns 1. A read
accepted 8 ``clk`` cycles or more after the tile's last writeback beat was
taken returns 0, unless another TILE_END has been released since. In between,
the bit falls once, at a time that is free. After a core reset, a read
accepted 8 ``clk`` cycles or more after ``rst_n`` rises and 8 ``clk`` cycles
or more before the fragment inputs become ready returns 1. A read accepted 8
``clk`` cycles or more after they become ready returns 0, unless a TILE_END
has been released since.

Rules for the shader cluster
----------------------------

1. The cluster takes the same ``rst_n``. While it is asserted, the cluster
   returns to eight credits and to order tag 0, and keeps ``scN_frag_valid``
   low.
2. BLEND, FETCH and TILE_END carry order tags in one sequence across the four
   ports, incrementing by one modulo 2^16 from 0. Each tag is used by exactly
   one port, and each port sends its ordered operations in increasing tag
   order. Admission is strictly in tag order, so a missing tag stops the unit
   until it arrives.
3. A cluster has at most eight ordered operations outstanding. An ordered
   operation is outstanding from when it is taken until it is answered,
   except a FETCH, which stays outstanding until 16 ``clk`` cycles after the
   STORE that retires it is taken. Within those eight it has at most four
   unanswered FETCHes, because eight released FETCHes for one port break the
   15-cycle bound of the programmable-blend loop. An answered FETCH holds its
   entry of the slice's fragment table until its STORE, an answered BLEND
   holds none of the 32 entries that the top counts, and the top sends an
   ordered operation only to a slice with a free entry. With the four
   clusters' 32 outstanding operations all in one slice, the next FETCH at a
   pixel therefore has its entry before the earlier FETCH's STORE, and does
   not wait in the top for the entry that the STORE frees, which would take
   the loop to 21 cycles.
4. A STORE is sent only after the last beat of its FETCH has been taken. It
   carries the FETCH's x, y and tag, and its mask selects the samples that it
   writes. A FETCH may be answered by several STOREs. Each writes its color to
   samples that remain, and the FETCH retires when none remain or on a
   STORE with an empty mask. Each FETCH must be retired this way, or the next
   TILE_END is never released. STOREs take no credit. A STORE may be sent
   on any port.
5. Fetch returns never wait on the fragment input. ``scN_fetch_ready`` must
   not depend on ``scN_frag_ready`` or on any operation still to be sent.
   The 15-cycle loop bound is stated for a cluster that keeps
   ``scN_fetch_ready`` high.
6. A tile ends with one TILE_END in the tag sequence, after all ordered
   operations of the tile. The operations after it belong to the next tile.
7. Software writes the registers between the answer of one TILE_END and the
   sending of the next. That next TILE_END copies them at its release for the
   operations that follow it.

Rules for the writeback receiver
--------------------------------

The receiver takes the same ``rst_n``. While it is asserted, its beat counter
returns to beat 0 and a partly received tile is discarded, so after a core
reset it starts at beat 0 of the next tile. It knows the number of beats per
tile from the format that software set for the tile. ``wb_ready`` may be low
at any time. A stalled writeback stops the sweep, and with it the next tile's
operations at pixel indices that the sweep has not yet reached, but never the
fetch returns. Tiles are written back in the order of their TILE_END tags.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - admission and retirement at one pixel in one cycle
     - The admission sees the state after the retirement. It is released at
       once if nothing else is outstanding at the pixel, and waits otherwise.
   * - two ordered operations for one slice in one cycle
     - They are sent to the slice in tag order, one per cycle.
   * - STORE and BLEND write at one SRAM in one cycle
     - The STORE writes first and the blend pipeline holds for one cycle.
   * - STOREs from several ports for one slice in one cycle
     - They are sent one per cycle, and the order among the ports is free.
   * - STORE and ordered operation on one port
     - The STORE passes ordered operations, so the order between them is
       free.
   * - several STOREs for one FETCH
     - They take effect in the order sent. Each writes its samples within
       the FETCH's remaining mask and clears them. The FETCH retires when
       none remain or on an empty STORE.
   * - STORE whose nonzero mask covers no remaining sample
     - It writes nothing. It changes nothing while samples remain, and it
       retires a FETCH whose mask was empty, since nothing remains.
   * - repeated or unmatched STORE
     - It is dropped and STATUS.store_dropped is set. Nothing is written.
   * - BLEND with an empty mask
     - It is answered with one zero beat and writes nothing. It
       retires when its token step has passed the blend pipeline, and the
       next operation at its pixel waits until then.
   * - FETCH with an empty mask
     - It returns one zero beat and waits for its STORE. A STORE with its
       pixel and tag retires it and writes nothing, whatever its mask.
   * - missing tag
     - The merge waits for it without bound.
   * - first beats of several FETCHes at one port
     - First beats go before other beats, and among first beats the order is
       free.
   * - beats of different operations at one port
     - The order is free. Beats of one FETCH stay in ascending sample order.
   * - TILE_END while the previous sweep runs
     - It and all later ordered operations wait until that sweep has
       finished.
   * - next tile's operation at a pixel index not yet swept
     - It is sent to its slice once SWEEP 0 has been sent and waits there
       until the SWEEP of its index, then sees the cleared pixel. A FETCH is
       answered by its data after that. A BLEND is answered at once while
       fewer than four BLENDs answered so hold entries in its slice, and
       otherwise after its release.
   * - stalled writeback during a sweep
     - The sweep stops in the top with at most four SWEEPs ahead of the
       resolve. STOREs, operations at indices already swept, answers of
       BLENDs ahead of the sweep and fetch returns continue.
   * - AXI read and write to one register in one cycle
     - The read returns the value before the write.
   * - AXI read and write to different registers in one cycle
     - Both complete, and the order is free.
   * - dropped STORE and a write of 1 to STATUS.store_dropped in one cycle
     - The bit stays set.
   * - dropped STORE and an AXI reset
     - A STORE dropped at or after the falling edge of ``axi_aresetn`` sets
       the bit once the register domain has left its reset. For a STORE
       dropped in the 32 ``clk`` cycles before that edge, within which the
       bit may not yet be set, whether it is set after the reset is free.
   * - register write during a tile
     - It takes effect at the next TILE_END release. A write whose response
       arrives before the TILE_END is taken at its port is in that release.
       A write taken after the TILE_END's answer is in the next release.
       Between the two the release that takes it is free, so a 64-bit color
       written across a release may be torn.
   * - AXI reset during a TILE_END release
     - The release copies either the old shadow values or the reset values,
       and which one is free.
   * - core reset alone in mid-transfer
     - All operations in flight end, and unanswered operations are not
       answered. ``clk_reg`` stops and the register domain keeps its state.
       AXI4-Lite transfers in flight resume after the reset. The current
       state takes its reset values.
   * - AXI reset alone in mid-transfer
     - The shadow registers take their reset values and AXI4-Lite transfers
       in flight are lost. The core continues with its current state.
   * - both resets together
     - Both effects above. The register domain is reset even when both
       resets rise together.
   * - transfer in the first cycle after ``rst_n`` rises
     - It waits, since no fragment input is ready until the clear-only sweep
       has finished.
   * - transfer in the first cycle after ``axi_aresetn`` rises
     - It waits until the register block leaves its reset, four ``clk_reg``
       edges later, and then completes normally.

No ready or valid of a core-domain port is high at a rising edge of ``clk`` at
which ``rst_n`` is low, and no AXI4-Lite ready is high while the register
domain is in reset. Each reset is held for at least the minimum length given
in the specification's section on resets.

Pin order
---------

The wide interfaces sit on the south edge of ``rop``, facing the shader
clusters. From west to east they are sc0, sc1, the core reset, the writeback,
sc2 and sc3, 851 pins in all. The core reset enters at the middle of the south
edge because it gates the ready and valid outputs of every south interface in
the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - group
     - pins from west to east
   * - scN (N = 0, 1, then 2, 3)
     - ``scN_frag_valid``, ``scN_frag_ready``, ``scN_frag_data[0]`` to
       ``scN_frag_data[95]``, ``scN_fetch_valid``, ``scN_fetch_ready``,
       ``scN_fetch_data[0]`` to ``scN_fetch_data[79]``
   * - core reset
     - ``rst_n``
   * - writeback
     - ``wb_valid``, ``wb_ready``, ``wb_data[0]`` to ``wb_data[127]``

The north edge carries, from west to east, ``clk``, the AXI4-Lite ports,
``reg_clk``, the register reset and the test and scan ports, 175 pins in all.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - group
     - pins from west to east
   * - clock
     - ``clk``
   * - AXI4-Lite
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[0]`` to ``[7]``,
       ``axi_wvalid``, ``axi_wready``, ``axi_wdata[0]`` to ``[31]``,
       ``axi_wstrb[0]`` to ``[3]``, ``axi_bvalid``, ``axi_bready``,
       ``axi_bresp[0]``, ``[1]``, ``axi_arvalid``, ``axi_arready``,
       ``axi_araddr[0]`` to ``[7]``, ``axi_rvalid``, ``axi_rready``,
       ``axi_rdata[0]`` to ``[31]``, ``axi_rresp[0]``, ``[1]``
   * - forwarded clock
     - ``reg_clk``
   * - register reset
     - ``axi_aresetn``
   * - test and scan
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[35]``,
       ``scan_out[0]`` to ``[35]``

All pins of ``rop_slice`` sit on its south edge, centred, at a pitch of four
M7 tracks (0.256 um), in groups ordered as the band feeds them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - group
     - pins from west to east
   * - request channel
     - ``req_valid``, ``req_op``, ``req_port``, ``req_pixel``, ``req_mask``,
       ``req_tag``, ``req_color``
   * - request credits
     - ``req_credit``, ``entry_credit``, ``idle``, ``store_drop``
   * - clock, reset and scan
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
   * - response channel
     - ``rsp_valid``, ``rsp_port``, ``rsp_tag``, ``rsp_color``,
       ``rsp_first``, ``rsp_credit``
   * - resolve channel
     - ``rsv_valid``, ``rsv_data``, ``rsv_credit``
   * - tile state
     - ``sweep_format``, ``state_format``, ``state_write_mask``,
       ``state_blend``, ``state_const``, ``state_clear``

Each vector runs from bit 0 upward. This pin order of both levels is written
before RTL freeze and is the rule for the layout, whose scripts must place the
pins in exactly this order on both edges.
