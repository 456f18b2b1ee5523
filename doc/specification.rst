Fatwood-IRE specification
=========================

Fatwood-IRE is an inverted-residual convolution engine, and a phone NPU holds
four of them. Each START runs one MobileNet block (1x1 expand, 3x3 depthwise
at stride 1 with one pixel of padding, 1x1 project and the residual add)
depth-first over 8x8 output tiles, left to right along a tile row. Data and
weights are INT8, products accumulate in 32 bits and every stage requantizes
per channel. The engine is built in the ASAP7 PDK for 1.12 GHz (892.8 ps) and
hardened in three levels.

The behaviour at the ports and registers, the stream format and the arithmetic
are given in the Fatwood-IRE interface specification. The ports between the
levels and the word layout of every memory are given in Partition interfaces.
This note gives the structure behind them and the budgets it is built to.

Units
-----

.. list-table:: Levels
   :header-rows: 1

   * - level
     - instances
     - units
     - macros
     - planned cells
   * - ``ire_top``
     - 1
     - tile sequencer, stream ports, input buffer and broadcast, AHB-Lite
       registers and clock-domain crossings, reset synchronizers
     - 3 x ``fakeram_256x128`` (input buffer)
     - 9,000
   * - ``ire_slice``
     - 4 (``u_slice0`` to ``u_slice3``)
     - 8-lane expand array and requantizer, tile banks and arbiter, halo
       cache, depthwise window buffer, 9-tap depthwise array and requantizer
     - 5 x ``fakeram_256x64`` (expand weights, four tile banks),
       ``fakeregfile_128x64`` (halo cache), 3 x ``fakeram_32x46`` (depthwise
       taps and parameters)
     - 20,000 each
   * - ``ire_project``
     - 1 (``u_project``)
     - staging, 32-lane project array, residual add, output requantizer
     - 4 x ``fakeram_256x64`` (staging), 2 x ``fakeram_256x128`` (weights)
     - 24,000

That is 4 x 9 + 6 + 3 = 45 macros and 4 x 20,000 + 24,000 + 9,000 = 113,000
cells.

* Slice ``s`` owns a quarter of the expanded channels, ``32s`` to ``32s+31``
  at ``Ce = 128``.
* Every SRAM sits behind a wrapper (``ire_sram_256x128``, ``ire_sram_256x64``,
  ``ire_sram_32x46``, ``ire_regfile_128x64``). The kit's simulation model of
  ``fakeregfile_128x64`` does not match the ports of its LEF, so we simulate
  with our own model of it, with the write mask held at all ones.
* The planned cell counts are estimates at eight expand lanes. If trial
  synthesis lands far from them, the plan is corrected and no logic is added.

Dataflow
--------

1. After START the input stream brings the parameter sections and then one
   10x10 window per tile. The sequencer forwards the parameters to the slices
   and the project, and writes each window into one of three input buffer
   slots (one macro each) as two 128-bit words per beat. ``in_ready`` is
   therefore high at most every other cycle while a window is filled.
   ``in_data`` and the handshake land in a port register that loads every
   cycle, and the beat moves on one cycle later, so each port drives one
   flop. ``in_ready`` rises only when the beat register will be free when the
   beat arrives, and falls for the cycle after each accepted beat.
2. The three slots rotate through the roles fill (tile ``t+2``), expand (tile
   ``t+1``) and residual (tile ``t``). Every slot carries a release flag, set
   by the project's last residual read of its tile, and the fill takes a slot
   only once it is released. The expand and residual roles advance on their
   own. An assertion in the sequencer checks that the fill never writes an
   unreleased slot.
