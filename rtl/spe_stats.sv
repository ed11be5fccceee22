// Per-tile band sums. Sixteen 32-bit accumulators follow one segment, a tile
// column's pixels of one line. On a later line of a tile row we read the tile's
// record at the segment's first beat and add it in once it returns, so at the
// segment's last beat the accumulators hold the new record and are written back.
module spe_stats
  import spe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         stat_valid,
  input  logic [191:0] stat_bands,
  input  logic [6:0]   stat_tile,
  input  logic         stat_segment_last,
  input  logic         stat_row_first,

  input  logic         stats_collect,
  input  logic         stats_bank,
  input  logic         start_done,

  output logic         stats_memory_request,
  output logic         stats_memory_write,
  output logic [7:0]   stats_memory_address,
  output logic [511:0] stats_memory_write_data,
  input  logic [511:0] stats_read_data
);

  logic [31:0] record_sum [BANDS];
  logic        beat;
  logic        segment_fresh;
  logic        record_read;
  logic        record_return;
  logic        record_add;
  logic        record_write;

  assign beat = stat_valid & stats_collect;

  // A short line never reaches its segment end, so we also restart the segment
  // at each frame start to keep that frame's sums out of the next.
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_fresh <= 1'b1;
    end else if (start_done) begin
      segment_fresh <= 1'b1;
    end else if (beat) begin
      segment_fresh <= stat_segment_last;
    end
  end

  // record reads and writes
  always_ff @(posedge clk) begin
    if (reset) begin
      record_read <= 1'b0;
      record_return <= 1'b0;
      record_add <= 1'b0;
      record_write <= 1'b0;
      stats_memory_address <= 8'd0;
    end else begin
      record_read <= beat & segment_fresh & !stat_row_first;
      record_return <= record_read;
      record_add <= record_return;
      record_write <= beat & stat_segment_last;
      if (beat & segment_fresh) begin
        stats_memory_address <= {stats_bank, stat_tile};
      end
    end
  end

  assign stats_memory_request = record_read | record_write;
  assign stats_memory_write = record_write;

  // Returned record
  // We register the read data before the add, since the SRAM output and a
  // 32-bit three-operand add do not fit one cycle. The record is then added
  // three cycles after the segment's first beat, well ahead of its last beat,
  // which comes at least 14 cycles after the first at the smallest tile.
  logic         record_clock;
  logic [511:0] record_held;

  spe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_return),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record_held <= stats_read_data;
  end

  // Accumulators
  logic sum_clk;

  spe_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (beat | record_add | reset),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // A beat can meet the held record in one cycle, so each accumulator adds
  // three operands.
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    logic [31:0] kept_sum;
    logic [11:0] beat_band;
    logic [31:0] returned_sum;

    assign kept_sum = beat & segment_fresh ? 32'd0 : record_sum[b];
    assign beat_band = beat ? stat_bands[12*b +: 12] : 12'd0;
    assign returned_sum = record_add ? record_held[32*b +: 32] : 32'd0;

    always_ff @(posedge sum_clk) begin
      if (reset) begin
        record_sum[b] <= 32'd0;
      end else begin
        record_sum[b] <= kept_sum + 32'(beat_band) + returned_sum;
      end
    end

    assign stats_memory_write_data[32*b +: 32] = record_sum[b];
  end

endmodule
