Release 1.3: rejects in turn, and the fast view's early outputs
================================================================

Run 52: both levels from an empty build, in a copy of the checkout
------------------------------------------------------------------

The machine of the earlier runs was gone, so the build began empty. We took
the bank through its stages in a copy of the checkout while the RTL and the
bench changed in the main one, and started the top's synthesis and placement
beside it at the same thread count (eight).

Two changes came from outside the layout. The spine's reply register held
the slice's own rejects as well as the configuration replies, and the
arbiter sent it ahead of the lanes whatever it held
(``lane_pop = lane_grant & {4{credit_ready && !reply_valid}}``). A reject in
every cycle then held a bank's responses without bound, and a BIST run
started behind 30 reads to bank 0 never left its drain. The new bench phases
fail on release 1.2's arbiter::

    ERROR cycle 77213: 12 of the 30 reads ahead of the BIST start have no response 10495 cycles after it, the first op 1 addr 2d8104480 core 1 tag 1774
    ERROR cycle 78719: BIST is not done within its limit
    unknown opcodes for 2000 cycles: 1992 rejects left, the reads answered after 2007, 2003, 2003 and 2003 cycles

A reject now takes turns with a waiting lane (a turn bit that a reject sets
when it leaves past a waiting lane, and a lane pop clears), and a
configuration reply still goes first. A first version also set the turn on a
configuration reply; the existing ``cfg_lanes_full`` run caught it, since a
reject queued right behind a reply then waited for a lane that the held home
agent never gave a credit to (``no response for tag 60``). With the mend the
BIST phase drains its 30 reads 38 cycles after the start and reads done after
10,537 cycles (``BIST_CYCLES`` 10,524, counted from the start's late exit
from the request buffer), and the four reads inside the reject stream are
answered after 16, 9, 10 and 11 cycles. The pipeline model got the turn and a
property that a lane never waits behind two rejects; on the old arbiter it
fails (``Assertion failed: bank_pipeline.m:255: a lane waits behind two
rejects``). The in-flight table's credit assertion is back, qualified by a
reset having reached the bank's reset register. On a spine that starts each
bank with 13 credits it stops ``credits_withheld`` at 655 ns.

The bank's tree stage then stopped on a division by zero: after the SRAMs
were hung on the tree, a net was over the slew limit only at buffers that
drive one load, which the slew repair leaves in place since run 51, so its
list of loads to move was empty. Such a net is now reported and left alone.
The first bank to GDS passed sign-off (``bank_s9``). The top's clock trim
then stopped on ``invalid command name "NULL"``: a dummy load of the tree
drives nothing, and the test for a single-load buffer read its output net.
A dummy load now counts as movable. That change to the common back-end
script rebuilt the bank from its tree stage, and every file came out
identical (views, netlist, DEF, and the top's ``4_cts.odb``), as the fixed
thread count promises.

Fast view
~~~~~~~~~

Run 50's flat hold miss came from a bank-launched path. On the bank's tree
stage we compared the fast view that ``write_timing_model`` writes with the
bank's own arrivals at its outputs, at the view's first load (0.72 fF):

.. code-block:: text

   pin          view arc   block min   block max   0.95 x view - min
   req_credit   233.2      209.9       242.3       11.6
   rsp_valid    214.0      193.4       224.0        9.9
   parity_error 170.5      151.7       176.1       10.3

The view takes the slowest path at nominal delay (derates make no
difference to ``write_timing_model``), and the top then applies its early
derate of 0.95 to it, while flat timing sees the early clock tree and the
faster paths. The fast view's output tables are now moved down so that 0.95
times the arc equals the bank's earliest arrival. On the routed bank that
moved 162 of its 166 output tables, by 10.1 ps on average and 15.4 ps at
most, and the same comparison then reads between -0.7 and 0.0 ps on all 83
outputs (the view is never later than the bank).

Top, routed
~~~~~~~~~~~

With the bank's early outputs the top's hold repair inserted 342 buffers
after the tree and 262 on global route (run 50: 406 and 28). Routed, the top
read setup +37.6 ps and hold +3.2 ps at FF, and its ECO's clock trim ended at
59.6 ps on the tree's slowest pin at SS (run 50: 111.2 ps at the sign-off
check). The ECO's own extraction then stopped::

    [ERROR STA-1670] build/dir_slice/5_eco_ss.spef line 8025, syntax error

