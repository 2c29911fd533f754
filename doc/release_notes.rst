Release notes: sdvmux 2.2
=========================

Release 2.2 hands two builds of the video core of the edge QAM chip to chip integration, each one
flat hard block in IHP SG13G2 at 120 MHz with 11 SRAMs. ``sdvmux`` carries 24 channels, six on
each egress lane, on the outline of release 1.0, and ``sdvmux32`` carries the 32 channels of the
requirements, eight a lane, on its own outline. Both come from one RTL. Release 2.2 mends a fault
of release 2.1's RTL, under which short packets on three ingress lanes made the fourth lane's
well-formed packets go out with words replaced, and lays both builds out again. The integration
notes (``doc/integration.rst``) are the document to read first.

Release
-------

.. list-table::
   :header-rows: 1

   * - Item
     - ``sdvmux``
     - ``sdvmux32``
   * - layout
     - ``closure-9`` (``runs/closure-9.rst``)
     - ``closure32-3`` (``runs/closure32-3.rst``)
   * - whole sign-off, with ``--record``
     - ``signoff-11`` (``runs/signoff-11.rst``), commit a25cdd4: ``SIGNOFF PASS``, 29 checks
     - ``signoff32-3`` (``runs/signoff32-3.rst``), commit 4817e07: ``SIGNOFF PASS``, 29 checks. The
       sign-off of the layout before its ECO round failed one electrical item (``port_buffers``),
       which the round mends
   * - release run from a fresh clone, with ``--release``
     - not run for 2.2
     - not run for 2.2
   * - pending items
     - ``sdvmux.targets.utilization`` (our own row)
     - none
   * - views
     - ``sdvmux.*`` in ``build/sdvmux/views``
     - ``sdvmux32.*`` in ``build/sdvmux32/views``, with the cell, macro, module and design named
       ``sdvmux32``

Both layouts were built with the whole flow from commit a25cdd4, and ``sdvmux32``'s ECO and final
stages again on commit 4817e07, whose ECO stage buffers input ports that meet logic directly.
Later commits change the bench, records and documents only. Release 2.1 (commit fac2776, layouts
``closure-8`` and ``closure32-2``), 2.0 (6f72ff9), 1.2 (fe21ff2), 1.1 (b06f868) and 1.0 (143c47d)
stay buildable from their release commits (README, "Release").

What changed in 2.2
-------------------

