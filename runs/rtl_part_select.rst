RTL as the synthesis front end reads it
=======================================

The first mutant check of the top stopped before drawing any mutant: with no
mutant on, the bench's ``latency`` run failed on the RTL as Yosys reads it,
while the same RTL passed every run under Verilator.

::

   ERROR [L1] cycle 1112: tag 32 op 0 frame c7fd77c7: response key 00 status 2, expected key 03 status 0
   ERROR [M1] cycle 1336: write-back of line bc44885: byte 6 is 02, key is 57

The second line, from the ``misses`` run on the same netlist, showed that a
write-back carried a wrong key in a line the op had not addressed. The slice
selected the key of an op and put the new key back by part selects at a
variable offset (``word[7*index +: 7]``), and the check bit update indexed
the column table the same way. The ECC encoders and decoders were compared
alone, elaborated by Yosys against the RTL on 2,000 random words, and agreed,
which narrowed the fault to the key select.

Fix: the key is selected, put back and its check bit columns taken by a mux
over the 16 places of the word, with constant part selects only. The top
elaborated by Yosys (the mutant check's own read script, with ``bwmuxmap``
before writing Verilog) then passed the ``latency``, ``misses``,
``workload`` and ``ecc`` runs.

Every layout placed before this change (``slice-aligned-map`` and
``top-first`` in the table) carries the faulty logic; their timing figures
stand, their function does not. The slice placed again from the fixed RTL
(``slice-key-mux``) at -4.4 ps with 30,259 cells, the mux costing 687 cells
and nothing in slack. Gate-level simulation of the synthesised netlists has not been
run yet, and is the check that would have caught this in synthesis.
