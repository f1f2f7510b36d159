Veena-CRG integration notes
===========================

Veena-CRG regenerates the invariant CRC of one reduction slice, and you place it sixteen times, once for each slice. Each copy has 1,280 output slots and contains 14 SRAM macros, a 64x64 register file in each of its four ingress lanes and five 256x34 and five 256x64 macros in its slot store. Its outline is an L, a box of 313.20 x 156.60 um whose north-east quarter (x 156.60 to 313.20, y 78.30 to 156.60) is notched for the reduction unit's operand buffer, so the block covers 36,785 um\ :sup:`2` (Veena-CRG specification, sections Floorplan and RTL freeze).

The block is not signed off. The figures in these notes come from the build of both levels with the flow of commit f4892cd, which carries the mend of design review finding SR-5 that gives every ingress packet that a lane sees a verdict (run record *Ingress verdicts*), unless they name another source. Release 1.0 (commit b9d9ee5) predates that mend, and its completion pins stood at x 147.47 to 189.32 um. Section Sign-off state gives what is still open.

Outline and abstract
--------------------

The operand buffer fills the notch and abuts both of its edges. The residue outputs face it on the notch's west edge and the reduced stream on the notch's south edge, and their 400 ps budgets assume that abutment, so place the operand buffer's pin registers close to those edges. The ingress crossbar lies across the die to the west, which its 550 ps budget allows for. The egress packetizer takes the completion records on the south edge, and the register ring passes along the north edge.

The LEF abstract gives the bounding box as the block's size. It blocks M1 to M7 over the L and leaves the notch free on every layer, with no pin, obstruction or other shape of the block in it. Above M7 it holds only the block's supply shapes on M8 and M9. The block routes its signals on M1 to M7 and its power grid on M8 and M9, so you must route no chip signal across it.

Pins
----

The top has 1,599 signal pins. Each pin is a rectangle 0.24 um deep from its edge and one track wide (24 nm on M4 and M5, 32 nm on M6 and M7). The positions below are pin centres in um from the south-west corner of the box, along the edge. On each edge the pins alternate between the two layers named. Within a group the ports stand in name order and the bits of a bus in ascending order, from the west on the horizontal edges and from the south on the vertical ones. The reduced stream is the exception, and its order is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 38 8 10 26

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
   * - west (x 0)
     - ingress lane 0 (``ig0_*``)
     - 282
     - M4, M6
     - y 117.66 to 152.59
   * - west
     - ingress lane 1 (``ig1_*``)
     - 282
     - M4, M6
     - y 81.95 to 116.88
   * - west
     - ``clk``
     - 1
     - M4
     - y 77.63
   * - west
     - ``rst_n``
     - 1
     - M6
     - y 78.93
   * - west
     - ingress lane 2 (``ig2_*``)
     - 282
     - M4, M6
     - y 39.71 to 74.64
   * - west
     - ingress lane 3 (``ig3_*``)
     - 282
     - M4, M6
     - y 4.00 to 38.93
   * - notch west (x 156.60)
     - ``rsd0_valid``, ``rsd0_value[15:0]``
     - 17
     - M4, M6
     - y 80.75 to 95.53
   * - notch west
     - ``rsd1_valid``, ``rsd1_value[15:0]``
     - 17
     - M4, M6
     - y 96.46 to 111.25
   * - notch west
     - ``rsd2_valid``, ``rsd2_value[15:0]``
     - 17
     - M4, M6
     - y 112.14 to 126.92
   * - notch west
     - ``rsd3_valid``, ``rsd3_value[15:0]``
     - 17
     - M4, M6
     - y 127.89 to 142.61
   * - notch south (y 78.30)
     - reduced stream, in four groups (table below)
     - 298
     - M5, M7
     - x 158.84 to 310.93
   * - south (y 0)
     - completion (``cp_*``)
     - 49
     - M5, M7
     - x 151.93 to 192.11
   * - north (y 156.60)
     - register ring (``rg_*``)
     - 18
     - M5, M7
     - x 89.53 to 110.22
   * - north
     - ``ring_clk``
     - 1
     - M5
     - x 111.42
   * - north
     - ``ring_rst_n``
     - 1
     - M7
     - x 112.66
   * - north
     - ``scan_en``
     - 1
     - M5
     - x 113.87
   * - north
     - ``scan_in[15:0]``
     - 16
     - M5, M7
     - x 115.09 to 133.31
   * - north
     - ``scan_out[15:0]``
     - 16
     - M5, M7
     - x 134.54 to 152.80
   * - north
     - ``test_mode``
     - 1
     - M7
     - x 154.00

