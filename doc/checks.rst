Lesser-DIR project checks
=========================

The sign-off command judges most of the slice, but seven questions are left to
the project. We check that every scan chain shifts as the stitch describes it,
that no control output is unknown after a minimum reset from power-up, that the
slice meets timing flat across both levels, and that the clock tree stays under
the SDC's clock-path slew limit at every corner. For the macros, we check the
setup slack at their pins in functional and BIST operation, and that the
memory BIST of the routed netlist passes clean macros and finds stuck cells.
Last, the layout must meet the plan's floorplan, scan and clock tree targets.
Each question has a short script and a make target.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 40

   * - Target
     - Scripts
     - Tool
     - Passes when
   * - ``scan-flush-bank``, ``scan-flush-slice``
     - ``scripts/scan_flush.tcl``, ``scan_flush.sv``
     - Icarus
     - every chain returns its pattern after the described number of flops,
       with the described polarity
   * - ``reset-xcheck-bank``, ``reset-xcheck-slice``
     - ``scripts/reset_xcheck.tcl``, ``reset_xcheck.sv``, ``reset_xcheck.vh``
     - Icarus
     - no control output and no gated clock is unknown after a 4-cycle reset,
       in the RTL, the synthesized netlist and the layout netlist
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``
     - OpenSTA
     - no negative setup or hold slack and no unconstrained endpoint in any
       mode at ss or ff
   * - ``clock-slew``
     - ``scripts/clock_slew.tcl``
     - OpenSTA
     - a clock tree is built, every mode's SDC sets a clock-path limit, and no
       pin of the tree is over it at ss, tt or ff
   * - ``memory-paths``
     - ``scripts/memory_paths.tcl``
     - OpenSTA
     - no negative setup slack into or out of any macro in func or mbist at ss
   * - ``bist-netlist``
     - ``scripts/bist_netlist.tcl``, ``bist_netlist.sv``
     - Verilator
     - BIST passes every macro of the clean netlist and flags exactly the
       macros that hold a stuck cell
   * - ``check-targets-bank``, ``-slice``, ``-bank-cts``, ``-slice-cts``,
       ``-bank-final``, ``-slice-final``
     - ``scripts/check_targets.tcl``
     - OpenROAD
     - the floorplan, scan and clock tree targets hold on the placed, clock
       tree or final database (below)

Every script ends with one line that starts with its name and says PASS or
FAIL, and it exits non-zero on a miss. A check that cannot run also fails: a
missing file, a compiler warning, a line of a chain description or sign-off
configuration that it cannot read, or a tool that stops early. Output goes to
``build/checks``, except for the BIST results, which are handed off in
``build/handoff/bist``. Each script uses at most two threads.

Inputs
------

Until the levels are routed, make writes a netlist and a placement-estimated
SPEF of each level from its ``3_place.odb`` into ``build/checks``, and the
timing checks run with ideal clocks. The final netlists and extracted SPEF are
named on the command line, for example::

    make flat-timing clock-slew \
        BANK_NETLIST=build/dir_bank/6_final.v SLICE_NETLIST=build/dir_slice/6_final.v \
        BANK_SPEF=build/dir_bank/6_final.spef SLICE_SPEF=build/dir_slice/6_final.spef \
        CHECKS_CLOCKS=propagated CHECKS_PARASITICS=extracted

These targets never run the flow. Flow outputs are named by absolute path, so
make only compares their dates, and a missing one stops the target. The two
memory targets read only the routed levels, and they stop when a variable
still names a placement view.

The gate-level simulations read the kit's cell models where they lie and write
a copy into ``build/checks`` with three changes. The RVT models are repeated
for the LVT and SLVT names. Flop outputs get 10 ps of delay, because with zero
delays a flop on a short branch of the clock tree would change before a flop
on a longer branch has sampled it. The asynchronous flop is left out, since no
flop of the design may use it. The macro models are the bench's, with the
stuck-cell injection and the access counting cut out, because Icarus has no
string ``getc``. Without ``+sram_fault`` the models behave the same at their
pins.

Scan flush
----------

