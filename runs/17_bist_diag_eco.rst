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
    other leaves with new flops       <= 24   <= 42.7  <= 37.5  13

Leaf 12's kept sinks reach 28 um across (32.5 um Manhattan) from its
buffer and leaf 14's 22 um; the leaf is routed again as a whole with its
new sinks, and the route to its far end now carried 13 new sinks and took
more M2 and M3 (leaf 12: 36.5 um of M2 and 34.3 um of M3, against 25.1 and
17.5 um in the start). The compact leaves of the BIST controller's
stretch stayed under 44 ps. Hold at FF was a kept scan path,
``u_cfg_decoder.scratch[6]`` (leaf 9) to ``scratch[5]/SI`` (leaf 8), 13
new flops on each: the two leaves' clocks moved by 5.4 and 9.9 ps at FF.
Leaf 8 hangs under ``clknet_1_1_0_clk_regs``, the later half of the
register tree, and leaf 9 under ``clknet_1_0_0_clk_regs``. (The leaf-by-leaf
reading first counted the new flops by a name filter that missed most of
them and gave leaf 9 four; the ECO's record gives 13 on every open leaf
but leaf 14, which took 9. The commit message of ``70bc16c`` and a comment
in ``eco/bist_diag.tcl`` until ``93188f9`` repeat that misreading.) Run 38 was stopped once
``clocks`` had reported; its other own checks had passed up to the memory
paths.

Run 39 (a placement trial) adds a span rule and even shares: a leaf takes
new flops only if its kept sinks lie within 20 um (Manhattan) of its
buffer, which closes leaves 12, 14 and 16 (32.5, 24.6 and 25.1 um); and the
open leaves take 14 or 15 flops each. Counting the scan input as well as
the data input, every leaf captures a kept path with 13.8 to 19.6 ps of
hold slack at the start, so a hold guard would close every leaf or none;
none is closed by it. The even shares change little against run 38's,
which were already 13 a leaf but for one. The eight leaves 1, 2, 6 to 11 (x = 51 to 86 um) take 14 or 15
flops, 1 to 9 um from their buffers; the placement estimate gives at most
47.8 ps of clock slew at SS on them, 170 kept nets are routed again, and
the hold estimate after repair is +8.3 ps.

Run 40: ``make signoff`` with even shares on compact leaves
-----------------------------------------------------------

Commit ``70bc16c``, eight threads, on run 38's build (release 1.1's stages
and the ECO's synthesis current). The first round placed the 435 new cells
(417 copied, 18 from its hold and slew repair) at x = 44 to 156 um, took
3,929 fill and decap cells out, and routed 611 touched nets and 170 kept
nets that crossed new cells, none of them a clock net. The detailed route
went 3,935, 606, 397, 81, 14, 10, 7, 7 and 0 violations: nine iterations,
and the whole first round took 36 minutes (1 hour 22 minutes in run 38,
1 hour 35 minutes in run 36). The chains took 21 to 23 new flops each (28
to 31 and 33; 347 to 350 flops).

Clock slew at TT now stays under 49 ps on every leaf (sign-off's TT
parasitics, read leaf by leaf):

::

    leaf (new flops)      start  run 40        leaf (new flops)   start  run 40
    leaf_1  (14)          23.7    33.8         leaf_9  (14)       23.3    34.8
    leaf_2  (15)          26.7    38.2         leaf_10 (14)       22.6    37.3
    leaf_6  (14)          23.0    34.3         leaf_11 (14)       24.0    37.5
    leaf_7  (14)          22.1    33.7         leaf_12  (0)       31.8    32.1
    leaf_8  (14)          27.9    48.9         others   (0)      <= 39.7  <= 39.8

and sign-off's ``clocks`` passed every item; it failed only because the
pending row now had nothing under it ("remove the row"). The kept sinks'
clock arrival at FF moved by 0.9 to 2.1 ps on the five open leaves under
``clknet_1_0_0_clk_regs`` and by 6.0 to 8.3 ps on the three under
``clknet_1_1_0_clk_regs`` (leaves 7, 8 and 11, whose buffers already drive
the longest wires); the port-register leaves moved by -3.1 to +1.3 ps.

The flow's figures after both rounds were +24.3 ps setup at SS and +0.5 ps
hold at FF. The hold path was a scan link that the ECO made, from the new
``trail_element[1]`` on leaf 1 into the kept ``bist_fail[5]/SI`` on leaf
8, whose clock comes 48 ps later at FF. The hold round left it alone
because its endpoint is a kept flop. The round now leaves a kept capturing
flop as it is and may swap the ECO's own launching flop to RVT, and it
gathers the endpoints again after each pass (a swap had left
``trail_row[22]/D`` at 3.5 ps). On run 40's first-round database that gives
+5.2 ps of hold at FF, on a kept scan path (``scratch[6]`` on leaf 9 to
``scratch[5]/SI`` on leaf 8), and setup stays +24.3 ps. Run 40 was stopped
after sign-off's ``clocks`` had reported, with ``frozen``, ``equiv``,
``electrical``, ``slack``, ``lvs``, ``routing``, ``ir``, ``gatesim`` and
the rest passed; its own checks had passed up to the clock slew report.
Run 41 is ``make signoff`` again from the second round.

Run 41: ``make signoff``, release 1.2 signed off
-------------------------------------------------

