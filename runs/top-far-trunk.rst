Top clock: the far trunk kept off the macros
============================================

The routed tops of commit a6fd5cf missed the insertion limit with their far taps (runs/top-clock-trim.rst). The far trunk's leg ran at y 33 um straight across bank 3's two macros and bank 4's 256x64 macro, and global routing took it round them on M4 and M2, 18 ps later than the tree stage had estimated. The same late capture clock gave the -3.0 ps hold miss on the scan link into ``u_reduced_input.beat_data[65]_reg``, 58 ps later in the tree than its launch register at FF.

The fix
-------

Commit 3804716 chooses each tap's trunk node by the length of its x-first leg, with every um over a macro counted three times (``flow/cts.tcl``). The far taps now leave the trunk at a repeater on the open rows north of the far leg's banks, at (209.7, 76.7), and a second repeater stands in the channel between bank 4's two macros at (276.1, 44.3). Before, the far repeater had been legalized out of bank 4's 256x64 macro to (271.8, 32.9). The same commit stops the tree stage from giving a repeater a buffer of its own when all its taps carry delay cells, since the repeater was then left driving nothing.

Both trees were built on the same placed database (the tenth routing's, rebuilt unchanged) and routed globally with the flow's settings. The figures are the flow's estimates before any repair, at SS except for hold, and the far trunk's guides are the global router's:

=======================================  ==================  ==================
Figure                                   Tenth routing       Commit 3804716
=======================================  ==================  ==================
taps balanced to (ps)                    326.6               311.7
tree stage, mean / max (ps)              336.7 / 352.3       323.3 / 345.6
global routing, mean / max (ps)          347.8 / 365.4       333.1 / 359.0
global routing, skew (ps)                49.2                66.3
far taps 8 to 11, mean (ps)              350.2 to 358.0      322.8 to 333.9
near taps 0, 1 and 5, mean (ps)          335.9 to 346.0      335.6 to 344.4
far repeater's input, M2/M4/M6/M7 (um)   10 / 14 / 82 / 24   0 / 0 / 66 / 32
global routing, hold at FF (ps)          -19.5               -1.7
global routing, setup at SS (ps)         -26.4               -38.7
largest macro pin error (ps)             n/a                 21.1
=======================================  ==================  ==================

The latest registers at global routing are now near the entry: one leaf of tap 1 at 359.0 ps and bank 0's verdict row 13 at 357.0 ps. On the tenth routing the near taps came out about 20 ps earlier extracted than at global routing (tap 1's mean 346.0 ps against 325.5 ps), while the far taps did not, because their trunk wire grew.

The routed tree
---------------

``make signoff THREADS=4`` was run in a new clone at commit 3804716, in a new build folder. The lane's stages were unchanged in content and were not run again, and the top was built from its placed database (the tenth routing's, rebuilt by make in the same folder). The top's routing reached no violation (``route: 0 routing violations``, 5,453 s, 29.6 GB peak) with 403,061 um of wire. Its own report with the flow's extraction reads::

    slow: setup worst -7.1 ps, total -7.3 ps; hold worst 15.6 ps, total 0.0 ps
    fast: setup worst 242.8 ps, total 0.0 ps; hold worst -3.8 ps, total -6.0 ps
    slow: 6772 registers, insertion min 276.6 mean 315.3 max 349.8, skew 73.3
    fast: 6772 registers, insertion min 167.9 mean 187.0 max 202.9, skew 34.9

The far taps now come out early, and the latest registers are bank 0's verdict rows near the entry:

====================================  ==================  ==================
Registers below, extracted at SS      Tenth routing,      Commit 3804716,
(mean / max, ps)                      routed              routed
====================================  ==================  ==================
tap 8                                 357.0 / 365.3       309.3 / 317.8
tap 9                                 357.0 / 364.8       317.3 / 325.4
tap 11                                350.7 / 358.0       302.4 / 310.2
tap 1                                 325.5 / 336.9       321.0 / 331.8
tap 4                                 344.9 / 349.4       331.9 / 337.0
bank 0's verdict row 13               340.2 / 342.3       348.6 / 349.8
====================================  ==================  ==================

