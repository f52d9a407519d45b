# laiwu-gemv

laiwu-gemv is a codebook-lookup GEMV engine with sparse outlier correction for an LLM decode accelerator. Weights arrive as 8-bit indices into a 256-entry codebook of four-element INT8 centroids. For every 64-column chunk the engine builds a table of all 4,096 subvector-centroid dot products (INT16, saturated), and twelve lookup lanes then fetch each row's 16 entries from eight table banks through an allocator and crossbar, merging requests for the same word. An outlier unit adds INT16 residual times activation for sparse triples, and row sums accumulate across chunks in saturating INT32. The block is hardened flat in ASAP7 at 1.2 GHz (833 ps) with ten SRAM macros.

![Routed layout of run P13, M2 to M7](doc/figures/layout.png)

The routed block of run P13 (372.06 x 86.40 um), signal layers only: M2 blue, M3 red, M4 green, M5 yellow, M6 violet, M7 cyan. The SRAM macros are the dark blocks, crossed by the M5 supply stripes of their grids and by wires that pass over them: the codebook store in the west, the eight table banks in a row in the middle with the crossbar's wiring above them, and the accumulator at the east end. Drawn from the ECO's GDS by `scripts/gds_picture.py`.

**Status: signed off on run P13 (commit 3b07934), with every target and every clock aim of the project met.** Run P13 ([runs/P13_full.rst](runs/P13_full.rst)) is one uninterrupted `make signoff` from a clean clone of commit 3b07934, with the locked limits beside it and `make handoff` inside it. `signoff run` on its database gave `SIGNOFF PASS laiwu_gemv: 30 passed; not applicable: frozen, antenna, rebuilt, levels` with no pending sign-off item, the target exited with status 0 with every project check passing, and signoff/pending is empty. Commits after 3b07934 change documents and the sign-off record only. The outline was set at RTL freeze (commit 05f17ef) at the starting utilization of 46% (core 369.900 x 84.240 um, die 372.060 x 86.400 um, 32,146.0 um2) and is unchanged.

Since release 1.1 (run P11, commit 3e96302, [doc/release_1_1.rst](doc/release_1_1.rst); release 1.0 is [doc/release.rst](doc/release.rst)) the RTL has changed in one place. The outlier unit now keeps dropping the rest of a list after a range triple when the job has already ended, and across the next START, as the interface document's Outlier stream rules 1 and 2 require (commit a1b2eea). Before, that rest was taken as the next job's list, and every later job got the list of the job before it. The bench run `+test=outlier_tail` checks the case and fails on the old RTL, and the fault patch `tests/faults/o1_outlier_tail.patch` puts the old behaviour back. The new netlist gives a new layout with the same floorplan and flow. Its first run, P12 ([runs/P12_full.rst](runs/P12_full.rst)), failed sign-off on one setup path (-4.6 ps at SS), because the ECO's hold phase 1 had slowed a launch flop that also drives the crossbar's request logic. The ECO now runs its setup step and hold phase 0 once more after phase 1 (commit 3b07934), and P13 is that flow from a clean clone.

Still open, though no target depends on them (runs/P13_full.rst, What went unchecked): sign-off's DRC runs on 69 of the die's 342 windows per draw; no ECO step judges port margins, and the thinnest, input hold at FF of `index_tdata[58]`, is +2.0 ps; the thinnest hold inside the block, +0.6 ps at FF on the scan link into `u_bank[2].u_bank.write_data[2]`, has no cell between its flops, so only a route ECO could widen it; the port-register spread is balanced at SS only, and reported at TT and FF; power at SS and FF and the bump currents are estimates on the typical SRAM view.

Release 1.0 (commit 529710c, tag v1.0, run P6) had the clock tree that the builder makes from its own clusters. Since P9 the tree is that of run T1 ([runs/T1_clock_tree.rst](runs/T1_clock_tree.rst)), in which every clock-gate clone drives its registers directly and the builder's trunk delay buffers are removed, which took the mean insertion at TT from 249.9 to about 200 ps. Run P7 ([runs/P7_full.rst](runs/P7_full.rst)) first routed that tree and missed hold at `scan_in[6]`, which the flow now prevents with 20 ps more hold margin at each chain's first register. Since P9 ([runs/P9_full.rst](runs/P9_full.rst)) the ECO stage balances the `clk` port registers on the routed database by swapping clock buffers from LVT to SLVT, which moves no wire (20 buffers in P13, spread 23.1 ps at SS). P10 ([runs/P10_full.rst](runs/P10_full.rst)) added the M9 `VSS` strap at x = 354.58 um that the grid had lacked since run P5 and runs the ECO's threshold swaps one corner a session. P11 ([runs/P11_release.rst](runs/P11_release.rst)) added the strap count and the power at SS, TT and FF to `make signoff`.

