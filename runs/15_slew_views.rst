Bank views indexed by input slew, and the top's global-route detours
====================================================================

Runs 20 and 21 are the first with the bank views of commit ``3ca3680``:
each input check tabled over the input slew, and a 320 ps limit on every
data input. Both failed in the top's route stage, for one cause, which the
global-route probes after them traced to the router's detours.

Why the views changed
---------------------

In run 18 flat timing missed setup by 11.8 ps on ``bist_addr[2]`` into
``u_bank3``, while the top's sign-off through the bank views read +2.1 ps.
``write_timing_model`` gives each input check one value, taken at the input
slew of the view constraints, which set none, so every value was at an ideal
slew. The same bank at SS, written again at several input slews (setup of
``bist_addr[2]``, rising data, ps):

.. list-table::
   :header-rows: 1

   * - Input slew (ps)
     - 5
     - 40
     - 80
     - 160
     - 320
     - 640
   * - Setup (ps)
     - -84.6
     - -72.4
     - -56.9
     - -26.7
     - +15.7
     - +100.7
   * - Hold (ps)
     - +117.3
     - +105.1
     - +89.6
     - +59.4
     - +17.2
     - -67.3

The views also gave the inputs no ``max_transition``, so neither the top's
repairs nor its sign-off held the 12 bank pins that stood over 320 ps at SS
(up to 1.10 ns) to any limit. Loaded on run 18's routed top in place of the
old view, the new slow view lists those 12 pins as slew violations.

The fix (``flow/common/timing_model.tcl``): each view, in its one-corner
session, is written at input slews of 5, 20, 40, 80, 160, 320 and 640 ps,
and the seven models are merged into tables over
``constrained_pin_transition``, with ``max_transition : 320`` (the kit
cells' own limit) on every data input. The bank's placed views, its routed
views and the slice's hand-off views all go through it. Writing one corner
took 7 s.

Run 20: top from run 18's build
-------------------------------

Run 18's build, copied, with ``make handoff`` at eight threads at
``3ca3680``; only the views and what follows them were rebuilt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - Placement setup (ps)
     - +97.6
     - +87.9
   * - Clock tree setup (ps)
     - +27.9
     - +44.4
   * - Clock spread at the port trim's global route, SS (ps)
     - 65.9
     - 614.1
   * - Global-route wire length (um)
     - 146,648
     - 163,397
   * - Setup under global route, before repair (ps)
     - -682.3
     - -1,569.0
   * - Hold under global route, before repair (ps)
     - -46.4
     - -605.0

The route stage's repairs then went far beyond run 18's: ``repair_design``
added 660 buffers on 143 nets (411 on 80), ``repair_timing`` resized 2,630
cells and still ended at -315 ps, hold repair met 1,436 violating endpoints
(425), and legalization failed::

    [INFO DPL-0034] Detailed placement failed on the following 90 instances:
    [INFO DPL-0035]  u_req_ingress.entries\[371\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Run 21, ``make signoff`` from an empty ``build/`` at ``3ca3680`` with eight
threads, gave the same: the bank passed sign-off with the figures of run 18
(SIGNOFF PASS, 27 checks, +20.2 ps setup, +8.8 ps hold), and the top failed
at the same place with the same wire length, 163,397 um. It was stopped
there.

Cause: detours round the die
----------------------------

The worst hold path under global route ran through ``clkbuf_0_clk``, the
first buffer of the top's register tree, whose net took 82.7 fF for a span
of 70 um. Its guides run from the spine's centre down the vertical channel
to the die's south margin, west along it, up the west margin and east
through the spine channel: about 400 um. The probes below read run 20's
database after the port trim (``4_1_clock.odb``) in sessions of their own,
four threads each.

With no congestion iterations the router's overflow was all on the
horizontal layers (M2 and M4) of the spine channel, between x = 60 and
160 um, where every bank's 164 pins stand on the edge facing the spine:

.. list-table::
   :header-rows: 1

   * - Placement
     - Wire length before detours (um)
     - Overflow
     - Worst gcell
   * - run 18
     - 114,990
     - 1,864
     - 13 over 17 to 20
   * - run 20
     - 115,207
     - 3,817
     - 14 over 17 to 20

So both placements carried the same wire before the congestion iterations,
and the detours that clear the overflow added 32,000 um in run 18 and
48,000 um in run 20; in run 18 they happened to spare the clock. The wire
that the earlier record put down to the power grid change (135.0k against
146.6k um) is also in the detours: summed from the final databases, the
wires of the nets at bank pins were 25,389 um in run 14 and 25,396 um in run
18.

Three global routes of the same database, each with 50 congestion
iterations, then ``estimate_parasitics -global_routing``:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup (ps)
     - Hold (ps)
     - Clock spread, SS (ps)
     - ``clknet_0_clk`` wire (fF)
   * - 0.25 kept back (as in run 20)
     - -1,569.0
     - -605.0
     - 706.6
     - 78.1
   * - 0.25, ``-critical_nets_percentage 10``
     - -1,569.0
     - -605.0
     - 706.6
     - 78.1
   * - 0.25, ``-use_cugr``
     - -824.9
     - -97.6
     - 197.6
     - 13.2
   * - 0.15 kept back
     - -82.3
     - -115.7
     - 190.4
     - 15.5

The fix (commit ``e1d21e0``): the top's port trim, route stage and ECO keep
back 0.15 of each layer. The spread of 190 ps in the last row is of
registers that the port trim had trimmed against the detoured estimate; the
trim now runs on the same setting. The global router may now fill 85% of
each layer's tracks, against 75%, which leaves detailed routing less room;
whether it closes shows in runs 22 and 23.
