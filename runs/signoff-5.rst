Whole sign-off of closure-4: SIGNOFF PASS
=========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` ran on the build of commit 9cde36c that
made ``closure-4`` (``runs/closure-4.rst``). The whole sign-off
(``signoff run signoff/sdvmux.toml -j 12 --record``) took 4,222 s (70 minutes) and ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote its 15 figures to ``runs/signoff.csv``, in place of those of ``signoff-4``. Every
own check of ``make signoff`` passed after it (below), and ``make`` took 90 minutes in all.
``signoff/pending`` holds one row of our own, ``targets.utilization``, which the sign-off does not
read; the floorplan check must fail on exactly that item, and it did.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-4 (closure-3)
     - signoff-5 (closure-4)
   * - cells in the layout
     - 95,665
     - 90,112
   * - cell area, utilization
     - 1.894 mm2, 53.84%
     - 1.865 mm2, 53.37%
   * - wire
     - 7.68 m, 793,986 vias
     - 7.64 m, 772,620 vias; no router marker
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same
   * - coverage, mutants
     - lines 99.35%, branches 98.43%; 90% and 95%
     - the same; survivors 17, 19, 28 and 107 as before
   * - power in the sustained run
     - 58.1 mW (clock 16.8, macros 9.1)
     - 57.2 mW (clock 16.1, macros 9.1)
   * - supply drop at the peak
     - 2.64 / 2.60 mV (0.24%)
     - 2.49 mV (0.23%), limit 1.6%
   * - clocks
     - skew 0.345 ns, slew 77 ps, port skew 0.180 ns
     - skew 0.369 ns, slew 74 ps, mean latency 2.35 ns, port skew 0.221 ns (limit 0.5 ns)
   * - DRC, LVS
     - no violation (the kit's extra rules left out), SRAMs as black boxes
     - the same

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.504 / +0.324     +1.337 / +0.188     +1.807 / +0.100
shift    +3.485 / +0.324     +6.182 / +0.189     +7.723 / +0.104
capture  +20.640 / +0.324    +22.251 / +0.188    +22.684 / +0.100
=======  ==================  ==================  ==================

Functional setup at the slow corner rose from +0.415 to +0.504 ns. Its worst path now runs from
``egress0_tready`` to ``g_lane[0].u_egress_lane.out_word[31]``, through the port's input buffer,
which the hold repair made a ``sg13g2_dlygate4sd3_1`` (0.63 ns). The address paths of the PID maps,
the worst of ``signoff-4``, have +0.746 ns. The worst hold rose from +0.093 to +0.100 ns.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.py --frozen``)
     - the listed miss alone: utilization 53.37%, at most 52.0%. Passed: outline 1.4989, 172 / 152 /
       122 / 30 pins, macro keep-outs and orientation, 12 chains of 1,519 or 1,520 flops (0.07%),
       groups 4,512 / 4,687 / 4,529 / 4,506 (4.02%), 4 lockups, Metal1 to Metal5
   * - scan shift through all 12 chains
     - pass, 18,234 flops
   * - hold buffers
     - pass, 2,552 cells, 24,035 um2, 1.29% of cell area
   * - views (``scripts/check_views.py``)
     - pass, every check; least clock-to-output margin at the slow corner 1.362 ns
       (``egress0_tdata[3]``), least early clock-to-output margin at the fast corner 0.060 ns
       (``session_status[27]``), least hold margin at the fast corner 0.137 ns
       (``ingress0_tdata[7]``)
   * - chain table (``scripts/scan_table.py --check``)
     - pass
   * - four-state reset simulation
     - pass, 3,340 core and 696 ring samples
   * - functional maps from the sign-off's voltage files
     - pass: VDD 2.99 mV (0.28%), VSS 3.11 mV (0.29%) at 1.25 times the peak
   * - shift supply drop at 1.25 times its peak
     - pass: 41.5 mW at the peak, analysed at 51.9 mW; VDD 1.95 mV (0.18%), VSS 1.73 mV (0.16%)

The least early clock-to-output margin at the fast corner fell from 0.124 ns (``ingress1_tready``
in ``signoff-4``) to 0.060 ns (``session_status[27]``); it is still within the budget. The maps and
the layout picture in ``doc/`` are drawn from this run and ``closure-4``.
