Partition clock trees and slice routing, 2026-12-20
===================================================

A first pass beyond placement (issue of the first full pass), with the
stock tree builder and the settings that the sign-off notes ask for: the
stock repair after the tree is skipped, and ``flow/scripts/cts_post.tcl``
reads the SDC again with ``clock_tree_built`` set, so that the port
budgets count from the built tree, then repairs setup and hold (20 ps hold
margin, slow and fast corners) and legalizes. The slice ran on commit
64f9b97 plus the clock-tree settings; its placement there came to -5.8 ps,
against -5.6 ps on commit a897c5e (the RTL differs only in the Icarus
rewrite of one assignment).

.. list-table:: After the clock tree and its repair
   :header-rows: 1

   * - level
     - setup WNS (SS)
     - hold WNS
     - hold repair
     - utilization
     - SLVT
   * - ``ire_slice``
     - 0.0 ps
     - +20.0 ps
     - 1,365 endpoints, 2,950 buffers
     - 51.3% (49.2% placed)
     - 3.0%
   * - ``ire_project``
     - -61.6 ps
     - +20.0 ps
     - 2,437 endpoints, 4,764 buffers
     - 52.6% (49.1% placed)
     - 10.0%

Most hold buffers sit on shift paths, from one scan flop's output to the
next one's scan input, which the flow times with the scan enable left free.

The project's 1,121 failing endpoints are all scan-enable pins, for example

::

   -61.6   u_array/weight_word[24]/SE

The flow times the scan enable at 892.8 ps with the partition's functional
budget for scan ports (40% outside). In sign-off the enable is 0 by case
analysis in ``func`` and shift runs at 10 ns, so these paths never switch
at that rate. The top's SDC already leaves the enable's setup to the shift
mode in the flow's own branch; the partitions' SDCs need the same, and the
project's tree must then be rebuilt. Not done in this run.

Utilization. The tree and hold repair added 2.1 points on the slice and
3.5 on the project, against the 3 points assumed for the whole of
clock tree, repair and routing. The project will land above 52% once
routed unless the hold buffers on shift paths shrink (for example with a
scan-enable setting that stops shift paths being timed at the core period)
or its outline grows by about 2%.

The project's routing was stopped before detailed routing: the slice's
detailed router took 15.7 GB, and the project's would have run beside it.
