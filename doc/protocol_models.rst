Protocol models
===============

The channel switchover and the lookup pipeline's table writes are checked in two Murphi models
before their RTL is written. ``model/murphi/switchover.m`` works at the level of messages between
the lookup, the buffers, the egress lanes and the session controller.
``model/murphi/lookup_pipeline.m`` works cycle by cycle on the lookup, its flops, the state,
counter and PID-map macros, the two write queues and the controller's writes. Both are checked with
rumur (Debian package ``rumur``) by ``make model``, outside CI. ``make model-variants`` runs each
model once more with one rule of the design broken, and passes only if every broken rule is caught.

Results
-------

Both runs used four threads on a shared machine with a load of about nine. The wall time of the
switchover model varies with that load.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Wall time
     - Result
   * - ``switchover``
     - 3,993,478
     - 26,518,763
     - 159 s
     - no error, every cover hit
   * - ``lookup_pipeline``
     - 554,672
     - 2,836,976
     - 5 s
     - no error, every cover hit

Generating and compiling the C takes about 45 s a model on top of this, so ``make model`` takes
about four minutes in all.

Each model ends with covers that show that the cases of interest are reached. In the switchover
model these are an old-version packet still waiting after the new PAT, both channels changing at
once, and a BUSY answer while a change waits for its old packets. In the pipeline model they are
a write reaching the match through the bypass, two entries waiting in the counter queue, a session
rejoined on the other channel with its video forwarded, and an old-version packet waiting after
the new PAT. A cover that is never hit fails the run.

Switchover model
----------------

The model has two channels, each on its own egress lane, and two sessions, each on its own
ingress lane. Each ingress lane has one post-lookup stage (header rewrite, PMT rewrite and
transport) and a buffer of two slots with a cap of one slot for each egress lane. Each egress
lane has a one-packet queue in front of its send decision. A packet can wait in any of these for
any number of steps, so it can be held across flips. The host sends JOIN (to either channel) and
LEAVE at any time that the port is free, and reads the status.

The lookup reads the channel flop, the live bit and the row in one step. It forwards a PMT when
the row is valid, and a video packet only when PMT-seen is also set. A forwarded packet carries
its channel, its version tag and the row that it applied. The PMT rewrite may drop a PMT. The
buffer drops on the slot cap or when no slot is free, and sets PMT-seen when it takes a PMT's
slot. The egress lane sends a due PAT before anything else, drops an old-tag packet of the changed
session and sends every other packet.

The checks are:

* Ownership and data. A sent packet's session is listed in the channel's last PAT, and the packet
  carries the row that was valid for that session in the version that the PAT announced (a row
  stands for the PIDs of one join on one channel).
* Order. A session's packet is sent only when no older packet of the session is still in flight.
* PAT first. No packet is sent while a PAT is due, and the program list that a PAT sends agrees
  with the PID-map rows of that version.
* PMT before video. A video packet is sent only after a PMT with the same row has been sent.
* Unexpected messages. A flip notice while a PAT is still due, a PAT with no change waiting, an
  old-tag packet on a channel that never flipped, a PMT-seen from an earlier join, a lookup that
  finds a row of another channel, and a count taken below zero are all errors.
* Deadlock. From every state, stopping new headers and commands and letting the queues drain in
  a fixed order (buffer write, crossbar, PAT or packet, mirror) must bring back the status and
  free every channel within 16 rounds. A status must come back without any help from the egress
  lanes.

The model leaves out the following:

* One channel a lane, so the rule that every due PAT of a lane goes before its data is reached
  only for one channel.
* With a cap of one slot and two slots a buffer, the cap drop and the no-free-slot drop cannot be
  told apart. Both take the same path.
* Refusals for bandwidth and a full program list, which change no state.
* Continuity counters, PMT contents and the write queues. The lookup here reads and writes
  atomically, and the pipeline model covers the rest.
* Resets, the clearing sweep and the register ring.
* The deadlock check tries one drain order, not all of them.

Lookup pipeline model
---------------------

One rule is one core clock cycle. Its inputs are the header that enters the lookup (none, a header
of another session, or a PMT or video header of the modelled session), one back-end event (buffer
accepts, buffer drop, PMT rewrite drop, egress send or stale drop, PAT out) and one command (JOIN
to either channel, LEAVE, or a change by another session on either channel, which only flips the
channel). The stages are those of cycles 1 to 3 of the plan's pipeline. In the address cycle the
header reads the channel flop and the live bit and takes the macros' port. In the capture cycle
the macro outputs are captured and merged with the queue. The match cycle forwards or drops the
packet, raises the count and queues the counter write-back.

