closure32-1: the closing layout of sdvmux32
===========================================

``closure32-1`` is the derivative ``sdvmux32`` (32 channels) on its frozen outline
(``flow/outline_sdvmux32.tcl``, 3283.68 x 2192.40 um, sized from ``sizing-32``), built with the
same flow as ``closure-6``: the hold repair's port rule and the tree's mux fix of
``runs/closure-6.rst`` and ``runs/cts-groups.rst`` are in.

Run
---

``make final-sdvmux32`` on commit 0d019f1, four threads (eight for the router). The ECO stage
found nothing to repair.

Results
-------

Our session on the routed layout (router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - setup
     - hold
   * - func slow / fast
     - +0.784 / +1.879
     - +0.166 / +0.065
   * - shift slow / fast
     - +3.603 / +7.615
     - +0.267 / +0.087
   * - capture slow / fast
     - +20.161 / +22.909
     - +0.166 / +0.065

.. list-table::
   :header-rows: 1

   * - Figure
     - sizing-32
     - closure32-1
   * - Outline
     - 3288.00 x 2192.40 um (not frozen)
     - 3283.68 x 2192.40 um (frozen)
   * - Cells in the layout (fill and decap left out)
     - 91,389, 1,936,471 um2
     - 91,075, 1,934,724 um2
   * - Utilization
     - 51.58%
     - 51.63%, inside the band of 51.5% to 52.0%
   * - Hold cells (with the port branch buffers)
     - 1.28% (without them)
     - 2,578, 25,556 um2 (1.32%)
   * - Functional setup at the slow corner, our session
     - +0.336 ns
     - +0.784 ns
   * - Scan
     - 12 chains, groups 2.54% apart
     - 12 chains of 1,612 or 1,613 flops, groups 4,866 / 4,889 / 4,768 / 4,831 (2.54%), 4 lockups
   * - Register clock arrival, mean by group 0 / 1 / 2 / 3 (ns)
     - 2.268 / 2.303 / 2.268 / 2.256
     - 2.333 / 2.386 / 2.347 / 2.335
   * - Ring domain mean arrival (ns)
     - 1.488
     - 1.366

Every floorplan and scan check passed, the utilization band included. The tree stage found the
four groups within 0.04 ns of each other in functional mode and added no balance buffer; in
capture mode it brought groups 1 to 3 and the ring to group 0's median with 15 buffers.

The worst functional setup paths at the slow corner end in lane 0's output word (+0.78 ns). On
every ready port the delay cell stands on the ``ready_seen`` branch alone, as on ``closure-6``.
The whole sign-off of this layout is ``signoff32-1`` (``runs/signoff32-1.rst``).
