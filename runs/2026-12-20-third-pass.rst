Third pass: every level routed and signed off
=============================================

The third pass finishes the project's route of the second pass, writes the
partitions' views from their routed layouts and routes the top on them. It
then runs ``signoff run`` whole on the project and the top. The slice is
the layout of commit c406ab1, which signed off with ``SIGNOFF PASS`` in the
second pass.

Project, layout of commit e2eb799
---------------------------------

The detailed route of the second pass ran to the end: 14,944, 2,289,
1,724, 111, 42, 7, 4, 4 and 0 violations after its nine passes, in 3 h 57
under load (24 GB at its peak). The flow's final report gives no setup or
hold violation at either corner, and five pins over the slew limit. The
whole sign-off run ended:

::

   FAIL  structure    4 of 6 items passed, 72 s
   FAIL  electrical   11 of 13 items passed, 783 s
         fail slew/func/SS: 5 pins over; worst u_staging_control/g_slice[3].pending_word[29]$_DFF_P_/SI 0.338 ns (at most 0.32)
   FAIL  clocks       8 of 10 items passed, 1402 s
         fail slew/func/TT: 229.79 ps (at most 60), spare_18_sdfhx1_8/CLK; 23 of 7052 pins over
   PASS  drc          3 of 3 items passed, 2700 s
   SIGNOFF FAIL ire_project (not signed off): 24 passed; failed: structure, clocks, electrical

Setup is +29.4 ps at SS, hold +11.4 ps at FF, IR drop 0.28%, utilization
52.5% and wire length 328,913 um (``runs/signoff.csv``). DRC, LVS,
equivalence, the gate-level runs and the mutants pass. Each failure has
its own cause:

- ``structure``: three bits of ``cfg_ce`` are unread, since the project
  counts Ce/4 - 1 in five bits, and the spare status output ``st_spare``
  is tied low until revision A1. Both are now listed under ``[[allow]]``
  with their reasons (commit 121a1f4), and a run of ``structure`` alone
  passes.
- ``electrical``: five pins of scan hops between staging registers read
  up to 338 ps of slew against 320 ps. Each is the ``QN`` of an
  ``SDFHx1`` driving a hold buffer beside it and a scan input about 40 um
  away. The global route's estimate had passed them, and the flow's own
  report after extraction gives the same five pins. From commit 121a1f4 the
  repair after global routing keeps a 20% slew margin
  (``REPAIR_SLEW_MARGIN``).
- ``clocks``: 15 spare flops read up to 230 ps of clock slew, as in the
  slice before commit c406ab1: the worst leaf is a ``BUFx12`` with 18
  sinks, 15 of them spare flops of several groups, over 50 um. The other
  8 pins are weight registers at up to 66 ps, on a leaf whose 17 sinks lie
  in two groups 154 um apart, with the leaf buffer between them. The tree
  builder had been asked for clusters of 60 um at most. From commit
  2697172 the project's tree stage splits any leaf wider than 60 um into
  strips, each with a leaf buffer of its own.

Both slew rows are in ``signoff/pending`` with their figures. A second
whole run with the allowances and the pending rows, on the same layout,
ended:

::

   SIGNOFF OPEN ire_project (not signed off): 26 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``scripts/scan_check.py`` passed the project's 12 chains (6,842 flops,
longest 571) and ``scripts/targets.py`` passed its utilization (52.49%),
SLVT share (14.04%), spare area (2.307%) and spare reach (19.78 um).

Project, rebuild on commit 2697172
----------------------------------

The project was rebuilt from its tree stage with the spare clock buffers
of commit c406ab1, the strip buffers and the slew margin. The tree stage
split exactly the one leaf:

::

   Clock tree: 8 sinks of clknet_leaf_8_u_array\/weight_clk (154.0 um) on clkbuf_strip_0

Repair after the tree left +15.0 ps of setup at SS and 52.4%. The global
route had no overflow (M2 32%, M3 31%, M4 12%, M5 6%); its repair put 88
buffers on 51 nets for slew and 139 hold buffers, in 57 minutes. Its
detailed route ran niced beside the top's runs and was stopped 80 minutes
in, still in its first pass (7,866 violations at 80%), to free 22 GB for
the top's sign-off run. This layout has no sign-off run yet.

The rebuild ran from a clone of the repository at that commit, in a mount
namespace where the clone stands at the main checkout's path. The stage
hashes include the absolute paths of the flow's files, so a clone elsewhere
would have rerun every stage. That is a weakness of the hashes, listed as
open.

Partition views
---------------

``make abstracts`` wrote each partition's LEF and its slow, typical and
fast Liberty from the routed layouts (slice of commit c406ab1, project of
commit e2eb799), one openroad session for each corner, from the SDC
without ``set_driving_cell``. The fast views have the fast clock-to-output
(slice 136 to 161 ps, against 255 to 297 ps in the slow view), so the
slow corner does not leak into them.

Top on the routed views, commit 41b3a9f
---------------------------------------

