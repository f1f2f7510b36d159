Top placement
=============

The top was placed on the L outline of 309.96 x 154.98 um with the four lanes as blocks (from the lane's placed abstract and its timing views), five banks, and the fold, finalize, residue and ring regions (``make place LEVEL=veena_crg``).

The first placement at 1,280 slots met the period on every internal path within 2.7 ps, and its four worst paths all ran from a lane's ``scan_out`` to a top ``scan_out`` pin in the functional mode::

    Startpoint: u_lane2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[4] (output port clocked by clk)
         1   20.6  164.9  855.8  855.8 ^ u_lane2/scan_out[0] (crg_lane)
                          -500.0  470.0   output external delay
                                -485.6   slack (VIOLATED)

The lane's timing view gave 823 to 856 ps from its clock to ``scan_out``, because the lane's own constraints did not bound the path from its last chain flop to the pin, and the top gave its scan outputs a functional budget of 500 ps. The next placement showed the same kind of miss on ``scan_en``, whose 500 ps input budget left 470 ps to spread the enable over about 6,500 scan-enable pins (-870.9 ps at its worst, +656 ps on every path that does not start at ``scan_en`` or ``test_mode``).

Both are budgets that the specification leaves to the block. ``scan_en`` and ``test_mode`` are static in functional operation, and the chains shift at 100 MHz, so the fix is to derive smaller functional budgets for the test ports at the top (100 ps), to give the lane's test ports a budget of their own so that the lane buffers the path to its pins, and to keep the flow's constraints free of case analysis on them so that shift paths still get hold repair (design review DR-12).

The budgets alone do not close it. The globally placed top of 18:01 (``build/veena_crg/global.odb``), timed again with the 100 ps budgets and estimated wires, still misses by 1,638 ps (TNS -3.6 us), and its worst path shows the cause: slew repair buffered the scan-enable net as a chain of about 45 buffers in series rather than a tree::

    v scan_en (in)
    ...
     14   18.3   25.9   39.5 2400.3 v load_slew3379/Y (BUFx12f_ASAP7_75t_R)
     16   17.7   24.6   41.8 2540.1 v load_slew3376/Y (BUFx12f_ASAP7_75t_R)
                            2541.2   data arrival time
                            -1638.3   slack (VIOLATED)

The scan-enable and test-mode nets need a balanced buffer tree of their own, built before slew repair (for example with the clock tree builder on those nets, or a placed tree of strong buffers by region), so that repair sees each leaf net alone. That is the next change to the placement script. A placement of the top after the budget change (started 18:11) had not finished detailed placement 30 minutes later and is not counted.

What was not done: no top placement within 50 ps of the period exists at the time of this record, so the placed-timing target that the flow sets for the top, setup no worse than -50 ps with ideal clocks, is open.

Second placement
----------------

The top was placed again on a917bba's flow, with the RTL of fc4567d and the lane's placed abstract, at eight threads (``make place LEVEL=veena_crg``, 1,326 s). The power grid of this run is the one before commit 405311d, since the new grid has not been tried at the top. The outline grew to 311.04 x 155.52 um from the synthesis's 6,511 um\ :sup:`2` of top cells. The scan-enable net is fixed, the chains hold at most 637 flops, and the floorplan check passes all 27 of its checks on this database (``make check-floorplan LEVEL=veena_crg``).

Four changes came before it, each from a cause found in a run:

- The timing-driven placer's own repair had put 512 buffers on ``scan_en`` and 13 on ``test_mode``. They are removed, and a tree is built by splitting the loads at their medians (scan_en 256, 32, 4 and 1 buffers). The enable now reaches the scan inputs at 460 ps with about 500 ps to spare.
- The legalizer ran for over 20 minutes. A debugger on the stuck process showed it searching sites for about 4,900 cells of no region that stood inside the regions, which it treats as fences, and for region members far outside their regions. Every ungrouped cell now joins the region it stands in, and region members are spread over their region before legalizing. Legalization then took about one minute.
- The spread first stretched every row of a region over the whole box that its members took after global placement. That pulled the fold over the 155 um band, and the placement of 23:32 missed by 622.1 ps. The spread now keeps each unit at its own x where the row has room.
- The far banks' controller strips were 82% full at 75% and could not be legalized, so the far banks are sized at 70%.

============================  ===========  ===========
Figure                        23:32 run    This run
============================  ===========  ===========
setup WNS at SS (ps)          -622.1       -558.6
setup TNS (ns)                -17.4        -228.2
hold WNS, ideal clock (ps)    +19.5        +21.9
cells                         51,547       51,114
SLVT share                    0%           0%
============================  ===========  ===========

Repair brought the worst path to -217.3 ps before the last legalization, whose cells moved up to 1,851 sites, and the placed result is -558.6 ps. Its worst path is logic depth rather than wire: from the reduced input's byte count through the byte-trim decode (five gates) and the first XOR levels of the fold, 24 cells of RVT x1 and x2 with a few ps of wire each::

    Startpoint: u_reduced_input.beat_bytes[3]_reg
    Endpoint: u_fold.stage1_crc[21]_reg
     2    6.5  111.7  119.9  119.9 ^ u_reduced_input.beat_bytes[3]_reg/QN (SDFHx1_ASAP7_75t_R)
     3    5.2   79.1   70.9  515.0 v u_fold.g835/Y (NOR2x1_ASAP7_75t_R)
     1    5.7   80.3  122.1  638.5 v u_fold.g841/Y (OR5x1_ASAP7_75t_R)
     1    1.5   19.2   67.6 1495.8 v u_fold.g2342/Y (XNOR2x2_ASAP7_75t_R)
                            -558.6   slack (VIOLATED)

The trim mask of the last segment should therefore be decoded a cycle earlier, at the reduced input register, so that the fold's first stage holds only the XOR tree. That is an RTL change for the next run, together with a look at why the last legalization moved cells so far.

The fold's units now sit together in the east half of their band (``doc/images/veena_crg_placed.png``), and the regions measure 7.1% (residue strip), 30.9% (fold), 51.3% (ring), 52.7% (finalize) and 74.2% to 80.0% (banks) on ``place_utilization.txt``.

Not done: the scan shift simulation of the top's new chains did not build, because Verilator refuses an instance named like a net and the tree's buffers and nets shared names (fixed in commit after a917bba, not placed again). The top's placed timing target of -50 ps is open.

Third placement: trim decode at the input register
--------------------------------------------------

The reduced input register now holds the beat's 32 byte enables, its 32 variant-field flags and its byte count, decoded from ``rs_bytes``, ``rs_half``, ``rs_seg`` and ``rs_last`` ahead of the register. The fold's first stage keeps one gate of masking in front of its XOR tree. The bench's ten runs print the same figures as before (segment interval 2, completion latency 15, residue latency 4) and the four-state simulation passes.

The top was placed on the working tree after commit eb0d3e8 with this change alone (``make place LEVEL=veena_crg``, eight threads). The flow stopped after legalization on a report command with a wrong method, so its last steps were repeated in a session of their own from the saved repaired database, with the same commands. The fold's paths are gone from the failing list. All 300 worst endpoints now lie in bank 4's verdict table, fed from the top's second verdict transport stage::

    Startpoint                           Endpoint                                                    Slack
    post_valid[3]_reg/QN                 g_bank[4].u_bank.u_verdicts.g_row[14].row_bad[6]_reg/D      -245.55
    g_bank[4].u_bank.done_slot[0]_reg/QN g_bank[4].u_bank.verdict_flags[1]_reg/D                     -238.75

The post registers stood west of the banks and drove all six tables, so the far banks' decode sat behind about 200 um of wire. The read of a completing slot's flags ran through a 256-to-1 multiplexer from the binary slot address.

Fourth placement: verdict registers in each bank
------------------------------------------------

Each bank now registers the carried verdicts next to its own table, with its bank match decoded ahead of the register, and keeps the completing slot's row and column as one-hot registers beside ``done_slot``. The table reads and clears through them. The posting edge and the clearing edge are unchanged, so the interface's verdict timing stands. The ten bench runs print the same figures, and the four-state simulation passes.

Repair reached -7.8 ps, and the placed result was -262.4 ps. The displacement report of this run (``reports/place_legalize.txt``) showed the cause:

=========  =======  =======  =========  =======
Region     Cells    Moved    Mean (um)  Largest
=========  =======  =======  =========  =======
bank_3     4,969    4,671    5.00       43.0
bank_4     4,967    4,750    5.30       18.0
finalize   8,744    8,014    5.50       22.5
fold       9,589    517      0.02       7.9
bank_0     4,822    788      0.24       8.1
=========  =======  =======  =========  =======

The detailed placer legalizes the members of each region first. When one member finds no free site near it, the placer takes up every member of that region and places them again from the region's edges (``placeGroups2`` and ``brickPlace2`` in OpenROAD's detailed placer, read in its source). The south band's regions, where repair had put most of its buffers, were laid out anew in this way.