3. Expand. Pixels are broadcast to all four slices three cycles after the
   buffer read (a register by the buffer, one in the channel by each slice
   and the slice's input register), within the four cycles allowed by the
   requirements, section Known risks. A broadcast is sent only when all four
   slices have returned a credit, so the path has no back-pressure. A slice
   holds one pixel while its eight lanes make ``Ce/32`` passes of ``Cin``
   cycles, and the next pixel waits in a second register. Every cycle one
   64-bit weight word feeds the eight lanes for one input channel, and after
   ``Cin`` cycles the eight accumulators are requantized into one bank word.
   Pad positions are written as ``zp_e`` without expansion.
4. Tile banks. Four single-port banks hold the tile that depthwise reads and
   the next tile that expand fills. Pixel rows are interleaved over the banks
   (bank = row mod 4), so the three rows of a window column come from three
   banks in one cycle. A single-cycle arbiter grants each bank every cycle,
   and in revision A0 the fill write wins.
5. Halo cache. Every bank word of window columns 8 and 9 is also written to
   the 1R1W halo cache and copied into columns 0 and 1 of the next tile in the
   row. The first tile of a row takes ``zp_e`` there instead.
6. Depthwise. The order is channel group (eight channels), output row, output
   column, channel. The window buffer is a band of three rows, four columns
   deep (three in use and one fetched ahead), which is 12 words or 768 flops,
   and it is clocked only on loads. A column step reads three words in one
   cycle. At every row start the buffer loads three columns before the array
   runs. The 9-tap array gives one output per cycle, and the requantized
   outputs leave as 64-bit words of eight channels.
7. Project. Staging bank ``s`` holds slice ``s``'s outputs for one tile. It is
   single-buffered and tracked by pixel row. The 32 lanes make the 32 output
   channels of one pixel, taking one expanded channel per cycle with a 256-bit
   weight read from both weight macros. The residual is rescaled and added to
   the accumulator, the sum is requantized per output channel and the pixel
   leaves as one beat.

Cadence
~~~~~~~

At steady state the depthwise pass of tile ``t`` starts when its expand ends,
which is when the expand of tile ``t+1`` starts. Expand sets the tile period.
The figures below are for a 32-128-32 block.

.. list-table:: Cycles per tile at 32-128-32
   :header-rows: 1

   * - stage
     - count
     - cycles
   * - expand, one pixel
     - ``Ce/32 x Cin`` = 4 x 32
     - 128
   * - expand, inner tile (80 pixels)
     - ``80 x Cin x Ce / (4 x 8)``
     - 10,240
   * - expand, first tile of a row (90 pixels)
     - 90 x 128
     - 11,520
   * - expand, last tile of a row (70 pixels)
     - 70 x 128
     - 8,960
   * - depthwise, each slice
     - ``64 x Ce/4``, 512 a channel group
     - 2,048
   * - project
     - ``64 x Ce x Cout / 32``
     - 8,192

A staging pixel row is complete when the last channel group reaches it, and
the project starts then. Counted from the start of depthwise::

    project start      3 x 512 + 8 x 8        =  1,600
    project end        1,600 + 8,192          =  9,792
    next depthwise                               10,240
    project slack      10,240 - 9,792         =    448
    tile margin        11,300 - 10,240        =  1,060   (9.4% of the target)

* The next tile's depthwise writes staging row ``y`` of group 0 at
  ``10,240 + 64y``, after the project has read that row (at
  ``1,600 + 1,024(y+1)``, at most 9,792). At this shape single buffering
  costs nothing.
* The 1,060-cycle margin covers conflicts between fill and window reads, the
  halo copy (80 words a slice), tile turnaround and pipeline drain.
* The first and last tiles of a row take 11,520 + 8,960 = 20,480 cycles, the
  same as two inner tiles. A row of two or more tiles therefore averages an
  expand of 10,240 cycles a tile, and a one-tile row (``W = 8``) expands 80
  pixels. The target of 11,300 is an average over whole tile rows, which is
  what "sustains" asks for. Tile rows with a pad row expand fewer pixels.
* The project has the least slack of the three stages. We budget its stalls
  on ``out_ready`` and on the residual at about 440 cycles a tile.

The workload run of the testbench feeds a 32-128-32 block on a 24 x 24 image
(3 x 3 tiles) with ``out_ready`` held high and prints ``FIGURE tile_cycles
N``, the cycles between the first result beats of two consecutive tile rows
divided by the tiles in a row, rounded up to a whole cycle. It must not
exceed 11,300. The run also fails unless the block takes exactly
100,350 ``clk`` cycles from the START's data phase to its last result beat
(100,364 in A1), because a cycle lost at each depthwise row start moves that
count but neither the results nor the tile period.

Expand lanes
~~~~~~~~~~~~

The lane count is the sizing parameter ``EXPAND_LANES``, and the requirements
accept 6 to 10. A slice has 32 channels at ``Ce = 128``, so ``L`` lanes need
``ceil(32/L)`` passes of 32 cycles per pixel.

.. list-table:: Expand cycles per inner tile at 32-128-32
   :header-rows: 1

   * - lanes
     - ``80 x Cin x Ce / (4 x L)``
     - passes
     - cycles with whole passes
     - weight bits a cycle
   * - 6
     - 13,653
     - 6
     - 15,360
     - 48
   * - 7
     - 11,703
     - 5
     - 12,800
     - 56
   * - 8
     - 10,240
     - 4
     - 10,240
     - 64
   * - 9
     - 9,102
     - 4
     - 10,240
     - 72
   * - 10
     - 8,192
     - 4
     - 10,240
     - 80

Fewer than eight lanes miss 11,300 even before the passes are rounded up.
Nine or ten lanes do not divide the 32 channels, still take four passes and
need more than one 64-bit weight word a cycle. We expect ``EXPAND_LANES = 8``.

Memories
~~~~~~~~

.. list-table:: Memory use at Cin = 32, Ce = 128
   :header-rows: 1

   * - memory
     - macro
     - words used
     - depth
   * - tile bank, each of four
     - ``fakeram_256x64``
     - 2 tiles x 3 rows x 10 columns x 4 groups = 240
     - 256
   * - halo cache
     - ``fakeregfile_128x64``
     - 2 columns x 10 rows x 4 groups = 80
     - 128
   * - input buffer slot
     - ``fakeram_256x128``
     - 100 pixels x 2 halves = 200
     - 256
   * - staging bank
     - ``fakeram_256x64``
     - 64 pixels x 4 groups = 256
     - 256
   * - expand weights
     - ``fakeram_256x64``
     - 4 passes x 32 input channels = 128
     - 256
   * - depthwise parameters
     - 3 x ``fakeram_32x46``
     - 32 channels of 126 bits (138 available)
     - 32
   * - project weights, each of two
     - ``fakeram_256x128``
     - 128 expanded channels
     - 256

* Banks 0 and 1 hold three window rows of a tile (rows 0, 4, 8 and 1, 5, 9)
  and banks 2 and 3 hold two, so the fullest bank takes 120 words a tile.
* The staging banks and the depthwise parameter memories are full at
  ``Ce = 128``, which is why the supported shapes stop there.
* The zero points and clamp ranges are per stage and per block, held in
  configuration registers, because taps, bias, multiplier and shift already
  take 126 of the 138 bits that the depthwise macros give a channel.
* A slice keeps its expand parameters (bias, multiplier and shift, 54 bits a
  channel) in words 80 to 111 of the halo cache, which the halo itself leaves
  free. Held in flops they took 1,728 flops and their read multiplexers. The
  project keeps its parameters in registers, because both of its weight
  macros are read in every cycle of a pixel and its staging banks are full.
* While expanding, a slice writes one bank word every ``Cin`` cycles (every 8
  at the smallest ``Cin``) and reads a window column every 8 cycles, so on
  average a single-port bank is busy at most one cycle in four.

Clocks, resets and crossings
----------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period in ``func``
     - supported in ``func``
     - period in ``shift``
     - domain
   * - ``clk``
     - 892.8 ps
     - 1.12 GHz
     - 10 ns
     - core, the three levels
   * - ``hclk``
     - 2.5 ns, asynchronous to ``clk``
     - 280 to 400 MHz
     - 10 ns
     - AHB-Lite registers in the top

The lower bound on ``hclk`` comes from the reset windows (see Margins of the
settling windows below). The AHB block clears the START toggle up to three
``hclk`` edges after ``rst_n`` rises, and the change must reach the core
within three more ``clk`` edges, inside the core's window that ends about
15 ``clk`` cycles after the rise. That needs 3 Thclk + 3 Tclk <= 15 Tclk, so
Thclk <= 4 Tclk = 3.57 ns (280 MHz). The block-done toggle must also lead
the finish toggle by more than one ``hclk`` period, 5 Tclk = 4.46 ns
> Thclk, which holds over the whole range. The upper bound is the rated
2.5 ns, at which the AHB ports are timed.

In ``func`` mode ``scan_en`` is held at 0 by case analysis. In ``shift``
mode it is left free, so its path to the SE pin of every scan flop and clock
gate is timed for setup and hold at 10 ns.
The exact port behaviour at a reset is given in the Fatwood-IRE interface
specification, section Resets. The structure behind it is as follows.

* The AHB registers hold the block configuration and START. An accepted
  START copies the configuration into transfer registers on the same
  ``hclk`` edge; the transfer registers have no reset, so an AHB reset alone
  while START is pending leaves them as START wrote them. START reaches
  ``clk`` as a toggle through a two-flop synchronizer, and the core copies
  the transfer registers, which cannot change until the block ends, into
  shadow registers. Status levels return through two-flop synchronizers, the
  tile-done and block-done events return as toggles, and ``irq`` is
  registered on ``hclk``.
* The copy is made on the third ``clk`` edge after the ``hclk`` edge that
  ends the START's data phase, the shape check takes one more edge, and
  seven settling cycles end with the block start on edge 11. ``in_ready``
  first rises on edge 13. The two clocks never share an edge in simulation,
  so the testbench checks that count for every block it starts.
* Synchronizer flops carry no reset. An event toggle is cleared only while
  both domains are in reset, and a receiving edge flop in reset follows its
  synchronizer. A toggle cleared near the end of an overlap of the two
  resets can still come out of its synchronizer after the receiver has left
  reset, so each receiver discards such edges for a settling window. The
  ``hclk`` side discards block-done and tile-done edges while it sees the
  core in reset, for four ``hclk`` cycles after it sees that reset end, and
  for four cycles after its own reset. The core discards a START edge only
  in the twelve ``clk`` cycles after its own reset, and only while it sees
  the AHB block in reset or within three cycles after that, so a START
  followed at once by an AHB reset alone still runs. A reset of one domain
  alone, or of both in any overlap, therefore makes no event in the other.
* ``rst_n`` enters through a reset synchronizer of two flops that takes both
  its assertion and its release on ``clk`` edges, so a reset never changes
  the inputs of a running flop between edges. The synchronizer output closes
  ``in_ready`` and ``out_valid`` at once, and reaches each partition and the
  top's own logic through two more pipeline flops of equal depth, so the
  ports close before any logic behind them enters reset, and every level
  leaves reset on the same edge. All other flops use synchronous reset,
  because the ASAP7 scan flops have no asynchronous reset.
* The four flops between ``rst_n`` and the logic of each level have no reset,
  so in the first four ``clk`` cycles after power-up the logic can see its
  reset level high while its state is still random. The first reset clears
  that state, so the chip is not affected, but the RTL assertions must not
  judge it. Each assertion therefore starts only after its reset level has
  been low on four ``clk`` edges in a row, the shortest reset.
* ``hresetn`` is released by the fabric on an ``hclk`` edge, so the AHB block
  uses it directly as its synchronous reset and takes a transfer in the first
  cycle after release.
* Each domain sees the other's reset level through a plain two-flop
  synchronizer, asserted and released on its own clock edges. The START
  ERROR response is decided from the core reset level on ``hclk`` and the
  three settling cycles after it.
* Margins of the settling windows. The core enters reset one ``clk`` edge
  after its ports close and leaves it on the fourth ``clk`` edge after
  ``rst_n`` rises, or on the fifth when the first synchronizer flop resolves
  late (at most 4.5 ns). The ``hclk`` side sees the core reset end
  two or three ``hclk`` edges after ``rst_n`` rises, at least 2.5 ns later,
  and its window runs 10 ns more, so it ends at least 12.5 ns after the
  rise. A toggle cleared in the last core reset cycle reaches the ``hclk``
  edge flop within three ``hclk`` edges, by 12.0 ns. The AHB block clears
  the START toggle only while it sees the core in reset, at most three
  ``hclk`` edges (7.5 ns) after ``rst_n`` rises, so the change reaches the
  core by 10.2 ns, within its window of twelve ``clk`` cycles (10.7 ns),
  which starts no earlier than 2.7 ns after the rise. A legitimate START
  needs the AHB block out of reset for two cycles and the core seen out of
  reset, so it reaches the core after both windows.

Floorplan
---------

::

                                                                   north
    +-------------+    +----------------+    +-------------+
    | u_slice0    |    | u_project      |    | u_slice1    |
    | R0          |    | 184 x 166      |    | MY          |
    | 140 x 144   |    |                |    |             |
    +-------------+    +----------------+    +-------------+
    AHB block
    +-------------+     top region            +-------------+
    | u_slice2    |     184 x 122             | u_slice3    |
    | MX          |     input buffer,         | R180        |
    |             |     sequencer,            |             |
    +-------------+     stream registers      +-------------+
    west: AHB-Lite, irq       south: in_*, clk, out_*, scan

The die is 503.9 x 316.2 um, a ratio of 1.59, about the 3:2 of the
requirements. The partitions are set for 52% utilization once routed
(standard cells, taps and macros over core area), and the channels between
them are 12 um wide less the snap of each partition to the routing tracks
(11.9 um)::

    width       8.05 + 140 + 11.9 + 184 + 11.9 + 140 + 8.05  = 503.9 um
    height      8.1 + 144 + 11.9 + 144 + 8.1                 = 316.2 um
    centre      166 + 12 + 122                               = 300 um, as the slice columns

The plan sized the outlines from its cell estimates at 0.15 um2 a cell (slice
112 x 120, project 140 x 126, die 404 x 268). The first synthesis came to
about twice those cells (First synthesis, section Mapping), so the outlines were set again
from the first placement (runs of 2026-12-20, commit 1ec9f37). The target at
placement is 52% less an assumed 3 points of growth from the clock tree,
hold repair and routing, to be measured on the first routed run.

.. list-table:: Outlines from the first placement
   :header-rows: 1

   * - level
     - cells and taps (um2)
     - macros (um2)
     - placed utilization
     - core for 52% routed
     - outline
   * - ``ire_slice``
     - 5,599
     - 3,996
     - 49.1%
     - 19,580 um2
     - 140 x 144
   * - ``ire_project``
     - 9,000
     - 5,618
     - 49.1%
     - 29,827 um2
     - 184 x 166
   * - top region
     - 2,600 (whole top)
     - 3 x 1,404.5 = 4,213
     -
     -
     - 184 x 122

These outlines stand at RTL freeze (commit 6e03b17). In the first full pass
of 2026-12-20 the routed slice came to 51.3% with its spares and its clock
tree and hold cells, and the project to 52.3% after its tree, so the 3 points
of growth held and the outlines and the die stay as above.

The top region's size follows from the columns beside it. The top's own
cells take 2,600 um2 in all, so the region and the channels are lightly
filled, and the top's buffers are placed only there.

Placement
~~~~~~~~~

* The four slices share one abstract, placed R0, MY, MX and R180. Each slice
  has its pins on the edge that faces the centre column. Its macros stand on
  the three other edges with their pins turned inward, and the expand,
  depthwise and arbiter logic sits between them and the pin edge.
* A slice has 293 pins on its 144 um pin edge, about one on every tenth M4
  track. The long sides of its macros add up to 5 x 42 + 33.6 + 3 x 11.2 =
  277 um against 144 + 2 x (140 - 16.72) = 391 um of free edge.
* The project takes the words of ``u_slice0`` and ``u_slice1`` on its west and
  east edges (65 pins each). The words of ``u_slice2`` and ``u_slice3``, the
  residual, the weights, the results and its control come in on the south
  edge, about 730 pins on 140 um, one on every fourth M5 track. The macros
  stand along the north edge, which carries no pins, and along the west and
  east edges beside the slice word pins.
* The three input buffer macros stand in the top region above the ``in_*``
  pins. The stream registers sit on the south edge, ``in_*`` west of the centre
  and ``out_*`` east of it. The AHB block is at the west end of the channel
  between ``u_slice0`` and ``u_slice2``, beside its pins on the west edge.
* Every partition input is driven from a register in the adjacent channel or
  region, so every crossing is register, wire, register.
* The partitions route on M1 to M5. The top routes signals up to M7 and uses
  M6 and M7 over the partitions. M8 and M9 carry the top's supply mesh.

Supply and IR drop
------------------

* The partitions have M1 and M2 rails, M5 straps over the logic and the SRAMs,
  and supply pins on M5. The top joins them from M6 and carries a mesh on M6
  to M9.
* Supply enters on M9 at bumps every 50 um for each rail, about 8 x 5 a rail
  over the die. Each bump is modelled as several feed points on the M9 straps
  under its pad, because a single feed point overstates the drop near it.
* The static drop limit is 3% per rail, divided between the levels because
  their drops add. We give 2.5% to the top and 0.5% to each partition::

      top (bump to partition supply pin)   2.5%
      partition (supply pin to cell)       0.5%
      total                                3.0%

* Most of the drop is in the top's mesh, where the current spreads over the
  whole die. A partition's own drop is estimated at about 0.2%, well inside
  its share.

.. list-table:: Macro power for IR analysis
   :header-rows: 1

   * - level
     - macros
     - power
   * - ``ire_slice``
     - 5 x 256x64 at 2 mW, 128x64 at 1 mW, 3 x 32x46 at 1 mW
     - 14 mW each
   * - ``ire_project``
     - 4 x 256x64 at 2 mW, 2 x 256x128 at 3 mW
     - 14 mW
   * - ``ire_top``
     - 3 x 256x128 at 3 mW
     - 9 mW
   * - engine
     -
     - 4 x 14 + 14 + 9 = 79 mW

Because the window buffer is clocked only on loads, the logic stays near
1.3 W/mm2.

Clock tree
----------

* ``clk`` enters at the south centre, where one ``BUFx16f`` drives both the
  top's own tree and a branch of buffers to each partition clock pin, about
  70 um apart along the channels. A ``BUFx12`` stands at each partition pin.
* The top's leaves are then balanced. Every leaf of ``clk`` gets delay cells
  in front of its buffer until its mean arrival meets the latest one, and a
  partition pin counts with the partition's own mean latency, which its
  timing view carries (``NAME_slow.latency`` beside the view). The views are
  written with the pin buffer's slew (15 ps) on the clock port.
* Insertion delay is budgeted by level::

      port to partition clock pin             300 ps at most
      partition clock pin to flop or SRAM     280 ps at most
      sum                                     580 ps
      limit at every flop and SRAM clock pin  600 ps

* Skew is at most 100 ps over all core flops and SRAMs of every level
  together, measured by flat timing. Every core sink therefore lies in one
  100 ps window that ends at or below 600 ps, and the top's own sinks are
  balanced to the partitions' leaves.
* ``hclk`` reaches only the AHB block and its synchronizers, and has no
  insertion target.
* Each partition's tree is built of LVT ``BUFx12`` with sinks clustered 30 at
  a time within 60 um, on the wire estimate of the clock layers (M4 and M5).
  With RVT buffers the slice's flops saw 300 to 380 ps at placement against
  234 to 304 ps in LVT with the clustering, port driver included, so the tree
  buffers are the one exception to RVT below.
* Clock gates are copied down to the leaves, one copy for each group of at
  most 24 registers within 40 um, placed at the group's centre. For the tree
  builder each copy is a proxy flop among the registers, and afterwards the
  copy takes the place of its proxy's leaf buffer. A gated register then sees
  a gate where a free one sees a leaf buffer, and the root needs no delay
  padding.
* The memories' and spare flops' clock pins are taken off before the tree is
  built. Each memory and spare group then gets a ``BUFx12`` beside the
  nearest register leaf buffer, fed from the same net, so that it is clocked
  with the flops around it.

Timing
------

* Setup is closed at SS (0.63 V, 100 C) with 5% OCV, a further 10% on the
  SRAMs' typical-only views, and 25 ps setup uncertainty. Hold is closed with
  8 ps uncertainty, at SS and at FF. Figures that rest on the typical-only
  SRAM views are estimates.
* Flat timing across the levels is the final word on cross-boundary paths
  and skew.
* A stage holds at most about 25 to 30 gate levels. An 8x8 multiply takes about one
  stage and a 32-bit add about half, so every MAC splits multiply and
  accumulate into two stages, and the requantizer takes five.
* Every SRAM output is registered before any arithmetic. The clock to output
  of the macros is about 240 ps after derating, and with the macros at the
  partition edges the rest of that cycle is taken by the wire to the capture
  register.
* The bank arbiter's request registers, grant and address mux fit one cycle.
* Flops are RVT, and clock buffers LVT (see Clock tree). LVT and SLVT are
  otherwise used only by repair, and SLVT stays at or below 25% of the cells
  of each level and of the engine.

.. list-table:: Top-level port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - edge
   * - ``in_valid``, ``in_data``, ``out_ready``
     - ``clk``
     - 400 ps
     -
     - south
   * - ``in_ready``, ``out_valid``, ``out_data``
     - ``clk``
     -
     - 360 ps
     - south
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.1 ns
     -
     - west
   * - AHB-Lite outputs and ``irq``
     - ``hclk``
     -
     - 1.0 ns
     - west
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift mode)
     - both
     - 4 ns
     - 4 ns
     - south

