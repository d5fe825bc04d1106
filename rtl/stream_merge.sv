// Host stream merge

module stream_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         record_valid,
  input  logic [159:0] record,
  output logic         record_taken,
  input  logic         haze_valid,
  input  logic [63:0]  haze_beat,
  output logic         haze_taken,
  output logic [63:0]  dma_data,
  output logic         dma_valid,
  output logic         dma_last,
  input  logic         dma_ready
);

  // Choose the source at a packet boundary
  // Alternate when both sources have a packet waiting.
  logic       active;
  logic       active_haze;
  logic       last_haze;
  logic [2:0] beat_index;
  logic       pick_haze;
  logic       current_haze;

  assign pick_haze = haze_valid & (!record_valid | !last_haze);
  assign current_haze = active ? active_haze : pick_haze;

  // Build the beat
  logic [63:0] record_beat;
  logic [63:0] next_data;
  logic        next_valid;
  logic        next_last;

  always_comb begin
    case (beat_index)
      3'd0: record_beat = {8'h01, 8'd4, 23'd0, record[108:100], record[15:0]};
      3'd1: record_beat = record[63:0];
      3'd2: record_beat = record[127:64];
      3'd3: record_beat = {32'd0, record[159:128]};
      default: record_beat = 64'd0;
    endcase
  end

  assign next_data = current_haze ? haze_beat : record_beat;
  assign next_valid = current_haze ? haze_valid : (record_valid | (beat_index == 3'd4));
  assign next_last = beat_index == 3'd4;

  // Step through the packet
  logic upstream_ready;
  logic take;

  assign take = next_valid & upstream_ready;
  assign haze_taken = take & current_haze;

  // Release the record after its last data beat, so that the next one can be read
  // while the empty fourth beat goes out.
  assign record_taken = take & !current_haze & (beat_index == 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      active_haze <= 1'b0;
      last_haze <= 1'b0;
      beat_index <= 3'd0;
    end else if (take) begin
      if (next_last) begin
        active <= 1'b0;
        last_haze <= current_haze;
        beat_index <= 3'd0;
      end else begin
        active <= 1'b1;
        active_haze <= current_haze;
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // Hold the output with a skid register
  // The skid register lets the upstream ready be a register, so dma_ready only
  // reaches the output and skid enables.
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        advance;

  assign upstream_ready = !skid_valid;
  assign advance = !dma_valid | dma_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_valid <= 1'b0;
      dma_data <= 64'd0;
      dma_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      if (skid_valid) begin
        dma_valid <= 1'b1;
        dma_data <= skid_data;
        dma_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        dma_valid <= take;
        if (take) begin
          dma_data <= next_data;
          dma_last <= next_last;
        end
      end
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance & take) begin
      skid_data <= next_data;
      skid_last <= next_last;
    end
  end

endmodule
