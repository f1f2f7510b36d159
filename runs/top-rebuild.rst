Rebuild of both levels with the closure fixes
=============================================

Both levels were built again in one build folder, from the lane's grid and the top's floorplan on, with these changes:

- the lane's supply stacks on its context macro pins land on 72 nm M4 pads (runs/lane-supply-pads.rst);
- the lane's ingress inputs take the early budget that the top presents at the lane's pins;
- the reduced stream's control pins and residues stand in the middle of the notch's south edge;
- the top's grid keeps every stack in front of the SRAMs' signal pins (no pin band);
- the ECO routes only the nets that it changed and those that the router cannot take in as routed (runs/top-eco-access.rst).

The run is ``make top-backend THREADS=4 ROUTE_THREADS=8`` at commit aa8da00 (the records committed after it change no flow input), followed by ``signoff run`` on each level and the project's scripts, as ``make signoff`` runs them.

The lane's early input budget
-----------------------------

Sign-off's worst hold path of the routed top at 390df82 was ``ig3_data[50]`` into lane 3, at +1.7 ps at FF. The top's ingress budget counts from the top's reference register, whose clock arrives at 172.2 ps at FF. Lane 3's clock pin arrived at 114.7 ps, and the lane's own model puts its registers 82.4 ps behind its pin, at 197.1 ps. With 8.5 ps of port wire the beat reached the lane's pins 16.4 ps before the lane's mean register arrival::

                    0.0000    0.1722 v input external delay
     1    6.3233    0.0192    0.0085    0.1807 v ig3_data[50] (in)
                    0.0192    0.0000    0.1807 v u_lane3/ig_data[50] (crg_lane)
    ...
                    0.0053    0.0005    0.1147 ^ u_lane3/clk (crg_lane)
                              0.0543    0.1790   library hold time
                                        0.0017   slack (MET)

The lane had been built with an early budget of 0, counted from its own mean arrival. It now takes -20 ps (``constraints/crg_lane.budgets.sdc``, and the same bound in ``signoff/crg_lane.toml``), which covers the 16.4 ps and the spread of the four lanes' clock pins. The lane's clock tree stage inserted 1,198 hold buffers and its routing 7 more. The lane's sign-off (``signoff run signoff/crg_lane.toml -j 4``) gave SIGNOFF PASS with 28 checks, setup +23.3 ps at SS and hold +11.3 ps at FF, and was recorded again (``--record``):

================  ==============  ==============
Lane figure       390df82         this rebuild
================  ==============  ==============
cell area (um2)   1,401.4         1,430.6
wire (um)         46,878          49,431
setup, SS (ps)    +28.0           +23.3
hold, FF (ps)     +10.9           +11.3
power (mW)        4.86            5.03
================  ==============  ==============

The reduced stream's pins
-------------------------

Sign-off's worst setup path at 390df82 was ``rs_bytes[1]`` into ``u_reduced_input.beat_enable[16]_reg``, at +4.1 ps. The port's buffer stood at its pin at x = 159.3 um, and the byte-enable decode and its register 110 um east at x = 266.7 to 271.2 um, so the buffer drove 25.3 fF at a slew of 116 ps::

     1    5.7175    0.0472    0.0212    0.7635 ^ rs_bytes[1] (in)
     2   25.2700    0.1159    0.0344    0.7980 ^ input13/Y (BUFx3_ASAP7_75t_L)
     2    1.9187    0.0246    0.1304    0.9283 ^ u_reduced_input.g351/Y (OR2x2_ASAP7_75t_L)
    ...
                                        0.0041   slack (MET)

In name order ``rs_bytes`` stood at the west end of the notch's south edge, and ``rs_half``, ``rs_last`` and ``rs_seg``, which the same decode reads, at its east end, near x = 294 um. Each byte's enable and variant mask is decoded from all of them, and its register follows that byte's data. Two placements tried other orders, with the rest of the build unchanged:

=======================================  ==========================  ==========================================
Pin order on the notch's south edge      Placed setup, ideal clocks  ``rs_bytes`` paths at placement
=======================================  ==========================  ==========================================
name order (9af583b, as at 390df82)      -27.0 ps (bank 4)           not among the worst ten
control pins first, at the west end      -9.6 ps (bank 0 macro)      +6.4 ps, decode still 100 um from the pins
control pins and residues in the middle  +2.8 ps (bank 0 macro)      not among the worst ten (all over +25 ps)
=======================================  ==========================  ==========================================

