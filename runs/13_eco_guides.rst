Routed ECO along the kept guides
================================

In run 14 the top's routed ECO repaired hold on extracted parasitics with a
12 ps margin, then took out every wire and routed the level again from a
fresh global route. Sign-off then found hold at -3.4 ps at FF::

    u_rsp_arbiter.gen_lane[3].write_pointer[1]$_SDFFE_PN0P_/QN
      -> u_rsp_arbiter.gen_lane[3].entries[220]$_DFF_P_/SI    slack -3.36

The path has no cell between the two registers (0.34 ps of wire); its
launch comes through the free-running branch and its delay chain, its
capture through a clock gate and two buffers of the entry's own tree. Its
slack is the difference of two clock branches, and a new global route gives
every clock net other tracks: the 12 ps margin was taken back by the route,
not by the repair.

Change
------

The ECO stage now calls ``global_route -start_incremental`` before its
edits, so that the global router takes up the routed database's guides,
and ``-end_incremental`` after legalization, which gives new guides only to
the nets that the edits touched. It then takes out every wire, as before,
and routes again along those guides. The hold margin is 15 ps.

Run 16
------

Run 16 ran the new stage at four threads on run 14's routed top
(``5_route.odb`` of commit ``a8f9fe8``), in a scratch folder:

.. list-table::
   :header-rows: 1

   * - 
     - Run 14, fresh global route
     - Run 16, kept guides
   * - Routed, before the ECO
     - +0.3 ps setup, -0.9 ps hold
     - the same
   * - Hold buffers added
     - 266 (margin 12 ps)
     - 434 (margin 15 ps), hold at +15.0 ps on the old parasitics
   * - Router passes, violations after the first
     - 4,208, 0 after the seventh
     - 4,194, 0 after the eighth
   * - After the ECO, extracted
     - +13.1 ps setup, **-3.4 ps** hold
     - +19.2 ps setup, **+11.7 ps** hold
   * - Time
     - about 45 minutes at eight threads
     - 47 minutes at four threads

The route along the kept guides moved hold by 3.3 ps from the repair's
target, against 15.4 ps with a fresh global route. Run 16's database was
not signed off; the clean run that follows (run 17) builds the top anew
with this stage and the rebuilt power grid.
