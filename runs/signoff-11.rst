signoff-11: whole sign-off of closure-9 (release 2.2), SIGNOFF PASS
===================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a clone of commit a25cdd4, in the
build that had made ``closure-9`` from that commit. While it ran, the clone was moved on to commit
663ba60, which changes only the scan chain tables, records and documents, so that the own checks
read the tables of the new chains. ``sdvmux32``'s sign-off and CI ran beside it.

The sign-off took 10,244 s (171 minutes) and ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures of ``sdvmux`` to ``runs/signoff.csv``. Every own check of the same
``make signoff`` passed, and the target exited 0. ``sdvmux`` is signed off on ``closure-9``.

The bench of this run is that of commit a25cdd4, without the short packet load phase of
``+test=errors``; that phase ran in CI's bench check of commit dc90ab2 (``ci-dc90ab2``), which
passed at both counts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-10 (closure-8, release 2.1)
     - signoff-11 (closure-9, release 2.2)
   * - synthesis (the sign-off's count)
     - 68,253 cells
     - 67,967 cells, 18,277 registers
   * - cells in the layout, area, utilization
     - 87,330, 1.836 mm2, 52.91%
     - 87,805, 1.835 mm2, 52.90%
   * - wire
     - 7.21 m; no router marker
     - 7.24 m; no open, short or rule violation
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same
   * - coverage, mutants
     - 99.34% / 98.55%; 27 of 30 (90%) and 19 of 20 (95%)
     - 99.25% / 98.44%; 26 of 30 (86.7%) and 19 of 20 (95%); survivors 17, 19, 22, 28, 107
   * - power in the sustained run
     - 57.9 mW (clock 16.8, macros 8.9)
     - 57.9 mW (clock 16.6, macros 8.9)
   * - supply drop at the peak (sign-off)
     - 2.51 mV (0.23%)
     - 2.64 mV (0.24%)
   * - setup / hold, func slow
     - +0.843 / +0.308 ns
     - +0.615 / +0.353 ns
   * - hold, fast corner, func / shift / capture
     - +0.093 / +0.093 / +0.078 ns
     - +0.097 / +0.106 / +0.097 ns
   * - clocks
     - skew 0.336 ns, slew 78 ps, latency 2.36 ns, port skew 0.189 ns
     - skew 0.431 ns, slew 71 ps, latency 2.26 ns, port skew 0.250 ns
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - DRC, LVS, antennas, crossings
     - no violation (extra rules left out)
     - no violation (extra rules left out); 9 of 9 crossing items

The sign-off's worst setup path runs from lane 2's egress lane (``last_buffer[0]``) to the memory
enable ``B_MEN`` of lane 2's egress buffer macro, +0.615 ns against the project's +0.41 ns. Our
session's worst, +0.616 ns, runs from ``egress3_tready`` through its branch's hold buffers into
lane 3's output word (``runs/closure-9.rst``). The new tree
arrives earlier (2.26 ns) but spreads wider: group 3's registers arrive about 0.09 ns before the
other groups' (``make group-latency``), which gives the larger skew and port skew, both within
their limits. Mutant 22 is new in the draw, since the RTL change moved its lines; it is listed in
``doc/verification.rst``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - utilization 52.90%, the listed miss ``sdvmux.targets.utilization``; 12 chains of 1,523 or
       1,524 flops, groups 4,522 / 4,698 / 4,540 / 4,517 (4.01%), 4 lockups
   * - scan shift through every chain
     - passed
   * - hold buffers
     - 3,045 cells, 29,076 um2, 1.58% of cell area
   * - reset crossings
     - passed; the two synchronizers printed
   * - views
     - passed; least margins: clock-to-output 1.378 ns (``egress2_tdest[0]``), early
       clock-to-output 0.441 ns slow and 0.139 ns fast (``session_status[4]``), hold 0.138 ns
       fast (``session_command[10]``)
   * - scan chain table
     - passed (tables of commit 663ba60)
   * - reset simulation
     - passed
   * - functional drop at 1.25 times the peak
     - VDD 0.30% (3.29 mV), VSS 0.28% (3.04 mV)
   * - shift drop at 1.25 times 40.8 mW (our solve)
     - VDD 0.18% (1.97 mV), VSS 0.16% (1.73 mV)
