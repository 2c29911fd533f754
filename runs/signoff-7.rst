signoff-7: whole sign-off of closure-6, gate-level switchover fails from an all-ones start
==========================================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on the build of commit 3e00536 (layout
inputs of 0d019f1, the layout ``closure-6`` of ``sdvmux``), beside the whole sign-off of
``sdvmux32`` (``signoff32-1``). The sign-off (``signoff run signoff/sdvmux.toml -j 6 --record``) took 8,443 s (141 minutes) and
ended::

  SIGNOFF FAIL sdvmux (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record

So ``sdvmux`` is not signed off on ``closure-6``. ``record`` still wrote the 15 figures of
``sdvmux`` to ``runs/signoff.csv``; they are kept there because they are the figures of the layout
that main builds, and a later run of main is compared with them.

The failing check
-----------------

``gatesim`` passed 22 of its 24 items and failed two, the switchover run on the synthesized and on
the final netlist, both from the all-ones start (memories and the bench's variables filled with
ones, ``$urandom`` reseeded)::

  fail synth/test=switchover: fails from ones: BENCH FAIL ...
  fail final/test=switchover: fails from ones: BENCH FAIL ...
  ERROR at 163480 ns, core cycle 19616: egress lane 1: data packet at cycle 19570 went ahead of
  the PAT of channel 8 flip 3 (status at cycle 19212)

The same run fails in the same way on the RTL: the sign-off's RTL bench binary with
``+verilator+seed+1 +test=switchover +verilator+rand+reset+1`` ends with the same error at the same
cycle. So the layout is not the cause. The RTL of ``sdvmux`` is release 1.2's, whose gate-level runs
passed in ``signoff-6`` with the bench of that release. The bench of 2.0 starts each run with two
ring reads in place of the scan of ``CAPACITY`` from channel 24, so every later stimulus falls in
other cycles, and this start reaches a case that no earlier run reached: a data packet of channel 8
left egress lane 1 ahead of the PAT of the channel's third flip, in the step where a JOIN on a
stalled lane answers in time. Whether the RTL breaks the ordering rule of the interface
specification there or the scoreboard misjudges the case has not been analysed. The run stays in
the bench as it is, and the item is open. ``sdvmux32`` passed all 24 gate-level items.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-6 (closure-5, release 1.2)
     - signoff-7 (closure-6)
   * - synthesis
     - 65,572 cells, 18,234 registers
     - the same netlist
   * - cells in the layout, area, utilization
     - 88,334, 1.833 mm2, 52.86%
     - 87,384, 1.823 mm2, 52.71%
   * - wire
     - 7.03 m, 727,356 vias
     - 7.03 m, 725,617 vias; no router marker
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same; 12 runs in 24.2 s
   * - coverage, mutants
     - 99.35% / 98.43%; 90%, 95%
     - 99.35% / 98.56%; 27 of 30 (90%) and 19 of 20 (95%); survivors 17, 19, 28, 107
   * - power in the sustained run
     - 56.4 mW (clock 15.4, macros 9.1)
     - 56.1 mW (clock 15.3, macros 9.0)
   * - supply drop at the peak
     - 2.27 mV (0.21%)
     - 2.19 mV (0.20%)
   * - clocks
     - skew 0.406 ns, slew 74 ps, latency 2.72 ns, port skew 0.241 ns
     - skew 0.433 ns, slew 72 ps, latency 2.29 ns, port skew 0.265 ns
   * - DRC, LVS, antennas
     - no violation (extra rules left out)
     - the same

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.831 / +0.265     +1.542 / +0.172     +1.945 / +0.084
shift    +3.569 / +0.265     +6.217 / +0.172     +7.759 / +0.097
capture  +20.913 / +0.265    +22.651 / +0.172    +22.955 / +0.076
=======  ==================  ==================  ==================

Functional setup at the slow corner is +0.831 ns (+0.485 ns in release 1.2). The worst path runs
from ``egress1_tready`` to ``g_lane[1].u_egress_lane.out_word[4]``, now through the port's buffer and
its branch's plain ``sg13g2_buf_1``. The worst hold is +0.076 ns (capture, fast corner) and
+0.084 ns in functional mode, below release 1.2's +0.099 ns, though positive everywhere; the clock
skew and the port skew are also a little worse than in release 1.2. Every check but ``gatesim``
passed. The worst data slew at the slow corner in our session is 1.529 ns, at input C of
``_055606_`` (``sg13g2_nand3b_1``), against 1.368 ns on ``closure-5``.

Own checks
----------

``make signoff`` ran every own check after the sign-off. The two drop maps failed on a fault of
our Makefile (the maps' image folder was set after the list of checks, so both got an empty
``--images``), mended in commit 7de1ee4; both maps were then run by hand on the same layout and
run. ``make`` itself ended with a failure, for the sign-off and for those two maps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.py --frozen``)
     - the listed miss alone: utilization 52.71%, outside the band of 51.5% to 52.0%; every other
       item passed (12 chains of 1,519 or 1,520 flops, groups 4.02% apart, 4 lockups)
   * - scan shift through all 12 chains
     - pass, 18,234 flops
   * - hold cells
     - pass, 2,547 cells, 26,376 um2, 1.45% of cell area
   * - views (``scripts/check_views.py``)
     - pass, every check; least clock-to-output margin at the slow corner 1.387 ns
       (``egress2_tdata[15]``), least early clock-to-output margin at the fast corner 0.089 ns
       (``egress1_tdest[1]``), least hold margin at the fast corner 0.107 ns (``ingress2_tuser[6]``)
   * - chain table, four-state reset simulation
     - pass; 3,340 core and 696 ring samples
   * - functional maps from the sign-off's voltage files, run by hand
     - pass: VDD 2.19 / 2.74 mV (0.25%), VSS 1.95 / 2.44 mV (0.23%) at the peak / at 1.25 times
   * - shift supply drop at 1.25 times its peak, run by hand
     - pass: 39.7 mW at the peak, analysed at 49.6 mW; VDD 1.91 mV (0.18%), VSS 1.68 mV (0.16%)

The layout picture ``doc/layout.png`` and the four maps ``doc/ir_*.png`` are drawn from this layout
and run.
