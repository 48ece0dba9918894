Lesser-DIR port budgets
=======================

Every pin of ``dir_bank`` is registered inside the bank, next to its spine
edge, and every spine signal that meets a bank pin leaves or enters a spine
register. A partition crossing is therefore one whole cycle, from a register
on one side to a register on the other, and we split its 1000 ps between the
spine and the bank. The bank is closed alone against its share and the top is
closed against the bank's timing views, so each level must stay inside its own
share for the slice to meet timing flat.

The spine gets 600 ps of every crossing and the bank 400 ps. The spine's side
holds the long wire, because a far-pair bank sits up to 150 um from the spine
register that feeds it or that it feeds. The bank's side is a short hop from
the pin to a register placed beside it.

All budgets count from the mean clock arrival at the level's registers
(``at_mean_arrival``), so they stay right once the clock tree is built.

Request direction
-----------------

The path runs from the steering register (edge 2 in the implementation plan,
Pipeline) to the bank input register (edge 3). The cell and wire figures were
measured in OpenSTA at the slow corner, with the 150 um wire drawn as a
distributed RC line on M5 (19.3 ohm and 0.172 fF per um, the platform's layer
values). The clock arrival difference is an allowance for the top's tree,
which is balanced to the banks' measured latency.

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Spine share
     - ps
   * - Steering register, clock to QN (DFFHQNx2, LVT)
     - 54
   * - Fan-out to the four banks, one BUFx4 level
     - 50
   * - Trunk repeater driving 150 um of M5 (26 fF)
     - 62
   * - 150 um of M5
     - 38
   * - Edge repeater at the bank pin, with the 160 ps slew at the end of the wire
     - 57
   * - 5% late derate
     - 13
   * - Clock arrival difference between spine and bank registers (allowance)
     - 50
   * - Sum
     - 324
   * - Input delay at the bank pin
     - 600

The 276 ps left over pay for one more repeater on a route that detours around
a macro (about 100 ps) and for the placement of the steering register, which
serves all four banks from one spot. On the bank's side, 400 ps less 30 ps of
setup uncertainty and 17 ps of setup leave 353 ps for an input buffer (about
50 ps) and a few microns of wire.

Response direction
------------------

The path runs from the bank response register (edge 7) to a lane FIFO entry
near the east edge (edge 8).

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Bank share
     - ps
   * - Response register, clock to QN
     - 58
   * - Output buffer into the 4 fF pin load
     - 50
   * - Sum, against 400 less 30 of uncertainty
     - 108

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - Spine share
     - ps
   * - Edge repeater driving 150 um of M5
     - 62
   * - 150 um of M5
     - 38
   * - Receiving buffer at the lane FIFO, with the slow slew
     - 57
   * - Lane FIFO write select (AO22)
     - 41
   * - Setup of the FIFO entry and setup uncertainty
     - 47
   * - 5% late derate
     - 10
   * - Clock arrival difference between bank and spine registers
     - 50
   * - Sum
     - 305
   * - Output delay at the bank pin
     - 600

Both directions keep more than 250 ps in reserve on each side, so neither
level needs the other's spare time to close.

Bank pins
---------

.. list-table::
   :header-rows: 1
   :widths: 52 10 13 10

   * - Pins
     - Dir
     - Max (ps)
     - Min (ps)
   * - ``rst_n``, ``req_valid``, ``req_op``, ``req_addr``, ``req_core``,
       ``req_tag``, ``req_inject``, ``lane_credit``
     - in
     - 600
     - 0
   * - ``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_bg``,
       ``bist_inv``, ``bist_cmp``, ``bist_clear``
     - in
     - 600
     - 0
   * - ``req_credit``, ``rsp_valid``, ``rsp_flit``, ``parity_error``,
       ``bist_fail``
     - out
     - 600
     - 0
   * - ``scan_in``
     - in
     - 40% of T
     - 0
   * - ``scan_out``
     - out
     - 40% of T
     - 0
   * - ``scan_en``, from the falling edge
     - in
     - 20% of T
     - 0

