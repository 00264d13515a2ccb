// ============================================================================
// chain_tb.sv : self-checking testbench of the record chain
// ============================================================================
module chain_tb #(
  parameter int PORTS = 8
);

  timeunit 1ns;
  timeprecision 1ps;

  import rod_pkg::READY_COPIES;

  // The ports' core reset follows the top's by a register at the top and the
  // port's own synchronizer, so chain_sink enters and leaves reset three
  // cycles before the merges do.
  localparam int PORT_RESET_LAG = 3;
  localparam int ENTRIES        = 3;
  localparam int SOURCES        = PORTS + 1;
  localparam int IDLE_LATENCY   = 2 * PORTS + 1;
  localparam int MAX_ERRORS     = 20;

  localparam logic [7:0] POISON = 8'hEE;

  // ==========================================================================
  // Chain under test
  // ==========================================================================
  logic clk;
  logic sink_reset;
  logic port_reset;
  logic scan_en;

  // Hop h enters merge h, hop PORTS enters chain_sink. Buses are flat, so
  // that loops can index them in every simulator.
  localparam int COPIES = READY_COPIES;

  logic [128*(PORTS+1)-1:0]    hop_data;
  logic [PORTS:0]              hop_last;
  logic [PORTS:0]              hop_valid;
  logic [COPIES*(PORTS+1)-1:0] hop_ready;

  logic [128*PORTS-1:0] own_data;
  logic [PORTS-1:0]     own_last;
  logic [PORTS-1:0]     own_valid;
  logic [PORTS-1:0]     own_ready;

  logic [127:0] sink_data;
  logic         sink_last;
  logic         sink_valid;
  logic         sink_ready;

  assign scan_en = 1'b0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    chain_merge u_merge (
      .clk        (clk),
      .reset      (port_reset),
      .scan_en    (scan_en),
      .port_index (3'(p)),
      .up_data    (hop_data[128*p +: 128]),
      .up_last    (hop_last[p]),
      .up_valid   (hop_valid[p]),
      .up_ready   (hop_ready[COPIES*p +: COPIES]),
      .own_valid  (own_valid[p]),
      .own_ready  (own_ready[p]),
      .own_data   (own_data[128*p +: 128]),
      .own_last   (own_last[p]),
      .down_data  (hop_data[128*(p+1) +: 128]),
      .down_last  (hop_last[p+1]),
      .down_valid (hop_valid[p+1]),
      .down_ready (hop_ready[COPIES*(p+1) +: COPIES])
    );
  end

  chain_sink u_sink (
    .clk         (clk),
    .reset       (sink_reset),
    .scan_en     (scan_en),
    .chain_data  (hop_data[128*PORTS +: 128]),
    .chain_last  (hop_last[PORTS]),
    .chain_valid (hop_valid[PORTS]),
    .chain_ready (hop_ready[COPIES*PORTS +: COPIES]),
    .sink_data   (sink_data),
    .sink_last   (sink_last),
    .sink_valid  (sink_valid),
    .sink_ready  (sink_ready)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // A bench-own xorshift generator, so that a seed gives the same run on
  // every simulator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================
  int     error_count;
  longint cycle;
  bit     powered;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ==========================================================================
  // Traffic settings
  // ==========================================================================
  // Percent chances per cycle: a source word, an own record, sink ready
  int source_chance;
  int own_chance;
  int sink_chance;
  bit source_running;
  bit own_running;
  int reset_length;

  // Word tags: source, record number, word index, serial
  function automatic logic [127:0] make_word(logic [7:0] source, int record, int index, int serial);
    return {source, 24'(record), 8'(index), 24'(serial), 32'(serial * 32'h9E37_79B9),
            32'(record * 32'h85EB_CA6B) ^ 32'(index)};
  endfunction

  function automatic int word_source(logic [127:0] data);
    return int'(data[127:120]);
  endfunction

  // ==========================================================================
  // Upstream source on port 0's up pins
  // ==========================================================================
  bit           source_has_word;
  logic [127:0] source_word;
  bit           source_word_last;
  int           source_record;
  int           source_index;
  int           source_length;
  int           source_serial;
  bit           source_ready_seen;

  // ==========================================================================
  // Own queues
  // ==========================================================================
  bit  own_active [PORTS];
  int  own_record [PORTS];
  int  own_index  [PORTS];
  int  own_length [PORTS];
  int  own_serial [PORTS];

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  // One ring of words in flight per source
  localparam int RING = 1024;

  logic [128:0] expected      [SOURCES][RING];
  int           expected_head [SOURCES];
  int           expected_tail [SOURCES];

  function automatic int in_flight(int source);
    return expected_tail[source] - expected_head[source];
  endfunction

  function automatic void expect_word(int source, logic [128:0] word);
    if (in_flight(source) == RING) begin
      fail($sformatf("source %0d: more than %0d words in flight", source, RING));
    end else begin
      expected[source][expected_tail[source] % RING] = word;
      expected_tail[source]++;
    end
  endfunction

  bit  sink_in_record;
  int  sink_record_source;
  int  sink_occupancy;

  longint records_arrived [SOURCES];
  longint words_arrived;
  longint words_lost_in_reset;
  longint held_words;
  longint poison_offered;
  longint full_receivers;
  int     reset_count;

  // Per merge: up stage words by the pin model, output record tracking and
  // the upstream record count of the merge rule
  int  up_occupancy     [PORTS];
  bit  up_waiting_prev  [PORTS];
  bit  down_in_record   [PORTS];
  int  down_record_from [PORTS];
  int  upstream_run     [PORTS];

  function automatic logic [127:0] data_of(int h);
    return hop_data[128*h +: 128];
  endfunction

  function automatic logic ready_of(int h);
    return hop_ready[COPIES*h];
  endfunction

  // Previous cycle
  logic [128*(PORTS+1)-1:0] last_data;
  logic [PORTS:0]        last_last;
  logic [PORTS:0]        last_valid;
  logic [PORTS:0]        last_ready;
  logic [PORTS:0]        last_moved;
  logic [PORTS-1:0]      last_own_valid;
  bit                    last_sink_reset;
  bit                    last_port_reset;
  bit [PORT_RESET_LAG:0] reset_history;

  function automatic void flush_scoreboard();
    for (int source = 0; source < SOURCES; source++) begin
      words_lost_in_reset += in_flight(source);
      expected_head[source] = expected_tail[source];
    end
  endfunction

  // An abandoned record's number is not used again
  function automatic void clear_sources();
    if (source_index != 0) begin
      source_record++;
    end
    source_has_word = 0;
    source_index    = 0;
    source_length   = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (own_active[p]) begin
        own_record[p]++;
      end
      own_active[p] = 0;
    end
  endfunction

  function automatic void clear_merge_models();
    for (int p = 0; p < PORTS; p++) begin
      up_occupancy[p]    = 0;
      up_waiting_prev[p] = 0;
      down_in_record[p]  = 0;
      upstream_run[p]    = 7;
    end
  endfunction

  // ==========================================================================
  // Inputs of one cycle
  // ==========================================================================
  task automatic drive_inputs();
    reset_history = {reset_history[PORT_RESET_LAG-1:0], reset_length > 0};
    if (reset_length > 0) begin
      reset_length--;
    end
    sink_reset = reset_history[0];
    port_reset = reset_history[PORT_RESET_LAG];

    // Words offered while in reset must never arrive
    if (port_reset) begin
      clear_sources();
      hop_valid[0] = chance(50);
      hop_data[127:0] = {POISON, 24'(random_word()), random_word(), random_word(), random_word()};
      hop_last[0]  = chance(50);
      for (int p = 0; p < PORTS; p++) begin
        own_valid[p] = chance(50);
        own_data[128*p +: 128] = {POISON, 24'(random_word()), random_word(), random_word(), random_word()};
        own_last[p]  = chance(50);
      end
      poison_offered += hop_valid[0];
    end else begin
      if (!source_has_word && source_running && chance(source_chance)) begin
        if (source_index == 0) begin
          source_length = random_range(2, 11);
        end
        source_word      = make_word(8'd0, source_record, source_index, source_serial);
        source_word_last = source_index == source_length - 1;
        source_has_word  = 1;
      end
      hop_valid[0] = source_has_word;
      hop_data[127:0] = source_has_word ? source_word : 128'(random_word());
      hop_last[0]  = source_has_word ? source_word_last : 1'b0;

      // An own record is offered whole, without gaps
      for (int p = 0; p < PORTS; p++) begin
        if (!own_active[p] && own_running && chance(own_chance)) begin
          own_active[p] = 1;
          own_index[p]  = 0;
          own_length[p] = random_range(2, 11);
        end
        own_valid[p] = own_active[p];
        own_data[128*p +: 128] = make_word(8'(p + 1), own_record[p], own_index[p], own_serial[p]);
        own_last[p]  = own_index[p] == own_length[p] - 1;
      end
    end

    sink_ready = chance(sink_chance);
  endtask

  // ==========================================================================
  // Checks of one cycle
  // ==========================================================================
  logic [PORTS:0] moved;

  task automatic check_cycle();
    bit sink_pop;
    bit any_reset;

    // ---- ready copies ----
    for (int h = 0; h <= PORTS; h++) begin
      if (hop_ready[COPIES*h +: COPIES] !== {COPIES{ready_of(h)}}) begin
        fail($sformatf("hop %0d: ready copies differ (%b)", h, hop_ready[COPIES*h +: COPIES]));
      end
      moved[h] = hop_valid[h] & last_ready[h];
    end

    // ---- reset behaviour ----
    // Registered outputs show a reset from the cycle after it is asserted.
    // The ready registers of the senders have no reset, so in four-state
    // simulation the outputs settle only during the first reset.
    if (last_port_reset && powered) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ready_of(p) !== 1'b0) begin
          fail($sformatf("merge %0d: up_ready high in reset", p));
        end
        if (hop_valid[p+1] !== 1'b0) begin
          fail($sformatf("merge %0d: down_valid high in reset", p));
        end
      end
    end
    if (last_sink_reset && powered) begin
      if (ready_of(PORTS) !== 1'b0) begin
        fail("chain_sink: chain_ready high in reset");
      end
      if (sink_valid !== 1'b0) begin
        fail("chain_sink: sink_valid high in reset");
      end
    end

    // ---- senders hold a word until it moves ----
    for (int h = 1; h <= PORTS; h++) begin
      if (last_valid[h] && !last_moved[h] && !last_port_reset) begin
        held_words++;
        if (hop_valid[h] !== 1'b1 || data_of(h) !== last_data[128*h +: 128] || hop_last[h] !== last_last[h]) begin
          fail($sformatf("hop %0d: word changed or dropped before it moved", h));
        end
      end
    end

    // ---- merges: up stage words, pushes and the merge rule ----
    for (int p = 0; p < PORTS; p++) begin
      bit pushed;
      bit from_own;
      int source;

      // A word on the down pins is new when the register was empty or its
      // word moved, and it was pushed in the cycle before
      pushed = hop_valid[p+1] && (!last_valid[p+1] || last_moved[p+1]) && !last_port_reset;
      source = word_source(data_of(p + 1));
      from_own = pushed && source == p + 1;

      if (last_port_reset) begin
        up_occupancy[p] = 0;
      end else begin
        up_occupancy[p] += int'(last_moved[p]) - int'(pushed && !from_own);
      end
      if (up_occupancy[p] < 0) begin
        fail($sformatf("merge %0d: upstream word pushed that never arrived", p));
        up_occupancy[p] = 0;
      end
      if (up_occupancy[p] > ENTRIES) begin
        fail($sformatf("merge %0d: %0d upstream words held in %0d entries", p, up_occupancy[p], ENTRIES));
      end
      full_receivers += up_occupancy[p] == ENTRIES;

      if (pushed) begin
        if (source == POISON) begin
          fail($sformatf("merge %0d: word offered in reset pushed", p));
        end else if (!down_in_record[p]) begin
          // Own goes first when it holds a record and either port_index
          // upstream records have passed or no upstream word is waiting
          bit own_turn;
          own_turn = last_own_valid[p] && (upstream_run[p] >= p || !up_waiting_prev[p]);
          if (from_own && up_waiting_prev[p] && upstream_run[p] < p) begin
            fail($sformatf("merge %0d: own record before its turn (%0d upstream records)", p, upstream_run[p]));
          end
          if (!from_own && own_turn) begin
            fail($sformatf("merge %0d: upstream record in the own queue's turn", p));
          end
          upstream_run[p] = from_own ? 0 : (upstream_run[p] == 7 ? 7 : upstream_run[p] + 1);
          down_record_from[p] = source;
        end else if (source != down_record_from[p]) begin
          fail($sformatf("merge %0d: source %0d inside a record of source %0d", p, source, down_record_from[p]));
        end
        down_in_record[p] = !hop_last[p+1];
      end
    end

    // ---- chain_sink: words held and valid ----
    sink_pop = sink_valid && sink_ready && !sink_reset;
    if (!last_sink_reset && sink_valid !== (sink_occupancy > 0)) begin
      fail($sformatf("chain_sink: sink_valid %0d with %0d words arrived", sink_valid, sink_occupancy));
    end
    if (sink_reset) begin
      sink_occupancy = 0;
    end else begin
      sink_occupancy += int'(moved[PORTS]) - int'(sink_pop);
    end
    if (sink_occupancy > ENTRIES) begin
      fail($sformatf("chain_sink: %0d words held in %0d entries", sink_occupancy, ENTRIES));
    end
    full_receivers += sink_occupancy == ENTRIES;

    // ---- scoreboard: words out ----
    if (sink_pop) begin
      int source;
      source = word_source(sink_data);
      if (source >= SOURCES) begin
        fail($sformatf("chain_sink: word of unknown source %0h", source));
      end else if (in_flight(source) == 0) begin
        fail($sformatf("chain_sink: unexpected word of source %0d", source));
      end else begin
        logic [128:0] want;
        want = expected[source][expected_head[source] % RING];
        expected_head[source]++;
        if ({sink_last, sink_data} !== want) begin
          fail($sformatf("chain_sink: source %0d word %0h, expected %0h",
                         source, {sink_last, sink_data}, want));
        end
        if (sink_in_record && source != sink_record_source) begin
          fail($sformatf("chain_sink: record of source %0d inside one of source %0d",
                         source, sink_record_source));
        end
        sink_in_record     = !sink_last;
        sink_record_source = source;
        words_arrived++;
        records_arrived[source] += sink_last;
      end
    end

    // ---- scoreboard: words in ----
    if (!port_reset) begin
      if (hop_valid[0] && source_ready_seen) begin
        expect_word(0, {source_word_last, source_word});
        source_has_word = 0;
        source_serial++;
        source_index++;
        if (source_word_last) begin
          source_index = 0;
          source_record++;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (own_valid[p] && own_ready[p]) begin
          expect_word(p + 1, {own_last[p], own_data[128*p +: 128]});
          own_serial[p]++;
          own_index[p]++;
          if (own_last[p]) begin
            own_active[p] = 0;
            own_record[p]++;
          end
        end
      end
    end

    // ---- resets ----
    // Everything in flight is lost once either reset is seen, and the
    // sources start new records afterwards
    any_reset = sink_reset || port_reset;
    if (any_reset) begin
      flush_scoreboard();
    end
    if (sink_reset) begin
      sink_in_record = 0;
    end
    if (port_reset) begin
      clear_merge_models();
    end
    if (sink_reset && !last_sink_reset) begin
      reset_count++;
    end

    // ---- state for the next cycle ----
    source_ready_seen = ready_of(0) && !port_reset;
    for (int p = 0; p < PORTS; p++) begin
      up_waiting_prev[p] = up_occupancy[p] > 0;
    end
    last_data       = hop_data;
    last_last       = hop_last;
    last_valid      = hop_valid;
    last_moved      = moved;
    last_own_valid  = own_valid;
    last_sink_reset = sink_reset;
    last_port_reset = port_reset;
    for (int h = 0; h <= PORTS; h++) begin
      last_ready[h] = ready_of(h);
    end
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================
  // Inputs change after the falling edge and are checked once the merges'
  // own_ready has settled, ahead of the rising edge that takes them.
  task automatic run_cycles(longint count);
    repeat (count) begin
      @(negedge clk);
      cycle++;
      drive_inputs();
      #0.1;
      check_cycle();
      if (error_count > MAX_ERRORS) begin
        break;
      end
    end
  endtask

  task automatic apply_reset(int length);
    reset_length = length;
    run_cycles(length + PORT_RESET_LAG + 2);
  endtask

  task automatic set_traffic(int source_percent, int own_percent, int sink_percent);
    source_chance  = source_percent;
    own_chance     = own_percent;
    sink_chance    = sink_percent;
    source_running = source_percent > 0;
    own_running    = own_percent > 0;
  endtask

  function automatic bit chain_empty();
    for (int source = 0; source < SOURCES; source++) begin
      if (in_flight(source) != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Sources stop at a record boundary, then the chain drains into a ready sink
  task automatic drain();
    own_chance = 0;
    own_running = 0;
    sink_chance = 100;
    source_chance = 100;
    source_running = 1;
    for (int wait_cycles = 0; wait_cycles < 2000 && (source_index != 0 || source_has_word); wait_cycles++) begin
      run_cycles(1);
    end
    source_running = 0;
    if (source_index != 0 || source_has_word) begin
      fail("source record never finished");
    end
    for (int wait_cycles = 0; wait_cycles < 4000 && !chain_empty(); wait_cycles++) begin
      run_cycles(1);
    end
    run_cycles(4 * PORTS);
    for (int source = 0; source < SOURCES; source++) begin
      if (in_flight(source) != 0) begin
        fail($sformatf("source %0d: %0d words never arrived", source, in_flight(source)));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (own_active[p]) begin
        fail($sformatf("own queue %0d: record still offered after the drain", p));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Idle chain: a word from port 0's up pins and an own word of each port
  task automatic test_latency();
    longint start;
    longint arrival;

    for (int p = -1; p < PORTS; p++) begin
      set_traffic(0, 0, 100);
      run_cycles(60);
      if (p < 0) begin
        source_chance  = 100;
        source_running = 1;
      end else begin
        own_active[p] = 1;
        own_index[p]  = 0;
        own_length[p] = 2;
      end
      start = -1;
      arrival = -1;
      // The source runs to the end of its record, which may outlast the
      // latency on a short chain
      for (int wait_cycles = 0; wait_cycles < 100 && (arrival < 0 || source_running); wait_cycles++) begin
        run_cycles(1);
        if (p < 0 && start < 0 && moved[0]) begin
          start = cycle;
        end
        if (p < 0 && moved[0] && hop_last[0]) begin
          source_running = 0;
        end
        if (p >= 0 && start < 0 && own_valid[p] && own_ready[p]) begin
          start = cycle;
        end
        if (start >= 0 && sink_valid && arrival < 0) begin
          arrival = cycle;
        end
      end
      if (start < 0 || arrival < 0) begin
        fail($sformatf("latency word of %0s never arrived", p < 0 ? "port 0's up pins" : "an own queue"));
      end else if (p < 0) begin
        $display("FIGURE idle_latency_cycles %0d", arrival - start);
        if (arrival - start != IDLE_LATENCY) begin
          fail($sformatf("idle latency from port 0's up pins %0d cycles, specified %0d",
                         arrival - start, IDLE_LATENCY));
        end
      end else begin
        $display("FIGURE own_latency_cycles_port_%0d %0d", p, arrival - start);
        if (arrival - start != 2 * (PORTS - 1 - p) + 2) begin
          fail($sformatf("own word of port %0d: %0d cycles, specified %0d",
                         p, arrival - start, 2 * (PORTS - 1 - p) + 2));
        end
      end
      run_cycles(60);
    end
  endtask

  // Sink always ready, sources always valid: one word in every cycle
  task automatic test_rate(bit with_own);
    longint window_start;
    longint window_words;
    longint own_records [SOURCES];
    longint rate_cycles;

    set_traffic(100, with_own ? 100 : 0, 100);
    run_cycles(100);
    window_start = words_arrived;
    for (int source = 0; source < SOURCES; source++) begin
      own_records[source] = records_arrived[source];
    end

    rate_cycles = 4000;
    for (longint index = 0; index < rate_cycles; index++) begin
      run_cycles(1);
      if (!sink_valid) begin
        fail("sink idle while every source is valid and the sink is ready");
      end
      if (!with_own && !moved[0]) begin
        fail("no word moved on port 0's up pins while the chain is free");
      end
    end
    window_words = words_arrived - window_start;
    $display("FIGURE chain_words_per_cycle %0.4f", $itor(window_words) / $itor(rate_cycles));
    if (window_words != rate_cycles) begin
      fail($sformatf("%0d words in %0d cycles", window_words, rate_cycles));
    end

    // Every port busy: each own queue gets an equal share of records
    if (with_own) begin
      longint least;
      longint most;
      least = 64'h7FFF_FFFF;
      most  = 0;
      for (int p = 0; p < PORTS; p++) begin
        longint records;
        records = records_arrived[p+1] - own_records[p+1];
        least = records < least ? records : least;
        most  = records > most ? records : most;
      end
      $display("FIGURE own_records_least %0d", least);
      $display("FIGURE own_records_most %0d", most);
      if (most - least > 2) begin
        fail($sformatf("own shares differ: %0d to %0d records", least, most));
      end
    end
    drain();
  endtask

  // Random gaps, own traffic and back-pressure in phases
  task automatic test_random(bit with_resets, longint total);
    int source_percents [5];
    int own_percents    [5];
    int sink_percents   [6];

    source_percents[0] = 100; source_percents[1] = 90; source_percents[2] = 60;
    source_percents[3] = 25;  source_percents[4] = 5;
    own_percents[0] = 0;  own_percents[1] = 2;   own_percents[2] = 10;
    own_percents[3] = 40; own_percents[4] = 100;
    sink_percents[0] = 100; sink_percents[1] = 95; sink_percents[2] = 70;
    sink_percents[3] = 50;  sink_percents[4] = 20; sink_percents[5] = 3;

    while (cycle < total && error_count <= MAX_ERRORS) begin
      set_traffic(source_percents[random_range(0, 4)],
                  own_percents[random_range(0, 4)],
                  sink_percents[random_range(0, 5)]);
      // Resets outlast the ports' lag, as the specified minimum does by far,
      // so that the ports are in reset before chain_sink leaves it
      if (with_resets) begin
        run_cycles(random_range(20, 400));
        apply_reset(chance(10) ? 200 : random_range(PORT_RESET_LAG + 1, 16));
      end else begin
        run_cycles(random_range(200, 2000));
      end
    end
    drain();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  typedef enum int {LATENCY, RATE, RATE_OWN, RANDOM, RESET, UNKNOWN} test_type;

  test_type test    = UNKNOWN;
  int       seed    = 1;
  longint   total   = 20000;

  // rate_own is looked for first, because a plusarg matches by prefix
  initial begin
    if ($test$plusargs("test=latency")) begin
      test = LATENCY;
    end else if ($test$plusargs("test=rate_own")) begin
      test = RATE_OWN;
    end else if ($test$plusargs("test=rate")) begin
      test = RATE;
    end else if ($test$plusargs("test=random")) begin
      test = RANDOM;
    end else if ($test$plusargs("test=reset")) begin
      test = RESET;
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("cycles=%d", total)) begin
    end
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    $display("- chain_tb: %0d merges, test %0s, seed %0d", PORTS, test.name(), seed);

    hop_valid[0] = 0;
    hop_data[127:0] = '0;
    hop_last[0]  = 0;
    own_valid    = '0;
    own_data     = '0;
    own_last     = '0;
    sink_ready   = 0;
    sink_reset   = 1;
    port_reset   = 1;
    last_ready   = '0;
    last_valid   = '0;
    last_moved   = '0;
    reset_history = '1;
    set_traffic(0, 0, 100);
    clear_sources();
    clear_merge_models();
    for (int p = 0; p < PORTS; p++) begin
      own_record[p] = 0;
      own_serial[p] = 0;
    end

    apply_reset(8);
    powered = 1;

    case (test)
      LATENCY:  test_latency();
      RATE:     test_rate(0);
      RATE_OWN: test_rate(1);
      RANDOM:   test_random(0, total);
      RESET:    test_random(1, total);
      default:  fail("unknown test");
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE words_arrived %0d", words_arrived);
    $display("FIGURE held_words %0d", held_words);
    $display("FIGURE full_receiver_cycles %0d", full_receivers);
    $display("FIGURE resets %0d", reset_count);
    $display("FIGURE words_lost_in_reset %0d", words_lost_in_reset);
    $display("FIGURE poison_words_offered %0d", poison_offered);

    // A run that moved nothing proves nothing
    if (words_arrived == 0) begin
      fail("no word arrived");
    end
    if (test == RANDOM && (held_words == 0 || full_receivers == 0)) begin
      fail("back-pressure never held a word or filled a receiver");
    end
    if (test == RESET && (reset_count < 5 || words_lost_in_reset == 0 || poison_offered == 0)) begin
      fail("too few resets in mid-traffic");
    end

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
