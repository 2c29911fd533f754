Run closure-2: the closure layout
=================================

``closure-2`` is the layout of commit 91453d2, the RTL of PMT sections over several packets with
the lookup's session channel array at ``clog2(CHANNELS)`` bits and the reserved status bits
registered again (``runs/closure-1.rst``), on the frozen outline, with the redrawn grid and the
group balance of the tree stage. ``make handoff`` took 30 min from synthesis to the views (4
threads, 8 for routing). The bench, model and documents changed after it without touching the
layout's inputs, so the layout is also that of every later commit of this closure.

Layout
------

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1 (b82f402)
     - closure-2 (91453d2)
   * - synthesized cells with buffers, registers
     - 73,307, 18,482
     - 71,584, 18,234
   * - cells in the final layout
     -
     - 94,971 (1.888 mm2)
   * - utilization of the frozen core
     - 54.29% (over 54%)
     - 53.74%
   * - stagger groups (flops)
     - 4,716 / 4,687 / 4,529 / 4,550, 4.13%
     - 4,512 / 4,687 / 4,529 / 4,506, 4.02%
   * - chains
     - 12 of 1,540 or 1,541
     - 12 of 1,519 or 1,520, 0.07%
   * - hold buffers
     - 5,006, 2.08% of the cell area
     - 5,429, 2.23% of the cell area
   * - final stage setup, func slow (router's extraction, ns)
     - +0.478
     - +0.189
   * - final stage hold, func / capture fast (ns)
     - +0.029 / +0.010
     - +0.086 / +0.086

The tree stage's group balance (``7_cts_groups.rpt``) found group 2 late again in functional mode
(2.935 ns against 2.402 to 2.466 ns) and put five buffers on each other core mux, and two to four
on the scan inputs in test mode, eleven on the ring's. In ``closure-1`` the builder had left the
functional groups within 6 ps, so only the test modes were balanced there.

Functional setup
----------------

The worst functional path of the final stage runs from ``egress0_tready`` into
``g_lane[0].u_egress_lane.out_word[31]``, at +0.189 ns:

* in the layout's own constraints the input delay of 5.4 ns counts from a lane 1 ingress register
  that the clock reaches at 2.893 ns at the slow corner, while the output word flop is reached at
  2.458 ns, so the path loses 0.435 ns to the spread of the tree (the sign-off picks its own
  reference register, 0.29 ns after the output flop with its derates);
* six hold buffers (``hold30301`` to ``hold30306``) after the port's input buffer add 0.61 ns.
  They were put in for the test modes, where the reference register of ``scan_clk0`` is reached
  0.155 ns before ``ready_seen`` at the fast corner (+0.180 ns of hold left there), and they sit
  before the net splits, so the setup path to the output word takes them too.

This path fell below the +0.41 ns of ``signoff-2``. The sign-off of this layout (``signoff-3``)
puts it at +0.369 ns and finds another path worst, at +0.185 ns (``runs/signoff-3.rst``). A repair
that moved the hold buffers onto the ``ready_seen`` branch alone would give back about 0.6 ns on
this path; it was not tried in this closure.

Own checks
----------

Run from the commands of ``make signoff`` on ``closure-2`` (the sign-off ran beside them):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``scripts/check_targets.py``)
     - pass: outline 1.4989, utilization 53.74%, pins on their edges, keep-outs, orientation,
       12 chains, groups 4.02%, 4 lockups at the 4 crossings, Metal1 to Metal5
   * - chain table (``scripts/scan_table.py --check``)
     - pass, after the table was redrawn from this layout
   * - hold buffers
     - pass, 2.23%
   * - views (``scripts/check_views.py``)
     - pass, every check
   * - scan shift through all 12 chains
     - pass, 18,234 flops
   * - four-state reset simulation
     - pass, 3,340 core and 696 ring samples
   * - shift supply drop at 1.25 times its peak
     - pass: 41.5 mW at the peak, VDD 1.93 mV (0.18%), VSS 1.72 mV (0.16%)
   * - our functional solve, as a cross-check (``make ir-crosscheck``)
     - 60.1 mW at the peak; VDD 2.71 mV, VSS 2.59 mV at the peak (0.31% and 0.30% at 1.25 times)
