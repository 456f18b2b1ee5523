Make signoff on the release databases, 2026-12-23
=================================================

We ran ``make signoff`` at commit 64a99df in the project's own build folder,
which held the release build's A0 databases. Every A0 stage hash matched
(``FLOW_PRINT_HASHES=1`` beside each stage's recorded hash), so the three
flows ended in seconds and the run rebuilt nothing of A0. It signed off
every level of A0 with the present testbench, made A1 of every level by its
ECO and signed it off, and ran the own checks, all in one run of
``scripts/signoff_all.sh``. It is not a run from a clean checkout: that
takes about 3.5 hours more for A0's flows (run record Make signoff from a
clean checkout).

It ran from 05:55:12 to 08:12:10 UTC (2 h 17 min) on 15 cores and ended
with status 1, from the own checks that fail on pending rows. The steps and
their wall times are in ``runs/excerpts/times-make-signoff-64a99df.log``,
and the verdict lines in ``runs/excerpts/make-signoff-64a99df-verdicts.txt``.

.. list-table:: Steps of the run
   :header-rows: 1

   * - step
     - wall time
     - result
   * - three A0 flows
     - 3 to 4 s each
     - up to date
   * - slice sign-off (``-j 2``)
     - 34.8 min
     - SIGNOFF PASS, 29 passed (setup +15.9 ps, hold +7.4 ps)
   * - project sign-off (``-j 4``)
     - 23.3 min
     - SIGNOFF PASS, 29 passed (setup +33.4 ps, hold +2.2 ps)
   * - top sign-off (``-j 8``)
     - 51.8 min
     - SIGNOFF PASS, 30 passed (setup +12.2 ps, hold +8.0 ps)
   * - slice, project and top A1 ECOs
     - 14.0, 22.0 and 10.6 min
     - routed, with the same passes as before (slice 176 to 2 A0 faults,
       project 182 to 1 A0 fault, top 106 to 0)
   * - slice and project A1 sign-off
     - 37.4 and 26.0 min
     - SIGNOFF OPEN (slice ``frozen`` and ``slack``, 28 passed; project
       ``frozen``, 29 passed)
   * - top A1 sign-off (``-j 8``)
     - 42.6 min
     - SIGNOFF OPEN, 29 passed (setup +15.1 ps, hold +8.0 ps): ``frozen``
       and ``levels`` open
   * - scan-check, flat-timing, targets, ir-spread, a1-map
     - 8.3, 6.7, 0.2, 2.3, 0.6 min
     - flat-timing fails on its three pending rows, the others pass
   * - scan-check-a1, flat-timing-a1
     - 1.2 and 6.9 min
     - both fail on their pending rows; ``scan-check-a1`` stopped at the
       project and did not check the top (below)

The A0 figures equal the release build's, and so do the A1 figures of each
level, since every stage and ECO gave the same database again. This run
counts one more passed check at each A0 level than the release build's
whole runs (slice and project 29, top 30); we did not compare the two
runs' lists of checks.

``make scan-check-a1`` ran its three levels one after the other, so the
project's failure (the flag flop outside the chains) stopped it before the
top. The target now runs every level and fails if any fails. Run so on
the same netlists (7.2 min), it passes the slice, and at the project and
the top it fails on the three A1 flops alone, with every chain of the
top's 42 traced and shifted.

Not run in this ``make signoff``: ``signoff run --release`` (run on these
databases before), ``make handoff`` and ``make xor``.
