// ============================================================================
// bcs_axi_slave.sv : AXI4-Lite slave, one transfer at a time
// ============================================================================
module bcs_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        axi_rst_n,
  input  logic        core_ready,
  input  logic        scan_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:2] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:2] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // request to the core domain
  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,

  // answer from the core domain
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WAIT,
    OP_REQUEST,
    OP_RESPONSE
  } op_state_t;

  op_state_t   op_state;
  logic        op_write;
  logic        last_write;

  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [15:2] read_addr;

  logic        aw_handshake;
  logic        w_handshake;
  logic        ar_handshake;
  logic        b_handshake;
  logic        r_handshake;
  logic        accept_ok;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        write_ready;
  logic        read_ready;
  logic        read_response_load;
  logic        read_response_enable;
  logic        read_answered;
  logic        write_address_clock;
  logic        write_data_clock;
  logic        read_address_clock;
  logic        read_response_clock;

  // --------------------------------------------------------------------------
  // Address and data channels
  // --------------------------------------------------------------------------
  assign aw_handshake = s_axi_awvalid & s_axi_awready;
  assign w_handshake  = s_axi_wvalid & s_axi_wready;
  assign ar_handshake = s_axi_arvalid & s_axi_arready;
  assign b_handshake  = s_axi_bvalid & s_axi_bready;
  assign r_handshake  = s_axi_rvalid & s_axi_rready;

  assign accept_ok    = axi_rst_n & core_ready;
  assign aw_full_next = aw_handshake | (aw_full & ~b_handshake);
  assign w_full_next  = w_handshake | (w_full & ~b_handshake);
  assign ar_full_next = ar_handshake | (ar_full & ~r_handshake);

  // Readies are registered because the port budgets leave no room for a path
  // from a valid input to a ready output.
  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      ar_full       <= 1'b0;
    end else begin
      s_axi_awready <= accept_ok & ~aw_full_next;
      s_axi_wready  <= accept_ok & ~w_full_next;
      s_axi_arready <= accept_ok & ~ar_full_next;
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      ar_full       <= ar_full_next;
    end
  end

  // Held request, one clock gate per channel. Each gate enable is a
  // handshake, so it carries the input delay of its valid input.
  bcs_clock_gate u_write_address_gate (
    .clk         (s_axi_aclk),
    .enable      (aw_handshake),
    .test_enable (scan_en),
    .gated_clk   (write_address_clock)
  );

  bcs_clock_gate u_write_data_gate (
    .clk         (s_axi_aclk),
    .enable      (w_handshake),
    .test_enable (scan_en),
    .gated_clk   (write_data_clock)
  );

  bcs_clock_gate u_read_address_gate (
    .clk         (s_axi_aclk),
    .enable      (ar_handshake),
    .test_enable (scan_en),
    .gated_clk   (read_address_clock)
  );

  always_ff @(posedge write_address_clock) begin
    write_addr <= s_axi_awaddr;
  end

  always_ff @(posedge write_data_clock) begin
    write_data <= s_axi_wdata;
    write_strb <= s_axi_wstrb;
  end

  always_ff @(posedge read_address_clock) begin
    read_addr <= s_axi_araddr;
  end

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------
  // A write and a read can both be held; they are passed to the core one at
  // a time, alternating when both wait.
  assign write_ready = aw_full & w_full;
  assign read_ready  = ar_full;

  always_ff @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      op_state      <= OP_IDLE;
      op_write      <= 1'b0;
      last_write    <= 1'b0;
      req           <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (write_ready && (!read_ready || !last_write)) begin
            op_write <= 1'b1;
            op_state <= OP_WAIT;
          end else if (read_ready) begin
            op_write <= 1'b0;
            op_state <= OP_WAIT;
          end
        end

        // the core must have finished any earlier request, also one whose
        // response was dropped by an AXI reset
        OP_WAIT: begin
          if (!core_ready) begin
            op_state <= OP_RESPONSE;
            if (op_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
            end
          end else if (!core_busy && !core_ack) begin
            req      <= 1'b1;
            op_state <= OP_REQUEST;
          end
        end

        OP_REQUEST: begin
          if (core_ack || !core_ready) begin
            req      <= 1'b0;
            op_state <= OP_RESPONSE;
            if (op_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= (core_ack && !core_error) ? RESP_OKAY : RESP_SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
            end
          end
        end

        default: begin
          if (b_handshake) begin
            s_axi_bvalid <= 1'b0;
            last_write   <= 1'b1;
            op_state     <= OP_IDLE;
          end
          if (r_handshake) begin
            s_axi_rvalid <= 1'b0;
            last_write   <= 1'b0;
            op_state     <= OP_IDLE;
          end
        end
      endcase
    end
  end

  // read response, formed when a read leaves OP_WAIT or OP_REQUEST
  assign read_response_load   = ~op_write & (((op_state == OP_WAIT) & ~core_ready) |
                                             ((op_state == OP_REQUEST) & (core_ack | ~core_ready)));
  assign read_response_enable = read_response_load | ~axi_rst_n;
  assign read_answered        = (op_state == OP_REQUEST) & core_ack;

  bcs_clock_gate u_read_response_gate (
    .clk         (s_axi_aclk),
    .enable      (read_response_enable),
    .test_enable (scan_en),
    .gated_clk   (read_response_clock)
  );

  always_ff @(posedge read_response_clock) begin
    if (!axi_rst_n) begin
      s_axi_rresp <= RESP_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      s_axi_rresp <= (read_answered && !core_error) ? RESP_OKAY : RESP_SLVERR;
      s_axi_rdata <= read_answered ? core_rdata : 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Request payload
  // --------------------------------------------------------------------------
  assign req_write = op_write;
  assign req_addr  = op_write ? write_addr : read_addr;
  assign req_wdata = write_data;
  assign req_wstrb = write_strb;

endmodule
