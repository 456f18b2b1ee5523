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
slice is being rebuilt from its tree stage with both changes.
