Dessau-SINR specification
=========================

Dessau-SINR predicts the SINR of each layer of a candidate multi-user group
on each of 16 subbands. A group has up to eight co-scheduled layers. For each
layer the block takes the user's reconstructed channel vector and the group's
tentative precoders, all 32-port complex vectors, forms the inner products of
the channel with each precoder and with itself, and turns the resulting
signal, leakage and channel-norm powers into an SINR in dB. The block runs on
one clock at 1474.56 MHz, twelve times the 122.88 MHz sample rate, in ASAP7.

The top level (``sinr_top``) holds the two stream ports, the packet decoder,
a write bus to 24 SRAMs, a read sequencer with one feeder per tile, the
post-processor and the reset tree. Eight identical tiles (``sinr_tile``,
hardened once and placed eight times) do the products, each for two
subbands. Everything seen at the ports, including the packet formats and the
outcome of each ordering case, is given in the interface document.

What the block computes
-----------------------

Take layer l of a group with L layers, served to user u_l with reported CQI
c_l and outer-loop offset o_l. On subband s, let h be the channel vector of
u_l and w_0 to w_(L-1) the group's precoders. The block computes::

   signal  = |h^H w_l|^2
   leakage = sum over j != l of |h^H w_j|^2
   noise   = ||h||^2 / SNR(c_l)
   SINR    = 10 log10(signal / (leakage + noise)) + o_l,  clamped to -10 .. +40 dB

SNR(c) is the linear value of entry c of the CQI table. The noise term
assumes that the reported CQI was measured with a unit-norm precoder matched
to the channel. Such a precoder sees a received power of ||h||^2, and the
noise power is therefore ||h||^2 divided by the SNR of the CQI. The offset
lets the scheduler's outer loop correct each layer's estimate.

Each step is done in fixed point, bit-exact against the Python model, as
given in section Arithmetic.

Throughput
----------

Each tile takes two subbands. For each of its subbands and each layer it
forms L+1 inner products (one with each precoder, then the norm), and each
product takes CHUNKS = 32 / K cycles, one chunk of K elements a cycle. A group
therefore takes 2 x L x (L+1) x CHUNKS cycles in all tiles at once, which is
1,152 cycles at L = 8 and K = 4. Groups follow each other with no idle cycle.
The steady-state goal is 144 cycles per chunk of a product at L = 8, that is
1,152 cycles a group at K = 4. The workload testbench run prints
``FIGURE group_cycles N`` and ``FIGURE group_chunks C``, and N / C must not
exceed 144.

A PRECODER packet of L layers is 1 + 64 L beats, a header and 512 payload
beats at L = 8. It is taken
at one beat a cycle into the bank that the current group does not use, which
hides the load behind the computation. For small groups the ingest port is
the limit instead, because the PRECODER and GROUP packets take longer than the
computation:

.. list-table::
   :header-rows: 1
   :widths: 15 30 30 25

   * - L
     - Cycles a group (K = 4)
     - Ingest beats a group
     - Limited by
   * - 1
     - 32
     - 66
     - ingest
   * - 2
     - 96
     - 130
     - ingest
   * - 3
     - 192
     - 194
     - ingest
   * - 4
     - 320
     - 258
     - tiles
   * - 8
     - 1,152
     - 514
     - tiles

Lanes
-----

K is the number of complex lanes in a tile. It sets the size of the tile,
whose multipliers scale with K, and it is the parameter ``LANES`` in the
package ``sinr_pkg``. The design uses K = 4, and the RTL also supports K = 2,
which removes about a third of the tile.

K is part of the bit-exact result. Because the accumulator saturates after
each chunk, the point where the partial sums reach the rail depends on how the
elements are grouped. With h of -1-1j on all elements and w of -1-1j on
elements 0 to 5, nearly +1+1j on elements 6 and 7 and zero elsewhere, the
power is 2^30 at K = 4 but 2^28 at K = 2. For this reason K is defined on one
line of ``sinr_pkg``. The model and the vector generator read it from that
line, the generator writes it to ``tests/cases/lanes.hex``, and the testbench
stops when that value differs from ``sinr_pkg::LANES``.

Chunk c of an inner product holds elements cK to cK+K-1. A channel SRAM word
holds four elements and a precoder word eight. At K = 4 and K = 2 each chunk
lies inside one word of each SRAM:

.. list-table::
   :header-rows: 1
   :widths: 10 12 39 39

   * - K
     - CHUNKS
     - Channel SRAM word and lanes
     - Precoder SRAM word and lanes
   * - 4
     - 8
     - Word c, all four elements
     - Word c / 2, half c mod 2
   * - 2
     - 16
     - Word c / 2, half c mod 2
     - Word c / 4, quarter c mod 4

K = 3 is not supported because its chunks would straddle SRAM words (chunk 1
holds elements 3 to 5, which sit in channel words 0 and 1). The feeder would
need two reads of a single-port SRAM in one cycle or a held copy of the vector.
An elaboration-time check rejects any value other than 2 and 4.

Arithmetic
----------

A complex element has I and Q as signed 16-bit Q1.15 values, packed with I in
bits [15:0] and Q in bits [31:16]. All shifts below are arithmetic, and all
divisions are floors (towards minus infinity).

Inner products and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile forms conj(h) . w, where w is a precoder or h itself. For each element::

   re = hI * wI + hQ * wQ
   im = hI * wQ - hQ * wI

Each product is exact with 30 fractional bits. The lane sum S adds the K
elements of a chunk exactly, re and im separately, still with 30 fractional
bits (35 bits at K = 4). It is truncated to T = S >>> 6, with 24 fractional
bits.

The accumulator registers ``acc_re`` and ``acc_im`` in module ``accumulator``
are 28-bit signed Q4.24 values. In each cycle with ``op_valid`` high::

   acc_next = sat28(op_first ? T : acc + T)

and the registers hold when ``op_valid`` is low. ``sat28`` clamps
symmetrically to the range -(2^27 - 1) to +(2^27 - 1). The first chunk is
saturated too. At K = 4 a first chunk of four elements -1-1j against -1-1j
gives re = 4 x (1 + 1) = +8.0, which is exactly 2^27, and it is stored as
2^27 - 1. Loading it unsaturated would wrap to -2^27.

Rounding and power
~~~~~~~~~~~~~~~~~~

After the last chunk (``op_last``) re and im are each rounded half-up to 16
bits::

   R = (acc + 2^11) >>> 12,  and R = 32767 if R > 32767

R is a signed Q4.12 value. An accumulator at or above 2^27 - 2^11 would round
to +32768 and is saturated to 32767. The symmetric clamp keeps R at -32768 or
above. In the +8.0 example each chunk adds +8.0, the accumulator stays at
2^27 - 1, and R = 32767.

The power of a product is P = R_re^2 + R_im^2, unsigned 32 bits, at most 2^31.
P is ``|x|^2 x 2^24`` for an inner product x, and this scale is called P units.

Per-layer sums
~~~~~~~~~~~~~~

For each subband and layer a tile keeps:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Sum
     - Width
     - Contents
   * - signal
     - 32
     - P of the product with the layer's own precoder (kind SIGNAL).
   * - leakage
     - 35
     - Sum of P over the other precoders of the group (kind LEAK).
   * - norm
     - 32
     - P of the product of h with itself (kind NORM). Its imaginary part is
       zero, so norm = R_re^2, which is ||h||^4 in P units.

The NORM product is always the last product of a layer. Its completion sends
the three sums to the post-processor and clears them for the next layer.

