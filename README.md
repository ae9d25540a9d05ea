# Goldeneye-TDI

Goldeneye-TDI is the time-delay-integration pattern feeder for one 1,024-column quarter of a reflective e-beam writer's pixel array. It takes 5-bit image rows from a 750 MHz data link, corrects every column with its own gain and offset, keeps the last 64 corrected rows, and answers every row-shift request of the array with 31 exposure masks. It is built in ASAP7 for a 1.0 GHz core clock as a top level, `tdi_feeder`, with four `tdi_slice` partitions and one `dose_corrector` partition, and 28 SRAM macros.

![placed top level](runs/tdi_feeder.png)

Release 1.2 is commit 9144840. Run 28, `make -j2 THREADS=7 signoff` from a fresh clone of that commit with an empty build folder, gave SIGNOFF PASS at every level, the record check included, and every own check passed. Its layouts equal those of run 27, the clean build from which the figures were recorded. `make handoff` and `make handoff-check` passed on its layouts (40 files, 31 items), and `signoff run --release` gave SIGNOFF PASS on every level. Since the release, the hand-off's `shift` models are written so that OpenSTA times the registers behind the slice's clock gates, the models give their supplies as power pins, and flat timing and `make handoff-check` fail on any unconstrained endpoint (run record "Shift timing through the clock gates"). The flow and the layouts are unchanged, the hand-off that this checkout writes from run 28's databases passes `make handoff-check`, and `signoff run --release` at 3ea77b4 gave SIGNOFF PASS again on every level of run 28. Release 1.1 (00bd75a, run 18) still builds from its commit. There are no open items, so the project has no `signoff/pending` list. Of the top's seven surviving mutants, one was first reported in run 28: `u_gearbox.position[0]` inverted in the gearbox's span test. It changes no output, because the span test does not read that bit. The specification (Verification, Mutants) gives the reason for each survivor. Sign-off's mutants check passed.

Release 1.2 brings spare cells at every level, stand-alone hand-off views with `make handoff-check`, a request register on a tap of its own and a shift pass that spends only the `func` slack that a path can spare, a clock trim for both corners, an ECO that routes every pass once and repairs setup, and register shares that the partitions' layouts meet. Against release 1.1:

| Figure | Release 1.1 (run 18) | Release 1.2 (run 28) |
| --- | --- | --- |
| `func` setup at SS on `arr_shift_req` | +0.2 ps | +120.3 ps |
| shift hold at FF on `arr_shift_req` | +41.3 ps with 3 HB4 cells | +22.6 ps with one HB4 and one HB1 |
| flat skew, SS / FF | 81.5 / 87.5 ps | 78.4 / 68.9 ps |
| flat setup at SS, hold at FF, insertion | +0.2 ps, +6.5 ps, 508.7 ps | +23.5 ps, +12.0 ps, 523.3 ps |
| sign-off setup at SS, slice / corrector / top | +6.2 / +9.0 / +0.2 ps | +11.9 / +17.1 / +21.0 ps |
| sign-off hold, slice / corrector / top | +6.5 / +1.2 / +12.0 ps | +10.5 / +12.0 / +12.0 ps |
| hold buffers, flat / slice / corrector / top | 7.38 / 8.82 / 2.08 / 3.50% | 7.45 / 9.05 / 1.72 / 3.00% |
| shift cells on functional inputs at the top | counted as partition ports (302) | listed as their own cause (299, 30.5 um2: 256 on `link_data`, 32 on `pwdata`, 9 on `paddr`, 2 on `arr_shift_req`) |
| spare cells, slice / corrector / top | none | 240 / 180 / 170 cells, 0.87 / 1.01 / 1.02% of standard-cell area |
| utilization, slice / corrector | 54.30% / 53.69% | 54.47% / 53.84% |
| standard-cell area, slice / corrector / top (sign-off) | 3,030.1 / 1,964.8 / 1,835.9 um2 | 3,064.8 / 1,979.5 / 1,840.1 um2 |
| synthesized cells, slice / corrector / top | 15,123 / 13,426 / 10,901 | the same |
| top ECO, attempts of the first pass | 3 | 1 |

