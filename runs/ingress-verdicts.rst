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

Buffers left behind their units
-------------------------------

The placed wire of release 1.0 and of the spread layout was compared net by net. Release 1.0 (commit b9d9ee5) was placed globally again in a build folder of its own, and a script outside the flow summed the half-perimeter length of every signal net of both ``global.odb`` databases by the unit of the cell that drives it. A net driven by a buffer that timing-driven global placement added (``place*``) was counted to the unit at the head of its buffer chain.

=========================================  ============  ============  ============
Half-perimeter wire at global placement    Release 1.0   c04d773       ab225bf
=========================================  ============  ============  ============
every signal net                           472,437 um    620,522 um    461,583 um
nets of the five verdict tables' cells     99,320 um     148,491 um    113,580 um
nets of buffers on the verdict tables      65,035 um     108,101 um    58,805 um
bank 4's verdict table, both kinds         49,376 um     108,536 um    42,881 um
nets of every buffer of global placement   142,967 um    207,197 um    117,050 um
=========================================  ============  ============  ============

Bank 4's 306 buffers stood at x 148 to 150 um, on the finalize region's west edge, 120 to 150 um west of the pins that they connect. ``place4705`` at (149, 42) drove 13 pins at x 268 to 300 um, and the buffers of the table's row reset stages stood beside it. Global placement runs with the regions lifted, and it had left the table west of its strip, where it added the buffers. A buffer of global placement belongs to no group, so the stage's first region pass put each one into the region that it stood in, and the spread then carried the table's own cells into bank 4's region without them. The same happened to every unit that global placement left outside its region, most of all to bank 4, the farthest. Release 1.0 had the fault too, on a smaller table.

The stage now gives each buffer or inverter of global placement whose driver and loads all lie in one unit's group to that group, at the middle of the pins that it connects, before the region pass (commit ab225bf). 2,590 of the 2,864 buffers joined their unit, and the placed wire fell below release 1.0's. The flow's own reports, from the same power grid database:

