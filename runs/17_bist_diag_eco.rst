Release 1.2: the BIST failure record as an ECO of the routed top
================================================================

Release 1.2 adds ``BIST_DIAG`` (``doc/plan.rst``, Release 1.2). The banks
are untouched, and the top is release 1.1's routed database (run 23's
``build/dir_slice/6_final.odb``, which make rebuilds from the unchanged flow)
with the new logic copied in by ``eco/bist_diag.tcl`` and a hold round by
``eco/bist_diag_fix.tcl``. Runs 25 and 26 are routed trials of the first
round that decided the RTL patch; run 27 is the ECO that stands, and the
``make signoff`` that judged it.

Runs 25 and 26: two changes to the RTL patch
--------------------------------------------

Run 25 read the banks' fail flags straight into the record logic. The ECO
routed clean, but setup missed by 210 ps:

::

    Startpoint: u_bank2 (rising edge-triggered flip-flop clocked by clk)
    Endpoint: diag_row[2]$_SDFFE_PP0P_
         4   30.75  203.02  477.47  653.80 ^ u_bank2/bist_fail[0] (dir_bank)
         2   12.81  164.06  129.31  783.11 ^ eco_diag_183/Y (OR4x1_ASAP7_75t_L)
                                    -210.33   slack (VIOLATED)

The flag leaves the bank 477 ps after the clock at SS, within the bank's
0.6 ns output budget, and the OR of twelve flags and the priority encoder
cannot follow in the rest of the cycle. The patch now registers the flags in
the spine (``fail_seen``) and the trail gets a sixth stage. Hold missed by
135 ps because the new flops had taken the nearest leaf nets regardless of
their tree: one was a gated request-entry clock. Leaves are now taken only
from the ungated register tree, and only where they clock no port register.

Run 26 missed setup by 91 ps from ``u_rsp_arbiter.credits[3]`` to every
record bit, 13 levels of unsized copied gates. Clearing the record at the
accepted start hung all 18 bits on the configuration write path. The record
is now cleared in the controller's clear state and hidden from the drain on
(``record_hidden``), which reads exactly like a clear at the start, and only
the valid bit has a clear. Hold came out 26 ps under its placement estimate,
so the pre-route hold repair takes a 35 ps margin.

Run 27: the ECO
---------------

