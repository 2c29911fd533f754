Whole sign-off of closure-2: two checks fail
============================================

``signoff run signoff/sdvmux.toml -j 4 --record`` ran whole on ``closure-2`` (the layout of commit
91453d2) with the bench of commit aceed89, in 173 minutes beside other runs. It ended::

  SIGNOFF FAIL sdvmux (not signed off): 27 passed; failed: mutants, routing; not applicable:
  frozen, rebuilt, levels, faults, record

``record`` wrote its 15 figures to ``runs/signoff.csv``, in place of those of ``signoff-2``.

Failures
--------

* ``fail rules/Metal_Spacing/Metal1: 1 in .../routing/violations.txt: clknet_6_6__f__000931_ at
  1340.688 1366.793 um``. The router's own report after detailed routing of ``closure-2`` had no
  marker, and the KLayout deck of the same run (``drc``) passed. The net is a clock net of the
  tree of group 1. It was not repaired in this closure.
* ``fail all: 76.667 % (at least 85), 23 of 30 caught``. The draw of the new RTL holds four new
  survivors (0, 5, 9 and 30), which the bench of aceed89 did not reach. The tests of commits
  ba8355b and 09d4381 make each of them fail on a copy with its mutation.

Figures
-------

=========================  =================================================================
Item                       Result
=========================  =================================================================
cells                      71,573 synthesized with buffers, 94,971 in the layout
area                       1.888 mm2 of cells, 1.496 mm2 of macros, 53.74% of the core
wire                       7.68 m on Metal1 to Metal5
bench                      12 runs; latency 14 cycles, 47.0 cycles a packet
power, supply drop         58.1 mW in the sustained run; worst drop 2.63 mV (0.24%), limit 1.6%
clocks                     skew 0.344 ns, slew 77 ps, mean latency 2.77 ns; port skew 0.178 ns
drc, lvs                   no violation (the kit's extra DRC rules left out); SRAMs as black boxes
=========================  =================================================================

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.185 / +0.198     +1.262 / +0.148     +1.768 / +0.075
shift    +3.446 / +0.198     +6.107 / +0.148     +7.631 / +0.097
capture  +20.480 / +0.198    +21.816 / +0.148    +22.461 / +0.075
=======  ==================  ==================  ==================

Against ``signoff-2`` (route-5), the fast-corner hold rose from +0.069 to +0.097 ns in shift and
from +0.069 to +0.075 ns in capture, and the functional setup at the slow corner fell from +0.414
to +0.185 ns. Its worst path now runs from ``g_lane[0].u_ingress_lane.request_session[4]`` to the
address pins of ``u_lookup.u_pid_map_0``, whose cause has not been analysed; the router's final
stage had the egress ready path worst instead (``runs/closure-2.rst``), which the sign-off puts at
+0.369 ns against +0.569 ns in ``signoff-2``, because of the hold buffers described there. The functional maps drawn from this
run's voltage files (``scripts/ir_map --signoff-ir``) read VDD 3.28 mV and VSS 3.25 mV at 1.25
times the peak (0.30% each), and our own solve of the same layout gave 2.71 and 2.59 mV at 60.1 mW
at the peak against the sign-off's 2.63 and 2.60 mV at 58.1 mW.
