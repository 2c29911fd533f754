Freeze pass: the final RTL to GDS, and the frozen outline
=========================================================

Two layouts were built to GDS with ``make gds`` on eight threads for routing and four for the
other stages, each in about 25 minutes from synthesis.

* ``route-3``, at commit ab829ed, on the outline sized from synthesis (die 3109.92 x 2071.44 um).
  Its routed cells gave the frozen outline.
* ``route-4``, at commit 7cf9797, on the frozen outline (die 3201.12 x 2135.70 um). This is the
  layout that the sign-off record ``runs/signoff-1.rst`` judges.

Outline
-------

The routed layout of ``route-3`` holds 90,365 cells of 1,776,085 um2 (fill left out, no decap)
and 1,495,782 um2 of macros. The synthesized cells were 1,320,219 um2, so the tree, the hold and
repair buffers, the scan swap and the antenna cells added 35%, where the floorplan had allowed
20%. At 52% the core must be 6.29 mm2, so the die grew from 3109.92 x 2071.44 um to
3201.12 x 2135.70 um. ``route-4`` on that outline has 89,793 cells of 1,773,162 um2, which is
51.92% of its core by ``scripts/check_targets.py``.

Timing by stage
---------------

Worst slack in ns, setup / hold, from the router's own extraction after detailed routing and
after the ECO stage (which found nothing to repair in either layout):

==============  ====================  ====================  ====================
Scene           route-3 final         route-4 clock tree    route-4 final
==============  ====================  ====================  ====================
func slow       +0.358 / +0.240       +0.451 / +0.304       +0.519 / +0.263
func fast       +1.897 / +0.081       +1.741 / +0.100       +1.769 / +0.065
shift slow      +2.625 / +0.260       +3.296 / +0.304       +3.067 / +0.263
shift fast      +7.272 / +0.081       +7.443 / +0.100       +7.421 / +0.077
capture slow    +20.493 / +0.260      +19.910 / +0.304      +20.699 / +0.263
capture fast    +22.401 / +0.081      +21.673 / +0.100      +22.291 / +0.077
==============  ====================  ====================  ====================

Clock tree and hold
-------------------

The core tree reaches the flops at 2.64 ns and the macros' clock pins 0.33 to 0.60 ns ahead of
their capture flops (``7_cts_macros.rpt``). The ring tree ends at 1.67 ns, a ns ahead of the
core's, which is where most of the test-mode hold repair comes from. Hold buffers in ``route-4``:
7,910 cells of 60,978 um2, 3.44% of the cell area (limit 10%). Placement put in 4, the clock
tree stage 3,536 for 1,809 endpoints, and the routing stage 4,356 on the global routes, most of
them (4,321) for 1,328 endpoints in its first repair.

Routing
-------

``route-4`` routed on Metal1 to Metal5 with no marker after detailed routing: 7.08 m of signal
wire and 741,694 vias. Global routing found 391 antenna nets, cured by 3 diodes and the router's
bridges.

Not checked here
----------------

The slacks above come from the router's extraction and its two corners; the sign-off extracts
again and times the typical corner too.
