Closure, second round, 2026-12-21
=================================

This round rebuilt the partitions from their RTL with the A1 provisions and
the fixes of the first round (run record 2026-12-21-closure-first-round),
ran the first A1 ECO on a routed database, and took the top through its
clock tree on placed partition views to find the causes of its open rows.
The build folder was empty at the start of the session, so every result
below comes from this round's runs. ``make signoff`` was started at commit
7b458af, stopped after three minutes for the scan budget below, and started
again at commit f16a5b8; both partitions' stage inputs are those of
f16a5b8 (the later commits change only the top's files, the A1 scripts and
records, except that ``cts_balance.tcl``, which ``cts_post.tcl`` names and
the stage hashes therefore count, changed for the top in commit 4291ad3).

Scan port budgets
-----------------

The closure round's top missed setup by 40.4 ps at ``scan_out[5]`` in
``func``. The partitions gave the outside of their scan ports 40% of the
period in ``func``, the same 40% that the top keeps outside its own scan
ports, so the shares summed to the whole period and left the top's route
between a partition's scan pin and the top's port nothing. The partitions
now give 55% outside in ``func`` (``scan_share`` in their SDC, and the
``[[timing.port]]`` entries of their sign-off configurations), which leaves
the top's route 15% of the period, 134 ps. In ``shift`` the partitions
already kept 50% outside against the top's 40%.

On the top taken through its clock tree on the partitions' placed views
(below), the partitions' ``scan_in`` pins still miss by up to 88 ps, but
that run's views carry a placed latency (141 ps for the slice) while the
top's tree was balanced against 220 ps, so the partitions' registers stand
about 80 ps early there; it is to be measured again on routed views.

Input stream half select
------------------------

The closure round's top missed setup by 19.8 ps at nine slot memory inputs,
on the path from ``u_stream_in/phase`` through the half select
(``tag_window ? phase[0] : phase[1]``) and its 128 multiplexers. The select
is now a register of its own, loaded with the same function of the next
phase and window tag (commit 4758adf), and a bench
assertion checks in every cycle with a beat held that it equals the
schedule's value. ``make bench`` passes 48 of 48 runs and ``make xcheck``
passes. A mutant that loads the window half from ``phase_next[1]`` fails all
48 runs (the fill assertion fires first).

Slice
-----

