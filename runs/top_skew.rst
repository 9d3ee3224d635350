Top: rebuild on the slice of slice-skew, and full routes in its global-route stage
===================================================================================

The slice of run ``slice-skew`` has the abstract of ``slice-margin`` and
other timing views (14 clock and path cells in another flavour; mean
register arrival 248.1 ps at SS against 245.6). The top was built again on
it with ``make top-gds top-picture`` (run ``top-skew``).

Stage dependencies
------------------

The floorplan's stamp names the slice's views, but the new floorplan was
the same database, so make went on to the clock stage and kept the old
placement. Timing-driven placement, the placement's setup repair, global
route, the ECO rounds and the Vt stage all read the slice's Liberty views,
so every top stage that times now names them in its stamp (commit after
``b3ecf21``). Placement then ran again on the new views.

First global route: the committed stage
---------------------------------------

With the committed ``global_route_top.tcl`` (route, slew repair,
incremental route, timing repair, incremental route):

::

   clock stage                 setup +1.44 ps, hold +8.44 ps
   global route, wire length   1,000,408 um
   slew repair                 138 nets, 212 buffers
   setup repair                -233.0 ps (451 endpoints) to -84.9 ps (22 endpoints)
   hold repair                 -26.7 ps to +3.8 ps
   last incremental route      [ERROR GRT-0116] Global routing finished with congestion

The stage stopped; ``top-rebuild`` had passed the same stage on the old
views at -106.4 ps.

Why the stage loses time
------------------------

