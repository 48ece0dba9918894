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

Run 47: the bank with the age and predecessor gates
---------------------------------------------------

The same flow on the new RTL (``db7637f``), eight threads, in a copy of
the checkout. 329 registers stayed on the free-running tree against 617,
the tree's spread fell to 57.1 ps at SS once routed (79.2 ps in run 45), and
the hold repair after the tree no longer took setup-critical paths: routed
setup was +37.4 ps, +42.3 ps after the ECO stage, with 333 hold cells. The
sign-off command gave SIGNOFF PASS at ``dir_bank`` (``make signoff``, run 48
below)::

    figures: cell_area_um2=1748.8 power_mw=19.405 setup_slack_ns=0.042282 hold_slack_ns=0.008005
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

But the project's four-state reset check failed in all three views of the
bank::

    X reset_xcheck.level.dut.u_ift.u_age_gate.u_icg is not open at rising edge 5, in reset

The interface specification holds every clock gate open in reset, and the
new age gate's enable was only the allocation. The RTL now opens it in
reset too, with an assertion like the payload gates' (run 49). The reset
check of the RTL then passes, and so do the bank's bench, coverage and
mutants (100% and 90% of control mutants).

Run 48: first top trials
------------------------

``make signoff`` at ``db7637f`` with run 47's bank copied into the build.
The top's tree step stopped::

    spine tree on clkbuf_root_net_0 through 0 delay buffers: spine registers 56.1 ps from the bank registers
    Error: cts.tcl, 224 spine registers are 55.8 ps from the bank registers after balancing

Sized to 50 ps on the placement estimate, the spine's long tree nets had
taken 21 new branches, which made the spine's registers later than the
banks' at the earliest tap. On run 45's top the same nets read 80 ps on the
placement estimate and 56 ps on global route, so the tree step now only
keeps them under 82 ps, and the clock trim on global route repairs them to
57 ps. With that the balance came to 1.1 ps (the spine tree on the riser
through one BUFx4), and the top went on to routing: setup +40.0 ps and hold
-4.2 ps at FF routed, before its ECO stage. Two port registers, the reset
synchronizer's stages by the ``rst_n`` pin, sat 130 ps after the register
mean: they hung on the nearest free-running leaf, 116 um away, through two
BUFx4. Sign-off holds port registers within 50 ps of the mean, so the
branch to them is now chosen by trial among every net of the tree within
150 um, as the SRAM clock pins are. The trial was stopped in the ECO stage
once the bank changed again.

Run 49: the bank with the age gate open in reset
------------------------------------------------

A second copy of the checkout with the RTL fix. The first attempt stopped in
the tree step on a clock slew split whose new buffer took the name of one
made by the same repair earlier in the stage (``invalid command name
NULL``); names are now made unique. The second made a run of five
BUFx12f in series: each split moved a buffer whose input was over the limit
behind a new buffer at the same place, while the long wire before it stayed.
Splits now move only sinks and gates, and the new buffer goes halfway from
the driver to them. The third attempt gave a mean insertion of 204.2 ps and
a spread of 59.8 ps at SS on the placement estimate, with no run over two
buffers and 405 hold cells after the tree.

Run 50: make signoff on run 49's bank
-------------------------------------

``make signoff`` at ``19b12b6``, eight threads, with run 49's bank and the
top's placement copied into the build (their stages were up to date, so
only the top's tree onward was built). The bank gives SIGNOFF PASS with
every release 1.3 goal met::

    figures: cell_area_um2=1763.3 power_mw=19.433 setup_slack_ns=0.024994 hold_slack_ns=0.008767 clock_slew_ps=47.938 port_skew_ns=0.0348
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   bank                       release 1.1 (run 41)       release 1.3 (run 50)
                              cells  area   mW           cells  area   mW
   logic                      6,606  673.9  0.339        6,336  648.3  0.354
   flops                      2,401  875.8  1.385        2,401  875.2  1.057
   clock buffers              268     56.9  0.847        370     77.0  0.700
   clock gates                17       4.5  0.010        18       4.7  0.011
   hold cells                 2,177  206.1  0.046        405     41.3  0.029
   repair buffers             1,085  108.8  0.331        992    101.3  0.267
   spares                     0        0    0            100     15.5  0.031
   macros (sign-off)                        16.985                     16.985
   bank (sign-off)            1,925.8 um2, 19.944 mW     1,763.3 um2, 19.433 mW

