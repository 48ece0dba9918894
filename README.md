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

![dir_slice routed (run 55, release 1.3): four banks around the spine, the spine's cells and its clock tree](runs/dir_slice_release13.png)

## Status

Release 1.3 is a respin of both levels from RTL for less area and power,
with release 1.2's function and one repair. `rtl/`, `tb/` and `model/` are
release 1.1's frozen files with release 1.2's patches applied, so the
`BIST_DIAG` record is synthesized with the rest of the spine and `ID` stays
0x4C44_0102. Two RTL changes followed: the in-flight table's age and
predecessor bits sit behind clock gates (a power report), and the response
arbiter lets a busy or unknown-opcode reject take turns with the banks'
responses instead of always going first, which could hold a bank's responses
and a BIST drain without bound under a stream of rejects (the bench's
`bist` and `opcodes` runs now include both cases). The in-flight table's
credit assertion is back. The plan is in `doc/plan.rst` (Release 1.3).

**Release 1.3 is not signed off.** Run 55 (`make signoff` at commit
`9963c39`, from run 54's build with the top's routed ECO run again; eight
threads) gives **SIGNOFF PASS at `dir_bank` and at `dir_slice`**, and the
project's own checks pass (scan flush, reset check, flat timing, clock-path
slew, memory paths, netlist BIST, hand-off SDC) but one: the target check
counts 803 hold cells at the top against the release's goal of 700, listed in
`signoff/pending`. Run 53's top had 605, on a bank fast view whose outputs
were up to 13 ps late, so that its hold held in the top's timing and missed
by 8.1 ps flat. With the view mended the top repairs those paths, which
carry some 60 ps of clock skew from the banks' output registers to the
lanes' entries (see Open).

| Target | Limit | Release 1.3 (run 55, commit `9963c39`) | Release 1.2 (run 41, commit `6b5a273`) | Release 1.1 (run 23, commit `e1d21e0`) | Source |
|---|---|---|---|---|---|
| Sustained rate, migration-heavy traffic | at least 1000 requests per kcycle | 1000 | 1000 | 1000 | bench `workload` |
| West-to-east latency, every bank | at most 11 cycles | 9 alone; at most 10 with a second request 1 to 8 cycles behind | 9; 10 | 9; 10 | bench `latency` |
| Memory BIST, start to done | at most 12,000 cycles | `BIST_CYCLES` 10,514 in the bench (start behind three reads); 10,524 with the start behind 30 reads under a stream of busy requests; 10,502 on run 55's routed netlists, where all twelve macros pass and `BIST_DIAG` reads as expected | 10,514; `BIST_DIAG` read back on the routed netlists | 10,514 in the bench, 10,502 on the routed netlists | bench `bist`, `make bist-netlist` |
| Clock, bank, routed | 1.0 GHz; goal setup at least +20 ps | +27.9 ps setup at SS, +7.4 ps hold at FF | +20.2 ps, +8.8 ps | +20.2 ps, +8.8 ps | sign-off |
| Clock, top, routed | 1.0 GHz; goal setup at least +20 ps | +43.2 ps setup at SS, +2.0 ps hold at FF (estimates where a path runs through a macro) | +24.3 ps, +5.2 ps | +32.1 ps, +12.3 ps | sign-off |
| Flat timing, both levels | 1.0 GHz | +28.0 ps setup at SS, +2.0 ps hold at FF (estimates where a path runs through a macro) | +24.1 ps, +5.2 ps | +24.1 ps, +8.8 ps | `make flat-timing` |
| Bank power, workload run | goal at most 19.80 mW | 19.407 mW (estimate: typical-only macro views) | 19.944 mW | 19.944 mW | sign-off |
| Slice power, workload run | goal at most 81.9 mW | 80.846 mW (estimate: typical-only macro views) | 82.5 mW | 82.3 mW | sign-off |
| Bank cell area, spares included | goal at most 1,830 um2 | 1,760.3 um2 | 1,925.8 um2 | 1,925.8 um2 | sign-off |
| Top cell area, spares included | goal at most 1,680 um2 | 1,643.9 um2 | 1,761.4 um2 | 1,702.8 um2 | sign-off |
| Hold cells, bank and top | goal at most 900 and 700 | 357 and **803** | 2,177 and 2,272 | 2,177 and 2,254 | target check |
| Clock slew at the registers | at most 60 ps at TT | bank 37.3 ps, top 35.9 ps | 44.8 ps, 48.9 ps | 44.8 ps, 39.7 ps | sign-off |
| Clock-path slew, every tree pin | SDC: 62 ps at SS, TT and FF | bank 50.0 ps at SS, top 59.9 ps at SS | not limited | not limited | `make clock-slew` |
| Port skew | at most 50 ps | bank 23.7 ps SS, top 44.8 ps SS, 33.1 ps TT, 26.8 ps FF (functional port registers) | 16.6, 15.0, 18.3 ps | 14.8, 13.9, 17.4 ps | sign-off |
| SRAM input setup, worst | positive at SS | 65.2 ps (estimate: typical-only macro views) | 77.4 ps (estimate) | 77.4 ps (estimate) | `make memory-paths` |
| IR drop | 1.5% | bank 0.72%, top 0.80% | 0.82% | 0.82% | sign-off |
| Scan chains | at most 400 flops, balanced within 10% | 28 of 346 or 347, spine 8 of 341 to 343; order checked flop by flop | 28 of 343, spine 326 to 350 | 28 of 343, 8 of 326 or 327 | scan flush, targets |
| Spare cells | about 1% | 100 a bank, 60 at the top | none | none | target check |
| DRC, LVS, routing, equivalence | clean | clean | clean | clean | sign-off |

