First synthesis at CHANNELS = 32
================================

The first synthesis of the whole RTL, with every register kept under its own name, at the slow
corner against the functional constraints.

Cells
-----

========================  ======  ============
Kind                      Count   Area (um2)
========================  ======  ============
Logic                     37,759       401,358
Buffers and inverters     10,905        74,229
Flops                     15,075       738,533
Clock gates and muxes        365        11,204
Ties                           2            15
Macros                        11     1,495,782
Total                     64,117     2,721,120
========================  ======  ============

The plan expected about 30,000 cells. The count is twice that, and the flops alone take 60% of
the cell area. By unit, the flops are:

* about 730 in each ingress lane, 650 in each egress lane, 490 in each egress buffer's slot
  manager and 420 in each PMT rewrite, 9,160 for the four lanes;
* 3,501 in the session lookup, of which 1,536 hold the channel of each session;
* 2,317 in the session controller;
* 71 in the program list and 24 in the crossbar.

The ring node and the configuration registers are still port stubs, so the ring clock mux and the
ring reset synchronizer are removed, and the register ring adds nothing yet.

Timing
------

The synthesis tool's estimate meets the 8.333 ns clock with 0.02 ns to spare. The latest path runs
inside the lookup, from ``u_lookup.s3_valid`` to ``u_lookup.s2_session[0]``.

Consequences
------------

* The floorplan sizes the core from this area: (1.496 + 1.2 x 1.225) / 0.52 = 5.71 mm2, a die of
  3054.72 x 2037.42 um, larger than the plan's 2680 x 1790 um core.
* The locked cell ceiling of 60,000 allows 90,000 cells in the synthesized netlist, buffers and
  ties aside, so the size check passes. The choice of CHANNELS rests with the RTL's owners, with
  these counts in hand.
* ``config_registers`` reads ``access_error`` without a driver (synthesis warning WIR-001).