The netlist shifts at the 10 ns shift clock with ``scan_en`` high and every
functional input held at 0. Each chain gets its own pattern: the marker 1110,
six bits of its chain number, a 0, and then 0011 eight times. ``scan_in``
changes on the falling edge, as from the test controller, and ``scan_out`` is
sampled there. We search the samples for the whole pattern, in either
polarity, and compare the cycle and polarity in which it appears with the chain
description that the stitch writes for that level (``scan_chains.txt``). The
chain number tells two swapped chains apart, the marker fixes the length to
the flop, and the 0011 part takes every flop through both values and both
transitions.

The number of chains of a level is the width of its ``scan_in`` port in the
netlist. At the top, the low bits run through the banks (bank b carries bits
7b to 7b+6) and take their length and polarity from the bank's description,
and the upper eight come from the top's own. A chain that is one flop short
shows up like this::

    chain  described          simulated          result
        3  343 inverted       342 true           FAIL
    scan flush dir_bank: FAIL, 1 of 7 chains wrong: chain 3 expected 343 inverted, got 342 true

The flush does not check capture, the order of the flops inside a chain, or the
timing of ``scan_en``. A bank chain that the top passes through an inverter
would show as a polarity fault.

Reset X check
-------------

The simulation starts with every register, every clock-gate latch and every
macro word unknown. We keep the kit's clock-gate model for this, since its
latch has no initial value. ``rst_n`` is unknown for 3 cycles, low for the
minimum of 4 cycles (interface specification, Reset) and then high.
``scan_en`` is 0, and request data and ``scan_in`` are unknown throughout,
except for the requests below.

At the top, ``req_valid`` and ``rsp_credit`` stay unknown until the third
rising edge after ``rst_n`` rises, because the slice ignores them while the
spine is still in reset. One cycle more lets an unknown ``req_valid`` into the
request buffer. The spine then runs its own reset sweep, and from the cycle
after the first request credit we send a read of ``ID`` and one read to each
bank, one a cycle. At the bank
level, the bank's pins are unknown until its ``rst_n`` rises. The testbench
then drives the BIST pins as the spine does in the sweep (``bist_sel`` for 4
cycles, then 256 writes of zeros) and sends one read. Both runs end 40 cycles
after the last request.

From the first falling edge after ``rst_n`` rises, these outputs are sampled
on every falling edge:

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs that must be known
   * - ``dir_slice``
     - ``req_credit``, ``rsp_valid``, and ``rsp_flit`` while ``rsp_valid``
       is 1
   * - ``dir_bank``
     - ``rsp_valid``, ``req_credit``, ``parity_error``, ``bist_fail``, and
       ``rsp_flit`` while ``rsp_valid`` is 1

``scan_out`` is left out, because outside shift it shows the last flop of
each chain, often a data register without reset, and the interface leaves it
undefined there. Its unknown bits are printed at the end and not counted.

Each unknown signal is printed with the first cycle in which it is unknown,
and at the end with the number of such cycles.

Clock gates need a check of their own. Icarus takes a change from 0 to unknown
as a rising edge, so a behavioural register behind a gate whose latch is still
unknown can load its reset value while the real register never sees an edge.
A valid bit behind a gate that reset does not open would then look reset in
the RTL. The copy of the cell models for this check therefore reports the
latch of every clock gate at each rising edge. A gate must be open at every
edge on which its own stage is in reset, which is the rule of the interface
specification (Reset), and known at every edge after that. Gates inside a bank
count their reset from the bank's register stage and all others from the
spine's. With rst_n first sampled low at edge r, the first reset edge is r+3
for the spine and r+4 for a bank in the slice, and r+1 in a bank simulated
alone.

A failed assertion in the RTL fails the check, and so does a request without a
response, since ``rsp_flit`` would then go unchecked.

Removing the reset from the valid bit of one in-flight entry in the bank's
netlist gives::

    X req_credit in 300 cycles, cycle 12 to 311
    X rsp_valid in 300 cycles, cycle 12 to 311
    X parity_error in 300 cycles, cycle 12 to 311
    reset xcheck dir_bank netlist_valid_no_reset: FAIL, 900 unknown output samples after reset ...

