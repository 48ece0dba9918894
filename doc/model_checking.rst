Lesser-DIR model checking
=========================

We check the coherence protocol and the bank pipeline with two small Murphi
models before the bank RTL is trusted. The protocol model follows the
messages between the cores, the directory and the home agent. The pipeline
model follows one bank clock by clock, with its in-flight table, issue rule,
credits and sweeps. Both run with rumur through ``make model``, which builds
them in ``build/model/`` and fails on any violated property, deadlock, error
or a run over five minutes.

Protocol model
--------------

The protocol model (``model/murphi/dir_protocol.m``) holds three cores and
two lines of one set. The private tier of that set has one way and the
shared tier one way, so both tiers produce victims: a second line allocated
in a tier evicts the first. Cores and lines are scalarsets, so the checker
folds symmetric states together.

A core sends RD from I, RDX from I or S, and EVICT from S or E, and it may
store to a line that it holds in E. Requests travel as messages and reach
the directory in any order. The directory serves one request at a time with
the row of the actions table in the interface specification (section
Request actions), including the freed way and the victim of each row. The
home agent then delivers the snoops of that response (downgrade or
invalidation of the requested line and back-invalidation of the victim) to
the named cores, which change their state at once, and queues the grant to
the requester. The requester changes its state when it takes the grant.

Each line carries a one-bit value. A store flips it, memory takes the
value of a modified copy when it is snooped or evicted, and every grant
carries the memory value. A message that a state does not expect stops the
run. The checked properties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - one exclusive holder
     - a core in E is the only core holding the line
   * - every copy is tracked
     - a core in S or E is the owner or a sharer in the directory
   * - copies hold the latest data
     - every copy holds the value of the last store
   * - memory is current
     - without a copy in E, memory holds the value of the last store
   * - shared lines have two sharers
     - a line in the shared tier has at least two sharers
   * - one response per request
     - a response must find its request outstanding and be of the right
       kind (a GRANT for RD and RDX, EVICT_ACK for EVICT)
   * - every request is answered
     - from every state, a state with no request outstanding can be
       reached (rumur liveness)

The model needs these assumptions about the cores and the home agent. The
specification must state them for the neighbours of the slice.

1. A core keeps at most one request outstanding for a line. In particular it
   does not ask for a line again before the EVICT_ACK of its last EVICT.
2. A core drops a line only by sending EVICT. A shared copy is never dropped
   silently.
3. A core writes a modified line back before it sends the EVICT, or it
   answers snoops from its write-back buffer until the EVICT_ACK.
4. An EVICT can race with snoops. A snoop for a line whose EVICT is still on
   its way is answered without data and changes nothing. A snoop to a core
   that neither holds the line nor has an EVICT on its way is an error.
5. A downgrade of a copy in S changes nothing. An invalidation while an RDX
   from S is outstanding drops the copy, and the later grant brings the data.
6. The home agent completes the snoops of a response before it passes the
   grant on, and it delivers a core's grant for a line before any snoop for
   that line that a later response sends to the same core.

Pipeline model
--------------

The pipeline model (``model/murphi/bank_pipeline.m``) fires one rule for
every clock edge. The inputs of an edge are chosen freely: the spine may
steer a coherence request to one of two sets, a configuration packet or a
BIST start, and the home agent may free one flit of its buffer. The model
contains every register that takes part in a credit loop or in the issue
rule.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Item
     - Model
     - Plan
   * - in-flight table entries
     - 4
     - 8
   * - lane credits
     - 3
     - 6
   * - response credits
     - 3
     - 16
   * - sets
     - 2
     - 64 shared sets
   * - sweep rows
     - 2
     - 256
   * - read to write
     - 3 edges
     - 3 edges

A request steered at edge t sits in the bank input register and is compared
with every live entry of the table during the following cycle, where an
entry whose write lands at the end of that cycle counts as landed. If it
matches, it is parked behind the youngest matching entry. Otherwise it reads
at edge t+1 when the read slot is free, a lane credit is held and no waiting
eligible entry is older, and it waits in the table when it cannot. A read at
edge c is not allowed when a read issued at c-3, and its write lands at c+3,
where the entry is freed and returns its request credit. The response is
loaded into the response register at the pins at c+3 and into the lane FIFO
at c+4. When it holds a response credit, the arbiter sends a waiting
configuration reply ahead of the lane. A waiting busy reject and a non-empty
lane take turns, and each lane flit sent returns a lane credit to the bank
one edge later.

