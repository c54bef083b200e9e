Cherrystone-ROP specification
=============================

Cherrystone-ROP is the programmable blend and tile-buffer unit of one shader
core. It holds one 32x32 tile at 4x MSAA, orders the fragments that touch each
pixel, blends them or hands the destination color back to the shader, and at
the end of a tile resolves the samples and writes the tile toward L2. The top
level is ``rop``. It contains eight copies of the partition ``rop_slice``, which
is hardened once and placed eight times. The kit is ASAP7 and the core clock
``clk`` runs at 1.1 GHz (909 ps) at SS, 0.63 V and 100 C.

Four shader clusters send operations on the ports ``sc0_`` to ``sc3_`` and
take destination colors and answers back on the same ports. The tile leaves on
the writeback port ``wb_``, and the blend state arrives over AXI4-Lite. The
ports, the field layouts, the register map and the rules that the clusters and
the writeback receiver must follow are given in the interface specification.

Pixels, slices and memories
---------------------------

Each slice owns 128 pixels of the tile, interleaved by pixel. Pixel (x, y) of
the tile lives in slice {y[0], x[1:0]} at pixel index {y[4:1], x[4:2]}. A 2x2
quad therefore covers four slices, and a 4x2 block covers all eight slices at
one pixel index.

A slice holds four ``rop_sram_128x64_2p`` macros, one per sample. The address
is the pixel index and a word is one sample. The macro has one read port and
one write port with a 64-bit bit mask on a common clock. A read and a write to
the same address in the same cycle return the old word. The kit has no
two-port 128x64 memory with a write mask, so we make our own views (LEF,
Liberty at SS, TT and FF, behavioural model) by script. Their figures are
estimates, and the timing, area and power figures that rest on them are marked
as estimates.

Each slice handles one RGBA sample per cycle, so the unit blends eight samples
per cycle. The blender width is set by the parameter ``BLEND_LANES``, and the
slice is built with four channels per cycle. Two were allowed at half the
throughput if four did not fit, and the reason for keeping four is given under
cells and threshold voltages.

Operations and ordering
-----------------------

Each transfer on a fragment input is one operation.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 64

   * - code
     - operation
     - ordered
     - effect
   * - 0
     - BLEND
     - yes
     - Blends its color into each covered sample and writes the result with
       the channel write mask.
   * - 1
     - FETCH
     - yes
     - Returns the color of each covered sample to its shader and waits for
       the STOREs that carry the shader's result.
   * - 2
     - STORE
     - no
     - Carries a result color and the tag of the released FETCH that it
       answers. It writes that color and retires the FETCH.
   * - 3
     - TILE_END
     - yes
     - Ends the tile. The unit resolves and writes back the tile and clears
       it for the next one.

BLEND, FETCH and TILE_END are ordered operations. Their order tags form one
sequence across the four ports, incrementing by one modulo 2^16 from 0 after a
core reset, and each port carries its ordered operations in increasing tag
order. The ordered merge in the top admits ordered operations strictly in tag
order, up to two per cycle, so admission order is rasterization order whatever
the timing of the ports. A tag that never arrives stops admission without
bound. STORE is not ordered and passes the ordered operations on a path of its
own.

Each slice keeps, per pixel, an outstanding count of the ordered operations
admitted and not yet retired. The ordering rules are these.

* An operation admitted to a pixel whose count is zero is released at once.
  Otherwise it waits.
* A retirement decrements the count and, in the same cycle, releases the oldest
  waiting operation at that pixel.
* An admission in the same cycle as a retirement at the same pixel sees the
  state after that retirement. If the retirement leaves nothing outstanding,
  the new operation is released at once, and otherwise it waits.
* At most one operation per pixel is released and not yet retired. A released
  operation therefore reads the color that all earlier operations left.

Each ordered operation is answered once, on its port, after it is released. A
FETCH is answered by its data beats, one per covered sample in ascending sample
order, or by one beat of zero color for an empty mask. A BLEND is answered by
one beat of zero color, and a TILE_END by one beat of zero color that the top
sends itself. These answers are the credit returns of the shader ports. The
slice sends a released BLEND's answer in the first cycle in which no FETCH
beat takes the response output and its read queue has room, so the answer
does not wait for the BLEND's reads. The one exception is a BLEND of the
next tile that waits for the sweep to clear its pixel, which its slice may
answer at admission, as the tile sweep's rule 6 gives.

A released BLEND reads each covered sample, blends it with its color (or takes
its color unchanged when blending is disabled) and writes it back with the
channel write mask. Its answer moves it from its table entry, which is then
freed, into the slice's read queue, where it waits for its reads,
and it retires when its last sample is written. A BLEND with an empty mask is
answered like any other. It then takes one step through the read
sequencer and the blend pipeline as a token that reads and writes nothing, and
it retires when the token leaves the pipeline. Until then its pixel counts it
as outstanding, so the next operation at the pixel waits for it.

A released FETCH reads each covered sample and returns it unpacked. Its entry
keeps the sample mask as the *remaining* mask and stays until the fragment
retires. A STORE matches a released FETCH by pixel and by tag. It writes its
color, packed and with the channel write mask, to the samples in its mask
that are still remaining, in one cycle, because each sample has its own SRAM.
It then clears those samples from the remaining mask. The FETCH retires and
frees its entry when no samples remain or when a STORE with an empty mask
arrives, which discards the rest. This lets a shader write a different color
to each sample of one pixel with one STORE per sample. A STORE that finds no
released FETCH with its pixel and tag is dropped, and the slice pulses
``store_drop``, which sets STATUS.store_dropped. A FETCH with an empty mask
returns one zero beat and waits for its STORE. Any STORE with its pixel and
tag then retires it and writes nothing, even with a nonzero mask, since
nothing remains.

A released TILE_END is handled by the top, as described under the tile sweep.

Fragment table and counts
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has 128 outstanding counts and a fragment table of 36 entries,
32 for operations that the clusters count and four for BLENDs answered ahead
of the sweep. An entry
is free, waiting or released, and holds the operation, its port, pixel index,
mask, tag and color, with an age order among the entries. The interlock takes
one admission and one retirement per cycle. A STORE's retirement goes before
the blender's. The blend pipeline holds in every cycle in which a STORE or a
SWEEP reaches the interlock, whether or not the STORE writes, because the
STORE may retire and the SWEEP writes its clear.
BLEND reads can go on during a hold. Their samples wait in a five-entry queue
in front of the blender, whose slots the read sequencer reserves before it
issues a read.

An entry is taken at admission and freed when a released BLEND moves into
the read queue or when a FETCH retires, so a count never exceeds 37 (36
waiting entries and one released BLEND whose entry is already free) and six
bits hold it. The top counts 32 entries for each slice. An entry goes back to
that count when its BLEND is answered or its FETCH retires. Of the entries
that the top counts as taken, each is therefore held by an operation that the
interface counts as outstanding. The four clusters can have 32 ordered
operations outstanding, all for one slice, which is why the top counts 32,
and with every cluster within its eight the next FETCH at a pixel always
finds an entry.
The interface counts an answered FETCH as outstanding until 16 cycles after
its STORE, because its entry stays taken until the STORE and the entry credit
then takes about nine cycles to reach the distributor. Without that rule, 32
answered FETCHes could fill a table, and the next FETCH at one of their
pixels would wait in the top for the entry that its predecessor's STORE
frees, a loop of 21 cycles. A BLEND's entry credit leaves with its answer and
reaches the distributor before any operation that the cluster sends on that
answer.

A BLEND answered ahead of the sweep keeps its entry after its credit has
gone back, which is what the four further entries are for. The slice counts
them and answers a waiting BLEND so only while one is free, so they never
hold more than four entries and the 32 that the top counts stay for the
operations that the clusters count. Without the limit the clusters send more
operations than a slice has entries for, a FETCH waits in the top behind
them, and the blend loop reached 22 cycles (record bench-s22).

The read queue holds sixteen answered BLENDs. While it is full, a released
BLEND keeps its entry and its answer waits, so its cluster still counts it.
The queue's reads go in order, one sample per cycle, whenever no FETCH read
takes the memory, so a FETCH never waits behind the reads of released BLENDs.
Answering a BLEND only after its last read would need no queue, but the
clusters would then hold their credits through the reads, and the rate fell to
6.50 in that trial (record bench-rtl12).

The depth comes from the order in which a layer's pixels arrive. A row of 32
pixels in scanline order falls into four slices, eight BLENDs in each, and a
column falls into two, sixteen in each. Each of those BLENDs keeps its
cluster's credit until the queue takes it, so with a shallow queue the four
slices of one row hold most of the 32 credits while the slices of the next
row run dry. The workload's four tiles gave these rates with each layer sent
in the order named (record bench-rtl14), against the design before the read
queue, which answered a BLEND at its release and kept it in the table:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 24

   * - order of a layer's pixels
     - queue of 2
     - queue of 8
     - queue of 16
     - queue of 32
     - answer at release
   * - 4x2 blocks (the workload)
     - 7.11
     - 7.11
     - 7.11
     - 7.11
     - 7.11
   * - 2x2 quads
     - 7.11
     - 7.11
     - 7.11
     - 7.11
     - 7.11
   * - scanline
     - 6.44
     - 7.05
     - 7.05
     - 7.05
     - 7.06
   * - columns
     - 3.98
     - 5.73
     - 6.14
     - 6.14
     - 6.00
   * - Morton
     - 6.92
     - 6.92
     - 6.92
     - 6.92
     - 6.92
   * - 8x8 tiles, each in scanline order
     - 6.99
     - 6.99
     - 6.99
     - 6.99
     - 7.00
   * - random
     - 5.26
     - 5.86
     - 5.97
     - 5.98
     - 5.98

