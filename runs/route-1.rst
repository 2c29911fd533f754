First routing and ECO
=====================

The routing stage (``flow/route.tcl``) and the ECO stage (``flow/eco.tcl``) ran on the clock tree
of a checkout whose RTL had 65,300 synthesized cells (die 3108.00 x 2071.44 um). The tree was
built with the macro leads inside 0.3 to 0.8 ns (0.45 to 0.56 ns).

First try
---------

A first try on the earlier tree (``cts-1``) routed without a marker, but the stage stopped at the
end of detailed routing on the router's note that the technology LEF's preferred enclosures,
density and current rules have no routing step (DRT-9890). The DRC deck checks the first two and
the sign-off's supply report the third, so the note now passes in the router's own hook. That run
also showed that detailed routing takes under half a minute here on 8 threads, so the stage needs
no stop file in practice; it keeps one for a route that does not converge.

Global route
------------

With the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, 643 gcell edges
exceed the adjusted capacity by 745 tracks, and none exceeds the real capacity. The crowded edges
lie at the west side of the PID-map column (x 324 to 360 um, y 1,400 to 1,440 um), where lane 3's
PMT rewrite and the lookup's result bus pass the macros' west edge. Timing on the global routes,
before and after the repair there:

=============  ===================  ==================
Scene          Before: setup/hold   After: setup/hold
=============  ===================  ==================
func slow      +0.193 / -0.188      +0.260 / +0.220
func fast      +1.589 / -0.144      +1.618 / +0.053
shift slow     +3.340 / +0.151      +3.096 / +0.242
shift fast     +7.468 / -0.031      +7.367 / +0.053
capture slow   +20.807 / +0.087     +20.830 / +0.220
capture fast   +22.302 / -0.031     +22.323 / +0.053
=============  ===================  ==================

Setup stayed within 0.2 ns of the tree's, so the stage went on to detailed routing.

Detailed route
--------------

Antenna repair on the global routes put in 5 diodes. Detailed routing on Metal1 to Metal5 went
from 41,291 markers after the first pass to none, then cured 455 antenna nets with 474 metal
bridges and 4 diodes, and ended with no marker. Signal wire is 7.63 m with 750,699 vias.

After extraction one functional path missed setup at the slow corner::

  g_lane[3].u_ingress_lane.request_pid[12]$_DFFE_PN0P_/D   required 10.32   arrival 10.33   slack -0.01

ECO
---

The ECO stage extracts the routed layout, and when a scene misses setup or hold or a limit is
broken it runs one round: fill out, incremental global route, repair, legalization, incremental
detailed route, fill back. Here it repaired the one miss; the incremental route left no marker.

=============  ===================  ==================
Scene          Routed: setup/hold   ECO: setup/hold
=============  ===================  ==================
func slow      -0.012 / +0.094      +0.121 / +0.228
func fast      +1.669 / +0.038      +1.680 / +0.073
shift slow     +2.606 / +0.225      +2.611 / +0.228
shift fast     +7.227 / +0.067      +7.212 / +0.073
capture slow   +20.716 / +0.222     +20.716 / +0.223
capture fast   +22.347 / +0.067     +22.347 / +0.073
=============  ===================  ==================

The hold buffers of all stages take 4.70% of the cell area (limit 10%). The hold repair of the ECO
round, aiming 0.05 ns past zero, added 891 of them for one failing end. Most hold buffers come
from the clock tree stage (7,164), where the ring domain's tree (1.31 ns) reaches its registers
1.1 ns before the core's (2.44 ns) and the ring's paths into group 3 must wait for it in the test
modes. Balancing the ring tree to the core's latency is the next step to cut them.

Not checked
-----------

These slacks come from the router's own extraction; the sign-off extracts again.
