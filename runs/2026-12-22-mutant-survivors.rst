Mutant survivors of the layout build, 2026-12-22
================================================

The mutant checks of the layout build's sign-off runs left six survivors,
two at each level. We read each one against the RTL and the specification,
applied it by hand to a copy of ``rtl/`` outside the repository, and ran
``scripts/bench.sh`` on that copy (``RTL_DIR``, runs from zeros only). Three
of them change what the ports show and now have a test. The other three
change nothing at the ports of the top, and at their partition's own ports
only under inputs that the partition interface rules out, so they stay
survivors. The RTL is unchanged.

Tests
-----

.. list-table:: Survivors and the tests that catch them
   :header-rows: 1

   * - level
     - mutant
     - what changes at the ports
     - test (tb/ire_tb.sv)
     - bench on the mutated copy
   * - ``ire_top``
     - ``ire_core_control.sv:157``, ``u_control.wait_count[2]`` stuck at 1
     - the settling window takes three cycles instead of seven, so
       ``in_ready`` opens four ``clk`` edges sooner after START
     - ``check_start_latency``, in every block that ``run_block`` starts
     - 11 of 12 runs fail, ``in_ready`` on edge 9 against 13
       (``bad_shape`` starts no supported block through ``run_block``)
   * - ``ire_slice``
     - ``ire_depthwise_control.sv:90``, ``u_dw_control.column_arriving``
       stuck at 0
     - the first step of every depthwise row issues a cycle later; results
       and ``tile_cycles`` are unchanged, the workload block ends 58 cycles
       later
     - ``run_workload``, the block's count of 100,350 ``clk`` cycles from
       the START's data phase to its last result beat
     - ``test=workload`` fails with 100,408 cycles
   * - ``ire_project``
     - ``ire_output_requant.sv:63``, ``g_parameter[31].channel_bias[0]``
       stuck at 1
     - channel 31 takes an odd bias; the earlier cases scale the project
       accumulator by about 2^-20, where the bias bit never moved an output
     - case ``unit_scale`` as the sixth block of ``test=shapes``
     - ``test=shapes`` fails at result beat 0, channel 31 is 27 against 26

Both timing checks are exact. The two clocks never share an edge in
simulation, and the counts were the same in all 136 blocks of the 48 runs
(from zeros and from three random starts). The A1 RTL takes 14 more cycles
in the workload block, so ``eco/a1/tb.patch`` sets 100,364 there and keeps
100,350 under ``EXPECT_A0``.

Mutants that the ports do not show
----------------------------------

* ``ire_requant.sv:94``, bit 6 of the constant in ``shifted > 50'sd511``
  inverted, in ``u_project.u_output.u_requant`` (top). Stage 4 then
  saturates at 447. The two versions differ only for ``shifted`` from 448
  to 511. There ``with_zero_point`` is at least 448 - 128 = 320 in both,
  above any ``hi_p``, so both give ``hi_p``. Stage 5 is the only reader of
  ``s4_scaled`` in A0. A miter of stages 4 and 5 with both constants, proved
  with Yosys ``sat -prove``, found no difference; the same miter with a
  limit of 100 fails at once. Any limit of 255 or more gives the same
  outputs, so only the sign bits of that constant matter.
* ``ire_output_requant.sv:171``, ``!rst_n`` stuck at 0 in the reset of
  ``d2_valid`` (project). In reset ``d2_valid`` then follows ``d1_valid``,
  which reset clears, so it is 0 from the second reset cycle on, while
  ``d3_valid`` is held at 0 in every reset cycle. After a reset of two
  cycles or more the state is the same as without the mutant. The top's
  ``rst_n`` is held for at least four ``clk`` cycles, so the project never
  sees a shorter reset. Even a one-cycle reset only lets one value through
  the requantizer into ``res_data`` without ``res_valid``, and the result
  buffer never takes it.
* ``ire_project_control.sv:88``, the reset value of ``c0_valid`` inverted
  (project). ``c0_valid`` is then 1 in reset and in the cycle after each
  block start. That gives one weight read, which a load would outrank and
  which meets no load this early, and one activation that the first token
  of the first pixel overwrites, since it starts the accumulators with
  ``accumulate_first``. ``row_release`` would pulse only if ``c0_release``
  were 1 then, which needs ``next_bank`` at 3. After a reset ``next_bank``
  is 0, and a block starts only after the previous one has ended, where
  the last token has wrapped it to 0. The top refuses a START while a block
  runs, so no bench can start a block in the middle of one.

Sign-off runs
-------------

We ran ``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants
-j 4`` on each level into ``build/so_LEVEL``. Each drew the same mutants as
the layout build. ``lock`` was not applicable in this clone, which has no
``../shared/lock`` beside it.

.. list-table:: Mutant checks
   :header-rows: 1

   * - level
     - all modules, caught
     - control logic, caught
     - the survivors above
   * - ``ire_top``
     - 29 of 30 (was 28)
     - 20 of 20
     - ``wait_count[2]`` caught by ``test=ahb_errors``; the requantizer
       constant survives
   * - ``ire_slice``
     - 30 of 30 (was 29)
     - 20 of 20
     - ``column_arriving`` caught by ``test=workload``
   * - ``ire_project``
     - 30 of 30 (was 29)
     - 18 of 20
     - ``channel_bias[0]`` caught by ``test=shapes``; the ``d2_valid`` and
       ``c0_valid`` mutants survive

``make test`` passed in this clone in 17 minutes on four cores. Its
function step repeats the three checks with coverage, which passed at every
level, and gave the same mutant verdicts. ``make bench-a1`` passes its 89
runs, and ``make bench-a1-a0`` fails the 37 A1 runs and passes the 52
others. Gate simulation was not run.
