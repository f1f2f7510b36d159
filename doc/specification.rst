Veena-CRG specification
=======================

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch, one of sixteen slices on the chip. Reduction rewrites the payloads, so the transport's invariant CRC (CRC-32 with the variant header fields forced to ones) must be verified on every input packet and built again for every output packet. The block is implemented in ASAP7 with a 1.0 GHz core clock. It has 1,280 output slots, 14 SRAM macros and, after trial synthesis, about 75,000 cells.

What you can see at the ports and registers, with its cycle counts, is specified in the Veena-CRG interface. This guide gives the design behind that page and refers to it by section.

The design and its place in the slice
-------------------------------------

The slice's crossbar carries ingress packets to the reduction unit on four lanes. Veena-CRG taps each lane with one 256-bit beat per cycle and applies no backpressure. Packets on up to 64 contexts per lane interleave in 64-byte chunks. For each lane the block folds the masked packet into a CRC state held per context, checks that state at the end of the packet, and posts a verdict to the packet's output slot. The lane also computes the mod-3 residue of every 32-bit element and sends it to the reduction unit, which predicts from it the residues of its results.

The reduction unit returns each output packet as 64-byte segments on a valid/ready stream, with the predicted residues of each beat. The block checks the residues, folds each segment into the partial CRC of its slot in whatever order the segments come, and, once the slot is complete, applies the length and seed corrections and sends a completion record (slot, CRC, status) to the egress packetizer. The status carries the lanes' verdicts and any residue mismatch, so a bad input packet or a reduction fault that changes an element's residue mod 3 is not covered up by the new CRC.

The block is an L-shaped outline. The reduction unit's operand buffer fills the notch, and the residue and reduced-stream pins face it. The crossbar lies across the die to the west, the egress packetizer to the south, and the register ring passes along the north edge. Control and status registers are reached over the register ring, which runs on a separate clock.

CRC arithmetic
--------------

Definitions
~~~~~~~~~~~

The CRC is the Ethernet CRC-32 in the reflected form of the Veena-CRG interface, section CRC definition. Byte *b* of a beat is on bits ``8b+7`` to ``8b``, bit 0 of a byte is taken first, and beat 0 of a unit holds its bytes 0 to 31. In the register, bit *i* holds the coefficient of :math:`x^{31-i}`, so every value in this section is a polynomial of degree below 32, taken modulo the generator *P*. A product with a fixed power of *x* is a constant 32x32 matrix over GF(2). The CRC package (``crg_pkg``) gives these powers for any exponent, negative ones included.

Before any CRC is taken, bytes 0 to 7, 9, 15 and 44 of the packet are forced to 0xFF. Bytes 0 to 15 lie in beat 0 and byte 44 is byte 12 of beat 1, so both beats of the first ingress chunk and both beats of segment 0 are masked.

From the initial value *I*, a message *M* of *n* bits leaves the register at

.. math::

   R(I, M) = I\,x^{n} + M(x)\,x^{32} \;\mathrm{mod}\; P

where :math:`M(x)` has the first bit of *M* as its highest coefficient. Two rules follow from it, and the identities below use them. If *M* is *A* followed by *B*, and *B* has *m* bits, then :math:`R(I, AB) = R(I, A)\,x^{m} + R(0, B)`. Appending *z* zero bits multiplies the register by :math:`x^{z}`. *P* has a constant term, so *x* has an inverse modulo *P*, and :math:`x^{-z}` removes *z* zero bits again.

Unit CRC
~~~~~~~~

A 64-byte unit is called a chunk on the ingress side and a segment on the reduced side. Both sides compute its CRC from zero, with the split rule for *m* = 256:

.. math::

   C(u) = R(0, b_0)\,x^{256} + R(0, b_1)

A short last unit is padded with zero bytes after its last valid byte, and a one-beat chunk has :math:`b_1 = 0`.

Ingress running state
~~~~~~~~~~~~~~~~~~~~~

Each context holds a state *S*. The start of a packet sets it to the initial value *I* = 0xFFFFFFFF, and each chunk updates it as

.. math::

   S \leftarrow S\,x^{512} + C(\mathrm{chunk})

By the split rule, *S* equals :math:`R(I, \cdot)` of the zero-padded packet after its *N* chunks. The chunk CRC is formed outside the loop, so the loop holds only one constant 32x32 matrix and an XOR.

End correction and residue compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last chunk of an *L*-byte packet carries *k* = 64 *N* - *L* padding bytes (0 to 63). Multiplying *S* by :math:`x^{-8k}` removes them and gives the register over the packet with its carried CRC.

That register is compared with the CRC-32 residue constant. Let *R* be the register after the packet body. The carried CRC is its final inversion *R* + *J*, where *J* is the all-ones value, and it is sent least significant byte first, which is the register's bit order. Folding it gives :math:`R\,x^{32} + (R + J)\,x^{32} = J\,x^{32} \;\mathrm{mod}\; P`, which is the same for any good packet and reads 0xDEBB20E3 in the reflected register.

The carried CRC is never taken out of the data (design review DR-1). A compare against it would need its four bytes, and for *L* mod 64 of 1 to 3 some of them lie in the previous chunk, which has already been folded and is no longer held. Folding everything and checking the residue needs no special case at any length.

Reduced fold
~~~~~~~~~~~~

Segment *j* covers bytes 64 *j* to 64 *j* + 63 of an output packet of *L* bytes and *N* segments. The split rule over the padded packet gives :math:`I\,x^{512N} + \sum_j C_j\,x^{512(N-1-j)}`, where :math:`C_j` is the CRC of segment *j*. Removing the :math:`8k = 512N - 8L` padding bits and taking out the factor :math:`x^{8L}` leaves

.. math::

   R(I, \mathrm{packet}) = x^{8L}\,(I + Q), \qquad
   Q = \sum_j C_j\,x^{-512(j+1)}

