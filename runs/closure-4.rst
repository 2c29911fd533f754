Run closure-4: cell area recovered on the frozen outline
========================================================

``closure-4`` is the layout of commit 9cde36c (flow of 833371f). Its RTL, constraints, macros,
outline and supply taps are those of release 1.0 (``closure-3``, commit 7e04006); only the layout
flow changed. At the freeze (``route-3``) cells and macros took 52% of the outline, in
``closure-3`` 53.84%, and the requirement's 52.0% needs about 116,000 um2 fewer cells.
``runs/area.rst`` splits the area of each layout by class, unit and stage
(``scripts/area_split.py``); the trials below were judged at placement or at the end of the tree
stage, on the same synthesized netlist, and their rows are in ``runs/area.csv``.

Once the outline is frozen, ``scripts/check_targets.py --frozen`` now holds utilization to the
requirement's 52.0% as a ceiling, in place of the band of 50 to 54%. On ``closure-3`` it fails::

  FAIL utilization: 53.84% of a core of 6.297 mm2 (cells 1.894 mm2, macros 1.496 mm2), at most 52.0%
  1 check failed

What grew after the freeze
--------------------------

* Synthesis added 106,839 um2 of the 117,989 um2 between ``route-3`` and ``closure-3``
  (1.70 points of the core). That is the change for PMT sections over several packets: 1,361 more
  flops (the section contexts and their fields) and 30,097 um2 more logic in the PMT rewrite,
  9,680 um2 in the ingress lanes and 5,512 um2 in the new section tables. The function stays, so
  this part cannot come out of the layout.
* Global placement added 23,493 um2 more than at the freeze, mostly the scan swap of the new flops.
  Routing's hold repair fell by 12,008 um2 after the group balance of the tree.

Why the repair after placement adds 14,000 cells
------------------------------------------------

With every repair step naming its cells, the ``rebuffer`` cells of ``closure-3`` (16,401 after
global placement, 13,979 after placement) turn out to come from the repair inside timing-driven
global placement (``gpl_``), not from the setup repair after placement. That setup repair (``setup_``) adds 1,961
cells and removes 4,736, so it shrinks the netlist, with the placed worst slack at +0.84 ns.

The cause is the kit's fanout limit of 8, which the sign-off checks on every net. The synthesized
netlist needs at least 8,818 buffers to meet it (64.0k um2 at ``sg13g2_buf_1``): 2,605 on
``scan_en`` (18,237 pins), 1,661 on a core reset net (11,626 reset pins) and 989 on the
tie-high net that holds the reset pins of the 6,401 flops without a reset. A timing-driven placement that keeps no repair
(``trial-notd``, ``-keep_resize_below_overflow 0``) shows this, because the design repair after it
then finds 591 slew, 485 fanout and 180 capacitance violations and adds 10,164 buffers in 3,276
nets, and placement ends with 1,777,414 um2 against 1,778,691 um2. The other causes that were
considered do not apply here:

* paths met only on the estimate: the placed netlist has +0.84 ns at ideal clocks;
* drive strengths: logic cells above size 1 add 1,767 um2 over size 1 at placement;
* inverter pairs: 470 of the 6,807 inverters of synthesis follow another inverter;
* margin: the repair aims at 0 ns at placement, and setting slack free for area
  (``trial-spend-slack``, ``set_opt_config -spend_slack 1``) took 1.5k um2 for 0.27 ns, power
  recovery after the setup repair (``trial-recover-power``, ``repair_timing -recover_power 100``)
  4.5k um2 for 0.51 ns, both on ``closure-4``'s flow.

Trials
------

