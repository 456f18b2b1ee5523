Chip integration
================

The chip places Fatwood-IRE as one hard macro, ``ire_top``, with its four
``ire_slice`` partitions and its ``ire_project`` partition already inside
it. The engine needs two clocks (``clk`` at 892.8 ps and ``hclk`` at
2.5 ns), two resets, the 256-bit input and result streams, an AHB-Lite
subordinate port, an interrupt, 42 scan chains and the supply on M9. This
note gives what the chip team needs to place, connect, supply, time and
test it, and names the run that each figure comes from.

Every figure of a routed layout below comes from the build of commit
e92c114 (run record Top laid out again at commit e92c114). The slice and
the project are the databases that ``make signoff`` built at commit
96425c1, and every stage hash of both matched at e92c114. The top was laid
out at commit e92c114 on the partitions' routed views. Revision A1 is the
ECO of each level on those databases, made at commit e92c114.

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

``make handoff REV=A0`` wrote the A0 set of the build of commit e92c114 at
that commit, from the databases and sign-off runs named above, in
10.6 minutes. It holds 33 files (917 MB) and gave ``HANDOFF PASS`` (log
``build/signoff/handoff_A0.log``). ``make handoff REV=A1`` wrote the A1
set of the same build at commit ec7189a, which changes documents only,
from the A1 sign-off runs of every level after each had finished (slice,
project and top SIGNOFF OPEN), in 7.6 minutes (33 files, 917 MB,
``HANDOFF PASS``; run record Top A1 signed off again on finished partition
runs).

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
The extraction is read back as SPEF before the model is written.

The SDC of each mode is written by the timer after the level's SDC is read
with ``SIGNOFF_MODE`` set, on the final netlist with the sign-off run's SS
parasitics. The port delays are given against the clock pin of the register
nearest the mean clock arrival (``-reference_pin``), as in the sign-off run,
and clocks are propagated. ``LEVEL_func.sdc`` holds ``scan_en`` at 0 by
case analysis, and ``LEVEL_shift.sdc`` leaves it free, so that its path
to every SE pin is timed at 10 ns. The timer writes without a unit, so the
first line of each file is ``set_units -time ps -capacitance fF -resistance
kOhm``. A reader whose first library is in ns must honour that line.

The sign-off runs extract one RC corner, so the three SPEF files of a level
hold the same parasitics. The corners differ only in the cell libraries.

The kit's memory macros (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram_32x46``, ``fakeregfile_128x64``) are not in the hand-off. The chip
takes their LEF and Liberty from the ASAP7 platform. They have no layout,
so the GDS holds empty cells of those names, which the chip's stream-out
must allow as the flow's merge does.

A1 is built beside A0 as the flow variant ``a1`` (``results/.../a1``),
and its sign-off runs have folders of their own (``build/signoff/LEVEL_a1``).
``make handoff REV=A1`` writes its views from those.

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
     - the top's sign-off run

The engine's LEF is a ``CLASS BLOCK`` macro of that size. It blocks M1 to
M9 from the lower left corner to (495.828, 308.093), because the top routes
signals up to M7 and its supply grid takes M8 and M9. Only the 8 um margins
along the north and east edges are left free, so the chip routes nothing
across the engine.

Pins
----

