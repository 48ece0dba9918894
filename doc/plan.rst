Lesser-DIR implementation plan
==============================

The slice ``dir_slice`` holds four copies of the bank partition ``dir_bank``
(instances ``u_bank0`` to ``u_bank3``) and the spine logic between them. The
port behaviour is in the interface specification; this plan gives the
pipeline, the partition interface, the floorplan, the clocking and the test
structures.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Function
   * - spine
     - ``req_ingress``
     - west input register, 8-entry request buffer, request credit return
   * - spine
     - ``req_steer``
     - opcode decode, bank select, per-bank credits, configuration and busy
       divert, broadcast request bus
   * - spine
     - ``rsp_arbiter``
     - six-entry lane FIFO per bank, spine reply register, round-robin
       arbiter, response credit count, east output register
   * - spine
     - ``cfg_decoder``
     - configuration registers
   * - spine
     - ``bist_ctrl``
     - drain, March C- over four backgrounds, reset and post-BIST sweeps
   * - spine
     - ``rst_sync``
     - two-flop reset synchronizer wrapper
   * - bank
     - ``bank_ingress``
     - input registers at the partition pins
   * - bank
     - ``inflight_table``
     - IFT_ENTRIES entries, same-set check and parking
   * - bank
     - ``bank_issue``
     - read slot rule, lane credits, macro read
   * - bank
     - ``dir_lookup``
     - parity check, tag compare, state of the line
   * - bank
     - ``dir_update``
     - action, way choice, NRU, new rows and the response
   * - bank
     - ``bank_egress``
     - response register at the pins, request credit return
   * - bank
     - ``mem_collar``
     - functional or BIST source for each macro input, BIST compare
   * - bank
     - ``sram_256x128``, ``sram_64x256``
     - wrappers of ``fakeram_256x128`` and ``fakeram7_64x256``
   * - both
     - ``clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Level
   * - 1
     - west input register
     - spine
   * - 2
     - steering register (request buffer head or bypass)
     - spine
   * - 3
     - bank input register at the partition pins
     - bank
   * - 4
     - same-set check and issue; macro read through the collar mux
     - bank
   * - 5
     - read-data register, 512 bits
     - bank
   * - 6
     - lookup and update: write-data and response registers
     - bank
   * - 7
     - macro write through the collar mux; response register at the pins
     - bank
   * - 8
     - lane FIFO entry near the east edge
     - spine
   * - 9
     - east output register
     - spine

A request on the west port in cycle 0 leaves on the east port in cycle 9. Two
cycles of the 11-cycle limit stay in reserve.

Size of the in-flight table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gave about 8,700 cells a bank with 8 in-flight entries
(7,985 logic cells and flops, 750 buffers) and about 5,500 at the top,
against the estimates of 22,000 and 12,000. The table is the one size that
the requirements let us move, within 6 to 12 entries, so we set
IFT_ENTRIES = 12, which comes nearest to the estimate. It also gives the
bank more room for bursts and same-set parking. The estimates were written
before the macros' collars and the lane FIFOs were sized, and no logic is
added to reach them. The counts are recorded in the run table.

