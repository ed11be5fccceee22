// Nonnegative fit of each tile's band sums onto the eight basis spectra of the pass's set.
// At pass start we form the normalized Gram matrix from the basis words, then for each tile we
// scale the sums to 16-bit mantissas, project them onto the basis and run K iterations of the
// accelerated projected gradient. One pipelined multiplier and accumulator do every product, and
// the iteration follows a fixed 83-slot schedule that never stalls.
module spe_solver
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pass_start,
  input  logic         pass_mode,
  input  logic         pass_set,
  input  logic [2:0]   pass_fixed_index,
  input  logic [9:0]   pass_iterations,
  input  logic [15:0]  pass_step,
  input  logic [15:0]  pass_beta,
  input  logic         pass_stats_bank,

  output logic         solver_set_request,
  output logic [5:0]   solver_set_address,
  input  logic         solver_set_grant,
  input  logic [255:0] set_read_data,

  output logic         solver_stats_request,
  output logic [7:0]   solver_stats_address,
  input  logic         solver_stats_grant,
  input  logic [511:0] stats_read_data,

  output logic         weights_valid,
  output logic [191:0] weights,
  output logic [6:0]   weights_tile,
  input  logic         weights_ready
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_START,
    STATE_BASIS_READ,
    STATE_BASIS_DATA,
    STATE_ISSUE,
    STATE_GRAM_SCALE,
    STATE_STATS_READ,
    STATE_STATS_DATA,
    STATE_STATS_SCALE,
    STATE_ITERATE,
    STATE_FINISH,
    STATE_OUTPUT
  } state_t;

  typedef enum logic [1:0] {
    PHASE_DIAGONAL,
    PHASE_GRAM,
    PHASE_PROJECT
  } phase_t;

  typedef enum logic [2:0] {
    OP_DIAGONAL,
    OP_GRAM,
    OP_PROJECT,
    OP_GRADIENT,
    OP_MOMENTUM,
    OP_STEP
  } op_t;

  typedef struct packed {
    logic       valid;
    op_t        op;
    logic       first;
    logic       last;
    logic [2:0] row;
  } tag_t;

  localparam int GRAM_VALUES = BASIS_COUNT * (BASIS_COUNT + 1) / 2;
  localparam logic [6:0] LAST_TILE = 7'(TILES - 1);

  function automatic logic [4:0] leading_exponent(input logic [19:0] high_bits);
    logic [4:0] exponent;
    exponent = '0;
    for (int position = 0; position < 20; position++) begin
      if (high_bits[position])
        exponent = 5'(position + 1);
    end
    return exponent;
  endfunction

  // start of each Gram row in the packed upper triangle
  function automatic logic [5:0] triangle_base(input logic [2:0] gram_row);
    logic [5:0] base;
    case (gram_row)
      3'd0: base = 6'd0;
      3'd1: base = 6'd8;
      3'd2: base = 6'd15;
      3'd3: base = 6'd21;
      3'd4: base = 6'd26;
      3'd5: base = 6'd30;
      3'd6: base = 6'd33;
      default: base = 6'd35;
    endcase
    return base;
  endfunction

  function automatic logic [23:0] saturate_signed(input logic [31:0] value);
    logic [23:0] clamped;
    if (!value[31] && (|value[30:23]))
      clamped = 24'h7f_ffff;
    else if (value[31] && !(&value[30:23]))
      clamped = 24'h80_0000;
    else
      clamped = value[23:0];
    return clamped;
  endfunction

  state_t state;
  phase_t phase;
  logic [2:0] row;
  logic [2:0] column;
  logic [3:0] band;
  logic [6:0] tile;
  logic [9:0] iteration;
  logic [3:0] group;
  logic [3:0] slot;
  logic [4:0] gram_exponent;
  logic [4:0] mantissa_exponent;
  logic [19:0] diagonal_or;

  logic [15:0] basis [BANDS];
  logic [15:0] record_low [BANDS];
  logic [15:0] record_high [BANDS];
  logic [15:0] gram [GRAM_VALUES];
  logic [23:0] projection [BASIS_COUNT];
  logic [23:0] lookahead [BASIS_COUNT];
  logic [23:0] weight [BASIS_COUNT];
  logic [23:0] weight_previous [BASIS_COUNT];

  tag_t tag_operand;
  tag_t tag_product;
  logic result_valid;
  op_t result_op;
  logic result_last;
  logic [2:0] result_row;
  logic [15:0] operand_a;
  logic [27:0] operand_b;
  logic signed [35:0] product_low;
  logic signed [35:0] product_high;
  logic [45:0] accumulator;
  logic [30:0] single_product;
  logic [23:0] post_addend;

  logic [15:0] band_or;
  logic pipeline_busy;
  logic handshake;
  logic block_done;
  logic iteration_done;

  assign pipeline_busy = tag_operand.valid | tag_product.valid | result_valid;
  assign handshake = weights_valid & weights_ready;
  assign block_done = (state == STATE_ISSUE) && (band == 4'(BANDS - 1));
  assign iteration_done = (state == STATE_ITERATE) && (group == 4'd9) && (slot == 4'd2);

  // memory ports
  assign solver_set_request = state == STATE_BASIS_READ;
  assign solver_set_address = {pass_set, 2'b00, (phase == PHASE_GRAM) ? column : row};
  assign solver_stats_request = state == STATE_STATS_READ;
  assign solver_stats_address = {pass_stats_bank, tile};

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      phase <= PHASE_DIAGONAL;
      row <= '0;
      column <= '0;
      band <= '0;
      tile <= '0;
      iteration <= '0;
      group <= '0;
      slot <= '0;
      gram_exponent <= '0;
      mantissa_exponent <= '0;
      diagonal_or <= '0;
    end
    else begin
      case (state)
        STATE_IDLE: begin
          if (pass_start)
            state <= STATE_START;
        end

        STATE_START: begin
          tile <= '0;
          row <= '0;
          column <= '0;
          band <= '0;
          phase <= PHASE_DIAGONAL;
          mantissa_exponent <= '0;
          diagonal_or <= '0;
          if (pass_mode)
            state <= STATE_OUTPUT;
          else
            state <= STATE_BASIS_READ;
        end

        STATE_BASIS_READ: begin
          if (solver_set_grant)
            state <= STATE_BASIS_DATA;
        end

        STATE_BASIS_DATA: begin
          band <= '0;
          state <= STATE_ISSUE;
        end

        STATE_ISSUE: begin
          band <= band + 4'd1;
          if (block_done) begin
            state <= STATE_BASIS_READ;
            case (phase)
              PHASE_DIAGONAL: begin
                row <= row + 3'd1;
                if (row == 3'(BASIS_COUNT - 1))
                  state <= STATE_GRAM_SCALE;
              end
              PHASE_GRAM: begin
                column <= column + 3'd1;
                if (column == 3'(BASIS_COUNT - 1)) begin
                  row <= row + 3'd1;
                  column <= row + 3'd1;
                  if (row == 3'(BASIS_COUNT - 1))
                    state <= STATE_STATS_READ;
                end
              end
              default: begin
                row <= row + 3'd1;
                if (row == 3'(BASIS_COUNT - 1)) begin
                  group <= '0;
                  slot <= '0;
                  iteration <= 10'd1;
                  state <= STATE_ITERATE;
                end
              end
            endcase
          end
        end

        STATE_GRAM_SCALE: begin
          if (!pipeline_busy) begin
            gram_exponent <= leading_exponent(diagonal_or);
            phase <= PHASE_GRAM;
            state <= STATE_BASIS_READ;
          end
        end

        STATE_STATS_READ: begin
          if (solver_stats_grant)
            state <= STATE_STATS_DATA;
        end

        STATE_STATS_DATA: begin
          state <= STATE_STATS_SCALE;
        end

        STATE_STATS_SCALE: begin
          mantissa_exponent <= leading_exponent({4'd0, band_or});
          phase <= PHASE_PROJECT;
          row <= '0;
          state <= STATE_BASIS_READ;
        end

        STATE_ITERATE: begin
          slot <= slot + 4'd1;
          if (group == 4'd0) begin
            if (slot == 4'd7) begin
              group <= 4'd1;
              slot <= '0;
            end
          end
          else if (iteration_done) begin
            group <= '0;
            slot <= '0;
            iteration <= iteration + 10'd1;
            if (iteration == pass_iterations)
              state <= STATE_FINISH;
          end
          else if (slot == 4'd8) begin
            group <= group + 4'd1;
            slot <= '0;
          end
        end

        STATE_FINISH: begin
          if (!pipeline_busy)
            state <= STATE_OUTPUT;
        end

        STATE_OUTPUT: begin
          if (weights_ready) begin
            tile <= tile + 7'd1;
            if (tile == LAST_TILE)
              state <= STATE_IDLE;
            else if (!pass_mode)
              state <= STATE_STATS_READ;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase

      if (result_valid && result_op == OP_DIAGONAL && result_last)
        diagonal_or <= diagonal_or | accumulator[35:16];
    end
  end

  assign weights_valid = state == STATE_OUTPUT;
  assign weights_tile = tile;

  // basis word and statistics record
  logic basis_capture;
  logic record_set_capture;
  logic stats_capture;
  logic record_low_enable;
  logic clk_basis;
  logic clk_record_low;
  logic clk_record_high;

  assign basis_capture = (state == STATE_BASIS_DATA) && ((phase != PHASE_GRAM) || (column == row));
  assign record_set_capture = (state == STATE_BASIS_DATA) && (phase != PHASE_PROJECT);
  assign stats_capture = state == STATE_STATS_DATA;
  assign record_low_enable = record_set_capture | stats_capture;

  spe_clock_gate u_basis_gate (
    .clk(clk),
    .enable(basis_capture),
    .test_enable(scan_en),
    .gated_clk(clk_basis)
  );

  spe_clock_gate u_record_low_gate (
    .clk(clk),
    .enable(record_low_enable),
    .test_enable(scan_en),
    .gated_clk(clk_record_low)
  );

  spe_clock_gate u_record_high_gate (
    .clk(clk),
    .enable(stats_capture),
    .test_enable(scan_en),
    .gated_clk(clk_record_high)
  );

  // A Gram block keeps its second basis word in the low halves of the record, so the band
  // select and the mantissa shift (exponent 0 during the Gram phase) serve both uses.
  always_ff @(posedge clk_basis) begin
    for (int b = 0; b < BANDS; b++)
      basis[b] <= set_read_data[16*b +: 16];
  end

  always_ff @(posedge clk_record_low) begin
    for (int b = 0; b < BANDS; b++) begin
      if (stats_capture)
        record_low[b] <= stats_read_data[32*b +: 16];
      else
        record_low[b] <= set_read_data[16*b +: 16];
    end
  end

  always_ff @(posedge clk_record_high) begin
    for (int b = 0; b < BANDS; b++)
      record_high[b] <= stats_read_data[32*b+16 +: 16];
  end

  // mantissa exponent
  always_comb begin
    band_or = '0;
    for (int b = 0; b < BANDS; b++)
      band_or = band_or | record_high[b];
  end

  // operand selection
  logic [31:0] band_sum;
  logic [15:0] band_mantissa;
  logic [2:0] gradient_row;
  logic [2:0] gradient_column;
  logic [2:0] step_row;
  logic [2:0] triangle_low;
  logic [2:0] triangle_high;
  logic [5:0] triangle_index;
  logic [24:0] momentum_difference;
  logic [27:0] step_difference;

  assign band_sum = {record_high[band], record_low[band]};
  assign band_mantissa = 16'(band_sum >> mantissa_exponent);

  assign gradient_row = 3'(group - 4'd1);
  assign gradient_column = (slot < 4'd2) ? slot[2:0] : 3'(slot - 4'd1);
  assign step_row = 3'(group - 4'd2);

  assign triangle_low = (gradient_row < gradient_column) ? gradient_row : gradient_column;
  assign triangle_high = (gradient_row < gradient_column) ? gradient_column : gradient_row;
  assign triangle_index = triangle_base(triangle_low) + 6'(triangle_high - triangle_low);

  assign momentum_difference = {weight[slot[2:0]][23], weight[slot[2:0]]} - {weight_previous[slot[2:0]][23], weight_previous[slot[2:0]]};

  // The operand is -gt = c - (g >>> 16), taken while the accumulator holds the finished row.
  assign step_difference = {4'd0, projection[step_row]} - accumulator[43:16];

  tag_t issue;
  logic [15:0] issue_a;
  logic [27:0] issue_b;

  always_comb begin
    issue = '0;
    issue_a = '0;
    issue_b = '0;
    if (state == STATE_ISSUE) begin
      issue.valid = 1'b1;
      case (phase)
        PHASE_DIAGONAL: issue.op = OP_DIAGONAL;
        PHASE_GRAM: issue.op = OP_GRAM;
        default: issue.op = OP_PROJECT;
      endcase
      issue.first = band == '0;
      issue.last = band == 4'(BANDS - 1);
      issue.row = row;
      issue_a = basis[band];
      issue_b = {12'd0, band_mantissa};
    end
    else if (state == STATE_ITERATE) begin
      if (group == 4'd0) begin
        issue.valid = 1'b1;
        issue.op = OP_MOMENTUM;
        issue.row = slot[2:0];
        issue_a = pass_beta;
        issue_b = {{3{momentum_difference[24]}}, momentum_difference};
      end
      // A row's step goes into slot 2 of the next group, the only cycle in which the accumulator
      // holds that row's finished sum.
      else if (slot == 4'd2) begin
        issue.valid = group >= 4'd2;
        issue.op = OP_STEP;
        issue.row = step_row;
        issue_a = pass_step;
        issue_b = step_difference;
      end
      else if (group <= 4'd8) begin
        issue.valid = 1'b1;
        issue.op = OP_GRADIENT;
        issue.first = slot == 4'd0;
        issue.last = slot == 4'd8;
        issue.row = gradient_row;
        issue_a = gram[triangle_index];
        issue_b = {{4{lookahead[gradient_column][23]}}, lookahead[gradient_column]};
      end
    end
  end

  // multiplier, stage 0 operands
  logic clk_operand;

  spe_clock_gate u_operand_gate (
    .clk(clk),
    .enable(issue.valid),
    .test_enable(scan_en),
    .gated_clk(clk_operand)
  );

  always_ff @(posedge clk_operand) begin
    operand_a <= issue_a;
    operand_b <= issue_b;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_operand <= '0;
      tag_product <= '0;
      result_valid <= 1'b0;
    end
    else begin
      tag_operand <= issue;
      tag_product <= tag_operand;
      result_valid <= tag_product.valid;
    end
  end

  always_ff @(posedge clk) begin
    result_op <= tag_product.op;
    result_last <= tag_product.last;
    result_row <= tag_product.row;
  end

  // multiplier, stage 1 partial products
  logic clk_product;
  logic signed [35:0] factor_low;
  logic signed [35:0] factor_high;
  logic signed [35:0] factor_b;

  assign factor_low = {28'd0, operand_a[7:0]};
  assign factor_high = {28'd0, operand_a[15:8]};
  assign factor_b = {{8{operand_b[27]}}, operand_b};

  spe_clock_gate u_product_gate (
    .clk(clk),
    .enable(tag_operand.valid),
    .test_enable(scan_en),
    .gated_clk(clk_product)
  );

  always_ff @(posedge clk_product) begin
    product_low <= factor_low * factor_b;
    product_high <= factor_high * factor_b;
  end

  // multiplier, stage 2 sum and accumulation
  logic [45:0] stage_base;
  logic [45:0] stage_sum;
  logic single_op;
  logic clk_accumulator;
  logic clk_single;

  assign single_op = (tag_product.op == OP_MOMENTUM) || (tag_product.op == OP_STEP);

  // A step product carries 2^15 - 1 so that a later floor shift gives y - (p >>> 15) for p = -product.
  always_comb begin
    if (tag_product.op == OP_STEP)
      stage_base = 46'd32767;
    else if (tag_product.first || single_op)
      stage_base = '0;
    else
      stage_base = accumulator;
  end

  assign stage_sum = stage_base + {{10{product_low[35]}}, product_low} + {{2{product_high[35]}}, product_high, 8'd0};

  spe_clock_gate u_accumulator_gate (
    .clk(clk),
    .enable(tag_product.valid & ~single_op),
    .test_enable(scan_en),
    .gated_clk(clk_accumulator)
  );

  spe_clock_gate u_single_gate (
    .clk(clk),
    .enable(tag_product.valid & single_op),
    .test_enable(scan_en),
    .gated_clk(clk_single)
  );

  always_ff @(posedge clk_accumulator) begin
    accumulator <= stage_sum;
  end

  // The addend of a momentum or step result is picked up alongside its product, so that the
  // result stage starts from flops.
  always_ff @(posedge clk_single) begin
    single_product <= stage_sum[45:15];
    post_addend <= (tag_product.op == OP_STEP) ? lookahead[tag_product.row] : weight[tag_product.row];
  end

  // results
  logic [35:0] scaled;
  logic [15:0] gram_value;
  logic [23:0] projection_value;
  logic [31:0] post_shifted;
  logic [31:0] post_sum;
  logic [23:0] post_value;

  assign scaled = accumulator[35:0] >> gram_exponent;
  assign gram_value = scaled[15:0];
  assign projection_value = (|scaled[35:24]) ? 24'hff_ffff : scaled[23:0];

  // momentum and step results
  assign post_shifted = (result_op == OP_STEP) ? {single_product[30], single_product} : {{2{single_product[30]}}, single_product[30:1]};
  assign post_sum = {{8{post_addend[23]}}, post_addend} + post_shifted;
  assign post_value = ((result_op == OP_STEP) && post_sum[31]) ? '0 : saturate_signed(post_sum);

  logic gram_shift;
  logic projection_shift;
  logic clk_gram;
  logic clk_projection;

  assign gram_shift = result_valid && (result_op == OP_GRAM) && result_last;
  assign projection_shift = result_valid && (result_op == OP_PROJECT) && result_last;

  spe_clock_gate u_gram_gate (
    .clk(clk),
    .enable(gram_shift),
    .test_enable(scan_en),
    .gated_clk(clk_gram)
  );

  spe_clock_gate u_projection_gate (
    .clk(clk),
    .enable(projection_shift),
    .test_enable(scan_en),
    .gated_clk(clk_projection)
  );

  // Gram values and projections arrive in storage order, so both are shift registers.
  always_ff @(posedge clk_gram) begin
    for (int i = 0; i < GRAM_VALUES - 1; i++)
      gram[i] <= gram[i+1];
    gram[GRAM_VALUES-1] <= gram_value;
  end

  always_ff @(posedge clk_projection) begin
    for (int k = 0; k < BASIS_COUNT - 1; k++)
      projection[k] <= projection[k+1];
    projection[BASIS_COUNT-1] <= projection_value;
  end

  // lookahead and weight registers
  logic weight_init;

  assign weight_init = reset | (state == STATE_START) | handshake;

  for (genvar k = 0; k < BASIS_COUNT; k++) begin : g_basis
    logic lookahead_write;
    logic weight_write;
    logic clk_lookahead;
    logic clk_weight;
    logic fixed_one;

    assign lookahead_write = result_valid && (result_op == OP_MOMENTUM) && (result_row == 3'(k));
    assign weight_write = result_valid && (result_op == OP_STEP) && (result_row == 3'(k));
    assign fixed_one = pass_mode & (pass_fixed_index == 3'(k)) & ~reset;

    spe_clock_gate u_lookahead_gate (
      .clk(clk),
      .enable(lookahead_write),
      .test_enable(scan_en),
      .gated_clk(clk_lookahead)
    );

    spe_clock_gate u_weight_gate (
      .clk(clk),
      .enable(weight_init | weight_write),
      .test_enable(scan_en),
      .gated_clk(clk_weight)
    );

    logic [23:0] lookahead_entry;
    logic [23:0] weight_entry;
    logic [23:0] weight_previous_entry;

    always_ff @(posedge clk_lookahead) begin
      lookahead_entry <= post_value;
    end

    always_ff @(posedge clk_weight) begin
      if (weight_init) begin
        weight_entry <= {7'd0, fixed_one, 16'd0};
        weight_previous_entry <= '0;
      end
      else begin
        weight_entry <= post_value;
        weight_previous_entry <= weight_entry;
      end
    end

    assign lookahead[k] = lookahead_entry;
    assign weight[k] = weight_entry;
    assign weight_previous[k] = weight_previous_entry;
    assign weights[24*k +: 24] = weight[k];
  end

endmodule
