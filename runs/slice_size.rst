.. ----------------------------------------------------------------------------
.. slice_size.rst : record of the slice size and the CONTEXTS setting
.. ----------------------------------------------------------------------------

========================
Slice Size and CONTEXTS
========================

1. Runs
=======

The plan sets ``CONTEXTS`` after the first synthesis and placement so that the
placed slice comes nearest 27,000 instances. The slice was synthesized and
placed at each allowed value with the RTL of commit 3346784. The counts are
listed below.

==========  ======  ======  ==================  ===========  ===========  ============
CONTEXTS    Logic   Flops   Buffers, inverters  Synthesized  Placed       Worst slack
==========  ======  ======  ==================  ===========  ===========  ============
256         24,910  10,480  12,221              47,629       58,006       +57 ps
224         24,060  10,248  11,366              45,692       55,075       +70 ps
192         23,083  10,016  11,148              44,265       54,105       +66 ps
160         21,935   9,784  11,121              42,858       51,757       +67 ps
128         21,169   9,552  10,741              41,480       50,188       +84 ps
==========  ======  ======  ==================  ===========  ===========  ============

Before the round-robin pickers were rewritten, the slice synthesized to
52,271 instances at 256.

2. Diagnosis
============

``CONTEXTS`` moves the count by about 6,000 instances, through the per-context
bitmaps and their pickers. The rest is fixed. The input buffer of seven beats
and the egress FIFO of eight hold about 5,000 flops of 320 bits each, with
their load and read multiplexers. Both depths are needed for the rate, so no
value reaches the planned 27,000.

3. Decision
===========

At 128 contexts two of the four context-table macros of each slice would only
be written at initialization. 160 is the smallest value at which every macro
holds descriptors, so ``CONTEXTS`` is 160 and the planned sizes are corrected
in the specification (51,800 instances for a placed slice). The scan chain
count of 40 per slice holds at every value.

The placed slice at 160 contexts (slice-place-160) is shown in
``slice_place_160.png`` beside this record.
