Integration notes
=================

``sdvmux`` is one flat hard block of the edge QAM chip, with 11 SRAMs inside, on a fixed outline.
These notes give what the chip needs to place it, feed it, clock it, time its ports and test it.
The behaviour at the ports is specified in the interface specification, and the floorplan and
clocking are derived in the plan.

Unless a row says otherwise, figures come from the layout of release 1.2, run ``closure-5`` (the
layout of commit ab4459a), and its whole sign-off run ``signoff-6``, which passed. The project's
own checks (see "Sign-off checks of our own") ran on the same layout in the same ``make signoff``.
``closure-5`` has the constraints, macros, outline, supply taps and layout flow of release 1.1
(``closure-4``), and one RTL change: the lookup reads its session channel array with one select
for all lanes (``runs/closure-5.rst``). Its placed netlist is proved equal to release 1.0's RTL,
so the ports behave as in 1.0 and 1.1. Figures of the floorplan stages that are named
``closure-2`` below hold for every release.

Views
-----

``make handoff`` writes the views into ``build/views``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - layout
     - ``sdvmux.gds``
     - the SRAMs and cells merged in from the kit's own layouts
   * - abstract
     - ``sdvmux.lef``
     - pins, supply pins and obstructions (below)
   * - timing
     - ``sdvmux_slow.lib``, ``sdvmux_typ.lib``, ``sdvmux_fast.lib``
     - functional mode only, one corner loaded per view, without the SDC's driving cells
   * - netlist
     - ``sdvmux.v``
     - final netlist, fill left out
   * - parasitics
     - ``sdvmux_nom.spef``
     - the extraction with the kit's nominal rules, the only corner that the kit verifies
   * - constraints
     - ``sdvmux_func.sdc``, ``sdvmux_shift.sdc``, ``sdvmux_capture.sdc``
     - each mode as the final layout resolves it, with the port budgets on the tree's mean arrival
   * - scan order
     - ``scan_chains.json``
     - the chain description of the scan description, as the layout wrote it

``scripts/check_views.py`` holds the abstract, the timing views, the netlist and the SPEF to the
routed DEF: outline, pins, obstructions and supply taps, the arcs of each corner against the port
budgets, instances and nets. It runs in ``make handoff-check`` and in ``make signoff``, and every
view check passed on ``closure-5``. ``scan_chains.json`` is a copy of the chain file that our
floorplan and scan check holds to the layout.

Outline and pins
----------------

The outline was fixed at RTL freeze from the routed cells of run ``route-3`` (commit ab829ed),
and the closure layout keeps it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3201.12 x 2135.70 um (6.837 mm2), origin at the lower left corner
   * - core (rows)
     - 3160.80 x 1992.06 um at (20.16, 71.82) um, 6585 sites by 527 rows
   * - margins
     - 20.16 um east and west (pins), 71.82 um north and south (supply buses)
   * - utilization
     - 52.86% of the core (our floorplan check on ``closure-5``), 53.37% in release 1.1, 53.84% in
       release 1.0

The outline was sized for 52% at freeze. The PMT sections over several packets, a change after
freeze, added 106,839 um2 of cells in synthesis, and release 1.0 stood at 53.84%. Release 1.1
took 29,437 um2 back in the layout and release 1.2 31,939 um2 more with the lookup's single channel
select (``runs/area.rst``); it stands at 52.86%, over the requirement's 52.0%, which is listed as
open. The outline does not change.

