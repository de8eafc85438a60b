.. ----------------------------------------------------------------------------
.. release_1_2.rst : record of the slice mends and the release 1.2 layout
.. ----------------------------------------------------------------------------

===========
Release 1.2
===========

1. Starting Point
=================

The slice RTL of release 1.0 (commit 2c31a9f) broke four rules of Interface
and Specification, and two flow steps fell short of the requirements. Each is
mended at its cause in commits 62668a9 to ab0c948, and each RTL defect has a
case in the testbench. Laying both levels out again brought out two more
faults of the slice floorplan, mended in 6c2c8ca and 1a83e95 (sections 5 and
6), and the top on the new slice needed a fence for its command unit
(section 8), and its routed stage two mends of its own (section 9). A fifth
slice defect of the record order, left by the first mend, is mended in
8797550 (section 10). The layouts of the final sources are slice-final-28
and top-final-28, and their sign-off is given in section 10.

==============================  ================================================  ========
Finding                         Cause and mend                                    Commit
==============================  ================================================  ========
Expired record ahead of the     An expiry built its record whenever the record    62668a9
first-packet record             FIFO had room. It now leaves the record pending
                                while a record of the context waits, as the
                                walk starts do.
Release or discard never        A walk start was held behind any admission of     a6286e1
starts under a stream of        its context one stage ahead. It is now held only
short packets                   behind one that leaves its first-packet record
                                pending.
New buffering period behind a   The expiry counted the walk of a discard, expiry  c553ee1
waiting walk never expires      or one-packet release of the previous period as
                                running. Those walks, which empty the context
                                at their start, are left out of its lookup.
One release of one-beat or      The reader counts its two reads in flight as      7b617d4
three-beat packets: 917 and     held, so with eight FIFO entries the fourth beat
901 beats per 1,000 cycles      of the next batch came too late for the offer
                                that the next grant takes. The FIFO has nine.
Routed repair used the delay    The routed stage freed the HB cells around one    fceee2b,
cells for slew, load and setup  call that repaired limits, setup and hold. It     ab0c948
                                now repairs limits and setup with them barred,
                                then hold alone with them free.
CI's early sign-off of the top  ``.ci/run`` named the synthesized netlist. It     ab0c948
ran on its netlist              now names the top's placed DEF.
Slice drop 0.944% in one row    The first full row above the page macros met no   6c2c8ca
                                core strap. Rows are cut 1.6 um from the top
                                and bottom edges of every macro.
Top's column channels 10.96 um  The wider slice passed a column step. Its width   1a83e95
                                is raised to leave channels of 11.5 to 11.9 um.
``cmd_ready`` 62.3 ps late      The command unit is fenced in the north band      bac620c 
                                beside its pins.
Expired record ahead of the     The generator clears a pending bit when S0        8797550
first-packet record when the    takes its notify operation, which builds the
notify operation is one stage   record in S3. An operation with that notify
behind                          operation one stage behind is now held as if
                                the bit were set.
==============================  ================================================  ========

2. Testbench Cases
==================

Each case was run on the RTL of 2c31a9f and on the mended RTL, in the
simulator with seeds 1, 2, 3 and 7 and in a Verilator build of the bench with
seed 1. On 2c31a9f each fails in its run with the first line below, and on
the mended RTL all twelve runs pass. The other eight runs pass on both.

.. code-block:: text

   one_slice     cycle 26481 ERROR one slice, release of 360 stored one-beat packets: egress 916 beats per 1000 cycles
   release       cycle 78062 ERROR release of context 1120 under a stream of 1-beat packets, phase 0: first packet
                 not on egress within 300 cycles of the command, with 112 packets held
   expiry        cycle 35555 ERROR expired record naming packet 8797 (context 805 slice 5 index 100, 64 bytes, 2 beats,
                 KIND_NORMAL) came before the first-packet record of packet 8797 (...)
   backpressure  cycle 50126 ERROR context 1208, new period 20 cycles after the expiry of the last behind a waiting
                 walk: packet 2339 (...), first packet of the new period, did not expire by cycle 50126

On 2c31a9f, 10 of the 12 rounds of ``commands_under_stream`` fail and 64
packets are dropped once the page store fills. Three-beat packets fail in two
of their three phases, and six-beat packets, tried once, in two of six. The
expired record of ``record_ahead_of_expiry`` led by 56 and 25 cycles. None of
the eight new periods of ``period_behind_walk`` expires. On the mended RTL a
release under a stream sends its first packet 26 to 47 cycles after the
command, and every new period expires at its second tick.

The reference model needed one change for ``period_behind_walk``. It took
every packet older than the head of an expired record for gone, so the old
period's packets, which the waiting release still holds, failed the record.
Once the head has had its first-packet record, the model now keeps the
packets that a release holds.

