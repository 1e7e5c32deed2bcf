// ============================================================================
// bcs_top_tb.sv : self-checking top-level testbench
// ============================================================================
module bcs_top_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import bcs_ref_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        s_axi_aclk;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        tu_strobe;
  logic        tu_slot;
  logic [9:0]  tu_temp;
  logic [31:0] fe_data;
  logic [3:0]  fe_clk;
  logic [3:0]  fe_latch;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  bcs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .tu_strobe     (tu_strobe),
    .tu_slot       (tu_slot),
    .tu_temp       (tu_temp),
    .fe_data       (fe_data),
    .fe_clk        (fe_clk),
    .fe_latch      (fe_latch),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] A_ID        = 16'h0000;
  localparam logic [15:0] A_CTRL      = 16'h0004;
  localparam logic [15:0] A_STATUS    = 16'h0008;
  localparam logic [15:0] A_SCHED_LEN = 16'h000C;
  localparam logic [15:0] A_CAL_T0    = 16'h0010;
  localparam logic [15:0] A_CAL_SLOPE = 16'h0014;
  localparam logic [15:0] A_POSITION  = 16'h0018;

  localparam logic [31:0] RUN         = 32'h1;
  localparam logic [31:0] SWAP_REQ    = 32'h2;
  localparam logic [31:0] CAL_EN      = 32'h4;

  function automatic logic [15:0] a_lat_last(int p);
    return 16'h0040 + 16'(16 * p);
  endfunction

  function automatic logic [15:0] a_lat_max(int p);
    return 16'h0044 + 16'(16 * p);
  endfunction

  function automatic logic [15:0] a_sweep_last(int p);
    return 16'h0048 + 16'(16 * p);
  endfunction

  function automatic logic [15:0] a_sweep_max(int p);
    return 16'h004C + 16'(16 * p);
  endfunction

  function automatic logic [15:0] a_panel(int p, int offset);
    return 16'h0100 + 16'(64 * p + offset);
  endfunction

  function automatic logic [15:0] a_sched(int bank, int address);
    return 16'h1000 + 16'(2048 * bank + 8 * address);
  endfunction

  function automatic logic [15:0] a_library(int point, int address);
    return 16'h2000 + 16'(2048 * point + 8 * address);
  endfunction

  function automatic logic [15:0] a_calstore(int p, int word);
    return 16'h4000 + 16'(2048 * p + 8 * word);
  endfunction

  function automatic logic [15:0] a_codebook(int p, int word);
    return 16'h8000 + 16'(8192 * p + 8 * word);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  real     period;
  bit      verbose;
  string   test_name;
  longint  seed_state;
  int      error_count;
  bit      bench_done;
  bcs_model model;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR edge %0d: %s", edge_now(), text);
    else if (error_count == 41)
      $display("ERROR: further errors not printed");
  endfunction

  function automatic longint edge_now();
    return longint'($floor($realtime / period + 0.25));
  endfunction

  // xorshift generator, seeded from +seed
  function automatic logic [31:0] rand32();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 7;
    seed_state ^= seed_state << 17;
    return seed_state[47:16];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(longint edge_index);
    while (edge_now() < edge_index)
      @(negedge clk);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    clk        = 1'b0;
    s_axi_aclk = 1'b0;
    #(period);
    fork
      forever begin
        clk = 1'b1;
        #(period / 2.0);
        clk = 1'b0;
        #(period / 2.0);
      end
      forever begin
        s_axi_aclk = 1'b1;
        #(period);
        s_axi_aclk = 1'b0;
        #(period);
      end
    join
  end

  // ==========================================================================
  // Frame monitor state
  // ==========================================================================
  localparam int     QDEPTH        = 8;
  localparam int     START_MIN     = 5;
  localparam int     START_MAX     = 8;
  localparam int     FRAME_CYCLES  = 4 * FRAME_BITS;
  localparam longint NONE          = -1000000;

  // expected frames, one queue per panel
  longint       expect_t0     [PANELS][QDEPTH];
  logic [191:0] expect_words  [PANELS][QDEPTH][CHIPS];
  bit           expect_known  [PANELS][QDEPTH];
  logic [191:0] expect_alt    [PANELS][QDEPTH][CHIPS];
  int           expect_head   [PANELS];
  int           expect_count  [PANELS];

  // frame in progress (cur) and the one before (prev)
  longint       cur_start     [PANELS];
  longint       cur_end       [PANELS];
  longint       cur_latch     [PANELS];
  bit           cur_known     [PANELS];
  logic [215:0] cur_expect    [PANELS][CHIPS];
  logic [215:0] cur_alt       [PANELS][CHIPS];
  logic [215:0] cur_seen      [PANELS][CHIPS];
  longint       prev_start    [PANELS];
  longint       prev_end      [PANELS];
  longint       prev_latch    [PANELS];
  logic [215:0] prev_seen     [PANELS][CHIPS];
  int           rise_count    [PANELS];
  int           cur_received  [PANELS];
  int           prev_received [PANELS];
  longint       last_rise     [PANELS];

  // accept decision for the next sweep
  bit           busy_valid    [PANELS];
  longint       busy_latch    [PANELS];

  // core reset windows and the shift-mode window, in which outputs are
  // not judged
  longint       reset_fall    [4];
  int           reset_fall_n;
  longint       check_from;
  longint       quiet_from;
  longint       quiet_to;

  // chip frames that may show either of two values of one codebook word
  bit           alt_armed;
  int           alt_panel;
  int           alt_word;
  logic [63:0]  alt_value;
  int           alt_old_seen;
  int           alt_new_seen;

  // figures
  int           frames_checked;
  longint       max_frame_cycles;
  int           max_latency;
  int           max_sweep;
  longint       last_strobe;
  int           lane_phase_seen;

  // weight fields held against the code -32
  bit           minus32_forbidden;
  int           fields_checked;

  // reset bookkeeping
  int           core_reset_count;
  int           axi_reset_count;
  bit           core_in_reset;
  longint       core_release_e0;
  longint       axi_release_e0;

  function automatic bit dont_care(longint e);
    if (e < check_from)
      return 1;
    if (e >= quiet_from && e <= quiet_to)
      return 1;
    for (int i = 0; i < 4; i++)
      if (e >= reset_fall[i] && e <= reset_fall[i] + 16)
        return 1;
    return 0;
  endfunction

  function automatic void monitor_init();
    for (int p = 0; p < PANELS; p++) begin
      expect_head[p]  = 0;
      expect_count[p] = 0;
      cur_start[p]    = NONE;
      cur_end[p]      = NONE;
      cur_latch[p]    = NONE;
      prev_start[p]   = NONE;
      prev_end[p]     = NONE;
      prev_latch[p]   = NONE;
      rise_count[p]    = 0;
      cur_received[p]  = 0;
      prev_received[p] = 0;
      last_rise[p]     = NONE;
      busy_valid[p]   = 0;
      busy_latch[p]   = NONE;
      cur_known[p]    = 0;
    end
    for (int i = 0; i < 4; i++)
      reset_fall[i] = NONE;
    reset_fall_n     = 0;
    check_from       = 20;
    quiet_from       = NONE;
    quiet_to         = NONE;
    alt_armed        = 0;
    alt_old_seen     = 0;
    alt_new_seen     = 0;
    frames_checked   = 0;
    max_frame_cycles = 0;
    max_latency      = 0;
    max_sweep        = 0;
    last_strobe      = NONE;
    lane_phase_seen  = -1;
    minus32_forbidden = 0;
    fields_checked    = 0;
  endfunction

  // a core reset cuts every frame in flight and drops every command
  function automatic void monitor_core_reset(longint e);
    reset_fall[reset_fall_n % 4] = e;
    reset_fall_n++;
    for (int p = 0; p < PANELS; p++) begin
      if (cur_end[p] > e)
        cur_end[p] = e;
      if (cur_latch[p] >= e)
        cur_latch[p] = NONE;
      if (prev_end[p] > e)
        prev_end[p] = e;
      if (prev_latch[p] >= e)
        prev_latch[p] = NONE;
      rise_count[p]   = 0;
      expect_count[p] = 0;
      busy_valid[p]   = 0;
    end
  endfunction

  function automatic void push_expect(int p, longint t0, logic [191:0] words [CHIPS],
                                     logic [191:0] alt [CHIPS], bit known);
    int slot;
    if (expect_count[p] == QDEPTH) begin
      fail($sformatf("bench: expected frame queue of panel %0d full", p));
      return;
    end
    slot = (expect_head[p] + expect_count[p]) % QDEPTH;
    expect_t0[p][slot] = t0;
    for (int c = 0; c < CHIPS; c++) begin
      expect_words[p][slot][c] = words[c];
      expect_alt[p][slot][c]   = alt[c];
    end
    expect_known[p][slot] = known;
    expect_count[p]++;
  endfunction

  // ==========================================================================
  // Frame receiver: one per panel, on the chips' sampling edge
  // ==========================================================================
  task automatic frame_start(int p, longint m);
    longint start;
    longint t0;
    int     slot;
    start = m - 2;

    prev_start[p] = cur_start[p];
    prev_end[p]   = cur_end[p];
    prev_latch[p] = cur_latch[p];
    for (int c = 0; c < CHIPS; c++)
      prev_seen[p][c] = cur_seen[p][c];
    prev_received[p] = cur_received[p];
    cur_received[p]  = 0;

    cur_start[p] = start;
    cur_end[p]   = start + FRAME_CYCLES;
    cur_latch[p] = start + 4 * longint'(model.latch_offset[p]);
    cur_known[p] = 0;
    for (int c = 0; c < CHIPS; c++) begin
      cur_seen[p][c]   = '0;
      cur_expect[p][c] = '0;
    end
    busy_valid[p] = 1;
    busy_latch[p] = cur_latch[p];

    if (expect_count[p] == 0) begin
      fail($sformatf("panel %0d: frame at edge %0d without a command", p, start));
      return;
    end
    slot = expect_head[p];
    t0   = expect_t0[p][slot];
    expect_head[p]  = (expect_head[p] + 1) % QDEPTH;
    expect_count[p]--;

    if (verbose)
      $display("edge %0d: panel %0d frame start %0d, strobe %0d, latch offset %0d", edge_now(), p,
               start, t0, model.latch_offset[p]);
    if (start < t0 + START_MIN || start > t0 + START_MAX)
      fail($sformatf("panel %0d: frame starts at edge %0d of the strobe, expected %0d to %0d",
                     p, start - t0, START_MIN, START_MAX));
    if (core_release_e0 != NONE) begin
      int phase;
      phase = int'((start - core_release_e0) % 4);
      if (lane_phase_seen < 0)
        lane_phase_seen = phase;
      else if (phase != lane_phase_seen)
        fail($sformatf("panel %0d: lane phase %0d after the reset release, earlier %0d", p, phase,
                       lane_phase_seen));
    end
    if (start - t0 + FRAME_CYCLES > max_frame_cycles)
      max_frame_cycles = start - t0 + FRAME_CYCLES;

    cur_known[p] = expect_known[p][slot];
    for (int c = 0; c < CHIPS; c++) begin
      cur_expect[p][c] = frame_bits(model.chip_address(p, c), model.register_base(p, c),
                                    expect_words[p][slot][c]);
      cur_alt[p][c]    = frame_bits(model.chip_address(p, c), model.register_base(p, c),
                                    expect_alt[p][slot][c]);
    end
  endtask

  function automatic string field_name(int bit_index);
    if (bit_index < 8)
      return "chip address";
    if (bit_index < 16)
      return "register base";
    if (bit_index < 208)
      return $sformatf("weight word %0d", (bit_index - 16) / 12);
    return "CRC";
  endfunction

  // every I and Q field of the 16 weight words, as received
  function automatic void minus32_check(int p);
    for (int c = 0; c < CHIPS; c++) begin
      int    count;
      string first;
      count = 0;
      for (int k = 0; k < ROWS; k++) begin
        logic [11:0] word;
        word = cur_seen[p][c][199 - 12 * k -: 12];
        fields_checked += 2;
        if (word[11:6] === 6'b100000) begin
          if (count == 0)
            first = $sformatf("yI of word %0d", k);
          count++;
        end
        if (word[5:0] === 6'b100000) begin
          if (count == 0)
            first = $sformatf("yQ of word %0d", k);
          count++;
        end
      end
      if (count > 0)
        fail($sformatf("panel %0d chip %0d frame at edge %0d: %0d weight fields hold 6'b100000 (-32), the first %s",
                       p, c, cur_start[p], count, first));
    end
  endfunction

  function automatic void frame_compare(int p);
    frames_checked++;
    if (minus32_forbidden)
      minus32_check(p);
    if (!cur_known[p])
      return;
    for (int c = 0; c < CHIPS; c++) begin
      if (cur_alt[p][c] !== cur_expect[p][c] && cur_seen[p][c] === cur_expect[p][c])
        alt_old_seen++;
      if (cur_alt[p][c] !== cur_expect[p][c] && cur_seen[p][c] === cur_alt[p][c])
        alt_new_seen++;
      if (cur_seen[p][c] !== cur_expect[p][c] && cur_seen[p][c] !== cur_alt[p][c]) begin
        int first;
        first = -1;
        for (int i = 0; i < FRAME_BITS && first < 0; i++)
          if (cur_seen[p][c][215 - i] !== cur_expect[p][c][215 - i])
            first = i;
        fail($sformatf("panel %0d chip %0d frame at edge %0d: first wrong bit %0d (%s), seen %054h expected %054h",
                       p, c, cur_start[p], first, field_name(first), cur_seen[p][c], cur_expect[p][c]));
      end
    end
  endfunction

  task automatic frame_rise(int p);
    longint m;
    m = edge_now();
    if (dont_care(m)) begin
      rise_count[p] = 0;
      return;
    end

    if (rise_count[p] > 0 && rise_count[p] < FRAME_BITS && m != last_rise[p] + 4) begin
      fail($sformatf("panel %0d: fe_clk edge %0d of the frame %0d cycles after the previous one",
                     p, rise_count[p] + 1, m - last_rise[p]));
      rise_count[p] = 0;
    end
    if (rise_count[p] == FRAME_BITS && m == last_rise[p] + 4)
      fail($sformatf("panel %0d: fe_clk rising edge 217 in frame at edge %0d", p, cur_start[p]));

    if (rise_count[p] == 0 || rise_count[p] == FRAME_BITS) begin
      frame_start(p, m);
      rise_count[p] = 0;
    end

    for (int c = 0; c < CHIPS; c++)
      cur_seen[p][c][215 - rise_count[p]] = fe_data[8 * p + c];
    rise_count[p]++;
    cur_received[p] = rise_count[p];
    last_rise[p]    = m;
    if (rise_count[p] == FRAME_BITS)
      frame_compare(p);
  endtask

  int rise_total [PANELS];

  for (genvar gp = 0; gp < PANELS; gp++) begin : g_receiver
    always @(posedge fe_clk[gp]) begin
      rise_total[gp]++;
      frame_rise(gp);
    end
  end

  // ==========================================================================
  // Output checker: every core cycle, twelve cycles late
  // ==========================================================================
  localparam int RING = 32;
  localparam int LAG  = 12;

  logic [31:0] ring_data  [RING];
  logic [3:0]  ring_clk   [RING];
  logic [3:0]  ring_latch [RING];

  function automatic void check_sample(longint e);
    int slot;
    slot = int'(e % RING);
    if (dont_care(e))
      return;
    for (int p = 0; p < PANELS; p++) begin
      logic [7:0] data;
      logic       fclk;
      logic       latch;
      bit         in_cur;
      bit         in_prev;
      bit         latch_expected;
      data    = ring_data[slot][8 * p +: 8];
      fclk    = ring_clk[slot][p];
      latch   = ring_latch[slot][p];
      in_cur  = e >= cur_start[p] && e < cur_end[p];
      in_prev = e >= prev_start[p] && e < prev_end[p];
      latch_expected = (e >= cur_latch[p] && e < cur_latch[p] + 4) ||
                       (e >= prev_latch[p] && e < prev_latch[p] + 4);

      if (in_cur || in_prev) begin
        longint start;
        int     index;
        logic   clk_expected;
        start        = in_cur ? cur_start[p] : prev_start[p];
        index        = int'((e - start) / 4);
        clk_expected = ((e - start) % 4) >= 2;
        if (fclk !== clk_expected)
          fail($sformatf("panel %0d: fe_clk %b at edge %0d of lane cycle %0d", p, fclk, e - start, index));
        // bits whose sampling edge a reset cut off are not known
        if (index < (in_cur ? cur_received[p] : prev_received[p]))
          for (int c = 0; c < CHIPS; c++) begin
            logic seen;
            seen = in_cur ? cur_seen[p][c][215 - index] : prev_seen[p][c][215 - index];
            if (data[c] !== seen)
              fail($sformatf("panel %0d chip %0d: fe_data changes inside lane cycle %0d", p, c, index));
          end
      end else begin
        if (data !== 8'h00)
          fail($sformatf("panel %0d: fe_data %02h between frames at edge %0d", p, data, e));
        if (fclk !== 1'b0)
          fail($sformatf("panel %0d: fe_clk high between frames at edge %0d", p, e));
      end
      if (latch !== latch_expected)
        fail($sformatf("panel %0d: fe_latch %b at edge %0d, frame start %0d, latch expected from %0d",
                       p, latch, e, cur_start[p], cur_latch[p]));
    end
  endfunction

  always @(negedge clk) begin
    longint e;
    e = edge_now();
    ring_data[e % RING]  = fe_data;
    ring_clk[e % RING]   = fe_clk;
    ring_latch[e % RING] = fe_latch;
    if (!bench_done && e >= LAG)
      check_sample(e - LAG);

    // a command whose frame never started
    for (int p = 0; p < PANELS; p++)
      if (expect_count[p] > 0 && e > expect_t0[p][expect_head[p]] + START_MAX + 1) begin
        fail($sformatf("panel %0d: no frame for the command of the strobe at edge %0d",
                       p, expect_t0[p][expect_head[p]]));
        expect_head[p] = (expect_head[p] + 1) % QDEPTH;
        expect_count[p]--;
      end
  end

  // ==========================================================================
  // AXI slave outputs while a reset holds them
  // ==========================================================================
  longint axi_fall;
  longint core_fall;

  always @(negedge clk) begin
    longint e;
    e = edge_now();
    if (!s_axi_aresetn && e >= axi_fall + 6)
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI slave drives a ready or valid while s_axi_aresetn is low");
    if (s_axi_aresetn && e >= axi_release_e0 - 1 && e < axi_release_e0 + 4)
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("AXI slave ready at edge %0d after s_axi_aresetn release, before the second aclk edge",
                       e - axi_release_e0));
    if (core_fall != NONE && e >= core_fall + 6 &&
        (!rst_n || e < core_release_e0 + 17))
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("AXI slave ready while the core is in reset (edge %0d)", e));
  end

  // a response beat that the master has not taken keeps its payload
  logic        held_r = 1'b0;
  logic        held_b = 1'b0;
  logic [33:0] held_r_payload;
  logic [1:0]  held_b_payload;

  always @(negedge clk) begin
    if (!s_axi_aclk) begin
      if (s_axi_aresetn && held_r && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== held_r_payload))
        fail($sformatf("R beat not taken changes: rvalid %b, payload %h, was %h", s_axi_rvalid,
                       {s_axi_rresp, s_axi_rdata}, held_r_payload));
      if (s_axi_aresetn && held_b && (!s_axi_bvalid || s_axi_bresp !== held_b_payload))
        fail($sformatf("B beat not taken changes: bvalid %b, bresp %b, was %b", s_axi_bvalid,
                       s_axi_bresp, held_b_payload));
      held_r         = s_axi_aresetn && s_axi_rvalid && !s_axi_rready;
      held_b         = s_axi_aresetn && s_axi_bvalid && !s_axi_bready;
      held_r_payload = {s_axi_rresp, s_axi_rdata};
      held_b_payload = s_axi_bresp;
    end
  end

  // ==========================================================================
  // Shared bench state
  // ==========================================================================
  typedef enum int {FULL, SMALL, LARGE, MIXED} magnitude_t;

  int          axi_ticket_next;
  int          axi_ticket_serving;
  int          axi_timeout;
  longint      last_aw_edge;
  longint      last_ar_edge;
  longint      last_ar_present;
  longint      last_aw_present;
  longint      last_b_edge;
  logic [31:0] last_read_data;
  int          strobe_sweeps;
  int          tu_symbol;
  longint      tu_next;
  int          spare_beam;
  int          beam_main     [PANELS];
  bit          spare_unknown [32];
  int          clears_kept;
  int          clears_applied;

  // Procedures live in a class so that every one is compiled once rather
  // than inlined at each call.
  class bcs_tests;

    // ==========================================================================
    // Resets
    // ==========================================================================
    // the core reset is taken to start at the pin; the windows above allow
    // for the synchronizer
    task automatic core_reset_assert();
      longint e;
      e = edge_now();
      rst_n         = 1'b0;
      core_fall     = e;
      core_in_reset = 1;
      core_reset_count++;
      monitor_core_reset(e);
      model.core_reset(e);
    endtask

    task automatic core_reset_release();
      rst_n           = 1'b1;
      core_release_e0 = edge_now() + 1;
    endtask

    task automatic core_reset_pulse(int length);
      @(negedge clk);
      core_reset_assert();
      cycles(length);
      core_reset_release();
    endtask

    // the core leaves reset 18 cycles after the first edge that samples rst_n high
    task automatic wait_core_ready();
      wait_until(core_release_e0 + 18);
      core_in_reset = 0;
    endtask

    task automatic axi_reset_assert();
      do
        @(negedge clk);
      while (s_axi_aclk);
      s_axi_aresetn = 1'b0;
      axi_fall      = edge_now();
      axi_reset_count++;
      model.axi_reset();
    endtask

    task automatic axi_reset_release();
      do
        @(negedge clk);
      while (s_axi_aclk);
      s_axi_aresetn  = 1'b1;
      axi_release_e0 = edge_now() + 1;
    endtask

    task automatic axi_reset_pulse(int length);
      axi_reset_assert();
      repeat (length - 1) begin
        @(negedge clk);
        @(negedge clk);
      end
      axi_reset_release();
    endtask

    // ==========================================================================
    // AXI4-Lite master
    // ==========================================================================
    // Every input changes and every output is read at the falling clk edge
    // just before a rising s_axi_aclk edge, so nothing races either clock.

    task automatic axi_step();
      do
        @(negedge clk);
      while (s_axi_aclk);
    endtask

    // first come, first served, so that no caller starves
    task automatic axi_lock();
      int ticket;
      ticket = axi_ticket_next;
      axi_ticket_next++;
      while (ticket != axi_ticket_serving || !s_axi_aresetn)
        axi_step();
    endtask

    task automatic axi_unlock();
      axi_ticket_serving++;
    endtask

    // done is 0 when s_axi_aresetn ended the transfer
    task automatic axi_write_raw(input logic [15:0] addr, input logic [31:0] data,
                                 input logic [3:0] strb, output logic [1:0] resp,
                                 output bit done);
      bit     aw_done;
      bit     w_done;
      bit     aw_hs;
      bit     w_hs;
      bit     b_hs;
      int     waited;
      axi_lock();
      axi_step();
      s_axi_awaddr  = addr;
      s_axi_awprot  = 3'(rand32());
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = strb;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
      last_aw_present = edge_now() + 1;
      aw_done = 0;
      w_done  = 0;
      done    = 0;
      resp    = 2'b11;
      waited  = 0;
      forever begin
        aw_hs = s_axi_awvalid && s_axi_awready;
        w_hs  = s_axi_wvalid && s_axi_wready;
        b_hs  = s_axi_bvalid && s_axi_bready;
        if (b_hs && !(aw_done && w_done))
          fail($sformatf("AXI write 0x%04h: bvalid before both address and data were taken", addr));
        if (b_hs)
          resp = s_axi_bresp;
        if (aw_hs)
          last_aw_edge = edge_now() + 1;
        if (b_hs)
          last_b_edge = edge_now() + 1;
        axi_step();
        if (!s_axi_aresetn)
          break;
        if (aw_hs) begin
          s_axi_awvalid = 1'b0;
          aw_done       = 1;
        end
        if (w_hs) begin
          s_axi_wvalid = 1'b0;
          w_done       = 1;
        end
        if (b_hs) begin
          done = 1;
          break;
        end
        waited++;
        if (waited > axi_timeout) begin
          fail($sformatf("AXI write 0x%04h: no response", addr));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      axi_unlock();
    endtask

    task automatic axi_read_raw(input logic [15:0] addr, output logic [31:0] data,
                                output logic [1:0] resp, output bit done);
      bit ar_done;
      bit ar_hs;
      bit r_hs;
      int waited;
      axi_lock();
      axi_step();
      s_axi_araddr    = addr;
      s_axi_arprot    = 3'(rand32());
      s_axi_arvalid   = 1'b1;
      last_ar_present = edge_now() + 1;
      s_axi_rready  = 1'b1;
      ar_done = 0;
      done    = 0;
      resp    = 2'b11;
      data    = '0;
      waited  = 0;
      forever begin
        ar_hs = s_axi_arvalid && s_axi_arready;
        r_hs  = s_axi_rvalid && s_axi_rready;
        if (r_hs && !ar_done)
          fail($sformatf("AXI read 0x%04h: rvalid before the address was taken", addr));
        if (r_hs) begin
          resp = s_axi_rresp;
          data = s_axi_rdata;
        end
        if (ar_hs)
          last_ar_edge = edge_now() + 1;
        axi_step();
        if (!s_axi_aresetn)
          break;
        if (ar_hs) begin
          s_axi_arvalid = 1'b0;
          ar_done       = 1;
        end
        if (r_hs) begin
          done = 1;
          break;
        end
        waited++;
        if (waited > axi_timeout) begin
          fail($sformatf("AXI read 0x%04h: no response", addr));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      axi_unlock();
    endtask

    // ==========================================================================
    // Checked accesses
    // ==========================================================================
    function automatic string resp_name(logic [1:0] resp);
      return resp == OKAY ? "OKAY" : resp == SLVERR ? "SLVERR" : $sformatf("%b", resp);
    endfunction

    // write checked against the model; the model changes at the response
    task automatic write32(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      logic [1:0] expected;
      bit         done;
      int         resets;
      resets = core_reset_count + axi_reset_count;
      axi_write_raw(addr, data, strb, resp, done);
      if (!done || resets != core_reset_count + axi_reset_count) begin
        fail($sformatf("bench: write 0x%04h crossed a reset", addr));
        return;
      end
      expected = model.write(addr, data, strb, edge_now());
      if (resp !== expected)
        fail($sformatf("write 0x%04h data 0x%08h strb %b: %s, expected %s",
                       addr, data, strb, resp_name(resp), resp_name(expected)));
    endtask

    // write whose response may be either; the model follows the design
    task automatic write32_either(logic [15:0] addr, logic [31:0] data, output logic [1:0] resp);
      logic [1:0] expected;
      bit         done;
      axi_write_raw(addr, data, 4'hF, resp, done);
      expected = model.write(addr, data, 4'hF, edge_now());
      if (resp !== expected && resp === SLVERR)
        model.held_valid = 0;
      else if (resp !== expected)
        fail($sformatf("write 0x%04h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
    endtask


    task automatic read32(input logic [15:0] addr, output logic [31:0] data);
      logic [1:0]  resp;
      logic [1:0]  expected;
      logic [31:0] value;
      logic [31:0] mask;
      bit          done;
      axi_read_raw(addr, data, resp, done);
      if (!done) begin
        fail($sformatf("bench: read 0x%04h crossed a reset", addr));
        return;
      end
      last_read_data = data;
      expected = model.read(addr, value, edge_now());
      mask     = model.read_mask(addr, edge_now());
      if (resp !== expected)
        fail($sformatf("read 0x%04h: %s, expected %s", addr, resp_name(resp), resp_name(expected)));
      else if (((data ^ value) & mask) !== '0)
        fail($sformatf("read 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, data, value, mask));
    endtask

    task automatic check_read(logic [15:0] addr);
      logic [31:0] data;
      read32(addr, data);
    endtask

    task automatic write64(logic [15:0] addr, logic [63:0] value);
      write32(addr, value[31:0]);
      write32(addr + 16'd4, value[63:32]);
    endtask

    // ==========================================================================
    // Strobes
    // ==========================================================================

    task automatic send_strobe(bit slot_mark, logic [9:0] temp);
      command_t commands [PANELS];
      longint   t0;
      @(negedge clk);
      t0 = edge_now();
      if (core_in_reset)
        fail("bench: strobe while the core is in reset");
      if (t0 - last_strobe < 64)
        fail("bench: strobes closer than 64 cycles");
      last_strobe = t0;
      tu_strobe   = 1'b1;
      tu_slot     = slot_mark;
      tu_temp     = temp;

      model.strobe(slot_mark, temp, t0, commands);
      if (verbose)
        $display("edge %0d: strobe slot %0d temp %0d, symbol %0d slot %0d bank %0d, pass %0d at %0d",
                 t0, slot_mark, temp, model.symbol, model.slot, model.active_bank,
                 model.pass_active, model.pass_strobe);
      strobe_sweeps = 0;
      for (int p = 0; p < PANELS; p++) begin
        if (commands[p].valid && commands[p].sweep) begin
          longint registered;
          bit     accept;
          registered = t0 + 4;
          accept     = 1;
          if (busy_valid[p]) begin
            if (registered + 8 < busy_latch[p])
              accept = 0;
            else if (registered < busy_latch[p] + 4 + 8) begin
              fail($sformatf("bench: strobe at edge %0d too close to the latch of panel %0d at %0d",
                             t0, p, busy_latch[p]));
            end
          end
          if (accept) begin
            logic [191:0] words [CHIPS];
            logic [191:0] alt   [CHIPS];
            bit           known;
            model.sweep_words(p, commands[p].beam, commands[p].backoff, words, known);
            if (!known)
              fail($sformatf("bench: panel %0d sweeps beam %0d with unwritten memory or panel registers",
                             p, commands[p].beam));
            alt = words;

            // a codebook write in flight may land before or after the
            // sweep reads its word
            if (alt_armed && p == alt_panel) begin
              logic [63:0] kept;
              bit          kept_known;
              bit          alt_known;
              kept       = model.codebook[p][alt_word];
              kept_known = model.codebook_known[p][alt_word];
              model.codebook[p][alt_word]       = alt_value;
              model.codebook_known[p][alt_word] = 1;
              model.sweep_words(p, commands[p].beam, commands[p].backoff, alt, alt_known);
              model.codebook[p][alt_word]       = kept;
              model.codebook_known[p][alt_word] = kept_known;
            end
            push_expect(p, t0, words, alt, known);
            model.sweep_done(p);
            strobe_sweeps++;
          end else begin
            model.overrun[p]       = 1'b1;
            model.overrun_known[p] = 1;
            if (verbose)
              $display("edge %0d: panel %0d drops the sweep, latch at %0d", t0, p, busy_latch[p]);
          end
        end
      end

      @(negedge clk);
      tu_strobe = 1'b0;
      tu_slot   = 1'(rand32());
      tu_temp   = 10'(rand32());
    endtask

    // strobe at edge index t (the strobe's cycle 0 starts there)
    task automatic strobe_at(longint t, bit slot_mark, logic [9:0] temp);
      wait_until(t - 1);
      send_strobe(slot_mark, temp);
    endtask

    task automatic wait_frames_done();
      bit busy;
      int waited;
      waited = 0;
      do begin
        @(negedge clk);
        busy = 0;
        for (int p = 0; p < PANELS; p++) begin
          if (expect_count[p] > 0)
            busy = 1;
          if (rise_count[p] > 0 && rise_count[p] < FRAME_BITS)
            busy = 1;
          if (edge_now() < cur_latch[p] + 4 + LAG + 2)
            busy = 1;
        end
        waited++;
      end while (busy && waited < 20000);
    endtask

    // ==========================================================================
    // Data
    // ==========================================================================

    function automatic logic [7:0] weight_value(magnitude_t mode);
      magnitude_t m;
      int         magnitude;
      m = (mode == MIXED) ? magnitude_t'(rand_range(0, 2)) : mode;
      case (m)
        FULL:  return 8'(rand32());
        SMALL: return 8'(rand_range(-40, 40));
        default: begin
          magnitude = rand_range(96, 127);
          return rand32() % 2 ? 8'(magnitude) : 8'(-magnitude - (rand32() % 2));
        end
      endcase
    endfunction

    function automatic logic [11:0] correction_value(magnitude_t mode);
      magnitude_t m;
      m = (mode == MIXED) ? magnitude_t'(rand_range(0, 2)) : mode;
      case (m)
        FULL:  return 12'(rand32());
        SMALL: return 12'(rand_range(-500, 500));
        default: return rand32() % 2 ? 12'(rand_range(1500, 2047)) : 12'(-rand_range(1500, 2048));
      endcase
    endfunction

    function automatic logic [63:0] codebook_word(magnitude_t mode);
      logic [63:0] word;
      for (int i = 0; i < 8; i++)
        word[8 * i +: 8] = weight_value(mode);
      return word;
    endfunction

    function automatic logic [31:0] cal_field(magnitude_t mode);
      return {8'h00, correction_value(mode), correction_value(mode)};
    endfunction

    // library fields carry random bits in the ignored top byte
    function automatic logic [31:0] library_field(magnitude_t mode);
      return {8'(rand32()), correction_value(mode), correction_value(mode)};
    endfunction

    function automatic logic [15:0] entry_field(bit enable, int beam, int backoff);
      return {enable, 6'b000000, 4'(backoff), 5'(beam)};
    endfunction

    task automatic load_beam(int p, int beam, magnitude_t mode);
      for (int w = 0; w < 32; w++)
        write64(a_codebook(p, 32 * beam + w), codebook_word(mode));
    endtask

    task automatic load_row(int p, int row, magnitude_t mode);
      for (int j = 0; j < 4; j++)
        write64(a_calstore(p, 4 * row + j), {cal_field(mode), cal_field(mode)});
    endtask

    task automatic load_set(int set, magnitude_t mode);
      for (int p = 0; p < PANELS; p++)
        for (int k = 0; k < ROWS; k++)
          load_row(p, 16 * set + k, mode);
    endtask

    task automatic load_library(magnitude_t mode);
      for (int point = 0; point < 2; point++)
        for (int a = 0; a < 256; a++)
          write64(a_library(point, a), {library_field(mode), library_field(mode)});
    endtask

    task automatic setup_panels(int max_offset);
      for (int p = 0; p < PANELS; p++) begin
        write32(a_panel(p, 16'h00), rand32());
        write32(a_panel(p, 16'h04), rand32());
        write32(a_panel(p, 16'h08), rand32());
        write32(a_panel(p, 16'h0C), rand32());
        write32(a_panel(p, 16'h10), 32'(rand_range(217, max_offset)));
      end
    endtask

    // every register against the model
    task automatic check_all_registers();
      for (int a = 0; a < 16'h1C; a += 4)
        check_read(16'(a));
      for (int p = 0; p < PANELS; p++) begin
        check_read(a_lat_last(p));
        check_read(a_lat_max(p));
        check_read(a_sweep_last(p));
        check_read(a_sweep_max(p));
        for (int r = 0; r <= 16'h10; r += 4)
          check_read(a_panel(p, r));
      end
    endtask

    // latency and sweep registers after a symbol
    task automatic check_symbol_registers();
      logic [31:0] data;
      for (int p = 0; p < PANELS; p++) begin
        read32(a_lat_last(p), data);
        if (int'(data[7:0]) > max_latency)
          max_latency = int'(data[7:0]);
        read32(a_sweep_last(p), data);
        if (int'(data[7:0]) > max_sweep)
          max_sweep = int'(data[7:0]);
      end
    endtask

    // clear the sticky slot error after the first tu_slot of a run
    task automatic clear_slot_error();
      write32(A_STATUS, 32'h0000_0008);
    endtask

    // ==========================================================================
    // Tests
    // ==========================================================================
    // --------------------------------------------------------------------------
    // Timing unit tasks
    // --------------------------------------------------------------------------

    // one timing-unit symbol: the gap after it is long when a panel sweeps
    task automatic tu_step(logic [9:0] temp, int sweep_gap = 1100, int quiet_gap = 64);
      strobe_at(tu_next, tu_symbol == 0, temp);
      tu_next   = last_strobe + ((strobe_sweeps > 0) ? sweep_gap : quiet_gap);
      tu_symbol = (tu_symbol + 1) % 14;
    endtask

    task automatic tu_slot_run(logic [9:0] temp, int sweep_gap = 1100);
      do
        tu_step(temp, sweep_gap);
      while (tu_symbol != 0);
    endtask

    task automatic tu_begin(longint gap = 20);
      tu_symbol = 0;
      tu_next   = edge_now() + gap;
      if (tu_next < last_strobe + 64)
        tu_next = last_strobe + 64;
    endtask

    // the next strobe no earlier than gap cycles from now
    task automatic tu_resume(longint gap = 20);
      if (tu_next < edge_now() + gap)
        tu_next = edge_now() + gap;
    endtask

    function automatic logic [63:0] entry4(logic [15:0] f3, logic [15:0] f2, logic [15:0] f1,
                                           logic [15:0] f0);
      return {f3, f2, f1, f0};
    endfunction

    function automatic int small_backoff();
      return (rand32() % 10 < 7) ? rand_range(0, 3) : rand_range(4, 15);
    endfunction

    // --------------------------------------------------------------------------
    // Sustained workload
    // --------------------------------------------------------------------------
    task automatic test_workload();
      int         beams [PANELS][7];
      logic [9:0] temps [4];
      longint     start;
      localparam int SYMBOL = 1116;

      setup_panels(260);
      write32(a_panel(0, 16'h10), 32'd217);
      write32(a_panel(1, 16'h10), 32'd270);
      write32(A_CAL_T0, 32'd400);
      write32(A_CAL_SLOPE, 32'd1100);
      load_library(MIXED);
      for (int p = 0; p < PANELS; p++) begin
        int first;
        first = rand_range(0, 31);
        for (int i = 0; i < 7; i++)
          beams[p][i] = (first + 5 * i) % 32;
        for (int i = 0; i < 6; i++)
          load_beam(p, beams[p][i], MIXED);
      end
      load_set(0, MIXED);

      // bank 0 holds two slots with every panel at every symbol
      for (int a = 0; a < 28; a++) begin
        logic [63:0] entry;
        for (int p = 0; p < PANELS; p++)
          entry[16 * p +: 16] = entry_field(1, beams[p][rand_range(0, 5)], small_backoff());
        write64(a_sched(0, a), entry);
      end
      write32(A_SCHED_LEN, 32'h0000_0102);
      write32(A_CTRL, RUN | CAL_EN);

      temps[0] = 10'd380;
      temps[1] = 10'd430;
      temps[2] = 10'd470;
      temps[3] = 10'd395;
      start    = edge_now() + 40;

      fork
        // timing unit and the registers after every symbol
        begin
          longint t;
          t = start;
          for (int slot = 0; slot < 4; slot++)
            for (int s = 0; s < 14; s++) begin
              if (slot < 3 || s == 0) begin
                strobe_at(t, s == 0, temps[slot]);
                if (last_strobe != t)
                  fail($sformatf("bench: strobe %0d cycles late", last_strobe - t));
                wait_until(t + 60);
                if (slot == 0 && s == 0)
                  clear_slot_error();
                check_symbol_registers();
                check_read(A_POSITION);
                check_read(A_STATUS);
                t += SYMBOL;
              end
            end
        end

        // host traffic beside the sweeps
        begin
          wait_until(start + 300);
          for (int a = 0; a < 14; a++) begin
            logic [63:0] entry;
            for (int p = 0; p < PANELS; p++)
              entry[16 * p +: 16] = entry_field(1, beams[p][rand_range(0, 5)], small_backoff());
            write64(a_sched(1, a), entry);
          end
          write32(A_SCHED_LEN, 32'h0000_0102);
          while (edge_now() < start + 8 * SYMBOL)
            random_static_read();
          write32(A_CTRL, RUN | CAL_EN | SWAP_REQ);
          check_read(A_CTRL);

          // slot 2 runs from bank 1: load a spare beam and refill bank 0
          wait_until(start + 28 * SYMBOL + 300);
          for (int p = 0; p < PANELS; p++)
            load_beam(p, beams[p][6], MIXED);
          for (int a = 0; a < 14; a++) begin
            logic [63:0] entry;
            for (int p = 0; p < PANELS; p++)
              entry[16 * p +: 16] = entry_field(1, beams[p][(a == 0) ? 6 : rand_range(0, 6)],
                                                small_backoff());
            write64(a_sched(0, a), entry);
          end
          while (edge_now() < start + 36 * SYMBOL)
            random_static_read();
          write32(A_CTRL, RUN | CAL_EN | SWAP_REQ);
          while (edge_now() < start + 41 * SYMBOL)
            random_static_read();
        end
      join

      wait_frames_done();
      for (int p = 0; p < PANELS; p++) begin
        check_read(a_lat_max(p));
        check_read(a_sweep_max(p));
      end
      check_read(A_STATUS);
      if (model.active_bank != 0)
        fail("bench: workload did not return to bank 0");
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("FIGURE sweep_cycles %0d", max_sweep);
      $display("FIGURE frame_cycles %0d", max_frame_cycles);
    endtask

    // registers whose value does not move with the strobes
    task automatic random_static_read();
      case (rand_range(0, 7))
        0: check_read(A_ID);
        1: check_read(A_SCHED_LEN);
        2: check_read(A_CAL_T0);
        3: check_read(A_CAL_SLOPE);
        4: check_read(a_lat_max(rand_range(0, 3)));
        5: check_read(a_sweep_max(rand_range(0, 3)));
        default: check_read(a_panel(rand_range(0, 3), 4 * rand_range(0, 4)));
      endcase
    endtask

    // --------------------------------------------------------------------------
    // Calibration swap on a disabled panel and on an overrun at symbol 0
    // --------------------------------------------------------------------------
    task automatic test_swap();
      int          beam_a [PANELS];
      int          beam_b [PANELS];
      logic [63:0] entry;
      longint      t;
      longint      t13;

      setup_panels(250);
      write32(A_CAL_T0, 32'd200);
      write32(A_CAL_SLOPE, 32'd3000);
      load_library(MIXED);
      for (int p = 0; p < PANELS; p++) begin
        beam_a[p] = rand_range(0, 15);
        beam_b[p] = rand_range(16, 31);
        load_beam(p, beam_a[p], MIXED);
        load_beam(p, beam_b[p], MIXED);
      end
      load_set(0, MIXED);

      // panel 1 off at symbol 0, panel 3 alone at symbol 13
      write64(a_sched(0, 0), entry4(entry_field(1, beam_a[3], 1), entry_field(1, beam_a[2], 0),
                                    entry_field(0, beam_a[1], 2), entry_field(1, beam_a[0], 1)));
      entry = '0;
      for (int p = 0; p < PANELS; p++)
        entry[16 * p +: 16] = entry_field(1, beam_b[p], small_backoff());
      write64(a_sched(0, 1), entry);
      for (int a = 2; a < 13; a++)
        write64(a_sched(0, a), 64'h0);
      write64(a_sched(0, 13), entry4(entry_field(1, beam_b[3], 0), 16'h0, 16'h0, 16'h0));
      write32(A_CTRL, RUN | CAL_EN);

      // slot A: first pass, nothing to swap yet
      t = edge_now() + 20;
      strobe_at(t, 1, 10'd210);
      wait_until(t + 60);
      clear_slot_error();
      check_read(A_STATUS);
      t += 1100;
      strobe_at(t, 0, 10'd0);
      t += 1100;
      for (int s = 2; s <= 12; s++) begin
        strobe_at(t, 0, 10'd0);
        t += 64;
      end
      strobe_at(t, 0, 10'd0);
      t13 = t;

      // slot B: panel 1 disabled and panel 3 still sending, both swap
      t = t13 + 300;
      strobe_at(t, 1, 10'd221);
      wait_until(t + 60);
      check_read(A_STATUS);
      if (model.cal_set != 1 || model.overrun != 4'b1000)
        fail("bench: slot B did not swap with an overrun on panel 3");
      write32(A_STATUS, 32'h0000_0000);
      check_read(A_STATUS);
      write32(A_STATUS, 32'h0000_0800);
      check_read(A_STATUS);
      t += 1100;
      strobe_at(t, 0, 10'd0);

      // CAL_EN cleared with a swap pending cancels it, host rows then land
      wait_until(t + 100);
      check_read(A_STATUS);
      if (!model.cal_swap_pending)
        fail("bench: no calibration swap pending after pass B");
      write32(A_CTRL, RUN);
      check_read(A_STATUS);
      cycles(40);
      check_read(A_STATUS);
      for (int p = 0; p < PANELS; p++)
        for (int k = 0; k < ROWS; k += 5)
          load_row(p, 16 + k, MIXED);
      t = edge_now() + 20;
      for (int s = 2; s <= 12; s++) begin
        strobe_at(t, 0, 10'd0);
        t += 64;
      end
      strobe_at(t, 0, 10'd0);

      // slot C: no swap, set 1 with the host rows
      t += 1100;
      strobe_at(t, 1, 10'd0);
      wait_until(t + 60);
      check_read(A_STATUS);
      t += 1100;
      strobe_at(t, 0, 10'd0);

      // a store write while CAL_BUSY is still 1 after a stop
      wait_until(t + 60);
      write32(a_calstore(0, 20), cal_field(MIXED));
      write32(A_CTRL, RUN | CAL_EN);
      t = edge_now() + 20;
      for (int s = 2; s <= 12; s++) begin
        strobe_at(t, 0, 10'd0);
        t += 64;
      end
      strobe_at(t, 0, 10'd0);
      t += 1100;
      strobe_at(t, 1, 10'd230);
      wait_until(t + 200);
      check_read(A_STATUS);
      write32(A_CTRL, RUN);
      write32(a_calstore(0, 20) + 16'd4, cal_field(MIXED));

      // host rows of the active set once CAL_BUSY has cleared
      for (int i = 0; i < 10; i++) begin
        logic [31:0] data;
        logic [1:0]  resp;
        bit          done;
        axi_read_raw(A_STATUS, data, resp, done);
        if (!data[5])
          break;
      end
      check_read(A_STATUS);
      load_row(0, 16 + 3, MIXED);
      load_row(2, 16 + 7, MIXED);

      // a store write while CAL_EN is 1 and no pass runs
      write32(A_CTRL, RUN | CAL_EN);
      begin
        logic [1:0] resp;
        write32_either(a_calstore(1, 0), cal_field(MIXED), resp);
      end
      write32(a_calstore(1, 0) + 16'd4, cal_field(MIXED));
      write32(A_CTRL, RUN);
      t += 1100;
      strobe_at(t, 0, 10'd0);
      t += 1100;
      for (int s = 2; s <= 12; s++) begin
        strobe_at(t, 0, 10'd0);
        t += 64;
      end
      strobe_at(t, 0, 10'd0);

      // slot E: still set 1
      t += 1100;
      strobe_at(t, 1, 10'd0);
      wait_until(t + 60);
      check_read(A_STATUS);
      t += 1100;
      strobe_at(t, 0, 10'd0);
      wait_frames_done();
      check_read(A_STATUS);
    endtask

    // --------------------------------------------------------------------------
    // Calibration store rows from the host
    // --------------------------------------------------------------------------
    task automatic test_calstore();
      int          beam_a [PANELS];
      int          beam_b [PANELS];
      logic [1:0]  resp;

      setup_panels(250);
      write32(A_CAL_T0, 32'(rand_range(0, 600)));
      write32(A_CAL_SLOPE, 32'(rand_range(100, 5000)));
      load_library(MIXED);
      for (int p = 0; p < PANELS; p++) begin
        beam_a[p] = rand_range(0, 15);
        beam_b[p] = rand_range(16, 31);
        load_beam(p, beam_a[p], LARGE);
        load_beam(p, beam_b[p], MIXED);
      end
      load_set(0, MIXED);

      // words out of order
      write64(a_calstore(0, 12), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(0, 14), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(0, 13), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(0, 15), {cal_field(FULL), cal_field(FULL)});

      // next word on another panel or row
      write64(a_calstore(1, 28), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(2, 29), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(1, 29), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(2, 36), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(2, 41), {cal_field(FULL), cal_field(FULL)});

      // no row started
      write64(a_calstore(3, 1), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(3, 3), {cal_field(FULL), cal_field(FULL)});

      // a new word 0 restarts the row
      for (int j = 0; j < 3; j++)
        write64(a_calstore(0, 60 + j), {cal_field(FULL), cal_field(FULL)});
      for (int j = 0; j < 4; j++)
        write64(a_calstore(0, 60 + j), {cal_field(MIXED), cal_field(MIXED)});

      // refused while CAL_EN is 1, which also ends the row
      write64(a_calstore(1, 8), {cal_field(FULL), cal_field(FULL)});
      write32(A_CTRL, CAL_EN);
      write32_either(a_calstore(1, 9), cal_field(FULL), resp);
      write32(a_calstore(1, 9) + 16'd4, cal_field(FULL));
      write32(A_CTRL, 32'h0);
      write64(a_calstore(1, 10), {cal_field(FULL), cal_field(FULL)});

      // register accesses inside a row
      write64(a_calstore(2, 16), {cal_field(MIXED), cal_field(MIXED)});
      check_read(A_STATUS);
      write32(A_CAL_T0, 32'(rand_range(0, 600)));
      for (int j = 1; j < 4; j++)
        write64(a_calstore(2, 16 + j), {cal_field(MIXED), cal_field(MIXED)});

      // a refused half inside a row
      write64(a_calstore(3, 24), {cal_field(FULL), cal_field(FULL)});
      write32(a_calstore(3, 25), cal_field(FULL));
      write32(a_calstore(3, 25), cal_field(FULL), 4'b0111);
      write32(a_calstore(3, 25) + 16'd4, cal_field(FULL));
      load_row(3, 6, MIXED);

      // a codebook word inside a row, then a word out of order and the one
      // after it, both refused
      write64(a_calstore(0, 36), {cal_field(MIXED), cal_field(MIXED)});
      write64(a_codebook(1, 32 * beam_b[1] + 5), codebook_word(MIXED));
      for (int j = 1; j < 4; j++)
        write64(a_calstore(0, 36 + j), {cal_field(MIXED), cal_field(MIXED)});
      write64(a_calstore(1, 46), {cal_field(FULL), cal_field(FULL)});
      write64(a_calstore(1, 47), {cal_field(FULL), cal_field(FULL)});

      // bank 0: four sweeping symbols with different backoffs
      write64(a_sched(0, 0), {entry_field(1, beam_a[3], 0), entry_field(1, beam_a[2], 0),
                              entry_field(1, beam_a[1], 0), entry_field(1, beam_a[0], 0)});
      write64(a_sched(0, 1), {entry_field(1, beam_b[3], 1), entry_field(1, beam_b[2], 2),
                              entry_field(1, beam_b[1], 1), entry_field(1, beam_b[0], 0)});
      write64(a_sched(0, 2), {entry_field(1, beam_a[3], 3), entry_field(1, beam_a[2], 4),
                              entry_field(1, beam_a[1], 2), entry_field(1, beam_a[0], 1)});
      write64(a_sched(0, 3), {entry_field(1, beam_b[3], 15), entry_field(1, beam_b[2], 7),
                              entry_field(1, beam_a[1], 5), entry_field(1, beam_b[0], 9)});
      for (int a = 4; a < 14; a++)
        write64(a_sched(0, a), 64'h0);
      write32(A_CTRL, RUN);

      // slot 0 on the host set
      tu_begin();
      tu_step(10'd0);
      wait_until(last_strobe + 60);
      clear_slot_error();
      tu_slot_run(10'd0);

      // slot 1 refreshes set 1, slot 2 swaps to it
      write32(A_CTRL, RUN | CAL_EN);
      tu_slot_run(10'(rand_range(0, 1023)));
      for (int s = 0; s < 4; s++)
        tu_step(10'(rand_range(0, 1023)));
      write32(A_CTRL, RUN);
      check_read(A_STATUS);

      // set 1 from the host, used from slot 3
      load_set(1, MIXED);
      tu_resume(20);
      tu_slot_run(10'd0);
      for (int s = 0; s < 4; s++)
        tu_step(10'd0);
      wait_frames_done();
      check_read(A_STATUS);

      rounding_boundaries();
    endtask

    // Weights of 1 + j1 and corrections that put one product term of pI or
    // pQ at the rounding boundary, so that one bit of the term, 0 to 10,
    // decides the result. Every chip of row k holds the same case, whatever
    // lane serves it.
    function automatic logic [23:0] boundary_case(int index);
      int term;
      int bit_index;
      int low;
      int gi;
      int gq;
      bit_index = index / 8;
      term      = (index / 2) % 4;
      low       = 1 << bit_index;
      case ({term[1:0], index[0]})
        3'b000: begin gi = 2048 - low;       gq = 0;                  end  // wI gQ bit low
        3'b001: begin gi = 2048 - low;       gq = low;                end  // wI gQ bit high
        3'b010: begin gi = 0;                gq = 2048 - low;         end  // wQ gI bit low
        3'b011: begin gi = low;              gq = 2048 - low;         end  // wQ gI bit high
        3'b100: begin gi = 0;                gq = low - 2048;         end  // wI gI bit low
        3'b101: begin gi = low;              gq = low - 2048;         end  // wI gI bit high
        3'b110: begin gi = 2048 - 2 * low;   gq = -2 * low;           end  // wQ gQ bit low
        default: begin gi = 2048 - 2 * low;  gq = -low;               end  // wQ gQ bit high
      endcase
      return {12'(gi), 12'(gq)};
    endfunction

    task automatic rounding_boundaries();
      localparam int BEAM  = 9;
      localparam int CASES = 88;
      int set;

      for (int p = 0; p < PANELS; p++)
        for (int w = 0; w < 32; w++)
          write64(a_codebook(p, 32 * BEAM + w), 64'h0101_0101_0101_0101);
      write64(a_sched(0, 0), {4{entry_field(1, BEAM, 0)}});
      for (int a = 1; a < 4; a++)
        write64(a_sched(0, a), 64'h0);
      tu_resume(20);
      while (tu_symbol != 0)
        tu_step(10'd0);

      set = model.cal_set;
      for (int group = 0; group < (CASES + ROWS - 1) / ROWS; group++) begin
        for (int p = 0; p < PANELS; p++)
          for (int k = 0; k < ROWS; k++) begin
            logic [31:0] field;
            int          index;
            index = ROWS * group + k;
            field = (index < CASES) ? {8'h00, boundary_case(index)} : 32'h0;
            for (int j = 0; j < 4; j++)
              write64(a_calstore(p, 4 * (16 * set + k) + j), {field, field});
          end
        tu_resume(20);
        tu_slot_run(10'd0);
      end
      wait_frames_done();
    endtask

    // --------------------------------------------------------------------------
    // Interpolation over temperature
    // --------------------------------------------------------------------------
    task automatic test_temperature();
      typedef struct packed {
        logic [9:0]  t0;
        logic [16:0] slope;
        logic [9:0]  temp;
      } point_t;
      localparam int POINTS = 11;
      point_t points [POINTS];
      int     beam [PANELS];
      longint t;
      bit     set;

      // below T0, at T0, half way, between, at T1, above T1, odd slope,
      // far below, far above with the largest slope, slope of exactly 1.0,
      // and a product of 4.5 that must still clamp to 1.0
      points[0]  = {10'd300,  17'd1024,  10'd250};
      points[1]  = {10'd300,  17'd1024,  10'd300};
      points[2]  = {10'd300,  17'd1024,  10'd332};
      points[3]  = {10'd300,  17'd1024,  10'd321};
      points[4]  = {10'd300,  17'd1024,  10'd364};
      points[5]  = {10'd300,  17'd1024,  10'd900};
      points[6]  = {10'd300,  17'd777,   10'd337};
      points[7]  = {10'd1000, 17'h1FFFF, 10'd5};
      points[8]  = {10'd10,   17'h1FFFF, 10'd1023};
      points[9]  = {10'd0,    17'h10000, 10'd1};
      points[10] = {10'd200, 17'h08000, 10'd209};

      setup_panels(250);
      for (int p = 0; p < PANELS; p++) begin
        beam[p] = rand_range(0, 31);
        load_beam(p, beam[p], LARGE);
      end
      load_library(SMALL);

      // bank 0 sweeps nothing, bank 1 sweeps every panel at symbol 0
      for (int a = 0; a < 14; a++) begin
        write64(a_sched(0, a), 64'h0);
        write64(a_sched(1, a), 64'h0);
      end
      write64(a_sched(1, 0), {entry_field(1, beam[3], 0), entry_field(1, beam[2], 0),
                              entry_field(1, beam[1], 0), entry_field(1, beam[0], 0)});

      tu_begin();
      for (int i = 0; i <= POINTS; i++) begin
        if (i < POINTS) begin
          write32(A_CAL_T0, 32'(points[i].t0));
          write32(A_CAL_SLOPE, 32'(points[i].slope));
        end
        if (i == 0)
          write32(A_CTRL, RUN | CAL_EN);
        tu_resume(20);
        t = tu_next;
        tu_step(i < POINTS ? points[i].temp : 10'd0);
        if (i == 0) begin
          wait_until(t + 40);
          clear_slot_error();
          write32(A_CTRL, RUN | CAL_EN | SWAP_REQ);
        end
        if (i < POINTS) begin
          wait_until(t + PASS_START + 100);
          check_read(A_STATUS);
          if (last_read_data[5] !== 1'b1)
            fail("CAL_BUSY is 0 in the middle of a pass");
        end

        // a library write during the pass waits for its end
        if (i == 3) begin
          write64(a_library(1, 17), {library_field(SMALL), library_field(SMALL)});
          if (edge_now() < t + PASS_START + PASS_PAIRS)
            fail($sformatf("library write answered at edge %0d of the pass strobe, before the pass ended",
                           edge_now() - t));
        end
        tu_slot_run(10'd0);
      end

      // a pass while RUN is 0 withdraws the pending swap and sets it again;
      // the swap then goes with the first command after RUN returns
      write32(A_CAL_T0, 32'd500);
      write32(A_CAL_SLOPE, 32'd300);
      write32(A_CTRL, CAL_EN);
      tu_resume(20);
      t = tu_next;
      tu_step(10'd600);
      wait_until(t + PASS_START + 100);
      check_read(A_STATUS);
      tu_slot_run(10'd0);
      check_read(A_STATUS);
      write32(A_CTRL, RUN | CAL_EN);
      tu_resume(20);
      tu_slot_run(10'd0);
      wait_frames_done();
      check_read(A_STATUS);

      // a write, then a read, waiting in the AXI slave when rst_n falls,
      // then a write held by a pass beside a read beat held by the master
      waiting_transfer_reset(0);
      waiting_transfer_reset(1);
      held_read_across_reset();
      for (int offset = -2; offset <= 10; offset += 4) begin
        pass_end_reset(offset, 1);
        pass_end_reset(offset, 0);
      end

      // rst_n sampled low first at edge 381, then 380, of the pass strobe:
      // the waiting write lands, then is lost
      pass_end_reset(-4, 0);
      pass_end_reset(-5, 1);
      write32(A_CTRL, CAL_EN);
      tu_resume(20);
      tu_slot_run(10'd0);
      check_read(A_STATUS);

      // Every library word through a pass at f = 0.5 and the sweeps of the
      // next slot. The codebook word goes after the lost write, so that a
      // late commit of that write would show here.
      write64(a_codebook(0, 32 * beam[0] + rand_range(0, 31)), codebook_word(LARGE));
      write32(A_CAL_T0, 32'd300);
      write32(A_CAL_SLOPE, 32'd1024);
      write32(A_CTRL, RUN | CAL_EN);
      tu_resume(20);
      t = tu_next;
      tu_step(10'd332);
      set = model.cal_set;
      wait_until(t + 40);
      write32(A_CTRL, RUN | CAL_EN | SWAP_REQ);
      tu_slot_run(10'd0);
      tu_slot_run(10'd0);
      wait_frames_done();
      check_read(A_STATUS);
      if (model.active_bank != 1 || model.cal_set == set)
        fail("bench: the library readback missed bank 1 or the refreshed set");
    endtask

    // library write that waited for the pass of the strobe at edge t when
    // rst_n fell at core_fall
    function automatic void library_write_cut(int point, int word, logic [63:0] value, longint t);
      bit landed;
      landed = core_fall + 1 >= t + LIBRARY_CUT_EDGE;
      if (verbose)
        $display("edge %0d: library write to word %0d of point %0d cut by rst_n at edge %0d of the pass strobe: %s",
                 edge_now(), word, point, core_fall + 1 - t, landed ? "lands" : "lost");
      if (landed)
        model.cal_library[point][word] = value;
    endfunction

    // library write in the core beside a held read beat
    task automatic held_read_across_reset();
      int          word;
      logic [63:0] value;
      longint      t;

      write32(A_CTRL, CAL_EN);
      write32(A_CAL_T0, 32'(rand_range(1, 1023)));
      tu_resume(20);
      t = tu_next;
      tu_step(10'd0);
      wait_until(t + PASS_START + 20);
      word  = rand_range(0, 255);
      value = {library_field(SMALL), library_field(SMALL)};
      write32(a_library(1, word), value[31:0]);
      held_responses(A_CAL_T0, a_library(1, word) + 16'd4, value[63:32], 8);
      library_write_cut(1, word, value, t);
      wait_core_ready();
      tu_symbol = 0;
      check_all_registers();
    endtask

    // library write held by a pass, its response dropped by s_axi_aresetn
    task automatic orphan_library_write(output int word, output logic [63:0] value,
                                        output longint t);
      logic [1:0] resp;
      bit         done;
      write32(A_CTRL, CAL_EN);
      wait_frames_done();
      tu_resume(20);
      t = tu_next;
      tu_step(10'd0);
      wait_until(t + PASS_START + 20);
      word  = rand_range(0, 255);
      value = {library_field(SMALL), library_field(SMALL)};
      write32(a_library(0, word), value[31:0]);
      last_aw_edge = NONE;
      fork
        axi_write_raw(a_library(0, word) + 16'd4, value[63:32], 4'hF, resp, done);
        begin
          while (last_aw_edge == NONE || s_axi_wvalid)
            @(negedge clk);
          cycles(8);
          axi_reset_assert();
          repeat (3)
            cycles(2);
          axi_reset_release();
        end
      join
      if (done)
        fail("library write answered in the middle of a refresh pass");
    endtask

    // A read and a write wait in the slave behind the library write, and
    // rst_n falls near the end of the pass. The first of the two may be
    // ended with SLVERR or served, and the other served after the reset,
    // so the read may carry either register value. Beats held by rready
    // and bready low must keep their payloads throughout.
    task automatic pass_end_reset(int offset, bit write_first);
      int          word;
      logic [63:0] value;
      longint      t;
      logic [31:0] old_value;
      logic [31:0] write_data;
      logic [31:0] data;
      logic [1:0]  read_resp;
      logic [1:0]  write_resp;
      logic [31:0] read_data;
      bit          r_done;
      bit          b_done;
      bit          done;
      longint      r_edge;
      longint      b_edge;
      longint      reset_edge;
      string       order;

      order = "read";
      if (write_first)
        order = "write";
      write32(A_CAL_T0, 32'(rand_range(1, 1023)));
      old_value  = {22'b0, model.cal_t0};
      write_data = {15'b0, 17'(rand_range(1, 131071))};
      orphan_library_write(word, value, t);
      reset_edge = t + PASS_START + PASS_PAIRS + offset;
      axi_lock();
      axi_step();
      s_axi_rready = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_araddr = A_CAL_T0;
      s_axi_awaddr = A_CAL_SLOPE;
      s_axi_wdata  = write_data;
      s_axi_wstrb  = 4'hF;
      r_done = 0;
      b_done = 0;
      r_edge = NONE;
      b_edge = NONE;
      fork
        begin
          wait_until(reset_edge);
          core_reset_assert();
          cycles(6);
          core_reset_release();
        end
        begin
          int steps;
          steps = 0;
          while (!(r_done && b_done) && steps < axi_timeout) begin
            bit r_hs;
            bit b_hs;
            bit ar_hs;
            bit aw_hs;
            bit w_hs;
            if (steps == (write_first ? 4 : 0))
              s_axi_arvalid = 1'b1;
            if (steps == (write_first ? 0 : 4)) begin
              s_axi_awvalid = 1'b1;
              s_axi_wvalid  = 1'b1;
            end
            r_hs  = s_axi_rvalid && s_axi_rready;
            b_hs  = s_axi_bvalid && s_axi_bready;
            ar_hs = s_axi_arvalid && s_axi_arready;
            aw_hs = s_axi_awvalid && s_axi_awready;
            w_hs  = s_axi_wvalid && s_axi_wready;
            if (s_axi_rvalid && r_edge == NONE)
              r_edge = edge_now();
            if (s_axi_bvalid && b_edge == NONE)
              b_edge = edge_now();
            if (r_hs) begin
              read_resp = s_axi_rresp;
              read_data = s_axi_rdata;
            end
            if (b_hs)
              write_resp = s_axi_bresp;
            axi_step();
            r_done = r_done || r_hs;
            b_done = b_done || b_hs;
            if (ar_hs)
              s_axi_arvalid = 1'b0;
            if (aw_hs)
              s_axi_awvalid = 1'b0;
            if (w_hs)
              s_axi_wvalid = 1'b0;
            steps++;
            s_axi_rready = edge_now() > reset_edge + 30;
            s_axi_bready = edge_now() > reset_edge + 40;
          end
        end
      join
      s_axi_arvalid = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_rready  = 1'b1;
      s_axi_bready  = 1'b1;
      axi_unlock();
      if (verbose)
        $display("edge %0d: rst_n %0d cycles from the pass end, %s first: R from %0d with %s 0x%08h, B from %0d with %s",
                 edge_now(), offset, order, r_edge - reset_edge,
                 resp_name(read_resp), read_data, b_edge - reset_edge, resp_name(write_resp));

      if (!(r_done && b_done))
        fail($sformatf("read and write at rst_n %0d cycles from the pass end: no response", offset));
      else if (!(read_resp === SLVERR ||
                 (read_resp === OKAY && (read_data === old_value || read_data === 32'h0))))
        fail($sformatf("read at rst_n %0d cycles from the pass end: %s 0x%08h, expected SLVERR, or OKAY with 0x%08h or 0",
                       offset, resp_name(read_resp), read_data, old_value));
      else if (write_resp !== OKAY && write_resp !== SLVERR)
        fail($sformatf("write at rst_n %0d cycles from the pass end: response %b", offset, write_resp));
      wait_core_ready();
      tu_symbol = 0;

      // a write served after the reset has landed
      axi_read_raw(A_CAL_SLOPE, data, read_resp, done);
      if (data !== 32'h0 && !(write_resp === OKAY && data === write_data))
        fail($sformatf("CAL_SLOPE 0x%08h after a write at rst_n %0d cycles from the pass end, expected 0%s",
                       data, offset, write_resp === OKAY ? $sformatf(" or 0x%08h", write_data) : ""));
      model.cal_slope = data[16:0];
      check_all_registers();
      library_write_cut(0, word, value, t);
    endtask

    // A library write during a pass holds the core until the pass ends. An
    // AXI reset drops its response, and the transfer presented after the
    // release waits in the slave until rst_n ends it. It must be answered
    // SLVERR on its own response channel alone.
    task automatic waiting_transfer_reset(bit read_variant);
      int          word;
      logic [63:0] value;
      logic [31:0] data;
      logic [1:0]  resp;
      bit          done;
      bit          finished;
      longint      t;
      string       kind;

      kind = read_variant ? "read" : "write";
      orphan_library_write(word, value, t);

      // the next transfer, presented at once
      finished     = 0;
      last_aw_edge = NONE;
      last_ar_edge = NONE;
      fork
        begin
          if (read_variant)
            axi_read_raw(A_CAL_T0, data, resp, done);
          else
            axi_write_raw(A_CAL_SLOPE, 32'h0001_2345, 4'hF, resp, done);
          finished = 1;
        end
        begin
          longint limit;
          limit = axi_release_e0 + 40;
          while (edge_now() < limit &&
                 (read_variant ? last_ar_edge == NONE : (last_aw_edge == NONE || s_axi_wvalid)))
            @(negedge clk);
          if (edge_now() >= limit)
            fail($sformatf("%s after s_axi_aresetn not taken while the core was busy", kind));
          cycles(6);
          if (finished)
            fail($sformatf("%s answered while a library write held the core", kind));
          core_reset_assert();
          cycles(6);
          core_reset_release();
        end
        begin
          int after;
          after = 0;
          while (after < 40) begin
            @(negedge clk);
            if (!read_variant && s_axi_rvalid)
              fail("rvalid with no read outstanding");
            if (read_variant && s_axi_bvalid)
              fail("bvalid with no write outstanding");
            if (finished)
              after++;
          end
        end
      join
      if (verbose)
        $display("edge %0d: %s taken at edge %0d after the s_axi_aresetn release, rst_n fell at %0d, response %s",
                 edge_now(), kind, (read_variant ? last_ar_edge : last_aw_edge) - axi_release_e0,
                 core_fall - axi_release_e0, resp_name(resp));
      if (!done || resp !== SLVERR)
        fail($sformatf("%s waiting in the slave at rst_n: done %0d response %s, expected SLVERR",
                       kind, done, resp_name(resp)));
      if (read_variant && last_ar_present <= axi_release_e0 + 4 && last_ar_edge != axi_release_e0 + 6)
        fail($sformatf("read after s_axi_aresetn taken at edge %0d after release, expected 6",
                       last_ar_edge - axi_release_e0));
      if (!read_variant && last_aw_present <= axi_release_e0 + 4 && last_aw_edge != axi_release_e0 + 6)
        fail($sformatf("write after s_axi_aresetn taken at edge %0d after release, expected 6",
                       last_aw_edge - axi_release_e0));

      wait_core_ready();
      tu_symbol = 0;
      check_all_registers();
      library_write_cut(0, word, value, t);
    endtask

    // --------------------------------------------------------------------------
    // Register map, held halves and macro rewrites
    // --------------------------------------------------------------------------
    task automatic test_registers();
      logic [15:0] unmapped     [14];
      logic [15:0] windows      [8];
      logic [15:0] byte_targets [7];
      logic [1:0]  resp;
      logic [31:0] data;
      int          beam;
      int          w;

      unmapped     = '{16'h001C, 16'h0020, 16'h003C, 16'h0080, 16'h00FC, 16'h0114, 16'h0118,
                       16'h013C, 16'h0200, 16'h0FFC, 16'h3000, 16'h3FF8, 16'h6000, 16'h7FFC};
      windows      = '{16'h1000, 16'h1FFC, 16'h2004, 16'h2FF8, 16'h4000, 16'h5FFC, 16'h8000,
                       16'hFFFC};
      byte_targets = '{A_CTRL, A_CAL_T0, A_CAL_SLOPE, a_panel(0, 16'h00), a_panel(1, 16'h04),
                       a_panel(2, 16'h08), a_panel(3, 16'h0C)};

      // reset values
      check_all_registers();

      // holes in the map and write-only windows
      foreach (unmapped[i]) begin
        write32(unmapped[i], rand32());
        check_read(unmapped[i]);
      end
      foreach (windows[i])
        check_read(windows[i]);
      check_all_registers();

      // byte address bits 1:0
      check_read(16'h0003);
      write32(A_CAL_T0 | 16'h2, 32'h0000_0155);
      check_read(A_CAL_T0);

      // fields and limits
      write32(A_CTRL, 32'hFFFF_FFF8);
      check_read(A_CTRL);
      write32(A_SCHED_LEN, 32'h0000_1212);
      write32(A_SCHED_LEN, 32'h0000_1301);
      write32(A_SCHED_LEN, 32'h0000_0100);
      write32(A_SCHED_LEN, 32'h0000_0113);
      write32(A_SCHED_LEN, 32'h0000_0001);
      check_read(A_SCHED_LEN);
      write32(A_SCHED_LEN, 32'hFFFF_E5E5);
      check_read(A_SCHED_LEN);
      write32(A_SCHED_LEN, 32'h0000_0101);
      write32(A_CAL_T0, 32'hFFFF_FFFF);
      write32(A_CAL_SLOPE, 32'hFFFF_FFFF);
      check_read(A_CAL_T0);
      check_read(A_CAL_SLOPE);
      write32(A_STATUS, 32'hFFFF_FFFF);
      write32_either(A_ID, 32'h0, resp);
      write32_either(A_POSITION, 32'hFFFF_FFFF, resp);
      write32_either(a_lat_last(2), 32'hFF, resp);
      write32_either(a_sweep_last(1), 32'hFF, resp);
      for (int p = 0; p < PANELS; p++) begin
        write32(a_panel(p, 16'h00), rand32());
        write32(a_panel(p, 16'h04), rand32());
        write32(a_panel(p, 16'h08), rand32());
        write32(a_panel(p, 16'h0C), rand32());
        write32(a_panel(p, 16'h10), 32'd216);
        write32(a_panel(p, 16'h10), 32'd0);
        write32(a_panel(p, 16'h10), 32'd1023);
        check_read(a_panel(p, 16'h10));
        write32(a_panel(p, 16'h10), 32'd217);
        check_read(a_panel(p, 16'h10));
        write32(a_panel(p, 16'h10), 32'(rand_range(217, 250)));
      end
      check_all_registers();

      // byte strobes
      foreach (byte_targets[i]) begin
        for (int b = 0; b < 4; b++) begin
          write32(byte_targets[i], rand32(), 4'(1 << b));
          check_read(byte_targets[i]);
        end
        write32(byte_targets[i], rand32(), 4'b1010);
        write32(byte_targets[i], rand32(), 4'b0000);
        check_read(byte_targets[i]);
      end
      write32(A_STATUS, 32'hFFFF_FFFF, 4'b1101);
      write32(A_CTRL, 32'h0);
      check_all_registers();

      // panel 0 data for the checks below
      beam = rand_range(0, 30);
      load_beam(0, beam, MIXED);
      load_beam(0, 31, MIXED);
      for (int k = 0; k < ROWS; k++)
        load_row(0, k, MIXED);

      // low half, then an AXI reset, then the high half
      w = 32 * beam;
      write32(a_codebook(0, w), rand32());
      axi_reset_pulse(4);
      write32(a_codebook(0, w) + 16'd4, rand32());

      // low half, then a core reset, then the high half
      write32(a_codebook(0, w + 1), rand32());
      core_reset_pulse(4);
      wait_core_ready();
      write32(a_codebook(0, w + 1) + 16'd4, rand32());
      check_all_registers();

      // low half of one word, high half of another
      write32(a_codebook(0, w + 2), rand32());
      write32(a_codebook(0, w + 3) + 16'd4, rand32());
      write32(a_codebook(0, w + 2) + 16'd4, rand32());

      // high half alone
      write32(a_codebook(0, w + 4) + 16'd4, rand32());

      // a partial strobe drops the held half
      write32(a_codebook(0, w + 5), rand32());
      write32(a_codebook(0, w + 5), rand32(), 4'b0111);
      write32(a_codebook(0, w + 5) + 16'd4, rand32());
      write32(a_codebook(0, w + 5), rand32());
      write32(a_codebook(0, w + 5) + 16'd4, rand32(), 4'b1110);
      write32(a_codebook(0, w + 5) + 16'd4, rand32());

      // register accesses and reads keep the held half
      write32(a_codebook(0, w + 6), rand32());
      write32(A_CAL_T0, rand32());
      check_read(A_STATUS);
      check_read(a_codebook(0, w + 6));
      write32(a_codebook(0, w + 6) + 16'd4, rand32());

      // refused and unmapped accesses keep the held half
      write32(a_codebook(0, w + 10), rand32());
      write32(16'h3000, rand32());
      write32(16'h001C, rand32());
      write32(a_panel(1, 16'h20), rand32());
      write32(A_SCHED_LEN, 32'h0000_1300);
      write32(a_panel(2, 16'h10), 32'd100);
      check_read(16'h6000);
      check_read(a_sched(1, 3));
      write32(a_codebook(0, w + 10) + 16'd4, rand32());

      // a second low half replaces the first
      write32(a_codebook(0, w + 7), rand32());
      write32(a_codebook(0, w + 7), rand32());
      write32(a_codebook(0, w + 7) + 16'd4, rand32());

      // same word offset in another window
      write32(a_codebook(0, w + 8), rand32());
      write32(a_codebook(1, w + 8) + 16'd4, rand32());
      write32(a_sched(0, 5), rand32());
      write32(a_sched(1, 5) + 16'd4, rand32());
      write32(a_library(0, 9), rand32());
      write32(a_library(1, 9) + 16'd4, rand32());
      write32(a_calstore(0, 0), rand32());
      write32(a_calstore(1, 0) + 16'd4, rand32());

      // macro rewrites that clear bits
      write64(a_codebook(0, w + 9), 64'hFFFF_FFFF_FFFF_FFFF);
      write64(a_sched(0, 0), entry4(16'h0, 16'h0, 16'h0, entry_field(1, 31, 15)));
      for (int a = 1; a < 14; a++)
        write64(a_sched(0, a), 64'h0);
      write64(a_sched(0, 1), entry4(16'h0, 16'h0, 16'h0, entry_field(1, beam, 0)));
      write32(A_CTRL, RUN);
      tu_begin();
      tu_step(10'd0);
      wait_until(last_strobe + 60);
      clear_slot_error();
      tu_slot_run(10'd0);
      write64(a_codebook(0, w + 9), 64'h0123_4567_89AB_CDEF ^ codebook_word(FULL));
      write64(a_sched(0, 0), entry4(16'h0, 16'h0, 16'h0, entry_field(1, beam, 0)));
      write64(a_sched(0, 1), entry4(16'h0, 16'h0, 16'h0, entry_field(1, beam, 1)));
      tu_resume(20);
      tu_slot_run(10'd0);
      wait_frames_done();

      // the largest latch offset: a strobe after the frame but before
      // its latch pulse is dropped
      write32(a_panel(0, 16'h10), 32'd1023);
      tu_resume(20);
      tu_step(10'd0);
      tu_step(10'd0);
      wait_until(last_strobe + 4 * 1023);
      check_read(A_STATUS);
      write32(A_STATUS, 32'h0000_0100);
      write32(a_panel(0, 16'h10), 32'd240);
      tu_resume(20);
      tu_slot_run(10'd0);
      wait_frames_done();

      // maximum registers clear on any write
      for (int p = 0; p < PANELS; p++) begin
        check_read(a_lat_max(p));
        check_read(a_sweep_max(p));
        write32(a_lat_max(p), 32'h0);
        write32(a_sweep_max(p), rand32());
      end
      check_all_registers();

      codebook_collisions(beam);
      held_responses(A_CAL_T0, 16'h3000, rand32());
      check_read(16'h3000);
      held_responses(16'h3000, A_CAL_SLOPE, rand32());
      check_read(A_CAL_SLOPE);
      held_responses(a_panel(3, 16'h08), a_panel(3, 16'h10), 32'(rand_range(217, 1023)));
      check_read(a_panel(3, 16'h10));
      split_channels(1);
      split_channels(0);
      overlapping_reads();
      register_alias_sweep(beam);
    endtask

    // A second read address presented as soon as the first is taken, while
    // rready holds the first beat. The slave holds one read, so the second
    // address must wait until the first beat is taken, and each beat must
    // carry its own register.
    task automatic overlapping_reads();
      logic [15:0] addr [2];
      int          ar_sent;
      int          r_seen;
      int          steps;

      addr[0] = A_CAL_T0;
      addr[1] = A_CAL_SLOPE;
      write32(addr[0], rand32());
      write32(addr[1], rand32());
      ar_sent = 0;
      r_seen  = 0;
      steps   = 0;
      axi_lock();
      axi_step();
      while (r_seen < 2 && steps < axi_timeout) begin
        bit ar_hs;
        bit r_hs;
        s_axi_arvalid = ar_sent < 2;
        s_axi_araddr  = addr[ar_sent % 2];
        s_axi_rready  = steps >= 12;
        ar_hs = s_axi_arvalid && s_axi_arready;
        r_hs  = s_axi_rvalid && s_axi_rready;
        if (ar_hs && ar_sent == 1 && r_seen == 0)
          fail($sformatf("read 0x%04h taken while the read of 0x%04h is held", addr[1], addr[0]));
        if (r_hs) begin
          logic [31:0] value;
          logic [31:0] mask;
          logic [1:0]  expected;
          expected = model.read(addr[r_seen], value, edge_now());
          mask     = model.read_mask(addr[r_seen], edge_now());
          if (s_axi_rresp !== expected || ((s_axi_rdata ^ value) & mask) !== '0)
            fail($sformatf("overlapping read %0d of 0x%04h: %s 0x%08h, expected %s 0x%08h", r_seen,
                           addr[r_seen], resp_name(s_axi_rresp), s_axi_rdata, resp_name(expected), value));
        end
        axi_step();
        ar_sent += int'(ar_hs);
        r_seen  += int'(r_hs);
        steps++;
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b1;
      axi_unlock();
      if (r_seen < 2)
        fail($sformatf("overlapping reads of 0x%04h and 0x%04h: %0d responses", addr[0], addr[1], r_seen));
    endtask

    // Two writes whose beats on one channel, data or address, come well
    // ahead of those on the other. The slave may take the second early
    // beat at once or hold it off, but each write must land with its own
    // address and data.
    task automatic split_channels(bit data_first);
      logic [15:0] addr [2];
      logic [31:0] data [2];
      string       order;
      int          aw_sent;
      int          w_sent;
      int          b_seen;
      int          steps;

      order   = "address";
      if (data_first)
        order = "data";
      addr[0] = A_CAL_T0;
      addr[1] = A_CAL_SLOPE;
      data[0] = rand32();
      data[1] = rand32();
      aw_sent = 0;
      w_sent  = 0;
      b_seen  = 0;
      steps   = 0;
      axi_lock();
      axi_step();
      s_axi_bready = 1'b1;
      s_axi_wstrb  = 4'hF;
      while (b_seen < 2 && steps < axi_timeout) begin
        bit aw_hs;
        bit w_hs;
        bit b_hs;
        s_axi_awvalid = aw_sent < 2 && (!data_first || steps >= 8);
        s_axi_awaddr  = addr[aw_sent % 2];
        s_axi_wvalid  = w_sent < 2 && (data_first || steps >= 8);
        s_axi_wdata   = data[w_sent % 2];
        aw_hs = s_axi_awvalid && s_axi_awready;
        w_hs  = s_axi_wvalid && s_axi_wready;
        b_hs  = s_axi_bvalid && s_axi_bready;
        if (b_hs) begin
          logic [1:0] expected;
          expected = model.write(addr[b_seen], data[b_seen], 4'hF, edge_now());
          if (s_axi_bresp !== expected)
            fail($sformatf("write 0x%04h with %s beats first: %s, expected %s", addr[b_seen],
                           order, resp_name(s_axi_bresp), resp_name(expected)));
        end
        axi_step();
        aw_sent += int'(aw_hs);
        w_sent  += int'(w_hs);
        b_seen  += int'(b_hs);
        steps++;
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      axi_unlock();
      if (b_seen < 2)
        fail($sformatf("writes with %s beats first: %0d responses", order, b_seen));
      check_read(addr[0]);
      check_read(addr[1]);
    endtask

    // A read beat held by rready low keeps its payload while a write is
    // presented on the other channels, and the write's beat, held in turn
    // by bready, keeps its own. With reset_step set, rst_n is pulsed while
    // both wait, which must end the write with SLVERR and leave the read
    // beat as it was.
    task automatic held_responses(logic [15:0] read_addr, logic [15:0] write_addr,
                                  logic [31:0] write_data, int reset_step = -1);
      logic [31:0] read_value;
      logic [31:0] read_mask;
      logic [1:0]  read_expected;
      logic [1:0]  write_resp;
      logic [1:0]  write_expected;
      bit          r_seen;
      bit          r_done;
      bit          b_done;
      int          steps;
      int          aw_step;
      int          r_step;
      int          b_step;

      axi_lock();
      axi_step();
      s_axi_rready  = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_araddr  = read_addr;
      s_axi_arvalid = 1'b1;
      while (!(s_axi_arvalid && s_axi_arready))
        axi_step();
      axi_step();
      s_axi_arvalid = 1'b0;
      s_axi_awaddr  = write_addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = write_data;
      s_axi_wstrb   = 4'hF;
      s_axi_wvalid  = 1'b1;

      // rready rises after 12 aclk cycles and bready 6 cycles later
      r_seen  = 0;
      r_done  = 0;
      b_done  = 0;
      steps   = 0;
      aw_step = -1;
      r_step  = -1;
      b_step  = -1;
      while (!(r_done && b_done) && steps < axi_timeout) begin
        bit r_hs;
        bit b_hs;
        bit aw_hs;
        bit w_hs;
        r_hs  = s_axi_rvalid && s_axi_rready;
        b_hs  = s_axi_bvalid && s_axi_bready;
        aw_hs = s_axi_awvalid && s_axi_awready;
        w_hs  = s_axi_wvalid && s_axi_wready;
        if (s_axi_rvalid && !r_seen) begin
          r_seen        = 1;
          r_step        = steps;
          read_expected = model.read(read_addr, read_value, edge_now());
          read_mask     = model.read_mask(read_addr, edge_now());
        end
        if (r_hs && (s_axi_rresp !== read_expected || ((s_axi_rdata ^ read_value) & read_mask) !== '0))
          fail($sformatf("held read 0x%04h: %s 0x%08h, expected %s 0x%08h", read_addr,
                         resp_name(s_axi_rresp), s_axi_rdata, resp_name(read_expected), read_value));
        if (b_hs)
          write_resp = s_axi_bresp;
        if (aw_hs)
          aw_step = steps;
        if (b_hs)
          b_step = steps;
        axi_step();
        r_done = r_done || r_hs;
        b_done = b_done || b_hs;
        if (aw_hs)
          s_axi_awvalid = 1'b0;
        if (w_hs)
          s_axi_wvalid = 1'b0;
        steps++;
        if (reset_step >= 0 && steps == reset_step) begin
          if (!r_seen || b_done)
            fail("bench: rst_n before the read beat, or after the write's response");
          core_reset_assert();
        end
        if (reset_step >= 0 && steps == reset_step + 3)
          core_reset_release();
        s_axi_rready = steps >= 12;
        s_axi_bready = steps >= 18;
      end
      if (verbose)
        $display("edge %0d: read 0x%04h held, write 0x%04h taken at step %0d, rvalid from %0d, B at %0d",
                 edge_now(), read_addr, write_addr, aw_step, r_step, b_step);

      write_expected = (reset_step >= 0) ? SLVERR : model.write(write_addr, write_data, 4'hF, edge_now());
      if (!(r_done && b_done))
        fail($sformatf("held read 0x%04h and write 0x%04h: no response", read_addr, write_addr));
      else if (write_resp !== write_expected)
        fail($sformatf("write 0x%04h beside a held read: %s, expected %s", write_addr,
                       resp_name(write_resp), resp_name(write_expected)));
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_rready  = 1'b1;
      s_axi_bready  = 1'b1;
      axi_unlock();
    endtask

    // The high half of a word of the swept beam is sent at offsets across
    // the sweep. The frame of that sweep may carry either value of the word,
    // because the interface leaves the order of the sweep's reads open.
    // Every later frame must carry the new value.
    task automatic codebook_collisions(int beam);
      for (int a = 0; a < 14; a++)
        write64(a_sched(0, a), entry4(16'h0, 16'h0, 16'h0, entry_field(1, beam, 0)));
      write32(A_CTRL, RUN);
      tu_resume(20);
      for (int i = 0; i < 17; i++) begin
        int          offset;
        int          word;
        logic [63:0] value;
        offset = 4 * i - 8;
        word   = 32 * beam + (5 * i + 3) % 32;
        value  = codebook_word(FULL);
        wait_frames_done();
        write32(a_codebook(0, word), value[31:0]);
        tu_resume(40);
        alt_armed = offset < LATENCY + SWEEP_CYCLES - 1;
        alt_panel = 0;
        alt_word  = word;
        alt_value = value;
        fork
          tu_step(10'd0);
          begin
            wait_until(tu_next + offset);
            write32(a_codebook(0, word) + 16'd4, value[63:32]);
          end
        join
        alt_armed = 0;
        if (verbose)
          $display("edge %0d: codebook word %0d sent at edge %0d of the strobe, answered at edge %0d",
                   edge_now(), word, offset, last_b_edge - last_strobe);
      end
      tu_step(10'd0);
      wait_frames_done();
      $display("codebook writes across a sweep: %0d chip frames with the old word, %0d with the new",
               alt_old_seen, alt_new_seen);
    endtask

    // Every register offset is written with all ones and all zeros, and
    // every register is read after each write. Registers that a write
    // clears come last, so that they still hold a value while the others
    // are written.
    task automatic register_alias_sweep(int beam);
      logic [15:0] targets  [$];
      logic [15:0] clearing [$];
      logic [15:0] holes    [$];

      // a sweep and an overrun on every panel, a slot error, a position
      for (int p = 1; p < PANELS; p++) begin
        load_beam(p, 5, MIXED);
        for (int k = 0; k < ROWS; k++)
          load_row(p, k, MIXED);
      end
      for (int a = 0; a < 14; a++)
        write64(a_sched(0, a), (a > 1) ? 64'h0 :
                entry4(entry_field(1, 5, 2), entry_field(1, 5, 1), entry_field(1, 5, 0),
                       entry_field(1, beam, 0)));
      write32(A_CTRL, RUN);
      wait_frames_done();
      tu_resume(20);
      while (tu_symbol != 0)
        tu_step(10'd0);
      tu_step(10'd0, 64);
      tu_step(10'd0);
      tu_symbol = 0;
      tu_step(10'd0);
      tu_step(10'd0);
      wait_frames_done();

      // values that differ from reset and from both patterns
      write32(A_CTRL, SWAP_REQ);
      write32(A_SCHED_LEN, 32'h0000_0B05);
      write32(A_CAL_T0, 32'(rand_range(1, 1022)));
      write32(A_CAL_SLOPE, 32'(rand_range(1, 131070)));
      for (int p = 0; p < PANELS; p++) begin
        for (int r = 0; r < 16'h10; r += 4)
          write32(a_panel(p, r), rand32());
        write32(a_panel(p, 16'h10), 32'(rand_range(217, 1022)));
      end
      check_all_registers();
      if (model.overrun != 4'hF || !model.slot_err || model.position == '0)
        fail("bench: register sweep starts without overruns, a slot error or a position");

      for (int a = 0; a < 16'h200; a += 4) begin
        if (!model.is_register(16'(a)))
          holes.push_back(16'(a));
        else if (a == 16'h008 || (a >= 16'h040 && a < 16'h080 && a[2]))
          clearing.push_back(16'(a));
        else
          targets.push_back(16'(a));
      end
      targets = {targets, clearing};

      // holes in the register space
      foreach (holes[i])
        write32(holes[i], 32'hFFFF_FFFF);
      check_all_registers();
      foreach (holes[i])
        write32(holes[i], 32'h0000_0000);
      check_all_registers();

      // every register
      foreach (targets[i]) begin
        write32(targets[i], 32'hFFFF_FFFF);
        check_all_registers();
        write32(targets[i], 32'h0000_0000);
        check_all_registers();
      end

      // SCHED_LEN refuses both patterns, so a legal length goes to every
      // other offset as well
      foreach (targets[i])
        if (targets[i] != A_SCHED_LEN) begin
          write32(targets[i], 32'h0000_1111);
          check_read(A_SCHED_LEN);
        end
      check_all_registers();
    endtask

    // --------------------------------------------------------------------------
    // Walker: lengths, swaps, dropped and early strobes
    // --------------------------------------------------------------------------
    task automatic test_schedule();
      int          beams [2][6];
      logic [63:0] entry;
      longint      t;

      setup_panels(250);
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 6; i++) begin
          beams[p][i] = (7 * i + 3 * p) % 32;
          load_beam(p, beams[p][i], MIXED);
        end
        for (int k = 0; k < ROWS; k++)
          load_row(p, k, MIXED);
      end

      // every entry of both banks, sweeping now and then
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 56; a++) begin
          entry = '0;
          if (a % 14 == 0 || rand32() % 5 == 0)
            entry[15:0] = entry_field(1, beams[0][rand_range(0, 5)], small_backoff());
          if (rand32() % 4 == 0)
            entry[31:16] = entry_field(1, beams[1][rand_range(0, 5)], small_backoff());
          write64(a_sched(b, a), entry);
        end
      write32(A_SCHED_LEN, 32'h0000_0102);
      write32(A_CTRL, RUN);

      // bank 0, slot 0: a new length for bank 1 and a swap request
      tu_begin();
      tu_step(10'd0);
      wait_until(last_strobe + 40);
      clear_slot_error();
      write32(A_SCHED_LEN, 32'h0000_0302);
      write32(A_CTRL, RUN | SWAP_REQ);
      position_slot();
      check_read(A_STATUS);

      // bank 0, slot 1: no wrap yet
      position_slot();
      check_read(A_STATUS);

      // bank 1 for three slots; a request withdrawn before the wrap
      position_slot();
      check_read(A_STATUS);
      write32(A_CTRL, RUN | SWAP_REQ);
      check_read(A_CTRL);
      write32(A_CTRL, RUN);
      check_read(A_CTRL);
      position_slot();
      position_slot();
      position_slot();
      check_read(A_STATUS);

      // a dropped strobe: tu_slot comes at symbol 12
      for (int s = 0; s < 14; s++) begin
        if (s == 7) begin
          tu_symbol++;
          tu_next += 64;
        end else begin
          tu_step(10'd0);
          wait_until(last_strobe + 20);
          check_read(A_POSITION);
        end
      end
      tu_step(10'd0);
      wait_until(last_strobe + 20);
      check_read(A_STATUS);
      write32(A_STATUS, 32'h0000_0F00);
      check_read(A_STATUS);
      write32(A_STATUS, 32'h0000_0008);
      check_read(A_STATUS);

      // an early tu_slot at symbol 5
      for (int s = 1; s < 5; s++)
        tu_step(10'd0);
      tu_symbol = 0;
      tu_step(10'd0);
      wait_until(last_strobe + 20);
      check_read(A_STATUS);
      check_read(A_POSITION);
      clear_slot_error();

      // a wrap from symbol 13 without tu_slot
      for (int s = 1; s < 14; s++)
        tu_step(10'd0);
      wait_frames_done();
      tu_resume(4);
      strobe_at(tu_next, 0, 10'd0);
      tu_symbol = 1;
      tu_next   = last_strobe + 1100;
      wait_until(last_strobe + 20);
      check_read(A_STATUS);
      check_read(A_POSITION);
      clear_slot_error();
      while (tu_symbol != 0)
        tu_step(10'd0);

      // host writes to the active bank around the walker's read, in each
      // bank, then back to the first
      write_bank_collisions(beams[0][4]);
      for (int i = 0; i < 2; i++) begin
        bit bank;
        bank = model.active_bank;
        write32(A_CTRL, RUN | SWAP_REQ);
        do
          tu_slot_run(10'd0);
        while (model.active_bank == bank);
        if (i == 0)
          write_bank_collisions(beams[0][3]);
      end

      // chip address bytes rewritten in mid-frame, and the latch offset
      // lowered below the lane count before the latch
      wait_frames_done();
      write32(a_panel(0, 16'h10), 32'd270);
      begin
        int address;
        address = 14 * model.slot_next();
        write64(a_sched(model.active_bank, address + 0),
                entry4(16'h0, 16'h0, 16'h0, entry_field(1, beams[0][0], 1)));
        write64(a_sched(model.active_bank, address + 1),
                entry4(16'h0, 16'h0, 16'h0, entry_field(1, beams[0][1], 0)));
      end
      tu_resume(20);
      tu_step(10'd0, 1110);
      wait_until(last_strobe + START_MAX + 4);
      wait_until(cur_start[0] + 4 * 75);
      write32(a_panel(0, 16'h00), rand32());
      write32(a_panel(0, 16'h0C), rand32());
      wait_until(cur_start[0] + 4 * 240);
      write32(a_panel(0, 16'h10), 32'd220);
      tu_step(10'd0);
      wait_until(last_strobe + 60);
      check_read(A_STATUS);
      while (tu_symbol != 0)
        tu_step(10'd0);

      // an overrun away from symbol 0
      wait_frames_done();
      begin
        int address;
        address = 14 * model.slot_next();
        write64(a_sched(model.active_bank, address + 0),
                entry4(16'h0, 16'h0, entry_field(1, beams[1][2], 0), 16'h0));
        write64(a_sched(model.active_bank, address + 1),
                entry4(16'h0, 16'h0, entry_field(1, beams[1][3], 2), 16'h0));
      end
      tu_resume(20);
      tu_step(10'd0, 300);
      tu_step(10'd0);
      wait_until(last_strobe + 20);
      check_read(A_STATUS);
      while (tu_symbol != 0)
        tu_step(10'd0);

      // RUN cleared: the next tu_slot and every later strobe issue nothing
      write32(A_CTRL, 32'h0);
      tu_slot_run(10'd0);
      check_read(A_STATUS);
      check_read(A_POSITION);
      write32(A_CTRL, RUN);
      tu_slot_run(10'd0);
      wait_frames_done();
      check_read(A_STATUS);
      check_read(A_POSITION);

      active_length_change();
      swap_request_before_run();

      // eighteen slots, the largest length, reached through a swap
      begin
        int          bank;
        logic [31:0] lengths;
        bank = model.active_bank ? 0 : 1;
        for (int a = 0; a < 14 * 18; a++) begin
          entry = '0;
          if (a == 0)
            entry[31:16] = entry_field(1, beams[1][4], 2);
          if (a == 14 * 17)
            entry[15:0] = entry_field(1, beams[0][5], 3);
          write64(a_sched(bank, a), entry);
        end
        lengths = {19'b0, model.len[1], 3'b0, model.len[0]};
        if (bank == 0)
          lengths[4:0] = 5'd18;
        else
          lengths[12:8] = 5'd18;
        write32(A_SCHED_LEN, lengths);
        write32(A_CTRL, RUN | SWAP_REQ);
      end
      tu_resume(20);
      while (tu_symbol != 0)
        tu_step(10'd0);
      do
        position_slot();
      while (model.active_bank != (model.len[0] == 5'd18 ? 0 : 1));
      for (int slot = 1; slot <= 18; slot++)
        position_slot();
      wait_frames_done();
      check_read(A_STATUS);
    endtask

    task automatic set_length(int bank, int length);
      logic [4:0] lengths [2];
      lengths       = model.len;
      lengths[bank] = 5'(length);
      write32(A_SCHED_LEN, {19'b0, lengths[1], 3'b000, lengths[0]});
    endtask

    // The active bank's length is read at each slot wrap, so a new length
    // written in slot 0 leaves the slots before the next wrap as they were.
    task automatic active_length_change();
      int bank;
      bank = model.active_bank;
      for (int a = 0; a < 42; a++)
        if (a % 14 != 0)
          write64(a_sched(bank, a), 64'h0);
      wait_frames_done();
      tu_resume(20);
      while (tu_symbol != 0)
        tu_step(10'd0);

      // two slots, then three from the wrap after slot 1
      set_length(bank, 2);
      do
        position_slot();
      while (model.slot != 0 || model.slot_len != 2);
      set_length(bank, 3);
      repeat (3)
        position_slot();

      // three slots, then one from the wrap after slot 2
      while (model.slot != 0 || model.slot_len != 3)
        position_slot();
      set_length(bank, 1);
      repeat (3)
        position_slot();
      check_read(A_STATUS);
    endtask

    // SWAP_REQ written while RUN is 0 waits for the first wrap after RUN
    // takes effect
    task automatic swap_request_before_run();
      bit bank;
      bank = model.active_bank;
      write32(A_CTRL, 32'h0);
      tu_slot_run(10'd0);
      write32(A_CTRL, SWAP_REQ);
      check_read(A_STATUS);
      write32(A_CTRL, RUN | SWAP_REQ);
      check_read(A_CTRL);
      position_slot();
      check_read(A_STATUS);
      position_slot();
      check_read(A_STATUS);
      if (model.active_bank == bank)
        fail("bench: no bank swap after RUN was set with SWAP_REQ");
    endtask

    // one slot, reading POSITION after every strobe
    task automatic position_slot();
      do begin
        tu_step(10'd0);
        wait_until(last_strobe + 20);
        check_read(A_POSITION);
      end while (tu_symbol != 0);
    endtask

    // The high half of a schedule word is sent near a strobe, at offsets that
    // bracket the walker's read; the word is used later in the same slot. The
    // entry read at the strobe sweeps panel 0 and the target's old entry does
    // not, so a read that returned the target's word would drop a frame.
    task automatic write_bank_collisions(int beam);
      for (int d = -12; d <= 5; d++) begin
        int          first;
        int          target;
        logic [63:0] value;
        wait_frames_done();
        first  = 14 * model.slot_next();
        target = first + 9;
        value  = entry4(16'h0, 16'h0, 16'h0, entry_field(1, beam, rand_range(0, 3)));
        write64(a_sched(model.active_bank, first),
                entry4(16'h0, 16'h0, 16'h0, entry_field(1, beam, rand_range(0, 3))));
        write64(a_sched(model.active_bank, target), 64'h0);
        write32(a_sched(model.active_bank, target), value[31:0]);
        tu_resume(40);
        if ((tu_next + d) % 2 != 0)
          tu_next++;
        fork
          tu_step(10'd0);
          begin
            wait_until(tu_next + d);
            write32(a_sched(model.active_bank, target) + 16'd4, value[63:32]);
          end
        join
        if (verbose)
          $display("edge %0d: schedule write taken at edge %0d and answered at edge %0d of the strobe",
                   edge_now(), last_aw_edge - last_strobe, last_b_edge - last_strobe);
        while (tu_symbol != 0)
          tu_step(10'd0);
      end
    endtask

    // --------------------------------------------------------------------------
    // Host writes and refresh rows that meet a sweep
    // --------------------------------------------------------------------------
    task automatic test_collisions();
      int beam [PANELS];

      setup_panels(250);
      write32(A_CAL_T0, 32'd300);
      write32(A_CAL_SLOPE, 32'd900);
      load_library(MIXED);
      for (int p = 0; p < PANELS; p++) begin
        beam[p] = rand_range(0, 31);
        load_beam(p, beam[p], MIXED);
      end
      load_set(0, MIXED);
      for (int a = 0; a < 14; a++)
        write64(a_sched(0, a), {entry_field(1, beam[3], 0), entry_field(1, beam[2], 1),
                                entry_field(1, beam[1], 2), entry_field(1, beam[0], 3)});
      write32(A_CTRL, RUN);
      tu_begin();
      tu_step(10'd0);
      wait_until(last_strobe + 60);
      clear_slot_error();

      // maximum registers cleared across the update of a sweep
      clears_kept    = 0;
      clears_applied = 0;
      for (int offset = -16; offset <= 64; offset++)
        clear_across_sweep(0, (offset + 16) % PANELS, offset);
      for (int offset = -16; offset <= 64; offset++)
        clear_across_sweep(1, (offset + 16) % PANELS, offset);
      $display("maximum register clears across a sweep: %0d kept the new value, %0d cleared it",
               clears_kept, clears_applied);

      // codebook words of every panel and bank pair across the row reads
      for (int pair = 0; pair < 2; pair++)
        for (int offset = -14; offset <= 33; offset++) begin
          int group;
          group = (offset + 14) / 4;
          codebook_word_across_sweep((group + offset + 14) % PANELS, beam, pair, offset);
        end
      tu_step(10'd0);
      wait_frames_done();

      // refresh rows behind the row reads of a sweep, in both cycle parities
      refresh_across_sweeps(beam);

      // CAL_BUSY read across the end of a pass
      wait_frames_done();
      for (int offset = PASS_START + PASS_PAIRS - 24; offset <= PASS_START + PASS_PAIRS + 40; offset++)
        busy_at_pass_end(offset);
      write32(A_CTRL, RUN);

      wait_frames_done();
      check_all_registers();
    endtask

    // A write to LAT_MAX or SWEEP_MAX of a sweeping panel at a given offset
    // from the strobe. Where the clear meets the update of the sweep the
    // order is left open, so the register then holds 0 or the new value. A
    // write answered before the strobe must leave the new value, and one
    // taken after the registers of the sweep are read elsewhere (edge 60)
    // must leave 0.
    task automatic clear_across_sweep(bit sweep_register, int p, int offset);
      logic [15:0] addr;
      logic [7:0]  updated;
      logic [31:0] data;
      logic [1:0]  resp;
      bit          done;
      longint      t;
      string       name;

      addr    = sweep_register ? a_sweep_max(p) : a_lat_max(p);
      updated = sweep_register ? 8'(SWEEP_CYCLES) : 8'(LATENCY);
      name    = $sformatf("%s%0d", sweep_register ? "SWEEP_MAX" : "LAT_MAX", p);

      wait_frames_done();
      tu_resume(40);
      if ((tu_next + offset) % 2 != 0)
        tu_next++;
      t = tu_next;
      fork
        tu_step(10'd0);
        begin
          wait_until(t + offset);
          axi_write_raw(addr, rand32(), 4'hF, resp, done);
        end
      join
      wait_frames_done();
      if (!done || resp !== OKAY)
        fail($sformatf("%s write at edge %0d of the strobe: done %0d response %s", name, offset,
                       done, resp_name(resp)));

      axi_read_raw(addr, data, resp, done);
      if (verbose)
        $display("edge %0d: %s write taken at edge %0d and answered at edge %0d of the strobe, then 0x%08h",
                 edge_now(), name, last_aw_edge - t, last_b_edge - t, data);
      if (!done || resp !== OKAY)
        fail($sformatf("%s read: done %0d response %s", name, done, resp_name(resp)));
      else if (last_b_edge <= t && data !== 32'(updated))
        fail($sformatf("%s 0x%08h after a write answered before the strobe, expected %0d", name,
                       data, updated));
      else if (last_aw_edge >= t + 60 && data !== 32'h0)
        fail($sformatf("%s 0x%08h after a write taken at edge %0d of the strobe, expected 0", name,
                       data, last_aw_edge - t));
      else if (data !== 32'(updated) && data !== 32'h0)
        fail($sformatf("%s 0x%08h after a write at edge %0d of the strobe, expected 0 or %0d", name,
                       data, offset, updated));

      if (data === 32'h0)
        clears_applied++;
      else
        clears_kept++;
      if (sweep_register)
        model.sweep_max[p] = data[7:0];
      else
        model.lat_max[p] = data[7:0];
    endtask

    // The high half of a codebook word of the swept beam, on one panel and
    // one bank pair (weight rows of one parity), at an offset from the strobe.
    // The frame of that sweep may carry either value of the word, and every
    // later frame must carry the new one.
    task automatic codebook_word_across_sweep(int p, int beam [PANELS], int pair, int offset);
      int          word;
      logic [63:0] value;
      word  = 32 * beam[p] + 4 * rand_range(0, 7) + 2 * pair + rand_range(0, 1);
      value = codebook_word(FULL);
      wait_frames_done();
      write32(a_codebook(p, word), value[31:0]);
      tu_resume(40);
      if ((tu_next + offset) % 2 != 0)
        tu_next++;
      alt_armed = 1;
      alt_panel = p;
      alt_word  = word;
      alt_value = value;
      fork
        tu_step(10'd0);
        begin
          wait_until(tu_next + offset);
          write32(a_codebook(p, word) + 16'd4, value[63:32]);
        end
      join
      alt_armed = 0;
      if (verbose)
        $display("edge %0d: panel %0d codebook word %0d taken at edge %0d and answered at edge %0d of the strobe",
                 edge_now(), p, word, last_aw_edge - last_strobe, last_b_edge - last_strobe);
    endtask

    // Panel p sweeps at symbol 2 + p, while the pass sends the pairs of that
    // panel, so its refresh rows complete beside the sweep's row reads. The
    // symbols after symbol 0 come one cycle later in every other slot. Each
    // slot swaps to the set of the pass before, so its sweeps read back the
    // rows that the pass wrote.
    task automatic refresh_across_sweeps(int beam [PANELS]);
      longint t;
      for (int a = 0; a < 14; a++) begin
        logic [63:0] entry;
        entry = '0;
        if (a >= 2 && a <= 5)
          entry[16 * (a - 2) +: 16] = entry_field(1, beam[a - 2], small_backoff());
        write64(a_sched(0, a), entry);
      end
      write32(A_CTRL, RUN | CAL_EN);
      wait_frames_done();
      tu_resume(20);
      while (tu_symbol != 0)
        tu_step(10'd0);

      t = tu_next;
      for (int slot = 0; slot < 4; slot++) begin
        strobe_at(t, 1, 10'(rand_range(250, 450)));
        if (slot == 0) begin
          wait_until(t + 40);
          clear_slot_error();
        end
        for (int s = 1; s < 14; s++)
          strobe_at(t + 64 * s + slot % 2, 0, 10'd0);
        wait_until(t + 64 * 13 + 60);
        check_read(A_STATUS);
        t += 1100;
      end
      write32(A_CTRL, RUN);
      tu_symbol = 0;
      tu_next   = t;
    endtask

    // STATUS read at an offset from a tu_slot strobe that starts a pass. The
    // last pair is sent no earlier than in the pass's last read cycle, so a
    // read answered within 16 cycles of that cycle must show CAL_BUSY.
    task automatic busy_at_pass_end(int offset);
      logic [31:0] data;
      logic [1:0]  resp;
      bit          done;
      longint      t;
      write32(A_CTRL, CAL_EN);
      t = edge_now() + 20;
      if (t < last_strobe + 64)
        t = last_strobe + 64;
      if ((t + offset) % 2 != 0)
        t++;
      strobe_at(t, 1, 10'(rand_range(0, 1023)));
      wait_until(t + offset);
      axi_read_raw(A_STATUS, data, resp, done);
      if (verbose)
        $display("edge %0d: STATUS 0x%08h answered at edge %0d of the tu_slot strobe", edge_now(), data,
                 edge_now() - t);
      if (!done || resp !== OKAY)
        fail($sformatf("STATUS read at the end of a pass: done %0d response %s", done, resp_name(resp)));
      else if (edge_now() <= t + PASS_START + PASS_PAIRS - 1 + 16 && !data[5])
        fail($sformatf("CAL_BUSY 0 at edge %0d of a tu_slot strobe, before 16 cycles after the pass's last read",
                       edge_now() - t));
      wait_until(t + PASS_START + PASS_PAIRS + 64);
      check_read(A_STATUS);
    endtask

    // --------------------------------------------------------------------------
    // Core reset at each lane divider phase in a frame, then a scan shift
    // --------------------------------------------------------------------------
    task automatic test_lanephase();
      int beam [PANELS];

      for (int p = 0; p < PANELS; p++) begin
        beam[p] = rand_range(0, 31);
        load_beam(p, beam[p], MIXED);
      end
      load_set(0, MIXED);
      write64(a_sched(0, 0), {entry_field(1, beam[3], 1), entry_field(1, beam[2], 0),
                              entry_field(1, beam[1], 2), entry_field(1, beam[0], 1)});
      for (int a = 1; a < 14; a++)
        write64(a_sched(0, a), 64'h0);

      // in the frame data, then with fe_latch high, then both at the
      // shortest reset
      for (int i = 0; i < 12; i++) begin
        int     phase;
        int     length;
        bit     at_latch;
        longint frame;
        phase    = i % 4;
        at_latch = (i / 4 == 1) || (i >= 8 && phase >= 2);
        length   = (i < 8) ? 24 : 4;
        write32(A_CTRL, RUN);
        tu_begin();
        tu_step(10'd0);
        wait_until(last_strobe + START_MAX + 4);
        frame = cur_start[0];
        if (at_latch)
          wait_until(frame + 4 * longint'(model.latch_offset[0]) + phase - 1);
        else
          wait_until(frame + 4 * (30 + 7 * i) + phase - 1);
        core_reset_assert();
        cycles(length);
        core_reset_release();
        wait_core_ready();
        if (i % 4 == 3)
          check_all_registers();
        else
          check_read(A_CTRL);
      end

      // memories kept through a scan shift
      shift_retention();
    endtask

    // The bus writes the inverse of loaded words during a shift. Every
    // loaded word is then read back through the frames: the beams and set 0
    // in slot 0, the library through the pass of slot 0 and the sweeps of
    // slot 1, and both banks by the commands of the two slots. Set 1 is not
    // loaded, because after a reset only a refresh pass can make it active.
    task automatic shift_retention();
      int          beams [PANELS][2];
      logic [63:0] entry;
      longint      t;
      bit          set;

      for (int p = 0; p < PANELS; p++) begin
        beams[p][0] = rand_range(0, 15);
        beams[p][1] = rand_range(16, 31);
        load_beam(p, beams[p][0], LARGE);
        load_beam(p, beams[p][1], LARGE);
      end
      load_set(0, MIXED);
      load_library(SMALL);

      // Symbols 0 and 1 of each bank sweep every panel, the rest none. A
      // small backoff keeps a changed word from rounding away.
      for (int bank = 0; bank < 2; bank++)
        for (int a = 0; a < 14; a++) begin
          for (int p = 0; p < PANELS; p++)
            entry[16 * p +: 16] = entry_field(a < 2, beams[p][(a + bank) % 2],
                                              a < 2 ? rand_range(0, 2) : rand_range(0, 15));
          write64(a_sched(bank, a), entry);
        end

      // The shift outlasts the longest chain (about 2,250 flops), so that in a
      // netlist with scan chains every flop holds scan data when it ends.
      shift_mode_clocks(2500, beams);
      check_all_registers();

      // Register state is undefined after test mode, so a reset in
      // functional mode gives the active bank and set their reset values.
      core_reset_pulse(4);
      wait_core_ready();
      tu_symbol = 0;
      check_all_registers();

      // f = 0.5, so that both library points reach the corrections
      write32(A_CAL_T0, 32'd300);
      write32(A_CAL_SLOPE, 32'd1024);
      write32(A_CTRL, RUN | CAL_EN);
      tu_begin();
      t = tu_next;
      tu_step(10'd332);
      set = model.cal_set;
      wait_until(t + 60);
      write32(A_CTRL, RUN | CAL_EN | SWAP_REQ);
      tu_slot_run(10'd0);
      tu_slot_run(10'd332);
      wait_frames_done();
      check_all_registers();
      if (model.active_bank != 1 || model.cal_set == set)
        fail("bench: the readback missed bank 1 or the refreshed set");
    endtask

    // A write on the pins that nothing checks or models. In a netlist with
    // scan chains the slave's flops shift and never answer, so each transfer
    // gives up after 40 aclk cycles.
    task automatic write32_unchecked(logic [15:0] addr, logic [31:0] data);
      int steps;
      axi_lock();
      axi_step();
      s_axi_awaddr  = addr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_wvalid  = 1'b1;
      s_axi_bready  = 1'b1;
      steps         = 0;
      while (!s_axi_bvalid && steps < 40) begin
        bit aw_hs;
        bit w_hs;
        aw_hs = s_axi_awvalid && s_axi_awready;
        w_hs  = s_axi_wvalid && s_axi_wready;
        axi_step();
        if (aw_hs)
          s_axi_awvalid = 1'b0;
        if (w_hs)
          s_axi_wvalid = 1'b0;
        steps++;
      end
      axi_step();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      axi_unlock();
    endtask

    task automatic write64_unchecked(logic [15:0] addr, logic [63:0] value);
      write32_unchecked(addr, value[31:0]);
      write32_unchecked(addr + 16'd4, value[63:32]);
    endtask

    // The inverse of loaded words in every kind of memory: a word of each
    // beam of each panel, one row of set 0, an entry of each bank and a word
    // of each library point. None may land in test mode.
    task automatic shift_writes(int beams [PANELS][2]);
      int p;
      int row;
      int word;
      for (p = 0; p < PANELS; p++)
        for (int i = 0; i < 2; i++) begin
          word = 32 * beams[p][i] + rand_range(0, 31);
          write64_unchecked(a_codebook(p, word), ~model.codebook[p][word]);
        end

      p   = rand_range(0, 3);
      row = rand_range(0, 15);
      for (int j = 0; j < 4; j++) begin
        logic [63:0] word_value;
        word_value = {8'h00, model.calstore[p][row][2 * j + 1], 8'h00, model.calstore[p][row][2 * j]};
        write64_unchecked(a_calstore(p, 4 * row + j), ~word_value);
      end

      for (int bank = 0; bank < 2; bank++) begin
        word = rand_range(0, 13);
        write64_unchecked(a_sched(bank, word), ~model.sched[bank][word]);
      end
      for (int point = 0; point < 2; point++) begin
        word = rand_range(0, 255);
        write64_unchecked(a_library(point, word), ~model.cal_library[point][word]);
      end
    endtask

    // Test mode starts with scan_en alone high, which must hold the memory
    // enables on its own, then a capture phase, and then shifts. In shift mode
    // clk_lane is clk and every clock gate is open, so fe_clk must be clk
    // inverted. The bus writes the memories in all three phases. Test mode ends
    // with a capture phase under both resets, which the synchronizers' bypass
    // applies at once, so that every scan flop of a netlist is reset before
    // functional mode, and the model then forgets every register.
    task automatic shift_mode_clocks(int count, int beams [PANELS][2]);
      int rises [PANELS];

      wait_frames_done();
      @(negedge clk);
      quiet_from = edge_now();
      quiet_to   = 64'sh7FFF_FFFF_FFFF_FFFF;
      scan_en    = 1'b1;
      scan_in    = 8'h00;
      cycles(4);
      shift_writes(beams);
      @(negedge clk);
      test_mode  = 1'b1;
      scan_en    = 1'b0;
      cycles(4);
      shift_writes(beams);
      scan_en = 1'b1;
      cycles(4);

      fork
        shift_writes(beams);

        // fe_clk low while clk is high, high while clk is low
        begin
          #(period / 4.0);
          rises = rise_total;
          for (int i = 0; i < count; i++) begin
            @(posedge clk);
            #(period / 4.0);
            if (fe_clk !== 4'b0000)
              fail($sformatf("shift mode: fe_clk %b while clk is high", fe_clk));
            @(negedge clk);
            #(period / 4.0);
            if (fe_clk !== 4'b1111)
              fail($sformatf("shift mode: fe_clk %b while clk is low", fe_clk));
          end
          for (int p = 0; p < PANELS; p++)
            if (rise_total[p] - rises[p] != count)
              fail($sformatf("shift mode: %0d fe_clk rising edges of panel %0d in %0d clk cycles",
                             rise_total[p] - rises[p], p, count));
        end
      join
      if (verbose)
        $display("edge %0d: shift mode of %0d cycles ends", edge_now(), edge_now() - quiet_from);

      // back to functional mode under both resets
      @(negedge clk);
      scan_en = 1'b0;
      core_reset_assert();
      quiet_to = edge_now();
      axi_reset_assert();
      cycles(4);
      test_mode = 1'b0;

      // Register state is undefined in test mode, so the resets' bounds on
      // the AXI outputs count from the return to functional mode.
      axi_fall  = edge_now();
      core_fall = edge_now();
      cycles(8);
      core_reset_release();
      axi_reset_release();
      wait_core_ready();
      tu_symbol = 0;
      model.forget_registers();
    endtask

    // --------------------------------------------------------------------------
    // Resets in traffic and across one AXI-to-core transfer
    // --------------------------------------------------------------------------

    // high half of a spare codebook word with a reset at a given cycle of it
    task automatic transfer_with_reset(int word, int offset, int kind);
      logic [63:0] value;
      logic [1:0]  resp;
      bit          done;
      longint      begin_edge;
      int          w;
      w     = 32 * spare_beam + word;
      value = codebook_word(MIXED);
      write32(a_codebook(0, w), value[31:0]);
      axi_step();
      begin_edge = edge_now();
      fork
        axi_write_raw(a_codebook(0, w) + 16'd4, value[63:32], 4'hF, resp, done);
        begin
          wait_until(begin_edge + offset);
          @(negedge clk);
          apply_resets(kind);
        end
      join

      model.held_valid = 0;
      if (verbose)
        $display("edge %0d: write with reset kind %0d at offset %0d: done %0d response %b, taken at %0d, answered at %0d",
                 edge_now(), kind, offset, done, resp, last_aw_edge - begin_edge, last_b_edge - begin_edge);
      if (!done) begin
        if (kind == 0)
          fail($sformatf("write at reset offset %0d: no response", offset));
        spare_unknown[word] = 1;
        model.codebook_known[0][w] = 0;
      end else if (resp === OKAY) begin
        model.codebook[0][w]       = value;
        model.codebook_known[0][w] = 1;
        spare_unknown[word]        = 0;
      end else if (resp === SLVERR) begin
        spare_unknown[word]        = 1;
        model.codebook_known[0][w] = 0;
      end else begin
        fail($sformatf("write at reset offset %0d: response %b", offset, resp));
      end
      if (kind != 1)
        wait_core_ready();
      cycles(6);
    endtask

    // kind 0: rst_n for 4 clk cycles, 1: s_axi_aresetn for 4 s_axi_aclk
    // cycles, 2: both from the same edge
    task automatic apply_resets(int kind);
      if (kind == 0 || kind == 2)
        core_reset_assert();
      if (kind == 1 || kind == 2)
        axi_reset_assert_now();
      cycles(4);
      if (kind == 0 || kind == 2)
        core_reset_release();
      cycles(4);
      if (kind == 1 || kind == 2)
        axi_reset_release_now();
    endtask

    task automatic axi_reset_release_now();
      s_axi_aresetn  = 1'b1;
      axi_release_e0 = edge_now() + (s_axi_aclk ? 2 : 1);
    endtask

    // AXI reset at the current falling edge, without moving to an aclk phase
    task automatic axi_reset_assert_now();
      s_axi_aresetn = 1'b0;
      axi_fall      = edge_now();
      axi_reset_count++;
      model.axi_reset();
    endtask

    task automatic read_with_reset(int offset, int kind);
      logic [31:0] data;
      logic [1:0]  resp;
      bit          done;
      longint      begin_edge;
      logic [31:0] value;
      value = 32'(rand_range(1, 1023));
      write32(A_CAL_T0, value);
      axi_step();
      begin_edge = edge_now();
      fork
        axi_read_raw(A_CAL_T0, data, resp, done);
        begin
          wait_until(begin_edge + offset);
          @(negedge clk);
          apply_resets(kind);
        end
      join
      if (verbose)
        $display("edge %0d: read with reset kind %0d at offset %0d: done %0d response %b data 0x%08h",
                 edge_now(), kind, offset, done, resp, data);
      if (!done && kind == 0)
        fail($sformatf("read at reset offset %0d: no response", offset));
      else if (!done)
        ;
      else if (kind == 1 && (resp !== OKAY || data !== value))
        fail($sformatf("read at AXI reset offset %0d: %b with 0x%08h, expected OKAY with 0x%08h",
                       offset, resp, data, value));
      else if (resp === OKAY && data !== value && data !== 32'h0)
        fail($sformatf("read at reset offset %0d: OKAY with 0x%08h, expected 0x%08h or 0", offset,
                       data, value));
      else if (resp !== OKAY && resp !== SLVERR)
        fail($sformatf("read at reset offset %0d: response %b", offset, resp));
      if (kind != 1)
        wait_core_ready();
      cycles(6);
    endtask

    // a register write cut by an AXI reset either lands or does not, and
    // nothing else changes
    task automatic register_write_with_reset(int offset);
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [1:0]  resp;
      bit          done;
      longint      begin_edge;
      old_value = {15'b0, model.cal_slope};
      new_value = {15'b0, 17'(rand32())};
      axi_step();
      begin_edge = edge_now();
      fork
        axi_write_raw(A_CAL_SLOPE, new_value, 4'hF, resp, done);
        begin
          wait_until(begin_edge + offset);
          @(negedge clk);
          apply_resets(1);
        end
      join
      axi_read_raw(A_CAL_SLOPE, data, resp, done);
      if (data !== old_value && data !== new_value)
        fail($sformatf("CAL_SLOPE 0x%08h after an AXI reset at write offset %0d, expected 0x%08h or 0x%08h",
                       data, offset, old_value, new_value));
      model.cal_slope = data[16:0];
      check_all_registers();
    endtask

    // transfer presented while a reset is still applied; it must be taken
    // as soon as the slave may take it
    task automatic first_access_after(int kind);
      logic [31:0] data;
      logic [1:0]  resp;
      bit          done;
      axi_read_raw(A_ID, data, resp, done);
      if (!done || resp !== OKAY || data !== ID_VALUE)
        fail($sformatf("first read after reset: done %0d response %b data 0x%08h", done, resp, data));
      if (verbose)
        $display("edge %0d: first read after reset kind %0d, presented %0d taken %0d, core release %0d, AXI release %0d",
                 edge_now(), kind, last_ar_present, last_ar_edge, core_release_e0, axi_release_e0);
      if (kind == 0 && last_ar_edge < core_release_e0 + 18)
        fail($sformatf("first read after rst_n taken at edge %0d after release, before the core left reset",
                       last_ar_edge - core_release_e0));
      if (kind == 0 && last_ar_edge > core_release_e0 + 22 && last_ar_present < core_release_e0 + 18)
        fail($sformatf("first read after rst_n taken at edge %0d after release, expected at most 22",
                       last_ar_edge - core_release_e0));
      // aclk edges 1, 2 and 3 after the first one that samples the pin high
      if (kind == 1 && last_ar_present <= axi_release_e0 + 4 && last_ar_edge != axi_release_e0 + 6)
        fail($sformatf("first read after s_axi_aresetn taken at edge %0d after release, expected 6",
                       last_ar_edge - axi_release_e0));
    endtask

    task automatic traffic_slot(int symbols);
      for (int s = 0; s < symbols; s++)
        tu_step(10'd0);
    endtask

    task automatic test_resets();
      longint t;
      int     kind_order [3];

      // data
      spare_beam = 31;
      for (int p = 0; p < PANELS; p++) begin
        beam_main[p] = rand_range(0, 30);
        load_beam(p, beam_main[p], MIXED);
      end
      load_beam(0, spare_beam, MIXED);
      load_set(0, MIXED);
      write64(a_sched(0, 0), {entry_field(1, beam_main[3], 1), entry_field(1, beam_main[2], 0),
                              entry_field(1, beam_main[1], 2), entry_field(1, beam_main[0], 1)});
      for (int a = 1; a < 14; a++)
        write64(a_sched(0, a), 64'h0);

      // random start state
      setup_panels(250);
      write32(A_CAL_T0, rand32());
      write32(A_CAL_SLOPE, rand32());
      write32(A_CTRL, RUN);
      tu_begin();
      traffic_slot(rand_range(1, 20));

      // each reset alone in traffic, then both, in a seeded order
      kind_order = '{0, 1, 2};
      for (int i = 2; i > 0; i--) begin
        int j;
        int swap;
        j = rand_range(0, i);
        swap = kind_order[i];
        kind_order[i] = kind_order[j];
        kind_order[j] = swap;
      end
      for (int i = 0; i < 3; i++) begin
        int kind;
        kind = kind_order[i];
        if (model.running == 0)
          write32(A_CTRL, RUN);
        wait_frames_done();
        tu_resume(20);
        if (tu_symbol != 0)
          traffic_slot(14 - tu_symbol);
        tu_step(10'd0);
        t = last_strobe;
        wait_until(t + START_MAX + 4 + rand_range(0, 800));
        fork
          begin
            logic [1:0] resp;
            bit         done;
            logic [31:0] data;
            axi_read_raw(a_panel(rand_range(0, 3), 4 * rand_range(0, 4)), data, resp, done);
          end
          begin
            cycles(rand_range(0, 3));
            apply_resets(kind);
          end
        join
        if (kind == 1 || kind == 2)
          wait_until(axi_release_e0);
        first_access_after(kind == 1 ? 1 : 0);
        if (kind != 1) begin
          core_in_reset = 0;
          check_all_registers();
          tu_symbol = 0;
        end else begin
          check_all_registers();
        end
      end

      // a core reset at every cycle of a transfer
      write32(A_CTRL, 32'h0);
      wait_frames_done();
      for (int offset = 0; offset < 24; offset++)
        transfer_with_reset(offset, offset, 0);
      for (int offset = 0; offset < 24; offset++)
        read_with_reset(offset, 0);

      // an AXI reset, then both, at every cycle of a transfer
      for (int offset = 0; offset < 20; offset++)
        transfer_with_reset(offset + 4, offset, 1);
      for (int offset = 0; offset < 20; offset++)
        transfer_with_reset(offset, offset, 2);
      for (int offset = 0; offset < 12; offset++)
        read_with_reset(offset, 1);
      for (int offset = 0; offset < 12; offset++)
        register_write_with_reset(offset);

      // words with an unknown outcome are written again, then swept
      for (int word = 0; word < 32; word++)
        if (spare_unknown[word] || !model.codebook_known[0][32 * spare_beam + word])
          write64(a_codebook(0, 32 * spare_beam + word), codebook_word(MIXED));
      write64(a_sched(0, 0), entry4(16'h0, 16'h0, 16'h0, entry_field(1, spare_beam, 1)));
      write32(A_CTRL, RUN);
      tu_begin();
      tu_slot_run(10'd0);
      wait_frames_done();

      // every register written just before rst_n
      write_before_reset(A_CTRL, RUN | SWAP_REQ | CAL_EN);
      write_before_reset(A_SCHED_LEN, {19'b0, 5'(rand_range(2, 18)), 3'b000, 5'(rand_range(2, 18))});
      write_before_reset(A_CAL_T0, 32'(rand_range(1, 1023)));
      write_before_reset(A_CAL_SLOPE, 32'(rand_range(1, 131071)));
      for (int p = 0; p < PANELS; p++) begin
        for (int r = 0; r < 16'h10; r += 4)
          write_before_reset(a_panel(p, r), rand32());
        write_before_reset(a_panel(p, 16'h10), 32'(rand_range(241, 1023)));
      end
    endtask

    // the write is the last access before rst_n, and every register must
    // read its reset value after it
    task automatic write_before_reset(logic [15:0] addr, logic [31:0] data);
      write32(addr, data);
      core_reset_pulse(4);
      wait_core_ready();
      tu_symbol = 0;
      check_all_registers();
    endtask

    // --------------------------------------------------------------------------
    // Saturation of yI and yQ to [-31, +31]
    // --------------------------------------------------------------------------
    // Rounded values by case: 0 at -32, 1 below -32, 2 at -31, 3 at +31,
    // 4 above +31, -1 any other
    function automatic int saturation_case(longint value);
      if (value == -32)
        return 0;
      if (value < -32)
        return 1;
      if (value == -31)
        return 2;
      if (value == 31)
        return 3;
      if (value > 31)
        return 4;
      return -1;
    endfunction

    // rounded I and Q ahead of the saturation
    function automatic void rounded_pair(logic [15:0] weight, logic [23:0] corr, int backoff,
                                         output longint value_i, output longint value_q);
      longint wi;
      longint wq;
      longint gi;
      longint gq;
      wi = longint'($signed(weight[15:8]));
      wq = longint'($signed(weight[7:0]));
      gi = longint'($signed(corr[23:12]));
      gq = longint'($signed(corr[11:0]));
      value_i = round_shift(wi * gi - wq * gq, backoff);
      value_q = round_shift(wi * gq + wq * gi, backoff);
    endfunction

    function automatic int case_value(int index, int backoff);
      case (index)
        0:       return -32;
        1:       return rand_range(-63, -33);
        2:       return -31;
        3:       return 31;
        default: return (backoff == 0) ? rand_range(32, 63) : 32;
      endcase
    endfunction

    // components within 8 of full scale, so that backoff 2 can reach +-32
    function automatic logic [11:0] full_scale_value();
      return rand32() % 2 ? 12'(rand_range(2040, 2047)) : 12'(-rand_range(2040, 2048));
    endfunction

    // A weight whose product with corr rounds to the targets. The search
    // starts from w = p / g and takes a random hit within 3 of it. A target
    // of FREE leaves its field open.
    localparam int FREE = 1000;

    function automatic bit weight_for(logic [23:0] corr, int backoff, int target_i, int target_q,
                                      output logic [15:0] weight);
      real    scale;
      real    gi;
      real    gq;
      real    norm;
      real    pi;
      real    pq;
      int     center_i;
      int     center_q;
      int     hits;
      longint value_i;
      longint value_q;
      scale    = real'(longint'(1) << (12 + backoff));
      gi       = real'($signed(corr[23:12]));
      gq       = real'($signed(corr[11:0]));
      norm     = gi * gi + gq * gq;
      pi       = (target_i == FREE) ? 0.0 : real'(target_i) * scale;
      pq       = (target_q == FREE) ? 0.0 : real'(target_q) * scale;
      center_i = int'((pi * gi + pq * gq) / norm);
      center_q = int'((pq * gi - pi * gq) / norm);
      hits     = 0;
      weight   = '0;
      for (int wi = center_i - 3; wi <= center_i + 3; wi++)
        for (int wq = center_q - 3; wq <= center_q + 3; wq++) begin
          logic [15:0] candidate;
          if (wi < -128 || wi > 127 || wq < -128 || wq > 127)
            continue;
          candidate = {8'(wi), 8'(wq)};
          rounded_pair(candidate, corr, backoff, value_i, value_q);
          if ((target_i == FREE || value_i == longint'(target_i)) &&
              (target_q == FREE || value_q == longint'(target_q))) begin
            hits++;
            if (rand_range(1, hits) == 1)
              weight = candidate;
          end
        end
      return hits > 0;
    endfunction

    // Every lane of every panel gets each case in I and in Q: all 25 pairs
    // of I and Q cases at backoff 0, and at backoff 2 each case in one field
    // of every chip with the other field open. A product rounds to at least
    // -32 at backoff 2, so the case below -32 is driven and counted at
    // backoff 0 only. Both sweeps use one calibration set of full-scale
    // corrections.
    task automatic test_saturation();
      // The lane count is the specification's, not read from bcs_lane_pkg,
      // because a netlist run has no such package.
      localparam int LANES        = 4;
      localparam int CASES        = 5;
      localparam int BACKOFFS [2] = '{0, 2};
      localparam int EXTREMES [4] = '{0, 2, 3, 4};
      string         case_names [CASES];
      int            beams [PANELS][2];
      logic [23:0]   corr  [PANELS][ROWS][CHIPS];
      int            hits  [PANELS][LANES][2][2][CASES];
      int            frames_before;
      int            fewest;

      case_names = '{"-32", "below -32", "-31", "+31", "above +31"};
      setup_panels(250);

      // corrections of the active set
      for (int p = 0; p < PANELS; p++)
        for (int k = 0; k < ROWS; k++) begin
          for (int c = 0; c < CHIPS; c++)
            corr[p][k][c] = {full_scale_value(), full_scale_value()};
          for (int j = 0; j < 4; j++)
            write64(a_calstore(p, 4 * (16 * int'(model.cal_set) + k) + j),
                    {8'h00, corr[p][k][2 * j + 1], 8'h00, corr[p][k][2 * j]});
        end

      // one beam per backoff; entry n = 8k + c is the i-th of lane n % LANES
      for (int p = 0; p < PANELS; p++) begin
        beams[p][0] = rand_range(0, 15);
        beams[p][1] = rand_range(16, 31);
        for (int s = 0; s < 2; s++)
          for (int w = 0; w < 32; w++) begin
            logic [63:0] word;
            for (int h = 0; h < 4; h++) begin
              int          c;
              int          k;
              int          i;
              int          target_i;
              int          target_q;
              logic [15:0] weight;
              c = 4 * (w % 2) + h;
              k = w / 2;
              i = (8 * k + c) / LANES;
              if (s == 0) begin
                target_i = case_value(i % CASES, 0);
                target_q = case_value((i + i / CASES) % CASES, 0);
              end else begin
                int index;
                index    = EXTREMES[(k + c) % 4];
                target_i = ((k + c) % 8 < 4) ? case_value(index, 2) : FREE;
                target_q = ((k + c) % 8 >= 4) ? case_value(index, 2) : FREE;
              end
              if (!weight_for(corr[p][k][c], BACKOFFS[s], target_i, target_q, weight))
                fail($sformatf("bench: no weight for I %0d and Q %0d at backoff %0d, correction %06h",
                               target_i, target_q, BACKOFFS[s], corr[p][k][c]));
              word[16 * h +: 16] = weight;
            end
            write64(a_codebook(p, 32 * beams[p][s] + w), word);
          end
      end

      // symbol 0 sweeps at backoff 0, symbol 1 at backoff 2
      write64(a_sched(0, 0), {entry_field(1, beams[3][0], BACKOFFS[0]), entry_field(1, beams[2][0], BACKOFFS[0]),
                              entry_field(1, beams[1][0], BACKOFFS[0]), entry_field(1, beams[0][0], BACKOFFS[0])});
      write64(a_sched(0, 1), {entry_field(1, beams[3][1], BACKOFFS[1]), entry_field(1, beams[2][1], BACKOFFS[1]),
                              entry_field(1, beams[1][1], BACKOFFS[1]), entry_field(1, beams[0][1], BACKOFFS[1])});
      for (int a = 2; a < 14; a++)
        write64(a_sched(0, a), 64'h0);
      write32(A_CTRL, RUN);

      minus32_forbidden = 1;
      frames_before     = frames_checked;
      tu_begin();
      for (int s = 0; s < 2; s++) begin
        tu_step(10'd0);
        if (strobe_sweeps != PANELS)
          fail($sformatf("bench: %0d of %0d panels took the sweep at backoff %0d", strobe_sweeps, PANELS,
                         BACKOFFS[s]));
      end
      wait_frames_done();
      minus32_forbidden = 0;
      if (frames_checked - frames_before != 2 * PANELS)
        fail($sformatf("bench: %0d frames compared, expected %0d", frames_checked - frames_before,
                       2 * PANELS));
      if (fields_checked != 2 * PANELS * CHIPS * ROWS * 2)
        fail($sformatf("bench: %0d weight fields held against -32, expected %0d", fields_checked,
                       2 * PANELS * CHIPS * ROWS * 2));

      // cases driven into the frames just compared, by lane, backoff and field
      for (int p = 0; p < PANELS; p++)
        for (int s = 0; s < 2; s++)
          for (int k = 0; k < ROWS; k++)
            for (int c = 0; c < CHIPS; c++) begin
              logic [15:0] weight;
              logic [23:0] correction;
              bit          known;
              longint      value_i;
              longint      value_q;
              int          lane;
              int          index;
              weight     = model.codebook[p][32 * beams[p][s] + 2 * k + c / 4][16 * (c % 4) +: 16];
              correction = model.correction(p, k, c, known);
              lane       = (8 * k + c) % LANES;
              rounded_pair(weight, correction, BACKOFFS[s], value_i, value_q);
              index = saturation_case(value_i);
              if (index >= 0)
                hits[p][lane][s][0][index]++;
              index = saturation_case(value_q);
              if (index >= 0)
                hits[p][lane][s][1][index]++;
            end

      fewest = 1 << 30;
      for (int p = 0; p < PANELS; p++)
        for (int lane = 0; lane < LANES; lane++)
          for (int s = 0; s < 2; s++)
            for (int f = 0; f < 2; f++)
              for (int index = 0; index < CASES; index++) begin
                if (index == 1 && BACKOFFS[s] == 2)
                  continue;
                if (hits[p][lane][s][f][index] == 0)
                  fail($sformatf("panel %0d lane %0d backoff %0d: no rounded %s of %s", p, lane,
                                 BACKOFFS[s], f == 0 ? "yI" : "yQ", case_names[index]));
                if (hits[p][lane][s][f][index] < fewest)
                  fewest = hits[p][lane][s][f][index];
              end
      $display("saturation: %0d weight fields held against -32, fewest hits of a case on one lane %0d",
               fields_checked, fewest);
    endtask

  endclass

  bcs_tests tests;

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    longint seed;

    model = new();
    monitor_init();
    error_count       = 0;
    bench_done        = 0;
    axi_ticket_next    = 0;
    axi_ticket_serving = 0;
    axi_timeout       = 400;
    core_reset_count  = 0;
    axi_reset_count   = 0;
    core_fall         = NONE;
    axi_fall          = NONE;
    core_release_e0   = NONE;
    axi_release_e0    = NONE;
    last_aw_edge      = NONE;
    last_ar_edge      = NONE;
    last_ar_present   = NONE;
    last_aw_present   = NONE;
    last_read_data    = '0;
    strobe_sweeps     = 0;
    tu_symbol         = 0;
    tu_next           = 0;
    last_b_edge       = NONE;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    void'(rand32());

    // inputs at rest
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_rready  = 1'b1;
    tu_strobe     = 1'b0;
    tu_slot       = 1'b0;
    tu_temp       = '0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // power-on reset of both domains
    core_fall     = 0;
    axi_fall      = 0;
    core_in_reset = 1;
    reset_fall[0] = 0;
    reset_fall_n  = 1;
    wait (period > 0.0);
    cycles(10);
    tests = new();
    tests.core_reset_release();
    tests.axi_reset_release();
    tests.wait_core_ready();
    cycles(4);

    case (test_name)
      "workload":    tests.test_workload();
      "swap":        tests.test_swap();
      "calstore":    tests.test_calstore();
      "temperature": tests.test_temperature();
      "registers":   tests.test_registers();
      "schedule":    tests.test_schedule();
      "lanephase":   tests.test_lanephase();
      "collisions":  tests.test_collisions();
      "resets":      tests.test_resets();
      "saturation":  tests.test_saturation();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    tests.wait_frames_done();
    cycles(LAG + 4);
    bench_done = 1;

    if (model.model_errors > 0)
      fail($sformatf("model: %0d errors, last: %s", model.model_errors, model.last_error));
    $display("frames checked %0d", frames_checked);
    $display("FIGURE cycles %0d", edge_now());
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // watchdog
  localparam longint WATCHDOG_EDGES = 600000;

  initial begin
    wait (period > 0.0);
    #(period * WATCHDOG_EDGES);
    $display("ERROR: watchdog, test %s still running at edge %0d", test_name, edge_now());
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
