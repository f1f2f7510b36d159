Veena-CRG interface
===================

Veena-CRG checks the invariant CRC of every packet on four ingress lanes, returns mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. This page gives what you can see at the ports and registers, with enough detail to verify the block from it. The arithmetic behind the numbers is derived in the specification.

Conventions
-----------

Cycle *n* of a clock is the period that ends with its rising edge *n*. A value that you present on an input in cycle *n* is sampled at edge *n*. A register loaded at edge *n* presents its value in cycle *n + 1*. All latencies below count cycles in this way, from the cycle in which an input is presented to the cycle in which the result is first presented.

Byte *b* of a beat is carried on bits ``8b+7`` down to ``8b``. A beat holds 32 bytes, and beat 0 of a 64-byte chunk or segment holds its bytes 0 to 31. Element *e* of a beat is the unsigned 32-bit integer on bits ``32e+31`` down to ``32e``.

The block parameter ``SLOTS`` is the number of output slots. It is a multiple of 256 between 1,280 and 2,048, and register ``CONFIG`` returns it. Slot numbers are 11 bits wide.

CRC definition
--------------

The invariant CRC is the Ethernet CRC-32 (polynomial 0x04C11DB7, reflected, initial value 0xFFFFFFFF, final inversion), so it equals ``zlib.crc32`` of the masked packet. The mask forces these variant header bytes of the first 64 bytes of a packet to 0xFF before the CRC is computed:

============  ==================
Byte offsets  Field
============  ==================
0 to 7        link header
9             traffic class
15            hop limit
44            reserved byte
============  ==================

An ingress packet carries its CRC in its last four bytes, least significant byte first. A good ingress packet therefore leaves the CRC register at the residue 0xDEBB20E3 before the final inversion. Ingress packets are 64 to 2,048 bytes long with the CRC field, so a packet has 1 to 32 chunks.

The reduced stream carries an output packet without its CRC field, and its length *L* counts only those bytes. *L* is 60 to 2,044 bytes, so a packet has 1 to 32 segments. The completion record returns the CRC of the masked reduced bytes, and the egress packetizer appends it least significant byte first. The packet that leaves is then 64 to 2,048 bytes long and passes the same ingress check at the next hop.

Clocks, resets and test inputs
------------------------------

==========  =========  ====================================================================
Port        Direction  Description
==========  =========  ====================================================================
clk         input      core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
rst_n       input      core reset, active low, synchronous to ``clk``
ring_clk    input      register ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n  input      ring reset, active low, synchronous to ``ring_clk``
test_mode   input      holds the clock gates open, 0 in functional mode
scan_en     input      scan shift enable, 0 in functional mode
scan_in     input      16 scan chain inputs
scan_out    output     16 scan chain outputs
==========  =========  ====================================================================

Hold ``rst_n`` low for at least 8 cycles of ``clk`` and ``ring_rst_n`` low for at least 4 cycles of ``ring_clk``. At power-up, hold ``rst_n`` low until ``ring_rst_n`` has been low for 4 cycles of a running ``ring_clk``. After that, either reset can be applied alone. The order matters because the ring side of the register crossing has no defined state before its first ring reset, and a request that it raises once the core has left reset can be performed as a register access that no master sent.

Ingress lanes
-------------

Each lane *n* (0 to 3) taps one beat per cycle. The lanes have no backpressure.

===============  =========  ======  ==============================================================
Port             Direction  Width   Description
===============  =========  ======  ==============================================================
ig\ *n*\ _valid  input      1       a beat is present
ig\ *n*\ _start  input      1       first beat of a packet
ig\ *n*\ _end    input      1       last beat of a packet
ig\ *n*\ _bytes  input      6       valid bytes of the end beat, 1 to 32
ig\ *n*\ _ctx    input      6       context of the packet
ig\ *n*\ _slot   input      11      output slot of the packet, read on its start and end beats
ig\ *n*\ _data   input      256     beat data
===============  =========  ======  ==============================================================

A packet is a sequence of 64-byte chunks on one context. A chunk is two beats in consecutive cycles, or one beat when the packet ends in its first half. Chunks of different contexts interleave freely. The next chunk of a context may start in the cycle after the last beat of its previous chunk, so chunks of one context can be two cycles apart.

The lane takes the context from the first beat of each chunk. It takes the slot from the start beat and from the end beat, which must name the same slot. On the end beat ``ig_bytes`` gives the valid bytes of that beat, and the value 0 or a value above 32 is taken as 32. The bytes after the last valid byte are taken as zero. On other beats ``ig_bytes`` is ignored.

