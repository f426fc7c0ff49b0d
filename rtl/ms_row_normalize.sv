// Row and frame rules of the pixel input: every accepted row leaves as exactly 30 pixel beats.
module ms_row_normalize (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_sof,
  input  logic        in_sol,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [4:0]  out_word,
  output logic [7:0]  out_row,
  output logic        out_frame_start,
  output logic [31:0] out_timestamp,
  input  logic        out_ready,
  output logic        error_event,
  output logic        frame_event
);

  localparam logic [4:0] ROW_WORDS = 5'd30;
  localparam logic [7:0] FRAME_ROWS = 8'd135;

  // ROW STATE
  logic       row_open;     // header accepted, beats of the row are kept
  logic [4:0] beat_count;   // pixel beats of the open row, 0..30
  logic [7:0] last_pixel;
  logic       padding;
  logic       extra_seen;   // error already counted for beats outside an open row
  logic [7:0] row_index;
  logic [31:0] row_timestamp;

  // FRAME STATE
  logic       frame_seen;
  logic [7:0] frame_rows;

  logic out_free;
  logic row_short;
  logic frame_open;
  logic emit_pad;
  logic take_header;
  logic emit_pixel;
  logic drop_extra;

  assign out_free = ~out_valid | out_ready;
  assign row_short = row_open & (beat_count != ROW_WORDS);
  assign frame_open = frame_seen & (frame_rows != FRAME_ROWS);
  assign emit_pad = out_free & in_valid & in_sol & row_short;
  assign take_header = out_free & in_valid & in_sol & ~row_short;
  assign emit_pixel = out_free & in_valid & ~in_sol & row_short;
  assign drop_extra = out_free & in_valid & ~in_sol & ~row_short & ~extra_seen;
  assign in_ready = out_free & ~(in_sol & row_short);

  // CONTROL
  // Stray beats after reset count as the extra beats of a row, so they give one error.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      row_open <= 1'b0;
      beat_count <= '0;
      last_pixel <= '0;
      padding <= 1'b0;
      extra_seen <= 1'b0;
      row_index <= '0;
      frame_seen <= 1'b0;
      frame_rows <= '0;
      error_event <= 1'b0;
      frame_event <= 1'b0;
    end else begin
      error_event <= 1'b0;
      frame_event <= 1'b0;
      if (out_ready) out_valid <= 1'b0;

      if (emit_pad) begin
        out_valid <= 1'b1;
        beat_count <= beat_count + 5'd1;
        padding <= 1'b1;
        if (!padding) error_event <= 1'b1;
      end

      if (emit_pixel) begin
        out_valid <= 1'b1;
        beat_count <= beat_count + 5'd1;
        last_pixel <= in_data[63:56];
      end

      if (drop_extra) begin
        extra_seen <= 1'b1;
        error_event <= 1'b1;
      end

      if (take_header) begin
        padding <= 1'b0;
        extra_seen <= 1'b0;
        beat_count <= '0;
        last_pixel <= '0;
        if (in_sof) begin
          if (frame_open) error_event <= 1'b1;
          frame_event <= 1'b1;
          frame_seen <= 1'b1;
          frame_rows <= 8'd1;
          row_index <= '0;
          row_open <= 1'b1;
        end else if (frame_open) begin
          frame_rows <= frame_rows + 8'd1;
          row_index <= frame_rows;
          row_open <= 1'b1;
        end else begin
          row_open <= 1'b0;
          extra_seen <= 1'b1;
          error_event <= 1'b1;
        end
      end
    end
  end

  // BEAT FIELDS
  always_ff @(posedge clk) begin
    if (take_header) row_timestamp <= in_data[31:0];
    if (emit_pad | emit_pixel) begin
      out_data <= emit_pad ? {8{last_pixel}} : in_data;
      out_word <= beat_count;
      out_row <= row_index;
      out_frame_start <= (row_index == 8'd0) & (beat_count == 5'd0);
      out_timestamp <= row_timestamp;
    end
  end

endmodule
