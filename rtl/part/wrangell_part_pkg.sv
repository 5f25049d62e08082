// Partition parameters and types

package wrangell_part_pkg;

  // Sizing
  localparam int IN_FLIGHT          = 16;
  localparam int PENDING_CAP        = 4;
  localparam int MAX_PACKET         = 2048;
  localparam int MAX_EXPANSION      = 64;
  localparam int OUT_CREDITS        = 8;
  localparam int XOFF_EFFECT_CYCLES = 256;
  localparam int XON_IDLE_CYCLES    = 256;
  localparam int LEASE_CYCLES       = 1024;

  // Bounds on the wait for XON and the assumptions they rest on, which only the testbench checks
  /* verilator lint_off UNUSEDPARAM */
  localparam int FAR_PACKET_CYCLES = 512;
  localparam int REQUEST_CYCLES    = 1024;
  localparam int GRANT_GAP_CYCLES  = 8100;
  localparam int XON_WAIT_CYCLES   = 64 * GRANT_GAP_CYCLES;
  /* verilator lint_on UNUSEDPARAM */

  // Geometry
  localparam int CHANNELS        = 64;
  localparam int CHUNKS          = 64;
  localparam int CHUNK_BYTES     = 256;
  localparam int WORD_BYTES      = 32;
  localparam int WORDS_PER_CHUNK = CHUNK_BYTES / WORD_BYTES;
  localparam int MAX_PACKET_CHUNKS = MAX_PACKET / CHUNK_BYTES;
  localparam int MAX_RETURN_CHUNKS = (MAX_PACKET + MAX_EXPANSION + CHUNK_BYTES - 1) / CHUNK_BYTES;
  localparam int SHARED_CHUNKS     = (PENDING_CAP - 1) * MAX_RETURN_CHUNKS;
  localparam int SHARED_TAGS       = IN_FLIGHT - 4;

  // Field types
  typedef logic [255:0] word_t;
  typedef logic [5:0]   chan_t;
  typedef logic [5:0]   chunk_t;
  typedef logic [2:0]   word_index_t;
  typedef logic [4:0]   word_bytes_t;
  typedef logic [11:0]  pkt_bytes_t;
  typedef logic [7:0]   seq_t;
  typedef logic [15:0]  handle_t;
  typedef logic [5:0]   tag_t;

endpackage
