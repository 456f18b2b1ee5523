Top laid out again at commit e92c114, 2026-12-24
================================================

The top built at commit 96425c1 (run record Scan enable timed in shift) left
three misses: a slew of 507.3 ps at ``st_spare_load/A`` against 320 ps, ten
spacing faults in its A1 ECO's held route, and flat setup of -35.9 ps at SS
on the scan-in paths into ``u_slice0`` and ``u_slice1``, against -24.2 ps
on the release build. Commit e92c114 changes the top's placement, its flow
constraints and the A1 ECO's held route, and the top was laid out again
from placement. The partitions are those of the build of commit 96425c1:
every stage hash of both matched at e92c114, and their A1 ECOs, run again
because the ECO scripts changed, wrote the same databases (the project's
``6_final.odb`` has the same MD5, and the top's A1 views were up to date by
their content digest).

Changes
-------

* ``st_spare``: a dont_touch ``BUFx4`` repeater (``st_spare_repeater``)
  halfway between the receiver at the project's pin and the load in the
  STATUS read group, moved out of the partitions to the nearest channel
  (placed at 138.14, 154.64 um). The receiver drives ``st_spare_relay`` to
  it and it drives ``st_spare``, which A1 taps as before
  (``flow/scripts/top_spares.tcl``).
* Scan inputs: the top's flow (not sign-off) gives the clk scan inputs
  50 ps less than their budget (``constraints/ire_top.sdc``). On the top of
  96425c1, ``scan_in[3]`` into ``u_slice0`` met setup by 11.5 ps in the
  top's sign-off and missed by 35.9 ps flat: the slice's view reads the
  setup of that scan input 25.5 ps earlier than flat timing of the same
  slice, and flat timing counts the budget from the mean clock arrival over
  every level's registers, 20 ps later than over the top's alone. Against
  the margin, repair after the tree left these paths at -44.5 ps, global
  routing and its repair at -13.7 ps, and the final ECO swapped their
  buffers to SLVT.
* Held route of the top's A1: after each route, the router's checker runs
  on the result with the held nets regular again
  (``flow/scripts/eco_held_check.tcl``). Each marker between a net routed
  again and another net becomes an obstruction on its layer, grown by the
  layer's minimum spacing, for the next route (up to four rounds), and a
  keep-out near a marker of a route that is not clean is dropped for good
  (``flow/scripts/eco_a1.tcl``, ``flow/scripts/eco_route.py``). Markers of
  one source alone are left out: the bare checker marks its tiles' edges,
  and on A0's top of 96425c1 every marker in the window was of one source
  or between two A0 nets.
* The top's A1 recipe of commit 30404e3, with which the release build's
  top A1 was made, is kept under ``eco/archive``, outside the build.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``scripts/flow.sh ire_top final`` at e92c114 (8 threads; synthesis
       and floorplan up to date by hash)
     - place 227 s, tree 108 s, route 2680 s, final 266 s
     - route clean; the final ECO swapped 22 cells to SLVT; no pin over its
       slew limit
   * - ``scripts/eco_a1.sh ire_slice`` and ``ire_project`` (4 threads)
     - 02:08 to 02:36
     - the same databases as before
   * - ``signoff run signoff/ire_top.toml -j 8 --record``
     - 02:42 to 03:53
     - SIGNOFF PASS, 29 checks
   * - ``scripts/eco_a1.sh ire_top`` (6 threads)
     - 02:42 to 02:52
     - routed clean in 248 s; the held route's check found no fault after
       the first round
   * - ``signoff run signoff/ire_top_a1.toml -j 6 --record``
     - 02:52 to 04:09
     - SIGNOFF FAIL on ``levels`` alone, open on ``frozen``: the
       partitions' A1 runs had judged the GDS of their earlier ECO write;
       ``routing`` and ``drc`` pass
   * - ``make flat-timing``, ``scan-check``, ``targets``, ``ir-spread``,
       ``a1-map``
     - 03:54 to 04:20
     - flat timing fails (below); the others pass
   * - ``signoff run`` of ``ire_slice_a1`` and ``ire_project_a1``, ``-j 2
       --record``, again on the new GDS writes
     - 04:09 to 05:09
     - SIGNOFF OPEN at both, with the figures of the build of 96425c1
   * - ``signoff run signoff/ire_top_a1.toml -j 6 --record``, again
     - 04:37 to 05:50
     - SIGNOFF FAIL, 26 checks pass: ``power``, ``ir`` and ``levels``
       found no report of the slice's A1 run, which was being rewritten
       when they ran; open on ``frozen``
   * - ``signoff run signoff/ire_top_a1.toml --only power,ir,levels -j 4``
     - 05:50 to 05:57
     - ``power`` (312.4 mW) and ``ir`` (1.77%) pass, ``levels`` OPEN on
       the partitions' OPEN verdicts
   * - ``scripts/release_runs.sh`` (``-j 2`` partitions, ``-j 4`` tops)
     - 03:29 to 05:50
     - A0 slice and project PASS; every A1 level FAIL (the top's A1 also on
       ``power``, ``ir``, ``levels`` and ``record``, for the same cause as
       above); the A0 top's run was stopped by the kernel's OOM killer
       after 20 minutes (exit 137), while three top-level runs, the hand-off
       and the XOR ran together
   * - ``signoff run signoff/ire_top.toml --release -j 8``, again
     - 05:38 to 06:34
     - SIGNOFF PASS, 30 checks, 55.7 min
   * - ``make handoff REV=A0`` and ``REV=A1``, ``make xor``
     - 04:22 to 06:01
     - A0: 33 files, 917 MB, ``HANDOFF PASS``; A1: 33 files, 917 MB, ``HANDOFF PASS``; XOR fails
       on M1 at every level (slice 6 polygons, project 41, top 71), every
       layer below M1 matches

