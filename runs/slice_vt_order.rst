Slice: threshold voltage order
==============================

The first placement of the full slice RTL (IFT_ENTRIES = 32) with the
platform's default order, RVT first, missed by 185 ps with 3,179 failing
endpoints. The paths were ordinary logic depth in cycles 7 and 8 (tag
decode, compares, way select), not wires, and the resizer could not recover
them because RVT was the first flavour for every mapped cell.

Synthesis picks the first flavour named for flops and clock buffers and maps
logic to it first. With SLVT named first (SLVT LVT RVT) the same RTL placed
at -36.6 ps. Mapping for area with ABC (ABC_AREA = 1) on top of that was also
tried and dropped, since it cost 11% more cells and was slower on this RTL
(-134.7 ps).

.. list-table::
   :header-rows: 1

   * - run
     - order
     - WNS (ps)
     - failing ends
     - cells
   * - slice-rvt-first
     - RVT LVT SLVT
     - -185.1
     - 3,179
     - 41,544
   * - slice-slvt-first
     - SLVT LVT RVT
     - -36.6
     - 1,335
     - 41,811
   * - slice-abc-area
     - SLVT LVT RVT, ABC_AREA
     - -134.7
     - 3,010
     - 46,378

Open: with SLVT first every flop is SLVT, and the share of SLVT cells at the
slice is about 30%, above the 28% target. It is measured by
``checks/level_views.tcl`` and is listed as pending; swapping cells with
positive slack back to LVT after the tree is the planned fix.
