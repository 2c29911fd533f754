Pauraque-SDVMux plan
====================

The block is the video core of an edge QAM chip. Four ingress lanes carry every switched program
of a headend multicast as 188-byte transport packets tagged with an 8-bit session. A shared lookup
keeps the packets of joined sessions, remaps their PIDs and continuity counters, and the lane
rewrites PMTs in line. Each ingress lane writes its forwarded packets into its own two-port buffer,
and a crossbar feeds four egress lanes of six QAM channels each from the four buffers. Each egress
lane inserts regenerated PATs. A session controller joins and leaves sessions and switches each
channel's tables atomically. What is seen at the ports is specified in ``doc/interface.rst``.

The design is one flat level, ``sdvmux``, in IHP SG13G2 at 120 MHz (8.333 ns), timed at the slow
corner (1.08 V, 125 C) for setup and at the fast corner for hold too.

Rates
-----

* An ingress lane moves one 32-bit word a cycle, so a 188-byte packet takes 47 cycles. That is
  3.84 Gbit/s a lane and 15.36 Gbit/s for the four.
* ``sdvmux`` is built with ``CHANNELS = 24`` and ``sdvmux32`` with 32. Each egress lane carries
  ``CHANNELS/4`` channels (6 or 8), so channel c goes out on egress lane c / (CHANNELS/4).
* 24 channels of 38.8 Mbit/s carry 931.2 Mbit/s and 32 channels 1,241.6 Mbit/s, so at full load
  about 6% or 8% of the ingress packets are forwarded.
* An egress lane carries 6 x 38.8 = 232.8 Mbit/s at 24 channels and 8 x 38.8 = 310.4 Mbit/s at
  32. A packet is 1,504 bits, so that is one packet every 775 or 581 cycles on average, against
  the one packet every 49 cycles that a lane can send, so each channel's 38.8 Mbit/s is carried
  with room at both counts.
* The lookup serves four headers in 47 cycles on average, but takes one a cycle in bursts, since
  all four lanes can present a header in the same cycle.

Pipeline
--------

The cycle numbers below count from the cycle in which the header word is taken at the ingress
port. Every unit keeps to its cycles, so that one packet alone reaches the egress port in cycle 11
and the last of four aligned headers in cycle 14.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``ingress_lane``
     - header taken into the port register
   * - 1
     - ``session_lookup``
     - arbitration between the lanes' requests, channel and live version from flops, addresses to
       the state, counter and four PID-map macros
   * - 2
     - ``session_lookup``
     - macro outputs captured in flops at the macro pins
   * - 3
     - ``session_lookup``
     - 8-entry match, output PID, counter update, result registered for the lane
   * - 4
     - ``ingress_lane``
     - header rewrite, lane output register
   * - 5
     - ``pmt_rewrite``
     - PMT field rewrite and CRC, output register (every packet passes, so order holds)
   * - 6
     - ``egress_buffer``
     - transport register after the cross-die route
   * - 7
     - ``egress_buffer``
     - write into the slot, slot queued for its egress lane
   * - 8
     - ``egress_lane``, ``crossbar``
     - queue head seen, read address to the buffer macro
   * - 9
     - ``egress_buffer``
     - read data captured in flops at the macro pins
   * - 10
     - ``crossbar``, ``egress_lane``
     - read data through the crossbar into the egress output register
   * - 11
     - ``egress_lane``
     - word on ``egressN_tdata``

A "signal in cycle n" below is the value that a register holds during cycle n.

Unit interfaces
---------------

The record types are in ``rtl/sdvmux_pkg.sv``. All units run on the core clock of their stagger
group and take the synchronized core reset ``rst_n``, except ``ring_node``.

**ingress_lane to session_lookup.** In cycle 1 the lane raises ``request_valid`` with
``request_session``, ``request_pid`` and ``request_payload`` (the packet carries a payload). The
lookup answers ``request_grant`` in the same cycle, and the lane holds the request until it is
granted. With four requests, the lookup grants one a cycle, rotating the first choice. Three
cycles after the grant (cycle 4 for a request granted in cycle 1) the lookup raises
``result_valid`` for that lane for one cycle, with a ``lookup_result_t`` that is valid only then.
A sync error is found by the lane, which then makes no request.

