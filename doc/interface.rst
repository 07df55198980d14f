Dessau-SINR interface
=====================

Dessau-SINR takes channel vectors, precoders, group descriptions and a CQI
table as packets on a 256-bit AXI4-Stream ingest port, and returns one 64-bit
beat per SINR value on an AXI4-Stream result port. Everything runs on one
clock. The results depend only on the order of the packets in the ingest
stream, never on gaps or stalls on either port, so a testbench can compare
against the model beat for beat while it inserts any delays it likes. The
arithmetic behind each value is given in the specification, section
Arithmetic.

Ports
-----

All ports are registered inside the block. Every input ends at registers
and every output comes from one, and ``result_tready`` passes only the load
enables of the output slice before it reaches the slice's registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 1474.56 MHz in functional mode and 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low (see Reset).
   * - ``ingest_tdata``
     - in
     - 256
     - Ingest data, one header or payload beat.
   * - ``ingest_tvalid``
     - in
     - 1
     - Ingest beat valid.
   * - ``ingest_tready``
     - out
     - 1
     - The block accepts an ingest beat.
   * - ``ingest_tlast``
     - in
     - 1
     - Last beat of a packet.
   * - ``result_tdata``
     - out
     - 64
     - One SINR value with its group, layer, subband and user.
   * - ``result_tvalid``
     - out
     - 1
     - Result beat valid.
   * - ``result_tready``
     - in
     - 1
     - The sink accepts a result beat.
   * - ``result_tlast``
     - out
     - 1
     - Last value of a group.
   * - ``scan_en``
     - in
     - 1
     - High in scan shift, low in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs.

Ingest stream
-------------

The ingest port uses ``TDATA``, ``TVALID``, ``TREADY`` and ``TLAST`` of
AXI4-Stream. All bytes of a beat are valid. The source follows the usual
rule that, once ``ingest_tvalid`` is high, the beat and ``ingest_tlast`` stay
unchanged until the beat is accepted. The block never waits for
``ingest_tvalid`` before raising ``ingest_tready``, and the source may leave
gaps anywhere, inside packets too.

``ingest_tready`` comes from a register. When the decoder stops, up to two
more beats can be accepted before the source sees ``ingest_tready`` low. Those
two beats are held in the port and processed in order. An accepted beat is
never lost, except to a reset. ``ingest_tready`` can fall at any beat of a
packet. It is low while a packet waits for an ordering rule (see Ordering),
and a CHANNEL payload is accepted at one beat every two cycles because both
halves of a beat go to the same single-port SRAM. Other beats are accepted one
a cycle.

Packets
~~~~~~~

Every packet begins with a header beat, and ``ingest_tlast`` marks its last
beat.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Use
   * - [3:0]
     - type
     - Packet type, see the next table.
   * - [7:4]
     -
     - Ignored.
   * - [15:8]
     - group g
     - PRECODER and GROUP. Bank g mod 2, and the group number in results.
   * - [18:16]
     - L - 1
     - PRECODER and GROUP. Number of layers less one (L = 1 to 8).
   * - [19]
     -
     - Ignored.
   * - [23:20]
     - user u
     - CHANNEL.
   * - [63:24]
     -
     - Ignored.
   * - [255:64]
     - descriptors
     - GROUP only, ignored in other types.

Fields that a type does not use are ignored, and sources should send them as
zero.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 10 16 14 60

   * - Type
     - Name
     - Beats
     - Payload
   * - 0
     - NOP
     - 1
     - None. A NOP has no effect, and a source sends one to resynchronize
       after a reset.
   * - 1
     - CONFIG
     - 2
     - The CQI table.
   * - 2
     - CHANNEL
     - 65
     - The channel vector h of user u on all 16 subbands.
   * - 3
     - PRECODER
     - 1 + 64 L
     - The precoders w_0 to w_(L-1) of group g on all 16 subbands.
   * - 4
     - GROUP
     - 1
     - The layer descriptors of group g. Accepting it queues the group for
       computation.
   * - 5 to 15
     - reserved
     - any
     - Discarded through ``ingest_tlast``, with no other effect.

