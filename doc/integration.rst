Chip integration
================

The chip places Fatwood-IRE as one hard macro, ``ire_top``, with its four
``ire_slice`` partitions and its ``ire_project`` partition already inside
it. The engine needs two clocks (``clk`` at 892.8 ps and ``hclk`` at
2.5 ns), two resets, the 256-bit input and result streams, an AHB-Lite
subordinate port, an interrupt, 42 scan chains and the supply on M9. This
note gives what the chip team needs to place, connect, supply, time and
test it, and names the run that each figure comes from.

Every figure of a routed layout below comes from the A0 layouts that are
routed and signed off today: the slice of commit c406ab1, the project of
commit e2eb799 and the top of commit 66a0322, built on the partitions'
routed views (Third pass: every level routed and signed off). The flow has
changed since then. The top's clock tree and supply grid and the partition
views are built differently at the current commit, and no top has been
routed that way yet. Where this matters, the section says so.

Views
-----

``make handoff REV=A0`` writes the views of each level from its routed
database and its sign-off run into ``build/handoff/A0/LEVEL``, with a
manifest that gives the sha256 and size of every file, the commit, the
sha256 of each database and the verdict of each sign-off run. The views are
not committed. The script copies each input before reading it and stops
without writing a view when an input is missing, when the database or the
GDS differs from the one that the sign-off run read, when the final netlist
differs from the netlist of the database, when a line of the parasitics
names nothing in the design, or when a session fails. ``make handoff-bad``
shows it stopping on a sign-off run without its TT parasitics.

The A0 set was written on 2026-12-21 at commit 08b814b, with this note's
scripts not yet committed. It holds 33 files, 951 MB, and took 19.9 minutes
in 15 openroad sessions of two threads each. Its databases and GDS are the
ones that the sign-off runs read. Its SDC files were compared once with the
constraints that the sign-off runs timed at SS, and they agree line for
line, in ps in place of ns, apart from the order of the memory derates.

.. list-table:: Views of each level
   :header-rows: 1

   * - file
     - contents
     - written from
   * - ``LEVEL.gds``
     - layout; the top's holds the partitions' layouts
     - the flow's final GDS
   * - ``LEVEL.lef``
     - abstract, every layer used inside blocked
     - the routed database
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model with the clock tree inside (libraries ``LEVEL_slow``,
       ``LEVEL_typical``, ``LEVEL_fast``)
     - the routed database, one openroad session per corner
   * - ``LEVEL.v``
     - final netlist without physical cells
     - the flow's final netlist
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics
     - the sign-off run's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, in ps and fF
     - the level's SDC with the sign-off mode set

The timing models are written the way the top reads its partitions. Each
corner has a session of its own, because with several corners loaded the
fast view took the slow clock-to-output. The SDC is read without
``set_driving_cell``, because the model would otherwise fold the driving
cell into every arc, and every clock port gets a 15 ps input transition.
The extraction is read back as SPEF before the model is written. Note that
the partition views that the routed top of commit 66a0322 was built and
signed off on were written without that step (before commit 6b0099b), so
they lacked wire delays. The slice's slow view of the hand-off gives a mean
register latency of 205.9 ps at SS, against 150.8 ps without the SPEF in the
run recorded with commit 6b0099b. The top's model in the hand-off is written on the new partition
views, so it matches them rather than the views of the top's sign-off run.
The partitions' LEF files are the same as in that run.

The SDC of each mode is written by the timer after the level's SDC is read
with ``SIGNOFF_MODE`` set, on the final netlist with the sign-off run's SS
parasitics. The port delays are given against the clock pin of the register
nearest the mean clock arrival (``-reference_pin``), as in the sign-off run,
and clocks are propagated. In ``shift`` the case analysis on ``scan_en`` is
applied after the SDC has been read, because OpenSTA passes no clock edge
through a clock gate whose SE is held at 1 and would leave the gated
registers out of the mean. The reference pins then agree with the sign-off
run's in both modes. The timer writes without a unit, so the first line of
each file is ``set_units -time ps -capacitance fF -resistance kOhm``. A
reader whose first library is in ns must honour that line.

The sign-off runs extract one RC corner, so the three SPEF files of a level
hold the same parasitics. The corners differ only in the cell libraries.

The kit's memory macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram_32x46``, ``fakeregfile_128x64``) are not in the hand-off. The chip
takes their LEF and Liberty from the ASAP7 platform. They have no layout,
so the GDS holds empty cells of those names, which the chip's stream-out
must allow as the flow's merge does.