## Targets and measured results

Measured figures come from run P13 ([runs/P13_full.rst](runs/P13_full.rst)), on the ECO's database of commit 3b07934. Timing is sign-off's own (extracted parasitics, 5% OCV, both modes, SS, TT and FF). Figures that involve the SRAMs rest on their typical-only Liberty with a 10% derate, so they are estimates.

| target (specification) | limit | measured (P13) | state |
|---|---|---|---|
| Function, bit-exact against the model | testbench passes | 12 of 12 runs on RTL; all 12 on the synthesized and the routed netlist from four starts each (`gatesim`) | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; the 3 survivors are proved unobservable outside their units (`make mutant-proofs`, run again on the mended RTL) | met |
| Coverage | 90% lines and branches | 100% of lines and branches | met |
| Review fixes each caught by the bench | every patch in tests/faults/ | 14 of 14 | met |
| Chunk cycles, 1,024 x 64, random indices, 1% outliers | 600 + 44,800/12 = 4,333 | 3,312 on RTL and on the routed netlist (`scripts/routed_run.sh`) | met |
| Lookup latency, first-time grants | 5 cycles | 4 cycles at worst over the 12 bench runs (`make latency`) | met |
| Lanes | 12 to 18 | 12 | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | 0 ps | +4.0 ps (`u_xbar.entry_valid[0]` to `u_xbar.grant_count[2]`), after the ECO's threshold swaps | met |
| Hold at SS, TT and FF, 8 ps uncertainty | 0 ps | +0.6 ps at FF (the scan link into `u_bank[2].u_bank.write_data[2]`), +16.9 at SS, +9.7 at TT | met |
| Port budgets (index 330, act and outlier 415, result 375, register 2,750 ps) | met | all met; the thinnest are `index_tdata[58]` hold, +2.0 ps at FF, and `result_tready` setup, +25.2 ps at SS | met |
| Port-register offset from the mean (sign-off) | 41.65 ps | 12.2 ps at SS, 14.7 at TT, 16.1 at FF | met |
| Clock-pin slew at TT | 60 ps | 51.1 ps | met |
| Data slew and capacitance | Liberty limits | worst 267.8 ps against 320 ps at SS | met |
| Clock aims: insertion at the registers, port-register spread, slew at every tree pin | about 200 ps at TT, 30 ps, 60 ps at TT | 200.4 ps mean at TT (270.6 at SS), spread 23.1 ps at SS, 22.7 at TT, 23.0 at FF, slew 53.4 ps | met |
| SLVT share | at most 28% of cells | 13.2% (9,389 of 71,278) | met |
| Starting utilization | 46% | 45.99% | met |
| Static IR drop per rail | at most 3% | VDD 2.13%, VSS 2.08%, bumps every 50 um with 16 um pads, an M9 strap of each rail every 5 um | met |
| Supply straps on M8 and M9 (Layers and power grid) | the specification's pattern, none missing | 74 of 74 on M9 for each rail, 52 of 52 `VDD` and 51 of 51 `VSS` on M8 (`make strap-check`, which fails on P9's database) | met |
| Power, sustained workload, `func` | reported | 95.43 mW at TT (sign-off); 92.6 / 96.1 / 103.6 mW at SS / TT / FF and at most 147.0 mA per rail, 9.19 mA per `VDD` bump and 10.50 mA per `VSS` bump, at SS (`make power-corners`, estimates on the typical SRAM view) | recorded |
| DRC, LVS, antenna | clean | router 0 violations; sign-off DRC and LVS pass; ASAP7 has no antenna rules | met |
| Scan shift through every chain | all chains | 8 of 8 chains shift a flush and a random pattern with a capture between, on the routed netlist, and the scan_en protocol holds (`scripts/scan_shift.sh`) | met |
| Hand-off views | built and read back | GDS, LEF, Liberty SS/TT/FF, netlists, SPEF, SDC; Liberty within 1 ps of the block's port timing | met |
| Crossbar worst setup slack and congestion in its region | recorded per run | +4.0 ps; peak routing use 83.2% on M4, between banks 2 and 3 (x = 211 to 216 um) | recorded |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | the self-checking top-level testbench, the lookup latency monitor, the scan shift and four-state reset benches, and models of the clock gate and R-flavour scan flops |
| model/ | the bit-exact reference model (Python) and the Murphi models of the lookup protocol |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | ORFS configuration and the floorplan, pin, macro, power-grid, clock-tree and ECO hooks |
| scripts/ | scan swap, stitch and reorder by clock leaf, the flow gate, the floorplan check, the project's own sign-off scripts (scan shift, routed workload, lookup latency, clock, Vt and utilization, crossbar figures, four-state, supply straps, power at three corners), the hand-off views and their read-back, the mutant proofs, the area by unit, the IR feed points and the layout pictures |
| signoff/ | sign-off configuration (`laiwu_gemv.toml`) and the locked limits |
| doc/ | specification, interface, design review table, integration notes, release notes |
| runs/ | the runs table and a record of each run that decided something |
| tests/ | generated test cases (tests/cases/) and deliberate-fault patches (tests/faults/) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and the ASAP7 kit under `$PDK_ROOT` and `/opt/orfs/flow/platforms/asap7`. The Murphi models need the Debian package rumur, which `make model` installs.

