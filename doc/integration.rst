Integration notes
=================

These notes are for the chip team that places ``sdvmux`` in the edge QAM chip. The ports and their
behaviour are specified in ``doc/interface.rst``, and the plan with its floorplan and clocking is in
``doc/plan.rst``.

Outline and pins
----------------

The outline is a 3:2 rectangle fixed at RTL freeze, 3201.12 x 2135.70 um (6.837 mm2). Ingress pins are on the west edge, egress pins
on the east edge, the session port, the ring, ``core_clk`` and ``core_rst_n`` on the south edge and
the test pins on the north edge. Signals use Metal1 to Metal5. The block's grid uses Metal5 and
TopMetal1, and the chip's TopMetal2 straps feed it only at six taps a rail, three on each of the
north and south edge buses, at x = W/6, W/2 and 5W/6. Nothing else may feed the grid, and the
chip's straps must keep 5 um between TopMetal2 lines that are wider than 5 um and run side by side
for over 50 um.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block, each way
   * - ingress lanes
     - ``core_clk``
     - 3.8 ns
   * - egress lanes, data, dest, valid, last
     - ``core_clk``
     - 5.4 ns output delay
   * - egress lanes, ready
     - ``core_clk``
     - 5.4 ns input delay
   * - session port
     - ``core_clk``
     - 3.3 ns
   * - register ring
     - ``ring_clk``
     - 16 ns
   * - test pins
     - the scan clock that times them
     - 40% of its period

The budgets count from the mean clock arrival at the block's port registers. ``ring_clk`` is
asynchronous to ``core_clk``. Every input goes to a register and every output comes from one.

Test protocol
-------------

``test_mode`` selects the scan clocks for the four stagger groups and bypasses both reset
synchronizers, so the tester drives ``core_rst_n`` and ``ring_rst_n`` directly.

* Shift: ``scan_en`` high, ``scan_clk0`` to ``scan_clk3`` at 20 MHz rising at 0, 6, 12 and 18 ns of
  each 50 ns period. The stagger spreads the supply current of the four groups. The chains are
  described in ``doc/scan.rst``.
* Capture: ``scan_en`` low. The four scan clocks are timed in phase at 20 MHz. They come from four
  tester channels, so their skew at the pins is not under the block's control. Each capture cycle
  therefore pulses one scan clock and holds the other three low. Data launched by another group is
  then static while it is captured, and tester skew between the clocks cannot cause a race.

SRAMs and the BIST ports
------------------------

The 11 SRAMs are the kit's macros. Their BIST ports are tied inactive, ``A_DLY`` and ``B_DLY`` are
tied high, and their enables are held low while ``scan_en`` is high. The tables are cleared by the
block itself after every core reset.
