Release 1.0
===========

Fatwood-IRE is the inverted-residual convolution engine of a phone NPU,
built in ASAP7 at 1.12 GHz (892.8 ps) as the hard macro ``ire_top`` with
four ``ire_slice`` partitions and one ``ire_project`` partition inside it.
This note gives the state of its two revisions at the release commit, the
sign-off verdict of each level and every item that stays open.

Release 1.0 is not signed off. Every level of revision A0 gives
``SIGNOFF PASS`` in its own whole run and in ``signoff run --release``,
but flat timing of the whole engine fails, so A0 is not signed off as a
whole engine. Revision A1 is built at every level and open at every
level: the project and the top on M1 (and the top on the partitions'
verdicts), the slice also on its setup miss. The release commit is the one
that last changed this note. The A0 figures come from the release build of
2026-12-22 (run record Release build of both revisions): the slice and the
project built at commit 05e9fe8, the top built at commit 823dea6 with its
final stage at commit 5bbeb8a. The A1 figures come from the partitions' A1
ECOs of commit 5e7ee4e (run record A1 route with held nets) and the top's
A1 ECO of commit 30404e3 (run record Top A1 recipe) on those databases.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - ``ID`` (0x000)
   * - A0
     - the taped-out design, every level from RTL to GDS
     - 0x49524530
   * - A1
     - a metal-only ECO on A0's routed databases, V1 and above, with A0's
       spare cells: a window read wins a slice bank conflict while the
       window buffer holds fewer than two columns, and ``STATUS`` bit 4
       reads a sticky saturation flag
     - 0x49524531

Sign-off verdicts
-----------------

.. list-table:: Revision A0
   :header-rows: 1

   * - level
     - whole run (``make signoff`` steps)
     - ``signoff run --release``
   * - ``ire_slice``
     - SIGNOFF PASS, 28 checks (setup +15.9 ps, hold +7.4 ps)
     - SIGNOFF PASS, 28 checks (31.3 min, ``-j 2``)
   * - ``ire_project``
     - SIGNOFF PASS, 28 checks (setup +33.4 ps, hold +2.2 ps)
     - SIGNOFF PASS, 28 checks (42.1 min, ``-j 2``)
   * - ``ire_top``
     - SIGNOFF PASS, 29 checks (setup +12.2 ps, hold +8.0 ps), on the
       partitions' routed views
     - SIGNOFF PASS, 29 checks (82.4 min, ``-j 4``)

``make signoff`` at commit 64a99df, on these databases with every A0 stage
up to date, gave the same verdicts and slack figures at every level of both
revisions in one run of 2 h 17 min (run record Make signoff on the release
databases).

The setup and hold figures of every level and of flat timing are
estimates, because the memories have typical-only views at every level,
and the top's own figures also rest on the partitions' timing views
(abstracts).

The whole engine is also judged by the project's own checks, on the same
layouts. ``make scan-check`` (42 chains, 24,315 flops, longest 671),
``make targets`` (18 targets), ``make ir-spread`` (1.68% VDD, 1.51% VSS
against 3%) and ``make a1-map`` pass. ``make flat-timing`` fails, so A0 is
not signed off as a whole engine: setup -24.2 ps at SS on scan-in paths into
two slices, skew 118.4 ps against 100 ps, and the project's own tree 327.8
ps against 280 ps (rows below). Hold passes flat: +7.3 ps at FF.

.. list-table:: Revision A1
   :header-rows: 1

   * - level
     - whole run
     - ``signoff run --release``
   * - ``ire_slice``
     - SIGNOFF OPEN, 28 checks pass: ``frozen`` (``layer/M1``, 13 nets) and
       ``slack`` (setup -264.1 ps) open
     - SIGNOFF FAIL on ``frozen`` and ``slack`` (37.7 min, ``-j 2``)
   * - ``ire_project``
     - SIGNOFF OPEN, 28 checks pass (setup +27.2 ps, hold +2.2 ps):
       ``frozen`` (``layer/M1``, 35 nets) open; run with ``--record``
     - SIGNOFF FAIL on ``frozen`` alone, 29 checks pass (51.6 min, ``-j 2``)
   * - ``ire_top``
     - SIGNOFF OPEN, 28 checks pass (setup +15.1 ps, hold +8.0 ps):
       ``frozen`` (10 VIA12s) and ``levels`` open; run with ``--record``
     - SIGNOFF FAIL on ``frozen`` and ``levels``, 29 checks pass (81.3 min,
       ``-j 4``)

The top's A1 of commit 30404e3 carries the ``ID`` edit and holds both
synchronizer stages true, so ``equiv``, ``rtl``, all 24 gate simulations,
``power`` and ``ir`` pass, and its route has no corner-to-corner fault. The
top's A1 of commit 5e7ee4e, which lacked both, failed those checks.