Commit ``6b5a273``, eight threads, on run 40's build: the first round was
current (its inputs had not changed), so the ECO ran again from its second
round. That round swapped six new flops to RVT (``trail_element[1]``, which
launches into the kept ``bist_fail[5]``, among them) in two passes; no kept
cell changed. The flow's figures after both rounds: setup +24.3 ps at SS,
hold +5.2 ps at FF.

``dir_bank`` and release 1.1's ``dir_slice`` give SIGNOFF PASS again (29
checks). ``dir_slice-eco`` gives **SIGNOFF PASS** with 30 checks passed
and none pending (antenna, rebuilt, faults and record not applicable):

::

    figure (dir_slice-eco)   run 41        run 36
    setup slack, SS          +24.3 ps      +16.4 ps
    hold slack, FF           +5.2 ps       +5.8 ps
    clock slew, TT           48.9 ps       68.0 ps (limit 60)
    port skew SS/TT/FF       16.6/15.0/18.3 ps   15.8/17.5/20.7 ps
    worst slew, SS           304.9 ps      307.5 ps (limit 320)
    wire length              106,476 um    108,150 um
    cells added/removed      435 / 79      431 / 79
    cells resized/moved      0 / 0         0 / 0
    nets rerouted            1,168         1,517
    power, IR drop           82.5 mW, 0.82%   82.5 mW, 0.82%

The worst data slew, 304.9 ps at SS, is at ``trail_row[36]/SI``, a scan
link between two new flops. The own checks pass on the ECO'd netlists:
scan flush (36 chains of 326 to 350 flops), the four-state reset check,
flat timing (+24.1 ps setup at SS inside a bank, +5.2 ps hold at FF on
the top's path), the clock slew report, memory paths, netlist BIST with the
``BIST_DIAG`` read-back, and the targets. The hand-off SDC check failed on
the committed copies (those of run 36, whose reference pins differ) and
passed once they were made again from run 41's database
(``make handoff-sdc-copy``, ``make handoff-sdc-check``). The whole run took
about 45 minutes.

Setup and hold against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is release 1.1's critical path, 7.8 ps shorter of slack (the
flow's timing of the start and of run 41, SS):

::

    arrival at SS (ps)                 start     run 41
    clkbuf_1_1_0_clk_regs/Y            317.20    319.11   net 33.6 -> 34.8 fF
    clkbuf_leaf_16_clk_regs/Y          382.19    384.80   no new sink
    u_rsp_arbiter.credits[3]/QN        471.20    477.34   one new load, 4.3 -> 5.0 fF
    place808/Y                         775.00    785.33   net 10.1 -> 11.0 fF
    ingress entry 7 clock gate ENA    1131.71   1143.02
    clock at the gate                 1244.29   1247.38
    slack                               32.13     24.33

The new load on ``credits[3]`` is a gate of a copied reply cone; the other
nets on the path have no new pin, and their capacitance grew by the
coupling to the new wires routed beside them. Hold is a kept scan path,
``u_cfg_decoder.scratch[6]`` (leaf 9) to ``scratch[5]/SI`` (leaf 8): the
kept sinks' clock moved 8.3 ps later at FF on leaf 8 and 1.2 ps on leaf 9
(run 40's table above), so the path lost about 7 ps. Leaves 7, 8 and 11,
under ``clknet_1_1_0_clk_regs``, moved 6.0 to 8.3 ps with 14 new flops
each while the five leaves under ``clknet_1_0_0_clk_regs`` moved 0.9 to
2.1 ps. Giving the new flops only to the leaves of that half would move
the late half no further; that was not tried.

Run 43: the release bars
------------------------

``signoff run --release`` on run 41's results. The first attempt ran the
three configurations side by side; ``dir_bank`` passed, but ``dir_slice``
failed ``levels`` ("no run of its own has judged this GDS") and ``record``
(power 2.5 mW against 82.3 mW), because ``dir_bank``'s own run had emptied
its folder, which the top's level and power checks read; the ECO's run was
stopped. Run again after ``dir_bank`` had finished, ``dir_slice`` gives
SIGNOFF PASS with 30 checks and ``dir_slice-eco`` SIGNOFF PASS with 31
(``record`` and ``levels`` among them), ``dir_bank`` SIGNOFF PASS with 29.
At the release bars the extra benches do not count, and the mutant check
notes one survivor, the bank's payload enable (``bank_egress.v`` line 31,
the reset inverted in its logic), which the load bench kills outside the
bars (``doc/checks.rst``, Surviving mutants); the check passes.

Run 42: ``make signoff`` from an empty build
--------------------------------------------

A fresh clone at ``6b5a273`` with an empty ``build/``, eight threads, run
beside run 43 and a CI run (2 hours 45 minutes). Release 1.1's netlists and
DEF of both levels came out byte for byte as run 23's (and run 34's); the
ECO's first round repeated run 40's route (3,935, 606, 397, 81, 14, 10, 7, 7
and 0 violations), and the ECO'd top's DEF, netlist, scan chains and
extracted views are byte for byte run 41's (the SPEF of the first round
differs only in its date line). ``dir_bank``, ``dir_slice`` and
``dir_slice-eco`` give SIGNOFF PASS with run 41's figures (``lock`` not
applicable in a clone outside the project's folder: there is no lock
beside it to compare). The own checks pass but for the hand-off SDC check:
that commit holds run 36's copies, whose reference pins differ. With the
copies committed in ``b034b01`` (made from run 41's database) checked out
in the clone, ``make handoff-sdc-check`` passes on run 42's build. The
ECO scripts' comments were corrected after ``6b5a273`` (``93188f9``), so a
``make`` at a later commit runs the ECO again; its code is the same.