The slice was built from its RTL in 69 minutes on 8 threads beside the
project (``build/signoff/times.log``): 5 minutes of global placement, 7 of
clock tree, 21 of global routing and repair, 24 of detailed routing. Its
detailed route went 5,348, 535, 226, 4, 3, 3 and 0 violations in seven
passes (5,889 in the first pass of the closure round's run).

The whole sign-off run (``signoff run signoff/ire_slice.toml -j 2``, 61
minutes) passed 28 checks and failed only ``slack``, whose single failing
item was the pending row of the first round's hold miss::

   FAIL  slack        36 of 37 items passed, 1330 s
           fail pending/hold/*/FF: nothing fails under the pending row ire_slice:slack:hold/*/FF: remove the row

The memory clock buffer at the pins (commit 1467107) closed that hold miss.
The row left ``signoff/pending`` (commit 4291ad3), and a second whole run
of the same layout (``-j 4``, 29 minutes) gives::

   SIGNOFF PASS ire_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its check lines are in ``runs/excerpts/ire_slice-f16a5b8-signoff.txt``.

.. image:: pictures/ire_slice_layout_f16a5b8.png
   :width: 480
   :alt: the slice routed (layout built from commit f16a5b8): the memories
         along the west and in the centre columns with their M5 pin routes,
         the logic between and east of them, the power grid over the free
         north-east and south-east corners

.. list-table:: Slice sign-off figures, layout built from commit f16a5b8
   :header-rows: 1

   * - figure
     - value
   * - setup, func, SS
     - +15.9 ps
   * - hold, func, FF
     - +7.4 ps
   * - mean clock latency, SS
     - 225.7 ps
   * - clock skew
     - 92.6 ps
   * - port registers' clock spread
     - 40.2 ps
   * - clock slew
     - 49.2 ps
   * - IR drop
     - 0.41%
   * - utilization
     - 51.1%
   * - DRC (KLayout deck)
     - 0
   * - mutants killed
     - 96.7%

Project
-------

The project was built beside the slice on 6 threads. At its clock tree
(``4_cts_summary.rpt``, after the tree and the repair against the port
budgets) setup was +14.9 ps with two delay buffers at its root, where the
builder had put 19 in the first closure round; after global routing and its
repair (21 minutes) +10.2 ps, with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              317680        135679           42.71%             0 /  0 /  0
   M3              570507        215327           37.74%             0 /  0 /  0
   M4              722564        149395           20.68%             0 /  0 /  0
   M5              675500         92609           13.71%             0 /  0 /  0

Its detailed route read 13,265 violations in the first pass and was then
killed by the kernel for memory (``Command terminated by signal 9``, 25.7 GB
peak) while the slice's ECO ran beside it (14.5 GB) with two sign-off runs
and the top's clone. ``make signoff`` therefore stopped at 13:44 without the
top or the own checks. The detailed route was run again from the global
route's database (its first pass reads the same 13,265, as the router is
deterministic), with the top's clone and a sign-off run stopped to leave
it memory; ``scripts/flow.sh`` now keeps
the global route's database with a hash of its own, so that a detailed
route that stops resumes from it. The passes read 13,265, 1,793, 1,237,
69, 18, 17 and 17 violations, and the route had not ended when this round
stopped (it was started again at 13:50 UTC), so the project has
no new layout or sign-off run. Its first pass is more than twice the
slice's although global routing finds no overflow and uses under 43% of
any layer. The router's report after its fifth pass (17 faults) puts every
fault in one area of the output requantizer, x 82 to 104 um, y 54 to 80
um: nine spacing faults, two shorts and five end-of-line faults on M2 to M4,
seven of them on the nets of the gated parameter clocks
(``g_parameter[*].parameter_clk`` and their tree nets, which carry the
tree's double-spacing rule) against the supply rails or signal wires. Why
the first pass starts at 13,265 is not yet read: the report of that pass is
not written (the flow writes one every fifth pass).

Top through its clock tree on placed views
------------------------------------------

The partitions' databases after their clock trees gave views
(``ABSTRACT_STAGE=4_cts``) for a top run in a clone of the project, to
find the causes of the top's open rows before its real build. That run is
not a layout of record: its views carry placed latencies (141 ps for the
slice, 221 ps for the project), and the latency files were set to 220 and
300 ps so that the top's tree stood near the routed partitions' latency.

Global placement diverged, at 4 and at 8 threads::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.0705
   ...
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The routability mode inflated the cells of the fenced regions round after
round against a weighted congestion of 1.07 to 1.22 that lies in the
channel routes between the partitions, which no inflation relieves. The top
now places without it (``GPL_ROUTABILITY_DRIVEN = 0``, commit 4291ad3); the
channels are governed by the fences, the layer adjustments and the repair
after global routing, as before. Placement then took 8 minutes.

The clock tree of that run showed the cause of the closure round's two
clock rows. The tree builder had left two registers on level-4 nets among
the buffers those nets feed:

.. list-table::
   :header-rows: 1

   * - register
     - net
     - distance to its driver
     - clock slew, SS
   * - ``u_broadcast/bc_data[110]``
     - ``clknet_4_5_0_clk``
     - 86 um
     - 132.8 ps
   * - ``u_control/u_ahb_reset_sync/stage1``
     - ``clknet_4_4_0_clk``
     - 58 um
     - 98.4 ps

The second is the first stage of the hresetn synchronizer, a port register
whose early clock matches the port-skew row of the closure round. Each such
register was also a balance group of its own whose driver feeds a dozen leaf
buffers, so the delay cells put in front of it delayed those leaves too,
and the balance overshot its target: groups went from 354-499 ps to 486-563
ps. The balance step now first moves every register on an upper-level net
to the nearest leaf buffer fed by the same net within 30 um, or gives it a
buffer of its own (commit 4291ad3). On a placement rebuilt from the same
inputs at the same thread count:

.. list-table::
   :header-rows: 1

   * - top at its clock tree, SS, placement parasitics
     - before
     - after
   * - balance groups after four rounds
     - 486.3 to 563.1 ps
     - 486.2 to 513.0 ps
   * - port registers' spread about their mean
     - -17.1 to +16.7 ps
     - -12.0 to +11.5 ps
   * - worst clock-pin slew
     - 132.8 ps
     - 47.9 ps

The port registers here are those reached from a data port through
buffers only (512 of them), counted by an own analysis script, not by the
sign-off command. Setup at that stage missed by up to 88 ps at the
partitions' ``scan_in`` pins, for the latency mismatch given above, and
hold by 6.6 ps at three ``project_dw_data`` registers, which the flow's
repair after the tree addresses. The run stopped there: its global route
was stopped to leave memory for the project's detailed route.

First A1 ECO on a routed database
---------------------------------

``scripts/eco_a1.sh ire_slice`` ran on the slice's A0 database of this
round. It applied the A1 patches to a tree of their own (``build/a1/tree``,
with the A1 cases), synthesized the patched RTL (50 s), and ran
``flow/scripts/eco_a1.tcl``, which sources the A1 spare map on A0's final
database, wires the A1 gates onto the spares that the map chooses and moves
the loads that A1 re-drives::

   GATES
     window_compare     spare_6_nor2x1_34 NOR2x1_ASAP7_75t_R: A=window_columns[1] B=window_columns[2] -> eco_a1_columns_below_two
     window_compare     spare_6_invx1_23 INVx1_ASAP7_75t_R: A=eco_a1_columns_below_two -> eco_a1_columns_two_or_more
     conflict_any       spare_6_nor2x1_26 NOR2x1_ASAP7_75t_R: A=u_arbiter/bank_conflict[0] B=u_arbiter/bank_conflict[1] -> eco_a1_no_conflict_01
     conflict_any       spare_6_nor2x1_10 NOR2x1_ASAP7_75t_R: A=u_arbiter/bank_conflict[2] B=u_arbiter/bank_conflict[3] -> eco_a1_no_conflict_23
     conflict_any       spare_6_nand2x1_9 NAND2x1_ASAP7_75t_R: A=eco_a1_no_conflict_01 B=eco_a1_no_conflict_23 -> eco_a1_any_conflict
     fill_wait_or       spare_6_ao22x1_29 AO22x1_ASAP7_75t_R: ...
   MOVED LOADS
     2 loads of fill_wait to eco_a1_fill_wait
     1 loads of u_arbiter/bank_conflict[0] to eco_a1_write_first_0
     ...

Four runs found four faults of the script, each fixed before the next:

#. The gate for the A1 ``fill_wait`` tapped a buffered copy of the A0
   ``fill_wait`` whose buffer is itself one of the moved loads, a
   combinational loop. A tapped net whose loads move is now always tapped
   at its root.
#. ``detailed_route`` refuses ``-bottom_routing_layer`` in this OpenROAD
   (DRT-0509); the layers come from ``set_routing_layers``.
#. The router stopped with ``DRT-1231`` (no access point) on the scan
   enable pin of ``u_window/g_slot[1].g_row[2].word[19]``, a net that the
   ECO did not touch, 16 um from the nearest edited spare; it did so with
   and without the filler cells in place, and also on A0's database with
   no edit at all (a detailed route of A0 read in a fresh session, fillers
   taken out), so a fresh router session cannot reach that pin in A0's
   wiring. That net is now routed again too,
   in a second round, after which pin access passes. The fillers are taken
   out for routing and put back with their names, cells, places and
   orientations.
#. The second round ended at 13 faults after 47 iterations. Routing the
   nets named in them again left the same 13, and so did a detailed route
   of every signal and clock net on its guides (50,342 nets; 5,302, 510,
   234, 20, 15, 15 and then 13 faults in each of the 42 iterations left). The faults of
   the last round's report, one line each (type, nets, layer, lower-left
   corner in um)::

      Metal Spacing    u_fill/_0718_ eco_a1_write_first_3                   M2 (43.90, 64.71)
      Metal Spacing    VDD clknet_0_clk                                     M2 (49.96, 57.52)
      Metal Spacing    clk VDD                                              M1 (75.73, 58.06)
      Metal Spacing    clk VDD                                              M2 (75.73, 58.06)
      Short            u_arbiter/bank_conflict[0] net20175                  M2 (43.84, 65.21)
      Short            u_fill/_0789_ eco_a1_write_first_1                   M4 (43.69, 65.42)
      Short            u_expand/u_requant/_01913_ eco_a1_columns_below_two  M3 (42.62, 71.81)
      Short            u_arbiter/bank_conflict[2] u_expand/u_requant/_01896_ M3 (41.44, 71.80)
      Short            u_expand/u_requant/_01965_ eco_a1_columns_two_or_more M3 (41.22, 71.81)
      Short            u_expand/u_requant/_01890_ eco_a1_write_first_0      M3 (41.90, 71.81)
      Lef58EolKeepOut  u_fill/_0718_ eco_a1_write_first_3 (three markers)   M2 (43.90, 64.71)

   The faults sit at the same places after the whole-block route as after
   the second round: the router is deterministic on the same guides, and
   the guides there leave it no solution. The spare group that the map
   chose, ``spare_6``, is 40 cells packed into about 3.5 by 4.5 um, each
   abutting the next. In A0 every input of the group sits on one tie net,
   so neighbouring pins share their access; once ten of its cells carry
   different nets, their access points and the guides of the new nets
   crowd the neighbours' wires, and the four M3 shorts at y = 71.8 um lie
   in that cluster. The spacing faults between the clock root nets and VDD
   lie 25 to 35 um from any edit and were reported in the second round,
   before those nets were touched.

   For comparison, A0's database with no edit was routed in a fresh session
   (fillers out, the scan enable net of the access-point stop destroyed, no
   incremental global route, three iterations): 38, 10 and 9 faults, and
   one left, a spacing fault between that scan enable net and VSS on M3 at
   (53.27, 63.74). The clock-to-VDD faults are not among them, so they come
   with the ECO's session, whose one difference outside the edited nets is
   the incremental global route (``global_route -start_incremental`` and
   ``-end_incremental``); that is the next thing to take out.

