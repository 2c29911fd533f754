closure-8: sdvmux with one change record for each egress lane
=============================================================

Release 2.1 changes the RTL in two places (commit 0aa843b). The session controller keeps one change
record for each egress lane in place of four for the whole block, so a stalled modulator holds only
the JOINs and LEAVEs of its own lane. The ring node's access fields and the core's access result
lose their asynchronous resets, so a reset of one clock domain no longer clears data that the other
domain is taking. The record count stays four, and synthesis gives 1,216 um2 more cell area than
release 2.0 (2,887,882 against 2,886,666 um2 with the macros, the tool's estimate).

A change of the RTL gives a new netlist, so the layout was made again with the whole flow on the
frozen outline and taps, not as an ECO on ``closure-7``.

Run
---

``make final`` on commit 0aa843b, four threads (eight for the router), then the ECO and final
stages again on commit 5f46940. The first ECO stage stopped on its clock entries of ``closure-7``:

::

  Error: eco.tcl, 156 eco: clock buffer clkbuf_6_3_0__001311_ drives 2 loads, not one

The entries name buffers and nets of release 2.0's tree, which the new tree does not have in the
same places. They moved to ``eco/closure-7/eco_sdvmux.tcl``, outside the flow, where they still
rebuild ``closure-7`` at commit 6f72ff9. Without them the ECO stage found nothing to repair, and the
router ended with no violation.

Results
-------

Our session on the routed layout (the router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - closure-7, setup / hold
     - closure-8, setup / hold
   * - func slow / fast
     - +0.836 / +0.087 (sign-off)
     - +0.637 / +0.075 (hold at the fast corner)
   * - shift fast
     - +0.097 hold (sign-off)
     - +7.533 / +0.084
   * - capture fast
     - +0.079 hold (sign-off)
     - +22.614 / +0.084

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-7
     - closure-8
   * - cells in the layout (fill, decap and taps left out)
     - 87,384
     - 87,330
   * - utilization of the frozen outline
     - 52.71%
     - 52.91%
   * - hold cells
     - 1.45%
     - 1.71%
   * - core registers' clock arrival, earliest / latest (ns, ``make group-latency``)
     - 2.109 / 2.429
     - 2.209 / 2.518 (group means 2.370 / 2.386 / 2.378 / 2.327)
   * - worst data slew, slow corner, our session
     - 1.529 ns, input C of ``_055606_``
     - 1.613 ns, input A of ``_087199_``

The spread of the core registers' clock arrival is 0.309 ns without ECO entries, against 0.321 ns
on ``closure-7`` with its two entries and 0.381 ns on ``closure-6`` without them, so the new tree
needs no entry of its own.

The worst functional setup paths at the slow corner end in lane 1's PMT rewrite
(``rewritten_data``, +0.64 ns); none passes through the changed logic. The hold repair put in more cells
than on ``closure-7`` (1.71% of cell area against 1.45%), and with them the cell area rose by
about 13,000 um2, most of the 0.20 points of utilization. The worst data slew is at an
``sg13g2_inv_2`` in the session controller's row write data (staging row or row hold, toward the
PID map), driven by a ``sg13g2_buf_1`` that the placement's rebuffering put in
(``gpl_rebuffer12297``).

Checks
------

* ``make equiv``: the placed netlist is proved equal to the RTL of commit 0aa843b (the equivalence
  checker: EQUIVALENT, exit 0).
* ``scripts/check_reset_crossings.py`` on the final netlist passes; the request and acknowledge
  synchronizers are printed. On release 2.0's final netlist (a rebuild of commit 6f72ff9, whose DEF
  is byte for byte ``closure-7``'s) it fails on 12 registers.
* The floorplan and scan checks pass but for the utilization band, our listed miss.

The whole sign-off of this layout is ``signoff-10`` (``runs/signoff-10.rst``).
