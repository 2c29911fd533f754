Pauraque-SDVMux interface specification
========================================

This document specifies everything that can be seen at the ports of ``sdvmux`` and in its
registers, fully enough to verify the block from its ports alone. Where two requests can meet on
one address or resource, the outcome is given, or the order is stated to be free.

The block has one parameter, ``CHANNELS`` (24 to 48, a multiple of 4), which each build sets
through the define ``SDVMUX_CHANNELS``. Each egress lane carries ``CHANNELS/4`` channels, so the
channel width within a lane is ``clog2(CHANNELS/4)`` bits. Two builds are released: ``sdvmux``
with ``CHANNELS = 24`` (six channels a lane, ``tdest`` 0 to 5) and ``sdvmux32`` with
``CHANNELS = 32`` (eight a lane, ``tdest`` 0 to 7), both with a 3-bit ``tdest``. The figures below
are given for 24 channels; at 32, channel c is carried on egress lane ``c / 8`` and every
per-channel register and count runs to channel 31.

Conventions
-----------

* All core-domain ports are sampled and driven on the rising edge of ``core_clk``. Cycles are
  counted from the cycle in which the named transfer or event happens, which is cycle 0, so an
  event "n cycles after" it happens in cycle n.
* A transfer on an AXI4-Stream or valid/ready port happens in a cycle in which valid and ready are
  both high.
* Multi-byte fields are big-endian. Byte 0 of a 32-bit word is ``tdata[31:24]`` and byte 3 is
  ``tdata[7:0]``. Byte k of a 188-byte transport packet is byte ``k mod 4`` of word ``k / 4``, so a
  packet is exactly 47 words.
* Reserved bits of commands are written as 0 and ignored. Reserved bits of outputs read 0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - -
     - core clock, 120 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ingressN_tdata`` (N = 0 to 3)
     - in
     - 32
     - core
     - packet word
   * - ``ingressN_tuser``
     - in
     - 8
     - core
     - session tag, read with the first word of a packet
   * - ``ingressN_tlast``
     - in
     - 1
     - core
     - last word of a packet
   * - ``ingressN_tvalid``
     - in
     - 1
     - core
     - word valid
   * - ``ingressN_tready``
     - out
     - 1
     - core
     - low only in core reset and in the table sweep after it
   * - ``egressN_tdata``
     - out
     - 32
     - core
     - packet word
   * - ``egressN_tdest``
     - out
     - 3
     - core
     - channel within the lane, constant over a packet
   * - ``egressN_tlast``
     - out
     - 1
     - core
     - word 46 of every packet
   * - ``egressN_tvalid``
     - out
     - 1
     - core
     - word valid
   * - ``egressN_tready``
     - in
     - 1
     - core
     - modulator accepts the word
   * - ``session_command``
     - in
     - 64
     - core
     - command word
   * - ``session_command_valid``
     - in
     - 1
     - core
     -
   * - ``session_command_ready``
     - out
     - 1
     - core
     -
   * - ``session_status``
     - out
     - 32
     - core
     - status word, one for every command
   * - ``session_status_valid``
     - out
     - 1
     - core
     -
   * - ``session_status_ready``
     - in
     - 1
     - core
     -
   * - ``ring_clk``
     - in
     - 1
     - -
     - register ring clock, 25 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - ring bytes from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - ring bytes to the next node
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - -
     - scan clocks of the four stagger groups
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the scan clocks and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12, 12
     - scan
     - scan chain ends

Every input is captured by a register at the block edge, and every output comes from a register,
so no path runs from a port to a port. In functional mode ``test_mode`` and ``scan_en`` must be
low. The test pins are described in the scan description (``doc/scan.rst``).

Tables and sessions
-------------------

A session is one switched program, named by its 8-bit tag (256 sessions). While joined, a session
belongs to one channel (0 to ``CHANNELS-1``), and channel c is carried on egress lane ``c / 6`` (``c / 8`` at 32 channels)
with ``tdest = c mod 6``. A session's packets must all arrive on one ingress lane. Packets of one
session on different lanes are processed, but their relative order is not kept.

