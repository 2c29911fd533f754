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

Results
-------

Our session on the routed layout (the router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - closure32-2, setup / hold
     - closure32-3, setup / hold
   * - func slow / fast
     - +0.527 / +1.749, +0.195 / +0.074
     - +0.688 / +1.887, +0.181 / +0.057
   * - shift slow / fast
     - +3.396 / +7.530, +0.243 / +0.081
     - +3.709 / +7.611, +0.220 / +0.057
   * - capture slow / fast
     - +21.290 / +22.718, +0.237 / +0.081
     - +20.358 / +22.829, +0.181 / +0.057

.. list-table::
   :header-rows: 1

   * - Figure
     - closure32-2
     - closure32-3
   * - cells in the layout (fill and decap left out)
     - 91,848
     - 91,983, of which 6 antenna diodes
   * - utilization of the frozen outline (``scripts/check_targets.py --frozen``)
     - 51.64%
     - 51.74%
   * - core registers' clock arrival, earliest / latest (ns, ``make group-latency``)
     - 2.150 / 2.439
     - 2.030 / 2.402 (group means 2.134 / 2.164 / 2.148 / 2.159)
   * - worst data slew, slow corner (``make data-slew``)
     - 1.465 ns, input A2 of ``_077815_``
     - 1.459 ns, input A of ``_092100_``

The worst functional setup path at the slow corner is the lookup's channel select: from lane 2's
``request_prior`` through the pick among the requests, the session's channel in the channel array
and its live version, to bit 8 of the PID maps' address, +0.688 ns. The priority term is new on
this path, which ran from ``request_valid`` before; the slack is 0.16 ns more than that of
``closure32-2``'s worst path. The worst hold at the fast corner, +0.057 ns in every mode, is at the
scan data input of the lookup's state queue (``u_state_queue.g_entry[3].data[55]``); the flow's
repair aims at +0.1 ns and left these few ends short of it. The core registers' arrivals spread
over 0.372 ns (0.289 ns on ``closure32-2``).

Checks
------

* ``make equiv-sdvmux32``: the placed netlist is proved equal to the RTL of commit a25cdd4 at 32
  channels (the equivalence checker: EQUIVALENT, exit 0).
* Every floorplan and scan check passes, the utilization band included. The chains hold 1,616 or
  1,617 flops, the groups 4,876 / 4,900 / 4,779 / 4,842 flops (2.53% apart).
