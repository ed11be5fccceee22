// Input stage of the pixel path with the look-ahead handshake, beat position and frame checks.
// pix_in_ready is a register raised only for a beat that already waited a cycle, so we know its sof and eol
// before taking it, and only when the array slot, the output buffer and the interpolator allow it.
// We count positions in tiles, so the grid test and the statistics tile need no divider. Line and frame errors
// are checked only inside a frame that began with an accepted sof.
module spe_input
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         pix_in_valid,
  input  logic         pix_in_sof,
  input  logic         pix_in_eol,
  input  logic [191:0] pix_in_data,
  output logic         pix_in_ready,

  output logic         start_request,
  output logic         start_sof,
  output logic         frame_good,
  output logic         error_line_short,
  output logic         error_line_long,
  output logic         error_frame_short,
  output logic         error_frame_long,
  input  logic         start_done,
  input  logic [10:0]  tile_width,
  input  logic [10:0]  tile_height,

  output logic         stat_valid,
  output logic [191:0] stat_bands,
  output logic [6:0]   stat_tile,
  output logic         stat_segment_last,
  output logic         stat_row_first,

  input  logic         interp_ready,
  output logic         pixel_issue,
  output logic         line_end,
  output logic         beat_eol,

  input  logic         output_room,
  output logic         pixel_start,
  output logic [191:0] pixel_bands,
  output logic         pixel_sof,
  output logic         pixel_eol
);

  logic accept;
  logic sof_granted;
  logic sof_waiting;

  assign accept = pix_in_valid & pix_in_ready;
  assign sof_waiting = pix_in_valid & pix_in_sof & ~sof_granted & ~start_request;

  // Look-ahead ready
  assign pixel_issue = pix_in_valid & ~pix_in_ready & ~start_request & ~(pix_in_sof & ~sof_granted) & interp_ready & output_room;

  always_ff @(posedge clk) begin
    if (reset)
      pix_in_ready <= 1'b0;
    else
      pix_in_ready <= pixel_issue;
  end

  // Look-ahead flags
  // They hold the waiting beat's flags through the cycle after its handshake. Positions and checks use them
  // instead of the ports, so only the handshake itself starts at an input pin.
  logic beat_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_sof <= 1'b0;
      beat_eol <= 1'b0;
    end else if (pix_in_valid && !pix_in_ready) begin
      beat_sof <= pix_in_sof;
      beat_eol <= pix_in_eol;
    end
  end

  assign line_end = pix_in_ready & beat_eol;

  // Input register
  logic input_clock;

  spe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    pixel_bands <= pix_in_data;
    pixel_sof <= pix_in_sof;
    pixel_eol <= pix_in_eol;
  end

  assign stat_bands = pixel_bands;

  always_ff @(posedge clk) begin
    if (reset)
      pixel_start <= 1'b0;
    else
      pixel_start <= accept;
  end

  // Beat position
  logic [9:0]  column_offset;
  logic [3:0]  column;
  logic [9:0]  row_offset;
  logic [3:0]  row;
  logic [6:0]  row_base;
  logic [9:0]  beat_column_offset;
  logic [3:0]  beat_column;
  logic [9:0]  beat_row_offset;
  logic [3:0]  beat_row;
  logic [6:0]  beat_row_base;
  logic        column_end;
  logic        row_end;
  logic        in_grid;

  assign beat_column_offset = beat_sof ? 10'd0 : column_offset;
  assign beat_column = beat_sof ? 4'd0 : column;
  assign beat_row_offset = beat_sof ? 10'd0 : row_offset;
  assign beat_row = beat_sof ? 4'd0 : row;
  assign beat_row_base = beat_sof ? 7'd0 : row_base;

  assign column_end = ({1'b0, beat_column_offset} + 11'd1) == tile_width;
  assign row_end = ({1'b0, beat_row_offset} + 11'd1) == tile_height;
  assign in_grid = (beat_column < 4'(TILE_COLUMNS)) & (beat_row < 4'(TILE_ROWS));

  // Columns saturate at 13 and rows at 9, enough for the checks and the grid test
  always_ff @(posedge clk) begin
    if (reset) begin
      column_offset <= 10'd0;
      column <= 4'd0;
      row_offset <= 10'd0;
      row <= 4'd0;
      row_base <= 7'd0;
    end else if (accept) begin
      if (beat_eol) begin
        column_offset <= 10'd0;
        column <= 4'd0;
        if (row_end) begin
          row_offset <= 10'd0;
          row <= (beat_row == 4'(TILE_ROWS)) ? beat_row : beat_row + 4'd1;
          row_base <= (beat_row == 4'(TILE_ROWS)) ? beat_row_base : beat_row_base + 7'(TILE_COLUMNS);
        end else begin
          row_offset <= beat_row_offset + 10'd1;
          row <= beat_row;
          row_base <= beat_row_base;
        end
      end else begin
        row_offset <= beat_row_offset;
        row <= beat_row;
        row_base <= beat_row_base;
        if (column_end) begin
          column_offset <= 10'd0;
          column <= (beat_column == 4'(TILE_COLUMNS + 1)) ? beat_column : beat_column + 4'd1;
        end else begin
          column_offset <= beat_column_offset + 10'd1;
          column <= beat_column;
        end
      end
    end
  end

  // Line and frame checks
  logic frame_open;
  logic frame_ended;
  logic frame_error;
  logic frame_overrun;
  logic checked;
  logic line_short;
  logic line_long;
  logic frame_long;
  logic frame_end;

  assign checked = beat_sof | frame_open;
  assign line_short = checked & beat_eol & ((beat_column < 4'(TILE_COLUMNS - 1)) | ((beat_column == 4'(TILE_COLUMNS - 1)) & ~column_end));
  assign line_long = checked & (beat_column == 4'(TILE_COLUMNS)) & (beat_column_offset == 10'd0);
  assign frame_long = checked & ~beat_sof & frame_ended & ~frame_overrun;
  assign frame_end = beat_eol & (beat_row == 4'(TILE_ROWS - 1)) & row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      frame_ended <= 1'b0;
      frame_error <= 1'b0;
      frame_overrun <= 1'b0;
    end else if (accept) begin
      frame_open <= checked;
      frame_ended <= (frame_ended & ~beat_sof) | frame_end;
      frame_error <= (frame_error & ~beat_sof) | line_short | line_long | frame_long;
      frame_overrun <= (frame_overrun & ~beat_sof) | frame_long;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_line_short <= 1'b0;
      error_line_long <= 1'b0;
      error_frame_long <= 1'b0;
      error_frame_short <= 1'b0;
    end else begin
      error_line_short <= accept & line_short;
      error_line_long <= accept & line_long;
      error_frame_long <= accept & frame_long;
      error_frame_short <= sof_waiting & frame_open & ~frame_ended;
    end
  end

  // Start sequence requests
  always_ff @(posedge clk) begin
    if (reset) begin
      start_request <= 1'b1;
      start_sof <= 1'b0;
      frame_good <= 1'b0;
    end else if (start_done) begin
      start_request <= 1'b0;
    end else if (sof_waiting) begin
      start_request <= 1'b1;
      start_sof <= 1'b1;
      frame_good <= frame_open & frame_ended & ~frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      sof_granted <= 1'b0;
    else if (accept)
      sof_granted <= 1'b0;
    else if (start_done)
      sof_granted <= start_sof;
  end

  // Statistics stream
  always_ff @(posedge clk) begin
    if (reset) begin
      stat_valid <= 1'b0;
      stat_tile <= 7'd0;
      stat_segment_last <= 1'b0;
      stat_row_first <= 1'b0;
    end else begin
      stat_valid <= accept & in_grid;
      if (accept) begin
        stat_tile <= beat_row_base + {3'b000, beat_column};
        stat_segment_last <= column_end;
        stat_row_first <= beat_row_offset == 10'd0;
      end
    end
  end

endmodule