The table counts every unit of both levels at IFT_ENTRIES = 12. It comes
from a synthesis with the flow's libraries and settings that keeps each unit
instance as a module of its own. Cells are standard cells, with the flops and
clock gates inside each unit included, and the macros are listed apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Flops
     - Macros
   * - dir_bank
     - ``u_egress`` (``bank_egress``)
     - 150
     - 72
     -
   * - dir_bank
     - ``u_ingress`` (``bank_ingress``)
     - 150
     - 72
     -
   * - dir_bank
     - ``u_issue`` (``bank_issue``)
     - 474
     - 131
     -
   * - dir_bank
     - ``u_lookup`` (``dir_lookup``)
     - 1,448
     - 0
     -
   * - dir_bank
     - ``u_update`` (``dir_update``)
     - 3,107
     - 593
     -
   * - dir_bank
     - ``u_ift`` (``inflight_table``)
     - 2,740
     - 1,008
     -
   * - dir_bank
     - ``u_collar_p0`` (``mem_collar``)
     - 585
     - 136
     -
   * - dir_bank
     - ``u_collar_p1`` (``mem_collar``)
     - 585
     - 136
     -
   * - dir_bank
     - ``u_collar_s`` (``mem_collar``)
     - 1,110
     - 264
     -
   * - dir_bank
     - ``u_sram_s`` (``sram_64x256``)
     - 0
     - 0
     - 1 fakeram7_64x256
   * - dir_bank
     - ``u_sram_p0`` (``sram_256x128``)
     - 0
     - 0
     - 1 fakeram_256x128
   * - dir_bank
     - ``u_sram_p1`` (``sram_256x128``)
     - 0
     - 0
     - 1 fakeram_256x128
   * - dir_bank
     - cells of ``dir_bank`` itself
     - 8
     - 0
     -
   * - dir_bank
     - **total**
     - 10,357
     - 2,412
     - 2 fakeram_256x128, 1 fakeram7_64x256
   * - dir_slice
     - ``u_bist_ctrl`` (``bist_ctrl``)
     - 399
     - 71
     -
   * - dir_slice
     - ``u_cfg_decoder`` (``cfg_decoder``)
     - 337
     - 52
     -
   * - dir_slice
     - ``u_req_ingress`` (``req_ingress``)
     - 1,046
     - 525
     -
   * - dir_slice
     - ``u_req_steer`` (``req_steer``)
     - 471
     - 96
     -
   * - dir_slice
     - ``u_rsp_arbiter`` (``rsp_arbiter``)
     - 3,883
     - 1,864
     -
   * - dir_slice
     - ``u_rst_sync`` (``rst_sync``)
     - 4
     - 2
     -
   * - dir_slice
     - cells of ``dir_slice`` itself
     - 11
     - 1
     -
   * - dir_slice
     - **total**
     - 6,151
     - 2,611
     - 4 dir_bank
   * - dir_slice
     - **total with every partition**
     - 47,579
     - 12,259
     - 8 fakeram_256x128, 4 fakeram7_64x256

Generated by ``make unit-cells`` (``build/units/unit_cells.rst``) from the RTL
under ``rtl/`` at IFT_ENTRIES = 12, the ASAP7 SS RVT and LVT libraries and the
flow's synthesis settings (600 ps ABC target), with Yosys 0.69.

Kept apart, the units cannot share logic or drop constant flops across their
boundaries, so these totals run about 4% above the flow's flat synthesis,
which gives about 10,000 cells a bank and 5,900 at the top (run 1). Either
way the design comes to about half of the requirements' estimates of 22,000
cells a bank and 12,000 at the top. The slice as placed holds about 46,000
cells in its four banks and spine, where the estimates add up to about
100,000. This is with the in-flight table at 12 entries, the largest size
that the requirements accept, and nothing is added to close the gap. The
sign-off's locked ``cells`` setting is twice each level's estimate (44,000 a
bank and 24,000 at the top). It only sets the ceiling of the size check,
which allows up to 1.5 times that number of synthesized cells (66,000 and
36,000), so no check fails on a design this far under it.

Bank issue rule
~~~~~~~~~~~~~~~

Every request is read at edge c and written at edge c+3. A read may issue at
edge c unless a read issued at edge c-3, because that edge is its write.
A read also needs one of the bank's six lane credits, which is taken at issue
and comes back when the arbiter sends that response east. The response
therefore always has a lane FIFO entry, whatever the home agent does with its
credits.

The in-flight table holds every accepted request from its entry until its
write lands at c+3. A request that enters is compared with the shared set
index of every live entry in the cycle it enters. If it matches, it is parked
behind the youngest matching entry and becomes eligible when that entry's
write has landed. An entry whose write lands at the edge that ends the
entering cycle counts as landed and is left out of the check, because the
issue rule keeps the new read off that edge anyway. Waiting eligible entries
issue ahead of the entering request, oldest first. A freed entry returns one request credit to the spine.

Partition interface
-------------------

