// Sizes and record types shared by the multiplexer's units.
package sdvmux_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int SESSIONS = 256;
  localparam int MAP_ENTRIES = 8;
  localparam int PACKET_WORDS = 47;
  localparam int BUFFER_SLOTS = 10;
  localparam int SLOT_CAP = 4;             // slots one egress lane may hold in one buffer
  localparam int PROGRAM_SLOTS = 16;       // sessions a channel can list in its PAT
  localparam int RELEASE_SOURCES = 8;      // four buffers, then four egress lanes

  // PID MAP ENTRY
  // Stored as the low 29 bits of a 32-bit half of a PID-map word.
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;                     // 1 is a PMT, others are elementary streams
    logic [12:0] input_pid;
    logic [12:0] output_pid;
  } map_entry_t;

  localparam logic [1:0] KIND_PMT = 2'd1;

  // SESSION STATE WORD
  typedef struct packed {
    logic [15:0] program_number;
    logic [15:0] bandwidth;                // kbit/s
    logic [3:0]  program_slot;
    logic [4:0]  output_version;
    logic [4:0]  input_version;
    logic        input_version_valid;
    logic        pmt_seen;
    logic [15:0] reserved;
  } session_state_t;

  // PMT REWRITE CONTEXT
  typedef struct packed {
    map_entry_t [MAP_ENTRIES-1:0] map;
    logic [15:0] program_number;
    logic [4:0]  output_version;           // stored output version
    logic [4:0]  input_version;            // last forwarded input version
    logic        input_version_valid;
  } pmt_context_t;

  // LOOKUP RESULT
  typedef struct packed {
    logic         forward;
    logic [12:0]  pid;                     // output PID
    logic [3:0]   continuity;              // output continuity counter
    logic [5:0]   channel;
    logic         version;
    logic         pmt;
    pmt_context_t pmt_context;
  } lookup_result_t;

  // PMT SECTION CONTEXTS
  localparam int SECTION_CONTEXTS = 4;     // sections of several packets open on one lane
  localparam int CONTINUATION_BYTES = 184; // section bytes in every packet after the start packet

  // Parse state that a packet of a section leaves for the next one, in byte positions of that packet
  typedef struct packed {
    logic [9:0]  entry;                    // next elementary stream entry, 1023 for none
    logic        entry_rewrite;            // its PID lies before the CRC
    logic [9:0]  split;                    // bits of the field that the packet boundary cut
    logic [31:0] crc;
  } section_parse_t;

  // PACKET DESCRIPTOR
  // Travels with the first word of a forwarded packet from the ingress lane to the buffer.
  typedef struct packed {
    logic [5:0] channel;
    logic       version;
    logic [7:0] session;
    logic       drop;                      // PMT that does not fit the rewrite
    logic       rewrite;                   // PMT section bytes to rewrite
    logic       resume;                    // section continued from the context
    logic       section;                   // the packet holds a section context
    logic       completes;                 // holds the last CRC byte of its section
    logic [1:0] context_index;
    logic       context_serial;
    logic [9:0] section_end;               // first CRC byte of a continued section, or in the next packet
    logic [4:0] input_version;             // PMT only
    logic [4:0] output_version;            // PMT only
  } packet_info_t;

  // EGRESS QUEUE ENTRY
  typedef struct packed {
    logic [3:0] slot;
    logic [5:0] channel;
    logic       version;
    logic [7:0] session;
  } queue_entry_t;

  // PROGRAM LIST HALF WORD
  typedef struct packed {
    logic        valid;
    logic [1:0]  reserved;
    logic [12:0] pmt_pid;
    logic [15:0] program_number;
  } program_entry_t;

  // SESSION STATUS CODES
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_BUSY = 4'd1;
  localparam logic [3:0] STATUS_BAD_COMMAND = 4'd2;
  localparam logic [3:0] STATUS_BAD_CHANNEL = 4'd3;
  localparam logic [3:0] STATUS_NOT_FREE = 4'd4;
  localparam logic [3:0] STATUS_NOT_JOINED = 4'd5;
  localparam logic [3:0] STATUS_NO_MAP = 4'd6;
  localparam logic [3:0] STATUS_OVER_CAPACITY = 4'd7;
  localparam logic [3:0] STATUS_LIST_FULL = 4'd8;

  // SESSION COMMAND OPCODES
  localparam logic [3:0] COMMAND_MAP = 4'h1;
  localparam logic [3:0] COMMAND_JOIN = 4'h2;
  localparam logic [3:0] COMMAND_LEAVE = 4'h3;
  localparam logic [3:0] COMMAND_QUERY = 4'h4;

endpackage
