// Receiving side of a four-phase crossing: the word is taken once for each request.
module ms_cross_receive #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_async,
  input  logic [WIDTH-1:0] word_async,
  output logic             ack,        // request taken; held until the synchronized request falls
  output logic             strobe,     // word was taken at the last edge
  output logic [WIDTH-1:0] word
);

  logic req;
  logic capture;

  ms_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req)
  );

  // The acknowledge is a flop, low in reset. A request that is high in reset or at its release is therefore not
  // acknowledged until this side has taken its word, in its first cycle after release, and the sender holds it.
  always_ff @(posedge clk) begin
    ack <= rst_n & req;
  end

  assign capture = rst_n & req & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= RESET_WORD;
      strobe <= 1'b0;
    end else begin
      strobe <= capture;
      if (capture) word <= word_async;
    end
  end

endmodule