Each joined session has a PID map of up to eight entries. An entry holds an input PID, an output
PID and a kind (0 elementary stream, 1 PMT, 2 and 3 treated as 0). A joined session also has an
output program number, a committed bandwidth in kbit/s, an output PMT version and one 4-bit
continuity counter for each entry. Every channel carries a PAT listing the program number and PMT
output PID of each of its joined sessions.

Channel tables exist in two versions, and each channel has a live version. A change to a channel
is written into the version that is not live and then made live in one cycle (a flip). The flip
is followed by a mirror copy into the other version. A session and a channel are busy from the
command that changes them until the mirror copy is done, which needs the channel's new PAT to have
been sent and every packet looked up under the old version to have been sent or dropped. An egress
lane is busy while one of its channels is busy, so each lane has at most one change waiting for its
mirror copy, and a change that waits on one lane never holds a command for another.

Ingress
-------

An ingress lane accepts one word every cycle while ``tready`` is high, and ``tready`` is high at
all times outside core reset and the table sweep that follows it. A packet is the run of words up
to and including the word with ``tlast``. The session tag is read from ``tuser`` of the first word.
The source may leave gaps (``tvalid`` low) anywhere.

Each packet is handled in this order. The first rule that applies decides.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counted in
   * - byte 0 is not 0x47
     - dropped
     - ``SYNC_ERRORS``
   * - the session is not joined in the live version of its channel, or no valid entry has the
       packet's PID
     - dropped
     - not counted
   * - the entry is not of kind PMT and the session's PMT-seen flag is clear
     - dropped
     - not counted
   * - the entry is of kind PMT and the packet does not fit the rewrite (below)
     - dropped
     - ``PMT_ERRORS``
   * - the egress lane already holds 4 slots of this ingress lane's buffer, or the buffer has no
       free slot of its 10
     - dropped
     - ``BUFFER_DROPS``
   * - otherwise
     - forwarded
     -

A dropped packet leaves no trace at the egress ports. The continuity counter of the entry has
already advanced for a packet dropped at the PMT or buffer rules.

A packet of other than 47 words is handled by its first 47 words and counted in
``LENGTH_ERRORS``. For a long packet, the words after the 47th are discarded up to its ``tlast``.
A short packet that is forwarded still goes out as 47 words, and the words after its last word are
unspecified.

A lane holds one header at a time while it waits for the lookup, and up to 8 words behind it. The
lookup serves a header a cycle in a burst, but each lookup writes its counter back in a cycle of
its own, so it sustains at most one header in 3 cycles, and only short packets can bring it more.

A header that arrives at least 47 cycles after the previous header of its lane, as every header
of a source of whole packets does, asks the lookup with priority, so a lane asks with priority at
most once in 47 cycles. The lookup serves such headers before the others, in rotation. Other
headers and the session controller's counter writes always leave it room for three of them, and
the hold for accepted PMTs does not stop them. A header with priority therefore waits at most 3
cycles when the four lanes bring their headers together, and at most 5 cycles under any load. A
header without priority that the lookup has not served after 5 cycles is given up: its packet is
dropped and not counted, and its entry's continuity counter does not advance. Every header so
leaves its lane within 5 cycles, with at most 7 words of its packet behind it, and every word that
a lane takes is kept.

A packet whose header arrives less than 8 cycles after the header of a short packet, or less than
10 cycles while short packets bring the lookup more than one header in 3 cycles, may be dropped. It
is then not counted, and its entry's continuity counter does not advance.

Forwarded packets
-----------------

A forwarded packet goes out on the egress lane of its session's channel with ``tdest`` set to the
channel within the lane. Its header is rewritten and every other byte is kept, except in a PMT.

* The PID is replaced by the entry's output PID.
* The continuity counter is replaced. Each entry has a counter that is cleared when the session is
  joined. For every forwarded packet, the new counter is the old one plus 1 if the packet carries
  a payload (``adaptation_field_control`` is 01 or 11), and the old one otherwise. The packet
  carries the new counter. So the first packet with payload after a join carries 1.
* All other header bits are unchanged.

