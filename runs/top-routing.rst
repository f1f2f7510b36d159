Top routing
===========

The top's first routing (runs/top-clock-tree.rst) was stopped in global routing after about 100 minutes. This record covers the runs that found the cause and the first routed top. Every run in it is at eight threads, with the lane routed on the same session's build (whole sign-off of the lane as before, only its drop open).

Where the overflow lay
----------------------

A probe script that loads a database the way ``flow/route.tcl`` does and runs global routing with three congestion iterations and ``-allow_congestion`` gave the congestion report and the router's own table for each database. Its figures are the router's derated capacity, at a layer adjustment of 0.15 unless the table says otherwise:

=====================================================  ==============  ===============  ==============
Database                                               Overflow        Wire (um)        Where
=====================================================  ==============  ===============  ==============
13bb5b8 placement, no clocks (0.25, ten iterations)    127             751,055          banks 3 and 4
far banks at 60%, tree built, before its repair        358             738,321          banks 3 and 4
far banks at 60%, after repair (hold margin 15 ps)     2,416           825,357          banks 3 and 4
far banks at 60%, after repair (hold margin 5 ps)      2,134           806,783          banks 3 and 4
far banks at 50%, tree built, before its repair        534             748,032          bank 3
far banks at 50%, after repair                         2,594           819,498          bank 3
far banks at 50%, wires improved after each legalize   0               514,934          none
=====================================================  ==============  ===============  ==============

Each overflowing cell lay in a far bank's strip between its two macros, one or two tracks over, and the nets in them were the verdict table's own logic, the 256x64 macro's read and write data, and finalize's nets on their way to the far banks::

    violation type: Horizontal congestion
        srcs: net:_19133_ ... net:g_bank\[4\].u_bank.post_bad\[1\] ...
        comment: capacity:23 usage:24 overflow:1
        bbox = (283.2900, 31.3500) - (283.8600, 31.9200) on Layer -

With the clock tree the router also kept taking the double-spacing rule off the verdict rows' gated clock nets (``GRT-0273``) and starting its congestion iterations again. Those nets are roots that the tree builder gives the rule, but each is only a few um long.

The strips were 75% full where the bank's region as a whole was 54%, since the band above the macros stays almost empty. Sizing the far banks at 50% widened the strips from 24.5 to 27.5 um but left the overflow as it was. The wire length gave the cause: the tree's repair added 1,172 to 3,092 hold buffers, and the legalization after it moved cells 0.6 um on average, which lengthened the nets that existed before the repair by 32,572 um in all (HPWL, compared net by net). The detailed placer's improvement step (``improve_placement``), tried on that database, cut its objective by over a third, so the placed wires had been far longer than they needed to be since the placement itself, whose regions are filled row by row in global placement's order.

Changes
-------

- ``improve_wires`` runs ``improve_placement`` after the last legalization of placement and after the tree's repair, with the regions lifted and every cell that drives a clock net locked. The top uses it, the lane does not (``flow/LEVEL/backend.tcl``). The placer's objective on the top fell from 4.90e8 to 3.06e8, and global routing of the tree's database then used 514,934 um with no overflow.
- The far banks are sized at 50% (``flow/veena_crg/floorplan.tcl``).
- The tree's double-spacing rule is removed from root nets shorter than 30 um.
- Hold is repaired to 5 ps at the top and 15 ps in the lane. With 15 ps, 1,880 of the 3,208 endpoints that the top's repair took on already had 0 to 15 ps.
- A tap within 100 um of its trunk node, and each hung macro and lane, now starts with a buffer at the node, so that a node drives short stubs rather than every branch's wire. On every branch, the far taps then got an extra stage at each node and the registers came out 30 ps later, so branches with repeaters run on from the node as before.

Clock tree figures
------------------

``cts_clock.txt`` of each run, slow corner, after repair (ps):

