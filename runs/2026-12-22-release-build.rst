Release build of both revisions, 2026-12-22
============================================

This session's machine started with an empty build folder, so every level
was built again. This record gives what ran, in what order and how long it
took, the fixes that the runs showed, and the verdicts. Wall times and
verdict lines are in ``runs/excerpts/times-release-build.log`` and
``runs/excerpts/release-build-verdicts.txt``.

How it ran
----------

The build ran in a clean clone of main under /var/cache, with its
``build/`` link on the same build folder as the working checkout, so that
every stage whose inputs did not change was taken from there by its hash.

#. ``scripts/flow.sh ire_slice final`` and ``scripts/flow.sh ire_project
   final`` at commit 05e9fe8, side by side (8 and 6 threads), 16:04 to
   16:55 and 16:06 to 17:38 UTC. The slice took 49.8 min (route 31.1 min)
   and the project 92.4 min (route 56.2 min); both ran beside our own trial
   sessions, and the project's route took 10 minutes more than in the
   previous build. The slice's A1 ECO (``scripts/eco_a1.sh ire_slice``, 4
   threads) ran at commit 823dea6 from 17:06, 13.2 min.
#. ``make signoff`` from the clean clone at commit 823dea6, 17:39 to 18:44.
   The partition flows and the slice's A1 ECO were up to date by their
   hashes (3 s and 0 s). The partitions' sign-off runs, the project's A1
   ECO and both partitions' A1 sign-off runs ran; the partition views took
   5.0 min; the top's flow ran from 17:44.
#. The top's detailed route was stopped at 18:20 by the kernel's OOM
   killer (``Out of memory: Killed process ... (openroad.bin)``, 13.1 GB
   resident), in its first optimization pass. Two ``signoff run --release``
   runs of the partitions, which we had started beside ``make signoff``,
   had taken about 10 GB. We stopped them, and ``make signoff`` ended with
   status 1 and the top's steps not run.
#. ``scripts/flow.sh ire_top final`` at 823dea6 resumed the top from its
   global route: detailed route 20.5 min (5,287 violations after the first
   pass, 526 after the first optimization pass, then clean), final stage
   3.5 min.
#. The top's final report showed one pin over the slew limit, caused by
   this session's change to the ``st_spare`` receiver (below). The final
   stage was run again at commits b1e878d (it stopped on ODB-0368) and
   5bbeb8a (4.0 min).
#. The top's remaining steps ran by hand with the commands of
   ``scripts/signoff_all.sh`` from 19:11: its sign-off run (``-j 8``), then
   ``scan-check``, ``flat-timing``, ``targets``, ``ir-spread`` and
   ``a1-map``; beside them the top's A1 ECO (6 threads) and its A1
   sign-off run (``-j 8``). The first A1 ECO stopped on DRT-1231 (below) and
   ran again at commit e53bbfe.

