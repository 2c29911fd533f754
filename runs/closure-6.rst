closure-6: sdvmux with the hold repair's port rule and the tree's mux fix
=========================================================================

Release 1.2's layout ``closure-5`` had two faults of the flow, both found on it. Its worst path
(+0.485 ns at the sign-off) ran from ``egress1_tready`` through the port's input buffer, which the
hold repair had made a ``sg13g2_dlygate4sd3_1`` for the hold of the ``ready_seen`` branch, into the
output word of lane 1. And group 2's clock tree was 0.50 ns late before the group balance, so
every other group was delayed to match (``runs/cts-groups.rst``). ``closure-6`` is ``sdvmux`` built
again with both mended. The RTL, constraints, macros, outline and taps are release 1.2's.

Changes
-------

* Hold repair (``flow/hold.tcl``, used by the tree, routing and ECO stages). Before each repair,
  every load behind an input port's split (the port buffer's output net, with two to eight loads)
  gets a buffer of its own (``port_branchN``). The port's net, its buffer and the split are then
  kept out of the repair (dont-touch), so a hold delay can only go on a branch, in front of the
  loads that need it. Two earlier forms were tried on the way and dropped: keeping only the port
  nets and buffers out let the repair put its delay cell right behind the buffer, still on both
  branches; keeping the split out without the branch buffers left the ingress data flops on the
  split unreachable (-0.12 ns of hold at global route).
* Early macro clocks (``flow/cts.tcl``) no longer take a clock mux's output as a candidate.

Run
---

``make final`` on commit 0d019f1, four threads (eight for the router). The floorplan, pins, grid,
scan stitch and placement DEFs are byte for byte those of ``closure-5``; the layout differs from
the tree stage on. The ECO stage found nothing to repair.

Results
-------

Our session on the routed layout (router's extraction), slack in ns:

.. list-table::
   :header-rows: 1

   * - Scene
     - setup, closure-5
     - setup, closure-6
     - hold, closure-5
     - hold, closure-6
   * - func slow
     - +0.456
     - +0.718
     - +0.300
     - +0.218
   * - func fast
     - +1.753
     - +1.857
     - +0.072
     - +0.077
   * - shift slow / fast
     - 
     - +3.366 / +7.520
     - 
     - +0.218 / +0.077
   * - capture slow / fast
     - 
     - +21.060 / +22.910
     - 
     - +0.204 / +0.077

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-5
     - closure-6
   * - Cells in the layout (fill and decap left out)
     - 88,334, 1,832,698 um2
     - 87,384, 1,823,095 um2
   * - Utilization of the frozen outline
     - 52.86%
     - 52.71%
   * - Hold cells (the check's count, with the port branch buffers)
     - 3,114, 30,446 um2 (1.66%)
     - 2,547, 26,376 um2 (1.45%)
   * - Group balance buffers, functional mode
     - 15
     - 0
   * - Register clock arrival, mean by group 0 / 1 / 2 / 3 (ns, ``make group-latency``)
     - 2.727 / 2.818 / 2.760 / 2.749
     - 2.214 / 2.281 / 2.264 / 2.219
   * - Ring domain mean arrival (ns)
     - 1.338
     - 1.354

On every ready port the branch to ``ready_seen`` now carries the delay cell and the branch into the
output word a ``sg13g2_buf_1``, for example::

   egress1_tready -> input20073 (sg13g2_buf_2)
     cts_hold_port_branch26891 (sg13g2_buf_1) -> lane 1's output word logic
     cts_hold_port_branch26893 (sg13g2_dlygate4sd3_1) -> g_lane[1].u_egress_lane.ready_seen D

The worst functional setup path at the slow corner is now lane 3's PMT rewrite
(``rewritten_data[19]``, +0.72 ns), and lane 1's output word follows at +0.74 ns. The whole
sign-off of this layout is ``signoff-7`` (``runs/signoff-7.rst``).

Not done
--------

Utilization stays above 52.0%, and no other change of area was tried in this run.
