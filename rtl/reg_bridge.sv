// Register bridge in the core clock

module reg_bridge (
  input  logic             clk,
  input  logic             core_reset_n,
  input  logic             port_core_reset_n,
  input  logic             port_reset_n,
  input  logic             scan_en,
  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_data,
  output logic             answer_toggle,
  output logic [31:0]      answer_data,
  output logic             bridge_ready,
  output logic             register_write,
  output logic [11:0]      register_address,
  output logic [31:0]      register_data,
  input  logic [31:0]      register_read_data,
  output logic [3:0]       cfg_req,
  output logic [3:0]       cfg_we,
  output logic [3:0][12:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_ack,
  input  logic [3:0][31:0] cfg_rdata
);

  // Reset the handshake on either reset
  // The collector request tracking follows only the core reset, so that a request
  // still outstanding at a port reset is drained before the port accepts again.
  // The core reset clears the answer toggle and data only once it has come back from
  // the port, which by then takes no answer. Until then the core reset holds the
  // access steps, so that nothing is answered while the core is in reset.
  logic handshake_reset_n;

  assign handshake_reset_n = port_core_reset_n & port_reset_n;

  // Synchronize the request toggle
  logic request_seen;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (handshake_reset_n),
    .data_in  (request_toggle),
    .data_out (request_seen)
  );

  // Capture the request fields
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    WAIT_COLLECTOR
  } bridge_state_t;

  bridge_state_t state;
  logic          pending;
  logic          start;
  logic          fields_clk;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_data;

  assign start = (state == IDLE) & (request_seen != answer_toggle) & !pending;

  clock_gate u_fields_gate (
    .clk       (clk),
    .rst_n     (handshake_reset_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  // The fields have been stable in clk_reg since before the toggle was sent.
  always_ff @(posedge fields_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // Decode the address
  logic       to_top;
  logic       to_collector;
  logic       to_map;
  logic [1:0] collector;
  logic [3:0] issue;

  assign to_top = access_address[15:12] == 4'h0;
  assign to_collector = (access_address[15:12] >= 4'h1) & (access_address[15:12] <= 4'h4);
  assign to_map = access_address[15:14] == 2'b10;
  assign collector = to_map ? access_address[13:12] : access_address[13:12] - 2'd1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      issue[c] = (state == ACCESS) & (to_collector | to_map) & (collector == 2'(c));
    end
  end

  assign register_write = (state == ACCESS) & to_top & access_write;
  assign register_address = access_address[11:0];
  assign register_data = access_data;

  // Collect the collector answer
  logic [3:0]       ack_in;
  logic [3:0][31:0] rdata_in;
  logic             collector_answer;
  logic [31:0]      collector_data;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ack_in <= 4'b0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_in <= cfg_rdata;
  end

  assign collector_answer = |ack_in;

  always_comb begin
    collector_data = 32'd0;
    for (int c = 0; c < 4; c++) begin
      collector_data = collector_data | (rdata_in[c] & {32{ack_in[c]}});
    end
  end

  // Step through the access
  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      state <= IDLE;
      answer_toggle <= 1'b0;
    end else if (!core_reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (to_collector | to_map) begin
            state <= WAIT_COLLECTOR;
          end else begin
            state <= IDLE;
            answer_toggle <= !answer_toggle;
          end
        end
        WAIT_COLLECTOR: begin
          if (collector_answer) begin
            state <= IDLE;
            answer_toggle <= !answer_toggle;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the answer until the next request
  logic answer_clk;
  logic answer_now;

  assign answer_now = core_reset_n & (((state == ACCESS) & !(to_collector | to_map)) | ((state == WAIT_COLLECTOR) & collector_answer));

  clock_gate u_answer_gate (
    .clk       (clk),
    .rst_n     (handshake_reset_n),
    .enable    (answer_now),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!handshake_reset_n) begin
      answer_data <= 32'd0;
    end else if (state == WAIT_COLLECTOR) begin
      answer_data <= collector_data;
    end else if (to_top & !access_write) begin
      answer_data <= register_read_data;
    end else begin
      answer_data <= 32'd0;
    end
  end

  // Track the outstanding collector request
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pending <= 1'b0;
    end else if (|issue) begin
      pending <= 1'b1;
    end else if (collector_answer) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!handshake_reset_n) begin
      bridge_ready <= 1'b0;
    end else begin
      bridge_ready <= !pending;
    end
  end

  // Drive each collector bus from its own registers
  // The flow places these beside their collector, so the long wire gets a whole cycle.
  for (genvar c = 0; c < 4; c++) begin : bus
    logic        bus_clk;
    logic        request;
    logic        write;
    logic [12:0] address;
    logic [31:0] data;

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        request <= 1'b0;
      end else begin
        request <= issue[c];
      end
    end

    clock_gate u_bus_gate (
      .clk       (clk),
      .rst_n     (core_reset_n),
      .enable    (issue[c]),
      .scan_en   (scan_en),
      .gated_clk (bus_clk)
    );

    always_ff @(posedge bus_clk) begin
      write <= access_write;
      address <= {access_address[15], access_address[11:0]};
      data <= access_data;
    end

    assign cfg_req[c] = request;
    assign cfg_we[c] = write;
    assign cfg_addr[c] = address;
    assign cfg_wdata[c] = data;
  end

endmodule
