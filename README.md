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

Release 1.2 adds `BIST_DIAG`, a configuration register that records where
the first failing compare of a memory BIST run took place (macro, data
background, March C- element, row), and raises `ID` to 0x4C44_0102. It is
made as an ECO of release 1.1's routed top: the banks, the frozen RTL and
every flow script of release 1.1 are unchanged, so `make` rebuilds release
1.1's database, and `eco/` holds the RTL, bench and model patches and the
two ECO rounds that put the new logic into that database
(`runs/17_bist_diag_eco.rst`).

Run 27 (commit `7cd2f0a`, `make signoff` at eight threads on the build of
run 23, whose content stamps matched) gave **SIGNOFF PASS** for `dir_bank`
and for release 1.1's `dir_slice`, and **SIGNOFF FAIL** for the ECO's
configuration (`dir_slice-eco`) on clock slew (241 ps at TT at the new trail
flops, limit 60 ps) and data slew (9 pins over 320 ps at SS). **Release 1.2
is not signed off yet.** Release 1.1 stays signed off (runs 23 and 24).

Since then (runs 30 to 36, `runs/17_bist_diag_eco.rst`) the ECO script puts
each new flop inside the sink box of one of the eleven register-tree leaves
that clock no port register, spreads the new cells so that no bin passes
66%, moves new loads of buffered kept registers (the spine reset) onto their
kept buffer trees, clears the kept wires that cross new cells, and repairs
hold with a 15 ps margin (14 hold buffers instead of 368). Run 34 (`make
signoff` at commit `d9d8365` from an empty `build/`, eight threads) rebuilt
release 1.1's stages byte for byte as in run 23 and gave `dir_bank` SIGNOFF
PASS again; its ECO passed clock slew, slew and `frozen`, but six copied
buffers read their own outputs (`equiv` and loop checks failed). Run 36
(`make signoff` at commit `2cc8a35`, which fixes that, on run 34's build)
passes `equiv`, `electrical`, `frozen`, `slack` and every other check (28)
except `clocks`: 12 clock pins over 60 ps
at TT, worst 68.0 ps at a new flop on the register-tree leaf at x = 133 um,
which took eleven new sinks. That miss stands in `signoff/pending`, so
**release 1.2 is not signed off**. Setup is +16.4 ps at SS and hold +5.8 ps
at FF (flow figures of run 36), the spine's clock spread 49.9 ps (48.9 ps
at the start).

| Target | Limit | Release 1.2 (run 36, commit `2cc8a35`) | Release 1.1 (run 23, commit `e1d21e0`) | Source |
|---|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 | 1000 | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 10 | 10 | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | 10,514 in the bench; on the routed netlists all twelve macros pass and `BIST_DIAG` reads the expected record in 10 BIST runs | 10,514 in the bench, 10,502 on the routed netlists | bench `bist`, `make bist-netlist` |
| Clock, bank, routed | 1.0 GHz | +20.2 ps setup at SS, +8.8 ps hold at FF (the same bank) | +20.2 ps, +8.8 ps | sign-off, PASS |
| Clock, top, routed | 1.0 GHz | +16.4 ps setup at SS, +5.8 ps hold at FF | +32.1 ps, +12.3 ps | sign-off |
| Flat timing, both levels | 1.0 GHz | +16.4 ps setup at SS, +5.8 ps hold at FF | +24.1 ps, +8.8 ps | `make flat-timing`, PASS |
| Port skew, top | at most 50 ps | 15.8 ps SS, 17.5 ps TT, 20.7 ps FF | 14.8, 13.9, 17.4 ps | sign-off |
| Clock slew at the registers, top | at most 60 ps at TT | **68.0 ps** (12 pins over) | 39.7 ps | sign-off, pending |
| Clock spread at the spine's registers, SS | | 49.9 ps | 48.9 ps | flow clock report |
| Slew at SS, top | at most 320 ps | 307.5 ps | 277.1 ps | sign-off |
| IR drop, top | 1.5% | 0.82% | 0.82% | sign-off |
| Power, workload run | | 82.5 mW the slice | 82.3 mW | sign-off |
| ECO: start cells moved, resized, removed | moved 0, resized at most 2 | 0, 0, 79 (old cone gates); 431 cells added, 1,517 nets rerouted | | sign-off `frozen`, goals |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 343, spine 326 to 350 | 28 of 343, 8 of 326 or 327 | scan flush, targets |
| Coverage | 90% of lines and branches | 99.6% and 99.6% (patched RTL) | 99.6% and 99.6% | sign-off |
| DRC, LVS, routing, equivalence | clean | clean | clean | sign-off |

