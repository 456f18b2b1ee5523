Closure, first round, 2026-12-21
================================

This round went after the causes found in the third pass: the clock trees,
the partition views, routing convergence, the top's slew, setup and port
skew, the IR drop over the partitions, flat timing in shift mode and the
undecided ``rtl`` check. The slice and the top were rebuilt and signed off
as validation runs, the project was rebuilt through detailed routing. None
of these layouts is the closure layout: the A1 provisions (run record
2026-12-21-a1-provisions) change synthesis at every level, so every level
must be built again from its RTL.

Partition views without wires
-----------------------------

The partition views were written after ``extract_parasitics`` alone, which
leaves the timer without wires::

   Found 51740 unannotated drivers.
   LAT after extract_parasitics: mean 150.8 max 204.3 n 3589
   LAT after read_spef: mean 205.9 max 274.3 n 3589

So every view so far carried clock-to-output and latency without wire
delay, and the top's tree was balanced against partition latencies about
55 ps short. Flat timing showed it as partitions clocked late (registers at
414 to 541 ps against the top's 344 to 451 ps). ``abstract.tcl`` now
writes the extraction as SPEF and reads it back (commit 6b0099b), and also
writes each partition's mean register latency beside its view for the top's
tree.

Clock trees
-----------

Slice. Clock gates are copied to the leaves: each gate's registers are cut
into groups of at most 24 within 40 um, a proxy flop stands for each group
in the register tree, and the gate copy takes the place of its proxy's leaf
buffer. Memory and spare buffers were moved from the memory pin to the leaf
buffer whose feed they share. At placement, slow corner, clock port driven
by the SDC's ``BUFx2``:

.. list-table::
   :header-rows: 1

   * - sinks
     - first attempt (buffers at the pin)
     - rebuilt (buffers beside the leaf buffer)
   * - free registers
     - 251 to 320 ps
     - 244 to 300 ps
   * - gated registers
     - 257 to 300 ps
     - 249 to 300 ps
   * - memories
     - 261 to 373 ps
     - 278 to 326 ps
   * - spare flops
     - 238 to 366 ps
     - 238 to 285 ps

The builder put 2 delay buffers at the slice's root before and none now.
Routed and extracted, the slice's sign-off run gives a mean latency of
219.6 ps (238.2 ps on the layout of commit c406ab1), clock slew 45.6 ps and
port skew 19.0 ps, but the memory buffers placed beside the leaf buffers
drove the wire to the macro themselves::

   1   26.2178    0.0257    0.0987    0.1899 ^ clkbuf_memory_5/Y (BUFx12_ASAP7_75t_L)
                  0.0242    0.0070    0.1969 ^ u_dw_param1/u_macro/clk (fakeram_32x46)
   -0.0106   slack (VIOLATED)

The memory clock came 85 ps after the registers that write it, and hold
missed by 10.6 ps at 13 memory inputs at FF. Two more placements were
tried at the clock tree stage of the slice:

.. list-table::
   :header-rows: 1

   * - memory buffer at the pins, fed from
     - registers
     - memories
   * - the nearest leaf buffer's output
     - 242 to 300 ps
     - 310 to 348 ps
   * - the net above the leaf's feed
     - 247 to 317 ps
     - 214 to 277 ps

From commit 1467107 the buffer stands at the pins, fed from the net above
the leaf's feed, which leaves the memories early rather than late at
placement. That version has not been routed.

Project. The builder puts the 44 gates on a tree of their own, builds a
tree under each, and pads the free registers' root with 19 delay buffers;
its registers measured 376.5 ps flat. Three ways of moving the gates to the
leaves were tried, each at the clock tree stage:

.. list-table::
   :header-rows: 1

   * - attempt
     - gates
     - outcome
   * - proxy flop for each group of 24, gate on the proxy's leaf feed
     - 244
     - level-3 nets with up to 61 loads; one leaf buffer took 257.9 ps; free
       registers 318 to 515 ps, gated 322 to 522 ps; setup -30.7 ps after
       repair at global routing, when stopped
   * - gate copy beside every leaf buffer that drives its registers
     - 1,652
     - stopped at the count
   * - groups moved to their centre for the tree, copy beside each group's
       leaf
     - 598
     - setup -37.5 ps after 1,530 repair passes, when stopped
   * - gates moved to the core's centre before the tree
     - 44
     - the builder still put 19 delay buffers at the root

The project therefore keeps the builder's own gate trees (commit 338de86).
Its tree latency stays over the 280 ps budget, and the item stays open.

Top. The partition clock pins leave the tree. A ``BUFx16f`` at the port
drives the tree and a branch of ``BUFx12`` to each partition pin, and every
leaf of ``clk`` gets delay cells until its mean arrival meets the latest,
partitions with their views' latency. On the validation run's tree, at the
clock tree stage::

   Clock tree: 175 groups from 325.4 to 494.4 ps before balancing
   Clock tree: balance round 4, 832 delay cells, 24.2 ps a cell, groups from 482.0 to 558.4 ps

Top validation run
------------------

The top of commit 6b0099b was built on the views of the third pass's
partitions (c406ab1 and e2eb799), written again with the SPEF read back,
and signed off without DRC, gate-level runs, mutants, coverage and the
testbench. Its detailed route went from 7,671 violations to 0 in nine
passes, in 63 minutes on 8 threads. The sign-off run gives SIGNOFF FAIL with
18 of its 23 checks passing, LVS, equivalence, crossings and routing among
them. The ``rtl`` check now proves every item; it fails only because that
commit still carried the pending row of the undecided check.

.. list-table::
   :header-rows: 1

   * - item
     - layout of 66a0322
     - layout of 6b0099b
   * - setup, func, SS
     - -2.9 ps at 2 endpoints (``in_valid``)
     - -19.8 ps at 9 memory inputs; -40.4 ps at ``scan_out[5]``
   * - hold, FF
     - +14.1 ps
     - -0.5 ps at 1 endpoint
   * - slew over 320 ps, SS
     - 5 pins on 73 to 152 um channel nets
     - 32 pins on two placement buffers with 35 and 78 loads
   * - port registers' clock spread, SS
     - 59.1 ps at 254 of 545
     - 61.6 ps at 2 of 531 (the START and core-reset synchronizers)
   * - clock slew, TT
     - met
     - 117.8 ps at the 25 pins of one leaf
   * - mean clock latency
     - not recorded
     - 445.6 ps

The long-wire repair cleared the five channel nets. The new slew pins hang
on two high-fanout nets that placement buffered, and the top's repair now
splits every net over 24 loads (commit b3bf11a, not yet run). The clock slew
at one leaf (``clkbuf_leaf_97_clk``, 31 pins in 31 x 22 um, behind a chain of
five delay cells) is not yet traced.

Flat timing of that top with the same partitions, at SS in func::

   FLAT setup_wns_ps -25.7
   FLAT hold_wns_ps 34.4
   FLAT insertion_min_ps 436.1 project_dw_data[231]$_DFF_P_/CLK
   FLAT insertion_max_ps 561.1 u_slice0/u_halo/u_macro/wclk
   FLAT skew_ps 125.0
   FLAT partition u_slice0 entry_ps 293.4 internal_max_ps 268.1
   FLAT partition u_project entry_ps 195.4 internal_max_ps 368.3

.. list-table::
   :header-rows: 1

   * - flat, SS
     - third pass
     - closure round
   * - setup
     - -61.0 ps (TNS -9,500 ps)
     - -25.7 ps (TNS -155.6 ps)
   * - insertion
     - 344 to 541 ps
     - 436 to 561 ps
   * - skew
     - 197.2 ps
     - 125.0 ps
   * - slices' own trees
     - 287.8 to 294.4 ps
     - 268.1 ps
   * - project's own tree
     - 376.5 ps
     - 368.3 ps

Routing convergence
-------------------

Global routing with the platform's 0.25 on every layer put the project's
wires 32% on M2 and M3 and under 12% on M4 and M5, and its detailed route
started at 14,944 violations. The partitions now reduce M2 by 0.6, M3 by
0.45 and M4 and M5 by 0.15. Global routing demand moved up:

.. list-table::
   :header-rows: 1

   * - project, global route demand
     - M2
     - M3
     - M4
     - M5
   * - 0.25 on every layer
     - 207,316
     - 261,000
     - 75,530
     - 33,942
   * - 0.6, 0.45, 0.15, 0.15
     - 133,860
     - 216,745
     - 148,973
     - 89,446

The slice's detailed route went 5,889, 472, 244, 4, 3, 3 and 0 violations in
seven passes, against 7,233 in the first pass on the layout of commit
c406ab1.

Top slew and setup
------------------

The five slew pins of the routed top were at the ends of channel nets of 73
to 152 um driven by ``BUFx2`` and ``INVx1`` cells. A repair after detailed
routing was tried first on that layout: extraction, ``repair_design`` (65
buffers in 49 nets) and ``repair_timing``, then an incremental global route
and detailed routing. The incremental global route gave every net new
guides, and the detailed router started over at 422,607 violations in its
first pass, so the repair moved ahead of detailed routing: every wire over
60 um is buffered after global routing (``global_route_post.tcl``). The
setup miss from ``in_valid`` is fixed in the RTL (commit 18cb837).

IR drop
-------

``make ir-spread`` feeds each partition's current over its M5 straps as its
own run does. It reproduces the sign-off tool's midpoint figure (4.1674%
VDD) and reads, on the layout of commit 66a0322:

