# laiwu-gemv

laiwu-gemv is a codebook-lookup GEMV engine with sparse outlier correction for an LLM decode accelerator. Weights arrive as 8-bit indices into a 256-entry codebook of four-element INT8 centroids. For every 64-column chunk the engine builds a table of all 4,096 subvector-centroid dot products (INT16, saturated), and twelve lookup lanes then fetch each row's 16 entries from eight table banks through an allocator and crossbar, merging requests for the same word. An outlier unit adds INT16 residual times activation for sparse triples, and row sums accumulate across chunks in saturating INT32. The block is hardened flat in ASAP7 at 1.2 GHz (833 ps) with ten SRAM macros.

![Trial placement, instance boxes by unit](doc/figures/placement.png)

Trial placement of run P2 (commit e8075c6). Dark grey: SRAM macros (codebook west, eight table banks in the middle, accumulator east). Blue: lookup lanes. Red: `u_xbar`. Dark green: table builder. Light green: activation buffer. Orange: bank wrappers. Brown: accumulator. Cyan and pink: register interface and sequencer. Light grey: logic cells, whose names do not keep their unit after flattening. Drawn by `scripts/layout_picture.tcl` and `scripts/layout_picture.py`.

**Status: not signed off.** The full-size RTL passes its testbench, mutants, coverage and the deliberate-fault list, and the design is placed on the designed floorplan within the placement goal. A first clock tree and global route (run P3) reached -50.5 ps setup and +7.5 ps hold with no overflow, but the tree is far from the plan (about 400 ps insertion, 202 ps skew), and detailed routing was stopped unfinished. Routing, GDS and the whole sign-off run have not been done, and RTL freeze has not been declared.

## Targets and measured results

Figures come from commit e8075c6 (placement run P2, see [runs/](runs/README.rst)) and from the functional sign-off run of the same RTL (commit 05f17ef and later bench commits). Placement figures use placement parasitics and ideal clocks, so they are estimates; the SRAM timing rests on typical-only Liberty with a 10% derate.

| target (specification) | limit | measured | state |
|---|---|---|---|
| Function, bit-exact against the model | testbench passes | 12 of 12 runs pass (`signoff --only bench`) | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | met |
| Coverage | 90% lines and branches | 100% of 853 lines, 100% of 302 branches | met |
| Review fixes each caught by the bench | every patch in tests/faults/ | 13 of 13 (`signoff --only faults`) | met |
| Chunk cycles, 1,024 x 64, random indices, 1% outliers | 600 + 44,800/12 = 4,333 | 3,312 (bench workload, RTL) | met on RTL; routed netlist not run |
| Lanes | 12 to 18 | 12 | met |
| Lookup latency, first-time grant into the running sum | 5 cycles | 4 cycles (lane assertion, Murphi model) | met |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | 0 ps | -38.5 ps at placement before repair (TNS -2.16 ns); -50.5 ps at global route (P3) | open (placement goal of -42 ps met) |
| Hold at SS and FF, 8 ps uncertainty | 0 ps | +7.5 ps at FF after the tree and global route (P3), with 10,717 hold buffers | open until routed |
| Port budgets (index 330, act and outlier 415, result 375, register 2,750 ps) | met | act_tready +192.6 ps at global route (P3), against the mean clock arrival | open until routed |
| SLVT share | at most 28% of cells | 13.6% at placement (9,250 of 68,240 cells) | met at placement; final figure open |
| Starting utilization | 46% | 47% after placement (core 390.10 x 84.24 um) | met |
| Static IR drop per rail | at most 3% | not run | open |
| DRC, LVS, antenna | clean | not run | open |
| Crossbar worst setup slack and congestion in its region | recorded per run | -0.3 ps at placement (P2), -1.1 ps at global route (P3); no overflow (peak usage in the region not measured) | recorded |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | Verilog, one module per file; rtl/models/ holds the SRAM simulation models |
| tb/ | the self-checking top-level testbench and a four-state reset bench |
| model/ | the bit-exact reference model (Python) and the Murphi models of the lookup protocol |
| constraints/ | one SDC per mode, `func` and `shift` |
| flow/ | ORFS configuration and the floorplan, pin, macro and power-grid hooks |
| scripts/ | scan swap and stitch, the flow gate, the floorplan check, the four-state script, the layout picture |
| signoff/ | sign-off configuration (`laiwu_gemv.toml`) and the locked limits |
| doc/ | specification, interface, design review table, integration notes |
| runs/ | the runs table and a record of each run that decided something |
| tests/ | generated test cases (tests/cases/) and deliberate-fault patches (tests/faults/) |

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off), and OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 and the ASAP7 kit under `$PDK_ROOT` and `/opt/orfs/flow/platforms/asap7`. The Murphi models need the Debian package rumur, which `make model` installs.

## Commands

The test command, which CI runs (`.ci/run` installs what it uses and calls it):

    make ci

It runs `signoff run signoff/laiwu_gemv.toml --only lock,design,bench,mutants,coverage`, the reference model's unit tests, the four-state reset check (`scripts/fourstate.sh`), the flow from synthesis through global and detailed placement with its gate (unmatched constraints, unconstrained endpoints, illegal placement, open supplies, in both modes), the floorplan and scan check and its failing case, and `signoff run --early` on the placed database. It takes about 30 minutes on 8 cores.

Other targets: `make model` (Murphi models, about 4 minutes at 6 threads), `make model-expect-fail` (the variants without the dispatch and vector rules must fail), `make place`, `make floorcheck`. Results go to build/, which may be a link to a cache folder.
