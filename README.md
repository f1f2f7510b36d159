# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after placement](doc/images/veena_crg_placed.png)

The design is **not signed off**. The RTL is frozen at commit 51059b0 (1,280 slots, lane 8,157 cells, top 43,639, block 76,263 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, section RTL freeze). The lane is signed off: its whole sign-off run gives SIGNOFF PASS with 28 checks passed (commit bdf9207, runs/lane-power-grid.rst). The top is routed for the first time (placement of 990df08, clock tree of ffb0521, detailed routing ended after five passes), with its GDS, and its first sign-off run gives SIGNOFF FAIL (runs/top-signoff.rst). Its drop, clocks, power, equivalence and gate-level simulation pass. Setup misses by 71.9 ps and the router left 1,203 violations, both in the far banks' verdict tables, whose placement the later commit 218d73a corrects. Its routing left 67 violations and met setup in the flow's extraction, but it has no GDS or sign-off run yet. What is open stands in `signoff/pending` with its figure or reason.

The picture is the top's placement as drawn by `flow/gds.py` from the routed run's placed database; `doc/images/veena_crg_routed.png` is the routed GDS, drawn the same way.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | `signoff run --only lock,design,bench,mutants,coverage` in `make ci` from a clean checkout | 4af21a0 |
| Completion latency | at most 18 cycles | 15 | same | 4af21a0 |
| Residue latency | at most 4 cycles | 4 | same | 4af21a0 |
| Mutants caught | bars of the limits | passes at the top with survivors 8, 11 and 20, and in the lane's whole run with survivors 20 and 102 | top: `make ci`; lane: whole sign-off run | 4af21a0; bdf9207 |
| Coverage of the top's bench | bars of the limits | passes, 760 of 760 lines and 227 of 227 branches | `make ci` | 4af21a0 |
| CI wall time | aim 20 minutes | 200 s, passing | `.ci/run` from a clean clone with an empty HOME | bf07681 |
| Block size | about 50,000 cells | 76,263 at synthesis (top 43,639 with the four lane instances, lane 8,157) at 1,280 slots | `make place LEVEL=veena_crg`, synth_units.txt | 51059b0 |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +22.1 ps | `signoff run signoff/crg_lane.toml` (whole run, SIGNOFF PASS) | bdf9207 (lane built at b01f03f with the grid change) |
| Lane hold at FF | slack at least 0 | +10.3 ps | same | same |
| Lane clock insertion / skew | 350 ps / 80 ps | 171.4 ps mean / 21.0 ps at SS | flow report of the routed lane | 75832ba, rebuilt the same at d10212c |
| Lane context macro clock pins | within 25 ps of plan | 15.8 ps at SS, 3.6 ps at FF | same | same |
| Lane static IR drop | 0.5% | 0.413% VDD, 0.394% VSS | lane's whole sign-off run | bdf9207 (lane built at b01f03f with the grid change) |
| Lane DRC | no class beyond a stock block's | passes, 18,137 markers in 20 stock classes only | same | same |
| Top setup at placement, SS | no worse than -50 ps | -15.6 ps (ideal clocks, estimate) | `make place LEVEL=veena_crg`, place_timing.txt | 218d73a |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 27 of 27 pass, chains at most 665 flops | `make check-floorplan LEVEL=veena_crg` | 4af21a0 |
| Top scan shift, four-state simulation | every chain shifts, no unknown control output | 16 chains on the routed netlist, pass; four-state pass | `scripts/scan_shift.sh`, `scripts/four_state.sh` | ffb0521 (routed top) |
| Top clock insertion / skew at SS | 350 ps / 80 ps | 356.9 ps max, 329.5 ps mean / 57.8 ps, measured flat on the routed top over 9,968 registers (FF: 221.9 / 37.7 ps) | `make clock-report` | ffb0521 (routed top) |
| Top macro and lane clock pins | within 25 ps of plan | 14.0 ps at SS, 10.7 ps at FF, 18 pins | same | same |
| Top global routing | no overflow | 0 overflow, 489,338 um; setup -15.1 ps at SS and hold -2.0 ps at FF after repair (estimate) | `make route LEVEL=veena_crg` | 218d73a |
| Top setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | -71.9 ps, 132 endpoints (far banks' verdict posts) | `signoff run signoff/veena_crg.toml` (whole run, SIGNOFF FAIL) | ffb0521 (routed top) |
| Top hold at FF | slack at least 0 | -1.8 ps, 3 endpoints (completion queue scan inputs); flat timing -2.6 ps on `rst_n` | same, and `make flat-timing` | same |
| Top detailed routing and DRC | no violation; no class beyond a stock block's | 1,203 router violations after five passes; 153 DRC markers in 9 classes on 103 of 512 windows | same | same |
| Top static IR drop | 2.5% | 1.16% VDD, 1.04% VSS | same | same |
| Top LVS | clean | 63 shorts, from the router's violations | same | same |
| Hold buffers and SLVT share (block) | under 10% / at most 25% | 2.57% (lane 4.23%, top 1.30%) / 0% | `make cell-budgets` on both routed levels | same |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots and its freeze, the testbench (ten runs, all passing), the mutants and coverage bars, the constraints by level and mode, the lane's layout from synthesis to GDS and views and its sign-off, the top's floorplan, placement, scan chains and their shift, its global routing, and a first routed top with its GDS, sign-off run and project scripts.

Open:
- The far banks' verdict tables. Global placement left their cells beside their strips and the row-by-row spread scrambled them, so their wires came out twice as long as in the west banks. On the routed top this gives the setup miss (-71.9 ps), the slew misses (238 pins), and 1,134 of the router's 1,203 violations with the DRC and LVS markers that follow from them. Commit 218d73a spreads such units in order, which in a global routing with half of M2 to M4 taken away cut the far strips' overflow from over 2,000 gcells each to 6 and 7 and brought setup after the tree to +6.6 ps. Its detailed routing left 67 violations after five passes and met setup at the slow corner (+3.4 ps, the flow's extraction), with hold at the fast corner 15.0 ps short and the tree's skew at 87.0 ps. The run was killed before its GDS and has no sign-off run (runs/top-routing.rst, seventh detailed routing).
- Detailed routing is ended after five passes at the top, so the top is not routed clean, and the timing ECO stage (`flow/eco.tcl`) is held for the top until it is.
- The top's clock insertion, 356.9 ps at the latest register against 350 ps (mean 329.5 ps), measured flat on the routed top. The trunk of ffb0521 brought the flow's estimate after the tree down from 435.9 ps.
- The top's rtl check finds 237 registers whose next states differ from the RTL, although equivalence with the synthesized netlist and gate-level simulation pass. Synthesis merged finalize's weight-table address registers into the tables' read ports and mapped them as 64 registers on the tables' outputs, which the check cannot pair with the RTL's. Registering the looked-up weights in the RTL, or synthesis with `-nordff`, would keep the registers as written. Neither has been tried.
- Hold at the fast corner misses by 1.8 ps in sign-off (the completion queue's scan inputs) and by 2.6 ps on `rst_n` in flat timing. The lanes' ingress inputs, which repair leaves alone, meet hold on the routed top.
- 1,134 ingress ports run straight into the lanes' pins, which the lanes buffer inside, and the top has no buffer of its own on them (sign-off's port_buffers).
- The top's database keeps the lane's placed abstract next to the routed one, which differ on the implant-layer obstructions (sign-off's macros check).
- The top has not been built on the lane's new grid (commit bdf9207), so the lane's drop seen from the top is not measured, and the top's levels check reads the older lane's run, which is OPEN on its drop.
- Mutant survivors without a test: top 8 (a queue entry's clock gate clock inverted), 11 and lane 20 (the lane's `match_recent` forwarding), 20 (the ring crossing's `pending`) and lane 102 (a lost reset of `write_framing_extra`). Each was read in the RTL and judged not observable with traffic that the interface allows: entry 6 is never written and read at one edge because the credit check keeps the queue below 16 with a write, the `match_recent` branch is only enabled in a cycle whose chunk stage is empty, `pending` needs a new ring request within three ring cycles of the last answer, and the register is cleared at the second reset edge of the eight that the interface requires. No mutated copy of these was simulated.
- The SRAM pin band in the top's grid was added against a routing fault whose cause turned out to be elsewhere, and no routing without it has been run.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top, `--only lock,design` on the lane, the lane through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on both levels. From a clean clone with an empty HOME it passed in 199 s at commit 68e90d5, in 277 s at 46936f1, in 264 s at 51a817b and in 200 s at bf07681. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=crg_lane` | the lane from synthesis to detailed placement |
| `make place-top` | the lane's abstract and timing views, then the top through placement |
| `make lane-backend` | the lane's clock tree, routing, GDS and routed views |
| `make eco LEVEL=...` | the timing ECO on a level's routed database (passed on unchanged where the level takes none) |
| `make four-state`, `make scan-shift` | the Icarus reset simulation and the scan shift through every chain |
| `make reports` | flat timing, the clock report and the cell budgets |
| `make signoff` | every level to GDS, `signoff run` on the lane and the top, then the project's own scripts; it takes hours and runs outside CI |
| `python3 model/crg_model.py --self-test` | the reference model's self-test |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and registers), doc/design_review.rst, doc/integration.rst. Runs: runs/index.rst.
