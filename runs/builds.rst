builds: the two builds kept apart
=================================

``sdvmux`` (24 channels) and ``sdvmux32`` (32 channels) are built from the same RTL, bench,
constraints and flow. These checks show that nothing of one build leaks into the other. Each ran
in the main checkout on the commits named; none of them needs a layout beyond placement.

Channel count
-------------

``scripts/check_channels.py`` reads synthesis's register record. On the records of both counts
(synthesis at ``SDVMUX_CHANNELS=24`` and ``=32``, commit 312443f), against both expected counts::

   record 24 expect 24: check channels: PASS the netlist has 24 channels, 6 on each egress lane (22138 registers in the record)
   record 24 expect 32: check channels: FAIL the configuration registers hold channels 0 to 23 (24), not 0 to 31
                        check channels: FAIL egress lane 0 has 6 PAT flip flags, not 8   (and lanes 1 to 3)
   record 32 expect 24: check channels: FAIL the configuration registers hold channels 0 to 31 (32), not 0 to 23
                        check channels: FAIL egress lane 0 has 8 PAT flip flags, not 6   (and lanes 1 to 3)
   record 32 expect 32: check channels: PASS the netlist has 32 channels, 8 on each egress lane (23258 registers in the record)

The synthesis target runs it after every synthesis, so ``make synth-sdvmux32`` fails on a netlist
built at 24. The bench's side (every run fails on RTL of the other count) and the equivalence's
(a reference built at 24 is decided not equivalent to ``sdvmux32``'s netlist) are in
``doc/verification.rst`` and ``runs/equiv-faults.rst``. The 24-channel netlist of the new RTL is
byte for byte release 1.2's (``cmp`` of the two ``sdvmux.v``).

Pending rows by build
---------------------

Our own rows in ``signoff/pending`` are keyed ``NAME.targets.CHECK``. With ``sdvmux``'s row
``sdvmux.targets.utilization`` in the list, ``make targets-sdvmux32`` passed (commit 3e00536). With
a temporary row ``sdvmux32.targets.pin_sides`` added as well, ``make targets`` (``sdvmux``)
passed, since it does not take the other build's row, and ``make targets-sdvmux32`` failed::

   self-test FAIL: expected to fail ['pin sides'], failed []

The row was removed afterwards.

Floorplan of sdvmux unchanged
-----------------------------

After ``sdvmux32``'s outline was frozen (commit 6b513c7; the run was on 0d019f1), ``make final`` of ``sdvmux``
wrote floorplan, macro, pin, grid, global and detailed placement DEFs with the same sha256 as
``closure-5``'s (``1_floorplan.def`` b8a5d821d73a7ac3..., ``6_place.def`` 119c62a2841678a8...).

Old releases and the lock
-------------------------

A clone checked out at release 1.2's commit fe21ff2 fails the sign-off's lock check, since the
lock now holds ``signoff/sdvmux32.limits.toml``::

   fail files: 1 of 2 locked files are missing or changed: signoff/sdvmux32.limits.toml

With that one file taken from main (``git checkout main -- signoff/sdvmux32.limits.toml``) the
lock check passed (2 of 2). The whole release run of 1.2 was not repeated.
