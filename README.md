# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices (run top-final-3)](runs/top_final.png)

The engine is **not signed off**. Both levels are routed to GDS at full size and the sign-off command has run on each in full. The open items are listed below and in `signoff/pending`, and two RTL findings against the specification are open, so RTL freeze is not declared.

## Targets and results

Figures come from the runs named in the table with their commits, which `runs/runs.rst` also lists. slice-final-3 and top-final-3 are the layouts of commits 1ef39dc and 1a55bf1, and signoff-slice-3 and signoff-top-3 are the sign-off runs on them. `runs/signoff.csv` holds the recorded figures of signoff-slice-3. signoff-top-3 had not finished its drc, ir, routing and levels checks when this landed.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | signoff-slice-3 (1ef39dc), bench | met |
| One slice, 16-, 2- and 1-beat packets | 1000 in and out | 1000 | signoff-slice-3 (1ef39dc), bench | met |
| Testbench runs on RTL and both netlists | all pass | 12 of 12, gate level 24 of 24, at both levels | signoff-slice-3 (1ef39dc), signoff-top-3 (1a55bf1) | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +74.8 ps, hold +11.3 ps | signoff-slice-3 (1ef39dc), slack | met |
| Setup and hold at the top (alone, slice views) | no violation | setup met; hold -9.4 ps at FF on 61 command-input endpoints | signoff-top-3 (1a55bf1), slack | open |
| Slew and capacitance at the top | Liberty's limits | 173 pins over at SS (worst a slice's scan_en, 357 ps against 275) | signoff-top-3 (1a55bf1), electrical | open |
| Flat timing across the levels | no violation | setup -70.0 ps on 88 ends (egress outputs), hold -25.8 ps on 39 (command inputs) | `make check-flat-timing` on top-final-3 (1a55bf1) | open |
| clk_core insertion and skew across the levels | 595 ps, 100 ps | 602.9 ps, 109.9 ps at SS; 531.7 ps, 62.9 ps on top-final-2 (ca0e3e6) | `make check-clock-tree` on top-final-3 (1a55bf1) | open |
| Clock-pin slew at TT, port registers near the mean | 60 ps; 5% of the period | slice 34.6 ps, met; top 84.0 ps and port registers 74.5 ps from the mean | signoff-slice-3 (1ef39dc), signoff-top-3 (1a55bf1), clocks | slice met, top open |
| Router markers, DRC, LVS (slice) | clean | 0 markers, DRC and LVS pass | signoff-slice-3 (1ef39dc) | met |
| Router markers and LVS (top) | clean | 8 markers, 8 shorts; DRC, IR and routing checks not finished at landing | top-final-3 (1a55bf1), signoff-top-3 (1a55bf1) | open |
| Static IR drop | 0.6% slice, 1.4% top | slice 0.30% VDD, 0.25% VSS; top not finished at landing | signoff-slice-3 (1ef39dc), ir | slice met |
| Idle power | at most 15% of full load | slice 0.36%, top 2.11% | `make check-idle-power` on slice-final-3 (1ef39dc) and top-final-3 (1a55bf1) | met |
| Scan shift through every chain | all chains | 40 of 40 (slice), 356 of 356 through the top, longest 292 | `make check-scan` on slice-final-3 (1ef39dc) and top-final-3 (1a55bf1) | met |
| No control output unknown after reset | none | none (RTL and netlists, both levels) | `make check-reset-x` on slice-final-3 (1ef39dc) and top-final-3 (1a55bf1) | met |
| Slice outline | 1.2:1 at 53% | 1.200:1 at 53.0% | `make check-floorplan` on slice-final-3 (1ef39dc) | met |
| Top outline | 2:1, channels at most 12 um | 1.999:1, widest 11.88 um | `make check-floorplan` on top-final-3 (1a55bf1) | met |
| SLVT share | at most 35% | slice 4.2%, top 2.4% | `make check-layout-figures` on slice-final-3 (1ef39dc) and top-final-3 (1a55bf1) | met |
| Layer RC fit: estimate against extraction, 1,000 worst paths | median 5%, 95th pct 12% | slice 0.67% / 3.43%; top 2.11% / 8.33% (not rerun on top-final-3) | `make check-rc-fit` on slice-final-3 (1ef39dc) and top-final-2 (ca0e3e6) | met |
| Stage margins | no miss over 10 ps after extraction | margins 200 / 175 / 75 ps hold (not rerun on top-final-3) | `make check-stage-margins` on slice-final-3 (1ef39dc) and top-final-2 (ca0e3e6) | met |
| Equivalence, placed netlists to RTL | proved | proved at both levels | `make equiv` in CI at 20e33b0; signoff-slice-3 (1ef39dc), signoff-top-3 (1a55bf1), equiv | met |
| Coverage | 90% of lines and branches | slice 99.9% / 99.4%, top 99.7% / 99.3% | signoff-slice-3 (1ef39dc), signoff-top-3 (1a55bf1), coverage; in CI | met |
| Mutants | 26 of 30, 14 of 20 in control | slice 24 of 30 (16 of 20), top 27 of 30 (15 of 20) | signoff-slice-3 (1ef39dc), signoff-top-3 (1a55bf1) | slice open, top met |
| Directed tests of the RTL findings | pass | both fail | `make check-directed` at ed36309 | open |
| Slice size | 27,000 planned | 51,834 placed | signoff-slice-3 (1ef39dc), placement | planned size corrected, listed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the protocol models, the RTL of both levels with slice ports that carry only what the slice reads, the testbench with its reference model, constraints of both levels in both modes, and the flow of both levels to GDS: scan chains stitched by location, LVT clock trees with the SRAMs on the register tree, repair at SS and FF, global and detailed routing, an ECO stage on extracted wires, fill, the GDS merge and the slice's LEF and SS, TT and FF views. The project's own checks run in `make signoff`, coverage runs in CI, and the top's equivalence is proved in CI.

