Top: ECO rounds with global-route estimates
===========================================

Runs ``top-eco-grt`` (second round), ``top-eco-grt-signoff``,
``top-eco-grt3`` (third round) and ``top-eco-grt-flat``, on the slice of
``slice-skew`` and from the first round's database of ``top-skew-eco1``.

Why the first round fell short
------------------------------

The first round's repair read +6.1 ps on its own estimates and the
extraction after it -90.8 ps. On the routed database of ``top-skew-eco1``
the worst path (slice 3's ``req_ready`` to the copy sequencer's
``issued[17]``) was timed three ways in one session:

.. list-table::
   :header-rows: 1

   * - parasitics
     - slack (ps)
     - net after ``place16038`` (fF)
     - net from ``req_ready`` (fF)
   * - placement estimate
     - +66.5
     - 17.3
     - 16.5
   * - global-route estimate
     - -0.5
     - 34.4
     - 17.6
   * - extraction
     - -90.7
     - 39.9
     - 23.9

Over a sample of 578 signal nets (one net in 15, 2 to 20 pins) the
placement estimate gives 0.85 of the extracted wire capacitance (0.79 on
nets of 15 fF or more) and the global route's estimate 0.99 (0.95). A round
that sees its own edits through placement estimates therefore buys too
little on long nets, and its slew buffers come out slower once routed.

Second round (run top-eco-grt)
------------------------------

``make build/ska_top/5_3_eco2.odb FLOW_TOP_ECO=2`` with
``settings/ska_top_eco2.tcl``:

- the nets the round touches are estimated from the incremental global
  route (``round(estimates) global_routing``); the others keep the
  extraction;
- setup margin 30 ps, slew margin 25%, hold margin 10 ps;
- the 204 data inputs (195 of core_clk, 9 of ring_clk) are repaired
  against a minimum input delay 20 ps below the constraint's, for the
  9.2 ps that sign-off found at FF and the 12.0 ps of flat timing on the
  same kind of path (``req_data[6]`` into ``u_front_end.port_data[6]``,
  whose clock arrives 100 ps after the reference register in the flat
  design).

The repair added 526 slew buffers, resized 223 cells, added 4 setup and 23
hold buffers (1,065 cells new, resized or moved), and routed 10,102 nets
again: 37,629 violations after the first pass, 0 after the ninth. The stage
took 89 minutes on 8 routing threads.

By the flow's extraction after the round: setup -27.6 ps at SS (13
endpoints, TNS -0.11 ns), hold +2.8 ps over SS and FF (Vt stage), one pin
over the slew limit (``place14436/A``, 0.328 ns). The Vt stage moved no
cell (SLVT 19.5% of 30,945 cells).

Worst endpoints after the round (flow's extraction, SS):

- -27.6 ps: slice 0's ``spare_wdata[41]`` into spare bank 0's ``wd_in[41]``.
  ``wire21481`` (BUFx16f) drives a 35.6 fF wire whose far end,
  ``place14436/A``, sees 0.328 ns of slew, and ``place14436`` then takes
  165 ps;
- -19.4 and -16.2 ps: the front end's queue 3 into slice 3's ``req_line``;
- -12.5 ps: slice 3's ``req_ready`` into the response merge.

Sign-off of top-eco-grt
-----------------------

``signoff run signoff/ska_top.toml -j 8 --record`` (run
``top-eco-grt-signoff``, 56 minutes; excerpt
``excerpts/top_signoff_eco_grt.txt``) reads SIGNOFF FAIL, 27 checks
passing:

- setup at SS -27.6 ps, 13 endpoints, TNS -0.105 ns (as the flow's
  extraction read);
- hold passes at every corner in both modes (worst +2.8 ps), so the two
  pending hold rows failed as having nothing under them; they are removed;
- one pin over the slew limit, ``place14436/A``: 0.3275 ns at SS, 0.3271 ns
  at FF, 0.3257 ns at TT.

Flat timing on it (run ``top-eco-grt-flat``, ``make check-flat-timing
CHECKS_VIEWS=final`` on the parasitics of this run and of
``slice-skew-signoff``):

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold (ps)
   * - func SS
     - -70.8 (slice 3's inputs; slice 2 -58.3, slice 0 -49.3; outputs of
       slice 0 -15.5, slice 3 -3.0)
     - +13.1
   * - func FF
     - +204.3
     - +2.8
   * - shift SS
     - +412.9
     - +13.1
   * - shift FF
     - +709.8
     - +5.8

core_clk skew 81.5 ps and insertion delay 553.2 ps at SS (65.3 and 386.4 ps
at FF). The worst flat setup path runs from the front end's queue 3
(``read_slot[0]``) into slice 3's ``u_op_arbiter.pin_line[13]``. The hold
misses of ``top-skew-eco1-flat`` (the worst, ``req_data[6]`` into
``u_front_end.port_data[6]``) are gone with the inputs' hold margin.

The flat sessions did not depend on the netlists and parasitics they read,
so a first ``make check-flat-timing`` after this sign-off ran three of the
four sessions again (for a change to the script) and kept the functional SS
session of ``top-skew-eco1``. Each session now depends on a digest of the
netlists and parasitics it reads, and the figures above are from all four
sessions run on this sign-off's files.

Third round (run top-eco-grt3)
------------------------------

The same round again on the second round's database (``FLOW_TOP_ECO=3``):
70 slew buffers, 99 cells resized, 6 setup and 34 hold buffers (237 cells
new, resized or moved); 4,088 nets routed again, 23,497 violations after
the first pass and 0 after the eighth; 73 minutes on 8 routing threads.

By the flow's extraction: setup -8.9 ps at SS on 4 endpoints (TNS
-18.9 ps), hold +7.3 ps over SS and FF; the Vt stage moved no cell (SLVT
19.6%). The endpoints: the front end's queue 3 into slice 3's
``req_tag[3]`` (-8.9 ps) and ``req_line[11]`` (-3.6 ps), and slice 3's
``req_ready`` into the response merge (-4.2 ps) and the copy sequencer
(-2.2 ps).

