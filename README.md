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

![dir_slice routed (run 23): four banks around the spine, the spine's cells and its clock tree](runs/dir_slice_route.png)

## Status

Both levels give **SIGNOFF PASS** from one `make signoff` on an empty
`build/` at eight threads, commit `e1d21e0` (run 23 in `runs/README.rst`,
record `runs/16_closure.rst`), with `--record`, and the project's own checks
all pass on the same run, flat timing across both levels included. Their
rows are in `runs/signoff.csv`. `signoff run --release` on those results,
with the lock compared, passes at both levels too (run 24). Every figure below comes from run 23 unless
it names another run.

| Target | Limit | Measured (run 23, commit `e1d21e0`) | Source |
|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 10 | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | 10,514 in the bench, 10,502 on the routed netlists, all twelve macros pass | bench `bist`, `make bist-netlist` |
| Clock, bank, routed | 1.0 GHz | +20.2 ps setup at SS, +8.8 ps hold at FF | sign-off, PASS |
| Clock, top, routed | 1.0 GHz | +32.1 ps setup at SS, +12.3 ps hold at FF | sign-off, PASS |
| Flat timing, both levels | 1.0 GHz | +24.1 ps setup at SS, +8.8 ps hold at FF | `make flat-timing`, PASS |
| Port skew, top | at most 50 ps | 14.8 ps SS, 13.9 ps TT, 17.4 ps FF | sign-off |
| Clock slew at the registers | at most 60 ps at TT | 44.8 ps bank, 39.7 ps top | sign-off |
| Slew at SS | at most 320 ps | 269.3 ps bank, 277.1 ps top, the banks' pins at the top included | sign-off |
| IR drop | 1.5% in each level | 0.38% bank, 0.82% top | sign-off |
| Macro pins, setup at SS | no negative slack | 77.4 ps `func`, 180.4 ps `mbist` | `make memory-paths` |
| Outline | 11,911 and 57,019 um2 | 11,911 and 57,018 um2 | sign-off goals |
| Power, workload run | | 19.9 mW a bank, 82.3 mW the slice | sign-off |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 343 and 8 of 326 or 327 | scan flush, targets |
| Coverage | 90% of lines and branches | 100% and 100% bank, 99.6% and 99.6% slice | sign-off |
| DRC, LVS, routing, equivalence | clean | clean at both levels | sign-off |

The requirements estimate 22,000 cells a bank and 12,000 at the top (about
100,000 as placed). The design measures about 10,000 and 5,900 (about 46,000)
with the in-flight table at its largest accepted size, 12 entries, and no
logic is added to reach the estimate. `doc/plan.rst` has the table of cells
and flops by unit (`make unit-cells`).

The RTL is frozen at commit `e73dc03`.

## What is closed and what is open

Closed:

- The interface specification, the implementation plan, the budget sheet,
  the design review table (R1 to R10), the integration notes and the two
  Murphi models (`make model`).
- The full-size RTL of both levels, its self-checking bench and reference
  model, with macro access counts checked against the model.
- Both levels through the make-driven flow to GDS, with a routed ECO stage
  and hand-off views of both levels (GDS, LEF, Liberty at SS, FF and TT,
  netlist, SPEF, SDC, scan chain descriptions, BIST results) in
  `build/handoff/`.
- `dir_bank` and `dir_slice`: SIGNOFF PASS from one clean `make signoff`
  (run 23), with flat timing met across both levels, and with `--release`
  (run 24).
- Own checks: scan flush, four-state reset check, flat timing, clock slew,
  memory paths, BIST on the routed netlists, floorplan and scan targets.
  CI (`make ci`), with a test of the timing views' merge.
- The banks' timing views table each input check over the input slew and
  hold the data inputs to 320 ps, so the top's repairs and sign-off see the
  slew at the bank pins (run 18 had 12 pins over 320 ps, up to 1.10 ns, and
  flat timing -11.8 ps; `runs/15_slew_views.rst`).

Open:

- Detailed routing of the top now works with 15% of each layer kept back
  in global routing (25% before). It closed with no violations in the
  route stage and the ECO of run 23; the spine channel's horizontal tracks
  are the tightest resource, and a larger top netlist would meet them
  first.
- In run 23 the route stage's hold repair stopped at +3.3 ps, under its
  8 ps margin (RSZ-0064, 20 buffers); the ECO's repair on extracted
  parasitics brought hold to +12.3 ps. Hold at the top leans on the ECO.
- Mutants that no port-level test can reach: the collar's read-data load
  enable (two mutants) and the bank's response payload enable load extra
  words that nothing reads (`doc/checks.rst`). A bank macro's chip enable
  stuck at 1 is caught by the access counts.
- With a rare random power-up state (Verilator seed 102, reset value 2), the
  response arbiter's assertion at `rsp_arbiter.v:139` fires at 1 ns, before
  reset. The sign-off's own settings do not trigger it.

## Release

Release 1.1 is commit `e1d21e0`: the RTL (frozen at `e73dc03`) and its
bench, constraints by mode, synthesis, scan, floorplan, power grid,
placement, clock tree, routing and routed ECO scripts, the timing-view
writer, the sign-off configuration and the own checks, with `doc/` and the
Makefile. `make` builds its hand-off views in `build/handoff/` (GDS, LEF,
Liberty at SS, FF and TT, netlists, SPEF, SDC by mode, scan chains, BIST
results). Later commits add only the records of runs 20 to 24, the CI test
of the view merge, this README, the integration notes and the emptied
`signoff/pending`. It is signed off
by the sign-off command at both levels and passes every own check (run 23).
Release 1.0 (commit `9ba372b`, run 18) missed flat timing by 11.8 ps and
its bank views gave the bank pins no slew limit; 1.1 replaces it.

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
| `make unit-cells` | cells and flops by unit from a hierarchical synthesis |
| `make signoff` | a clean build, the sign-off command at both levels and the own checks |
| `make bank-place`, `make slice-place` | each level through placement |

`build/` holds every result and is rebuilt from the committed files.

## Documents

- `doc/interface.rst`: the interface specification (ports, flits, actions,
  credits, registers, BIST, reset, scan).
- `doc/plan.rst`: the implementation plan (units, pipeline, partition pins,
  cells and flops by unit).
- `doc/integration.rst`: notes for chip integration (pins, supply, clock,
  port timing, reset, scan, BIST, views).
- `doc/budgets.rst`: the partition port budgets.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model_checking.rst`: the Murphi models.
- `doc/checks.rst`: the project's own checks (scan flush, reset check, flat
  timing, clock slew, memory paths, netlist BIST) and the bench's checks.
- `runs/`: the table of runs and a record of each run that decided something.
