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

  initial begin
    bit ok;
    bit all_ok;
    int cycle;
    int lane;
    int slot;
    real gsps;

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

    // Load the case
    if (!$value$plusargs("test=%s", test)) begin
      $display("BENCH FAIL no +test= given");
      $finish;
    end
    $display("collector_tb: test %s, clock period %0.3f ns", test, period_ns);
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
      $finish;
    stimulus_count = int'(stimulus[0]);
    request_count = int'(requests[0]);
    flag_count = int'(flag_events[0]);
    haze_count = int'(haze_words[0]);
    if (stimulus_count >= STIMULUS_DEPTH || request_count >= REQUEST_DEPTH ||
        flag_count >= FLAG_DEPTH || haze_count >= HAZE_DEPTH) begin
      $display("BENCH FAIL case %s is larger than the bench memories", test);
      $finish;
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
    $finish;
  end

endmodule
