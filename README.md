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

![dir_slice routed (run 50, release 1.3): four banks around the spine, the spine's cells and its clock tree](runs/dir_slice_release13.png)

## Status

Release 1.3 is a respin of both levels from RTL for less area and power,
with release 1.2's function. `rtl/`, `tb/` and `model/` are release 1.1's
frozen files with release 1.2's patches applied, so the `BIST_DIAG` record
is synthesized with the rest of the spine and `ID` stays 0x4C44_0102. One
RTL change followed a power report: the in-flight table's age and
predecessor bits now sit behind clock gates (`rtl/inflight_table.v`). The
ECO stage of release 1.2 and its configuration `dir_slice-eco` have left the
tip. The plan is in `doc/plan.rst` (Release 1.3): a clock tree without delay
chains, a clock-path slew limit of 62 ps in every SDC, scan chains put in
leaf order after the tree, hold margins by endpoint class, SRAMs clocked
ahead of the registers, and spare cells.

**Release 1.3 is not signed off.** Run 50 (`make signoff` at commit
`19b12b6` on the build of runs 49 and 50, eight threads) gives **SIGNOFF
PASS at `dir_bank`** with every release 1.3 goal met: 19.433 mW against
19.944 mW, 1,763.3 um2 against 1,925.8 um2, 405 hold cells against 2,177,
setup +25.0 ps and hold +8.8 ps. The top misses sign-off's clock slew at
one register (68.0 ps at TT against 60 ps), the project's clock slew check
(a tree pin at 95.6 ps at SS against the SDC's 62 ps) and flat hold
(-0.6 ps at FF on a path that a bank launches); `signoff/pending` lists
each with its cause. The fixes after run 50 (the spine's free-running
registers in groups of 64, slew branches that may take buffers) were tried
to global route in run 51 (port registers within 17.7 ps, clock slew 56.1
ps on the estimate) but not routed. The next run is one `make signoff`
from an empty build at the tip.

| Target | Limit | Release 1.3 (run 50, commit `19b12b6`) | Release 1.2 (run 41, commit `6b5a273`) | Release 1.1 (run 23, commit `e1d21e0`) | Source |
|---|---|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 | 1000 | 1000 | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 10 | 10 | 10 | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | 10,514 in the bench; on run 50's netlists all twelve macros pass and `BIST_DIAG` reads as expected (check run again after run 50) | 10,514; `BIST_DIAG` read back on the routed netlists | 10,514 in the bench, 10,502 on the routed netlists | bench `bist`, `make bist-netlist` |
| Clock, bank, routed | 1.0 GHz; goal setup at least +20 ps | +25.0 ps setup at SS, +8.8 ps hold at FF | +20.2 ps, +8.8 ps | +20.2 ps, +8.8 ps | sign-off |
| Clock, top, routed | 1.0 GHz; goal setup at least +20 ps | +38.9 ps setup at SS, +6.3 ps hold at FF | +24.3 ps, +5.2 ps | +32.1 ps, +12.3 ps | sign-off |
| Flat timing, both levels | 1.0 GHz | +28.1 ps setup at SS, **-0.6 ps hold at FF** | +24.1 ps, +5.2 ps | +24.1 ps, +8.8 ps | `make flat-timing` |
| Bank power, workload run | goal at most 19.80 mW | 19.433 mW | 19.944 mW | 19.944 mW | sign-off |
| Slice power, workload run | goal at most 81.9 mW | 80.457 mW | 82.5 mW | 82.3 mW | sign-off |
| Bank cell area, spares included | goal at most 1,830 um2 | 1,763.3 um2 | 1,925.8 um2 | 1,925.8 um2 | sign-off |
| Top cell area, spares included | goal at most 1,680 um2 | 1,591.1 um2 | 1,761.4 um2 | 1,702.8 um2 | sign-off |
| Hold cells, bank and top | goal at most 900 and 700 | 405 and 406 after the tree | 2,177 and 2,272 | 2,177 and 2,254 | target check, flow log |
| Clock slew at the registers | at most 60 ps at TT | bank 47.9 ps, **top 68.0 ps** | 44.8 ps, 48.9 ps | 44.8 ps, 39.7 ps | sign-off |
| Clock-path slew, every tree pin | SDC: 62 ps at SS, TT and FF | bank 59.4 ps at SS, **top 111.2 ps** | not limited | not limited | `make clock-slew` |
| Port skew, top | at most 50 ps | 42.7 ps SS, 43.9 ps TT, 45.2 ps FF | 16.6, 15.0, 18.3 ps | 14.8, 13.9, 17.4 ps | sign-off |
| SRAM input setup, worst | positive at SS | 67.8 ps | 77.4 ps | 77.4 ps | `make memory-paths` |
| IR drop, top | 1.5% | 0.80% | 0.82% | 0.82% | sign-off |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 346 or 347, spine 341 to 343; order checked flop by flop | 28 of 343, spine 326 to 350 | 28 of 343, 8 of 326 or 327 | scan flush, targets |
| Spare cells | about 1% | 100 a bank, 60 at the top | none | none | target check |
| DRC, LVS, routing, equivalence | clean | clean | clean | clean | sign-off |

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
  (with its release 1.2 and 1.3 sections), the budget sheet, the design
  review table (R1 to R10, D1 to D5 and E1 to E5), the integration notes and
  the two Murphi models (`make model`).
- The full-size RTL of both levels, its self-checking bench and reference
  model (locked as release 1.2 runs them), with macro access counts and, in
  a load bench, the loads of the read-data and payload registers checked
  against the model. `make bench-seeds` runs it from 16 random power-up
  states.
- Release 1.3's bank: SIGNOFF PASS in run 50 with every goal of the
  release (power, area, setup) and the project's checks on it (scan flush,
  reset check, clock slew at SS, TT and FF, targets with chain order,
  clock runs and hold cells).
- Release 1.3's top in run 50: every sign-off check but `clocks` passes,
  with the slice's power (80.457 mW) and the top's area (1,591.1 um2) under
  their goals; scan flush, reset check and memory paths pass on the final
  netlists.
- Release 1.2 (commit `6b5a273`, run 41) and release 1.1 (commit `e1d21e0`,
  runs 23 and 24) are signed off; see Release.

Open:

- Release 1.3's top: sign-off's clock slew at one register (68.0 ps at TT
  against 60 ps), the project's clock-path slew check (19 tree pins over
  62 ps at SS, worst 111.2 ps) and flat hold (-0.6 ps at FF on a path that a
  bank launches); `signoff/pending` has each row with its cause. The slew
  fix at the tip (the spine's free-running registers in groups of 64, slew
  branches that may take buffers, no branch on the root net before the
  balance) was run to global route only (run 51, which also showed a run of
  three buffers that the last of these changes removes). The flat hold
  miss needs the top's repair to count the up to 24.8 ps by which
  bank-launched paths read worse flat (the plan's comparison); not yet done.
- Run 50's netlist BIST failed to build: Verilator warned of the spare
  gates' open outputs, and the check fails on any warning but the clock
  tree's dummy loads'. The check now lets the spare gates' open outputs
  pass too, and run again on run 50's netlists it passes (all twelve
  macros, every faulty run flags its macros, `BIST_DIAG` as expected in all
  ten runs); `make signoff` has not run it in one pass yet.
- One `make signoff` from an empty build at the tip, which the release
  needs; until then no figure above comes from one clean run.
- The hand-off SDC copies in `handoff/sdc/` are release 1.2's; they are
  remade from the release run.
- At a release, extra benches do not count, so the load bench that kills
  the collar and payload mutants is not part of `signoff run --release`.
  The bank's payload enable mutant survives at the bars, and the testbench
  is locked for release 1.3, so it stays listed (`doc/checks.rst`).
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