* **A source of whole packets is never corrupted by short packets on the other lanes.** In release
  2.1 a lane kept 8 words behind a header waiting for the lookup, but the lookup sustains one
  header in 3 cycles once every lookup writes a counter back, so short packets on three lanes could
  hold the fourth lane's header about 9 cycles. A source that sends without a gap then overwrote an
  unread word, and a well-formed packet went out with words 1 to 38 equal to words 9 to 46 as sent.
  Now a header that comes at least 47 cycles after its lane's previous header, as every header of a
  source of whole packets does, asks with priority. The lookup grants such requests first, leaves
  them three counter-queue entries that other requests and controller writes may not take, and
  lets them pass the PMT hold, so each is granted within 5 cycles under any load. Any other request
  that is not granted within 5 cycles is withdrawn and its packet dropped before its lookup (not
  counted, its continuity counter not advanced). No header therefore waits more than 5 cycles, and
  none leaves its lane with more than 7 words behind it. The interface specification states the
  rule and the waits ("Ingress") and a latency of up to 16 cycles under that load ("Latency and
  throughput"); the sentence that allowed replaced words is gone.
* Three assertions check the bound in every run: ``store_not_full`` (a lane never stores into a full
  word store), ``prior_request_granted`` (a priority request is never withdrawn) and
  ``held_accept_kept`` (a held PMT accept is never overwritten). Each fails on a copy of the RTL
  with the fault it guards against (``doc/verification.rst``, "Assertions").
* The ``errors`` run ends with the fault's input: whole packets on one lane against one- and
  two-word PMT start packets on the other three, for each lane and 0 to 3 idle cycles. It fails on
  release 2.1's RTL at both counts and passes now (``doc/verification.rst``, "Short packet load").
* The ``latency`` run also sends packets right behind the four aligned ones, including one whose
  lookup result comes before its header reaches the head of its lane, and fails when such a packet
  does not go out. It fails on a copy of the RTL whose lane 1 drops its held lookup result
  (mutant 22 of ``signoff-11``), at both counts.
* Both layouts were made again with the whole flow (``closure-9``, ``closure32-3``).
* The ECO stage now gives every input port that meets logic directly a buffer of its own. On
  ``sdvmux32``'s first layout of 2.2 the detailed placement's repair had taken out the placement
  buffers at four ``ingress0_tuser`` ports and joined the gates behind them to the ports, which the
  sign-off's electrical check fails (``runs/closure32-3.rst``). The ECO round that added the
  buffers also ran its hold repair, which raised ``sdvmux32``'s worst hold in our session from
  +0.057 to +0.103 ns with 365 hold cells.

Sign-off figures
----------------

From the whole sign-off of each layout and the own checks of the same ``make signoff``:
``signoff-10`` and ``signoff32-2`` (2.1), ``signoff-11`` and ``signoff32-3`` (2.2). A figure of 2.2
in bold is worse than 2.1's; its cause is given below the table.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1, ``sdvmux``
     - 2.2, ``sdvmux`` (``closure-9``)
     - 2.1, ``sdvmux32``
     - 2.2, ``sdvmux32`` (``closure32-3``)
   * - worst setup / hold, func, slow corner
     - +0.843 / +0.308 ns
     - **+0.615** / +0.353 ns
     - +0.660 / +0.277 ns
     - +0.807 / +0.302 ns
   * - worst hold, fast corner, func / shift / capture
     - +0.093 / +0.093 / +0.078 ns
     - +0.097 / +0.106 / +0.097 ns
     - +0.077 / +0.077 / +0.077 ns
     - +0.095 / +0.095 / +0.095 ns
   * - latency, throughput
     - 14 cycles; 47.0 a packet
     - the same; up to 16 cycles under a load of short packets on the other lanes
     - the same
     - the same as ``sdvmux``
   * - power at the functional peak
     - 57.9 mW
     - 57.9 mW
     - 59.8 mW
     - 59.6 mW
   * - static drop at 1.25 times the peak, func, VDD / VSS
     - 0.29% / 0.28%
     - **0.30%** / 0.28%
     - 0.27% / 0.27%
     - **0.33%** / 0.26%
   * - static drop at 1.25 times the peak, shift, VDD / VSS (our solve)
     - 0.19% / 0.16%
     - 0.18% / 0.16%
     - 0.19% / 0.16%
     - 0.19% / **0.17%**
   * - clock skew, slew, port skew, ``core_clk`` mean latency
     - 0.336 ns, 78 ps, 0.189 ns, 2.36 ns
     - **0.431 ns**, 71 ps, **0.250 ns**, 2.26 ns
     - 0.292 ns, 72 ps, 0.166 ns, 2.26 ns
     - **0.374 ns**, 71 ps, **0.253 ns**, 2.14 ns
   * - synthesized cells (without buffers), registers
     - 65,531, 18,233
     - 65,332, 18,277
     - 69,072, 19,353
     - 68,976, 19,397
   * - cells in the layout
     - 87,330
     - 87,805
     - 91,848
     - 92,352
   * - cell area, utilization
     - 1.836 mm2, 52.91%
     - 1.835 mm2, 52.90%
     - 1.936 mm2, 51.64%
     - 1.945 mm2, **51.78%**
   * - hold cells
     - 3,002, 31,362 um2, 1.71%
     - 3,045, 29,076 um2, 1.58%
     - 2,139, 22,618 um2, 1.17%
     - 2,917, 28,940 um2, **1.49%**
   * - worst data slew, slow corner (``make data-slew``)
     - 1.613 ns
     - **1.648 ns** (input A of ``gpl_rebuffer10429``)
     - 1.465 ns
     - 1.459 ns (input A of ``_092100_``)
   * - least margins of the timing views: clock-to-output slow, early clock-to-output fast, hold fast
     - 1.236 / 0.093 / 0.108 ns
     - 1.378 / 0.139 / 0.138 ns
     - 1.345 / 0.056 / 0.129 ns
     - 1.531 / 0.095 / 0.145 ns
   * - scan
     - 12 chains of 1,519 or 1,520 flops, groups within 4.02%, 4 lockups
     - 12 chains of 1,523 or 1,524 flops, groups within 4.01%, 4 lockups
     - 12 chains of 1,612 or 1,613 flops, groups within 2.54%, 4 lockups
     - 12 chains of 1,616 or 1,617 flops, groups within 2.53%, 4 lockups
   * - coverage, mutants
     - 99.34% / 98.55%; 90%, 95%
     - 99.35% / 98.57% (``ci-4f8e6ef``); **86.7%**, 95% (``signoff-11``); 90%, 95% on the final
       bench (``mutants24-c707616``)
     - 99.49% / 98.68%; 90%, 95%
     - 99.50% / 98.70%; 90%, 95%
   * - DRC, LVS, antennas, routing
     - clean (extra DRC rules out)
     - clean (extra DRC rules out)
     - clean (extra DRC rules out)
     - clean (extra DRC rules out)

Why figures got worse:

* The RTL change adds 44 registers (eleven a lane) and leaves the synthesized area about the same
  (2,887,164 against 2,887,882 um2 at 24 channels, 2,973,381 against 2,968,217 at 32). Every other
  difference comes from laying both builds out again from new netlists, which places and repairs
  differently.
* ``sdvmux``: the sign-off's worst setup path runs from lane 2's egress lane to its buffer macro's
  read enable ``B_MEN`` (+0.615 ns, above the requirement's +0.41 ns); in our session the tree's
  hold repair put two hold buffers behind ``egress3_tready``'s branch buffer, on the way to lane
  3's output word (+0.616 ns). The new tree arrives 0.10 ns earlier on average, but group 3's
  registers arrive about 0.09 ns before the others', so skew and port skew grew, within their
  limits (0.5 ns port skew). The worst data slew is at a buffer that the placement's rebuffering
  put in. The functional drop on VDD rose by 0.01 point with the worst pin elsewhere.
* Mutants of ``sdvmux``: the draw follows the RTL's lines, so it differs from 2.1's. In
  ``signoff-11``, whose bench was that of commit a25cdd4 without the short packet load phase,
  mutant 22 (lane 1's held lookup result) survives at 24 channels. The sign-off's mutant check of
  ``sdvmux`` alone, run again with the final bench (``mutants24-c707616``), catches it in the
  latency run and leaves 17, 19, 28 and 107, the survivors of ``signoff32-3``
  (``doc/verification.rst``). Line and branch coverage with the final bench (``ci-4f8e6ef``) is
  99.35% / 98.57%; ``signoff-11``'s bench, without the new phase, reached 99.25% / 98.44%.
* ``sdvmux32``: utilization rose by 0.14 points and the hold cells to 1.49% of cell area: the new
  netlist's layout sat at 51.74%, and the ECO round's four port buffers and 365 hold cells added
  the rest. The new tree arrives 0.12 ns earlier on ``core_clk``, but one register of the lookup's
  state queue arrives 0.25 ns after its group's mean under ``scan_clk1`` in capture, which sets
  the port skew (limit 1.5 ns on the scan clocks; 0.129 ns on ``core_clk``, limit 0.5 ns), and
  the registers spread wider, so the skew grew. The worst functional VDD pin moved beside lane 2's
  egress buffer macro, 2.82 mV at the peak against 2.34 mV, while the power fell by 0.2 mW; the
  shift drop on VSS rose by 0.01 point. Each stays within its limit.

Open items and known limits
---------------------------

* The worst hold of ``sdvmux`` is +0.097 ns (functional and capture mode, fast corner; +0.106 ns in
  shift mode), positive in every mode and corner, against release 1.2's +0.099 ns.
* ``sdvmux``'s worst data slew at the slow corner is 1.648 ns (``make data-slew``, input A of
  ``gpl_rebuffer10429``), above release 1.2's 1.368 ns; the sign-off's electrical check finds no
  slew over its limit.
* ``sdvmux``'s utilization is 52.90% of the outline fixed at freeze, against the requirement's
  52.0%, our own listed miss (``sdvmux.targets.utilization``). The change for PMT sections over
  several packets, made after the freeze, added 1.70 points; 1.1, 1.2 and 2.0 took back 0.47, 0.51
  and 0.15, 2.1's new layout added 0.20 and 2.2's took back 0.01.
* Under a load of short packets that brings the lookup more than one header in 3 cycles, a header
  without priority (one that comes less than 47 cycles after its lane's previous header) that is
  not served within 5 cycles is dropped, uncounted, before its lookup, and its entry's continuity
  counter does not advance (interface specification, "Ingress"). Every header of a source of whole
  packets has priority and is served within 5 cycles.
* The bench's scoreboard allows a packet to be lost within 8 words behind a short packet, where the
  interface specification allows drops up to 10 cycles behind one under that load. No run has met
  the difference; a legal drop there would be reported as an error, not missed.
* The withdrawal of a request without priority shows at the ports only in the error counters, so
  the short packet load phase checks it through bounds on ``PMT_ERRORS`` and ``LENGTH_ERRORS``.
* A lane takes one session change at a time: a JOIN or LEAVE answers BUSY while another change of
  its egress lane waits for its mirror copy, which needs the channel's new PAT. Release 2.0 let four
  changes of any lanes wait. Four records for each lane would have kept that, at an estimated
  50,000 um2, which would take ``sdvmux32`` out of its utilization band.
* ``make equiv-release`` proves a netlist against release 1.0's RTL. Since release 2.1 the BUSY
  rule, the resets and now the lookup's arbitration differ from it at the ports, so it cannot pass
  on these netlists and was not run. ``make equiv-faults`` was not run on the 2.2 netlists.
* Our own functional supply-drop solve (``make ir-crosscheck``) was not run on the 2.2 layouts.
* Mutants: 17, 19, 28 and 107 survive at both counts with the final bench (``ci-4f8e6ef``,
  ``mutants24-c707616``) and in ``signoff32-3``; ``signoff-11``, whose bench lacked the newer
  tests, also left 22 (lane 1's held lookup result) alive, so its recorded figure is 86.7%. The
  reasons are in ``doc/verification.rst``.
* The sustained run forwards almost no elementary-stream packets: its random data packets carry
  PIDs that are not in the sessions' rows, so the egress lanes carry mostly PMTs and PATs. The
  functional power peak and its supply drop may therefore be understated, in every release so far.
* ``make equiv-faults`` decides faults that show within about 40 cycles of reset; a fault that shows
  only after the 600-cycle sweep that follows every reset still ends undecided.
* DRC: the kit's extra rules and the density rules are not run by the sign-off at this size; the
  SRAMs are black boxes to DRC and LVS.
* Test: no test patterns are generated, so the fault coverage is not known. The scan shift
  simulation checks shift through every chain; capture, the change of ``scan_en`` and the switching
  of ``test_mode`` are not simulated.
* Extraction: the kit's rules are nominal only, so there is one SPEF, and the sign-off's slow and
  fast corners scale its capacitance by 1.12 and 0.88.
* Power leaves out glitches, since the activity comes from a simulation without cell delays; the
  macros' power comes from their Liberty models.
* The timing views hold the functional mode only.
* The burst bound and the open PMT section bound of ``doc/interface.rst`` are requirements on the
  headend and the modulators; the block counts what goes past them and does not check them.
* Channel counts other than 24 and 32 are neither built nor tested, and the stagger-group
  assignment was balanced for those two alone.

Earlier releases
----------------

Release 2.1: what changed from 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* **A stalled modulator no longer holds the session port.** Release 2.0 kept four records of
  changes that wait for their mirror copy for the whole block. A record is freed only by its
  mirror copy, which waits for the channel's new PAT, so a stalled egress lane could fill all four,
  and every JOIN and LEAVE of the block then answered BUSY for as long as the lane stayed stalled.
  The controller now keeps one record for each egress lane. A JOIN answers BUSY when its session or
  its channel's egress lane is busy, and a LEAVE when its session or the egress lane of its channel
  is busy (interface specification, "Session port"). A lane therefore takes one change at a time,
  where 2.0 let four changes of any lanes wait at once. The record count, and with it the area,
  is unchanged. The stall run now stalls lane 1 and checks that JOINs and LEAVEs on the other lanes
  succeed; it fails on release 2.0's RTL at both counts (``doc/verification.rst``).
* **A reset of one clock domain no longer tears a ring access of the other.** The ring node's access
  fields and the core's access result had asynchronous resets, so a ring reset could clear the
  fields while the core took them (a write of partly cleared data, or to another register), and a
  core reset could clear the result while the ring node took it. Both now have no reset and
  change only between handshakes. A write that a ring reset cuts off is either done with its value
  or not done, and an access that a core reset cuts off is answered NAK or with its own result.
  The two crossing waivers of the sign-off configuration give reasons that hold under either reset.
* A new own check, ``scripts/check_reset_crossings.py``, fails on any register that takes data
  across the clock domains from a register that the other domain's reset clears. It fails on 12
  registers of release 2.0's netlist and passes on both 2.1 layouts (``doc/signoff_checks.rst``).
* The interface specification corrects five statements that the ports contradict (latency after a
  source gap and after a lookup wait, packets after short packets, ``COMMITTED`` below a new
  capacity, three stalled modulators) and adds the rules that a reader checking the ports needs
  (section contexts, PMT packets of other lengths, slot release, PAT timing, the smallest
  ``PAT_INTERVAL``, ring accesses, write data bytes, status bits).
* Both layouts were made again with the whole flow. ``sdvmux``'s ECO clock entries of
  ``closure-7`` name cells of release 2.0's tree and moved to ``eco/closure-7/``, outside the flow.
  The new tree of ``sdvmux`` spreads its core registers' clock over 0.309 ns without them (0.321 ns
  on ``closure-7`` with them).

Sign-off figures of 2.1 are those of ``signoff-10`` and ``signoff32-2`` (``runs/signoff-10.rst``,
``runs/signoff32-2.rst``).


Release 2.0: the derivative sdvmux32
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The channel count is one define, ``SDVMUX_CHANNELS``, set by each build's design JSON
  (``designs/``) for synthesis, the equivalence and the bench. The RTL has no default, synthesis
  checks the count in its register record, and the bench is told the count it expects and fails
  on another.
* At 32 channels synthesis gives 69,084 cells and 19,354 registers (65,572 and 18,234 at 24).
  The egress lanes, the configuration registers, the controller and the lookup grow
  (``doc/plan.rst``, "Cell count").
* The stagger groups follow the count: from 32 channels lane 0's PMT rewrite and lane 2's parse
  state change groups, and the groups lie 2.54% apart.
* The outline was sized from a routed layout of the derivative made with the whole flow
  (``runs/sizing-32.rst``) and frozen at 3283.68 x 2192.40 um; the closing layout sits at 51.63%.
  Edges, layers, macro orientation and the tap rule are those of ``sdvmux``.
* Every view carries the build's name, so a chip can hold both builds.

Release 2.0: what changed for sdvmux from 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The hold repair keeps each input port's net, its buffer and the point where the port's fanout
  splits out of its reach, after giving each load behind the split a buffer of its own
  (``flow/hold.tcl``). A port's hold delay now stands only on the branch that needs it: on every
  ready port the delay cell feeds ``ready_seen`` alone. In 1.1 and 1.2 the port's buffer was
  itself the delay cell, shared with the path to the output word, and that was the worst path.
* The tree stage no longer hangs an SRAM's clock buffer on a clock mux's output. On ``closure-5``
  egress buffer 2's clock buffer hung there, 1.5 mm from the mux, and made all of group 2 0.5 ns
  late, so the group balance delayed the other three groups to match (``runs/cts-groups.rst``).
  The balance now adds nothing in functional mode, and the registers' clock arrives about 0.5 ns
  earlier.
* The floorplan check holds the band of 51.5% to 52.0% once a build's outline is frozen, and the
  outline tool aims at 51.75% and rounds up.
* ``make equiv-faults`` decides deliberate bugs in release 1.0's RTL and in the RTL at 32 channels
  as not equivalent (``runs/equiv-faults.rst``), where ``make equiv-release`` had failed on bad
  copies only by running out of time.
* The bench reports what each run carried on each lane and channel, and the workload checks every
  channel for a join, a leave and join under load, a rewritten PMT and a PAT.
* The ECO stage takes a build's own entries from ``flow/eco_NAME.tcl``. ``sdvmux``'s two entries
  take a one-load buffer out of group 1's clock branch and feed seven clock gates of that group
  from an earlier tree net (``runs/closure-7.rst``). The clock skew fell from 0.433 to 0.336 ns
  and the port skew from 0.265 to 0.187 ns, below release 1.2's 0.406 and 0.241 ns.
* The bench judges the order of a flip PAT and a data packet by when the egress lane can have
  chosen the packet, allowing for backpressure since the status. The switchover run from the
  all-ones start, which the RTL and both netlists failed in ``signoff-7``, passes, and a copy of
  the RTL that sends data ahead of a due flip PAT fails it (``doc/verification.rst``).
* The PMT sections run makes the write-back close on every ingress lane, which catches mutant 109
  at 32 channels.
* The RTL, constraints, macros, outline and taps are those of release 1.2, and the 24-channel
  netlist of synthesis is byte for byte 1.2's.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off of each layout and the own checks of the same ``make signoff``:
``signoff-6`` (1.2), ``signoff-9`` (2.0, ``sdvmux``) and ``release-2.0`` (2.0, ``sdvmux32``,
whose figures equal ``signoff32-1``'s).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2, ``sdvmux`` (``closure-5``)
     - 2.0, ``sdvmux`` (``closure-7``)
     - 2.0, ``sdvmux32`` (``closure32-1``)
   * - worst setup / hold, func, slow corner
     - +0.485 / +0.316 ns
     - +0.836 / +0.265 ns
     - +0.818 / +0.262 ns
   * - worst hold, fast corner, func / shift / capture
     - +0.099 / +0.113 / +0.099 ns
     - +0.087 / +0.097 / +0.079 ns
     - +0.078 / +0.084 / +0.078 ns
   * - latency, throughput
     - 14 cycles; 47.0 a packet
     - 14 cycles; 47.0 a packet
     - 14 cycles; 47.0 a packet
   * - power at the functional peak
     - 56.4 mW
     - 56.1 mW
     - 58.6 mW
   * - power at the shift peak
     - 39.9 mW
     - 39.7 mW
     - 42.8 mW
   * - static drop at 1.25 times the peak, func, VDD / VSS
     - 0.26% / 0.23%
     - 0.25% / 0.23%
     - 0.31% / 0.29%
   * - static drop at 1.25 times the peak, shift, VDD / VSS
     - 0.18% / 0.16%
     - 0.18% / 0.16%
     - 0.19% / 0.16%
   * - clock skew, slew, port skew, ``core_clk`` mean latency
     - 0.406 ns, 74 ps, 0.241 ns, 2.72 ns
     - 0.336 ns, 72 ps, 0.187 ns, 2.29 ns
     - 0.337 ns, 77 ps, 0.182 ns, 2.39 ns
   * - synthesized cells (without buffers), registers
     - 65,572, 18,234
     - 65,572, 18,234
     - 69,084, 19,354
   * - cells in the layout
     - 88,334
     - 87,384
     - 91,075
   * - cell area, utilization
     - 1.833 mm2, 52.86%
     - 1.823 mm2, 52.71%
     - 1.935 mm2, 51.63%
   * - hold cells (with the port branch buffers in 2.0)
     - 3,114, 30,446 um2, 1.66%
     - 2,547, 26,376 um2, 1.45%
     - 2,578, 25,556 um2, 1.32%
   * - worst data slew, slow corner (our session)
     - 1.368 ns (session controller)
     - 1.529 ns (input C of ``_055606_``, a ``sg13g2_nand3b_1``)
     - 1.510 ns (``GATE`` of a clock gate of the lookup's counter queue)
   * - scan
     - 12 chains of 1,519 or 1,520 flops, groups within 4.02%, 4 lockups
     - the same
     - 12 chains of 1,612 or 1,613 flops, groups within 2.54%, 4 lockups
   * - coverage, mutants
     - 99.35% / 98.43%; 90%, 95%
     - 99.35% / 98.56%; 90%, 95%
     - 99.50% / 98.69%; 90%, 95%
   * - DRC, LVS, antennas, routing
     - clean (extra DRC rules out)
     - clean (extra DRC rules out)
     - clean (extra DRC rules out)

The worst data slews are the largest slew at any data input in our timing session on the routed
layout (slow corner, nominal SPEF, propagated clocks); the sign-off's electrical check finds no
slew over its limit.



Release 1.2: what changed from 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lookup reads its session channel array with one 256-way select, indexed by the session of
  the lane that the rotation picks, instead of one select for each lane
  (``doc/plan.rst``, "Lookup channel select"). Only one lookup is granted a cycle, and the grant
  always goes to the picked lane; the assertion ``grant_is_pick`` checks it. The registers, the
  latency and the ports' behaviour are unchanged: ``make equiv-release`` proves the placed netlist
  equal to release 1.0's RTL, and the locked bench passes.
* The array has two read ports instead of five, so it and its selects are smaller, and the gate
  that collects a select no longer drives a wire across the array: release 1.0's worst path is
  mended at its cause (``runs/closure-5.rst``).
* Cell area fell by 31,939 um2, from 53.37% to 52.86% of the outline; synthesis gives 65,572 cells
  (68,022 in 1.1).
* The hand-off views are written from the new layout, with the same pins and the same 916 timing
  arcs; the scan chain order and its table are unchanged.

Release 1.1: what changed from 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Macro pins with one constant share a tie cell again, up to eight pins within 40 um of one
  SRAM's edge, and the shared nets are kept whole. Ties fell from 2,349 to 476.
* Hold repair may use the kit's delay cells, so hold cells take far less area than in 1.0. Port
  buffers that carry a port's hold budget are delay cells in many places.
* Every repair step names the cells that it adds, and ``scripts/area_split.py`` splits a layout's
  area by class, unit and stage (``runs/area.rst``).
* The floorplan check holds utilization to 52.0% once the outline is frozen, in place of the band
  of 50 to 54%.
* The ECO stage's two repairs for ``closure-2`` (a rerouted clock net and six moved hold buffers)
  are retired, since their cells and nets are gone from the new layout.

Figures of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the whole sign-off of each release's layout and the own checks of the same ``make signoff``:
``signoff-4`` (1.0), ``signoff-5`` (1.1) and ``signoff-6`` (1.2).

=============================================  ===========================  ===========================  ===========================
Figure                                         1.0 (``closure-3``)          1.1 (``closure-4``)          1.2 (``closure-5``)
=============================================  ===========================  ===========================  ===========================
worst setup / hold, func, slow corner          +0.415 / +0.309 ns           +0.504 / +0.324 ns           +0.485 / +0.316 ns
worst hold, fast corner, func / shift / capt.  +0.093 / +0.101 / +0.093 ns  +0.100 / +0.104 / +0.100 ns  +0.099 / +0.113 / +0.099 ns
latency, throughput                            14 cycles; 47.0 a packet     the same                     the same
power at the functional peak                   58.1 mW                      57.2 mW                      56.4 mW
power at the shift peak                        41.5 mW                      41.5 mW                      39.9 mW
static drop at 1.25 times the peak, func       0.30% / 0.30%                0.28% / 0.29%                0.26% / 0.23%
static drop at 1.25 times the peak, shift      0.18% / 0.16%                0.18% / 0.16%                0.18% / 0.16%
clock skew, slew, port skew                    0.345 ns, 77 ps, 0.180 ns    0.369 ns, 74 ps, 0.221 ns    0.406 ns, 74 ps, 0.241 ns
synthesized cells (without buffers)            68,022                       68,022                       65,572
cells in the layout                            95,665                       90,112                       88,334
cell area, utilization                         1.894 mm2, 53.84%            1.865 mm2, 53.37%            1.833 mm2, 52.86%
ties                                           2,349                        476                          476
hold buffers                                   5,847, 45,160 um2, 2.38%     2,552, 24,035 um2, 1.29%     3,114, 30,446 um2, 1.66%
worst data slew, slow corner                   2.04 ns (channel select)     1.757 ns (channel select)    1.368 ns (session controller)
scan                                           12 chains of 1,519 or        the same                     the same
                                               1,520 flops, 4 groups
                                               within 4.02%, 4 lockups
coverage, mutants                              99.35% / 98.43%; 90%, 95%    the same                     the same
DRC, LVS, antennas, routing                    clean (extra DRC rules out)  the same                     the same
=============================================  ===========================  ===========================  ===========================

The 2.04 ns of 1.0 is the slew at the channel select's ``sg13g2_nand4_1`` on its worst path
(``runs/closure-4.rst``); the other two are the largest slew at any data input in our timing
session on the routed layout (slow corner, nominal SPEF, propagated clocks). The sign-off's electrical check finds no slew over its
limit in any of the three.