The controller moves one step a cycle. A JOIN sets the channel flop, queues the state word, queues
the counter clear, writes the row in a cycle without a lookup read, flips, waits and writes the
mirror row in a cycle without a lookup read. A LEAVE writes the invalid row, flips, waits and
mirrors. The state and counter queues hold two entries each and drain one entry a cycle in cycles
without a lookup read.

The checks are:

* Newest value. At the match, the state word and the counter that the header uses equal the newest
  values written, in queue order.
* No write undoes a later one. Whenever a queue is empty, its macro holds the newest value.
* Finding 4. A forwarded packet's row belongs to the channel read from the flop.
* PMT-seen. The state word's PMT-seen flag is set for the current join only after a PMT of that
  join has been accepted by the buffer, and no video is forwarded before then.
* Ownership and data at the egress lane, as in the switchover model, for the modelled session.
* No queue overflow and no count below zero.

The model leaves out the following:

* Only one session is modelled in detail. Other sessions appear as reads that take the macro
  ports and as flips of either channel, so forwarding between different addresses is not checked.
* The session's headers are at least three cycles apart and at most four reads follow in a row.
  Real lanes give at least 44 cycles and at most four reads in any 47 cycles. The bound keeps two
  queue entries enough in the model, and says nothing of the depth that the RTL needs.
* Continuity counters are one 2-bit field, and the state word is PMT-seen plus one field for
  everything the controller writes.
* The program list, the PMT rewrite's transfer of the row, and deadlock, which the switchover model
  checks.

Decisions
---------

Writing the models needed the following rules. Each should be in the specification, and the RTL and
the testbench should follow them.

#. The flip notice reaches the egress lane in the cycle of the flip, before any packet looked up
   with the new version can reach it.
#. The egress lane takes a packet only at a packet boundary with no PAT due. After the PAT, a
   packet is old when its tag differs from the version of the channel's last PAT. An old packet of
   the changed session is dropped, and any other old packet is sent.
#. Every forwarded packet lowers its count exactly once: when the egress lane sends or drops it,
   when the buffer drops it (slot cap or no free slot) or when the PMT rewrite drops it. A header
   that the lookup does not forward never touches a count.
#. PMT-seen is set by the buffer's accept of the PMT's slot (``pmt_accept_valid``). The accept
   must reach the state write queue no later than any release pulse of the same packet reaches
   the count. The slot is visible to the egress lane only from cycle 8, so an accept path no
   longer than the release path meets this.
#. The mirror waits for the new PAT, for a zero count of the old version, and also until no header
   that read the old live bit of that channel is in lookup cycles 1 or 2, because the count rises
   only at the match in cycle 3. Raising the count in cycle 1 would do as well. See counterexample
   L4.
#. JOIN is answered BUSY if its session or channel is busy, and is refused if either of the
   session's rows is valid. LEAVE is answered BUSY if its session is busy, refused if its live row
   is invalid, and answered BUSY if its channel is busy.
#. A JOIN sets the channel flop, queues the state word (PMT-seen clear, new PMT version), queues the
   counter clear, writes the row at ``{not live, session}`` and the shadow program list, then
   flips. A LEAVE writes the invalid row and the shadow list, then flips. The status is answered at
   the flip, which waits for nothing downstream.
#. At the mirror the controller copies the changed session's row and program-list entry from the
   live version to the other. When both rows of the session are then invalid, the session is free
   and its channel flop no longer matters.
#. Writes to the PID maps (a command's row and the mirror row) take cycles without a lookup read,
   and the flip waits until the row is in the macro.
#. In the capture cycle, the captured word is merged with every queue entry for its address. In
   the match cycle, the entry queued during the capture cycle is applied too, from a one-entry
   bypass register for each queue. An entry can drain only from the cycle after it was queued.
#. Each queue takes one entry a cycle. The lookup's write-backs (counter from the match, PMT accept
   from the buffer) go first, and the controller's write waits a cycle.
#. A header's read takes effect at the start of its match cycle. A write queued in that cycle by
   another source is later than the read.
#. The command port holds one command at a time. The next command is accepted after the host has
   taken the status, while earlier changes still wait for their mirror.

Counterexamples
---------------

