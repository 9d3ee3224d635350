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
