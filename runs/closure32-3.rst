closure32-3: sdvmux32 with priority lookups for sources of whole packets
========================================================================

``closure32-3`` is ``sdvmux32`` on its frozen outline and taps, made with the whole flow from the
RTL of release 2.2 (commit a25cdd4: priority lookups for headers of sources of whole packets, and
a 5-cycle limit on every other request; ``runs/closure-9.rst``). Synthesis gives 72,017 cells, of
which 19,397 are registers (44 more than release 2.1), and 2,973,381 um2 with the macros against
2,968,217 um2 for release 2.1 (the tool's estimate). The ECO stage of ``sdvmux32`` has no entries.

Run
---

``make final-sdvmux32`` on commit a25cdd4, four threads (eight for the router), in a build folder
that started empty. The router ended with no violation and the ECO stage found nothing to repair.
The whole sign-off of that layout failed one item of its electrical check::

  fail port_buffers: 4 ports meet logic with no buffer or pad between: ingress0_tuser[1],
  ingress0_tuser[3], ingress0_tuser[4], ingress0_tuser[7]

At global placement each of these ports drove a buffer of the placement's rebuffering, so the port
buffering of the detailed placement stage passed them by; that stage's repair then took the buffer
out and joined the lane's ``request_session`` input gate (an ``sg13g2_a22oi_1``) to the port. The
ECO stage now finds every input port whose net reaches a pin other than a buffer, inverter, delay
cell or antenna diode, counts it as a miss and puts a buffer of its own beside the port (commit
4817e07). ``make final-sdvmux32`` on 4817e07 redid the ECO and final stages: the four ports got
their buffers, and the round's hold repair (``repair_hold 0.05``, which a repair round always runs)
put in 365 hold cells. The router ended with no violation. On the routed ``sdvmux`` layout the rule finds
no port.

Results
-------

Our session on the routed layout (the router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - closure32-2, setup / hold
     - closure32-3 before the ECO round
     - closure32-3
   * - func slow / fast
     - +0.527 / +1.749, +0.195 / +0.074
     - +0.688 / +1.887, +0.181 / +0.057
     - +0.687 / +1.887, +0.205 / +0.103
   * - shift slow / fast
     - +3.396 / +7.530, +0.243 / +0.081
     - +3.709 / +7.611, +0.220 / +0.057
     - +3.709 / +7.611, +0.285 / +0.103
   * - capture slow / fast
     - +21.290 / +22.718, +0.237 / +0.081
     - +20.358 / +22.829, +0.181 / +0.057
     - +20.357 / +22.829, +0.205 / +0.103

.. list-table::
   :header-rows: 1

   * - Figure
     - closure32-2
     - closure32-3
   * - cells in the layout (fill and decap left out)
     - 91,848
     - 92,352, of which 6 antenna diodes (91,983 before the ECO round)
   * - utilization of the frozen outline (``scripts/check_targets.py --frozen``)
     - 51.64%
     - 51.78% (51.74% before the ECO round)
   * - core registers' clock arrival, earliest / latest (ns, ``make group-latency``, before the
       ECO round, which leaves the tree as it is)
     - 2.150 / 2.439
     - 2.030 / 2.402 (group means 2.134 / 2.164 / 2.148 / 2.159)
   * - worst data slew, slow corner (``make data-slew``, before the ECO round)
     - 1.465 ns, input A2 of ``_077815_``
     - 1.459 ns, input A of ``_092100_``

The worst functional setup path at the slow corner is the lookup's channel select: from lane 2's
``request_prior`` through the pick among the requests, the session's channel in the channel array
and its live version, to bit 8 of the PID maps' address, +0.687 ns. The priority term is new on
this path, which ran from ``request_valid`` before; the slack is 0.16 ns more than that of
``closure32-2``'s worst path. Before the ECO round the worst hold at the fast corner, +0.057 ns in
every mode, was at the scan data input of the lookup's state queue; the round's hold repair raised
it to +0.103 ns. The core registers' arrivals spread over 0.372 ns (0.289 ns on ``closure32-2``).

Checks
------

* ``make equiv-sdvmux32``: the placed netlist is proved equal to the RTL of commit a25cdd4 at 32
  channels (the equivalence checker: EQUIVALENT, exit 0). The final netlist, with the port
  buffers, is compared with the RTL by the sign-off's equivalence check in ``signoff32-3``.
* Every floorplan and scan check passes on the final layout, the utilization band included. The
  chains hold 1,616 or 1,617 flops, the groups 4,876 / 4,900 / 4,779 / 4,842 flops (2.53% apart).
