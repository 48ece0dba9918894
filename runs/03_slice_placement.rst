Top-level placement
===================

The first runs of ``dir_slice`` stopped several times before placement:

- OpenSTA could not read the synthesized netlist (STA-0171), because the
  black-box bank instances kept their RTL parameters. Synthesis now removes
  every parameter from black-box instances.
- Rounding the die up widened the channels to 12.52 and 12.30 um, over the
  12 um limit. The channels are now set exactly (11.964 and 12.000 um) and the
  rounding goes into the margins, and the floorplan stops above 12 um.
- repair_design stopped at RSZ-0025, since the four banks count as used area
  (88% of the core). The top allows 95%.
- The floorplan read a new bank LEF with an old bank Liberty view, which left
  the new scan pins unconnected, and the placement check stopped on 56
  unconstrained endpoints. The top now waits for all three bank views.

Global placement then showed -1598 ps, all on ``scan_en`` to the SE pins across
the 261 x 218 um die, and +54.8 ps with ``scan_en`` held at 0. The bank view's
setup at its ``scan_en`` pin is 252 ps, so the port would have to reach a bank
118 ps after it arrives, which no buffer tree can do at 1.0 GHz. Shift runs at
10 ns, so the flow SDC cuts only that setup check.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at FF, before hold repair
   * - ``func``
     - +86.8 ps
     - -9.4 ps
   * - ``mbist``
     - +86.8 ps
     - -9.4 ps
   * - ``shift``
     - +468.2 ps
     - -9.4 ps

These figures use the bank's timing views written from the placed bank with
ideal clocks, so they are estimates. Utilization at the top is 87.8%, because
the banks count as used area.
