// Collector register block

module collector_registers (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                rst_n,
  input  logic                scan_en,

  // Register bus pins
  input  logic                cfg_req,
  input  logic                cfg_we,
  input  logic [12:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,

  // Settings
  output logic [3:0]          run,
  output logic [15:0]         k_factor,
  output logic [15:0]         c_factor,
  output logic [3:0]          haze_shift,
  output logic [3:0]          noise_shift,
  output logic [15:0]         min_count,
  output logic [23:0]         init_haze,
  output logic [23:0]         init_noise,
  input  logic                haze_drop,
  input  logic                head_expired,

  // Lane registers
  output logic [3:0]          lane_register_write,
  output logic [3:0]          lane_register_address,
  output logic [31:0]         register_write_data,
  input  logic [3:0][31:0]    lane_register_read_data,

  // Map access and Init
  output logic [3:0]          host_request,
  output logic                host_write,
  output logic [9:0]          host_address,
  input  logic [3:0]          host_done,
  input  logic [3:0][31:0]    host_read_data,
  output logic [3:0]          init_request,
  input  logic [3:0]          init_busy,
  output logic                request_outstanding
);

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] INIT_ADDRESS = 12'h001;
  localparam logic [11:0] STATUS_ADDRESS = 12'h002;
  localparam logic [11:0] K_ADDRESS = 12'h003;
  localparam logic [11:0] C_ADDRESS = 12'h004;
  localparam logic [11:0] BLEND_ADDRESS = 12'h005;
  localparam logic [11:0] MIN_COUNT_ADDRESS = 12'h006;
  localparam logic [11:0] INIT_HAZE_ADDRESS = 12'h007;
  localparam logic [11:0] INIT_NOISE_ADDRESS = 12'h008;
  localparam logic [11:0] HAZE_DROPS_ADDRESS = 12'h009;

  logic        request_q;
  logic        write_q;
  logic [12:0] address_q;
  logic [31:0] write_data_q;

  logic        map_access;
  logic [1:0]  map_lane;
  logic        map_lane_running;
  logic        host_start;
  logic        host_waiting;
  logic        host_answer;
  logic        register_access;
  logic        register_write;
  logic        lane_access;
  logic [1:0]  lane_index;
  logic [31:0] register_read_data;
  logic [3:0]  init_start;
  logic [3:0]  map_busy_set;

  logic        settings_clk;
  logic [3:0]  map_busy;
  logic [15:0] haze_drops;
  logic [1:0]  drop_amount;
  logic [16:0] drop_total;

  // Capture a request at the pins. The pin reset lets a request in from the
  // first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write_q <= cfg_we;
      address_q <= cfg_addr;
      write_data_q <= cfg_wdata;
    end
  end

  // Decode the request
  assign map_access = address_q[12];
  assign map_lane = address_q[11:10];
  assign map_lane_running = run[map_lane];
  assign host_start = request_q && map_access && !map_lane_running;
  assign register_access = request_q && !map_access;
  assign register_write = register_access && write_q;
  assign lane_access = address_q[11:8] == 4'h0 && address_q[7:4] >= 4'h1 && address_q[7:4] <= 4'h4;
  assign lane_index = 2'(address_q[7:4] - 4'h1);

  assign lane_register_address = address_q[3:0];
  assign register_write_data = write_data_q;
  assign host_write = write_q;
  assign host_address = address_q[9:0];

  always_comb begin
    lane_register_write = 4'd0;
    lane_register_write[lane_index] = register_write && lane_access;
    host_request = 4'd0;
    host_request[map_lane] = host_start;
  end

  // Start Init only on a stopped lane
  always_comb begin
    init_start = 4'd0;
    map_busy_set = 4'd0;
    if (register_write && address_q[11:0] == INIT_ADDRESS) begin
      init_start = write_data_q[3:0] & ~run & ~init_busy;
      map_busy_set = write_data_q[3:0] & run;
    end
    if (request_q && map_access && map_lane_running) begin
      map_busy_set[map_lane] = 1'b1;
    end
  end

  assign init_request = init_start;

  // Wait for the Host job of a stopped lane
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      host_waiting <= 1'b0;
    end else if (host_start) begin
      host_waiting <= 1'b1;
    end else if (host_done[map_lane]) begin
      host_waiting <= 1'b0;
    end
  end

  assign host_answer = host_waiting && host_done[map_lane];
  assign request_outstanding = request_q || host_waiting;

  // Settings change only on requests and dropped haze words
  clock_gate u_settings_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (request_q || haze_drop || head_expired),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      run <= 4'd0;
      k_factor <= 16'h0400;
      c_factor <= 16'h0100;
      haze_shift <= 4'd3;
      noise_shift <= 4'd3;
      min_count <= 16'd16;
      init_haze <= 24'd0;
      init_noise <= 24'd0;
    end else if (register_write) begin
      case (address_q[11:0])
        CONTROL_ADDRESS: run <= write_data_q[3:0];
        K_ADDRESS: k_factor <= write_data_q[15:0];
        C_ADDRESS: c_factor <= write_data_q[15:0];
        BLEND_ADDRESS: begin
          haze_shift <= write_data_q[3:0];
          noise_shift <= write_data_q[7:4];
        end
        MIN_COUNT_ADDRESS: min_count <= write_data_q[15:0];
        INIT_HAZE_ADDRESS: init_haze <= write_data_q[23:0];
        INIT_NOISE_ADDRESS: init_noise <= write_data_q[23:0];
        default: ;
      endcase
    end
  end

  // A new MAP_BUSY event wins over a clear in the same cycle
  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      map_busy <= 4'd0;
    end else if (register_write && address_q[11:0] == STATUS_ADDRESS) begin
      map_busy <= (map_busy & ~write_data_q[11:8]) | map_busy_set;
    end else begin
      map_busy <= map_busy | map_busy_set;
    end
  end

  // Count a close dropped at the full queue and an expired head, two in one cycle
  assign drop_amount = 2'(haze_drop) + 2'(head_expired);
  assign drop_total = 17'(haze_drops) + 17'(drop_amount);

  // A write clears the drop count, and a drop in the same cycle is lost
  always_ff @(posedge settings_clk) begin
    if (!reset_n) begin
      haze_drops <= 16'd0;
    end else if (register_write && address_q[11:0] == HAZE_DROPS_ADDRESS) begin
      haze_drops <= 16'd0;
    end else if (drop_total[16]) begin
      haze_drops <= 16'hffff;
    end else begin
      haze_drops <= drop_total[15:0];
    end
  end

  // Read the registers
  always_comb begin
    case (address_q[11:0])
      CONTROL_ADDRESS: register_read_data = {28'd0, run};
      STATUS_ADDRESS: register_read_data = {20'd0, map_busy, init_busy, run};
      K_ADDRESS: register_read_data = {16'd0, k_factor};
      C_ADDRESS: register_read_data = {16'd0, c_factor};
      BLEND_ADDRESS: register_read_data = {24'd0, noise_shift, haze_shift};
      MIN_COUNT_ADDRESS: register_read_data = {16'd0, min_count};
      INIT_HAZE_ADDRESS: register_read_data = {8'd0, init_haze};
      INIT_NOISE_ADDRESS: register_read_data = {8'd0, init_noise};
      HAZE_DROPS_ADDRESS: register_read_data = {16'd0, haze_drops};
      default: register_read_data = lane_access ? lane_register_read_data[lane_index] : 32'd0;
    endcase
  end

  // Answer registers and running lanes' map access next cycle, Host jobs when done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else if (request_q && !host_start) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= write_q || map_access ? 32'd0 : register_read_data;
    end else if (host_answer) begin
      cfg_ack <= 1'b1;
      cfg_rdata <= write_q ? 32'd0 : host_read_data[map_lane];
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end
  end

endmodule
