First full pass, 2026-12-20
===========================

The pass of the issue of the first full pass on commit c8f62f2 (flow) and
6e03b17 (RTL): scan stitched by placement, spare groups, a clock tree with
the memories on the register leaves, and every level routed and streamed to
GDS. The build folder was empty, so every level ran from synthesis.

Scan stitching
--------------

``flow/scripts/scan_stitch.tcl`` runs after global placement. Every chain
traces from its ``scan_in`` port to its ``scan_out`` port in the floorplan
check, and the shift simulation (``scripts/scan_check.py``) flushed every
chain of the placed slice and project netlists.

::

   Scan: chain 0 on clk: 576 flops        (slice, chains 0 to 5, 3,455 flops)
   Scan: chain 36 on clk: 620 flops       (top, chains 36 to 40 on clk)
   Scan: chain 41 on hclk: 300 flops
   SCAN PASS level ire_slice: 6 chains, 3455 flops, longest 576, 0 failures
   SCAN PASS level ire_project: 12 chains, 6842 flops, longest 571, 0 failures

The first try stopped on ``ODB-0372``: the shared tie-off of the SI pins was
still dont_touch when the stitch moved the pins. The second stopped in the
spare script, which read ``TIELO_CELL_AND_PORT``, a variable that the place
stage erases. At the top the bands of the walk run east to west across the
partitions, so some scan hops span a partition. Repair buffered them with
buffers over the project, which legalization could not move out within its
default reach (``DPL-0036`` on ``wire8353``, ``wire8334``, ``place7128``).
The top now legalizes with a reach of 100 um. A walk in vertical bands at
the top would keep the hops in the channels; it needs a change to the
stitch script that every level shares, so it waits for the next rebuild of
the partitions.

Spares
------

.. list-table:: Spare groups after global placement
   :header-rows: 1

   * - level
     - groups
     - units a group
     - area
     - share of the cell area
   * - ``ire_slice``
     - 25 (5 x 5 grid)
     - 5
     - 134.9 um2
     - 2.46%
   * - ``ire_project``
     - 42
     - 4
     - see the targets run
     - 2.51% (placed)
   * - ``ire_top``
     - 51 (greedy, 20 um reach)
     - 1, and 2 in the first groups
     - 61.5 um2
     - 2.58%

A grid at the top first put 78 groups of one unit, 3.5% of the cell area,
most of them on the partitions, and one group could not be legalized. The
greedy cover among free spots replaced it.

Clock tree
----------

The first tree used RVT ``BUFx12`` on the clock layers' wire estimate. Its
latency at the slice's flops ran from 301 to 383 ps, and 448 ps at a memory
clock pin. Trees built on the same placement in a scratch session, with the
memory pins set aside and no repair:

.. list-table:: Slice tree trials (SS, port driver included)
   :header-rows: 1

   * - buffers and clustering
     - flop latency
     - skew
     - tree buffers
   * - RVT, stock clustering (the flow's first run)
     - 301 to 383 ps
     - 82 ps
     - not counted
   * - RVT, 30 sinks within 60 um
     - 283 to 367 ps
     - 84 ps
     - 256
   * - LVT, stock clustering
     - 236 to 321 ps
     - 85 ps
     - 434
   * - LVT, 30 sinks within 60 um
     - 234 to 304 ps
     - 70 ps
     - 256

The flow now builds the last of these. The port driver (``BUFx2`` into the
clock pin) takes about 53 ps of each figure, which the top's own buffer
replaces.

Hold repair
-----------

With the chains stitched, nearly every shift hop is a hold path, and the
first repair after the tree put in 3,494 buffers in the slice and 12,683 in
the project. The repair may now use the kit's delay cells, which the
platform bars together with the other ``xp`` cells:

.. list-table:: After the tree and its repair (flow report, SS)
   :header-rows: 1

   * - level
     - setup WNS
     - hold WNS
     - hold cells
     - tree cells
     - spares
     - utilization
   * - ``ire_slice``
     - +15.0 ps
     - +17.0 ps
     - 1,477 ``HB4xp67``
     - 376
     - 1,025 cells
     - 51.2%
   * - ``ire_project``
     - +14.2 ps
     - +20.0 ps
     - 4,970 ``HB4xp67``
     - 929
     - 1,722 cells
     - 52.4%

Setup is repaired to 15 ps from the tree on, because extraction after
detailed routing cost the first routed slice 16 ps.

Slice routing and sign-off
--------------------------

The slice was routed and finished on commit c8f62f2 of the flow; the final
stage tied the spare cells' supplies (commit ab64ef2 adds the hook to the
flow). Global routing ended with no overflow (M2 27.8%, M3 30.1%, M4 11.5%,
M5 6.1%), and its repair to the 15 ps setup margin took 21 minutes. The
detailed router ended with no violations in 69 minutes (200,911 um of wire,
407,504 vias). The flow's final report, with extracted parasitics, gave
+8.5 ps of setup at SS and no hold violation.

