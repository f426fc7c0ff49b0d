// Self-checking top-level testbench of the motion statistics engine.
module motion_stats_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // RECORD STREAMS
  localparam int VECTOR = 0;
  localparam int MEAN = 1;
  localparam int TILE = 2;
  localparam int KINDS = 3;
  localparam int DEPTH = 8192;
  localparam int STIM_DEPTH = 32768;
  localparam logic [63:0] END_MARK = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam int BLOCKS_PER_ROW = 59;
  localparam int BLOCK_ROWS = 32;
  localparam int TILES_PER_FRAME = 64;
  localparam int ROW_BEATS = 31;                // header and 30 pixel beats

  // SEARCH SIZE
  // The size comes from the same define as the RTL's, so that netlist runs without the package agree.
`ifdef MS_SAD_COLUMNS
  localparam int SAD_COLUMNS = `MS_SAD_COLUMNS;
`else
  localparam int SAD_COLUMNS = 12;
`endif
  localparam int COLUMN_GROUPS = SAD_COLUMNS < 16 ? (64 + SAD_COLUMNS - 1) / SAD_COLUMNS : 4;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_THRESHOLD = 8'h04;
  localparam logic [7:0] REG_TEMP = 8'h08;
  localparam logic [7:0] REG_ALARM = 8'h0C;
  localparam logic [7:0] REG_FRAMES = 8'h10;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h14;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h18;
  localparam logic [7:0] REG_ID = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;
  localparam logic [31:0] IRQ_INPUT_ERROR = 32'h1;
  localparam logic [31:0] IRQ_ALARM = 32'h2;
  localparam logic [31:0] IRQ_FRAME = 32'h4;

  // SENSOR LEVELS
  localparam logic [5:0] DROOP_QUIET = 6'h10;   // below every threshold the runs program
  localparam logic [5:0] DROOP_HIGH = 6'h30;

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic [63:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_sol = 1'b0;
  logic        pix_ready;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic        ahb_sel = 1'b0;
  logic [7:0]  ahb_addr = '0;
  logic [1:0]  ahb_trans = 2'b00;
  logic        ahb_write = 1'b0;
  logic [2:0]  ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic        ahb_ready;
  logic        ahb_readyout;
  logic [31:0] ahb_rdata;
  logic        ahb_resp;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  motion_stats dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .pix_data     (pix_data),
    .pix_valid    (pix_valid),
    .pix_sof      (pix_sof),
    .pix_sol      (pix_sol),
    .pix_ready    (pix_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .ahb_sel      (ahb_sel),
    .ahb_addr     (ahb_addr),
    .ahb_trans    (ahb_trans),
    .ahb_write    (ahb_write),
    .ahb_size     (ahb_size),
    .ahb_wdata    (ahb_wdata),
    .ahb_ready    (ahb_ready),
    .ahb_readyout (ahb_readyout),
    .ahb_rdata    (ahb_rdata),
    .ahb_resp     (ahb_resp),
    .irq          (irq),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN SETTINGS
  localparam real HCLK_NS = 2.5;                // the hclk generator's period below
  string test_name = "workload";
  string case_dir = "tests/cases";
  real period_ns = 0.8889;
  int block_rows = 6;                           // block rows of F1 that the workload measures
  localparam int TIE_BLOCK_ROWS = 16;           // block rows of F1 that the tie test checks
  int unsigned seed = 1;
  int failures = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  longint last_progress = 0;
  int received [KINDS] = '{0, 0, 0};            // records matched so far, by kind
  int skipped [KINDS] = '{0, 0, 0};             // expected records passed over while suppressed
  bit skip_allowed [KINDS] = '{0, 0, 0};
  bit reset_acted = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL %s at %t (cycle %0d): %s", test_name, $realtime, cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("records checked: %0d vectors, %0d means, %0d tiles (%0d, %0d, %0d suppressed)", received[VECTOR], received[MEAN],
             received[TILE], skipped[VECTOR], skipped[MEAN], skipped[TILE]);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable whatever the simulator does with its own seed.
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // CLOCKS
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  end

  initial begin
    #0.31;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (cycle - last_progress > 60000) begin
      fail("watchdog: no pixel beat and no record for 60000 cycles");
      finish_run();
    end
  end

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // CASE FILES
  logic [67:0] stim [STIM_DEPTH];
  logic [67:0] spare_stim [STIM_DEPTH];
  logic [63:0] file_words [DEPTH];
  logic [31:0] error_words [1];
  logic [63:0] expected [2][KINDS][DEPTH];
  int expected_length [2][KINDS];
  int expected_errors [2];
  int stim_length = 0;
  int frame_start [$];

  function automatic string kind_name(int kind);
    return kind == VECTOR ? "vector" : (kind == MEAN ? "mean" : "tile");
  endfunction

  task automatic load_records(int set, string name);
    for (int kind = 0; kind < KINDS; kind++) begin
      string file = {case_dir, "/", name, ".", kind_name(kind), ".hex"};
      for (int i = 0; i < DEPTH; i++)
        file_words[i] = END_MARK;
      $readmemh(file, file_words);
      expected_length[set][kind] = -1;
      for (int i = 0; i < DEPTH; i++) begin
        expected[set][kind][i] = file_words[i];
        if (expected_length[set][kind] < 0 && file_words[i] === END_MARK)
          expected_length[set][kind] = i;
      end
      if (expected_length[set][kind] < 0)
        fail({file, " has no end line"});
    end
    error_words[0] = '1;
    $readmemh({case_dir, "/", name, ".errors.hex"}, error_words);
    expected_errors[set] = int'(error_words[0]);
  endtask

  function automatic int stimulus_length(ref logic [67:0] beats [STIM_DEPTH]);
    int length = 0;
    while (length < STIM_DEPTH && beats[length][67:66] == 2'b00)
      length++;
    return length;
  endfunction

  task automatic load_stimulus(string name);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    $readmemh({case_dir, "/", name, ".stim.hex"}, stim);
    stim_length = stimulus_length(stim);
    if (stim_length == 0)
      fail({"no stimulus in case ", name});
    frame_start.delete();
    for (int i = 0; i < stim_length; i++)
      if (stim[i][65] && stim[i][64])
        frame_start.push_back(i);
  endtask

  // The restart case must be the tail of the stimulus that the run drives, from the third frame on.
  task automatic check_restart_stimulus();
    int length;
    int base;
    for (int i = 0; i < STIM_DEPTH; i++)
      spare_stim[i] = '1;
    $readmemh({case_dir, "/restart.stim.hex"}, spare_stim);
    length = stimulus_length(spare_stim);
    base = frame_start.size() > 2 ? frame_start[2] : stim_length;
    if (length != stim_length - base) begin
      fail($sformatf("restart stimulus has %0d beats, the motion case has %0d from its third frame", length, stim_length - base));
      return;
    end
    for (int i = 0; i < length; i++)
      if (spare_stim[i] !== stim[base + i]) begin
        fail($sformatf("restart stimulus differs from the motion case at beat %0d", i));
        return;
      end
  endtask

  function automatic int frame_of_beat(int index);
    int frame = -1;
    foreach (frame_start[f])
      if (frame_start[f] <= index)
        frame = f;
    return frame;
  endfunction

  // RECORD MONITOR
  int active_set = 0;
  longint last_vector_cycle = -1;
  logic [4:0] last_vector_row = '0;
  logic [3:0] last_vector_frame = '0;
  longint interval_sum = 0;
  longint interval_count = 0;
  longint interval_max = 0;

  function automatic string describe(logic [63:0] record);
    case (record[63:60])
      4'd1: return $sformatf("VECTOR frame %0d by %0d bx %0d dx %0d dy %0d sad %0d", record[59:56], record[55:51],
                             record[50:45], $signed(record[44:39]), $signed(record[38:34]), record[33:20]);
      4'd2: return $sformatf("ROW_MEAN frame %0d by %0d dx %0d/16 dy %0d/16 timestamp %08h", record[59:56], record[55:51],
                             $signed(record[50:41]), $signed(record[40:32]), record[31:0]);
      4'd3: return $sformatf("TILE frame %0d row %0d column %0d energy %0d", record[59:56], record[55:53], record[52:50],
                             record[25:0]);
      default: return $sformatf("kind %0d", record[63:60]);
    endcase
  endfunction

  function automatic void note_vector(logic [63:0] record);
    logic [3:0] frame = record[59:56];
    logic [4:0] row = record[55:51];
    logic [5:0] column = record[50:45];
    if (last_vector_cycle >= 0 && frame == last_vector_frame) begin
      longint interval = cycle - last_vector_cycle;
      if (interval > interval_max)
        interval_max = interval;
      if (frame == 4'd1 && row == last_vector_row && column != 0) begin
        interval_sum += interval;
        interval_count++;
      end
    end
    last_vector_cycle = cycle;
    last_vector_row = row;
    last_vector_frame = frame;
  endfunction

  function automatic void take_record(logic [63:0] record);
    int kind;
    int index;
    int found = -1;
    note_progress();
    case (record[63:60])
      4'd1: kind = VECTOR;
      4'd2: kind = MEAN;
      4'd3: kind = TILE;
      default: begin
        fail($sformatf("record %016h has no known kind", record));
        return;
      end
    endcase
    index = received[kind];
    if (index >= expected_length[active_set][kind]) begin
      fail($sformatf("%s record %0d is more than the case expects: received %016h (%s)",
                     kind_name(kind), index, record, describe(record)));
      return;
    end
    if (record !== expected[active_set][kind][index]) begin
      if (skip_allowed[kind])
        for (int i = index + 1; i < expected_length[active_set][kind] && found < 0; i++)
          if (record === expected[active_set][kind][i])
            found = i;
      if (found < 0) begin
        fail($sformatf("%s record %0d: expected %016h (%s), received %016h (%s)", kind_name(kind), index,
                       expected[active_set][kind][index], describe(expected[active_set][kind][index]),
                       record, describe(record)));
      end else begin
        skipped[kind] += found - index;
        index = found;
      end
    end
    received[kind] = index + 1;
    if (kind == VECTOR)
      note_vector(record);
  endfunction

  // Nothing on the east port counts until the power-up reset has reached the port flops.
  always @(posedge clk)
    if (reset_acted && res_valid === 1'b1 && res_ready)
      take_record(res_data);

  // Records that arrive after a core reset belong to the second case of the run.
  task automatic switch_to_restart_records();
    active_set = 1;
    for (int kind = 0; kind < KINDS; kind++) begin
      received[kind] = 0;
      skipped[kind] = 0;
    end
    last_vector_cycle = -1;
  endtask

  // PIXEL SOURCE
  int stim_index = 0;
  int stim_stop = 0;
  int gap_percent = 0;
  int pause_left = 0;
  int pause_chance = 0;                         // in 1/65536 per cycle
  bit count_dropped_rows = 0;
  int dropped_rows = 0;
  realtime taken_time = 0;                      // clk edge at which the last beat was accepted

  always @(posedge clk) begin
    bit taken;
    taken = pix_valid && pix_ready === 1'b1;
    if (taken) begin
      note_progress();
      taken_time = $realtime;
      if (count_dropped_rows && stim[stim_index][64] && frame_of_beat(stim_index) == 1)
        dropped_rows++;
      stim_index++;
    end
    if (!pix_valid || taken) begin
      bit idle;
      if (pause_left > 0)
        pause_left--;
      else if (pause_chance > 0 && random_below(65536) < pause_chance)
        pause_left = 50 + random_below(400);
      idle = stim_index >= stim_stop || pause_left > 0 || (gap_percent > 0 && random_below(100) < gap_percent);
      if (!idle) begin
        pix_valid <= 1'b1;
        pix_sof <= stim[stim_index][65];
        pix_sol <= stim[stim_index][64];
        pix_data <= stim[stim_index][63:0];
      end else begin
        pix_valid <= 1'b0;
        pix_sof <= random_word() % 2 == 1;
        pix_sol <= random_word() % 2 == 1;
        pix_data <= {random_word(), random_word()};
      end
    end
  end

  // RESULT SINK
  bit ready_random = 0;
  int ready_low_left = 0;
  longint ready_low_cycles = 0;

  always @(posedge clk) begin
    if (!ready_random) begin
      res_ready <= 1'b1;
    end else begin
      if (ready_low_left > 0)
        ready_low_left--;
      else if (random_below(8192) == 0)
        ready_low_left = 300 + random_below(2700);
      else if (random_below(32) == 0)
        ready_low_left = 1 + random_below(6);
      res_ready <= ready_low_left == 0;
    end
    if (res_valid === 1'b1 && res_ready === 1'b0)
      ready_low_cycles++;
  end

  // AHB-LITE MASTER
  // The bus's HREADY is driven by the slave that holds the data phase, and is high when no slave does.
  typedef struct {
    bit          other;                         // to another slave on the bus
    bit          write;
    logic [7:0]  addr;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          check;
    logic [31:0] expect_data;
    logic [31:0] expect_mask;
    int          id;
  } bus_op_t;

  bus_op_t bus_queue [$];
  bus_op_t address_op;
  bus_op_t data_op;
  bit address_busy = 0;
  bit data_busy = 0;
  logic data_phase_this = 1'b0;
  logic data_phase_other = 1'b0;
  logic other_ready = 1'b1;
  int other_wait = 0;
  int other_wait_max = 0;
  int bus_issued = 0;
  int bus_completed = 0;
  int bus_wait_states = 0;
  logic [31:0] bus_result [int];
  realtime bus_time [int];                      // hclk edge at which a read's data was taken
  bit bus_aborted [int];
  bit bus_reset_hold = 1;
  realtime hresetn_release_time = 0;            // hclk edge at which the bench last released hresetn
  bit bus_started = 0;

  assign ahb_ready = data_phase_other ? other_ready : (data_phase_this ? ahb_readyout : 1'b1);

  function automatic int bus_post(bit other, bit write, logic [7:0] addr, logic [31:0] wdata = '0, bit check = 0,
                                  logic [31:0] expect_data = '0, logic [31:0] expect_mask = '1,
                                  logic [2:0] size = 3'b010);
    bus_op_t op;
    op.other = other;
    op.write = write;
    op.addr = addr;
    op.size = size;
    op.wdata = wdata;
    op.check = check;
    op.expect_data = expect_data;
    op.expect_mask = expect_mask;
    op.id = bus_issued;
    bus_issued++;
    bus_queue.push_back(op);
    return op.id;
  endfunction

  task automatic bus_wait(int id);
    while (bus_completed <= id)
      @(posedge hclk);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    bus_wait(bus_post(0, 1, addr, data));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    int id = bus_post(0, 0, addr);
    bus_wait(id);
    data = bus_result.exists(id) ? bus_result[id] : 'x;
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expect_data, logic [31:0] expect_mask = '1);
    bus_wait(bus_post(0, 0, addr, '0, 1, expect_data, expect_mask));
  endtask

  function automatic void drive_address();
    if (bus_queue.size() > 0) begin
      address_op = bus_queue.pop_front();
      address_busy = 1;
      ahb_sel <= !address_op.other;
      ahb_addr <= address_op.addr;
      ahb_trans <= 2'b10;
      ahb_write <= address_op.write;
      ahb_size <= address_op.size;
    end else begin
      address_busy = 0;
      ahb_sel <= random_word() % 2 == 1;
      ahb_addr <= 8'(random_word());
      ahb_trans <= 2'b00;
      ahb_write <= random_word() % 2 == 1;
      ahb_size <= 3'b010;
    end
  endfunction

  function automatic void finish_data_phase();
    if (!data_op.other) begin
      if (ahb_resp !== 1'b0)
        fail($sformatf("AHB response %b to the transfer at %02h", ahb_resp, data_op.addr));
      if (!data_op.write) begin
        bus_result[data_op.id] = ahb_rdata;
        bus_time[data_op.id] = $realtime;
        if (data_op.check && ((ahb_rdata ^ data_op.expect_data) & data_op.expect_mask) != 0)
          fail($sformatf("AHB read of %02h: expected %08h under mask %08h, received %08h", data_op.addr,
                         data_op.expect_data, data_op.expect_mask, ahb_rdata));
      end
    end
    bus_completed++;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      // Transfers cut by the AHB reset count as done, with no data.
      if (data_busy) begin
        bus_aborted[data_op.id] = 1;
        bus_completed++;
      end
      if (address_busy) begin
        bus_aborted[address_op.id] = 1;
        bus_completed++;
      end
      address_busy = 0;
      data_busy = 0;
      data_phase_this <= 1'b0;
      data_phase_other <= 1'b0;
      other_ready <= 1'b1;
      if (!bus_reset_hold) begin
        hresetn <= 1'b1;
        hresetn_release_time = $realtime;
        bus_started = 1;
        drive_address();
      end else begin
        ahb_sel <= 1'b0;
        ahb_trans <= 2'b00;
      end
    end else if (ahb_ready === 1'b1) begin
      if (data_busy)
        finish_data_phase();
      data_busy = address_busy;
      data_op = address_op;
      bus_wait_states = 0;
      data_phase_this <= address_busy && !address_op.other;
      data_phase_other <= address_busy && address_op.other;
      if (address_busy) begin
        ahb_wdata <= address_op.write ? address_op.wdata : random_word();
        if (address_op.other) begin
          other_wait = other_wait_max > 0 ? random_below(other_wait_max + 1) : 0;
          other_ready <= other_wait == 0;
        end
      end
      drive_address();
    end else begin
      bus_wait_states++;
      if (bus_wait_states > 400)
        fail("AHB data phase held for more than 400 wait states");
      if (data_phase_other) begin
        if (other_wait > 0)
          other_wait--;
        other_ready <= other_wait == 0;
      end
    end
  end

  // Background reads of constant registers and transfers to another slave, mixed with the run's own.
  bit chatter = 0;

  always @(posedge hclk) begin
    logic [7:0] unmapped [4] = '{8'h20, 8'h40, 8'h9C, 8'hFC};
    if (chatter && bus_queue.size() < 4 && random_below(8) == 0) begin
      case (random_below(4))
        0: void'(bus_post(0, 0, REG_ID, '0, 1, ID_VALUE, '1, 3'(random_below(3))));
        1: void'(bus_post(0, 0, unmapped[random_below(4)], '0, 1, '0));
        2: void'(bus_post(0, 1, unmapped[random_below(4)], random_word()));
        default: void'(bus_post(1, random_below(2) == 1, 8'(random_word()), random_word()));
      endcase
    end
  end

  // PORT RULES
  int edges_in_reset = 0;
  int edges_after_reset = 100;
  bit outputs_known = 0;

  // The core reset passes two synchronizer flops and clears the port flops at the third clk edge after rst_n falls, so
  // ready and valid must be low from the fourth edge on and must stay low until the third edge after it rises.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (edges_in_reset >= 3 && (pix_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("port handshake live %0d clk edges into the core reset: pix_ready %b res_valid %b",
                       edges_in_reset, pix_ready, res_valid));
      edges_in_reset++;
      edges_after_reset = 0;
      if (edges_in_reset > 2)
        reset_acted = 1;
    end else begin
      if (edges_after_reset < 3 && pix_ready === 1'b1)
        fail($sformatf("pix_ready high %0d clk edges after the core reset ends", edges_after_reset));
      edges_in_reset = 0;
      edges_after_reset++;
    end
  end

  // Handshakes and known outputs
  assert property (@(posedge clk) disable iff (!rst_n) res_valid && !res_ready |=> res_valid && $stable(res_data))
    else fail($sformatf("record withdrawn or changed before res_ready: valid %b data %016h", res_valid, res_data));

  assert property (@(posedge clk) disable iff (!reset_acted)
                   pix_valid && !pix_ready |=> pix_valid && $stable({pix_sof, pix_sol, pix_data}))
    else fail("pixel source dropped or changed a beat that was not taken");

  assert property (@(posedge clk) disable iff (!outputs_known) !$isunknown({pix_ready, res_valid}))
    else fail($sformatf("unknown west or east handshake: pix_ready %b res_valid %b", pix_ready, res_valid));

  assert property (@(posedge clk) disable iff (!outputs_known) res_valid |-> !$isunknown(res_data))
    else fail($sformatf("unknown bits in a valid record %016h", res_data));

  assert property (@(posedge hclk) disable iff (!bus_started || !hresetn) !$isunknown({ahb_readyout, ahb_resp, irq}))
    else fail($sformatf("unknown AHB output: readyout %b resp %b irq %b", ahb_readyout, ahb_resp, irq));

  assert property (@(posedge hclk) disable iff (!bus_started || !hresetn) !data_phase_this |-> ahb_readyout)
    else fail("ahb_readyout low with no data phase on this slave");

  bit irq_forbidden = 0;

  always @(posedge hclk)
    if (irq_forbidden && irq === 1'b1)
      fail("interrupt raised with no enabled event");

  // RUN STEPS
  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_records(int kind, int count);
    while (received[kind] < count)
      @(posedge clk);
  endtask

  task automatic start_up(string primary, string after_reset = "");
    load_stimulus(primary);
    load_records(0, primary);
    if (after_reset != "") begin
      load_records(1, after_reset);
      check_restart_stimulus();
    end
    release_resets();
  endtask

  // Runs that send only a few rows build their beats with append_beat and expect no record.
  task automatic start_up_rows();
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    stim_length = 0;
    frame_start.delete();
    for (int kind = 0; kind < KINDS; kind++)
      expected_length[0][kind] = 0;
    expected_errors[0] = 0;
    release_resets();
  endtask

  task automatic release_resets();
    ms_sensor_env::droop_code = DROOP_QUIET;
    ms_sensor_env::temperature = 10'h155;
    wait_clk(12);
    bus_reset_hold = 0;
    #0.37 rst_n = 1'b1;
    while (hresetn !== 1'b1)
      @(posedge hclk);
    wait_clk(12);
    outputs_known = 1;
    reg_expect(REG_ID, ID_VALUE);
    note_progress();
  endtask

  task automatic start_pixels();
    stim_stop = stim_length;
  endtask

  function automatic void append_beat(bit sof, bit sol, logic [63:0] data);
    stim[stim_length] = {2'b00, sof, sol, data};
    if (sof && sol)
      frame_start.push_back(stim_length);
    stim_length++;
  endfunction

  function automatic void append_pixels(int beats);
    repeat (beats)
      append_beat(1'b0, 1'b0, {random_word(), random_word()});
  endfunction

  // Sends the appended beats and waits until the last one is accepted
  task automatic send_appended();
    stim_stop = stim_length;
    while (stim_index < stim_stop)
      @(posedge clk);
  endtask

  task automatic check_no_errors(int frames);
    reg_expect(REG_FRAMES, 32'(frames));
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_INPUT_ERROR);
  endtask

  task automatic check_threshold(logic [5:0] value, string when);
    wait_clk(200);
    if (ms_sensor_env::threshold_seen !== value)
      fail($sformatf("sensor threshold %02h %s, THRESHOLD holds %02h", ms_sensor_env::threshold_seen, when, value));
  endtask

  task automatic hold_droop(int cycles);
    @(negedge clk);
    ms_sensor_env::droop_code = DROOP_HIGH;
    repeat (cycles) @(negedge clk);
    ms_sensor_env::droop_code = DROOP_QUIET;
  endtask

  task automatic wait_irq_rise(int limit);
    int waited = 0;
    do begin
      @(negedge hclk);
      waited++;
    end while (irq !== 1'b1 && waited < limit);
    if (irq !== 1'b1)
      fail($sformatf("no interrupt %0d hclk cycles after an enabled alarm", limit));
  endtask

  task automatic core_reset_pulse(int cycles);
    $display("core reset at cycle %0d: pix_valid %b pix_ready %b, AHB %s", cycle, pix_valid, pix_ready,
             data_busy || address_busy ? "busy" : "idle");
    rst_n = 1'b0;
    wait_clk(cycles);
    #0.23 rst_n = 1'b1;
  endtask

  // RUNS
  task automatic run_workload();
    watchdog_cycles = 40000 + longint'(block_rows) * BLOCKS_PER_ROW * 64 * (COLUMN_GROUPS + 2);
    start_up("spread");
    start_pixels();
    wait_records(TILE, TILES_PER_FRAME);
    wait_records(VECTOR, block_rows * BLOCKS_PER_ROW);
    wait_records(MEAN, block_rows);
    if (interval_count == 0) begin
      fail("no vector interval measured");
    end else begin
      real cycles_per_block = real'(interval_sum) / real'(interval_count);
      int column_groups = int'(cycles_per_block / 64.0);
      $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
      $display("FIGURE column_groups %0d", column_groups);
      if (cycles_per_block > 64.0 * COLUMN_GROUPS + 1.0)
        fail($sformatf("%0.2f cycles per block over %0d intervals, the search needs %0d", cycles_per_block,
                       interval_count, 64 * COLUMN_GROUPS));
    end
    check_no_errors(2);
  endtask

  // Sums tie at several candidates in most blocks of this scene, so every vector is picked by the tie rule
  task automatic run_ties();
    watchdog_cycles = 40000 + longint'(TIE_BLOCK_ROWS) * BLOCKS_PER_ROW * 64 * (COLUMN_GROUPS + 2);
    start_up("ties");
    start_pixels();
    wait_records(TILE, TILES_PER_FRAME);
    wait_records(VECTOR, TIE_BLOCK_ROWS * BLOCKS_PER_ROW);
    wait_records(MEAN, TIE_BLOCK_ROWS);
    check_no_errors(2);
  endtask

  task automatic run_backpressure();
    watchdog_cycles = longint'(200000) * COLUMN_GROUPS / 4 + 10000;
    start_up("spread");
    gap_percent = 30;
    pause_chance = 20;
    ready_random = 1;
    start_pixels();

    // An east stall long enough to fill every result buffer and stop the search at a block boundary
    wait_records(VECTOR, 12);
    while (ready_low_left > 0)
      @(posedge clk);
    ready_low_left = 8000;
    wait_clk(8000);

    wait_records(TILE, TILES_PER_FRAME);
    wait_records(VECTOR, 2 * BLOCKS_PER_ROW);
    wait_records(MEAN, 2);
    if (ready_low_cycles < 1000)
      fail($sformatf("only %0d cycles of east backpressure", ready_low_cycles));
    check_no_errors(2);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    int second;
    watchdog_cycles = longint'(200000) * COLUMN_GROUPS / 4;
    start_up("motion", "restart");
    irq_forbidden = 1;
    reg_write(REG_IRQ_ENABLE, IRQ_ALARM);
    reg_write(REG_THRESHOLD, 32'h2A);
    start_pixels();
    check_threshold(6'h2A, "before the core reset");
    wait_records(VECTOR, BLOCKS_PER_ROW + 7);

    // Reset while beats flow and a register read is on the bus
    do begin
      do
        @(negedge clk);
      while (pix_valid !== 1'b1 || pix_ready !== 1'b1);
      void'(bus_post(0, 0, REG_THRESHOLD, '0, 1, 32'h2A));
      second = bus_post(0, 0, REG_CTRL, '0, 1, 32'h3);
      do
        @(negedge clk);
      while (!address_busy && !data_busy);
    end while (pix_valid !== 1'b1 || pix_ready !== 1'b1);
    core_reset_pulse(24);

    // Access and beat in the first cycle after release
    count_dropped_rows = 1;
    switch_to_restart_records();
    void'(bus_post(0, 0, REG_THRESHOLD, '0, 1, 32'h2A));
    void'(bus_post(0, 1, REG_IRQ_ENABLE, IRQ_ALARM));
    bus_wait(second);
    reg_expect(REG_IRQ_ENABLE, IRQ_ALARM);
    reg_expect(REG_CTRL, 32'h3);
    check_threshold(6'h2A, "after the core reset");

    wait_records(TILE, TILES_PER_FRAME);
    wait_records(VECTOR, BLOCKS_PER_ROW);
    wait_records(MEAN, 1);
    count_dropped_rows = 0;

    // Frames and errors counted since the reset
    reg_read(REG_FRAMES, value);
    if (value[15:0] != 16'd2)
      fail($sformatf("FRAMES counts %0d frames since the core reset, the ISP sent 2", value[15:0]));
    if (value[31:16] != 16'(dropped_rows) && value[31:16] != 16'(dropped_rows + 1))
      fail($sformatf("FRAMES counts %0d input errors after %0d rows dropped with no open frame", value[31:16], dropped_rows));
    reg_expect(REG_THRESHOLD, 32'h2A);
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALARM);
    reg_expect(REG_ALARM, 32'h0);
  endtask

  task automatic run_reset_ahb();
    int pending;
    watchdog_cycles = longint'(200000) * COLUMN_GROUPS / 4;
    start_up("motion");
    ms_sensor_env::temperature = 10'h1A5;
    reg_write(REG_THRESHOLD, 32'h24);
    reg_write(REG_IRQ_ENABLE, IRQ_ALARM | IRQ_INPUT_ERROR);
    start_pixels();
    check_threshold(6'h24, "before the AHB reset");

    // An alarm ahead of the reset leaves a count for the crossing to carry
    wait_records(VECTOR, 20);
    hold_droop(40);
    wait_clk(100);
    reg_expect(REG_ALARM, 32'h0001_0000);
    reg_expect(REG_IRQ_STATUS, IRQ_ALARM, IRQ_ALARM);
    if (irq !== 1'b1)
      fail("no interrupt after an enabled alarm");

    // Reset with a transfer in flight
    wait_records(VECTOR, BLOCKS_PER_ROW + 3);
    other_wait_max = 3;
    void'(bus_post(1, 0, 8'h40));
    pending = bus_post(0, 0, REG_THRESHOLD, '0, 1, 32'h24);
    do
      @(negedge hclk);
    while (!data_busy || data_op.id != pending);
    hresetn = 1'b0;
    bus_reset_hold = 1;
    repeat (6) @(posedge hclk);
    #0.4;
    if (!bus_aborted.exists(pending))
      fail("the transfer in flight was not cut by the AHB reset");

    // Access in the first hclk cycle after release
    // Release falls early in a period of the sensor's temp_valid toggle, so TEMP must read as not yet valid.
    while (longint'($realtime) % 500 < 40 || longint'($realtime) % 500 > 80)
      @(posedge hclk);
    other_wait_max = 0;
    irq_forbidden = 1;
    bus_reset_hold = 0;
    void'(bus_post(0, 0, REG_IRQ_ENABLE, '0, 1, 32'h0));
    void'(bus_post(0, 1, REG_IRQ_ENABLE, IRQ_ALARM | IRQ_INPUT_ERROR));
    void'(bus_post(0, 0, REG_THRESHOLD, '0, 1, 32'h20));
    reg_expect(REG_IRQ_ENABLE, IRQ_ALARM | IRQ_INPUT_ERROR);
    reg_expect(REG_TEMP, 32'h0, 32'h0001_0000);
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    check_threshold(6'h20, "after the AHB reset");
    reg_expect(REG_FRAMES, 32'h2);
    reg_expect(REG_ALARM, 32'h0001_0000);
    #500;
    reg_expect(REG_TEMP, {15'h0, 1'b1, 6'h0, ms_sensor_env::temperature});

    wait_records(TILE, TILES_PER_FRAME);
    wait_records(VECTOR, 2 * BLOCKS_PER_ROW);
    wait_records(MEAN, 2);
    check_no_errors(2);
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALARM);
  endtask

  task automatic run_alarm();
    int stop_lengths [6] = '{3, 21, 90, 250, 400, 700};
    int rises = 3;                              // the three alarms above
    watchdog_cycles = longint'(500000) * COLUMN_GROUPS / 4;
    start_up("spread");
    reg_write(REG_IRQ_ENABLE, IRQ_ALARM);
    start_pixels();
    wait_records(VECTOR, BLOCKS_PER_ROW + 5);

    // Long alarm
    interval_max = 0;
    fork
      hold_droop(600);
      begin
        wait_clk(300);
        reg_expect(REG_ALARM, 32'h0000_0001, 32'h0000_0001);
      end
    join
    wait_clk(100);
    reg_expect(REG_ALARM, 32'h0001_0000);
    reg_expect(REG_IRQ_STATUS, IRQ_ALARM, IRQ_ALARM);
    if (irq !== 1'b1)
      fail("no interrupt after an enabled alarm");
    wait_records(VECTOR, received[VECTOR] + 3);
    if (interval_max < 600)
      fail($sformatf("longest vector interval around a 600-cycle alarm is %0d cycles", interval_max));

    // Clear, then a short alarm
    reg_write(REG_IRQ_STATUS, IRQ_ALARM);
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALARM);
    @(posedge hclk);
    if (irq !== 1'b0)
      fail("interrupt still raised after its status bit was cleared");
    hold_droop(5);
    wait_clk(100);
    reg_expect(REG_ALARM, 32'h0002_0000);
    reg_expect(REG_IRQ_STATUS, IRQ_ALARM, IRQ_ALARM);

    // Clear in the first cycle after the interrupt rises
    // One alarm rise sets the bit once, so a clear that follows it at once must hold.
    reg_write(REG_IRQ_STATUS, IRQ_ALARM);
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALARM);
    fork
      hold_droop(5);
      wait_irq_rise(400);
    join
    reg_write(REG_IRQ_STATUS, IRQ_ALARM);
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALARM);
    @(posedge hclk);
    if (irq !== 1'b0)
      fail("interrupt raised again after a clear that followed its alarm");
    wait_clk(100);
    reg_expect(REG_IRQ_STATUS, 32'h0, IRQ_ALARM);
    reg_expect(REG_ALARM, 32'h0003_0000);

    // Stops of assorted lengths at assorted points of a block
    // The spread scene has best matches in every partition, so a block that a stop loses, repeats or mixes with
    // its neighbour changes the vectors.
    while (received[VECTOR] < 4 * BLOCKS_PER_ROW - 4) begin
      hold_droop(stop_lengths[random_below(6)]);
      rises++;
      wait_clk(60 + random_below(1200));
    end
    $display("alarm rises: %0d, %0d of them during the stop series", rises, rises - 3);
    wait_clk(100);
    reg_expect(REG_ALARM, {16'(rises), 16'h0});

    wait_records(TILE, TILES_PER_FRAME);
    wait_records(VECTOR, 4 * BLOCKS_PER_ROW);
    wait_records(MEAN, 4);
    check_no_errors(2);
  endtask

  task automatic run_alarm_reset();
    watchdog_cycles = longint'(700000) * COLUMN_GROUPS / 4;
    start_up("motion", "restart");
    start_pixels();
    wait_records(VECTOR, 30);

    // Core reset while the arrays are stopped
    @(negedge clk);
    ms_sensor_env::droop_code = DROOP_HIGH;
    wait_clk(40);
    core_reset_pulse(20);
    switch_to_restart_records();
    wait_clk(400);
    @(negedge clk);
    ms_sensor_env::droop_code = DROOP_QUIET;

    // The whole frame pair, and nothing more
    for (int kind = 0; kind < KINDS; kind++)
      wait_records(kind, expected_length[1][kind]);
    wait_clk(2000);
    reg_expect(REG_FRAMES, 32'h2, 32'h0000_FFFF);
    threshold_in_core_reset();
  endtask

  // THRESHOLD written during a core reset, with the engine quiet and the sensor's droop code at DROOP_QUIET. The
  // value before the reset and the one written during it fall on either side of the droop code (an alarm while
  // THRESHOLD is below it), each pairing twice. After the release the sensor sees the reset value and then the
  // register's, and nothing else, the register's within 20 hclk cycles of the release. ALARM then holds one rise and
  // the alarm level if the new value is below the droop code, and 0 otherwise, and IRQ_STATUS and irq follow.
  localparam int THRESHOLD_RESET_TRIES = 8;
  localparam logic [5:0] THRESHOLD_RESET_VALUE = 6'h20;

  task automatic threshold_in_core_reset();
    real latency_max = 0.0;
    for (int t = 0; t < THRESHOLD_RESET_TRIES; t++) begin
      logic [5:0] prior = t % 2 == 0 ? 6'(random_below(int'(DROOP_QUIET))) : 6'(int'(DROOP_QUIET) + random_below(48));
      logic [5:0] written = (t / 2) % 2 == 0 ? 6'(random_below(int'(DROOP_QUIET))) : 6'(int'(DROOP_QUIET) + random_below(48));
      bit rise = written < DROOP_QUIET;
      realtime release_time;
      realtime reached_time = 0;
      bit wrong = 0;
      bit irq_seen = 0;

      // An alarm before the reset if THRESHOLD is below the droop code, its interrupt cleared
      reg_write(REG_IRQ_ENABLE, IRQ_ALARM);
      reg_write(REG_THRESHOLD, 32'(prior));
      repeat (60) @(posedge hclk);
      reg_expect(REG_ALARM, 32'(prior < DROOP_QUIET), 32'h1);
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0);

      // Core reset asserted at an assorted phase of clk, THRESHOLD written 20 to 40 clk cycles into it, and the
      // release 25 to 60 hclk cycles after the write
      @(posedge clk);
      #(1ps * (1 + random_below(888)));
      rst_n = 1'b0;
      wait_clk(20 + random_below(21));
      reg_write(REG_THRESHOLD, 32'(written));
      repeat (25 + random_below(36)) @(posedge hclk);
      #(1ps * (1 + random_below(2498)));
      rst_n = 1'b1;
      release_time = $realtime;

      // Every value at the sensor for 100 hclk cycles after the release
      while ($realtime - release_time < 100 * HCLK_NS) begin
        @(negedge clk);
        if (irq === 1'b1)
          irq_seen = 1;
        if (ms_sensor_env::threshold_seen === written) begin
          if (reached_time == 0)
            reached_time = $realtime;
        end else if (ms_sensor_env::threshold_seen !== THRESHOLD_RESET_VALUE || reached_time != 0) begin
          if (!wrong)
            fail($sformatf("try %0d: sensor threshold %02h %0.1f ns after a core reset, THRESHOLD %02h before it and %02h written during it",
                           t, ms_sensor_env::threshold_seen, $realtime - release_time, prior, written));
          wrong = 1;
        end
      end
      if (reached_time == 0)
        fail($sformatf("try %0d: the sensor never saw THRESHOLD %02h, written during a core reset", t, written));
      else if ((reached_time - release_time) / HCLK_NS > latency_max)
        latency_max = (reached_time - release_time) / HCLK_NS;
      if (latency_max > 20.0)
        fail($sformatf("try %0d: THRESHOLD reached the sensor %0.1f hclk cycles after the core reset's release", t,
                       latency_max));

      reg_expect(REG_ALARM, rise ? 32'h0001_0001 : 32'h0);
      reg_expect(REG_IRQ_STATUS, rise ? IRQ_ALARM : 32'h0);
      if (irq !== rise || (!rise && irq_seen)) begin
        string since = irq_seen ? "high at times" : "never high";
        fail($sformatf("try %0d: irq %b, %s since the release, after a core reset with THRESHOLD %02h before it and %02h written during it",
                       t, irq, since, prior, written));
      end
      reg_write(REG_IRQ_STATUS, 32'h7);
    end
    $display("THRESHOLD written in core resets: %0d tries, the sensor had it within %0.1f hclk cycles of the release",
             THRESHOLD_RESET_TRIES, latency_max);
  endtask

  task automatic run_malformed();
    int last_frame;
    int vectors = 0;
    int means = 0;
    int tiles = 0;
    watchdog_cycles = longint'(250000) * COLUMN_GROUPS / 4;
    start_up("malformed");
    reg_write(REG_IRQ_ENABLE, IRQ_INPUT_ERROR);
    start_pixels();

    // Everything up to the first block row of the last frame
    last_frame = expected[0][VECTOR][expected_length[0][VECTOR] - 1][59:56];
    for (int i = 0; i < expected_length[0][VECTOR]; i++)
      if (expected[0][VECTOR][i][59:56] != last_frame)
        vectors++;
    for (int i = 0; i < expected_length[0][MEAN]; i++)
      if (expected[0][MEAN][i][59:56] != last_frame)
        means++;
    for (int i = 0; i < expected_length[0][TILE]; i++)
      if (expected[0][TILE][i][59:56] != last_frame)
        tiles++;
    wait_records(TILE, tiles);
    wait_records(VECTOR, vectors + BLOCKS_PER_ROW);
    wait_records(MEAN, means + 1);

    reg_expect(REG_FRAMES, {16'(expected_errors[0]), 16'(frame_start.size())});
    reg_expect(REG_IRQ_STATUS, IRQ_INPUT_ERROR, IRQ_INPUT_ERROR);
    if (irq !== 1'b1)
      fail("no interrupt after enabled input errors");
  endtask

  task automatic run_frame_change();
    watchdog_cycles = longint'(700000) * COLUMN_GROUPS / 4;
    start_up("spread");
    start_pixels();
    wait_records(VECTOR, BLOCK_ROWS * BLOCKS_PER_ROW + 4);
    wait_records(MEAN, BLOCK_ROWS);
    wait_records(TILE, 2 * TILES_PER_FRAME);
    check_no_errors(3);
  endtask

  task automatic run_ahb_traffic();
    logic [31:0] value;
    int last;
    watchdog_cycles = longint'(200000) * COLUMN_GROUPS / 4;
    start_up("motion");
    ms_sensor_env::temperature = 10'h2B7;

    // Reset values and unmapped space
    reg_expect(REG_CTRL, 32'h3);
    reg_expect(REG_THRESHOLD, 32'h20);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_ALARM, 32'h0);
    reg_expect(REG_FRAMES, 32'h0);
    reg_expect(8'h20, 32'h0);
    reg_expect(8'hFC, 32'h0);
    chatter = 1;
    other_wait_max = 3;
    start_pixels();

    // Back-to-back transfers, some to another slave
    void'(bus_post(0, 1, REG_THRESHOLD, 32'h15));
    void'(bus_post(0, 0, REG_THRESHOLD, '0, 1, 32'h15));
    void'(bus_post(1, 1, 8'h04, 32'hDEAD_BEEF));
    void'(bus_post(0, 1, 8'h7C, 32'hFFFF_FFFF));
    void'(bus_post(0, 0, 8'h7C, '0, 1, 32'h0));
    void'(bus_post(0, 1, REG_ID, 32'h0));
    void'(bus_post(1, 0, 8'h1C));
    void'(bus_post(0, 0, REG_ID, '0, 1, ID_VALUE));
    void'(bus_post(0, 1, REG_ALARM, 32'hFFFF_FFFF));
    void'(bus_post(0, 0, REG_ALARM, '0, 1, 32'h0));
    void'(bus_post(0, 1, REG_IRQ_ENABLE, IRQ_FRAME));
    last = bus_post(0, 0, REG_IRQ_ENABLE, '0, 1, IRQ_FRAME);
    bus_wait(last);
    check_threshold(6'h15, "after a write during traffic");

    // Tiles suppressed for part of F0
    while (stim_index < frame_start[0] + 20 * ROW_BEATS)
      @(posedge clk);
    skip_allowed[TILE] = 1;
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 32'h1);
    while (stim_index < frame_start[0] + 80 * ROW_BEATS)
      @(posedge clk);
    reg_write(REG_CTRL, 32'h3);
    wait_clk(200);
    skip_allowed[TILE] = 0;
    if (skipped[TILE] == 0)
      fail("no TILE record suppressed while tiles_enable was low");

    // Frame interrupt and write-one-to-clear, ahead of F1
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, IRQ_FRAME);
    if (irq !== 1'b1)
      fail("no interrupt for an enabled frame event");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, IRQ_FRAME);
    reg_write(REG_IRQ_STATUS, IRQ_FRAME | IRQ_INPUT_ERROR);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0)
      fail("interrupt still raised after its status bit was cleared");

    // Temperature code from the sensor
    wait_clk(1300);
    reg_expect(REG_TEMP, 32'h0001_02B7);

    // Vectors suppressed for part of F1's search
    reg_write(REG_THRESHOLD, 32'h20);
    wait_records(VECTOR, 20);
    skip_allowed[VECTOR] = 1;
    skip_allowed[MEAN] = 1;
    reg_write(REG_CTRL, 32'h2);
    wait_clk(3000);
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h3);
    wait_clk(600);
    skip_allowed[VECTOR] = 0;
    skip_allowed[MEAN] = 0;
    if (skipped[VECTOR] == 0)
      fail("no VECTOR record suppressed while vectors_enable was low");

    wait_records(VECTOR, 2 * BLOCKS_PER_ROW);
    wait_records(MEAN, 2);
    reg_expect(REG_IRQ_STATUS, IRQ_FRAME, IRQ_FRAME);
    reg_read(REG_FRAMES, value);
    if (value != 32'h2)
      fail($sformatf("FRAMES reads %08h after two clean frames", value));
    chatter = 0;
  endtask

  // Events while hresetn alone is low. The status snapshot that the core sends during the reset waits for the
  // registers' release, so IRQ_STATUS shows the event within 20 hclk cycles of it, and irq rises once the bit is
  // enabled again.
  localparam int RESET_EVENT_TRIES = 9;
  localparam int RESET_EVENT_READS = 24;

  task automatic run_reset_ahb_events();
    int frames = 1;
    int errors = 0;
    int alarms = 0;
    real latency_max = 0.0;
    watchdog_cycles = 100000;
    start_up_rows();
    append_beat(1'b1, 1'b1, '0);
    append_pixels(30);
    send_appended();
    wait_clk(100);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_FRAMES, 32'h1);
    for (int t = 0; t < RESET_EVENT_TRIES; t++) begin
      int kind = t % 3;
      logic [31:0] flags;
      // Assertion at an assorted phase of hclk, with no transfer in flight
      @(posedge hclk);
      #(1ps * (1 + random_below(2498)));
      hresetn = 1'b0;
      bus_reset_hold = 1;
      repeat (10) @(posedge hclk);
      case (kind)
        0: begin                                // a pixel beat after the complete row
          append_pixels(1);
          stim_stop = stim_length;
          errors++;
          flags = IRQ_INPUT_ERROR;
        end
        1: begin                                // a frame start, which ends the frame of one row early
          append_beat(1'b1, 1'b1, 64'(cycle));
          stim_stop = stim_length;
          errors++;
          frames++;
          flags = IRQ_FRAME | IRQ_INPUT_ERROR;
        end
        default: begin                          // an alarm rise
          fork
            hold_droop(30);
          join_none
          alarms++;
          flags = IRQ_ALARM;
        end
      endcase
      repeat (10) @(posedge hclk);
      if (stim_index < stim_stop)
        fail("the event's beat was not accepted while hresetn was low");
      bus_reset_hold = 0;                       // hresetn rises at the next hclk edge
      while (hresetn !== 1'b1)
        @(posedge hclk);
      begin
        int ids [RESET_EVENT_READS];
        int shown = -1;
        void'(bus_post(0, 1, REG_IRQ_ENABLE, 32'h7));
        for (int r = 0; r < RESET_EVENT_READS; r++)
          ids[r] = bus_post(0, 0, REG_IRQ_STATUS);
        bus_wait(ids[RESET_EVENT_READS - 1]);
        for (int r = 0; r < RESET_EVENT_READS; r++) begin
          if ((bus_result[ids[r]] & ~flags) != 0)
            fail($sformatf("IRQ_STATUS reads %08h after an AHB reset with the events %0h", bus_result[ids[r]], flags));
          if (shown < 0 && bus_result[ids[r]] == flags)
            shown = r;
        end
        if (shown < 0) begin
          fail($sformatf("IRQ_STATUS without the events %0h of an AHB reset %0d reads after its release", flags,
                         RESET_EVENT_READS));
        end else begin
          real cycles = (bus_time[ids[shown]] - hresetn_release_time) / HCLK_NS;
          if (cycles > 20.0)
            fail($sformatf("IRQ_STATUS shows the events of an AHB reset %0.1f hclk cycles after its release", cycles));
          if (cycles > latency_max)
            latency_max = cycles;
        end
      end
      repeat (40) @(posedge hclk);
      reg_expect(REG_FRAMES, {16'(errors), 16'(frames)});
      reg_expect(REG_ALARM, {16'(alarms), 16'h0});
      reg_expect(REG_IRQ_STATUS, flags);
      if (irq !== 1'b1)
        fail($sformatf("no interrupt after an enabled event (IRQ_STATUS %0h) during an AHB reset", flags));
      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0);
      if (kind == 1) begin                      // the new frame's first row, complete
        append_pixels(30);
        send_appended();
        wait_clk(60);
      end
    end
    $display("events in AHB resets: %0d, IRQ_STATUS showed each within %0.1f hclk cycles of the release",
             RESET_EVENT_TRIES, latency_max);
  endtask

  // One event at a time, read back by alternate back-to-back reads of IRQ_STATUS and of the register that counts
  // it. The snapshot whose counts first include an event carries its flag, so once a read shows the flag, every
  // later read shows the count; ALARM shows the level only with the rise counted. The event's clk cycle moves
  // from one event of a kind to the next over more than one snapshot loop, so some events fall in the cycle of a
  // snapshot load. Flag and count also show within 20 hclk cycles of the clk edge that accepts the beat, or at
  // which the alarm changes at the sensor.
  localparam int STATUS_EVENTS = 96;
  localparam int STATUS_READS = 40;

  // Index of the first read of a pair that shows the new value under the mask, -1 if none
  function automatic int first_read(int ids [], int offset, logic [31:0] mask, logic [31:0] value);
    for (int r = 0; r < STATUS_READS; r++)
      if ((bus_result[ids[2 * r + offset]] & mask) == (value & mask))
        return r;
    return -1;
  endfunction

  task automatic run_status_events();
    int frames = 1;
    int errors = 0;
    int alarms = 0;
    int row_beats = 30;
    real latency_max = 0.0;
    watchdog_cycles = 200000;
    start_up_rows();
    append_beat(1'b1, 1'b1, '0);
    append_pixels(30);
    send_appended();
    wait_clk(100);
    reg_write(REG_IRQ_STATUS, 32'h7);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_FRAMES, 32'h1);
    for (int t = 0; t < STATUS_EVENTS; t++) begin
      int kind = t % 4;
      int ids [] = new[2 * STATUS_READS];
      logic [7:0] count_reg = kind == 3 ? REG_ALARM : REG_FRAMES;
      logic [31:0] flags;
      logic [31:0] old_value;
      logic [31:0] new_value;
      realtime event_time;
      bit level_seen = 0;

      // A complete row ahead of an extra beat or a frame start, a short one ahead of a header that pads it
      if (kind == 2) begin
        append_pixels(5);
        row_beats = 5;
      end else if (kind != 3 && row_beats < 30) begin
        append_pixels(30 - row_beats);
        row_beats = 30;
      end
      send_appended();
      wait_clk(40);

      old_value = kind == 3 ? {16'(alarms), 16'h0} : {16'(errors), 16'(frames)};
      case (kind)
        0: begin errors++; flags = IRQ_INPUT_ERROR; end
        1: begin errors++; frames++; flags = IRQ_FRAME | IRQ_INPUT_ERROR; row_beats = 0; end
        2: begin errors++; flags = IRQ_INPUT_ERROR; row_beats = 0; end
        default: begin alarms++; flags = IRQ_ALARM; end
      endcase
      new_value = kind == 3 ? {16'(alarms), 16'h0} : {16'(errors), 16'(frames)};

      for (int r = 0; r < STATUS_READS; r++) begin
        ids[2 * r] = bus_post(0, 0, REG_IRQ_STATUS);
        ids[2 * r + 1] = bus_post(0, 0, count_reg);
      end
      wait_clk(4 + (t / 4) % 24);
      case (kind)
        0: append_pixels(1);
        1: append_beat(1'b1, 1'b1, 64'(cycle));
        2: append_beat(1'b0, 1'b1, 64'(cycle));
        default: ;
      endcase
      if (kind == 3) begin
        @(negedge clk);
        ms_sensor_env::droop_code = DROOP_HIGH;
        @(posedge clk);
        event_time = $realtime;
        repeat (60) @(negedge clk);
        ms_sensor_env::droop_code = DROOP_QUIET;
      end else begin
        send_appended();
        event_time = taken_time;
      end
      bus_wait(ids[2 * STATUS_READS - 1]);

      // Each flag against the count that counts its event
      for (int b = 0; b < 3; b++) begin
        logic [31:0] mask = b == 2 ? 32'h0000_FFFF : 32'hFFFF_0000;
        int flag_read;
        int count_read;
        if (!flags[b])
          continue;
        flag_read = first_read(ids, 0, 32'(1) << b, 32'(1) << b);
        count_read = first_read(ids, 1, mask, new_value);
        if (flag_read < 1 || count_read < 1) begin
          fail($sformatf("event %0d (kind %0d): IRQ_STATUS bit %0d first read %0d, count first read %0d of %0d, after the event",
                         t, kind, b, flag_read, count_read, STATUS_READS));
          continue;
        end
        for (int r = 0; r < STATUS_READS; r++) begin
          logic [31:0] value = bus_result[ids[2 * r + 1]];
          if ((value & mask) != (old_value & mask) && (value & mask) != (new_value & mask))
            fail($sformatf("event %0d (kind %0d): register %02h read %08h, neither %08h nor %08h under %08h", t, kind,
                           count_reg, value, old_value, new_value, mask));
          else if (r >= flag_read && (value & mask) != (new_value & mask))
            fail($sformatf("event %0d (kind %0d): IRQ_STATUS bit %0d set at %t but register %02h reads %08h at %t, without the event",
                           t, kind, b, bus_time[ids[2 * flag_read]], count_reg, value, bus_time[ids[2 * r + 1]]));
        end
        // The reads before the first new value were still old: that bounds the latency from above
        foreach (ids[i])
          if (i == 2 * (flag_read - 1) || i == 2 * (count_read - 1) + 1) begin
            real cycles = (bus_time[ids[i]] - event_time) / HCLK_NS;
            if (cycles >= 20.0)
              fail($sformatf("event %0d (kind %0d): register %02h still old %0.1f hclk cycles after the event", t, kind,
                             i % 2 == 0 ? REG_IRQ_STATUS : count_reg, cycles));
          end
        foreach (ids[i])
          if (i == 2 * flag_read || i == 2 * count_read + 1)
            if ((bus_time[ids[i]] - event_time) / HCLK_NS > latency_max)
              latency_max = (bus_time[ids[i]] - event_time) / HCLK_NS;
      end
      if (kind == 3) begin
        for (int r = 0; r < STATUS_READS; r++) begin
          logic [31:0] value = bus_result[ids[2 * r + 1]];
          if (value[0]) begin
            level_seen = 1;
            if (value[31:16] != 16'(alarms))
              fail($sformatf("event %0d: ALARM reads %08h, the level without its rise", t, value));
          end
        end
        if (!level_seen)
          fail($sformatf("event %0d: ALARM never showed the alarm level", t));
      end

      reg_write(REG_IRQ_STATUS, 32'h7);
      reg_expect(REG_IRQ_STATUS, 32'h0);
    end
    $display("status events: %0d, each flag and count seen within %0.1f hclk cycles of its event", STATUS_EVENTS,
             latency_max);
  endtask

  // RUN SELECTION
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("block_rows=%d", block_rows));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (seed * 32'h9E37_79B9);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_ahb": run_reset_ahb();
      "alarm": run_alarm();
      "alarm_reset": run_alarm_reset();
      "malformed": run_malformed();
      "frame_change": run_frame_change();
      "ahb_traffic": run_ahb_traffic();
      "ties": run_ties();
      "reset_ahb_events": run_reset_ahb_events();
      "status_events": run_status_events();
      default: fail({"unknown test ", test_name});
    endcase
    while (bus_queue.size() != 0 || address_busy || data_busy)
      @(posedge hclk);
    finish_run();
  end

endmodule