Each term of *Q* depends only on the segment's data and its number *j*. It depends neither on *N* and *L*, which are known only at the end, nor on the order of arrival, and XOR is commutative. The block therefore adds each segment into the slot's partial *Q* as it comes. The factors :math:`x^{-512(j+1)}` for *j* = 0 to 31 form a 32-entry constant table. Segment 0 is masked like the first ingress chunk, whenever it arrives (DR-4).

Length and seed correction
~~~~~~~~~~~~~~~~~~~~~~~~~~

When a slot is complete, *L* is known, and finalize computes the record's CRC as

.. math::

   \mathrm{CRC} = x^{8L}\,(Q + I) + J

The seed term *I* and the length factor both wait for *L*, which is 60 to 2,044 (the output packet without its CRC field, which the egress packetizer appends) and fits in 12 bits. Adding *J* is the final inversion.

Levels and units
----------------

The block has two levels. The ingress lane ``crg_lane`` is a hardened partition, built once and placed four times (``u_lane0`` to ``u_lane3``). The top level ``veena_crg`` holds the rest and integrates the lanes. The cell counts are from the trial synthesis at 1,280 slots (section RTL size).

.. list-table::
   :header-rows: 1
   :widths: 24 12 48 16

   * - Unit (instance)
     - Level
     - Function
     - Cells
   * - ingress input and mask (``u_input``)
     - crg_lane
     - registers the beat at the pins, forces the variant fields of the first chunk to ones
     - 566
   * - beat CRC (``u_beat_crc``)
     - crg_lane
     - 256-bit XOR tree
     - 2,993
   * - chunk combine (``u_chunk``)
     - crg_lane
     - :math:`x^{256}` combine of the two beats
     - 385
   * - context loop (``u_context``)
     - crg_lane
     - 64x64 1R1W macro, 64 context valid flags, forwarding from the stages between read and write
     - 1,289
   * - end correction and verdict (``u_end_check``)
     - crg_lane
     - :math:`x^{-8k}` product, residue compare, verdict (slot, bad)
     - 1,915
   * - residue generator (``u_residue``)
     - crg_lane
     - mod-3 residue of each 32-bit element, 16 bits per beat
     - 976
   * - reduced input (``u_reduced_input``)
     - veena_crg
     - registers the beat at the pins with its byte enables and variant-field flags, decoded from the byte count, half and segment
     - 725
   * - segment fold (``u_fold``)
     - veena_crg
     - residue check, mask on segment 0 and trim, 256-bit XOR tree, :math:`x^{256}` combine, :math:`x^{-512(j+1)}` product from a 32-entry table
     - 7,280
   * - slot store, each bank (``g_bank[n].u_bank``)
     - veena_crg
     - a 256x34 and a 256x64 single-port macro with their read-modify-write controller
     - 1,142
   * - verdict table, each bank (``g_bank[n].u_bank.u_verdicts``)
     - veena_crg
     - two flip-flops per slot (verdict seen, verdict bad), eight posting ports, cleared at completion, 16 row clock gates
     - 3,415
   * - finalize (``u_finalize``)
     - veena_crg
     - :math:`x^{8L}` correction, seed term, status
     - 6,088
   * - completion queue (``u_queue``)
     - veena_crg
     - 16-entry FIFO, credit count for ``rs_ready``, output register advanced at the edge by ``cp_valid`` and ``cp_ready``
     - 2,161
   * - register ring node (``u_ring``)
     - veena_crg
     - ``ring_clk`` domain, hop-count frames, crossing to the core register file with its 24 counters
     - 2,697
   * - top-level logic
     - veena_crg
     - residue retiming next to the notch, verdict transport, reset stages
     - 552

At the trial synthesis a bank with its macros was about 4,550 cells and 760 flip-flops, of which the verdict table holds 512, and the lane totalled 8,157 cells.

RTL size
--------

The slot count was set by a trial synthesis of both levels, first at the planned 1,536 slots and then at 1,280. The flow's Yosys maps each level to ASAP7 regular-Vt cells of the slow corner, and ``build/<level>/reports/synth_units.txt`` gives the cells, area and flip-flops of each unit. The top's count includes each lane and each macro as one cell, and the block's count puts the 8,157 cells of a lane in place of each lane instance.

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 28 28

   * - Slots
     - Banks
     - Macros
     - Top cells
     - Block cells
   * - 1,536
     - 6
     - 16
     - 47,563
     - 80,187
   * - 1,280
     - 5
     - 14
     - 42,268
     - 74,892

``SLOTS`` is therefore 1,280, the lowest count that the statement of work accepts and the one that comes nearest its estimate of 50,000 cells. The 14 macros lie inside the accepted 14 to 20. The block is still about 1.5 times the estimate. The planned size is corrected to the measured one, and no function was removed to reach a size.

Against the plan's estimate of 71,000 cells at 1,536 slots, the trial synthesis gave 80,187. The verdict table grew most. Each slot's two flip-flops take an OR of four decoded posting terms, about 13 cells a slot, so six banks came to about 20,500 cells against the 9,000 planned. A bank controller came to about 1,140 cells against about 420, the ring node to 2,697 against 1,500 because of its 24 counters and their read multiplexer, and finalize to 6,088 against 5,000. The lanes came out smaller, at 8,157 cells each against 10,500.

The ingress verdicts of SR-5 came after the RTL freeze. The slot in the context word and the second posting port of each lane brought a bank to 5,640 cells and 885 flip-flops, the lane to 8,524 cells, the top to 47,843 and the block to 81,935 (synthesis of commit ba27fe4, ``synth_units.txt``). A synthesis of ``slot_verdicts`` alone with the flow's mapping commands gave 3,461 cells with four posting ports and 4,210 with eight, about three more cells a slot.

Ingress lane
------------

The lane registers the beat at its pins and masks the first chunk of a packet. The beat CRC is a 256-bit XOR tree, and the chunk combine multiplies the first beat's CRC by :math:`x^{256}` and adds the second. The context is taken from the first beat of a chunk, and the slot from the start beat and from the end beat.

Context loop
~~~~~~~~~~~~

