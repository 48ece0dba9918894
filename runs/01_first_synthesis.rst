First synthesis and the size of the in-flight table
===================================================

The first synthesis of each level counted far fewer cells than the plan's
estimates, which were made before the collars, the lane FIFOs and the macro
widths were known. Yosys maps to RVT and LVT cells at the SS corner, with the
macros (and at the top the banks) as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - In-flight entries
     - Logic cells
     - Flops
     - Buffers
     - Cell area
   * - ``dir_bank``
     - 8
     - 5,984
     - 2,001
     - 750
     - 1,244 um2
   * - ``dir_bank``
     - 12
     - 6,655
     - 2,401
     - 924
     - 1,450 um2
   * - ``dir_slice``
     - 12
     - 2,839
     - 2,611
     - 418
     - 1,125 um2

The estimates were 22,000 cells a bank and 12,000 at the top. The only size
that the requirements let us move is the in-flight table, within 6 to 12
entries, so we set it to 12, the value nearest the estimate. The bank is then
about 10,000 cells with buffers and the top about 5,900, and no logic is added
to reach the estimates. The floorplans are sized from these figures, which
gives a bank of 120.5 x 98.8 um and a slice of 261.4 x 218.2 um instead of
130 x 107 and 280 x 234.

Twelve entries made 2,401 flops a bank, one more than six chains of 400 can
hold, so the bank now has seven chains (343 flops each) and the spine eight
(326 or 327 each), 36 chains in all.