Every pin sits on the die edge. West and east pins are on Metal3 at a pitch of 0.84 um, south and
north pins on Metal2 at 0.96 um, each 0.72 um deep by 0.20 um wide. ``flow/pins.tcl`` fixes the
region and the order of each group, and the pins are placed within the region by the netlist that
they serve. The spans below are those of ``closure-5``: its new netlist moved 244 of the 476 pins
within their regions against ``closure-2`` to ``closure-4``, which had the same positions. They can
move again within their regions in a later layout, so the LEF of each hand-off is the reference.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order along the edge
     - Region (um)
     - Span in ``closure-5`` (um)
   * - west
     - lane N: ``ingressN_tdata[0]`` to ``[31]``, ``ingressN_tuser[0]`` to ``[7]``, ``tlast``,
       ``tvalid``, ``tready``, from south to north
     - y from 533.93 N + 60 to 533.93 (N + 1) - 60
     - lane 0: 401.10 to 436.38, lane 1: 972.30 to 1007.58, lane 2: 1146.18 to 1181.46,
       lane 3: 1710.66 to 1745.94
   * - east
     - lane N: ``egressN_tdata[0]`` to ``[31]``, ``egressN_tdest[0]`` to ``[2]``, ``tlast``,
       ``tvalid``, ``tready``, from south to north
     - as on the west edge
     - lane 0: 442.26 to 473.34, lane 1: 923.58 to 954.66, lane 2: 1128.54 to 1159.62,
       lane 3: 1661.94 to 1693.02
   * - south
     - ``session_command[0]`` to ``[63]``, ``session_command_ready``, ``session_command_valid``,
       ``session_status[0]`` to ``[31]``, ``session_status_ready``, ``session_status_valid``,
       from west to east
     - x 1088.38 to 1536.54
     - 1441.44 to 1536.48
   * - south
     - ``core_clk``, ``core_rst_n``
     - x 1568.55 to 1632.57
     - 1602.72, 1603.68
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``,
       ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``, from west to east
     - x 1664.58 to 1920.67
     - 1897.44 to 1915.68
   * - north
     - ``scan_in[0]`` to ``[11]``, from west to east
     - x 960.34 to 1472.52
     - 1461.60 to 1472.16
   * - north
     - ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``scan_en``, from west to east
     - x 1536.54 to 1664.58
     - 1624.80 to 1629.60
   * - north
     - ``scan_out[0]`` to ``[11]``, from west to east
     - x 1728.60 to 2240.78
     - 1730.40 to 1740.96

Signals are routed on Metal1 to Metal5 inside the block, and the block's grid uses Metal5 and
TopMetal1. The abstract LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip must
place no cell inside the outline and may route over it on TopMetal2 only. The block holds no
TopMetal2 shape of its own.

Supply
------

The grid has Metal1 rails on every row and TopMetal1 straps 10 um wide at a pitch of 60 um for
each rail, VDD and VSS alternating 30 um apart. Metal5 stripes cross the macros' Metal4 supply pins.
Each rail has a TopMetal1 bus 20 um wide along the north and south edges, VDD outside (5 to 25 um
from the edge) and VSS inside (37 to 57 um). The VDD straps pass under the VSS bus on Metal5
bridges.

Supply enters only at six taps a rail, three on each edge bus at a sixth, a half and five sixths
of the die width, with VSS one strap pitch east of VDD. These are the sign-off's power sources and
the points of ``build/pnr/supply_taps.txt``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bus
     - x (um)
     - y (um)
   * - VDD
     - south, outer
     - 533.52, 1600.56, 2667.60
     - 15.00
   * - VDD
     - north, outer
     - 533.52, 1600.56, 2667.60
     - 2120.00
   * - VSS
     - south, inner
     - 593.52, 1660.56, 2727.60
     - 47.00
   * - VSS
     - north, inner
     - 593.52, 1660.56, 2727.60
     - 2088.00