The state of each context (running CRC, chunk count and the slot of the packet's start beat, 49 of the 64 bits) is held in one 64x64 1R1W macro per lane. The macro is read when beat 0 of any chunk arrives, a start beat included, and written when the chunk has been folded. A chunk is one or two beats, so chunks of one context can follow each other at two cycles, and a read can then meet a chunk of the same context that is still between the read and the write.

To cover this, the incoming context is compared with every pipeline stage between the read and the write, the write register included, and the newest match is forwarded (DR-2). Comparing only with the update register is not enough: a one-beat chunk of another context can sit in it while the earlier chunk of the incoming context is being written. The macro's result for a read and a write of one address at one edge is not relied on, and the simulation model returns X for it.

The 64 context valid flags are flip-flops, not macro bits. They are cleared by reset, so the context macro needs no clearing sweep and a packet that starts in the first cycle after reset is verified. A chunk of a context whose start the lane did not see is dropped and counted (DR-9), and when it holds an end beat it posts a bad verdict to that beat's slot. A packet abandoned by a new start or by a missing second beat posts a bad verdict to the slot in its context word, so every packet that the lane sees reaches its slot's status (SR-5). The framing cases are listed in the Veena-CRG interface, section Ingress lanes.

End of packet
~~~~~~~~~~~~~

On the end beat the state is multiplied by :math:`x^{-8k}`, with the factor taken from a 64-entry table, and compared with the residue constant. A packet below 64 bytes or above 32 chunks is bad whatever its CRC. The verdict (slot, bad) goes to the top, which posts it in the verdict table at the edge given in the Veena-CRG interface, section Verdicts.

A packet cut by a missing second beat and a dropped chunk with an end beat pass through the same stages with their verdict forced bad, and each is aligned to its deciding beat as a finished packet is to its end beat. A packet abandoned by a new start leaves on the lane's second verdict port (``vd_abandon_valid``, ``vd_abandon_slot``) through a delay line of the same length, because its start beat can also end or cut its own packet in the same cycle.

Slot store
----------

The slot store holds the partial CRC of each open slot and its metadata. At ``SLOTS`` = 1,280 it has five banks. Slot *s* lives in bank *s* / 256 at address *s* mod 256, so the bank is bits 10 to 8 of the slot number.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Macro
     - Bits
     - Field
   * - 256x34
     - 31 to 0
     - partial CRC *Q*
   * -
     - 32
     - parity of bits 15 to 0
   * -
     - 33
     - parity of bits 31 to 16
   * - 256x64
     - 31 to 0
     - segment bitmap, bit *j* set once segment *j* is folded
   * -
     - 43 to 32
     - packet length *L*
   * -
     - 44
     - last segment seen
   * -
     - 45
     - poison
   * -
     - 46
     - format error
   * -
     - 51 to 47
     - number of the last segment
   * -
     - 63 to 52
     - 0

Both macros are single-port, so a bank cannot read and write in one cycle. Every segment takes exactly two beats on the reduced stream, and the second beat of a short last segment carries no valid bytes (DR-3). Segments therefore reach a bank at least two cycles apart. The bank reads in the cycle a segment reaches it and writes the merged word in the next cycle, so a later segment of the same slot reads the written value. The merge (XOR into *Q*, parity, bitmap OR, completion test) fits between the macro outputs and the macro inputs in one cycle, so the bank controller is placed at the macro pins.

A segment whose bit is already set in the bitmap is a duplicate and is not folded. The first last segment sets bit 44 and gives the length and the last segment number. A second one is folded with its own byte counts, but its number and length are not taken.

A completing segment passes the merged word to finalize and writes the merged partial and its parity back as any other segment does. In the 256x64 word it clears the bitmap and bits 44 to 46. An entry whose bitmap is empty is empty. Its stored partial and parity are ignored, so the slot's next use folds from zero and finds no parity error, and its length and last segment number are read only while bit 44 is set. The partial is not cleared because the completion test would then stand in front of the 256x34 write data, in the same cycle as the merge.

After a core reset a sweep writes zeros into every entry of all banks in parallel in 256 cycles, and ``rs_ready`` stays low until it ends.

Verdict table
-------------

The verdict table holds two flip-flops per slot, verdict seen and verdict bad. It is in flip-flops because all four lanes can post two verdicts each in one cycle, to any slot, which a single-port macro cannot take. Each lane has two posting ports, one for its end check and one for abandoned packets, and posts to one slot in one cycle are all recorded, the slot being bad if any of them is bad. An abandoned packet's post sets only the bad flag, and the table reads a bad flag as seen, so the second port adds one decoded term to each slot's bad flag alone. The rows are clock gated.

A verdict whose deciding beat is presented in cycle *n* is loaded into the lane's output register at edge *n* + 8, passes two transport stages (the second one inside each bank, next to its table), and is posted in the table at edge *n* + 11. The completing segment whose second beat is presented in cycle *s* takes its slot's bits as they stand after edge *s* + 7 and clears them at edge *s* + 8, one edge after the bank's write-back, which keeps the clear off the macro read path. A post at the clearing edge wins over the clear, so a verdict posted at edge *s* + 8 or later stays for the slot's next use. At the ports a verdict therefore counts for a completion whose second beat is presented in cycle *n* + 4 or later. The outcome of every event that meets another on one slot is in the Veena-CRG interface, section Requests that meet on one resource.

Finalize and completion queue
-----------------------------

Finalize adds the seed to *Q*, multiplies by :math:`x^{8L}`, adds the final inversion and builds the status (``BAD``, ``POISON``, ``NO_VERDICT``, ``FORMAT``). It has four cycles for the correction, which fit two general GF(2) products of two cycles each. One way is to split *L* = 64 *a* + *b* and take :math:`x^{512a}` and :math:`x^{8b}` from two small tables.

The completion queue is a 16-entry FIFO of records (slot, CRC and status, 47 bits). Its output register and read pointer advance at the clock edge where ``cp_valid`` and ``cp_ready`` are both high, with ``cp_ready`` used unregistered (DR-5). A registered ready would send a record twice and lose the next one on a ready pulse of two cycles.

``rs_ready`` follows a credit rule. The credit is the number of free queue entries less the segments that have been accepted and not yet reached the queue write, since any of them may complete. ``rs_ready`` is registered, and it is loaded high only while the credit, counting a segment accepted at that edge, still covers one more segment. A segment's second beat reaches the queue write 13 cycles after it is sampled, and segments arrive at most one every two cycles, so at most seven segments are in flight. The credit can therefore run out only after records have waited in the queue, which happens only while ``cp_ready`` is low.

Register ring
-------------

The ring node runs on ``ring_clk``. It receives 7-byte frames, forwards other nodes' frames with the hop count lowered, and answers its own requests. A forwarded byte passes the pin register, one byte stage and the output register, so it leaves three cycles after it is presented. The byte stage is needed because a request for this node and a passing response both carry hop count 0 and differ only in command bit 7. That bit arrives one cycle after the hop byte, and the node must see it before the hop byte goes on. The registers and counters live in the core clock domain, so a ring reset leaves the configuration unchanged.

A request for the core crosses on a request and acknowledge handshake. The request word (address, data, write) is held stable in the ring domain while a request level crosses through a two-flop synchronizer. The core performs the access and returns an acknowledge level through a second synchronizer. Each side returns to idle when the other side is reset, and an access made while the core is in reset is answered with an error.

After a core reset the core side neither takes nor refuses a request for 18 core cycles. A request that the ring side raised before it saw the reset arrives within that time and is refused, and an answer that the ring side may still be sampling stays unchanged, because the answer registers are not reset. The count of 18 holds only for the 10:1 ratio of ``clk`` to ``ring_clk``, for which about 15 to 21 cycles work. It must be set again if either clock changes.

The frame format, the register map and the reset edges are in the Veena-CRG interface, sections Register ring, Registers and Ring reset.

Memories
--------

Each shape gets a timing view for each corner, made at run time by a generator from the kit's figures. A view moves the array's internal clock by the shape's internal latency, so clock-to-output and hold grow by that latency and setup shrinks by it. At the other corners the latency scales by the ratio of the kit's BUFx4 delay at that corner to its delay at the slow corner. The delay is the mean of rise and fall at a 20 ps input slew into 5.76 fF (two buffer inputs and a short wire), and the ratio is about 0.54 at the fast corner. Only the latency scales. The array's own figures are the kit's typical ones at every corner, so the constraints derate the macros by 10% at every corner, and every figure on a macro path is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 20 12 32 14 11 11

   * - Shape
     - Count
     - Use
     - Wrapper
     - Latency, slow (ps)
     - Latency, fast (ps, estimate)
   * - fakeregfile_64x64 (1R1W, 8.36 x 28.0 um)
     - 4, one per lane
     - context state
     - ctx_ram
     - 25
     - 13.6
   * - fakeram7_256x34 (single port, 8.93 x 42.0 um)
     - 5 at 1,280 slots
     - partial CRC and parity
     - slot_crc_ram
     - 40
     - 21.7
   * - fakeram_256x64 (single port, 16.72 x 42.0 um)
     - 5 at 1,280 slots
     - bitmap, length and flags
     - slot_meta_ram
     - 55
     - 29.9

All macros have their signal pins on the west side on M4 in the kit's orientation. At 1,280 slots the block has 14 macros, against 20 at 2,048 slots.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 40 30

   * - Clock
     - Port
     - Period
     - Domain
   * - clk
     - clk
     - 1.0 ns in func, 10 ns in shift
     - everything but the ring node
   * - ring_clk
     - ring_clk
     - 10 ns, asynchronous to clk
     - register ring node

The modes are func and shift, and both clocks run at 100 MHz in shift. The SDC clock names equal the port names. Timing is closed at the slow corner (SS, 0.63 V, 100 C) for setup and also at the fast corner (FF, 0.77 V, 0 C) for hold, with 5% OCV and an uncertainty of 30 ps for setup and 10 ps for hold.

``rst_n`` and ``ring_rst_n`` are active low and synchronous to their own clocks. Each is registered at its pin and passed through pipelined register stages, the last of them local to each region (the lanes register the second stage at their own pin, and each bank registers it once for its controller and once for each row of its verdict table). All flip-flops use a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The release edge of every port is stated in the Veena-CRG interface, section Reset behaviour (DR-11).

A core reset is a reset of the slice's core clock domain, which the reduction unit and the egress packetizer share (DR-9). It discards all slot state, verdicts, pipelines and the completion queue, starts the bank sweep, and leaves the ring node running. A ring reset alone drops the frame in flight and leaves the core unchanged. The crossbar is not in the core domain, so a lane would post the verdict of a packet of an old slot that starts or ends after the release to that slot's next use. The integration assumptions therefore require the crossbar to discard, before the release, every unsent packet of a slot that was open at the reset.

Latency
-------

Completion
~~~~~~~~~~

The table counts from the cycle *n* in which the completing segment's second beat is presented, with the queue empty and ``cp_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Step
     - Cycles
     - Loaded at edge
   * - reduced input register
     - 1
     - *n*
   * - beat CRC and residue check
     - 1
     - *n* + 1
   * - segment combine
     - 1
     - *n* + 2
   * - position product
     - 2
     - *n* + 4
   * - transport to the bank
     - 1
     - *n* + 5
   * - bank read, then merge and write
     - 2
     - *n* + 7
   * - transport to finalize
     - 1
     - *n* + 8
   * - length and seed correction
     - 4
     - *n* + 12
   * - status and queue write
     - 1
     - *n* + 13
   * - output register
     - 1
     - *n* + 14
   * - total, record presented in cycle *n* + 15
     - 15
     -

The limit is 18 cycles, which leaves 3 cycles of margin. Each step is sized for the 12 to 15 XOR levels that one cycle holds at the slow corner. An output bit of a beat CRC is the XOR of about half of 256 inputs, which is 7 levels. A general 32-bit GF(2) product needs about 5 levels for its partial products and 4 to 5 for its reduction, so it is given two cycles.

Residues
~~~~~~~~

The residues of a beat presented in cycle *n* are on the ``rsd`` pins in cycle *n* + 4, which is the limit.

The residue generator takes the beat from the lane input register, ahead of the variant-field mask in the beat CRC, and the residue check on the reduced side reads ``rs_data`` ahead of the mask in the segment fold. Both sides use the whole 256 bits as presented, so an element that the reduction unit passes through unchanged keeps its residue, whatever its variant bytes and the bytes past the end of a short beat hold.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Loaded at edge
   * - lane input register
     - *n*
   * - residue register
     - *n* + 1
   * - lane output register
     - *n* + 2
   * - retiming register next to the notch
     - *n* + 3

The hop from a lane's output register to the retiming strip is at most about 170 um (lane 3 to the north end of the notch's west edge, where its residue pins are), which at about 0.85 ps/um is near 145 ps, an estimate well inside one cycle.

