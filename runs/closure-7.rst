closure-7: sdvmux with two clock entries in the ECO stage
==========================================================

``closure-6`` left three of release 1.2's figures worse: the clock skew (0.433 against 0.406 ns),
the port skew (0.265 against 0.241 ns) and the worst hold at the fast corner (+0.076 against
+0.099 ns). We read every register's clock arrival on ``closure-6`` (slow corner, functional mode,
the router's extraction) to find where the late end of the spread sits. Both late groups of
registers are in group 1's tree:

* The seven clock gates on ``clknet_leaf_2__001311_`` (the lookup's counter queue entries 2, 4 and
  5, lane 1's section contexts 0 and 2, and lane 1's ingress FIFO entry 2) took the clock at
  1.87 ns, and their 293 registers came 0.6 ns later, at 2.44 to 2.49 ns. These were the latest
  registers of the layout and set the skew.
* The branch below ``clkbuf_7_2_0__001311_`` had one level more than the rest of the tree:
  ``clkbuf_6_3_0__001311_``, an ``sg13g2_buf_8`` with a single load, took 0.19 ns. Its registers
  (lane 1's ingress port registers and PMT rewrite among them) were clocked at 2.39 to 2.45 ns
  against a median of 2.24 ns. ``g_lane[1].u_ingress_lane.request_session[0]`` set the port skew.

Changes
-------

* The ECO stage takes a build's own entries from ``flow/eco_NAME.tcl``. It can take a tree buffer
  of one load out, and it can move the clock gates on a tree net to a new ``sg13g2_buf_8`` at their
  centre that is fed from an earlier net. The entries are made before extraction, and the nets
  that they change are routed again at once. ``sdvmux32`` has no entries, so its ECO stage is
  unchanged.
* ``flow/eco_sdvmux.tcl`` takes ``clkbuf_6_3_0__001311_`` out and feeds the seven gates from
  ``clknet_4_1_0__001311_``.

A first trial on a placement estimate hung the gates straight on ``clknet_5_3__f__001311_``, one
level up. That net also feeds the late branch, and the added load made lane 1's ingress registers
later still, so the gates got a buffer of their own on the net above instead.

Run
---

``make final`` on the layout of ``closure-6`` (commit 447a71e, then 8e61f7d). Only the ECO and
final stages ran again, at four threads (eight for the router). The ECO stage routed the four
changed nets again and then found nothing to repair. A fresh ECO stage on commit feda217 gave a
byte-identical final DEF (sha256 c1d395f14b173d12...).

Results
-------

Register clock arrival at the slow corner in functional mode, from our session on the routed
layout with the nominal SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-6
     - closure-7
   * - core registers, earliest / median / latest (ns)
     - 2.109 / 2.240 / 2.490
     - 2.109 / 2.239 / 2.429
   * - spread, latest less earliest (ns)
     - 0.381
     - 0.321
   * - group 1 mean / latest (ns, ``make group-latency``)
     - 2.281 / 2.490
     - 2.263 / 2.429
   * - groups 0, 2, 3 and the ring
     - 2.214, 2.264, 2.219, 1.354
     - the same
   * - ``g_lane[1].u_ingress_lane.request_session[0]``
     - 2.443
     - 2.340
   * - the gated registers (``u_lookup.u_counter_queue.g_entry[2].data[21]``)
     - 2.490
     - 2.274
   * - latest register
     - ``u_lookup.u_counter_queue.g_entry[2].data[21]``
     - ``g_lane[1].u_egress_buffer.read_data[25]``

The router's slack in ns, setup / hold: func slow +0.718 / +0.214, func fast +1.870 / +0.076,
shift fast +7.520 / +0.076, capture fast +22.910 / +0.076 (``closure-6``: +0.718 / +0.218, and
+0.077 at the fast corner). Cell area, utilization (52.71%) and hold cells (1.45%) are those of
``closure-6``, since one buffer went and one came. The whole sign-off of this layout is
``signoff-9`` (``runs/signoff-9.rst``).

Hold
----

A second trial (commit 447a71e, in the same ECO stage) also asked for a hold target, a round of hold
repair whenever the router read less than +0.105 ns at the fast corner, to bring the worst hold
back to release 1.2's +0.099 ns. The round put in 2,866 delay cells, and with +0.13 ns as the aim,
4,250 (34,062 um2 more cell area, 53.25% utilization and 3.25% of hold cells). The ends near
the worst hold are many short paths at the fast corner; most of the worst five of each clock on
``closure-6`` end at scan inputs (``SCD``). Either round
would have taken utilization above release 1.2's 52.86%, so the hold target was dropped, and the
worst hold stays +0.076 ns, below 1.2's.

After ``signoff-9`` we counted the ends below a hold slack in our own session on the routed layout
(fast corner alone loaded, nominal SPEF, one mode a session, ``find_timing_paths`` with one path an
end):

========  ===========  ===========  ===========  ===========
Mode      < 0.080 ns   < 0.090 ns   < 0.099 ns   < 0.105 ns
========  ===========  ===========  ===========  ===========
func      8            46           125          212
shift     8            41           91           168
capture   8            42           92           172
========  ===========  ===========  ===========  ===========

So the round to +0.105 ns put in far more than one delay cell for each end that misses it. The
two corners of the ECO stage's session are not the cause: in a session with the fast corner alone
and the functional constraints, with the fill cells taken out, the same repair (margin +0.10 ns)
found 139 ends and put in 2,811 cells, about 20 an end. Of those 139 ends, 95 are scan data inputs
(``SCD``), which the flow's functional constraints time because they leave ``scan_en`` free, 22 are
output ports of egress lane 1, 21 are data inputs of flops and one is an SRAM data input. The
sign-off holds ``scan_en`` by case analysis in functional mode, and its worst hold ends there are
SRAM data inputs (egress buffer 0's ``A_DIN[14]`` at +0.087 ns in functional mode,
``u_lookup.u_pid_map_1``'s ``A_DIN[0]`` at +0.079 ns in capture mode). A round aimed at the few
ends that the sign-off's modes show below +0.099 ns, rather than at every end of the flow's
constraints, might bring the worst hold to release 1.2's for far fewer cells; it was not tried.

Of the 2,811 cells of that one-corner round, 2,788 were ``sg13g2_buf_1``, and the old pins that
they drive are 1,636 scan data inputs, 466 flop data inputs, 58 output ports and a few others: far
more than the 139 ends below the margin before the round. Nor does the placement estimate explain
it, since with it only 28 ends are below +0.10 ns. Why the repair buffers so many ends that meet
the margin was not found. These were sessions of ours on the build of ``signoff-9``; no layout was
written.