The session stopped with a segmentation fault after it had written the
database and its extraction and printed the figures above. The stage's
script had been edited while the session ran (three comment lines at its
head). OpenROAD read the grown file on past the old end and ran the round's
last commands again: the route of the round began a second time and failed
in ``global_route -end_incremental``, which had already run. The database is
the one written before. The Vt, final and GDS stages were run on it with the
script as it was when the round started. The second round, too, ran before
the comment was added; the committed script carries it, so the next
``make`` runs both rounds again.

Sign-off of top-eco-grt3
------------------------

``signoff run signoff/ska_top.toml -j 8 --record`` (run
``top-eco-grt3-signoff``, 53 minutes; excerpt
``excerpts/top_signoff_eco_grt3.txt``) reads SIGNOFF FAIL, 27 checks
passing. Electrical fails only on its pending slew row, under which nothing
fails now: no pin is over the slew limit. The row is removed, and ``signoff
run --only slack,electrical`` then reads electrical PASS and slack OPEN
(run ``top-eco-grt3-pending``).

- Setup at SS -8.9 ps, 4 endpoints, TNS -0.019 ns: the front end's queue 3
  into slice 3's ``req_tag[3]``; TT +164.9 ps, FF +203.4 ps.
- Hold +7.3 ps (worst over the corners and modes).
- Port skew 31.7 ps (limit 50), clock slew 31.2 ps (limit 60), IR drop
  1.80% (limit 2%), power 197.0 mW at TT (183.7 mW of it in the SRAM
  macros by their stated figure); DRC, LVS, equiv, structure, gatesim,
  mutants and levels pass.

Flat timing on it (run ``top-eco-grt3-flat``): setup at SS -67.8 ps into
slice 3 (queue 3 into ``u_slice3/u_op_arbiter.pin_line[11]``), -34.4 ps into
slice 0 and -33.1 ps into slice 2; every slice's outputs and slice 1 pass.
Hold passes in all four sessions (func SS +13.1 ps, func FF +5.8 ps, shift
SS +13.1 ps, shift FF +5.8 ps). core_clk skew 81.4 ps and insertion delay
550.6 ps at SS.

Flat timing reads the slices' inputs 30 to 60 ps worse than the top's
sign-off through the slice's view. On ``top-skew-eco1`` the DRAM port's
fill data reached slice 0's pin with 162 ps of slew, and inside the slice a
hold buffer behind the pin took 104 ps; the view's setup time at that pin
left 57 ps less than the flat path.

``make check-scan-shift`` on copies of both levels' final databases (run
``top-eco-grt3-scan``, 11 minutes): every chain traced (6,139 scan flops in
the slice, 3,378 in the top) and the shift simulation passes at both
levels.

Next: the last four endpoints all run between the front end's queue 3 or
slice 3's ``req_ready`` and the top's logic; a further round, or placing
queue 3 nearer slice 3, are the candidates. For flat timing, the slew the
top drives into the slices' pins.

Fourth round (run top-eco4)
---------------------------