Sixteen entries are the fewest with which no order falls below the design
that answered at release by more than 0.01, and 32 gave the same figures.

Column, Morton, 8x8-block and random order stayed under 7.0 with any depth.
The first layer of the next tile meets pixels that the sweep has not yet
cleared, and while its BLENDs waited there unanswered, each held a credit.
Four entries for BLENDs answered ahead of the sweep give these rates (record
bench-s22), and eight and sixteen gave 7.02 and 7.03 in Morton order:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - order of a layer's pixels
     - answer after release
     - four answered ahead
   * - 4x2 blocks (the workload), 2x2 quads
     - 7.11
     - 7.11
   * - scanline
     - 7.05
     - 7.07
   * - 8x8 blocks, each in scanline order
     - 6.99
     - 7.07
   * - Morton
     - 6.92
     - 7.01
   * - columns
     - 6.14
     - 6.32
   * - random
     - 5.97
     - 6.19

Column order stays under 7.0 with any number of such entries (6.68 with
every waiting BLEND answered). Its TILE_END is held about 71 cycles while
the last column's 32 BLENDs drain through two slices, and in the sweep's
first half only the few operations below the sweep's index can run.

The top keeps a count of free entries for each slice, restored by
``entry_credit``, and sends a BLEND or FETCH only when the slice has a free
entry. The slice pulses ``entry_credit`` one cycle after the entry is freed,
whether by a BLEND's answer or by a STORE, and a longer return only delays
admissions. That wait always ends, because released BLENDs drain by
themselves and the STOREs that free FETCH entries never wait behind an
ordered operation.

The ordered merge expects exactly one port to hold the expected tag. This
holds as long as fewer tags than the tag space lie between
the expected tag and the newest one sent, which 32 credits and 16-bit tags
ensure.

The admission and retirement loop is the slice's critical path. In one cycle it
updates the count, matches a retirement or a SWEEP against 36 entries on a
7-bit pixel index, selects the oldest waiting entry, releases it, and lets an
admission to the same pixel see the result. It is built first and was
estimated at about 740 ps with derate and uncertainty for 32 entries.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ordering rules above, and ``make model`` runs them
with Rumur outside CI. Each checks ownership (at most one released and
unretired operation per pixel), data (a read returns what the earlier
operations at the pixel left), order (a pixel releases its operations in tag
order) and progress. Progress is checked by Rumur's deadlock check and by the
invariant that a pixel with outstanding work always has a released operation,
or in the message model waits for the sweep to clear it.

.. list-table::
   :header-rows: 1
   :widths: 14 48 14 10 14

   * - model
     - size
     - states
     - time
     - result
   * - messages
     - 2 clusters with 1 credit each, 4 tags, 3 pixels, 2 samples, 2 table
       entries counted by the top and 1 for a BLEND answered ahead of the
       sweep, 1 answered BLEND in flight
     - 1,712,339
     - 56 s
     - no error
   * - interlock
     - 2 pixels, 2 samples, 2 table entries counted by the top and 1 for a
       BLEND answered ahead of the sweep, a read queue of 1, 2 blend
       stages, 2 tags
     - 3,787,424
     - 134 s
     - no error
   * - interlock, admission before retirement
     - as the interlock model
     - 1,239 to 2,051
     - under 1 s
     - fails, as it must
   * - interlock, a release by a SWEEP setting the answer owed after the
       same cycle's answer has cleared it
     - as the interlock model
     - 2,785 to 2,859
     - under 1 s
     - fails, as it must: the BLEND is answered twice

The message model follows the clusters, their ordered FIFOs, the merge and one
slice with its fragment table, STORE matching, TILE_END and the sweep. A
message that its state does not expect is an error, for example an answer to a
cluster that holds all its credits, a retirement at a pixel with nothing
outstanding, a sweep that meets released work, or a STORE that matches two
entries. Its invariants also hold that the top counts every entry but those
of BLENDs answered ahead of the sweep, and that a counted operation at the
merge head never waits for an entry. With the limit on ahead answers taken
out of a copy, that invariant failed in 13 steps: two BLENDs answered ahead
took both free entries, and the next counted BLEND found none. It was cut to
one credit per cluster, because with two it explored 13.1 million states in
300 s without finishing. It therefore leaves out a port
FIFO that holds two operations and a cluster with two operations outstanding.
Masks of ordered operations are empty or full, and partial coverage comes from
the STOREs. Answers and STOREs arrive at once, one slice holds every pixel, a
core reset is covered by the start state, and resets in mid-transfer are left
to the testbench.

The interlock model takes one rule firing as one clock cycle of the slice
interlock, with the read sequencer, the STORE write, the blend pipeline, the
retirement and the admission in that order within the cycle. A released
BLEND's answer moves it from the table into the read queue and frees its
entry, and the queue's head reads only in a cycle without a FETCH read. A
SWEEP is a request at the head in pixel order that releases the oldest
waiting entry at its pixel without touching the count, and a BLEND admitted
ahead of it is answered early while the ahead entry is free. It leaves out
TILE_END itself, the resolve credits, the count's one-cycle-late decrement,
the response output beyond one stalled cycle, the channel credits, and
unmatched STOREs. Its tags are one bit wide. With three table
entries it had not finished after 30 minutes (15.4 million states), so it has
two, and with two pixels a queue of two could never be full while a BLEND
waits for it, so its queue has one entry.

The models had to settle these points, and the design follows them.

* An empty BLEND released by a retirement cannot retire in the same cycle,
  because the interlock retires one operation per cycle. It retires in a later
  cycle and keeps its entry and its pixel until then.
* The blend pipeline holds in every cycle that carries a STORE.
* The entry credit returns one cycle after the entry is freed.
* The merge expects exactly one port to hold the expected tag.
* There is no liveness check. The deadlock check and the invariant above take
  its place.

The slice RTL differs from the interlock model in three points of timing. It
lets BLEND reads continue into the blend queue during a hold, where the model
issues no BLEND read in a held cycle. It copies an answered BLEND into the
read queue one cycle after the answer. And it sends an answer that has waited
a cycle ahead of a FETCH's later reads, where the model lets either go first.
The order is the same in both, since an operation still reads only after the
earlier one at its pixel has retired, so the order rules hold either way.

With the admission taken before the same cycle's retirement, as the plan stood
before review (Design review, row 1), the interlock model fails
in five cycles. BLEND A with an empty mask is admitted and released at pixel 0,
and goes through the read queue and the blend pipeline as a token. In the
cycle in which the token leaves the pipeline, A retires and finds no waiting
entry, while BLEND B for pixel 0 is admitted, sees a count of 1 and waits, so
the pixel keeps outstanding work with nothing released and B never leaves.
With the fixed rule B is released in that cycle. The case is a directed testbench case in the run ``test=order``, with an
admission on every cycle around a retirement at one pixel.

Credits and buffers
-------------------

A shader cluster may have at most eight ordered operations outstanding, an
answered FETCH counting until 16 cycles after its STORE, as the interface's
rules give. Each port therefore has an eight-entry FIFO for ordered operations
behind its input register, so its input never stops for an ordered operation
and a STORE never waits behind one. Within its eight credits a cluster may have
at most four unanswered FETCHes. With eight FETCHes released for one port in
one cycle the last first beat would leave in cycle 18 of the loop described
below, and with four it leaves in cycle 14. STOREs take no credit.

Between the top and each slice there are three channels, each with credit
flow control and a small buffer at its receiver, so that no ready signal has to
cross the long wires and come back in one cycle. The sender owns the credit
counter, which starts full at reset. Each channel signal is driven from a flop
on the sending side and captured in a flop on the receiving side. The bottom
row of slices (0 to 3) stands right above the band. Its requests go straight
from the band, and its responses are captured in a receive register at the
band's edge below the slice, because the resolve buffer's clock-gate enables
and the response arbiters in the middle of the band are up to 300 um away
(-334 ps on those enables after a trial clock tree without the register).
The top row (4 to 7) is fed on M7 over the bottom row, and each of its channel
signals passes one repeater register halfway along its route in the band.

.. list-table::
   :header-rows: 1
   :widths: 14 16 26 22 22

   * - channel
     - direction
     - carries
     - credits
     - receiver buffer
   * - request
     - top to slice
     - BLEND, FETCH, STORE and SWEEP requests
     - REQ_DEPTH = 8 per slice, and 32 entry credits per slice for BLEND and
       FETCH
     - 8 entries in the slice
   * - response
     - slice to top
     - fetch beats and answers
     - RSP_DEPTH = 6 per slice
     - 6 entries per slice in the top
   * - resolve
     - slice to top
     - sweep samples
     - RSV_DEPTH = 12 per slice
     - 12 entries per slice in the top, three pixels of four samples

The top sends a BLEND or FETCH only when it holds both a request credit and an
entry credit of that slice. STOREs and SWEEPs need only a request credit.
Because each request in the slice's buffer can then be taken by the interlock
at once, the request buffer never blocks. The credit round trips below are
those of the top row, and the bottom row's request loop is one cycle shorter
because it has no request repeater. Every buffer is sized for the top row, so the bottom row has
credits to spare.

.. list-table::
   :header-rows: 1
   :widths: 16 48 12 12 12

   * - credit
     - round trip in the top row
     - top row
     - bottom row
     - buffer
   * - request
     - send, repeater, slice input, interlock, credit flop, repeater, top
     - 7
     - 5
     - 8
   * - response
     - repeater, top buffer, credit flop, repeater, slice input, credit count
     - 6
     - 5
     - 6
   * - resolve
     - up to 6 cycles from a pixel's first sample to its release in the top,
       then credit flop, repeater, slice input, credit count
     - 12
     - 11
     - 12

