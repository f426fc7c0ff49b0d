// Smallest of a few search keys, all pairs compared at once.
module sad_key_minimum #(
  parameter int WAYS = 4
) (
  input  logic [32*WAYS-1:0] keys,
  output logic [31:0]        minimum
);

  // PAIR COMPARISONS
  // Key i wins when it is below every key before it and not above any key after it, so exactly one wins
  // even when keys are equal.
  logic [WAYS*WAYS-1:0] condition;   // condition i*WAYS+k: key i beats key k
  logic [WAYS-1:0]      wins;

  for (genvar i = 0; i < WAYS; i++) begin : g_key
    for (genvar k = 0; k < WAYS; k++) begin : g_pair
      if (k > i) begin : g_after
        assign condition[i*WAYS + k] = keys[32*i +: 32] <= keys[32*k +: 32];
      end else if (k < i) begin : g_before
        assign condition[i*WAYS + k] = ~condition[k*WAYS + i];
      end else begin : g_self
        assign condition[i*WAYS + k] = 1'b1;
      end
    end
    assign wins[i] = &condition[i*WAYS +: WAYS];
  end

  // SELECTION
  logic [32*(WAYS+1)-1:0] selected;

  assign selected[31:0] = '0;

  for (genvar i = 0; i < WAYS; i++) begin : g_select
    assign selected[32*(i+1) +: 32] = selected[32*i +: 32] | ({32{wins[i]}} & keys[32*i +: 32]);
  end

  assign minimum = selected[32*WAYS +: 32];

endmodule