The age gate took 0.33 mW off the flops' clock power. The tree has more
buffers than release 1.1's (the SRAM feeders, the splits for the slew limit
and the branch of the new gate), but draws 0.15 mW less without the delay
chains. Routed, the tree's mean insertion is 189.9 ps at SS with a spread of
58.1 ps, and the macros' clock pins sit 29 to 67 ps ahead of the mean
(123.0, 161.2 and 148.3 ps). Hold cells: 405, all HB4 delay cells, against
2,177.

The top, built in the same run, balanced its spine tree to the banks to
-1.9 ps (on the riser through one BUFx4, trunk BUFx16f), hung the reset
synchronizer's branch 7.1 ps from the mean, and ended the ECO stage at
+38.9 ps setup and +6.3 ps hold. Its sign-off fails only ``clocks``::

    fail slew/func/TT: 67.992 ps (at most 60), u_cfg_decoder.error_count[0]$_SDFF_PN0_/CLK; 1 of 2734 pins over
    figures: cell_area_um2=1591.1 power_mw=80.457 setup_slack_ns=0.038943 hold_slack_ns=0.006329
    SIGNOFF FAIL dir_slice (not signed off): 28 passed; failed: clocks

Port skew passes at 42.7, 43.9 and 45.2 ps (SS, TT, FF, limit 50 ps). Among
the project's checks, the scan flush, the reset check of both levels and
the memory paths pass (the worst SRAM input now keeps 67.8 ps of setup at
SS, against 77.4 ps in release 1.1). The clock slew check fails at the top
with 19 tree pins over 62 ps at SS (worst 111.2 ps at
``clkbuf_leaf_0_clk_free/A``, 109.7 ps at TT), and passes the bank (59.4,
47.9 and 43.4 ps at SS, TT and FF). Flat timing fails hold by 0.6 ps at FF
on ``u_rsp_arbiter.gen_lane[2].entries[217]/D``, a path launched by a bank,
with setup +28.1 ps.

The top's 479 free-running registers hang on one branch beside 34 gates of
59 to 72 registers each, so their subtree is a level deeper and its long
nets along the 261 um channel carry the slew: the tree step keeps them
under 82 ps on the placement estimate and the clock trim could not split
them, since every load over the limit was a buffer and such loads were kept
where they were after run 49. The flat hold miss is the class that the
plan's comparison warned of: paths launched by a bank read up to 24.8 ps
worse flat than through the bank's timing view, and the top repairs them
like its own paths, to 3 ps.

Run 51: the top's tree with grouped free-running registers
----------------------------------------------------------

A copy of the checkout with two changes, run through the top's tree and
clock trim on run 50's bank: the free-running registers go behind eight
buffers in groups of 64 along the channel (two levels below each, like the
gated registers), and a slew branch may take buffers again, now that the
new buffer goes halfway to them. On the global route estimate the clock
trim ended at 56.1 ps (57 ps asked) and the port registers within 17.7 ps
of the mean (45.3 ps in run 50). The target check on that database found
one run of three buffers: a slew branch made on the root net before the
balance, which then put the tree's root behind the delay buffer. The tip
repairs slew only after the balance and never moves a buffer that drives
one load alone. Neither change has been routed yet, and the top's hold
repair does not yet count the bank-launched class.

Run 50's own checks, in full: scan flush (both levels), reset check (both
levels, three views each), memory paths and the target checks on the placed
and final databases pass (chain order as described on every chain, longest
clock run two buffers, hold cells 405 in the bank and 434 at the top). Flat
timing and clock slew fail as above. The netlist BIST did not build::

    %Warning-PINMISSING: .../dir_bank/6_final.v:42174:22: Instance has missing pin: 'Y'
    bist netlist: FAIL, 102 compiler warnings

The spare gates' outputs are open by design, as the tree's dummy loads'
are, which the check already let pass; it now lets the spare gates pass too
and fails on any other warning. The hand-off SDC check compared release
1.2's committed copies and failed, as expected before they are remade from
the release run.
Run again on run 50's netlists after the change, the check passes::

    bist netlist: PASS, the clean run passes on all 12 macros and each of the 4 faulty runs flags exactly its faulted macros, ID reads 4c440102 and BIST_DIAG holds the expected record after all 10 BIST runs
