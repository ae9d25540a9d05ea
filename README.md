# Goldeneye-TDI

Goldeneye-TDI is the time-delay-integration pattern feeder for one 1,024-column quarter of a reflective e-beam writer's pixel array. It takes 5-bit image rows from a 750 MHz data link, corrects every column with its own gain and offset, keeps the last 64 corrected rows, and answers every row-shift request of the array with 31 exposure masks. It is built in ASAP7 for a 1.0 GHz core clock as a top level, `tdi_feeder`, with four `tdi_slice` partitions and one `dose_corrector` partition, and 28 SRAM macros.

![placed top level](runs/tdi_feeder.png)

This is release 1.0. Its figures come from run 16, one `make signoff` from a fresh clone with an empty build folder, on the flow of 76804c5 (runs/release_1_0.rst).

The design is **not signed off**. `dose_corrector` gives SIGNOFF PASS. `tdi_slice` is SIGNOFF OPEN on one listed miss, the slew of one scan-enable net. `tdi_feeder` gives SIGNOFF FAIL: one clock pin's slew (124 ps at TT against 60 ps), three data pins' slew (up to 347 ps against 320 ps) and the figures recorded from run 13, which moved by more than 2%, were not listed when it was judged, and its levels item is open on the slice. The top's timing in both modes, its port budgets, port buffers and port skew, drop, DRC and LVS pass. Flat timing across the levels meets the insertion limit and misses the skew limit by 6 to 10 ps and hold at FF by 16.2 ps on one scan-in path. Every open item stands with its figure and cause in `signoff/pending`, and the recorded figures were renewed from run 16 (`runs/signoff.csv`). `signoff run --release`, which admits no open item, gives PASS for the corrector and FAIL for the slice and the top.

RTL freeze is declared at a52d2c0 (RTL and simulation models). From it on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from run 16 unless a row says otherwise. Sign-off figures come from `signoff run` of the level, with its own extraction. The SRAM and regfile timing views are typical only, so every path through a macro, and the power and drop that rest on the macros, are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | slice +8.2 ps, corrector +8.0 ps, top +0.6 ps (`arr_shift_req` to its capture register), mask outputs +8.3 ps | `signoff run` |
| hold at SS, TT and FF, func and shift | slack >= 0 | slice +6.7 ps, corrector +0.9 ps, top +10.6 ps in func and shift | `signoff run` |
| link clock, APB clock | 750 MHz, 100 MHz, asynchronous | met in the top's sign-off timing | `signoff run` |
| array ports | 650 ps against the array's 450 ps insertion | met at SS and FF, every mask output buffered in the north band | `signoff run` |
| scan shift | 100 MHz, full scan | shift mode timed by sign-off; every chain shifts in simulation on the final netlists (slice 4, corrector 2, top 22 chains) | `signoff run`, `make scan-shift` |
| reset | no control output unknown after reset | `link_ready`, `arr_valid`, `pready`, `pslverr` known in RTL and netlist four-state runs | `make reset-xstate` |
| throughput | one row per 32 cycles | 32.000 cycles per row | bench `test=workload` |
| first mask after a request | within 8 cycles | 7 cycles from the pin | bench `test=workload` |
| insertion from the top clock pin | at most 595 ps | 532.5 ps at SS | `make flat-timing` |
| skew across the clk domain, both levels | at most 100 ps | 106.1 ps at SS, 110.4 ps at FF, SRAM pins included | `make flat-timing` |
| flat setup and hold | slack >= 0 | setup +0.6 ps (SS), +21.2 ps (FF); hold func +25.7 ps (SS), -16.2 ps (FF, one scan-in path); shift +25.7 / +4.5 ps | `make flat-timing` |
| hold buffers | under 10% of standard-cell area | flat 6.94%; slice 8.20%, corrector 2.35%, top 3.61% | `make hold-buffers` |
| SLVT cells | at most 25% | slice 0.58%, corrector 0.06%, top 0.15% | `make slvt-share` |
| utilization of the partitions | 54% | slice 54.17%, corrector 53.75% | `make partition-area` |
| channels between partitions | at most 12 um | 10.03 um at most | `make partition-area` |
| top outline | rectangle, about 2:1 along the array | 488.16 x 260.82 um, 1.87:1 | `make partition-area` |
| routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | as required | sign-off routing |
| static IR drop | 3% per rail (2% top, 1% partition) | slice 0.45%, corrector 0.42%, top 1.61% (VDD) and 1.66% (VSS) with every partition at its own run's power | sign-off ir |
| DRC, LVS | no class beyond a stock block's | pass at every level | sign-off |
| cells | about 109,000 first estimated, each level at most twice its planned size | 84,609 at first synthesis, with every unit at full function (slice 15,128, corrector 13,190, top 10,907) | `runs/synthesis.rst` |

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, partition contracts and budgets, design review, integration notes, own checks (reStructuredText) |
| `rtl/` | the design, one module per file; `rtl/tdi_config.vh` sets `SLICE_COLUMNS` |
| `sim/` | simulation models of the kit's `fakeram7_64x256` and `fakeregfile_32x46` |
| `model/`, `tb/` | reference model and self-checking top-level testbench |
| `constraints/` | SDC for each level in the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and the OpenROAD scripts of every later stage |
| `signoff/` | sign-off configuration of each level, the locked limits and the open items |
| `scripts/` | CI driver, the project's own checks and the bump feed points |
| `runs/` | run table, run records, layout pictures, report excerpts and `signoff.csv` |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS at every level, together with the project's own scripts, counts as signed off.

## Use

The test command, which CI runs on every change, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on each level, `signoff run --early` on each level, the `tdi_slice` flow through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, and the floorplan and scan check, and closes with a line `N passed, N failed`.

`make signoff` builds every level from this checkout to GDS (both partitions side by side under `make -j2`, their LEF, Liberty and clock arrival from the routed layouts, then the top), runs `signoff run` on each level (the partitions side by side, then the top) and the project's own checks (`make own-checks`), and fails unless every level gives SIGNOFF PASS and every own check passes. It runs outside CI. Run 16 ran it as `make -j2 THREADS=7 signoff` from a fresh clone: the build took 22 minutes for both partitions and 41 for the top, and sign-off about 15 minutes for the partitions and 58 for the top (runs/release_1_0.rst). `make handoff` then collects the hand-off views from the final databases (doc/integration.rst). Single stages: `make place-<level>`, `cts-<level>`, `route-<level>`, `eco-<level>`, `final-<level>`, `gds-<level>` and `views-<level>` for the partitions. Every stage writes a database under `build/<level>/` and starts again only when the content of its inputs changes.
