.. ----------------------------------------------------------------------------
.. one_slice_rate.rst : record of the one-slice egress rate
.. ----------------------------------------------------------------------------

=====================
One-Slice Egress Rate
=====================

1. Runs
=======

The testbench run ``one_slice`` sends all traffic to one slice, first as
16-beat packets and then as 2-beat packets, each context released by its own
command. Both must reach 1,000 beats per 1,000 cycles in and out. In bench-1
the 2-beat part failed.

::

  ERROR one slice, 2-beat packets: ingress 929, egress 500 beats per 1000 cycles

2. Cause and Fix
================

The top sees a slice's next offer only after its own register, so it grants
one slice at most once in four cycles, and one 2-beat packet a grant gives half
the rate. The page store then filled, the allocator lost its choice of bank,
and bank conflicts cost input credit, which gave the 929. The slice now offers
a batch of whole packets, at least four beats where that many are ready, and
``out_beats`` gives the batch's length. The top is unchanged.

3. Result
=========

The rates of the runs are listed below.

=============================  ===========  ===========  ===========
Figure (beats per 1,000)       bench-1      bench-2      bench-3
=============================  ===========  ===========  ===========
Workload, ingress / egress     1000 / 1000  1000 / 1000  1000 / 1000
One slice, 16-beat packets     1000 / 1000  1000 / 1000  1000 / 1000
One slice, 2-beat packets      929 / 500    1000 / 1000  1000 / 1000
One slice, one-beat, ingress   not run      815          1000
=============================  ===========  ===========  ===========

4. One-Beat Packets
===================

The one-beat window was added to ``one_slice`` after bench-2 and measured 815
beats per 1,000 cycles, with no operation waiting. A counter on the page
writer showed its head beat valid in 399 of 400 cycles and taken in 325, every
miss being a full record-write queue. Each one-beat packet makes a record
write and a tail-link write, the tail link took its macro first, and the queue
wrote only its oldest entry, so about one cycle in four wrote nothing. Each
link macro not taken by the tail link now writes the oldest queued record of
its own bank, and the writer waits only for the slots its head beat needs.
bench-3 measured 1,000, and the placed slice kept WNS 0 (worst slack
+58.2 ps).

One-beat packets to one slice, each released by its own command, stay limited
by the descriptor operations (Specification, section 16). No run measures that
case.
