# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after routing](doc/images/veena_crg_routed.png)

Release 1.0 is commit b9d9ee5, tagged `v1.0`. The design is **not signed off**. In a new clone with an empty build folder, `make signoff` built both levels from synthesis to GDS and gave the lane SIGNOFF PASS and the top SIGNOFF OPEN with one open item, a fault of the command: its port_buffers check takes a lane's pin as logic, and `make port-buffers` stands in. Setup passes at +2.3 ps and hold at +7.3 ps, the flat clock report measures 347.2 ps of insertion and 42.3 ps of skew with every macro and lane clock pin within 18.3 ps of its plan, drc, routing, LVS and drop pass, and every project script that `make signoff` runs passes. `make handoff` built the hand-off views from the same clone (runs/release-1.0.rst). The layout is that of the rebuild of both levels at commit 8ab4628 with the closure fixes of runs/top-rebuild.rst: the lane's supply pads redrawn and its early input budget matched to the top, the reduced stream's control pins moved to the middle of the notch's edge, the SRAM pin band removed, and an ECO that routes only the nets it changes. The RTL was frozen at commit 51059b0 and changed once since, at commit cf7aa2d, for the rtl sign-off check (1,280 slots, lane 8,157 cells, top 43,597, block 76,221 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, section RTL freeze).