The lane follows each context from its start beat to its end beat. It handles these cases as follows.

* The second beat of a chunk is taken as such whatever its ``ig_start``, ``ig_end`` and ``ig_ctx``.
* A first beat of a chunk without ``ig_start`` on a context that has no open packet is dropped with the rest of its chunk, and counted in ``LANEn_DROPPED``. When the dropped chunk holds an end beat, a bad verdict is posted to the slot of that end beat. This is how a lane treats a packet whose start it did not see.
* A beat with ``ig_start`` on a context with an open packet abandons the open packet, posts a bad verdict to the slot of the abandoned packet's start beat, counts it in ``LANEn_FRAMING``, and starts the new packet.
* A first beat without ``ig_end`` that is not followed by a valid beat in the next cycle ends the chunk. The packet is abandoned, posts a bad verdict to the slot of its start beat, and is counted in ``LANEn_FRAMING``.
* A packet shorter than 64 bytes or longer than 32 chunks gets a bad verdict.
* A packet whose later chunks never arrive stays open. Its bad verdict is posted when the next ``ig_start`` on its context abandons it.

Verdicts
~~~~~~~~

Every packet that reaches its end beat posts one verdict to the slot of its end beat. The verdict is bad when the CRC register of the masked packet, with the zero padding of its last chunk removed, differs from the residue 0xDEBB20E3, or when the length is out of range, and such a packet is counted in ``LANEn_BAD``. An abandoned packet and a dropped chunk with an end beat post a bad verdict as listed above, which ``LANEn_BAD`` does not count.

Each verdict is decided by one beat, as the table shows. A verdict decided by a beat presented in cycle *n* is posted in the verdict table at edge *n + 11*.

===============================================  ==============================================================
Verdict                                          Deciding beat
===============================================  ==============================================================
packet that reaches its end beat                 its end beat
dropped chunk with an end beat                   that end beat
packet abandoned by a new start                  the beat with ``ig_start`` on its context
packet abandoned by a missing second beat        the first beat that is not followed by a valid beat
===============================================  ==============================================================

A beat with ``ig_start`` on a context with an open packet can decide two verdicts, the abandoned packet's and its own packet's when it also carries ``ig_end`` or is not followed by a valid beat. Each lane has two posting ports, so both are posted at edge *n + 11*. A verdict for a slot at or above ``SLOTS`` is not posted, and is counted in ``LANEn_SLOT_RANGE``, which then counts two in one cycle when both verdicts of a beat are out of range. A packet counted in ``LANEn_BAD`` is counted there even when its slot is out of range, because the lane does not know ``SLOTS``.

Residues
--------

For every valid ingress beat the lane sends the mod-3 residues of its eight elements, over all 256 bits whatever the byte count. The residues are those of the beat as presented on ``ig_data``, before the variant-field mask, so bytes past the end of a short beat count with whatever value they carry.

================  =========  ======  ==============================================================
Port              Direction  Width   Description
================  =========  ======  ==============================================================
rsd\ *n*\ _valid  output     1       residues of one beat of lane *n*
rsd\ *n*\ _value  output     16      residue of element *e* on bits ``2e+1`` and ``2e``, 0 to 2
================  =========  ======  ==============================================================

The residues of a beat presented in cycle *n* are presented in cycle *n + 4*, in exactly one cycle, and in beat order.

Reduced stream
--------------

=============  =========  ======  ================================================================
Port           Direction  Width   Description
=============  =========  ======  ================================================================
rs_valid       input      1       a beat is offered
rs_ready       output     1       the block takes a beat offered in this cycle
rs_data        input      256     beat data
rs_residue     input      16      predicted residues of the beat's elements, encoded as ``rsd_value``
rs_slot        input      11      output slot
rs_seg         input      5       segment number *j*, covering bytes ``64j`` to ``64j+63``
rs_half        input      1       0 for the segment's first beat, 1 for its second
rs_last        input      1       this is the packet's last segment
rs_bytes       input      6       valid bytes of this beat, read only in the last segment
=============  =========  ======  ================================================================

