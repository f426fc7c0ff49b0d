// Block search partition: reference band, link interface and search array for eight vertical offsets.
module sad_partition
  import ms_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] bcast_data,
  input  logic [1:0]  bcast_kind,
  input  logic [8:0]  bcast_addr,
  input  logic        bcast_valid,
  output logic        bcast_ready,

  output logic [31:0] rslt_data,
  output logic        rslt_valid,
  input  logic        rslt_ready,

  input  logic        array_stop,

  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  // SIZE CHECK
  if (SAD_COLUMNS < 12 || SAD_COLUMNS > 20) begin : g_columns_check
    $error("SAD_COLUMNS is %0d, the partition supports 12 to 20", SAD_COLUMNS);
  end

  // Chains are stitched by the flow.
  assign scan_out = 2'b00;

  // ARRAY CLOCK STOP
  logic stop_q;         // third and last flop of the alarm chain
  logic array_clk;
  logic array_edge;     // the array clock has an edge at the end of this cycle
  logic reset_pending;
  logic array_reset_n;

  // No reset here, so an alarm that holds the array stays obeyed through a core reset.
  always_ff @(posedge clk) begin
    stop_q <= array_stop;
  end

  ms_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (~stop_q),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  assign array_edge = ~stop_q | scan_en;

  // RESET PENDING
  // A reset seen while the array clock is stopped is held here until the array has had an edge to act on it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
    end else if (array_edge) begin
      reset_pending <= 1'b0;
    end
  end

  assign array_reset_n = rst_n & ~reset_pending;

  // LINK INTERFACE
  logic        start_valid;
  logic [7:0]  start_x0;
  logic [4:0]  start_dy_base;
  logic [3:0]  start_slot_base;
  logic [7:0]  start_dy_mask;
  logic        start_register;
  logic        block_begin;
  logic        row_register;
  logic [2:0]  row_index;
  logic [63:0] block_row;
  logic [3:0]  band_write;
  logic [6:0]  band_write_address;
  logic [63:0] band_write_data;
  logic        hold_valid;
  logic [31:0] hold_data;
  logic        result_take;

  sad_link u_link (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_pending   (reset_pending),
    .array_edge      (array_edge),
    .bcast_data      (bcast_data),
    .bcast_kind      (bcast_kind),
    .bcast_addr      (bcast_addr),
    .bcast_valid     (bcast_valid),
    .bcast_ready     (bcast_ready),
    .start_valid     (start_valid),
    .start_x0        (start_x0),
    .start_dy_base   (start_dy_base),
    .start_slot_base (start_slot_base),
    .start_dy_mask   (start_dy_mask),
    .start_register  (start_register),
    .block_begin     (block_begin),
    .row_register    (row_register),
    .row_index       (row_index),
    .block_row       (block_row),
    .band_write      (band_write),
    .band_address    (band_write_address),
    .band_data       (band_write_data),
    .hold_valid      (hold_valid),
    .hold_data       (hold_data),
    .result_take     (result_take),
    .rslt_data       (rslt_data),
    .rslt_valid      (rslt_valid),
    .rslt_ready      (rslt_ready)
  );

  // SEQUENCER
  logic        bank_read;
  logic [27:0] bank_read_address;
  logic [4:0]  align_rotation;
  logic        sum_clear;
  logic        score_active;
  logic        score_row_last;
  logic        score_block_first;
  logic        score_block_last;
  logic [2:0]  score_group;
  logic [2:0]  score_offset;
  logic [5:0]  score_dy;
  logic        score_dy_valid;
  logic [7:0]  score_x0;
  logic        tail_result;

  sad_sequencer u_sequencer (
    .clk               (array_clk),
    .reset_n           (array_reset_n),
    .start_valid       (start_valid),
    .start_x0          (start_x0),
    .start_dy_base     (start_dy_base),
    .start_slot_base   (start_slot_base),
    .start_dy_mask     (start_dy_mask),
    .start_register    (start_register),
    .hold_valid        (hold_valid),
    .output_valid      (rslt_valid),
    .tail_result       (tail_result),
    .block_begin       (block_begin),
    .bank_read         (bank_read),
    .bank_address      (bank_read_address),
    .row_register      (row_register),
    .row_index         (row_index),
    .align_rotation    (align_rotation),
    .sum_clear         (sum_clear),
    .score_active      (score_active),
    .score_row_last    (score_row_last),
    .score_block_first (score_block_first),
    .score_block_last  (score_block_last),
    .score_group       (score_group),
    .score_offset      (score_offset),
    .score_dy          (score_dy),
    .score_dy_valid    (score_dy_valid),
    .score_x0          (score_x0)
  );

  // REFERENCE BAND
  // Writes come from the link on the free clock, reads from the array on the gated clock.
  logic [255:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ms_regfile_128x64 u_bank (
      .wclk  (clk),
      .we    (band_write[b]),
      .waddr (band_write_address),
      .wdata (band_write_data),
      .rclk  (array_clk),
      .re    (bank_read),
      .raddr (bank_read_address[7*b +: 7]),
      .rdata (bank_data[64*b +: 64])
    );
  end

  // ALIGNMENT
  logic [8*SEGMENT_PIXELS-1:0] segment;
  logic [63:0]                 current_row;

  sad_align u_align (
    .clk         (array_clk),
    .bank_data   (bank_data),
    .block_row   (block_row),
    .rotation    (align_rotation),
    .segment     (segment),
    .current_row (current_row)
  );

  // DIFFERENCE ARRAY
  logic [14*SAD_COLUMNS-1:0] column_sum;

  for (genvar c = 0; c < SAD_COLUMNS; c++) begin : g_column
    sad_column u_column (
      .clk       (array_clk),
      .reference (segment[8*c +: 64]),
      .current   (current_row),
      .clear     (sum_clear),
      .sum       (column_sum[14*c +: 14])
    );
  end

  // MINIMUM AND RESULT
  sad_minimum u_minimum (
    .clk          (array_clk),
    .reset_n      (array_reset_n),
    .sums         (column_sum),
    .active       (score_active),
    .row_last     (score_row_last),
    .block_first  (score_block_first),
    .block_last   (score_block_last),
    .group        (score_group),
    .offset       (score_offset),
    .dy           (score_dy),
    .dy_valid     (score_dy_valid),
    .x0           (score_x0),
    .result_take  (result_take),
    .tail_result  (tail_result),
    .hold_valid   (hold_valid),
    .hold_data    (hold_data)
  );

endmodule
