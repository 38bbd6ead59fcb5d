// ============================================================================
// mws_line_buffer.sv    Pixel port, write queue, ring and fetch windows
// ============================================================================

module mws_line_buffer (
  input  logic          core_clk,
  input  logic          rst_port,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          scan_mode,

  // Pixel input
  input  logic          s_pix_tvalid,
  output logic          s_pix_tready,
  input  logic [127:0]  s_pix_tdata,
  input  logic          s_pix_tlast,
  input  logic [1:0]    s_pix_tuser,

  input  logic          running,

  // Band status
  output logic          band_arrived,     // first beat of the next band taken
  output logic          band_seam,        // seam of that band
  output logic          row_ready,        // rows for the next fetch row written
  output logic          protocol_error,   // pulse

  // Fetch requests
  input  logic          fetch_step,       // windows advance one word
  input  logic          fetch_valid,      // step carries a fetch of fetch_word
  input  logic [6:0]    fetch_word,
  input  logic [2:0]    fetch_enable,     // read in pair p
  input  logic [5:0]    fetch_quad,       // pair p: row slot div 3

  // Sample positions, lane k at 17k: offset 2:0, ax 8:3
  input  logic          sample_valid,
  input  logic [67:0]   sample_position,

  // Horizontal sums, pair p lane k channel c at 192p+48k+16c
  output logic [575:0]  filtered_row
);

  localparam int          QUEUE_SLOTS = 7;
  localparam logic [11:0] LAST_ROW    = 12'd3839;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic         accept;
  logic         port_valid;
  logic         port_clk;
  logic [127:0] port_data;
  logic         port_last;
  logic [1:0]   port_user;

  assign accept = s_pix_tvalid & s_pix_tready;

  mws_clock_gate u_gate_port (
    .clk         (core_clk),
    .enable      (s_pix_tready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= s_pix_tdata;
    port_last <= s_pix_tlast;
    port_user <= s_pix_tuser;
  end

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic       unit_enable;
  logic       unit_clk;
  logic [2:0] queue_used;
  logic       req_step;
  logic       read_step;
  logic       write_valid;
  logic       fetch_row_start;
  logic       row_ready_next;
  logic [3:0] filter_valid;
  logic       gate_reset;
  logic       halt;

  // The gate takes its own copy of the late reset, made from the early one
  // on the free-running clock, because the gate's clock pin is early in the
  // tree and the late reset comes from across the strip.
  always_ff @(posedge core_clk) begin
    gate_reset <= rst_port;
  end

  assign unit_enable = gate_reset | halt | port_valid | (queue_used != 3'd0) | write_valid
                     | fetch_step | req_step | read_step | fetch_row_start
                     | protocol_error | (row_ready ^ row_ready_next)
                     | sample_valid | (|filter_valid);

  mws_clock_gate u_gate_unit (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Band sync and protocol checks
  // ==========================================================================

  logic        running_local;
  logic        synced;
  logic        start_beat;
  logic        kept;
  logic        queue_room;
  logic        push;
  logic        port_leave;
  logic [6:0]  in_word;
  logic [11:0] in_row;
  logic        first_beat;
  logic        beat_error;

  // Local copy of the run level, on the free-running clock so that it is
  // current when the first beat arrives
  always_ff @(posedge core_clk) begin
    running_local <= ~rst & running;
  end

  // The block halts when running falls. The queue and the ring are then
  // emptied, and the port waits for a band start again.
  always_ff @(posedge core_clk) begin
    halt <= running_local & ~running;
  end

  // After START every beat is dropped until the first beat of a band. A
  // seam 1 band taken there is reported like any other, so the warp sees
  // the lost seam 0 band and halts the block.
  assign start_beat = running_local & port_user[0];
  assign kept       = synced | start_beat;
  assign queue_room = queue_used != QUEUE_SLOTS[2:0];
  assign push       = port_valid & kept & queue_room;
  assign port_leave = port_valid & (~kept | queue_room);

  assign first_beat = (in_word == 7'd0) & (in_row == 12'd0);
  assign beat_error = (port_user[0] != first_beat)
                    | (port_last != (in_word == 7'd127))
                    | (port_data[127:120] != 8'd0);

  always_ff @(posedge unit_clk) begin
    if (rst || halt) begin
      synced         <= 1'b0;
      in_word        <= 7'd0;
      in_row         <= 12'd0;
      protocol_error <= 1'b0;
    end else begin
      protocol_error <= push & beat_error;
      if (push) begin
        synced  <= 1'b1;
        in_word <= in_word + 7'd1;
        if (in_word == 7'd127) begin
          in_row <= (in_row == LAST_ROW) ? 12'd0 : in_row + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Write queue
  // ==========================================================================

  logic [QUEUE_SLOTS-1:0][119:0] queue_data;
  logic [2:0]   read_slot;
  logic [2:0]   write_slot;
  logic         gap;
  logic [6:0]   head_word;
  logic [1:0]   head_pair;
  logic [1:0]   head_quad;
  logic [3:0]   rows_ahead;

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_queue
    logic slot_clk;

    // Loaded whenever the port holds a beat for this slot; only a push
    // moves write_slot, so a dropped beat leaves no entry behind.
    mws_clock_gate u_gate_slot (
      .clk         (unit_clk),
      .enable      (port_valid & (write_slot == slot[2:0]) & queue_room),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      queue_data[slot] <= port_data[119:0];
    end
  end

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd6) ? 3'd0 : slot + 3'd1;
  endfunction

  // Second-oldest word
  logic [2:0] second_slot;
  logic [6:0] second_word;
  logic       second_new_row;
  logic [1:0] second_pair;
  logic [1:0] second_quad;

  assign second_slot    = next_slot(read_slot);
  assign second_word    = head_word + 7'd1;
  assign second_new_row = head_word == 7'd127;

  always_comb begin
    second_pair = head_pair;
    second_quad = head_quad;
    if (second_new_row) begin
      second_pair = (head_pair == 2'd2) ? 2'd0 : head_pair + 2'd1;
      if (head_pair == 2'd2) begin
        second_quad = head_quad + 2'd1;
      end
    end
  end

  // Fetch request register
  logic [2:0]  next_enable;
  logic [2:0]  req_enable;
  logic [6:0]  req_word;
  logic [5:0]  req_quad;
  logic        req_clk;

  mws_clock_gate u_gate_request (
    .clk         (unit_clk),
    .enable      (fetch_step),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_word <= fetch_word;
    req_quad <= fetch_quad;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      req_step   <= 1'b0;
      req_enable <= 3'd0;
    end else begin
      req_step   <= fetch_step;
      req_enable <= next_enable;
    end
  end

  // The queue writes whichever of its two oldest words lies in the macro
  // that the read leaves free. The choice is made a cycle ahead, from the
  // request as it arrives, so the macros see only registered write data.
  logic head_allowed;
  logic second_allowed;
  logic head_busy;
  logic second_busy;
  logic write_head;
  logic write_second;

  assign next_enable    = (fetch_step & fetch_valid) ? fetch_enable : 3'd0;
  assign head_allowed   = rows_ahead <= 4'd7;
  assign second_allowed = second_new_row ? (rows_ahead <= 4'd6) : head_allowed;
  assign head_busy      = next_enable[head_pair] & (fetch_word[0] == head_word[0]);
  assign second_busy    = next_enable[second_pair] & (fetch_word[0] == second_word[0]);

  // Index ranges of the queue and the pairs
  always @(posedge unit_clk) begin
    if (rst === 1'b0) begin
      assert (read_slot <= 3'd6 && second_slot <= 3'd6)
        else $error("%m: write queue slot past its seventh entry");
      assert (head_pair <= 2'd2 && second_pair <= 2'd2)
        else $error("%m: fetch pair past its third entry");
    end
  end

  assign write_head   = (queue_used != 3'd0) & head_allowed & ~head_busy;
  assign write_second = ~write_head & (queue_used >= 3'd2) & ~gap
                      & second_allowed & ~second_busy;

  // Head advance
  logic       head_new_row;
  logic [7:0] head_sum;

  assign head_sum     = {1'b0, head_word} + (gap ? 8'd2 : 8'd1);
  assign head_new_row = write_head & head_sum[7];

  logic [2:0] queue_used_next;

  always_comb begin
    queue_used_next = queue_used;
    if (push) begin
      queue_used_next = queue_used_next + 3'd1;
    end
    if (write_head) begin
      queue_used_next = queue_used_next - (gap ? 3'd2 : 3'd1);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || halt) begin
      read_slot  <= 3'd0;
      write_slot <= 3'd0;
      queue_used <= 3'd0;
      gap        <= 1'b0;
      head_word  <= 7'd0;
      head_pair  <= 2'd0;
      head_quad  <= 2'd0;
    end else begin
      queue_used <= queue_used_next;
      if (push) begin
        write_slot <= next_slot(write_slot);
      end
      if (write_head) begin
        read_slot <= gap ? next_slot(second_slot) : second_slot;
        gap       <= 1'b0;
        head_word <= head_sum[6:0];
        if (head_new_row) begin
          head_pair <= (head_pair == 2'd2) ? 2'd0 : head_pair + 2'd1;
          if (head_pair == 2'd2) begin
            head_quad <= head_quad + 2'd1;
          end
        end
      end else if (write_second) begin
        gap <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ring occupancy
  // ==========================================================================

  logic [11:0] fetch_row;
  logic [3:0]  rows_needed;

  // Taken from the request register, a cycle after the request arrives
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fetch_row_start <= 1'b0;
    end else begin
      fetch_row_start <= fetch_step & fetch_valid & (fetch_word == 7'd0);
    end
  end

  // rows_ahead is the row at the queue head less the row whose fetch began
  // last, counted across bands. Writing row G waits for the fetch of output
  // row G-7, and fetch row y needs rows up to y+4 or the band's last row.
  always_comb begin
    rows_needed = 4'd6;
    if (fetch_row >= 12'd3835 && fetch_row != LAST_ROW) begin
      rows_needed = 4'(12'd3840 - fetch_row);
    end
  end

  assign row_ready_next = rows_ahead >= rows_needed;

  // A stale row_ready must always come with another unit clock term, which
  // makes the row_ready term of the enable redundant
  always @(posedge core_clk) begin
    if (rst === 1'b0) begin
      assert (row_ready == row_ready_next || write_valid || read_step)
        else $error("%m: row_ready stale without a write or read step");
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst || halt) begin
      fetch_row    <= LAST_ROW;
      rows_ahead   <= 4'd1;
      row_ready    <= 1'b0;
      band_arrived <= 1'b0;
      band_seam    <= 1'b0;
    end else begin
      row_ready  <= row_ready_next;
      rows_ahead <= rows_ahead + {3'd0, head_new_row} - {3'd0, fetch_row_start};
      if (fetch_row_start) begin
        fetch_row <= (fetch_row == LAST_ROW) ? 12'd0 : fetch_row + 12'd1;
        if (fetch_row == LAST_ROW) begin
          band_arrived <= 1'b0;
        end
      end
      if (push && first_beat) begin
        band_arrived <= 1'b1;
        band_seam    <= port_user[1];
      end
    end
  end

  // ==========================================================================
  // Port handshake
  // ==========================================================================

  logic port_valid_next;

  assign port_valid_next = ~rst & (accept | (port_valid & ~port_leave));

  always_ff @(posedge core_clk) begin
    port_valid <= port_valid_next;
  end

  // The port register is the eighth queue entry, so ready falls when the
  // count after this edge reaches eight.
  always_ff @(posedge core_clk) begin
    if (rst_port) begin
      s_pix_tready <= 1'b0;
    end else begin
      s_pix_tready <= ~((queue_used_next == QUEUE_SLOTS[2:0]) & port_valid_next);
    end
  end

  // ==========================================================================
  // Ring memories
  // ==========================================================================

  // Write register
  logic [1:0]   write_pair;
  logic         write_half;
  logic [7:0]   write_address;
  logic [119:0] write_data;
  logic         write_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_head | write_second;
    end
  end

  mws_clock_gate u_gate_write (
    .clk         (unit_clk),
    .enable      (queue_used != 3'd0),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_pair    <= write_second ? second_pair : head_pair;
    write_half    <= write_second ? second_word[0] : head_word[0];
    write_address <= write_second ? {second_quad, second_word[6:1]} : {head_quad, head_word[6:1]};
    write_data    <= write_second ? queue_data[second_slot] : queue_data[read_slot];
  end

  logic [127:0] read_data [3][2];

  for (genvar pair = 0; pair < 3; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_macro
      logic       read_here;
      logic       write_here;
      logic [7:0] address;

      assign read_here  = req_enable[pair] & (req_word[0] == half[0]);
      assign write_here = write_valid & (write_pair == pair[1:0]) & (write_half == half[0]);
      assign address    = write_here ? write_address
                                     : {req_quad[2*pair +: 2], req_word[6:1]};

      mws_sram_256x128 u_ram (
        .clk       (unit_clk),
        .scan_mode (scan_mode),
        .ce        (read_here | write_here),
        .we        (write_here),
        .addr      (address),
        .wdata     ({8'd0, write_data}),
        .rdata     (read_data[pair][half])
      );
    end
  end

  // ==========================================================================
  // Fetch windows
  // ==========================================================================

  logic       read_parity;
  logic [2:0] read_enable;
  logic       window_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_step   <= 1'b0;
      read_enable <= 3'd0;
    end else begin
      read_step   <= req_step;
      read_enable <= req_enable;
    end
    read_parity <= req_word[0];
  end

  mws_clock_gate u_gate_window (
    .clk         (unit_clk),
    .enable      (read_step),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // ==========================================================================
  // Row filters
  // ==========================================================================

  // Positions wait two cycles here and one in each row filter, so that they
  // meet the window that holds the fetch issued with them.
  logic [1:0][35:0] filter_position;
  logic [35:0] lane_fields;

  for (genvar lane = 0; lane < 4; lane++) begin : g_field
    assign lane_fields[9*lane +: 9] = sample_position[17*lane +: 9];
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      filter_valid <= 4'd0;
    end else begin
      filter_valid <= {filter_valid[2:0], sample_valid};
    end
  end

  for (genvar stage = 0; stage < 2; stage++) begin : g_delay
    logic stage_clk;
    logic stage_enable;

    if (stage == 0) begin : g_first
      assign stage_enable = sample_valid;

      always_ff @(posedge stage_clk) begin
        filter_position[stage] <= lane_fields;
      end
    end else begin : g_later
      assign stage_enable = filter_valid[stage - 1];

      always_ff @(posedge stage_clk) begin
        filter_position[stage] <= filter_position[stage - 1];
      end
    end

    mws_clock_gate u_gate_delay (
      .clk         (unit_clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );
  end

  for (genvar pair = 0; pair < 3; pair++) begin : g_window
    logic [119:0] word_newest;
    logic [119:0] word_middle;
    logic [119:0] word_oldest;
    logic         newest_clk;

    // Read data is registered beside its macros; a pair without a read
    // keeps its old word, which no lane uses.
    mws_clock_gate u_gate_newest (
      .clk         (unit_clk),
      .enable      (read_step & read_enable[pair]),
      .test_enable (scan_en),
      .gated_clk   (newest_clk)
    );

    always_ff @(posedge newest_clk) begin
      word_newest <= read_parity ? read_data[pair][1][119:0] : read_data[pair][0][119:0];
    end

    always_ff @(posedge window_clk) begin
      word_middle <= word_newest;
      word_oldest <= word_middle;
    end

    // Each pair filters its own row beside its window, so only the sums
    // travel to the sampler.
    mws_row_filter u_row_filter (
      .clk            (unit_clk),
      .scan_en        (scan_en),
      .position_valid (filter_valid[1]),
      .position       (filter_position[1]),
      .select_valid   (filter_valid[2]),
      .sum_valid      (filter_valid[3]),
      .window         ({word_newest, word_middle, word_oldest}),
      .row            (filtered_row[192*pair +: 192])
    );
  end

endmodule