Legalization after repair therefore runs with the regions lifted (``flow/legalize.tcl``), and each cell then joins the region that it stands in. Repeated on the same repaired database, the regions moved 0.01 to 2.0 um on average and the placed slack was -91.6 ps (TNS -6.6 ns), with the worst paths from bank 4's reset stage and post registers into its table. Two further changes follow from that: the far banks are sized at 60% rather than 70%, which makes the south band 5 um taller on the same outline, and a second, shorter repair runs after the first legalization, followed by a second legalization with the regions lifted.

Fifth placement: lifted legalization and far banks at 60%
---------------------------------------------------------

With the legalization change, the second repair and the far banks at 60% (commit 75832ba's flow, with the RTL of the fourth placement), repair reached -103.7 ps, the first legalization left -176.9 ps, and the second repair and legalization gave -136.6 ps (TNS -27.3 ns). The far banks' cells moved 0.56 and 1.63 um on average. Every failing endpoint now starts at one register, bank 4's reset stage, and ends in bank 4's verdict table::

    0.0    0.0 ^ bank_reset_n[4]_reg/CLK (SDFHx1_ASAP7_75t_R)
    2.8   94.9 v bank_reset_n[4]_reg/QN (SDFHx1_ASAP7_75t_R)
    ...
   42.3  792.6 v place5727/Y (BUFx12f_ASAP7_75t_L)
         887.7 v g_bank[4].u_bank.u_verdicts.g2134/A2 (AOI21x1_ASAP7_75t_L)
        1063.5 ^ g_bank[4].u_bank.u_verdicts.g_row[0].row_seen[12]_reg/D (SDFHx1_ASAP7_75t_R)
        -136.6   slack (VIOLATED)

The table clears all 512 flags during reset, so its one reset stage fans out through the clear decode to every row, and the path holds 12 buffers and inverters and a gate of the clear decode before the four gates of the flag's own logic.

Sixth placement: a reset stage for each table row
-------------------------------------------------

Each bank now takes the second reset stage and registers it once for its controller and once for each of its 16 table rows, kept apart in synthesis. A row's stage drives only its own 16 slots' clear and its clock gate's enable. The release edges are those of a single third stage, the bench's ten runs print the same figures, and the four-state simulation passes.

=================================  ============  ============  ============
Figure                             Fourth        Fifth         Sixth
=================================  ============  ============  ============
setup WNS after repair (ps)        -7.8          -103.7        +0.1
setup WNS after legalization (ps)  -262.4        -176.9        -65.9
setup WNS placed, SS (ps)          -262.4        -136.6        +0.8
setup TNS placed (ns)              -46.7         -27.3         0
hold WNS, ideal clock (ps)         +17.5         +36.3         +35.7
cells                              49,988        49,872        50,989
LVT / SLVT cells                   617 / 0       1,671 / 0     398 / 0
=================================  ============  ============  ============

The sixth placement meets the period on the estimated wires at the slow corner with ideal clocks. Its worst path is now the decode that moved ahead of the reduced input register, from the pin through 400 ps of input budget::

    Startpoint: rs_bytes[3] (input port clocked by clk)
    Endpoint: u_reduced_input.beat_enable[24]_reg
     1   25.2  199.4  115.2  515.2 ^ rs_bytes[3] (in)
                0.8   slack (MET)

That margin is thin, and the routed timing will show whether the input register's decode must give up a gate. The outline is 313.20 x 156.60 um, the chains hold at most 664 flops, and the floorplan check passes all 27 of its checks once its band for the far banks follows their 60% sizing (55% to 75%, measured 62.0% and 62.4%). The layout picture is ``doc/images/veena_crg_placed.png``.