A timing session on the clock-stage database of trial ``top-pins-centre``
(the trial's resistance-aware route) read timing after each step of the
stage:

::

   after the first global route             setup  -42.1 ps, TNS  -581.1 ps, hold  +6.1 ps
   after the slew repair, routes kept       setup  -42.1 ps, TNS  -432.4 ps, hold  -0.3 ps
   same, placement parasitics               setup  -38.2 ps, TNS  -118.5 ps, hold -34.7 ps
   after legalisation and incremental route setup -397.1 ps, TNS -30381.6 ps, hold -123.8 ps

On the incremental route one single-fanout net of the worst path carried
38.2 fF with an 818 ps slew, and a clock leaf's first buffer took 164 ps:
the repaired nets came back on long detours. The stage's setup repair then
spent its effort recovering what the incremental route lost.

The second global-route stage
-----------------------------

``global_route_top.tcl`` now routes every net again in full after each
repair and its legalisation, with the worst 10% of nets routed first on the
layers of least resistance (``-critical_nets_percentage 10
-resistance_aware``). Run ``top-skew-grt2`` took the clock-stage database
of ``top-skew`` through it:

.. list-table::
   :header-rows: 1

   * - figure (flow's estimates)
     - top-skew (committed stage)
     - top-skew-grt2 (full routes)
   * - first route, wire length
     - 1,000,408 um
     - 952,837 um
   * - slew repair
     - 138 nets, 212 buffers
     - 81 nets, 121 buffers
   * - setup at the start of the setup repair
     - -233.0 ps, 451 endpoints
     - -25.3 ps, 62 endpoints
   * - setup repair
     - to -84.9 ps (22 endpoints)
     - to +20.3 ps (its 20 ps margin), 116 cells resized, 5 buffers
   * - hold repair
     - -26.7 to +3.8 ps
     - +1.9 to +10.0 ps, 72 buffers
   * - last route
     - GRT-0116 (congestion)
     - 959,670 um, no overflow (9.5% of resources used)
   * - end of the stage
     - stopped
     - setup -26.6 ps (TNS -0.38 ns), hold +7.1 ps, about 100 pins over
       the slew limit (worst 0.578 ns at ``_22673_/B``)

The stage took 72 minutes on 4 threads (three full routes). The last route
moved the repaired nets again, so the stage ends 47 ps under the repair's
own figure; the ECO rounds on the routed database repair setup, hold and
slew once more. ``top-rebuild`` ended the same stage at -106.4 ps with 137
slew pins. Decision: the stage is in the flow, and ``top-skew`` goes on to
detailed route. That route (8 threads) was started and stopped by hand
after 50 minutes, in its second optimisation pass with about 4,000
violations (4,023 after the first pass). The next session ran it again
to its end (below).

Trial with the ports at the centre on this slice
------------------------------------------------

Run ``top-pins-centre-b`` (a driver script over the trial's worktree; the
patch ``runs/trials/top_pins_centre.patch`` with ``cts(route_allowance)``
at 0) took the top from its floorplan on the views of ``slice-skew``
through the committed stage's first route: 1,094,499 um of wire, 199 slew
repairs, and setup -527.5 ps (896 endpoints) at the start of the setup
repair, after the incremental route. It was stopped there, since the
incremental route's loss hides what the port change is worth; it has not
been run with full routes.

Detailed route and the ECO rounds
---------------------------------

``make top-gds top-picture`` then took the same global-route database on
(8 route threads; flow's extraction at SS):

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - detailed route
     - 17,384 violations after the first pass, 4,023 after the second, 0 at
       the end; 883,815 um, 468,260 vias; 67 minutes, 21.3 GB at peak
   * - routed, before the first ECO round
     - setup -112.9 ps, TNS -3.98 ns; hold -9.6 ps; 163 nets over the
       slew limit (worst 561 ps at ``_22673_/B``)
   * - first ECO round, repair
     - 165 slew buffers, 64 cells resized, 75 hold buffers; 421 cells new,
       resized or moved and 6,328 nets routed again (28,224 violations
       after the first pass, 0 at the end)
   * - after the first round
     - setup -90.8 ps on 88 endpoints, TNS -2.59 ns; hold +0.9 ps; pins
       still over the slew limit (worst 376 ps at ``_22525_/A``)
   * - second ECO round, repair
     - 421 slew buffers in 428 nets, 157 cells resized, 27 hold buffers;
       622 cells new, resized or moved and 8,983 nets routed again
   * - after the second round
     - setup -184.0 ps on 91 endpoints, TNS -4.38 ns; hold +6.1 ps; worst
       slew 478 ps
   * - Vt stage on either round
     - no cell moved (no slack to spend)

After the first round the worst paths leave slice 3's ``req_ready`` (441 ps
from the clock in the slice's view) and cross to the copy and scrub
sequencers through three repair buffers; the last, a BUFx2, drives 39.9 fF
at a 231 ps slew. Next come the DRAM port's fill data into slice 0 and the
front end's queue 3 into slice 3, as in ``top-rebuild``.

The second round made things worse. Its worst path, from the copy
sequencer's ``bank_slice[0]`` to spare bank 0's write data, now runs
through the round's own slew buffers (``wire21507`` drives 55 fF), and the
NAND2 behind them sees a 478 ps input slew once routed. The round repairs
slew on placement estimates of the nets it touches, and the full re-route
of 8,983 nets then put them on other tracks. So the flow now stops after
one round at the top (``FLOW_TOP_ECO ?= 1``). The top was taken to GDS
from the first round's database (run ``top-skew-eco1``).

Sign-off of top-skew-eco1
-------------------------

``signoff run signoff/ska_top.toml -j 8 --record`` (run
``top-skew-eco1-signoff``, 54 minutes; excerpt
``excerpts/top_signoff_skew_eco1.txt``) reads SIGNOFF FAIL: 27 checks
pass, electrical is open on its row and slack fails.

- Setup at SS -90.7 ps, 88 endpoints, TNS -2.59 ns (as the flow's
  extraction read); TT +149.4 ps, FF +198.2 ps.
- Hold -9.2 ps at FF (17 endpoints) and -0.15 fs at TT (1 endpoint), both
  modes, from input ports into their port registers. The worst,
  ``dram_fill_data[123]`` into ``u_dram_port.fill_data[123]``, is clocked
  at 370.1 ps at FF; the input delay counts from a reference register at
  316.6 ps, and the input path (its hold buffer and input buffer) takes
  56 ps. The flow's hold repair, with one extraction for both corners, read
  +0.9 ps after the round. The hold rows were added to ``signoff/pending``
  after the run had started, so slack fails there; with the rows, ``signoff
  run --only slack,electrical`` (run ``top-skew-eco1-pending``) reads both
  open.
- 19 pins over the slew limit at SS and 11 at TT and FF (worst 0.375 ns).
- Passed, where ``top-rebuild-eco2-signoff`` was open: port skew (27.4 ps
  against 57.3), levels (the top now holds the slice of ``slice-skew``).
  Also passed: clock slew (30.6 ps), IR drop 1.80%, DRC (416 of 2,080
  windows, as the deck samples), LVS, equiv, gatesim, mutants.

Flat timing (run ``top-skew-eco1-flat``, ``make check-flat-timing
CHECKS_VIEWS=final`` on the parasitics of this run and of
``slice-skew-signoff``): setup -116.5 ps at SS into slice 0 (slice 3
-116.0 ps, slice 2 -61.0 ps), hold -12.0 ps (func, SS), -7.8 ps (func, FF),
-11.5 ps (shift, SS) and -5.9 ps (shift, FF) in the top's own paths;
core_clk skew 83.7 ps and insertion delay 546.6 ps at SS, both now within
their limits (100 and 595 ps; 122.0 and 673.4 ps on ``top-rebuild``). The
check does not print its worst hold path, and why insertion fell has not
been traced. The scan shift simulation (every chain, both levels) and the
four-state reset simulation pass on this netlist.

Next: a hold ECO on the routed database for the port inputs (a delay
buffer on each of the 17 nets, with a margin for flat timing's 12 ps), and
setup on the paths that cross the row of slices.
