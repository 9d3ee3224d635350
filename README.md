# Basketry-SKA

Basketry-SKA is a storage-key cache that sits beside a mainframe memory
controller. It holds the 7-bit storage keys of 65,536 frames of 4 KB (256 MB),
checks the access key of every fetch and store, sets the reference and change
bits by read-modify-write, and fills and writes back lines of 16 keys over a
credit-based key-region port. It is built in ASAP7 for core_clk at 1.0 GHz at
the slow corner, as a top `ska_top` with four copies of a hardened slice
`ska_slice` (five 256x128 SRAM macros each) and two spare banks.

![ska_top after placement: four slices in a row, the spare banks at the centre of the north strip](runs/ska_top_placed.png)

The design is **not signed off**. Both levels are synthesised and placed at
1.0 GHz. The slice is routed to GDS (run `slice-route`: no router or antenna
violation, setup -38.9 ps and hold -4.2 ps on the flow's own extraction,
SLVT 27.0%). The top is placed only, and no level has been through the full
sign-off run yet (see Open items).

The RTL is frozen at commit `e1a90fc`; the outlines at freeze are in the
plan (RTL freeze).

## Targets and results

Figures come from commit `e1a90fc` (the RTL) and the runs named; the run
records are in `runs/` under the titles given.

| target | limit | measured | run |
|---|---|---|---|
| hit fetches per kcycle, hits spread over slices, scrub on | at least 1000 | 1000 | bench `workload` |
| key-fetch hit latency, port to port, with and without a spare | at most 12 cycles | 11 | bench `latency`, `spare` |
| slice setup slack at placement, SS, 5% derate, 30 ps uncertainty | at least -50 ps | -4.4 ps | `slice-key-mux` (record "Slice: the cycle 7 path") |
| top setup slack at placement (slices by their views) | at least -50 ps | +3.7 ps | `top-key-mux` (record "Top: first placement") |
| slice cells (plan 24,000, ceiling 48,000) | 48,000 | 29,125 synthesised, 30,259 placed | `slice-key-mux` (record "Slice: sizing the in-flight table") |
| top's own cells (plan 15,000, ceiling 30,000) | 30,000 | 26,361 placed | `top-key-mux` |
| cells as placed, both levels (plan about 111,000) | | 147,397 | slice x 4 + top |
| SLVT share per level | at most 28% | slice 27.0% routed (29.7% before Vt recovery), top 21.4% placed | `slice-route` (Vt recovery stage); `checks/level_views.tcl` on the placed top |
| core_clk skew across both levels | 100 ps | not measured | no clock tree yet |
| core_clk insertion delay | 595 ps | not measured | no clock tree yet |
| static IR drop per rail | slice 1.0%, top 2.0% | not measured | not routed |
| read-queue, key-region and ring port budgets | 0.40, 0.55, 2.25 ns | in the SDC, met at placement | `signoff --early` on both levels |
| flat timing, four contexts | no negative slack | not run on routed views | `make check-flat-timing` |
| mutants caught, all modules and control | 85% and 70% | top 27 of 30 and 15 of 20, slice 26 of 30 and 14 of 20 (runs tbh_mut_top, tbh_mut_slice); coverage 100% of lines, 99.8% (top) and 99.7% (slice) of branches | `signoff run --only mutants` (pending) |

## Requirements

- `signoff` (the project's sign-off command), OpenROAD, OpenROAD-flow-scripts
  at `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`,
  Verilator 5, Icarus Verilog 12 or later, KLayout, GNU make, Python 3.
- `rumur` (Debian package) for `make model`, which CI does not run.

## Use

The test command, run by CI on every landing:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on both levels, the
slice's flow through global placement with its checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `signoff run --early` on the placed slice and the synthesised top,
and the floorplan and scan check on the placed slice, which is also shown to
fail on two bad settings.

Other targets:

| target | what it does |
|---|---|
| `make model` | both Murphi models at their sizes (about 4 minutes) |
| `make slice-place`, `make top-place` | synthesis through detailed placement of a level |
| `make slice-gds`, `make top-gds` | a level through clock tree, global and detailed routing, Vt recovery, fill and GDS |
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

- The full `signoff run` at both levels, and the top's clock tree, routing
  and GDS; skew, insertion delay, IR drop, DRC and LVS are therefore not
  measured, nor flat timing on routed views. `make signoff` has not yet run
  to its end, so its duration is not known.
- The routed slice misses setup by 38.9 ps (TNS -4.7 ns) and hold by 4.2 ps
  on the flow's own extraction (record "Slice: first clock tree and global
  route"); no ECO stage has run on it yet.
- Coverage passes (100% of lines at both levels, 99.8% and 99.7% of
  branches) but does not run in CI yet. The remaining branch is the scrub of
  an uncorrectable word in a clean way, reachable but without a case.
- The slice after its clock tree (run `slice-cts`): worst setup slack +1.9 ps
  and worst hold -3.3 ps over the slow and fast corners together, with 1,428
  hold buffers, from the flow's own report with placement parasitics.
- The top's designed clock tree (entry buffer, H-tree to the four slice clock
  pins, balanced tap for its own registers) has run only against the placed
  slice's views, whose unbuffered clock pin (1.9 pF) made the comparison
  meaningless and hold repair run out of buffers; it waits for the routed
  slice's views.
- The slice is 26% over its cell estimate and the total as placed is about
  147,000 cells against about 111,000 (record "Slice: sizing the in-flight
  table").
- No gate-level simulation has run yet; a front-end fault in the RTL as
  synthesis reads it was found only by the mutant check's run with no mutant
  on (record "RTL as the synthesis front end reads it").
- The slice constraint file holds its first budgets (60% outside); it has not
  been rebudgeted from flat timing with extracted parasitics.
- CI takes well over its 20-minute aim, mostly in building the bench twice
  and drawing mutants at both levels.
