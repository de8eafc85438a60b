# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices, on the release 1.2 slice (run top-final-32, commit 9e3d345)](runs/top_final.png)

The top is laid out as two bands and a west strip. The north row of slices faces a north band of top logic, the south row is mirrored so that its pins face a south band, and a 39.7 um strip on the west edge joins the bands and holds the ingress and egress ports. No signal wire of the top runs over a slice, and M7 over the slices carries power only. With the release 1.2 slice of 223.128 x 184.680 um the die is 967.9 x 484.1 um (468,568 um2).

Release 1.2 mends five defects of the slice RTL and two faults of the flow and CI. Both levels pass the sign-off command with the release bars on the layouts of commit 9e3d345: the slice by signoff-slice-32 (SIGNOFF PASS, 29 checks) and the top by signoff-top-32 (SIGNOFF PASS, 31 checks), with setup +5.9 ps at SS and hold +10.1 ps at FF at the top, and a static drop of 1.08% on VDD and 1.21% on VSS from the bumps to the slice pins. Every own check of the slice passes. Four own checks of the top miss and are listed in `signoff/pending`: the tree builder drew the trunk to the slice pins at 382.1 to 407.9 ps against 350 ps, so the insertion is 664.1 ps against 595 ps; with it `cmd_ready`, whose register is clocked at 644.6 ps, misses flat timing by 22.8 ps and its budget on the engine's SS view by 35.5 ps; and the layer RC fit reads 18.19% at the 95th percentile against 12%. The figures come from the layouts of commit 9e3d345 (slice-final-32, top-final-32).

## Release 1.2

The slice RTL of release 1.0 (commit 2c31a9f) broke four rules of Interface and Specification, and the first mend of the record order left a fifth case of the same rule. Each is mended at its cause, and the testbench has a case for each that fails on 2c31a9f (the fifth on 8e19453) and passes now (Verification Plan, section 4.2):

| Rule | Mend | Case |
|---|---|---|
| A context's first-packet record leaves before its expired record (Interface, section 5.5) | the expiry leaves its record pending while a record of the context waits | `record_ahead_of_expiry` in `expiry` |
| A release or discard runs while packets stream to its context (Interface, sections 5.2 and 5.3) | a walk start is held only behind an admission that leaves a record pending | `commands_under_stream` in `release` |
| A buffering period that starts behind a waiting walk expires (Interface, section 5.4) | the expiry ignores the walks that ended the previous period | `period_behind_walk` in `backpressure` |
| One slice sends one release of stored short packets at 1,000 beats per 1,000 cycles after its first 16 cycles (Specification, sections 9 and 16) | the egress FIFO has nine entries | `release_rate` in `one_slice` |
| The first-packet record leaves first also when the generator takes it one cycle after the context's expiry (Interface, section 5.5) | an operation whose context's notify operation is one stage behind is held as if the record were pending | `expiry_paced_with_records` in `expiry` |

The routed repair now frees the HB delay cells for its hold call alone, at both levels (Flow, section 10), and CI's early sign-off of the top runs on its placed DEF. Laying out again brought out two faults of the slice floorplan and one of the top's, which are mended too: the first rows beside a macro had a rail that no strap crossed (slice drop 0.944%, now 0.348%), the wider slice had narrowed the top's column channels to 10.96 um, where the top's routing failed, so the slice width is now sized for channels of 11.88 um (Flow, section 3.1), and on the new slice the top's command unit drifted into the column channels and `cmd_ready` missed by 62.3 ps, so it is fenced beside its pins (Floorplan and Power, section 4.1). The top's grid puts the M7 strap of each slice's farther rail on the slice's centre line, where the drop check feeds the slice, stands its M7 pairs every 2.7 um over the slices and widens M8 and M9 to 1.98 um, which took the drop on VSS from 1.44% to 1.21% (Floorplan and Power, section 5.1). The top's routed stage now keeps 25 ps of setup in hand, because sign-off read the worst endpoint 14.4 ps under the router's extraction, and its slew mending repeats until no pin is over 85% of the limit and reads the slews of the scan enable's tree, which the timer had left out as a constant net while sign-off judged it, and sizes up a held port buffer; the cells of every endpoint's path under 20 ps after the mending then take their SLVT twins, and the BUFx2 and BUFx3 repeaters still on such a path become BUFx4f (Flow, section 10). Each scan port is now timed against the clock of its chain alone, which took the scan inputs' flat-timing misses and the routed stage's upsizing of 985 scan repeaters away (Timing Constraints, section 5), and the hand-off read-back allows the measured shift of each clock port's driver between the routed net and the view's pin capacitance (Integration Notes, section 9.1). The run record Release 1.2 gives the causes, the runs and the figures, including the delay cells before and after. No ECO script or metal patch lies outside the flow: every routed change runs in its `8_eco` stage.

