.. ----------------------------------------------------------------------------
.. rc_correlation.rst : layer RC estimate against extraction, final run
.. ----------------------------------------------------------------------------

================
RC Correlation
================

1. Paths
========

``make check-rc-fit`` times each final layout of the release run at SS twice
in one session, on placement estimates with the fitted layer RC and on the
extraction, and takes the 1,000 paths of lowest estimated setup slack, one
for each endpoint (Layout Checks, section 2.3). The error of a path is its
estimated delay less its extracted delay, over the extracted delay. The
figures are listed below.

=====================================  ===============  ===============
Figure                                 slice-final-20   top-final-20
=====================================  ===============  ===============
Paths                                  1,000            1,000
Extracted delay                        131 to 955 ps    202 to 1,195 ps
Median of the absolute error           0.89%            0.78%
95th percentile (limit 12%)            5.47%            10.41%
Mean signed error                      +1.06%           -0.35%
Largest error                          43.95%           31.44%
Paths over 12%                         21               39
Paths estimated short                  410              290
=====================================  ===============  ===============

Both levels meet the bounds of 5% and 12%. The figures are those of the
second release run. The first release run (slice-final-18 and top-final-18)
gave the same figures but a mean signed error of -0.34% at the top, and the
slice's figures equal those of slice-final-16, whose layout is the same. The top's 95th percentile was
8.90% on top-final-16. The ECO stage of top-final-18 took clock buffers out
and made the south row's scan-input buffers BUFx12f after routing, so more
of the worst paths carry wires that the placement estimate never saw.

2. Spread
=========

The pictures below draw each path's estimated delay against its extracted
delay, with the line of equality and the 12% bounds dashed. They are written
by ``checks/rc_spread.py`` from ``build/<level>/checks/rc_paths.csv`` of the
second release run.

.. image:: rc_spread_slice.svg

.. image:: rc_spread_top.svg

3. Refit
========

``make rc-fit`` was run on the release layouts after the release run, which
fitted a new table to the 53,881 nets of slice-final-18 and the 65,144 of
top-final-18. ``make check-rc-fit`` with that table gave the figures below,
against those of the committed table, which was fitted on the first
floorplan's layouts (Layout Checks, section 2.2).

=====================  ================  ================  ================  ================
Figure                 Slice, committed  Slice, refit      Top, committed    Top, refit
=====================  ================  ================  ================  ================
Median                 0.89%             0.92%             0.78%             3.47%
95th percentile        5.47%             5.72%             10.41%            16.14%
Mean signed error      +1.06%            +1.16%            -0.34%            +1.92%
=====================  ================  ================  ================  ================

The refit misses the 12% bound at the top, so the committed table stays. The
fit takes each net's capacitance by least squares over all nets of a level,
and on top-final-18 it raised the top's M6 and M7 to 0.198 and 0.203 fF/um,
which the long nets of the worst paths do not carry: their estimate came out
slow. A fit weighted toward the nets of the worst paths is the next step,
and is not done. The flow estimates wires with the technology set-up's first
estimate, so neither table changes a layout. That estimate gives a median of
0.52% and a 95th percentile of 10.59% on the top's same layout.
