Integration notes
=================

The video core of the edge QAM chip is one flat hard block, with 11 SRAMs inside, on a fixed
outline. It is built from one RTL at two channel counts. ``sdvmux`` has 24 channels, six on each
egress lane, and ``sdvmux32`` has 32, eight on each. Each build has its own outline, views and
sign-off. These notes give what the chip needs to place either build, feed it, clock it, time its
ports and test it. The behaviour at the ports is specified in the interface specification, and the
floorplan and clocking are derived in the plan.

These notes describe release 2.2, whose RTL is that of commit a25cdd4. An ingress lane asks the
lookup with priority for a header that comes at least 47 cycles after its lane's previous header,
and such a header is granted within 5 cycles under any load. Any other request that the lookup has
not granted within 5 cycles is withdrawn, and its packet is dropped before the lookup (the
interface specification, "Ingress"). Latency is 11 cycles with an idle egress lane and 14 when all
four lanes bring a header in the same cycle. Under a load of short packets on other lanes, a source
of whole packets sees up to 16 cycles (the interface specification, "Latency and throughput").

Unless a row says otherwise, figures of ``sdvmux`` come from its layout ``closure-9`` and its whole
sign-off run ``signoff-11`` (``make signoff`` with ``SIGNOFF_ARGS=--record``), which ended with
SIGNOFF PASS, and the project's own checks (see "Sign-off checks of our own") ran on the same
layout in the same run and all passed. ``sdvmux32`` has the layout ``closure32-3``. It was made with
the whole flow on commit a25cdd4, and an ECO round on commit 4817e07 then put a buffer beside four
``ingress0_tuser`` ports that met logic without one (``runs/closure32-3.rst``). Its figures come
from that layout and its whole sign-off run ``signoff32-3`` on commit 4817e07, which also ended
with SIGNOFF PASS, and every own check of that ``make signoff`` passed. Figures from our own
timing session or from the clock tree stage are marked as such. Both layouts are on their frozen outlines and supply taps. On ``sdvmux`` the ECO stage found
only hold misses, and its rule for input ports without a buffer finds no port.

``sdvmux32`` carries the eight channels a lane of the requirements. At its ports it differs from
``sdvmux`` in the channel count alone. Channel c leaves on egress lane c / 8, ``egressN_tdest``
takes the values 0 to 7 on its three bits, and the register ring serves 32 channels (the plan,
"Widths that follow the channel count"). The interface specification gives its figures for 24
channels.

Views
-----

``make handoff`` writes the views of ``sdvmux`` into ``build/sdvmux/views``, and ``make
handoff-sdvmux32`` those of the derivative into ``build/sdvmux32/views``.

.. list-table::
   :header-rows: 1

   * - View
     - ``sdvmux``
     - ``sdvmux32``
     - Note
   * - layout
     - ``sdvmux.gds``
     - ``sdvmux32.gds``
     - the SRAMs and cells merged in from the kit's own layouts
   * - abstract
     - ``sdvmux.lef``
     - ``sdvmux32.lef``
     - pins, supply pins and obstructions (below)
   * - timing
     - ``sdvmux_slow.lib``, ``sdvmux_typ.lib``, ``sdvmux_fast.lib``
     - ``sdvmux32_slow.lib``, ``sdvmux32_typ.lib``, ``sdvmux32_fast.lib``
     - functional mode only, one corner loaded per view, without the SDC's driving cells
   * - netlist
     - ``sdvmux.v``
     - ``sdvmux32.v``
     - final netlist, fill left out
   * - parasitics
     - ``sdvmux_nom.spef``
     - ``sdvmux32_nom.spef``
     - the extraction with the kit's nominal rules, the only corner that the kit verifies
   * - constraints
     - ``sdvmux_func.sdc``, ``sdvmux_shift.sdc``, ``sdvmux_capture.sdc``
     - ``sdvmux32_func.sdc``, ``sdvmux32_shift.sdc``, ``sdvmux32_capture.sdc``
     - each mode as the final layout resolves it, with the port budgets on the tree's mean arrival
   * - scan order
     - ``scan_chains.json``
     - ``scan_chains.json``
     - the chain description of the scan description, as the layout wrote it

The layout's top is the module ``sdvmux`` in both builds. In the derivative's views the Liberty
cell, the LEF macro and its vias, the netlist's module, the SPEF's design, the SDC's
``current_design`` and the GDS top cell are renamed ``sdvmux32`` (``scripts/rename_view.py``), so
both builds can sit in one chip. The cells below the top keep their names. We compared the cell
records of the two layouts' GDS files (``closure-9`` and ``closure32-3``, before the top is
renamed), with the order of elements ignored, and each of the 472 cells below the top that both
files hold has the same content in each, so a chip that holds both builds can merge them by cell
name.

