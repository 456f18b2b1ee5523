Make signoff from a clean checkout, 2026-12-22
==============================================

We ran ``make signoff`` once from a clean clone of commit c74897f with an
empty build folder, on 15 cores. It ran from 10:04:29 to 13:36:46 UTC
(3 h 32 min) and ended with status 1. The steps and their wall times are in
``runs/excerpts/times-make-signoff-c74897f.log`` and the verdict lines in
``runs/excerpts/make-signoff-c74897f-verdicts.txt``.

.. list-table:: Steps of the run
   :header-rows: 1

   * - step
     - wall time
     - result
   * - slice flow, RTL to GDS (8 threads)
     - 40.5 min
     - routed
   * - project flow (6 threads)
     - 80.6 min
     - routed
   * - slice sign-off (``-j 2``)
     - 34.2 min
     - SIGNOFF PASS, 28 passed
   * - project sign-off (``-j 4``)
     - 29.3 min
     - SIGNOFF PASS, 28 passed
   * - partition views
     - 5.4 min
     - written
   * - top flow (8 threads)
     - 64.0 min
     - routed
   * - top sign-off (``-j 8``)
     - 43.3 min
     - SIGNOFF FAIL, slack only
   * - slice and project A1 ECOs
     - 14.3 and 20.3 min
     - routed
   * - slice and project A1 sign-off
     - 43.3 and 26.5 min
     - SIGNOFF FAIL (frozen and slack open, record)
   * - scan-check, flat-timing, targets, ir-spread, a1-map
     - 9.0, 7.2, 0.2, 2.2, 0.1 min
     - flat-timing fails, the others pass

The slice and the project came out with the same figures as their earlier
builds (slice setup +15.9 ps and hold +7.4 ps, project +33.4 and +2.2 ps).
The top did not. Its sign-off run fails hold at FF by 1.6 ps on one
endpoint, where the top of commit 0acabc6 passed at +10.1 ps::

   fail hold/func/FF: -0.001571 ns (at least 0), u_residual/stage_data[117]$_DFFE_PP_/QN
        to u_residual/stage_data[103]$_DFFE_PP_/SI; 1 of 9158 endpoints miss

Setup is +10.7 ps. We have not traced why this top differs from the
earlier one built from the same inputs; it was built beside the
partitions' A1 ECOs and sign-off runs rather than alone.

Flat timing gives setup -24.8 ps at SS (was -22.1 ps), skew 118.9 ps at
SS (was 127.2 ps), the project's tree 327.9 ps, and hold -1.6 ps at FF on
the same top path. The top's A1 was not built, because the script waits
for the partitions' A1 sign-off runs to pass, and they fail on their open
rows and on ``record``.

Not run: ``signoff run --release``, ``make handoff`` and ``make xor`` on
this build, and the top's A1.