Moving the valid bits of the in-flight entries behind their payload gate, and
dropping ``~rst_n`` from that gate's enable, passes the output checks in the
RTL but not the gate check::

    X reset_xcheck.level.dut.u_ift.entry[0].u_payload_gate.u_icg is not open at rising edge 5, in reset
    reset xcheck dir_bank rtl_gated_valid: FAIL, 12 clock gates not open in reset or unknown after it ...

The check covers one reset from power-up. Resets in mid-traffic, longer
resets and BIST are left to the slice testbench.

Flat timing
-----------

Each session of ``sta`` reads the Liberty of one corner for all three
threshold flavours and the fakeram views, the bank netlist and the top
netlist, and links ``dir_slice``. It reads the top's SPEF, and the bank's SPEF
once for each of ``u_bank0`` to ``u_bank3`` with ``-path``. The timer joins
the two parts of a net that crosses a bank's edge at the bank's pin: on run
53's netlists the bank output driver ``u_bank3/_15164_/Y`` sees 6.1 fF, its
whole net, and one SPEF with both levels' parts joined there gave the same
slack to 0.1 ps. Then it sources the
SDC files of one mode as ``signoff/dir_slice.toml`` lists them. There is one
session for every mode at ss and at ff, and each reports setup and hold:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - setup WNS, setup TNS
     - worst and total negative setup slack (ps)
   * - hold WNS, hold TNS
     - worst and total negative hold slack (ps)
   * - unconstrained
     - endpoints without a constraint, the first five of them named below
       the table

Below the table, each session names the endpoints of its worst setup and hold
paths. Negative slack fails the check, and so does any unconstrained
endpoint, since every mode constrains every functional port and clocks every
register. A warning while the SDC is read fails it too, because it mostly
means a name that matches nothing in the flat view. So does a driver that the
SPEF files leave without parasitics (the dummy loads of a clock tree aside),
since a stale or misplaced SPEF only makes paths faster.
``make flat-timing-unconstrained`` runs the check with a configuration whose
only mode leaves out the port budgets (``tests/cases/
flat_no_port_budgets.toml``), which must fail on unconstrained endpoints.
On the placed netlists of the release 1.3 respin it gives::

    func ss unconstrained: req_credit, rsp_flit[0], rsp_flit[10], rsp_flit[11], rsp_flit[12]
    flat timing: FAIL, func ss 203 unconstrained endpoints, func ff hold -2.8 ps, func ff 203 unconstrained endpoints (parasitics: none, wires have no load, clocks: ideal)

The result line and the table header say which parasitics were read. Note that the fakeram
views are typical-only, so every path through a macro is an estimate. With
placement parasitics and ideal clocks, hold figures say little.

Clock slew
----------

This check times each level in the same way as the flat timing, the bank alone
with its own modes and the slice flat with the top's. While the SDC is read,
``set_max_transition`` is wrapped so that every ``-clock_path`` limit can be
read back. We then take the slew at every cell pin that OpenSTA counts to the
clock network, at ss, tt and ff in every mode: tree buffers and inverters,
clock gates, muxes, and the clock pins of registers and macros. The check
fails where a pin is over its mode's limit, when a mode's SDC sets no
clock-path limit, and when no buffer or inverter drives a clock net, which is
the case on a placed database. Every corner reads the SPEF of its own name,
and a missing one fails before any session starts.

On run 41's final bank and top, whose SDCs set no limit, it fails for the
missing limit; with copies of the SDCs that set 90 ps it passes (worst 85.6 ps
at ss, 58.2 and 65.8 ps at tt in the bank and the top).
``tests/cases/clock_slew_tight.sdc`` sets a 60 ps limit, and added with
``CLOCK_SLEW_SDC`` it fails 12 of the 18 sessions, at ss in both levels and at
tt and ff on one clock gate pin of the top.

Targets
-------