In the third round the repair brought the worst path to +30.4 ps on the
global route's estimates and the extraction after it read -8.9 ps; in the
second round the same gap was 58 ps. The fourth round
(``settings/ska_top_eco4.tcl``, ``FLOW_TOP_ECO=4``) keeps the second
round's constants and widens the setup margin to 50 ps, which covers the
third round's gap of 39 ps. It ran on the third round's database of
``top-eco-grt3`` with the committed scripts (the fourth round's command of
the flow, run by hand since the stamps of the second and third rounds are
stale; see below).

The repair: 16 slew buffers in 24 nets; 225 endpoints under the margin,
brought to +50.0 ps on the estimates by 188 resized cells (140 of them a Vt
swap, 48 larger), 7 buffers and 12 pin swaps; 3 hold buffers (208 cells
new, resized or moved). 3,578 nets routed again, 22,004 violations after
the first pass and 0 after the eighth; 66 minutes on 8 routing threads,
26.0 GB at its peak.

By the flow's extraction: setup +5.8 ps at SS (``u_slice3/req_line[11]``),
TNS 0, hold +7.1 ps over SS and FF, no pin over the slew limit. The Vt
stage moved no cell (31,127 cells, SLVT 19.9%).

The first full sign-off of it (``signoff run signoff/ska_top.toml -j 8``,
50 minutes) read SIGNOFF FAIL with 29 checks passing: slack failed only on
the pending setup row, under which nothing failed (setup +5.818 ps, hold
+7.054 ps). The row is removed.

With the row removed, ``signoff run signoff/ska_top.toml -j 8 --record``
(run ``top-eco4-signoff2``, 50 minutes; excerpt
``excerpts/top_signoff_eco4.txt``) reads SIGNOFF PASS, 29 checks passing:

- setup at SS +5.8 ps (the front end's queue 3, ``read_slot[0]``, into
  ``u_slice3/req_line[11]``), TT +166.3 ps, FF +204.4 ps;
- hold +7.1 ps at FF (``u_dram_port.dram_cmd_write`` into a scan input),
  +23.2 ps at SS;
- port skew 31.1 ps, clock slew 31.1 ps, IR drop 1.80% (VDD) and 1.74%
  (VSS), power 197.0 mW at TT (183.7 mW of it in the SRAM macros by their
  stated figure); DRC, LVS, equiv, structure, gatesim, mutants, coverage,
  bench and levels pass.

The top's sign-off times the slices through their views; flat timing below
does not pass.

Flat timing on it (run ``top-eco4-flat``, ``make check-flat-timing
CHECKS_VIEWS=final`` on that sign-off's files, 4.5 minutes at -j4): setup
at SS -58.3 ps into slice 3 (the front end's queue 3 into
``u_slice3/u_op_arbiter.pin_line[11]``), -33.3 ps into slice 0 and
-24.3 ps into slice 2; slice 1 +14.6 ps. Hold passes in all four sessions
(func SS +13.1 ps, func FF +5.8 ps, shift SS +13.1 ps, shift FF +5.8 ps).
core_clk skew 81.0 ps and insertion delay 550.4 ps at SS. Why the slices'
inputs read worse flat is in the record "Slice: its timing view against
the slew at its inputs".

Repeat from the committed flow (run top-eco4-repeat)
----------------------------------------------------

The second and third rounds of ``top-eco-grt3`` ran before a comment was
added to ``eco2.tcl``, and the fourth round was run by the flow's command
for its stage rather than by ``make``. In a worktree of commit ``731ea89``,
with a build holding the slice and the top through the first ECO round and
their stamps, ``make build/ska_top/6_1_final.odb`` ran the second, third and
fourth rounds, the Vt stage and the final stage (231 minutes beside a
sign-off run, a trial build and CI; the rounds 77, 70 and 84 minutes).

- The second round read setup -27.64 ps, hold -5.25 ps and TNS -105.25 ps
  before its repair, the third -8.92 ps, +4.47 ps and -18.85 ps, and the
  fourth ended at +5.82 ps and +7.05 ps: the figures of the first runs.
- ``5_3_eco2.odb``, ``5_3_eco3.odb``, ``5_3_eco4.odb``, ``5_4_vt.odb``,
  ``6_1_final.odb``, ``6_1_final.v`` and ``6_1_final.def`` are
  byte-identical to those of ``top-eco4``, from which ``top-eco4-signoff2``
  was run. The extracted SPEF files differ in their date line.
- The GDS written again from ``6_1_final.def`` by the flow's GDS step
  matches the one sign-off read in every record but the two date records.

Copying the worktree's stamps into the working build gave them new dates,
and a later ``make top-gds`` took a stamp newer than its database for a
change and started the second round again; it was stopped after ten
minutes, before it wrote anything but its log and the extraction of its
input. The stamps were then dated before their databases.

