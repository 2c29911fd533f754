Whole sign-off of closure-5: SIGNOFF PASS
=========================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on the build of commit ab4459a that
made ``closure-5`` (``runs/closure-5.rst``), beside the RTL bench run of the same commit for its
first hour. The whole sign-off (``signoff run signoff/sdvmux.toml -j 8 --record``) took 6,669 s
(111 minutes) and ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote its 15 figures to ``runs/signoff.csv``, in place of those of ``signoff-5``.
Every own check of ``make signoff`` passed after it (below). ``signoff/pending`` holds one row of
our own, ``targets.utilization``, which the sign-off does not read; the floorplan check must fail
on exactly that item, and it did.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-5 (closure-4)
     - signoff-6 (closure-5)
   * - synthesis
     - 68,022 cells, 18,234 registers (71,573 with buffers and ties)
     - 65,572 cells, 18,234 registers (68,153 with buffers and ties)
   * - cells in the layout
     - 90,112
     - 88,334
   * - cell area, utilization
     - 1.865 mm2, 53.37%
     - 1.833 mm2, 52.86%
   * - wire
     - 7.64 m, 772,620 vias
     - 7.03 m, 727,356 vias; no router marker
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same
   * - coverage, mutants
     - lines 99.35%, branches 98.43%; 90% and 95%
     - the same; survivors 17, 19, 28 and 107 as before
   * - power in the sustained run
     - 57.2 mW (clock 16.1, macros 9.1)
     - 56.4 mW (clock 15.4, macros 9.1)
   * - supply drop at the peak
     - 2.49 mV (0.23%)
     - 2.27 mV (0.21%), limit 1.6%
   * - clocks
     - skew 0.369 ns, slew 74 ps, port skew 0.221 ns
     - skew 0.406 ns, slew 74 ps, mean latency 2.72 ns, port skew 0.241 ns (limit 0.5 ns)
   * - DRC, LVS
     - no violation (the kit's extra rules left out), SRAMs as black boxes
     - the same

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.485 / +0.316     +1.327 / +0.194     +1.799 / +0.099
shift    +3.697 / +0.316     +6.303 / +0.198     +7.772 / +0.113
capture  +19.921 / +0.316    +22.023 / +0.194    +22.620 / +0.099
=======  ==================  ==================  ==================

Functional setup at the slow corner is +0.485 ns (+0.504 in ``signoff-5``, +0.415 in release
1.0). Its worst path runs from ``egress1_tready`` to ``g_lane[1].u_egress_lane.out_word[25]``,
through the port's input buffer, which the hold repair made a ``sg13g2_dlygate4sd3_1``
(0.68 ns): the hazard of ``signoff-5`` on another lane. The report lists the five worst paths of
each group, all of them from ``egress1_tready`` and ``egress3_tready``, so the PID maps' address
paths have +0.508 ns or more; our own session gives +0.584 ns for them (``runs/closure-5.rst``).
The worst hold is +0.099 ns (func and capture, fast corner), against +0.100 ns in ``signoff-5``
and +0.093 ns in release 1.0.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.py --frozen``)
     - the listed miss alone: utilization 52.86%, at most 52.0%. Passed: outline 1.4989, 172 / 152 /
       122 / 30 pins, macro keep-outs and orientation, 12 chains of 1,519 or 1,520 flops (0.07%),
       groups 4,512 / 4,687 / 4,529 / 4,506 (4.02%), 4 lockups, Metal1 to Metal5
   * - scan shift through all 12 chains
     - pass, 18,234 flops
   * - hold buffers
     - pass, 3,114 cells, 30,446 um2, 1.66% of cell area
   * - views (``scripts/check_views.py``)
     - pass, every check; least clock-to-output margin at the slow corner 1.207 ns
       (``egress2_tdata[17]``), least early clock-to-output margin at the fast corner 0.153 ns
       (``egress0_tdata[26]``), least hold margin at the fast corner 0.082 ns
       (``session_command[49]``)
   * - chain table (``scripts/scan_table.py --check``)
     - pass
   * - four-state reset simulation
     - pass, 3,340 core and 696 ring samples
   * - functional maps from the sign-off's voltage files
     - pass: VDD 2.84 mV (0.26%), VSS 2.49 mV (0.23%) at 1.25 times the peak
   * - shift supply drop at 1.25 times its peak
     - pass: 39.9 mW at the peak, analysed at 49.9 mW; VDD 1.91 mV (0.18%), VSS 1.68 mV (0.16%)

``make`` took 135 minutes in all. The maps and the layout picture in ``doc/`` are drawn from this
run and ``closure-5``.
