# Lesser-DIR

Lesser-DIR is one slice of the two-tier coherence directory of a 16-core
chiplet, in ASAP7 at 1.0 GHz. It tracks which cores hold each of its lines
in their private L2 caches: a private tier of 8 ways by 256 sets and a shared
tier of 4 ways by 64 sets in each of four address-interleaved banks. A bank
reads both tiers at once, promotes a line to the shared tier at its second
holder and demotes it when one holder is left, and sends victims back as
back-invalidation snoops. Each bank is a hardened partition (`dir_bank`) with
three fakeram macros; the spine between the two pairs of banks holds request
steering, the response arbiter, the configuration registers and the memory
BIST controller. Memory BIST (March C-, four backgrounds) and full scan are
built in.

![dir_slice placed: four banks around the spine and the vertical channel](runs/dir_slice_place.png)

## Status

The design is not signed off. `dir_bank` gives SIGNOFF PASS; `dir_slice` does
not yet meet setup, clock skew, clock slew, port buffers and IR drop, and
flat timing misses setup by the same paths (`signoff/pending`). The figures
below come from `make signoff` on commit `33596b8` (runs 7 and 9 in
`runs/README.rst`), except where a row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 (85% of requests promote or demote) | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 10 (9 for an isolated request) | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | 10,514, pass on all twelve macros | bench `bist` |
| Clock, bank, routed at SS | 1.0 GHz | +18.0 ps setup, +0.5 ps hold at FF | sign-off, PASS |
| Clock, top, routed at SS | 1.0 GHz | **-174.9 ps** setup, +2.6 ps hold at FF | sign-off, FAIL |
| Flat timing, both levels | 1.0 GHz | **-192.3 ps** setup at SS, +0.5 ps hold at FF | `make flat-timing` |
| IR drop, bank and top | 1.5% each | 0.47% bank, **1.61%** top (VSS) | sign-off |
| Bank utilization at floorplan | 53% | 52.9% | run 5 |
| Channels between partitions | at most 12 um | 11.964 and 12.000 um | run 6 |
| SLVT share | at most 28% of cells | 1.1% bank, 1.5% top | final databases |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 343 and 8 of 326 or 327 (5%) | scan flush, targets |
| Coverage | 90% of lines and branches | 99.6% and 99.6% (slice), 100% and 100% (bank) | sign-off |
| Mutants caught | 26 of 30 and 14 of 20 | 29 and 20 (slice), 29 and 18 (bank) | sign-off |
| DRC, LVS, routing | clean | clean at both levels | sign-off |

The cell counts are far below the planned 22,000 a bank and 12,000 at the
top: about 10,000 and 5,900 (run 1). The in-flight table is set to its
largest accepted size, 12 entries, and nothing is added to reach the
estimates. The locked limits plan twice the requirements' counts; the
`locked_cells` row in `signoff/pending` records that.

The RTL is frozen at commit `e73dc03`. Later RTL changes need a reason from a
report, a review or a failing test.

## What is closed and what is open

Closed:

- The interface specification, the implementation plan with its floorplan,
  clocking and test structures, the budget sheet, the design review table
  (R1 to R10) and the two Murphi models (`make model`).
- The full-size RTL of both levels, its self-checking testbench and reference
  model: all twelve runs pass on the RTL and on both netlists of both levels,
  with coverage and mutants.
- Both levels placed on their designed floorplans within 50 ps of the period
  at SS, with scan flops, clock gates, 5% OCV and uncertainty in.
- `dir_bank` routed to GDS with its hand-off views, SIGNOFF PASS.
- `dir_slice` routed to GDS with a full sign-off report, and flat timing run.
- The scan flush through all 36 chains and the four-state reset check pass
  on the final netlists.
- CI (`make ci`): function checks of both levels, the bank through global
  placement, early sign-off of both levels, and the floorplan and scan
  targets, which must also fail on a copy with a macro turned.

Open:

- `dir_slice` setup (-174.9 ps), port skew (65.1 ps against 50), clock slew
  (61.8 ps against 60), 21 `scan_out` ports without a buffer, one slew
  violation, IR drop (1.61% against 1.5%) and its record row. The cause of the
  setup and skew misses is the spine clock tree (run 7).
- Flat timing: the same top-level setup miss; hold is +0.5 ps at FF inside the
  banks, thinner than a production margin.
- The bank's record row was written from the sign-off run, but the RTL
  changed afterwards (an assertion removed), so the next `make signoff` must
  confirm it. The top's gatesim passed on the layouts of run 8 after that
  change; the other checks of run 9 predate it.
- Mutants that no port-level test can reach: the bank's response payload gate
  enable (loads every cycle, invisible at the slice ports), a private macro's
  chip enable stuck at 1 and the collar's read-data load enable (both only
  cause extra reads of the same word).
- The clock slew script first failed in run 9 on the CORNER in its SPEF path.
  Fixed and run again on the same layouts, it passes only because no SDC sets
  a clock-path slew limit; the highest slew it read was 264.9 ps at the input
  of a top leaf buffer (`clkbuf_leaf_0_clk_regs/A`, FF, shift). Sign-off's
  own 60 ps bar at the clock pins is what binds.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenSTA, Yosys with its built-in `read_slang`, Verilator, Icarus
Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command) |
| `make model` | the Murphi models of the protocol and the bank pipeline |
| `make` | both levels to GDS and the hand-off views in `build/handoff/` |
| `make signoff` | a clean build, the sign-off command at both levels and the own checks |
| `make bank-place`, `make slice-place` | each level through placement |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/interface.rst`: the interface specification (ports, flits, actions,
  credits, registers, BIST, reset, scan).
- `doc/plan.rst`: the implementation plan (units, pipeline, partition pins).
- `doc/budgets.rst`: the partition port budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_checking.rst`: the Murphi models.
- `doc/checks.rst`: the project's own checks (scan flush, reset check, flat
  timing, clock slew).
- `runs/`: the table of runs and a record of each run that decided something.
