Partition interfaces
====================

The top ``ire_top`` holds the tile sequencer, the stream ports, the input
buffer and the AHB-Lite registers. It instantiates ``ire_slice`` four times
(``u_slice0`` to ``u_slice3``) and ``ire_project`` once (``u_project``).
This note gives the ports between the levels and the word layouts of every
memory, so that each level can be built and checked on its own.

Rules for every partition port:

* every input is registered inside the partition before any logic, and
  every output comes straight from a register;
* the top drives each partition input from a register in the channel or
  region next to that partition, so a crossing is register, wire, register;
* ``cfg_`` inputs are static while a block runs; the top changes them only
  while both partitions are idle, at least four cycles before
  ``ctl_block_start``;
* ``rst_n`` is the synchronous core reset, active low, already synchronized
  and pipelined by the top; it is registered once more inside the partition,
  and the top's own core logic uses a reset of the same depth;
* all pulses (``_valid``, ``ctl_``, ``st_`` events) are one cycle wide;
* ``scan_en`` drives only the test enables of the clock gates in RTL,
  ``scan_in`` is unused and ``scan_out`` is tied low; chains are stitched in
  the flow. Top-level ``scan_in[6s+5:6s]`` and ``scan_out[6s+5:6s]`` belong
  to ``u_slice<s>``, bits [35:24] to ``u_project``, [40:36] to the top's
  core chains and [41] to its ``hclk`` chain.

Slice ``ire_slice``
-------------------

.. list-table:: Ports of ``ire_slice``
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 6, 6
     - scan
   * - ``cfg_cin``
     - in
     - 6
     - ``Cin``
   * - ``cfg_ce``
     - in
     - 8
     - ``Ce``
   * - ``cfg_zp_in``, ``cfg_zp_e``, ``cfg_zp_d``
     - in
     - 8 each
     - zero points
   * - ``cfg_lo_e``, ``cfg_hi_e``, ``cfg_lo_d``, ``cfg_hi_d``
     - in
     - 8 each
     - clamp ranges of expand and depthwise
   * - ``ctl_block_start``
     - in
     - 1
     - a block starts: clear tile state, bank slot and credits
   * - ``ctl_row_release``
     - in
     - 1
     - the project has read one staging pixel row of the previous tile
   * - ``bc_valid``
     - in
     - 1
     - broadcast transfer
   * - ``bc_kind``
     - in
     - 3
     - transfer kind, table below
   * - ``bc_addr``
     - in
     - 8
     - address or window position
   * - ``bc_data``
     - in
     - 128
     - data
   * - ``st_credit``
     - out
     - 1
     - the slice has moved one command out of its input register
   * - ``dw_valid``
     - out
     - 1
     - depthwise word
   * - ``dw_data``
     - out
     - 64
     - eight depthwise outputs of one pixel

.. list-table:: Broadcast kinds
   :header-rows: 1

   * - ``bc_kind``
     - name
     - ``bc_addr``
     - ``bc_data``
     - credit
   * - 0
     - ``EW``
     - word pair ``a`` (0 to 63)
     - expand weight words ``2a`` ([63:0]) and ``2a+1`` ([127:64])
     - none
   * - 1
     - ``EP``
     - channel pair ``a`` (0 to 15)
     - expand parameters of local channels ``2a`` ([63:0]) and ``2a+1`` ([127:64])
     - none
   * - 2
     - ``DP``
     - local channel (0 to 31)
     - depthwise parameter word, [125:0]
     - none
   * - 3
     - ``TILE``
     - [0]: copy the halo (0 at a row start)
     - unused
     - one
   * - 4
     - ``PXL``
     - window position ``{r, c}``, ``r`` in [7:4], ``c`` in [3:0]
     - bytes 0 to 15 of the pixel
     - none; always followed by ``PXH`` in the next cycle
   * - 5
     - ``PXH``
     - the same position
     - bytes 16 to 31 of the pixel
     - one
   * - 6
     - ``PAD``
     - window position ``{r, c}``
     - unused
     - one
   * - 7
     - ``TEND``
     - unused
     - unused
     - one

Parameter transfers (``EW``, ``EP``, ``DP``) come only between
``ctl_block_start`` and the first ``TILE``, at most one every second cycle,
and each is sent to one slice alone. The other kinds are sent to all four
slices in the same cycle.

Commands (``TILE``, ``PXL`` with ``PXH``, ``PAD``, ``TEND``) flow under
credit. The top holds one credit per slice, restored at
``ctl_block_start``, and sends a command only when all four slices have
given back the credit of the previous one (``st_credit``). The slice gives
the credit back when the command leaves its input register, which holds one
command while the previous one is being worked on. A tile's commands are
``TILE``, then ``PXL``/``PXH`` or ``PAD`` for each window position that is
not taken from the halo, in row-major order, then ``TEND``.

Inside the slice:

* a ``PXH`` command expands the pixel into ``Ce/32`` bank words, one per
  channel group, each after ``Cin`` cycles of its eight lanes;
* a ``PAD`` command writes ``Ce/32`` bank words filled with ``zp_e``;
* a ``TILE`` command with the halo flag copies ``20 * Ce/32`` words from the
  halo cache into window columns 0 and 1; without it the slice writes
  nothing for those columns, because the top sends them as ``PAD``;
* every bank word written at window column 8 or 9 is also written to the
  halo cache;
