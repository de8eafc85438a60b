# Gooseberry-DBE: downlink paging-buffer engine

The engine holds downlink packets for idle UEs of a 5G UPF data-processing unit until the session manager releases or discards them. Packets arrive on a 320-bit ingress, one 256-bit beat per cycle, and are steered by context ID to one of eight identical slice partitions (`dbe_slice`, 18 SRAM macros each) under the top (`dbe_top`). A slice stores packets in 64-byte pages, keeps a descriptor per context, checks the profile's packet and byte limits, sends a Downlink Data Notification for a context's first packet and expires buffering on a timer wheel. Release commands send a context's packets out in arrival order on a 320-bit egress, and profiles and event counters sit behind APB3. The target is ASAP7 at 900 MHz, with 144 SRAM macros.

![Routed top with its eight slices (run top-final-20)](runs/top_final.png)

The top is laid out as two bands and a west strip. The north row of slices faces a north band of top logic, the south row is mirrored so that its pins face a south band, and a 39.7 um strip on the west edge joins the bands and holds the ingress and egress ports. No signal wire of the top runs over a slice, and M7 over the slices carries power only. The die is 961.0 x 480.6 um (461,875 um2).

The engine is **signed off** at both levels. In the release run, `make signoff` from a clean checkout passed every level and every own check, and the sign-off command ran with the release bars at both levels: signoff-slice-20 ended in SIGNOFF PASS with 29 checks and signoff-top-20 in SIGNOFF PASS with 31, drc, lvs, ir, electrical and setup and hold at every corner among them.

## Release 1.0

Release 1.0 is commit bec139d. Its `make -j2 signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release` from a clean clone is the release run (run record Routed Changes and Release Run, section 8), which ended in `make signoff: every level and check passed`. The sign-off command compared its figures with the recorded ones in `runs/signoff.csv`. An earlier candidate, 58eed30, passed the sign-off command at both levels but missed two own checks, `check-handoff` and `check-ir-spread-fails`, which were mended in bec139d and 0ed1d22.

Later commits change no input of a layout. They add documents and run records, the stage loss report (`make stage-losses`), and the testbench rounds that catch slice mutant 93 in every walk-queue entry (ed2ec57). The design, bench, coverage, mutant and gate-level checks of sign-off were run again with that testbench on the release layouts (fn-slice-21 and fn-top-21), and all passed.

To rebuild it, clone the repository at that commit, make `build/` a link to an empty folder under `/var/cache`, and run the command above. The layouts repeat exactly at THREADS=4. The run took 3 hours 16 minutes on this machine, and the top's sign-off process reached 40 GB of the machine's 47 GB.

## Targets and results

