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
   * - scan shift through every chain under staggered clocks
     - ``scripts/scan_shift_sim.py`` (see the scan description)
     - ``tests/cases/scan_shift``
   * - floorplan and scan targets
     - ``scripts/check_targets.py`` (see the scan description)
     - ``tests/cases/targets``

Hold buffers
------------

The repair names every buffer it inserts for hold ``holdN`` (instances ``hold27146`` and on in
the placed and clock-tree databases, with ``+ SOURCE TIMING`` in the DEF). The check reads the
DEF and the cell LEF, counts the instances whose whole name matches ``hold[0-9]+``, and compares
their area with the area of all standard cells. Fill, decap and tap cells (LEF class
``CORE SPACER`` or ``CORE WELLTAP``, or a fill, decap or tap master) and macros are left out of
the cell area. Macro LEFs are found by name in the platform and then in the kit. RTL names that
contain ``hold``, such as ``status_ready_hold_reg``, are not counted, because the pattern must
match the whole name.

.. code-block:: sh

   python3 scripts/check_hold_buffers.py --def build/pnr/LAYOUT.def

The self-test runs it on four small layouts: one over the limit (which would pass if fill and
decap were counted), one within it, one whose component count disagrees with its header, and
one with a cell that no LEF defines, and once on a missing file.

Supply drop in both modes
-------------------------

Supply enters only at the six taps a rail that the grid stage writes to
``build/pnr/supply_taps.txt``, on the north and south TopMetal1 buses. ``scripts/ir_map`` reads
the layout's DEF with the slow-corner libraries (1.08 V, 125 C), the mode's SDC and the activity
of a gate-level simulation, checks that every tap lies on a TopMetal1 shape of its own net, and
solves each rail with those taps as the only sources. Because static drop is linear in current,
the 1.25 times peak is reached by scaling the current: each rail is solved at 1.08 V and again
with the solver's supply at 1.08 / 1.25 V, which raises every cell's current (its power over the
supply) by exactly 1.25. The check requires the second drop to be 1.25 times the first within
0.5%, judges it against 1.08 V, and draws the map from it. The maps show the drop at the Metal1
rails under the TopMetal1 straps and buses and the Metal5 bridges, so the bridges and buses are
part of the solved grid and of the picture.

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

Each tap is a source square of 10 um on its bus, about the via field under one of the chip's
TopMetal2 straps. The figure depends on where that square lands far more than it should. On the
routed layout of commit 9e9ce9a the functional VSS drop at 1.25 times is 22.35 mV (2.07%, over the
limit), while VDD is 4.69 mV (0.43%). The solve feeds the VSS rail almost nothing at its two
western taps (x = 593.52 um), whose squares overlap the end of a VSS strap where it meets the bus;
the Metal1 rails nearest them read about 10 mV at the peak, against 0.2 mV near the other four.
Moved 23 um west, between two straps, the same taps give 10.50 mV (0.97%). With 40 um squares the
layout of commit 7cf9797 gave 0.80%. The sign-off's own solver, fed at the six points of
``signoff/sdvmux.toml``, gives 2.84 mV (0.26%) on each rail at the peak. We have not found the
cause inside our solve, so the taps stay where the integration notes put them and the 2.07% is
listed as a miss.

The SRAM models and the replay bench hold real variables, whose values stopped the activity
reader with a bare ``stoll`` message. ``scripts/vcd_window.py`` leaves real variables out, since
they carry no switching, and ``scripts/ir_map.tcl`` exits when the reader stops, where it had
waited in the GUI until the time limit. That exit has been seen only on the activity that caused
it, which is not kept, and not yet on a bad input of the self-test.

.. code-block:: sh

   scripts/workload_activity --netlist build/pnr/LAYOUT.v --out build/ir_activity/func.vcd
   scripts/ir_map --def build/pnr/LAYOUT.def --mode func --activity build/ir_activity/func.vcd \
     --scope workload_replay/dut

   python3 scripts/scan_shift_sim.py --netlist build/pnr/LAYOUT.v --chains build/pnr/scan_chains.json \
     --pattern-bits 160 --work build/ir_activity/shift_sim --vcd build/ir_activity/shift.vcd
   python3 scripts/vcd_window.py build/ir_activity/shift.vcd build/ir_activity/shift_window.vcd \
     --from-ns 100 --to-ns 8000
   scripts/ir_map --def build/pnr/LAYOUT.def --mode shift --activity build/ir_activity/shift_window.vcd \
     --scope scan_shift_bench/dut

The maps are written to ``doc/ir_MODE_RAIL.png``. The self-test needs a placed or routed DEF and
a shift activity in the build folder, and runs the check with five taps on a rail, with a tap off
its bus, with the taps bunched at one corner, with a missing activity file and with an activity
of the wrong scope.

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