Every position is read from the LEF abstract of the routed top of this build, each range from the first to the last pin centre of the group. The west edge holds 1,130 of the block's pins, so the crossbar's wiring needs room in front of it.

The floorplan script (``flow/veena_crg/floorplan.tcl``) places the reduced stream's control pins and residues in the middle of the notch's south edge, between the two halves of ``rs_data``, because the beat's byte enables are decoded from them. It spreads the 298 pins evenly from x 158.60 to 311.20 (2 um inside each end of the edge), one every 0.512 um, and moves each pin to the nearest track of its layer. The layers alternate from the west, M5 first. The table gives the ranges that this arithmetic yields. The routed layout of this build has them in these places. The LEF abstract of the routed block that you receive is the authority for every pin.

.. list-table::
   :header-rows: 1
   :widths: 56 10 34

   * - Group, from the west
     - Pins
     - Position (um)
   * - ``rs_data[0]`` to ``rs_data[127]``
     - 128
     - x 158.84 to 223.89
   * - ``rs_bytes[5:0]``, ``rs_half``, ``rs_last``, ``rs_ready``, ``rs_seg[4:0]``, ``rs_slot[10:0]``, ``rs_valid``, in this order
     - 26
     - x 224.41 to 237.20
   * - ``rs_residue[15:0]``
     - 16
     - x 237.71 to 245.39
   * - ``rs_data[128]`` to ``rs_data[255]``
     - 128
     - x 245.92 to 310.93

Neighbours
----------

The block relies on these properties of its neighbours (Veena-CRG interface, section Integration assumptions). The hardware counts what it can see of a violation, but it cannot correct it, so you must hold them at the chip level.

* The reduction unit delivers the completing segment of a slot at least 16 cycles after the last ingress beat that decides a verdict for that slot: the end beat of each of its packets, or the beat that abandons one (Veena-CRG interface, section Verdicts).
* Every segment is delivered once, in two beats.
* A slot number is used again only after its completion record has been accepted.
* Slot numbers are below 1,280. Register ``CONFIG`` returns the slot count.
* The ring master has one request outstanding at a time.
* The reduction unit and the egress packetizer are reset with the block's core domain, which they share. A neighbour that kept its own state across a core reset would return segments or wait for records of slots that no longer exist.
* The ingress crossbar is not in the core domain, so before ``rst_n`` is released it discards every unsent packet of a slot that was open at the core reset. A lane posts a verdict for every such packet whose start or end beat it sees, and the verdict would land on the slot's next use.
* ``clk`` and ``ring_clk`` run at their stated frequencies, and ``test_mode`` and ``scan_en`` are low in functional operation.

The reduced stream carries each output packet without its CRC field, so its length is 60 to 2,044 bytes. The egress packetizer appends ``cp_crc`` least significant byte first, and the packet that leaves is 64 to 2,048 bytes long.

Clocks
------

``clk`` enters on the west edge, in the gap between lanes 1 and 2. A port buffer stands at the pin (y 77.63, M4), and the block's tree runs from it along the inner corner of the L to the registers, macros and lanes. Drive ``clk`` from the chip tree as you drive the clock of a neighbouring slice, because the block's insertion delay is held to the 350 ps of the neighbouring slices.