The target check reads one database of a level with the flow's settings and
holds it to the plan's floorplan and scan targets: utilization at global
placement, the outline, macro orientation and keep-outs, channels, pin
sides, routing layers, the SLVT share and the scan chains (every flop on a
chain, at most 400 flops, the slice's chains within 10%). CI runs it on the
bank's global placement, and ``make signoff`` on both levels' placed and
final databases.

Each chain is traced from its ``scan_in`` port through the netlist, across
buffers, inverters and hold cells, and compared flop by flop with the chain
description of the same database, with its length and inversion parity; at
the top, each bank chain's partition pin as well. The placed database is
compared with ``scan_chains_stitch.txt`` and the later ones with
``scan_chains.txt``, which the clock tree step rewrites in leaf order. The
first difference of each chain is reported. ``check-targets-bank-chain-damaged``
swaps two flops of one chain in a copy of the description
(``tests/faults/swap_chain_flops.tcl``) and must fail; CI runs it::

    FAIL chain_order ... chain 0, 343 flops described and 343 traced:
         position 10 expected p1_row[23]$_DFF_P_, found p1_row[17]$_DFF_P_

On the clock tree and final databases the check also follows every clock
net through buffers, inverters and clock gates and fails on a run of more
than two buffers or inverters in series without a branch. Run 41's bank
fails with a run of ten (its delay chain), and a copy with those buffers
bypassed (``tests/cases/clock_runs_bypass.tcl``) passes. On the final
database it counts the cells that hold repair inserted (named ``hold`` and a
number, or HB delay cells) against 900 in the bank and 700 at the top; run
41's databases fail with 2,177 and 2,254. Spare cells are counted beside it.

Memory paths
------------

Each session reads the slice flat at ss as the flat timing does, with the
extracted SPEF of both levels and propagated clocks, and sources the SDC files
of mode ``func`` or ``mbist`` from ``signoff/dir_slice.toml``. For each of the
twelve macros (``u_bank0/u_sram_p0`` to ``u_bank3/u_sram_s``) we report the
worst setup path of five pin groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Macro pins
     - Path
   * - ``ce``, ``we``
     - ``ce_in``, ``we_in``
     - into the pin
   * - ``addr``, ``wd``
     - ``addr_in``, ``wd_in``
     - into the worst pin of the bus
   * - ``rd``
     - ``rd_out``
     - from the macro clock through the pin to the read-data register

The collar mux column is the delay of the collar's select logic on that path.
Synthesis spreads each mux over two or three gates, shares the address muxes
between the collars and merges the chip enable's ``scan_en`` gate into them,
so no cell carries the collar's name. We therefore follow each bank's
registered ``bist_sel`` (``bist_sel_q``) forward through every gate that it
reaches, which is collar logic only, and add up the gates of that cone that
lie on the path, buffers and inverters aside. The column lists them, and a
read path, which has no mux, shows a dash. In ``func`` the select register is
not held, so it starts the worst path into some pins itself.

The table goes to ``build/checks/memory_paths/memory_paths.txt`` and to
stdout, and each session log holds the full report of every path. On the
earlier routed build of both levels it starts like this::

    mode   macro              group    slack  collar mux                        startpoint -> endpoint
    func   u_bank0/u_sram_p0  ce        86.2  91.7 AO21x1_L+OA21x2_L+AO21x1_R   u_bank0/request_addr[8]$_DFF_P_/QN -> u_bank0/u_sram_p0.u_macro/ce_in
    func   u_bank0/u_sram_p0  addr      90.1  72.0 AO21x2_R                     u_bank0/u_ift.entry[4].parked$_SDFFE_PN0P_/QN -> u_bank0/u_sram_p0.u_macro/addr_in[4]
    mbist  u_bank0/u_sram_p0  addr     584.5  104.2 OAI22x1_R+AO21x2_R          u_bank0/bist_addr_q[1]$_DFF_P_/QN -> u_bank0/u_sram_p0.u_macro/addr_in[1]

The check fails on negative slack, on a macro that is not found, on a pin
group without a timed path, and on a path into a macro that meets no gate of
the select cone. Like the flat timing, it also fails on a driver without
parasitics and on a warning while the SDC is read. The smallest margin on that
build is 53.9 ps, into the address of each S macro in ``func``, so a copy of
the constraints with a 900 ps clock gives::

    func   u_bank0/u_sram_s   addr     -46.1  72.0 AO21x2_R    u_bank0/u_ift.entry[4].parked$_SDFFE_PN0P_/QN -> ...
    memory paths: FAIL, 24 negative: func u_bank0/u_sram_p0 ce -13.8 ps, func u_bank0/u_sram_p0 addr -9.9 ps, ...

The fakeram views are typical-only, so every figure here is an estimate, and
hold is left to the flat timing.

BIST on the netlist
-------------------

Verilator simulates the routed netlists of both levels with the kit's cell
models as the scan flush builds them and the bench's macro models, whose
stuck-cell injection Icarus cannot compile. A small driver,
``scripts/bist_netlist.sv``, stands in for the mesh stop and the home agent.
It holds ``rst_n`` low for 8 cycles, waits for the 8 request credits, reads
``ID`` and writes 1 to ``BIST_CTRL``. It then reads ``BIST_STATUS`` every
other cycle until done, and finally reads ``BIST_FAIL``, ``BIST_CYCLES`` and
``BIST_STATUS``. Each response credit goes back in the next cycle. The bench's
own ``bist`` run is not used, because it sends coherence traffic around BIST
and never prints the fail bits of each macro. ``BIST_FAIL`` is loaded only at
done, so the port cannot show when a macro failed.

Every variable starts at random, as after power-up (seed ``BIST_SEED``, 1 by
default), so the reset and the reset sweep must clear the state. The same
build runs twice, clean and with ``+sram_fault=BIST_FAULTS``. The default
faults are:

.. list-table::
   :header-rows: 1

   * - Macro
     - Row
     - Bit
     - Stuck at
     - ``BIST_FAIL`` bit
   * - ``u_bank0.u_sram_p0``
     - 200
     - 17
     - 1
     - 0
   * - ``u_bank1.u_sram_s``
     - 63
     - 255
     - 0
     - 5
   * - ``u_bank2.u_sram_p1``
     - 0
     - 0
     - 1
     - 7
   * - ``u_bank3.u_sram_s``
     - 5
     - 100
     - 1
     - 11

The check passes when both runs reach done, the clean run shows
``BIST_STATUS`` 6 and no fail bit, the faulty run shows ``BIST_STATUS`` 2 and
exactly the fail bits of the faulted macros, and ``BIST_CYCLES`` lies within
10,496 to 10,520 in both runs (interface specification, Memory BIST). Each
fault must also arm exactly one macro model, which prints a line for it. A
compiler warning fails the check, except the open outputs of the clock tree's
dummy loads. The kit models' specify blocks are ignored, since they hold only
zero delays.

``build/handoff/bist`` (``BIST_OUT``) receives ``clean.log``, ``faults.log``
and ``bist_table.txt``, with 12 rows for each run. The build stays in
``build/checks/bist_netlist`` and takes about 12 minutes. It is used again
while it is newer than every source, and each run takes about a minute. On an
earlier routed build of both levels::

    run    macro              fault                 bit  cycles    march result
    clean  u_bank0/u_sram_p0  -                       0   10502     pass   pass
    faults u_bank0/u_sram_p0  row 200 bit 17 at 1     0   10502     fail   pass
    faults u_bank0/u_sram_p1  -                       1   10502     pass   pass
    bist netlist: PASS, the clean run passes on all 12 macros and the faulty run flags exactly ...

A copy of the bank netlist with ``we_in`` of P1 tied low gives::

    clean  u_bank0/u_sram_p1  -                       1   10502     fail   FAIL
    bist netlist: FAIL, 8 misses: clean run BIST_STATUS 2, 6 expected; clean run u_bank0/u_sram_p1 flagged without a fault; ...

Verilator has no unknown value, so X propagation is left to the reset X
check, and with zero cell delays the run says nothing about timing. A stuck
cell shows only when it is read, and each macro model holds at most one.

With ``BIST_DIAG=1``, for release 1.2's netlists, the driver also reads
``BIST_DIAG`` after reset (it must be 0), every 8 cycles while BIST runs (0
until the record, then only the final record) and after done, and it runs
BIST twice, so that the second start is seen to clear the record. ``ID``
must read 0x4C44_0102 (0x4C44_0100 without the option). The expected record
is computed from the faults: a cell stuck at 1 fails first in background 0,
element 1, and one stuck at 0 in element 2, at its row, and the earliest
compare wins, then the lowest macro number. Four fault sets run on one
build:

.. list-table::
   :header-rows: 1

   * - Set
     - Faults
     - ``BIST_DIAG``
   * - 1
     - the four above
     - 0x8007_0100
   * - 2
     - stuck at 1 in row 37 of macros 4, 8 and 10, stuck at 0 in row 3 of
       macro 0
     - 0x8004_0125
   * - 3
     - bank 3 S, row 63, bit 255, stuck at 0
     - 0x800B_023F
   * - 4
     - bank 0 P0, row 255, bit 127, stuck at 0
     - 0x8000_02FF

On release 1.1's netlists the option fails with 29 misses (``ID 4c440100,
4c440102 expected``, ``BIST_DIAG valid 0, 1 expected`` and so on), and a copy
of the script that breaks ties towards the highest macro number fails on
set 2. Only cells stuck from the start are injected here, so these records
are all in background 0; the other backgrounds and elements are the bench's
(``bist`` run of the ECO configuration).

