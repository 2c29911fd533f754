Pauraque-SDVMux verification
============================

The top-level testbench ``sdvmux_tb`` checks ``sdvmux`` at its ports only, against the interface
specification. It was written from the specification alone, by someone
other than the RTL's author, and it does not look inside ``dut``. The bench runs in Verilator
(``--binary --timing``) and in the simulator, with the kit's SRAM and standard-cell models.

Structure
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/mpeg_crc_pkg.sv``
     - MPEG-2 CRC-32, one bit at a time, independent of the RTL's word-wide CRC
   * - ``model/sdvmux_model_pkg.sv``
     - reference model: command checks in their order, staging row, sessions, channel program
       lists and their snapshot at every flip, PMT fit rule, the open sections of each session by
       lane and their rewrite across packets, PAT builder
   * - ``tb/sdvmux_stimulus_pkg.sv``
     - transaction items, packet builders (elementary stream, and PMT sections of one to six packets
       with descriptors and their CRC), the upstream program of each session
   * - ``tb/sdvmux_scoreboard_pkg.sv``
     - scoreboard: per-session matching of egress packets against the model, PAT checks, busy
       rules, drop counts
   * - ``tb/ingress_driver.sv``, ``tb/egress_monitor.sv``
     - one a lane: AXI4-Stream source with gaps, and sink with ``tready`` patterns and protocol
       checks
   * - ``tb/session_driver.sv``, ``tb/ring_driver.sv``
     - session port, and the ring's previous and next node
   * - ``tb/sdvmux_tb.sv``
     - clocks, resets, reset-time port rules, and the runs

The bench is built for one channel count, which the build's design JSON gives as
``SDVMUX_EXPECTED_CHANNELS`` under the bench's defines (24 for ``sdvmux``, 32 for ``sdvmux32``).
The define is required, so a bench built without it does not compile. At start-up the bench checks
the count at the ports, without overriding or reading the parameter: a ring read of ``CAPACITY[c]``
is answered NAK exactly from c = ``CHANNELS`` on, so reads of ``CAPACITY`` at the expected count
minus one and at the expected count settle it. When they do not match, the bench finds the count
from c = 0 upwards, prints it beside the expected one and ends the run with ``BENCH FAIL``. Every
channel number, lane split and ``tdest`` width follows from the count, and every run prints it with
the channels a lane. Stimulus comes from the bench's own generator, seeded by ``+seed``.

Inputs are driven and outputs sampled on the falling edge, half a cycle from the edges on which
the block samples and drives, so the bench behaves the same on RTL and on netlists without
delays. The core clock takes ``+period_ns`` (8.333 ns); the ring clock is 40 ns with a 3.1 ns offset,
so the two never keep a fixed phase. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.
Every bench variable is set at time 0, and no output is judged until its domain's reset has
been low for a sampling edge, so runs from a random start state are judged the same way.

How the scoreboard decides
--------------------------

Every packet carries a serial number in bytes that the block keeps: word 46 of an elementary
stream packet or of a PMT packet without payload, the last word of a short packet, and a private
descriptor at word 5 of a PMT. A continuation packet of a PMT section carries it in the first word
that lies in descriptor bytes or in the stuffing after the CRC. The scoreboard names each egress packet by its serial and
compares it word by word with the model's version: output PID, continuity counter, the PMT's
program number, version, PCR and elementary PIDs (mapped or 0x1FFF) and recomputed CRC, and every
other byte unchanged.

The model keeps each session's open section on each lane, so every packet of a section is
compared with the bytes that the rewrite of the whole section puts into it. A packet that does not
fit is expected to be dropped and counted, and a continuation packet that finds no open section to
be dropped uncounted. Apart from the model, the scoreboard collects every
PMT section that leaves whole from the egress packets of the session's PMT PID and checks its CRC
with a byte-wise table CRC of its own: over the section and its CRC it must give zero. At start-up
both this CRC and the model's bit-serial one must give the check value 0x0376E6E7 over the ASCII
digits 1 to 9.

Where the specification leaves an outcome to timing that the ports do not show, the scoreboard
keeps every allowed outcome as a hypothesis for the session and drops those that an egress packet
contradicts. This covers:

* the lookup of a packet whose header arrives between a JOIN or LEAVE being taken and its status
  (old or new tables);
* a buffer drop, while a test stalls a lane, which for a PMT decides whether the version record and
  PMT-seen flag were set, and whether the packet's section stays open;
* whether a lane has a free section context, while a session that holds one has a LEAVE whose
  mirror copy has not been shown done by a later answer, and for the lane's next packet after one
  whose last word closed a section;
* a stale drop of an old-table packet of a session that left, after the new PAT.

Orders the specification leaves free (between sessions, between ingress lanes) are not checked.
Order within a session is. Per channel, the PAT contents, version, continuity counter and CRC are
checked, and so are these timing rules: a flip's PAT goes before any data packet that the lane
must have chosen after the flip (see below), no packet looked up under new tables goes before their
PAT, no old-table packet of a session that left goes after the new PAT, and periodic PATs keep to
``PAT_INTERVAL`` x 256 cycles within a packet boundary's wait.

A JOIN, or a LEAVE of a joined session, must be answered BUSY while its session or a channel of
its egress lane waits for a flip PAT that has not started, may be answered BUSY after that until
the mirror copy, and must not be answered BUSY otherwise. A QUERY that finds a session free frees
the channel of its last change too. Drop counters are read over the ring after the traffic drains and must lie within the
range of the surviving hypotheses. ``SYNC_ERRORS``, ``LENGTH_ERRORS`` and ``COMMITTED`` must match
exactly.

Rules checked in every run
--------------------------

.. list-table::
   :header-rows: 1

   * - Port rule
     - Check
   * - Ingress
     - ``tready`` high outside core reset and the sweep; the sweep ends within 603 cycles of the
       release (600 and the reset synchronizer), with every ``tready`` and
       ``session_command_ready`` rising in one cycle
   * - Egress
     - 47 words a packet, ``tlast`` on word 46 only, ``tdest`` constant and below the channels a
       lane, a word held until taken, no ``tvalid`` in reset
   * - Session port
     - one status a command, in order, within 64 cycles, held until taken;
       ``session_command_ready`` low while a status is owed; status fields and reserved bits
   * - Ring
     - every byte leaves 16 ring cycles after it arrived; idle bytes leave as 0; hop count,
       response and data bytes as the specification gives them; ``ring_out_frame`` low in ring
       reset
   * - All
     - no control output unknown once its domain's reset has acted

Channel count
-------------

The two builds share the RTL and the bench and differ in the channel count alone.

.. list-table::
   :header-rows: 1

   * - Build
     - ``SDVMUX_CHANNELS`` and ``SDVMUX_EXPECTED_CHANNELS``
     - Channels a lane
     - ``tdest`` values
   * - ``sdvmux``
     - 24
     - 6
     - 0 to 5
   * - ``sdvmux32``
     - 32
     - 8
     - 0 to 7

``tdest`` is 3 bits wide in both builds. Every run prints the count that it found at start-up with
the channels a lane. At its end it prints one line for each egress lane with the number of
forwarded data packets, rewritten PMT packets, PATs, JOINs and LEAVEs answered OK for each
``tdest``, and a line with the ``tdest`` values that each lane carried, so each log shows which
channels the run reached at its count.

The workload ends with a check of every channel, and fails the run when a channel lacks any of
these:

