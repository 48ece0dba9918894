Bank clock tree: the SRAM clock pins
====================================

The first tree hung each SRAM clock pin on the nearest leaf net of the
register tree. The SRAM clock pins sit at the north corner of each macro, 73
to 97 um from the nearest leaf buffer, so the pins saw 296 ps of slew and
130 ps of wire delay, and the macros were clocked late::

    u_sram_p0.u_macro/clk (fakeram_256x128)  295.81 slew  130.54 delay  315.69 arrival

Hold before repair was -175.8 ps at ``u_sram_p0.u_macro/wd_in[18]``, and hold
repair gave up at RSZ-0060 after 2,402 buffers with -148 ps left.

Each SRAM clock pin now has its own BUFx4 placed beside the pin, fed from the
register tree net whose arrival plus that buffer comes nearest the
registers' mean. The tree builder also clusters the sinks more tightly.

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock buffers
     - Mean and spread at SS (ps)
     - SRAM clocks against the mean at SS (ps)
     - Hold buffers
   * - SRAM pins on the nearest leaf
     - 324
     - 274 / 52
     - +33, +31, +29
     - 2,403, stopped at -20.9 ps
   * - own buffer per SRAM pin, clusters of 30 within 60 um
     - 194
     - 265 / 54
     - -8, +5, -5
     - 1,307, hold +7.9 ps

Most hold violators before repair were the SRAM write data (512 of 790, median
-24 ps) and the scan inputs (206). Setup to the SRAM address pins had only 17
to 21 ps left, so the macros could not be clocked earlier to save hold
buffers. The insertion target is 300 ps, and the tree measures about 265 ps.
