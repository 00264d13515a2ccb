// ============================================================================
// bank_array.sv : eight ring banks with their input registers
// ============================================================================
module bank_array (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [10:0]  write_address,
  input  logic [127:0] write_data,

  input  logic         read_valid,
  input  logic [10:0]  read_address,
  output logic [127:0] read_data
);

  // ==========================================================================
  // Input registers at the banks
  // ==========================================================================
  // The caller never reads a bank that is written in the same cycle.
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_row;
  logic [127:0]     bank_write_data;
  logic             data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bank_write_data <= write_data;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid & (write_address[2:0] == 3'(bank));
    assign read_here  = read_valid & (read_address[2:0] == 3'(bank));

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank]  <= 1'b0;
      end else begin
        bank_enable[bank] <= write_here | read_here;
        bank_write[bank]  <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        bank_row[bank] <= write_address[10:3];
      end else begin
        bank_row[bank] <= read_address[10:3];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [127:0] bank_read_data [0:7];

  for (genvar bank = 0; bank < 8; bank++) begin : g_ram
    bank_ram u_bank (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_row[bank]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // ==========================================================================
  // Read select
  // ==========================================================================
  // One-hot select of the bank read two cycles earlier
  logic [7:0] select_request;
  logic [7:0] select_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_request <= 8'd0;
      select_data    <= 8'd0;
    end else begin
      select_request <= read_valid ? (8'd1 << read_address[2:0]) : 8'd0;
      select_data    <= select_request;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      read_data = read_data | (bank_read_data[bank] & {128{select_data[bank]}});
    end
  end

endmodule