**session_lookup internals seen by others.** The lookup owns the four PID-map macros
(``u_pid_map_0`` to ``u_pid_map_3``, address ``{version, session}``, word ``{entry 2i+1, entry
2i}`` of 32-bit halves in macro i), the state macro (``u_state_ram``, one ``session_state_t``
a session), the counter macro (``u_counter_ram``, eight 4-bit counters a session, entry k in bits
4k+3 to 4k), the session-to-channel flops and the live version bits. ``forward`` is 1 when the
session has a valid entry for the PID in the live version of its channel and, for a non-PMT entry,
the PMT-seen flag is set. The counter write-back of a forwarded packet is made by the lookup. The
lookup keeps, for each channel and version, the count of forwarded packets not yet sent or dropped:
up when it forwards, down for each release pulse (below). The buffers' release pulses are held one
each and applied one a cycle in turn, so a count may fall a few cycles late, and the old version
reads idle only once its count and every held release for it are clear. Idle may come late, never
early, which the mirror copy allows.

**ingress_lane to pmt_rewrite to egress_buffer.** Only forwarded packets pass. The stream is
``packet_valid``, ``packet_data``, ``packet_first``, ``packet_last`` and, with the first word,
``packet_info`` (``packet_info_t``). It never stalls and has at most one word a cycle, but may have
gaps. ``packet_last`` is on word 46, or on the last word of a short packet. A PMT that does not fit
the rewrite passes with ``drop`` set, so that the buffer releases its count. The lane holds a PMT's
header until words 1 and 2 have arrived, so that ``drop`` and ``input_version`` are known with it,
and computes ``output_version`` from the lookup's context. The ``pmt_rewrite`` adds one register
stage and no other delay. The lane gives ``pmt_rewrite`` a one-word look-ahead, because a PID field
can straddle two words.

**egress_buffer.** It registers the stream (cycle 6), then in cycle 7 either takes a free slot for
the packet (10 slots of 48 words in the 512-word macro), writes the header and pushes a
``queue_entry_t`` into the queue of the packet's egress lane (``channel / (CHANNELS/4)``), or drops
the packet. A packet is dropped when ``drop`` is set, when its egress lane already holds
``SLOT_CAP`` slots of this buffer, or when no slot is free. Each drop gives one release pulse
(``release_valid``, ``release_channel``, ``release_version``) and, except for ``drop``, one
``buffer_drop`` count pulse. When a PMT's slot is taken, the buffer gives ``pmt_accept_valid`` with
the session and both versions, which the lookup merges into the state word (PMT-seen, input
version, output version). A slot is freed when its egress lane releases it and its writer has
finished. The queue heads are visible to the egress lanes from cycle 8.

**crossbar and egress_lane.** An egress lane takes a packet from one of the four buffers' queues
for it at a packet boundary, rotating between buffers, and reads its 47 words through the
crossbar. The crossbar shares each buffer's read port word by word among the egress lanes reading
it, and never lets a reader pass the writer of a slot that is still being written. The egress lane
releases the slot when its last word has been read, or at once when it drops the packet as stale.
It gives a release pulse to the lookup when it has sent or dropped a packet. PATs are generated in
the egress lane from the program list and inserted between packets. After the PAT that follows a
flip it gives ``pat_sent`` with the channel to the controller.

**session_controller.** It owns the session port, the staging row, each session's joined and busy
flags, each channel's busy flag, free program slots and committed bandwidth, one record for each
egress lane of a change that waits for its mirror copy, and the sweep after reset. A change waits
for its channel's new PAT, which a stalled modulator can hold back without end, so each lane has
a record of its own and a stalled lane holds only the changes of its own channels. It writes the tables through
the lookup's write ports (row, state and counter, each with ``valid`` and ``ready``) and the
program list's write port (half-word enables, one program a half), reads a session's state word
and a PID-map row through the lookup's read ports, reads a session's channel from the lookup's
flops, sets a session's channel, and flips a channel with ``flip_valid``, ``flip_channel``,
``flip_version`` and ``flip_session``. The lookup toggles the live bit and the egress lane of the
channel takes the notice in the same cycle. The controller mirrors a change into the other version
once ``pat_sent`` has come for the channel and the lookup's count for the old version is zero.
During the sweep ``sweep_active`` is high. The lanes then hold ``tready`` low, and
``config_registers`` answers every access with an error.