* a JOIN answered OK before the load phase (all 256 sessions join, on channel s mod ``CHANNELS``);
* a LEAVE and a JOIN under load (each channel in turn gives one of its sessions to the next channel
  of its lane);
* a rewritten PMT packet on its lane and ``tdest``;
* a PAT under load.

A lane that never carried one of its ``tdest`` values fails on its own. When every channel passes,
the run prints ``workload: all 32 channels joined, left and joined under load, with rewritten PMTs
and PATs`` (24 at 24 channels) beside the note that every session joined. The check was seen to
fail on two copies of the bench at 32 channels. With the load phase stopped one channel early,
channel 31 had no LEAVE and channel 24 no JOIN under load. With the monitor reading only the low
two bits of ``tdest``, the scoreboard failed from the first PAT on, and the end check found 16 of
the 32 channels without PMTs or PATs and every lane with only ``tdest`` 0 to 3.

A bench built for one count fails every run on RTL built at the other. We ran the sign-off's bench
check with a copy of ``designs/sdvmux32.json`` whose ``SDVMUX_CHANNELS`` was 24 (the bench still
expecting 32) and a configuration that pointed at it, neither kept. All twelve runs failed, each
with::

    the block has 24 channels (6 a lane), the bench was built for 32 (SDVMUX_EXPECTED_CHANNELS)

That run was made on the bench before the wait that follows ``$finish``, so the start-up note was
printed after ``BENCH FAIL``. With the wait, ``BENCH FAIL`` is the last line. Both directions were
then built by hand with the sign-off's Verilator options (the C++ at ``-O0``), and all twelve runs of each failed with
that line as their last but one, and with ``the block has 32 channels (8 a lane), the bench was
built for 24`` for the bench of 24 on RTL at 32.

The sign-off's bench and coverage checks at 32 channels
(``signoff run signoff/sdvmux32.toml --only lock,design,bench,coverage``) ran on commit 6760ca3,
whose bench differs from the current one only in the wait after ``$finish`` above, and the mutant
check on commit 0a0f3c8 (section on surviving mutants below). The current bench (commit 4f8e6ef,
with the short packet load phase and the packets behind the aligned ones of ``+test=latency``)
passed the sign-off's bench and coverage checks at both counts, and its mutant check at 32
channels, in CI (``ci-4f8e6ef``, table below). The mutant check of ``sdvmux`` ran on the same
bench on its own (``signoff run signoff/sdvmux.toml --only lock,design,bench,coverage,mutants`` on
commit c707616, ``mutants24-c707616``; the lock had nothing to compare in that clone). The whole
sign-off of ``sdvmux`` (``signoff-11``) ran the bench of commit a25cdd4, without either addition:
bench and coverage passed, and its mutant check caught 26 of 30, mutant 22 surviving (below).

