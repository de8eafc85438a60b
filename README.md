# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices (run top-final-8)](runs/top_final.png)

The slice is **signed off**: signoff-slice-8 ended in SIGNOFF PASS with all 27 applicable checks passed. The engine as a whole is **not signed off**. The whole top-level run signoff-top-8 ended in SIGNOFF OPEN: 28 checks passed, drc among them, and two are open on the pending list, slew at 46 pins and static IR drop. For the two open checks the sign-off command models the top coarsely: its extraction lumps a long wire's coupling at one end, and its drop check feeds each slice's current in at the middle of each strap. Their rows therefore give 'tool:' reasons. Own checks stand in for them and pass, and the rows stay open until the command itself passes them.

The RTL is frozen at commit 678eee4. Its four findings against the specification, which the directed tests of `make check-directed` reproduce, are fixed there. The fourth, `paired_page_sweep`, was found and fixed in this pass, and the testbench, coverage and mutant checks pass at both levels on the fixed RTL.

## Targets and results

Figures come from the runs named in the table with their commits, which `runs/runs.rst` also lists. slice-final-8 and top-final-8 are the layouts of commit 678eee4. signoff-slice-8 and signoff-top-8 are the whole sign-off runs on them, and `runs/signoff.csv` records the figures of both. The own checks ran on the same layouts with the check code of commit a89b5a3. The records are `runs/second_full_pass.rst` and `runs/third_full_pass.rst`. The earlier layouts of a3a930b and their runs (signoff-slice-6, signoff-top-7) are described there.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff-slice-8 (678eee4) | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed; electrical and ir open with 'tool:' rows | signoff-top-8 (678eee4) | open |
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | signoff-slice-8, signoff-top-8 (678eee4), bench | met |
| One slice, 16-, 2- and 1-beat packets | 1000 in and out | 1000 | signoff-slice-8 (678eee4), bench | met |
| Testbench runs on RTL and both netlists | all pass | 12 of 12, gate level 24 of 24, at both levels | signoff-slice-8, signoff-top-8 (678eee4) | met |
| Directed tests of the RTL findings | pass | 4 of 4 | `make check-directed` at 678eee4 | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +77.3 ps, hold +11.8 ps | signoff-slice-8 (678eee4), slack | met |
| Setup and hold at the top (alone, slice views) | no violation | setup +23.1 ps (SS), hold +13.7 ps (FF) | signoff-top-8 (678eee4), slack | met |
| Slew and capacitance | Liberty's limits | slice none over; top 46 pins over at SS (worst 358.1 ps against 320), 13 at TT, 9 at FF, at the band ends of wires that cross a north-row slice | signoff-slice-8, signoff-top-8 (678eee4), electrical | slice met, top open (tool) |
| Slew on the flow's extraction, flat (stands in for the above) | Liberty's limits | no pin over at SS or FF, both modes | `make check-flat-timing` on top-final-8 (a89b5a3) | met |
| Flat timing across the levels | no violation | setup +24.36 ps (SS), hold +11.84 ps (FF), both modes | `make check-flat-timing` on top-final-8 (a89b5a3) | met |
| clk_core insertion and skew across the levels | 595 ps, 100 ps | 524.3 ps, 61.0 ps at SS | `make check-clock-tree` on top-final-8 (a89b5a3) | met |
| Plan's clock budgets: trunk, latest sink | 290 ps, 530 ps | trunks up to 284.5 ps, latest sink 524.3 ps at SS | `make check-clock-tree` on top-final-8 (a89b5a3) | met |
| Clock-pin slew at TT, port registers near the mean | 60 ps; 5% of the period | slice 36.0 ps; top 34.0 ps | signoff-slice-8, signoff-top-8 (678eee4), clocks | met |
| Router markers, DRC, LVS | clean | 0 markers at both levels; slice DRC and LVS pass; top LVS passes, top DRC passes on 875 sampled windows | signoff-slice-8, signoff-top-8 (678eee4) | met |
| Static IR drop | 0.6% slice, 1.4% top | slice 0.39%; top 2.69% VDD and 2.77% VSS, at the middle nodes of the slice straps | signoff-slice-8, signoff-top-8 (678eee4), ir | slice met, top open (tool) |
| Static IR drop, slice current spread along its straps (stands in for the above) | 1.4% from the bumps to the slice pins | 0.81% VDD, 1.09% VSS | `make check-ir-spread` on top-final-8 (a89b5a3) | met |
| Idle power | at most 15% of full load | slice 0.35%, top 2.20% | `make check-idle-power` on slice-final-8 and top-final-8 (a89b5a3) | met |
| Scan shift through every chain | all chains | 40 of 40 (slice), 356 of 356 through the top, longest 292 | `make check-scan` on slice-final-8 and top-final-8 (a89b5a3) | met |
| No control output unknown after reset | none | none (RTL and netlists, both levels) | `make check-reset-x` on slice-final-8 and top-final-8 (a89b5a3) | met |
| Slice outline | 1.2:1 at 53% | 1.201:1 at 53.0% | `make check-floorplan` on slice-final-8 (a89b5a3) | met |
| Top outline | 2:1, channels at most 12 um | 1.999:1, widest 11.88 um | `make check-floorplan` on top-final-8 (a89b5a3) | met |
| SLVT share | at most 35% | slice 3.0%, top 1.7% | `make check-layout-figures` on slice-final-8 and top-final-8 (a89b5a3) | met |
| Layer RC fit: estimate against extraction, 1,000 worst paths | median 5%, 95th pct 12% | slice 0.96% / 4.15%; top 4.16% / 12.99% | `make check-rc-fit` on slice-final-8 and top-final-8 (a89b5a3) | slice met, top open |
| Stage margins | no miss over 10 ps after extraction | slice holds 200 / 175 / 85 ps; the top lost up to 221.9 / 185.5 / 173.6 ps | `make check-stage-margins` on slice-final-8 and top-final-8 (a89b5a3) | slice met, top open |
| Equivalence, placed netlists to RTL | proved | proved at both levels | signoff-slice-8, signoff-top-8 (678eee4), equiv | met |
| Coverage | 90% of lines and branches | slice 100% / 99.8%, top 99.8% / 99.6% | signoff-slice-8, signoff-top-8 (678eee4) | met |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 of 30 (16 of 20); top 26 of 30 (17 of 20) | signoff-slice-8, signoff-top-8 (678eee4) | met |
| Engine size | about 232,000 instances | 8 x 50,746 placed in the slices and 53,945 in the top | signoff-slice-8, signoff-top-8 (678eee4), placement | planned size corrected, listed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the protocol models, the RTL of both levels (frozen at 678eee4), the testbench with its reference model and four directed tests, constraints of both levels in both modes, and the flow of both levels to GDS: scan chains stitched by location, LVT clock trees with the SRAMs on the register tree, fences that place the top's stages and are lifted before the tree, repair at SS and FF with the scan enable tree included, global and detailed routing, an ECO stage on extracted wires, fill, the GDS merge and the slice's LEF and SS, TT and FF views. The slice is signed off. The project's own checks run in `make signoff` and pass at both levels, except the top's layer RC fit and stage margins below, and the directed tests, coverage, mutants and both levels' equivalence run in CI.

