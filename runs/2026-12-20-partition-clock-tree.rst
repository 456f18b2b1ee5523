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

Slice routing
-------------

The slice then ran through global and detailed routing and the flow's
final report (extracted parasitics, ``6_finish.rpt``).

.. list-table:: ``ire_slice`` routed
   :header-rows: 1

   * - figure
     - value
   * - global route overflow
     - 0 (M2 27.8%, M3 30.2%, M4 11.3%, M5 6.8% used)
   * - repair after global route
     - setup +0.003 ps, hold +20.1 ps
   * - detailed route
     - 0 violations, 202,345 um of wire, 412,049 vias, 43 min on 8 threads, 16.3 GB peak
   * - antennas
     - 0 net and 0 pin violations
   * - setup after extraction (flow report)
     - -16.3 ps worst, -41.7 ps total, 6 endpoints
   * - hold after extraction
     - no violation
   * - slew
     - 3,268 pins over the limit
   * - clock latency
     - up to 413 ps at a flop, against 280 ps for a partition's tree

What this pass shows, for the next one:

* Timing moved by -16 ps from the tree to extraction, so placement needs
  more margin than the 5% bar, or repair after detailed routing.
* The tree is far over its 280 ps budget with the stock builder and the
  platform's clock wire estimate. The sign-off notes report 260 to 300 ps at
  this size with ``set_wire_rc -clock -layer M5`` and a BUFx12 tree, and
  the SRAM clock pins hung on the register tree after it is built.
* The slew misses are the scan inputs. Chains are not stitched yet:
  ``flow/scripts/scan_replace.tcl`` ties the SI pins of each chain's 576
  flops to that chain's ``scan_in`` net (``.SI(scan_si_0)`` and so on in
  ``6_final.v``), so each net has a slew of 6.5 to 7.4 ns. Stitching by
  placement removes them.

The project's routing was stopped before detailed routing: the slice's
detailed router took 16.3 GB at its peak, and the project's would have run
beside it.