.. list-table::
   :header-rows: 1

   * - Build
     - Runs passed
     - Simulation (s)
     - Lines covered
     - Branches covered
     - Mutants caught (all, control)
   * - ``sdvmux32`` (CI's bench check, ``ci-4f8e6ef``)
     - 12 of 12
     - 27.5
     - 99.5% (1,987 of 1,997)
     - 98.7% (761 of 771)
     - 27 of 30, 19 of 20
   * - ``sdvmux`` (CI's bench check, ``ci-4f8e6ef``; mutants from ``mutants24-c707616``)
     - 12 of 12
     - 23.4
     - 99.3% (1,984 of 1,997)
     - 98.6% (760 of 771)
     - 27 of 30, 19 of 20

At 32 channels ``workload``, ``random +seed=3``, ``stall``, ``switchover`` and ``limits`` carried
every ``tdest`` from 0 to 7 on every lane. The other runs aim at fewer channels (``reset_sweep``
sends no packets).

Runs
----

Each run is one plusargs entry, ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops itself with a
watchdog. Cycles and wall times are from Verilator on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Specification
     - Review finding
   * - ``+test=latency``
     - one packet alone on each lane (ES and PMT), and four headers in one cycle to four idle egress
       lanes, with a packet right behind on every lane or on the lane served third; prints
       ``FIGURE latency_cycles`` of the lone and aligned packets, fails above 14, when a lone packet
       takes other than 11 cycles and when a packet behind does not go out
     - Latency and throughput
     - 7
   * - ``+test=workload``
     - all lanes full without gaps, all 256 sessions joined (11 a channel at 24 channels, 8 at 32),
       one packet in 16 forwarded (within the committed bandwidth), PMTs on every channel, PATs every
       4 to 7 x 256 cycles, one LEAVE and JOIN pair under load for each channel; prints
       ``FIGURE ingress_cycles_per_packet`` and fails above 47, on any buffer drop, and on any channel
       without the activity that the channel count section lists
     - Ingress, Egress, PAT
     - 1
   * - ``+test=switchover``
     - LEAVE then an immediate JOIN on another channel (first answer BUSY, then OK); PMT and
       packets at offsets -6 to +6 cycles around JOIN and LEAVE, each of the ten answered OK, with
       the PMT and video after the JOIN forwarded and video after the LEAVE dropped; JOIN to a new
       channel under back-to-back packets; old-tag packets held behind a stalled lane across LEAVE
       and JOIN; a flip while the lane's slots are full; JOIN on a stalled lane's channel while
       other lanes switch
     - Channel tables, After the new PAT, Where requests meet
     - 2, 3, 4, 5, 8, 9
   * - ``+test=pmt``
     - remapped PCR and ES PIDs, kinds 2 and 3, PIDs not in the row (0x1FFF), descriptors,
       a 180-byte section, ES entries whose PID bytes end just before or reach into the CRC, bytes
       after the CRC, version kept, stepped and wrapped, second PMT entry, and the PMTs that do not
       fit (section length 12, 1022 and 4095, pointer field, table_id, syntax, adaptation field),
       and a continuation packet with no open section, which is dropped uncounted; then sections
       of two to six packets (section below)
     - Forwarded packets
     - 6
   * - ``+test=stall``
     - egress lane 3 stalled for 4000 cycles under load and a burst for it from every ingress lane:
       the other lanes lose nothing and stay within 1000 cycles of latency, no ingress lane keeps
       more than 4 packets for the stalled lane, drops are counted in ``BUFFER_DROPS``, a JOIN on
       the stalled lane answers in time, and LEAVE and JOIN on its channels succeed after the stall.
       Before the traffic, egress lane 1 is stalled with no traffic: of four JOINs on its channels
       the first answers OK and the others BUSY, a JOIN on lane 2 retried for up to 20,000 cycles
       must answer OK, LEAVEs on lanes 0 and 2 succeed while lane 1 holds its change, and after the
       stall the held JOINs and LEAVEs succeed one change at a time
     - Egress, Ingress drop rules, Where requests meet
     - 1, 9
   * - ``+test=models``
     - the counterexamples of the protocol models, one step each (table below): buffer drops that
       free a channel after a stall, first PMTs dropped by the rewrite and by the slot cap, a LEAVE
       that stays BUSY while an old-version packet waits behind the PAT, JOIN on another channel
       while the LEAVE's PAT is stalled, JOINs with PMT headers at -2 to 17 cycles from the
       command, and LEAVE then JOIN with a PMT header at 2 to 16 cycles from the LEAVE
     - Channel tables, After the new PAT, Where requests meet, Ingress drop rules
     - 2, 3, 4, 5
   * - ``+test=errors``
     - every status code and the order of the JOIN checks, BUSY on a stalled flip, QUERY fields,
       status held back, bad sync bytes, short and long packets and the packet that follows a very
       short one, counters read over the ring, then whole packets on one lane against short packets
       on the other three (short packet load, below)
     - Session port, Ingress, Latency and throughput
     -
   * - ``+test=ring``
     - every RW register written and read back, NAK on unmapped and read-only addresses, hop count
       and set responses passed on, long and cut-short frames, back-to-back frames, ``COMMITTED``,
       a new TSID in the PATs
     - Register ring
     -
   * - ``+test=reset``
     - core reset in traffic with a ring access inside it, core reset at 200 ns, ring reset alone
       in traffic at 160 ns and cutting an access, both together, ring reset during the sweep; a
       packet on each lane and a command taken in the first open cycle; registers cleared or kept
     - Resets
     - 10
   * - ``+test=reset_sweep``
     - a 200 ns core reset at 30 positions across a ring write or read and its handshake; the
       register reads 0 afterwards and the next access is acknowledged
     - Resets, Register ring
     - 10
   * - ``+test=random +seed=3``
     - random commands (including bad channels and random rows), traffic with gaps, short and long
       packets, bad sync bytes, random egress ``tready``, PATs every 4 to 7 x 256 cycles
     - all
     -
   * - ``+test=limits``
     - every session joined, queried and left on channels that give each of its channel bits both
       values, PAT versions past 31 on every channel, exact slot caps of every buffer and egress
       lane, a stale drop on every channel, one session on all ingress lanes at once, the burst
       bound of one lane pair, every register cleared by a core reset (section below)
     - Tables and sessions, PAT, Ingress drop rules, After the new PAT, Burst bound, Register ring,
       Resets
     -

Protocol model cases
--------------------

Each counterexample of the protocol models is one step of ``+test=models``. Besides the
scoreboard, every step has checks of its own, each of which prints an error on a wrong outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks at the ports
   * - S1
     - ``BUFFER_DROPS`` rises by exactly 4 for 8 packets sent to a stalled, empty lane. The JOIN
       of a second session on the stalled channel is OK. The 4 kept packets go out after the
       stall, and a LEAVE of the second session is OK within 2,000 cycles after the last of them.
   * - S2
     - A PMT with ``section_length`` 1022 raises ``PMT_ERRORS`` by 1. Five packets for a stalled,
       empty lane raise ``BUFFER_DROPS`` by 1, and the session's first PMT then raises it by 1
       more. In both cases the video that follows does not go out, and the next good PMT and the
       video right behind it do.
   * - S3
     - LEAVE is BUSY while the flip's PAT is stalled, and again in every attempt during 300
       cycles in which the lane is stalled after that PAT with an old-version packet of the
       session still waiting. The held packet goes out after the PAT. After the LEAVE, no packet
       of the session appears on the channel from the LEAVE's PAT on, and the channel's last PAT
       lists the second session and not the first.
   * - S4
     - LEAVE on a stalled channel is OK, and a JOIN of the same session on another lane's channel
       is BUSY twice, 300 cycles apart. After the release the JOIN is OK, its PMT and video go out
       on the new lane, and the new channel's PAT lists the session while the old channel's last
       PAT does not. After another session joins the new channel, six more packets of the session
       all go out on that lane and the PAT lists both.
   * - L1, L2
     - Each of 20 JOINs moves the session to the other of two channels whose live versions differ,
       with the session's PMT headers back to back and the second of them at -2 to 17 cycles from
       the JOIN's transfer. The PMT two packets after the JOIN goes out on the new channel, and no
       packet of the session appears on a channel between the PAT of its LEAVE and the next JOIN
       there.
   * - L3
     - Not reached at the ports (see the protocol models' Bench tests). Videos right behind first
       PMTs must be forwarded in ``models`` and ``switchover``.
   * - L4
     - For 15 offsets of a PMT header around the LEAVE's flip, with the channel's lane idle, the
       JOIN retried at once is OK, the video sent before its new PMT does not go out, and the new
       PMT and the video after it do.

The checks were seen to fail on a copy of the RTL with one line changed. Every change below
but the last made ``+test=models`` end in ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Case
     - Change in the copy
     - First error
   * - S1
     - ``egress_buffer``: no release on a buffer drop (``release_valid <= drop & stage_info.drop``)
     - S1: LEAVE of the second session still BUSY 2,000 cycles after the last held packet left
   * - S2
     - ``egress_buffer``: PMT accept on every PMT header (``header`` for ``accept``)
     - scoreboard, then S2: video after a PMT that did not fit went out
   * - S3
     - ``session_lookup``: old version idle without its count
     - S3: LEAVE answered OK while a packet of the old version waits
   * - S4
     - ``session_controller``: session busy never set in the check
     - S4: JOIN on another channel while its LEAVE's PAT is stalled answered OK, then packets
       missing on the new channel and its PAT without the session
   * - L1
     - ``session_controller``: channel flop set at the flip instead of before the row write
     - scoreboard (packet on the old channel's lane), then L1: packet after the PAT that omits
       the session
   * - L4
     - ``session_lookup``: old version idle with headers still in lookup cycles 1 and 2
     - none, the run passes. A PAT takes 47 cycles, so no header is still in the lookup when the
       mirror can run, and only the assertion in ``session_lookup`` can see this change

Assertions
----------

The assertions in ``session_lookup`` cover the model cases that the ports show late or not at all,
and those in ``ingress_lane`` the bound on a header's wait for the lookup (interface specification,
"Ingress").
They are checked in every run, in Verilator and in the simulator, and a failure ends the run. The
checks for L1 and L2 compare with marks and shadow copies that only they read, so synthesis
removes them, and the synthesized netlist has the same cells with them as without.
The failing copies of ``held_accept_kept``, ``store_not_full`` and ``prior_request_granted`` were
built at 24 channels with Verilator, assertions on, and the bench with the short-packet load phase
of ``+test=errors``.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Checks
     - Seen to fail on a copy of the RTL
   * - ``held_release_kept``
     - a buffer's release pulse never finds its holder full unless the holder is applied in that
       cycle
     - no failing copy recorded
   * - ``grant_is_pick``
     - a grant goes to the lane that the rotation picked, whose session indexes the one channel
       select (release 1.2, ``doc/plan.rst`` "Lookup channel select")
     - a pick that ignores ``first_lane``: ``+test=latency`` stops at 10,405 ns (four aligned
       headers)
   * - ``old_version_idle_exact`` (L4)
     - a channel's old version reads idle only with its count at zero and no lookup of that version
       in the match stages
     - a mirror that ignored the match stages, in ``models`` and ``workload``
   * - ``inflight_in_range``
     - no in-flight count passes 20, so none has fallen below zero
     - counts that missed version 1
   * - ``forwarded_row_channel`` (L1)
     - a forwarded packet's PID-map row was written while the session's channel flop held the
       channel that the lookup read from it
     - ``session_controller`` setting the channel flop at the flip instead of before the row write:
       fails in step S2 of ``models``, at the first packet forwarded after a JOIN that moved its
       session (43.6 us)
   * - ``newest_state_read`` (L2)
     - the state word that a lookup, a PMT merge or a controller read uses at the match is the
       newest pushed into the state queue before the match cycle
     - ``session_lookup`` draining the state queue in the capture cycle of a read: fails in step L1,
       L2 of ``models`` (132.9 us)
   * - ``newest_counter_read`` (L2)
     - the counters that a lookup uses at the match are the newest pushed into the counter queue
       before the match cycle
     - ``session_lookup`` draining the counter queue in the capture cycle of a lookup: fails in the
       shared session step of ``limits`` (422.8 us)
   * - ``held_accept_kept``
     - a PMT accept never finds its holder full unless the holder is read in that cycle
     - holders never freed (``tests/cases/bench/pmt_holder_never_freed.patch``): ``+test=pmt``
       stops at 10,897 ns
   * - ``store_not_full`` (``ingress_lane``)
     - a lane never stores a word into a full word store
     - the lookup's arbitration and waits of release 2.1, no priority and no withdrawal
       (``tests/cases/bench/lookup_waits_of_2_1.patch``): ``+test=errors`` stops at 85,653 ns, in
       lane 0 under the short-packet load
   * - ``prior_request_granted`` (``ingress_lane``)
     - a request with priority is never withdrawn, so it is granted within 5 cycles
     - the lookup's arbitration of release 2.1, without priority
       (``tests/cases/bench/no_lookup_priority.patch``): ``+test=errors`` stops at 85,619 ns, in
       lane 0 under the short-packet load

The three new checks failed so in Verilator and in the simulator, and pass on the RTL in all twelve
runs.

PMT sections run
----------------

The second part of ``+test=pmt`` sends PMT sections that span packets, up to six with a
``section_length`` of 1,021. Besides the scoreboard, each step reads ``PMT_ERRORS`` of its lane
before and after and demands the exact rise, and checks for every packet whether it went out. At
the end, the number of sections of several packets whose CRC was checked at the egress must equal
the number that the steps complete (37). ``LENGTH_ERRORS`` and ``BUFFER_DROPS`` are read against
the model after the last step before the core reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks at the ports
   * - interleaved
     - On one lane, a two-packet and a six-packet section (1,024 bytes) of two sessions are
       interleaved with each other and with a third session's one-packet PMTs and video. Every
       section packet goes out rewritten, video of a session before its first section is complete
       does not, and video after it does. The second sections step the output version of one
       session and keep that of the other. ``PMT_ERRORS`` does not rise.
   * - every lane
     - A section of three or four packets is open on each of the four lanes, with the four start
       packets taken in one cycle. All go out, and no ``PMT_ERRORS`` rises.
   * - bound
     - Four sessions open sections on lane 3. A fifth session's one-packet PMT and its video go
       out while the four are open, and its start packet of a longer section is dropped and
       counted, with its continuation dropped uncounted. The packet that completes a section
       frees its context for the start packet right behind it. A section closed at the end of a
       packet (the ``elementary_PID`` rule) frees its context for the start packet that comes two
       packets later. With four sections open again, a fifth start packet is dropped and counted.
       A LEAVE of a session with its section open frees its context for the next start packet
       once the session answers as not busy, and the session's continuations are dropped
       uncounted, before and after its new JOIN. Every section that is not closed goes out whole.
       ``PMT_ERRORS[3]`` rises by exactly 2.
   * - short video
     - On lane 3, a session opens a three-packet section twice, so its context is allocated once with
       each serial. In each round the session's own video and another session's video, both without
       ``payload_unit_start_indicator`` and cut to 30 words, come between the section's packets, and
       every packet goes out with the section whole. Such a video packet holds no section, so its
       wrong length must not close the context that its header matched. ``PMT_ERRORS[3]`` does not
       rise, and ``LENGTH_ERRORS[3]`` rises by exactly 6.
   * - split fields
     - With a fifth row entry whose input PID has the video PID's top five bits and whose output
       PID has others: one section of four packets holds an ``ES_info_length`` across the first
       boundary, a ``stream_type`` as the last byte of the second packet and the CRC two and two
       across the third. Further sections put the CRC one and three, and three and one, across a
       boundary, wholly into the continuation packet, and end exactly at the end of their second
       packet. An ``elementary_PID`` across the first boundary of a three-packet section is
       rewritten and the section completed when one entry has its top bits, and written as 0x1FFF
       when none has. When the PID is the video PID, whose top bits the fifth entry shares, the
       first packet goes out with that byte unchanged and the section's later packets are dropped
       uncounted, whether they come right behind it or after the session's video, and a new start
       packet right behind it goes out. When the second byte makes a PID that no entry has, against
       the top bits written, the packet that holds it goes out with that byte mapped (0xFF) and the
       next is dropped uncounted. An entry whose first PID byte ends the start packet and whose
       second byte is the first CRC byte is kept, and its section goes out whole.
       ``PMT_ERRORS[0]`` does not rise.
   * - early close
     - A continuity gap, an adaptation field and ``adaptation_field_control`` 00 on a continuation
       packet each drop that packet, counted, and the next one of the section, uncounted. A fitting
       start packet of the same session closes an open section, so the old section's last packet
       is dropped uncounted, and so does one with ``table_id`` 0x03, which is dropped and counted
       itself. The section closed at the gap carried a new upstream version with the next output version, and the PMT after it,
       with the old upstream version, keeps the output version, so the record was not made.
       ``PMT_ERRORS[1]`` rises by exactly 4.
   * - write-back close
     - On each ingress lane in turn (1, 0, 2, 3), with one session of the lane that has the same
       fifth row entry as in split fields, the two closes that the rewrite makes at the end of a
       packet are repeated: a cut video ``elementary_PID`` whose candidate entries disagree on the
       top bits, and a second PID byte against the top bits written. For each close, the section's
       later packets are dropped uncounted, once after the session's video and once right behind
       the closing packet. A new section of the session then goes out whole. The lane's
       ``PMT_ERRORS`` does not rise.
   * - no payload
     - Packets of the PMT PID with an adaptation field and no payload go out with only PID and
       continuity counter changed, before any section and inside one. The section's next
       continuation fits on the counter of its last packet with payload, whether the packet without
       payload repeats that counter or carries another. A short continuation packet of 30 words
       goes out (its 30 words checked) and closes its section, whose next packet is dropped
       uncounted. A short last packet of 10 words that holds the whole CRC goes out and makes the
       version record, so the next section with the same upstream version keeps its output
       version. ``PMT_ERRORS[1]`` does not rise, and ``LENGTH_ERRORS[1]`` rises by exactly 2.
   * - buffer drop
     - With egress lane 0 stalled and holding four packets of lane 0, a section's start packet is
       dropped at the buffer rule, and with three held, its first continuation packet is. Each
       time ``BUFFER_DROPS[0]`` rises by exactly 1, the section's later packets are dropped
       uncounted, and after the release the next section goes out. ``PMT_ERRORS[0]`` does not rise.
   * - core reset
     - Four sections are open on lane 2 when the core is reset. After the sweep and new JOINs their
       continuations are dropped uncounted (``PMT_ERRORS[2]`` reads 0), and a fifth session's
       section and a new section of the first session go out.

The steps were seen to fail on the RTL of commit fad807e, from before sections of several packets,
which drops every such section: every step from interleaved on fails, in Verilator and in the
simulator. On that RTL ``random +seed=3`` fails too, because it counts continuation packets with
no open section (the random rows give some sessions an audio entry of kind PMT), and the other ten
runs pass. Each of these copies of the model, with one rule changed, failed ``+test=pmt`` in
Verilator on the RTL of commit b82f402:

.. list-table::
   :header-rows: 1

   * - Change in the model
     - First error
   * - entries with the same top input bits and different top output bits taken as agreeing
     - split fields: the last byte of the packet with the first PID byte is not the one expected
   * - a short continuation packet leaves its section open
     - no payload: the section's next packet is missing
   * - a packet without payload sets the section's continuity counter
     - no payload: the section's next continuation goes out, which the model drops

The short video and write-back close steps were seen to fail on two copies of the RTL, each with
one change made by hand, in Verilator and in the simulator. With ``packet_info.section`` held at 1
on ingress lane 3, the short video step fails in both rounds, because the section's next two
packets are missing after the short video. With the write-back of ``pmt_rewrite`` on lane 1 closing a
context only for a wrong length, the write-back close step fails at all four closes, because the
packets after each close go out. The unchanged RTL passes ``+test=pmt`` with both steps, in
30,538 core cycles, 1.4 s in Verilator and 3.4 s in the simulator with compilation.

Limits run
----------

``+test=limits`` goes through every session, channel, buffer slot and register once, at the
limits that the other runs reach only for a few of them. Besides the scoreboard it has these
checks of its own.

.. list-table::
   :header-rows: 1

   * - Step
     - Checks at the ports
   * - session sweep
     - Each of the 256 sessions is joined, queried, sent a PMT and a video packet, and left while
       the eighth session after it joins. A second pass moves every session to a channel of
       another egress lane and sends the PMT alone. Cover passes then join each session that has
       not yet had every bit of its channel number at 0 and at 1, on the channel that gives most
       of the missing values, and send the PMT alone (256 and then 21 sessions at 24 channels).
       Before each LEAVE the session's last packet must have gone out exactly once, on the lane
       and ``tdest`` of its channel, so a stuck bit of any session's channel flop shows at the
       ports. Every JOIN and LEAVE is OK. Every channel then has at least 33 flips (42 at 24
       channels), and its last PAT names the last flip, so every PAT version from 0 to 31 and the
       wrap to 0 are seen.
   * - slot caps
     - With all egress lanes stalled, each ingress lane sends 5, 5, 3 and 1 packets for four
       egress lanes. ``BUFFER_DROPS`` of every ingress lane rises by exactly 4, and exactly the
       first 4, 4 and 2 packets go out after the release. The lane order turns in each of five
       rounds, so every egress lane holds every slot of every buffer, and a slot that is never
       freed shows in the next round.
   * - stale drops
     - On every channel, a session sends two packets into its stalled lane and leaves. The second
       packet must not go out, and ``STALE_DROPS`` of the lane rises by the number of the two that
       did not.
   * - shared session
     - One session sends 16 bursts of one to four video packets on different ingress lanes, with
       headers in the same cycle or up to 6 cycles apart, and then 16 bursts of three with headers
       in the same cycle. Each of the last 16 pushes three counter write-backs, so over eight of
       them the counter queue's tail stands once at each of its eight entries while the session's
       earlier write-backs wait in the queue. Every packet goes out once on the session's channel
       with only PID and continuity counter changed, and the counters of a burst are the next
       ones after the previous burst, in any order.
   * - burst bound
     - One session sends bursts from ingress lane 1 to a channel of egress lane 2, with headers 47
       cycles apart, while the step sets egress lane 2's ``tready`` cycle by cycle from the first
       header: 24 packets with ``tready`` always high, 12 with it low to cycle 149 and to cycle
       150, 20 with it low to cycle 90 and to 91 and a JOIN on the lane that puts a PAT of 59
       cycles into the burst, 7 and 8 with it high one cycle in 2, and 5 and 6 one cycle in 3. At
       the bound ``BUFFER_DROPS[1]`` does not change and every packet goes out. One step past it,
       ``BUFFER_DROPS[1]`` rises by exactly 1 and only the packet that the bound names (4, 7 or 5)
       is missing, or with the PAT one packet from packet 4 on. The bench checks that the headers
       came 47 cycles apart from the planned cycle.
   * - registers
     - Every count register is raised on every lane, every RW register is written, and after a
       200 ns core reset every register of the map reads 0.

Each check was seen to fail on a mutant of the sign-off draw, or, where no mutant reached it, on
a copy of the bench whose expectation was changed (the shared session's output PID and channel,
and the flip named by each channel's last PAT after the sweep). The bench's own guard that the
sweep gave every channel 33 flips has not been seen to fail. The guard that every session had
each channel bit at 0 and at 1 failed for all 256 sessions on a copy of the bench without the
cover passes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - First error in ``+test=limits``
   * - TSID of one channel without reset
     - register ``010D`` is not 0 after the core reset
   * - PAT version bit 4 stuck at 0 on lane 3
     - the PAT after flip 16 of channel 19 has version 0
   * - channel bit 4 of session 114 stuck at 1
     - in the first cover pass, the session's PMT for channel 12 has not gone out by its LEAVE
   * - slot release of one slot never matched in buffer 1
     - ``BUFFER_DROPS[1]`` rises by 5 in the round after the slot was used
   * - slot cap of buffer 1 read from the wrong egress lane
     - a fifth packet for one egress lane goes out
   * - counter queue search takes older entries too
     - the counters of a burst are not the next ones
   * - newest flag of counter queue entry 2 set behind a newer match in entry 1
     - the counters of a burst are not the next ones
   * - stale rule of channel 20 inverted (control draw)
     - the second packet goes out after the LEAVE's PAT

Every mutant of the draw that ``limits`` catches fails in an earlier step, so the burst bound step
was seen to fail on two copies of ``egress_buffer`` with the cap moved by one. With a cap of 5 every step past the bound fails
(first: the burst of 12 with ``tready`` from cycle 151 raises ``BUFFER_DROPS[1]`` by 0, and its
packet 4 goes out), and with a cap of 3 every step but the burst of 24 fails (first: the burst of 12
with ``tready`` from cycle 150 drops packet 3). Both copies failed so in Verilator and in the
simulator.

Surviving mutants
-----------------

In the sign-off's mutant check of the current draw, on the bench before the cover passes of the
session sweep and the bursts of three of the shared session, 23 of the 30 mutants over all modules
(77%, with 1 more proved equivalent and replaced) and 19 of the 20 in control logic (95%) were
caught. Mutants 5 and 9 of that draw survived, and fail in ``limits`` now:

* Mutant 5 holds bit 4 of session 114's channel flop at 1. The sweep of before gave the session
  channels 16 and 19, both with bit 4 set, so the flop always held what was written. The first
  cover pass joins it to channel 12, and its lookups then read channel 28.
* Mutant 9 sets the newest flag of counter queue entry 2 while entry 1 holds a newer write-back
  of the searched session, so the counters of entry 2, stale or of another session, are ORed into
  the search result. This happens only with the tail at entry 2 and the session's newest
  write-back in entry 1, which no burst of the shared session met in the earlier runs.

Both were seen to fail in Verilator and in the simulator on copies of the RTL with the change made
by hand, while the bench of before passes on both copies in the simulator, as in the sign-off. Mutant 5 fails first at the route check of the first
cover pass (core cycle 43,217). Mutant 9 fails first in burst 1 of the shared session, because
the new sweep moves the tail. To show that the bursts of three catch it from any tail position,
nine more copies of the bench were run on it in the simulator: one with the sweep of before and
the bursts of three added, and eight with the new sweep and only the bursts of three, sent after
none to seven single packets. Every one failed within the first five bursts of three.
``newest_counter_read`` fails on mutant 9 too, and Verilator stops there. With
``+verilator+noassert``, as for the netlist of the mutant check, which holds no assertions, the
port checks fail on their own, from burst 1 on. The whole sign-off ``signoff-4``
(``runs/signoff-4.rst``) ran the mutant check with these steps: it caught 27 of 30 mutants (90%)
and 19 of 20 of control logic (95%), the survivors being 17, 19, 28 and 107 below.

The mutant check of ``sdvmux32`` (``signoff run signoff/sdvmux32.toml --only mutants`` on commit
0a0f3c8) caught 27 of 30 mutants over all modules (90%, with 1 more proved equivalent and
replaced) and 18 of 20 in control logic (90%). Its draw differs from that of ``sdvmux`` in places,
because the expressions that depend on the count differ. Mutants 16 and 94 of that draw make
``CAPACITY`` of every channel answer NAK, and the start-up check stops every run on them. The
survivors are 17, 19 and 107 as at 24 channels, 28 on channel 12 (lane 1, channel 4 of the lane),
and 109 of the control draw:

* Mutant 109 inverts ``close_next`` where ``pmt_rewrite`` of ingress lane 2 registers
  ``close_found``. The flag then alternates from word to word, so a close found at word 1 of a
  continuation packet (a second ``elementary_PID`` byte against the top bits written) is lost by
  word 46, and the section stays open. At that draw the split fields step made that close on lane
  0 and the write-back close step on lane 1 only, and no step made it on lanes 2 and 3. The
  write-back close step now runs on every ingress lane. On a copy of the RTL with the inversion
  made in lane 2 only, ``+test=pmt`` at 32 channels fails in Verilator, because the third packet
  of each section closed by the second PID byte goes out (serials 280 and 284, after the video and
  right behind), and 45 sections of several packets leave whole against 43 expected. The other
  eleven runs pass on that copy. The sign-off's mutant check of ``sdvmux32`` was run again with
  this step in CI's bench step on commit 504389f (``signoff run signoff/sdvmux32.toml --only
  lock,design,bench,coverage,mutants``): it caught 27 of 30 mutants (90%, 1 more proved
  equivalent) and 19 of 20 in control logic (95%), and mutant 109 no longer survives. The
  survivors are 17, 19, 28 and 107, as at 24 channels.

Mutant 22 ties lane 1's held lookup result to 0, so a result counts only in its own cycle. A
header needs the held result only when its result comes before the header reaches the head of the
lane's word store. This happens to a packet sent right behind one that a lookup wait delayed, when
its own wait is shorter. The bench of ``signoff-11`` left it alive at 24 channels. The bench of
commit dc90ab2, with the short packet load phase, caught it at 24 channels
(``mutants24-dc90ab2``) and in ``+test=random +seed=3`` at 32 (``ci-dc90ab2``). With the
packets behind the aligned ones, ``+test=latency`` catches it at both counts (``ci-4f8e6ef`` at
32 channels, ``mutants24-c707616`` at 24).

``+test=latency`` now sends packets right behind the aligned ones and fails when one of them does
not go out. The scoreboard checks their content as for every packet. In rounds 0 to 3 every lane
sends one. The lookup serves these four in the order of the aligned ones, so each waits as long as
the aligned packet of its lane, and no lane needs its held result. In rounds 4 to 7 only the lane
that the rotation serves third sends one (lanes 2, 1, 0 and 3). That header is granted at once and
its result comes two cycles early. The run also fails when a packet behind was not taken back to
back, or when the aligned header of its lane in rounds 4 to 7 did not wait. Both checks failed on
copies of the bench, one with an idle cycle before the packet behind on lane 0 in round 0, one
with the packet behind on the lane served first in round 4. We built the RTL with
``tests/cases/bench/lane1_result_not_held.patch`` at 24 channels in Verilator. With the assertions
compiled out (``--no-assert``), or turned off with ``+verilator+noassert``, ``+test=latency`` fails
first with::

  ERROR at 43829 ns, core cycle 5259: latency: round 5, the packet behind the aligned one on lane 1
  (serial 52, header at cycle 5132) did not go out

With the assertions on, ``store_not_full`` of lane 1 stops the run earlier, at 42,849 ns, because
the stuck header lets the word store fill. Allowed past it (``+verilator+error+limit``), the run
gives the same error at 43,829 ns. Built at 32 channels without assertions, the copy fails with
the same error at the same time. It passed rounds 0 to 3 at both counts. On the RTL, all twelve
runs of the bench list passed at 24 and at 32 channels, built with the assertions on (commit
6ea0ba4). The sign-off's mutant check on this bench caught 27 of 30 and 19 of 20 at both counts,
with 17, 19, 28 and 107 surviving, and named ``test=latency`` as the run that catches 22.

Mutants 0 and 30 change the PMT section handling of one lane and are left to the PMT sections
run. Mutants 17 and 19 change no output in functional mode, whatever the inputs, 28 shows only
after 16.7 million cycles, and mutant 107 of the control draw changes no output:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports do not show it
   * - 17
     - bit 5 of the state word stuck at 1 at the state macro's data input
     - Bit 5 is a reserved bit of ``session_state_t``. The PMT merge keeps it, but no field that
       reaches an output holds it, and the controller reads only the bandwidth and program slot of
       a state word.
   * - 19
     - the program list macro's enable stuck at 1
     - The macro then also reads in idle cycles. Reads never change its contents, and an egress lane
       takes the captured word only in the cycle that its read-data valid marks, two cycles after
       its own grant. A read in the cycle after a grant changes the macro's output only after that
       capture, so no pattern of writes and reads gives another output.
   * - 28
     - bit 7 of the PAT period count of channel 10 at 24 channels, 12 at 32 (lane 1, channel 4 of
       the lane), taken as 1 in the count's saturation check
     - The count then stops at 0xFF7F instead of 0xFFFF. With ``PAT_INTERVAL`` 0xFF7F both counts
       make the PAT due in the same cycle, so only an interval of 0xFF80 or more shows the change,
       after 0xFF80 x 256 = 16,744,448 cycles without a PAT on the channel. The bench runs about
       20,000 cycles a second in Verilator and 50,000 in the simulator, so that one step would take
       over 5 minutes against 40 s for all runs.
   * - 107 (control)
     - ``stage_valid`` taken as 1 in buffer 1's writer finish term
     - ``pmt_rewrite`` gives its first and last flags only with valid, so in the buffer's transport
       register neither is ever set without ``stage_valid``, and the term is the same.

Run lengths
-----------

Measured in Verilator 5.046 on the RTL at ``CHANNELS`` = 24, one run at a time on a loaded machine.
The columns at 32 are from the sign-off's bench check of ``sdvmux32`` on commit 6760ca3, four runs at
a time, 24.9 s for all twelve. Its ``workload`` has a LEAVE and JOIN pair for each of the 32
channels, where the bench of before had 24 pairs at either count (23,411 cycles at 32). At 24
channels the new ``workload`` takes 22,883 cycles.
The runs took 284,542 core cycles together before the steps for PMT sections and the later
limits steps, 336,392 with the figures of the table. The wall times are from that loaded machine,
except for ``models``, ``pmt`` and ``limits``, which changed later. In its first sign-off run all eleven runs took 7.3 s
together, ``models`` 1.1 s of it. In the first sign-off run with ``limits`` the twelve runs took
9.7 s, ``limits`` 2.2 s of it. In the sign-off bench run with the burst bound step the twelve runs
took 12.8 s together, four at a time on a loaded machine, and ``limits`` 3.7 s of it. The same
``limits`` run took 1.5 s in the simulator. With the cover passes and the bursts of three,
``limits`` takes 104,083 cycles, 8.3 s in Verilator, three runs at a time, and 2.2 s in the
simulator. With sections of several packets, ``pmt`` took 28,047
cycles, and the sign-off bench run on the RTL of commit b82f402 took 1.3 s for it and 18.6 s for
all twelve runs. With the steps for a short video between a section's packets and for the
write-back closes on lane 1 it takes 30,538 cycles, 1.4 s in Verilator and 3.4 s in the simulator. In the simulator the same ``pmt`` run took 3.0 s, compilation from its cache
included.
With the write-back close step on every ingress lane, ``pmt`` takes 34,709 cycles at 24 channels
and 35,640 at 32, 1.5 s and 1.8 s in Verilator, one run at a time. The table keeps the figures
from before that step. The ``errors`` row is from the runs with the short packet load, on its section's terms.
The ``latency`` row is from the runs of commit 6ea0ba4 with the packets behind the aligned ones,
two runs at a time, at 24 channels beside a bench build.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
     - Core cycles at 32
     - Wall time at 32 (s)
   * - ``latency``
     - 8,134
     - 2.3
     - 8,441
     - 2.5
   * - ``workload``
     - 22,101
     - 2.5
     - 25,916
     - 1.8
   * - ``switchover``
     - 24,376
     - 2.6
     - 25,835
     - 1.4
   * - ``pmt``
     - 30,538
     - 1.4
     - 31,594
     - 2.2
   * - ``stall``
     - 16,720
     - 1.9
     - 17,805
     - 1.0
   * - ``models``
     - 32,564
     - 1.1
     - 33,941
     - 3.3
   * - ``errors``
     - 21,357
     - 5.6
     - 22,542
     - 6.5
   * - ``ring``
     - 17,939
     - 1.9
     - 20,214
     - 1.2
   * - ``reset``
     - 26,680
     - 3.0
     - 28,523
     - 2.0
   * - ``reset_sweep``
     - 28,484
     - 3.1
     - 28,931
     - 2.3
   * - ``random +seed=3``
     - 19,519
     - 2.3
     - 20,886
     - 1.7
   * - ``limits``
     - 104,083
     - 8.3
     - 98,909
     - 7.1

Readings of the specification
-----------------------------

The bench takes these readings where the specification does not fix a detail. Each is stated
so that a change to the specification can be followed.

* Cycles are counted from the cycle of a transfer, the one in which valid and ready are high. A
  word taken in cycle k and shown on an egress port from cycle k + 11 has a latency of 11, and a
  ring byte present on ``ring_in`` in cycle k must be on ``ring_out`` in cycle k + 16. A status
  shown in cycle k + 64 for a command taken in cycle k is in time.
* A flip happens no later than two cycles after the status of its command is on the port, and a
  packet is looked up within 12 cycles of its header.
* An egress lane has chosen a data packet ahead of a flip's PAT when the packet's first word shows
  at the port more than 24 cycles after the flip's status, counting off each cycle since the
  status in which the port held a word against a low ``tready``. The lane also cannot have chosen
  it before the port took word 41 of the packet ahead of it. A data packet that is surely chosen
  later than 24 cycles after the status, by either bound, fails when it goes ahead of the PAT.
* A JOIN or LEAVE is surely busy until the first word of the flip's PAT has been taken.
* A QUERY always answers OK, with the busy bit; a MAP always answers OK.
* A LEAVE of a session that is not joined may answer BUSY while channel 0 or the session's last
  channel is busy.
* The PMT-seen flag set by a PMT is seen by the next packet on its lane 47 cycles later.
* A packet within 8 words of a short packet's header may be dropped uncounted or handled, and the
  scoreboard keeps both outcomes. The distance is counted in words, and the bench sends no gaps
  there, except in the short packet load, whose short packets the scoreboard does not model. A video
  packet of that phase whose lane sent short packets in an earlier case is within 8 words of them,
  so the scoreboard allows its drop, but it comes hundreds of cycles later, and the phase's own
  check requires it.
* A ring reset ends two ``ring_clk`` edges after its pin rises. Bytes that arrive before then are
  lost, and the bench starts a frame in the first cycle after that, which must be handled.
* A read answered NAK leaves data bytes that are not checked. Bit 16 of ``COMMITTED`` may appear in
  byte 5.
* The first periodic PAT after ``PAT_INTERVAL`` changes is not timed.
* A packet looked up under the old tables has not been sent while none of its words has been
  taken at the egress port. Its channel stays busy until then, so a LEAVE taken while the packet
  waits behind a stalled ``tready`` is answered BUSY.
* An egress lane that is stalled and holds nothing keeps exactly 4 packets of one ingress lane.
  The packet in its output stage keeps its slot until its egress lane has read word 46, which
  is only its last word's departure when the lane is stalled.
* When the second byte of an ``elementary_PID`` across a boundary gives a PID whose top bits are
  not those written, the packet that holds it goes out with that byte mapped and closes the
  section. Its bytes after that byte are not given and are not checked.
* No cycle is given at the ports for the close of a section context at a buffer drop, which the
  design makes at the buffer's decision, so the bench takes it as one at the last word. Of the
  closes, only the completion and the ``elementary_PID`` close are tested.
* Whether a packet without payload that is dropped at the buffer rule closes its session's open
  section is not stated, and the scoreboard keeps both outcomes. This is not tested.
* The section context belongs to the session, so a continuation packet on a second PMT entry of
  the session would continue the section. This is not tested.
* A LEAVE frees the session's context when its mirror copy is done and the last packet of the
  session looked up before it has left the rewrite. The bench counts the context as free from the
  status of the first command or QUERY that answers the session as not busy, once 47 cycles have
  passed since the last word of every packet of the session whose header came up to 2 cycles
  after the LEAVE's status, and as maybe held from the LEAVE until then. A lane that frees it at
  the mirror copy alone therefore passes too. The second condition is not tested on its own.
* Packets of one session on several ingress lanes are looked up in some order, and each forwarded
  packet with a payload takes the next continuity counter. The counters of packets whose headers
  arrive together are therefore the next ones in any order.
* A packet that has entered a stalled lane's output stage before a flip may still go out, so the
  stale check of ``limits`` demands the drop of the second packet only.

Bench notes
-----------

* Verilator 5.046 can misjudge a condition that joins a class-handle null test with other terms by
  ``&&``, and can index a fixed array of queues wrongly (each seen in a short case of its own). The
  bench therefore tests handles on their own and keeps every per-session, per-channel and per-lane
  queue inside an object.
* Verilator 5.046 constructs a class with a zero value in place of an argument that is a function
  call, so ``new(join_command(...))`` sends a command word of 0, which is answered BAD_COMMAND. The
  bench therefore puts every such result into a variable first and passes the variable to ``new``.
* The kit's SRAM models carry timing checks that fire on zero-delay RTL; RTL runs in the simulator
  use ``+notimingchecks``.
* ``+trace`` prints every transfer at the ports, and ``+errors=N`` shows up to N errors (40 by
  default).
* In Verilator, ``+verilator+rand+reset+2`` (random) or ``+verilator+rand+reset+1`` (all ones) starts
  the RTL from a state other than zero, which shows control state that the reset does not clear.
  The simulator's four-state runs show it as unknown values.

Equivalence
-----------

The placed netlist of each build is proved equal to the RTL with ``scan_en`` held low and the
scan outputs left out. Each target passes only on the checker's own verdict, and an undecided
proof fails it.

.. list-table::
   :header-rows: 1

   * - Target
     - Proves
     - Result
   * - ``make equiv-faults`` (``-sdvmux32``)
     - the netlist against copies of the RTL with deliberate bugs (``tests/cases/equiv/NAME``):
       for ``sdvmux``, release 1.0's RTL with the ring node's pass-through bit 0 inverted and with
       the sweep writing 1 into the session state. For ``sdvmux32``, the present RTL with periodic
       PATs due on TDEST 6 and 7 without an interval, and the reference built at 24 channels.
       Every case must be decided not equivalent at a named point
     - all four decided in 155 to 178 s each, at ``ring_out_data[0]``, the state macro's
       ``A_DIN[0]``, the program list macro's ``A_ADDR[7]`` and ``egress1_tdest[1]``, within 40
       cycles of reset (``runs/equiv-faults.rst``)

Switchover from the all-ones start
----------------------------------

The sign-off's gate-level check of ``sdvmux`` (``signoff-7``) failed the switchover run from all
ones (``+verilator+rand+reset+1``, ``+verilator+seed+1``), on both netlists and on the RTL::

  ERROR at 163480 ns, core cycle 19616: egress lane 1: data packet at cycle 19570 went ahead of
  the PAT of channel 8 flip 3 (status at cycle 19212)

The trace (``+trace``) shows the cause. Egress lane 1 had been stalled since cycle 17973, in the
step where a flip comes while the lane's buffer slots are full, with its port in the last words of
a packet that started at cycle 17912. The lane had already read that packet's last word and chosen
the next one, a data packet of channel 7, before the flip of channel 8 at cycle 19212. When the
stall ended, the held packet left at cycle 19569, the chosen one at cycle 19570 and the flip's PAT
at cycle 19628, as the interface specification allows, since the lane's boundary is that of its
reads. The scoreboard took the port's first word as the time of the choice, which holds only while
the port is not stalled. It now allows one cycle for each cycle of backpressure since the status,
and also fails a packet whose choice was surely later, because the port took word 41 of the packet
ahead of it more than 24 cycles after the status (see "Rules checked in every run"). The design was
not changed.

The mended check passed the failing run and every switchover run from three seeds, from all ones
and from a random start, on the RTL at 24 channels. On a copy of the RTL whose egress lanes choose a
waiting data packet ahead of a due flip PAT (``tests/cases/bench/data_ahead_of_flip_pat.patch``), it failed 16 times in the switchover run, first with::

  ERROR at 148512 ns, core cycle 17820: egress lane 2: data packet at cycle 17774 went ahead of
  the PAT of channel 14 flip 4 (status at cycle 17256, 446 cycles of backpressure since, word 41
  of the packet before at cycle 17763)

A stalled lane and the session port
-----------------------------------

The stall run's first part is the case of a stalled modulator holding every JOIN and LEAVE of the
block, which release 2.0 had: its controller kept four change records for the whole block, and a
stalled lane could fill them with changes whose PATs could not leave. On release 2.0's RTL (commit
6f72ff9) the run fails at 24 and at 32 channels, first with::

  stall: JOIN of session 2 on channel 7 of the stalled lane 1 answered OK, expected BUSY
  stall: JOIN of session 5 on channel 12 of lane 2 answered BUSY after 66 attempts in 20131 cycles,
  while lane 1 holds a change
  stall: LEAVE on lane 0 while lane 1 holds a change: command 3060000000000000 answered BUSY, the
  test expects OK

and the scoreboard adds 66 answers of BUSY with neither the session nor its egress lane busy. At
32 channels lane 2 starts at channel 16, which the run uses in place of 12. On the RTL with one
record for each egress lane every run passes at both counts.

A reset of one clock domain during a ring access is not simulated, since a simulation without
delays clears every register of a reset at once. The own check of reset crossings
(``doc/signoff_checks.rst``) stands in for it: on release 2.0's netlist it lists 12 registers that
take data which the other domain's reset clears, and on the present one none.

Short packet load
-----------------

The last phase of ``+test=errors`` starts with a core reset and writes ``CAPACITY`` 60000 and
``PAT_INTERVAL`` 0 for every channel. Each ingress lane has two sessions, each with a PMT entry
and three video entries, on two channels of the next egress lane: a video session (1 to 4 for
lanes 0 to 3), whose PMT is sent and must go out, and a session of short packets (14, 11, 12, 13).
Each of 16 cases takes one lane as the source of whole packets and 0, 1, 2 or 3 idle cycles. From
one cycle on, that lane sends 8 video packets of its session back to back over its three entries,
and the other three lanes send PMT start packets of their session, 1 or 2 words long, with that
many idle cycles between them, until the video ends. Every ``tready`` is high. A case starts at
least 47 cycles after the last header of every lane. Besides the scoreboard, the phase checks
these rules.

* The video packets are the only packets on their egress lane, in the order sent and none missing.
  Each goes out on its channel's ``tdest`` with all 47 words as sent, except the output PID of its
  entry and a continuity counter that follows the entry's count from the JOIN.
* The first word of each video packet is on the egress port at most 16 cycles after its header was
  taken (interface specification, Latency and throughput).
* No short packet goes out.
* On each lane, ``LENGTH_ERRORS`` and ``PMT_ERRORS`` lie between the short packets that start a
  case (12 a lane, which the lookup must serve) and the short packets taken, and ``PMT_ERRORS`` is
  at most ``LENGTH_ERRORS``. The scoreboard's counter check takes the same bounds for the short
  sessions, which it leaves to the phase, because it keeps a hypothesis for each packet that may be
  lost, and hundreds of them in one session ran the simulation out of memory.

An error names the case, the packet's serial, its place in the burst, its header cycle and the
first wrong word, and says which later words of the packet as sent the words from there on equal,
if any. The phase adds 14,380 core cycles to the run at 24 channels and 15,258 at 32: about 545 a
case, with the reset, ring writes, JOINs and counter reads taking the rest.

On release 2.1's RTL (commit fac2776) the run fails at both counts. Video packets are late in 13
of the 16 cases at each count, and changed in 9 cases at 24 channels and 12 at 32, every time with
words 1 to 38 equal to words 9 to 46 as sent. 73 of the 128 video packets go out whole and within 16
cycles at 24 channels, and 54 at 32. The first errors at 24 channels are::

  errors: short packet load, whole packets on lane 0, 0 idle: serial 27 (packet 1, header at cycle
  10268) went out after 17 cycles, limit 16
  errors: short packet load, whole packets on lane 0, 0 idle: serial 28 (packet 2, header at cycle
  10315) went out at cycle 10332 with word 1 a405431a, expected c722bcac (words 1 to 38 are words 9
  to 46 as sent)

and at 32 channels::

  errors: short packet load, whole packets on lane 0, 0 idle: serial 27 (packet 1, header at cycle
  11152) went out at cycle 11169 with word 1 83265ee9, expected bb195349 (words 1 to 38 are words 9
  to 46 as sent)

On the RTL in which such headers ask the lookup with priority (commit 5125006), all twelve runs
pass at both counts. In the phase all 128 video packets go out whole, with latencies of 11 to 14
cycles, and ``PMT_ERRORS`` reads 491 to 498 on each lane, against about 1,790 short packets taken
and counted in ``LENGTH_ERRORS``. The checks of ``tdest``, of missing and extra packets, of a short
packet that goes out and of the counter bounds, which release 2.1 did not reach, were each seen to
fail on a copy of the bench with that expectation changed, on this RTL at 24 channels. The figures
are from Verilator with the C++ at ``-O0``, four runs at a time.

Not covered
-----------

* Saturation of the 16-bit counters, which needs 65,535 events.
* A ``CHANNELS`` other than that of the two builds, since the bench does not override parameters
  and each build compiles the bench for its own count.
* Scan and test mode, which the scan shift simulation covers.