With the control pins at the west end the decode and its registers stayed near x = 257 to 275 um, beside the bytes that they mask, so the wire moved to the other side of the buffer. The middle order halves the farthest byte's distance from the decode, and the floorplan takes it (``flow/veena_crg/floorplan.tcl``). No RTL was changed. The integration notes give the new pin positions.

The SRAM pin band
-----------------

The top's grid no longer keeps a band clear of stacks in front of each SRAM's signal pins. Global routing of the rebuilt top found no overflow and needed 483,625 um of wire (487,655 um at 390df82).

Routing
-------

Global routing's repair found 46 slews, 20 setup endpoints and 313 hold endpoints (315 hold buffers) and read setup +8.3 ps and hold +5.3 ps. Detailed routing ended clean in ten iterations, in 75 minutes for the stage at a peak of 24.0 GB:

=========  ==========
Iteration  Violations
=========  ==========
0          41,612
1          15,179
2          13,975
3          1,790
4          300
5          83
6          24
7, 8       11
9          0
=========  ==========

No SRAM pin stopped the router, so the top routes without the pin band, and the specification's power grid section says so. The route stage's own closing report reads its constraints before extraction, like the finish stage did before this rebuild, and its hold figures (-6.1 ps at FF) rest on the wrong reference register. The clock trim then swapped four chains' delay cells (bank 2's two macros, bank 4's 256x34 and lane 0) and predicted every macro and lane pin within 10.8 ps of plan.

The ECO
-------

The ECO's first pass repaired 14 slews (20 buffers), setup by resizing 5 cells to +7.0 ps and hold with 76 buffers to +8.0 ps, then routed only what it changed::

    route_access: 2138 routed nets touch a pin outside the workers of its access points
    eco: 105 cells changed; 205 nets of changed cells and 2138 nets touching a pin outside its access routed again, 31 of them clock nets

The 31 clock nets are 8 of the trimmed chains and 23 leaf or lane clock nets that touch a pin outside its access. Detailed routing took 21.8 minutes (9,699, 1,305, 878, 166, 13, 4, 4 and 0 violations), and the pass 30 minutes in all, against about 80 minutes a pass for the whole-block reroute. Its closing report, with the constraints read after extraction::

    eco: pass 1, 0 routing violations
    slow: setup worst 2.3 ps, total 0.0 ps; hold worst 29.7 ps, total 0.0 ps
    fast: setup worst 269.0 ps, total 0.0 ps; hold worst 7.3 ps, total 0.0 ps
    slow: 6772 registers, insertion min 304.9 mean 324.1 max 347.2, skew 42.3
    fast: 6772 registers, insertion min 181.0 mean 194.9 max 213.7, skew 32.7
    largest macro pin error 10.8 ps

Hold met, so the second pass only reported and stopped. The hold margin of 8 ps held to 7.3 ps, because the clock nets kept their wires. Setup came back to +2.3 ps on one path from bank 2's 256x64 macro into its 256x34 macro, which the repair had taken to +7.0 ps and the new routes of the nets around it moved. The rs_* paths are no longer among the worst ten (the first is ``beat_force[9]`` into the fold at +6.9 ps).

The late stage
--------------

No register is over the 350 ps insertion limit (the latest is at 347.2 ps), so the late stage is kept only for a register over the limit. With its earlier 10 ps margin it had swapped four taps' delay cells and taken the latest register to 339.2 ps and hold at FF from 7.3 to 5.3 ps. Now it passes the database on unchanged.

The finish stage had read its constraints before extraction, so its report took the input ports' reference register from unextracted wires and put hold at FF at 1.3 ps. It now reads them after extraction and reports 7.3 ps, as the ECO did.

Sign-off and the project's scripts
----------------------------------