The requirements estimate 22,000 cells a bank and 12,000 at the top (about
100,000 as placed). The design synthesizes to about 9,600 and 6,200 cells
(about 45,000), and places about 10,600 a bank, with the in-flight table at
its largest accepted size, 12 entries; no logic is added to reach the
estimate. `doc/plan.rst` has the table of
cells and flops by unit (`make unit-cells`).

The RTL of release 1.1 was frozen at commit `e73dc03`. Release 1.2 changed
it by a patch applied in its ECO stage; from release 1.3 the patched files
are the RTL.

## What is closed and what is open

Closed:

- The interface specification (with `BIST_DIAG` and the order of replies,
  rejects and bank responses), the implementation plan (with its release
  1.2 and 1.3 sections), the budget sheet, the design review table (R1 to
  R10, D1 to D5 and E1 to E6), the integration notes and the two Murphi
  models (`make model`).
- The full-size RTL of both levels, its self-checking bench and reference
  model, with macro access counts and, in a load bench, the loads of the
  read-data and payload registers checked against the model. `make
  bench-seeds` runs it from 16 random power-up states. In CI at `00f9bf4`
  no drawn mutant survives at either level.
- `signoff run --release` of both levels on run 53's build: SIGNOFF PASS
  at `dir_bank` and at `dir_slice`.
- Release 1.3's bank: SIGNOFF PASS in run 55 with every goal of the release
  (power, area, setup) and the project's checks on it (scan flush, reset
  check, clock slew at SS, TT and FF, targets).
- Release 1.3's top in run 55: SIGNOFF PASS with the slice's power
  (80.846 mW) and the top's area (1,643.9 um2) under their goals; scan
  flush, reset check, flat timing, clock-path slew, memory paths, netlist
  BIST, the hand-off SDC copies and the targets other than hold cells
  (clock runs, chain order) pass on the final netlists and databases.
- The bank's fast view gives each output the bank's earliest arrival at the
  constraints' load (run 54), so hold at the top through the view reads
  within 2 ps of flat timing, on the safe side.
- Release 1.2 (commit `6b5a273`, run 41) and release 1.1 (commit `e1d21e0`,
  runs 23 and 24) are signed off; see Release.

Open:

- Hold cells at the top: 803 in run 55 against the release's goal of 700
  (target check). The paths from a bank's output registers into its
  response lane carry some 60 ps of clock skew at FF (run 53's worst path:
  182.5 ps at the bank's register, 245.2 ps at the lane entry behind its
  clock gate), and the top buys it back with hold buffers. Until run 54 the
  bank's fast view hid most of those misses (its outputs read up to 13 ps
  late, see `runs/20_view_load_eco_rounds.rst`). Clocking the lane entries
  earlier, or the banks' output registers later within their setup margin,
  needs a new tree at the top and was not tried.
- The top keeps 2.0 ps of hold at FF in sign-off. Its routed ECO repairs to
  3 ps and then routes every net again, which moves hold by a few
  picoseconds either way; it takes a further round only when hold is
  negative.
- At a release, extra benches do not count, so the load bench that kills
  the collar and payload mutants is not part of `signoff run --release`:
  run 53's release runs leave one such mutant at the slice and two at the
  bank, and both levels meet the bars with them (`doc/checks.rst`). The
  release runs were not repeated on run 55's build.
- Reply order: the bench does not send a configuration packet into a reject
  stream that is taking turns with a lane, and with every credit back at
  once it judges the turns only through a bound (`doc/checks.rst`,
  Testbench checks).
- Top detailed routing works with 15% of each layer kept back in global
  routing; the spine channel's horizontal tracks are the tightest resource.
- CI took 36 minutes on this machine when run beside a layout run (13 of 13
  passed at `d7be11a`), against an aim of 20 minutes.

## Release

Release 1.2 is commit `6b5a273` (run 41: SIGNOFF PASS at `dir_bank`,
`dir_slice` and `dir_slice-eco`; `signoff run --release` of the three in
run 43), with records and the hand-off SDC copies in the commits after it.
At that commit `make signoff` rebuilds release 1.1 and applies the ECO of
the routed top (`make eco`, patches and scripts in `eco/`). The tip keeps
those scripts and patches in `eco/`, with the ECO's make rules
(`eco/eco.mk`) and its configuration (`eco/dir_slice_eco.toml`,
`eco/dir_slice_eco.json`), outside the build and CI; they run only at
`6b5a273`, where the rules and the configuration sit in `mk/`, `signoff/`
and `designs/`. Release 1.1 is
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