Every pin is registered inside the bank, at the spine edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Pin
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine's reset register, active low
   * - ``req_valid``
     - in
     - 1
     - request for this bank (one valid per bank on a broadcast bus)
   * - ``req_op``
     - in
     - 2
     - 1 RD, 2 RDX, 3 EVICT
   * - ``req_addr``
     - in
     - 33
     - line address without the bank bits: {addr[34:6], addr[3:0]}
   * - ``req_core``
     - in
     - 4
     - requesting core
   * - ``req_tag``
     - in
     - 13
     - transaction tag
   * - ``req_inject``
     - in
     - 1
     - write this request's rows with inverted parity
   * - ``req_credit``
     - out
     - 1
     - pulse: one in-flight entry freed
   * - ``rsp_valid``
     - out
     - 1
     - response valid
   * - ``rsp_flit``
     - out
     - 70
     - tag 13, victim 1, action 3, rcore 4, snoop 16, victim address 33
       (without the bank bits)
   * - ``lane_credit``
     - in
     - 1
     - pulse: one lane FIFO entry freed
   * - ``parity_error``
     - out
     - 1
     - pulse: a request was rejected for a parity error
   * - ``bist_sel``
     - in
     - 1
     - collars select the BIST source
   * - ``bist_ce``, ``bist_we``
     - in
     - 1 each
     - BIST chip enable and write enable for all three macros
   * - ``bist_addr``
     - in
     - 8
     - BIST row address; macro S is enabled only while [7:6] are zero
   * - ``bist_bg``
     - in
     - 2
     - data background: 0 solid, 1 checkerboard, 2 column stripe, 3 row
       stripe
   * - ``bist_inv``
     - in
     - 1
     - invert the background (the 1 of a march element)
   * - ``bist_cmp``
     - in
     - 1
     - this BIST operation is a read to compare
   * - ``bist_clear``
     - in
     - 1
     - clear the fail flags
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags of P0, P1 and S
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7 each
     - the bank's seven scan chains

The response flit of a bank is packed as {tag, victim, action, rcore, snoop,
victim address}, and its victim address is {vaddr[34:6], vaddr[3:0]}. The
spine rebuilds the 72-bit flit and inserts the lane's bank number as
vaddr[5:4] when the victim bit is set; otherwise vaddr stays zero.

Background data for bit i of row a is 0 (solid), i[0] XOR a[0]
(checkerboard), i[0] (column stripe) or a[0] (row stripe), XOR ``bist_inv``.
A BIST operation registered at the bank pins at edge t reaches the macro at
edge t+1; for a read, the read-data register loads at t+2 and the fail flag
at t+3. The sweeps are BIST writes of the solid background, not inverted.

Floorplan
---------

Utilization is counted as standard cells, taps and macros over the core, with
the scan netlist at the floorplan. The bank's synthesized cells take 1,450 um2
and its three macros 4,364 um2 (two of 16.72 x 84.0 um and one of
33.25 x 46.8 um). At 53% that asks for a core of about 11,400 um2, and the
flow derives the core from the synthesized area each time. The bank comes out
at 120.5 x 98.8 um (core 118.4 x 96.7 um) with 52.8% at the floorplan.

The bank is drawn as a north bank, with its spine edge on the south side. The
macros stand along the north edge, where they are furthest from the pins:
P0 (mirrored, pins east) at the west end, a logic column, P1 (pins west), a
second logic column, and S (pins west) at the east end. The two private
macros face each other across the first column, so the private rows' 256 read
and write bits meet in one place, and S faces the second. Each pin edge keeps
a 5 um strip at 30% density during global placement, which leaves room for
the hold buffers that the macro inputs need. Every macro has a hard keep-out
of 1 um. The request entry, the in-flight table and the response logic sit in
the strip between P0, P1 and the spine edge. P0 and P1 stop 14 um above the
core's south edge and S 51 um above it, so the strip is widest under S.

Bank pins are on M5 and only on the spine edge: requests at its west end,
responses at its east end, and clock, reset, BIST and scan in between, so that
the request and response wires of a far-pair bank are each about half the
die width.

.. list-table::
   :header-rows: 1

   * - Item
     - Bank
     - Slice
   * - Die
     - 120.528 x 98.820 um
     - 261.360 x 218.160 um (ratio 1.198)
   * - Routing layers
     - M1 to M6, supply pins on M6
     - M1 to M7, supply straps on M7
   * - Macros or partitions
     - P0 MY, P1 R0, S R0
     - banks 0 and 2 R0 north, banks 1 and 3 MX south
   * - Channels
     -
     - spine 11.964 um, between the pairs 12.000 um
   * - Tap spacing
     - 25 um (limit 30 um)
     - 25 um