``signoff run signoff/ire_slice.toml -j 3 --record``, 50 minutes:

::

   SIGNOFF FAIL ire_slice (not signed off): 25 passed; failed: clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail slew/func/TT: 195.27 ps (at most 60), spare_23_sdfhx1_32/CLK; 44 of 3580 pins over
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0],
        scan_out[1], scan_out[2], scan_out[3], scan_out[4]

.. list-table:: Slice sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF
     - +8.5 / +270.6 / +361.0 ps
   * - hold slack, worst (FF)
     - +14.2 ps
   * - setup slack, shift SS
     - +4.65 ns
   * - clock arrival at the port registers / skew (SS)
     - 237 ps / 76 ps
   * - utilization (routed)
     - 51.3% (49.8% placed)
   * - static IR drop
     - 0.48% VDD, 0.44% VSS (limit 0.5%)
   * - power (TT, workload)
     - 56.4 mW, of which memories 45.4 mW
   * - gate-level simulation
     - 24 of 24 items, every start state
   * - line and branch coverage, mutants
     - 98.6%, 98.9%, 100%

Both failures are listed in signoff/pending. The clock slew misses are the
spare flops of the leaf that also drove the clock pins of ``u_bank0`` and
``u_bank1``; the memories now get a clock buffer of their own, which the
slice takes at its next rebuild. The port buffer misses are scan ports that
the stitch joins straight to a flop. The first attempt at this run had
stopped the grid and IR checks on 1,800 unconnected supply pins of the
spare gates, which ``global_connect`` skips while they are dont_touch.

Own checks on the routed slice: ``scripts/scan_check.py`` passed (6
chains, 576 flops at most, 208 to 341 buffers and delay cells a chain, 73 s),
and ``scripts/targets.py`` passed (utilization 51.33%, SLVT 9.65%, spares
2.29% of the cell area, every cell within 19.9 um of a group).

Project routing, first try
--------------------------

The project's first global route, on the tree that hung its memories on
register leaves, needed a repair to hold that did not end:

::

   [INFO RSZ-0046] Found 294 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -191.541 | -32279.250 | u_weights1/u_macro/wd_in[61]

The weight and staging memories' clock pins sat on the same leaf nets as
nearby flops, whose wire to the memories' pin columns and the pins' own
load made the memories' clocks late once the wires had their global-route
parasitics. The run was stopped after 50 minutes of hold repair. The tree
stage now gives each memory a buffer of its own beside its clock pin, fed
from the net of the nearest leaf buffer (commit ab64ef2). On the rebuilt
tree the project came to +15.0 ps of setup and +19.1 ps of hold at 52.3%.
Its second global route had no overflow (M2 32.2%, M3 31.3%, M4 11.7%, M5
5.7%), and its repair took 34 minutes, to a worst hold slack of +8.7 ps at a
scan input. Its detailed route had not finished when this record was
written.

Top
---

The top first ran on the partitions' placed views to try its hooks. Two
of its runs stopped in legalization (``DPL-0036``): first a spare group that
the grid had put on the project, then three repair buffers of long scan
hops over the project (see Scan stitching). Its tree on those views put the
top's flops at 5.0 ns of latency, because a placed view has no tree and its
clock pin's path to the registers runs through one unbuffered net of 3,400
sinks; the tree builder balanced the top's flops to that.

The top then ran on the slice's routed view and the project's tree-stage
view (``make abstracts ABSTRACT_STAGE_ire_project=4_cts``), which carry
their trees' latency (``min_clock_tree_path`` and ``max_clock_tree_path``).
Its first global route stopped in pin access:

::

   [ERROR DRT-0073] No access point for u_project/dw0_data[0] (ire_project).

The plan snaps each macro to the M4 tracks by its first signal pin, which
for the project is an M5 pin on its south edge, and left its M4 pins 18
database units off the tracks. The top now moves each partition on to both
its M4 and M5 tracks (commit ab64ef2). On that run the tree gave 7.5 ps of
setup at SS after repair, with the top's flops at about 433 ps of latency
and the project's clock pin at 156 ps.

The shift simulation of the whole engine, on the top's netlist after its
tree, the routed slice's netlist in the four slices and the project's
netlist after its tree, flushed all 42 chains (645 s in Icarus):

::

   SCAN PASS level ire_top: 42 chains, 24058 flops, longest 620, 0 failures

The top's global route had no overflow (7.4% of the resources used), its
repair took 277 s (hold on 197 endpoints), and its detailed router went from 7,193 violations after
its first pass to 685 after its sixth (403,240 um of wire); it was still
running, as was the project's, when this pass stopped.

Not run in this pass: the routed top and project, their GDS and whole
sign-off runs, flat timing across the levels and the top's targets. They
wait for the project's detailed route.