Post-processor
~~~~~~~~~~~~~~

The post-processor works in base-2 logarithms with 10 fractional bits (Q.10)
and uses two 65-entry tables, where round(x) = floor(x + 0.5)::

   LOG2_T[i] = round(1024 * log2(1 + i/64)),  i = 0..63,  LOG2_T[64] = 1024
   EXP2_T[i] = round(16384 * 2^(i/64)),       i = 0..63,  EXP2_T[64] = 32768

They start 0, 23, 45, 68 and 16384, 16562, 16743, 16925.

L2(x) is the log2 of an unsigned x > 0 in Q.10. With e the index of the
leading one::

   F  = floor((x - 2^e) * 2^16 / 2^e)      16-bit fraction below the leading one
   i  = F >> 10,  r = F & 1023
   L2 = 1024 * e + LOG2_T[i] + floor((LOG2_T[i+1] - LOG2_T[i]) * r / 1024)

E2(y) is 2^y for a signed Q.10 value y::

   n  = floor(y / 1024),  fr = y - 1024 * n
   i  = fr >> 4,  r = fr & 15
   m  = EXP2_T[i] + floor((EXP2_T[i+1] - EXP2_T[i]) * r / 16)
   E2 = floor(m * 2^n / 2^14),  saturated to 2^36 - 1

In hardware E2 is m << (n - 14) for n >= 14 and m >> (14 - n) otherwise,
so E2 is 0 for n < 0 and 2^36 - 1 for n >= 36.

The CQI table entry of the layer, snr_db (signed Q7.8 dB), becomes a Q.10
log2 value with the factor 5443/4096, which is 4 / (10 log10 2) to four
digits::

   snr_l2 = floor(snr_db * 5443 / 4096)

The noise term is formed against the channel norm. Since norm is ||h||^4 in
P units, that is ||h||^4 x 2^24, half its log2 is log2 ||h||^2 + 12. Adding 12
more gives the log2 of ||h||^2 in P units, and subtracting snr_l2 divides by
the SNR::

   noise = 0                                        if norm == 0
   noise = E2((L2(norm) >> 1) + 12288 - snr_l2)     otherwise

The denominator is D = leakage + noise (37 bits), and the output, in signed
Q7.8 dB, is::

   sinr = -2560                                     if signal == 0
   sinr = +10240                                    else if D == 0
   sinr = clamp(floor((L2(signal) - L2(D)) * 3083 / 4096) + offset, -2560, +10240)

The factor 3083/4096 is 10 log10(2) / 4, which turns a Q.10 log2 ratio into
Q7.8 dB. The clamp limits are -10.0 and +40.0 dB. The two special cases keep
log2 away from zero and do not add the offset. A zero channel gives signal 0
and norm 0, and so -10 dB. A layer with no leakage whose noise term rounds to
0 gives +40 dB.

A layer whose user's channel flag was clear when the decoder took its GROUP
packet takes the first case as well, sinr = -2560, whatever the tiles
computed from the words in its channel SRAM. The flags are described in the
interface document, section Channel flags. Each descriptor slot holds its
group's copy of the flags until the slot is freed, after the group's last
value. Each entry of the event store therefore looks up the flag of its own
slot and user in every cycle (``event_written``), stage 21 selects the entry
of the value (``written_s22``), and the output stage applies it beside the
zero-signal case.

Example
~~~~~~~

A layer with ``||h||^2 = 1.0``, ``|h^H w_l|^2 = 1.0`` and a leakage of
0.0625, at CQI 8 (+10 dB in the reset table) and an offset of 0:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Value
   * - norm, signal, leakage
     - 16,777,216 (2^24), 16,777,216, 1,048,576
   * - snr_l2
     - floor(2560 x 5443 / 4096) = 3401
   * - E2 argument
     - 24576 / 2 + 12288 - 3401 = 21175, so n = 20, fr = 695, i = 43, r = 7
   * - noise
     - m = 26102 + floor(284 x 7 / 16) = 26226, noise = 26226 << 6 = 1,678,464
   * - D
     - 2,727,040, L2(D) = 21504 + 384 + floor(18 x 228 / 1024) = 21892
   * - sinr
     - floor((24576 - 21892) x 3083 / 4096) = 2020, that is 7.89 dB

The exact value is 10 log10(1 / 0.1625) = 7.89 dB. An offset of +1.0 dB
(256) gives 2276.

Units and pipelines
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``ingest_port``
     - Registers all ingest pins. Because ``ingest_tready`` is a register
       output, the port counts two beats in flight and holds two spare
       entries.
   * - ``packet_decoder``
     - Parses packets, applies the ordering rules and holds the CQI table
       and the channel flags.
   * - ``descriptor_table``
     - The three slots of group descriptors, each with a copy of the channel
       flags taken when its GROUP packet was accepted, handed to the
       sequencer in the order the GROUP packets were accepted.
   * - ``ingest_router``
     - Pipelined write bus to the 24 SRAM write ports, with equal latency to
       each.
   * - ``read_sequencer``
     - Issues the schedule of section Schedule and broadcasts it to the
       eight feeders with equal latency through ``read_bus``. Decides stalls
       from result-FIFO credits.
   * - ``feeder`` (x8)
     - Reads its tile's channel SRAM and precoder bank, selects the K lanes
       of the chunk, and drives the tile's operand pins from registers.
   * - ``sinr_tile`` (x8)
     - K complex lanes, exact lane sum, saturating accumulator, power and
       per-layer sums.
   * - ``result_return``
     - Brings the eight tile results back to the post-processor with equal
       latency. The eight tiles run in lockstep, so the eight valid bits
       that reach the post-processor are equal in every cycle, and in a
       cycle with a result the eight tags are equal too. The collector
       starts an event on any valid bit and keeps tile 0's tag, which is
       only right under that rule, so the RTL asserts it.
   * - ``post_processor``
     - Takes the eight tile results of a layer in one cycle, serializes them
       in tile order (``result_collector``), looks up the group's descriptor
       and the CQI table, and computes the SINR with ``log2_unit`` and
       ``exp2_unit``.
   * - ``result_port``
     - Result FIFO and a two-entry output slice. ``result_tready`` drives only
       the slice's enables, to avoid duplicating a beat.
   * - ``reset_pipeline``
     - Registers ``rst_n`` at the pin and distributes it through a balanced
       tree of register stages.
   * - ``sram_channel``, ``sram_precoder``, ``clock_gate``
     - Wrappers around the SRAM macros and the ASAP7 clock-gate cell.

Inside the tile the modules are ``tile_operands``, ``lane_product``,
``accumulator``, ``power_unit``, ``layer_sums`` and ``tile_results``. Only the accumulator loop
must close in a single cycle. The per-layer sums are also one-cycle loops,
but they see a new term only once per product and have slack.

.. list-table:: Tile pipeline
   :header-rows: 1
   :widths: 40 15 45

   * - Stage
     - Cycles
     - Registers
   * - Input registers
     - 1
     - All ``op_`` inputs
   * - Products and lane sums
     - 3
     - Partial sums of the 2K products
   * - Truncation and accumulator
     - 1
     - ``acc_re``, ``acc_im``
   * - Rounding and squaring
     - 2
     - R, then P
   * - Per-layer sums
     - 1
     - signal, leakage, norm
   * - Output registers
     - 1
     - All ``res_`` outputs

