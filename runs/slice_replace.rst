Slice: placed again with renamed tie cells and smaller clock leaves
===================================================================

Run ``slice-replace`` built the slice again from the floorplan on the
synthesis of run ``slice-rebuild`` (``make slice-gds slice-abstract
slice-picture``, route threads 8; picture ``runs/ska_slice_routed.png``).
Changes against ``slice-rebuild``:

- tie cells named ``tie_<port>`` without brackets, since the sign-off's
  SPEF reader did not match ``tie_mem_cmd_data[15]`` and the like
  (parasitics, power and ir failed);
- clock leaves of at most 16 sinks within 30 um (were 20 within 40 um),
  since the TT clock slew misses sat on a 21-sink leaf spread over 38 um.

The first ECO round stopped at the first setup move with GRT-0703, as the
top's had in run ``top-eco``. The ECO round now never removes buffers at
either level, and the run went on from the routed database. Place to
routed took 126 minutes, the second ECO attempt to the views 80.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-rebuild
     - slice-replace
   * - detailed placement, setup
     - -20.4 ps, TNS -1.07 ns
     - -20.4 ps, TNS -1.07 ns
   * - clock tree, setup and hold
     - +2.4 ps, +4.3 ps
     - +5.2 ps, +5.1 ps
   * - global route, after repair
     - -49.4 ps, TNS -34.1 ns; 729 hold buffers
     - -26.9 ps, TNS -2.13 ns; 384 hold buffers
   * - routed, extracted, before the ECO
     - -48.3 ps, hold +0.2 ps
     - -40.2 ps, TNS -3.58 ns, hold +3.6 ps
   * - after the ECO round, extracted
     - -31.6 ps, TNS -1.33 ns, hold +8.1 ps
     - -28.3 ps, TNS -1.66 ns, hold +9.0 ps
   * - Vt recovery
     - 873 cells back to LVT, SLVT 27.0%, 35,298 cells
     - 1,025 cells back to LVT, SLVT 27.0%, 35,143 cells

Detailed route and the ECO's route both ended with 0 violations. The setup
miss is still the write history to cycle 7 forward select path, which the
ECO round shortens by 12 ps and no more.

Sign-off
--------

Run ``slice-replace-signoff`` (``signoff run signoff/ska_slice.toml -j 6
--record``, 45 minutes; excerpt ``runs/excerpts/slice_signoff_replace.txt``)
wrote the slice's first row set in ``runs/signoff.csv``. 25 checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - slice-rebuild-signoff
     - slice-replace-signoff
   * - parasitics, power, ir
     - 18 nets without parasitics; power and ir did not run
     - pass; 43.0 mW; 0.42% (VDD), 0.37% (VSS)
   * - clock slew at TT (limit 60 ps)
     - 63.7 ps, 4 pins over
     - 47.4 ps
   * - setup at SS
     - -31.6 ps, 226 endpoints, TNS -1.33 ns
     - -28.3 ps, 247 endpoints, TNS -1.65 ns
   * - hold
     - +7.9 ps
     - +9.0 ps
   * - mutants, all and control
     - 86.7% and 70.0%
     - 86.7% and 70.0%

The verdict read FAIL only for the pending row of the clock slew, which
nothing failed under any more; the row is gone. Setup stays open on the
pending list.
