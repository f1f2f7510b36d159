# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after routing](doc/images/veena_crg_routed.png)

The design is **not signed off**. The RTL was frozen at commit 51059b0 and changed once since, at commit cf7aa2d, for the rtl sign-off check (1,280 slots, lane 8,157 cells, top 43,597, block 76,221 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, section RTL freeze). The lane is signed off: its whole sign-off run gives SIGNOFF PASS with 28 checks passed (commit bdf9207's lane, run again at 642b5c1). The top is routed clean, with its GDS and views (commit 642b5c1). Its sign-off run gives SIGNOFF FAIL with 22 checks passed, among them rtl, routing, lvs, macros, ir, clocks and gatesim (runs/top-signoff.rst, second routed top). What it still misses is setup by 12.0 ps on five endpoints behind `rs_bytes[0]`, hold by 0.6 ps on one macro input, 8 pins over the slew limit, and 66 DRC markers of one class inside lane 2. Its port_buffers finding is a limit of the check, for which `make port-buffers` stands in. What is open stands in `signoff/pending` with its figure or reason.

The picture is the routed top of commit 642b5c1, drawn by `flow/gds.py` from its final DEF (`build/veena_crg/reports/final.png`); `doc/images/veena_crg_placed.png` is an earlier placement, drawn the same way.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | `signoff run --only lock,design,bench,mutants,coverage` in `make ci` from a clean checkout | 4af21a0 |
| Completion latency | at most 18 cycles | 15 | same | 4af21a0 |
| Residue latency | at most 4 cycles | 4 | same | 4af21a0 |
| Mutants caught | bars of the limits | passes at the top with survivors 8, 11 and 20, and in the lane's whole run with survivors 20 and 102 | top: `make ci`; lane: whole sign-off run | 4af21a0; bdf9207 |
| Coverage of the top's bench | bars of the limits | passes, 760 of 760 lines and 227 of 227 branches | `make ci` | 4af21a0 |
| CI wall time | aim 20 minutes | 176 s, passing | `.ci/run` from a clean clone with an empty HOME | aba25a7 |
| Block size | about 50,000 cells | 76,221 at synthesis (top 43,597 with the four lane instances, lane 8,157) at 1,280 slots | `make place LEVEL=veena_crg`, synth_units.txt | cf7aa2d |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +22.1 ps | `signoff run signoff/crg_lane.toml` (whole run, SIGNOFF PASS) | bdf9207 (lane built at b01f03f with the grid change) |
| Lane hold at FF | slack at least 0 | +10.3 ps | same | same |
| Lane clock insertion / skew | 350 ps / 80 ps | 171.4 ps mean / 21.0 ps at SS | flow report of the routed lane | 75832ba, rebuilt the same at d10212c |
| Lane context macro clock pins | within 25 ps of plan | 15.8 ps at SS, 3.6 ps at FF | same | same |
| Lane static IR drop | 0.5% | 0.413% VDD, 0.394% VSS | lane's whole sign-off run | bdf9207 (lane built at b01f03f with the grid change) |
| Lane DRC | no class beyond a stock block's | passes, 18,137 markers in 20 stock classes only | same | same |
| Top setup at placement, SS | no worse than -50 ps | -8.9 ps (ideal clocks, estimate) | `make place LEVEL=veena_crg`, place_timing.txt | cf7aa2d |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 27 of 27 pass, chains at most 665 flops | `make check-floorplan LEVEL=veena_crg` | 4af21a0 |
| Top scan shift, four-state simulation | every chain shifts, no unknown control output | 16 chains on the routed netlist, pass; four-state pass | `scripts/scan_shift.sh`, `scripts/four_state.sh` | 642b5c1 (routed top) |
| Top clock insertion / skew at SS | 350 ps / 80 ps | 337.8 ps max, 319.2 ps mean / 37.1 ps, measured flat on the routed top over 9,968 registers (FF: 209.8 / 30.3 ps), pass | `make clock-report` | 642b5c1 (routed top) |
| Top macro and lane clock pins | within 25 ps of plan | 17.1 ps at SS, 6.4 ps at FF, 18 pins, pass | same | same |
| Top global routing | no overflow | 0 overflow, 487,671 um; setup +1.1 ps at SS and hold -0.5 ps at FF after repair (estimate) | `make route LEVEL=veena_crg` | 642b5c1 |
| Top setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | -12.0 ps, 5 endpoints (`rs_bytes[0]` into the beat enables); flat timing -10.8 ps | `signoff run signoff/veena_crg.toml` (whole run, SIGNOFF FAIL), `make flat-timing` | 642b5c1 (routed top) |
| Top hold at FF | slack at least 0 | -0.6 ps, 1 endpoint (bank 0's 256x34 data input), the same in flat timing | same | same |
| Top detailed routing and DRC | no violation; no class beyond a stock block's | 0 router violations; 66 DRC markers of M4.W.3 inside lane 2, on 103 of 512 windows | same | same |
| Top static IR drop | 2.5% | 1.57% VDD, 0.89% VSS | same | same |
| Top LVS | clean | pass (0 shorts, 0 opens) | same | same |
| Hold buffers and SLVT share (block) | under 10% / at most 25% | 2.54% (lane 4.24%, top 1.24%) / 0% | `make cell-budgets` on both routed levels | same |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots and its freeze, the testbench (ten runs, all passing), the mutants and coverage bars, the constraints by level and mode, the lane's layout from synthesis to GDS and views and its sign-off, the top's floorplan, placement, scan chains and their shift, its clock tree within the insertion, skew and macro pin limits, its clean routing with GDS and views, and its rtl, equivalence, LVS, drop and clock checks.

Open:
- Setup at the slow corner misses by 12.0 ps (flat timing 10.8 ps) on five paths from `rs_bytes[0]`, whose port net reaches its input buffer with a 235 ps slew, through the reduced input's byte-enable decode into `beat_enable`.
- Hold at the fast corner misses by 0.6 ps on one input of bank 0's 256x34 macro, and 8 pins are over the 320 ps slew limit (worst 364.8 ps).
- The top's timing ECO (`flow/eco.tcl`) is off. Its legalization now lifts the regions, but its detailed routing stopped on a pin without an access point (`DRT-1231`) on a net that it had not changed, and a retry rerouted far more than its own nets (runs/top-routing.rst, ninth detailed routing).
- 66 DRC markers of M4.W.3 lie inside lane 2 at its context macro's pins, which the lane's own run takes as a black box.
- Sign-off's port_buffers check takes a lane's pin as logic, so the 1,134 ingress ports that run straight into the lanes count as unbuffered, although each lane buffers every input at its own pin. `make port-buffers` (`scripts/port_buffers.tcl`) stands in and passes on both routed levels.
- Mutant survivors without a test: top 8 (a queue entry's clock gate clock inverted), 11 and lane 20 (the lane's `match_recent` forwarding), 20 (the ring crossing's `pending`) and lane 102 (a lost reset of `write_framing_extra`). Each was read in the RTL and judged not observable with traffic that the interface allows: entry 6 is never written and read at one edge because the credit check keeps the queue below 16 with a write, the `match_recent` branch is only enabled in a cycle whose chunk stage is empty, `pending` needs a new ring request within three ring cycles of the last answer, and the register is cleared at the second reset edge of the eight that the interface requires. No mutated copy of these was simulated.
- The SRAM pin band in the top's grid was added against a routing fault whose cause turned out to be elsewhere, and no routing without it has been run.
- The top's sign-off run was not repeated after its pending rows were brought up to date; the lane's run was, and the top's levels check then passes on its own.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top, `--only lock,design` on the lane, the lane through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on both levels. From a clean clone with an empty HOME it passed in 199 s at commit 68e90d5, in 277 s at 46936f1, in 264 s at 51a817b, in 200 s at bf07681 and in 176 s at aba25a7. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=crg_lane` | the lane from synthesis to detailed placement |
| `make place-top` | the lane's abstract and timing views, then the top through placement |
| `make lane-backend` | the lane's clock tree, routing, GDS and routed views |
| `make -f Makefile -f flow/backend.mk block-views LEVEL=veena_crg` | the top's abstract (blocked over the L, the notch free) and its SS, TT and FF timing models, after its GDS |
| `make eco LEVEL=...` | the timing ECO on a level's routed database (passed on unchanged where the level takes none) |
| `make four-state`, `make scan-shift` | the Icarus reset simulation and the scan shift through every chain |
| `make reports` | flat timing, the clock report, the cell budgets and the port buffer check |
| `make signoff` | every level to GDS, `signoff run` on the lane and the top, then the project's own scripts; it takes hours and runs outside CI |
| `python3 model/crg_model.py --self-test` | the reference model's self-test |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and registers), doc/design_review.rst, doc/integration.rst. Runs: runs/index.rst.
