# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices (run top-final-16)](runs/top_final.png)

The top is laid out as two bands and a west strip: the north row of slices faces a north band of top logic, the south row is mirrored so that its pins face a south band, and a 39.7 um strip on the west edge joins the bands and holds the ingress and egress ports. No signal wire of the top runs over a slice; M7 over the slices carries power only. The die is 961.0 x 480.6 um (461,875 um2).

The slice is **signed off**: signoff-slice-16 ended in SIGNOFF PASS with all 28 applicable checks passed, on the layout rebuilt with its clock pin on the back edge. The engine as a whole is **not signed off**. The whole top-level run signoff-top-16 ended in SIGNOFF FAIL, with 28 checks passed and two failed: electrical, with 11 pins over the slew limit at SS (listed in `signoff/pending`), and mutants, because that run took the testbench of fa9c853, which caught 24 of 30. With the final testbench of 2da0ec4, func-top-17 catches 27 of 30 and passes, with the other function checks. Every other check of the top passed in signoff-top-16, drc, lvs, ir and setup and hold among them. Own checks that still miss at the top are the clock insertion (598.7 ps against 595 ps), flat timing of the south row's scan inputs, and the stage margins.

The RTL is frozen at commit 2c31a9f. Since the earlier freeze (678eee4) the top changed for the revised floorplan and its review: one register copy per band in the second ingress stage and the first egress merge stage (the floorplan's bands), the wake raised at the ingress port for every beat and at the command port (findings DR-21 and DR-23), one reset register per unit of the top (one register could not reach both bands and the strip in a cycle), and the early-ready flag decoded from the gate state (the wake's round trip from the strip to the gate control missed by 389 ps). The slice's RTL is unchanged.

## Targets and results

