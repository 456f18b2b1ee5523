Top A1 ECO, 2026-12-22
======================

The top's revision A1 reads the project's saturation flag in ``STATUS`` bit
4. The flag arrives on ``st_spare`` from ``clk``, passes two spare scan flops
on ``hclk`` in the STATUS read group of the AHB fence, and enters the read
data register ``u_ahb/hrdata_q[4]`` through three spare gates of the
nearest group. ``scripts/eco_a1.sh ire_top`` makes it on A0's routed top,
as the flow variant ``a1``: it writes the partitions' A1 views, synthesizes
the patched RTL, wires the spares, routes the changed nets again and runs
ORFS's final report and GDS merge on the partitions' A1 GDS.

We ran it at commit 1731c54 on the A0 top in our own build folder (the
routed top of commit 1ce36d9 with the final SLVT swaps of commit edbe02d),
on 4 threads. The
partitions' A1 databases did not exist yet, so copies of A0's slice and
project stood in for them (``STAND_IN.txt`` in each ``a1`` folder); the A1
views and the merged GDS of this run are therefore A0's partitions.

The edit
--------

.. list-table:: Spares wired by the ECO
   :header-rows: 1

   * - spare
     - cell
     - inputs
     - output
   * - ``spare_38_sdfhx1_1``
     - SDFHx1
     - D = ``st_spare``
     - ``eco_a1_saturated_meta_n`` (first stage, inverted)
   * - ``spare_38_sdfhx1_0``
     - SDFHx1
     - D = ``eco_a1_saturated_meta_n``
     - ``eco_a1_saturated_sync``
   * - ``spare_8_nand2x1_9``
     - NAND2x1
     - STATUS select ``u_ahb/_1143_``, ``eco_a1_saturated_sync``
     - ``eco_a1_status_flag_n``
   * - ``spare_8_nor2x1_2``
     - NOR2x1
     - ``eco_a1_status_flag_n``, read blocking term ``u_ahb/_1088_``
     - ``eco_a1_status_flag_read``
   * - ``spare_8_ao22x1_5``
     - AO22x1
     - A1 = A2 = A0's D of bit 4 (``u_ahb/_0436_``), B1 =
       ``eco_a1_status_flag_read``, B2 = ``u_ahb/_0846_`` (not in core reset)
     - ``eco_a1_hrdata_d4``, the new D of ``u_ahb/hrdata_q[4]``

The scan flops have a QN output only, so the first stage holds the flag
inverted and the second gives it true. SE and SI stay on the group's tie.

The spare map first planned a NOR2, an INV, a NAND2 and an AO22 from the
STATUS select, the core reset levels and the D net of bit 4. That term is
not masked by the read enable, so it would have loaded 1 into
``hrdata_q[4]`` on writes and idle cycles at the STATUS address. Every
``hrdata_q`` D pin is driven by an AOI21 whose B input is one blocking
term, and the map now taps it (``read_blocked``) and the NOR2 of the two
core reset levels (``core_ready``). We evaluated the blocking term's cone in
A0's netlist over all 2^20 values of its inputs (``haddr``, ``hsize``,
``htrans[1]``, ``hwrite``, ``hsel``, ``hready``, ``hresetn``) against the
RTL's ``!(hresetn & taken & !hwrite & !bad)``. They differ in one input
value only, a read of ``CTRL``, whose bit 4 reads 0 either way, so the term
is exact at the STATUS address.

Cause and fix
-------------

Two steps of A0's final report stood in the way, both in the top's final
hook (``final_eco.tcl``).

* The hook extracts parasitics before ``6_final.odb`` is written, and the
  extraction re-encodes every wire. A0's final top lacks 30,484 of the
  router's patches (16,458 on M2, the rest on M3 to M7), and 361 nets carry
  pieces of wire that the route did not have, one of them on M1. On those
  wires the ECO's router found 191,781 faults at 20% of its first pass and
  375,834 at 30%, with or without the V1 blockages, and its process reached
  15.9 GB, so we stopped it. The same router on A0's ``5_2_route.odb`` found
  8 at 30%.
* The hook swaps 12 buffers to their SLVT twins after the route. A swapped
  cell keeps the access pattern index of its old master, which the new one
  lacks, and the router stopped on an assertion in its guide processing
  (``wire7323``, index 3). Computing pin access again did not help the first
  problem (375,834 at 30%).

The ECO therefore reads A0's ``6_1_fill.odb`` as well (``ECO_ROUTE_ODB``).
Every net takes its routed wires back, whose vias must equal the final ones
(they do on all 24,201 nets), the final M1 pieces stay, and the 12 cells are
routed as their old masters and take their SLVT masters again before the
database is written. Only V1 and above change against A0's final top.

On these wires the first pass ended with 85 faults and the route came down
to one, a cut short against the V1 blockages on ``spare_8_ao22x1_5/B2``,
which stayed from the fourth pass to the twenty-first. That pin is left
open in the recipe, as four pins of the slice are.

The blocked area was the box of each net routed again, grown by 10 um. The
box of ``st_spare`` spans the project and 230 um of channel, which put
130,873 V1 blockages on 9,868 cells. The top's recipe now takes the reach
from each pin of those nets (1,606 cells, 74,668 blockages), and the route
came clean in eight passes.

Results
-------

