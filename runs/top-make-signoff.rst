Top: the whole-block ECO under make, and the late registers
=============================================================

This record covers the first ``make signoff`` in which the top's timing ECO ran to the end, and the stage that was added after it. Both ran in the clone of the earlier build (runs/top-far-trunk.rst), where make had built the lane and the top's placement, clock tree and routing from a clean checkout. Make took every stage up to the clock trim unchanged from that build, because their inputs had the same content.

The ECO under make
------------------

Commit 6c46ef7 added two steps to the ECO's repair, after the trial on the same routed database had missed sign-off by 0.5 ps of setup and three slews of the ``test_mode`` tree:

- ``repair_design -slew_margin 20`` on the extracted wires before timing repair, since the route stage repairs slews on estimated wires only;
- ``repair_timing -setup -setup_margin 5``, to cover the 1.3 ps by which sign-off's extraction put the ``rs_bytes`` inputs later than the flow's.

The first pass repaired 22 slews (28 buffers on 21 nets, among them one that now drives the far half of the ``test_mode`` trunk) and inserted 190 hold buffers. Its report, in the pass's own session, still missed hold at FF, so the second pass ran::

    eco: pass 1, 0 routing violations
    slow: setup worst 13.0 ps, total 0.0 ps; hold worst 19.9 ps, total 0.0 ps
    fast: setup worst 257.2 ps, total 0.0 ps; hold worst -4.1 ps, total -4.1 ps
    eco: pass 2, before
    fast: setup worst 254.7 ps, total 0.0 ps; hold worst -0.1 ps, total -0.1 ps
    eco: pass 2, 0 routing violations
    slow: setup worst 3.6 ps, total 0.0 ps; hold worst 26.0 ps, total 0.0 ps
    fast: setup worst 252.0 ps, total 0.0 ps; hold worst 4.3 ps, total 0.0 ps
    slow: 6772 registers, insertion min 279.1 mean 315.5 max 352.2, skew 73.1

Each pass took the wires off every signal net, clock nets included, and routed the block again (4,826 s and 26.0 GB, then 4,675 s and 24.7 GB, 8 router threads). They reached no violation after 10 and 9 iterations, with first counts close to the route stage's (41,831, 14,459 and 13,468 in the first pass against 40,407, 14,045 and 13,026).

The lane signed off again (SIGNOFF PASS, 27 checks). The top's run gave SIGNOFF FAIL with 25 checks passed, failing only because the pending rows of slack and of the ``test_mode`` slews had nothing left under them. Setup passed at +3.2 ps and hold at +1.6 ps (FF), and every slew passed. Drc kept its 66 M4.W.3 markers in lane 2 and electrical its port_buffers finding (both tool rows), and the record check failed on the wire length (402,895 um against the recorded 411,960 um). Of the project's scripts, flat timing, cell budgets, port buffers, scan shift and the four-state simulation passed. The flat clock report failed::

    veena_crg SS: clk: 9968 registers, arrival min 279.1 mean 315.8 max 352.2; insertion 352.2 (limit 350), skew 73.1 (limit 80), MISS
    veena_crg SS: 18 macro clock pins, largest error 18.3 ps (limit 25); table in build/flat/clock_SS.txt

The late registers
------------------

The ECO routes the clock nets again with the signal nets, so each pass moves register arrivals by a few ps. The latest register went from 349.8 ps after the route stage to 345.6 ps in the trial, 348.9 ps after the first pass and 352.2 ps after the second. The latest registers are bank 0's gated verdict rows 13, 6 and 3 (349 to 352 ps), and each of their clock paths runs through one delay cell that the tree stage put in front of gate tap 4::

    clk_branch4_buffer/Y (BUFx16f_ASAP7_75t_L)                         149.6
    clk_gate_tap4_buffer_delay_buffer0/Y (HB2xp67_ASAP7_75t_L)   65.9   215.6
    clk_gate_tap4_buffer/Y (BUFx16f_ASAP7_75t_L)                        248.6
    g_bank[0].u_bank.u_verdicts.g_row[13].u_gate.u_cell/GCLK (ICGx3)   289.5

(early arrivals of the capture path at SS, ps). Another ECO pass or another tree would take about three hours and move the arrivals again. Commit 1b042f0 therefore adds a stage after the ECO (``flow/clock_late.tcl``, ``make late``) that swaps the delay cell nearest each register later than 340 ps for its SLVT twin. The twin has the same footprint and pin shapes, so every routed wire stays. A swap is undone where it costs setup or hold below zero or moves a macro pin beyond 25 ps. On the ECO's database it swapped that one cell::

    late: clk_gate_tap4_buffer_delay_buffer0 swapped to its SLVT twin, latest register 352.2 ps
    slow: 6772 registers, insertion min 279.1 mean 315.2 max 339.3, skew 60.2

