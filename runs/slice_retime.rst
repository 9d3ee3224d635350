Slice: the data word checked a cycle earlier
============================================

Runs ``slice-eco-all``, ``slice-eco-probes``, ``slice-retime``,
``bench-retime`` and ``ci-3753e3a``.

ECO round with every net routed again (run slice-eco-all)
---------------------------------------------------------

The first ECO round of run ``slice-repair`` had stopped in detailed routing
with DRT-1231 on the scan input of an untouched flop. A pin access run on
the round's legalised database (``slice-eco-probes``) found an access point
on every one of 119,817 pins, so the stop is not a pin without access in
the placement. The round now destroys every signal net's wires and routes
them again along their guides (``eco(route) all`` in the slice's round
settings), starting from the routed database of ``slice-repair``.

::

   eco: 495 cells new, resized or moved; 36018 nets to route again
   [INFO DRT-0199]   Number of violations = 13608.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   == after the ECO (extracted)
   worst slack max -59.38
   worst slack min 8.11
   tns max -48893.48

The route finished clean in 63 minutes (96 for the stage), but the round
gained nothing: its repair read -9.6 ps on its own estimates, and the
extraction after the new route read worse than before the round.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - TNS (ns)
     - hold (ps)
   * - routed, before the round
     - -55.65
     - -34.15
     - +2.2
   * - after the round, all nets routed again
     - -59.38
     - -48.89
     - +8.1
   * - Vt stage (1,596 cells to LVT, SLVT 27.0%)
     - -59.38
     - -49.96
     - +8.1
   * - useful-skew stage, stopped after 14 of 40 moves
     - -40.49
     - -28.53
     - +5.7

The useful-skew stage took about 3.5 minutes a move and was stopped. The
final stage, GDS, views and sign-off did not run on this RTL.

Cause
-----

Of the 1,656 failing endpoints, 1,536 are launched by ``s7_data_code``:
400 end in the IFT's ``entry_line``, 346 in ``wb_buffer``, 252 in the park
payload and the rest in other IFT and cycle 8 registers. Another 120 end in
``s7_data_code`` itself, from ``local_tag`` and the read stage's op
registers through the data way select.

- The worst path runs through the data encoder's tree (eight XNOR levels,
  about 200 ps) to the uncorrectable flag, then through the IFT decision to
  a load enable buffered out to about a thousand registers.
- The launching leaf (``clknet_leaf_228``) is clocked at 320 ps and the
  capturing leaves at about 256 ps, 47 ps of skew after the common-path
  credit.
- The same ``s7_data_code`` registers also end failing paths (-38.2 ps),
  so no shift of their clock alone can help.
- Moving every RVT cell on the failing paths to LVT (1,644 cells, probe
  on the Vt stage's database) gave -50.0 ps and TNS -35.4 ns.

Fix
---

- The syndrome of each way's data word and its corrected and uncorrectable
  flags are formed in cycle 7 (``ska_data_check``) and registered with the
  selected word. Cycle 8 starts from them, and the correction itself
  (``ska_data_decoder``) works from the registered syndrome. Each output is
  unchanged cycle by cycle. The change is listed in the plan's RTL freeze
  table.
- Those registers now have hundreds of ps to spare on their outputs, so
  the clock tree stage clocks them one RVT buffer (BUFx4) later than the
  rest of their leaves, for the data way select that ends at them
  (``cts(late_registers)``). The corrected flag's register is named after
  the ``decoded_corrected`` wire by synthesis.

Result (run slice-retime)
-------------------------

``make slice-gds slice-abstract`` from synthesis, route threads at 8; the
placement's picture is ``runs/ska_slice_placed.png`` (``make slice-place``), and
lines from the logs are in ``runs/excerpts/slice_retime_build.txt``.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-repair (RTL ``9b64752``)
     - slice-retime (RTL ``3753e3a``)
   * - synthesis
     - 28,581 cells
     - 29,274 cells
   * - detailed placement, ideal clocks
     - -0.46 ps
     - -18.6 ps, TNS -0.45 ns
   * - clock stage
     - -10.49 ps, TNS -0.28 ns, hold +8.3 ps
     - +28.76 ps, TNS 0, hold +8.2 ps; 3,883 hold buffers
   * - global route
     - -36.0 ps, hold +9.6 ps
     - -13.68 ps, TNS -0.04 ns, hold +7.2 ps, no overflow; 48 minutes
   * - detailed route, extracted
     - -55.65 ps, TNS -34.1 ns, hold +2.2 ps
     - -19.14 ps, TNS -0.75 ns, hold -3.39 ps; 0 violations, 65 minutes

Global route first read -63.5 ps on 287 endpoints (1,691 to 1,774 in the
earlier builds), the worst into ``local_data`` from the spare bank's read
data input. Its repair added 66 buffers and 121 hold buffers and took 48
minutes for the stage (93 in ``slice-repair``).

At placement, with ideal clocks, the paths out of ``s7_data_code`` have
593 ps of slack (13.3 ps before) and those out of the syndrome registers
405 ps. The placement's worst paths are now the data way select into
``s7_data_code`` (-18.6 ps), which the late clock at the tree covers. The
flags' paths into the IFT are the next limit: 42.5 ps from
``decoded_uncorrectable`` and 65.1 ps from ``s7_forward`` at placement.

The 129 late registers lie between 325 and 385 ps on the clock stage's
database (placement parasitics, SS), and the spread of all core_clk
register arrivals is 59.1 ps against 57.8 ps in ``slice-repair``.

Function (runs bench-retime and ci-3753e3a)
-------------------------------------------

``signoff run --only bench`` passes 16 of 16 at both levels. A local
``.ci/run`` on a clean clone of commit ``3753e3a`` with an empty HOME passed
in 22.8 minutes. Mutant sampling changed with the new module, and two of
the survivors lie in it (README, Open items).

The build was stopped at the start of its ECO round, whose repair had found
20 slew pins. Where the routed hold miss (-3.39 ps) lies has not been read.
The late registers, whose capture clock is about 30 ps later, are the
likely place.

Not run
-------

- The slice's ECO, Vt, useful-skew and final stages, GDS, views and
  sign-off on this RTL.
- The top on this slice.
