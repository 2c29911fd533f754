Release run release-1.2
=======================

Release 1.2 was judged by one ``make`` invocation on a fresh clone of commit fe21ff2 (the commit
that holds the record of ``signoff-6`` in ``runs/signoff.csv``; its layout inputs are those of
ab4459a), with an empty ``build/``::

  make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=12

It ran synthesis, every layout stage, the ECO stage, the GDS and the hand-off views, then the whole
sign-off ``signoff run signoff/sdvmux.toml -j 12 --release`` and every own check of
``make signoff``. It started at 03:07 and ended with exit status 0 after 8,317 s (139
minutes), beside the end of a CI run and our functional supply-drop solve (``irx-closure-5``):

* synthesis to the hand-off views: 38 minutes;
* the whole sign-off: 4,638 s (77 minutes), ending::

    SIGNOFF PASS sdvmux: 30 passed; not applicable: frozen, rebuilt, levels, faults

* the own checks: 23 minutes.

``--release`` applies the release bars, under which an open item of the sign-off fails. The one
row of ``signoff/pending``, ``targets.utilization``, is our own; the sign-off does not read it, and
our floorplan check must fail on exactly that item, which it did. Its ``record`` check compared
the run's figures with ``runs/signoff.csv`` (written by ``signoff-6``) and passed all 17 items.

Difference from the closure run
-------------------------------

The routed DEF of this run is byte for byte that of ``closure-5`` in ``signoff-6`` (sha256
0a3fb9b7...), so the flow repeats at its pinned thread counts. Every figure of the sign-off is the
one of ``signoff-6`` (``runs/signoff-6.rst``): functional setup +0.485 ns and hold +0.099 ns,
56.4 mW, supply drop 0.21% at the peak, mutants 90% and 95%. The verdicts differ only in
``record``, so 30 checks passed here against 29.

Own checks
----------

Every own check of ``make signoff`` passed, with the figures of ``signoff-6``:

* floorplan and scan targets: the listed miss alone, utilization 52.86% against at most 52.0%;
  12 chains of 1,519 or 1,520 flops (0.07%), groups 4,512 / 4,687 / 4,529 / 4,506 (4.02%),
  4 lockups at the 4 crossings;
* scan shift through all 12 chains, 18,234 flops;
* hold buffers 1.66% of cell area (3,114 cells, 30,446 um2);
* views: every check, with the least hold margin at the fast corner 0.082 ns
  (``session_command[49]``);
* chain table against the chain file;
* four-state reset simulation, 3,340 core and 696 ring samples;
* functional maps from the sign-off's voltage files: VDD 2.84 mV (0.26%), VSS 2.49 mV (0.23%) at
  1.25 times the peak;
* shift supply drop: 39.9 mW at the peak, VDD 1.91 mV (0.18%), VSS 1.68 mV (0.16%) at 1.25 times.

Not checked
-----------

The kit's extra DRC rules and density were not run (``decks.extra_rules`` is false at this size),
and the SRAMs are black boxes to DRC and LVS. The timing views hold the functional mode only.
