// Haze map buffer

module haze_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       haze_valid,
  input  logic [3:0][63:0] haze_data,
  input  logic [3:0][3:0]  haze_updated,
  input  logic [3:0][8:0]  haze_bin,
  input  logic [3:0][7:0]  haze_tag,
  input  logic             bin_close,
  output logic             beat_valid,
  output logic [63:0]      beat,
  input  logic             beat_taken,
  output logic             bin_drop,
  output logic [2:0]       mismatch_words,
  output logic [2:0]       overflow_words,
  output logic             low_space
);

  // Queue the words of each collector
  logic [3:0]       head_valid;
  logic [3:0][63:0] head_data;
  logic [3:0][3:0]  head_updated;
  logic [3:0][8:0]  head_bin;
  logic [3:0][7:0]  head_tag;
  logic [3:0]       pop;
  logic [3:0]       overflow;

  for (genvar c = 0; c < 4; c++) begin : queue
    haze_queue u_haze_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .haze_valid   (haze_valid[c]),
      .haze_data    (haze_data[c]),
      .haze_updated (haze_updated[c]),
      .haze_bin     (haze_bin[c]),
      .haze_tag     (haze_tag[c]),
      .head_valid   (head_valid[c]),
      .head_data    (head_data[c]),
      .head_updated (head_updated[c]),
      .head_bin     (head_bin[c]),
      .head_tag     (head_tag[c]),
      .pop          (pop[c]),
      .overflow     (overflow[c])
    );
  end

  assign overflow_words = 3'(overflow[0]) + 3'(overflow[1]) + 3'(overflow[2]) + 3'(overflow[3]);

  // Stage the head tags beside the decision
  // The queues serve collectors spread over the die's width, so each head's valid bit
  // and tag cross to the compare in a cycle of their own.
  logic [3:0]      stage_valid;
  logic [3:0][7:0] stage_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= head_tag;
  end

  // Compare the head tags
  // A head is behind when another head is 1 to 128 closes ahead of it (mod 256).
  // Counting 128 as behind on both sides keeps two unequal heads from waiting for ever.
  logic       same_tag;
  logic [3:0] behind;

  assign same_tag = (stage_tag[1] == stage_tag[0]) & (stage_tag[2] == stage_tag[0]) & (stage_tag[3] == stage_tag[0]);

  for (genvar c = 0; c < 4; c++) begin : compare
    logic [3:0] ahead;

    for (genvar d = 0; d < 4; d++) begin : other
      logic [7:0] lead;

      assign lead = stage_tag[d] - stage_tag[c];
      assign ahead[d] = (lead != 8'd0) & (lead <= 8'd128);
    end

    assign behind[c] = |ahead;
  end

  // Count the closes of the bin unit
  // The close pulse comes from the west edge, so it is registered again on arrival.
  logic       close_in;
  logic [7:0] close_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_in <= 1'b0;
      close_count <= 8'd0;
    end else begin
      close_in <= bin_close;
      if (close_in) begin
        close_count <= close_count + 8'd1;
      end
    end
  end

  // Find the stale heads
  // The count runs ahead of every collector's own, so a head that it leads by 128 or more
  // can no longer be ordered by its tag and is dropped without a compare.
  logic [3:0] stale;

  for (genvar c = 0; c < 4; c++) begin : age
    logic [7:0] lead;

    assign lead = close_count - stage_tag[c];
    assign stale[c] = stage_valid[c] & lead[7];
  end

  // Decide on the four heads
  // A pop passes three registers (the pop register here, the pop register in the queue
  // and the head register) before the staged heads show it, so a decision waits three
  // cycles after each pop.
  logic       writing;
  logic [2:0] write_index;
  logic [8:0] used;
  logic [1:0] settle;
  logic       settled;
  logic       drop_stale;
  logic       decide;
  logic       accept_bin;
  logic       drop_bin;
  logic       drop_behind;
  logic       read;
  logic       write_done;
  logic       write_pop;

  assign low_space = used > 9'd251;
  assign settled = !writing & (settle == 2'd0);
  assign drop_stale = settled & (|stale);
  assign decide = settled & (&stage_valid) & !(|stale);
  assign accept_bin = decide & same_tag & !low_space;
  assign drop_bin = decide & same_tag & low_space;
  assign drop_behind = decide & !same_tag;
  assign write_done = writing & (write_index == 3'd4);
  assign write_pop = writing & (write_index == 3'd2);

  // Register the pops and the drop counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 4'd0;
      settle <= 2'd0;
      bin_drop <= 1'b0;
      mismatch_words <= 3'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        pop[c] <= drop_bin | write_pop | (drop_behind & behind[c]) | (drop_stale & stale[c]);
      end
      if (drop_bin | write_pop | drop_behind | drop_stale) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      bin_drop <= drop_bin;
      if (drop_behind) begin
        mismatch_words <= 3'(behind[0]) + 3'(behind[1]) + 3'(behind[2]) + 3'(behind[3]);
      end else if (drop_stale) begin
        mismatch_words <= 3'(stale[0]) + 3'(stale[1]) + 3'(stale[2]) + 3'(stale[3]);
      end else begin
        mismatch_words <= 3'd0;
      end
    end
  end

  // Write the header and the four words
  // Pop the heads while the second word is selected. The pop reaches the head registers
  // three cycles later, just after the last word, which saves two cycles for each bin.
  logic [7:0]  write_address;
  logic [63:0] header;
  logic [63:0] write_data;

  // The four heads carry one tag here, so collector 0 gives the bin for all.
  logic unused_bins;

  assign unused_bins = ^head_bin[3:1];

  assign header[15:0] = {head_updated[3], head_updated[2], head_updated[1], head_updated[0]};
  assign header[23:16] = head_tag[0];
  assign header[32:24] = head_bin[0];
  assign header[47:33] = '0;
  assign header[55:48] = 8'd4;
  assign header[63:56] = 8'h02;

  always_comb begin
    case (write_index)
      3'd1: write_data = head_data[0];
      3'd2: write_data = head_data[1];
      3'd3: write_data = head_data[2];
      3'd4: write_data = head_data[3];
      default: write_data = header;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_index <= 3'd0;
      write_address <= 8'd0;
    end else begin
      if (accept_bin) begin
        writing <= 1'b1;
      end else if (write_done) begin
        writing <= 1'b0;
      end
      if (write_done) begin
        write_index <= 3'd0;
      end else if (writing) begin
        write_index <= write_index + 3'd1;
      end
      if (writing) begin
        write_address <= write_address + 8'd1;
      end
    end
  end

  // Register each write right before the SRAM
  // The words come from queues spread over the die's width, and the SRAM wants its
  // inputs well ahead of the edge. Writes take the SRAM port in five consecutive cycles
  // and reads wait, so no word is lost to the port. The stream may idle inside a packet
  // meanwhile.
  logic        port_write;
  logic        port_last;
  logic [7:0]  port_address;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_last <= 1'b0;
    end else begin
      port_write <= writing;
      port_last <= write_done;
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      port_address <= write_address;
      port_data <= write_data;
    end
  end

  // Read whole packets into a two-entry prefetch
  logic [7:0] read_address;
  logic [5:0] packets;
  logic [2:0] beats_left;
  logic       read_pending;
  logic [1:0] prefetch_count;
  logic       prefetch_room;

  assign prefetch_room = (prefetch_count + 2'(read_pending) < 2'd2) | beat_taken;
  assign read = !port_write & prefetch_room & ((beats_left != 3'd0) | (packets != 6'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      packets <= 6'd0;
      beats_left <= 3'd0;
      used <= 9'd0;
      read_pending <= 1'b0;
    end else begin
      if (read) begin
        read_address <= read_address + 8'd1;
      end
      if (read & (beats_left == 3'd0)) begin
        beats_left <= 3'd4;
      end else if (read) begin
        beats_left <= beats_left - 3'd1;
      end
      if (port_last) begin
        packets <= packets + 6'd1;
      end else if (read & (beats_left == 3'd0)) begin
        packets <= packets - 6'd1;
      end
      if (accept_bin & !read) begin
        used <= used + 9'd5;
      end else if (accept_bin & read) begin
        used <= used + 9'd4;
      end else if (read) begin
        used <= used - 9'd1;
      end
      read_pending <= read;
    end
  end

  logic [63:0] read_data;

  haze_ram u_haze_ram (
    .clk        (clk),
    .enable     (read | port_write),
    .write      (port_write),
    .address    (port_write ? port_address : read_address),
    .write_data (port_data),
    .read_data  (read_data)
  );

  // Capture the read in the cycle after it
  logic [1:0][63:0] prefetch;
  logic             prefetch_write;
  logic             prefetch_read;

  always_ff @(posedge clk) begin
    if (read_pending) begin
      prefetch[prefetch_write] <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_write <= 1'b0;
      prefetch_read <= 1'b0;
      prefetch_count <= 2'd0;
    end else begin
      if (read_pending) begin
        prefetch_write <= !prefetch_write;
      end
      if (beat_taken) begin
        prefetch_read <= !prefetch_read;
      end
      if (read_pending & !beat_taken) begin
        prefetch_count <= prefetch_count + 2'd1;
      end else if (beat_taken & !read_pending) begin
        prefetch_count <= prefetch_count - 2'd1;
      end
    end
  end

  assign beat_valid = prefetch_count != 2'd0;
  assign beat = prefetch[prefetch_read];

endmodule