The first round (commit ``c51edae``, eight threads) found 113 new registers
and 18 reply-register bits whose new cones read them, copied 417 cells and
removed the 79 gates of the old cones that nothing read any more. Its hold
and slew repair on the new and touched nets, with every other net held,
added 368 hold buffers and one slew buffer and sized one driver. The
legalizer needed 6,007 fill and decap cells to give way (at the first, wider
clearing); no kept cell moved. 953 nets were routed again, clean after eight
iterations (5,096 violations after the first). Routed wire grew from 99,113
um (run 23, sign-off) to 108,934 um (router's count).

After the first round setup was +10.3 ps and hold -4.2 ps, on three new
trail flops fed from the controller's address registers. The second round
first put delay cells ahead of them. The router then found no access point
on ``diag_row[7]/D`` beside one of them (DRT-1231), and after that net was
routed again it stopped at 76 spacing violations on kept clock nets with
non-default rules. The round now swaps threshold flavours in place, which
share one layout and keep every wire: the three flops to SLVT, two of the
ECO's inverters and the kept ``u_bist_ctrl.address[5]`` to RVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 23)
     - Run 25
     - Run 26
     - Run 27
   * - New registers
     -
     - 87
     - 113
     - 113
   * - Cells added, removed by the ECO
     -
     - 481, 79
     - 639, 79
     - 786, 79
   * - Nets routed again
     -
     - 757
     - 908
     - 953
   * - Setup at SS, hold at FF, flow timing (ps)
     - +32.1, +12.3
     - -210.3, -96.1
     - -90.7, -17.6
     - +10.3, +5.3
   * - Clock arrival at the spine's registers, SS (ps)
     - 324.5 to 373.5
     -
     -
     - 326.3 to 438.3

Scan: the new flops joined spine chains 29 to 33 in groups of 21 to 23
beside the flops nearest to them, so the spine chains are 326 to 350 flops
and the bank chains 343 (within 10%, under 400).

What this run leaves open
-------------------------

Setup and hold at the top are worse than release 1.1's: +10.3 ps against
+32.1 ps and +5.3 ps against +12.3 ps. The paths show why. The release 1.1
critical path (``credits[3]`` to the request-entry clock gate) launches 6 ps
later, because its leaf buffer got five new sinks, and its first gates carry
the copied reply cones as new loads (arrival at the gate 27 ps later). The
tightest kept hold path (``read_select`` in response lane 1) fell to 5.9 ps
the same way. The new trail flops themselves are clocked up to 65 ps later
than any register of release 1.1, because the leaves that may take them
(ungated, no port register) lie up to 93 um away, and 12 new sinks a leaf
were allowed. The spine's clock spread at its registers therefore rose from
48.9 ps to 112.0 ps at SS (the flow's clock report). The port registers'
leaves took no new sink, and the sign-off's port skew stayed within its
limit (18.1 ps at SS against 14.8 ps in run 23). Run 28 tried the obvious
cure.

Sign-off of run 27
------------------

``make signoff`` (commit ``7cd2f0a``, eight threads) ran on the build of
run 23, whose content stamps matched, so only the ECO, the top's views and
hand-off, the sign-offs and the own checks ran. ``dir_bank`` and release
1.1's ``dir_slice`` give SIGNOFF PASS (28 and 29 checks). ``dir_slice-eco``
gives SIGNOFF FAIL, 27 passed:

::

    FAIL  frozen       6 of 7 items passed, 41 s
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  electrical   16 of 19 items passed, 407 s
            fail slew/func/SS: 9 pins over; worst diag_macro[0]$_SDFFCE_PP0P_/SI 0.3922 ns (at most 0.32), hold624/Y 0.3891 ns (at most 0.32)
    FAIL  clocks       12 of 15 items passed, 637 s
            fail slew/func/TT: 241.05 ps (at most 60), u_bist_ctrl.trail_row[8]$_DFF_P_/CLK; 97 of 2724 pins over

The check does not count fill, so ``FILLER_*`` was taken out of the
``[frozen]`` exceptions, and ``--only frozen`` then passed (7 of 7: no start
cell moved, 79 removed as listed, 113 new sinks on the tree as listed). The
slews are the ECO's: the new trail flops hung on leaf buffers up to 93 um
away (``trail_row[8]`` on ``clknet_leaf_16_clk_regs``, which also clocks the
release 1.1 critical path's launch), and hold buffers drive long scan links
into the new flops. The figures went to ``runs/signoff.csv``.

Own checks on the ECO'd netlists all passed: scan flush (36 chains, 326 to
350 flops), the four-state reset check (patched RTL, synthesis and netlist),
flat timing (+10.3 ps setup at SS, +5.3 ps hold at FF), clock slew report,
memory paths, netlist BIST with the ``BIST_DIAG`` read-back over 10 BIST
runs, and the targets. The slice's target check failed inside the run only
because its rule named the ECO database by a relative path, so make began
the changed ECO again; it was stopped, the rule now names the databases by
absolute path, and the check passed on run 27's database (0 failed).

Frozen figures: cells added 786, removed 79, resized 2, moved 0, nets
rerouted 1,606.

Run 28: new flops next to their leaf buffers
--------------------------------------------

To cure the clock slew, the first round was changed to give each new flop
the nearest leaf buffer of the ungated register tree that clocks no port
register (11 such leaves, so eleven new sinks a leaf) and to move the flop to
within 3 um of that buffer, with the other new cells following. The
placement estimate improved (setup +31.1 ps, hold +6.5 ps before repair, 277
hold buffers instead of 368), but the detailed route did not converge:

::

    [INFO DRT-0199]   Number of violations = 1159.
    [INFO DRT-0199]   Number of violations = 7408.
    [INFO DRT-0199]   Number of violations = 1122.
    ...
    [INFO DRT-0195] Start 64th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1122.

The 1,122 violations (510 shorts, 334 pin access, 265 spacing) sit in the
spine between x = 50 and 125 um, around the leaf buffers where the new flops
and their cones were packed. The change was taken back, so ``make`` gives run
27's ECO again.

Run 29 kept the leaf choice of run 28 but let each new flop sit up to 10 um
from its leaf buffer and left the other new cells where their cones put
them (631 cells after repair, 798 nets routed again). Its detailed route
went the same way (6,388, then 1,242, then 7,650 violations after the third
iteration) and was stopped there, before the session's end, without a
result. A next attempt would give the new flops leaf buffers of their own
on the register tree, or spread them over sites round each leaf's existing
sinks, and would judge the idea at global route first.

Runs 30 to 33: new flops inside their leaves' sink clouds
---------------------------------------------------------

The eleven leaves that may take new flops (ungated register tree, no port
register) lie between x = 51 and 86 um and between x = 133 and 154 um; the
others west of x = 50 um clock port registers. Each new flop now takes the
leaf whose sink box is nearest to where its cones put it, at most eleven a
leaf, and moves inside that box (grown by 2 um), so that it adds little wire
to the leaf; the other new cells follow their connections. Before the route,
on placement parasitics at SS, the worst clock slew of those leaves is
53 ps, against 27 to 46 ps at the start (the sign-off limit is 60 ps at TT).

Three more changes came from the placement estimate of the first trial:

- Two new loads of the spine reset hung on the reset register's own net,
  ahead of its buffer tree, and took the estimated setup from +63.2 ps (the
  start's, on the same estimate) to +32.5 ps on the reset paths to the
  request-entry clock gates. A new load on a kept register's buffered output
  now takes the nearest net of its buffer tree (25 loads moved); the
  estimate is +63.2 ps again.
- The nearest kept flop's scan enable gave one scan enable leaf 20 new loads
  (fanout 42). Each leaf now takes six at most (fanout 28 at most).
- The cells are spread by free area in bins of four rows by forty sites.

A second way of clocking the new flops was tried at placement only: a new
leaf buffer (BUFx8) for each group of twelve new flops, left where their
cones put them, fed by the same net as the nearest register-tree leaf. The
new leaves' slew was 15 to 35 ps, but ten new loads on the first-level
clock nets (fanout 11 to 20 on ``clknet_1_0_0_clk_regs``) clocked every
kept leaf below them about 10 ps later, and the estimated setup fell to
+53.7 ps. It would change the spine's skew that the ECO is to keep, and
was not routed.

The detailed routes (eight threads for run 34, seven for the trials; runs
32 and 34 gave the same counts iteration by iteration, and run 35 ran beside
run 34 as a fallback):

.. list-table::
   :header-rows: 1

   * - Run
     - Bins
     - Kept wires over new cells
     - Hold margin, hold buffers
     - Violations after each iteration
   * - 30
     - half of the free room
     - cleared (247 nets)
     - 35 ps, 262
     - 6,179, 1,007; a kept pin lost its access point (DRT-1231), its net
       was cleared and the route began again: 7,125, 1,966, 1,653, 1,185,
       1,069, 1,019, 1,000, 963; stopped
   * - 31
     - at most 66% full
     - kept
     - 35 ps, 253
     - 5,869, 1,528; stopped for run 32
   * - 32
     - at most 66% full
     - cleared (269 nets)
     - 15 ps, 14
     - 6,348, 1,026, 759, 307, 147, 104, 98, 101, 77, 68; stopped, as
       run 34 repeated it
   * - 33
     - at most 66% full
     - kept
     - 15 ps, 14
     - 5,736, 1,431, 1,200; stopped
   * - 35
     - at most 60% full, no new cell in a 10.8 um stretch of the spine
       already over 62%, leaf boxes grown by 3 um
     - cleared (227 nets)
     - 15 ps, 9
     - 6,926, 1,162, 892, 346, 267, 242; stopped, behind run 34

In run 30 the reply cones filled x = 100 to 110 um to 78% (71% at the
start). The hold margin was the largest lever: run 27's 35 ps margin covered
the estimate error of far leaves, and with each new flop inside its leaf's
sink cloud the launch and capture clocks of the new paths share that error;
at 15 ps the repair adds 14 buffers instead of 253. Clearing the kept nets
whose M1 or M2 wiring crosses a new cell let the router lay them again round
the new flops' M2 pins and obstructions instead of mending shorts in place
(run 32 against run 33). From the tenth iteration on the router worked one
region at a time, 9.5 minutes an iteration on one thread.

Run 34: ``make signoff`` from an empty build
-------------------------------------------

Commit ``d9d8365`` was cloned afresh, with ``build/`` an empty folder, and
the release 1.1 stages were made by ``make bank-final bank-views
slice-final slice-views`` at eight threads (commit ``ba6a25d``, whose flow
inputs are the same) in 1 hour 53 minutes; ``make signoff`` at
``d9d8365`` then found them current by their content stamps. Both levels'
final netlists and DEF files are byte for byte those of run 23, and
``dir_bank`` gives SIGNOFF PASS again (27 passed; +20.2 ps setup at SS,
+8.8 ps hold at FF, 19.944 mW). The ECO's first round then ran as run 32
had, to the same violation counts, and went on: 46, 46, 4, 4, 2, 2, 2, 2
and 0 violations after iterations 11 to 19 (1 hour 56 minutes for the
round). The ECO added 431 cells (113 flops, 304 cone cells, 14 hold
buffers), removed the 79 old cone gates, let 5,690 fill and decap cells give
way, routed 612 touched nets and 269 kept nets that crossed new cells, and
stitched the new flops into spine chains 29 to 33 (347 to 350 flops). The
second round swapped six new flops' thresholds (three to SLVT, three to RVT).

The flow's figures after both rounds: setup +17.2 ps at SS, hold +4.5 ps at
FF, and a clock spread at the spine's registers of 50.5 ps at SS (48.9 ps at
the start, 112.0 ps in run 27). Setup is release 1.1's critical path,
``credits[3]`` to the request-entry clock gate, 14.9 ps worse:

::

    arrival at SS (ps)    start     ECO
    clkbuf_1_1_0/Y        317.20  320.72   six of its leaves took 58 new sinks
    clkbuf_leaf_16/Y      382.19  390.86   eleven new sinks on the launch leaf
    credits[3]/QN         471.20  485.21   one new load (a copied reply cone)
    place808/Y            775.00  794.61   new loads of the copied cones
    clock gate ENA       1131.71 1150.73

Hold is a new path, ``trail_element[0]`` (leaf 9, under
``clknet_1_0_0_clk_regs``) to ``trail_element[3]`` (leaf 8, under
``clknet_1_1_0_clk_regs``, about 50 ps later at FF): consecutive trail stages
took leaves of the two halves of the register tree.

Sign-off found the ECO'd netlist wrong. The step that moves new loads onto a
kept register's buffer tree had also followed the ECO's own buffers, so six
buffers of the copied cones were offered their own output as the nearest
net of the tree and read it. ``dir_slice-eco`` reported six combinational
loops (``structure``, ``equiv``), 40 registers whose next state differed
from the synthesized netlist, four unconstrained trail endpoints, and a
bench that did not build for ``power`` and ``ir``; ``make handoff`` stopped
at the hand-off SDC check and the flat timing check gave absurd slews
downstream of the loops. The same run passed ``frozen`` (no start cell
moved, 79 removed and 113 new sinks as listed), ``clocks`` and
``electrical`` with nothing left under the two pending rows, ``slack``,
``routing``, ``lvs`` and ``crossings``. Run 34 was stopped in its own
checks; ``dir_bank`` had passed again. The tree now follows kept buffers
only (commit ``2cc8a35``), the pending rows are removed, and run 36 is
``make signoff`` again on the same build.

Run 36: ``make signoff`` with the buffer-tree step fixed
-------------------------------------------------------

Commit ``2cc8a35``, eight threads, on run 34's build: release 1.1's stages
and the ECO's synthesis were current, so the ECO ran again from its first
round. The buffer-tree step moved 20 new loads (25 in run 34, five of them
onto the ECO's own buffers). The detailed route went 6,203, 1,092, 867, 300,
175, 109, 92, 35, 34, 34, 26, 26, 16, 6 and 0 violations (15 iterations,
1 hour 35 minutes). The ECO added 431 cells and routed 617 touched nets; the
second round swapped two new flops' thresholds. The flow's figures after
both rounds: setup +16.4 ps at SS, hold +5.8 ps at FF, clock spread at the
spine's registers 49.9 ps at SS (48.9 ps at the start). The scan chains are
those of run 34 (29 to 33 with 347 to 350 flops).

``dir_bank`` and release 1.1's ``dir_slice`` give SIGNOFF PASS again (the
latter 28 checks). ``dir_slice-eco`` gives SIGNOFF FAIL with 28 checks
passed: every check that failed in run 34 (``equiv``, ``structure``,
``constrained``, ``power``, ``ir``) passes, as do ``electrical`` (worst
slew 307.5 ps at SS), ``frozen`` (cells added 431, removed 79, resized 0,
moved 0, nets rerouted 1,517), ``slack`` (+16.4 ps setup at SS, +5.8 ps hold
at FF), ``drc``, ``lvs``, ``gatesim``, ``rtl`` and ``mutants``; ``clocks``
fails:

::

    FAIL  clocks       12 of 15 items passed
            fail slew/func/TT: 68.042 ps (at most 60), u_bist_ctrl.trail_row[24]$_DFF_P_/CLK; 12 of 2724 pins over

``trail_row[24]`` is one of eleven new flops on ``clknet_leaf_12_clk_regs``,
a BUFx12f at x = 133 um whose kept sinks already spread over 32 um; its
cones had put it 76.6 um from that leaf's box. Run 34 routed the same
leaf within the limit. The miss stands in ``signoff/pending``. The next
ECO gives each leaf new sinks by its slew on the placement estimate rather
than eleven each, which would leave this leaf fewer.

Own checks on the ECO'd netlists of run 36: scan flush (36 chains of 326 to
350 flops), the four-state reset check, flat timing (+16.4 ps setup at SS,
+5.8 ps hold at FF), clock slew report, memory paths, netlist BIST with the
``BIST_DIAG`` read-back and the targets pass. The hand-off SDC check failed
only because the committed copies were run 27's, whose reference pins
differ; the copies that run 36's ``make handoff`` wrote and checked are now
committed, and ``make handoff-sdc-check`` then passed on run 36's build.
Sign-off figures went to ``runs/signoff.csv``. The whole run took 2 hours 15
minutes.

Runs 37 to 39: the new flops beside their leaf buffers
-------------------------------------------------------

Run 36's slew miss was a matter of where the load sat, not how much: the
eleven new flops on leaf 12 sat at x = 102 to 116 um, 16 to 30 um west of
the buffer (x = 132.5 um) at the far end of the kept sinks, and every pin
there rose (the kept ``credit_pulse[3]`` at x = 104 um from 31.8 ps in the
start to 67.7 ps). Run 36 also gave eleven flops to leaf 16, which launches
the start's worst setup path, and 17 kept clock nets (the register tree's
root net ``clknet_0_clk_regs`` and three port-register leaves among them)
were routed again because new cells sat under their M1 or M2 wiring. The
clock slews here are sign-off's TT parasitics of each run, read leaf by
leaf; the placement estimate had put leaf 12 at 50.2 ps at SS in run 36, so
it cannot rank leaves by a few picoseconds.

