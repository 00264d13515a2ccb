// ============================================================================
// spy_capture.sv : trigger slots, window capture and read-out
// ============================================================================
module spy_capture (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              trig_valid,
  input  logic [15:0]       trig_event,
  input  logic [31:0]       trig_orbit,
  input  logic [11:0]       trig_bunch,
  input  logic [1:0]        trig_window,
  output logic              capture_ready,

  input  logic [15:0]       capture_timeout,

  input  logic              rx_in_reset,
  input  logic [3:0]        link_locked,
  input  logic [3:0]        link_bunch_valid,
  input  logic [3:0]        frame_valid,
  input  logic [3:0][255:0] frame_data,
  input  logic [3:0][11:0]  frame_bunch,

  output logic              win_valid,
  input  logic              win_ready,
  output logic              win_first,
  output logic              win_last,
  output logic              win_has_frame,
  output logic [255:0]      win_frame,
  output logic [15:0]       win_event,
  output logic [31:0]       win_orbit,
  output logic [11:0]       win_bunch,
  output logic [1:0]        win_link,
  output logic [1:0]        win_window,
  output logic [2:0]        win_frames,
  output logic [2:0]        win_status,

  output logic              incomplete_pulse
);

  localparam int SLOTS = 4;
  localparam int LINKS = 4;

  localparam logic [2:0] STATUS_TIMEOUT  = 3'b001;
  localparam logic [2:0] STATUS_LOCK     = 3'b010;
  localparam logic [2:0] STATUS_RX_RESET = 3'b100;

  // ==========================================================================
  // Token pins
  // ==========================================================================
  // Registered as they come, valid or not, so that no pin reaches a gate
  // before its register. The slots act on the token a cycle later.
  logic        token_valid;
  logic [15:0] token_event;
  logic [31:0] token_orbit;
  logic [11:0] token_bunch;
  logic [1:0]  token_window;

  always_ff @(posedge clk) begin
    token_valid  <= trig_valid;
    token_event  <= trig_event;
    token_orbit  <= trig_orbit;
    token_bunch  <= trig_bunch;
    token_window <= trig_window;
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================
  logic [SLOTS-1:0]                  slot_busy;
  logic [SLOTS-1:0][15:0]            slot_event;
  logic [SLOTS-1:0][31:0]            slot_orbit;
  logic [SLOTS-1:0][11:0]            slot_bunch;
  logic [SLOTS-1:0][1:0]             slot_window;
  logic [SLOTS-1:0][15:0]            slot_timer;
  logic [SLOTS-1:0][LINKS-1:0]       link_done;
  logic [SLOTS-1:0][LINKS-1:0]       link_started;
  logic [SLOTS-1:0][LINKS-1:0][2:0]  link_count;
  logic [SLOTS-1:0][LINKS-1:0][2:0]  link_status;

  logic [SLOTS-1:0][LINKS-1:0][1:0]       link_start;
  logic [SLOTS-1:0][LINKS-1:0][3:0][1:0]  frame_slot;

  // Flat copies for selects by a variable {slot, link}
  logic [SLOTS*LINKS*3-1:0] count_flat;
  logic [SLOTS*LINKS*3-1:0] status_flat;
  logic [SLOTS*LINKS*2-1:0] start_flat;
  logic [SLOTS*LINKS*8-1:0] frame_slot_flat;

  assign count_flat      = link_count;
  assign status_flat     = link_status;
  assign start_flat      = link_start;
  assign frame_slot_flat = frame_slot;

  logic [1:0]       allocate_slot;
  logic [1:0]       retire_slot;
  logic             allocate;
  logic             retire;
  logic [SLOTS-1:0] slot_closed;
  logic [SLOTS-1:0] slot_expired;
  logic [LINKS-1:0] link_usable;

  assign allocate = token_valid & ~slot_busy[allocate_slot];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_flags
    assign slot_closed[slot] = &link_done[slot];
  end

  assign link_usable = link_locked & link_bunch_valid & {LINKS{~rx_in_reset}};

  // ==========================================================================
  // Window match: every open slot that wants a frame takes it
  // ==========================================================================
  // A frame is stored once, in the region of the youngest slot that takes
  // it. Slots are read and freed in token order, so that region outlives
  // every older slot that refers to it.
  logic [LINKS-1:0][SLOTS-1:0] wants;
  logic [LINKS-1:0][1:0]       store_slot;
  logic [LINKS-1:0]            accepted;

  for (genvar link = 0; link < LINKS; link++) begin : g_match
    logic [SLOTS-1:0]   rotated;
    logic [2*SLOTS-1:0] doubled;
    logic [1:0]         youngest;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_want
      assign wants[link][slot] = frame_valid[link]
                               & link_usable[link]
                               & slot_busy[slot]
                               & ~slot_expired[slot]
                               & ~link_done[slot][link]
                               & (link_started[slot][link]
                                  | (frame_bunch[link] == slot_bunch[slot]));
    end

    // Slots are taken in ring order, so the youngest is last from retire_slot
    assign doubled = {wants[link], wants[link]};
    assign rotated = doubled[{1'b0, retire_slot} +: SLOTS];

    always_comb begin
      youngest = 2'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (rotated[slot]) begin
          youngest = 2'(slot);
        end
      end
    end

    assign store_slot[link] = retire_slot + youngest;
    assign accepted[link]   = |wants[link];
  end

  // Frame position per link, modulo 4. The frames of one window are
  // consecutive, so their positions are distinct within any slot region.
  logic [LINKS-1:0][1:0] frame_position;

  for (genvar link = 0; link < LINKS; link++) begin : g_position
    always_ff @(posedge clk) begin
      if (reset) begin
        frame_position[link] <= 2'd0;
      end else if (frame_valid[link]) begin
        frame_position[link] <= frame_position[link] + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Slot updates
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_slot <= 2'd0;
      retire_slot   <= 2'd0;
    end else begin
      if (allocate) begin
        allocate_slot <= allocate_slot + 2'd1;
      end
      if (retire) begin
        retire_slot <= retire_slot + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_allocate;
    logic        slot_retire;
    logic        header_clk;
    logic [15:0] event_number;
    logic [31:0] orbit;
    logic [11:0] bunch;
    logic [1:0]  window;

    assign slot_allocate = allocate & (allocate_slot == 2'(slot));
    assign slot_retire   = retire & (retire_slot == 2'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
      end else if (slot_allocate) begin
        slot_busy[slot] <= 1'b1;
      end else if (slot_retire) begin
        slot_busy[slot] <= 1'b0;
      end
    end

    // Time-out counts down from the token while any link is open. The
    // expired flag is a register to keep the count out of the match path.
    logic counting;

    assign counting = slot_busy[slot] & ~slot_closed[slot] & ~slot_expired[slot];

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_timer[slot] <= 16'd0;
      end else if (slot_allocate) begin
        slot_timer[slot] <= capture_timeout;
      end else if (counting) begin
        slot_timer[slot] <= slot_timer[slot] - 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_expired[slot] <= 1'b0;
      end else if (slot_allocate) begin
        slot_expired[slot] <= (capture_timeout == 16'd0);
      end else if (counting & (slot_timer[slot] == 16'd1)) begin
        slot_expired[slot] <= 1'b1;
      end
    end

    // Token fields, loaded once per token
    clock_gate u_header_gate (
      .clk         (clk),
      .enable      (slot_allocate),
      .test_enable (scan_en),
      .reset       (1'b0),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      event_number <= token_event;
      orbit        <= token_orbit;
      bunch        <= token_bunch;
      window       <= token_window;
    end

    assign slot_event[slot]  = event_number;
    assign slot_orbit[slot]  = orbit;
    assign slot_bunch[slot]  = bunch;
    assign slot_window[slot] = window;

    // Per link: an rx reset, then a lost lock, then the time-out close an
    // open window, in that order, so one status bit is set at most
    for (genvar link = 0; link < LINKS; link++) begin : g_link
      logic link_open;
      logic link_accept;

      assign link_open   = slot_busy[slot] & ~link_done[slot][link];
      assign link_accept = wants[link][slot];

      always_ff @(posedge clk) begin
        if (reset) begin
          link_done[slot][link]    <= 1'b1;
          link_started[slot][link] <= 1'b0;
          link_count[slot][link]   <= 3'd0;
          link_status[slot][link]  <= 3'd0;
        end else if (slot_allocate) begin
          link_done[slot][link]    <= 1'b0;
          link_started[slot][link] <= 1'b0;
          link_count[slot][link]   <= 3'd0;
          link_status[slot][link]  <= 3'd0;
        end else if (link_open) begin
          if (rx_in_reset) begin
            link_done[slot][link]   <= 1'b1;
            link_status[slot][link] <= STATUS_RX_RESET;
          end else if (~link_locked[link] | ~link_bunch_valid[link]) begin
            link_done[slot][link]   <= 1'b1;
            link_status[slot][link] <= STATUS_LOCK;
          end else if (slot_expired[slot]) begin
            link_done[slot][link]   <= 1'b1;
            link_status[slot][link] <= STATUS_TIMEOUT;
          end else if (link_accept) begin
            link_started[slot][link] <= 1'b1;
            link_count[slot][link]   <= link_count[slot][link] + 3'd1;
            if (link_count[slot][link][1:0] == slot_window[slot]) begin
              link_done[slot][link] <= 1'b1;
            end
          end
        end
      end

      // Where the window's frames are held
      always_ff @(posedge clk) begin
        if (link_accept & ~link_started[slot][link]) begin
          link_start[slot][link] <= frame_position[link];
        end
      end

      for (genvar position = 0; position < 4; position++) begin : g_frame_slot
        always_ff @(posedge clk) begin
          if (link_accept & (frame_position[link] == 2'(position))) begin
            frame_slot[slot][link][position] <= store_slot[link];
          end
        end
      end
    end
  end

  // Falls two cycles after the trig_valid that takes the last free slot. The
  // slot being allocated is looked past, which makes up for the token
  // register. Stored inverted, so that the pin hangs on the QN of its
  // flip-flop.
  logic capture_ready_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_ready_n <= 1'b1;
    end else if (allocate) begin
      capture_ready_n <= slot_busy[allocate_slot + 2'd1];
    end else begin
      capture_ready_n <= slot_busy[allocate_slot];
    end
  end

  assign capture_ready = ~capture_ready_n;

  // ==========================================================================
  // Capture RAM writes, one pending frame per link, round robin
  // ==========================================================================
  logic [LINKS-1:0]            write_pending;
  logic [LINKS-1:0][1:0]       pending_slot;
  logic [LINKS-1:0][1:0]       pending_position;
  logic [LINKS-1:0][SLOTS-1:0] pending_takers;
  logic [1:0]                  last_granted;
  logic [LINKS-1:0]            grant;
  logic [1:0]                  grant_link;
  logic                        write_active;
  logic [LINKS-1:0]            write_link;
  logic [5:0]                  write_address;

  for (genvar link = 0; link < LINKS; link++) begin : g_pending
    always_ff @(posedge clk) begin
      if (reset) begin
        write_pending[link] <= 1'b0;
      end else if (accepted[link]) begin
        write_pending[link] <= 1'b1;
      end else if (grant[link]) begin
        write_pending[link] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accepted[link]) begin
        pending_slot[link]     <= store_slot[link];
        pending_position[link] <= frame_position[link];
        pending_takers[link]   <= wants[link];
      end
    end
  end

  // Search starts after the link granted last
  always_comb begin
    logic [2*LINKS-1:0] doubled;
    logic [LINKS-1:0]   rotated;
    logic [1:0]         start;
    logic [1:0]         offset;
    logic               found;

    start   = last_granted + 2'd1;
    doubled = {write_pending, write_pending};
    rotated = doubled[{1'b0, start} +: LINKS];
    offset  = 2'd0;
    found   = 1'b0;
    for (int index = LINKS - 1; index >= 0; index--) begin
      if (rotated[index]) begin
        offset = 2'(index);
        found  = 1'b1;
      end
    end
    grant_link = start + offset;
    grant      = found ? (4'b0001 << grant_link) : 4'b0000;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_granted <= 2'd0;
      write_active <= 1'b0;
      write_link   <= '0;
    end else begin
      if (|grant) begin
        last_granted <= grant_link;
      end
      write_active <= |grant;
      write_link   <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      write_address <= {pending_slot[grant_link], grant_link, pending_position[grant_link]};
    end
  end

  // Aligners hold each frame for at least eight cycles, so the write data
  // is taken from their frame registers without a copy here
  logic [255:0] write_data;

  always_comb begin
    write_data = '0;
    for (int link = 0; link < LINKS; link++) begin
      write_data = write_data | (frame_data[link] & {256{write_link[link]}});
    end
  end

  // A slot is read only when no frame it took is still waiting for its write.
  // The write in flight needs no check, because it reaches the RAM before the
  // first read of a slot can issue.
  logic [SLOTS-1:0] slot_write_waiting;

  always_comb begin
    slot_write_waiting = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (write_pending[link]) begin
        slot_write_waiting = slot_write_waiting | pending_takers[link];
      end
    end
  end

  // ==========================================================================
  // Read-out of closed slots in token order
  // ==========================================================================
  logic       reading;
  logic       issued_all;
  logic       read_inflight;
  logic [1:0] read_link;
  logic [1:0] read_frame;
  logic [2:0] read_count;
  logic       read_has_frame;
  logic       read_item_last;
  logic       consume;
  logic       output_free;
  logic       start_slot;
  logic       read_starting;
  logic       issue;
  logic       read_issue;
  logic [1:0] read_position;
  logic [1:0] read_store_slot;
  logic [5:0] read_address;

  assign read_count     = count_flat[{retire_slot, read_link} * 3 +: 3];
  assign read_has_frame = (read_count != 3'd0);
  assign read_item_last = ~read_has_frame | ({1'b0, read_frame} == read_count - 3'd1);

  // An item is issued only into an empty output register, so that win_ready
  // never reaches the RAM pins in the same cycle
  assign consume     = win_valid & win_ready;
  assign output_free = ~win_valid;

  assign start_slot = ~reading
                    & slot_busy[retire_slot]
                    & slot_closed[retire_slot]
                    & ~slot_write_waiting[retire_slot];

  // Writes own the RAM in any cycle they need it
  assign issue = reading
               & ~read_starting
               & ~issued_all
               & ~read_inflight
               & output_free
               & (~read_has_frame | ~write_active);

  assign read_issue = issue & read_has_frame;

  assign retire = reading & issued_all & ~read_inflight & output_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading       <= 1'b0;
      read_starting <= 1'b0;
      issued_all    <= 1'b0;
      read_inflight <= 1'b0;
      read_link     <= 2'd0;
      read_frame    <= 2'd0;
    end else begin
      read_inflight <= read_issue;
      read_starting <= start_slot;

      if (start_slot) begin
        reading    <= 1'b1;
        issued_all <= 1'b0;
        read_link  <= 2'd0;
        read_frame <= 2'd0;
      end else if (retire) begin
        reading    <= 1'b0;
        issued_all <= 1'b0;
      end else if (issue) begin
        if (read_item_last) begin
          read_frame <= 2'd0;
          if (read_link == 2'd3) begin
            issued_all <= 1'b1;
          end else begin
            read_link <= read_link + 2'd1;
          end
        end else begin
          read_frame <= read_frame + 2'd1;
        end
      end
    end
  end

  // Read address from the frame table, registered to keep the table's
  // selects off the RAM pins. The read state is steady for a cycle before
  // every issue: an issue blocks the next cycle through read_inflight or
  // win_valid, and read_starting blocks the first cycle of a slot.
  assign read_position   = start_flat[{retire_slot, read_link} * 2 +: 2] + read_frame;
  assign read_store_slot = frame_slot_flat[{retire_slot, read_link, read_position} * 2 +: 2];

  always_ff @(posedge clk) begin
    read_address <= {read_store_slot, read_link, read_position};
  end

  // Item fields change only when the previous item leaves
  always_ff @(posedge clk) begin
    if (reset) begin
      win_valid <= 1'b0;
    end else if (read_inflight) begin
      win_valid <= 1'b1;
    end else if (issue) begin
      win_valid <= ~read_has_frame;
    end else if (consume) begin
      win_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      win_first     <= (read_frame == 2'd0);
      win_last      <= read_item_last;
      win_has_frame <= read_has_frame;
      win_link      <= read_link;
      win_frames    <= read_count;
      win_status    <= status_flat[{retire_slot, read_link} * 3 +: 3];
    end
  end

  // Token fields stay with retire_slot until the last item has left
  assign win_event  = slot_event[retire_slot];
  assign win_orbit  = slot_orbit[retire_slot];
  assign win_bunch  = slot_bunch[retire_slot];
  assign win_window = slot_window[retire_slot];

  always_ff @(posedge clk) begin
    if (reset) begin
      incomplete_pulse <= 1'b0;
    end else begin
      incomplete_pulse <= consume & win_first & (win_status != 3'd0);
    end
  end

  // ==========================================================================
  // Capture RAM
  // ==========================================================================
  logic [5:0]   ram_address;
  logic [255:0] read_data;
  logic         frame_clk;

  assign ram_address = write_active ? write_address : read_address;

  capture_ram u_capture_ram (
    .clk        (clk),
    .enable     (write_active | read_issue),
    .write      (write_active),
    .address    (ram_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (read_inflight),
    .test_enable (scan_en),
    .reset       (1'b0),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    win_frame <= read_data;
  end

endmodule