The figures below come from the release run of commit bec139d unless the run column says otherwise (its RTL is that of 2c31a9f, and its testbench that of 61dff1d). slice-final-20 and top-final-20 are its layouts, signoff-slice-20 and signoff-top-20 its whole sign-off runs, and the own checks ran in the same `make signoff` on the same layouts. The final DEF of slice-final-20 is identical to those of slice-final-16 and -18, and the run table (Runs, section 1) lists every run.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, release bars | signoff-slice-20 (commit bec139d) | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars | signoff-top-20 (commit bec139d) | met |
| `make signoff` | every level and own check passes | every level and check passed | release run (commit bec139d) | met |
| Ingress and egress rate, workload | 1000 beats per 1000 cycles | 1000 / 1000 | signoff-slice-20, signoff-top-20, bench (commit bec139d) | met |
| One slice, 16-, 2- and 1-beat packets | 1000 in and out | 1000 | signoff-top-20, bench (commit bec139d) | met |
| Bursts moving among sleeping slices (DR-21) | 1000 | 1000, 200 of 200 bursts seen asleep | signoff-top-20, bench (commit bec139d) | met |
| Testbench runs on RTL and both netlists | all pass | slice 15 of 15, gate level 24 of 24; top 16 of 16, gate level 24 of 24 | signoff-slice-20, signoff-top-20 (commit bec139d); again in fn-slice-21, fn-top-21 (commit ed2ec57) | met |
| Directed tests of the RTL findings | pass | 4 of 4 | `make check-directed` in the release run (commit bec139d) | met |
| Setup and hold, SS/TT/FF, extracted, both modes (slice) | no violation | setup +55.2 ps, hold +13.2 ps | signoff-slice-20, slack (commit bec139d) | met |
| Setup and hold at the top (slice views) | no violation | setup +2.5 ps (SS), hold +6.5 ps (FF), 48 of 48 items | signoff-top-20, slack (commit bec139d) | met |
| Slew and capacitance | Liberty's limits | slice none over (worst 274 ps); top none over (worst 298.1 ps at SS); port buffers on every port | signoff-slice-20, signoff-top-20, electrical (commit bec139d) | met |
| No top signal wire over a slice | none | none | `make check-floorplan-routed` on top-final-20 (commit bec139d) | met |
| Flat timing across the levels | no violation | setup +7.6 ps (SS) and +198.2 ps (FF) in func, hold +28.8 ps (SS) and +8.1 ps (FF), no pin over the slew limit | `make check-flat-timing` on top-final-20 (commit bec139d) | met |
| clk_core insertion and skew across the levels | 595 ps, 100 ps | 592.4 ps, 52.5 ps at SS | `make check-clock-tree` on top-final-20 (commit bec139d) | met |
| Clock budgets as revised: trunk, slice tree, latest register | 350, 240, 595 ps | trunks 341.3 to 346.0 ps, slice tree 236.3 ps, latest register 592.4 ps at SS | `make check-clock-tree` on top-final-20 (commit bec139d) | met |
| Clock-pin slew at TT, port registers near the mean | 60 ps; 5% of the period | slice 34.1 ps, top 34.9 ps; both checks pass | signoff-slice-20, signoff-top-20, clocks (commit bec139d) | met |
| Router markers, DRC, LVS | clean | 0 markers at both levels; slice DRC and LVS pass; top DRC and LVS pass | signoff-slice-20, signoff-top-20 (commit bec139d) | met |
| Static IR drop | 0.6% slice, 1.4% top | slice 0.54% VDD, 0.31% VSS; top 1.37% VDD, 1.34% VSS from the bump feed points | signoff-slice-20, signoff-top-20, ir (commit bec139d) | met |
| Static IR drop, slice current spread along its straps (own check) | 1.4% from the bumps to the slice pins | 1.07% VDD, 0.97% VSS; a grid of three times the resistance is refused (3.59%) | `make check-ir-spread` and its failing case on top-final-20 (commit bec139d) | met |
| Idle power | at most 15% of full load | slice 0.44%, top 3.06% | `make check-idle-power` on slice-final-20 and top-final-20 (commit bec139d) | met |
| Scan shift through every chain | all chains | 40 of 40 (slice, longest 246), 356 of 356 through the top (longest 274) | `make check-scan` on slice-final-20 and top-final-20 (commit bec139d) | met |
| No control output unknown after reset | none | none (RTL and netlists, both levels) | `make check-reset-x` on slice-final-20 and top-final-20 (commit bec139d) | met |
| Slice outline and die area | 1.2:1 at 53%, at most 41,300 um2 | 1.201:1 at 53.0%, 40,838 um2 | `make check-floorplan` on slice-final-20 (commit bec139d) | met |
| Top outline and die area | 2:1, channels at most 12 um, at most 470,000 um2 | 2.000:1, widest 11.88 um, 461,875 um2 | `make check-floorplan` on top-final-20 (commit bec139d) | met |
| SLVT share | at most 35% | slice 5.1%, top 13.0% | `make check-layout-figures` on slice-final-20 and top-final-20 (commit bec139d) | met |
| Layer RC fit: estimate against extraction, 1,000 worst paths | median 5%, 95th pct 12% | slice 0.89% / 5.47%; top 0.78% / 10.41% | `make check-rc-fit` on slice-final-20 and top-final-20 (commit bec139d) | met |
| Stage margins | no miss over 10 ps after extraction, margin covers the loss | margins 235 / 180 / 125 ps; the top lost up to 222.8 / 168.0 / 117.3 ps, the slice 119.4 / 43.1 / 24.9 ps | `make check-stage-margins` on slice-final-20 and top-final-20 (commit bec139d) | met |
| Hand-off views read back | every port within budget on the engine's Liberty | worst port +9.6 ps at SS (`cmd_ready` +24.6 ps on the view, +39.0 ps flat); TT and FF pass; LEF matches the layout | `make check-handoff` on top-final-20 (commit bec139d) | met |
| Equivalence, placed netlists to RTL | proved | proved at both levels | signoff-slice-20, signoff-top-20, equiv (commit bec139d) | met |
| Coverage | 90% of lines and branches | slice 100% / 99.8%, top 99.8% / 99.6% | fn-slice-21, fn-top-21 (commit ed2ec57) | met |
| Mutants | 85% of 30, 70% of 20 in control | slice 26 of 30 (17 of 20); top 27 of 30 (18 of 20) | fn-slice-21, fn-top-21 (commit ed2ec57) | met |
| Engine size | about 232,000 instances | 8 x 51,508 placed in the slices and 60,755 in the top | signoff-slice-20, signoff-top-20, placement (commit bec139d) | planned size corrected, listed |