The RTL changes also changed the slice's mutant draw. ci-23, ``.ci/run`` on a
clean clone of 4d390f5, caught 25 of 30 slice mutants against the 85% bar:
the new draw held mutant 22, which drops bit 0 of the bytes that a release
walk waiting in the second entry of the end queue credits to an admission,
and no run reached that state. The case ``end_queue_second_bytes`` in
``release`` now checks an admission that exactly fits the byte limit while
its context's release end waits there, with an odd byte count. It fails with
the mutation applied by hand and passes on the RTL, and the slice's draw is
26 of 30 and 17 of 20 in control logic (signoff-slice-23).

3. Egress Rate
==============

A cycle model of the page reader, the egress FIFO, the offer and the top's
grant control gives the figures below for one release of stored packets of
one slice with ``egr_ready`` high. The steady rate is counted from the
twenty-first beat to the last.

============  ============  =============  ===============  ==================
Beats each    FIFO depth    Idle cycles    Steady rate      Most beats held
============  ============  =============  ===============  ==================
1 (360)       8             35             916              7
1 (360)       9             3              1,000            7
3 (120)       8             41             901              7
3 (120)       9             3              1,000            7
2 (180)       8             2              1,000            6
4 (90)        8             0              1,000            4
============  ============  =============  ===============  ==================

The FIFO never holds more than seven beats without a stall, so the ninth entry
only lifts the reservation of the reads in flight. Sixteen entries give the
same figures as nine. Mixed lengths of 1 to 5 beats also reach 1,000 with
nine. Two other mends reach 1,000 in the model with eight entries and were
not taken. Counting the beat that leaves in the next cycle as gone needs
``out_stall`` before its register, against the rule of Interface, section
11.1 that every slice input is registered. Offering a packet when the read of
its first beat is issued changes the offer rule of Specification, section 9,
and lengthens the path into ``out_beats``. The ninth entry raised the slice's
synthesized cell area from 6,104.8 to 6,275.0 um2, and the die at 53% from
40,838 to 41,178 um2, which narrowed the top's channels (section 6).

4. Delay Cells
==============

The HB delay cells in each stage's database are counted below, before the
mend (rebuild-20, the layouts of bec139d built again, which give the instance
counts of release 1.0) and after it (slice-final-23 and top-final-23).

==================  ========  ========  =========  ===========
Layout              Tree      Global    Routed     Final
==================  ========  ========  =========  ===========
rebuild-20 slice    3,221     3,658     3,658      3,658
slice-final-23      2,829     3,355     3,355      3,355
rebuild-20 top      5,613     8,596     8,621      8,621
top-final-23        6,141     10,635    10,633     10,633
top-final-24        6,044     8,163     8,172      8,172
top-final-26        6,044     8,163     8,173      8,173
==================  ========  ========  =========  ===========

The routed stage added 25 delay cells at the top before the mend, all in
one call with slew, load and setup. After it, the stage added none in the
slice and in top-final-23, where its hold call found no end under the margin,
and 9 in top-final-24, all in its hold call, which raised hold from +0.07 ps
to +8.3 ps on the router's extraction. top-final-26 (section 9), like
top-final-25, adds 10, all in its hold call as well, with the same effect
(+0.08 to +8.4 ps). The earlier stages free the delay
cells for hold repair alone, as before, and the top's larger count there
comes from its new placement. The slice's hold at its input pins in the FF
view rose by 3 ps on average (108.0 to 111.3 ps in slice-final-23a).

5. Supply Drop Beside the Macros
================================

The first sign-off of the slice with these sources (rec-slice-23a, the
figure checks alone) failed its drop check, as the line below shows. The
drop was confined to one row, the first full row above the page macros,
whose rails no core strap crossed between the page channels.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1323 s
           fail drop/VDD: 0.944 % (at most 0.6), 6.61 mV at clkbuf_1_0_0_clk_core (103.032, 85.59)

The core M5 straps stop at the macro halo and start again at the next point
of their own grid, 0.56 um above the halo of the page macros, so both rails
of that row and one rail of the row above it met no strap. The tree builder
had put the BUFx16f at the first level of the clock tree there. The old
layouts had the same gap with no large cell in it. The rows are now cut
1.6 um above and below every macro instead of 1 um (commit 6c2c8ca), and the
slice was laid out again. slice-final-23b then read 0.263% on VDD and 0.257%
on VSS, and the final slice-final-23 reads 0.348% on VDD, at a leaf clock
buffer, and 0.247% on VSS (rec-slice-23).

6. Column Channels of the Top
=============================

With the rows cut, the slice was laid out again (slice-final-23b) and the top
on its views (top-final-23b). The detailed route left 13 markers after 16
rounds, and the routed repair ended at -147.6 ps of setup with 328 pins at or
over the slew target, every round undone for new markers or lost checks. The
global route had its tightest area at (259.9, 231.4) to (262.2, 233.7) um,
where the channel between the rows meets the first column channel beside the
clock root gates, at 135% of what detailed routing fills with ease.

