Scan chains and shift stagger
=============================

Every flop of ``sdvmux`` is a mux-D scan flop with asynchronous reset, and the flops form
12 chains between ``scan_in[11:0]`` and ``scan_out[11:0]``. Shift runs in four stagger
groups whose clocks rise 6 ns apart in the 50 ns shift period, so that the tester supply
never sees every flop switch on one edge. Chains are balanced within 1% and the groups
within 5% of each other in flop count. A chain passes from one group or clock domain to
another only through a lockup latch.

Synthesis maps registers to plain flops. The floorplan flow swaps them for their scan twins
after the power grid (``flow/scan_swap.tcl``), and stitches the chains by location after
the first global placement (``flow/scan_stitch.tcl``). Both scripts work on the loaded
database.

Stagger groups
--------------

A flop's group is that of the clock mux at the root of its clock, found by walking back
from its clock pin through buffers, inverters and clock gates. In test mode each mux passes
its scan clock.

.. list-table::
   :header-rows: 1

   * - group
     - clock mux
     - scan clock
     - shift rise, fall (ns)
     - logic
   * - 0
     - ``u_core_clock_mux_0``
     - ``scan_clk0``
     - 0, 25
     - ingress lane 0, its PMT rewrite and buffer, egress lane 0, part of the common units
   * - 1
     - ``u_core_clock_mux_1``
     - ``scan_clk1``
     - 6, 31
     - lane 1 units, part of the common units
   * - 2
     - ``u_core_clock_mux_2``
     - ``scan_clk2``
     - 12, 37
     - lane 2 units, part of the common units
   * - 3
     - ``u_core_clock_mux_3``, ``u_ring_clock_mux``
     - ``scan_clk3``
     - 18, 43
     - lane 3 units, part of the common units, the ring domain

The ring domain shifts on ``scan_clk3`` and counts in group 3, but it is a clock domain of
its own, so chains enter and leave it through a lockup latch like any other crossing.

The groups are balanced in the RTL, by the clock that the flops of each common unit (lookup,
session controller, crossbar, program list, configuration registers) take. The stitch prints
the count of every group and of every unit within it, and when the groups differ by more than
5% (largest less smallest, over the smallest) it also prints how many flops of common units
must move from which group to which.

Chains
------

The stitch orders each domain's flops in a serpentine of horizontal bands, lays the domains
end to end in the order group 0, 1, 2, 3 and ring, and cuts the sequence into 12 chains of
equal length. Each serpentine starts at the side where the one before it ended, so a chain
that crosses from one group into the next crosses between neighbouring flops. Within a
chain, each run of one domain is then reordered by nearest neighbour, starting from the
chain's ``scan_in`` pin and then from the end of the run before. With the groups balanced,
chains 0 to 2 are in group 0, chains 3 to 5 in group 1 and so on, and the chains at a group
boundary hold one crossing each.

A synchronizer's first stage (the ``meta`` flop of ``sync_2ff`` and ``reset_sync``) is always
followed by its own second stage in the same chain. Its output then drives only that stage,
and no chain ends on it.

``scan_in[i]`` drives the SCD pin of chain i's first flop. The RTL drives ``scan_out`` from a
constant through a port buffer; the stitch moves that buffer's input to the chain's last flop,
or adds a buffer where there is none, and removes the constant once nothing else uses it.

The stitch writes the chain description as JSON to the path in the Tcl variable
``scan_chain_file``, which the placement stage sets to ``build/pnr/scan_chains.json``
(``build/scan/chains.json`` where it is unset). It holds the group counts and, for
each chain, its ports, groups, length in flops, lockup latches (with the domains they join)
and the ordered elements, flops and latches, named as in the DEF.

Lockup latches
--------------

Each crossing gets an ``sg13g2_dllrq_1`` with RESET_B tied high and GATE_N on the launching
flop's clock net, so it is transparent while that clock is low. Group a launches on its
rising edge at 6a ns and the latch passes the new bit at 6a + 25 ns.

* Into a later group b, without a latch, the capture edge at 6b ns follows the launch by
  6(b − a) ns, so the new bit would race through unless the path were 6 to 18 ns long. With
  the latch, the capture edge still sees the old bit because 6b < 6a + 25, and the new bit
  has 25 + 6(b − a) ns to reach the next capture edge.
* Into an earlier group, the path has 50 − 6(a − b) ns without a latch. With one it still has
  25 − 6(a − b) ns, at least 7 ns.
* Between the ring domain and group 3, both on ``scan_clk3`` in shift, the two clock trees are
  built apart, and the latch turns a race on one edge into half a period of margin.

The latch does not add a shift cycle: a chain of n flops delivers its first bit at
``scan_out`` after exactly n shift edges, whatever its lockups.

Shift and capture
-----------------

1. Set ``test_mode`` to 1. The clock muxes pass the scan clocks and the reset synchronizers
   are bypassed, so ``core_rst_n`` and ``ring_rst_n`` reach the flops directly. Hold both
   resets high.
2. Set ``scan_en`` to 1. Every scan flop loads SCD, every clock gate is forced open through
   its SCE pin, and the SRAMs are held idle.
3. Shift with ``scan_clk0`` to ``scan_clk3`` rising at 0, 6, 12 and 18 ns of the 50 ns period,
   each high for 25 ns, for as many cycles as the longest chain holds flops. Shorter chains
   take leading padding bits.
4. Capture: set ``scan_en`` to 0 and pulse all four scan clocks in phase at 20 MHz.
5. Set ``scan_en`` to 1 and shift the response out while the next pattern shifts in.