The budgets count from the mean clock arrival at the port registers, and every
stream and AHB port is registered next to its pin. Two paths to the AHB
outputs go through logic, and both are timed within these budgets:
``hreadyout`` and ``hresp`` follow ``hwdata[0]`` in the data phase of a
``CTRL`` write, and all four AHB outputs follow the ``hresetn`` level.
Ports are driven by
``BUFx2_ASAP7_75t_R`` and load 5 fF, so RVT must stay among the flow's Vt
flavours.

Scan and spares
---------------

* Every flop except those of the reset synchronizers is a scan flop. The
  reset synchronizers are ``u_core_reset_sync`` (``rst_n`` on ``clk``),
  ``u_ahb/u_core_reset_sync`` (the core reset level on ``hclk``) and
  ``u_control/u_ahb_reset_sync`` (the AHB reset level on ``clk``), six flops
  in all. Chains are stitched by placement, never mix clock domains and hold
  at most 700 flops::

      slices     4 x 6            = 24 chains, up to 4,200 flops a slice
      project    12               = 12 chains, up to 8,400 flops
      top        5 clk + 1 hclk   =  6 chains, up to 3,500 + 700 flops
      total                         42 chains

* The first synthesis gave 3,449 flops a slice, 6,826 in the project and
  3,247 in the top (Yosys generic synthesis of commit 968ade5), so the
  project and the top need more chains than the plan's 34. Top-level
  ``scan_in[6s+5:6s]`` and ``scan_out[6s+5:6s]`` belong to slice ``s``,
  bits [35:24] to the project, [40:36] to the top's core chains and [41] to
  its ``hclk`` chain.