Three macro chains of this tree carry no delay cell, and routing left their pins early: bank 2's 256x34 pin 28.0 ps at SS, bank 3's 24.3 ps and bank 4's 256x64 pin 18.2 ps. The clock trim could swap nothing in front of them. Commit 653782c lets it swap such a chain's driver at the pin for a delay cell, which keeps the routed nets. On this database the trim then predicts every macro and lane pin within 11.1 ps of plan (bank 2's 256x34 driver to ``BUFx3``, bank 3's to ``BUFx4``, bank 4's 256x64 driver to ``BUFx4``, and seven swaps of delay cells).

The ECO's router stops
----------------------

The first ECO pass then stopped in detailed routing, at 80% of its first iteration::

    [ERROR DRT-1231] Pin g_bank\[0\].u_bank.u_verdicts.g_row\[10\].row_seen\[14\]_reg/D does not have access point
    Error: eco.tcl, 124 DRT-1231

The register, its neighbours and its D net are exactly as routed: the ECO neither moved nor changed them, and the net keeps its wire. The stop repeats on the same pin with the trim of commit 3804716 in place of 653782c, and with ``pin_access`` run again before ``detailed_route -no_pin_access``. With ``-min_access_points 2`` it stops earlier, on ``g_bank[1].u_bank.u_verdicts.g1328/Y``, and ``-no_pin_access`` alone ends in a crash at once. The router finds access to every pin when it routes the whole design (the route stage), and loses it for some pins when it runs again on the routed database, as it did on the routed database of 642b5c1 (runs/top-routing.rst). The ECO on the tenth routing did not meet it. The cause inside the router was not found, and this build has no timing ECO.

The routed top without its ECO
------------------------------

So that the new tree is measured where the hand-off measures it, the routed database went through the final stage unchanged (``flow/finish.tcl`` with the route stage's database in place of the ECO's), and then through ``signoff run signoff/veena_crg.toml -j 8`` and the project's scripts, outside make. It carries neither the clock trim nor the ECO's hold buffers.

The flat clock report (``make clock-report``, sign-off parasitics of both levels) meets the insertion and skew limits for the first time, and fails on the two 256x34 pins that the trim would have moved::

    veena_crg SS: clk: 9968 registers, arrival min 276.6 mean 316.1 max 349.8; insertion 349.8 (limit 350), skew 73.3 (limit 80)
    veena_crg SS: g_bank[2].u_bank.u_crc_ram.u_macro/clk               fakeram7_256x34          276.1     247.3     -28.8  MISS
    veena_crg SS: g_bank[3].u_bank.u_crc_ram.u_macro/clk               fakeram7_256x34          276.1     251.0     -25.1  MISS
    veena_crg FF: clk: 9968 registers, arrival min 167.9 mean 188.0 max 202.9; insertion 202.9 (limit 350), skew 34.9 (limit 80)

Sign-off gives SIGNOFF FAIL with 25 checks passed, among them clocks, routing, lvs, ir, macros and gatesim. Slack misses setup by 7.1 ps on one path between bank 2's macros and hold by 3.8 ps on six scan links at FF, which the ECO exists to repair. Electrical fails on slew at three pins of the ``test_mode`` distribution tree (``test_mode_tree0_3/A`` 356 ps at SS against 320 ps), which the route stage's repair estimated under the limit. The record check fails only on the wire length (402,340 um against the recorded 411,960 um). Drc keeps its 66 M4.W.3 markers in lane 2 (tool row).

==================================  =================  ====================
Figure                              Tenth routing,     Commit 3804716,
                                    trim and ECO       routed, no ECO
                                    of 27dff98
==================================  =================  ====================
setup WNS, SS, sign-off (ps)        +1.6               -7.1 (1 endpoint)
hold WNS, FF, sign-off (ps)         -3.0 (1)           -3.8 (6)
slew, sign-off                      passes             3 pins over, 356 ps
insertion, SS, flat (ps)            365.2              349.8
register skew, SS, flat (ps)        53.4               73.3
largest macro pin error, SS (ps)    21.9               28.8
largest macro pin error, FF (ps)    22.7               12.9
hold buffers, block                 3.09%              2.56%
cell area, top (um2)                7,438.6            7,368.3
wire length, top (um)               409,407            402,340
==================================  =================  ====================

The two databases are not alike: the first has the trim and the ECO and misses the clock limit, the second meets the clock limit and has neither. The tenth routing's database stays the top's best signed-off result, and the tree of commit 3804716 needs an ECO that its router can finish. The scan shift and four-state simulations were not run on this netlist.

A trial of the ECO that takes the wires off every signal net after its repair and routes the whole block again (global and detailed routing, as the route stage does, with 6 router threads) was run outside make on the trimmed database of commit 653782c. Its script is the flow's ``flow/eco.tcl`` with the wire removal extended to every signal net, followed by ``pin_access`` and a full ``global_route`` with the route stage's layers. Its detailed routing took about 90 minutes and ended with no violation (41,408, 14,319 and 13,140 violations after the first three iterations, close to the route stage's 40,407, 14,045 and 13,026), and its own report with the flow's extraction reads::

    eco: pass 1, 0 routing violations
    slow: setup worst 0.8 ps, total 0.0 ps; hold worst 26.8 ps, total 0.0 ps
    fast: setup worst 249.1 ps, total 0.0 ps; hold worst 1.1 ps, total 0.0 ps
    slow: 6772 registers, insertion min 277.7 mean 314.3 max 345.6, skew 67.9
    fast: 6772 registers, insertion min 169.7 mean 186.9 max 205.0, skew 35.3
    largest macro pin error 15.2 ps

These are the flow's figures, not sign-off's. The database then went through the final stage and ``signoff run signoff/veena_crg.toml -j 12`` outside make. Its timing checks read, before its other checks had finished::

    OPEN  slack        35 of 36 items passed, 169 s
            fail setup/func/SS: -0.000493 ns (at least 0), rs_bytes[1] to u_reduced_input.beat_enable[16]_reg/D; 2 of 15561 endpoints miss
    FAIL  electrical   6 of 13 items passed, 168 s
            fail slew/func/SS: 3 pins over; worst test_mode_tree0_3/A 0.3832 ns (at most 0.32), test_mode_tree0_2/A 0.3651 ns (at most 0.32)

Hold passes at every corner and in both modes, setup misses by 0.5 ps on two ``rs_bytes`` inputs, and the ``test_mode`` tree's slews remain (383 ps at SS). The whole run ended in SIGNOFF FAIL with 25 checks passed, among them clocks, routing, lvs, ir, macros and gatesim. Besides slack and electrical, drc keeps its 66 M4.W.3 markers in lane 2 (tool row), and the record check fails only on the wire length (402,420 um against 411,960 um). The project's scripts were not run on this database. Its final stage drew the layout picture in the README (``doc/images/veena_crg_routed.png``). Commit d575b39 makes the whole-block routing part of ``flow/eco.tcl``, with the trial's commands. Under make it runs with 8 router threads where the trial had 6, so make's result can differ from the trial's, and it has not been run under make.
