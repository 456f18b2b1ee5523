Release 1.0
===========

Fatwood-IRE is the inverted-residual convolution engine of a phone NPU,
built in ASAP7 at 1.12 GHz (892.8 ps) as the hard macro ``ire_top`` with
four ``ire_slice`` partitions and one ``ire_project`` partition inside it.
This note gives the state of its two revisions at the release commit, the
sign-off verdict of each level and every item that stays open.

Release 1.0 is not signed off. Every A0 level passes sign-off alone, and
flat timing of the whole engine fails on three rows. Revision A1 is open at
every level.

The release commit is the one that last changed this note. Its figures,
hand-off views and XOR come from the build of commit e92c114 (run record
Top laid out again at commit e92c114): the slice and the project built by
``make signoff`` at commit 96425c1, up to date by every stage hash at
e92c114, the top laid out again at e92c114, and the A1 ECO of every level
made at e92c114 on those databases. The top A1's whole and release
sign-off runs, the A1 hand-off views and ``make flat-timing-a1`` were made
again at commits 24da465 and ec7189a, which change documents only, after
the partitions' A1 runs had finished (run record Top A1 signed off again on
finished partition runs). The sign-off runs time ``scan_en`` to every SE
pin in ``shift``.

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
     - whole run
     - ``signoff run --release``
   * - ``ire_slice``
     - SIGNOFF PASS, 29 checks (setup +15.9 ps, hold +7.4 ps)
     - SIGNOFF PASS, 29 checks (39.8 min, ``-j 2``)
   * - ``ire_project``
     - SIGNOFF PASS, 29 checks (setup +33.4 ps, hold +2.2 ps)
     - SIGNOFF PASS, 29 checks (55.2 min, ``-j 2``)
   * - ``ire_top``
     - SIGNOFF PASS, 29 checks (setup +15.0 ps, hold +8.2 ps), on the
       partitions' routed views
     - SIGNOFF PASS, 30 checks (55.7 min, ``-j 8``; a first run at ``-j 4``
       was stopped by the kernel's OOM killer)

The setup and hold figures of every level and of flat timing are
estimates, because the memories have typical-only views at every level,
and the top's own figures also rest on the partitions' timing views
(abstracts).

The whole engine is also judged by the project's own checks, on the same
layouts. ``make scan-check`` (42 chains, 24,315 flops, longest 671),
``make targets`` (18 targets), ``make ir-spread`` (1.68% VDD, 1.51% VSS
against 3%) and ``make a1-map`` pass. ``make flat-timing`` fails, so A0 is
not signed off as a whole engine: setup -24.5 ps at SS on scan-in paths
into two slices, skew 126.5 ps against 100 ps, and the project's own tree
327.6 ps against 280 ps (rows below). Hold passes flat: +7.3 ps at FF.

.. list-table:: Revision A1
   :header-rows: 1

   * - level
     - whole run
     - ``signoff run --release``
   * - ``ire_slice``
     - SIGNOFF OPEN, 27 checks pass: ``frozen`` (``layer/M1``, 13 nets) and
       ``slack`` (setup -264.1 ps) open
     - SIGNOFF FAIL on ``frozen`` and ``slack`` (39.7 min, ``-j 2``)
   * - ``ire_project``
     - SIGNOFF OPEN, 28 checks pass (setup +27.2 ps, hold +2.2 ps):
       ``frozen`` (``layer/M1``, 35 nets) open
     - SIGNOFF FAIL on ``frozen`` alone, 29 checks pass (56.4 min,
       ``-j 2``)
   * - ``ire_top``
     - SIGNOFF OPEN, 28 checks pass (setup +15.0 ps, hold +8.2 ps,
       312.4 mW, IR drop 1.77% VDD and 1.72% VSS; ``routing`` and ``drc``
       pass): ``frozen`` (``layer/M1``, 11 VIA12s) open, and ``levels`` open
       on the partitions' OPEN verdicts
     - SIGNOFF FAIL on ``frozen`` and ``levels``, 29 checks pass
       (76.2 min, ``-j 4``)

The top's A1 carries the ``ID`` edit and the saturation synchronizer, and
its route has no ``routing`` or ``drc`` fault. ``make xor`` fails on M1 at every
level (slice 6 polygons, 0.0012 um2; project 41, 0.0079 um2; top 71,
0.0138 um2, 65 of them in the partitions), where new V1 pads reach out of
the cells' M1 pins, and every layer below M1 matches.
``make scan-check-a1`` flushes every chain and fails only on the three A1
flops, which stay outside the chains, and ``make flat-timing-a1``
fails on the slice's A1 setup
(-264.0 ps) and on A0's two clock rows. The hand-off views of A0 (``make handoff REV=A0``) were written in 10.6 minutes (33 files,
917 MB, ``HANDOFF PASS``).
The hand-off views of A1 (``make handoff REV=A1``) were written in 7.6
minutes (33 files, 917 MB, ``HANDOFF PASS``) from the A1 databases above
and the finished A1 sign-off runs of every level, which are not signed
off.

