Release candidate: clean make signoff
=====================================

Run 14 is ``make signoff`` in a fresh clone at commit ``a8f9fe8``, at
eight threads: both levels to GDS and hand-off views, the sign-off command
at each level with ``--record``, and the project's own checks. The clone's
``build/`` was empty when its first attempt started (commit ``262416d``),
but the run was restarted four times on later commits while fixes went in,
and each restart kept the stages whose inputs had not changed in content
(the bank up to its route, the top up to its clock tree). So this is not yet
the single run from an empty ``build/`` that closure asks for. The last
restart took from 10:42 to 12:05.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Misses
   * - ``dir_bank``
     - SIGNOFF PASS (27 checks)
     - +20.2 ps
     - +8.8 ps
     -
   * - ``dir_slice``
     - SIGNOFF FAIL (24 passed)
     - +14.3 ps
     - -3.4 ps
     - slack (hold), ir; clocks, electrical and record failed only because
       their pending rows no longer had anything under them

The top's clocks now pass: port skew 29.5 ps at SS, 26.9 ps at TT and
25.7 ps at FF against 50 ps, and 56.0 ps of slew at TT against 60 ps. Every
port has a buffer, and no pin is over its slew. The setup miss of run 9
(-174.9 ps on the west inputs) is gone: the input path of ``req_flit[17]``
carries one hold buffer with 29.8 ps of hold slack after global route, where
it had ten.

The top's stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Worst port register from the mean
   * - clock tree, after repair
     - +27.9 ps
     - +7.9 ps
     - 13.4 ps
   * - global route, trimmed
     -
     -
     - 35.1 ps before the trim, 22.6 ps after
   * - global route, after repair
     - +17.1 ps
     - +6.7 ps
     -
   * - detailed route, extracted
     - +0.3 ps
     - -0.9 ps
     - 27.6 ps
   * - after the ECO and a full route
     - +13.1 ps
     - -3.4 ps
     -

Hold repair added 1,557 buffers after the tree (nearly all on scan-in
paths), 332 after global route and 266 in the ECO. The ECO repaired hold with
a 12 ps margin on extracted parasitics, then routed every net again, and the
new route took the margin back on eight scan-in endpoints of response lane 3
(8.9 ps in all). Sign-off reads the same -3.4 ps as the flow. A second round
of the ECO on the same database, or a hold margin that covers the full
route's spread, is the next step.

IR drop
-------

VSS drops 2.81% against the 1.5% share, along the channel's top row under
``u_bank0``::

    place611,VSS,M1,54.9990,113.9400,0.019665
    FILLER_417_1001,VSS,M1,55.7280,113.9400,0.019655
    place613,VSS,M1,54.7290,113.9400,0.019632

Run 9 read 1.61% at 65.0 um on the same row. The whole row segment sits at
about 19.6 mV, so its rail meets too few vias to the straps there, beside the
bank halo. That cause was read from the map, not checked on the grid, and
doubling the M5 straps in the channels did not help it. VDD drops 0.82%.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush, both levels
     - pass, 36 chains
   * - reset check, both levels
     - pass
   * - flat timing
     - fail: setup +24.1 ps at SS, hold -3.4 ps at FF on the top's SI paths
   * - clock slew
     - pass
   * - memory paths
     - pass: worst 77.3 ps in ``func`` (S address), 180.4 ps in ``mbist``
       (S write data)
   * - netlist BIST
     - pass: clean run passes all twelve macros in 10,502 cycles, the run
       with four stuck cells flags exactly those four macros
   * - floorplan and scan targets
     - pass at both levels

Memory paths, excerpt of ``build/checks/memory_paths/memory_paths.txt``
(SS, extracted, slack and collar mux delay in ps)::

    func   u_bank0/u_sram_p0  addr      83.6  69.0 AO21x2_R    u_bank0/u_ift.entry[10].parked/QN -> .../addr_in[5]
    func   u_bank1/u_sram_s   addr      77.3  71.0 AO21x2_R    u_bank1/u_ift.entry[10].parked/QN -> .../addr_in[2]
    func   u_bank0/u_sram_p0  rd       691.7  -            .../rd_out[62] -> u_bank0/p0_row[62]/D
    mbist  u_bank0/u_sram_s   wd       180.4  160.6 AND2x2_R+AO21x1_R  u_bank0/bist_addr_q[0]/QN -> .../wd_in[119]

BIST on the routed netlists, excerpt of ``build/handoff/bist/bist_table.txt``::

    run    macro              fault                 bit  cycles    march result
    clean  u_bank0/u_sram_p0  -                       0   10502     pass   pass
    faults u_bank0/u_sram_p0  row 200 bit 17 at 1     0   10502     fail   pass
    faults u_bank1/u_sram_s   row 63 bit 255 at 0     5   10502     fail   pass
    faults u_bank2/u_sram_p1  row 0 bit 0 at 1        7   10502     fail   pass
    faults u_bank3/u_sram_s   row 5 bit 100 at 1     11   10502     fail   pass

Clock latency of the spine registers in the final database (the chiplet's
tree must deliver ``clk`` this much earlier than to the neighbours'
registers):

.. list-table::
   :header-rows: 1

   * - Corner
     - Min
     - Mean
     - Max
     - Bank clock pins
   * - SS
     - 297.5 ps
     - 335.8 ps
     - 365.3 ps
     - 172 to 174 ps
   * - TT
     - 225.4 ps
     - 256.1 ps
     - 283.0 ps
     -
   * - FF
     - 185.0 ps
     - 211.7 ps
     - 237.4 ps
     - 116 to 118 ps

Not run: ``signoff run --release``, since items are still pending.
