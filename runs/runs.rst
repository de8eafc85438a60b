.. ----------------------------------------------------------------------------
.. runs.rst : table of implementation runs
.. ----------------------------------------------------------------------------

====
Runs
====

1. Table
========

Every run that decided something is listed below, with the record that
explains it. Timing of the placement runs is at SS with 5% OCV and 30 ps setup
uncertainty on ideal clocks, from the stage's own report. Hold is not timed
before the clock tree. The routed runs give the sign-off command's slack on
extracted wires (setup at SS, hold at FF) and its DRC verdict. The DRC of
signoff-top-3 and signoff-top-6 had not finished when they were stopped, and
that of top-final-6 comes from top-drc-6 and signoff-top-7.
A routed run without a figure was judged by the project's own checks alone. Overflow
is the trial global route's share of the die that asks for over 100% of the
tracks. Area is standard-cell area without macros.

=================  ========  ==============  ==========  ==========  ========  =====  =========  ====  ==========  =============================
Run                Level     Commit          Stage       WNS (ps)    TNS (ps)  Hold   Overflow   DRC   Area (um2)  Record
=================  ========  ==============  ==========  ==========  ========  =====  =========  ====  ==========  =============================
slice-synth-1      slice     before 65699bc  synthesis   met         0         --     --         --    7,205       First Slice Placement
slice-place-1      slice     before 65699bc  placement   -231.3      -449.4    --     --         --    7,205       First Slice Placement
slice-place-2      slice     65699bc+        placement   0 (+68.6)   0         --     2%         --    6,617       First Slice Placement
slice-place-256    slice     3346784 (256)   placement   0 (+57.3)   0         --     2%         --    6,600       Slice Size and CONTEXTS
slice-place-160    slice     3346784         placement   0 (+66.8)   0         --     2%         --    6,004       Slice Size and CONTEXTS
slice-place-5      slice     04afea8         placement   0 (+58.2)   0         --     --         --    --          One-Slice Egress Rate
top-place-1        top       afb1e1c         placement   0 (+78.9)   0         --     9%         --    --          Top Placement
top-place-2        top       1115208         placement   0 (+135.6)  0         --     1%         --    --          Top Placement
bench-1            top       d90aca5         testbench   --          --        --     --         --    --          One-Slice Egress Rate
bench-2            top       bef390d         testbench   --          --        --     --         --    --          One-Slice Egress Rate
bench-3            top       92bc702         testbench   --          --        --     --         --    --          One-Slice Egress Rate
slice-final-1      slice     19711d6         route       met         0         met    --         pass  --          First Full Pass
top-final-1        top       efef979         route       --          --        --     --         --    --          First Full Pass
slice-final-2      slice     ca0e3e6         route       met         0         met    --         pass  --          First Full Pass
top-final-2        top       ca0e3e6         route       --          --        --     --         --    --          First Full Pass
slice-final-3      slice     1ef39dc         route       0 (+74.8)   0         +11.3  --         pass  7,500       First Full Pass
top-final-3        top       1a55bf1         route       met         0         -9.4   --         --    --          First Full Pass
slice-final-4      slice     dcd2e71         route       0 (+75.0)   0         +11.9  --         pass  7,408       Second Full Pass
top-final-4        top       deeb178         route       --          --        --     --         --    --          Second Full Pass
top-final-5        top       8a26a3a         route       --          --        --     --         --    --          Second Full Pass
slice-final-6      slice     a3a930b         route       0 (+52.2)   0         +12.5  --         pass  7,447       Second Full Pass
top-final-6        top       a3a930b         route       0 (+37.3)   0         +13.6  --         pass  --          Second Full Pass
top-drc-6          top       a3a930b         route       --          --        --     --         pass  --          Second Full Pass
signoff-top-7      top       a3a930b         route       0 (+37.3)   0         +13.6  --         pass  --          Third Full Pass
top-ndr-7          top       04deaeb+        route       0 (+43.0)   0         --     --         --    --          Third Full Pass
slice-final-8      slice     678eee4         route       0 (+77.3)   0         +11.8  --         pass  7,407       Third Full Pass
top-layers-7       top       04deaeb+        global      --          --        --     23%        --    --          Third Full Pass
top-final-8        top       678eee4         route       0 (+23.1)   0         +13.7  --         pass  --          Third Full Pass
signoff-slice-8    slice     678eee4         route       0 (+77.3)   0         +11.8  --         pass  7,407       Third Full Pass
signoff-top-8      top       678eee4         route       0 (+23.1)   0         +13.7  --         pass  --          Third Full Pass
src-top-8          top       678eee4         testbench   --          --        --     --         --    --          Third Full Pass
place-1 to -13     top       2c31a9f-        placement   see record  --        --     5 to 12%   --    --          Revised Top Floorplan
top-13             top       81b4f3e         global      -163.0      -39,864   --     --         --    --          Revised Top Floorplan
exp-top-14         top       4322474         route       0 (+91.1)   0         --     --         --    --          Revised Top Floorplan
top-15             top       224b3c6-        route       met         0         met    --         --    --          Revised Top Floorplan
top-15-timing      top       224b3c6-        route       met         0         met    --         --    --          Revised Top Floorplan
slice-final-16     slice     224b3c6         route       0 (+55.2)   0         +13.2  --         pass  7,433       Revised Top Floorplan
top-final-16       top       fa9c853         route       0 (+4.0)    0         +12.2  5%         pass  --          Revised Top Floorplan
signoff-slice-16   slice     fa9c853         route       0 (+55.2)   0         +13.2  --         pass  7,433       Revised Top Floorplan
signoff-top-16     top       fa9c853         route       0 (+4.0)    0         +12.2  --         pass  --          Revised Top Floorplan
func-slice-17      slice     2da0ec4         testbench   --          --        --     --         --    --          Revised Top Floorplan
func-top-17        top       2da0ec4         testbench   --          --        --     --         --    --          Revised Top Floorplan
eco-1 to eco-8     top       58eed30-        route       see record  --        --     --         --    --          Routed Changes and Release Run
slice-final-18     slice     58eed30         route       0 (+55.2)   0         +13.2  --         pass  7,433       Routed Changes and Release Run
top-final-18       top       58eed30         route       0 (+2.5)    0         +6.5   --         pass  --          Routed Changes and Release Run
signoff-slice-18   slice     58eed30         route       0 (+55.2)   0         +13.2  --         pass  7,433       Routed Changes and Release Run
signoff-top-18     top       58eed30         route       0 (+2.5)    0         +6.5   --         pass  --          Routed Changes and Release Run
rc-refit-18        both      58eed30         route       --          --        --     --         --    --          RC Correlation
ci-19              both      25860b7         testbench   --          --        --     --         --    --          Routed Changes and Release Run
rel-slice-19       slice     fc5b941         route       0 (+55.2)   0         +13.2  --         pass  7,433       Routed Changes and Release Run
eco-9              top       bec139d         route       --          --        --     --         --    --          Routed Changes and Release Run
slice-final-20     slice     bec139d         route       0 (+55.2)   0         +13.2  --         pass  7,433       Routed Changes and Release Run
top-final-20       top       bec139d         route       0 (+2.5)    0         +6.5   --         pass  --          Routed Changes and Release Run
signoff-slice-20   slice     bec139d         route       0 (+55.2)   0         +13.2  --         pass  7,433       Routed Changes and Release Run
signoff-top-20     top       bec139d         route       0 (+2.5)    0         +6.5   --         pass  --          Routed Changes and Release Run
fn-slice-21        slice     ed2ec57         testbench   --          --        --     --         --    --          Routed Changes and Release Run
fn-top-21          top       ed2ec57         testbench   --          --        --     --         --    --          Routed Changes and Release Run
ci-22              both      f6577b9         testbench   --          --        --     --         --    --          Routed Changes and Release Run
rebuild-20         both      bec139d         route       --          --        --     --         --    --          Release 1.2
slice-final-23a    slice     ab0c948         route       0 (+65.9)   0         +10.6  --         --    --          Release 1.2
top-final-23a      top       ab0c948         route       0 (+9.5)    0         +11.7  --         --    --          Release 1.2
early-top-23a      top       ab0c948         placement   --          --        --     --         --    --          Release 1.2
rec-slice-23a      slice     f1b768d         route       0 (+68.6)   0         +11.3  --         --    7,620       Release 1.2
ci-23              both      4d390f5         testbench   --          --        --     --         --    --          Release 1.2
slice-final-23b    slice     6c2c8ca         route       0 (+32.8)   0         +11.4  --         --    --          Release 1.2
rel-slice-23b      slice     5fde1ae         route       0 (+51.6)   0         +11.3  --         pass  7,606       Release 1.2
top-final-23b      top       6c2c8ca         route       -147.6      -1706.6   +0.7   --         --    --          Release 1.2
slice-final-23     slice     1a83e95         route       0 (+36.7)   0         +12.8  --         --    --          Release 1.2
top-final-23       top       1a83e95         route       -62.3       -283.1    +12.6  --         --    --          Release 1.2
rec-slice-23       slice     1a83e95         route       0 (+36.9)   0         +12.3  --         --    7,612       Release 1.2
signoff-slice-23   slice     7119719         route       0 (+36.9)   0         +12.3  --         pass  7,612       Release 1.2
checks-slice-23    slice     7119719         route       --          --        --     --         --    --          Release 1.2
early-top-23       top       7119719         placement   --          --        --     --         --    --          Release 1.2
ci-24              both      7119719         testbench   --          --        --     --         --    --          Release 1.2
top-final-24       top       bac620c         route       0 (+9.1)    0         +13.3  --         --    --          Release 1.2
timing-top-24      top       bac620c         route       -5.3        -5.3      met    --         --    --          Release 1.2
checks-top-24      top       bac620c         route       --          --        --     --         --    --          Release 1.2
early-top-24       top       18469f1         placement   --          --        --     --         --    --          Release 1.2
top-eco-25a        top       83d5447+        route       0 (+21.0)   0         +13.5  --         --    --          Release 1.2
top-eco-25c        top       83d5447+        route       0 (+22.1)   0         +13.5  --         --    --          Release 1.2
top-cts-25b        top       83d5447+        clock tree  -0.2        --        --     --         --    --          Release 1.2
top-eco-25e        top       83d5447+        route       0 (+22.1)   0         +13.5  --         --    --          Release 1.2
top-final-25       top       5398fda         route       0 (+22.2)   0         +13.5  --         --    8,264       Release 1.2
slice-final-25     slice     5398fda         route       0 (+36.7)   0         +12.8  --         --    --          Release 1.2
checks-top-25      top       a40fa7d         route       --          --        --     --         --    --          Release 1.2
top-trial-25g      top       a40fa7d+        route       0 (+6.4)    0         +4.2   --         --    --          Release 1.2
rel-top-25         top       a40fa7d         route       0 (+13.6)   0         +10.2  --         --    8,264       Release 1.2
top-eco-26h        top       5398fda+        route       0 (+22.0)   0         +13.5  --         --    --          Release 1.2
top-final-26       top       b93b46d         route       0 (+22.0)   0         +13.5  --         --    8,265       Release 1.2
checks-top-26      top       b93b46d         route       --          --        --     --         --    --          Release 1.2
signoff-top-26     top       b93b46d         route       --          --        --     --         --    --          Release 1.2
bench-28           top       8e19453         testbench   --          --        --     --         --    --          Release 1.2
slice-final-28     slice     8797550         route       0 (+50.3)   0         +13.8  --         --    --          Release 1.2
top-final-28       top       8797550         route       0 (+37.8)   0         +10.1  --         --    --          Release 1.2
signoff-slice-28   slice     aacbdd3         route       0 (+57.9)   0         +13.3  --         pass  7,627       Release 1.2
checks-slice-28    slice     aacbdd3         route       --          --        --     --         --    --          Release 1.2
checks-top-28      top       aacbdd3         route       --          --        --     --         --    --          Release 1.2
signoff-top-28     top       aacbdd3         route       0 (+35.1)   0         +9.1   --         pass  8,208       Release 1.2
top-trunk-28       top       fe47a39         clock tree  -0.8        --        +15.0  --         --    --          Release 1.2
top-final-29       top       459339e         route       0 (+9.2)    0         +4.3   --         --    --          Release 1.2
rec-top-29         top       459339e         route       -0.7        -0.7      --     --         --    --          Release 1.2
early-top-29       top       459339e         placement   --          --        --     --         --    --          Release 1.2
grid-trials-30     top       459339e+        grid        --          --        --     --         --    --          Release 1.2
slice-final-30     slice     5a8266e         route       0 (+50.3)   0         +13.8  --         --    --          Release 1.2
top-final-30       top       5a8266e         route       0 (+21.5)   0         +11.6  --         --    --          Release 1.2
signoff-slice-30   slice     5a8266e         route       0 (+57.9)   0         +13.3  --         pass  7,627       Release 1.2
rec-top-30         top       5a8266e         route       0 (+0.8)    0         +11.0  --         --    7,995       Release 1.2
early-top-30       top       5a8266e         placement   --          --        --     --         --    --          Release 1.2
checks-slice-30    slice     5a8266e         route       --          --        --     --         --    --          Release 1.2
checks-top-30      top       5a8266e         route       --          --        --     --         --    --          Release 1.2
signoff-top-30     top       b7500fa         route       0 (+0.8)    0         +11.0  --         pass  7,995       Release 1.2
slice-final-31     slice     8520b55         route       0 (+50.3)   0         +13.8  --         --    --          Release 1.2
signoff-slice-31   slice     8520b55         route       0 (+57.9)   0         +13.3  --         pass  7,627       Release 1.2
bad-sdc-31         top       8520b55+        placement   --          --        --     --         --    --          Release 1.2
top-final-31       top       8520b55         route       -62.4       -69.9     +10.5  --         --    --          Release 1.2
slice-final-32     slice     9e3d345         route       0 (+50.3)   0         +13.8  --         --    --          Release 1.2
signoff-slice-32   slice     9e3d345         route       0 (+57.9)   0         +13.3  --         pass  7,627       Release 1.2
top-final-32       top       9e3d345         route       0 (+13.0)   0         +10.5  --         --    --          Release 1.2
early-top-32       top       9e3d345         placement   --          --        --     --         --    --          Release 1.2
rec-top-32         top       9e3d345         route       0 (+5.9)    0         +10.1  --         --    8,024       Release 1.2
checks-top-32      top       9e3d345         route       --          --        --     --         --    --          Release 1.2
ho-30              top       ba0d87a         route       --          --        --     --         --    --          Release 1.2
rc-trials-32       top       5a8266e+        route       --          --        --     --         --    --          Release 1.2
top-trunk-33       top       9e3d345+        route       -3.7        -13.6     +3.2   --         --    --          Release 1.2
slice-verify-33    slice     9e3d345+        route       0 (+50.3)   0         +13.8  --         --    --          Release 1.2
signoff-top-32     top       f97a65c         route       0 (+5.9)    0         +10.1  --         pass  8,024       Release 1.2
=================  ========  ==============  ==========  ==========  ========  =====  =========  ====  ==========  =============================

