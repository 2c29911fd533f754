Run closure-1: the first layout with PMT sections over several packets
======================================================================

``closure-1`` is the layout of commit b82f402 (the RTL of PMT sections over several packets, with
the redrawn grid of 720dc7c and the group balance of c2cc668), from synthesis to GDS on the frozen
outline in 26 min (4 threads, 8 for routing). Synthesis gave 73,307 cells with buffers and 18,482
registers. We ran the layout checks of the sign-off on it (``signoff run ... --only`` size,
equivalence, structure, crossings, placement, macros, grid, routing, antenna, power, IR, DRC, LVS,
corners, parasitics, slack, clocks, electrical, SDC, constraints, exceptions and goals; 44 min)
and the project's floorplan, scan and view checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
   * - setup slack, func slow / typ / fast (ns)
     - +0.555 / +1.362 / +1.799
   * - hold slack, func / shift / capture at the fast corner (ns)
     - +0.038 / +0.110 / +0.023
   * - supply drop at the peak
     - 2.57 mV (0.24%) at 58.6 mW
   * - hold buffers
     - 5,006 (39,948 um2, 2.08% of the cell area)
   * - utilization of the frozen core
     - 54.29%

Two checks failed:

* ``structure``: ``fail constant_output: 8 constant outputs not listed under [[allow]] what =
  "constant_output": session_status[0], ...``. The change had turned the reserved low byte of the
  status word into constants, to save 27 cells, so those ports had no register and, in the
  Liberty views, no arc (``session_status[0]: timed against core_clk and has no rising_edge (late)
  arc from it``). The reserved bits are registered again.
* Our floorplan check: ``FAIL utilization: 54.29% of a core of 6.297 mm2 (cells 1.923 mm2, macros
  1.496 mm2), target 50 to 54%``. The change added 7,108 synthesized cells after the outline was
  frozen. The lookup's session channel array held 6 bits a session where 24 channels need 5, so
  it now holds ``clog2(CHANNELS)`` bits (1,636 cells and 256 registers fewer), and lane 2's
  section parse fields moved to group 3 to keep the stagger groups within 5%.

``goals`` also reported the bench's figures as not measured, since the bench was not part of this
run. Both fixes went into commit 91453d2, laid out as ``closure-2``.