=====================================  ==================  ==================
Figure (flow's own reports)            Spread over boxes   Buffers regrouped
=====================================  ==================  ==================
placement setup, ideal clocks          -35.3 ps            +11.0 ps
placement TNS                          -37.9 ps            0
cells / cell area after placement      57,436 / 7,976 um2  55,660 / 7,612 um2
clock tree setup / hold at FF          -11.0 ps / -9.7 ps  +14.5 ps / 0.0 ps
register insertion at SS, max / skew   347.3 ps / 44.5 ps  340.2 ps / 37.4 ps
global routing wire                    679,873 um          590,926 um
global routing setup, before repair    -84.8 ps            -11.0 ps
global routing TNS, before repair      -4,466.8 ps         -24.7 ps
after repair, legalization, rerouting  -65.5 ps            +2.0 ps
hold at FF after repair                +2.5 ps             +3.1 ps
=====================================  ==================  ==================

The stages' own lines::

    place: 2590 buffers of global placement joined their unit's region
    place: setup worst slack 11.0 ps
    [INFO GRT-0018] Total wirelength: 590926 um
    route: after repair
    slow: setup worst 2.0 ps, total 0.0 ps; hold worst 28.0 ps, total 0.0 ps
    fast: setup worst 258.8 ps, total 0.0 ps; hold worst 3.1 ps, total 0.0 ps

The rest of the extra wire lies in the banks. After detailed placement the top's nets measure 364,341 um against 312,221 um for release 1.0 placed again (+17%), and global routing needs 590,926 um against 483,625 um (+22%). The banks' own nets measure 133,501 um against 108,322 um, with 5,727 nets a bank against 4,893 from the verdict table's four more posting ports, and the buffers on the verdict tables' nets 55,945 um against 27,280 um (1,586 buffers against 988). Bank 4's buffers alone measure 16,171 um against 3,998 um, because its cells are shared between the strip and the band above its macros, where release 1.0 held them all in the strip.

A floorplan with a 6 um residue strip instead of 8 um, which gives each west bank's strip 2 um more (west banks at 76.0% instead of 78.6%), was taken through global routing and its repair in a build folder of its own on top of the regrouping. It gave +22.9 ps at placement and +33.3 ps after the clock tree, but its register insertion reached 365.0 ps at SS, over the 350 ps limit, and global routing needed 601,168 um and gave +11.5 ps after repair (hold +5.8 ps at FF). A 4 um strip left the fold's band too small for its cells at 50% (15.12 um for 1,216 um2), and the floorplan stopped. The 8 um strip was kept.

Detailed routing
----------------

The first detailed routing with the mend, of commit 908a0bb, was stopped in its fourth iteration after 37, 44 and 39 minutes, because that layout already missed setup by far more than the ECO can repair. Its counts were read then as a stall, but in every earlier top routing iteration 2 lowered the count little and iteration 3 most (runs/top-rebuild.rst, runs/top-routing.rst), so that run was stopped too early to tell.

The layout of commit ab225bf was routed in detail from its repaired global routing, on 8 threads at a peak of 25.6 GB. Pin access took 23 minutes, and the first four iterations 28 to 38 minutes each:

=========  =========  =========  =====================
Iteration  908a0bb    ab225bf    release 1.0 (8ab4628)
=========  =========  =========  =====================
0          78,745     69,952     41,612
1          43,296     36,802     15,179
2          41,454     36,116     13,975
3          stopped    14,199     1,790
4          not run    8,989      300
5          not run    6,455      83
=========  =========  =========  =====================

The router's own lines for the last two full iterations::

    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 8989.
    [INFO DRT-0195] Start 5th optimization iteration.
    [INFO DRT-0199]   Number of violations = 6455.

After iteration 3 the count fell by 28% to 37% an iteration, where release 1.0's fell eightfold in iteration 3 alone, and at 22 to 25 minutes an iteration the run could not end within the session. It was stopped in its seventh iteration, at 6,196 violations, and wrote no database. The report of iteration 5 holds 6,455 violations: end-of-line keep-out 3,017, shorts 1,506, metal spacing 777, end-of-line spacing 687 and cut spacing 372, on M2 (2,625), M3 (1,927) and M4 (1,104). Of them 6,119 (95%) lie between x 100 and 140 um, in the west banks' strips and on their macros' pin edges, 3,048 of them in bank 2 (1,485 between x 120 and 140 um and y 100 and 120 um), and about 300 in bank 3's strip. The west banks' strips hold their cells at 85% to 87% of their rows, against 72% to 76% in release 1.0, because the verdict table's four more posting ports and the buffers that now stay in the bank both land there. The far banks, where the violations of earlier routings lay, are at 39% of their regions and hold only those 300. The next layout must therefore lower the west banks' density, for example with the narrower residue strip above with its clock tree brought under 350 ps, or with a west bank moved to the south band.

Wider controller strips
-----------------------

The west banks' strips were measured by a script outside the flow, as the area of the cells whose centre lies in each strip over the area of its rows. On the placed database of commit ab225bf they held 87.5%, 89.1% and 86.1% (banks 0 to 2). The residue strip held its registers at 8% of its rows, so it was narrowed from 8 to 4 um, and the west banks take the 4 um that it gave up. Finalize and the far banks then start 4 um further east, and the far banks are sized at 52% instead of 50%, so that the south band still leaves the fold its height (commit 606532a). The floorplan stage's line::

    floorplan: 12495 um2 of cells and macros, 12379 um2 of lanes, L of 313.20 x 156.60 um with a 61.29 um south band, 51.2% starting utilization, west banks at 73.5%

Three other floorplans were tried in build folders of their own and not kept. Moving each bank macro 1 um nearer its outer neighbour, for 2 um more strip, left 138 pieces of the top's M8 straps over the 256x64 macros' west edges without a via, and the power grid stage stopped on PSM-0069. A 2 um residue strip with the far banks at 55% stopped pdngen on the strip's rails::

    [WARNING PDN-0178] Remaining channel (152.5500, 76.9410) - (155.5200, 133.1190) on M2 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A 3 um strip with the far banks at 54% (west banks at 72.4%) placed at +25.8 ps and built a tree with 343.9 ps of register insertion and 44.6 ps of skew at SS, but left hold at -3.1 ps at FF after the clock tree. Its global routing was stopped to leave the cores to the detailed routing below.

The flow's own reports of commit 606532a against those of ab225bf, each from its own power grid database, with the strips' density from the script above:

=======================================  ========================  ========================
Figure                                   ab225bf                   606532a
=======================================  ========================  ========================
controller strips, cells over rows       87.5%, 89.1%, 86.1%       74.9%, 77.7%, 73.9%
floorplan check, west banks              79.7% to 80.6%            74.5% to 75.9%
placement setup, ideal clocks            +11.0 ps                  +28.3 ps
cells / cell area after placement        55,660 / 7,612 um2        55,984 / 7,640 um2
clock tree setup / hold at FF            +14.5 ps / 0.0 ps         +14.5 ps / +1.7 ps
register insertion at SS, max / skew     340.2 ps / 37.4 ps        349.9 ps / 35.6 ps
largest macro clock pin error            14.1 ps                   8.3 ps
global routing wire                      590,926 um                589,554 um
global routing setup, before repair      -11.0 ps                  -12.3 ps
after repair setup / hold at FF          +2.0 ps / +3.1 ps         +5.6 ps / +4.0 ps
=======================================  ========================  ========================

The balancing of the clock taps is set by the far east tap's clock gates in every run, and it moves by 10 to 20 ps with small changes of the floorplan. This tree's 349.9 ps stands within 0.1 ps of the limit on placed wires. The late stage after the ECO swaps the delay cell in front of any register over 350 ps for its SLVT twin.

The top of commit 606532a was routed in detail from its repaired global routing, on 8 threads in the same build folder. Pin access took 10 minutes and each iteration 25 to 33 minutes:

=========  =========  =========  =====================
Iteration  ab225bf    606532a    release 1.0 (8ab4628)
=========  =========  =========  =====================
0          69,952     63,733     41,612
1          36,802     32,102     15,179
2          36,116     29,806     13,975
3          14,199     11,010     1,790
4          8,989      7,163      300
5          6,455      4,964      83
=========  =========  =========  =====================

The router's own lines for the last two full iterations::

    [INFO DRT-0195] Start 4th optimization iteration.
    [INFO DRT-0199]   Number of violations = 7163.
    [INFO DRT-0195] Start 5th optimization iteration.
    [INFO DRT-0199]   Number of violations = 4964.

The count fell by about a third an iteration after iteration 3, as at ab225bf, and the run was stopped early in iteration 6 so that its figures could be recorded within the session. It wrote no database. The report of iteration 5 holds 4,964 violations: end-of-line keep-out 2,251, shorts 1,242, metal spacing 586, end-of-line spacing 526 and cut spacing 249, on M2 (2,005), M3 (1,552) and M4 (872). Of them 3,979 (80%) lie in the west banks' strips, 1,881 in bank 1's, 1,829 in bank 2's and 269 in bank 0's, and 985 in bank 3 around x 200 to 220 um and y 45 to 60 um, at the west end of the band above its macros. In the west strips they lie between x 118 and 134 um, inside the strip (x 109.63 to 137.59 um) and clear of both macros' pin edges, most of them in y 55 to 80 um (bank 1) and 105 to 125 um (bank 2).

The strips now match release 1.0 (placed again, commit b9d9ee5) in each measure that was taken, so cell density alone does not explain the violations:

=========================================  ======================  ======================
West strips, placed database               Release 1.0             606532a
=========================================  ======================  ======================
cells over rows, banks 0, 1, 2             77.3%, 78.3%, 74.4%     74.9%, 77.7%, 73.9%
signal pins per um2 of rows                20.8, 21.1, 20.1        21.3, 21.9, 21.2
5 um bins at 90% or more of their rows     55 of 134               46 of 149
half-perimeter over the strip, per um2     30.0, 38.1, 33.2 um     33.8, 44.5, 36.0 um
=========================================  ======================  ======================

What differs is the wiring that the verdict tables need. The half-perimeter of every signal net, clipped to each strip, is 8% to 17% above release 1.0's over the same area, highest in bank 1 in both, and it counts a net of many loads, such as a decode line, at its bounding box only. Each of a table's 256 slots takes a row line and a column line from every posting port, so the table's decode lines doubled from release 1.0 with the four more ports. That cause was reasoned from the RTL and the report's positions and has not been tested. A floorplan or placement that lowers the strips' wire demand further, or a table whose decode lines do not all cross the whole table, would be the next step.

Even rows in the strips
-----------------------

A map of bank 1's strip on the clock tree's database of 606532a, in bins of 1.5 um, showed where the violations come from. Global placement had put the bank's cells mostly in the east two thirds of its strip, and the spread into rows kept each cell at its own x. The table therefore stood at 80% to 130% of its rows (cells counted by centre) over x 118 to 137 um, and the strip's west edge at 0% to 60% in most rows. The iteration-5 violations lay inside the packed part, most in a band 6 um wide (x 127 to 133 um), and the nets that carry most of them are the tables' decode lines, which placement's buffers drive to 14 to 50 loads each. The worst, net5313, carries 50 violations and reaches 32 loads over x 124.8 to 134.0 um and y 53.1 to 72.0 um. Bank 3's band above its macros was packed the same way at its west end, at 85% to 105% over x 192 to 222 um and nearly empty east of it.

Placement now lets no stretch of a row fill beyond 75%, or beyond the row's own fill where that is higher, and each cell still keeps its x where its row has room (commit 7312a78). The lane has no regions, and its placement came out byte-identical. The top was placed again from the power grid of 606532a and routed on 8 threads in a build folder of its own:

=======================================  ========================  ========================
Figure                                   606532a                   7312a78
=======================================  ========================  ========================
west strips' 5 um bins at 90% or more    57 of 149                 16 of 149
placement setup, ideal clocks            +28.3 ps                  +27.0 ps
cells / cell area after placement        55,984 / 7,640 um2        56,001 / 7,643 um2
clock tree setup / hold at FF            +14.5 ps / +1.7 ps        +11.3 ps / +2.1 ps
register insertion at SS, max / skew     349.9 ps / 35.6 ps        358.3 ps / 62.1 ps
largest macro clock pin error            8.3 ps                    12.8 ps
global routing wire                      589,554 um                593,722 um
global routing setup, before repair      -12.3 ps                  -10.9 ps
after repair setup / hold at FF          +5.6 ps / +4.0 ps         +6.9 ps / +4.6 ps
detailed routing, iteration 0            63,733 (37 min)           53,242 (42 min)
detailed routing, iteration 1            32,102 (42 min)           22,879 (44 min)
=======================================  ========================  ========================

The bins are counted on the clock tree's databases by the same script as the strips' density above. The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 53242.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 22879.

The even rows took 16% and 29% off the first two iterations, but they stand well above release 1.0's 41,612 and 15,179, and each iteration took longer. The clock tree lost by them: its trunk took three repeaters instead of two, its taps were balanced at 329.1 ps instead of 322.6 ps, and registers in banks 0 and 4 and outside the regions stood over the 350 ps limit on placed wires, up to 360.9 ps before the stage's last repair and 358.3 ps after it. The run was stopped in iteration 2 to give the cores to the layout below, and it wrote no database.

Taller west banks
-----------------

The west banks stood one macro and halo apart (44 um), which left the 10 um of rows between bank 2 and the ring empty (a few um2 of cells). They are now stacked 47.0 um apart over the whole height under the ring, and each bank takes a band of rows 3 um tall above its macros, over the bank's width (commit 328f44b). Placement shares a bank's cells out over its strip and its band, as it does for the far banks, and the even rows above hold in both. The floorplan stage's line::

    floorplan: 12495 um2 of cells and macros, 12379 um2 of lanes, L of 313.20 x 156.60 um with a 61.29 um south band, 51.2% starting utilization, west banks at 65.7%

The power grid connected every shape (PSM-0040 on both nets). The floorplan check on the placed database passes 26 of 27 items with the west banks at 65.9%, 66.8% and 66.3% of their footprints with the macros, within the band of 60% to 80% that it now allows, and fails ``routing/lane_m7`` as before. The top was built from its floorplan in a build folder of its own and routed on 8 threads:

=======================================  ========================  ========================
Figure                                   7312a78                   328f44b
=======================================  ========================  ========================
west banks' regions, cells over area     72.8% to 76.7%            61.1% to 63.0%
west strips' 5 um bins at 90% or more    16 of 149                 7 of 149
placement setup, ideal clocks            +27.0 ps                  +19.7 ps
cells / cell area after placement        56,001 / 7,643 um2        55,981 / 7,646 um2
clock tree setup / hold at FF            +11.3 ps / +2.1 ps        +22.3 ps / +5.5 ps
register insertion at SS, max / skew     358.3 ps / 62.1 ps        349.5 ps / 56.9 ps
largest macro clock pin error            12.8 ps                   10.8 ps
global routing wire                      593,722 um                612,641 um
global routing setup, before repair      -10.9 ps                  -27.7 ps
after repair setup / hold at FF          +6.9 ps / +4.6 ps         -26.7 ps / +5.4 ps
detailed routing, iteration 0            53,242 (42 min)           51,208 (42 min)
detailed routing, iteration 1            22,879 (44 min)           20,445 (45 min)
detailed routing, iteration 2            stopped                   18,915 (36 min)
=======================================  ========================  ========================

The regions' figures are the placement stage's own (place_utilization.txt), and the bins are counted below y 135 um on the clock tree's databases. The router's own lines::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 51208.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 20445.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 18915.

Repair on global routing left setup at -26.7 ps (TNS -151.1 ps). A timing report of a global routing of the clock tree's database, run in a session of its own without the stage's pin access and repair, puts the worst endpoints in finalize's ``seeded_weight`` registers (-38.1 ps), on paths from bank 4's ``done_valid`` through a buffered net of 46 loads into finalize, 60 to 160 um west. Finalize and the far banks stand where they stood at 7312a78, whose global routing missed by 10.9 ps before repair and met after it; its worst paths were not listed. These misses are left to the ECO after routing, which has not run on either layout.

The taller banks took 4% and 11% off the first two iterations against the even rows alone, and 20%, 36% and 37% off the first three against 606532a, but the counts stay 23%, 35% and 35% above release 1.0's (41,612, 15,179 and 13,975), and each iteration took 36 to 45 minutes. At that pace the route stage's 20 iterations would take about 15 hours, so the layout was judged on its first iterations. The run was stopped in iteration 3, and it wrote no database.

Global routing off M2 and M3
----------------------------

The build below ran in a new build folder on a new machine, from synthesis of both levels, at commit 199721d. The lane came out with the same timing, clock and macro pin figures as before and the same routed picture, byte for byte, and the top's placement and clock tree gave the figures of 328f44b.

A global routing of the placed top, run in a session of its own with the route stage's layers, showed why the west banks' strips crowd. With the default quarter taken off every layer, the router filled the strips to about 38% of their M2 tracks and 56% of their M3 tracks, and left M6 and M7 there at 8% and 5%. Over the whole die M7 carried 3.8% of its capacity. The route stage now takes more of M2 and M3 away from global routing on the top only (``route_layer_adjustment`` in flow/veena_crg/backend.tcl), so that the guides move up and leave the lower layers to the pins. The guide lengths over bank 1's strip (x 109.6 to 137.6 um, y 48.1 to 90.1 um), from the same placed database:

=======================================  ============  ============  ============
Adjustment, M2 / M3 / M4 / M5 to M7      0.25 (all)    0.5 / 0.4 /   0.6 / 0.5 /
                                                       0.25 / 0.2    0.3 / 0.15
=======================================  ============  ============  ============
M2 guides over the strip                 12,759 um     9,503 um      7,614 um
M3 guides over the strip                 19,677 um     15,923 um     14,094 um
M6 and M7 guides over the strip          7,270 um      11,060 um     12,311 um
whole die wire                           607,901 um    614,330 um    629,535 um
overflow                                 0             0             0
=======================================  ============  ============  ============

The other two west strips moved the same way. The last column went into the flow (commit 199721d), and the top's detailed routing got 12 threads of its own (the lane keeps 8). The route stage also runs the router with its snapshot on, which writes the database after each iteration, and writes a DRC report after each iteration.

The top was then routed from its clock tree database:

=======================================  ========================  ========================
Figure                                   328f44b                   199721d
=======================================  ========================  ========================
global routing wire                      612,641 um                633,755 um
global routing setup, before repair      -27.7 ps                  -47.1 ps
after repair setup / hold at FF          -26.7 ps / +5.4 ps        -51.9 ps / -17.0 ps
detailed routing, iteration 0            51,208 (42 min)           33,425 (8 min)
detailed routing, iteration 1            20,445 (45 min)           10,447 (10 min)
detailed routing, iteration 2            18,915 (36 min)           9,554 (8 min)
detailed routing, iteration 3            stopped                   839 (5 min)
=======================================  ========================  ========================

The router's own lines::

    [INFO DRT-0199]   Number of violations = 33425.
    [INFO DRT-0199]   Number of violations = 10447.
    [INFO DRT-0199]   Number of violations = 9554.
    [INFO DRT-0199]   Number of violations = 839.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0195] Start 5th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 21.
    ...
    [INFO DRT-0195] Start 9th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:15:52, elapsed time = 00:37:49, memory = 24549.60 (MB), peak = 27732.92 (MB)

