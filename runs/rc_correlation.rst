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
Figure                                 slice-final-18   top-final-18
=====================================  ===============  ===============
Paths                                  1,000            1,000
Extracted delay                        131 to 955 ps    202 to 1,195 ps
Median of the absolute error           0.89%            0.78%
95th percentile (limit 12%)            5.47%            10.41%
Mean signed error                      +1.06%           -0.34%
Largest error                          43.95%           31.44%
Paths over 12%                         21               39
Paths estimated short                  410              290
=====================================  ===============  ===============

Both levels meet the bounds of 5% and 12%. The slice's figures equal those
of slice-final-16, whose layout is the same. The top's 95th percentile was
8.90% on top-final-16. The ECO stage of top-final-18 took clock buffers out
and made the south row's scan-input buffers BUFx12f after routing, so more
of the worst paths carry wires that the placement estimate never saw.

2. Spread
=========

The pictures below draw each path's estimated delay against its extracted
delay, with the line of equality and the 12% bounds dashed. They are written
by ``checks/rc_spread.py`` from ``build/<level>/checks/rc_paths.csv`` of the
release run.

.. image:: rc_spread_slice.svg

.. image:: rc_spread_top.svg
