Bank placement: the lookup stage and the scan flops
===================================================

The first placement of ``dir_bank`` missed the period by 140 ps in ``func``
at SS. All 566 failing endpoints started at ``look_addr`` in ``bank_issue`` and
ended at the collars' write data and at the response register, which is the
lookup-and-update stage between the read-data register and the write-data
register, about 24 logic levels deep.

Two causes were found. ABC mapped for a 1000 ps target and left a zero-wire
arrival of 940 ps for that stage; with a 600 ps target it gave 691 ps for the
same area within 0.6%. The scan flop pattern was also in the repair's
dont-use list, so the SDFHx1 flop that launches ``look_addr`` (QN slew 113 ps)
was never upsized. The scan flops now stay out of synthesis only.

.. list-table::
   :header-rows: 1

   * - Figure
     - ABC 1000 ps, scan flops fixed
     - ABC 600 ps, scan flops sizable
   * - ``func`` WNS at SS
     - -140.2 ps
     - -13.6 ps (later +6.0 ps)
   * - ``func`` TNS
     - -61.9 ns
     - -51.4 ps (later 0)
   * - cell area at synthesis
     - 1,232 um2
     - 1,450 um2
   * - utilization after placement
     - 53.2%
     - 53.0%

The flow's own SDC, which left ``scan_en`` free at 1.0 GHz, was dominated by
``scan_en`` to the SE pins: placement had buffered the 2,400-load net as a
chain of 18 BUFx16f (910 ps). The placement stage now builds it as a tree, and
since ``scan_en`` only changes during shift at 10 ns, which the ``shift`` mode
signs off, the flow SDC no longer times its setup at 1.0 GHz.

The target check then failed ``keep_out``: the macro halos existed only while
the taps were inserted. A hard blockage of the halo width now stays through
legalization, and every target passes (utilization 52.9%, seven chains of 343
flops).
