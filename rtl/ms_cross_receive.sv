// Receiving side of a four-phase crossing: the word is taken on each rise of the request.
module ms_cross_receive #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_WORD = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_async,
  input  logic [WIDTH-1:0] word_async,
  output logic             ack,
  output logic             strobe,     // word was taken at the last edge
  output logic [WIDTH-1:0] word
);

  logic req;
  logic last_seen;
  logic capture;

  ms_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req)
  );

  assign ack = req;

  // Last-seen follows the synchronized level in reset too, so a reset of one side alone
  // never shows as a request edge.
  always_ff @(posedge clk) begin
    last_seen <= req;
  end

  assign capture = rst_n & req & ~last_seen;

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
