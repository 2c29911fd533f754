Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show. A second review
of the plan added six cases (rows S1 to S6), and the review of the change for PMT sections over
several packets added rows S7 to S19, and the review of the plan for the derivative ``sdvmux32``
rows D1 to D5. The table keeps each failing case, its severity, the
fix or the reason for none, and the bench run (``+test=NAME`` of ``sdvmux_tb``), model or layout
run that covers it. Rows marked open are still open and are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - Two ingress lanes forward to one egress buffer write port in the same cycle. The loser waits
       up to 141 cycles, a 16-word FIFO fills, ``tready`` falls, and a full-rate source never
       wins the cycles back. A stalled modulator stops every lane within about 20 us.
     - serious
     - Each ingress lane owns one two-port buffer and its write port. The crossbar sits on the read
       ports. A cap of 4 slots a lane and counted drops keep a stalled modulator from stopping
       other lanes. ``tready`` falls only in reset and the sweep.
     - ``workload`` (47 cycles a packet, no buffer drop), ``stall``
   * - 2
     - The one-bit version tag aliases. A packet looked up under version 0 waits while LEAVE and
       JOIN flip the channel twice, then goes out as current with the old PIDs.
     - serious
     - Per channel and version, a count of packets in flight. The mirror copy, and so the next
       flip, waits for the old version's count to reach zero.
     - switchover model, ``switchover``
   * - 3
     - A session moves to another channel before its LEAVE is mirrored, and either goes out on the
       new channel with the old row or the late mirror clears its live row.
     - serious
     - A session and a channel are busy from a command until its mirror copy. Commands on either
       answer BUSY. A session is free only when both its rows are invalid.
     - switchover model, ``switchover``
   * - 4
     - The state word with the channel and the row are written in different cycles, so a header
       reads the old channel's version and the new channel's row.
     - serious
     - The session's channel is held in flops, set only while both rows are invalid and before
       the row is written.
     - lookup pipeline model, ``switchover``
   * - 5
     - A whole-word write-back of PMT-seen undoes the controller's state write after LEAVE and
       JOIN.
     - serious
     - One ordered write queue a single-port macro, shared by the lookup and the controller, with
       forwarding. A write-back merges only its own fields into the newest value.
     - lookup pipeline model, ``switchover``
   * - 6
     - The PMT rewrite never receives the row, because the row sits in the capture flops for one
       cycle and the PIDs come words later.
     - serious
     - A PMT's lookup result carries the eight PID pairs, program number and versions, and the
       lane holds them for the packet.
     - ``pmt``
   * - 7
     - Four aligned headers give 16 cycles of latency.
     - serious
     - Channel and live version from flops, all macro reads in one cycle. 11 cycles alone and 14
       with four aligned headers.
     - ``latency``
   * - 8
     - The crossbar's room check ignored the PAT that must go first, so PAT plus packet overflow
       the buffer.
     - serious
     - PATs no longer pass through the buffers. The egress lane builds them and inserts them
       between packets.
     - ``switchover`` (flip with the buffer's slots full)
   * - 9
     - A stalled egress lane hangs the session port, because JOIN's status waits for a PAT.
     - serious
     - The status is given once the flip is scheduled. Completion is internal, and later commands
       on that channel or session get BUSY.
     - ``stall``
   * - 10
     - A ring reset cleared the configuration asynchronously under running core logic.
     - minor
     - Each reset belongs to its own domain. The configuration lives in the core domain, and a ring
       access during a core reset is answered NAK.
     - ``reset``, ``reset_sweep``
   * - 11
     - In shift mode the stagger leaves 4.5 ns for functional paths into the next group, and SRAM
       capture paths fail by over 2 ns.
     - minor
     - Functional D-pin paths between different scan clocks are false in shift mode, pair by pair,
       with that reason. Scan and lockup paths stay timed. Each SRAM shares a group with its
       capture flops.
     - shift-mode timing in the sign-off, scan shift simulation
   * - 12
     - The outer rail's TopMetal1 stripes would short to the inner rail's edge bus.
     - minor
     - The outer rail's stripes cross the inner bus on Metal5 bridges.
     - sign-off grid, routing and DRC, IR maps of both modes
   * - 13
     - Facing pairs point half the macros' pins away from the logic, so rows and buffer data run
       about 1.1 mm round the macros.
     - minor
     - Four-entry matches and read capture in each row channel. The floorplan notes give each
       cross-macro route and its budget.
     - placed timing of the match, read and write paths (runs/ record of the first placement)
   * - S1
     - A packet dropped at a full buffer is never taken off the in-flight count, so its channel
       stays BUSY for good.
     - serious
     - Fixed. Every drop after the lookup (cap, no free slot, PMT that does not fit) gives a release
       pulse that lowers the count.
     - switchover model (buffer drop, then JOIN), ``stall``, ``models`` step S1 (drops at the cap,
       then a LEAVE answered OK within 2,000 cycles)
   * - S2
     - A PMT section that spans two packets cannot be rewritten, because no state is kept between
       packets.
     - serious
     - Fixed after the RTL freeze. Each ingress lane keeps four section contexts, and sections of
       up to six packets are rewritten in line with their CRC (specification "PMT sections"). The
       change had its own review (rows S7 to S19).
     - ``pmt``, steps interleaved, every lane, bound, split fields, early close, no payload,
       buffer drop and core reset; 33 sections of several packets pass an independent CRC check
   * - S3
     - Bursts overflow the slot cap although the average bandwidth is within capacity.
     - serious
     - Fixed in the specification. The bound is derived in the plan and stated in the interface
       specification as a requirement: modulators that take a word every cycle, with which a lane
       pair keeps bursts of any length and 139 cycles of slack, or else at most 4 packets back to
       back for a lane pair. The cap stays at 4, since a larger one gives up the isolation and adds
       about one packet of burst a slot for a slow modulator.
     - ``limits`` (burst bound): 24 packets kept with ``tready`` always high. 12 packets kept
       with ``tready`` low to cycle 149, and packet 4 dropped with it low to cycle 150, and the same
       at cycles 90 and 91 with a PAT in the burst. 7 packets kept and 8 with one drop at one cycle
       in 2, and 5 and 6 at one cycle in 3. ``BUFFER_DROPS`` rises by exactly 0 or 1 each time.
       ``limits`` (slot caps) keeps 4 for a stalled lane.
   * - S4
     - In capture, tester skew between the separate scan clocks breaks hold between groups.
     - serious
     - Fixed in the test protocol. Each capture cycle pulses one scan clock and holds the others
       low.
     - integration notes, scan description
   * - S5
     - The output PMT version stays the same when the headend changes a PMT.
     - serious
     - Fixed. The state word records the last input version, and a new input version raises the
       output version by one.
     - ``pmt``
   * - S6
     - PMT-seen is set even when the buffer drops the PMT, so video can precede the first PMT.
     - serious
     - Fixed. PMT-seen is set when the buffer accepts the PMT's slot.
     - switchover model, ``stall``, ``models`` step S2 (a first PMT dropped at the cap, then video
       that must not go out)
   * - S7
     - Two start packets of different sessions decided back to back on one lane both find the same context
       free, because the table is written only at the first packet's last word. One section is
       overwritten and lost at every repetition.
     - serious
     - Fixed in the plan. The context is allocated (valid and session) at the fit decision, and the write-
       back goes by index.
     - ``pmt`` step bound (a start packet right behind a completing one takes the freed context)
   * - S8
     - A middle packet dropped at the buffer rule closes its section in cycle 7, and its own write-back 40
       cycles later opens it again, so the next packet completes a section that the receiver never
       got whole and PMT-seen is set.
     - serious
     - Fixed in the plan. The buffer flags the lane's packet in flight, whose write-back becomes a close,
       and only for a PMT packet of an open section.
     - ``pmt`` step buffer drop
   * - S9
     - An elementary_PID whose first byte ends a packet closes the section. The layout repeats with every
       repetition of the PMT, so the program never shows video.
     - serious
     - Fixed in the specification. The first byte is written from the map's top five output bits where the
       candidate entries agree, and the second byte is checked in the next packet. Only disagreeing
       candidates still close the section, and the headend requirement says so.
     - ``pmt`` step split fields (agreeing, absent, disagreeing and contradicted candidates)
   * - S10
     - The mirror copy of a LEAVE can finish while a packet of the session, dropped at the buffer, is still
       passing the lane behind a source gap. Its write-back after the free leaves a context open for
       a session that is not joined.
     - moderate
     - Fixed in the plan. A free for the session of the packet in flight waits for that packet's write-back
       and turns it into a close.
     - ``pmt`` step bound (LEAVE with a section open, re-JOIN); the serial check of ``section_table``
   * - S11
     - A section completed by the packet in the rewrite still counts as open for the next start packet of
       another session, which is then dropped although the bound is kept.
     - moderate
     - Fixed in the plan. A packet known at its fit decision to complete its section marks the context free
       for the next decision. A close found only at the last word frees the context one packet
       later, as the specification states.
     - ``pmt`` step bound
   * - S12
     - A single-packet PMT needs a free context under the proposed fit rule, so it is dropped while four
       long sections are open.
     - moderate
     - Fixed in the specification. A section that ends in its start packet needs no context.
     - ``pmt`` step bound (a one-packet PMT of a fifth session with four sections open)
   * - S13
     - A packet of the section accepted and then dropped as stale at the egress lane after a flip leaves a
       record and PMT-seen for a section that the receiver never got whole.
     - moderate
     - Stated in the specification as a residual case, the same as for a single-packet PMT today. Moving
       the record to the egress lane would break the ordering of the state queue.
     - none at the ports; stated in the specification
   * - S14
     - The change's 5,000 cells are judged against the cell ceiling, but the frozen outline is the binding
       limit: at 1.37 routed cells a synthesized cell it adds about 2 points of utilization.
     - moderate
     - The cell count table removes cells that the function does not need, the context is trimmed, and the
       utilization is measured at placement and stated in the run record.
     - ``runs/closure-1.rst`` and ``runs/closure-2.rst`` (utilization 54.29%, then 53.74%)
   * - S15
     - A close found at the end of a packet is worded by session, so it would drop the session's video
       packet behind it, or count a packet twice.
     - minor
     - Fixed in the plan. Only a continuation packet of that section judged fitting is turned into a drop,
       and a packet already dropped is not counted again.
     - ``pmt`` step split fields (a start packet and video right behind a closed section)
   * - S16
     - A short packet inside a section leaves the byte count of the section undefined.
     - minor
     - Fixed in the specification. A PMT packet of other than 47 words closes its session's section.
     - ``pmt`` step no payload (a 30-word continuation)
   * - S17
     - A packet on the PMT PID with adaptation_field_control 10 closes the section, although it carries no
       section bytes.
     - minor
     - Fixed in the specification. It is forwarded and leaves the section open.
     - ``pmt`` step no payload
   * - S18
     - PMT_ERRORS counts the continuation packets after a JOIN in mid-section, which is normal traffic, so
       the counter cannot show a fault.
     - minor
     - Fixed in the specification. A continuation packet that finds no open section is dropped without a
       count.
     - ``pmt`` steps bound and core reset (continuations without a section are not counted)
   * - S19
     - One buffer drop now loses a whole section, and the specification gave no spacing for a section's
       packets.
     - minor
     - The packets of a section are a burst and must keep to the burst bound under Egress (row S3).
     - ``limits`` (burst bound) and ``pmt`` step buffer drop
   * - D1
     - Only the sign-off's design JSON would carry the channel count. Synthesis, the equivalence
       reference and the bench would build 24 channels for ``sdvmux32``, and every port has the same
       width at 24 and 32, so CI would pass on the wrong design and the outline would be sized from it.
     - serious
     - One define, ``SDVMUX_CHANNELS``, which ``rtl/sdvmux.sv`` requires for its parameter, passed
       from each build's design JSON to synthesis, the equivalence and the bench. Synthesis checks its
       register record for the count (``scripts/check_channels.py``), and each bench run is told the
       count it expects (``SDVMUX_EXPECTED_CHANNELS``) and fails on another.
     - ``check_channels.py`` fails on the 24-channel record for 32 and the converse; every bench run
       fails at 32 on RTL built at 24 and the converse; ``make equiv-faults-sdvmux32`` decides the
       reference built at 24 as not equivalent
   * - D2
     - The stagger groups are fixed in ``rtl/sdvmux.sv``, counted at 24 channels. At 32 the added
       registers leave the groups about 8.9% apart, and no one assignment meets 5% for both builds.
     - serious
     - The assignment follows ``CHANNELS``: from 32 channels lane 0's PMT rewrite moves to group 3
       and lane 2's parse state to group 2. At 24 the assignment is unchanged.
     - stitched chains of both builds in ``scripts/check_targets.py`` (4.01% and 2.53% on release
       2.2's layouts)
   * - D3
     - Every ``targets.`` row of ``signoff/pending`` was an expected failure of whichever build ran,
       so ``sdvmux``'s utilization row would let ``sdvmux32`` pass above the band and fail inside
       it, and a row of one build breaks the other's CI.
     - serious
     - Our own rows are keyed ``NAME.targets.CHECK``, and each build's targets take only its own.
     - ``make targets-sdvmux32`` and the floorplan check of ``make signoff-sdvmux32`` pass with
       ``sdvmux.targets.utilization`` in the list, and ``sdvmux``'s still fail on exactly that row
   * - D4
     - The frozen outline, the supply-tap file of the drop maps, the equivalence's synthesis stages,
       the chain table and the view check's name sat at one fixed path each, so ``sdvmux32`` would
       be floorplanned on ``sdvmux``'s die, and freezing its outline would move ``sdvmux`` off its
       locked die area.
     - serious
     - Each build has its own outline (``flow/outline_NAME.tcl``), taps (``build/NAME/pnr``),
       stages, chain table (``doc/scan_chains_NAME.rst``) and view name, chosen by the build.
     - ``sdvmux``'s floorplan, pins, grid and placement DEFs after the derivative's freeze are
       byte for byte those of ``closure-5``; ``lock`` passes for both builds
   * - D5
     - The outline tool aims at 52.00% and rounds to the nearest row and site, so a layout can read
       52.01 to 52.05% on the very run that sized it, and nothing checks the floor of the band.
     - minor
     - The tool aims at 51.75% and rounds up, and the frozen check holds the band of 51.5% to
       52.0%.
     - ``tests/cases/targets/self_test`` (layouts below and above the band fail); ``closure32-1``
       at 51.63%