* The partition chains come out on top-level ports. Scan ports are declared in
  the RTL with their outputs tied low and are listed as inserted.
* After global placement each clock's flops are walked in horizontal bands
  about two flop pitches high, alternately west to east and east to west, and
  the walk is cut into that clock's chains. A chain that would end on a
  synchronizer's first stage or on a flop whose output is already a port
  ends on an earlier flop instead. The chain's last output replaces the RTL's
  tie-off on ``scan_out``. The SDFH scan flop has only QN, so every stage
  inverts the shifted bit.
* Clock gates are ICG cells whose SE pin is driven by ``scan_en``.
* Spare groups hold scan flops (clocked from the nearest existing leaf),
  NAND2, NOR2, XOR2, AOI22, AO22 with an inverter (used as a mux, since the
  library has no mux cell) and inverters.
* Every standard cell of every level lies within 25 um of a group. A square
  grid of 35 um pitch would just meet this (half its diagonal is 25 um), but
  legalization and the tree move the spares by a few microns. In a partition
  the core is cut into equal squares of at most 30 um, and a group goes to
  the centre of each square that holds cells, or to the nearest cell of the
  square when the centre lies on a memory or its keep-out. In the top, whose
  cells lie in the channels and the top region, groups are chosen greedily
  among free spots until every cell is within 20 um of one.
