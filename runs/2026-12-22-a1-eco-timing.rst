A1 ECO timing and the project's ECO, 2026-12-22
================================================

Revision A1 is a metal-only ECO on A0's routed databases (slice of commit
08dfcdb, project of commit 0ee47e5). The slice's A1 database of commit
582568b routes clean but misses setup by 262.6 ps in the flow's final
report. We looked for the cause on that database and on A0's, ran the
slice's A1 sign-off whole, and ran the project's A1 ECO for the first time.
Every run used copies of A0 in a build folder of our own, on 4 threads
unless stated.

Slice setup
-----------

A0 reads ``fill_wait`` from the slot wait alone, which comes from registers
and arrives at 466 ps. A1 ORs the read priority into it
(``read_first = |bank_conflict & window_columns < 2``, Fatwood-IRE
specification, section Revision A1), so the read request of the depthwise
control now lies in front of the fill grant and the whole of the fill
control behind it. Both cones are deep: the read request leaves an AND4 at
628 ps, and the fill grant needs 407 ps more to reach ``fill_address``.

We timed A0's and A1's ``6_final.odb`` with the final report's OpenRCX
extraction at SS (``scripts/a1_cone.sh``, ``flow/scripts/a1_cone.tcl``).
A0 has 89.6 ps of slack at the input of ``u_arbiter/_073_``, the buffer
between ``fill_wait`` and the fill grant (77.6 ps on the falling edge), so
``fill_wait`` must arrive by 555.4 ps. The bank conflicts arrive at 676 to
686 ps and the read request at 629.6 ps. A1's worst path, at the same pin::

   read_request          628.44 ^  u_dw_control/_349_/Y (AND4x1)
   bank_conflict[0]      694.52 ^  u_arbiter/u_conflict/_11_/Y
   eco_a1_no_conflict_01 723.48 v  spare_6_nor2x1_26/Y
   eco_a1_any_conflict   749.14 ^  spare_6_nand2x1_9/Y
   eco_a1_fill_wait      808.90 ^  spare_6_ao22x1_29/Y
   fill_grant            890.91 v  u_arbiter/_158_/Y
   fill_address[5] D    1298.16 ^  required 1035.53, slack -262.63

.. list-table:: The fill wait at ``u_arbiter/_073_/A``, rising, SS
   :header-rows: 1

   * - item
     - A0
     - A1
   * - arrival
     - 465.75 ps
     - 809.96 ps
   * - required
     - 555.39 ps
     - 547.33 ps
   * - slack
     - +89.64 ps
     - -262.63 ps
   * - worst slack of the slice
     - +15.91 ps
     - -262.63 ps (TNS -45,350.7 ps)
   * - endpoints that miss
     - 0
     - 252, every one through ``eco_a1_fill_wait``

The 344.2 ps that the arrival moves split as follows:

* 219.9 ps lie in A0 already: ``bank_conflict[0]`` arrives that much later
  than A0's ``fill_wait``.
* 8.9 ps come from the spare pins and wires that now load the bank
  conflicts.
* 112.8 ps are the three spare gates (NOR2 27.7, NAND2 25.5, AO22 59.6 ps,
  the AO22x1 driving 3.6 fF to ``_073_``, 11.8 um away, and the moved fill
  load).
* 2.6 ps are the new wires between them.

The weaker edge at ``_073_`` moves its required time by 8.1 ps. The read
grant side passes (+23.9 ps through the four AO22 on ``write_first``), and
the ``window_columns < 2`` side of the AO22 misses by 46.7 ps.

No mapping onto A0's spares can meet this. With gates and wires of no delay
and no load, ``fill_wait`` would follow the latest bank conflict, 130.3 ps
late. Tapping the read request itself, with the conflict module's inner
terms and ``window_columns < 2`` gated ahead of it, still arrives 74.2 ps
late (61.2 ps on the falling edge), before the one AO22 it would need.
The other options do not reach the path:

* A spare flop can register ``window_columns < 2`` a cycle early, which
  would save the NOR2 on the 46.7 ps side, but the bank conflicts belong to
  the cycle in which they are decided, so registering them changes the A1
  function.
* Spare group 6 lies 6 to 8 um from the conflict module, and its wires add
  2.6 ps. A nearer group can gain only part of that and of the 8.9 ps load.
* Every load of ``fill_wait`` must see the read priority (the command
  take, the halo read and the padding word wait on it, as in A0), so there
  is no other kept net to tap behind it.

This is a provision miss of A0: its fill grant cone has 89.6 ps of room,
and the A1 rule puts the 220 ps of the read request and bank conflict in
front of it. We changed nothing on the slice for it. Closing it needs A0
itself to change, for example a fill control that takes a late grant, or a
read request issued from registers, and that is for the lead to decide.

Slice A1 sign-off
-----------------

The first whole run (``signoff run signoff/ire_slice_a1.toml -j 4``) failed
on ten checks. Two causes lay in the A1 files, and we fixed both:

* ``design`` failed on ``bench/runs``: the A1 description had A0's twelve
  runs and the eight A1 runs in one bench, and sign-off takes twelve at
  most. The A1 runs are now an ``[[extra_bench]]`` of the same testbench in
  each A1 configuration (``scripts/a1_designs.py``).
* ``bench``, ``gatesim``, ``coverage``, ``mutants``, ``power`` and ``ir``
  failed because every run stopped on ``tests/cases/NAME/saturation.hex``:
  sign-off runs the bench from the project's root, where the cases are
  A0's, while ``make bench-a1`` runs it inside the A1 tree. The A1 testbench
  now takes the cases' folder from ``+cases`` (``eco/a1/tb.patch``), and
  every A1 run names ``build/a1/tree/tests/cases/``. ``make bench-a1`` still
  passes its 89 runs, and ``make bench-a1-a0`` still fails the 37 A1 runs
  and passes the other 52.

The second whole run on the same database gives::

   FAIL  frozen       7 of 8 items passed
         fail layer/M1: 13 changes: eco_a1_any_conflict (VIA12 new at 42.147 72.513), ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.26263 ns (at least 0), u_dw_control/out_column[1]$_SDFFE_PP0P_/QN
              to u_fill/fill_address[5]$_DFFE_PP_/D; 252 of 7582 endpoints miss, by 45.35 ns in all
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for ire_slice_a1: run once with --record, and commit it
   SIGNOFF FAIL ire_slice_a1 (not signed off): 27 passed; failed: frozen, slack, record

Hold is +7.3 ps, the workload gives 10,009 cycles a tile, and mutants pass
at 96.7% with one survivor, ``u_dw_control.column_arriving`` stuck at 0, as
in A0's run. We did not record the run's figures, because a row for a
database that fails setup would only set the bar for the next one. The
whole output is in ``runs/excerpts/ire_slice_a1-582568b-signoff.txt``. The
slice's database of commit 61492d6 (section Project ECO) gives the same
three failures in its own whole run: setup -264.1 ps with the same 252
endpoints (-45.76 ns in all), ``layer/M1`` on 13 nets and no record row,
with 27 checks passed and hold at +7.3 ps
(``runs/excerpts/ire_slice_a1-61492d6-signoff.txt``).

``layer/M1`` counts the same 15 new and 5 gone VIA12 as the run record
Slice A1 against A0's base layers. Ten are on spare outputs, which have no
via in A0. A0 could carry them: a VIA12 and a short M2 stub on each spare
output, made after A0's detailed route, would let A1 join the outputs on
M2 or above. That is 1,000 outputs in the slice (125 units of eight cells)
and 1,680 in the project, each a VIA12 with a stub of about two M2 pitches
over its cell. The stubs take M2 tracks beside cells that the route now
uses, add about 0.1 fF to each spare output, and make every spare output a
net with a wire and no load, which A0's routing and structure checks must
accept. It means a new A0 database at each level and every A0 sign-off
again. It would remove those ten changes and leave five new and five gone
vias on the open pins and the XOR2 input, which need the route itself.

