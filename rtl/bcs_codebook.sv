// ============================================================================
// bcs_codebook.sv : codebook banks, bank multiplexers and row register
// ============================================================================
module bcs_codebook #(
  parameter  int LANES  = 4,
  localparam int WINDOW = (8 % LANES == 0) ? 1 : 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          memory_hold,

  // sweep read, one cycle ahead of the macro cycle
  input  logic                          row_read,
  input  logic [3:0]                    row_index,
  input  logic [4:0]                    beam,

  // host word, held until the next host write
  input  logic                          host_write,
  input  logic [9:0]                    host_address,
  input  logic [63:0]                   host_data,

  // row register load and its gated clock, one per window entry
  output logic [WINDOW-1:0]             row_load,
  input  logic [WINDOW-1:0]             row_clock,

  // {I, Q} of each chip, one row per window entry
  output logic [WINDOW-1:0][7:0][15:0]  weight_row
);

  // --------------------------------------------------------------------------
  // Host write arbitration
  // --------------------------------------------------------------------------
  logic       write_pending;
  logic       write_request;
  logic [1:0] write_bank;
  logic [7:0] write_address;
  logic       write_blocked;
  logic       write_commit;

  assign write_request = host_write | write_pending;
  assign write_bank    = host_address[1:0];
  assign write_address = {host_address[9:5], host_address[4:2]};

  // A sweep read of the same pair always wins. The pair is free in the
  // next cycle, because one pair is read at most every other cycle.
  assign write_blocked = row_read & (row_index[0] == write_bank[1]);
  assign write_commit  = write_request & ~write_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_pending <= 1'b0;
    else
      write_pending <= write_request & write_blocked;
  end

  // --------------------------------------------------------------------------
  // Bank pairs: address register, enables and macros
  // --------------------------------------------------------------------------
  logic [1:0][7:0]  pair_address;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][63:0] bank_data;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_read;

    assign pair_read = row_read & (row_index[0] == p[0]);

    always_ff @(posedge clk) begin
      if (pair_read)
        pair_address[p] <= {beam, row_index[3:1]};
      else
        pair_address[p] <= write_address;
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      localparam int BANK = 2 * p + h;

      logic bank_selected;

      assign bank_selected = write_commit & (write_bank == BANK[1:0]);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          bank_enable[BANK] <= 1'b0;
          bank_write[BANK]  <= 1'b0;
        end else begin
          bank_enable[BANK] <= pair_read | bank_selected;
          bank_write[BANK]  <= bank_selected;
        end
      end

      bcs_sram_256x64 u_bank (
        .clk         (clk),
        .memory_hold (memory_hold),
        .ce          (bank_enable[BANK]),
        .we          (bank_write[BANK]),
        .addr        (pair_address[p]),
        .wdata       (host_data),
        .rdata       (bank_data[BANK])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------
  logic read_issued;
  logic read_issued_odd;
  logic read_returned;
  logic read_returned_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued   <= row_read;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_issued_odd   <= row_index[0];
    read_returned_odd <= read_issued_odd;
  end

  // --------------------------------------------------------------------------
  // Row register
  // --------------------------------------------------------------------------
  if (WINDOW == 1) begin : g_single_row
    // bank multiplexers, registered in the read cycle
    logic [1:0][63:0] half_data;

    assign row_load[0] = read_returned;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign half_data[h] = read_returned_odd ? bank_data[2 + h] : bank_data[h];

      for (genvar i = 0; i < 4; i++) begin : g_chip
        always_ff @(posedge row_clock[0]) begin
          weight_row[0][4 * h + i] <= half_data[h][16 * i +: 16];
        end
      end
    end
  end else begin : g_two_rows
    // even rows come from banks 0 and 1, odd rows from banks 2 and 3
    for (genvar p = 0; p < 2; p++) begin : g_pair
      logic [7:0][15:0] row_register;

      assign row_load[p] = read_returned & (read_returned_odd == p[0]);

      for (genvar h = 0; h < 2; h++) begin : g_half
        for (genvar i = 0; i < 4; i++) begin : g_chip
          always_ff @(posedge row_clock[p]) begin
            row_register[4 * h + i] <= bank_data[2 * p + h][16 * i +: 16];
          end
        end
      end

      assign weight_row[p] = row_register;
    end
  end

endmodule
