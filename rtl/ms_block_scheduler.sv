// Block scheduler: band loads, current-block rows and start commands for the four partitions.
module ms_block_scheduler #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        write_started,
  input  logic [3:0]  write_frame,
  input  logic [8:0]  frame_base_row,
  input  logic [3:0]  frame_base_slot,
  input  logic [7:0]  frame_ring_row,
  input  logic        frame_has_ref,
  input  logic [7:0]  rows_done,
  input  logic [7:0]  prev_rows,

  output logic        protect_active,
  output logic [8:0]  protect_row,
  output logic        ring_guard_active,
  output logic [8:0]  ring_guard_row,
  output logic [3:0]  sched_frame,
  output logic        sched_latched,

  output logic        rs_read,
  output logic [3:0]  rs_slot,
  output logic [4:0]  rs_word,
  input  logic [63:0] rs_rdata,
  output logic [3:0]  timestamp_slot,
  input  logic [31:0] timestamp,

  output logic        ring_read,
  output logic [10:0] ring_word,
  output logic [1:0]  ring_quarter,
  input  logic        ring_ready,
  input  logic [63:0] ring_rdata,

  output logic        beat_push,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_kind,
  output logic [8:0]  beat_addr,
  output logic [3:0]  beat_mask,
  input  logic        beat_pop,

  output logic        row_push,
  output logic [3:0]  row_frame,
  output logic [4:0]  row_by,
  output logic [31:0] row_timestamp,
  input  logic        row_full,
  input  logic        block_done
);

  import ms_pkg::*;

  typedef enum logic [3:0] {
    FRAME_WAIT,
    NO_REFERENCE,
    RESULTS_WAIT,
    FULL_BAND,
    ROW_WAIT,
    ROW_INFO,
    CURRENT,
    START,
    BAND
  } state_t;

  typedef enum logic [2:0] {
    OP_CUR,
    OP_HOLD,
    OP_SPLIT,
    OP_START,
    OP_BAND
  } op_t;

  typedef struct packed {
    logic        valid;
    op_t         op;
    logic [3:0]  mask;
    logic [8:0]  addr;
    logic [3:0]  slot;
    logic [4:0]  word;
    logic [7:0]  ref_row;
    logic [31:0] payload;
  } command_t;

  localparam logic [7:0] RING_ROWS = 8'd170;
  localparam logic [8:0] PREVIOUS_FRAME_ROWS = 9'd135;

  // FRAME AND LOOP STATE
  state_t     state;
  logic [8:0] frame_base;
  logic [3:0] row_slot;      // slot index of row y0 of the block row
  logic [7:0] ring_reference;
  logic       frame_searched;
  logic [4:0] by;
  logic [5:0] bx;
  logic [3:0] index;
  logic [1:0] part;
  logic [4:0] word;
  logic       half;
  logic [4:0] band_last_word;
  logic signed [9:0] band_base;
  logic [4:0] outstanding;
  logic [2:0] credits;

  // COMMAND PIPELINE
  command_t   cmd_a;
  command_t   cmd_b;
  /* verilator lint_off UNUSEDSIGNAL */
  command_t   cmd_c;     // the reference row is used up by stage b
  /* verilator lint_on UNUSEDSIGNAL */
  logic       cmd_d_valid;
  op_t        cmd_d_op;
  logic [3:0] cmd_d_mask;
  logic [8:0] cmd_d_addr;
  logic [31:0] cmd_d_payload;
  logic [7:0] ring_row_b;
  logic [10:0] ring_word_c;
  logic [1:0]  ring_quarter_c;
  logic       stall;
  logic       advance;
  command_t   emit;

  assign stall = cmd_c.valid & (cmd_c.op == OP_BAND) & ~ring_ready;
  assign advance = ~stall & (credits != 3'(QUEUE_DEPTH));

  // EMISSION
  logic [7:0] x0;
  logic [6:0] y0;
  logic [4:0] slot_sum;
  logic signed [9:0] full_band_row;
  logic signed [9:0] band_row;
  logic [7:0] dy_mask;
  logic [7:0] rows_available;
  logic       same_frame;

  assign x0 = {bx, 2'b00};
  assign y0 = {by, 2'b00};
  assign slot_sum = 5'(row_slot) + 5'(index);
  assign full_band_row = 10'(signed'({1'b0, part, 3'b000})) - 10'sd16 + 10'(signed'({1'b0, index}));
  assign band_row = band_base + 10'(signed'({1'b0, part, 3'b000})) + 10'(signed'({1'b0, index}));
  assign same_frame = write_frame == sched_frame;
  assign rows_available = same_frame ? rows_done : prev_rows;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      int row;
      row = int'(y0) + 8 * int'(part) - 16 + j;
      dy_mask[j] = (row >= 0) && (row <= 127);
    end
  end

  always_comb begin
    emit = '0;
    case (state)
      FULL_BAND: begin
        emit.valid = full_band_row >= 0;
        emit.op = OP_BAND;
        emit.mask = 4'b0001 << part;
        emit.addr = {full_band_row[3:0], word};
        emit.ref_row = full_band_row[7:0];
        emit.word = word;
      end
      CURRENT: begin
        emit.valid = 1'b1;
        if (!x0[2]) emit.op = OP_CUR;
        else if (half) emit.op = OP_SPLIT;
        else emit.op = OP_HOLD;
        emit.mask = 4'hF;
        emit.addr = {6'd0, index[2:0]};
        emit.slot = (slot_sum >= 5'd12) ? 4'(slot_sum - 5'd12) : slot_sum[3:0];
        emit.word = x0[7:3] + 5'(half);
      end
      START: begin
        emit.valid = 1'b1;
        emit.op = OP_START;
        emit.mask = 4'b0001 << part;
        emit.payload = {dy_mask, 4'd0, y0[3:0] + {part[0], 3'b000}, 3'd0, part + 2'd2, 3'b000, x0};
      end
      BAND: begin
        emit.valid = (band_row >= 0) && (band_row <= 134);
        emit.op = OP_BAND;
        emit.mask = 4'b0001 << part;
        emit.addr = {band_row[3:0], word};
        emit.ref_row = band_row[7:0];
        emit.word = word;
      end
      default: emit = '0;
    endcase
  end

  // SEQUENCE
  logic last_block;
  logic first_set;
  logic middle_set;

  assign last_block = bx == 6'(BLOCK_COLUMNS - 1);
  assign first_set = (bx == 6'd0) & (by != 5'd0);
  assign middle_set = (by != 5'(BLOCK_ROWS - 1)) & (bx >= 6'd10) & ~bx[0];

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      state <= FRAME_WAIT;
      sched_frame <= '0;
      frame_base <= '0;
      row_slot <= '0;
      ring_reference <= '0;
      frame_searched <= 1'b0;
      by <= '0;
      bx <= '0;
      index <= '0;
      part <= '0;
      word <= '0;
      half <= 1'b0;
      band_last_word <= '0;
      band_base <= '0;
    end else begin
      case (state)
        FRAME_WAIT: begin
          if (write_started & same_frame) begin
            frame_base <= frame_base_row;
            row_slot <= frame_base_slot;
            ring_reference <= (frame_ring_row >= RING_ROWS - 8'd35) ? frame_ring_row - (RING_ROWS - 8'd35) : frame_ring_row + 8'd35;
            frame_searched <= frame_has_ref;
            by <= '0;
            part <= '0;
            index <= '0;
            word <= '0;
            if (frame_has_ref) state <= RESULTS_WAIT;
            else state <= NO_REFERENCE;
          end
        end

        NO_REFERENCE: begin
          if (!same_frame) begin
            sched_frame <= sched_frame + 4'd1;
            state <= FRAME_WAIT;
          end
        end

        RESULTS_WAIT: begin
          if (outstanding == 5'd0) state <= FULL_BAND;
        end

        FULL_BAND: begin
          if (advance) begin
            if (full_band_row >= 0 && word != 5'd29) begin
              word <= word + 5'd1;
            end else begin
              word <= '0;
              if (index != 4'd14) begin
                index <= index + 4'd1;
              end else begin
                index <= '0;
                part <= part + 2'd1;
                if (part == 2'd3) state <= ROW_WAIT;
              end
            end
          end
        end

        ROW_WAIT: begin
          if (rows_available >= 8'(y0) + 8'd8) begin
            state <= ROW_INFO;
          end else if (!same_frame) begin
            frame_searched <= 1'b0;
            sched_frame <= sched_frame + 4'd1;
            state <= FRAME_WAIT;
          end
        end

        ROW_INFO: begin
          if (!row_full) begin
            bx <= '0;
            index <= '0;
            half <= 1'b0;
            state <= CURRENT;
          end
        end

        CURRENT: begin
          if (advance) begin
            if (x0[2] & ~half) begin
              half <= 1'b1;
            end else begin
              half <= 1'b0;
              index <= index + 4'd1;
              if (index == 4'd7) begin
                index <= '0;
                part <= '0;
                state <= START;
              end
            end
          end
        end

        START: begin
          if (advance) begin
            part <= part + 2'd1;
            if (part == 2'd3) begin
              index <= '0;
              if (first_set) begin
                word <= 5'd25;
                band_last_word <= 5'd29;
                band_base <= 10'(signed'({1'b0, y0})) - 10'sd5;
                state <= BAND;
              end else if (middle_set) begin
                word <= 5'((bx - 6'd10) >> 1);
                band_last_word <= 5'((bx - 6'd10) >> 1);
                band_base <= 10'(signed'({1'b0, y0})) - 10'sd1;
                state <= BAND;
              end else if (!last_block) begin
                bx <= bx + 6'd1;
                state <= CURRENT;
              end else if (by == 5'(BLOCK_ROWS - 1)) begin
                frame_searched <= 1'b0;
                sched_frame <= sched_frame + 4'd1;
                state <= FRAME_WAIT;
              end else begin
                by <= by + 5'd1;
                row_slot <= (row_slot >= 4'd8) ? row_slot - 4'd8 : row_slot + 4'd4;
                state <= ROW_WAIT;
              end
            end
          end
        end

        BAND: begin
          if (advance) begin
            index <= index + 4'd1;
            if (index == 4'd3) begin
              index <= '0;
              part <= part + 2'd1;
              if (part == 2'd3) begin
                word <= word + 5'd1;
                if (word == band_last_word) begin
                  if (!last_block) begin
                    bx <= bx + 6'd1;
                    state <= CURRENT;
                  end else if (by == 5'(BLOCK_ROWS - 1)) begin
                    frame_searched <= 1'b0;
                    sched_frame <= sched_frame + 4'd1;
                    state <= FRAME_WAIT;
                  end else begin
                    by <= by + 5'd1;
                    row_slot <= (row_slot >= 4'd8) ? row_slot - 4'd8 : row_slot + 4'd4;
                    state <= ROW_WAIT;
                  end
                end
              end
            end
          end
        end

        default: state <= FRAME_WAIT;
      endcase
    end
  end

  // INPUT PROTECTION
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      protect_active <= 1'b0;
      ring_guard_active <= 1'b0;
      protect_row <= '0;
      ring_guard_row <= '0;
    end else begin
      protect_active <= frame_searched & (state != FRAME_WAIT);
      ring_guard_active <= frame_searched & (state != FRAME_WAIT);
      protect_row <= frame_base + 9'(y0);
      ring_guard_row <= frame_base - PREVIOUS_FRAME_ROWS + ((by >= 5'd4) ? 9'(y0) - 9'd16 : 9'd0);
    end
  end

  assign sched_latched = state != FRAME_WAIT;

  // RESULT AND QUEUE ACCOUNTING
  logic emitting;
  logic block_started;

  assign emitting = advance & emit.valid & (emit.op != OP_HOLD) & (state == FULL_BAND || state == CURRENT || state == START || state == BAND);
  assign block_started = advance & (state == START) & (part == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      outstanding <= '0;
      credits <= '0;
    end else begin
      outstanding <= outstanding + 5'(block_started) - 5'(block_done);
      credits <= credits + 3'(emitting) - 3'(beat_pop);
    end
  end

  // ROW INFORMATION
  assign timestamp_slot = row_slot;
  assign row_push = (state == ROW_INFO) & ~row_full;
  assign row_frame = sched_frame;
  assign row_by = by;
  assign row_timestamp = timestamp;

  // PIPELINE STAGES
  logic emit_accept;
  logic [8:0] ring_sum;

  assign emit_accept = advance & (state == FULL_BAND || state == CURRENT || state == START || state == BAND);
  assign ring_sum = 9'(ring_reference) + 9'(cmd_a.ref_row);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cmd_a.valid <= 1'b0;
      cmd_b.valid <= 1'b0;
      cmd_c.valid <= 1'b0;
      cmd_d_valid <= 1'b0;
    end else begin
      if (!stall) begin
        cmd_a.valid <= emit_accept & emit.valid;
        cmd_b.valid <= cmd_a.valid;
        cmd_c.valid <= cmd_b.valid;
      end
      cmd_d_valid <= cmd_c.valid & ~stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      cmd_a[$bits(command_t)-2:0] <= emit[$bits(command_t)-2:0];
      cmd_b[$bits(command_t)-2:0] <= cmd_a[$bits(command_t)-2:0];
      cmd_c[$bits(command_t)-2:0] <= cmd_b[$bits(command_t)-2:0];
      ring_row_b <= (ring_sum >= 9'(RING_ROWS)) ? 8'(ring_sum - 9'(RING_ROWS)) : ring_sum[7:0];
      {ring_word_c, ring_quarter_c} <= {ring_row_b, 5'd0} - {4'd0, ring_row_b, 1'b0} + 13'(cmd_b.word);
    end
    cmd_d_op <= cmd_c.op;
    cmd_d_mask <= cmd_c.mask;
    cmd_d_addr <= cmd_c.addr;
    cmd_d_payload <= cmd_c.payload;
  end

  // READ ISSUE
  assign rs_read = cmd_c.valid & (cmd_c.op == OP_CUR || cmd_c.op == OP_HOLD || cmd_c.op == OP_SPLIT);
  assign rs_slot = cmd_c.slot;
  assign rs_word = cmd_c.word;
  assign ring_read = cmd_c.valid & (cmd_c.op == OP_BAND);
  assign ring_word = ring_word_c;
  assign ring_quarter = ring_quarter_c;

  // BEAT FORMAT
  logic [31:0] held_pixels;

  always_ff @(posedge clk) begin
    if (cmd_d_valid & (cmd_d_op == OP_HOLD)) held_pixels <= rs_rdata[63:32];
  end

  always_comb begin
    beat_push = cmd_d_valid & (cmd_d_op != OP_HOLD);
    beat_mask = cmd_d_mask;
    beat_addr = cmd_d_addr;
    case (cmd_d_op)
      OP_START: begin
        beat_kind = KIND_START;
        beat_data = {32'd0, cmd_d_payload};
      end
      OP_BAND: begin
        beat_kind = KIND_BAND;
        beat_data = ring_rdata;
      end
      OP_SPLIT: begin
        beat_kind = KIND_CUR;
        beat_data = {rs_rdata[31:0], held_pixels};
      end
      default: begin
        beat_kind = KIND_CUR;
        beat_data = rs_rdata;
      end
    endcase
  end

endmodule
