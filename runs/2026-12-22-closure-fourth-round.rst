Closure, fourth round, 2026-12-22
=================================

This round started from the third round's build folder, which survived
whole: the slice's signed-off layout, the project's layout of commit
076de53 and the top's of commit 91018ed on the project's views of commit
08dfcdb. It fixed the project's last port-skew miss at its cause, ran the
top's first sign-off timing on routed partition views, and fixed what
that run found. The slice was not built again.

Project port skew
-----------------

The one register over the limit was the head of scan chain 8 under
parameter gate 14. The clock path of every clock gate was walked on the
project's tree of commit 076de53 (placement parasitics, SS). Of the 32
parameter gates of the output requantizer, 28 hang on leaves below one
delay buffer of the tree builder (``delaybuf_11_clk``), and four (9, 11, 14
and 15) on a leaf below one more, ``delaybuf_10_clk``::

   P[14]  CLKnet clknet_leaf_8_clk : clkbuf_leaf_8_clk <- delaybuf_10_clk
          <- delaybuf_11_clk <- delaybuf_13_clk <- delaybuf_12_clk
          <- clkbuf_1_0__f_clk <- clkbuf_0_clk
   P[12]  CLKnet clknet_leaf_7_clk : clkbuf_leaf_7_clk
          <- delaybuf_11_clk <- delaybuf_13_clk <- ...

Their 280 registers came at 407 to 417 ps, against 384 to 395 ps for the
other parameter gates and a median of 390.8 ps over all registers, so the
builder's own balancing had made them later, not level. After the tree the
project now bypasses a delay buffer while the mean arrival of the
registers below it, less half its own delay, is later than the median of
all registers (``CTS_DELAY_TRIM``, ``flow/scripts/cts_leaf_split.tcl``,
commit 0ee47e5). It bypasses one buffer and stops::

   Clock tree: delaybuf_10_clk bypassed, 280 registers below at a mean of
   411.3 ps against a median of 386.7 ps, its delay 25.9 ps

The same commit fixes the leaf split's strip count, which divided in
integers (a 56.97 um leaf against a 30 um span gave one strip, so the split
did nothing).

