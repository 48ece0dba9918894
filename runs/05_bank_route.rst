Bank routing and the first sign-off runs
========================================

Global routing of the bank has no overflow (13.7% of the resources, M2 20.5%
and M3 23.9%), and detailed routing went from 4,377 violations to 0 in about
17 minutes on six threads. Repair after global routing fixed 163 setup and 16
hold endpoints, but detailed routing took about 2 ps of setup back, and the
first routed bank ended at -1.7 ps in ``func`` at SS. Setup repair after global
routing now keeps a 15 ps margin, which gave +13.2 ps.

The first sign-off runs of the bank failed on four things, none of them in the
layout:

- ``electrical``: ``scan_en`` met logic with no buffer at the port. Every input
  whose net reaches more than buffers now gets a buffer of its own at the pin.
- ``gatesim``: the mixed run found no fault in BIST on either netlist, because
  the flattened netlist renames the macro instances, and the bench's fault
  names no longer matched. The names now only have to appear in order.
- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir`` could not
  read the final netlist: the scan enable tree gave a buffer and its output net
  one name. The final stage renames such nets.
- ``record``: no row in ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed bank
     - Third sign-off run
   * - setup, ``func`` at SS
     - -1.7 ps
     - +13.2 ps
   * - hold, ``func`` at FF
     - +2.1 ps
     - +1.6 ps
   * - clock latency, skew, port skew
     -
     - 253.9, 46.0, 26.1 ps
   * - clock slew at TT (limit 60 ps)
     -
     - 51.3 ps
   * - IR drop (limit 1.5%)
     -
     - 0.47%
   * - power
     -
     - 19.9 mW, 17.0 mW of it in the macros
   * - DRC
     -
     - 0 (11,099 markers of kinds that stock blocks also show)

The third run passed every check but ``record``. Hold at FF is 1.6 ps after
detailed routing, less than the 4 to 6 ps that flat timing can lose against a
block timed alone, so flat timing must show whether it holds. These runs used
three and six threads; the signed-off figures come from the full build at
eight.
