// ============================================================================
// readout_tx.sv : readout output register and ready handling
// ============================================================================
module readout_tx (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         entry_available,
  output logic         entry_take,
  input  logic [255:0] entry_data,
  input  logic         entry_sop,
  input  logic         entry_eop,

  output logic [255:0] ro_data,
  output logic         ro_valid,
  output logic         ro_sop,
  output logic         ro_eop,
  input  logic         ro_ready,

  // A reset now would cut an event, held through this side's reset
  output logic         event_cut
);

  // ==========================================================================
  // Take decision
  // ==========================================================================
  // An entry taken now arrives in the next cycle, so at most one entry may
  // be held then besides it: the output register and one spare register
  // cover the read latency and keep beats back to back.
  logic       arriving;
  logic       spare_valid;
  logic       pop;
  logic [1:0] held_after_pop;

  assign pop            = ro_valid & ro_ready;
  assign held_after_pop = 2'(ro_valid) + 2'(spare_valid) + 2'(arriving) - 2'(pop);
  assign entry_take     = entry_available & ~flush & ~reset & (held_after_pop < 2'd2);

  // ==========================================================================
  // Output and spare registers
  // ==========================================================================
  logic         output_open;
  logic         load_output;
  logic         load_spare;
  logic [257:0] spare;
  logic         output_clk;
  logic         spare_clk;

  assign output_open = ~ro_valid | ro_ready;
  assign load_output = output_open & (spare_valid | arriving);
  assign load_spare  = arriving & ~(output_open & ~spare_valid);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (spare_clk)
  );

  // The gate opens in reset, so the framing outputs take a known value
  always_ff @(posedge output_clk) begin
    if (reset) begin
      ro_sop <= 1'b0;
      ro_eop <= 1'b0;
    end else if (spare_valid) begin
      {ro_eop, ro_sop, ro_data} <= spare;
    end else begin
      {ro_eop, ro_sop, ro_data} <= {entry_eop, entry_sop, entry_data};
    end
  end

  always_ff @(posedge spare_clk) begin
    spare <= {entry_eop, entry_sop, entry_data};
  end

  // ro_valid stays low while either side of the FIFO is in reset
  always_ff @(posedge clk) begin
    if (reset | flush) begin
      ro_valid    <= 1'b0;
      spare_valid <= 1'b0;
      arriving    <= 1'b0;
    end else begin
      arriving <= entry_take;
      if (output_open) begin
        ro_valid    <= spare_valid | arriving;
        spare_valid <= spare_valid & arriving;
      end else if (arriving) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Event cut by a reset
  // ==========================================================================
  // An event is cut when its sop beat has moved and its eop beat has not, or
  // when a beat taken from the FIFO has not moved. The flag is frozen from
  // the first cycle of this side's reset, so that the core side reads the
  // state before it through a synchronizer while the reset handshake runs.
  logic event_open;
  logic cut_next;

  always_ff @(posedge clk) begin
    if (reset | flush) begin
      event_open <= 1'b0;
    end else if (pop) begin
      event_open <= ~ro_eop;
    end
  end

  assign cut_next = (pop ? ~ro_eop : event_open) | (held_after_pop != 2'd0) | entry_take;

  always_ff @(posedge clk) begin
    if (~reset) begin
      event_cut <= cut_next & ~flush;
    end
  end

endmodule
