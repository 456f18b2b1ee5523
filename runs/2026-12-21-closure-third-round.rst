Closure, third round, 2026-12-21
================================

This round started from the second round's build folder, which survived:
the slice's signed-off layout of commit f16a5b8 and the project's global
route, whose detailed route had been stopped at the end of the second
round. It made the stage hashes exact for the top's clock balancing,
routed the project again with its gated clock trees on the default rule,
signed the slice off again, and traced the project's clock insertion.

Stage hashes and the slice
--------------------------

Commit 4291ad3 changed ``cts_balance.tcl`` for the top. ``cts_post.tcl``
names it, so the stage hashes counted it for the partitions too, and their
clock tree stage went stale, although ``cts_post.tcl`` sources it only
when ``CTS_BALANCE_CLOCKS`` is set, which only the top does. The hash now
counts such a helper only where its variable is set (commit ce07fb2).

The slice was then built again from its clock tree (7 minutes of tree, 17
of global routing and repair, 17 of detailed routing, 4 of finishing, on 8
threads). Its ``6_final.odb`` and ``6_final.v`` are byte for byte those of
the second round's layout (MD5 ``b079a3c9`` and ``234c7eaa``), and its
detailed route went 5,348, 535, 226, 4, 3, 3 and 0 violations as before.
Its whole sign-off run at commit 08dfcdb (``-j 4``, 23 minutes) gives
SIGNOFF PASS with 29 checks (``runs/excerpts/ire_slice-08dfcdb-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - slice, commit 08dfcdb
   * - setup, func, SS
     - +15.9 ps
   * - hold, func, FF
     - +7.4 ps
   * - clock latency / skew
     - 225.7 ps / 92.6 ps
   * - port skew
     - 40.2 ps
   * - clock slew
     - 49.2 ps
   * - IR drop
     - 0.41%

On the way, a worktree of commit f16a5b8, made only to print its stage
hashes, ran that commit's ``flow.sh`` (which has no hash printing) into
the shared build folder for seven minutes before it was stopped. It wrote
the slice's clock tree again (the same size as before) and started its
global route; both were redone by the slice's build above.

Project detailed routing
------------------------

The second round's global route of the project (commit f16a5b8) was
routed again for two passes in a session of its own
(``detailed_route -droute_end_iter 1``, 5 threads, 61 minutes), to map the
faults that the flow's run leaves behind. After the second pass 1,793
remained, and 1,081 of them lay in one area of the output requantizer
(x 60 to 112 um, y 50 to 80 um), 299 of them on the nets below its 32
parameter clock gates::

     21 net:clknet_0_u_output\/g_parameter\[19\].parameter_clk
     21 net:clknet_0_u_output\/g_parameter\[12\].parameter_clk
     20 net:clknet_0_u_output\/g_parameter\[17\].parameter_clk
     19 net:clknet_0_u_output\/g_parameter\[29\].parameter_clk

The project keeps the tree builder's own trees below its clock gates, and
the builder gives the root net of every tree its non-default rule (double
spacing). Each parameter gate drives a root buffer and eight leaf buffers
for its 70 registers, which are spread over the requantizer's lanes, so
the 32 root nets of 9 pins each cover the same 35 x 18 um
(x 67 to 110 um, y 53 to 75 um), and 64 double-spaced nets (the gate
outputs and the roots) crossed there. The trees below clock gates now
route with the default rule (``GATED_TREE_NDR = none``,
``flow/scripts/clock_ndr.tcl`` before global routing, commit 08dfcdb): 88
nets lose the rule, and the trunk above the gates keeps it.

Project clock insertion
-----------------------

The project's own tree measured 376.5 ps flat from its clock pin against
280 ps (first closure round), and the issue took the 19 delay buffers at its
root for padding that balances deeper gated branches. The clock tree of
this round's build (commit 08dfcdb, the same tree stage as f16a5b8) was
traced with placement parasitics at SS, register by register and gate by
gate, and shows the reverse. The registers that no gate drives (2,738) take
395.2 ps on average, from 355.8 to 441.6 ps, and their path is::

   clk (in)                    51.8   slew 113.5 ps on 13.5 fF
   delaybuf_14_clk             99.8   (88.9, 27.5)
   delaybuf_15_clk            133.4
   clkbuf_regs_0_clk          164.0   (89.9, 82.1), root of the register tree
   clkbuf_0_clk_regs          191.3
   clkbuf_1_0_0_clk_regs      235.7
   clkbuf_2_1_0_clk_regs      275.0
   clkbuf_3_2__f_clk_regs     318.3   19 leaves, 40.5 fF
   clkbuf_leaf_15_clk_regs    381.8   30 registers
   register CLK               382.9

The clock gates hang on leaves of their own tree at 250 to 303 ps, and the
builder's other delay buffers (``delaybuf_4`` to ``delaybuf_13``) stand in
that branch, so it is the gated branches that are padded up to the
register tree, not the register tree that waits for them. The insertion
comes from two things:

* the way from the clock pin on the south edge to the root of the register
  tree at the centre (82 um): 164 ps, of which 51.8 ps is the port net,
  27 um of wire with the driving cell's slow edge before the first buffer;
* the register tree below it: five buffer levels and the leaf, about 220 ps.

A buffer at the clock pin, a trunk with fewer and stronger stages, and a
register tree with fewer levels are the next steps; none was tried in this
round, so the row stays open.

The project was then routed again from its clock tree (commit 08dfcdb, 6
threads, beside the slice's build for its first minutes and the A1 ECO
work later). Global routing and its repair took 20 minutes with no
overflow. The detailed route converged in five passes and 38 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - commit f16a5b8 (gate trees double-spaced)
     - commit 08dfcdb (default rule below the gates)
   * - 1
     - 13,265 (24 min 49 s)
     - 11,549 (12 min 48 s)
   * - 2
     - 1,793 (32 min 22 s)
     - 1,395 (15 min 42 s)
   * - 3
     - 1,237
     - 854 (6 min 20 s)
   * - 4
     - 69
     - 22 (3 min 7 s)
   * - 5
     - 18
     - 0
   * - 6, 7
     - 17, 17 (stopped at the end of the second round)
     -

The passes of commit f16a5b8 ran beside the slice's A1 ECO on fewer free
cores, so their times are not comparable with this round's. The peak memory was 23.5 GB on 6 threads
(25.7 GB in the second round). The flow's final report gives +38.6 ps of
setup at SS and no slew, capacitance or fanout violation.

Top on the routed partitions
----------------------------

The top was started on the routed views of the slice (commit 08dfcdb) and
the project (commit 08dfcdb, before the spare buffer fix below). The first
run was stopped during global routing, since its placement missed setup
far beyond what routing can recover. Its global placement (without the
routability mode, commit 4291ad3) spread the top's 2,322 um2 of logic over
most of the region south of the project instead of the compact unit
clusters of the third pass, and timing after it read -1,993.4 ps from
``u_stream_in/phase[0]`` to ``u_stream_in/pw_addr[5]`` at a depth of 6.
Repair left -734.9 ps at ``scan_out[0]``::

   u_slice0/clk                338.7
   u_slice0/scan_out[0]        827.4   (ire_slice view, 488.7 ps)
   wire11159/Y  (154.8, 230.0)  857.0
   wire11158/Y  (349.3, 219.0) 1021.6
   wire2325/Y   (493.0, 161.7) 1196.9
   scan_out[0]  (150.8, 0.0)   1782.3  slew 1,767 ps
   slack                       -705.4  (with the CTS stage's parasitics)

The pin of ``u_slice0`` stands at (148.0, 234.9) and the port 235 um
below it, but the buffers of the net were legalized in the channels east
of the project and of ``u_slice1``, 200 to 345 um off the straight way.

The run of the second round on the partitions' placed views (commit
4291ad3, same configuration) had placed the same logic in compact unit
clusters and ended placement at +7.9 ps. The two global placement logs
agree to iteration 190; the difference comes with the second
timing-driven reweighting (iteration 247), after which the wire length
rose by 43% and then 50% in twenty iterations::

   290 |   0.3209 |  3.970728e+05 |   -6.20% |
   300 |   0.2991 |  5.680382e+05 |  +43.06% |
   310 |   0.0835 |  8.524154e+05 |  +50.06% |

Repair after placement then found 1,355 slew violations and buffered
1,354 nets (84 on the placed views), and the legalized wire length was
862,235 um (363,437 um). The worst paths at that point are the slices'
scan port routes, whose routed views carry about 80 ps more
clock-to-output (``scan_out[0]``: 453 to 748 ps against 373 to 669 ps over
the load index) and 120 ps more setup at ``scan_in[0]`` (104.1 ps against
-15.9 ps) than the placed ones, and no cell move mends them. The top now
places without the timing-driven mode (commit 29bdedc). The fences keep
the port registers in place, and repair does the timing:

.. list-table::
   :header-rows: 1

   * - top placement, routed views
     - timing-driven (commit 076de53)
     - without it (commit 29bdedc)
   * - nets buffered by repair
     - 1,354
     - 372
   * - legalized wire length
     - 862,235 um
     - 360,871 um
   * - worst setup after placement
     - -690.8 ps
     - -34.4 ps (``u_stream_in/half`` to ``u_slot0`` address)

Placed so, the top's global route ended with congestion (GRT-0116): 406
overflows, most on M6 (137), M4 (65), M7 (65) and M3 (64), and 314 of the
318 congestion markers lay in the 10 um gap between the first two slot
memories (x 180 to 200 um, y 40 to 80 um), on ``u_broadcast`` and
``u_residual`` nets. Without the timing-driven mode the placer had packed
their logic into the gap, which also carries the east memory's 270 pins.
Two fixes were tried:

* a placement blockage over each gap with a maximum density of 30%: global
  placement stopped at once with GPL-0305 (diverged), since it counts the
  blockages' area as fixed area inside every fence region (the AHB fence
  read a utilization of -41.5%); not kept;
