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
       lists and their snapshot at every flip, PMT fit rule and rewrite, PAT builder
   * - ``tb/sdvmux_stimulus_pkg.sv``
     - transaction items, packet builders (elementary stream and PMT sections with descriptors and
       their CRC), the upstream program of each session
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

At start-up the bench finds ``CHANNELS`` from the ports, without overriding or reading the
parameter: a ring read of ``CAPACITY[c]`` for c = 24, 28, ... is answered NAK from c = ``CHANNELS``
on. Every channel number, lane split and ``tdest`` width follows from it, so the bench runs any
legal ``CHANNELS``. Stimulus comes from the bench's own generator, seeded by ``+seed``.

Inputs are driven and outputs sampled on the falling edge, half a cycle from the edges on which
the block samples and drives, so the bench behaves the same on RTL and on netlists without
delays. The core clock takes ``+period_ns`` (8.333 ns); the ring clock is 40 ns with a 3.1 ns offset,
so the two never keep a fixed phase. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.
Every bench variable is set at time 0, and no output is judged until its domain's reset has
been low for a sampling edge, so runs from a random start state are judged the same way.

How the scoreboard decides
--------------------------

Every packet carries a serial number in bytes that the block keeps: word 46 of an elementary
stream packet, the last word of a short packet, and a private descriptor at word 5 of a PMT. The
scoreboard names each egress packet by its serial and compares it word by word with the model's
version: output PID, continuity counter, the PMT's program number, version, PCR and elementary
PIDs (mapped or 0x1FFF) and recomputed CRC, and every other byte unchanged.

Where the specification leaves an outcome to timing that the ports do not show, the scoreboard
keeps every allowed outcome as a hypothesis for the session and drops those that an egress packet
contradicts. This covers:

* the lookup of a packet whose header arrives between a JOIN or LEAVE being taken and its status
  (old or new tables);
* a buffer drop, while a test stalls a lane, which for a PMT decides whether the version record and
  PMT-seen flag were set;
* a stale drop of an old-table packet of a session that left, after the new PAT.

Orders the specification leaves free (between sessions, between ingress lanes) are not checked.
Order within a session is. Per channel, the PAT contents, version, continuity counter and CRC are
checked, and so are these timing rules: a flip's PAT goes before any data packet that starts 24
cycles after the flip's status on that lane, no packet looked up under new tables goes before their
PAT, no old-table packet of a session that left goes after the new PAT, and periodic PATs keep to
``PAT_INTERVAL`` x 256 cycles within a packet boundary's wait.

A JOIN or LEAVE must be answered BUSY while its session or channel waits for a flip PAT that has
not started, may be answered BUSY after that until the mirror copy, and must not be answered BUSY
otherwise. Drop counters are read over the ring after the traffic drains and must lie within the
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
     - 47 words a packet, ``tlast`` on word 46 only, ``tdest`` constant, a word held until taken,
       no ``tvalid`` in reset
   * - Session port
     - one status a command, in order, within 64 cycles, held until taken;
       ``session_command_ready`` low while a status is owed; status fields and reserved bits
   * - Ring
     - every byte leaves 16 ring cycles after it arrived; idle bytes leave as 0; hop count,
       response and data bytes as the specification gives them; ``ring_out_frame`` low in ring
       reset
   * - All
     - no control output unknown once its domain's reset has acted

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
       lanes; prints ``FIGURE latency_cycles``, fails above 14 and when a lone packet takes other
       than 11 cycles
     - Latency and throughput
     - 7
   * - ``+test=workload``
     - all lanes full without gaps, all 256 sessions joined (11 a channel at 24 channels), one packet
       in 16 forwarded (within the committed bandwidth), PMTs on every channel, PATs every 4 to 7 x 256
       cycles, 24 LEAVE and JOIN pairs under load; prints
       ``FIGURE ingress_cycles_per_packet`` and fails above 47 or on any buffer drop
     - Ingress, Egress, PAT
     - 1
   * - ``+test=switchover``
     - LEAVE then an immediate JOIN on another channel (first answer BUSY, then OK); PMT and
       packets at offsets -6 to +6 cycles around JOIN and LEAVE; JOIN to a new channel under
       back-to-back packets; old-tag packets held behind a stalled lane across LEAVE and JOIN; a
       flip while the lane's slots are full; JOIN on a stalled lane's channel while other lanes
       switch
     - Channel tables, After the new PAT, Where requests meet
     - 2, 3, 4, 5, 8, 9
   * - ``+test=pmt``
     - remapped PCR and ES PIDs, kinds 2 and 3, PIDs not in the row (0x1FFF), descriptors,
       a 180-byte section, ES entries whose PID bytes end just before or reach into the CRC, bytes
       after the CRC, version kept, stepped and wrapped, second PMT entry, and the PMTs that do not
       fit (section length 181 and 1000, pointer field, PUSI, table_id, syntax, adaptation field)
     - Forwarded packets
     - 6
   * - ``+test=stall``
     - egress lane 3 stalled for 4000 cycles under load and a burst for it from every ingress lane:
       the other lanes lose nothing and stay within 1000 cycles of latency, no ingress lane keeps
       more than 4 packets for the stalled lane, drops are counted in ``BUFFER_DROPS``, a JOIN on
       the stalled lane answers in time, and LEAVE and JOIN on its channels succeed after the stall
     - Egress, Ingress drop rules
     - 1, 9
   * - ``+test=errors``
     - every status code and the order of the JOIN checks, BUSY on a stalled flip, QUERY fields,
       status held back, bad sync bytes, short and long packets and the packet that follows a very
       short one, counters read over the ring
     - Session port, Ingress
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