A complex element is 32 bits with I in [15:0] and Q in [31:16], both signed
Q1.15. Payload beats carry eight elements, element k of the beat at bits
[32k+31:32k].

CONFIG
  The payload beat holds the CQI table, entry i at bits [16i+15:16i]
  (i = 0 to 15), see Registers. The table is written only when the payload
  beat arrives. A CONFIG that ends with its header is not applied.

CHANNEL
  Payload beat b (0 to 63) holds elements 8q to 8q+7 of h_u on subband s,
  where s = b / 4 and q = b mod 4. It is written to the channel SRAM of tile
  s / 2 as two 128-bit words: word 2q from bits [127:0] and word 2q+1 from
  bits [255:128], at address {u[3:0], s mod 2, word[2:0]}. For example, beat
  37 of a CHANNEL packet for user 3 carries elements 8 to 15 of subband 9 and
  is written to tile 4 at addresses 0x3A and 0x3B.

PRECODER
  Payload beat b (0 to 64L-1) holds elements 8q to 8q+7 of the precoder w_j
  on subband s, where j = b / 64, s = (b / 4) mod 16 and q = b mod 4. It is
  written as one 256-bit word to bank g mod 2 of tile s / 2, at address
  {j[2:0], s mod 2, q[1:0]}. For example, in a PRECODER packet with L = 2,
  payload beat 70 carries elements 16 to 23 of w_1 on subband 1 and goes to
  tile 0 at address 0x0E. Words of layers L to 7 keep their old contents.

GROUP
  Layer l (0 to L-1) has a 24-bit descriptor at bits [64+24l+23:64+24l].
  Descriptors of layers L to 7 are ignored.

  .. list-table:: Layer descriptor
     :header-rows: 1
     :widths: 16 20 64

     * - Bits
       - Field
       - Use
     * - [3:0]
       - user
       - Index of the layer's channel vector in the channel SRAMs.
     * - [7:4]
       - cqi
       - Reported CQI, selects the CQI table entry.
     * - [23:8]
       - offset
       - Outer-loop offset, signed Q7.8 dB, added to the layer's SINR.

  Example: group 5 with two layers, layer 0 for user 3 at CQI 8 with an
  offset of +1.0 dB, and layer 1 for user 7 at CQI 12 with -0.5 dB. The
  header beat is, as 32-bit words from bit 255 down to bit 0::

    00000000 00000000 00000000 00000000 0000ff80 c7010083 00000000 00010504

Framing and malformed packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder counts beats from the header and compares the count with
``ingest_tlast`` only as the table below describes.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ingest_tlast`` before the expected last beat
     - The packet ends there. Payload beats already accepted stay written,
       and the rest of the SRAM words keep their old contents. A CONFIG cut
       this way is not applied. A cut CHANNEL leaves its user's channel
       flag as it was (see Channel flags).
   * - No ``ingest_tlast`` on the expected last beat
     - The packet is processed as if complete, and the following beats are
       discarded up to and including the next beat with ``ingest_tlast``.
   * - Reserved type (5 to 15)
     - Discarded up to and including the next beat with ``ingest_tlast``.
   * - GROUP whose bank holds fewer layers than the GROUP names
     - The missing precoders are whatever the bank holds at those
       addresses, which is undefined if they were not written since reset.
       Every layer's leakage uses them, so the results of every layer are
       then undefined, except that a layer whose channel flag is clear
       still reports -10.0 dB (see Channel flags).

Result stream
-------------

The result port uses ``TDATA``, ``TVALID``, ``TREADY`` and ``TLAST``. Once
``result_tvalid`` is high, the beat stays unchanged until it is accepted.
``result_tready`` may be low for any number of cycles. The block then stops
issuing reads once its result FIFO has no room for another layer. No
result is lost, and nothing else in the block holds. ``result_tready`` drives
only the output slice of the port, and each beat is sent once.