**ring_node and config_registers.** The ring node, in the ring domain, sends each access as a
four-phase request and acknowledge handshake. Address, write flag and write data are held while
the request is high, and the core side's read data and error flag are held while the acknowledge
is high. Each side synchronizes the other's handshake signal with ``sync_2ff``. The core side acts
only on a request that it has seen rise since its own reset. The ring side raises no new request
until the acknowledge of the last one is low, and answers NAK when the acknowledge has not come
by the deadline in the frame.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Count
     - Organisation
     - Read by
     - Written by
   * - PID maps
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - address ``{version, session}``, two entries a word, eight entries across the four
     - lookup, all four together
     - controller
   * - session state
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - one ``session_state_t`` a session
     - lookup, controller
     - controller, lookup (PMT fields)
   * - continuity counters
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - eight 4-bit counters a session
     - lookup
     - lookup, controller (clear)
   * - program lists
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1
     - address ``{version, channel, word}``, two ``program_entry_t`` a word, 16 a channel
     - egress lanes
     - controller
   * - egress buffers
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - one an ingress lane, 10 slots of 48 words, port A writes and port B reads
     - crossbar
     - its ingress lane

Byte masks are tied high, since every write is a whole word, except on the program list, where a
write changes one program of the two in a word, ``A_DLY`` and ``B_DLY`` are tied high
and the BIST ports low. Memory enables are held low during scan shift. The state and counter
macros are single-port, so every write to them, from the lookup or the controller, goes through
one ordered write queue a macro. The queue is drained in cycles without a lookup read and its
entries are forwarded to later reads. A write-back merges only its own field into the newest value
of the word, so no write undoes a later one.

Sizes and margins
-----------------

**Buffer slots.** Each egress buffer is one two-port 512 x 32 macro, so it holds 10 slots of 48
words (480 words, the 48th word of a slot unused so that a slot address is ``slot x 48 + word``).
A packet takes its slot in cycle 7, and the slot is free for another packet two cycles after its
egress lane has read word 46. With every modulator taking one word a cycle, a slot is held for 49
cycles (cycles 7 to 55) plus the wait behind other packets of its egress lane.

**Slot cap.** One egress lane may hold at most 4 of the 10 slots of a buffer. Two stalled egress
lanes then hold 8, and the remaining two lanes still find 2 slots, so up to two stalled modulators
never stop another lane. A third stalled lane takes those 2 slots, and the fourth lane then finds
none in that buffer. The cap is the price of that isolation, and it bounds bursts. The interface
specification gives the bound under "Burst bound" as a requirement on the headend and the
modulators. With a modulator that takes a word every cycle, a packet's slot is taken in cycle 7
and can be taken again from cycle 56, two cycles after its egress lane has read word 46 one word
behind the writer. That is 49 cycles for one packet every 47 cycles, so one lane pair needs 2
slots at the full ingress rate, and the other 2 of its 4 give 139 cycles (3 x 47 - 2) of slack
for the PATs and other packets that its egress lane sends meanwhile. A slower modulator keeps each
slot until 2 cycles after its port has taken word 41, so at r words a cycle the pair falls behind
by 47(1/r - 1) cycles a packet, and the largest burst kept whole falls from 7 packets at ``tready``
high one cycle in 2 to 4 for a stalled lane. A larger cap would not mend that. Each slot more
lengthens the burst by 1/(1 - r) packets, about one for a modulator paced at its channels' rate,
and a cap of 5 lets two stalled lanes take all 10 slots. We keep the cap at 4 and ask for the rate
on the modulator side.

**Latency.** 11 cycles for a packet alone and 14 for the last of four aligned headers (table
above). The lookup serves one header a cycle in a burst, so a header waits at most three cycles
while long packets pace the lanes. Each lookup also takes a cycle of its own for the counter
write-back, so over longer runs the lookup sustains one header in 3 cycles. Only short packets can
bring it more. A lane's word store holds 8 words, which covers a header that waits up to 5 cycles,
so no header waits longer. A header that comes at least 47 cycles after its lane's previous one,
as every header of a source of whole packets does, asks with priority. Priority requests are
granted first, other requests and controller counter writes leave three counter-queue entries for
them, and the PMT hold does not stop them, so they are granted within 5 cycles under any load (at
most one a lane in 47 cycles: three at once, the fourth after a drain). Any other request that is
not granted within 5 cycles is withdrawn and its packet dropped before its lookup. A source gap in
the first three words of a packet delays it too, since a lane passes each word on when the next
has come. The interface specification gives the outcome of both.

**SRAM read paths.** The kit gives clock-to-data at the slow corner of 6.4 ns (512 x 64), 6.6 ns
(two-port 512 x 32) and 5.2 ns (256 x 64). Against 8.333 ns less 0.25 ns of uncertainty and 5% of
derate on the macro, a read has about 1.0 ns (512 x 64) and 0.8 ns (two-port) left for the wire and
the capture flop's setup. Every macro output therefore goes straight into a flop placed at the
macro's pins, and the macros' clock pins are taken earlier in the tree than those flops. The
kit's tables give the address and data inputs setup times of at most 0.97 ns and hold times of up
to 1.38 ns at the slow corner and 0.64 ns at the fast corner, so the early macro clock helps on
the hold side too.