Every run of a broken variant below stops with the error shown, and ``make model-variants``
reports each one. The traces are the shortest, found with one thread. In the switchover traces,
the last steps after the listed rules are taken by the drain schedule of the deadlock check.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 42

   * - Case
     - Rule broken
     - Error found
     - Trace
   * - S1
     - no count decrement on a buffer drop
     - every channel becomes free once the queues drain (fails)
     - JOIN S0 on channel 0 and flip. S0's PMT is looked up with tag 1 and buffered, and its video
       is looked up with tag 1. The PAT goes out and the mirror completes. JOIN S1 on channel 0 is
       accepted and flips to version 0. The video finds the cap full behind the PMT and is dropped,
       but its count stays at 1. The PMT and the PAT go out, and the mirror waits for version 1's
       count to reach zero, which never happens. Every later command on channel 0 is answered BUSY.
   * - S2
     - PMT-seen set at the lookup
     - video sent before the PMT of its join
     - JOIN S0 on channel 0 and flip. S0's PMT is looked up and sets PMT-seen, then the PMT
       rewrite drops it. The next video is forwarded and sent with no PMT before it.
   * - S3
     - mirror without waiting for the old version's count
     - packet sent on a channel whose PAT does not list its session
     - JOIN S0 on channel 0 (version 1). S0's PMT is looked up with tag 1 and held. JOIN S1 on
       channel 0 flips to version 0 and mirrors while the held PMT still counts in version 1.
       LEAVE S0 flips back to version 1, which omits S0. Its PAT goes out, and the held PMT now
       carries the current tag and is sent. This is finding 2.
   * - S4
     - session free at the flip, judged by its live row only
     - PAT program list disagrees with the PID-map rows
     - JOIN S0 on channel 0 completes. LEAVE S0 flips channel 0, and S0 is taken as free. JOIN S0
       on channel 1 writes S0's row in version 1, where channel 0's mirror has not yet run.
       Channel 0's mirror then copies the invalid row over it, and channel 1's PAT lists S0 with no
       valid row. This is finding 3.
   * - L1
     - row written before the channel flop
     - packet forwarded on one channel with the row of another
     - A change by another session flips channel 0 to version 1. JOIN S on channel 1 queues the
       state word and the counter clear and writes the row at ``{1, S}`` for channel 1. In the
       next cycle, before the flop is set, a PMT header of S reads channel 0 and live bit 1, and
       its match forwards it on channel 0 with channel 1's row. This is finding 4.
   * - L2
     - controller writes the state macro directly
     - lookup read a state word older than the newest write
     - JOIN S on channel 0. A header of S takes the address cycle while the channel flop is set.
       In its capture cycle the controller writes the state word into the macro, which the capture
       missed, and no queue entry carries it to the match. This is why the controller's writes
       share the queue (finding 5).
   * - L3
     - no bypass of the entry queued in the capture cycle
     - lookup read a state word older than the newest write
     - JOIN S on channel 0. A header of S is captured in the cycle that the controller queues the
       state word, and its match misses that entry.
   * - L4
     - mirror does not wait for headers in cycles 1 and 2
     - PMT-seen set for the current join before a PMT of that join was accepted
     - JOIN S on channel 0 completes in version 1. LEAVE S writes the invalid row at ``{0, S}``. A
       PMT header of S reads live bit 1 in the flip cycle. The PAT is out in the next cycle, and
       the count of version 1 is still zero because the header has not reached its match, so the
       mirror runs and S is free. The match then forwards the PMT with tag 1. JOIN S on channel 0
       queues the new state word, and the buffer then accepts the old PMT, whose PMT-seen is
       queued after the JOIN's word. This is finding 5 by another path.

In the design, L4 is also kept away because a PAT takes at least 47 cycles to send. The mirror
rule in decision 5 keeps the design from depending on that.

We also ran L2 with the newest-value check limited to headers with a valid row, at bursts of two to
four reads. It found no undo. A write-back of an earlier join has always drained before the JOIN
writes, because the mirror needs a cycle without a lookup read, and that cycle also drains the
state queue. The count and the mirror rule are therefore what keep finding 5 away. The shared
queue and the bypass are still needed for reads to see the newest value, as L2 and L3 show.

Bench tests
-----------