Detailed routing ended clean in ten iterations and 38 minutes, after 4 minutes of pin access, against release 1.0's 41,612, 15,179, 13,975, 1,790, 300 and 83 in its first six. The whole route stage took 54 minutes at a peak of 28.4 GB. The iterations took a fifth of the time of 328f44b's, on half again as many threads. Because the thread count and the adjustment changed together, the share of each in the speed was not measured.

Repair on global routing met setup (+11.1 ps) and hold (+1.9 ps, short of its 8 ps margin), but the legalization and incremental global routing after it moved cells up to 19.4 um and left -51.9 ps and -17.0 ps. The worst path runs from ``u_reduced_input.beat_enable[11]_reg``, an ``SDFHx1`` whose output drives 16.5 fF with a slew of 263 ps, into ``u_fold.stage1_crc[28]_reg``. On the extracted wires the stage read::

    slow: setup worst -82.7 ps, total -713.2 ps; hold worst 6.9 ps, total 0.0 ps
    fast: setup worst 244.2 ps, total 0.0 ps; hold worst -27.0 ps, total -3062.1 ps
    slow: 7004 registers, insertion min 289.9 mean 339.2 max 395.3, skew 105.4
    fast: 7004 registers, insertion min 170.8 mean 208.5 max 256.7, skew 85.9
    largest macro pin error 32.5 ps