## Commands

The test command, which CI runs (`.ci/run` installs what it uses and calls it):

    make ci

It runs `signoff run signoff/laiwu_gemv.toml --only lock,design,bench,mutants,coverage`, the reference model's unit tests, the four-state reset check (`scripts/fourstate.sh`), the lookup latency check on every bench run with its failing case (`make latency`, `make latency-case`), and beside them the flow from synthesis through global and detailed placement with its gate (unmatched constraints, unconstrained endpoints, illegal placement, open supplies, in both modes); then the floorplan and scan check and its failing case, and `signoff run --early` on the placed database. It takes about 18 minutes on this machine.

`make signoff` rebuilds everything from a clean checkout: the flow to a routed GDS (`make place floorcheck`, `make flow-final`), the ECO stage (`make flow-eco`: threshold-voltage swaps on the routed database against extracted parasitics, which change no wire, first the clock balance of the `clk` port registers at SS in a session of its own and then setup, hold and slew swaps, one corner a session, with the setup step and the first hold phase repeated after the second, then the final report and GDS as the flow variant eco), then, side by side, `signoff run signoff/laiwu_gemv.toml` with every check (`make signoff-run`) and the project's own checks: `make design-checks` (clock insertion, port-register spread and clock slew at every tree pin in both modes at SS, TT and FF, SLVT share and utilization), `make scan-shift` (a flush and a random pattern through all eight chains of the final netlist, with a capture between them and the scan_en protocol asserted) and `make scan-shift-cases` (its failing cases), `make routed-run` (the sustained workload on the final netlist against the chunk bound), `make strap-check` (the M8 and M9 supply straps of each rail against the specification's pattern) and `make strap-check-cases` (four edited databases it must refuse), `make fourstate`, `make xbar-report` (the crossbar's worst setup slack and peak congestion for the run record) and `make handoff-power` (`make handoff`, then `make power-corners`: the sustained workload simulated on the final netlist and its power read at SS, TT and FF with the hand-off SPEF, with the supply current per bump, and `make power-corners-cases`, its two failing cases). It fails when any of them fails. On 8 threads the whole target took 2 h 12 min in run P11: 1 h 50 min for the flow and the ECO to GDS, 52 min of it in detailed routing (about 27 GB resident, so one at a time on this machine) and 16 min in the ECO stage, and 22 minutes for the checks. Run P13 took 2 h 33 min, with other runs beside it for part of the time, 51 min of it in detailed routing. Run P6, with the older clock tree and 3,644 more cells, took 3 h 14 min, 2 h 07 min of it in detailed routing.

`make handoff` builds the views for the top level into build/handoff/ from the final database: the GDS, a LEF abstract (pins where they are placed, signal layers obstructed, the M8 and M9 straps as supply pins), Liberty models of the functional mode at SS, TT and FF, the netlist with and without supplies, SPEF for each corner and an SDC for each mode. It reads each view back (the LEF with the kit's technology LEF, the Liberty in OpenSTA, the netlist against the LEF pins), compares the models' port timing with the block's own within 1 ps, and shows each check failing on a bad input from tests/cases/ (`make handoff-cases`).

Other targets: `make flow-eco-route` (an ECO that adds cells and routes the changed nets only; outside `make signoff` and CI, last run on run P4's database at commit b42997f, see runs/P4_full.rst), `make mutant-proofs` (SBY proofs that the three surviving mutants change nothing outside their units), `make unit-area` (cells and area by unit), `make model` (Murphi models, about 4 minutes at 6 threads), `make model-expect-fail` (the variants without the dispatch and vector rules must fail), `make place`, `make floorcheck`. Results go to build/, which may be a link to a cache folder.
