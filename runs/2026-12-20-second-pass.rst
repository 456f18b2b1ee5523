Second full pass
================

The second pass rebuilds the slice and the project from placement with a
buffer on every scan port, and routes the top with its chains walked in
vertical bands. It started on commit e2eb799.

Scan port buffers
-----------------

The first slice sign-off run failed ``electrical`` on five scan ports that
met a flop without a buffer. The flow buffers ports at the start of global
placement, before the stitch, when the scan ports drive nothing or are
tied, so only the ports that hold repair happened to buffer passed. The
stitch now puts a ``BUFx4`` between each scan port and its chain (commit
e2eb799). On the rebuilt slice, ``electrical`` passes on every port, and
the pending row for it was removed.

Top input strip
---------------

The first top's detailed route was still at 685 violations after six passes.
Its report after the fifth pass placed all 840 violations of that pass in a
strip at x 185 to 225 um and y 10 to 20 um, and four in five of them named
``u_stream_in`` nets. That strip lies between the input buffer memories and
the south edge, 10 um high, and holds the input stream's 256 port buffers,
its registers and 281 hold buffers. The strip is now 24 um (commits b590e86 and 1da2924,
``TOP_MEMORY_LIFT``), with 12 um left above the memories.

Slice, layout of commit e2eb799
-------------------------------

The slice was placed again (777 s), given its tree (726 s, +13.9 ps at SS
after repair, 50% in the flow's count) and routed (4,407 s, of which the
global route and its repair took 1,358 s; 0 violations after the detailed
route). Its whole sign-off run ended ``SIGNOFF FAIL`` with 24 checks passing:

::

   fail drop/VDD: 0.632 % (at most 0.5), 4.42 mV at clkbuf_memory_8 (11.988, 87.21)
   fail slew/func/TT: 69.907 ps (at most 60), spare_23_sdfhx1_24/CLK; 5 of 3580 pins over

.. list-table:: Slice sign-off figures, first and second layouts
   :header-rows: 1

   * - figure
     - commit c8f62f2
     - commit e2eb799
   * - setup, SS
     - +8.5 ps
     - +25.4 ps
   * - hold, FF
     - +14.2 ps
     - +6.9 ps
   * - clock arrival at SS / skew
     - 237 ps / 76 ps
     - 243 ps / 47 ps
   * - worst clock slew, TT
     - 195 ps
     - 69.9 ps
   * - IR drop, VDD
     - 0.48%
     - 0.63%
   * - utilization
     - 51.3%
     - 51.3%
   * - wire length
     - 200,911 um
     - 200,606 um
   * - failed checks
     - clocks, electrical
     - clocks (pending), ir

The memory clock buffers of commit ab64ef2 fixed the slew at the spare
flops that had shared a leaf with two memories, and skew fell from 76 to
47 ps. They brought a new fault. Each buffer copied the leaf buffer
(``BUFx12``) and stood at the memory's clock pin, which the legalizer put at
the row end beside the macro, where the rails are fed from one side. The one
beside the halo memory read 4.42 mV of static drop. The buffers drive one
pin each, so they are now ``BUFx4`` and stand 3 um into the rows.

The remaining slew was at ten spare flops of two spare groups at the east
end of a 30 um leaf (``clknet_leaf_17_clk_regs``, 12 sinks), which the tree
builder had clustered with two registers far to the west. The spare flops
are now set aside before the tree, as the memories are, and each spare group
gets a ``BUFx4`` from the feed of its nearest leaf (commit c406ab1). The
slice was rebuilt from its tree stage with both changes.

Slice, layout of commit c406ab1
-------------------------------

