signoff-9: whole sign-off of closure-7, SIGNOFF PASS
====================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on a fresh clone of commit 504389f with an
empty build, beside the release run of ``sdvmux32`` (``runs/release-2.0.rst``), CI's run of the same
commit and our functional supply-drop solve (``irx-closure-7``). It ran synthesis, every layout
stage, the ECO stage with ``sdvmux``'s two clock entries, the GDS and the hand-off views, then the
whole sign-off ``signoff run signoff/sdvmux.toml -j 6 --record`` and every own check. The routed
DEF is byte for byte that of ``closure-7`` (sha256 c1d395f14b173d12...), built on another machine
of the same kind, so the flow repeats there at its pinned thread counts.

The sign-off took 7,527 s (125 minutes) and ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote the 15 figures of ``sdvmux`` to ``runs/signoff.csv``. Every own check passed, and
``make`` ended with exit status 0. ``sdvmux`` is signed off on ``closure-7``.

The gate-level check passed all 24 items, among them the switchover run from the all-ones start on
both netlists, which failed in ``signoff-7``. The design is release 1.2's; the bench's rule for the
order of a flip PAT and a data packet was mended (``doc/verification.rst``, "Switchover from the
all-ones start").

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-6 (closure-5, release 1.2)
     - signoff-7 (closure-6)
     - signoff-9 (closure-7)
   * - synthesis
     - 65,572 cells, 18,234 registers
     - the same netlist
     - the same netlist
   * - cells in the layout, area, utilization
     - 88,334, 1.833 mm2, 52.86%
     - 87,384, 1.823 mm2, 52.71%
     - 87,384, 1.823 mm2, 52.71%
   * - wire
     - 7.03 m, 727,356 vias
     - 7.03 m, 725,617 vias; no router marker
     - 7.03 m, 725,650 vias; no router marker
   * - bench
     - latency 14 cycles, 47.0 cycles a packet
     - the same; 12 runs in 24.2 s
     - the same; 12 runs in 15.1 s
   * - coverage, mutants
     - 99.35% / 98.43%; 90%, 95%
     - 99.35% / 98.56%; 90%, 95%
     - 99.35% / 98.56%; 27 of 30 (90%) and 19 of 20 (95%); survivors 17, 19, 28, 107
   * - power in the sustained run
     - 56.4 mW (clock 15.4, macros 9.1)
     - 56.1 mW (clock 15.3, macros 9.0)
     - 56.1 mW (clock 15.3, macros 9.0)
   * - supply drop at the peak
     - 2.27 mV (0.21%)
     - 2.19 mV (0.20%)
     - 2.19 mV (0.20%)
   * - clocks
     - skew 0.406 ns, slew 74 ps, latency 2.72 ns, port skew 0.241 ns
     - skew 0.433 ns, slew 72 ps, latency 2.29 ns, port skew 0.265 ns
     - skew 0.336 ns, slew 72 ps, latency 2.29 ns, port skew 0.187 ns
   * - gate-level simulation
     - 24 of 24
     - 22 of 24 (switchover from all ones failed on both netlists)
     - 24 of 24
   * - DRC, LVS, antennas
     - no violation (extra rules left out)
     - the same
     - the same

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.836 / +0.265     +1.545 / +0.172     +1.946 / +0.087
shift    +3.569 / +0.265     +6.217 / +0.172     +7.759 / +0.097
capture  +20.912 / +0.265    +22.651 / +0.172    +22.955 / +0.079
=======  ==================  ==================  ==================

Functional setup at the slow corner is +0.836 ns (+0.485 ns in release 1.2), from ``egress1_tready``
to ``g_lane[1].u_egress_lane.out_word[4]``. The worst hold is +0.079 ns (capture, fast corner, from
``u_session_controller.row_hold[58]`` to the data input of ``u_lookup.u_pid_map_1``), and
+0.087 ns in functional mode (into the data input of egress buffer 0's SRAM), both positive and
both below release 1.2's +0.099 ns; a hold round that would lift it costs more area than 1.2's
utilization allows (``runs/closure-7.rst``, "Hold").

The two clock entries of the ECO stage brought the clock skew from 0.433 to 0.336 ns and the port
skew from 0.265 to 0.187 ns, both now better than release 1.2's 0.406 and 0.241 ns. The latest
port register is still ``g_lane[1].u_ingress_lane.request_session[0]``, now at 2.392 ns against a
mean of 2.205 ns. ``core_clk``'s mean arrival at the slow corner is 2.205 ns, and the scan clocks'
(the stagger groups') 2.223, 2.269, 2.289 and 2.229 ns. The worst data slew in our session on the
routed layout (slow corner, functional mode, nominal SPEF, the largest slew at any input pin that
is not a clock pin) is 1.529 ns at input C of ``_055606_``, as on ``closure-6``.

Own checks
----------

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
     - pass, every check; least clock-to-output margin at the slow corner 1.361 ns
       (``egress2_tdata[15]``), least early clock-to-output margin at the fast corner 0.103 ns
       (``egress1_tdest[1]``), least hold margin at the fast corner 0.096 ns (``ingress2_tuser[6]``)
   * - chain table, four-state reset simulation
     - pass; 3,340 core and 696 ring samples
   * - functional maps from the sign-off's voltage files
     - pass: VDD 2.19 / 2.74 mV (0.25%), VSS 1.95 / 2.44 mV (0.23%) at the peak / at 1.25 times
   * - shift supply drop at 1.25 times its peak (our solve)
     - pass: 39.7 mW at the peak, analysed at 49.6 mW; VDD 1.91 mV (0.18%), VSS 1.68 mV (0.16%)

Our own functional solve on the same build (``make ir-crosscheck``, ``irx-closure-7``) gave
58.2 mW and VDD 2.32 / VSS 2.10 mV at the peak (0.27% / 0.24% at 1.25 times), within 0.15 mV of
the sign-off's.

The layout picture ``doc/layout.png`` and the four maps ``doc/ir_*.png`` are drawn from this layout
and run.