Floorplan
---------

Outline
~~~~~~~

The outline is an L: a box twice as wide as it is tall, with its north-east quarter removed for the reduction unit's operand buffer. It was sized from the synthesized netlist after the scan swap, at 50% starting utilization with macros counted as placed area. The figures below are those of the synthesis at RTL freeze, at 1,280 slots (commit 51059b0, ``make place LEVEL=veena_crg``). The limits fix both die areas from then on, so the floorplan scripts take the lane tile and the L as they were sized at the freeze. The ingress verdicts of SR-5 came later, and their cells raise the starting utilization instead, to 51.7% in the lane and 51.2% at the top (``make top-backend`` at commit 908a0bb).

The lane tile is sized first. Its height is fixed at 35.64 um, which is 132 rows, and the tiles stand 35.712 um apart, with 42.24 um from lane 2 to lane 1, so that every lane's origin lies on the 0.192 um grid common to the M4 and M6 tracks. A lane pin is one track wide, and off that grid it meets no track of the top. The gap between lanes 1 and 2 is then 6.6 um, which beyond each lane's 2 um row halo keeps eight rows for the clock's port buffer at its pin, and the column is 149.30 um tall. The lane's 1,255 um\ :sup:`2` of cells and its 234 um\ :sup:`2` context macro need 2,978 um\ :sup:`2` at 50%, which is 84.9 um of width over the 35.1 um of rows. With the core's margins of 1.62 um, rounded up to a 0.432 um grid, the tile is 86.83 x 35.64 um.