The tree was planned with its registers at 290 ps at the slow corner, which leaves room for the 80 ps skew limit under 350 ps. Each macro clock pin is planned at the mean register arrival less the internal latency that its shape's timing view gives at that corner, so that the array's internal clock meets the registers' clock. Each lane's clock pin is planned in the same way, at the mean register arrival less the lane's own insertion delay from its timing model. The Veena-CRG clock arrivals page lists each macro and lane clock pin against its plan at both corners.

The figures below are timed flat on both levels' routed netlists with sign-off's extracted parasitics, except the port registers, which are sign-off's figure. Arrivals are in ps from the clock pin.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Figure
     - Limit
     - SS
     - FF
   * - ``clk`` registers, earliest arrival
     -
     - 290.0
     - 170.9
   * - ``clk`` registers, mean arrival
     -
     - 343.0
     - 206.9
   * - ``clk`` insertion delay (latest register)
     - 350
     - 395.0
     - 256.5
   * - ``clk`` register skew (10,604 registers)
     - 80
     - 105.0
     - 85.6
   * - port registers, furthest from the mean
     - 50
     - 35.0
     - 36.4
   * - macro and lane clock pins, furthest from plan (22 pins)
     - 25
     - 14.0
     - 19.5
   * - ``ring_clk`` registers, mean arrival and insertion delay
     -
     - 119.1 and 121.6
     - 66.2 and 68.9

The ``clk`` insertion delay and skew miss their limits in this layout. The registers of the far banks, the fold and the reduced input arrive up to 52 ps after the mean at SS, and section Sign-off state lists the miss.

Every port budget counts from the mean register arrival of its clock. When the chip gives the block's clock pin the same arrival as a neighbour's, a neighbour register clocked at 350 ps is 7.0 ps later than the block's mean at SS, and you must count that difference when you check the neighbour's side of each budget.

``ring_clk`` enters on the north edge with the ring ports. It runs at 100 MHz, asynchronous to ``clk``. The ring crossing's recovery after a core reset is timed for ``clk`` at ten times ``ring_clk`` (Veena-CRG specification, section Register ring), so you must keep both clocks at their stated frequencies.

Port budgets
------------

A budget is the part of the period that you may use outside the block. For an input it is the latest arrival of new data at the pin, and for an output it is the time that the wire and the receiving register need after the pin. Both count from the mean register arrival of the port's clock at the block's registers. The early figure is 0 ps everywhere, so an input may change from that mean arrival on, and the block holds its outputs until at least that arrival. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load at each port, and the block is timed with 5% OCV and 30 ps of setup and 10 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 16 16

   * - Ports
     - Clock
     - Direction
     - func (ps)
     - shift (ps)
   * - ``ig0_*`` to ``ig3_*``
     - clk
     - input
     - 550
     - 5,000
   * - ``rs_valid``, ``rs_data``, ``rs_residue``, ``rs_slot``, ``rs_seg``, ``rs_half``, ``rs_last``, ``rs_bytes``
     - clk
     - input
     - 400
     - 5,000
   * - ``rs_ready``, ``rsd0_*`` to ``rsd3_*``
     - clk
     - output
     - 400
     - 5,000
   * - ``cp_ready``
     - clk
     - input
     - 450
     - 5,000
   * - ``cp_valid``, ``cp_slot``, ``cp_crc``, ``cp_status``
     - clk
     - output
     - 450
     - 5,000
   * - ``rst_n``
     - clk
     - input
     - 500
     - 5,000
   * - ``test_mode``, ``scan_en``, ``scan_in[14:0]``
     - clk
     - input
     - 100
     - 5,000
   * - ``scan_out[14:0]``
     - clk
     - output
     - 100
     - 5,000
   * - ``rg_in_valid``, ``rg_in_data``, ``ring_rst_n``, ``scan_in[15]``
     - ring_clk
     - input
     - 5,000
     - 5,000
   * - ``rg_out_valid``, ``rg_out_data``, ``scan_out[15]``
     - ring_clk
     - output
     - 5,000
     - 5,000