The tree stage set aside 10 memory and 125 spare clock pins and gave each
memory and each of the 25 spare groups a ``BUFx4`` of its own; repair left
+14.4 ps of setup at SS. The global route had no overflow and its repair
added 75 hold buffers (+11.6 ps in the flow's report). The global route was
held stopped for 17 minutes so that the project's and the top's detailed
routes, which needed the memory, could run first. The detailed route went
from 7,233 violations to 751, 406, 7 and 0 in 29 minutes.

.. list-table:: Slice sign-off figures, second and third layouts
   :header-rows: 1

   * - figure
     - commit e2eb799
     - commit c406ab1
   * - setup, SS
     - +25.4 ps
     - +26.3 ps
   * - hold, FF
     - +6.9 ps
     - +12.0 ps
   * - clock arrival at SS / skew
     - 243 ps / 47 ps
     - 238 ps / 39 ps
   * - worst clock slew, TT
     - 69.9 ps
     - 37.9 ps
   * - IR drop, VDD / VSS
     - 0.63% / 0.59%
     - 0.41% / 0.37%
   * - utilization
     - 51.3%
     - 51.4%
   * - wire length
     - 200,606 um
     - 201,178 um

The worst VSS drop is still at ``clkbuf_memory_8``, now 2.58 mV, at
x = 12.6 um, which is 0.6 um east of the old buffer: the 3 um offset was
mostly taken back by legalization. The worst VDD drop moved to the memory
``u_dw_param1/u_macro`` (2.85 mV). The first sign-off run on this layout
failed only on the two pending rows, under which nothing failed any more,
and the rows were removed. The whole run with the pending list empty then
gave:

::

   PASS  clocks       10 of 10 items passed, 390 s
   PASS  ir           2 of 2 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1242 s
   SIGNOFF PASS ire_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are in ``runs/signoff.csv``.

Own checks on this layout: ``scripts/scan_check.py`` passed its 6 chains
(3,455 flops, longest 576), and ``scripts/targets.py`` passed utilization
(51.39%), SLVT share (10.09%), spare area (2.285%) and spare reach
(19.77 um).

::

   SCAN PASS level ire_slice: 6 chains, 3455 flops, longest 576, 0 failures
   TARGETS PASS

Project, layout of commit e2eb799
---------------------------------

The project was placed (1,820 s), given its tree (1,092 s, +15.0 ps of
setup at SS after repair, 52.3%) and routed globally with no overflow (M2
and M3 at 32% and 31% of their resources, M4 at 12%, M5 at 6%). The global
route's repair added 164 buffers and 119 hold buffers and took 62 minutes
under load. Its detailed route is slow:

::

   [INFO DRT-0199]   Number of violations = 14944.
   [INFO DRT-0267] cpu time = 04:51:31, elapsed time = 00:55:44, memory = 21264.68 (MB)

The passes after that left 2,289, 1,724, 111, 42, 7 and 4 violations.
The route was still in its later passes, at 4 violations after the
eighth, when this pass stopped, so the project has no GDS and no sign-off run
yet, and the top's GDS merge still waits for it. Global-route layer adjustments that move wires from M2
and M3 to M4 and M5 are the next thing to try; they are not yet tried.

Top, layout of commit 1da2924
-----------------------------

The top ran on the slice's routed view of the first layout (commit c8f62f2)
and the project's tree-stage view of this pass, so that it could route while
the project did. Its chains were walked in vertical bands (five of 616 to
620 flops on ``clk`` and one of 300 on ``hclk``), and 52 spare groups made
2.60% of its own cell area. After its tree it had +5.1 ps of setup at SS,
and its global route had no overflow (7.3% of resources used), with hold
repair on 255 endpoints (247 buffers).

With the 24 um strip, its detailed route closed, under load, in 85 minutes:

.. list-table:: Top detailed route, violations after each pass
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - first top (10 um strip)
     - 7,193
     - not read
     - not read
     - not read
     - 902
     - 840
     - 685
     - stopped
   * - this top (24 um strip)
     - 7,141
     - 1,204
     - 922
     - 28
     - 6
     - 2
     - 2
     - 0

The routed top has 400,688 um of wire and 225,333 vias. The flow's final
report, on the same views, gives -3.1 ps of setup (TNS -9.0 ps) and no hold
violation. Its GDS merge first stopped because the project's GDS did not
exist yet.
