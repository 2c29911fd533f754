Placement with the whole RTL
============================

The second placement ran on the RTL with the session controller, the configuration registers and
the ring node written, which took synthesis from 64,117 to 76,187 cells and from 15,075 to 17,955
flops. The core grew with it, to a die of 3187.68 x 2124.36 um.

Two changes to the flow came out of the first placement.

* The clock-gate enables between adjacent stagger groups missed in shift mode as the D pins had
  (``g_lane[2].u_ingress_lane.g_fifo[7].u_entry_gate.u_gate/GATE`` by 0.73 ns, and the
  configuration registers' gates by 0.05 ns). While scan_en is high the gates are held open by
  their test input, so their enables join the D pins in the three shift bounds.
* Setup repair rebuilt cones of logic and swapped pins, after which the proof of the placed
  netlist against the RTL had not ended after 26 minutes. Repair now sizes and buffers only; the
  proof then took 16 s, and the worst functional slack stayed at +0.83 ns.

Results
-------

=========  ======================  ==============  ============
Run        Func setup WNS          Shift setup     Proof
=========  ======================  ==============  ============
place-1    +0.84 ns (64,117 cells)  +0.46 ns        not ended
place-2    +0.83 ns (76,187 cells)  +3.83 ns        16 s, equal
=========  ======================  ==============  ============

The worst functional paths are still the egress buffers' reads into their capture flops (0.83 ns).
The register ring's accesses reach the core within their one-period bound with 1.07 ns to spare
(``u_config_registers.access_read_data[13]``). TNS is zero in every mode. The first global route
found 126 gcell edges over the adjusted capacity by 160 tracks, none over the real one.

The exceptions in all three modes now match paths. They carry a ``-comment`` each, without which
the sign-off tied the paths of one shift bound to the line of another.

Supply drop
-----------

A first estimate of the static drop, fed only at the six taps a rail, with a uniform input
activity of 10% (59 mW in all, not the sustained run), gave a worst drop of 2.5% on VDD and 1.6% on
VSS, with an average of 0.17% and 0.14%. The worst cells are the clock muxes at the die centre,
which still drive their whole unbuffered clock nets before the tree is built; away from them the
drop stays under 2%. This is an estimate on a placement and no sign-off figure.

Not checked
-----------

Hold waits for the clock tree (-0.59 ns at the macros' inputs with ideal clocks). The stagger
groups hold 2,513, 5,988, 4,804 and 4,650 flops (138% apart). The bench does not pass yet.