.. list-table::
   :header-rows: 1

   * - rail
     - worst partition
     - top at its straps
     - partition's own
     - sum
   * - VDD
     - u_slice3
     - 4.377%
     - 0.407%
     - 4.783%
   * - VSS
     - u_slice0
     - 3.315%
     - 0.368%
     - 3.684%

The top's M6 to M8 straps are now twice as dense (commit 02f6708). On the
closure round's top, with the partitions' power counted (310.7 mW), the
sign-off run reads 1.76% VDD and 1.71% VSS, and the own check:

.. list-table::
   :header-rows: 1

   * - rail
     - worst partition
     - top at its straps
     - partition's own
     - sum
   * - VDD
     - u_slice1
     - 1.271%
     - 0.407%
     - 1.678%
   * - VSS
     - u_slice0
     - 1.126%
     - 0.368%
     - 1.494%

The first sign-off run of that top read 1.06% because the partitions' own
sign-off reports were not beside it, so it counted no partition power; the
figures above come from a second run of power and ir with them. Both
pending IR rows are gone, since nothing fails under them on this grid.

Not done or not checked
-----------------------

* The project's rebuild of commit 338de86 was still in the repair after
  global routing at the end of this round, so its detailed route, layout
  and sign-off run are missing.
* The top's own Liberty for chip integration has unusable clock arcs, not
  yet traced (``make handoff``).
* The top's validation run was built on the old partition views and
  signed off without DRC, gate-level runs, mutants and coverage.
* The repair after detailed routing is not in the flow.
