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

The design is not signed off yet. The figures below are those of the last
complete sign-off (`make signoff` on commit `33596b8`, runs 7 and 9 in
`runs/README.rst`) unless a row names a later run. A clean `make signoff` at
eight threads on commit `a8f9fe8` is the release candidate; its results
replace this table once it has finished.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 (85% of requests promote or demote) | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 10 (9 for an isolated request) | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | 10,514, pass on all twelve macros | bench `bist` |
| Clock, bank, routed at SS | 1.0 GHz | +14.3 ps setup, +12.7 ps hold at FF | run 10, sign-off passes every check but the record row |
| Clock, top, routed at SS | 1.0 GHz | -14.8 ps setup, -12.1 ps hold at FF before the ECO | run 13, in progress |
| IR drop, bank and top | 1.5% each | 0.38% bank (run 10), 1.61% top (run 9) | sign-off |
| Port skew, top | 50 ps | 28.1 ps after routing (run 13), 65.1 ps in run 9 | flow, sign-off |
| SLVT share | at most 28% of cells | 1.1% bank, 1.5% top | final databases |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 343 and 8 of 326 or 327 (5%) | scan flush, targets |
| Coverage | 90% of lines and branches | 100% and 100% (bank, run 10), 99.6% and 99.6% (slice, run 9) | sign-off |
| DRC, LVS, routing | clean | clean at the bank (run 10) | sign-off |

The requirements estimate 22,000 cells a bank and 12,000 at the top (about
100,000 as placed). The design measures about 10,000 and 5,900 (about 46,000)
with the in-flight table at its largest accepted size, 12 entries, and no
logic is added to reach the estimate. `doc/plan.rst` has the table of cells
and flops by unit (`make unit-cells`).

The RTL is frozen at commit `e73dc03`.

## What is closed and what is open

Closed: the specification, plan, budgets, design review table and Murphi
models; the full-size RTL and the self-checking bench with the reference
model; both levels through the make-driven flow to GDS with a routed ECO
stage; the bank's sign-off on every check but its record row (run 10); the
scan flush and reset checks; the memory path and netlist BIST checks; CI.

Open: the top's closure (run 13, records in `runs/09_spine_clock_tree.rst`
and `runs/10_routed_eco.rst`), the top's IR drop, both record rows, flat
timing, and the release. Three mutants that no port-level test can reach are
listed in `doc/checks.rst`.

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
