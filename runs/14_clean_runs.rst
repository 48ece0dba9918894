Clean runs: make signoff from an empty build
=============================================

Runs 17 and 18 are each ``make signoff`` in a fresh clone whose ``build/``
was empty when it started, at eight threads, with nothing restarted: both
levels to GDS and hand-off views, the sign-off command at each level with
``--record``, and the project's own checks.

Run 17, commit ``d59e125``
--------------------------

The commit carried the two fixes of runs 15 and 16: the power grid stops
0.5 um from a bank, and the routed ECO routes along the kept guides. The run
took from 15:07 to 17:23.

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
     - SIGNOFF FAIL (27 passed)
     - +2.8 ps
     - +7.9 ps
     - electrical: four drivers over the 320 ps slew limit at SS

Both of run 14's misses were gone: hold at the top +7.9 ps (ECO: 280 hold
buffers, +15.0 ps on the old parasitics, +7.9 ps after the route), IR drop
0.82% on VDD and 0.74% on VSS, the worst points now inside ``u_bank0``.
Port skew was 35.3 ps at SS and clock slew 41.4 ps at TT.

Sign-off's electrical check::

    fail slew/func/SS: 4 pins over; worst _5655_/Y 0.3456 ns (at most 0.32),
        scan_in_11__port_buffer/Y 0.3278 ns (at most 0.32)

and flat timing missed setup by 199.5 ps::

    bist_addr[7]$_SDFF_PN0_/QN        81.1   447.9
    _5625_/Y (INVx5)                  44.6   492.5   102.9 fF, four banks
    u_bank2/hold1718/Y (HB4xp67)    1016.8  1509.3   input slew 1.45 ns
    slack                                    -199.5

``_5625_`` drives ``bist_addr[7]`` to the same pin of all four banks, and
``_5655_`` drives ``bank_req_addr[2]`` the same way; both cells stood where
they stood in run 14. Their routes did not: about 490 um for
``bist_addr[7]`` and 380 um for ``bank_req_addr[2]``, against 160 and 130 um
in run 14 (summed from the wire segments of the final databases), and the
global route's total wire length was 146,648 um against 134,967 um, with no
overflow in either. The grid's straps now reach 0.5 um further towards the
banks on M5; how that moved these routes was not traced. At the top, 52
bank pins saw more than 320 ps of slew at SS. Sign-off does not judge them,
since the bank's timing view gives its inputs no limit, and the top's timing
through that view (setup +2.8 ps) did not show what flat timing shows with
the bank's netlist.

The fix: the ECO stage runs ``repair_design`` on extracted parasitics with
10% margins, and at the top first gives every pin the cells' 320 ps limit.
On run 17's routed top that added 54 repeaters on 45 nets and then 293 hold
buffers; setup after those edits was -6.4 ps on the old parasitics, and two
cell swaps brought it to +22.7 ps before the route. The bank's ECO stays
without edits.

Own checks of run 17: scan flush, reset check, clock slew, memory paths,
the BIST on the routed netlists and the floorplan and scan targets passed;
flat timing failed as above (hold +7.9 ps).

Run 18, commit ``9ba372b``
--------------------------

The commit adds the ECO's slew repair to run 17. The run took from 17:07 to
19:44. Every stage up to the routed database was the same as in run 17, and
the ECO made the edits that it had made in its trial on run 17's database:
54 repeaters on 45 nets, 293 hold buffers, two cell swaps; the route along
the kept guides ended with no violations after eight passes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
   * - ``dir_bank``
     - SIGNOFF PASS (27 checks)
     - +20.2 ps
     - +8.8 ps
     - 0.38%
   * - ``dir_slice``
     - SIGNOFF PASS (28 checks)
     - +2.1 ps
     - +11.1 ps
     - 0.82%

At the top the worst setup path runs from ``u_bank1/rsp_valid`` to a
response entry's clock gate enable; the flow read +2.1 ps after the ECO as
well. Port skew is 34.6 ps at SS, 31.7 ps at TT and 30.6 ps at FF; clock
slew at the registers 44.2 ps at TT; the worst pin slew 280.6 ps at SS.
Power on the workload run is 82.4 mW for the slice.

Both levels were then run again with ``signoff run --release`` on the
results of run 18, from a clone beside the locked limits, so that the lock
was compared (run 19): SIGNOFF PASS at ``dir_bank`` (29 checks) and at
``dir_slice`` (30 checks), with the record check comparing the figures of
``runs/signoff.csv``.

Own checks of run 18:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan flush, both levels
     - pass, 36 chains
   * - reset check, both levels
     - pass
   * - flat timing
     - **fail**: setup -11.8 ps at SS in ``func`` and ``mbist``, hold
       +8.8 ps at FF
   * - clock slew
     - pass
   * - memory paths
     - pass: worst 77.3 ps in ``func`` (S address), 180.3 ps in ``mbist``
       (S write data)
   * - netlist BIST
     - pass: the clean run passes all twelve macros in 10,502 cycles, the
       run with four stuck cells flags exactly those four macros
   * - floorplan and scan targets
     - pass at both levels

The flat miss::

    bist_addr[2]$_SDFF_PN0_/QN          86.2   479.5
    _5633_/Y (INVx6)                    43.5   522.9   92.2 fF, four banks
    u_bank3/hold1731/Y (HB4xp67)       802.0  1324.9
    slack                                      -11.8

The ECO's repair gave every pin of the top a 320 ps limit with
``set_max_transition`` on the design, and fixed the four drivers of run 17,
but 12 bank pins still stand over 320 ps at SS (up to 1.10 ns on
``bist_addr[2]``), against 52 in run 17. The limit on the design did not
reach the bank pins, whose views carry none, so the repair left those nets
as they were. That was read from the slews after the run (the sign-off's
own timing setup, with a tighter limit on the design, listing every pin
over it); it was not traced inside the resizer.

Next: give the bank views' inputs a max_transition (or buffer the nets into
the banks by wire length) so that the route stage and the ECO see them, and
find why the routes into the banks grew by 9% after the grid change.
