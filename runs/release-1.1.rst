Release run release-1.1
=======================

Release 1.1 was judged by one ``make`` invocation on a fresh clone of commit b06f868 (the commit
that holds the record of ``signoff-5`` in ``runs/signoff.csv``; its layout inputs are those of
9cde36c), with an empty ``build/``::

  make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It ran synthesis, every layout stage, the ECO stage, the GDS and the hand-off views, then the whole
sign-off ``signoff run signoff/sdvmux.toml -j 12 --release`` and every own check of
``make signoff``. It started at 20:58:33 and ended with exit status 0 after 6,939 s (116 minutes),
beside a CI run for its first 57 minutes:

* synthesis to the hand-off views: 29 minutes;
* the whole sign-off: 4,096 s (68 minutes), ending::

    SIGNOFF PASS sdvmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

* the own checks: about 19 minutes, 804 s of them in the shift supply-drop solve.

``--release`` applies the release bars, under which an open item of the sign-off fails. The one
row of ``signoff/pending``, ``targets.utilization``, is our own; the sign-off does not read it, and
our floorplan check must fail on exactly that item. Its ``record`` check compared the run's
figures with ``runs/signoff.csv`` (written by ``signoff-5``) and passed all 17 items.

Difference from the closure run
-------------------------------

The routed DEF of this run is byte for byte that of ``closure-4`` in ``signoff-5`` (sha256
f7cdf975...), so the flow repeats at its pinned thread counts. Every figure of the sign-off is the
one of ``signoff-5`` (``runs/signoff-5.rst``): functional setup +0.504 ns and hold +0.100 ns,
57.2 mW, supply drop 0.23% at the peak, mutants 90% and 95%. The verdicts differ only in
``record``, so 30 checks passed here against 29.

Own checks
----------

Every own check of ``make signoff`` passed, with the figures of ``signoff-5``:

* floorplan and scan targets: the listed miss alone, utilization 53.37% against at most 52.0%;
  12 chains of 1,519 or 1,520 flops (0.07%), groups 4,512 / 4,687 / 4,529 / 4,506 (4.02%),
  4 lockups at the 4 crossings;
* scan shift through all 12 chains, 18,234 flops;
* hold buffers 1.29% of cell area;
* views: every check, with the least early clock-to-output margin at the fast corner 0.060 ns
  (``session_status[27]``);
* chain table against the chain file;
* four-state reset simulation;
* functional maps from the sign-off's voltage files: VDD 2.99 mV (0.28%), VSS 3.11 mV (0.29%) at
  1.25 times the peak;
* shift supply drop: 41.5 mW at the peak, VDD 1.95 mV (0.18%), VSS 1.73 mV (0.16%) at 1.25 times.

Not checked
-----------

The kit's extra DRC rules and density were not run (``decks.extra_rules`` is false at this size),
and the SRAMs are black boxes to DRC and LVS. The timing views hold the functional mode only.