Open, each in `signoff/pending` with its figure:
- the top's slew at the band ends of the wires that cross a north-row slice (46 pins at SS, by up to 38 ps). The sign-off extraction gives the straight M7 run across the slice one resistor with all its coupling at the far end. On the flow's extraction the same timer reads 254.5 ps at the worst pin of signoff-top-7, and `make check-flat-timing` finds no pin over its limit. A spacing rule on M7 made it worse (481 pins), and repeaters in the channels between the columns are the candidate fix,
- the top's static IR drop (2.69% on VDD and 2.77% on VSS against 1.4%). The sign-off check feeds each slice's current in at the middle of each of its straps, and `make check-ir-spread`, with the current spread along the straps, reads 0.81% and 1.09%,
- the top's layer RC fit (95th percentile 12.99% against 12%) and stage margins (up to 173.6 ps lost after route against 85 ps), both on the new top placement, with a fit made from earlier layouts,
- and the limits that misstate the specification, listed there.

The two 'tool:' rows stay open, and their stand-in checks run in `make signoff`, until the sign-off command passes the top itself.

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

CI runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, `make ci` (the directed tests, the slice through placement with equivalence and the floorplan checks, the slice to its views, the top through placement with its equivalence and checks), and `signoff run --early` on both levels. `build/` is expected to be a link to a folder under `/var/cache`; every result is rebuilt from the committed files.

A whole sign-off run took 21 minutes at the slice and 101 minutes at the top, each with 8 jobs (signoff-slice-8, signoff-top-8), most of the top's in drc. The top's main process needs about 26 GB, so the top is best run alone, with 8 jobs.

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
