Top clock after routing, and the clock trim
===========================================

The tenth routing (commit a6fd5cf, runs/top-routing.rst) missed the clock limits: 365.2 ps of insertion at SS against 350 ps, and bank 2's 256x34 pin 26.2 ps early at SS and bank 3's 256x64 pin 26.4 ps late at FF. This record follows the tree from its own stage to the extracted wires, and then the changes that were tried on it. The databases are those of the tenth routing, rebuilt unchanged in a new clone (the clock tree stage gave the same figures to the tenth of a ps).

Where the tree went late
------------------------

At the tree stage the registers were at 336.7 ps mean and 352.3 ps max. After routing the near end of the tree came out earlier and the far end later. The taps below the far repeater (``clk_trunk2_local_buffer``, at x 271.8 um) read, with the extracted wires at SS:

====================================  =========  ======  ======  ======
Registers below                       Count      Min     Mean    Max
====================================  =========  ======  ======  ======
tap 8 (bank 4)                        340        352.8   357.0   365.3
tap 9 (fold, east end)                421        315.5   357.0   364.8
tap 11                                224        347.9   350.7   358.0
bank 3's verdict rows                 16 x 32    349.3   354.6   359.6
tap 0 (near end)                      484        311.9   317.4   326.3
====================================  =========  ======  ======  ======

Timed stage by stage, the one wire that changed most is the far trunk's, from ``clk_trunk1_buffer`` to ``clk_trunk2_local_buffer``. Its delay at SS with 5% OCV was estimated at 16.5 ps at the tree stage (on M6's resistance), 28.0 ps after global routing and 34.1 ps extracted, with a slew of 105.5 ps at its end. The near wires went the other way: the entry buffer's stage took 38.2 ps estimated and 33.8 ps extracted, and the lanes' and bank 2's pins arrived 18 to 19 ps earlier than at the tree stage.

The routed far trunk holds 10.2 um of M2 and 16.7 um of M4. Global routing had already left M6 over the far banks: its guides run on M6 at y 33 um from the trunk buffer to x 191 um, the west edge of bank 3's 256x64 macro, climb on M7 to y 44 um, just north of the macros, and run on M4 from x 238 to 252 um and on M2 from 251 to 262 um before they come back to M6. On commit 642b5c1 the same net held M6 and M7 with about 2 um of M3 to M5, and its far repeater stood at (249.0, 48.9), north of the macros, where this tree put it between two of them at (271.8, 32.4).

A grid with fewer SRAM stacks
-----------------------------

Every M9 strap drops a stack onto each M4 supply pin row of an SRAM, and the stacks' M6 pads stand across each macro at every 0.384 um. Over bank 3's 256x64 macro there are 660 of them, covering 5.94 um of its 42 um height on M6, which with spacing blocks about 40% of its M6 tracks. Commit 189a610 kept a stack on every fourth row of each net only (168 pads, 1.51 um). The tree stage of that build was better than the tenth routing's, but global routing took the far trunk further off M6, not back onto it:

=====================================  ================  ===========================
Figure                                 Tenth routing     Fewer SRAM stacks (189a610)
=====================================  ================  ===========================
placement setup WNS, SS (ps)           -27.0             -61.5
tree stage, mean / max / skew (ps)     336.7 / 352.3     330.8 / 348.4 / 36.1
                                       / 56.3
far trunk guides, M2 / M4 / M6 (um)    10 / 14 / 82      76 / 1 / 28
global routing, latest register (ps)   365.4             395.3
global routing, hold at FF (ps)        -19.5             -38.4 (TNS -8,429)
=====================================  ================  ===========================

The build was stopped before detailed routing, and commit 53ed1f6 put a stack on every row again. What holds M6 over and just north of the far banks was not found.

The clock trim
--------------

Since routing moves the arrivals this much, the delay chains that the tree stage built are now trimmed on the extracted wires, before the timing ECO (``flow/clock_trim.tcl``, Veena-CRG specification, section Clock plan). Three forms were run on the tenth routing's database.

The first, in the ECO's session (commit d20fe4b), also took delay cells out. It took out tap 8's and joined the tap to the far trunk's net, which was then routed again together with the trunk nets at the inputs of the swapped cells. After the ECO's routing setup read -75.6 ps at SS (TNS -1,322 ps), and the run was stopped.

The second (commit 36bbf53) swapped only cells whose input net has no other load, so that no trunk net was routed again. Its ECO still read -51.5 ps of setup (TNS -698 ps) after two passes, all on the rs_bytes inputs::

    Startpoint: rs_bytes[2] (input port clocked by clk)
    Endpoint: u_reduced_input.beat_enable[24]_reg
     1.3  368.9 ^ u_finalize.u_high.product[24]_reg/CLK (SDFHx1_ASAP7_75t_R)
   400.0  768.9 v input external delay
    37.8  824.4 v hold9828/Y (BUFx2_ASAP7_75t_R)
         -33.5   slack (VIOLATED)

The port budgets take their reference register when the constraints are read. The register chosen before the trim is in tap 6, which the trim made about 13 ps later, so every input budget moved with it, and hold repair put a 38 ps buffer on ``rs_bytes[2]``. The trim is therefore a stage of its own (commit 2b33933). It writes its database and the list of swapped cells, and the ECO reads them in a new session, where the reference comes from the trimmed tree. Read that way, the ECO's timing before repair is that of sign-off on the same database (+1.5 ps setup, -9.6 ps hold).

