// Reset synchronizer: asynchronous assertion, synchronous release
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b1};
    end
  end

  // Scan shift and capture must see the pin directly
  assign rst_n_out = test_mode ? rst_n : stage_q[STAGES-1];

endmodule
