Lesser-DIR interface specification
==================================

Lesser-DIR is one slice of the coherence directory of a 16-core chiplet. It
tracks which cores hold each of its lines in their private L2 caches, answers
every coherence request with a grant and the snoops that the grant needs, and
sends back-invalidation snoops for the lines that it has to evict. The slice
sits between a mesh stop on its west edge, which delivers requests, and the
home agent on its east edge, which takes the responses. There is one clock,
``clk``, at 1.0 GHz.

This document gives everything that is seen at the ports and through the
configuration registers. The floorplan, the pipeline inside the slice and the
partition interface are in the implementation plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 10 18 6 8 58

   * - Edge
     - Port
     - Dir
     - Width
     - Function
   * - west
     - ``req_valid``
     - in
     - 1
     - Request flit valid. The mesh stop may assert it only while it holds
       a request credit.
   * - west
     - ``req_flit``
     - in
     - 56
     - Request flit, see `Request flit`_.
   * - west
     - ``req_credit``
     - out
     - 1
     - One-cycle pulse that returns one request credit to the mesh stop.
   * - east
     - ``rsp_valid``
     - out
     - 1
     - Response flit valid. Asserted only while the slice holds a response
       credit.
   * - east
     - ``rsp_flit``
     - out
     - 72
     - Response flit, see `Response flit`_.
   * - east
     - ``rsp_credit``
     - in
     - 1
     - One-cycle pulse from the home agent that returns one response credit.
   * - south
     - ``clk``
     - in
     - 1
     - Clock, 1.0 GHz in functional and BIST operation, 100 MHz in scan
       shift.
   * - south
     - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk`` at the port.
   * - south
     - ``scan_en``
     - in
     - 1
     - Scan shift enable. Low in functional operation.
   * - south
     - ``scan_in``
     - in
     - 36
     - Scan chain inputs, one bit a chain.
   * - south
     - ``scan_out``
     - out
     - 36
     - Scan chain outputs, one bit a chain.

All inputs are sampled and all outputs are driven by registers at the rising
edge of ``clk``, except ``rst_n``, which passes a synchronizer. A port value
in "cycle n" is the value sampled at the rising edge that ends cycle n.

Request flit
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [55:52]
     - ``opcode``
     - See `Opcodes`_
   * - [51:17]
     - ``addr``
     - 35-bit line address
   * - [16:13]
     - ``core``
     - Requesting core, 0 to 15
   * - [12:0]
     - ``tag``
     - Transaction tag, returned unchanged in the response

Opcodes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Meaning
   * - 0x1
     - ``RD``
     - The core reads the line and wants a copy.
   * - 0x2
     - ``RDX``
     - The core wants the only copy, for writing.
   * - 0x3
     - ``EVICT``
     - The core has dropped the line from its L2.
   * - 0xF
     - ``CFG``
     - Configuration read or write, see `Configuration registers`_.
   * - other
     - unknown
     - Rejected with reason 1. Nothing changes.

Response flit
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [71:59]
     - ``tag``
     - The request's tag
   * - [58]
     - ``victim``
     - 1 when ``vaddr`` holds a victim line that must be back-invalidated
   * - [57:55]
     - ``action``
     - Result code, see `Result codes`_
   * - [54:51]
     - ``rcore``
     - A single core, used as the result code says
   * - [50:35]
     - ``snoop``
     - A set of cores, bit i for core i, used as the result code says
   * - [34:0]
     - ``vaddr``
     - Victim line address, or configuration data in [31:0]; zero when unused

The architecture names [58:51] together the result field. Every request,
configuration packets and rejected requests included, gets exactly one
response, carrying its tag.

Address fields
--------------

Sixteen slices share the chiplet's lines by ordinary line interleaving:
address bits [3:0] select the slice and are the same for every line that one
slice receives. The slice therefore takes its bank and set indices from the
bits above them and keeps bits [3:0] in the tags, so that every victim address
is rebuilt exactly.

.. list-table::
   :header-rows: 1

   * - Bits of ``addr``
     - Use
   * - [3:0]
     - slice select (constant in one slice, kept in both tags)
   * - [5:4]
     - bank
   * - [13:6]
     - private set (256 sets)
   * - [11:6]
     - shared set (64 sets)
   * - {[34:14], [3:0]}
     - private tag, 25 bits
   * - {[34:12], [3:0]}
     - shared tag, 27 bits

Two requests are in the same set when they have the same bank and the same
shared set index. Two requests in the same private set are always in the same
set by this rule.

