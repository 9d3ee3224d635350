# Basketry-SKA

Basketry-SKA is a storage-key cache that sits beside a mainframe memory
controller. It holds the 7-bit storage keys of 65,536 frames of 4 KB (256 MB),
checks the access key of every fetch and store, sets the reference and change
bits by read-modify-write, and fills and writes back lines of 16 keys over a
credit-based key-region port. It is built in ASAP7 for core_clk at 1.0 GHz at
the slow corner, as a top `ska_top` with four copies of a hardened slice
`ska_slice` (five 256x128 SRAM macros each) and two spare banks.

![ska_top after placement: four slices in a row, the spare banks at the centre of the north strip](runs/ska_top_placed.png)

Both levels are signed off by `signoff`. The slice: run `slice-skew` (the
databases of `slice-margin` with the useful-skew stage, record "Slice:
useful skew by the flavour of clock cells") reads SIGNOFF PASS in run
`slice-skew-signoff`, 27 checks passing, with an estimated setup margin of
0.054 ps at SS. The top: `top-eco4` (built on the slice of `slice-skew`
with the flow's four ECO rounds; record "Top: ECO rounds with global-route
estimates") reads SIGNOFF PASS in run `top-eco4-signoff2`, 29 checks
passing: setup +5.8 ps at SS and hold +7.1 ps (estimates), port skew 31.1
ps, IR drop 1.80%, DRC, LVS, equiv and levels among them. The top's
sign-off times the slices through their timing views; flat timing across
both levels still misses setup by an estimated 58.3 ps into slice 3, since
the views hold each input's setup constraint for an ideal edge (Open
items, and the record "Slice: its timing view against the slew at its
inputs").

The SRAM macro `fakeram_256x128` has a typical Liberty view only (1.0 V,
25 C). The macros are timed from it at every corner, with their own delays
derated by 1.10 late and 0.90 early, so every setup, hold, flat timing and
power figure in this file is an estimate.

The RTL is frozen at commit `e1a90fc`; the outlines at freeze are in the
plan (RTL freeze), with the one change since (the IFT's assertions armed
after eight cycles of reset) and its reason.

## Targets and results

Figures come from the RTL of commit `e1a90fc`, with its one change since
the freeze from runs `slice-rebuild` and `top-eco-signoff` on, and from the
runs named. The slice that the top build `top-margin` holds is that of run
`slice-margin`; the run records are in `runs/` under the titles given.
Figures marked est. rest on the typical SRAM view.

| target | limit | measured | run |
|---|---|---|---|
| hit fetches per kcycle, hits spread over slices, scrub on | at least 1000 | 1000 | bench `workload` |
| key-fetch hit latency, port to port, with and without a spare | at most 12 cycles | 11 | bench `latency`, `spare` |
| slice setup slack at placement, SS, 5% derate, 30 ps uncertainty | at least -50 ps | est. -4.4 ps | `slice-key-mux` (record "Slice: the cycle 7 path") |
| slice setup and hold slack, routed, sign-off extraction | at least 0 | est. setup +0.054 ps at SS, hold +5.8 ps (FF); before the useful-skew stage setup -17.8 ps (67 endpoints, TNS -0.38 ns) | `slice-skew-signoff`; `slice-margin-signoff` |
| top setup slack at placement (slices by their placed views) | at least -50 ps | est. +3.7 ps | `top-key-mux` (record "Top: first placement") |
| top setup and hold slack, routed, sign-off extraction (slices by their views) | at least 0 | est. setup +5.8 ps at SS (TT +166.3, FF +204.4 ps), hold +7.1 ps (FF); after the first ECO round alone setup -90.7 ps and hold -9.2 ps (FF), after the second -27.6 ps, after the third -8.9 ps | `top-eco4-signoff2`; `top-skew-eco1-signoff`, `top-eco-grt-signoff`, `top-eco-grt3-signoff` |
| slice cells (plan 24,000, ceiling 48,000) | 48,000 | 28,763 synthesised, 35,209 routed | `slice-margin-signoff`, `slice-margin` |
| top's own cells (plan 15,000, ceiling 30,000) | 30,000 | 23,675 synthesised, 31,127 routed (the Vt stage's count) | `top-eco4-signoff2`, `top-eco4` |
| cells, both levels (plan about 111,000) | | 171,963: 4 x 35,209 in the slices the top holds and 31,127 in the top | `slice-skew-signoff`, `top-eco4` |
| SLVT share per level | at most 28% | slice 27.0% (27.02% after the useful-skew stage, `slice-skew`), top 19.9% (20.0% by the flat check's count) | `slice-margin`, `top-eco4` (the Vt stage's count) |
| core_clk skew across both levels | 100 ps | 81.0 ps at SS, 66.2 ps at FF (`top-rebuild`: 122.0 ps at SS) | `top-eco4-flat` (`make check-flat-timing`) |
| core_clk insertion delay | 595 ps | 550.4 ps at SS, flat (`top-rebuild`: 673.4 ps) | `top-eco4-flat` (`make check-flat-timing`) |
| static IR drop per rail | slice 1.0%, top 2.0% | slice 0.42% (VDD) and 0.38% (VSS) (`slice-skew-signoff`, as in `slice-margin-signoff`), top 1.80% (VDD) and 1.74% (VSS) (`top-eco4-signoff2`, as in `top-eco-grt3-signoff`; 1.80% (VDD) and 1.74% (VSS) in `top-rebuild-eco2-signoff`, 3.61% and 3.52% in `top-margin-signoff`) | |
| slice power on the workload | | est. 43.0 mW at TT | `slice-skew-signoff` |
| read-queue, key-region and ring port budgets | 0.40, 0.55, 2.25 ns | in the SDC, met at placement | `signoff --early` on both levels |
| flat timing, four contexts | no negative slack | est. setup -58.3 ps (func, SS, into slice 3; slice 0 -33.3 ps, slice 2 -24.3 ps); hold passes in all four sessions (+5.8 ps at FF) | `top-eco4-flat` (`make check-flat-timing`) |
| mutants caught, all modules and control | 85% and 70% | slice 90.0% and 90.0% (`slice-margin-signoff`), top 93.3% and 85.0% (`top-margin-signoff`, `top-rebuild-signoff`) | `signoff run --only mutants` |
| coverage of lines and branches | 90% | slice 100% and 99.7%, top 100% and 99.8% | `signoff run --only coverage` (runs cov_slice, cov_top) |
| bench on the synthesised and final netlists | every run passes | slice 24 of 24; top 24 of 24 | `slice-margin-signoff`, `top-eco4-signoff2` |

## Requirements

- `signoff` (the project's sign-off command), OpenROAD, OpenROAD-flow-scripts
  at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
  Verilator 5, Icarus Verilog 12 or later, KLayout, GNU make, Python 3.
- `rumur` (Debian package) for `make model`, which CI does not run.

## Use

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the slice's flow through global placement with its checks
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies), `signoff run --early` on the placed slice and the
synthesised top, and the floorplan and scan check on the placed slice, which
is also shown to fail on two bad settings.

Other targets:

| target | what it does |
|---|---|
| `make model` | both Murphi models at their sizes (about 4 minutes) |
| `make slice-place`, `make top-place` | synthesis through detailed placement of a level |
| `make slice-gds`, `make top-gds` | a level through clock tree, global and detailed routing, ECO rounds on the routed database (setup, hold and slew repair, incremental route; `FLOW_ECO` counts them: 1 by default, 2 adds a round that also splits slow clock leaves, 0 leaves both out; `FLOW_TOP_ECO` sets the top's count, 4 by default: its second, third and fourth rounds estimate the nets they touch from the incremental global route, with the top's own margins and a hold margin for its inputs, and the fourth widens the setup margin to 50 ps), Vt recovery, fill and GDS |
| `make slice-picture`, `make top-picture` | a picture of the level's GDS (`runs/ska_slice_routed.png` is one) |
| `make slice-abstract` | the slice's LEF and Liberty (SS, TT, FF) for the top, from the routed slice |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the project's checks on the routed netlists |
| `make check-four-state` | Icarus four-state reset simulation of the top |
| `make check-scan-shift` | shift through every chain of both levels |
| `make check-flat-timing` | flat timing of both levels in all four contexts, skew, insertion delay, SLVT share |
| `make checks-fail` | each of those scripts on a bad input, which must fail |

`build/` holds every result and is not committed; `make` rebuilds each
stage when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification), the interface note, the design review, the models note |
| `rtl/` | SystemVerilog, one module per file: `common/`, `slice/`, `top/` |
| `tb/` | the top-level testbench, the reference model, the key-region port model, the SRAM model |
| `model/` | Murphi models of the IFT messages and of the slice pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis settings, the Tcl stages and `flow.mk` |
| `checks/` | the project's own checks: four-state, scan shift, flat timing |
| `signoff/` | the locked limits and the sign-off configurations |
| `runs/` | the table of runs, their records and the layout pictures |
| `tests/` | the floorplan check and the bad inputs every own check must fail on |

