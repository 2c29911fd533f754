First synthesis and the channel count
=====================================

The first synthesis of the complete RTL counted the cells at two channel counts, with the team's
synthesis script and the slow-corner libraries (``make synth`` with the default of ``CHANNELS``
changed in a copy of the RTL).

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated slack at 8.333 ns
   * - 32
     - 76,086
     - 17,955
     - 2,949,884
     - +0.02 ns
   * - 24
     - 71,491
     - 16,835
     - 2,860,763
     - +0.005 ns

Both counts are far above the planned 30,000 cells. The channel count moves only the per-channel
state (configuration registers, in-flight counts, egress channel state, controller), about 570
cells a channel. The bulk is in the lanes, the lookup's five 256-way channel selects and in-flight
counts, and the egress lanes' PAT builders. We chose ``CHANNELS = 24``, the value in the accepted
range that comes nearest to 30,000 cells. The synthesized count stays inside the limit of 1.5
times the configured cell count of the sign-off. Cutting the lanes' area is listed as open work.

Registers by unit at 24 channels:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
   * - ``egress_lane`` (each of 4)
     - 755
   * - ``ingress_lane`` (each of 4)
     - 733
   * - ``egress_buffer`` (each of 4)
     - 487
   * - ``pmt_rewrite`` (each of 4)
     - 422
   * - ``session_lookup``
     - 3,389, of which 1,536 in the channel array
   * - ``session_controller``
     - 2,053
   * - ``config_registers``
     - 1,494
   * - ``ring_node``
     - 212
   * - ``program_list``
     - 71
   * - ``crossbar``
     - 24

With lane g's units in group g and the shared units whole, no assignment came within 9% between
the groups. Giving the lookup's channel array a clock of its own and moving lane 0's PMT rewrite
to group 2 gives 4,125, 4,250, 4,313 and 4,147 registers (before scan lockups), within 4.4% of
each other. The assignment stands in the top as localparams.
