Slice A1 against A0's base layers, 2026-12-22
=============================================

The slice's revision A1 is a metal-only ECO on A0's routed database
(``scripts/eco_a1.sh ire_slice``): ten spare gates are wired in and 19 nets
are routed again in one detailed route that reuses A0's stored access
points. The A1 sign-off configuration freezes Active, V0 and M1 against
A0's ``6_final.odb`` in its ``[frozen]`` table. We ran the ECO on the copy
of A0 in a build folder of our own, on 4 threads (``ECO_THREADS=4``), one
route at a time beside the main flows, and ran
``signoff run signoff/ire_slice_a1.toml --only frozen`` on each complete
result.

How the check counts M1
-----------------------

The ``[frozen]`` check writes a DEF of both databases and compares the
shapes of each frozen layer: wires, patches and fill, and every via at its
centre under the via's name, counted on every layer from the via's bottom
to its top. Every VIA12 is therefore an M1 shape of its own. A via that
moves along its pin is a change even when its pad stays inside the pin, and
so is every new via on a pin that A0 left unconnected. The previous round's
comparison of merged M1 geometry saw only the pads that reach out of the
pins (30 places), so it did not show the full count.

The check lists only routing and cut layers, and the ASAP7 technology LEF
declares Active as a masterslice layer. ``layer/Active`` therefore ends in
an error on any layout ("the layers are V0, M1, V1, ..."), and ``[frozen]``
cannot pass while Active is in its ``layers``. The cells and their places,
which carry all of Active, are judged by ``base_layers`` and pass.

Cause
-----

We compared the VIA12 of every net in A0 and A1 by place. In the ECO of
commit ed39abb, 44 of A0's VIA12 moved to another access point of the same
pin, 10 new ones landed on the spare outputs, and 3 on XOR2 inputs that A0
reaches on their M2 shapes. 43 of the 44 are on the nets routed again,
where the detailed route picks again among the stored access points of each
pin (``spare_6_ao22x1_37/B2`` went from (40.635, 71.667) to (40.635,
71.703), for example). The other is on ``clkbuf_0_clk/A``, 17 um from the
nearest net of the ECO, and both routes without blockages moved it.
Keeping the tie net's wires and cutting only the branches to the pins that
left it did not help: the route tore them up and moved 25 of the 52 vias on
the pins that stayed on the tie net.