The top counts each lane tile whole, because a tile holds its own cells at 50%. The top's 6,575 um\ :sup:`2` of cells and 5,387 um\ :sup:`2` of bank macros need 23,924 um\ :sup:`2` at 50%, and the four tiles add 12,379 um\ :sup:`2`. The L is three quarters of a box of *2h* by *h*, so 1.5 *h*\ :sup:`2` = 36,303 um\ :sup:`2` gives *h* = 155.6 um, which is rounded up to 156.06 um on a two-row grid. The flow makes the L taller until the south edge holds finalize and the far banks with the fold above them and the west bank column ends before the notch, which added one step of 0.54 um here. The box is 313.20 x 156.60 um (49,047 um\ :sup:`2`), and the notch is x 156.60 to 313.20, y 78.30 to 156.60, so the die is 36,785 um\ :sup:`2` and its core 35,775 um\ :sup:`2`. The lane column is centred on the west edge and takes 149.30 um of its 156.60 um.

Regions
~~~~~~~

Coordinates are in um from the south-west corner. Each region is sized from its own cells at the synthesis. The west banks take the width between the lane column and a 4 um strip before the notch for the residue registers. They are stacked 47.0 um apart over the whole height under the ring, so that each bank has a band of rows 3 um tall above its macros, which puts them at 65.7% with their two macros. The band gives the verdict tables' decode lines more room. With the banks one macro and halo apart, the strips between the macros held their cells at about 75% of their rows and detailed routing was left with thousands of violations there (runs/ingress-verdicts.rst). The floorplan fails when this leaves the band of 60% to 80% that the floorplan check allows a west bank. Finalize at 50% and the far banks share the south band. Its height is chosen so that together they fill the south edge from the west bank column to the east side, and it is at least a macro height and its halo. A far bank's cells crowd into the strip between its macros, and every net from the rest of the core enters that strip from the band above it or over a macro, so it is sized at 52%. At 60% its strip was 75% full, and at 50% the south band left the fold too little height once the residue strip narrowed. Global routing overflowed there at both sizes until the placed wires were shortened (runs/top-routing.rst). Global placement runs without the regions and leaves most of a far bank's cells west of its strip, so such a unit is spread over its region's width in global-placement order before its rows are filled. In each row a cell keeps its x from global placement where the row has room, but no stretch of a row is filled beyond 75%, or beyond the row's own fill where that is higher, because global placement packs each west bank's verdict table against the east side of its strip. A buffer that global placement adds on a net whose driver and loads all belong to one unit goes with that unit, to the middle of the pins that it connects. When a region's largest box cannot hold its units at 65%, as no bank's strip between its macros can with the verdict table's eight posting ports, the units are shared out over the region's boxes from the south in global-placement order, so that part of each bank's cells stands in the band above its macros. Packed from the strip's edge instead, the verdict tables' nets came out twice as long as in the west banks. Each region also holds its own stage of the core reset. The fold takes the band above them, and the ring region is as tall as its cells need at 50% between the west banks and the notch.

The utilization below is from the placement of commit 328f44b (``make check-floorplan LEVEL=veena_crg``), with macros counted as placed area as section Floorplan check defines it. The top's core outside the lane column holds 7,647 um\ :sup:`2` of cells and 5,387 um\ :sup:`2` of macros in 23,397 um\ :sup:`2`, which is 55.7%. The lane figure is from the lane's own check on the same build. Placement adds taps, port buffers and repair to the synthesized cells.

