# Veena-CRG

Veena-CRG regenerates the invariant CRC in one reduction slice of a collective switch. It verifies the CRC-32 (variant header fields masked to ones) of every packet on four 256-bit ingress lanes, sends mod-3 residues of the ingress data to the reduction unit, checks the residues of the reduced data that comes back, folds the reduced 64-byte segments of each output packet into a partial CRC in any order, and sends a completion record with the rebuilt CRC to the egress packetizer. It is built in ASAP7 at a 1.0 GHz core clock, as two levels: the ingress lane `crg_lane`, hardened once and placed four times, and the top `veena_crg` with 1,280 output slots in five banks of SRAM macros.

![veena_crg after placement](doc/images/veena_crg_placed.png)

The design is **not signed off**. The RTL is frozen at commit 51059b0 (1,280 slots, lane 8,157 cells, top 43,639, block 76,263 at synthesis; the L in a 313.20 x 156.60 um box, die 36,785 um2, core 35,775 um2; Veena-CRG specification, section RTL freeze). The lane is signed off: its whole sign-off run gives SIGNOFF PASS with 28 checks passed (commit bdf9207, runs/lane-power-grid.rst). The top is placed, its clock tree is built and it routes globally without overflow, but its detailed routing stopped three times on pins that lay off their layer's tracks: twice on the bank SRAMs' pins, then on the reduced stream's pins along the notch (runs/top-routing.rst). Both are on tracks from commit 3bd9019, whose detailed routing passed every pin and came down from 51,404 to 589 violations in ten iterations before it was ended. No routed top, top sign-off run, flat timing or routed clock report exists yet. What is open stands in `signoff/pending` with its figure or reason.

## Targets and results

Figures marked as estimates come from the flow's own reports on placed or globally routed wires, not from sign-off.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Segment interval (sustained workload) | at most 2.0 cycles | 2 | `signoff run --only lock,design,bench,mutants,coverage` in `make ci` from a clean checkout | 4af21a0 |
| Completion latency | at most 18 cycles | 15 | same | 4af21a0 |
| Residue latency | at most 4 cycles | 4 | same | 4af21a0 |
| Mutants caught | bars of the limits | passes at the top with survivors 8, 11 and 20, and in the lane's whole run with survivors 20 and 102 | top: `make ci`; lane: whole sign-off run | 4af21a0; bdf9207 |
| Coverage of the top's bench | bars of the limits | passes, 760 of 760 lines and 227 of 227 branches | `make ci` | 4af21a0 |
| CI wall time | aim 20 minutes | 199 s, passing | `.ci/run` from a clean clone with an empty HOME | 68e90d5 |
| Block size | about 50,000 cells | 76,263 at synthesis (top 43,639 with the four lane instances, lane 8,157) at 1,280 slots | `make place LEVEL=veena_crg`, synth_units.txt | 51059b0 |
| Lane setup at SS, 1.0 GHz, 5% OCV | slack at least 0 | +22.1 ps | `signoff run signoff/crg_lane.toml` (whole run, SIGNOFF PASS) | bdf9207 (lane built at b01f03f with the grid change) |
| Lane hold at FF | slack at least 0 | +10.3 ps | same | same |
| Lane clock insertion / skew | 350 ps / 80 ps | 171.4 ps mean / 21.0 ps at SS | flow report of the routed lane | 75832ba, rebuilt the same at d10212c |
| Lane context macro clock pins | within 25 ps of plan | 15.8 ps at SS, 3.6 ps at FF | same | same |
| Hold buffers (lane) | under 10% of cell area | 4.32% | scripts/cell_budgets.tcl on the routed lane | 405311d |
| SLVT share | at most 25% of cells | 0% at both levels | place_utilization.txt | 4af21a0 |
| Lane static IR drop | 0.5% | 0.413% VDD, 0.394% VSS | lane's whole sign-off run | bdf9207 (lane built at b01f03f with the grid change) |
| Lane DRC | no class beyond a stock block's | passes, 18,137 markers in 20 stock classes only | same | same |
| Top setup at placement, SS | no worse than -50 ps | +14.0 ps (ideal clocks, estimate) | `make place LEVEL=veena_crg`, place_timing.txt | 8515a62 |
| Top floorplan and scan targets | scripts/check_floorplan.tcl | 27 of 27 pass, chains at most 665 flops | `make check-floorplan LEVEL=veena_crg` | 4af21a0 |
| Top scan shift, four-state simulation | every chain shifts, no unknown control output | 16 chains, 10,090 flops, pass; four-state pass | `make scan-shift four-state` | 87d98de |
| Top clock insertion / skew at SS | 350 ps / 80 ps | 383.4 ps mean, 408.0 ps max / 48.2 ps after the tree's repair (estimate) | `make cts LEVEL=veena_crg`, cts_clock.txt | 8515a62 |
| Top macro and lane clock pins | within 25 ps of plan | 21.6 ps at SS and FF (estimate) | same | 8515a62 |
| Top global routing | no overflow | 0 overflow; setup -1.1 ps at SS and hold +2.3 ps at FF after repair (estimate) | `make route LEVEL=veena_crg` | 8515a62 |
| Top global routing, every pin on a track | no overflow | 0 overflow; setup -1.0 ps at SS and hold -2.3 ps at FF after repair (estimate) | same | 3bd9019 |
| Top detailed routing, DRC, LVS, sign-off timing, IR drop, flat timing, routed clock report | per the limits | not measured: detailed routing stopped on DRT-0255 at 8515a62; at 3bd9019 it passed every pin and had 589 violations left after ten iterations (most in the far banks and finalize) when it was ended | same | 8515a62, 3bd9019 |

