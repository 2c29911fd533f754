sizing-32: the layout that sized sdvmux32's outline
===================================================

The derivative ``sdvmux32`` has no outline of its own until one of its routed layouts sizes it.
We built it once with the whole flow (scan, trees, hold repair and the ECO stage) on the outline
that the floorplan stage computes while no outline is frozen, and froze the outline from that
layout. Release 1.0's outline had been sized from an early layout and ended over 52% once the
function grew, so this one was sized from the layout that closure starts from.

Run
---

``make final-sdvmux32`` on commit 312443f, with the Makefile's four threads (eight for the
router), in about 30 minutes from synthesis. The tree stage of that run came from e1d4481's
``flow/cts.tcl`` (macro clocks off the muxes' outputs), and the hold repair was the first form of
the port rule (input and output port nets and their buffers kept out). The freeze ran on commit
cec718b, whose layout inputs are those of 312443f.

The unfrozen floorplan takes the macros and the synthesized cells with the growth that ``sdvmux``
showed from synthesis to its routed ``closure-5`` (1.32 times), at 51.75%, and rounds the rows and
sites up: 1,474,537 um2 of cells and 1,495,782 um2 of macros gave a die of 3288.00 x 2192.40 um.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - sizing-32
   * - Cells in the layout (fill and decap left out)
     - 91,389, 1,936,471 um2
   * - Utilization (``scripts/check_targets.py``)
     - 51.58% of 6.654 mm2
   * - Functional slack at the slow corner, our session
     - setup +0.336 ns, hold +0.268 ns
   * - Hold at the fast corner, our session
     - +0.097 ns (func and capture), +0.101 ns (shift)
   * - Hold cells
     - 1.28% of the cell area
   * - Scan
     - 12 chains of 1,612 or 1,613 flops, groups 4,866 / 4,889 / 4,768 / 4,831 (2.54%), 4 lockups

Every floorplan and scan check passed. The ECO stage started one round for the setup margin
(+0.298 ns against its target of 0.45 ns) and ended at +0.336 ns, so this layout does not meet
the margin to keep. Its worst path ran from ``egress2_tready`` through the port's buffer and a
hold delay cell behind it into lane 2's output word, as in ``sdvmux``. That led to the third form
of the rule in ``flow/hold.tcl``.

Freeze
------

``make freeze-outline-sdvmux32`` wrote ``flow/outline_sdvmux32.tcl``::

   freeze outline: macros 1495782 um2, cells 1936471 um2 (91389), fill and decap 2988901 um2 left out
   freeze outline: core 3243.36 x 2048.76 um at 51.65%, die 3283.68 x 2192.40 um (1.4978), 7.1991 mm2

The target is 51.75%, the middle of the band, and rows and sites are rounded up, so the same
cells would read 51.65%, 0.15 points above the floor and 0.35 below the ceiling. The closing
layout is held to that band by the frozen floorplan check.

The layout is kept outside the repository; nothing of it is committed but this record.
