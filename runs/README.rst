Runs
====

Each row is one run of a level that reached the stage named. Slack is at SS
for setup and at FF for hold, in ``func`` unless noted; hold before the clock
tree is with ideal clocks and before hold repair. A record follows each run
that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - bank
     - synthesis, 8 entries
     -
     -
     -
     -
     -
     - 1,244
     - ``01_first_synthesis.rst``
   * - 2
     - bank
     - placement, ABC at 1000 ps
     - -140.2
     - -61,900
     - -9.6
     -
     -
     - 1,232 at synthesis
     - ``02_bank_placement.rst``
   * - 3
     - bank
     - placement, ABC at 600 ps
     - -13.6
     - -51.4
     - -9.7
     - 0
     -
     - 1,450 at synthesis
     - ``02_bank_placement.rst``
   * - 4
     - slice
     - global placement, scan_en timed at 1 GHz
     - -1598 (flow SDC)
     -
     -
     -
     -
     - 1,125 at synthesis
     - ``03_slice_placement.rst``
   * - 5
     - bank
     - placement, 7 chains, keep-outs
     - +6.0
     - 0
     - -9.8
     - 0
     -
     - 1,450 at synthesis
     - ``02_bank_placement.rst``
   * - 6
     - slice
     - placement, bank views from placement
     - +86.8
     - 0
     - -9.4
     - 0
     -
     - 1,125 at synthesis
     - ``03_slice_placement.rst``
   * - 7
     - bank
     - routed, eight threads, sign-off
     - +18.0
     - 0
     - +0.5
     - 0
     - 0
     - 1,844
     - ``07_first_signoff.rst``
   * - 8
     - slice
     - routed, clock on M2 to M7, six threads
     - +16.5
     - 0
     - +3.5
     - 0
     - 0
     -
     - ``06_slice_clock_and_route.rst``
   * - 9
     - slice
     - routed, eight threads, keep-outs, sign-off
     - -174.9
     - -4,345
     - +2.6
     - 0
     - 0
     - 1,749
     - ``07_first_signoff.rst``
   * - 10
     - bank
     - routed, frozen RTL, hold margin 15 and 18 ps, eight threads
     - +14.3
     - 0
     - +12.7
     - 0
     - 0
     - 1,926
     - ``08_bank_hold_margin.rst``
   * - 11
     - slice
     - clock tree and global route experiments, one placement
     - +32.8 after the tree
     - 0
     - +7.9 after the tree
     - 0
     -
     -
     - ``09_spine_clock_tree.rst``
   * - 12
     - bank
     - routed ECO stage on run 10's layout, slew bar forced to 50 ps
     - +20.0
     - 0
     - +8.3
     - 0
     - 0
     -
     - ``10_routed_eco.rst``
   * - 13
     - slice
     - clock trim, route and ECO attempts in the working tree
     - +15.1 at global route
     - 0
     - +7.3 at global route
     - 0
     - stopped
     -
     - ``10_routed_eco.rst``, ``11_release_candidate.rst``
   * - 14
     - both
     - ``make signoff``, eight threads, commit ``a8f9fe8``
     - +20.2 bank, +14.3 slice
     - 0
     - +8.8 bank, -3.4 slice
     - 0
     - 0
     - 1,926 bank, 1,723 slice
     - ``11_release_candidate.rst``
   * - 15
     - slice
     - run 14's final database with the power grid rebuilt (grid halo 0.5 um), sign-off's IR script only
     -
     -
     -
     -
     -
     -
     - ``12_channel_rail.rst``
   * - 16
     - slice
     - routed ECO along the kept guides on run 14's routed top, four threads
     - +19.2
     - 0
     - +11.7
     - 0
     - 0
     -
     - ``13_eco_guides.rst``
   * - 17
     - both
     - ``make signoff`` from an empty ``build/``, eight threads, commit ``d59e125``
     - +20.2 bank, +2.8 slice
     - 0
     - +8.8 bank, +7.9 slice
     - 0
     - 0
     - 1,926 bank, 1,769 slice
     - ``14_clean_runs.rst``
   * - 18
     - both
     - ``make signoff`` from an empty ``build/``, eight threads, commit ``9ba372b``
     - +20.2 bank, +2.1 slice
     - 0
     - +8.8 bank, +11.1 slice
     - 0
     - 0
     - 1,926 bank, 1,774 slice
     - ``14_clean_runs.rst``
   * - 19
     - both
     - ``signoff run --release`` on run 18's results, lock compared
     - +20.2 bank, +2.1 slice
     - 0
     - +8.8 bank, +11.1 slice
     - 0
     - 0
     -
     - ``14_clean_runs.rst``
   * - 20
     - slice
     - run 18's build at ``3ca3680`` (views tabled over input slew): route stage, legalization failed (DPL-0036)
     - -1,569.0 under global route
     -
     - -605.0 under global route
     - 0
     -
     -
     - ``15_slew_views.rst``
   * - 21
     - both
     - ``make signoff`` from an empty ``build/`` at ``3ca3680``: bank SIGNOFF PASS, top failed as run 20, stopped
     - +20.2 bank
     - 0
     - +8.8 bank
     - 0
     - 0
     - 1,926 bank
     - ``15_slew_views.rst``
   * - 22
     - slice
     - run 20's build at ``e1d21e0`` (0.15 kept back in global routing), to the hand-off views
     - +32.1
     - 0
     - +12.3
     - 0
     - 0
     - 1,703
     - ``16_closure.rst``
   * - 23
     - both
     - ``make signoff`` from an empty ``build/``, eight threads, commit ``e1d21e0``
     - +20.2 bank, +32.1 slice
     - 0
     - +8.8 bank, +12.3 slice
     - 0
     - 0
     - 1,926 bank, 1,703 slice
     - ``16_closure.rst``
   * - 24
     - both
     - ``signoff run --release`` on run 23's results, lock compared
     - +20.2 bank, +32.1 slice
     - 0
     - +8.8 bank, +12.3 slice
     - 0
     - 0
     -
     - ``16_closure.rst``
   * - 25
     - slice ECO
     - first ECO round routed, flags read directly, commit ``63d9ff6``
     - -210.3
     -
     - -96.1
     - 0
     - 0
     -
     - ``17_bist_diag_eco.rst``
   * - 26
     - slice ECO
     - first ECO round routed, record cleared at the start
     - -90.7
     - -1,025.7
     - -17.6
     - 0
     - 0
     -
     - ``17_bist_diag_eco.rst``
   * - 27
     - slice ECO
     - both ECO rounds, then ``make signoff`` on the build of run 23, commit ``7cd2f0a``; ECO configuration FAIL (clock slew, slew)
     - +10.3
     - 0
     - +5.3
     - 0
     - 0
     - 1,787
     - ``17_bist_diag_eco.rst``
   * - 28
     - slice ECO
     - first ECO round with the new flops next to their leaf buffers, in a separate build; detailed route stuck
     -
     -
     -
     - 0
     - 1,122
     -
     - ``17_bist_diag_eco.rst``
   * - 29
     - slice ECO
     - as run 28 with the new flops within 10 um of their leaf buffers; stopped in detailed route
     -
     -
     -
     - 0
     - 7,650 at the third iteration
     -
     - ``17_bist_diag_eco.rst``
   * - 30
     - slice ECO
     - first ECO round, new flops inside their leaves' sink boxes, half of each bin's free room open, kept wires over new cells cleared, hold margin 35 ps; stopped in detailed route
     - +63.2 (estimate)
     -
     - +8.3 (estimate)
     - 0
     - 963 at the ninth iteration
     -
     - ``17_bist_diag_eco.rst``
   * - 31
     - slice ECO
     - as run 30 with bins filled to 66% at most and no kept wires cleared; stopped after two iterations
     - +63.2 (estimate)
     -
     - +8.3 (estimate)
     - 0
     - 1,528 at the second iteration
     -
     - ``17_bist_diag_eco.rst``
   * - 32
     - slice ECO
     - as run 31 with kept wires over new cells cleared and a 15 ps hold margin (commit ``d9d8365``); stopped at the tenth iteration, which run 34 repeats
     - +63.2 (estimate)
     -
     - +8.3 (estimate)
     - 0
     - 68 at the tenth iteration
     -
     - ``17_bist_diag_eco.rst``
   * - 33
     - slice ECO
     - as run 32 without clearing kept wires; stopped after three iterations
     - +63.2 (estimate)
     -
     - +8.3 (estimate)
     - 0
     - 1,200 at the third iteration
     -
     - ``17_bist_diag_eco.rst``
   * - 34
     - both levels, ECO
     - ``make signoff`` from an empty build, commit ``d9d8365``; release 1.1 stages as in run 23, ``dir_bank`` PASS; ECO routed, but six cone buffers read their own outputs (equivalence, loops FAIL); clock slew, slew and frozen pass; stopped in the own checks
     - +17.2
     - 0
     - +4.5
     - 0
     - 0
     -
     - ``17_bist_diag_eco.rst``
   * - 35
     - slice ECO
     - as run 32 with bins filled to 60% at most, none in stretches of the spine over 62%; stopped after six iterations
     - +63.2 (estimate)
     -
     - +8.3 (estimate)
     - 0
     - 242 at the sixth iteration
     -
     - ``17_bist_diag_eco.rst``
   * - 36
     - both levels, ECO
     - ``make signoff`` again on run 34's build, commit ``2cc8a35`` (new loads follow kept buffers only); ``dir_bank`` PASS, ``dir_slice-eco`` fails clock slew (68.0 ps at TT, 12 pins over, the worst a new flop on leaf 12)
     - +16.4
     - 0
     - +5.8
     - 0
     - 0
     -
     - ``17_bist_diag_eco.rst``
   * - 37
     - slice ECO
     - placement trial: new flops within 8 um of their leaf buffers, leaves that launch a path under 45 ps of setup slack or capture one under 20 ps of hold slack closed, fill under kept clock wiring kept (commit ``03cc88d``)
     - +63.2 (estimate)
     -
     - +7.4 (estimate)
     -
     -
     -
     - ``17_bist_diag_eco.rst``
   * - 38
     - both levels, ECO
     - ``make signoff`` at ``03cc88d`` on run 36's build; ECO routed in 17 iterations; ``dir_slice-eco`` fails clock slew by 0.6 ps (60.6 ps at TT at a kept sink of leaf 12); stopped after ``clocks`` reported
     - +20.0
     - 0
     - +3.5
     - 0
     - 0
     -
     - ``17_bist_diag_eco.rst``
   * - 39
     - slice ECO
     - placement trial: only leaves whose kept sinks lie within 20 um of the buffer, 14 or 15 new flops each
     - +63.2 (estimate)
     -
     - +8.3 (estimate)
     -
     -
     -
     - ``17_bist_diag_eco.rst``
   * - 40
     - both levels, ECO
     - ``make signoff`` at ``70bc16c`` on run 38's build: ECO routed in nine iterations (36 minutes), clock slew at most 48.9 ps at TT; hold left at +0.5 ps on a new scan link into a kept flop; stopped after ``clocks`` reported (passed but for the pending row)
     - +24.3
     - 0
     - +0.5
     - 0
     - 0
     -
     - ``17_bist_diag_eco.rst``
   * - 41
     - both levels, ECO
     - ``make signoff`` at ``6b5a273`` on run 40's build, from the ECO's second round: ``dir_bank``, ``dir_slice`` and ``dir_slice-eco`` SIGNOFF PASS; all own checks pass once the hand-off SDC copies were remade
     - +24.3
     - 0
     - +5.2
     - 0
     - 0
     - 1,761.4
     - ``17_bist_diag_eco.rst``
   * - 42
     - both levels, ECO
     - ``make signoff`` from an empty ``build/`` in a fresh clone at ``6b5a273``, eight threads: release 1.1 byte for byte as run 23, the ECO'd top as run 41; SIGNOFF PASS at all three; hand-off SDC check passes with the copies of ``b034b01``
     - +24.3
     - 0
     - +5.2
     - 0
     - 0
     - 1,761.4
     - ``17_bist_diag_eco.rst``
   * - 43
     - both levels, ECO
     - ``signoff run --release`` on run 41's results: ``dir_bank``, ``dir_slice`` and ``dir_slice-eco`` SIGNOFF PASS (the top's two after the bank's had finished)
     - +24.3
     - 0
     - +5.2
     - 0
     - 0
     - 1,761.4
     - ``17_bist_diag_eco.rst``
   * - 44
     - bank
     - clock tree trials a to e on release 1.1's placed bank (run 41's build), placement estimate: a stock tree, b with leaf-ordered chains, c without latency balancing, d free-running registers behind a buffer of their own, e both; e kept (no delay buffers, 533 hold cells against 1,628)
     - +0.2 (e, after repair)
     - 0
     - +13.9 (e)
     -
     -
     -
     - ``18_respin.rst``
   * - 45
     - bank
     - ``make bank-final bank-views`` at ``21c2527``, eight threads; sign-off on a copy passes all but goals (power 19.84 mW, setup +6.3 ps); 378 hold cells
     - +6.3
     - 0
     - +5.1
     - 0
     - 0
     - 1,768.4
     - ``18_respin.rst``
   * - 46
     - bank
     - run 45 from the tree, hold repair keeping setup slack, setup repaired to 25 ps; stopped in detailed routing for the RTL change
     - +0.4 (tree)
     -
     - +11.0 (tree)
     -
     -
     -
     - ``18_respin.rst``
   * - 47
     - bank
     - age and predecessor gates in the RTL, in a copy of the checkout at ``db7637f``; SIGNOFF PASS at ``dir_bank`` (power 19.405 mW, area 1,748.8 um2, 333 hold cells), but the reset check fails on the new gate
     - +42.3
     - 0
     - +8.0
     - 0
     - 0
     - 1,748.8
     - ``18_respin.rst``
   * - 48
     - top
     - ``make signoff`` on run 47's bank: tree step stops on the balance (new slew branches), then a trial to routing (setup +40.0, hold -4.2 before the ECO stage) with the reset synchronizer 130 ps late; stopped
     - +40.0 (routed)
     -
     - -4.2 (routed)
     - 0
     - 0
     -
     - ``18_respin.rst``
   * - 49
     - bank
     - the RTL fix in a copy of the checkout; after two stops in the tree step (a slew split's name, then five split buffers in series), mean insertion 204.2 ps and spread 59.8 ps on the estimate; routed +15.1 ps, +25.3 ps after the ECO stage
     - +25.3
     - 0
     - +8.8
     - 0
     - 0
     - 1,763.3
     - ``18_respin.rst``
   * - 50
     - both levels
     - ``make signoff`` at ``19b12b6`` on run 49's bank: ``dir_bank`` SIGNOFF PASS with every goal; ``dir_slice`` fails only ``clocks`` (68.0 ps at TT on one register), power 80.457 mW, area 1,591.1 um2; own checks: clock slew (top 111.2 ps at SS) and flat hold (-0.6 ps) fail
     - +38.9 (top)
     - 0
     - +6.3 (top)
     - 0
     - 0
     - 1,591.1 (top)
     - ``18_respin.rst``
   * - 51
     - top
     - the top's tree and clock trim again in a copy, with the free-running registers in groups of 64: port registers within 17.7 ps and clock slew 56.1 ps on global route; a run of three buffers found by the target check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``18_respin.rst``
   * - 52
     - both levels
     - from an empty build in a copy of the checkout: bank to GDS (sign-off PASS, 19.407 mW, 1,760.3 um2), rebuilt identical after a tree-stage fix; top through its routed ECO, which stopped in its own extraction on backslashed pad names (STA-1670)
     - +27.9 (bank)
     - 0
     - +7.4 (bank)
     - 0
     - 0
     - 1,760.3 (bank)
     - ``19_reject_turns.rst``
   * - 53
     - both levels
     - ``make signoff`` at ``a7df4a1`` on run 52's stages: ``dir_bank`` SIGNOFF PASS; ``dir_slice`` fails only ``clocks`` on a stale pending row, rerun after the row left: SIGNOFF PASS (80.815 mW, 1,628.6 um2); ``--release`` PASS at both levels; own checks: clock slew (top 79.1 ps at SS, 4 pins) and flat hold (-8.1 ps) fail
     - +40.6 (top)
     - 0
     - +0.1 (top)
     - 0
     - 0
     - 1,628.6 (top)
     - ``19_reject_turns.rst``
   * - 54
     - both levels
     - ``make signoff`` at ``ababa84`` on run 53's build: fast view read at the constraints' load, top rebuilt from its tree stage, routed ECO in two rounds; ``dir_bank`` SIGNOFF PASS (again with the bench of ``188dd97``); ``dir_slice`` fails only ``electrical`` (one scan-in pin at 325.2 ps at SS); own checks: flat timing (+28.0/+4.5 ps) and clock slew (top 59.1 ps) pass, hold cells (802 at the top) and the hand-off SDC copies fail
     - +48.2 (top)
     - 0
     - +3.8 (top)
     - 0
     - 0
     - 1,643.6 (top)
     - ``20_view_load_eco_rounds.rst``
   * - 55
     - both levels
     - ``make signoff`` at ``9963c39`` on run 54's build, the top's routed ECO run again at ``d7be11a`` (slew and load repaired in every round, two rounds): ``dir_bank`` and ``dir_slice`` SIGNOFF PASS (80.846 mW, 1,643.9 um2); own checks pass (flat timing +28.0/+2.0 ps, clock slew top 59.9 ps) but hold cells (803 at the top)
     - +43.2 (top)
     - 0
     - +2.0 (top)
     - 0
     - 0
     - 1,643.9 (top)
     - ``20_view_load_eco_rounds.rst``

The pictures ``dir_bank_place.png`` and ``dir_slice_place.png`` are of runs 5
and 6, and ``dir_bank_route.png`` and ``dir_slice_route.png`` (cells, macros or
partitions, and the clock tree drawn from each driver to its loads) of run 23.
``dir_bank_release13.png`` and ``dir_slice_release13.png`` are the final
stage's tree pictures of runs 53 and 55, written by ``write_tree_picture`` in the
flow's finish stage.
``dir_slice_eco_spine.png`` is run 41's ECO'd top spine, drawn by
``eco/picture.py``, which runs at commit ``6b5a273``.
