closure-9: sdvmux with priority lookups for sources of whole packets
====================================================================

Release 2.2 changes the RTL in two units (commit a25cdd4). An ingress lane asks the lookup with
priority for a header that comes at least 47 cycles after its previous header, and withdraws any
other request that the lookup has not granted within 5 cycles, dropping its packet before the
lookup. The lookup grants priority requests first, leaves three counter-queue entries for them and
lets them pass the PMT hold (interface specification, "Ingress"). Synthesis gives 67,978 cells, of
which 18,277 are registers (44 more than release 2.1: eleven a lane), and 2,887,164 um2 with the
macros against 2,887,882 um2 for release 2.1 (the tool's estimate).

A change of the RTL gives a new netlist, which an ECO on ``closure-8`` cannot carry, so the layout
was made again with the whole flow on the frozen outline and taps.

Run
---

``make final`` on commit a25cdd4, four threads (eight for the router), in a build folder that
started empty. The router ended with no violation. The ECO stage found hold misses at the fast
corner in functional and capture mode (-0.021 and -0.011 ns), put in 289 hold cells and routed the
589 changed nets again with no violation.

Results
-------

Our session on the routed layout (the router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - closure-8, setup / hold
     - closure-9, setup / hold
   * - func slow / fast
     - +0.637 / +0.075 (hold at the fast corner)
     - +0.616 / +0.102 (hold at the fast corner)
   * - shift fast
     - +7.533 / +0.084
     - +7.408 / +0.102
   * - capture fast
     - +22.614 / +0.084
     - +22.807 / +0.102

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-8
     - closure-9
   * - cells in the layout (fill and decap left out)
     - 87,330
     - 87,805, of which 10 antenna diodes
   * - utilization of the frozen outline (``scripts/check_targets.py --frozen``)
     - 52.91%
     - 52.90%
   * - core registers' clock arrival, earliest / latest (ns, ``make group-latency``)
     - 2.209 / 2.518
     - 2.114 / 2.497 (group means 2.285 / 2.308 / 2.312 / 2.215)
   * - worst data slew, slow corner, our session
     - 1.613 ns, input A of ``_087199_``
     - 1.648 ns, input A of ``gpl_rebuffer10429``

The worst functional setup path at the slow corner runs from ``egress3_tready`` through the port's
branch buffer and two hold buffers that the tree stage's repair put on that branch
(``cts_hold_port_branch26976``, ``cts_setup_hold26957``, ``cts_setup_hold26958``, 0.30 ns together)
into lane 3's output word, +0.616 ns, above the requirement's +0.41 ns. No path of the changed
logic is among the worst. The core registers' arrivals spread over 0.383 ns (0.309 ns on
``closure-8``), with group 3 earlier than the others. The worst data slew comes from ``make data-slew``
(``scripts/worst_data_slew.tcl``, the largest slew at any input pin off the clock networks), which
gives 1.613 ns on ``closure-8``'s layout, as recorded there; the sign-off's electrical check judges
each pin against its own limit.

Checks
------

* ``make equiv``: the placed netlist is proved equal to the RTL of commit a25cdd4 (the equivalence
  checker: EQUIVALENT, exit 0).
* The floorplan and scan checks pass but for the utilization band, our listed miss. The chains
  hold 1,523 or 1,524 flops, the groups 4,522 / 4,698 / 4,540 / 4,517 flops (4.01% apart).
