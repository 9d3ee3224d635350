Slice: the cycle 7 path
=======================

At IFT_ENTRIES = 16 and a placement density of 0.80 (0.76 gave -89.0 ps and
618 failing ends) the slice placed at -71.0 ps with 263 failing endpoints:

::

   u_read_stages.op[4] -> u_pipeline.s7_data_code[*]   -71.0 ps  28 stages  120 ends
   s7_data_code        -> u_pipeline.history_entry[*]  -30.6 ps  about 25 stages
   s7_data_code        -> u_ift park slots, entry state -14 to -11 ps

Bit 4 of the op record is its latched spare mode. In cycle 7 the mode and
macro were compared to select the spare word for every tag and data bit
(about 584 loads) ahead of the tag decode, the compares and the way select,
so the buffer tree of that select sat at the head of the longest path of the
stage.

Fix: the aligned registers of cycle 6 now take the spare pin for the mapped
macro, with the select decoded from the op of cycle 6, where there is a full
cycle of slack. Cycle 7 starts from one word per macro. The plan's pipeline
table was changed to match.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ns)
     - failing ends
     - cells
   * - slice-ift16-density80
     - -71.0
     - -6.86
     - 263
     - 31,128
   * - slice-aligned-map
     - -5.0
     - -0.009
     - 3
     - 29,572

The three failing ends left are cycle 8 (``s7_data_code`` to the response
key bits), within the goal of -50 ps at placement. The placer's routability
estimate shows 4.5% of tiles overflowed at the end of global placement
(GPL-0042) with no overflow reported by the congestion check after it; the
slice has not been routed.