``scripts/check_views.py`` holds the abstract, the timing views, the netlist and the SPEF to the
routed DEF: outline, pins, obstructions and supply taps, the arcs of each corner against the port
budgets, instances and nets. It runs in ``make handoff-check`` (``make handoff-check-sdvmux32``) and
in ``make signoff``. In ``signoff-11`` every check passed on ``closure-9``, with least margins of
1.378 ns of clock-to-output at the slow corner (``egress2_tdest[0]``), 0.139 ns of early
clock-to-output at the fast corner (``session_status[4]``) and 0.138 ns of hold at the fast corner
(``session_command[10]``). In ``signoff32-3`` the margins of ``sdvmux32`` are 1.531 ns
(``egress0_tdest[2]``), 0.095 ns (``session_status[19]``) and 0.145 ns (``scan_in[1]``). ``scan_chains.json`` is a copy of the chain file that our floorplan and
scan check holds to the layout.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``sdvmux``
     - ``sdvmux32``
   * - die, origin at the lower left corner
     - 3201.12 x 2135.70 um (6.837 mm2), aspect ratio 1.4989
     - 3283.68 x 2192.40 um (7.199 mm2), aspect ratio 1.4978
   * - core (rows)
     - 3160.80 x 1992.06 um at (20.16, 71.82) um, 6585 sites by 527 rows
     - 3243.36 x 2048.76 um at (20.16, 71.82) um, 6757 sites by 542 rows
   * - margins
     - 20.16 um east and west (pins), 71.82 um north and south (supply buses)
     - the same
   * - sized from
     - ``route-3`` (commit ab829ed), at RTL freeze
     - ``sizing-32`` (commit 312443f), frozen on commit cec718b
   * - cells in the layout, fill and decap left out
     - 87,805 (``closure-9``)
     - 92,352 (``closure32-3``)
   * - utilization (our floorplan check)
     - 52.90% of the core (``closure-9``)
     - 51.78% of the core (``closure32-3``), inside the band of 51.5% to 52.0%

The outline of ``sdvmux`` was sized for 52% at freeze. The PMT sections over several packets, a
change after freeze, added 106,839 um2 of cells in synthesis, of which 61,376 um2 were later taken
back (``runs/area.rst``). ``sdvmux`` stands at 52.90% on ``closure-9``, over the requirement's
52.0%, which is listed as open, and its outline does not change. ``sdvmux32`` was sized from a
routed layout of its own made with the whole flow, for the middle of a band of 51.5% to 52.0% (the
plan, "Outline of sdvmux32"), and its frozen floorplan check holds the layout to that band.

Every pin sits on the die edge. West and east pins are on Metal3 at a pitch of 0.84 um, south and
north pins on Metal2 at 0.96 um, each 0.72 um deep by 0.20 um wide. Both builds have the same 476
pins. ``flow/pins.tcl`` fixes the region of each group as a fraction of the die and the order
within it, and the pins are placed within the region by the netlist that they serve, so the
regions of ``sdvmux32`` follow its larger die. The pins can move within their regions in a later
layout, so the LEF of each hand-off is the reference. The spans below are those of the routed DEF
of ``closure-9`` and ``closure32-3``.