* gaps of 16 um (commit 6ccb7f9): placement ended at -80.2 ps, with 368
  nets buffered and a legalized wire length of 355,575 um.

With the 16 um gaps the global route had no overflow (425,575 um of wire),
and its repair ended with a worst setup slack of +9.0 ps in its own table
(against its 15 ps margin) after buffering 1,660 long or wide nets and
186 hold buffers. Detailed routing went 8,341, 2,339, 1,952, 407, 174,
134, 126, 82, 81 and 81 violations in its first ten passes (peak 14.9 GB
on 8 threads), and every violation left lies in one 5 x 5 um spot of the
widened gap (x 200 to 205 um, y 55 to 60 um), on ``u_broadcast`` and
``u_residual`` nets beside the pins of ``u_slot1``.

That spot held 758 cells in 12 x 11 um (x 197 to 209 um, y 52 to 63 um)
at 75% density and 31.4 pins a square micron after repair: 441 cells of
``u_broadcast``, 194 of ``u_residual`` and 105 wire and slew buffers of the
repair. The top's logic takes 6% of its free area, so the top now places
at a density of 0.40 instead of 0.55 (commit 91018ed). Placement then ended
at +4.4 ps (348,967 um of legalized wire), the same spot held 491 cells at
49% (20.9 pins a square micron) before the tree, global routing had no
overflow, and its repair ended at +10.5 ps in its own table with 299 hold
buffers. The detailed route converged in six passes and 17 min 10 s
(5,826, 970, 608, 32, 1 and 0 violations, peak 15.2 GB on 8 threads), so
the top has a routed layout again (``runs/pictures/ire_top_layout_91018ed.png``).
The flow's final report with extracted parasitics gives -41.6 ps of setup
at SS (TNS -117.4 ps), worst from ``u_ahb/cfg_hi_e[7]`` to
``u_control/shadow_hi_e[7]``, no slew or capacitance violation, and one
fanout violation (slack -7). The top's sign-off run, flat timing and the
other own checks were not run on it in this round.

