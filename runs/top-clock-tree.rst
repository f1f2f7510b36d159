Top clock tree
==============

First pass
----------

The top's clock tree was built on the sixth placement (commit 51059b0) with the lane's routed abstract and views (``make top-backend``, eight threads). It is the first clock tree of the top, and it did not reach routing.

Runs
~~~~

The first run hung each macro and lane on the built tree at its planned arrival, as the lane does for its context macro. Each step of that search is a timing query, and at the top each query takes seconds: after 50 minutes the log still showed the first two of its 14 macros, and a debugger on the process found it in the timer's slack search. The run was stopped, and the top now leaves its macros and lanes to the tree builder as sinks of the taps' trees (``hang_macros 0`` in ``flow/veena_crg/clock.tcl``, commit 7938882).

The second run built the tree in five minutes and then stopped in hold repair::

    [INFO RSZ-0046] Found 3252 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7828 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The flow now reports that stop and goes on. The third run then failed to legalize the hold buffers (``DPL-0036``, with the list of unplaced ``hold*`` cells cut off at 1,000 ``DPL-0035`` lines). Where they stood was not examined. Its database before repair is kept as ``build/veena_crg/cts_tree.odb``, and the figures below come from it.

Clock before repair
~~~~~~~~~~~~~~~~~~~

``reports/cts_clock_before_repair.txt``::

    slow: 6772 registers, insertion min 390.3 mean 434.0 max 540.6, skew 150.4
    fast: 6772 registers, insertion min 223.0 mean 253.5 max 317.7, skew 94.6
    u_lane0/clk    crg_lane    301.4    403.6    102.2    171.4    223.7     52.3
    g_bank[4].u_bank.u_meta_ram.u_macro/clk   fakeram_256x64   379.0   447.9   68.9   223.7   272.4   48.8

The register arrivals by region (``reports/cts_tree_arrivals.txt``, slow corner, ps):

==============  =====  =========  ========  ==========  ===========
Region          Gated  Registers  Mean      Ungated     Ungated
                                            registers   mean
==============  =====  =========  ========  ==========  ===========
bank_0 to 2     yes    1,536      446-466   1,054       410-419
bank_3, bank_4  yes    1,024      474-499   674         436-451
finalize        yes    752        463.0     440         424.2
fold            yes    313        557.9     433         440.5
ring, residue   no                          534         415-420
==============  =====  =========  ========  ==========  ===========

The arrivals along the trunk show where the time goes::

    tree: clk_port_buffer    at (109.8, 77.5) A 111.8 Y 165.8 fanout 8
    tree: clk_trunk1_buffer  at (178.0, 45.6) A 203.4 Y 244.9 fanout 5
    tree: clk_trunk2_buffer  at (278.0, 45.6) A 284.2 Y 323.7 fanout 4
    tree: clk_tap4_buffer    at (117.7, 93.0) A 292.4 Y 320.9 fanout 3
    tree: clk_tap10_buffer   at (286.9, 30.8) A 356.4 Y 377.2 fanout 3

Diagnosis
~~~~~~~~~

- The port buffer stands east of the lane column, 110 um from the clock pin, because the gap between lanes 1 and 2 holds no rows. The port's own driver takes 112 ps to reach it.
- The port buffer's net has eight loads, the first repeater and every tap near the root among them, spread over about 200 um. The buffer drives the whole net's wire, so even a tap 23 um away sees its input 126 ps after the buffer's output. The taps then reach their registers 75 to 100 ps later, so the ungated registers arrive at 400 to 450 ps against the plan's 290 ps.
- The clock gates are sinks of the taps' trees, so their registers arrive one gate and one tree later: 30 to 50 ps in the banks and finalize, and 117 ps behind the fold's single beat-register gate with 313 flops.
- The lanes and banks take whatever the tree builder gives them, and the lanes' clock pins land 60 to 103 ps after their plan.

The skew of 150 ps and the late lanes make thousands of hold misses at the ports and at the lane boundary, which no amount of hold buffering repairs in place.

One variant was tried on the same placement, from a copy of the clock tree script that stops after this report: a trunk with a repeater every 50 um and at most three loads a net. It built 8 repeaters in place of 2 and raised the registers to 487.0 ps mean (max 592.2, skew 147.0), so the spread of the root net is not the main cost, and the variant was not kept. The stages themselves are: 166 ps to the port buffer's output, about 40 ps a repeater, 21 to 29 ps a tap and 75 to 100 ps in each tap's tree.