Each counterexample is a step of a bench run. Where the bench cannot reach the cycle timing, an
assertion in the RTL is to cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Case
     - Test
     - Run
   * - S1
     - JOIN S0 on channel C and send its PMT. Hold ``tready`` low on C's egress lane and send S0's
       video until the lane's slot cap in S0's buffer is full and a packet is dropped, with the
       drop counted. JOIN S1 on C, expecting DONE. Release ``tready``. Within 2,000 cycles after
       the last held packet leaves, a LEAVE S1 on C must be answered DONE and not BUSY.
     - ``+test=models``, step S1. Eight packets go to the stalled lane, and ``BUFFER_DROPS`` must
       rise by exactly 4.
   * - S2
     - JOIN S on C. Make S's first PMT be dropped after the lookup, once by a PMT that does not fit
       the rewrite and once by the slot cap with C's egress lane stalled. Then send video, then a
       good PMT, then video. No video of S may appear on C before S's first rewritten PMT, and the
       video before it is dropped at the lookup.
     - ``+test=models``, step S2. ``PMT_ERRORS`` and ``BUFFER_DROPS`` must each rise by 1 for the
       dropped PMT.
   * - S3
     - JOIN S0 on C and let it complete. Hold ``tready`` low on C's egress lane with one packet of
       S0 forwarded and waiting. JOIN S1 on C, expecting DONE. LEAVE S0 at once and keep retrying,
       expecting BUSY until ``tready`` is released and the held packet is sent. After the PAT that
       omits S0, no packet with S0's output PIDs may appear on C.
     - ``+test=models``, step S3. Another packet fills the output stage, and the lane is stalled
       again right after the PAT, so the LEAVE is retried for 300 cycles while the old packet waits.
   * - S4
     - JOIN S on C and let it complete. Stall C's egress lane and LEAVE S, expecting DONE. JOIN S
       on D at once, expecting BUSY, and retry until DONE after C is released. D's PAT must list S,
       S's packets on D must carry D's PIDs and start with a PMT, and C's PATs must not list S. A
       later JOIN of another session on D must leave S's traffic on D unchanged.
     - ``+test=models``, step S4. ``+test=switchover`` also has the LEAVE and JOIN without the
       stall.
   * - L1
     - A change of another session on C first, so that C's live version differs from D's. JOIN S on
       D after S has left C, with S's headers on every packet of its lane through the JOIN. No
       packet of S may appear on C after C's PAT that omits it. An assertion in ``session_lookup``
       checks at the match that a forwarded row belongs to the channel read from the flop.
     - ``+test=models``, step L1 and L2. S moves between two channels 20 times, so every JOIN
       meets the other channel's live version, with PMT headers at -2 to 17 cycles from the
       JOIN's transfer. The assertion ``forwarded_row_channel`` checks the match, and was seen to fail
       on a copy whose controller sets the channel flop at the flip.
   * - L2
     - JOIN S with a header of S taken by the lookup in each of the first eight cycles after the
       command, one run for each offset. An assertion in ``session_lookup`` compares the state word
       and counters used at the match with a shadow copy written in queue order.
     - ``+test=models``, the same sweep, with each offset as one step of the run. The ports show
       only the outcome. The assertions ``newest_state_read`` and ``newest_counter_read`` check the
       shadow copies, and were seen to fail on copies whose queues drain in a read's capture cycle.
   * - L3
     - As L2, and also a video header of S captured in the cycle that the buffer accepts S's first
       PMT. The video must be forwarded, since the bypass carries PMT-seen to its match.
     - Not reached at the ports. The buffer accepts a PMT a few cycles after its lookup, and the
       next header of the session on its lane comes 47 cycles later. ``+test=models`` and
       ``+test=switchover`` send video right behind first PMTs, which must be forwarded.
   * - L4
     - LEAVE S on C with a PMT header of S granted in the flip cycle and C's egress lane idle, then
       JOIN S on C as soon as it is accepted. The first video of the new join must follow its new
       PMT. An assertion checks that at every mirror the old version's count is zero and no header
       of that channel holding the old version is in lookup cycles 1 or 2.
     - ``+test=models``, step L4, with the PMT header at 2 to 16 cycles after the LEAVE's transfer
       (its status follows the transfer by 14 cycles). The 47 cycles of a PAT keep the case away
       on their own, so only the assertion ``old_version_idle_exact`` in ``session_lookup`` can
       fail on it. It failed in ``+test=models`` and ``+test=workload`` on a copy of the RTL whose
       mirror ignored the match stages.

Running the models
------------------

``model/murphi/model.mk`` is included by the top Makefile. ``make model`` fails with a message if
rumur is not installed and installs nothing itself. It builds each model into ``build/model``
(``MODEL_BUILD``) with ``cc -O2 -mcx16``, runs it with four threads (``MODEL_THREADS``) and keeps
the log there. Each model has a constant ``VARIANT``, 0 for the design. ``make model-variants``
sets it to each broken rule in turn, runs with one thread and passes only if every variant stops
with an error.
