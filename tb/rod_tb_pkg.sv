// ============================================================================
// rod_tb_pkg.sv : bench-side record and event formats, CRC-32
// ============================================================================
package rod_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [127:0] word_t;
  typedef logic [255:0] frame_t;
  typedef word_t        word_queue_t[$];
  typedef frame_t       frame_queue_t[$];

  // Sizes
  localparam int BUNCHES    = 3564;
  localparam int LINKS      = 32;
  localparam int PORTS      = 8;
  localparam int RING_WORDS = 2048;

  // Register addresses
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONTROL         = 12'h004;
  localparam logic [11:0] REG_LINK_LATENCY    = 12'h008;
  localparam logic [11:0] REG_SPY_ORBIT       = 12'h00C;
  localparam logic [11:0] REG_SPY_BUNCH       = 12'h010;
  localparam logic [11:0] REG_SPY_SPACING     = 12'h014;
  localparam logic [11:0] REG_SPY_COUNT       = 12'h018;
  localparam logic [11:0] REG_SPY_STATUS      = 12'h01C;
  localparam logic [11:0] REG_TTC_DROPS       = 12'h020;
  localparam logic [11:0] REG_QUEUE_DROPS     = 12'h024;
  localparam logic [11:0] REG_ADMIT_DROPS     = 12'h028;
  localparam logic [11:0] REG_EVENTS_ADMITTED = 12'h02C;
  localparam logic [11:0] REG_EVENTS_SENT     = 12'h030;
  localparam logic [11:0] REG_TOKENS_RECEIVED = 12'h034;
  localparam logic [11:0] REG_BUILDER_STATUS  = 12'h038;
  localparam logic [11:0] REG_ERRORS          = 12'h03C;
  localparam logic [11:0] REG_COUNTER_CLEAR   = 12'h040;

  // Port register offsets, at 0x800 + 0x100 x port
  localparam logic [11:0] PORT_BASE           = 12'h800;
  localparam logic [11:0] PREG_PORT_ID        = 12'h00;
  localparam logic [11:0] PREG_LINK_STATUS    = 12'h04;
  localparam logic [11:0] PREG_ALIGN_01       = 12'h08;
  localparam logic [11:0] PREG_ALIGN_23       = 12'h0C;
  localparam logic [11:0] PREG_TIMEOUT        = 12'h10;
  localparam logic [11:0] PREG_INCOMPLETE     = 12'h14;
  localparam logic [11:0] PREG_RECORDS_SENT   = 12'h18;
  localparam logic [11:0] PREG_COUNTER_CLEAR  = 12'h1C;

  localparam logic [31:0] ID_VALUE = 32'h524F_4401;

  // Record status bits
  localparam int STATUS_TIMEOUT  = 0;
  localparam int STATUS_LOCK     = 1;
  localparam int STATUS_RX_RESET = 2;

  // Data patterns of the link streams
  typedef enum int {
    DATA_SPARSE,
    DATA_FULL,
    DATA_ZERO,
    DATA_MIXED,
    DATA_VECTORS
  } data_mode_t;

  // CRC-32 of zlib, one 128-bit word taken little-endian, on the running
  // (not inverted) state
  function automatic logic [31:0] crc_word(input logic [31:0] state, input word_t word);
    logic [31:0] crc;
    logic [7:0]  data_byte;
    crc = state;
    for (int b = 0; b < 16; b++) begin
      data_byte = word[8*b +: 8];
      crc = crc ^ {24'd0, data_byte};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc_words(input word_queue_t words);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    foreach (words[i]) begin
      crc = crc_word(crc, words[i]);
    end
    return ~crc;
  endfunction

  // Integer hash for the link data
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Frame of one link at one global bunch index, for the generated patterns
  function automatic frame_t pattern_frame(input data_mode_t mode, input int link,
                                           input longint index, input int seed);
    frame_t      frame;
    logic [31:0] h;
    logic [31:0] value;
    int          count;
    int          first;
    int          second;
    data_mode_t  kind;
    frame = '0;
    h = mix(32'(seed) ^ mix(32'(link) * 32'h9E37_79B9 ^ 32'(index)));
    kind = mode;
    if (mode == DATA_MIXED) begin
      kind = (link % 4 == 1) ? DATA_FULL : DATA_SPARSE;
    end
    case (kind)
      DATA_SPARSE: begin
        count  = int'(h % 3);
        first  = int'(mix(h + 1) % 16);
        second = (first + 1 + int'(mix(h + 2) % 15)) % 16;
        if (count >= 1) begin
          value = mix(h + 3);
          frame[16*first +: 16] = (value[15:0] == 16'd0) ? 16'h0001 : value[15:0];
        end
        if (count >= 2) begin
          value = mix(h + 4);
          frame[16*second +: 16] = (value[15:0] == 16'd0) ? 16'h8000 : value[15:0];
        end
      end
      DATA_FULL: begin
        for (int c = 0; c < 16; c++) begin
          value = mix(h + 32'(c) + 5);
          frame[16*c +: 16] = (value[15:0] == 16'd0) ? 16'h0100 : value[15:0];
        end
      end
      default: begin
        frame = '0;
      end
    endcase
    return frame;
  endfunction

  // Zero suppression of the captured frames, packed eight fields a word
  function automatic word_queue_t pack_payload(input frame_queue_t frames);
    word_queue_t words;
    logic [15:0] fields[$];
    logic [15:0] mask;
    word_t       word;
    foreach (frames[f]) begin
      mask = '0;
      for (int c = 0; c < 16; c++) begin
        mask[c] = (frames[f][16*c +: 16] != 16'd0);
      end
      fields.push_back(mask);
      for (int c = 0; c < 16; c++) begin
        if (mask[c]) begin
          fields.push_back(frames[f][16*c +: 16]);
        end
      end
    end
    word = '0;
    foreach (fields[j]) begin
      word[16*(j % 8) +: 16] = fields[j];
      if ((j % 8) == 7) begin
        words.push_back(word);
        word = '0;
      end
    end
    if ((fields.size() % 8) != 0) begin
      words.push_back(word);
    end
    return words;
  endfunction

  // Payload of a record read back frame by frame, as many frames as its header
  // says: a mask, then one field per mask bit. Returns the payload length in
  // words, or -1 if the record ends first. The fields after the last frame
  // must be zero, and so must no channel behind a set mask bit.
  function automatic int decode_payload(input word_queue_t words, input int start,
                                        input int frames, output frame_queue_t decoded,
                                        output string problem);
    int          field;
    int          word_index;
    logic [15:0] mask;
    logic [15:0] value;
    frame_t      frame;
    decoded.delete();
    problem = "";
    field = 0;
    for (int f = 0; f < frames; f++) begin
      word_index = start + field / 8;
      if (word_index >= words.size()) begin
        return -1;
      end
      mask = words[word_index][16 * (field % 8) +: 16];
      field++;
      frame = '0;
      for (int c = 0; c < 16; c++) begin
        if (mask[c]) begin
          word_index = start + field / 8;
          if (word_index >= words.size()) begin
            return -1;
          end
          value = words[word_index][16 * (field % 8) +: 16];
          if ((value == 16'd0) && (problem == "")) begin
            problem = $sformatf("frame %0d: channel %0d is zero behind a set mask bit", f, c);
          end
          frame[16 * c +: 16] = value;
          field++;
        end
      end
      decoded.push_back(frame);
    end
    while ((field % 8) != 0) begin
      word_index = start + field / 8;
      if (word_index >= words.size()) begin
        return -1;
      end
      if ((words[word_index][16 * (field % 8) +: 16] != 16'd0) && (problem == "")) begin
        problem = $sformatf("field %0d after the last frame is 0x%04h", field,
                            words[word_index][16 * (field % 8) +: 16]);
      end
      field++;
    end
    return field / 8;
  endfunction

  // Record header
  function automatic word_t record_header(input int event_number, input logic [31:0] orbit,
                                         input int bunch, input int link, input int window,
                                         input int frames, input int status);
    word_t word;
    word = '0;
    word[127:112] = 16'(event_number);
    word[111:80]  = orbit;
    word[79:68]   = 12'(bunch);
    word[67:65]   = 3'(link / 4);
    word[64:63]   = 2'(link % 4);
    word[62:61]   = 2'(window - 1);
    word[60:58]   = 3'(frames);
    word[57:55]   = 3'(status);
    return word;
  endfunction

  // Whole record: header, payload, trailer with length and CRC
  function automatic word_queue_t build_record(input int event_number, input logic [31:0] orbit,
                                               input int bunch, input int link, input int window,
                                               input int status, input frame_queue_t frames);
    word_queue_t words;
    word_queue_t payload;
    word_t       trailer;
    words.push_back(record_header(event_number, orbit, bunch, link, window, frames.size(), status));
    payload = pack_payload(frames);
    foreach (payload[i]) begin
      words.push_back(payload[i]);
    end
    trailer = '0;
    trailer[35:32] = 4'(words.size() + 1);
    trailer[31:0]  = crc_words(words);
    words.push_back(trailer);
    return words;
  endfunction

  // Event header
  function automatic word_t event_header(input int event_number, input logic [31:0] orbit,
                                        input int bunch, input int window, input int length,
                                        input int incomplete);
    word_t word;
    word = '0;
    word[127:112] = 16'(event_number);
    word[111:80]  = orbit;
    word[79:68]   = 12'(bunch);
    word[67:66]   = 2'(window - 1);
    word[65:54]   = 12'(length);
    word[53:48]   = 6'(incomplete);
    return word;
  endfunction

  // Event trailer over the header, records and pad in words
  function automatic word_t event_trailer(input int event_number, input word_queue_t words);
    word_t word;
    word = '0;
    word[127:112] = 16'(event_number);
    word[43:32]   = 12'(words.size() + 1);
    word[31:0]    = crc_words(words);
    return word;
  endfunction

  // Ring region of an event
  function automatic int region_words(input int window);
    return 32 * (2 + (17 * window + 7) / 8);
  endfunction

  // Global bunch index to orbit and bunch
  function automatic longint index_of(input logic [31:0] orbit, input int bunch);
    return longint'(orbit) * BUNCHES + bunch;
  endfunction

  function automatic int bunch_of(input longint index);
    longint value;
    value = index % BUNCHES;
    if (value < 0) begin
      value += BUNCHES;
    end
    return int'(value);
  endfunction

endpackage
