Ingress verdicts
================

A lane abandoned a packet without a verdict when a new ``ig_start`` came on its context or its second beat was lost, and dropped without a verdict the chunks of a packet whose start it had not seen. A reduction slot is fed by several input packets, so such a packet was hidden by the others' good verdicts, and the output built from it left under a new CRC with good status (review finding SR-5). This record covers the mend and the layout built for it, from synthesis of both levels to sign-off, in a build folder that started empty on this machine.

Cause and fix
-------------

The context word held only the running CRC and the chunk count, and the verdict's slot came from the end beat, so the lane never knew the slot of a packet that did not end. The word now also keeps the slot of the packet's start beat (49 of the macro's 64 bits), read on every first beat and forwarded like the CRC state. A packet cut by a missing second beat and a dropped chunk with an end beat pass through the end check with their verdict forced bad. A packet abandoned by a new start leaves on a second verdict port of the lane, because the same beat can end or cut its own packet. Every verdict is posted at edge *n* + 11 of the beat presented in cycle *n* that decides it, and each bank's verdict table takes four more posting ports, which set only the bad flag.

The interface was changed first (commit 67e4a57) and the RTL after it (ba27fe4). The bench's new run ``+test=ingress_verdicts``, written from the interface, failed on the old RTL on all three cases of the report::

    ERROR cycle 2131 ring 212: second beat lost, nothing after: record of slot 17 has status 0000, expected 0001
    ERROR cycle 3746 ring 374: one beat lost, the rest sent: record of slot 280 has status 0000, expected 0001
    ERROR cycle 5366 ring 536: start lost: record of slot 543 has status 0000, expected 0001

Six older runs failed on the old RTL too, each on a prediction that the new rules change. On the new RTL all eleven runs pass (``signoff run --only bench``: 15 of 15 items).

Placement stopped with a segmentation fault
-------------------------------------------

The first build of the lane with the new RTL (commit ba27fe4) stopped in the placement stage's ``repair_design``::

    Signal 11 received
     3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const in /usr/local/bin/openroad.bin
     4# rsz::RepairDesign::repairDriver(sta::Vertex*, bool, bool, bool, int, bool, sta::Scene*, int&, int&, int&, int&, int&)

``repair_design`` on the same database in a new OpenROAD session ran through. Runs of copies of the stage with one step left out each showed that the fault came from taking out the buffers that the timing-driven global placer had put on ``scan_en`` and ``test_mode``, before their trees were built. It came with the database's own calls and with OpenSTA's network editing commands alike. The stage now marks both nets as not to be touched through port buffering and global placement, so there is nothing to take out, and builds the trees after global placement as before (commit 86b0d2d). The same runs showed buffers that the placer had put on scan links, which the new chain order left driving nothing (``place1962`` on the lane's ``u_input.beat_bytes[5]`` link). Stitching now takes such buffers out: five in the lane and 13 at the top in the build below.

The outlines
------------

The second build (commit 86b0d2d) sized the lane tile from its cells at 50%, at 89.856 x 35.64 um (3,202 um\ :sup:`2`, over the limits' 3,100), and the top's floorplan then stopped::

    Error: floorplan.tcl, 114 floorplan: the regions do not fit the L of 156.60 um

The L is held at the RTL freeze's 313.20 x 156.60 um by the limits' die area, so the flow no longer sizes either outline. The lane tile is the freeze's 86.83 x 35.64 um at 51.7% starting utilization, and the west banks take the width between the lane column and the residue strip, at 78.6% (commit 908a0bb)::

    floorplan: 12495 um2 of cells and macros, 12379 um2 of lanes, L of 313.20 x 156.60 um with a 61.56 um south band, 51.2% starting utilization, west banks at 78.6%

Results
-------

The lane was built and signed off on its own. ``signoff run signoff/crg_lane.toml --record`` gave SIGNOFF PASS with every check passing, and its figures were recorded in runs/signoff.csv::

    figures: ... synth_cells=8523 die_area_um2=3094.7 core_area_um2=2990.9 cell_area_um2=1495.5 wire_length_um=47968 power_mw=5.1907 period_ns=1 setup_slack_ns=0.013945 hold_slack_ns=0.009101 ...
    SIGNOFF PASS crg_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top did not close at placement or global routing. The flow's own reports, with ideal clocks at placement and propagated clocks after the clock tree, gave::

    place: setup worst slack -81.2 ps
    cts: slow: setup worst -15.9 ps, total -56.0 ps; hold worst 27.4 ps, total 0.0 ps
    route: after global routing
    slow: setup worst -137.5 ps, total -15247.1 ps; hold worst 10.0 ps, total 0.0 ps
    route: after repair
    slow: setup worst -172.4 ps, total -15190.5 ps; hold worst 32.5 ps, total 0.0 ps
    fast: setup worst 204.1 ps, total 0.0 ps; hold worst 0.4 ps, total 0.0 ps

Global routing found no overflow but needed 702,165 um of wire, against 483,625 um for release 1.0. Repair brought setup to -28.2 ps, and the legalization and incremental routing after it took it back to -172.4 ps. A timing report of the same global routing, run in a session of its own on the clock tree's database, lists the worst endpoints in the far banks' verdict tables (row flags, row clock gate enables and the completed slot's read into ``verdict_flags``) and in finalize's length correction. Bank 4's worst paths pass through 17 of its cells that stand in bank 3's strip, 40 to 60 um west of its table: the bank select of the carried verdicts, the inverters of ``done_row`` and of the posting addresses (``u_verdicts.g88`` at x 230.6 um, its table at x 273 to 292 um). On the worst path, five buffers between x 159 and 227 um carry the inverted ``done_row`` select back to the table in 397 ps, and three more carry the read bit through x 187 um to ``verdict_flags`` in 177 ps. At placement the west banks stood at 82.0% to 85.3% and the far banks at 42.4% and 45.2%.

Bank 4's cells left their region because the placement stage spreads a region's units over its largest box only. For a far bank that is the strip between its macros, which the larger verdict table filled to 82%, and the legalization that follows pushed the overflow out: 62 of bank 4's cells ended outside its group, 54 in none and 8 in bank 3's. The stage now shares a region's units out over its boxes from the south when the largest box cannot hold them at 65%, so part of a far bank stands in the band above its macros (commit c04d773). Run from the same power grid database in a build folder of its own, through the clock tree and global routing with its repair:

=====================================  ==================  ==================
Figure (flow's own reports)            Commit 908a0bb      Spread over boxes
=====================================  ==================  ==================
placement setup, ideal clocks          -81.2 ps            -35.3 ps
placement TNS                          -820.3 ps           -37.9 ps
clock tree setup / hold at FF          -15.9 ps / +1.2 ps  -11.0 ps / -9.7 ps
global routing setup, before repair    -137.5 ps           -84.8 ps
global routing TNS, before repair      -15,247.1 ps        -4,466.8 ps
global routing wire                    702,165 um          679,873 um
repair_timing, before legalization     -28.2 ps            +0.6 ps
after legalization and rerouting       -172.4 ps           -65.5 ps
=====================================  ==================  ==================

After the legalization and rerouting that follow repair, the spread layout's TNS was -1,870.3 ps against -15,190.5 ps, and its hold at FF +2.5 ps. The wire stays about 40% above release 1.0's 483,625 um, and what adds it was not found in this session. Neither the verdict table's larger logic nor the new floorplan was tried alone.

Not run
-------

Detailed routing of the top was stopped in its fourth iteration, because it was not converging and the layout already missed setup by far more than the ECO can repair. Its first three iterations took 37, 44 and 39 minutes and left 78,745, 43,296 and 41,454 violations (51,404 and 22,543 after the first two in runs/top-routing.rst). The top's ECO, sign-off, the project's scripts on the routed top, ``make handoff``, ``make check-views`` and the DRC window draws of the new layout were not run. The top's floorplan check on the placed database was not run either. CI runs it on the legalized global placement, where it passes all but ``routing/lane_m7``, but bank 1 stood at 85.3% after repair, over the check's 85%.
