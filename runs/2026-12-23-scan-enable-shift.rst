Scan enable timed in shift, 2026-12-23
======================================

Until commit 96425c1 the SDC of every level held ``scan_en`` at 1 by case
analysis in sign-off's ``shift`` mode and at 0 in ``func``. A pin held by
case analysis starts no path, so the tree from ``scan_en`` to the SE pin of
every scan flop and clock gate was timed in no sign-off run, and the flow
timed it for hold only. Commit 96425c1 leaves ``scan_en`` free in ``shift``
at every level, keeps the flow's constraints as they were, and lets the
partitions' timing views keep the enable's setup check (the flow's setup
false path on ``scan_en`` is not read when a view is written), so that the
top's ``shift`` mode times its path into each partition. Flat timing and
the hand-off views now read the SDC as written.

The machine of this session started with an empty build folder, so ``make
signoff`` at commit 96425c1 built every level from the RTL. The slice and
the project came out with the figures of the release build (slice setup
+15.9 ps and hold +7.4 ps, project +33.4 ps and +2.2 ps). The top did not:
its setup is +11.5 ps and its hold +9.5 ps against +12.2 ps and +8.0 ps,
because the partitions' views now carry the ``scan_en`` setup arcs and the
top's flow read them. Step times are in
``runs/excerpts/times-make-signoff-96425c1.log``.

What the runs found
-------------------

* Every partition run failed ``record`` alone: the timed endpoints rose by
  the SE pins (slice 15,174 to 18,839, project 29,138 to 36,024) and the
  exceptions fell by the case analysis. We renewed the rows with ``signoff
  run --only constrained,exceptions,slack --record`` on the same layouts
  (commit 3a40db5 and later), and ran the slice and the project whole
  again.
* The top failed ``constrained`` in ``shift`` (``crossings/shift``: no
  bound on the paths to 300 hclk SE pins from the enable's clk budget and
  to 3,358 clk SE pins from its hclk budget). The false paths that kept each
  budget to its own clock's registers removed the bound that sign-off wants
  on a crossing. Commit f39c8bf bounds each such path by one shift period
  of the receiving clock (``set_max_delay -ignore_clock_latency`` with hold
  cut) in ``shift`` only, and keeps the flow's false paths. The top's run
  at commit 96425c1 was stopped and run again at f39c8bf on the same
  layout. The flow's constraints did not change, but the SDC's content did,
  so a ``make signoff`` from commit f39c8bf builds the top again.
* The top's A1 ECO did not route on the new top (3 faults after 18 passes:
  an M2 short between A0's ``u_ahb/_0971_``, whose wire crosses the bit 4
  AO22, and the new ``eco_a1_status_ready``, and cut shorts of
  ``u_ahb/_0440_`` against the V1 blockages at the ID AO22's A1 and A2).
  Commit 97ca9c9 routes ``u_ahb/_0971_`` again and leaves those two pins
  unblocked. The ECO then routed in 259 s.

The enable's paths in shift
---------------------------

.. list-table:: Paths from ``scan_en`` in ``shift`` (10 ns), A0
   :header-rows: 1

   * - level
     - SE pins timed
     - setup at SS
     - hold at FF
   * - ``ire_slice``
     - 3,531 (3,455 scan flops, 76 clock gates)
     - +2.775 ns
     - +53.9 ps
   * - ``ire_project``
     - 6,886 (6,842 scan flops, 44 clock gates)
     - +2.873 ns
     - +48.1 ps
   * - ``ire_top``
     - 3,653 scan flops and the five partitions' pins
     - +0.726 ns (at ``u_slice0/scan_en``)
     - +33.7 ps

The A1 runs time the same pins (the A1 flops are spares with SE tied
low): setup at SS slice +2.775 ns, project +2.872 ns, top +0.723 ns, and
hold at FF +53.8 ps, +48.0 ps and +34.3 ps. The spare flops have SE tied
low and are not on the enable. The slice's
worst path (``runs/excerpts/shift-scan-en-ire_slice-96425c1.txt``) runs
through a chain of 15 placement buffers, 2.1 ns at SS. The top's worst
(``runs/excerpts/shift-scan-en-ire_top-f39c8bf.txt``) reaches
``u_slice0/scan_en`` at 7.63 ns through a chain of 39 buffers that
the top's repair built, 3.2 ns at SS, and the slice's view adds a setup
time of 1.87 ns::

    4.0000    4.4612 ^ input external delay
    0.0050    4.4662 ^ scan_en (in)
    ...
    0.0075    7.6269 ^ u_slice0/scan_en (ire_slice)
   -1.8707    8.3528   library setup time
              0.7259   slack (MET)