The requirements estimate 22,000 cells a bank and 12,000 at the top (about
100,000 as placed). The design measures about 10,000 and 5,900 (about 46,000)
with the in-flight table at its largest accepted size, 12 entries, and no
logic is added to reach the estimate. `doc/plan.rst` has the table of cells
and flops by unit (`make unit-cells`).

The RTL of release 1.1 is frozen at commit `e73dc03`; release 1.2's changes
to it are `eco/bist_diag_rtl.patch`.

![Spine of the ECO'd top (run 36): new flops red, other new cells green, kept cells grey](runs/dir_slice_eco_spine.png)

## What is closed and what is open

Closed:

- The interface specification (with `BIST_DIAG`), the implementation plan
  (with its release 1.2 section), the budget sheet, the design review table
  (R1 to R10 and D1 to D5), the integration notes and the two Murphi models
  (`make model`).
- The full-size RTL of both levels, its self-checking bench and reference
  model, with macro access counts and, in a load bench, the loads of the
  read-data and payload registers checked against the model. The three
  mutants that survived run 23 are caught by the load bench
  (`doc/checks.rst`, Surviving mutants). The bench's assertions wait for
  reset to reach the spine, and `make bench-seeds` runs it from 16 random
  power-up states, 102 among them.
- Both levels of release 1.1 through the make-driven flow to GDS, and the
  release 1.2 ECO on the routed top (`make eco`), with hand-off views
  (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, one self-contained SDC
  a mode and level, scan chain descriptions, BIST results) in
  `build/handoff/`.
- `dir_bank` and release 1.1's `dir_slice`: SIGNOFF PASS in run 27 as in
  runs 23 and 24, and `dir_bank` again in run 34, rebuilt from an empty
  `build/`. Own checks on the bank and the ECO'd top in run 27: scan
  flush (36 chains, 326 to 350 flops), four-state reset check, flat timing,
  clock slew report, memory paths, netlist BIST with the `BIST_DIAG`
  read-back, targets. CI (`make ci`) adds the ECO configuration's function
  checks, the power-up seeds and the plain-OpenSTA read of the hand-off SDC
  files.

Open:

- Release 1.2 is not signed off: in run 36 the ECO configuration fails
  clock slew (68.0 ps at TT against 60 ps, 12 pins, worst a new flop on
  `clknet_leaf_12_clk_regs`, a BUFx12f whose kept sinks spread over 32 um);
  run 34, with the same placement rules, passed it. Next: give each leaf
  new sinks by its slew on the placement estimate rather than eleven each.
  No `--release` run of release 1.2 yet.
- Setup and hold at the top are below release 1.1's: +16.4 and +5.8 ps in
  run 36 (+17.2 and +4.5 ps in run 34) against +32.1 and +12.3 ps. In run
  34 setup was release 1.1's critical path, launched 8.7 ps later because its leaf buffer and its first-level buffer
  took new sinks, and loaded by the copied reply cones; hold was a new trail
  path between the two halves of the register tree (the record has the
  paths). Keeping new flops off the critical path's launch leaf, giving
  consecutive trail stages one half of the tree, and sharing the cones'
  inputs with kept gates would win some of it back; not tried yet.
- The ECO's detailed route is slow: after ten parallel iterations the router
  works one region at a time (5 to 10 minutes an iteration on one thread),
  and the first round took 1 hour 56 minutes in run 34.
- The committed hand-off SDC copies (`handoff/sdc/`) were made from run
  27's ECO database; they are to be made again (`make handoff-sdc-copy`)
  from the final one.
- At a release, extra benches do not count, so the load bench that kills
  the three collar and payload mutants is not part of `signoff run
  --release`; the bars pass without it.
- Top detailed routing works with 15% of each layer kept back in global
  routing; the spine channel's horizontal tracks are the tightest resource.

## Release

The release 1.2 candidate is commit `2cc8a35`, whose sign-off (run 36)
fails clock slew; it is not signed off (see Open). It
holds release 1.1 unchanged, the patches and ECO scripts in `eco/`, the
ECO's sign-off configuration (`signoff/dir_slice_eco.toml`, with a
`[frozen]` table against release 1.1's routed top and its own goals), the
bench and check changes above, and the
hand-off of the ECO'd top. Release 1.1 is commit `e1d21e0` (run 23, with
`--release` in run 24). Release 1.0 (commit `9ba372b`, run 18) missed flat
timing by 11.8 ps; 1.1 replaced it.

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
| `make eco` | release 1.2's ECO of the routed top (after the top is built) |
| `make signoff` | a clean build, the ECO, the sign-off command at both levels and in the ECO's configuration, and the own checks |
| `make bench-seeds` | the bench under 16 random power-up states |
| `make handoff-sdc` | the self-contained SDC of each mode and level |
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
