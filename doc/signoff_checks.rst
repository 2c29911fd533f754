Sign-off checks of our own
==========================

The sign-off command checks the bench, equivalence, crossings, timing in every mode, the
electrical limits, the layout and the supply drop at the functional peak. The targets that it
does not measure are held by short scripts under ``scripts/``. Each one is a single command with
arguments, prints its figures, and exits non-zero when the target is missed or when it cannot
run: a missing tool, file or report section, a line it cannot read, a crash or a time-out never
passes. Each has a self-test under ``tests/cases/<check>/`` that feeds it bad inputs and expects
it to fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Self-test
   * - hold buffers at most 10% of cell area
     - ``scripts/check_hold_buffers.py``
     - ``tests/cases/hold_buffers/self_test``
   * - static drop at most 2% a rail at 1.25 times the functional and the shift peak
     - ``scripts/ir_map``, with ``scripts/workload_activity`` and ``scripts/vcd_window.py``
     - ``tests/cases/ir_map/self_test``
   * - no control output unknown after reset, none off its value in reset
     - ``scripts/reset_xsim``
     - ``tests/cases/reset_xsim/self_test``
   * - no register takes data across the clock domains from a register that the other domain's
       reset clears, but for first synchronizer stages
     - ``scripts/check_reset_crossings.py``
     - ``tests/cases/reset_crossings/self_test``
   * - scan shift through every chain under staggered clocks
     - ``scripts/scan_shift_sim.py`` (see the scan description)
     - ``tests/cases/scan_shift``
   * - floorplan and scan targets
     - ``scripts/check_targets.py`` (see the scan description)
     - ``tests/cases/targets``

Hold buffers
------------

The repair names every buffer or delay cell it inserts for hold ``holdN``, and the flow then
prefixes it with its stage (``cts_hold_hold27146``, ``grt_hold_``, ``eco_hold_``). The buffers
that the hold repair puts behind an input port's split first (``port_branchN``), and which it may
then make delay cells, count as hold cells too. The check reads the DEF and the cell LEF, counts
the instances whose whole name matches ``((cts|grt|eco)_hold_)?(hold|port_branch)[0-9]+``, and
compares
their area with the area of all standard cells. Fill, decap and tap cells (LEF class
``CORE SPACER`` or ``CORE WELLTAP``, or a fill, decap or tap master) and macros are left out of
the cell area. Macro LEFs are found by name in the platform and then in the kit. RTL names that
contain ``hold``, such as ``status_ready_hold_reg``, are not counted, because the pattern must
match the whole name.

.. code-block:: sh

   python3 scripts/check_hold_buffers.py --def build/pnr/LAYOUT.def

The self-test runs it on five small layouts: one over the limit (which would pass if fill and
decap were counted), the same with its delay cells named by stage (which the bare ``hold[0-9]+``
pattern reads as 0.00%), one within the limit, one whose component count disagrees with its
header, and one with a cell that no LEF defines, and once on a missing file.

Reset crossings
---------------