The top's column pitch is the slice width plus the widest channel under
12 um, in whole steps of 1.728 um. The ninth egress entry had made the slice
0.864 um wider, past a step, so the column channels fell from 11.83 um to
10.96 um. The first top with these channels (top-final-23a) had closed only
narrowly, with the router's repair reporting crowded wires. The slice width is
now raised to the next width that leaves a channel between 11.5 and 11.9 um
(commit 1a83e95), which gives a slice of 223.128 x 184.680 um (41,207 um2,
aspect 1.208) and a top of 967.896 x 484.110 um (468,568 um2) with every
channel at 11.880 um and bands 1.6 um higher than in release 1.0.

7. Early Sign-off of the Top
============================

early-top-23 is ``signoff run --early`` of the top on the placed DEF of
top-final-23, as ``.ci/run`` now runs it. It ended in SIGNOFF PARTIAL with 5
checks passed, among them the taps, judged on all 43,769 row cells, and the
constraints, with 46,980 timed endpoints. The same run on the placed DEF of
top-final-23a (early-top-23a) passed too.

8. Sign-off
===========

The top's figures in ``runs/signoff.csv`` come from release 1.0, and a run
with the release bars compares its figures with that file, so each level is
first run with ``--record`` on the checks that give those figures, and then
whole with ``--release``. rec-slice-23 recorded the slice's figures on
slice-final-23, and signoff-slice-23, the whole run with the release bars on
the same layout, ended as below (the verdict lines are in
``runs/release_signoff_23.txt``).

==============================  ====================================================
Figure                          signoff-slice-23
==============================  ====================================================
Verdict                         SIGNOFF PASS, 29 checks, release bars
Setup, hold                     +36.9 ps (SS), +12.3 ps (FF)
Worst slew                      281.6 ps at SS, no pin over the limit
Static drop                     0.348% VDD, 0.247% VSS
DRC, LVS, equivalence           pass; 408 outputs and 10,139 registers proved
Bench, gate level               15 of 15, 24 of 24
Coverage                        99.6% of lines, 99.5% of branches
Mutants                         26 of 30, 17 of 20 in control logic
Placed cells, cell area         51,980, 7,612 um2
Power (workload, TT)            86.4 mW
Record                          44 of 44 figures within 2% of rec-slice-23
==============================  ====================================================

Every own check of the slice passed on slice-final-23 (checks-slice-23,
``make signoff-checks-slice``), as listed below.

====================================  ==================================================
Check                                 Figure
====================================  ==================================================
``check-directed``                    4 of 4 directed tests pass
``check-floorplan``                   every target met, a south-edge pin refused
``check-scan``                        40 of 40 chains, longest 254, a swapped pair refused
``check-reset-x``                     no control output unknown in the RTL or netlist
``check-idle-power``                  0.35% of the load power, load as idle refused
``check-layout-figures``              utilization 53.0% to 56.3%, SLVT 3.0%
``check-rc-fit``                      median 1.05%, 95th percentile 3.20%
``check-stage-margins``               losses 113.8, 54.6 and 27.7 ps against 235, 180
                                      and 125 ps, a raised SPEF refused
====================================  ==================================================

The top laid out on slice-final-23 (top-final-23) routed with no marker, but
its routed repair ended at -70.7 ps of setup, and the report of the routed
stage, after its later steps, gives -62.3 ps worst and -283.1 ps in total.
The worst ends are listed below.

===============================================  =============================  ========
Start                                            End                            Slack
===============================================  =============================  ========
``u_command.u_skid.in_ready``                    ``cmd_ready``                  -62.3 ps
``u_slice7``                                     ``u_egress.band_beat[385]``    -28.5 ps
``u_ingress.slice_in_data[415]``                 ``u_slice7``                   -20.5 ps
``u_slice7``                                     ``u_egress.band_beat[613]``    -18.7 ps
``u_slice3``                                     ``u_egress.band_beat[145]``    -18.4 ps
===============================================  =============================  ========

At global route the worst end was ``cmd_ready`` at -165.9 ps from
``u_reset.u_port_sync``, and ``egr_valid`` from the same register was at
-87.3 ps. That register masks the four handshake outputs, which lie on the
west and north edges up to 700 um apart. The placer put the command skid
register in the middle column channel 118 um below the north band, and the
gate that joins it with the mask in the west column channel. The wider
column pitch puts the east column's slice pins 5.2 um further from the band
stages than in release 1.0, whose top met setup by 2.5 ps.

The command unit and the fan-in of the ``cmd_ready`` driver were then
fenced in the north band just west of the north notification group, beside
the command pins (commit bac620c, 367 cells). The other fences of the top are
unchanged. The top on the same slice (top-final-24) compares with
top-final-23 as below, from the stage reports.