In the table, W and H are the die's width and height. The figures of a region are given for
``sdvmux`` and then for ``sdvmux32``, and on the west and east edges H / 4 is 533.93 um and
548.10 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order along the edge
     - Region (um)
     - Span in ``closure-9`` (um)
     - Span in ``closure32-3`` (um)
   * - west
     - lane N: ``ingressN_tdata[0]`` to ``[31]``, ``ingressN_tuser[0]`` to ``[7]``, ``tlast``,
       ``tvalid``, ``tready``, from south to north
     - y from H/4 N + 60 to H/4 (N + 1) - 60
     - lane 0: 438.06 to 473.34, lane 1: 972.30 to 1007.58, lane 2: 1448.58 to 1483.86,
       lane 3: 1661.94 to 1697.22
     - lane 0: 452.34 to 487.62, lane 1: 1000.86 to 1036.14, lane 2: 1352.82 to 1388.10,
       lane 3: 1768.62 to 1803.90
   * - east
     - lane N: ``egressN_tdata[0]`` to ``[31]``, ``egressN_tdest[0]`` to ``[2]``, ``tlast``,
       ``tvalid``, ``tready``, from south to north
     - as on the west edge
     - lane 0: 442.26 to 473.34, lane 1: 928.62 to 959.70, lane 2: 1128.54 to 1159.62,
       lane 3: 1661.94 to 1693.02
     - lane 0: 456.54 to 487.62, lane 1: 932.82 to 963.90, lane 2: 1156.26 to 1187.34,
       lane 3: 1704.78 to 1735.86
   * - south
     - ``session_command[0]`` to ``[63]``, ``session_command_ready``, ``session_command_valid``,
       ``session_status[0]`` to ``[31]``, ``session_status_ready``, ``session_status_valid``,
       from west to east
     - x from 0.34 W to 0.48 W (1088.38 to 1536.54, 1116.45 to 1576.17)
     - 1429.92 to 1524.96
     - 1357.92 to 1452.96
   * - south
     - ``core_clk``, ``core_rst_n``
     - x from 0.49 W to 0.51 W (1568.55 to 1632.57, 1609.00 to 1674.68)
     - 1631.52, 1632.48
     - 1672.80, 1673.76
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_data[0]`` to ``[7]``, ``ring_in_frame``,
       ``ring_out_data[0]`` to ``[7]``, ``ring_out_frame``, from west to east
     - x from 0.52 W to 0.60 W (1664.58 to 1920.67, 1707.51 to 1970.21)
     - 1876.32 to 1894.56
     - 1812.96 to 1831.20
   * - north
     - ``scan_in[0]`` to ``[11]``, from west to east
     - x from 0.30 W to 0.46 W (960.34 to 1472.52, 985.10 to 1510.49)
     - 1461.60 to 1472.16
     - 1499.04 to 1509.60
   * - north
     - ``scan_clk0`` to ``scan_clk3``, ``test_mode``, ``scan_en``, from west to east
     - x from 0.48 W to 0.52 W (1536.54 to 1664.58, 1576.17 to 1707.51)
     - 1624.80 to 1629.60
     - 1666.08 to 1670.88
   * - north
     - ``scan_out[0]`` to ``[11]``, from west to east
     - x from 0.54 W to 0.70 W (1728.60 to 2240.78, 1773.19 to 2298.58)
     - 1730.40 to 1740.96
     - 1774.56 to 1785.12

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
bridges. The grid of ``sdvmux32`` is drawn by the same rules on its larger die.

Supply enters only at six taps a rail, three on each edge bus at a sixth, a half and five sixths
of the die width, with VSS one strap pitch (60 um) east of VDD. These are the sign-off's power
sources and the points of ``build/sdvmux/pnr/supply_taps.txt`` and
``build/sdvmux32/pnr/supply_taps.txt``.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bus
     - ``sdvmux`` x (um)
     - ``sdvmux`` y (um)
     - ``sdvmux32`` x (um)
     - ``sdvmux32`` y (um)
   * - VDD
     - south, outer
     - 533.52, 1600.56, 2667.60
     - 15.00
     - 547.28, 1641.84, 2736.40
     - 15.00
   * - VDD
     - north, outer
     - 533.52, 1600.56, 2667.60
     - 2120.00
     - 547.28, 1641.84, 2736.40
     - 2177.00
   * - VSS
     - south, inner
     - 593.52, 1660.56, 2727.60
     - 47.00
     - 607.28, 1701.84, 2796.40
     - 47.00
   * - VSS
     - north, inner
     - 593.52, 1660.56, 2727.60
     - 2088.00
     - 607.28, 1701.84, 2796.40
     - 2145.00

