# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after routing](doc/images/veena_crg_routed.png)

Release 1.0 (commit b9d9ee5, tagged `v1.0`) predates the mend of review finding SR-5. In it a lane abandons a packet without a verdict when a new start comes on its context or its second beat is lost, and drops without a verdict the chunks of a packet whose start it did not see, so a broken input packet can leave its slot's record good. Do not use it. The lanes now post a bad verdict for every such packet, on a second verdict port where a start beat also ends or cuts its own packet (Veena-CRG interface, sections Ingress lanes and Verdicts). The design with the mend was built from synthesis to GDS at both levels with the flow of commit f4892cd, and it is **not signed off** (runs/ingress-verdicts.rst). The lane signs off (SIGNOFF PASS). The top routes with no violation and passes DRC, LVS, static IR drop, equivalence, the gate-level benches and the mutants, and meets setup (+4.3 ps) and hold (+1.9 ps), but it misses the clock slew limit at TT on three clock pins (62.9 ps against 60 ps), so its sign-off ends SIGNOFF OPEN with that miss in `signoff/pending`, and the clock arrival report fails it on register insertion (395.0 ps against 350 ps) and skew (105.0 ps against 80 ps), with every macro and lane clock pin within 19.5 ps of its plan. The RTL was frozen at commit 51059b0 and changed since at commit cf7aa2d, for the rtl sign-off check, and at commit ba27fe4 for SR-5 (1,280 slots, lane 8,524 cells, top 47,843, block 81,935 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, sections RTL size and Outline).

