// Angular bin unit

module bin_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [31:0]     pos_word,
  input  logic            pos_valid,
  input  logic [15:0]     angle_zero,
  output logic [3:0][8:0] bin_index,
  output logic [3:0]      bin_valid,
  output logic [31:0]     paired_word,
  output logic [8:0]      paired_bin,
  output logic            position_seen,
  output logic            bin_close
);

  // Register the position at the west edge
  logic [31:0] word_in;
  logic        valid_in;

  always_ff @(posedge clk) begin
    word_in <= pos_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= pos_valid;
    end
  end

  // Hold the last valid word
  logic [31:0] held_word;
  logic        held_valid;

  always_ff @(posedge clk) begin
    if (valid_in) begin
      held_word <= word_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (valid_in) begin
      held_valid <= 1'b1;
    end
  end

  // Compute the bin from the angle
  logic [8:0]  bin_next;
  logic [6:0]  unused_fraction;
  logic [31:0] bin_word;
  logic [8:0]  bin_value;
  logic        bin_seen;

  assign {bin_next, unused_fraction} = held_word[31:16] - angle_zero;

  always_ff @(posedge clk) begin
    bin_word <= held_word;
    bin_value <= bin_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_seen <= 1'b0;
    end else begin
      bin_seen <= held_valid;
    end
  end

  // Broadcast to the collectors
  // Every collector has its own copy, kept as separate flops, so that each is placed
  // beside its collector.
  for (genvar c = 0; c < 4; c++) begin : broadcast
    logic [8:0] index_copy;
    logic       valid_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      index_copy <= bin_value;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= bin_seen;
      end
    end

    assign bin_index[c] = index_copy;
    assign bin_valid[c] = valid_copy;
  end

  // Pair the word with the samples at the collector pins
  always_ff @(posedge clk) begin
    paired_word <= bin_word;
    paired_bin <= bin_value;
  end

  assign position_seen = bin_seen;

  // Mark each bin boundary but the first after reset
  // The collectors see the same bins two cycles later and close on the same boundaries.
  logic [8:0] previous_bin;
  logic       previous_seen;

  always_ff @(posedge clk) begin
    previous_bin <= bin_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_seen <= 1'b0;
      bin_close <= 1'b0;
    end else begin
      previous_seen <= bin_seen;
      bin_close <= bin_seen & previous_seen & (bin_value != previous_bin);
    end
  end

endmodule