The top's resolve buffer frees a slot only with its whole pixel, when the
resolve takes the pixel. It then returns the pixel's four credits one per
cycle, one per sample, the first in the cycle after the pixel is taken. Twelve
entries therefore keep one sample per cycle flowing. With eight entries a
tile's sweep took about 720 cycles. With twelve, and the SWEEP pacing given
under the tile end, its 512 beats leave in 512 cycles.

Nothing relies on equal latency across the rows. Each credit loop is per slice.
A SWEEP goes to all eight slices in one cycle and reaches the bottom row one
cycle before the top row. Its samples come back one cycle earlier from the
bottom row, and they wait in the resolve buffers, whose pairs (slices 0 and 1,
2 and 3, 4 and 5, 6 and 7) never mix the rows. A TILE_END is released only
when every slice reports ``idle`` and every credit is back, whatever the path
each report took.

Resolve samples have a channel, credits and buffer of their own. When they
shared the response buffer, a stalled writeback filled it with resolve samples
and held fetch data back for about 200 cycles. With separate channels a stalled
writeback stops only the sweep.

Formats and packing
-------------------

Colors travel as four 16-bit lanes, R in [15:0], G in [31:16], B in [47:32]
and A in [63:48]. For RGBA16F the lanes are FP16. For the UNORM formats each
channel is right-aligned in its lane. Lane bits above the channel width are
ignored on input and zero on output.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - code
     - format
     - channel widths (R, G, B, A)
     - stored word
   * - 0
     - RGBA16F
     - 16, 16, 16, 16 (FP16)
     - the four lanes, 64 bits
   * - 1
     - RGBA8
     - 8, 8, 8, 8
     - {32'b0, A[7:0], B[7:0], G[7:0], R[7:0]}
   * - 2
     - RGB10A2
     - 10, 10, 10, 2
     - {32'b0, A[1:0], B[9:0], G[9:0], R[9:0]}
   * - 3
     - reserved
     - behaves as RGBA16F everywhere
     -

The channel write mask ``write_mask[3:0]`` has bit 0 for R, bit 1 for G, bit 2
for B and bit 3 for A, and a set bit means the channel is written. Pack turns
it into the SRAM's 64-bit bit mask. It applies to BLEND and STORE writes. The
sweep's clear writes the whole word.

Blend arithmetic
----------------

The result of a BLEND is computed per channel as src·Fs op dst·Fd, where src is
the operation's color and dst the stored sample, both unpacked.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - code
     - factor
     - value for a channel
   * - 0
     - F_ZERO
     - zero
   * - 1
     - F_ONE
     - one
   * - 2
     - F_SRC_ALPHA
     - the source alpha
   * - 3
     - F_ONE_MINUS_SRC_ALPHA
     - one minus the source alpha
   * - 4
     - F_DST_ALPHA
     - the destination alpha
   * - 5
     - F_ONE_MINUS_DST_ALPHA
     - one minus the destination alpha
   * - 6
     - F_CONSTANT
     - constant R, G or B for a color channel, constant A for alpha
   * - 7
     - F_ONE_MINUS_CONSTANT
     - one minus that constant

The operation is BOP_ADD (src·Fs + dst·Fd), BOP_SUBTRACT (src·Fs - dst·Fd) or
BOP_REV_SUBTRACT (dst·Fd - src·Fs), and code 3 behaves as BOP_ADD. The blend
state vector ``blend_state[14:0]`` holds the source and destination factors for
the color channels in [2:0] and [5:3], those for alpha in [8:6] and [11:9], the
operation in [13:12] and the enable in [14]. With the enable at 0 the result is
the source color.

FP16 blending rounds each product to nearest even and then rounds the sum or
difference to nearest even. One minus x is computed as 1.0 - x in FP16 with
round to nearest even. Subnormals are kept, with no flush to zero. Overflow
gives infinity as IEEE round to nearest even does. The FP16 rules in detail
are these.

* ZERO is the value +0.0 and ONE is 1.0, and both are multiplied like any
  other factor. Infinity or NaN times ZERO therefore gives 0x7E00, and a
  negative color times ZERO gives -0.
* NaN is decided per channel. A channel gives the quiet NaN 0x7E00 when a NaN
  takes part in its own arithmetic (its two colors, its two factors, or one
  minus a NaN) or when that arithmetic is invalid (infinity times zero,
  infinity minus infinity). A NaN in a lane that the channel does not use has
  no effect.
* Zero signs follow IEEE round to nearest. A product that is zero or rounds to
  zero has the sign of the exact product. A sum of two zeros is -0 only when
  both are -0, and a sum whose exact value is zero from nonzero terms is +0.
  A subtraction adds the negated second term.
* With blending disabled the source color is written unchanged, NaN payloads
  included, because no arithmetic takes place. A STORE writes its color
  unchanged in the same way.

UNORM blending works on a channel of width n (8, 10 or 2) with a factor taken
from a channel of width m. The product is round(c·f/(2^m-1)). Ties cannot
occur, because 2^m-1 is odd. One minus x is (2^m-1)-x, ZERO gives 0 and ONE
gives c itself. A sum saturates at 2^n-1 and a difference clamps at 0. The
alpha factors (SRC_ALPHA, DST_ALPHA and their ONE_MINUS forms) take the width
of the alpha channel, which is 2 bits in RGB10A2, so a 10-bit color times a
source alpha of 1 gives round(c/3). The CONSTANT factors take the constant's
channel of the channel being blended (constant A for alpha) at that channel's
width. Lane bits above the channel width are ignored in the fragment color,
the constant color and the clear color. The exact divide by 2^m-1 can be built
with a carry-save adder and an end-around carry, which is arithmetic modulo
2^m-1.

The reference model in ``model/`` defines each case bit for bit, including
signed zeros and all combinations of format, factor and operation, and the
test vectors in ``tests/cases/`` are generated from it. Where this section and
the model differ, the model is right and this section is corrected.

Resolve arithmetic
~~~~~~~~~~~~~~~~~~

The resolve averages the four samples of a pixel channel by channel. A UNORM
channel gives (s0+s1+s2+s3+2)>>2. An FP16 channel is summed at the exponent
of its largest sample and then divided by four and rounded once to nearest
even, with subnormals kept. Overflow cannot occur except with infinities. A
NaN input, or +infinity together with -infinity, gives 0x7E00, and infinities
of one sign give that infinity. A zero average is -0 only when all four
samples are -0, or when a negative sum S rounds to zero. A sum S of zero gives
+0 in every other case, even where dropped bits hid a negative average. The
averaged pixel is packed in the ending tile's format for the writeback.

For the sum, each sample's significand m (with its hidden bit, and an
exponent field of 0 read as 1) is shifted left by three guard bits and right
by the difference between the largest exponent X and its own, and the bits
shifted out below the guard bits are dropped. The four aligned significands
are added with their signs into a sum S of 17 bits, and the average is
S x 2^(X-30). Samples whose exponents lie within three of the largest, which
includes every pixel whose samples have one exponent, are therefore summed
exactly. Otherwise the average can differ from the exactly rounded one by the
dropped bits. For example, three samples of 1.0 and one of 0x140B give 0x3A00,
where the exact average rounds to 0x3A01. The largest sum is four times
2047 x 8, which is 65,504, so the rounded average never reaches infinity.

Tile sweep
----------

A tile end is a sweep over the 128 pixel indices, which all eight slices make
in step. For index i each slice reads the four samples of pixel i in one cycle,
sends them to the resolve over four cycles and writes the clear color to the
pixel in one cycle. A 4x2 block is resolved in four cycles and a tile in 512
cycles. The resolve averages two pixels per cycle and sends 128-bit beats on
the writeback.

The slices have two active states. The *sweep state* (``sweep_format``) serves
the ending tile's resolve. The *current state* (format, blend state, write
mask, constant color and clear color) serves the clear and the operations of
the next tile. When a TILE_END is released, the sweep state takes the current
format and the current state takes the shadow registers of the register block.
A tile that changes format and clear color against the previous one is
therefore resolved in its format and cleared in the new one.

The states (151 bits) reach the slices through one register stage for each
pair of neighbouring slices, in both rows. The tile controller's registers
change on the release edge, and the first SWEEP leaves the distributor one
cycle later. The top row's requests pass a repeater, so the top row has the
new states at its pins one cycle before the first SWEEP, and the bottom row,
whose requests come straight from the band, has them together with it. The
slice registers the states once more, so they are in time in both rows, and
rule 5 below keeps every later operation behind its SWEEP. In a copy of the
RTL whose top row had the states one cycle after its first SWEEP,
``test=formats`` and ``test=tiles`` failed.

The TILE_END rules are these.

1. The merge admits a TILE_END in tag order only when no sweep is running. It
   holds the TILE_END and everything after it in tag order until the previous
   sweep has finished its last clear and resolve. Without this hold, a short
   tile's TILE_END admitted during the previous sweep would overwrite state
   still in use and start a second sweep.
2. After a TILE_END is admitted, no further ordered operation is sent to the
   slices until SWEEP 0 of its sweep has been sent.
3. The TILE_END is released when all eight slices have their 32 entry credits
   back and show ``idle``. Its answer beat goes to its port, the two
   states are copied as above and the sweep starts. The tile controller
   registers the AND of these flags in every cycle that it holds the
   TILE_END, and releases in the cycle after the one in which they were all
   seen. The flags come from across the whole band and the release loads the
   151 state bits, so the register keeps the two apart at the cost of one
   cycle per tile. The flags are sampled only while the TILE_END is held,
   when every ordered operation sent has already taken its credits. Between
   the sampled cycle and the release only a STORE can clear a flag, and with
   every entry back it finds no released FETCH. It is dropped and flagged as
   at any other time, and it reaches its slice ahead of the first SWEEP.