Results
-------

.. list-table:: The top's three misses
   :header-rows: 1

   * - miss
     - top of 96425c1
     - top of e92c114
   * - slew at ``st_spare_load/A``, SS
     - 507.3 ps against 320 ps
     - 125.3 ps (148.7 ps at ``st_spare_repeater/A``), from sign-off's SS
       parasitics in a session of our own
   * - held-route faults of the top's A1
     - 10 (5 corner, 5 M4), in sign-off's ``routing``; 2 in ``drc``
     - none: ``routing`` and ``drc`` pass
   * - flat setup at SS in func
     - -35.9 ps (TNS -97.7 ps)
     - -24.5 ps (TNS -47.3 ps): ``u_slice1`` -24.5 ps, ``u_slice0``
       -22.8 ps

The top of e92c114 meets setup by +15.0 ps at SS (+16.7 ps on
``scan_in[9]`` into ``u_slice1``) and hold by +8.2 ps at FF, with 312.5 mW
and 1.77% of drop on VDD. ``scan_en`` in shift meets setup by +0.698 ns at
SS at ``u_slice0/scan_en`` and hold by +33.5 ps at FF over 3,658 SE pins
(``runs/excerpts/shift-scan-en-ire_top-e92c114.txt``).

The held route's check was tried first on the top of 96425c1, with the
recipe of 97ca9c9 in a scratch folder: the first route left the ten faults
that sign-off had found; the second, with keep-outs grown by the layer's
pitch, ended on cut shorts of ``u_ahb/_1088_`` against the V1 blockages;
with keep-outs grown by the minimum spacing and the one near those markers
dropped, the third route left one corner fault on M2 between
``u_ahb/_1088_`` and ``u_ahb/_1118_`` (at 20.69, 158.04 um), whose keep-out
the router cannot route around. On the top of e92c114 the first route had
no fault, since ``st_spare`` now reaches the read group from the repeater
and the window is smaller.

Flat setup
----------

The miss sits on the scan-in paths into the top row of slices. Of each
path, about 217 ps at SS are two hold buffers inside the slice, behind its
scan input, that the slice's hold repair put there; the top's route from
the south edge to the slices' scan pins, 235 um away, takes 188 ps in the
flow's extraction with seven SLVT buffers. Three attempts were made and
timed flat (``make flat-timing``, or ``scripts/flat_timing.sh`` with
``FLAT_TOP_DIR`` on a copy of the top's netlist with the listed swaps and
sign-off's parasitics, whose routes the swaps leave as they are):

.. list-table::
   :header-rows: 1

   * - attempt
     - flat setup at SS
     - flat skew at SS
   * - the flow's 50 ps scan-input margin, with repair, low-resistance
       layers and the final SLVT swaps (the top of e92c114)
     - -24.5 ps (``u_slice0`` -22.8, ``u_slice1`` -24.5)
     - 126.5 ps
   * - the slices' clock entries balanced to ``u_slice0``'s by RVT swaps
       of six branch buffers (three to ``u_slice1``, two to ``u_slice3``,
       one to ``u_slice2``)
     - -33.7 ps (``u_slice0``)
     - 129.7 ps
   * - ``u_slice1``'s entry alone delayed by one RVT swap
       (``clkbuf_branch_2_3``, +11.5 ps)
     - -26.1 ps (``u_slice0``)
     - 124.2 ps

Delaying a slice's clock entry moves the mean clock arrival, from which
flat timing counts the scan inputs' budget, by about 15% of the delay, so
every other slice's scan-in paths lose what the delayed one gains. The
swaps were not put in the layout. The miss stays listed at -24.5 ps,
0.3 ps short of the release build's figure; closing it needs the slice's
hold budget at its scan inputs, which needs the slice's clock tree and
route again.

The top's clock tree also changed: the slices' entries now spread from
275.2 ps (``u_slice1``) to 291.4 ps (``u_slice0``), where they spread from
286.1 to 290.5 ps on the top of 96425c1, and flat skew reads 126.5 ps
against 114.1 ps (limit 100 ps). The project's own tree is unchanged at
327.6 ps.