**PMT sections.** A PMT section takes 3 + ``section_length`` bytes, up to 1,024 (``section_length``
up to 1,021, ISO/IEC 13818-1, section 2.4.4.8), so it may span up to six packets. The packets of a
session's PMT PID are of three sorts, and each is checked against the fit rule when it is looked
up:

* A *start packet* has ``payload_unit_start_indicator`` set. It fits when
  ``adaptation_field_control`` = 01, ``pointer_field`` = 0, ``table_id`` = 0x02,
  ``section_syntax_indicator`` = 1 and ``section_length`` is from 13 to 1,021, and, for a section
  longer than one packet (``section_length`` above 180), its lane has a free section context
  (below). Its section starts at byte 5 of the packet. A section of up to 183 bytes ends in its
  start packet and needs no context.
* A *continuation packet* has ``payload_unit_start_indicator`` clear and ``adaptation_field_control``
  other than 10. It fits when its lane holds an open section of its session, its
  ``adaptation_field_control`` is 01, and its ``continuity_counter`` at the ingress port is one
  more (modulo 16) than that of the section's packet before it. Its payload, bytes 4 to 187,
  continues the section.
* A packet with ``payload_unit_start_indicator`` clear and ``adaptation_field_control`` 10 carries
  no payload. It is forwarded unchanged apart from its header, and leaves any open section of its
  session as it is.

A section is open from its start packet until the packet that holds its last CRC byte, which
closes it. A packet of any length that does not fit is dropped and counted in ``PMT_ERRORS``, once,
except a continuation packet that finds no open section of its session, which is dropped and not
counted. A start or continuation packet of fewer than 3 words never fits. A PMT packet of other
than 47 words is judged by its first words like one of 47, is also counted in ``LENGTH_ERRORS``,
and closes any open section of its session.

**What the headend may send.** These are assumptions about the headend, and the block's behaviour
beyond each is stated.

* All packets of a section come on one ingress lane, as all packets of a session do. A continuation
  packet on another lane finds no open section there and is dropped.