A WNS of 0 means that no endpoint fails, and the worst slack follows in
parentheses. "65699bc+" is that commit with the slice edits that followed it
in the working tree, which landed in 3346784. "3346784 (256)" is that commit
with ``CONTEXTS`` set to 256. "04deaeb+" is that commit with the trial rule
of the Third Full Pass in the flow. signoff-top-7 is the whole sign-off run on
top-final-6, and the setup figure of top-ndr-7 comes from a timer run of its
own on an extraction made as sign-off makes it. top-layers-7 was stopped after
global routing. signoff-slice-8 and signoff-top-8 are the whole sign-off runs
on slice-final-8 and top-final-8, and src-top-8 the bench, coverage and
mutant checks of the top on the RTL and testbench of 678eee4.

The runs of the revised top floorplan are described in Revised Top
Floorplan: Placement Trials. "2c31a9f-" means the placement trials ran the
flow as it grew toward that commit and the RTL before and after it; top-13
was stopped in detailed routing, and its global-route figure is given.
exp-top-14 ran in a build folder of its own at THREADS=4, and its setup
figure is the flow's final report. top-15 is the layout that top-15-timing
timed (the timing groups of sign-off alone), with the tree settings of
224b3c6 but before its islands; its 31 slew pins at SS and two unbuffered
command ports led to the islands and the kept port buffers. slice-final-16
and top-final-16 were built from scratch at THREADS=4, the make default.
signoff-slice-16 and signoff-top-16 are the whole sign-off runs on them with
the testbench of fa9c853, and func-slice-17 and func-top-17 rerun the design,
bench, coverage, mutant and gate-level checks with the testbench of
2da0ec4.

