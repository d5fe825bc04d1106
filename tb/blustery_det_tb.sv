// Blustery-DET top testbench

`timescale 1ns / 1ps

module blustery_det_tb;

  localparam int SEGMENTS = 16;
  localparam int STIMULUS_DEPTH = 16384;
  localparam int HOST_DEPTH = 4096;
  localparam realtime REG_HALF_PERIOD = 5.0;
  localparam realtime REG_PHASE = 3.7;
  localparam realtime PIN_SKEW = 0.3;
  localparam realtime PORT_RESET_TIME = 80.0;
  localparam int ACCESS_TIMEOUT = 200;
  localparam int ACK_RESET_DELAY = 4;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int QUIET_CYCLES = 2000;
  localparam int ALTERNATION_PACKETS = 16;
  localparam int EPOCHS = 16;

  // The sweep starts the reset up to 8 clk_reg cycles before the request
  localparam int SWEEP_LEAD = 8;

  // A request raised this many clk_reg cycles into a port reset must be ignored
  localparam int IGNORE_AFTER = 4;

  // The port is clear at most 10 clk_reg cycles plus 300 clk cycles after rst_reg_n rises
  localparam int PORT_CLEAR_EDGES = 41;

  // The core's reset state reaches the port through a two-flop synchronizer in clk_reg
  localparam int CORE_CLEAR_EDGES = 3;

  // Core reset sweep: rst_n falls 0.25 to 119.75 ns after the clk_reg edge that raises an access, so
  // that it never falls on a clock edge, and stays low for 70 ns
  localparam int CORE_SWEEP_STEPS = 240;
  localparam realtime CORE_SWEEP_STEP = 0.5;
  localparam realtime CORE_SWEEP_OFFSET = 0.25;
  localparam realtime CORE_SWEEP_LOW = 70.0;
  localparam int CORE_SWEEP_CYCLES = 1000000;
  localparam int CORE_SWEEP_REPORTED = 3;

  // A change of bin reaches the collectors L_b = 4 cycles after its word, and closes the previous bin
  // G + 5 cycles after that
  localparam int BIN_LATENCY = 4;
  localparam int GUARD_DEPTH = 16;
  localparam int CLOSE_LAG = BIN_LATENCY + GUARD_DEPTH + 5;

  // Case file event kinds
  localparam logic [7:0] POSITION = 8'h01;
  localparam logic [7:0] LEVEL = 8'h02;
  localparam logic [7:0] PULSE = 8'h03;
  localparam logic [7:0] VALID = 8'h04;
  localparam logic [7:0] CORE_RESET = 8'h05;
  localparam logic [7:0] READY = 8'h06;
  localparam logic [7:0] TURN = 8'h07;
  localparam logic [7:0] END = 8'h0F;

  // Stream packet types
  localparam logic [7:0] RECORD_TYPE = 8'h01;
  localparam logic [7:0] HAZE_TYPE = 8'h02;
  localparam logic [7:0] HOST_WRITE = 8'h20;
  localparam logic [7:0] HOST_READ = 8'h21;
  localparam logic [7:0] HOST_POLL = 8'h22;
  localparam logic [7:0] HOST_DEADLINE = 8'h23;
  localparam logic [7:0] HOST_PROCEDURE = 8'h24;

  // Host procedures
  localparam int THROUGHPUT = 1;
  localparam int PORT_RESET = 2;
  localparam int WAIT_CORE_RESET = 3;
  localparam int WAIT_BOTH_RESETS = 4;
  localparam int RESET_SWEEP = 5;
  localparam int HAZE_ACCOUNTS = 6;
  localparam int RECORD_ACCOUNTS = 7;
  localparam int CORE_RESET_SWEEP = 8;
  localparam int FRESH_HAZE = 9;

  // Read checks
  localparam int LATENCY_REFERENCE = 1;
  localparam int LATENCY_AT_ONCE = 2;
  localparam int ACK_AFTER_CORE_RESET = 3;
  localparam int VALUE_OR_ZERO = 4;
  localparam int RESERVED_ZERO = 5;

  // dma_ready modes
  localparam int STALL = 0;
  localparam int READY_ALWAYS = 1;
  localparam int READY_RANDOM = 2;

  // Registers
  localparam logic [15:0] ANGLE_ZERO = 16'h0000;
  localparam logic [15:0] RECORD_DROPS = 16'h0001;
  localparam logic [15:0] HAZE_DROPS = 16'h0002;
  localparam logic [15:0] HAZE_MISMATCH = 16'h0003;
  localparam logic [15:0] RECORD_COUNT = 16'h0004;
  localparam logic [15:0] HAZE_OVERFLOW = 16'h0006;
  localparam logic [15:0] COLLECTOR_HAZE_DROPS = 16'h0009;
  localparam logic [15:0] INIT = 16'h0001;
  localparam logic [15:0] SAMPLES = 16'h0013;

  // Pins
  logic         clk = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic [15:0]  smp_valid = '0;
  logic [31:0]  pos_word = '0;
  logic         pos_valid = 1'b0;
  logic [63:0]  dma_data;
  logic         dma_valid;
  logic         dma_last;
  logic         dma_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [27:0]  scan_in = '0;
  logic [27:0]  scan_out;

  blustery_det dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .pos_word  (pos_word),
    .pos_valid (pos_valid),
    .dma_data  (dma_data),
    .dma_valid (dma_valid),
    .dma_last  (dma_last),
    .dma_ready (dma_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  blustery_det_stream stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .dma_data  (dma_data),
    .dma_valid (dma_valid),
    .dma_last  (dma_last),
    .dma_ready (dma_ready)
  );

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    $finish;
  endfunction

  // Clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Start clk_reg off the clk grid, so the crossing sees every phase
  real reg_phase = REG_PHASE;

  initial begin
    if (!$value$plusargs("reg_phase=%f", reg_phase)) begin
      reg_phase = REG_PHASE;
    end
    #(reg_phase);
    forever begin
      #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
    end
  end

  // Case files
  string test;
  logic [127:0] stimulus [STIMULUS_DEPTH];
  logic [127:0] host [HOST_DEPTH];
  int stimulus_count = 0;
  int host_count = 0;
  int unsigned end_cycle = 0;

  task automatic load_case();
    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = '0;
    end
    for (int index = 0; index < HOST_DEPTH; index++) begin
      host[index] = '0;
    end
    $readmemh({"tests/cases/top/", test, ".stim.hex"}, stimulus);
    $readmemh({"tests/cases/top/", test, ".host.hex"}, host);
    while (stimulus_count < STIMULUS_DEPTH && stimulus[stimulus_count][95:88] != 8'h00) begin
      if (stimulus[stimulus_count][95:88] == END) begin
        end_cycle = stimulus[stimulus_count][127:96];
      end
      stimulus_count++;
    end
    while (host_count < HOST_DEPTH && host[host_count][95:88] != 8'h00) begin
      host_count++;
    end
    if (end_cycle == 0) begin
      fail($sformatf("case %s has no end", test));
    end
    $display("case %s: %0d stimulus events, %0d host operations, %0d cycles", test, stimulus_count, host_count,
             end_cycle);
  endtask

  // Stimulus state
  bit scenario_on = 1'b0;
  int unsigned now = 0;
  int next_event = 0;
  int level [SEGMENTS];
  int noise_mask [SEGMENTS];
  logic [31:0] noise_state [SEGMENTS];
  longint pulse_start [SEGMENTS];
  longint pulse_length [SEGMENTS];
  int pulse_value [SEGMENTS];
  int pulse_slope [SEGMENTS];
  bit ramp_valid = 1'b0;
  longint ramp_start = 0;
  logic [15:0] ramp_angle = '0;
  logic [15:0] ramp_radius = '0;
  longint ramp_step = 0;
  logic [15:0] valid_mask = '0;
  int unsigned core_reset_until = 0;
  int ready_mode = READY_ALWAYS;

  // First packet after each core reset, against the cycles that caused a record and a haze packet
  int epoch_count = 0;
  bit turn_trial [EPOCHS];
  int unsigned turn_haze [EPOCHS];
  int unsigned turn_record [EPOCHS];
  bit first_seen [EPOCHS];
  logic [7:0] first_type [EPOCHS];
  int unsigned first_cycle [EPOCHS];

  initial begin
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      level[segment] = 0;
      noise_mask[segment] = 0;
      noise_state[segment] = 32'h9E3779B9 ^ (segment * 32'h85EBCA6B);
      pulse_start[segment] = 0;
      pulse_length[segment] = 0;
      pulse_value[segment] = 0;
      pulse_slope[segment] = 0;
    end
  end

  // Bins as the collectors take them, from the words on the pins, so that the stream can match each
  // haze packet to its close
  logic [15:0] angle_zero = '0;
  bit held_valid = 1'b0;
  logic [31:0] held_word = '0;
  bit bin_known = 1'b0;
  logic [8:0] current_bin = '0;

  function automatic void track_bins(bit word_valid, logic [31:0] word);
    logic [8:0] bin_number;
    if (!rst_n) begin
      held_valid = 1'b0;
      bin_known = 1'b0;
      angle_zero = '0;
      return;
    end
    if (word_valid) begin
      held_valid = 1'b1;
      held_word = word;
    end
    if (!held_valid) begin
      return;
    end
    bin_number = 9'((held_word[31:16] - angle_zero) >> 7);
    if (bin_known && bin_number != current_bin) begin
      stream.note_close(current_bin, CLOSE_LAG);
    end
    bin_known = 1'b1;
    current_bin = bin_number;
  endfunction

  function automatic logic [31:0] next_noise(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic port_reset_pulse();
    rst_reg_n = 1'b0;
    #(PORT_RESET_TIME);
    rst_reg_n = 1'b1;
  endtask

  task automatic apply_event(logic [127:0] event_word);
    int segment;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    segment = int'(event_word[87:80]);
    a = event_word[79:64];
    b = event_word[63:32];
    c = event_word[31:0];
    case (event_word[95:88])
      POSITION: begin
        ramp_start = now;
        ramp_angle = b[31:16];
        ramp_radius = b[15:0];
        ramp_step = a;
        ramp_valid = c[0];
      end
      LEVEL: begin
        level[segment] = a;
        noise_mask[segment] = c;
      end
      PULSE: begin
        pulse_start[segment] = now;
        pulse_value[segment] = a;
        pulse_length[segment] = b;
        pulse_slope[segment] = c;
      end
      VALID: valid_mask = a;
      CORE_RESET: begin
        core_reset_until = now + b;
        epoch_count++;
        if (epoch_count >= EPOCHS) begin
          fail("too many core resets for the bench");
        end
        $display("cycle %0d: core reset for %0d cycles%s", now, b, c[0] ? ", with the register port" : "");
        rst_n <= #(PIN_SKEW) 1'b0;
        if (c[0]) begin
          fork
            begin
              #(PIN_SKEW);
              port_reset_pulse();
            end
          join_none
        end
      end
      READY: begin
        ready_mode = a;
        if (c[0]) begin
          stream.expect_alternation(ALTERNATION_PACKETS);
        end
      end
      TURN: begin
        turn_trial[epoch_count] = 1'b1;
        turn_haze[epoch_count] = b;
        turn_record[epoch_count] = c;
      end
      END: ;
      default: fail($sformatf("unknown stimulus event %h", event_word));
    endcase
  endtask

  // Drive the pins for cycle now
  always @(posedge clk) begin
    if (scenario_on) begin
      logic [255:0] data;
      logic [31:0] word;
      bit idle;
      if (rst_n && dma_valid && !first_seen[epoch_count]) begin
        first_seen[epoch_count] = 1'b1;
        first_type[epoch_count] = dma_data[63:56];
        first_cycle[epoch_count] = now;
      end
      while (next_event < stimulus_count && stimulus[next_event][127:96] <= now) begin
        if (stimulus[next_event][127:96] < now) begin
          fail($sformatf("stimulus event %0d is out of order", next_event));
        end
        apply_event(stimulus[next_event]);
        next_event++;
      end
      if (core_reset_until != 0 && now == core_reset_until) begin
        rst_n <= #(PIN_SKEW) 1'b1;
        core_reset_until = 0;
      end
      idle = now >= end_cycle;

      for (int segment = 0; segment < SEGMENTS; segment++) begin
        int value;
        noise_state[segment] = next_noise(noise_state[segment]);
        if (longint'(now) < pulse_start[segment] + pulse_length[segment]) begin
          value = pulse_value[segment] + int'(longint'(now) - pulse_start[segment]) * pulse_slope[segment];
        end else begin
          value = level[segment] + int'(noise_state[segment] & noise_mask[segment]);
        end
        if (idle || !valid_mask[segment]) begin
          value = $urandom;
        end
        data[16*segment+:16] = value[15:0];
      end
      smp_data <= data;
      smp_valid <= idle ? 16'h0000 : valid_mask;

      if (ramp_valid && !idle) begin
        longint elapsed;
        elapsed = longint'(now) - ramp_start;
        word[31:16] = ramp_angle + 16'((elapsed * ramp_step) >>> 8);
        word[15:0] = ramp_radius + 16'(elapsed);
        pos_word <= word;
        pos_valid <= 1'b1;
      end else begin
        pos_word <= $urandom;
        pos_valid <= 1'b0;
      end
      track_bins(ramp_valid && !idle, word);

      case (idle ? READY_ALWAYS : ready_mode)
        STALL: dma_ready <= 1'b0;
        READY_ALWAYS: dma_ready <= 1'b1;
        default: dma_ready <= $urandom_range(3) != 0;
      endcase
      now++;
    end
  end

  // Register port host
  logic [31:0] read_data;
  int latency = 0;
  int reference_latency = 0;
  bit aborted = 1'b0;
  bit acknowledged = 1'b0;
  realtime ack_time = 0;
  realtime core_reset_released = 0;

  always @(posedge rst_n) begin
    core_reset_released = $realtime;
  end

  // Allow 10 clk_reg cycles, the answer time in clk cycles, and the edge that sees reg_ack
  function automatic int answer_limit(logic [15:0] address);
    int answer_cycles;
    if (address >= 16'h8000 && address < 16'hC000) begin
      answer_cycles = 300;
    end else if (address >= 16'h1000 && address < 16'h5000) begin
      answer_cycles = 8;
    end else begin
      answer_cycles = 0;
    end
    return 11 + int'($ceil(answer_cycles * period_ns / 10.0));
  endfunction

  int extra_wait = 0;
  bit crossed_core_reset = 1'b0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    aborted = 1'b0;
    acknowledged = 1'b0;

    // Drive the port just after the clk_reg edge, so that the design takes it at the next edge as from a host
    @(posedge clk_reg);
    #(PIN_SKEW);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    // The design may take a new ANGLE_ZERO at any time during the access, so its bins are followed from the request
    if (write && address == ANGLE_ZERO) begin
      angle_zero = data[15:0];
    end
    waited = 0;
    crossed_core_reset = 1'b0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        #(PIN_SKEW);
        reg_req = 1'b0;
        aborted = 1'b1;
        return;
      end

      // A request held over a core reset is timed from the reset's end
      if (!rst_n) begin
        waited = 0;
        crossed_core_reset = 1'b1;
      end
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h after %0d clk_reg cycles", write ? "write" : "read", address,
                       waited));
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    latency = waited;
    ack_time = $realtime;
    acknowledged = 1'b1;
    if (crossed_core_reset) begin
      extra_wait += CORE_CLEAR_EDGES;
    end
    if (waited > answer_limit(address) + extra_wait) begin
      fail($sformatf("reg_ack for %h came after %0d clk_reg cycles, at most %0d allowed", address, waited,
                     answer_limit(address) + extra_wait));
    end
    extra_wait = 0;

    // Release the request and scramble the fields
    #(PIN_SKEW);
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        aborted = 1'b1;
        return;
      end
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the request for %h was released", address));
      end
    end while (reg_ack);
  endtask

  task automatic read_register(logic [15:0] address);
    access(1'b0, address, 32'h0);
    if (aborted) begin
      fail($sformatf("read of %h was cut by a register port reset", address));
    end
  endtask

  task automatic wait_cycle(int unsigned cycle);
    while (now < cycle) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [15:0] collector_address(int collector, logic [15:0] register);
    return 16'h1000 + 16'(collector) * 16'h1000 + register;
  endfunction

  function automatic logic [15:0] lane_address(int segment, logic [15:0] register);
    return collector_address(segment / 4, register + 16'(segment % 4) * 16'h0010);
  endfunction

  function automatic logic [15:0] map_address(int segment, int bin_number, int half);
    return 16'h8000 | 16'(segment << 10) | 16'(bin_number << 1) | 16'(half);
  endfunction

  // Throughput from the SAMPLES counters over a window
  task automatic measure_throughput(int unsigned window);
    logic [31:0] first_count [SEGMENTS];
    realtime first_time [SEGMENTS];
    int unsigned start;
    real total;
    $display("cycle %0d: throughput window of %0d cycles starts", now, window);
    start = now;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      read_register(lane_address(segment, SAMPLES));
      first_count[segment] = read_data;
      first_time[segment] = ack_time;
    end
    wait_cycle(start + window);
    total = 0.0;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      read_register(lane_address(segment, SAMPLES));
      total += real'(read_data - first_count[segment]) / (ack_time - first_time[segment]);
    end
    $display("FIGURE gsps %0.3f", total);
    if (total < 15.84 || total > 16.16) begin
      fail($sformatf("throughput %0.3f GS/s, 16 expected", total));
    end
  endtask

  // Register port reset while a map read waits behind an Init of its lane
  task automatic reset_during_host(int segment, int bin_number);
    access(1'b1, collector_address(segment / 4, INIT), 32'(1 << (segment % 4)));
    $display("cycle %0d: Init started on segment %0d, map read queued behind it", now, segment);
    fork
      access(1'b0, map_address(segment, bin_number, 0), 32'h0);
      begin
        repeat (10) @(posedge clk_reg);
        #(PIN_SKEW);
        $display("cycle %0d: register port reset for 8 clk_reg cycles", now);
        port_reset_pulse();
      end
    join
    if (acknowledged) begin
      fail("the map read behind an Init was answered before the port reset");
    end
    extra_wait = PORT_CLEAR_EDGES;
  endtask

  // Register port reset from 8 clk_reg cycles before a write's request to every clk cycle of its transfer
  task automatic reset_sweep(logic [15:0] address);
    realtime start;
    int phases;
    logic [31:0] previous;
    logic [31:0] value;
    bit answered;
    int answered_count;
    int landed;
    int lost;
    int ignored;
    string lost_phases;
    answered_count = 0;
    landed = 0;
    lost = 0;
    ignored = 0;
    lost_phases = "";
    access(1'b1, address, 32'h0);
    start = $realtime;
    access(1'b1, address, 32'h0);
    phases = int'((ack_time - start) / period_ns) + 24;
    previous = 32'h0;
    $display("cycle %0d: port reset sweep over %0d phases of a write to %h", now, phases + SWEEP_LEAD, address);
    for (int phase = -SWEEP_LEAD; phase < phases; phase++) begin
      value = 32'((phase * 32'h1357 + 32'h100) & 32'hFFFFFF);

      // Negative phases count clk_reg cycles from the reset to the request, the others clk cycles after it
      @(posedge clk_reg);
      fork
        begin
          repeat (phase < 0 ? -phase - 1 : 0) @(posedge clk_reg);
          access(1'b1, address, value);
        end
        begin
          if (phase >= 0) begin
            @(posedge reg_req);
            repeat (phase) @(posedge clk);
          end
          #(PIN_SKEW);
          port_reset_pulse();
        end
      join
      answered = acknowledged;

      // Read in the first clk_reg cycle after the reset
      extra_wait = PORT_CLEAR_EDGES;
      read_register(address);
      if (answered && read_data != value) begin
        fail($sformatf("phase %0d: acknowledged write of %h reads back %h", phase, value, read_data));
      end
      if (read_data != value && read_data != previous) begin
        fail($sformatf("phase %0d: cut write of %h over %h reads back %h", phase, value, previous, read_data));
      end
      if (phase <= -IGNORE_AFTER && !answered && read_data != previous) begin
        fail($sformatf("phase %0d: a write raised %0d clk_reg cycles into the port reset took effect", phase,
                       -phase));
      end
      if (answered) begin
        answered_count++;
      end else if (read_data == value) begin
        landed++;
      end else if (phase <= -IGNORE_AFTER) begin
        ignored++;
      end else begin
        lost++;
        lost_phases = {lost_phases, $sformatf(" %0d", phase)};
      end
      previous = read_data;
    end
    $display("cycle %0d: sweep done, %0d writes answered, %0d cut and applied, %0d cut and lost, %0d ignored", now,
             answered_count, landed, lost, ignored);
    $display("cycle %0d: phases that lost the write:%s", now, lost_phases);
  endtask

  // Core reset in every phase of the first 120 ns of a register access, for writes and reads of one
  // register, as an odd or even access since the last reset. An answer may still rise in the first 4
  // clk_reg edges of the reset, before the port can know of it, and must then carry the data from
  // before the reset. Any later answer waits for the end of the reset and carries out the access.
  bit core_sweep_on = 1'b0;

  task automatic core_reset_pulse(realtime delay);
    #(delay);
    rst_n = 1'b0;
    #(CORE_SWEEP_LOW);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_sweep(logic [15:0] address, logic [31:0] reset_value);
    logic [31:0] held;
    logic [31:0] value;
    logic [31:0] expected;
    realtime delay;
    realtime fall;
    realtime rise;
    realtime answered;
    int edges;
    int since;
    int problems;
    int shown;
    int answered_before;
    int answered_early;
    int answered_after;
    int answered_late;
    int lost;
    int wrong;
    bit write;
    string kind_name;
    string when;

    drain_stream();
    core_sweep_on = 1'b1;
    watchdog_cycles += CORE_SWEEP_CYCLES;
    $display("cycle %0d: core reset sweep over %0d phases of reads and writes of %h", now, CORE_SWEEP_STEPS,
             address);

    // Start from a core reset
    @(posedge clk_reg);
    core_reset_pulse(CORE_SWEEP_OFFSET);
    held = reset_value;
    since = 0;
    problems = 0;
    for (int kind = 0; kind < 2; kind++) begin
      write = kind == 0;
      for (int parity = 1; parity <= 2; parity++) begin
        if (write) begin
          kind_name = "writes";
        end else begin
          kind_name = "reads";
        end
        kind_name = $sformatf("%s as access %0d, %0d, ... since a reset", kind_name, parity, parity + 2);
        answered_before = 0;
        answered_early = 0;
        answered_after = 0;
        answered_late = 0;
        lost = 0;
        wrong = 0;
        shown = 0;
        for (int step = 0; step < CORE_SWEEP_STEPS; step++) begin
          delay = CORE_SWEEP_OFFSET + step * CORE_SWEEP_STEP;
          value = 32'h1000 + 32'(step);

          // Reads of the register set the access count since the reset
          while ((since + 1) % 2 != parity % 2) begin
            read_register(address);
            since++;
            if (read_data != held) begin
              problems++;
              fail($sformatf("core reset sweep: read of %h gives %h, %h expected", address, read_data, held));
            end
          end

          fork
            access(write, address, value);
            begin
              @(posedge clk_reg);
              fall = $realtime + delay;
              core_reset_pulse(delay);
              rise = $realtime;
            end
          join
          answered = ack_time;
          edges = int'($floor((answered - reg_phase) / (2.0 * REG_HALF_PERIOD) + 0.5))
                  - int'($floor((fall - reg_phase) / (2.0 * REG_HALF_PERIOD)));

          // Answer before, in the first edges of, or after the reset
          expected = held;
          if (answered < fall) begin
            answered_before++;
            when = "before the reset";
            since = 0;
          end else if (answered < rise) begin
            when = $sformatf("%0d clk_reg edges into the reset", edges);
            since = 0;
            if (edges > ACK_RESET_DELAY) begin
              answered_late++;
              problems++;
              if (shown++ < CORE_SWEEP_REPORTED) begin
                $display("cycle %0d: ERROR %s, rst_n %0.2f ns after the request edge: reg_ack rose %0d clk_reg edges into the core reset",
                         now, kind_name, delay, edges);
              end
            end else begin
              answered_early++;
            end
          end else begin
            answered_after++;
            when = "after the reset";
            expected = reset_value;
            since = 1;
          end
          if (!write && read_data != expected) begin
            wrong++;
            problems++;
            if (shown++ < CORE_SWEEP_REPORTED) begin
              $display("cycle %0d: ERROR %s, rst_n %0.2f ns after the request edge: answered %s with %h, %h expected",
                       now, kind_name, delay, when, read_data, expected);
            end
          end

          // The first read after the reset shows whether a write was carried out
          read_register(address);
          since++;
          expected = write && answered >= rise ? value : reset_value;
          if (read_data != expected) begin
            if (write && expected == value) begin
              lost++;
            end else begin
              wrong++;
            end
            problems++;
            if (shown++ < CORE_SWEEP_REPORTED) begin
              $display("cycle %0d: ERROR %s, rst_n %0.2f ns after the request edge: answered %s, then reads back %h, %h expected",
                       now, kind_name, delay, when, read_data, expected);
            end
          end
          held = read_data;
        end
        $display("cycle %0d: %s: %0d answered before the reset, %0d in its first edges, %0d after it, %0d late; %0d writes lost, %0d wrong values",
                 now, kind_name, answered_before, answered_early, answered_after, answered_late, lost, wrong);
      end
    end
    core_sweep_on = 1'b0;
    if (problems > 0) begin
      fail($sformatf("core reset sweep: %0d phases broke the rules", problems));

      // Let the $finish take effect before the main flow goes on
      @(posedge clk);
    end
  endtask

  // Drop counters against what the stream delivered
  task automatic haze_accounts(logic [31:0] flags);
    int space;
    int mismatch;
    int overflow;
    int collector_drops;
    int closes;
    read_register(HAZE_DROPS);
    space = int'(read_data);
    read_register(HAZE_MISMATCH);
    mismatch = int'(read_data);
    read_register(HAZE_OVERFLOW);
    overflow = int'(read_data);
    collector_drops = 0;
    for (int collector = 0; collector < 4; collector++) begin
      read_register(collector_address(collector, COLLECTOR_HAZE_DROPS));
      collector_drops += int'(read_data);
    end
    closes = stream.haze_index[stream.epoch].size();
    $display("cycle %0d: %0d closes, %0d haze packets, %0d bins dropped for space, %0d words by tag, %0d at full queues, %0d events in collectors",
             now, closes, stream.haze_received, space, mismatch, overflow, collector_drops);
    if (4 * closes - collector_drops != 4 * (stream.haze_received + space) + mismatch + overflow) begin
      fail("haze words sent by the collectors and the packets and drops at the top do not add up");
    end
    if (flags[0] && space == 0) begin
      fail("the stalled stream dropped no haze bin");
    end
    if (flags[1] && mismatch == 0) begin
      fail("no haze word was dropped by tag");
    end
    expect_cleared_only_by_own_write(HAZE_DROPS, space);
    expect_cleared_only_by_own_write(HAZE_MISMATCH, mismatch);
    expect_cleared_only_by_own_write(HAZE_OVERFLOW, overflow);
    for (int collector = 0; collector < 4; collector++) begin
      access(1'b1, collector_address(collector, COLLECTOR_HAZE_DROPS), 32'h0);
      read_register(collector_address(collector, COLLECTOR_HAZE_DROPS));
      if (read_data != 0) begin
        fail($sformatf("HAZE_DROPS of collector %0d reads %0d after a write", collector, read_data));
      end
    end
  endtask

  // A drop counter keeps its count through a write elsewhere and clears on a write of its own
  task automatic expect_cleared_only_by_own_write(logic [15:0] address, int count);
    access(1'b1, ANGLE_ZERO, 32'h0);
    read_register(address);
    if (read_data != 32'(count)) begin
      fail($sformatf("counter %h went from %0d to %0d on a write of ANGLE_ZERO", address, count, read_data));
    end
    access(1'b1, address, 32'hFFFFFFFF);
    read_register(address);
    if (read_data != 0) begin
      fail($sformatf("counter %h reads %0d after a clearing write", address, read_data));
    end
  endtask

  task automatic record_accounts(logic [31:0] flags);
    int drops;
    int total;
    read_register(RECORD_DROPS);
    drops = int'(read_data);
    total = stream.record_index[stream.epoch].size();
    $display("cycle %0d: %0d records made, %0d delivered, %0d dropped", now, total, stream.records_received, drops);
    if (stream.records_received + drops != total) begin
      fail("records delivered and dropped do not add up");
    end
    read_register(RECORD_COUNT);
    if (read_data != 32'(stream.records_received)) begin
      fail($sformatf("RECORD_COUNT is %0d after %0d records were delivered", read_data, stream.records_received));
    end
    access(1'b1, RECORD_COUNT, 32'h0);
    read_register(RECORD_COUNT);
    if (read_data != 32'(stream.records_received)) begin
      fail("a write changed RECORD_COUNT");
    end
    expect_cleared_only_by_own_write(RECORD_DROPS, drops);
    if (flags[0] && drops == 0) begin
      fail("the stalled stream dropped no record");
    end
  endtask

  // Drain the stream after the stimulus and close its checks
  task automatic drain_stream();
    int waited;
    if (stream.finished) begin
      return;
    end
    $display("cycle %0d: stimulus done, draining the stream", now);
    waited = 0;
    while (!stream.drained() && !(stream.quiet >= QUIET_CYCLES && stream.drops_allowed())) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("stream not drained after %0d cycles", waited));
      end
    end
    stream.final_check();
  endtask

  // The last closes of the epoch must all reach the host as haze packets
  task automatic fresh_haze(int closes);
    int missing;
    missing = stream.missing_closes(closes);
    $display("cycle %0d: %0d of the last %0d closes reached the host, no packet written more than %0d closes late",
             now, closes - missing, closes, stream.oldest_packet);
    if (missing > 0) begin
      fail($sformatf("%0d of the last %0d closes never reached the host as haze packets", missing, closes));
    end
  endtask

  // Reads of half 1 of map entries that nothing has written since power-up
  int reserved_reads = 0;
  int arbitrary_reads = 0;

  // Host operations of the case
  task automatic run_host();
    for (int index = 0; index < host_count; index++) begin
      logic [127:0] operation;
      logic [15:0] a;
      logic [31:0] b;
      logic [31:0] c;
      operation = host[index];
      a = operation[79:64];
      b = operation[63:32];
      c = operation[31:0];
      wait_cycle(operation[127:96]);
      case (operation[95:88])
        HOST_WRITE: begin
          access(1'b1, b[15:0], c);
          if (aborted) begin
            fail($sformatf("write of %h was cut by a register port reset", b[15:0]));
          end
        end
        HOST_READ: begin
          realtime issued;
          issued = $realtime;
          if (a == ACK_AFTER_CORE_RESET && rst_n) begin
            fail($sformatf("cycle %0d: the read meant for the core reset started outside it", now));
          end
          read_register(b[15:0]);
          if (a == RESERVED_ZERO) begin
            reserved_reads++;
            arbitrary_reads += read_data[23:0] != 24'h0;
            if (read_data[31:24] != 8'h0) begin
              fail($sformatf("cycle %0d: map read %h gives %h, whose bits 31:24 must read 0", now, b[15:0],
                             read_data));
            end
          end else if (a == VALUE_OR_ZERO ? (read_data != c && read_data != 0) : read_data != c) begin
            fail($sformatf("cycle %0d: read %h gives %h, expected %h", now, b[15:0], read_data, c));
          end
          if (a == LATENCY_REFERENCE) begin
            reference_latency = latency;
          end
          if (a == LATENCY_AT_ONCE && latency > reference_latency + 2) begin
            fail($sformatf("read %h took %0d clk_reg cycles against %0d for a register", b[15:0], latency,
                           reference_latency));
          end
          if (a == ACK_AFTER_CORE_RESET) begin
            if (core_reset_released < issued) begin
              fail($sformatf("read %h was answered during the core reset", b[15:0]));
            end
            $display("cycle %0d: read issued in the core reset answered after it", now);
          end
        end
        HOST_POLL: begin
          int tries;
          tries = 0;
          do begin
            read_register(b[15:0]);
            tries++;
            if (tries > 100) begin
              fail($sformatf("register %h still shows %h under mask %h", b[15:0], read_data, c));
            end
          end while ((read_data & c) != 0);
        end
        HOST_DEADLINE: begin
          if (now > c) begin
            fail($sformatf("host operations reach cycle %0d, due by %0d", now, c));
          end
          $display("cycle %0d: host operations done, due by %0d", now, c);
        end
        HOST_PROCEDURE: begin
          case (int'(a))
            THROUGHPUT: measure_throughput(b);
            PORT_RESET: reset_during_host(int'(b), int'(c));
            WAIT_CORE_RESET: begin
              if (rst_n) begin
                @(negedge rst_n);
              end
              @(posedge rst_n);
              $display("cycle %0d: core reset released, access follows in the next clk_reg cycle", now);
            end
            WAIT_BOTH_RESETS: begin
              if (rst_n) begin
                @(negedge rst_n);
              end
              wait (rst_n && rst_reg_n);
              extra_wait = PORT_CLEAR_EDGES;
              $display("cycle %0d: both resets released, access follows in the next clk_reg cycle", now);
            end
            RESET_SWEEP: reset_sweep(b[15:0]);
            HAZE_ACCOUNTS: haze_accounts(c);
            RECORD_ACCOUNTS: record_accounts(c);
            CORE_RESET_SWEEP: core_reset_sweep(b[15:0], c);
            FRESH_HAZE: fresh_haze(int'(b));
            default: fail($sformatf("unknown host procedure %0d", a));
          endcase
        end
        default: fail($sformatf("unknown host operation %h", operation));
      endcase
    end

    // A cleared start would leave the reserved bits untested
    if (reserved_reads > 0) begin
      $display("cycle %0d: %0d of %0d reads of unwritten map entries show nonzero noise from the power-up contents", now,
               arbitrary_reads, reserved_reads);
      if (arbitrary_reads == 0) begin
        fail("every unwritten map entry read zero noise, so the map SRAMs did not start from arbitrary data");
      end
    end
  endtask

  // The haze buffer takes the first turn when both sources reach the stream in one cycle after a core reset.
  // Each trial shows the latency of whichever source went first, and those latencies give the trials in
  // which the two packets arrived together.
  task automatic check_turns();
    int record_latency;
    int haze_latency;
    int together;
    int trials;
    record_latency = -1;
    haze_latency = -1;
    together = 0;
    trials = 0;
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      int latency;
      if (!turn_trial[epoch]) begin
        continue;
      end
      trials++;
      if (!first_seen[epoch]) begin
        fail($sformatf("no packet after core reset %0d", epoch));
      end
      if (first_type[epoch] == RECORD_TYPE) begin
        latency = int'(first_cycle[epoch] - turn_record[epoch]);
        if (record_latency >= 0 && latency != record_latency) begin
          fail($sformatf("record latency %0d after core reset %0d, %0d before", latency, epoch, record_latency));
        end
        record_latency = latency;
      end else begin
        latency = int'(first_cycle[epoch] - turn_haze[epoch]);
        if (haze_latency >= 0 && latency != haze_latency) begin
          fail($sformatf("haze latency %0d after core reset %0d, %0d before", latency, epoch, haze_latency));
        end
        haze_latency = latency;
      end
    end
    if (trials == 0) begin
      return;
    end
    if (record_latency < 0 || haze_latency < 0) begin
      fail("the turn trials never let each source go first");
    end
    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      int unsigned record_ready;
      int unsigned haze_ready;
      if (!turn_trial[epoch]) begin
        continue;
      end
      record_ready = turn_record[epoch] + record_latency;
      haze_ready = turn_haze[epoch] + haze_latency;
      together += record_ready == haze_ready;
      if (first_type[epoch] != (haze_ready <= record_ready ? HAZE_TYPE : RECORD_TYPE)) begin
        fail($sformatf("after core reset %0d a packet of type %0d went first, with the record ready in cycle %0d %s",
                       epoch, first_type[epoch], record_ready, $sformatf("and the haze packet in %0d", haze_ready)));
      end
    end
    if (together == 0) begin
      fail("no turn trial had a record and a haze packet ready in the same cycle");
    end
    $display("stream: %0d turn trials, record latency %0d, haze latency %0d, %0d with both ready together", trials,
             record_latency, haze_latency, together);
  endtask

  // Four-phase rules, and reg_ack under each reset
  logic previous_request = 1'b0;
  logic previous_ack = 1'b0;
  int core_reset_edges = 0;
  int port_reset_edges = 0;

  always @(posedge clk_reg) begin
    if (scenario_on) begin
      core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
      port_reset_edges = rst_reg_n ? 0 : port_reset_edges + 1;
      if (port_reset_edges > ACK_RESET_DELAY && reg_ack) begin
        fail("reg_ack is high in a register port reset");
      end
      if (port_reset_edges == 0) begin
        if (reg_ack && !previous_ack && !previous_request) begin
          fail("reg_ack rose without a request");
        end
        if (!reg_ack && previous_ack && previous_request) begin
          fail("reg_ack fell while the request was still raised");
        end
        if (core_reset_edges > ACK_RESET_DELAY && reg_ack && !previous_ack && !core_sweep_on) begin
          fail("reg_ack rose while the core was in reset");
        end
      end
    end
    previous_request = reg_req && rst_reg_n;
    previous_ack = reg_ack && rst_reg_n;
  end

  // Watchdog, which a long procedure extends by its own budget
  int unsigned watchdog_cycles = 0;

  initial begin
    #1;
    wait (end_cycle != 0);
    watchdog_cycles += end_cycle + 60000;
    while ($realtime < real'(watchdog_cycles) * period_ns) begin
      #(1000.0 * period_ns);
    end
    fail($sformatf("watchdog: no verdict by cycle %0d", now));
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      fail("no +test given");
    end
    load_case();

    // Both resets at power-up
    #(100.0);
    rst_n = 1'b1;
    #(0.15);
    rst_reg_n = 1'b1;
    stream.start(test);
    @(posedge clk);
    scenario_on = 1'b1;
    $display("resets released, case %s starts", test);

    run_host();
    wait_cycle(end_cycle);
    drain_stream();
    check_turns();
    $display("BENCH PASS");
    $finish;
  end

endmodule
