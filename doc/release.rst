Release 1.0
===========

Fatwood-IRE is the inverted-residual convolution engine of a phone NPU,
built in ASAP7 at 1.12 GHz (892.8 ps) as the hard macro ``ire_top`` with
four ``ire_slice`` partitions and one ``ire_project`` partition inside it.
This note gives the state of its two revisions at the release commit, the
sign-off verdict of each level and every item that stays open.

Release 1.0 is not signed off. Since commit 96425c1 sign-off's ``shift``
mode times ``scan_en`` to every SE pin at every level, and ``make signoff``
at that commit built every level from an empty folder (run record Scan
enable timed in shift). On that build the slice and the project give
``SIGNOFF PASS`` with the release build's figures. The top came out as a
new layout, because the partitions' timing views now carry the enable's
setup check, and gives ``SIGNOFF OPEN`` on one slew miss (``st_spare``,
507.3 ps against 320 ps). Flat timing of the whole engine fails on three
rows. Revision A1 is open at every level: the project and the top on M1,
the slice also on its setup miss, and the top fails on spacing faults of
its held route (listed) and is open on the partitions' verdicts.
``signoff run --release`` and ``make handoff`` were not run on that build.

The release commit is the one that last changed this note. The tables
below keep the release build of 2026-12-22 (run record Release build of
both revisions), from which the hand-off views were written: the slice and
the project built at commit 05e9fe8, the top built at commit 823dea6 with
its final stage at commit 5bbeb8a, and the A1 ECOs of commit 5e7ee4e (run
record A1 route with held nets) and 30404e3 (run record Top A1 recipe) on
those databases. Its sign-off runs held ``scan_en`` constant in ``shift``,
so they did not time the enable.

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

Build of commit 96425c1
-----------------------

``make signoff`` at commit 96425c1, from an empty folder, with ``scan_en``
free in ``shift`` (run record Scan enable timed in shift). The top was
signed off at commit f39c8bf, whose flow constraints are those of 96425c1,
and its A1 was made at commit 97ca9c9.

.. list-table::
   :header-rows: 1

   * - level
     - A0
     - A1
   * - ``ire_slice``
     - SIGNOFF PASS, 29 checks (setup +15.9 ps, hold +7.4 ps; ``scan_en``
       in shift +2.775 ns and +53.9 ps)
     - SIGNOFF OPEN, 28 pass: ``frozen`` (13 nets), ``slack`` (-264.1 ps)
   * - ``ire_project``
     - SIGNOFF PASS, 29 checks (setup +33.4 ps, hold +2.2 ps; ``scan_en``
       in shift +2.873 ns and +48.1 ps)
     - SIGNOFF OPEN, 29 pass: ``frozen`` (35 nets)
   * - ``ire_top``
     - SIGNOFF OPEN, 29 pass: ``electrical`` (slew 507.3 ps at
       ``st_spare_load/A``); setup +11.5 ps, hold +9.5 ps; ``scan_en`` in
       shift +0.726 ns and +33.7 ps
     - SIGNOFF FAIL, 27 pass: ``routing`` (five corner-spacing and five
       M4 spacing faults of the held route) and ``drc``; open on
       ``frozen`` (11 VIA12s) and ``levels``; setup +8.5 ps, hold +11.2 ps;
       a second run with the corner faults listed failed on the M4 faults
       alone, which are listed since

Flat timing of that build fails on the same three rows: setup -35.9 ps at
SS in func on the scan-in paths into two slices, skew 114.1 ps and the
project's tree 327.6 ps. In shift it meets setup by +445.2 ps, on a path
from ``scan_en``, and hold by +7.3 ps. ``make scan-check`` and ``make
a1-map`` pass.

Pending rows
------------

Each row of ``signoff/pending`` at the release commit, with its reason:

