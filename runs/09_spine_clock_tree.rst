Spine clock tree
================

Run 9 missed the top's port skew (65.1 ps at FF against 50 ps) and setup
(-174.9 ps on the west inputs). Run 11 is a set of experiments on one placed
top (frozen RTL, the banks of run 10) that judged each change after the tree
and after global route, before any detailed route.

What the old layout showed
--------------------------

We read the hold path of ``req_flit[17]`` on the signed-off layout of run 9
with both corners loaded, as the flow repairs. The input register's clock
came through a leaf whose delay was 128.5 ps at FF, almost all of it the wire
from ``clkbuf_1_0_0_clk_regs`` to a leaf at the west edge. The register was
84 ps later than the mean (224 ps) at FF, and the path still had 155.8 ps of
hold slack with its ten hold buffers. So the buffers were not needed on the
routed layout. They were added after the tree and after global route, where
the leaf's estimate was different, and nothing took them out again. The
spread of the spine registers had grown from 67 ps after the tree to 106 ps
after routing, because long tree wires went onto M2 and M3 in the channels.

Tree settings
-------------

The spine's 2,611 registers lie in a channel 261 um long and 12 um high. With
the stock settings the tree builder made leaves that ran along the channel
for up to 192 um, and the three registers at the foot of the vertical channel
(the reset synchronizer and the spine reset register) pulled an H-tree
branch 100 um down that channel. We took those three off the clock net for
the build and gave them a branch of their own afterwards, and measured the
tree alone at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clustering (size, diameter)
     - Buffer distance
     - Spread at SS
     - Spread at FF
     - Clock nets over 70 um
   * - 30, 60 um
     - 25 um
     - 52.8 ps
     - 41.4 ps
     - 8
   * - 30, 60 um
     - none
     - 59.2 ps
     - 46.6 ps
     - 10
   * - 24, 30 um
     - none
     - 59.3 ps
     - 48.4 ps
     - 11
   * - 20, 30 um
     - 25 um
     - 43.4 ps
     - 30.7 ps
     - 8
   * - 20, 30 um
     - none
     - 29.5 ps
     - 21.6 ps
     - 10
   * - 16, 20 um
     - none
     - 32.7 ps
     - 25.0 ps
     - 10

Clusters of 20 within 30 um, with no buffer distance, are used from here on.

Clock layers and supply straps
------------------------------

We first doubled both the M5 and M6 straps in the channels for the IR drop.
Global route then gave clock nets 1,025 to 1,340 ps of slew and a spread of
456 ps, with clock nets on M4 to M7 or on every layer alike: M6 is the
channel's only free horizontal layer above M4, and the straps took it. With
M6 back at the bank's pitch and only M5 doubled:

.. list-table::
   :header-rows: 1

   * - Clock layers
     - Spread at SS, after global route
     - Setup before repair
     - Worst port register, before and after the trim
   * - M4 to M7
     - 81.9 ps
     - -892.5 ps
     - 36.6 ps, 36.6 ps
   * - M2 to M7
     - 85.9 ps
     - -413.6 ps
     - 42.0 ps, 25.7 ps

Held to M4 and above, the clock takes the channel's horizontal tracks from the
signals. The clock stays on every signal layer, as in run 9, and the port
registers are trimmed again on the routed estimate.

Port registers
--------------

The 146 port registers are the flops that a port reaches through logic
alone. After the tree, grouped by their branch, the spine's registers read
(SS, placement parasitics, against the mean of all registers):

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Mean
     - Range
   * - behind clock gates
     - 2,253
     - -3.7 ps
     - -33.8 to +12.8 ps
   * - free-running
     - 355
     - +23.7 ps
     - +14.3 to +32.9 ps
   * - port registers on the free-running branch
     - 62
     - +29.5 ps
     - +15.3 to +32.9 ps

The tree builder delays the free-running branch to meet the gated registers,
but coarsely. The flow now bypasses its delay buffers while that brings the
branch nearer the mean, then moves each port register that is still more than
15 ps off to a nearby clock net of its own gating domain, or pads it if it is
early. It does the same again after global route, and the routed ECO stage
does it once more on extracted parasitics with a 30 ps bar.

Other changes that came with these runs: every ``scan_out`` port gets an
output buffer, the root net gets a riser buffer halfway up the vertical
channel (its 108 um wire read 70 ps of slew at SS), the balance chain keeps
trims of BUFx4 and up (smaller ones balanced but left 150 ps of slew on the
tree's root net), and clock buffers whose loads see more than 50 ps at SS are
sized up before the balance.
