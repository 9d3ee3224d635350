Slice: first full sign-off run
==============================

Run ``slice-margin10`` took the slice from synthesis to GDS with the flow of
commit ``bc23e3f`` (hold margins read in ps, 10 ps at the clock tree and
global route; clock drivers over 50 ps of slew sized up), the ECO stage left
out. ``signoff run signoff/ska_slice.toml -j 6`` then ran every check on it
(47 min 28 s). The verdict and the failing items are in
``excerpts/slice_signoff_first.txt``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's own report)
   * - clock tree
     - setup +1.9 ps, hold +7.0 ps (slow and fast corners together), 4,181
       hold buffers; 5 clock drivers sized up twice for slew
   * - global route
     - setup -2.95 ps, TNS -0.017 ns, hold +8.1 ps, 280 more hold buffers,
       overflow 0 (22.5% usage)
   * - detailed route
     - 51 min on 8 threads; 13,438 violations after the first pass, 0 at the
       end; 0 antenna violations
   * - Vt recovery
     - on extracted parasitics: setup -35.8 ps, TNS -1.86 ns, hold +2.4 ps;
       98 cells moved, SLVT 27.3% to 27.0%

Sign-off
--------

Passed: lock, placement, size, grid, design, macros, parasitics, corners,
power (42.8 mW), ir (0.43% drop, limit 1.0%), exceptions, constrained, sdc,
coverage (100% of lines, 99.7% of branches), bench (16 items), mutants
(86.7% and 70.0%).

Failed, with the cause found:

- slack: setup -35.8 ps at SS (233 endpoints, TNS -1.865 ns, the cycle 7 to
  cycle 8 data-code path); hold met at every corner (+2.4 ps at FF). The
  figures equal the flow's extraction. No ECO ran.
- electrical: 4 pins at 0.354 ns slew against 0.32 ns at SS.
- clocks: 70.2 ps clock slew at TT on 5 register clock pins of one IFT leaf
  (limit 60; 85.4 ps in the previous run, before the clock drivers were sized
  up for slew).
- routing (11 rule classes, about 23,000 markers: min-area, corner spacing,
  end-of-line) and drc (M2 and M3 corner spacing, V1 enclosure by M2,
  17,936 markers in 46 of 228 windows): the note 'no wire has a patch'. The
  Vt stage extracted parasitics in its own session and then wrote the
  database, and the extraction drops the router's patches. The Vt and ECO
  stages now read the extraction from a separate session (``routed.tcl``).
- lvs and drc gds/wires: 8 M2 segments of the database are missing from the
  GDS, each a 6 nm piece at the M2 pin of an SDFHx1 cell, written in the DEF
  as a 3 nm segment whose end carries extension 0 (``( 118560 * ) ( 118557 *
  0 )``). They went with the patches: the rerun below (``vtfix_slice``)
  passes gds/wires.
- gatesim: every run failed from cycle 1 with 'response with tag 25 that has
  no request'. The port registers hold random values until the power-on reset
  reaches them, and the bench read ``rsp_valid`` from the first cycle. The
  bench now reads no port output before the reset has settled.
- equiv, rtl: scan was not declared ([[inserted]]); rtl also names 274
  registers of the IFT state array without a partner.
- structure: 19 constant outputs and 22 unread inputs (bit 7 of each key
  lane, the top bits of the entry field and of the status, the unused top of
  a spare word), now listed under [[allow]] with their reasons.
- crossings: 572 crossings of the ring node without a [[crossing]] entry, now
  listed (synchroniser for request and acknowledge, qualified for the held
  command and read data).
- record: no row in ``signoff.csv`` yet.

Runs after it
-------------

Each is ``signoff run signoff/ska_slice.toml --only ...`` with its own
``--out``:

- ``fix_slice`` (bench, gatesim, structure, equiv, crossings, rtl; on the
  same routed slice, with the bench's power-on fix and the new entries for
  scan, crossings and unused port bits): bench 16 of 16, gatesim 24 of 24
  (the synthesised and the final netlist, three random starts and all ones),
  structure, equiv and crossings pass. rtl still fails: 118 registers of the
  IFT (entry 1's state and write-back buffer) differ and 350 are unmatched
  after synthesis merged them; not yet analysed.
- ``mut_slice`` (mutants, with the bench's power-on fix): 26 of 30 and 14 of
  20, as before.
- ``vtfix_slice`` (routing, drc, lvs; the slice after its Vt stage was run
  again with the extraction in a session of its own, at commit ``162189f``,
  ECO stage off): routing passes 6 of 6, drc 3 of 3 (46 of 228 windows)
  and lvs 7 of 7, gds/wires included, so the 8 missing M2 pieces were
  patches too.
- ``mut_top`` (the top's mutants, with the bench's power-on fix): 28 of 30
  and 15 of 20.
