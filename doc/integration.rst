Lesser-DIR integration notes
============================

The slice ``dir_slice`` is a hard block of 261.360 x 218.160 um that sits
between a mesh stop on its west edge and the home agent on its east edge. It
holds four hardened bank partitions (``dir_bank``, 120.528 x 98.820 um each)
in two pairs around a horizontal spine channel, runs from one clock at
1.0 GHz and takes its supply on M7 straps. The port behaviour is in the
Lesser-DIR interface specification and the budgets in Lesser-DIR port
budgets.

Every measured figure below names the run that produced it, numbered as in
the Runs table. Release 1.3 (run 53) is not signed off yet, and the
sections below still give release 1.2's and 1.1's figures where they name
runs 23 and 41: release 1.2's top (run 41) is release 1.1's (run 23) with
the ECO of the BIST failure record, and the bank is the same in both.
Release 1.3 keeps the outline, pins, modes and port budgets. Its clock tree,
spare cells, chain order, timing views and hand-off files are described
here as built in run 53.

Outline and pins
----------------

The die is two bank abstracts and a 12 um channel in each direction, with a
4 um margin all round, rounded up to the site grid. The core is inset by
1.08 um on every side. Banks 0 and 2 stand north of the spine and banks 1
and 3 south of it, mirrored to face it. The slice uses M1 to M7 for its
cells, wires and supply, and leaves M8 and above to the chiplet.

Pins sit on the die edge at a 0.144 um pitch, each 0.024 x 0.384 um. They
run in the order listed, from south to north on the west and east edges and
from west to east on the south edge. The positions are pin centres from the
lower-left corner of the die, as placed in run 8. The floorplan derives them
from the bank abstract, so they stay the same while the bank keeps its size.

.. list-table::
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Pins, in order
     - Layer
     - Position (um)
   * - west
     - ``req_credit``, ``req_flit[0]`` to ``req_flit[55]``, ``req_valid``
     - M4
     - y = 104.940 to 113.148, centred on the spine channel
   * - east
     - ``rsp_credit``, ``rsp_flit[0]`` to ``rsp_flit[71]``, ``rsp_valid``
     - M4
     - y = 103.788 to 114.300, centred on the spine channel
   * - south
     - ``scan_in[0]`` to ``scan_in[35]``
     - M5
     - x = 125.052 to 130.092
   * - south
     - ``clk``, ``rst_n``, ``scan_en``
     - M5
     - x = 130.524, 130.668 and 130.812
   * - south
     - ``scan_out[0]`` to ``scan_out[35]``
     - M5
     - x = 131.244 to 136.284
   * - north
     - none
     -
     -

The south pins sit at the foot of the vertical channel between the two pairs
of banks.

Supply
------

VDD and VSS come in on vertical M7 straps, 0.544 um wide, that run the full
core height (y = 1.071 to 217.089 um). Each net has a strap every 10.8 um,
VSS centred at x = 3.080 + 10.8k um and VDD at x = 4.200 + 10.8k um for
k = 0 to 23, with one more of each at the east end of the core (VDD at
258.192 um, VSS at 259.344 um, run 8). Below them the slice has M6 straps
at a 5.4 um pitch, M5 straps at a 2.7 um pitch in the channels, which stop
0.5 um from each bank so that they reach the outermost rail of the last
row, and the M1 and M2 rails; the M7 straps cross each bank's M6 supply
pins. The chiplet's grid lands on the M7 straps from
above.

The sign-off feeds each supply net along all of its M7 straps when it
computes the drop, so the figures below hold only if the chiplet's grid ties
into every strap.

.. list-table::
   :header-rows: 1

   * - Part of the supply path
     - Share of the supply
     - Measured
   * - chiplet grid, down to the M7 straps
     - the rest of the chiplet's IR budget
     - outside the slice
   * - top grid of the slice, from the M7 straps to the spine cells and
       the bank pins
     - 1.5%
     - 0.82% on VDD and 0.74% on VSS, the worst points inside ``u_bank0``
       (run 23)
   * - grid of each bank, from its M6 pins to its cells and macros
     - 1.5%
     - 0.38% on VDD and 0.36% on VSS (run 23)

The two shares inside the slice add up to the 3% of the Lesser-DIR
implementation plan for a bank cell, which sees the top's drop and its own.

Power on the workload bench run is 19.9 mW a bank and 82.3 mW for the whole
slice (run 23).

Clock
-----

