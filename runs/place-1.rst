First placement
===============

The whole flow ran from the synthesized netlist to detailed placement: floorplan, macros, pins,
power grid, scan swap, global placement, scan stitch, port buffers, electrical repair, detailed
placement and one round of setup repair, with ideal clocks and parasitics estimated from the
placement.

Results
-------

=========  ============  ============  ===========
Mode       Setup WNS     Setup TNS     Hold WNS
=========  ============  ============  ===========
func       +0.84 ns      0.00 ns       -0.59 ns
shift      +0.46 ns      0.00 ns       +0.29 ns
capture    +20.73 ns     0.00 ns       -0.59 ns
=========  ============  ============  ===========

The functional goal for this pass was a worst slack no worse than -0.42 ns, so no path class
needs pipelining yet. The worst functional paths are the egress buffers' reads, from the two-port
macro's clock to the read capture flops::

  g_lane[3].u_egress_buffer.read_data[4]$_DFF_P_/D   required 7.75   arrival 6.91   slack 0.84

They start at the macro's 6.6 ns clock-to-data, as the plan foresaw, and the clock tree is still
to take the macros' clock pins early. The worst in shift mode is the enable of the ingress FIFO's
clock gates in lane 2, reached from the next group's edge (0.46 ns).

Hold misses with ideal clocks are at the macros' data inputs, whose hold time is up to 1.05 ns at
the slow corner; they wait for the clock tree and hold repair.

The die is 3054.72 x 2037.42 um (3:2), with 52.6% of the core taken after the scan swap. A first
global route found 281 gcell edges over the adjusted capacity by 327 tracks, none over the real
one. The most crowded gcells lie east of the PID-map column, among the lookup's 1,536 channel
flops.

Scan
----

The swap replaced 15,075 flops, and the stitch made 12 chains of 1,256 or 1,257 flops with three
lockup latches. The stagger groups hold 2,316, 5,791, 4,607 and 2,361 flops, a spread of 150%
against the 5% target, because each shared unit takes the group of its clock mux: the lookup is
in group 1 and the session controller in group 2.

Shift exceptions
----------------

With no exception, the functional D paths from one stagger group into the next (0 to 1, 1 to 2,
2 to 3) miss the 6 ns stagger by up to 2.28 ns (``u_lookup.s2_version``). The pairs two or three
groups apart keep 4 ns or more, and the later groups' paths into earlier ones have 32 ns or more.
Only the three adjacent pairs therefore carry an exception. Written for all twelve pairs, six of
them matched no path in the sign-off's audit even where the timer traced paths through them.

Not checked
-----------

No clock tree, routing or extraction yet. The ring node is a stub, so the ring reset and the
ring and core crossing exceptions match no path.