4. The sweep sends SWEEP i, for i = 0 to 127, to all eight slices together,
   at most one every four cycles, and only when the resolve took pixel i - 4
   of every slice at least four cycles earlier. Each slice then has the
   resolve credits to take its SWEEP in the cycle in which it reaches the
   head of its request buffer, whether or not other operations wait.
5. An ordered operation of the next tile may be sent at any pixel index once
   SWEEP 0 has been sent. Each slice keeps the index of its next SWEEP, from
   SWEEP 0 to the end of SWEEP 127. An operation admitted at that index or
   above waits in the fragment table, and the SWEEP of its pixel releases the
   oldest operation waiting there, as a retirement does. A SWEEP and an
   admission are both the request at the head of the slice's buffer, so they
   never meet in one cycle. A request that reaches a slice after its SWEEP of
   pixel p sees the cleared pixel. A SWEEP never meets released work at its
   pixel, since the TILE_END was released with every slice idle.
6. A BLEND admitted to wait for the sweep is answered at once if fewer than
   four BLENDs answered so hold entries in its slice (until they move into
   the read queue), and otherwise after its release like any other. The
   section on the fragment table explains why.

Blending of the next tile therefore continues during a sweep, at about three
quarters of the rate, since the sweep takes one read cycle and one write cycle
in four. The tile controller counts the SWEEPs that the slices can still
take. The count is four after a reset, three pixels of resolve buffer and the
slice's sample register. It drops by one for each SWEEP and rises by one four
cycles after the resolve takes the last pair of an index. Those four cycles
are the fourth credit's path to the slice's count (6 cycles, 7 in the top
row) less the SWEEP's path to the head of the request buffer (2 cycles, 3 in
the top row), so no SWEEP waits at a head. The resolve takes a pixel in the
cycle in which its last sample arrives, so the last pair of an index goes 12
cycles after its SWEEP and four SWEEPs go every 16 cycles. A SWEEP sent ahead
of its credits would wait at the head of the slice's request buffer and hold
the operations behind it, and with a stalled writeback it would hold STOREs
there until the writeback moved. A stalled writeback stops the resolve, the
count runs out and the sweep stops in the top, while STOREs, operations at
indices already swept and fetch returns go on.

After a core reset the top runs one clear-only sweep (mask bit 0 of each SWEEP
at 0) with the reset values of the current state, so the first tile starts from
the reset clear color. It sends no writeback beat, and no fragment input is
ready until it has finished. The first tile after a core reset always uses
the reset state (RGBA16F, write mask 0xF, blending disabled, constant and clear
colors 0), because the shadow registers reach the slices only at a TILE_END
release. Software that wants other state for the first tile writes the
registers and then sends a TILE_END to load them. That opening tile is written
back like any other, as the resolved reset clear color.

The writeback beat order follows the 4x2 blocks in sweep index order, row 0 of
a block before row 1, and is given bit by bit in the interface specification.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - port input
     - input register per port, split into the STORE path and the eight-entry
       ordered FIFO
   * - ordered merge
     - holds the next expected tag and admits up to two ordered operations per
       cycle in tag order, holds TILE_END as above
   * - distributor
     - steers each operation to its slice, one request per slice per cycle,
       STOREs first, then the sweep's SWEEP, then ordered operations, and
       keeps the request and entry credits
   * - response crossbar
     - eight slice responses to four fetch-return ports, round robin per port
       with first beats first, registered at the pins
   * - resolve and writeback
     - averages the four samples of each pixel, two pixels per cycle, and
       sends 128-bit beats
   * - register block
     - AXI4-Lite slave on ``clk_reg`` with the shadow registers, and the
       STATUS bits
   * - clocking and reset
     - divide-by-two for ``clk_reg`` behind a clock wrapper, test clock mux,
       reset synchronizers

The crossbars are built in two halves, west (slices 0, 1, 4 and 5) and east
(slices 2, 3, 6 and 7). Each port's responses from the slices of the far half
are muxed there onto one bus, and the merge sits at the middle
of the band, so that about 1,000 wires cross the die's midline.

The merge and the distributor work in one cycle, and the port input registers
are kept out of the merge. The merge offers up to two operations on flags that
come from flops alone: a request credit (two while a SWEEP may be due) and a
free entry of the slice. The distributor blocks an offer to a slice that a
STORE takes in the same cycle, and every offer while a SWEEP is ready to go. A
blocked offer, and any second offer behind it, stays at its queue head for the
next cycle. A SWEEP that is ready but held back by a STORE elsewhere also
blocks the ordered operations in that cycle, so that the OR over all the
STOREs stays out of the queue pops. Nothing adds a cycle to the ordered path or
to the programmable-blend loop.

Slice units and pipeline
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - request input
     - registers the request channel at the pins, eight-entry buffer
   * - interlock
     - 128 outstanding counts, the 36-entry fragment table, one admission and
       one retirement or SWEEP per cycle
   * - read sequencer
     - one sample read per cycle for released FETCHes and, from the
       sixteen-entry read queue, answered BLENDs, four in one cycle for a SWEEP
   * - unpack
     - stored format to four 16-bit lanes
   * - blender
     - FP16 and UNORM blend, ``BLEND_LANES`` channels per cycle
   * - pack and write
     - channel write mask to bit mask, STORE and BLEND writes, the clear of a
       SWEEP
   * - response output
     - fetch beats and answers on the response channel, sweep samples on the
       resolve channel

A request is captured at the pins, and in the next cycle the interlock admits
or retires it, and a STORE or SWEEP writes its SRAMs. The read sequencer picks
its next FETCH read one cycle ahead into a pending register, so that the SRAM
read address and enables leave flops. A FETCH released by a retirement
bypasses this pick and reads at the retiring pixel in the next cycle. The
read queue's head reads in any cycle that no FETCH read takes. The read data is
unpacked in the cycle after the read, and a fetch beat then goes to the
response output register. A BLEND's sample goes from unpack through the blend
queue and the blender, and then to pack and write. The write of one operation
and the read of the operation it releases go to the same address in different
cycles, so the read returns the new data without a bypass.

The blender ``rop_blender`` has a latency of 10 cycles with four lanes and 11
with two, carried with valid and meta bits, so callers depend on the valid and
not on the number. Its stages form the factors and normalize the FP16
operands, multiply on one 11x11 multiplier per term, add the multiplier's sum
and carry vectors, round each product, and add or subtract the two products
with a final rounding or saturation. Each stage loads through a
``rop_clock_gate`` whose test enable is ``scan_en``, so the blender has a
``scan_en`` input.

The top's resolve ``rop_resolve_avg`` averages in four stages, which also load
on gated clocks, and it has a ``scan_en`` input for the same reason. The first
stage only registers the four selected samples with their format decode, so
the sample select in ``rop_top_resolve`` ends at a register. The second takes
the largest exponent, aligns and inverts the operands and adds them into a
carry-save pair, the third completes the sum and counts leading zeros, and the
fourth shifts, rounds and applies the special cases. The whole signed sum in
the second stage took 1,086 ps at SS, so it is split over two stages.

Priorities inside the slice follow the loop. A STORE goes before the blender at
the write ports and at retirement, and the blend pipeline holds for that cycle.
The first read of a FETCH released by a retirement goes before all other
reads, and its first beat goes first at the response output, marked by
``rsp_first``.

Programmable-blend loop
~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from a STORE entering the top to the first destination color of
the next FETCH at the same pixel leaving the top, with the shader cluster
taking fetch returns at once. Its bound is 15 core cycles, SRAM read included,
and it cannot be pipelined away. The bound holds for the next FETCH at the
same pixel in the same tile. It leaves out only the waits that the interface
gives, for an earlier tag that has not yet been sent and for the SWEEP of its
index.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - cycle
     - place
     - step
   * - 0
     - top
     - STORE captured at the port
   * - 1
     - top
     - split, slice select, distributor arbitration
   * - 2
     - top
     - distributor output register
   * - 3
     - channel
     - repeater register
   * - 4
     - slice
     - request input register
   * - 5
     - slice
     - pack and SRAM write, retirement, queue match, release of the next FETCH
   * - 6
     - slice
     - read of the first covered sample issued
   * - 7
     - slice
     - read data and unpack
   * - 8
     - slice
     - response output register
   * - 9
     - channel
     - repeater register
   * - 10
     - top
     - response buffer and crossbar register
   * - 11
     - top
     - color leaves on ``scN_fetch_data``

The plan is twelve cycles for the top row. The bottom row has no request
repeater (cycle 3), so its plan is eleven cycles. Two collisions can each add
up to three cycles. At the distributor, STOREs from the other three ports can
reach the same slice in the same cycle, and at the port up to three other
first beats can arrive together, since a cluster has at most four unanswered
FETCHes.