The chip's TopMetal2 straps must meet the buses only at these points, each through a TopVia2 field
of about 10 um square, which is the size that our supply-drop maps take for a tap. The abstract
gives the whole TopMetal1 grid as the ``VDD`` and ``VSS`` pins, so the chip's supply router must be
held to the taps. The chip's TopMetal2 lines must keep 5 um apart where one is wider than 5 um and
they run side by side for over 50 um (the kit's rule TM2.bR), straps and rings included. The VDD
and VSS taps of a pair are 60 um apart in both builds, so two straps of equal width, centred on the
taps of a pair and side by side for over 50 um, may be at most 55 um wide. We have not measured
this rule, because the block has no TopMetal2, and the chip checks its own lines.

The drop figures below assume ideal supplies at the taps. The chip's own drop up to the taps adds
to them, so the 2% of the specification has to be shared between the chip's straps and the block.
The functional figures are the sign-off's solve of the sustained run, judged at the peak against
1.6%, which is 2% at 1.25 times. The sign-off cannot run the shift mode, so the shift figures come
from our own solve in the same ``make signoff``. Power is that of the final netlist at the slow
corner. The figures of ``sdvmux`` come from ``signoff-11`` on ``closure-9``.

.. list-table::
   :header-rows: 1

   * - Build
     - Mode
     - Power at the peak
     - Worst drop at the peak, VDD / VSS
     - At 1.25 times the peak, VDD / VSS
   * - ``sdvmux``
     - functional (the sustained run)
     - 57.9 mW (whole run on the final netlist, slow corner)
     - 2.64 mV (0.24%) / 2.44 mV (0.23%)
     - 3.29 mV (0.30%) / 3.04 mV (0.28%)
   * - ``sdvmux``
     - shift (random data on every chain)
     - 40.8 mW (final netlist, slow corner)
     - 1.58 mV (0.15%) / 1.39 mV (0.13%)
     - 1.97 mV (0.18%) / 1.73 mV (0.16%)
   * - ``sdvmux32``
     - functional (the sustained run)
     - 59.6 mW (whole run on the final netlist, slow corner)
     - 2.82 mV (0.26%) / 2.28 mV (0.21%)
     - 3.53 mV (0.33%) / 2.85 mV (0.26%)
   * - ``sdvmux32``
     - shift (random data on every chain)
     - 43.0 mW (final netlist, slow corner)
     - 1.65 mV (0.15%) / 1.45 mV (0.13%)
     - 2.07 mV (0.19%) / 1.81 mV (0.17%)

Our own solve also runs the functional mode, as a cross-check of the sign-off (``make
ir-crosscheck``). It takes its power from other activity and parasitics than the sign-off's (our
replay of the sustained run on the routed netlist with the nominal SPEF). It has not been run on
``closure-9`` or ``closure32-3``.

On ``route-5`` our functional map missed on VSS (2.07% at 1.25 times), where the sign-off found
0.25% at the peak. The grid stage ended each VSS strap on the centre line of the inner bus, so the
solver split the bus there and fed the two western VSS taps through a single node. Our solve also
read the platform's RC settings, which put Metal1 at ten times and the vias at a tenth of the
technology's resistance. The grid stage now draws each strap as one rectangle across its buses,
and our solve reads the layout's SPEF instead ("Sign-off checks of our own", "Split edge buses").
Every layout since ``closure-2`` is built with that grid.

The maps below show the drop at 1.25 times the peak, in this order: functional VDD, functional
VSS, shift VDD, shift VSS. The functional maps are drawn by ``scripts/ir_map`` from the sign-off's
pin voltages, and the shift maps come from our solve, both in the ``make signoff`` of each build.

``sdvmux`` (``signoff-11``):

.. image:: ir_func_vdd.png
   :width: 300

.. image:: ir_func_vss.png
   :width: 300

.. image:: ir_shift_vdd.png
   :width: 300

.. image:: ir_shift_vss.png
   :width: 300

``sdvmux32`` (``signoff32-3``):

.. image:: sdvmux32/ir_func_vdd.png
   :width: 300

.. image:: sdvmux32/ir_func_vss.png
   :width: 300

.. image:: sdvmux32/ir_shift_vdd.png
   :width: 300

.. image:: sdvmux32/ir_shift_vss.png
   :width: 300

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Modes
     - Mean arrival at the registers, slow / typical / fast (ns), ``sdvmux``
     - The same, ``sdvmux32``
   * - ``core_clk``
     - 8.333 ns (120 MHz)
     - asynchronous to ``ring_clk``
     - functional
     - 2.26 / 1.44 / 0.97
     - 2.14 / 1.36 / 0.92
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - asynchronous to ``core_clk``
     - functional
     - 1.59 / 0.98 / 0.63
     - 1.64 / 1.01 / 0.65
   * - ``scan_clk0`` to ``scan_clk3``
     - 50 ns (20 MHz)
     - one tester at fixed offsets, rising at 0, 6, 12 and 18 ns in shift and in phase in capture
     - shift, capture
     - 2.26, 2.24, 2.22 and 2.24 / 1.41, 1.40, 1.39 and 1.40 / 0.94, 0.93, 0.92 and 0.92
     - 2.17, 2.18, 2.17 and 2.28 / 1.37, 1.36, 1.35 and 1.42 / 0.92, 0.91, 0.89 and 0.95

