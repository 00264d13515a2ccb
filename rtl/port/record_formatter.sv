// ============================================================================
// record_formatter.sv : record header, payload packing, CRC-32 and trailer
// ============================================================================
module record_formatter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [2:0]   port_index,

  input  logic         item_valid,
  output logic         item_ready,
  input  logic         item_last,
  input  logic         item_has_frame,
  input  logic [15:0]  item_event,
  input  logic [31:0]  item_orbit,
  input  logic [11:0]  item_bunch,
  input  logic [1:0]   item_link,
  input  logic [1:0]   item_window,
  input  logic [2:0]   item_frames,
  input  logic [2:0]   item_status,
  input  logic [15:0]  item_mask,
  input  logic [4:0]   item_count,
  input  logic [255:0] item_channels,

  input  logic         queue_start_ready,
  output logic         queue_start,
  output logic         write_valid,
  output logic [127:0] write_data,
  output logic         write_last
);

  import rod_pkg::*;

  localparam int FIELDS = 24;

  typedef enum logic {
    IDLE,
    BODY
  } state_t;

  state_t state;

  // ==========================================================================
  // Field buffer
  // ==========================================================================
  // Holds the fields not yet sent, field 0 first. Fields above the fill
  // level are always zero, so the last word of a record is zero-filled.
  logic [16*FIELDS-1:0] buffer;
  logic [4:0]           fill;
  logic                 items_done;
  logic [3:0]           word_count;

  logic buffer_full;
  logic accept;
  logic emit_buffer;
  logic emit_trailer;

  assign buffer_full = fill >= 5'd8;

  always_comb begin
    item_ready   = 1'b0;
    emit_buffer  = 1'b0;
    emit_trailer = 1'b0;
    case (state)
      IDLE: begin
        item_ready = queue_start_ready;
      end
      default: begin
        if (buffer_full) begin
          emit_buffer = 1'b1;
        end else if (!items_done) begin
          item_ready = 1'b1;
        end else if (fill != 5'd0) begin
          emit_buffer = 1'b1;
        end else if (!write_valid) begin
          // Waits one cycle after the last payload word so that the CRC
          // pipeline holds every word
          emit_trailer = 1'b1;
        end
      end
    endcase
  end

  assign accept      = item_valid & item_ready;
  assign queue_start = accept & (state == IDLE);

  // Fields of one item: mask, then the non-zero channels
  logic [16*FIELDS-1:0] item_fields;
  logic [4:0]           item_field_count;

  always_comb begin
    item_fields = '0;
    if (item_has_frame) begin
      item_fields[271:0] = {item_channels, item_mask};
    end
  end

  assign item_field_count = item_has_frame ? item_count + 5'd1 : 5'd0;

  // Placed at the fill level, in three shift steps of 1, 2 and 4 fields
  logic [16*FIELDS-1:0] item_shifted [0:3];

  always_comb begin
    item_shifted[0] = item_fields;
    for (int step = 0; step < 3; step++) begin
      if (fill[step]) begin
        item_shifted[step+1] = item_shifted[step] << (16 * (1 << step));
      end else begin
        item_shifted[step+1] = item_shifted[step];
      end
    end
  end

  // The buffer is clocked only when it takes an item or sends a word
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (accept | emit_buffer),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (reset) begin
      buffer <= '0;
    end else if (accept) begin
      buffer <= buffer | item_shifted[3];
    end else begin
      buffer <= {128'd0, buffer[16*FIELDS-1:128]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      fill       <= 5'd0;
      items_done <= 1'b0;
      word_count <= 4'd0;
    end else begin
      if (accept) begin
        fill       <= fill + item_field_count;
        items_done <= item_last;
      end else if (emit_buffer) begin
        if (buffer_full) begin
          fill <= fill - 5'd8;
        end else begin
          fill <= 5'd0;
        end
      end

      if (queue_start) begin
        state      <= BODY;
        word_count <= 4'd1;
      end else if (emit_buffer) begin
        word_count <= word_count + 4'd1;
      end else if (emit_trailer) begin
        state <= IDLE;
      end
    end
  end

  // ==========================================================================
  // CRC-32
  // ==========================================================================
  // The update is linear, so the part from the word is taken one cycle
  // ahead and only the 32-bit state part is left in the loop. Each bit is
  // written as the XOR of a constant selection of inputs, which synthesis
  // builds as a balanced tree rather than the bit-serial chain of the
  // reference function.
  function automatic logic [32*128-1:0] crc_data_masks();
    logic [32*128-1:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int source = 0; source < 128; source++) begin
      column = crc32_word(32'd0, 128'd1 << source);
      for (int target = 0; target < 32; target++) begin
        masks[target*128 + source] = column[target];
      end
    end
    return masks;
  endfunction

  function automatic logic [32*32-1:0] crc_state_masks();
    logic [32*32-1:0] masks;
    logic [31:0]      column;
    masks = '0;
    for (int source = 0; source < 32; source++) begin
      column = crc32_word(32'd1 << source, 128'd0);
      for (int target = 0; target < 32; target++) begin
        masks[target*32 + source] = column[target];
      end
    end
    return masks;
  endfunction

  localparam logic [32*128-1:0] DATA_MASKS  = crc_data_masks();
  localparam logic [32*32-1:0]  STATE_MASKS = crc_state_masks();

  logic [31:0] word_part;
  logic [31:0] word_part_next;
  logic        word_part_valid;
  logic [31:0] crc;
  logic [31:0] crc_next;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      word_part_next[j] = ^(write_data & DATA_MASKS[j*128 +: 128]);
      crc_next[j]       = ^(crc & STATE_MASKS[j*32 +: 32]) ^ word_part[j];
    end
  end

  always_ff @(posedge clk) begin
    word_part <= word_part_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_part_valid <= 1'b0;
      crc             <= 32'hFFFF_FFFF;
    end else begin
      word_part_valid <= write_valid & ~write_last;
      if (queue_start) begin
        crc <= 32'hFFFF_FFFF;
      end else if (word_part_valid) begin
        crc <= crc_next;
      end
    end
  end

  // ==========================================================================
  // Output word
  // ==========================================================================
  logic [127:0] header;
  logic [127:0] trailer;

  always_comb begin
    header = '0;
    header[HDR_EVENT_LSB  +: 16] = item_event;
    header[HDR_ORBIT_LSB  +: 32] = item_orbit;
    header[HDR_BUNCH_LSB  +: 12] = item_bunch;
    header[HDR_PORT_LSB   +: 3]  = port_index;
    header[HDR_LINK_LSB   +: 2]  = item_link;
    header[HDR_WINDOW_LSB +: 2]  = item_window;
    header[HDR_FRAMES_LSB +: 3]  = item_frames;
    header[HDR_STATUS_LSB +: 3]  = item_status;
  end

  always_comb begin
    trailer = '0;
    trailer[TRL_CRC_LSB    +: 32] = ~crc_next;
    trailer[TRL_LENGTH_LSB +: 4]  = word_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= queue_start | emit_buffer | emit_trailer;
      write_last  <= emit_trailer;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_start) begin
      write_data <= header;
    end else if (emit_trailer) begin
      write_data <= trailer;
    end else begin
      write_data <= buffer[127:0];
    end
  end

endmodule
