First synthesis
===============

We synthesized every level at full size with the project flow
(``scripts/flow.sh LEVEL synth``: Yosys with the slang frontend, ASAP7 RVT
at the slow corner, 892.8 ps). The counts below are Yosys's statistics of
``1_2_yosys.v`` from the runs of 2026-12-20 on the RTL of the commit that
adds this file. They include the memories and, at the top, the five
partition instances, which the top keeps as black boxes.

.. list-table:: Cells at each level
   :header-rows: 1

   * - level
     - cells
     - flops
     - clock gates
     - area (um2)
     - of which memories (um2)
     - planned cells
   * - ``ire_slice``
     - 41,787
     - 3,457
     - 9
     - 8,747
     - 3,901
     - 20,000
   * - ``ire_project``
     - 61,379
     - 6,842
     - 44
     - 12,903
     - 5,504
     - 24,000
   * - ``ire_top``
     - 13,970
     - 3,372
     - 0
     - 5,967
     - 4,128
     - 9,000

The engine comes to about 243,000 cells (four slices, the project and the
top), against the plan's 113,000. The plan's figures rest on 0.15 um2 a cell
and a compact mapping. The sign-off configurations carry sizes of 40,000,
48,000 and 18,000, with a bar of 1.5 times each, and every level is inside
it.

Mapping
-------

The multipliers and requantizers set the slice's clock. We synthesized the
slice four ways and timed each netlist in OpenSTA at the slow corner before
any repair (no wires, no sizing).

.. list-table:: Slice mapping trials
   :header-rows: 1

   * - full adders
     - ABC script
     - cells
     - area (um2)
     - worst slack (ps)
   * - none
     - area (``ABC_AREA = 1``)
     - 41,787
     - 8,747
     - -50
   * - none
     - speed
     - 32,710
     - 7,960
     - -347
   * - FA and HA cells
     - speed
     - 27,670
     - 7,163
     - -596
   * - FA and HA cells, Booth
     - area
     - 28,845
     - 7,384
     - -615

The kit's FA and HA cells make ripple chains inside the partial-product
trees, and ABC's area script in this flow maps for delay. With FA cells the
floorplan's repair reached -43.7 ps on the slice after 298 s of sizing and
threshold swaps, with wires still ideal, so placement would have missed.
Without them the floorplan met 892.8 ps on both partitions (+0.5 ps on the
slice, +1.2 ps on the project). We use the first row, as the flow's
configuration gives, and accept 50% more cell area than the smallest netlist.

Expand lanes
------------

``EXPAND_LANES`` changes only the slice. We synthesized it with each value
in the allowed range, with the same flow and settings.

.. list-table:: Slice size against expand lanes
   :header-rows: 1

   * - lanes
     - cells
     - flops
     - area (um2)
   * - 6
     - 39,500
     - 3,325
     - 8,483
   * - 7
     - 40,664
     - 3,391
     - 8,616
   * - 8
     - 41,787
     - 3,457
     - 8,747
   * - 9
     - 42,987
     - 3,524
     - 8,884
   * - 10
     - 44,190
     - 3,590
     - 9,018

A lane costs about 1,200 cells, so the lane count moves the slice by 3% a
step, and the rest of the slice (banks, window buffer, depthwise array,
requantizers and parameters) sets its size. Every value lies about twice
the plan's 20,000, so size alone does not pick one. We set
``EXPAND_LANES = 8``:

* Fewer than eight lanes miss the tile period at 32-128-32. With seven
  lanes an inner tile takes 80 x 32 x 128 / (4 x 7) = 11,703 cycles
  against the target of 11,300.
* More than eight need a second 64-bit expand weight word in each cycle,
  which the single-port weight macro cannot give, and nine or ten lanes do
  not divide the 32 channels of a slice.

The planned slice size is therefore corrected to about 42,000 cells rather
than the logic changed. The lane count is set by the default of the
parameter in ``ire_slice``.
