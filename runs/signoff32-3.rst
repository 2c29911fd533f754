signoff32-3: whole sign-off of closure32-3 (release 2.2), SIGNOFF PASS
======================================================================

``make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on a clone of commit 4817e07,
in the build that had made ``closure32-3`` (the whole flow from a25cdd4, the ECO and final stages
again on 4817e07). Its bench is that of 4817e07, with the short packet load phase of
``+test=errors``. The placed netlist had been proved equal to the RTL before the run (``make
equiv-sdvmux32``).

The sign-off took 8,460 s (141 minutes) and ended::

  SIGNOFF PASS sdvmux32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of the same ``make signoff`` passed, and the target exited 0. ``sdvmux32`` is
signed off on ``closure32-3``.

``record`` wrote 15 figures to ``runs/signoff.csv`` in that clone, and the clone was lost with the
machine before they were committed. The run's build folder was kept, so the rows of ``sdvmux32``
were written again from the same run's ``report.json``, with the formatting that ``record`` uses
(``%g``). Checked on ``sdvmux``, whose rows ``signoff-11`` wrote, all 15 figures of
``signoff-11``'s ``report.json`` come out exactly as recorded. The drop maps under
``doc/sdvmux32/`` were drawn again by ``scripts/ir_map`` from the same run's voltage files and
shift activity, with the same figures as in its log.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff32-2 (closure32-2, release 2.1)
     - signoff32-3 (closure32-3, release 2.2)
   * - synthesis (the sign-off's count)
     - 69,072 cells, 19,353 registers
     - 68,976 cells (72,006 with buffers and ties), 19,397 registers
   * - cells in the layout, area, utilization
     - 91,848, 1.936 mm2, 51.64%
     - 92,352, 1.945 mm2, 51.78%
   * - wire
     - 7.25 m, 758,698 vias; no router marker
     - 7.58 m, 774,493 vias; no open, short or rule violation
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same; 12 runs in 24.8 s
   * - coverage, mutants
     - 99.49% / 98.68%; 27 of 30 (90%) and 19 of 20 (95%)
     - 99.50% / 98.70%; 27 of 30 (90%, 1 more proved equivalent) and 19 of 20 (95%); survivors
       17, 19, 28, 107
   * - power in the sustained run
     - 59.8 mW (clock 18.1, macros 9.0)
     - 59.6 mW (clock 17.3, macros 9.0)
   * - supply drop at the peak (sign-off)
     - 2.34 mV (0.22%)
     - 2.82 mV (0.26%) on VDD, 2.28 mV (0.21%) on VSS
   * - setup / hold, func slow
     - +0.660 / +0.277 ns
     - +0.807 / +0.302 ns
   * - hold, fast corner, func / shift / capture
     - +0.077 / +0.077 / +0.077 ns
     - +0.095 / +0.095 / +0.095 ns
   * - clocks
     - skew 0.292 ns, slew 72 ps, latency 2.26 ns, port skew 0.166 ns
     - skew 0.374 ns, slew 71 ps, latency 2.14 ns, port skew 0.253 ns
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - DRC, LVS, antennas, crossings
     - no violation (extra rules left out)
     - no violation (extra rules left out); 9 of 9 crossing items

The worst functional setup path at the slow corner runs from lane 2's ``request_prior`` to bit 8
of PID map 3's address (``A_ADDR[8]``), +0.807 ns; our session gave +0.687 ns on the same kind of
path (``runs/closure32-3.rst``). The worst hold, +0.095 ns in every mode at the fast corner, runs
from ``u_lookup.state_capture[37]`` into the scan data input of ``u_lookup.result[8]``.

The port skew of 0.253 ns is that of ``scan_clk1`` in capture mode at the slow corner, where
``u_lookup.u_state_queue.g_entry[3].data[24]`` arrives at 2.431 ns against its group's mean of
2.179 ns (limit 1.5 ns). On ``core_clk`` the port skew is 0.129 ns (limit 0.5 ns). The worst
functional drop on VDD lies at (2264.75, 1715.78), beside the western edge of lane 2's egress
buffer macro, where ``closure32-2``'s was elsewhere; the functional power fell by 0.2 mW.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - every check passed: utilization 51.78%; 12 chains of 1,616 or 1,617 flops, groups
       4,876 / 4,900 / 4,779 / 4,842 (2.53%), 4 lockups
   * - scan shift through every chain
     - passed
   * - hold buffers
     - 2,917 cells, 28,940 um2, 1.49% of cell area
   * - reset crossings
     - passed; the two synchronizers printed
   * - views
     - passed; least margins: clock-to-output 1.531 ns (``egress0_tdest[2]``), early
       clock-to-output 0.362 ns slow and 0.095 ns fast (``session_status[19]``), hold 0.145 ns
       fast (``scan_in[1]``)
   * - scan chain table
     - passed
   * - reset simulation
     - passed
   * - functional drop at 1.25 times the peak
     - VDD 0.33% (3.53 mV), VSS 0.26% (2.85 mV)
   * - shift drop at 1.25 times 43.0 mW (our solve)
     - VDD 0.19% (2.07 mV), VSS 0.17% (1.81 mV)

``make data-slew-sdvmux32``'s script, run by hand on the final layout after the sign-off, gives a
worst data slew of 1.459 ns at the slow corner (input A of ``_092100_``), as before the ECO round.
