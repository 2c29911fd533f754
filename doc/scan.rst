Scan chains and shift stagger
=============================

Every flop of ``sdvmux`` and of its derivative ``sdvmux32`` is a mux-D scan flop with asynchronous reset, and the flops form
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
its scan clock. Lane g's units take group g's clock, and the top moves some units to other
groups (its localparams under "STAGGER GROUPS") to even out the counts. Each SRAM takes the
group of its read capture flops.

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
     - ingress lane 0, egress buffer 0, egress lane 0, session controller, program list,
       crossbar, core reset synchronizer
   * - 1
     - ``u_core_clock_mux_1``
     - ``scan_clk1``
     - 6, 31
     - lane 1 units with its PMT rewrite, the lookup without its session channel array
   * - 2
     - ``u_core_clock_mux_2``
     - ``scan_clk2``
     - 12, 37
     - lane 2 units with its PMT rewrite, the PMT rewrite of lane 0, configuration registers
   * - 3
     - ``u_core_clock_mux_3``, ``u_ring_clock_mux``
     - ``scan_clk3``
     - 18, 43
     - lane 3 units with its PMT rewrite, the lookup's session channel array, the section parse
       fields of lane 2, the ring domain

The table is that of ``sdvmux``. From 32 channels (``sdvmux32``) lane 0's PMT rewrite moves from
group 2 to group 3, and lane 2's section parse fields from group 3 back to group 2, because the
configuration registers of group 2 grow by 384 flops (``doc/plan.rst``, "Stagger groups at 32
channels"). The top's localparams choose the assignment by ``CHANNELS``.

.. list-table::
   :header-rows: 1

   * - Build
     - group 0
     - group 1
     - group 2
     - group 3
     - spread
   * - ``sdvmux``
     - 4,522
     - 4,698
     - 4,540
     - 4,517
     - 4.01%
   * - ``sdvmux32``
     - 4,876
     - 4,900
     - 4,779
     - 4,842
     - 2.53%

The counts are those of the stitched chains of release 2.2's layouts (``scripts/check_targets.py``
on ``closure-9`` in ``signoff-11`` and on ``closure32-3``); group 3 holds the ring domain's 214
flops.

The ring domain (ring node and ring reset synchronizer) shifts on ``scan_clk3`` and counts in
group 3, but it is a clock domain of its own, so chains enter and leave it through a lockup
latch like any other crossing.

The stitch prints the count of every group and of every unit within it, and when the groups
differ by more than 5% (largest less smallest, over the smallest) it also prints how many
flops of common units must move from which group to which.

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
constant through a port buffer. The stitch moves that buffer's input to the chain's last flop,
or adds a buffer where there is none, and removes the constant once nothing else uses it.

Chain description
-----------------

The stitch writes the chain description as JSON to the path in the Tcl variable
``scan_chain_file``, which the global placement stage sets to ``build/NAME/pnr/scan_chains.json``
(``build/scan/chains.json`` where it is unset). It holds the shift period, the group offset,
the group counts and, for each chain, its ports, groups, length in flops, lockup latches
(with the domains they join) and the ordered elements from ``scan_in`` to ``scan_out``,
flops and latches, named as in the DEF. This file is the scan order that a pattern generator
or tester needs. It is rewritten by every layout, so it is handed off with the layout.

``scripts/scan_table.py`` writes the tables below from it, into ``doc/scan_chains_sdvmux.rst`` (``doc/scan_chains_sdvmux32.rst`` for the derivative). A
chain's shift clock follows from its groups, since the ring domain shifts on ``scan_clk3``.
The domains are listed in chain order from ``scan_in`` with their flop counts, so a crossing
lies after the first run's flops. The tables below come from the layout of run ``route-5``
(commit 9e9ce9a).

.. code-block:: sh

   python3 scripts/scan_table.py --chains build/sdvmux/pnr/scan_chains.json --table doc/scan_chains_sdvmux.rst
   python3 scripts/scan_table.py --chains build/sdvmux/pnr/scan_chains.json --table doc/scan_chains_sdvmux.rst \
       --check

With ``--check`` it compares the committed tables with the chain description, prints each
chain or group that is missing or extra and each port, group, clock, length, domain split,
lockup or group count that differs, and exits non-zero on any difference or on a file that it
cannot read. Before it writes or checks, it requires the description to agree with itself: each
length with the flops listed, the lockups with the lockup elements, the groups with the flops'
domains and the group counts with the chains.

.. include:: scan_chains_sdvmux.rst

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
* Between group 3 and the ring domain, both on ``scan_clk3`` in shift, the two clock trees are
  built apart, and the latch turns a race on one edge into half a period of margin.

The latch does not add a shift cycle. A chain of n flops delivers its first bit at
``scan_out`` after exactly n shift edges, whatever its lockups.

Shift and capture
-----------------

1. With ``core_clk``, ``ring_clk`` and every scan clock low, set ``test_mode`` to 1. The clock
   muxes are plain multiplexers, so ``test_mode`` must not change while any clock runs. The
   muxes then pass the scan clocks, and the reset synchronizers are bypassed, so ``core_rst_n``
   and ``ring_rst_n`` reach the flops directly. Hold both resets high, since a reset clears
   every flop at once.
