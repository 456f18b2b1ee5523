Closure, fifth round, 2026-12-22
================================

This round started from the fourth round's build folder. It closed the
top's last setup miss by an ECO on the routed database, made the top's
spare groups cover every free spot of its core, made the stage hashes
independent of the checkout's path, and traced the flat setup miss to its
cause. The slice and the project were not built again.

Top setup ECO
-------------

The top of commit 1ce36d9 missed setup at one output in its sign-off run::

   fail output_setup/func/SS: -0.001385 ns, u_slice0/scan_out[0] to scan_out[0]

The path leaves the slice 484 ps after its clock pin and crosses 235 um of
the top through five buffers, four of them LVT and one RVT. The flow's own
final report read -0.35 ps on the same path, so its timing is within about
1 ps of sign-off's here.

The final stage now has a setup ECO (``flow/scripts/final_eco.tcl`` and
``final_eco_select.tcl``, commits edbe02d, d99481c and a later one for
hold). On the routed database, with RCX parasitics, every path within
``FINAL_ECO_MARGIN`` (10 ps) of setup at the slow corner gets the SLVT twin
of each of its combinational cells. A twin has the same LEF as the cell it
replaces, so no wire moves. A swap that takes the hold slack through the
cell below ``FINAL_ECO_HOLD`` (10 ps) at the fast corner is undone. A pin
over its slew limit gets the SLVT twin of its net's driver, and a hold miss
that the route leaves is mended on the capture branch of its clock, in the
same way. On the top of 1ce36d9 the ECO swapped 12 buffers on three
scan paths::

   Final ECO: 12 cells to swap for setup, 0 kept, 0 for hold;
   worst setup -0.3 -> 11.3 ps, worst hold 7.9 -> 7.9 ps

The first version extracted parasitics in the final report's own session.
``extract_parasitics`` drops the routes' patches from the database that it
reads, and the database was written after it, so the sign-off run of that
layout failed ``routing`` on 16,469 M2 minimum-area shapes (and on the
other layers) and ``lvs`` on one M2 wire. The cells are now chosen in an
openroad session of its own, which writes a list, and the final report's
session only swaps them. The database written then was byte for byte the
one of the run below when the stage ran again at the later commit. Its GDS
differed in 1,266 bytes at 210 places, which we took for the date records
of the structures but did not check record by record, so the GDS that the
sign-off run read was kept.

.. list-table:: Top of commit d99481c, whole sign-off run (``-j 6 --record``)
   :header-rows: 1

   * - figure
     - 1ce36d9
     - d99481c (ECO)
   * - verdict
     - SIGNOFF OPEN, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS
     - -1.4 ps
     - +10.3 ps
   * - hold at FF
     - +11.5 ps
     - +11.5 ps
   * - clock skew, port skew
     - 47.1, 25.9 ps
     - 47.1, 25.9 ps
   * - IR drop (VDD)
     - 1.77%
     - 1.77%
   * - run time
     - 46 min (``-j 9``)
     - 56 min (``-j 6``, beside other runs)

The verdicts are in ``runs/excerpts/ire_top-d99481c-signoff.txt``.

Top spares
----------

The top's groups were chosen at global placement to cover the bins that
then held cells. The repair after the tree and after global routing grew
the top's cells by about 40%, mostly wire buffers in channels and in the
top region where no cell stood at placement: of the 372 cells farther than
25 um from a group, 359 were ``wire`` buffers, in the centre column below
the project and in the east channel. The groups now cover every free 4 um
bin of the core outside the macros' halos, not only the occupied ones
(commit 968a809). An estimate on the routed top of 1ce36d9 gave 62 groups
at a reach of 20 um.

A trial top on branch ``top-trial``, built again from placement with this
change, has 67 groups::

   Spares: 67 groups within 20 um of every cell, 72.3 um2, 3.22% of 2242 um2 of cells
   TARGET targets/ire_top/spare_area_pct 2.149 limit 2..3 PASS
   TARGET targets/ire_top/spare_distance_um 24.37 limit <=25 PASS

Its detailed route went from 7,320 violations to 0 in five passes (21.6
min, 16.2 GB on 8 threads). Its first sign-off run (without ``--record``,
stopped after the timing checks) failed only data slew at SS, on one net::

   fail slew/func/SS: 4 pins over; worst u_residual/_1298_/A 0.3417 ns (at most 0.32)

