A1 provisions, 2026-12-21
=========================

The A1 spare map (``flow/scripts/a1_map.tcl``) of the routed A0 databases
found three levels short of what revision A1 needs. We fixed each at its
cause and ran every level from synthesis through detailed placement in a
clone of commit 78a5ec1 with the changes, then the map on each
``3_place.odb``.

Causes
------

* Slice. Synthesis drove ``u_arbiter/bank_conflict[0]`` and ``fill_wait``
  through buffers (``u_arbiter/_142_`` and ``u_arbiter/_188_``, the latter
  from ``slot_busy``). ``remove_buffers`` at the start of global placement
  deleted both, so the names were in ``3_1_place_gp_skip_io.odb`` and gone
  from ``3_3_place_gp.odb``. The fill grant read ``slot_busy`` directly, and
  the read grant recomputed bank 2 inside ``u_arbiter/_166_``, which left
  ``bank_conflict[2]`` without a load for the floorplan's dead-logic removal.
  A ``keep`` on a wire does not stop ABC from computing its loads from the
  wire's own inputs.
* Project. The clamp of the output requantizer had no named net, and the map
  found its two selects only structurally, as ``u_output/u_requant/_06552_``
  and ``_06528_``.
* Top. ``st_spare`` had no load once the hierarchy was flattened, so the net
  did not survive the floorplan. Only 3 of the 57 spare flops were on
  ``hclk``, because the greedy groups stay out of the fences, and the two
  nearest were 36.8 um apart.

Fixes
-----

* The arbiter takes its bank conflicts and fill wait from a new module,
  ``ire_bank_conflict``, whose boundary synthesis keeps. The function is
  unchanged: the testbench, the four-state check and the slice's unit bench
  pass, and the tile period is still 10,005 cycles.
* The requantizer names its clamp conditions ``below_low`` and
  ``above_high`` and keeps them.
* ``KEPT_NETS`` in each level's configuration names the nets that A1 taps. A
  hook after synthesis makes them dont_touch in ``1_synth.odb``, and the
  hooks after global placement fail a kept net without a driver or a load.
  On this OpenROAD, a dont_touch net or instance survives both
  ``eliminate_dead_logic`` and ``remove_buffers``. We checked this on the
  slice's ``1_synth.odb`` of the old RTL, which lost ``fill_wait``,
  ``bank_conflict[0]`` and ``bank_conflict[2]`` to the two commands without
  dont_touch and kept all three with it.
* The top's spare hook adds a group inside the AHB fence at the STATUS read
  mux (``spare_52``: two SDFHx1 on ``hclk``, NAND2, NOR2, INV, AO22) and a
  dont_touch buffer, ``st_spare_receiver``, as the load of ``st_spare``.

Results
-------

.. list-table:: A1 spare map
   :header-rows: 1

   * - level
     - routed A0 (earlier map)
     - this run, ``3_place.odb``
   * - ``ire_slice``
     - ``bank_conflict[0]``, ``bank_conflict[2]`` and ``fill_wait`` missing
     - PASS, all 7 functions within 25 um
   * - ``ire_project``
     - clamp selects anonymous
     - PASS, selects ``below_low`` and ``above_high``
   * - ``ire_top``
     - ``st_spare`` missing, hclk spare flops 36.8 um apart
     - PASS, every spare 3.1 to 9.8 um from its taps

::

   fill_wait: net fill_wait, 4 buffered copies
     driver u_arbiter/u_conflict/_18_/Y BUFx2_ASAP7_75t_R (48.70, 70.06)
     load   u_fill/_1232_/A INVx1_ASAP7_75t_R (49.99, 70.06)
     load   u_arbiter/_073_/A BUFx2_ASAP7_75t_R (48.67, 69.80)
   bank_conflict[2]: net u_arbiter/bank_conflict[2]
     driver u_arbiter/u_conflict/_09_/Y NOR2x2_ASAP7_75t_R (48.49, 65.75)
     load   u_arbiter/_159_/A NOR2x1_ASAP7_75t_R (48.80, 65.76)

   st_spare: net st_spare
     driver u_project/st_spare ire_project (254.03, 142.07)
     load   st_spare_receiver/A BUFx2_ASAP7_75t_R (44.13, 157.00)

.. list-table:: Detailed placement, ideal clocks, SS
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - cells and taps (um2)
     - run time (synthesis, floorplan, placement)
   * - ``ire_slice``
     - -14.6
     - -253
     - 5,720
     - 104 s, 174 s, 1,375 s
   * - ``ire_project``
     - -14.3
     - -425
     - 9,365
     - 121 s, 254 s, 1,522 s
   * - ``ire_top``
     - +4.5
     - 0
     - 2,688
     - 48 s, 122 s, 868 s

The worst paths of the partitions are in the depthwise and project
multipliers, none through a kept net. Through the kept nets, the estimate
after placement gives +1.0 ps for ``fill_wait`` (to
``u_fill/issue_address[6]``), +81 ps for the bank conflicts and +101 ps for
the clamp selects. The ``fill_wait`` path is worth watching after the tree,
because the dont_touch net can no longer be buffered, while its driver can
still be sized.

Failures and gaps
-----------------

* The first top placement stopped in the spare hook (``ODB-0373``), because
  a dont_touch net refuses a new pin. The hook now releases ``st_spare`` for
  the one connection.
* The first slice placement ran in the background. Its driver script was
  stopped while ORFS went on, and a second run overlapped it in the same
  work folder until it failed on a moved log. Both results were deleted and
  placement was run again alone, which gave the figures above.
* The top was placed on the partitions' A0 abstracts, not on partitions
  rebuilt with these changes.
* Nothing was run past detailed placement, so the hclk leaf of the
  ``spare_52`` flops, the routing of ``st_spare`` and the timing after the
  tree are not checked. The map reports "leaf buffer none" for them, since a
  placed database has no tree.
* The map's project check finds the clamp selects by structure, not by
  name. The names come from its net listing.
* The earlier map of the routed A0 databases was not run again here. The
  left column quotes it.
* ``signoff run`` was not run, and neither were its RTL checks (mutants,
  coverage, rtl) on the changed RTL, nor the whole of ``make test``.
