Top sign-off, first routed top
==============================

``signoff run signoff/veena_crg.toml -j 6`` was run on the first routed top: the placement of commit 990df08, the clock tree of commit ffb0521 and five detailed routing passes (commit 0d320f4), built with the lane of d10212c's flow, which is also the lane of the lane's sign-off run that the top's levels check reads (runs/top-routing.rst). The project's own scripts ran on the same database and on sign-off's parasitics. The figures below are from those runs. The lane's newer grid (commit bdf9207) and the spread of commit 218d73a are not in this database.

Sign-off checks
---------------

Every check that has something to judge on the routed top was run. Those that found nothing to fail, but still stood in the pending list from before the top was routed, are antenna, structure, placement, crossings, equiv, grid, parasitics, corners, power, ir, exceptions, clocks, constrained, sdc and gatesim, and their rows are now removed. Design, bench, coverage, size, lock, goals and mutants passed outright. The verdict is SIGNOFF FAIL, since those fifteen rows failed for being stale, and after them what fails is:

=============  ==============================================================================================
Check          Finding
=============  ==============================================================================================
slack          setup at SS in func -71.9 ps, 132 of 15,561 endpoints, -2.449 ns in all; hold at FF -1.8 ps in func and shift, 3 endpoints
electrical     238 pins over the 320 ps slew limit at SS (50 at TT and FF), the worst 470.7 ps in bank 4's verdict table; 1,134 input ports run into the lanes' pins with no buffer in the top
routing        the router's 1,203 violations, 1,134 of them in the far banks' strips
lvs            63 shorts, the router's own shorts among them (VDD to VSS to signal nets in bank 3's verdict table)
macros         the lane's LEF at the top differs from its routed views on the LVTN, LVTP, RVTN and RVTP obstructions
rtl            237 of 6,867 registers' next states differ from the RTL (``u_ring.u_crg_regs.count[1]`` first); 12 RTL registers and 128 netlist registers have no partner
drc            153 markers in 9 classes that stock blocks do not break, on 103 of the die's 512 windows: the router's spacing and shorts in the far banks, 84 of M4.W.3 at lane 2's context macro, whose pins the lane's own run takes as a black box, and 2 of M7.W.5 at (132.68, 1.10)
levels         the lane's sign-off run that the top reads is that of the lane it holds (d10212c's flow), which is OPEN on its drop
record         runs/signoff.csv has no row for the top yet
=============  ==============================================================================================

The worst setup paths all run from a far bank's post registers into its verdict rows::

    fail setup/func/SS: -0.071927 ns (at least 0), g_bank[3].u_bank.post_local[1]_reg/QN to g_bank[3].u_bank.u_verdicts.g_row[10].u_gate.u_cell/ENA; 132 of 15561 endpoints miss, by 2.449 ns in all
    fail hold/func/FF: -0.001813 ns (at least 0), u_queue.cp_crc[24]_reg/QN to u_queue.g_entry[10].entry[9]_reg/SI; 3 of 15561 endpoints miss, by 0.003377 ns in all

The drop is within the top's 2.5% share on both rails, fed at the M9 points of the top's power sources (``ir/VDD.log`` and ``ir/VSS.log``)::

    VDD  Worstcase IR drop: 8.10e-03 V  Percentage drop  : 1.16 %
    VSS  Worstcase IR drop: 7.26e-03 V  Percentage drop  : 1.04 %

The rtl check compares the final netlist with the RTL by proof and, where the proof is incomplete, over random cycles. The equiv check proves the final netlist equal to the synthesized one, and gatesim passes the testbench on both netlists, so the difference lies between the RTL and the synthesized netlist's registers. The unpaired registers are all in finalize. Synthesis merged the address registers of finalize's two weight tables (``seeded_length`` and ``low_segments``) into the tables' read ports and mapped them as 64 registers on the tables' outputs, which keep the generic names ``u_finalize.g*`` in ``synth.v``. Such a netlist can equal the RTL cycle for cycle at its ports without equalling it register for register. The check also reports registers outside finalize as differing, the ring's counters first, and how they depend on the unpaired ones was not traced. Registering the looked-up weights in the RTL, or synthesis with ``-nordff``, would keep the RTL's registers. Neither was tried. The macros difference is only on the implant layers, whose obstructions follow the lane's cells: the top's database still holds the lane's placed abstract next to the routed one that the clock-tree stage swaps in.

Project scripts
---------------