Pins are placed by the top's pin plan. The stream ports, ``clk``, ``rst_n``,
``scan_en`` and the scan chains leave on the south edge; the project's
chains stand at the south centre below its scan pins, and each slice's
chains on the side of the die that the slice is on. AHB-Lite, ``hclk``,
``hresetn`` and ``irq`` leave on the west edge at the channel between the
west slices. Pins on the south edge are on M5 and those on the west edge on
M4. Positions are measured from the lower left corner of the outline on the
top's routed database of the build of commit e92c114
(``build/flow/ire_top/results/asap7/ire_top/base/6_final.odb``), by
``flow/scripts/pin_summary.tcl``.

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
     - x = 185.58 to 210.25
   * - ``out_valid``, ``out_ready``, ``out_data[255:0]``
     - south
     - M5
     - x = 293.58 to 318.25
   * - ``scan_in``, ``scan_out`` of chains 0 to 5, 12 to 17 and 36 to 41
       (``u_slice0``, ``u_slice2`` and the top's own flops)
     - south
     - M5
     - x = 146.80 to 150.16
   * - ``scan_in`` of chains 24 to 35 (``u_project``)
     - south
     - M5
     - x = 248.65 to 249.71
   * - ``scan_out`` of chains 24 to 35 (``u_project``)
     - south
     - M5
     - x = 256.33 to 257.39
   * - ``scan_in``, ``scan_out`` of chains 6 to 11 and 18 to 23
       (``u_slice1``, ``u_slice3``)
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

The port functions are given in the Fatwood-IRE interface specification,
section Ports.

Clocks
------

``clk`` enters at its south pin and reaches the top's own registers, the
three input buffer memories and the clock pin of each partition, where the
partition's own tree takes over. ``hclk`` enters at its west pin and
reaches only the AHB block and its synchronizers. The two clocks are
asynchronous. In ``shift`` both run at 10 ns.

The chip sees the engine's clock pins as sinks with the insertion below.
The figures come from ``make flat-timing`` of the build of commit e92c114,
which timed the whole engine flat on the sign-off runs' netlists and
parasitics of the three layouts named above, and from the top's own
sign-off run. Every slack figure in this note is an estimate: the memories
have typical-only views at every level, and the top's own sign-off also
times the partitions by their timing views (abstracts), while flat timing
reads their netlists and parasitics.

.. list-table:: Insertion from the clock pin
   :header-rows: 1

   * - clock
     - sinks
     - SS
     - FF
     - from
   * - ``clk``
     - every flop and memory clock pin of every level, 24,840 sinks
     - 414.5 to 541.0 ps, skew 126.5 ps
     - 254.0 to 349.1 ps, skew 95.1 ps
     - flat timing
   * - ``clk``
     - each partition's clock pin, from the top's clock port
     - slices 275.2 to 291.4 ps, project 177.8 ps
     - slices 168.3 to 187.4 ps, project 111.7 ps
     - flat timing
   * - ``clk``
     - inside each partition, from its clock pin to its latest sink
     - slices 249.3 to 249.5 ps, project 327.6 ps
     - slices 161.6 to 161.7 ps, project 206.6 ps
     - flat timing
   * - ``clk``
     - the top's own registers, mean
     - 434.7 ps
     - 262.4 ps
     - top sign-off run
   * - ``hclk``
     - 308 flops of the AHB block, its synchronizers and spares
     - 152.5 to 170.4 ps, skew 17.9 ps
     - 82.4 to 94.7 ps, skew 12.3 ps
     - flat timing

The skew over all levels (126.5 ps at SS) and the project's own tree
(327.6 ps) miss the plan's 100 ps and 280 ps (rows of the sign-off's pending
list). The chip's tree must be balanced against the flat figures above, not
against the engine's own timing model. In ``ire_top_SS.lib`` of this build
the ``clk`` arcs read 240.0 ps for the minimum and 259.3 ps for the maximum
(rising edge), and the ``hclk`` arcs 96.4 ps and 118.0 ps, all well short
of the flat figures. Why they fall short is not traced. The models are
written with a 15 ps transition at each clock pin, while the engine's SDC
drives every input, the clocks included, from a ``BUFx2_ASAP7_75t_R``.

Supply
------

The top's supply pins are its M9 straps, which run north and south over the
core from y = 8.09 to 308.08 um. Each strap is 1.6 um wide, and each net has
one every 25 um, VDD and VSS alternating 12.5 um apart. The 19 VDD straps
are centred at x = 24.55 + 25 k um and the 20 VSS straps at
x = 12.05 + 25 k um. The specification plans bumps every 50 um for each
rail, about 8 x 5 a rail (Fatwood-IRE specification, section Supply and IR
drop). Below M9 the top has M8 straps every 12.5 um, M7 every 5.4 um and
M6 every 2.7 um for each net. The partitions' supply pins are their M5
straps, which the top's grid reaches from M6.