Open, each in `signoff/pending` with its figure:
- the slice's mutants (25 of 30 against 26; the survivors are named in `signoff/pending`),
- at the top: 8 router markers and their shorts, hold at the command inputs, slew at 173 pins, the clock-pin slew and the spread of port-register clock arrivals, and across the levels the clock insertion, skew and trunk budgets and the flat timing of the port paths,
- two RTL findings that contradict the specification, reproduced by `make check-directed`: one-beat packets dropped with free pages while one bank holds them, and contexts armed one per cycle under load that never expire. RTL freeze waits for their fixes.

## Building

| Command | Result |
|---|---|
| `make tech` | technology set-up in `build/tech` |
| `make gds LEVEL=dbe_slice` | slice from RTL to GDS, with timing reports and pictures |
| `make abstract` | slice LEF and timing views for the top |
| `make gds LEVEL=dbe_top` | top to GDS on the slice's views |
| `make equiv LEVEL=...` | placed netlist proved equal to the RTL |
| `make check-... LEVEL=...` | the project's own checks (`doc/flow.rst`, section 11) |
| `make signoff` | both levels to GDS, the sign-off command at each, and every own check |
| `make ci` | what CI runs of the flow |
| `make model` | the two protocol models (not in CI) |
| `bash .ci/run` | the CI checks |

CI runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, `make ci` (the slice through placement with equivalence and the floorplan checks, the slice to its views, the top through placement with its equivalence and checks), and `signoff run --early` on both levels. `build/` is expected to be a link to a folder under `/var/cache`; every result is rebuilt from the committed files.

A whole sign-off run took about 40 minutes at the slice with 4 jobs. At the top it needs about 15 GB for its main process, and one run was stopped by the kernel for memory while a slice run and other jobs shared the machine, so the top is best run alone.

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence use the tools named in `tools/README.rst`, which holds their versions, command lines and which tool runs each step. OpenROAD draws the pictures and runs the floorplan and layout checks, KLayout merges the GDS, and rumur checks the protocol models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sram/` | simulation models of the three SRAM macros |
| `sim/` | simulation model of the kit's clock-gate cell, for own runs |
| `tb/` | testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | technology set-up, the stage scripts of both levels, the fitted layer RC |
| `checks/` | the project's own checks |
| `tools/` | tool layer: make includes, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, microarchitecture, timing, flow, floorplan, verification, layout checks |
| `runs/` | run table, run records, recorded sign-off figures and layout pictures |
