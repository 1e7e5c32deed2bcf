// ============================================================================
// bcs_calstore.sv : calibration store, row assembly and row register
// ============================================================================
module bcs_calstore #(
  parameter  int LANES  = 4,
  localparam int WINDOW = (8 % LANES == 0) ? 1 : 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          memory_hold,

  // sweep read, one cycle ahead of the macro cycle
  input  logic                          row_read,
  input  logic [3:0]                    row_index,
  input  logic                          row_set,
  input  logic                          active_set,

  // row register clock of each window entry, gated at the codebook's row load
  input  logic [WINDOW-1:0]             row_clock,

  // refresh pairs
  input  logic                          refresh_valid,
  input  logic [5:0]                    refresh_pair,
  input  logic [47:0]                   refresh_data,

  // host word, held until the next host write
  input  logic                          host_write,
  input  logic [7:0]                    host_address,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 63:56 and 31:24 are the zero padding of each field and are not stored.
  input  logic [63:0]                   host_data,
  // verilator lint_on UNUSEDSIGNAL

  // {I, Q} of each chip, one row per window entry
  output logic [WINDOW-1:0][7:0][23:0]  correction_row
);

  // --------------------------------------------------------------------------
  // Refresh row assembly
  // --------------------------------------------------------------------------
  logic [2:0][47:0] refresh_part;
  logic [3:0][47:0] refresh_row;
  logic [4:0]       refresh_target;
  logic [4:0]       refresh_request_target;
  logic             refresh_complete;
  logic             refresh_pending;
  logic             refresh_request;

  for (genvar j = 0; j < 3; j++) begin : g_refresh_part
    logic        part_load;
    logic        part_clock;
    logic [47:0] part_register;

    assign part_load = refresh_valid & (refresh_pair[1:0] == j[1:0]);

    bcs_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (part_load),
      .test_enable (scan_en),
      .gated_clk   (part_clock)
    );

    always_ff @(posedge part_clock) begin
      part_register <= refresh_data;
    end

    assign refresh_part[j] = part_register;
  end

  assign refresh_complete = refresh_valid & (refresh_pair[1:0] == 2'd3);

  // The fourth pair goes straight into the pending row, so the next row can
  // be assembled while this one waits for a free macro cycle.
  logic refresh_clock;

  bcs_clock_gate u_refresh_gate (
    .clk         (clk),
    .enable      (refresh_complete),
    .test_enable (scan_en),
    .gated_clk   (refresh_clock)
  );

  always_ff @(posedge refresh_clock) begin
    refresh_row    <= {refresh_data, refresh_part};
    refresh_target <= {~active_set, refresh_pair[5:2]};
  end

  assign refresh_request        = refresh_complete | refresh_pending;
  assign refresh_request_target = refresh_complete ? {~active_set, refresh_pair[5:2]} : refresh_target;

  // --------------------------------------------------------------------------
  // Host row assembly
  // --------------------------------------------------------------------------
  logic [47:0]      host_word;
  logic [2:0][47:0] host_part;
  logic [3:0][47:0] host_row;
  logic             host_complete;
  logic             host_pending;
  logic             host_request;

  assign host_word = {host_data[55:32], host_data[23:0]};

  for (genvar j = 0; j < 3; j++) begin : g_host_part
    logic        part_load;
    logic        part_clock;
    logic [47:0] part_register;

    assign part_load = host_write & (host_address[1:0] == j[1:0]);

    bcs_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (part_load),
      .test_enable (scan_en),
      .gated_clk   (part_clock)
    );

    always_ff @(posedge part_clock) begin
      part_register <= host_word;
    end

    assign host_part[j] = part_register;
  end

  // The fourth word stays in the input register until the row is written.
  assign host_complete = host_write & (host_address[1:0] == 2'd3);
  assign host_request  = host_complete | host_pending;
  assign host_row      = {host_word, host_part};

  // --------------------------------------------------------------------------
  // Macro arbitration: sweep read, then the older write
  // --------------------------------------------------------------------------
  logic host_first;
  logic host_first_held;
  logic select_host;
  logic write_commit;

  assign host_first   = (host_pending & refresh_pending) ? host_first_held : host_pending;
  assign select_host  = host_request & (~refresh_request | host_first);
  assign write_commit = (host_request | refresh_request) & ~row_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_pending <= 1'b0;
      host_pending    <= 1'b0;
      host_first_held <= 1'b0;
    end else begin
      refresh_pending <= refresh_request & ~(write_commit & ~select_host);
      host_pending    <= host_request & ~(write_commit & select_host);
      host_first_held <= host_first;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  logic             macro_enable;
  logic             macro_write;
  logic             macro_write_host;
  logic [5:0]       macro_address;
  logic [7:0][23:0] write_field;
  logic [255:0]     macro_write_data;
  // verilator lint_off UNUSEDSIGNAL
  // The padding bits of each field are read back but never used.
  logic [255:0]     macro_read_data;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
    end else begin
      macro_enable <= row_read | write_commit;
      macro_write  <= write_commit;
    end
  end

  always_ff @(posedge clk) begin
    macro_write_host <= select_host;
    if (row_read)
      macro_address <= {1'b0, row_set, row_index};
    else if (select_host)
      macro_address <= host_address[7:2];
    else
      macro_address <= {1'b0, refresh_request_target};
  end

  assign write_field = macro_write_host ? host_row : refresh_row;

  for (genvar c = 0; c < 8; c++) begin : g_write_field
    assign macro_write_data[32 * c +: 32] = {8'd0, write_field[c]};
  end

  bcs_sram_64x256 u_store (
    .clk         (clk),
    .memory_hold (memory_hold),
    .ce          (macro_enable),
    .we          (macro_write),
    .addr        (macro_address),
    .wdata       (macro_write_data),
    .rdata       (macro_read_data)
  );

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------
  // Even rows in entry 0 and odd rows in entry 1 when two rows are held
  for (genvar w = 0; w < WINDOW; w++) begin : g_window
    logic [7:0][23:0] row_register;

    for (genvar c = 0; c < 8; c++) begin : g_chip
      always_ff @(posedge row_clock[w]) begin
        row_register[c] <= macro_read_data[32 * c +: 24];
      end
    end

    assign correction_row[w] = row_register;
  end

endmodule