The top was run from synthesis, since its library changed. Its global
route had no overflow (M2 10%, M3 17%, M4 8%) and its repair added 434
hold buffers. The detailed route took 59 minutes: 7,135, 1,662, 1,689,
323, 104, 57, 6, 5, 5 and 0 violations after its ten passes. The flow's
final report gives +1.4 ps of setup, one hold miss of 0.9 ps at a scan
input, and 17 pins over the slew limit.

Its whole sign-off run was stopped in ``drc``, once every other check
had run, to make room for the second top. It found six faults:

::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]
   fail slew/func/SS: 17 pins over; worst place7786/A 0.3817 ns (at most 0.32)
   fail setup/func/SS: -0.015044 ns (at least 0), in_data[47] to u_stream_in/beat_data[47]$_DFFE_PP_/D; 4 of 8653 endpoints miss
   fail port_skew/func/SS/clk: 0.054468 ns (at most 0.04464), u_stream_in/beat_data[7]$_DFFE_PP_/CLK at 0.4163, mean 0.3619
   fail drop/VDD: 4.1674 % (at most 2.5), 29.2 mV at u_slice1 (426.216, 236.023)
   fail registers: 14 of 3413 registers' next states differ from the RTL: u_stream_in.beat[0], ...

LVS, equivalence, crossings, the gate-level runs, coverage and the mutants
passed. What was done about each:

- ``htrans[0]`` is listed under ``[[allow]]``: the register block decodes
  a transfer from ``htrans[1]`` alone, as an AHB-Lite slave may (commit
  4941c5d).
- The slew misses are on channel nets of up to 150 um driven by ``BUFx2``
  repair buffers. The top's global route now keeps the same 20% slew
  margin as the project's (commit 66a0322).
- The ``rtl`` check found 11 registers of ``u_stream_in`` with no partner
  in the netlist, the low bits of the section limits. Each limit is a
  multiple of 2, 4 or 32 less one, so every load writes 1 there, and
  synthesis ties them off. They are listed under ``[[retimed]]`` (commit
  52ee392), so what they feed rests on the check's random runs, which
  did not decide it (below).
- Port skew, setup and IR drop are described below, on the second top.

Top with the slew margin, commit 66a0322
----------------------------------------

The top was routed again from its global route. The repair with the slew
margin put 200 buffers on 116 nets and 441 hold buffers. The detailed
route took 58 minutes (7,277, 1,850, 1,523, 291, 32, 27, 27 and 0
violations). The flow's final report gives +11.8 ps of setup, no hold
violation, and 5 pins over the slew limit, of 17 before. The worst,
``place7786/A`` at 381 ps, did not move: its ``BUFx2`` driver stands
152 um to the south in the 12 um channel east of the project, and the
repair at global route did not buffer that net.

Its whole sign-off run took 93 minutes at ``-j 12``, most of it in
``drc`` (327 windows), and ended:

::

   fail slew/func/SS: 5 pins over; worst place7786/A 0.3815 ns (at most 0.32)
   fail setup/func/SS: -0.002859 ns (at least 0), in_valid to u_stream_in/beat_data[5]$_DFFE_PP_/D; 2 of 8653 endpoints miss
   fail port_skew/func/SS/clk: 0.059075 ns (at most 0.04464), u_stream_in/beat_data[7]$_DFFE_PP_/CLK at 0.421, mean 0.3619; 254 of 545 port registers over
   fail drop/VDD: 4.1674 % (at most 2.5), 29.2 mV at u_slice1 (426.216, 236.023)
   error run: nothing behind [[retimed]] changed in the random cycles (u_stream_in.beat[0], u_stream_in.beat[1], u_stream_in.beat[2] and 11 more)
   fail ire_project: build/signoff/ire_project/report.json says FAIL
   PASS  drc          3 of 3 items passed, 5547 s
   SIGNOFF FAIL ire_top (not signed off): 23 passed; failed: rtl, ir, slack, clocks, electrical, levels

Structure, DRC, LVS, equivalence, crossings, the gate-level runs,
coverage, the mutants and hold (+14.1 ps) pass; the figures are in
``runs/signoff.csv``. The run read ``signoff/pending`` before any top row
was in it, so its verdict is ``FAIL``. Every failure now has a row there.

The ``rtl`` check is not decided. With the tied-off bits under
``[[retimed]]``, the 14 registers that read them rest on the check's
random runs, and those never start a block, since a START needs a valid
configuration written over AHB-Lite. The bits must stay in the netlist, or
get a reset in the RTL, for the check to prove them. The ``levels`` check
reads the project's own run, which failed at the time; run alone after the
project's second run, it is open:

::

   OPEN  levels       1 of 2 items passed, 9 s
         fail ire_project: build/signoff/ire_project/report.json says OPEN

