// ============================================================================
// scan_shift_check.sv : shift clock, chain patterns and their check
// ============================================================================
`timescale 1ns / 1ps

// Lengths and inversions come as +length_N= and +inverted_N= for chain N.
// +hold_inputs keeps the functional inputs at 0 instead of toggling them.
// The bench connects observed to the design's own input ports, so that the
// toggle check counts what the netlist receives rather than what is driven.
module scan_shift_check #(
  parameter int CHAINS       = 8,
  parameter int INPUTS       = 1,
  parameter int PATTERN_BITS = 256,
  parameter int MARGIN       = 64,
  parameter int MAX_CYCLES   = 20000
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic [INPUTS-1:0] functional,
  input  logic [INPUTS-1:0] observed
);

  localparam realtime PERIOD = 10ns;
  localparam int      WORDS  = (INPUTS + 31) / 32;

  int   length      [CHAINS];
  bit   inverted    [CHAINS];
  bit   pattern     [CHAINS][MAX_CYCLES];
  bit   shifted_out [CHAINS][MAX_CYCLES];
  int   cycles;
  int   failures;
  bit   hold_inputs;
  bit   stuck_inputs;
  int   input_changes;
  int   input_samples;

  logic [INPUTS-1:0] toggled;
  logic [INPUTS-1:0] last_seen;

  // Changes at the design's pins since the last sample. The first sample,
  // taken just before the second drive, only sets the reference, because
  // the pins may still hold their random start values at time 0.
  task automatic sample_observed();
    if (input_samples > 0) begin
      toggled |= observed ^ last_seen;
    end
    last_seen      = observed;
    input_samples += 1;
  endtask

  // Fresh random values on every functional input
  task automatic drive_functional();
    logic [WORDS*32-1:0] value;
    if (hold_inputs) begin
      return;
    end
    if (input_changes > 0) begin
      sample_observed();
    end
    for (int word = 0; word < WORDS; word++) begin
      value[word*32 +: 32] = $urandom;
    end
    input_changes += 1;
    functional     = value[INPUTS-1:0];
  endtask

  // Pattern: 1101 0010, then a PRBS-31 with its own seed for each chain
  task automatic make_patterns();
    bit [7:0]  prefix = 8'b1101_0010;
    bit [30:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0131_7A5B);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = prefix[7 - bit_index];
        end else begin
          pattern[chain][bit_index] = state[30];
          state = {state[29:0], state[30] ^ state[27]};
        end
      end
    end
  endtask

  // The lag and inversion at which the output repeats the pattern's first
  // PATTERN_BITS bits, or -1
  function automatic int find_lag(int chain, bit polarity);
    bit matched;
    for (int lag = 0; lag + PATTERN_BITS <= cycles; lag++) begin
      matched = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN_BITS && matched; bit_index++) begin
        if (shifted_out[chain][lag + bit_index] != (pattern[chain][bit_index] ^ polarity)) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return lag;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int wrong_bits;
    int lag;
    int other_lag;

    // ==========================================================================
    // Chain lengths and inversions
    // ==========================================================================
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("SCAN_SIM FAIL: no +length_%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), value)) begin
        $display("SCAN_SIM FAIL: no +inverted_%0d", chain);
        $finish;
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    hold_inputs = $test$plusargs("hold_inputs");
    cycles = longest + PATTERN_BITS + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SIM FAIL: %0d shift cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end
    make_patterns();

    // ==========================================================================
    // Shift
    // ==========================================================================
    // scan_in changes while the clock is low and scan_out is read just
    // before the rising edge, while the chain's last lockup latch is open.
    // The bit read in cycle n was driven in cycle n - L on a chain of L flops.
    // The functional inputs change in both clock phases, so that a path from
    // one of them into a chain corrupts the shifted pattern whichever edge
    // or latch phase it reaches. The design's pins are sampled just before
    // each new drive and once after the last.
    clock         = 1'b0;
    scan_in       = '0;
    functional    = '0;
    toggled       = '0;
    last_seen     = '0;
    input_samples = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      drive_functional();
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
      end
      #(PERIOD * 0.1);
      clock = 1'b1;
      #(PERIOD * 0.25);
      drive_functional();
      #(PERIOD * 0.25);
      clock = 1'b0;
    end
    if (input_changes > 0) begin
      sample_observed();
    end

    // ==========================================================================
    // Check
    // ==========================================================================
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong_bits = 0;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (shifted_out[chain][length[chain] + bit_index] != (pattern[chain][bit_index] ^ inverted[chain])) begin
          wrong_bits++;
        end
      end

      if (wrong_bits == 0) begin
        $display("SCAN chain %0d PASS: %0d stages, inverted %0d, %0d bits shifted through",
                 chain, length[chain], inverted[chain], PATTERN_BITS);
      end else begin
        failures++;
        lag       = find_lag(chain, inverted[chain]);
        other_lag = find_lag(chain, !inverted[chain]);
        if (lag >= 0) begin
          $display("SCAN chain %0d FAIL: %0d of %0d bits wrong at %0d stages, the pattern appears after %0d stages",
                   chain, wrong_bits, PATTERN_BITS, length[chain], lag);
        end else if (other_lag >= 0) begin
          $display("SCAN chain %0d FAIL: %0d of %0d bits wrong at %0d stages, the pattern appears after %0d stages with inversion %0d",
                   chain, wrong_bits, PATTERN_BITS, length[chain], other_lag, !inverted[chain]);
        end else begin
          $display("SCAN chain %0d FAIL: %0d of %0d bits wrong at %0d stages, the pattern appears at no length up to %0d",
                   chain, wrong_bits, PATTERN_BITS, length[chain], cycles - PATTERN_BITS);
        end
      end
    end

    // Functional inputs
    if (hold_inputs) begin
      $display("SCAN inputs HELD: %0d functional input bits stay at 0", INPUTS);
    end else if (toggled != '1) begin
      stuck_inputs = 1'b1;
      for (int bit_index = 0; bit_index < INPUTS; bit_index++) begin
        if (!toggled[bit_index]) begin
          $display("SCAN inputs FAIL: functional input bit %0d never changed at the design's pins", bit_index);
          break;
        end
      end
    end else begin
      $display("SCAN inputs TOGGLED: %0d functional input bits changed at the design's pins, new random values %0d times",
               INPUTS, input_changes);
    end

    if (failures == 0 && !stuck_inputs) begin
      $display("SCAN_SIM PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else if (failures == 0) begin
      $display("SCAN_SIM FAIL: the functional inputs did not toggle");
    end else begin
      $display("SCAN_SIM FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
