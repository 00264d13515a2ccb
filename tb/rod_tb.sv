// ============================================================================
// rod_tb.sv : self-checking top-level testbench of rod_top
// ============================================================================
module rod_tb;

  import rod_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks, periods and reset lengths
  // ==========================================================================

  localparam real RX_PERIOD  = 3.11876;
  localparam real TTC_PERIOD = 24.9501;
  localparam real RO_PERIOD  = 2.560;
  localparam real APB_PERIOD = 10.0;

  localparam real CORE_PHASE = 0.25;
  localparam real TTC_PHASE  = 7.3;
  localparam real RO_PHASE   = 0.9;
  localparam real APB_PHASE  = 3.7;

  localparam real CORE_RESET_NS = 200.0;
  localparam real RX_RESET_NS   = 50.0;
  localparam real TTC_RESET_NS  = 200.0;
  localparam real RO_RESET_NS   = 50.0;
  localparam real APB_RESET_NS  = 100.0;

  real   core_period = 1.0;
  string test_name   = "workload";
  int    seed        = 1;

  logic core_clk;
  logic ttc_clk;
  logic ro_clk;
  logic apb_clk;
  logic rx_clk [PORTS];

  logic core_rst_n;
  logic ttc_rst_n;
  logic ro_rst_n;
  logic apb_rst_n;
  logic rx_rst_n [PORTS];

  // Edges land on the ideal grid, rounded once, so the clocks never drift.
  // A new core_stretch starts a new grid at the next edge.
  real core_stretch = 1.0;

  initial begin : core_clock
    longint half_count;
    real    grid_start;
    real    grid_period;
    half_count = 0;
    grid_start = CORE_PHASE;
    grid_period = core_period;
    core_clk = 1'b0;
    forever begin
      if (grid_period != core_period * core_stretch) begin
        grid_start = grid_start + half_count * grid_period / 2.0;
        grid_period = core_period * core_stretch;
        half_count = 0;
      end
      #(grid_start + half_count * grid_period / 2.0 - $realtime);
      core_clk = ~core_clk;
      half_count++;
    end
  end

  initial begin : ttc_clock
    longint half_count;
    half_count = 0;
    ttc_clk = 1'b0;
    forever begin
      #(TTC_PHASE + half_count * TTC_PERIOD / 2.0 - $realtime);
      ttc_clk = ~ttc_clk;
      half_count++;
    end
  end

  initial begin : ro_clock
    longint half_count;
    half_count = 0;
    ro_clk = 1'b0;
    forever begin
      #(RO_PHASE + half_count * RO_PERIOD / 2.0 - $realtime);
      ro_clk = ~ro_clk;
      half_count++;
    end
  end

  initial begin : apb_clock
    longint half_count;
    half_count = 0;
    apb_clk = 1'b0;
    forever begin
      #(APB_PHASE + half_count * APB_PERIOD / 2.0 - $realtime);
      apb_clk = ~apb_clk;
      half_count++;
    end
  end

  // Odd ports take the inverted rx_clk, half a period from the even ones.
  // Every clock edge costs the simulator a full evaluation, and with one
  // rx_clk and its inverse the eight ports add no edges of their own. The
  // phase to core_clk still sweeps every value, since the periods are
  // incommensurate.
  localparam real RX_PHASE = 0.11;

  logic rx_base;

  initial begin : rx_clock
    longint half_count;
    half_count = 0;
    rx_base = 1'b0;
    forever begin
      #(RX_PHASE + half_count * RX_PERIOD / 2.0 - $realtime);
      rx_base = ~rx_base;
      half_count++;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : rx_clocks
    assign rx_clk[p] = rx_base ^ 1'(p % 2);
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic [3:0][32:0] port_links [PORTS];

  logic         ttc_bunch_marker;
  logic         ttc_orbit_reset;
  logic         ttc_spy_command;
  logic [255:0] ro_data;
  logic         ro_valid;
  logic         ro_sop;
  logic         ro_eop;
  logic         ro_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  rod_top dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk_0         (rx_clk[0]),
    .rx_clk_1         (rx_clk[1]),
    .rx_clk_2         (rx_clk[2]),
    .rx_clk_3         (rx_clk[3]),
    .rx_clk_4         (rx_clk[4]),
    .rx_clk_5         (rx_clk[5]),
    .rx_clk_6         (rx_clk[6]),
    .rx_clk_7         (rx_clk[7]),
    .rx_rst_n_0       (rx_rst_n[0]),
    .rx_rst_n_1       (rx_rst_n[1]),
    .rx_rst_n_2       (rx_rst_n[2]),
    .rx_rst_n_3       (rx_rst_n[3]),
    .rx_rst_n_4       (rx_rst_n[4]),
    .rx_rst_n_5       (rx_rst_n[5]),
    .rx_rst_n_6       (rx_rst_n[6]),
    .rx_rst_n_7       (rx_rst_n[7]),
    .ttc_clk          (ttc_clk),
    .ttc_rst_n        (ttc_rst_n),
    .ro_clk           (ro_clk),
    .ro_rst_n         (ro_rst_n),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .link_0           (port_links[0][0]),
    .link_1           (port_links[0][1]),
    .link_2           (port_links[0][2]),
    .link_3           (port_links[0][3]),
    .link_4           (port_links[1][0]),
    .link_5           (port_links[1][1]),
    .link_6           (port_links[1][2]),
    .link_7           (port_links[1][3]),
    .link_8           (port_links[2][0]),
    .link_9           (port_links[2][1]),
    .link_10          (port_links[2][2]),
    .link_11          (port_links[2][3]),
    .link_12          (port_links[3][0]),
    .link_13          (port_links[3][1]),
    .link_14          (port_links[3][2]),
    .link_15          (port_links[3][3]),
    .link_16          (port_links[4][0]),
    .link_17          (port_links[4][1]),
    .link_18          (port_links[4][2]),
    .link_19          (port_links[4][3]),
    .link_20          (port_links[5][0]),
    .link_21          (port_links[5][1]),
    .link_22          (port_links[5][2]),
    .link_23          (port_links[5][3]),
    .link_24          (port_links[6][0]),
    .link_25          (port_links[6][1]),
    .link_26          (port_links[6][2]),
    .link_27          (port_links[6][3]),
    .link_28          (port_links[7][0]),
    .link_29          (port_links[7][1]),
    .link_30          (port_links[7][2]),
    .link_31          (port_links[7][3]),
    .ttc_bunch_marker (ttc_bunch_marker),
    .ttc_orbit_reset  (ttc_orbit_reset),
    .ttc_spy_command  (ttc_spy_command),
    .ro_data          (ro_data),
    .ro_valid         (ro_valid),
    .ro_sop           (ro_sop),
    .ro_eop           (ro_eop),
    .ro_ready         (ro_ready),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int error_count = 0;
  int check_count = 0;

  bit stopping = 0;

  function automatic void fail(input string message);
    if (stopping) begin
      return;
    end
    error_count++;
    $display("%0.3f ns ERROR %s", $realtime, message);
    if (error_count >= 25) begin
      stopping = 1'b1;
      $display("BENCH FAIL %0d errors, stopped early", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("checks %0d, errors 0", check_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Port alone at its pins
  // ==========================================================================
  // A second rod_port, outside dut, with its own links, tokens and chain
  // output. Its clocks run only in the window_change run, because its clock
  // gates stay open while it is in reset and would slow every other run.

  localparam logic [2:0] ALONE_INDEX = 3'd5;

  logic alone_clocks_on = 1'b0;
  logic alone_core_clk;
  logic alone_rx_clk;

  assign alone_core_clk = core_clk & alone_clocks_on;
  assign alone_rx_clk   = rx_base & alone_clocks_on;

  logic             alone_core_rst_n;
  logic             alone_rx_rst_n;
  logic [3:0][32:0] alone_links;
  logic             alone_trig_valid;
  logic [15:0]      alone_trig_event;
  logic [31:0]      alone_trig_orbit;
  logic [11:0]      alone_trig_bunch;
  logic [1:0]       alone_trig_window;
  logic             alone_capture_ready;
  logic             alone_cfg_req;
  logic             alone_cfg_write;
  logic [5:0]       alone_cfg_addr;
  logic [31:0]      alone_cfg_wdata;
  logic             alone_cfg_ack;
  logic             alone_cfg_err;
  logic [31:0]      alone_cfg_rdata;
  logic [3:0]       alone_up_ready;
  logic [127:0]     alone_down_data;
  logic             alone_down_last;
  logic             alone_down_valid;
  logic [7:0]       alone_scan_out;

  rod_port port_alone (
    .core_clk      (alone_core_clk),
    .core_rst_n    (alone_core_rst_n),
    .rx_clk        (alone_rx_clk),
    .rx_rst_n      (alone_rx_rst_n),
    .link_0        (alone_links[0]),
    .link_1        (alone_links[1]),
    .link_2        (alone_links[2]),
    .link_3        (alone_links[3]),
    .port_index    (ALONE_INDEX),
    .trig_valid    (alone_trig_valid),
    .trig_event    (alone_trig_event),
    .trig_orbit    (alone_trig_orbit),
    .trig_bunch    (alone_trig_bunch),
    .trig_window   (alone_trig_window),
    .capture_ready (alone_capture_ready),
    .cfg_req       (alone_cfg_req),
    .cfg_write     (alone_cfg_write),
    .cfg_addr      (alone_cfg_addr),
    .cfg_wdata     (alone_cfg_wdata),
    .cfg_ack       (alone_cfg_ack),
    .cfg_err       (alone_cfg_err),
    .cfg_rdata     (alone_cfg_rdata),
    .up_data       (128'd0),
    .up_last       (1'b0),
    .up_valid      (1'b0),
    .up_ready      (alone_up_ready),
    .down_data     (alone_down_data),
    .down_last     (alone_down_last),
    .down_valid    (alone_down_valid),
    .down_ready    (4'hF),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (alone_scan_out)
  );

  // Links: full frames, numbered from alone_index on
  bit     alone_running = 1'b0;
  longint alone_index   = 0;
  int     alone_word    = 0;

  function automatic frame_t alone_frame(input int link, input longint index);
    return pattern_frame(DATA_FULL, 4 * int'(ALONE_INDEX) + link, index, seed);
  endfunction

  always @(posedge rx_base) begin
    frame_t frame;
    logic   marker;
    if (!alone_running) begin
      alone_links <= '0;
    end else begin
      marker = (alone_word == 0) || ((alone_word == 1) && (bunch_of(alone_index) == 0));
      for (int i = 0; i < 4; i++) begin
        frame = alone_frame(i, alone_index);
        alone_links[i] <= {marker, frame[32 * alone_word +: 32]};
      end
      alone_word = (alone_word + 1) % 8;
      if (alone_word == 0) begin
        alone_index++;
      end
    end
  end

  // Expected records, in token order and link order
  typedef struct {
    int          case_number;
    int          event_number;
    logic [31:0] orbit;
    int          bunch;
    int          window;
    int          link;
    longint      first_index;
    int          frames;
    int          status;
  } alone_record_t;

  alone_record_t alone_expected[$];
  int            alone_next = 0;
  bit            alone_monitor = 0;
  word_t         alone_words[$];

  function automatic word_queue_t alone_record_words(input alone_record_t record);
    frame_queue_t frames;
    for (int f = 0; f < record.frames; f++) begin
      frames.push_back(alone_frame(record.link, record.first_index + longint'(f)));
    end
    return build_record(record.event_number, record.orbit, record.bunch,
                        4 * int'(ALONE_INDEX) + record.link, record.window, record.status,
                        frames);
  endfunction

  function automatic string header_text(input word_t header);
    return $sformatf("event %0d orbit 0x%08h bunch %0d port %0d link %0d w %0d frames %0d status %0d",
                     header[127:112], header[111:80], header[79:68], header[67:65],
                     header[64:63], int'(header[62:61]) + 1, header[60:58], header[57:55]);
  endfunction

  // Bunches of the link's stream that a record's frames match, ? for none
  function automatic string frames_text(input int link, input frame_queue_t frames);
    string  text;
    string  found;
    text = "";
    foreach (frames[f]) begin
      found = "?";
      for (longint index = -8; index < 200; index++) begin
        if (frames[f] == alone_frame(link, index)) begin
          found = $sformatf("%0d", bunch_of(index));
          break;
        end
      end
      text = {text, (f == 0) ? "" : " ", found};
    end
    return (text == "") ? "none" : text;
  endfunction

  // Header, payload and trailer, with every difference in one message
  function automatic void check_alone_record(input word_queue_t words);
    alone_record_t expected;
    word_queue_t   model;
    frame_queue_t  decoded;
    frame_queue_t  wanted;
    word_queue_t   covered;
    word_t         trailer;
    string         where;
    string         problem;
    string         problems;
    int            payload;
    check_count++;
    if (alone_next >= alone_expected.size()) begin
      fail($sformatf("port alone: record beyond the %0d expected, header %s",
                     alone_expected.size(), header_text(words[0])));
      return;
    end
    expected = alone_expected[alone_next];
    alone_next++;
    model = alone_record_words(expected);
    where = $sformatf("port alone, case %0d event %0d link %0d", expected.case_number,
                      expected.event_number, expected.link);
    problems = "";

    if (words[0] !== model[0]) begin
      problems = {problems, $sformatf(" header %032h (%s), expected %032h (%s);", words[0],
                                      header_text(words[0]), model[0], header_text(model[0]))};
    end

    payload = decode_payload(words, 1, int'(words[0][60:58]), decoded, problem);
    for (int f = 0; f < expected.frames; f++) begin
      wanted.push_back(alone_frame(expected.link, expected.first_index + longint'(f)));
    end
    if (payload < 0) begin
      problems = {problems, " the record ends inside its payload;"};
    end else if (problem != "") begin
      problems = {problems, $sformatf(" payload %s;", problem)};
    end
    if (words.size() != model.size()) begin
      problems = {problems, $sformatf(" %0d words, expected %0d;", words.size(), model.size())};
    end else begin
      for (int i = 1; i < words.size() - 1; i++) begin
        if (words[i] !== model[i]) begin
          problems = {problems, $sformatf(" payload word %0d is %032h, expected %032h;", i,
                                          words[i], model[i])};
          break;
        end
      end
    end
    if (problems != "") begin
      problems = {problems, $sformatf(" frames of bunches %s, expected %s;",
                                      frames_text(expected.link, decoded),
                                      frames_text(expected.link, wanted))};
    end

    // Trailer: length and CRC of what arrived, then the model's
    for (int i = 0; i < words.size() - 1; i++) begin
      covered.push_back(words[i]);
    end
    trailer = words[words.size() - 1];
    if ((trailer[127:36] !== '0) || (trailer[35:32] !== 4'(words.size()))
        || (trailer[31:0] !== crc_words(covered))) begin
      problems = {problems, $sformatf(" trailer %032h, length %0d and CRC %08h expected from the record;",
                                      trailer, words.size(), crc_words(covered))};
    end else if (trailer !== model[model.size() - 1]) begin
      problems = {problems, $sformatf(" trailer %032h, expected %032h;", trailer,
                                      model[model.size() - 1])};
    end

    if (problems != "") begin
      fail({where, ":", problems.substr(0, problems.len() - 2)});
    end
  endfunction

  // Chain output, ready held high, so every valid word moves
  always @(posedge core_clk) begin
    if (alone_monitor) begin
      if ($isunknown({alone_down_valid, alone_down_last, alone_capture_ready})) begin
        fail("port alone: down_valid, down_last or capture_ready unknown");
      end else if (alone_down_valid) begin
        alone_words.push_back(alone_down_data);
        if (alone_down_last) begin
          check_alone_record(alone_words);
          alone_words.delete();
        end
      end
    end
  end

  // ==========================================================================
  // TTC driver
  // ==========================================================================
  // Edge k of ttc_clk is at TTC_PHASE + k x TTC_PERIOD. The bench counts
  // bunches from the edge that samples the first marker (bc0_edge), which is
  // the spec's reference of the link latency.

  longint ttc_edge = -1;
  longint bc0_edge = -1;
  bit     marker_enable = 0;
  bit     marker_orbit_reset = 1'b1;
  bit     spy_pending = 0;
  longint spy_command_edge = 0;
  int     burst_edges = 0;     // edges left of a marker, orbit reset and command burst
  real    origin_ns = 0;
  longint origin_index = 0;    // global bunch index of the marker at bc0_edge

  function automatic real ttc_edge_time(input longint edge_number);
    return TTC_PHASE + edge_number * TTC_PERIOD;
  endfunction

  // Bench bunch count of the ttc edge now or next
  function automatic longint ttc_count_now();
    return ttc_edge - bc0_edge;
  endfunction

  always @(posedge ttc_clk) begin
    longint next_edge;
    ttc_edge = ttc_edge + 1;
    next_edge = ttc_edge + 1;
    ttc_bunch_marker <= marker_enable && (bc0_edge >= 0) && (next_edge >= bc0_edge)
                        && (((next_edge - bc0_edge) % BUNCHES) == 0);
    ttc_orbit_reset  <= marker_enable && marker_orbit_reset && (next_edge == bc0_edge);
    ttc_spy_command  <= spy_pending;
    if (spy_pending) begin
      spy_command_edge = next_edge;
    end
    spy_pending = 1'b0;
    // Burst: marker, orbit reset and spy command together on every other
    // edge, so that each command arms the spy at (0, 0) for the next cycle
    if (burst_edges > 0) begin
      ttc_bunch_marker <= burst_edges[0];
      ttc_orbit_reset  <= burst_edges[0];
      ttc_spy_command  <= burst_edges[0];
      burst_edges = burst_edges - 1;
    end
  end

  // ==========================================================================
  // Link streams
  // ==========================================================================
  // Port p sends frame index g (orbit x 3564 + bunch) so that word 0 is sampled
  // at its pins L_link bunches after the ttc edge that sampled the marker of
  // bunch g. The frame number is kept by counting frames, and recomputed from
  // the time only on a rebase.

  data_mode_t data_mode;
  real        port_latency   [PORTS];
  real        latency_extra  [PORTS];
  bit         port_enable    [PORTS];
  bit         port_rebase    [PORTS];
  longint     port_start     [PORTS];
  longint     link_stop      [LINKS];
  longint     link_corrupt   [LINKS];
  int         link_lag       [LINKS];   // bunches a link runs behind its port
  int         corrupt_word   [LINKS];
  longint     pattern_first  [LINKS];   // frames from here to pattern_end: three with a
  longint     pattern_end    [LINKS];   // marker on word 0 only, then one with none
  longint     watch_index    [PORTS];
  real        watch_time     [PORTS];
  frame_t     vector_frames  [longint];
  frame_t     frame_override [longint];   // chosen frames, by index x LINKS + link

  function automatic real frame_due(input int port, input longint index);
    return origin_ns + (index - origin_index + port_latency[port]) * TTC_PERIOD;
  endfunction

  function automatic frame_t link_frame(input int link, input longint index);
    longint key;
    key = index * LINKS + link;
    if (frame_override.exists(key)) begin
      return frame_override[key];
    end
    if (data_mode == DATA_VECTORS) begin
      if (vector_frames.exists(key)) begin
        return vector_frames[key];
      end
      return '0;
    end
    return pattern_frame(data_mode, link, index, seed);
  endfunction

  function automatic logic [32:0] link_word(input int link, input longint index,
                                            input int word, input frame_t frame);
    logic marker;
    if (index >= link_stop[link]) begin
      return '0;
    end
    marker = (word == 0) || ((word == 1) && (bunch_of(index) == 0));
    if ((index >= pattern_first[link]) && (index < pattern_end[link])) begin
      marker = (word == 0) && (((index - pattern_first[link]) % 4) != 0);
    end
    if ((index == link_corrupt[link]) && (word == corrupt_word[link])) begin
      marker = ~marker;
    end
    return {marker, frame[32*word +: 32]};
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : link_drivers
    bit     running       = 1'b0;
    bit     log_next      = 1'b0;
    bit     shift_pending = 1'b0;
    int     word          = 0;
    longint index         = 0;
    longint index_shift   = 0;
    frame_t frames [4];

    always @(posedge rx_clk[p]) begin
      real sample_time;
      if (log_next) begin
        watch_time[p] = $realtime;
        log_next = 1'b0;
      end
      sample_time = $realtime + RX_PERIOD;
      if (!port_enable[p]) begin
        running = 1'b0;
      end else if (!running) begin
        if (sample_time >= frame_due(p, port_start[p]) - RX_PERIOD / 2.0) begin
          running = 1'b1;
          word = 0;
          index = port_start[p];
        end
      end else begin
        word = (word + 1) % 8;
        if (word == 0) begin
          index++;
        end
      end
      if (running && (word == 0)) begin
        // A rebase keeps the count until the new numbering reaches bunch 0,
        // so the aligner's bunch numbers and the bench's agree throughout
        if (port_rebase[p]) begin
          index_shift = origin_index - index
                        + longint'($floor((sample_time - origin_ns) / TTC_PERIOD - port_latency[p] + 0.5));
          shift_pending = 1'b1;
          port_rebase[p] = 1'b0;
        end
        if (shift_pending && (bunch_of(index + index_shift) == 0)) begin
          index = index + index_shift;
          shift_pending = 1'b0;
        end
        for (int i = 0; i < 4; i++) begin
          frames[i] = link_frame(4 * p + i, index - link_lag[4 * p + i]);
        end
      end
      for (int i = 0; i < 4; i++) begin
        port_links[p][i] <= running ? link_word(4 * p + i, index - link_lag[4 * p + i], word,
                                                frames[i]) : '0;
      end
      if (running && (word == 7) && (index == watch_index[p])) begin
        log_next = 1'b1;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  int apb_last_waits = 0;
  bit apb_aborted = 0;
  bit apb_master_reset = 1'b1;    // the master drops an access at apb_rst_n

  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data,
                            output bit error);
    int waits;
    apb_aborted = 1'b0;
    @(posedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write_data;
    @(posedge apb_clk);
    if (!apb_rst_n && apb_master_reset) begin
      apb_aborted = 1'b1;
    end else begin
      apb_penable <= 1'b1;
    end
    waits = 0;
    while (!apb_aborted) begin
      @(posedge apb_clk);
      if (!apb_rst_n && apb_master_reset) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready is %b during an access to 0x%03h", apb_pready, address));
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%03h got no pready in 200 cycles", address));
        break;
      end
    end
    apb_last_waits = waits;
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_aborted) begin
      error = 1'b1;
    end else if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata))) begin
      fail($sformatf("APB access to 0x%03h returned unknown bits", address));
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    check_count++;
    if (error) begin
      fail($sformatf("APB write 0x%08h to 0x%03h got pslverr", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    check_count++;
    if (error) begin
      fail($sformatf("APB read of 0x%03h got pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask,
                            input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", name, address, data & mask,
                     expected & mask));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address,
                                  input logic [31:0] data, input string name);
    logic [31:0] read_data;
    bit          error;
    apb_access(write, address, data, read_data, error);
    check_count++;
    if (!error) begin
      fail($sformatf("%s: %s of 0x%03h got no pslverr", name, write ? "write" : "read", address));
    end
  endtask

  // Poll ID until the crossing answers without an error
  task automatic apb_wait_ready(input int limit);
    logic [31:0] data;
    bit          error;
    for (int i = 0; i < limit; i++) begin
      apb_access(1'b0, REG_ID, 32'd0, data, error);
      if (!error) begin
        if (data !== ID_VALUE) begin
          fail($sformatf("ID reads 0x%08h", data));
        end
        return;
      end
    end
    fail("APB still answers with errors after the resets");
  endtask

  // ==========================================================================
  // Readout monitor
  // ==========================================================================

  typedef struct {
    int     number;
    longint index;
    int     window;
    int     length;
    int     incomplete;
    real    sop_time;
    real    eop_time;
  } event_log_t;

  event_log_t events[$];

  int     ready_mode = 0;        // 0 high, 1 random, 2 random with long stalls, 3 low
  int     ready_percent = 50;
  int     stall_left = 0;
  bit     monitor_enable = 0;
  int     disturb_count = 0;     // core or ro resets so far
  word_t  event_words[$];
  bit     event_open = 0;
  int     event_disturb = 0;
  real    event_sop_time = 0;
  bit     hold_pending = 0;
  int     hold_disturb = 0;
  logic [257:0] hold_beat = '0;
  int     ro_reset_edges = 0;
  longint ro_cycles = 0;
  longint ro_valid_cycles = 0;
  int     partial_events = 0;

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return ($urandom_range(99) < ready_percent);
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(999) < 4) begin
          stall_left = $urandom_range(400, 60);
          return 1'b0;
        end
        return ($urandom_range(99) < ready_percent);
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge ro_clk) begin
    if (!ro_rst_n) begin
      ro_reset_edges++;
    end else begin
      ro_reset_edges = 0;
    end
    if (monitor_enable) begin
      ro_cycles++;
      if (ro_valid === 1'b1) begin
        ro_valid_cycles++;
      end
      if ($isunknown(ro_valid) || (ro_valid && $isunknown({ro_sop, ro_eop}))) begin
        fail("ro_valid, ro_sop or ro_eop unknown after reset");
      end
      if ((ro_reset_edges > 3) && (ro_valid !== 1'b0)) begin
        fail("ro_valid high while ro_rst_n has been low for three ro_clk edges");
      end
      // A core or ro reset drops ro_valid at once, so no hold is owed while
      // either pin is low
      if (!ro_rst_n || !core_rst_n) begin
        hold_pending = 1'b0;
      end
      if (hold_pending && (hold_disturb == disturb_count)) begin
        if ((ro_valid !== 1'b1) || ({ro_sop, ro_eop, ro_data} !== hold_beat)) begin
          fail($sformatf("ro beat changed while ro_ready was low: valid %b sop %b eop %b data %064h, held sop %b eop %b data %064h",
                         ro_valid, ro_sop, ro_eop, ro_data, hold_beat[257], hold_beat[256],
                         hold_beat[255:0]));
        end
      end
      hold_pending = (ro_valid === 1'b1) && !ro_ready && ro_rst_n && core_rst_n;
      if (hold_pending) begin
        stalled_cycles++;
      end
      hold_beat = {ro_sop, ro_eop, ro_data};
      hold_disturb = disturb_count;
      if ((ro_valid === 1'b1) && ro_ready) begin
        take_beat(ro_data, ro_sop, ro_eop);
      end
    end
    ro_ready <= next_ready();
  end

  // MAC reset: a partly received event is discarded
  always @(negedge ro_rst_n) begin
    disturb_count++;
  end

  always @(negedge core_rst_n) begin
    disturb_count++;
  end

  function automatic void take_beat(input logic [255:0] data, input logic sop, input logic eop);
    if (sop && eop) begin
      fail("beat with both ro_sop and ro_eop");
    end
    if (sop) begin
      if (event_open) begin
        if (event_disturb == disturb_count) begin
          fail($sformatf("sop before the eop of the event that started at %0.3f ns", event_sop_time));
        end else begin
          partial_events++;
          note($sformatf("event cut by a reset discarded (%0d words)", event_words.size()));
        end
      end
      event_words.delete();
      event_open = 1'b1;
      event_disturb = disturb_count;
      event_sop_time = $realtime;
    end else if (!event_open) begin
      fail("ro beat outside an event");
      return;
    end
    if (compare_vectors) begin
      if (vector_beat_index >= vector_beat_count) begin
        fail("more beats than the reference vectors hold");
      end else if ({eop, sop, data} !== vector_beats[vector_beat_index][257:0]) begin
        fail($sformatf("beat %0d differs from the reference vectors: sop %b eop %b data 0x%064h, expected sop %b eop %b data 0x%064h",
                       vector_beat_index, sop, eop, data, vector_beats[vector_beat_index][256],
                       vector_beats[vector_beat_index][257], vector_beats[vector_beat_index][255:0]));
      end
      vector_beat_index++;
    end
    event_words.push_back(data[127:0]);
    event_words.push_back(data[255:128]);
    if (eop) begin
      event_open = 1'b0;
      check_event(event_words, event_sop_time, $realtime);
    end
  endfunction

  // ==========================================================================
  // Expected events
  // ==========================================================================

  typedef struct {
    longint index;       // global bunch index of the firing
    real    fire_ns;     // time of the firing ttc cycle
  } firing_t;

  // Allowed record outcomes for a range of links and of firings (by their
  // place in the firing list)
  typedef struct {
    int     link_low;
    int     link_high;
    int     first;
    int     last;
    int     outcomes;     // bit 0 complete, 1 time-out, 2 lock, 3 rx reset
    int     frames_min;   // frames of an incomplete record
    int     frames_max;
  } policy_t;

  localparam int OUTCOME_COMPLETE = 1;
  localparam int OUTCOME_TIMEOUT  = 2;
  localparam int OUTCOME_LOCK     = 4;
  localparam int OUTCOME_RX_RESET = 8;

  firing_t firings[$];
  int      firing_next = 0;
  policy_t policies[$];
  int      window_now = 1;       // w programmed in CONTROL
  int      expected_event = 0;
  bit      event_gap_allowed = 0;
  real     gap_release_ns = 0;
  int      old_expected_event = 0;
  real     restart_grace_ns = -1.0;
  int      incomplete_seen [PORTS];
  int      records_seen    [PORTS];
  longint  stalled_cycles = 0;
  int      events_skipped = 0;
  int      programmed_latency = 40;

  // Window change: events admitted before change_start have the old w,
  // after change_end the new one
  bit      window_change_active = 0;
  int      window_old = 0;
  int      window_new = 0;
  real     window_change_start = 0;
  real     window_change_end = 0;
  bit      window_new_seen = 0;

  int      vector_beat_index = 0;
  logic [259:0] vector_beats [4096];
  int      vector_beat_count = 0;
  bit      compare_vectors = 0;

  localparam int LAST_FIRING = 32'h7FFF_FFFF;

  function automatic void add_policy(input int link_low, input int link_high,
                                     input int first, input int last,
                                     input int outcomes, input int frames_max);
    policy_t policy;
    policy.link_low   = link_low;
    policy.link_high  = link_high;
    policy.first      = first;
    policy.last       = last;
    policy.outcomes   = outcomes;
    policy.frames_min = 0;
    policy.frames_max = frames_max;
    policies.push_back(policy);
  endfunction

  // Incomplete records whose frame count the stimulus fixes exactly
  function automatic void add_policy_exact(input int link_low, input int link_high,
                                           input int first, input int last,
                                           input int outcomes, input int frames);
    add_policy(link_low, link_high, first, last, outcomes, frames);
    policies[policies.size() - 1].frames_min = frames;
  endfunction

  function automatic void record_outcome(input int link, input int firing,
                                         output int outcomes, output int frames_min,
                                         output int frames_max);
    outcomes = OUTCOME_COMPLETE;
    frames_min = 0;
    frames_max = 4;
    foreach (policies[i]) begin
      if ((link >= policies[i].link_low) && (link <= policies[i].link_high)
          && (firing >= policies[i].first) && (firing <= policies[i].last)) begin
        outcomes = policies[i].outcomes;
        frames_min = policies[i].frames_min;
        frames_max = policies[i].frames_max;
      end
    end
  endfunction

  // Spy program: firings from the target on, every spacing bunches
  function automatic void expect_firings(input logic [31:0] orbit, input int bunch,
                                         input int spacing, input int count);
    firing_t firing;
    longint  first;
    first = index_of(orbit, bunch);
    for (int k = 0; k < count; k++) begin
      firing.index = first + longint'(k) * spacing;
      firing.fire_ns = origin_ns + (firing.index - origin_index + 1) * TTC_PERIOD;
      firings.push_back(firing);
    end
  endfunction

  // Firings not yet reached are withdrawn (spy disarmed or restarted)
  function automatic void withdraw_firings(input real after_ns);
    int keep;
    keep = firings.size();
    for (int i = firing_next; i < firings.size(); i++) begin
      if (firings[i].fire_ns > after_ns) begin
        keep = i;
        break;
      end
    end
    while (firings.size() > keep) begin
      void'(firings.pop_back());
    end
  endfunction

  function automatic int window_allowed(input real fire_ns, input int window);
    real admit_ns;
    if (!window_change_active) begin
      return (window == window_now);
    end
    // Admission is D after the token reaches the core, a few cycles after the firing
    admit_ns = fire_ns + 2.0 * TTC_PERIOD + (programmed_latency - 4) * 25.0 * core_period;
    if (admit_ns < window_change_start - 60.0) begin
      return (window == window_old);
    end
    if (admit_ns > window_change_end + 60.0) begin
      return (window == window_new);
    end
    return (window == window_old) || (window == window_new);
  endfunction

  function automatic void check_event(input word_queue_t words, input real sop_time,
                                      input real eop_time);
    word_t       header;
    int          number;
    logic [31:0] orbit;
    int          bunch;
    int          window;
    int          length;
    int          incomplete;
    int          position;
    int          found;
    longint      index;
    int          counted;
    event_log_t  entry;
    word_queue_t body;
    word_t       trailer;
    string       tag;
    bit          number_checked;

    check_count++;
    number_checked = 1'b0;
    if (words.size() < 66) begin
      fail($sformatf("event of %0d words, shorter than the shortest event", words.size()));
      return;
    end
    header     = words[0];
    number     = int'(header[127:112]);
    orbit      = header[111:80];
    bunch      = int'(header[79:68]);
    window     = int'(header[67:66]) + 1;
    length     = int'(header[65:54]);
    incomplete = int'(header[53:48]);
    tag = $sformatf("event %0d (orbit %0d bunch %0d)", number, orbit, bunch);
    index = index_of(orbit, bunch);

    if (header[47:0] != '0) begin
      fail($sformatf("%s: header bits 47:0 are 0x%012h", tag, header[47:0]));
    end
    if (length != words.size()) begin
      fail($sformatf("%s: header length %0d, %0d words received", tag, length, words.size()));
    end

    // Event number in sequence, restarted by a core reset, with a gap after
    // a readout reset
    if ((sop_time < restart_grace_ns) && (number == (old_expected_event & 16'hFFFF))) begin
      old_expected_event = number + 1;
      number_checked = 1'b1;
    end else if (number != (expected_event & 16'hFFFF)) begin
      if (event_gap_allowed && (number > expected_event)) begin
        events_skipped += number - expected_event;
      end else begin
        fail($sformatf("%s: event number %0d expected", tag, expected_event));
      end
    end
    if (!number_checked) begin
      expected_event = number + 1;
    end
    if (event_gap_allowed && (sop_time > gap_release_ns)) begin
      event_gap_allowed = 1'b0;
    end

    // A firing of the spy program, in firing order
    found = -1;
    for (int i = firing_next; i < firings.size(); i++) begin
      if (firings[i].index == index) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("%s: no pending firing at this orbit and bunch", tag));
    end else begin
      firing_next = found + 1;
      if (window_allowed(firings[found].fire_ns, window) == 0) begin
        fail($sformatf("%s: window %0d is not the one admitted with the token", tag, window));
      end
      if (window_change_active) begin
        if (window == window_new && window_new != window_old) begin
          window_new_seen = 1'b1;
        end else if (window_new_seen) begin
          fail($sformatf("%s: old window %0d after the new one", tag, window));
        end
      end
    end

    // Records in link order
    position = 1;
    counted = 0;
    for (int link = 0; link < LINKS; link++) begin
      word_t       record_head;
      word_t       record_trailer;
      int          frames;
      int          status;
      int          outcomes;
      int          frames_min;
      int          frames_max;
      int          outcome_bit;
      int          payload_words;
      string       problem;
      frame_queue_t captured;
      frame_queue_t decoded;
      word_queue_t expected;
      if (position >= words.size() - 1) begin
        fail($sformatf("%s: ends inside link %0d", tag, link));
        return;
      end
      record_head = words[position];
      frames = int'(record_head[60:58]);
      status = int'(record_head[57:55]);
      if ((record_head[127:112] != 16'(number)) || (record_head[111:80] != orbit)
          || (record_head[79:68] != 12'(bunch)) || (record_head[67:63] != 5'(link))
          || (record_head[62:61] != 2'(window - 1)) || (record_head[54:0] != '0)) begin
        fail($sformatf("%s link %0d: record header 0x%032h", tag, link, record_head));
        return;
      end
      case (status)
        0:       outcome_bit = OUTCOME_COMPLETE;
        1:       outcome_bit = OUTCOME_TIMEOUT;
        2:       outcome_bit = OUTCOME_LOCK;
        4:       outcome_bit = OUTCOME_RX_RESET;
        default: outcome_bit = 0;
      endcase
      record_outcome(link, found, outcomes, frames_min, frames_max);
      if ((outcome_bit & outcomes) == 0) begin
        fail($sformatf("%s link %0d: status %0d with %0d frames, allowed outcomes 0x%0h", tag,
                       link, status, frames, outcomes));
      end
      if ((status == 0) && (frames != window)) begin
        fail($sformatf("%s link %0d: complete with %0d frames of %0d", tag, link, frames, window));
      end
      if ((status != 0) && ((frames >= window) || (frames > frames_max)
                            || (frames < frames_min))) begin
        fail($sformatf("%s link %0d: incomplete (status %0d) with %0d frames, %0d to %0d expected",
                       tag, link, status, frames, frames_min, frames_max));
      end
      records_seen[link / 4]++;
      if (status != 0) begin
        counted++;
        incomplete_seen[link / 4]++;
      end

      // Payload read back through the frames field, then the trailer after it
      payload_words = decode_payload(words, position + 1, frames, decoded, problem);
      if ((payload_words < 0) || (position + 1 + payload_words >= words.size())) begin
        fail($sformatf("%s link %0d: the event ends inside the payload of %0d frames", tag,
                       link, frames));
        return;
      end
      if (problem != "") begin
        fail($sformatf("%s link %0d: payload of %0d frames, %s", tag, link, frames, problem));
      end
      record_trailer = words[position + 1 + payload_words];
      if ((record_trailer[127:36] != '0) || (record_trailer[35:32] != 4'(2 + payload_words))) begin
        fail($sformatf("%s link %0d: %0d payload words for %0d frames, trailer 0x%032h", tag,
                       link, payload_words, frames, record_trailer));
        return;
      end
      for (int k = 0; k < frames; k++) begin
        captured.push_back(link_frame(link, index + k));
        if (decoded[k] !== captured[k]) begin
          fail($sformatf("%s link %0d: frame %0d (bunch %0d) reads 0x%064h, sent 0x%064h", tag,
                         link, k, bunch_of(index + k), decoded[k], captured[k]));
        end
      end

      // Whole record, CRC included
      expected = build_record(number, orbit, bunch, link, window, status, captured);
      for (int i = 0; i < expected.size(); i++) begin
        if ((position + i >= words.size()) || (words[position + i] !== expected[i])) begin
          fail($sformatf("%s link %0d word %0d: 0x%032h, expected 0x%032h", tag, link, i,
                         (position + i < words.size()) ? words[position + i] : '0, expected[i]));
          return;
        end
      end
      position += 2 + payload_words;
    end

    // Pad and trailer
    if (((position + 1) % 2) != 0) begin
      if (words[position] != '0) begin
        fail($sformatf("%s: pad word 0x%032h", tag, words[position]));
      end
      position++;
    end
    if (position != words.size() - 1) begin
      fail($sformatf("%s: %0d words after the records, 1 expected", tag, words.size() - position));
      return;
    end
    for (int i = 0; i < position; i++) begin
      body.push_back(words[i]);
    end
    trailer = event_trailer(number, body);
    if (words[position] !== trailer) begin
      fail($sformatf("%s: trailer 0x%032h, expected 0x%032h", tag, words[position], trailer));
    end
    if (incomplete != counted) begin
      fail($sformatf("%s: header counts %0d incomplete records, %0d found", tag, incomplete,
                     counted));
    end

    entry.number     = number;
    entry.index      = index;
    entry.window     = window;
    entry.length     = words.size();
    entry.incomplete = counted;
    entry.sop_time   = sop_time;
    entry.eop_time   = eop_time;
    events.push_back(entry);
  endfunction

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  // Releases every reset, starts the marker and the links, and waits for APB
  task automatic start_run(input int latency, input int window, input data_mode_t mode,
                           input real link_offset);
    real release_ns;
    data_mode = mode;
    programmed_latency = latency;
    window_now = window;
    for (int p = 0; p < PORTS; p++) begin
      port_latency[p] = latency + link_offset + latency_extra[p];
    end
    release_ns = 260.0;
    #(release_ns - 10.0 - $realtime);
    if ({ro_valid, ro_sop, ro_eop, apb_pready, apb_pslverr} !== 5'b0) begin
      fail($sformatf("after the resets ro_valid, ro_sop, ro_eop, apb_pready, apb_pslverr = %b",
                     {ro_valid, ro_sop, ro_eop, apb_pready, apb_pslverr}));
    end
    #(release_ns - $realtime);
    core_rst_n = 1'b1;
    ttc_rst_n  = 1'b1;
    ro_rst_n   = 1'b1;
    apb_rst_n  = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      rx_rst_n[p] = 1'b1;
    end
    monitor_enable = 1'b1;

    // Marker edge, then links from about 14 bunches ahead of their bunch 0
    bc0_edge = longint'($ceil((420.0 - TTC_PHASE) / TTC_PERIOD));
    origin_ns = ttc_edge_time(bc0_edge);
    marker_enable = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      port_start[p] = origin_index - 14;
      while (frame_due(p, port_start[p]) < release_ns + 20.0) begin
        port_start[p]++;
      end
      if (port_start[p] > origin_index - 6) begin
        fail($sformatf("port %0d starts at bunch index %0d, too late to lock", p, port_start[p]));
      end
      port_enable[p] = 1'b1;
    end
    apb_wait_ready(50);
    if (test_name != "apb") begin
      apb_write(REG_LINK_LATENCY, 32'(latency));
      apb_write(REG_CONTROL, 32'(window - 1));
    end
  endtask

  // Target written as four registers, then the acknowledge awaited
  task automatic program_spy(input logic [31:0] orbit, input int bunch, input int spacing,
                             input int count);
    logic [31:0] status;
    apb_write(REG_SPY_ORBIT, orbit);
    apb_write(REG_SPY_BUNCH, 32'(bunch));
    apb_write(REG_SPY_SPACING, 32'(spacing));
    apb_write(REG_SPY_COUNT, 32'(count));
    wait_spy_acknowledged();
  endtask

  task automatic wait_spy_acknowledged();
    logic [31:0] status;
    for (int i = 0; i < 100; i++) begin
      apb_read(REG_SPY_STATUS, status);
      if (status[1:0] == 2'b01) begin
        return;
      end
    end
    fail($sformatf("SPY_STATUS stays 0x%08h, the target copy is never acknowledged", status));
  endtask

  // Command in the next ttc cycle; the firings of the target are expected
  task automatic spy_command(input logic [31:0] orbit, input int bunch, input int spacing,
                             input int count, output int first_firing);
    @(posedge ttc_clk);
    withdraw_firings($realtime);
    first_firing = firings.size();
    spy_pending = 1'b1;
    @(posedge ttc_clk);
    @(posedge ttc_clk);
    if (index_of(orbit, bunch) - origin_index < spy_command_edge - bc0_edge + 3) begin
      fail($sformatf("spy command at bunch %0d comes too late for target %0d",
                     spy_command_edge - bc0_edge, bunch));
    end
    expect_firings(orbit, bunch, spacing, count);
  endtask

  // First target bunch that a command issued now can still reach
  function automatic int next_target(input int lead);
    return int'(ttc_count_now()) + lead;
  endfunction

  task automatic wait_ttc_count(input longint count);
    while (ttc_count_now() < count) begin
      @(posedge ttc_clk);
    end
  endtask

  task automatic wait_ns(input real duration);
    #(duration);
  endtask

  // Waits until the number of events received reaches a count
  task automatic wait_events(input int count, input real limit_ns);
    real end_ns;
    end_ns = $realtime + limit_ns;
    while ((events.size() < count) && ($realtime < end_ns)) begin
      @(posedge ro_clk);
    end
    if (events.size() < count) begin
      fail($sformatf("%0d events received, %0d expected", events.size(), count));
    end
  endtask

  // Waits until the readout has been quiet for a while
  task automatic wait_quiet(input real quiet_ns, input real limit_ns);
    real end_ns;
    real last_ns;
    int  seen;
    end_ns = $realtime + limit_ns;
    seen = events.size();
    last_ns = $realtime;
    while ($realtime < end_ns) begin
      @(posedge ro_clk);
      if ((events.size() != seen) || event_open) begin
        seen = events.size();
        last_ns = $realtime;
      end else if ($realtime - last_ns > quiet_ns) begin
        return;
      end
    end
    fail("readout never went quiet");
  endtask

  // Counters of the top, read at the end of a run
  typedef struct {
    int ttc_drops;
    int queue_drops;
    int admit_drops;
    int admitted;
    int sent;
    int tokens;
  } counters_t;

  task automatic read_counters(output counters_t counters);
    logic [31:0] data;
    apb_read(REG_TTC_DROPS, data);
    counters.ttc_drops = int'(data[15:0]);
    apb_read(REG_QUEUE_DROPS, data);
    counters.queue_drops = int'(data[15:0]);
    apb_read(REG_ADMIT_DROPS, data);
    counters.admit_drops = int'(data[15:0]);
    apb_read(REG_EVENTS_ADMITTED, data);
    counters.admitted = int'(data[15:0]);
    apb_read(REG_EVENTS_SENT, data);
    counters.sent = int'(data[15:0]);
    apb_read(REG_TOKENS_RECEIVED, data);
    counters.tokens = int'(data[15:0]);
    note($sformatf("firings %0d, tokens %0d, TTC drops %0d, queue drops %0d, admit drops %0d, admitted %0d, sent %0d, received %0d",
                   firings.size(), counters.tokens, counters.ttc_drops, counters.queue_drops,
                   counters.admit_drops, counters.admitted, counters.sent, events.size()));
  endtask

  // Every firing is an event or a drop, and every admitted event arrived
  task automatic check_accounting(input int fired, input int received, input bit ttc_drops_zero);
    counters_t counters;
    read_counters(counters);
    check_count++;
    if (counters.tokens + counters.ttc_drops != fired) begin
      fail($sformatf("tokens %0d + TTC drops %0d != firings %0d", counters.tokens,
                     counters.ttc_drops, fired));
    end
    if (counters.admitted + counters.queue_drops + counters.admit_drops != counters.tokens) begin
      fail($sformatf("admitted %0d + queue drops %0d + admit drops %0d != tokens %0d",
                     counters.admitted, counters.queue_drops, counters.admit_drops,
                     counters.tokens));
    end
    if (counters.admitted != received) begin
      fail($sformatf("EVENTS_ADMITTED %0d, events received %0d", counters.admitted, received));
    end
    if (counters.sent != received) begin
      fail($sformatf("EVENTS_SENT %0d, events received %0d", counters.sent, received));
    end
    if (ttc_drops_zero && (counters.ttc_drops != 0)) begin
      fail($sformatf("TTC_DROPS %0d at a spacing of four or more", counters.ttc_drops));
    end
  endtask

  // Port counters after a run in which every record was complete
  task automatic check_ports_clean(input int records_each);
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0] base;
      base = PORT_BASE + 12'(p) * 12'h100;
      apb_expect(base + PREG_PORT_ID, 32'h7, 32'(p), $sformatf("port %0d PORT_ID", p));
      apb_expect(base + PREG_LINK_STATUS, 32'hFF, 32'hFF, $sformatf("port %0d LINK_STATUS", p));
      apb_expect(base + PREG_ALIGN_01, 32'hFFFF_FFFF, 0, $sformatf("port %0d ALIGN_ERRORS_01", p));
      apb_expect(base + PREG_ALIGN_23, 32'hFFFF_FFFF, 0, $sformatf("port %0d ALIGN_ERRORS_23", p));
      apb_expect(base + PREG_INCOMPLETE, 32'hFFFF, 0, $sformatf("port %0d INCOMPLETE_RECORDS", p));
      apb_expect(base + PREG_RECORDS_SENT, 32'hFFFF, 32'(records_each),
                 $sformatf("port %0d RECORDS_SENT", p));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload
  task automatic run_workload();
    int          bunch;
    int          count;
    int          first;
    int          last;
    real         span_ns;
    real         words;
    real         rate;
    longint      low_cycles;
    real         start_ns;
    start_run(40, 4, DATA_SPARSE, 0.5);
    count = 140;
    bunch = next_target(36);
    program_spy(0, bunch, 4, count);
    spy_command(0, bunch, 4, count, first);
    wait_ttc_count(bunch + 4 * count + 40);
    wait_quiet(1500.0, 20000.0);

    // Rate over the events read while the builder was kept full
    first = 5;
    last = events.size() - 8;
    if (last - first < 10) begin
      fail($sformatf("only %0d events, too few to measure the rate", events.size()));
    end else begin
      words = 0;
      for (int i = first; i <= last; i++) begin
        words += events[i].length;
      end
      span_ns = events[last].eop_time - events[first].sop_time + RO_PERIOD;
      rate = words / (span_ns / core_period);
      $display("FIGURE readout_words_per_cycle %0.5f", rate);
      note($sformatf("rate window %0.1f ns (%0.0f core cycles), events %0d to %0d, %0.0f words",
                     span_ns, span_ns / core_period, first, last, words));
      if (span_ns / core_period < 10000.0) begin
        fail($sformatf("rate window of %0.0f core cycles is shorter than 10,000",
                       span_ns / core_period));
      end
      if (rate < 0.78) begin
        fail($sformatf("readout_words_per_cycle %0.5f below 0.78", rate));
      end
    end
    $display("FIGURE cycles %0d", longint'($realtime / core_period));
    check_accounting(count, events.size(), 1'b1);
    check_ports_clean(4 * events.size());
  endtask

  // ==========================================================================
  // Reset pulses with their expected outcomes
  // ==========================================================================

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // Links are rebased on the counters that a ttc reset restarted. The links
  // take 2.5 bunches more than programmed, in the middle of the specified
  // range, to cover the reset synchronizer.
  task automatic rebase_ttc(input longint zero_edge);
    bc0_edge = zero_edge;
    origin_ns = ttc_edge_time(zero_edge);
    origin_index = 0;
    for (int p = 0; p < PORTS; p++) begin
      port_latency[p] = programmed_latency + 2.5 + latency_extra[p];
      port_rebase[p] = 1'b1;
    end
    // Relocked links regain a valid bunch number at the new bunch-0 frame
    add_policy(0, LINKS - 1, firings.size(), LAST_FIRING, OUTCOME_COMPLETE, 4);
  endtask

  task automatic ttc_reset_pulse(input real length);
    real    start;
    longint zero_edge;
    start = $realtime;
    ttc_rst_n = 1'b0;
    withdraw_firings(start + 3.0 * TTC_PERIOD);
    #(length);
    ttc_rst_n = 1'b1;
    // Counters show 0 in the cycle after the first edge past the release
    zero_edge = longint'($ceil(($realtime - TTC_PHASE) / TTC_PERIOD));
    rebase_ttc(zero_edge);
    note($sformatf("ttc reset %0.1f ns, counters restart at edge %0d", length, zero_edge));
  endtask

  // All events in progress are lost and the numbers restart. Links are out of
  // lock until the next bunch-0 frame, which no run reaches.
  task automatic core_reset_pulse(input real length);
    real start;
    start = $realtime;
    core_rst_n = 1'b0;
    old_expected_event = expected_event;
    expected_event = 0;
    restart_grace_ns = start + 20.0;
    withdraw_firings(start);
    #(length);
    core_rst_n = 1'b1;
    window_now = 1;
    programmed_latency = 40;
    add_policy(0, LINKS - 1, firings.size(), LAST_FIRING, OUTCOME_LOCK, 0);
    note($sformatf("core reset %0.1f ns", length));
  endtask

  // Windows open during the reset close with the rx reset status, later ones
  // with the lock status and no frames
  task automatic rx_reset_pulse(input int port, input real length);
    real start;
    start = $realtime;
    rx_rst_n[port] = 1'b0;
    #(length);
    rx_rst_n[port] = 1'b1;
    rx_reset_policy(port, start, $realtime);
    note($sformatf("rx reset of port %0d, %0.1f ns", port, length));
  endtask

  // Events in the readout FIFO are lost; the MAC drops a partial event
  task automatic ro_reset_pulse(input real length);
    ro_rst_n = 1'b0;
    event_gap_allowed = 1'b1;
    gap_release_ns = 1.0e12;
    #(length);
    ro_rst_n = 1'b1;
    gap_release_ns = $realtime;
    note($sformatf("ro reset %0.1f ns", length));
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_rst_n = 1'b0;
    #(length);
    apb_rst_n = 1'b1;
    note($sformatf("apb reset %0.1f ns", length));
  endtask

  // Access in the first apb_clk cycle after a reset, performed normally
  task automatic apb_first_read(input logic [11:0] address, input logic [31:0] mask,
                                input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit          error;
    apb_access(1'b0, address, 32'd0, data, error);
    check_count++;
    if (error) begin
      fail($sformatf("%s: first read after the reset ends with an error", name));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: first read after the reset gives 0x%08h, expected 0x%08h", name,
                     data & mask, expected & mask));
    end
    if (apb_last_waits > 13) begin
      fail($sformatf("%s: first access after the reset took %0d wait states", name,
                     apb_last_waits));
    end
  endtask

  // Register values after a core reset
  task automatic check_core_reset_values(input bit links_invalid);
    apb_expect(REG_CONTROL, 32'h3, 0, "CONTROL after core reset");
    apb_expect(REG_LINK_LATENCY, 32'h3FF, 40, "LINK_LATENCY after core reset");
    apb_expect(REG_SPY_ORBIT, 32'hFFFF_FFFF, 0, "SPY_ORBIT after core reset");
    apb_expect(REG_SPY_BUNCH, 32'hFFF, 0, "SPY_BUNCH after core reset");
    apb_expect(REG_SPY_SPACING, 32'hFFF, 4, "SPY_SPACING after core reset");
    apb_expect(REG_SPY_COUNT, 32'hFFFF, 1, "SPY_COUNT after core reset");
    apb_expect(REG_SPY_STATUS, 32'h1, 0, "SPY_STATUS after core reset");
    apb_expect(REG_QUEUE_DROPS, 32'hFFFF, 0, "QUEUE_DROPS after core reset");
    apb_expect(REG_ADMIT_DROPS, 32'hFFFF, 0, "ADMIT_DROPS after core reset");
    apb_expect(REG_EVENTS_ADMITTED, 32'hFFFF, 0, "EVENTS_ADMITTED after core reset");
    apb_expect(REG_EVENTS_SENT, 32'hFFFF, 0, "EVENTS_SENT after core reset");
    apb_expect(REG_TOKENS_RECEIVED, 32'hFFFF, 0, "TOKENS_RECEIVED after core reset");
    apb_expect(REG_BUILDER_STATUS, 32'h1_FFFF, 32'h1_0000, "BUILDER_STATUS after core reset");
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0] base;
      base = PORT_BASE + 12'(p) * 12'h100;
      apb_expect(base + PREG_TIMEOUT, 32'hFFFF, 1000, $sformatf("port %0d CAPTURE_TIMEOUT", p));
      apb_expect(base + PREG_RECORDS_SENT, 32'hFFFF, 0, $sformatf("port %0d RECORDS_SENT", p));
      // The end ports of the chain in full
      if ((p == 0) || (p == PORTS - 1)) begin
        apb_expect(base + PREG_INCOMPLETE, 32'hFFFF, 0, $sformatf("port %0d INCOMPLETE_RECORDS", p));
        apb_expect(base + PREG_ALIGN_01, 32'hFFFF_FFFF, 0, $sformatf("port %0d ALIGN_ERRORS_01", p));
        apb_expect(base + PREG_ALIGN_23, 32'hFFFF_FFFF, 0, $sformatf("port %0d ALIGN_ERRORS_23", p));
      end
      if (links_invalid) begin
        apb_expect(base + PREG_LINK_STATUS, 32'hF0, 0, $sformatf("port %0d bunch valid", p));
      end
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Idle-chain latency: port 0 last in one event, port 7 last in the next
  task automatic run_latency();
    int  bunch;
    int  first;
    real delta_port0;
    real delta_port7;
    real difference;
    latency_extra[0] = 10.0;
    latency_extra[7] = 5.0;
    start_run(16, 1, DATA_ZERO, 0.5);
    bunch = next_target(36);
    program_spy(0, bunch, 40, 2);
    spy_command(0, bunch, 40, 2, first);
    watch_index[0] = index_of(0, bunch);
    watch_index[7] = index_of(0, bunch + 40);

    // Port 0 stops after the first window and is out of lock at the second token
    for (int n = 0; n < 4; n++) begin
      link_stop[n] = index_of(0, bunch + 12);
    end
    add_policy(0, 3, first + 1, first + 1, OUTCOME_LOCK, 0);
    wait_events(2, 6000.0);
    if (events.size() >= 2) begin
      delta_port0 = events[0].sop_time - watch_time[0];
      delta_port7 = events[1].sop_time - watch_time[7];
      difference = (delta_port0 - delta_port7) / core_period;
      note($sformatf("word 7 to sop: port 0 last %0.3f ns, port 7 last %0.3f ns", delta_port0,
                     delta_port7));
      $display("FIGURE chain_latency_difference_cycles %0.3f", difference);
      check_count++;
      if ((difference < 14.0 - 3.6) || (difference > 14.0 + 3.6)) begin
        fail($sformatf("latency difference %0.3f cycles, 14 +- 3.6 expected", difference));
      end
    end
    wait_quiet(500.0, 3000.0);
    check_accounting(2, events.size(), 1'b1);
  endtask

  // Spacing limit and drop accounting
  task automatic run_spacing();
    int          bunch;
    int          first;
    int          admit_drops;
    logic [31:0] data;
    int refused [6] = '{3, 2, 1, 0, 3564, 4095};
    start_run(16, 1, DATA_SPARSE, 0.5);
    apb_expect(REG_SPY_SPACING, 32'hFFFF_FFFF, 4, "SPY_SPACING reset value");
    foreach (refused[i]) begin
      apb_expect_error(1'b1, REG_SPY_SPACING, 32'(refused[i]), "illegal spacing");
      apb_expect(REG_SPY_SPACING, 32'hFFFF_FFFF, 4, "SPY_SPACING after a refused write");
    end
    // The readout held, so that the ring fills at w = 1
    ready_mode = 3;
    bunch = next_target(36);
    program_spy(0, bunch, 4, 18);
    spy_command(0, bunch, 4, 18, first);
    apb_expect_error(1'b1, REG_SPY_SPACING, 32'd3, "spacing 3 while armed");
    apb_expect(REG_SPY_SPACING, 32'hFFFF_FFFF, 4, "SPY_SPACING after a refused write");
    wait_ttc_count(bunch + 4 * 18 + 30);
    apb_expect(REG_TTC_DROPS, 32'hFFFF, 0, "TTC_DROPS at a spacing of four");
    apb_read(REG_BUILDER_STATUS, data);
    note($sformatf("%0d events in the builder, %0d free ring words with the readout held",
                   data[4:0], data[16:5]));
    if (data[16:5] >= 160) begin
      fail($sformatf("%0d free ring words with the readout held, the ring is not full",
                     data[16:5]));
    end
    apb_read(REG_ADMIT_DROPS, data);
    admit_drops = int'(data[15:0]);

    // Firings two bunches apart: 20 commands, each with a marker and an orbit
    // reset, arm the spy at orbit 0, bunch 0 for one firing in the next cycle.
    // Each firing that follows a sent token by two cycles finds the crossing
    // busy, so 10 are sent and 10 are counted as TTC drops. The full ring
    // drops the 10 tokens at admission, so no event follows.
    program_spy(0, 0, 4, 1);
    burst_edges = 2 * 20;
    wait (burst_edges == 0);
    wait_ns(2000.0);
    apb_expect(REG_TTC_DROPS, 32'hFFFF, 10, "TTC_DROPS after 20 firings two bunches apart");
    apb_expect(REG_ADMIT_DROPS, 32'hFFFF, 32'(admit_drops + 10),
               "ADMIT_DROPS after 10 tokens at a full ring");
    ready_mode = 0;
    wait_quiet(1000.0, 10000.0);
    check_accounting(18 + 20, events.size(), 1'b0);
  endtask

  // Window change with tokens in flight
  task automatic run_window_change();
    int bunch;
    int first;
    int count;
    int old_events;
    start_run(16, 1, DATA_SPARSE, 0.5);
    // The readout is held so that regions at w = 1 fill the ring
    ready_mode = 3;
    count = 28;
    bunch = next_target(36);
    program_spy(0, bunch, 4, count);
    spy_command(0, bunch, 4, count, first);
    wait_ttc_count(bunch + 40 + 14);
    window_change_active = 1'b1;
    window_old = 1;
    window_new = 4;
    window_change_start = $realtime;
    apb_write(REG_CONTROL, 32'd3);
    window_change_end = $realtime;
    window_now = 4;
    wait_ns(600.0);
    ready_mode = 0;
    wait_ttc_count(bunch + 4 * count + 30);
    wait_quiet(1500.0, 20000.0);
    check_accounting(count, events.size(), 1'b1);
    old_events = 0;
    foreach (events[i]) begin
      if (events[i].window == 1) begin
        old_events++;
      end
    end
    note($sformatf("%0d events at w = 1, %0d at w = 4", old_events, events.size() - old_events));
    if ((old_events == 0) || !window_new_seen) begin
      fail("the run did not see events at both windows");
    end
  endtask

  // One port's links eight bunches ahead of the others, full frames
  task automatic run_early_port();
    int bunch;
    int first;
    int count;
    for (int p = 0; p < PORTS - 1; p++) begin
      latency_extra[p] = 8.0;
    end
    start_run(16, 4, DATA_FULL, 0.5);
    count = 12;
    bunch = next_target(36);
    program_spy(0, bunch, 4, count);
    spy_command(0, bunch, 4, count, first);
    wait_ttc_count(bunch + 4 * count + 40);
    wait_quiet(1500.0, 20000.0);
    check_accounting(count, events.size(), 1'b1);
    if (events.size() < 4) begin
      fail($sformatf("%0d events, too few for records of several events to interleave",
                     events.size()));
    end
    check_ports_clean(4 * events.size());
    link_fifo_slow_read();
    check_ports_clean(4 * events.size());
  endtask

  // At the stated clocks a link FIFO's write side finds two words unread
  // whenever it writes. With core_clk 25% slow, still faster than the links,
  // it finds three in about half the rx_clk cycles, and every link must keep
  // its lock. Nothing else happens while the clock is slow.
  task automatic link_fifo_slow_read();
    note("core_clk at 1.25 times its period, links streaming");
    core_stretch = 1.25;
    wait_ns(3000.0);
    core_stretch = 1.0;
    wait_ns(50.0);
  endtask

  // Readout stalls and chain back-pressure
  task automatic run_backpressure();
    int          bunch;
    int          first;
    int          count;
    logic [31:0] data;
    start_run(16, 1, DATA_MIXED, 0.5);

    // The readout held first, so that more than eight events at w = 1 wait
    // in the builder and event slots are reused while others are full
    ready_mode = 3;
    count = 120;
    bunch = next_target(36);
    program_spy(0, bunch, 4, count);
    spy_command(0, bunch, 4, count, first);
    wait_ttc_count(bunch + 4 * 16 + 14);
    apb_read(REG_BUILDER_STATUS, data);
    note($sformatf("%0d events in the builder with the readout held", data[4:0]));
    if (data[4:0] < 9) begin
      fail($sformatf("only %0d events in the builder with the readout held", data[4:0]));
    end
    ready_mode = 2;
    ready_percent = 40;
    wait_ttc_count(bunch + 4 * count + 30);
    wait_quiet(3000.0, 30000.0);
    note($sformatf("%0d ro_clk cycles stalled with ro_valid high", stalled_cycles));
    if (stalled_cycles < 500) begin
      fail("the readout was hardly stalled");
    end
    check_accounting(count, events.size(), 1'b1);
    check_ports_clean(4 * events.size());
    // Slots s and s + 8 held events together while the builder was full only
    // if the slots were reused beyond event 24
    if (events.size() < 26) begin
      fail($sformatf("only %0d events, the event slots were not reused while full",
                     events.size()));
    end
    orbit_end();
  endtask

  // End of orbit 0 at w = 4 and a spacing of 5, with a count large enough to
  // run on. The spy fires at bunches 3557 and 3562 of orbit 0 and goes on at
  // bunches 3 and 8 of orbit 1. The window of bunch 3562 holds bunches 3562,
  // 3563, 0 and 1, and every record of it must be complete.
  task automatic orbit_end();
    int  first;
    int  received_before;
    real start_ns;
    start_ns = $realtime;
    received_before = events.size();
    ready_mode = 0;
    apb_write(REG_CONTROL, 32'd3);
    window_now = 4;
    program_spy(0, 3557, 5, 1000);
    spy_command(0, 3557, 5, 1000, first);

    // A count written while armed waits for the next command, and the run
    // goes on. The command after bunch 8 of orbit 1 disarms the spy.
    apb_write(REG_SPY_COUNT, 32'd0);
    wait_spy_acknowledged();
    wait_until(firings[first + 3].fire_ns + 0.5 * TTC_PERIOD);
    spy_disarm();
    wait_quiet(1000.0, 5000.0);

    check_count++;
    if (events.size() != received_before + 4) begin
      fail($sformatf("%0d events across the orbit end, 4 expected", events.size() - received_before));
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (events[received_before + k].index != index_of(0, 3557) + 5 * k) begin
          fail($sformatf("event %0d across the orbit end is orbit %0d bunch %0d", k,
                         events[received_before + k].index / BUNCHES,
                         bunch_of(events[received_before + k].index)));
        end
      end
    end
    check_accounting(firings.size(), events.size(), 1'b1);
    note($sformatf("orbit end phase from %0.0f ns to %0.0f ns", start_ns, $realtime));
  endtask

  // A command with SPY_COUNT = 0 disarms the spy; firings after it are not
  // expected
  task automatic spy_disarm();
    @(posedge ttc_clk);
    withdraw_firings($realtime);
    spy_pending = 1'b1;
    @(posedge ttc_clk);
    @(posedge ttc_clk);
  endtask

  // Link loss, loss of lock and rx reset in mid-window, and a time-out
  task automatic run_link_loss();
    int     bunch;
    int     first;
    int     count;
    int     spacing;
    longint index;
    logic [31:0] data;
    link_lag[0] = 20;
    start_run(16, 4, DATA_SPARSE, 0.5);
    count = 11;
    spacing = 32;

    // Firings 0 to 3, one in each capture slot, with time-outs restored
    // once the fourth token has latched them. Every window of ports 1 to 7
    // closes at a time-out shorter than the window. Port 0's time-out of 400
    // cycles ends between the last frames of links 1 to 3 and the first of
    // link 0, 20 bunches behind, so only link 0's record is timed out.
    apb_write(PORT_BASE + PREG_TIMEOUT, 32'd400);
    for (int p = 1; p < PORTS; p++) begin
      apb_write(PORT_BASE + 12'(p) * 12'h100 + PREG_TIMEOUT, 32'd100);
    end
    bunch = next_target(36);
    program_spy(0, bunch, spacing, count);
    spy_command(0, bunch, spacing, count, first);
    add_policy(4, LINKS - 1, first, first + 3, OUTCOME_TIMEOUT, 3);
    add_policy_exact(0, 0, first, first + 3, OUTCOME_TIMEOUT, 0);
    wait_until(firings[first + 3].fire_ns + 17.0 * TTC_PERIOD);
    for (int p = 0; p < PORTS; p++) begin
      apb_write(PORT_BASE + 12'(p) * 12'h100 + PREG_TIMEOUT, 32'd1000);
    end
    if ($realtime > firings[first + 4].fire_ns + 13.0 * TTC_PERIOD) begin
      fail("time-outs restored too late for the next firing");
    end

    // The firings below are numbered from the last time-out firing
    first = first + 3;
    index = index_of(0, bunch) + 3 * spacing;

    // Firing 1: link 5 stops after two frames of its window
    link_stop[5] = index + spacing + 2;
    add_policy_exact(5, 5, first + 1, first + 1, OUTCOME_LOCK, 2);
    add_policy(5, 5, first + 2, LAST_FIRING, OUTCOME_LOCK, 0);

    // Firing 2: a marker on word 4 of the third frame of link 10
    link_corrupt[10] = index + 2 * spacing + 2;
    corrupt_word[10] = 4;
    add_policy_exact(10, 10, first + 2, first + 2, OUTCOME_LOCK, 2);
    add_policy(10, 10, first + 3, LAST_FIRING, OUTCOME_LOCK, 0);

    // Firings 4 and 6: an empty frame is a frame captured. Link 17 stops
    // after two frames with one channel each, link 18 after the same two
    // and an empty third, so that both payloads are the same word and only
    // the frames field of the header tells them apart.
    for (int k = 0; k < 2; k++) begin
      frame_t frame;
      frame = '0;
      frame[16 * (3 + 7 * k) +: 16] = (k == 0) ? 16'h1234 : 16'hBEEF;
      frame_override[(index + 4 * spacing + k) * LINKS + 17] = frame;
      frame_override[(index + 6 * spacing + k) * LINKS + 18] = frame;
    end
    frame_override[(index + 6 * spacing + 2) * LINKS + 18] = '0;
    link_stop[17] = index + 4 * spacing + 2;
    link_stop[18] = index + 6 * spacing + 3;
    add_policy_exact(17, 17, first + 4, first + 4, OUTCOME_LOCK, 2);
    add_policy(17, 17, first + 5, LAST_FIRING, OUTCOME_LOCK, 0);
    add_policy_exact(18, 18, first + 6, first + 6, OUTCOME_LOCK, 3);
    add_policy(18, 18, first + 7, LAST_FIRING, OUTCOME_LOCK, 0);

    // Firing 3: port 6's rx side reset while word 4 of its second frame arrives
    add_policy(24, 27, first + 3, first + 3, OUTCOME_RX_RESET, 2);
    add_policy(24, 27, first + 4, LAST_FIRING, OUTCOME_LOCK, 0);
    wait_until(frame_due(6, index + 3 * spacing + 1) + 4.0 * RX_PERIOD - RX_PERIOD / 2.0);
    rx_rst_n[6] = 1'b0;
    #(RX_RESET_NS);
    rx_rst_n[6] = 1'b1;

    // Firing 5: port 3 with a time-out shorter than its window. A token
    // reaches the ports about 14 bunches after its firing and latches the
    // time-out then.
    add_policy(12, 15, first + 5, first + 5, OUTCOME_TIMEOUT, 3);
    wait_until(firings[first + 5].fire_ns - 8.0 * TTC_PERIOD);
    apb_write(PORT_BASE + 12'h300 + PREG_TIMEOUT, 32'd100);
    wait_until(firings[first + 5].fire_ns + 20.0 * TTC_PERIOD);
    apb_write(PORT_BASE + 12'h300 + PREG_TIMEOUT, 32'd1000);

    // Firing 7: link 0 runs 20 bunches behind the other links of port 0,
    // and port 0's time-out of 400 cycles ends between the other links'
    // last frames and link 0's first. Only link 0 has frames missing, so
    // only its record is timed out.
    add_policy_exact(0, 0, first + 7, first + 7, OUTCOME_TIMEOUT, 0);
    wait_until(firings[first + 7].fire_ns - 8.0 * TTC_PERIOD);
    apb_write(PORT_BASE + PREG_TIMEOUT, 32'd400);
    wait_until(firings[first + 7].fire_ns + 20.0 * TTC_PERIOD);
    apb_write(PORT_BASE + PREG_TIMEOUT, 32'd1000);
    wait_events(count, 4000.0);
    wait_quiet(500.0, 3000.0);
    check_accounting(count, events.size(), 1'b1);

    // Port counters
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0] base;
      logic [7:0]  status;
      base = PORT_BASE + 12'(p) * 12'h100;
      case (p)
        1:       status = 8'hDD;
        2:       status = 8'hBF;
        4:       status = 8'h99;
        6:       status = 8'h0F;
        default: status = 8'hFF;
      endcase
      apb_expect(base + PREG_LINK_STATUS, 32'hFF, 32'(status), $sformatf("port %0d LINK_STATUS", p));
      apb_expect(base + PREG_ALIGN_01, 32'hFFFF_FFFF,
                 ((p == 1) || (p == 4)) ? 32'h0001_0000 : 32'h0,
                 $sformatf("port %0d ALIGN_ERRORS_01", p));
      apb_expect(base + PREG_ALIGN_23, 32'hFFFF_FFFF,
                 ((p == 2) || (p == 4)) ? 32'h0000_0001 : 32'h0,
                 $sformatf("port %0d ALIGN_ERRORS_23", p));
      apb_expect(base + PREG_INCOMPLETE, 32'hFFFF, 32'(incomplete_seen[p]),
                 $sformatf("port %0d INCOMPLETE_RECORDS", p));
      apb_expect(base + PREG_RECORDS_SENT, 32'hFFFF, 32'(records_seen[p]),
                 $sformatf("port %0d RECORDS_SENT", p));
    end
    if (events.size() != count) begin
      fail($sformatf("%0d events of %0d firings", events.size(), count));
    end
  endtask

  // ttc reset and core reset while armed
  task automatic run_spy_reset();
    int target;
    int first;
    start_run(16, 1, DATA_SPARSE, 0.5);

    // ttc reset alone while armed, with an even number of target writes
    target = next_target(80);
    program_spy(0, target, 4, 1);
    spy_command(0, target, 4, 1, first);
    wait_ns(100.0);
    ttc_reset_pulse(TTC_RESET_NS);
    apb_expect(REG_TTC_DROPS, 32'hFFFF, 0, "TTC_DROPS after ttc reset");
    wait_spy_acknowledged();
    spy_command(0, target, 4, 1, first);
    wait_events(1, 6000.0);

    // core reset alone while armed, then the target written again
    target = next_target(60);
    program_spy(0, target, 4, 1);
    spy_command(0, target, 4, 1, first);
    wait_ns(100.0);
    core_reset_pulse(CORE_RESET_NS);
    apb_wait_ready(50);
    check_core_reset_values(1'b1);
    apb_write(REG_LINK_LATENCY, 32'd16);
    programmed_latency = 16;
    target = next_target(44);
    program_spy(0, target, 4, 1);
    spy_command(0, target, 4, 1, first);
    wait_events(2, 6000.0);
    if ((events.size() >= 2) && (events[1].number != 0)) begin
      fail($sformatf("first event after the core reset is event %0d", events[1].number));
    end
    wait_quiet(500.0, 3000.0);
  endtask

  // APB accesses, wait states and error responses
  task automatic run_apb();
    logic [31:0] data;
    logic [11:0] unmapped [13] = '{12'h044, 12'h048, 12'h0FC, 12'h100, 12'h400, 12'h7FC,
                                   12'h820, 12'h8FC, 12'hA40, 12'hFFC, 12'h001, 12'h006,
                                   12'h813};
    real         release_ns;
    bit          error;
    logic [11:0] read_only [11] = '{REG_ID, REG_SPY_STATUS, REG_TTC_DROPS, REG_QUEUE_DROPS,
                                    REG_ADMIT_DROPS, REG_EVENTS_ADMITTED, REG_EVENTS_SENT,
                                    REG_TOKENS_RECEIVED, REG_BUILDER_STATUS, 12'h800, 12'hF04};
    int bunch;
    int first;
    longint      pattern_index;
    logic [31:0] align_before;
    logic [31:0] align_before_23;
    start_run(40, 1, DATA_SPARSE, 0.5);

    // Reset values
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL");
    apb_expect(REG_LINK_LATENCY, 32'hFFFF_FFFF, 40, "LINK_LATENCY");
    apb_expect(REG_SPY_ORBIT, 32'hFFFF_FFFF, 0, "SPY_ORBIT");
    apb_expect(REG_SPY_BUNCH, 32'hFFFF_FFFF, 0, "SPY_BUNCH");
    apb_expect(REG_SPY_SPACING, 32'hFFFF_FFFF, 4, "SPY_SPACING");
    apb_expect(REG_SPY_COUNT, 32'hFFFF_FFFF, 1, "SPY_COUNT");
    apb_expect(REG_SPY_STATUS, 32'hFFFF_FFFF, 0, "SPY_STATUS");
    apb_expect(REG_TTC_DROPS, 32'hFFFF_FFFF, 0, "TTC_DROPS");
    apb_expect(REG_QUEUE_DROPS, 32'hFFFF_FFFF, 0, "QUEUE_DROPS");
    apb_expect(REG_ADMIT_DROPS, 32'hFFFF_FFFF, 0, "ADMIT_DROPS");
    apb_expect(REG_EVENTS_ADMITTED, 32'hFFFF_FFFF, 0, "EVENTS_ADMITTED");
    apb_expect(REG_EVENTS_SENT, 32'hFFFF_FFFF, 0, "EVENTS_SENT");
    apb_expect(REG_TOKENS_RECEIVED, 32'hFFFF_FFFF, 0, "TOKENS_RECEIVED");
    apb_expect(REG_BUILDER_STATUS, 32'hFFFF_FFFF, 32'h1_0000, "BUILDER_STATUS");
    apb_expect(REG_ERRORS, 32'hFFFF_FFFF, 0, "ERRORS");

    // Wait states: pready is registered, and comes within 2 to 10 cycles
    for (int i = 0; i < 6; i++) begin
      apb_read(REG_ID, data);
      check_count++;
      if ((apb_last_waits < 1) || (apb_last_waits > 9)) begin
        fail($sformatf("access phase of %0d apb_clk cycles", apb_last_waits + 1));
      end
      repeat (i) @(posedge apb_clk);
    end

    // Writes and read-back, with illegal values refused
    apb_write(REG_CONTROL, 32'd2);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 2, "CONTROL");
    apb_write(REG_CONTROL, 32'd0);
    apb_write(REG_LINK_LATENCY, 32'd5);
    apb_expect(REG_LINK_LATENCY, 32'hFFFF_FFFF, 5, "LINK_LATENCY");
    apb_write(REG_LINK_LATENCY, 32'd1023);
    apb_expect(REG_LINK_LATENCY, 32'hFFFF_FFFF, 1023, "LINK_LATENCY");
    apb_expect_error(1'b1, REG_LINK_LATENCY, 32'd4, "LINK_LATENCY 4");
    apb_expect_error(1'b1, REG_LINK_LATENCY, 32'd0, "LINK_LATENCY 0");
    apb_expect_error(1'b1, REG_LINK_LATENCY, 32'd1024, "LINK_LATENCY 1024");
    apb_expect(REG_LINK_LATENCY, 32'hFFFF_FFFF, 1023, "LINK_LATENCY after refused writes");
    apb_write(REG_LINK_LATENCY, 32'd40);
    apb_write(REG_SPY_ORBIT, 32'hA5C3_0F96);
    apb_expect(REG_SPY_ORBIT, 32'hFFFF_FFFF, 32'hA5C3_0F96, "SPY_ORBIT");
    apb_write(REG_SPY_BUNCH, 32'd3563);
    apb_expect(REG_SPY_BUNCH, 32'hFFFF_FFFF, 3563, "SPY_BUNCH");
    apb_expect_error(1'b1, REG_SPY_BUNCH, 32'd3564, "SPY_BUNCH 3564");
    apb_expect_error(1'b1, REG_SPY_BUNCH, 32'd4095, "SPY_BUNCH 4095");
    apb_expect(REG_SPY_BUNCH, 32'hFFFF_FFFF, 3563, "SPY_BUNCH after refused writes");
    apb_write(REG_SPY_SPACING, 32'd3563);
    apb_expect(REG_SPY_SPACING, 32'hFFFF_FFFF, 3563, "SPY_SPACING");
    apb_expect_error(1'b1, REG_SPY_SPACING, 32'd3, "SPY_SPACING 3");
    apb_expect_error(1'b1, REG_SPY_SPACING, 32'd3564, "SPY_SPACING 3564");
    apb_expect(REG_SPY_SPACING, 32'hFFFF_FFFF, 3563, "SPY_SPACING after refused writes");
    apb_write(REG_SPY_COUNT, 32'hFFFF_BEEF);
    apb_expect(REG_SPY_COUNT, 32'hFFFF_FFFF, 32'hBEEF, "SPY_COUNT");

    // Bits outside the fields read as 0; range checks take the whole word
    apb_write(REG_CONTROL, 32'hFFFF_FFFD);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 1, "CONTROL written with all upper bits");
    apb_write(REG_CONTROL, 32'd0);
    apb_expect_error(1'b1, REG_SPY_BUNCH, 32'h0001_0005, "SPY_BUNCH with an upper bit");
    apb_expect_error(1'b1, REG_SPY_SPACING, 32'h8000_0010, "SPY_SPACING with an upper bit");
    apb_expect_error(1'b1, PORT_BASE + PREG_TIMEOUT, 32'h0001_0000, "CAPTURE_TIMEOUT 65536");
    apb_expect(REG_SPY_BUNCH, 32'hFFFF_FFFF, 3563, "SPY_BUNCH after refused writes");

    // Unmapped addresses, read-only and write-only registers
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 0, "unmapped read");
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    foreach (read_only[i]) begin
      apb_expect_error(1'b1, read_only[i], 32'h1234_5678, "write to a read-only register");
    end
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a refused write");
    apb_expect_error(1'b0, REG_COUNTER_CLEAR, 0, "read of COUNTER_CLEAR");

    // Port registers of every port
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0] base;
      base = PORT_BASE + 12'(p) * 12'h100;
      apb_expect(base + PREG_PORT_ID, 32'hFFFF_FFFF, 32'(p), $sformatf("port %0d PORT_ID", p));
      apb_expect(base + PREG_TIMEOUT, 32'hFFFF_FFFF, 1000, $sformatf("port %0d CAPTURE_TIMEOUT", p));
      apb_write(base + PREG_TIMEOUT, 32'(2000 + 111 * p));
      apb_expect_error(1'b1, base + PREG_TIMEOUT, 32'd63, $sformatf("port %0d timeout 63", p));
      apb_expect_error(1'b1, base + PREG_PORT_ID, 32'd7, $sformatf("port %0d PORT_ID write", p));
      apb_expect_error(1'b1, base + PREG_LINK_STATUS, 32'd0, $sformatf("port %0d LINK_STATUS write", p));
      apb_expect_error(1'b1, base + PREG_RECORDS_SENT, 32'd0, $sformatf("port %0d RECORDS_SENT write", p));
      apb_expect_error(1'b0, base + PREG_COUNTER_CLEAR, 0, $sformatf("port %0d COUNTER_CLEAR read", p));
      apb_expect_error(1'b0, base + 12'h20, 0, $sformatf("port %0d offset 0x20", p));
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0] base;
      base = PORT_BASE + 12'(p) * 12'h100;
      apb_expect(base + PREG_TIMEOUT, 32'hFFFF_FFFF, 32'(2000 + 111 * p),
                 $sformatf("port %0d CAPTURE_TIMEOUT", p));
      apb_expect(base + PREG_LINK_STATUS, 32'hFFFF_FFFF, 32'hFF, $sformatf("port %0d LINK_STATUS", p));
      apb_write(base + PREG_TIMEOUT, 32'd1000);
    end

    // A few events, then the counters and their clear
    apb_write(REG_SPY_SPACING, 32'd8);
    apb_write(REG_SPY_ORBIT, 32'd0);
    bunch = next_target(36);
    apb_write(REG_SPY_BUNCH, 32'(bunch));
    apb_write(REG_SPY_COUNT, 32'd3);
    wait_spy_acknowledged();
    spy_command(0, bunch, 8, 3, first);
    wait_events(3, 5000.0);
    wait_quiet(300.0, 2000.0);
    apb_expect(REG_EVENTS_ADMITTED, 32'hFFFF_FFFF, 3, "EVENTS_ADMITTED");
    apb_expect(REG_EVENTS_SENT, 32'hFFFF_FFFF, 3, "EVENTS_SENT");
    apb_expect(REG_TOKENS_RECEIVED, 32'hFFFF_FFFF, 3, "TOKENS_RECEIVED");
    apb_expect(REG_BUILDER_STATUS, 32'hFFFF_FFFF, 32'h1_0000, "BUILDER_STATUS when idle");
    apb_expect(PORT_BASE + 12'h500 + PREG_RECORDS_SENT, 32'hFFFF_FFFF, 12, "port 5 RECORDS_SENT");
    apb_write(PORT_BASE + 12'h500 + PREG_COUNTER_CLEAR, 32'h4);
    apb_expect(PORT_BASE + 12'h500 + PREG_RECORDS_SENT, 32'hFFFF_FFFF, 0, "port 5 RECORDS_SENT cleared");
    apb_expect(PORT_BASE + 12'h400 + PREG_RECORDS_SENT, 32'hFFFF_FFFF, 12, "port 4 RECORDS_SENT");
    apb_write(REG_COUNTER_CLEAR, 32'h1);
    apb_expect(REG_EVENTS_ADMITTED, 32'hFFFF_FFFF, 0, "EVENTS_ADMITTED cleared");
    apb_expect(REG_EVENTS_SENT, 32'hFFFF_FFFF, 0, "EVENTS_SENT cleared");
    apb_expect(REG_TOKENS_RECEIVED, 32'hFFFF_FFFF, 0, "TOKENS_RECEIVED cleared");
    latency_lowered();

    // Lock count: links 1 and 2 of port 2 (links 9 and 10) repeat three good
    // frames with a marker on word 0 only and one frame with no marker. The
    // first unmarked frame drops the lock and counts one alignment error;
    // after that neither link has four good frames in a row, so both stay out
    // of lock and count no more errors. The registers are read while the
    // pattern runs.
    apb_read(PORT_BASE + 12'h200 + PREG_ALIGN_01, align_before);
    apb_read(PORT_BASE + 12'h200 + PREG_ALIGN_23, align_before_23);
    pattern_index = link_drivers[2].index + 2;
    pattern_first[9]  = pattern_index;
    pattern_first[10] = pattern_index;
    wait_until(frame_due(2, pattern_index + 20));
    apb_expect(PORT_BASE + 12'h200 + PREG_LINK_STATUS, 32'h6, 32'h0,
               "port 2 links 1 and 2 locked under three good frames in four");
    apb_expect(PORT_BASE + 12'h200 + PREG_ALIGN_01, 32'hFFFF_FFFF, align_before + 32'h0001_0000,
               "port 2 ALIGN_ERRORS_01 under three good frames in four");
    apb_expect(PORT_BASE + 12'h200 + PREG_ALIGN_23, 32'hFFFF_FFFF, align_before_23 + 32'h0000_0001,
               "port 2 ALIGN_ERRORS_23 under three good frames in four");
    pattern_end[9]  = link_drivers[2].index + 1;
    pattern_end[10] = pattern_end[9];

    // The normal stream relocks both links; their bunch numbers stay invalid
    // until the next bunch-0 frame, so bits 5 and 6 are not checked
    wait_until(frame_due(2, pattern_end[9] + 8));
    apb_expect(PORT_BASE + 12'h200 + PREG_LINK_STATUS, 32'h9F, 32'h9F,
               "port 2 LINK_STATUS after the lock-count pattern");
    apb_expect(PORT_BASE + 12'h200 + PREG_ALIGN_01, 32'hFFFF_FFFF, align_before + 32'h0001_0000,
               "port 2 ALIGN_ERRORS_01 after the lock-count pattern");
    apb_expect(PORT_BASE + 12'h200 + PREG_ALIGN_23, 32'hFFFF_FFFF, align_before_23 + 32'h0000_0001,
               "port 2 ALIGN_ERRORS_23 after the lock-count pattern");

    // An access that starts during the apb reset waits and is performed
    apb_master_reset = 1'b0;
    apb_rst_n = 1'b0;
    #(30.0);
    fork
      apb_access(1'b0, REG_SPY_COUNT, 32'd0, data, error);
      begin
        #(APB_RESET_NS);
        apb_rst_n = 1'b1;
        release_ns = $realtime;
      end
    join
    apb_master_reset = 1'b1;
    check_count++;
    if (error || (data != 32'd3)) begin
      fail($sformatf("access during the apb reset: error %b, data 0x%08h", error, data));
    end
    if ($realtime > release_ns + 13.5 * APB_PERIOD) begin
      fail($sformatf("access during the apb reset ended %0.1f ns after the release",
                     $realtime - release_ns));
    end

    // Accesses while the core side is in reset end with an error
    core_rst_n = 1'b0;
    #(60.0);
    apb_expect_error(1'b0, REG_ID, 0, "read during core reset");
    apb_expect_error(1'b1, REG_CONTROL, 32'd1, "write during core reset");
    wait_until($realtime + 10.0);
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    apb_wait_ready(50);
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 0, "CONTROL after a write refused in reset");
    apb_expect(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after core reset");
  endtask

  // LINK_LATENCY lowered from 40 to 10 with nine tokens queued at w = 4. They
  // fall due together and are decided 8 cycles apart, so the first four
  // take every port's four capture slots and the next five find
  // capture_ready low. Counters were cleared just before.
  task automatic latency_lowered();
    int        bunch;
    int        first;
    int        count;
    int        received_before;
    real       write_end;
    counters_t counters;
    received_before = events.size();
    apb_write(REG_CONTROL, 32'd3);
    window_now = 4;
    count = 12;
    bunch = next_target(36);
    program_spy(0, bunch, 4, count);
    spy_command(0, bunch, 4, count, first);

    // The ninth token is crossing and the first is not yet due. A token
    // reaches the queue no sooner than two ttc_clk cycles after its firing
    // cycle starts, and the register has changed when the write ends.
    wait_until(firings[first + 8].fire_ns + 1.5 * TTC_PERIOD);
    apb_write(REG_LINK_LATENCY, 32'd10);
    write_end = $realtime;
    programmed_latency = 10;
    note($sformatf("LINK_LATENCY 10 written %0.1f ns after the first firing",
                   write_end - firings[first].fire_ns));
    if (write_end > firings[first].fire_ns + 2.0 * TTC_PERIOD + 36.0 * 25.0 * core_period) begin
      fail("LINK_LATENCY written after the first queued token fell due");
    end
    wait_ttc_count(bunch + 4 * count + 50);
    wait_quiet(1000.0, 10000.0);
    check_accounting(count, events.size() - received_before, 1'b1);
    read_counters(counters);
    check_count++;
    if ((counters.admitted < 4) || (counters.admit_drops < 5)) begin
      fail($sformatf("%0d admitted and %0d dropped at admission, at least 4 and 5 expected",
                     counters.admitted, counters.admit_drops));
    end
    for (int k = 0; k < 4; k++) begin
      if ((received_before + k < events.size())
          && (events[received_before + k].index != firings[first + k].index)) begin
        fail($sformatf("event %0d after the latency write is bunch %0d, firing %0d at bunch %0d expected",
                       k, bunch_of(events[received_before + k].index), k,
                       bunch_of(firings[first + k].index)));
      end
    end
    if ((received_before + 4 < events.size())
        && (events[received_before + 4].index <= firings[first + 8].index)) begin
      fail($sformatf("a token that was due with four slots taken became event %0d",
                     events[received_before + 4].number));
    end

    // Settings of the rest of the run
    apb_write(REG_LINK_LATENCY, 32'd40);
    programmed_latency = 40;
    apb_write(REG_CONTROL, 32'd0);
    window_now = 1;
    apb_write(REG_SPY_COUNT, 32'd3);
    wait_spy_acknowledged();
  endtask

  // Reference model vectors
  task automatic run_vectors();
    logic [31:0] config_values [8];
    logic [256:0] frames_file [8192];
    int     count;
    int     window;
    int     spacing;
    logic [31:0] orbit;
    int     bunch;
    int     latency;
    int     first;
    int     line;
    longint index;
    for (int i = 0; i < 8; i++) begin
      config_values[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 8192; i++) begin
      frames_file[i] = {1'b1, 256'd0};
    end
    for (int i = 0; i < 4096; i++) begin
      vector_beats[i] = {2'b11, 258'd0};
    end
    $readmemh("tests/cases/vectors_config.hex", config_values);
    $readmemh("tests/cases/vectors_frames.hex", frames_file);
    $readmemh("tests/cases/vectors_beats.hex", vector_beats);
    count   = int'(config_values[0]);
    window  = int'(config_values[1]) + 1;
    spacing = int'(config_values[2]);
    orbit   = config_values[3];
    bunch   = int'(config_values[4]);
    latency = int'(config_values[5]);
    vector_beat_count = 0;
    while ((vector_beat_count < 4096) && (vector_beats[vector_beat_count][259:258] != 2'b11)) begin
      vector_beat_count++;
    end
    note($sformatf("vectors: %0d events, w %0d, spacing %0d, orbit %0d, bunch %0d, latency %0d, %0d beats",
                   count, window, spacing, orbit, bunch, latency, vector_beat_count));
    if ((count < 1) || (count > 64) || (window > 4) || (orbit > 1) || (latency < 5)
        || (latency > 200) || (vector_beat_count == 0)) begin
      fail("vector configuration out of the range this run replays");
      return;
    end
    if (frames_file[count * LINKS * window - 1][256] !== 1'b0) begin
      fail("vectors_frames.hex holds fewer frames than the configuration needs");
      return;
    end

    // Frames at the triggered bunches, zero elsewhere
    line = 0;
    for (int e = 0; e < count; e++) begin
      index = index_of(orbit, bunch) + longint'(e) * spacing;
      for (int n = 0; n < LINKS; n++) begin
        for (int k = 0; k < window; k++) begin
          vector_frames[(index + k) * LINKS + n] = frames_file[line][255:0];
          line++;
        end
      end
    end

    // The first marker without an orbit reset starts orbit 1
    marker_orbit_reset = (orbit == 0);
    origin_index = longint'(orbit) * BUNCHES;
    compare_vectors = 1'b1;
    start_run(latency, window, DATA_VECTORS, 0.5);
    program_spy(orbit, bunch, spacing, count);
    spy_command(orbit, bunch, spacing, count, first);
    wait_events(count, 8000.0 + count * 1000.0);
    wait_quiet(500.0, 3000.0);
    if (vector_beat_index != vector_beat_count) begin
      fail($sformatf("%0d beats received, the vectors hold %0d", vector_beat_index,
                     vector_beat_count));
    end
    check_accounting(count, events.size(), 1'b1);
  endtask

  // First firing in the list that is still ahead by the given time
  function automatic int next_firing(input real ahead_ns);
    for (int i = firing_next; i < firings.size(); i++) begin
      if (firings[i].fire_ns > $realtime + ahead_ns) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Each reset alone in mid-traffic, then an access in the first cycle after it
  task automatic run_reset_each();
    int          bunch;
    int          first;
    int          lost;
    int          target;
    int          seen_before;
    longint      index;
    logic [31:0] data;
    bit          error;
    start_run(16, 2, DATA_SPARSE, 0.5);
    bunch = next_target(36);
    program_spy(0, bunch, 6, 1000);
    spy_command(0, bunch, 6, 1000, first);
    wait_events(3, 4000.0);

    // ro reset while an event streams; the next event must start with sop
    while (!event_open) begin
      @(posedge ro_clk);
    end
    lost = partial_events + events_skipped;
    ro_reset_pulse(RO_RESET_NS);
    seen_before = events.size();
    wait_events(seen_before + 2, 3000.0);
    lost = partial_events + events_skipped - lost;
    note($sformatf("%0d events lost to the readout reset", lost));
    if (lost == 0) begin
      fail("the readout reset cut no event");
    end
    apb_expect(REG_ERRORS, 32'h3, (lost > 0) ? 32'h2 : 32'h0, "ERRORS after a readout reset");
    apb_write(REG_ERRORS, 32'h2);
    apb_expect(REG_ERRORS, 32'h3, 0, "ERRORS after its clear");

    // rx reset of port 2 in mid-window and of port 5 at the start of a window
    target = next_firing(300.0);
    index = firings[target].index;
    wait_until(frame_due(2, index + 1) + 2.5 * RX_PERIOD);
    rx_rst_n[2] = 1'b0;
    #(RX_RESET_NS);
    rx_rst_n[2] = 1'b1;
    apb_first_read(PORT_BASE + 12'h200 + PREG_LINK_STATUS, 32'hFF, 32'h0, "port 2 LINK_STATUS");
    rx_reset_policy(2, $realtime - RX_RESET_NS, $realtime);
    target = next_firing(300.0);
    index = firings[target].index;
    wait_until(frame_due(5, index) - RX_PERIOD);
    rx_rst_n[5] = 1'b0;
    #(RX_RESET_NS);
    rx_rst_n[5] = 1'b1;
    apb_first_read(PORT_BASE + 12'h500 + PREG_LINK_STATUS, 32'hFF, 32'h0, "port 5 LINK_STATUS");
    rx_reset_policy(5, $realtime - RX_RESET_NS, $realtime);
    seen_before = events.size();
    wait_events(seen_before + 3, 3000.0);
    apb_expect(PORT_BASE + 12'h200 + PREG_ALIGN_01, 32'hFFFF_FFFF, 0, "port 2 ALIGN_ERRORS_01");
    apb_expect(PORT_BASE + 12'h200 + PREG_ALIGN_23, 32'hFFFF_FFFF, 0, "port 2 ALIGN_ERRORS_23");
    apb_expect(PORT_BASE + 12'h500 + PREG_ALIGN_01, 32'hFFFF_FFFF, 0, "port 5 ALIGN_ERRORS_01");
    apb_expect(PORT_BASE + 12'h500 + PREG_ALIGN_23, 32'hFFFF_FFFF, 0, "port 5 ALIGN_ERRORS_23");

    // apb reset during a register write: performed whole or not at all
    fork
      apb_access(1'b1, PORT_BASE + PREG_TIMEOUT, 32'd1234, data, error);
      begin
        @(posedge apb_clk);
        @(posedge apb_clk);
        #(3.0);
        apb_reset_pulse(APB_RESET_NS);
      end
    join
    apb_first_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_wait_ready(50);
    apb_read(PORT_BASE + PREG_TIMEOUT, data);
    check_count++;
    if ((data != 1000) && (data != 1234)) begin
      fail($sformatf("CAPTURE_TIMEOUT reads %0d after an apb reset during its write", data));
    end
    apb_expect(REG_LINK_LATENCY, 32'hFFFF_FFFF, 16, "LINK_LATENCY after apb reset");
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, 1, "CONTROL after apb reset");

    // ttc reset in mid-traffic
    ttc_reset_pulse(TTC_RESET_NS);
    apb_first_read(REG_TTC_DROPS, 32'hFFFF, 0, "TTC_DROPS");
    wait_spy_acknowledged();
    bunch = next_target(36);
    program_spy(0, bunch, 6, 1000);
    spy_command(0, bunch, 6, 1000, first);
    seen_before = events.size();
    wait_events(seen_before + 3, 4000.0);

    // core reset in mid-traffic, then a write in the first cycle after it
    while (!event_open) begin
      @(posedge ro_clk);
    end
    core_reset_pulse(CORE_RESET_NS);
    apb_access(1'b1, REG_CONTROL, 32'd2, data, error);
    check_count++;
    if (error) begin
      fail("write in the first cycle after the core reset ends with an error");
    end
    apb_expect(REG_CONTROL, 32'hFFFF_FFFF, error ? 32'd0 : 32'd2, "CONTROL after the first write");
    apb_write(REG_CONTROL, 32'd0);
    check_core_reset_values(1'b1);
    apb_write(REG_LINK_LATENCY, 32'd16);
    programmed_latency = 16;
    bunch = next_target(36);
    program_spy(0, bunch, 6, 2);
    spy_command(0, bunch, 6, 2, first);
    seen_before = events.size();
    wait_events(seen_before + 2, 3000.0);
    if ((events.size() >= seen_before + 1) && (events[seen_before].number != 0)) begin
      fail($sformatf("first event after the core reset is event %0d", events[seen_before].number));
    end
    wait_quiet(500.0, 3000.0);
  endtask

  // Record outcomes of a port around an rx reset between start and stop
  function automatic void rx_reset_policy(input int port, input real start, input real stop);
    real window_end;
    real admit;
    for (int i = firing_next; i < firings.size(); i++) begin
      window_end = firings[i].fire_ns + (port_latency[port] + window_now + 2.0) * TTC_PERIOD;
      admit = firings[i].fire_ns + 3.0 * TTC_PERIOD + (programmed_latency - 4) * 25.0 * core_period;
      if (window_end < start) begin
        continue;
      end
      if (admit > stop + 150.0) begin
        add_policy(4 * port, 4 * port + 3, i, i, OUTCOME_LOCK, 0);
      end else begin
        add_policy(4 * port, 4 * port + 3, i, i,
                   OUTCOME_COMPLETE | OUTCOME_RX_RESET | OUTCOME_LOCK, window_now - 1);
      end
    end
    add_policy(4 * port, 4 * port + 3, firings.size(), LAST_FIRING, OUTCOME_LOCK, 0);
  endfunction

  // Resets at their minimum lengths: alone at each cycle of a transfer
  // between clocks, and all together from random traffic
  task automatic run_reset_min();
    int          bunch;
    int          first;
    int          target;
    int          seen_before;
    int          lost;
    longint      index;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit          error;
    real         offset;
    real         finish_ns;
    real         reset_start;
    real         reset_end;
    real         assert_at [13];
    real         length [13];
    real         now;
    start_run(16, 2, DATA_SPARSE, 0.5);
    ready_mode = 1;
    ready_percent = 70;
    bunch = next_target(36);
    program_spy(0, bunch, 5, 4000);
    spy_command(0, bunch, 5, 4000, first);
    wait_events(2, 4000.0);

    // apb reset at each apb_clk cycle of a register write
    old_value = 1000;
    for (int k = 0; k < 6; k++) begin
      value = 1001 + k;
      offset = k * APB_PERIOD + $urandom_range(900) / 100.0;
      fork
        apb_access(1'b1, PORT_BASE + PREG_TIMEOUT, value, data, error);
        begin
          @(posedge apb_clk);
          #(offset);
          apb_reset_pulse(APB_RESET_NS);
        end
      join
      apb_first_read(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
      apb_wait_ready(50);
      apb_read(PORT_BASE + PREG_TIMEOUT, data);
      check_count++;
      if ((data != old_value) && (data != value)) begin
        fail($sformatf("CAPTURE_TIMEOUT reads %0d after an apb reset during a write of %0d over %0d",
                       data, value, old_value));
      end
      old_value = data;
      wait_ns(APB_RESET_NS);
    end

    // ttc reset at each ttc_clk cycle of the token handshake
    for (int k = 0; k < 4; k++) begin
      target = next_firing(2.0 * TTC_PERIOD);
      if (target < 0) begin
        fail("no firing ahead for the token crossing sweep");
        break;
      end
      wait_until(firings[target].fire_ns + k * TTC_PERIOD + $urandom_range(2400) / 100.0);
      ttc_reset_pulse(TTC_RESET_NS);
      wait_spy_acknowledged();
      bunch = next_target(36);
      program_spy(0, bunch, 5, 4000);
      spy_command(0, bunch, 5, 4000, first);
    end
    seen_before = events.size();
    wait_events(seen_before + 2, 3000.0);

    // rx FIFO writes: each port reset at a different word of a frame
    for (int p = 0; p < PORTS; p++) begin
      index = origin_index + longint'($floor(($realtime - origin_ns) / TTC_PERIOD - port_latency[p])) + 2;
      wait_until(frame_due(p, index) + (p - 0.5) * RX_PERIOD + $urandom_range(300) / 100.0);
      reset_start = $realtime;
      rx_rst_n[p] = 1'b0;
      #(RX_RESET_NS);
      rx_rst_n[p] = 1'b1;
      rx_reset_policy(p, reset_start, $realtime);
      wait_ns(10.0 + $urandom_range(4000) / 100.0);
    end
    seen_before = events.size();
    wait_events(seen_before + 2, 3000.0);

    // Readout: ro reset at four phases of a beat stream
    lost = partial_events + events_skipped;
    for (int k = 0; k < 4; k++) begin
      while (!event_open) begin
        @(posedge ro_clk);
      end
      #(k * RO_PERIOD / 4.0 + $urandom_range(500) / 100.0);
      ro_reset_pulse(RO_RESET_NS);
      wait_ns(RO_RESET_NS + $urandom_range(5000) / 100.0);
    end
    seen_before = events.size();
    wait_events(seen_before + 2, 3000.0);
    lost = partial_events + events_skipped - lost;
    apb_expect(REG_ERRORS, 32'h2, (lost > 0) ? 32'h2 : 32'h0, "ERRORS after readout resets");
    apb_write(REG_ERRORS, 32'h2);

    // core reset at each apb_clk cycle of a register write
    for (int k = 0; k < 3; k++) begin
      fork
        begin
          apb_access(1'b1, REG_CONTROL, 32'd3, data, error);
          finish_ns = $realtime;
        end
        begin
          @(posedge apb_clk);
          #(k * APB_PERIOD + $urandom_range(900) / 100.0);
          reset_start = $realtime;
          core_reset_pulse(CORE_RESET_NS);
          reset_end = $realtime;
        end
      join
      apb_wait_ready(50);
      value = (!error && (finish_ns > reset_end)) ? 32'd3 : 32'd0;
      apb_expect(REG_CONTROL, 32'hFFFF_FFFF, value, "CONTROL after a core reset during its write");
      wait_ns(CORE_RESET_NS);
    end

    // All resets together, each at its minimum length, in random overlap
    apb_write(REG_LINK_LATENCY, 32'd16);
    programmed_latency = 16;
    apb_write(REG_CONTROL, 32'd1);
    window_now = 2;
    bunch = next_target(36);
    program_spy(0, bunch, 5, 4000);
    spy_command(0, bunch, 5, 4000, first);
    wait_ns(1500.0 + $urandom_range(50000) / 100.0);
    now = $realtime;
    for (int r = 0; r < 13; r++) begin
      assert_at[r] = now + $urandom_range(4000) / 100.0;
    end
    length[0] = CORE_RESET_NS;
    length[1] = TTC_RESET_NS;
    length[2] = RO_RESET_NS;
    length[3] = APB_RESET_NS;
    for (int p = 0; p < PORTS; p++) begin
      length[4 + p] = RX_RESET_NS;
    end
    length[12] = 0.0;
    all_resets(assert_at, length);
    apb_wait_ready(50);
    check_core_reset_values(1'b0);
    apb_expect(REG_TTC_DROPS, 32'hFFFF, 0, "TTC_DROPS after all resets");
    apb_write(REG_LINK_LATENCY, 32'd16);
    programmed_latency = 16;
    apb_write(REG_CONTROL, 32'd1);
    window_now = 2;
    bunch = next_target(36);
    program_spy(0, bunch, 5, 3);
    spy_command(0, bunch, 5, 3, first);
    add_policy(0, LINKS - 1, first, LAST_FIRING, OUTCOME_COMPLETE, 4);
    seen_before = events.size();
    wait_events(seen_before + 3, 4000.0);
    if ((events.size() > seen_before) && (events[seen_before].number != 0)) begin
      fail($sformatf("first event after all resets is event %0d", events[seen_before].number));
    end
    wait_quiet(500.0, 3000.0);
  endtask

  // Resets 0 core, 1 ttc, 2 ro, 3 apb, 4 to 11 rx, asserted and released in
  // time order
  task automatic all_resets(input real assert_at [13], input real length [13]);
    real    next_ns;
    int     pick;
    bit     asserted [12];
    bit     released [12];
    longint zero_edge;
    old_expected_event = expected_event;
    expected_event = 0;
    restart_grace_ns = assert_at[0] + 20.0;
    event_gap_allowed = 1'b1;
    gap_release_ns = 1.0e12;
    for (int r = 0; r < 12; r++) begin
      asserted[r] = 1'b0;
      released[r] = 1'b0;
    end
    forever begin
      next_ns = 1.0e12;
      pick = -1;
      for (int r = 0; r < 12; r++) begin
        if (!asserted[r] && (assert_at[r] < next_ns)) begin
          next_ns = assert_at[r];
          pick = r;
        end else if (asserted[r] && !released[r] && (assert_at[r] + length[r] < next_ns)) begin
          next_ns = assert_at[r] + length[r];
          pick = r;
        end
      end
      if (pick < 0) begin
        break;
      end
      wait_until(next_ns);
      if (!asserted[pick]) begin
        asserted[pick] = 1'b1;
        case (pick)
          0:       core_rst_n = 1'b0;
          1:       ttc_rst_n = 1'b0;
          2:       ro_rst_n = 1'b0;
          3:       apb_rst_n = 1'b0;
          default: rx_rst_n[pick - 4] = 1'b0;
        endcase
        if (pick == 0) begin
          withdraw_firings($realtime);
        end
      end else begin
        released[pick] = 1'b1;
        case (pick)
          0:       core_rst_n = 1'b1;
          1:       ttc_rst_n = 1'b1;
          2:       ro_rst_n = 1'b1;
          3:       apb_rst_n = 1'b1;
          default: rx_rst_n[pick - 4] = 1'b1;
        endcase
        if (pick == 1) begin
          zero_edge = longint'($ceil(($realtime - TTC_PHASE) / TTC_PERIOD));
          rebase_ttc(zero_edge);
        end
      end
    end
    gap_release_ns = $realtime;
    note("all resets released");
  endtask

  task automatic run_placeholder();
    fail($sformatf("run %s is not written", test_name));
  endtask

  // ==========================================================================
  // Overlapping windows at the port's pins
  // ==========================================================================

  task automatic alone_cfg_read(input logic [7:0] offset, output logic [31:0] data);
    int waits;
    @(posedge core_clk);
    alone_cfg_req   <= 1'b1;
    alone_cfg_write <= 1'b0;
    alone_cfg_addr  <= offset[7:2];
    alone_cfg_wdata <= 32'd0;
    @(posedge core_clk);
    alone_cfg_req <= 1'b0;
    data = 'x;
    for (waits = 0; waits < 12; waits++) begin
      @(posedge core_clk);
      if (alone_cfg_ack === 1'b1) begin
        data = alone_cfg_rdata;
        break;
      end
    end
    check_count++;
    if (waits == 12) begin
      fail($sformatf("port alone: no cfg_ack for a read of offset 0x%02h", offset));
    end else if (alone_cfg_err !== 1'b0) begin
      fail($sformatf("port alone: cfg_err on a read of offset 0x%02h", offset));
    end
  endtask

  task automatic alone_cfg_expect(input logic [7:0] offset, input logic [31:0] mask,
                                  input logic [31:0] expected, input string name);
    logic [31:0] data;
    alone_cfg_read(offset, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("port alone: %s reads 0x%08h, expected 0x%08h", name, data & mask,
                     expected & mask));
    end
  endtask

  // Both resets for the core minimum, then links from bunch 3556 of the
  // orbit before, so that four good frames lock them ahead of bunch 0
  task automatic alone_restart();
    alone_monitor    = 1'b0;
    alone_running    = 1'b0;
    alone_core_rst_n = 1'b0;
    alone_rx_rst_n   = 1'b0;
    #(CORE_RESET_NS);
    alone_core_rst_n = 1'b1;
    alone_rx_rst_n   = 1'b1;
    repeat (10) @(posedge core_clk);
    alone_words.delete();
    alone_monitor = 1'b1;
    @(posedge rx_base);
    alone_index   = -8;
    alone_word    = 0;
    alone_running = 1'b1;
  endtask

  // One token with its four expected records
  task automatic alone_token(input int case_number, input int event_number, input int bunch,
                             input int window, input longint first_index, input int frames);
    alone_record_t record;
    @(posedge core_clk);
    check_count++;
    if (alone_capture_ready !== 1'b1) begin
      fail($sformatf("port alone: capture_ready is %b at the token of event %0d",
                     alone_capture_ready, event_number));
    end
    alone_trig_valid  <= 1'b1;
    alone_trig_event  <= 16'(event_number);
    alone_trig_orbit  <= 32'h00A5_0000 + 32'(event_number);
    alone_trig_bunch  <= 12'(bunch);
    alone_trig_window <= 2'(window - 1);
    @(posedge core_clk);
    alone_trig_valid <= 1'b0;
    for (int link = 0; link < 4; link++) begin
      record.case_number  = case_number;
      record.event_number = event_number;
      record.orbit        = 32'h00A5_0000 + 32'(event_number);
      record.bunch        = bunch;
      record.window       = window;
      record.link         = link;
      record.first_index  = first_index;
      record.frames       = frames;
      record.status       = 0;
      alone_expected.push_back(record);
    end
  endtask

  // Tokens at the given spacing, the first 16 bunches ahead of frame b, then
  // every record
  task automatic alone_case(input int case_number, input int bunch, input int spacing,
                            input int events, input int offsets [4], input int windows [4]);
    int  expected_count;
    real end_ns;
    alone_restart();
    while (alone_index < bunch - 18) begin
      @(posedge core_clk);
    end
    alone_cfg_expect(8'h04, 32'hFF, 32'hFF, "LINK_STATUS before the tokens");
    alone_cfg_expect(8'h10, 32'hFFFF, 32'd1000, "CAPTURE_TIMEOUT");
    while (alone_index < bunch - 16) begin
      @(posedge core_clk);
    end
    for (int e = 0; e < events; e++) begin
      if (e > 0) begin
        repeat (spacing - 2) @(posedge core_clk);
      end
      alone_token(case_number, e + 1, bunch + offsets[e], windows[e],
                  longint'(bunch + offsets[e]), windows[e]);
    end
    note($sformatf("port alone, case %0d: %0d tokens sent, frame %0d due in %0.0f ns",
                   case_number, events, bunch, (bunch - alone_index) * TTC_PERIOD));

    // All records, then a quiet spell in which no other may come
    expected_count = alone_expected.size();
    end_ns = $realtime + 4000.0;
    while ((alone_next < expected_count) && ($realtime < end_ns)) begin
      @(posedge core_clk);
    end
    #(500.0);
    check_count++;
    if (alone_next != expected_count) begin
      fail($sformatf("port alone, case %0d: %0d records received, %0d expected", case_number,
                     alone_next - (expected_count - 4 * events), 4 * events));
    end
    if (alone_words.size() != 0) begin
      fail($sformatf("port alone, case %0d: %0d words of a record without last", case_number,
                     alone_words.size()));
    end
    alone_next = expected_count;
    alone_cfg_expect(8'h14, 32'hFFFF, 32'd0, "INCOMPLETE_RECORDS");
    alone_cfg_expect(8'h18, 32'hFFFF, 32'(4 * events), "RECORDS_SENT");
  endtask

  // Capture windows that want the same frames of every link
  task automatic run_port_overlap();
    int offsets [4];
    int windows [4];

    // Windows b to b + 3, b + 1 to b + 2 and b alone
    offsets = '{0, 1, 0, 0};
    windows = '{4, 2, 1, 1};
    alone_case(1, 20, 10, 3, offsets, windows);

    // Windows b + 1 to b + 3, then b to b + 2
    offsets = '{1, 0, 0, 0};
    windows = '{3, 3, 1, 1};
    alone_case(2, 20, 10, 2, offsets, windows);

    // Every slot open at the least token spacing, all four wanting frame b + 1
    offsets = '{0, 0, 1, 0};
    windows = '{4, 4, 3, 2};
    alone_case(3, 20, 8, 4, offsets, windows);
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin : main
    real limit_ns;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      note($sformatf("core_clk period %0.4f ns", core_period));
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    core_rst_n = 1'b0;
    ttc_rst_n  = 1'b0;
    ro_rst_n   = 1'b0;
    apb_rst_n  = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      incomplete_seen[p] = 0;
      records_seen[p]    = 0;
      port_start[p]      = 0;
      watch_time[p]      = 0.0;
      port_latency[p]    = 0.0;
      rx_rst_n[p]    = 1'b0;
      port_enable[p] = 1'b0;
      port_rebase[p] = 1'b0;
      port_links[p]  = '0;
      watch_index[p] = -1000000;
      latency_extra[p] = 0.0;
    end
    for (int n = 0; n < LINKS; n++) begin
      link_stop[n]    = 64'h7FFF_FFFF_FFFF_FFFF;
      link_corrupt[n] = 64'h7FFF_FFFF_FFFF_FFFF;
      link_lag[n]     = 0;
      corrupt_word[n] = 0;
      pattern_first[n] = 64'h7FFF_FFFF_FFFF_FFFF;
      pattern_end[n]   = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    ttc_bunch_marker = 1'b0;
    ttc_orbit_reset  = 1'b0;
    ttc_spy_command  = 1'b0;
    ro_ready    = 1'b1;
    // The readout held through the first reset, so that ro_valid from a
    // start of all ones must clear behind a closed clock gate
    if (test_name == "window_change") begin
      ready_mode = 3;
      ro_ready   = 1'b0;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    alone_clocks_on   = (test_name == "window_change");
    alone_core_rst_n  = 1'b0;
    alone_rx_rst_n    = 1'b0;
    alone_trig_valid  = 1'b0;
    alone_trig_event  = '0;
    alone_trig_orbit  = '0;
    alone_trig_bunch  = '0;
    alone_trig_window = '0;
    alone_cfg_req     = 1'b0;
    alone_cfg_write   = 1'b0;
    alone_cfg_addr    = '0;
    alone_cfg_wdata   = '0;

    // The backpressure run goes on past the end of the first orbit
    limit_ns = (test_name == "backpressure") ? 100000.0 : 60000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Outside window_change the port alone has no clock. Its resets still
    // rise with the others, so that its pins see an ordinary reset in every run.
    if (!alone_clocks_on) begin
      fork
        begin
          #(CORE_RESET_NS);
          alone_core_rst_n = 1'b1;
          alone_rx_rst_n   = 1'b1;
        end
      join_none
    end

    note($sformatf("run %s, seed %0d", test_name, seed));
    case (test_name)
      "workload":      run_workload();
      "latency":       run_latency();
      "reset_each":    run_reset_each();
      "reset_min":     run_reset_min();
      "backpressure":  run_backpressure();
      "link_loss":     run_link_loss();
      "early_port":    run_early_port();
      "window_change": begin
        run_window_change();
        run_port_overlap();
      end
      "spacing":       run_spacing();
      "spy_reset":     run_spy_reset();
      "apb":           run_apb();
      "vectors":       run_vectors();
      default:         run_placeholder();
    endcase
    finish_run();
  end

endmodule
