// ============================================================================
// zero_suppress.sv : occupancy mask and packing of non-zero channels
// ============================================================================
module zero_suppress #(
  parameter int SIDEBAND_BITS = 1
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [255:0]             in_frame,
  input  logic [SIDEBAND_BITS-1:0] in_sideband,

  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [15:0]              out_mask,
  output logic [4:0]               out_count,
  output logic [255:0]             out_channels,
  output logic [SIDEBAND_BITS-1:0] out_sideband
);

  localparam int CHANNELS = 16;

  // ==========================================================================
  // Stage handshake
  // ==========================================================================
  // The frame is taken straight from the source register, so the first
  // stage already holds the mask and the shifts.
  logic count_valid;
  logic pack_valid;
  logic count_ready;
  logic pack_ready;
  logic count_load;
  logic pack_load;

  assign pack_ready  = ~pack_valid | out_ready;
  assign count_ready = ~count_valid | pack_ready;

  assign count_load = in_valid & count_ready;
  assign pack_load  = count_valid & pack_ready;

  assign in_ready = count_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      pack_valid  <= 1'b0;
    end else begin
      if (count_ready) begin
        count_valid <= in_valid;
      end
      if (pack_ready) begin
        pack_valid <= count_valid;
      end
    end
  end

  // Data registers of each stage load only when an item enters it
  logic count_clk;
  logic pack_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (count_clk)
  );

  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pack_clk)
  );

  // ==========================================================================
  // Mask and shifts
  // ==========================================================================
  logic [CHANNELS-1:0] mask;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      mask[i] = |in_frame[16*i +: 16];
    end
  end

  // Empty channels below each channel, as a Sklansky prefix sum of
  // one-bit counts, to keep the adders four levels deep
  logic [4:0] prefix [0:4][0:CHANNELS-1];

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      prefix[0][i] = {4'd0, ~mask[i]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (((i >> level) & 1) == 1) begin
          prefix[level+1][i] = prefix[level][i] + prefix[level][((i >> level) << level) - 1];
        end else begin
          prefix[level+1][i] = prefix[level][i];
        end
      end
    end
  end

  // Shift of channel i is the number of empty channels below it
  logic [CHANNELS-1:0][3:0] shift;
  logic [4:0] empty_total;

  always_comb begin
    shift[0] = 4'd0;
    for (int i = 1; i < CHANNELS; i++) begin
      shift[i] = prefix[4][i-1][3:0];
    end
  end

  assign empty_total = prefix[4][CHANNELS-1];

  // ==========================================================================
  // Count stage
  // ==========================================================================
  logic [255:0]             count_frame;
  logic [CHANNELS-1:0]      count_mask;
  logic [CHANNELS-1:0][3:0] count_shift;
  logic [4:0]               count_empty;
  logic [SIDEBAND_BITS-1:0] count_sideband;

  always_ff @(posedge count_clk) begin
    count_frame    <= in_frame;
    count_mask     <= mask;
    count_shift    <= shift;
    count_empty    <= empty_total;
    count_sideband <= in_sideband;
  end

  // Compaction network: at level b every kept channel whose shift has bit b
  // set moves down by 2**b. Taking the bits from the lowest up, no two
  // channels ever meet at one position.
  logic [15:0]         lane_data  [0:4][0:CHANNELS-1];
  logic [CHANNELS-1:0] lane_keep  [0:4];
  logic [3:0]          lane_shift [0:4][0:CHANNELS-1];

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      lane_data[0][i]  = count_frame[16*i +: 16];
      lane_shift[0][i] = count_shift[i];
    end
    lane_keep[0] = count_mask;

    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < CHANNELS; i++) begin
        logic stay;
        logic arrive;
        stay   = lane_keep[level][i] & ~lane_shift[level][i][level];
        arrive = 1'b0;
        if (i + (1 << level) < CHANNELS) begin
          arrive = lane_keep[level][i + (1 << level)] & lane_shift[level][i + (1 << level)][level];
        end
        lane_keep[level+1][i] = stay | arrive;
        if (arrive) begin
          lane_data[level+1][i]  = lane_data[level][i + (1 << level)];
          lane_shift[level+1][i] = lane_shift[level][i + (1 << level)];
        end else if (stay) begin
          lane_data[level+1][i]  = lane_data[level][i];
          lane_shift[level+1][i] = lane_shift[level][i];
        end else begin
          lane_data[level+1][i]  = 16'd0;
          lane_shift[level+1][i] = 4'd0;
        end
      end
    end
  end

  logic [255:0] packed_channels;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      packed_channels[16*i +: 16] = lane_data[4][i];
    end
  end

  // ==========================================================================
  // Pack stage
  // ==========================================================================
  always_ff @(posedge pack_clk) begin
    out_mask     <= count_mask;
    out_count    <= 5'd16 - count_empty;
    out_channels <= packed_channels;
    out_sideband <= count_sideband;
  end

  assign out_valid = pack_valid;

endmodule