Standard-cell area at the stage where each trial was judged, against the flow of ``closure-3``
(1,778,691 um2 after placement, 1,871,526 um2 after the tree stage). Slack is the stage's own
functional setup at the slow corner, against +0.84 ns after placement and +0.061 ns after the tree
stage in that flow; the PID maps' address slack at placement is +1.06 ns in ``closure-4``'s flow.
The spend-slack, power and fence trials ran on ``closure-4``'s flow with tie sharing, whose
placement takes 1,765,135 um2. ``runs/area.csv`` holds each trial's rows under its label; the
buffers of the power recovery are counted with the setup repair at placement there, since the
script has no rule for their prefix.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Judged at
     - Area (um2)
     - Gain (um2)
     - Slack (ns)
     - Taken
   * - ``trial-notd``
     - timing-driven global placement keeps none of its repair
     - placement
     - 1,777,414
     - 1,277
     - +0.84
     - no, no gain
   * - tie sharing
     - macro pins with one constant share a tie, up to 8 within 40 um (2,237 pins on 364 ties)
     - placement
     - 1,765,135
     - 13,556
     - +0.84
     - yes
   * - ``trial-spend-slack``
     - repairs give slack beyond their target for area
     - placement
     - 1,763,630
     - 15,061 (1,505 against tie sharing alone)
     - +0.57
     - no, 0.27 ns for 1.5k um2
   * - ``trial-recover-power``
     - power recovery after the setup repair at placement
     - placement
     - 1,760,601
     - 18,090 (4,534 against tie sharing alone)
     - +0.33
     - no, 0.51 ns for 4.5k um2
   * - ``trial-fence-south``
     - channel array and select tree fenced south of centre, 60% density
     - placement
     - 1,777,361
     - 1,330 (12,226 lost against tie sharing)
     - +0.60, address +0.61
     - no
   * - ``trial-fence-maps``
     - the same fence between the two pairs of PID maps
     - placement
     - 1,772,054
     - 6,637 (6,919 lost)
     - +0.84, address +1.04
     - no
   * - ``trial-fence-maps-50``
     - the fence between the map pairs at 50% density
     - placement
     - 1,774,962
     - 3,729 (9,827 lost)
     - +0.60, address +0.76
     - no
   * - ``trial-leaf-buf2``
     - tree leaves of ``sg13g2_buf_2``
     - tree stage
     - 1,866,667
     - 4,859
     - +0.558
     - no, see below
   * - ``trial-leaf-buf2-noinv``
     - the same without inverters in the tree
     - tree stage
     - 1,864,657
     - 6,869
     - +0.356
     - no
   * - ``trial-leaf-diameter``
     - ``sg13g2_buf_2`` leaves, clusters of at most 100 um
     - tree stage
     - 1,858,722
     - 12,804
     - +0.834
     - no, 4,004 leaves
   * - ``trial-hold-delay``
     - hold repair may use the delay cells ``sg13g2_dlygate4sd1/2/3_1``
     - tree stage
     - 1,858,285
     - 13,241
     - +0.086
     - yes
   * - ``trial-leaf-buf2-hold-delay``
     - both
     - tree stage
     - 1,855,491
     - 16,035
     - +0.565
     - no, see below
   * - closure-4's tree stage
     - tie sharing and delay cells, default tree
     - tree stage
     - 1,847,816
     - 23,710
     - +0.196
     - yes
   * - ``trial-hold-margin``
     - as closure-4, hold margin 0.05 ns instead of 0.1 ns at the tree stage
     - tree stage
     - 1,841,039
     - 30,487
     - +0.868
     - no, gives hold margin away

The ``sg13g2_buf_2`` leaves gained on ``closure-3``'s placement, but on ``closure-4``'s the tree
builder then made 6,604 clock cells and 4,531 leaves against 3,887 and 3,166 with its own choice
of leaf cells (+12.7k um2 after the tree stage, 1,857,846 against 1,847,816 um2), so the default
stays. With the hold margin at 0.05 ns the sign-off's hold would fall from about +0.1 ns towards
+0.05 ns, which is margin that the SRAM inputs need; it is listed here only as a measure.

The channel array
-----------------

The worst path of ``closure-3`` (+0.415 ns) runs from ``request_session`` of a lane through the
lookup's channel select into ``A_ADDR[8]`` of the PID maps. There a ``sg13g2_nand4_1`` of the
256-way select drives 114 fF with a 2.04 ns slew. The channel array lies south of centre, spread
over 760 x 530 um, so the levels of the select tree are far apart, and the path crosses the die
twice, from the lanes down to the array and up to the northern PID maps.

