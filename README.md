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

The figures below come from commit `15c7e38`: the bench on the RTL, and each
level placed (runs 5 and 6 in `runs/README.rst`). The design is not signed
off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 (85% of requests promote or demote) | bench `workload`, RTL |
| West-to-east latency, every bank | at most 11 cycles | 10 (9 for an isolated request) | bench `latency`, RTL |
| Memory BIST, start to done | at most 12,000 cycles | 10,514 | bench `bist`, RTL |
| Clock, bank placed at SS | 1.0 GHz | +6.0 ps setup in `func` and `mbist` | run 5 |
| Clock, top placed at SS | 1.0 GHz | +86.8 ps setup (bank views from placement, an estimate) | run 6 |
| Bank utilization at floorplan | 53% | 52.9% | run 5 |
| Channels between partitions | at most 12 um | 11.964 and 12.000 um | run 6 |
| SLVT share | at most 28% of cells | 0.4% bank, 0.0% top | runs 5 and 6 |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 343 and 8 of 326 or 327 (5%) | runs 5 and 6 |
| Coverage | 90% of lines and branches | 99.6% and 99.6% (slice), 100% and 100% (bank) | `signoff --only coverage` |
| Mutants caught | 26 of 30 and 14 of 20 | 29 and 20 (slice), 29 and 18 (bank) | `signoff --only mutants` |

The cell counts are far below the planned 22,000 a bank and 12,000 at the
top: about 10,000 and 5,900 with buffers (run 1). The in-flight table is set
to its largest accepted size, 12 entries, and nothing is added to reach the
estimates.

## What is closed and what is open

Closed:

- The interface specification, the implementation plan, the budget sheet, the
  design review table (R1 to R10) and the two Murphi models (`make model`).
- The full-size RTL of both levels, its self-checking testbench and reference
  model. The bench passes all twelve runs on the RTL, with coverage and
  mutants, at both levels.
- Both levels placed on their designed floorplans within 50 ps of the period
  at SS, with scan flops, clock gates, 5% OCV and uncertainty in.
- CI (`make ci`): function checks of both levels, the bank through global
  placement, early sign-off of both levels, and the floorplan and scan
  targets, which must also fail on a copy with a macro turned.

Open:

- Clock trees, routing and GDS of the top, the full sign-off of both levels
  and flat timing on extracted parasitics. The bank has been routed once in
  an earlier build, with +4.1 ps setup at SS and +5.9 ps hold at FF.
- Gate-level simulation of the bench has not been run.
- Mutants that no port-level test can reach: the bank's response payload
  gate enable (loads every cycle, invisible at the slice ports), a private
  macro's chip enable stuck at 1 and the collar's read-data load enable (both
  only cause extra reads of the same word).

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
| `make bank-place`, `make slice-place` | each level through placement |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/interface.rst`: the interface specification (ports, flits, actions,
  credits, registers, BIST, reset, scan).
- `doc/plan.rst`: the implementation plan (units, pipeline, partition pins).
- `doc/budgets.rst`: the partition port budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_checking.rst`: the Murphi models.
- `runs/`: the table of runs and a record of each run that decided something.