So no single ``make signoff`` built this release from start to end. The
wall time of a whole ``make signoff`` from an empty folder is that of the
previous record (3 h 32 min at commit c74897f, without the top's A1).

Fixes that the runs showed
--------------------------

The top's hold miss at FF (pending row of the previous build, -1.6 ps at
``u_residual/stage_data[117]`` to ``[103]``). The top's final ECO
(``flow/scripts/final_eco_select.tcl``) had a hold branch, but it looked
instances up in the database by the timer's names, which show the
brackets of an index that the database escapes, so it could only leave a
flop with an index as "no flop at both ends" (that top's ECO log is lost
with its build folder, so we cannot show that it did). On the routed slice,
with a 15 ps target, the first try also stopped on an assertion in the
timer, because a swap leaves the path objects of the list stale. The branch
now takes each instance from the timer's object (``sta_to_db_inst``), reads
every path's ends and slack before any swap, takes paths below
``FINAL_ECO_HOLD_TARGET`` (5 ps at the top, 0 elsewhere) and tries, in
order, the faster twin of each buffer on the capture-only clock branch and
the slower twin of each buffer on the launch-only branch. On the routed
slice it mended 7 of 9 paths below 15 ps (worst hold 3.8 to 9.5 ps in the
flow's timing, no setup loss). The setup branch had the same name lookup,
so it now also reaches cells with an index. On this build's top the
branch found no path below 5 ps (worst 6.2 ps in the flow's timing) and
swapped nothing for hold; the top reads +8.0 ps in its sign-off run. So
the -1.6 ps of the previous build did not come back, and its cause is
still not traced.

``st_spare`` in the top's A1. The top A1 trial of commit 1731c54 read 725
ps of slew at the synchronizer's D pin, because the project's spare
inverter drove the whole route from the project's pin to the AHB fence.
The receiver (now a ``BUFx4``) stands 1.5 um outside the project's edge at
its pin and drives the top's net ``st_spare`` to a second dont_touch buffer
in the STATUS read group. On the routed top the receiver, in RVT, gave
356.8 ps at ``st_spare_load/A`` against 320 ps at SS. The final ECO's slew
branch now takes a dont_touch driver too (a Vt twin keeps the cell, its
place, pins and nets) and releases it for the swap; the receiver went to
SLVT and the flow's final report then listed no pin over its limit. The A1
ECO gives such a cell its routed master for the route and its final master
back afterwards, and now releases it for both swaps too.

The top's A1 ECO stopped on ``DRT-1231`` (no access point on
``u_residual/rs_data[127]`` SE) in a fresh router session, as the slice's
did on one scan enable pin; that pin's net is now routed again.

Results
-------

.. list-table:: Steps and wall times
   :header-rows: 1

   * - step
     - wall time
     - result
   * - slice flow (8 threads, commit 05e9fe8)
     - 49.8 min
     - routed, 0 violations
   * - project flow (6 threads, commit 05e9fe8)
     - 92.4 min
     - routed, 0 violations
   * - slice / project sign-off (``-j 2`` / ``-j 4``, ``make signoff``)
     - 32.1 / 22.5 min
     - SIGNOFF PASS, 28 checks each
   * - slice / project A1 ECO
     - 13.2 / 17.7 min
     - routed
   * - slice / project A1 sign-off (``make signoff``)
     - 33.6 / 22.2 min
     - SIGNOFF FAIL
   * - partition views
     - 5.0 min
     - written
   * - top flow (8 threads)
     - 35.7 min to the OOM stop, then route 20.5 min and final 3.5 min;
       final again 4.0 min
     - routed, 0 violations
   * - top sign-off (``-j 8``)
     - 43.3 min
     - SIGNOFF PASS, 29 checks
   * - top A1 ECO (6 threads)
     - 6.1 min (DRT-1231), then 20.4 min
     - not routed: 40 faults after 20 passes
   * - scan-check, flat-timing, targets, ir-spread, a1-map
     - 7.7, 7.4, 0.2, 2.1, 0.1 min
     - flat-timing fails, the others pass
   * - ``make handoff REV=A0``
     - 7.9 min
     - HANDOFF PASS, 33 files, 918 MB
   * - ``make xor`` (slice and project) / ``make xor-bad``
     - a few minutes
     - FAIL on M1 at both / PASS

.. list-table:: Sign-off runs of revision A0
   :header-rows: 1

   * - level
     - verdict
     - setup at SS / hold at FF
     - other figures
   * - ``ire_slice``
     - SIGNOFF PASS, 28 checks
     - +15.9 ps / +7.4 ps
     - skew 92.6 ps, port skew 40.2 ps, clock slew 49.2 ps, IR 0.41%,
       utilization 51.1%
   * - ``ire_project``
     - SIGNOFF PASS, 28 checks
     - +33.4 ps / +2.2 ps
     - skew 66.7 ps, port skew 27.9 ps, clock slew 39.3 ps, IR 0.21%,
       utilization 52.9%
   * - ``ire_top``
     - SIGNOFF PASS, 29 checks
     - +12.2 ps / +8.0 ps
     - port skew 11.6 ps, clock slew 31.9 ps, IR 1.77% (VDD), power
       312.5 mW at TT, 19,004 timed endpoints

The slice and the project came out with the same figures as in the two
builds before. The top's last lines::

    figures: bench_tile_cycles=10005 synth_cells=14225 die_area_um2=1.5931e+05 core_area_um2=1.4632e+05 cell_area_um2=3505.1 wire_length_um=3.739e+05 power_mw=312.5 period_ns=0.8928 setup_slack_ns=0.012185 hold_slack_ns=0.007985 timed_endpoints=19004 exceptions=10 excepted_endpoints=476 max_delays_ns=17.778
    SIGNOFF PASS ire_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

(``lock`` is not applicable in a clone outside the project's home, where
the shared lock is not beside it.)

Own checks on these layouts:

* ``make flat-timing`` fails, in both modes: setup -24.2 ps at SS in
  ``func`` (TNS -50.1 ps; scan-in paths into ``u_slice0``, -24.2 ps, and
  ``u_slice1``, -18.9 ps), skew 118.4 ps at SS (insertion 419.4 to 537.8
  ps; 90.6 ps at FF), and the project's own tree 327.8 ps against 280 ps.
  Hold passes: +38.5 ps at SS and +7.3 ps at FF, in ``func`` and
  ``shift``. ``hclk`` spreads 153.0 to 169.1 ps at SS (16.1 ps).
* ``make scan-check`` passes: 42 chains, 24,315 flops, longest 671.
* ``make targets`` passes all 18 targets (the top's spares 2.15% of its
  cell area, every cell within 24.4 um of a group; SLVT 10.5% over the
  engine; IR top plus partition 2.18% VDD and 2.11% VSS).
* ``make ir-spread`` passes: 1.68% VDD (``u_slice1``) and 1.51% VSS
  (``u_slice0``) with each partition's current spread over its straps.
* ``make a1-map`` passes at every level.

Revision A1:

* Slice and project: the ECOs give the same databases and figures as in
  the previous build (slice setup -264.1 ps, ``layer/M1`` 13 nets; project
  setup -6.1 ps, ``layer/M1`` 35 nets). Their sign-off runs end SIGNOFF FAIL
  on ``record`` too, because ``runs/signoff.csv`` had no row for them.
  Runs of their own with ``--record`` (``-j 2``, ``signoff`` refuses
  ``--record`` with ``--release``) wrote those rows, which are committed,
  and gave SIGNOFF OPEN (``frozen`` and ``slack``).
* ``make xor`` fails on M1 at both partitions: 6 polygons (0.0012 um2) at
  the slice and 41 (0.0078 um2) at the project, where new V1 pads reach out
  of the cells' M1 pins; every layer below M1 is the same, and V1 to M4
  (slice) differ as the edit expects. ``make xor-bad`` passes (the check
  fails a copy with one standard cell moved by a site).
* Top: the ECO's detailed route did not converge. Its violations by
  iteration were 154, 32, 28, 17, 15, 15, 14, 14, 13 (to the 14th), then
  44, 44, 40, 40; the router peaked at 21.3 GB. The faults are metal
  spacing between VSS and A0's clock wires (``clknet_0_hclk`` and ``hclk``
  near the AHB block at y = 159.8 um, ``clknet_0_clk`` and
  ``clknet_1_1_0_clk`` at (194.7, 137.2)) and one cut short. The router
  window now spans (1.1, 126.5) to (263.9, 168.7) um, because ``st_spare``
  runs from the project's pin to the AHB block and is among the nets
  routed again, though it keeps all 62 of its A0 wire pieces and only
  gains the synchronizer's pin. We did not try again: a window that leaves
  out the kept wires of ``st_spare`` is the next attempt. No A1 database,
  sign-off run, XOR or hand-off of the top exists.

What this build did not do
--------------------------

* No ``make signoff`` ran from start to end (above).
* ``signoff run --release`` (``scripts/release_runs.sh``, ``-j 2`` for the
  partitions and ``-j 4`` for the top, from a second clone at commits
  6703c33 to e6c8128): slice SIGNOFF PASS (31.3 min), project SIGNOFF PASS
  (42.1 min), slice A1 and project A1 SIGNOFF FAIL on ``frozen``, ``slack``
  and ``record`` (37.1 and 49.1 min), top SIGNOFF PASS with 29 checks
  (82.4 min); the top's A1 was not run. The first two partition
  release runs, started beside ``make signoff``, were stopped after the
  OOM stop and run again.
* ``make handoff REV=A1`` was not run, since the top has no A1.
