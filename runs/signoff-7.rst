signoff-7: whole sign-off of closure-6, gate-level switchover fails from an all-ones start
==========================================================================================

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran on the build of commit 3e00536 (layout
inputs of 0d019f1, the layout ``closure-6`` of ``sdvmux``), beside the whole sign-off of
``sdvmux32`` (``signoff32-1``). @S7STATE@

The failing check
-----------------

``gatesim`` passed 22 of its 24 items and failed two, the switchover run on the synthesized and on
the final netlist, both from the all-ones start (memories and the bench's variables filled with
ones, ``$urandom`` reseeded)::

  fail synth/test=switchover: fails from ones: BENCH FAIL ...
  fail final/test=switchover: fails from ones: BENCH FAIL ...
  ERROR at 163480 ns, core cycle 19616: egress lane 1: data packet at cycle 19570 went ahead of
  the PAT of channel 8 flip 3 (status at cycle 19212)

The same run fails in the same way on the RTL: the sign-off's RTL bench binary with
``+verilator+seed+1 +test=switchover +verilator+rand+reset+1`` ends with the same error at the same
cycle. So the layout is not the cause. The RTL of ``sdvmux`` is release 1.2's, whose gate-level runs
passed in ``signoff-6`` with the bench of that release. The bench of 2.0 starts each run with two
ring reads in place of the scan of ``CAPACITY`` from channel 24, so every later stimulus falls in
other cycles, and this start reaches a case that no earlier run reached: a data packet of channel 8
left egress lane 1 ahead of the PAT of the channel's third flip, in the step where a JOIN on a
stalled lane answers in time. Whether the RTL breaks the ordering rule of the interface
specification there or the scoreboard misjudges the case has not been analysed. The run stays in
the bench as it is, and the item is open. ``sdvmux32`` passed all 24 gate-level items.

Figures read so far
-------------------

From the sign-off's timing reports of this run (``timing/MODE/CORNER/sta.tsv``), worst slack in
ns, setup / hold:

=======  ==================  ==================  ==================
Mode     slow                typical             fast
=======  ==================  ==================  ==================
func     +0.831 / +0.265     +1.542 / +0.172     +1.945 / +0.084
shift    +3.569 / +0.265     +6.217 / +0.172     +7.759 / +0.097
capture  +20.913 / +0.265    +22.651 / +0.172    +22.955 / +0.076
=======  ==================  ==================  ==================

Functional setup at the slow corner is +0.831 ns (+0.485 ns in release 1.2). The worst path runs
from ``egress1_tready`` to ``g_lane[1].u_egress_lane.out_word[4]``, now through the port's buffer and
its branch's plain ``sg13g2_buf_1``. The worst hold is +0.076 ns (capture, fast corner) and
+0.084 ns in functional mode, below release 1.2's +0.099 ns, though positive everywhere. The checks
``lock``, ``design``, ``bench``, ``coverage``, ``size``, ``structure``, ``equiv``, ``rtl``,
``crossings``, ``placement``, ``grid``, ``routing``, ``antenna``, ``drc``, ``lvs``, ``parasitics``,
``corners``, ``slack``, ``electrical``, ``macros`` and ``power`` passed.