Testbench checks
----------------

Two rules of the interface specification (Macro access) are checked in every
run of the slice testbench rather than by a script:

- The macro models count the reads and writes of each macro, and the rows they
  address, from the bank's reset stage on. Whenever no request is in flight
  and BIST is not running, and once more at the end of the run, the counts
  must equal those that the reference model derives from the sweeps, the
  requests and the BIST runs.
- While ``rsp_valid`` is low, ``rsp_flit`` must keep its value, except that a
  reset may clear it to zero.

The design's assertions are off from time 0 until ``rst_n`` has been low at
three rising edges. The bench turns them on at the next falling edge, so the
fourth low edge is the first that they judge, and it is also the first edge
that sees the spine's reset register low. That register and both synchronizer
stages have no reset, so before then the qualifier of an assertion such as
the lane check in ``rsp_arbiter.v`` (no push into a full lane) is itself a
random power-up value. With every variable random at the start and the assertions left on,
that assertion fires at 1 ns for Verilator seeds 102, 113 and 114 of 101 to
116. Later resets leave the assertions on.

The ``bist`` run also starts BIST behind 30 reads to bank 0 with a busy read
in every free slot, and the ``opcodes`` run sends one read to each bank inside
2,000 cycles of unknown opcodes. Both fail on an arbiter that lets the spine
reply register go first whatever it holds.