Run 37 (commit ``03cc88d``, a placement trial of the first round) puts each
flop within 8 um across and 2.2 um up or down of its leaf's buffer, closes
leaves whose kept registers launch a path with under 45 ps of setup slack
at the start (leaf 16, 32.1 ps) or capture one with under 20 ps of hold
slack at the data input (leaf 11, 19.5 ps), and keeps fill and decap under
the M1 and M2 wiring of 354 kept clock nets, so that no new cell goes there.
The flops landed 1 to 16 um from their buffers, nine leaves took 9 to 13
each, no kept clock net was routed again, and 234 kept signal nets were
(269 in run 36).

Run 38 was ``make signoff`` at that commit on run 36's build. The first
round routed clean in 17 iterations (5,029, 984, 675, 325, 211, 83, 45, 38,
37, 37, 12, 10, 10, 2, 2, 2 and 0 violations; 1 hour 22 minutes), and the
flow's figures after both rounds were +20.0 ps setup at SS and +3.5 ps hold
at FF. ``dir_slice-eco`` passed every check that had reported when the run
was stopped (equiv, structure, frozen, electrical, slack, power, ir, lvs,
routing, bench, coverage, gatesim and the rest) but clocks, by 0.6 ps:

::

    fail slew/func/TT: 60.63 ps (at most 60), u_req_steer.credit_pulse[3]$_SDFF_PN0_/CLK; 3 of 2724 pins over

    clock slew at TT, worst pin (ps)   start  run 36  run 38  new flops (run 38)
    clknet_leaf_12_clk_regs            31.8    68.0    60.6    13
    clknet_leaf_14_clk_regs            34.3    48.0    52.3     9
    clknet_leaf_8_clk_regs             27.9    46.0    43.0    13
    clknet_leaf_16_clk_regs            31.4    50.3    31.8     0
    other leaves with new flops       <= 24   <= 42.7  <= 37.5  4 to 13