==================================================  =====  =====  =====  =====  =========  =============
Run                                                 Min    Mean   Max    Skew   Macro pin  Setup, hold
==================================================  =====  =====  =====  =====  =========  =============
13bb5b8 tree (before this record)                   340.5  393.0  458.6  118.1  20.1       -91.4, -10.2
branch buffer on every branch                       391.0  428.7  469.1  78.1   13.8       -107.6, -8.0
branch buffer on short branches only                337.2  381.8  400.5  63.4   18.5       -107.6, -14.4
and hold margin 5 ps                                335.7  381.5  400.0  64.3   18.8       -107.6, -14.4
and far banks at 50%                                358.5  381.6  404.4  45.9   18.1       -67.9, -16.0
and wires improved (routed run)                     363.7  394.3  419.3  55.6   16.5       +2.8, -14.2
==================================================  =====  =====  =====  =====  =========  =============

The hold misses after the tree are all on the lanes' ingress inputs, whose nets run straight from the west edge into the lanes and which repair leaves alone. The lanes' clock pins arrive up to 17 ps after their plan at the fast corner there (``cts_hold_fast.rpt``)::

    10.5    2.6  165.9 ^ u_lane0/clk (crg_lane)
                 54.3  230.2   library hold time
                      -216.0   data arrival time
                       -14.2   slack (VIOLATED)

The latest registers are the far banks' gated verdict rows, and every other tap is delayed to meet them. Their path runs through three trunk stages of 40 to 50 ps each (the entry buffer drives 12 loads, the first trunk buffer 10), a branch buffer, a gate tap and the gate.

First detailed routing
----------------------

The database of commit 87d98de routed globally with no overflow (520,268 um), and repair after global routing brought setup to -0.9 ps at the slow corner and hold to -11.4 ps at the fast corner, on the lanes' ingress inputs only (``global_route_repair_timing.txt``). Detailed routing then stopped 20 minutes into its first iteration, at 20% of the die with 0 violations, on 28 pins that it could not leave::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_bank.meta_read\[0\] in worker of routeBox ( 103740 0 ) ( 107730 3990 ).
    Failed to find a path between pin g_bank\[3\].u_bank.u_crc_ram.u_macro/rd_out[0] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[3\].u_bank.crc_read\[0\] in worker of routeBox ( 239400 0 ) ( 243390 3990 ).

All 28 lay on a macro pin edge: 16 on the 256x64 macros of the west banks (edge at x 107.63), 5 on bank 3's 256x64 macro (208.45) and 6 on bank 3's 256x34 macro (239.99). The SRAMs' signal pins stand one M4 track apart along that edge, and the grid's via stacks stood in front of them. At the west banks a VDD M9 strap (107.58 to 109.18) overlaps the macro edge by 0.05 um, and its three-cut stacks onto the macro's supply pins sit on the pin edge. At bank 3 a VDD strap (237.18 to 238.78) ends 1.2 um in front of the 256x34 macro's pins, with a stack from the rails at every row. The same faults lay in every earlier top placement, since no top had reached detailed routing before.

The grid now takes the V2 to V8 vias and their pads out of a band 3 um outside each SRAM's pin edge and 1 um inside it (4,050 shapes at the top), and the power grid check still finds every shape connected. The rails keep their M1 to M2 vias: removing those too left 222 rail segments in the west banks unconnected, which the check caught. The lane keeps every stack.

Second detailed routing
-----------------------

The database of commit 4af21a0, with the band, stopped in the same place on the same 28 pins. The band was therefore not the cause, and it stays in the flow untested on its own, at some cost to the drop near the macros, which is not measured yet.

The fakeram pins are 24 nm tall on M4, one 48 nm pitch apart, with their centres 60 nm above the macro's origin. The kit's M4 tracks lie at 12 nm plus multiples of 48 nm, so a macro must start on a multiple of 48 nm for its pins to sit on tracks. Every bank macro started at y 1.08, 45.08 or 89.08 um, exactly half a pitch off, so every pin lay between two tracks. The lane's context macro starts at y 3.84 um (80 pitches), and the lane routes. The banks now start on the next multiple of 48 nm above their old place (1.104, 45.120 and 89.088 um). A third routing on that floorplan (commit 8515a62) passed every SRAM pin. Its placement had +14.0 ps of setup, the tree 383.4 ps mean and 408.0 ps max with 48.2 ps of skew at the slow corner (macro pins within 21.6 ps of plan), and repair after global routing left -1.1 ps of setup and +2.3 ps of hold, so the lanes' inputs met hold there. Detailed routing then stopped halfway, with 11,823 violations open after its first half, on 19 of the reduced stream's pins along the notch's south edge::

    [ERROR DRT-0255] Maze Route cannot find path of net rs_data[1] in worker of routeBox ( 159600 75810 ) ( 163590 79800 ).
    [ERROR DRT-0255] Maze Route cannot find path of net rs_slot[3] in worker of routeBox ( 303240 75810 ) ( 307230 79800 ).