## Open items

Every miss is on `signoff/pending` with its figure and run. Setup, hold,
flat timing and power figures below rest on the typical SRAM view and are
estimates.

Slice (`slice-skew`: the databases of `slice-margin` with the useful-skew
stage; sign-off run `slice-skew-signoff`, 29 minutes on 6 jobs, recorded
in `runs/signoff.csv`): SIGNOFF PASS, 27 checks pass. Nothing of the slice
is pending, but:

- The setup margin is 0.054 ps at SS (`u_read_stages.op[21]` to
  `u_pipeline.s7_data_code[111]`). The useful-skew stage stopped there
  short of its 5 ps target: every further move on the worst path lowered
  the worst slack elsewhere or took hold under 5 ps (record "Slice: useful
  skew by the flavour of clock cells"). The cycle 7 path itself (about
  925 ps of logic from the aligned registers) has not been shortened.
- The stage counts SLVT cells with a loop of the same shape as the Vt
  stage's (`duplicates`); the two become one procedure when the slice is
  next built from its Vt stage, since a change to `vt_swap.tcl` rebuilds
  both levels from there.
- Earlier trials, not in the flow: a buffer of its own for every scan
  input (run `slice-scantap`: -13.0 ps at global route against -23.6 ps,
  3,200 more cells, its ECO round stopped with DRT-1231), and a second ECO
  round that routes again after DRT-1231 (run `slice-eco2-retry`: 749
  route violations, -19.6 ps; record "Slice: second ECO round with split
  clock leaves").

Top (`top-eco4`: built on the slice of `slice-skew` with four ECO rounds;
sign-off run `top-eco4-signoff2`, 50 minutes on 8 jobs, recorded in
`runs/signoff.csv`; record "Top: ECO rounds with global-route estimates"):
SIGNOFF PASS, 29 checks pass. Nothing of the top is pending under a
sign-off check, but:

- Flat timing (`make check-flat-timing CHECKS_VIEWS=final`, routed
  netlists and the parasitics of the first sign-off run of `top-eco4` and
  of `slice-skew-signoff`, all four slice contexts, both modes, SS and FF;
  run `top-eco4-flat`): setup -58.3 ps at SS into slice 3 (the front end's
  queue 3 into `u_slice3/u_op_arbiter.pin_line[11]`), slice 0 -33.3 ps,
  slice 2 -24.3 ps; slice 1 and every slice's outputs pass; hold passes in
  all four sessions (worst +5.8 ps at FF); core_clk skew 81.0 ps and
  insertion delay 550.4 ps at SS. The cause: the slice's timing views give
  each input a scalar setup and hold constraint for an ideal edge, while
  the top drives 1,033 of the 1,348 slice inputs with more than 80 ps (the
  worst 235.8 ps). Written for a 60 or 120 ps edge, the slice's setup
  constraints rise by 16.1 and 26.6 ps on average (run `slice-view-slew`);
  with a view for an 80 ps edge the routed top reads -20.1 ps (run
  `top-view-budget`). The remedy, a view that takes its setup constraints
  at a stated edge and its hold constraints at an ideal one and limits
  each input to that edge, is the trial patch
  `runs/trials/view_budget.patch`; it changes the views, so the top is
  built again from its floorplan. A trial build with it reached the end
  of the global-route stage with setup -17.2 ps, hold +7.5 ps and no
  overflow, against -26.6 ps and +7.1 ps in the committed flow's stage
  (runs `top-view-budget-place`, `top-view-budget-cts`,
  `top-view-budget-grt`); it was not routed in detail. Record "Slice: its timing view against the slew
  at its inputs".
- How `top-eco4` was made: its second and third rounds ran before a
  comment was added to their script (`eco2.tcl`), and the third round's
  session crashed after it had written its database, when OpenROAD read
  the grown file on. The fourth round ran with the committed scripts, by
  the flow's command for its stage, on the third round's database. In a
  worktree of the committed flow (run `top-eco4-repeat`, 231 minutes
  beside other runs), `make` ran the second, third and fourth rounds, the
  Vt stage and the final stage again from the first round's database:
  every database, the final netlist and the final DEF came out
  byte-identical to those of `top-eco4`, which sign-off read. The GDS
  written again from them differs only in its date records.
- The flow's first ECO round estimates the nets it touches from placement,
  which on this top gave 0.85 of the extracted wire capacitance (0.79 on
  nets of 15 fF or more), and its setup repair bought too little: -90.7 ps
  after it (`top-skew-eco1-signoff`). The second and third rounds estimate
  from the incremental global route (0.99 of the extraction on the same
  sample) and took setup to -27.6 and -8.9 ps; the fourth, with a 50 ps
  setup margin, to +5.8 ps.
- The inputs' hold misses (-9.2 ps at FF in `top-skew-eco1-signoff`, -12.0 ps
  in flat timing) are closed by the rounds' input hold margin of 20 ps.