A beat is transferred at an edge where ``rs_valid`` and ``rs_ready`` are both high. Every segment is exactly two transfers, half 0 and then half 1, with no other beat between them and any number of idle cycles. A short last segment still sends both beats, and its second beat may carry no valid bytes. ``rs_slot``, ``rs_seg`` and ``rs_last`` are taken from half 0. In the last segment ``rs_bytes`` is 1 to 32 on half 0 and 0 to 32 on half 1, and half 1 may carry bytes only when half 0 carries 32. The packet length is then L = 64 *j* + bytes of half 0 + bytes of half 1. A byte count of 0 or above 32 on half 0, and above 32 on half 1, is taken as 32, and the bytes of half 1 are ignored when half 0 carries fewer than 32. Bytes after the last valid byte are taken as zero.

Segments of any slot arrive in any order, and consecutive segments may belong to one slot. The block accepts one beat in every cycle, so one segment every two cycles, for any slot order.

``rs_ready`` is registered. It is low during a core reset and while the slot store is cleared after it. It also falls while the completion queue lacks room for every segment that could still complete, which can only happen while ``cp_ready`` is low. With ``cp_ready`` high in every cycle, ``rs_ready`` stays high.

Residue check
~~~~~~~~~~~~~

The block computes the residues of every transferred beat over all 256 bits of ``rs_data`` as presented, before the variant-field mask and without trimming bytes past the end, and compares them with ``rs_residue``. Both sides therefore use the same definition, and an element that passes through the reduction unchanged keeps the residue that the lane sent. A mismatch is counted in ``RESIDUE_MISMATCH`` and poisons the slot, whose record then has status bit ``POISON``.

Segment fold and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each segment is folded into its slot's partial CRC. A slot completes when its last segment has been seen and every segment from 0 to the last one has been folded. The completing segment clears the slot and sends a record to the completion queue.

These cases are detected and counted.

* A beat with ``rs_half`` 1 that does not follow a half 0 is dropped and counted in ``RS_FRAMING``. A half 0 that follows a half 0 drops the first one and starts a new segment. The dropped half 0 counts in ``RS_FRAMING``, and not in ``RS_SLOT_RANGE`` whatever its slot.
* A segment for a slot at or above ``SLOTS`` is dropped and counted once in ``RS_SLOT_RANGE``.
* The residues of a beat that is dropped are still checked and counted, but poison nothing. A duplicate or a segment above the last is not dropped, and its mismatch poisons the slot.
* A segment whose number is already present in the slot is counted in ``DUPLICATE`` and is not folded. Its ``rs_last`` and ``rs_bytes`` are ignored, so a repeated segment that is marked last does not complete the slot. The record gets status bit ``FORMAT``. A duplicate is not counted in ``FORMAT_ERRORS``, even above the last segment.
* A segment numbered above the last segment, a length outside 60 to 2,044 bytes, or a second last segment with another number counts in ``FORMAT_ERRORS`` and gives status bit ``FORMAT``. The count is one for each segment that shows the condition: a segment above a known last one, or a last segment that finds higher segments present or gives a length out of range. A second last segment is folded, but its number and length are not taken. Its bytes are trimmed by its own ``rs_bytes``, as in any last segment.
* When ``FORMAT`` comes from a segment above the last, a second last segment or a length out of range, ``cp_crc`` is not defined. After a duplicate or a parity error it is the CRC of the segments that were folded.
* A parity error in the stored partial CRC counts in ``PARITY_ERRORS`` and gives status bit ``FORMAT``.

Completion
----------

===========  =========  ======  ==================================================================
Port         Direction  Width   Description
===========  =========  ======  ==================================================================
cp_valid     output     1       a completion record is offered
cp_ready     input      1       the egress packetizer takes the record offered in this cycle
cp_slot      output     11      slot of the completed packet
cp_crc       output     32      CRC-32 of the masked reduced bytes, after the final inversion
cp_status    output     4       status bits, 0 for a good packet
===========  =========  ======  ==================================================================

A record is transferred at an edge where ``cp_valid`` and ``cp_ready`` are both high, and the next record, if any, is presented in the following cycle. Each record is transferred exactly once, and records leave in the order in which their slots completed. ``cp_ready`` acts on the output register directly, so you may change it in every cycle.

====  ===========  ====================================================================
Bit   Name         Meaning
====  ===========  ====================================================================
0     BAD          a lane posted a bad verdict for the slot
1     POISON       a residue mismatch was seen on one of the slot's beats
2     NO_VERDICT   no verdict was posted for the slot
3     FORMAT       duplicate segment, segment above the last, length out of range or parity error
====  ===========  ====================================================================

When the completing segment's second beat is presented in cycle *n* and the completion queue is empty, the record is presented in cycle *n + 15* while ``cp_ready`` is high.