The pins along the notch stand clear of the die boundary, so ``place_pin`` does not move them onto tracks, and 534 of the top's pins lay off their layer's tracks. The pin script now moves each pin that stands clear of the die boundary onto the nearest track of its layer, and all 1,599 pins lie on tracks. The lane's pins, all on its boundary, stay where they were. A fourth routing was started on that floorplan (commit 3bd9019). The pins' small moves changed the placement, which came out at -129.9 ps (TNS -785.8 ps) where 8515a62's had +14.0 ps. The tree's repair brought that to -28.2 ps, with 391.3 ps mean and 421.6 ps max insertion, 53.2 ps of skew and macro pins within 12.3 ps of plan, and repair after global routing (526,930 um, no overflow) left -1.0 ps of setup and -2.3 ps of hold at the fast corner (TNS -7.1 ps). Its detailed routing passed every SRAM and notch pin and converged slowly::

    [INFO DRT-0199]   Number of violations = 51404.
    [INFO DRT-0199]   Number of violations = 22543.
    ...
    [INFO DRT-0199]   Number of violations = 656.
    ...
    [INFO DRT-0199]   Number of violations = 589.

The first iteration took about 15 minutes and each later one 10 to 25. After the tenth iteration 589 violations were left, falling by about 10 an iteration, and the run was ended with the session, so no routed database was written. The report of the fifth iteration (1,806 violations) showed end-of-line keep-out (781), shorts (414), metal spacing (243), end-of-line spacing (183) and cut spacing (122), and 1,780 of them lay in the far banks and finalize (x 200 to 300 um, y 0 to 40 um). The far banks' strips and finalize are therefore still the densest routing on the die after the wires were shortened, and they are where the next floorplan or placement change must go.

Fifth detailed routing
----------------------

The placement of 3bd9019 showed why the far banks held the violations. The wire improvement, which has no density target, had packed each far bank's cells against the 256x64 macro's pin edge, at 95 to 105% of the rows in 5 um bins, and left the east third of the strip at 5 to 20%. The west banks sat at an even 75%. In the last legalization and the wire improvement, each far bank's movable cells are now padded by three sites on their right (commit 990df08). Replayed on the 3bd9019 tree, one site kept the packed part at about 88% and three sites at 75 to 80%, for 5% more placed wire (355,298 um against 338,566). The padding comes off after the improvement, since a held clock gate's padding had failed the placement check (DPL-0011).

On 990df08 the far strips peaked at 84%. The placement came out at -74.2 ps (ideal clocks), the tree at 384.9 ps mean and 416.0 ps max before repair, global routing used 559,634 um with no overflow, and repair left -15.6 ps of setup and -1.8 ps of fast hold. Detailed routing went only a little faster than before:

=========  ==========  =========
Iteration  3bd9019     990df08
=========  ==========  =========
0          51,404      49,994
1          22,543      21,508
2          21,148      19,750
3          5,438       4,572
4          2,572       2,332
5          1,786       1,605
=========  ==========  =========

In the fifth iteration's report, 1,547 of the 1,605 violations still lay in the far banks' strips, between x 216 and 230 um in bank 3 and 280 and 290 um in bank 4, on M2 (641), M3 (450) and M4 (285). The nets named most often are the verdict tables' posting nets, decoded selects of 17 to 64 pins each that run to rows of AO33x2 and AO221x1 cells across the whole strip, and the supply rails (205). The padding therefore did not touch the cause, which lies in the verdict tables' wiring rather than in the cells' density. The west banks hold the same tables at 75% and route, so what differs in the far banks has yet to be found. The run was stopped after the fifth iteration, because at the earlier rate it would not have finished in the session, and the routing was started again with a limit of five iterations on the tree below.