Port skew. The input stream's 256 registers ``u_stream_in/beat_data`` are
clocked about 60 ps after the mean of the 545 port registers at every
corner. They stand in the strip south of the input memories, and their eleven
leaves hang on one level-3 buffer (``clkbuf_3_1__f_clk_regs``, 22 loads,
67 fF) about 80 um to the north. The same registers also cost setup: the
two misses run from ``in_valid`` through the enable's buffer tree to 256
registers, 423 ps after the port. The top's tree needs a branch of its own
for that strip. This is not done yet.

IR drop. The analysis reads each partition as a macro and feeds the
current of each of its supply pins in at the pin's midpoint. The slice's
pins are M5 straps over its whole height, so the 80.9 mA of ``u_slice1``
reach the top's M6 straps almost all in the middle row of the slice:

::

   M5-M6 via current in u_slice1: 80.9 mA over 26 rows
    y=238.6 23.15 mA
    y=233.2 21.98 mA
    median row 0.270 mA

The slice's cells draw evenly over its height, about 3.1 mA a row, so the
worst drops (29.2 mV at ``u_slice1``, 24.4 mV on VSS at ``u_slice3``) are
the model's. The same run puts the worst top-level cell at 9.66 mV on VDD
(1.38%) and 9.97 mV on VSS (1.42%). The row is pending with a reason that
starts with ``tool:``. No own check yet measures the drop at the
partitions' pins with their current spread over the straps, so the IR
target of top plus partition (3%) is not shown to be met.

Flat timing
-----------

``scripts/flat_timing.sh`` read the three sign-off runs' netlists and
parasitics (the slice's run on commit c406ab1, the project's on e2eb799,
the top's on 66a0322) and timed the whole engine in sta, in about ten
minutes a corner. It first failed because it looked for ``slow.spef`` and
``fast.spef``, where the sign-off runs write ``SS.spef`` and ``FF.spef``.
With the names fixed, in ``func``:

.. list-table:: Flat timing of the whole engine, func
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS / TNS
     - -61.0 ps / -9,500 ps
     - +135.5 ps / 0
   * - hold WNS
     - +41.8 ps
     - +10.4 ps
   * - worst setup across levels
     - u_project -61.0 ps, u_slice0 -57.2 ps, u_slice1 -17.1 ps
     - met
   * - insertion, all flops and memory clock pins
     - 344.2 to 541.3 ps
     - 207.9 to 363.4 ps
   * - skew over all levels
     - 197.2 ps
     - 155.5 ps
   * - partitions' own trees, from their clock pin
     - slices 287.8 to 294.4 ps, project 376.5 ps
     - slices 165.7 to 167.2 ps, project 264.0 ps

The top's own registers are clocked 344 to 451 ps at SS, the partitions'
414 to 541 ps. The worst path shows one cause:

::

   449.3 ^ u_project/clkbuf_leaf_81_clk_regs/Y (BUFx12_ASAP7_75t_L)
   581.6 v u_project/u_output/res_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
  1092.4 v u_result/place6666/Y (BUFx2_ASAP7_75t_L)
  1215.8 ^ u_result/entry[266]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
  1204.5 ^ u_result/entry[266]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   -61.0   slack (VIOLATED)

The project's clock passes two of the 18 delay buffers that its tree
builder put at the root to balance the gated branches
(``u_project/delaybuf_16_clk`` and ``delaybuf_17_clk``), and its tree takes
376.5 ps from its pin against the plan's 280 ps. The top's ``u_result``
registers, clocked 311.7 ps after the edge, then see the project's
``res_valid`` 455 ps after it, through an enable tree to 256 registers.
Whether the top's balance against the views is off as well is not yet
traced.
Alone, the partitions' own sign-off runs gave a clock latency of 238 ps
(slice) and 312 ps (project) at SS.

In ``shift`` the script fails: 10,328 registers behind clock gates get no
clock arrival, since OpenSTA passes no rising edge through an ICG whose
``SE`` is held at 1. Shift mode is therefore not judged flat; sign-off
times it at each level.

Own checks
----------

::

   SCAN PASS level ire_top: 42 chains, 24058 flops, longest 620, 0 failures
   TARGET targets/ire_top/aspect_ratio 1.594 limit 1.35..1.65 PASS
   TARGET targets/ire_top/spare_distance_um 23.66 limit <=25 PASS
   TARGET targets/ire_top/slvt_all_pct 10.65 limit <=25 PASS

The shift simulation ran on the routed netlists of all three levels. The
targets check passed utilization, SLVT share, spares, channels (11.9 um),
outline ratio, pin sides and clock entry at every level. Its IR key for
the top fails while the top's sign-off figure stands on the midpoint model.

Not done in this pass
---------------------

- The project's rebuild on commit 2697172 is routed globally but not in
  detail.
- No repair on the routed top for its five slew pins and two setup
  endpoints, and no new branch of the top's tree for the input strip.
- No own IR analysis with the partitions' current spread over their pins.
- The ``rtl`` check of the top is not decided for 14 registers of the
  input stream.
- The top's ``levels`` check reads the project's run, which is open, so
  the top cannot pass before the project does.
