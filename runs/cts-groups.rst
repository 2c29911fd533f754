cts-groups: why group 2's tree was late on closure-5
====================================================

On ``closure-5`` the tree stage found group 2's median register 0.50 ns after the other groups'
in functional mode, and the group balance delayed groups 0, 1 and 3 to match. ``core_clk``'s mean
arrival rose from 2.30 to 2.72 ns, the ingress inputs lost that much of their budget (+1.356 to
+0.505 ns in our session), and hold cells grew by 6.4k um2 against ``closure-4``.

Cause
-----

We read each group's clock mux on ``closure-5``'s tree database (``7_cts.odb``, slow corner,
placement parasitics), after the balance. The trees below the muxes were alike, 1.58 to 1.74 ns
from each mux output to its median register. The muxes were not:

.. list-table::
   :header-rows: 1

   * - Group
     - Mux input A0 (ns)
     - Mux output X (ns)
     - Mux delay (ns)
     - Loads of the mux output
   * - 0
     - 0.984
     - 1.268
     - 0.284
     - the tree's first buffer, 270 um away
   * - 1
     - 1.006
     - 1.184
     - 0.178
     - the tree's first buffer, beside it
   * - 2
     - 0.737
     - 1.314
     - 0.577
     - the tree's first buffer, and ``macro_clock25702``, 1,550 um away at egress buffer 2
   * - 3
     - 1.132
     - 1.301
     - 0.170
     - the tree's first inverter, beside it

The early macro clocks of the tree stage hang each SRAM's clock pins on a buffer fed from a net of
its capture flops' branch, the one that leads those flops by nearest 0.5 ns. The walk up the branch
took in the mux's own output, the root of the group's tree. For egress buffer 2 that net was the
best lead, so a ``sg13g2_mux2_2`` at the die centre drove a wire to the east edge, and the whole of
group 2 came 0.35 to 0.5 ns late. On the first tree of ``sdvmux32`` (before the fix) the same thing
put group 1 0.62 ns late.

Fix
---

The walk now stops below the mux: a net counts only if a tree buffer, inverter or clock gate
drives it (``flow/cts.tcl``, "EARLY MACRO CLOCKS"). Every SRAM still finds a net inside its
window of 0.3 to 0.8 ns with one buffer, and its lead stays within 0.36 to 0.60 ns.

Result
------

The group balance now has nothing to do in functional mode.

.. list-table::
   :header-rows: 1

   * - Tree stage, functional mode, median register (ns)
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Balance buffers
   * - ``closure-5``
     - 2.395
     - 2.398
     - 2.891
     - 2.399
     - 15
   * - ``sdvmux``, ``closure-6``
     - 2.395
     - 2.398
     - 2.383
     - 2.399
     - 0
   * - ``sdvmux32``, first tree
     - 2.455
     - 3.076
     - 2.458
     - 2.462
     - 18
   * - ``sdvmux32``, ``sizing-32``
     - 2.455
     - 2.493
     - 2.458
     - 2.462
     - 0
   * - ``sdvmux32``, ``closure32-1``
     - 2.537
     - 2.540
     - 2.532
     - 2.531
     - 0

In test mode the scan clocks' trees still differ by up to 0.3 ns before the balance, which brings
them within 0.04 ns, as before.

On the routed layouts (``make group-latency``, slow corner, functional mode, the router's
extraction) every register's clock arrival gives, by group:

.. list-table::
   :header-rows: 1

   * - Mean (median) arrival, ns
     - Group 0
     - Group 1
     - Group 2
     - Group 3
     - Ring
   * - ``closure-5``
     - 2.727 (2.728)
     - 2.818 (2.810)
     - 2.760 (2.758)
     - 2.749 (2.740)
     - 1.338
   * - ``closure-6`` (``sdvmux``)
     - 2.214 (2.213)
     - 2.281 (2.270)
     - 2.264 (2.266)
     - 2.219 (2.210)
     - 1.354
   * - ``closure32-1`` (``sdvmux32``)
     - 2.333 (2.334)
     - 2.386 (2.381)
     - 2.347 (2.348)
     - 2.335 (2.321)
     - 1.366

So ``core_clk``'s registers arrive about 0.5 ns earlier than on ``closure-5``, below release
1.1's 2.30 ns. The hold cells fell from 30,446 to 26,376 um2 on ``sdvmux`` with the port rule in
as well (``runs/closure-6.rst``). The sign-off's own figures for the clock latency and the port
slack are in ``runs/signoff-7.rst`` and ``runs/signoff32-1.rst``.