A BUFx2 has the same width, but its pin shapes differ slightly, so its wires would not be sure to connect. In a trial on the same database it gave about the same arrival (338.2 ps) and missed hold by 8.6 ps at FF, where the SLVT twin left hold as it was. The SLVT cell is the only one in the block, against the specification's 25% share.

Sign-off on the late stage's database
-------------------------------------

The final stage ran again on the late stage's database, and ``signoff run signoff/veena_crg.toml -j 12 --record`` ran in the project's checkout, after the lane's own run on the same build and with the two pending rows removed:

    SIGNOFF OPEN veena_crg (not signed off): 27 passed; open: drc, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Lock, slack, clocks, routing, lvs, ir, macros and gatesim pass among the 27. Setup passes at +4.1 ps (``rs_bytes[1]`` into the reduced input's ``beat_enable[16]_reg``) and hold at +1.7 ps at FF (``ig3_data[50]`` into lane 3). What is open are the two tool rows, drc's 66 M4.W.3 markers in lane 2 and electrical's port_buffers finding. Its figures were written to runs/signoff.csv.

``make signoff THREADS=4 SIGNOFF_JOBS=12`` then ran in the clone at commit 9af583b. It ran the late stage again (the script had changed, with the same result, so the final stage did not run again), the lane's and the top's sign-off, and the project's scripts::

    SIGNOFF PASS crg_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN veena_crg (not signed off): 27 passed; open: drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    veena_crg SS: clk: 9968 registers, arrival min 279.1 mean 315.6 max 339.3; insertion 339.3 (limit 350), skew 60.2 (limit 80)
    veena_crg SS: 18 macro clock pins, largest error 18.5 ps (limit 25); table in build/flat/clock_SS.txt
    veena_crg FF: 18 macro clock pins, largest error 13.2 ps (limit 25); table in build/flat/clock_FF.txt
    signoff: every level and script passed

The clone has no lock to compare, so lock is not applicable there, and it passed in the recorded run. The record check passed against the new figures. Flat timing passed in both modes at both corners (func setup +5.3 ps at SS, hold +1.8 ps at FF), the cell budgets passed (hold buffers 2.70% of the block's cell area, one SLVT cell), and the port buffer check, the scan shift through all 18 chains of both levels and the four-state simulation passed. Make's last line counts SIGNOFF OPEN as passed, because the command exits 0 for it. The top is not signed off while the two tool rows stay open.

Two later commits to ``flow/clock_late.tcl`` (an unused variable taken out, and the clock plan before any swap measured once instead of twice) each ran the late stage again in the same clone with ``make finish LEVEL=veena_crg``. Its database came out byte for byte the same both times, so the final stage did not run again.

Worst paths of the top's sign-off run, by mode and corner:

=====  ======  ========  ==========  ==========================================================
Mode   Corner  Check     Slack (ps)  Path
=====  ======  ========  ==========  ==========================================================
func   SS      setup     +4.1        ``rs_bytes[1]`` to ``u_reduced_input.beat_enable[16]_reg``
func   FF      hold      +1.7        ``ig3_data[50]`` to ``u_lane3``
shift  SS      setup     +737.0      ``u_ring.u_core_crossing.read_data[26]_reg`` to ``u_ring.u_ring_crossing.response_data[26]_reg``
shift  FF      hold      +1.7        ``ig3_data[50]`` to ``u_lane3``
=====  ======  ========  ==========  ==========================================================

==================================  ==================  ==================  ==================
Figure                              Trial ECO outside   make signoff,       Late stage
                                    make (653782c)      ECO (6c46ef7)       (1b042f0)
==================================  ==================  ==================  ==================
setup WNS, SS, sign-off (ps)        -0.5 (2 endpoints)  +3.2                +4.1
hold WNS, FF, sign-off (ps)         +1.1                +1.6                +1.7
slews over the limit                3                   0                   0
insertion, SS, flat (ps)            345.6               352.2               339.3
register skew, SS, flat (ps)        67.9                73.1                60.2
largest macro pin error, SS (ps)    18.2                18.3                18.5
cell area, top (um2)                7,381.5             7,390.5             7,390.5
wire length, top (um)               402,420             402,895             402,895
==================================  ==================  ==================  ==================
