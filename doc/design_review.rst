Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show. A second review
of the plan added six cases (rows S1 to S6). The table keeps each failing case, its severity, the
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
     - Open. Such a PMT is dropped and counted in ``PMT_ERRORS``. Keeping a session's open-section
       context needs storage that the design does not have yet.
     - ``pmt`` (the drop and its count)
   * - S3
     - Bursts overflow the slot cap although the average bandwidth is within capacity.
     - serious
     - Open. The cap and its consequence are derived in the plan, but no burst bound has been
       agreed with the headend and the modulators.
     - ``limits`` (slot caps): a burst of five packets for one stalled egress lane keeps exactly
       four and counts one drop, so the case holds as stated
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