The sign-off's crossing check judges the structure of each clock-domain crossing, not what a reset
of the sending domain does to it. Each reset asserts with no relation to the other clock, so a
register that the sending domain's reset clears can change while the receiving domain takes it.
The check reads the final netlist and the kit's Liberty, puts every register and clock gate into
the domain of the functional clock that reaches its clock pin through the tree and the clock gates,
and gives each register the domain of the reset synchronizer that drives its reset pin. It then
follows every data and enable input back through logic to the registers that drive it (scan pins
aside) and lists each register that takes data from another domain's register with an
asynchronous reset. A first synchronizer stage (its input a buffered copy of one register, its
output the next stage's only load) may take such a level, since it is built for an asynchronous
change, and is printed without failing. Every other entry fails.

.. code-block:: sh

   python3 scripts/check_reset_crossings.py --netlist build/NAME/pnr/10_final.v --clock core_clk --clock ring_clk

The self-test runs it on four small netlists: a core register that takes a ring field that the ring
reset clears, the same field without reset (which passes, with its request synchronizer printed),
a request taken through a gate instead of a synchronizer, and a cell that no Liberty file holds,
and once on a missing file.

Supply drop in both modes
-------------------------

Supply enters only at the six taps a rail that the grid stage writes to
``build/pnr/supply_taps.txt``, the points of ``[power]`` in ``signoff/sdvmux.toml``, on the north
and south TopMetal1 buses. Both modes are judged at 1.25 times their peak against 2% of 1.08 V.
Static drop is linear in current, so the drop at 1.25 times is the drop at the peak times 1.25.

The functional drop is taken from the sign-off, which solves the sustained run on the same layout
and taps. ``scripts/ir_map --signoff-ir DIR`` reads its pin voltages in ``DIR/VDD.voltage.csv`` and
``DIR/VSS.voltage.csv``, whose columns are ``Instance``, ``Terminal``, ``Layer``, ``X location``
and ``Y location`` (um) and ``Voltage`` (V). The drop at a pin is 1.08 V less its voltage on VDD,
and its voltage on VSS. The script prints the worst pin of each rail at the peak and at 1.25
times, fails over 2%, and draws ``doc/ir_func_vdd.png`` and ``doc/ir_func_vss.png`` with the worst
scaled drop in each 20 um square, the rail's taps as white squares and the macros dark, since the
file gives each macro pin at a single point. It fails on a missing or empty file, a first line other than
that header, a line that it cannot read, a pin outside the die of the DEF and a voltage outside
0 to 1.08 V.

.. code-block:: sh

   scripts/ir_map --def build/pnr/LAYOUT.def --mode func --signoff-ir build/signoff/full/ir

The sign-off cannot run the shift mode, so our own solve covers it. ``scripts/ir_map`` reads the
layout's DEF and its slow-corner SPEF with the slow-corner libraries (1.08 V, 125 C), the mode's
SDC and the activity of a gate-level simulation, checks that every tap lies on a TopMetal1 shape
of its own net, and solves each rail with those taps as the only sources. Each tap is a source
square of 10 um, about the via field under one of the chip's TopMetal2 straps. Each rail is solved
at 1.08 V and again with the solver's supply at 1.08 / 1.25 V, which raises every cell's current
(its power over the supply) by exactly 1.25. The check requires the second drop to be 1.25 times
the first within 0.5%, judges it against 1.08 V, and draws the map from it. The maps show the
drop at the Metal1 rails under the TopMetal1 straps and buses and the Metal5 bridges. The
platform's RC settings are not read, because the solver then takes Metal1 at ten times and the
vias at a tenth of the technology's resistance, even after the database's values are put back.
Without ``--spef`` the wires are estimated from the placement, which gave about 15% less power
than the extraction on the routed layout. The same solve still runs on the functional activity, as a
cross-check of the sign-off.

The activity comes from the final netlist, never from typical toggle rates:

* Functional: ``scripts/workload_activity`` runs the bench's sustained run (``+test=workload``)
  on the netlist with the kit's cell functions and SRAM models, and requires it to pass. A
  recorder bound into the design writes every change of its inputs, and these are then played
  into the netlist alone, which is traced from the note that every session has joined to 3000
  core cycles later, when the traffic stops. The window holds all lanes full, every session
  joined, PATs on every channel and the joins and leaves under load. The replay is needed
  because Verilator 5.046 stops with an internal error when the bench's own top is traced on a
  netlist.
* Shift: ``scripts/scan_shift_sim.py --vcd`` shifts random data through every chain under the
  staggered clocks. The flops start from random values and the pattern is random, so every chain
  carries random data for as long as the pattern is shifted in. ``scripts/vcd_window.py`` keeps
  that part of the run, from 100 ns to the end of the pattern (160 bits, 8000 ns).

The check fails when fewer than 90% of the pins take their activity from the simulation.

The SRAM models and the replay bench hold real variables, whose values stopped the activity
reader with a bare ``stoll`` message. ``scripts/vcd_window.py`` leaves real variables out, since
they carry no switching, and ``scripts/ir_map.tcl`` exits when the reader stops, where it had
waited in the GUI until the time limit. That exit has been seen only on the activity that caused
it, which is not kept, and not yet on a bad input of the self-test.

.. code-block:: sh

   python3 scripts/scan_shift_sim.py --netlist build/pnr/LAYOUT.v --chains build/pnr/scan_chains.json \
     --pattern-bits 160 --work build/ir_activity/shift_sim --vcd build/ir_activity/shift.vcd
   python3 scripts/vcd_window.py build/ir_activity/shift.vcd build/ir_activity/shift_window.vcd \
     --from-ns 100 --to-ns 8000
   scripts/ir_map --def build/pnr/LAYOUT.def --spef build/pnr/LAYOUT_nom.spef --mode shift \
     --activity build/ir_activity/shift_window.vcd --scope scan_shift_bench/dut

   scripts/workload_activity --netlist build/pnr/LAYOUT.v --out build/ir_activity/func.vcd
   scripts/ir_map --def build/pnr/LAYOUT.def --spef build/pnr/LAYOUT_nom.spef --mode func \
     --activity build/ir_activity/func.vcd --scope workload_replay/dut --images build/ir/func

The maps are written to ``doc/ir_MODE_RAIL.png`` unless ``--images`` names another folder. The
self-test needs a placed or routed DEF and a shift activity in the build folder, and runs the
check with five taps on a rail, with a tap off its bus, with the taps bunched at one corner, with
a missing activity file and with an activity of the wrong scope. It then feeds the functional
maps no voltage files, a file with another header, a line cut short and a VSS pin at 20 mV.

Split edge buses
~~~~~~~~~~~~~~~~

Our solve once gave 2.07% on functional VSS at 1.25 times, against 0.26% from the sign-off at the
peak, and fed almost nothing at the two western VSS taps. The grid stage ended every VSS strap,
and every VDD landing on the outer bus, on the centre line of its bus. The solver cuts a
TopMetal1 bus along the end of a shape that stops inside it and meshes each part on its own centre
line, and the two halves met at a single node in the middle of the die. Only the core-side half
met the straps. The 10 um square of a western VSS tap, which lies on the end of a strap, held
just one node, on the other half (the north square held none, and the solver took a node just
outside it, on the same half). The sign-off's 20 um source pins cover the strap's end, both halves and a
node that the solver places on the cut at the tap, so its figures did not show the fault.

Each strap is now one rectangle that ends on the far edge of its bus, and each VDD landing spans
the whole outer bus. The drawn metal is unchanged but for 84 um2 at the east end of the inner
buses, where the last VSS strap runs 4.2 um past the bus. The taps did not move. We measured on
the routed layout of commit 9e9ce9a and on a copy of it whose grid shapes were replaced by those
of the new grid stage, run on its floorplan. A rebuilt layout has not been measured yet.

.. list-table:: Worst drop at the peak (mV)
   :header-rows: 1

   * - Solve
     - Grid
     - VDD
     - VSS
   * - sign-off
     - as routed
     - 2.84
     - 2.73
   * - sign-off's solver, its sources and powers
     - redrawn
     - 2.84
     - 2.32
   * - ours, functional, SPEF, no RC settings
     - as routed
     - 2.77
     - 8.17
   * - ours, functional, SPEF, no RC settings
     - redrawn
     - 2.77
     - 2.43
   * - ours, shift, SPEF, no RC settings
     - redrawn
     - 1.47
     - 1.26

On the redrawn grid both solvers find the worst VSS pin at the same cell (``_067402_``, 1237.55 um,
979.27 um). The worst VDD pin is at 1144.32 um, 1421.28 um in ours and at the south edge
(``input20580``, 1453.37 um, 75.32 um) in the sign-off. The two solves take their power from
different activity and parasitics (56.1 mW against 54.6 mW).

Reset in four states
--------------------

``scripts/reset_xsim`` simulates the RTL in four states with its own bench,
``tests/cases/reset_xsim/reset_xsim_tb.sv``, and the kit's cell and SRAM models read in place.
Every register and memory starts unknown, and both reset pins are low from time 0. The bench
drives random traffic that is never unknown: packet words on all four lanes, MAP, JOIN (with no
bandwidth, so that each one sends a PAT), LEAVE and malformed commands, random ``tready`` and
``session_status_ready``, and random ring bytes. It applies each reset at its minimum length from
the interface specification (Resets), in this order: both at power-up, the core reset alone
mid-traffic, the ring reset alone, both together with the ring released three ring cycles later,
and a ring reset during the table sweep of a core reset.

The control outputs are sampled on the falling edge of their clock:

.. list-table::
   :header-rows: 1

   * - Output
     - In reset (and, where marked, the sweep after it)
     - After reset
   * - ``ingressN_tready``, ``session_command_ready``
     - 0 in core reset and the sweep
     - known
   * - ``egressN_tvalid``, ``session_status_valid``
     - 0 in core reset and the sweep
     - known
   * - ``egressN_tlast``
     - not specified
     - known
   * - ``ring_out_frame``
     - 0 in ring reset and its two synchronizer cycles
     - known

A reset ends two rising edges of its clock after its pin rises, and the sweep ends when the
readies rise. The bench also fails if a sweep has not ended 700 cycles after the release.

.. code-block:: sh

   scripts/reset_xsim [--seed N]

The simulator is run through ``tools/four_state_sim.sh``. The self-test runs it on a stand-in
top whose ``egress0_tlast`` is never reset and whose ``ring_out_frame`` is high in ring reset,
on a file list with a missing file, on a missing design description, and with a time limit
that the simulation cannot meet.

Checks that do not apply
------------------------

``sdvmux`` is hardened as one flat level, so there is no timing across a hierarchy to check
and the supply-drop limit is not shared between levels.

No SDC of ours sets ``set_max_transition -clock_path``, so no clock-path slew limit of our own
is measured. The clock-pin slew limit of the sign-off command applies as it stands.
