// Output register and skid buffer of the pixel path.
// Results come from the array at a fixed latency and are never refused, so we count every pixel accepted at the
// input and not yet taken by the sink, and spe_input takes a new pixel only when one more fits.
module spe_output
  import spe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [47:0] result_data,
  input  logic        result_sof,
  input  logic        result_eol,

  input  logic        pixel_start,
  output logic        output_room,

  output logic        pix_out_valid,
  output logic [47:0] pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        pix_out_ready
);

  localparam int SLOTS = CHANNELS * BANDS / NUM_MAC;
  localparam int LATENCY = SLOTS + 8;

  // Depth for full rate, since the count sees an output handshake a cycle late
  localparam int DEPTH = (LATENCY + 1) / SLOTS + 1;
  localparam int SKID = DEPTH - 1;
  localparam int INDEX_BITS = (SKID > 4) ? 3 : 2;

  typedef struct packed {
    logic [47:0] data;
    logic        sof;
    logic        eol;
  } beat_t;

  logic       take;
  logic       out_free;
  logic       skid_empty;
  logic       load_direct;
  logic       push;
  logic       pop;
  logic [2:0] skid_count;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  beat_t      skid [SKID];
  beat_t      incoming;

  assign incoming = {result_data, result_sof, result_eol};
  assign take = pix_out_valid & pix_out_ready;
  assign out_free = ~pix_out_valid | take;
  assign skid_empty = skid_count == 3'd0;
  assign load_direct = result_valid & out_free & skid_empty;
  assign push = result_valid & ~load_direct;
  assign pop = out_free & ~skid_empty;

  // Skid entries
  for (genvar entry = 0; entry < SKID; entry++) begin : g_skid
    logic  entry_clock;
    beat_t entry_value;

    spe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_index == INDEX_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= incoming;
    end

    assign skid[entry] = entry_value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 3'd0;
      write_index <= '0;
      read_index <= '0;
    end else begin
      skid_count <= skid_count + 3'(push) - 3'(pop);
      if (push)
        write_index <= (write_index == INDEX_BITS'(SKID - 1)) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == INDEX_BITS'(SKID - 1)) ? '0 : read_index + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_out_valid <= 1'b0;
      pix_out_data <= 48'd0;
      pix_out_sof <= 1'b0;
      pix_out_eol <= 1'b0;
    end else if (pop) begin
      pix_out_valid <= 1'b1;
      {pix_out_data, pix_out_sof, pix_out_eol} <= skid[read_index];
    end else if (load_direct) begin
      pix_out_valid <= 1'b1;
      {pix_out_data, pix_out_sof, pix_out_eol} <= incoming;
    end else if (take) begin
      pix_out_valid <= 1'b0;
    end
  end

  // Pixels in flight or buffered
  logic [2:0] outstanding;

  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding + 3'(pixel_start) - 3'(take);
  end

  assign output_room = ({1'b0, outstanding} + 4'(pixel_start)) < 4'(DEPTH);

endmodule
