# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices, on the release 1.2 slice (run top-final-26, commit b93b46d)](runs/top_final.png)

The top is laid out as two bands and a west strip. The north row of slices faces a north band of top logic, the south row is mirrored so that its pins face a south band, and a 39.7 um strip on the west edge joins the bands and holds the ingress and egress ports. No signal wire of the top runs over a slice, and M7 over the slices carries power only. With the release 1.2 slice of 223.128 x 184.680 um the die is 967.9 x 484.1 um (468,568 um2).

Release 1.2 mends four defects of the slice RTL and two faults of the flow and CI. Its slice is **signed off** with the release bars (signoff-slice-23, SIGNOFF PASS with 29 checks) and passes every own check. Its top (top-final-26) is **not yet signed off: the first run with the release bars on the new routed stage (rel-top-25, on top-final-25) passed every check that finished but the electrical one, which found one pin of the scan enable's tree 3.4 ps over the slew limit, and the final layout mends that pin; the whole run with the release bars on the final layout (signoff-top-26) was stopped unfinished at the end of the session, after 15 checks had passed and none had failed**. Three of the top's own checks miss: flat timing (-17.9 ps on three scan inputs timed against `apb_pclk` under the crossing bound), the clock tree's budgets (trunks up to 360.4 ps against 350 ps, the latest register at 602.3 ps against 595 ps) and the layer RC fit (15.05% at the 95th percentile against 12%). Release 1.0 (commit bec139d) is the last engine signed off at both levels before it.

## Release 1.2

The slice RTL of release 1.0 (commit 2c31a9f) broke four rules of Interface and Specification. Each is mended at its cause, and the testbench has a case for each that fails on 2c31a9f and passes now (Verification Plan, section 4.2):

| Rule | Mend | Case |
|---|---|---|
| A context's first-packet record leaves before its expired record (Interface, section 5.5) | the expiry leaves its record pending while a record of the context waits | `record_ahead_of_expiry` in `expiry` |
| A release or discard runs while packets stream to its context (Interface, sections 5.2 and 5.3) | a walk start is held only behind an admission that leaves a record pending | `commands_under_stream` in `release` |
| A buffering period that starts behind a waiting walk expires (Interface, section 5.4) | the expiry ignores the walks that ended the previous period | `period_behind_walk` in `backpressure` |
| One slice sends one release of stored short packets at 1,000 beats per 1,000 cycles after its first 16 cycles (Specification, sections 9 and 16) | the egress FIFO has nine entries | `release_rate` in `one_slice` |

The routed repair now frees the HB delay cells for its hold call alone, at both levels (Flow, section 10), and CI's early sign-off of the top runs on its placed DEF. Laying out again brought out two faults of the slice floorplan and one of the top's, which are mended too: the first rows beside a macro had a rail that no strap crossed (slice drop 0.944%, now 0.348%), the wider slice had narrowed the top's column channels to 10.96 um, where the top's routing failed, so the slice width is now sized for channels of 11.88 um (Flow, section 3.1), and on the new slice the top's command unit drifted into the column channels and `cmd_ready` missed by 62.3 ps, so it is fenced beside its pins (Floorplan and Power, section 4.1). The top's routed stage now keeps 25 ps of setup in hand, because sign-off read the worst endpoint 14.4 ps under the router's extraction, and its slew mending repeats until no pin is over 85% of the limit and reads the slews of the scan enable's tree, which the timer had left out as a constant net while sign-off judged it (Flow, section 10). The run record Release 1.2 gives the causes, the runs and the figures, including the delay cells before and after. No ECO script or metal patch lies outside the flow: every routed change runs in its `8_eco` stage.

