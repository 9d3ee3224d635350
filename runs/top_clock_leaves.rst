Top: balancing the clock stage's leaves (trial)
===============================================

Run ``top-leaf-balance`` tried, at the clock stage and global route only, a
change to ``cts_top.tcl`` that is not in the flow. It started from the
top's placed database of this pass (the slice views of run ``slice-eco``).

Cause looked at
---------------

On the clock stage of the pass (flow's estimate, SS), the top's own
registers arrive between 465 and 581 ps, median 521 ps, against a target of
573 ps (the slices' clock pins plus their insertion delay). Two causes:

- The clock drivers were sized up (``upsize_slow_clock_drivers``) after the
  tap's chain had balanced the registers to the target, which took them
  about 50 ps early.
- The tree builder leaves the leaves of the clock gates' branches
  (dram port, queues, response merge, spare-bank reads) and the free
  registers' tree apart by up to 115 ps; the free registers' tree is the
  slowest, its registers spread over the whole width.

The trial
---------

- Sizing of the clock drivers moved ahead of the balance.
- Each leaf driver whose registers arrived ahead of the median got chain
  buffers (BUFx6f, about 16 ps each) ahead of it, never so many that a
  register below it would pass the latest one: 128 buffers ahead of 51
  leaves. Registers then arrived between 494 and 598 ps (was 468 to 584).

.. list-table::
   :header-rows: 1

   * - figure
     - the pass (flow as committed)
     - trial
   * - clock stage: setup, hold
     - -81.0 ps, +8.3 ps
     - -16.8 ps, +8.6 ps
   * - global route, before repair
     - -213.5 ps (request lines to slice 0)
     - -338.4 ps (request lines to slice 3)
   * - global route, after setup repair
     - -58.7 ps, 7 endpoints (scan inputs, timed at 1 GHz in the flow)
     - -114.4 ps, 30 endpoints (request lines)

Decision: not adopted. The request lines from the top's registers to the
far slices want those registers launched early; raising the early leaves to
the median took that away. The trial was stopped in hold repair at global
route. A balance that keeps the request path's launch early (useful skew on
the dispatch registers) is still open, as is the 116 ps spread of the top's
own registers, which the project's skew check (100 ps across both levels)
will see.
