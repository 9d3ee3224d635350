Both levels: rebuild on the repaired RTL
========================================

Runs ``bench-repair``, ``four-state-9b64752``, ``ci-107bf65``,
``slice-repair``, ``slice-repair-eco-pad`` and ``top-repair-preview``, on
the RTL of commit ``9b64752`` and the testbench of commit ``107bf65``.

What changed
------------

- Each reset input clears its two-stage synchronisers asynchronously
  (``ska_reset_sync``) and is released through them. ``req_ready``,
  ``rsp_valid`` and ``dram_cmd_valid`` are held at 0 from the synchroniser
  outputs while a reset input is low.
- ``ring_in`` and ``dram_cmd_credit`` pass four registers without reset
  ahead of the logic they feed.
- A bad tag field is written as the codeword of dirty 1 with valid 0, and
  read as bad when it decodes so.
- TAG_UNCORR counts from the fields that the op used.
- The copy sequencer's accept sets bit 7 of SPARE_CMD in the answer.
- The shift constraints leave ``scan_en`` free, so its edge is timed.
- The slice's timing views take setup from an 80 ps input edge and hold
  from an ideal edge, and give each data input ``max_transition 80``
  (record "Slice: its timing view against the slew at its inputs").

Testbench (run bench-repair)
----------------------------

The bench's allowances at reset edges are gone: ``req_ready``,
``rsp_valid`` and ``dram_cmd_valid`` are checked from the first edge at
which a reset input is low, the key region port model returns credits from
the first cycle after core reset, and the ring host sends a command at the
first ring_clk edge after ring reset. New cases: R6g, R6h, R6i, RR3, RR4,
RR5, PO5, SP1, E12 and B4.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of commit ``a84ecc7``
     - RTL of commit ``9b64752``
   * - ``req_ready`` in a request stream when core reset falls (R6g)
     - 1 at four edges, those requests never answered
     - passes
   * - ``req_ready`` when ring reset falls (RR3)
     - 1 at three edges
     - passes
   * - 26 credits from the first cycle after core reset (R6h)
     - DRAM_CREDITS 0x17
     - 0x1A
   * - ring command at the first edge after ring reset, every node (RR4)
     - no response
     - passes
   * - one more flipped bit of a bad mark, each of 26 bits (B4)
     - the field reads as a good way for 22 bits
     - passes
   * - TAG_UNCORR for a miss k = 1 to 8 cycles after the mark (E12)
     - 0
     - 1
   * - answer to a SPARE_CMD write of 0xA2 (SP1)
     - 0x22
     - 0xA2

On the older RTL every one of the 12 runs fails. On the repaired RTL all
12 pass on seeds 1 to 5, 7 and 9, and ``signoff run --only bench`` passes
16 of 16 items at both levels. Reset pulses over two edges of their clock
pass; a ring reset over one ring_clk edge lets a response byte out after
the release (RR5 at ``+pulse_edges=1``), so the interface asks for two.

A local ``.ci/run`` on a clean clone of commit ``107bf65`` with an empty
HOME passed in 21.2 minutes beside the slice build (run ``ci-107bf65``):
coverage 100% of lines at both levels and 99.7% (slice) and 99.8% (top) of
branches, mutants 90.0% and 90.0% (slice) and 96.7% and 85.0% (top). The
four-state reset simulation passes (``make check-four-state``, 401 cycles
checked) and fails as it must on its bad input.

Slice (run slice-repair)
------------------------

``make slice-gds slice-abstract`` from synthesis, route threads at 8.

The build started at 18:00 beside the CI and bench runs and stopped in its
ECO round after about 270 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - slice-repair
     - slice-margin (earlier RTL)
   * - synthesis
     - 28,581 cells
     - 28,763 cells
   * - detailed placement (ideal clocks)
     - -0.46 ps
     - not in this table
   * - clock stage, setup and hold
     - -10.5 ps (TNS -0.28 ns), +8.3 ps; 35 minutes
     - +11.0 ps, +4.8 ps
   * - global route, after repair
     - -36.0 ps, hold +9.6 ps, no overflow; 93 minutes
     - -23.6 ps, TNS -0.22 ns
   * - routed, extracted, before the ECO
     - -55.65 ps, TNS -34.1 ns, hold +2.2 ps, 11 slew pins; route 62
       minutes, 0 violations
     - -43.4 ps, TNS -2.58 ns
   * - ECO round
     - repair to -9.6 ps by its own estimate (23 endpoints), then its
       detailed route stopped with DRT-1231
     - -17.8 ps extracted, then Vt and useful skew to +0.054 ps

::

   [ERROR DRT-1231] Pin u_read_stages.read_data\[314\]$_DFF_P_/SI does not have access point
   eco: 6837 cells within the halo of a changed one
   eco: 495 cells new, resized or moved; 10641 nets to route again

The round routes again the nets of every cell within 1 um along the row and
one row across of a changed cell, which kept the earlier slice clear of
DRT-1231; here a flop's scan input still had no access point. The cause has
not been traced, and the stages after the round (Vt, useful skew, final,
GDS, views) and the slice's sign-off have not run.

A trial of the round (run ``slice-repair-eco-pad``, not in the flow) gave
the cells that the round may move one site of padding on each side before
legalisation, to keep new cells off the pins of their neighbours. The
legaliser then failed its own padding check on 711 cells and stopped
(``DPL-0033``), so the trial says nothing about DRT-1231.

On the clock stage's database the core_clk flops' clock arrives between
350 and 430 ps (placement parasitics), and on the global-route database the
worst path (``u_write_history.history[206]`` to ``u_pipeline.s7_forward``)
launches 123 ps later than it captures. The setup misses are on the cycle 7
path into ``u_pipeline.s7_data_code`` (75 of the 245 failing endpoints of
the global-route database timed with placement parasitics) and on the IFT's
entry registers. The eleven slew pins before the round are
on the scan enable's net (up to 381 ps against 320 ps).

Top (run top-repair-preview)
----------------------------

The top was synthesised (23,774 cells) and placed in a second worktree on
the views of the placed slice (``FLOW_SLICE_VIEW_FROM=3_2_detail``), to see
the new port paths early. Detailed placement read setup -9.4 ps on one
endpoint (``scan_out[0]``, a chain's last flop far from its pin), 28,025
cells, 49.0% utilisation. The paths through the port holds meet. The
placed slice has no clock tree, so that build cannot go further.

Not run
-------

- The slice's ECO round, Vt, useful-skew and final stages, its GDS, views
  and sign-off.
- The top's build on the repaired slice, its sign-off, flat timing in all
  four contexts and scan shift at both levels. The top's checks that meet
  the reset synchronisers' asynchronous clears (``crossings``, ``equiv``,
  ``gatesim``, scan shift) have not run on a netlist that holds them.