Leaf 12's kept sinks reach 28 um across (32.5 um Manhattan) from its
buffer and leaf 14's 22 um; the leaf is routed again as a whole with its
new sinks, and the route to its far end now carried 13 new sinks and took
more M2 and M3 (leaf 12: 36.5 um of M2 and 34.3 um of M3, against 25.1 and
17.5 um in the start). The compact leaves of the BIST controller's
stretch stayed under 44 ps. Hold at FF was a kept scan path,
``u_cfg_decoder.scratch[6]`` (leaf 9, 4 new flops) to ``scratch[5]/SI``
(leaf 8, 13 new flops): the two leaves' clocks moved by 5.4 and 9.9 ps at
FF, as the leaves had taken unequal shares. Run 38 was stopped once
``clocks`` had reported; its other own checks had passed up to the memory
paths.

Run 39 (a placement trial) adds a span rule and even shares: a leaf takes
new flops only if its kept sinks lie within 20 um (Manhattan) of its
buffer, which closes leaves 12, 14 and 16 (32.5, 24.6 and 25.1 um); and the
open leaves take 14 or 15 flops each. Counting the scan input as well as
the data input, every leaf captures a kept path with 13.8 to 19.6 ps of
hold slack at the start, so a hold guard would close every leaf or none;
none is closed by it, and the even shares keep the leaves' clocks moving
alike. The eight leaves 1, 2, 6 to 11 (x = 51 to 86 um) take 14 or 15
flops, 1 to 9 um from their buffers; the placement estimate gives at most
47.8 ps of clock slew at SS on them, 170 kept nets are routed again, and
the hold estimate after repair is +8.3 ps.
