// Reset synchronizer that times both edges of an outside reset.
module ms_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Assertion is synchronized as well, so that port flops only change on a clock edge
  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
