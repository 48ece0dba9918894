Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and saw only the requirements and the plan. Each finding below was shown
with a concrete failing case. The first five rows come from that review; rows
R6 to R10 come from a second review of the same plan, taken on after the
first and settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One arbiter register per bank lane. Bank 0 alone gives a response
       every two cycles, but the credit of a single register takes three or
       four cycles to come back, so the bank slows to one response in three
       or four and the slice drops below one request a cycle.
     - high
     - Lane FIFOs with credits (four in the first plan, six after R6).
     - bench runs ``one_bank`` (500 per kcycle), ``two_banks`` and
       ``workload`` (1000 per kcycle)
   * - R2
     - A configuration reply could only leave in a cycle that no bank wins.
       With the home agent returning one credit in two cycles and the mesh
       stop sending without pause, every lane always holds a response, so a
       BIST status read is never answered.
     - high
     - A configuration reply goes ahead of the lanes in the next cycle with
       a response credit. Busy and unknown-opcode rejects take turns with
       the lanes (E6).
     - bench run ``cfg_lanes_full`` (reply two cycles after the next credit)
   * - R3
     - Traffic resumed after the BIST done flag but before the post-march
       sweep reached its set. The sweep then zeroes a freshly allocated
       line, and a later exclusive request is granted with no snoop, so two
       cores own the line.
     - high
     - Coherence requests are rejected as busy from the BIST start until
       the sweep has ended, and done rises only after the sweep.
     - bench run ``bist`` (requests during the sweep and right after done),
       ``bist_cycles`` goal
   * - R4
     - With a free-running read and write phase, a request that reaches its
       bank on a write slot waits a cycle, so the uncontended worst case is
       10 cycles and a repeater stage each way would reach 12.
     - medium
     - A read may issue in any cycle except three cycles after another read,
       and the write always follows three cycles after its read. Latency is
       9 cycles for every bank.
     - bench run ``latency`` (largest over all banks and arrival cycles),
       bank pipeline model
   * - R5
     - Valid bits with a synchronous reset behind a clock gate enabled by
       allocation keep their power-up values, because the gate stays closed
       during reset. A phantom live entry parks the first request to its set
       forever and the slice stops.
     - medium
     - Every gate that clocks a register with a synchronous reset is held
       open while reset is asserted.
     - an RTL assertion at each such gate; bench run ``reset`` from random
       start states on RTL and on both netlists
   * - R6
     - The home agent withholds credits while bank 0 takes eight requests
       to different sets. Reads issued without regard to the lane, so four
       responses fill the lane, two more wait in the bank's registers, and
       the seventh overwrites one of them. The directory changed, but a
       requester never gets its response.
     - high
     - A read issues only with a lane credit, taken at issue and returned
       when the response leaves east. Each lane has six entries and six
       credits, which cover the seven-cycle credit loop and the arbitration
       wait at one response every two cycles.
     - bench run ``credits_withheld``; bank pipeline model (no response lost)
   * - R7
     - The home agent granted its response credits by pulses from its first
       cycle after reset, while the slice's counter was still in reset for
       three more cycles, so three credits were lost. In the other
       direction, a slice reset alone in mid-traffic let the slice return
       eight more credits to a mesh stop that still held five.
     - high
     - The slice starts with 16 response credits and the home agent returns
       pulses only for freed entries. A slice reset resets the credit state
       of both neighbours, and the slice returns its 8 request credits by
       pulses after the reset sweep.
     - bench run ``reset`` (mid-traffic, minimum length, first request in
       the first allowed cycle, 16 responses before any pulse)
   * - R8
     - The plan took the bank from address bits [1:0] and the private set
       from [9:2], but with ordinary line interleaving bits [3:0] select the
       slice and are constant in it. Every request went to one bank at half
       the rate, and only a quarter of that bank's private sets were used.
     - high
     - Bits [3:0] select the slice and are kept in the tags, the bank is
       [5:4], the private set [13:6] and the shared set [11:6].
     - every bench run holds the slice bits fixed; ``workload`` at 1000 per
       kcycle
   * - R9
     - A read miss steered one cycle before the BIST start write, with
       same-set requests parked behind it. Nothing made the march wait, so
       the miss's write could be dropped while the response reported an
       allocation, and the parked requests read march patterns as directory
       rows. A request steered just after the start write could also reach
       its bank before the BIST select did.
     - high
     - Every coherence request steered after the start write is rejected as
       busy by the steering stage itself, and the collars switch only after
       every bank has returned all its request credits.
     - bench run ``bist`` (the miss, its parked requests and a request in
       the cycle after the start write); bank pipeline model
   * - R10
     - Functional mode holds ``scan_en`` at 0 and shift mode held it at 1,
       so no mode timed ``scan_en`` into the scan flops, clock gates and
       macro chip enables. A late ``scan_en`` at the last shift edge would
       capture a wrong pattern with a clean sign-off.
     - medium
     - Shift mode leaves ``scan_en`` free and times it as an input launched
       on the falling edge of the 10 ns clock, which the interface states.
     - shift-mode timing at sign-off (setup and hold from ``scan_en``)