* A unit is one scan flop, NAND2, NOR2, XOR2, AOI22, AO22 and two inverters,
  1.08 um2. Spares take 2 to 3% of each level's cell area. A partition's
  groups hold as many units each as bring the spares to 2.6% of the cell
  area after global placement, and the top's groups hold one unit, with a
  second in the first groups up to the same share. The tree and repair add
  about 10% of cells afterwards, so the share ends near 2.3%.
* Spare inputs are tied low by a tie cell of their own group. Spare flops
  take the clock port of the nearest functional flop, so the tree hangs them
  on the leaf of their neighbours. Gates and ties are dont_touch; flops are
  not, since the tree builder stops on a dont_touch sink.

Revision A1 provisions
----------------------

Revision A0 tapes out. Revision A1 changes only V1 and above and uses spare
cells, so A0 carries the nets and ports that the two changes need.

* Slice change. In A1 a window read wins a bank conflict while the window
  buffer holds fewer than two columns, and A0 always favours the fill write.
  The arbiter's per-bank conflict signal (``bank_conflict``), the window
  buffer's column count (``window_columns``) and the fill write's wait input
  (``fill_wait``) are live nets in A0 and must be kept through synthesis. A
  fill write already waits when the next tile slot is not free, so the change
  is to OR one more wait term into ``fill_wait`` and flip one grant.
* Project change. In A1 a sticky flag is set when any project output
  saturates, cleared when the next block starts, and read in STATUS bit 4. In
  A0 the project output ``st_spare`` is driven by a tie-low cell and routed in
  the top to the AHB block, and STATUS bit 4 reads 0. The flag, its clear at
  the block start, its two-flop synchronizer on ``hclk`` and the read-mux term
  are built from spares in A1.

The routed A0 databases must keep every bit of ``bank_conflict``,
``fill_wait``, the output requantizer's saturation condition and
``st_spare`` with its wire to the AHB block's input, and the top must hold
an adjacent pair of spare flops on ``hclk`` beside the AHB block.

The A1 spare map of each routed A0 level found some of these nets missing or
unnamed, so A0 holds them as follows.

* The arbiter takes its four bank conflicts and the fill wait from a small
  module of its own (``ire_bank_conflict``), whose boundary synthesis keeps.
  The read grant then reads every ``bank_conflict[n]``, and every wait term,
  in the fill control and in the arbiter, reads ``fill_wait``. Before this,
  synthesis recomputed bank 2 inside the grant and read ``slot_busy``
  directly.
* The requantizer keeps its two clamp conditions as the nets ``below_low``
  and ``above_high``. In the project's output requantizer they are the
  saturation condition that the A1 flag is built from.
* Each level names the nets that A1 taps in ``KEPT_NETS``, and the flow sets
  them dont_touch in its first database, ahead of the floorplan's dead-logic
  removal and of ``remove_buffers`` at global placement. After global
  placement each kept net must still have a driver and at least one load.
