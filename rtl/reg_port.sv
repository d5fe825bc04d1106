// Register port front end

module reg_port (
  input  logic        clk_reg,
  input  logic        port_reset_n,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  input  logic        answer_toggle,
  input  logic [31:0] answer_data,
  input  logic        bridge_ready
);

  // Reset the handshake on either reset
  // reg_ack itself follows only the port reset, so that an access already
  // acknowledged before a core reset still ends when the host drops reg_req.
  logic handshake_reset_n;

  assign handshake_reset_n = port_reset_n & core_reset_n;

  // Register the request
  logic request_in;

  always_ff @(posedge clk_reg) begin
    if (!port_reset_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= reg_req;
    end
  end

  // Synchronize the answer toggle and the bridge state
  logic answer_seen;
  logic ready_seen;

  sync_2ff u_answer_sync (
    .clk      (clk_reg),
    .rst_n    (handshake_reset_n),
    .data_in  (answer_toggle),
    .data_out (answer_seen)
  );

  sync_2ff u_ready_sync (
    .clk      (clk_reg),
    .rst_n    (handshake_reset_n),
    .data_in  (bridge_ready),
    .data_out (ready_seen)
  );

  // Send the request across
  logic busy;
  logic accept;
  logic answer;

  assign accept = request_in & !busy & !reg_ack & ready_seen;

  // Take no answer once the core reset is seen here. The clk side clears its answer
  // only after this copy has reached it, and the access is sent again after the reset.
  assign answer = busy & handshake_reset_n & (answer_seen == request_toggle);

  always_ff @(posedge clk_reg) begin
    if (!handshake_reset_n) begin
      busy <= 1'b0;
      request_toggle <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      request_toggle <= !request_toggle;
    end else if (answer) begin
      busy <= 1'b0;
    end
  end

  // Hold the request fields while the toggle crosses
  logic request_clk;

  clock_gate u_request_gate (
    .clk       (clk_reg),
    .rst_n     (port_reset_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= reg_we;
    request_address <= reg_addr;
    request_data <= reg_wdata;
  end

  // Acknowledge the host
  always_ff @(posedge clk_reg) begin
    if (!port_reset_n) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (!request_in) begin
      reg_ack <= 1'b0;
    end
  end

  // Capture the read data once the answer has crossed
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk       (clk_reg),
    .rst_n     (port_reset_n),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!port_reset_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= answer_data;
    end
  end

endmodule