From the sequencer's issue register, a chunk reaches the tile's ``op_``
pins 8 cycles later: three stages of the read bus (issue, side and region
registers, then the feeder's SRAM port register), the SRAM read, and the
feeder's own stages. ``res_valid`` follows the last chunk of a NORM product
on ``op_`` by 8 cycles, the result return adds 2 stages for every tile, and
the post-processor takes 24 cycles to its first value. The feeder adds the SRAM read, a register on each SRAM output, a register
stage on the channel read bus in the band, the lane select and the operand
registers in front of the tile's pins. The post-processor is pipelined over
several cycles, and the eight results of one layer leave it in eight
consecutive cycles. The next layer's results come at least 16 cycles later,
because a layer has at least two products of eight or more chunks.

Nothing after the SRAM reads can hold. A stall travels down the pipeline as a
cycle with ``op_valid`` low, and the accumulators hold in such a cycle. This
keeps the order of accumulation fixed, which saturation makes part of the
result, and it keeps the feeder free of any held copy of a vector.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 56

   * - Memory
     - Macro
     - Count
     - Contents and address
   * - Channel
     - fakeram_256x128 (16.72 x 84 um)
     - 8
     - 16 users x 2 subbands x 8 words of 4 elements. Address
       {user[3:0], sub, word[2:0]}, word w holding elements 4w to 4w+3.
   * - Precoder
     - fakeram7_64x256 (33.25 x 46.8 um)
     - 16
     - Two banks a tile, bank g mod 2 for group g. 8 layers x 2 subbands x
       4 words of 8 elements. Address {layer[2:0], sub, word[1:0]}, word q
       holding elements 8q to 8q+7.

Tile t owns one channel SRAM and two precoder banks, which hold its subbands
2t (sub = 0) and 2t+1 (sub = 1). Element k of a word sits at bits
[32k+31:32k].

Both macros are single-port. A write overwrites the addressed word, read data
is registered on the clock edge, and ``rd_out`` holds when ``ce_in`` is low or
during a write. The kit's model of fakeram_256x128 ORs each write into the old
word and fakeram7_64x256 has no model. The project therefore has its own
simulation models of both with the kit's pin names. The only timing view of
the macros is a typical one, with read data 218 ps after the clock and 50 ps
setup and hold on each input, derated by 10%.

Because the write bus and the read path have the same latency to all SRAMs, a
write issued before a read also reaches the SRAM before it.

Schedule
--------

The read sequencer runs each group as follows, with one chunk per cycle::

   for sub in 0..1
     for layer l in 0..L-1
       for product j in 0..L
         for chunk c in 0..CHUNKS-1
           op_first = (c == 0), op_last = (c == CHUNKS-1)
           op_kind  = NORM if j == L, SIGNAL if j == l, else LEAK
           op_tag   = {slot[1:0], l[2:0], sub}
           channel address  {user_l, sub, channel word of c}
           precoder address {j, sub, precoder word of c} in bank g mod 2
           (for j == L the operand w is h itself)

All tiles work on the same chunk at once, tile t on subband 2t+sub. The
``op_kind`` codes are 0 for LEAK, 1 for SIGNAL and 2 for NORM. The next group
starts in the cycle after the last chunk of the previous one.

Before the first chunk of each layer the sequencer reserves eight entries in
the result FIFO, one for each tile's result. While they are not free it waits,
sending cycles with ``op_valid`` low. This is the only place where the block
stalls on a full result path.

The result FIFO holds 32 entries, and the sequencer reserves 8 of them
before the first chunk of each layer. The FIFO is deep enough for credits to return before the sequencer
needs them. A sink that is always ready then never stalls the tiles.

Ordering
--------

The model has no notion of time, so the results must depend only on the
order of packets in the ingest stream. The decoder therefore handles packets
in stream order, and each rule below makes a packet wait until the groups it
could disturb are past the point where it matters. Groups are counted in the
order their GROUP packets were accepted, whether queued, computing or
draining, because a rule keyed only on computing groups lets a write slip in
between a queued group's reads.

- A GROUP is accepted only into a free slot of the descriptor table (three
  slots, for a queued, a computing and a draining group). The slot index is
  the group tag that travels with the chunks and results. A slot is freed when
  the group's last value enters the result FIFO.
- PRECODER g waits while any accepted group that has not issued its last read
  uses bank g mod 2. With two banks alternating, the next group's precoders
  load while the current group computes.
- CHANNEL waits until every accepted group has issued its last read. One
  channel SRAM serves all layers of a group, and a vector changed under a
  group would give different tiles different users' data.
- CONFIG waits until no slot is occupied. Only the CQI table needs this
  rule, because everything else a group needs travels in its GROUP packet.
- A GROUP copies the 16 channel flags into its slot when the decoder takes
  it into that slot.
  Stream order gives that copy every CHANNEL before the GROUP, and the
  CHANNEL rule above keeps each vector that the copy describes unchanged
  until the group has issued its last read.
- A group starts computing once all writes accepted before it have been
  issued and the previous group has issued its last read.

The outcome of each case where two requests meet is listed in the interface
document, section Ordering. Each rule counts reads and writes at the point
where they are issued, which is enough because both buses have the same
latency to the SRAMs.

Reset
-----

The block has one clock domain and one reset, ``rst_n``, which is synchronous
and active low. It is registered at the pin and distributed by
``reset_pipeline``, a tree of register stages balanced so that all units
enter and leave reset in the same cycle. The tiles and feeders take their
reset from leaves at the same depth as the other units.

Every register that holds control state or a valid bit has a synchronous
reset, the 16 channel flags among them. Wide data pipelines that always travel beside such a valid bit (the
delay lines of the post-processor, for example) have none, since their
contents are never used without it. The clock gates are enabled while their
registers are in reset, to clear the registers behind them as well. SRAM
contents are not reset and are undefined until written.

The minimum assertion is 16 cycles. The tree itself is four stages deep (pin
register, halves, regions and leaves), which delays the reset but does not
shorten it, because the tree is balanced. Inside the reset, a clock gate needs
one cycle to open, and an SRAM access issued just before the reset arrives
still completes inside the macro one cycle later, when the register behind it
must still be held. The remaining cycles are margin for stages that layout
may add to the tree.

While any part is in reset, ``ingest_tready`` and ``result_tvalid`` are low,
the result outputs are zero and the stream inputs are ignored. The ports take
their reset from leaves of the same depth as the other units, so they open
only when the whole block is out of reset. A reset of this block alone drops
all groups in flight and whatever the ports hold, and it can cut the ingest
stream in the middle of a packet. To resynchronize, the decoder discards beats
up to and including the first one with ``ingest_tlast`` after each reset. A
source still in the middle of a packet finishes it, and every other source
sends a NOP first. The port-by-port behaviour is given in the interface document,
section Reset.

A change from scan shift to functional mode must be followed by a reset,
because shifting leaves arbitrary values in the registers. A short
four-state simulation checks that no control output is unknown after a reset
of minimum length.

Scan and clock gating
---------------------

The flops are ASAP7 scan flops of the SDFH family, with no asynchronous
reset and an inverting output, so data inverts along a chain. The tile has
two chains (``scan_in[1:0]`` to ``scan_out[1:0]``). The top has sixteen, and
chain 2t+k passes through chain k of tile t, with the top's flops stitched
into the same paths. The RTL ties the tile's ``scan_out`` to 0, and the
chains are stitched in layout. Shift runs at 100 MHz on ``clk``.

Register groups that load under a common enable sit behind ``clock_gate``,
which instantiates ICGx1_ASAP7_75t_L (pins CLK, ENA, SE, GCLK). SE is driven
by ``scan_en`` to make all registers shift in scan mode. Because the gates are
open during shift, shift-mode hold between neighbouring flops behind a gate
must still be repaired. ``scan_en`` reaches all scan flops and clock
gates, and it gets a separate buffer tree.

Clock tree
----------

There is one clock and no asynchronous domain. Functional mode and scan
shift use the same port. The tree is planned rather than left to the stock
builder, around two groups of sinks whose delays differ from an ordinary
flop's.

The SRAM clock pins hang on their own branch, about 60 ps ahead of the
registers around them at FF and 90 ps at SS. The macros' 50 ps input hold is
then met without delay cells at FF, the read data still meet hold at SS, and
the read path gains the lead (see Sizes and margins). The write path loses
it and has room to spare. Each branch is a BUFx8 fed from the tree buffer
whose arrivals at both corners, with the branch's measured delay, come
closest to the two leads. A tree net feeds at most two branches. From
release 1.5 the branch is the SRAM's clock gate (section Power), which
takes the tap, followed by the BUFx8.

Each tile's clock pin is driven early by the tile's insertion delay at
each corner, so the tile's registers and the feeder registers in front of
them see the same mean clock arrival. The tile keeps 5 ps of hold margin on
its ``op_`` inputs. Its timing views are written one corner at a time, from
constraints without a driving cell on ``clk``, because a driving cell there
would add its delay to each arc and make hold about 23 ps optimistic.

The scan chains are stitched again along the built tree, and no chain ends
on a tile's scan output, whose path to a south-edge port would then be timed
in the functional mode from 326 ps after the tile's clock at SS.

The register tree is the layout tool's tree builder's, rooted at ``clk``
at the centre of the south edge (x = 261.468 um). It uses SLVT BUFx4,
BUFx8 and BUFx12 with a BUFx12 root, clusters of at most 64 sinks within
80 um, a buffer at least every 150 um and a skew target of 40 ps, with
clock wires estimated at M5's resistance and routed on M4 to M7, so that
they cross the tiles on M7. The 24 SRAM branches above and the eight tile
clock pins are the only sinks it treats apart: a tile pin counts with the
tile's own insertion from its view (184 ps at SS), so the builder drives it
that much earlier than the feeder registers in front of it.

The derivation: the builder adds one level for each halving of the sink
clusters, so the depth follows their number, and each stage's delay follows
the buffers' Vt and load. With LVT buffers and clusters of 32 within 60 um
(release 1.0 and the first build of release 1.1) the tree was 10 to 13
stages of about 30 ps at SS, most of them with a fanout of one or two, for
a mean of 432.7 ps. SLVT buffers shorten each stage, and clusters of 64 take
a level out: 8 to 9 stages of 40 to 55 ps, and 364.0 ps. The SLVT clock
buffers raise the top's SLVT share from 2.9% to 4.8% of its cells, and the
clock network draws 9.5 mW at TT instead of 10.6.

.. list-table:: Expected clock insertion of the top, mean over the registers (ps), layout R17 of release 1.1
   :header-rows: 1

   * - Measure
     - SS
     - TT
     - FF
   * - Sign-off's, from the ``clk`` pin (release run C6)
     - 364.0
     - 277.1
     - 229.7
   * - The hand-off views', from the tree's first buffer
     - 341.0
     - 259.8
     - 215.9

The target of release 1.1 is a mean of at most 350 ps at SS. A tile
register sits 184 ps below its tile's pin, so the top's tree may take at
most 166 ps to a tile pin and 350 ps to its own registers. At 40 to 55 ps a
stage at SS, that is three or four stages to a tile pin, while R17's tree
reaches the tile pins at 218 to 257 ps at SS by placement estimate, four to
five stages. Wider clusters (120 um), larger buffers (BUFx16f and BUFx24), sharper
edges (30 ps at the registers) and shorter spans (100 um) each came out
later, and a region plan was tried in three forms, each written as scripts
that find the clock gates, registers and tile pins by query: ten region
taps along the data flow (the band in front of each tile and the two ends
with the channel SRAMs), clock gates cloned into each region that holds at
least 16 of their registers, and a trunk from ``clk`` to the taps, either
built by hand from BUFx24 and BUFx16f every 80 um or left to the builder.
Each came out later than the builder's own tree, because the trunk, the
region tree, the gate and the gated tree added stages rather than removing
them. The target stands open with R17's 364.0 ps; the records of the top's
clock tree give each attempt.

Flat timing of the top, with each tile instance's parasitics, checks
setup at SS and hold at SS and FF on every path across a tile's pins. It also
reports the 20 worst accumulator-loop paths of each tile instance with
slack, logic depth and the Vt of each cell.

Partitions and floorplan
------------------------

Tile
~~~~

The tile is a rectangle of about 3:2, sized for 70% starting utilization
from its first synthesis: 71.064 x 48.060 um (1.48:1) for 15,119 cells
(2,089 um2), 72% utilized once the scan flops are in. The plan's estimate of
37,000 cells and 104 x 70 um did not hold, because K = 4 is the largest
accepted lane count and the tile came out at well under half that size.

It routes on M1 to M6. All 380 signal pins at K = 4 (267 operand inputs, 106
result outputs, and clock, reset and scan) lie on its south long edge on M5
and M3, in the order of the feeder's registers. Its supply pins are its M6
straps.

Top
~~~

The top is a rectangle of 522.936 x 261.360 um (2.00:1).

- The eight tiles form one array of two rows of four in the middle, with
  plain channels of at most 10 um between them. Tiles 0 to 3 form the south
  row, placed R0 with their pins facing south. Tiles 4 to 7 form the north
  row, placed MX with their pins facing north. Each tile's pins face its
  feeder.
- A south and a north band, each about 55 to 75 um deep, hold each tile's two
  precoder SRAMs, one of them mirrored, with the feeder logic between their
  pin edges right in front of the tile's pins.
- The west and east ends hold the channel SRAMs, two columns of two at each
  end, with both columns' pins facing a shared logic strip between them. Each
  channel read bus passes a register stage in the band on its way to the
  feeder. At 84 um tall the channel SRAMs would make the bands too deep for
  2:1.
- The south band also holds ``ingest_port``, ``packet_decoder``,
  ``ingest_router``, ``post_processor`` and ``result_port`` along the pins.
  The write bus reaches the north band through the ends, and the north tiles'
  results come back the same way.

Top signals route up to M7 and cross the tiles on M7 only. All 361 signal
pins lie on the south edge, in the scheduler's pin order. From the west
corner eastwards, each ingest byte lane n (``ingest_tdata[8n+7:8n]``, bit 8n
westmost) is preceded by ``result_tdata[2n]`` and ``result_tdata[2n+1]``, so
``result_tdata[0]`` is the westmost pin. The handshakes, ``clk``, ``rst_n``,
``scan_en`` and the scan ports form one group after lane 15, placed so that
``clk`` sits at the middle of the edge, and lanes 16 to 31 follow.

Power
-----

The top's power at TT on the sustained workload (``test=workload``, the
activity of the whole simulation) is sign-off's ``power_mw`` of
``sinr_top``, with each tile at its own workload power and 1.2 mW added for
each SRAM. Release 1.4's spare top (layout R21, run C10) drew 305.6 mW, split
as follows (``make power-groups``).