2. Set ``scan_en`` to 1. Every scan flop loads SCD, every clock gate is forced open through
   its SCE pin, and the SRAMs are held idle.
3. Shift with ``scan_clk0`` to ``scan_clk3`` rising at 0, 6, 12 and 18 ns of the 50 ns period,
   each high for 25 ns, for as many cycles as the longest chain holds flops. Shorter chains
   take leading padding bits.
4. Set ``scan_en`` to 0 and capture. The scan clocks are timed in phase at 20 MHz in capture,
   and each capture cycle pulses exactly one of them, rising at 0 ns of its period, while the
   other three stay low. The four clocks come from separate tester channels, so their skew at
   the pins is not under the block's control. With one clock a cycle, data launched by another
   group is static while it is captured, and tester skew cannot cause a race. The resets may be
   pulsed in a capture cycle, and are timed as inputs then.
5. Set ``scan_en`` to 1 and shift the response out while the next pattern shifts in.
6. To leave test mode, stop every scan clock low and set ``scan_en`` and ``test_mode`` to 0.
   Every flop, the synchronizers' included, then holds scan data, so both resets must be applied
   for their minimum lengths with the functional clocks running before functional use.

``scan_en`` changes only between 25 and 40 ns of a period, in shift and capture alike. Group
3's edge, the last of a period, leaves its pin at 18 ns and reaches its flops by about 20.6 ns at
the slow corner (latest ``scan_clk3`` pin at 2.58 ns in the clock tree stage of ``route-5``), and
the next edge, group 0's at 50 ns, reaches its first pins under 1 ns later. The window leaves
at least 4 ns after the one and 10 ns before the other for the ``scan_en`` tree and the flops'
setup and hold. A clock gate takes the new ``scan_en`` while its clock is low, and every group
has a low phase between the window and its next rising edge. The window is derived, not timed,
because each mode's constraints hold ``scan_en`` and ``test_mode`` constant.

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
   * - ``scan_en``
     - ``scan_clk0``
     - changes between 25 and 40 ns after its rising edge (derived above, not timed)
   * - ``test_mode``
     - none
     - changes only while every clock is low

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

   python3 scripts/scan_shift_sim.py --netlist NETLIST.v --chains build/sdvmux/pnr/scan_chains.json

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
     - cell and macro area over the core area (the rows' extent), at most 52.0%, the
       requirement's figure at which the outline was frozen. It fails only with ``--frozen``,
       once the outline is frozen, and is reported before that. ``make signoff`` runs it on the
       routed layout; a miss listed in ``signoff/pending`` as ``targets.utilization`` must then
       fail, and nothing else.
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

   python3 scripts/check_targets.py --def build/sdvmux/pnr/5_global.def \
       --chains build/sdvmux/pnr/scan_chains.json --settings flow/floorplan.tcl [--frozen]

It prints each check with PASS or FAIL and its figure, and exits non-zero on a failure or on
input that it cannot read. All three scripts were seen to fail on bad inputs kept in
``tests/cases``. The layout in ``tests/cases/targets/bad.def`` fails all eleven checks, and
``--expect-fail tests/cases/targets/bad_failures.txt`` turns that into a self-test that passes
only when exactly those checks fail. The netlist in ``tests/cases/scan_shift`` passes the
simulation, while its copy without one lockup and a chain file with one length wrong each fail
it. ``tests/cases/scan_table/self_test`` writes the tables from a small chain description and
checks them, then expects the check to fail on a copy of the tables with a chain missing, an
extra chain and a wrong port, group, length, lockup and group count, seven differences in all,
and on a chain description whose length disagrees with its flops, a table without the
generator's note and missing files.

Results
-------

On the routed layout of ``route-5`` (commit 9e9ce9a), in the project's own checks of its
sign-off run ``signoff-2``:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - chains
     - at most 12, lengths within 1%
     - 12 chains of 1,406 or 1,407 flops, 0.07% apart
   * - stagger groups
     - within 5%
     - 4,126, 4,285, 4,314 and 4,148 flops, 4.56% apart
   * - crossings
     - a lockup latch at each
     - 4 crossings, 4 lockup latches
   * - scan shift through every chain
     - every bit out after the chain's length
     - 12 of 12 chains pass

The groups leave 0.44 points to the 5% limit, so a change of RTL that adds flops to group 2
(the largest) or takes them from group 0 (the smallest) can break the stagger target. The
section contexts added after RTL freeze put flops into every lane, so the closure layout will
change these figures.

Not covered
-----------

* Patterns and fault coverage: no ATPG has been run.
* Capture, the ``scan_en`` change and ``test_mode`` switching are not simulated, and no timing
  run checks the ``scan_en`` and ``test_mode`` changes.
* The ``scan_en`` buffer tree is built by the clock tree stage's electrical repair.
* Hold on scan paths within a group rests on the flow's hold repair in the shift mode.
