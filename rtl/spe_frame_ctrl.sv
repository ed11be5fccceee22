// Frame sequencing and bank ownership. On each start request from the input stage we
// close the previous frame's statistics bank, switch in a completed matrix bank, copy
// a committed configuration, take a statistics bank for the new frame and divide out
// the tile reciprocals, in that order, before start_done. Between start sequences we
// launch an estimation pass whenever a bank pair is available for one.
module spe_frame_ctrl
  import spe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_rst_sync,

  input  logic        start_request,
  input  logic        start_sof,
  input  logic        frame_good,
  input  logic        error_line_short,
  input  logic        error_line_long,
  input  logic        error_frame_short,
  input  logic        error_frame_long,

  output logic        start_done,
  output logic [10:0] tile_width,
  output logic [10:0] tile_height,
  output logic [16:0] recip_width,
  output logic [16:0] recip_height,
  output logic        matrix_active,
  output logic        matrix_active_bank,

  output logic        stats_collect,
  output logic        stats_bank,

  output logic        pass_start,
  output logic        pass_mode,
  output logic        pass_set,
  output logic [2:0]  pass_fixed_index,
  output logic [9:0]  pass_iterations,
  output logic [15:0] pass_step,
  output logic [15:0] pass_beta,
  output logic [8:0]  pass_alpha,
  output logic        pass_stats_bank,
  output logic        pass_write_bank,
  output logic        pass_previous_bank,
  output logic        pass_blend,
  input  logic        pass_done,

  input  logic        cfg_enable,
  input  logic        cfg_mode,
  input  logic        cfg_set,
  input  logic [2:0]  cfg_fixed_index,
  input  logic [10:0] cfg_tile_width,
  input  logic [10:0] cfg_tile_height,
  input  logic [9:0]  cfg_iterations,
  input  logic [8:0]  cfg_alpha,
  input  logic [15:0] cfg_step0,
  input  logic [15:0] cfg_beta0,
  input  logic [15:0] cfg_step1,
  input  logic [15:0] cfg_beta1,
  input  logic        commit_pending,
  output logic        commit_ack,

  output logic        core_enable,
  output logic        core_mode,
  output logic        core_set,
  output logic        pass_busy,
  output logic [EVENTS-1:0] event_pulses,
  output logic        frame_started
);

  localparam logic MODE_ADAPTIVE = 1'b0;

  typedef enum logic [1:0] {
    STATS_FREE,
    STATS_FILL,
    STATS_READY,
    STATS_SOLVE
  } stats_state_t;

  typedef enum logic [1:0] {
    MATRIX_FREE,
    MATRIX_WRITE,
    MATRIX_COMPLETE,
    MATRIX_ACTIVE
  } matrix_state_t;

  typedef enum logic [2:0] {
    START_IDLE,
    START_BANKS,
    START_COPY,
    START_TAKE,
    START_DIVIDE
  } start_state_t;

  start_state_t  start_state;
  stats_state_t  stats_state [2];
  matrix_state_t matrix_state [2];
  logic [2:0]    core_fixed_index;
  logic [9:0]    core_iterations;
  logic [8:0]    core_alpha;
  logic          blend_allowed;
  logic [4:0]    divide_count;
  logic [10:0]    remainder_width;
  logic [10:0]    remainder_height;

  // start sequence
  logic start_begin;
  logic divide_last;

  assign start_begin = (start_state == START_IDLE) & start_request & !start_done;
  assign divide_last = divide_count == 5'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_state <= START_IDLE;
      start_done <= 1'b0;
    end else begin
      start_done <= 1'b0;
      case (start_state)
        START_IDLE: begin
          if (start_begin) begin
            start_state <= START_BANKS;
          end
        end
        START_BANKS: start_state <= START_COPY;
        START_COPY: start_state <= START_TAKE;
        START_TAKE: start_state <= START_DIVIDE;
        default: begin
          if (divide_last) begin
            start_state <= START_IDLE;
            start_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // bank decisions
  logic [1:0] stats_free;
  logic [1:0] stats_ready;
  logic [1:0] stats_fill;
  logic [1:0] matrix_complete;
  logic [1:0] matrix_is_active;
  logic       stats_closing;
  logic       stats_reclaim;
  logic       bank_switch;
  logic       stats_take;
  logic       take_bank;
  logic       take_dropped;
  logic       pass_begin;
  logic       pass_needs_stats;
  logic       ready_bank;
  logic       write_bank;

  for (genvar i = 0; i < 2; i++) begin : g_bank_flags
    assign stats_free[i] = stats_state[i] == STATS_FREE;
    assign stats_ready[i] = stats_state[i] == STATS_READY;
    assign stats_fill[i] = stats_state[i] == STATS_FILL;
    assign matrix_complete[i] = matrix_state[i] == MATRIX_COMPLETE;
    assign matrix_is_active[i] = matrix_state[i] == MATRIX_ACTIVE;
  end

  assign stats_closing = (start_state == START_BANKS) & (|stats_fill);
  assign stats_reclaim = stats_closing & frame_good & (|stats_ready);
  assign bank_switch = (start_state == START_BANKS) & (|matrix_complete);
  assign stats_take = (start_state == START_TAKE) & core_enable & (core_mode == MODE_ADAPTIVE);
  assign take_bank = stats_free[0] ? 1'b0 : stats_free[1] ? 1'b1 : stats_ready[1];
  assign take_dropped = stats_take & !(|stats_free);
  assign ready_bank = stats_ready[1];
  assign write_bank = matrix_is_active[0];

  assign matrix_active = |matrix_is_active;
  assign matrix_active_bank = matrix_is_active[1];

  // Passes start only while no start sequence runs, so the two never move a bank
  // in the same cycle. A pass that finishes during a sequence is safe, since it
  // only touches the WRITE and SOLVE banks, which a sequence leaves alone.
  assign pass_needs_stats = core_mode == MODE_ADAPTIVE;
  assign pass_begin = (start_state == START_IDLE) & !pass_busy & core_enable & !(|matrix_complete)
                    & (!pass_needs_stats | (|stats_ready));

  for (genvar i = 0; i < 2; i++) begin : g_banks
    always_ff @(posedge clk) begin
      if (reset) begin
        stats_state[i] <= STATS_FREE;
      end else begin
        case (stats_state[i])
          STATS_FREE: begin
            if (stats_take & (take_bank == 1'(i))) begin
              stats_state[i] <= STATS_FILL;
            end
          end
          STATS_FILL: begin
            if (stats_closing) begin
              stats_state[i] <= stats_state_t'(frame_good ? STATS_READY : STATS_FREE);
            end
          end
          STATS_READY: begin
            if (stats_reclaim) begin
              stats_state[i] <= STATS_FREE;
            end else if (stats_take & (take_bank == 1'(i))) begin
              stats_state[i] <= STATS_FILL;
            end else if (pass_begin & pass_needs_stats) begin
              stats_state[i] <= STATS_SOLVE;
            end
          end
          default: begin
            if (pass_done) begin
              stats_state[i] <= STATS_FREE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        matrix_state[i] <= MATRIX_FREE;
      end else begin
        case (matrix_state[i])
          MATRIX_FREE: begin
            if (pass_begin & (write_bank == 1'(i))) begin
              matrix_state[i] <= MATRIX_WRITE;
            end
          end
          MATRIX_WRITE: begin
            if (pass_done) begin
              matrix_state[i] <= MATRIX_COMPLETE;
            end
          end
          MATRIX_COMPLETE: begin
            if (bank_switch) begin
              matrix_state[i] <= MATRIX_ACTIVE;
            end
          end
          default: begin
            if (bank_switch) begin
              matrix_state[i] <= MATRIX_FREE;
            end
          end
        endcase
      end
    end
  end

  // configuration copy
  logic copy;

  assign copy = (start_state == START_COPY) & commit_pending & !axi_rst_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_enable <= 1'b0;
      core_mode <= 1'b0;
      core_set <= 1'b0;
      core_fixed_index <= 3'd0;
      tile_width <= DEFAULT_TILE_WIDTH;
      tile_height <= DEFAULT_TILE_HEIGHT;
      core_iterations <= DEFAULT_ITERATIONS;
      core_alpha <= DEFAULT_ALPHA;
    end else if (copy) begin
      core_enable <= cfg_enable;
      core_mode <= cfg_mode;
      core_set <= cfg_set;
      core_fixed_index <= cfg_fixed_index;
      tile_width <= cfg_tile_width;
      tile_height <= cfg_tile_height;
      core_iterations <= cfg_iterations;
      core_alpha <= cfg_alpha;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      blend_allowed <= 1'b0;
    end else if (bank_switch) begin
      blend_allowed <= 1'b1;
    end else if (copy & cfg_enable & !core_enable) begin
      blend_allowed <= 1'b0;
    end
  end

  // statistics bank of the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      stats_collect <= 1'b0;
      stats_bank <= 1'b0;
    end else if (start_state == START_TAKE) begin
      stats_collect <= stats_take;
      stats_bank <= take_bank;
    end
  end

  // tile reciprocals
  // Long division of 2^19 by each tile size, one quotient bit per cycle from bit
  // 16 down. Sizes of at least 8 leave bits 19 to 17 zero, so the remainder
  // starts at 2^19 / 2^17.
  logic [11:0] twice_width;
  logic [11:0] twice_height;
  logic        width_fits;
  logic        height_fits;

  assign twice_width = {remainder_width, 1'b0};
  assign twice_height = {remainder_height, 1'b0};
  assign width_fits = twice_width >= {1'b0, tile_width};
  assign height_fits = twice_height >= {1'b0, tile_height};

  always_ff @(posedge clk) begin
    if (reset) begin
      divide_count <= 5'd0;
      remainder_width <= 11'd0;
      remainder_height <= 11'd0;
      recip_width <= 17'(2 ** 19 / DEFAULT_TILE_WIDTH);
      recip_height <= 17'(2 ** 19 / DEFAULT_TILE_HEIGHT);
    end else if (start_state == START_TAKE) begin
      divide_count <= 5'd0;
      remainder_width <= 11'd4;
      remainder_height <= 11'd4;
    end else if (start_state == START_DIVIDE) begin
      divide_count <= divide_count + 5'd1;
      remainder_width <= width_fits ? 11'(twice_width - {1'b0, tile_width}) : twice_width[10:0];
      remainder_height <= height_fits ? 11'(twice_height - {1'b0, tile_height}) : twice_height[10:0];
      recip_width <= {recip_width[15:0], width_fits};
      recip_height <= {recip_height[15:0], height_fits};
    end
  end

  // estimation pass
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_start <= 1'b0;
      pass_busy <= 1'b0;
      pass_mode <= 1'b0;
      pass_set <= 1'b0;
      pass_fixed_index <= 3'd0;
      pass_iterations <= DEFAULT_ITERATIONS;
      pass_step <= 16'd0;
      pass_beta <= 16'd0;
      pass_alpha <= DEFAULT_ALPHA;
      pass_stats_bank <= 1'b0;
      pass_write_bank <= 1'b0;
      pass_previous_bank <= 1'b0;
      pass_blend <= 1'b0;
    end else begin
      pass_start <= pass_begin;
      if (pass_begin) begin
        pass_busy <= 1'b1;
        pass_mode <= core_mode;
        pass_set <= core_set;
        pass_fixed_index <= core_fixed_index;
        pass_iterations <= core_iterations;
        pass_step <= core_set ? cfg_step1 : cfg_step0;
        pass_beta <= core_set ? cfg_beta1 : cfg_beta0;
        pass_alpha <= core_alpha;
        pass_stats_bank <= ready_bank;
        pass_write_bank <= write_bank;
        pass_previous_bank <= matrix_active_bank;
        pass_blend <= blend_allowed;
      end else if (pass_done) begin
        pass_busy <= 1'b0;
      end
    end
  end

  // events, held two cycles so one clk_axi edge sees each
  logic [EVENTS-1:0] event_raw;
  logic [EVENTS-1:0] event_first;
  logic              frame_raw;
  logic              frame_first;
  logic              commit_first;

  always_comb begin
    event_raw = '0;
    event_raw[EVENT_LINE_SHORT] = error_line_short;
    event_raw[EVENT_LINE_LONG] = error_line_long;
    event_raw[EVENT_FRAME_SHORT] = error_frame_short;
    event_raw[EVENT_FRAME_LONG] = error_frame_long;
    event_raw[EVENT_STATS_DROPPED] = stats_reclaim | take_dropped;
    event_raw[EVENT_PASS_DONE] = pass_done;
    event_raw[EVENT_BANK_SWITCH] = bank_switch;
  end

  assign frame_raw = (start_state == START_BANKS) & start_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_first <= '0;
      event_pulses <= '0;
      frame_first <= 1'b0;
      frame_started <= 1'b0;
      commit_first <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      event_first <= event_raw;
      event_pulses <= event_raw | event_first;
      frame_first <= frame_raw;
      frame_started <= frame_raw | frame_first;
      commit_first <= copy;
      commit_ack <= copy | commit_first;
    end
  end

endmodule