* On each ingress lane, at most four sessions have a section of more than one packet open at once.
  Each lane has four section contexts (16 over the block). A start packet that fits the other rules
  on a lane whose four contexts hold sections of other sessions is dropped and counted. Its
  continuation packets then find no open section and are dropped. A context freed at its packet's
  fit decision (the packet that completes the section, a continuation that does not fit, the
  session's own start packet) is free for the lane's next packet. One freed at a packet's last word
  (the ``elementary_PID`` rule, a packet of other than 47 words) is free from the packet after
  next, since the next packet's fit is decided while that word is still in the rewrite.
* An ``elementary_PID`` field that spans a packet boundary is rewritten when the map allows it. The
  first PID byte, the last byte of its packet, leaves before the second arrives, so it is written
  from the five PID bits that it holds. When no valid entry of the session has those five bits
  as the top of its input PID, its five PID bits are written as 1s, since the PID maps to 0x1FFF
  whatever its second byte is. When every such entry has the same top five bits of its output PID, those are
  written. The second byte is then mapped in the next packet, and if the whole PID maps to an
  output PID with other top bits (no entry has it, or a different one), the section closes there
  without being completed, and that packet is forwarded with the second byte mapped. When the
  entries differ in their top output bits, the section closes at
  the packet that holds the first byte, which is forwarded with that byte unchanged. The headend
  must therefore not give two input PIDs with the same top five bits output PIDs whose top five
  bits differ, where such a PID can fall across a packet boundary.
* After a section's CRC, a packet holds only stuffing. A second section starting in the same
  packet is not supported; its bytes are kept, as every byte after the CRC is.
* The packets of a section are a burst from one ingress lane to one egress lane, and must keep to
  the burst bound under "Egress". A packet of the section lost at the buffer rule loses the
  section.

A section that closes without being completed never reaches a receiver whole: its later packets
are dropped, and the continuity counter of the entry has advanced for each of them, so a receiver
discards the section at the gap.

**Closing a section early.** A section closes without being completed when

* a start packet of its session comes on its lane, fitting or not (the new packet is then judged
  with the context free);
* a continuation packet of its session does not fit (an adaptation field with payload or a
  continuity gap), or is not 47 words long;
* its ``elementary_PID`` rule above closes it;
* one of its packets is dropped at the buffer rule;
* its session's LEAVE completes (the mirror copy is done). A packet of the session that is still
  passing through then, behind a buffer drop and a source gap, is handled as it was decided and
  leaves the freed context alone;
* the core is reset.

A packet of the session that was looked up before its LEAVE is handled under the old tables as
usual. Packets looked up after the LEAVE are dropped as for any session not joined. After a JOIN a
session has no open section, so its continuation packets are dropped until a start packet comes.
A section that is never continued holds its context until its session's next start packet, its
LEAVE or a core reset.

The rewrite changes these fields of the section.

.. list-table::
   :header-rows: 1

   * - Field
     - New value
   * - ``program_number``
     - the session's output program number
   * - ``version_number``
     - the output PMT version (below)
   * - ``PCR_PID``
     - mapped
   * - each ``elementary_PID``
     - mapped
   * - ``CRC_32``
     - recomputed over the rewritten section (MPEG-2 CRC-32, polynomial 0x04C11DB7, initial value
       0xFFFFFFFF, no reflection, no final inversion)

A PID is mapped to the output PID of the session's valid entry with that input PID, of any kind,
and to 0x1FFF (the null PID) when no entry has it. Where two valid entries have the same input PID,
the one with the lower index is used, for the lookup and for the rewrite alike. Elementary stream entries are parsed from the
end of the program descriptors, each 5 bytes plus its ``ES_info_length``. An entry whose PID bytes
would reach into the last four bytes of the section is left unchanged. Bytes after the CRC are kept.

Positions count over the whole section, across packets: the entries are parsed from the end of
the program descriptors through every packet of the section, and the CRC covers the rewritten bytes
of all its packets. An entry whose PID bytes would reach into the last four bytes of the section is
left unchanged even where its first byte ends a packet, and the section does not close for it.

The output PMT version of a session is set by its JOIN command. The session also records the
``version_number`` of the last PMT it forwarded. When a forwarded PMT carries a version other than
the recorded one, the output version is increased by 1 (modulo 32) before it is written into that
PMT. The first PMT after a join always carries the JOIN's version. ``version_number`` lies in the
start packet, so the output version is decided there. The record is made, and the session's
PMT-seen flag is set, when the packet that closes a completed section has been accepted into its
buffer. A section closed early, or a PMT packet dropped at the buffer rule, therefore changes
neither, and no video of a session is forwarded before its first completed PMT section has been
accepted. A packet of the section that is accepted and later dropped as stale at the egress lane
(under "After the new PAT") does not undo the record. This is the same for a PMT of one packet. A
completing packet of other than 47 words is found too late to hold back the record, which is
made, although the packet closes the section.

Egress
------

An egress lane sends whole packets of 47 words, never interleaved, with ``tlast`` on word 46 and
``tdest`` constant over the packet. ``tvalid`` may fall between words, also within a packet, and
each word is held until ``tready`` takes it. Up to two stalled modulators (``tready`` low) hold only
their own lanes. With three, the fourth lane's packets from a buffer that the three fill are
dropped at the buffer rule. The block never stalls ingress for a stalled lane, and packets for a
stalled lane beyond the cap are dropped at the buffer rule.

Packets of one session go out in the order in which they arrived. The order between sessions, and
between packets from different ingress lanes, is free. PATs are inserted between packets.

**PAT.** The PAT of channel c is one packet with PID 0, ``payload_unit_start_indicator`` 1,
``transport_error_indicator``, priority and scrambling 0, ``adaptation_field_control`` 01 and a
continuity counter of its own for the channel. That counter is 0 in the first PAT after a core
reset and increases by 1 with each PAT of the channel. Byte 4 is the pointer field 0 and the
section starts at byte 5.

.. list-table::
   :header-rows: 1

   * - Section field
     - Value
   * - ``table_id``
     - 0x00
   * - ``section_syntax_indicator``, '0', reserved
     - 1, 0, 11
   * - ``section_length``
     - 9 + 4 x programs
   * - ``transport_stream_id``
     - ``TSID[c]``
   * - reserved, ``version_number``, ``current_next_indicator``
     - 11, the channel's PAT version, 1
   * - ``section_number``, ``last_section_number``
     - 0, 0
   * - one entry a joined session
     - ``program_number`` (16), reserved 111, PMT output PID (13)
   * - ``CRC_32``
     - over the section, as for the PMT

The programs are listed in the order of their program-list slots (the slot a session takes at its
JOIN is the lowest free one of the channel). The bytes after the CRC are 0xFF. A channel holds at
most 16 sessions. The PAT version of every channel is 0 after a core reset and increases by 1
(modulo 32) at each flip of that channel.

**When a PAT is sent.**

* After a flip of channel c, its PAT with the new version is sent at the lane's next packet
  boundary, and before any packet of channel c looked up under the new tables. The boundary is
  that of the lane's reads, which can be up to five words ahead of its port (see the burst bound
  below). A packet that the lane chose before the flip, while its port was stalled in the last
  words of the packet ahead, therefore still goes out ahead of the PAT.