.. list-table::
   :header-rows: 1
   :widths: 16 30 38 16

   * - Region
     - Place (x, y)
     - Contents
     - Utilization
   * - lanes
     - x 1.08 to 87.91, lane 0 at the north, lane 3 at y 3.648, gap y 75.00 to 81.60
     - ``crg_lane`` tiles, context macro on the tile's east side with its pins facing west
     - 55.7% of each tile's core
   * - west banks
     - x 88.91 to 150.52, y 1.08 to 142.10
     - banks 0 to 2, stacked 47.0 um apart, bank 0 at the south
     - 65.9% to 66.8%
   * - finalize
     - x 151.52 to 192.52, y 1.08 to 62.37
     - finalize, completion queue, completion pins
     - 52.5%
   * - far banks
     - x 192.52 to 312.12, y 1.08 to 62.37
     - banks 3 and 4, side by side on the south edge
     - 53.9% and 53.4%
   * - fold
     - x 156.60 to 312.12, y 62.37 to 77.22
     - reduced input, residue check, segment fold
     - 54.6%
   * - residue retiming
     - x 151.52 to 155.52, y 78.30 to 142.10
     - residue output registers, along the notch's west edge
     - 12.7%
   * - ring
     - x 88.91 to 155.52, y 143.10 to 155.52
     - ring node and register file
     - 50.2%

A bank is a 256x64 macro mirrored on the west, its controller and verdict rows, and a 256x34 macro on the east, so both macros face their pins to the controller. The macros and their 2 um halos take 16.72 + 8.93 + 4 x 2 = 33.65 um of the bank's width, which leaves the controller a strip of 27.96 um in the west column, and the 47.0 um pitch leaves 3.0 um of rows above the macros' halo. A far bank is 59.80 um wide, which leaves its controller a strip of 26.15 um, and the 61.29 um south band leaves it 17.29 um of rows above its macros' halo.

Data flows from the west edge through the lanes, and the verdicts travel east to the banks. The reduced stream enters on the notch's south edge, and the fold's results travel west and south to the banks. The far banks are the macros farthest from the clock pin and set the longest clock branch.

Floorplan check
~~~~~~~~~~~~~~~

``make check-floorplan LEVEL=crg_lane`` (or ``veena_crg``) holds a level's placed database to the floorplan and scan targets of this specification, and CI runs it on the lane. It reads the detailed placement, because global placement leaves cells inside the macro halos until they are legalized. Utilization counts the cells, taps included, and the macros that stand in an area as placed area. At the top the lane tiles are measured at the lane's own level, so the top's core figure covers the L outside the lane column. A bank's area runs from the outer halo of one macro to the outer halo of the other, over the height of its band.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Area
     - Sized at
     - Band
   * - core of each level
     - 50%
     - 45% to 60%
   * - west bank
     - 66%
     - 60% to 80%
   * - far bank
     - 52%
     - 45% to 65%
   * - finalize, ring
     - 50%
     - 45% to 60%
   * - fold, residue retiming
     - the outline
     - above 0% to 60%

An area sized from its own cells may fall up to 5 points below its sizing, because the outline and the region edges are rounded to rows, sites and strap pitches. It may rise up to 10 points above it, because taps, port buffers and timing repair add cells after the floorplan. The fold takes the band under the notch and the residue strip the notch's west edge, so their size follows the L and not their cells. They must hold their cells and stay under the ceiling of the core.

Rows are cut 2.0 um around every macro and lane tile, and no standard cell may stand in that halo. The notch holds no row, cell or pin, and it is blocked for placement and on every routing layer. The check also holds the pins to their edges (section Pins and edges), each macro's pins to the side that faces its logic, the scan chains to section Test, the flow's routing layers to section Routing layers and the supply straps to section Power grid. The lane's abstract may block at most 5% of its M7, where the supply via stacks pass. On M3 to M7 a supply net may have vias and their landing pads of at most 1 um, and nothing else.

Pins and edges
--------------

All inputs and outputs are registered next to their pins, except ``cp_ready``. Each port budget counts from the mean clock arrival at the registers, with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The time left is the period less the budget and the 30 ps setup uncertainty, and it covers the wire to or from the pin register, the register's own setup or clock-to-output, and 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 17 33 10 18 22

   * - Edge
     - Ports
     - Pins
     - Budget (func)
     - Time left (ps)
   * - west
     - ``clk``, ``rst_n``, ingress lanes 0 to 3 (282 each)
     - 1,130
     - input 550 ps
     - 420
   * - notch west
     - residues of lanes 0 to 3 (17 each)
     - 68
     - output 400 ps
     - 570
   * - notch south
     - reduced stream
     - 298
     - input and output 400 ps
     - 570
   * - south
     - completion
     - 49
     - input and output 450 ps
     - 520
   * - north
     - register ring, ``ring_clk``, ``ring_rst_n``, test
     - 54
     - input and output 5 ns
     - 4,970

Each port that is not wired straight into a lane gets a buffer at its pin, in the rows of the nearest region, and that buffer drives the wire to the register. The budget's ``BUFx2`` then drives only the pin's short stub. The ingress ports run straight into the lanes, which buffer them at their own pins.

In shift all ports have 50% of the 10 ns period. ``cp_ready`` is the only input that reaches logic beyond a pin register. Its 520 ps must cover the fan-out to the enables of the 48 output flops and the queue's read pointer, which a small buffer tree does.

The west edge is the congested one. A lane's 282 pins alternate between M4 and M6, 141 on each layer, about 0.25 um apart, which is one M4 track in five and one M6 track in four. ``clk`` and ``rst_n`` enter through the gap between lane 1 and lane 2. Pins on the notch's south edge and the north and south edges are on the vertical layers, and pins on the notch's west edge on the horizontal ones.

Routing layers
--------------

Signals use M1 to M7. The top routes on M2 to M7, and the lanes on M2 to M6, which leaves M7 over the lanes to the top for the clock trunk, reset and feedthroughs. Power uses only M8 and M9, with the M1 and M2 rails below them (DR-8). Stacked vias join the straps to the rails and to the macros' M4 supply pins, and no supply strap runs on M3 to M7. The top keeps every stack in front of its SRAMs' signal pins, as the lane does. An earlier band clear of stacks there (3 um outside the pin edge and 1 um inside it) was added against a routing fault whose cause turned out to be the SRAMs' offset from the M4 tracks. It was removed, and the rebuilt top routed without a violation and with no global routing overflow (runs/top-rebuild.rst). M7 is vertical in the kit, so the clock trunk's horizontal runs use M6 in the gap between lane 1 and lane 2 and in the top's own area.