Directory state
---------------

Each line is in one of three states in its bank: not tracked, private (held
by one core, the owner) or shared (held by two or more cores, the sharers).
The two tiers are exclusive, so a line is never in both.

.. list-table::
   :header-rows: 1

   * - Tier
     - Ways
     - Sets
     - Way format, MSB first
   * - private
     - 8 (ways 0 to 3 in macro P0, 4 to 7 in macro P1)
     - 256
     - tag 25, valid 1, nru 1, owner 4, parity 1 (32 bits)
   * - shared
     - 4 (macro S)
     - 64
     - 18 zero bits, tag 27, valid 1, nru 1, sharers 16, parity 1 (64 bits)

Way w of a row occupies bits [32w+31:32w] of a private macro row (w counted
within the macro) and bits [64w+63:64w] of a shared macro row. Parity is even:
the XOR of all bits of a way, parity included, is 0, so a row of zeros is
consistent. An invalid way is all zeros.

Way choice and NRU
~~~~~~~~~~~~~~~~~~

A request "touches" a way when it allocates it, hits it, or adds a sharer or a
new owner to it. Touching way w of a set sets its nru bit. If every other
valid way of that set then has nru set, the nru bits of all other ways of the
set are cleared.

An allocation in a tier takes the lowest-numbered invalid way of the set. If
every way is valid, it takes the lowest-numbered way whose nru bit is clear,
or way 0 if there is none, and the line in that way becomes the victim. A
way that a request frees is written as zeros.

Request actions
---------------

The table gives the outcome of every coherence request by core c for line L.
"Victim" means that the allocation in that row may evict a line, as
described above. With no victim the victim bit and ``vaddr`` are zero.

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 16 26

   * - Opcode
     - State of L
     - New state
     - Action
     - Fields
   * - RD
     - not tracked
     - private, owner c (allocated, victim)
     - GRANT_E
     - ``rcore`` = victim's owner
   * - RD
     - private, owner c
     - unchanged, way touched
     - GRANT_E
     -
   * - RD
     - private, owner o, o not c
     - shared, sharers {o, c} (private way freed, shared way allocated,
       victim)
     - GRANT_S_PROMOTE
     - ``rcore`` = o (downgrade L), ``snoop`` = victim's sharers
   * - RD
     - shared, sharers S
     - shared, sharers S + {c}, way touched
     - GRANT_S
     -
   * - RDX
     - not tracked
     - private, owner c (allocated, victim)
     - GRANT_E
     - ``rcore`` = victim's owner
   * - RDX
     - private, owner c
     - unchanged, way touched
     - GRANT_E
     -
   * - RDX
     - private, owner o, o not c
     - private, owner c, way touched
     - GRANT_E_TRANSFER
     - ``rcore`` = o (invalidate L)
   * - RDX
     - shared, sharers S
     - private, owner c (shared way freed, private way allocated, victim)
     - GRANT_E_DEMOTE
     - ``snoop`` = S - {c} (invalidate L), ``rcore`` = victim's owner
   * - EVICT
     - private, owner c
     - not tracked (way freed)
     - EVICT_ACK
     -
   * - EVICT
     - shared, sharers {c, d}
     - private, owner d (shared way freed, private way allocated, victim)
     - EVICT_ACK
     - ``rcore`` = victim's owner
   * - EVICT
     - shared, sharers S with c, three or more
     - shared, sharers S - {c}, way not touched
     - EVICT_ACK
     -
   * - EVICT
     - any other
     - unchanged
     - EVICT_ACK
     -

Result codes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``action``
     - Name
     - ``rcore``
     - ``snoop``
     - Victim's holders
   * - 0
     - CFG
     - register index
     - 0
     - no victim; ``vaddr[31:0]`` holds the register value
   * - 1
     - GRANT_E
     - victim's owner, else 0
     - 0
     - ``rcore``
   * - 2
     - GRANT_E_TRANSFER
     - previous owner, to invalidate L
     - 0
     - no victim
   * - 3
     - GRANT_E_DEMOTE
     - victim's owner, else 0
     - other sharers, to invalidate L
     - ``rcore``
   * - 4
     - GRANT_S
     - 0
     - 0
     - no victim
   * - 5
     - GRANT_S_PROMOTE
     - previous owner, to downgrade L
     - victim's sharers, else 0
     - ``snoop``
   * - 6
     - EVICT_ACK
     - victim's owner, else 0
     - 0
     - ``rcore``
   * - 7
     - REJECT
     - reason: 0 busy, 1 unknown opcode, 2 parity error
     - 0
     - no victim