What the next pass needs
~~~~~~~~~~~~~~~~~~~~~~~~

- A buffer at the clock pin, where the lane gap is given rows for it, or a trunk wire on M7 from the pin, so that the tree starts within a few tens of ps of the port.
- Fewer stages between the port buffer and the registers: taps driven straight from a trunk wire on M7 with a wide rule, and the taps' own trees kept to two levels.
- The clock gates hung on the tree ahead of the ungated registers, as in the lane, and the fold's beat gate split so that no gate drives 313 flops alone.
- Macro and lane pins hung on the tree with a method whose cost does not grow with the design, for example from the tree nets' own arrivals and a table of delay cells measured once.

Not done: no top database was routed, so no figure of the top rests on routed wires, and the hold buffers' legality was not pursued further.

Second pass
-----------

The second pass changed the floorplan and the clock tree script together, from the first pass's list, and was run on a new placement of the same RTL (``make place`` and ``make cts``, eight threads). The placement met the period at the slow corner (+1.6 ps, ideal clocks, 51,033 cells).

Changes
~~~~~~~

- The gap between lanes 1 and 2 is two strap pitches (6.48 um) instead of one, so that nine rows lie in it beyond the lanes' 2 um row halo, and ``clk`` and ``rst_n`` are placed within those rows. The port buffer now stands at the pin. In the first run of this pass the pins were still spread over the whole gap, ``clk`` fell inside lane 2's halo, and the buffer was stepped past the lanes again, so the pins were moved.
- An entry buffer stands on the first rows straight in from the pin (x 109.7, east of bank 1's 256x64 macro), and the trunk starts there.
- Each tap's clock gates get a tap buffer of their own beside the registers' tap, and the two are balanced with the others once the trees are built. The fold's beat gate with 313 registers is split into seven gates by x.
- The root buffer that the tree builder puts below each gate is removed, as below each tap.
- The macros and lanes are hung in one batch: a driver at each clock pin joins the latest trunk net that leaves room for the plan, and delay cells chosen from a table measured once bring it to plan at both corners. The pins are planned again from the registers' mean in each of three rounds, because the new branches load the trunk and move that mean.
- Non-leaf clock nets route on M6 and M7 and are estimated on M6. Repair leaves alone the nets that run from a port straight into a lane, since no row lies between them.

Figures
~~~~~~~

``reports/cts_clock_before_repair.txt`` and ``cts_clock.txt`` of each run, slow corner (ps):

==========================================  =========  =========  =====  ==============  =============
Run                                         Mean       Max        Skew   Macro pins,     Setup WNS,
                                                                         worst error     hold WNS (FF)
==========================================  =========  =========  =====  ==============  =============
first pass, before repair                   434.0      540.6      150.4  102.9           not reached
second pass, one batch round, before        392.3      414.4      43.1   42.3            
second pass, one batch round, after repair  397.8      430.1      55.0   59.3            -91.1, -2.5
delay cells at the trunk buffers, before    389.4      459.9      125.0  191.2           not kept
three batch rounds, before repair           392.3      416.0      45.0   14.7            
three batch rounds, after repair            397.0      429.6      62.1   20.4            -78.1, -4.7
lanes on the track grid, before repair      390.8      417.5      81.4   19.1
lanes on the track grid, after repair       393.0      458.6      118.1  20.1            -91.4, -10.2
==========================================  =========  =========  =====  ==============  =============

With one round the pins were planned from the registers' mean before the batch, and the batch's own branches on the trunk then moved the registers 28 ps later, so every pin ended 30 to 42 ps early. Three rounds with the mean read again bring every pin within 14.7 ps before repair. Hold repair then added 3,304 buffers and legalized them, and the legalization moved lane 1's clock pin to 19.8 ps early.

The first routing of that database stopped in pin access::

    [ERROR DRT-0073] No access point for u_lane0/clk (crg_lane).
    [ERROR DRT-0073] No access point for u_lane1/clk (crg_lane).

The lane's abstract blocks M2 to M6 over the whole tile, so each pin is reached only from its outer end, along its own track, and a pin is one track wide. The lane's own tracks put its pins on the top's tracks only when the lane's origin lies on the M4 (48 nm) and M6 (64 nm) track grids. The tile is 35.64 um tall, 742.5 M4 pitches, so of two abutting lanes at most one can lie on them. The placement of 51059b0 had the same fault (pin access on it fails on u_lane0 and u_lane3), which no run had met because the top had never been routed. The lanes now start on the common 192 nm grid, 35.712 um apart and 42.24 um across the gap, and the top was placed again (-3.3 ps at placement, ideal clocks). On that placement the same tree script gave the last two rows of the table: the trees of bank 0 and finalize came out less even (bank 0's gated registers at 394.0 ps against its ungated at 371.0), and legalizing 2,940 hold buffers spread the registers to 118 ps.

Placing the balancing delay cells at the trunk buffer instead of at the tap, to take the long branches off the trunk nets, made a weak delay cell drive each long branch. The taps and macros came out up to 191 ps late and the variant was not kept.

The trunk of the kept run::

    clk_port_buffer    at (1.2, 77.8)     A  25.1  Y  58.2  fanout 1
    clk_entry_buffer   at (109.8, 77.8)   A  87.8  Y 141.5  fanout 18
    clk_trunk1_buffer  at (177.7, 45.6)   A 162.4  Y 212.5  fanout 15
    clk_trunk2_buffer  at (268.0, 55.4)   A 237.9  Y 280.5  fanout 6

Routing
~~~~~~~

The fourth tree's database went to ``make route`` (eight threads). Pin access passed, and global routing found overflow on its first pass::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: g_bank\[4\].u_bank.u_verdicts.g_row\[5\].row_clock

After the 50 congestion iterations the router went on dropping the double-spacing rule of the verdict rows' gated clock nets in banks 3 and 4, and 75 minutes in it was still in FastRoute's maze routing (seen with a debugger). The router then began a second round of congestion iterations, and the run was stopped after about 100 minutes (in that round's 21st iteration) as not converging, so neither the congestion map nor any routed figure exists. Where the overflow lies was not read; the rule drops point at the far banks, whose regions are the fullest after repair.

Open
~~~~

- The insertion delay is about 430 ps at the latest register against the 350 ps limit. The entry and first trunk buffers drive 18 and 15 long branches, one to each near tap and its delay chain, and take 54 and 50 ps, and the far taps' trees add 60 to 100 ps after the trunk. A trunk whose near taps branch off through a strong buffer each would remove most of the first cost.
- Setup misses by 78.1 ps at the slow corner after repair, from bank 4's post address registers to its verdict rows: the launching register sits on a three-level leaf of its tap (442 ps) and the capturing row on its gate's tree (373 ps).
- Hold at the fast corner misses by up to 4.7 ps on lane 3's ingress inputs, which repair leaves alone.

Trunk stages and gate taps
--------------------------

The tree of commit 990df08 came out at 399.2 ps mean and 435.9 ps max at the slow corner after repair, against the plan's 290 ps for the registers. Its arrivals, read stage by stage on ``cts_tree.odb``, showed four causes.

- The port buffer's net was typed as a signal net. It was estimated as one (30 ps to the entry buffer, against 14 ps on the clock's layer), and the wire improvement after repair, which holds only cells that drive clock nets, moved the port buffer from x 1.2 to 51.2 um. Insertion rose by about 15 ps during repair for that reason.
- The trunk buffers also served as fanout points. The entry buffer drove 12 branches (a 47 ps stage), the first repeater 10 (42 ps, seven of them macro branches) and the second 7 (35 ps).
- The tree builder put a level of buffers between each gate tap and its gates. The gated tap of bank 4 reached its registers at 394 ps while the near taps, without their delay cells, reached theirs at 232 to 266 ps, and every tap was delayed to the latest, with up to 157 ps of delay cells in front of one tap.
- Legalizing the stacked delay cells, whose delay grows behind a slow input edge (one HB4 measured 77 to 83 ps against 69.6 ps in the table), left taps up to 28 ps later than the tap they were balanced to.

The tree script now types the port net as a clock net, feeds the short branches at the entry through a buffer of their own, hangs the macros on a buffer at each trunk node, lets each gate tap drive its gates, and legalizes the tree before it balances the taps, then trims the delay cells of late taps and macro chains after legalization (commit ffb0521). The lane's clock-tree stage gives a byte-identical database with the new script.

Figures from the stage's own reports, on the placement of 990df08, run with three threads:

===========================================  ========================  ========================
Slow corner unless stated                    990df08                   ffb0521
===========================================  ========================  ========================
Insertion before repair, min / mean / max    362.5 / 384.9 / 416.0     300.6 / 332.8 / 353.9
Insertion after repair, min / mean / max     375.9 / 399.2 / 435.9     300.4 / 333.3 / 350.3
Skew after repair                            60.0                      49.9
Fast corner after repair, mean / skew        229.4 / 38.1              198.2 / 29.9
Largest macro or lane pin error              11.1                      8.1
Setup worst / total after repair             -3.2 / -3.2               -24.8 / -59.5
Fast hold worst / total after repair         -12.7 / -1,220            -2.4 / -6.3
Hold buffers                                 1,561                     967
===========================================  ========================  ========================

The entry buffer's stage fell from 47 to 36 ps and the repeaters' outputs came 32 and 26 ps earlier. The latest tap, bank 4's gated one, now reaches its registers at 335.4 ps mean. What remains above the plan is the trunk itself, about 12 ps of drift from the macros hung after the second balancing, and the spread inside single taps (the fold's tap runs from 300.6 to 353.9 ps, one leaf of 30 sinks across 83 um). The setup miss after repair is bank 4's 256x64 read into ``g_bank[4].u_bank.done_flags[1]_reg``, which was not looked into further. ICGx5 gates (setup -11.6 ps, but the worst gate slew on the scan enable pins rose from 322 to 380 ps) and hanging the macros on the port net (a far macro then hung on a 305 um wire) were tried and not kept. The flat insertion, with the lanes' own registers about 130 ps below their pins, was not measured on this tree.

Delayed taps beside the repeaters
---------------------------------

Every tap is balanced to the latest one, and on the placement of the synthesis without register merging (commit cf7aa2d's flow, four threads) that was bank 4's gate tap, ``clk_gate_tap11_buffer``. Read stage by stage on its ``cts.odb`` with the placement's wire estimate, the path to one of its registers is::

    clk_entry_buffer/Y         fanout  5   130.6 ps
    clk_trunk1_buffer/Y        fanout  5   200.8 ps
    clk_trunk2_buffer/Y        fanout 12   275.6 ps   42.4 fF
    clk_gate_tap11_buffer/Y    fanout 17   332.0 ps
    ...u_gate.u_cell/GCLK                  369.8 ps
    ...row_seen[0]_reg/CLK                 397.3 ps

The far repeater drove the two latest gate taps together with six taps that were balanced later through delay cells and the four far macros' branches. Those loads now hang on a buffer that stands beside each repeater and shares its input, so they lose no time, and the repeater keeps only the latest taps (commit e83fde7). A first version drove the new buffer from the repeater's output. Its taps came out 15 to 35 ps late, more than their delay cells could give back, and it was not kept.

Figures of the stage's own reports, slow corner, after repair unless stated. The first three runs are on the placement of the synthesis without register merging, before the RTL change of cf7aa2d, and the last is the kept script on the placement of cf7aa2d itself.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - before
     - buffer on the output
     - buffer beside (kept)
     - kept, cf7aa2d placement
   * - reference tap after balancing
     - 327.5
     - 317.4
     - 318.4
     - not read
   * - insertion min / mean / max
     - not read / 336.2 / 353.1
     - 316.2 / 331.1 / 364.7 (before repair)
     - 318.0 / 328.8 / 343.2
     - 316.1 / 327.8 / 343.5
   * - skew
     - 28.1
     - 48.5 (before repair)
     - 25.2
     - 27.3
   * - setup worst
     - +7.1
     - not read
     - +9.5
     - -1.1
   * - fast hold worst
     - +1.8
     - not read
     - -3.5
     - +0.1
   * - largest macro or lane pin error
     - 9.6
     - not read
     - 11.0
     - 8.8

The tree is now 6.5 ps under the limit after repair. The 218d73a routing added about 14 ps to the latest register through the extracted wires, so the routed figure is the one to judge by.