The register arrivals rose from the clock tree stage's estimate (max 349.5 ps) in the far leg only. Timed on the routed database, bank 3's registers average 364.2 ps (the clock tree stage's figure about 328 ps), bank 4's 358.5 ps, the fold's 362.5 ps and the reduced input's 352.7 ps, and 1,825 registers stand over 350 ps, all in those four units but 32 of bank 0. On the clock path to ``g_bank[3].u_bank.u_verdicts.g_row[4].row_bad[8]_reg``, the step from the trunk's buffer to the output of the clock gate tap's buffer, which drives 14 gates, took 95.0 ps against 61.7 ps in a timing of the clock tree's database with the stage's wire estimates, and the gate's output 74.8 ps against 56.1 ps, each with 17% to 33% more load than estimated. Global routings of the clock tree's database with the parasitics of global routing give the same trend:

=====================================  ======================  ==========  ===========
Adjustment on M2, M3, M4, M5, M6, M7   Insertion max at SS     Skew at SS  Setup at SS
=====================================  ======================  ==========  ===========
0.25 on every layer                    357.4 ps                58.2 ps     -38.1 ps
0.6, 0.5, 0.3, 0.15, 0.15, 0.15        367.7 ps                68.3 ps     -38.2 ps
0.6, 0.5, 0.3, 0.25, 0.25, 0.25        461.9 ps                165.9 ps    -289.9 ps
0.6, 0.5, 0.3, 0.15, 0.25, 0.25        420.5 ps                123.0 ps    -264.5 ps
=====================================  ======================  ==========  ===========

The clock's upper tree routes on M6 and M7 only. Taking less off those layers lets the signals share them with the clock nets, and taking more leaves too little room above M4 and lengthens every wire, the clock's with them. Even the default gives 357.4 ps on global routing, so the far leg's lateness lies in the clock tree's estimate of those legs as much as in the adjustment. These runs are estimates on global routing and were not routed in detail.

The ECO's router stop
---------------------

The trim moved the delay cells in front of eleven macro and lane clock pins. The ECO's first pass then changed 1,212 cells, among them 1,074 hold buffers for 663 endpoints, 100 slew buffers and 29 resized cells, and stopped in the first iteration of its detailed routing::

    [ERROR DRT-1231] Pin g_bank\[0\].u_bank.u_verdicts.g_row\[7\].row_bad\[6\]_reg/SE does not have access point

The pass had not moved that register. ``flow/route_access.tcl`` tests the routed wires against the access points that the route stage stored, but the router chooses a cell's points with its neighbours in the row, so the points change beside moved cells. The ECO now runs pin access on its own placement before that test (commit 72f71dc). It then found 3,073 nets touching a pin outside the workers of its access points, against 1,978 with the stored points, and routed them with the changed cells' 2,373 nets. That reading of the cause rests on the router's behaviour and the larger count. The pin's own access points were not listed.

The routed top
--------------

The ECO's detailed routing came down from 19,842 violations to none in eight iterations and 23 minutes. Its report, with the constraints read again after extraction::

    eco: pass 1, 0 routing violations
    slow: setup worst -10.4 ps, total -10.4 ps; hold worst 29.4 ps, total 0.0 ps
    fast: setup worst 258.5 ps, total 0.0 ps; hold worst 2.6 ps, total 0.0 ps
    slow: 7004 registers, insertion min 290.0 mean 339.4 max 395.1, skew 105.1
    largest macro pin error 17.8 ps

Hold met after the first pass, so the second did not run. The late stage swapped the delay cells in front of two taps for their SLVT twins, and the final stage wrote the GDS. The lane's sign-off ran again on this build with ``--record`` and passed (SIGNOFF PASS, 28 checks, the same figures). The top's sign-off, ``signoff run signoff/veena_crg.toml -j 10 --record``, ended::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.009172 ns (at least 0), rs_bytes[4] to u_reduced_input.beat_enable[29]_reg/D; 1 of 16025 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 62.888 ps (at most 60), g_bank[2].u_bank.u_verdicts.g_row[2].row_reset_n_reg/CLK; 3 of 7126 pins over
    SIGNOFF FAIL veena_crg (not signed off): 26 passed; failed: slack, clocks; open: electrical

DRC, LVS, static IR drop, equivalence, the gate-level benches and the mutants passed, and ``electrical`` is open only on the ``port_buffers`` row. The setup miss lies on an input of the reduced stream whose path carries two of the ECO's hold buffers (69 ps), because the reduced stream's inputs needed hold at FF against the far leg's late registers. The clock slew misses lie on the leaf net ``clknet_leaf_2_clk_tap3``, a ``BUFx8`` with 30 loads whose output slew is 43.6 ps at SS, while the wire to bank 2's row 2 reset register adds 14.9 ps and brings its pin to 63.5 ps. The register stands far from the rest of its leaf's registers, and no stage after the clock tree splits or repairs a leaf net.

The project's scripts on the routed top:

======================  ====================================================================  ======
Script                  Result                                                                Verdict
======================  ====================================================================  ======
flat timing             func setup -12.6 ps at SS (the same path), hold 0.0 ps at FF;         fail
                        shift setup +758.5 ps, hold +7.1 ps at FF
clock arrivals          every macro and lane clock pin within 19.6 ps of plan; registers      fail
                        395.1 ps max, skew 105.1 ps at SS (85.7 ps at FF); hold buffers
                        2.79% of the top's cell area, 3.53% of the block's
port buffers            the finding names 1,134 ports, all inputs into the lanes only         pass
scan shift              2 lane chains and 16 top chains (10,726 flops) of the routed          pass
                        netlists
four-state              no control output unknown after reset                                 pass
floorplan check         26 of 27 on the placed database, ``routing/lane_m7`` fails at 9.61%   open
======================  ====================================================================  ======

With the three misses listed in ``signoff/pending``, ``make signoff THREADS=4 SIGNOFF_JOBS=10`` found every stage up to date, ran both sign-offs and the scripts again in 22 minutes, and ended::

    signoff: crg_lane: SIGNOFF PASS; veena_crg: SIGNOFF OPEN;
    signoff: not signed off:clock-arrivals flat-timing veena_crg

The lane's run passed 29 checks, the record check among them, and the top's 27, with slack, clocks and electrical open.

The port buffer script failed at first, because the sign-off command now ends its finding's list with "and 1129 more". It reads that count now (commit d5581be), and fails when the named ports and the count do not add up, as it did on a copy of the report with one port fewer.

The ECO's second pass on setup
------------------------------

The ECO's second pass ran only while hold missed at FF, so the first pass's -10.4 ps stood. It now also runs while setup misses at SS (commit f4892cd). The pass was run outside make with that script, on a copy of the first pass's database in a folder of its own, with the same thread counts. Its database, parasitics, reports and log were then copied into the build folder, and make wrote the ECO stage's stamp for the new script, so the later stages ran under make from it. Make's own run of the stage would run the first pass again before it, with the same result if the first pass repeats exactly at these thread counts, and that was not checked here. A later build under make from an empty folder ran both passes with the same changed cells and violation counts (runs/lane-reset-count.rst).

The second pass's repair swapped two cells to a faster threshold, which took setup to +5.8 ps before legalization, and added 12 hold buffers (18 cells changed). Pin access on its placement found 4,178 nets touching a pin outside the workers of its access points, more than the first pass's 3,073 on the same cells, and the pass routed them again with the 39 nets of its changed cells, 42 of them clock nets. Detailed routing went from 22,404 violations to none in eight iterations and 20 minutes. The pass's report::

    eco: pass 2, 0 routing violations
    slow: setup worst 4.3 ps, total 0.0 ps; hold worst 29.3 ps, total 0.0 ps
    fast: setup worst 258.8 ps, total 0.0 ps; hold worst 4.5 ps, total 0.0 ps
    slow: 7004 registers, insertion min 290.0 mean 339.4 max 395.0, skew 105.0

The late stage swapped the same two delay cells as before, and the final stage read setup +4.3 ps and hold at FF +1.9 ps. Sign-off on the result, ``signoff run signoff/veena_crg.toml -j 10 --record``, met setup (+4.3 ps at SS, ``u_reduced_input.beat_force[9]_reg`` into ``u_fold.stage1_crc[23]_reg``) and hold (+1.9 ps at FF), and failed only on the pending row of the setup miss, which nothing failed under any more and which was removed. The clock slew at TT stayed at 62.9 ps on the same three pins.

=======================================  ========================  ========================
Figure                                   first pass only           second pass
=======================================  ========================  ========================
sign-off setup at SS                     -9.2 ps                   +4.3 ps
sign-off hold at FF                      +0.04 ps                  +1.9 ps
flat timing, func setup at SS / hold     -12.6 ps / 0.0 ps         +4.3 ps / +1.9 ps
register insertion max / skew, SS        395.1 ps / 105.1 ps       395.0 ps / 105.0 ps
largest macro or lane pin error          19.6 ps                   19.5 ps
hold buffers, share of the top's area    2.79%                     2.80%
clock pin slew at TT                     62.9 ps                   62.9 ps
=======================================  ========================  ========================

With the setup row gone, ``make signoff THREADS=4 SIGNOFF_JOBS=10`` again found every stage up to date and ended in 21 minutes::

    signoff: crg_lane: SIGNOFF PASS; veena_crg: SIGNOFF OPEN;
    signoff: not signed off:clock-arrivals veena_crg

The top's run passed 28 checks, with ``clocks`` (the TT slew) and ``electrical`` (``port_buffers``) open. Flat timing, the port buffer script, the scan shift through the 16 top chains and the four-state simulation passed, and the clock arrival report failed on the register insertion and skew. ``make handoff`` wrote every view but that report and failed, and ``make check-views`` failed the same 18 of its 61 items, all on the timing model, within 0.3 ps of the first pass's figures.

Not run
-------

Only sign-off's default DRC draw ran on the routed top (103 of its 512 windows), and no other draw. ``make handoff`` wrote every view but the clock arrival report and failed, because ``make clock-arrivals`` fails on the register insertion and skew. The global routings of the clock tree's database with other layer adjustments were timed on global routing only, and none of them was routed in detail. The share of the top router's speed-up that comes from its 12 threads, rather than from the adjustment, was not measured. The access points of the pin on which the ECO stopped were not listed. The four-state simulation ran on the RTL, which has not changed since ba27fe4. The stages ran under ``make`` at the commits named, the route stage at 199721d and the ECO's first pass and the stages after it at 72f71dc, and the sign-off runs and the project's scripts at 72f71dc and d5581be, which changes the port buffer script only. The ECO's second pass of f4892cd ran outside make, as its section says, and the late, final and views stages, the sign-off runs and the scripts after it ran under make.

In the build folder of 606532a a ``make scan-shift`` with ``THREADS=2`` started the stages again, because the stamps hash the thread count, and was stopped. The lane's stage files were copied back from the build folder of ab225bf, which holds the same lane, and the top's floorplan, power grid, global placement and placement were run again at four threads. The placement's DEF came out the same as before, byte for byte, and its database differed in some bytes, so the database of the first run was kept under the clock tree and routing. The scan shift was then run at four threads.
