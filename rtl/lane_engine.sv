// Lane update engine

module lane_engine (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         running,

  // Prepare requests and the prepared bin
  input  logic         prepare_request,
  input  logic [8:0]   prepare_bin,
  input  logic         bin_boundary,
  output logic         prepared_ready,
  output logic [8:0]   prepared_bin,
  output logic [15:0]  prepared_threshold,
  output logic [15:0]  prepared_haze,

  // Snapshot of the closed bin
  input  logic         snapshot_full,
  input  logic [31:0]  snapshot_sum,
  input  logic [47:0]  snapshot_sum_squares,
  input  logic [15:0]  snapshot_count,
  input  logic [8:0]   snapshot_bin,
  output logic         snapshot_release,

  // Result of the oldest loaded close
  output logic         result_full,
  output logic         result_updated,
  output logic [15:0]  result_haze,
  input  logic         result_taken,

  // Settings
  input  logic [15:0]  k_factor,
  input  logic [15:0]  c_factor,
  input  logic [3:0]   haze_shift,
  input  logic [3:0]   noise_shift,
  input  logic [15:0]  min_count,
  input  logic [23:0]  init_haze,
  input  logic [23:0]  init_noise,

  // Init and host map access
  input  logic         init_request,
  output logic         init_busy,
  input  logic         host_request,
  input  logic         host_write,
  input  logic [9:0]   host_address,
  input  logic [31:0]  host_write_data,
  output logic         host_done,
  output logic [31:0]  host_read_data
);

  typedef enum logic [1:0] {
    JOB_PREPARE,
    JOB_UPDATE,
    JOB_HOST,
    JOB_INIT
  } job_t;

  // Prepare schedule
  localparam logic [7:0] PREPARE_CAPTURE = 8'd2;
  localparam logic [7:0] PREPARE_ROOT_LOAD = 8'd3;
  localparam logic [7:0] PREPARE_SHOT_LOAD = 8'd16;
  localparam logic [7:0] PREPARE_SIGMA_LOAD = 8'd23;
  localparam logic [7:0] PREPARE_LAST = 8'd39;

  // Update schedule
  localparam logic [7:0] UPDATE_MEAN_LOAD = 8'd1;
  localparam logic [7:0] UPDATE_SKIP_LAST = 8'd1;
  localparam logic [7:0] UPDATE_PRODUCT_LOAD = 8'd26;
  localparam logic [7:0] UPDATE_SQUARE_LOAD = 8'd35;
  localparam logic [7:0] UPDATE_COUNT_LOAD = 8'd52;
  localparam logic [7:0] UPDATE_VARIANCE_LOAD = 8'd61;
  localparam logic [7:0] UPDATE_SIGMA_LOAD = 8'd110;
  localparam logic [7:0] UPDATE_REREAD = 8'd193;
  localparam logic [7:0] UPDATE_CAPTURE = 8'd195;
  localparam logic [7:0] UPDATE_DIFFERENCE = 8'd196;
  localparam logic [7:0] UPDATE_MERGE = 8'd197;
  localparam logic [7:0] UPDATE_LAST = 8'd199;

  // Host and Init schedules
  localparam logic [7:0] HOST_CAPTURE = 8'd2;
  localparam logic [7:0] HOST_LAST = 8'd3;
  localparam logic [7:0] INIT_LAST = 8'd255;

  logic          engine_clk;
  logic          busy;
  job_t          job;
  logic [7:0]    step;
  logic          skip;
  logic          last_step;

  logic          prepare_pending;
  logic [8:0]    prepare_pending_bin;
  logic          host_pending;
  logic          init_pending;
  logic          update_wanted;
  logic          start_prepare;
  logic          start_update;
  logic          start_host;
  logic          start_init;
  logic          start;
  logic          drop_update;
  logic          update_cancelled;

  logic [8:0]    job_bin;
  logic [31:0]   sum;
  logic [47:0]   sum_squares;
  logic [15:0]   count;
  logic [3:0]    haze_shift_q;
  logic [3:0]    noise_shift_q;
  logic [23:0]   mean;
  logic [63:0]   numerator;
  logic [64:0]   numerator_difference;
  logic [23:0]   haze_change;
  logic [23:0]   noise_change;

  logic [127:0]  word;
  logic [127:0]  host_merged_word;
  logic [31:0]   host_upper_data;
  logic [55:0]   entry;
  logic [23:0]   entry_haze;
  logic [7:0]    entry_updates;
  logic [23:0]   entry_noise;
  logic [23:0]   new_haze;
  logic [23:0]   new_noise;
  logic [7:0]    new_updates;
  logic [23:0]   shot;
  logic [23:0]   sigma_floor;
  logic [15:0]   threshold;

  logic          ram_enable;
  logic          ram_write;
  logic [7:0]    ram_address;
  logic [127:0]  ram_read_data;
  logic          ram_enable_next;
  logic          ram_write_next;

  logic          multiplier_load;
  logic          multiplier_run;
  logic [47:0]   multiplicand;
  logic [31:0]   multiplier;
  logic [63:0]   product;
  logic          divider_load;
  logic          divider_run;
  logic [31:0]   dividend_high;
  logic [47:0]   dividend_low;
  logic [31:0]   divisor;
  logic [47:0]   quotient;
  logic          root_load;
  logic          root_run;
  logic [47:0]   radicand;
  logic [23:0]   root;

  // Select the next job
  assign update_wanted = snapshot_full && !result_full && running && !update_cancelled;
  assign start_prepare = !busy && prepare_pending && running;
  assign start_update = !busy && !start_prepare && update_wanted;
  assign start_host = !busy && !start_prepare && !update_wanted && host_pending;
  assign start_init = !busy && !start_prepare && !update_wanted && !host_pending && init_pending;
  assign start = start_prepare || start_update || start_host || start_init;

  // Gate the engine clock between jobs
  clock_gate u_engine_gate (
    .clk       (clk),
    .rst_n     (reset_n),
    .enable    (busy || start),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // Hold requests until their job starts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepare_pending <= 1'b0;
      host_pending <= 1'b0;
      init_pending <= 1'b0;
    end else begin
      prepare_pending <= running && (prepare_request || (prepare_pending && !start_prepare));
      host_pending <= host_request || (host_pending && !start_host);
      init_pending <= init_request || (init_pending && !start_init);
    end
  end

  // Keep only the newest Prepare request
  always_ff @(posedge clk) begin
    if (prepare_request) begin
      prepare_pending_bin <= prepare_bin;
    end
  end

  // Step through the job
  always_comb begin
    case (job)
      JOB_PREPARE: last_step = step == PREPARE_LAST;
      JOB_UPDATE: last_step = skip ? step == UPDATE_SKIP_LAST : step == UPDATE_LAST;
      JOB_HOST: last_step = step == HOST_LAST;
      default: last_step = step == INIT_LAST;
    endcase
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 8'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 8'd1;
    end else if (last_step) begin
      busy <= 1'b0;
      step <= 8'd0;
    end else begin
      step <= step + 8'd1;
    end
  end

  // Latch the job and its operands in its first cycle
  always_ff @(posedge engine_clk) begin
    if (start_prepare) begin
      job <= JOB_PREPARE;
      job_bin <= prepare_pending_bin;
    end else if (start_update) begin
      job <= JOB_UPDATE;
      job_bin <= snapshot_bin;
      sum <= snapshot_sum;
      sum_squares <= snapshot_sum_squares;
      count <= snapshot_count;
      skip <= snapshot_count == 16'd0 || snapshot_count < min_count;
      haze_shift_q <= haze_shift;
      noise_shift_q <= noise_shift;
    end else if (start_host) begin
      job <= JOB_HOST;
    end else if (start_init) begin
      job <= JOB_INIT;
    end
  end

  // A stopped lane drops its pending Update as not updated, once no Update is
  // running, so that results stay in close order
  assign drop_update = (!running || update_cancelled) && snapshot_full && !result_full && !(busy && job == JOB_UPDATE);

  // Remember a stop while an Update waits, so that a restart before the drop still drops it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      update_cancelled <= 1'b0;
    end else if (snapshot_release) begin
      update_cancelled <= 1'b0;
    end else if (!running && snapshot_full) begin
      update_cancelled <= 1'b1;
    end
  end
  assign snapshot_release = start_update || drop_update;

  // Entry of the job's bin in the word register, reserved bits left out
  assign entry = job_bin[0] ? word[119:64] : word[55:0];
  assign entry_haze = entry[23:0];
  assign entry_updates = entry[31:24];
  assign entry_noise = entry[55:32];

  // Schedule the arithmetic units
  always_comb begin
    multiplier_load = 1'b0;
    multiplier_run = 1'b0;
    multiplicand = 48'd0;
    multiplier = 32'd0;
    divider_load = 1'b0;
    divider_run = 1'b0;
    dividend_high = 32'd0;
    dividend_low = 48'd0;
    divisor = 32'd0;
    root_load = 1'b0;
    root_run = 1'b0;
    radicand = 48'd0;
    if (busy && job == JOB_PREPARE) begin
      root_load = step == PREPARE_ROOT_LOAD;
      root_run = step > PREPARE_ROOT_LOAD && step < PREPARE_SHOT_LOAD;
      radicand = {entry_haze, 24'd0};
      multiplier_load = step == PREPARE_SHOT_LOAD || step == PREPARE_SIGMA_LOAD;
      multiplier_run = (step > PREPARE_SHOT_LOAD && step < PREPARE_SIGMA_LOAD) || (step > PREPARE_SIGMA_LOAD && step <= PREPARE_SIGMA_LOAD + 8'd8);
      if (step == PREPARE_SHOT_LOAD) begin
        multiplicand = {32'd0, c_factor};
        multiplier = {root[11:0], 20'd0};
      end else begin
        multiplicand = {24'd0, sigma_floor};
        multiplier = {k_factor, 16'd0};
      end
    end else if (busy && job == JOB_UPDATE && !skip) begin
      divider_load = step == UPDATE_MEAN_LOAD || step == UPDATE_VARIANCE_LOAD;
      divider_run = (step > UPDATE_MEAN_LOAD && step < UPDATE_PRODUCT_LOAD) || (step > UPDATE_VARIANCE_LOAD && step < UPDATE_SIGMA_LOAD);
      if (step == UPDATE_MEAN_LOAD) begin
        dividend_high = {16'd0, sum[31:16]};
        dividend_low = {sum[15:0], 32'd0};
        divisor = {16'd0, count};
      end else begin
        dividend_high = numerator[63:32];
        dividend_low = {numerator[31:0], 16'd0};
        divisor = product[31:0];
      end
      multiplier_load = step == UPDATE_PRODUCT_LOAD || step == UPDATE_SQUARE_LOAD || step == UPDATE_COUNT_LOAD;
      multiplier_run = (step > UPDATE_PRODUCT_LOAD && step < UPDATE_SQUARE_LOAD) || (step > UPDATE_SQUARE_LOAD && step < UPDATE_COUNT_LOAD) || (step > UPDATE_COUNT_LOAD && step < UPDATE_VARIANCE_LOAD);
      if (step == UPDATE_PRODUCT_LOAD) begin
        multiplicand = sum_squares;
        multiplier = {count, 16'd0};
      end else if (step == UPDATE_SQUARE_LOAD) begin
        multiplicand = {16'd0, sum};
        multiplier = sum;
      end else begin
        multiplicand = {32'd0, count};
        multiplier = {count, 16'd0};
      end
      root_load = step == UPDATE_SIGMA_LOAD;
      root_run = step > UPDATE_SIGMA_LOAD && step <= UPDATE_SIGMA_LOAD + 8'd24;
      radicand = quotient;
    end
  end

  serial_multiplier u_multiplier (
    .clk          (engine_clk),
    .load         (multiplier_load),
    .run          (multiplier_run),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .product      (product)
  );

  serial_divider u_divider (
    .clk           (engine_clk),
    .load          (divider_load),
    .run           (divider_run),
    .dividend_high (dividend_high),
    .dividend_low  (dividend_low),
    .divisor       (divisor),
    .quotient      (quotient)
  );

  serial_sqrt u_root (
    .clk      (engine_clk),
    .load     (root_load),
    .run      (root_run),
    .radicand (radicand),
    .root     (root)
  );

  // Prepare arithmetic
  assign shot = product[27:4];
  assign sigma_floor = entry_noise > shot ? entry_noise : shot;
  assign threshold = product[39:32] != 8'd0 ? 16'hffff : product[31:16];

  always_ff @(posedge engine_clk) begin
    if (busy && job == JOB_PREPARE && step == PREPARE_LAST) begin
      prepared_bin <= job_bin;
      prepared_threshold <= threshold;
      prepared_haze <= entry_haze[23:8];
    end
  end

  // Mark the prepared bin ready while the lane runs
  // A stop clears the flag and a Prepare that ends while stopped leaves it clear, because the host
  // can rewrite the map, K or C before the restart.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepared_ready <= 1'b0;
    end else if (running && busy && job == JOB_PREPARE && step == PREPARE_LAST) begin
      prepared_ready <= 1'b1;
    end else if (bin_boundary || !running) begin
      prepared_ready <= 1'b0;
    end
  end

  // Update arithmetic
  assign numerator_difference = {1'b0, numerator} - {1'b0, product};

  always_ff @(posedge engine_clk) begin
    if (busy && job == JOB_UPDATE) begin
      if (step == UPDATE_PRODUCT_LOAD) begin
        mean <= quotient[23:0];
      end
      if (step == UPDATE_SQUARE_LOAD) begin
        numerator <= product;
      end
      if (step == UPDATE_COUNT_LOAD) begin
        numerator <= numerator_difference[64] ? 64'd0 : numerator_difference[63:0];
      end
      if (step == UPDATE_DIFFERENCE) begin
        haze_change <= 24'(($signed({2'b00, mean}) - $signed({2'b00, entry_haze})) >>> haze_shift_q);
        noise_change <= 24'(($signed({2'b00, root}) - $signed({2'b00, entry_noise})) >>> noise_shift_q);
      end
    end
  end

  // Blend the new mean and sigma into the re-read entry
  assign new_haze = entry_updates == 8'd0 ? mean : entry_haze + haze_change;
  assign new_noise = entry_updates == 8'd0 ? root : entry_noise + noise_change;
  assign new_updates = entry_updates == 8'hff ? 8'hff : entry_updates + 8'd1;

  // Merge a host write into the word just read
  // The upper half of an entry keeps its reserved byte at 0, whatever the host writes there.
  assign host_upper_data = {8'd0, host_write_data[23:0]};

  always_comb begin
    host_merged_word = ram_read_data;
    case (host_address[1:0])
      2'd0: host_merged_word[31:0] = host_write_data;
      2'd1: host_merged_word[63:32] = host_upper_data;
      2'd2: host_merged_word[95:64] = host_write_data;
      default: host_merged_word[127:96] = host_upper_data;
    endcase
  end

  // Load the word register
  always_ff @(posedge engine_clk) begin
    if (start_init) begin
      word <= {2{8'd0, init_noise, 8'd0, init_haze}};
    end else if (busy && job == JOB_HOST && step == HOST_CAPTURE) begin
      word <= host_write ? host_merged_word : ram_read_data;
    end else if (busy && job == JOB_PREPARE && step == PREPARE_CAPTURE) begin
      word <= ram_read_data;
    end else if (busy && job == JOB_UPDATE && step == UPDATE_CAPTURE) begin
      word <= ram_read_data;
    end else if (busy && job == JOB_UPDATE && step == UPDATE_MERGE) begin
      if (job_bin[0]) begin
        word[127:64] <= {8'd0, new_noise, new_updates, new_haze};
      end else begin
        word[63:0] <= {8'd0, new_noise, new_updates, new_haze};
      end
    end
  end

  // Select the addressed half-entry
  // The reserved byte reads 0, since the SRAM holds arbitrary bits there until the entry is written.
  always_comb begin
    case (host_address[1:0])
      2'd0: host_read_data = word[31:0];
      2'd1: host_read_data = {8'd0, word[55:32]};
      2'd2: host_read_data = word[95:64];
      default: host_read_data = {8'd0, word[119:96]};
    endcase
  end
  assign host_done = busy && job == JOB_HOST && step == HOST_LAST;

  // Drive the map SRAM from registers
  always_comb begin
    ram_enable_next = 1'b0;
    ram_write_next = 1'b0;
    if (start_prepare || start_host) begin
      ram_enable_next = 1'b1;
    end else if (start_init) begin
      ram_enable_next = 1'b1;
      ram_write_next = 1'b1;
    end else if (busy && job == JOB_INIT) begin
      ram_enable_next = 1'b1;
      ram_write_next = 1'b1;
    end else if (busy && job == JOB_HOST && step == HOST_CAPTURE) begin
      ram_enable_next = host_write;
      ram_write_next = host_write;
    end else if (busy && job == JOB_UPDATE && !skip && step == UPDATE_REREAD) begin
      ram_enable_next = 1'b1;
    end else if (busy && job == JOB_UPDATE && !skip && step == UPDATE_MERGE) begin
      ram_enable_next = 1'b1;
      ram_write_next = 1'b1;
    end
  end

  // The enables stay on the free clock so that they fall after the last job cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= ram_enable_next;
      ram_write <= ram_write_next;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_prepare) begin
      ram_address <= prepare_pending_bin[8:1];
    end else if (start_host) begin
      ram_address <= host_address[9:2];
    end else if (start_init) begin
      ram_address <= 8'd0;
    end else if (busy && job == JOB_INIT) begin
      ram_address <= step;
    end else if (busy && job == JOB_UPDATE && step == UPDATE_REREAD) begin
      ram_address <= job_bin[8:1];
    end
  end

  map_ram u_map (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (word),
    .read_data  (ram_read_data)
  );

  // Write the result at the end of the Update
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_full <= 1'b0;
      result_updated <= 1'b0;
      result_haze <= 16'd0;
    end else if (busy && job == JOB_UPDATE && skip && step == UPDATE_SKIP_LAST) begin
      result_full <= 1'b1;
      result_updated <= 1'b0;
      result_haze <= 16'd0;
    end else if (busy && job == JOB_UPDATE && step == UPDATE_LAST) begin
      result_full <= 1'b1;
      result_updated <= 1'b1;
      result_haze <= entry_haze[23:8];
    end else if (drop_update) begin
      result_full <= 1'b1;
      result_updated <= 1'b0;
      result_haze <= 16'd0;
    end else if (result_taken) begin
      result_full <= 1'b0;
    end
  end

  assign init_busy = init_pending || (busy && job == JOB_INIT);

endmodule