The bank's ``rst_n`` comes from the spine's reset register, so it is ordinary
synchronous data at this level. The minimum delays are 0 although the spine's
shortest path is a register and two repeaters, because we want the bank to
carry its own hold margin against any clock skew between the levels. This
costs a delay cell on some input pins.

Every input, ``clk`` included, is driven by BUFx4_ASAP7_75t_R, which stands
for the spine's edge repeater in the channel next to the pin. Every output
sees 4 fF, the input of that repeater (0.5 fF) and 20 um of M5 (3.4 fF).
The timing views for the top are written without the driving cells, because
``write_timing_model`` would otherwise add the clock driver to every arc.

The top sees each bank through its timing view, with a setup time at every
input pin and a clock-to-output delay at every output pin. The spine's paths
end on those times and not on the 400 ps of the budget, so whatever the bank
leaves unused is the spine's to spend. A bank view whose input setup or output
delay exceeds 370 ps breaks the budget. Flat timing over both netlists is the
final judge of every crossing.

Top-level ports
---------------

The west and east budgets are the specification's. Every port has the
BUFx2_ASAP7_75t_R driver and the 4 fF load of the implementation plan.

.. list-table::
   :header-rows: 1
   :widths: 36 10 14 10

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
   * - ``req_valid``, ``req_flit``
     - in
     - 450
     - 0
   * - ``req_credit``
     - out
     - 400
     - 0
   * - ``rsp_credit``
     - in
     - 450
     - 0
   * - ``rsp_valid``, ``rsp_flit``
     - out
     - 500
     - 0
   * - ``scan_in``
     - in
     - 30% of T
     - 0
   * - ``scan_out``
     - out
     - 30% of T
     - 0
   * - ``scan_en``, from the falling edge
     - in
     - 10% of T
     - 0

Scan budgets are shares of the period T, so one file serves shift (10 ns) and
the flow's timing at 1.0 GHz. The chiplet's test controller takes 30% for its
route to the south edge and the spine's route to a bank pin takes up to 10%,
which is where the bank's 40% comes from. For ``scan_en`` the controller's
route is 10% and the spine's another 10%. Launched on the falling edge, a
change of ``scan_en`` then reaches every bank at 70% of the period, which
leaves a bank 30% for its own ``scan_en`` tree (3 ns in shift).

``rst_n`` is asynchronous and reaches only the first stage of the reset
synchronizer. It gets a set_max_delay of 500 ps with
``-ignore_clock_latency``, so that the synchronizer stays next to its port on
the south edge, and no hold check.

Modes
-----

A mode is a list of files, read in this order. The flow reads one file per
level that sources the same parts.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 36

   * - Mode
     - Period
     - Files
     - Held
   * - ``func``
     - 1000 ps
     - clock, derate, func, drive, ports
     - ``scan_en`` at 0
   * - ``mbist``
     - 1000 ps
     - clock, derate, mbist, drive, ports
     - ``scan_en`` at 0, collar select at BIST
   * - ``shift``
     - 10 ns
     - clock_shift, derate, drive, ports, shift
     - nothing
   * - flow
     - 1000 ps
     - flow (clock, derate, drive, ports, shift)
     - nothing
   * - bank views
     - 1000 ps
     - view (clock, derate, ports, shift)
     - nothing

In ``shift`` the test controller moves ``scan_en`` on the falling edge, so we
launch it there. Setup and hold from ``scan_en`` to every scan flop, clock
gate and chip-enable gate are then checked with half a period on each side.
Holding ``scan_en`` at 1 instead would hide those paths, and OpenSTA would
also pass no clock edge through a clock gate whose SE is tied high. The flow
leaves ``scan_en`` free for the same reason, so that the shift paths get their
hold repair.

In ``mbist`` the collar-select register is held at BIST in each bank, and at
the top the spine's ``bist_sel`` register that drives the bank pins. Synthesis
maps every register onto the QN-only DFFHQN (or SDFH after the scan swap), so
the case value on QN is 0. With it, only the BIST address registers reach
the macros' address pins, which was checked on the first bank netlist.

Every cell and net carries a 5% early and late derate. The fakeram views are
typical-only, so the macros carry 10%. The bank views are written for each
corner and take the ordinary 5% at the top.
