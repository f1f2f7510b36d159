Veena-CRG integration notes
===========================

Veena-CRG is delivered as a hardened block for one reduction slice, and you place it sixteen times, once per slice. It has 1,280 output slots and contains 14 SRAM macros, a 64x64 register file in each of its four ingress lanes and five 256x34 and five 256x64 macros in its slot store. Its outline is an L, a box twice as wide as it is tall with the north-east quarter notched. At RTL freeze the box is 313.20 x 156.60 um and the notch 156.60 x 78.30 um, so the block covers 36,785 um\ :sup:`2` (Veena-CRG specification, sections Floorplan and RTL freeze). Take the exact outline from the LEF abstract of the routed block.

Neighbours
----------

The block relies on the properties of its neighbours listed in the Veena-CRG interface, section Integration assumptions. The hardware counts what it can see of a violation, but it cannot correct it, so you must hold these properties at the chip level. In short, the reduction unit delivers each segment once and late enough for the verdicts, slot numbers stay below 1,280 and are reused only after the completion record has been accepted, and the ring master keeps one request outstanding. Register ``CONFIG`` returns the slot count.

The reduction unit and the egress packetizer must be reset with the block's core domain. A core reset discards all slot state, and a neighbour that kept its own state across it would return segments or wait for records of slots that no longer exist (see the Veena-CRG interface, section Core reset).

The ingress crossbar is not reset with the core domain, so it must discard, before ``rst_n`` is released, every packet of a slot that was open at the reset and that it has not finished sending. A lane verifies every packet whose start it sees, and would post the verdict of such a packet to the slot's next use.

The reduced stream carries each output packet without its CRC field, so its length is 60 to 2,044 bytes. The egress packetizer appends ``cp_crc`` least significant byte first, and the packet that leaves is 64 to 2,048 bytes long.

Placement
---------

The reduction unit's operand buffer fills the notch and abuts both of its edges. The residue outputs are on the notch's west edge and the reduced stream on the notch's south edge, and their 400 ps budgets assume that abutment. Place the operand buffer's pin registers close to those edges.

The ingress crossbar lies across the die to the west, which the 550 ps ingress budget allows for. The egress packetizer takes the completion records on the south edge with a 450 ps budget. The register ring and the scan ports are on the north edge.

The block uses every routing layer up to M9, M1 to M7 for its signals and M8 and M9 for its power grid. Route no chip signal across it.

Pin edges
---------

The pins are grouped by edge as the Veena-CRG specification, section Pins and edges, gives. The table lists the 1,599 signal pins of the top level, with coordinates of the pin centres in um from the south-west corner of the box.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 12 32

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position
   * - west
     - ingress lanes 0 to 3
     - 1,128
     - M4, M6
     - level with each lane's own pins, lane 0 from y 117.7 to 152.6 down to lane 3 from y 4.0 to 38.9
   * - west
     - ``clk``, ``rst_n``
     - 2
     - M4, M6
     - y 77.63 and 78.93, in the rows of the gap between lanes 1 and 2
   * - notch west (x 156.60)
     - residues of lanes 0 to 3
     - 68
     - M4, M6
     - y 80.8 to 142.4
   * - notch south (y 78.30)
     - reduced stream
     - 298
     - M5, M7
     - x 158.9 to 310.9
   * - south
     - completion
     - 49
     - M5, M7
     - x 147.5 to 195.3
   * - north
     - register ring, ``ring_clk``, ``ring_rst_n``, test
     - 54
     - M5, M7
     - x 89.5 to 154.0

The west edge holds 1,130 of the block's pins, so the crossbar's wiring needs room in front of that edge. Each lane's 282 pins alternate between M4 and M6. The positions are pin centres of the placement at RTL freeze (commit 51059b0). Take the exact pin shapes from the LEF abstract of the routed block.

Clock and reset
---------------

