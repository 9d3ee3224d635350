Top: first clock tree and global route on the routed slice's views
==================================================================

Run ``top-first-route`` built the top from the views of the routed slice of
run ``slice-margin10`` (LEF, Liberty at SS, TT and FF written one corner a
session, SS latency 241.9 ps), with the flow of commit ``bc23e3f`` (the
stages up to global route are unchanged since). It was
stopped during hold repair at global route, after about 40 minutes without a
finished pass.

Placement
---------

With ideal clocks the routed slice's views put the slice's own insertion
delay into every arc, so the placed top read -419.4 ps (TNS -508.6 ns)
before its clock tree. The placement stages' repair worked against that
figure; it is not a measure of the top.

Clock tree
----------

- The designed tree built as planned: entry buffer at the port, root, pair
  buffers and one buffer over each slice clock pin (at 41.0, 235.8, 430.6 and
  625.5 um), and a tap for the top's own registers. The balance loop stopped
  with no chain buffer: the top's registers arrived at 570.1 ps against
  574.4 ps for the slices' registers (slice pin plus the view's 241.9 ps), so
  insertion at SS is near 575 ps against the 595 ps limit.
- 12 clock drivers were sized up for slew (two passes), 2,829 hold buffers.
- The flow's report: setup -20.2 ps, TNS -0.035 ns, hold +8.3 ps.

Global route
------------

- No overflow (9.4% usage).
- Setup repair ended at -148.7 ps on ``u_slice3/req_line[1]`` (56
  endpoints): the request lines from the front end to the farthest slice.
- Hold repair started at -111.9 ps (757 endpoints) and was stopped.

Cause found
-----------

A report of the clock-tree database at FF (placement parasitics, default
wire RC) shows the cause of the hold misses. The two spare-bank SRAMs stand
in the north strip, about 100 um from the nearest leaf of the top's register
tree, and their clock pins were hung on that leaf (98 and 110 um). That leaf
(``clkbuf_leaf_25``, sized up to BUFx16f for slew) then drives 83 fF with 131
ps of delay and 121 ps of slew at its registers, which arrive 180 ps after
their neighbours on other leaves; the first hold misses are on those
registers (``u_scrub_sequencer.done_count``) and on the SRAMs' write-data
pins (-53.8 ps).

Trial: a clock branch of the spare banks' own
---------------------------------------------

The clock stage now gives the spare banks a branch from the tap: a buffer
4 um outside each bank beside its clock pin, fed by a root buffer beside the
tap, and a chain of BUFx6f ahead of that root until the banks' clock pins
arrive with the top's registers. Run alone on the placed top of this run
(``cts_top.tcl`` on its detailed placement, same views), the chain took 9
buffers (banks 589.7 ps, top registers 584.1 ps at SS, placement
parasitics), hold repair inserted 2,021 buffers (2,829 before), and the
stage reported setup -28.6 ps, TNS -0.053 ns, hold +8.5 ps. Global route and
the rest have not run on it.

Next
----

- Carry the banks' branch through global and detailed route, and read
  hold at FF on the routed top.
- Budget and buffer the request lines to the far slices (the slice port
  budget leaves 600 ps outside the slice).
- Then route, GDS and the full sign-off run of the top, and the project's
  flat timing, skew and insertion checks, which need both routed levels.