The arrivals are those of the sign-off on the routed layouts (``signoff-11`` and ``signoff32-3``). The
chip's clock at the registers on the other side of the ports must be balanced to them, build by
build. In functional mode the scan clocks must be held low, and in test mode ``core_clk`` and
``ring_clk`` must be held low. Setup uncertainty is 3% of each period and hold uncertainty 50 ps.
The register ring's accesses cross into the core domain as a request and acknowledge handshake
through two-flop synchronizers of each side, so the chip needs no phase relation between the two
functional clocks.

The tree stage takes an early macro clock only from a net that a tree buffer, inverter or clock
gate drives (``runs/cts-groups.rst``). In our session on the routed layouts (``make
group-latency``, slow corner, functional mode, the router's extraction) the core registers arrive
at 2.281 ns on average on ``closure-9`` and 2.151 ns on ``closure32-3`` (before its ECO round,
which leaves the tree as it is):

.. list-table::
   :header-rows: 1

   * - Mean (median) arrival, ns
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Ring domain
   * - ``closure-9``, ``sdvmux``
     - 2.285 (2.280)
     - 2.308 (2.297)
     - 2.312 (2.289)
     - 2.215 (2.212)
     - 1.574
   * - ``closure32-3``, ``sdvmux32``
     - 2.134 (2.129)
     - 2.164 (2.144)
     - 2.148 (2.144)
     - 2.159 (2.148)
     - 1.632

The core registers span 2.114 to 2.497 ns on ``closure-9`` and 2.030 to 2.402 ns on
``closure32-3`` in that session, and the ring domain's 1.564 to 1.578 ns and 1.627 to 1.636 ns. On
``closure-9`` the registers of group 3 arrive about 0.09 ns before those of the other groups.

Each clock port drives one tree through five clock muxes at the die centre, one for each stagger
group of the core and one for the ring domain. The sign-off measures these figures of the trees
(``signoff-11`` and ``signoff32-3``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sdvmux``
     - ``sdvmux32``
   * - skew over all registers
     - 0.431 ns
     - 0.374 ns
   * - port skew, the port registers from their mean at the slow corner (limit 0.5 ns on
       ``core_clk``, 1.5 ns on the scan clocks)
     - 0.250 ns (``scan_clk1`` in capture)
     - 0.253 ns (``scan_clk1`` in capture)
   * - clock slew at the typical corner
     - 71 ps
     - 71 ps

The timing views give the insertion delay as the clock tree path of each clock pin.

Each SRAM's clock pins hang on their own buffer higher up the tree than its read capture flops,
so that the read and the macro's input hold both gain. The stage keeps each lead within 0.3 to
0.8 ns. Figures at the slow corner from the clock tree stage of ``closure-9`` and ``closure32-3``
(``7_cts_macros.rpt``, placement estimates):

.. list-table::
   :header-rows: 1

   * - Macro
     - ``sdvmux`` capture flops (ns)
     - Macro clock (ns)
     - Lead (ns)
     - ``sdvmux32`` capture flops (ns)
     - Macro clock (ns)
     - Lead (ns)
   * - ``g_lane[0].u_egress_buffer``
     - 2.432
     - 1.784
     - 0.648
     - 2.303
     - 1.764
     - 0.539
   * - ``g_lane[1].u_egress_buffer``
     - 2.423
     - 1.923
     - 0.499
     - 2.294
     - 1.857
     - 0.437
   * - ``g_lane[2].u_egress_buffer``
     - 2.447
     - 1.941
     - 0.506
     - 2.320
     - 1.861
     - 0.459
   * - ``g_lane[3].u_egress_buffer``
     - 2.427
     - 1.871
     - 0.556
     - 2.319
     - 1.781
     - 0.538
   * - ``u_lookup.u_counter_ram``
     - 2.436
     - 1.902
     - 0.534
     - 2.311
     - 1.865
     - 0.446
   * - ``u_lookup.u_pid_map_0``
     - 2.444
     - 1.952
     - 0.492
     - 2.310
     - 1.890
     - 0.421
   * - ``u_lookup.u_pid_map_1``
     - 2.466
     - 1.957
     - 0.509
     - 2.398
     - 1.897
     - 0.501
   * - ``u_lookup.u_pid_map_2``
     - 2.414
     - 1.805
     - 0.609
     - 2.292
     - 1.889
     - 0.403
   * - ``u_lookup.u_pid_map_3``
     - 2.474
     - 2.097
     - 0.378
     - 2.362
     - 1.924
     - 0.438
   * - ``u_lookup.u_state_ram``
     - 2.483
     - 2.123
     - 0.361
     - 2.380
     - 1.766
     - 0.614
   * - ``u_program_list``
     - 2.443
     - 2.018
     - 0.425
     - 2.504
     - 1.902
     - 0.602

The stage then brings each earlier tree's median register arrival to within 0.04 ns of the latest
group's at the slow corner, with buffers on the input of its mux. A buffer can take a tree a little
past the latest, as with group 0 of ``sdvmux`` (0.056 ns past group 3) and the ring domain of
``sdvmux32`` (0.040 ns past group 3). In functional mode it balances the four core groups on
``core_clk``, and in test mode the four groups and the ring domain on the scan clocks, which take
the same mux inputs in shift and in capture. The functional mode needs no buffer on either build.
The arrivals are the stage's own on ``closure-9`` and ``closure32-3``, from placement estimates
(``7_cts_groups.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Tree
     - ``sdvmux`` median before (ns)
     - After (ns)
     - Buffers
     - ``sdvmux32`` median before (ns)
     - After (ns)
     - Buffers
   * - functional
     - group 0
     - 2.442
     - 2.442
     - 0
     - 2.320
     - 2.320
     - 0
   * - functional
     - group 1
     - 2.440
     - 2.440
     - 0
     - 2.322
     - 2.322
     - 0
   * - functional
     - group 2
     - 2.436
     - 2.436
     - 0
     - 2.311
     - 2.311
     - 0
   * - functional
     - group 3
     - 2.436
     - 2.436
     - 0
     - 2.314
     - 2.314
     - 0
   * - test
     - group 0
     - 2.491
     - 2.591
     - 1
     - 2.513
     - 2.513
     - 0
   * - test
     - group 1
     - 2.429
     - 2.524
     - 1
     - 2.414
     - 2.509
     - 1
   * - test
     - group 2
     - 2.227
     - 2.525
     - 3
     - 2.394
     - 2.494
     - 1
   * - test
     - group 3
     - 2.535
     - 2.535
     - 0
     - 2.515
     - 2.515
     - 0
   * - test
     - ring domain
     - 1.922
     - 2.516
     - 6
     - 1.955
     - 2.555
     - 6

On ``route-5``, which was built before this step, the ring domain's port registers were 0.87 ns
ahead of the mean of ``scan_clk3``'s.

Resets
------

Both resets are active low, assert asynchronously and are released inside the block through a
two-flop synchronizer of their own clock, so a reset ends two rising edges after its pin rises.
The chip may assert them at any time, with no relation to the clocks. Each path from a reset pin
to its synchronizer is held to one period of its clock and has no hold relation. The minimum
lengths are derived in the plan and specified, with every rule, in the interface specification
under "Resets". They are the same in both builds.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles and at least 5 ``ring_clk`` cycles (200 ns)
     - clears the datapath, buffers, sessions, configuration and count registers, then sweeps every
       table in at most 600 cycles. Ingress ``tready`` and ``session_command_ready`` stay low until
       the sweep ends, and every ring access meanwhile is answered NAK. The ring node is left alone,
       and an access under way is answered NAK or with its own result.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - clears the ring node and its bytes in flight. ``ring_out_frame`` is low during it and for two
       ``ring_clk`` cycles after. The core keeps its registers and traffic, and a write under way is
       either done with its value or not done.

After a core reset every register reads 0, so the chip's ring master must write the configuration
again.

Port timing
-----------

Every input is captured by a register at the block's edge and every output comes from one, so no
path runs from port to port. Each budget is the time that the chip takes outside the block, from
the mean clock arrival at the block's port registers. The chip's clock at the registers on the
other side must therefore be balanced to the block's insertion delay (clocks table above). Minimum
delays are 0 ns each way, so an input must not change before the clock edge at the block's port
registers, and an output changes no earlier than that edge. The budgets are the same in both
builds.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget outside the block
     - Worst slack in / out (ns), ``sdvmux``
     - The same, ``sdvmux32``
   * - ingress lanes
     - ``ingressN_tdata``, ``tuser``, ``tlast``, ``tvalid`` in, ``tready`` out
     - ``core_clk``
     - 3.8 ns each way
     - +0.933 / +2.296 (hold +0.189 / +0.086)
     - +1.239 / +3.064 (hold +0.117 / +0.192)
   * - egress lanes
     - ``egressN_tdata``, ``tdest``, ``tlast``, ``tvalid`` out, ``tready`` in
     - ``core_clk``
     - 5.4 ns each way
     - +0.616 / +1.214 (hold +0.196 / +0.084)
     - +0.725 / +1.381 (hold +0.124 / +0.166)
   * - session port
     - ``session_command``, ``session_command_valid``, ``session_status_ready`` in, the others
       out
     - ``core_clk``
     - 3.3 ns each way
     - +2.927 / +3.522 (hold +0.182 / +0.083)
     - +2.783 / +3.463 (hold +0.118 / +0.171)
   * - register ring
     - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``, ``ring_out_frame`` out
     - ``ring_clk``
     - 16 ns each way
     - +21.445 / +21.705 (hold +0.163 / +0.280)
     - +21.737 / +21.450 (hold +0.153 / +0.387)
   * - test pins in functional mode
     - ``scan_in`` in, ``scan_out`` out
     - the clock of the register behind the pin
     - 40% of its period
     - not measured by pin; met within the sign-off's timing of every mode
     - the same

The slacks come from our timing session on the routed databases of ``closure-9`` and
``closure32-3`` (the router's extraction, propagated clocks, the functional constraints, one corner
loaded at a time): functional setup at the slow corner, and functional hold at the fast corner in
brackets. Each figure is the worst path from the group's inputs or to its outputs.

The hold repair gives every load behind an input port's buffer a buffer of its own and puts its
delay cells on those branches alone (``runs/closure-6.rst``). On ``closure-9`` the tree stage's
repair put two hold buffers on the branch of ``egress3_tready`` that leads into lane 3's output
word (``cts_hold_port_branch26976``, ``cts_setup_hold26957`` and ``cts_setup_hold26958``, 0.30 ns
together). That input is therefore the worst functional setup path of ``sdvmux`` in our session,
at +0.616 ns. The ECO round of ``closure32-3`` put a buffer beside each of ``ingress0_tuser[1]``,
``[3]``, ``[4]`` and ``[7]``, which had met a gate of lane 0's lookup request without one.
``signoff-11`` found no input port of ``sdvmux`` that meets logic without a buffer between, and on
``sdvmux32`` that check is part of ``signoff32-3``.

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

The interface specification states each of these bounds with the outcome beyond it. They hold for
both builds.

* Every packet of a session, and so every packet of a PMT section, arrives on one ingress lane.
* Each ingress lane carries one packet in 47 cycles at most, and a packet is 47 words. A header
  that comes at least 47 cycles after its lane's previous header asks the lookup with priority, so
  no header of a source of whole packets is withdrawn, and its latency stays within 16 cycles.
  A header that comes sooner, as after a short packet, and that the lookup has not granted within 5
  cycles is withdrawn, and its packet is dropped without being counted.
* An egress lane may hold 4 of the 10 slots of each ingress lane's buffer, and packets beyond
  that are dropped and counted. The interface specification derives the burst bound under
  "Egress" (review case S3), and the chip must keep to one of its two rules. Either every modulator
  takes a word in every cycle in which its lane offers one, or the headend sends at most 4 packets
  back to back for one pair of ingress and egress lanes, and each later packet of the pair only
  after the egress port has taken word 41 of the packet four before it. A modulator paced at its
  channels' rate keeps to neither, so it needs a buffer of its own that takes the lane's words at
  one a cycle.
* PMT sections follow the interface specification, "PMT sections" under "Forwarded packets". A
  section takes up to 1,024 bytes (six packets), and at most four sessions of an ingress lane have
  a section of more than one packet open at once, since each lane has four section contexts. This
  is the change after RTL freeze for review case S2, and every layout since ``closure-3`` holds the
  four contexts of each lane.

Test
----

The scan description gives each build's stagger groups, the chains with their lockup latches and
the whole protocol. The chain tables are ``doc/scan_chains_sdvmux.rst`` and
``doc/scan_chains_sdvmux32.rst``. Each chain runs from ``scan_in[i]`` to ``scan_out[i]``, and there
is one lockup latch at each change of group or domain along a chain. The figures below come from
the chain files of ``closure-9`` and ``closure32-3``, and the chain tables agree with both (our
scan table check).

.. list-table::
   :header-rows: 1

   * - Item
     - ``sdvmux``
     - ``sdvmux32``
   * - chains
     - 12 of 1,523 or 1,524 flops
     - 12 of 1,616 or 1,617 flops
   * - stagger groups 0 to 3, flops
     - 4,522 / 4,698 / 4,540 / 4,517 (4.01% apart)
     - 4,876 / 4,900 / 4,779 / 4,842 (2.53% apart)
   * - lockup latches
     - 4
     - 4

Group 3 counts the ring domain's 214 flops, which shift on ``scan_clk3``. At 32 channels lane 0's
PMT rewrite shifts in group 3 and lane 2's section parse state in group 2 (the plan, "Stagger
groups at 32 channels"). The chip must give the tester these pins directly or through its test
multiplexing:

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

* The macros' part of the power comes from the Liberty's scalar internal power at each pin and its
  leakage, not from the macros' circuits.
* Both supply-drop solves take each macro's current at its supply pins and do not model the grid
  inside the macro.
* DRC and LVS treat the SRAMs as the kit's black boxes.
* The fast-corner figures, hold among them, pair the cells at -40 C with the SRAMs at -55 C, the
  only fast corner of the kit's SRAMs.

Not checked and open
--------------------

* ``signoff-11`` ended with ``SIGNOFF PASS sdvmux: 29 passed``, and every own check of the same
  ``make signoff`` passed, and so did ``signoff32-3`` of ``sdvmux32`` on ``closure32-3``
  (``SIGNOFF PASS sdvmux32: 29 passed``) with its own checks. Our own row
  ``sdvmux.targets.utilization`` stands in ``signoff/pending``.
* The worst hold of ``sdvmux`` in ``signoff-11`` is +0.097 ns in functional and capture mode at the
  fast corner, into a data input of ``g_lane[1].u_egress_buffer``, and +0.106 ns in shift. That of
  ``sdvmux32`` in ``signoff32-3`` is +0.095 ns in every mode at the fast corner, from
  ``u_lookup.state_capture[37]`` into the scan input of ``u_lookup.result[8]``. Our session on
  ``closure32-3`` gives +0.103 ns in every mode at the fast corner.
* The utilization of ``sdvmux`` is 52.90% of its outline on ``closure-9``, over the requirement's
  52.0%, because of the change after freeze (``runs/area.rst``, ``runs/closure-9.rst``).
* Functional setup at the slow corner is +0.615 ns on ``sdvmux`` in ``signoff-11``, from lane 2's
  ``last_buffer[0]`` in the egress lane to the ``B_MEN`` input of ``g_lane[2].u_egress_buffer``,
  and +0.807 ns on ``sdvmux32`` in ``signoff32-3``, from lane 2's ``request_prior`` to bit 8 of
  the address of PID map 3 (``A_ADDR[8]``). Our
  session on the routed layouts gives +0.616 ns on ``closure-9``, through the hold buffers of
  ``egress3_tready`` ("Port timing"), and +0.687 ns on ``closure32-3``, in the lookup's channel
  select from lane 2's ``request_prior`` to bit 8 of the PID maps' address
  (``runs/closure32-3.rst``).
* On ``closure-2``, the layout's constraints and the timing views took
  ``g_lane[1].u_ingress_lane.head_data[8]`` as the reference register of the inputs in functional
  mode, whose clock is about 0.43 ns later than that of the egress output word flops that
  ``tready`` reaches. The sign-off takes its own reference register at the mean arrival. This was
  not read out again on any later layout of either build.
* The mutants that survive the bench, and why no test at the ports shows them, are given in the
  verification notes.
* The burst bound (review case S3) is a requirement on the chip's headend and modulators. The
  block counts the drops beyond it but does not check it.
* ``sdvmux`` holds 65,332 synthesized cells with buffers and ties aside (67,967 with them) in
  ``signoff-11``, and ``sdvmux32`` 68,976 (72,006) in ``signoff32-3``, against the 68,000 planned at 24
  channels (the plan, "Cell count").
* The kit's extra DRC rules were not run, nor was density checked. The insides of the SRAMs are not
  checked by DRC or LVS.
* No test patterns have been generated, so fault coverage is not known. The scan shift simulation
  checks shift through every chain, but capture, the ``scan_en`` change and ``test_mode`` switching
  are not simulated, and no timing run checks the ``scan_en`` and ``test_mode`` changes.
* The kit's extraction rules are nominal, so each hand-off has one SPEF, and the sign-off's slow
  and fast corners scale its capacitance by 1.12 and 0.88.
* The power figures leave out glitch power, because the activity comes from a simulation without
  cell delays.
* The timing views hold only the functional mode and leave out exceptions written with ``-to`` or
  ``-through``. The test modes are timed only on the netlist with its parasitics and constraints.
* The north taps lie 0.70 um (``sdvmux``) and 0.40 um (``sdvmux32``) south of their buses' centre
  lines in the sign-off's sources and in the grid's tap files, inside the buses.
* Counter saturation and values of ``CHANNELS`` other than 24 and 32 are not tested.
