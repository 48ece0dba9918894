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