``signoff run signoff/crg_lane.toml -j 6`` on the rebuilt lane, after its finish stage had been run again for the change above, gave SIGNOFF PASS with 29 checks, record included. ``signoff run signoff/veena_crg.toml -j 10`` then gave::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   12 of 13 items passed
    PASS  drc          3 of 3 items passed
            note: nothing fails under the pending row veena_crg:drc in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF OPEN veena_crg (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults

The one open item is the ``tool:`` row on port_buffers, which ``make port-buffers`` stands in for and passes on both levels. The drc row was removed from ``signoff/pending``, and the top was run again with ``--record`` on the same layout. The worst paths::

    setup/func/SS 0.002277 ns (at least 0), g_bank[2].u_bank.u_meta_ram.u_macro/rd_out[19] to g_bank[2].u_bank.u_crc_ram.u_macro/wd_in[24]
    hold/func/FF 0.007285 ns (at least 0), g_bank[3].u_bank.done_length[5]_reg/QN to g_bank[3].u_bank.u_verdicts.g_row[14].row_seen[8]_reg/SI

The project's scripts, in the order that ``make signoff`` runs them, all passed: flat timing (func setup +2.3 ps at SS, hold +7.3 ps at FF; shift hold +8.1 ps at FF), the clock arrival report (doc/clock_arrivals.rst), the port buffer check, the scan shift through 16 chains of the top and 2 of the lane, and the four-state simulation.

==================================  =================  =================
Top figure                          390df82            this rebuild
==================================  =================  =================
setup, SS, sign-off (ps)            +4.1               +2.3
hold, FF, sign-off (ps)             +1.7               +7.3
setup / hold, flat (ps)             +5.3 / +1.8        +2.3 / +7.3
insertion max / mean, SS (ps)       339.3 / 315.6      347.2 / 324.9
register skew, SS (ps)              60.2               42.3
largest macro pin error, SS / FF    18.5 / 13.2        18.3 / 5.7
static drop VDD / VSS               1.39% / n/a        1.30% / 0.66%
hold buffers, block                 2.70%              3.66% (lane 6.14%)
wire (um)                           402,895            399,740
drc, default draw                   66 M4.W.3          passes
ECO run time                        2 x about 80 min   30 min, one pass
==================================  =================  =================

The setup margin is smaller than before. The path lies between bank 2's two macros, through the read-modify-write merge, and its figure rests on the generated macro views, so it is an estimate. The ECO's repair had taken it to +7.0 ps, and the new routes of the nets near it gave 4.7 ps back. No repair ran after the reroute.

Hand-off views
--------------

``make handoff`` on the rebuilt layout built the top's abstract and its SS, TT and FF timing models, ran ``make clock-arrivals``, wrote the constraints of both modes at each corner, and passed its checks::

    handoff: gds: 4 instances of crg_lane, each 86.832 x 35.640 um
    handoff: lef: 13 of 13 layers inside the outline, notch (156.6,78.3;313.2,156.6)
    handoff: lef: 1601 pins against 1601 in the layout, 0 differ
    handoff: liberty: 292 of 292 clock arcs slower at SS than at TT and at TT than at FF, slowest cell_fall of clk to scan_out[13] at 799.2, 573.2, 444.3 ps
    handoff: wrote build/handoff/MANIFEST.txt (20 files)
    handoff: PASS

The manifest names commit 7c70821, clean, and the stage databases that the views come from.

``make check-views`` then failed 15 of its 61 items, all on the timing model, as on the build of 390df82. The abstract, layout and LVS items passed. The model, written with ideal input slew, reads input setup 5.6 to 8.1 ps optimistic under the budgets' driver (ingress, reduced stream, ``cp_ready``), 46.5 ps on ``scan_in[6]`` at SS, and gives no early clock-to-output, so outputs change up to 33 ps before the model's figure::

    views: timing/SS/ingress/setup: FAIL, 1128 ports, worst ig3_bytes[0] (clk) model -114.7 ps, flat -106.5 ps, margin -8.12 ps (at least -5)
    views: timing/SS/test/setup: FAIL, 18 ports, worst scan_in[6] (clk) model -83.3 ps, flat -36.9 ps, margin -46.45 ps (at least -5)
    views: timing/SS/completion/early_output: FAIL, 48 ports, worst cp_crc[5] (clk) model 462.8 ps, flat 432.6 ps, margin -30.22 ps (at least -5)

What was not run or is open
---------------------------

- ``make check-floorplan LEVEL=veena_crg`` passes 26 of its 27 checks on the rebuilt top. It fails ``routing/lane_m7``: the lane's abstract blocks 9.61% of its M7 against the check's 5%. The blocked shapes are the supply stacks that the lane's denser grid added for its drop (runs/lane-power-grid.rst), after the check last passed at 4af21a0, and the check had not been run on the top since. The top routed over the lanes without a violation.
- The route stage's closing report read its constraints before extraction. After this rebuild the extraction step reads them again for every stage that calls it, the route stage included; no route stage has run with that change.
- ``make signoff`` was not run from an empty folder on this commit. The run above used the same targets and stages, one at a time, in a build folder that held the earlier synthesis and scan of both levels (their inputs unchanged).
