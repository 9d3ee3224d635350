Slice: its timing view against the slew at its inputs
=====================================================

Question
--------

Flat timing reads the slices' inputs 30 to 60 ps worse than the top's
sign-off does through the slice's timing view (runs ``top-eco-grt3-flat``
and ``top-eco-grt3-signoff``). Why?

What the view holds
-------------------

The flow writes each corner's view with ``write_timing_model`` from the
slice's SDC without its driving cell (``flow/scripts/timing_view.tcl``), and
that SDC sets no input transition. Every input's setup and hold constraint
in the view is a scalar, not a table over the input's slew, so it holds the
figure for an ideal edge at the pin. In sign-off the top drives some of
these pins with far slower edges: on the worst path of
``top-eco-grt3-signoff`` the edge at ``u_slice3/req_tag[3]`` has 139.3 ps
of slew, and flat timing on ``top-skew-eco1`` found 162 ps at a pin of
slice 0.

Run ``slice-view-slew``
-----------------------

The view session of the SS corner ran twice more on the routed slice of
``slice-skew`` (``build/ska_slice/6_1_final.odb``), each time with one line
added to the slice's SDC, ``set_input_transition T [all_inputs
-no_clocks]``, for T of 60 and 120 ps. The views it wrote were compared pin
by pin with the flow's view, over the 315 inputs that have a setup and a
hold constraint (the larger of rise and fall):

.. list-table::
   :header-rows: 1

   * - input transition
     - setup constraint, change (mean, least, most)
     - hold constraint, change (mean, least, most)
   * - 60 ps
     - +16.1 ps (+6.0 to +20.1)
     - -17.3 ps (-20.1 to -8.1)
   * - 120 ps
     - +26.6 ps (+10.3 to +34.2)
     - -29.1 ps (-34.1 to -14.0)

On the pins of the top's worst paths: ``req_tag[3]`` setup -83.8 ps in the
flow's view, -63.8 ps at 60 ps and -50.0 ps at 120 ps; ``req_line[11]``
-75.8, -55.8 and -42.0 ps.

Conclusion
----------

- The views are optimistic for setup at the top by about 16 ps for a 60 ps
  edge and 27 ps for a 120 ps edge, and more at the slews that the longest
  nets reach; that accounts for most of the gap between flat timing and the
  top's sign-off. For hold the views are pessimistic, which is safe.
- The top's sign-off therefore does not prove these inputs; flat timing
  does, and it misses (pending row ``flat_timing``).

Run ``top-view-budget``
-----------------------

An analysis session (``runs/trials/view_budget.tcl``, not in the flow)
timed the routed top of ``top-eco4`` at SS on the flow's extraction of its
last ECO round, once with the flow's slice view and once with a view of the
form below written for an 80 ps edge:

- with the flow's view: setup +5.8 ps (``u_slice3/req_line[11]``), as the
  round's own report reads;
- with the 80 ps view: setup -20.1 ps on the same endpoint, TNS -30.0 ps on
  3 endpoints (``req_line[11]``, ``req_index[3]`` -5.1 ps and ``req_line[9]``
  -4.9 ps, all into slice 3).

The slew at the slices' 1,348 data input pins (four copies) on that top:

.. list-table::
   :header-rows: 1

   * - over
     - 60 ps
     - 80 ps
     - 120 ps
     - 160 ps
     - 200 ps
   * - pins
     - 1,139
     - 1,033
     - 675
     - 327
     - 84

The worst is 235.8 ps at slice 0's ``spare_rdata[50]``. Even the 80 ps view
is optimistic for the 1,033 pins above its edge, so neither figure proves
those inputs; flat timing stays the measure.

A view that holds for every edge up to a limit
----------------------------------------------

A scalar constraint can be safe for setup or for hold, not for both, since
a slower edge raises the setup constraint and lowers the hold constraint.
The trial patch ``runs/trials/view_budget.patch`` (in the flow since commit
``9b64752``, where the patch file was removed) writes
each corner's view twice in its session: once for an ideal edge and once
for an edge of ``view(input_slew)`` (80 ps, in a new file
``flow/settings/ska_slice_view.tcl``). The view keeps the setup constraints
of the second and the hold constraints of the first, and gives each of the
351 data inputs ``max_transition : 80``. On the slice of ``slice-skew`` at
SS it took 632 hold values from the ideal edge, and a comparison pin by pin
found every setup value equal to the 80 ps model's and every hold value
equal to the flow's view. The patch stops if it finds no input to limit or
a constraint without its counterpart; neither stop has yet been seen to
trigger on a bad input.

Trial build ``top-view-budget``
-------------------------------

The top was built again from its floorplan with the patch, on the slice of
``slice-skew``, in a build of its own (runs ``top-view-budget-place`` and
``top-view-budget-cts``):

- detailed placement: 28,439 cells against 26,945 in the committed flow's
  placement, setup -159.9 ps (TNS -0.305 ns, 6 endpoints) against -87.5 ps
  (TNS -0.122 ns, 4 endpoints). The worst path in both runs from slice 0's
  ``spare_wdata`` into a spare bank's SRAM, not into a slice;
- after the clock stage: setup -5.3 ps (1 endpoint), hold +7.3 ps, 1,513
  hold buffers, against +1.4 ps, +8.4 ps and 1,765 hold buffers in the
  committed flow's clock stage.

- at the end of the global-route stage (``top-view-budget-grt``): setup
  -17.2 ps (TNS -0.151 ns), hold +7.5 ps, no overflow, against -26.6 ps
  (TNS -0.379 ns) and +7.1 ps in the committed flow's stage. The repair
  there found 69 nets over their slew limit and buffered them.

The patch's first form took the hold constraints, too, from the 80 ps
model; its placement was byte-identical to the final form's. The trial was
not routed in detail in this run: its detailed route would have run beside
another top route, and the two need about 47 GB together.

Next step (not taken in this run)
---------------------------------

With the patch, the top's repair and sign-off's electrical check hold the
top to 80 ps at every slice input, which on ``top-eco4`` would take about
1,000 nets. The views change, so the top is then built again from its
floorplan: about seven hours to sign-off by the stage times so far, more
than one working session.
