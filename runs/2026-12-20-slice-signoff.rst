Slice sign-off run, 2026-12-20
==============================

The first whole ``signoff run`` on a routed level: ``signoff run
signoff/ire_slice.toml -j 4`` on the slice of the clock-tree and routing
record (commit 4decc84 for the flow; RTL of commit 64f9b97), 31 minutes.

::

   SIGNOFF FAIL ire_slice (not signed off): 23 passed; failed: gatesim, structure,
   slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Passed: lock, design, bench, coverage, mutants, rtl, equiv, crossings,
size, placement, macros, grid, routing, power, ir, drc, lvs, parasitics,
corners, clocks, sdc, constrained, exceptions.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - utilization (routed)
     - 51.4% (49.2% placed)
   * - setup slack, func SS / TT / FF
     - -14.6 / +220.1 / +344.7 ps
   * - hold slack, worst (FF)
     - +16.1 ps
   * - clock latency / skew
     - 385 ps / 51 ps
   * - power (TT, workload)
     - 58.2 mW, of which macros 45.4 mW
   * - static IR drop
     - 0.42% (2.9 mV), against 0.5% for a partition
   * - wire
     - 202,346 um (M2 57,121, M3 94,801, M4 35,534, M5 14,890)

Failures, each for the next pass:

* ``gatesim``: all twelve bench runs fail on the synthesized netlist from
  the second random start state on, with the bench's own assertion in the
  top's result buffer:

  ::

     ire_result_buffer.sv:56: Assertion failed in ire_tb.dut.u_result:
     result beat arrived with both buffer entries held

  The first start state passes. A register that the reset does not clear
  is the likely cause, but it has not been traced.
* ``structure``: the six ``scan_out`` ports are constant and 13 ``cfg_ce``
  bits are unread. The first goes with scan stitching; the second needs an
  ``[[allow]]`` entry with its reason (the slice uses only ``Ce/32``).
* ``slack``: -14.6 ps at SS in ``func`` on 4 of 4,060 endpoints, the worst
  from ``u_dw_array/select_channel[0]`` to ``u_window/tap_values[61]``.
* ``electrical``: 3,268 slew misses, all on the scan inputs of unstitched
  chains (see the routing record).
* ``record``: no row in ``runs/signoff.csv`` yet, because the run was not
  made with ``--record``.

Nothing was put in ``signoff/pending`` from this run yet.