Each figure below names its run, and the run table (Runs, section 1) gives the commit of each run. The layout slice-final-23 was built from commit 1a83e95 and top-final-26 from b93b46d, whose layout inputs equal those of every later commit; the slice built again at b93b46d gives the same routed and final DEF and views (slice-final-25). The slice's sign-off runs and own checks ran at 7119719, the top's sign-off run and own checks at b93b46d, with the present testbench. The hand-off read-back was last run on top-final-24 and is marked so.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | signoff-slice-23 (commit 7119719) | met |
| Top sign-off | SIGNOFF PASS | stopped unfinished on top-final-26 after 15 checks passed and none failed; on top-final-25 (rel-top-25): 23 checks passed, electrical failed on one pin of the scan enable's tree (323.4 ps against 320 ps), the DRC, LVS, IR and routing checks not finished | signoff-top-26 (commit b93b46d), rel-top-25 (commit a40fa7d) | open |
| `make signoff` | every level and own check passes | not run whole; its parts ran one by one: both sign-off runs at the slice passed, at the top stopped unfinished, the slice's own checks pass, three of the top's miss | signoff-slice-23, checks-slice-23, signoff-top-26, checks-top-26 (commit 7119719, b93b46d) | open |
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | signoff-slice-23, bench (commit 7119719) | met |
| One slice, 16- and 2-beat packets | 1000 in and out | 1000 in and out | signoff-slice-23, bench (commit 7119719) | met |
| One slice, one-beat packets | ingress 1000 while no operation waits, at least 16 of 17 cycles with operations; egress 1000 for one release of stored packets after its first 16 cycles, which carry at most three idle cycles | ingress 1000 with no operation waiting; one release of stored one-beat packets 1000, of three-beat packets 1000 | signoff-slice-23, bench (commit 7119719) | met |
| Bursts moving among sleeping slices (DR-21) | 1000 | 1000, 200 of 200 bursts seen asleep | signoff-slice-23, bench (commit 7119719) | met |
| Testbench runs on RTL and netlists | all pass | slice 15 of 15, gate level 24 of 24; top 16 of 16, gate level 24 of 24 on top-final-26 | signoff-slice-23 (commit 7119719), signoff-top-26 bench and gatesim (commit b93b46d) | met |
| Mutants (top) | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | signoff-top-26, mutants (commit b93b46d) | met |
| Directed tests of the RTL findings | pass | 4 of 4 | checks-slice-23 (commit 7119719) | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +36.9 ps, hold +12.3 ps | signoff-slice-23, slack (commit 7119719) | met |
| Setup and hold at the top (slice views) | no violation | on top-final-25 (rel-top-25, slack): setup +13.6 ps at SS, hold +10.2 ps at FF; the routed stage read +22.0 ps and +13.5 ps on top-final-26 | rel-top-25, slack (commit a40fa7d); routed stage of top-final-26 (commit b93b46d) | met on top-final-25 |
| Slew and capacitance (top) | Liberty's limits | on top-final-25 (rel-top-25, electrical): one pin over at SS, `load_slew41131/A` on the scan enable's tree, 323.4 ps against 320 ps; on top-final-26 the router's extraction with the scan enable free finds no pin over 85% of the limit | rel-top-25, electrical (commit a40fa7d); routed stage of top-final-26 (commit b93b46d) | not met on top-final-25 |
| Flat timing across the levels | no violation | setup -17.9 ps at SS in func on 3 endpoints (the worst `scan_in[209]` to `u_slice5`, under the crossing bound), +253.5 ps at FF; hold +33.5 ps (SS), +12.8 ps (FF); no pin over its slew limit | `make check-flat-timing` on top-final-26 (commit b93b46d) | not met |
| clk_core insertion and skew across the levels | 595 ps, 100 ps | 602.3 ps, 55.1 ps at SS; trunks 350.6 to 360.4 ps against 350 ps | `make check-clock-tree` on top-final-26 (commit b93b46d) | not met |
| No top signal wire over a slice | none | none | `make check-floorplan-routed` on top-final-26 (commit b93b46d) | met |
| Scan shift through the top | all chains | 356 of 356 through the slices, longest 274 | `make check-scan` on top-final-26 (commit b93b46d) | met |
| No control output unknown after reset (top) | none | none | `make check-reset-x` on top-final-26 (commit b93b46d) | met |
| Idle power (top) | at most 15% of full load | 2.45% | `make check-idle-power` on top-final-26 (commit b93b46d) | met |
| SLVT share (top) | at most 35% | 13.7% | `make check-layout-figures` on top-final-26 (commit b93b46d) | met |
| Layer RC fit at the top, 1,000 worst paths | median 5%, 95th pct 12% | 1.25% / 15.05% | `make check-rc-fit` on top-final-26 (commit b93b46d) | not met |
| Slew and capacitance (slice) | Liberty's limits | none over, worst 281.6 ps; port buffers on every port | signoff-slice-23, electrical (commit 7119719) | met |
| Static IR drop (slice) | 0.6% | 0.348% VDD, 0.247% VSS | signoff-slice-23, ir (commit 7119719) | met |
| Router markers, DRC, LVS (slice) | clean | 0 markers; DRC and LVS pass | signoff-slice-23 (commit 7119719) | met |
| Clock-pin slew at TT, port registers near the mean (slice) | 60 ps; 5% of the period | 36.9 ps; 9.0 ps at SS | signoff-slice-23, clocks (commit 7119719) | met |
| Idle power (slice) | at most 15% of full load | 0.35% | checks-slice-23 (commit 7119719) | met |
| Scan shift through every chain (slice) | all chains | 40 of 40, longest 254 | checks-slice-23 (commit 7119719) | met |
| No control output unknown after reset (slice) | none | none, RTL and netlist | checks-slice-23 (commit 7119719) | met |
| Slice outline and die area | 1.2:1 at 53%, at most 41,300 um2 | 1.208:1 at 53.0%, 41,207 um2 | checks-slice-23, `check-floorplan` (commit 7119719) | met |
| Top outline and die area | 2:1, channels at most 12 um, at most 470,000 um2 | 1.999:1, every channel 11.880 um, 468,568 um2 | `check-floorplan` on top-final-26 in checks-top-26 (commit b93b46d) | met |
| SLVT share (slice) | at most 35% | 3.0% | checks-slice-23 (commit 7119719) | met |
| Layer RC fit, 1,000 worst paths (slice) | median 5%, 95th pct 12% | 1.05% / 3.20% | checks-slice-23 (commit 7119719) | met |
| Stage margins (slice) | the margin covers the loss | losses 113.8 / 54.6 / 27.7 ps against 235 / 180 / 125 ps | checks-slice-23 (commit 7119719) | met |
| Equivalence, placed netlist to RTL (slice) | proved | proved | signoff-slice-23, equiv (commit 7119719) | met |
| Coverage (slice) | 90% of lines and branches | 99.6% / 99.5% | signoff-slice-23 (commit 7119719) | met |
| Mutants (slice) | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | signoff-slice-23 (commit 7119719) | met |
| Delay cells kept for hold | HB cells for hold repair alone | the routed stage adds none in the slice and 10 in the top, all in its hold call (release 1.0: 25 at the top, with slew, load and setup) | slice-final-23, top-final-26 (commit 1a83e95, b93b46d) | met |
| Stage margins at the top | no miss over 10 ps after extraction, margin covers the loss | losses 207.7 / 124.7 / 118.2 ps against 235 / 180 / 125 ps | `make check-stage-margins` on top-final-26 (commit b93b46d) | met |
| Static IR drop, slice current spread along its straps | 1.4% from the bumps to the slice pins | 1.169% VDD, 0.984% VSS; a grid of three times the resistance refused | `make check-ir-spread` on top-final-26 (commit b93b46d) | met |
| Hand-off views read back | every port within budget on the engine's Liberty | on top-final-24: worst setup +32.4 ps at SS, hold +21.5 ps at FF, no budget miss; LEF matches the layout; not run on top-final-26 | `make check-handoff` on top-final-24 (commit bac620c) | open |
| Engine size | about 232,000 instances | slice 51,980 placed, top 59,683 cells in its final netlist | signoff-slice-23, placement; `check-layout-figures` on top-final-26 (commit 7119719, b93b46d) | planned size corrected, listed |

