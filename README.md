# Basketry-SKA

Basketry-SKA is a storage-key cache that sits beside a mainframe memory
controller. It holds the 7-bit storage keys of 65,536 frames of 4 KB (256 MB),
checks the access key of every fetch and store, sets the reference and change
bits by read-modify-write, and fills and writes back lines of 16 keys over a
credit-based key-region port. It is built in ASAP7 for core_clk at 1.0 GHz at
the slow corner, as a top `ska_top` with four copies of a hardened slice
`ska_slice` (five 256x128 SRAM macros each) and two spare banks.

![ska_top after placement: four slices in a row, the spare banks at the centre of the north strip](runs/ska_top_placed.png)

The design is **not signed off** as a whole. The slice is signed off: run
`slice-skew` (the databases of `slice-margin` with the useful-skew stage,
record "Slice: useful skew by the flavour of clock cells") reads SIGNOFF
PASS in run `slice-skew-signoff`, 27 checks passing, with a setup margin of
0.054 ps at SS. The top, `top-skew-eco1` (built on the slice of
`slice-skew` with the flow's one ECO round; records "Top: rebuild on the
slice of slice-skew, and full routes in its global-route stage"), reads
SIGNOFF FAIL in run `top-skew-eco1-signoff`: 27 checks pass, among them
levels (it holds the signed-off slice), clocks (port skew 27.4 ps), IR
drop (1.80%), equiv, LVS, structure and DRC. Setup misses by 90.7 ps at SS
and 19 pins are over the slew limit, both on their pending rows; hold
misses by 9.2 ps at FF and 0.15 fs at TT on port inputs, which had no
pending row when the run started and so fail it. The rows are now on
`signoff/pending`, and `signoff run --only slack,electrical` reads them as
open (see Open items). Flat timing across both levels is in Open items.

The RTL is frozen at commit `e1a90fc`; the outlines at freeze are in the
plan (RTL freeze), with the one change since (the IFT's assertions armed
after eight cycles of reset) and its reason.

## Targets and results

Figures come from the RTL of commit `e1a90fc`, with its one change since
the freeze from runs `slice-rebuild` and `top-eco-signoff` on, and from the
runs named. The slice that the top build `top-margin` holds is that of run
`slice-margin`; the run records are in `runs/` under the titles given.

| target | limit | measured | run |
|---|---|---|---|
| hit fetches per kcycle, hits spread over slices, scrub on | at least 1000 | 1000 | bench `workload` |
| key-fetch hit latency, port to port, with and without a spare | at most 12 cycles | 11 | bench `latency`, `spare` |
| slice setup slack at placement, SS, 5% derate, 30 ps uncertainty | at least -50 ps | -4.4 ps | `slice-key-mux` (record "Slice: the cycle 7 path") |
| slice setup and hold slack, routed, sign-off extraction | at least 0 | setup +0.054 ps at SS, hold +5.8 ps (FF); before the useful-skew stage setup -17.8 ps (67 endpoints, TNS -0.38 ns) | `slice-skew-signoff`; `slice-margin-signoff` |
| top setup slack at placement (slices by their placed views) | at least -50 ps | +3.7 ps | `top-key-mux` (record "Top: first placement") |
| top setup and hold slack, routed, sign-off extraction (slices by their views) | at least 0 | setup -90.7 ps at SS (88 endpoints, TNS -2.59 ns), hold -9.2 ps at FF (17 endpoints) and -0.15 fs at TT; on the slice of `slice-margin` with two ECO rounds setup -73.0 ps and hold +8.5 ps | `top-skew-eco1-signoff`; `top-rebuild-eco2-signoff` |
| slice cells (plan 24,000, ceiling 48,000) | 48,000 | 28,763 synthesised, 35,209 routed | `slice-margin-signoff`, `slice-margin` |
| top's own cells (plan 15,000, ceiling 30,000) | 30,000 | 23,675 synthesised, 30,087 placed at sign-off | `top-skew-eco1-signoff` |
| cells, both levels (plan about 111,000) | | 170,923: 4 x 35,209 in the slices the top holds and 30,087 in the top | `slice-skew-signoff`, `top-skew-eco1-signoff` |
| SLVT share per level | at most 28% | slice 27.0% (27.02% after the useful-skew stage, `slice-skew`), top 19.5% | `slice-margin`, `top-skew-eco1` (the Vt stage's count) |
| core_clk skew across both levels | 100 ps | 83.7 ps at SS, 72.3 ps at FF (`top-rebuild`: 122.0 ps at SS) | `top-skew-eco1` (`make check-flat-timing`) |
| core_clk insertion delay | 595 ps | 546.6 ps at SS, flat (`top-rebuild`: 673.4 ps) | `top-skew-eco1` (`make check-flat-timing`) |
| static IR drop per rail | slice 1.0%, top 2.0% | slice 0.42% (VDD) and 0.38% (VSS) (`slice-skew-signoff`, as in `slice-margin-signoff`), top 1.80% (`top-skew-eco1-signoff`; 1.80% (VDD) and 1.74% (VSS) in `top-rebuild-eco2-signoff`, 3.61% and 3.52% in `top-margin-signoff`) | |
| slice power on the workload | | 43.0 mW at TT | `slice-skew-signoff` |
| read-queue, key-region and ring port budgets | 0.40, 0.55, 2.25 ns | in the SDC, met at placement | `signoff --early` on both levels |
| flat timing, four contexts | no negative slack | setup -116.5 ps (func, SS, into slice 0), hold -12.0 ps (func, SS), -7.8 ps (func, FF), -11.5 ps (shift, SS), -5.9 ps (shift, FF) | `top-skew-eco1` (`make check-flat-timing`) |
| mutants caught, all modules and control | 85% and 70% | slice 90.0% and 90.0% (`slice-margin-signoff`), top 93.3% and 85.0% (`top-margin-signoff`, `top-rebuild-signoff`) | `signoff run --only mutants` |
| coverage of lines and branches | 90% | slice 100% and 99.7%, top 100% and 99.8% | `signoff run --only coverage` (runs cov_slice, cov_top) |
| bench on the synthesised and final netlists | every run passes | slice 24 of 24; top 24 of 24 | `slice-margin-signoff`, `top-skew-eco1-signoff` |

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
| `make slice-gds`, `make top-gds` | a level through clock tree, global and detailed routing, ECO rounds on the routed database (setup, hold and slew repair, incremental route; `FLOW_ECO` counts them: 1 by default, 2 adds a round that also splits slow clock leaves, 0 leaves both out; `FLOW_TOP_ECO` sets the top's count, 1 by default; 2 adds a second round with the top's own margins), Vt recovery, fill and GDS |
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

Every miss is on `signoff/pending` with its figure and run.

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

Top (`top-skew-eco1`: built on the slice of `slice-skew` by `make top-gds
top-picture` with one ECO round; sign-off run `top-skew-eco1-signoff`,
54 minutes on 8 jobs, recorded in `runs/signoff.csv`; record "Top: rebuild
on the slice of slice-skew, and full routes in its global-route stage"):

- Setup -90.7 ps at SS (88 endpoints, TNS -2.59 ns): slice 3's
  `req_ready` (441 ps after the slice's clock pin in its view) through
  three repair buffers to the copy and scrub sequencers; next the DRAM
  port's fill data into slice 0 and the front end's queue 3 into slice 3.
  Setup at TT and FF passes (+149.4 and +198.2 ps).
- Hold -9.2 ps at FF (17 endpoints) and -0.15 fs at TT (1 endpoint), in
  both modes: input ports into their port registers (`dram_fill_data[123]`
  into `u_dram_port.fill_data[123]`), clocked 53 ps after the reference
  register of the input delay, with 56 ps of input path. The flow's hold
  repair, on one extraction for both corners, read +0.9 ps. No hold ECO on
  the routed database has been run.
- 19 pins over the slew limit at SS, 11 at TT and FF (worst 0.375 ns).
- The run `top-skew-eco1-signoff` itself reads SIGNOFF FAIL, since the
  hold rows were written after it started; `signoff run --only
  slack,electrical` with the rows reads them open (run
  `top-skew-eco1-pending`).
- The second ECO round (run `top-skew`, the flow's default until now) took
  setup from -90.8 to -184.0 ps by the flow's extraction through its own
  slew buffers, so the flow now stops after one round at the top.
- Passed on this top: levels, clocks (port skew 27.4 ps, clock slew
  30.6 ps), IR drop 1.80%, DRC, LVS, equiv, structure, gatesim, mutants
  (93.3% and 85.0%), power (196.5 mW at TT, of which 183.7 mW in the SRAM
  macros by their stated figure).
- The build before it, `top-rebuild` on the slice of `slice-margin`, read
  SIGNOFF OPEN in `top-rebuild-eco2-signoff` with setup -73.0 ps, 10 slew
  pins, port skew 57.3 ps and levels open (record "Top: rebuild with M8 at
  6 um, the leaf split fixed and a route margin").
- `top-margin` (one build earlier) and its sign-off `top-margin-signoff`
  are in the record "Top: build on the slice of slice-margin".
- `make signoff` has not run from a clean checkout to its end. On an
  otherwise idle machine (8 threads for routing) the slice took 115 minutes
  from synthesis to its views (run `slice-replace-repeat`) and its sign-off
  25 minutes; the top reached global route in 100 minutes (run
  `top-margin`), and earlier top runs took about 100 minutes in detailed
  route and 100 in the ECO round under load. The top's sign-off took 92
  minutes (`top-eco-signoff`) and 59 minutes (`top-margin-signoff`), and
  the project's checks about 60. A top ECO round's detailed route holds
  about 22 GB; beside a sign-off run on the 47 GB machine the kernel
  stopped one for want of memory (record "Top: build on the slice of
  slice-margin").
- Flat timing on `top-skew-eco1` (`make check-flat-timing
  CHECKS_VIEWS=final`, routed netlists and the parasitics of
  `top-skew-eco1-signoff` and `slice-skew-signoff`, all four slice
  contexts, both modes, SS and FF): setup -116.5 ps at SS into slice 0
  (slice 3 -116.0 ps, slice 2 -61.0 ps, slice 1 passes); hold -12.0 ps at
  SS and -7.8 ps at FF (func), -11.5 ps and -5.9 ps (shift), in the top's
  own paths (every slice context reads +5.8 ps or more); core_clk skew
  83.7 ps and insertion delay 546.6 ps at SS, within 100 and 595. Why
  insertion fell from 673.4 ps (`top-rebuild`) has not been traced. The
  scan shift simulation and the four-state reset simulation pass on this
  top's netlist.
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
  this machine while a top build ran beside it.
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