.. list-table:: Result beat
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - sinr
     - SINR, signed Q7.8 dB, from -2560 (-10.0 dB) to +10240 (+40.0 dB).
   * - [19:16]
     - subband
     - 0 to 15.
   * - [22:20]
     - layer
     - 0 to L-1.
   * - [23]
     -
     - Always 0.
   * - [31:24]
     - group
     - Group number g from the GROUP header.
   * - [35:32]
     - user
     - User of the layer.
   * - [63:36]
     -
     - Always 0.

Groups leave in the order their GROUP packets were accepted, and the beats of
two groups never interleave. A group of L layers gives 16 L beats. The tiles
finish both subbands of a layer at once, tile t holding subbands 2t and 2t+1,
and the values leave in the order they are produced: first the even subbands
of layers 0 to L-1, then the odd subbands of layers 0 to L-1, and within each
layer the subbands in rising order. ``result_tlast`` is set on subband 15 of
layer L-1, the group's last beat.

.. list-table:: Result order for L = 2
   :header-rows: 1
   :widths: 20 15 50 15

   * - Beats
     - Layer
     - Subbands, one beat each
     - ``tlast``
   * - 0 to 7
     - 0
     - 0, 2, 4, 6, 8, 10, 12, 14
     - 0
   * - 8 to 15
     - 1
     - 0, 2, 4, 6, 8, 10, 12, 14
     - 0
   * - 16 to 23
     - 0
     - 1, 3, 5, 7, 9, 11, 13, 15
     - 0
   * - 24 to 31
     - 1
     - 1, 3, 5, 7, 9, 11, 13, 15
     - 1 on beat 31

For the group of the GROUP example above, beat 31 (layer 1, subband 15,
user 7, group 5) with an SINR of 7.89 dB (0x07E4) reads 0x00000007051F07E4.

Registers
---------

The block has three register sets that packets write. None can be read back
through the ports.

CQI table
~~~~~~~~~

Sixteen entries ``snr_db[0]`` to ``snr_db[15]``, each a signed Q7.8 value in
dB, map a layer's reported CQI to the SNR that sets its noise term. A CONFIG
packet writes all sixteen at once. Reset sets ``snr_db[i]`` to
(2i - 6) x 256, that is -6 dB to +24 dB in 2 dB steps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 12 18 18

   * - Entry
     - Reset value
     - dB
     - Entry
     - Reset value
     - dB
   * - 0
     - 0xFA00
     - -6.0
     - 8
     - 0x0A00
     - +10.0
   * - 1
     - 0xFC00
     - -4.0
     - 9
     - 0x0C00
     - +12.0
   * - 2
     - 0xFE00
     - -2.0
     - 10
     - 0x0E00
     - +14.0
   * - 3
     - 0x0000
     - 0.0
     - 11
     - 0x1000
     - +16.0
   * - 4
     - 0x0200
     - +2.0
     - 12
     - 0x1200
     - +18.0
   * - 5
     - 0x0400
     - +4.0
     - 13
     - 0x1400
     - +20.0
   * - 6
     - 0x0600
     - +6.0
     - 14
     - 0x1600
     - +22.0
   * - 7
     - 0x0800
     - +8.0
     - 15
     - 0x1800
     - +24.0

Descriptor table
~~~~~~~~~~~~~~~~

A GROUP packet is stored in one of three slots, one for each group in flight
(queued, computing and draining through the post-processor). The slot index
is the group tag that travels with the group's reads and results. A slot is
freed when the group's last value enters the result FIFO. Reset frees all
three.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Bits
     - Source
   * - group number
     - 8
     - GROUP header [15:8]. Its parity selects the precoder bank.
   * - layers less one
     - 3
     - GROUP header [18:16].
   * - user, per layer
     - 4 x 8
     - Layer descriptor [3:0].
   * - cqi, per layer
     - 4 x 8
     - Layer descriptor [7:4].
   * - offset, per layer
     - 16 x 8
     - Layer descriptor [23:8].
   * - channel flags
     - 16
     - Copy of the channel flags, taken when the decoder takes the GROUP.

