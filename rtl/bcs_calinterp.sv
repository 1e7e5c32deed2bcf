// ============================================================================
// bcs_calinterp.sv : calibration refresh and temperature interpolation
// ============================================================================
module bcs_calinterp (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // registered strobe and temperature
  input  logic             strobe_q,
  input  logic             slot_q,
  input  logic [9:0]       temp_q,

  // control and status
  input  logic             ctrl_cal_en,
  input  logic [9:0]       cal_t0,
  input  logic [16:0]      cal_slope,
  input  logic             swap_sent,
  output logic             cal_set,
  output logic             cal_busy,
  output logic             cal_swap_pending,

  // host write to a library point
  input  logic             lib_write_valid,
  input  logic             lib_write_point,
  input  logic [7:0]       lib_write_addr,
  input  logic [63:0]      lib_write_data,
  output logic             lib_write_done,

  // library macros, T0 and T1
  output logic [1:0]       lib_ce,
  output logic [1:0]       lib_we,
  output logic [1:0][7:0]  lib_addr,
  output logic [63:0]      lib_wdata,
  input  logic [1:0][63:0] lib_rdata,

  // refresh pair
  output logic             pair_valid,
  output logic [1:0]       pair_panel,
  output logic [5:0]       pair_index,
  output logic [47:0]      pair_data
);

  localparam logic [6:0]  START_DELAY = 7'd125;
  localparam logic [4:0]  BUSY_TAIL   = 5'd16;
  localparam logic [16:0] FRACTION_ONE = 17'h1_0000;

  // --------------------------------------------------------------------------
  // Interpolation fraction
  // --------------------------------------------------------------------------
  // (tu_temp - CAL_T0) x CAL_SLOPE is formed by shift and add over ten
  // cycles, well inside the delay before the pass starts.
  logic        arm;
  logic [3:0]  mul_count;
  logic [9:0]  mul_multiplier;
  logic [26:0] mul_multiplicand;
  logic [26:0] mul_product;
  logic [16:0] fraction;
  logic        multiply_step;
  logic        multiply_clock;
  logic        product_enable;
  logic        product_clock;

  assign arm            = strobe_q & slot_q & ctrl_cal_en;
  assign multiply_step  = arm | (mul_count != 4'd0);
  assign product_enable = arm | ((mul_count != 4'd0) & mul_multiplier[0]);

  // step count, under the gating width
  always_ff @(posedge clk) begin
    if (!rst_n)
      mul_count <= 4'd0;
    else if (arm)
      mul_count <= 4'd10;
    else if (mul_count != 4'd0)
      mul_count <= mul_count - 4'd1;
  end

  // operands
  bcs_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_step),
    .test_enable (scan_en),
    .gated_clk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    if (arm) begin
      mul_multiplier   <= (temp_q > cal_t0) ? temp_q - cal_t0 : 10'd0;
      mul_multiplicand <= {10'd0, cal_slope};
    end else begin
      mul_multiplier   <= mul_multiplier >> 1;
      mul_multiplicand <= mul_multiplicand << 1;
    end
  end

  // product
  bcs_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (arm)
      mul_product <= 27'd0;
    else
      mul_product <= mul_product + mul_multiplicand;
  end

  // --------------------------------------------------------------------------
  // Pass sequence
  // --------------------------------------------------------------------------
  logic       armed;
  logic [6:0] wait_count;
  logic       start;
  logic       reading;
  logic       reading_next;
  logic [7:0] read_addr;

  assign start        = ctrl_cal_en & armed & (wait_count == 7'd0);
  assign reading_next = ctrl_cal_en & (start | (reading & (read_addr != 8'd255)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (!ctrl_cal_en)
        armed <= 1'b0;
      else if (arm)
        armed <= 1'b1;
      else if (start)
        armed <= 1'b0;
      reading <= reading_next;
    end
  end

  // start delay
  logic wait_enable;
  logic wait_clock;
  logic address_enable;
  logic address_clock;
  logic fraction_clock;

  assign wait_enable    = arm | (wait_count != 7'd0);
  assign address_enable = start | reading;

  bcs_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_enable),
    .test_enable (scan_en),
    .gated_clk   (wait_clock)
  );

  always_ff @(posedge wait_clock) begin
    if (arm)
      wait_count <= START_DELAY;
    else
      wait_count <= wait_count - 7'd1;
  end

  // read address
  bcs_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_enable),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    if (start)
      read_addr <= 8'd0;
    else
      read_addr <= read_addr + 8'd1;
  end

  // fraction of the pass
  bcs_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (fraction_clock)
  );

  always_ff @(posedge fraction_clock) begin
    fraction <= (mul_product >= {10'd0, FRACTION_ONE}) ? FRACTION_ONE : mul_product[16:0];
  end

  // --------------------------------------------------------------------------
  // Library port
  // --------------------------------------------------------------------------
  // A host write waits for the end of a pass, so the pass reads the old word.
  logic [1:0] write_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_go <= 2'b00;
    end else begin
      write_go[0] <= lib_write_valid & ~lib_write_point & ~(|write_go) & ~reading_next;
      write_go[1] <= lib_write_valid & lib_write_point & ~(|write_go) & ~reading_next;
    end
  end

  assign lib_write_done = |write_go;
  assign lib_wdata      = lib_write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      lib_ce[b]   = (reading & ctrl_cal_en) | write_go[b];
      lib_we[b]   = write_go[b];
      lib_addr[b] = write_go[b] ? lib_write_addr : read_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Interpolation pipeline
  // --------------------------------------------------------------------------
  // Fields 0 to 3 are Q and I of the even chip, then Q and I of the odd chip.
  // c = c0 + floor((f x (c1 - c0) + 2^15) / 2^16), with the product split by
  // the bits of f into three short multiplies summed in the next stage.
  logic [7:0] addr_1;
  logic [7:0] addr_2;
  logic [7:0] addr_3;
  logic [7:0] addr_4;
  logic       valid_1;
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      valid_4    <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      valid_1    <= reading & ctrl_cal_en;
      valid_2    <= valid_1 & ctrl_cal_en;
      valid_3    <= valid_2 & ctrl_cal_en;
      valid_4    <= valid_3 & ctrl_cal_en;
      pair_valid <= valid_4 & ctrl_cal_en;
    end
  end

  always_ff @(posedge clk) begin
    addr_1 <= read_addr;
    addr_2 <= addr_1;
    addr_3 <= addr_2;
    addr_4 <= addr_3;
  end

  // one clock gate per stage, shared by the four fields
  logic stage_2_clock;
  logic stage_3_clock;
  logic stage_4_clock;
  logic stage_5_clock;

  bcs_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (stage_2_clock)
  );

  bcs_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clock)
  );

  bcs_clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (scan_en),
    .gated_clk   (stage_4_clock)
  );

  bcs_clock_gate u_stage_5_gate (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (scan_en),
    .gated_clk   (stage_5_clock)
  );

  always_ff @(posedge stage_5_clock) begin
    pair_panel <= addr_4[7:6];
    pair_index <= addr_4[5:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_field
    localparam int LSB = 32 * (k / 2) + 12 * (k % 2);

    logic [11:0] field_t0;
    logic [11:0] field_t1;
    logic [11:0] base_2;
    logic [11:0] base_3;
    logic [11:0] base_4;
    logic [12:0] difference;
    logic [19:0] part_low;
    logic [19:0] part_mid;
    logic [18:0] part_high;
    // verilator lint_off UNUSEDSIGNAL
    logic [27:0] sum;
    // verilator lint_on UNUSEDSIGNAL
    logic [11:0] delta;
    logic [11:0] corrected;

    assign field_t0 = lib_rdata[0][LSB +: 12];
    assign field_t1 = lib_rdata[1][LSB +: 12];

    // the result lies between c0 and c1, so 12 bits of the sum are enough
    assign sum = {{8{part_low[19]}}, part_low} +
                 ({{8{part_mid[19]}}, part_mid} << 6) +
                 ({{9{part_high[18]}}, part_high} << 12) +
                 28'd32768;

    // stage 2: difference of the library points
    always_ff @(posedge stage_2_clock) begin
      base_2     <= field_t0;
      difference <= {field_t1[11], field_t1} - {field_t0[11], field_t0};
    end

    // stage 3: partial products
    always_ff @(posedge stage_3_clock) begin
      base_3    <= base_2;
      part_low  <= $signed(difference) * $signed({1'b0, fraction[5:0]});
      part_mid  <= $signed(difference) * $signed({1'b0, fraction[11:6]});
      part_high <= $signed(difference) * $signed({1'b0, fraction[16:12]});
    end

    // stage 4: sum, round half up
    always_ff @(posedge stage_4_clock) begin
      base_4 <= base_3;
      delta  <= sum[27:16];
    end

    // stage 5: corrected field
    always_ff @(posedge stage_5_clock) begin
      corrected <= base_4 + delta;
    end

    assign pair_data[12*k +: 12] = corrected;
  end

  // --------------------------------------------------------------------------
  // Busy, swap pending and active set
  // --------------------------------------------------------------------------
  logic       pass_complete;
  logic       pass_running;
  logic [4:0] tail_count;
  logic       tail_enable;
  logic       tail_clock;

  assign pass_complete = pair_valid & (pair_panel == 2'd3) & (pair_index == 6'd63);
  assign pass_running  = reading | valid_1 | valid_2 | valid_3 | valid_4 | pair_valid;
  assign tail_enable   = start | pass_complete | (~ctrl_cal_en & pass_running) |
                         (tail_count != 5'd0) | ~rst_n;

  // busy tail
  bcs_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    if (!rst_n)
      tail_count <= 5'd0;
    else if (start)
      tail_count <= 5'd0;
    else if (pass_complete || (!ctrl_cal_en && pass_running))
      tail_count <= BUSY_TAIL;
    else
      tail_count <= tail_count - 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cal_busy         <= 1'b0;
      cal_swap_pending <= 1'b0;
      cal_set          <= 1'b0;
    end else begin
      if (start)
        cal_busy <= 1'b1;
      else if (tail_count == 5'd1)
        cal_busy <= 1'b0;

      // A new pass withdraws the swap, so that a set that is being rewritten
      // never becomes active.
      if (!ctrl_cal_en)
        cal_swap_pending <= 1'b0;
      else if (start)
        cal_swap_pending <= 1'b0;
      else if (pass_complete)
        cal_swap_pending <= 1'b1;
      else if (swap_sent)
        cal_swap_pending <= 1'b0;

      if (swap_sent)
        cal_set <= ~cal_set;
    end
  end

endmodule
