Slice: full sign-off run after the first ECO round
==================================================

Run ``slice-eco-signoff`` is a whole ``signoff run signoff/ska_slice.toml``
(4 jobs, 69 min) on the slice of run ``slice-eco``: the flow with one ECO
round (``FLOW_ECO=1``), whose database and views the top is built on.
Excerpt: ``excerpts/slice_signoff_eco.txt``.

Verdict: SIGNOFF OPEN, 23 checks passed; open (each on ``signoff/pending``):
rtl, slack, clocks, electrical, record; not applicable: frozen, antenna,
rebuilt, levels, goals, faults.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - setup, SS
     - -17.3 ps, 96 of 12,972 endpoints, TNS -0.516 ns
   * - hold
     - +8.9 ps (FF)
   * - slew, FF
     - 22 pins at up to 0.335 ns (limit 0.32), all on one net
   * - clock slew, TT
     - 76.0 ps on 5 pins of core_clk leaf 109 (limit 60)
   * - clock skew (own registers)
     - 46.5 ps; mean insertion 287 ps at SS
   * - rtl registers
     - 466 of 6,127 next states reported as differing (see
       ``signoff/pending``)
   * - bench, gatesim
     - 16 of 16, 24 of 24
   * - coverage
     - 100% of lines, 99.7% of branches
   * - mutants
     - 26 of 30, 14 of 20 control mutants
   * - routing, drc, lvs
     - pass; 0 deck violations
   * - IR drop, power
     - 0.43%, 42.9 mW
   * - cells, utilisation
     - 35,448 placed, 58.3%