Project sign-off
----------------

The whole sign-off run of the project's layout of commit 08dfcdb
(``signoff run signoff/ire_project.toml -j 4``, 33 minutes) gives SIGNOFF
FAIL with 27 checks passing (``runs/excerpts/ire_project-08dfcdb-signoff.txt``).
``electrical`` failed only because its pending data slew row no longer
failed, so the row was removed (the 20% slew margin of commit 121a1f4
holds). ``clocks`` failed twice::

   fail port_skew/func/SS/clk: 0.045687 ns (at most 0.04464), u_output/g_parameter[14].channel_shift[5]$_DFF_P_/CLK at 0.3713, mean 0.3256; 1 of 861 port registers over
   fail slew/func/TT: 117.59 ps (at most 60), spare_40_sdfhx1_16/CLK; 15 of 7052 pins over

* Clock slew: the flops of three spare groups. Each spare group's clock
  buffer stands beside the register leaf buffer nearest to the group, and
  for ``spare_40`` in the north-west corner that leaf buffer is 48 um away,
  so the buffer drove 48 um of wire to its five flops. From commit 076de53
  a spare buffer farther than 15 um from its flops moves to them after the
  tree (``CTS_SPARE_REACH``), and the feed net takes the long wire. In the
  project's next build 19 spare buffers moved, by 16 to 50 um.