* In the top, one more spare group stands inside the AHB fence at the STATUS
  read mux. It holds two scan flops on ``hclk``, a NAND2, a NOR2, an
  inverter and an AO22. A dont_touch buffer (``BUFx4``) just outside the
  project's edge at its ``st_spare`` pin is the load of that pin, and it
  drives the top's net ``st_spare`` to a second dont_touch buffer in the
  group, so that A0 routes the net from the project's pin to the read mux.
  In A1 the project drives its pin from a spare inverter, which then drives
  only the project's own wire and the buffer at the pin. With the first
  buffer in the group, that inverter drove the whole route of about 230 um,
  and the synchronizer's D pin read 725 ps of slew at SS against 320 ps
  (top A1 ECO trial of commit 1731c54).

On the routed A0 databases of the release build, ``make a1-map`` maps the
A1 functions to these spares, all within 25 um of the nets they tap. The
ECO of each level wires the same cells.

.. list-table:: A1 spares on the routed A0 databases
   :header-rows: 1

   * - level
     - A1 function
     - spares
     - tapped nets
   * - ``ire_slice``
     - read priority, any conflict, the wait term and four grant masks
     - group 6: three NOR2, a NAND2, an inverter and five AO22
     - ``window_columns[2:1]``, ``bank_conflict[3:0]``, ``fill_wait``
   * - ``ire_project``
     - saturation, its enable, the flag hold, the flag flop and the
       ``st_spare`` driver
     - group 0: the scan flop, two NOR2, two NAND2, two AO22, two AOI22 and
       an inverter
     - ``below_low``, ``above_high``, ``s4_valid``, ``s4_tag[0]``, both
       ``in_flight`` QN pins, ``block_start_q``, ``rst_n_q``, ``st_spare``
   * - ``ire_top``
     - the synchronizer and ``STATUS`` bit 4
     - group 66 at the read mux: both scan flops, the inverter, the NAND2,
       the NOR2 and the AO22
     - ``st_spare``, A0's NAND2 of the STATUS select and the core ready
       term, the read's blocking term, the D of ``hrdata_q[4]``
   * - ``ire_top``
     - ``ID`` bit 0
     - group 19, 6 um from the taps: a NOR2 and an AO22
     - the low-active ``ID`` select (found by its function of
       ``haddr[5:2]``), the read's blocking term, the D of ``hrdata_q[0]``

Revision A1
-----------

Revision A1 belongs to the next stepping and is delivered beside A0. It
makes the two changes of the requirements. In each slice a window read wins
a bank conflict while the window buffer holds fewer than two columns. In the
project a sticky flag records that an output of the block saturated, and
software reads it in ``STATUS`` bit 4. A third metal edit, beyond the two
changes of the requirements, sets the revision in ``ID``. It is made because
A0 reads ``STATUS`` bit 4 as 0, which on A1 would mean that no output
saturated, so software must tell A1 from A0. The edit flips bit 0 of the
``ID`` read term in the top's ECO, beside the ``STATUS`` term. Each change is an
ECO script on the routed database of its level (``ire_slice`` for the
arbiter, ``ire_project`` and ``ire_top`` for the flag and ``ID``), proved
equivalent to the patched RTL and signed off again.

We wrote this section from the A0 RTL and the reference model, ahead of the
A1 RTL patch. The patches in eco/a1 implement it, and ``make bench-a1`` runs
every A0 test and the A1 tests below on them. No A1 layout exists yet.

.. list-table:: Register fields changed in A1
   :header-rows: 1

   * - register
     - field
     - A0
     - A1
   * - ``ID`` (0x000)
     - [31:8] block code 0x495245 ("IRE"), [7:0] revision as an ASCII
       digit (new fields)
     - 0x49524530
     - 0x49524531
   * - ``STATUS`` (0x008)
     - [4] ``SATURATED``, RO
     - reserved, reads 0
     - saturation flag of the last block that ran, 0 after a core reset

Bank conflicts
~~~~~~~~~~~~~~

A conflict on bank ``n`` of a slice is a ``clk`` cycle in which the fill
write register holds a word for bank ``n`` (``fill_valid``) and the
depthwise requests a window read that includes bank ``n``
(``bank_conflict[n]``). A fill write uses one bank and a window read three,
so at most one bank is in conflict in a cycle. The read is granted on all
three of its banks or on none, and each slice decides for itself.

The decision uses ``window_columns``, the registered column count of the
slice's window buffer, as it stands in the conflict cycle. The count rises
two edges after a read is granted (grant, capture register, count), so a
column granted in the conflict cycle or in the cycle before is not yet
counted. It falls when a step on the last channel of a column releases that
column. It is cleared at a row start, and the clear takes priority over a
release on the same edge. No capture is pending then, because the last read
of a row is captured at least seven cycles before the row ends.

.. list-table:: Winner of a bank conflict
   :header-rows: 1

   * - ``window_columns`` in the conflict cycle
     - A0
     - A1
   * - 0 or 1
     - fill write
     - window read
   * - 2 to 4
     - fill write
     - fill write

In A1 the arbiter computes::

    read_first = (bank_conflict != 0) && (window_columns < 2)
    fill_wait  = slot_busy || read_first
    read_grant = read_request && ((bank_conflict == 0) || read_first)

``fill_grant`` stays ``fill_valid && !fill_wait``, so a losing write leaves
its bank to the read address. ``slot_busy`` is the wait of A0. It is 1 while
the fill has opened a tile whose slot the depthwise has not yet released.
The fill opens a tile only after every word of the previous tile has been
written, and loads nothing while ``slot_busy`` holds ``fill_wait``, so the
fill write register is empty whenever ``slot_busy`` is 1 and no conflicting
write ever waits for it. The A1 RTL asserts that ``fill_valid`` and
``slot_busy`` are never 1 together.

* A step issues in a cycle in which ``window_columns``, plus one if a read
  was granted in the cycle before, is at least three. A column is released
  only by a step, so inside a row the count does not fall below two and the
  new rule acts only while a row loads.
* Counting the row start as cycle 0, the first three reads of a row are
  granted in cycles 1, 2 and 3 at counts 0, 0 and 1, and the first step
  issues in cycle 4 (count 2 plus the read of cycle 3) whatever the fill
  does. The fourth read (the column fetched ahead) sees a count of 2 in
  cycle 4 and loses a conflict as in A0.
* A losing fill write keeps its word, bank and address in the fill write
  register and is written in the first cycle in which it does not lose,
  which is cycle 4 at the latest. While it waits, ``fill_wait`` also holds
  back the next command, halo read and padding word. An expand word that
  arrives meanwhile is parked in the skid register. Expand words come at
  least eight cycles apart and a halo read is issued only when a register is
  free for its data, so no fill write is lost, and the assertion on a lost
  fill word stays in place.