Sixth detailed routing, the first routed top
--------------------------------------------

The database of commit 990df08's placement, with the clock tree of commit ffb0521 and detailed routing ended after its fifth iteration (commit 0d320f4), is the first routed top. It has the SRAM and lane layouts merged into its GDS (``final.gds``), and the sign-off run on it is recorded in runs/top-signoff.rst. Global routing used 557,716 um with no overflow, and its repair added 339 hold buffers and left -3.6 ps of setup and +1.5 ps of fast hold. Detailed routing went 48,503, 20,763, 19,344, 4,295, 1,948 and 1,203 violations in its six passes, and 1,134 of the last 1,203 lie in the far banks' strips (M2 530, M3 382, M4 197). The flow's own extraction then read::

    slow: setup worst -71.9 ps, total -2425.4 ps; hold worst 1.0 ps, total 0.0 ps
    fast: setup worst 262.1 ps, total 0.0 ps; hold worst -1.9 ps, total -4.3 ps
    slow: 6772 registers, insertion min 299.1 mean 332.2 max 356.9, skew 57.8
    fast: 6772 registers, insertion min 184.2 mean 199.6 max 221.9, skew 37.7
    largest macro pin error 16.8 ps

Every setup path worse than -45 ps runs from a far bank's post registers (``post_local``, ``post_address``) into its verdict rows, and 238 pins break the slew limit, the worst on bank 4's verdict table (470 ps against 320). Setup had been -3.6 ps on the global routes, so the extracted wires of the far banks' verdict tables, not the tree, cost the 68 ps.

Cause of the far banks' wiring
------------------------------

Global placement runs with the regions lifted, and it left 79% of each far bank's cells outside its strip (bank 3's median x at 176 um for a strip from 210 to 238 um), against 28 to 53% for the west banks. The row-by-row spread then packed such a unit from the strip's edge and kept its order only within each row, so the verdict tables' two-pin nets came out at 1.2 to 1.35 um in x and y, against 0.6 um in the west banks, and the padding kept the wire improvement from shortening them again. Pin access (no pin without an access point in any strip) and the supply stacks (the same columns per um in every strip) are no different from the west banks, and the far strips are less full. Their extra load is on M4 to M7, which global routing used at 35 and 30 to 32% in the west strips and at 52 and 41 to 43% in the far ones.

A unit with more than half its cells outside its box now has them spread evenly over the box's width in global-placement order before the rows are filled, and the padding is gone (commit 218d73a). A global routing with half of M2 to M4 taken away over the strips (three congestion iterations) serves as a quick test, because the normal one reports no overflow in either case:

================================  ===============  ===============  ==========  ============  ==============
Database                          Bank 3 overflow  Bank 4 overflow  West banks  Global wire   Setup
================================  ===============  ===============  ==========  ============  ==============
990df08 placement                 3,628 gcells     2,926            4 / 1       585,000 um    -74.2 ps
218d73a placement                 2                0                2 / 2       498,000 um    -15.6 ps
990df08 with the ffb0521 tree     2,227            2,475            8 / 1       585,000 um    -24.8 ps
218d73a with the ffb0521 tree     6                7                14 / 0      500,000 um    +6.6 ps
================================  ===============  ===============  ==========  ============  ==============

Setup is the flow's estimate at the stage (ideal clocks at placement, after repair with the tree). These figures come from placement and clock-tree scripts run outside make with three threads. The verdict tables' two-pin nets now measure 0.55 and 0.48 um in bank 3, against 0.60 and 0.54 um in bank 0. The far strips still carry about twice the west strips' wire from nets that leave them (12,900 and 11,600 um), from finalize's cells and buffers that stand in bank 3's strip and bank 4's cells at bank 3's east end. Detailed routing has not been run on 218d73a.

The same change run through ``make route`` with eight threads, up to the repair after global routing, gave:

=====================================  ===========================
Stage (218d73a)                        Figure
=====================================  ===========================
Placement, setup (ideal clocks)        -15.6 ps, total -37.7 ps
Tree after repair, SS                  336.0 mean, 347.2 max, skew 55.4 ps
Macro and lane pins                    within 8.9 ps of plan
Hold buffers of the tree's repair      905
Global routing                         489,338 um, no overflow
After its repair, setup SS / hold FF   -15.1 ps / -2.0 ps
=====================================  ===========================

The run was stopped when detailed routing began.

Seventh detailed routing
------------------------

The same database of 218d73a went on through ``make finish`` in a build folder of its own, with eight threads. Detailed routing converged far faster than on the scrambled placement, and 10 of the 67 violations left after five passes lie in the far banks' strips:

=========  ==========  =========
Iteration  990df08     218d73a
=========  ==========  =========
0          48,503      42,436
1          20,763      15,478
2          19,344      14,628
3          4,295       1,993
4          1,948       492
5          1,203       67
=========  ==========  =========

The route stage's own extraction then read::

    route: 67 routing violations
    slow: setup worst 3.4 ps, total 0.0 ps; hold worst 18.4 ps, total 0.0 ps
    fast: setup worst 270.1 ps, total 0.0 ps; hold worst -15.0 ps, total -1117.7 ps
    slow: 6772 registers, insertion min 274.6 mean 330.1 max 361.6, skew 87.0
    fast: 6772 registers, insertion min 161.1 mean 198.8 max 230.4, skew 69.3
    largest macro pin error 23.2 ps

Setup now meets at the slow corner. Hold at the fast corner misses by 15.0 ps, the tree's skew (87.0 ps) is over the 80 ps limit, and lane 0's clock pin arrives 23.2 ps before its plan; none of these was looked into. The route stage wrote its database, parasitics and reports, and its process was then killed with signal 9 (``route.time``). A second detailed routing was running at the same time in the main build, and the two together most likely exhausted the memory. Make therefore stopped before the ECO and final stages, so this run has no GDS, no picture and no sign-off run.

Eighth and ninth detailed routings
----------------------------------

The top was built again on the lane of bdf9207's grid, from a new synthesis. The eighth routing came from a synthesis that kept registers out of the ROMs (``-nordff``) on the RTL of 51059b0. Its placement missed by 24.6 ps on finalize's weight tables, its tree came out at +7.1 ps, and global routing after repair read +2.4 ps with fast hold +1.9 ps. It was stopped in its fourth detailed pass (15,467 violations after the third), because the RTL change of cf7aa2d replaced it.

The ninth routing is the database of commit 642b5c1: the RTL of cf7aa2d, the clock tree of e83fde7, and detailed routing allowed 20 iterations (four threads for the stages, eight for the router). Global routing found no overflow (487,671 um) and, after repair, read setup +1.1 ps at SS and hold -0.5 ps at FF. Detailed routing ended clean in ten iterations and 86 minutes, with a peak of 24.0 GB:

=========  ==========  ==========
Iteration  218d73a     642b5c1
=========  ==========  ==========
0          42,436      41,331
1          15,478      14,200
2          14,628      13,098
3          1,993       1,535
4          492         264
5          67          54
6                      7
7, 8                   6
9                      0
=========  ==========  ==========

The route stage's own extraction::

    route: 0 routing violations
    slow: setup worst -9.2 ps, total -17.8 ps; hold worst 12.3 ps, total 0.0 ps
    fast: setup worst 252.3 ps, total 0.0 ps; hold worst -0.6 ps, total -1.4 ps
    slow: 6772 registers, insertion min 307.6 mean 320.7 max 337.8, skew 30.2
    fast: 6772 registers, insertion min 182.7 mean 192.8 max 209.8, skew 27.0
    largest macro pin error 18.2 ps

The timing ECO was then run on this database twice. The first run inserted 98 hold buffers, of which 13 found no site, because the ECO legalized with the regions still in place as fences (``DPL-0036``). The ECO now lifts the regions as the other stages do, and its second run placed all 102 changed cells. Its detailed routing then stopped three minutes in::

    [ERROR DRT-1231] Pin g_bank\[3\].u_bank.u_verdicts.g_row\[14\].row_reset_n_reg/SE does not have access point