* ``TEND`` marks the tile complete: its depthwise pass may start once the
  last bank write of the tile has been made and the previous tile's
  depthwise pass has finished;
* the fill of a tile waits while its bank slot still holds a tile whose
  depthwise pass has not finished (``fill_wait``).

Depthwise output goes out in the order channel group, output row, output
column: ``Ce/32 * 64`` words per tile. A word for output row ``y`` of group 0
is sent only after the slice holds a row credit. The slice starts each
block with 8 row credits, takes one at the first word of each output row of
group 0, and gets one back with every ``ctl_row_release``.

Project ``ire_project``
-----------------------

.. list-table:: Ports of ``ire_project``
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - scan
   * - ``cfg_cin``
     - in
     - 6
     - ``Cin``, which is also ``Cout``
   * - ``cfg_ce``
     - in
     - 8
     - ``Ce``
   * - ``cfg_zp_in``, ``cfg_zp_d``, ``cfg_zp_out``
     - in
     - 8 each
     - zero points
   * - ``cfg_lo_p``, ``cfg_hi_p``
     - in
     - 8 each
     - clamp range of the output
   * - ``ctl_block_start``
     - in
     - 1
     - a block starts: clear tile state, restore credits
   * - ``ctl_res_credit``
     - in
     - 1
     - the top has freed one entry of its result buffer
   * - ``dw0_valid`` .. ``dw3_valid``
     - in
     - 1 each
     - depthwise word from slice 0 to 3
   * - ``dw0_data`` .. ``dw3_data``
     - in
     - 64 each
     - depthwise word
   * - ``rs_valid``
     - in
     - 1
     - residual transfer, two per pixel: bytes 0 to 15, then bytes 16 to 31
   * - ``rs_data``
     - in
     - 128
     - residual data
   * - ``pw_valid``
     - in
     - 1
     - project parameter transfer
   * - ``pw_kind``
     - in
     - 1
     - 0: weight half, 1: parameter
   * - ``pw_addr``
     - in
     - 8
     - weight: ``{k[6:0], half}``; parameter: output channel (0 to 31)
   * - ``pw_data``
     - in
     - 128
     - weight half (output channels ``16*half`` to ``16*half+15``) or parameter field
   * - ``res_valid``
     - out
     - 1
     - result pixel
   * - ``res_data``
     - out
     - 256
     - result pixel, as on ``out_data``
   * - ``st_row_release``
     - out
     - 1
     - one staging pixel row has been read
   * - ``st_rs_credit``
     - out
     - 1
     - one residual pixel has been taken from the residual buffer
   * - ``st_spare``
     - out
     - 1
     - tied low; reserved for the saturation flag of revision A1

The project has no back-pressure on ``dw`` words: it writes each into its
staging bank within two cycles. It tracks each slice's words by its own
count (group, row, column) and starts output pixel row ``y`` of a tile when
every slice has written group ``Ce/32 - 1`` of that row. After the last
pixel of a row has been read it pulses ``st_row_release``.

Residual pixels come under credit: the top holds two residual credits,
restored at ``ctl_block_start``, and sends a pixel's two transfers on
consecutive cycles when it holds one. Results go out under credit as well:
the project starts each block with two result credits, spends one per
``res_valid`` and gets one back with each ``ctl_res_credit``.

Memory word layouts
-------------------

.. list-table:: Memories
   :header-rows: 1

   * - memory
     - macro
     - address
     - word
   * - input buffer slot ``i`` (top, tile ``t`` uses slot ``t mod 3``)
     - ``fakeram_256x128``
     - ``2 * (10r + c) + h``
     - half ``h`` of the window beat ``10r + c`` (bits ``[128h+127:128h]``)
   * - expand weights (slice)
     - ``fakeram_256x64``
     - ``pass * Cin + c``
     - byte ``j``: weight of local channel ``8 pass + j`` for input channel ``c``
   * - tile bank ``n`` (slice), rows ``r`` with ``r mod 4 = n``
     - ``fakeram_256x64``
     - ``128 * slot + 40 * (r div 4) + 4 * c + g``
     - byte ``j``: expand output of local channel ``8g + j`` at window ``(r, c)``
   * - halo cache (slice)
     - ``fakeregfile_128x64``
     - ``40 * (c - 8) + 4 * r + g``
     - as a bank word, for window columns 8 and 9
   * - expand parameters (slice), in the halo cache
     - ``fakeregfile_128x64``
     - ``80 + l``
     - bias ``be`` in [31:0], multiplier ``Me`` in [47:32] and shift ``Se`` in [53:48] of local channel ``l``, zero above
   * - depthwise parameters (slice)
     - 3 x ``fakeram_32x46``
     - local channel
     - macro ``m`` holds bits ``[46m+45:46m]`` of the 126-bit word, zero above
   * - staging bank ``s`` (project)
     - ``fakeram_256x64``
     - ``4 * (8y + x) + g``
     - byte ``j``: depthwise output of slice ``s``, local channel ``8g + j``, at tile pixel ``(y, x)``
   * - project weights ``h`` (project)
     - ``fakeram_256x128``
     - expanded channel ``k``
     - byte ``o``: weight ``wp[16h + o][k]``

The bank slot of a tile alternates 0, 1, 0, ... from the first tile of each
block. The expand parameters are held in the spare words of the halo cache,
and the project parameters in registers.