Channel flags
~~~~~~~~~~~~~

The block keeps one flag for each of the 16 users. A set flag means that the
decoder has taken a complete CHANNEL packet for that user since reset. The
flags change when the decoder takes a beat, in stream order, and not when the
port accepts it: the two beats that can wait in the port (see Ingest stream)
have no effect until the decoder takes them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Flag of user u
   * - Reset
     - Cleared, for all users.
   * - The decoder writes the upper half of the 64th payload beat of
       CHANNEL u
     - Set at the end of that cycle, whether or not the beat carries
       ``ingest_tlast``.
   * - CHANNEL u cut by ``ingest_tlast`` after 0 to 63 payload beats
     - Unchanged. The words it wrote stay written, as section Framing and
       malformed packets says.

Nothing else changes a flag. A packet that the decoder discards, such as the
rest of a packet cut by reset or a CHANNEL sent after reset without a NOP in
front of it, never sets one. A flag that is set stays set until the next
reset, and a cut CHANNEL after a complete one leaves the mix of old and new
words that release 1.1 defined.

When the decoder takes a GROUP packet into a descriptor slot, the slot takes
a copy of all 16 flags. The decoder writes a CHANNEL beat's two halves in
the cycle it takes the beat and in the next one, and takes the next header
at the earliest in the cycle after that, so a GROUP right behind a complete
CHANNEL copies the flag that the CHANNEL set. A layer whose user's flag is clear in
that copy reports -2560 (-10.0 dB) on all 16 subbands, without its offset,
exactly as a zero channel vector does. Its result beats keep their order and
their user, layer and group fields. The other layers of the group are
unchanged, because a layer's signal, leakage and norm use only its own
channel vector.

Outcomes changed from release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The flags change results only for a layer whose user has no complete
CHANNEL since reset. Every other stream gives release 1.1's results bit for
bit, and the locked vectors of release 1.1 pass unchanged. The table lists
each changed outcome with what release 1.1 said of it. Of the results,
release 1.1 left all open but one, the subbands that a cut CHANNEL wrote
whole. The scan chains, which the layout decides, change with every layout.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stream between the last reset and the GROUP
     - With the flags (release 1.3 on)
     - Release 1.1
   * - No CHANNEL u, or only CHANNEL u packets that end with their header
       (whatever came before the reset)
     - -10.0 dB on every subband
     - Undefined. Section Reset: SRAM contents count as undefined until
       they are written again. Release 1.1's framing table also listed a
       GROUP naming a user not written since reset as undefined.
   * - Only cut CHANNEL u packets, the longest with b payload beats (1 to
       63)
     - -10.0 dB on every subband
     - Subbands floor(b/4) to 15 read words not written since reset and
       were undefined, by section Reset. Subbands 0 to floor(b/4) - 1,
       which the cut wrote whole, were defined by the framing table: beats
       already accepted stay written (none for b = 1 to 3). These subbands
       are the one result that the flags change from a defined value. The
       change is accepted as part of the flag rule, whose purpose is that a
       layer without a complete channel vector since reset reports the
       minimum, -10.0 dB. Keeping those subbands would also take a count of
       whole subbands for each user and a copy in each slot, about 320
       flops, beyond the change's budget of 500 cells.
   * - Scan chains (test mode)
     - Set by the layout, with the flags' 67 flops and the spare flops on
       the chains (section Scan)
     - 16 chains of 2,190 flops, chain 6 of 2,181. Chains 1, 7 and 8
       inverted.

The framing table's row for a GROUP whose bank holds fewer precoders than it
names now says that every layer is undefined then, where release 1.1 wrote
"the extra layers". The block behaves as before. Every layer's leakage uses
the missing precoders, so release 1.1's wording was too narrow.

A stream with a complete CHANNEL u since reset gives the same results as in
release 1.1, whatever followed the complete packet: a cut CHANNEL u leaves the
mix of old and new words, and a complete one the new vector.