Every run also holds the spine's own responses to their entry order
(interface specification, Throughput and latency). The bench queues each
configuration packet, and each request that the model rejects as busy or for
an unknown opcode, as it enters. A reply or reject that leaves while an
earlier one of them still waits fails the run. Bank responses, parity rejects
included, stay out of the queue, since nothing orders them with these.

At its end the ``cfg_lanes_full`` run fills the lanes again with 14 reads to
every bank while the home agent frees nothing, so that 16 responses leave and
the rest wait in the banks. Behind them it queues configuration packets and
unknown opcodes in random order and releases them one credit at a time, then
in random bursts. It then sends an unknown opcode whenever it holds a request
credit and returns 24 credits one at a time, several cycles apart, so that a
bank response and a reject both wait at every credit. The response before
them came from a bank, so a reject must leave first and the two must then
alternate. Last, every credit comes back at once while the rejects go on.
Each bank response may then have at most one reject ahead of it, so the
backlog must be out within two cycles a response from the first usable
credit. The 11-cycle latency limit is added for a response that is still in
its bank when its lane frees. A credit that no response takes within 200
cycles stops the run. On the current RTL from seed 101, the 28 waiting
responses left in 57 of the 68 cycles allowed, in turns with 28 rejects.

A copy of the arbiter that lets the spine reply register go first whatever it
holds fails both parts of the lane test::

    ERROR cycle 1160: one credit at a time with bank responses and rejects waiting, 23 of 24 responses out of turn, the first: reject tag 212 ... in cycle 970 right after reject tag 211 ... in cycle 961
    ERROR cycle 1253: 40 of 40 bank responses still held 92 cycles after the credits came back, 92 allowed