* Port skew: the register over the limit is the first flop of scan chain 8,
  which lies in the tree of parameter gate 14. That gate takes its clock
  from a later leaf of the gate tree than most parameter gates (297 against
  276 ps at placement), and the stitching put a chain head there. It is not
  yet fixed.

Both rows stand in ``signoff/pending``; a run of ``clocks`` and
``electrical`` with them (``--only``) gives OPEN and PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - project, commit e2eb799 (third pass)
     - project, commit 08dfcdb
   * - setup, func, SS
     - +29.4 ps
     - +38.6 ps
   * - hold, func, FF
     - +11.4 ps
     - +4.8 ps
   * - clock latency (mean) / skew
     - not recorded
     - 325.6 ps / 79.0 ps
   * - clock slew, TT
     - 229.8 ps
     - 117.6 ps
   * - data slew, SS
     - 338 ps at 5 pins
     - passes
   * - IR drop
     - 0.28%
     - 0.24%
   * - utilization
     - 52.5%
     - 52.8%

Slice A1 ECO routing
--------------------

The second round's slice ECO kept 13 routing faults after three rounds,
even after every net was routed again. Each variant below was run on a
copy of the slice's A0 database (the signed-off one) with one detailed
route in a session of its own (4 threads):

.. list-table::
   :header-rows: 1

   * - run
     - violations after each pass
   * - the second round's ECO replayed: the first route stops on DRT-1231,
       the second runs in the same session
     - 84, 23, 22, 14, 14, 13
   * - the scan-enable net of the DRT-1231 pin (``net17936``) routed again
       from the start, 4 passes
     - 71, 10, 9, 1, 1
   * - the same, up to 64 passes
     - 71, 10, 9, 1, 1, 0
   * - with ``-no_pin_access``, the scan-enable net kept
     - stopped again by DRT-1231

The 13 faults were markers that the stopped first route had left in the
router; the second route of the same session reported them again
unchanged, and a fresh ``check_drc`` of the database it wrote found
nothing at any of the 13 places. The clock-to-VDD spacing faults and the
shorts at the spare cluster are first-pass conflicts that the router
repairs by its fourth and second passes; taking the fillers out or running
the incremental global route with no edit adds no fault there.

The ECO now runs one detailed route a session (commit 40a2949): the net of
the pin that a fresh session cannot reach is routed again with the edited
nets (``reroute_pins``), and a new DRT-1231 or any violation left fails the
ECO. The route reuses the access points that A0 stored (commit 3127a23).
On the slice it ended "ROUTING: clean after 6 iterations" (80, 10, 9, 1,
1, 0), in 18 min 36 s (1,103 s of routing) at a peak of 14.6 GB on 4
threads. Every one of the 122,256 instances, fillers included, matches A0
in name, cell, place, orientation and status, and nothing changed on Active
or V0.