``clk`` enters at the middle of the west edge. Drive it from the chip tree at the arrival that the neighbouring slices use. The block's own insertion delay is at most 350 ps, so that it matches the neighbouring slices, and the block's registers are planned at 290 ps at the slow corner. Every port budget counts from the mean clock arrival at the block's registers, so the clock at the neighbouring registers should be balanced to that arrival. The clock report gives the achieved figures at the slow and fast corners.

``ring_clk`` is on the north edge with the ring ports. It is asynchronous to ``clk`` and runs at 100 MHz. The register crossing's recovery after a core reset is timed for ``clk`` at ten times ``ring_clk`` (Veena-CRG specification, section Register ring), so you must keep both clocks at their stated frequencies.

Both resets are synchronous and active low. The chip's reset controller drives ``rst_n`` synchronous to ``clk`` and ``ring_rst_n`` synchronous to ``ring_clk``, and holds each low for at least the cycles given in the Veena-CRG interface, section Clocks, resets and test inputs. The block registers each reset at its pin, so you need no synchronizer in front of it. Either reset can be applied alone.

Register ring
-------------

The block is one node of the daisy-chained register ring. Connect ``rg_in_valid`` and ``rg_in_data`` to the upstream node's outputs and ``rg_out_valid`` and ``rg_out_data`` to the downstream node's inputs, all on ``ring_clk``. The ring ports have a 5 ns budget, half of the ring period, for the driving node and the wire between nodes. A node is addressed by its hop count from the master, so the order in which you chain the sixteen slices sets their addresses. A node forwards each byte of a frame three cycles after it receives it, which adds to the round trip that the master waits for.

Scan
----

The block has 16 scan chains, with ``scan_in`` and ``scan_out`` on the north edge. Chains 0 to 7 run through the four lanes (lane *n* on chains 2 *n* and 2 *n* + 1) and also carry core flops of the top level, chains 8 to 14 hold the other core flops of the top level, and chain 15 holds the 122 ring flops. Each chain holds one clock domain and at most 800 flops, and both clocks shift at 100 MHz.

In shift, drive ``test_mode`` and ``scan_en`` high. ``test_mode`` holds every clock gate open, and in functional operation both must be low. Each scan flop inverts the chain, so a bit reaches ``scan_out`` inverted once for each flop it passes, and your pattern generator must trace the chain order and length from the netlist.

Power
-----

The block's power grid ends in M9 straps, which carry both rails. Connect the chip grid to them at points at most 40 um apart in both directions, because the block's drop analysis places its sources there.

Of the statement of work's 3% static drop per rail, the block uses 0.5% inside each lane and 2.5% at its top level, measured from those feed points. The chip grid's drop down to the block's M9 straps is not part of the block's analysis and adds to it, so the chip's drop budget must give the block the full 3% beneath its straps. The analysis gives the 14 macros 23.0 mW, with the powers per macro listed in the Veena-CRG specification, section Power grid.

Hand-off views
--------------

Run ``make handoff`` to collect these views of the routed block in ``build/handoff``. It checks them against the layout and writes ``MANIFEST.txt``, which gives the size and SHA-256 of each file, the commit, and the stamps of the stage databases that the views come from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS
     - the layout of the block, lanes included
   * - LEF abstract
     - outline, pins and their layers, routing blockages on M1 to M7 over the L with the notch left free, and the real supply shapes on M8 and M9
   * - Liberty timing model
     - one for each corner (SS, TT and FF), each written in a session with that corner alone, with the port timing and the registers' mean clock arrival in its header
   * - netlist
     - the routed gate-level netlists of the top and of the lane, with scan chains
   * - SPEF
     - extracted parasitics of the top and of the lane, one for each corner, which are the same at every corner because the kit's extraction rules hold a single RC model
   * - SDC
     - one for each mode (func and shift) at each corner, in ps, with every port budget counted from the clock pin of the register nearest the mean clock arrival at that corner, which the file's header names
   * - clock report
     - achieved clock arrivals after routing with extracted parasitics, with every macro clock pin against its plan at the slow and fast corners

The figures in these views that rest on the generated macro timing views are estimates, because the macros' array timing is the kit's typical figures at every corner.