====================================  ==============  ==============
Figure                                top-final-23    top-final-24
====================================  ==============  ==============
Worst setup after placement           +16.7 ps        +71.3 ps
Worst setup after the tree            -76.5 ps        +9.0 ps
Worst setup at global route           -165.9 ps       -29.5 ps
Total setup at global route           -1,799.7 ps     -102.6 ps
Router markers after detailed route   0               0
Routed stage, setup and hold          -62.3, +12.6    +9.1, +13.3
====================================  ==============  ==============

The top's own checks of ``make signoff`` ran one by one on top-final-24
(checks-top-24). Four of them miss, as listed below, and the others pass.

====================================  =========================================================  ======
Check                                 Figure                                                     State
====================================  =========================================================  ======
``check-floorplan``, routed           every target met, no net over a slice                      pass
``check-scan``                        356 of 356 chains through the slices, longest 274          pass
``check-reset-x``                     no control output unknown                                  pass
``check-idle-power``                  2.45% of the load power                                    pass
``check-flat-timing``                 func SS setup -18.5 ps on 2 ends, ``scan_in[209]`` to      miss
                                      ``u_slice5`` under the crossing bound; FF +249.9 ps;
                                      hold +33.5 ps (SS) and +12.8 ps (FF)
``check-clock-tree``                  602.3 ps insertion against 595 ps and 56.1 ps skew at SS;  miss
                                      trunks 350.4 to 359.5 ps against 350 ps
``check-layout-figures``              SLVT 13.7%                                                 pass
``check-rc-fit``                      median 1.25%, 95th percentile 15.90% against 12%           miss
``check-stage-margins``               losses 214.5, 134.8 and 129.1 ps against 235, 180 and      miss
                                      125 ps
``check-ir-spread``                   1.169% VDD, 0.984% VSS                                     pass
``check-handoff``                     SS setup +32.4 ps, FF hold +21.5 ps, no budget miss        pass
====================================  =========================================================  ======

Every failing case of these checks was refused as before. The flat scan-input
miss and the trunks are the weaknesses that release 1.0 listed as open (the
scan ports timed against ``apb_pclk``, and a trunk that varies by about
30 ps between draws), now over their bounds on the larger top. The worst
losses of the routed stage are the slice input pins of ``u_slice7`` in the
south-east corner.

timing-top-24 ran the sign-off command's timing groups alone on top-final-24
(``--only slack,electrical,clocks``). Its verdict lines are below. Hold is
met at every corner. The clocks group had not finished after 38 minutes and
was stopped unjudged. The early sign-off of
the top on the placed DEF of top-final-24 passed its 5 checks (early-top-24),
and ``make equiv LEVEL=dbe_top`` proved that placement equal to the RTL.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1912 s
           fail slew/func/SS: 1 pins over; worst load_slew41131/A 0.3238 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew41131/A 0.3238 ns (at most 0.32)
   FAIL  slack        47 of 48 items passed, 1912 s
           fail setup/func/SS: -0.005254 ns (at least 0), u_ingress.slice_in_data[367]$_DFF_P_/QN
           to u_slice7/in_data[111]; 1 of 22704 endpoints miss, by 0.005254 ns in all

The miss is a path of the south band's second broadcast stage to the pins of
the slice in the south-east corner, the same corner whose input pins lost the
most at the routed stage.

The top's next layouts and their sign-off runs follow in section 9.

9. The Top's Routed Stage
=========================

timing-top-24 read setup 14.4 ps under the routed stage's own extraction at
the input pins of ``u_slice7`` (-5.3 ps against +9.1 ps), and one pin 3.8 ps
over the slew limit that the stage had measured under 90% of it. Both are
figures of the top's ``8_eco`` stage, and the stages before it give the same
files at THREADS=4, so the trials below start from the routed database of
top-final-24 and change that stage alone.

============  ===============================================  ============  ==================  ===================
Layout        Routed stage of the top                          Setup, hold   Flat timing, func   Flat slew, pins
                                                               (routed)      SS setup            over the limit
============  ===============================================  ============  ==================  ===================
top-final-24  setup margin 10 ps, one slew mending at 90%      +9.1, +13.3   -18.5 ps, 2 ends    none
top-eco-25a   margin 25 ps, one mending at 85%, scan input     +21.0, +13.5  -34.9 ps, 6 ends    7, worst 358.4 ps
              repeaters BUFx16f
top-eco-25c   as top-eco-25a with BUFx12f scan repeaters       +22.1, +13.5  -17.9 ps, 3 ends    7, worst 434.3 ps
top-eco-25e   as top-eco-25c, mending up to three rounds       +22.1, +13.5  -17.9 ps, 3 ends    1, 332.5 ps
top-final-25  as top-eco-25c, mending up to six rounds         +22.2, +13.5  -17.9 ps, 3 ends    none
top-final-26  as top-final-25, slews read with the scan        +22.0, +13.5  -17.9 ps, 3 ends    none
              enable free
