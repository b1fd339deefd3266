// Reset synchroniser: asserted asynchronously, released after two clock edges
module kvf_reset_sync #(
  // Without the bypass the output always comes from the last flop, so the pin
  // never meets the logic that the output gates
  parameter bit TEST_BYPASS = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan controls the reset straight from the pin
  if (TEST_BYPASS) begin : g_bypass
    assign rst_out_n = test_mode ? rst_in_n : stage[1];
  end else begin : g_direct
    assign rst_out_n = stage[1];
  end

endmodule