- Figures of `top-eco4-signoff2`: clock slew 31.1 ps, IR drop 1.80% (VDD)
  and 1.74% (VSS), power 197.0 mW at TT, of which 183.7 mW in the SRAM
  macros by their stated figure.
- Scan shift passes at both levels on the final databases of `top-eco4`
  (run `top-eco4-scan`, 10.4 minutes; 6,139 scan flops in the slice and
  3,378 in the top), and the four-state reset simulation passes (run
  `four-state-731ea89`, 401 cycles checked).
- `top-skew-eco1` (one ECO round) read setup -90.7 ps, hold -9.2 ps at FF
  and 19 slew pins in `top-skew-eco1-signoff`; `top-eco-grt` (two rounds)
  read setup -27.6 ps and one slew pin in `top-eco-grt-signoff`;
  `top-eco-grt3` (three) read -8.9 ps on 4 endpoints in
  `top-eco-grt3-signoff`, with flat setup -67.8 ps.
- The build before it, `top-rebuild` on the slice of `slice-margin`, read
  SIGNOFF OPEN in `top-rebuild-eco2-signoff` with setup -73.0 ps, 10 slew
  pins, port skew 57.3 ps and levels open (record "Top: rebuild with M8 at
  6 um, the leaf split fixed and a route margin").
- `top-margin` (one build earlier) and its sign-off `top-margin-signoff`
  are in the record "Top: build on the slice of slice-margin".
- `make signoff` has not run from a clean checkout to its end: by the stage
  times below it takes about ten and a half hours, longer than a working
  session here. A run in a clean clone of commit `63a09be` (run
  `clean-63a09be`, record "make signoff from a clean clone, first part")
  took the slice from synthesis through detailed route in 83.5 minutes
  beside other runs and was stopped in its ECO round; its databases
  through the clock tree are byte-identical to the working build's, and its
  route logs read the same. On an otherwise idle machine (8 threads for
  routing) the slice took 115 minutes from synthesis to its views (run
  `slice-replace-repeat`) and its sign-off 25 minutes; the top reached
  global route in 100 minutes (run `top-margin`); the top's detailed route
  took 67 minutes and its ECO rounds 40, 77 to 89, 70 to 73 and 66 to 84
  minutes (runs `top-skew-eco1`, then `top-eco-grt`, `top-eco-grt3` and
  `top-eco4` against `top-eco4-repeat`); the top's sign-off takes 50 to 56 minutes, the flat check
  5 to 8 and scan shift 10 to 11. A top ECO round's detailed route holds
  about 23 to 26 GB.
- Flat timing on `top-skew-eco1`: setup -116.5 ps at SS into slice 0, hold
  -12.0 ps (func, SS), -7.8 ps (func, FF), -11.5 ps and -5.9 ps (shift);
  why insertion delay fell from 673.4 ps (`top-rebuild`) to 546.6 ps has
  not been traced. The scan shift simulation and the four-state reset
  simulation passed on that top's netlist.
- CI: a local `.ci/run` on a clean clone of this work with an empty HOME
  passed in 11.6 minutes.
- Flat timing on `top-margin` (`make check-flat-timing`, routed netlists
  and the sign-off's parasitics, all four slice contexts, both modes, SS
  and FF): setup -124.0 ps into slice 3 at SS (slice 0 -83.0 ps), hold
  -5.5 ps at FF in functional and -5.7 ps in shift mode; core_clk skew
  112.2 ps (limit 100) and insertion delay 660.5 ps at SS (limit 595).
  Scan chains trace through every flop at both levels and the slice's
  shift simulation passes; the top's did not compile on that netlist, which
  drove its scan outputs twice. On `top-rebuild` (`make checks` on the
  views of `top-rebuild-signoff`) the shift simulation passes at both
  levels and the four-state reset simulation passes; flat timing reads
  setup -137.4 ps into slice 0 at SS, hold -8.6 ps (func) and -9.7 ps
  (shift) at FF, core_clk skew 122.0 ps and insertion delay 673.4 ps.
  By late arrival at SS the top's own registers reach 594 to 719 ps and
  the slices' 588 to 687 ps, so the top's tree sets the insertion delay
  and most of the skew (record "Top: north ports packed at the centre").
- A trial to global route with the north ports packed at the centre and
  the top's registers balanced 45 ps earlier (run `top-pins-centre`, not in
  the flow; `runs/trials/top_pins_centre.patch`) improved setup after the
  repair from -106.4 to -44.9 ps but ended the stage with hold -13.8 ps and
  766 pins over the slew limit; it was not routed. Without the
  resistance-aware route the stage ended far worse (setup -219.5 ps, hold
  -130.6 ps; run `top-pins-centre-plain-route`). On the trial's own route,
  timing read before any repair was setup -42.1 ps and hold +6.1 ps, and
  -397.1 ps and -123.8 ps after the slew repair, the incremental route and
  legalisation inside the stage, so the misses come with those steps.

