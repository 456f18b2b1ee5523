Revision A1 patches
===================

Revision A1 makes the changes of the Fatwood-IRE specification, section
Revision A1: the read priority of the slice's bank arbiter, the sticky
saturation flag of the project with its synchronizer and ``STATUS`` bit 4 in
the top, and ``ID`` 0x49524531. We keep A1 as patches against the A0 files,
so that the A0 RTL, testbenches and scripts stay as A0 was built and ``make``
still rebuilds the A0 databases.

.. list-table:: Patches
   :header-rows: 1

   * - patch
     - files
     - content
   * - ``rtl.patch``
     - ``ire_bank_arbiter``, ``ire_slice``, ``ire_fill_control``,
       ``ire_requant``, ``ire_output_requant``, ``ire_project``,
       ``ire_ahb_regs``
     - read priority from ``bank_conflict``, ``fill_wait`` and
       ``window_columns``, the assertion that no fill word waits on
       ``slot_busy``, the flag on ``st_spare``, its synchronizer on ``hclk``,
       ``STATUS`` bit 4 and ``ID``
   * - ``tb.patch``
     - ``ire_tb``, ``ire_ahb_tb``, ``ire_project_tb``, ``ire_slice_tb``,
       ``project_vectors.py``
     - the A0 checks of ``ID``, ``STATUS`` bit 4 and the workload block's
       cycle count changed for A1, and the A1 directed tests
   * - ``bench.patch``
     - ``design.json``
     - the A1 runs of the top-level testbench

``scripts/eco_apply.sh`` copies the A0 files into ``build/a1/src`` and
applies the patches there. It fails if a hunk does not apply exactly, with
no fuzz and no offset, so a patch that has drifted from A0 is noticed before
anything is built.

Spare cells
-----------

Each change is built from the spare cells of its level, as the A1 spare map
lists them. The RTL patch is written in the same terms (``read_first``,
``write_first``, the saturation term and the flag), so that every new RTL
signal has its spare cells.

.. list-table:: Spare cells of A1
   :header-rows: 1

   * - level
     - function
     - cells
   * - ``ire_slice``
     - ``window_columns < 2`` and its complement
     - NOR2, INV
   * - ``ire_slice``
     - any bank conflict
     - 2 NOR2, NAND2
   * - ``ire_slice``
     - ``fill_wait`` or read priority
     - AO22
   * - ``ire_slice``
     - conflicts won by the fill write, seen by the read grant
     - 4 AO22
   * - ``ire_project``
     - saturation of a kept channel with a drain outstanding
     - NOR2, 2 AO22, NOR2, NAND2
   * - ``ire_project``
     - flag, cleared by reset and block start
     - 2 NAND2, NOR2, SDFH
   * - ``ire_project``
     - ``st_spare`` driver in place of the tie cell
     - INV
   * - ``ire_top``
     - synchronizer on ``hclk``
     - 2 SDFH
   * - ``ire_top``
     - ``STATUS`` bit 4 read term, masked by the core reset
     - NAND2, NOR2, AO22 (the read's blocking term and the complement of
       the core reset level are nets of A0)
   * - ``ire_top``
     - ``ID`` bit 0
     - an AO22 on the ``hrdata_q[0]`` path, and a NAND2 or NOR2 more if
       the routed netlist has no ID select net to tap

That is 10 gates in each slice, 9 gates and a flop in the project, and 3
gates and two flops in the top, with one or two gates more for ``ID``. The
``ID`` edit is not yet in the A1 spare map or in the top's ECO, so its spare
group has not been checked.

Layout
------

``scripts/eco_a1.sh`` makes the A1 database of a level from A0's routed one
(``flow/scripts/eco_a1.tcl``). The A1 gates are wired onto the spares that
the map chooses, and the nets whose pins changed are routed again in one
detailed route on A0's stored access points. The route works in a window
of the die, the cells of those nets and 10 um around, with the die and its
gcell grid cut to it, because a route over the whole project needs more
than 24 GB. The route must leave M1 as A0 has it, so V1 is blocked on the
pins near the edit but at their A0 vias. A net keeps the A0 wires between
the pins it keeps, and a pin that moves to another net takes its A0 via
along. Pins that the route cannot reach through their A0 via are listed in
``open_pins`` with their reason. The ECO report lists every M1 via that is
new or gone against A0, and whether its pad lies inside the pin.

A spare output has no via in A0, so each one adds a VIA12, and the
``[frozen]`` check counts it as a change of M1 even when the pad lies inside
the pin.

Tests
-----

``make bench-a1`` applies the patches and runs every A0 test with the A1
checks, then the directed tests below. ``make bench-a1-a0`` runs the same
testbenches on the A0 RTL, with the A0 tests built with ``EXPECT_A0`` so
that they check the ``ID`` and ``STATUS`` bit 4 of A0. It passes only if
every directed A1 run fails and every other run passes. The A1 cases
(``no_saturation``, ``at_bound``, ``last_beat`` and ``stale_high``) and the
``saturation.hex`` file of every case are written into the build tree by
``model/gen_cases.py --revision A1``. Sign-off runs the testbench from the
project's root, so each A1 run there names the tree's cases with
``+cases=build/a1/tree/tests/cases/``, and the A1 configurations hold the
directed runs of the top-level testbench as an extra bench, since a bench
takes twelve runs at most.

.. list-table:: Directed tests of A1
   :header-rows: 1

   * - test
     - run
   * - Row-start conflict
     - ``ire_slice_tb +row_conflict=1``, ``2`` and ``3`` on ``small_wide``
   * - Flag across two blocks
     - ``ire_tb +test=a1_two_blocks``
   * - Outputs at the bound
     - ``ire_tb +test=a1_bounds``
   * - Flag across resets
     - ``ire_tb +test=a1_resets`` with ``+reset=core``, ``ahb``,
       ``core_first`` and ``ahb_first``
   * - Saturation on the last beat
     - ``ire_tb +test=a1_last_beat``, ``ire_project_tb +a1_clear`` on
       ``last_beat``
   * - Synchronizer latency
     - ``ire_ahb_tb +a1_sync_latency``
   * - Revision and throughput
     - ``ire_tb +test=a1_revision``
