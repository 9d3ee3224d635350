Slice: first clock tree and global route
========================================

The first clock tree of the slice (run ``slice-cts-first``) came out at
-148 ps of setup slack and -47.7 ns of TNS over the slow and fast corners,
after repair. Of the 400 worst endpoints 451 were scan enable pins of flops,
and one functional endpoint failed, by -42 ps:

::

   u_ring_node.cfg_write$_DFFE_PP_/SE   required  964.8  arrival 1123.1  -158.3 ps
   u_write_history.history[119]/D       required 1242.1  arrival 1284.5   -42.4 ps

The flow leaves scan_en free, so that shift paths get hold repair, and so the
functional SDC timed the enable with its 600 ps input budget and then its
whole buffer tree at 1 GHz. In functional mode the enable is held low, and in
shift mode the period is 10 ns. Repair spent its effort on those paths.

Fix: after the tree the flow declares setup from scan_en false (shift mode
times it in sign-off), and keeps hold on it. The SRAM clock pins were also
found back on the root net in the first run, because the leaf buffers of the
register tree carry the suffix ``_regs``; they now go to the nearest leaf of
that tree, 6 to 19 um away.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - hold buffers
     - overflow
   * - slice-cts-first
     - clock tree
     - -148.0
     - -47.7
     - -3.3
     - 1,572
     - not run
   * - slice-cts
     - clock tree
     - +1.9
     - 0
     - -3.3
     - 1,428
     - not run
   * - slice-grt
     - global route
     - -17.3
     - -0.28
     - -0.25
     - 1,428 + 117
     - 0 (22.1% usage, M2 27.8%)

Slack is from the flow's own report, with placement parasitics after the tree
and global-route parasitics after global routing, both corners loaded. The
first global-route attempt stopped in its incremental pass with GRT-0228 (an
edge usage of 65535 on one horizontal edge) when repair_design, repair_timing
and hold repair ran inside one incremental window; with pin_access first and
one incremental window per repair, as the router's own flow orders them, it
completed.

Detailed routing (run ``slice-route``, 8 threads) took 22 minutes and ended
with no router violation and no antenna violation. The Vt recovery stage then
read, on parasitics extracted from the routed wires:

::

   cells 32301, SLVT 9607 (29.7%), to move 886
   moved 886 cells to LVT; SLVT share 27.0%
   worst slack max -38.94
   worst slack min -4.24
   tns max -4732.98

So the routed slice misses setup by 38.9 ps and hold by 4.2 ps on the flow's
own extraction, before sign-off has read it. The GDS was written. The slice's
full sign-off run, its views and the top's clock tree, routing and sign-off
have not run yet.
