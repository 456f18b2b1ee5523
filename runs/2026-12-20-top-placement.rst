Top placement, 2026-12-20
=========================

The top ran from synthesis through detailed placement on the partitions'
abstracts (LEF and one Liberty view per corner, each written in a session of
its own from the placed partition). The die came out at 503.9 x 316.2 um from
the abstracts (``flow/scripts/top_outline.tcl``), with the channels at
11.9 um and every partition pin facing a channel or the top region.

Three runs were needed.

.. list-table::
   :header-rows: 1

   * - run
     - global placement WNS
     - detailed placement WNS
     - outcome
   * - 1 (commit 1ec9f37)
     - -368.8 ps
     - -93.8 ps
     - scan enable to the partition pins missed
   * - 2 (broadcast change, scan-enable setup left to shift)
     - -216.9 ps
     - none
     - legalization failed (DPL-0017) in a 2 um fence strip
   * - 3 (commit a897c5e)
     - -229.3 ps
     - -25.0 ps
     - within 5% of the period

Run 1. Before repair the worst path ran from the shadow width register to
the broadcast's pad flags, fourteen gates with a placement buffer after
almost every one, across the top region:

::

   -368.8  30  u_control/shadow_width_tiles[3]  u_broadcast/pad_bottom

Repair fixed that path, but left the scan enable, which the flow times at
892.8 ps with a 40% input budget, 93.8 ps short at the pins of the
partitions. The enable switches only in shift mode, at 10 ns, and sign-off
holds it at 0 in ``func``. We registered the broadcast's next-tile
comparisons (the shape is static during a block, and the tile position
moves at most once a hundred cycles), and in the flow's own branch of the
top SDC left the enable's setup to sign-off's shift mode.

Run 2. Global placement and repair met timing (+0.3 ps), but detailed
placement could not place a channel register in its 2 um fence strip. A
strip of that width holds one scan flop (1.35 um) in a row, so a resized
flop or a neighbour left no room. The strips are now at least 3 um.

Run 3. The worst paths are now the stream input's enable from ``in_valid``
to the 256 beat-data flops, which start after a 400 ps input budget:

::

   -25.0   8   in_valid   u_stream_in/beat_data[84]
   -22.0   7   in_valid   u_stream_in/beat_data[206]

.. list-table:: Top after detailed placement
   :header-rows: 1

   * - figure
     - value
   * - WNS / TNS (SS, setup)
     - -25.0 ps / -79.8 ps
   * - cells and taps
     - 2,600 um2, 23,664 instances
   * - SLVT
     - 1.1%
   * - scan flops
     - 3,402, six chains of at most 567 (not stitched)

Picture: ``runs/pictures/ire_top_place.png``.

Not run: clock tree, hold, routing, IR drop and the whole sign-off. The
``in_valid`` fan-out is the first path to watch after the clock tree.
