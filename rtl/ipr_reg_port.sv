// ============================================================================
// ipr_reg_port.sv : register-port capture and handshake synchronizers
// ============================================================================

module ipr_reg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        req,
  output logic        req_we,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        ack_sync;
  logic        ack_q;
  logic [31:0] read_data_q;

  // Capture on cfg_clk
  // A new request is taken only once the previous acknowledge has fallen on
  // both sides. Address and data load only while no request is held, so they
  // stay still from the rise of request_q until at least one cfg_clk cycle
  // after it falls. They have no reset, to avoid changing under a copy that
  // the core makes just as a register-port reset arrives.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      request_q <= 1'b0;
    end else if (request_q) begin
      request_q <= reg_req;
    end else begin
      request_q <= reg_req && !ack_sync && !ack_q;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && !request_q) begin
      write_q      <= reg_we;
      address_q    <= reg_addr;
      write_data_q <= reg_wdata;
    end
  end

  // Request into the core
  // The synchronizer keeps running through a core reset, so that the core
  // can tell at the release whether the request was already high. Its input
  // is held low while the register-port reset is asserted. That reset is
  // asserted at once by its synchronizer, while request_q clears only on a
  // cfg_clk edge: without the gate, a request that the port reset has
  // cleared, or a power-up value of request_q that was never raised, would
  // reach the core through a core reset that ends before cfg_clk has had an
  // edge, and the core would abort it.
  // The gate adds no glitch: the port reset falls on its own, and it rises
  // on a cfg_clk edge at which request_q is 0 before and after, having been
  // cleared on the edge before.
  logic request_gated;
  assign request_gated = request_q && cfg_rst_n;

  ipr_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_gated),
    .q     (req)
  );

  assign req_we    = write_q;
  assign req_addr  = address_q;
  assign req_wdata = write_data_q;

  // Acknowledge back to cfg_clk
  ipr_sync u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // Read data is taken once, as the returned acknowledge rises. The core
  // holds it stable for as long as its own acknowledge is high.
  // reg_ack rises only while the request is up and then stays up until the
  // request has fallen. A core reset can clear the core's acknowledge while
  // it crosses, and the host must still see one whole acknowledge. One that
  // the core raises for a request that has already fallen is not passed on.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_q && ack_sync || ack_q && (request_q || ack_sync);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (ack_sync && !ack_q) begin
      read_data_q <= rdata;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = read_data_q;

endmodule
