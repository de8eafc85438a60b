# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros as placed.

![Placed top with its eight slices (run top-place-2)](runs/top_place.png)

The engine is **not signed off**. Both levels are synthesized and placed at full size with every macro, and the testbench passes on the RTL. Clock trees, routing, GDS and the sign-off runs of the full pass are open.

## Targets and results

Figures come from the runs named in the table. Each run is listed with its commit in `runs/runs.rst`, and the testbench figures (bench-3) come from commit 92bc702.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Ingress rate, workload | 1000 beats per 1000 cycles | 1000 | bench-3 (92bc702), `+test=workload` | met |
| Egress rate, workload | 1000 beats per 1000 cycles | 1000 | bench-3 (92bc702), `+test=workload` | met |
| One slice, 16-beat and 2-beat packets | 1000 in and out | 1000 / 1000 for both | bench-3 (92bc702), `+test=one_slice` | met |
| Testbench runs on the RTL | all pass | 12 of 12 | bench-3 (92bc702) | met |
| One slice, one-beat packets | 1000 in | 1000 | bench-3 (92bc702), `+test=one_slice` | met |
| Slice setup at placement (SS, OCV, ideal clock) | WNS no worse than -55 ps | 0 ps (worst slack +58.2) | slice-place-5 (04afea8) | met |
| Top setup at placement (SS, OCV, ideal clock) | WNS no worse than -55 ps | 0 ps (worst slack +135.6) | top-place-2 (1115208) | met |
| Slice size, placed | 27,000 planned | 52,740 | slice-place-5 (04afea8) | planned size corrected (`runs/slice_size.rst`), listed in `signoff/pending` |
| Top size, placed | 16,000 planned | 53,679 with taps, 26,038 of them buffers | top-place-2 (1115208) | planned size corrected, listed |
| Slice outline | 1.2:1 at 53% | 1.201:1 at 53.0% | slice-place-5 (04afea8), `make check-floorplan` | met |
| Top outline | 2:1, channels at most 12 um | 1.999:1, widest channel 11.88 um | top-place-2 (1115208), `make check-floorplan` | met |
| Scan chains | at most 300 flops | slice 40 chains, top 36 chains, longest 294 | top-place-2 (1115208), `make check-floorplan` | met at placement; shift simulation open |
| Equivalence of the placed slice to the RTL | proved | proved | `make equiv`, CI run at 92cd2d0 | met |
| Equivalence of the placed top to the RTL | proved | no answer after 900 s (exit 2) | `make equiv LEVEL=dbe_top` at 1115208 | open |
| Protocol models | no counterexample | pass (3.08 M and 1.47 M states) | `make model` at b5643e4 | met |
| Early sign-off, both levels, both modes | PARTIAL with no failure | PARTIAL | CI run at 92cd2d0 | met |
| Clock insertion 595 ps, skew 100 ps | at most | not measured | | open |
| Setup and hold at SS and FF, extracted | no violation | not measured | | open |
| SLVT share | at most 35% of instances | 4.0% (slice, placed) | slice-place-5 (04afea8) | met so far |
| Idle power | at most 15% of full load | not measured | | open |
| Static IR drop | 0.6% slice, 1.4% top | not measured | | open |
| Layer RC fit, stage margins | 5% / 12%, 10 ps | not measured | | open |
| Coverage | 90% of lines and branches | 99.5% lines, 98.7% branches (estimate on an earlier bench with one check printed) | scratch copy of the bench as it was being written (landed as 02cae32) | open until measured on the whole bench |
| Mutants | 85% of 30, 70% of 20 in control | top 21 of 30 (70%), slice 18 of 30 (60%); control logic passed | CI run at 92cd2d0, first draw | open, listed in `signoff/pending` |
| DRC, LVS, routing, antennas | clean | not run | | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the design review with the later findings DR-13 to DR-18, the protocol models, the full RTL of both levels with `CONTEXTS` = 160, the self-checking testbench of twelve runs with its reference model, the constraints of both levels in both modes, the technology set-up, and the flow of both levels through global placement with scan stitching, and mutants in CI.

Open: clock trees, routing, GDS and a whole sign-off run at both levels, the hand-off views, the project's own checks (flat timing, insertion delay and skew, idle power, four-state reset simulation, scan shift simulation, the layer RC fit and the stage margins), mutants caught to the bars, coverage in CI, and RTL freeze. Items that fail and stand in `signoff/pending` are listed there with their figures.

## Building

| Command | Result |
|---|---|
| `make tech` | technology set-up in `build/tech` |
| `make synth place LEVEL=dbe_slice` | slice through global placement, with timing report and picture |
| `make top-place` | slice abstract, then the top through global placement |
| `make equiv LEVEL=dbe_slice` | the placed slice proved equal to the RTL |
| `make check-floorplan LEVEL=...` | placed level held to the floorplan and scan targets |
| `make ci` | what CI runs of the flow |
| `make model` | the two protocol models (not in CI) |
| `bash .ci/run` | the CI checks, with the test command below |

A clean run of `.ci/run` at commit 92cd2d0 took about 25 minutes on 8 threads, 20 of them in the mutant draws (14.6 minutes at the top, 5.3 at the slice), and passed all six steps. The test command of CI is `signoff run signoff/dbe_top.toml --only lock,design,bench` and the same for `signoff/dbe_slice.toml`, followed by `make ci` and `signoff run --early` on both levels.

`build/` is expected to be a link to a folder under `/var/cache`; every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence use the tools named in `tools/README.rst`, which holds their versions, command lines and which tool runs each step. OpenROAD draws the pictures and runs the floorplan check, and rumur checks the protocol models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sram/` | simulation models of the three SRAM macros |
| `sim/` | simulation model of the kit's clock-gate cell, for own runs |
| `tb/` | testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | technology set-up and the stage scripts of both levels |
| `tools/` | tool layer: make include, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, microarchitecture, timing, flow, floorplan, verification |
| `runs/` | run table, run records and layout pictures |
