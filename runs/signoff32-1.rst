signoff32-1: whole sign-off of closure32-1, SIGNOFF PASS
========================================================

``make signoff-sdvmux32 SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on the build of commit 3e00536
(layout inputs of 0d019f1, the layout ``closure32-1``), beside the whole sign-off of ``sdvmux``
(``signoff-7``) for all of its time and a CI run for its last minutes. The sign-off
(``signoff run signoff/sdvmux32.toml -j 8 --record``) took 7,050 s (118 minutes) and ended::

  SIGNOFF PASS sdvmux32: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the 15 figures of ``sdvmux32`` to ``runs/signoff.csv``, beside those of
``sdvmux``. Nothing of ``sdvmux32`` stands in ``signoff/pending``; the only row there is
``sdvmux``'s, which this build does not take.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff32-1 (closure32-1)
   * - synthesis
     - 69,060 cells by the sign-off's count, 19,354 registers (71,989 with buffers and ties)
   * - cells in the layout, area, utilization
     - 91,075, 1.935 mm2, 51.63% of the frozen core of 6.645 mm2
   * - wire
     - 7.70 m, 768,923 vias; no router marker
   * - bench at 32 channels
     - latency 14 cycles, 47.0 cycles a packet; 12 runs in 27.1 s
   * - coverage, mutants
     - lines 99.50%, branches 98.69%; 27 of 30 (90%) and 18 of 20 in control logic (90%);
       survivors 17, 19, 28, 107 and 109
   * - power in the sustained run
     - 58.6 mW (clock 16.6, macros 9.1)
   * - supply drop at the peak
     - 2.64 mV (0.24%), limit 1.6%
   * - clocks
     - skew 0.337 ns, slew 77 ps, ``core_clk`` latency 2.386 ns, port skew 0.182 ns (limit 0.5 ns)
   * - electrical
     - no pin over its limit; worst slew 0.486 ns at egress buffer 1's ``A_MEN`` (limit 0.595 ns)
   * - DRC, LVS, antennas
     - no violation (the kit's extra rules left out), SRAMs as black boxes

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.818 / +0.262     +1.522 / +0.147     +1.941 / +0.078
shift    +3.802 / +0.277     +6.369 / +0.164     +7.822 / +0.084
capture  +20.106 / +0.262    +22.602 / +0.147    +22.910 / +0.078
=======  ==================  ==================  ==================

Functional setup at the slow corner is +0.818 ns, against the +0.41 ns that the project keeps. The
worst path runs from ``egress0_tready`` to ``g_lane[0].u_egress_lane.out_word[26]``, through the
port's buffer and that branch's plain ``sg13g2_buf_1``; the ``ready_seen`` branch of the same port
carries the delay cell alone. The worst hold, +0.078 ns at the fast corner, is an SRAM data input
of egress buffer 0 (``stage_data[2]`` to ``A_DIN[2]``). The worst data slew at the slow corner in
our session on the routed layout is 1.510 ns, at the ``GATE`` input of a clock gate of the lookup's
counter queue.

Own checks
----------

``make signoff-sdvmux32`` ran every own check after the sign-off. Three of them failed on faults of
our own scripts, not of the layout: the drop maps' image folder was set in the Makefile after the
list of checks that uses it, so both maps got an empty ``--images`` and stopped, and the Liberty
part of the view check read the build's name from outside its scope. Both faults were mended in
commit 7de1ee4, and the three checks were run again by hand on the same layout and run, with the
commands of the Makefile. ``make`` itself ended with status 2.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.py --frozen``)
     - pass: outline 1.4978, utilization 51.63% inside the band, 172 / 152 / 122 / 30 pins, macro
       keep-outs and orientation, 12 chains of 1,612 or 1,613 flops (0.06%), groups
       4,866 / 4,889 / 4,768 / 4,831 (2.54%), 4 lockups, Metal1 to Metal5
   * - scan shift through all 12 chains
     - pass, 19,354 flops
   * - hold cells
     - pass, 2,578 cells, 25,556 um2, 1.32% of cell area
   * - views (``scripts/check_views.py --name sdvmux32``), run again
     - pass, every check; 476 pins, 916 arcs; least clock-to-output margin at the slow corner
       1.562 ns (``egress0_tdest[0]``), least early clock-to-output margin at the fast corner
       0.078 ns (``egress0_tdata[27]``), least hold margin at the fast corner 0.114 ns
       (``ingress1_tdata[17]``)
   * - chain table (``scripts/scan_table.py --check``)
     - pass
   * - four-state reset simulation
     - pass, 3,340 core and 696 ring samples
   * - functional maps from the sign-off's voltage files, run again
     - pass: VDD 2.64 / 3.30 mV (0.31%), VSS 2.50 / 3.13 mV (0.29%) at the peak / at 1.25 times
   * - shift supply drop at 1.25 times its peak, run again
     - pass: 42.8 mW at the peak, analysed at 53.5 mW; VDD 2.08 mV (0.19%), VSS 1.78 mV (0.16%)

The layout picture ``doc/sdvmux32/layout.png`` and the four maps of ``doc/sdvmux32/`` are drawn
from this layout and this run.
