First clock tree
================

The clock tree stage (``flow/cts.tcl``) ran on the placed design of 65,700 synthesized cells
(die 3107.52 x 2071.44 um), then read all three modes at the slow and the fast corner with the
port budgets on the tree's mean arrival, and repaired setup and hold in all six scenes at once.

Tree
----

The first tries built a tree on each of the five clock mux outputs (``-clk_nets``). The builder
then leaves every net behind a clock gate unbuffered, and the gated nets of 232 to 269 flops pulled
the latency to 6.4 to 13.0 ns with 74 levels. Listing the gated nets too gave sound trees, but the
four core groups came out apart (2.2 to 3.5 ns), since each root was balanced alone. Built from
the clock ports instead, one tree runs through the four core muxes, and the groups are balanced to
each other because they are one clock in the functional mode.

A fixed distance between buffers made that tree deeper:

==========================  ==============  ======  ================
Distance between buffers    Latency (ns)    Levels  Clock buffers
==========================  ==============  ======  ================
200 um                      3.71 to 3.81    37      not counted
400 um                      2.60 to 2.70    22      4,330
none given                  2.22 to 2.34    16      3,356
==========================  ==============  ======  ================

The stage gives none. Leaves drive at most eight pins, the kit's fanout limit, and no fanout or
slew limit is broken after the stage.

=============  ===============  ==============  ========  ===================
Clock          Latency (ns)     Tree skew (ps)  Buffers   Slew at a register
=============  ===============  ==============  ========  ===================
``core_clk``   2.14 to 2.27     123             3,481     114 ps
``ring_clk``   1.47 to 1.48     7               35        55 ps
=============  ===============  ==============  ========  ===================

Macro clocks
------------

The macros' clock pins are taken off before the tree is built and then hung on a buffer fed from a
net up the branch of their capture flops. The first version of the stage took the first net that
was 0.45 ns or more ahead of the flops. One level of the tree above the PID maps' leaves jumped
from under 0.45 to 0.97 ns, past the planned 0.3 to 0.8 ns:

================================  ============  ==========
Macro                             Lead (ns)     Plan
================================  ============  ==========
``g_lane[0..3].u_egress_buffer``  0.50 to 0.63  met
``u_lookup.u_pid_map_0``          0.81          over
``u_lookup.u_pid_map_1``          0.47          met
``u_lookup.u_pid_map_2``          0.97          over
``u_lookup.u_pid_map_3``          0.97          over
``u_lookup.u_state_ram``          0.55          met
``u_lookup.u_counter_ram``        0.50          met
``u_program_list``                0.49          met
================================  ============  ==========

The PID maps' address and data inputs have about 5 ns to spare, so the larger lead costs nothing
there, but the plan asks for 0.3 to 0.8 ns. The stage now tries every net up the branch until one
passes 0.8 ns and keeps the one nearest 0.5 ns inside the window; where a level jumps past 0.8 ns
it adds small buffers in front of the pins until the lead is back inside. On the same placement
the leads then came out at 0.41 to 0.56 ns, each macro on one buffer.

Timing after repair
-------------------

Placement parasitics, all six scenes repaired together, with 0.1 ns of hold margin (the
macros' inputs need it):

=============  ==========  ==========  ==========
Scene          Setup WNS   Setup TNS   Hold WNS
=============  ==========  ==========  ==========
func slow      +0.257      0.000       +0.255
func fast      +1.655      0.000       +0.100
shift slow     +3.104      0.000       +0.294
shift fast     +7.394      0.000       +0.100
capture slow   +21.283     0.000       +0.222
capture fast   +22.470     0.000       +0.100
=============  ==========  ==========  ==========

Before hold repair, 1,356 ends missed hold, the worst at the PID maps' data inputs
(``u_lookup.u_pid_map_1.u_macro/A_DIN[28]``, -0.51 ns at the slow corner, where the macro asks
1.03 ns of hold). The repair added 2,643 hold buffers, 20,675 um2 or 1.20% of the cell area
against the limit of 10%. The stage took 8 minutes, 5 of them in reading the constraints, whose
port budgets look up the clock arrival at every register in every scene.

Not checked
-----------

The constrained check of each mode is left to the sign-off: the nine reserved session command bits
end no path in the test modes.
