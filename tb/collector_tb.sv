// Collector testbench

`timescale 1ns / 1ps

module collector_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int REQUEST_DEPTH = 1024;
  localparam int FLAG_DEPTH = 8192;
  localparam int HAZE_DEPTH = 512;
  localparam int FLAG_LATENCY = 5;
  localparam int REGISTER_ANSWER_LIMIT = 8;
  localparam int HOST_ANSWER_LIMIT = 300;
  localparam int ERROR_LIMIT = 20;

  logic         clk;
  logic         rst_n;
  logic [63:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [8:0]   bin_index;
  logic         bin_valid;
  logic [3:0]   det_flag;
  logic [63:0]  det_excess;
  logic         haze_valid;
  logic [63:0]  haze_data;
  logic [3:0]   haze_updated;
  logic [8:0]   haze_bin;
  logic [7:0]   haze_tag;
  logic         cfg_req;
  logic         cfg_we;
  logic [12:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en;
  logic [5:0]   scan_in;
  logic [5:0]   scan_out;

  collector dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_data     (smp_data),
    .smp_valid    (smp_valid),
    .bin_index    (bin_index),
    .bin_valid    (bin_valid),
    .det_flag     (det_flag),
    .det_excess   (det_excess),
    .haze_valid   (haze_valid),
    .haze_data    (haze_data),
    .haze_updated (haze_updated),
    .haze_bin     (haze_bin),
    .haze_tag     (haze_tag),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Case files, each with its entry count in the first word
  logic [95:0]  stimulus [STIMULUS_DEPTH];
  logic [159:0] requests [REQUEST_DEPTH];
  logic [127:0] flag_events [FLAG_DEPTH];
  logic [95:0]  haze_words [HAZE_DEPTH];

  string test;
  real   period_ns;
  int    errors;
  int    total_cycles;

  task automatic fail(input int cycle, input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  task automatic load(input string kind, output bit ok);
    string path;
    int    handle;
    path = $sformatf("tests/cases/collector/%s_%s.hex", test, kind);
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (!ok) begin
      $display("BENCH FAIL cannot open %s", path);
      return;
    end
    $fclose(handle);
    case (kind)
      "stimulus": $readmemh(path, stimulus);
      "requests": $readmemh(path, requests);
      "flags":    $readmemh(path, flag_events);
      default:    $readmemh(path, haze_words);
    endcase
  endtask

  // Phase names, printed when the run reaches them
  int    phase_cycles [$];
  string phase_names [$];

  task automatic load_phases(output bit ok);
    string path;
    string line;
    int    handle;
    int    cycle;
    int    split;
    path = $sformatf("tests/cases/collector/%s_phases.txt", test);
    handle = $fopen(path, "r");
    ok = handle != 0;
    if (!ok) begin
      $display("BENCH FAIL cannot open %s", path);
      return;
    end
    while ($fgets(line, handle) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%d", cycle) != 1)
        continue;
      split = 0;
      while (split < line.len() && line[split] != " ")
        split++;
      phase_cycles.push_back(cycle);
      phase_names.push_back(line.substr(split + 1, line.len() - 2));
    end
    $fclose(handle);
  endtask

  // Run state
  int          stimulus_count;
  int          request_count;
  int          flag_count;
  int          haze_count;
  int          line_index;
  int          repeat_left;
  logic [95:0] current;
  int          next_request;
  int          next_flag;
  int          next_haze;
  int          next_phase;
  bit          outstanding;
  int          open_request;
  int          open_cycle;
  int          answer_limit;
  int          answers;
  int          longest_answer;
  int          flags_seen;
  logic [3:0]  valid_history [FLAG_LATENCY];

  // Throughput window from the SAMPLES counters
  logic [31:0] window_samples [2][4];
  realtime     window_time [2][4];
  bit          window_seen [2][4];

  task automatic check_outputs(input int cycle);
    logic [127:0] event_word;
    logic [3:0]   expected_flag;
    logic [63:0]  expected_excess;
    logic [95:0]  word;
    logic [159:0] request;
    logic [31:0]  mask;
    logic [31:0]  expected_data;
    int           lane;
    int           slot;

    // Flags against the model
    expected_flag = '0;
    expected_excess = '0;
    if (next_flag <= flag_count) begin
      event_word = flag_events[next_flag];
      if (int'(event_word[127:96]) == cycle) begin
        expected_flag = event_word[67:64];
        expected_excess = event_word[63:0];
        next_flag++;
      end
    end
    if (det_flag != expected_flag || det_excess != expected_excess)
      fail(cycle, $sformatf("det_flag %b det_excess %h, expected %b %h",
                            det_flag, det_excess, expected_flag, expected_excess));
    flags_seen += $countones(det_flag);

    // Flag only for a valid sample five cycles earlier, excess only with a flag
    assert ((det_flag & ~valid_history[FLAG_LATENCY - 1]) == 4'b0)
      else $error("cycle %0d: det_flag %b without a valid sample %0d cycles earlier",
                  cycle, det_flag, FLAG_LATENCY);
    for (lane = 0; lane < 4; lane++)
      assert (det_flag[lane] || det_excess[16 * lane +: 16] == 16'b0)
        else $error("cycle %0d: det_excess of lane %0d is %h without a flag",
                    cycle, lane, det_excess[16 * lane +: 16]);

    // Haze words in order
    if (haze_valid) begin
      if (next_haze > haze_count) begin
        fail(cycle, $sformatf("haze word bin %0d tag %0d beyond the %0d expected",
                              haze_bin, haze_tag, haze_count));
      end else begin
        word = haze_words[next_haze];
        if (haze_bin != word[84:76] || haze_tag != word[75:68] ||
            haze_updated != word[67:64] || haze_data != word[63:0])
          fail(cycle, $sformatf("haze word %0d is bin %0d tag %0d updated %b data %h, expected bin %0d tag %0d updated %b data %h",
                                next_haze - 1, haze_bin, haze_tag, haze_updated, haze_data,
                                word[84:76], word[75:68], word[67:64], word[63:0]));
        next_haze++;
      end
    end

    // Register answers
    if (cfg_ack) begin
      if (!outstanding) begin
        fail(cycle, $sformatf("cfg_ack without a request (cfg_rdata %h)", cfg_rdata));
      end else begin
        request = requests[open_request];
        mask = request[31:0];
        expected_data = request[63:32];
        if (cycle < open_cycle + 2)
          fail(cycle, $sformatf("cfg_ack %0d cycles after cfg_req, at least 2 expected",
                                cycle - open_cycle));
        if ((cfg_rdata & mask) != (expected_data & mask))
          fail(cycle, $sformatf("read of %h gives %h, expected %h (request %0d)",
                                request[108:96], cfg_rdata, expected_data, open_request - 1));
        if (request[112:111] != 2'b00) begin
          slot = request[112] ? 1 : 0;
          lane = (int'(request[108:96]) >> 4) - 1;
          window_samples[slot][lane] = cfg_rdata;
          window_time[slot][lane] = $realtime;
          window_seen[slot][lane] = 1'b1;
        end
        if (cycle - open_cycle > longest_answer)
          longest_answer = cycle - open_cycle;
        answers++;
        outstanding = 1'b0;
      end
    end else if (cfg_rdata != 32'b0) begin
      fail(cycle, $sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    end
    if (outstanding && cycle - open_cycle == answer_limit + 1)
      fail(cycle, $sformatf("no cfg_ack within %0d cycles for address %h",
                            answer_limit, requests[open_request][108:96]));
  endtask

  task automatic drive_inputs(input int cycle);
    logic [159:0] request;
    int           issue_cycle;

    smp_data = current[63:0];
    bin_index = current[72:64];
    bin_valid = current[73];
    smp_valid = current[77:74];
    rst_n = current[78];

    // A reset drops the open request, as the top does
    if (!rst_n)
      outstanding = 1'b0;

    cfg_req = 1'b0;
    if (next_request <= request_count && rst_n && !outstanding) begin
      request = requests[next_request];
      issue_cycle = int'(request[159:128]);
      if (issue_cycle <= cycle) begin
        if (request[110] && issue_cycle != cycle)
          fail(cycle, $sformatf("request %0d to %h could not go out in its own cycle %0d",
                                next_request - 1, request[108:96], issue_cycle));
        else if (issue_cycle != cycle)
          $display("note: request %0d to %h goes out %0d cycles late, behind a slow answer",
                   next_request - 1, request[108:96], cycle - issue_cycle);
        cfg_req = 1'b1;
        cfg_we = request[109];
        cfg_addr = request[108:96];
        cfg_wdata = request[95:64];
        outstanding = 1'b1;
        open_request = next_request;
        open_cycle = cycle;
        answer_limit = request[113] ? REGISTER_ANSWER_LIMIT : HOST_ANSWER_LIMIT;
        next_request++;
      end
    end
  endtask

  // Engine run: sequences checked against the rules of the specification rather than a case file.
  // It starts from arbitrary register and SRAM contents (+verilator+rand+reset+2), which the first
  // sequence needs.
  localparam int GUARD_DEPTH = 16;
  localparam int CLOSE_LAG = GUARD_DEPTH + 5;
  localparam int HEAD_CLOSES = 64;
  localparam int RESET_CYCLES = 64;
  localparam int INIT_POLLS = 40;
  localparam int LONG_BIN = 400;
  localparam int RUSH_BINS = 160;
  localparam int DRAIN_CYCLES = 400;
  localparam int ENGINE_CYCLES = 30000;

  // A word may leave in the cycle after the 64th later close is counted. The allowance covers the
  // cycles from that decision to the pins.
  localparam int AGE_SLACK = 4;

  // Collector registers
  localparam logic [12:0] CONTROL = 13'h000;
  localparam logic [12:0] INIT = 13'h001;
  localparam logic [12:0] STATUS = 13'h002;
  localparam logic [12:0] K = 13'h003;
  localparam logic [12:0] MIN_COUNT = 13'h006;
  localparam logic [12:0] INIT_HAZE = 13'h007;
  localparam logic [12:0] INIT_NOISE = 13'h008;
  localparam logic [12:0] HAZE_DROPS = 13'h009;
  localparam logic [12:0] UNARMED = 13'h011;
  localparam logic [12:0] FLAGS = 13'h015;

  function automatic logic [12:0] lane_register(int lane, logic [12:0] register);
    return register + 13'(16 * lane);
  endfunction

  function automatic logic [12:0] map_address(int lane, int bin_number, int half);
    return 13'h1000 | 13'(lane << 10) | 13'(bin_number << 1) | 13'(half);
  endfunction

  // Pins as the sequence sets them
  int          now;
  logic [8:0]  drive_bin;
  bit          drive_bin_valid;
  logic [15:0] drive_level;
  logic [3:0]  drive_valid;
  int          drive_excess;
  logic [3:0]  flag_line [$];
  int          excess_line [$];

  // The one register request
  bit          request_waiting;
  bit          request_open;
  bit          request_write;
  logic [12:0] request_address;
  logic [31:0] request_data;
  int          request_cycle;
  bit          answered;
  logic [31:0] answer;
  int          answer_cycle;

  // Closes since the last reset, from the bin index on the pins
  bit          bin_seen;
  logic [8:0]  bin_last;
  int          close_cycles [$];
  logic [8:0]  close_bins [$];
  bit          close_sent [$];
  int          last_sent;
  int          words;
  int          oldest_word;

  // Outputs are judged from the third cycle of a reset on. Mismatches past the first few of a
  // sequence are counted only, so that one fault cannot hide the next sequence.
  localparam int REPORTED = 3;
  int          low_cycles;
  int          mismatches;

  task automatic sequence_start(input string text);
    mismatches = 0;
    $display("[cycle %0d] %s", now, text);
  endtask

  task automatic sequence_phase(input string text);
    $display("[cycle %0d] %s", now, text);
  endtask

  function automatic void forget_closes();
    bin_seen = 1'b0;
    close_cycles.delete();
    close_bins.delete();
    close_sent.delete();
    last_sent = -1;
    words = 0;
    oldest_word = 0;
  endfunction

  // Haze word against the closes counted here: right bin and tag, close order, and no more than 64
  // later closes before it leaves
  task automatic check_word();
    int index;
    int later;
    index = -1;
    for (int close = close_cycles.size() - 1; close >= 0; close--) begin
      if (close_cycles[close] <= now && 8'(close) == haze_tag && close_bins[close] == haze_bin) begin
        index = close;
        break;
      end
    end
    if (index < 0) begin
      fail(now, $sformatf("haze word of bin %0d tag %0d matches no close since the reset", haze_bin, haze_tag));
      return;
    end
    if (index <= last_sent) begin
      fail(now, $sformatf("haze word of close %0d (bin %0d) leaves after that of close %0d", index, haze_bin,
                          last_sent));
      return;
    end
    later = 0;
    for (int close = index + 1; close < close_cycles.size(); close++) begin
      if (close_cycles[close] <= now - AGE_SLACK)
        later++;
    end
    if (later >= HEAD_CLOSES) begin
      mismatches++;
      if (mismatches <= REPORTED)
        fail(now, $sformatf("haze word of close %0d (bin %0d tag %0d) leaves %0d closes after its own, at most %0d allowed",
                            index, haze_bin, haze_tag, later, HEAD_CLOSES));
    end
    if (later > oldest_word)
      oldest_word = later;
    close_sent[index] = 1'b1;
    last_sent = index;
    words++;
  endtask

  // Outputs of this cycle
  task automatic watch();
    logic [3:0] expected_flag;
    int         expected_excess;
    expected_flag = '0;
    expected_excess = 0;
    low_cycles = rst_n ? 0 : low_cycles + 1;
    if (flag_line.size() == FLAG_LATENCY) begin
      expected_flag = flag_line.pop_front();
      expected_excess = excess_line.pop_front();
      if (expected_excess < 0)
        expected_flag = '0;
    end
    if (!rst_n && low_cycles <= 2)
      return;
    for (int lane = 0; lane < 4; lane++) begin
      if (det_flag[lane] != expected_flag[lane] ||
          det_excess[16 * lane +: 16] != (expected_flag[lane] ? 16'(expected_excess) : 16'h0)) begin
        mismatches++;
        if (mismatches <= REPORTED)
          fail(now, $sformatf("lane %0d: det_flag %b det_excess %0d, expected %b %0d", lane, det_flag[lane],
                              det_excess[16 * lane +: 16], expected_flag[lane],
                              expected_flag[lane] ? expected_excess : 0));
      end
    end

    if (haze_valid)
      check_word();
    else if (haze_data != '0 || haze_updated != '0 || haze_bin != '0 || haze_tag != '0)
      fail(now, "haze word fields are not 0 without haze_valid");

    if (cfg_ack) begin
      if (!request_open) begin
        fail(now, $sformatf("cfg_ack without a request (cfg_rdata %h)", cfg_rdata));
      end else begin
        if (now < request_cycle + 2)
          fail(now, $sformatf("cfg_ack %0d cycles after cfg_req, at least 2 expected", now - request_cycle));
        answer = cfg_rdata;
        answer_cycle = now;
        answered = 1'b1;
        request_open = 1'b0;
      end
    end else if (cfg_rdata != 32'b0) begin
      fail(now, $sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    end
  endtask

  // Inputs of this cycle, and the closes that they cause
  task automatic drive();
    smp_data = {4{drive_level}};
    smp_valid = drive_valid;
    bin_index = drive_bin;
    bin_valid = drive_bin_valid;
    flag_line.push_back(rst_n && drive_bin_valid ? drive_valid : 4'b0);
    excess_line.push_back(drive_excess);

    if (rst_n && drive_bin_valid) begin
      if (!bin_seen) begin
        bin_seen = 1'b1;
        bin_last = drive_bin;
      end else if (drive_bin != bin_last) begin
        close_cycles.push_back(now + CLOSE_LAG);
        close_bins.push_back(bin_last);
        close_sent.push_back(1'b0);
        bin_last = drive_bin;
      end
    end

    cfg_req = 1'b0;
    if (request_waiting && rst_n) begin
      cfg_req = 1'b1;
      cfg_we = request_write;
      cfg_addr = request_address;
      cfg_wdata = request_data;
      request_waiting = 1'b0;
      request_open = 1'b1;
      request_cycle = now;
    end
  endtask

  task automatic tick();
    @(negedge clk);
    now++;
    watch();
    drive();
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) tick();
  endtask

  task automatic register_access(input bit write, input logic [12:0] address, input logic [31:0] data);
    int waited;
    request_waiting = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    answered = 1'b0;
    waited = 0;
    while (!answered) begin
      tick();
      waited++;
      if (waited > HOST_ANSWER_LIMIT) begin
        fail(now, $sformatf("no cfg_ack within %0d cycles for address %h", HOST_ANSWER_LIMIT, address));
        request_open = 1'b0;
        return;
      end
    end
  endtask

  task automatic register_write(input logic [12:0] address, input logic [31:0] data);
    register_access(1'b1, address, data);
  endtask

  task automatic register_read(input logic [12:0] address, input logic [31:0] expected);
    register_access(1'b0, address, 32'h0);
    if (answer != expected)
      fail(now, $sformatf("read of %h gives %h, expected %h", address, answer, expected));
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    request_waiting = 1'b0;
    request_open = 1'b0;
    drive_bin_valid = 1'b0;
    drive_valid = '0;
    drive_excess = -1;
    forget_closes();
    settle(RESET_CYCLES);
    rst_n = 1'b1;
    settle(8);
  endtask

  task automatic initialize_maps(input logic [23:0] haze, input logic [23:0] noise);
    int polls;
    register_write(INIT_HAZE, 32'(haze));
    register_write(INIT_NOISE, 32'(noise));
    register_write(INIT, 32'hF);
    polls = 0;
    do begin
      settle(20);
      register_access(1'b0, STATUS, 32'h0);
      polls++;
      if (polls > INIT_POLLS) begin
        fail(now, $sformatf("Init still busy, STATUS %h", answer));
        return;
      end
    end while (answer[7:4] != 4'b0);
  endtask

  // Half 1 of entries that nothing has written since power-up
  task automatic reserved_bits();
    int entries [8] = '{0, 1, 2, 3, 254, 255, 510, 511};
    int arbitrary;
    int reads;
    sequence_start("read half 1 of map entries that nothing has written since power-up");
    arbitrary = 0;
    reads = 0;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (entries[index]) begin
        register_access(1'b0, map_address(lane, entries[index], 1), 32'h0);
        reads++;
        if (answer[31:24] != 8'h0) begin
          mismatches++;
          if (mismatches <= REPORTED)
            fail(now, $sformatf("map read of lane %0d bin %0d half 1 gives %h, whose bits 31:24 must read 0", lane,
                                entries[index], answer));
        end
        if (answer[23:0] != 24'h0)
          arbitrary++;
      end
    end
    sequence_phase($sformatf("%0d of %0d reads show nonzero noise from the power-up contents, %0d nonzero bits 31:24",
                             arbitrary, reads, mismatches));
    if (mismatches > REPORTED)
      fail(now, $sformatf("%0d reads in all gave nonzero bits 31:24", mismatches));

    // A cleared start would leave the reserved bits untested
    if (arbitrary == 0)
      fail(now, "every entry read zero noise, so the map SRAMs did not start from arbitrary data");
  endtask

  // A Prepare that ends while the lane is stopped must not arm the bin after a restart
  task automatic restart_within_bin();
    int first;
    int start;
    int stop_ack;
    int restart_ack;
    sequence_start("maps at hz 1000 and T 160, MIN_COUNT 65535, lanes started in bin 200");
    initialize_maps(24'h03E800, 24'h002800);
    register_write(MIN_COUNT, 32'hFFFF);
    drive_bin = 9'd200;
    drive_bin_valid = 1'b1;
    settle(20);
    register_write(CONTROL, 32'hF);
    settle(100);

    for (int variant = 0; variant < 2; variant++) begin
      first = variant == 0 ? 201 : 204;
      if (variant == 0)
        sequence_phase("bin 201: stop while the Prepare of 202 runs, write bin 202 through the map window, start again");
      else
        sequence_phase("bin 204: stop while the Prepare of 205 runs, write K = 0x0800, start again");
      drive_bin = 9'(first);
      drive_valid = '0;
      drive_excess = -1;
      start = now + 1;
      settle(10);
      register_write(CONTROL, 32'h0);
      stop_ack = answer_cycle;
      settle(start + 60 - now);
      if (variant == 0) begin
        for (int lane = 0; lane < 4; lane++) begin
          register_write(map_address(lane, first + 1, 0), 32'h07D000);
          register_write(map_address(lane, first + 1, 1), 32'h006400);
        end
      end else begin
        register_write(K, 32'h0800);
      end
      register_write(CONTROL, 32'hF);
      restart_ack = answer_cycle;
      sequence_phase($sformatf("CONTROL cleared at cycle n + %0d and set at a = n + %0d, bin %0d at a + 5 must be unarmed",
                               stop_ack - start, restart_ack - start, first + 1));
      settle(4);

      // Samples of 5000 from here on: no flag in the restarted bin, then the prepared threshold
      drive_bin = 9'(first + 1);
      drive_level = 16'd5000;
      drive_valid = 4'hF;
      drive_excess = -1;
      settle(LONG_BIN);
      drive_bin = 9'(first + 2);
      drive_excess = variant == 0 ? 3840 : 3680;
      sequence_phase($sformatf("bin %0d must arm and flag every sample with excess %0d", first + 2, drive_excess));
      settle(LONG_BIN);
    end

    drive_valid = '0;
    drive_excess = -1;
    settle(12);
    register_write(CONTROL, 32'h0);
    settle(60);
    if (mismatches > REPORTED)
      fail(now, $sformatf("%0d flag mismatches in all", mismatches));
    for (int lane = 0; lane < 4; lane++) begin
      register_read(lane_register(lane, UNARMED), 32'd2);
      register_read(lane_register(lane, FLAGS), 32'(2 * LONG_BIN));
    end
    sequence_phase("UNARMED and FLAGS read back");
  endtask

  // Bins so short that Prepares hold back an Update, while its close event waits at the head
  task automatic starved_updates();
    int head;
    int rush_end;
    int closes;
    int missing;
    core_reset();
    sequence_start("maps at hz 1000 and sigma 40, MIN_COUNT 1, lanes started in bin 20");
    initialize_maps(24'h03E800, 24'h002800);
    register_write(MIN_COUNT, 32'h1);
    drive_bin = 9'd20;
    drive_bin_valid = 1'b1;
    drive_valid = '0;
    settle(20);
    register_write(CONTROL, 32'hF);
    settle(100);

    sequence_phase("armed bins 21 and 22 with samples at the haze level");
    drive_level = 16'd1000;
    drive_valid = 4'hF;
    drive_excess = -1;
    for (int bin_number = 21; bin_number <= 22; bin_number++) begin
      drive_bin = 9'(bin_number);
      settle(LONG_BIN);
    end

    sequence_phase($sformatf("%0d bins of 4 to 12 cycles, in which no Update can start", RUSH_BINS));
    for (int index = 0; index < RUSH_BINS; index++) begin
      drive_bin = 9'(23 + index);
      settle(4 + (7 * index + 3) % 9);
      if (index == 0)
        head = close_cycles.size() - 1;
    end
    rush_end = close_cycles.size();

    sequence_phase("long bins again");
    for (int index = 0; index < 4; index++) begin
      drive_bin = drive_bin + 9'd1;
      settle(LONG_BIN);
    end
    drive_valid = '0;
    settle(12);
    register_write(CONTROL, 32'h0);
    settle(DRAIN_CYCLES);

    // Every close leaves as a word or is counted in HAZE_DROPS
    closes = close_cycles.size();
    register_access(1'b0, HAZE_DROPS, 32'h0);
    sequence_phase($sformatf("%0d closes, %0d haze words, HAZE_DROPS %0d, oldest word %0d closes behind",
                             closes, words, answer, oldest_word));
    if (mismatches > REPORTED)
      fail(now, $sformatf("%0d haze words in all left more than %0d closes late", mismatches, HEAD_CLOSES));
    if (close_bins[head] != 9'd22)
      fail(now, $sformatf("close %0d is of bin %0d, the bench expected bin 22", head, close_bins[head]));
    if (32'(closes - words) != answer)
      fail(now, $sformatf("%0d closes gave %0d words, so HAZE_DROPS must read %0d", closes, words, closes - words));

    // Words flow again once the head has waited 64 closes, and after the short bins
    missing = 0;
    for (int close = head + HEAD_CLOSES + 4; close < closes; close++) begin
      if (!close_sent[close]) begin
        if (missing < 4 && close < rush_end)
          fail(now, $sformatf("no haze word for close %0d (bin %0d), which came after the head had waited 64 closes",
                              close, close_bins[close]));
        else if (missing < 4)
          fail(now, $sformatf("no haze word for close %0d (bin %0d)", close, close_bins[close]));
        missing++;
      end
    end
    if (missing > 0)
      sequence_phase($sformatf("%0d closes from %0d on sent no haze word", missing, head + HEAD_CLOSES + 4));
  endtask

  task automatic run_engine();
    now = 0;
    drive_bin = '0;
    drive_bin_valid = 1'b0;
    drive_level = '0;
    drive_valid = '0;
    drive_excess = -1;
    request_waiting = 1'b0;
    request_open = 1'b0;
    low_cycles = 0;
    mismatches = 0;
    forget_closes();

    // Power-up reset, then the sequences
    rst_n = 1'b0;
    settle(RESET_CYCLES);
    rst_n = 1'b1;
    settle(8);
    fork
      begin
        #(ENGINE_CYCLES * period_ns);
        $display("BENCH FAIL watchdog: the engine run did not finish within %0d cycles", ENGINE_CYCLES);
        $finish;
      end
    join_none
    reserved_bits();
    restart_within_bin();
    starved_updates();

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endtask

  // Case run from the files of tests/cases/collector
  task automatic run_case();
    bit ok;
    bit all_ok;
    int cycle;
    int lane;
    real gsps;

    all_ok = 1'b1;
    load("stimulus", ok);
    all_ok &= ok;
    load("requests", ok);
    all_ok &= ok;
    load("flags", ok);
    all_ok &= ok;
    load("haze", ok);
    all_ok &= ok;
    load_phases(ok);
    all_ok &= ok;
    if (!all_ok)
      return;
    stimulus_count = int'(stimulus[0]);
    request_count = int'(requests[0]);
    flag_count = int'(flag_events[0]);
    haze_count = int'(haze_words[0]);
    if (stimulus_count >= STIMULUS_DEPTH || request_count >= REQUEST_DEPTH ||
        flag_count >= FLAG_DEPTH || haze_count >= HAZE_DEPTH) begin
      $display("BENCH FAIL case %s is larger than the bench memories", test);
      return;
    end
    total_cycles = 0;
    for (int index = 1; index <= stimulus_count; index++)
      total_cycles += int'(stimulus[index][95:80]);
    $display("collector_tb: %0d cycles, %0d requests, %0d flag cycles, %0d haze words expected",
             total_cycles, request_count, flag_count, haze_count);

    // Watchdog over the whole run
    fork
      begin
        #((total_cycles + 2000) * period_ns);
        $display("BENCH FAIL watchdog: the run did not finish within %0d cycles",
                 total_cycles + 2000);
        $finish;
      end
    join_none

    line_index = 1;
    repeat_left = 0;
    next_request = 1;
    next_flag = 1;
    next_haze = 1;
    next_phase = 0;

    // Check the outputs of each cycle, then drive its inputs
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      if (repeat_left == 0) begin
        current = stimulus[line_index];
        repeat_left = int'(current[95:80]);
        line_index++;
      end
      repeat_left--;

      while (next_phase < phase_cycles.size() && phase_cycles[next_phase] <= cycle) begin
        $display("[cycle %0d] %s", cycle, phase_names[next_phase]);
        next_phase++;
      end

      if (current[79])
        check_outputs(cycle);
      else if (next_flag <= flag_count && int'(flag_events[next_flag][127:96]) == cycle)
        next_flag++;

      for (int index = FLAG_LATENCY - 1; index > 0; index--)
        valid_history[index] = valid_history[index - 1];
      valid_history[0] = current[78] && current[73] ? current[77:74] : 4'b0;

      drive_inputs(cycle);
    end

    // Everything expected must have come
    @(negedge clk);
    if (next_request <= request_count)
      fail(total_cycles, $sformatf("%0d requests never went out", request_count - next_request + 1));
    if (outstanding)
      fail(total_cycles, "the last request has no answer");
    if (next_haze <= haze_count)
      fail(total_cycles, $sformatf("%0d of %0d haze words missing", haze_count - next_haze + 1,
                                   haze_count));
    if (next_flag <= flag_count)
      fail(total_cycles, $sformatf("%0d flag cycles not reached", flag_count - next_flag + 1));

    $display("collector_tb: %0d flags, %0d haze words, %0d answers (longest %0d cycles)",
             flags_seen, next_haze - 1, answers, longest_answer);

    // Throughput over the measured window
    if (window_seen[0][0] || window_seen[1][0]) begin
      gsps = 0.0;
      for (lane = 0; lane < 4; lane++) begin
        if (!window_seen[0][lane] || !window_seen[1][lane]) begin
          fail(total_cycles, $sformatf("SAMPLES of lane %0d missing at an end of the window", lane));
        end else begin
          gsps += real'(window_samples[1][lane] - window_samples[0][lane])
                  / (window_time[1][lane] - window_time[0][lane]);
        end
      end
      $display("FIGURE gsps %0.3f", gsps);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endtask

  initial begin
    int lane;
    int slot;

    // Clock from the period plusarg
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
      $display("note: no +period_ns given, using %0.3f ns", period_ns);
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    errors = 0;
    rst_n = 1'b0;
    smp_data = '0;
    smp_valid = '0;
    bin_index = '0;
    bin_valid = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    outstanding = 1'b0;
    open_request = 0;
    open_cycle = 0;
    answer_limit = REGISTER_ANSWER_LIMIT;
    answers = 0;
    longest_answer = 0;
    flags_seen = 0;
    for (int index = 0; index < FLAG_LATENCY; index++)
      valid_history[index] = '0;
    for (slot = 0; slot < 2; slot++)
      for (lane = 0; lane < 4; lane++) begin
        window_seen[slot][lane] = 1'b0;
        window_samples[slot][lane] = '0;
        window_time[slot][lane] = 0.0;
      end

    // Case files, or the engine run
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    $display("collector_tb: test %s, clock period %0.3f ns", test, period_ns);
    if (test == "engine")
      run_engine();
    else
      run_case();
    $finish;
  end

endmodule
