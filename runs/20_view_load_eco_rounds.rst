Release 1.3: the fast view's load, and the routed ECO in rounds
===============================================================

Run 54: ``make signoff`` at ``ababa84`` on run 53's build
--------------------------------------------------------

Run 53 left two of the project's checks failing at the top: flat hold at
-8.1 ps on paths that ``u_bank3`` launches into lane 3, and four clock-gate
pins of lane 1 at 79.1 ps against the SDC's 62 ps.

The flat miss was first put down to the flat check, on the idea that each
level's SPEF, read on its own, leaves a boundary net's driver without the
other level's part. A probe disproved it. The driver ``u_bank3/_15164_/Y``
sees 6.1 fF in flat timing, which is the whole net (2.16 fF in the bank,
3.0 fF of top wire and two pins), and one flat SPEF with both parts joined
at each bank pin gave the same slack to 0.1 ps. The check was right.

The fast view was not. Along the worst path the top read the bank's
clock-to-output as 154.5 ps from the bank's clock pin to the lane entry's D,
where flat timing reads 141.2 ps. ``early_output_arcs`` moves each output's
table so that the top's early derate of it gives the bank's own earliest
arrival, and it read that arrival after ``set_load`` to the table's first
load of 0.72 fF. The timer keeps the reduced parasitics of an extracted net
from its first delay calculation, so the arrival still belonged to the
constraints' 4 fF. The bank's own session shows it:

.. code-block:: text

   LOAD 4 arrival 139.138
   LOAD 0.72 arrival 139.138
   LOAD 0 arrival 139.138
   LOAD 20 arrival 167.381

The view also gives each output a pin capacitance (the bank's own wire,
2.16 fF at ``rsp_flit[49]``), which the top adds to its load, so the table
is read at the top's load plus that wire. The arrival is now read at the
constraints' load, with ``set_load`` left alone, and placed in the table at
that load plus the pin capacitance. On run 53's top the new view reads
-10.0 ps at the worst endpoint, 1.9 ps below flat timing (the bank's session
sees an ideal clock edge at its pin), and 61 endpoints below zero where the
old view read none:

.. code-block:: text

   fast view                  shift avg/max (ps)  top hold WNS  endpoints < 0  < 3 ps  < 8 ps
   run 53 (0.72 fF point)     10.1 / 15.4         +0.1          0              1       25
   run 54 (constraints' load) 21.8 / 27.9         -10.0         61             119     241

The clock-slew miss came from the routed ECO. Its slew repair split
``clknet_2_2__leaf_clk`` and then read the new branch without wire, since
the extracted parasitics know no net that the ECO makes. After the full
reroute the four gates stood 51 um from their BUFx24. The
ECO now works in rounds. After each round's route and extraction it reads
the clock loads' slew and hold again, and repairs slew and hold once more
while a clock load is over the limit or hold is negative (at most three
rounds).

The top was rebuilt from its tree stage with the new view. Hold repair added
369 cells after the tree and 422 on global route (342 and 262 in run 53), and
the ECO took two rounds:

.. code-block:: text

   routed: setup 41.5 ps at ss, hold 2.1 ps at ff
   clock slew: 9 changes, 3 of them new branches, worst clock load slew 60.0 ps at the slowest corner
   eco round 1 routed: setup 41.7 ps at ss, hold -4.9 ps at ff, worst clock load slew 60.4 ps, 0 loads over 62 ps
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco round 2 routed: setup 48.2 ps at ss, hold 3.8 ps at ff, worst clock load slew 59.1 ps, 0 loads over 62 ps

Flat timing and the clock slew check then passed. Sign-off failed one item:

.. code-block:: text

   fail slew/func/SS: 1 pins over; worst u_bist_ctrl.trail_background[1]$_DFF_P_/SI 0.3252 ns (at most 0.32)
   SIGNOFF FAIL dir_slice (not signed off): 28 passed; failed: electrical

The net is ``scan_in[30]``'s port buffer driving a chain's first flop. It was
under the repair's 10% margin on the route stage's wires, and the second
round, which repaired only clock slew and hold, rerouted it longer. Every
round now repairs slew and load as well, and a pin over its slew or load
limit after a route starts another round. The target check counts 802 hold
cells at the top against its goal of 700. The committed hand-off SDC copies
no longer match the new top (its port budgets follow the clock), and are
remade from the run that signs off.

.. code-block:: text

   figure                       run 53     run 54
   top setup / hold (ps)        +40.6/+0.1 +48.2/+3.8
   flat setup / hold (ps)       +28.0/-8.1 +28.0/+4.5
   top tree pins over 62 ps     4          0 (59.1 ps at SS)
   top pins over 320 ps         0          1
   top hold cells               605        802
   top cell area (um2)          1,628.6    1,643.6
   slice power (mW)             80.815     80.844

The bank's layout did not change (its ECO touched nothing and its views
alone were written again). Its sign-off, run again with the bench of
``188dd97``, passed (``SIGNOFF PASS dir_bank: 28 passed``).

The hold cells follow from the clock. On run 53's worst path the bank's output
registers see the clock at 182.5 ps at FF and lane 3's entry at 245.2 ps,
behind its clock gate and two buffers, so that path carries 63 ps of skew,
which the honest view now makes the top pay for in hold cells (some 200 more
than in run 53). Clocking the lane entries earlier, or the banks' output
registers later within their setup margin, would address it, and either needs
a new tree.

Run 55: the routed ECO again, and ``make signoff`` at ``9963c39``
-----------------------------------------------------------------

The top's routed ECO ran again from run 54's route (the bank's ECO touched
nothing again). Its first round repeated run 54's to the picosecond, and the
route check now saw the scan-in net:

.. code-block:: text

   eco round 1 routed: setup 41.7 ps at ss, hold -4.9 ps at ff, worst clock load slew 60.4 ps, 0 loads over 62 ps, 1 slew or load violations
   eco round 2: 28 nets touched, 14 cells new or resized
   eco round 2 routed: setup 43.2 ps at ss, hold 2.0 ps at ff, worst clock load slew 59.9 ps, 0 loads over 62 ps, 0 slew or load violations

The hand-off SDC copies were remade from this build before ``make signoff``,
which then gave ``SIGNOFF PASS dir_bank: 28 passed`` and ``SIGNOFF PASS
dir_slice: 29 passed`` (80.846 mW, 1,643.9 um2, setup +43.2 ps, hold
+2.0 ps, port skew 44.8 ps at SS). Scan flush, reset check, flat timing
(+28.0 ps setup, +2.0 ps hold), clock-path slew (top 59.9 ps at SS, 54.4 at
TT, 52.0 at FF), memory paths (worst SRAM input 65.2 ps, an estimate),
netlist BIST and hand-off SDC pass. The target check fails on 803 hold
cells at the top, the miss that run 54 explains, and it stands in
``signoff/pending``. ``signoff run --release`` was not run on this build.
