Routed ECO stage
================

The ECO stage ``5_eco`` reads the routed database of a level, extracts it,
and fixes what is left on extracted parasitics: port registers more than
30 ps from the mean, clock pins over 75 ps of slew at SS, and hold or setup
under 3 ps. It was tried on the routed bank of run 10, with the slew bar
lowered to 50 ps so that it had something to change.

Incremental routing
-------------------

The first version kept every wire and took out only the wires of the nets
whose pins had changed or moved (three resized clock buffers, six nets), then
routed those in the router's incremental mode. The detailed router counted
181,041 violations in its first pass and 390,337 at 80% of it, so the run was
stopped. The stage now takes out every wire after the edits and routes the
whole level again from a fresh global route. On the bank that gave no
violations after the sixth pass, +20.0 ps setup at SS and +8.3 ps hold at FF
(the forced clock sizing had cost 4.4 ps of hold).

A saved database that had lost its wires
-----------------------------------------

The first sign-off of the rebuilt bank failed its routing check::

    routing rules/Min_Area/M2 7822 in .../routing/violations.txt: _00006_ at 43.317 11.259 um ...
    routing rules/Corner_Spacing/M3 890 ...

When the ECO had nothing to change, it saved the database it had read, but
after extracting it. The saved wires were about half the size of the routed
ones (1,372,780 against 627,266 in the wire encoding of all 13,089 nets),
and the GDS streamed from them broke the min-area and corner-spacing rules.
The stage now copies the routed database when it changes nothing, and saves
before extracting when it does. The rebuilt bank's own finish stage already
saved before extracting, which is why run 7 passed.

.. list-table::
   :header-rows: 1

   * - Bank database
     - Wire encoding, all nets
     - Sign-off routing check
   * - ``5_route.odb``
     - 1,372,780
     - pass (run 7)
   * - ``5_eco.odb`` saved after extraction
     - 627,266
     - fail, 10,640 rule hits
   * - ``5_eco.odb`` copied
     - 1,372,780
     - pass (run 14)
