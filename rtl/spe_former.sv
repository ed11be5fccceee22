// Turns each tile's eight weights into its 3 x 16 projection matrix and writes it to the write bank.
// We normalize the weights by a serial divider, accumulate the weighted stored matrices one
// coefficient at a time from the set memory, and blend each result with the previous matrix of
// the same tile. The 768-bit tile word is a shift register in which the previous coefficient leaves
// at the bottom as the new one enters at the top, so no coefficient select is needed.
module spe_former
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pass_set,
  input  logic [2:0]   pass_fixed_index,
  input  logic [8:0]   pass_alpha,
  input  logic         pass_write_bank,
  input  logic         pass_previous_bank,
  input  logic         pass_blend,

  input  logic         weights_valid,
  input  logic [191:0] weights,
  input  logic [6:0]   weights_tile,
  output logic         weights_ready,

  output logic         former_set_request,
  output logic [5:0]   former_set_address,
  input  logic         former_set_grant,
  input  logic [255:0] set_read_data,

  output logic         former_matrix_request,
  output logic         former_matrix_write,
  output logic [7:0]   former_matrix_address,
  output logic [767:0] former_matrix_write_data,
  input  logic         former_matrix_grant,
  input  logic [767:0] matrix_read_data,

  output logic         pass_done
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_SUM,
    STATE_PREVIOUS_READ,
    STATE_PREVIOUS_DATA,
    STATE_DIVIDE,
    STATE_MULTIPLY_READ,
    STATE_MULTIPLY_WAIT,
    STATE_BLEND_WAIT,
    STATE_WRITE
  } state_t;

  localparam int COEFFICIENTS = CHANNELS * BANDS;
  localparam int DIVIDE_STEPS = 17;
  localparam logic [6:0] LAST_TILE = 7'(TILES - 1);
  localparam logic [2:0] LAST_BASIS = 3'(BASIS_COUNT - 1);

  function automatic logic [15:0] saturate_coefficient(input logic [17:0] value);
    logic [15:0] clamped;
    if (!value[17] && value[16:15] != 2'b00)
      clamped = 16'h7fff;
    else if (value[17] && value[16:15] != 2'b11)
      clamped = 16'h8000;
    else
      clamped = value[15:0];
    return clamped;
  endfunction

  state_t state;
  logic [6:0] tile;
  logic [2:0] count;
  logic [4:0] divide_step;
  logic [25:0] total;
  logic [26:0] remainder;
  logic [15:0] quotient;
  logic [1:0] channel;
  logic [3:0] band;
  logic [2:0] read_count;
  logic [2:0] issue_count;
  logic read_pending;
  logic word_valid;

  logic [23:0] weight_ring [BASIS_COUNT];
  logic [15:0] word [BANDS];
  logic [15:0] matrix [COEFFICIENTS];

  logic handshake;
  logic dark;
  logic divide_store;
  logic quotient_bit;
  logic [25:0] difference;
  logic [16:0] store_value;
  logic coefficient_done;
  logic last_coefficient;
  logic matrix_shift;
  logic mac_issue;
  logic [33:0] accumulator;

  assign weights_ready = state == STATE_IDLE;
  assign handshake = weights_valid & weights_ready;
  assign dark = total == '0;
  assign last_coefficient = (channel == 2'(CHANNELS - 1)) && (band == 4'(BANDS - 1));

  // division step
  assign quotient_bit = remainder >= {1'b0, total};
  assign difference = 26'(remainder - {1'b0, total});

  // A dark tile without blend takes the fixed matrix, so its shares become one-hot 2^16.
  always_comb begin
    divide_store = 1'b0;
    store_value = {quotient, quotient_bit};
    if (state == STATE_DIVIDE) begin
      if (dark) begin
        divide_store = 1'b1;
        store_value = (count == pass_fixed_index) ? 17'h1_0000 : 17'h0_0000;
      end
      else if (divide_step == 5'(DIVIDE_STEPS)) begin
        divide_store = 1'b1;
      end
    end
  end

  // memory ports
  assign former_set_request = state == STATE_MULTIPLY_READ;
  assign former_set_address = {pass_set, 5'd8 + {1'b0, read_count, 1'b0} + {2'd0, read_count} + {3'd0, channel}};
  assign former_matrix_request = (state == STATE_PREVIOUS_READ) || (state == STATE_WRITE);
  assign former_matrix_write = state == STATE_WRITE;
  assign former_matrix_address = {(state == STATE_WRITE) ? pass_write_bank : pass_previous_bank, tile};

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      tile <= '0;
      count <= '0;
      divide_step <= '0;
      channel <= '0;
      band <= '0;
      read_count <= '0;
      pass_done <= 1'b0;
    end
    else begin
      pass_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          count <= '0;
          if (weights_valid) begin
            tile <= weights_tile;
            state <= STATE_SUM;
          end
        end

        STATE_SUM: begin
          count <= count + 3'd1;
          if (count == LAST_BASIS) begin
            if (pass_blend)
              state <= STATE_PREVIOUS_READ;
            else
              state <= STATE_DIVIDE;
          end
        end

        STATE_PREVIOUS_READ: begin
          if (former_matrix_grant)
            state <= STATE_PREVIOUS_DATA;
        end

        STATE_PREVIOUS_DATA: begin
          if (dark)
            state <= STATE_WRITE;
          else
            state <= STATE_DIVIDE;
        end

        STATE_DIVIDE: begin
          divide_step <= divide_step + 5'd1;
          if (divide_store) begin
            divide_step <= '0;
            count <= count + 3'd1;
            if (count == LAST_BASIS) begin
              channel <= '0;
              band <= '0;
              read_count <= '0;
              state <= STATE_MULTIPLY_READ;
            end
          end
        end

        STATE_MULTIPLY_READ: begin
          if (former_set_grant) begin
            read_count <= read_count + 3'd1;
            if (read_count == LAST_BASIS)
              state <= STATE_MULTIPLY_WAIT;
          end
        end

        STATE_MULTIPLY_WAIT: begin
          if (coefficient_done) begin
            if (pass_blend)
              state <= STATE_BLEND_WAIT;
            else
              state <= STATE_MULTIPLY_READ;
          end
        end

        STATE_BLEND_WAIT: begin
          if (coefficient_done)
            state <= STATE_MULTIPLY_READ;
        end

        STATE_WRITE: begin
          if (former_matrix_grant) begin
            pass_done <= tile == LAST_TILE;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (matrix_shift) begin
        band <= band + 4'd1;
        if (band == 4'(BANDS - 1))
          channel <= channel + 2'd1;
        if (last_coefficient)
          state <= STATE_WRITE;
      end
    end
  end

  // sum and division
  always_ff @(posedge clk) begin
    if (state == STATE_SUM)
      total <= ((count == '0) ? '0 : total) + {2'd0, weight_ring[0]};
  end

  always_ff @(posedge clk) begin
    if (state == STATE_DIVIDE) begin
      if (divide_step == '0) begin
        remainder <= {3'd0, weight_ring[0]};
        quotient <= '0;
      end
      else begin
        remainder <= {(quotient_bit ? difference : remainder[25:0]), 1'b0};
        quotient <= {quotient[14:0], quotient_bit};
      end
    end
  end

  // weight ring
  logic ring_enable;
  logic clk_ring;

  assign ring_enable = handshake | (state == STATE_SUM) | divide_store | mac_issue;

  spe_clock_gate u_ring_gate (
    .clk(clk),
    .enable(ring_enable),
    .test_enable(scan_en),
    .gated_clk(clk_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (handshake) begin
      for (int k = 0; k < BASIS_COUNT; k++)
        weight_ring[k] <= weights[24*k +: 24];
    end
    else begin
      for (int k = 0; k < BASIS_COUNT - 1; k++)
        weight_ring[k] <= weight_ring[k+1];
      if (divide_store)
        weight_ring[BASIS_COUNT-1] <= {7'd0, store_value};
      else
        weight_ring[BASIS_COUNT-1] <= weight_ring[0];
    end
  end

  // matrix rows from the set memory
  logic clk_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      word_valid <= 1'b0;
      issue_count <= '0;
    end
    else begin
      read_pending <= former_set_request & former_set_grant;
      word_valid <= read_pending;
      if (mac_issue)
        issue_count <= issue_count + 3'd1;
    end
  end

  spe_clock_gate u_word_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(clk_word)
  );

  always_ff @(posedge clk_word) begin
    for (int b = 0; b < BANDS; b++)
      word[b] <= set_read_data[16*b +: 16];
  end

  // operand selection
  logic [15:0] previous;
  logic [15:0] coefficient;
  logic [16:0] change;
  logic blend_issue;
  logic issue_valid;
  logic issue_blend;
  logic issue_first;
  logic issue_last;
  logic issue_negative;
  logic [16:0] issue_a;
  logic [16:0] issue_b;

  assign mac_issue = word_valid;
  assign previous = matrix[0];
  assign coefficient = saturate_coefficient(accumulator[33:16]);
  assign change = {coefficient[15], coefficient} - {previous[15], previous};
  assign blend_issue = (state == STATE_MULTIPLY_WAIT) && coefficient_done && pass_blend;

  assign issue_valid = mac_issue | blend_issue;
  assign issue_blend = blend_issue;
  assign issue_first = issue_count == '0;
  assign issue_last = issue_count == LAST_BASIS;
  assign issue_negative = change[16];
  assign issue_a = blend_issue ? {8'd0, pass_alpha} : weight_ring[0][16:0];
  assign issue_b = blend_issue ? change : {word[band][15], word[band]};

  // multiplier, stage 0 operands
  logic operand_valid;
  logic operand_blend;
  logic operand_first;
  logic operand_last;
  logic operand_negative;
  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic clk_operand;

  spe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_blend <= issue_blend;
    operand_first <= issue_first;
    operand_last <= issue_last;
    operand_negative <= issue_negative;
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  // multiplier, stage 1 partial products
  logic product_valid;
  logic product_blend;
  logic product_first;
  logic product_last;
  logic product_negative;
  logic signed [25:0] product_low;
  logic signed [24:0] product_high;
  logic signed [25:0] factor_low;
  logic signed [25:0] factor_b_low;
  logic signed [24:0] factor_high;
  logic signed [24:0] factor_b_high;
  logic clk_product;

  assign factor_low = {17'd0, operand_a[8:0]};
  assign factor_b_low = {{9{operand_b[16]}}, operand_b};
  assign factor_high = {17'd0, operand_a[16:9]};
  assign factor_b_high = {{8{operand_b[16]}}, operand_b};

  spe_clock_gate u_product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_blend <= operand_blend;
    product_first <= operand_first;
    product_last <= operand_last;
    product_negative <= operand_negative;
    product_low <= factor_low * factor_b_low;
    product_high <= factor_high * factor_b_high;
  end

  // multiplier, stage 2 accumulation
  logic result_valid;
  logic result_blend;
  logic result_last;
  logic [33:0] stage_base;
  logic [33:0] stage_sum;
  logic clk_accumulator;

  // The first product of a coefficient carries the rounding 2^15, and a blend product carries
  // 255 when it is not negative, so the results need only a floor shift.
  always_comb begin
    if (product_blend)
      stage_base = product_negative ? 34'd0 : 34'd255;
    else if (product_first)
      stage_base = 34'd32768;
    else
      stage_base = accumulator;
  end

  assign stage_sum = stage_base + {{8{product_low[25]}}, product_low} + {product_high, 9'd0};

  spe_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(scan_en),
    .gated_clk(clk_accumulator)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator <= stage_sum;
    result_blend <= product_blend;
    result_last <= product_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      result_valid <= 1'b0;
    end
    else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      result_valid <= product_valid;
    end
  end

  assign coefficient_done = result_valid & (result_blend | result_last);

  // tile word
  logic matrix_load;
  logic [15:0] matrix_entry;
  logic clk_matrix;

  assign matrix_load = state == STATE_PREVIOUS_DATA;
  assign matrix_shift = coefficient_done & (result_blend | ~pass_blend);
  assign matrix_entry = result_blend ? previous + accumulator[23:8] : coefficient;

  spe_clock_gate u_matrix_gate (
    .clk(clk),
    .enable(matrix_load | matrix_shift),
    .test_enable(scan_en),
    .gated_clk(clk_matrix)
  );

  always_ff @(posedge clk_matrix) begin
    if (matrix_load) begin
      for (int i = 0; i < COEFFICIENTS; i++)
        matrix[i] <= matrix_read_data[16*i +: 16];
    end
    else begin
      for (int i = 0; i < COEFFICIENTS - 1; i++)
        matrix[i] <= matrix[i+1];
      matrix[COEFFICIENTS-1] <= matrix_entry;
    end
  end

  for (genvar i = 0; i < COEFFICIENTS; i++) begin : g_write_data
    assign former_matrix_write_data[16*i +: 16] = matrix[i];
  end

endmodule
