Top: first placement
====================

The top was synthesised with ``ska_slice`` as a black box and placed with the
slice's abstract (LEF, and Liberty written from the placed slice one corner a
session, from an SDC without a driving cell). The four slices stand in one
row at R0 with 8 um channels, and the two spare banks face each other at the
centre of the north strip above the 25 um band.

::

   outline         788.346 x 251.100 um (core 784.026 x 246.780 um)
   cells           26356 (3378 flops), 3757.9 um2 with taps
   macros          90633.2 um2
   utilisation     48.8%
   setup WNS       28.0 ps
   setup TNS       0.0 ps

The worst path is ``req_valid`` into the ``req_ready`` register (+28.0 ps):
``req_ready`` must already be low in the cycle after a range set is accepted,
so its next value reads the request's valid and op bits at the pin, inside
the 0.40 ns input budget. Global routing of the placed top used 9.6% of the
tracks with no overflow on any layer (M6 15.1%, the most used).

Since the slices are timed by their Liberty views, this slack leaves out
paths inside the slices, and the clocks are ideal. The outline is 28 um
wider than the plan's first estimate of 760 um, because the slice came out at
186 um instead of 178 um.

Open: the top's own logic clusters west of the spare banks, near the read
queue pins, rather than above each slice as the plan places each slice's
boundary registers. Timing at placement does not show it, but the spare and
fill buses to the end slices will, once the clock tree and wires are real.

The top was placed again from the RTL with the key mux fixed (run
``top-key-mux``): 791.370 x 251.640 um, 26,361 cells, WNS +3.7 ps, again on
``req_valid`` into the ``req_ready`` register, and 9.1% of the tracks used in
global routing with no overflow. The SLVT share of the top is 21.4%.
