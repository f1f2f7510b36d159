Top clock tree, first pass
==========================

The top's clock tree was built on the sixth placement (commit 51059b0) with the lane's routed abstract and views (``make top-backend``, eight threads). It is the first clock tree of the top, and it did not reach routing.

Runs
----

The first run hung each macro and lane on the built tree at its planned arrival, as the lane does for its context macro. Each step of that search is a timing query, and at the top each query takes seconds: after 50 minutes the log still showed the first two of its 14 macros, and a debugger on the process found it in the timer's slack search. The run was stopped, and the top now leaves its macros and lanes to the tree builder as sinks of the taps' trees (``hang_macros 0`` in ``flow/veena_crg/clock.tcl``, commit 7938882).

The second run built the tree in five minutes and then stopped in hold repair::

    [INFO RSZ-0046] Found 3252 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7828 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The flow now reports that stop and goes on. The third run then failed to legalize the hold buffers (``DPL-0036``, with the list of unplaced ``hold*`` cells cut off at 1,000 ``DPL-0035`` lines). Where they stood was not examined. Its database before repair is kept as ``build/veena_crg/cts_tree.odb``, and the figures below come from it.

Clock before repair
-------------------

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
---------

- The port buffer stands east of the lane column, 110 um from the clock pin, because the gap between lanes 1 and 2 holds no rows. The port's own driver takes 112 ps to reach it.
- The port buffer's net has eight loads, the first repeater and every tap near the root among them, spread over about 200 um. The buffer drives the whole net's wire, so even a tap 23 um away sees its input 126 ps after the buffer's output. The taps then reach their registers 75 to 100 ps later, so the ungated registers arrive at 400 to 450 ps against the plan's 290 ps.
- The clock gates are sinks of the taps' trees, so their registers arrive one gate and one tree later: 30 to 50 ps in the banks and finalize, and 117 ps behind the fold's single beat-register gate with 313 flops.
- The lanes and banks take whatever the tree builder gives them, and the lanes' clock pins land 60 to 103 ps after their plan.

The skew of 150 ps and the late lanes make thousands of hold misses at the ports and at the lane boundary, which no amount of hold buffering repairs in place.

One variant was tried on the same placement, from a copy of the clock tree script that stops after this report: a trunk with a repeater every 50 um and at most three loads a net. It built 8 repeaters in place of 2 and raised the registers to 487.0 ps mean (max 592.2, skew 147.0), so the spread of the root net is not the main cost, and the variant was not kept. The stages themselves are: 166 ps to the port buffer's output, about 40 ps a repeater, 21 to 29 ps a tap and 75 to 100 ps in each tap's tree.

What the next pass needs
------------------------

- A buffer at the clock pin, where the lane gap is given rows for it, or a trunk wire on M7 from the pin, so that the tree starts within a few tens of ps of the port.
- Fewer stages between the port buffer and the registers: taps driven straight from a trunk wire on M7 with a wide rule, and the taps' own trees kept to two levels.
- The clock gates hung on the tree ahead of the ungated registers, as in the lane, and the fold's beat gate split so that no gate drives 313 flops alone.
- Macro and lane pins hung on the tree with a method whose cost does not grow with the design, for example from the tree nets' own arrivals and a table of delay cells measured once.

Not done: no top database was routed, so no figure of the top rests on routed wires, and the hold buffers' legality was not pursued further.