The bench measures each loop from the cycle in which the STORE is accepted to
the cycle of the first beat, which is one less than the number of rows that
the loop takes in the table, so the limit of 15 cycles is a count of 14. Its
ordinary runs count a loop only when the next FETCH and every operation ahead
of it reached the unit at least six cycles before the STORE, and there the
worst count is 11 (bench run bench-rtl12). Five directed cases in
``test=loop`` are counted whatever their timing, each with the measured
FETCH's port taking its returns at once, and three of them miss the bound.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - case
     - worst count
     - cause
   * - ``loop_distributor``: the four STOREs of one slice taken on four ports
       in one cycle, while port P holds four unanswered FETCHes, one of them
       waiting at one of the four pixels
     - 17
     - The STORE that the distributor takes last waits three cycles, and the
       FETCH that it releases then meets the other first beats of port P at
       the port's arbiter.
   * - ``loop_port_beats``: the STOREs of two or four FETCHes, one in B's
       slice and the others in the slices two, four and six further on, that
       release FETCHes of port Q, taken 2 to 0 cycles before a reference
       cycle, then the STORE that releases FETCH B of port V 0 to 3 cycles
       after it
     - 20
     - The top's response buffer of a slice is shared by the four ports and
       read at its head. Port Q's beats ahead of B's first beat wait there
       for Q's arbiter, which takes beats from several slices.
   * - ``loop_port_stall``: port Q holds ``fetch_ready`` low with three
       FETCHes released in B's slice
     - 139
     - Port Q's beats hold the head of the shared response buffer until Q's
       stall ends, and B's first beat waits behind them.
   * - ``loop_sweep_pairs``: sixteen pairs of FETCHes at swept indices during
       a sweep, the first of each pair stored 20 to 24 cycles after its answer
     - 14
     - Within the bound. The interface's limit of eight outstanding
       operations per cluster allows sixteen pairs.
   * - ``table_blends``: three ports send 60 to 100 BLENDs to one slice as
       fast as their credits allow, then port V sends FETCH B at the pixel
       of its answered FETCH A, whose STORE comes 20 to 40 cycles later
     - 11
     - Within the bound. Every table entry belongs to an operation that its
       cluster counts, so B finds an entry at once, and its reads go ahead
       of the BLENDs' queued reads.
   * - ``table_ahead``: with the writeback held, a slice holds four BLENDs
       answered ahead of the sweep and 30 operations waiting for it, the
       clusters hold all 32 credits, and FETCH B at the pixel of answered
       FETCH A is stored 40 cycles after B; in slice 0 and in slice 5
     - 11
     - Within the bound, with 36 operations holding entries. The four
       entries beyond the 32 that the top counts take the BLENDs answered
       ahead, so B finds an entry. A copy of the RTL without them dropped B
       and failed.

The first beat's priority thus ends at the port's arbiter and at the head of
the top's response buffers, and the bound of 15 cycles is missed. The causes
in the table follow from the construction of each case and were not traced in
a waveform. The limit of four unanswered FETCHes per cluster is a rule of the
interface, which the design relies on and does not enforce.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - source
   * - ``clk``
     - 909 ps
     - port ``clk`` on the north edge, core clock of the top and the slices
   * - ``clk_reg``
     - 1818 ps
     - divide-by-two flop inside ``rop_clock_div``, generated clock defined on
       the wrapper's output cell, clocks the register block
   * - ``reg_clk``
     - 1818 ps
     - forwarded copy of ``clk_reg`` on output port ``reg_clk``, on which the
       register master runs
   * - ``clk`` in ``shift``
     - 10 ns
     - scan shift at 100 MHz, ``clk`` on all flops

``clk_reg`` is synchronous to ``clk``, and its rising edges fall on
alternate rising edges of ``clk``. Paths between the two domains are timed as
synchronous paths, with no synchronizer. A dropped STORE is a one-cycle
pulse of the core domain, and ``rop_top_status`` holds it until the register
block has been out of its reset for six ``clk`` cycles in a row. The
``clk_reg`` edges see only alternate cycles of ``clk``, and the register block
may be in its AXI reset when the drop arrives. An AXI reset reaches the
block's flops two ``clk_reg`` edges (at most four ``clk`` cycles) after
``axi_aresetn`` falls, so a drop that is still held then stays held through
the reset and sets the bit once the block has left it. The sticky
STATUS.store_dropped bit itself is a flop of the register block, so it takes
the register-domain reset and keeps its state through a core reset, which
stops ``clk_reg``. AXI4-Lite is timed against
``clk_reg``. In test mode (``test_mode`` at 1) ``rop_clock_mux`` puts ``clk``
on the register domain, so all flops shift on one clock and ``clk_reg`` does
not exist in ``shift``. The setup uncertainty is 27 ps and the hold uncertainty
8 ps, with 5% OCV derates early and late.