The slice is two pairs of banks around a horizontal spine channel, with a
vertical channel between the west pair (banks 0 and 1) and the east pair
(banks 2 and 3). Both channels are set to the 12 um limit exactly and the die
rounding goes into the 4 um margins. The top logic lives in the channels:
the request buffer and steering near the west edge and the crossing, the lane
FIFOs and the arbiter toward the east edge, the configuration registers and
BIST controller at the crossing. Requests enter on the west edge, responses
leave on the east edge, and clock, reset and the scan ports sit on the south
edge, at the foot of the vertical channel.

Clock, reset and power
----------------------

The clock enters at the middle of the south edge and runs up the vertical
channel to the crossing of the channels, where it feeds the four bank clock
pins and the spine's own tree. Each bank builds its own tree to an insertion
target of 300 ps at SS (the routed bank measures about 265 ps with a spread
of 45 ps). The SRAM clock pins hang on the register tree, each through its
own buffer placed beside the pin and fed from the tree net whose arrival
comes nearest the registers' mean, so the macros are clocked with the flops
that talk to them. The top's tree is balanced to the banks: a bank register
sees the bank pin's arrival plus the bank's insertion, and the spine
registers land within about 15 ps of that. The spine's own tree is built in
clusters of 20 registers within 30 um, because the channel is 261 um long and
12 um high. The port registers must stay within 50 ps of the mean latency, so
they are trimmed to 15 ps after the tree and again on global route
parasitics, and to 30 ps in the routed ECO.

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets and 10% on the macros, whose Liberty views are typical only. Timing that
rests on those views is an estimate.

The supply grid of the bank follows the cell rails on M1 and M2 and has
straps on M5 and M6 at a 5.4 um pitch, with the M6 straps as the supply pins.
The macros join it on M4 to M5. The top doubles the M5 straps in the channels (2.7 um
pitch), keeps M6 at 5.4 um, and adds M7 straps over the whole die at a
10.8 um pitch, joined to M6 with a cut pitch that keeps the V6 spacing, and
the banks join the M7 straps through their M6 pins. The 3% IR drop limit is
shared as 1.5% in each bank and 1.5% at the top, with each 256x128 macro at
3.0 mW and each 64x256 macro at 2.5 mW.

Test
----

Every flop is swapped for its SDFH scan twin after the floorplan and
stitched by location after global placement. Each bank has seven chains of
343 flops and the spine eight of 326 or 327, so the 36 chains are within 5% of
each other and under the 400-flop limit. Each chain is a serpentine over one
region of its level, starting and ending on the pin side. SDFH has only a QN
output, so a chain inverts once per flop, and the chain description that the
stitch writes gives each chain's parity for the scan flush test. During
shift ``scan_en`` holds every macro's chip enable off in the collars, and it
drives the test enable of every clock gate.

The timing modes are ``func`` (``scan_en`` held at 0), ``mbist`` (also the
banks' registered collar select held at BIST) and ``shift`` (10 ns clock,
``scan_en`` launched on the falling edge and timed into every scan flop, clock
gate and chip-enable gate).

Release 1.2: BIST failure record
--------------------------------

``BIST_FAIL`` names the failing macros but not the failing row, so a part
that fails BIST cannot be diagnosed. Release 1.2 adds the read-only register
``BIST_DIAG`` (index 8), which holds the position of the first failing
compare of the last run, and raises ``ID`` to 0x4C44_0102. The banks are not
changed, so the record is built in the spine from what it already sees: the
march position in ``bist_ctrl`` and the banks' sticky fail flags.

A read leaves the controller's position registers at edge t and the result
of its compare reaches the spine's fail register six edges later. The
spine's BIST pin registers load at t, the bank's input registers at t+1, the
macro reads at t+2, the collar's read-data register loads at t+3, the bank's
sticky fail flag at t+4, and the spine registers the flags at t+5 (the
``fail_seen`` register). The flags leave the banks late in the cycle (477 ps
after the clock at SS in the first routed trial, which missed setup by 210 ps
when the record logic read them directly), so they are registered before the
priority encoder. For the last read of the march (background 3, element 5,
row 255) the record is taken during the sweep, when the position registers
have moved on, so ``bist_ctrl`` carries each position (background, element,
row and whether it is a read) along a six-stage trail and records the trail's
last stage. A record is taken when that stage is a read, some registered
flag is set and no record has been taken in the run. The flags are cleared
in the controller's clear state, long before the first read of a run
reaches the end of the trail (element 0 writes 256 rows first), so a flag
that is set at that point was set by that read, and the previous run's
flags, still visible during the drain, are never taken. The lowest set flag
gives the macro number. The record is cleared by reset and by a starting
write that the controller accepts, that is, in its idle state.

