Run closure-3: the ECO stage on closure-2's routes
==================================================

``closure-3`` is the layout of commit 7e04006. Its RTL, constraints and stages up to detailed
routing are those of ``closure-2`` (``runs/closure-2.rst``); only the ECO stage
(``flow/eco.tcl``) changed, to mend the two things that ``signoff-3`` left
(``runs/signoff-3.rst``): one Metal1 spacing marker of the sign-off's routing check, and the
functional setup margin at the slow corner, +0.185 ns against the +0.41 ns that the closure had
to keep. Two trial runs of the stage, ``eco-2`` and ``eco-3``, ran on copies of ``closure-2``'s
routed database; ``eco-3`` ran the committed stage's commands. The release run
(``runs/release-1.0.rst``) built ``closure-3`` again from a fresh clone of 7e04006.

The marker
----------

``signoff-3`` marked Metal1 spacing on ``clknet_6_6__f__000931_`` at (1340.688, 1366.793) um.
There the router had reached the output pin of ``clkbuf_6_6__f__000931_`` (``sg13g2_buf_8``) by a
Via1 at (1340.64, 1366.68) um, whose Metal1 pad ends 15 nm below the pin's horizontal bar, and
had filled the gap with a patch of 125 x 15 nm. The router's own report after detailed routing
and the KLayout deck of ``signoff-3`` showed nothing there. The same pad and patch stand on 16
other nets of the layout, which the check did not mark, so whether the geometry breaks a rule was
not settled; the stage removes it rather than argue it.

The stage destroys the net's wire and routes it again with a Metal1 obstruction over the corner
between the pin's bars (1340.30 to 1340.62 um by 1366.42 to 1366.80 um), which it removes after
routing. The router then reaches the pin at (1339.68, 1367.52) um, on the pin's own finger,
without a patch.

* ``eco-2`` (this reroute alone, the only net that changed in the DEF): the router reported 0
  violations, the final stage's slack did not change, and the sign-off's routing check
  (``signoff run ... --only routing``) passed all six items in 302 s.

Functional setup margin
-----------------------

In ``signoff-3`` 19 endpoints had less than +0.41 ns at the slow corner:

* four SRAM address paths, ``g_lane[0].u_ingress_lane.request_session[4]`` to ``A_ADDR[8]`` of
  the four PID maps (+0.185 to +0.371 ns). On the worst, a ``sg13g2_nand4_1`` of the lookup's
  channel select drives 114 fF with a 2.04 ns slew and takes 1.67 ns, and the ``nor4_1`` after it
  1.23 ns; the repairs before routing had left it at that size;
* 15 paths from ``egress0_tready`` to ``g_lane[0].u_egress_lane.out_word[*]`` (+0.369 to
  +0.405 ns), which pass through the six hold buffers ``hold30301`` to ``hold30306`` (0.61 ns at
  the slow corner) that sit before the input splits (``runs/closure-2.rst``). Of the two loads
  after them, only ``ready_seen`` needs them (+0.186 ns of hold at the fast corner with them).

The stage now takes a round of repair whenever the functional setup slack at the slow corner is
under 0.45 ns in its own timing (the sign-off's extraction and reference registers differ a
little from the router's). In that round it removes the six buffers, repairs setup to 0.45 ns and
hold to 0.05 ns without moving cells or touching the clock tree, and destroys the wire of every
net whose pins changed or moved before routing again.

* ``eco-3`` (the committed stage's commands): 6 hold buffers removed; setup repair sized 235
  cells and added 274 buffers; hold repair added 424 buffers, and the only end that missed hold was
  ``ready_seen`` (-0.042 ns without the six). The new hold buffers (five) sit on the
  ``ready_seen`` branch alone. 1,775 nets lost their wires; the router ended with 0 violations.
  The stage's own slack, setup / hold in ns:

  ===========  ===================  ===================
  Scene        before (closure-2)   after (eco-3)
  ===========  ===================  ===================
  func slow    +0.189 / +0.148      +0.390 / +0.256
  func fast    +1.618 / +0.086      +1.688 / +0.095
  shift slow   +3.181 / +0.148      +3.192 / +0.256
  shift fast   +7.433 / +0.086      +7.436 / +0.095
  ===========  ===================  ===================

  The setup repair stopped at +0.396 ns: "further steps gained less than they cost". The
  sign-off's routing and slack checks (``--only routing,slack``) on the result passed: routing in
  all six items, and slack in all 57 items, with functional setup at the slow corner **+0.415 ns**
  (``g_lane[2].u_ingress_lane.request_session[3]`` to ``u_pid_map_3`` ``A_ADDR[8]``), against
  +0.185 ns in ``signoff-3``, and the worst hold +0.093 ns (func and capture, fast corner;
  +0.101 ns in shift), against +0.075 ns.

The functional setup margin is thus back above +0.41 ns, by 5 ps. The worst paths left are the
same SRAM address paths of the lookup's channel select at the slow corner, and the path from
``egress3_tready`` to lane 3's output word at the typical and fast corners; they were not
analysed further.