.. list-table:: Power of release 1.4's spare top at TT, R21 in C10 (mW)
   :header-rows: 1
   :widths: 50 15 15

   * - Group
     - Cells
     - Power
   * - Tiles, eight at the tile's workload power
     - 8
     - 132.85
   * - Precoder SRAMs, 1.2 mW each included
     - 16
     - 85.33
   * - Channel SRAMs, 1.2 mW each included
     - 8
     - 43.93
   * - Top registers
     - 21,551
     - 23.70
   * - Top combinational cells
     - 29,801
     - 9.80
   * - Top clock network
     - 1,241
     - 9.78
   * - Hold cells
     - 2,752
     - 0.21
   * - Total
     -
     - 305.61

The SRAMs' share is mostly clock. The macros' only Liberty view charges
1.345 pJ on each edge of ``clk`` whether or not ``ce_in`` is high, so each
SRAM draws 3.97 mW of internal power at 1474.56 MHz however often it is
used, against 0.02 to 0.19 mW of switching and 0.13 mW of leakage. In R21
every SRAM clock pin comes straight from the tree through its branch buffer.
The workload simulation of that run gives each SRAM's enabled cycles as the
duty of ``ce_in`` over its 9,969 cycles (six groups after the channel and
precoder loads).

.. list-table:: SRAM enables on the workload, R21 in C10
   :header-rows: 1
   :widths: 30 20 20 30

   * - SRAM
     - ``ce_in`` high
     - ``we_in`` high
     - Reads a group (K = 4)
   * - Channel, each of 8
     - 71.9%
     - 2.6%
     - 1,152, one a chunk
   * - Precoder bank A or B, each of 16
     - 32.7%
     - 1.9%
     - 1,024 in the bank being read, each word twice

