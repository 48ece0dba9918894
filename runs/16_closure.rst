Closure: slew-tabled views and 0.15 kept back in global routing
================================================================

Runs 22 and 23 are commit ``e1d21e0``: the bank views of runs 20 and 21
(``15_slew_views.rst``), and the top's port trim, route stage and ECO with
0.15 of each layer kept back in global routing instead of 0.25.

Run 22 is the top alone, from run 20's build (the bank's stages unchanged),
at eight threads; run 23 is ``make signoff`` in a fresh clone whose
``build/`` was empty, at eight threads, with nothing restarted, from 21:44
to 00:16. Every stage of the top that both ran gave the same figures
(global route 117,364 um, setup -23.7 ps and hold -8.9 ps under global
route, the same ECO), so the run-23 figures below stand for both.

The top, stage by stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
     - Run 23
   * - Clock spread at the port trim's global route, SS (ps)
     - 65.9
     - 614.1
     - 51.9
   * - Global-route wire length (um)
     - 146,648
     - 163,397
     - 117,364
   * - Setup under global route, before repair (ps)
     - -682.3
     - -1,569.0
     - -23.7
   * - Hold under global route, before repair (ps)
     - -46.4
     - -605.0
     - -8.9
   * - Route stage: slew repair
     - 411 buffers on 80 nets
     - 660 buffers on 143 nets
     - 32 buffers on 19 nets
   * - Route stage: setup repair
     - 52 cells resized
     - 2,630 resized, 216 buffers, missed
     - 22 cells to a faster Vt
   * - Route stage: hold buffers
     - 610
     - 176, then legalization failed
     - 20 (hold +3.3 ps; the 8 ps margin was not reached)
   * - Setup, hold after global-route repair (ps)
     - +16.7, +7.0
     -
     - +25.1, +3.3
   * - Detailed route
     - clean after 7 iterations
     -
     - clean after 8 iterations (5,784 violations after the first)
   * - ECO on extracted parasitics: setup, hold before edits (ps)
     - +14.4, -4.0
     -
     - +35.9, +1.7
   * - ECO edits
     - 54 repeaters, 293 hold buffers, 2 swaps (setup -6.4 ps after them)
     -
     - 10 repeaters on 6 nets, 370 hold buffers (setup +35.9 ps after them)
   * - After the ECO's route (ps)
     - +2.1, +11.1
     -
     - +32.1, +12.3

Sign-off, run 23
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
     - Port skew SS, TT, FF
     - Clock slew TT
   * - ``dir_bank``
     - SIGNOFF PASS (27 checks)
     - +20.2 ps
     - +8.8 ps
     - 0.38%
     - 22.9, 17.2, 14.8 ps
     - 44.8 ps
   * - ``dir_slice``
     - SIGNOFF PASS (28 checks)
     - +32.1 ps
     - +12.3 ps
     - 0.82%
     - 14.8, 13.9, 17.4 ps
     - 39.7 ps

The top's worst setup path runs from ``u_rsp_arbiter.credits[3]`` to the
clock gate enable of an ingress entry, and its worst hold path is a scan
shift path in the response arbiter. Its worst slew at SS is 277.1 ps
(``wire143/A``); sign-off now judges the banks' pins at the top against the
views' 320 ps, and none is over. Cell area 1,702.9 um2 at the top (1,773.9
in run 18), routed wire 99,113 um (119,897), power 82.3 mW on the workload
run.

The bank's figures are those of runs 17, 18 and 21: its stages did not
change.

Own checks, run 23
------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - PASS: setup +24.1 ps at SS (``u_bank1``'s collar write data), hold
       +8.8 ps at FF, in ``func``, ``mbist`` and ``shift``
   * - ``scan-flush-bank``, ``scan-flush-slice``
     - PASS: 7 chains of 343 flops; 36 chains of 326 to 343 flops
   * - ``reset-xcheck-bank``, ``reset-xcheck-slice``
     - PASS on the RTL, the synthesized and the layout netlists
   * - ``clock-slew``
     - PASS; no SDC sets a clock-path limit, so the script reports the
       worst pin only
   * - ``memory-paths``
     - PASS: 77.4 ps in ``func`` (``u_bank0/u_sram_s`` address), 180.4 ps
       in ``mbist`` (write data)
   * - ``bist-netlist``
     - PASS: 10,502 cycles, all 12 macros pass in the clean run, and the
       run with four stuck cells flags exactly their four macros
   * - ``targets-bank``, ``targets-slice``
     - PASS: floorplan, scan chain balance (slice chains 326 to 343 flops,
       5.0% spread) and no chain ending on a synchronizer's first stage

``make signoff`` ended with ``signoff: 14 passed, 0 failed``.

Flat timing in run 18 read -11.8 ps on ``bist_addr[2]`` into ``u_bank3``
with 1.10 ns at the pin; in run 23 no bank pin is over 320 ps, and the worst
flat path lies inside a bank.

Run 24: the release bars
------------------------

``signoff run --release`` at both levels on run 23's results, from a clone
at commit ``2bc5eff`` (which holds run 23's rows in ``runs/signoff.csv``)
beside the locked limits, so that the lock was compared: SIGNOFF PASS at
``dir_bank`` (29 checks) and at ``dir_slice`` (30 checks, ``levels`` and
``record`` among them).
