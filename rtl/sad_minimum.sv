// Candidate masking, minimum over the candidate columns, running minimum and the block result.
module sad_minimum
  import ms_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic [14*SAD_COLUMNS-1:0] sums,          // score cycle

  input  logic                      active,        // accumulate cycle
  input  logic                      row_last,
  input  logic                      block_first,
  input  logic                      block_last,
  input  logic [2:0]                group,
  input  logic [2:0]                offset,
  input  logic [5:0]                dy,
  input  logic                      dy_valid,
  input  logic [7:0]                x0,

  input  logic                      result_take,
  output logic                      tail_result,
  output logic                      hold_valid,
  output logic [31:0]               hold_data
);

  localparam int QUADS = (SAD_COLUMNS + 3) / 4;

  // SCORE REGISTERS
  logic       score_valid;
  logic       score_first;
  logic       score_last;
  logic [2:0] score_group;
  logic [2:0] score_offset;
  logic [4:0] score_dyo;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= active & row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (row_last) begin
      score_first <= block_first;
      score_last <= block_last;
      score_group <= group;
      score_offset <= offset;
      score_dyo <= 5'(dy + 6'd16);
    end
  end

  // MASK AND KEYS
  // Keys are {invalid, sad, l1, dyo, dxo}, so an unsigned compare gives the tie rule and a masked
  // candidate loses to every valid one. The sum of a masked candidate is forced to zero, because
  // out-of-frame band words may hold unknown data.
  logic [32*QUADS*4-1:0] keys;
  logic [4:0]            dy_magnitude;

  assign dy_magnitude = dy[5] ? 5'(-dy) : dy[4:0];

  for (genvar c = 0; c < SAD_COLUMNS; c++) begin : g_candidate
    logic [6:0] dx_offset;      // dx + 32
    logic [8:0] position;       // x0 + dx + 32
    logic [5:0] dx_magnitude;
    logic       valid;
    logic [5:0] l1;
    logic       candidate_valid;
    logic [5:0] candidate_l1;
    logic [5:0] candidate_dxo;

    assign dx_offset = 7'(group) * 7'(GROUP_STEP) + 7'(c);
    assign position = 9'(x0) + 9'(dx_offset);
    assign dx_magnitude = dx_offset >= 7'd32 ? 6'(dx_offset - 7'd32) : 6'(7'd32 - dx_offset);
    assign valid = dy_valid && dx_offset < 7'd64 && position >= 9'd32 && position <= 9'd264;
    assign l1 = dx_magnitude + 6'(dy_magnitude);

    always_ff @(posedge clk) begin
      if (row_last) begin
        candidate_valid <= valid;
        candidate_l1 <= l1;
      end
    end

    assign candidate_dxo = 6'(7'(score_group) * 7'(GROUP_STEP) + 7'(c));
    assign keys[32*c +: 32] = {~candidate_valid,
                               candidate_valid ? sums[14*c +: 14] : 14'd0,
                               candidate_l1,
                               score_dyo,
                               candidate_dxo};
  end

  if (QUADS * 4 > SAD_COLUMNS) begin : g_padding
    assign keys[32*QUADS*4-1:32*SAD_COLUMNS] = '1;
  end

  // MINIMUM STAGE 1
  logic [32*QUADS-1:0] quad_minimum;
  logic [32*QUADS-1:0] quad_key;
  logic                quad_valid;
  logic                quad_first;
  logic                quad_last;
  logic [2:0]          quad_offset;

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    sad_key_minimum #(.WAYS(4)) u_quad (
      .keys    (keys[128*q +: 128]),
      .minimum (quad_minimum[32*q +: 32])
    );
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      quad_key <= quad_minimum;
      quad_first <= score_first;
      quad_last <= score_last;
      quad_offset <= score_offset;
    end
  end

  // MINIMUM STAGE 2
  logic [31:0] row_minimum;
  logic [31:0] best_key;
  logic        best_valid;
  logic        best_first;
  logic        best_last;
  logic [2:0]  best_offset;

  sad_key_minimum #(.WAYS(QUADS)) u_row (
    .keys    (quad_key),
    .minimum (row_minimum)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      best_key <= row_minimum;
      best_first <= quad_first;
      best_last <= quad_last;
      best_offset <= quad_offset;
    end
  end

  // RUNNING MINIMUM
  logic [31:0] running_key;
  logic [2:0]  running_offset;
  logic        take_best;
  logic [31:0] chosen_key;
  logic [2:0]  chosen_offset;

  assign take_best = best_first || best_key < running_key;
  assign chosen_key = take_best ? best_key : running_key;
  assign chosen_offset = take_best ? best_offset : running_offset;

  always_ff @(posedge clk) begin
    if (best_valid) begin
      running_key <= chosen_key;
      running_offset <= chosen_offset;
    end
  end

  // HOLDING REGISTER
  logic [31:0] result_word;

  assign result_word = chosen_key[31]
                       ? 32'h0080_0000
                       : {2'b00, chosen_key[16:11], 1'b0, chosen_offset, chosen_key[5:0], chosen_key[30:17]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
    end else if (best_valid && best_last) begin
      hold_valid <= 1'b1;
    end else if (result_take) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid && best_last) begin
      hold_data <= result_word;
    end
  end

  assign tail_result = (score_valid & score_last) | (quad_valid & quad_last) | (best_valid & best_last);

endmodule
