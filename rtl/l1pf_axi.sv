// AXI4-Lite slave on axi_clk, handing each access to the core side by level request and acknowledge.
module l1pf_axi (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_reset,
  input  logic        test_enable,

  // AXI4-Lite port
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // core side, registers on clk
  output logic        write_request,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_acknowledge,
  input  logic        write_error,
  output logic        read_request,
  output logic [11:0] read_address,
  input  logic        read_acknowledge,
  input  logic        read_error,
  input  logic [31:0] read_data,
  input  logic        core_ready
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Every core-side signal read here is a register on clk, and every signal the core side reads from here
  // is a register on axi_clk, so each crossing is one timed path of a clk period. The acknowledge falls
  // one clk cycle after its request, before the next axi_clk edge, so a stale one is never seen here.

  // WRITE ACCEPT
  logic write_have_address;
  logic write_have_data;
  logic write_caught;                         // a core reset caught this write before its response
  logic write_allowed;
  logic address_handshake;
  logic data_handshake;
  logic response_handshake;
  logic have_address_next;
  logic have_data_next;
  logic write_pending;
  logic write_partial;
  logic address_clk;
  logic data_clk;

  assign write_allowed = ~core_reset & core_ready;
  assign address_handshake = axi_awvalid & axi_awready;
  assign data_handshake = axi_wvalid & axi_wready;
  assign response_handshake = axi_bvalid & axi_bready;
  assign have_address_next = ~response_handshake & (write_have_address | address_handshake);
  assign have_data_next = ~response_handshake & (write_have_data | data_handshake);
  assign write_pending = write_have_address & write_have_data & ~axi_bvalid;
  assign write_partial = write_have_address ^ write_have_data;

  l1pf_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (address_handshake),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_address <= axi_awaddr;
  end

  l1pf_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (data_handshake),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data   <= axi_wdata;
    write_strobe <= axi_wstrb;
  end

  // WRITE REQUEST AND RESPONSE
  // A write with only one half taken when a core reset comes waits for its other half after the sweep, and
  // is then answered SLVERR without reaching the core.
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_awready        <= 1'b0;
      axi_wready         <= 1'b0;
      write_have_address <= 1'b0;
      write_have_data    <= 1'b0;
      write_caught       <= 1'b0;
      write_request      <= 1'b0;
      axi_bvalid         <= 1'b0;
      axi_bresp          <= OKAY;
    end else begin
      axi_awready        <= write_allowed & ~have_address_next;
      axi_wready         <= write_allowed & ~have_data_next;
      write_have_address <= have_address_next;
      write_have_data    <= have_data_next;
      if (response_handshake) begin
        axi_bvalid <= 1'b0;
      end
      if (write_pending & (core_reset | write_caught)) begin
        axi_bvalid    <= 1'b1;
        axi_bresp     <= SLVERR;
        write_request <= 1'b0;
        write_caught  <= 1'b0;
      end else if (write_pending & write_request & write_acknowledge) begin
        axi_bvalid    <= 1'b1;
        axi_bresp     <= write_error ? SLVERR : OKAY;
        write_request <= 1'b0;
      end else if (write_pending & ~write_request) begin
        write_request <= 1'b1;
      end else if (write_partial & core_reset) begin
        write_caught <= 1'b1;
      end
    end
  end

  // READ ACCEPT
  logic read_have_address;
  logic read_allowed;
  logic read_handshake;
  logic read_response_handshake;
  logic have_read_next;
  logic read_pending;
  logic read_answer;
  logic read_address_clk;
  logic read_data_clk;

  assign read_allowed = ~core_reset & core_ready;
  assign read_handshake = axi_arvalid & axi_arready;
  assign read_response_handshake = axi_rvalid & axi_rready;
  assign have_read_next = ~read_response_handshake & (read_have_address | read_handshake);
  assign read_pending = read_have_address & ~axi_rvalid;
  assign read_answer = read_pending & (core_reset | (read_request & read_acknowledge));

  l1pf_clock_gate u_read_address_gate (
    .clk         (axi_clk),
    .enable      (read_handshake),
    .test_enable (test_enable),
    .gated_clk   (read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= axi_araddr;
  end

  // READ REQUEST AND RESPONSE
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      axi_arready       <= 1'b0;
      read_have_address <= 1'b0;
      read_request      <= 1'b0;
      axi_rvalid        <= 1'b0;
      axi_rresp         <= OKAY;
    end else begin
      axi_arready       <= read_allowed & ~have_read_next;
      read_have_address <= have_read_next;
      if (read_response_handshake) begin
        axi_rvalid <= 1'b0;
      end
      if (read_answer) begin
        axi_rvalid   <= 1'b1;
        axi_rresp    <= (core_reset | read_error) ? SLVERR : OKAY;
        read_request <= 1'b0;
      end else if (read_pending & ~read_request) begin
        read_request <= 1'b1;
      end
    end
  end

  l1pf_clock_gate u_read_data_gate (
    .clk         (axi_clk),
    .enable      (axi_reset | read_answer),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (axi_reset | core_reset) begin
      axi_rdata <= 32'd0;
    end else begin
      axi_rdata <= read_data;
    end
  end

endmodule
