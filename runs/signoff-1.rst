First whole sign-off runs
=========================

``signoff run signoff/sdvmux.toml -j 4`` ran whole twice, each in about 50 minutes with the
kit's extra DRC rules left out (``[decks] extra_rules = false``):

* on ``route-3`` (commit ab829ed, die 3109.92 x 2071.44 um), with the bench of that commit;
* on ``route-4`` (commit 66d5369, the frozen outline of 3201.12 x 2135.70 um), with the same bench.

Both gave ``SIGNOFF FAIL`` on the same three checks, and passed every other one in every mode.

Verdict by check
----------------

============  =========================================================================
Check         Result on route-4
============  =========================================================================
design, lock  pass
size          pass: 66,000 synthesized cells (62,427 logic, 16,873 registers)
structure     pass (four listed lockup latches, nine listed reserved inputs)
equiv, rtl    pass, with ``scan_en`` at 0 and the scan outputs left out
bench         pass: ten runs; latency 14 cycles, 47.0 cycles a packet
coverage      pass: 99.4% of lines, 98.9% of branches
gatesim       pass: every run on the synthesized and the final netlist
mutants       **fail**: 21 of 30 over all modules (70%, at least 85%), 18 of 20 in control
crossings     pass (func; the test modes by their own entries)
placement     pass: 89,793 cells, 51.9% of the core
macros, grid  pass
routing       pass: Metal1 to Metal5, 7.08 m
antenna       pass
drc, lvs      pass: no violation; the SRAMs are the kit's black boxes
power, ir     pass: 54.2 mW in the sustained run; 2.80 mV (0.26%) worst drop, limit 1.6%
corners       pass
slack         pass in all nine scenes (table below)
clocks        pass: skew 1.01 ns over all registers, clock slew 73 ps at typical
electrical    **fail**: ``scan_clk3`` meets its two clock muxes with no buffer
sdc           pass (with constrained and exceptions)
goals         pass
record        **error**: ``runs/signoff.csv`` has no row yet
============  =========================================================================

Worst slack in ns, setup / hold, on route-4:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.510 / +0.288     +1.379 / +0.159     +1.836 / +0.067
shift    +3.158 / +0.288     +5.990 / +0.175     +7.599 / +0.094
capture  +20.535 / +0.288    +21.686 / +0.175    +22.328 / +0.094
=======  ==================  ==================  ==================

Worst paths by class
--------------------

Setup in func at the slow corner, from the sign-off's report:

* ingress lane request to a PID-map macro's address: ``g_lane[0].u_ingress_lane.request_session[3]``
  to ``u_lookup.u_pid_map_3.u_macro``, +0.510 ns;
* the egress ``tready`` port to the output word: ``egress1_tready`` to
  ``g_lane[1].u_egress_lane.out_word[5]``, +0.585 ns;
* ring write data into the configuration registers, under their maximum delay:
  ``u_ring_node.access_write_data[0]`` to ``g_channel[7].pat_interval_value[0]``, +0.694 ns;
* reset recovery from the core reset synchronizer, +1.307 ns.

Hold in func at the fast corner: ``scan_in[2]`` to ``u_session_controller.command[29]`` (+0.067
ns), then register to register in the ingress lanes and the egress buffers' macro inputs (about
+0.10 ns).

Causes and fixes
----------------

* Mutants: the bench caught too few. The models and limits runs (commit d2317ef) brought the
  score to 27 of 30 and 19 of 20, which passes.
* Electrical: buffer_ports passes by inputs under case analysis, and the functional SDC holds
  the scan clocks at 0. ``scan_clk3`` feeds both the group 3 clock mux and the ring clock mux, and
  was the one port that the check found unbuffered. Each scan clock now gets an input buffer at
  its pin (commit f8aa346).
* Record: the next whole run is made with ``--record``, and its ``runs/signoff.csv`` committed.

Not checked here
----------------

The kit's extra DRC rules were left out. The mutant and bench results above are from the bench
of those commits, before the models and limits runs.