**Egress ports.** The modulators sit across the die behind an unregistered repeater channel, so
the egress outputs and ``tready`` have 5.4 ns outside the block each way. Inside the block there
remain 8.333 - 0.25 - 5.4 = 2.68 ns, less the clock insertion delay. Every egress output comes
straight from a flop, and ``tready`` feeds only the control of a two-entry skid register at the
east edge.

Cell count
~~~~~~~~~~

The requirements estimate about 30,000 cells and 11 SRAMs. The block is built at two channel
counts from the same RTL. ``sdvmux`` has ``CHANNELS = 24``, six channels on each egress lane. The
derivative ``sdvmux32`` has ``CHANNELS = 32``, the eight channels a lane of the requirements, and
fills the program-list macro exactly (32 channels in two versions of 8 words). Cells are counted as
the sign-off's size check counts them, with registers and clock gates and without buffers, ties
and macros.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Registers
     - Buffers
     - Synthesis area (um2)
   * - ``sdvmux``, 24 channels
     - 65,572
     - 18,234
     - 2,579
     - 2,886,666
   * - ``sdvmux32``, 32 channels
     - 69,084
     - 19,354
     - 2,860
     - 2,969,459

Both stay under the sign-off's ceiling of 90,000 cells (1.5 times 60,000). The first synthesis of
the frozen RTL gave 68,022 cells at 24 channels, and we planned the block at 68,000 cells and
18,500 registers. Since then one channel select in the lookup took 2,450 cells out (section
"Lookup channel select" below). Since the table of commit 9bb8443, ``late_change`` in the PMT
rewrite was narrowed (614 cells fewer), three duplicate registers of the egress lane were removed
(130 fewer), and the lookup's session channel array holds ``clog2(CHANNELS)`` bits (1,636 cells
and 256 registers fewer in the flat count of aceed89).

The table by unit comes from ``make size-table``, which synthesizes both builds with the module
hierarchy kept, so that the cells of the flat optimization are grouped back into their modules and
cells shared across a border stay at the top ("Between units"). It ran on commit 10860d0, with two
threads, into ``build/sizes/sdvmux`` and ``build/sizes/sdvmux32``. The grouped counts differ from
the flat ones by about 40 inverters.

Generated by scripts/size_by_unit.py.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells each, sdvmux
     - Registers each, sdvmux
     - Cells, sdvmux
     - Registers, sdvmux
     - Cells each, sdvmux32
     - Registers each, sdvmux32
     - Cells, sdvmux32
     - Registers, sdvmux32
   * - PMT rewrite
     - 4
     - 3,367
     - 447
     - 13,467
     - 1,788
     - 3,362
     - 447
     - 13,447
     - 1,788
   * - Egress lane
     - 4
     - 3,327
     - 747
     - 13,309
     - 2,988
     - 3,712
     - 837
     - 14,848
     - 3,348
   * - Session lookup
     - 1
     - 
     - 
     - 9,667
     - 3,167
     - 
     - 
     - 10,188
     - 3,279
   * - Session controller
     - 1
     - 
     - 
     - 7,130
     - 2,062
     - 
     - 
     - 7,765
     - 2,326
   * - Ingress lane
     - 4
     - 1,648
     - 760
     - 6,591
     - 3,040
     - 1,616
     - 760
     - 6,463
     - 3,040
   * - Egress buffer
     - 4
     - 1,536
     - 498
     - 6,143
     - 1,992
     - 1,549
     - 498
     - 6,196
     - 1,992
   * - Configuration registers
     - 1
     - 
     - 
     - 4,000
     - 1,494
     - 
     - 
     - 4,897
     - 1,878
   * - Section table
     - 4
     - 473
     - 348
     - 1,892
     - 1,392
     - 471
     - 348
     - 1,884
     - 1,392
   * - Ring node
     - 1
     - 
     - 
     - 474
     - 212
     - 
     - 
     - 474
     - 212
   * - Program list
     - 1
     - 
     - 
     - 179
     - 71
     - 
     - 
     - 157
     - 71
   * - Crossbar
     - 1
     - 
     - 
     - 40
     - 24
     - 
     - 
     - 41
     - 24
   * - Between units
     - 
     - 
     - 
     - 2,750
     - 0
     - 
     - 
     - 2,754
     - 0
   * - Clock muxes, reset synchronizers
     - 7
     - 2
     - 1
     - 11
     - 4
     - 2
     - 1
     - 11
     - 4
   * - Total
     - 
     - 
     - 
     - 65,653
     - 18,234
     - 
     - 
     - 69,125
     - 19,354

