closure32-2: sdvmux32 with one change record for each egress lane
=================================================================

``closure32-2`` is ``sdvmux32`` on its frozen outline and taps, made with the whole flow from the
RTL of release 2.1 (commit 0aa843b: one change record for each egress lane, and ring access data
without resets; ``runs/closure-8.rst``). The ECO stage of ``sdvmux32`` has no entries, so the flow
is that of ``closure32-1``.

Run
---

``make final-sdvmux32`` on commit 0aa843b, four threads (eight for the router). The router ended
with no violation and the ECO stage found nothing to repair.

Results
-------

Our session on the routed layout (the router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - closure32-1, setup / hold
     - closure32-2, setup / hold
   * - func slow / fast
     - +0.784 / +1.879, +0.166 / +0.065
     - +0.527 / +1.749, +0.195 / +0.074
   * - shift slow / fast
     - +3.603 / +7.615, +0.267 / +0.087
     - +3.396 / +7.530, +0.243 / +0.081
   * - capture slow / fast
     - +20.161 / +22.909, +0.166 / +0.065
     - +21.290 / +22.718, +0.237 / +0.081

.. list-table::
   :header-rows: 1

   * - Figure
     - closure32-1
     - closure32-2
   * - cells in the layout (fill, decap and taps left out)
     - 91,075
     - 91,848
   * - utilization of the frozen outline
     - 51.63%
     - 51.64%
   * - hold cells
     - 1.32%
     - 1.17%
   * - core registers' clock arrival, earliest / latest (ns, ``make group-latency``)
     - 2.192 / 2.569
     - 2.150 / 2.439 (group means 2.258 / 2.321 / 2.324 / 2.241)
   * - worst data slew, slow corner, our session
     - 1.510 ns (``GATE`` of a clock gate of the lookup's counter queue)
     - 1.465 ns, input A2 of ``_077815_``

The worst functional setup path at the slow corner runs from ``egress1_tready`` through the port's
hold delay cell (``cts_hold_port_branch29577``, an ``sg13g2_dlygate4sd2_1`` of 0.33 ns) into lane
1's output word, +0.527 ns. The hold repair put the port's delay on the branch toward the output
word on this layout, where on ``closure32-1`` it stood on the ``ready_seen`` branch alone. The
slack stays above the requirement's +0.41 ns. No path of the changed logic is among the worst.

Checks
------

* ``make equiv-sdvmux32``: the placed netlist is proved equal to the RTL of commit 0aa843b at 32
  channels (the equivalence checker: EQUIVALENT, exit 0).
* ``scripts/check_reset_crossings.py`` on the final netlist passes, with the request and
  acknowledge synchronizers printed.
* Every floorplan and scan check passes, the utilization band included.

The whole sign-off of this layout is ``signoff32-2`` (``runs/signoff32-2.rst``).