## What is closed and what is open

Closed: the specification, interface and review table (doc/), the reference model and its self-test, the full RTL at 1,280 slots and its freeze, the testbench (ten runs, all passing), the mutants and coverage bars, the constraints by level and mode, the lane's layout from synthesis to GDS and views, the top's floorplan, placement, scan chains and their shift, and the top's global routing.

Open:
- The top's detailed routing. Two runs stopped 20 minutes in on 28 pins of the bank SRAMs (DRT-0255), which lay half an M4 pitch off the tracks. With the banks on the track grid, the third run passed them and stopped halfway on 19 of the reduced stream's pins along the notch, which lay off their tracks too. Every top pin is now on a track. Keeping the supply stacks 3 um off the SRAM pin edges, tried first, did not change the failure and stays in the grid untested on its own. With no routed top there is no GDS, views, top sign-off run, flat timing, routed clock report, cell budgets or drop of the top.
- The top's clock insertion, about 383 ps mean and 408 ps max against 350 ps. The latest registers are the far banks' gated verdict rows, behind three trunk stages of 40 to 50 ps, a branch buffer, a gate tap and the gate, and every other tap is delayed to meet them (runs/top-routing.rst).
- Hold at the fast corner on the lanes' ingress inputs, whose nets run from the west edge straight into the lanes and which repair leaves alone. It missed by 11.3 ps after global routing at 4af21a0, where the lanes' clock pins arrived up to 10.5 ps after plan, and passed (+2.3 ps) at 8515a62. Sign-off has not timed it.
- Mutant survivors without a test: top 8 (a queue entry's clock gate clock inverted), 11 and lane 20 (the lane's `match_recent` forwarding), 20 (the ring crossing's `pending`) and lane 102 (a lost reset of `write_framing_extra`). Each was read in the RTL and judged not observable with traffic that the interface allows: entry 6 is never written and read at one edge because the credit check keeps the queue below 16 with a write, the `match_recent` branch is only enabled in a cycle whose chunk stage is empty, `pending` needs a new ring request within three ring cycles of the last answer, and the register is cleared at the second reset edge of the eight that the interface requires. No mutated copy of these was simulated.
- The top has not been built on the lane's new grid (commit bdf9207), so the lane's drop seen from the top is not measured.

## Using the repository

You need the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 with the `klayout` module, and the OpenROAD flow's ASAP7 platform at `$FLOW_HOME/platforms/asap7`, whose files are read where they lie. `build/` holds every generated file and is not committed.

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on the top, `--only lock,design` on the lane, the lane through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan and scan check (`scripts/check_floorplan.tcl`), and `signoff run --early` on both levels. From a clean clone with an empty HOME it passed in 252 s at commit 4af21a0 and in 199 s at 68e90d5. The testbench keeps its procedures as static methods of a class, because Verilator compiles a class method once, where it inlined plain tasks into one C++ function of 266,065 lines that took 24 minutes to compile.

Other targets:

| Command | What it does |
|---|---|
| `make place LEVEL=crg_lane` | the lane from synthesis to detailed placement |
| `make place-top` | the lane's abstract and timing views, then the top through placement |
| `make lane-backend` | the lane's clock tree, routing, GDS and routed views |
| `make four-state`, `make scan-shift` | the Icarus reset simulation and the scan shift through every chain |
| `make reports` | flat timing, the clock report and the cell budgets |
| `make signoff` | every level to GDS, `signoff run` on the lane and the top, then the project's own scripts; it takes hours and runs outside CI |
| `python3 model/crg_model.py --self-test` | the reference model's self-test |

Documents: doc/specification.rst (the plan), doc/interface.rst (ports and registers), doc/design_review.rst, doc/integration.rst. Runs: runs/index.rst.