The net on that pin, ``scan_en_branch0_175``, was not among the 202 nets that the ECO had unrouted. A retry with that net's wires removed and the incremental global routing run again reached 26,731 violations in its first pass, about 11 minutes in, and was stopped. The cause of the growth was not found. A third run, outside the flow, also took the wires off every net of the cells within 0.5 um of a changed cell (1,391 cells, 2,996 nets). It stopped with the same DRT-1231 on the same pin four minutes in, so the fault lies in that pin's access beside the new cells rather than in a routed net, and the change was not kept. The top's ECO is switched off again (``veena_crg_ECO`` in flow/backend.mk), and the routed database went on to the final stage unchanged, with its GDS and views.

A later session ran the detailed router again on the ninth routing's database with nothing changed: fillers removed, no cell moved and no wire taken off, once as the ECO sets up and once with the route stage's layers and a fresh pin access (``pin_access``) before it. Both stopped 40 to 50% into their first pass with the same message on the same pin::

    Completing 40% with 0 violations.
    [ERROR DRT-1231] Pin g_bank\[3\].u_bank.u_verdicts.g_row\[14\].row_reset_n_reg/SE does not have access point

So the fault does not lie in the ECO's changes or in the cells beside that pin. The flop's ``SE`` pin has a thin M2 bar (18 nm), which the full routing reached at its east end with an M2 wire and no V1. A second pass of the router on the routed lane, with nothing changed, ran to the end without this error (4 violations in its first pass, none after the third).

Tenth routing: port buffers at their pins
-----------------------------------------

The second routed top missed setup by 12.0 ps at sign-off on the paths from ``rs_bytes[0]`` into the reduced input's beat enables. Its port net carried 29 fF to an input buffer 108 um from the pin::

     1   29.2282    0.2356    0.1166    0.8625 ^ rs_bytes[0] (in)
     2    1.9400    0.0185    0.0412    0.9037 ^ input12/Y (BUFx6f_ASAP7_75t_L)

Timing-driven global placement had pulled the buffer to its two loads, so the long wire hung on the budget's ``BUFx2`` driver. The eight slew misses were long two-pin nets from the far banks driven by ``INVx1`` (up to 104 um and 22 fF), 14% over the limit on extracted wires although global routing's estimate had passed them. Hold missed by 0.6 ps on bank 0's 256x34 data input, which global routing's repair had left within its 5 ps margin.

Placement now puts each port buffer at its pin after global placement, in the region whose edge lies within 5 um, and holds it there while the wires are shortened. Routing repairs slews to 80% of the limit, and the top repairs hold to 8 ps. Three placements led there:

===========================================  ==============  =================================
Placement                                    Setup (ps)      Port buffer to pin
===========================================  ==============  =================================
buffers at their pins, in no region          -52.2           legalized west of the notch, then 46 to 65 um
in the nearest region, held (248a4a6)        +0.4            4.0 um mean, 25 um at most
held, improve_wires fixed (973475f)          -27.0           the same
===========================================  ==============  =================================

In 248a4a6 improve_wires held every cell with a pin on a net that has a port, which took in the supply nets and so every cell. The wires were not shortened, and global routing needed 707,254 um instead of about 490,000 and read -77.1 ps after repair, so that run was stopped before detailed routing. With the fix only the port buffers and the clock drivers are held (560 cells). The -27.0 ps at placement was bank 4's ``done_valid`` into its verdict rows, which the clock tree stage's repair took to +5.1 ps.

Global routing needed 489,150 um with no overflow. Its repair found 54 slews over the margin (81 buffers in 43 nets) and 29 setup endpoints, and inserted 724 hold buffers (191 with the 5 ps margin). After legalization it read setup -5.2 ps (``rs_half`` into a beat force register) and hold -5.7 ps (``rs_data[9]``). Detailed routing ended clean in 12 iterations (94 minutes for the stage, 24.6 GB):

=========  ==========
Iteration  a6fd5cf
=========  ==========
0          41,219
1          14,493
2          13,670
3          1,594
4          250
5          63
6 to 11    16 to 8
12         0
=========  ==========