Figures come from the runs named in the table, which `runs/runs.rst` also lists. slice-final-16 and top-final-16 are the layouts of commit fa9c853 (flow 224b3c6, RTL 2c31a9f), built from scratch with THREADS=4. signoff-slice-16 and signoff-top-16 are the whole sign-off runs on them with the testbench of fa9c853, and func-slice-17 and func-top-17 rerun the design, bench, coverage, mutant and gate-level checks with the testbench of 2da0ec4, which added the cases of DR-22 and DR-23 and tests for three mutant survivors. `runs/signoff.csv` holds the figures that signoff-slice-16 and signoff-top-16 recorded. The own checks ran on the same layouts with the check code of 2da0ec4. The record is `runs/revised_floorplan.rst`; the first floorplan's runs are in `runs/third_full_pass.rst`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | signoff-slice-16 | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: electrical (11 slew pins at SS) and mutants (24 of 30 with the testbench of fa9c853; 27 of 30 with that of 2da0ec4 in func-top-17); every other check passed | signoff-top-16, func-top-17 | open |
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | func-slice-17, func-top-17, bench | met |
| One slice, 16-, 2- and 1-beat packets | 1000 in and out | 1000 | func-top-17, bench | met |
| Bursts moving among sleeping slices (DR-21) | 1000 | 1000, 200 of 200 bursts seen asleep | func-top-17, bench | met |
| Testbench runs on RTL and both netlists | all pass | 12 of 12, gate level 24 of 24, at both levels | func-slice-17, func-top-17 | met |
| Directed tests of the RTL findings | pass | 4 of 4 | `make check-directed` at 2da0ec4 | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +55.2 ps, hold +13.2 ps | signoff-slice-16, slack | met |
| Setup and hold at the top (slice views) | no violation | setup +4.0 ps (SS), hold +12.2 ps (FF), 48 of 48 items | signoff-top-16, slack | met |
| Slew and capacitance | Liberty's limits | slice none over; top 11 pins over at SS (worst 447.2 ps against 320), none at TT or FF; port buffers on every port | signoff-slice-16, signoff-top-16, electrical | slice met, top open |
| No top signal wire over a slice | none | none of 65,040 nets | `make check-floorplan-routed` on top-final-16 | met |
| Flat timing across the levels | no violation | setup -112.4 ps at SS in func mode on the south row's scan inputs (48 endpoints), hold +35.7 ps (SS) and +12.9 ps (FF), 13 pins over the slew limit on the flow's extraction | `make check-flat-timing` on top-final-16 | open |
| clk_core insertion and skew across the levels | 595 ps, 100 ps | 598.7 ps, 34.7 ps at SS | `make check-clock-tree` on top-final-16 | skew met, insertion open |
| Plan's clock budgets: trunk, slice tree, latest sink | 290, 240, 530 ps | trunks 340.1 to 344.8 ps, slice tree 228 to 258 ps in its view, latest sink 598.7 ps at SS | `make check-clock-tree` on top-final-16 | open |
| Clock-pin slew at TT, port registers near the mean | 60 ps; 5% of the period | slice 34.1 ps, top 29.5 ps; both checks pass | signoff-slice-16, signoff-top-16, clocks | met |
| Router markers, DRC, LVS | clean | 0 markers at both levels; slice DRC and LVS pass; top DRC and LVS pass | signoff-slice-16, signoff-top-16 | met |
| Static IR drop | 0.6% slice, 1.4% top | slice 0.54%; top 1.37% VDD and 1.34% VSS from the bump feed points (the first floorplan read 2.69% and 2.77%) | signoff-slice-16, signoff-top-16, ir | met |
| Static IR drop, slice current spread along its straps (own check) | 1.4% from the bumps to the slice pins | 1.28% VDD, 1.21% VSS | `make check-ir-spread` on top-final-16 | met |
| Idle power | at most 15% of full load | slice 0.44%, top 3.06% | `make check-idle-power` on slice-final-16 and top-final-16 | met |
| Scan shift through every chain | all chains | 40 of 40 (slice, longest 246), 356 of 356 through the top (longest 274) | `make check-scan` on slice-final-16 and top-final-16 | met |
| No control output unknown after reset | none | none (RTL and netlists, both levels) | `make check-reset-x` on slice-final-16 and top-final-16 | met |
| Slice outline and die area | 1.2:1 at 53%, at most 41,300 um2 | 1.201:1 at 53.0%, 40,838 um2 | `make check-floorplan` on slice-final-16 | met |
| Top outline and die area | 2:1, channels at most 12 um, at most 470,000 um2 | 2.000:1, widest 11.88 um, 461,875 um2 | `make check-floorplan` on top-final-16 | met |
| SLVT share | at most 35% | slice 5.1%, top 13.1% | `make check-layout-figures` on slice-final-16 and top-final-16 | met |
| Layer RC fit: estimate against extraction, 1,000 worst paths | median 5%, 95th pct 12% | slice 0.89% / 5.47%; top 0.75% / 8.90% | `make check-rc-fit` on slice-final-16 and top-final-16 | met |
| Stage margins | no miss over 10 ps after extraction | slice holds 200 / 175 / 85 ps; the top lost up to 232.5 / 175.6 / 122.8 ps | `make check-stage-margins` on slice-final-16 and top-final-16 | slice met, top open |
| Equivalence, placed netlists to RTL | proved | proved at both levels | signoff-slice-16, signoff-top-16, equiv | met |
| Coverage | 90% of lines and branches | slice 100% / 99.8%, top 99.8% / 99.6% | func-slice-17, func-top-17 | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 (16 of 20); top 27 of 30 (18 of 20) | func-slice-17, func-top-17 | met |
| Engine size | about 232,000 instances | 8 x 51,508 placed in the slices and 60,608 in the top | signoff-slice-16, signoff-top-16, placement | planned size corrected, listed |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the protocol models, the RTL of both levels (frozen at 2c31a9f), the testbench with its reference model and four directed tests, constraints of both levels in both modes, and the flow of both levels to GDS on the revised floorplan: scan chains stitched by location, the slice's clock and `busy` pins on its back edge over a bay of rows, the top's two bands and west strip with fences that place its stages and are lifted before repair, the power grid with M7 pairs over each slice, LVT clock trees, repair at SS and FF, global and detailed routing, an ECO stage on extracted wires, fill, the GDS merge, the slice's LEF and views, and `make handoff` with the engine's LEF and Liberty at SS, TT and FF and its read-back check (`doc/integration.rst`, section 7). The slice is signed off, and every own check of the slice passes. The RTL fixes of the revised top's review (DR-19 to DR-25) are in `doc/design_review.rst` with the runs that cover them.

