Release 1.0
===========

Release 1.0 is commit b9d9ee5. A new clone was made at that commit with an empty build folder, and every stage of both levels, the sign-off runs, the project's scripts and the hand-off views were built there from committed files. The layout is the one of the rebuild in runs/top-rebuild.rst, and so are its figures. The design is not signed off: the lane gives SIGNOFF PASS, and the top gives SIGNOFF OPEN on the one ``tool:`` row of ``signoff/pending``.

How it was run
--------------

In the clone, ``make top-backend THREADS=4``, the first step of ``make signoff``, built both levels from synthesis to GDS, the macro views and the lane's routed views. ``make signoff THREADS=4 SIGNOFF_JOBS=9`` then found every stage's stamp unchanged, built nothing again and ran the sign-off command on both levels and the project's scripts. ``make handoff THREADS=4``, ``make check-views`` and ``make check-floorplan LEVEL=veena_crg`` followed, and then ``signoff run signoff/crg_lane.toml --release`` and ``signoff run signoff/veena_crg.toml --release``, each with its own ``--out``. The router ran on 8 threads and every other stage on 4. DRC window draws ran beside the build on the other cores (runs/top-drc-windows.rst).

==========  =========  =======  ====================
Stage       Lane (s)   Top (s)  Top peak memory (GB)
==========  =========  =======  ====================
synthesis   14         48       0.2
scan        6          9        0.6
floorplan   0.3        4        0.2
power grid  15         74       1.3
placement   29         364      2.1
clock tree  35         277      1.8
routing     438        4,499    22.8
clock trim  13         55       2.1
ECO         13 (none)  1,892    23.1
ECO pass 2  not run    49       1.9
late stage  11         58       2.1
final       23         101      2.2
views       53         not run
==========  =========  =======  ====================

The flow took 2 h 14 min from the empty folder to the top's GDS (00:48 to 03:03 UTC), and the sign-off runs and scripts of ``make signoff`` 24 minutes more, against 5.4 h of the top's stage time in the run of runs/make-signoff-empty.rst with its two whole-block ECO passes. The ECO changed 105 cells and routed again 205 nets of changed cells and 2,138 nets that touch a pin outside its access points, 31 of them clock nets. Its second pass found hold met and changed nothing, and the late stage found no register over 350 ps::

    eco: 105 cells changed; 205 nets of changed cells and 2138 nets touching a pin outside its access routed again, 31 of them clock nets
    eco: pass 1, 0 routing violations
    eco: hold meets after the first pass
    late: 0 delay cells tried
    finish: slow: setup worst 2.3 ps, total 0.0 ps; hold worst 29.7 ps, total 0.0 ps

Same layout as the rebuild
--------------------------

The route DEF, the final DEF and the final netlist of the top are the same files as those of the rebuild at commit 8ab4628, and both levels' GDS files hold the same layout (KLayout's ``LayoutDiff``; the files differ only in their headers). The flow commits between 8ab4628 and b9d9ee5 changed reports and comments, not cells or wires. The extraction step now reads the constraints after the parasitics in the route stage too, so the route stage's closing report takes its reference register from the routed arrivals::

    slow: setup worst -3.2 ps, total -3.2 ps; hold worst 11.7 ps, total 0.0 ps
    fast: setup worst 265.0 ps, total 0.0 ps; hold worst 0.6 ps, total 0.0 ps

The rebuild's report, with the constraints read before extraction, had read setup +1.0 ps and fast hold -6.1 ps on the same wires. The clock trim and ECO that follow are unchanged.

Sign-off
--------

::

    SIGNOFF PASS crg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN veena_crg (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: crg_lane: SIGNOFF PASS; veena_crg: SIGNOFF OPEN;
    signoff: not signed off:veena_crg

The clone has no lock to compare, so lock is not applicable there, and each level passes 28 checks where the runs in the project's own checkout, with the lock, pass 29. The record check passed at both levels against runs/signoff.csv. The top's open item is the port_buffers row, tried again::

    fail port_buffers: 1134 ports meet logic with no buffer or pad between: ig0_bytes[0], ig0_bytes[1], ...

Every project script that ``make signoff`` runs passed: flat timing, the clock arrival report, the port buffer check, the scan shift through 2 chains of the lane and 16 of the top, and the four-state simulation.

Release runs
------------

Both release runs took the build of ``make signoff`` as it stood. The lane's passes, and the top's fails on its ``tool:`` row alone, since a release run allows nothing open::

    SIGNOFF PASS crg_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  electrical   12 of 13 items passed, 186 s
            fail port_buffers: 1134 ports meet logic with no buffer or pad between: ig0_bytes[0], ig0_bytes[1], ...
    SIGNOFF FAIL veena_crg (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run drew the same mutants as its sign-off run and left the same survivors (8, 11 and 20), and its figures are those of the sign-off run.

Figures
-------

Every figure below equals the one in the README's table.

=====================================  ========================  ===============================
Figure                                 Lane                      Top
=====================================  ========================  ===============================
setup at SS (func)                     +23.3 ps                  +2.3 ps (flat timing +2.3 ps)
hold at FF (func)                      +11.3 ps                  +7.3 ps (flat timing +7.3 ps)
shift hold at FF, flat                                           +8.1 ps
static IR drop                         0.414%                    1.30%
router violations, drc                 0, pass                   0, pass on the default draw
stock drc markers (default draw)       18,598                    84,595
mutants caught                         29 of 30, 19 of 20        27 of 30, 20 of 20
clock insertion at SS, max / mean      183.0 / 172.2 ps          347.2 / 324.9 ps, skew 42.3 ps
macro and lane clock pins to plan      15.4 ps                   18.3 ps at SS, 5.7 ps at FF
hold buffer share                      6.14%                     1.74% (block 3.66%)
die area                               3,094.7 um2               49,047.1 um2
=====================================  ========================  ===============================

Hand-off views
--------------

``make handoff`` passed and wrote 20 files and ``MANIFEST.txt``, which names commit b9d9ee5 as clean and the stamp of every stage that made them::

    handoff: gds: 4 instances of crg_lane, each 86.832 x 35.640 um
    handoff: lef: 13 of 13 layers inside the outline, notch (156.6,78.3;313.2,156.6)
    handoff: lef: 1601 pins against 1601 in the layout, 0 differ
    handoff: liberty: 292 of 292 clock arcs slower at SS than at TT and at TT than at FF, slowest cell_fall of clk to scan_out[13] at 799.2, 573.2, 444.3 ps
    handoff: PASS

Its clock arrival report has the same tables as doc/clock_arrivals.rst. ``make check-views`` failed the same 15 of its 61 items as on the rebuild, all on the timing model's input setup and early clock-to-output, and passed the abstract, layout and LVS items. ``make check-floorplan LEVEL=veena_crg`` passed 26 of its 27 checks and failed ``routing/lane_m7`` at 9.61%, as before. Both are listed as open in the README.

What was not run
----------------

The clone ran no DRC draw beyond sign-off's default one. The other draws ran on the rebuild's GDS, which holds the same layout. The mutation check ran its default draw only.