In every case a response names at most one set of cores and one single core,
and at most one victim. The snoops that concern L itself go to the address of
the request, which the home agent finds by the tag.

A request whose set holds a way with a parity error, in either tier and valid
or not, is rejected with reason 2 and changes nothing. The set stays in error
until the next reset or BIST run, which both write every row with zeros.

Ordering
--------

Requests to the same set are carried out in the order in which they entered
on ``req_flit``, and each sees the directory state that all earlier requests
to its set left. Requests to different sets, in the same bank or not, never
affect each other, so their order is free. Responses can leave in any order;
within one bank, the responses of one set leave in request order. Busy and
unknown-opcode rejects, which no bank handles, are not ordered with them.
Tags must be unique among all requests outstanding at the slice.

A configuration write takes effect for every request that entered after it,
and for none that entered before it. Configuration packets leave the request
buffer in order with the coherence requests, so a BIST start always comes
after every request that entered before it. Their replies go ahead of the
banks' responses and can overtake them (see `Throughput and latency`_).

The neighbours must keep two rules for the directory to stay exact. The home
agent completes the snoops of a response before it passes that response's
grant to the requester, and it delivers a core's grant for a line before any
later snoop for the same line. A core writes a modified line back before it
sends ``EVICT``, or answers snoops for it from its write-back buffer until
``EVICT_ACK`` arrives, and it sends no new request for a line while its
``EVICT`` for that line is outstanding. A snoop that reaches a core whose
``EVICT`` for the line is in flight is acknowledged and ignored.

Credits
-------

Both channels use credits. A credit is returned by a one-cycle pulse, and a
pulse returns exactly one credit.

.. list-table::
   :header-rows: 1

   * - Channel
     - Sender
     - Receiver buffer
     - Sender's count after reset
     - Returns
   * - request (west)
     - mesh stop
     - 8 flits in the slice
     - 0, then 8 pulses from the slice once the reset sweep has ended
     - one pulse for each flit that leaves the request buffer
   * - response (east)
     - slice
     - 16 flits in the home agent
     - 16, without pulses
     - one pulse for each flit that the home agent frees

A ``req_credit`` pulse in cycle n lets the mesh stop send a flit in cycle n+1.
A flit sent without a credit that finds the request buffer full is dropped:
it gets no response and changes nothing.
A ``rsp_credit`` pulse in cycle n can be used by a response leaving in cycle
n+2. The slice sends at most one response a cycle and accepts at most one
request a cycle. Credit pulses may arrive in every cycle.

Credit state is only consistent when both ends start together. A reset of the
slice must also reset the request credit count of the mesh stop (to 0) and
the response buffer and credit state of the home agent. From the fourth
cycle after ``rst_n`` falls, ``req_valid`` and ``rsp_credit`` are ignored
through cycle r+2, when ``rst_n`` is first sampled high in cycle r, and
``req_credit`` and ``rsp_valid`` are low until the first ``req_credit`` pulse
after the reset sweep. In the three cycles before, responses and credit
pulses can still leave. They belong to the traffic that the reset discards.

Throughput and latency
----------------------

The slice accepts one request a cycle when the requests are spread over the
banks, also when half of them promote or demote lines. One bank alone takes
one request every two cycles, because its macros are read and then written
for every request.

A coherence request that enters in cycle 0 leaves its response in cycle 9, for
every bank, when the slice holds a response credit and no other request is in
the way. The limit is 11 cycles.

A configuration request that enters in cycle 0 into an empty request buffer
leaves its reply in cycle 4 if the slice holds a response credit.
Configuration replies and the slice's own rejects (busy and unknown opcode)
leave in entry order, and a configuration packet leaves the request buffer in
order. A configuration reply goes ahead of every waiting response from the
banks. A reject goes ahead of them too, except right after a reject has left
while a bank response waited. The next reject then waits until a bank
response has left, so the two take turns, while a configuration reply still
goes first. With the response credits used up and none of these ahead of
it, a reply leaves in cycle n+2 when the next ``rsp_credit`` pulse comes in
cycle n.

Configuration registers
-----------------------

