# Goldeneye-TDI

Goldeneye-TDI is the time-delay-integration pattern feeder for one 1,024-column quarter of a reflective e-beam writer's pixel array. It takes 5-bit image rows from a 750 MHz data link, corrects every column with its own gain and offset, keeps the last 64 corrected rows, and answers every row-shift request of the array with 31 exposure masks. It is built in ASAP7 for a 1.0 GHz core clock as a top level, `tdi_feeder`, with four `tdi_slice` partitions and one `dose_corrector` partition, and 28 SRAM macros.

![placed top level](runs/tdi_feeder.png)

Release 1.3 is commit 8bdfead. It accepts disable-map reads and writes while a stripe is active, so that a pixel whose blanker fails during a stripe is masked from the next step on without ending the stripe (specification, Control and errors). Coefficient accesses during a stripe still complete with `pslverr`. The change lies in `core_registers` alone and is the one RTL change after RTL freeze, made for that reason. It was made as a metal-only change on release 1.2's routed top: `make` builds the base of every level from release 1.2's RTL, which it restores from `rtl/` by reversing `eco/disable_map.patch`, checks the partitions' final DEF and GDS and the top's final DEF against run 28's checksums, and then applies the change description `eco/disable_map.eco` to the top's routed base as a stage after the final one. The partitions' layouts and views are those of release 1.2. Run 30, `make -j2 THREADS=7 signoff` from a fresh clone of 8bdfead with an empty build folder, gave SIGNOFF PASS at every level, with the `frozen`, `equiv` and `rtl` items passing at the top and the record check included, and every own check passed. The rebuilt base equals release 1.2's layouts by checksum, and the change's stage repeated run 29's result byte for byte. `make handoff` and `make handoff-check` passed (40 files, 31 items), and `signoff run --release` gave SIGNOFF PASS on every level (run records "Release 1.3: disable-map writes during a stripe, as a metal-only change" and "Release 1.3"). Release 1.2 (9144840, run 28) and release 1.1 (00bd75a, run 18) still build from their commits.

The change uses one spare cell, the AO22 of the top's group 7, and moves eleven pins. Sign-off's `frozen` check compares the changed top with release 1.2's final database and keeps its ports, clock tree, placement, base layers, pins, pin order, outline and every layer from V5 up. Against release 1.2:

| Figure | Release 1.2 (run 28) | Release 1.3 (run 30) |
| --- | --- | --- |
| `DISABLE` access during a stripe | `pslverr`, no effect | accepted, masks of every later step use the new map |
| top sign-off setup at SS / hold at FF | +21.0 / +12.0 ps | +21.0 / +12.0 ps |
| top port skew at SS | 33.5 ps | 33.5 ps |
| flat skew, SS / FF | 78.4 / 68.9 ps | 78.4 / 68.9 ps |
| flat insertion at SS | 523.3 ps | 523.3 ps |
| flat setup at SS, hold at FF (func / shift) | +23.5 ps, +12.0 / +11.9 ps | +23.5 ps, +12.0 / +11.9 ps |
| spare cells used / left, slice / corrector / top | 0 / 240, 0 / 180, 0 / 170 | 0 / 240, 0 / 180, 1 / 169 |
| `frozen`: cells added, removed, resized, moved | none | 0, 0, 0, 0 |
| `frozen`: nets rerouted | none | 7 |
| worst slack through a moved pin, setup at SS / hold at FF | +320.9 / +102.4 ps | +353.3 / +83.9 ps |
| synthesized cells of the top | 10,901 | 10,646 (the synthesis of release 1.3's RTL, which `equiv` compares) |
| top power, workload at TT | 218.06 mW | 218.06 mW |

Release 1.2's changes against release 1.1 are given in its run record ("Runs 23 to 28: the builds of release 1.2").

Closed in release 1.3: the disable map during a stripe, the metal-only change with its frozen check, the count of free routing tracks around the spare groups (`make spare-tracks`), and one copy each of the own checks' shared procedures (`scripts/check_common.tcl`). Nothing is open, so the project has no `signoff/pending` list. Known limits that need no item: the register test bounds the landing of a disable-map write at the ports only by the transfer's completion (design review C4); the slice's `u_history_4` tap stays 10 ps behind its target; the flow's own shift timing in the top's ECO still reads the kit's clock-gate view, where the top has no clock gates; and a used spare keeps its `spare_*` name, since the `frozen` check counts a renamed cell as removed.

RTL freeze is declared at a52d2c0 (RTL and simulation models). From it on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

The table below is release 1.3's: figures are from run 30 unless a row says otherwise. Every one of them equals run 28's, release 1.2's, since the partitions are release 1.2's layouts and the top's change moved no measured figure. Sign-off figures come from `signoff run` of the level, with its own extraction. The SRAM and regfile timing views are typical only, so every path through a macro, and the power and drop that rest on the macros, are estimates.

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
| `eco/` | release 1.3's change: the RTL patch against release 1.2, release 1.2's checksums, the change description, and the scripts that compare netlists and layouts |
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

`make signoff` builds every level from this checkout to GDS (both partitions side by side under `make -j2`, their LEF, Liberty and clock arrival from the routed layouts, then the top), runs `signoff run` on each level (the partitions side by side, then the top) and the project's own checks (`make own-checks`), and fails unless every level gives SIGNOFF PASS and every own check passes. It runs outside CI. Run 30 ran it as `make -j2 THREADS=7 signoff` from a fresh clone: the build took 31 minutes for both partitions, 47 for the top's base and 9 for the metal-only change with its GDS, and sign-off 12 minutes for the partitions and 67 for the top, which ran beside the `--release` runs (runs/release_1_3.rst). The own checks then took about 22 minutes. `make eco-metal` runs the change alone: release 1.2's checksums are compared first (`build/base_check.txt`), then the comparison with the synthesis of `rtl/`, then `flow/common/eco_metal.tcl` on the top's routed base. `make handoff` then collects the hand-off views from the final databases (doc/integration.rst). Single stages: `make place-<level>`, `cts-<level>`, `route-<level>`, `eco-<level>`, `final-<level>`, `gds-<level>` and `views-<level>` for the partitions. Every stage writes a database under `build/<level>/` and starts again only when the content of its inputs changes.