Each figure below names its run, and the run table (Runs, section 1) gives the commit of each run. The layouts slice-final-32 and top-final-32 were built from commit 9e3d345; the slice equals slice-final-30 but for its GDS's time stamps, so the own checks of the slice stand from checks-slice-30. signoff-slice-32 and signoff-top-32 are the sign-off command with the release bars on them, rec-top-32 its run with `--record` that wrote the top's figures to `runs/signoff.csv`, and checks-top-32 the top's own checks of `make signoff` with the hand-off, each run on its own (run record Release 1.2, section 11).

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | signoff-slice-32 (commit 9e3d345) | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars, the record's figures within bounds | signoff-top-32 (commit f97a65c) | met |
| `make signoff` | every level and own check passes | its parts run one by one: both sign-off runs pass, every slice check passes, four checks of the top miss (below) | signoff-slice-32, checks-top-32 (commit 9e3d345), checks-slice-30 (commit 5a8266e), signoff-top-32 (commit f97a65c) | not met |
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | rec-top-32 (commit 9e3d345), bench | met |
| One slice, 16- and 2-beat packets | 1000 in and out | 1000 in and out | rec-top-32 (commit 9e3d345), bench | met |
| One slice, one-beat packets | ingress 1000 while no operation waits, at least 16 of 17 cycles with operations; egress 1000 for one release of stored packets after its first 16 cycles, which carry at most three idle cycles | ingress 1000 with no operation waiting; one release of stored one-beat packets 1000, of three-beat packets 1000 | rec-top-32 (commit 9e3d345), bench | met |
| Bursts moving among sleeping slices (DR-21) | 1000 | 1000, 200 of 200 bursts seen asleep | rec-top-32 (commit 9e3d345), bench | met |
| Testbench runs on RTL and netlists | all pass | slice 15 of 15, gate level 24 of 24; top 16 of 16, gate level 24 of 24 | signoff-slice-32 (commit 9e3d345), signoff-top-32 (commit f97a65c) | met |
| Mutants (top) | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | signoff-top-32 (commit f97a65c), mutants | met |
| Directed tests of the RTL findings | pass | 5 of 5 | checks-slice-30 (commit 5a8266e) | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +57.9 ps, hold +13.3 ps | signoff-slice-32 (commit 9e3d345), slack | met |
| Setup and hold at the top (slice views) | no violation | setup +5.9 ps at SS, hold +10.1 ps at FF | signoff-top-32 (commit f97a65c), slack | met |
| Slew and capacitance (top) | Liberty's limits | none over, worst 300.2 ps at SS | signoff-top-32 (commit f97a65c), electrical | met |
| Static IR drop (top) | 1.4% from the bumps to the slice pins | 1.077% VDD at `u_slice3`, 1.206% VSS at `u_slice6` | signoff-top-32 (commit f97a65c), ir | met |
| Router markers, DRC, LVS, routing (top) | clean | 0 markers; DRC, LVS and routing pass | signoff-top-32 (commit f97a65c) | met |
| Flat timing across the levels | no violation | setup -22.8 ps at SS in func at `cmd_ready`, from a register clocked at 644.6 ps, +142.8 ps at FF; hold +24.7 ps (SS), +10.5 ps (FF); no pin over its slew limit | `make check-flat-timing` on top-final-32 in checks-top-32 (commit 9e3d345) | not met |
| clk_core insertion and skew across the hierarchy | 595 ps, 100 ps | 664.1 ps, 58.2 ps at SS; trunk 382.1 to 407.9 ps against 350 ps | `make check-clock-tree` on top-final-32 in checks-top-32 (commit 9e3d345) | not met |
| No top signal wire over a slice | none | none | `make check-floorplan-routed` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| Scan shift through the top | all chains | 356 of 356 through the slices, longest 274 | `make check-scan` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| No control output unknown after reset (top) | none | none | `make check-reset-x` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| Idle power (top) | at most 15% of full load | 2.46% | `make check-idle-power` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| SLVT share (top) | at most 35% | 11.6% | `make check-layout-figures` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| Layer RC fit at the top, 1,000 worst paths | median 5%, 95th pct 12% | 1.28% / 18.19% | `make check-rc-fit` on top-final-32 in checks-top-32 (commit 9e3d345) | not met |
| Slew and capacitance (slice) | Liberty's limits | none over, worst 299.7 ps; port buffers on every port | signoff-slice-32 (commit 9e3d345), electrical | met |
| Static IR drop (slice) | 0.6% | 0.264% VDD, 0.315% VSS | signoff-slice-32 (commit 9e3d345), ir | met |
| Router markers, DRC, LVS (slice) | clean | 0 markers; DRC and LVS pass | signoff-slice-32 (commit 9e3d345) | met |
| Clock-pin slew at TT, port registers near the mean (slice) | 60 ps; 5% of the period | 33.1 ps; 7.7 ps at SS | signoff-slice-32 (commit 9e3d345), clocks | met |
| Idle power (slice) | at most 15% of full load | 0.31% | checks-slice-30 (commit 5a8266e) | met |
| Scan shift through every chain (slice) | all chains | 40 of 40, longest 254 | checks-slice-30 (commit 5a8266e) | met |
| No control output unknown after reset (slice) | none | none, RTL and netlist | checks-slice-30 (commit 5a8266e) | met |
| Slice outline and die area | 1.2:1 at 53%, at most 41,300 um2 | 1.208:1 at 53.0%, 41,207 um2 | checks-slice-30 (commit 5a8266e), `check-floorplan` | met |
| Top outline and die area | 2:1, channels at most 12 um, at most 470,000 um2 | 1.999:1, every channel 11.880 um, 468,568 um2 | `check-floorplan` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| SLVT share (slice) | at most 35% | 1.7% | checks-slice-30 (commit 5a8266e) | met |
| Layer RC fit, 1,000 worst paths (slice) | median 5%, 95th pct 12% | 1.35% / 5.34% | checks-slice-30 (commit 5a8266e) | met |
| Stage margins (slice) | the margin covers the loss | losses 102.0 / 43.4 / 20.2 ps against 235 / 180 / 125 ps | checks-slice-30 (commit 5a8266e) | met |
| Equivalence, placed netlist to RTL (slice) | proved | proved | signoff-slice-32 (commit 9e3d345), equiv | met |
| Coverage (slice) | 90% of lines and branches | 99.6% / 99.5% | signoff-slice-32 (commit 9e3d345) | met |
| Mutants (slice) | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | signoff-slice-32 (commit 9e3d345) | met |
| Delay cells kept for hold | HB cells for hold repair alone | the routed stage's hold call adds 7 in the top and none in the slice (release 1.0: 25 at the top, with slew, load and setup); top-final-32 holds 8,244 delay cells, and its routed hold call added 2 | slice-final-28, top-final-28 (commit 8797550), top-final-32 (commit 9e3d345) | met |
| Stage margins at the top | no miss over 10 ps after extraction, margin covers the loss | losses 222.8 / 133.6 / 97.7 ps against 235 / 180 / 125 ps | `make check-stage-margins` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| Static IR drop, slice current spread along its straps | 1.4% from the bumps to the slice pins | 1.143% VDD, 0.983% VSS; a grid of three times the resistance refused | `make check-ir-spread` on top-final-32 in checks-top-32 (commit 9e3d345) | met |
| Hand-off views read back | every port within budget on the engine's Liberty, view within its bounds of flat timing | `cmd_ready` misses its budget by 35.46 ps on the SS view; every view within its bounds of flat timing; hold +11.9 ps at FF; LEF matches the layout | `make check-handoff` on top-final-32 in checks-top-32 (commit 9e3d345) | not met |
| Engine size | about 232,000 instances | slice 52,130 placed, top 58,055 placed | signoff-slice-32, rec-top-32 (commit 9e3d345), placement | planned size corrected, listed |

