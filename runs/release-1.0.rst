Release run release-1.0
=======================

Release 1.0 was judged by one ``make`` invocation on a fresh clone of commit 3716969 (the
commit that holds the record of ``signoff-4`` in ``runs/signoff.csv``; its layout inputs are those
of 7e04006), with an empty ``build/``::

  make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It ran synthesis, every layout stage, the ECO stage, the GDS and the hand-off views, then the whole
sign-off ``signoff run signoff/sdvmux.toml -j 12 --release`` and every own check of
``make signoff``. It started at 12:30:48 and ended with exit status 0 after 119 minutes (its first 11 minutes
beside the end of a CI run):

* synthesis to the hand-off views: 30 minutes;
* the whole sign-off: 4,276 s (71 minutes), ending::

    SIGNOFF PASS sdvmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

* the own checks: 1,122 s (19 minutes), 826 s of them in the shift supply-drop solve.

``--release`` applies the release bars, under which an open item fails; ``signoff/pending`` is
empty. Its ``record`` check compared the run's 15 figures with ``runs/signoff.csv`` (written by
``signoff-4``) and found each equal to its record.

Difference from the closure run
-------------------------------

The routed DEF of this run is byte for byte that of ``closure-3`` in ``signoff-4`` and of the
trial run ``eco-3`` (sha256 408f6ed6...), so the flow repeats at its pinned thread counts. Every
figure of the sign-off is the one of ``signoff-4`` (``runs/signoff-4.rst``): functional setup
+0.415 ns and hold +0.093 ns, 58.1 mW, supply drop 0.24% on each rail at the peak, mutants 90% and
95%. The verdicts differ only in ``record``: ``signoff-4`` wrote the figures (not applicable as a
check there), and this run compared them (passed), so 30 checks passed here against 29.

Own checks
----------

Every own check of ``make signoff`` passed, with the figures of ``signoff-4``:

* floorplan and scan targets: utilization 53.84%, 12 chains of 1,519 or 1,520 flops (0.07%),
  groups 4,512 / 4,687 / 4,529 / 4,506 (4.02%), 4 lockups at the 4 crossings;
* scan shift through all 12 chains, 18,234 flops;
* hold buffers 2.38% of cell area;
* views: every check. The fast timing view has the fast corner's clock-to-output, for example
  1.548 ns against 3.578 ns in the slow view for ``egress0_tdata[0]`` at the smallest slew and
  load, since each view is written in a session with its corner alone;
* chain table against the chain file;
* four-state reset simulation, 3,340 core and 696 ring samples;
* functional maps from the sign-off's voltage files: VDD 3.29 mV (0.30%), VSS 3.25 mV (0.30%) at
  1.25 times the peak;
* shift drop at 1.25 times its peak of 41.5 mW: VDD 1.94 mV (0.18%), VSS 1.73 mV (0.16%).

The maps that this run drew are the same, byte for byte, as those committed from ``signoff-4``.