.. list-table:: Top A1 ECO runs (A0 top of our build, 4 threads)
   :header-rows: 1

   * - run
     - wires and blockages
     - violations after each pass
     - result
   * - first try
     - final wires
     - none (stopped in guide processing)
     - assertion on ``wire7323``
   * - pin access computed again
     - final wires, net boxes
     - 375,834 at 30% of the first
     - stopped at 15.9 GB
   * - routed masters, no blockages
     - final wires
     - 191,781 at 20% of the first
     - stopped
   * - routed wires
     - net boxes
     - 85, 45, 49, 16, 12, 12, 6, 3, 3, 1 (to the 21st)
     - stopped, one cut short on ``spare_8_ao22x1_5/B2``
   * - commit 1731c54
     - pin reach, B2 open
     - 84, 45, 50, 31, 6, 4, 4, 0
     - clean, 1,640 s, router peak 16.8 GB

Three more tries with routed wires ended when the kernel's OOM killer
stopped the ECO's process at 14.9 to 15.4 GB, while other flows on the
machine ran. The whole stage of commit 1731c54 took 31 min (route 1,703 s
with the edits, final report and GDS 167 s). The router's peak of
16,831 MB is above the 16 GB we were given, and ``free`` showed 22 GB or more
when the stage started.

.. list-table:: A0 top against A1 (flow final report and sign-off subsets)
   :header-rows: 1

   * - figure
     - A0
     - A1
   * - worst setup slack, flow final report
     - +11.3 ps (after the SLVT swaps)
     - +11.14 ps
   * - sign-off setup / hold slack (``--only timing``)
     - not run here
     - +10.0 ps / +11.5 ps
   * - timed endpoints
     - 19,004 (run of commit 1ce36d9)
     - 19,008
   * - M1 vias new / gone (ECO report)
     - the reference
     - 14 / 9
   * - ``[frozen]`` items passed
     - the reference
     - 7 of 8 (``layer/M1`` fails, 14 nets)

The ECO's M1 list shows five new VIA12 on the spare outputs, which no
spare-cell ECO can avoid, one on the open pin ``spare_8_ao22x1_5/B2``, one
on ``spare_8_xor2x1_11/A``, which A0 reaches on M2, and seven that moved on
nets that the ECO did not touch, six near (230.4, 137.0) in ``u_stream_in``
and one at (230.9, 81.8) on ``net5151``. The nine gone are those seven, the
A0 via of B2 and that of ``spare_38_sdfhx1_1/SE``. ``[frozen]`` gives::

    FAIL  frozen       7 of 8 items passed, 41 s
        fail layer/M1: 14 changes: eco_a1_hrdata_d4 (VIA12 new at 26.217 162.765), eco_a1_saturated_meta_n (VIA12 new at 22.905 156.645), ...

Base layers, placement, ports, pins, outline, clock tree and V0 pass, with
no cell added, removed, resized or moved. It counts 17,072 nets rerouted,
because every wire now carries the route's encoding and patches.

The timing subset on the views of this run (A0's partitions) fails
``constrained`` and ``exceptions``: the A0 project drives ``st_spare`` from a
tie, so its view has no arc to it, the first synchronizer stage is
unconstrained and the two A1 exceptions match no path. We then wrote views
from the partitions' A1 databases of the A1 build folder (slice 06:27,
project 06:29) with the same makefile, and ran the subset on them
(``-D abstracts=build/flow/abstracts_a1_real``)::

    FAIL  electrical   7 of 13 items passed, 82 s
        fail slew/func/SS: 2 pins over; worst spare_38_sdfhx1_1/D 0.7254 ns (at most 0.32), st_spare_receiver/A 0.7253 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 82 s
    PASS  exceptions   3 of 3 items passed, 152 s
    PASS  constrained  19 of 19 items passed, 152 s

The whole outputs are in ``runs/excerpts/ire_top_a1-1731c54-frozen-timing.txt``.

What failed or was not checked
------------------------------

* No sign-off. Only ``--only frozen`` and ``--only timing`` ran, on a layout
  whose partitions are A0 copies. Equivalence, RTL, crossings, DRC, LVS,
  routing, IR, levels and the rest were not run.
* ``layer/M1`` fails as in the slice. The five vias on spare outputs and
  the one on the open input need an ``except`` list with its reason or a
  geometric comparison of M1, which the owners of the sign-off
  configuration decide. The seven vias that moved on untouched nets lie
  outside the pin reach and were not blocked; blocking those cells as well
  is the next try. Neither fix was tried in this round.
* ``st_spare`` slews 725 ps at SS at the synchronizer, against 320 ps. The
  project drives it with a spare INVx1 across 230 um of the top. A repeater
  from the spare groups along the channel, or a stronger driver in the
  project's ECO, is needed. Not tried.
* ``ID`` bit 0 is not edited, so the top's A1 netlist differs from the
  patched RTL (``ID`` 0x49524531), and ``equiv`` will fail on
  ``hrdata_q[0]`` until it is. The first synchronizer stage holds the flag
  inverted (QN only), which ``equiv`` must match as an inverted register.
  Neither was checked.
* A0 itself: the top's final hook extracts parasitics before it writes
  ``6_final.odb``, and so A0's final top and its GDS lack 30,484 of the
  router's patches and carry wire pieces that the route did not make,
  including a diagonal M1 piece on ``net5010`` from (188.217, 9.225) to
  (189.189, 9.369). A0's sign-off DRC of commit 1ce36d9 passed, but the
  top after the SLVT swaps was not checked here. The hook should extract
  after writing the database, or on a copy.
* The router peaked at 16.8 GB, above our 16 GB. Three runs were stopped
  by the kernel on a full machine.
* The read blocking term was compared with the RTL over all its inputs by
  a script of ours that is not kept; the comparison is a probe, not a
  check.
* ``flow/ire_top/abstract.mk`` changed, so the digest of A0's views changes
  and ``make abstracts`` writes them once more on the next top build.