* If ``PAT_INTERVAL[c]`` is not 0, a PAT of channel c is due ``PAT_INTERVAL[c] x 256`` cycles after
  the first word of the channel's last PAT entered the lane's output stage. A channel that has sent
  no PAT since the core reset counts as if one had entered it in the second cycle after the edge
  that ends the reset. A new value of ``PAT_INTERVAL[c]`` applies at once, counted from that same
  PAT. With ``PAT_INTERVAL[c]`` = 0 only flips send PATs.
* At each packet boundary every due PAT goes before any data packet. Due PATs of one lane go out in
  channel order. The lane chooses a data packet in the cycle in which its reads have room for the
  packet's first word. A PAT that falls due later goes after it, also while that read waits for a
  shared read port.

A flip's PAT falls due in the cycle in which its command's status is first valid. On an idle lane
with ``tready`` high, the first word of a PAT is on the port 14 cycles after it falls due, so the
periodic PATs of a channel alone on its lane start ``PAT_INTERVAL[c] x 256 + 14`` cycles apart. In
those 14 cycles the lane first reads the channel's program list 8 times through a read port that the
four lanes share in turn, so each of these reads can wait up to 3 cycles for other lanes' reads,
and the first also for one table write.

With ``PAT_INTERVAL`` values of 1 and 2, which are not supported, PATs can fill a lane. A PAT of 16
programs takes 80 cycles of its lane (see "Burst bound"), so eight such channels at 2 fill it with
PATs alone. The lowest due channels then take the lane, so that its highest channel can get no
PAT, data for the lane is dropped at the buffer rule, and a channel without PATs stays busy after
a JOIN or LEAVE.

**After the new PAT.** A packet looked up under the old tables of the changed session is dropped
and counted in ``STALE_DROPS`` of its egress lane. A packet of any other session looked up under
the old tables is sent, because the other sessions' entries are the same in both versions. A
packet dropped as stale gives its slot back 2 cycles after its lane takes it at a packet boundary
of its reads, which can be before the new PAT has left the port, or once its last word has been
written into the buffer, if that is later.

**Burst bound.** The buffer rule is the only limit on bursts. Take the packets of one ingress and
egress lane pair, and let the header of packet j of the pair be taken in cycle h. The packet takes
its slot in cycle h + 7, later by any delay of its first word under "Latency and throughput", and a
slot counts against the cap until 2 cycles after the egress lane has read word 46 of its packet.
The lane reads one word a cycle at most, never ahead of the buffer's writer and at most five words
ahead of its port, so it reads word 46 two cycles after the port has taken word 41. Packet j
therefore keeps its slot when the port has taken word 41 of packet j - 4 by cycle h + 3, later by
the delay of packet j. This is exact while no other egress lane reads the same buffer. Two lanes reading one buffer share its read port cycle by cycle, which can delay the read
further. The outcome is then free unless the port has taken word 46 of packet j - 4 by cycle h + 8
(later by the same delay), which keeps the slot in every case, since a word reaches the port at
least 3 cycles after it is read. Where the other egress
lanes hold more than 6 of the buffer's 10 slots, the rule looks back as many packets as the pair
can still hold instead of 4.