Every path meets, but the enable reaches the slices' pins at 7.6 ns of the
10 ns shift period, where the partitions' own SDC assumes it by half the
period after their mean clock arrival (their scan share in ``shift``). The
top's run times the whole path through the views, and flat timing of the
same build meets its worst ``scan_en`` path by +445.2 ps, so the split is
no timing miss, but the budgets of the levels do not agree.

Sign-off verdicts
-----------------

.. list-table:: Whole runs of the build of commit 96425c1
   :header-rows: 1

   * - level
     - run
     - verdict
   * - ``ire_slice``
     - ``make signoff``
     - FAIL on ``record`` alone, 28 passed
   * - ``ire_slice``
     - again after ``--record``
     - SIGNOFF PASS, 29 passed (setup +15.9 ps, hold +7.4 ps)
   * - ``ire_project``
     - ``make signoff``
     - FAIL on ``record`` alone, 28 passed
   * - ``ire_project``
     - again after ``--record``
     - SIGNOFF PASS, 29 passed (setup +33.4 ps, hold +2.2 ps)
   * - ``ire_top``
     - ``make signoff`` (SDC of 96425c1)
     - stopped after 26.5 min; its ``--record`` run failed ``constrained``
       (``crossings/shift``)
   * - ``ire_top``
     - SDC of f39c8bf, beside the project's second run
     - FAIL, 27 passed: ``electrical`` (slew at ``st_spare_load/A``),
       ``levels`` and ``record`` (the project's folder was written again
       during it, so the top found no project run and 56 mW less power)
   * - ``ire_top``
     - again at f39c8bf
     - SIGNOFF OPEN, 29 passed: ``electrical`` open (slew), setup
       +11.5 ps, hold +9.5 ps
   * - ``ire_slice_a1``
     - ``make signoff``
     - SIGNOFF OPEN, 28 passed: ``frozen`` (13 nets) and ``slack``
       (-264.1 ps)
   * - ``ire_project_a1``
     - ``make signoff``
     - SIGNOFF OPEN, 29 passed: ``frozen`` (35 nets)
   * - ``ire_top_a1``
     - ECO of 97ca9c9
     - FAIL, 27 passed: ``routing`` (five corner-spacing faults, and five
       M4 spacing faults between ``st_spare`` and ``net5144``) and ``drc``
       (two corner faults), open on ``frozen`` (11 VIA12s) and ``levels``;
       setup +8.5 ps, hold +11.2 ps
   * - ``ire_top_a1``
     - again, with the pending rows of the corner-spacing faults
     - SIGNOFF FAIL, 27 passed: ``routing`` on the five M4 faults, which
       had no pending row when it started; ``drc``, ``frozen`` and
       ``levels`` open

The top's slew miss is new with this layout. ``st_spare`` runs about
250 um from ``st_spare_receiver`` (a ``BUFx4`` by the project's pin,
already swapped to SLVT by the final ECO) to ``st_spare_load`` in the
STATUS read group, with 6.65 kOhm of wire and 47.2 fF in the SS
extraction, and reads 507.3 ps at SS against 320 ps. On the release build
the same net read 356.8 ps before that swap and passed after it. The A1
ECO routes ``st_spare`` again and passes slew on the same layout. The
final ECO holds only footprint swaps, so a repeater or a route on the
upper layers for this net is the fix not yet tried.

The A1 top's spacing faults are the blind spot of the held route named in
the run record Top A1 recipe: each lies between a net that the ECO routes
again and an A0 wire held as a special wire. Five are corner spacing (M2,
M3, M5) and five are M4 end-of-line and metal spacing between the rerouted
``st_spare`` and ``net5144`` at (230.91, 136.86) um. On the release build's
top the recipe of commit 30404e3 had none.

Own checks on this build: ``make scan-check`` and ``make a1-map`` pass.
``make targets`` (17 targets) and ``make ir-spread`` (1.68% VDD and 1.51%
VSS together) pass when run after the top's last whole run. In ``make
signoff`` they failed, because the top's run folder was being written
again. ``make flat-timing`` and ``make flat-timing-a1`` fail on their
pending rows (A0: setup -35.9 ps at SS in func, skew 114.1 ps, the
project's tree 327.6 ps; A1: setup -264.0 ps), and ``make scan-check-a1``
fails on the three A1 flops. In shift, flat timing meets setup by +445.2 ps
(A1 +445.3 ps) and hold by +7.3 ps (A1 +7.6 ps).

Not run
-------

``signoff run --release`` was not run on the new constraints, and ``make
handoff`` did not write the views again. ``make xor`` was not run on the new
A1 databases.