* The depthwise no longer stalls while a row loads. Inside a row it can
  still wait for the column fetched ahead when fill writes hold its banks,
  as in A0.
* The expand can now lose a cycle when a pixel take falls in a wait. That is
  at most three cycles at each depthwise row start, or ``3 x 8 x Ce/32``
  cycles a tile in a slice (96 at ``Ce = 128``), and 384 if the delays of
  the four slices add up through the broadcast credits.

The tile margin of 1,060 cycles (section Cadence) already has to cover the
conflict cycles of A0, so the room left for A1 is taken from measurement.
A0 gives ``FIGURE tile_cycles`` 10,005 in the workload run. The run takes
that figure between the first beats of tile rows 1 and 2 of a three-row
image, and the first tile of row 2 has a pad row and expands 81 pixels
instead of 90, so an inner tile row can take up to about 384 cycles a tile
more (``9 x 128 / 3``). With that and the 384 cycles of A1, a tile takes
about 10,800 cycles against the limit of 11,300. The figure is measured
again on A1, and that measurement decides.

At the ports A1 gives the same result beats in the same order as A0. The
depthwise reads the slot of tile ``t`` while the fill writes the slot of
tile ``t+1``, so the order of a read and a write in one bank cannot change a
value. Only the cycle timing within a block may move.

Saturation flag
~~~~~~~~~~~~~~~

A project output ``y[o](y,x)`` saturates when its value before the clamp
(``v`` in ``RQ``, Fatwood-IRE interface specification, section
Requantization) lies outside the block's range, that is ``v < lo_p`` or
``v > hi_p``. These are the cases in which the clamp changes the value, and
an output equal to ``lo_p`` or ``hi_p`` does not saturate. Only output
channels ``o < Cout`` count. The project also computes channels ``Cout`` to
31 from stale weights and parameters and sends them as zero, and they must
not set the flag. Clamps in the expand and depthwise stages do not count.
The requantizer limits its shifted value to 10 bits before the zero point is
added, and a value so limited always ends outside ``lo_p`` to ``hi_p``, so
the limit adds no case.

The flag is one register in the project, on ``clk``.

* Set. A saturating output sets the flag on the edge at which the output
  requantizer registers its clamped value. Only values of a pixel whose
  drain is outstanding count, as for the project's ``res_valid``, so a value
  left in the requantizer by a reset or a block start does not set it. The
  last channel of a pixel is registered one cycle before ``res_valid``
  rises, so the flag is set at least three ``clk`` edges before the pixel is
  offered on ``out_data``.
* Clear. The next block starts when the project takes the core's
  block-start pulse. The flag is cleared on the edge that ends the cycle in
  which the project's registered block-start input is high, which is the
  eleventh ``clk`` edge after the core copies the configuration (the copy
  that turns ``PENDING`` into ``BUSY``). A START rejected for its shape
  starts no block and makes no block-start pulse, so the flag keeps the
  previous block's value while ``SHAPE_ERROR`` is 1.
* A START written while ``PENDING`` or ``BUSY`` is 1 gets ERROR (Fatwood-IRE
  interface specification, section Responses), so a START is never queued
  behind a running block. The next block starts only after the last beat of
  the previous one has been taken and ``BUSY`` has fallen.
* Set and clear in one cycle. The clear wins and the flag is 0 after the
  edge, because a value in the requantizer at a block start belongs to no
  pixel of the new block. The two do not meet in operation.

``st_spare`` carries the flag to the AHB block, where it passes a two-flop
synchronizer on ``hclk`` without reset. ``SATURATED`` is the synchronizer
output while ``CORE_RESET`` is 0, and reads 0 while ``CORE_RESET`` is 1, as
``BUSY`` and ``PENDING`` do. The A1 top constraints bound the path from the
project's flag register through ``st_spare`` to the first synchronizer stage
by one ``clk`` period (892.8 ps), as for the other crossings from ``clk`` to
``hclk``, with the written reason that the latency below holds only if the
flag reaches the synchronizer within one ``hclk`` period. The A1 sign-off
configuration of the top lists the new synchronizer under its crossings.

* A change of the flag reaches the synchronizer output on the second or
  third ``hclk`` edge after the ``clk`` edge that made it. ``hrdata``
  returns ``STATUS`` as it stood in the address phase. A read whose address
  phase ends on the second edge or earlier returns the old value, one that
  ends on the third edge may return either, and one that ends on the fourth
  edge or later returns the new value. Once a read has returned the new
  value, later reads return it too.
* Outside a core reset the flag changes at most twice a block, and each
  level holds for more than 20 ns, so the synchronizer misses no change.
* The last saturation of a block sets the flag at least five ``clk`` edges
  before the core toggles block done. While that is at least one ``hclk``
  period (4.46 ns against 2.5 ns at the nominal clocks, and true over the
  supported range of ``hclk``, 280 to 400 MHz), the synchronizer output of the flag changes no
  later than that of block done. A ``STATUS`` read made after
  ``BLOCK_DONE`` has been read as 1, or one that returns ``BUSY`` = 0 after
  the block, then returns the block's final flag.
* After an accepted START, ``SATURATED`` keeps the previous block's value
  while ``PENDING`` is 1. The clear reaches the reads whose address phase
  ends on the fourth ``hclk`` edge after the clear or later. Counted from
  the first read that returns ``BUSY`` = 1, that is at most
  ``1 + ceil(11 x Tclk / Thclk)`` ``hclk`` cycles, five at the nominal
  clocks. From then on it reads 0 until the new block saturates. Software
  reads ``SATURATED`` after ``BLOCK_DONE`` and before the next START.

.. list-table:: Saturation flag at a reset
   :header-rows: 1

   * - event
     - flag
     - ``SATURATED``
   * - ``rst_n`` low (core reset)
     - cleared by the project's reset on the fifth or sixth ``clk`` edge
       after ``rst_n`` falls, then 0 until a later block saturates
     - either value in the reads before the first read that returns
       ``CORE_RESET`` = 1, then 0 in that read and every read after it,
       until a later block saturates
   * - ``hresetn`` low (AHB reset)
     - kept, and still set by outputs of the running block
     - no transfer is taken during the reset, and from the first transfer
       after the release it reads the flag again
   * - both overlapping, in either order
     - as for the core reset
     - as for the core reset

