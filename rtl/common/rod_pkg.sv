// ============================================================================
// rod_pkg.sv : shared constants, record fields and CRC-32
// ============================================================================
package rod_pkg;

  // Sizes
  localparam int WORD_BITS      = 128;
  localparam int FRAME_BITS     = 256;
  localparam int LINK_BITS      = 33;
  localparam int PORTS          = 8;
  localparam int LINKS_PER_PORT = 4;
  localparam int LINKS          = PORTS * LINKS_PER_PORT;
  localparam int BUNCHES        = 3564;
  localparam int RING_WORDS     = 2048;
  localparam int EVENT_SLOTS    = 16;
  localparam int CAPTURE_SLOTS  = 4;
  localparam int MAX_RECORD     = 11;
  localparam int READY_COPIES   = 4;
  localparam int PORT_CHAINS    = 8;
  localparam int TOP_CHAINS     = 12;

  // Record header fields
  localparam int HDR_EVENT_LSB   = 112;
  localparam int HDR_ORBIT_LSB   = 80;
  localparam int HDR_BUNCH_LSB   = 68;
  localparam int HDR_PORT_LSB    = 65;
  localparam int HDR_LINK_LSB    = 63;
  localparam int HDR_WINDOW_LSB  = 61;
  localparam int HDR_FRAMES_LSB  = 58;
  localparam int HDR_STATUS_LSB  = 55;

  // Record trailer fields
  localparam int TRL_CRC_LSB     = 0;
  localparam int TRL_LENGTH_LSB  = 32;

  // Status bits
  localparam int STATUS_TIMEOUT  = 0;
  localparam int STATUS_LOCK     = 1;
  localparam int STATUS_RX_RESET = 2;

  // Event header and trailer fields
  localparam int EVH_EVENT_LSB      = 112;
  localparam int EVH_ORBIT_LSB      = 80;
  localparam int EVH_BUNCH_LSB      = 68;
  localparam int EVH_WINDOW_LSB     = 66;
  localparam int EVH_LENGTH_LSB     = 54;
  localparam int EVH_INCOMPLETE_LSB = 48;
  localparam int EVT_CRC_LSB        = 0;
  localparam int EVT_LENGTH_LSB     = 32;
  localparam int EVT_EVENT_LSB      = 112;

  // CRC-32 (reflected 0xEDB88320) over one 128-bit word, taken little-endian.
  // State is the running register, before the final inversion.
  function automatic logic [31:0] crc32_word(input logic [31:0] state,
                                             input logic [127:0] word);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 128; i++) begin
      if (crc[0] ^ word[i]) begin
        crc = (crc >> 1) ^ 32'hEDB88320;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc;
  endfunction

  // Ring region of one event: 32 records of 2 + ceil(17w/8) words
  function automatic logic [8:0] region_words(input logic [1:0] window_minus_one);
    case (window_minus_one)
      2'd0:    return 9'd160;
      2'd1:    return 9'd224;
      2'd2:    return 9'd288;
      default: return 9'd352;
    endcase
  endfunction

endpackage
