Top: first full pass to GDS and sign-off
========================================

Run ``top-pass1`` built the top from its floorplan on the views of the
slice of run ``slice-eco`` (one ECO round), with the clock stage's branch
for the spare banks, through detailed route, the Vt stage, fill and GDS, with
no ECO round (``FLOW_TOP_ECO=0``; commit ``9460125`` for the stages up to
detailed route). Then ``signoff run signoff/ska_top.toml -j 8`` on it (run
``top-signoff-first``), and the project's checks on the routed netlists.
Picture: ``ska_top_routed.png`` (``make top-picture``) showed this pass until run ``top-eco`` replaced it.

Stages (flow's own reports, SS and FF loaded)
---------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - floorplan to detailed placement
     - 50 min
     - 
   * - clock tree
     - 10 min
     - top registers balanced to 573 ps (the slices' clock pins plus their
       insertion delay), banks' branch with 9 chain buffers; setup
       -81.0 ps, hold +8.3 ps, 2,025 hold buffers
   * - global route
     - 55 min
     - overflow 0 (9.3% of resources used); before repair -213.5 ps on the
       request lines to slice 0; repair's own figure -58.7 ps (7 endpoints,
       scan inputs); after the incremental route setup -155.3 ps,
       TNS -8.03 ns, hold -15.4 ps
   * - detailed route
     - 104 min, 8 threads
     - 15,997 violations after the first pass, 2,850 after the second, 0 at
       the end
   * - Vt stage, fill, GDS
     - 15 min
     - setup -129.5 ps, TNS -7.39 ns, hold -22.0 ps; SLVT 22.7% of 29,844
       cells; no cell moved

Sign-off (run ``top-signoff-first``)
------------------------------------

``signoff run signoff/ska_top.toml -j 8``, 98 min. Excerpt:
``excerpts/top_signoff_first.txt``. Verdict: SIGNOFF FAIL, 20 checks
passed (among them drc, on 416 of the die's 2,080 windows with 0 violations,
routing, power, bench, coverage, mutants at 93.3% and 75.0% of control
mutants, goals, structure and crossings); failed: gatesim, equiv, rtl, ir,
lvs, slack, clocks, electrical, record; open: levels, since the slice's run
is OPEN; nothing to judge: frozen, antenna, rebuilt, faults. The pending
list held no top rows when the run began, so each miss reads FAIL; they are
on it now. Figures: 29,845 cells (129,083 logic cells over both levels),
die 791.4 x 251.6 um, utilisation 49.1%, 194.2 mW on the workload, clock
skew of the top's own registers 186.6 ps, mean insertion 541.7 ps at SS.
The failing classes, each on
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause, as far as read
   * - slack
     - setup -129.5 ps at SS, 167 of 8,298 endpoints, TNS -7.34 ns; hold
       -14.6 / -28.9 / -40.3 ps at SS / TT / FF (81 endpoints at FF)
     - setup: copy sequencer's bank select to the spare banks' read data;
       hold: req_data inputs to the port registers, which the tree clocks
       late
   * - electrical
     - 254 pins over 0.32 ns at SS, worst 1.098 ns
     - scan wires that the stitching laid after placement, unbuffered
   * - clocks
     - port skew 71.5 ps (limit 50), 124 of 363 port registers; clock slew
       262.2 ps at TT on ring_clk pins, 134 pins
     - the top's own registers spread over 116 ps; the worst ring_clk pins
       hang on a leaf 130 um away (29.7 fF of wire), the other 130 pins not
       yet read
   * - equiv, rtl
     - 9 of 1,642 slice inputs differ
     - u_slice0's scan inputs, rewired by the stitching
   * - lvs
     - 4 shorts
     - four constant outputs of a slice share a tie net inside it
   * - gatesim
     - 0 of 24
     - an assertion in the slice's RTL fires at the first clock, before the
       reset reaches the slice
   * - ir
     - 4.78% (VDD), 4.96% (VSS), limit 2.0%
     - not yet analysed

Project checks on the routed netlists
-------------------------------------

- ``make check-flat-timing`` (both routed netlists, sign-off's SPEF of each
  level, the slice's at each of its four instances; 41 min): func SS setup
  -262.1 ps (into slice 3; slice 0 -134.1, slice 1 -10.8, slice 2
  -154.9), hold -11.0 ps; func FF setup +11.8 ps, hold -30.5 ps (slice 2's
  inputs -17.7 ps); shift SS and FF hold -11.8 and -30.1 ps. core_clk skew
  across both levels 186.6 ps at SS and 169.8 ps at FF (limit 100),
  insertion delay 660.4 ps at SS (limit 595). SLVT share 27.0% (slice) and
  22.7% (top), utilisation 58.3% and 49.1% (fill left out of the area, a
  correction made after this run: the run itself printed 92.3% and 96.9%,
  counting fill).
- ``make check-scan-shift``: 200 bits through each of the 9 chains at each
  level, none wrong (the top's chains hold 3,454 to 3,459 flops through the
  four slices). It first could not compile the top, which has an ICGx2 that
  the bench's models lacked; the models now have every size.
- ``make check-four-state``: passes (401 cycles checked after release).