The net is driven by the QN pin of ``u_residual/stage_data[61]`` and the
flow's final report read the same four pins at the same figures. The ECO's
slew branch swaps that flop to its SLVT twin::

   Final ECO: slew, u_residual/stage_data\[61\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_SL
   Final ECO: 1 drivers swapped for slew, pins over their limit 4 -> 0
   Final ECO: 10 cells to swap for setup, 0 kept, 0 for hold; worst setup 4.5 -> 12.0 ps, worst hold 8.3 -> 8.3 ps

Stage hashes
------------

A worktree of the top ran synthesis again although its sources equalled
the main checkout's. Two values held the checkout's path:

* the top's partition stubs, which ``top_rtl_files.py`` names by their
  resolved path, so ``VERILOG_FILES`` named the target of the ``build``
  link;
* the ``src`` attributes of the synthesized netlist, which name each
  source by its path from the flow's folder, and so changed the netlist's
  digest that every later stage rests on.

The target of the ``build`` link now counts as ``build/``, and the digest
leaves the ``src`` attributes out (commit 29da9db). The main checkout and
the worktree now give the same synthesis and floorplan hashes, and a clone
at another path gives the main checkout's hashes at every stage of every
level. The hash files of the main build folder were rewritten to the new
scheme by hand, since their content had not changed.

The worktree's own hash files were not rewritten before the new scheme
reached it, so its next ``flow.sh`` ran the top again from synthesis. It
was stopped in detailed routing and resumed from its global route. That
route ended with worst setup +4.5 ps and hold +8.3 ps before the ECO,
against +2.0 and -2.3 ps in the first build of the same commit. The first
build's one hold miss (-1.4 ps in sign-off at FF, a scan hop in
``u_residual`` whose capture leaf came 43 ps after its launch leaf) is what
the hold branch of the ECO was written for, and the rebuilt route no
longer has it, so that branch has not yet changed a layout.

Flat setup
----------

Flat timing of the top of d99481c fails setup by 34.4 ps (was 44.2 ps) on
four paths from ``scan_in`` ports to the first scan flops of two slices::

   -34.4  scan_in[9]   u_slice1/cin[0]$_DFF_P_/SI
   -24.7  scan_in[4]   u_slice0/u_input/pending_low[94]$_DFF_P_/SI
   -20.6  scan_in[3]   u_slice0/cin[0]$_DFF_P_/SI

Inside the slice each path passes two HB4 hold buffers (``hold19913`` and
``hold18339``, 217 ps at SS) ahead of ``scan_in_buf_3``. The slice budgets
its scan inputs at ``-min 0`` against its mean clock arrival, and the flops
behind them clock later (``scan_in[0]`` in the slice's own run at FF:
reference register 121.5 ps, capturing flop 159.2 ps), so the slice's hold
repair padded them. In the engine the scan inputs come from the top's
ports through 200 ps of buffers and need no padding. The flat run also
references the top's input delays to the mean over all registers of the
engine (480.8 ps here) rather than the top's own. The fix is a hold budget
at the slice's scan inputs that the top's route meets, which needs the
slice's tree and route again, so it was not made in this round. Shift mode
passes these paths with +549.0 ps at its own period.

Other figures of the flat run are unchanged: skew 115.7 ps against 100 ps
and the project's own tree 327.7 ps against 280 ps
(``runs/excerpts/flat-d99481c.txt``).

The trial top's whole sign-off run (``-j 8 --record``,
``runs/excerpts/ire_top-0acabc6-signoff.txt``) gives SIGNOFF PASS with 29
checks, so it replaced the top of d99481c in the build folder and the
branch was merged:

.. list-table:: Top sign-off runs of this round
   :header-rows: 1

   * - figure
     - d99481c (route of 1ce36d9)
     - 0acabc6 (spares over every free bin)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS, hold at FF
     - +10.3, +11.5 ps
     - +8.6, +10.1 ps
   * - clock skew, port skew
     - 47.1, 25.9 ps
     - 68.5, 14.3 ps
   * - clock slew at TT
     - 35.2 ps
     - 36.2 ps
   * - cell area
     - 3,474 um2
     - 3,502 um2
   * - spares (``make targets``)
     - 1.76%, 51.2 um (fail)
     - 2.15%, 24.3 um (pass)

Own checks
----------

.. list-table:: Own checks on the top of 0acabc6, slice of 08dfcdb, project of 0ee47e5
   :header-rows: 1

   * - check
     - verdict
     - figures
   * - ``make targets``
     - PASS
     - all 18 targets; the top's spares 2.15% and 24.3 um
   * - ``make scan-check``
     - PASS
     - 42 chains, 24,315 flops, longest 671
   * - ``make ir-spread``
     - PASS
     - 1.68% VDD, 1.51% VSS
   * - ``make a1-map``
     - PASS
     - every level
   * - ``make flat-timing``
     - FAIL
     - setup -22.1 ps, skew 127.2 ps, project tree 327.7 ps

Flat setup improved from -34.4 to -22.1 ps with the new top's routes. Flat
skew grew from 115.7 to 127.2 ps, because the new top's tree brings the
slices' clock pins 276.7 to 293.9 ps after its port, against 280.8 to
286.5 ps before, and the slices' own 92.6 ps of spread sits on top of that
(``runs/excerpts/flat-0acabc6.txt``).

Not done
--------

* No ``make signoff`` from a clean checkout ran, so its wall time is not
  measured.
* The slice and the project were not built again, so the flat skew, the
  project's tree and the flat setup stay open.
* The hold branch of the final ECO has not yet mended a layout, since the
  rebuilt trial top had no hold miss left.
* The top's partition branches were not balanced again for the new top,
  which moved the slices' clock pins apart by 17 ps.