The trials eco-1 to eco-8 change the ECO stage of the top alone, each on the
routed database of top-final-16; "58eed30-" means the flow as it grew toward
that commit. slice-final-18 and top-final-18 are the layouts of the release
run, ``make -j2 signoff`` from a clean clone of 58eed30, and signoff-slice-18
and signoff-top-18 its whole sign-off runs.
rc-refit-18 is ``make rc-fit`` and ``make check-rc-fit`` on the release
layouts after the release run; its table missed the 12% bound at the top and
was not committed. ci-19 is ``.ci/run`` on a clean clone of 25860b7, whose
mutant draws (slice 26 of 30 and 16 of 20, top 27 of 30 and 18 of 20) are the
first on the testbench with the held-queue check written for slice mutant 93.
rel-slice-19 is ``signoff run --release`` of the slice on slice-final-18 at
fc5b941. eco-9 is the trial of the port path step on the routed database of
top-final-18. slice-final-20 and top-final-20 are the layouts of the second
release run, ``make -j2 signoff`` with ``SIGNOFF_ARGS=--release`` from a clean
clone of bec139d, and signoff-slice-20 and signoff-top-20 its sign-off runs,
both with the release bars. The final DEF of slice-final-20 equals that of
slice-final-18, and that of top-final-20 equals eco-9's. fn-slice-21 and
fn-top-21 rerun the design, bench, coverage, mutant and gate-level checks of
sign-off with the testbench of ed2ec57 on those layouts. ci-22 is ``.ci/run``
on a clean clone of f6577b9 with an empty HOME.

