// Close-event queue and haze words

module collector_events (
  input  logic             clk,
  input  logic             reset_n,

  // Close of a bin
  input  logic             close,
  input  logic [8:0]       close_bin,
  input  logic [3:0]       will_update,
  output logic             close_accept,
  output logic             haze_drop,
  output logic             head_expired,

  // Lane results
  input  logic [3:0]       result_full,
  input  logic [3:0]       result_updated,
  input  logic [3:0][15:0] result_haze,
  output logic [3:0]       result_taken,

  // Haze word pins
  output logic             haze_valid,
  output logic [63:0]      haze_data,
  output logic [3:0]       haze_updated,
  output logic [8:0]       haze_bin,
  output logic [7:0]       haze_tag
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [7:0] HEAD_LIFETIME = 8'd65;

  logic [7:0] close_tag;
  logic [7:0] expiry_tag;
  logic [7:0] queue_tag [QUEUE_DEPTH];
  logic [8:0] queue_bin [QUEUE_DEPTH];
  logic [3:0] queue_will_update [QUEUE_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] occupancy;
  logic       push;
  logic       send;
  logic       head_stale;
  logic       pop;
  logic [3:0] head_will_update;
  logic [3:0] head_updated;
  logic [63:0] head_data;
  logic [3:0] result_ready;
  logic [3:0] result_discarded;
  logic [3:0][1:0] owed;
  logic [3:0] owing;

  // Queue the close, or drop it when the queue is full
  assign close_accept = occupancy != 3'(QUEUE_DEPTH);
  assign push = close && close_accept;
  assign haze_drop = close && !close_accept;

  // Tag every close, dropped ones too
  // The expiry tag runs 65 closes behind, so that the head's age is judged by one compare of
  // registered tags rather than by a subtraction.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      close_tag <= 8'd0;
      expiry_tag <= 8'd0 - HEAD_LIFETIME;
    end else if (close) begin
      close_tag <= close_tag + 8'd1;
      expiry_tag <= expiry_tag + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_tag[write_pointer] <= close_tag;
      queue_bin[write_pointer] <= close_bin;
      queue_will_update[write_pointer] <= will_update;
    end
  end

  // Send the head once every lane that loaded it has a result
  assign head_will_update = queue_will_update[read_pointer];
  assign result_ready = result_full & ~owing;
  assign send = occupancy != 3'd0 && (head_will_update & ~result_ready) == 4'd0;
  assign head_updated = head_will_update & result_updated;

  // Drop a head that 64 later closes have passed, unless it leaves now
  assign head_stale = occupancy != 3'd0 && queue_tag[read_pointer] == expiry_tag;
  assign head_expired = head_stale && !send;
  assign pop = send || head_stale;

  // Discard the results owed to expired heads, which arrive in close order ahead of the next head's
  // The discard and the owed count use the stale head without send, to keep send off these paths.
  // A head sent in the same cycle has every result in place, so each is taken once and none is owed.
  assign result_discarded = result_full & (owing | (head_stale ? head_will_update : 4'd0));
  assign result_taken = (send ? head_will_update : 4'd0) | result_discarded;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!reset_n) begin
        owed[i] <= 2'd0;
      end else begin
        owed[i] <= owed[i] + 2'(head_stale && head_will_update[i]) - 2'(result_discarded[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      owing[i] = owed[i] != 2'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_data[16 * i +: 16] = head_updated[i] ? result_haze[i] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + 3'(push) - 3'(pop);
    end
  end

  // Haze word output registers, zero between words
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      haze_valid <= 1'b0;
    end else begin
      haze_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    haze_data <= send ? head_data : 64'd0;
    haze_updated <= send ? head_updated : 4'd0;
    haze_bin <= send ? queue_bin[read_pointer] : 9'd0;
    haze_tag <= send ? queue_tag[read_pointer] : 8'd0;
  end

endmodule