Four kinds of units grow with the channel count, and nothing else moves by more than 130 cells:

* Each egress lane keeps PAT and version state for each of its channels, 45 flops a channel, so
  two more channels add 90 registers and 385 cells a lane (1,539 cells and 360 registers in all).
* The configuration registers hold capacity, stream ID and PAT interval for each channel (48 flops
  a channel), 384 registers and 897 cells more.
* The controller keeps committed bandwidth and used program slots for each channel (33 flops a
  channel), 264 registers and 635 cells more.
* The lookup's in-flight counts and channel-indexed state add 112 registers and 521 cells. The
  session channel array keeps 5 bits at both counts, since ``clog2(24)`` and ``clog2(32)`` are both 5.

The flat count grows by 3,512 cells (5.4%) and 1,120 registers, and the area by 82,793 um2.

The four instances of a lane unit differ by under 2%, and the table gives their mean. The large
units are set by the following:

* Over half of the lookup is its session channel array: 256 entries of 5 bits in flops, each
  behind its own clock gate, and five 256-way selects of it. Each ingress lane has a select of its
  own, so that the channel is found in parallel with the arbitration, and the fifth answers the
  controller's channel query. One select takes about 1,020 cells (the flat count falls by 1,017
  without the query select), so the array and its selects come to about 6,600 cells. The 48
  in-flight counts, the row capture, the result register and the two write queues make up most
  of the rest. Since release 1.2 one select serves all four lanes (section "Lookup channel select"
  below), which takes 2,450 cells out of the count and 970 buffers out of synthesis (65,572
  cells and 2,579 buffers at fbe8611).
* An egress lane holds the PAT builder with its CRC-32 and the program-list reads, 45 flops of
  PAT and version state for each of its six channels (among them a 16-bit period count with its
  compare against ``PAT_INTERVAL``), and the three-word output FIFO with the skid and output
  registers.