Every input and output is registered next to its pin except ``cp_ready``, which acts on the completion output register and the queue's read pointer at the clock edge. You may therefore change ``cp_ready`` in every cycle. The test ports get 100 ps in functional mode because they are static there and the chip's test controller drives them from registers at the block's edge. Chain 15 holds the ring node's flops, so its ports count from ``ring_clk``.

Resets
------

Both resets are synchronous and active low. The chip's reset controller drives ``rst_n`` synchronous to ``clk`` and ``ring_rst_n`` synchronous to ``ring_clk``, with the lengths and the power-up order of the Veena-CRG interface, section Clocks, resets and test inputs. The block registers each reset at its pin, so you need no synchronizer in front of it.

Edges are counted as in the Veena-CRG interface, section Reset behaviour. For a core reset, *A* is the first edge of ``clk`` at which ``rst_n`` is sampled low and *R* the first at which it is sampled high again. ``rst_n`` passes its pin register and two more stages, so the core logic is in reset from edge *A* + 3 to edge *R* + 2. For a ring reset, *Q* is the first edge of ``ring_clk`` at which ``ring_rst_n`` is sampled high again. The table gives the cycles in which each port stops and starts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Ports
     - During the reset
     - After the release
   * - ``ig0_*`` to ``ig3_*``
     - beats presented in cycles *A* + 1 to *R* + 2 are ignored
     - beats presented in cycle *R* + 3 or later are processed, and the beat in cycle *R* + 3 is taken as the first beat of a chunk
   * - ``rs_ready``
     - low from cycle *A* + 3, and the beat presented in cycle *A* + 2 is discarded
     - high from cycle *R* + 259, after the slot store has been cleared in 256 cycles
   * - ``rsd0_valid`` to ``rsd3_valid``
     - low from cycle *A* + 4, and the residues of beats presented in cycle *A* or later are never sent
     - the residues of each processed beat four cycles after it
   * - ``cp_valid``
     - low from cycle *A* + 4, and a record not transferred by edge *A* + 3 is lost
     - low until a new record is ready
   * - ring access to a core register
     - answered with an error when the core is in reset (edges *A* + 3 to *R* + 3) at any time between ``ring_clk`` edges *m* + 1 and *m* + 4 of a request whose last byte is in cycle *m*, and with either outcome within one ``clk`` cycle of those edges
     - answered normally
   * - ``rg_in_valid``, ``rg_in_data`` (ring reset)
     - the frame in flight is dropped, including a response that has not been sent, and a write whose request has already crossed to the core may take effect
     - a frame whose first byte is presented in cycle *Q* + 2 or later is accepted, and a frame with any earlier byte is dropped whole

A core reset discards all slot state, verdicts, pipelines and the completion queue, resets the registers and counters, and leaves the ring node running. No segment, verdict or record of a slot that was open at the reset is exchanged after it, which is why the neighbours are reset with it (section Neighbours). A ring reset leaves the core, its registers and counters unchanged.

Register ring
-------------

The block is one node of the daisy-chained register ring. Connect ``rg_in_valid`` and ``rg_in_data`` to the upstream node's outputs and ``rg_out_valid`` and ``rg_out_data`` to the downstream node's inputs, all on ``ring_clk``. A node is addressed by its hop count from the master, so the order in which you chain the sixteen slices sets their addresses. A node forwards each byte three cycles after it receives it, which adds to the round trip that the master waits for. A ring reset of a node drops the frame that it holds (section Resets), so the response to the request in flight may never come back. Reset the ring master with the ring, or let the master repeat a request whose response has not come back.

Scan
----

