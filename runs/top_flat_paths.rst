Top: flat timing's worst paths into the slices
==============================================

An analysis session read both routed netlists of run ``top-pass1`` flat, with
the parasitics of the sign-off runs ``top-signoff-first`` and
``slice-eco-signoff`` (one SPEF per slice copy), in functional mode at SS,
as the project's flat timing check does, and reported the worst setup path
into slice 3 and into slice 0. It is an analysis, not a check: the figures
of record stay those of the flat timing check (``flat_timing`` in the
pending list).

Slice 3, -262.1 ps
------------------

From ``u_front_end.g_queue[3].u_queue.read_slot[0]`` to
``u_slice3/u_op_arbiter.pin_op[2]``:

- launch clock at the top's register 580.6 ps (trunk tap, then seven
  buffer levels of the top's own tree; the leaf alone 127 ps);
- capture clock in slice 3 at 495.2 ps (trunk, east branch, slice tree);
- data: 374 ps from the register to ``place12712`` (BUFx6f), whose net of
  91.5 fF runs to slice 3's pin; the first cell inside the slice, a hold
  buffer, shows 656 ps, almost all of it the wire and its slew.

Slice 0, -134.1 ps
------------------

From ``u_dram_port.fill_data[122]`` to
``u_slice0/mem_fill_data_pin[122]``, again over a long net into the slice.

Cause
-----

The slices' timing views give their input pins no slew or capacitance limit,
so the top's repair had nothing to hold such a net to, and sign-off's
electrical check at the top did not see it either. The same holds for the
ring node's outputs into slice 0 (122 fF, 2.8 ns of slew at SS).

Decision
--------

The top's SDC now sets the cells' own slew limit (320 ps) at every pin in
both modes, so the top's repair buffers these nets and sign-off judges them.
It took effect first in the top's ECO trial (``top-eco``).

The launch clock of the top's own registers (580 ps here, 573 ps at the
leaf) runs about 85 ps behind the slices' registers (495 ps); that belongs
to the clock-tree item (``clock_skew`` and ``clock_insertion`` in the
pending list) and is not changed here.