Project ECO
-----------

The project's A1 gates (the saturation event, the sticky flag on a spare
SDFH and the ``st_spare`` driver, ten spares of group 0) map within 12.6 um
of their taps, and the spare map passes. The ECO itself could not run on
this machine as it stood. Its router was stopped at 24.1 GB a fifth of the
way into the first pass, with 330,368 V1 blockages on 86,769 pins, and its
pace pointed to more than 26 GB.

The router makes a worker on every gcell of the grid in each pass, whether
it routes there or not, so the whole die was routed again to change 19
nets. We cut the route to a window (commit 61492d6): the die and the gcell
grid shrink to the cells of the nets routed again, 10 um around, for the
route, and are put back after it. The trials on the way, all stopped or
killed in the first pass:

.. list-table:: Project ECO, router memory in the first pass
   :header-rows: 1

   * - trial
     - peak
   * - whole die, as at commit 1af5c54
     - 24.1 GB, stopped at a fifth of the pass
   * - whole die, other nets without guides
     - 23.4 GB, stopped
   * - gcell grid cut to 97 by 50 um
     - 21.6 GB, killed when the machine ran out of memory
   * - the same, blockages near the nets only (169,466)
     - 16.2 GB within seconds, stopped
   * - the same, no blockages at all
     - 16.0 GB, stopped
   * - the same on one thread, with jemalloc, or on a 26 by 26 um grid
     - 9.2 to 18.7 GB within seconds, stopped
   * - die and gcell grid cut to 97 by 50 um
     - 10.8 GB for the whole pass

The router stretches the last gcell of each axis to the die's edge, so a
grid cut alone gave one worker most of the die. Other nets lose their
guides for the route, since a guide cut away from its net's pins stops the
router (DRT-0218). In the window the router reported spacing faults
between the supply rails and clock wires that it was not to route, from
the first pass on (VDD to ``delaynet_14_clk`` and VSS to
``clknet_1_0_0_clk_regs`` on the project, VDD to ``clknet_0_clk`` on the
slice). With every clock pin in the window blocked, the slice's route also
changed the wire of ``clknet_0_clk``. The clock pins away from the edit are
now left open, and the ECO lets such a fault pass only when the clock wire
is exactly as it was before the route. Two more changes came from the project:
``st_spare`` keeps its A0 wire from the port down to the tie cell, less the
via onto the tie, and the ECO's connectivity check counts ports, which it
did not, so the new driver's join to the port is checked.

.. list-table:: A1 ECO runs of commit 61492d6
   :header-rows: 1

   * - level
     - window, blockages
     - violations by pass
     - route, peak
     - M1 vias new, gone
   * - ``ire_slice``
     - 39.3 by 40.5 um, 100,957
     - 176, 89, 89, 2 (eleven passes more)
     - 433 s, 8.9 GB
     - 17, 7
   * - ``ire_project``
     - 96.9 by 50.2 um, 160,593
     - 164, 42, 77, 61, 49, 33, 9, 3 ... 1
     - 545 s, 13.2 GB
     - 45, 37

