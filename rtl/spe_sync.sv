// Multi-stage synchronizer, with or without an asynchronous clear
module spe_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC_CLEAR = 1'b1
) (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  if (ASYNC_CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], data_in};
      end
    end
  end else begin : g_plain
    // no clear: the input itself is a reset and must pass both ways synchronously
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
