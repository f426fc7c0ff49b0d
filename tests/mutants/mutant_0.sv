// KEY AGREEMENT
// The mutant lets the sum of a masked candidate into its key. A key whose top bit (invalid) is set loses to
// every valid key, and its other bits never reach the result word, so only the valid keys must agree.
module mutant_0_observer #(
  parameter int QUADS = 3
) (
  input  logic [32*QUADS-1:0]  quad_key,
  input  logic [31:0]          best_key,
  input  logic [31:0]          running_key,
  input  logic [2:0]           running_offset,
  output logic [32*QUADS+66:0] observed
);

  function automatic logic [31:0] valid_key(input logic [31:0] key);
    return key[31] ? 32'h8000_0000 : key;
  endfunction

  logic [32*QUADS-1:0] quad_valid_key;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    assign quad_valid_key[32*q +: 32] = valid_key(quad_key[32*q +: 32]);
  end

  assign observed = {quad_valid_key, valid_key(best_key), valid_key(running_key),
                     running_key[31] ? 3'd0 : running_offset};

endmodule

bind sad_minimum mutant_0_observer #(.QUADS(QUADS)) u_proof_observer (
  .quad_key       (quad_key),
  .best_key       (best_key),
  .running_key    (running_key),
  .running_offset (running_offset),
  .observed       ()
);
