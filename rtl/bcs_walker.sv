// ============================================================================
// bcs_walker.sv : schedule walker and panel command source
// ============================================================================
module bcs_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // timing unit
  input  logic             tu_strobe,
  input  logic             tu_slot,
  input  logic [9:0]       tu_temp,
  output logic             strobe_q,
  output logic             slot_q,
  output logic [9:0]       temp_q,

  // control and status
  input  logic             ctrl_run,
  input  logic             ctrl_swap_req,
  input  logic [4:0]       sched_len0,
  input  logic [4:0]       sched_len1,
  output logic             swap_taken,
  output logic             running,
  output logic             active_bank,
  output logic             slot_error,
  output logic [3:0]       position_symbol,
  output logic [4:0]       position_slot,
  output logic             position_bank,

  // calibration swap
  input  logic             cal_swap_pending,
  output logic             swap_sent,

  // host write to a schedule bank
  input  logic             sched_write_valid,
  input  logic             sched_write_bank,
  input  logic [7:0]       sched_write_addr,
  input  logic [63:0]      sched_write_data,
  output logic             sched_write_done,

  // schedule macros
  output logic [1:0]       bank_ce,
  output logic [1:0]       bank_we,
  output logic [1:0][7:0]  bank_addr,
  output logic [63:0]      bank_wdata,
  input  logic [1:0][63:0] bank_rdata,

  // commands, registered beside each panel
  output logic [3:0]       command_valid,
  output logic [3:0][4:0]  command_beam,
  output logic [3:0][3:0]  command_backoff,
  output logic [3:0]       command_sweep,
  output logic             command_swap
);

  localparam logic [3:0] LAST_SYMBOL = 4'd13;
  localparam logic [7:0] SLOT_WORDS  = 8'd14;

  logic       bank;
  logic [4:0] slot;
  logic [3:0] symbol;
  logic [7:0] slot_base;
  logic [4:0] slot_len;

  assign active_bank = bank;

  // --------------------------------------------------------------------------
  // Strobe input register (edge 1)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_q <= 1'b0;
      slot_q   <= 1'b0;
    end else begin
      strobe_q <= tu_strobe;
      slot_q   <= tu_strobe & tu_slot;
    end
  end

  // temperature at each slot strobe
  logic temp_enable;
  logic temp_clock;

  assign temp_enable = tu_strobe & tu_slot;

  bcs_clock_gate u_temp_gate (
    .clk         (clk),
    .enable      (temp_enable),
    .test_enable (scan_en),
    .gated_clk   (temp_clock)
  );

  always_ff @(posedge temp_clock) begin
    temp_q <= tu_temp;
  end

  // --------------------------------------------------------------------------
  // Pointer candidates
  // --------------------------------------------------------------------------
  // Both possible addresses of the next read are formed every cycle and
  // registered with the strobe, so that only the choice by slot_q stands
  // before the macro pins. The walker state changes only after a strobe, and
  // the decision uses the same copy of CTRL as the addresses.
  logic       last_symbol;
  logic       last_slot;
  logic       start_run;
  logic [7:0] wrap_base;
  logic       wrap_bank;
  logic [7:0] next_addr_d;
  logic       next_bank_d;

  logic [7:0] next_addr_q;
  logic       next_bank_q;
  logic [7:0] slot_addr_q;
  logic       slot_bank_q;
  logic       run_q;

  assign last_symbol = symbol == LAST_SYMBOL;
  assign last_slot   = slot == (slot_len - 5'd1);
  assign start_run   = ~running & ctrl_run;
  assign wrap_base   = last_slot ? 8'd0 : slot_base + SLOT_WORDS;
  assign wrap_bank   = bank ^ (last_slot & ctrl_swap_req);
  assign next_addr_d = last_symbol ? wrap_base : slot_base + {4'd0, symbol} + 8'd1;
  assign next_bank_d = last_symbol ? wrap_bank : bank;

  always_ff @(posedge clk) begin
    next_addr_q <= next_addr_d;
    next_bank_q <= next_bank_d;
    slot_addr_q <= start_run ? 8'd0 : wrap_base;
    slot_bank_q <= start_run ? bank : wrap_bank;
    run_q       <= ctrl_run;
  end

  // --------------------------------------------------------------------------
  // Schedule read (edge 2)
  // --------------------------------------------------------------------------
  logic       issue;
  logic       read_bank;
  logic [7:0] read_addr;
  logic [1:0] bank_read;
  logic [1:0] write_go;

  assign issue     = strobe_q & (slot_q ? run_q : running);
  assign read_bank = slot_q ? slot_bank_q : next_bank_q;
  assign read_addr = slot_q ? slot_addr_q : next_addr_q;
  assign bank_read = {issue & read_bank, issue & ~read_bank};

  // A host write goes in a cycle without a strobe in the cycle before, so it
  // never meets a walker read and waits at most one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_go <= 2'b00;
    end else begin
      write_go[0] <= sched_write_valid & ~sched_write_bank & ~(|write_go) & ~tu_strobe;
      write_go[1] <= sched_write_valid & sched_write_bank & ~(|write_go) & ~tu_strobe;
    end
  end

  assign sched_write_done = |write_go;
  assign bank_wdata       = sched_write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b]   = bank_read[b] | write_go[b];
      bank_we[b]   = write_go[b];
      bank_addr[b] = write_go[b] ? sched_write_addr : read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Walker state
  // --------------------------------------------------------------------------
  logic       symbol_zero;
  logic       restart;
  logic [3:0] symbol_d;
  logic [4:0] slot_d;
  logic [7:0] slot_base_d;

  assign symbol_zero = slot_q | last_symbol;
  assign restart     = (slot_q & ~running & run_q) | (symbol_zero & last_slot);
  assign symbol_d    = symbol_zero ? 4'd0 : symbol + 4'd1;

  always_comb begin
    if (restart) begin
      slot_d      = 5'd0;
      slot_base_d = 8'd0;
    end else if (symbol_zero) begin
      slot_d      = slot + 5'd1;
      slot_base_d = slot_base + SLOT_WORDS;
    end else begin
      slot_d      = slot;
      slot_base_d = slot_base;
    end
  end

  assign swap_taken = strobe_q & (read_bank != bank);
  assign slot_error = strobe_q & (slot_q ^ last_symbol);

  // state at each strobe
  logic state_enable;
  logic state_clock;
  logic length_enable;
  logic length_clock;
  logic position_enable;
  logic position_clock;

  assign state_enable    = strobe_q | ~rst_n;
  assign length_enable   = (strobe_q & restart) | ~rst_n;
  assign position_enable = issue | ~rst_n;

  bcs_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!rst_n) begin
      running   <= 1'b0;
      bank      <= 1'b0;
      slot      <= 5'd0;
      symbol    <= LAST_SYMBOL;
      slot_base <= 8'd0;
    end else begin
      bank      <= read_bank;
      slot      <= slot_d;
      symbol    <= symbol_d;
      slot_base <= slot_base_d;
      if (slot_q)
        running <= run_q;
    end
  end

  // slot length, taken at each restart
  bcs_clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (scan_en),
    .gated_clk   (length_clock)
  );

  always_ff @(posedge length_clock) begin
    if (!rst_n)
      slot_len <= 5'd1;
    else
      slot_len <= read_bank ? sched_len1 : sched_len0;
  end

  // position of the last read
  bcs_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (scan_en),
    .gated_clk   (position_clock)
  );

  always_ff @(posedge position_clock) begin
    if (!rst_n) begin
      position_symbol <= 4'd0;
      position_slot   <= 5'd0;
      position_bank   <= 1'b0;
    end else begin
      position_symbol <= symbol_d;
      position_slot   <= slot_d;
      position_bank   <= read_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Command fields (registered beside the panels at edge 3)
  // --------------------------------------------------------------------------
  logic        issue_q;
  logic        symbol_zero_q;
  logic        read_bank_q;
  logic [63:0] entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q       <= 1'b0;
      symbol_zero_q <= 1'b0;
      read_bank_q   <= 1'b0;
    end else begin
      issue_q       <= issue;
      symbol_zero_q <= symbol_zero;
      read_bank_q   <= read_bank;
    end
  end

  assign entry = read_bank_q ? bank_rdata[1] : bank_rdata[0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      command_valid[p]   = issue_q & (symbol_zero_q | entry[16*p+15]);
      command_beam[p]    = entry[16*p +: 5];
      command_backoff[p] = entry[16*p+5 +: 4];
      command_sweep[p]   = entry[16*p+15];
    end
  end

  assign command_swap = issue_q & symbol_zero_q & cal_swap_pending;
  assign swap_sent    = command_swap;

endmodule