Ordering
--------

The decoder handles packets strictly in stream order, so a packet that waits
also holds the packets behind it. Groups are counted in the order their
GROUP packets were accepted, whether they are queued, computing or draining.
Each rule below is decided when requests meet, and its outcome is the same
as if each packet had been processed completely before the next one arrived.
Because write and read paths have the same latency to all SRAMs, a write
issued before a read also lands before it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - PRECODER g while an accepted group that uses bank g mod 2 still has
       reads to issue
     - The PRECODER waits until that group has issued its last read. The
       group uses the old contents of the bank, and groups accepted after the
       PRECODER use the new ones. The wait may hold the header or the first
       payload beat.
   * - PRECODER g while groups use only the other bank
     - No wait. The order is free.
   * - Two PRECODER packets for the same bank, no GROUP for that bank
       between them
     - Both are written in stream order. The second overwrites the words it
       carries, and the other words keep the first packet's values. The bank
       is chosen only by the parity of the group number, so P(0), P(2), G(0)
       computes group 0 with the precoders of P(2).
   * - CHANNEL while any accepted group still has reads to issue (queued or
       computing)
     - The CHANNEL waits until every accepted group has issued its last
       read. Groups accepted before it use the old vector on all
       subbands, and groups accepted after it use the new one.
   * - CHANNEL for a user that no group in flight uses
     - The same wait. The rule does not look at users. The tiles may idle,
       and no result changes.
   * - Two CHANNEL packets for the same user
     - Both are written in stream order, and later groups use the second.
   * - GROUP after writes (CHANNEL or PRECODER)
     - The group starts computing only after all writes accepted before its
       GROUP packet have been issued, and it uses all of them.
   * - CONFIG while any slot is occupied
     - The CONFIG waits until every earlier group has left the
       post-processor. Earlier groups use the old table and later groups the
       new one. The tiles idle during the wait, because later packets wait
       behind the CONFIG.
   * - A fourth GROUP while three slots are occupied
     - The GROUP waits until the oldest group's last value enters the result
       FIFO, then takes the freed slot. Nothing is lost.
   * - CONFIG against CHANNEL or PRECODER, and NOP against anything
     - No shared resource. The order is free.

A channel SRAM never sees a read and a write in the same cycle, and a
precoder bank is never written while a group that uses it has reads left.

Channel flags and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~~

A group sees the channel flags as they stand when the decoder takes its
GROUP packet. The decoder takes packets in stream order, so that copy
reflects every CHANNEL packet before the GROUP and none after it. Two rules
of the table above make the outcome exact. A group starts only after all
writes accepted before its GROUP have been issued, and the write and read
paths have the same latency, so the group reads every word of the CHANNELs
that its copy counts. A CHANNEL waits until every accepted group has issued
its last read, so no later CHANNEL changes a vector while a group that copied
its flag still reads it. For layer l of group G, served to user u:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Stream
     - Layer l of G
   * - No CHANNEL u between the last reset and G
     - -10.0 dB on every subband.
   * - Complete CHANNEL u before G, and no CHANNEL u after it
     - Computed from that vector.
   * - G, then CHANNEL u
     - The CHANNEL waits for G's last read, and G reports as if the CHANNEL
       were not there (-10.0 dB if no complete CHANNEL u came between the
       last reset and G).
       Groups accepted after the CHANNEL use the new vector.
   * - G arrives while CHANNEL u is being written
     - G's header waits behind the CHANNEL's last beat, so G sees the
       outcome of the whole CHANNEL.
   * - Complete CHANNEL u, CHANNEL u cut by ``ingest_tlast``, then G
     - The flag stays set, and G computes from the mix of old and new
       words, as section Framing and malformed packets defines.
   * - CHANNEL u cut by ``ingest_tlast`` with no complete CHANNEL u since
       reset, then G
     - -10.0 dB on every subband. Release 1.1 defined the subbands that the
       cut wrote whole, and the change is accepted as part of the flag rule
       (section Outcomes changed from release 1.1).
   * - Cut CHANNEL u, complete CHANNEL u, then G
     - Computed from the complete vector.
   * - Complete CHANNEL u, reset, then G
     - -10.0 dB. Reset clears the flags but not the SRAMs.
   * - Reset during CHANNEL u, then G
     - -10.0 dB. The payload beats written before the reset stay in the
       SRAM and the reset clears the flag, also when the decoder took the
       64th beat before the reset reached it. Those words never reach a
       result, because only a complete CHANNEL u sets the flag again, and it
       rewrites all 128 words. After the reset the rest of the
       cut CHANNEL, or the source's NOP, is discarded as section Reset
       describes, and G must follow it.
   * - Two groups in flight naming u, CHANNEL u between their GROUP packets
     - Each group keeps its own copy. The CHANNEL waits for the first
       group's last read, so the first group uses the old vector and flag
       and the second the new ones. After a cut CHANNEL both groups have the
       same flag. If it is set, the second group computes from the mix of
       old and new words, and if it is clear, both report -10.0 dB.
   * - G's bank holds fewer layers than G names
     - -10.0 dB if u's flag is clear. Otherwise as section Framing and
       malformed packets says: undefined if the missing precoders were not
       written since reset.

