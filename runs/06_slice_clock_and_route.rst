Top clock tree and routing
==========================

The top's tree starts at the clock pin in the middle of the south edge, runs
up the vertical channel through a root BUFx16f, a chain of two BUFx4 and a
trunk buffer to the crossing, and feeds the four bank clock pins and the
spine registers. The banks' registers see the bank pin's arrival plus the
bank's own insertion (228.5 ps at SS in the views), so the chain and trunk
buffers are sized until the spine registers land on that sum. Each chain
buffer moves the spine by about 35 ps, and the last one is resized to trim.
After the tree the spine registers sat 6.0 ps after the bank registers at SS.

The first routed runs fell apart at global route. With the clock nets held to
M4 and above, as in the bank, setup fell to -375.7 ps and hold to -240.6 ps.
The worst hold path came through one leaf buffer::

    clkbuf_leaf_6_clk_regs/Y (BUFx8_ASAP7_75t_L)  24.79 fF  41.58 slew  328.82 delay

Its 31 sinks lie within 15 x 6 um in the spine channel, and on placement
parasitics the same net gave 62.8 ps. The channels are 12 um wide between
banks whose abstracts block M1 to M6, so clock wires held to M4 to M6 detour
around the channel, and global route also dropped the non-default rule on six
clock nets for congestion. Hold repair stopped at -170 ps. With the clock
allowed on every signal layer, a fresh global route on the same tree gave
-90.0 and -55.0 ps, and repair after global route closed both.

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Setup after global route
     - Hold after global route
     - Final setup at SS
     - Final hold at FF
   * - M4 to M7
     - -375.7 ps
     - -240.6 ps
     - not routed
     - not routed
   * - M2 to M7
     - -90.0 ps
     - -55.0 ps
     - +16.5 ps
     - +3.5 ps

Detailed routing went from 4,970 violations to 0 in 27.5 minutes. The clock
wires on M2 and M3 doubled the spread of the spine registers, from 67 ps after
the tree to 106 ps at SS (314 to 420 ps, against bank pins at 148 to 153 ps).
The spread is within the port skew bar but leaves little margin, and a tree
with shielded or wider trunks in the channel is the next thing to try.
