# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices (run top-final-6)](runs/top_final.png)

The slice is **signed off**: signoff-slice-6 ended in SIGNOFF PASS with all 27 applicable checks passed. The engine as a whole is **not signed off**. Its first whole top-level sign-off run, signoff-top-7, ended in SIGNOFF OPEN: 28 checks passed, drc among them, and two are open on the pending list, slew at 65 pins and static IR drop. For both, the sign-off command models the top coarsely (its extraction lumps a long wire's coupling at one end, and its drop check feeds each slice's current in at the middle of each strap), so their rows give 'tool:' reasons. Own checks stand in for them and pass, and they stay open until the command itself passes them.

The RTL is frozen at commit a3a930b. Its three findings against the specification, which the directed tests of `make check-directed` reproduce, are fixed there, and the testbench, coverage and mutant checks pass at both levels on it.

## Targets and results

Figures come from the runs named in the table with their commits, which `runs/runs.rst` also lists. slice-final-6 and top-final-6 are the layouts of commit a3a930b. signoff-slice-6 is the slice's sign-off run on them, and signoff-top-7 the top's whole run, with the configuration of commit 04deaeb. `runs/signoff.csv` records the figures of both. The own checks ran on the same layouts, with the check code of the commit named in each row. The records are `runs/second_full_pass.rst` and `runs/third_full_pass.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | signoff-slice-6 (a3a930b) | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 passed; electrical and ir open with 'tool:' rows | signoff-top-7 (a3a930b) | open |
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | signoff-slice-6 (a3a930b), bench | met |
| One slice, 16-, 2- and 1-beat packets | 1000 in and out | 1000 | signoff-slice-6 (a3a930b), bench | met |
| Testbench runs on RTL and both netlists | all pass | 12 of 12, gate level 24 of 24, at both levels | signoff-slice-6, signoff-top-7 (a3a930b) | met |
| Directed tests of the RTL findings | pass | 3 of 3 | `make check-directed` at a3a930b | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +52.2 ps, hold +12.5 ps | signoff-slice-6 (a3a930b), slack | met |
| Setup and hold at the top (alone, slice views) | no violation | setup +37.3 ps (SS), hold +13.6 ps (FF) | signoff-top-7 (a3a930b), slack | met |
| Slew and capacitance | Liberty's limits | slice none over; top 65 pins over at SS (worst 378.7 ps against 320), 43 at TT, 16 at FF, at the band ends of wires that cross a north-row slice | signoff-slice-6, signoff-top-7 (a3a930b), electrical | slice met, top open (tool) |
| Slew on the flow's extraction, flat (stands in for the above) | Liberty's limits | no pin over at SS or FF, both modes; least margin 206.9 ps against 320 ps | `make check-flat-timing` on top-final-6 (e991a39) | met |
| Flat timing across the levels | no violation | setup +42.30 ps, hold +12.42 ps (FF), both modes | `make check-flat-timing` on top-final-6 (e991a39) | met |
| clk_core insertion and skew across the levels | 595 ps, 100 ps | 534.2 ps, 30.1 ps at SS | `make check-clock-tree` on top-final-6 (3765ac0) | met |
| Plan's clock budgets: trunk, latest sink | 290 ps, 530 ps | trunks 296.3 to 305.0 ps, latest sink 534.2 ps at SS | `make check-clock-tree` on top-final-6 (3765ac0) | open |
| Clock-pin slew at TT, port registers near the mean | 60 ps; 5% of the period | slice 34.0 ps; top 39.3 ps | signoff-slice-6, signoff-top-7 (a3a930b), clocks | met |
| Router markers, DRC, LVS | clean | 0 markers at both levels; slice DRC and LVS pass; top LVS passes, top DRC passes on 875 sampled windows | signoff-slice-6, signoff-top-7 (a3a930b) | met |
| Static IR drop | 0.6% slice, 1.4% top | slice 0.35%; top 2.68% VDD and 2.78% VSS, at the middle nodes of the slice straps | signoff-slice-6, signoff-top-7 (a3a930b), ir | slice met, top open (tool) |
| Static IR drop, slice current spread along its straps (stands in for the above) | 1.4% from the bumps to the slice pins | 0.80% VDD, 1.09% VSS | `make check-ir-spread` on top-final-6 (e991a39) | met |
| Idle power | at most 15% of full load | slice 0.36%, top 2.50% | `make check-idle-power` on slice-final-6 and top-final-6 (a3a930b) | met |
| Scan shift through every chain | all chains | 40 of 40 (slice), 356 of 356 through the top, longest 292 | `make check-scan` on slice-final-6 and top-final-6 (a3a930b) | met |
| No control output unknown after reset | none | none (RTL and netlists, both levels) | `make check-reset-x` on slice-final-6 and top-final-6 (a3a930b) | met |
| Slice outline | 1.2:1 at 53% | 1.200:1 at 53.0% | `make check-floorplan` on slice-final-6 (a3a930b) | met |
| Top outline | 2:1, channels at most 12 um | 1.999:1, widest 11.88 um | `make check-floorplan` on top-final-6 (a3a930b) | met |
| SLVT share | at most 35% | slice 3.4%, top 0.6% | `make check-layout-figures` on slice-final-6 and top-final-6 (a3a930b) | met |
| Layer RC fit: estimate against extraction, 1,000 worst paths | median 5%, 95th pct 12% | slice 0.62% / 2.35%; top 1.67% / 8.39% | `make check-rc-fit` on slice-final-6 and top-final-6 (a3a930b) | met |
| Stage margins | no miss over 10 ps after extraction | margins 200 / 175 / 85 ps hold at both levels (route raised from 75 ps) | `make check-stage-margins` on slice-final-6 and top-final-6 (ea5dbf4) | met |
| Equivalence, placed netlists to RTL | proved | proved at both levels | signoff-slice-6, signoff-top-7 (a3a930b), equiv | met |
| Coverage | 90% of lines and branches | slice 100% / 99.8%, top 99.8% / 99.6% | signoff-slice-6, signoff-top-7 (a3a930b) | met |
| Mutants | 26 of 30, 14 of 20 in control | slice 26 of 30 (16 of 20); top 26 of 30 (15 of 20) | signoff-slice-6, signoff-top-7 (a3a930b) | met |
| Engine size | about 232,000 instances | 8 x 51,451 placed in the slices and 52,547 in the top | signoff-slice-6 (a3a930b), placement; `make check-layout-figures` on top-final-6 (a3a930b) | planned size corrected, listed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the protocol models, the RTL of both levels (frozen at a3a930b), the testbench with its reference model and directed tests, constraints of both levels in both modes, and the flow of both levels to GDS: scan chains stitched by location, LVT clock trees with the SRAMs on the register tree, fences that place the top's stages and are lifted before the tree, repair at SS and FF with the scan enable tree included, global and detailed routing, an ECO stage on extracted wires, fill, the GDS merge and the slice's LEF and SS, TT and FF views. The slice is signed off. The project's own checks run in `make signoff` and pass at both levels, except the plan's clock budgets below, and the directed tests, coverage, mutants and both levels' equivalence run in CI.

Open, each in `signoff/pending` with its figure:
- the top's slew at the band ends of the wires that cross a north-row slice (65 pins at SS, by up to 59 ps). The sign-off extraction gives the straight M7 run across the slice one resistor with all its coupling at the far end. On the flow's extraction the same timer reads 254.5 ps at the worst pin, and `make check-flat-timing` finds no pin over its limit. A spacing rule on M7 made it worse (481 pins), and repeaters in the channels between the columns are the candidate fix,
- the top's static IR drop (2.68% on VDD and 2.78% on VSS against 1.4%). The sign-off check feeds each slice's current in at the middle of each of its straps, and `make check-ir-spread`, with the current spread along the straps, reads 0.80% and 1.09%,
- the plan's clock budgets, missed by the trunks to the slices (up to 305.0 ps against 290 ps) and the latest sink (534.2 ps against 530 ps), within the specification's insertion and skew limits,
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

A whole sign-off run took about 45 minutes at the slice with 4 jobs and 98 minutes at the top with 8 jobs (signoff-top-7), most of it in drc. The top's main process needs about 26 GB, so the top is best run alone, with 8 jobs.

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