============  ===============================================  ============  ==================  ===================

The setup margin of the routed stage is 25 ps at the top (commit 5398fda).
With it the routed stage ends at +22.2 ps, and its loss in the stage margins
check falls from 129.1 ps to 118.1 ps, within the 125 ps margin.

The Liberty tables put the LVT BUFx16f 4 ps ahead of the BUFx12f at the
32 fF that each hop of about 120 um of a scan input loads, for the same
input capacitance. In top-eco-25a the stronger repeaters still took 74 to
109 ps a hop, which is mostly wire, the port buffer of ``scan_in[213]`` took
56.5 ps, and the worst scan-input miss grew to -34.9 ps, so the repeaters
stay BUFx12f.

The pins over the slew limit in top-eco-25a and top-eco-25c are inputs of
repeaters in the south band fed by outputs of ``u_slice6``, on nets of about
150 um. The slew mending had measured them under its share, and the routes
that followed lengthened them from about 143 to 158 um; with the slice's
view and the final SPEF the worst read 426.6 ps. The mending now extracts
and mends again until a round finds no pin over its share, for at most six
rounds (commit 5398fda). In top-final-25 the rounds mended 17, 19, 11, 4 and
4 pins, and the sixth found none.

top-final-25 is ``make gds abstract LEVEL=dbe_top`` at 5398fda. Its final DEF
equals that of the same stage built by hand in the trial.

The first sign-off run of top-final-25 with the release bars (rel-top-25,
stopped once its verdict was settled; its verdict lines are in
``runs/release_signoff_25.txt``) met setup and hold, +13.6 ps at SS and
+10.2 ps at FF, but its electrical check found the same pin as on
top-final-24 over the slew limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 5848 s
           fail slew/func/SS: 1 pins over; worst load_slew41131/A 0.3234 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew41131/A 0.3234 ns (at most 0.32)