RTL freeze is declared at a52d2c0 (RTL and simulation models). From it on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The table below is release 1.2's: figures are from run 28 unless a row says otherwise. Sign-off figures come from `signoff run` of the level, with its own extraction. The SRAM and regfile timing views are typical only, so every path through a macro, and the power and drop that rest on the macros, are estimates.

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| core clock at SS, 5% OCV, 30 ps uncertainty | setup slack >= 0 | slice +11.9 ps, corrector +17.1 ps, top +21.0 ps (mask outputs, `arr_mask[1019]`), `arr_shift_req` +120.3 ps | `signoff run` |
| hold at SS, TT and FF, func and shift | slack >= 0 | slice +10.5 ps, corrector +12.0 ps, top +12.0 ps in func and shift, all at FF | `signoff run` |
| link clock, APB clock | 750 MHz, 100 MHz, asynchronous | met in the top's sign-off timing | `signoff run` |
| array ports | 650 ps against the array's 450 ps insertion | met at SS and FF, every mask output buffered in the north band | `signoff run` |
| scan shift | 100 MHz, full scan | shift mode timed by sign-off; every chain shifts in simulation on the final netlists (slice 4, corrector 2, top 22 chains) | `signoff run`, `make scan-shift` |
| reset | no control output unknown after reset | `link_ready`, `arr_valid`, `pready`, `pslverr` known in RTL and netlist four-state runs | `make reset-xstate` |
| throughput | one row per 32 cycles | 32.000 cycles per row | bench `test=workload` |
| first mask after a request | within 8 cycles | 7 cycles from the pin | bench `test=workload` |
| insertion from the top clock pin | at most 595 ps | 523.3 ps at SS | `make flat-timing` |
| skew across the clk domain, both levels | at most 100 ps | 78.4 ps at SS, 68.9 ps at FF, SRAM pins included | `make flat-timing` |
| flat setup and hold | slack >= 0 | setup +23.5 ps (SS), +39.9 ps (FF); hold func +30.6 ps (SS), +12.0 ps (FF); shift +30.6 / +11.9 ps | `make flat-timing` |
| hold buffers | under 10% of standard-cell area | flat 7.45%; slice 9.05%, corrector 1.72%, top 3.00% | `make hold-buffers` |
| SLVT cells | at most 25% | slice 0.91%, corrector 0.12%, top 0.09% | `make slvt-share` |
| utilization of the partitions | 54% | slice 54.47%, corrector 53.84% | `make partition-area` |
| channels between partitions | at most 12 um | 10.03 um at most | `make partition-area` |
| top outline | rectangle, about 2:1 along the array | 488.16 x 260.82 um, 1.87:1 | `make partition-area` |
| routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | as required | sign-off routing |
| static IR drop | 3% per rail (2% top, 1% partition) | slice 0.41%, corrector 0.42%, top 1.61% (VDD) and 1.66% (VSS) with every partition at its own run's power | sign-off ir |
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
| `signoff/` | sign-off configuration of each level, the locked limits, the bump feed points and the open items when there are any (`pending`) |
| `scripts/` | CI driver, the project's own checks and the bump feed points |
| `runs/` | run table, run records, layout pictures, report excerpts and `signoff.csv` |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS at every level, together with the project's own scripts, counts as signed off.

## Use

The test command, which CI runs on every change, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on each level, `signoff run --early` on each level, the `tdi_slice` flow through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, and the floorplan and scan check, and closes with a line `N passed, N failed`.

`make signoff` builds every level from this checkout to GDS (both partitions side by side under `make -j2`, their LEF, Liberty and clock arrival from the routed layouts, then the top), runs `signoff run` on each level (the partitions side by side, then the top) and the project's own checks (`make own-checks`), and fails unless every level gives SIGNOFF PASS and every own check passes. It runs outside CI. Run 28 ran it as `make -j2 THREADS=7 signoff` from a fresh clone: the build took 32 minutes for both partitions and 52 for the top, and sign-off 13 minutes for the partitions and 76 for the top, which ran beside the `--release` runs (runs/release_1_2.rst). `make handoff` then collects the hand-off views from the final databases (doc/integration.rst). Single stages: `make place-<level>`, `cts-<level>`, `route-<level>`, `eco-<level>`, `final-<level>`, `gds-<level>` and `views-<level>` for the partitions. Every stage writes a database under `build/<level>/` and starts again only when the content of its inputs changes.
