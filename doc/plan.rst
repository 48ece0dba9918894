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