Every channel and precoder SRAM shows the same duty, because every feeder
runs the same schedule. The precoder bank being read is enabled for 1,024
of a group's 1,152 cycles and the other bank only for its 64 writes, so a
bank averages about a third.

Changes
~~~~~~~

Two changes are made in the feeder and the read sequencer, and the RTL
stays correct at K = 4 and K = 2.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Expected saving
     - Cost
   * - A ``clock_gate`` in front of each SRAM's clock, enabled by the
       SRAM's own ``ce`` (read or write), SE from ``scan_en``
     - SRAM clock energy follows ``ce_in``: 63.5 mW of precoder internal
       power falls to 20.8 mW and 31.7 mW of channel power to 22.8 mW,
       about 51.6 mW in all
     - 24 ICGs. The branch delay grows by the gate's, which the clock
       plan measures and takes into account.
   * - Each precoder word is read once, on the first chunk that uses it.
       The following chunks of the word take it from the precoder word
       register, which holds because its clock gate opens only on a read.
     - Precoder reads halve at K = 4 (a quarter remain at K = 2), so the
       gated precoder banks fall from 32.7% to about 17.3% enabled, a
       further 9.8 mW, and the 256-bit word registers load half as often
     - One term in the read enable. No new register.

The expected total is about 244 mW. The target is at most 280 mW, and the
tile is not changed.

Built (release run C11, layout R23), the top draws 242.5 mW at TT.

.. list-table:: Power of the top at TT by group, release 1.4 (R21, C10) and release 1.5 (R23, C11), mW
   :header-rows: 1

   * - Group
     - Release 1.4
     - Release 1.5
   * - Tiles, eight at the tile's workload power
     - 132.85
     - 132.85
   * - Precoder SRAMs, 1.2 mW each included
     - 85.33
     - 32.92
   * - Channel SRAMs, 1.2 mW each included
     - 43.93
     - 35.06
   * - Top registers
     - 23.70
     - 22.38
   * - Top combinational cells
     - 9.80
     - 9.91
   * - Top clock network, the SRAM gates and buffers included
     - 9.78
     - 9.27
   * - Hold cells
     - 0.21
     - 0.13
   * - Total
     - 305.61
     - 242.54

The precoder SRAMs' internal power fell from 63.49 to 11.10 mW and the
channel SRAMs' from 31.74 to 22.82 mW, 61.3 mW together against the 61.4 mW
expected. The rest of the top's cells draw 1.8 mW less, 1.05 mW of it in the
4,096 precoder word registers (3.24 to 2.19 mW), which now load half as
often.

Candidates not taken:

