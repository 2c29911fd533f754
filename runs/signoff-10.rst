signoff-10: whole sign-off of closure-8 (release 2.1), SIGNOFF PASS
===================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a clone of commit b04d304, in the
build that had made ``closure-8`` from commits 0aa843b and 5f46940. Between those commits and
b04d304 only the bench, scripts, the sign-off's waiver reasons and documents changed, so every
layout stage was taken from that build and the hand-off views, the sign-off and the own checks ran
on it. The release run of ``sdvmux32`` (``signoff32-2``) and CI's run of the same commit ran
beside it.

The sign-off took 10,752 s (179 minutes, on a busier machine than ``signoff-9``'s 125) and ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the figures of ``sdvmux`` to ``runs/signoff.csv``. ``sdvmux`` is signed off on
``closure-8``.

Every own check passed but one. The check of the scan chain table (``scripts/scan_table.py
--check``) failed with 15 differences, because ``doc/scan_chains_sdvmux.rst`` was still release
2.0's: the new netlist puts one flop fewer in group 0, and the stitch moved one flop between chains
5 and 6. The table was written again from ``closure-8``'s chain file (commit e6ce626), and
the check passes on it. So ``make signoff`` at b04d304 ended with exit status 1 on that check
alone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-9 (closure-7, release 2.0)
     - signoff-10 (closure-8, release 2.1)
   * - synthesis
     - 65,572 cells, 18,234 registers
     - 65,531 cells, 18,233 registers
   * - cells in the layout, area, utilization
     - 87,384, 1.823 mm2, 52.71%
     - 87,330, 1.836 mm2, 52.91%
   * - wire
     - 7.03 m, 725,650 vias
     - 7.21 m, 730,516 vias; no router marker
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same; 12 runs in 27.2 s
   * - coverage, mutants
     - 99.35% / 98.56%; 90%, 95%
     - 99.34% / 98.55%; 27 of 30 (90%) and 19 of 20 (95%)
   * - power in the sustained run
     - 56.1 mW (clock 15.3, macros 9.0)
     - 57.9 mW (clock 16.8, macros 8.9)
   * - supply drop at the peak
     - 2.19 mV (0.20%)
     - 2.51 mV (0.23%)
   * - setup / hold, func slow
     - +0.836 / +0.265 ns
     - +0.843 / +0.308 ns
   * - hold, fast corner, func / shift / capture
     - +0.087 / +0.097 / +0.079 ns
     - +0.093 / +0.093 / +0.078 ns
   * - clocks
     - skew 0.336 ns, slew 72 ps, latency 2.29 ns, port skew 0.187 ns
     - skew 0.336 ns, slew 78 ps, latency 2.36 ns, port skew 0.189 ns
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - DRC, LVS, antennas, crossings
     - no violation (extra rules left out)
     - no violation (extra rules left out); 9 of 9 crossing items

The clock tree lost ``closure-7``'s two ECO entries (their cells are not in the new tree), and the
mean arrival of ``core_clk`` rose by 0.07 ns with clock power by 1.5 mW; the power rise raised the
drop with it. The hold cells grew from 1.45% to 1.71% of cell area.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets
     - utilization 52.91%, the listed miss ``sdvmux.targets.utilization``; 12 chains of 1,519 or
       1,520 flops, groups 4,511 / 4,687 / 4,529 / 4,506 (4.02%), 4 lockups
   * - scan shift through every chain
     - passed
   * - hold buffers
     - 1.71% of cell area
   * - reset crossings
     - passed; the request and acknowledge synchronizers printed
   * - hand-off views
     - every check passed; least margins: clock-to-output 1.236 ns at the slow corner
       (``egress0_tdest[2]``), early clock-to-output 0.093 ns (``egress0_tdata[19]``) and hold
       0.108 ns (``scan_in[2]``) at the fast corner
   * - scan chain table
     - failed at b04d304 (release 2.0's table), passes on the table written again
   * - reset simulation in four states
     - passed
   * - functional drop at 1.25 times the peak
     - VDD 3.14 mV (0.29%), VSS 3.01 mV (0.28%)
   * - shift drop at 1.25 times the peak (our solve)
     - VDD 2.01 mV (0.19%), VSS 1.72 mV (0.16%) at 1.25 times 40.7 mW
