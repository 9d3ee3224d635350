Top: clock trunk with repeaters and a tap per slice region (trial)
==================================================================

Run ``top-clock-trial`` took the top's placed database of run ``top-pass1``
(the slice views of run ``slice-eco``) through the clock stage only, once for
each change to ``cts_top.tcl`` below. Run ``top-clock-trial2`` then took the
same pass's ``2_3_pins`` database through the current flow (new grid, scan
order and tie cells) to global route. Figures are the flow's own, at SS with
placement parasitics unless said otherwise.

Cause
-----

In the routed ``top-eco`` the slices' clock pins arrived between 317 and
365 ps. Repair had put two repeaters on the root's west run and one on its
east run, which left 188 ps of slew at the east node. The top's own
registers hung on one tap beside the root and spread from 503 to 706 ps over
the 670 um of core (median 576 ps), so the register that launched into slice
3's request lines did so at 652 ps. The tree builder also left leaves of up
to 20 registers spread over 100 um, some with their buffer 130 um away, which
gave the ring node's flops 145 ps of clock slew at placement.

Changes
-------

- Every run of the trunk has evenly spaced repeaters (SLVT BUFx16f) at most
  100 um apart, the same on each branch, and the trunk nets are kept from
  later repair. At 50 um a stage took 33 ps and the ten stages brought the
  slice pins to 380 ps.
- The top's registers and clock gates hang on four taps, one beside each
  slice's last trunk buffer and fed with it. Each tap's chain balances its
  registers to its own slice.
- Leaves are cut into groups at most 30 um wide, each with its own buffer,
  and the tree builder's dummy loads move with the first group.
- Each slice's ring_clk pin gets a buffer beside it.
- Leaves whose registers arrive early get delay buffers of their own, as in
  run ``top-leaf-balance``, now after the regions are balanced.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-pass1`` (flow before)
     - trial on the same placement
   * - slice clock pins
     - 317 to 365 ps (routed ``top-eco``)
     - 275 to 284 ps
   * - top's own registers
     - 503 to 706 ps (routed ``top-eco``)
     - 526 to 577 ps
   * - worst clock slew, core_clk / ring_clk register pins
     - not measured (129 / 145 ps with the trunk and taps alone)
     - 38 / 27 ps
   * - clock stage: setup, hold
     - -81.0 ps (TNS -5.38 ns), +8.3 ps
     - +5.7 ps (TNS 0), +7.9 ps

Global route (``top-clock-trial2``)
-----------------------------------

With the new grid, scan order and tie cells, the same pass's pins went
through placement, the clock stage and global route. At the clock stage
the slice pins came at 275 to 284 ps and the top's registers at 510 to
583 ps, with setup -121.1 ps: eight paths from scan_in to slice 0's scan
inputs, which the flow times at 1 GHz. The ports stood at the east end of
the north edge, 714 um from slice 0's pins, so they now head its west end.

.. code-block:: text

   RSZ setup repair at global route
   Iter | ... |    WNS   |   StTNS  |   EnTNS   | Viol | Worst
      0*| ... | -301.211 |  -5103.8 |  -57180.3 |  764 | u_slice3/req_line[4]
   final| ... | -202.158 |  -2001.2 |   -2106.0 |   27 | u_slice0/scan_in[6]
   worst slack max -318.21, min 8.05, tns max -2573.48 (after hold repair)
   overflow 0 after extra iterations (9.55% usage)

The request lines to slice 3 were repaired, and what remained was the scan
inputs' paths. The trial stopped at global route. Not run: detailed route
and the sign-off of this database, so the grid's IR drop and the routed
clock figures are still to be seen on the next full build.

In the full build
-----------------

Run ``top-rebuild`` (``make top-gds`` on the views of run ``slice-replace``,
with the flow of this record and scan_in at the west end) gave, at its clock
stage: slice clock pins 275 to 283 ps, the top's registers 514 to 569 ps
(median 539 ps), setup +2.3 ps, hold +8.5 ps, TNS 0. The run was still in
global route when this record was written; its routed and signed-off
figures are not here.
