# Goldeneye-TDI

Goldeneye-TDI is the time-delay-integration pattern feeder for one 1,024-column quarter of a reflective e-beam writer's pixel array. It takes 5-bit image rows from a 750 MHz data link, corrects every column with its own gain and offset, keeps the last 64 corrected rows, and answers every row-shift request of the array with 31 exposure masks. It is built in ASAP7 for a 1.0 GHz core clock as a top level, `tdi_feeder`, with four `tdi_slice` partitions and one `dose_corrector` partition, and 28 SRAM macros.

![placed top level](runs/tdi_feeder.png)

The design is **not signed off**. This checkout holds the specification, the RTL, the testbench, the constraints and the flow through placement at every level, and the stages from clock tree to GDS for the partitions. The corrector is routed and has a GDS; the slice has its tree and global route; the top is placed. Open items are listed in `signoff/pending`.

## Targets and results

Figures come from placed databases with ideal clocks unless a row says otherwise. Only the corrector has been through sign-off runs (timing, layout, drc and lvs), so the other rows are flow figures, not sign-off figures. The clock-tree and routing figures predate the registered partition reset (a52d2c0), which the tree runs called for. The SRAM and regfile timing views are typical only, so every path through a macro is an estimate.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| core clock at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz (WNS >= 0) | placed: slice +63.1 ps (+1.4 ps with 250 ps of assumed insertion at the mask ports), corrector +18.8 ps, top +69.9 ps with 250 ps of assumed insertion at the array ports (-180.1 ps on `arr_shift_req` with ideal clocks) | run 11, a52d2c0 |
| link clock, APB clock | 750 MHz, 100 MHz, asynchronous | constrained; met at the top's placement (inside the top figure above) | run 9, f1fb61c |
| scan shift | 100 MHz, full scan | shift-mode SDC written, not timed yet; every chain shifts in simulation on the placed netlists (slice 4, corrector 2, top 22 chains) | `make scan-shift STAGE=3_place`, 95f3e00 |
| reset | no control output unknown after reset | `link_ready`, `arr_valid`, `pready`, `pslverr` known in RTL and netlist four-state runs | `make reset-xstate`, 95f3e00 |
| throughput | one row per 32 cycles | 32.000 cycles per row (`FIGURE cycles_per_row`) | bench `test=workload`, afd2001 |
| first mask after a request | within 8 cycles | 7 cycles from the pin, 6 from the sampling edge | bench `test=workload`, afd2001 |
| insertion from the top clock pin | at most 595 ps | not measured flat (no top tree); inside the partitions at SS: slice registers 229 to 262 ps, corrector 138 to 177 ps after routing | `runs/partition_clock_tree.rst`, `runs/partition_routing.rst`, b2eef4f |
| skew across the clk domain, both levels | at most 100 ps | not measured flat; the slice alone spreads 115 ps from its earliest SRAM clock pin to its latest register at SS, the corrector 35 ps (sign-off) | `runs/partition_clock_tree.rst`, b2eef4f |
| hold buffers | under 10% of standard-cell area | corrector 5.8% routed; slice 10.3% after the tree (2,363 of 3,030 cells on scan shift) | `runs/partition_clock_tree.rst`, b2eef4f |
| setup and hold, partition sign-off | slack >= 0 at SS and FF | corrector: setup +15.0 ps, hold -2.2 ps at FF on 13 port endpoints; slice not routed | `signoff run --only timing`, b2eef4f |
| SLVT cells | at most 25% | slice 0.05%, corrector 0%, top 0.01% of cells | `make slvt-share STAGE=3_place`, 95f3e00 |
| utilization of the partitions | 54% | 51.88% (slice), 51.74% (corrector) at placement, before tree and repair | `make partition-area STAGE=3_place`, 95f3e00 |
| channels between partitions | at most 12 um | 10.03 um at most | `make partition-area STAGE=3_place`, 95f3e00 |
| routing layers | partitions M1 to M6, top to M7, power on M8 and M9 | signals as required; the top's grid has M9 straps but no M8 straps | run 8, `runs/top_power_grid.rst` |
| static IR drop | 3% per rail (2% top, 1% partition) | corrector 0.34% (sign-off ir); slice and top not analysed | `runs/partition_routing.rst`, b2eef4f |
| cells | about 109,000 | 84,609 at first synthesis (81,514 standard cells after placement) | `runs/synthesis.rst`, 50f16b9 |

Open items are listed with their figures in `signoff/pending`.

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
| `scripts/` | CI driver and the project's own checks |
| `runs/` | run table, run records, layout pictures and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, Yosys, Verilator, Icarus Verilog, KLayout and the sign-off command `signoff`. `signoff` is the project's sign-off: only its verdict SIGNOFF PASS at every level, together with the project's own scripts, counts as signed off.

## Use

The test command, which CI runs on every change, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on each level, `signoff run --early` on each level, the `tdi_slice` flow through global placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, and the floorplan and scan check, and closes with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place` and `make abstracts` build every level up to that stage (`make place-tdi_slice` and so on for one level), and `make pictures` draws the layout pictures. Every stage writes a database under `build/<level>/` and starts again only when the content of its inputs changes.
