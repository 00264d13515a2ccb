// ============================================================================
// readout_fifo.sv : event FIFO from core_clk to ro_clk
// ============================================================================
module readout_fifo #(
  parameter int READY_MARGIN = 8
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         ro_clk,
  input  logic         ro_reset,

  // core_clk: every valid entry is taken, ready is room for the entries
  // still in the builder's pipeline
  input  logic [255:0] fifo_data,
  input  logic         fifo_sop,
  input  logic         fifo_eop,
  input  logic         fifo_valid,
  output logic         fifo_ready,
  output logic         flush_drop_pulse,

  // ro_clk: entry data follows a take by one cycle
  output logic         entry_available,
  input  logic         entry_take,
  output logic [255:0] entry_data,
  output logic         entry_sop,
  output logic         entry_eop,
  output logic         ro_blocked,
  input  logic         ro_event_cut
);

  // ==========================================================================
  // Reset handshake
  // ==========================================================================
  logic core_in_reset;
  logic core_ack;
  logic core_clear;
  logic core_blocked;
  logic ro_in_reset;
  logic ro_ack;
  logic ro_clear;
  // verilator lint_off UNUSEDSIGNAL
  logic core_partner_in_reset;
  logic ro_partner_in_reset;
  // verilator lint_on UNUSEDSIGNAL

  reset_handshake u_core_handshake (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .partner_in_reset_async (ro_in_reset),
    .partner_ack_async      (ro_ack),
    .in_reset               (core_in_reset),
    .ack                    (core_ack),
    .partner_in_reset       (core_partner_in_reset),
    .clear_own              (core_clear),
    .blocked                (core_blocked)
  );

  reset_handshake u_ro_handshake (
    .clk                    (ro_clk),
    .reset                  (ro_reset),
    .partner_in_reset_async (core_in_reset),
    .partner_ack_async      (core_ack),
    .in_reset               (ro_in_reset),
    .ack                    (ro_ack),
    .partner_in_reset       (ro_partner_in_reset),
    .clear_own              (ro_clear),
    .blocked                (ro_blocked)
  );

  // ==========================================================================
  // Write side (core_clk)
  // ==========================================================================
  // After a flush the writer drops entries up to the next event header, so
  // the readout never starts in the middle of an event.
  logic [7:0] write_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] write_gray;
  logic [7:0] read_pointer;
  logic [7:0] read_gray;
  logic [7:0] read_gray_core;
  logic [7:0] read_pointer_core;
  logic [7:0] used;
  logic       dropping;
  logic       in_event;
  logic       write_entry;
  logic       discard;

  assign write_entry = fifo_valid & ~core_blocked & (~dropping | fifo_sop);
  assign discard     = fifo_valid & ~write_entry;

  assign write_pointer_next = write_pointer + 8'(write_entry);

  // Pointers are cleared only through the handshake
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= 8'd0;
      write_gray    <= 8'd0;
    end else if (~core_blocked) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // A flush loses the events with entries in the FIFO or partly written,
  // an event that the ro side had cut when its reset began, and every event
  // whose header is discarded. The ro side's flag is frozen before its
  // in-reset flag rises, so it has settled when the flag is seen.
  logic blocked_before;
  logic flush_start;
  logic event_cut_core;

  sync_2ff u_cut_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (ro_event_cut),
    .q     (event_cut_core)
  );

  assign flush_start = core_blocked & ~blocked_before;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      blocked_before   <= 1'b1;
      dropping         <= 1'b0;
      in_event         <= 1'b0;
      flush_drop_pulse <= 1'b0;
    end else begin
      blocked_before   <= core_blocked;
      flush_drop_pulse <= (flush_start & (in_event | (used != 8'd0) | event_cut_core))
                        | (discard & fifo_sop);
      if (core_blocked) begin
        dropping <= 1'b1;
        in_event <= 1'b0;
      end else if (write_entry) begin
        dropping <= 1'b0;
        in_event <= ~fifo_eop;
      end
    end
  end

  sync_2ff #(.WIDTH(8)) u_read_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (read_gray),
    .q     (read_gray_core)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      read_pointer_core[bit_index] = ^(read_gray_core >> bit_index);
    end
  end

  assign used = write_pointer - read_pointer_core;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fifo_ready <= 1'b0;
    end else begin
      fifo_ready <= ~core_blocked & (used <= 8'(128 - READY_MARGIN));
    end
  end

  // Framing bits, read on ro_clk under the Gray pointers
  logic [1:0] framing [0:127];

  always_ff @(posedge core_clk) begin
    if (write_entry) begin
      framing[write_pointer[6:0]] <= {fifo_eop, fifo_sop};
    end
  end

  // ==========================================================================
  // Register files
  // ==========================================================================
  logic       read_enable;

  for (genvar part = 0; part < 4; part++) begin : g_ram
    readout_ram u_ram (
      .write_clk     (core_clk),
      .write_enable  (write_entry),
      .write_address (write_pointer[6:0]),
      .write_data    (fifo_data[64*part +: 64]),
      .read_clk      (ro_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[6:0]),
      .read_data     (entry_data[64*part +: 64])
    );
  end

  // ==========================================================================
  // Read side (ro_clk)
  // ==========================================================================
  // The register file reads the head entry in every cycle in which there is
  // one; a take commits it.
  logic [7:0] read_pointer_next;
  logic [7:0] write_gray_ro;

  sync_2ff #(.WIDTH(8)) u_write_sync (
    .clk   (ro_clk),
    .reset (1'b0),
    .d     (write_gray),
    .q     (write_gray_ro)
  );

  assign entry_available = (read_gray != write_gray_ro) & ~ro_blocked;
  assign read_enable     = entry_available;

  assign read_pointer_next = read_pointer + 8'(entry_take & entry_available);

  always_ff @(posedge ro_clk) begin
    if (ro_clear) begin
      read_pointer <= 8'd0;
      read_gray    <= 8'd0;
    end else if (~ro_blocked) begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge ro_clk) begin
    if (read_enable) begin
      {entry_eop, entry_sop} <= framing[read_pointer[6:0]];
    end
  end

endmodule