* A PMT rewrite has three CRC-32 networks (the word update, the late PID change and the tail
  change), two matches against the 8 map entries (the PID in the current word, and the PID cut by
  the packet boundary against the lane's row), the resume of a section's parse state with the
  bypass of its own write-back, and 232 flops of map context among its 447.
* A section table holds four contexts of 87 flops (session, input continuity counter, section
  end, both versions, the 53-bit parse state with the running CRC, valid and serial). Its session
  match and parse state select are shared across the borders with the ingress lane and the
  rewrite, so its own row is little more than the 348 flops and 8 clock gates.
* The controller keeps 33 flops of committed bandwidth and used program slots for each channel
  (792 in all), the 256 joined flags with their select and write decode, the staging row and the
  mirror row hold (232 flops each) and four change records, one for each egress lane.
* An egress buffer is mostly its four egress queues of four 19-bit entries (304 flops). An
  ingress lane is mostly its held lookup result (269 flops, with the PMT context), its 8-word
  FIFO (280 flops) and the fit decision for sections over several packets.
* The configuration registers hold 1,152 flops of capacity, stream ID and PAT interval, twenty
  16-bit saturating counters and the 116-way read select over them.

The first table of this section (commit aceed89, with the PMT sections over several packets not
yet in) was made the same way. Its grouped run had 66 cells more than the flat count, all of them
inverters, and with closed borders, where each module is built where it stands, the units added up
to 7.2% more, because no constant or shared term crosses a border.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Setup uncertainty
     - Modes
   * - ``core_clk``
     - port
     - 8.333 ns
     - 0.25 ns
     - func
   * - ``ring_clk``
     - port, asynchronous to core
     - 40 ns
     - 1.2 ns
     - func
   * - ``scan_clk0`` to ``scan_clk3``
     - ports
     - 50 ns
     - 1.5 ns
     - shift, capture

Hold uncertainty is 50 ps for every clock. Five clock muxes sit at the die centre. Group g of the
core logic (``u_core_clock_mux_g``) takes ``core_clk`` in functional mode and ``scan_clkg`` when
``test_mode`` is high, and the ring domain (``u_ring_clock_mux``) takes ``ring_clk`` or
``scan_clk3``. Group g holds ingress lane g with its PMT rewrite and buffer, and egress lane g.
The shared units are spread over the groups so that the four groups stay within 5% of each other
in flop count.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - func (main)
     - 0
     - 0
     - ``core_clk``, ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clkg`` rising at 6g ns in 50 ns
   * - capture
     - 1
     - 0
     - the four scan clocks in phase at 20 MHz

Both resets assert asynchronously and release through a two-flop synchronizer of their own
domain, which ``test_mode`` bypasses so that the tester controls reset. The minimum low times are
set by what each reset must clear.

* ``core_rst_n``: 24 core cycles (200 ns). The synchronizer needs 2 cycles of a running clock, and
  a ring access that is in its handshake when the core reset comes must find the core side in
  reset for longer than the ring node's deadline allows an acknowledge to come, so that it is
  answered NAK and not half done. The ring synchronizes the acknowledge in 2 of its 40 ns cycles,
  and 5 ring cycles cover that with margin.
* ``ring_rst_n``: 4 ring cycles (160 ns), two for the synchronizer and two for the ring node's
  frame pipeline to empty.

After the core reset the controller sweeps every table, one address a cycle, for 512 cycles. The
lanes hold ``tready`` low and the session port holds ``session_command_ready`` low until the sweep
ends.

PMT sections over several packets
---------------------------------

This is a change after the RTL freeze, for review case S2 (``doc/design_review.rst``): a PMT
section may span up to six packets, and the requirements ask for every PMT to be rewritten in line.
What the ports see, and what the headend may send, is in ``doc/interface.rst`` under "PMT
sections". The change was reviewed before its RTL (rows S7 to S19 of the review table).

**Section contexts.** Each ingress lane gets a table of four section contexts in flops
(``section_table``). A section that ends in its start packet takes none. A context holds what the
rewrite needs to take up a section where the last packet left it. Positions count from the next
packet's first payload byte, so no count of the bytes done is kept.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - valid, serial, session
     - 1 + 1 + 8
     - which session's section is open; the serial changes at every allocation
   * - input continuity counter
     - 4
     - the continuation check
   * - CRC position
     - 10
     - first CRC byte, counted from the next packet
   * - input and output version
     - 10
     - for the version record when the section is completed
   * - next entry, and whether its PID lies before the CRC
     - 10 + 1
     - the parse of the elementary stream loop
   * - split field
     - 10
     - the top four bits of a cut ``ES_info_length``, or the five input and five written bits of a
       cut ``elementary_PID``
   * - running CRC
     - 32
     - CRC register after the last byte of the last packet, the late PID change included

That is 87 bits a context, 348 flops a lane and 1,392 for the block. Lane 2's parse fields run on
group 0's clock, which keeps the stagger groups within 5%. The change measured 7,108 synthesized
cells and 1,609 registers (flat synthesis, ``runs/closure-1.rst``), over the estimate of 4,000 to
5,000 of the review: the second matcher and the prediction for a cut ``elementary_PID`` take
about 500 cells a lane.

**Allocation and release.** The lane matches the session tag against its four contexts when it
takes a header, in the cycles in which the lookup answers, and decides the fit in the same cycle as
before, so the latency of 11 and 14 cycles is unchanged. A start packet closes its own session's
context and counts it free. For a start packet that needs one, the decision allocates a free
context, and its writes reach the table one cycle later, at least three cycles before the next
decision. A packet known at its fit decision to complete its section frees its context there, and
the next decision may take it for another session.

**Parse state.** ``pmt_rewrite`` reads the parse fields from the table by the context index that
comes with the first word. It takes up the parse and the CRC from them instead of from the start
of a section, and in the cycle after the packet's last word writes the updated fields back, or a
close, by index and serial. A completing packet writes nothing back. Section byte s is in byte
lane (s + 1) mod 4 in start and continuation packets alike, so the word CRC continues without
realignment, and the late PID change of the last word folds into the CRC before the write-back.
A continuation whose first word arrives in the write-back cycle takes its state from the
rewrite's own registers. A write-back carries the serial of its decision and never sets valid, so
one that comes after its section was closed and the context given to another session leaves the
new owner alone.

A close found only at the end of a packet (a cut ``elementary_PID`` whose candidates disagree)
turns a following continuation packet of that section, judged fitting, into a drop in
``pmt_rewrite``'s output register, which is not counted. The second byte of a cut PID is mapped
with the continuation's own row at word 0 and checked at word 1. When it contradicts the written
bits, the rewrite raises ``rewritten_cancel`` with word 1, the section is closed, and the buffer
gives ``pmt_accept_valid`` one cycle later than before, so that a completion can be withdrawn.
The lane marks a packet of other than 47 words with ``packet_length_error``, which closes its
section.

**Buffer drop.** The buffer decides in cycle 7 of a packet, long before that packet's last word
leaves ``pmt_rewrite``. When it drops a packet of an open section, it closes that context at once
by index and serial. The version record is made when the packet that completes a section is
accepted (``pmt_accept_valid``, with the versions that the start packet carried), and the lookup
merges them into the state word as before. The session's next packet is looked up at least 47
cycles later, so it sees the record.

**LEAVE and reset.** When the mirror copy of a LEAVE is done, the controller gives the session tag
to every lane, and a lane frees a context of that session at once. A packet of the session may
still be passing through, behind a source gap after a buffer drop, but its write-back finds the
context closed or with another serial and changes nothing. The core reset clears every context.

**Throughput.** A lane still takes one packet every 47 cycles, since the context is read while the
header waits for the lookup and is written back with the last word.

Lookup channel select
---------------------

This is a change after the RTL freeze and after release 1.1, with two reasons from the record: the
``u_lookup`` logic row of the area table (85,377 um2 at placement of ``closure-4``,
``runs/area.rst``) and the worst path of release 1.0, the channel select into the PID maps'
``A_ADDR`` (``runs/closure-4.rst``, "The channel array").

Release 1.0 gave each ingress lane a 256-way select of the session channel array of its own, so
that the channel was found in parallel with the arbitration (section "Cell count" above counts five
selects, four for the lanes and one for the controller's channel query). Only one lookup is
granted a cycle, and the grant always goes to the lane that the rotation picks among the requests;
the queue room and the PMT hold only decide whether that lane is granted. The lookup now picks the
lane from ``request_valid``, ``request_prior`` (priority requests alone while any
waits) and ``first_lane``, selects that lane's session and reads the
array once, and the channel and version of a lookup are gated by ``grant_any`` as before. The
query select stays, so the array has two read ports instead of five. Registers, latency (11 and
14 cycles) and every port's behaviour are unchanged: the placed netlist is proved equal to release
1.0's RTL (``make equiv-release``), and the assertion ``grant_is_pick`` checks that a grant is the
picked lane.

Gain, measured on ``closure-5`` (``runs/closure-5.rst``): synthesis 65,572 cells without buffers,
ties and macros (68,022 before), 2,579 buffers (3,549) and 35,684 um2 less area; the ``u_lookup`` logic row at placement 56,749 um2; the
routed layout 31,939 um2 smaller, utilization 52.86% against 53.37%. The collecting gate of the
select that drove a wire across the array (98 to 114 fF) drives 4 fF, and the address path is set
by its logic depth instead of a slew.

Floorplan
---------

Data flows from west to east. The outline is a 3:2 rectangle at 52% utilization, fixed at RTL
freeze from (macro area + standard-cell area) / 0.52. The macros take 1.50 mm2. Every pin of every
kit SRAM is on its bottom edge, and only Metal5 (horizontal) crosses a macro, so vertical signal
traffic needs channels between the macros.

The outline was frozen with the RTL from the first routed layout (commit ab829ed). That layout
holds 1,495,782 um2 of macros and 90,365 cells of 1,776,085 um2, with fill left out and no decap.
Their sum over 0.52 is a core of 3160.80 x 1992.06 um (6585 sites by 527 rows, 51.96%), and the
margins of 20.16 um east and west (pins) and 71.82 um north and south (the supply buses) give a
die of 3201.12 x 2135.70 um, 6.837 mm2, with an aspect ratio of 1.4989. ``flow/outline_sdvmux.tcl``
holds the frozen core size, written by ``scripts/freeze_outline.py``. Before the freeze the core
was sized from the synthesized cells with a fifth added for repair and the clock tree, which came
out 2.9% too small in each direction (die 3109.92 x 2071.44 um), because the routed cells were
35% larger than the synthesized ones.

Outline of sdvmux32
~~~~~~~~~~~~~~~~~~~

The derivative has an outline of its own, sized from a routed layout of its own made with the
whole flow (``runs/sizing-32.rst``). Before the freeze the floorplan stage takes the synthesized
cells with the growth that ``sdvmux`` showed from synthesis to its routed ``closure-5`` (1,390,884
to 1,832,698 um2, 1.32 times) and sizes the core for 51.75%, the middle of the band of 51.5% to
52.0%, rounding rows and sites up. For 1,474,537 um2 of synthesized cells that gave a die of
3288.00 x 2192.40 um. The routed layout ``sizing-32`` of commit 312443f held 91,389 cells of
1,936,471 um2 and read 51.58%.

``make freeze-outline-sdvmux32`` then sized the core from that layout for 51.75% and rounded it up,
to 6757 sites by 542 rows (3243.36 x 2048.76 um, 51.65%) in a die of 3283.68 x 2192.40 um, 7.199
mm2, with an aspect ratio of 1.4978. ``flow/outline_sdvmux32.tcl`` holds it. From then on the
frozen floorplan check holds the derivative's routed layout to the band, and ``sdvmux``'s outline
is untouched, since each build reads only its own file (``sdvmux``'s floorplan DEF is byte for
byte that of ``closure-5``).

Edges, layers, margins, orientation and the supply-tap rule are those of ``sdvmux``. The macro
placement is the same rule on the larger core: the lookup's macros stay at a tenth of the core
width from the west, the egress buffers and the program list at 9% of it from the east, and the
northern macros keep their distance from the top edge. So against ``closure-5`` the lookup's
macros move 8.16 um east, the egress buffers and the program list 75.36 um east, and the macros of
the northern half 52.92 um north (the southern half 3.78 um, one row). The pins follow their edges
by the same rule, and the six taps a rail stand at a sixth, a half and five sixths of the new die
width.

Stagger groups at 32 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 24 channels the groups count 4,512 / 4,687 / 4,529 / 4,506 flops (4.02% apart). The registers
that 32 channels add fall unevenly: 384 configuration registers in group 2, 264 controller
registers in group 0, 112 lookup registers in group 1 and 90 in each egress lane, which would leave
the groups 8.9% apart. From 32 channels the top therefore moves lane 0's PMT rewrite (447 flops)
from group 2 to group 3, and lane 2's section parse state (212 flops) from group 3 back to its own
lane's group 2. The stitched chains of ``sizing-32`` count 4,866 / 4,889 / 4,768 / 4,831 (2.54%),
and ``sdvmux`` keeps its assignment and its counts.

Widths that follow the channel count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 24 channels
     - 32 channels
     - Shown by
   * - Channel field of a session (``clog2(CHANNELS)``)
     - 5 bits, channels 0 to 23
     - 5 bits, channels 0 to 31
     - bench, channels 24 to 31 joined; equivalence
   * - Program-list address (channel, version, word)
     - 384 of 512 words used
     - all 512 words used
     - bench, programs of channels 24 to 31; equivalence
   * - Channel count of the register ring (``CAPACITY[c]`` answered NAK from c = CHANNELS)
     - 24
     - 32
     - bench (the count found from the ports, which must equal the build's)
   * - TDEST on each egress lane
     - 3 bits, values 0 to 5
     - 3 bits, values 0 to 7
     - bench (TDEST 6 and 7 carried on every lane); ``make equiv-faults-sdvmux32``
   * - Registers of channel state
     - 18,234 in all
     - 19,354 in all
     - ``scripts/check_channels.py`` on synthesis's register record

RTL freeze
----------

The RTL was frozen at commit ab829ed, with ``CHANNELS = 24``. From then on an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit message.

* The four PID-map macros stack in two facing pairs west of centre. Each row channel between a
  pair holds the read capture flops of its two macros and their four-entry matches, so only a few
  bits a pair go round the macros to the lookup control. The lookup control sits between the pairs
  with the state and counter macros.
* The four egress buffers stack in two facing pairs on the east side, set back from the east edge
  by a vertical channel. Each row channel holds its two buffers' read capture flops and write
  stages. The crossbar, the egress output registers and the egress pins are in the vertical
  channel at the east edge.
* The ingress lanes and PMT rewrites lie along the west edge, and each lane's stream crosses the
  die to its buffer through one register stage. The session controller and ring node sit by their
  pins on the south edge, and the program list between the controller and the egress lanes.

Power grid
----------

Metal1 followpins, Metal5 horizontal stripes (also across the macros' Metal4 supply pins),
TopMetal1 vertical stripes, and a TopMetal1 bus for each rail along the north and south edges. The
outer rail's stripes cross the inner rail's bus on Metal5 bridges. Supply enters only at six taps
a rail, three on each edge bus at x = W/6, W/2 and 5W/6, offset by one strap pitch between VDD and
VSS. These taps are the sign-off's power sources. Static drop is linear in current, so the
specification's 2% at 1.25 times the peak power is 1.6% at the peak, which the sign-off checks for
the functional mode. Our own map holds both modes at 1.25 times their peak to 2%.