At the full ingress rate the headers are 47 cycles apart (h = 47j from the first header). With
``tready`` high in every cycle the lane reads each word one cycle behind the writer, and the port
takes word 41 of packet j in cycle 47j + 52, 139 cycles before the rule needs it. A pair then holds
at most 2 slots, and a burst of any length keeps every packet as long as the lane falls no more
than those 139 cycles behind. The lane falls behind by 47 cycles for each packet of another
ingress lane that it sends in between, and by 59 cycles for each PAT and 3 more for each pair of
programs after the first two, with the program list free for it. ``tready`` low up to cycle 149
and high from then on keeps every packet of a burst, and low up to cycle 150 drops packet 4. With
``tready`` high in one cycle of every n, the port takes word 41 of packet j in cycle
t + 41n + 47nj, where t is the first cycle from 11 on with ``tready`` high. For every phase of the
pattern this gives these bursts:

.. list-table::
   :header-rows: 1

   * - ``tready`` high
     - Largest burst kept whole
   * - every cycle
     - no limit
   * - one cycle in 2
     - 7 packets
   * - one cycle in 3 or 4
     - 5 packets
   * - one cycle in 5 or more, or never
     - 4 packets

The block needs the headend and the modulators to keep to one of two rules. Either the modulator
takes a word in every cycle in which its lane offers one, within the 139 cycles above, which is the
lowest ready rate at which a burst of any length loses no packet, since one ingress lane alone
fills an egress lane at that rate. Or the headend sends at most 4 packets back to back for one lane
pair, the largest burst that no modulator can break, and each later packet of the pair only after
the port has taken word 41 of the packet four before it. A modulator paced at its channels' rate
(six channels of 38.8 Mbit/s are 0.06 words a cycle) keeps to neither without a buffer of its own that takes the lane's words
at one a cycle.

Latency and throughput
----------------------

With an idle egress lane (no packet and no due PAT waiting) and ``tready`` high, the first word of
a forwarded packet is on the egress port 11 cycles after its first word was taken at the ingress
port, or 9 cycles after word 1 was taken if that is later (word 2 for a packet of a PMT entry),
since a lane passes each word on when the next has come. When all four lanes take a header in the
same cycle, the lookup serves them one a cycle and the last of the four goes out after 14 cycles.
A header that waits for the lookup delays its packet by the wait, and each later packet of its lane
by as much until the source has left as many cycles idle, because the lane moves one word a cycle.
A later packet's own wait overlaps that delay and does not add to it. Latency never exceeds 14
cycles without contention when the source sends words 0 to 2 of each packet without a gap. Under
the load of short packets under "Ingress", a header with priority waits up to 5 cycles, so latency
for a source of whole packets never exceeds 16 cycles.

Every ingress lane takes one packet every 47 cycles, all four at once and without end.

Session port
------------

A command is taken when ``session_command_valid`` and ``session_command_ready`` are high. Each
command gives exactly one status, in command order. ``session_command_ready`` is low in core
reset, during the table sweep, while a command is being executed and while its status waits for
``session_status_ready``. A status is given within 64 cycles of its command when
``session_status_ready`` is high, whatever the egress lanes do.

**Command word.**

.. list-table::
   :header-rows: 1

   * - Bits
     - MAP (0x1)
     - JOIN (0x2)
     - LEAVE (0x3)
     - QUERY (0x4)
   * - [63:60]
     - 0x1
     - 0x2
     - 0x3
     - 0x4
   * - [59:52]
     - session
     - session
     - session
     - session
   * - [51:49]
     - entry index
     - channel [51:46]
     - reserved
     - reserved
   * - [48]
     - entry valid
     - (channel)
     -
     -
   * - [47:46]
     - kind
     - (channel)
     -
     -
   * - [45:33]
     - input PID
     - output program number [45:30]
     -
     -
   * - [32:20]
     - output PID
     - bandwidth in kbit/s [29:14]
     -
     -
   * - [13:9]
     - reserved
     - output PMT version
     -
     -

**MAP** writes one entry of the staging row. The controller holds one staging row of eight
entries and the session it belongs to. A MAP naming another session first clears every entry and
takes the new session. MAP changes no table and always answers OK.

