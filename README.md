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

Release 1.3 is a respin of both levels from RTL for less area and power,
with release 1.2's function. `rtl/`, `tb/` and `model/` are release 1.1's
frozen files with release 1.2's patches applied, exactly, so the
`BIST_DIAG` record is synthesized with the rest of the spine and `ID`
stays 0x4C44_0102. The ECO stage of release 1.2 and its configuration
`dir_slice-eco` have left the tip. The plan for the respin is in
`doc/plan.rst` (Release 1.3): a clock tree without delay chains, a
clock-path slew limit in every SDC, scan chains put in leaf order after the
tree, hold margins by endpoint class, SRAMs clocked ahead of the registers,
and spare cells. No layout of release 1.3 is signed off at this commit: the
figures below are release 1.2's and 1.1's.

| Target | Limit | Release 1.2 (run 41, commit `6b5a273`) | Release 1.1 (run 23, commit `e1d21e0`) | Source |
|---|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 | 1000 | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 10 | 10 | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | 10,514 in the bench; on the routed netlists all twelve macros pass and `BIST_DIAG` reads the expected record in 10 BIST runs | 10,514 in the bench, 10,502 on the routed netlists | bench `bist`, `make bist-netlist` |
| Clock, bank, routed | 1.0 GHz | +20.2 ps setup at SS, +8.8 ps hold at FF (the same bank) | +20.2 ps, +8.8 ps | sign-off, PASS |
| Clock, top, routed | 1.0 GHz | +24.3 ps setup at SS, +5.2 ps hold at FF | +32.1 ps, +12.3 ps | sign-off, PASS |
| Flat timing, both levels | 1.0 GHz | +24.1 ps setup at SS (in a bank), +5.2 ps hold at FF | +24.1 ps, +8.8 ps | `make flat-timing`, PASS |
| Port skew, top | at most 50 ps | 16.6 ps SS, 15.0 ps TT, 18.3 ps FF | 14.8, 13.9, 17.4 ps | sign-off |
| Clock slew at the registers, top | at most 60 ps at TT | 48.9 ps | 39.7 ps | sign-off |
| Clock spread at the spine's registers, SS | | 50.3 ps | 48.9 ps | flow clock report |
| Slew at SS, top | at most 320 ps | 304.9 ps | 277.1 ps | sign-off |
| IR drop, top | 1.5% | 0.82% | 0.82% | sign-off |
| Power, workload run | | 82.5 mW the slice | 82.3 mW | sign-off |
| ECO: start cells moved, resized, removed | moved 0, resized at most 2 | 0, 0, 79 (old cone gates); 435 cells added, 1,168 nets rerouted | | sign-off `frozen`, goals |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 343, spine 326 to 350 | 28 of 343, 8 of 326 or 327 | scan flush, targets |
| Coverage | 90% of lines and branches | 99.6% and 99.6% (patched RTL) | 99.6% and 99.6% | sign-off |
| DRC, LVS, routing, equivalence | clean | clean | clean | sign-off |

The requirements estimate 22,000 cells a bank and 12,000 at the top (about
100,000 as placed). The design measures about 10,000 and 5,900 (about 46,000)
with the in-flight table at its largest accepted size, 12 entries, and no
logic is added to reach the estimate. `doc/plan.rst` has the table of cells
and flops by unit (`make unit-cells`).

The RTL of release 1.1 was frozen at commit `e73dc03`. Release 1.2 changed
it by a patch applied in its ECO stage; from release 1.3 the patched files
are the RTL.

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
- Both levels of release 1.1 through the make-driven flow to GDS, and, at
  commit `6b5a273`, the release 1.2 ECO on the routed top, with hand-off views
  (GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, one self-contained SDC
  a mode and level, scan chain descriptions, BIST results) in
  `build/handoff/`.
- Release 1.2: `dir_bank`, release 1.1's `dir_slice` and the ECO's
  `dir_slice-eco` give SIGNOFF PASS in run 41 (commit `6b5a273`), with
  nothing pending. Own checks on the bank and the ECO'd top in run 41:
  scan flush (36 chains, 326 to 350 flops), four-state reset check, flat
  timing, clock slew report, memory paths, netlist BIST with the
  `BIST_DIAG` read-back, targets, and the hand-off SDC check on the copies
  in `handoff/sdc/`, remade from run 41's database. CI (`make ci`) adds
  the power-up seeds and the plain-OpenSTA read of the hand-off SDC files.
- Run 42: one `make signoff` from an empty `build/` in a fresh clone at
  commit `6b5a273`, eight threads, 2 hours 45 minutes, rebuilt release
  1.1's layouts byte for byte as run 23's, applied the ECO with the same
  layout as run 41, and gave SIGNOFF PASS at `dir_bank`, `dir_slice` and
  `dir_slice-eco` with the same figures. Its own checks passed but for the
  hand-off SDC check, which compared that commit's copies (run 36's); with
  the copies committed after it the check passes on run 42's build.
- Release 1.1: SIGNOFF PASS at both levels in runs 23, 27 and 41, with
  `--release` in run 24; run 34 rebuilt its stages from an empty `build/`
  byte for byte as run 23's.

Open:

- Release 1.3 (the respin): no layout of it exists at this commit. Its
  goals (bank power at most 19.80 mW, slice 81.9 mW, cell area at most
  1,830 um2 a bank and 1,680 um2 at the top, at most 900 and 700 hold
  cells, setup at least +20 ps and hold at least 0 at every level and flat,
  clock-path slew under the SDC limit at SS, TT and FF) are not yet met or
  measured.
- Release 1.2's top is below release 1.1's in setup and hold (+24.3 and
  +5.2 ps in run 41 against +32.1 and +12.3 ps), and its worst data slew,
  304.9 ps at SS against 320 ps, is a scan link between two ECO flops.
  Release 1.3 replaces that layout.
- At a release, extra benches do not count, so the load bench that kills
  the three collar and payload mutants is not part of `signoff run
  --release`; the bars pass without it. The bank's payload enable mutant
  survives at the bars, and the testbench is locked for release 1.3.
- Top detailed routing works with 15% of each layer kept back in global
  routing; the spine channel's horizontal tracks are the tightest resource.

## Release

Release 1.2 is commit `6b5a273` (run 41: SIGNOFF PASS at `dir_bank`,
`dir_slice` and `dir_slice-eco`; `signoff run --release` of the three in
run 43), with records and the hand-off SDC copies in the commits after it.
At that commit `make signoff` rebuilds release 1.1 and applies the ECO of
the routed top (`make eco`, patches and scripts in `eco/`). Release 1.1 is
commit `e1d21e0` (run 23, with `--release` in run 24), rebuilt there by
`make signoff`. At both commits `signoff lock` now reports the bench files
as changed, because the locked testbench is release 1.2's (the release 1.1
files with the bench patch of `eco/` applied). Release 1.0 (commit
`9ba372b`, run 18) missed flat timing by 11.8 ps; 1.1 replaced it.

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
| `make signoff` | a clean build, the sign-off command at both levels, and the own checks |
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