A copy that keeps rejects in a register of their own and lets configuration
replies pass them fails the entry order in ``opcodes`` and ``cfg_lanes_full``::

    ERROR cycle 453: op f addr 07229870f core 0 tag 161 entered in cycle 449 and left in cycle 453, ahead of op 0 addr 7e8491266 core 10 tag 160, which entered in cycle 448

Two parts of the order are still not checked. The bench sends no
configuration packet into the reject stream, so a configuration reply that
goes first while a reject waits its turn is not seen. With every credit back at once, the turns are judged
only through the bound, because the port does not show when a lane is briefly
empty between two responses. The order among the lanes is left alone, since
responses to different sets may leave in any order.

The in-flight table asserts that the spine never sends a request while every
entry is taken, since the table would drop it and the miss would show only as
a lost response much later. The assertion judges only edges after a reset
has reached the bank's own reset register. ``make credit-assertion-damaged``
(CI step ``credit-assertion``) builds the bench from a copy of the RTL whose
spine starts each bank with 13 request credits for the table's 12 entries,
runs ``+test=credits_withheld``, and passes only when the run stops on that
assertion::

    [655000] %Error: inflight_table.v:206: Assertion failed in dir_slice_tb.dut.u_bank0.u_ift: 'assert' failed.
    credit assertion: PASS, the damaged spine fails the table's assertion

Load bench
----------

The last paragraph of the interface specification (Macro access) also says
when the read-data register of a macro and the response payload register of a
bank load. No port and no value check can see an extra load of either. The
macro output changes only on a read, so an extra load of the read-data
register takes the word that the register already holds, and the payload
register's output is taken only with ``rsp_valid``. We therefore count the
loads themselves, as rising edges of each register's gated clock.

The load bench is the slice testbench with ``tb/gate_load_monitor.sv`` added
and ``+gate_loads`` on each of its twelve runs. That file binds a monitor into
every ``ICGx1_ASAP7_75t_R``. A monitor counts when its instance path holds
``u_bankB`` followed by ``u_collar_p0``, ``u_collar_p1`` or ``u_collar_s`` and
``u_read_gate``, or by ``u_egress`` and ``u_payload_gate``. Escapes and
separators are folded to dots first, so the same gates are found in the
flattened netlists of the sign-off's mutant check, where the gate cells keep
their names and the registers lose theirs. From the first request credit after
each reset, wherever the bench compares the macro accesses it also compares:

.. list-table::
   :header-rows: 1

   * - Gated clock
     - Rising edges must equal
   * - ``u_read_gate`` of macro P0, P1 or S of bank b
     - the reads of that macro that the reference model expects since the
       reset
   * - ``u_payload_gate`` of the four banks, added up
     - the requests that reached a bank since the first credit, which are the
       model's outcomes up to and including a parity rejection

Counting starts at the first credit because a gate is open while its bank is
in reset, and no macro is read between the reset and the first request. The
payload loads are added up because the model counts outcomes for the whole
slice. A run with ``+gate_loads`` fails when any of the 16 gates is found
other than once, so a build without the monitors cannot pass it. With the
collar's ``read_pending`` held at 1 out of reset, every run fails at the first
comparison::

    ERROR cycle 273: clock gate loads since the first request credit: bank 0 P0 read data loaded 1 times for 0 reads; ...

The sign-off's design check counts a ``bind`` as reaching inside the design,
so the monitors cannot go into the main bench. Both sign-off configurations
list the load bench under ``[[extra_bench]]`` instead, with the bench files of
their design and ``tb/gate_load_monitor.sv``. An extra bench counts for
coverage and the mutant check, but not at a release, and the sign-off's bench
and gate-level checks run only the main bench. The main bench carries the
counters and the comparison, which stay idle without the monitors.

Surviving mutants
-----------------

