A1 route with held nets, 2026-12-22
===================================

The top's A1 ECO did not route in the release build. Its detailed route
ended 20 passes with 40 faults (154 after the first pass, 13 after the
eighth, then 44), most of them spacing between VSS and A0's clock wires
(``clknet_0_hclk``, ``clknet_0_clk``) that the router had torn up and moved,
and cut shorts in the residual block around a scan enable net that the ECO
routed again for a missing access point. The router peaked at 21.3 GB. The
router window spans the whole ``st_spare`` route, from the receiver at the
project's pin (253 um, 137 um) to the AHB block (23 um, 157 um), since that
net gains a pin.

Cause
-----

The router does not leave alone the wires of nets that it is not asked to
route. In the ECO they keep their wires but lose their guides, and the
router still rips them up wherever a fault lies near them. Wire type FIXED
and dont_touch change nothing. On the project this had already moved VIA12s
on 33 ``u_array`` nets near a clock leaf, which ``[frozen]`` counts as M1
changes.

Fix
---

``flow/scripts/eco_route.py`` routes in a session of its own. It reads the
ECO's database before routing, makes every net with a wire in the router
window special except those routed again, with its wire's shapes as
special wires, and runs the same ``detailed_route``. Only the wires of the
nets routed again come back into the ECO's database, so no other wire can
change. The top's stale open pin (``spare_8_ao22x1_5/B2``, a spare of an
older A0) is now named by its function (``status_bit4`` 2, B2).

.. list-table:: Detailed route of the A1 ECOs
   :header-rows: 1

   * - level, route
     - commit
     - faults by pass
     - time, router peak
     - VIA12 new / gone
     - outcome
   * - top, in the ECO's session
     - 823dea6
     - 154 32 28 17 ... 13 44 44 40 40
     - 1158 s, 21.3 GB
     - not written
     - not routed
   * - top, held nets
     - ea8e400
     - 86 27 21 6 4 2 ... 1 3 2 1 1
     - 302 s, 7.6 GB
     - not written
     - one cut short at the stale open pin
   * - top, held nets
     - 5e7ee4e
     - 85 26 22 2 1 1 1 1 0
     - 195 s, 5.2 GB
     - 6 / 1
     - clean
   * - slice, in the ECO's session
     - 5e7ee4e (as 823dea6)
     - 176 89 89 2 ... 2
     - 395 s, 9.4 GB
     - 17 / 7
     - 2 A0 faults (VDD to ``clknet_0_clk``), clean in sign-off
   * - slice, held nets
     - ea8e400
     - 126 60 49 29 24 10 10 0
     - 137 s, 7.7 GB
     - 15 / 6
     - 3 Corner_Spacing faults in sign-off
   * - project, held nets, old recipe
     - ea8e400
     - 146 59 69 49 26 7 5 5 2 1 0
     - 218 s, 6.4 GB
     - 11 / 5
     - not signed off
   * - project, held nets, new recipe
     - c057625
     - 157 78 82 62 ... 26 71 54 23 23
     - 439 s
     - not written
     - 23 faults, cut shorts against the V1 blockages
   * - project, in the ECO's session, new recipe
     - 5e7ee4e
     - 182 95 54 51 41 20 ... 1 1
     - 622 s, 13.5 GB
     - 45 / 38
     - 1 A0 fault, clean in sign-off

