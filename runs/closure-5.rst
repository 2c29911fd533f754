Run closure-5: one select of the lookup's channel array
======================================================

``closure-5`` is the layout of commit ab4459a (RTL of fbe8611, flow of ``closure-4``). Its
constraints, macros, outline, supply taps and layout flow are those of ``closure-4``; one RTL
change was made, in ``rtl/session_lookup.sv``. Its reasons are two lines of the record:

* the ``u_lookup`` logic row of the area table, 85,377 um2 at placement of ``closure-4``
  (``runs/area.rst``), the largest logic row that the PMT change did not make;
* the worst path of release 1.0 (``closure-3``), the lookup's channel select into the PID maps'
  ``A_ADDR``, where a ``sg13g2_nand4_1`` of a 256-way select drove 114 fF with a 2.04 ns slew, and
  in ``closure-4`` still 98 fF (``runs/closure-4.rst``, "The channel array").

The change
----------

Release 1.0 gave each ingress lane its own 256-way select of the session channel array, so that
the channel was found in parallel with the arbitration, and a fifth select answered the
controller's channel query. Each of the 1,280 channel flops therefore fed five selects, the array
with its selects spread over about 760 x 530 um, and the gate that collected eight sessions of a
lane's select drove a wire across that spread.

Only one lookup is granted a cycle, and the grant always goes to the lane that the rotation picks
among the requests: the queue room and the PMT hold decide only whether that lane is granted. The
select's index therefore needs neither. ``closure-5`` picks the lane from ``request_valid`` and
``first_lane`` alone, selects its session, and reads the array once; the channel and version of a
lookup are those of that read, gated by ``grant_any`` as before. The query select stays. The
registers are those of release 1.0, bit for bit, and the assertion ``grant_is_pick`` checks that a
grant is always the picked lane.

What shows that the ports behave as before:

* ``make equiv-release`` (new target): the placed netlist of ``closure-5`` is proved equal to
  release 1.0's RTL, read from commit 143c47d, in 73 s (``EQUIVALENT``, exit 0), and ``make
  equiv`` proves the same netlist equal to the present RTL (23 s). Against two bad copies of 1.0's
  RTL, one with the PID maps' version address bit inverted and one with ``ingress_tready`` also
  held low while a lookup is busy, the same script ended ``INCONCLUSIVE`` (exit 2) at its budget
  of 1,800 s, so the target fails there; it was not seen to name the difference. A third copy
  (the granted lane's version inverted) was stopped after 120 s, to free the cores.
* ``make bench`` (the locked bench, lock, design, bench, coverage and mutants): lock, design, the
  20 bench runs and coverage passed on fbe8611; the mutants are in the whole sign-off
  (``runs/signoff-6.rst``).
* ``grant_is_pick`` was seen failing once: on a copy whose pick ignores ``first_lane``, the bench's
  ``+test=latency`` stopped at 10,405 ns with ``Assertion failed in
  sdvmux_tb.dut.u_lookup.grant_is_pick``.

The latency stays 11 cycles alone and 14 with four aligned headers, since no register was added.

Gain
----

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-4
     - closure-5
   * - synthesis: cells without buffers, ties and macros; buffers; area
     - 68,022; 3,549; 2,922,350 um2
     - 65,572; 2,579; 2,886,666 um2
   * - ``u_lookup`` logic at placement
     - 8,003 cells, 85,377 um2
     - 5,427 cells, 56,749 um2
   * - utilization at placement
     - 51.79%
     - 51.27%
   * - cells in the layout, standard-cell area
     - 90,112, 1,864,637 um2
     - 88,334, 1,832,698 um2
   * - utilization of the frozen outline
     - 53.37%
     - **52.86%**
   * - hold cells (``cts_hold_``, ``grt_hold_``, ``eco_hold_`` and ``hold<N>``)
     - 2,552 cells, 24,035 um2
     - 3,114 cells, 30,446 um2 (1.66%)

The tree stage's setup repair and the ECO stage added 11.6k um2 more than in ``closure-4``
(``runs/area.rst``, "closure-4 against closure-5"), so 31.9k um2 of the 35.8k um2 that synthesis
took out remain at the end.

The path into ``A_ADDR``
------------------------

At placement (ideal clocks, placement parasitics, slow corner), the address slack of the PID maps
is +1.06 ns in both layouts. In ``closure-4`` the path ran from a lane's ``request_session``
through a ``sg13g2_nand4_1`` that drove 50 fF (0.93 ns slew, 0.86 ns); in ``closure-5`` it runs
from ``first_lane`` through the pick and the one select, whose ``sg13g2_nand4_1`` drives 5 fF
(0.16 ns slew, 0.22 ns).

On the routed layout (our timing session on ``10_final.odb`` with ``10_final_nom.spef``, slow
corner, propagated clocks), the worst address path has +0.584 ns (``A_ADDR[8]`` of
``u_pid_map_3``), against +0.931 ns in the same session on ``closure-4``. The collecting
``sg13g2_nand4_1`` on it drives 4 fF with a 0.154 ns slew, and no cell on the path sees a slew
above 0.23 ns; the path is now set by its logic depth: 1.6 ns from ``first_lane`` to the buffered
session index, 2.4 ns through the select, and 3.1 ns from the select through the version select,
the address multiplexer and the buffers to the four maps. The largest slew at any data input in
that session is 1.368 ns, at the load of a ``sg13g2_a22oi_1`` in the session controller's
committed-bandwidth update (105 fF), against 1.757 ns at the channel select's ``sg13g2_or4_1`` in
``closure-4``. The sign-off's figures for the address paths are in ``runs/signoff-6.rst``.

Flow stages
-----------

Worst slack in ns after each stage, setup / hold, from the stage logs (router extraction from the
routing stage on):

============  =================  =================  =================
Scene         routing            ECO stage          final
============  =================  =================  =================
func slow     +0.101 / +0.206    +0.456 / +0.300    +0.456 / +0.300
func fast     +1.725 / +0.067    +1.753 / +0.072    +1.753 / +0.072
shift slow    +3.462 / +0.207    +3.590 / +0.308    +3.590 / +0.308
shift fast    +7.571 / +0.080    +7.589 / +0.102    +7.588 / +0.102
capture slow  +20.163 / +0.206   +20.155 / +0.300   +20.155 / +0.300
capture fast  +22.571 / +0.080   +22.571 / +0.102   +22.571 / +0.102
============  =================  =================  =================

``make final`` took 32 minutes from synthesis, beside the bench. After routing the worst
functional path ended at lane 1's ``request_session`` (+0.101 ns); the ECO stage repaired it, and
the worst functional path of the final layout ends at ``g_lane[1].u_egress_lane.out_word[*]``
(+0.456 ns in the flow's report).

The clock tree came out differently. Before the group balance, group 2's tree reached its median
register 0.50 ns later than the other three (2.891 against 2.395 to 2.399 ns at the slow corner,
``7_cts_groups.rpt``), and the balance delayed the other three to meet it, so ``core_clk``'s mean
arrival in the sign-off rose from 2.30 to 2.72 ns. Why group 2's tree is deeper was not analysed.
Hold cells rose from 24,035 to 30,446 um2, and the ingress inputs' setup slack fell from +1.356
to +0.505 ns in our session (three hold delay cells on ``ingress1_tdata[30]``'s path), both
within their limits.
