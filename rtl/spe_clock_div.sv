// AXI clock divider and reset sequencer. clk_axi is clk gated on every other
// cycle by a toggle flop, so its rising edges line up with clk edges and the two
// domains are timed as one clock family. After rst_n, a release counter lets the
// divider run first, then releases the AXI domain at count 6 and the core at 7.
module spe_clock_div (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_phase,
  output logic core_reset,
  output logic axi_reset,
  output logic core_port_enable,
  output logic axi_port_enable,
  output logic axi_rst_sync
);

  logic       rst_sync_n;
  logic       phase;
  logic [2:0] release_count;

  // reset synchronizers
  spe_sync #(
    .STAGES      (2),
    .ASYNC_CLEAR (1'b1)
  ) u_reset_sync (
    .clk      (clk),
    .clear_n  (rst_n),
    .data_in  (1'b1),
    .data_out (rst_sync_n)
  );

  spe_sync #(
    .STAGES      (2),
    .ASYNC_CLEAR (1'b0)
  ) u_axi_reset_sync (
    .clk      (clk),
    .clear_n  (1'b1),
    .data_in  (~axi_rst_n),
    .data_out (axi_rst_sync)
  );

  // divider phase
  // The phase flop clears asynchronously, so clk_axi stops as soon as rst_n
  // asserts and restarts from a known phase after the release.
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign axi_phase = phase;

  ICGx1_ASAP7_75t_L u_gate (
    .CLK  (clk),
    .ENA  (phase),
    .SE   (test_mode),
    .GCLK (clk_axi)
  );

  // release order
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      release_count <= 3'd0;
    end else if (release_count != 3'd7) begin
      release_count <= release_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    axi_reset <= (release_count < 3'd6) | axi_rst_sync;
    core_reset <= (release_count != 3'd7);
  end

  // port gates
  // Separate flops gate the handshake outputs, so the output paths don't pass
  // through the buffer trees of the two reset nets.
  always_ff @(posedge clk) begin
    core_port_enable <= (release_count == 3'd7);
  end

  // The AXI gate runs on clk_axi, so its path to the AXI outputs has the whole
  // AXI cycle. It clears at once with rst_n because clk_axi stops then and a
  // synchronous clear would leave it stale until the divider restarts.
  always_ff @(posedge clk_axi or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      axi_port_enable <= 1'b0;
    end else begin
      axi_port_enable <= ~axi_reset;
    end
  end

endmodule
