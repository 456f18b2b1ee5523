Top A1 recipe, 2026-12-23
=========================

The top's A1 of commit 5e7ee4e routed, but its sign-off failed on its
function (run record A1 route with held nets). Its recipe had no edit for
the ``ID`` register, and the synchronizer's second stage held the flag
inverted. This round fixes both in the recipe and tries to stitch the A1
flops into the scan chains.

Cause
-----

* ``ID``. The A1 RTL reads 0x49524531, so bit 0 of ``hrdata_q`` must load
  1 on an ``ID`` read. A0's bit 0 has no ``ID`` term at all (the A0 value
  is 0), and the spare map had no tap for the ``ID`` select.
* Synchronizer. The scan flops have QN alone, and the first stage fed its
  QN to the second stage's D. The second stage therefore stored the
  complement of the RTL's ``sync_out``, and the equivalence check found no
  partner for it::

      fail registers: 2 of 3660 registers' next states differ from the synthesised netlist: u_ahb.hrdata_q[0], u_ahb.hrdata_q[4]
      note: 1 registers of the synthesised netlist have no partner: u_ahb.u_saturated_sync.sync_out

Fix (commit 30404e3)
--------------------

* The ``ID`` select is found by its function. ``scripts/a1_select.py``
  evaluates every net of the netlist whose support lies in
  ``haddr[5:2]``, with the cells' Liberty functions, in all 16 cases, and
  names the nets that equal index 0 or its complement. On A0's top it finds
  one low-active select, ``u_ahb/_0942_`` (a NAND2, and its buffered copy
  ``u_ahb/_0943_``), and it fails when no net matches (a function that no
  net computes gives ``0 match`` and exit status 1). A NOR2 of the select
  and the read's blocking term and an AO22 that ORs it into the D of
  ``hrdata_q[0]`` come from spare group 19, 6.3 to 6.9 um from the taps.
* The group's spare inverter stands between the stages, so both hold the
  flag true, and the second stage's QN gives it low-active.
* STATUS bit 4 then needs the STATUS select and the core ready term
  together. A0 has that NAND2 (``u_ahb/_1186_``, which serves the busy and
  pending bits); a spare NAND2 with both inputs on it inverts it, a NOR2
  takes the low-active flag and the blocking term, and the AO22 ORs the
  AND of both into ``hrdata_q[4]``. Every gate of bit 4 comes from spare
  group 66 at the read mux.

The ECO took 7 min 46 s on 8 threads. The held route went
106, 32, 32, 6, 1, 1, 1, 1, 0 in 182 s, with the router at 5.5 GB, and
joined every pin of the 16 nets that it routed again. It made 10 VIA12s
and removed 2: 8 on spare pins, whose pads lie inside the pin at 5 of them
and reach out of it at 3 (``spare_66_sdfhx1_1/QN``,
``spare_19_nor2x1_2/Y``, ``spare_19_ao22x1_5/Y``), and the tie net of
group 19, which moved from input A to input B of a spare XOR2.

Results
-------

.. list-table:: Top A1 sign-off, whole runs with ``--record``
   :header-rows: 1

   * - ECO
     - verdict
     - setup / hold
     - failed or open
   * - commit 5e7ee4e (run at 49afdd8)
     - SIGNOFF FAIL, 21 passed
     - +15.1 ps / +8.0 ps
     - failed: equiv, rtl, gatesim, power, ir, routing, drc; open: frozen,
       levels
   * - commit 30404e3
     - SIGNOFF OPEN, 28 passed
     - +15.1 ps / +8.0 ps
     - open: frozen (10 VIA12 changes), levels (both partitions' A1 are
       OPEN)

``equiv``, ``rtl`` and all 24 gate simulations pass, and with them
``power`` (312.5 mW) and ``ir`` (1.77%). ``routing`` and ``drc`` pass: this
route has no corner-to-corner fault. The run's line::

    SIGNOFF OPEN ire_top_a1 (not signed off): 28 passed; open: frozen, levels; not applicable: antenna, rebuilt, faults, record

