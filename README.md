# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after routing](doc/images/veena_crg_routed.png)

The design is **not signed off**. The RTL was frozen at commit 51059b0 and changed once since, at commit cf7aa2d, for the rtl sign-off check (1,280 slots, lane 8,157 cells, top 43,597, block 76,221 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, section RTL freeze). `make signoff` at commit 390df82, in a new clone with an empty build folder, builds both levels from synthesis to GDS in 4 hours 53 minutes, signs off the lane (SIGNOFF PASS, 27 checks) and gives the top SIGNOFF OPEN with 27 checks passed, and every script of the project passes on both levels (runs/make-signoff-empty.rst). Its layouts, netlists and figures are the same as those of the earlier run at 9af583b (runs/top-make-signoff.rst). Setup passes at +4.1 ps and hold at +1.7 ps, the flat clock report measures 339.3 ps of insertion and 60.2 ps of skew with every macro and lane clock pin within 18.5 ps of its plan, and routing, LVS and drop pass. What stays open at the top are two faults of the command, each with a stand-in: its drc check reads 66 M4.W.3 markers inside lane 2 (and the same pads in lane 0 in another draw of its windows), because it draws the top's own macro pins but not the lane's context macro pins, and its port_buffers check takes a lane's pin as logic. `signoff/pending` lists both with their reasons.