After reset the bank sweeps its rows before the spine sends the first
request. A BIST start moves the spine into the drain. Coherence requests
that arrive from then on are answered busy by the spine and never reach the
bank. The collars switch to BIST once the spine holds every request credit
of the bank, then the march (one edge in the model) and the sweep run, and
normal operation resumes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Rule
   * - same-set order
     - a read issues only when no older same-set entry is live, so it comes
       after the previous same-set write and in arrival order
   * - write slot
     - a read never issues at an edge at which a write lands, and every
       write lands exactly three edges after its read
   * - no lost response
     - the lane FIFO never overflows, and at most one write lands a cycle
   * - request credits
     - spine credits, live entries, the bank input register and credit
       pulses add up to the table size
   * - lane credits
     - bank credits, issued entries, the response register, the lane FIFO
       and credit pulses add up to the lane credits
   * - response credits
     - slice credits, credit pulses and home agent buffer add up to the
       response credits
   * - collars
     - no live entry and no entering request while the collars select
       BIST, and no functional read or write then
   * - parking
     - a parked entry waits on an older entry of its own set
   * - reject turns
     - a busy reject never leaves twice while the lane holds a flit and
       sends none in between
   * - every accepted request responds
     - from every state, an idle bank in normal operation can be reached
       when the home agent frees its buffer (rumur liveness)

Results
-------

Both models pass at the sizes above, with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - dir_protocol
     - 270,345
     - 1,697,419
     - 23 s
     - no error
   * - bank_pipeline
     - 44,112
     - 378,519
     - 3 s
     - no error

The pipeline model at the plan's sizes (8 entries, 6 lane credits, 4
response credits) explores about 830,000 states in 33 s without breaking a
safety property, but its liveness proof does not finish within five
minutes, so ``make model`` runs the smaller size. The protocol model with
three lines, two private ways and one shared way was stopped at five minutes
with 6.4 million states explored and the queue still growing.

The checks were seen to fail on models with a seeded fault. These were a
read slot that ignores the write three edges back (read meets a write slot),
reads without lane credits (lane FIFO overflow), a parked entry released
when its predecessor reads instead of when it writes (read passes an older
same-set request), a drain that ends with one request credit still out
(collars switch with a request unfinished), an arbiter that always sends a
waiting reply first (a lane waits behind two rejects), an RDX on a shared
line without invalidations (copy not tracked), and the cases below.

Findings
--------

**A request that parks behind a write landing in the same cycle.** Request
A reads at edge c. Request B to the same set enters the bank input register
at edge c+2, so it is compared during the cycle that ends with A's write at
edge c+3. B matches A, and its table entry is written with the parked bit at
the same edge at which A's write frees A's entry. If the wake-up logic only
clears parked bits that are already in the table, B never sees A's landing.
It then waits forever (found with three entries), or, once its pointer
names a reused entry, it is woken by an unrelated write and reads ahead of
an older same-set request (found with four entries). The model therefore
leaves the landing entry out of the compare, which is safe because the issue
rule keeps B's read off edge c+3 anyway. Waking the
entry that is written at the landing edge was also checked and passes too. On an idle slice this happens for two requests to one
set of one bank that enter the west port three cycles apart. The second
response must then leave in cycle 13.

**Grant overtaken by a back-invalidation.** With the home agent free to
deliver snoops ahead of older grants, the checker finds this trace. Core 2
sends RD for line 0 and core 1 sends RD for line 1. The directory grants
line 0 to core 2 as owner. Core 1's request then allocates the only private
way and evicts line 0, whose back-invalidation reaches core 2 before its
grant, while core 2 holds nothing and has no EVICT on its way. Assumption 6
rules this out. On the slice side it needs the two responses of one set to
leave in request order, which the bench checks with a full private set.

**Data sent with the EVICT.** If a modified line is written back only when
its EVICT reaches the directory, the checker finds a stale read. Core 1
takes line 1 exclusively, stores to it and evicts it. Core 0's RDX enters
before that EVICT and gets GRANT_E_TRANSFER with ``rcore`` = 1, and core 0
takes the line with the old memory value. Assumption 3 rules this out. The
slice side is a bench case: after that race the late EVICT of core 1 gets
EVICT_ACK and leaves core 0 as the owner.

Decisions
---------

The protocol model serves a request and delivers its snoops in one step.
This loses no behaviour, because responses of one set leave in request order
and no core action depends on the directory's internal step. The
interleavings inside the bank are the subject of the pipeline model.

The victim is chosen freely among the ways of the full tier, which covers
the NRU choice of the specification and every other one. Way positions,
tags, parity and configuration are left out of the protocol model. A parity
or busy reject changes nothing, so it adds no state.

The drain waits until the spine holds every request credit of the bank.
An entry returns its credit only after its write has landed, so this also
covers a request that is still on the bus to the bank. The model assumes
that a BIST start is steered after every coherence request that entered
before it. Because configuration packets do not wait for coherence requests,
the spine must either keep a BIST start behind them in the request buffer or
count the buffer in the drain.

A flit that finds the spine reply register full waits in the request
buffer, so busy and configuration replies are never overwritten.

The pipeline model leaves out the request buffer, the mesh stop credits,
the other three banks and the round-robin arbiter, the latency, and a reset
in mid-traffic. A reset clears every register of the model and returns it
to its start state, and it would also satisfy the liveness property
trivially, so the model starts from reset only. Wire delays between bank
and spine are one register each way. The longer credit loops of the RTL
change the throughput but not the properties.