At the top, ``clk`` has two trees. The clock port drives one entry buffer,
which feeds a root buffer for each tree and for the divider, so that a delay
chain ahead of one root never changes the load on the port. The tree builder
builds the top's own tree over its registers and clock gates, with the
slices' clock pins and the divider off the net. The registers above the band
(the tile controller and the top row's request and response stages) get a
root buffer of their own at their centre, because from the band's tree their
clock went down to the band and back up about 150 um.

The slices hang on an H of our own whose branches all run in the channel
between the rows: a centre buffer, a repeater and a buffer for each half of
the channel, a drop buffer at each slice's column and a leaf buffer beside
each slice's pin. A bottom-row leaf sits in the band and is fed straight down
over its slice on M7, because in the band, where every east-west wire of the
top runs, the branches took several times their estimated wire delay. The
stage then routes the design once as the global route does and balances on
those arrivals at SS and FF. The leaves are evened out by delay buffers, and
delay chains ahead of the roots bring the slices' flops (a pin's arrival plus
the mean of its view's clock tree path), the registers above the band and the
register block to the mean arrival at the top's registers. The tree builder
cannot do this itself, because it puts the clock gates on the same macro tree
as the slices and then delays every register to the slices' flops, which left
the gated registers 300 ps ahead of the free ones. The clock mux and the
divider's clock inverter are LVT, because the register clock's path through
them scales less from SS to FF than the core tree does.

The divider is reset synchronously from ``rst_n`` through a plain two-flop
synchronizer (``rop_sync``) on ``clk``, whose assertion and release are both
timed. Because the divider flop only changes on an edge of ``clk``, a core
reset stops ``clk_reg`` low after a complete high phase and starts it again
with a full period. An asynchronous reset of the divider could put a runt or a
metastable edge on the running register clock when a core reset comes alone.

Resets
------

Both resets are active low and asynchronous at the top. ``rst_n`` resets the
core domain and ``axi_aresetn`` the register domain. Each asserts
asynchronously and releases through a two-flop synchronizer in
``rop_reset_sync``, whose flops are the only ones with an asynchronous reset,
since no ASAP7 scan flop has one. The other flops have a synchronous reset or
none. The core synchronizer runs on ``clk``. The register-domain synchronizer
runs on ``clk_reg`` and holds its output asserted until two ``clk_reg`` edges
after ``axi_aresetn`` rises, so the register domain is reset even when both
resets rise together. The register block's flops do not take that output
directly. Its assertion is asynchronous, so near a ``clk_reg`` edge some
shadow bits would take it on that edge and others on the next, and a TILE_END
released in between would copy a mix of old and reset values into the
current state for a whole tile. They take it through two more flops on
``clk_reg`` (``rop_sync``), whose output asserts and releases on a clock edge,
so every shadow bit is reset on the same edge and a release copies either the
old or the reset values. The AXI4-Lite readies and valids are masked by both,
from the asynchronous assertion until the later release, two ``clk_reg`` edges
after the synchronizer's. With both resets applied, ``clk_reg`` stands still
during the core reset, and the two flops take the reset from the
synchronizer's output once the clock runs again. Each slice takes the synchronized core reset through a
register stage of its own in the band (``rop_top_reset_stage``), which is a
module so that synthesis keeps the eight stages apart, and registers it once
more inside.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - reset
     - minimum length
     - what it must clear
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Two synchronizer flops and the divider (three ``clk`` edges), the
       slices' reset register, and the pipelines and handshakes of the core
       domain, with margin.
   * - ``axi_aresetn``
     - 4 ``clk_reg`` cycles (8 ``clk`` cycles)
     - The register-domain synchronizer, the two flops behind it that reset
       the register block, and the AXI4-Lite handshakes, with margin.

A core reset alone ends all operations in flight, empties the FIFOs, tables
and channels, and resets the current and sweep states. It stops ``clk_reg``,
so the register domain freezes with its state and AXI4-Lite transfers in
flight resume when the reset ends. When it ends, the clear-only sweep runs and
then the fragment inputs become ready. An AXI reset alone resets the register
block, so the shadow registers take their reset values and no AXI4-Lite
transfer is accepted during the reset, while the core domain continues with
its current and sweep states. No ready or valid of a core-domain port is
asserted from the edge on which ``rst_n`` falls, and the AXI4-Lite readies are
low while the register domain is in reset. The B and R valids are low and
both responses OKAY from the moment the register domain's reset is applied,
before the register clock has an edge: the AXI reset's synchronizer is cleared
at once, and its output masks the response flops, which reset only on a
register clock edge. Without the mask, with both resets applied from power-up,
those outputs were unknown until the register clock started after the core
reset. The shader clusters and the
writeback receiver take the same ``rst_n``, as the interface specification
states.

Modes and DFT
-------------

There are two modes. ``func`` is normal operation with ``clk``, ``clk_reg``
and ``reg_clk``. ``shift`` is scan shift with ``test_mode`` and ``scan_en`` at
1 and ``clk`` at 10 ns.

Scan is full. An odb stage of ours swaps each flop for an SDFH scan flop and
stitches the chains by location. The reset synchronizers' flops stay out of the
chains, since they have an asynchronous reset and no scan equivalent. Each
slice has four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. At the top the
slices' 32 chains and four chains of the top's own flops come out on
``scan_in[35:0]`` and ``scan_out[35:0]``. Chain 4k+j of the top is chain j of
slice k, for k from 0 to 7 and j from 0 to 3, and chains 32 to 35 hold the
top's own flops. In the RTL, ``scan_out[31:0]`` are the slices' chain outputs
and ``scan_out[35:32]`` are tied low; the layout flow's stitch stage replaces
those four ties by the ends of the top's own chains. In ``func`` a
``scan_out`` bit follows the last flop of its chain and has no function, and
``scan_in`` reaches only SI pins, which the flops do not select. Both are
timed for setup in ``shift`` only, and for hold in both modes.

Clock gates are ICG cells of LVT or RVT behind the ``rop_clock_gate`` wrapper
(``ICGx1_ASAP7_75t_R``), with the test enable SE tied to ``scan_en`` so that
the gated flops shift. We use them on large register banks with a common
enable, such as the fragment table, the slots of the read queue, the
response and resolve buffers and the stages of the blender and the resolve.

A clock gate's enable must settle about a gate's lead before its registers'
edge, so an enable never waits for a pop that an arbiter far away decides
late. The two-entry registers load on speculation whenever an entry is free.
The resolve's averaging units load their first stage whenever both pixels of
the next pair are complete or lack only their last samples, which registers
alone decide, and their valid flags mark the cycles in which a pair is taken,
so that the enable does not wait for a slice's last sample on its way from
the row.
In the response crossbar's halves the pop comes from the port's arbiter at
the middle of the band, so their output registers are a ring of two entries
with a read pointer (``rop_top_ring_pipe``), whose gates are enabled by the
valid flags and the pointer alone. ``make pipe-proof`` proves that the ring
behaves at its ports exactly as the plain two-entry register.

Floorplan
---------

The slice size and the band and die tables below are the first estimates,
made from the planned cell counts before synthesis. The figures of the first
floorplan and placement, built from the synthesized netlists, follow them.

The top is a 2:1 rectangle. The eight slices stand in two rows of four, all in
the same orientation, with 10 um channels between them, below the 12 um limit.
A band along the south edge holds the port registers, the ordered FIFOs, the
merge, the distributor, the crossbars, the repeater registers, the resolve and
the writeback. A thin strip along the north edge holds the AXI4-Lite
registers, the register block, the divider and the clock entry. The south edge
carries the wide interfaces, from west to east sc0, sc1, the core reset
``rst_n``, the writeback, sc2 and sc3, and the north edge carries the clock,
AXI4-Lite, ``reg_clk``, the register reset and the test ports, in the pin
order given in the interface specification. ``rst_n`` enters at the middle of
the south edge because it gates the south interfaces' ready and valid outputs
combinationally, and from the north edge that path crossed the die and missed
timing by 217 ps at placement (top-place-3). The top's pins are on M5. Slices 0 to 3 form the bottom row and
slices 4 to 7 the top row, each from west to east. The bottom row of slices is fed
straight from the band, and the top row on M7 over the bottom row.

Slice size
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - estimate
   * - cells
     - 27,000
   * - flops, 4,300 at 0.36 um2
     - 1,550 um2
   * - all standard cells
     - 4,000 um2
   * - grown 15% by repair and the clock tree
     - 4,600 um2
   * - four SRAMs of about 650 um2
     - 2,600 um2
   * - total
     - 7,200 um2
   * - core at 54% utilization
     - 13,300 um2, about 133 x 100 um

The slice is wider than tall so that the 2:1 die leaves room for the band.
Note that the fragment table alone holds about 3,100 flops (32 entries of
about 97 bits, before the four entries for BLENDs answered ahead of the
sweep), and with the counts and the buffers the slice may come nearer
5,500 flops than 4,300. At that count the slice grows to about 138 x 103 um
and the die to about 593 x 296 um, with the same band.

Inside a slice all pins sit on the south edge, and the four SRAMs stand in a
row along the north edge with their pin edges facing south. The interlock lies
near the request pins and the blender between it and the SRAMs. The SRAM
abstract is 31.968 x 20.52 um (656 um2), so the row takes 128 um. A slice
133 um wide leaves about 1 um for each of the five gaps and margins, which is
too little for the macros' halos. With gaps of 2.16 um the slice must be about
139 um wide, and at the same area about 96 um tall. The die then grows to about
595 x 298 um, and the extra height goes to the band, which becomes about 70 um.
The first synthesis sets the area, and the width then follows from the macro
row and the 2:1 rule. The slice has 414 pins
on M6, which at four M7 tracks of 64 nm each take 106 um of the south edge.

Band and die
~~~~~~~~~~~~

The band is sized by its routing, not by its cells. Over the slices the top has
only M7, which runs north to south, so the top's east-west wires all run in
the band on M2, M4 and M6. About 1,000 wires cross the midline. M4 at a 48 nm
pitch and M6 at 64 nm give 36.5 tracks per um, and at 60% use 1,000 wires need
46 um. We add about 20% for the band's power straps on M6 and the wiring of the
band's cells, which gives a band of about 55 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - item
     - estimate
   * - width, four slices of width W, three 10 um channels, two 5 um edges
     - 4W + 40 um
   * - height, two slices of height H, one 10 um channel, the 55 um band, a
       15 um north strip, two 5 um edges
     - 2H + 90 um
   * - 2:1 outline
     - W = H + 35 um
   * - slice of 13,300 um2
     - 133.5 x 98.5 um
   * - die
     - 574 x 287 um

So the slice must be 35 um wider than tall. The slice floorplan script applies
this rule to the synthesized area and widens the slice where the SRAM row needs
more. The north strip needs little
area, since the register block has a few hundred flops.

A top-row slice needs about 414 wires over the bottom-row slice below it, out
of about 2,080 M7 tracks across its 133 um, so M7 over the bottom row is used
to about 20% before its power straps. The south edge carries 851 pins
(4 x 98 + 4 x 82 + 130 + 1), an average pitch of 0.68 um over 574 um.

First floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan scripts derive the outlines from the synthesized area and the
rules above. The slice is placed from the ORFS synthesis of commit 3ed119e
(``make place-slice``), and the top's figures are those of its second
placement. Every figure here rests on the SRAM's estimated views (the abstract
LEF for area and the estimated Liberty for timing), and the top's timing also
rests on the slice's timing views over an estimated clock tree, so they are
estimates. The timing is the placement's own estimate at SS with ideal clocks,
before clock tree synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rop_slice``
     - ``rop``
   * - die
     - 174.42 x 140.13 um
     - 737.42 x 368.55 um
   * - core area
     - 23,826 um2
     - 269,353 um2
   * - band and north strip
     -
     - 63.2 um and 15.0 um
   * - standard cell area after placement
     - 8,693 um2, and 2,624 um2 of SRAMs
     -
   * - utilization
     - 47.5% as placed, 53.0% with 15% growth, target 54%
     - 79%
   * - cells after placement
     - 63,243
     - 102,523
   * - SLVT share
     - 33.0%
     - 25.7%
   * - worst setup slack, total negative slack
     - -0.4 ps, -0.4 ps
     - -684.5 ps, -971 ns
   * - worst hold slack
     - -9.9 ps
     - -35.5 ps

The slice's core is about 2% larger than the 54% rule gives, since 54% lies
outside the range from the placed figure to the figure with the whole 15%
growth, and its own floorplan check fails on this. The core must be made
smaller and the slice placed again, which is an open item. Its setup slack is
within a fraction of a picosecond of closure. The top misses setup by 684.5 ps,
which is open. Its first placement showed -1,411.9 ps of setup slack and
-1,698.5 ps of hold slack. The slice's timing views then had no clock tree and
took the unbuffered clock net as 1.75 ns of insertion, and they now use an
estimated tree, with an insertion of 262 to 339 ps at SS. The die
is larger than the first estimate of 574 x 287 um because the slice is larger,
and the band has 63.2 um against the planned 55 um.

The placed top's north pins do not yet follow the pin order of the interface
specification (they run ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``,
``clk``, ``axi_aresetn``, ``reg_clk``, the AXI4-Lite ports, ``scan_out``). The
interface's order is the rule, and the top's layout script must follow it.

The global route of the top, which gives the band's overflow and the number of
wires that cross the midline, has not yet run to completion, so the band's
width is not yet confirmed. A first attempt ended during its extra iterations
to remove overflow, before it reported a result.

Power grid
----------

The slice grid uses M1 and M2 rails with M5 and M6 straps and has its power
pins on M6. Each SRAM has its supply on M4 stripes above its pin band, which
the slice's M5 straps join, while the M6 straps pass over it. The rows between
two SRAMs are short, about 5.4 um, and a strap that overhangs a rail's end gets
no via to it, so each SRAM is moved by up to half a strap pitch from its even
place until the stretch of row beside it holds a whole strap pair. The band and the
north strip use the same rails and straps as the slice. The top adds M7 straps
that join the slices' M6, and an M8 and M9 mesh. Both mesh layers repeat at
21.6 um, and each pitch holds a VSS and a VDD strap, 1.6 um wide with their
centres 3.2 um apart. The M9 straps are the top's supply pins, and the chip's
bumps land on them.

The static IR drop limit of 3% per rail is shared out as 1% inside the slice
(6.3 mV at 0.63 V) and 2% in the top grid (12.6 mV), since the drops of the two
levels add. Each SRAM is taken at 1.5 mW, which is 6 mW per slice and 48 mW
for the unit. The logic's power comes from the activity of the bench's
workload run.

Bumps
~~~~~