Run on the same database, that trim (registers and macros) moved the register taps further than it predicted. Each swap was timed at the swapped cell's own output, so the slower slew into the next stages was left out, and tap 5's registers came out 42 ps later where 16 ps had been predicted:

=====================================  ===============  ==================
Figure, flow's extraction         Tenth routing    Trim of 2b33933
                                                        and its ECO
=====================================  ===============  ==================
tap 5, mean / max (ps)                 327.4 / 333.3    369.3 / 375.3
latest register (ps)                   365.3            375.3
largest macro pin error (ps)           32.0             20.5
setup WNS, SS (ps)                     +1.5             +1.5
hold WNS, FF (ps)                      -9.6             -0.2
=====================================  ===============  ==================

Its ECO also ran its second pass in the first one's session, on wires from which extraction had dropped the router's patches. Sign-off on that database (``signoff run signoff/veena_crg.toml -j 4``) passed setup (+1.5 ps) and hold (+0.7 ps), but its routing check failed::

    FAIL  routing      5 of 21 items passed, 1138 s
          fail rules/Min_Area/M2: 17821 in .../routing/violations.txt
          note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

and its LVS check found 8 M2 ends 6 nm longer in the database than in the GDS, at the router's points with a zero extension (``( 128820 * ) ( 128817 * 0 )``). Both checks pass on the database of the two-session ECO below, so the LVS finding is taken to come from the same cause, which was not shown further. Commit f13efc9 therefore trims only the chains in front of macro and lane pins and times each swap at the pin, and the ECO's second pass now runs in a session of its own on the written database (commit 27dff98: flow/backend.mk runs ``flow/eco.tcl`` with ``ECO_PASS`` 1 and 2, and the second pass stops at once when hold meets).

The trim and the ECO in two sessions
------------------------------------

The flow of commit 27dff98 was run on the tenth routing's database outside make (``flow/clock_trim.tcl``, then ``flow/eco.tcl`` with ``ECO_PASS`` 1 and 2, both with ``THREADS=4`` and ``ROUTE_THREADS=8``), and its result went through the final stage in the build folder. The trim swapped nine cells, in front of five bank macros and the four lanes, and predicted those nine pins within 7.2 ps of plan. Bank 3's and bank 4's 256x34 pins have a chain too, but no swap made them earlier. The first pass added 228 hold buffers and routed to no violation, and the second added 2 and routed 4 nets::

    eco: pass 1, 0 routing violations
    fast: setup worst 252.4 ps, total 0.0 ps; hold worst -3.1 ps, total -4.5 ps
    eco: pass 2, 0 routing violations
    fast: setup worst 252.4 ps, total 0.0 ps; hold worst -3.0 ps, total -4.4 ps

Sign-off on that database (``signoff run signoff/veena_crg.toml -j 8``) gave SIGNOFF OPEN with 27 checks passed, and lvs and routing pass again. Open are drc (the 66 M4.W.3 markers of lane 2, a tool row), electrical (the port_buffers tool row) and slack, which misses hold by 3.0 ps on the same scan path as before the trim::

    fail hold/func/FF: -0.003029 ns (at least 0), sweep_address[2]_reg/QN to u_reduced_input.beat_data[65]_reg/SI; 1 of 15561 endpoints miss

The path is the scan link from a tap 7 register to the reduced input's beat register below gate tap 9, 58 ps later in the tree, with the QN pin wired straight to SI. Both passes' hold repair counted it repaired before routing, and neither left a buffer on it. Why was not found.

==================================  =================  =================
Figure                              Tenth routing,     Trim and
                                    ECO of 7d2e888     two-pass ECO
==================================  =================  =================
setup WNS, SS, sign-off (ps)        +1.7               +1.6
hold WNS, FF, sign-off (ps)         -3.1               -3.0
insertion, SS, flat (ps)            365.2              365.2
register skew, SS, flat (ps)        64.4               53.4
largest macro pin error, SS (ps)    26.2               21.9
largest macro pin error, FF (ps)    26.4               22.7
static drop (VDD)                   1.16%              1.16%
cell area (um2)                     7,446.6            7,438.6
wire length (um)                    411,960            409,407
==================================  =================  =================

The macro pins are now within plan at both corners, measured flat over 9,968 registers (``make clock-report``). The lanes' context macros are the latest pins at SS, 14.3 to 21.9 ps after plan, because the lanes' clock pins now sit on plan while the registers' mean is still held up by the far taps. The insertion limit is still missed, by the far taps and bank 3's verdict rows, which no trim can reach. What holds the far trunk off M6 remains the next work.

A ``make signoff`` in a new clone, started while these commits landed, rebuilt the lane and the top's placement and clock tree with the tenth routing's figures, and it was stopped in the top's detailed routing to free the memory for the runs above. It has not been run end to end.

The project's own scripts on the same database, with sign-off's parasitics:

==================  ==============================================================  ========
Script              Result                                                          Verdict
==================  ==============================================================  ========
flat-timing         func setup +1.6 ps at SS, hold -3.0 ps at FF; shift hold +7.7   fail
clock-report        insertion 365.2 ps at SS (mean 339.0, skew 53.4); 18 macro     fail
                    pins within 21.9 ps at SS and 22.7 ps at FF
cell-budgets        hold buffers 3.09% of cell area, SLVT 0%                        pass
port-buffers        both levels                                                     pass
==================  ==============================================================  ========

The scan shift and four-state simulations were not run again on this netlist.