The route stage's own extraction::

    route: 0 routing violations
    slow: setup worst 1.5 ps, total 0.0 ps; hold worst 15.1 ps, total 0.0 ps
    fast: setup worst 259.7 ps, total 0.0 ps; hold worst -20.4 ps, total -240.3 ps
    slow: 6772 registers, insertion min 311.9 mean 337.5 max 365.3, skew 53.4
    fast: 6772 registers, insertion min 183.9 mean 204.8 max 237.4, skew 53.6
    largest macro pin error 32.0 ps

The slews and setup are closed, but the clock tree came out later and wider than in the ninth routing (max 337.8 ps, skew 30.2 ps, macro pins within 18.2 ps). Its clock tree stage had already read a mean of 336.7 ps and a max of 352.3 ps against 328.8 and 343.2 before. After routing, bank 2's 256x34 pin is 32.0 ps early and the far banks' pins up to 19 ps late. The likely cause is the 724 hold buffers, which legalization set among the tree's cells, but this was not examined. The flow's hold misses at ``rs_data`` rest on its port budget, whose reference register it takes before the wires are extracted.

Sign-off on this database (``signoff run signoff/veena_crg.toml -j 6``) gave SIGNOFF FAIL with 27 checks passed. Setup passes at +1.5 ps. Hold misses by 9.6 ps at FF on 8 endpoints (38.2 ps in all), worst ``u_queue.g_entry[0].entry[39]_reg/QN`` into ``g_bank[3].u_bank.reset_n_reg/SI``. No pin is over the slew limit, so electrical failed only on its stale pending row. drc kept the 66 M4.W.3 markers in lane 2.

The timing ECO then ran on this database with the flow's own eco.tcl and settings, outside make. It found 478 hold endpoints within the 8 ps margin, inserted 337 hold buffers (381 cells changed, 759 nets unrouted), and its detailed routing went from 1,432 violations to none in about 15 minutes, with no DRT-1231. Its extraction::

    eco: 0 routing violations
    slow: setup worst 1.7 ps, total 0.0 ps; hold worst 24.9 ps, total 0.0 ps
    fast: setup worst 259.6 ps, total 0.0 ps; hold worst -3.1 ps, total -3.1 ps

The ECO is switched on for the top (``veena_crg_ECO`` in flow/backend.mk), and its database was put in the build in place of make's run of the same stage, before the final stage and the views.

Sign-off on the database after the ECO (``signoff run signoff/veena_crg.toml -j 6``) gave SIGNOFF FAIL with 26 checks passed::

    OPEN  slack        34 of 36 items passed
          fail hold/func/FF: -0.003122 ns (at least 0), sweep_address[2]_reg/QN to u_reduced_input.beat_data[65]_reg/SI; 1 of 15561 endpoints miss
    FAIL  record       17 of 18 items passed
          fail wire_length_um: 4.1196e+05, recorded as 4.0226e+05 (within 8.05e+03)

Setup passes at +1.7 ps, the slews pass, and electrical failed only on its stale slew row, which was then removed. The record check compares with the figures of 642b5c1, so the run was repeated with ``--record`` after the pending rows were brought up to date (commit 7d2e888). That run gave SIGNOFF OPEN with the same 26 checks passed, and only drc, slack and electrical open, each under its pending row.

The project's own scripts on the same database:

==================  ==================================================================  ========
Script              Result                                                              Verdict
==================  ==================================================================  ========
flat-timing         func setup +1.7 ps at SS, hold -3.1 ps at FF; shift hold +8.2 ps    fail
clock-report        insertion 365.2 ps at SS (mean 331.6, skew 64.4); macro pins        fail
                    26.2 ps at SS and 26.4 ps at FF from plan
cell-budgets        hold buffers 3.15% of cell area, SLVT 0%                            pass
port-buffers        both levels                                                         pass
scan-shift          2 lane chains, 16 top chains on the routed netlists                 pass
four-state          no unknown control output after reset                               pass
==================  ==================================================================  ========

The lane, built again with its port buffers at their pins and the slew margin, passed its whole sign-off run (28 checks, setup +28.0 ps, hold +10.9 ps, drop 0.413%).