.. list-table:: Supply current and static drop, build of commit e92c114
   :header-rows: 1

   * - figure
     - value
     - from
   * - engine power at TT, workload activity
     - 312.5 mW, of which 301.5 mW in the partitions and memories
     - top sign-off run
   * - current per rail at 0.7 V
     - 446 mA, 23 mA per VDD strap on average
     - the power above
   * - current drawn by each partition (VDD, sum over its V5 vias)
     - slices 84.4 to 85.6 mA, project 81.2 mA
     - ``make ir-spread``
   * - static drop of the top, partitions fed at their pin midpoints
     - 1.77% (VDD), 1.72% (VSS), limit 2.5%
     - top sign-off run
   * - static drop of top and partition together, current spread as in
       each partition's own run
     - 1.68% (VDD, ``u_slice1``), 1.51% (VSS, ``u_slice0``), limit 3%
     - ``make ir-spread``
   * - the partitions' own drop
     - slice 0.41%, project 0.21%, limit 0.5%
     - their sign-off runs

Port budgets
------------

The engine is timed with the budgets below outside its pins. Each counts
from the mean clock arrival at the port registers of its clock, and every
stream and AHB port is registered next to its pin, so the chip has the rest
of the period. Two paths to the AHB outputs go through logic, and both are
timed within these budgets: ``hreadyout`` and ``hresp`` follow
``hwdata[0]`` in the data phase of a ``CTRL`` write, and all four AHB
outputs follow the ``hresetn`` level. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output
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
inverting stages returns the bits inverted. The flops of the reset
synchronizers are not scan flops, and the spare flops are on no chain.

.. list-table:: Scan chains, ``make scan-check`` of the build of commit
   e92c114 on the routed netlists of the three layouts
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
     - 671
     - inverted
   * - 40
     - the top's own flops
     - ``clk``
     - 669
     - inverted
   * - 41
     - the top's own flops
     - ``hclk``
     - 300
     - as shifted in

That is 24,315 flops, the longest chain 671 flops against the limit of 700.
The shift simulation flushed every chain with no mismatch in that run.

In ``shift``, ``scan_en`` is timed to every SE pin at 10 ns. The top's
sign-off run meets setup on it by +0.698 ns at SS (at ``u_slice0``) and
hold by +33.5 ps at FF over 3,658 SE pins. Flat timing in ``shift`` meets
setup by +413.5 ps at SS, on a path from ``scan_en`` into ``u_slice0``
whose pin the top's ``scan_en`` tree reaches at about 7.4 ns of the period,
the 4 ns input budget included.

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
``BLOCK_DONE`` or ``TILE_DONE`` in the other. The core leaves reset on the
fourth ``clk`` edge after ``rst_n`` rises, or the fifth when the synchronizer
resolves late. ``CORE_RESET`` in ``STATUS`` falls four ``hclk`` cycles after
the AHB block sees the release, and a START before then gets ERROR.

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
for the customer). A1 is simulated (``make bench-a1``) and built as an ECO
at every level, but it is not signed off (Release 1.0, the release note in
doc/). The top's A1 of this build reads 0x49524531 in ``ID`` and passes the
24 gate simulations of its sign-off run (the top's twelve tests, built with
the A1 checks, on the synthesized and the final netlist).

What is open
------------

The A0 layouts above give ``SIGNOFF PASS`` at every level in their own
runs, but the engine is not signed off as a whole. Flat timing misses the
plan on three rows, each in the sign-off's pending list with its figure
and cause.

* Setup -24.5 ps at SS (TNS -47.3 ps) on the scan-in paths into
  ``u_slice1`` (-24.5 ps) and ``u_slice0`` (-22.8 ps), where two hold
  buffers that the slice's repair put behind each scan input take about
  217 ps. The chip sees this only as a shorter budget on those scan inputs
  in ``func``, where scan is not used, and ``shift`` passes them.
* Skew 126.5 ps over all levels at SS against 100 ps.
* The project's own tree, 327.6 ps against 280 ps.

Revision A1 is not signed off. Its whole sign-off runs give SIGNOFF OPEN at
every level, the top's on ``frozen`` and on the partitions' OPEN verdicts
(``levels``), and ``signoff run --release``, which takes no miss as
pending, fails at every level. The slice misses setup by 264.1 ps through
its A1 gates (an A0 provision miss). Every level changes M1 with new VIA12s,
which ``frozen`` counts (13 changes at the slice, 35 at the project and 11
at the top). The top's A1 route has no routing or DRC fault. The three A1
flops stay outside the scan chains, so A1's chains are those of A0 and the
flag and its synchronizer are not scan-tested. The A1 hand-off views are
written from this build, and they are not for integration until A1 is
signed off.
