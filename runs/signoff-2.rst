Whole sign-off on the frozen outline: SIGNOFF PASS
===================================================

``signoff run signoff/sdvmux.toml -j 4 --record`` ran whole in 64 minutes on ``route-5``: the
layout of commit 9e9ce9a, which adds an input buffer to each scan clock (commit f8aa346) to the
frozen outline of ``route-4``, with the bench of twelve runs. It ended::

  SIGNOFF PASS sdvmux: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` wrote its 15 figures to ``runs/signoff.csv``, which later runs are held to within 2%.
``frozen`` and ``faults`` have nothing listed, ``rebuilt`` has no committed view, and ``levels``
has no hardened block under the top.

Figures
-------

=========================  =================================================================
Item                       Result
=========================  =================================================================
cells                      66,000 synthesized (62,427 logic, 16,873 registers), 89,709 placed
area                       1.771 mm2 of cells, 1.496 mm2 of macros, 51.89% of the core
die                        3201.12 x 2135.70 um
wire                       7.03 m on Metal1 to Metal5
bench                      12 runs; latency 14 cycles, 47.0 cycles a packet
coverage                   99.4% of lines, 98.9% of branches
mutants                    27 of 30 over all modules (90%), 19 of 20 in control logic (95%)
power, supply drop         54.6 mW in the sustained run; worst drop 2.84 mV (0.26%), limit 1.6%
clocks                     skew 1.05 ns over all registers, slew 73 ps at typical
drc, lvs                   no violation (the kit's extra DRC rules left out); SRAMs as black boxes
electrical                 28 of 28, every port buffered
=========================  =================================================================

Worst slack in ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.414 / +0.294     +1.322 / +0.165     +1.773 / +0.072
shift    +3.248 / +0.259     +6.013 / +0.137     +7.581 / +0.069
capture  +20.332 / +0.259    +21.551 / +0.137    +22.250 / +0.069
=======  ==================  ==================  ==================

Worst paths by class
--------------------

Setup in func at the slow corner:

* an ingress port into the lane's request register: ``ingress2_tdata[24]`` to
  ``g_lane[2].u_ingress_lane.request_pid[0]``, +0.414 ns (3.8 ns outside the block);
* a lane's request to a PID-map macro's address, +0.471 ns;
* the PMT rewrite's entry select into its output data, +0.475 ns;
* ``egress2_tready`` into the output word, +0.569 ns (5.4 ns outside);
* ring write data into the configuration registers under their maximum delay, +0.985 ns;
* reset recovery, +1.18 ns.

Hold in func at the fast corner: the controller's row and the counter queue into the lookup's
macros' data pins, +0.072 to +0.096 ns, where the macros' clocks lead their flops by about 0.5 ns.

Against ``route-4`` the worst func setup fell from +0.510 to +0.414 ns, now at an input port
rather than at a macro address, and the scan clock buffers left shift and capture within 0.2 ns.

The project's own checks
------------------------

Run on the same layout (``doc/signoff_checks.rst``): floorplan and scan targets pass (12 chains
of 1,406 or 1,407 flops, groups within 4.56%, four lockup latches), hold buffers 3.32% of the cell
area, the scan shift simulation passes through all 12 chains, and the four-state reset
simulation has no control output unknown. The shift supply drop at 1.25 times its peak is
0.26% on VDD and 0.85% on VSS. The functional map ran past its 30 minute limit while the
sign-off's timing ran beside it, and was run again alone; its figures are in the README.

Not checked
-----------

The kit's extra DRC rules, and the SRAMs' insides in LVS.