Power grid
----------

Both levels have M8 straps (horizontal) and M9 straps (vertical). An M8 strap 0.2 um wide lies on every rail, on the rail's net, so each net repeats every 0.54 um on M8. The straps follow the rails because the rails are horizontal as well, and a wider strap between them would cover rails of the other net. The stacks from a rail up to M9 pass through its own strap. The M9 straps are 1.6 um wide, and each net repeats every 5.4 um. Over an SRAM the M8 straps continue, and three-cut stacks drop from the M9 straps onto the SRAM's M4 supply pins. Each stack lands on its 96 nm pin with an M4 pad 72 nm tall at the pin's lower edge, because the rule deck forbids an M4 shape whose height is an even multiple of 24 nm, and a level that holds the lane does not draw the lane's macro pins under the pads. Each lane brings its supply out on its own M8 and M9 straps, placed from the lane's origin, so the top's rows and rails must line up with the lanes'.

The first grid had M8 straps of 0.12 um every 3.24 um between the rails, cut over the context macro. On the routed lane's placement with the specification's macro power, an estimate of the drop with the kit's resistances read 43.6 mV worst on VDD for that grid and 4.9 mV for this one (runs/lane-power-grid.rst). The top's grid keeps off the lanes, so the top runs one M9 strap over each of a lane's M9 straps across the whole lane column and the gap between lanes 1 and 2. The chip feeds the block on its M9 straps, and the drop analysis feeds each rail at points on those straps every 40 um in both directions, so no point of the block is more than 20 um from a feed point in x or in y.

The static drop limit of 3% per rail is shared between the levels, because a lane's drop adds to the top's drop at the lane's straps. The lane gets 0.5% and the top 2.5%. The lane is a small tile with one macro and short straps, and the top carries the current of the whole block, so the top takes the larger share. At 0.63 V the shares are about 3.2 mV and 15.8 mV.

The analysis uses 2.0 mW per 256x64, 1.4 mW per 256x34 and 1.5 mW per 64x64 macro. That is 17.0 mW of top macros in five banks (about 27 mA at 0.63 V) and 1.5 mW per lane (about 2.4 mA). A bank draws 3.4 mW from a footprint of about 56 x 42 um. The power of the cells comes from the activity of the sustained workload run.

Clock plan
----------

The clock enters at the middle of the west edge and passes through the gap between lane 1 and lane 2. The top builds one tree from it, with a trunk along the inner corner of the L and strong buffers (``BUFx12f`` class). The farthest bank is about 340 um from the clock pin (about 280 um east and 55 um south). At about 0.85 ps/um a ``BUFx4`` trunk spends near 290 ps on that distance alone, and the estimate at the far-bank leaves is near 430 ps, beyond the 350 ps insertion limit. The trunk is therefore built from stronger buffers on M7.

The tree is built as follows. A port buffer stands at the pin in the rows of the gap, and its net is a clock net, so that the placer holds it there. An entry buffer stands on the first rows east of bank 1's 256x64 macro. The registers are grouped around 12 taps by their places, and each tap is joined to the nearest trunk buffer with a repeater every 100 um (``BUFx16f``). The leg to a tap runs east or west first, and a um of leg over a macro counts as three when the nearest buffer is chosen, because the banks' supply stacks and pin wiring leave little of M6 above them. The far taps therefore leave the trunk on the open rows north of the far leg's banks rather than across them. The entry buffer drives the trunk's wires and one local buffer, and each tap less than 100 um from the entry starts from a buffer of its own on that local buffer. Taps near a repeater join the repeater's net directly, so that the far taps see no extra stage at each node. The clock gates of each group get a tap of their own beside the registers' tap, which drives the gates directly, and a gate of more than 48 registers is split by place. The tree builder makes the trees below the register taps and the gates, and delay buffers in front of each tap then bring every tap's registers to the latest tap's mean. After the delay buffers are legalized the late taps' chains are trimmed and the early ones lengthened once more. The macros and lanes are hung last: a driver at each clock pin, fed by a buffer at a trunk node, joins the latest trunk net that still leaves room for its plan, and delay cells bring it to plan at both corners, trimmed again after legalization. Clock nets that drive no register are routed on M6 and M7, which have about 12 ohm/um against 19 on M5.

Each sink gets a planned arrival. Registers are planned at 290 ps at the slow corner. With the 80 ps skew spread evenly about the plan the latest register lands at 330 ps, 20 ps under the 350 ps limit, and up to 60 ps of the spread may fall late.

A macro's clock pin is planned at the register arrival less its shape's internal latency at that corner, from the shape's view. Moving the pin early by that latency puts the array's internal clock on the register arrival, so macro paths see the clock that flop-to-flop paths see, and hold between a macro and its neighbouring flops is not biased by the macro's shape. A lane's clock pin is planned at the register arrival less the lane's own insertion delay from its timing view at that corner, and inside the lane the same rule holds for its context macro. The far banks and the lanes are tied to the register tree after it is built, and their pins are moved to plan with delay buffers on their leaf nets.

Detailed routing moves arrivals by up to 30 ps from the tree stage's estimates. A clock trim on the routed database therefore times the chain of delay cells in front of each macro's and each lane's clock pin again with the extracted wires, before the timing ECO. Where a pin is more than 5 ps off its plan at either corner, one cell of its chain is swapped for another delay cell if that brings the pin at least 2 ps nearer at both corners, in two rounds at most. Each swap is timed at the pin itself. Only cells whose input net has no other load are swapped, because the nets on a changed cell are routed again, and no trunk net may be. Where an early pin's chain has no delay cell, the driver at the pin is swapped for a delay cell instead, which keeps every net as routed. The register taps keep their routed arrivals, as the tree stage balanced them. The ECO reads the trimmed database in a session of its own, so that the port budgets take their reference register from the trimmed tree.

