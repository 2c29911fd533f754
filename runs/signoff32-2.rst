signoff32-2: whole sign-off of closure32-2 (release 2.1), SIGNOFF PASS
======================================================================

``make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a clone of commit b04d304, in
the build that had made ``closure32-2`` from commit 0aa843b. Only the bench, scripts, the sign-off's
waiver reasons and documents changed after that commit, so every layout stage was taken from that
build. ``signoff-10`` and CI's run of the same commit ran beside it.

The sign-off took 10,499 s (175 minutes) and ended::

  SIGNOFF PASS sdvmux32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures of ``sdvmux32`` to ``runs/signoff.csv``. ``sdvmux32`` is signed off on
``closure32-2``.

Every own check passed but the check of the scan chain table, which found
``doc/scan_chains_sdvmux32.rst`` to be release 2.0's (group 0 has one flop fewer), so ``make`` ended
with exit status 1 on that one check. The table was written again from ``closure32-2``'s chain file
(commit e6ce626), and the check passes on it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff32-1 (closure32-1, release 2.0)
     - signoff32-2 (closure32-2, release 2.1)
   * - synthesis
     - 69,084 cells, 19,354 registers
     - 69,072 cells, 19,353 registers
   * - cells in the layout, area, utilization
     - 91,075, 1.935 mm2, 51.63%
     - 91,848, 1.936 mm2, 51.64%
   * - wire
     - 7.70 m (recorded figure)
     - 7.25 m, 758,698 vias; no router marker
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same; 12 runs in 28.4 s
   * - coverage, mutants
     - 99.50% / 98.69%; 90%, 95%
     - 99.49% / 98.68%; 27 of 30 (90%) and 19 of 20 (95%)
   * - power in the sustained run
     - 58.6 mW
     - 59.8 mW (clock 18.1, macros 9.0)
   * - supply drop at the peak
     - 2.64 mV (0.24%)
     - 2.34 mV (0.22%)
   * - setup / hold, func slow
     - +0.818 / +0.262 ns
     - +0.660 / +0.277 ns
   * - hold, fast corner, func / shift / capture
     - +0.078 / +0.084 / +0.078 ns
     - +0.077 / +0.077 / +0.077 ns
   * - clocks
     - skew 0.337 ns, slew 77 ps, latency 2.39 ns, port skew 0.182 ns
     - skew 0.292 ns, slew 72 ps, latency 2.26 ns, port skew 0.166 ns
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - DRC, LVS, antennas, crossings
     - no violation (extra rules left out)
     - no violation (extra rules left out); 9 of 9 crossing items

The worst functional setup path runs from ``egress1_tready`` through that port's hold delay cell
into lane 1's output word (``runs/closure32-2.rst``); the hold repair put the delay on that branch
on this layout.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - every check passed: utilization 51.64%; 12 chains of 1,612 or 1,613 flops, groups
       4,865 / 4,889 / 4,768 / 4,831 (2.54%), 4 lockups
   * - scan shift through every chain
     - passed
   * - hold buffers
     - 1.17% of cell area
   * - reset crossings
     - passed; the request and acknowledge synchronizers printed
   * - hand-off views
     - every check passed; least margins: clock-to-output 1.345 ns at the slow corner
       (``egress1_tdata[11]``), early clock-to-output 0.056 ns (``session_status[28]``) and hold
       0.129 ns (``session_command[9]``) at the fast corner
   * - scan chain table
     - failed at b04d304 (release 2.0's table), passes on the table written again
   * - reset simulation in four states
     - passed
   * - functional drop at 1.25 times the peak
     - VDD 2.92 mV (0.27%), VSS 2.92 mV (0.27%)
   * - shift drop at 1.25 times the peak (our solve)
     - VDD 2.01 mV (0.19%), VSS 1.77 mV (0.16%) at 1.25 times 42.7 mW