``clk`` is 1.0 GHz in functional and BIST operation and 100 MHz in scan
shift. The constraints assume a BUFx2_ASAP7_75t_R driver at the pin and carry
30 ps of setup and 8 ps of hold uncertainty. The chiplet clock's jitter must
fit in that uncertainty.

Inside the slice a root buffer at the pin drives a riser halfway up the
vertical channel. The riser feeds a trunk buffer at the crossing of the
channels, which drives one buffer beside each bank's clock pin, and through
one delay buffer the spine's own tree. A bank register sees its bank pin's
arrival plus the bank's own insertion, and the tap and the delay buffer are
chosen so that the spine registers land on that sum. No clock path in
either level runs through more than two buffers in series without a branch.
The reset synchronizer's stages, by the ``rst_n`` pin, have a branch of their
own, and every port register is trimmed toward the mean latency after the
tree and again after global route. Every clock pin of both trees is held
to the SDC's clock-path limit of 62 ps at SS, so that it reads under 60 ps
at TT.

Every port budget counts from the mean clock arrival at the slice's
registers. The chiplet's tree therefore has to deliver ``clk`` to the pin
earlier than to the neighbours' registers by the slice's insertion delay.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` pin to the spine registers, min, mean and max
     - ``clk`` pin to the bank clock pins
   * - SS
     - 310.0, 336.7 and 358.9 ps
     - 139.1 (``u_bank1``) to 139.3 ps (``u_bank2``), and each bank adds
       its own tree inside
   * - TT
     - 235.8, 255.2 and 273.6 ps
     - 111.8 (``u_bank1``) to 112.0 ps (``u_bank2``)
   * - FF
     - 192.1, 209.7 and 225.9 ps
     - 95.8 (``u_bank1``) to 95.9 ps (``u_bank2``)

The figures come from the final database of run 23 (the flow's clock report
at each corner, which names the earliest and latest bank clock pin). Its
port registers lie at most 14.8 ps (SS), 13.9 ps (TT) and 17.4 ps (FF) from
the mean arrival in functional operation, against a 50 ps bar (sign-off).

Port timing
-----------

The budgets are those of Lesser-DIR port budgets, Top-level ports. Every
input is driven by BUFx2_ASAP7_75t_R and every output sees 4 fF. A maximum
input delay is how late after the slice's mean clock arrival the neighbour's
data may reach the pin, and a maximum output delay is the part of the period
that the neighbour keeps for itself after the pin. A minimum of 0 means that
the neighbour may change its data right at the clock edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Max (ps)
     - Min (ps)
   * - ``req_valid``, ``req_flit``
     - in
     - 450
     - 0
   * - ``req_credit``
     - out
     - 400
     - 0
   * - ``rsp_credit``
     - in
     - 450
     - 0
   * - ``rsp_valid``, ``rsp_flit``
     - out
     - 500
     - 0
   * - ``scan_in``
     - in
     - 30% of the period
     - 0
   * - ``scan_out``
     - out
     - 30% of the period
     - 0
   * - ``scan_en``, from the falling edge
     - in
     - 10% of the period
     - 0
   * - ``rst_n``
     - in
     - 500 to the first synchronizer stage, clock latency ignored
     - not checked

In run 23 setup is met with 32.1 ps to spare at SS (``u_rsp_arbiter.credits[3]``
to an ingress entry's clock gate), hold with 12.3 ps at FF, and every port
path meets its budget (worst output setup 122.4 ps at SS, ``scan_out[15]``;
worst output hold 48.9 ps at FF, ``rsp_flit[64]``).

Release 1.2's top (run 41) meets setup with 24.3 ps to spare at SS on the
same path and hold with 5.2 ps at FF, on a kept scan path of the spine;
flat timing with the bank netlists gives +24.1 ps setup at SS (inside a
bank) and +5.2 ps hold at FF. Its port registers lie at most 16.6 ps
(SS), 15.0 ps (TT) and 18.3 ps (FF) from the mean arrival.

Reset
-----

``rst_n`` is the only reset and is active low. It is asynchronous at the pin
and passes a two-flop synchronizer and a register stage in the spine, and one
more register stage in each bank.

1. Hold ``rst_n`` low for at least 4 cycles of a running ``clk``.
2. Reset the neighbours' credit state with the slice. The mesh stop sets its
   request credit count to 0, and the home agent empties its response buffer
   and resets its credit state.
3. From the fourth cycle after ``rst_n`` falls, the slice ignores
   ``req_valid`` and ``rsp_credit`` through cycle r+2, when ``rst_n`` is first
   sampled high in cycle r, and holds ``req_credit`` and ``rsp_valid`` low
   until the first ``req_credit`` pulse after the reset sweep. In the three
   cycles before, responses and credit pulses can still leave. They belong to
   the traffic that the reset discards. The banks leave reset four cycles
   after ``rst_n`` rises.
4. The slice writes zeros into every row of every macro (256 cycles) and then
   returns its 8 request credits, one ``req_credit`` pulse a cycle. The first
   request may enter in the cycle after the first pulse.

A reset may come in mid-traffic. Every request and response inside the slice
is then lost, so the neighbours must be reset with it.

.. list-table::
   :header-rows: 1

   * - Channel
     - Credit count held by
     - After reset
     - Returned by
   * - request (west)
     - mesh stop
     - 0, then 8 pulses after the reset sweep
     - a ``req_credit`` pulse in cycle n, usable in cycle n+1
   * - response (east)
     - slice
     - 16, the home agent's buffer, without pulses
     - an ``rsp_credit`` pulse in cycle n, usable by a response in cycle n+2

A flit sent without a credit that finds the request buffer full is dropped
without a response.

Scan
----

The slice has 36 scan chains, one for each ``scan_in`` and ``scan_out`` bit.
Every flop is an SDFH scan flop with only a QN output, so a chain inverts once
per flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Inside
     - Flops each
     - ``scan_out`` inverted
   * - 0 to 6
     - ``u_bank0``
     - 343
     - yes
   * - 7 to 13
     - ``u_bank1``
     - 343
     - yes
   * - 14 to 20
     - ``u_bank2``
     - 343
     - yes
   * - 21 to 27
     - ``u_bank3``
     - 343
     - yes
   * - 32, 34, 35
     - spine
     - 326 or 327
     - for the chains of 327
   * - 28 to 31, 33
     - spine
     - 347 to 350
     - for the chains of odd length

The chain lengths are those of run 41: the release 1.2 ECO put its 113 new
flops into chains 28 to 31 and 33 (21 to 23 each), and release 1.1 had 326 or 327
flops in every spine chain (run 23). The stitch sets the spine
chains by placement, and the chain description that it writes gives each
chain's length, order and parity. It is handed off as
``dir_slice_scan_chains.txt`` and ``dir_bank_scan_chains.txt``.

Shift runs at 10 ns with ``scan_en`` high. The test controller changes
``scan_en`` on the falling edge of the shift clock, and its route to the pin
may take 10% of the period (1 ns). Its routes to ``scan_in`` and from
``scan_out`` may each take 30% (3 ns). During shift every macro's chip enable
is held off, so scan leaves the directory contents alone. Outside shift
``scan_out`` shows the last flop of its chain and is undefined. The scan
flush through all 36 chains passed on the final netlists of run 41.

Memory BIST
-----------

BIST is started and read back with configuration packets on ``req_flit``
(opcode 0xF, the register index in the ``core`` field, ``addr[34]`` set for a
write). The flits below carry tag 0. Every reply has action CFG, ``rcore`` set
to the index and the register value in ``vaddr[31:0]``
(``rsp_flit[31:0]``).

.. list-table::
   :header-rows: 1

   * - Step
     - Request
     - Flit
     - Reply value
   * - start
     - write 1 to ``BIST_CTRL`` (index 1)
     - 0xF8_0000_0002_2000
     - 0
   * - poll
     - read ``BIST_STATUS`` (index 2)
     - 0xF0_0000_0000_4000
     - bit 0 running, bit 1 done, bit 2 pass
   * - result
     - read ``BIST_FAIL`` (index 3)
     - 0xF0_0000_0000_6000
     - bit 3b+m set when macro m of bank b failed (0 P0, 1 P1, 2 S)
   * - duration
     - read ``BIST_CYCLES`` (index 4)
     - 0xF0_0000_0000_8000
     - cycles from the starting write to done, bits [15:0]
   * - diagnosis
     - read ``BIST_DIAG`` (index 8)
     - 0xF0_0000_0001_0000
     - bit 31 valid, [19:16] macro 3b+m, [13:12] background, [10:8] march
       element, [7:0] row of the first failing compare

Requests that entered before the starting write finish first. A coherence
request that leaves the request buffer after the starting write and before
done is rejected as busy (REJECT, reason 0), while configuration packets are
still served, so the status can be polled. BIST then runs March C- over four
backgrounds on all twelve macros and writes zeros into every row. On an idle
slice it ends within 10,520 cycles of the starting write, and ``BIST_CYCLES``
reads 10,502 there in the netlist BIST check on the routed netlists (runs 23
and 53).
In the bench's ``bist`` run the start enters right behind three reads that
the drain waits for, and ``BIST_CYCLES`` reads 10,514. A second start while
BIST runs is ignored, and the status, fail and diagnosis registers keep their
values until the next start.

Release 1.2 adds ``BIST_DIAG``, which tells where a failing part failed
first: the macro, the data background, the March C- element and the row of
the first failing compare, as the interface specification defines them. For
example, a cell of bank 1, P1 that reads 1 where 0 was written, at row 37,
reads back as 0x8004_0125. ``ID`` reads 0x4C44_0102 in release 1.2 and
0x4C44_0100 in release 1.1, so software can tell whether the register is
there. The record is final at done. The slice's ports, pins, outline,
budgets and the bank views are those of release 1.1.

The closing sweep leaves every line untracked, so BIST belongs before the
cores cache any line of the slice. BIST operation is timed in the ``mbist``
mode.

Spare cells
-----------

Both levels carry spare cells for a metal-only change, about 1% of their
cells in six clusters each: in a bank two in each logic column between the
macros and two in the strip toward the spine, at the top four along the
horizontal channel and two in the vertical one. A bank has 64 spare gates
(NAND2, NOR2, INV, BUF, AOI22, OAI22, XOR2 and XNOR2, RVT, x1 or x2), 24
SDFHx1 scan flops and 12 tie cells; the top 38 gates, 10 flops and 12 ties.
A spare gate's inputs are tied to its cluster's TIELO or TIEHI and its output
is open; the gates, ties and tie nets are marked dont_touch in the database.
A spare flop has D tied low, its clock on the register tree and its scan
enable on ``scan_en``, and it sits on a scan chain, so its QN drives the next
flop's SI. To use a spare, take its inputs off the tie net and route the
change; to use a spare flop, also take it out of its chain and join its
neighbours, and write the chain description again. The hand-off lists every
spare with its master, cluster and position in
``build/handoff/dir_bank/dir_bank_spares.txt`` and
``build/handoff/dir_slice/dir_slice_spares.txt``. The clusters of run 50,
which run 53's hand-off lists within 0.5 um of the same centres (centres in
um, from each level's lower left corner as drawn; a south bank
is mirrored about its horizontal axis):

.. list-table::
   :header-rows: 1

   * - Level, cluster
     - Centre
     - Cells, of them flops
     - Where
   * - bank c1, c2
     - (29.8, 40.4), (29.9, 69.5)
     - 17, 4 each
     - logic column between P0 and P1
   * - bank c3, c4
     - (70.1, 40.4), (70.1, 69.2)
     - 17, 4 each
     - logic column between P1 and S
   * - bank c5, c6
     - (35.7, 6.5), (83.2, 6.1)
     - 16, 4 each
     - strip toward the spine edge
   * - top c1 to c4
     - (41.1, 108.8), (83.5, 108.8), (175.8, 109.0), (218.0, 108.7)
     - 10, 1 or 2 each
     - horizontal spine channel
   * - top c5, c6
     - (129.6, 129.4), (129.6, 88.1)
     - 10, 2 each
     - vertical channel, above and below the crossing

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 16 36 14 34

   * - View
     - Hand-off files
     - Corners
     - Notes
   * - layout
     - ``dir_slice.gds``
     -
     - the bank layout is merged in (run 53)
   * - abstract
     - ``dir_slice.lef``
     -
     - written by the flow's hand-off step (run 53)
   * - timing
     - ``dir_slice_slow.lib``, ``dir_slice_fast.lib``,
       ``dir_slice_typical.lib``
     - SS, FF, TT
     - written by the flow's hand-off step (run 53), one corner a session
   * - netlist
     - ``dir_slice.v`` with ``dir_bank.v``
     -
     - final netlists of run 53, the banks as instances of ``dir_bank``
   * - parasitics
     - ``dir_slice_ss.spef``, ``dir_slice_ff.spef``, ``dir_slice_tt.spef``,
       and the same three for ``dir_bank``
     - SS, FF, TT
     - the slice files cover the spine's wires only
   * - constraints
     - ``dir_slice_func.sdc``, ``dir_slice_mbist.sdc``,
       ``dir_slice_shift.sdc``
     - SS, FF, TT
     - one file a mode, which reads on its own (see below)
   * - bank views
     - ``dir_bank.gds``, ``dir_bank.lef``, ``dir_bank_slow.lib``,
       ``dir_bank_fast.lib``, ``dir_bank_typical.lib``,
       ``dir_bank_func.sdc``, ``dir_bank_mbist.sdc``, ``dir_bank_shift.sdc``
     - SS, FF, TT
     - for flat timing with the bank netlists (run 53)
   * - budgets
     - Lesser-DIR port budgets
     -
     - port and partition pin budgets, modes

The timing views table each input check over the input slew and hold every
data input to 320 ps. Their clock-to-output arcs are the slowest path as
``write_timing_model`` gives them, at nominal delay, except in the fast view.
That view serves hold, so each output's arc there is the level's earliest
arrival at the pin divided by the parent's early derate of 0.95, taken at
the constraints' output load of 4 fF and placed in the table at that load
plus the pin's capacitance (the level's own wire), where a parent indexes
it. Hold through it reads up to 2 ps earlier than in flat timing, since the
level's arrival is read with an ideal clock edge at its clock pin.

An integrator reads one SDC file for each mode and level:
``dir_slice_func.sdc``, ``dir_slice_mbist.sdc`` and ``dir_slice_shift.sdc``
for the slice, and ``dir_bank_func.sdc``, ``dir_bank_mbist.sdc`` and
``dir_bank_shift.sdc`` for the banks in flat timing. Each file is complete
for its mode and sources nothing. It holds the clock and its uncertainty, the
derates, case analysis, drivers, loads, port delays and exceptions, with the
reasons from the project's constraints as comments. The port delays are
written out in ps against one reference pin, the clock pin of the register
nearest the level's mean clock arrival at SS, FF and TT, so a file holds only
for the routed layout it was generated from. The project's own constraints in
``constraints/`` find that pin with the sign-off tool's procedures and cannot
be read without that tool. ``make handoff-sdc`` generates the files from the
routed databases and checks that worst setup and hold slack in every mode
and at every corner match those of the project's constraints within 1 ps.
Copies are kept in ``handoff/sdc``, and CI reads them in plain OpenSTA. The
sign-off reads the project's constraints one corner a session and may pick
another register at each corner. On the layouts of run 23 that moved worst
slack by at most 0.5 ps.

``dir_slice.sdc`` and ``dir_bank.sdc`` are what ``write_sdc`` gave at the
end of the flow's final stage, from the flow's own constraints. These time
the 1.0 GHz clock with no case analysis, so ``scan_en`` stays free and only
its setup is cut, as placement and routing repair the design. They match no
sign-off mode and are not meant for chip timing.

Each timing view tables its input checks (setup and hold at every data
input) over the slew at the pin, from 5 to 640 ps, and gives every data
input a ``max_transition`` of 320 ps, the kit cells' own limit. The views
are written at seven input slews in one session a corner and merged
(``flow/common/timing_model.tcl``); the clock input and the clock-to-output
arcs are as ``write_timing_model`` gives them. Views before commit
``3ca3680`` had one value a check, at an ideal slew, and no input limit.

The flow extracts each level once with the kit's rules and copies the result
to every corner, so the three SPEF files of a level are the same. The fakeram
macros have typical Liberty views only. The bank is timed with a 10% derate
on them, and its slow and fast views rest on the same typical data, so any
timing that runs through a macro is an estimate at every corner.

Open items
----------

- Release 1.2 gives SIGNOFF PASS at both levels and in its ECO
  configuration in run 41. Its top's margins are below release 1.1's
  (setup +24.3 ps at SS against +32.1 ps, hold +5.2 ps at FF against
  +12.3 ps).
- Both levels give SIGNOFF PASS in run 23, from one ``make signoff`` on an
  empty ``build/``, and flat timing with the bank netlists passes (setup
  +24.1 ps at SS, hold +8.8 ps at FF). The top's setup margin is 32.1 ps at
  SS; the chiplet's tree must not delay ``clk`` to the slice relative to
  the neighbours beyond the budgets above.
- The timing views bound the input slew at 320 ps and table the input
  checks up to 640 ps. Beyond 640 ps the timer extrapolates; a chiplet
  that drives a pin that hard is already in breach of the limit.
