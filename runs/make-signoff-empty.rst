Whole build from an empty folder
================================

``make signoff THREADS=4 SIGNOFF_JOBS=12`` ran at commit 390df82 in a new clone whose build folder was empty, so make built every stage of both levels, the macro views and the lane's routed views before the sign-off runs and the project's scripts. Every earlier ``make signoff`` had taken some stages from an earlier build.

Stage times
-----------

The router ran on 8 threads and every other stage on 4, with the machine's other cores busy with the review draws of runs/top-review-draws.rst for part of the time.

===========  ==============  ==============
Stage        Lane (s)        Top (s)
===========  ==============  ==============
synthesis    14              46
scan         6               9
floorplan    0.4             4
power grid   15              67
placement    31              393
clock tree   39              327
routing      372             5,282
clock trim   12              75
ECO pass 1   13 (no ECO)     4,755
ECO pass 2   not run         4,421
late stage   12              66
final        24              106
views        28              not run
===========  ==============  ==============

The top's routing peaked at 29.6 GB and each ECO pass at about 25 GB.

Same result as the earlier build
--------------------------------

The run gave the same result as the build of runs/top-make-signoff.rst, where the stages up to the clock trim came from earlier make runs at older commits. The synthesized netlists and the placement and clock tree databases of both levels are the same files, as are the final DEF and netlist of both levels, the lane's abstract and timing views, and the top's route DEF. The top's SPEF files differ only in their date line, and the GDS of both levels hold the same layout (KLayout's LayoutDiff on each pair; the files differ in their headers). The top's databases from the route stage on (``route.odb``, ``trim.odb``, ``eco.odb``, ``late.odb``) each differ in 287 bytes, in data that none of the written views shows. The flow's own reports gave the same figures::

    route: after repair
    slow: setup worst -6.5 ps, total -10.4 ps; hold worst 30.0 ps, total 0.0 ps
    eco: pass 1, before
    fast: setup worst 246.1 ps, total 0.0 ps; hold worst -3.8 ps, total -12.3 ps
    eco: pass 2, before
    fast: setup worst 254.7 ps, total 0.0 ps; hold worst -0.1 ps, total -0.1 ps
    late: clk_gate_tap4_buffer_delay_buffer0 swapped to its SLVT twin, latest register 352.2 ps
    slow: 6772 registers, insertion min 279.1 mean 315.2 max 339.3, skew 60.2

Sign-off
--------

The lane's run and the top's run gave the same verdicts and figures as the run before::

    SIGNOFF PASS crg_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN veena_crg (not signed off): 27 passed; open: drc, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The clone has no lock to compare, so lock is not applicable there. The top's record check passed against runs/signoff.csv. Its open items are the two tool rows of ``signoff/pending``, which were tried again and fail as before::

    fail rule/M4.W.3: 66 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (84.27, 44.83) in veena_crg, ...
    fail port_buffers: 1134 ports meet logic with no buffer or pad between: ig0_bytes[0], ig0_bytes[1], ...

==================================  ===========  ===========
Figure                              Lane         Top
==================================  ===========  ===========
setup WNS, func, SS (ps)            +28.0        +4.1
hold WNS, func, FF (ps)             +10.9        +1.7
setup WNS, shift, SS (ps)           +4,691.2     +737.0
hold WNS, shift, FF (ps)            +10.9        +1.7
cell area (um2)                     1,401.7      7,390.5
wire length (um)                    47,503       402,900 (4.029e+05 as printed)
power (mW)                          4.87         48.83
==================================  ===========  ===========

The top's worst setup path is ``rs_bytes[1]`` into ``u_reduced_input.beat_enable[16]_reg``, and its worst hold path in both modes is ``ig3_data[50]`` into lane 3, as before.

The project's scripts
---------------------

Every script passed, with the figures of the run before::

    veena_crg func   SS  setup WNS      5.3 ps TNS        0.0 ps  hold WNS     26.1 ps TNS        0.0 ps  (parasitics from SPEF)
    veena_crg func   FF  setup WNS    253.4 ps TNS        0.0 ps  hold WNS      1.8 ps TNS        0.0 ps  (parasitics from SPEF)
    veena_crg SS: clk: 9968 registers, arrival min 279.1 mean 315.6 max 339.3; insertion 339.3 (limit 350), skew 60.2 (limit 80)
    veena_crg SS: 18 macro clock pins, largest error 18.5 ps (limit 25); table in build/flat/clock_SS.txt
    veena_crg FF: 18 macro clock pins, largest error 13.2 ps (limit 25); table in build/flat/clock_FF.txt
    block (4 lanes)          90761 cells    12997.3 um2, hold buffers  4815    351.0 um2  2.70% (limit 10), SLVT      1  0.00% (limit 25)
    signoff: every level and script passed

The port buffer check, the scan shift through the 16 chains of the top and the 2 of the lane, and the four-state simulation passed too. The whole run took 4 hours 53 minutes. Make's last line counts SIGNOFF OPEN as passed, because the command exits 0 for it, so the top is still not signed off while the two tool rows stay open.

This run used the testbench of commit 390df82. Commit d15f1d8 then added a check to the ``core_reset`` test (runs/top-review-draws.rst). On that testbench the bench, coverage and mutation checks of both levels passed, and the gate-level simulations of both levels passed on the same netlists (``signoff run ... --only gatesim``). The power check simulates the workload run, whose code the change does not touch, and it was not run again on the new testbench. The other checks read no testbench.