A configuration packet is a request with opcode ``CFG``. Its ``core`` field
holds the register index and ``addr[34]`` is 1 for a write and 0 for a read.
A write takes its data from ``addr[31:0]``. The reply has action CFG,
``rcore`` set to the index and ``vaddr[31:0]`` set to the register's value
after the write.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Index
     - Name
     - Access
     - Content
   * - 0
     - ``ID``
     - read
     - 0x4C44_0102
   * - 1
     - ``BIST_CTRL``
     - write
     - bit 0: writing 1 starts memory BIST. Reads 0.
   * - 2
     - ``BIST_STATUS``
     - read
     - bit 0 running, bit 1 done, bit 2 pass (done and no macro failed)
   * - 3
     - ``BIST_FAIL``
     - read
     - bits [11:0]: bit 3b+m is set when macro m of bank b failed
       (m = 0 for P0, 1 for P1, 2 for S)
   * - 4
     - ``BIST_CYCLES``
     - read
     - bits [15:0]: cycles to done, modulo 65,536, counted from the cycle
       before the one in which the starting write leaves the request buffer,
       which is the cycle in which it enters when it finds the buffer empty
       and no reply waiting. During a run it reads the count so far.
   * - 5
     - ``PARITY_INJECT``
     - read, write
     - bits [3:0]: while bit b is 1, every request steered to bank b writes
       its rows with the parity bit of every way inverted
   * - 6
     - ``PARITY_STATUS``
     - read, write
     - bits [3:0]: bank b has rejected a request for a parity error; bits
       [15:8]: number of such rejections, held at 255. A write of any value
       clears the register. A rejection is counted in the cycle in which its
       bank finds the error, so a request that entered before a clear can be
       counted after it, and the reply of a clear counts a rejection found in
       its own cycle.
   * - 7
     - ``SCRATCH``
     - read, write
     - 32 bits, no function
   * - 8
     - ``BIST_DIAG``
     - read
     - the first failing compare of the last BIST run (see `BIST failure
       record`_)
   * - 9 to 15
     - reserved
     - read
     - 0; writes are ignored

A read, and the reply of a write, carry the register's value in the cycle in
which the reply is formed, which can be after requests that entered later
have taken effect. Writes to read-only registers are ignored. Bits that the
table does not name read 0 and ignore writes. All registers are 0 after
reset, except ``ID``. Release 1.1 of the slice reads ``ID`` as 0x4C44_0100
and has no ``BIST_DIAG``, so index 8 reads 0 there.

Memory BIST
-----------

BIST is started by a write of 1 to ``BIST_CTRL`` and runs these phases:

1. Drain. A coherence request is rejected as busy when it leaves the
   request buffer after the starting write and before done. One that enters
   shortly before done can be served. The slice waits until every request
   that entered before the write has finished with its macros.
2. March. March C- runs on all twelve macros at once, for each of four data
   backgrounds: solid, checkerboard, column stripe and row stripe. The
   64-word macros take part only at addresses 0 to 63. A failing compare sets
   that macro's bit in ``BIST_FAIL``.
3. Sweep. Every row of every macro is written with zeros, which leaves every
   line untracked.
4. Done. ``BIST_STATUS`` shows done and pass, ``BIST_CYCLES`` holds the count,
   and requests are served again.

March C- is (w0) up(r0, w1) up(r1, w0) down(r0, w1) down(r1, w0) (r0), ten
operations a word, so the 256-word macros set the time at 4 x 10 x 256 =
10,240 cycles, and the sweep adds 256. Counted from the cycle in which the
starting write enters, on an idle slice the drain and set-up take at most 16
cycles, the march exactly 10,240 and the sweep exactly 256, so the sweep
always covers cycles 10,256 to 10,496, and done follows within 8 cycles of
the sweep's end. BIST therefore ends within 10,520 cycles; the limit is
12,000. Configuration
packets are served during BIST, so the status can be polled. A starting write
while BIST runs is ignored. ``BIST_STATUS``, ``BIST_FAIL`` and ``BIST_DIAG``
keep their values until the next start.

The march elements are numbered 0 to 5 in the order given above, so element
0 is the first (w0) and element 5 the final (r0). Elements 1 and 2 run with
ascending rows, 3 and 4 with descending rows, and 0 and 5 ascending. Each
element runs once for each background, backgrounds 0 to 3 in the order
solid, checkerboard, column stripe, row stripe. A compare is one read of one
row in all twelve macros at once, and it fails in a macro when any bit that
the macro returns differs from the pattern written there.

BIST failure record
~~~~~~~~~~~~~~~~~~~

