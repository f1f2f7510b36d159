# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after routing](doc/images/veena_crg_routed.png)

The design is **not signed off**. The RTL was frozen at commit 51059b0 and changed once since, at commit cf7aa2d, for the rtl sign-off check (1,280 slots, lane 8,157 cells, top 43,597, block 76,221 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, section RTL freeze). The lane is signed off: its whole sign-off run gives SIGNOFF PASS with 28 checks passed (commit a6fd5cf, with its port buffers at their pins). The top is routed clean (the flow of a6fd5cf up to routing), and its clock trim and timing ECO of commit 27dff98 ran on that database, followed by its final stage and GDS. Its sign-off run gives SIGNOFF OPEN, with everything that fails in the pending list. 27 checks pass, among them rtl, routing, lvs, macros, ir, clocks and gatesim, and setup passes at +1.6 ps (runs/top-clock-trim.rst). What it still misses is hold by 3.0 ps on one scan path at the fast corner, the clock insertion limit (365.2 ps against 350 ps), and 66 DRC markers of one class inside lane 2, which the check draws without the lane's context macro pins. Every macro clock pin is within its plan on it. A `make signoff` from a new clone at commit 653782c, with the far trunk kept off the banks (commit 3804716), signed off the lane again (SIGNOFF PASS) and routed the top to no violation, where the flat clock report measures 349.8 ps of insertion and 73.3 ps of skew. Its timing ECO then stopped in the router on DRT-1231, so that build has no top result from make (runs/top-far-trunk.rst). Its port_buffers finding is a limit of the check, for which `make port-buffers` stands in. What is open stands in `signoff/pending` with its figure or reason.