The change adds 113 flops to the spine: the trail (5 + 12 + 18 + 48, its
first read bit is the existing ``bist_cmp`` register, which synthesis
shares), the 12 registered flags and the 18 record bits. Synthesis of the
patched RTL gives 5,701 logic and flop cells against 5,450.

Release 1.1 was signed off and its layout was kept, so release 1.2 made the
change as an ECO of the routed top (commit ``6b5a273``, folder ``eco/``).
From release 1.3 on, the patched files are the RTL, bench and model, and the
record is synthesized with the rest of the spine. At release 1.2 the
patches were applied to a copy of the RTL, bench and model, which was
synthesized as the top is. The
ECO script copies the new registers, as scan flops, and the fan-in cones of
every register that is new or whose new cone reads a new register (18 bits
of the configuration reply register) into release 1.1's routed database. It
removes the old cones' gates that nothing reads any more, and hangs each new
flop on a leaf of the ungated register tree that clocks no port register,
whose kept sinks lie within 20 um of its buffer and whose kept registers
launch no path with less than 45 ps of setup slack at the start: the eight
leaves of the BIST controller's stretch. They take 14 or 15 new flops each,
so that their clocks move alike, and each flop goes within 8 um across and
2.2 um up or down of its leaf's buffer, where its wire adds little in front
of the kept sinks. The other new cells follow their connections; every new
cell then takes the nearest free room in the spine that leaves no bin of
four rows by forty sites more than 66% full, and is legalized with every
kept cell locked, while fill and decap give way, except under the M1 and
M2 wiring of kept clock nets, which keep their routing. A new load on a kept
register's buffered output (the spine reset) takes the nearest net of its
buffer tree, the new flops take nearby scan enable leaves (six at most a
leaf), and they are stitched into the five spine scan chains nearest to them
(under 400 flops and within 10% of the others). Hold (with a 15 ps margin)
and slew are repaired before the route on the new and touched nets only,
and only those nets, with the kept nets whose M1 or M2 wiring crosses a new
cell, are routed again. A second round mends what hold the first leaves on
the ECO's nets by threshold swaps in place, which keep every wire: a new
capturing flop goes to SLVT, and a new launching flop or buffer to RVT,
while a kept capturing flop stays as it is.

Release 1.3: respin for area and power
--------------------------------------

Release 1.3 rebuilds both levels from the RTL with release 1.2's function,
so ``ID`` stays 0x4C44_0102. The outlines, floorplan, pins, partitions,
modes and port budgets stay as they are. What changes is what the layout
spends outside the function. Run 41's databases (release 1.1's bank, release
1.1's top and the ECO'd top) were measured endpoint by endpoint, pin by pin
and cell by cell for this plan, with the scripts in ``scripts/measure/``:

- Hold cells: 2,177 a bank (206 um2, 0.046 mW) and 2,254 at the top. In
  the bank 1,258 of them end only on scan-in pins and 493 only on SRAM
  inputs; at the top 2,156 end on scan-in pins. The chains were stitched by
  location before the tree existed, so most scan links joined two leaves.