Open, each in `signoff/pending` with its figure and the attempts made:
- `dbe_top:electrical`: 11 pins over the slew limit at SS (worst 447.2 ps against 320), on 59 to 117 um nets along the bands driven by small repeaters, an HB1xp67 hold cell and the scan enable's leaves; the islands in the channel between the rows took the count from 31 to 11,
- `clock_insertion`: clk_core's insertion at SS is 598.7 ps against 595 ps, because the strip's registers lie up to 1,000 um of wire from the clock pin and the tree balances every register to the latest; the plan's split (290 ps trunk, 530 ps latest) does not hold either,
- `flat_timing`: flat timing misses by up to 112.4 ps on the south row's scan inputs in func mode, which sign-off's timing of the top on the slice's views passes, and reads 13 pins over the slew limit on the flow's extraction,
- `stage_margins`: the top loses up to 232.5, 175.6 and 122.8 ps after placement, clock tree and route, against 200, 175 and 85 ps,
- `engine_instances`: the engine is about 473,000 instances against the specification's 232,000, and the plan's corrected sizes are given there,
- `make check-handoff` misses by 2.7 ps on `cmd_ready` at SS on the engine's Liberty, where flat timing gives +12.7 ps (`doc/integration.rst`, section 7.1); it is not yet in `make signoff`.

Three figures of the specification are measured outside the limits files. The size check of sign-off allows 1.5 times the planned cells of `cells`, whose locked values are twice the plan's estimates because synthesis settings alone move the count by half. The budgets of the ready signals and the APB inputs are the specification's own and stand in `signoff/*.toml`. The insertion delay and skew of clk_core across the hierarchy are measured by `make check-clock-tree`, because sign-off counts one level's registers. The plan caps the top's die at 480,000 um2, and the locked goal is 470,000 um2; the die of 461,875 um2 meets both.

The layer RC fit holds at both levels with the fit of commit a0847ac; `make rc-fit` was not run again on the new layouts, because a new fit changes every layout input and the full rebuild and sign-off did not fit in this pass. A single whole sign-off run of the top on the final testbench was not made: signoff-top-16 ran with the testbench of fa9c853, and func-top-17 repeated its function checks with that of 2da0ec4. `make signoff` from a clean checkout was not run in one piece; its steps were run one by one as listed above.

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
| `make handoff` | the engine's views for chip integration in `build/handoff`, with a manifest |
| `make check-handoff` | the views read back as a user would, against flat timing |
| `make ci` | what CI runs of the flow |
| `make model` | the two protocol models (not in CI) |
| `bash .ci/run` | the CI checks |

CI runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, `make ci` (the directed tests, the slice through placement with equivalence and the floorplan checks, the slice to its views, the top through placement with its equivalence and checks), and `signoff run --early` on both levels. `build/` is expected to be a link to a folder under `/var/cache`; every result is rebuilt from the committed files. A clean clone of dc4d2fe passed all 6 steps of `.ci/run` with an empty HOME and THREADS=4; later commits change documents, the pending list and the run records only.

A whole sign-off run took about 35 minutes at the slice with 6 jobs (signoff-slice-16) and 142 minutes at the top with 8 jobs (signoff-top-16), most of the top's in drc. The top's main process needs up to 37 GB, so the top is best run alone.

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