The runs of release 1.2 are described in its run record. rebuild-20 is the
layouts of bec139d built again on this machine at THREADS=4, with the
instance counts of release 1.0, for the delay-cell counts. slice-final-23a
and top-final-23a are the first layouts with the mended RTL and routed repair,
slice-final-23b and top-final-23b those with the rows cut back from the
macros, and slice-final-23 and top-final-23 those with the slice width sized
for the top's channels. top-final-24 adds the command fence of the top and is
the top of the final sources. The routed figures of these
layouts are the stage reports of the routed stage. rec-slice-23a and
rec-slice-23 are ``signoff run --record`` on the checks that give the recorded
figures, rel-slice-23b and signoff-slice-23 the whole runs with the release
bars. timing-top-24 is ``signoff run --only slack,electrical,clocks`` of the
top on top-final-24, stopped before its clocks group ended, and early-top-24
the early sign-off on its placed DEF.
checks-slice-23 is ``make signoff-checks-slice`` on slice-final-23, and
checks-top-24 the top's own checks of ``make signoff`` run one by one on
top-final-24. top-eco-25a, top-eco-25c and top-eco-25e are trials of the
top's routed stage on the routed database of top-final-24, with the settings
of section 9 of the run record put in by hand; top-cts-25b a trial of the
top's clock tree stage, timed at SS on placement estimates; and
top-trial-25g a whole layout of the top with the scan ports' paths between
the clocks set false in a copy of the functional constraints. top-final-25
is the top of the final sources and slice-final-25 the slice built again in
a folder of its own with the same sources. checks-top-25 is the top's own
checks run one by one on top-final-25, all but the hand-off and the checks
that lay out the top afresh. rel-top-25 is ``signoff run --release`` of the
top on top-final-25, stopped after its electrical check had failed and while
its DRC windows ran; its other figures here are those of its finished checks.
top-eco-26h is the trial of the slew mending with the scan enable free on the
routed database of top-final-25, and top-final-26, built at b93b46d in a
folder of its own, the top of the final sources. checks-top-26 is the same
set of own checks as checks-top-25 on top-final-26. signoff-top-26 is ``signoff run
--release`` of the top on top-final-26, stopped unfinished after 15 checks
had passed; an earlier run on the same layout ended when the disk filled and
is not counted. bench-28 is the paced-expiry case and the expiry, backpressure
and release runs in the simulator, on the RTL of 8e19453 and with the
pipeline of 8797550 in its place, with seeds 1, 2 and 5 (section 10.1 of the
run record). slice-final-28 and top-final-28 are the layouts of the RTL
with the paced-expiry mend, the slice built in a folder of its own and then
moved into the build folder, and signoff-slice-28, checks-slice-28,
checks-top-28 and signoff-top-28 the parts of ``make -j2 signoff`` with the
release bars, run whole at aacbdd3 on them. top-trunk-28 is the trial of the
built trunk at the clock tree stage on the placement of top-final-28, on
placement estimates. top-final-29 is the top with the slice grid of 459339e,
rec-top-29 ``signoff run --record`` on the checks that give the recorded
figures, on top-final-29, stopped before its end, and early-top-29 the early
sign-off on its placed DEF, with ``make top-ci`` passing on the same placement.
grid-trials-30 are solves of candidate grids of the top, each from the grid
stage on the floorplan of top-final-29, by the stock solver in a scratch
script outside the repository, with the slices fed at the middle of their
straps. slice-final-30 and top-final-30 are ``make gds abstract`` of both
levels at 5a8266e, each in a folder of its own and then moved into the build
folder; the slice equals slice-final-28 but for its GDS's time stamps.
signoff-slice-30 and signoff-top-30 are ``signoff run --release`` on them,
rec-top-30 ``signoff run --record`` on the checks that give the recorded
figures, early-top-30 the early run on the top's placed DEF, and
checks-slice-30 and checks-top-30 the own checks of ``make signoff`` with the
hand-off, run one by one.
slice-final-31 and top-final-31 are ``make gds abstract`` of both levels at
8520b55, which times each scan port against its chain's clock; the slice
equals slice-final-30 but for its GDS's time stamps, and signoff-slice-31 is
``signoff run --release`` on it. bad-sdc-31 is the top's placement stage in a
folder of its own with a copy of the constraints that names the wrong
``apb_pclk`` scan bits, which the stage refused. slice-final-32 and
top-final-32 are ``make gds abstract`` at 9e3d345, which sizes up the
repeaters of the worst paths at the end of the routed stage, and
signoff-slice-32 is ``signoff run --release`` on the slice. early-top-32 is
the early run on top-final-32's placed DEF, rec-top-32 ``signoff run
--record`` on the checks that give the recorded figures, checks-top-32 the
top's own checks with the hand-off, run one by one at 9e3d345 with the checks
of ba0d87a, and signoff-top-32 ``signoff run --release`` on top-final-32.
ho-30 is the hand-off read-back's two sessions on the hand-off set of
top-final-30 with their paths reported, before and after the change of
ba0d87a. rc-trials-32 are correlations of top-final-30's extraction under
other wire RC by ``checks/rc_correlate.tcl`` in a scratch folder.
top-trunk-33 is the built trunk of fe47a39 on 9e3d345, with the slew mending
of 6ed62e8, laid out to GDS in a worktree of its own, and slice-verify-33 the
slice's routed stage run again with that mending in a folder of its own.
ci-23 and ci-24 are ``.ci/run`` on clean clones with an empty HOME.
