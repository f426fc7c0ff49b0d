// Sending side of a four-phase crossing that carries a held word.
module ms_cross_send #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] word_in,
  input  logic             ack_async,
  output logic             load,       // word_in is taken in this cycle
  output logic             req,
  output logic [WIDTH-1:0] word
);

  logic ack;

  ms_sync #(.WIDTH(1)) u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack)
  );

  // A new request starts only after the previous acknowledge has fallen
  assign load = rst_n & ~req & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) req <= 1'b0;
    else if (load) req <= 1'b1;
    else if (req & ack) req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load) word <= word_in;
  end

endmodule