- Keeping each layer's channel words across its nine products would cut
  channel reads to a ninth, at most 19.5 mW more. It needs 1,024 flops a
  feeder (8,192 in the top, about 10,000 cells with their multiplexers,
  against the top's 44,252 synthesized cells and the ceiling of 64,000),
  their clock power, and a holding path that design review finding 8
  removed for its stall hazard. The two changes above reach the target
  without it.
- Reading each channel word once at K = 2, where it holds two chunks, saves
  nothing at K = 4, the built lane count.
- A clock gate for the spare flops: see the end of this section.

Operation and hazards
~~~~~~~~~~~~~~~~~~~~~

The SRAM gate's enable is the same signal as ``ce_in``, the OR of the
feeder's read and write registers. The gate's latch takes it while ``clk``
is low, so the SRAM sees a rising edge in exactly the cycles in which
``ce_in`` is high, and it behaves as in release 1.4, where it ignored
every other edge. While its clock is stopped, ``rd_out`` keeps the last
word read, as it does when ``ce_in`` is low. Only the word registers read
``rd_out``, and they load in the cycle after a read only.

The gate is the SRAM's clock branch. It takes the tap of the register
tree, and a BUFx8 of its own drives the macro pin, because the wrapper's
ICGx1 would give the 25 fF pin an edge of about 180 ps at TT against the
60 ps limit on clock pins. Gate and buffer sit at the macro's clock pin.
The plan still aims the macro pin 90 ps (SS) and 60 ps (FF) ahead of the
registers around it and measures the lead at the macro pin, with the
gate's and the buffer's delays in the branch. The gate's clock pin then
leads the registers by the lead plus the branch delay, about 160 ps at SS,
so the enable has about 500 ps less its own path for setup, and its hold
gains the same. The SRAM inputs' 50 ps hold is unchanged, but a tap one
branch delay earlier leaves a longer unshared clock path, whose 5% derate
costs the SRAM inputs and the read data some hold margin.

In scan shift SE is high and the SRAMs are clocked in every cycle, as in
release 1.4. The SRAMs are not on the chains, and their contents are
undefined after the reset that follows a shift.

A precoder word register holds from the read of a word's first chunk until
the next read of its bank, and no read of that bank comes between the
chunks of one word.

- Stall: a stall is a cycle without a read, so the word register holds
  across it, and the next chunk of the word still finds it.
- Bank switch at a group boundary: the next group's first chunk is the
  first of a word in the other bank, so it reads.
- NORM product: it reads no precoder word, as before, and the next
  product's first chunk reads.
- Reset in mid-group: the read sequencer starts over at the first chunk of
  a product, which reads, so no chunk uses a word register loaded before
  the reset.
- K = 2: a word holds four chunks, and only the first of them reads.
- Writes: a PRECODER packet never writes the bank that a group reads, so
  no write lands between the chunks of one word.

Spare flops keep the ungated clock. A gate held off in functional mode
(enable tied low, SE from ``scan_en``) would save 0.38 mW at TT, but the
timing's constant propagation holds such a gate's output at 0 whenever its
enable is 0, in both modes, since the test enable does not open it there.
On R21 with one gate for each spare cluster, the 200 spare flops were then
clocked in neither mode, the scan inputs that they drive became 200
unconstrained endpoints, which sign-off's constraint check fails, and the
shift paths through them were timed nowhere. Wired the other way round,
with ``scan_en`` on the enable and the test enable tied low, the gate is
timed as meant, stopped in functional mode and open in shift. But one gate
per cluster made the mean insertion 4 ps later in the same trial, and
without the spare flops the tree builder made the mean 8 ps later, so they
do not lengthen the tree, and 0.38 mW is 0.15% of the top's power. The
spare flops therefore keep the ungated clock.

Power grid and IR drop
----------------------

The tile has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every
5.4 um for each rail. The top has M1 and M2 rails and M5 and M6 straps in
its standard-cell areas and an M8 and M9 mesh over the whole die. Over the
tiles, the M8 straps run on the tile's M6 strap pitch and drop through via
stacks onto the tile's supply pins, at most 10 um apart along each tile
strap. The tile's M6 straps are symmetric about its horizontal centre line,
so one M8 pitch serves both the R0 and the MX row. Each SRAM gets an M5 grid
over its M4 pins.

The top is fed through pad-shaped sources on M9 that stand for the SoC's
bumps, at a pitch of at most 50 um per rail. They are listed in the sign-off
configuration and stated in the integration notes as what the block assumes
of the SoC.

Because the drops of the two levels add, the 3% static limit is split as 0.5%
in the tile and 2.5% in the top, with 1.2 mW for each SRAM. A tile draws
16.3 mW at TT at the full issue rate (C6), so the tile array draws about
4.1 W/mm2 over its outline. The top's grid over the array carries most of the
drop, which is why it gets the larger share, the 50 um source pitch and wide
M8 and M9 straps. At the tile's first M5 pitch of 5.4 um the tile alone
dropped 0.73% on VSS at that power, most of it along the M1 and M2 rails
between straps, so the M5 pitch was halved.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Clock ``clk``, mode ``func``
     - 678.168 ps (1474.56 MHz)
   * - Clock ``clk``, mode ``scan_shift``
     - 10 ns (100 MHz)
   * - Uncertainty, both modes
     - 20 ps setup, 8 ps hold
   * - Corners
     - Setup at SS (0.63 V, 100 C) with 5% OCV. Hold at SS and FF.
   * - SRAM macros
     - 10% derate on their timing arcs
   * - ``ingest_*``
     - 305 ps input delay on the inputs and 305 ps output delay on
       ``ingest_tready``, from the mean clock arrival
   * - ``result_*``
     - 240 ps output delay on the outputs and 240 ps input delay on
       ``result_tready``
   * - ``rst_n``
     - 305 ps input delay
   * - Drivers and loads
     - BUFx2_ASAP7_75t_L and 5 fF on each port
   * - Scan ports
     - Separate budgets in ``scan_shift``
   * - Tile ports
     - Budgets from the feeder's placement, no driving cell on ``clk``
   * - Vt
     - LVT wherever it fits, SLVT on at most 35% of cells

Ports are registered in the block and in the scheduler, which abuts the
south edge. Each timing exception carries its reason in the constraint
file.

Sizes and margins
-----------------

The figures here are measured on the layouts of release 1.1, which a clean
build of commit 33ab14a made (tile layout R16, top layout R17, sign-off run
C6 in the run records), unless a row names another run. Release 1.0's
figures (tile R10, top R12, run C2) stand in the run records. Paths and power that involve the SRAMs rest on the
kit's typical-only views, so those figures are estimates.

.. list-table:: Cells
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Measured
   * - Tile
     - 15,119 cells from synthesis at K = 4 (2,089 um2), 1,710 of them
       registers. After scan, the clock tree and repair the routed tile has
       15,957 cells and 2,305 um2 without fill and taps (R16), of which 38
       are hold cells and 113 clock buffers.
   * - Top logic
     - 44,317 cells from synthesis, the eight tiles and 24 SRAMs among them.
       The routed top has 53,910 cells without fill and taps (R17), 53,878
       of them standard cells, of which 1,958 are hold cells and 1,299 clock
       buffers, the 24 SRAM branch buffers among them.
   * - Whole design
     - 8 x 15,957 + 53,878 = 181,534 standard cells without fill and taps.
   * - Power at TT
     - A tile draws 16.34 mW at the full issue rate (tile ``test=workload``,
       C6). The top draws 302.8 mW on the throughput workload with the eight
       tiles counted at that figure and 1.2 mW for each SRAM (C6), 42.8 mW of
       it in the top's own cells; release 1.0 drew 16.43 and 305.2 mW (C2),
       44.7 mW in the top's own cells.

The plan's estimate of 37,000 cells a tile did not hold. Synthesis maps the
lane products and sums onto 2,274 full adders and many compound AO and OA
cells, so a cell holds more logic than the estimate allowed for, and the
tile came out at 15,119 cells with an average cell of 0.14 um2, close to the
estimate's. The top's own logic is larger than its 32,000-cell estimate
because it holds 21,351 registers against the 13,000 estimated. The eight
feeders take 11,768 of them and the post-processor 2,501.

The plan expected a few hundred hold cells, and release 1.1 set a limit of
1,500 on the routed top. Release 1.0's top (R12) had 10,054, most of them
padding paths that already met hold by the 8 ps of repair margin on top of
the 8 ps uncertainty. With the margins of "Hold repair margins" below and
the faster tree, the routed top of release 1.1 has 1,958 (R17; 1,286 after
the tree and 1,868 at global route), which misses the limit and stands as
an open target. Of the hold cells on endpoints' worst paths at sign-off,
825 sit on paths from a tile or an SRAM, whose clock pins are balanced at
SS only, and 746 on paths between registers under different clock gates,
whose unshared clock path costs 7 to 17 ps of OCV at FF. The records of the
top's clock tree give every attempt.

Die area
~~~~~~~~

The die follows from the arrangement rather than from the sum of areas.
The width is four tile columns at a pitch of 80.928 um (a 71.064 um tile
and a 9.864 um channel), which is set by the two 33.25 um precoder SRAMs in
front of each tile with an 11.4 um strip between their pin edges, plus two
ends of 101.1 um, each holding two 16.72 um channel-SRAM columns around a
20 um logic strip. The height is two tile rows of 48.06 um with a 5.94 um
channel (the smallest that keeps both rows' M6 straps on one M8 pitch),
the 84.1 um south band (a 13.5 um port band, the 46.8 um SRAMs and a
17.82 um logic row in front of the tile pins) and the 73.0 um north band.
That gives 522.936 x 261.360 um.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Part
     - Area
   * - Eight tiles
     - 8 x 71.064 x 48.060 = 27,300 um2
   * - SRAMs
     - 16 x 1,556 + 8 x 1,404 = 36,100 um2
   * - Top standard cells after repair
     - 10,629 um2 (R17), of which 150 um2 are the 1,958 hold cells;
       release 1.0's top (R12) had 11,226 um2 with 10,054 hold cells
   * - Die
     - 136,700 um2

With the tiles this small, the 2:1 outline and the SRAM bands leave the top
at about 19% utilization of its own rows, which the floorplan check allows
for.

Accumulator loop
~~~~~~~~~~~~~~~~

The loop from ``acc_re`` (or ``acc_im``) through the 30-bit add, the 28-bit
saturation and the hold multiplexer back to the same register must close in
one cycle at SS in every tile instance.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Left
   * - Period
     - 678
     - 678
   * - Setup uncertainty
     - -20
     - 658
   * - Clock-to-Q, setup and 5% OCV
     - about -95
     - 563
   * - Wiring between the loop's flops
     - about -40
     - about 525

That leaves about 525 ps for the add, the saturation and the multiplexer,
which is the budget the tile's synthesis and placement must meet.

SRAM read
~~~~~~~~~

Read data comes 218 ps after the SRAM clock, 240 ps with the 10% derate. With
20 ps of uncertainty and about 40 ps of setup and OCV at the first register,
678 - 240 - 20 - 40 leaves about 380 ps for the wire from the macro to that
register. The early SRAM clock branch adds its lead, about 90 ps at SS,
where setup is checked. The write side pays for it. Its inputs need 50 ps of
setup (the derate acts on the macro's delays, not on its checks), and
678 - 90 - 20 - 50 = 518 ps remain for the write-bus register and its wire.

SRAM input hold
~~~~~~~~~~~~~~~

Each macro input needs 50 ps of hold (timed without the derate, which acts
on the macro's delays alone) plus 8 ps of uncertainty. A write-bus register at FF gives about 33 ps, so with a balanced
clock each of the 5,328 inputs (16 x 264 + 8 x 138) would be about 30 ps
short and need three to five delay cells in the narrow strips at the pin
edges. With the SRAM clock 60 ps early at FF, the requirement moves to about
3 ps and the same path has about 30 ps of margin.

At SS the read side binds instead. The read data come 196 ps after the SRAM
clock (218 ps derated by 0.9), and the capturing register's clock, later by
the lead, loses a further 5% of its unshared clock path. A lead of 146 ps at
SS missed this hold by 30 ps (R13), so the branches aim at 90 ps at SS, well
short of the 116 ps at which it would just meet, and at 60 ps at FF.

Tile inputs
~~~~~~~~~~~

A feeder register drives a tile input register over a few um. Under a stock
tree the tile's registers would be clocked about 85 ps after the top's, so
these 8 x 270 paths would fail hold at FF by about 60 ps. Driving each tile's
clock pin early by its insertion delay removes that difference, and the tile
keeps 5 ps of hold margin at its inputs.

Hold repair margins
~~~~~~~~~~~~~~~~~~~

Hold repair after the tree and at global route works on estimated wires, and
what it leaves at its margin must still meet hold on sign-off's extracted
wires. The margin is therefore the largest drop in hold slack at FF, from the
global-route estimate to extracted sign-off, over the endpoints within 16 ps
of failing whose hold cells did not change after that stage. On release
1.0's layouts that drop was 3.1 ps at the top (R12, with 2.9 ps read by
``make hold-tables``, which loads both corners) and 2.8 ps in the tile
(R10). These are the margins of the top and the tile, in place of the 8 ps
that release 1.0 added on top of the 8 ps hold uncertainty. Endpoints that
meet the margin get no padding. On the top the repair on routed, extracted
wires then mends whatever a new placement or tree leaves short. Its margin
covers the difference between the router's extraction and sign-off's: on
R17 the hold slack at FF of the register endpoints within 6 ps of failing
fell by up to 4.3 ps from the one to the other, so the margin is 4.3 ps (it
was 2 ps, a round figure, until two endpoints missed by 1.4 ps at sign-off).
The tile has no such repair, and its sign-off hold is read in every clean
build. On R16 the tile's largest drop was 3.3 ps, just over its margin, and
its sign-off hold at FF was +2.4 ps.

The margins before routing were derived on release 1.0's layouts and are
kept for R17, whose tree is faster and shallower. On R17 the largest drop
from the global-route estimate to sign-off over the register endpoints
within 16 ps of failing is 12.6 ps, the 0.1% point 10.0 ps and the 1% point
4.75 ps, the largest of them in one feeder's channel words. Those endpoints
are left to the routed repair, and a margin of 12.6 ps before routing would
pad every endpoint between 3.1 and 12.6 ps at global route, while the
median drift of the endpoints within 16 ps is -0.1 ps.

Release 1.5 repairs hold before routing only where the estimate misses it
(margin 0 after the tree and at global route) and keeps the routed
repair's 4.3 ps. On the trial layouts of release 1.5 the placement and
global-route estimates read sign-off's hold at FF within about 13 ps
either way, with a median of 0 ps, so padding to 3.1 ps before routing
added cells on endpoints that pass at sign-off, and the routed repair
pads again whatever the extracted wires leave short. On the same placement
and tree the routed top carried 2,070 hold cells with 3.1 ps and 1,861 with
0, and its hold at FF was +0.1 and +1.5 ps at sign-off.

RTL freeze
----------

The RTL is frozen from the commit that first took both levels to GDS. From
then on an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

Changes after the freeze:

- Reads past the end of the three-entry arrays: the ingest buffer and the
  descriptor table index their three entries with two bits. Index 3 is not
  reached from reset, but from other register states it read an unknown
  value. Such reads now return zeros (reason: the equivalence report, whose
  top proof could otherwise only take the unknown as free to match).
- Lockstep assertion: ``result_collector`` asserts that the tiles' valid
  bits agree in every cycle and their tags in every cycle with a result
  (reason: a reading of the repository found that nothing checked the lockstep
  that the collector relies on). Assertions add no logic. The top testbench
  passes all its runs with it, and it fired on two altered copies of the
  top, one with tile 0's valid held low and one with tile 3's tag inverted.
- Channel flags, release 1.2, revised in release 1.3 (reason: a change
  request from integration, which asked for defined results for users with
  no channel vector; see the interface document, section Channel flags).
  Release 1.2 cleared a flag when a CHANNEL was cut, which changed an
  outcome that release 1.1 had defined and failed the locked framing run.
  Release 1.3 clears the flags only by reset. Releases 1.2 to 1.4 made the
  change as an engineering change on a routed top, from a patch that the
  Makefile applied to a copy of the RTL. Release 1.5 makes a new mask set,
  so the same patch is now part of ``rtl/``, and the change's runs are the
  top's extra testbench.
- SRAM clock gates and precoder words read once, release 1.5 (reason: the
  power report of release 1.4's top R21, in which the 24 SRAMs drew 3.97 mW
  each of clock power whether enabled or not; see section Power). Each SRAM
  wrapper gates its macro's clock with the SRAM's own ``ce``, and the read
  sequencer reads a precoder word only for its first chunk. Every result is
  unchanged. The feeder asserts that no precoder word is read for a later
  chunk, and the assertion fires on a copy that reads every chunk.

Channel flags
-------------

The packet decoder keeps one flag for each user, which says that a
complete CHANNEL has been taken for that user since reset (interface
document, section Channel flags). Each GROUP takes a copy of the flags into
its descriptor slot, and the post-processor reports -10.0 dB for a layer
whose user's flag is clear in that copy. The flags change one result that
release 1.1 defined. After a CHANNEL cut short as the first for its user
since reset, the subbands that the cut wrote whole read -10.0 dB
(interface document, section Outcomes changed from release 1.1). This is
accepted as part of the flag rule, whose purpose is that a layer without a
complete channel vector since reset reports the minimum, -10.0 dB.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Registers
     - Flops
     - Logic and clock
   * - ``channel_written`` (packet decoder)
     - 16
     - Set in CHANNEL_HIGH on beat 63 for the user in the decoder's
       ``user`` register, cleared only by the decoder's reset. On the
       ungated clock.
   * - ``slot_written`` (each descriptor slot)
     - 48
     - Copy of the 16 flags, on the slot's gated clock, whose gate opens
       when the decoder takes a GROUP into that slot.
   * - ``event_written`` (each event store entry)
     - 2
     - The flag of the entry's user in its slot's copy, every cycle.
   * - ``written_s22`` (post-processor)
     - 1
     - The entry at ``pointer_s21``. Its inverse joins the zero-signal case
       at the output stage.

Each entry's flag is registered because the lookup, a three-way slot
select and a sixteen-way user select, did not fit beside the clamp in the
output stage. In the change's first layout (R18-1) it was read there and
missed setup at SS by 213 ps (``runs/eco1.rst``). The slot's copy does not change
while the group is in flight, and an event store entry is written at least
21 cycles before its value reaches stage 21, so the registered flag is
always the one that the output stage needs.

Releases 1.2 to 1.4 carried the flags as an engineering change on routed
tops, the last in metal only on the spare top (release 1.4, layout R22).
How each was made is kept in the run records (``runs/eco1.rst`` and
``runs/spares.rst``).

Spare cells
-----------

From release 1.4 both levels carry spare cells in their base layers, so that
a later functional fix needs new metal and via masks only. A spare is a
placed cell whose data inputs are tied low and whose output is open. A
metal-only change takes a spare off its tie and wires it into the patch,
and every repair of such a change must also be made from spares, because
no cell can be added, moved, sized or removed.

Mix and count
~~~~~~~~~~~~~

The mix follows ECO 1, the one functional change made so far. Its patch, as
built on the routed top, is 67 scan flops and 155 gates in four places: the
packet decoder (the 16 flags and their set logic), the descriptor table
(the 48 slot copies), the event store (the lookup of each entry's flag) and
the post-processor's output stage. The table gives the patch by type and
region, and the spares that each region's clusters hold. The pool is sized
so that ECO 1 uses at most half of the spares of any type within reach of
its logic. Reach is the clusters of the region whose logic a patch cell
serves. A cluster sits beside the registers that a change of its region
reads or replaces, and a taken spare must lie within 100 um of the logic it
joins, which at SS costs a new wire about 20 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Type
     - Decoder patch
     - Decoder spares
     - Table patch
     - Table spares
     - Event store patch
     - Event store spares
     - Output patch / spares
   * - SDFHx1
     - 16
     - 32
     - 48
     - 96
     - 2
     - 8
     - 1 / 16
   * - INVx1
     - 26
     - 56
     - 0
     - 24
     - 0
     - 8
     - 2 / 8
   * - INVx2
     - 9
     - 24
     - 0
     - 0
     - 12
     - 24
     - 0 / 4
   * - AND3x1, NOR3x1
     - 3, 1
     - 8, 8
     - 0
     - 0
     - 0
     - 0
     - 0
   * - AND5x1
     - 16
     - 32
     - 0
     - 0
     - 0
     - 0
     - 0
   * - OA21x2
     - 16
     - 32
     - 0
     - 0
     - 0
     - 0
     - 0 / 4
   * - OR2x2
     - 0
     - 0
     - 0
     - 0
     - 6
     - 16
     - 0 / 4
   * - OA222x2
     - 0
     - 0
     - 0
     - 0
     - 32
     - 64
     - 0
   * - AO22x1
     - 0
     - 8
     - 0
     - 12
     - 28
     - 56
     - 0 / 4
   * - AOI22x1, NOR2x1
     - 0
     - 0, 8
     - 0
     - 0, 12
     - 2, 0
     - 8, 4
     - 1, 1 / 4, 8

The decoder has four clusters of 58 cells beside its state, user and beat
count registers, the descriptor table twelve clusters of 17 spread over its
slots, the event store four clusters of 52 beside its entries, and the
output stage four clusters of 21 beside the tag and zero-signal delays and
the clamp. Each cluster of these regions also holds two BUFx2 and one or two
HB2xp67 (the kit's delay cell) for repair, and a NAND2x1 and a NOR2x1 for
small fixes. The top adds clusters where later changes are likeliest and
ECO 1 did not reach: four in the ingest router and eight among the feeders,
each of 4 SDFHx1, 2 INVx1, INVx2, 2 BUFx2, BUFx4, HB2xp67, 2 NAND2x1,
2 NOR2x1, AND2x2, OR2x2, AO22x1, AOI22x1, OA21x2 and XOR2x1 (21 cells, the
same kit as the output stage's). In all the top holds 980 spares in 36
clusters and 152 ties, about 2% of its cells. The tile holds 8 clusters of
the same kit with a second XOR2x1 (22 cells, 176 in all, with 24 ties):
three by the accumulators and layer sums, three by the lane products and
two by the operand, result and power logic. A tile fix lands in all eight
tile instances at once, so the tile's pool is kept small and general.

Synthesis of the RTL with the flags, with every cell but the spare types
barred, gives the mapping that a later change would most likely arrive in
(release 1.4). It maps ECO 1 to 67 flops and 254 gates, 34 of
which it shares with existing logic, and it uses AND2x2, AO21x1, OA21x2,
OAI21x1 and far more INVx1 in the event store lookup where the hand patch
uses OA222x2 and AO22x1. The pool does not cover that mapping within reach:
AO21x1 and OAI21x1 are in no kit, and AND2x2, OA21x2 and INVx1 fall short
beside the event store. A change in that form must first be mapped by hand
to the kit's types, as ECO 1 was.

Spares in the layout
~~~~~~~~~~~~~~~~~~~~

The spares go in by a stage of their own between placement and the clock
tree (``flow/spares.tcl`` with each level's plan). For each region the
cluster centres come from a few rounds of k-means over the region's
registers, and every spare takes the free site nearest its cluster's
centre, so a cluster stays compact and the placed cells do not move.

Each unit of a region, that is each instance below the level that the
region's patterns reach (each of the feeders ``u_feeder0`` to
``u_feeder7``, for example), must have a cluster of its region beside it.
Beside means within the reach of a taken spare, 100 um in x and y together,
measured from the centre of the unit's cells to the centre of the cluster's
spares. The centre stands for the whole unit, so a wide unit can have cells
farther than the reach from every cluster (the ingest router does).

Every spare input but a flop's clock and scan pins goes to a TIELOx1 cell
of its own cluster, with at most 16 inputs on a tie, so a taken spare
changes no other cluster. A tie that a change leaves with no input keeps its
net, now empty. Removing the net made sign-off's frozen check count the tie
as a removed cell (24 ties in run C10), so since run C10b the change keeps
it. Spare gates and ties
are dont_touch, so that repair neither sizes nor removes them and the
removal of unloaded cells passes them by.

Spare flops are SDFHx1 scan flops like every other register. They take the
ungated clock and the scan enable, and each goes into a scan chain behind
the nearest scan flop, so full scan holds and the scan-shift simulation
shifts through them; at the top the chains are restitched by location with
the clock tree. They join the tree free, and are made dont_touch once it is
built, so that repair keeps them SDFHx1. A register of a gated clock, such
as ECO 1's slot copies, is made by moving the spare's clock pin to the
nearest leaf of that clock gate, within 15 um, with at most four new sinks
on one leaf and only on a leaf whose sinks all hold by 8 ps or more at FF.
That is a change in metal only. Spares keep their names in a change, so
equivalence pairs a taken spare flop with the RTL register by its logic.

A metal-only change repairs hold with spares alone. An endpoint under the
routed hold margin (4.3 ps) at FF gets the nearest free HB2xp67 or BUFx2 in
front of its pin, in up to three rounds, and the stage stops if setup or
hold is still negative. The list of every spare (name, type, place, region,
free or used), with the distance from each unit to the nearest cluster of
its region, is generated from the routed layouts by ``scripts/spare_list.py``
into the run records. It fails when a cluster spans more than 40 um, when a
region has other than its planned number of clusters, or when a unit has no
cluster beside it.