Plan and flow:

- The slice is 26% over its cell estimate (record "Slice: sizing the
  in-flight table").
- The slice constraint file holds its first budgets (60% outside); it has not
  been rebudgeted from flat timing with extracted parasitics.
- Hold repair at the slice's clock stage adds about 4,000 buffers, most of
  them on scan inputs. Detailed routing of the slice took 35 minutes on 8
  threads in run `slice-margin` (13,378 violations after the first pass).
- CI runs the two levels' function checks and the flow's checks side by
  side; `.ci/run` on a clean clone with an empty HOME took 13 minutes on
  this machine while a top build ran beside it, and 11.6 minutes alone.
- The bench cases added for the mutants (R3d, R7f, R7g, E11, R6f and the
  tag copy in SP3) pass on the netlists of both levels (gatesim in
  `slice-margin-signoff` and `top-margin-signoff`).
- Mutants that survive the bench. In the slice, 4 (`held_key[2]`
  inverted) is equivalent, since the bit is fed back in every cycle that
  is not a slot cycle and read only in slot cycles. Mutants 22 and 102 are
  equivalent within the credit limits and the IFT's entry assertion. 24
  changes only which line replays first, which the interface leaves open,
  and 94 (entry 15's state) is not reached by any case yet. In the top, 21
  and 109 are equivalent under the clock parity of the spare banks and
  the response merge, and 15 changes only the order of fill commands.
  98 and 104 are not reached by any case yet.
- The top's global-route stage (`global_route_top.tcl`) routes in full
  after each repair, the slice's (`global_route.tcl`) incrementally; the
  slice keeps its stage until it is next built from global route, since a
  change to it rebuilds the slice from there.