A1 is built and signed off in folders of its own (the flow in
``build/a1/flow``, the sign-off runs as ``LEVEL_a1``). None of them exists
yet, so ``make handoff REV=A1`` stops and lists the 21 missing inputs.

Outline
-------

The partitions' outlines are set in their flow configurations. The top's is
worked out at its floorplan from the partitions' abstracts, with 8 um
margins and 12 um channels (Fatwood-IRE specification, section Floorplan).
Each die area is locked as a goal of its level's sign-off limits, which it
must not exceed.

.. list-table:: Outlines
   :header-rows: 1

   * - level
     - outline (um)
     - die area (um2)
     - locked goal (um2)
     - from
   * - ``ire_slice``
     - 140 x 144
     - 20,160
     - 20,160
     - the slice's flow configuration
   * - ``ire_project``
     - 184 x 166
     - 30,544
     - 30,544
     - the project's flow configuration
   * - ``ire_top``
     - 503.874 x 316.170
     - 159,309.8
     - 159,310
     - the top's sign-off run, layout of commit 66a0322

The engine's LEF is a ``CLASS BLOCK`` macro of that size. It blocks M1 to
M9 from the lower left corner to (495.828, 308.093), because the top routes
signals up to M7 and its supply grid takes M8 and M9. Only the 8 um margins
along the north and east edges are left free, so the chip routes nothing
across the engine.

Pins
----

Pins are placed by the top's pin plan. The stream ports, ``clk``, ``rst_n``,
``scan_en`` and the scan chains leave on the south edge under the centre
column, which holds the project and the top region. AHB-Lite, ``hclk``,
``hresetn`` and ``irq`` leave on the west edge at the channel between the
west slices. Pins on the south edge are on M5 and those on the west edge on
M4. Positions are from the layout of commit 66a0322, measured from the
lower left corner of the outline.

.. list-table:: Pins of ``ire_top``
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``scan_en``, ``clk``, ``rst_n``
     - south
     - M5
     - x = 250.00, 251.53, 252.49
   * - ``in_valid``, ``in_ready``, ``in_data[255:0]``
     - south
     - M5
     - x = 193.07 to 217.74
   * - ``out_valid``, ``out_ready``, ``out_data[255:0]``
     - south
     - M5
     - x = 286.09 to 310.76
   * - ``scan_in``, ``scan_out`` of chains 0 to 5, 12 to 17 and 24 to 41
     - south
     - M5
     - x = 147.95 to 153.61
   * - ``scan_in``, ``scan_out`` of chains 6 to 11 and 18 to 23
     - south
     - M5
     - x = 355.21 to 357.42
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``,
       ``hresp``, ``irq``
     - west
     - M4
     - y = 155.05 to 163.50
   * - ``VDD``, ``VSS``
     - over the die
     - M9
     - straps, see Supply

The scan pins of each chain stand on the side of the die that its partition
is on, so the pins of ``u_slice1`` and ``u_slice3`` are east of the centre.
The port functions are given in the Fatwood-IRE interface specification,
section Ports.

Clocks
------

``clk`` enters at its south pin and reaches the top's own registers, the
three input buffer memories and the clock pin of each partition, where the
partition's own tree takes over. ``hclk`` enters at its west pin and
reaches only the AHB block and its synchronizers. The two clocks are
asynchronous. In ``shift`` both run at 10 ns.

The chip sees the engine's clock pins as sinks with the insertion below. The
figures come from ``make flat-timing`` of 2026-12-20, which timed the whole
engine flat on the sign-off runs' netlists and parasitics of the three
layouts named above, and from the top's own sign-off run on the layout of
commit 66a0322.

.. list-table:: Insertion from the clock pin
   :header-rows: 1

   * - clock
     - sinks
     - SS
     - FF
     - from
   * - ``clk``
     - every flop and memory of every level, 24,575 sinks
     - 344.2 to 541.3 ps, skew 197.2 ps
     - 207.9 to 363.4 ps, skew 155.5 ps
     - flat timing
   * - ``clk``
     - the top's own registers, mean
     - 362 ps
     - 232 ps
     - top sign-off run
   * - ``hclk``
     - 305 flops of the AHB block and its synchronizers
     - 149.8 to 163.9 ps, skew 14.1 ps
     - 81.9 to 92.3 ps, skew 10.4 ps
     - flat timing

