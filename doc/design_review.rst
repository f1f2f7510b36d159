Veena-CRG design review
=======================

The plan of Veena-CRG was reviewed before any design work by reading it from three sides: ordinary operation, limits and mode changes, and budgets. The reviewers had no part in the plan and read it against the Veena-CRG statement of work and the plan only. Each fault was reported with a concrete case that fails, and the plan was then fixed. The Veena-CRG specification is the fixed plan. A second reading of the plan and the statement of work found the cases SR-1 to SR-4, and a reading of the interface against the statement of work after the first layout found SR-5. They are entered in the same way. The table keeps the result, and each finding names the testbench run (by its ``+test`` argument) or the check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A good 64-byte packet is folded whole, its carried CRC included, and the register ends at 0xDEBB20E3. Compared with the carried CRC it reads bad, and so does every good packet. For a 129-byte packet three of the CRC bytes lie in the previous chunk, which has been folded and is no longer held.
     - high
     - The whole packet is folded, the padding is removed with :math:`x^{-8k}`, and the register is compared with the residue constant. No byte of the carried CRC is extracted.
     - ``+test=ingress``: good packets of 64 to 68, 96, 97, 99, 2,047 and 2,048 bytes over interleaved contexts, each sent again with one carried-CRC bit flipped and expected bad. ``+test=known``: the known-answer vectors as ingress packets
   * - DR-2
     - Context 5 sends chunk 2 in cycles 0 and 1, context 9 a one-beat last chunk in cycle 2, and context 5 chunk 3 in cycles 3 and 4. Chunk 3 reads the context macro while chunk 2 is written, the update register already holds context 9, and chunk 3 folds into stale state.
     - high
     - The incoming context is compared with every stage from the read to the write register, and the newest match is forwarded.
     - ``+test=ingress``: that sequence on every lane, with the macro model returning X on a read and a write of one address at one edge, chunks of one context back to back, and random traffic with one-beat last chunks
   * - DR-3
     - Slot 5 gets segment 0 in cycles 0 and 1 and a one-beat last segment in cycle 2. Both reach bank 0 one cycle apart, the single-port bank cannot read and write in one cycle, and slot 5 never completes.
     - high
     - Every segment is two beats, and the second beat of a short last segment may be empty, so segments reach a bank at least two cycles apart. A beat out of half order is dropped and counted.
     - ``+test=reduced``: a full segment followed at once by the short last segment of its slot, short last segments of two slots of one bank back to back, and a lone half 1
   * - DR-4
     - Segment 0 of a 128-byte output packet carries 0x40 in a variant field. The fold uses 0x40 where the CRC definition uses 0xFF, and the record's CRC is wrong.
     - medium
     - Segment 0 is masked like the first ingress chunk, whenever it arrives.
     - ``+test=reduced``: variant fields that are not all ones, with segment 0 sent last
   * - DR-5
     - With ``cp_ready`` registered before use, a ready pulse of two cycles sends record A twice and never sends record B.
     - medium
     - ``cp_valid`` and ``cp_ready`` at the clock edge advance the output register and the queue's read pointer directly.
     - ``+test=completion``: random ``cp_ready`` with one-cycle pulses and drops, each record checked to arrive once and in order. ``+test=mixed +seed=2``: the same with random errors
   * - DR-6
     - Four lanes of about 1,320 um\ :sup:`2` of cells need tiles 80 to 105 um wide, and two columns of bank pairs need about 80 um more, in a west leg 145 um wide. The west leg would be filled to 125% and the east leg to 50%.
     - high
     - The lanes are one column of 86.83 x 35.64 um tiles, banks 0 to 2 one column east of them, banks 3 and 4 a row along the south edge of the far leg, and finalize sits between the two groups. Each region is sized from its own cells after the trial synthesis.
     - ``scripts/check_floorplan.tcl`` on the placed database: utilization of each region and lane tile, halos kept free, the lane column against the west edge, pin sides, macro orientation and the scan chains
   * - DR-7
     - One internal latency per shape is used at every corner. A 256x64 clock pin on plan at the slow corner lands 25 to 27 ps late at the fast corner, because its 55 ps of latency shrinks to about 29 ps there.
     - high
     - Each shape has a timing view for each corner, whose latency scales by the kit's BUFx4 delay ratio, and each corner's plan uses its own view.
     - ``scripts/clock_report.tcl`` after routing, with extracted parasitics: every macro clock pin against its plan at the slow and fast corners, failing beyond 25 ps
   * - DR-8
     - Supply straps on M5 and M6 break the rule that power uses M8 and M9, and the M6 straps take about 6 um of each lane's west edge, where half of the ingress pins are placed.
     - medium
     - Both levels have M1 and M2 rails and M8 and M9 straps only, joined by stacked vias. Each lane brings its supply out on its own M8 and M9 straps at the top's pitches.
     - ``scripts/check_floorplan.tcl`` on the placed database: fails on any supply shape on M3 to M7 other than a via and its landing pad, and on ingress pins off their M4 and M6 alternation
   * - DR-9
     - Slot 7 has a bad verdict posted when ``rst_n`` alone clears the verdict table. A reduction unit that was not reset later returns slot 7, and it completes with good status. A slot half folded at the reset is left with a bitmap that cannot fill and sends no record.
     - high
     - A core reset is the reset of the slice's core clock domain, which the reduction unit and the egress packetizer share, and it discards all slot state. After the release a lane drops and counts every chunk of a context whose start it did not see.
     - ``+test=core_reset``: reset in mid-traffic with a bad verdict posted and a slot half folded, checking that no record of an open slot leaves, that dropped chunks are counted, and that traffic from the first cycle after the release is handled. Ring accesses during the reset are answered with an error. Bad verdicts posted before the reset in one slot of every verdict row of every bank must leave good records when those slots are used again. A failed packet on every lane, ending from 12 cycles before to 2 cycles after the start of an 8-cycle reset, must not be counted in ``LANEn_BAD`` after the release. Ahead of it each lane takes a packet abandoned by a missing second beat and one abandoned by a good packet's start, and after each reset every slot, used once with no ingress packet, must complete with ``NO_VERDICT`` while ``LANEn_SLOT_RANGE`` reads 0
   * - DR-10
     - After slot 9 completes, a repeated last segment reads the cleared entry and is not seen as a duplicate, so the slot's next packet completes early with a wrong CRC. A late bad verdict marks the next packet bad.
     - medium
     - The integration assumptions require each segment once and each verdict 16 cycles ahead of the completing segment. The interface states that an event after completion is folded into the slot's next use, because the slot's two verdict bits cannot tell the uses apart. Duplicates within one packet are flagged.
     - ``+test=edges``: a repeated last segment and a late verdict after completion, then reuse of the slot, checking the stated outcome and the counters, and verdicts posted at the last edge that a completion takes and at its clearing edge
   * - DR-11
     - With a two-flop synchronizer on ``rst_n`` the release can move by a cycle. A packet that starts in the first cycle after reset then loses its first chunk and posts no verdict, and a ring frame loses its hop count.
     - medium
     - ``rst_n`` and ``ring_rst_n`` are synchronous to their clocks, registered at the pins and distributed through pipelined stages, and the interface states the release edge of every port.
     - ``+test=core_reset`` and ``+test=ring_reset``: an ingress packet and a ring frame starting in the first cycle after each reset ends, and one cycle earlier, each with its stated outcome
   * - DR-12
     - With ``test_mode`` held at 1 in the flow's constraints, the flow's timing passes no clock edge through the clock gates. The scan links of about 4,350 gated flops go untimed, get no hold repair, and fail hold at the fast corner in sign-off.
     - medium
     - The flow's SDC leaves ``test_mode`` and ``scan_en`` free. Only the sign-off shift mode holds them by case analysis.
     - sign-off shift-mode hold at the fast corner, with the placement report ``place_gated_scan.rpt`` that shows a gated flop's scan input as timed
   * - SR-1
     - A 128-byte packet is 124 covered bytes and its CRC. If the reduced stream returned all 128 bytes with *L* = 128, the record would hold a CRC over the old CRC field, and the next hop would reject the packet. The slot store also flagged output lengths of 60 to 63 bytes as short.
     - high
     - The reduced stream carries the packet without its CRC field, so *L* is 60 to 2,044, and a length outside that range gives status ``FORMAT``. The egress packetizer appends ``cp_crc``.
     - ``+test=known``: ``cp_crc`` appended to its output packet of 60, 61, 124, 2,044 and other lengths and sent through a lane, expecting a good verdict. ``+test=reduced``: lengths of 20, 59, 60, 2,044, 2,045 and 2,048 bytes
   * - SR-2
     - An element 0x00000040 whose low byte is a variant field has residue 1, and 0 once masked. If the lane took residues after the mask while the reduced side checked unmasked data, an element passed through unchanged would poison a good slot. Bytes past the end of a short beat raise the same question.
     - medium
     - Residues on both sides are those of the beat as presented, over all 256 bits and before the mask. The lane's residue generator reads the input register, ahead of the mask in the beat CRC, so the design needed no change.
     - ``+test=reduced``: ``rs_residue`` taken from a lane's ``rsd`` pins for the same beats, with non-ones variant fields and bytes past the end of short beats, expecting no mismatch, and one changed residue expecting a mismatch
   * - SR-3
     - A packet of slot 7 that the crossbar starts after a core reset, for the slot's pre-reset use, posts its verdict, and the verdict lands on the slot's next use.
     - medium
     - An integration assumption: the crossbar discards, before the release, every unsent packet of a slot that was open at the reset. The lanes cannot tell such a packet from a new one.
     - ``+test=core_reset``: the testbench asserts that its own stimulus keeps the rule, and a slot open at the reset is used again with good packets and a good verdict
   * - SR-4
     - The top's drop analysis could leave out the lanes' current, since the top sees each lane only as an abstract.
     - medium
     - Sign-off counts each lane copy at the top with the power of the lane's own sign-off run, and its levels check needs that run to pass on the same layout. The top's analysis therefore reads the lanes' power, and the top's configuration sets no figure of its own for them.
     - the top's sign-off drop analysis, which has not run yet because the top is not routed
   * - SR-5
     - Lane 0 posts a good verdict for slot S. Lane 1 sends a packet to S on context 7 whose second chunk loses its second beat, with nothing after it on that context. The lane abandons the packet without a verdict, S completes with status 0, and the output built from a broken input leaves under a new CRC. A packet abandoned by a new start, or one whose start beat is lost, does the same.
     - high
     - The context word keeps the slot of the packet's start beat. A packet abandoned by a new start or by a missing second beat posts a bad verdict to that slot, and a dropped chunk with an end beat posts one to the end beat's slot. A second posting port on each lane carries the verdict of a packet abandoned by a new start, since that beat can also end or cut its own packet.
     - ``+test=ingress_verdicts``: the three cases on slots that also hold a good packet, a start beat that abandons a packet and ends or cuts its own, both verdicts of one beat out of range, and the posting edge of each kind of deciding beat
