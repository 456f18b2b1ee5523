Synthesis mapping, 2026-12-20
=============================

The first runs of the day mapped full adders to the kit's FA and HA cells
(the platform's ``ADDER_MAP_FILE``) with ABC's speed script. The slice came
to 27,670 cells, but its floorplan-stage repair ran for 298 s of sizing and
threshold swaps and ended at -43.7 ps with ideal wires:

::

   final |  0 | 4834 | 0 | 0 | 1147 | +0.4% | -43.706 | -4997.1 | -202.3 | 13 | u_dw_array/u_requant/s3_rounded[47]

With wires added, placement would have missed 5% of the period, so we
stopped that run in global placement and timed four mappings of the slice
before any repair (``scripts/synth_trials.sh mapping``, OpenSTA at SS on the
netlist, no wires):

.. list-table::
   :header-rows: 1

   * - full adders
     - ABC script
     - cells
     - worst slack (ps)
   * - none
     - area
     - 41,787
     - -50
   * - none
     - speed
     - 32,710
     - -347
   * - FA and HA cells
     - speed
     - 27,670
     - -596
   * - FA and HA cells, Booth multipliers
     - area
     - 28,845
     - -615

The worst paths with FA cells were the requantizers' partial-product sums
and the depthwise multipliers, all ripple chains of FA cells. We kept the
first row, which the flow's configuration now gives, and met the floorplan
on both partitions (+0.5 ps slice, +1.2 ps project). It costs 50% more cell
area than the smallest netlist, inside the sign-off size bar of 1.5 times the
configured cells. The lane sweep (``scripts/synth_trials.sh lanes``) and
the counts of every level are in the first-synthesis notes (doc/).

Not checked: the mapped variants were not placed, so the comparison rests
on unrepaired netlist slack and on the one floorplan repair above.