The partition models carry their trees as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, which are sound (slice 167.4 to 261.2 ps,
project 228.7 to 353.2 ps at SS, rising). The engine's own model must not be
used that way. Its ``clk`` arcs read 301.4 ps for the minimum and 129.8 ps
for the maximum at SS, the maximum below the minimum, and its ``hclk`` arcs
read 99.6 to 116.6 ps against the 149.8 to 163.9 ps measured flat. In a
session on the same layout the timer counts the five partition clock pins
among the registers of ``clk``, at 153 to 240 ps and without the trees
inside them. Why the model's maximum falls below its minimum is not traced.
The chip's tree must be balanced against the flat figures above. Note also
that the models are written with a 15 ps transition at each clock pin,
while the engine's SDC drives every input, the clocks included, from a
``BUFx2_ASAP7_75t_R``.

These figures are from a layout older than the current flow, and they miss
the plan's 100 ps of skew over all levels. The current flow builds the
top's tree from one root buffer with a branch to each partition clock pin,
and delays every leaf to the latest, with each partition counted at the mean
latency of its view (Fatwood-IRE specification, section Clock tree). No top
has been routed with that tree or with the new views, so the chip must
expect the insertion to change with the next top.

Supply
------

The top's supply pins are its M9 straps, which run north and south over the
core from y = 8.09 to 308.08 um. Each strap is 1.6 um wide, and each net has
one every 25 um, VDD and VSS alternating 12.5 um apart. The 19 VDD straps
are centred at x = 24.55 + 25 k um and the 20 VSS straps at
x = 12.05 + 25 k um. The specification plans bumps every 50 um for each rail, about 8 x 5 a rail
(Fatwood-IRE specification, section Supply and IR drop). The sign-off
configuration of the top names no bump or feed points, so its IR analysis
feeds each net along the whole length of every one of its M9 straps.

Below M9, the routed top of commit 66a0322 has M8 straps 1.6 um wide every
25 um, M7 every 10.8 um and M6 every 5.4 um for each net. The current flow
doubles M6 to M8 (M6 every 2.7 um, M7 every 5.4 um, M8 every 12.5 um), which
no routed top has yet. M9 is the same in both.

.. list-table:: Supply current and static drop, layout of commit 66a0322
   :header-rows: 1

   * - figure
     - value
     - from
   * - engine power at TT, workload activity
     - 307.6 mW, of which 300.0 mW in the partitions and memories
     - top sign-off run
   * - current per rail at 0.7 V
     - 439 mA, 23 mA per VDD strap on average
     - the power above
   * - largest current in one segment of the VDD grid
     - 6.51 mA
     - top sign-off run, IR analysis
   * - current drawn by each partition
     - slices 80.7 mA, project 79.6 mA
     - ``make ir-spread`` of 2026-12-21
   * - static drop of the top, partitions fed at their pin midpoints
     - 4.17% (VDD), 3.48% (VSS), limit 2.5%
     - top sign-off run
   * - static drop of top and partition together, current spread as in
       each partition's own run
     - 4.78% (VDD, ``u_slice3``), 3.68% (VSS), limit 3%
     - ``make ir-spread`` of 2026-12-21

The drop is over its limit on this layout. The denser M6 to M8 grid of the
current flow is the fix, and it is not yet measured.

Port budgets
------------

The engine is timed with the budgets below outside its pins. Each counts
from the mean clock arrival at the port registers of its clock, and every
stream and AHB port is registered next to its pin, so the chip has the rest
of the period. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output
drives 5 fF. The limits are locked in the top's sign-off limits, and the
top's SDC sets them.

.. list-table:: Delays outside the engine
   :header-rows: 1

   * - ports
     - clock
     - input delay, func
     - output delay, func
     - in shift
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - 400 ps
     -
     - 40% of 10 ns
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk``
     -
     - 360 ps
     - 40% of 10 ns
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.1 ns
     -
     - 40% of 10 ns
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 1.0 ns
     - 40% of 10 ns
   * - ``scan_en``, ``scan_in``, ``scan_out`` of chains 0 to 40
     - ``clk``
     - 40% of the period
     - 40% of the period
     - 40% of 10 ns
   * - ``scan_en``, ``scan_in[41]``, ``scan_out[41]``
     - ``hclk``
     - 40% of the period
     - 40% of the period
     - 40% of 10 ns

Minimum delays are 0 at every port. Clock uncertainty is 25 ps for setup and
8 ps for hold on both clocks, and derates are 5% (10% on the memories).

``rst_n`` has no input delay. It must reach the first stage of the reset
synchronizers within one ``clk`` period (892.8 ps) from the pin, and hold is
not checked on it. The path from ``hresetn`` to the core's copy of the AHB
reset is bounded by 1.1 ns plus one ``clk`` period.

Scan
----