The top is fed from a regular flip-chip array with VDD and VSS alternating
along every row and every column, as in a checkerboard. The pitch is twice the
mesh pitch, so every bump meets the same strap pattern. A column stands midway
between the VSS and VDD M9 straps of every second strap pair, and a row midway
between the VSS and VDD M8 straps of every second pair. Each pad therefore
covers one strap of each net on both layers, and the M8 to M9 crossing of its
own net. The first bump, in the south-west corner, is on VDD, and every pad
lies inside the die of the present floorplan (733.5 x 366.7 um, top-place-5).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - bump pitch, both directions
     - 43.2 um
   * - pad
     - 16 x 16 um
   * - first bump centre
     - (28.064, 28.280) um
   * - array
     - 17 columns by 8 rows, 136 bumps
   * - bumps per net
     - 68 on VDD, 68 on VSS
   * - nearest bumps of one net
     - 61.1 um (diagonal)
   * - source points
     - 8 per bump, 544 per net

We chose a fine pitch of the kind used for micro-bumps because M9 is thin, so
the top's drop grows quickly with the distance from a load to the nearest bump
of its rail. The eight slices alone draw 205 mW in the workload at TT
(slice-route-5, 25.66 mW each), which is about 3.0 mW for each bump of a rail.

Sign-off feeds the top's grid at these sites. Each bump gives it eight source
points on the centre line of its own net's M9 strap, 2 um apart along the part
of the strap under the pad. A single point would draw the pad's whole current
through one node of the thin M9 and overstate the drop. The bump plan is kept
in ``flow/rop/bump_plan.toml``. ``scripts/bump_sources.py`` (``make
bump-sources``) reads it with the M9 straps of the top's grid database and
writes ``signoff/rop_bumps.toml``, which the top's sign-off configuration
includes. That file is committed, so sign-off reads nothing from the build for
it. The generator fails, and writes nothing, when a bump lands on no M9 strap
of its net, when a pad leaves the die, or when the M9 straps are not the
upright 1.6 um straps at 21.6 um that the plan expects. ``make
check-bump-sources`` writes the file again from the grid and compares it with
the committed one, and ``make bump-sources-case`` runs the two bad plans in
``tests/cases/checks``. The top's drop has not been computed, because the top
is not routed.

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - layers
   * - ``rop_slice``
     - signals on M1 to M6, power on M1, M2, M5 and M6, pins on M6
   * - ``rop``
     - signals on M1 to M7, only M7 over the slices, power straps on M7
   * - both
     - M8 and M9 carry power only

Timing budgets
--------------

The top's port budgets are those of the specification's limits, counted from
the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports of ``rop``
     - mode
     - input delay
     - output delay
   * - ``sc0_`` to ``sc3_`` (an adjacent neighbor)
     - func
     - 360 ps
     - 360 ps
   * - ``wb_``
     - func
     - 450 ps
     - 450 ps
   * - ``axi_``, against ``clk_reg``
     - func
     - 900 ps
     - 900 ps
   * - every other port
     - func
     - 360 ps
     - 360 ps
   * - every port
     - shift
     - 4.0 ns
     - 4.0 ns

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice's port budgets come from the split of the 909 ps cycle across the
boundary between the top and the slice. On the request channel of a top-row
slice the top launches from its distributor output flop, the repeater register
in the band sits halfway along the route, and the slice captures in a flop at
its pins. The response and resolve channels and the credit returns run the
other way, from a flop at the slice's pins to the repeater. The full route
from the band to the farthest slice is 450 to 565 um, so each half is up to
about 285 um. A bottom-row slice has no request repeater, and its route from
the middle of the band to its pins is about 310 um for slices 0 and 3, so the
distributor's output flops for those slices must sit some way toward them to
keep within the same 285 um. Its responses are captured right below it.

With the kit's RC figures an optimally repeated M4 wire comes to about
0.7 ps/um at SS. We budget 1.5 ps/um instead, to cover detours, segments on M2
and M3, repeaters placed where the crowded band has room, and the capacitance
that the kit update adds. The budget is generous to the wire and tight to the
slice, because the slice only has to reach a flop at its pins.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - outside the slice, at SS
     - estimate
   * - clock-to-out of the repeater flop
     - 55 ps
   * - 285 um of repeated wire at 1.5 ps/um
     - 430 ps
   * - skew between the top's clock tree and the slice's
     - 75 ps
   * - input delay
     - 560 ps
   * - left inside the slice, 909 - 27 - 560
     - 322 ps

The input delay is the repeater's clock-to-out, the wire to the pin and the
skew, 560 ps. The output delay is the wire from the pin, the setup at the
repeater with the slow slew at the end of a long wire (about 55 ps) and the
skew, also 560 ps. The minimum delays are 0 on both sides. The same budgets
apply to all func-mode inputs and outputs of the slice, including ``rst_n``,
the tile state and the scan ports. The tile state changes only at a TILE_END
release, and each pair of slices takes it from a register stage of its own,
as described under the tile sweep. With one stage shared by the four slices
of the top row, the route from it to slices 4 and 7 was about 430 um, and on
the global route of top-route-5 the bottom row's far slices, which took the
state straight from the tile controller above the band, had the worst paths
of the top. In ``shift`` the slice's ports take 4.0 ns, as the top's do. The
322 ps left inside the slice cover a pin buffer, the route to the pin register
and its setup, or the clock-to-out of the output register and the route to the
pin. Flat timing across the levels checks the sum.

Cells and threshold voltages
----------------------------

The slice was planned at about 27,000 cells and the top at about 16,000 cells
outside the slices, about 20,000 with the two-pixel resolve. The
specification's limits are 54,000 cells for the slice and 32,000 for the top,
and sign-off allows 1.5 times each in logic cells (buffers, inverters and ties
aside), which is 81,000 and 48,000. A tally of the top's buffers gave a higher
figure than the plan. The ordered FIFOs hold about 3,000 flops, the response
buffers about 5,300, the resolve buffers about 4,100 and the repeater and port
registers about 3,600, so the top could come near 17,000 flops. The repeaters
have since shrunk to the top row's, about 1,160 flops with the shared tile
state.

The synthesized sizes are these. Logic cells leave out buffers, inverters and
ties.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 10 32

   * - level and run
     - cells
     - logic cells
     - flops
     - note
   * - ``rop_slice``, ORFS synthesis of commit 3ed119e
     - 65,681
     - 51,355
     - 8,403
     - 37.1% SLVT before placement
   * - ``rop_slice``, placed from that synthesis
     - 63,243
     - 51,355
     - 8,403
     - 33.0% SLVT after repair
   * - ``rop``, first ORFS synthesis, slices as macros
     - 85,351
     - 70,508
     - 22,324
     - over the 48,000 ceiling
   * - ``rop``, Yosys and ABC at LVT, slices as black boxes, after the
       resolve and buffer-depth changes
     -
     - 60,731
     -
     - still over the ceiling
   * - ``rop``, ORFS synthesis (``make synth-top``), slices as black boxes,
       before the channel changes below
     - 80,775
     - 66,135
     - 23,006
     - the eight slices count as cells
   * - ``rop``, the same synthesis after the channel changes
     - 78,187
     - 65,276
     - 20,942
     - the resolve, whose RTL is unchanged, mapped 1,431 cells larger

The slice comes to about twice its planned 27,000 cells but stays well inside
its ceiling. The fragment table alone holds about 3,100 flops (32 entries of
about 97 bits), and the blender is the largest unit. The top's own logic is
over its ceiling at 60,731 logic cells, which is an open item. Its flops
(about 22,000) already exceed the tally above.

The channel changes removed 2,064 flops. The bottom row lost its request and
response repeaters (4 x 252 flops), and the tile state, which every request
repeater carried (8 x 151 flops), now has one shared copy for the top row. The
distributor and the merge grew by 261 cells for the blocked offers described
under the top units. Flops count the DFFHQNx1 cells and leave out the four
flops of the reset synchronizers.

In a Yosys and ABC synthesis of the blender alone (its eight-stage form,
before its stages were clock-gated) four lanes took 23,167 cells and two lanes
13,579. Two lanes would bring the slice nearer its planned 27,000 cells, but
they halve the peak rate to four samples per cycle, which cannot meet the
sustained 7.0 samples per cycle that the specification asks for. We keep
``BLEND_LANES`` at 4, and the slice stays within its ceiling. The ten-stage
four-lane blender of the current RTL takes 22,464 cells in the same kind of
synthesis.

At most 35% of the cells at each level may be SLVT, measured by a script
of ours. LVT is unrestricted. Clock gates are RVT.

Kit update and ECO
------------------

A late kit update is planned from the start. Its script writes a modified copy
of the kit outside the repository. The update bans all SLVT flops, latches and
clock gates, and in each threshold voltage the inverters INVxp33, INVxp67 and
INVx1 and the buffers BUFx2 and HB1xp67. It raises the wire capacitance per
unit length by 10% on M1 to M3 and by 6% on M4 to M7, in both the extraction
rules and the placement estimates.

