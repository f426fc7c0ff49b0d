`timescale 1ns/1ps

module sad_partition_unit_tb;
  import ms_pkg::*;

  localparam int BLOCK_CYCLES = 64 * COLUMN_GROUPS;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [63:0] bcast_data = '0;
  logic [1:0]  bcast_kind = '0;
  logic [8:0]  bcast_addr = '0;
  logic        bcast_valid = 1'b0;
  logic        bcast_ready;
  logic [31:0] rslt_data;
  logic        rslt_valid;
  logic        rslt_ready = 1'b0;
  logic        array_stop = 1'b0;
  logic [1:0]  scan_out;

  always #0.44445 clk = ~clk;

  sad_partition dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bcast_data  (bcast_data),
    .bcast_kind  (bcast_kind),
    .bcast_addr  (bcast_addr),
    .bcast_valid (bcast_valid),
    .bcast_ready (bcast_ready),
    .rslt_data   (rslt_data),
    .rslt_valid  (rslt_valid),
    .rslt_ready  (rslt_ready),
    .array_stop  (array_stop),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out)
  );

  // FRAMES
  // The reference extends beyond the frame on every side, and the band is loaded with those pixels too, so a
  // candidate that the mask must reject often matches better than any valid one.
  logic [7:0] reference_frame [168][256];   // rows -16 to 151
  logic [7:0] current_frame [135][240];
  int         partition = 0;
  int         first_row = 3;
  int         dy_base;

  // Textures side by side: full-range noise, a flat area in which every candidate ties, two-level noise
  // that gives many equal sums, and full-range noise again.
  function automatic logic [7:0] texture(int y, int x);
    int unsigned h;
    h = (y * 7919 + x * 104729 + 12345) * 2654435761;
    h = h ^ (h >> 13);
    if (x >= 96 && x < 136) begin
      return 8'd90;
    end else if (x >= 136 && x < 176) begin
      return 8'(60 + 3 * ((h >> 9) & 1));
    end
    return 8'(h >> 7);
  endfunction

  function automatic logic [7:0] reference_pixel(int y, int x);
    return reference_frame[y + 16][(x + 256) % 256];
  endfunction

  // Motion is three rows into the offsets that the frame edges mask. Across the frame it is five columns,
  // with one column just outside the frame at either edge, and 34 columns (beyond the search range) at
  // x = 40 to 79. Column -1 is read from word column 31, as the band does.
  task automatic build_frames();
    int motion_y;
    motion_y = dy_base + 3;
    for (int y = -16; y < 152; y++) begin
      for (int x = 0; x < 256; x++) begin
        reference_frame[y + 16][x] = texture(y, x);
      end
    end
    for (int y = 0; y < 135; y++) begin
      for (int x = 0; x < 240; x++) begin
        int motion_x;
        motion_x = (x < 8) ? -1 : (x >= 40 && x < 80) ? 34 : (x >= 232) ? 1 : 5;
        current_frame[y][x] = reference_pixel(y + motion_y, x + motion_x) ^ 8'(((x * 3 + y) % 11 == 0) ? 1 : 0);
      end
    end
  endtask

  // FULL SEARCH
  // The bounds are variables so that Verilator keeps the loops instead of unrolling them.
  int block_size = 8;
  int search_range = 32;

  function automatic logic [31:0] full_search(int y0, int x0);
    logic [30:0] best_key;
    logic [2:0]  best_offset;
    logic        found;
    found = 1'b0;
    best_key = '1;
    best_offset = '0;
    for (int j = 0; j < block_size; j++) begin
      int dy;
      dy = dy_base + j;
      if (y0 + dy < 0 || y0 + dy > 127) continue;
      for (int dx = -search_range; dx < search_range; dx++) begin
        int          sad;
        int          l1;
        logic [30:0] key;
        if (x0 + dx < 0 || x0 + dx > 232) continue;
        sad = 0;
        for (int r = 0; r < block_size; r++) begin
          for (int i = 0; i < block_size; i++) begin
            int difference;
            difference = int'(current_frame[y0 + r][x0 + i]) - int'(reference_pixel(y0 + dy + r, x0 + dx + i));
            sad += (difference < 0) ? -difference : difference;
          end
        end
        l1 = ((dx < 0) ? -dx : dx) + ((dy < 0) ? -dy : dy);
        key = {14'(sad), 6'(l1), 5'(dy + 16), 6'(dx + 32)};
        if (!found || key < best_key) begin
          best_key = key;
          best_offset = 3'(j);
          found = 1'b1;
        end
      end
    end
    if (!found) begin
      return 32'h0080_0000;
    end
    return {2'b00, best_key[16:11], 1'b0, best_offset, best_key[5:0], best_key[30:17]};
  endfunction

  // STIMULUS
  // Beats are queued by plain functions and sent by one driver, which keeps the compiled bench small.
  logic [74:0] beats [$];   // {kind, address, data}
  logic [31:0] expected [$];

  function automatic void add_band_word(int row, int word);
    logic [63:0] data;
    for (int i = 0; i < 8; i++) begin
      data[8*i +: 8] = reference_pixel(row, 8 * word + i);
    end
    beats.push_back({KIND_BAND, 4'((row + 16) % 16), 5'(word), data});
  endfunction

  function automatic void add_block(int y0, int x0, bit check);
    logic [63:0] data;
    int          band_row;
    logic [7:0]  dy_mask;
    for (int r = 0; r < 8; r++) begin
      for (int i = 0; i < 8; i++) begin
        data[8*i +: 8] = current_frame[y0 + r][x0 + i];
      end
      beats.push_back({KIND_CUR, 9'(r), data});
    end
    band_row = y0 + dy_base;
    for (int j = 0; j < 8; j++) begin
      dy_mask[j] = (band_row + j >= 0) && (band_row + j <= 127);
    end
    beats.push_back({KIND_START, 9'd0, 32'd0, dy_mask, 4'd0, 4'(band_row), 3'd0, 5'(dy_base), 8'(x0)});
    if (check) begin
      expected.push_back(full_search(y0, x0));
    end
  endfunction

  // One block row, with the band writes that move the band to the next row when there is one.
  function automatic void add_row(int row, bit advance);
    int y0;
    int band_row;
    y0 = 4 * row;
    band_row = y0 + dy_base;
    for (int x0 = 0; x0 <= 232; x0 += 4) begin
      add_block(y0, x0, 1'b1);
      if (x0 == 0 && row > first_row) begin
        for (int word = 25; word < 32; word++) begin
          for (int n = 11; n < 15; n++) begin
            add_band_word(band_row + n, word);
          end
        end
      end
      if (x0 == 20) begin
        beats.push_back({2'd3, 9'h1ff, 64'hffff_ffff_ffff_ffff});
      end
      if (advance && x0 >= 40 && x0 % 8 == 0) begin
        for (int n = 15; n < 19; n++) begin
          add_band_word(band_row + n, (x0 - 40) / 8);
        end
      end
    end
  endfunction

  // LINK DRIVER
  bit stress = 1'b0;   // idle gaps, result backpressure and clock stops

  task automatic send_beats();
    while (beats.size() != 0) begin
      logic [74:0] beat;
      beat = beats.pop_front();
      {bcast_kind, bcast_addr, bcast_data} = beat;
      bcast_valid = 1'b1;
      while (!bcast_ready) @(negedge clk);
      @(negedge clk);
      bcast_valid = 1'b0;
      if (stress && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 6)) @(negedge clk);
      end
    end
  endtask

  // RESULT MONITOR
  int      results = 0;
  int      errors = 0;
  longint  cycle = 0;
  longint  last_result_cycle = 0;
  int      interval_min = 1 << 30;
  int      interval_max = 0;
  bit      measure = 1'b0;
  bit      hold_results = 1'b0;   // east port stalled for several blocks

  always @(negedge clk) begin
    cycle++;
    rslt_ready = hold_results ? 1'b0 : stress ? ($urandom_range(0, 2) != 0) : 1'b1;
    if (rst_n && rslt_valid && rslt_ready) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected result %h", rslt_data);
        errors++;
      end else begin
        logic [31:0] want;
        want = expected.pop_front();
        if (rslt_data !== want) begin
          $display("BENCH FAIL result %0d: got %h expected %h", results, rslt_data, want);
          errors++;
        end
      end
      if (measure) begin
        interval_min = int'(cycle - last_result_cycle) < interval_min ? int'(cycle - last_result_cycle) : interval_min;
        interval_max = int'(cycle - last_result_cycle) > interval_max ? int'(cycle - last_result_cycle) : interval_max;
      end
      last_result_cycle = cycle;
      results++;
    end
  end

  // CLOCK STOPS
  always @(negedge clk) begin
    if (stress && !array_stop && $urandom_range(0, 199) == 0) begin
      array_stop = 1'b1;
    end else if (array_stop && stress && $urandom_range(0, 7) == 0) begin
      array_stop = 1'b0;
    end
  end

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d results missing", expected.size());
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("partition=%d", partition));
    void'($value$plusargs("first_row=%d", first_row));
    dy_base = 8 * partition - 16;
    build_frames();
    $display("partition %0d, block rows %0d to %0d, SAD_COLUMNS %0d", partition, first_row, first_row + 2, SAD_COLUMNS);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // full band
    for (int n = 0; n < 15; n++) begin
      for (int word = 0; word < 32; word++) begin
        add_band_word(4 * first_row + dy_base + n, word);
      end
    end
    send_beats();

    // steady row, then a row under stress and a last row
    fork
      begin
        while (results != 2) @(negedge clk);
        measure = 1'b1;
        while (results != 58) @(negedge clk);
        measure = 1'b0;
      end
    join_none
    add_row(first_row, 1'b1);
    send_beats();
    drain(4 * BLOCK_CYCLES);
    if (interval_min != BLOCK_CYCLES || interval_max != BLOCK_CYCLES) begin
      $display("BENCH FAIL block interval %0d to %0d cycles, expected %0d", interval_min, interval_max, BLOCK_CYCLES);
      errors++;
    end
    stress = 1'b1;
    fork
      begin
        while (results != 80) @(negedge clk);
        hold_results = 1'b1;
        repeat (5 * BLOCK_CYCLES) @(negedge clk);
        hold_results = 1'b0;
      end
    join_none
    add_row(first_row + 1, 1'b1);
    add_row(first_row + 2, 1'b0);
    send_beats();
    drain(20 * BLOCK_CYCLES);
    stress = 1'b0;
    @(negedge clk);
    array_stop = 1'b0;

    // core reset while the array clock is stopped in mid-block
    add_block(4 * (first_row + 2), 100, 1'b0);
    send_beats();
    repeat (60) @(negedge clk);
    array_stop = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (bcast_ready || rslt_valid) begin
        $display("BENCH FAIL link active while the reset is pending");
        errors++;
      end
    end
    array_stop = 1'b0;
    add_block(4 * (first_row + 2), 232, 1'b1);
    add_block(4 * (first_row + 2), 120, 1'b1);
    send_beats();
    drain(4 * BLOCK_CYCLES);
    repeat (2 * BLOCK_CYCLES) @(negedge clk);

    $display("%0d results, steady interval %0d cycles, %0d errors", results, interval_max, errors);
    if (errors == 0 && results == 3 * 59 + 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(0.8889 * 400000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