Register ring
-------------

============  =========  ======  ===============================================================
Port          Direction  Width   Description
============  =========  ======  ===============================================================
rg_in_valid   input      1       a frame byte from the upstream node
rg_in_data    input      8       frame byte
rg_out_valid  output     1       a frame byte to the downstream node
rg_out_data   output     8       frame byte
============  =========  ======  ===============================================================

The ring runs on ``ring_clk``. A frame is seven bytes presented in consecutive cycles with ``rg_in_valid`` high, and frames are separated by at least one cycle with ``rg_in_valid`` low.

====  =========  ==========================================================================
Byte  Name       Content
====  =========  ==========================================================================
0     hop        number of nodes still to pass before the addressed node
1     command    bit 0 write, bit 6 error (responses), bit 7 response. A request's bits 6
                 to 1 are ignored, and a response's bits 5 to 1 are zero.
2     address    register address
3     data 3     data bits 31 to 24
4     data 2     data bits 23 to 16
5     data 1     data bits 15 to 8
6     data 0     data bits 7 to 0
====  =========  ==========================================================================

The node forwards every byte three cycles after it is presented, because it must see command bit 7 before it lets the hop byte go. A request with hop count 0 is for this node. Other requests pass with the hop count decremented by one, and responses pass unchanged. The node answers its own request with a response frame of hop count 0, command bit 7 set, bit 0 copied from the request, bit 6 set on an error, the address, and the read data (for a read) or the written data (for a write). The response starts within 24 cycles of the request's last byte (in cycle *m + 8* for a request whose last byte is presented in cycle *m*, when the core answers at once). On an error the data bytes are zero.

The ring carries one request at a time. The master sends the next request only after the response to the previous one has come back, so a forwarded frame and a response never meet in the node.

Registers
~~~~~~~~~

Every register is 32 bits wide and lives in the core clock domain. An access to an unmapped address or a write to a read-only register is answered with an error and changes nothing. Bits outside the named fields read as zero, and writes to them are ignored.

=======  ====================  ======  ============================================================
Address  Name                  Access  Content
=======  ====================  ======  ============================================================
0x00     ID                    RO      0x56435247
0x01     CONFIG                RO      bits 11 to 0, ``SLOTS``
0x02     CONTROL               RW      bit 0 ``PARITY_INJECT``
0x03     STATUS                RO      bit 0 ``SWEEP_BUSY``, high while the slot store is cleared
0x10     LANE0_BAD             RW      packets of lane 0 that failed the CRC or length check
0x11     LANE0_DROPPED         RW      chunks of lane 0 dropped on a context without a packet
0x12     LANE0_FRAMING         RW      packets of lane 0 abandoned before their end beat
0x13     LANE0_SLOT_RANGE      RW      verdicts of lane 0 to a slot at or above ``SLOTS``
0x14     LANE1_BAD             RW      as 0x10 to 0x13, for lane 1
0x18     LANE2_BAD             RW      as 0x10 to 0x13, for lane 2
0x1C     LANE3_BAD             RW      as 0x10 to 0x13, for lane 3
0x20     RS_SLOT_RANGE         RW      reduced segments to a slot at or above ``SLOTS``
0x21     RS_FRAMING            RW      reduced beats out of half order
0x22     RESIDUE_MISMATCH      RW      reduced beats with a residue mismatch
0x23     DUPLICATE             RW      duplicate segments
0x24     PARITY_ERRORS         RW      parity errors in the stored partial CRC
0x25     NO_VERDICT            RW      completions without a verdict
0x26     FORMAT_ERRORS         RW      segments above the last one and lengths out of range
0x27     COMPLETIONS           RW      completion records written to the queue
=======  ====================  ======  ============================================================

Each counter occupies bits 15 to 0, wraps at 65,536, and is cleared by a write of any value. A counter that counts and is written in one cycle is cleared.

Writing 1 to ``PARITY_INJECT`` inverts bit 32 (the parity of bits 15 to 0) in the next partial CRC that a bank writes back for a slot that has not completed, whichever segment writes it, a duplicate included. The bit clears itself once used, so you can read it to see whether the error has been planted. A write in the cycle in which the bit is used is ignored. The next read of that slot then counts a parity error and gives its record status ``FORMAT``.

Reset behaviour
---------------

Core reset
~~~~~~~~~~