The picture is the routed top from `make signoff` at commit 390df82, whose layout is the same as that of the run at 9af583b (the ECO of commit 6c46ef7 and the late stage of 1b042f0). `make layout-images` draws it from the final DEF with `flow/routed_image.py`. Standard cells are coloured by unit, and the four lane tiles, their context macros and the ten slot-store macros are outlined, each macro named by its shape. `doc/images/crg_lane_routed.png` is the lane from the same run, drawn the same way, and `doc/images/veena_crg_placed.png` is an earlier placement of the top, drawn by the placement stage.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | `signoff run --only lock,design,bench,mutants,coverage` in `make ci` from a clean checkout | 4af21a0 |
| Completion latency | at most 18 cycles | 15 | same | 4af21a0 |
| Residue latency | at most 4 cycles | 4 | same | 4af21a0 |
| Mutants caught | bars of the limits | passes at the top with survivors 8, 11 and 20, and in the lane's whole run with survivors 20 and 102; a second draw (`--seed 7`) catches 30 of 30 and 20 of 20 at the top and 28 of 30 and 19 of 20 in the lane | top: `make ci`; lane: `make signoff`; second draw: `signoff run --only mutants --seed 7` | 7c52ba0; 390df82; d15f1d8 |
| Coverage of the top's bench | bars of the limits | passes, 760 of 760 lines and 227 of 227 branches | `make ci` | 4af21a0 |
| CI wall time | aim 20 minutes | 192 s, passing | `.ci/run` from a clean clone with an empty HOME | 777fd14 |
| Block size | about 50,000 cells | 76,221 at synthesis (top 43,597 with the four lane instances, lane 8,157) at 1,280 slots | `make place LEVEL=veena_crg`, synth_units.txt | cf7aa2d |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +28.0 ps | `signoff run signoff/crg_lane.toml` in `make signoff` (SIGNOFF PASS) | 390df82 |
| Lane hold at FF | slack at least 0 | +10.9 ps | same | same |
| Lane clock insertion / skew | 350 ps / 80 ps | 182.5 ps max, 171.8 ps mean / 21.8 ps at SS | flow report of the routed lane (route_clock.txt) | a6fd5cf |
| Lane context macro clock pins | within 25 ps of plan | 15.6 ps | same | same |
| Lane static IR drop | 0.5% | 0.413% | `signoff run signoff/crg_lane.toml` in `make signoff` (SIGNOFF PASS) | 390df82 |
| Lane DRC | no class beyond a stock block's | passes, markers in stock classes only | same | same |
| Top setup at placement, SS | no worse than -50 ps | -27.0 ps (ideal clocks, estimate; +5.1 ps after the clock tree's repair) | `make place LEVEL=veena_crg`, place_timing.txt | 973475f |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 27 of 27 pass, chains at most 665 flops | `make check-floorplan LEVEL=veena_crg` | 4af21a0 |
| Scan shift, four-state simulation | every chain shifts, no unknown control output | 16 chains of the top and 2 of the lane on the routed netlists, pass; four-state pass | `make scan-shift`, `make four-state` in `make signoff` | 390df82 |
| Top clock insertion / skew at SS | 350 ps / 80 ps | 339.3 ps max, 315.6 ps mean / 60.2 ps, measured flat over 9,968 registers (FF: 204.9 / 34.3 ps) | `make clock-report` in `make signoff` | 390df82 |
| Top macro and lane clock pins | within 25 ps of plan | 18.5 ps at SS, 13.2 ps at FF, 18 pins, passes | same | same |
| Top global routing | no overflow | 0 overflow, 487,655 um; setup -6.5 ps at SS and hold -1.5 ps at FF after repair (estimate) | `make route LEVEL=veena_crg` in `make signoff` | 390df82 |
| Top setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +4.1 ps; flat timing +5.3 ps | `signoff run signoff/veena_crg.toml` in `make signoff` (SIGNOFF OPEN), `make flat-timing` | 390df82 |
| Top hold at FF | slack at least 0 | +1.7 ps; flat timing +1.8 ps | same | same |
| Top detailed routing and DRC | no violation; no class beyond a stock block's | 0 router violations, routing check passes; 66 DRC markers of M4.W.3 inside lane 2, on 103 of 512 windows, where the check leaves out the lane's context macro pins (tool row); four more draws of about 180 windows together found the same pads in lane 0 and nothing else | same | same |
| Top static IR drop | 2.5% | 1.39% | same | same |
| Top LVS | clean | pass (0 shorts, 0 opens) | same | same |
| Hold buffers and SLVT share (block) | under 10% / at most 25% | 2.70% (lane 4.20%, top 1.56%) / one cell | `make cell-budgets` in `make signoff` | same |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots and its freeze, the testbench (ten runs, all passing), the mutants and coverage bars, the constraints by level and mode, the lane's layout from synthesis to GDS and views and its sign-off, and the top's floorplan, placement, scan chains, clock tree, routing, timing ECO and GDS, with setup, hold, slews, clock insertion, skew, macro clock pins, LVS and drop within their limits in `make signoff`.

Open:
- 66 DRC markers of M4.W.3 lie inside lane 2. They are the M4 pads of the lane's supply stacks on its context macro's 96 nm supply pins, which the top's check does not draw, while it draws the pins of the top's own macros. The lane's own run draws them and passes drc, and stands in. Four more draws of the check's windows (`--seed 1` to `4`, about 180 of the 512 windows together) found the same pads in lane 0 and no other rule broken. The windows that no draw reached were not checked.
- Sign-off's port_buffers check takes a lane's pin as logic, so the 1,134 ingress ports that run straight into the lanes count as unbuffered, although each lane buffers every input at its own pin. `make port-buffers` (`scripts/port_buffers.tcl`) stands in and passes on both routed levels.
- The top's detailed router stops with `DRT-1231` (a pin without an access point) when it runs again on a routed database, also on pins that the ECO did not touch. The cause was not found. The ECO therefore takes the wires off every signal net and routes the whole block again, which takes about 80 minutes a pass, and it routes the clock nets again too, so the register arrivals move by a few ps each time. The late stage (`flow/clock_late.tcl`) takes back what that costs the latest registers.
- The ECO's first pass closes with a report that times the input ports from the reference register of the route stage's clock arrivals, because the port budgets take it when the constraints are read, before the reroute moves the arrivals. Its -4.1 ps of hold at FF was therefore 4.0 ps pessimistic. The second pass, which reads the constraints after the new parasitics, ran for a real miss of 0.1 ps (runs/top-review-draws.rst). Reading the constraints again before the first pass's report changes only that report, and waits for the next change to the ECO.
- The top's margins are small: setup +4.1 ps at SS and hold +1.7 ps at FF in sign-off.
- Mutant survivors without a test: top 8 (a queue entry's clock gate clock inverted), 11 and lane 20 (the lane's `match_recent` forwarding), 20 (the ring crossing's `pending`) and lane 102 (a lost reset of `write_framing_extra`). Each was worked through in the RTL cycle by cycle and found not observable with traffic that the interface allows. Entry 6 would have to be read at the edge that writes it, which needs 16 waiting records and a write, and the credit rule never allows that. The `match_recent` branch is only selected in cycles with no chunk in the stage, so its result reaches no port, counter or memory write. `pending` would need the core to hold its acknowledge for about 130 ns, and `write_framing_extra` keeps a stale 1 only after a reset of one cycle, while the interface requires eight. The mutation check was run again on both levels on the current synthesized netlists, with the same survivors. A second draw (`--seed 7`) left survivor 110 at the top, a lost reset of one verdict row, which the `core_reset` test now catches, and lane survivors 9, 17 and 106, which the same kind of reasoning finds not observable (runs/top-review-draws.rst).
- By the same reasoning, the lane's `match_recent` comparator and its forwarding branch are redundant logic, since forwarding from the write register is always done through `match_older`. They stay in the frozen RTL, and no simulation beyond the mutation check has shown it.
- The SRAM pin band in the top's grid was added against a routing fault whose cause turned out to be elsewhere, and no routing without it has been run.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top, `--only lock,design` on the lane, the lane through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on both levels. From a clean clone with an empty HOME it passed in 199 s at commit 68e90d5, in 277 s at 46936f1, in 264 s at 51a817b, in 200 s at bf07681, in 176 s at aba25a7, in 243 s at 248a4a6, in 279 s at 7d2e888, in 253 s at 11a044e, in 211 s at 8e5bada, in 229 s at f73c095, in 265 s at 7c52ba0 and in 192 s at 777fd14. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=crg_lane` | the lane from synthesis to detailed placement |
| `make place-top` | the lane's abstract and timing views, then the top through placement |
| `make lane-backend` | the lane's clock tree, routing, GDS and routed views |
| `make block-views LEVEL=veena_crg` | the top's abstract (blocked over the L, the notch free) and its SS, TT and FF timing models, after its GDS |
| `make trim LEVEL=...` | the clock trim of the delay cells in front of the macro and lane clock pins, on a level's routed database |
| `make eco LEVEL=...` | the timing ECO after the trim, which routes again only the nets that it changed and those that touch a pin outside its access points, in two passes (the second only while hold misses; the lane's database is passed on unchanged) |
| `make late LEVEL=...` | the SLVT twin of the delay cell in front of any register later than 340 ps, on the ECO's database, with no wire changed |
| `make four-state`, `make scan-shift` | the Icarus reset simulation and the scan shift through every chain |
| `make reports` | flat timing, the clock arrival report and the port buffer check |
| `make clock-arrivals` | every macro and lane clock pin against its plan at SS and FF, the registers' insertion and skew, and the hold buffer share, flat over both routed levels, in `build/flat/clock_arrivals.txt` (copied to doc/clock_arrivals.rst) |
| `make check-views` | the top's timing model against flat timing by port group, its abstract against the GDS and DEF, and the netlist and GDS against sign-off's LVS |
| `make layout-images` | pictures of both routed levels from their final DEFs, in `build/images/` |
| `make handoff` | the top's hand-off views in `build/handoff` (GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode and corner, clock arrival report), checked against the layout and listed in `MANIFEST.txt` |
| `make signoff` | every level to GDS, `signoff run` on the lane and the top, then the project's own scripts; it takes hours and runs outside CI |
| `python3 model/crg_model.py --self-test` | the reference model's self-test |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and registers), doc/design_review.rst, doc/integration.rst, doc/clock_arrivals.rst. Runs: runs/index.rst.