**JOIN** joins a session to a channel with the staging row as its PID map, and clears the staging
row when it succeeds. Its checks, in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Code when it fails
   * - the session is busy, or the channel's egress lane is busy
     - BUSY
   * - the channel is ``CHANNELS`` or more
     - BAD_CHANNEL
   * - the session is joined
     - NOT_FREE
   * - the staging row is not this session's, or has no valid entry of kind PMT
     - NO_MAP
   * - the channel's committed bandwidth plus this one exceeds ``CAPACITY[c]``
     - OVER_CAPACITY
   * - the channel already has 16 sessions
     - LIST_FULL

On success the session's counters are cleared, its PMT-seen flag is cleared, the channel is
flipped, the status OK is given, and the session and channel are busy until the mirror copy. The
flip takes effect in the cycle before ``session_status_valid`` rises with the OK. The mirror copy
is made after the last word of the channel's new PAT has entered the lane's output stage and every
packet looked up under the old tables has been sent or dropped. The session and channel are
busy at least until the first word of that PAT is taken at the egress port. The
PMT output PID in the PAT is the output PID of the lowest valid PMT entry of the row.

**LEAVE** answers BUSY if the session is busy or the egress lane of its channel is busy, and
NOT_JOINED if the session is not joined. A session that is not joined has no channel, so only its
own busy flag counts for it. Otherwise the session's entries become invalid in the new version, its program leaves the
channel's PAT, its bandwidth is released, the channel is flipped and OK is given.

**QUERY** answers OK with the detail below.

An unknown opcode answers BAD_COMMAND and changes nothing. MAP, QUERY and unknown opcodes never
answer BUSY.

**Status word.**

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:28]
     - opcode of the command
   * - [27:24]
     - code: 0 OK, 1 BUSY, 2 BAD_COMMAND, 3 BAD_CHANNEL, 4 NOT_FREE, 5 NOT_JOINED, 6 NO_MAP,
       7 OVER_CAPACITY, 8 LIST_FULL
   * - [23:16]
     - session of the command
   * - [15]
     - QUERY: session joined
   * - [14]
     - QUERY: session busy
   * - [13:8]
     - QUERY: channel of the session (0 when it is not joined)
   * - [7:0]
     - reserved

Bits [15:8] are 0 for commands other than QUERY.

**Where requests meet.**

* A JOIN or LEAVE on a busy session, or on a channel of a busy egress lane, is answered BUSY at
  once, and changes nothing. Up to four channels can be busy at once, one on each egress lane.
* A JOIN or LEAVE and a packet of that session in the same cycle: a packet looked up before the
  flip uses the old tables, and one looked up in the flip cycle or after uses the new ones.
* A flip and a packet in flight: the packet keeps the version it was looked up under. The rules
  under "After the new PAT" decide its outcome.
* Two packets of one session are at least 47 cycles apart on their lane, so the version record
  and PMT-seen flag set by a PMT are always seen by the session's next packet.

Register ring
-------------

The ring is a daisy chain of nodes clocked by ``ring_clk``. The block is one node. Bytes move on
``ring_in_data`` while ``ring_in_frame`` is high, and a frame is 8 consecutive such bytes. A
frame that has ``ring_in_frame`` high for longer starts a new frame at its ninth byte. A frame cut
short is forwarded as it came, and makes no access.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count
   * - 1
     - bit 7: 1 write, 0 read; bits 1:0: response (00 none, 01 ACK, 10 NAK); other bits 0
   * - 2, 3
     - register address
   * - 4 to 7
     - data

The node forwards every byte to ``ring_out_data`` and ``ring_out_frame`` exactly 16 ``ring_clk``
cycles after it arrived. Idle bytes (frame low) go out with frame low and data 0. A frame with a
response other than 00 passes unchanged. A frame with response 00 and a hop count other than 0
passes with the hop count less 1. A frame with response 00 and hop count 0 is for this node: it
leaves with hop count 0 and response ACK or NAK, and for an ACK of a read with the register value
in bytes 4 to 7. A write, and any access answered NAK, leaves its data bytes as they came.