``make xor`` fails on M1 at every level (slice 6 polygons, 0.0012 um2;
project 41, 0.0079 um2; top 68, 0.0132 um2, of which 65 lie in the
partitions), where new V1 pads reach out of the cells' M1 pins; every layer
below M1 is the same. ``make scan-check-a1`` flushes every chain and fails
only on the three A1 flops, which stay outside the chains, and ``make
flat-timing-a1`` fails on the slice's A1 setup (-264.0 ps) and on A0's two
clock rows. The hand-off views of A0 (``make handoff REV=A0``) were written
in 7.9 minutes (33 files, 918 MB, ``HANDOFF PASS``). The hand-off views of A1 (``make handoff
REV=A1``) were written in 8.7 minutes (33 files, 918 MB, ``HANDOFF PASS``)
from the A1 databases above, which are not signed off.

Pending rows
------------

Each row of ``signoff/pending`` at the release commit, with its reason:

* ``flat:ire_top:setup/ss``: -24.2 ps (TNS -50.1 ps) in flat timing of the whole engine at SS in func (scripts/flat_timing.sh) on the release build of 2026-12-22 (top of commit 5bbeb8a, slice and project of 05e9fe8, the same databases as 08dfcdb and 0ee47e5), at the scan-in paths into u_slice0 (-24.2 ps) and u_slice1 (-18.9 ps); before that -22.1 ps (TNS -55.1 ps) at 6 endpoints in flat timing of the whole engine at SS in func (scripts/flat_timing.sh) on the top of commit 0acabc6 with the slice of 08dfcdb and the project of 0ee47e5, all from scan_in ports to the SI pins of the slices' scan flops (scan_in[3] to u_slice0/cin[0]: -22.1 ps; shift mode passes these paths at its own period); each path holds hold buffers inside the slice (two HB4, hold19913 and hold18339, 217 ps at SS on scan_in[3]) that the slice's hold repair put on its scan input, because the slice budgets its scan inputs at -min 0 against its mean clock arrival while the flops behind them clock later (scan_in[0] in the slice's own run at FF: reference 121.5 ps, capturing flop 159.2 ps), and the flat run references the top's input delays to the mean over every register of the engine rather than the top's own; it was -61.0 ps on the layouts of c406ab1, e2eb799 and 66a0322, -39.8 ps on the top of 747fa25, -44.2 ps on 1ce36d9 and -34.4 ps on d99481c (the top's setup ECO put SLVT buffers on the scan_in routes); not yet tried: a hold budget at the slice's scan inputs that the top's route to them meets, which needs the slice's clock tree and route again
* ``flat:ire_top:skew/ss``: 118.4 ps against 100 ps over all levels at SS on the release build of 2026-12-22 (insertion 419.4 ps at u_slice3/u_bank3 to 537.8 ps at u_slice2/row_release; 90.6 ps at FF; slices' clock pins 279.9 to 288.4 ps after the top's clock port); before that 127.2 ps against 100 ps over all levels at SS (insertion 416.2 to 543.4 ps, the limit of 600 ps met; 97.7 ps at FF) on the top of commit 0acabc6 with the slice of 08dfcdb and the project of 0ee47e5; the slices set both ends, their memory clock pins (u_slice3/u_bank3 at 416.2 ps, early by design for hold) and their latest registers (u_slice0/row_release at 543.4 ps), so the slice's own spread (92.6 ps in its sign-off run) takes nearly the whole budget, and the slices' clock pins now arrive 276.7 to 293.9 ps after the top's clock port (280.8 to 286.5 ps on the top of 1ce36d9); it was 197.2 ps on the layouts of c406ab1, e2eb799 and 66a0322, 134.1 ps on the top of 747fa25 and 115.7 ps on 1ce36d9; shift mode gives the same figures
* ``flat:ire_top:partition_insertion/ss``: 327.8 ps on the release build of 2026-12-22 (project of 05e9fe8, the same database as 0ee47e5); before that the project's own tree measures 327.7 ps from its clock pin at SS in flat timing (top of commit 0acabc6, project of 0ee47e5) against 280 ps: 164 ps from the south clock pin to the centre root of its register tree and a six-stage tree below it (runs/, closure third round); the slices now measure 249.3 to 249.5 ps and pass (287.8 to 294.4 ps on the layouts of c406ab1 and e2eb799); the attempts on the project's tree were gate copies at the leaves (commit 338de86, setup missed), the builder's own gate trees (376.5 ps) and the delay trim of commit 0ee47e5 (327.7 ps); not yet tried: a buffer at the clock pin and a shallower register tree
* ``ire_slice_a1:slack:setup/func/SS``: -264.1 ps at SS on the slice's A1 ECO of commits 61492d6 and 823dea6 (release build) and -262.6 ps on 582568b, 252 endpoints, every one through eco_a1_fill_wait; an A0 provision miss: on A0's routed slice (08dfcdb) the fill wait must arrive by 555.4 ps and the four bank conflicts that A1 ORs into it arrive at 676 to 686 ps, so the A1 function misses by 130.3 ps even with gates of no delay and by 74.2 ps tapped at the read request (scripts/a1_cone.sh, runs/ A1 ECO timing); no metal-only mapping can meet it, and closing it needs A0's slice changed and built again
* ``ire_slice_a1:frozen:layer/M1``: 13 nets with VIA12 changes against A0's final database on the slice's A1 ECO of commits 582568b, 823dea6 (release build) and 5e7ee4e (17 new and 7 gone; make xor: 6 M1 polygons, 0.0012 um2, where new V1 pads reach out of the pins): 10 new vias on the spare outputs, which every connection to a spare's M1 pin needs and the check counts as M1 shapes, and vias that the router moved on nets it routed again; the attempts are recorded in runs/ (slice A1 against A0's base layers: V1 blockages at A0's vias, kept A0 wires, open pins); not yet tried: V1 and M2 stubs on every spare pin in A0
* ``ire_project_a1:frozen:layer/M1``: 35 nets with VIA12 changes against A0's final database on the project's A1 ECO of commit 5e7ee4e (45 new and 38 gone; make xor: 41 M1 polygons, 0.0079 um2), as on 61492d6 and 823dea6 (release build): most on u_array and clock leaf nets (clknet_leaf_72_clk_regs, clknet_leaf_80_clk_regs) where the router cleared supply-to-clock spacing faults, the rest on the ECO's own nets and spare pins; a trial with every pin of the route window blocked ended on 10 cut shorts (runs/ A1 ECO timing); the route with every other net held as special wires (runs/ A1 route with held nets) gave 11 new and 5 gone with the old recipe, but the router keeps no corner spacing to special wires, and with the new recipe it ended on 23 cut shorts against the V1 blockages after 20 passes
* ``ire_top_a1:frozen:layer/M1``: 10 VIA12 changes against A0's final database on the top's A1 ECO of commit 30404e3 (8 new on the spare pins of the synchronizer, STATUS bit 4 and ID bit 0, whose pads reach out of the pin at 3 of them, and the tie net of spare group 19, which moved from one XOR2 input to the other), as 7 nets on commit 5e7ee4e: every connection to a spare's M1 pin needs a new VIA12, which the check counts as an M1 shape; the route holds every other net (runs/ A1 route with held nets, Top A1 recipe); a blockage trial that kept new pads inside the pins did not take effect (runs/ Top A1 recipe); not yet tried: V1 and M2 stubs on every spare pin in A0
* ``scan-check-a1``: 3 scan flops in no chain on the A1 databases of commits 5e7ee4e (slice and project) and 30404e3 (top) (make scan-check-a1): the project's sticky flag flop (spare_0_sdfhx1_8) and the top's two synchronizer flops (spare_66_sdfhx1_0 and _1), spare scan flops that the A1 ECO wires with SE and SI left on their group's tie-low net; every chain of every level traces and shifts as in A0 (top 42 chains, 24,315 flops, longest 671); a trial that stitched them into the nearest chain link of their clock shifted the top's hclk chain at 302 flops with shift hold +16.0 ps at FF, but left two M3 corner-to-corner faults at the top, and the project's route did not converge (60 V1 faults against the blockages at its spare group's tie net) (runs/ Top A1 recipe)
* ``flat-timing-a1``: setup -264.0 ps at SS in func (the slice's A1 fill wait, as ire_slice_a1:slack:setup/func/SS), skew 118.4 ps against 100 ps and the project's own tree 327.8 ps against 280 ps in func and shift, hold +7.6 ps at FF, on the A1 sign-off runs of the partitions' A1 ECOs of commit 5e7ee4e and the top's of commit 30404e3 (make flat-timing-a1; the same figures as with the top of 5e7ee4e); the clock rows are A0's (flat:ire_top:skew/ss, flat:ire_top:partition_insertion/ss), since A1 changes no clock tree

Other open items
----------------

* The three A1 flops stay outside the scan chains. A trial that stitched
  them into the nearest chain link left two M3 corner-to-corner faults at
  the top and did not route at the project (run record Top A1 recipe).
* No single ``make signoff`` from an empty folder built this release: the
  top's detailed route was stopped by the kernel's OOM killer while two of
  our release runs ran beside it, and the top's remaining steps were run by
  hand with the script's commands (run record Release build of both
  revisions). The A1 ECOs of commits 5e7ee4e and 30404e3 were also run by
  hand with ``scripts/eco_a1.sh``.
* The A1 ``ID`` value needs the customer's agreement (Fatwood-IRE
  specification, section Points for the customer).
