Top: north ports packed at the centre (trial)
=============================================

Why
---

In the flat timing of run ``top-rebuild`` the worst setup path (-137.4 ps,
func, SS) ran from the DRAM port's fill-data registers into slice 0. The
north ports were spread evenly over each half of the edge, so the DRAM
fill-data pins stood at 632 to 772 um and their registers beside them,
about 600 um from slice 0 (10 to 192 um). The path spent about 700 ps in
wire and repeaters, and its launch clock (627 ps) was 97 ps later than
the capture clock of slice 0's port register (530 ps). The top's sign-off
paths cross the row the same way (record 'Top: rebuild with M8 at 6 um,
the leaf split fixed and a route margin'). In the same flat timing, at SS
and by late arrival, the top's registers reached 594 to 719 ps (mean
663 ps) while the slices' registers reached 588 to 687 ps (means 603 to
645 ps): the top's own registers set both the insertion delay and most of
the skew.

What the trial changed
----------------------

Run ``top-pins-centre`` (a worktree, not in the flow; the change is kept as
``runs/trials/top_pins_centre.patch`` against commit ``7ea37ab``) took the
top from its floorplan to global route on the slice of ``slice-margin``:

- ``pins_top.tcl`` (the top's copy of ``pins.tcl``): the groups on each
  side of core_clk packed at a 0.288 um pitch from the 60 um keep-out over
  the spare banks, so the request and response pins stand at 346.7 to
  365.7 um and the DRAM pins at 425.7 to 514.4 um; scan_in at the west
  end, scan_en and scan_out at the east end.
- ``cts_top.tcl``: the top's registers balanced 45 ps ahead of the
  slices' mean register arrival (``cts(route_allowance)``: routing took
  the top's registers 82 ps past their clock-stage estimate and the
  slices' clock pins 48 ps, and the slices' port registers stood 14 ps
  ahead of the slices' mean). The trunk's buffers and the taps are FIRM and
  stepped clear of fixed cells: left PLACED, region 1's tap was moved 43 um
  east and 25 um north by legalisation, and the clock repair then stopped
  with RSZ-3006 on the dont-touch trunk net.
- ``global_route_top.tcl``: ``-critical_nets_percentage 10
  -resistance_aware``.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (flow's estimates)
     - top-rebuild
     - top-pins-centre
   * - top registers after the clock stage
     - 529.1 to 576.0 ps, median 543.2 ps
     - 490.1 to 556.7 ps, median 499.9 ps
   * - slices' clock pins after the clock stage
     - 275.2 to 283.0 ps
     - 273.3 to 278.8 ps
   * - setup and hold after the clock stage
     - -0.05 ps, +8.2 ps
     - +1.26 ps, +5.76 ps
   * - setup at global route, before repair
     - -239.4 ps, 637 endpoints
     - -397.1 ps, 565 endpoints
   * - setup after setup repair
     - -106.4 ps, 5 endpoints
     - -44.9 ps, 4 endpoints (``u_slice0/scan_in[7]``)
   * - hold repair
     - ends at +10.0 ps
     - 660 endpoints, from -123.8 ps (a scan input in the response merge) to -13.8 ps
   * - end of the stage
     - setup -106.4 ps (TNS -240.4 ps), hold +9.9 ps, 137 pins over the slew limit (worst 0.743 ns)
     - setup -76.5 ps (TNS -756.9 ps), hold -13.8 ps, 766 pins over the slew limit (worst 0.804 ns) and 3 over the capacitance limit
   * - global-route overflow, wire length
     - 0, 1,000,893 um
     - 0, 904,034 um

All the top's registers now fall in the two central regions (193 and 488
clock pins; none in the end regions). Setup after the repair improved by
62 ps, but the stage ends worse than ``top-rebuild`` on hold and slew: the
hold repair stopped at -13.8 ps, TNS tripled, and 766 pins stand over the
slew limit after the repairs, against 137 at ``top-rebuild``'s global route
(both levels' ECO rounds repair slew later; these counts are the global
route's estimates).
Three changes went in at once, and which of them brought the slew and hold
misses was not traced before the session's time ran out (the
resistance-aware route is the first suspect, since the placement-stage
repair had cleared slew). Decision: the flow stays as committed; the trial
is not taken on to detailed route. Next: the same trial without
``-resistance_aware``, judged again at global route.

Without the resistance-aware route
----------------------------------

Run ``top-pins-centre-plain-route`` took the clock-stage database of
``top-pins-centre`` through global route again with the committed
``global_route_top.tcl`` (no ``-critical_nets_percentage``, no
``-resistance_aware``), everything else equal:

.. list-table::
   :header-rows: 1

   * - figure (flow's estimates)
     - top-pins-centre
     - top-pins-centre-plain-route
   * - global-route wire length
     - 904,034 um
     - 1,000,002 um
   * - slew repair
     - 116 nets, 176 buffers
     - 454 nets and 15 capacitance violations, 809 buffers
   * - setup before its repair, after setup repair
     - -397.1 ps (565 endpoints), -44.9 ps
     - -510.8 ps (899 endpoints), -63.0 ps
   * - hold repair
     - from -123.8 to -13.8 ps
     - from -213.8 to -131.8 ps (499 endpoints)
   * - end of the stage
     - setup -76.5 ps, hold -13.8 ps
     - setup -219.5 ps, hold -130.6 ps

The resistance-aware route is the better of the two on every figure, so it
is not the cause of the misses.

Where the misses appear
-----------------------

A timing session on the same clock-stage database ran the trial's global
route (resistance-aware, 10% critical nets) and read timing on its
parasitics before any repair: setup -42.1 ps and hold +6.1 ps (FF,
``u_top_registers.base[8]`` scan input). The stage's own log reads setup
-397.1 ps (565 endpoints) at the start of its setup repair, after the slew
repair (176 buffers), the incremental route and the legalisation that
follows it, and hold -123.8 ps at the start of its hold repair. The misses
therefore come with the repairs and the incremental routes inside the
stage, not with the ports or the clock balance; which of those steps makes
them was not separated. In ``top-rebuild`` the same first read was -239.4
ps, also after the slew repair.
