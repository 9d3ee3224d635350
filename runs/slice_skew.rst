Slice: useful skew by the flavour of clock cells
================================================

Why
---

After its ECO round and the Vt stage the slice missed setup by 17.8 ps at
SS (run ``slice-margin-signoff``, 67 endpoints, TNS -0.38 ns). The
worst path runs from the aligned registers (``u_read_stages.local_tag``)
to the cycle 7 data code (``u_pipeline.s7_data_code``): the syndrome,
the tag compare, the victim and data way, and the 120-bit way select.

The aligned registers are clocked through their clock gate. By the
sign-off's own database and parasitics, read in a separate timing session:

- their clock pins reach 315 to 321 ps, against 272 ps at the capture
  register of the worst path (leaf 224 of the register tree): the
  launch is 43 ps late;
- every path into the aligned registers had at least 24.8 ps of setup
  slack (the spare read data from the slice's pins, by the 600 ps input
  budget), so their clock can come earlier;
- the record "Slice: second ECO round with split clock leaves" showed
  that a later clock on the capture leaves cannot close the path alone,
  since several of those registers launch cycle 8 paths that also miss.

Moving the clock gate one level up the tree had gained 34 ps on cycle 7
and lost the spare-pin inputs (record "Slice: setup margins at the clock
stage and global route"). The same timing session tried the clock cells'
flavour instead, with the cells and wires where they are:

.. list-table::
   :header-rows: 1

   * - clock cells of the aligned registers moved to SLVT
     - clock pin (ps)
     - into the aligned registers (ps)
     - from them (ps)
   * - none
     - 321.3
     - +24.8
     - -17.8
   * - the gate
     - 305.3
     - +11.8
     - -1.8
   * - the gate and the 38 leaf buffers
     - 299.0
     - +6.3
     - +4.4
   * - the gate, root and middle buffers
     - 293.1
     - +1.4
     - +9.7
   * - all 44
     - 287.0
     - -3.9
     - +15.8

With the aligned launch moved, the next paths into the data code
(-12.1 ps) start at the op registers of cycle 6 on a late leaf of the
register tree (313 ps), and the next after those are cycle 8 paths from
the data code to the write history (-8.4 ps): 29 endpoints, TNS -0.17 ns.
No single set of clock cells closes all three, so the choice is made by
timing each move.

The stage
---------

``flow/scripts/clock_skew.tcl`` (stage ``5_5_skew``, between the Vt stage
and the finish; settings ``flow/settings/ska_slice_skew.tcl``) extracts
the routed slice, loads SS and FF together and repeats:

- take the worst paths under the target slack, one per endpoint;
- candidates: the clock cells above each path's launch register, up to
  four levels (leaf buffer, the buffers above it, a clock gate), one
  flavour faster (RVT to LVT to SLVT); the same above each capture
  register, one flavour slower; and the cells of the worst path, one
  flavour faster, while the SLVT share stays under 27.5%;
- time each candidate alone and keep the one that most raises the worst
  setup slack (or keeps it and lowers the total), unless it takes the worst
  hold slack, at either corner, under 5 ps or under where it stood.

A cell keeps its footprint and place, so no wire is routed again; the
finish writes a new GDS and the views are written again.

Runs
----

- A first run of the stage took its candidates from failing paths only and
  stopped at +0.03 ps with 13 cells moved, since no path failed any more.
- Run ``slice-skew`` (``make slice-gds slice-abstract slice-picture`` on the
  databases of ``slice-margin``, which the stage takes at its Vt stage)
  takes them from paths under a 5 ps target. The stage took 37 minutes on
  4 threads; it moved 14 cells and stopped when no move on the worst path
  helped:

::

   skew: start setup -17.81 ps, TNS -0.375 ns, hold 7.46 ps
   skew: clkbuf_1_1_0_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: setup -10.30 ps, TNS -0.311 ns, hold 5.10 ps
   skew: clkbuf_leaf_227_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: setup -8.29 ps, TNS -0.201 ns, hold 5.10 ps
   skew: clkbuf_leaf_225_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: setup -8.22 ps, TNS -0.123 ns, hold 5.10 ps
   skew: clkbuf_2_3_0_u_read_stages.aligned_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: setup -4.51 ps, TNS -0.052 ns, hold 5.10 ps
   skew: hold9430 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L: setup -3.45 ps, TNS -0.035 ns, hold 5.10 ps
   skew: clkbuf_5_2__f_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: setup -2.50 ps, TNS -0.026 ns, hold 5.10 ps
   skew: clkbuf_leaf_229_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: setup -2.42 ps, TNS -0.022 ns, hold 5.10 ps
   skew: clkbuf_5_5__f_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: setup -2.38 ps, TNS -0.017 ns, hold 5.10 ps
   skew: clkbuf_leaf_224_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R: setup -2.27 ps, TNS -0.008 ns, hold 5.10 ps
   skew: clkbuf_0_u_read_stages.aligned_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL: setup -1.87 ps, TNS -0.005 ns, hold 5.10 ps
   skew: clkbuf_leaf_31_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: setup -1.60 ps, TNS -0.002 ns, hold 5.10 ps
   skew: clkbuf_5_19__f_core_clk_regs BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R: setup -0.09 ps, TNS -0.000 ns, hold 5.10 ps
   skew: clkbuf_leaf_151_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_R: setup 0.03 ps, TNS 0.000 ns, hold 5.10 ps
   skew: clkbuf_leaf_16_core_clk_regs BUFx8_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL: setup 0.05 ps, TNS 0.000 ns, hold 5.10 ps
   skew: 14 cells moved; SLVT 9513 of 35209 cells (27.02%)

The first move takes one of the two halves of the register tree later (the
buffer that feeds that half, to RVT): the capture side of the cycle 7
path moves later, setup gains 7.5 ps and hold falls from 7.46 to 5.10 ps. The aligned registers' own subtree moved faster
at two of its levels, and leaves on both sides of the remaining paths
moved one flavour each. The slice's mean register arrival, which the top
balances to, went from 245.6 to 248.1 ps at SS; its abstract is unchanged.

The stage reached +0.05 ps, short of its 5 ps target: the flow's
extraction equalled the sign-off's to 0.01 ps on ``slice-margin``
(-17.81 ps and hold +7.46 ps in both), which is the margin this rests on.

Sign-off
--------

Run ``slice-skew-signoff`` (``signoff run signoff/ska_slice.toml -j 6
--record``, 29 minutes; excerpt ``runs/excerpts/slice_signoff_skew.txt``)
reads **SIGNOFF PASS ska_slice: 27 passed**. The pending row of the slice's
setup was removed first: a run with it in place failed the slack check with
"nothing fails under the pending row".

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice-margin-signoff
     - slice-skew-signoff
   * - setup, func, SS
     - -17.8 ps, 67 endpoints, TNS -0.38 ns
     - +0.054 ps (``u_read_stages.op[21]`` to ``u_pipeline.s7_data_code[111]``)
   * - setup, func, TT and FF
     - not recorded here
     - +129.4 ps, +175.0 ps
   * - hold, func, SS, TT, FF
     - +7.5 ps (worst)
     - +8.4, +8.0, +5.8 ps
   * - power on the workload, TT
     - 43.0 mW
     - 43.0 mW

The setup margin is 0.054 ps: the slice passes at its limit, with no
margin for a change in extraction or in the top's use of its views.
Where the stage stopped, every remaining move on the worst path either
lowered the worst slack elsewhere or took hold under its floor.

Decision: the stage is in the flow (``5_5_skew``). The top that was signed
off (``top-rebuild``) holds the slice of ``slice-margin``; its abstract is
the same, but its timing views and GDS are not, so the top is built again
on this slice.
