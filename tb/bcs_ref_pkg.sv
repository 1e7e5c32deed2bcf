// ============================================================================
// bcs_ref_pkg.sv : reference model of the beam command sequencer
// ============================================================================
package bcs_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          PANELS        = 4;
  localparam int          CHIPS         = 8;
  localparam int          ROWS          = 16;
  localparam int          FRAME_BITS    = 216;
  localparam int          LATENCY       = 12;
  localparam int          SWEEP_CYCLES  = 32;
  localparam logic [31:0] ID_VALUE      = 32'h4243_5301;

  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // refresh pass timing after the strobe, in core cycles
  localparam int          PASS_START    = 128;
  localparam int          PASS_PAIRS    = 256;
  localparam int          PASS_MARGIN   = 40;

  // first edge of the pass strobe's symbol at which rst_n may be sampled
  // low and still let a library write that waits for the pass land
  localparam int          LIBRARY_CUT_EDGE = 381;

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================
  // Symmetric range [-31, +31]: -32 and everything below it give -31
  function automatic logic [5:0] saturate6(longint value);
    if (value > 31)
      return 6'sd31;
    if (value < -31)
      return -6'sd31;
    return value[5:0];
  endfunction

  function automatic longint round_shift(longint product, int backoff);
    return (product + (64'sd1 <<< (11 + backoff))) >>> (12 + backoff);
  endfunction

  // weight {I[7:0], Q[7:0]}, correction {I[11:0], Q[11:0]}
  function automatic logic [11:0] lane_word(logic [15:0] weight, logic [23:0] corr,
                                            logic [3:0] backoff);
    longint wi;
    longint wq;
    longint gi;
    longint gq;
    longint pi;
    longint pq;
    wi = longint'($signed(weight[15:8]));
    wq = longint'($signed(weight[7:0]));
    gi = longint'($signed(corr[23:12]));
    gq = longint'($signed(corr[11:0]));
    pi = wi * gi - wq * gq;
    pq = wi * gq + wq * gi;
    return {saturate6(round_shift(pi, int'(backoff))), saturate6(round_shift(pq, int'(backoff)))};
  endfunction

  // ==========================================================================
  // Interpolation
  // ==========================================================================
  // fraction in Q1.16, 65536 is 1.0
  function automatic longint fraction(logic [9:0] temp, logic [9:0] t0, logic [16:0] slope);
    longint product;
    product = (longint'(temp) - longint'(t0)) * longint'(slope);
    if (product < 0)
      return 0;
    if (product > 65536)
      return 65536;
    return product;
  endfunction

  function automatic logic [11:0] interp12(logic [11:0] c0, logic [11:0] c1, longint f);
    longint a;
    longint b;
    longint step;
    a = longint'($signed(c0));
    b = longint'($signed(c1));
    step = (f * (b - a) + 32768) >>> 16;
    return 12'(a + step);
  endfunction

  // one library field {8'b0, I, Q} to a correction {I, Q}
  function automatic logic [23:0] interp_field(logic [31:0] f0, logic [31:0] f1, longint f);
    return {interp12(f0[23:12], f1[23:12], f), interp12(f0[11:0], f1[11:0], f)};
  endfunction

  // ==========================================================================
  // Frame assembly
  // ==========================================================================
  function automatic logic [7:0] crc8(logic [207:0] data);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'h00;
    for (int i = 207; i >= 0; i--) begin
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // words[12k+11:12k] is weight word k; bit 215 is sent first
  function automatic logic [215:0] frame_bits(logic [7:0] address, logic [7:0] base,
                                              logic [191:0] words);
    logic [207:0] body;
    body[207:200] = address;
    body[199:192] = base;
    for (int k = 0; k < ROWS; k++)
      body[191 - 12 * k -: 12] = words[12 * k +: 12];
    return {body, crc8(body)};
  endfunction

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic       valid;
    logic       sweep;
    logic       swap;
    logic [4:0] beam;
    logic [3:0] backoff;
  } command_t;

  typedef enum int {
    WIN_NONE,
    WIN_SCHED,
    WIN_LIBRARY,
    WIN_CALSTORE,
    WIN_CODEBOOK
  } window_t;

  // ==========================================================================
  // Model state and behaviour
  // ==========================================================================
  class bcs_model;

    // memories
    logic [63:0] sched         [2][256];
    bit          sched_known   [2][256];
    logic [63:0] cal_library   [2][256];
    bit          cal_library_known [2][256];
    logic [63:0] codebook      [PANELS][1024];
    bit          codebook_known[PANELS][1024];
    logic [23:0] calstore      [PANELS][64][CHIPS];
    bit          calstore_known[PANELS][64][CHIPS];

    // top registers
    bit          run;
    bit          running;
    bit          swap_req;
    bit          cal_en;
    bit          slot_err;
    bit          slot_err_known;
    bit   [3:0]  overrun;
    bit          active_bank;
    bit          cal_set;
    bit          cal_swap_pending;
    logic [4:0]  len [2];
    logic [9:0]  cal_t0;
    logic [16:0] cal_slope;
    logic [16:0] position;
    logic [7:0]  lat_last   [PANELS];
    logic [7:0]  lat_max    [PANELS];
    logic [7:0]  sweep_last [PANELS];
    logic [7:0]  sweep_max  [PANELS];

    // panel registers
    logic [31:0] chip_addr_lo [PANELS];
    logic [31:0] chip_addr_hi [PANELS];
    logic [31:0] reg_base_lo  [PANELS];
    logic [31:0] reg_base_hi  [PANELS];
    logic [9:0]  latch_offset [PANELS];

    // state not known since test mode; register bits by register index
    bit          running_known;
    bit          bank_known;
    bit          cal_set_known;
    bit          swap_pending_known;
    bit   [3:0]  overrun_known;
    bit   [31:0] unknown_bits [128];

    // walker
    int          symbol;
    bit          symbol_known;
    int          slot;
    int          slot_len;

    // refresh pass
    bit          pass_active;
    longint      pass_strobe;
    logic [23:0] pass_value [PANELS][ROWS][CHIPS];
    longint      busy_until;

    // memory word assembly and calibration row sequence
    bit          held_valid;
    window_t     held_window;
    int          held_index;
    int          held_word;
    logic [31:0] held_data;
    bit          seq_valid;
    int          seq_panel;
    int          seq_row;
    int          seq_next;
    logic [63:0] seq_words [4];

    // bench errors found while modelling
    int          model_errors;
    string       last_error;

    function new();
      for (int b = 0; b < 2; b++)
        for (int a = 0; a < 256; a++) begin
          sched[b][a]         = '0;
          sched_known[b][a]   = 0;
          cal_library[b][a]       = '0;
          cal_library_known[b][a] = 0;
        end
      for (int p = 0; p < PANELS; p++) begin
        for (int w = 0; w < 1024; w++) begin
          codebook[p][w]       = '0;
          codebook_known[p][w] = 0;
        end
        for (int r = 0; r < 64; r++)
          for (int c = 0; c < CHIPS; c++) begin
            calstore[p][r][c]       = '0;
            calstore_known[p][r][c] = 0;
          end
      end
      model_errors = 0;
      pass_active  = 0;
      cal_set      = 0;
      core_reset(0);
      axi_reset();
    endfunction

    function void model_error(string text);
      model_errors++;
      last_error = text;
      $display("ERROR model: %s", text);
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void core_reset(longint now);
      // a pass cut by the reset leaves the shadow set partly written
      if (pass_active && now < pass_strobe + PASS_START + PASS_PAIRS + PASS_MARGIN)
        forget_shadow();
      else
        update_pass(now);
      pass_active = 0;
      busy_until  = 0;

      run              = 0;
      running          = 0;
      swap_req         = 0;
      cal_en           = 0;
      slot_err         = 0;
      slot_err_known   = 0;
      overrun          = '0;
      active_bank      = 0;
      cal_set          = 0;
      cal_swap_pending = 0;
      len[0]           = 5'd1;
      len[1]           = 5'd1;
      cal_t0           = '0;
      cal_slope        = '0;
      position         = '0;
      symbol           = 0;
      symbol_known     = 0;
      slot             = 0;
      slot_len         = 1;
      for (int p = 0; p < PANELS; p++) begin
        lat_last[p]     = '0;
        lat_max[p]      = '0;
        sweep_last[p]   = '0;
        sweep_max[p]    = '0;
        chip_addr_lo[p] = 32'h0302_0100;
        chip_addr_hi[p] = 32'h0706_0504;
        reg_base_lo[p]  = '0;
        reg_base_hi[p]  = '0;
        latch_offset[p] = 10'd240;
      end
      held_valid = 0;
      seq_valid  = 0;

      running_known      = 1;
      bank_known         = 1;
      cal_set_known      = 1;
      swap_pending_known = 1;
      overrun_known      = '1;
      for (int i = 0; i < 128; i++)
        unknown_bits[i] = '0;
    endfunction

    function void axi_reset();
      held_valid = 0;
      seq_valid  = 0;
    endfunction

    // Scan shift overwrites every register, so after test mode no register
    // is known until software writes it again or the walker sets it. The
    // memories are not clocked while scan_en is 1 and keep their contents.
    function void forget_registers();
      pass_active = 0;
      busy_until  = 0;

      running_known      = 0;
      bank_known         = 0;
      cal_set_known      = 0;
      swap_pending_known = 0;
      overrun_known      = '0;
      slot_err_known     = 0;
      symbol_known       = 0;
      unknown_bits[16'h004 >> 2] = 32'h0000_0007;
      unknown_bits[16'h00C >> 2] = 32'h0000_1F1F;
      unknown_bits[16'h010 >> 2] = 32'h0000_03FF;
      unknown_bits[16'h014 >> 2] = 32'h0001_FFFF;
      unknown_bits[16'h018 >> 2] = 32'h0001_1F0F;
      for (int p = 0; p < PANELS; p++) begin
        for (int r = 0; r < 4; r++)
          unknown_bits[(16'h040 >> 2) + 4 * p + r] = 32'h0000_00FF;
        for (int r = 0; r < 4; r++)
          unknown_bits[(16'h100 >> 2) + 16 * p + r] = 32'hFFFF_FFFF;
        unknown_bits[(16'h110 >> 2) + 16 * p] = 32'h0000_03FF;
      end
    endfunction

    function bit reg_known(logic [15:0] addr, logic [31:0] mask);
      return (unknown_bits[addr[8:2]] & mask) == '0;
    endfunction

    function bit panel_known(int p);
      for (int r = 0; r <= 16'h10; r += 4)
        if (!reg_known(16'h100 + 16'(64 * p + r), 32'hFFFF_FFFF))
          return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Calibration store
    // ------------------------------------------------------------------------
    // both sets when the active one is unknown
    function void forget_shadow();
      for (int p = 0; p < PANELS; p++)
        for (int k = 0; k < ROWS; k++)
          for (int c = 0; c < CHIPS; c++) begin
            if (!cal_set_known || !cal_set)
              calstore_known[p][16 + k][c] = 0;
            if (!cal_set_known || cal_set)
              calstore_known[p][k][c] = 0;
          end
    endfunction

    // with the active set unknown, a correction is known only where both
    // sets hold the same value
    function logic [23:0] correction(int p, int k, int c, output bit known);
      int row;
      if (!cal_set_known) begin
        known = calstore_known[p][k][c] && calstore_known[p][16 + k][c] &&
                calstore[p][k][c] == calstore[p][16 + k][c];
        return calstore[p][k][c];
      end
      row   = 16 * int'(cal_set) + k;
      known = calstore_known[p][row][c];
      return calstore[p][row][c];
    endfunction

    // ------------------------------------------------------------------------
    // Sweep: the 16 weight words of every chip of panel p
    // ------------------------------------------------------------------------
    function void sweep_words(int p, logic [4:0] beam, logic [3:0] backoff,
                              output logic [191:0] words [CHIPS], output bit known);
      known = 1;
      for (int c = 0; c < CHIPS; c++) begin
        words[c] = '0;
        for (int k = 0; k < ROWS; k++) begin
          int          w;
          logic [15:0] weight;
          logic [23:0] corr;
          bit          corr_known;
          w      = 32 * int'(beam) + 2 * k + c / 4;
          weight = codebook[p][w][16 * (c % 4) +: 16];
          corr   = correction(p, k, c, corr_known);
          if (!codebook_known[p][w] || !corr_known)
            known = 0;
          words[c][12 * k +: 12] = lane_word(weight, corr, backoff);
        end
      end
      if (!panel_known(p))
        known = 0;
    endfunction

    function logic [7:0] chip_address(int p, int c);
      return (c < 4) ? chip_addr_lo[p][8 * c +: 8] : chip_addr_hi[p][8 * (c - 4) +: 8];
    endfunction

    function logic [7:0] register_base(int p, int c);
      return (c < 4) ? reg_base_lo[p][8 * c +: 8] : reg_base_hi[p][8 * (c - 4) +: 8];
    endfunction

    // ------------------------------------------------------------------------
    // Refresh pass
    // ------------------------------------------------------------------------
    function void update_pass(longint now);
      if (pass_active && now >= pass_strobe + PASS_START + PASS_PAIRS + PASS_MARGIN) begin
        if (!cal_set_known)
          forget_shadow();
        else
          for (int p = 0; p < PANELS; p++)
            for (int k = 0; k < ROWS; k++)
              for (int c = 0; c < CHIPS; c++) begin
                calstore[p][16 * (cal_set ? 0 : 1) + k][c]       = pass_value[p][k][c];
                calstore_known[p][16 * (cal_set ? 0 : 1) + k][c] = 1;
              end
        pass_active        = 0;
        cal_swap_pending   = 1;
        swap_pending_known = 1;
        busy_until         = pass_strobe + PASS_START + PASS_PAIRS + 16;
      end
    endfunction

    // state of the pass at time now: 0 done or none, 1 running, 2 too close to tell
    function int pass_state(longint now);
      if (!pass_active)
        return 0;
      if (now >= pass_strobe + PASS_START + PASS_PAIRS + PASS_MARGIN)
        return 0;
      if (now >= pass_strobe + PASS_START + PASS_PAIRS - PASS_MARGIN)
        return 2;
      return 1;
    endfunction

    function void start_pass(logic [9:0] temp, longint now);
      longint f;
      if (!reg_known(16'h010, 32'hFFFF_FFFF) || !reg_known(16'h014, 32'hFFFF_FFFF))
        model_error("refresh pass with CAL_T0 or CAL_SLOPE unknown");
      f = fraction(temp, cal_t0, cal_slope);
      for (int a = 0; a < 256; a++) begin
        int p;
        int q;
        p = a / 64;
        q = a % 64;
        if (!cal_library_known[0][a] || !cal_library_known[1][a])
          model_error($sformatf("refresh reads unwritten library word %0d", a));
        pass_value[p][q / 4][2 * (q % 4)]     = interp_field(cal_library[0][a][31:0],  cal_library[1][a][31:0],  f);
        pass_value[p][q / 4][2 * (q % 4) + 1] = interp_field(cal_library[0][a][63:32], cal_library[1][a][63:32], f);
      end
      pass_active        = 1;
      pass_strobe        = now;
      cal_swap_pending   = 0;
      swap_pending_known = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Walker: one strobe at edge index now, commands out
    // ------------------------------------------------------------------------
    // length of the active bank; either bank's if both are alike
    function int bank_length();
      bit known;
      if (bank_known)
        known = reg_known(16'h00C, active_bank ? 32'h0000_1F00 : 32'h0000_001F);
      else
        known = reg_known(16'h00C, 32'h0000_1F1F) && len[0] == len[1];
      if (!known)
        model_error("walker reads an unknown schedule length");
      return int'(len[active_bank]);
    endfunction

    // entry of the active bank; with the bank unknown, known only where
    // both banks hold the same entry
    function logic [63:0] walker_entry(int address, output bit known);
      if (bank_known) begin
        known = sched_known[active_bank][address];
        return sched[active_bank][address];
      end
      known = sched_known[0][address] && sched_known[1][address] &&
              sched[0][address] == sched[1][address];
      return sched[0][address];
    endfunction

    function void strobe(bit slot_mark, logic [9:0] temp, longint now,
                         output command_t commands [PANELS]);
      bit became_zero;
      bit issue;

      for (int p = 0; p < PANELS; p++)
        commands[p] = '0;
      update_pass(now);
      if (slot_mark && pass_state(now) != 0)
        model_error("tu_slot while the previous refresh pass may still run");
      if (slot_mark && !reg_known(16'h004, 32'h0000_0004))
        model_error("tu_slot while CAL_EN is unknown");

      // After test mode only a tu_slot strobe with RUN at 0 defines RUNNING,
      // and it issues no command whatever RUNNING was.
      if (!running_known) begin
        if (slot_mark && reg_known(16'h004, 32'h0000_0001) && !run) begin
          running       = 0;
          running_known = 1;
        end else begin
          model_error("strobe while RUNNING is unknown");
        end
      end

      // symbol counter
      if (slot_mark) begin
        if (!symbol_known)
          slot_err_known = 0;
        else if (symbol != 13)
          slot_err = 1;
        symbol       = 0;
        symbol_known = 1;
      end else if (symbol_known) begin
        if (symbol == 13) begin
          slot_err = 1;
          symbol   = 0;
        end else begin
          symbol++;
        end
      end
      became_zero = symbol_known && symbol == 0;
      if (became_zero && pass_state(now) == 2)
        model_error("symbol 0 while the refresh pass may be ending");

      // run state and slot counter
      issue = 0;
      if (slot_mark && run && !running) begin
        running  = 1;
        slot     = 0;
        slot_len = bank_length();
        issue    = 1;
      end else if (slot_mark && !run && running) begin
        running = 0;
      end else if (running) begin
        if (!symbol_known)
          model_error("walker symbol unknown while running");
        if (became_zero) begin
          if (slot >= slot_len - 1) begin
            slot = 0;
            if (swap_req) begin
              active_bank = !active_bank;
              swap_req    = 0;
            end
            slot_len = bank_length();
          end else begin
            slot++;
          end
        end
        issue = 1;
      end

      // commands
      if (issue) begin
        int          address;
        logic [63:0] entry;
        bit          entry_known;
        address = 14 * slot + symbol;
        entry   = walker_entry(address, entry_known);
        if (!entry_known)
          model_error($sformatf("walker reads unwritten entry %0d of bank %0d", address, active_bank));
        position = {active_bank, 3'b000, 5'(slot), 4'b0000, 4'(symbol)};
        unknown_bits[16'h018 >> 2] = bank_known ? 32'h0 : 32'h0001_0000;
        for (int p = 0; p < PANELS; p++) begin
          logic [15:0] field;
          field = entry[16 * p +: 16];
          commands[p].beam    = field[4:0];
          commands[p].backoff = field[8:5];
          commands[p].sweep   = field[15];
          commands[p].valid   = field[15] || symbol == 0;
          commands[p].swap    = symbol == 0 && cal_swap_pending;
        end
        if (symbol == 0 && !swap_pending_known) begin
          cal_swap_pending   = 0;
          swap_pending_known = 1;
          cal_set_known      = 0;
        end else if (symbol == 0 && cal_swap_pending) begin
          cal_swap_pending = 0;
          cal_set          = !cal_set;
        end
      end

      // refresh pass, after the swap of this strobe
      if (slot_mark && cal_en)
        start_pass(temp, now);
    endfunction

    // sweep accepted by panel p
    function void sweep_done(int p);
      unknown_bits[(16'h040 >> 2) + 4 * p]     = '0;
      unknown_bits[(16'h040 >> 2) + 4 * p + 2] = '0;
      lat_last[p]   = LATENCY;
      sweep_last[p] = SWEEP_CYCLES;
      if (lat_max[p] < LATENCY)
        lat_max[p] = LATENCY;
      if (sweep_max[p] < SWEEP_CYCLES)
        sweep_max[p] = SWEEP_CYCLES;
    endfunction

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    function window_t decode(logic [15:0] addr, output int index, output int word);
      index = 0;
      word  = int'(addr[10:3]);
      if (addr >= 16'h1000 && addr < 16'h2000) begin
        index = int'(addr[11]);
        return WIN_SCHED;
      end
      if (addr >= 16'h2000 && addr < 16'h3000) begin
        index = int'(addr[11]);
        return WIN_LIBRARY;
      end
      if (addr >= 16'h4000 && addr < 16'h6000) begin
        index = int'(addr[12:11]);
        return WIN_CALSTORE;
      end
      if (addr >= 16'h8000) begin
        index = int'(addr[14:13]);
        word  = int'(addr[12:3]);
        return WIN_CODEBOOK;
      end
      return WIN_NONE;
    endfunction

    function bit is_register(logic [15:0] addr);
      logic [15:0] a;
      a = {addr[15:2], 2'b00};
      if (a inside {16'h000, 16'h004, 16'h008, 16'h00C, 16'h010, 16'h014, 16'h018})
        return 1;
      if (a >= 16'h040 && a < 16'h080)
        return 1;
      if (a >= 16'h100 && a < 16'h200 && a[5:0] <= 6'h10)
        return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register reads: expected data and response
    // ------------------------------------------------------------------------
    // CAL_BUSY where the model is sure of it
    function bit cal_busy(longint now);
      return pass_active && now >= pass_strobe + PASS_START + 8 &&
             now < pass_strobe + PASS_START + PASS_PAIRS;
    endfunction

    function bit cal_busy_unsure(longint now);
      if (!reg_known(16'h004, 32'h0000_0004))
        return 1;
      if (pass_active)
        return !cal_busy(now) && now >= pass_strobe;
      return now < busy_until + 24;
    endfunction

    function logic [31:0] status_value(longint now);
      return {20'b0, overrun, 1'b0, cal_swap_pending, cal_busy(now), cal_set,
              slot_err, swap_req, active_bank, running};
    endfunction

    // the slot that the next symbol 0 reads
    function int slot_next();
      return (slot >= slot_len - 1) ? 0 : slot + 1;
    endfunction

    function logic [1:0] read(logic [15:0] addr, output logic [31:0] data, input longint now);
      logic [15:0] a;
      a    = {addr[15:2], 2'b00};
      data = '0;
      update_pass(now);
      if (!is_register(addr))
        return SLVERR;
      if (a < 16'h100) begin
        case (a)
          16'h000: data = ID_VALUE;
          16'h004: data = {29'b0, cal_en, swap_req, run};
          16'h008: data = status_value(now);
          16'h00C: data = {19'b0, len[1], 3'b0, len[0]};
          16'h010: data = {22'b0, cal_t0};
          16'h014: data = {15'b0, cal_slope};
          16'h018: data = {15'b0, position};
          default: begin
            int p;
            p = int'(a[5:4]);
            case (a[3:0])
              4'h0: data = {24'b0, lat_last[p]};
              4'h4: data = {24'b0, lat_max[p]};
              4'h8: data = {24'b0, sweep_last[p]};
              default: data = {24'b0, sweep_max[p]};
            endcase
          end
        endcase
      end else begin
        int p;
        p = int'(a[7:6]);
        case (a[5:0])
          6'h00: data = chip_addr_lo[p];
          6'h04: data = chip_addr_hi[p];
          6'h08: data = reg_base_lo[p];
          6'h0C: data = reg_base_hi[p];
          default: data = {22'b0, latch_offset[p]};
        endcase
      end
      return OKAY;
    endfunction

    // bits of a register read that the model can predict
    function logic [31:0] read_mask(logic [15:0] addr, longint now);
      logic [15:0] a;
      a = {addr[15:2], 2'b00};
      if (a == 16'h008) begin
        logic [31:0] mask;
        mask = 32'hFFFF_FFFF;
        mask[0]    = running_known;
        mask[1]    = bank_known;
        mask[2]    = reg_known(16'h004, 32'h0000_0002);
        mask[4]    = cal_set_known;
        mask[6]    = swap_pending_known;
        mask[11:8] = overrun_known;
        if (!slot_err_known)
          mask[3] = 0;
        if (cal_busy_unsure(now))
          mask[5] = 0;
        if (pass_state(now) == 2)
          mask[6] = 0;
        return mask;
      end

      // rdata is given as 0 only for the memory windows
      if (!is_register(addr)) begin
        int index;
        int word;
        if (decode(addr, index, word) == WIN_NONE)
          return 32'h0;
        return 32'hFFFF_FFFF;
      end
      return ~unknown_bits[a[8:2]];
    endfunction

    // ------------------------------------------------------------------------
    // Writes: expected response and effect
    // ------------------------------------------------------------------------
    function logic [1:0] write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                               longint now);
      window_t     window;
      int          index;
      int          word;
      logic [63:0] value;

      update_pass(now);
      if (is_register(addr))
        return write_known(addr, strb, write_register(addr, merge_bytes(addr, data, strb, now), now));
      window = decode(addr, index, word);
      if (window == WIN_NONE)
        return SLVERR;

      if (strb != 4'hF) begin
        held_valid = 0;
        return SLVERR;
      end
      if (!addr[2]) begin
        held_valid  = 1;
        held_window = window;
        held_index  = index;
        held_word   = word;
        held_data   = data;
        return OKAY;
      end
      if (!held_valid || held_window != window || held_index != index || held_word != word) begin
        held_valid = 0;
        return SLVERR;
      end
      held_valid = 0;
      value      = {data, held_data};

      case (window)
        WIN_SCHED: begin
          sched[index][word]       = value;
          sched_known[index][word] = 1;
        end
        WIN_LIBRARY: begin
          cal_library[index][word]       = value;
          cal_library_known[index][word] = 1;
        end
        WIN_CODEBOOK: begin
          codebook[index][word]       = value;
          codebook_known[index][word] = 1;
        end
        default: return write_calstore(index, word, value, now);
      endcase
      return OKAY;
    endfunction

    function logic [1:0] write_calstore(int p, int word, logic [63:0] value, longint now);
      int row;
      int j;
      row = word / 4;
      j   = word % 4;
      if (!reg_known(16'h004, 32'h0000_0004))
        model_error("calibration store write while CAL_EN is unknown");
      if (cal_en || pass_active || now < busy_until) begin
        seq_valid = 0;
        return SLVERR;
      end
      if (j == 0) begin
        seq_valid    = 1;
        seq_panel    = p;
        seq_row      = row;
        seq_next     = 1;
        seq_words[0] = value;
        return OKAY;
      end
      if (!seq_valid || seq_panel != p || seq_row != row || seq_next != j) begin
        seq_valid = 0;
        return SLVERR;
      end
      seq_words[j] = value;
      seq_next++;
      if (j == 3) begin
        for (int c = 0; c < CHIPS; c++) begin
          logic [31:0] field;
          field = seq_words[c / 2][32 * (c % 2) +: 32];
          calstore[p][row][c]       = field[23:0];
          calstore_known[p][row][c] = 1;
        end
        seq_valid = 0;
      end
      return OKAY;
    endfunction

    // bytes that a register write makes known
    function logic [1:0] write_known(logic [15:0] addr, logic [3:0] strb, logic [1:0] resp);
      logic [15:0] a;
      logic [31:0] mask;
      a = {addr[15:2], 2'b00};
      for (int b = 0; b < 4; b++)
        mask[8 * b +: 8] = {8{strb[b]}};
      if (resp != OKAY || a inside {16'h000, 16'h008, 16'h018})
        return resp;
      if (a >= 16'h040 && a < 16'h080) begin
        if (a[2])
          unknown_bits[a[8:2]] = '0;
        return resp;
      end
      unknown_bits[a[8:2]] &= ~mask;
      return resp;
    endfunction

    // bytes with wstrb low keep the register's value; STATUS takes zeros
    // there, so that they clear nothing
    function logic [31:0] merge_bytes(logic [15:0] addr, logic [31:0] data, logic [3:0] strb,
                                      longint now);
      logic [31:0] mask;
      logic [31:0] current;
      for (int b = 0; b < 4; b++)
        mask[8 * b +: 8] = {8{strb[b]}};
      if ({addr[15:2], 2'b00} == 16'h008)
        return data & mask;
      void'(read(addr, current, now));
      return (current & ~mask) | (data & mask);
    endfunction

    function logic [1:0] write_register(logic [15:0] addr, logic [31:0] data, longint now);
      logic [15:0] a;
      a = {addr[15:2], 2'b00};
      if (a < 16'h100) begin
        case (a)
          16'h004: begin
            run      = data[0];
            swap_req = data[1];
            // a pass of unknown state stops here
            if (!reg_known(16'h004, 32'h0000_0004) && !data[2])
              busy_until = now + 16;
            else if (cal_en && !data[2]) begin
              // stopping the refresh: a running pass leaves the shadow set partly written
              if (pass_active) begin
                forget_shadow();
                pass_active = 0;
                busy_until  = now + 16;
              end
              cal_swap_pending = 0;
            end
            cal_en = data[2];
          end
          16'h008: begin
            if (data[3])
              slot_err = 0;
            if (data[3])
              slot_err_known = 1;
            overrun       = overrun & ~data[11:8];
            overrun_known = overrun_known | data[11:8];
          end
          16'h00C: begin
            if (data[4:0] < 1 || data[4:0] > 18 || data[12:8] < 1 || data[12:8] > 18)
              return SLVERR;
            len[0] = data[4:0];
            len[1] = data[12:8];
          end
          16'h010: cal_t0 = data[9:0];
          16'h014: cal_slope = data[16:0];
          16'h000, 16'h018: ;
          default: begin
            int p;
            p = int'(a[5:4]);
            if (a[3:0] == 4'h4)
              lat_max[p] = '0;
            if (a[3:0] == 4'hC)
              sweep_max[p] = '0;
          end
        endcase
      end else begin
        int p;
        p = int'(a[7:6]);
        case (a[5:0])
          6'h00: chip_addr_lo[p] = data;
          6'h04: chip_addr_hi[p] = data;
          6'h08: reg_base_lo[p] = data;
          6'h0C: reg_base_hi[p] = data;
          default: begin
            if (data[9:0] < 217)
              return SLVERR;
            latch_offset[p] = data[9:0];
          end
        endcase
      end
      return OKAY;
    endfunction

  endclass

endpackage