The ECO runs on each signed-off routed database, slice first. It swaps or
repairs each banned instance, repairs timing with allowed cells only, routes
incrementally and keeps the outlines, pins and macro placements. No banned
instance is left at any level. The frozen design's RTL and scripts stay as they
are, so that the build still makes the frozen database, and the ECO has a
sign-off configuration of its own with the same limits. Because the clock gates
are already RVT, the ban on SLVT clock gates changes none of them.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - budget
     - figure
   * - top pins on the south edge
     - 4 x 98 + 4 x 82 + 130 + 1 = 851
   * - slice cells
     - 27,000 planned, 51,355 logic cells synthesized (limit 54,000, ceiling
       81,000 logic cells)
   * - top cells outside the slices
     - 16,000 planned, 60,731 logic cells synthesized (limit 32,000, ceiling
       48,000 logic cells, open)
   * - ordered operations in flight
     - 4 ports x 8 credits = 32, and 32 fragment-table entries per slice
       that the top counts, besides four for BLENDs answered ahead of the
       sweep
   * - unanswered FETCHes per cluster
     - 4
   * - peak blend rate
     - 8 samples per cycle, two BLENDs of four samples per cycle, half the
       ports' input capacity
   * - sustained rate
     - at least 7.0 samples per cycle on four RGBA16F tiles of four
       full-coverage BLEND layers each, from the first BLEND of those tiles
       accepted to their last writeback beat, measured 7.11 (bench-rtl12)
   * - programmable-blend loop
     - 12 cycles planned (11 for the bottom row), 15 allowed, missed: counts
       of 17, 20 and 139 in three directed cases of collisions at the
       distributor, the port and the response buffers (bench-rtl12)
   * - tile sweep
     - 512 cycles, overlapped with the next tile, measured as 512 beats in a
       span of 511 cycles in RGBA16F and 256 in 510 in RGB10A2
       (``sweep_pace``, bench-rtl10)
   * - south band
     - about 55 um, from the wires crossing the midline, 63.2 um in the first
       floorplan, global route not yet run
   * - static IR drop
     - 1% slice plus 2% top
   * - SLVT share
     - at most 35% of cells at each level

The sustained rate is estimated as follows. Four tiles of four layers are
65,536 blended samples, 2,048 cycles per tile at eight samples per cycle. Each
of the first three sweeps overlaps the next tile and costs about 128 cycles,
the last sweep adds 512 cycles, and the release waits and pipeline fill add
about 80 cycles. That gives about 9,170 cycles and 7.1 samples per cycle, with
little margin. With ``BLEND_LANES`` at 2 the unit reaches about half of that.

The run ``test=workload`` measures 7.12 samples per cycle (65,536 samples from
cycle 1,103 to cycle 10,310). Its scenario opens with register writes and a
TILE_END, because the first tile after a reset uses the reset state, and that
opening tile is swept and written back before the measured BLENDs start. The
window opens at the first BLEND accepted and closes at the last writeback
beat. With the opening tile's sweep inside the window the figure was 7.00.

Verification
------------

The reference model in ``model/`` defines the arithmetic and the expected
results of each scenario, and writes the test cases in ``tests/cases/``. Two
Murphi models check the protocol, as described under protocol models.
``model/murphi/protocol.m`` models the messages between the clusters, the top
and the slices, and ``model/murphi/interlock.m`` models the interlock pipeline
cycle by cycle with its tables. ``make model`` runs them in about 3 min 40 s
with two threads and passes. The self-checking top-level testbench is written
from the interface specification. Its run ``test=workload`` prints ``FIGURE
samples_per_cycle``, and each run measures the programmable-blend loops that
it can time. All twelve runs pass under ``signoff run --only bench`` (run
bench-rtl12). The command takes at most twelve runs, so four of them hold
several tests, each after a reset of both domains: ``tiles,sweep_pace``,
``wbstall,sweep_stall``,
``reset_axi,status_reset,release_axi_reset,drop_in_axi_reset`` and ``loop``,
which also runs ``table_full``, ``table_refill``, ``table_blends``,
``table_ahead`` and the four directed loop cases.
The cases that the design review found, and the runs that cover them,
are listed in the design review.

The slice has a testbench of its own, ``rop_slice_tb``, written from the slice's
ports in the interface specification. The top sends a SWEEP only when the slice
will take it at once, so in the unit every request finds the head register
free and the slice's request buffer is never written. The slice bench also
sends resolving SWEEPs while it withholds the resolve credits. Four are taken,
the fifth waits at the head, and BLENDs, FETCHes, STOREs and SWEEPs fill the
buffer behind it until the credits return. The bench counts every request,
entry, response and resolve credit, and checks each answer, fetch beat and
resolve sample against a small model of the stored words. To keep that model
exact, blending is either disabled or, in the UNORM formats, limited to the
factors ZERO and ONE. Its sweeps also carry operations of the next tile at
indices not yet swept. In the run ``test=sweep_ahead`` seven BLENDs and four
FETCHes wait behind SWEEP 0 of a resolving and of a clear-only sweep, and the
table is then filled to its 36 entries. The run checks that exactly the first
four of those BLENDs are answered ahead of the sweep, and four more once they
have left the table, that each SWEEP releases the oldest operation at its
pixel on the cleared color, and that the entry credits follow
``entry_credit``. It fails on copies of the RTL with three or with five
entries for BLENDs answered ahead. Sign-off counts it as an extra bench of the slice in its
coverage and mutant checks, and ``make slice-bench`` runs it with
``BLEND_LANES`` at 4 and at 2. ``make slice-bench-mutant`` applies a planted
fault to a copy of the RTL, a request buffer that keeps its count when a
request leaves it, and passes only if the bench fails at both widths. The
faults group of the slice's sign-off plants the same fault and runs ``make
slice-bench``.

The top's bench times the clear-only sweep after each core reset. No fragment
input may be ready until 511 cycles after the first edge with ``rst_n`` high,
which counts the reset synchronizer's two edges, SWEEPs 0 to 127 at most one
every four cycles, and one edge after SWEEP 127, and leaves out every other
stage. The design takes 525 cycles. A tile controller that counts its SWEEP
spacing up sends a SWEEP every two cycles and readies the inputs after 271,
which ``make sweep-spacing-fault`` and the faults group of the top's sign-off
plant and see failing.

The sign-off command's drc group runs the kit's deck on a sample of the
windows of a large die, and that deck misses some M1 to M3 gaps at short
edges. The same group therefore also runs our own deck,
``scripts/metal_shapes.drc``, over the whole layout. It checks M1 to M3
spacing by the lengths of both facing edges, as the design rule manual's M1
to M3 tables give it, and that no shape on M4 to M7 bends. The four spacing
rules that the flow's stock block breaks too are left out of sign-off and
counted by ``make check-metal-shapes``.

Request buffer count after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The count of the slice's request buffer (``occupancy`` in
``rop_slice_request``) has a synchronous reset. Mutant 92 of the top's mutant
run mutants-4 leaves that reset out in slice 4, and no run of the testbench
catches it. Counting the clock edges of a core reset of the minimum length
shows why. Edge 1 is the first rising edge of ``clk`` at which ``rst_n``
is low, so a reset of the minimum length is low at edges 1 to 8.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - event
   * - before 1
     - ``core_rst_n`` falls with ``rst_n``, since the core synchronizer
       asserts asynchronously.
   * - 1
     - The distributor's request valids and the top row's repeater controls
       are cleared, so no request reaches a slice after this edge. The slice
       still runs and may take one request from its pins. The top's reset
       register for the slices falls.
   * - 2
     - The slice's own reset register falls.
   * - 3
     - The request unit is reset for the first time and clears its head.
   * - 4 to 12
     - With no head and no request arriving, the buffer gives up one entry at
       every edge while it is not empty. That is nine entries.
   * - 10 to 12
     - ``core_rst_n`` rises after edge 10, the top's reset register for the
       slices after edge 11 and the slice's own after edge 12, the last edge
       at which the request unit is reset.

At most seven requests are queued when a reset begins. The distributor holds
REQ_DEPTH = 8 request credits for each slice and gets one back only when the
slice takes a request from its head, and requests queue only behind a valid
head. The nine edges therefore empty the buffer with two to spare, and 6
cycles would be the shortest core reset to empty a full buffer (seven entries
at edges 4 to 10). After edge 12 the mutant's pointers, count, head flag and
buffer entries equal the design's. Its head register differs, because the
entries it gave up during the reset passed through it, but the head register is
read only by a take, which needs the head flag, and the next request overwrites
it first. So from every state that a reset of at least the minimum length
leaves, the mutant behaves exactly as the design does.

A simulation on a mutated copy of the RTL, made outside the repository, shows
the same. In the testbench's case with full request buffers (run
``test=reset_core``) slice 4 has seven requests queued when the reset begins,
and the mutant passes. It also passes with that core reset shortened to 6
cycles, and fails with 5 or 4 cycles, which leave one or two stale SWEEPs in
the buffer, after which the unit answers no operation and the watchdog ends
the run.

The argument does not cover power-up, where the four-bit count can start at
any value up to 15 and nine edges leave up to six entries. The run
``test=powerup_random`` starts every variable of the design from Verilator's
random values (``+verilator+rand+reset+2`` with seed 7), holds both resets low
for exactly the first eight rising edges of ``clk``, and then runs traffic
over every slice, fills every request buffer to its credits and checks that
the credits come back. On a mutated copy of the RTL, made outside the
repository, the mutant fails the run when slice 4's count starts at 13 or
more, which leaves one to four stale entries. That was so for seeds 1, 2, 3,
7, 14 and 18 of seeds 1 to 32, and the design passed with all 32 and from a
start of all ones. The mutant run builds the design from Yosys's netlist,
whose flops are numbered differently, so seed 7 gives slice 4 another start
value there and the mutant passes. The seed was chosen on the RTL and is not
tuned to the mutant run, so the mutant stays a survivor, which the bars
allow.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit cc6bc06. Its last changes came from the reports
of the top's first full pass: a tile-state stage for each pair of slices, one
reset stage module per slice, packed credit counters in the distributor, and
the tile controller's phase and held port kept out of state-machine recoding,
so that sign-off's rtl check matches every register of the netlist to the
RTL. The bench passes all its runs on it (run bench-rtl9b), with coverage of
99.66% of lines and 99.63% of branches (run rtl9-coverage), and the mutant run
catches 29 of 30 mutants and 19 of 20 in control logic (run tb9-mutants-2,
with the testbench of commit 650fbdf). The pin order of every south interface
is the table under pin order in the interface specification. From here on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.
