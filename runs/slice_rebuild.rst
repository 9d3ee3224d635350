Slice: rebuild after the first RTL change since the freeze
==========================================================

Run ``slice-rebuild`` built the slice from synthesis to GDS and its views
(``make slice-gds slice-abstract slice-picture``, route threads 8; picture
``runs/ska_slice_routed.png``) at the
commit that armed the IFT's assertions after eight cycles of reset. It took
164 minutes. Changes against the slice of run ``slice-eco``:

- the assertion arming (an RTL change, reason in the plan, RTL freeze);
- array registers mapped before synthesis, so that each register carries
  its RTL word's index (for the rtl check);
- each constant output with its own tie cell (for the top's LVS);
- the core fixed at the freeze's 182.52 x 114.21 um rather than derived
  from the cell count;
- a 10% slew margin in the ECO round's repair.

Stage figures (flow's own reports, SS, slow and fast corners loaded from
the clock tree on):

.. list-table::
   :header-rows: 1

   * - stage
     - slice-eco (earlier slice)
     - slice-rebuild
   * - synthesis
     - 29,125 cells
     - 28,768 cells
   * - detailed placement, setup
     - -7.9 ps, TNS -0.53 ns
     - -20.4 ps, TNS -1.07 ns
   * - clock tree, setup and hold
     - +1.9 ps, +7.0 ps
     - +2.4 ps, +4.3 ps
   * - global route, after repair
     - -3.0 ps, TNS -0.02 ns; 280 hold buffers
     - -49.4 ps, TNS -34.1 ns; 729 hold buffers
   * - routed, extracted, before the ECO
     - -35.8 ps, hold +2.4 ps
     - -48.3 ps, hold +0.2 ps
   * - after the ECO round, extracted
     - -17.4 ps, TNS -0.52 ns, hold +8.9 ps
     - -31.6 ps, TNS -1.33 ns, hold +8.1 ps
   * - Vt recovery
     - SLVT 27.0%
     - 873 cells back to LVT, SLVT 27.0%, 35,298 cells

Reading
-------

The new netlist placed worse (-20 against -8 ps) and global route's hold
repair needed 729 buffers against 280, which cost setup (-23.9 ps after
setup repair, -49.4 ps after hold repair). The ECO round recovered most of
it but ends 14 ps short of the earlier slice. The 10% slew margin inserted
11 buffers in 10 nets. Detailed route came back to 0 violations.

Sign-off
--------

``signoff run signoff/ska_slice.toml -j 4`` on it (run
``slice-rebuild-signoff``, 66 minutes, from a second checkout of commit
``3ca42a1``, so lock reads N/A; excerpt
``runs/excerpts/slice_signoff_rebuild.txt``): SIGNOFF FAIL, 19 checks pass.

- Now passing: rtl (every register's next state matches the RTL; 1,906 of
  19,552 compare points rest on random cycles), slew at FF, gatesim, equiv,
  lvs, drc, mutants, coverage.
- rtl and electrical read FAIL only because the pending list still held
  their rows (removed since).
- parasitics, power and ir: the tie cells of the constant outputs were
  named ``tie_mem_cmd_data[15]`` and so on, which the parasitics reader
  did not match, so 18 nets had no parasitics and power and ir did not run.
  The flow names them without brackets since.
- slack: setup -31.6 ps at SS (226 endpoints, TNS -1.33 ns), write history
  to the cycle 7 forward select; hold +7.9 ps.
- clocks: 63.7 ps of clock slew at TT on 4 pins (76.0 ps on 5 before).

Decision: the top of this session (runs ``top-pass1``, ``top-eco``) keeps
the earlier slice; the next build of the slice, from placement with the
renamed tie cells, is the one the next top is built on.