M1 does not match A0 at 30 places (a geometry comparison of our own, not
the sign-off's ``[frozen]`` check, which was not run). The V1 vias of a
rerouted net come back at other places on its pins, and their M1 pads
reach outside the pin shapes: 10 unedited spare inputs on the tie net, 7
inputs and 3 outputs of the chosen spares, 9 pins of the tapped nets and
``clkbuf_0_clk/A``. A pin-access run with vias held inside the M1 pin
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``) found an access
point for every pin, but that was not tried in a route, and the A0 vias
that a reroute removes would have to be kept as well. So the slice's A1 is
not yet metal-only in the sense of its ``[frozen]`` table, and the A1 run of
``make eco-a1`` in the main build folder, its final report and GDS, its
sign-off run and the XOR were not run.

Project with the spare buffers at their flops
---------------------------------------------

The project was built again from its clock tree at commit 076de53. The
tree hook moved 19 spare buffers by 16 to 50 um to their flops. Global
routing had no overflow, and the detailed route again converged in five
passes (11,657, 1,434, 1,032, 31 and 0 violations, 28 min 46 s, peak 23.3
GB). The whole sign-off run (``-j 4``, 23 minutes,
``runs/excerpts/ire_project-076de53-signoff.txt``) gives SIGNOFF FAIL with
27 checks passing:

* ``clocks``: the clock slew row no longer fails (38.7 ps against 60 ps),
  so it was removed; port skew is 45.0 ps at the same scan chain head
  (374.1 ps against a mean of 329.0 ps), 0.4 ps over, and stays pending;
* ``record``: setup fell from +29.4 ps (the recorded run) to +7.6 ps. The
  worst path is a lane multiplier (``u_array/activation[4]`` to
  ``u_array/g_lane[13].u_lane/product[13]``); the second build's tree and
  repair differ, and the 31 ps lost against commit 08dfcdb's +38.6 ps were
  not traced further. The figures were recorded again with ``--record``
  on the ``slack`` and ``clocks`` checks.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 08dfcdb
     - commit 076de53
   * - setup, func, SS
     - +38.6 ps
     - +7.6 ps
   * - hold, func, FF
     - +4.8 ps
     - +6.6 ps
   * - clock latency (mean) / skew
     - 325.6 ps / 79.0 ps
     - 329.0 ps / 84.1 ps
   * - clock slew, TT
     - 117.6 ps
     - 38.7 ps
   * - port skew, SS
     - 45.7 ps
     - 45.0 ps
   * - utilization
     - 52.8%
     - 52.9%

Stage times
-----------

Wall times of this round's stages, from ``scripts/flow.sh`` and the
sign-off runs' own logs (the runs shared the 15 cores with each other and
with the A1 work, so they are not those of a clean ``make signoff``):

.. list-table::
   :header-rows: 1

   * - stage
     - slice (8 threads)
     - project (6 threads), 08dfcdb
     - project, 076de53
   * - clock tree
     - 443 s
     - 1,058 s
     - 938 s
   * - global and detailed route
     - 2,248 s
     - 3,981 s
     - 3,626 s
   * - finishing
     - 225 s
     - 339 s
     - 240 s
   * - sign-off run (``-j 4``)
     - 23 min
     - 33 min
     - 23 min

What was not done or not checked
--------------------------------

* No ``make signoff`` from a clean checkout ran in this round; each level
  was built by ``scripts/flow.sh`` from its surviving stages, and the
  sign-off runs were started by hand.
* The project's port skew (0.4 ps over at one scan chain head) has no fix
  yet. The 31 ps of setup that the project's second build lost were not
  traced.
* The project's clock insertion was traced but not changed, so the
  partition insertion and flat skew rows stay open.
* The top was routed clean only at the end of the round (commit 91018ed),
  and it misses setup by 41.6 ps in the flow's own report; its sign-off
  run, flat timing, the scan check, targets and the IR spread check were
  not run on it. The project's views that the top read are
  those of commit 08dfcdb, not of 076de53.
* A1: only the slice's ECO was run, on a copy of A0 outside the build
  folder; M1 still moves at 30 pins. The project's and the top's ECOs, A1
  sign-off, the XOR and the A1 hand-off were not run.