Held nets do not serve the partitions. The slice's A1 routed with held nets
gave SIGNOFF FAIL on ``routing`` (``signoff run`` of ea8e400's database):

::

    fail rules/Corner_Spacing/M2: 1 ... eco_a1_no_conflict_01 and u_expand/u_requant/_01898_ at 41.136 70.533 um
    fail rules/Corner_Spacing/M3: 2 ... bank_address[0] and u_arbiter/bank_conflict[2] at 45.675 71.760 um,
         eco_a1_columns_below_two and net17905 at 43.155 70.267 um

At the first, the M2 pads of two VIA23s meet corner to corner 8 nm by 18 nm
apart, against 20 nm. The router keeps no corner spacing to special wires.
A second detailed route in the ECO's session, with every net regular again,
did not report them either (2 A0 faults in each of its 13 passes), so it
cannot repair them. ``held_route`` in each level's recipe therefore selects
the held route for the top alone, and the partitions route in the ECO's
session as before. Whether the top's A1 has such faults is for its sign-off
run to show.

Project flag recipe
-------------------

The project's A1 missed setup by 6.1 ps at SS, from the clamp comparison
through six spare gates to the flag's flop. The recipe now computes every
other term ahead and lets the clamp enter two gates before D (a NOR2 of
``below_low`` and ``above_high``, then an AOI22 with the hold and enable
terms). ``make a1-recipe`` evaluates the recipe as ``eco_a1.tcl`` wires it,
in all 512 cases of its inputs, against the specification's flag, and fails
a copy whose final AOI22 reads the enable on the wrong pin
(``make a1-recipe-bad``, 48 mismatches). On the A1 ECO of commit 5e7ee4e
the project meets setup at SS by 27.2 ps (was -6.1 ps) and hold at FF by
2.2 ps, and its pending slack row is removed.

Results
-------

A1 databases of commit 5e7ee4e. The partitions' runs are whole runs at
5e7ee4e (the project's with ``--record``); the top's is the whole run of
``signoff run --release`` at commit b1fb210 (``scripts/release_runs.sh``).

.. list-table:: A1 sign-off
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - open or failed
   * - ``ire_slice_a1``
     - SIGNOFF OPEN, 28 passed
     - -264.1 ps / +7.3 ps
     - ``frozen`` (13 nets), ``slack`` (pending rows)
   * - ``ire_project_a1``
     - SIGNOFF OPEN, 28 passed (with ``--record``)
     - +27.2 ps / +2.2 ps
     - ``frozen`` (35 nets)
   * - ``ire_top_a1``
     - SIGNOFF FAIL, 21 passed (``--release``; also in a whole run with
       ``--record`` at commit 49afdd8, where ``frozen`` and ``levels`` are
       open)
     - +15.1 ps / +8.0 ps
     - ``equiv``, ``rtl``, ``gatesim``, ``power``, ``ir``, ``routing``,
       ``drc``, ``frozen``, ``levels``, ``record``

The top's A1 fails on its function, for two faults of its recipe that no
earlier run could show, since its ECO had never routed:

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 2 of 3660 registers' next states differ from the synthesised netlist: u_ahb.hrdata_q[0], u_ahb.hrdata_q[4]
            note: 1 registers of the synthesised netlist have no partner: u_ahb.u_saturated_sync.sync_out
    FAIL  gatesim      12 of 24 items passed
            fail final/test=workload,cases=: ... BENCH FAIL [reset] ID reads 0x49524530, expected 0x49524531

* The recipe has no ``ID`` edit. The Fatwood-IRE specification (section
  Revision A1) sets bit 0 of ``ID`` in the top's ECO beside the ``STATUS``
  term, and the A1 RTL reads 0x49524531, but the spare map has no tap for
  the ``ID`` select and the recipe no gate for it, so ``hrdata_q[0]``
  differs. Every A1 gate simulation stops at the first ``ID`` read, and
  ``power`` and ``ir``, which take their activity from the workload run on
  the final netlist, cannot run.
* The synchronizer's second stage holds the flag inverted, since the scan
  flops have QN alone and the first stage feeds the second its QN. Its
  state is the complement of the RTL's ``sync_out``, the check finds no
  partner for it (``only in the final netlist: spare_66_sdfhx1_0``), and
  ``hrdata_q[4]`` stays unproved. The group's spare inverter between the
  stages would make the second stage hold the true value.
* One M3 corner-to-corner spacing fault between ``u_ahb/_0846_`` (routed)
  and ``u_ahb/_0971_`` (held) at (22.53, 157.44), in both ``routing`` and
  ``drc`` (rule M3.S.6, 20 nm): the blind spot of the held route.
* ``levels`` fails at a release, since both partitions' A1 runs are OPEN;
  ``record`` had no row for ``ire_top_a1`` yet; ``frozen`` is the pending
  row of 7 nets.

The partitions' release runs give SIGNOFF FAIL on their pending rows alone
(slice: ``frozen`` and ``slack``; project: ``frozen``, 29 passed).

``make xor`` on these databases fails on M1 at every level: the slice 6
polygons (0.0012 um2), the project 41 (0.0079 um2) and the top 66
(0.0128 um2, the partitions' four slices and one project and one pad of the
top's own, on the synchronizer's first flop). V1 to M7 differ at the top.

``make scan-check-a1`` traces and shifts every chain of every level, and
fails only on the three A1 flops, which the ECO leaves outside the chains
(SE and SI on the tie net): the project's flag flop and the top's two
synchronizer flops.

Not done
--------

* The top's ``ID`` edit and the inverter between the synchronizer's stages
  are not made, so the top's A1 is not functionally A1. Both need a tap or
  a spare that the map does not yet give (the ``ID`` select of the read
  mux, and a NOR2 and an AO22 near the AHB block beside the group's spare
  inverter), then the ECO and the top's sign-off again.
* The held route keeps no corner spacing to the held nets, and we found no
  repair for it inside the router. The partitions keep the route in the
  ECO's session and its M1 changes.
* VIA12 pads that reach out of a spare's M1 pin stay, as do the A0 VIA12s
  that the route of a tie net drops. A V1 blockage can hold the pad inside
  the pin only by reaching into the cell row's rail cuts, so we did not add
  one.