The block has 16 scan chains, with ``scan_in`` and ``scan_out`` on the north edge. Each chain holds one clock domain. Chains 0 to 7 run through the lanes, lane *n* on chains 2 *n* and 2 *n* + 1, and each also carries top core flops placed near its lane. Every scan flop inverts the chain, so a bit reaches ``scan_out`` inverted when the chain has an odd number of flops. The lengths below come from the chain trace of the routed netlists of this build, which found 10,726 flops on the 16 chains.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 22 20

   * - Chains
     - Ports
     - Clock
     - Flops in each chain
     - At ``scan_out``
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - clk
     - 707 (a lane chain of 450 flops and 257 top flops)
     - inverted
   * - 8 to 13
     - ``scan_in[13:8]``, ``scan_out[13:8]``
     - clk
     - 707
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - clk
     - 706
     - not inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ring_clk
     - 122
     - not inverted

To shift, drive ``test_mode`` and ``scan_en`` high and run both clocks at 100 MHz. ``test_mode`` holds the clock gates open. The chains are stitched after placement, so a rebuild can move flops between the chains of one domain. Take the exact order and length from the routed netlists of the hand-off. ``make scan-shift`` traces each chain in those netlists, writes the lengths and polarities to ``build/dft/scan_shift/veena_crg/chains.txt``, and shifts a pattern through each chain in simulation.

Power
-----

The block's power grid ends in vertical M9 straps, 1.6 um wide, which carry both rails, each rail repeating every 5.4 um. Connect the chip grid to them at points at most 40 um apart in both directions. The block's drop analysis feeds each rail at 24 points on those straps, at the strap centres nearest x = 20, 60 and so on to 300 um at y = 20, 60, 100 and 140 um, outside the notch.

The Veena-CRG statement of work allows 3% of static drop per rail. A lane's drop adds to the top's at the lane's straps, so the limit is shared, with 0.5% inside each lane and 2.5% at the top level. Both are measured from the feed points, and the chip grid's drop down to the block's M9 straps comes on top of them, so the chip's budget must leave the block its 3% beneath the straps. The analysis takes the statement of work's macro powers (2.0 mW per 256x64, 1.4 mW per 256x34 and 1.5 mW per 64x64) and the power of the cells in the sustained workload run, at the typical corner. The drops below are percentages of that corner's 0.7 V.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Figure
     - Limit
     - VDD
     - VSS
   * - lane drop
     - 0.5%
     - 0.460% (3.22 mV)
     - 0.418%
   * - top drop
     - 2.5%
     - 1.50% (10.5 mV)
     - 1.20%
   * - power of the block, four lanes included
     -
     - 51.8 mW
     -

Sign-off state
--------------

The table gives the verdict and the worst slack of each level's sign-off run. The flat figures read both levels' routed netlists and parasitics together, where sign-off at the top reads each lane through its timing model.

.. list-table::
   :header-rows: 1
   :widths: 40 15 22 23

   * - Figure
     - Limit
     - Lane
     - Top
   * - sign-off verdict
     -
     - SIGNOFF PASS
     - SIGNOFF OPEN, with the misses below on the pending list
   * - setup slack, func, SS (ps)
     - at least 0
     - +13.9
     - +4.3 (flat +4.3)
   * - hold slack, FF (ps)
     - at least 0
     - +9.1
     - +1.9 (flat +1.9)

The top's clock slew at TT reaches 62.9 ps against 60 ps on three clock pins of bank 2's verdict table, and its clock insertion delay and skew miss the clock plan (section Clocks). Those are misses of the layout. The last open item is a fault of the sign-off command. Its port_buffers check takes a lane's pin as logic, so it counts the ports that run straight into the lanes (1,134 ports) as unbuffered, although each lane buffers its inputs at its pins. ``make port-buffers`` stands in and passes on both routed levels.

Hand-off views
--------------