A saturating output registered in the cycles before the project's reset can
set the flag for as little as one ``clk`` cycle, which the synchronizer may
pass or miss, so the reads before ``CORE_RESET`` = 1 are not defined. A
read whose address phase ends on the fourth ``hclk`` edge after the sixth
``clk`` edge after ``rst_n`` falls, or later, sees the cleared flag (15.4 ns
after the fall at most).
``CORE_RESET`` reads 1 until the sixth or seventh ``hclk`` edge after
``rst_n`` rises (Fatwood-IRE interface specification, section Status),
which is later for every ``rst_n`` of at least the shortest width given in
section Resets of that document. The first read that returns
``CORE_RESET`` = 0 therefore returns ``SATURATED`` = 0 as well.

Points for the customer
~~~~~~~~~~~~~~~~~~~~~~~

The customer must agree to the points below, where A1 goes beyond the two
changes of the requirements or reads them in one of several ways.

* The ``ID`` edit. A0 software that compares the whole ``ID`` word with
  0x49524530 rejects A1.
* A START rejected for its shape starts no block, so ``SATURATED`` keeps the
  previous block's flag beside ``SHAPE_ERROR`` = 1.
* A core reset clears the flag, and the reads made between the fall of
  ``rst_n`` and the first read that returns ``CORE_RESET`` = 1 can return
  either value.

Open points for the ECO
~~~~~~~~~~~~~~~~~~~~~~~

* The set term is the clamp comparison of the output requantizer, which may
  have been merged with the output multiplexer in synthesis. It must be kept
  as a net in A0 (section Revision A1 provisions), or else rebuilt beside
  the routed netlist.
* The synchronizer needs an adjacent pair of spare flops on ``hclk`` beside
  the AHB block, which A0 must provide.
* The new wait term runs from ``window_columns`` and the read request
  through ``fill_wait`` to the command take and the halo cache read enable
  in one cycle. The slice's timing is signed off again on that path.

A1 testbench
~~~~~~~~~~~~

The reference model returns only clamped values today. For the A1
testbench it must also report, for each case, whether any project output
saturates and which result beat holds the first saturating output. We
counted the saturating outputs of the present cases from the model's
project accumulators, requantized without the clamp. Every supported case
saturates (14 to 461 project outputs a case), so the tests below that need a
block without saturation, or with it only in the last pixel, need new
generated cases.

* Row-start conflict, in the slice testbench. Three runs, in each of which
  one fill word for a read bank is first offered in cycle 1, 2 or 3 after a
  row start. In every run the reads are granted in cycles 1 to 3, the write
  waits with its word and address held and is granted in cycle 4 against
  the fourth read, the first step issues in cycle 4 and the fourth read is
  granted in cycle 5. The bank contents and depthwise words match the
  model.
* Flag across two blocks, in the top-level testbench. Block A saturates and
  block B does not. ``SATURATED`` reads 1 after ``BLOCK_DONE`` of A, keeps 1
  while ``PENDING`` is 1, reads 0 within the bound given above after the
  first read that returns ``BUSY`` = 1, and reads 0 at ``BLOCK_DONE`` of B.
* Outputs at the bound. A block whose outputs reach ``lo_p`` and ``hi_p``
  but never pass them, and a block with ``Cout`` below 32 after one that
  leaves saturating parameters in the channels above ``Cout``, both end with
  ``SATURATED`` = 0. A START rejected for its shape after a saturating block
  reads ``SHAPE_ERROR`` and ``SATURATED`` both 1.
* Flag across resets, in the top-level testbench. Each case first reads
  ``SATURATED`` = 1 in a running block and only then asserts its reset. With
  ``rst_n`` alone, held low for the shortest time, ``SATURATED`` reads 0 from
  the first read that returns ``CORE_RESET`` = 1. ``STATUS`` is read in every
  ``hclk`` cycle across the release, and the first read that returns
  ``CORE_RESET`` = 0 also returns ``SATURATED`` = 0. With ``hresetn`` alone
  it reads 1 in the first transfer after the release, and the block ends
  with ``SATURATED`` = 1. With both overlapping, once with ``rst_n`` first
  and once with ``hresetn`` first, it behaves as for ``rst_n``.
* Saturation on the last beat. The only saturating output is channel
  ``Cout - 1`` of the last pixel, and START is written in the first cycle
  after ``BUSY`` reads 0. The read before the START returns ``SATURATED`` = 1,
  and the reads after it follow the rule above. In the project testbench
  the block-start port is pulsed one cycle before the cycle whose ending
  edge registers a saturating value, so that the registered block-start is
  high in that cycle, and the flag must be 0 after that edge.
* Synchronizer latency, in the AHB block testbench (``ire_ahb_tb``).
  ``st_spare`` is driven from a register on a clock asynchronous to
  ``hclk``, at several phases, and ``STATUS`` is read in every ``hclk``
  cycle across a set and a clear. The values read follow the latency given
  above, and no read returns the old value after one has returned the new.
  The top-level testbench does not check the latency read by read, because
  the edge that sets the flag is not seen at the ports.
* Revision and throughput. ``ID`` reads 0x49524531, and the workload run
  gives ``FIGURE tile_cycles`` of at most 11,300.

What A1 leaves unchanged
~~~~~~~~~~~~~~~~~~~~~~~~

The ports, the stream format, the arithmetic, the result beats, the other
registers and fields, the resets and the crossings of A0 are unchanged, and
the flag adds one crossing. The A0 tests must pass on A1 except the checks
below, which read ``STATUS`` bit 4 or ``ID``. We found them by reading the
testbenches.

* ``ire_tb``: ``ID`` in the reset-value check and after the AHB reset, and
  the whole-word ``STATUS`` checks that follow a block with no core reset in
  between. "STATUS at BLOCK_DONE", "STATUS after block A", "STATUS after
  block B" and "STATUS after the interrupted block" are read after their
  block has finished and compare bit 4 with the model's flag. "STATUS with
  the block still running" is read during the block. It expects 0 in reads
  made before the first saturating output is requantized, 1 in reads whose
  address phase ends on the fourth ``hclk`` edge after the beat that holds
  it is taken or later, and either value in between.
* ``ire_ahb_tb``: the two ``ID`` reads. Its A0 checks keep ``st_spare`` low,
  so their ``STATUS`` values hold.
* ``ire_project_tb``: the check that ``st_spare`` stays low.
