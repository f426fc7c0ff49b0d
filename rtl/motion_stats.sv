// Top level of the motion and sharpness statistics engine.
module motion_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_sol,
  output logic        pix_ready,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready,

  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic [31:0] ahb_rdata,
  output logic        ahb_resp,
  output logic        irq,

  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,      // chains 8 to 10 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  localparam int QUEUE_DEPTH = 4;

  // CORE RESET
  logic rst_port_n;
  logic rst_core_n;

  ms_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_port_n)
  );

  always_ff @(posedge clk) begin
    rst_core_n <= rst_port_n;
  end

  // WEST PORT
  logic        west_valid;
  logic [63:0] west_data;
  logic        west_sof;
  logic        west_sol;
  logic        west_ready;

  ms_west_port u_west (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .rst_core_n (rst_core_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_sol    (pix_sol),
    .pix_ready  (pix_ready),
    .beat_valid (west_valid),
    .beat_data  (west_data),
    .beat_sof   (west_sof),
    .beat_sol   (west_sol),
    .beat_ready (west_ready)
  );

  // ROW NORMALIZATION
  logic        row_valid;
  logic [63:0] row_data;
  logic [4:0]  row_word;
  logic [7:0]  row_index;
  logic        row_frame_start;
  logic [31:0] row_timestamp;
  logic        row_ready;
  logic        error_event;
  logic        frame_event;

  ms_row_normalize u_normalize (
    .clk             (clk),
    .rst_core_n      (rst_core_n),
    .in_valid        (west_valid),
    .in_data         (west_data),
    .in_sof          (west_sof),
    .in_sol          (west_sol),
    .in_ready        (west_ready),
    .out_valid       (row_valid),
    .out_data        (row_data),
    .out_word        (row_word),
    .out_row         (row_index),
    .out_frame_start (row_frame_start),
    .out_timestamp   (row_timestamp),
    .out_ready       (row_ready),
    .error_event     (error_event),
    .frame_event     (frame_event)
  );

  // ROW STORE
  logic        rs_read;
  logic [3:0]  rs_slot;
  logic [4:0]  rs_word;
  logic [63:0] rs_rdata;
  logic [3:0]  timestamp_slot;
  logic [31:0] timestamp;
  logic        protect_active;
  logic [8:0]  protect_row;
  logic        ring_guard_active;
  logic [8:0]  ring_guard_row;
  logic [3:0]  sched_frame;
  logic        sched_latched;
  logic        tile_done;
  logic        write_started;
  logic [3:0]  write_frame;
  logic [8:0]  frame_base_row;
  logic [3:0]  frame_base_slot;
  logic [7:0]  frame_ring_row;
  logic        frame_has_ref;
  logic [7:0]  rows_done;
  logic [7:0]  prev_rows;
  logic        ring_beat_valid;
  logic [63:0] ring_beat_data;
  logic        grad_valid;
  logic        grad_energy;
  logic        grad_frame_start;
  logic [3:0]  grad_frame;
  logic [4:0]  grad_word;
  logic [7:0]  grad_row;
  logic [63:0] grad_top;
  logic [63:0] grad_center;
  logic [63:0] grad_bottom;

  ms_row_store u_row_store (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .in_valid          (row_valid),
    .in_data           (row_data),
    .in_word           (row_word),
    .in_row            (row_index),
    .in_frame_start    (row_frame_start),
    .in_timestamp      (row_timestamp),
    .in_ready          (row_ready),
    .sched_read        (rs_read),
    .sched_slot        (rs_slot),
    .sched_word        (rs_word),
    .sched_rdata       (rs_rdata),
    .timestamp_slot    (timestamp_slot),
    .timestamp         (timestamp),
    .protect_active    (protect_active),
    .protect_row       (protect_row),
    .ring_guard_active (ring_guard_active),
    .ring_guard_row    (ring_guard_row),
    .sched_frame       (sched_frame),
    .sched_latched     (sched_latched),
    .tile_done         (tile_done),
    .write_started     (write_started),
    .write_frame       (write_frame),
    .frame_base_row    (frame_base_row),
    .frame_base_slot   (frame_base_slot),
    .frame_ring_row    (frame_ring_row),
    .frame_has_ref     (frame_has_ref),
    .rows_done         (rows_done),
    .prev_rows         (prev_rows),
    .ring_beat_valid   (ring_beat_valid),
    .ring_beat_data    (ring_beat_data),
    .grad_valid        (grad_valid),
    .grad_energy       (grad_energy),
    .grad_frame_start  (grad_frame_start),
    .grad_frame        (grad_frame),
    .grad_word         (grad_word),
    .grad_row          (grad_row),
    .grad_top          (grad_top),
    .grad_center       (grad_center),
    .grad_bottom       (grad_bottom)
  );

  // GRADIENT ENERGY
  logic        tile_valid;
  logic [63:0] tile_record;
  logic        tile_pop;

  ms_gradient u_gradient (
    .clk              (clk),
    .rst_core_n       (rst_core_n),
    .grad_valid       (grad_valid),
    .grad_energy      (grad_energy),
    .grad_frame_start (grad_frame_start),
    .grad_frame       (grad_frame),
    .grad_word        (grad_word),
    .grad_row         (grad_row),
    .grad_top         (grad_top),
    .grad_center      (grad_center),
    .grad_bottom      (grad_bottom),
    .tile_done        (tile_done),
    .tile_valid       (tile_valid),
    .tile_record      (tile_record),
    .tile_pop         (tile_pop)
  );

  // FRAME RING
  logic        ring_read;
  logic [10:0] ring_word;
  logic [1:0]  ring_quarter;
  logic        ring_ready;
  logic [63:0] ring_rdata;

  ms_frame_ring u_ring (
    .clk          (clk),
    .rst_core_n   (rst_core_n),
    .beat_valid   (ring_beat_valid),
    .beat_data    (ring_beat_data),
    .read_valid   (ring_read),
    .read_word    (ring_word),
    .read_quarter (ring_quarter),
    .read_ready   (ring_ready),
    .read_data    (ring_rdata)
  );

  // BLOCK SCHEDULER
  logic        beat_push;
  logic [63:0] beat_data;
  logic [1:0]  beat_kind;
  logic [8:0]  beat_addr;
  logic [3:0]  beat_mask;
  logic        beat_pop;
  logic        row_push;
  logic [3:0]  row_frame;
  logic [4:0]  row_by;
  logic [31:0] row_stamp;
  logic        row_full;
  logic        block_done;

  ms_block_scheduler #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_scheduler (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .write_started     (write_started),
    .write_frame       (write_frame),
    .frame_base_row    (frame_base_row),
    .frame_base_slot   (frame_base_slot),
    .frame_ring_row    (frame_ring_row),
    .frame_has_ref     (frame_has_ref),
    .rows_done         (rows_done),
    .prev_rows         (prev_rows),
    .protect_active    (protect_active),
    .protect_row       (protect_row),
    .ring_guard_active (ring_guard_active),
    .ring_guard_row    (ring_guard_row),
    .sched_frame       (sched_frame),
    .sched_latched     (sched_latched),
    .rs_read           (rs_read),
    .rs_slot           (rs_slot),
    .rs_word           (rs_word),
    .rs_rdata          (rs_rdata),
    .timestamp_slot    (timestamp_slot),
    .timestamp         (timestamp),
    .ring_read         (ring_read),
    .ring_word         (ring_word),
    .ring_quarter      (ring_quarter),
    .ring_ready        (ring_ready),
    .ring_rdata        (ring_rdata),
    .beat_push         (beat_push),
    .beat_data         (beat_data),
    .beat_kind         (beat_kind),
    .beat_addr         (beat_addr),
    .beat_mask         (beat_mask),
    .beat_pop          (beat_pop),
    .row_push          (row_push),
    .row_frame         (row_frame),
    .row_by            (row_by),
    .row_timestamp     (row_stamp),
    .row_full          (row_full),
    .block_done        (block_done)
  );

  // BROADCAST
  logic [63:0] bcast_data;
  logic [1:0]  bcast_kind;
  logic [8:0]  bcast_addr;
  logic [3:0]  bcast_valid;
  logic [3:0]  bcast_ready;

  ms_broadcast #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_broadcast (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .beat_push   (beat_push),
    .beat_data   (beat_data),
    .beat_kind   (beat_kind),
    .beat_addr   (beat_addr),
    .beat_mask   (beat_mask),
    .beat_pop    (beat_pop),
    .bcast_data  (bcast_data),
    .bcast_kind  (bcast_kind),
    .bcast_addr  (bcast_addr),
    .bcast_valid (bcast_valid),
    .bcast_ready (bcast_ready)
  );

  // SENSOR AND ALARM PATH
  // Exactly two flops sit between the sensor alarm and the array_stop ports; the partition's
  // port flop is the third. They have no reset, so the alarm holds the arrays through a core reset.
  logic [1:0] ctrl;
  logic [5:0] threshold;
  logic       sensor_alarm;
  logic [9:0] sensor_temp_code;
  logic       sensor_temp_valid;
  logic       alarm_capture;
  logic       alarm_stop;

  droop_temp_sensor u_sensor (
    .clk        (clk),
    .threshold  (threshold),
    .alarm      (sensor_alarm),
    .temp_code  (sensor_temp_code),
    .temp_valid (sensor_temp_valid)
  );

  always_ff @(posedge clk) begin
    alarm_capture <= sensor_alarm & ~scan_mode;
    alarm_stop <= alarm_capture;
  end

  // SEARCH PARTITIONS
  logic [31:0] rslt_data [4];
  logic [3:0]  rslt_valid;
  logic [3:0]  rslt_ready;

  sad_partition u_sad0 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bcast_data  (bcast_data),
    .bcast_kind  (bcast_kind),
    .bcast_addr  (bcast_addr),
    .bcast_valid (bcast_valid[0]),
    .bcast_ready (bcast_ready[0]),
    .rslt_data   (rslt_data[0]),
    .rslt_valid  (rslt_valid[0]),
    .rslt_ready  (rslt_ready[0]),
    .array_stop  (alarm_stop),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  sad_partition u_sad1 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bcast_data  (bcast_data),
    .bcast_kind  (bcast_kind),
    .bcast_addr  (bcast_addr),
    .bcast_valid (bcast_valid[1]),
    .bcast_ready (bcast_ready[1]),
    .rslt_data   (rslt_data[1]),
    .rslt_valid  (rslt_valid[1]),
    .rslt_ready  (rslt_ready[1]),
    .array_stop  (alarm_stop),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  sad_partition u_sad2 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bcast_data  (bcast_data),
    .bcast_kind  (bcast_kind),
    .bcast_addr  (bcast_addr),
    .bcast_valid (bcast_valid[2]),
    .bcast_ready (bcast_ready[2]),
    .rslt_data   (rslt_data[2]),
    .rslt_valid  (rslt_valid[2]),
    .rslt_ready  (rslt_ready[2]),
    .array_stop  (alarm_stop),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  sad_partition u_sad3 (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .bcast_data  (bcast_data),
    .bcast_kind  (bcast_kind),
    .bcast_addr  (bcast_addr),
    .bcast_valid (bcast_valid[3]),
    .bcast_ready (bcast_ready[3]),
    .rslt_data   (rslt_data[3]),
    .rslt_valid  (rslt_valid[3]),
    .rslt_ready  (rslt_ready[3]),
    .array_stop  (alarm_stop),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  assign scan_out[10:8] = 3'd0;

  // RESULT MERGE
  logic        vector_valid;
  logic [63:0] vector_record;
  logic        vector_pop;

  ms_result_merge u_merge (
    .clk           (clk),
    .rst_core_n    (rst_core_n),
    .rslt_data     (rslt_data),
    .rslt_valid    (rslt_valid),
    .rslt_ready    (rslt_ready),
    .row_push      (row_push),
    .row_frame     (row_frame),
    .row_by        (row_by),
    .row_timestamp (row_stamp),
    .row_full      (row_full),
    .block_done    (block_done),
    .record_valid  (vector_valid),
    .record        (vector_record),
    .record_pop    (vector_pop)
  );

  // EAST PORT
  ms_east_port u_east (
    .clk            (clk),
    .rst_port_n     (rst_port_n),
    .rst_core_n     (rst_core_n),
    .vectors_enable (ctrl[0]),
    .tiles_enable   (ctrl[1]),
    .vector_valid   (vector_valid),
    .vector_record  (vector_record),
    .vector_pop     (vector_pop),
    .tile_valid     (tile_valid),
    .tile_record    (tile_record),
    .tile_pop       (tile_pop),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready)
  );

  // CORE STATUS
  logic        config_req;
  logic [7:0]  config_word;
  logic        config_ack;
  logic        status_req;
  logic [51:0] status_word;
  logic        status_ack;

  ms_core_status u_core_status (
    .clk               (clk),
    .rst_core_n        (rst_core_n),
    .error_event       (error_event),
    .frame_event       (frame_event),
    .alarm             (alarm_stop),
    .config_req_async  (config_req),
    .config_word_async (config_word),
    .config_ack        (config_ack),
    .ctrl              (ctrl),
    .threshold         (threshold),
    .status_ack_async  (status_ack),
    .status_req        (status_req),
    .status_word       (status_word)
  );

  // AHB REGISTERS
  ms_ahb_regs u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_rdata         (ahb_rdata),
    .ahb_resp          (ahb_resp),
    .irq               (irq),
    .config_req        (config_req),
    .config_word       (config_word),
    .config_ack_async  (config_ack),
    .status_req_async  (status_req),
    .status_word_async (status_word),
    .status_ack        (status_ack),
    .temp_valid_async  (sensor_temp_valid & ~scan_mode),
    .temp_code_async   (sensor_temp_code)
  );

endmodule