The test pins are timed against the scan clock of the flop behind them, with 40% of the
period each way, as in the shift constraints.

.. list-table::
   :header-rows: 1

   * - port
     - timed against
     - window
   * - ``scan_in[i]``
     - clock of chain i's first flop
     - changes between 0 and 20 ns after that clock's rising edge
   * - ``scan_out[i]``
     - clock of chain i's last flop
     - valid 30 ns after that clock's rising edge, held until its next one
   * - ``scan_en``, ``test_mode``
     - ``scan_clk0``
     - change between 0 and 20 ns after its rising edge

A tester that drives every scan input at one time can do so between 18 and 20 ns of the
period, which lies in every group's window. It can strobe every scan output between 48 and
50 ns. No lockup latch is needed at a chain's ports, because each port is timed against the
group of the flop it meets.

Checks
------

``scripts/scan_shift_sim.py`` builds a Verilator bench around a netlist of the flow, with cell
models read from the kit's Liberty and its own model of the clock gates, which the Liberty
describes only by a state table. It applies the shift protocol above from a random start
state, shifts a random 128-bit pattern into every chain and checks that each bit leaves
``scan_out`` exactly the chain's length in shift cycles later. A missing lockup into a later
group shows as a chain one cycle short.

.. code-block:: sh

   python3 scripts/scan_shift_sim.py --netlist NETLIST.v --chains build/pnr/scan_chains.json

With ``--vcd FILE`` it also writes the netlist's activity over the shift, which gives the
shift peak for the IR maps (random data on every chain).

``scripts/check_targets.py`` reads a placed or routed DEF, traces every chain from
``scan_in`` to ``scan_out`` through buffers and lockups, and checks it with the flow's
settings against the floorplan and scan targets:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - outline
     - die width over height is 1.5 within 0.5%
   * - utilization
     - cell and macro area over the core area (the rows' extent), 50 to 54%. It fails only
       with ``--frozen``, once the outline is frozen, and is reported before that.
   * - pin sides
     - ``ingress*`` west, ``egress*`` east, ``session_*``, ``ring_*``, ``core_clk`` and
       ``core_rst_n`` south, ``scan_*`` and ``test_mode`` north, and no port without a rule
   * - macro keep-outs
     - every macro side away from the die edge has a halo, a placement blockage or a row
       cut back from it
   * - macro orientation
     - no macro is turned by 90 degrees, so its Metal4 supply pins cross the Metal5 stripes,
       and more than half of the cells on its signal nets (clock and nets of over 64
       terminals aside) lie on its pin side of the line through its centre
   * - scan chains
     - at most 12 chains, each from ``scan_in[i]`` to ``scan_out[i]``, with every scan flop on
       one
   * - chain balance
     - chain lengths within 1% (longest less shortest, over the shortest)
   * - stagger groups
     - group flop counts within 5%, measured the same way
   * - lockup crossings
     - every group or domain change along a chain passes a lockup on the launching clock
       with RESET_B tied high, and no chain ends on a synchronizer's first stage
   * - chain file
     - the chain description agrees with the traced chains, name for name
   * - routing layers
     - the flow's ``set_routing_layers -signal`` range, the signal pins and any signal
       wiring stay at or below Metal5

.. code-block:: sh

   python3 scripts/check_targets.py --def build/pnr/5_global.def \
       --chains build/pnr/scan_chains.json --settings flow/floorplan.tcl [--frozen]

It prints each check with PASS or FAIL and its figure, and exits non-zero on a failure or on
input that it cannot read. Both scripts were seen to fail on bad inputs kept in
``tests/cases``. The layout in ``tests/cases/targets/bad.def`` fails all eleven checks, and
``--expect-fail tests/cases/targets/bad_failures.txt`` turns that into a self-test that passes
only when exactly those checks fail. The netlist in ``tests/cases/scan_shift`` passes the
simulation, while its copy without one lockup and a chain file with one length wrong each fail
it.

Results
-------

The figures below come from the first placement of the full design by the flow (stages
``5_global`` and ``6_place`` in ``build/pnr``), at a point where the ring node held no flops
yet. They will move as the units fill in.

.. list-table::
   :header-rows: 1

   * - group
     - scan flops
     - units
   * - 0
     - 2,316
     - lane 0 (2,290), ``u_crossbar`` (24), ``u_core_reset_sync`` (2)
   * - 1
     - 5,791
     - ``u_lookup`` (3,501), lane 1 (2,290)
   * - 2
     - 4,607
     - ``u_session_controller`` (2,317), lane 2 (2,290)
   * - 3
     - 2,361
     - lane 3 (2,290), ``u_program_list`` (71)

The groups differ by 150%, far over the 5% limit, so the stagger target is not met. The mean
is 3,769 flops, and each lane slice brings 2,290 of them, so every group needs about 1,480
flops of common units. The lookup and the session controller must be split between groups.
The stitch's plan moves 1,453 flops from group 1 to group 0, 569 from group 1 to group 3 and
838 from group 2 to group 3.

The 12 chains hold 1,256 or 1,257 flops each (0.08% apart). Chains 1, 6 and 10 cross from
one group into the next through ``scan_lockup_1_0``, ``scan_lockup_6_0`` and
``scan_lockup_10_0``, and the chain wire between flops is 294 mm after global placement.
The target check passes every check but the stagger groups on ``6_place.def``, and the scan
shift simulation of ``6_place.v`` passes all 12 chains.

Not covered
-----------

* Patterns and fault coverage: no ATPG has been run.
* The ``scan_en`` buffer tree is left to the flow's repair after stitching.
* Hold on scan paths within a group rests on the flow's hold repair in the shift mode.
