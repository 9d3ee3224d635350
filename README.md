# Basketry-SKA

Basketry-SKA is a storage-key cache that sits beside a mainframe memory
controller. It holds the 7-bit storage keys of 65,536 frames of 4 KB (256 MB),
checks the access key of every fetch and store, sets the reference and change
bits by read-modify-write, and fills and writes back lines of 16 keys over a
credit-based key-region port. It is built in ASAP7 for core_clk at 1.0 GHz at
the slow corner, as a top `ska_top` with four copies of a hardened slice
`ska_slice` (five 256x128 SRAM macros each) and two spare banks.

![ska_top after placement: four slices in a row, the spare banks at the centre of the north strip](runs/ska_top_placed.png)

The design is **not signed off**. Both levels are routed to GDS and have
been through a complete sign-off run. The slice (run `slice-eco-signoff`,
record "Slice: full sign-off run after the first ECO round") is OPEN: 23
checks pass, and setup (-17.3 ps at SS), slew at FF, clock slew on one leaf,
the rtl register comparison and the record are open. The top's first full
pass (run `top-pass1`, record "Top: first full pass to GDS and sign-off")
is SIGNOFF FAIL: 20 checks pass, drc among them; slack, clocks,
electrical, equiv, rtl, lvs, gatesim, ir and record fail, and levels is open
while the slice is. Flat timing across both levels fails setup, hold, skew
and insertion delay (see Open items).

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
| slice setup and hold slack, routed, sign-off extraction | at least 0 | setup -17.3 ps at SS (96 endpoints), hold +8.9 ps at FF, after one ECO round (-35.8 ps before it) | `slice-eco-signoff`; `slice-margin10` |
| top setup slack at placement (slices by their placed views) | at least -50 ps | +3.7 ps | `top-key-mux` (record "Top: first placement") |
| top setup and hold slack, routed, sign-off extraction (slices by their views) | at least 0 | setup -129.5 ps at SS (167 endpoints), hold -40.3 ps at FF | `top-signoff-first` |
| slice cells (plan 24,000, ceiling 48,000) | 48,000 | 29,120 synthesised, 35,218 routed | `slice-margin10` |
| top's own cells (plan 15,000, ceiling 30,000) | 30,000 | 23,681 synthesised, 29,845 routed | `top-pass1` |
| cells, both levels (plan about 111,000) | | 171,637: 4 x 35,448 in the slices and 29,845 in the top | `slice-eco-signoff`, `top-pass1` |
| SLVT share per level | at most 28% | slice 27.0%, top 22.7% | `slice-eco`, `top-pass1` (`make check-flat-timing`) |
| core_clk skew across both levels | 100 ps | 186.6 ps at SS, 169.8 ps at FF | `top-pass1` (`make check-flat-timing`) |
| core_clk insertion delay | 595 ps | 660.4 ps at SS, flat | `top-pass1` (`make check-flat-timing`) |
| static IR drop per rail | slice 1.0%, top 2.0% | slice 0.43%, top 4.78% (VDD) and 4.96% (VSS) | `slice-eco-signoff`, `top-signoff-first` |
| slice power on the workload, SS | | 42.8 mW, 29.1 mW of it in the SRAM macros | `slice-margin10` |
| read-queue, key-region and ring port budgets | 0.40, 0.55, 2.25 ns | in the SDC, met at placement | `signoff --early` on both levels |
| flat timing, four contexts | no negative slack | setup -262.1 ps (func, SS, into slice 3), hold -30.5 ps (func, FF) | `top-pass1` (`make check-flat-timing`) |
| mutants caught, all modules and control | 85% and 70% | slice 86.7% and 70.0% (`slice-margin10`, again in run mut_slice); top 93.3% and 75.0% (run mut_top), both with the bench's power-on fix | `signoff run --only mutants` |
| coverage of lines and branches | 90% | slice 100% and 99.7%, top 100% and 99.8% | `signoff run --only coverage` (runs cov_slice, cov_top) |
| bench on the synthesised and final netlists | every run passes | slice 24 of 24; top 0 of 24 (an assertion in the slice's RTL at the first clock) | `slice-eco-signoff`, `top-signoff-first` |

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
| `make slice-gds`, `make top-gds` | a level through clock tree, global and detailed routing, ECO rounds on the routed database (setup, hold and slew repair, incremental route; `FLOW_ECO` counts them: 1 by default, 2 adds a round that also splits slow clock leaves, 0 leaves both out; `FLOW_TOP_ECO` sets the top's count, 0 by default), Vt recovery, fill and GDS |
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

Slice, from its full sign-off run after the first ECO round
(`slice-eco-signoff`, record "Slice: full sign-off run after the first ECO
round"; SIGNOFF OPEN, 23 checks pass):

- Setup misses by 17.3 ps at SS (96 endpoints, TNS -0.516 ns), read-stage
  tag to the cycle 7 data code. The first ECO round took it from -35.8 ps
  (run `slice-margin10`). A second round that also split slow clock leaves
  made it -54.0 ps and hold -5.7 ps (run `slice-eco2`, record "Slice: second
  ECO round with split clock leaves"); it is not used (`FLOW_ECO=2` runs it).
- 22 pins exceed the 0.32 ns slew limit at FF (up to 0.335 ns), all loads of
  one net that reads 0.316 ns at SS, where the flow repairs.
- 5 register clock pins of core_clk leaf 109 (IFT) have 76.0 ps of clock
  slew at TT (limit 60); the leaf's driver is already the largest buffer.
- rtl: 466 of 6,127 registers' next states are reported as differing from
  the RTL, all in the IFT. Synthesis names the registers of an unpacked
  array by pairs of words (`u_ift.wb_buffer[0][0..255]` holds words 0 and 1),
  so the check pairs them with the wrong RTL words; equiv and gatesim pass.
- record: `runs/signoff.csv` has no row yet; it is written by a run with
  `--record` once the figures settle.

Top, from its first full pass (`top-pass1`, record "Top: first full pass
to GDS and sign-off"): routed to GDS with no ECO round, `signoff run` on it
(`top-signoff-first`, 98 min on 8 jobs: SIGNOFF FAIL, 20 checks pass, drc,
routing, bench, coverage and mutants among them) and the project's checks
on the routed netlists. Every miss is on `signoff/pending` with its figure:

- Setup -129.5 ps at SS (167 endpoints, TNS -7.34 ns), copy sequencer to
  the spare banks' read data; hold -14.6 to -40.3 ps on the req_data inputs
  to the port registers; 254 pins over the slew limit, worst 1.1 ns on
  unbuffered scan wires.
- Clocks: port skew 71.5 ps (limit 50) and 262 ps of clock slew on ring_clk
  register pins at TT (limit 60). The top's own registers spread over
  116 ps; a trial that balanced the leaves cost the request lines setup
  (record "Top: balancing the clock stage's leaves").
- equiv and rtl: the slices' scan inputs, rewired by the stitching, differ;
  lvs: four shorts where four constant outputs of a slice share a tie net
  inside it; gatesim: an assertion of the slice's RTL fires at the first
  clock, before the reset has reached the slice; IR drop 4.8% and 5.0%
  (limit 2.0%).
- Flat timing (`make check-flat-timing`, routed netlists and sign-off's
  parasitics of both levels, all four slice contexts, both modes, SS and
  FF): setup -262.1 ps into slice 3 at SS, hold -30.5 ps at FF; core_clk
  skew 186.6 ps (limit 100) and insertion delay 660.4 ps (limit 595). Scan
  shift passes through every chain at both levels; the four-state reset
  simulation passes.
- `make signoff` has not run from a clean checkout to its end. From this
  pass's stages (8 threads for routing): slice about 3 hours with its ECO
  round, top about 3 hours 50 minutes, sign-off runs about 70 minutes each
  and the project's checks about 45 minutes: about 9 hours in all, an
  estimate only.

Plan and flow:

- The slice is 26% over its cell estimate (record "Slice: sizing the
  in-flight table").
- The slice constraint file holds its first budgets (60% outside); it has not
  been rebudgeted from flat timing with extracted parasitics.
- Detailed routing of the slice took 51 minutes on 8 threads (13,438
  violations after the first pass), twice the previous run, after hold repair
  with 10 ps of margin added 4,181 buffers at the clock stage.
- CI takes well over its 20-minute aim, mostly in building the bench twice,
  coverage and drawing mutants at both levels.
