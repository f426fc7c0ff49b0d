// SEQUENCER PIPELINE
// Rows leave the address cycle on consecutive edges, and a reset stops the block and empties the pipeline. So the
// stage behind a row that is not among its block's first holds the row before it: a later row too, or the block's
// first last row.
module mutant_90_sequencer_observer (
  input  logic        active,
  input  logic        block_first,
  input  logic [5:1]  stage_active,
  input  logic [5:1]  stage_row_last,
  input  logic [5:1]  stage_block_first,
  output logic [4:0]  observed
);

  logic [4:0] holds;

  assign holds[0] = !(active && !block_first)
                    || (stage_active[1] && (!stage_block_first[1] || stage_row_last[1]));

  for (genvar n = 1; n < 5; n++) begin : g_stage
    assign holds[n] = !(stage_active[n] && !stage_block_first[n])
                      || (stage_active[n+1] && (!stage_block_first[n+1] || stage_row_last[n+1]));
  end

  // The copy without the mutant gives constant ones, so the comparison asks the mutant's copy for all ones.
`ifdef MUTANT
  assign observed = holds;
`else
  assign observed = '1;
`endif

endmodule

// RUNNING MINIMUM
// The mutant loads running_key in every cycle. Once a block's first key has passed the best stage, best_key holds
// a key that the running minimum has already taken, so the extra loads keep its value. Right after a reset
// best_key may hold a key that was never taken, but the next key taken is a block's first, which replaces it.
// block_open is set by a first last row and kept while rows arrive, and first_taken once such a key is taken.
module mutant_90_minimum_observer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        active,
  input  logic        row_last,
  input  logic        block_first,
  input  logic        score_valid,
  input  logic        score_first,
  input  logic        quad_valid,
  input  logic        quad_first,
  input  logic        best_valid,
  input  logic        best_first,
  input  logic [31:0] chosen_key,
  input  logic [31:0] running_key,
  output logic [39:0] observed
);

  logic       block_open;
  logic       first_taken;
  logic [5:0] holds;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_open <= 1'b0;
    end else begin
      block_open <= active && (block_open || (row_last && block_first));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_taken <= 1'b0;
    end else if (best_valid && best_first) begin
      first_taken <= 1'b1;
    end
  end

  assign holds[0] = !(active && !block_first) || block_open;
  assign holds[1] = !block_open || first_taken || (score_valid && score_first) || (quad_valid && quad_first)
                    || (best_valid && best_first);
  assign holds[2] = !(score_valid && !score_first) || first_taken || (quad_valid && quad_first)
                    || (best_valid && best_first);
  assign holds[3] = !(quad_valid && !quad_first) || first_taken || (best_valid && best_first);
  assign holds[4] = !(best_valid && !best_first) || first_taken;
  assign holds[5] = !(first_taken && !best_valid) || chosen_key == running_key;

  // The flags are compared in both copies, which keeps them in the copy without the mutant.
`ifdef MUTANT
  assign observed = {holds, block_open, first_taken ? running_key : 32'd0};
`else
  assign observed = {6'b111111, block_open, first_taken ? running_key : 32'd0};
`endif

endmodule

bind sad_sequencer mutant_90_sequencer_observer u_proof_observer (
  .active            (active),
  .block_first       (control_address.block_first),
  .stage_active      (stage_active),
  .stage_row_last    ({control[5].row_last, control[4].row_last, control[3].row_last, control[2].row_last,
                       control[1].row_last}),
  .stage_block_first ({control[5].block_first, control[4].block_first, control[3].block_first,
                       control[2].block_first, control[1].block_first}),
  .observed          ()
);

bind sad_minimum mutant_90_minimum_observer u_proof_observer (
  .clk         (clk),
  .reset_n     (reset_n),
  .active      (active),
  .row_last    (row_last),
  .block_first (block_first),
  .score_valid (score_valid),
  .score_first (score_first),
  .quad_valid  (quad_valid),
  .quad_first  (quad_first),
  .best_valid  (best_valid),
  .best_first  (best_first),
  .chosen_key  (chosen_key),
  .running_key (running_key),
  .observed    ()
);
