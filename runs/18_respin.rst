Release 1.3: respin for area and power
======================================

Run 44: clock tree trials on release 1.1's placed bank
------------------------------------------------------

Release 1.1's bank tree came out of the tree builder with a chain of ten
buffers in series (eight BUFx12f of latency balancing in front of the
free-running registers), and its hold repair after the tree inserted 1,628
cells, 1,025 of them ending on scan-in pins and most of the rest on the
SRAM input paths. We ran the bank's clock tree stage five times on run 41's
``3_place.odb`` (release 1.1's placement, three threads each, placement
parasitics), with the stage as it was apart from the change under trial,
and counted the hold cells after the stage's repair at its 15 ps margin.

The tree builder treats the 17 clock gates as sinks of their own, builds a
separate tree for the 593 free-running registers, and then balances the
two with delay buffers (``CTS-0033``, 22 buffers). ``-delay_buffer_derate
0`` changed nothing. ``-no_insertion_delay`` turns the balancing off, but
the free-running registers then sit 130 ps ahead of the gated ones (trial
c). Putting the free-running registers behind one buffer of their own
makes them a branch like a clock gate's, at the same level below the root,
so the tree balances them by its own levels (trial e).

.. code-block:: text

   trial  tree                         chains      delay  longest  mean   spread  setup before  hold TNS     hold cells  util
                                                   bufs   run      (ss)   (ss)    repair (ps)   before (ps)  after tree  after
   a      stock (release 1.1)          stitch      22     10       262.2  49.4    -96.2         -10,684      1,628       55.0%
   b      stock                        leaf order  22     10       262.2  49.4    -92.0          -9,799        994       54.5%
   c      no latency balancing         leaf order   0      1       219.1  180.1   -61.6          -7,909        918 (*) 54.4%
   d      free-running buffer          leaf order   7      3       224.2  46.8    -67.9          -6,752        815       54.3%
   e      free-running buffer, no      leaf order   0      2       209.8  80.4    -37.2          -1,878        533       54.0%
          latency balancing

   (*) trial c left hold at -29.4 ps (RSZ-0064)

Leaf order alone cut the hold cells on scan-in pins from 1,025 to 179 (trial
e against a), because most links now join two flops of one leaf; 232
links cross leaves, against 1,234 in the location order. The wider spread
of trial e did not cost setup here: before repair it is 59 ps better than
release 1.1's and repair ends at 54.0% against 55.0%. We did not trace which
paths gained. We took
trial e into the flow, with the SRAM clock pins hung 40 ps ahead of the
register mean (trial e hung them 8 to 13 ps ahead by chance).

Run 45: first bank of release 1.3
---------------------------------

``make bank-final bank-views`` at ``21c2527``, eight threads, from the
synthesized netlist of the first commit. The stages ran as planned: 100
spare cells in six clusters (utilization 52.82% to 52.95% at global
placement), seven chains of 346 or 347 flops with the 24 spare flops on them,
a tree without delay buffers (longest run two, the SRAM feeder and pin
buffer), 234 leaf crossings after the reorder against 1,257, and 378 hold
cells in the final netlist against 2,177. The sign-off command on a copy of
the final database (``--only`` every layout and timing group, four jobs)
passed every check but the goals::

    FAIL  goals        3 of 5 items passed
          fail power_mw: 19.84 (at most 19.8)
          fail setup_slack_ns: 0.00626 (at least 0.02)
    figures: cell_area_um2=1768.4 power_mw=19.84 setup_slack_ns=0.00626 hold_slack_ns=0.005094 clock_slew_ps=38.613

Setup lost 19 ps from the global route estimate (+15.0 ps after repair)
to the routed layout (-4.1 ps); the routed ECO stage brought it to +6.3 ps.
Every worst path starts at ``p0_row[115]``, a read-data register, whose
output carries a 119 ps HB4 delay cell put there by the hold repair after
the tree, and ends at the response register::

    205.01 ^ p0_row[115]$_DFF_P_/CLK   (collar gate, then three levels)
    398.11 v hold1869/Y (HB4xp67_ASAP7_75t_R)
    ...
   1159.04 v response_flit[27]$_SDFF_PP0_/D
             -4.07   slack (VIOLATED)   routed, before the ECO stage

The hold repair had taken a path that still had setup slack on the
placement estimate. From run 46 on, hold repair keeps 20 ps of setup slack
after the tree and 25 ps on global route (``-setup_margin``), and setup is
repaired to 25 ps on global route and in the routed ECO stage.

Power fell by 0.104 mW, less than the plan's 0.17 mW. By class, on the
sign-off's instance power (``scripts/measure/power_classes.py``):

.. code-block:: text

   class                  release 1.1 (run 41)     run 45
                          cells  area  mW          cells  area  mW
   logic                  6,606  673.9  0.339      6,606  673.8  0.345
   flops                  2,401  875.8  1.385      2,401  875.3  1.379
   clock buffers          268     56.9  0.847      249     53.0   0.744
   clock gates            17       4.5  0.010      17       4.5   0.010
   hold cells             2,177  206.1  0.046      378     38.4   0.026
   repair buffers         1,085  108.8  0.331      1,078  108.1  0.321
   spares                 0        0    0          100     15.5   0.031
   bank, sign-off         1,925.8 um2, 19.944 mW   1,768.4 um2, 19.840 mW

The spare flops draw 1.3 uW each, not the 0.58 uW estimated, and the tree
saved 0.10 mW. The power report also shows where the rest goes: 236 flops
of the in-flight table's age and predecessor bits (``entry[].older``,
``entry[].ahead``) sit on the free-running tree and take 0.30 mW of clock
power with no data switching at all in the workload run, since they load
only when an entry is allocated. This is the wide idle register that the
plan names as the next change (Estimates), and release 1.3 makes it in the
RTL: the predecessor bits load with the entry's payload behind its
existing gate, and the age bits of all entries share one new gate enabled by
any allocation (``rtl/inflight_table.v``). Each bank then saves an estimated
0.26 mW. The function is unchanged, so ``ID`` stays.

The SRAMs came out 57 to 77 ps ahead of the register mean once routed
(register mean 191.8 ps at SS, macro clock pins 114.5 to 135.2 ps), against
the 40 ps asked on the estimate, so run 46 asks for 25 ps.

Run 46 (the bank again from the tree, with the setup margins above) was
stopped in detailed routing when the RTL change made it obsolete; after the
tree it had 343 hold cells and the SRAMs 7 to 21 ps ahead on the estimate.