Peaks are the ECO process's, sampled every 10 s (the router's own: 8.7 and
13.0 GB). Both end with every pin of their 19 nets joined by its wires,
and with only the faults named above (2 on the slice, 1 on the project) on
clock wires that the route left as A0 has them. The slice's database differs from
that of commit 582568b: two vias of the scan enable net that it routes
again moved, and two XOR2 inputs of the tie net, so it has 17 new and 7
gone VIA12 against 15 and 5. The project's is worse. Of its 45 new vias, 12
are on its own nets (ten spare outputs, the open AO22 input and a spare
flop's scan enable on the tie net), but 33 new and 32 gone are on nets of
``u_array/g_lane[0]`` that the ECO does not touch. They lie in the window
more than 10 um from any pin of the nets routed again, where no pin was
blocked, around the spacing faults between VSS and
``clknet_1_0_0_clk_regs`` at (50.24, 42.13), which the router cleared by
moving them and two clock vias. A trial with every pin in the window
blocked (269,607 blockages on 18,465 cells, 14.9 GB) followed the same
passes down to 3 faults and then ended on 10 cut shorts of those
``u_array`` nets against the blockages, so it is not committed. The
clock-to-supply faults drive both results.

Project A1 sign-off
-------------------

The project's first whole A1 run, on the database of commit 61492d6,
gives::

   FAIL  frozen       7 of 8 items passed
         fail layer/M1: 35 changes: clknet_leaf_72_clk_regs (VIA12 new at 49.905 40.185),
              clknet_leaf_80_clk_regs (VIA12 new at 46.233 40.959), eco_a1_flag_cleared_n ...
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.006137 ns (at least 0), zp_out_q[0]$_DFF_P_/QN to spare_0_sdfhx1_32/D;
              1 of 14299 endpoints miss, by 0.006137 ns in all
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL ire_project_a1 (not signed off): 27 passed; failed: frozen, slack, record

Equivalence, ``rtl``, bench, gates, coverage, mutants, crossings, routing,
DRC, LVS and IR drop pass. Hold is +2.2 ps, and mutants pass at 96.7% with
three survivors in the output requantizer and the project control (in the
excerpt), which we did not answer with tests. The setup miss is the flag
itself. The clamp condition ``above_high`` leaves its buffer at 1,012.7 ps
and passes six spare gates (NOR2, NOR2, NAND2, NAND2, NAND2, NOR2, 142.4
ps) to the flag's D pin, whose clock, on the spare leaf ``clkbuf_spare_8``,
comes 88 ps before the start point's. Reordering the recipe puts the clamp
two gates from D: an AOI22 of both clamp conditions with the
early term (``s4_valid & s4_tag[0] & in_flight != 0 & rst_n_q &
!block_start_q``, from two AO22, a NAND2 and a NOR2) and a NAND2 with the
held flag (an INV and an AO22 for ``rst_n_q & !block_start_q``, and a NAND2
with ``st_spare``). That is eleven spares of group 0 against ten now, and
should gain about 90 ps. It is not run. The whole output is in
``runs/excerpts/ire_project_a1-61492d6-signoff.txt``.

What is open
------------

* Slice setup, -264.1 ps over 252 endpoints, is a provision miss of A0
  (section Slice setup) and needs A0 changed. We did not try one.
* ``[frozen]`` ``layer/M1`` fails at both levels. The slice's 17 new and 7
  gone VIA12 include the ten spare outputs, which only pre-provisioned stubs
  in A0 can avoid. The project's 45 and 37 include 33 and 32 on untouched
  nets of ``u_array`` in the route window, moved to clear the clock-to-supply
  faults, and blocking them left the route with 10 faults.
* The project's flag path misses by 6.1 ps (proposal above, not run).
* Neither A1 run recorded its figures (``record``), since both fail.
* The ECO lets the route end on supply-to-clock spacing faults when the
  clock wire is unchanged (two on the slice, one on the project). The
  sign-off's ``routing`` and ``drc`` checks passed on both layouts, and the
  router's own check on A0's project database (``check_drc`` in two boxes
  around them) wrote an empty report, which we did not confirm on a known
  fault. We did not find why the route sees them.
  Two clock vias of the project (``clknet_leaf_72_clk_regs``,
  ``clknet_leaf_80_clk_regs``) moved in the route.
* The top's ECO, the A1 SDC of the top, XOR, hand-off and release of A1
  are not done, and the ``ID`` edit still needs the customer's agreement.