``BIST_DIAG`` tells where the first failing compare of a run took place, so
that a failing part can be diagnosed. The first failing compare is the
earliest read of the march, in march order, that failed in at least one
macro.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Content
   * - 31
     - valid: a compare has failed since the last accepted start
   * - [19:16]
     - the failing macro's number 3b+m, as in ``BIST_FAIL``; when several
       macros fail in the same compare, the lowest of their numbers
   * - [13:12]
     - the background of the failing read (0 solid, 1 checkerboard, 2
       column stripe, 3 row stripe)
   * - [10:8]
     - the march element of the failing read, 1 to 5 (element 0 only
       writes)
   * - [7:0]
     - the row of the failing read (0 to 255, and 0 to 63 for macro S)

Every other bit reads 0, and so does the whole register while valid is 0.
The register is cleared by reset and by a starting write that starts a run.
A starting write that is ignored, because BIST is already running, leaves
the record as it is. Later failing compares of the same run, in the same
macro or in others, leave the record as it is, while ``BIST_FAIL`` collects
all failing macros. When a run ends with valid 0, ``BIST_FAIL`` is 0, and
when it ends with valid 1, ``BIST_FAIL`` has the recorded macro's bit set.

A compare's result reaches the record a few cycles after its read, which
for the last read of the march (background 3, element 5, row 255) is during
the sweep. During a run the register therefore reads 0 until the first
failing compare has been recorded and its final value from then on. At
done the record is final. For example, a cell of bank 1, P1 (macro 4) that
reads 1 at row 37 when 0 was written fails first in background 0, element 1
at row 37, and the register then reads 0x8004_0125.

Reset
-----

``rst_n`` is the only reset. It passes a two-flop synchronizer and a register
stage in the spine, and one more register stage in each bank, so the banks
leave reset one cycle after the spine and four cycles after ``rst_n`` rises.
The minimum reset is ``rst_n`` low for 4 cycles of ``clk``, which asserts the
reset of every stage for at least one cycle while the clock runs. Every
register with a reset is cleared by it, and every clock gate is held open
while it is asserted.

A reset can come at any time, also in mid-traffic. Every request and response
inside the slice is then lost, and the neighbours are reset with the slice
(see `Credits`_). After reset the slice writes zeros into every row of every
macro (the reset sweep, 256 cycles) and then returns its 8 request credits,
one pulse a cycle. The first pulse comes in cycle r+264 when ``rst_n`` is
first sampled high in cycle r. The first request may enter in the cycle after
the first credit pulse. The configuration registers hold their reset values,
and every line is untracked.

Macro access
------------

A macro is enabled (chip enable asserted) only in a cycle in which it is read
or written for one of the events in the table. In every other cycle its chip
enable is low, including the cycles between the read and the write of one
request. The power and IR drop figures assume this.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Event
     - P0 and P1 of bank b
     - S of bank b
   * - Reset sweep
     - one write of zeros into each of the 256 rows
     - one write of zeros into each of the 64 rows
   * - Coherence request steered to bank b
     - one read of row ``addr[13:6]``, then one write of the same row,
       which is left out when the request is rejected for a parity error
     - the same at row ``addr[11:6]``
   * - BIST run
     - five reads and five writes of every row for each of the four
       backgrounds, then one write of zeros into every row
     - the same over rows 0 to 63

Configuration packets, unknown opcodes and requests rejected as busy never
reach a bank, so they enable no macro. The last write of the reset sweep takes
place in the cycle of the first request credit pulse.

The reset stage of a bank is asserted four cycles after ``rst_n`` falls and
released four cycles after it rises. A request that is still inside the slice
when ``rst_n`` falls may read or write its rows up to the first cycle in which
the stage is asserted. After that no macro is enabled until the reset sweep.

Apart from reset, a register behind a clock gate loads only the data that it
passes on. The read-data register of a macro loads only in the cycle after the
macro is read, the response payload register of a bank only for a response
that the bank sends, and the east output register only for a flit that leaves
the slice. ``rsp_flit`` therefore keeps its value while ``rsp_valid`` is low,
except that a reset clears it to zero.

Scan
----

``scan_en`` high shifts every scan chain by one bit a clock. Outside shift,
``scan_out`` shows the last flop of each chain, which can be a data register
without reset, so its value is undefined there and may be unknown after
reset. The slice has 36
chains, each inside one bank or inside the spine. During shift every macro's
chip enable is held off, so scan cannot disturb the directory contents. The
test controller changes ``scan_en`` on the falling edge of the 100 MHz shift
clock, half a period away from every capture edge. Scan chains invert, so a
pattern is compared with the bit polarity that the chain's cell count gives.
