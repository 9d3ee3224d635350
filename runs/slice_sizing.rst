Slice: sizing the in-flight table
=================================

The first synthesis of the full slice with IFT_ENTRIES = 32 gave 37,286
cells (ASAP7, slow corner), of which the IFT alone took about 18,100
(3,551 flops: 1,024 in the eight 128-bit fill and write-back buffers, about
1,400 in the entries and 728 in the parked slots). The plan allows 16 to 48
entries and asks for the placed slice nearest 24,000 cells.

.. list-table:: IFT alone, ASAP7 mapped, from the scratch synthesis of the table
   :header-rows: 1

   * - IFT_ENTRIES
     - cells
     - area (um2)
   * - 16
     - 10,972
     - 1,733
   * - 32
     - 18,107
     - 2,777

IFT_ENTRIES is set to 16, the lower end of the range. The slice then
synthesises to 28,297 cells and places at 29,572, still 23% over the
estimate of 24,000; the rest of the excess is the three 584-bit read data
banks of the pipeline and the fixed buffers, which the plan's estimate of
4,400 flops did not hold (6,138 flops are placed). The locked ceiling of
48,000 cells holds. Request credits fall to 8 per slice, which still
sustains one hit a cycle at the port (bench ``workload``, figure 1000).
