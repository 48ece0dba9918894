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

![dir_slice placed](runs/dir_slice_place.png)

## Status

Figures come from commit `PENDING` (see runs/). The design is not signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 | bench `workload`, RTL |
| West-to-east latency, every bank | at most 11 cycles | 10 (9 when isolated) | bench `latency`, RTL |
| Memory BIST, start to done | at most 12,000 cycles | 10,514 | bench `bist`, RTL |
| Clock | 1.0 GHz at SS | placed only | see below |
| SLVT share | at most 28% of cells | | |
| Scan chains | at most 400 flops, balanced within 10% | | |

## What is closed and what is open

Closed:

- The interface specification, the implementation plan, the design review
  table and the two Murphi models (`make model`).
- The full-size RTL of both levels, its self-checking testbench and reference
  model. The testbench passes all twelve runs on the RTL, with coverage and
  mutants, at both levels (`signoff run --only lock,design,bench,coverage,mutants`).

Open:

- Placement of both levels within 50 ps of the period at SS.
- Clock trees, routing, GDS and the full sign-off of both levels, flat timing.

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
