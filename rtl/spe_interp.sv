// Bilinear interpolation of the tile matrices, NUM_MAC coefficients per cycle in channel-major order.
// We blend each tile column of a line vertically once, from two matrix memory reads, into a 48-coefficient column
// register, and every pixel blends its left and right column registers horizontally. While a line runs, a third
// register is filled with the next column, and after a line end the input waits until columns 0 and 1 are ready.
module spe_interp
  import spe_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  start_done,
  input  logic [10:0]           tile_width,
  input  logic [10:0]           tile_height,
  input  logic [16:0]           recip_width,
  input  logic [16:0]           recip_height,
  input  logic                  matrix_active,
  input  logic                  matrix_active_bank,

  input  logic                  pixel_issue,
  input  logic                  line_end,
  input  logic                  beat_eol,
  output logic                  interp_ready,

  output logic                  interp_matrix_request,
  output logic [7:0]            interp_matrix_address,
  input  logic [767:0]          matrix_read_data,

  output logic [NUM_MAC*16-1:0] coefficients
);

  localparam int COEFFICIENTS = CHANNELS * BANDS;
  localparam int WORD_BITS = COEFFICIENTS * 16;
  localparam int SLOTS = COEFFICIENTS / NUM_MAC;
  localparam int SLOT_BITS = NUM_MAC * 16;
  localparam int FILL_LANES = 8;
  localparam int FILL_PARTS = COEFFICIENTS / FILL_LANES;
  localparam int FILL_BITS = FILL_LANES * 16;
  localparam int GROUP_LANES = 4;
  localparam int STEP_LOAD = 1;
  localparam int STEP_LOWER = 2;
  localparam int STEP_BLEND = 3;
  localparam int STEP_LAST = STEP_BLEND + FILL_PARTS + 1;

  localparam logic [1:0] JOB_LINE_FIRST = 2'd0;
  localparam logic [1:0] JOB_LINE_SECOND = 2'd1;
  localparam logic [1:0] JOB_AHEAD = 2'd2;

  // Incremental position on one axis. Before the first tile centre offset holds 2p+1-T, after it the distance d
  // past centre index, and product holds d times the reciprocal. beyond marks the clamped edge with weight 0.
  typedef struct packed {
    logic signed [12:0] offset;
    logic [19:0]        product;
    logic [3:0]         index;
    logic               started;
    logic               beyond;
  } axis_t;

  function automatic axis_t axis_origin(logic [10:0] span);
    axis_t origin;

    origin = '0;
    origin.offset = 13'sd1 - signed'({2'b00, span});
    return origin;
  endfunction

  function automatic axis_t axis_advance(axis_t now, logic [10:0] span, logic [16:0] recip, logic [3:0] last_index);
    axis_t next;
    logic signed [12:0] offset_step;
    logic [19:0] product_step;
    logic [11:0] period;
    logic [19:0] product_restart;

    next = now;
    period = {span, 1'b0};
    offset_step = now.offset + 13'sd2;
    product_step = now.product + {2'b00, recip, 1'b0};
    product_restart = offset_step[0] ? {3'b000, recip} : 20'd0;

    if (!now.beyond) begin
      if (!now.started) begin
        next.offset = offset_step;
        if (!offset_step[12]) begin
          next.started = 1'b1;
          next.product = product_restart;
        end
      end else if (offset_step[11:0] >= period) begin
        next.offset = offset_step - signed'({1'b0, period});
        next.product = product_restart;
        next.index = now.index + 4'd1;
        next.beyond = (now.index + 4'd1) == last_index;
      end else begin
        next.offset = offset_step;
        next.product = product_step;
      end
    end

    return next;
  endfunction

  function automatic logic [6:0] tile_index(logic [3:0] row, logic [3:0] column);
    return {row, 3'b000} + {1'b0, row, 2'b00} + {3'b000, column};
  endfunction

  // Radix-4 Booth digits of an unsigned 10-bit weight, the top digit is 0 or +1
  typedef struct packed {
    logic [4:0] negative;
    logic [5:0] one;
    logic [4:0] two;
  } digits_t;

  function automatic digits_t booth(logic [9:0] weight);
    logic [10:0] shifted;
    logic [2:0] group;
    logic [4:0] negative;
    logic [4:0] one;
    logic [4:0] two;

    shifted = {weight, 1'b0};
    for (int k = 0; k < 5; k++) begin
      group = shifted[2 * k +: 3];
      negative[k] = group[2] & ~(group[1] & group[0]);
      one[k] = group[1] ^ group[0];
      two[k] = (group == 3'b100) | (group == 3'b011);
    end

    return {negative, weight[9], one, two};
  endfunction

  // Carry-save form of base + weight * difference, scaled by 2^10
  // A negative row is the bit inverse of its multiple, and we put the missing +1 into the low base bits,
  // which are zero, so the base, six rows and the corrections make seven rows. Bits 25:10 of the sum are
  // the blend, so the rows are kept modulo 2^26 and the final add is left to the next stage.
  typedef struct packed {
    logic [25:0] sum;
    logic [25:0] carry;
  } partial_t;

  function automatic partial_t compress(logic [25:0] first, logic [25:0] second, logic [25:0] third);
    partial_t result;

    result.sum = first ^ second ^ third;
    result.carry = {(first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]), 1'b0};
    return result;
  endfunction

  function automatic partial_t blend_rows(logic signed [15:0] base, logic signed [16:0] difference, digits_t digits);
    logic [25:0] rows [7];
    logic signed [17:0] multiple;
    logic [5:0] one;
    logic [5:0] two;
    logic [5:0] negative;
    logic [9:0] corrections;
    partial_t low;
    partial_t high;
    partial_t middle;
    partial_t upper;

    one = digits.one;
    two = {1'b0, digits.two};
    negative = {1'b0, digits.negative};

    for (int k = 0; k < 6; k++) begin
      if (one[k])
        multiple = 18'(difference);
      else if (two[k])
        multiple = {difference, 1'b0};
      else
        multiple = 18'sd0;
      if (negative[k])
        multiple = ~multiple;
      rows[k] = 26'(28'(multiple) <<< (2 * k));
    end

    for (int k = 0; k < 5; k++) begin
      corrections[2 * k] = negative[k];
      corrections[2 * k + 1] = 1'b0;
    end
    rows[6] = {base, corrections};

    // Four levels of 3:2 compressors
    low = compress(rows[0], rows[1], rows[2]);
    high = compress(rows[3], rows[4], rows[5]);
    middle = compress(low.sum, low.carry, high.sum);
    upper = compress(middle.sum, middle.carry, high.carry);
    return compress(upper.sum, upper.carry, rows[6]);
  endfunction

  function automatic logic [15:0] blend_total(partial_t partial);
    return 16'((partial.sum + partial.carry) >> 10);
  endfunction

  // Slot phase
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       phase_last;

  assign phase_last = phase == 2'(SLOTS - 1);

  always_comb begin
    if (phase_last)
      phase_next = 2'd0;
    else if (phase != 2'd0 || pixel_issue)
      phase_next = phase + 2'd1;
    else
      phase_next = phase;
  end

  always_ff @(posedge clk) begin
    if (reset)
      phase <= 2'd0;
    else
      phase <= phase_next;
  end

  // Horizontal position
  axis_t across;
  axis_t across_step;
  logic  pixel_shift;

  assign across_step = axis_advance(across, tile_width, recip_width, 4'(TILE_COLUMNS - 1));

  // The pair shifts at the end of a pixel's last slot, so its earlier slots still read the old pair
  assign pixel_shift = phase_last & ~beat_eol & (across_step.index != across.index);

  always_ff @(posedge clk) begin
    if (reset)
      across <= '0;
    else if (start_done || (phase_last && beat_eol))
      across <= axis_origin(tile_width);
    else if (phase_last)
      across <= across_step;
  end

  // Vertical position, this line and next
  axis_t down;
  axis_t down_next;
  logic  line_start;

  assign line_start = line_end | start_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      down <= '0;
      down_next <= '0;
    end else begin
      down_next <= axis_advance(down, tile_height, recip_height, 4'(TILE_ROWS - 1));
      if (start_done)
        down <= axis_origin(tile_height);
      else if (line_end)
        down <= down_next;
    end
  end

  // Column preparation jobs
  // An ahead job starts the cycle after the shift that frees the fill register and writes its last part
  // eleven cycles later. The next shift is at least 2 TILE_W (16) cycles away, so the fill register is
  // complete when it shifts in.
  logic       prep_busy;
  logic [3:0] prep_step;
  logic [3:0] prep_column;
  logic [1:0] prep_kind;
  logic       prep_last;
  logic       prep_done;
  logic [1:0] prep_done_kind;
  logic       first_done;
  logic       second_done;
  logic       ahead_due;
  logic [3:0] ahead_column;
  logic       job_start;
  logic [3:0] job_column;
  logic [1:0] job_kind;
  logic [3:0] job_row;
  logic [3:0] second_row;
  logic       fetch_second;
  logic       line_ready;

  assign prep_last = prep_busy & (prep_step == 4'(STEP_LAST));
  assign fetch_second = prep_busy & (prep_step == 4'd0);

  assign first_done = prep_last & (prep_kind == JOB_LINE_FIRST);
  assign second_done = prep_last & (prep_kind == JOB_LINE_SECOND);

  assign job_start = line_start | first_done | second_done | ahead_due;
  assign job_kind = line_start ? JOB_LINE_FIRST : (first_done ? JOB_LINE_SECOND : JOB_AHEAD);
  assign job_column = line_start ? 4'd0 : (first_done ? 4'd1 : (second_done ? 4'd2 : ahead_column));

  // Rows of the line that begins
  assign job_row = line_end ? down_next.index : (start_done ? 4'd0 : down.index);

  assign second_row = down.beyond ? down.index : down.index + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      prep_busy <= 1'b0;
      prep_step <= 4'd0;
      prep_column <= 4'd0;
      prep_kind <= JOB_LINE_FIRST;
      ahead_due <= 1'b0;
      ahead_column <= 4'd0;
      prep_done <= 1'b0;
      prep_done_kind <= JOB_LINE_FIRST;
      line_ready <= 1'b0;
    end else begin
      if (job_start) begin
        prep_busy <= 1'b1;
        prep_step <= 4'd0;
        prep_column <= job_column;
        prep_kind <= job_kind;
      end else if (prep_last) begin
        prep_busy <= 1'b0;
      end else if (prep_busy) begin
        prep_step <= prep_step + 4'd1;
      end

      ahead_due <= pixel_shift & (across_step.index < 4'(TILE_COLUMNS - 2));
      ahead_column <= across_step.index + 4'd2;

      prep_done <= prep_last & ~line_start;
      prep_done_kind <= prep_kind;

      if (line_start)
        line_ready <= 1'b0;
      else if (prep_done && prep_done_kind == JOB_LINE_SECOND)
        line_ready <= 1'b1;
    end
  end

  assign interp_ready = line_ready & (phase == 2'd0);

  // Matrix memory requests
  always_ff @(posedge clk) begin
    if (reset) begin
      interp_matrix_request <= 1'b0;
      interp_matrix_address <= 8'd0;
    end else begin
      interp_matrix_request <= job_start | fetch_second;
      if (job_start)
        interp_matrix_address <= {matrix_active_bank, tile_index(job_row, job_column)};
      else if (fetch_second)
        interp_matrix_address <= {matrix_active_bank, tile_index(second_row, prep_column)};
    end
  end

  // Column registers
  logic [WORD_BITS-1:0] column_left;
  logic [WORD_BITS-1:0] column_right;
  logic [WORD_BITS-1:0] column_fill;
  logic [WORD_BITS-1:0] fill_lower;
  logic                 column_shift;
  logic                 shift_clock;
  logic                 fill_load;
  logic                 lower_load;
  logic                 lower_clock;

  assign column_shift = pixel_shift | (prep_done & (prep_done_kind != JOB_AHEAD));
  assign fill_load = prep_busy & (prep_step == 4'(STEP_LOAD));
  assign lower_load = prep_busy & (prep_step == 4'(STEP_LOWER));

  spe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (column_shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    column_left <= column_right;
    column_right <= column_fill;
  end

  spe_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    fill_lower <= matrix_read_data;
  end

  // Vertical blend
  // The upper tile is loaded into column_fill and blended in place, eight coefficients per cycle. A part
  // takes three cycles from its registered operands through the carry-save rows to the final add.
  logic                 fill_blend;
  logic [2:0]           fill_part;
  logic                 blend_write;
  logic [2:0]           blend_part;
  logic                 total_write;
  logic [2:0]           total_part;
  logic [FILL_BITS-1:0] vertical_result;
  digits_t              vertical_weight;

  assign fill_blend = prep_busy & (prep_step >= 4'(STEP_BLEND)) & (prep_step < 4'(STEP_BLEND + FILL_PARTS));
  assign fill_part = 3'(prep_step - 4'(STEP_BLEND));

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_write <= 1'b0;
      blend_part <= 3'd0;
      total_write <= 1'b0;
      total_part <= 3'd0;
    end else begin
      blend_write <= fill_blend;
      blend_part <= fill_part;
      total_write <= blend_write;
      total_part <= blend_part;
    end
  end

  assign vertical_weight = booth((down.started && !down.beyond) ? down.product[19:10] : 10'd0);

  // Digits per lane group
  // Each group of four lanes has its own copy of the digits to keep their fanout low. The copies are
  // marked keep, since synthesis would otherwise merge the identical registers again.
  for (genvar group = 0; group < FILL_LANES / GROUP_LANES; group++) begin : g_vertical
    digits_t vertical_digits;

    (* keep *)
    always_ff @(posedge clk) begin
      vertical_digits <= vertical_weight;
    end

    for (genvar member = 0; member < GROUP_LANES; member++) begin : g_lane
      localparam int LANE = group * GROUP_LANES + member;
      logic signed [15:0] upper;
      logic signed [15:0] lower;
      logic signed [15:0] vertical_base;
      logic signed [16:0] vertical_difference;
      partial_t           vertical_partial;

      assign upper = column_fill[fill_part * FILL_BITS + LANE * 16 +: 16];
      assign lower = fill_lower[fill_part * FILL_BITS + LANE * 16 +: 16];

      always_ff @(posedge clk) begin
        vertical_base <= upper;
        vertical_difference <= 17'(lower) - 17'(upper);
      end

      always_ff @(posedge clk) begin
        vertical_partial <= blend_rows(vertical_base, vertical_difference, vertical_digits);
      end

      assign vertical_result[LANE * 16 +: 16] = blend_total(vertical_partial);
    end
  end

  for (genvar part = 0; part < FILL_PARTS; part++) begin : g_fill
    logic                 part_clock;
    logic [FILL_BITS-1:0] part_value;

    spe_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (fill_load | (total_write & (total_part == 3'(part)))),
      .test_enable (scan_en),
      .gated_clk   (part_clock)
    );

    always_ff @(posedge part_clock) begin
      if (fill_load)
        part_value <= matrix_read_data[part * FILL_BITS +: FILL_BITS];
      else
        part_value <= vertical_result;
    end

    assign column_fill[part * FILL_BITS +: FILL_BITS] = part_value;
  end

  // Horizontal blend
  // A slot takes three cycles as well: the slot multiplexers and the difference, the carry-save rows and
  // the final add. Each group of lanes has its own slot select and digits, kept apart like the ones above.
  digits_t pixel_weight;

  assign pixel_weight = booth((across.started && !across.beyond) ? across.product[19:10] : 10'd0);

  for (genvar group = 0; group < NUM_MAC / GROUP_LANES; group++) begin : g_pixel
    logic [SLOTS-1:0] slot_select;
    digits_t          pixel_digits;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_select <= SLOTS'(1);
      end else begin
        for (int slot = 0; slot < SLOTS; slot++)
          slot_select[slot] <= phase_next == 2'(slot);
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      pixel_digits <= pixel_weight;
    end

    for (genvar member = 0; member < GROUP_LANES; member++) begin : g_lane
      localparam int LANE = group * GROUP_LANES + member;
      logic signed [15:0] left;
      logic signed [15:0] right;
      logic signed [15:0] pixel_base;
      logic signed [16:0] pixel_difference;
      partial_t           pixel_partial;

      always_comb begin
        left = 16'sd0;
        right = 16'sd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          left = left | (column_left[slot * SLOT_BITS + LANE * 16 +: 16] & {16{slot_select[slot]}});
          right = right | (column_right[slot * SLOT_BITS + LANE * 16 +: 16] & {16{slot_select[slot]}});
        end
      end

      // Zero coefficients without an active bank
      always_ff @(posedge clk) begin
        if (matrix_active) begin
          pixel_base <= left;
          pixel_difference <= 17'(right) - 17'(left);
        end else begin
          pixel_base <= 16'sd0;
          pixel_difference <= 17'sd0;
        end
      end

      always_ff @(posedge clk) begin
        pixel_partial <= blend_rows(pixel_base, pixel_difference, pixel_digits);
        coefficients[LANE * 16 +: 16] <= blend_total(pixel_partial);
      end
    end
  end

endmodule
