// ============================================================================
// bcs_panel.sv : one antenna panel partition
// ============================================================================
module bcs_panel (
  // clocks and synchronous reset from the top
  input  logic        clk,
  input  logic        clk_lane,
  input  logic        rst_n,

  // symbol command
  input  logic        cmd_valid,
  input  logic [4:0]  cmd_beam,
  input  logic [3:0]  cmd_backoff,
  input  logic        cmd_sweep,
  input  logic        cmd_swap,

  // calibration refresh pair
  input  logic        cal_valid,
  input  logic [5:0]  cal_pair,
  input  logic [47:0] cal_data,

  // host writes
  input  logic        host_valid,
  input  logic [1:0]  host_space,
  input  logic [9:0]  host_addr,
  input  logic [63:0] host_data,

  // status pulses
  output logic        stat_first,
  output logic        stat_last,
  output logic        stat_overrun,

  // front-end chips
  output logic [7:0]  fe_data,
  output logic        fe_clk,
  output logic        fe_latch,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Lane count, shared with the top's latency monitor
  localparam int LANES = bcs_lane_pkg::LANES;

  // Memory enables held low in test mode
  logic memory_hold;
  assign memory_hold = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic        sweep_start;
  logic [4:0]  beam;
  logic [3:0]  backoff;
  logic        active_set;
  logic        frame_request;
  logic        overrun;
  logic        refresh_valid;
  logic [5:0]  refresh_pair;
  logic [47:0] refresh_data;
  logic        host_write;
  logic [1:0]  host_write_space;
  logic [9:0]  host_write_address;
  logic [63:0] host_write_data;
  logic [63:0] chip_address;
  logic [63:0] register_base;
  logic [9:0]  latch_offset;
  logic        latch_armed;
  logic        lane_toggle;

  bcs_panel_in u_panel_in (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_beam           (cmd_beam),
    .cmd_backoff        (cmd_backoff),
    .cmd_sweep          (cmd_sweep),
    .cmd_swap           (cmd_swap),
    .cal_valid          (cal_valid),
    .cal_pair           (cal_pair),
    .cal_data           (cal_data),
    .host_valid         (host_valid),
    .host_space         (host_space),
    .host_addr          (host_addr),
    .host_data          (host_data),
    .latch_armed        (latch_armed),
    .lane_toggle        (lane_toggle),
    .sweep_start        (sweep_start),
    .beam               (beam),
    .backoff            (backoff),
    .active_set         (active_set),
    .frame_request      (frame_request),
    .overrun            (overrun),
    .refresh_valid      (refresh_valid),
    .refresh_pair       (refresh_pair),
    .refresh_data       (refresh_data),
    .host_write         (host_write),
    .host_write_space   (host_write_space),
    .host_write_address (host_write_address),
    .host_write_data    (host_write_data),
    .chip_address       (chip_address),
    .register_base      (register_base),
    .latch_offset       (latch_offset)
  );

  assign stat_overrun = overrun;

  // --------------------------------------------------------------------------
  // Sweep sequencer
  // --------------------------------------------------------------------------
  logic       row_read;
  logic [3:0] row_index;
  logic       row_set;
  logic [5:0] select_step;
  logic       write_valid;
  logic [5:0] write_step;

  bcs_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .sweep_start   (sweep_start),
    .active_set    (active_set),
    .row_read      (row_read),
    .row_index     (row_index),
    .row_set       (row_set),
    .select_step   (select_step),
    .write_valid   (write_valid),
    .write_step    (write_step),
    .first_written (stat_first),
    .last_written  (stat_last)
  );

  // --------------------------------------------------------------------------
  // Codebook and calibration store
  // --------------------------------------------------------------------------
  localparam int WINDOW = (8 % LANES == 0) ? 1 : 2;

  logic [WINDOW-1:0][7:0][15:0] weight_row;
  logic [WINDOW-1:0][7:0][23:0] correction_row;
  logic [WINDOW-1:0]            row_load;
  logic [WINDOW-1:0]            row_clock;

  // Both row registers load two cycles after the row read, so the codebook's
  // read tracking drives one gate for both.
  for (genvar w = 0; w < WINDOW; w++) begin : g_row
    bcs_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_load[w]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[w])
    );
  end

  bcs_codebook #(
    .LANES (LANES)
  ) u_codebook (
    .clk          (clk),
    .rst_n        (rst_n),
    .memory_hold  (memory_hold),
    .row_read     (row_read),
    .row_index    (row_index),
    .beam         (beam),
    .host_write   (host_write & (host_write_space == 2'd1)),
    .host_address (host_write_address),
    .host_data    (host_write_data),
    .row_load     (row_load),
    .row_clock    (row_clock),
    .weight_row   (weight_row)
  );

  bcs_calstore #(
    .LANES (LANES)
  ) u_calstore (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .memory_hold    (memory_hold),
    .row_read       (row_read),
    .row_index      (row_index),
    .row_set        (row_set),
    .active_set     (active_set),
    .row_clock      (row_clock),
    .refresh_valid  (refresh_valid),
    .refresh_pair   (refresh_pair),
    .refresh_data   (refresh_data),
    .host_write     (host_write & (host_write_space == 2'd2)),
    .host_address   (host_write_address[7:0]),
    .host_data      (host_write_data),
    .correction_row (correction_row)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Lane j takes entry n = LANES*t + j of the stream n = 8k + c, from row
  // entry k[0] of the window when two rows are held.
  logic [LANES-1:0][11:0] lane_result;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [15:0] lane_weight;
    logic [23:0] lane_correction;

    if (WINDOW == 1) begin : g_single_row
      logic [2:0] entry;

      assign entry           = 3'(8'(select_step) * 8'(LANES) + 8'(j));
      assign lane_weight     = weight_row[0][entry];
      assign lane_correction = correction_row[0][entry];
    end else begin : g_two_rows
      logic [3:0]   entry;
      logic [255:0] weight_window;
      logic [383:0] correction_window;

      assign entry             = 4'(8'(select_step) * 8'(LANES) + 8'(j));
      assign weight_window     = weight_row;
      assign correction_window = correction_row;
      assign lane_weight       = weight_window[16 * entry +: 16];
      assign lane_correction   = correction_window[24 * entry +: 24];
    end

    bcs_lane u_lane (
      .clk        (clk),
      .weight     (lane_weight),
      .correction (lane_correction),
      .backoff    (backoff),
      .result     (lane_result[j])
    );
  end

  // --------------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------------
  logic [7:0][15:0][11:0] words;

  bcs_framebuf #(
    .LANES (LANES)
  ) u_framebuf (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_step  (write_step),
    .lane_result (lane_result),
    .words       (words)
  );

  // --------------------------------------------------------------------------
  // Frame and latch timing
  // --------------------------------------------------------------------------
  logic       lane_reset_n;
  logic       load_header;
  logic       load_word;
  logic       load_crc;
  logic       shift_bit;
  logic       crc_update;
  logic [3:0] word_index;
  logic       frame_clock_enable;

  bcs_latch u_latch (
    .clk_lane           (clk_lane),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .frame_request      (frame_request),
    .latch_offset       (latch_offset),
    .latch_armed        (latch_armed),
    .lane_toggle        (lane_toggle),
    .lane_reset_n       (lane_reset_n),
    .load_header        (load_header),
    .load_word          (load_word),
    .load_crc           (load_crc),
    .shift_bit          (shift_bit),
    .crc_update         (crc_update),
    .word_index         (word_index),
    .frame_clock_enable (frame_clock_enable),
    .fe_latch           (fe_latch)
  );

  // --------------------------------------------------------------------------
  // Serializers
  // --------------------------------------------------------------------------
  // One gate each for the shift registers and the CRCs of all eight chips
  logic shift_load;
  logic shift_clock;
  logic crc_clock;

  assign shift_load = load_header | load_word | load_crc | shift_bit;

  bcs_clock_gate u_shift_gate (
    .clk         (clk_lane),
    .enable      (shift_load),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  bcs_clock_gate u_crc_gate (
    .clk         (clk_lane),
    .enable      (crc_update),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  for (genvar c = 0; c < 8; c++) begin : g_chip
    bcs_serializer u_serializer (
      .clk_lane      (clk_lane),
      .lane_reset_n  (lane_reset_n),
      .shift_clock   (shift_clock),
      .crc_clock     (crc_clock),
      .load_header   (load_header),
      .load_word     (load_word),
      .load_crc      (load_crc),
      .shift_bit     (shift_bit),
      .word_index    (word_index),
      .chip_address  (chip_address[8 * c +: 8]),
      .register_base (register_base[8 * c +: 8]),
      .words         (words[c]),
      .fe_data       (fe_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------
  // The gate's latch is open while clk_lane is high, so it takes the enable
  // launched at the rising edge of clk_lane and passes exactly one pulse in
  // the second half of each frame-bit lane cycle.
  logic lane_clock_inverted;

  bcs_clock_inv u_fe_clock_inv (
    .clk_in  (clk_lane),
    .clk_out (lane_clock_inverted)
  );

  bcs_clock_gate u_fe_clock_gate (
    .clk         (lane_clock_inverted),
    .enable      (frame_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fe_clk)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // Chains are stitched at scan insertion, so the outputs are tied low here
  // and the chain inputs have no load yet.
  assign scan_out = 8'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic scan_unused;
  assign scan_unused = ^scan_in;
  // verilator lint_on UNUSEDSIGNAL

endmodule