``detailed_route`` has no option that keeps a pin on a given access point
(its help lists none), and access patterns of our own in the database did
not change its choice (a trial on the flow's ``gcd`` example).

Fix
---

* V1 blockages (commit 74b7130). Before the route, each pin of the cells
  within 10 um of a net routed again, and each clock pin, is blocked on V1
  over its M1 shapes grown by the cut spacing, but at its A0 vias. A cut
  anywhere else on the pin then breaks the spacing, so the router lands
  where A0 did. The blockages keep the cut spacing to every other V1 shape
  and to the cell edge, and they are removed after the route. Blocking every
  pin with an A0 via (147,304 pins, 833,983 blockages) took the ECO's
  process past 26 GB before the route's first pass ended, so that run was
  stopped.
* Wires. A net that keeps pins keeps its A0 wires less the branches to the
  pins that left it, and a pin that moves to another net takes its A0 via
  along.
* Open pins. On four pins the route could not use the A0 via, and it had
  cut shorts against the blockages there after sixteen passes: the drivers
  of ``bank_conflict[2]`` and ``[3]``, whose A0 loads moved to the new nets,
  and ``spare_6_ao22x1_29/B2`` and ``spare_6_ao22x1_21/A2``. They are left
  open (``open_pins``).
* Reports. The ECO lists every M1 via that is new or gone against A0 and
  whether its pad lies inside the pin, and it fails on a net whose wires do
  not join all its pins.

Spare outputs, and pins that A0 reaches on M2, stay open. Blocking them did
not route: 17 V1 faults were left after eleven passes with the outputs
blocked where the pad would reach out of them, 49 after six with the open
pins blocked the same way, and 59 after six with the M1 of the M2 pins
blocked. We also wrote the new vias whose pad lies inside the pin as a
VIA12 without its M1 pad. OpenRCX then found no pin under them, the SPEF
of ``eco_a1_any_conflict`` had an empty ``*CONN`` section and the final
report stopped on it, so that form was dropped.

Results
-------

.. list-table:: Slice A1 ECO runs
   :header-rows: 1

   * - run
     - violations after each pass
     - route, peak
     - M1 vias new, gone
     - ``[frozen]`` layer/M1
     - M1 XOR
   * - ECO of commit ed39abb
     - 80, 10, 9, 1, 1, 0
     - 847 s, 14.0 GB
     - 57, 44
     - 19 nets
     - 30 polygons, 0.095 um2
   * - commit 582568b
     - 195, 67, 71, 3, 1, 1, 0
     - 822 s, 17.2 GB
     - 15, 5
     - 13 nets
     - 7 polygons, 0.022 um2

Commit 582568b differs from 74b7130 only in comments, and both runs wrote
the same DEF. The whole ECO took 17 min 29 s, with the final report and
GDS, and its process peaked at 17.7 GB. Peaks are the router's own. The M1 XOR is our KLayout comparison of the
merged M1 (19/0) of both GDS files, not the sign-off's. On every other base
layer of the stream (1, 2, 7, 10, 11, 12, 13, 16, 17 and 18, and the Vt
layers 88, 97 and 98) the XOR of commit 74b7130 is empty, and so it is on
layers 1 and 18 for the ECO of ed39abb.

The ``--only frozen`` check of commit 582568b gives::

    FAIL  frozen       7 of 9 items passed, 65 s
        error layer/Active: the layers are V0, M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad
        fail layer/M1: 13 changes: eco_a1_any_conflict (VIA12 new at 42.147 72.513), eco_a1_columns_below_two (VIA12 new at 42.525 70.245), ...

The whole output and the ECO's list of M1 vias are in
``runs/excerpts/ire_slice_a1-582568b-frozen.txt``. Base layers, placement,
ports, pins, outline, clock tree and V0 pass. Of the 15 new vias, 10 are on
the spare outputs, which have no via in A0 and, being on M1 only, can be
reached only through a new VIA12. 7 of their pads lie inside the
pins and 3 reach out (``spare_6_nor2x1_34/Y``, ``spare_6_nor2x1_26/Y``,
``spare_6_invx1_23/Y``). Two are on the open AO22 inputs (pads inside),
two on the open drivers (pads out), and one on ``spare_6_xor2x1_35/A``,
which A0 reaches on M2 (pad inside). The 5 gone are the A0 vias of the four
open pins and of ``spare_6_xor2x1_19/A``. The ECO's own check finds every
pin of the 19 nets joined by its wires, and a second one of ours, on the
final DEF and not kept in the repository, agrees for those nets and for
``clk`` and ``clknet_0_clk``. The route ends with no violation.

What is open
------------

* ``[frozen]`` cannot pass as configured. ``layer/Active`` needs a change
  of the A1 configuration (``scripts/a1_designs.py``), which this round did
  not make. ``layer/M1`` counts the vias on the spare outputs, which no ECO
  on these spares can avoid, so it needs either an ``except`` list with its
  reason or a comparison of M1 geometry. Both are for the owners of the
  sign-off configuration to decide.
* The new pads of three spare outputs and of the two open drivers reach out
  of their pins, and so did the A0 pads of ``u_arbiter/u_conflict/_14_/Y``
  and ``spare_6_xor2x1_19/A`` that are gone, so the M1 mask differs from A0
  at 7 places.
* A1 timing. The flow's final report of commit 582568b gives -262.63 ps of
  setup (TNS -45,350.7 ps) on ``u_dw_control/out_column[1]`` to
  ``u_fill/fill_address[5]`` through ``spare_6_nor2x1_26``,
  ``spare_6_nand2x1_9`` and ``spare_6_ao22x1_29``. We did not look into it.
* Not run: the rest of the A1 sign-off (equivalence, DRC and LVS on the
  GDS, timing), and the project's ECO. The router's own check is the only
  DRC that the A1 layout has seen.
