Run equiv-faults: deliberate bugs that the equivalence must decide
==================================================================

``make equiv-release`` had been seen to fail on a bad input only by running out of its 1,800 s
budget (``runs/closure-5.rst``), so a failure there named no difference. Both of its bad copies of
release 1.0's RTL change behaviour that the ports show only after the sweep that follows a core
reset, about 600 cycles, before any lookup or ingress transfer. We therefore chose bugs that show
at a port or a macro pin within a few tens of cycles of the reset, and made ``make equiv-faults``,
which proves a build's placed netlist against a copy of the RTL for each case with the
equivalence job of ``make equiv``. The counterexamples that the checker found for them are 10 to
40 cycles long.

The cases are patches in ``tests/cases/equiv/NAME/``. ``release_*.patch`` is applied to release 1.0's
RTL (commit 143c47d), the others to the present RTL, in copies under ``build/NAME/equiv_faults``.
A case passes only when the checker's report decides the designs not equivalent and names the
point where they differ. An undecided proof fails the target.

.. list-table::
   :header-rows: 1

   * - Build
     - Case
     - Deliberate bug
     - Verdict
     - Time (s)
     - Differs at
   * - ``sdvmux``
     - ``release_ring_pass_bit``
     - 1.0's ring node inverts bit 0 of every byte that it passes on
     - not equivalent
     - 178
     - ``ring_out_data[0]``, frame 40
   * - ``sdvmux``
     - ``release_sweep_state``
     - 1.0's sweep writes 1 into every session state word instead of 0
     - not equivalent
     - 166
     - ``u_lookup.u_state_ram.u_macro.A_DIN[0]``, frame 10
   * - ``sdvmux32``
     - ``periodic_dest_6_7``
     - on TDEST 6 and 7 of every egress lane a periodic PAT is due without ``PAT_INTERVAL``
     - not equivalent
     - 155
     - ``u_program_list.u_ram.u_macro.A_ADDR[7]``, frame 12
   * - ``sdvmux32``
     - ``channels_24``
     - the reference is built at 24 channels
     - not equivalent
     - 164
     - ``egress1_tdest[1]``, frame 12

Times are those of the wrapper with 4 threads. The checker's own figures are 154 to 177 s and
about 2.2 GB. An earlier run of the ``sdvmux`` target with the sweep case alone took 210 s for it,
beside the other build's run. Both targets passed::

  make equiv-faults
  make equiv-faults-sdvmux32

The checker's report lines behind the table are kept in ``tools/excerpts/equiv-faults.txt``.

The TDEST case changes logic that exists only from 32 channels on, so it also shows that the
derivative's added channels are compared. The checker traced it to lane 0's ``periodic_due[6]``
and to ``pat_interval`` of channel 6, and the difference reaches the program list's address
because the PAT's count pass starts during the sweep.

The 24-channel case sets ``CHANNELS = 24`` in the copy's ``sdvmux.sv`` in place of the define, so
the reference is elaborated as with ``SDVMUX_CHANNELS=24`` while the job is unchanged. There,
1,420 registers found no partner, as expected of the smaller reference. The checker marks every
counterexample as incomplete, and the one of ``channels_24`` rests on a clock edge that meets the
end of a reset. We did not replay the counterexamples in simulation.

The wrapper did not run at first. Since ff7fa0a, the apostrophe in the message of the unquoted
``EQUIV_DEFINES`` check in ``tools/equiv.sh`` opened a quote, so bash refused the whole script with
exit 2, which is also the code of an undecided proof. ``make equiv`` and ``make equiv-ci`` could
not pass from that commit on. After the message was reworded (e34e032), the proofs of the same
netlists passed again: ``make equiv`` proved them equal in 16 s for ``sdvmux`` and 19 s for
``sdvmux32``, and ``make equiv-release`` in 71 s.

The target was seen to fail on both other outcomes, each with a case given on the command line
(``EQUIV_FAULT_CASES``):

* ``periodic_dest_6_7`` on ``sdvmux`` changes nothing at 24 channels. The proof found the designs
  equal in 18 s, and the target failed on that case.
* The first bad copy of ``runs/closure-5.rst``, release 1.0's RTL with the PID maps' version
  address bit inverted, ended undecided at the budget after 1,791 s, and the target failed on it.
  It stays out of the cases, since it needs the sweep to end.

With the wrapper mended, ``make equiv-ci`` passed on both builds' globally placed netlists (16 s
each).

Not run
-------

* The second bad copy of ``runs/closure-5.rst`` (``ingress_tready`` gated by ``lookup_busy``) was
  not run again.
* No bug that needs the sweep to end is a case, so the faults that ``equiv-faults`` is shown to
  decide are those within about 40 cycles of a reset.
* The target is not part of CI.