The picture is the routed top of commit 3804716 after the clock trim of 653782c and the trial ECO that routes the whole block again (runs/top-far-trunk.rst), drawn by `flow/gds.py` from its final DEF (`build/veena_crg/reports/final.png`); `doc/images/veena_crg_placed.png` is an earlier placement, drawn the same way.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | `signoff run --only lock,design,bench,mutants,coverage` in `make ci` from a clean checkout | 4af21a0 |
| Completion latency | at most 18 cycles | 15 | same | 4af21a0 |
| Residue latency | at most 4 cycles | 4 | same | 4af21a0 |
| Mutants caught | bars of the limits | passes at the top with survivors 8, 11 and 20, and in the lane's whole run with survivors 20 and 102 | top: `make ci`; lane: whole sign-off run | 4af21a0; bdf9207 |
| Coverage of the top's bench | bars of the limits | passes, 760 of 760 lines and 227 of 227 branches | `make ci` | 4af21a0 |
| CI wall time | aim 20 minutes | 201 s, passing | `.ci/run` from a clean clone with an empty HOME | d8f014d |
| Block size | about 50,000 cells | 76,221 at synthesis (top 43,597 with the four lane instances, lane 8,157) at 1,280 slots | `make place LEVEL=veena_crg`, synth_units.txt | cf7aa2d |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +28.0 ps | `signoff run signoff/crg_lane.toml` (whole run, SIGNOFF PASS) | a6fd5cf |
| Lane hold at FF | slack at least 0 | +10.9 ps | same | same |
| Lane clock insertion / skew | 350 ps / 80 ps | 182.5 ps max, 171.8 ps mean / 21.8 ps at SS | flow report of the routed lane (route_clock.txt) | a6fd5cf |
| Lane context macro clock pins | within 25 ps of plan | 15.6 ps | same | same |
| Lane static IR drop | 0.5% | 0.413% VDD, 0.394% VSS | lane's whole sign-off run | a6fd5cf |
| Lane DRC | no class beyond a stock block's | passes, 18,038 markers in stock classes only | same | same |
| Top setup at placement, SS | no worse than -50 ps | -27.0 ps (ideal clocks, estimate; +5.1 ps after the clock tree's repair) | `make place LEVEL=veena_crg`, place_timing.txt | 973475f |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 27 of 27 pass, chains at most 665 flops | `make check-floorplan LEVEL=veena_crg` | 4af21a0 |
| Top scan shift, four-state simulation | every chain shifts, no unknown control output | 16 chains on the routed netlist, pass; four-state pass | `scripts/scan_shift.sh`, `scripts/four_state.sh` | a6fd5cf (routed top after ECO) |
| Top clock insertion / skew at SS | 350 ps / 80 ps | 365.2 ps max, 339.0 ps mean / 53.4 ps, measured flat over 9,968 registers (FF: 237.3 / 53.6 ps), **insertion misses** | `make clock-report` | 27dff98 (routed top of a6fd5cf after trim and ECO) |
| Top macro and lane clock pins | within 25 ps of plan | 21.9 ps at SS (lane 1's context macro), 22.7 ps at FF, 18 pins, passes | same | same |
| Top clock insertion / skew at SS, new tree | 350 ps / 80 ps | 349.8 ps max, 316.1 ps mean / 73.3 ps, flat; two 256x34 pins 28.8 and 25.1 ps early at SS without the clock trim, **pins miss** | `make clock-report` on the routed top without trim or ECO | 3804716 |
| Top global routing | no overflow | 0 overflow, 489,150 um; setup -5.2 ps at SS and hold -5.7 ps at FF after repair (estimate) | `make route LEVEL=veena_crg` | a6fd5cf |
| Top setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +1.6 ps; flat timing +1.6 ps | `signoff run signoff/veena_crg.toml` (whole run, SIGNOFF OPEN), `make flat-timing` | 27dff98 (routed top of a6fd5cf after trim and ECO) |
| Top hold at FF | slack at least 0 | -3.0 ps, 1 endpoint (a scan path into the reduced input's beat register), the same in flat timing; -9.6 ps on 8 endpoints before the ECO | same | same |
| Top detailed routing and DRC | no violation; no class beyond a stock block's | 0 router violations, routing check passes; 66 DRC markers of M4.W.3 inside lane 2, on 103 of 512 windows, where the check leaves out the lane's context macro pins | same | same |
| Top static IR drop | 2.5% | 1.16% VDD, 1.08% VSS | same | same |
| Top LVS | clean | pass (0 shorts, 0 opens) | same | same |
| Hold buffers and SLVT share (block) | under 10% / at most 25% | 3.09% (lane 4.20%, top 2.25%) / 0% | `make cell-budgets` on both routed levels | same |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots and its freeze, the testbench (ten runs, all passing), the mutants and coverage bars, the constraints by level and mode, the lane's layout from synthesis to GDS and views and its sign-off, the top's floorplan, placement, scan chains and their shift, its setup and slews, its clean routing with GDS and views, and its rtl, equivalence, LVS, drop and clock checks.

Open:
- Hold at the fast corner misses by 3.0 ps on one scan path (`sweep_address[2]_reg` into the reduced input's beat register). Both passes of the timing ECO (`flow/eco.tcl`) counted it repaired before routing, and neither left a buffer on it. The cause was not found.
- The clock insertion is 365.2 ps at SS against 350 ps on the best routed top. The far trunk's leg ran across the far banks, and global routing led it round them on M4 and M2 (runs/top-clock-trim.rst). Commit 3804716 keeps the trunk's legs off the macros, and its routed tree meets the insertion and skew limits (349.8 ps and 73.3 ps, flat), with bank 0's verdict rows now the latest registers, 0.2 ps inside the limit. Its two 256x34 pins that the routing left early are moved by the clock trim of commit 653782c only in its prediction, because the ECO that routes the trim stops (next item).
- The top's detailed router stops with `DRT-1231` (a pin without an access point) when it runs again on a routed database: on that of 642b5c1 even with nothing changed, and in the first ECO pass on the routed top of 3804716, on a register that the ECO neither moved nor changed. It repeats with the previous trim, with `pin_access` run again, and with `-min_access_points 2` (on another pin). On the database of a6fd5cf the ECO routed without it. The cause was not found. A trial outside make that routes the whole block again after the ECO's repair finished with no violation, and the flow's own report on it meets every clock and timing target (setup +0.8 ps, hold +1.1 ps, insertion 345.6 ps, skew 67.9 ps, macro pins within 15.2 ps). Its sign-off run outside make gives SIGNOFF FAIL with 25 checks passed: hold passes, setup misses by 0.5 ps on two rs_bytes inputs, and three slews of the `test_mode` tree are over the limit, beside the drc and record rows. The flow's ECO now routes that way with the trial's commands, and has not been run under make (runs/top-routing.rst, runs/top-far-trunk.rst).
- 66 DRC markers of M4.W.3 lie inside lane 2. They are the M4 pads of the lane's supply stacks on its context macro's 96 nm supply pins, which the top's check does not draw, while it draws the pins of the top's own macros. The lane's own run draws them and passes drc, and stands in.
- Sign-off's port_buffers check takes a lane's pin as logic, so the 1,134 ingress ports that run straight into the lanes count as unbuffered, although each lane buffers every input at its own pin. `make port-buffers` (`scripts/port_buffers.tcl`) stands in and passes on both routed levels.
- Mutant survivors without a test: top 8 (a queue entry's clock gate clock inverted), 11 and lane 20 (the lane's `match_recent` forwarding), 20 (the ring crossing's `pending`) and lane 102 (a lost reset of `write_framing_extra`). Each was worked through in the RTL cycle by cycle and found not observable with traffic that the interface allows. Entry 6 would have to be read at the edge that writes it, which needs 16 waiting records and a write, and the credit rule never allows that. The `match_recent` branch is only selected in cycles with no chunk in the stage, so its result reaches no port, counter or memory write. `pending` would need the core to hold its acknowledge for about 130 ns, and `write_framing_extra` keeps a stale 1 only after a reset of one cycle, while the interface requires eight. The mutation check was run again on both levels on the current synthesized netlists, with the same survivors.
- By the same reasoning, the lane's `match_recent` comparator and its forwarding branch are redundant logic, since forwarding from the write register is always done through `match_older`. They stay in the frozen RTL, and no simulation beyond the mutation check has shown it.
- `make signoff` ran from a new clone at commit 653782c (the lane's stages and the top's placement taken unchanged from the same build folder, where make had built them from a clean checkout). The lane signed off again, and the top stopped in its ECO, so the sign-off run and scripts that followed read no top result. The routed top without its ECO went through the final stage and sign-off outside make: SIGNOFF FAIL with 25 checks passed, setup -7.1 ps, hold -3.8 ps and three slews of the `test_mode` tree over the limit, which the ECO would repair or does not cover. The best top result is therefore still the tenth routing's, whose trim and ECO ran outside make.
- The SRAM pin band in the top's grid was added against a routing fault whose cause turned out to be elsewhere, and no routing without it has been run.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top, `--only lock,design` on the lane, the lane through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on both levels. From a clean clone with an empty HOME it passed in 199 s at commit 68e90d5, in 277 s at 46936f1, in 264 s at 51a817b, in 200 s at bf07681, in 176 s at aba25a7, in 243 s at 248a4a6, in 279 s at 7d2e888 and in 253 s at 11a044e. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=crg_lane` | the lane from synthesis to detailed placement |
| `make place-top` | the lane's abstract and timing views, then the top through placement |
| `make lane-backend` | the lane's clock tree, routing, GDS and routed views |
| `make block-views LEVEL=veena_crg` | the top's abstract (blocked over the L, the notch free) and its SS, TT and FF timing models, after its GDS |
| `make trim LEVEL=...` | the clock trim of the delay cells in front of the macro and lane clock pins, on a level's routed database |
| `make eco LEVEL=...` | the timing ECO after the trim, in two passes (both passed on unchanged where the level takes none) |
| `make four-state`, `make scan-shift` | the Icarus reset simulation and the scan shift through every chain |
| `make reports` | flat timing, the clock report, the cell budgets and the port buffer check |
| `make signoff` | every level to GDS, `signoff run` on the lane and the top, then the project's own scripts; it takes hours and runs outside CI |
| `python3 model/crg_model.py --self-test` | the reference model's self-test |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and registers), doc/design_review.rst, doc/integration.rst. Runs: runs/index.rst.