Let edge *A* be the first edge of ``clk`` at which ``rst_n`` is sampled low, and edge *R* the first at which it is sampled high again. ``rst_n`` is registered at its pin and passed on through two more register stages, so the logic is in reset from edge *A + 3* to edge *R + 2*.

* Ingress beats presented in cycle *R + 3* or later are processed. A beat presented in cycle *R + 2* or earlier, back to cycle *A + 1*, is ignored, and so is everything that follows from it.
* ``rs_ready`` is low from cycle *A + 3*. The last reduced beat that can be transferred is presented in cycle *A + 2*, and it is discarded by the reset.
* ``cp_valid`` and every ``rsd_valid`` are low from cycle *A + 4* until new results arrive. The residues of beats presented in cycle *A* or later are never sent, and a record that was not transferred by edge *A + 3* is lost.
* After the release the lane starts its chunk framing afresh. The beat presented in cycle *R + 3* is a first beat, so the second beat of a chunk that straddles the release is taken as a first beat. When that beat has no ``ig_end``, the next beat is taken as its second beat. The framing rules above then apply to that chunk. Without ``ig_start`` it is dropped and counted in ``LANEn_DROPPED``, and it posts a bad verdict when it holds an end beat.
* After the release the slot store is cleared in 256 cycles, and ``rs_ready`` rises in cycle *R + 259*.
* A core reset discards all slot state, verdicts, pipelines and the completion queue, resets every register and counter, and leaves the ring node running. No segment, verdict or record of a slot that was open at the reset is exchanged after it. The reduction unit and the egress packetizer share the core clock domain and are reset with it.
* A ring request whose last byte is presented in ``ring_clk`` cycle *m* is answered with an error if the core is in reset (from edge *A + 3* to edge *R + 3* of ``clk``) at any time between ``ring_clk`` edges *m + 1* and *m + 4*, and normally otherwise. Within one ``clk`` cycle of those two edges either outcome can occur, because the handshake is synchronized. A write that is answered with an error has no lasting effect.

Ring reset
~~~~~~~~~~

Let edge *Q* be the first edge of ``ring_clk`` at which ``ring_rst_n`` is sampled high after a ring reset. ``ring_rst_n`` is registered at its pin and once more.

* A ring reset drops the frame in flight, including a response that has not been sent. A write whose request has already crossed to the core may take effect.
* A ring reset can cut a frame that the node is sending. A node that receives a cut frame forwards it as far as it came, except a response cut after its hop byte, which it drops, and it ignores a cut request for itself.
* A frame whose first byte is presented in cycle *Q + 2* or later is accepted. A frame with any byte presented earlier is dropped whole.
* The core, its registers and counters are not changed by a ring reset.

The crossing between the two clocks is a request and acknowledge handshake. Either side returns to idle when the other side is reset, so an access after either reset completes normally.

Requests that meet on one resource
----------------------------------

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
context read and write of one address              the read sees the newest state, forwarded from the pipeline
consecutive segments of one slot                   both are folded in arrival order, the second sees the first
several lanes posting to one slot in one cycle     every verdict is recorded, and the slot is bad if any is bad
verdict posted at the completion's edge            taken by the slot's next use, not by the completing packet
segment or verdict after the slot completed        folded into the slot's next use, as it cannot be told apart
ring access during a core reset                    error response
counter write in the cycle of a count              the counter is cleared
=================================================  ==============================================================

The completing segment whose second beat is presented in cycle *s* takes the verdicts posted up to edge *s + 7* and clears the slot's verdict at edge *s + 8*. A verdict posted at edge *s + 8* or later belongs to the slot's next use. At the ports, a verdict whose deciding beat is presented in cycle *n* counts for a completion whose second beat is presented in cycle *n + 4* or later, and for the slot's next use otherwise.

Integration assumptions
-----------------------

The block relies on these properties of its neighbours. The hardware counts what it can see of a violation, as listed above.

* The reduced stream delivers the completing segment of a slot at least 16 cycles after the last ingress beat that decides a verdict for that slot (section Verdicts).
* The start beat and the end beat of a packet name the same slot.
* Every segment is delivered once, in two beats.
* A slot number is used again only after its completion record has been accepted.
* Slot numbers are below ``SLOTS``.
* The ring master has one request outstanding at a time.
* Before ``rst_n`` is released after a core reset, the ingress crossbar discards every packet of a slot that was open at the reset and that it has not finished sending. Otherwise the lanes would post the verdict of such a packet to the slot, and the verdict would land on the slot's next use.
