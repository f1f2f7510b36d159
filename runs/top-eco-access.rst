The ECO's router stop (DRT-1231) and the incremental ECO
========================================================

The top's timing ECO took the wires off every signal net and routed the whole block again, because the detailed router stopped with DRT-1231 whenever it ran on a routed database, also on pins that the ECO had not touched (runs/top-routing.rst, runs/top-far-trunk.rst). A pass took about 80 minutes and moved the register arrivals by a few ps, which the late stage then took back. This record finds the cause, and replaces the whole-block reroute with a route of the changed nets alone.

The stop on an unchanged database
---------------------------------

The router ran again on the trimmed database of the build of 9af583b (the layout that ``make signoff`` at 390df82 rebuilt), with nothing changed, on 6 threads::

    Completing 70% with 7 violations.
    Completing 80% with 8 violations.
    [ERROR DRT-1231] Pin g_bank\[0\].u_bank.u_verdicts.g_row\[10\].row_seen\[14\]_reg/D does not have access point

It is the pin on which the ECO of 653782c stopped (runs/top-far-trunk.rst). The register had not been moved, flipped or resized, and the access points that the route stage stored for its placement pattern were still those of the catalog.

Cause
-----

The message comes from the worker's set-up of a pin (``FlexDRWorker::initNet_term_helper`` in the router's source): it keeps those of the pin's access points that lie inside the worker's route box, and stops when none does. On a routed database the router runs its first three iterations in incremental mode, and then every worker takes in each routed net that reaches into it (``initNets_searchRepair``). The pins of such a net are found from the ends of its wires and its vias that lie on a pin's shape inside the worker (``initNets_searchRepair_pin2epMap``), not from the access points. A pin whose metal a wire touches inside a worker, while all of its access points lie in a neighbouring worker, therefore stops the run. A first routing never met the stop. That fits its later iterations working only around markers, but that part of the source was not read.

The route stage leaves such wires in two ways. A worker covers seven global routing cells of 0.57 um, so its edges lie every 3.99 um. The D net of the register above ends at (127.680, 15.003), exactly on the edge x = 32 x 3.99 = 127.680, and edges belong to both workers, while the pin's access points lie at x = 127.701 to 127.773, all in the worker to the east. On the same database, the ``SE`` pin of ``g_bank[3]``'s row 14 reset register, on which the ECO of 642b5c1 stopped in its own layout, shows the other way: the scan enable's wire ends on the east end of the pin's 1 um M2 bar, at x = 231.453, and the pin's access points stand at x = 231.201 to 231.273 and further west, with a worker edge between them.

Fix
---

``flow/route_access.tcl`` finds these nets before the ECO routes. For every routed signal net it reads the points of its wires and vias, finds the pins whose shapes they touch, and tests each such point against the workers of the router's first three iterations (offsets 0, -2 and -5 cells, seven cells wide, edges shared). A cell's pin passes when an access point of its pattern lies in every worker that holds the point. The pattern's points are read from the catalog that the route stage stored, where each pin's points follow each other. A pin of a lane, a macro or a port has no points in the catalog, so it passes only when its shapes lie wholly inside the worker, which is stricter than the router. The ECO takes the wires off these nets and off the nets of the cells that it changed, keeps every other wire, the clock tree's included, and routes after incremental global routing. On the trimmed database above it names both of these pins among its nets.

The ECO's first pass
--------------------

The new ``flow/eco.tcl`` ran its first pass outside make on the same trimmed database, with 4 threads for repair and 8 for the router::

    route_access: 2022 routed nets touch a pin outside the workers of its access points
    eco: 229 cells changed; 449 nets of changed cells and 2022 nets touching a pin outside its access routed again, 52 of them clock nets

Of the 51,903 routed nets, 2,471 were routed again. Setup repair swapped the pins of one cell in this pass, whose two nets kept their wires, because the trial compared cells and not connections. The committed ECO also routes again every net whose pins changed, which gave 451 nets of changed cells on the same database. The 52 clock nets are the 20 nets of the trimmed macro chains, which the trim's swapped cells need, and 32 leaf or lane clock nets that touch a pin outside its access. Detailed routing came down to no violation in 25 minutes, against about 80 for the whole-block reroute, at a peak of 23.6 GB:

=========  ==========
Iteration  Violations
=========  ==========
0          8,417
1          1,083
2          827
3          118
4          24
5, 6       4
7          0
=========  ==========

The pass's closing report, with the constraints read again after extraction::

    eco: pass 1, 0 routing violations
    slow: setup worst 9.7 ps, total 0.0 ps; hold worst 10.5 ps, total 0.0 ps
    fast: setup worst 247.4 ps, total 0.0 ps; hold worst -1.8 ps, total -6.5 ps
    slow: 6772 registers, insertion min 276.6 mean 315.2 max 350.7, skew 74.1
    fast: 6772 registers, insertion min 167.9 mean 186.9 max 202.4, skew 34.5
    largest macro pin error 10.4 ps

The whole-block reroute of the same database had closed its first pass at setup +13.0 ps and hold -4.1 ps (runs/top-make-signoff.rst). The hold that stays open lies on the ingress inputs of lane 3, on nets that the top does not repair (``repair_timing`` reported ``u_lane3/ig_data[50]`` as its worst endpoint). The lane's early budget on those inputs now covers what the top presents there (runs/top-rebuild.rst).

What was not checked
--------------------

The pin test for lanes, macros and ports is stricter than the router's, so some of the 2,022 nets may not need a new route. No run tried fewer. The catalog is read by the order of its entries, which the router writes pin by pin. A different order would show as a DRT-1231 stop, not as a wrong route.