Release 1.2 change
------------------

The BIST failure record (``BIST_DIAG``) was reviewed against the interface
specification and the spine RTL in the same way, by a reader who had no
part in it. Rows D1 to D5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A stuck cell present from the start always fails first in
       background 0, element 1 (stuck at 1) or 2 (stuck at 0), ascending.
       A record with its background bits tied to 0, or with a wrong row in
       descending elements, passes every such test. Rows above 63 do not
       exist in the 64-word macro.
     - high
     - The macro models take an activation point for a stuck cell (the
       macro's read count from which it is stuck), and the bench arms cells
       per BIST run.
     - bench run ``bist`` of the ECO configuration: every background, every
       element with a read, ascending and descending, the last read, stuck
       at 0 and 1, rows 0, 64, 200, 255 and rows 0, 63 of S; a copy with
       the background field tied to 0 fails it
   * - D2
     - A failure at background 3, element 5, row 255 reaches the spine
       about five cycles later, when the controller is in the sweep with the
       background wrapped and the address reused. Capturing the controller's
       current position records the wrong place.
     - high
     - The position of each read travels along a six-stage trail to the
       registered fail flags (``doc/plan.rst``, Release 1.2).
     - bench run ``bist`` (the last read, recorded during the sweep);
       copies with the flags one or two cycles late fail it
   * - D3
     - A stuck cell in bank 0, P0 fails in element 1. A second write of 1
       to ``BIST_CTRL`` at cycle 3,000 is ignored by the controller but
       clears the record, and the sticky flag gives no new edge, so at done
       ``BIST_DIAG`` is 0 while ``BIST_FAIL`` shows the macro.
     - medium
     - The record is cleared only in the controller's clear state, which
       only an accepted start reaches, and hidden from the drain on; only a
       flag seen with a trailing read and no record yet is taken.
     - bench run ``bist``: starts during the drain, the march and the
       sweep, a second run that clears the record, a reset; ``make
       bist-netlist BIST_DIAG=1`` (two runs each, the second clears)
   * - D4
     - The arbiter's assertion is qualified by the spine reset register,
       which, like both synchronizer stages, has no reset. Under one
       power-up state it starts at 1 and the assertion fires at 1 ns.
     - medium
     - The bench turns the design's assertions on only once its own reset
       has been low for three edges.
     - ``make bench-seeds`` (16 seeds, 102 among them, in CI); without the
       qualification 36 of 192 runs fail
   * - D5
     - An extra load of a macro's read-data register reloads the value that
       the macro still drives, so a check of the register's value passes
       with the mutant in.
     - medium
     - A monitor bound into every clock gate cell counts the loads of the
       read-data and response payload registers against the model, in the
       load bench (RTL only; the gate-level run of the same bench builds
       without it).
     - the load bench (``[[extra_bench]]``) at both levels and in the ECO
       configuration; the three survivors of run 23 are caught

Release 1.3 plan
----------------

The respin plan (the implementation plan, Release 1.3) was read by one
reviewer with the requirements, the plan and the project's flow, checks and
run records. The plan took each fix before its first run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - If the stitch moved after the tree, the placed database that CI
       checks has no chains; if the tree step stitched again, CI checks
       chains that the layout throws away. On the final layout only chain
       length and parity were checked, so a chain stitched B, A, C but
       described A, B, C passes and is handed off with A's bit loading
       into B.
     - high
     - The location stitch stays at global placement for membership,
       lengths and ends. After the tree the flops are reordered inside each
       chain and the description is written again in the same step. The
       target check traces each chain from the netlist and compares it flop
       by flop with the description.
     - target check on the placed and final databases of both levels in
       ``make signoff``; ``check-targets-bank-chain-damaged`` (two flops
       swapped) must fail, in CI
   * - E2
     - Spare scan flops with a keep attribute stop the tree builder
       (ODB-0370). Tying the spare's clock instead lets the tree build, but
       the flop never captures scan-in and the flush fails.
     - medium
     - A spare flop has only D tied; its clock is on the register tree
       before the tree is built, its scan enable on ``scan_en``, and it sits
       on a chain, without a keep attribute. Only spare gates and ties are
       kept.
     - the scan flush on the final netlists, with the spare flops on the
       chains, and the clock tree stage, which takes them as sinks
   * - E3
     - The macros take 16.98 mW of the bank's 19.944 mW. The delay chain and
       the removed hold cells save about 0.13 mW, so the bank lands near
       19.83 mW against a goal of 19.70 mW, and the slice misses 81.4 mW.
     - medium
     - Goals from a per-change estimate on release 1.1's instance power: the
       bank at most 19.80 mW, the slice at most 81.9 mW.
     - the plan's estimate table, and the measured power by class in the
       release 1.3 run record
   * - E4
     - ASAP7 is extracted once for every corner, so only the driver's part
       of a slew scales with the corner. With the register-pin ratio of
       1.45 the SS limit would be about 87 ps, yet a leaf with a 30 ps
       driver part and 70 ps of wire reads 83 ps at SS and 76 ps at TT. The
       clock slew script read SS and FF only.
     - medium
     - The SS limit is derived from the lowest SS-to-TT ratio measured pin
       by pin on run 41's routed trees (1.045, so 62 ps), and the script
       reads TT too.
     - ``make clock-slew`` at ss, tt and ff on the final layouts, which
       fails without a limit in every mode
   * - E5
     - The plan kept the flat-loss margin for boundary paths, while a path
       into a bank is launched by a spine register and repeaters that the
       block's input delay of 0 does not count. A bank scan link repaired
       only to what routing takes back could end at +0.5 ps in the block
       and -3.5 to -5.5 ps flat.
     - medium
     - Block and flat hold compared endpoint by endpoint on release 1.1's
       databases. Internal endpoints read the same flat and keep what
       routing takes back; two bank inputs read 6.3 ps worse flat, so the
       paths from the bank's inputs keep 7 ps more.
     - the plan's comparison table; ``make flat-timing`` at ff on the final
       netlists
   * - E6
     - The spine reply register carries the slice's own rejects as well as
       the configuration replies, and it went ahead of the lanes whatever it
       held. A reject in every cycle, as cores that retry busy requests can
       keep up, then held a bank's responses back without bound. A BIST run
       started under load never left its drain, and four reads behind a
       stream of unknown opcodes were answered only once it stopped.
     - high
     - A waiting reject and a non-empty lane take turns, while a
       configuration reply still goes first. The in-flight table's credit
       assertion is back, judged once a reset has reached the bank.
     - bench runs ``bist`` and ``opcodes``, the pipeline model's reject
       turn property, ``make credit-assertion-damaged``

Checked and found to close
--------------------------

The flit and way formats, the single response per request, area and
utilization on the real macro sizes, the die outline, the macro arrangement
and pin edges, the spine routing tracks, the stage timing at SS, the BIST
cycle count, the scan chain balance, the IR split and the case analysis of
the three modes were recomputed and held.