Keeping the tiles busy
~~~~~~~~~~~~~~~~~~~~~~

The tiles run back to back when the stream sends the precoders of the next
group before its GROUP packet, while the current group computes:

.. code-block:: text

   NOP  CONFIG  CHANNEL x 16  P(0) G(0)  P(1) G(1)  P(2) G(2) ...

When group g starts, group g-1 has issued its last read, so P(g+1), which
writes the bank of g-1, goes ahead at once and G(g+1) is queued before g ends.
The next group then starts in the cycle after g's last chunk. A CONFIG or
CHANNEL packet between groups lets the pipeline drain, and a full reload of 16
users between G(g) and P(g+1) idles the tiles for about 2,600 cycles. Updates
are best sent in bursts between groups for that reason. Groups of three layers or fewer are limited by
the ingest port rather than by the tiles (see the specification, section
Throughput).

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk`` and acts only while
``scan_en`` is low. It must stay low for at least 16 cycles with ``scan_en``
low. A reset clears
all registers of the block: the decoder, the descriptor table (groups in
flight are dropped with the results they have not yet sent), the CQI table
(to its reset values), the channel flags, the FIFOs, the operand and tile
pipelines and the accumulators. SRAM contents are not cleared and count
as undefined until they are written again. A layer whose channel flag is
clear reports -10.0 dB, so an unwritten channel vector never reaches a
result. An unwritten precoder can, as section Framing and malformed packets
says.

The reset reaches the units through a tree of four register stages (the
pin register and three tree stages). Counting the first rising edge of
``clk`` that samples ``rst_n`` low as edge 0, every register takes its reset
value at edge 4, and beats accepted at edges 0 to 4 are lost. Counting the
first edge that samples ``rst_n`` high as edge 0, every unit leaves reset at
edge 4 and ``ingest_tready`` is high after it, so the first beat can be
accepted at edge 5.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - While the block is in reset
     - After reset
   * - ``ingest_tready``
     - Low
     - Rises once all units have left reset.
   * - ``ingest_tdata``, ``ingest_tvalid``, ``ingest_tlast``
     - Ignored
     - Beats are discarded up to and including the first beat with
       ``ingest_tlast``.
   * - ``result_tvalid``
     - Low, a beat that was waiting is dropped
     - Low until the first group after reset produces a value.
   * - ``result_tdata``, ``result_tlast``
     - Zero
     - Zero until the first value.
   * - ``result_tready``
     - Ignored
     - Normal.
   * - ``scan_out``
     - No function in functional mode
     - No function in functional mode.

Beats accepted in the cycles between ``rst_n`` falling at the pin and the
reset reaching the ingest port are lost with the rest of the cut stream. A
group whose results were being sent ends without ``result_tlast``, and the
sink learns of the reset from the system, not from this port.

