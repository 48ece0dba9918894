Bank hold margin on the frozen RTL
==================================

Run 10 rebuilt ``dir_bank`` from synthesis on the frozen RTL (``e73dc03``)
at eight threads. In run 7 the routed bank met hold at FF by only 0.5 ps,
and flat timing of the slice read the same 0.5 ps. The closing notes of the
sign-off tool give 4 to 6 ps by which hold inside a block reads worse in flat
timing than in the block alone, so that margin was too thin for a production
block.

The hold repair after global route had a margin of 8 ps, and detailed routing
took 7.5 ps of it back. We raised the margin to 15 ps after the clock tree
and to 18 ps after global route, and left setup repair as it was.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold margin (tree, global route)
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Mean insertion at SS
   * - 7
     - 8 ps, 8 ps
     - +18.0 ps
     - +15.9 ps
     - +0.5 ps
     - 229.8 ps
   * - 10
     - 15 ps, 18 ps
     - +14.3 ps
     - +30.3 ps
     - +12.7 ps
     - 225.2 ps

The figures are from ``reports/6_final_modes.txt`` on the extracted layout,
``func`` mode. The routed bank keeps 12.7 ps of hold at FF, which covers the
flat-timing loss with room to spare, for 3.7 ps of setup.

The bank's insertion target stayed at 300 ps. We did not try a lower target
for the bank tree: most registers sit behind 17 clock gates and the
free-running registers are delayed to meet them, so a lower target would need
a different gate placement first.