## Release 1.0

Release 1.0 is commit bec139d, signed off at both levels with the release bars by `make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean clone (run record Routed Changes and Release Run, section 8). Its top met setup by 2.5 ps and hold by 6.5 ps, and its figures stand in the run table (Runs, section 1). Its slice RTL is that of 2c31a9f, with the four defects above.

## What is closed and what is open

Closed: the specification and interface, the protocol models, the RTL of both levels, the testbench with its reference model and four directed tests, the constraints of both levels in both modes, the flow of both levels to GDS, and the slice of release 1.2, signed off with the release bars. `make handoff` builds the engine's LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS with a manifest, and the hand-off notes give the figures of release 1.0 (Integration Notes). The technology set-up's cell lists are committed and checked against a new set-up, and the flow's notes say how to use it for another block (Flow, section 12).

Open, with its figure and the attempts made:
- The top of release 1.2 is not yet signed off: the whole run with the release bars on top-final-26 (signoff-top-26) was stopped unfinished at the end of the session. It had passed lock, rebuilt, size, structure, design, equiv, rtl, bench, coverage, gatesim, crossings, placement, mutants, power and LVS, and had not yet given its grid, macros, parasitics, electrical, slack, corners, IR, DRC, clocks, constraints, exceptions, SDC, routing, levels, goals and record verdicts. On top-final-25, whose routed stage read the scan enable's tree as a constant, the same run (rel-top-25) failed only its electrical check among those that finished (one pin 3.4 ps over the slew limit), and was stopped while its DRC ran.
- Three own checks of the top miss on top-final-26 (checks-top-26), each with a row in `signoff/pending`: flat timing, by 17.9 ps on three scan inputs of `u_slice5` and `u_slice7` timed against `apb_pclk` under the crossing bound; the clock tree, whose trunks run up to 10.4 ps over their 350 ps budget and whose latest register is 7.3 ps over 595 ps; and the committed layer RC table, 15.05% at the 95th percentile against 12%. A trial that sets the scan ports' paths between the clocks false met flat timing by 3.0 ps, but the tree builder then drew trunks of 394.5 to 410.1 ps, and a table fitted again gave 14.96%; neither is taken (run record Release 1.2, section 9).
- `make signoff` was not run whole on release 1.2; its parts ran one by one on the final layouts. The hand-off set was not built again on top-final-26, so its read-back figures and the Integration Notes' hand-off figures are older (top-final-24 and release 1.0).
- `runs/signoff.csv` keeps the top's figures of release 1.0; the top's figures of rel-top-25 lie within the record's 2% (setup +13.6 against +2.5 ps and hold +10.2 against +6.5 ps, against a tolerance of 22.2 ps; cell area and wire length of the database within 1.2%), and no run with `--record` was made at the top.
- `engine_instances` in `signoff/pending`: the engine is about 473,000 instances in release 1.0 (8 x 51,508 + 60,755) against the specification's about 232,000; the plan's corrected sizes and the cause are given there.
- `make rc-fit` on the release 1.0 layouts gave a table whose 95th percentile at the top is 16.14%, over the 12% bound, so the table fitted on the first floorplan stays (run record RC Correlation, section 3).
- The stage losses were not reduced, and the repair targets of the stages do not follow from them (Layout Checks, section 3.3).
- The trunks of the clock tree are left to the tree builder, and the built trunk of the plan is not done; two draws of this release differ by up to 50 ps in their trunks.
- The slices' scan ports are timed against `apb_pclk` in `func` as well, under the crossing bound, though every slice chain is a `clk_core` chain.
- Mutants that survive are argued in the Verification Plan, section 4.5; the slice's new draw is 26 of 30 with survivors 5, 20, 24 and 26, and 101, 106 and 108 in control logic.
- The style read of the source files found about 90 departures, which are left (run record Routed Changes and Release Run, section 6).

Three figures of the specification are measured outside the limits files. The size check of sign-off allows 1.5 times the planned cells of `cells`, whose locked values are twice the plan's estimates because synthesis settings alone move the count by half. The budgets of the ready signals and the APB inputs are the specification's own and stand in `signoff/*.toml`. The insertion delay and skew of clk_core across the hierarchy are measured by `make check-clock-tree`, because sign-off counts one level's registers. The plan caps the top's die at 480,000 um2, and the locked goal is 470,000 um2. The die of 468,568 um2 meets both.

## Building

The make targets are listed below.

| Command | Result |
|---|---|
| `make tech` | technology set-up in `build/tech` |
| `make gds LEVEL=dbe_slice` | slice from RTL to GDS, with timing reports and pictures |
| `make abstract` | slice LEF and timing views for the top |
| `make gds LEVEL=dbe_top` | top to GDS on the slice's views |
| `make equiv LEVEL=...` | placed netlist proved equal to the RTL |
| `make check-... LEVEL=...` | the project's own checks (Flow, section 11) |
| `make -j2 signoff` | both levels to GDS, the sign-off command at each, and every own check, with the hand-off |
| `make handoff` | the engine's views for chip integration in `build/handoff`, with a manifest |
| `make check-handoff` | the views read back as a user would, against flat timing |
| `make rc-fit` | the layer RC table fitted to both final layouts |
| `make ci` | what CI runs of the flow |
| `make model` | the two protocol models (not in CI) |
| `bash .ci/run` | the CI checks |

CI runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, `make ci` (the directed tests, the committed cell lists against a new set-up, the slice through placement with equivalence and the floorplan checks, the slice to its views, the top through placement with its equivalence and checks), and `signoff run --early` on the placed DEF of each level. `build/` is expected to be a link to a folder under `/var/cache`, and every result is rebuilt from the committed files. A clean clone of 7119719 passed all 6 steps of `.ci/run` with an empty HOME and THREADS=4 in 54 minutes (ci-24, slice mutants 26 of 30 and 17 of 20, top 27 of 30 and 18 of 20, and the top's floorplan checks on its placement); the later commits change documents, run records, the top's command fence (bac620c), whose placement passed the top's floorplan checks and their failing cases, the early sign-off and equivalence on this machine (checks-top-24, early-top-24), and the routed stage (5398fda, b93b46d), which CI does not run at the top and which leaves the slice's routed and final DEF unchanged (slice-final-25).

## Tools

The project needs the `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and equivalence use the tools named in Tools (in `tools/`), whose sections give their versions, command lines and which tool runs each step. OpenROAD draws the pictures and runs the floorplan and layout checks, KLayout merges the GDS, and rumur checks the protocol models.

## Layout of the repository

The folders are listed below.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sram/` | simulation models of the three SRAM macros |
| `sim/` | simulation model of the kit's clock-gate cell, for own runs |
| `tb/` | testbench and reference model |
| `model/` | protocol models |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | technology set-up with its committed lists, the stage scripts of both levels, the fitted layer RC |
| `checks/` | the project's own checks |
| `tools/` | tool layer: make includes, synthesis script, equivalence jobs, the router's own commands |
| `signoff/` | sign-off configurations, the locked limits, the pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, microarchitecture, timing, flow, floorplan, integration, verification, layout checks |
| `runs/` | run table, run records, recorded sign-off figures, layout pictures and the RC spread |