So the slice's A1 database was not written in this round. The next step is
in A0's spare placement: spare cells set apart by a site or more, so that
each input can be reached on its own, and an A0 route that reads no fault
in a fresh router session. The A1 sign-off configurations
(``signoff/ire_slice_a1.toml``, ``signoff/ire_project_a1.toml``, generated
with the A1 design descriptions by ``scripts/a1_designs.py``) and the A1
steps of ``make signoff`` are in place but have not run. ``make a1-designs``
fails on a hand-edited copy of a generated file (seen once).

Not done or not checked
-----------------------

* The project has no routed layout and no sign-off run of this round; its
  detailed route was still running at the stop.
* The top was not built on routed views, so none of its fixes (scan
  budget, half select, placement without the routability mode, stray clock
  sinks, the fanout split of commit b3bf11a) is measured on a routed top,
  and flat timing, ``scan-check``, ``targets`` and ``ir-spread`` were not
  run on this round's layouts (``make signoff`` reached them only after the
  project's flow had failed, and they failed for want of layouts).
* No A1 database was written; the A1 sign-off configurations, ``make xor``
  on A1 and ``make handoff REV=A1`` have not run.
* The partitions' stage hashes at HEAD differ from those recorded with the
  slice's signed-off layout in the clock tree stage (``cts_balance.tcl``),
  so a clean ``make signoff`` rebuilds them from their clock tree.
* CI (``make test``) passed on clean clones with an empty HOME at commits
  d0c06fc and aed3494; the commits after aed3494 change only the README and
  runs/.
