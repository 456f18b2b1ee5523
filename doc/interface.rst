Fatwood-IRE interface specification
===================================

Fatwood-IRE computes one MobileNet inverted-residual block per START: a 1x1
expand convolution, a 3x3 depthwise convolution at stride 1 with one pixel of
padding, a 1x1 project convolution and a residual add. Data and weights are
signed 8-bit, accumulation is 32-bit and every stage requantizes per channel.
The block is configured over AHB-Lite on ``hclk``. Weights, parameters and
input pixels arrive on a 256-bit valid/ready stream and results leave on
another, both on ``clk``. This document gives what is seen at the ports and
registers, exactly enough to build a checker from. The implementation plan
is in the Fatwood-IRE specification, sections "Units" and "Dataflow".

Shapes and arithmetic
---------------------

A block has ``Cin`` input channels, ``Ce`` expanded channels and
``Cout = Cin`` output channels, on an image of ``W x H`` pixels.

.. list-table:: Supported shapes
   :header-rows: 1

   * - quantity
     - values
   * - ``Cin`` (and ``Cout``)
     - 8, 16, 24 or 32
   * - ``Ce``
     - 32, 64, 96 or 128
   * - ``W``, ``H``
     - multiples of 8, from 8 to 2040 (1 to 255 tiles)

The image is cut into 8x8 output tiles. Tile ``(tx, ty)`` produces output
pixels ``x = 8tx .. 8tx+7`` and ``y = 8ty .. 8ty+7``. Tiles are processed in
raster order: ``tx`` from 0 to ``W/8 - 1`` along a tile row, then the next
tile row.

Requantization
~~~~~~~~~~~~~~

Every stage ends with the same function of a 32-bit accumulator::

    RQ(acc, M, S, zp, lo, hi):
        p = acc * M                       # acc signed 32-bit, M unsigned 16-bit, p exact
        r = (p + 2^(S-1)) >> S    if S > 0 (arithmetic shift, exact)
            p                     if S = 0
        r = 0                     if S >= 48
        v = r + zp                        # zp signed 8-bit, exact
        out = lo if v < lo, else hi if v > hi, else v

``lo`` and ``hi`` are signed 8-bit, ``M`` is unsigned and ``S`` is an unsigned 6-bit count.

Accumulators wrap. The bias, every product and the residual term are summed
modulo 2^32, and the sum is read as a signed 32-bit number. For shapes and
data within the tables above no product sum overflows, so only an extreme
bias can wrap.

Stages
~~~~~~

``x`` is the block input, ``e`` the expand output, ``d`` the depthwise output
and ``y`` the block output, all signed 8-bit. ``zp_in``, ``zp_e``, ``zp_d``
and ``zp_out`` are their zero points, and each stage has a clamp range from
the configuration registers. Weights are signed 8-bit with a zero point of 0.

.. code-block:: text

    e[k](y,x) = RQ( be[k] + sum_c (x[c](y,x) - zp_in) * we[k][c],
                    Me[k], Se[k], zp_e, lo_e, hi_e )

    d[k](y,x) = RQ( bd[k] + sum_{i,j in 0..2} (E[k](y+i-1, x+j-1) - zp_e) * wd[k][3i+j],
                    Md[k], Sd[k], zp_d, lo_d, hi_d )

    y[o](y,x) = RQ( bp[o] + sum_k (d[k](y,x) - zp_d) * wp[o][k]
                          + (x[o](y,x) - zp_in) * rm[o],
                    Mp[o], Sp[o], zp_out, lo_p, hi_p )

``c`` runs over ``0 .. Cin-1``, ``k`` over ``0 .. Ce-1`` and ``o`` over
``0 .. Cout-1``. ``E[k](y,x)`` is ``e[k](y,x)`` inside the image and
``zp_e`` outside it, so padding contributes nothing to the depthwise sum.
The per-channel values are the bias ``b`` (signed 32-bit), the multiplier
``M`` (unsigned 16-bit), the shift ``S`` (6 bits), and for the project
stage the residual multiplier ``rm`` (signed 16-bit). A block without a
residual sets ``rm`` to 0.

Expanded channel ``k`` belongs to slice ``s = k div (Ce/4)`` as its local
channel ``l = k mod (Ce/4)``. Local channels form groups of eight,
``g = l div 8``.

