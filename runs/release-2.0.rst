Release run release-2.0
=======================

Release 2.0's derivative ``sdvmux32`` was judged by one ``make`` invocation on a fresh clone of
commit 504389f, with an empty ``build/``::

  make signoff-sdvmux32 SIGNOFF_ARGS=--release SIGNOFF_JOBS=6

It ran synthesis at 32 channels, every layout stage, the ECO stage (which has no entries for
``sdvmux32`` and found nothing to repair), the GDS and the hand-off views, then the whole sign-off
``signoff run signoff/sdvmux32.toml -j 6 --release`` and every own check of ``make signoff``. It
started at 16:21 and ended at 19:34 with no failed check and no error from ``make`` (193 minutes),
beside ``signoff-9``, a CI run of the same commit (``ci-504389f``) and our functional supply-drop
solve of ``sdvmux`` (``irx-closure-7``):

* synthesis to the hand-off views: 34 minutes;
* the whole sign-off: 8,293 s (138 minutes), ending::

    SIGNOFF PASS sdvmux32: 30 passed; not applicable: frozen, rebuilt, levels, faults

* the own checks: 1,246 s (21 minutes).

``--release`` applies the release bars, under which an open item of the sign-off fails.
``sdvmux32`` has no row in ``signoff/pending``. The ``record`` check compared the run's figures
with the rows of ``sdvmux32`` in ``runs/signoff.csv`` (written by ``signoff32-1``) and passed all
17 items.

Difference from the recorded sign-off
-------------------------------------

The bench differs from that of ``signoff32-1`` (commit 3e00536) by the flip PAT rule and the PMT
sections run's write-back close step on every lane; the layout inputs of ``sdvmux32`` are those of
``closure32-1`` but for the ECO stage's code, which makes no entry for this build. Every figure of
the sign-off equals that of ``signoff32-1`` (``runs/signoff32-1.rst``): functional setup +0.818 ns
and hold +0.078 ns, 58.6 mW, supply drop 2.64 mV (0.24%) at the peak, 51.63% utilization,
91,075 cells, 7.70 m of wire. The drop maps that this run drew are byte for byte those committed
from ``signoff32-1``. The verdicts differ in ``record``, so 30 checks passed here against 29, and
in the mutant check, which now catches 19 of 20 mutants in control logic (95%) against 18 of 20:
mutant 109 no longer survives. All mutants: 27 of 30 (90%, 1 more proved equivalent), survivors 17,
19, 28 and 107. Coverage: lines 99.50%, branches 98.69%. Every gate-level item passed (24 of 24).

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.818 / +0.262     +1.522 / +0.147     +1.941 / +0.078
shift    +3.802 / +0.277     +6.369 / +0.164     +7.822 / +0.084
capture  +20.106 / +0.262    +22.602 / +0.147    +22.910 / +0.078
=======  ==================  ==================  ==================

Clocks: skew 0.337 ns, port skew 0.182 ns, slew 77 ps at the typical corner, ``core_clk`` mean
arrival 2.344 ns at the slow corner.

Own checks
----------

Every own check of ``make signoff`` passed:

* floorplan and scan targets with the frozen outline: utilization 51.63%, inside the band of
  51.5% to 52.0%; 12 chains of 1,612 or 1,613 flops (0.06%), groups 4,866 / 4,889 / 4,768 / 4,831
  (2.54%), 4 lockups at the 4 crossings;
* scan shift through all 12 chains, 19,354 flops;
* hold buffers 1.32% of cell area (2,578 cells, 25,556 um2);
* views: every check, with least margins of 1.562 ns of clock-to-output at the slow corner
  (``egress0_tdest[0]``), 0.078 ns of early clock-to-output (``egress0_tdata[27]``) and 0.114 ns
  of hold (``ingress1_tdata[17]``) at the fast corner;
* chain table against the chain file;
* four-state reset simulation, 3,340 core and 696 ring samples;
* functional maps from the sign-off's voltage files: VDD 3.30 mV (0.31%), VSS 3.13 mV (0.29%) at
  1.25 times the peak;
* shift supply drop: 42.8 mW at the peak, VDD 2.08 mV (0.19%), VSS 1.78 mV (0.16%) at 1.25 times.

Not checked
-----------

The kit's extra DRC rules and density were not run (``decks.extra_rules`` is false at this size),
and the SRAMs are black boxes to DRC and LVS. The timing views hold the functional mode only. No
release run of ``sdvmux`` was made for 2.0; its whole sign-off is ``signoff-9``, with ``--record``.