==================  =======  ======
Script              Verdict  Result
==================  =======  ======
flat timing         fail     func SS setup -71.9 ps (TNS -2,435.2 ps), hold +2.5 ps; shift SS setup +684.5 ps, hold +3.4 ps; func FF hold -2.6 ps (TNS -5.0 ps); shift FF hold -2.2 ps
clock report, SS    fail     9,968 registers at 299.1 min, 329.5 mean, 356.9 max; insertion 356.9 ps (limit 350), skew 57.8 ps; 18 macro clock pins within 14.0 ps
clock report, FF    pass     insertion 221.9 ps, skew 37.7 ps; macro clock pins within 10.7 ps
cell budgets        pass     hold buffers 2.57% of the block's cell area (lane 4.23%, top 1.30%), SLVT 0%
scan shift          pass     16 top chains (665 flops each at most) and the lane's 2, on the final netlists
four-state          pass     no control output unknown after reset (RTL)
==================  =======  ======

The flat hold misses at FF are ``rst_n`` into ``reset_pin_n_reg`` (-2.6 ps in func, -2.2 ps in shift), a path that sign-off times with the reset's own budget, and the completion queue's scan input seen above. The register ring's clock has 122 registers with 124.5 ps insertion at SS.

Second routed top
-----------------

``signoff run signoff/veena_crg.toml -j 6 --record`` was run on the database of commit 642b5c1 (runs/top-routing.rst, ninth detailed routing), with the lane of bdf9207's grid. It gives SIGNOFF FAIL with 22 checks passed: rtl, equiv, gatesim, ir, clocks, power, grid, placement, crossings, structure, corners, parasitics, sdc, constrained, exceptions, mutants, coverage, bench, design, size, lock and goals. Routing, lvs, macros and record failed only because their pending rows had nothing left under them, so those rows are removed. What fails:

=============  ==============================================================================================
Check          Finding
=============  ==============================================================================================
slack          setup at SS in func -12.0 ps, 5 of 15,561 endpoints, -28.5 ps in all; hold at FF -0.6 ps in func and shift, 1 endpoint
electrical     8 pins over the 320 ps slew limit at SS, the worst 364.8 ps; port_buffers as before (1,134 ingress ports into the lanes)
drc            66 markers of M4.W.3 inside lane 2 at its context macro's pins, and no other judged class on the 103 windows that the deck ran
levels         the lane's run that the top reads predates the RTL change of cf7aa2d, although that change touches only the top's files
=============  ==============================================================================================

The worst paths::

    fail setup/func/SS: -0.012013 ns (at least 0), rs_bytes[0] to u_reduced_input.beat_enable[24]_reg/D; 5 of 15561 endpoints miss, by 0.02854 ns in all
    fail hold/func/FF: -0.000612 ns (at least 0), g_bank[0].u_bank.merge_crc[3]_reg/QN to g_bank[0].u_bank.u_crc_ram.u_macro/wd_in[3]; 1 of 15561 endpoints miss, by 0.000612 ns in all

The setup path starts at ``rs_bytes[0]``, whose port net reaches its input buffer with a 235 ps slew and 116.6 ps of delay, and decodes the byte count into the beat's enables before the register. The sign-off run records the top's figures in runs/signoff.csv for the first time.

The port_buffers finding is a limit of the check. It takes the lane's pin as logic, while each lane buffers every input at its own pin and its own run passes port_buffers, so the row's reason starts with 'tool:'. ``make port-buffers`` stands in: on the routed lane 288 inputs drive one buffer each, and on the routed top 323 inputs drive one buffer each and 1,134 run into the lanes' pins only. It fails on the top's placed database, where ``clk`` and ``ring_clk`` still drive their flops directly.

The project's scripts on the same database:

- Cell budgets (``make cell-budgets``): hold buffers 2.54% of the block's cell area (lane 4.24%, top 1.24%), SLVT 0%, pass.
- Scan shift (``scripts/scan_shift.sh``) through the lane's two chains and the top's 16, on the routed netlists: pass. Four-state simulation (``scripts/four_state.sh``): pass.
- Flat timing (``make flat-timing``, both levels' routed netlists and sign-off parasitics): func setup -10.8 ps at SS (TNS -23.5 ps) on the same ``rs_bytes[0]`` paths, and hold -0.6 ps at FF in func and shift on the same macro input. Shift setup and every other figure pass.
- Clock report (``make clock-report``, flat over 9,968 registers): at SS insertion 337.8 ps (mean 319.2 ps) and skew 37.1 ps, at FF 209.8 ps and 30.3 ps, and the 18 macro clock pins within 17.1 ps of plan at SS and 6.4 ps at FF. It passes, for the first time on a routed top.
- Port buffers (``make port-buffers``): pass, as above.

The lane's whole run was repeated afterwards on the same lane (SIGNOFF PASS, 28 checks), and ``signoff run --only levels`` then passes at the top. The whole top run was not repeated after the pending rows were updated.
