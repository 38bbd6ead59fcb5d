// ============================================================================
// mws_blend.sv    Feather blend, output FIFO and output register
// ============================================================================

module mws_blend (
  input  logic          core_clk,
  input  logic          rst_port,
  input  logic          rst,
  input  logic          scan_en,

  // Beat tags from the address unit
  input  logic          sample_valid,
  input  logic [6:0]    beat_index,
  input  logic          beat_first,
  input  logic          beat_band_end,
  input  logic          beat_seam,

  // Samples of both views
  input  logic          pixel_valid_a,
  input  logic [119:0]  pixel_a,
  input  logic          pixel_valid_b,
  input  logic [119:0]  pixel_b,

  // To the address unit
  output logic          credit,
  output logic          band_sent,

  // Pixel output
  output logic          m_pix_tvalid,
  input  logic          m_pix_tready,
  output logic [127:0]  m_pix_tdata,
  output logic          m_pix_tlast,
  output logic [1:0]    m_pix_tuser
);

  // A credit returns thirteen cycles after its beat is issued, so thirteen
  // slots keep the warp at full rate and the fourteenth is spare.
  localparam int LANES        = 4;
  localparam int SAMPLE_DELAY = 7;
  localparam int OUTPUT_SLOTS = 14;
  localparam int SLOT_BITS    = 4;

  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(OUTPUT_SLOTS - 1);

  // Tag: band end, seam, first beat, beat index
  localparam int TAG_BITS = 10;

  // ==========================================================================
  // Unit clock
  // ==========================================================================

  logic [SAMPLE_DELAY-1:0] tag_valid;
  logic                    input_valid;
  logic                    product_valid;
  logic [SLOT_BITS:0]      fifo_used;
  logic                    fifo_filled;
  logic                    gate_reset;
  logic                    unit_enable;
  logic                    unit_clk;

  // The gate reads a local copy of the late reset, made from the early one
  // on the free-running clock, because the late reset arrives from across
  // the strip.
  always_ff @(posedge core_clk) begin
    gate_reset <= rst_port;
  end

  assign unit_enable = gate_reset | sample_valid | (|tag_valid) | pixel_valid_a
                     | input_valid | product_valid | fifo_filled
                     | m_pix_tvalid | credit | band_sent;

  mws_clock_gate u_gate_unit (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // ==========================================================================
  // Tag delay
  // ==========================================================================

  // Tags wait for the samples, which leave the samplers seven cycles after
  // their positions.
  logic [SAMPLE_DELAY-1:0][TAG_BITS-1:0] tag;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[SAMPLE_DELAY-2:0], sample_valid};
    end
  end

  for (genvar stage = 0; stage < SAMPLE_DELAY; stage++) begin : g_tag
    logic tag_clk;
    logic tag_enable;

    if (stage == 0) begin : g_first
      assign tag_enable = sample_valid;

      always_ff @(posedge tag_clk) begin
        tag[stage] <= {beat_band_end, beat_seam, beat_first, beat_index};
      end
    end else begin : g_later
      assign tag_enable = tag_valid[stage - 1];

      always_ff @(posedge tag_clk) begin
        tag[stage] <= tag[stage - 1];
      end
    end

    mws_clock_gate u_gate_tag (
      .clk         (unit_clk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );
  end

  // ==========================================================================
  // Blend
  // ==========================================================================

  logic [119:0]        input_a;
  logic signed [10:0]  input_difference [LANES][3];
  logic [TAG_BITS-1:0] input_tag;
  logic                input_clk;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      input_valid   <= pixel_valid_a & pixel_valid_b;
      product_valid <= input_valid;
    end
  end

  mws_clock_gate u_gate_input (
    .clk         (unit_clk),
    .enable      (pixel_valid_a),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // vB - vA is formed as the samples arrive, so the product stage has no
  // carry chain ahead of its multiplier.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      always_ff @(posedge input_clk) begin
        input_difference[lane][channel] <= $signed({1'b0, pixel_b[30*lane + 10*channel +: 10]})
                                         - $signed({1'b0, pixel_a[30*lane + 10*channel +: 10]});
      end
    end
  end

  always_ff @(posedge input_clk) begin
    input_a   <= pixel_a;
    input_tag <= tag[SAMPLE_DELAY-1];
  end

  // Column 4b + k has weight w = 8b + 2k + 1, and each channel is
  // (1024 vA + w (vB - vA) + 512) >> 10
  logic [119:0]        blended;
  logic [TAG_BITS-1:0] product_tag;
  logic                product_clk;

  mws_clock_gate u_gate_product (
    .clk         (unit_clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    logic [9:0] weight;

    assign weight = {input_tag[6:0], 2'(lane), 1'b1};

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic signed [21:0] sum;

      assign sum = $signed({2'b00, input_a[30*lane + 10*channel +: 10], 10'd0})
                 + input_difference[lane][channel] * $signed({1'b0, weight}) + 22'sd512;

      always_ff @(posedge product_clk) begin
        blended[30*lane + 10*channel +: 10] <= sum[19:10];
      end
    end
  end

  always_ff @(posedge product_clk) begin
    product_tag <= input_tag;
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  logic [OUTPUT_SLOTS-1:0][119:0] fifo_data;
  logic [OUTPUT_SLOTS-1:0][3:0]   fifo_tag;
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [3:0]           output_tag;
  logic                 load_output;
  logic                 pop;

  for (genvar slot = 0; slot < OUTPUT_SLOTS; slot++) begin : g_fifo
    logic slot_clk;

    mws_clock_gate u_gate_slot (
      .clk         (unit_clk),
      .enable      (product_valid & (write_slot == SLOT_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      fifo_data[slot] <= blended;
      fifo_tag[slot]  <= {product_tag[9:7], product_tag[6:0] == 7'd127};
    end
  end

  // m_pix_tready loads the output register directly, so the handshake and
  // the next beat are decided at the same edge. Every count that depends on
  // it is formed both ways ahead and chosen last.
  logic [SLOT_BITS:0]   used_kept;
  logic [SLOT_BITS:0]   used_popped;
  logic [SLOT_BITS-1:0] read_slot_next;

  assign load_output    = ~rst_port & (m_pix_tready | ~m_pix_tvalid);
  assign pop            = load_output & fifo_filled;
  assign used_kept      = fifo_used + (SLOT_BITS+1)'(product_valid);
  assign used_popped    = used_kept - 1'b1;
  assign read_slot_next = (read_slot == LAST_SLOT) ? '0 : read_slot + 1'b1;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write_slot  <= '0;
      read_slot   <= '0;
      fifo_used   <= '0;
      fifo_filled <= 1'b0;
      credit      <= 1'b0;
      band_sent   <= 1'b0;
    end else begin
      if (product_valid) begin
        write_slot <= (write_slot == LAST_SLOT) ? '0 : write_slot + 1'b1;
      end
      if (pop) begin
        read_slot <= read_slot_next;
      end
      fifo_used   <= pop ? used_popped : used_kept;
      fifo_filled <= pop ? (used_popped != '0) : (used_kept != '0);
      credit      <= pop;
      band_sent   <= m_pix_tvalid & m_pix_tready & output_tag[3];
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic [119:0]        output_data;
  logic                output_clk;

  mws_clock_gate u_gate_output (
    .clk         (unit_clk),
    .enable      (fifo_filled),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (pop) begin
      output_data <= fifo_data[read_slot];
    end
  end

  // Index range of the output FIFO
  always @(posedge unit_clk) begin
    if (rst === 1'b0) begin
      assert (read_slot <= LAST_SLOT)
        else $error("%m: output FIFO slot past its fourteenth entry");
    end
  end

  // The tag holds tlast and tuser, so it is reset and never unknown
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      output_tag <= '0;
    end else if (pop) begin
      output_tag <= fifo_tag[read_slot];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst_port) begin
      m_pix_tvalid <= 1'b0;
    end else if (load_output) begin
      m_pix_tvalid <= fifo_filled;
    end
  end

  assign m_pix_tdata = {8'd0, output_data};
  // Output tag: band end, seam, first beat, last beat of the row
  assign m_pix_tlast = output_tag[0];
  assign m_pix_tuser = output_tag[2:1];

endmodule