``load_slew41131`` is a BUFx2 of the scan enable's tree in the south band,
fed over 134 um by another BUFx2. Both extractions give that net about the
same wiring (4.5 kohm, 31.5 fF in sign-off's, 4.5 kohm and 34.8 fF in the
router's), but the scan enable is a constant in both modes, and the flow's
timer, which holds it by case analysis, read the driver's output at 0 ps
and the pin at 168.5 ps. The tree is held through the routed repair, and
the slew mending read the slews with the case analysis in force, so no step
after global routing saw the pin. The mending now frees the scan enable
while it reads slews (commit b93b46d). On the routed database of
top-final-25 (trial top-eco-26h) it mended 25, 11, 14, 5, 3 and 3 pins in its
six rounds, ``load_slew41130`` among them (BUFx2 to BUFx4), and with the scan
enable free no pin of the final layout is over 85% of the limit. top-final-26
is ``make gds abstract LEVEL=dbe_top`` at b93b46d, built in a folder of its
own; its final DEF equals the trial's. Its routed stage ends at +22.0 ps of
setup and +13.5 ps of hold, with no router marker.

signoff-top-26 is ``signoff run --release`` of the top on top-final-26. It was
stopped unfinished at the end of the session, 65 minutes in. By then lock,
rebuilt, size, structure, design, equiv, rtl, bench, coverage, gatesim,
crossings, placement, mutants, power and LVS had passed and no check had
failed; grid, macros, parasitics, electrical, slack, corners, IR, DRC,
clocks, constrained, exceptions, SDC, routing, levels, goals and record had
given no verdict. The new mending
loop is in the common routed stage, and the slice does not mend slew: the
slice built again with it (slice-final-25, in a folder of its own) gives the
same routed and final DEF, timing views and LEF as slice-final-23, and a GDS
that differs only in the time stamps of its records.

Three more trials were read and not taken:

* The layer RC table fitted again on the extraction of slice-final-23 and
  top-final-24 gives the top a median error of 5.63% and a 95th percentile
  of 14.96%, against 1.25% and 15.90% with the committed table, so the
  committed table stays.
* Sizing the 17 buffers between the clock port and the slices' root gates
  to BUFx16f after the tree was built (top-cts-25b) brought the tree stage's
  arrival at the pins of ``u_slice0`` and ``u_slice4`` from 360.7 and 360.1 ps
  to 347.5 and 346.8 ps, but put those of ``u_slice3`` and ``u_slice7`` from
  369.3 and 369.5 ps to 378.2 and 378.4 ps, since the larger inputs loaded the
  shared stages, and the stage's setup fell from +6.8 to -0.2 ps on
  placement estimates.
* The scan ports' paths between the two clocks set false in the functional
  constraints (top-trial-25g, a whole layout from synthesis): flat timing
  then met setup at SS by 3.0 ps, but the tree builder's trunks came out at
  394.5 to 410.1 ps and the latest register at 652.8 ps, and the routed stage
  ended at +6.4 ps of setup and +4.2 ps of hold. The functional constraints
  are unchanged.

10. Record Order Behind a Notify Operation
==========================================

10.1 Defect and Case
--------------------

The mend of 62668a9 holds an expiry whose context has a record pending, or
has one left pending by the admission one stage ahead. The notification
generator clears a pending bit in the cycle in which S0 takes its notify
operation, and that operation builds the record only in S3. When the notify
operation of a context came one cycle after the context's expiry, it stood in
S1 while the expiry was in S2, so the expiry read the bit clear and built the
expired record one cycle ahead of the first-packet record. The generator and
the wheel's expiry picker both take contexts in index order at most every
other cycle, so once the expiry led by a cycle the two streams interleaved
context by context. S2 now also registers whether S0 took a notify operation
of its context, and such an operation is held in S3 as if the bit were set
(commit 8797550). The walk starts read the same hold.

The case ``expiry_paced_with_records`` in ``expiry`` (commit 425941d) holds
the record port while 16 first packets of slice 6 fill the record path, arms
64 more contexts of that slice for one tick, and opens the port 40, 54, 68,
82 and 96 cycles before the tick in five rounds. On the RTL of 8e19453 every
round fails on two contexts, with seeds 1, 2 and 5, for example:

.. code-block:: text

   expiry  cycle 39708 ERROR expired record naming packet 8886 (context 446 slice 6 index 55, 21 bytes, 1 beats,
           KIND_NORMAL) came before the first-packet record of packet 8886 (...)
   expiry  ERROR record port opened 96 cycles before the expiry tick: packet 9241 (context 726 slice 6 index 90, ...)
           has first-packet record at 52092, expired record at 52091

On the mended RTL the ``expiry``, ``backpressure`` and ``release`` runs pass
with the same seeds, and a sweep of the port's opening from 160 cycles before
to 38 cycles after the tick showed no error. With eight armed contexts, as
first tried, only one opening in 97 showed the fault, which is why the case
arms 64. Openings 35 cycles or less before the tick never showed it.

10.2 Layouts and Sign-off
-------------------------

Both levels were laid out again from the mended RTL at 8797550: the slice
(slice-final-28) in a build folder of its own, then moved into the build
folder, which the stage stamps now allow without running again (commit
57834c7), and the top on it (top-final-28). ``make -j2 signoff THREADS=4
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` then ran whole at aacbdd3, whose
layout inputs equal those of 8797550, and found every stage's inputs
unchanged. Its parts are signoff-slice-28, checks-slice-28, checks-top-28,
the hand-off and signoff-top-28. The verdict lines are in
``runs/release_signoff_28.txt``.

==============================  ====================================================
Figure                          signoff-slice-28
==============================  ====================================================
Verdict                         SIGNOFF PASS, 29 checks, release bars
Setup, hold                     +57.9 ps (SS), +13.3 ps (FF)
Worst slew                      299.7 ps at SS, no pin over the limit
Static drop                     0.264% VDD, 0.315% VSS
DRC, LVS, equivalence           pass
Bench, gate level               15 of 15, 24 of 24
Coverage                        99.6% of lines, 99.5% of branches
Mutants                         26 of 30, 17 of 20 in control logic
Placed cells, cell area         52,130, 7,627 um2
Power (workload, TT)            86.4 mW
Record                          44 of 44 figures within 2% of rec-slice-23
==============================  ====================================================

Every own check of the slice passed in checks-slice-28: the five directed
tests, the floorplan targets, 40 of 40 scan chains (longest 254), no control
output unknown after reset, idle power 0.31% of the load, SLVT 1.7%, the RC
fit at a median of 1.35% and a 95th percentile of 5.34%, and stage losses of
102.0, 43.4 and 20.2 ps against 235, 180 and 125 ps. Each failing case was
refused.

The top's sign-off (signoff-top-28) passed 29 checks and failed two. Setup
and hold were met at +35.1 ps (SS) and +9.1 ps (FF), the worst slew was
256.2 ps, DRC, LVS and routing passed, and the mutants were 27 of 30 and 18
of 20. The drop check failed on both rails (section 10.4). The record check
failed because ``runs/signoff.csv`` holds the top's figures of release 1.0:
the new bench figures of release 1.2 are not in it, setup is 32.6 ps better
than the +2.5 ps recorded against a tolerance of 22.2 ps, and synthesis gives
22,958 cells against 23,808. The top's routed stage ended at +37.8 ps of
setup and +10.1 ps of hold in its report, with no router marker. Its slew mending found 24, 18,
14, 12, 6 and 4 pins over 85% of the limit in its six rounds, and its hold
call added 7 delay cells. The top's own checks (checks-top-28) gave the
figures below.

====================================  =========================================================  ======
Check                                 Figure                                                     State
====================================  =========================================================  ======
``check-floorplan``, routed           every target met, no net over a slice                      pass
``check-scan``                        356 of 356 chains through the slices, longest 274          pass
``check-reset-x``                     no control output unknown                                  pass
``check-idle-power``                  2.51% of the load power                                    pass
``check-flat-timing``                 func SS setup -41.9 ps on 6 ends, ``scan_in[213]`` to      miss
                                      ``u_slice5`` under the crossing bound; FF +253.8 ps;
                                      hold +26.5 ps (SS) and +5.4 ps (FF)
``check-clock-tree``                  661.2 ps insertion against 595 ps and 101.9 ps skew at     miss
                                      SS; trunks 383.0 to 418.1 ps against 350 ps
``check-layout-figures``              SLVT 14.1%, channels 11.880 um                             pass
``check-rc-fit``                      median 0.87%, 95th percentile 13.94% against 12%           miss
``check-stage-margins``               losses 169.5, 108.8 and 93.2 ps against 235, 180 and 125   pass
                                      ps
``check-ir-spread``                   1.183% VDD, 1.069% VSS                                     pass
``check-handoff``                     SS setup +29.7 ps, FF hold +21.5 ps, no budget miss; LEF   pass
                                      matches the layout
====================================  =========================================================  ======

10.3 Clock Tree
---------------

The tree builder drew a different trunk on the new netlist. The trunk to
``u_slice4`` now runs from the port west to a BUFx16f at x = 191 um and back
east to the root gate at x = 251 um, and the east half hangs on a BUFx4. The
slice pins arrive at 383.0 to 418.1 ps, against 350.6 to 360.4 ps in
top-final-26. The top's registers follow, since the tree balances them to the
slice registers: before the routed stage's padding trim they reached
684.7 ps, and the trim took out 11 buffers and left the latest at 661.2 ps.
The mean register arrival at SS, from which the port budgets count, is
631.7 ps against 576.7 ps in release 1.0. The flat scan-input miss grew with
the ``apb_pclk`` mean arrival from which those inputs are timed. Neither is
judged by the sign-off command, which times each level on its views and
passed its clock checks; both are the trunk that the plan builds by script
and the flow still leaves to the tree builder.

top-trunk-28 is a trial of the built trunk of the plan (Specification,
section 14.2) at the top's clock tree stage, on the placement of top-final-28
and placement estimates (commit fe47a39, kept out of the flow and reachable
from the main line through a merge that takes none of its files). Two
120 um hops of the spine run down the middle column channel, the eight root
gates stand on the axis in the channel between the rows, and each gate
drives three buffers at the same places, the near slices' branches running
out and back so that every branch has the same wire. Four taps, each behind
a fixed buffer, carry the top's registers: the strip on a built branch along
the north band, the north band off that branch, the south band from the
spine's foot, and the registers of the channel between the rows. The tree
builder builds below the taps alone, one tap a call, and each tree is held
once built. The trunk's 70 cells are fixed and its 67 nets carry the
double-width, double-spacing rule on M6 and M7. At SS with the late derate:

====================================  ====================  ====================
Figure, clock tree stage              Tree builder          Built trunk
====================================  ====================  ====================
Slice clock pins                      401.4 to 410.1 ps     333.4 to 335.6 ps
Top registers, earliest to latest     642.2 to 663.1 ps     567.8 to 585.9 ps
Mean top register                     656.5 ps              578.2 ps
Setup, hold                           +8.8 ps, +15.0 ps     -0.8 ps, +15.0 ps
Clock buffers                         799                   840, 62 fixed
====================================  ====================  ====================

With other tree builder settings the slice pins read the same to 0.1 ps,
while the top's registers moved to 572.9 to 613.5 ps, because the delays in
front of the taps are set for this netlist. The setup miss is ``cmd_valid``,
whose command registers arrive about 70 ps before the mean register. The
trunk was not routed, held through the later stages or timed in shift mode,
and ``make check-clock-tree`` cannot judge a stage before routing, so the
trial is not taken into the flow in this release.

10.4 Supply Drop at the Top
---------------------------

The drop check of signoff-top-28 is the first of a release 1.2 top to finish.
It read 1.718% on VDD at ``u_slice3`` and 1.614% on VSS at ``u_slice6``
against 1.4%:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 5826 s
           fail drop/VDD: 1.718 % (at most 1.4), 12 mV at u_slice3 (856.332, 339.884)
           fail drop/VSS: 1.6137 % (at most 1.4), 11.3 mV at u_slice6 (621.324, 144.34)

The check feeds each slice strap at its middle node, on the slice's vertical
centre line (Floorplan and Power, section 5.1). The top's M7 pairs over a
slice kept the fixed offset of release 1.0, and the slice, 0.864 um wider
since 1a83e95, moved its centre line 0.432 um off the pair, so the nearest
VDD crossing stood 1.145 um from the node and the nearest VSS one 0.529 um.
The segment currents of the check give 3.0 mA on the 1.145 um of M6 from the
VDD crossing to the node on the north strap of ``u_slice3``, about 4.5 mV at
the M6 sheet resistance of the check. The drop of the top's own cells is
at most 6.2 mV, so most of the slices' drop lies between the M7 crossings and
the nodes. The slice nodes also follow their distance from the bump columns,
as below.

==========  ============  ===========  ===========  ===========
Slices      Centre line   VDD column   VDD drop     VSS drop
                          (VSS) away
==========  ============  ===========  ===========  ===========
0 and 4     151.3 um      26.3 (1.3)   12.0, 11.3   6.3, 6.8 mV
1 and 5     386.3 um      11.3 (13.7)  10.2, 9.4    9.7, 10.1 mV
2 and 6     621.3 um      3.7 (21.3)   8.4, 7.5     11.0, 11.3 mV
3 and 7     856.3 um      18.7 (6.3)   12.0, 11.3   6.4, 7.0 mV
==========  ============  ===========  ===========  ===========

The offset of the slice grid is now computed from the slice width, and each
slice's grid puts on the centre line the strap of the rail whose bump column
lies further away, with the other rail's strap 0.616 um beside it: VDD over
slices 0, 3, 4 and 7, VSS over the others (commit 459339e). A single extra
strap of the other rail on the far side of the centre line was tried, and the
grid generator placed none, without a message.

top-final-29 is ``make gds abstract LEVEL=dbe_top`` with this grid, built in
a folder of its own and moved into the build folder. rec-top-29 is
``signoff run --record`` on the checks that give the recorded figures, on
top-final-29. It was stopped at the end of the session after the verdicts
below and before its routing check ended, so it wrote no figure, and the drop
figures come from the logs of the check's own solver runs.

==========  ============  ============  ============  ============
Slices      VDD, top-     VDD, top-     VSS, top-     VSS, top-
            final-28      final-29      final-28      final-29
==========  ============  ============  ============  ============
0 and 4     12.0, 11.3    8.6, 7.7      6.3, 6.8      6.8, 7.3 mV
1 and 5     10.2, 9.4     8.8, 7.9      9.7, 10.1     8.4, 8.9 mV
2 and 6     8.4, 7.5      6.7, 5.5      11.0, 11.3    9.7, 10.1 mV
3 and 7     12.0, 11.3    9.0, 8.0      6.4, 7.0      6.6, 7.1 mV
Worst       1.718%        1.28%         1.614%        1.44%
==========  ============  ============  ============  ============

VDD now passes, and VSS is 0.3 mV over its bound on ``u_slice6``, whose
centre line lies 21.3 um from the nearest VSS bump column. Its strap already
meets the node, so the rest lies in the top's M8 and M9 between the bump
and the slice's centre line. The same run failed its slack check by 0.7 ps:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 2378 s
           fail setup/func/SS: -0.000717 ns (at least 0), u_ingress.slice_in_data[394]$_DFF_P_/QN
           to u_slice7/in_data[138]; 1 of 22704 endpoints miss, by 0.000717 ns in all

The routed stage of top-final-29 had ended at +9.2 ps of setup and +4.3 ps of
hold, against +37.8 ps and +10.1 ps on top-final-28. Its slew mending began
with 169 pins over 85% of the limit, against 24 on top-final-28, and took all
six rounds. Power, electrical, parasitics, corners, placement, clocks,
constraints, exceptions and SDC passed.

11. Not Done or Not Checked
===========================

* The top of release 1.2 is not signed off. signoff-top-28 failed its drop
  check and its record check. The grid of 459339e was judged on top-final-29
  by rec-top-29 alone (section 10.4), which was stopped before its end, and
  no whole run with the release bars has been made on it. VSS reads 1.44%
  there, and setup misses by 0.7 ps.
* ``runs/signoff.csv`` still holds the top's figures of release 1.0, so the
  record check of the top fails until a run with ``--record`` on the final
  top writes them.
* ``signoff/pending`` lists the three own checks of the top that miss on
  top-final-28, with their figures: flat timing, the clock tree's budgets and
  the layer RC fit. The own checks were not run on top-final-29.
* The trunk that the plan builds by script is a trial at the clock tree stage
  (top-trunk-28, section 10.3), not routed and not in the flow.
* The hand-off set was built on top-final-28 and read back there, but the
  Integration Notes keep the figures of release 1.0, because the top is not
  signed off. The mean register arrival of top-final-28 at SS is 631.7 ps,
  55.0 ps after the 576.7 ps from which the neighbours' budgets count.
* ``make signoff`` ran whole at aacbdd3 and ended with the top's sign-off and
  three own checks of the top failed.
* The logs of slice-final-23a and top-final-23a were overwritten in the build
  where they shared files with a copy, so their figures here are those read
  during the runs.
