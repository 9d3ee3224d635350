Slice: setup margins at the clock stage and global route
========================================================

The slice was built twice from synthesis on a new machine, with route
threads at 8 (``make slice-gds slice-abstract slice-picture``).

- Run ``slice-replace-repeat`` used the flow of commit ``6155557``. Every
  stage figure equals run ``slice-replace``, from detailed placement
  (-20.38 ps, TNS -1.07 ns) to the Vt stage (1,025 cells to LVT, 35,143
  cells), so the flow repeats exactly at a fixed thread count. It took
  115 minutes from synthesis to the views.
- Run ``slice-margin`` changed three repairs, with everything else equal.

Cause
-----

In ``slice-replace-repeat`` the clock stage met setup at +5.2 ps on
placement parasitics. Global route read the same netlist at -96.0 ps on
1,774 endpoints before its own repair, which ended at -24.8 ps. Hold repair
then took it to -26.9 ps, detailed routing to -40.2 ps, and the ECO round
back to -28.3 ps. Every repair stopped at zero by its own estimate, and the
next stage's parasitics were worse each time.

::

   clock stage (placement)    worst slack max 5.18
   global route, first read   -96.016  1774 endpoints  u_ift.entry_state[7][2]
   global route, repaired     -24.771   178 endpoints  u_pipeline.s7_data_code[84]

Fix
---

- The clock stage repairs setup to +30 ps (``cts(setup_margin)``).
- Global route repairs it to +10 ps (``route(setup_margin)``, 0 at the
  top).
- The ECO round repairs setup once more after its hold repair.

Result
------

.. list-table::
   :header-rows: 1

   * - stage
     - slice-replace-repeat
     - slice-margin
   * - clock stage, setup and hold
     - +5.2 ps, +5.1 ps
     - +11.0 ps, +4.8 ps (repair stopped short of +30)
   * - global route, first read
     - -96.0 ps, 1,774 endpoints
     - -77.5 ps, 1,691 endpoints
   * - global route, after repair
     - -26.9 ps, TNS -2.13 ns; 384 hold buffers
     - -23.6 ps, TNS -0.22 ns; 392 hold buffers
   * - routed, extracted, before the ECO
     - -40.2 ps, TNS -3.58 ns
     - -43.4 ps, TNS -2.58 ns
   * - after the ECO round, extracted
     - -28.3 ps, TNS -1.66 ns, hold +9.0 ps
     - -17.8 ps, TNS -0.37 ns, hold +7.5 ps
   * - Vt stage
     - 1,025 cells to LVT, SLVT 27.0%, 35,143 cells, 5,011 um2
     - 1,305 cells to LVT, SLVT 27.0%, 35,209 cells, 5,021 um2

Global route had no overflow and both detailed routes ended with 0
violations. The ECO round changed 263 cells and routed 7,281 nets again.
Its second setup repair found one endpoint and changed nothing, so the
gain comes from the margins ahead of routing.

The setup miss stays on the cycle 7 path into ``u_pipeline.s7_data_code``.
Two things hold it there, as the timing of the global-route database shows:

- The aligned registers that launch cycle 7 are clocked through a clock
  gate, and the registers that capture it sit on other leaves of the
  register tree. With 5% derates on about 330 ps of insertion delay, a
  worst path pays up to 49 ps of skew, less 24 ps of common-path credit.
- Hold repair placed 1,391 of its 4,394 buffers where they also feed
  functional pins, a BUFx2 of about 35 ps on each such path. Many follow the data code
  registers, whose outputs also drive the scan chain.

Moving the aligned clock gate one level up the tree gained 34 ps on cycle 7
but broke the spare-pin input paths into the same registers (-22.3 ps on
placement parasitics), so it was not taken.

Trial: a buffer of its own for every scan input
-----------------------------------------------

Run ``slice-scantap`` (a trial step in the clock stage, not in the flow) put a BUFx2 between
each flop output and the scan input it feeds, where that output or its
buffer tree also drives functional pins, at the start of the clock stage.
It added 6,130 such buffers, and hold repair at the clock stage then found
1,194 endpoints (3,340 in ``slice-margin``) and added 1,485 buffers (4,002).

.. list-table::
   :header-rows: 1

   * - stage
     - slice-margin
     - slice-scantap
   * - clock stage, setup and hold
     - +11.0 ps, +4.8 ps
     - +7.2 ps, +8.7 ps
   * - global route, after repair
     - -23.6 ps, TNS -0.22 ns; 392 hold buffers
     - -13.0 ps, TNS -0.54 ns; 127 hold buffers
   * - routed, extracted, before the ECO
     - -43.4 ps, TNS -2.58 ns
     - -35.2 ps, TNS -3.86 ns
   * - cells, routed
     - 35,209 (after the Vt stage)
     - 38,423, 5,255 um2

The ECO round's detailed route stopped with DRT-1231 (no access point on
``u_pipeline.s8_keys[19]$_DFF_P_/SI``) on a net it had not changed, so the
trial has no ECO, Vt or sign-off figures. Worst slack improved by 8 to 11
ps up to routing, for 3,200 more cells and a worse TNS. It is kept out of
the flow until the ECO round routes it.

Sign-off
--------

Run ``slice-margin-signoff`` (``signoff run signoff/ska_slice.toml -j 6
--record``, 25 minutes; excerpt ``runs/excerpts/slice_signoff_margin.txt``)
reads SIGNOFF OPEN: 26 checks pass and only slack is open.

::

   OPEN  slack   fail setup/func/SS: -0.017812 ns (at least 0),
                 u_read_stages.local_tag[92]$_DFF_P_/QN to u_pipeline.s7_data_code[117]$_DFF_P_/D;
                 67 of 12972 endpoints miss, by 0.3755 ns in all

.. list-table::
   :header-rows: 1

   * - check
     - slice-replace-signoff
     - slice-margin-signoff
   * - setup at SS
     - -28.3 ps, 247 endpoints, TNS -1.65 ns
     - -17.8 ps, 67 endpoints, TNS -0.38 ns
   * - hold
     - +9.0 ps
     - +7.5 ps
   * - power at TT
     - 43.0 mW
     - 43.0 mW
   * - ir, VDD and VSS
     - 0.42%, 0.37%
     - 0.42%, 0.38%
   * - clock slew at TT (limit 60 ps)
     - 47.4 ps
     - 45.9 ps
   * - gatesim
     - 24 of 24
     - 24 of 24, with the bench cases added for the mutants
   * - mutants, all and control
     - 86.7% and 70.0%
     - 90.0% and 90.0%
