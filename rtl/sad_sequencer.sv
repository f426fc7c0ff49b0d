// Search sequencer: block start, band and block row addressing, and the control pipeline to the accumulators.
module sad_sequencer
  import ms_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic        start_valid,
  input  logic [7:0]  start_x0,
  input  logic [4:0]  start_dy_base,
  input  logic [3:0]  start_slot_base,
  input  logic [7:0]  start_dy_mask,
  input  logic        start_register,
  input  logic        hold_valid,
  input  logic        output_valid,
  input  logic        tail_result,      // a block's last row is in the minimum stages
  output logic        block_begin,

  output logic        bank_read,
  output logic [27:0] bank_address,     // bank b in bits 7b+6:7b
  output logic        row_register,
  output logic [2:0]  row_index,

  output logic [4:0]  align_rotation,   // align cycle
  output logic        sum_clear,        // accumulate cycle

  output logic        score_active,     // accumulate cycle
  output logic        score_row_last,
  output logic        score_block_first,
  output logic        score_block_last,
  output logic [2:0]  score_group,
  output logic [2:0]  score_offset,
  output logic [5:0]  score_dy,
  output logic        score_dy_valid,
  output logic [7:0]  score_x0
);

  localparam logic [2:0] GROUP_LAST = 3'(COLUMN_GROUPS - 1);
  localparam int STAGES = 5;

  typedef struct packed {
    logic       row_first;
    logic       row_last;
    logic       block_first;   // first offset of the first group
    logic [2:0] group;
    logic [2:0] offset;
    logic [5:0] dy;
    logic       dy_valid;
    logic [7:0] x0;
  } control_t;

  // BLOCK STATE
  logic       active;
  logic [2:0] row;
  logic [2:0] offset;
  logic [2:0] group;
  logic [7:0] segment_start;    // first segment pixel, modulo 256
  logic [7:0] block_x0;
  logic [4:0] block_dy_base;
  logic [3:0] block_slot_base;
  logic [7:0] block_dy_mask;
  logic       block_register;

  logic row_end;
  logic offset_end;
  logic group_end;
  logic block_end;

  assign row_end = row == 3'd7;
  assign offset_end = offset == 3'd7;
  assign group_end = group == GROUP_LAST;
  assign block_end = active & row_end & offset_end & group_end;

  // BLOCK BEGIN
  // A block begins only when its result will find room: the holding register is empty and, with an earlier
  // result still in the pipeline, the output register is empty too. The pipeline itself never stalls.
  logic [STAGES:1] stage_active;
  logic [STAGES:1] stage_last;      // last address cycle of a block
  control_t        control [1:STAGES];
  logic            pipeline_result;

  assign pipeline_result = |(stage_active & stage_last);

  assign block_begin = start_valid & (~active | block_end) & ~hold_valid
                       & ~(output_valid & (active | pipeline_result | tail_result));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else if (block_begin) begin
      active <= 1'b1;
    end else if (block_end) begin
      active <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (block_begin) begin
      block_x0 <= start_x0;
      block_dy_base <= start_dy_base;
      block_slot_base <= start_slot_base;
      block_dy_mask <= start_dy_mask;
      block_register <= start_register;
      segment_start <= start_x0 - 8'd32;
      row <= 3'd0;
      offset <= 3'd0;
      group <= 3'd0;
    end else if (active) begin
      row <= row + 3'd1;
      if (row_end) begin
        offset <= offset + 3'd1;
      end
      if (row_end && offset_end) begin
        group <= group_end ? 3'd0 : group + 3'd1;
        segment_start <= segment_start + 8'(GROUP_STEP);
      end
    end
  end

  // ADDRESS CYCLE
  // Word column w of a slot is in bank w mod 4, so the four words from the segment start each come from a
  // different bank. Bank b reads the word row of (first word + 3 - b) div 4. Words outside the frame are
  // read too, and their candidates are masked later.
  logic [3:0] slot;

  assign slot = block_slot_base + {1'b0, offset} + {1'b0, row};
  assign bank_read = active;

  for (genvar b = 0; b < 4; b++) begin : g_address
    logic [2:0] word_row;
    assign word_row = 3'((segment_start[7:3] + 5'(3 - b)) >> 2);
    assign bank_address[7*b +: 7] = {slot, word_row};
  end

  assign row_register = block_register;
  assign row_index = row;

  // CONTROL PIPELINE
  control_t   control_address;
  logic [4:0] rotation [1:2];

  always_comb begin
    control_address.row_first = row == 3'd0;
    control_address.row_last = row_end;
    control_address.block_first = (group == 3'd0) && (offset == 3'd0);
    control_address.group = group;
    control_address.offset = offset;
    control_address.dy = {block_dy_base[4], block_dy_base} + {3'b000, offset};
    control_address.dy_valid = block_dy_mask[offset];
    control_address.x0 = block_x0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_active <= '0;
    end else begin
      stage_active <= {stage_active[STAGES-1:1], active};
    end
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[STAGES-1:1], row_end & offset_end & group_end};
    control[1] <= control_address;
    for (int n = 2; n <= STAGES; n++) begin
      control[n] <= control[n-1];
    end
    rotation[1] <= segment_start[4:0];
    rotation[2] <= rotation[1];
  end

  control_t score_control;

  assign score_control = control[STAGES];
  assign align_rotation = rotation[2];
  assign sum_clear = score_control.row_first;

  assign score_active = stage_active[STAGES];
  assign score_row_last = score_control.row_last;
  assign score_block_first = score_control.block_first;
  assign score_block_last = stage_last[STAGES];
  assign score_group = score_control.group;
  assign score_offset = score_control.offset;
  assign score_dy = score_control.dy;
  assign score_dy_valid = score_control.dy_valid;
  assign score_x0 = score_control.x0;

endmodule