Scan links
----------

The three A1 flops stay outside the chains, so ``make scan-check-a1``
fails on them. We tried to stitch them in: the spare map finds the chain
link nearest the A1 flops (a chain flop's QN straight to the next one's SI,
both on the same ungated clock), the A1 flops take its SI, in their order,
and the scan enable of the flop after them, and that flop's SI moves to the
last A1 flop's QN. The trial lived on a branch and is not merged, for the
reasons below.

* Top. Both synchronizer flops went between ``u_ahb/hrdata_q[22]`` and
  ``u_ahb/tile_count[7]`` on the ``hclk`` chain, which grew from 300 to
  302 flops. The scan check then traced and shifted chain 41 with no
  mismatch and failed only on the project's flag flop. Shift hold at FF
  was +16.2 ps and +16.0 ps on the two new links. But the held route
  moved the scan enable net's vias on four ``hrdata_q`` SE pins, removed
  the tie's via of group 66 (all its inputs had left it), and sign-off's
  ``routing`` found two M3 corner-to-corner faults, which the router does
  not check against held wires::

      fail rules/Corner_Spacing/M3: 2 ...: clknet_leaf_9_hclk and net4747 at 23.967 155.453 um, eco_a1_saturated_sync_n and u_ahb/_0413_ at 21.807 157.483 um

* Held nets near the new pins. To let the router see those corners, we
  left the A0 nets near the rewired cells regular in the held route, so
  that it could keep its spacing to them and move them if it had to. With
  every net within 1 um of the cells of the routed nets (723 nets) the
  route stalled at 74 faults, and within 0.5 um of the spares and moved
  loads alone (120 nets) at 42. Nearly all were ``Lef58EolKeepOut`` on M3,
  M4 and M6 between A0 nets, which A0's sign-off ``routing`` and ``drc``
  pass, so the router cannot clear them, and both runs were stopped.

* Project. The flag flop went between
  ``u_output/u_requant/s2_high_high[22]`` and ``zp_in_q[1]``, 1.7 um
  away. The ECO's route did not converge: 217, 83, 70, 56, 43, 43, 38, 36,
  then 32 for six passes and 60 at the end, nearly all cut shorts and cut
  spacing against the V1 blockages around the tie net of spare group 0,
  whose wire the flop's SI and SE left
  (``runs/excerpts/ire_project_a1-scan-link-trial.txt``).

A trial that blocked the spare pins on V1 wherever a new VIA12's pad
would reach out of the pin had no effect. Its blockages were cut back by
the pin's own entry in the list of cut sites, so the route placed the same
21,171 blockages and the same vias. Of the three pads that reach out, we
looked at the one of ``spare_19_nor2x1_2/Y``: its via sits on the pin's
18 nm tall horizontal bar, which a 22 nm tall pad cannot fit inside.

On this top, ``make xor`` fails on M1 with 68 polygons (0.0132 um2; 66 on
commit 5e7ee4e): 65 lie in the partitions' A1 and 3 are the pads that reach
out of the spare pins above. The scan check of the top's A1 traces and
shifts all 42 chains and fails on the three A1 flops alone, and
``make flat-timing-a1`` gives the figures of commit 5e7ee4e (setup
-264.0 ps at SS from the slice's A1, skew 118.4 ps, the project's tree
327.8 ps, hold +7.6 ps at FF).

Not done
--------

* The slice's A1 still misses setup by 264.1 ps, which needs A0's slice
  changed (pending).
* ``[frozen]`` counts each new VIA12 as an M1 change. Every connection to
  a spare's M1 pin needs one, so the rows stay pending until A0 carries V1
  and M2 stubs on its spare pins.
* The scan links were not merged, and the blockage trial was not run again
  with its fault removed.