Pending rows
------------

Each row of ``signoff/pending`` at the release commit, with its reason:

* ``flat:ire_top:setup/ss``: -24.5 ps (TNS -47.3 ps) in flat timing of the whole engine at SS in func (make flat-timing) on the build of commit e92c114 (the top laid out at e92c114, the partitions of 96425c1), at the scan-in paths into u_slice1 (-24.5 ps) and u_slice0 (-22.8 ps); -35.9 ps on the top of 96425c1 and -24.2 ps on the release build; shift passes these paths at its own period (+413.5 ps at SS); about 217 ps of each path are two hold buffers inside the slice behind its scan input, which the slice's hold repair put there because the slice budgets its scan inputs at -min 0 against its mean clock arrival while the flops behind them clock later; three attempts on the top of e92c114 (runs/ Top laid out again at commit e92c114): the flow's 50 ps scan-input margin with the final SLVT swaps of the route's buffers (-24.5 ps, the layout), the slices' clock entries balanced by RVT swaps of six branch buffers (-33.7 ps) and u_slice1's entry alone delayed by one (-26.1 ps), where a delayed entry moves the mean clock arrival that flat timing counts every scan input's budget from; not yet tried: a hold budget at the slice's scan inputs that the top's route to them meets, which needs the slice's clock tree and route again
* ``flat:ire_top:skew/ss``: 126.5 ps against 100 ps over all levels at SS on the build of commit e92c114 (insertion 414.5 ps at u_slice1/u_bank3 to 541.0 ps at u_slice0/row_release; the limit of 600 ps met), in func and shift; 114.1 ps on the top of 96425c1 and 118.4 ps on the release build; the slices set both ends, their memory clock pins (early by design for hold) and their latest registers, so the slice's own spread (92.6 ps in its sign-off run) takes nearly the whole budget, and the top of e92c114 spreads the slices' entries over 16.2 ps (275.2 to 291.4 ps) where the top of 96425c1 spread them over 4.4 ps; balancing the entries by RVT swaps of branch buffers gave 129.7 ps and 124.2 ps and cost flat setup (runs/ Top laid out again at commit e92c114)
* ``flat:ire_top:partition_insertion/ss``: 327.6 ps on the build of commit e92c114, whose project is that of 96425c1 (the project's own tree from its clock pin at SS, against 280 ps; 327.8 ps on the release build): 164 ps from the south clock pin to the centre root of its register tree and a six-stage tree below it (runs/, closure third round); the slices measure about 249.5 ps and pass; the attempts on the project's tree were gate copies at the leaves (commit 338de86, setup missed), the builder's own gate trees (376.5 ps) and the delay trim of commit 0ee47e5 (327.7 ps); not yet tried: a buffer at the clock pin and a shallower register tree
* ``ire_slice_a1:slack:setup/func/SS``: -264.1 ps at SS on the slice's A1 ECO of commits 61492d6 and 823dea6 (release build) and -262.6 ps on 582568b, 252 endpoints, every one through eco_a1_fill_wait; an A0 provision miss: on A0's routed slice (08dfcdb) the fill wait must arrive by 555.4 ps and the four bank conflicts that A1 ORs into it arrive at 676 to 686 ps, so the A1 function misses by 130.3 ps even with gates of no delay and by 74.2 ps tapped at the read request (scripts/a1_cone.sh, runs/ A1 ECO timing); no metal-only mapping can meet it, and closing it needs A0's slice changed and built again; the same on the build of commit e92c114, whose A1 ECOs of the partitions wrote the same databases
* ``ire_slice_a1:frozen:layer/M1``: 13 nets with VIA12 changes against A0's final database on the slice's A1 ECO of commits 582568b, 823dea6 (release build) and 5e7ee4e (17 new and 7 gone; make xor: 6 M1 polygons, 0.0012 um2, where new V1 pads reach out of the pins): 10 new vias on the spare outputs, which every connection to a spare's M1 pin needs and the check counts as M1 shapes, and vias that the router moved on nets it routed again; the attempts are recorded in runs/ (slice A1 against A0's base layers: V1 blockages at A0's vias, kept A0 wires, open pins); not yet tried: V1 and M2 stubs on every spare pin in A0; the same on the build of commit e92c114, whose A1 ECOs of the partitions wrote the same databases
* ``ire_project_a1:frozen:layer/M1``: 35 nets with VIA12 changes against A0's final database on the project's A1 ECO of commit 5e7ee4e (45 new and 38 gone; make xor: 41 M1 polygons, 0.0079 um2), as on 61492d6 and 823dea6 (release build): most on u_array and clock leaf nets (clknet_leaf_72_clk_regs, clknet_leaf_80_clk_regs) where the router cleared supply-to-clock spacing faults, the rest on the ECO's own nets and spare pins; a trial with every pin of the route window blocked ended on 10 cut shorts (runs/ A1 ECO timing); the route with every other net held as special wires (runs/ A1 route with held nets) gave 11 new and 5 gone with the old recipe, but the router keeps no corner spacing to special wires, and with the new recipe it ended on 23 cut shorts against the V1 blockages after 20 passes; the same on the build of commit e92c114, whose A1 ECOs of the partitions wrote the same databases
* ``ire_top_a1:frozen:layer/M1``: 11 VIA12 changes against A0's final database on the top's A1 ECO on the top laid out at commit e92c114 (11 new and 5 gone in the ECO's report: new VIA12s on the spare pins of the synchronizer, STATUS bit 4 and ID bit 0, and the vias of u_ahb/_0971_, which the recipe routes again); 11 on the top of 96425c1 and 10 on the release build's top with the recipe of 30404e3: every connection to a spare's M1 pin needs a new VIA12, which the check counts as an M1 shape; the route holds every other net (runs/ A1 route with held nets, Top A1 recipe); a blockage trial that kept new pads inside the pins did not take effect (runs/ Top A1 recipe); not yet tried: V1 and M2 stubs on every spare pin in A0
* ``scan-check-a1``: 3 scan flops in no chain on the A1 databases of the build of commit e92c114 (the partitions' A1 as on the build of 96425c1, the top's A1 on the top of e92c114) (make scan-check-a1), as on the build of 96425c1 and the release build: the project's sticky flag flop (spare_0_sdfhx1_8) and the top's two synchronizer flops (spare_66_sdfhx1_0 and _1), spare scan flops that the A1 ECO wires with SE and SI left on their group's tie-low net; every chain of every level traces and shifts as in A0 (top 42 chains, 24,315 flops, longest 671); a trial that stitched them into the nearest chain link of their clock shifted the top's hclk chain at 302 flops with shift hold +16.0 ps at FF, but left two M3 corner-to-corner faults at the top, and the project's route did not converge (60 V1 faults against the blockages at its spare group's tie net) (runs/ Top A1 recipe)
* ``flat-timing-a1``: setup -264.0 ps at SS in func (the slice's A1 fill wait, as ire_slice_a1:slack:setup/func/SS), skew 126.5 ps against 100 ps and the project's own tree 327.6 ps against 280 ps, hold +7.6 ps at FF, on the A1 sign-off runs of the build of commit e92c114 (make flat-timing-a1; -264.0 ps, 114.1 ps and 327.6 ps on the build of 96425c1); the clock rows are A0's (flat:ire_top:skew/ss, flat:ire_top:partition_insertion/ss), since A1 changes no clock tree

Other open items
----------------

* The three A1 flops stay outside the scan chains. A trial that stitched
  them into the nearest chain link left two M3 corner-to-corner faults at
  the top and did not route at the project (run record Top A1 recipe).
* No single ``make signoff`` made this build. The partitions come from the
  one at commit 96425c1, and the top's flow, sign-off runs, A1 ECOs and own
  checks at commit e92c114 were run by hand with the scripts' commands (run
  record Top laid out again at commit e92c114).
* The A1 ``ID`` value needs the customer's agreement (Fatwood-IRE
  specification, section Points for the customer).
