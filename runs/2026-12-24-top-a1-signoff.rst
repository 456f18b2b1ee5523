Top A1 signed off again on finished partition runs, 2026-12-24
==============================================================

On the build of commit e92c114 (run record Top laid out again at commit
e92c114), the top A1's whole sign-off run (04:37 to 05:50) and its
``signoff run --release`` (03:29 to 05:50) read the partitions' A1 reports
while the partitions' A1 runs (04:09 to 05:09) were rewriting them, so
``power``, ``ir`` and ``levels`` found no slice A1 report and the top's A1
verdict on record was FAIL. The A1 hand-off and ``make flat-timing-a1``
(05:12 to 05:19) also ran while the top's A1 run was rewriting its folder.

Here the same databases were signed off again, each run after the
partitions' A1 runs had finished (slice 04:52, project 05:09) and with no
other run writing what it reads. No layout, ECO, constraint or flow file
changed: the runs were made at commits 24da465 and ec7189a, which change
documents and records only since e92c114, and every database is the one of
the run record above.

Runs
----

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - result
   * - ``signoff run signoff/ire_top_a1.toml --record -j 8 --out
       build/signoff/ire_top_a1``, alone on the machine
     - 06:58 to 07:45
     - SIGNOFF OPEN, 28 checks pass; open on ``frozen`` (``layer/M1``, 11
       VIA12 changes, pending) and ``levels`` (the slice's and the
       project's A1 runs say OPEN); ``record`` wrote 14 figures to
       runs/signoff.csv, each equal to the value already there
   * - ``scripts/release_runs.sh ire_top_a1`` (``signoff run --release -j
       4``)
     - 07:49 to 09:05
     - SIGNOFF FAIL, 29 checks pass (76.2 min); fails on ``frozen`` and
       ``levels``, the two items that the whole run leaves open, since the
       release takes no miss as pending; ``record`` passes on all 16
       figures
   * - ``make handoff REV=A1``, beside the release run
     - 07:49 to 07:57
     - ``HANDOFF PASS``, 33 files, 917 MB, 456 s; each level's database
       and GDS match its A1 sign-off run (slice OPEN, project OPEN, top
       OPEN)
   * - ``make flat-timing-a1``, beside the release run
     - 07:50 to 07:57
     - fails, with the figures of the earlier run: setup -264.0 ps at SS
       in func, +413.2 ps in shift; hold +7.6 ps at FF; skew 126.5 ps;
       the project's own tree 327.6 ps

The release run writes only build/signoff/release/ire_top_a1, and the
hand-off and flat timing read the default A1 runs of each level, which no
run wrote at the time.

Results
-------

.. list-table:: The top's A1, build of commit e92c114
   :header-rows: 1

   * - figure
     - whole run, 06:58
     - release run, 07:49
   * - verdict
     - SIGNOFF OPEN, 28 checks pass
     - SIGNOFF FAIL, 29 checks pass
   * - setup at SS / hold at FF
     - +15.0 ps / +8.2 ps
     - +15.0 ps / +8.2 ps
   * - power at TT, workload
     - 312.4 mW
     - 312.4 mW
   * - static IR drop
     - 1.77% VDD, 1.72% VSS
     - 1.77% VDD, 1.72% VSS
   * - ``routing`` / ``drc``
     - pass (0 violations) / pass (0 violations)
     - pass / pass
   * - ``frozen``
     - open: ``layer/M1``, 11 VIA12 changes
     - fails: the same 11 changes
   * - ``levels``
     - open: ``ire_slice_a1`` and ``ire_project_a1`` say OPEN
     - fails: the same two verdicts

Excerpts of both runs are in runs/excerpts (ire_top_a1-e92c114-rerun.txt).