- Clock: the tree builder balanced the free-running registers against the
  17 clock gates with 22 BUFx12f in three runs of six to ten buffers in
  series (0.162 mW, a fifth of the bank's tree). The top had a run of seven
  and a branch of eight BUFx4 to the reset synchronizer.
- No SDC set a clock-path transition limit. The bank's SRAM clock buffers
  read 85.6 ps at SS.
- There were no spare cells.

Clock tree
~~~~~~~~~~

The tree builder treats each clock gate as a sink with a subtree of its
own, builds a separate tree for the free-running registers, and balances
the two with delay buffers. We move the free-running registers behind one
buffer of their own (``buffer_free_running``), which the builder then takes
for one more branch beside the clock gates, and turn its latency balancing
off (``-no_insertion_delay``). Gated and free-running registers then sit the
same number of levels below the root: root, upper tree, gate or branch
buffer, subtree. Run 44 tried this against the stock tree on release 1.1's
placed bank:

.. list-table::
   :header-rows: 1

   * - Bank tree (run 44, placement estimate)
     - Release 1.1
     - Release 1.3
   * - Delay buffers, longest run in series
     - 22, 10
     - 0, 2
   * - Mean insertion at SS
     - 262 ps
     - 210 ps
   * - Spread at SS
     - 49 ps
     - 80 ps
   * - Setup before repair
     - -96 ps
     - -37 ps

No clock path may run through more than two buffers in series without a
branch, and the target check counts the runs on the clock tree and final
databases of both levels. At the top the chain that delays the spine's tree
to the banks' registers holds two buffers at most, and the registers by the
reset pin hang on the nearest free-running leaf through two buffers at most.
Port registers that sit early get two pad buffers at most. The bank's
insertion target is restated as 250 ps at SS, 40 ps over the trial's mean,
and the top balances to the routed bank's measured latency as before.

The SRAM clock pins still hang on the free-running tree, each through a
buffer beside the pin. A feeder buffer beside the driver of the tree net
that is tapped drives the long wire to it (about 60 um, since the macros
stand at the far edge), so that neither the tree net nor the pin sees that
wire. The macros are clocked ahead of the registers' mean, by about 40 ps
on the routed layout. Their write data, launched by ``write_data`` in
``dir_update`` behind its stage gate, then needs less hold repair: the SRAM
inputs took 493 hold cells in release 1.1. The functional paths into the
macros had 77.4 ps of setup at SS on the shared tier's address, so 40 ps
leaves them about 37 ps, and ``make memory-paths`` reports them on the final
layout. The tree step asks for 25 ps on the placement estimate: run 45 asked
for 40 ps and got 57 to 77 ps once routed.

Clock-path slew
~~~~~~~~~~~~~~~

Every mode's SDC at both levels sets ``set_max_transition -clock_path``.
ASAP7 is extracted once for all corners, so only the driving cell's part of
a pin's slew grows from TT to SS, and a wire-dominated pin grows least. On
run 41's routed trees the SS-to-TT ratio, pin by pin over 10,569 clock pins,
is at least 1.045 (a buffer input at the end of a long top-level net); over
register clock pins alone it is at least 1.115, and the median is 1.37.
Sign-off holds register clock pins to 60 ps at TT, so the limit is
60 x 1.045 = 62.7 ps, taken as 62 ps at SS, for every pin of the tree. A
tree that meets 62 ps at SS then meets 60 ps at TT at every pin.

.. list-table::
   :header-rows: 1

   * - Run 41, routed, func
     - Worst at SS
     - Worst at TT
     - Lowest SS/TT
     - Pins over 62 ps at SS
   * - Bank
     - 85.6 ps (SRAM clock buffer)
     - 58.2 ps
     - 1.084
     - 7
   * - Top
     - 69.6 ps (clock gate)
     - 65.8 ps
     - 1.045
     - 5

The tree is built to the limit at SS. After the tree, every clock net whose
loads read more than 50 ps on the placement estimate (12 ps under the
limit, since run 36's leaf 12 read 50.2 ps there and 68.0 ps routed at TT)
gets a larger driver, and where the largest is not enough its loads over
the limit move behind a new buffer of their own. The top repeats this on a
global route at 57 ps, and the routed ECO stage of both levels sizes clock
buffers at 60 ps on extracted parasitics. A net that the ECO splits has no
extracted wire until it is routed, so the ECO works in rounds. After each
round's route and extraction it reads the clock loads, the pins' slew and
load and hold again, and another round of repair follows while a clock load
is over 62 ps, a pin is over its limit or hold is negative, at most three
rounds (two in run 55). ``scripts/clock_slew.tcl`` reads
every pin of the tree at SS, TT and FF in each mode on the final layout and
fails where a pin is over its mode's limit, or where a mode's SDC sets no
limit.

Scan order
~~~~~~~~~~

The stitch after global placement stays. It fixes each chain's flops, its
length and its two end flops on the pin side, and writes its description to
``scan_chains_stitch.txt`` as well as ``scan_chains.txt``. Once the tree is
built, ``flow/scan/reorder.tcl`` puts the flops between the ends of each
chain in leaf order: the flops of one leaf follow each other by nearest
neighbour, and the chain moves to the leaf whose crossing costs least, where
a crossing costs its skew at FF, twice if the capturing leaf is the later
one, plus 0.5 ps for each micron of wire. A synchronizer's second stage
stays behind its first. The step rewrites ``scan_chains.txt`` from the
stitch's copy. On release 1.1's bank, 233 links cross leaves against 1,234
before, and the hold cells on scan-in pins fell from 1,025 to 179 at the
clock tree stage (run 44).

The target check traces each chain from the netlist and compares it flop by
flop with the description, with its length and inversion parity: the placed
database against the stitch's copy, the clock tree and final databases
against the rewritten file, at both levels. It is seen to fail on a
description with two flops swapped. The chain limits stay: at most 400
flops, balanced within 10% over the slice.

Hold margins by endpoint class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 repaired every path to one margin (15 ps after the tree, 18 ps
on global route), for a flat loss of 4 to 6 ps inside a bank that run 8
had seen. We compared block and flat hold slack endpoint by endpoint at FF
on run 41's databases, and what routing took back between the clock tree
estimate and the extracted layout:

.. list-table::
   :header-rows: 1

   * - Bank endpoints, func, FF
     - Count
     - Flat minus block, worst over four banks
     - Routed minus clock tree estimate, 5th percentile
   * - Scan-in pins
     - 2,401
     - 0.0 ps
     - -3.0 ps
   * - SRAM inputs
     - 540
     - 0.0 ps
     - -10.7 ps
   * - Register inputs, launched in the bank
     - 2,346
     - 0.0 ps
     - -6.0 ps
   * - Paths from the bank's inputs
     - 72
     - -6.3 ps (median +16.6 ps)
     - -5.4 ps
   * - Output ports
     - 83
     - -17.6 ps (29.2 ps left flat)
     - -16.3 ps

Inside a bank, flat timing reads what the bank alone reads, to within
1.4 ps and never worse, so the flat loss that run 8 saw does not show on
run 41's databases. The paths from a bank's inputs are launched by spine registers, and most gain
flat (median +16.6 ps), but two inputs of ``u_bank1`` read 6.3 ps worse.
The bank's margins are therefore:

.. list-table::
   :header-rows: 1

   * - Stage
     - Internal endpoints
     - Paths from the inputs
   * - After the tree, placement estimate
     - 11 ps (95% of what routing took back)
     - 18 ps
   * - Global route estimate
     - 8 ps (7.5 ps lost from global route to extraction)
     - 15 ps
   * - Routed ECO, extracted
     - 3 ps
     - 10 ps

The inputs' class is repaired with the inputs' minimum delay moved by the
difference while the repair runs (``repair_hold_by_class``). At the top the
spine's own endpoints read the same flat, the paths launched by a bank read
up to 24.8 ps worse flat but kept 29.2 ps in release 1.1, and the bank input
pins keep 24.6 ps flat, so the top keeps its 8 ps after the tree and on
global route, and 3 ps in its routed ECO. Flat timing at FF is the check.
In run 50 a bank-launched path into an arbiter lane ended at -0.6 ps flat.
The cause is the fast view: ``write_timing_model`` gives each output the
slowest path to it, and the top derates that arc like its own cells, while
the bank's earliest arrival there is some 10 ps earlier still (15.4 ps at
most on the routed bank). The fast view's outputs now carry the earliest
arrival, for the top's early derate, so the top repairs that class on the
same figures as flat timing. In run 53 they did not: the arrival had been
read at the constraints' 4 fF and placed at the table's first load of
0.72 fF, so the top read hold on a lane entry 13.4 ps later than flat timing
did (+4.6 against -8.1 ps). Read at the constraints' load and placed at that
load plus the pin's capacitance, the view reads -10.0 ps on run 53's top
there, 1.9 ps earlier than flat timing.

Spare cells
~~~~~~~~~~~

Each level carries about 1% of its cells as spares for the next metal-only
change, placed after global placement in six clusters (``flow/common/
spares.tcl``): in a bank two in each logic column and two in the strip
toward the spine, at the top four along the horizontal channel and two in
the vertical one. Each cluster has one TIELO and one TIEHI.

.. list-table::
   :header-rows: 1

   * - Spares
     - Bank
     - Top
   * - NAND2x1, NOR2x1
     - 12, 12
     - 8, 8
   * - INVx1, INVx2, BUFx2
     - 8, 4, 10
     - 6, 0, 6
   * - AOI22x1, OAI22x1
     - 6, 6
     - 4, 4
   * - XOR2x1, XNOR2x1
     - 4, 2
     - 2, 0
   * - SDFHx1 scan flops
     - 24
     - 10
   * - Tie cells
     - 12
     - 12
   * - All
     - 100
     - 60

Every input of a spare gate is tied, its output is open, and the gate, its
tie cells and their nets are kept from optimization. A spare flop has only D
tied. Its clock pin is on the register clock net before the tree is built,
its scan enable is on ``scan_en``, the stitch puts it on a chain, and it
carries no keep attribute, which would stop the tree builder. The final
stage writes the list with positions, which goes into the hand-off.

Estimates
~~~~~~~~~

The bank's power in the workload run is 19.944 mW, of which the three
macros take 16.985 mW (their Liberty power plus the specification's 3.0,
3.0 and 2.5 mW), which the respin cannot change. The rest, 2.958 mW, splits
by class as follows on release 1.1's instance power at TT, and the changes
are estimated from it:

.. list-table::
   :header-rows: 1

   * - Bank, release 1.1, TT, workload
     - Cells
     - Area (um2)
     - Power (mW)
     - Release 1.3 estimate
   * - Logic
     - 6,606
     - 673.9
     - 0.339
     - unchanged
   * - Flops
     - 2,401
     - 875.8
     - 1.385
     - +24 spare flops, about +0.014 mW and +8.8 um2
   * - Clock buffers and gates
     - 285
     - 61.4
     - 0.857
     - the three runs in series go, -0.16 mW and -5.8 um2
   * - Hold cells
     - 2,177
     - 206.1
     - 0.046
     - at most 900, -0.027 mW and -121 um2
   * - Repair buffers
     - 1,085
     - 108.8
     - 0.331
     - unchanged
   * - Spare gates and ties
     - 0
     - 0
     - 0
     - 76 cells, +6.3 um2, no switching

That gives about 19.77 mW against the goal of 19.80 mW and about 1,814 um2
against 1,830 um2. Both goals depend on the tree: the delay chains are most
of the power saving, and the hold cells most of the area. Should the bank
miss its power goal, the next change is a clock gate where the power report
shows a wide register idle in the workload.

Run 45, the first bank of release 1.3, saved 0.104 mW, not 0.17 mW, and
landed at 19.84 mW. Its power report showed the idle register: the
in-flight table's predecessor and age bits, 236 flops on the free-running
tree, took 0.30 mW of clock power without one data transition in the
workload run, because they load only when an entry is allocated. The RTL
now clocks the predecessor bits of each entry with its payload, behind the
entry's payload gate, and the age bits of all entries behind one gate that
opens when any entry is allocated, which a bank does in about one cycle of
four in the workload. That saves an estimated 0.26 mW a bank, 1.0 mW over
the slice, and changes no output of the table. The slice's power is the top's
plus four banks', so each 0.01 mW of a bank is 0.04 mW of the slice: with
the bank's -0.17 mW and the top's runs in series (0.08 mW) the slice comes
to about 81.7 mW against 81.9 mW. The top's area of release 1.2, 1,761.4
um2, loses most of its 2,272 hold cells (about 0.094 um2 each) and gains
about 8 um2 of spares, against a goal of 1,680 um2. These are estimates from
release 1.1's netlists; the measured figures are in the run record.

Goals
~~~~~

Beside every locked limit and goal, release 1.3 has goals of its own: the
sign-off command's figures in ``signoff/dir_bank.toml`` and
``signoff/dir_slice.toml``, and counts in the target check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (top: 1.2)
     - Release 1.3 goal
   * - Bank ``power_mw`` (TT, workload run)
     - 19.944
     - at most 19.80
   * - Slice ``power_mw``
     - 82.5
     - at most 81.9
   * - Bank ``cell_area_um2``, spares included
     - 1,925.8
     - at most 1,830
   * - Top ``cell_area_um2``, spares included
     - 1,761.4
     - at most 1,680
   * - Hold cells in the final netlist, bank and top
     - 2,177 and 2,272
     - at most 900 and 700
   * - Setup at SS, every level and flat
     - +20.2, +24.3, +24.1 ps
     - at least +20 ps
   * - Hold at FF, every level and flat
     - +8.8, +5.2, +5.2 ps
     - at least 0
   * - Clock-path slew, every tree pin, SS, TT and FF
     - not limited
     - under the SDC's 62 ps