The chip's TopMetal2 straps must meet the buses only at these points, each through a TopVia2 field
of about 10 um square, which is the size that our supply-drop maps take for a tap. The abstract
gives the whole TopMetal1 grid as the ``VDD`` and ``VSS`` pins, so the chip's supply router must be
held to the taps. The chip's TopMetal2 lines must keep 5 um apart where one is wider than 5 um and
they run side by side for over 50 um (the kit's rule TM2.bR), straps and rings included. The VDD
and VSS taps of a pair are 60 um apart, so two straps of equal width, centred on the taps of a
pair and side by side for over 50 um, may be at most 55 um wide. We have not measured this rule,
because the block has no TopMetal2, and the chip checks its own lines.

The drop figures below assume ideal supplies at the taps. The chip's own drop up to the taps adds
to them, so the 2% of the specification has to be shared between the chip's straps and the block.
The functional figures are the sign-off's solve of the sustained run, judged at the peak against
1.6%, which is 2% at 1.25 times. The sign-off cannot run the shift mode, so the shift figures come
from our own solve.

.. list-table::
   :header-rows: 1

   * - Mode
     - Power at the peak
     - Worst drop at the peak, VDD / VSS
     - At 1.25 times the peak, VDD / VSS
     - Run
   * - functional (the sustained run)
     - 56.4 mW (whole run on the final netlist, slow corner)
     - 2.27 mV (0.21%) / 1.99 mV (0.18%)
     - 2.84 mV (0.26%) / 2.49 mV (0.23%)
     - ``signoff-6``
   * - shift (random data on every chain)
     - 39.9 mW (final netlist, slow corner)
     - 1.53 mV (0.14%) / 1.35 mV (0.13%)
     - 1.91 mV (0.18%) / 1.68 mV (0.16%)
     - ``scripts/ir_map`` on ``closure-5`` (``signoff-6``'s ``make signoff``)

Shift draws less than the functional peak, by 16.5 mW (39.9 mW against 56.4 mW, 29% less), on
the same final netlist at the slow corner. Release 1.0 drew 58.1 mW and 41.5 mW, release 1.1
57.2 mW and 41.5 mW.

Our own solve also runs the functional mode, as a cross-check of the sign-off
(``make ir-crosscheck``). On ``closure-5`` (run ``irx-closure-5``, ``make ir-crosscheck
THREADS=2`` on the build of ab4459a, 64 minutes) it gave 2.37 mV on VDD and 2.11 mV on VSS at
the peak (0.27% and 0.24% at 1.25 times) at 58.4 mW, within 0.12 mV of the sign-off's 2.27 and
1.99 mV on both rails. The two solves take their power from different activity and parasitics
(our replay of the sustained run on the routed netlist with the nominal SPEF, against the
sign-off's own). It was last run before on ``closure-2``.

On ``route-5`` our functional map missed on VSS (2.07% at 1.25 times), where the sign-off found
0.25% at the peak. The cause was found and fixed, as the sign-off checks of our own describe under
"Split edge buses". The grid stage ended each VSS strap on the centre line of the inner bus, so the
solver split the bus there and fed the two western VSS taps through a single node. Our solve also
read the platform's RC settings, which put Metal1 at ten times and the vias at a tenth of the
technology's resistance. The grid stage now draws each strap as one rectangle across its buses,
and our solve reads the layout's SPEF instead. ``closure-2`` is built with that grid.

The maps below show the drop at 1.25 times the peak, in this order: functional VDD, functional
VSS, shift VDD, shift VSS. The functional maps are drawn by ``scripts/ir_map`` from the sign-off's
pin voltages (``signoff-6``), and the shift maps come from our solve on ``closure-5``.

.. image:: ir_func_vdd.png
   :width: 300

.. image:: ir_func_vss.png
   :width: 300

.. image:: ir_shift_vdd.png
   :width: 300

.. image:: ir_shift_vss.png
   :width: 300

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Modes
     - Mean arrival at the registers, slow / typical / fast (ns)
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - asynchronous to ``ring_clk``
     - functional
     - 2.72 / 1.70 / 1.13
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - asynchronous to ``core_clk``
     - functional
     - 1.33 / 0.83 / 0.54
   * - ``scan_clk0`` to ``scan_clk3``
     - 50 ns (20 MHz)
     - one tester at fixed offsets, rising at 0, 6, 12 and 18 ns in shift and in phase in capture
     - shift, capture
     - 2.42, 2.51, 2.51 and 2.36 / 1.51, 1.56, 1.53 and 1.47 / 0.99, 1.04, 0.97 and 0.98

The arrivals are those of the sign-off on the routed layout (``signoff-6``). ``core_clk`` arrives
0.42 ns later than in release 1.1 (2.30 ns at the slow corner), because the group balance of
``closure-5`` brought three of the four core groups 0.50 ns later to meet the fourth (table
below); the chip's clock at the registers on the other side of the core ports must be balanced to
the new figure. In functional mode the
scan clocks must be held low, and in test mode ``core_clk`` and ``ring_clk`` must be held low.
Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The register ring's accesses
cross into the core domain as a request and acknowledge handshake through two-flop synchronizers
of each side, so the chip needs no phase relation between the two functional clocks.

Each clock port drives one tree through five clock muxes at the die centre, one for each stagger
group of the core and one for the ring domain. The sign-off measured 0.41 ns of skew over all
registers, the core's port registers within 0.24 ns of their mean at the slow corner (limit
0.5 ns) and a clock slew of 74 ps at the typical corner. The clock tree stage of ``closure-2``
reports ``core_clk`` from 0.82 ns at its earliest pin, a macro clock, to 3.15 ns at its latest
flop, and ``ring_clk`` from 0.66 to 1.59 ns. The timing views give the insertion delay as the
clock tree path of each clock pin.

Each SRAM's clock pins hang on their own buffer higher up the tree than its read capture flops,
so that the read and the macro's input hold both gain. The stage keeps each lead within 0.3 to
0.8 ns. Figures at the slow corner from the clock tree stage of ``closure-5``
(``7_cts_macros.rpt``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Capture flops (ns)
     - Macro clock (ns)
     - Lead (ns)
   * - ``g_lane[0].u_egress_buffer``
     - 2.399
     - 1.952
     - 0.447
   * - ``g_lane[1].u_egress_buffer``
     - 2.397
     - 1.910
     - 0.487
   * - ``g_lane[2].u_egress_buffer``
     - 2.375
     - 1.855
     - 0.521
   * - ``g_lane[3].u_egress_buffer``
     - 2.406
     - 1.850
     - 0.556
   * - ``u_lookup.u_counter_ram``
     - 2.383
     - 1.856
     - 0.527
   * - ``u_lookup.u_pid_map_0``
     - 2.412
     - 2.052
     - 0.360
   * - ``u_lookup.u_pid_map_1``
     - 2.409
     - 1.928
     - 0.481
   * - ``u_lookup.u_pid_map_2``
     - 2.404
     - 1.921
     - 0.483
   * - ``u_lookup.u_pid_map_3``
     - 2.424
     - 1.938
     - 0.486
   * - ``u_lookup.u_state_ram``
     - 2.396
     - 1.816
     - 0.580
   * - ``u_program_list``
     - 2.388
     - 1.995
     - 0.393

The stage then brings each group's tree to the latest group's median register arrival at the slow
corner, within 0.04 ns, with buffers on the input of each earlier tree's mux. In functional mode
it balances the four core groups on ``core_clk``, and in test mode the four groups and the ring
domain on the scan clocks, which take the same mux inputs in shift and in capture. The arrivals are
the stage's own, from placement estimates (``7_cts_groups.rpt`` of ``closure-5``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree
     - Median arrival before (ns)
     - After (ns)
     - Buffers
   * - functional
     - group 0
     - 2.395
     - 2.893
     - 5
   * - functional
     - group 1
     - 2.398
     - 2.895
     - 5
   * - functional
     - group 2
     - 2.891
     - 2.891
     - 0
   * - functional
     - group 3
     - 2.399
     - 2.896
     - 5
   * - test
     - group 0
     - 2.574
     - 2.768
     - 2
   * - test
     - group 1
     - 2.574
     - 2.774
     - 2
   * - test
     - group 2
     - 2.799
     - 2.799
     - 0
   * - test
     - group 3
     - 2.458
     - 2.761
     - 3
   * - test
     - ring domain
     - 1.779
     - 2.773
     - 10

With the balance, the four scan clocks' mean arrivals in the sign-off lie within 0.15 ns of each
other at the slow corner (clocks table above), and the sign-off's port skew over every clock is
0.24 ns (limit 0.5 ns on ``core_clk``, 1.5 ns on the scan clocks). On ``route-5``, which was built before this step, the ring
domain's port registers were 0.87 ns ahead of the mean of ``scan_clk3``'s.

Resets
------

Both resets are active low, assert asynchronously and are released inside the block through a
two-flop synchronizer of their own clock, so a reset ends two rising edges after its pin rises.
The chip may assert them at any time, with no relation to the clocks. Each path from a reset pin
to its synchronizer is held to one period of its clock and has no hold relation. The minimum
lengths are derived in the plan and specified, with every rule, in the interface specification
under "Resets".

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles and at least 5 ``ring_clk`` cycles (200 ns)
     - clears the datapath, buffers, sessions, configuration and count registers, then sweeps every
       table in at most 600 cycles. Ingress ``tready`` and ``session_command_ready`` stay low until
       the sweep ends, and every ring access meanwhile is answered NAK. The ring node is left alone.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - clears the ring node and its bytes in flight. ``ring_out_frame`` is low during it and for two
       ``ring_clk`` cycles after. The core keeps its registers and traffic.

After a core reset every register reads 0, so the chip's ring master must write the configuration
again.

Port timing
-----------

Every input is captured by a register at the block's edge and every output comes from one, so no
path runs from port to port. Each budget is the time that the chip takes outside the block, from
the mean clock arrival at the block's port registers. The chip's clock at the registers on the
other side must therefore be balanced to the block's insertion delay (clocks table above). Minimum
delays are 0 ns each way, so an input must not change before the clock edge at the block's port
registers, and an output changes no earlier than that edge.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
     - Worst setup slack at the slow corner, in and out (1.1 in brackets)
   * - ingress lanes
     - ``ingressN_tdata``, ``tuser``, ``tlast``, ``tvalid`` in, ``tready`` out
     - ``core_clk``
     - 3.8 ns each way
     - +0.505 ns, +2.621 ns (+1.356, +3.095)
   * - egress lanes
     - ``egressN_tdata``, ``tdest``, ``tlast``, ``tvalid`` out, ``tready`` in
     - ``core_clk``
     - 5.4 ns each way
     - +0.485 ns (``egress1_tready`` into the output word), +1.310 ns (+0.504, +1.297)
   * - session port
     - ``session_command``, ``session_command_valid``, ``session_status_ready`` in, the others
       out
     - ``core_clk``
     - 3.3 ns each way
     - +3.058 ns, +3.412 ns (+2.115, +3.968)
   * - register ring
     - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``, ``ring_out_frame`` out
     - ``ring_clk``
     - 16 ns each way
     - +38.868 ns, +21.792 ns (+39.026, +21.737)
   * - test pins in functional mode
     - ``scan_in`` in, ``scan_out`` out
     - the clock of the register behind the pin
     - 40% of its period
     - +2.735 ns, +2.166 ns (+2.684, +1.874)

The egress slacks are the sign-off's (``signoff-6``); the others come from our timing session on
each layout's routed database with the nominal SPEF (slow corner, propagated clocks), which gives
the egress input 53 ps and the egress outputs 273 ps less than the sign-off does; the ring input
is its reset pin. The egress input path is the worst functional path of the block: the port buffer
of ``egress1_tready`` is a delay cell for the hold budget of the ``ready_seen`` branch, and the
output word's path passes through it too. The ingress inputs lost 0.85 ns against release 1.1:
the path from ``ingress1_tdata[30]`` into ``request_pid`` holds three delay cells of the hold
repair (1.84 ns at the slow corner) for the ports' hold budget. Why the hold repair needed them
here was not analysed; the inputs keep 0.5 ns within the 3.8 ns budget.

The egress budget rests on the modulators sitting across the die behind a repeater channel with no
register in it. The 5.4 ns must hold the whole channel, the modulator's setup and the clock skew
between the block and the modulators, at the slow corner. That leaves 8.333 - 0.25 - 5.4 = 2.68 ns
inside the block less its clock insertion, so every egress output comes straight from a flop and
``tready`` feeds only the control of a two-entry skid register at the east edge.

In shift and capture every port is timed against the scan clock of the register behind it, with
40% of the 50 ns period each way, as the tester drives and strobes it. The reset pins are timed so
in capture, and are held high in shift.

The constraints take inputs from a ``sg13g2_buf_4`` and load each output with 10 fF. The timing
views leave the driving cells out, and they leave out path exceptions written with ``-to`` or
``-through``, so they can be tighter than the block's own timing.

What the block needs from the headend and modulators
----------------------------------------------------

The interface specification states each of these bounds with the outcome beyond it.

* Every packet of a session, and so every packet of a PMT section, arrives on one ingress lane.
* Each ingress lane carries one packet in 47 cycles at most, and a packet is 47 words.
* An egress lane may hold 4 of the 10 slots of each ingress lane's buffer, and packets beyond
  that are dropped and counted. The interface specification derives the burst bound under
  "Egress" (review case S3), and the chip must keep to one of its two rules: every modulator takes
  a word in every cycle in which its lane offers one, or the headend sends at most 4 packets back
  to back for one pair of ingress and egress lanes, and each later packet of the pair only after
  the egress port has taken word 41 of the packet four before it. A modulator paced at its
  channels' rate keeps to neither, so it needs a buffer of its own that takes the lane's words at
  one a cycle.
* PMT sections follow the interface specification, "PMT sections" under "Forwarded packets". A
  section takes up to 1,024 bytes (six packets), and at most four sessions of an ingress lane have
  a section of more than one packet open at once, since each lane has four section contexts. This
  is the change after RTL freeze for review case S2, and the four contexts of each lane are in the
  layouts of ``closure-3``, ``closure-4`` and ``closure-5``.

Test
----

The scan description gives the stagger groups, the chains with their lockup latches and the
whole protocol. ``closure-5``, like ``closure-3`` and ``closure-4``, has 12 chains of 1,519 or 1,520 flops between ``scan_in[i]`` and
``scan_out[i]``, four stagger groups of 4,512, 4,687, 4,529 and 4,506 flops (groups 0 to 3, 4.02%
apart) and four lockup latches, one at each change of group or domain along a chain. The chip must
give the tester these pins directly or through its test multiplexing:

* ``test_mode`` is static. It changes only while ``core_clk``, ``ring_clk`` and every scan clock
  are low, because the five clock muxes are plain multiplexers. It also bypasses both reset
  synchronizers, so the tester drives ``core_rst_n`` and ``ring_rst_n`` directly.
* Shift: ``scan_en`` high, both resets held high, and ``scan_clk0`` to ``scan_clk3`` at 20 MHz
  rising at 0, 6, 12 and 18 ns of each 50 ns period, each high for 25 ns. The stagger spreads the
  tester's supply current over four edges.
* Capture: ``scan_en`` low, and each capture cycle pulses exactly one scan clock, rising at 0 ns
  of its period, while the other three stay low. The four clocks come from separate tester
  channels, so their skew at the pins is not under the block's control. With one clock a cycle,
  data launched by another group is static while it is captured (review case S4).
* ``scan_en`` changes only between 25 and 40 ns of a period, clear of every group's edge. No
  mode's constraints time its change, because each mode holds it constant.
* A reset asserted in test clears every flop at once, the lockup latches aside. After test, every
  flop holds scan data, so the chip must apply both resets for their minimum lengths with
  ``test_mode`` low and the functional clocks running before functional use.

The SRAMs' BIST ports are tied inactive, ``A_DLY`` and ``B_DLY`` are tied high, and the memory
enables are held low while ``scan_en`` is high. The chip has no test access to the memories.

Estimates
---------

The kit gives every SRAM of the block in Liberty at the slow (1.08 V, 125 C), typical (1.20 V,
25 C) and fast (1.32 V, -55 C) corners, and the flow and the views read the macros at the corner of
the cells. No figure here rests on a typical-only SRAM model. These rest on the SRAMs' abstract
models and are estimates:

* The macros' part of the power (9.1 mW of the 56.4 mW in ``signoff-6``) comes from the
  Liberty's scalar internal power at each pin and its leakage, not from the macros' circuits.
* Both supply-drop solves take each macro's current at its supply pins and do not model the grid
  inside the macro.
* DRC and LVS treat the SRAMs as the kit's black boxes (``signoff-6``).
* The fast-corner figures, hold among them, pair the cells at -40 C with the SRAMs at -55 C, the
  only fast corner of the kit's SRAMs.

Not checked and open
--------------------

* The block is signed off: ``signoff-6`` ended with ``SIGNOFF PASS`` on 29 checks. The release
  run ``release-1.2`` (``runs/release-1.2.rst``) built and judged it again from a fresh clone. The sign-off has nothing pending; our own row ``targets.utilization``
  stands in ``signoff/pending``.
* The utilization is 52.86% of the outline, over the requirement's 52.0%, because of the change
  after freeze (``runs/area.rst``, ``runs/closure-4.rst``, ``runs/closure-5.rst``).
* The functional setup margin at the slow corner is +0.485 ns. Its worst path runs from
  ``egress1_tready`` through the port's input buffer, which the hold repair made a delay cell for
  the ``ready_seen`` branch, into lane 1's output word. The paths from the lookup's lane pick
  through its one channel select into the PID maps' address pins, the worst of release 1.0, have
  +0.584 ns in our session and no slew above 0.23 ns; the wire that a ``sg13g2_nand4_1`` of a
  lane's select drove across the channel array in 1.0 and 1.1 is gone.
* On ``closure-2``, the layout's constraints and the timing views took
  ``g_lane[1].u_ingress_lane.head_data[8]`` as the reference register of the inputs in functional
  mode, whose clock is about 0.43 ns later than that of the egress output word flops that
  ``tready`` reaches; the sign-off takes its own reference register at the mean arrival. This was
  not read out again on ``closure-3``, ``closure-4`` or ``closure-5``.
* Three mutants over all modules (17, 19, 28) and one of control logic (107) survive the bench;
  the verification notes give why no test at the ports shows them. The scores are 90% and 95%
  against the 85% and 70% required.
* The burst bound (review case S3) is a requirement on the chip's headend and modulators. The
  block counts the drops beyond it but does not check it.
* The design holds 65,572 synthesized cells with buffers and ties aside (68,153 with them,
  ``signoff-6``), against 68,000 (71,500) in the plan.
* The kit's extra DRC rules were not run, nor was density checked. The insides of the SRAMs are not
  checked by DRC or LVS.
* No test patterns have been generated, so fault coverage is not known. The scan shift simulation
  checks shift through every chain, but capture, the ``scan_en`` change and ``test_mode`` switching
  are not simulated, and no timing run checks the ``scan_en`` and ``test_mode`` changes.
* The kit's extraction rules are nominal, so the hand-off has one SPEF, and the sign-off's slow and
  fast corners scale its capacitance by 1.12 and 0.88.
* The power figures leave out glitch power, because the activity comes from a simulation without
  cell delays.
* The timing views hold only the functional mode and leave out exceptions written with ``-to`` or
  ``-through``. The test modes are timed only on the netlist with its parasitics and constraints.
* The north taps lie at y = 2120.00 and 2088.00 um in the sign-off's sources and in the grid's tap
  file, 0.70 um south of their buses' centre lines, inside the buses.
* Counter saturation and other values of ``CHANNELS`` than 24 are not tested.