The project was built again from its clock tree (tree 11 min, global
routing and repair 15 min, detailed routing 32 min in seven passes, 11,619,
1,522, 1,136, 40, 3, 3 and 0 violations, peak 24.2 GB on 6 threads, and 4
min of finishing). Its whole sign-off run (``-j 4``, 21 minutes) passes 27
checks::

   FAIL  clocks  fail pending/port_skew/*: nothing fails under the pending
                 row ire_project:clocks:port_skew/*: remove the row
   FAIL  record  fail setup_slack_ns: 0.033439, recorded as 0.007578

The stale row was removed and the figures recorded again (``--record``,
28 checks pass, record not applicable), and a further whole run (``-j 3``,
``runs/excerpts/ire_project-0ee47e5-signoff.txt``) gives SIGNOFF PASS with
29 checks:

.. list-table::
   :header-rows: 1

   * - figure
     - project, commit 076de53
     - project, commit 0ee47e5
   * - setup, func, SS
     - +7.6 ps
     - +33.4 ps
   * - hold, func, FF
     - +6.6 ps
     - +2.2 ps
   * - port skew
     - 45.0 ps (over 44.6 ps)
     - 27.9 ps
   * - clock latency (mean) / skew
     - 329 ps / 84.1 ps
     - 326.9 ps / 66.7 ps
   * - clock slew, TT
     - 38.7 ps
     - 39.3 ps
   * - IR drop
     - 0.24%
     - 0.21%
   * - utilization
     - 52.9%
     - 52.9%

The project's views were written again (``make abstracts``, slow latency
300.9 ps against 299.7 ps), and the top was built on them.

Top sign-off timing on routed views
-----------------------------------

The top's layout of commit 91018ed had only the flow's final report. Its
``slack``, ``clocks`` and ``electrical`` checks (``signoff run --only``,
on the project views of commit 08dfcdb) gave::

   setup/func/SS   -0.032497 ns, out_ready to u_result/read_pointer
   output_setup    -0.04013 ns, u_broadcast/bc_data[250] to scan_out[40];
                   5 of 335 endpoints miss
   slew/func/TT    80.017 ps (at most 60), u_broadcast/stage_data[85]/CLK;
                   14 of 3715 pins over
   port_skew       0.018613 ns (at most 0.04464), passes
   electrical      passes (no data slew over 320 ps)

Three causes were found and fixed:

* Scan tails. The stitch cuts one walk over the top's flops into chains, so
  a chain ends wherever the walk leaves it, and every scan port is on the
  south edge near x = 150 um. Chain 40 ended at ``u_broadcast/bc_data[250]``
  at (352.5, 268.4) um, 467 um from ``scan_out[40]``, and its route took 438
  ps through 14 buffers. Each chain's flop nearest its ``scan_out`` port now
  moves to the chain's end after stitching (``flow/scripts/scan_tail.tcl``,
  commit eeafdcb); chain 40 ends 196 um from its port, chain 38 63 um
  (was 251 um).
* ``out_ready``. It enables the result buffer's 256 output registers and
  also reaches its occupancy count and read pointer, two and three gates
  down. Placed by their 256 multiplexer loads, those three registers stood
  at y = 119 to 126 um, and the path went up from the port to the count's
  gate (y = 122.6), down to the root of the enable tree (y = 41.6) and up
  again to the read pointer. They now join the output stream's fence
  (``TOP_FENCE_EXTRA``).
* Clock slew. Leaf 96 drove 30 registers spread over 26 x 32 um with 17.6 fF
  of wire, three times a compact leaf. The top now splits leaves whose
  registers spread over more than 30 um (``CTS_LEAF_SPAN``, as in the
  project), 19 strip buffers.

The top also repairs setup to a 40 ps margin (global routing's estimate
read +10.5 ps where extraction read -40.1 ps).

The top built so (commit eeafdcb, still on the project views of 08dfcdb)
routed clean in five passes (6,071, 764, 431, 5 and 0, 17 min). Its
``slack``, ``clocks`` and ``electrical`` checks gave:

.. list-table::
   :header-rows: 1

   * - figure
     - top, commit 91018ed
     - top, commit eeafdcb
   * - setup, func, SS
     - -40.1 ps, 5 outputs and 1 input path
     - -11.5 ps, 2 paths (``scan_in[9]`` to ``u_slice1``, ``scan_in[3]``
       to ``u_slice0``)
   * - hold, FF
     - +2.6 ps
     - -2.3 ps at 2 scan hops (``u_residual`` to ``u_broadcast``)
   * - clock slew, TT
     - 80.0 ps at 14 pins
     - 44.6 ps
   * - port skew (clk)
     - 18.6 ps
     - 19.1 ps
   * - clock skew
     - 60.8 ps
     - 55.2 ps
   * - data slew
     - passes
     - passes

The two setup misses are scan input routes from the south edge to the
slices' scan pins, halfway up their inner edges (235 um), which took 218
ps on M2 to M5 while M7 carried 0.4% of its capacity. Global routing of the
top is now resistance-aware (``ENABLE_RESISTANCE_AWARE``), and hold is
repaired to 35 ps (commit 747fa25). A trial global route gave +17.9 ps in
the repair's own table (+11.3 ps before) with M7 at 0.6%; it was stopped
in detailed routing, since the top had to be built again on the project's
new views anyway.

Top on the project's new views
------------------------------

Built from synthesis on the views of commit 0ee47e5 (commit 747fa25: the
fixes above with resistance-aware routing and a 35 ps hold margin), the
top routed clean (global and detailed routing 40 min; the pass counts
were not kept, since the next build's logs replaced them), and the flow's
final report read -30.4 ps. Its whole sign-off run (``-j 10``,
``runs/excerpts/ire_top-747fa25-signoff.txt``) passes 26 checks, among
them ``rtl``, ``ir``, ``drc``, ``lvs`` and ``levels``; besides its stale
pending rows and ``record``, only ``slack`` fails::

   fail output_setup/func/SS: -0.027206 ns, u_project/scan_out[11] to
        scan_out[35]; 3 of 335 endpoints miss
   fail setup/func/SS: -0.003589 ns, u_stream_in/half/QN to
        u_slot2/u_macro/wd_in[27]

* The project's chain ports stood among the west chain ports, 244 um from
  its scan pins on its south edge. They now stand at the south centre,
  below those pins (``flow/scripts/top_pins.tcl``, commit a1b57a8), and the
  streams' pin ranges leave them 15 um on each side of the centre.
* With the 35 ps hold margin, repair put a 177 ps delay cell (HB4xp67) on
  the net that the half select shares with the beat data on their way to
  ``u_slot2``. The margin is 25 ps (commit 1ce36d9), which covers the 2.3
  ps that the 20 ps margin had left at two scan hops.

The top was built again from its floorplan in a worktree of its own with
its own build folder, so that the sign-off run above could go on, and its
results were copied into the main build, where ``scripts/flow.sh`` finds
every stage up to date. Global
routing had no overflow (M7 at 0.5%) and its repair ended at +22.9 ps of
setup (``u_slice0/scan_in[3]``) and +25.0 ps of hold in its own table;
detailed routing went 7,513, 626, 429, 27, 3, 3 and 0 violations (21 min,
8 threads). The tree hook split 25 long leaves and moved 6 spare buffers,
and the balance ended with groups from 477.8 to 506.6 ps at placement.

Its whole sign-off run (``-j 9``, 46 minutes, with ``--record``,
``runs/excerpts/ire_top-1ce36d9-signoff.txt``) gives SIGNOFF OPEN with 28
checks passing; ``slack`` is open on one output, pending::

   fail output_setup/func/SS: -0.001385 ns (at least 0),
        u_slice0/scan_out[0] to scan_out[0]; 1 of 335 endpoints miss

The slice's chain 0 leaves its scan pin 484 ps after the slice's clock pin,
and the top's route from that pin (148.0, 234.9) to the south edge takes
five buffers. The three attempts on these routes (the partitions' 55%
share outside their scan ports, commit f16a5b8; resistance-aware routing;
the project's chain ports below its pins) are above and in the earlier
records. The slice's chain tails at its scan pins, as the top now does,
need the slice placed again; an upsizing ECO on the routed top was not
written.

.. list-table::
   :header-rows: 1

   * - figure
     - top, commit 747fa25
     - top, commit 1ce36d9
   * - setup, func, SS
     - -27.2 ps (3 outputs), -3.6 ps (1 memory input)
     - -1.4 ps (1 output)
   * - hold, FF
     - +5.6 ps
     - +11.5 ps
   * - clock latency (mean) / skew
     - not recorded
     - 432.8 ps / 47.1 ps
   * - port skew (clk)
     - passes
     - 25.9 ps
   * - clock slew, TT
     - passes
     - 35.2 ps
   * - IR drop, VDD / VSS
     - passes
     - 1.77% / 1.72%
   * - cell area
     - 3,639 um2
     - 3,474 um2

Own checks
----------

All on the layouts above (top 1ce36d9, slice 08dfcdb, project 0ee47e5).
Flat timing read the netlist and parasitics of a first sign-off run of the
same top layout, which was stopped after its extraction to take the pending
row above; the layout and the extraction are the same as those of the run
of record.

* ``make scan-check``: PASS at every level (slice 6 chains, 3,455 flops,
  longest 576; project 12, 6,842, 571; top 42, 24,315, 671).
* ``make flat-timing``: FAIL (``runs/excerpts/flat-1ce36d9.txt``). Func at
  SS: setup -44.2 ps (TNS -115.7 ps) on four scan-in paths into the
  slices' first flops, hold +38.5 ps; insertion 420.4 to 536.1 ps, skew
  115.7 ps; the slices' own trees 249.3 to 249.5 ps (pass), the project's
  327.7 ps. At FF: hold +7.3 ps, skew 87.8 ps. Shift mode times every
  register (24,315 SE pins held) and gives the same clock figures.
  
  .. list-table::
     :header-rows: 1

     * - flat figure, SS
       - top 747fa25
       - top 1ce36d9
     * - setup
       - -39.8 ps (TNS -164.9 ps)
       - -44.2 ps (TNS -115.7 ps)
     * - skew
       - 134.1 ps
       - 115.7 ps
     * - project's own tree
       - 327.8 ps
       - 327.7 ps
     * - slices' own trees
       - 249.4 to 249.6 ps
       - 249.3 to 249.5 ps

* ``make targets``: FAIL, 16 of 18 pass. The top's spares take 1.76% of
  its cell area (2 to 3%) and 371 of its 23,374 cells lie farther than 25
  um from a group (51.2 um at most, ``wire2199`` at (353.2, 8.2) in the
  east channel). The groups are placed after global placement for the
  cells then present, and the repair after global routing then grew the
  top to 3,474 um2 of cells, much of it in buffers along the channels.
  The slice (2.31%, 22.8 um) and the project (2.28%, 21.9 um) pass, and so
  do the Vt shares (whole engine 10.5% SLVT), the top's outline and pins,
  and the summed drop (2.18% VDD, 2.11% VSS).
* ``make ir-spread``: PASS, top plus partition 1.68% VDD and 1.51% VSS
  with each partition's current spread over its straps.

What this round did not do
--------------------------

* The top's synthesis hash depends on the checkout's path: the worktree
  above ran synthesis again (its netlist differs from the main build's
  only in the ``src`` attributes, which carry the path, and its database
  is byte for byte the same), so the stage hashes are not yet wholly
  relative to the checkout. After the worktree's results were copied in, a
  later ``scripts/flow.sh ire_top final`` in the main build, started by
  mistake, ran synthesis to the clock tree again before it was stopped;
  the worktree's results were then copied in again, every database of
  record compared byte for byte with them, and the synthesis hash file
  set to the main build's own value.

* No ``make signoff`` from a clean checkout ran, so the wall time of the
  whole build against 6 hours is not measured; the stage times are those
  above.
* The slice was not built again: the flat setup and skew rows rest on its
  first scan flops and its memory clock pins, and its chain tails on the
  remaining output miss.
* No post-route ECO stage was written for the top's last 1.4 ps.
* Revision A1: the slice's ECO keeps A0's V1 vias where it can (run record
  Slice A1 against A0's base layers), but its ``[frozen]`` check fails and
  its final report misses setup by 262.6 ps; no A1 sign-off, XOR, hand-off
  or release ran.

