// Multiply-accumulate array of the pixel path.
// Each cycle NUM_MAC lanes multiply a 12-bit band by a signed coefficient, so a pixel's 48 products take
// 48/NUM_MAC slots in channel-major order. We sum groups of four bands, then pairs of groups, then each channel
// with the rounding constant, and clamp the channel into the result word. The array never stalls.
module spe_array
  import spe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  pixel_start,
  input  logic [191:0]          pixel_bands,
  input  logic                  pixel_sof,
  input  logic                  pixel_eol,
  input  logic [NUM_MAC*16-1:0] coefficients,

  output logic                  result_valid,
  output logic [47:0]           result_data,
  output logic                  result_sof,
  output logic                  result_eol
);

  localparam int SLOTS = CHANNELS * BANDS / NUM_MAC;
  localparam int GROUPS = NUM_MAC / 4;
  localparam int PAIRS = GROUPS / 2;

  if (NUM_MAC != 16 && NUM_MAC != 24) begin : g_num_mac_check
    $error("NUM_MAC must be 16 or 24");
  end

  typedef struct packed {
    logic       valid;
    logic [1:0] slot;
    logic       last;
    logic       sof;
    logic       eol;
  } tag_t;

  // Input is the rounded sum shifted right by 8
  function automatic logic [15:0] clamp(logic signed [23:0] rounded);
    if (rounded[23])
      return 16'd0;
    else if (rounded[22:16] != 7'd0)
      return 16'hffff;
    else
      return rounded[15:0];
  endfunction

  // Band register
  // The coefficients of a pixel's first slot come two cycles after its handshake, so the slots start a
  // cycle after pixel_start. The input register takes the next beat before our last slot, hence this copy.
  logic         band_clock;
  logic         slot_start;
  logic [191:0] slot_bands;
  logic         slot_sof;
  logic         slot_eol;

  spe_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (pixel_start),
    .test_enable (scan_en),
    .gated_clk   (band_clock)
  );

  always_ff @(posedge band_clock) begin
    slot_bands <= pixel_bands;
    slot_sof <= pixel_sof;
    slot_eol <= pixel_eol;
  end

  always_ff @(posedge clk) begin
    if (reset)
      slot_start <= 1'b0;
    else
      slot_start <= pixel_start;
  end

  // Slot sequence
  logic       slot_busy;
  logic [1:0] slot_count;
  tag_t       issue_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= 1'b0;
      slot_count <= 2'd0;
    end else if (slot_start) begin
      slot_busy <= 1'b1;
      slot_count <= 2'd1;
    end else if (slot_busy) begin
      slot_busy <= slot_count != 2'(SLOTS - 1);
      slot_count <= slot_count + 2'd1;
    end
  end

  assign issue_tag.valid = slot_start | slot_busy;
  assign issue_tag.slot = slot_start ? 2'd0 : slot_count;
  assign issue_tag.last = issue_tag.slot == 2'(SLOTS - 1);
  assign issue_tag.sof = slot_sof;
  assign issue_tag.eol = slot_eol;

  // Stage tags
  tag_t multiply_tag;
  tag_t product_tag;
  tag_t group_tag;
  tag_t pair_tag;
  tag_t sum_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_tag <= '0;
      product_tag <= '0;
      group_tag <= '0;
      pair_tag <= '0;
      sum_tag <= '0;
    end else begin
      multiply_tag <= issue_tag;
      product_tag <= multiply_tag;
      group_tag <= product_tag;
      pair_tag <= group_tag;
      sum_tag <= pair_tag;
    end
  end

  // Half products
  // Bands are split into bits 5:0 and 11:6, so each multiply is 6 x 16 and the halves meet in the next stage.
  logic               multiply_clock;
  logic               product_clock;
  logic signed [21:0] low_product [NUM_MAC];
  logic signed [21:0] high_product [NUM_MAC];
  logic signed [27:0] product [NUM_MAC];

  spe_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (issue_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  spe_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (multiply_tag.valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  for (genvar lane = 0; lane < NUM_MAC; lane++) begin : g_lane
    logic [11:0]        band;
    logic signed [15:0] coefficient;

    // Band (NUM_MAC * slot + lane) mod 16, which depends on the slot only at NUM_MAC 24
    if (SLOTS == 2) begin : g_band_select
      assign band = issue_tag.slot[0] ? slot_bands[12 * ((NUM_MAC + lane) % BANDS) +: 12] : slot_bands[12 * (lane % BANDS) +: 12];
    end else begin : g_band_fixed
      assign band = slot_bands[12 * lane +: 12];
    end

    assign coefficient = coefficients[lane * 16 +: 16];

    always_ff @(posedge multiply_clock) begin
      low_product[lane] <= 22'(signed'({1'b0, band[5:0]})) * 22'(coefficient);
      high_product[lane] <= 22'(signed'({1'b0, band[11:6]})) * 22'(coefficient);
    end

    always_ff @(posedge product_clock) begin
      product[lane] <= 28'(low_product[lane]) + (28'(high_product[lane]) <<< 6);
    end
  end

  // Groups of four bands
  logic signed [29:0] group_sum [GROUPS];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      group_sum[group] <= 30'(product[4 * group]) + 30'(product[4 * group + 1]) + 30'(product[4 * group + 2]) + 30'(product[4 * group + 3]);
    end
  end

  // Pairs of groups, eight bands each
  logic signed [30:0] pair_sum [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_sum[pair] <= 31'(group_sum[2 * pair]) + 31'(group_sum[2 * pair + 1]);
    end
  end

  // Channel sums and clamp
  logic [47:0] result_word;

  if (NUM_MAC == 16) begin : g_sum16
    logic signed [23:0] channel_sum;

    always_ff @(posedge clk) begin
      channel_sum <= 24'((32'(pair_sum[0]) + 32'(pair_sum[1]) + 32'sd128) >>> 8);
    end

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
      always_ff @(posedge clk) begin
        if (sum_tag.valid && sum_tag.slot == 2'(channel))
          result_word[channel * 16 +: 16] <= clamp(channel_sum);
      end
    end
  end else begin : g_sum24
    // Slot 0 carries channel 0 and bands 0-7 of channel 1, slot 1 bands 8-15 of channel 1 and channel 2
    logic signed [30:0] pair_held;
    logic signed [23:0] channel_sum_first;
    logic signed [23:0] channel_sum_second;
    logic signed [30:0] first_addend;

    assign first_addend = (pair_tag.slot == 2'd0) ? pair_sum[1] : pair_held;

    always_ff @(posedge clk) begin
      if (pair_tag.slot == 2'd0)
        pair_held <= pair_sum[2];
      channel_sum_first <= 24'((32'(pair_sum[0]) + 32'(first_addend) + 32'sd128) >>> 8);
      channel_sum_second <= 24'((32'(pair_sum[1]) + 32'(pair_sum[2]) + 32'sd128) >>> 8);
    end

    always_ff @(posedge clk) begin
      if (sum_tag.valid && sum_tag.slot == 2'd0)
        result_word[15:0] <= clamp(channel_sum_first);
      if (sum_tag.valid && sum_tag.slot == 2'd1) begin
        result_word[31:16] <= clamp(channel_sum_first);
        result_word[47:32] <= clamp(channel_sum_second);
      end
    end
  end

  assign result_data = result_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_sof <= 1'b0;
      result_eol <= 1'b0;
    end else begin
      result_valid <= sum_tag.valid & sum_tag.last;
      result_sof <= sum_tag.sof;
      result_eol <= sum_tag.eol;
    end
  end

endmodule