The picture is the routed top of this build, drawn by `make layout-images` from its final DEF with `flow/routed_image.py`: the four lane tiles on the west edge, the west banks and ring beside them, and finalize, the far banks and the fold along the south of the notch. `doc/images/crg_lane_routed.png` is the routed lane of the same build, and `doc/images/veena_crg_placed.png` is the top's placement, drawn by the placement stage with each region outlined.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | the goals check of `signoff run signoff/veena_crg.toml --record` | f4892cd |
| Completion latency | at most 18 cycles | 15 | same | f4892cd |
| Residue latency | at most 4 cycles | 4 | same | f4892cd |
| Mutants caught | bars of the limits | top 28 of 30 and 20 of 20 (survivors 8 and 20); lane 29 of 30 and 18 of 20 (survivors 20, 104 and 105) | `signoff run NAME.toml --record` on both levels | 72f71dc |
| Coverage of the top's bench | bars of the limits | passes, 100% of lines and branches | `make ci` | bbbe5a8 |
| CI wall time | aim 20 minutes | 451 s with the default two steps, passing with the top's `routing/lane_m7` open | `.ci/run` from a clean clone with an empty HOME | 8cdf8f5 |
| Block size | about 50,000 cells | 81,935 at synthesis (top 47,843 with the four lane instances, lane 8,524) at 1,280 slots | `make top-backend`, synth_units.txt | 908a0bb |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +13.9 ps | `signoff run signoff/crg_lane.toml --record` (SIGNOFF PASS) | 908a0bb; 72f71dc (same layout) |
| Lane hold at FF | slack at least 0 | +9.1 ps, with the ingress inputs held to the -20 ps early budget that the top presents | same | 908a0bb; 72f71dc |
| Lane clock insertion / skew | 350 ps / 80 ps | 193.7 ps max, 184.1 ps mean / 28.3 ps at SS | flow report of the routed lane (final_clock.txt) | 908a0bb; 72f71dc |
| Lane context macro clock pins | within 25 ps of plan | 11.9 ps | same | 908a0bb; 72f71dc |
| Lane static IR drop | 0.5% | 0.460% | lane sign-off | 908a0bb; 72f71dc |
| Lane DRC and LVS | no class beyond a stock block's; clean | pass | same | 908a0bb; 72f71dc |
| Top setup at placement, SS | no worse than -50 ps | +19.7 ps, TNS 0 (ideal clocks, estimate) | placement stage, place_timing.txt | 199721d |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 26 of 27 pass on the placed database (west banks 65.9% to 66.8%); fails routing/lane_m7 (9.61%, at most 5%); 16 chains | `make check-floorplan LEVEL=veena_crg`; `make ci` | f4892cd |
| Top detailed routing | no violation | 0 after ten iterations in 38 minutes on 12 threads; both ECO passes' routing 0 | route stage's and ECO's logs | 199721d; f4892cd |
| Top setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +4.3 ps; flat timing +4.3 ps | `signoff run signoff/veena_crg.toml --record`; `make flat-timing` | f4892cd |
| Top hold at FF | slack at least 0 | +1.9 ps; flat timing +1.9 ps | same | f4892cd |
| Top clock insertion / skew at SS | 350 ps / 80 ps | **395.0 ps** max, 343.0 ps mean / **105.0 ps** (85.6 ps at FF), flat over both levels | `make clock-arrivals` | f4892cd |
| Top macro and lane clock pins | within 25 ps of plan | 19.5 ps (bank 3's 256x34 at FF) | same | f4892cd |
| Top clock pin slew at TT | at most 60 ps | **62.9 ps** on 3 of 7,126 pins (bank 2's verdict row 2 reset registers) | sign-off | f4892cd |
| Top static IR drop | 2.5% | 1.50% (VDD), 1.20% (VSS) | sign-off | f4892cd |
| Top DRC and LVS | no class beyond a stock block's; clean | pass (default draw of 103 of 512 windows) | sign-off | f4892cd |
| Hold buffer area | under 10% of cell area | 2.80% of the top's cells, 3.54% of the block's | `make clock-arrivals` (cell_budgets.txt) | f4892cd |
| SLVT share | at most 25% | 2 cells at the top (0.00%), none in the lane | same | f4892cd |
| Scan shift, four-state simulation | every chain shifts, no unknown control output | 2 chains of the routed lane and 16 of the routed top (10,726 flops) shift, pass; four-state passes on the RTL | `make scan-shift`; `make four-state` | f4892cd |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots with the ingress verdict mend, the testbench (eleven runs, all passing, whose `core_reset` run fails at the completion port or the lane counters when the lane's end check loses the reset of any of its valid bits: runs/lane-stray-verdicts.rst), the mutants and coverage bars, the constraints by level and mode, the lane's layout from synthesis to GDS and views and its sign-off (SIGNOFF PASS), the top's layout with the mend from synthesis to GDS with no routing violation, and CI with the top's global placement and floorplan check. Release 1.0 (runs/release-1.0.rst) met every target but the port_buffers `tool:` row, with the bug above.

Open:
- The top's clock tree misses the clock plan on the routed layout: register insertion 395.0 ps at SS against 350 ps, and skew 105.0 ps against 80 ps (85.6 ps at FF). The clock tree stage estimated 349.5 ps and 56.9 ps. The far leg's registers (banks 3 and 4, the fold and the reduced input) arrive 35 to 45 ps later than estimated, on the trunk's legs to the far taps, the clock gate taps' nets and the gates' outputs, which carry 17% to 33% more load once routed. Global routing of the clock tree's database puts the latest register at 357.4 ps with the default layer adjustment and at 367.7 ps with the top's, so the tree must be built for its routed legs. The late stage swapped the delay cells of two taps for their SLVT twins, and the latest register stayed at 395.0 ps. It stands in `signoff/pending` as `clock-arrivals/veena_crg/clk`.
- The clock pin slew at TT reaches 62.9 ps against 60 ps on the row reset registers of bank 2's verdict row 2 (3 of 7,126 pins). No stage after the clock tree repairs a leaf net's slew. The row is `veena_crg:clocks:slew/*/TT`.
- `make handoff` writes every view but the clock arrival report, and fails, because `make clock-arrivals` fails on the clock plan above.
- Sign-off's port_buffers check takes a lane's pin as logic, so it names the top's inputs that run straight into the lanes (1,134 on the routed top) as unbuffered, although each lane buffers every input at its own pin. `make port-buffers` (`scripts/port_buffers.tcl`) stands in: it judges every port that the check judges, outputs included, reads the check's finding from the level's sign-off report, and fails when the finding names any other port. It passed on both routed levels at commit d5581be, which reads the count of ports that the finding leaves unnamed, and it was shown to fail on a report with one extra port, on a database with an output's buffer removed, and on a report whose unnamed count did not add up. This `tool:` row stays in `signoff/pending`.
- A packet whose later chunks never arrive stays open in its lane, and its bad verdict is posted only when the next start on its context abandons it (Veena-CRG interface, section Ingress lanes). When that start comes after the packet's slot completes, the verdict lands on the slot's next use, so the integration assumption on the completing segment's distance from the deciding beat cannot cover it.
- `make check-floorplan LEVEL=veena_crg` fails `routing/lane_m7`: the lane's abstract blocks 9.61% of its M7, against the 5% that the check allows the lane's supply stacks: 26 full-height columns 0.146 um wide over the rail stacks under the lane's M9 straps (4.3% alone) and the stacks over its context macro's supply pins. CI shows it as open, and it stands in `signoff/pending` as `check-floorplan/veena_crg/routing/lane_m7`. On the placed database of the build at commit 72f71dc the check passes every other item, with the west banks at 65.9% to 66.8% within the 60% to 80% that it allows.
- `make check-views` on the routed top fails 18 of its 61 items, all on the top's timing model, which is written with ideal input slew: input setup up to 6.7 ps optimistic on the ingress and reduced inputs, 9.4 ps on `cp_ready`, 12.9 ps on the ring's inputs and 53.0 ps on `scan_in[6]`, ingress input hold 15.6 ps optimistic at SS, and no early clock-to-output, up to 32.2 ps. The abstract, layout and LVS items pass. The integration notes give these margins, and the row `check-views/veena_crg/timing` stays in `signoff/pending`.
- Sign-off's DRC ran its default draw of 103 of the die's 512 windows on the routed top and found nothing beyond a stock block's classes. No other draw has run on this layout.
- Top mutant survivor 8 inverts the clock at the clock gate of completion queue entry 6 (`u_queue.g_entry[6].u_gate.u_cell`, pin CLK). With the clock inverted, the entry loads on the falling edge, half a cycle early, with the same record. Only a read of entry 6 at the next rising edge could see the difference, and that needs the queue full (16 records) while a record is written, which the `rs_ready` rule forbids: the queue's occupancy, the record being written, the segments in flight, the beat being taken and one more must fit in 16 entries before a beat is accepted.
- Mutant survivors without a test: top 20 (the ring crossing's `pending`), lane 20 (the lane's `match_recent` forwarding), lane 104 (a lost reset of `write_framing_extra`) and lane 105 (`third_valid` held at 1 in the lane's `verdict_bad`). Each was worked through in the RTL cycle by cycle and found not observable with traffic that the interface allows. `pending` would need the core to hold its acknowledge for about 130 ns. The `match_recent` branch is only selected in cycles with no chunk in the stage, so its result reaches no port, counter or memory write. `write_framing_extra` keeps a stale 1 only after a reset of one cycle, while the interface requires eight. `vd_bad` with `third_valid` held at 1 changes only while `vd_valid` is low, and the top takes a lane's bad bit only with its valid bit (`post_bad` is used only through `post_valid`'s row decode). No simulation beyond the mutation check has shown any of them.
- By the same reasoning, the lane's `match_recent` comparator and its forwarding branch are redundant logic, since forwarding from the write register is always done through `match_older`.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top and `--only lock,design` on the lane. It places the lane and writes its abstract, then places the top globally with the lane as that abstract, and each placement stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. The top's global placement is legalized (`flow/ci_legalize.tcl`), both placed levels are held to the floorplan and scan targets (`scripts/check_floorplan.tcl`), and `signoff run --early` judges both placed databases. A floorplan item that fails leaves its step open rather than failed only while `signoff/pending` lists it as `check-floorplan/LEVEL/ITEM`, and CI prints it with its measured figure and its row. An item without a row, an item that could not run and a row whose item passes each fail CI. The top's `routing/lane_m7` is open in this way. From a clean clone with an empty HOME, with the default two steps at a time on four threads each, it passed with that item open in 676 s at commit 3221d65. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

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