The engine has 42 chains of scan flops, all stitched in the layout. Each is
shifted with ``scan_en`` at 1 and its own clock at 10 ns. Every stage is an
``SDFHx1`` whose only output is ``QN``, so a chain with an odd number of
stages returns the bits inverted. The 6 flops of the reset synchronizers are
not scan flops, and the 767 spare flops are on no chain.

.. list-table:: Scan chains, ``make scan-check`` of 2026-12-20 on the
   routed netlists of the three layouts
   :header-rows: 1

   * - chains
     - through
     - clock
     - length
     - output
   * - 6 s to 6 s + 4, for s = 0 to 3
     - ``u_slice<s>``
     - ``clk``
     - 576
     - as shifted in
   * - 6 s + 5
     - ``u_slice<s>``
     - ``clk``
     - 575
     - inverted
   * - 24 to 34
     - ``u_project``
     - ``clk``
     - 571
     - inverted
   * - 35
     - ``u_project``
     - ``clk``
     - 561
     - inverted
   * - 36 to 39
     - the top's own flops
     - ``clk``
     - 620
     - as shifted in
   * - 40
     - the top's own flops
     - ``clk``
     - 616
     - as shifted in
   * - 41
     - the top's own flops
     - ``hclk``
     - 300
     - as shifted in

That is 24,058 flops, the longest chain 620 flops against the limit of 700.
The shift simulation flushed every chain with no mismatch in that run.

Resets
------

The two clock domains are reset separately (Fatwood-IRE interface
specification, section Resets).

.. list-table:: Resets
   :header-rows: 1

   * - port
     - domain
     - timing at the pin
     - shortest assertion
   * - ``rst_n``
     - core (``clk``), all three levels
     - asynchronous to both clocks; taken through a two-flop synchronizer on
       ``clk`` for both edges
     - 4 ``clk`` cycles and 3 ``hclk`` cycles
   * - ``hresetn``
     - AHB block (``hclk``)
     - asserted and released on ``hclk`` edges by the fabric; used as a
       synchronous reset
     - 2 ``hclk`` cycles

Either reset may come alone. A reset of one domain makes no START,
``BLOCK_DONE`` or ``TILE_DONE`` in the other. The core leaves reset four
``clk`` edges after ``rst_n`` rises. ``CORE_RESET`` in ``STATUS`` falls four
``hclk`` cycles after the AHB block sees the release, and a START before
then gets ERROR.

Revisions
---------

A0 tapes out. A1 belongs to the next stepping and changes only V1 and
above, using the spare cells of A0 (Fatwood-IRE specification, sections
Revision A1 provisions and Revision A1). Its ports, outline, pins, stream
format and resets are those of A0, so the chip does not change between
them. Software tells them apart by the ``ID`` register.

.. list-table:: Revisions
   :header-rows: 1

   * - revision
     - ``ID`` (0x000)
     - ``STATUS`` bit 4
     - slice bank conflict
   * - A0
     - 0x49524530
     - reserved, reads 0
     - the fill write always wins
   * - A1
     - 0x49524531
     - ``SATURATED``, the sticky saturation flag of the last block
     - a window read wins while the window buffer holds fewer than two
       columns

Software that compares the whole ``ID`` word with 0x49524530 rejects A1,
which the customer must agree to (Fatwood-IRE specification, section Points
for the customer). A1 has not been implemented, simulated or
signed off.

What is open
------------

The A0 layouts above are not signed off as a set. The slice's layout gives
``SIGNOFF PASS`` in its whole run. The run whose parasitics the hand-off
copies read the same inputs and says ``FAIL``, only because two rows of the
pending list had nothing left under them. The project's layout gives
``SIGNOFF OPEN`` and the top's ``SIGNOFF FAIL``. The slice and the project
were being rebuilt while the hand-off ran, so their views will change. The
items below are open, and each has a row with its figure in the sign-off's
pending list.

* Project: clock slew at spare flops and at one long leaf, and data slew on
  five scan hops. The fixes are committed and the project is being routed
  again.
* Top: five pins over the slew limit on long channel nets, setup -2.9 ps
  from ``in_valid`` to the input stream's registers, and port skew of
  59.1 ps against 44.6 ps at those registers.
* IR drop over the limit, as given under Supply.
* Flat timing: setup -61.0 ps between the top and the partitions, skew
  197.2 ps over all levels and partition trees of 288 to 377 ps against
  280 ps. The top's new tree and the views with wire delays are meant to
  close these and are not yet routed.
* Flat timing in ``shift`` does not time the 10,328 registers behind clock
  gates, so shift is judged at each level alone.
* The top's ``rtl`` check is undecided for 14 registers of the input stream,
  and its ``levels`` check waits for a project that passes.
* A1 views do not exist.