Ports
-----

.. list-table:: Top-level ports of ``ire_top``
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 892.8 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous to both clocks; taken through a synchronizer on ``clk`` edges for assertion and release
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input beat valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - input beat accepted when ``in_valid`` and ``in_ready`` are high at a rising edge
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - input beat
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when ``out_valid`` and ``out_ready`` are high at a rising edge
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - result beat
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, asserted and released on ``hclk`` edges
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite subordinate outputs
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - interrupt, active-high level, registered on ``hclk``, and low while ``hresetn`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in[41:0]``, ``scan_out[41:0]``
     - in, out
     - 42
     -
     - scan chains; ``scan_out`` is driven low until chains are stitched

The stream ports follow the usual valid/ready rules. A source never makes
``in_valid`` wait for ``in_ready``, and holds ``in_data`` while ``in_valid``
is high and the beat has not been taken. The block holds ``out_data`` in the
same way, and never withdraws ``out_valid`` while its beat is pending, except
at a core reset. After a core reset the source drops the rest of the
abandoned block's stream and may withdraw ``in_valid``; the next block's
stream starts after its START.

Registers
---------

The register block is an AHB-Lite subordinate with zero wait states. Only
32-bit accesses (``hsize = 2``) to word-aligned addresses are supported.
A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49524530
     - block identifier
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - [0] ``START``: writing 1 starts a block; reads return 0
   * - 0x008
     - ``STATUS``
     - RO
     - see below
     - [0] ``BUSY``, [1] ``PENDING``, [2] ``CORE_RESET``, [3] ``SHAPE_ERROR``, [4] reserved, reads 0
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``BLOCK_DONE``, [1] ``TILE_DONE``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] ``BLOCK_DONE``, [1] ``TILE_DONE``
   * - 0x014
     - ``TILE_COUNT``
     - RO
     - 0
     - [15:0] tiles finished since the last accepted START
   * - 0x020
     - ``SHAPE``
     - RW
     - 0
     - [5:0] ``cin``, [15:8] ``ce``, [23:16] ``width_tiles``, [31:24] ``height_tiles``
   * - 0x024
     - ``ZERO_POINT``
     - RW
     - 0
     - [7:0] ``zp_in``, [15:8] ``zp_e``, [23:16] ``zp_d``, [31:24] ``zp_out``
   * - 0x028
     - ``CLAMP_E``
     - RW
     - 0x00007F80
     - [7:0] ``lo_e``, [15:8] ``hi_e``
   * - 0x02C
     - ``CLAMP_D``
     - RW
     - 0x00007F80
     - [7:0] ``lo_d``, [15:8] ``hi_d``
   * - 0x030
     - ``CLAMP_P``
     - RW
     - 0x00007F80
     - [7:0] ``lo_p``, [15:8] ``hi_p``

Unlisted bits read 0 and are ignored on writes. ``SHAPE`` gives ``Cin``,
``Ce``, ``W/8`` and ``H/8`` as plain binary numbers. The reset value of
``SHAPE`` is not a valid shape, so a block started with reset configuration
is rejected.

A read returns the register as it is after the edge that ends its address
phase, so it includes a write whose data phase ends on that edge and an
event that ``IRQ_STATUS`` or ``TILE_COUNT`` registers on it. The ``STATUS``
fields that come from the core are as they stood in the address phase, and
``PENDING`` counts a START accepted on that edge, so a START or a
configuration write right behind an accepted START gets ERROR.

Responses
~~~~~~~~~

Every taken transfer gets OKAY, except for the cases below, which get the
two-cycle ERROR response and have no effect.

.. list-table:: ERROR responses
   :header-rows: 1

   * - transfer
     - condition
   * - any
     - ``hsize`` is not 2, or ``haddr[1:0]`` is not 0, or the offset is not in the map
   * - write to ``CTRL`` with ``START`` = 1
     - ``CORE_RESET``, ``PENDING`` or ``BUSY`` is 1
   * - write to ``SHAPE``, ``ZERO_POINT`` or ``CLAMP_*``
     - ``PENDING`` is 1

Writes to ``ID``, ``STATUS`` and ``TILE_COUNT`` are ignored with OKAY.
A write to ``CTRL`` with ``START`` = 0 is OKAY and does nothing.
Configuration written while a block runs (``BUSY`` = 1) is accepted and
applies to the next block, because the core works from its own copy.

Status
~~~~~~

.. list-table:: STATUS fields
   :header-rows: 1

   * - field
     - meaning
   * - ``PENDING``
     - START has been accepted and the core has not yet copied the configuration
   * - ``BUSY``
     - the core has copied the configuration and the block has not finished
   * - ``CORE_RESET``
     - the core is in reset; 1 from the second or third ``hclk`` edge after ``rst_n`` falls until the sixth or seventh ``hclk`` edge after ``rst_n`` rises (two or three synchronizer edges and four settling cycles)
   * - ``SHAPE_ERROR``
     - the last START was rejected because its shape is not supported; cleared when a later START is copied; kept over a reset of either domain alone, and cleared when both are in reset together
   * - bit 4
     - reserved, reads 0

While ``CORE_RESET`` is 1, ``BUSY`` and ``PENDING`` read 0. ``BUSY`` and
``PENDING`` never read 1 together, and between START and the end of a block
at least one of them is 1.

Interrupt
~~~~~~~~~

``BLOCK_DONE`` is set when a block finishes: its last result beat has been
taken at ``out_data``, or its shape was rejected. ``TILE_DONE`` is set when
the last result beat of a tile has been taken. Both reach ``IRQ_STATUS``
through a clock-domain crossing. Counted in ``hclk`` edges from the ``clk``
edge that takes the beat, ``IRQ_STATUS`` and ``TILE_COUNT`` are set by the
fourth edge, or the fifth when a synchronizer resolves late, and ``irq``
rises one edge later. After the last result beat of a block, ``BUSY`` reads
0 by the fifth ``hclk`` edge, or the sixth when a synchronizer resolves late.
After the edge that ends the START's data phase, ``PENDING`` turns into
``BUSY`` by the fourth ``hclk`` edge, or the fifth. ``irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered on ``hclk``, so it follows a change
of either register one cycle later.
``TILE_COUNT`` counts ``TILE_DONE`` events and is cleared by an accepted
START and by the AHB reset.

Block sequence
--------------

A block runs as follows.

1. Software writes ``SHAPE``, ``ZERO_POINT`` and the clamps, then writes
   ``START``. ``PENDING`` rises.
2. The core copies the configuration from the transfer registers, which the
   accepted START loaded, and checks the shape. ``PENDING``
   falls and ``BUSY`` rises. A shape outside the table ends the block at
   once: ``SHAPE_ERROR`` is set, ``BLOCK_DONE`` follows, and no beat is
   taken on either stream.
3. The core takes the parameter sections and then the tile windows from
   ``in_data``, and sends one result beat per output pixel on ``out_data``.
4. After the last result beat is taken, ``BUSY`` falls and ``BLOCK_DONE`` is
   set. ``BLOCK_DONE`` and the last ``TILE_COUNT`` step show in any read
   made after the first ``STATUS`` read that returns ``BUSY`` = 0 after the
   block.

``in_ready`` is low outside steps 3 and 4. The input of the next block is
never taken before that block's START. Beats offered beyond the count that
the shape implies are not taken.

Input stream
------------

The input of a block is a sequence of 256-bit beats: five parameter
sections, then one window per tile. Byte ``n`` of a beat is
``in_data[8n+7:8n]``. Fields are little-endian within a beat, and bits that
no field uses are ignored.

.. list-table:: Stream sections, in order
   :header-rows: 1

   * - section
     - beats
     - content
   * - expand weights
     - ``Cin * Ce / 128`` for each slice, slices 0 to 3
     - the slice's expand weight words, four to a beat
   * - expand parameters
     - ``Ce / 16`` for each slice, slices 0 to 3
     - four channels to a beat
   * - depthwise parameters
     - ``Ce / 8`` for each slice, slices 0 to 3
     - two channels to a beat
   * - project weights
     - ``Ce``
     - one expanded channel to a beat
   * - project parameters
     - ``Cout / 2``
     - two output channels to a beat
   * - tile windows
     - 100 for each tile, tiles in raster order
     - one pixel to a beat

At 32-128-32 the sections take 128, 32, 64, 128 and 16 beats, and each tile
100 beats.

Expand weights
~~~~~~~~~~~~~~

Each slice has ``Ce/32 * Cin`` expand weight words of 64 bits. Word
``a = pass * Cin + c`` (``pass`` from 0 to ``Ce/32 - 1``, ``c`` from 0 to
``Cin - 1``) holds in byte ``j`` the weight ``we[k][c]`` of the slice's
local channel ``l = 8 * pass + j``. Beat ``b`` of a slice's section carries
words ``4b`` to ``4b+3``, word ``4b+i`` in bits ``[64i+63:64i]``.

Expand parameters
~~~~~~~~~~~~~~~~~

Beat ``b`` of a slice's section carries local channels ``4b`` to ``4b+3``,
channel ``4b+i`` in the 64-bit field ``i``:

.. list-table:: Expand parameter field (64 bits)
   :header-rows: 1

   * - bits
     - content
   * - [31:0]
     - bias ``be``
   * - [47:32]
     - multiplier ``Me``
   * - [53:48]
     - shift ``Se``

Depthwise parameters
~~~~~~~~~~~~~~~~~~~~

Beat ``b`` of a slice's section carries local channels ``2b`` (bits
[127:0]) and ``2b+1`` (bits [255:128]), each as a 126-bit word that is also
the word layout of the depthwise parameter memory:

.. list-table:: Depthwise parameter word (126 bits)
   :header-rows: 1

   * - bits
     - content
   * - [71:0]
     - taps, ``wd[k][t]`` in byte ``t = 3i + j`` (row ``i``, column ``j`` of the 3x3 window)
   * - [103:72]
     - bias ``bd``
   * - [119:104]
     - multiplier ``Md``
   * - [125:120]
     - shift ``Sd``

Project weights
~~~~~~~~~~~~~~~

Beat ``k`` (expanded channel ``k``, from 0 to ``Ce - 1``) holds in byte
``o`` the weight ``wp[o][k]``, for ``o`` below ``Cout``.

Project parameters
~~~~~~~~~~~~~~~~~~

Beat ``b`` carries output channels ``2b`` (bits [127:0]) and ``2b+1`` (bits
[255:128]):

.. list-table:: Project parameter field (128 bits)
   :header-rows: 1

   * - bits
     - content
   * - [31:0]
     - bias ``bp``
   * - [47:32]
     - multiplier ``Mp``
   * - [53:48]
     - shift ``Sp``
   * - [79:64]
     - residual multiplier ``rm``

Tile windows
~~~~~~~~~~~~

The window of tile ``(tx, ty)`` is the 10x10 block of input pixels around
its output pixels. Beat ``10r + c`` (row ``r`` and column ``c`` from 0 to 9)
carries the input pixel at image row ``8ty - 1 + r`` and column
``8tx - 1 + c``, channel ``c'`` in byte ``c'`` for ``c'`` below ``Cin``.
A window position outside the image still takes a beat, whose content is
ignored. Adjacent windows overlap by two columns or rows, and the source
sends every window in full.

Result stream
-------------

Each output pixel leaves as one beat, with channel ``o`` in byte ``o`` for
``o`` below ``Cout`` and zero in the other bytes. Tiles leave in raster
order, and the pixels of a tile in raster order (``y`` then ``x``), so a
block gives ``64 * W/8 * H/8`` beats.

Edges of the image
------------------

The depthwise stage reads a 10x10 window of expand outputs around each tile.
Positions outside the image hold the value ``zp_e`` and are never expanded.
Inside a tile row the two left columns of a window are the two right columns
of the previous tile's window, so the engine expands only the columns that
are new:

.. list-table:: Window columns by tile position
   :header-rows: 1

   * - tile
     - column 0
     - column 1
     - columns 2 to 8
     - column 9
     - pixels expanded (inner rows)
   * - row start (``tx = 0``)
     - padding
     - expanded
     - expanded
     - expanded, or padding when ``W = 8``
     - 90 (80 when ``W = 8``)
   * - inner
     - from the previous tile
     - from the previous tile
     - expanded
     - expanded
     - 80
   * - row end (``tx = W/8 - 1 > 0``)
     - from the previous tile
     - from the previous tile
     - expanded
     - padding
     - 70

Window row 0 is padding in the first tile row and window row 9 in the last.
These rules change only the cycle count, never a result.

Conflicts and ordering
----------------------

.. list-table:: Where requests meet on one resource
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - tile bank of a slice
     - fill write (expand result, padding or halo copy) and depthwise window read in one cycle
     - the fill write is granted and the window read waits one cycle (revision A0); results do not depend on the order
   * - input buffer slot
     - fill of tile ``t+3`` and residual reads of tile ``t``
     - the fill waits until the last residual read of tile ``t`` has been made
   * - staging memory
     - depthwise word of tile ``t+1`` and project read of tile ``t`` for the same pixel row
     - the depthwise word waits until the project has read that row
   * - ``CTRL.START``
     - START while ``PENDING``, ``BUSY`` or ``CORE_RESET``
     - ERROR response, no effect
   * - configuration registers
     - write while ``PENDING``
     - ERROR response, no effect; the copy taken by the core is the value before the write
   * - ``IRQ_STATUS``
     - clearing write and a new event in the same ``hclk`` cycle
     - the event wins and the bit stays set

Resets
------

The two clock domains are reset separately. ``rst_n`` is held low for at
least four ``clk`` cycles and three ``hclk`` cycles, and ``hresetn`` for at
least two ``hclk`` cycles.

.. list-table:: Reset of one domain
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low (core reset)
     - ``in_ready`` and ``out_valid`` fall on the second or third ``clk`` edge after ``rst_n`` falls, from a flop; the core logic enters reset one ``clk`` edge later, so no port is open while the logic behind it is in reset. Beats taken before the ports close belong to the block that the reset abandons. ``CORE_RESET`` reads 1 from the second or third ``hclk`` edge, and from then a START gets ERROR. The registers, ``IRQ_STATUS`` and ``irq`` keep their values, and no ``BLOCK_DONE`` or ``TILE_DONE`` event is made. The ``TILE_DONE`` and ``BLOCK_DONE`` of a beat taken less than three ``hclk`` cycles before ``rst_n`` falls, or later, may be lost
   * - START near a core reset
     - START = 1 gets ERROR when ``STATUS``, as it stands in the START's address phase, shows ``CORE_RESET``, ``PENDING`` or ``BUSY``. A START whose address phase ends before the AHB block sees the core reset is accepted (OKAY, ``PENDING`` rises) and then dropped or abandoned by the core reset (``PENDING`` or ``BUSY`` falls, no ``BLOCK_DONE``); one whose address phase ends after it gets ERROR and leaves ``START`` as it was. A START never toggles with an ERROR response, and an ERROR is always two cycles, the first with ``hreadyout`` low
   * - ``rst_n`` released
     - the core leaves reset on the fourth ``clk`` edge after ``rst_n`` rises, or the fifth when the synchronizer resolves late, idle; a START pending at the reset is dropped (``PENDING`` falls) and must be written again. ``CORE_RESET`` falls four ``hclk`` cycles after the AHB block sees the release; a START before then gets ERROR
   * - ``hresetn`` low (AHB reset)
     - transfers are not taken (``hreadyout`` high, ``hresp`` OKAY, ``hrdata`` 0); every register returns to its reset value and ``irq`` falls, except that ``PENDING`` and ``BUSY`` keep showing a START that is pending or running, so a START after the release gets ERROR until that block ends; the transfer registers keep what the last START wrote, so a block whose START is pending or running uses the configuration it was started with; the core carries on with its block and its stream traffic. A transfer whose data phase ends on an edge at which ``hresetn`` is low has no effect and gets OKAY with ``hrdata`` 0
   * - ``hresetn`` released
     - a transfer in the first cycle after release is taken normally; a block that finishes after the release sets ``BLOCK_DONE``; events that fall inside the reset or in the four ``hclk`` cycles after its release are lost; ``BUSY`` shows a block that is still running
   * - both resets overlapping
     - the START, ack, finish, done and tile toggles are cleared while both domains are seen in reset. The ``hclk`` side discards done and tile edges while it sees the core in reset and for four ``hclk`` cycles after that and after its own reset; the core discards START edges in the twelve ``clk`` cycles after its own reset while it sees the AHB reset or within three cycles of it. No START, ``BLOCK_DONE`` or ``TILE_DONE`` appears at the end of any overlap, and a START followed at once by an AHB reset alone still runs

A reset of one domain alone never makes a START, a ``BLOCK_DONE`` or a
``TILE_DONE`` in the other domain.
