Top: build on the slice of slice-margin
=======================================

Run ``top-margin`` builds the top (``make top-gds top-picture``, route
threads 8) on the views of slice run ``slice-margin``, with the clock trunk,
region taps and leaf cuts of ``cts_top.tcl`` and the grid of ``pdn_top.tcl``
(record "Top: clock trunk with repeaters and a tap per slice region
(trial)"). ``make bumps`` on its ``2_4_power`` gave the same 60 VDD and 60
VSS feed points as the committed ``power.sources``.

Global route
------------

The first attempt stopped in global route's incremental route after the
timing repair:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.     (-92.1 ps, u_slice3/req_line[19])
   [ERROR GRT-0116] Global routing finished with congestion.

The repair had removed 64 buffers, and the incremental route could not
place the changed nets without overflow. The first global route of the
stage had no overflow after 12 extra iterations.

A second attempt routed the whole top again after the repair, with the
congestion iterations. It had no overflow but read setup -129.0 ps (a scan
output's wire) and hold -55.8 ps at FF, where a clock wire in the spare
banks' tree now took 101.6 ps. A full route moves the clock wires that the
repair had been timed on, so that attempt was stopped before detailed
routing.

Fix: the top's setup repair at global route keeps its buffers
(``-skip_buffer_removal``, as in the ECO round), and the incremental route
stays. The stage is ``global_route_top.tcl``.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock stage
     - setup -0.2 ps, hold +8.2 ps; the top's registers at 527 to 577 ps
       (median 540) after the leaf pass
   * - global route, first read
     - -254.6 ps, 320 endpoints, slice 0's request line
   * - global route, after repair
     - setup -22.2 ps (TNS -0.02 ns), hold -12.0 ps at a scan input of the
       ring node that hold repair could not mend (RSZ-0064); overflow 0
   * - detailed route
     - 17,026 violations after the first pass, 0 at the end, 0 antenna
       violations; 70 minutes on 8 threads
   * - routed, extracted, before the ECO round
     - setup -74.0 ps, TNS -2.42 ns, hold -20.4 ps; pins up to 594 ps of
       slew against 320 (``u_response_merge.stage_word[54]``)
   * - ECO round, repair (estimates)
     - 202 nets over the slew limit, 188 buffers; setup +5.7 ps after 70
       cells resized; 47 hold buffers; 436 cells new, resized or moved and
       6,669 nets to route again

   * - after the ECO round, extracted
     - setup -62.8 ps, TNS -1.03 ns, hold +1.1 ps; 0 route violations;
       34 pins still over the slew limit, worst 418 ps (``_40562_/A1``)

Routed and extracted, the top reads -74.0 ps against -129.5 ps for
``top-pass1`` at the same point, with the new clock tree, and -62.8 ps
after the ECO round (``top-eco``: -130.4 ps). The Vt stage, GDS and
sign-off of this top had not run when this record was written.