The picture is the routed top of the rebuild at commit 8ab4628 (runs/top-rebuild.rst), the same layout as release 1.0, drawn by `make layout-images` from the final DEF with `flow/routed_image.py`. Standard cells are coloured by unit, and the four lane tiles, their context macros and the ten slot-store macros are outlined, each macro named by its shape. `doc/images/crg_lane_routed.png` is the lane of the same build, drawn the same way, and `doc/images/veena_crg_placed.png` is an earlier placement of the top, drawn by the placement stage.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | `signoff run --only lock,design,bench,mutants,coverage` in `make ci` from a clean checkout | 4af21a0 |
| Completion latency | at most 18 cycles | 15 | same | 4af21a0 |
| Residue latency | at most 4 cycles | 4 | same | 4af21a0 |
| Mutants caught | bars of the limits | top 27 of 30 and 20 of 20 (survivors 8, 11 and 20), lane 29 of 30 and 19 of 20 (survivors 20 and 102); a second draw (`--seed 7`) catches 30 of 30 and 20 of 20 at the top and 28 of 30 and 19 of 20 in the lane | `make signoff` of release 1.0; second draw: `signoff run --only mutants --seed 7` | b9d9ee5; d15f1d8 |
| Coverage of the top's bench | bars of the limits | passes, 760 of 760 lines and 227 of 227 branches | `make ci` | 4af21a0 |
| CI wall time | aim 20 minutes | 1,100 s, passing with the top's `routing/lane_m7` open | `.ci/run` from a clean clone with an empty HOME | afd891b |
| Block size | about 50,000 cells | 76,221 at synthesis (top 43,597 with the four lane instances, lane 8,157) at 1,280 slots | `make place LEVEL=veena_crg`, synth_units.txt | cf7aa2d |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +23.3 ps | `make signoff` of release 1.0 (lane SIGNOFF PASS; recorded on the same layout at 8ab4628) | b9d9ee5 |
| Lane hold at FF | slack at least 0 | +11.3 ps, with the ingress inputs held to the -20 ps early budget that the top presents | same | same |
| Lane clock insertion / skew | 350 ps / 80 ps | 183.0 ps max, 172.2 ps mean / 21.1 ps at SS | flow report of the routed lane in the release build (final_clock.txt) | b9d9ee5 |
| Lane context macro clock pins | within 25 ps of plan | 15.4 ps | same | same |
| Lane static IR drop | 0.5% | 0.414% | `make signoff` of release 1.0 | b9d9ee5 |
| Lane DRC | no class beyond a stock block's | passes, markers in stock classes only | same | same |
| Top setup at placement, SS | no worse than -50 ps | +2.8 ps (ideal clocks, estimate) | placement stage of the release build, place_timing.txt | b9d9ee5 |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 26 of 27 pass; fails routing/lane_m7 (the lane abstract blocks 9.61% of its M7, at most 5%); 16 chains | `make check-floorplan LEVEL=veena_crg` | b9d9ee5 |
| Scan shift, four-state simulation | every chain shifts, no unknown control output | 16 chains of the top and 2 of the lane on the routed netlists, pass; four-state pass | `make scan-shift`, `make four-state` | b9d9ee5 |
| Top clock insertion / skew at SS | 350 ps / 80 ps | 347.2 ps max, 324.9 ps mean / 42.3 ps, measured flat over 9,968 registers (FF: 213.7 / 32.7 ps) | `make clock-arrivals` (doc/clock_arrivals.rst) | b9d9ee5 |
| Top macro and lane clock pins | within 25 ps of plan | 18.3 ps at SS, 5.7 ps at FF, 22 pins, passes | same | same |
| Top global routing | no overflow | 0 overflow, 483,625 um, without the SRAM pin band; setup +8.3 ps and hold +5.3 ps after repair (estimate) | route stage of the release build, global_route_repair_timing.txt | b9d9ee5 |
| Top setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +2.3 ps (bank 2's 256x64 macro into its 256x34 macro, an estimate on the generated macro views); flat timing +2.3 ps | `make signoff` of release 1.0 (top SIGNOFF OPEN on the port_buffers tool row; recorded on the same layout at 8ab4628), with its flat timing | b9d9ee5 |
| Top hold at FF | slack at least 0 | +7.3 ps; flat timing +7.3 ps | same | same |
| Top detailed routing and DRC | no violation; no class beyond a stock block's | 0 router violations, routing check passes; drc passes on 51 draws of the same layout, which together reached 350 of the 384 windows over the L (runs/top-drc-windows.rst) | same | same |
| Top static IR drop | 2.5% | 1.30% VDD, 0.66% VSS | same | same |
| Top LVS | clean | pass (0 shorts, 0 opens) | same | same |
| Hold buffers and SLVT share (block) | under 10% / at most 25% | 3.66% (lane 6.14%, top 1.74%) / none | `make clock-arrivals` | b9d9ee5 |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots and its freeze, the testbench (ten runs, all passing), the mutants and coverage bars, the constraints by level and mode, both levels' layouts from synthesis to GDS and views, the lane's sign-off, and at the top setup, hold, slews, clock insertion, skew, macro clock pins, drc, LVS and drop within their limits in sign-off and the project's scripts (runs/top-rebuild.rst). The top's drc no longer finds the lane's supply pads (runs/lane-supply-pads.rst), and the ECO routes only the nets that it changes, after the cause of the router's DRT-1231 stop was found (runs/top-eco-access.rst). The hand-off views are built by `make handoff`, the clock arrival report by `make clock-arrivals`, and `make check-views` holds the views to the layout. Release 1.0 was built at commit b9d9ee5 in a new clone with an empty build folder, through `make signoff`, `make handoff` and both levels' `--release` runs (runs/release-1.0.rst).

Open:
- Sign-off's port_buffers check takes a lane's pin as logic, so the 1,134 ingress ports that run straight into the lanes count as unbuffered, although each lane buffers every input at its own pin. `make port-buffers` (`scripts/port_buffers.tcl`) stands in and passes on both routed levels of release 1.0. This `tool:` row is the top's only open sign-off item, and the top's `--release` run fails on it alone.
- Each draw of the top's drc checks 103 of the die's 512 windows of 9.79 um. 51 draws of the release's layout all passed and together reached 350 of the 384 windows over the L (runs/top-drc-windows.rst). The other 34, 24 of them over the lane column, were not checked. The draws land there about twelve times less often than elsewhere, and only the top's own shapes over the lanes go unchecked, since the lane's own sign-off checks the whole lane cell.
- The top's setup margin is +2.3 ps, on a path between bank 2's two macros whose figure rests on the generated macro views. The ECO's repair had taken it to +7.0 ps before the new routes near it moved it back.
- `make check-floorplan LEVEL=veena_crg` fails `routing/lane_m7`: the lane's abstract blocks 9.61% of its M7, against the 5% that the check allows the lane's supply stacks. The blocked area is the supply stacks of the lane's denser grid, which came after the check last passed at 4af21a0: 26 full-height columns 0.146 um wide over the rail stacks under the lane's M9 straps (4.3% alone) and the stacks over its context macro's supply pins. The top routed over the lanes without a violation or overflow. The miss stands in `signoff/pending` as `check-floorplan/veena_crg/routing/lane_m7`.
- `make check-views` on release 1.0 fails 15 of its 61 items, all on the top's timing model: it is 5.6 to 8.1 ps optimistic on input setup under the budgets' driver, 46.5 ps on `scan_in[6]` at SS, and without the early clock-to-output (up to 33 ps earlier than the model); the abstract, layout and LVS items pass (doc/integration.rst, section on the timing model's limits). The models are written with ideal input slew. The miss stands in `signoff/pending` as `check-views/veena_crg/timing`.
- Top mutant survivor 8 inverts the clock at the clock gate of completion queue entry 6 (`u_queue.g_entry[6].u_gate.u_cell`, pin CLK). The draw names the pin's net by another of its names, a verdict row gate's `clk`, so it read earlier as a verdict row's gate. With the clock inverted, the entry loads on the falling edge, half a cycle early, with the same record. Only a read of entry 6 at the next rising edge could see the difference, and that needs the queue full (16 records) while a record is written. The `rs_ready` rule forbids this, because the queue's occupancy, the record being written, the segments in flight, the beat being taken and one more must fit in 16 entries before a beat is accepted. The mutant was worked through in the RTL and the gate's simulation model, and no simulation beyond the mutation check has shown it.
- Mutant survivors without a test: top 11 and lane 20 (the lane's `match_recent` forwarding), 20 (the ring crossing's `pending`) and lane 102 (a lost reset of `write_framing_extra`). Each of these was worked through in the RTL cycle by cycle and found not observable with traffic that the interface allows. The `match_recent` branch is only selected in cycles with no chunk in the stage, so its result reaches no port, counter or memory write. `pending` would need the core to hold its acknowledge for about 130 ns, and `write_framing_extra` keeps a stale 1 only after a reset of one cycle, while the interface requires eight. The sign-off runs of release 1.0 left survivors 8, 11 and 20 at the top and 20 and 102 in the lane. A second draw (`--seed 7`) left survivor 110 at the top, a lost reset of one verdict row, which the `core_reset` test now catches, and lane survivors 9, 17 and 106, which the same kind of reasoning finds not observable (runs/top-review-draws.rst).
- By the same reasoning, the lane's `match_recent` comparator and its forwarding branch are redundant logic, since forwarding from the write register is always done through `match_older`. They stay in the frozen RTL, and no simulation beyond the mutation check has shown it.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the lane. It places the lane and writes its abstract, then places the top globally with the lane as that abstract, and each placement stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. The top's global placement is legalized (`flow/ci_legalize.tcl`), both placed levels are held to the floorplan and scan targets (`scripts/check_floorplan.tcl`), and `signoff run --early` judges both placed databases. A floorplan item that fails leaves its step open rather than failed only while `signoff/pending` lists it as `check-floorplan/LEVEL/ITEM`, and CI prints it with its measured figure and its row. An item without a row, an item that could not run and a row whose item passes each fail CI. The top's `routing/lane_m7` is open in this way. From a clean clone with an empty HOME, with the default two steps at a time on four threads each, it passed with that item open in 1,100 s at commit afd891b, while the top's router ran beside it on four threads; the top's global placement took 551 s of that and its early run 131 s. One step at a time (`CI_JOBS=1`) it passed in 1,321 s at commit 44f8679. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=crg_lane` | the lane from synthesis to detailed placement |
| `make place-top` | the lane's abstract and timing views, then the top through placement |
| `make lane-backend` | the lane's clock tree, routing, GDS and routed views |
| `make block-views LEVEL=veena_crg` | the top's abstract (blocked over the L, the notch free) and its SS, TT and FF timing models, after its GDS |
| `make trim LEVEL=...` | the clock trim of the delay cells in front of the macro and lane clock pins, on a level's routed database |
| `make eco LEVEL=...` | the timing ECO after the trim, which routes again only the nets that it changed and those that touch a pin outside its access points, in two passes (the second only while hold misses; the lane's database is passed on unchanged) |
| `make late LEVEL=...` | the SLVT twin of the delay cell in front of any register over the 350 ps insertion limit, on the ECO's database, with no wire changed |
| `make four-state`, `make scan-shift` | the Icarus reset simulation and the scan shift through every chain |
| `make reports` | flat timing, the clock arrival report and the port buffer check |
| `make clock-arrivals` | every macro and lane clock pin against its plan at SS and FF, the registers' insertion and skew, and the hold buffer share, flat over both routed levels, in `build/flat/clock_arrivals.txt` (copied to doc/clock_arrivals.rst) |
| `make check-views` | the top's timing model against flat timing by port group, its abstract against the GDS and DEF, and the netlist and GDS against sign-off's LVS |
| `make layout-images` | pictures of both routed levels from their final DEFs, in `build/images/` |
| `make handoff` | the top's hand-off views in `build/handoff` (GDS, netlists, LEF, Liberty and SPEF at SS, TT and FF, SDC of each mode and corner, clock arrival report), checked against the layout and listed in `MANIFEST.txt` |
| `make signoff` | every level to GDS, `signoff run` on the lane and the top, then the project's own scripts; it takes hours and runs outside CI |
| `python3 model/crg_model.py --self-test` | the reference model's self-test |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and registers), doc/design_review.rst, doc/integration.rst, doc/clock_arrivals.rst. Runs: runs/index.rst.