## What is closed and what is open

Closed: the specification and interface, the protocol models, the RTL of both levels (frozen at 2c31a9f), the testbench with its reference model and four directed tests, the constraints of both levels in both modes, and the flow of both levels to GDS on the revised floorplan, with its routed changes at the top (Flow, section 10). Both levels are signed off with the release bars, and every own check passes. `make handoff` builds the engine's LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC and GDS with a manifest, the read-back passes at every corner, and the hand-off notes give the figures of the release run (Integration Notes). The technology set-up's cell lists are committed and checked against a new set-up, the layer RC correlation of both final layouts is recorded with pictures of its spread (run record RC Correlation), and the flow's notes say how to use it for another block (Flow, section 12).

Open, with its figure and the attempts made:
- `engine_instances` in `signoff/pending`: the engine is about 473,000 instances (8 x 51,508 + 60,755) against the specification's about 232,000; the plan's corrected sizes and the cause are given there.
- `make rc-fit` on the release layouts of 58eed30 gave a table whose 95th percentile at the top is 16.14%, over the 12% bound, so the table fitted on the first floorplan stays, at 0.78% and 10.41% (run record RC Correlation, section 3).
- The stage margins are derived again for the revised floorplan (235, 180 and 125 ps) and hold, but the losses behind them were not reduced, and the repair targets of the stages do not follow from them. `make stage-losses` shows where they arise: the slice loses its placement margin in the clock tree stage, which also buffers its ports, and the top loses its margins on the wire steps of its long strip and band nets (Layout Checks, section 3.3).
- The top's slack is thin: setup +2.5 ps at SS and hold +6.5 ps at FF in signoff-top-20, as in the first release run.
- The trunks of the clock tree are left to the tree builder. One draw of the top's layout (eco-3, from a changed SDC) gave trunks 30 ps later than another, which the clock padding step cannot shorten; a built trunk with fixed hops would remove that spread, and is not done.
- The slices' scan ports are timed against `apb_pclk` in `func` as well, under the crossing bound, though every slice chain is a `clk_core` chain; the south row's scan-input buffers are made fast enough for it instead (eco-7), because the change of constraints (eco-3) gave a new draw of the whole layout.
- Mutants that survive are argued in the Verification Plan, section 4.5: slice 5, 20, 24 and 26 over all modules and 101, 106 and 108 in control logic, and top 1, 8, 13, 92 and 102; 24, 8 and 102 need states that no run reaches.
- The style read of the source files found about 90 departures (comment style, history in comments, procedures used once, one dead procedure), which are left because those files are inputs of the release build (run record Routed Changes and Release Run, section 6).

Three figures of the specification are measured outside the limits files. The size check of sign-off allows 1.5 times the planned cells of `cells`, whose locked values are twice the plan's estimates because synthesis settings alone move the count by half. The budgets of the ready signals and the APB inputs are the specification's own and stand in `signoff/*.toml`. The insertion delay and skew of clk_core across the hierarchy are measured by `make check-clock-tree`, because sign-off counts one level's registers. The plan caps the top's die at 480,000 um2, and the locked goal is 470,000 um2. The die of 461,875 um2 meets both.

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

CI runs `signoff run ... --only lock,design,bench,coverage,mutants` at both levels, `make ci` (the directed tests, the committed cell lists against a new set-up, the slice through placement with equivalence and the floorplan checks, the slice to its views, the top through placement with its equivalence and checks), and `signoff run --early` on both levels. `build/` is expected to be a link to a folder under `/var/cache`, and every result is rebuilt from the committed files. A clean clone of f6577b9 passed all 6 steps of `.ci/run` with an empty HOME and THREADS=4 (ci-22, slice mutants 26 of 30 and 17 of 20, top 27 of 30 and 18 of 20); the later commits change documents, run records and one comment in the Makefile.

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
