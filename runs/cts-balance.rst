Run cts-balance: hold buffers at their cause
============================================

The hold repair of ``route-5`` (commit 9e9ce9a) added 7,680 buffers, 3.32% of the cell area:
6,157 at the clock tree stage for 1,910 endpoints and 1,517 at global routing. ``runs/route-3.rst``
put most of them down to the ring tree, which ends a ns before the core's in test mode. We read the
paths again. On the tree stage's database of ``route-5``, with its hold buffers removed, we counted
the endpoints within the repair's 0.1 ns margin by launch and capture clock and by unit.

.. list-table:: Endpoints under 0.1 ns of hold slack before repair, ``route-5`` tree stage
   :header-rows: 1

   * - Scene
     - Endpoints
     - Largest classes
   * - func fast
     - 1,377
     - ingress lane 0 into its PMT rewrite (300), lookup into ingress lane 2 (207), controller into
       the lookup's macros (138), within the controller (124)
   * - capture fast
     - 1,745
     - ingress lane 0 into its PMT rewrite (285), ring node into the configuration registers (244),
       lookup into ingress lanes 2, 0 and 3 (205, 166, 152)
   * - shift fast
     - 457
     - within the controller (124), input ports into ingress lane 1 (43), within the lookup (39)

The ring's paths are one class in one mode. Most of the rest cross between stagger groups in every
mode, functional included. PMT rewrite 0 sits in group 2, ingress lane 0 in group 0, and so on, as
the groups are balanced by flop count. A worst functional path, from
``g_lane[0].u_ingress_lane.result_kept[172]`` to ``g_lane[0].u_pmt_rewrite.map_output[65]`` with no
logic between, missed by 0.141 ns at the fast corner. Its launch clock reached the flop at 1.027 ns
through group 0's mux, and its capture clock at 1.382 ns through group 2's, whose mux output came
0.27 ns later (0.636 against 0.369 ns). The tree builder balances core_clk through the five clock
muxes by its own delay model, which put the tree at 131 ps of skew, while the timer found the
registers 416 ps apart. The scan clocks' paths to the muxes are not balanced at all.

Fix
---

``flow/cts.tcl`` gained a group balance after the tree and the early macro clocks. For each mode
it measures the median clock arrival at the registers below each mux, at the slow corner, and
puts buffers on the mux input of each earlier tree until its median is within 0.04 ns of the
latest one's: core_clk's input for the functional mode and the scan clock's for the test modes,
the ring's mux included. ``7_cts_groups.rpt`` records each tree.

.. list-table:: ``7_cts_groups.rpt`` of cts-balance (ns, slow corner)
   :header-rows: 1

   * - Mode
     - Mux
     - Median before
     - After
     - Buffers
   * - func
     - groups 0, 1, 3
     - 2.465, 2.469, 2.461
     - 3.061, 3.065, 3.056
     - 6 each
   * - func
     - group 2
     - 3.021
     - 3.021
     - 0
   * - capture
     - groups 0, 1, 3
     - 2.514, 2.401, 2.508
     - 2.909, 2.897, 2.904
     - 4, 5, 4
   * - capture
     - group 2
     - 2.852
     - 2.852
     - 0
   * - capture
     - ring
     - 1.616
     - 2.907
     - 13

Result
------

``cts-balance`` took the placed database of ``route-5`` (same RTL and netlist, commit 9e9ce9a with
the new tree stage) through the tree, routing, the ECO stage and the final stage, at four threads
(six for routing).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5
     - cts-balance
   * - endpoints repaired at the tree stage
     - 1,910
     - 1,366
   * - hold buffers at the tree stage
     - 6,157
     - 3,485
   * - hold buffers at global routing
     - 1,517
     - 1,973
   * - hold buffers in the final layout
     - 7,680 (58,732 um2, 3.32%)
     - 5,421 (42,138 um2, 2.40%)
   * - cells in the final layout
     - 89,709
     - 87,425
   * - final stage setup / hold, func slow (ns)
     - +0.453 / +0.223
     - +0.353 / +0.239
   * - final stage hold, func fast (ns)
     - +0.077
     - +0.044
   * - final stage hold, shift and capture fast (ns)
     - +0.065
     - +0.088

The figures of the final stage come from the router's extraction and its two corners. What is
left before repair is, by the same count, mostly the controller's paths into the lookup's SRAM
inputs (their hold times reach 0.64 ns at the fast corner), short paths inside the controller and
the lookup, and the input ports. The functional setup slack of the final stage fell by 0.1 ns, on
egress lane 0's output register, which is the kind of path that led before as well (egress lane 2
then). The sign-off was not run on this layout; the closure run repeats the comparison on the
RTL with PMT sections over several packets. The shift supply drop was not solved on this layout.