The ECO routes again only the nets that it changed and those whose wires touch a pin outside the workers of its access points, where the detailed router would stop (runs/top-eco-access.rst). The clock nets keep their wires, apart from the trimmed chains and the few that touch such a pin, so the register arrivals stay close to the trimmed tree's. A last stage on the ECO's database (``flow/clock_late.tcl``) looks at every register later than the 350 ps insertion limit at the slow corner and swaps the delay cell nearest it on its clock path for that cell's SLVT twin. The twin has the same footprint and pins, so every routed wire stays as it is. A swap is undone where it brings setup or hold below zero or moves a macro pin more than 25 ps from its plan. These are the only SLVT cells that the flow places. On the current top the stage swaps two, and its latest register arrives at 395.0 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sink
     - Planned, slow (ps)
     - Planned, fast (ps, estimate)
   * - registers
     - 290
     - 157
   * - fakeregfile_64x64 clock pin
     - 265
     - 143
   * - fakeram7_256x34 clock pin
     - 250
     - 135
   * - fakeram_256x64 clock pin
     - 235
     - 127

The fast column assumes that the whole tree scales by the BUFx4 ratio of 0.54. At the fast corner the plan is taken from the measured mean register arrival.

Every macro clock pin must lie within 25 ps of its plan at the slow and at the fast corner, measured after routing with extracted parasitics against the mean register arrival at that corner (DR-7). A single latency per shape would not hold at both corners. A 256x64 pin on plan at the slow corner arrives at about 0.54 x 235 = 127 ps at the fast corner, while a plan with the slow latency would ask for 157 - 55 = 102 ps. The error, 55 x (1 - 0.54) = 25 ps, already fills the window.

Test
----

All flip-flops are scan flops (SDFH). Its only output is QN, so each flop inverts the chain, and a bit reaches ``scan_out`` inverted once for each flop it passes. Each chain holds one clock domain and at most 800 flops. Each lane has two chains, of 400 and 399 flops.

The top has 16 chains. Chains 0 to 7 run through the lanes (lane *n* on chains 2 *n* and 2 *n* + 1) and also carry top core flops placed near the lane, such as those of the west bank column, ahead of or behind the lane's own chain. Chains 8 to 14 hold the other top core flops, and chain 15 holds the 122 flops of the ``ring_clk`` domain. After the scan swap the top's core domain has 6,341 flops. With the lanes' 3,196 that makes 9,537 flops on chains 0 to 14, about 640 a chain against room for 12,000. Seven chains of top core flops alone would hold 906 flops each, which is why the lane chains take top flops as well. At 2,048 slots three more banks would add about 2,280 flops (an estimate), which would still fit.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells in the RTL, behind the ``clock_gate`` wrapper, with their test enable on ``test_mode``. The flow may resize them like any other cell, and the routed lane has an ``ICGx3_ASAP7_75t_L``. The top has 97 gates, one for each 16-slot row of the verdict table, one for each entry of the completion queue and one for the reduced beat register, and each lane has one for its beat register. The flow's SDC leaves ``test_mode`` and ``scan_en`` free, so that the shift paths through gated registers are timed and get hold repair (DR-12). Only the sign-off shift mode holds them high by case analysis.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Figure
     - Limit
     - Checked by
   * - starting utilization
     - 50%
     - floorplan check (``scripts/check_floorplan.tcl``) at placement
   * - SLVT share of cells
     - at most 25%
     - flow setting, measured by ``scripts/cell_budgets.tcl``
   * - hold buffer area
     - under 10% of cell area
     - ``scripts/cell_budgets.tcl``
   * - clock insertion delay
     - at most 350 ps
     - clock report (``scripts/clock_report.tcl``), timed flat
   * - register skew
     - within 80 ps
     - clock report, timed flat
   * - macro clock pins
     - within 25 ps of plan, slow and fast corners
     - clock report after routing
   * - static IR drop
     - 0.5% lane, 2.5% top
     - sign-off power grid and drop
   * - scan chain length
     - at most 800 flops
     - floorplan check and scan shift simulation (``scripts/scan_shift.sh``)
   * - completion latency
     - 18 cycles (15 planned)
     - testbench
   * - residue latency
     - 4 cycles
     - testbench
   * - reduced segment interval
     - 2 cycles
     - testbench, sustained workload
   * - cells
     - 21,000 per lane, 58,000 at the top without the lanes
     - sign-off

RTL freeze
----------

The RTL was frozen at commit 51059b0, whose top placement met the period at the slow corner (runs/top-placement.rst, sixth placement). A later RTL change needs a reason from a report, a review or a failing test, and is made as an ECO where the design has been signed off.

One change has been made since, for the rtl sign-off check (runs/top-signoff.rst). Finalize and the segment fold now register the weights that they look up in their tables, one cycle ahead of the multiplication, where they registered the table index before. Synthesis had moved those index registers past the tables, so the check could not pair them. With the moving switched off, the table and the multiplier fell into one cycle and missed the period by 24.6 ps at placement. The ring node's 24 event counters are now a packed array, because synthesis mapped the unpacked one as a memory and joined pairs of its words into wider ones, so two words' flip-flops carried other words' names. Latencies and every figure at the ports are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - At RTL freeze
   * - ``SLOTS``
     - 1,280, in five banks of 256 (section RTL size)
   * - cells of the lane at synthesis
     - 8,157
   * - cells of the top at synthesis
     - 43,597, of which 4 are the lane instances
   * - cells of the block
     - 76,221 (the top's 43,593 and four lanes)
   * - die bounding box
     - 313.20 x 156.60 um, 49,047 um\ :sup:`2`
   * - die (the L)
     - 36,785 um\ :sup:`2`, notch x 156.60 to 313.20, y 78.30 to 156.60
   * - core
     - 35,775 um\ :sup:`2`, of which the lane column takes 12,379 um\ :sup:`2`
   * - lane tile
     - 86.83 x 35.64 um

The figures come from ``make place LEVEL=veena_crg`` after that change, from ``build/veena_crg/reports/synth_units.txt`` and ``make check-floorplan``. The outline is not yet among the sign-off limits in signoff/veena_crg.limits.toml.
