// Receiving side of a four-phase crossing: the word is taken once for each request.
module ms_cross_receive #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_WORD = '0,
  // 0: the acknowledge is held low while this side is in reset, so no word sent in that time is lost; for words
  //    that carry events. 1: the acknowledge follows the request in reset too, so the sender keeps loading its
  //    current word and the word in flight at the release is at most one handshake old; for held values that the
  //    sender sends in a loop.
  parameter bit ACK_IN_RESET = 1'b0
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

  // The acknowledge is a flop that follows the synchronized request one edge later. The word is taken in each
  // cycle out of reset in which the request is high and not yet acknowledged: at the request's rise, or in the
  // first cycle after the release for a request that is high and not acknowledged then.
  always_ff @(posedge clk) begin
    ack <= (rst_n | ACK_IN_RESET) & req;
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