* A fence that holds the array, its clock gates and the whole select tree (5,782 cells, 135.9k
  um2, found by following the flops' fanout through cells fed only by the tree) at 60% density
  makes the tree compact: the ``nand4_1`` then drives 12 fF in 0.17 ns. The decode lines from the
  lanes and the wires to the two pairs of maps grow by more. The address slack at placement (ideal
  clocks) was +0.61 to +0.77 ns with the fence south of centre, +1.04 ns between the map pairs,
  and +0.76 ns there at 50% density, against +1.06 ns without a fence, for 6.9k to 12.2k um2 more
  repair. A fence of the array's flops alone shut the select logic out of the box (+0.74 ns
  against +1.12 ns). None was taken.
* A register on the select would cost a cycle, and the latency is at its limit of 14 cycles with
  four aligned headers.
* The structure of the select comes from synthesis; an RTL change to it has no line of the area
  table as its reason, so none was made.

In ``closure-4`` the path has +0.746 ns in the sign-off's slack check, because the launching
lane's tree comes 0.67 ns after the map's clock against 0.76 ns before. The select still holds a
``sg13g2_nand4_1`` that drives 98 fF, and at its ``sg13g2_or4_1`` load stands the worst data slew
at the slow corner, 1.757 ns (limit 2.507 ns), so the cause is not mended; it stays open. The
slew is the largest at any data input in our timing session on ``closure-4``'s routed database
(slow corner, nominal SPEF, propagated clocks); the sign-off's electrical check reports no slew
over its limit.

Closure-4
---------

Committed flow (833371f):

* ``flow/detail.tcl`` "TIE SHARING": after the design repair, the ties of one macro's data, mask and
  address pins with the same constant are merged, up to eight pins within 40 um along the edge, and
  the shared nets are set ``dont_touch``, since later repairs would split them again (the tree
  stage's repair reports the 356 that it leaves whole). Enables, clocks and delay pins keep their
  own ties.
* ``flow/kit.tcl`` ``hold_cells``: each hold repair may use the three delay cells, which the logic
  and the other repairs keep out.
* ``flow/kit.tcl`` ``mark_cells`` and ``name_new_cells``: every repair step prefixes the cells that
  it adds, which ``scripts/area_split.py`` reads, and ``scripts/check_hold_buffers.py`` counts
  ``cts_hold_``, ``grt_hold_`` and ``eco_hold_`` cells.
* ``flow/eco.tcl``: the reroute and the moved hold buffers of ``closure-2`` are retired; the stage
  found func slow setup at +0.372 ns under its 0.45 ns target and repaired to +0.411 ns (175 cells,
  246 hold cells, 1,078 nets routed again, no router marker).

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-3
     - closure-4
   * - cells in the layout
     - 95,665
     - 90,112
   * - standard-cell area
     - 1,894,074 um2
     - 1,864,637 um2
   * - utilization of the frozen outline
     - 53.84%
     - 53.37%
   * - ties
     - 2,349 (17,048 um2)
     - 476 (3,455 um2)
   * - hold cells
     - 5,847 (45,160 um2, 2.38%)
     - 2,552 (24,035 um2, 1.29%)
   * - clock cells
     - 4,710 (64,382 um2)
     - 3,946 (62,746 um2)

The hold repair now puts delay cells into 152 port buffers (117 inputs, 35 outputs) for the port
hold budgets. On ``egress0_tready``, whose input feeds the output word as well as ``ready_seen``,
the input buffer became a ``sg13g2_dlygate4sd3_1`` (0.63 ns at the slow corner), and it carries
the worst functional path of ``closure-4``, +0.504 ns in the sign-off's slack check, to
``g_lane[0].u_egress_lane.out_word[*]``. This is the hazard that ``closure-2`` had with six
buffers; it is not mended here.

Not reached
-----------

Utilization is 53.37%, not 52.0%. Of the three kinds of attempt, the repair at placement is at
the fanout floor, tie sharing gained 13.6k um2 and the tree and hold cells 16.0k um2. The rest of
the gap is the function added after the freeze, so ``targets.utilization`` stands in
``signoff/pending``. The outline, the function and the margins were not touched to reach it.