Because a reset of this block alone can cut the ingest stream in the middle
of a packet, the decoder discards beats up to and including the first
beat with ``ingest_tlast`` after each reset. A source that is in the middle
of a packet by its own handshakes when ``ingest_tready`` rises again
finishes that packet, which is then discarded. Every other source sends a
NOP first, which is discarded in the same way. That includes a source whose
packet ended at edges 0 to 4: those beats are lost, and a GROUP sent next
without a NOP would be discarded. Each test stream therefore begins with a NOP. A beat presented in the first
cycle after reset ends is held by the source until ``ingest_tready`` rises and
is then handled by the same rule.

Scan
----

In scan shift ``scan_en`` is high and ``clk`` runs at 100 MHz. There are
sixteen chains. Chain 2t+k enters at ``scan_in[2t+k]``, passes through the
top's flops and through chain k of tile t (k = 0, 1), and leaves at
``scan_out[2t+k]``. The flops invert their data along the chain. A change from
scan shift back to functional mode must be followed by a reset.

The tile has two chains of 871 flops, 16 of them spare flops. Each of the
top's 16 chains passes through one tile chain of 871. In release 1.4's
handed-off top (layout R22), which has the logic of the mainline RTL, the
chains hold 2,201 to 2,257 flops, spare flops included, so a full load takes
2,257 cycles. Chains 2, 3, 5, 7, 10 and 15 return the complement of what was
shifted in, and the others return it unchanged. Release 1.3's chains 1, 4, 7
and 12 inverted. The layout decides the lengths and which chains invert, so
release 1.5's layout gives its own.

Tile ports
----------

The tile (``sinr_tile``) is instantiated eight times in the top as
``u_tile0`` to ``u_tile7``. Its ports are given here for integration. All
inputs are registered inside the tile, and all outputs come from registers.
K is ``LANES`` in ``sinr_pkg`` (4 in this design).

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already pipelined by the top.
   * - ``scan_en``
     - in
     - 1
     - Scan enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Two scan chains. The RTL ties ``scan_out`` to 0, and the chains are
       stitched in layout.
   * - ``op_valid``
     - in
     - 1
     - A chunk is present. When low, the other ``op_`` inputs are ignored
       and the accumulators hold.
   * - ``op_first``
     - in
     - 1
     - First chunk of an inner product.
   * - ``op_last``
     - in
     - 1
     - Last chunk of an inner product.
   * - ``op_kind``
     - in
     - 2
     - 0 LEAK, 1 SIGNAL, 2 NORM.
   * - ``op_tag``
     - in
     - 6
     - {slot[1:0], layer[2:0], sub}.
   * - ``op_h``
     - in
     - 32K
     - K elements of the layer's channel vector, element k at [32k+31:32k].
   * - ``op_w``
     - in
     - 32K
     - K elements of the operand (a precoder, or h itself for NORM).
   * - ``res_valid``
     - out
     - 1
     - One cycle at the end of each layer.
   * - ``res_tag``
     - out
     - 6
     - ``op_tag`` of the layer's NORM product.
   * - ``res_signal``
     - out
     - 32
     - Power of the SIGNAL product.
   * - ``res_leakage``
     - out
     - 35
     - Sum of the powers of the LEAK products.
   * - ``res_norm``
     - out
     - 32
     - Power of the NORM product.

An inner product is CHUNKS = 32 / K valid chunks, from one with ``op_first``
to one with ``op_last``, and cycles with ``op_valid`` low may come anywhere
in between. A layer is any number of LEAK products and one SIGNAL product, in
any order, followed by its NORM product. The end of the NORM product emits
the layer's sums on the ``res_`` ports and clears them for the next layer.

``res_valid`` follows the last chunk of the NORM product on ``op_`` by 8
cycles, whatever the bubbles before it. Between results the ``res_``
outputs keep the last result, and a reset clears them from its first
clock edge.