An access is answered NAK, and has no effect, when the address is not in the map below, when a
write names a read-only register, when the core is in reset or in its table sweep, or when the
node's previous access is still in progress. At the rated clocks an access is finished before the
next frame's begins, so frames with no gap are all served. Each access reaches the core domain
through a request and acknowledge handshake, and is judged when its request reaches the core
domain. A write whose frame spans the end of the sweep is therefore either answered NAK without
effect or done and answered ACK.

**Register map.** Registers are 16 bits wide and read back in bytes 6 and 7, with bytes 4 and 5 at
0. A write takes bytes 6 and 7 and ignores bytes 4 and 5. The registers live in the core domain and
are cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000 + c
     - ``CAPACITY[c]``
     - RW
     - channel capacity in kbit/s (38.8 Mbit/s is 38800)
   * - 0x0100 + c
     - ``TSID[c]``
     - RW
     - ``transport_stream_id`` of the channel's PAT
   * - 0x0200 + c
     - ``PAT_INTERVAL[c]``
     - RW
     - PAT period in units of 256 core cycles, 0 for PATs at flips only. The smallest other value
       supported is 3
   * - 0x0300 + c
     - ``COMMITTED[c]``
     - RO
     - bandwidth committed on the channel in kbit/s. A capacity written below it leaves it as it
       is, and every JOIN on the channel then fails the capacity check, even one of bandwidth 0
   * - 0x1000 + 4 x lane
     - ``SYNC_ERRORS[lane]``
     - RO
     - saturating 16-bit count
   * - 0x1001 + 4 x lane
     - ``LENGTH_ERRORS[lane]``
     - RO
     - saturating 16-bit count
   * - 0x1002 + 4 x lane
     - ``PMT_ERRORS[lane]``
     - RO
     - saturating 16-bit count
   * - 0x1003 + 4 x lane
     - ``BUFFER_DROPS[lane]``
     - RO
     - saturating 16-bit count, by ingress lane
   * - 0x1100 + lane
     - ``STALE_DROPS[lane]``
     - RO
     - saturating 16-bit count, by egress lane

Here c runs from 0 to ``CHANNELS-1`` and lane from 0 to 3. A
ring write and a core update of one register do not meet, because the core never writes a RW
register and the ring never writes a RO one. A ring write takes effect before its ACK leaves the
node. A capacity written while a JOIN on that channel is being checked takes effect from the next
command.

Resets
------

Each reset belongs to its own clock domain. Both assert asynchronously and are released through
two-flop synchronizers, which ``test_mode`` bypasses. A reset therefore ends inside the block two
rising edges of its clock after its pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles, and at least 5 ``ring_clk`` cycles (200 ns)
     - the datapath, every buffer and queue, session and channel state, the configuration and
       count registers; then every table is cleared in a sweep
     - the ring node
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (160 ns)
     - the ring node, its bytes in flight and its side of the handshake
     - everything in the core domain

**Core reset.** While ``core_rst_n`` is low and for the sweep after it, ``ingressN_tready`` and
``session_command_ready`` are low, ``egressN_tvalid`` and ``session_status_valid`` are low, and
every ring access is answered NAK. An access under way when the core reset asserts is answered
NAK, or ACK with its own result. A packet that was being received or sent is lost, and an egress
packet may end without its ``tlast``. After the reset ends, the sweep clears the PID maps, state,
counters and program lists in at most 600 cycles. Then ``tready`` and ``session_command_ready``
rise together, and the first word or command can be taken in that same cycle. After a core reset
no session is joined, every version and PAT counter is 0 and every register is 0, so the ring must
write the configuration again.

**Ring reset.** While ``ring_rst_n`` is low, and for the two ``ring_clk`` cycles of its
synchronizer after it rises, ``ring_out_frame`` is low. The core keeps its registers and traffic. A
frame that was passing the node is lost, and so are bytes that arrive in those two cycles. The
ring reset ends with the second rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a frame
whose first byte arrives in the cycle after that edge, or later, is handled normally. A handshake
that the ring reset cut off is finished by the core domain on its own, and the ring node starts no
new access until the core has finished it. A write cut off in this way is either done with its
value or not done, and no other register changes.