## Release 1.0

Release 1.0 is commit bec139d, signed off at both levels with the release bars by `make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean clone (run record Routed Changes and Release Run, section 8). Its top met setup by 2.5 ps and hold by 6.5 ps, and its figures stand in the run table (Runs, section 1). Its slice RTL is that of 2c31a9f, with the four defects above.

## What is closed and what is open

Closed: the specification and interface, the protocol models, the RTL of both levels, the testbench with its reference model and five directed tests, the constraints of both levels in both modes, with each scan port timed against its chain's clock, the flow of both levels to GDS, and both levels of release 1.2 through the sign-off command with the release bars (signoff-slice-32, signoff-top-32). `make handoff` builds the engine's LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS with a manifest, and the Integration Notes give the figures of top-final-32. The technology set-up's cell lists are committed and checked against a new set-up, and the flow's notes say how to use it for another block (Flow, section 12).

Open, with its figure and the attempts made:
- Four own checks of the top miss on top-final-32 (checks-top-32), each with a row in `signoff/pending`, so `make signoff` would not pass whole; its parts were run one by one on the final layouts.
  - The clock tree: the tree builder drew the trunk to the slice pins at 382.1 to 407.9 ps against 350 ps, and the insertion is 664.1 ps against 595 ps (skew 58.2 ps). On top-final-30 the same flow gave 344.2 ps and 586.4 ps: the builder's trunk changes with the netlist. The plan's built trunk, laid out to GDS for the first time (top-trunk-33, a worktree outside the flow), read 370.7 to 385.2 ps routed and 664.1 ps of insertion, so it is not taken in (run record Release 1.2, section 11.5).
  - Flat timing: `cmd_ready` misses by 22.8 ps at SS, launched by `u_reset.init_done`, whose clock arrives at 644.6 ps; the same register makes `cmd_ready` miss its budget by 35.46 ps on the engine's SS view in the hand-off read-back. The scan-input misses of top-final-30 are gone.
  - The layer RC fit: 18.19% at the 95th percentile against 12%. The worst paths' long channel nets hold 0.24 to 0.26 fF/um where the estimate's one wire RC holds 0.163; a wire RC fitted to the nets of the worst paths gave 14.03% with a median of 4.42% (rc-trials-32, not committed; run record Release 1.2, section 11.4).
- The top's setup margin at sign-off is +5.9 ps at SS.
- The slice trees take 242.0 ps from their clock pins on top-final-32, against the plan's split of 240 ps.
- slice-final-32 and top-final-32 were built at 9e3d345, before the slew mending learnt to size a held port buffer (6ed62e8), which changes nothing where no held driver is over the share; the slice rebuilt with it gave the same databases (slice-verify-33), and the top was not rebuilt.
- The grid was sized by trial solves in a scratch script outside the repository (grid-trials-30); sign-off's drop check then gave the same figures.
- `engine_instances` in `signoff/pending`: the engine is about 475,000 instances in release 1.2 (8 x 52,130 + 58,055 placed, signoff-slice-32 and rec-top-32) against the specification's about 232,000; the plan's corrected sizes and the cause are given there.
- The stage losses were not reduced, and the repair targets of the stages do not follow from them (Layout Checks, section 3.3).
- Mutants that survive are argued in the Verification Plan, section 4.5; the slice's draw is 26 of 30 with survivors 5, 20, 24 and 26, and 101, 106 and 108 in control logic.
- The paced-expiry case fails on 8e19453 only where the record port opens 36 to 97 cycles before the tick, and with 64 armed contexts; with eight, one opening in 97 showed the fault (run record Release 1.2, section 10.1).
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

CI runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, `make ci` (the directed tests, the committed cell lists against a new set-up, the slice through placement with equivalence and the floorplan checks, the slice to its views, the top through placement with its equivalence and checks), and `signoff run --early` on the placed DEF of each level. `build/` is expected to be a link to a folder under `/var/cache`, and every result is rebuilt from the committed files. A clean clone of 7119719 passed all 6 steps of `.ci/run` with an empty HOME and THREADS=4 in 54 minutes (ci-24). The later commits change documents, run records, the slice RTL and the testbench (8797550, 425941d), whose directed tests, bench, coverage and mutants passed at both levels in signoff-slice-28 and signoff-top-28, the top's command fence (bac620c), the routed stage (5398fda, b93b46d, 5a8266e, 9e3d345, 6ed62e8), which CI does not run at the top, the top's slice grid (459339e, be74d39), the top's scan-port constraints and the placement stage's guard on them (8520b55), whose placed top passed the early sign-off on this machine (early-top-32) and the floorplan checks in checks-top-32, and the hand-off read-back (ba0d87a), which CI does not run.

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
