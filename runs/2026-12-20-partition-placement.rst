Partition placement, 2026-12-20
===============================

Both partitions ran from synthesis through detailed placement with the
flow's configuration (8 threads for the slice, 6 for the project), at the
outlines in their configurations: slice 140 x 144 um, project 184 x 166 um.
Timing is at SS with scan flops, clock gates, derates and uncertainty, and
ideal clocks.

.. list-table::
   :header-rows: 1

   * - level
     - global placement WNS
     - detailed placement WNS
     - TNS
     - utilization
     - SLVT
     - scan
   * - ``ire_slice``
     - -56.6 ps
     - -5.6 ps
     - -109 ps
     - 49.1%
     - 1.3%
     - 3,455 flops, 6 chains of at most 576
   * - ``ire_project``
     - -104.1 ps
     - -13.7 ps
     - -130 ps
     - 49.1%
     - 8.4%
     - 6,842 flops, 12 chains of at most 571

The worst paths before repair were the expand lanes' multipliers behind the
broadcast pixel register (slice) and the project lanes' multipliers behind
the one activation register that feeds all 32 lanes (project):

::

   -104.1  22  u_array/activation[3]  u_array/g_lane[29].u_lane/product[12]

The setup repair after global placement (``flow/scripts/resize_post.tcl``)
brought them to -5.6 ps and -13.7 ps after legalization, so no RTL change
was needed at this stage. The project's activation register is still the
start of its ten worst paths; replicating it per group of lanes is the
change to make if the clock tree or routing takes the margin away.

Outline. Both partitions placed at 49.1%. With 3 points of growth assumed
from placement to routing, the summary of each run asks for a core of
19,580 um2 (slice, now 19,534) and 29,827 um2 (project, now 29,749), so the
outlines stand. The growth is an assumption until a routed run measures it.

Pictures: ``runs/pictures/ire_slice_place.png`` and
``runs/pictures/ire_project_place.png``, cells coloured by unit.

Not run: clock tree, routing, hold repair, and the floorplan check on these
databases, which CI runs on the slice's global placement.
