Whole sign-off of closure-3: SIGNOFF PASS
=========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran on a fresh clone of commit 7e04006,
whose build had made ``closure-3`` from synthesis up (``runs/closure-3.rst``; its routed DEF is
byte for byte the DEF of the trial run ``eco-3``). The whole sign-off
(``signoff run signoff/sdvmux.toml -j 12 --record``) took 3,928 s (65 minutes), beside a CI run,
and ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote its 15 figures to ``runs/signoff.csv``, in place of those of ``signoff-3``. Every
own check of ``make signoff`` passed after it (below). ``signoff/pending`` is empty.

Figures
-------

=========================  =================================================================
Item                       Result
=========================  =================================================================
cells                      71,573 synthesized with buffers (68,022 without, 18,234 registers);
                           95,665 in the layout, fill, decap and taps aside
area                       1.894 mm2 of cells, 1.496 mm2 of macros, 53.84% of the core
wire                       7.68 m on Metal1 to Metal5, 793,986 vias; no router marker
bench                      12 runs; latency 14 cycles, 47.0 cycles a packet
coverage                   lines 99.35%, branches 98.43%
mutants                    27 of 30 (90%), control 19 of 20 (95%)
power                      58.1 mW in the sustained run (clock 16.8 mW, macros 9.1 mW)
supply drop                VDD 2.64 mV (0.24%), VSS 2.60 mV (0.24%) at the peak; limit 1.6%
clocks                     skew 0.345 ns, slew 77 ps, mean latency 2.77 ns; port skew 0.180 ns
drc, lvs                   no violation (the kit's extra DRC rules left out); SRAMs as black boxes
=========================  =================================================================

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.415 / +0.309     +1.368 / +0.187     +1.838 / +0.093
shift    +3.458 / +0.310     +6.113 / +0.199     +7.631 / +0.101
capture  +20.471 / +0.309    +21.814 / +0.187    +22.460 / +0.093
=======  ==================  ==================  ==================

Against ``signoff-3`` (closure-2): functional setup at the slow corner rose from +0.185 to
+0.415 ns, above the +0.41 ns that the closure keeps; the worst hold rose from +0.075 to
+0.093 ns (func and capture) and from +0.097 to +0.101 ns (shift); the routing check has no
marker; the mutants, run with the tests of 09d4381 and later, are caught at 90% and 95% as in
``mutants-1``. Power rose by 0.03 mW (58.08 to 58.10 mW) and the drop by 0.01 mV.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.py``)
     - pass: outline 1.4989, utilization 53.84%, 172 / 152 / 122 / 30 pins west / east / south /
       north, macro keep-outs and orientation, 12 chains of 1,519 or 1,520 flops (0.07%), groups
       4,512 / 4,687 / 4,529 / 4,506 (4.02%), 4 lockups at the 4 crossings, Metal1 to Metal5
   * - scan shift through all 12 chains
     - pass, 18,234 flops
   * - hold buffers
     - pass, 5,847 cells, 45,160 um2, 2.38% of cell area (2.23% on ``closure-2``)
   * - views (``scripts/check_views.py``)
     - pass, every check; least clock-to-output margin at the slow corner 1.029 ns
       (``egress2_tdata[11]``), least early clock-to-output margin at the fast corner 0.124 ns
       (``ingress1_tready``)
   * - chain table (``scripts/scan_table.py --check``)
     - pass
   * - four-state reset simulation
     - pass, 3,340 core and 696 ring samples
   * - functional maps from the sign-off's voltage files
     - pass: VDD 3.29 mV (0.30%), VSS 3.25 mV (0.30%) at 1.25 times the peak
   * - shift supply drop at 1.25 times its peak
     - pass: 41.5 mW at the peak, analysed at 51.9 mW; VDD 1.94 mV (0.18%), VSS 1.73 mV (0.16%)

``make signoff`` took 85 minutes in all and ended with exit status 0. The functional and shift
maps and the layout picture in ``doc/`` are drawn from this run and ``closure-3``.