Run 23 (``make signoff`` at ``e1d21e0``) left three mutants that no run of
the slice testbench caught, and run 24 (``--release`` on its results) showed
the same three. Each adds loads to a register behind a clock gate. We ran
``design``, ``bench``, ``coverage`` and ``mutants`` at both levels with the
load bench added. The draw was the same as in run 23, all three were caught,
and no other verdict changed. The mutant check names
``test=cfg_lanes_full,seed=6`` of the load bench as the catching run of each,
which fails at its first comparison (cycle 273).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Level, mutant
     - Change
     - Effect
     - Caught by
   * - ``dir_bank`` 94 (control)
     - ``rtl/mem_collar.v:80``, the next value of P1's ``read_pending``
       stuck at 1 out of reset
     - the read-data register loads in every cycle
     - the read-data count of P1 in each bank (1 load for 0 reads)
   * - ``dir_bank`` 108 (control)
     - ``rtl/mem_collar.v:85``, ``~rst_n`` in P0's ``read_enable`` stuck
       at 1
     - the same for P0
     - the read-data count of P0 in each bank
   * - ``dir_slice`` 1 (all)
     - ``rtl/bank_egress.v:31``, ``~rst_n`` in bank 0's ``payload_enable``
       inverted
     - the payload register loads in every cycle out of reset, and not in
       reset
     - the payload count (1, 0, 0 and 0 loads for 0 requests)

A release counts only the main bench, so ``signoff run --release`` of
release 1.1 listed these three as survivors. Both levels met the mutant bars
with them, at 29 of 30 for the slice and 18 of 20 control mutants for the
bank.

The RTL of release 1.3 gives other draws. In CI at commit ``00f9bf4`` every
drawn mutant of the slice was caught (30 of 30, and 20 of 20 control
mutants with one set aside for scan mode). The bank's bench caught 30 of 30
and 20 control mutants, and the check marks two more equivalent: ``~rst_n``
stuck at 0 in an entry's payload enable (``rtl/inflight_table.v:152``) and
``look_valid`` stuck at 1 in the update's write enable
(``rtl/dir_update.v:315``). The release runs of run 53 (``--release``, the
main bench alone) drew the same kind of three as release 1.1 and left them:
``~rst_n`` inverted in bank 0's payload enable (``rtl/bank_egress.v:31``) at
the slice, and at the bank P1's ``read_pending`` next value stuck at 1
(``rtl/mem_collar.v:80``) and ``rst_n`` stuck at 0 in P0's ``read_enable``
(``rtl/mem_collar.v:85``). Each only adds loads to a register behind a clock
gate, which the main bench cannot see without reaching inside the design,
and both levels meet the mutant bars with them.

Power-up seeds
--------------

``make bench-seeds`` builds the bench with the Verilator options of the
sign-off's bench check, from the files that ``BENCH_CONFIG``
(``signoff/dir_slice.toml``) and its design name, with the kit's clock gate
model in place of the one that the sign-off writes. It then runs all twelve
runs from each seed in ``BENCH_SEEDS`` (101 to 116) with
``+verilator+rand+reset+2``. A run passes when it exits 0 and its last line is
BENCH PASS, with no error, failed assertion or BENCH FAIL in its log, and a
run that takes over a minute fails. The target takes about two and a half
minutes at four threads (``BENCH_THREADS``), most of it the build, and writes
to ``build/bench_seeds`` (``BENCH_WORK``). CI runs it at every landing.
``BENCH_EXTRA`` and ``BENCH_PLUSARGS`` add files and plusargs, so
``BENCH_EXTRA=tb/gate_load_monitor.sv BENCH_PLUSARGS=+gate_loads`` runs the
load bench. With the bench's ``$assertoff`` removed, release 1.2's RTL gave::

    seed 102, +test=workload +seed=1: exit 1, [1000] %Error: rsp_arbiter.v:139: Assertion failed in dir_slice_tb.dut.u_rsp_arbiter.gen_lane[2]: 'assert' failed.
    ...
    bench seeds: FAIL, 36 of 192 runs failed, logs in build/bench_seeds

View merge test
---------------

The hardened levels' timing views table each input check over the input
slew and hold the data inputs to 320 ps (Lesser-DIR integration notes,
Views). ``tests/views/merge_test.tcl`` (tclsh, run by CI as
``view-merge``) merges two small models written as ``write_timing_model``
writes them and passes when every check is tabled over both slews, the two
data inputs and not the clock or a bus's own line carry the limit, and a
pair of models whose checks differ is refused. With the clock no longer
left out of the limit, it fails two of its six items (seen once by hand on
a changed copy of the merge).