Run lengths
-----------

Measured in Verilator 5.046 on the RTL at ``CHANNELS`` = 24, one run at a time on a loaded machine.
The runs take 173,865 core cycles and 19.4 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Wall time (s)
   * - ``latency``
     - 6,502
     - 0.7
   * - ``workload``
     - 22,101
     - 2.5
   * - ``switchover``
     - 23,929
     - 2.6
   * - ``pmt``
     - 5,105
     - 0.6
   * - ``stall``
     - 16,720
     - 1.9
   * - ``errors``
     - 6,886
     - 0.8
   * - ``ring``
     - 17,939
     - 1.9
   * - ``reset``
     - 26,680
     - 3.0
   * - ``reset_sweep``
     - 28,484
     - 3.1
   * - ``random +seed=3``
     - 19,519
     - 2.3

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
* A JOIN or LEAVE is surely busy until the first word of the flip's PAT has been taken.
* A QUERY always answers OK, with the busy bit; a MAP always answers OK.
* A LEAVE of a session that is not joined may answer BUSY while channel 0 or the session's last
  channel is busy.
* The PMT-seen flag set by a PMT is seen by the next packet on its lane 47 cycles later.
* A packet within 8 words of a short packet's header may be dropped uncounted or handled, and the
  scoreboard keeps both outcomes. The distance is counted in words, and the bench sends no gaps
  there.
* A ring reset ends two ``ring_clk`` edges after its pin rises. Bytes that arrive before then are
  lost, and the bench starts a frame in the first cycle after that, which must be handled.
* A read answered NAK leaves data bytes that are not checked. Bit 16 of ``COMMITTED`` may appear in
  byte 5.
* The first periodic PAT after ``PAT_INTERVAL`` changes is not timed.

Bench notes
-----------

* Verilator 5.046 can misjudge a condition that joins a class-handle null test with other terms by
  ``&&``, and can index a fixed array of queues wrongly (each seen in a short case of its own). The
  bench therefore tests handles on their own and keeps every per-session, per-channel and per-lane
  queue inside an object.
* The kit's SRAM models carry timing checks that fire on zero-delay RTL; RTL runs in the simulator
  use ``+notimingchecks``.
* ``+trace`` prints every transfer at the ports, and ``+errors=N`` shows up to N errors (40 by
  default).
* In Verilator, ``+verilator+rand+reset+2`` (random) or ``+verilator+rand+reset+1`` (all ones) starts
  the RTL from a state other than zero, which shows control state that the reset does not clear.
  The simulator's four-state runs show it as unknown values.

Not covered
-----------

* Saturation of the 16-bit counters, which needs 65,535 events.
* ``CHANNELS`` other than the block's own value, since the bench does not override parameters. The
  bench follows whatever value the block has.
* Scan and test mode, which the scan shift simulation covers.