on ``u_bist_ctrl_trail_background\_1\___DFF_P__clkpad_net_0``: a pad buffer
that the ECO's clock trim added takes its name from the port register, and
an escaped bus bit leaves backslashes. The routed ECO now cleans those names
before it saves, as the tree stages already did.

Run 53: make signoff at a7df4a1
-------------------------------

``make signoff`` in the checkout, on run 52's build. Every stage of the bank
matched its stamp but the routed ECO, which ran again and changed nothing;
the top ran again from its routed ECO. The bank passes::

    figures: ... cell_area_um2=1760.3 wire_length_um=88204 power_mw=19.407 period_ns=1 setup_slack_ns=0.027934 hold_slack_ns=0.007447 ...
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top failed only ``clocks``, and only because the pending row for its
clock slew at the registers no longer had anything to hold::

    fail pending/slew/*: nothing fails under the pending row dir_slice:clocks:slew/*: remove the row
    figures: ... cell_area_um2=1628.6 wire_length_um=1.0146e+05 power_mw=80.815 period_ns=1 setup_slack_ns=0.040556 hold_slack_ns=0.000121 ...

With the row gone, the top's sign-off was run again on the same build
and passed::

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. code-block:: text

   figure                      run 50     run 53
   bank power (mW)             19.433     19.407
   bank cell area (um2)        1,763.3    1,760.3
   bank setup / hold (ps)      +25.0/+8.8 +27.9/+7.4
   slice power (mW)            80.457     80.815
   top cell area (um2)         1,591.1    1,628.6
   top setup / hold (ps)       +38.9/+6.3 +40.6/+0.1
   top clock slew, registers   68.0 ps    37.2 ps
   top tree pins over 62 ps    19         4
   flat hold at FF (ps)        -0.6       -8.1

The top's area and power rose with its hold repair, which now sees the
bank-launched paths on the fast view's early outputs (605 hold cells at the top
against run 50's 434).

The project's checks: scan flush and reset check pass at both levels, memory
paths pass (worst SRAM input 65.2 ps of setup at SS, an estimate on the
typical-only macro views), and the netlist BIST passes (all twelve macros clean, each faulty run flags exactly its macros, ``BIST_CYCLES`` 10,502, ``BIST_DIAG`` as expected in all ten runs). The targets pass with 357 hold cells in the bank and 605 at the top (at most 900 and 700) and no clock run longer than two buffers. Two fail.

The clock slew check finds four pins over the SDC's limit, all clock pins of
lane 1's entry gates (``u_rsp_arbiter.gen_lane[1].gen_entry[0,2,3,5]``),
at 79.1 ps at SS, 77.6 at TT and 79.5 at FF. The routed ECO read the tree
at 59.6 ps at most, but it reads before its full reroute, and nearly the
same figure at every corner puts the excess in the wire of the reroute
rather than in a driver. The ECO needs to measure again after its route.

Flat timing fails hold by 8.1 ps at FF (TNS -65.7 ps), on paths from
``u_bank3`` into lane 3's entries, with setup +28.0 ps and no unconstrained
endpoint. The worst path was read at all three views:

.. code-block:: text

   view                        bank clock pin  bank pin  endpoint D  slack
   flat timing                 99.0            ~235      240.2       -8.1
   top, through the fast view  99.0            252.4     253.6       +4.6
   (the top's flow timing on its final database, read with the views)
   bank alone (4 fF load)      0.0             139.1     -           -

The cause is the fast view, not the check (found in run 54). The view's
arc for ``rsp_flit[49]`` was 13.4 ps later than the bank's own logic: the
early arrival that ``early_output_arcs`` matched to the table's first load
(0.72 fF) had been read at the constraints' 4 fF, because the timer kept the
net's reduced parasitics from before ``set_load``. A first reading here,
that flat timing left the top's part of each boundary net off its driver,
was wrong: the driver sees 6.1 fF in flat timing, the whole net, and a
single flat SPEF with both levels' parts joined at each bank pin gives the
same slack to 0.1 ps.

``signoff run --release`` of both levels on the same build then gave
``SIGNOFF PASS dir_bank: 29 passed`` and ``SIGNOFF PASS dir_slice: 30
passed``. The release draws leave three mutants that only the load bench
kills (one at the slice, two at the bank), within the bars.