``make handoff`` collects the views of the routed block in ``build/handoff``. It builds the top's abstract and timing models when they are missing or out of date, runs ``make clock-arrivals``, writes the constraints of each mode and corner, checks the views against the layout, and fails when a file is missing or a check fails.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``veena_crg.gds``
     - the layout of the block, lanes included
   * - ``veena_crg.lef``
     - the abstract (section Outline and abstract)
   * - ``veena_crg_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing model of each corner, each written in a session with that corner alone, with the registers' mean clock arrival in its header
   * - ``veena_crg.v``, ``crg_lane.v``
     - the routed gate-level netlists of the top and of the lane, with scan chains
   * - ``veena_crg_SS.spef`` and ``crg_lane_SS.spef``, with ``_TT`` and ``_FF`` copies
     - extracted parasitics of each level, the same at every corner because the kit's extraction rules hold a single RC model
   * - ``veena_crg_func_SS.sdc`` and the other five of func and shift at SS, TT and FF
     - the port budgets in ps, counted from the clock pin of the register nearest the mean clock arrival at that corner, which the file's header names with that arrival
   * - ``clock_arrivals.txt``
     - the clock arrival report of the routed block with extracted parasitics, each macro and lane clock pin against its plan at SS and FF
   * - ``MANIFEST.txt``
     - the commit and whether the checkout had uncommitted changes, the status (complete, or incomplete with each error), the stamp and write time of each stage database of both levels from synthesis to the views, and the size and SHA-256 of each file

To rebuild the views from a clean checkout, run ``make signoff`` and then ``make handoff``. ``make signoff`` builds both levels from synthesis to GDS, runs sign-off on the lane and the top, and then the project's scripts (flat timing, clock arrivals, port buffers, scan shift and the four-state simulation). For release 1.0 at b9d9ee5 the stages took 2 hours 14 minutes from an empty build folder and the sign-off runs and scripts 24 minutes more, on 4 threads and 8 for the router, with ``SIGNOFF_JOBS=9``. It ends with a failure while the top is not signed off, after it has built every layout. On this layout ``make clock-arrivals`` fails on the register insertion and skew, so ``make handoff`` writes every other view and fails without the clock arrival report. ``make check-views`` then holds the top's abstract and timing models to the layout (section Limits of the timing model), and ``make clock-arrivals`` alone redraws the clock arrival tables after a layout change.

The figures in these views that rest on the generated macro timing views are estimates, because the macros' array timing is the kit's typical figures at every corner.

Limits of the timing model
--------------------------

The timing models are written with ideal drive at the ports, because a driving cell on the clock port would be counted into every arc. ``make check-views`` times each model against the flat block, both under the budgets' ``BUFx2_ASAP7_75t_R`` driver and 5 fF load, and also checks the abstract against the DEF and the GDS and ties the GDS and the database to sign-off's LVS. On the routed top of this build the abstract, layout and LVS items passed, and the models read these figures against flat timing at SS. The FF figures are smaller, except those named.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Ports
     - Figure
     - Model against flat timing
   * - ingress inputs
     - input setup, SS
     - 6.6 ps optimistic
   * - ingress inputs
     - input hold
     - 15.6 ps optimistic at SS, 5.9 ps at FF (``ig0_data[131]``)
   * - ``cp_ready``
     - input setup, SS
     - 9.4 ps optimistic
   * - reduced stream inputs
     - input setup, SS
     - 6.7 ps optimistic
   * - register ring inputs
     - input setup, SS
     - 12.9 ps optimistic
   * - ``scan_in[6]``
     - input setup
     - 53.0 ps optimistic at SS, 35.5 ps at FF
   * - outputs
     - earliest change
     - up to 32.2 ps earlier than the model's clock-to-output (``scan_out[5]``), 28.4 ps on ``cp_crc``

The input figures come from the ideal slew at the model's pins, and the output figure from ``write_timing_model``, which gives only the latest clock-to-output. When you time the chip with the models, add these amounts to the model's setup and hold at those inputs, and time the chip's hold at the block's outputs with a clock-to-output 35 ps earlier than the model gives, which covers every output above. You can instead time the block from its netlists and SPEF, which the hand-off holds for both levels.