* ``flat:ire_top:setup/ss``: -35.9 ps (TNS -97.7 ps) in flat timing of the whole engine at SS in func (make flat-timing) on the layouts built by make signoff at commit 96425c1 (top re-timed at f39c8bf), at the scan-in paths into u_slice0 (-35.9 ps) and u_slice1 (-31.4 ps); -24.2 ps on the release build of 2026-12-22, whose top was built on partition views without the scan_en setup check; shift passes these paths at its own period (+445.2 ps at SS, from scan_en); each path holds hold buffers inside the slice that the slice's hold repair put on its scan input, because the slice budgets its scan inputs at -min 0 against its mean clock arrival while the flops behind them clock later, and the flat run references the top's input delays to the mean over every register of the engine rather than the top's own; earlier layouts read -61.0 to -22.1 ps (runs/ closure rounds); not yet tried: a hold budget at the slice's scan inputs that the top's route to them meets, which needs the slice's clock tree and route again
* ``flat:ire_top:skew/ss``: 114.1 ps against 100 ps over all levels at SS on the layouts built by make signoff at commit 96425c1 (insertion 425.7 ps at u_slice3/u_bank3 to 539.9 ps at u_slice1/row_release; the limit of 600 ps met), in func and shift; 118.4 ps on the release build of 2026-12-22; the slices set both ends, their memory clock pins (early by design for hold) and their latest registers, so the slice's own spread (92.6 ps in its sign-off run) takes nearly the whole budget
* ``flat:ire_top:partition_insertion/ss``: 327.6 ps on the layouts built by make signoff at commit 96425c1 (the project's own tree from its clock pin at SS, against 280 ps; 327.8 ps on the release build): 164 ps from the south clock pin to the centre root of its register tree and a six-stage tree below it (runs/, closure third round); the slices measure about 249.5 ps and pass; the attempts on the project's tree were gate copies at the leaves (commit 338de86, setup missed), the builder's own gate trees (376.5 ps) and the delay trim of commit 0ee47e5 (327.7 ps); not yet tried: a buffer at the clock pin and a shallower register tree
* ``ire_slice_a1:slack:setup/func/SS``: -264.1 ps at SS on the slice's A1 ECO of commits 61492d6 and 823dea6 (release build) and -262.6 ps on 582568b, 252 endpoints, every one through eco_a1_fill_wait; an A0 provision miss: on A0's routed slice (08dfcdb) the fill wait must arrive by 555.4 ps and the four bank conflicts that A1 ORs into it arrive at 676 to 686 ps, so the A1 function misses by 130.3 ps even with gates of no delay and by 74.2 ps tapped at the read request (scripts/a1_cone.sh, runs/ A1 ECO timing); no metal-only mapping can meet it, and closing it needs A0's slice changed and built again
* ``ire_slice_a1:frozen:layer/M1``: 13 nets with VIA12 changes against A0's final database on the slice's A1 ECO of commits 582568b, 823dea6 (release build) and 5e7ee4e (17 new and 7 gone; make xor: 6 M1 polygons, 0.0012 um2, where new V1 pads reach out of the pins): 10 new vias on the spare outputs, which every connection to a spare's M1 pin needs and the check counts as M1 shapes, and vias that the router moved on nets it routed again; the attempts are recorded in runs/ (slice A1 against A0's base layers: V1 blockages at A0's vias, kept A0 wires, open pins); not yet tried: V1 and M2 stubs on every spare pin in A0
* ``ire_project_a1:frozen:layer/M1``: 35 nets with VIA12 changes against A0's final database on the project's A1 ECO of commit 5e7ee4e (45 new and 38 gone; make xor: 41 M1 polygons, 0.0079 um2), as on 61492d6 and 823dea6 (release build): most on u_array and clock leaf nets (clknet_leaf_72_clk_regs, clknet_leaf_80_clk_regs) where the router cleared supply-to-clock spacing faults, the rest on the ECO's own nets and spare pins; a trial with every pin of the route window blocked ended on 10 cut shorts (runs/ A1 ECO timing); the route with every other net held as special wires (runs/ A1 route with held nets) gave 11 new and 5 gone with the old recipe, but the router keeps no corner spacing to special wires, and with the new recipe it ended on 23 cut shorts against the V1 blockages after 20 passes
* ``ire_top_a1:frozen:layer/M1``: 11 VIA12 changes against A0's final database on the top's A1 ECO of commit 97ca9c9 on the top built at 96425c1 (new VIA12s on the spare pins of the synchronizer, STATUS bit 4 and ID bit 0, and the vias of u_ahb/_0971_, which that recipe routes again), 10 on the release build's top with the recipe of 30404e3: every connection to a spare's M1 pin needs a new VIA12, which the check counts as an M1 shape; the route holds every other net (runs/ A1 route with held nets, Top A1 recipe); a blockage trial that kept new pads inside the pins did not take effect (runs/ Top A1 recipe); not yet tried: V1 and M2 stubs on every spare pin in A0
* ``scan-check-a1``: 3 scan flops in no chain on the A1 databases of the build of commit 96425c1 (partitions' A1 of 96425c1, the top's of 97ca9c9) (make scan-check-a1), as on the release build: the project's sticky flag flop (spare_0_sdfhx1_8) and the top's two synchronizer flops (spare_66_sdfhx1_0 and _1), spare scan flops that the A1 ECO wires with SE and SI left on their group's tie-low net; every chain of every level traces and shifts as in A0 (top 42 chains, 24,315 flops, longest 671); a trial that stitched them into the nearest chain link of their clock shifted the top's hclk chain at 302 flops with shift hold +16.0 ps at FF, but left two M3 corner-to-corner faults at the top, and the project's route did not converge (60 V1 faults against the blockages at its spare group's tie net) (runs/ Top A1 recipe)
* ``flat-timing-a1``: setup -264.0 ps at SS in func (the slice's A1 fill wait, as ire_slice_a1:slack:setup/func/SS), skew 114.1 ps against 100 ps and the project's own tree 327.6 ps against 280 ps, hold +7.6 ps at FF, on the A1 sign-off runs of the build of commit 96425c1 (partitions' A1 of 96425c1, the top's of 97ca9c9) (make flat-timing-a1; -264.0 ps, 118.4 ps and 327.8 ps on the release build); the clock rows are A0's (flat:ire_top:skew/ss, flat:ire_top:partition_insertion/ss), since A1 changes no clock tree
* ``ire_top:electrical:slew/*``: 507.3 ps at st_spare_load/A against 320 ps at SS in func and shift (486.0 ps at TT, 474.4 ps at FF) on the top built by make signoff at commit 96425c1 and signed off at f39c8bf: the kept net st_spare runs from st_spare_receiver (BUFx4, already swapped to SLVT by the final ECO) by the project's pin to st_spare_load in the STATUS read group, about 250 um with 6.65 kOhm of wire and 47.2 fF in the SS extraction; the release build's route of the same net read 356.8 ps before that swap and passed after it; the A1 ECO, which routes st_spare again, passes slew on the same layout; not yet tried: a repeater or a route on the upper layers for st_spare in the top's final ECO, which holds only footprint swaps today (runs/ Scan enable timed in shift)
* ``ire_top_a1:routing:rules/Corner_Spacing/*``: 5 corner-spacing faults in the top's A1 of commit 97ca9c9 on the top built at 96425c1 (M2: u_ahb/_1088_ and u_ahb/_1118_; M3: u_ahb/_1088_ and u_ahb/_1095_, u_ahb/_1186_ and u_ahb/_1345_; M5: st_spare beside _0092_ and _0106_), each between a net the ECO routes again and an A0 wire that the held route keeps as a special wire, where the router keeps no corner spacing (runs/ A1 route with held nets, Top A1 recipe); the release build's top routed with none; not yet tried: the corner keep-outs of the held wires as blockages in the held route
* ``ire_top_a1:drc:rule/M*.S.6``: 2 corner-to-corner faults in the deck (M2.S.6 at 20.69, 158.05 um and M3.S.6 at 18.85, 157.85 um) in the top's A1 of commit 97ca9c9 on the top built at 96425c1, two of the five that the routing check lists under ire_top_a1:routing:rules/Corner_Spacing/* (the held route keeps no corner spacing to the held A0 wires); the deck ran on 327 of the die's 1632 windows, so the other three may lie outside them
* ``ire_top_a1:routing:rules/*/M4``: 5 M4 faults (Lef58EolKeepOut 3, Lef58SpacingEndOfLine 1, Metal_Spacing 1) between the rerouted st_spare and the A0 net net5144 at (230.911, 136.860) um in the top's A1 of commit 97ca9c9 on the top built at 96425c1: the held route keeps no end-of-line or corner spacing to A0 wires held as special wires (runs/ Scan enable timed in shift, Top A1 recipe); the release build's top routed with none; not yet tried: the held wires' keep-outs as blockages in the held route

Other open items
----------------

* The three A1 flops stay outside the scan chains. A trial that stitched
  them into the nearest chain link left two M3 corner-to-corner faults at
  the top and did not route at the project (run record Top A1 recipe).
* ``make signoff`` at commit 96425c1 built every level from an empty
  folder, but the top's and the top A1's sign-off steps were stopped or
  failed and were run again by hand (run record Scan enable timed in
  shift).
* No single ``make signoff`` from an empty folder built the release build: the
  top's detailed route was stopped by the kernel's OOM killer while two of
  our release runs ran beside it, and the top's remaining steps were run by
  hand with the script's commands (run record Release build of both
  revisions). The A1 ECOs of commits 5e7ee4e and 30404e3 were also run by
  hand with ``scripts/eco_a1.sh``.
* The A1 ``ID`` value needs the customer's agreement (Fatwood-IRE
  specification, section Points for the customer).
