Channel rail without vias
=========================

Run 14 left the top's VSS drop at 2.81% against the 1.5% share, flat along
the spine channel's top row under ``u_bank0``::

    place611       VSS M1  54.9990 113.9400  0.019665
    FILLER_417_1001 VSS M1 55.7280 113.9400  0.019655
    ...
    u_bank0_clkbuf VSS M1  65.0160 113.9400  0.019571

A drop that is the same over 12 um of one row points at the rail, not at
the cells on it. Run 15 read the shapes of VSS between y = 113 and 115 um
in run 14's final database (the sign-off's ``layout/final.odb``).

What the grid held
------------------

- The row's outer rail (M1 and M2, 18 nm wide, y = 113.94 um) runs the full
  width of the die.
- The channel's M5 straps stop at the bank's placement halo: the ones that
  reach furthest end at y = 113.957 um, the rest at 113.423 um, where their
  last via stands.
- A via from M2 to M5 on that rail would reach to 113.969 um, 12 nm past the
  strap's end, so the grid generator left it out. Of the 18 M2-to-M3 vias on
  the rail, none lies under a bank: they are in the pair channel
  (x = 130 to 136 um) and at the die's edges.

So the rail under ``u_bank0`` was fed only from its two ends, 60 um away,
through 18 nm of M2. The same held in run 9 (1.61% at 65.0 um, the bank
clock buffer on this rail), which is why doubling the M5 straps there made
no difference: none of them reached the rail.

The fix
-------

The power grid keeps the banks' placement halo of 1.0 um but stops its
straps 0.5 um from a bank (``pdn_bank_halo`` in the slice's settings), so
that each strap passes the last rail by more than a via's enclosure. Run 15
rebuilt the grid of run 14's final database that way and ran the sign-off's
own IR script on it, with the same per-instance power and the same source
straps:

.. list-table::
   :header-rows: 1

   * - Grid halo
     - VSS drop
     - Worst VSS point
     - VDD drop
   * - 1.0 um (run 14)
     - 19.66 mV, 2.81%
     - ``place611``, channel top row
     - 5.75 mV, 0.82%
   * - 0.5 um (run 15)
     - 5.19 mV, 0.74%
     - inside ``u_bank0``
     - 5.75 mV, 0.82%

The rebuilt grid was not routed in run 15; the layout with it comes from the
clean run that follows (run 17).
