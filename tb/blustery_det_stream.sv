// Stream parser and scoreboard

module blustery_det_stream (
  input logic        clk,
  input logic        rst_n,
  input logic [63:0] dma_data,
  input logic        dma_valid,
  input logic        dma_last,
  input logic        dma_ready
);

  localparam int EXPECT_DEPTH = 4096;
  localparam int EPOCHS = 16;

  // dma_valid must be low from the fourth cycle after rst_n falls, which the fifth edge samples
  localparam int RESET_DELAY = 5;

  localparam logic [7:0] EXPECT_RECORD = 8'd1;
  localparam logic [7:0] EXPECT_HAZE = 8'd2;
  localparam logic [7:0] EXPECT_EPOCH = 8'd3;
  localparam logic [7:0] RECORD_TYPE = 8'h01;
  localparam logic [7:0] HAZE_TYPE = 8'h02;
  localparam logic [7:0] DATA_BEATS = 8'd4;

  // Header fields of a haze packet
  localparam int MARKS_LOW = 0;
  localparam int TAG_LOW = 16;
  localparam int BIN_LOW = 24;
  localparam logic [63:0] MARKS_FIELD = 64'hFFFF << MARKS_LOW;

  // Sequence number, in the record header and in the record
  localparam int SEQUENCE_LOW = 0;

  logic [383:0] expected [EXPECT_DEPTH];

  int record_index [EPOCHS][$];
  int haze_index [EPOCHS][$];
  int required_records [EPOCHS];
  int required_haze [EPOCHS];
  bit record_drops [EPOCHS];
  bit haze_drops [EPOCHS];
  int epochs = 0;

  int epoch = 0;
  int records_received = 0;
  int haze_received = 0;
  int record_next = 0;
  int haze_next = 0;
  int total_records = 0;
  int total_haze = 0;
  bit started = 1'b0;

  logic [63:0] beats [5];
  int beat_count = 0;

  // Closes of the epoch, noted by the bench from the position words. A head whose tag the top's close
  // count leads by 128 or more must be dropped, and the top's count is never behind the closes seen
  // here. A packet's write is bounded from below by the end of a long idle stretch of the stream,
  // less the write path, and by the delivery of the packet that left 54 packets before it, since
  // the buffer and its output registers hold fewer.
  localparam int STALE_CLOSES = 128;
  localparam int IDLE_STRETCH = 32;
  localparam int WRITE_PATH = 64;
  localparam int BUFFER_PACKETS = 54;

  int unsigned cycle = 0;
  int unsigned close_cycles [$];
  logic [8:0] close_bins [$];
  bit close_delivered [$];
  int last_close = -1;
  int unsigned haze_ends [$];
  int unsigned idle_cycles = 0;
  int unsigned idle_end = 0;
  int oldest_packet = 0;
  bit finished = 1'b0;

  int alternation_left = 0;
  logic [7:0] last_type = 8'h00;

  bit held_valid = 1'b0;
  logic [63:0] held_data = '0;
  logic held_last = 1'b0;
  int reset_cycles = 0;
  int quiet = 0;

  function automatic void fail(string message);
    $display("BENCH FAIL stream: %s", message);
    $finish;
  endfunction

  // Load expected packets by epoch
  task automatic start(string test);
    string path;
    path = {"tests/cases/top/", test, ".expect.hex"};
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expected[index] = '0;
    end
    $readmemh(path, expected);
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      logic [7:0] kind;
      int line_epoch;
      kind = expected[index][383:376];
      line_epoch = int'(expected[index][375:368]);
      if (kind == 8'd0) begin
        break;
      end
      if (line_epoch >= EPOCHS) begin
        fail($sformatf("%s has epoch %0d", path, line_epoch));
      end
      case (kind)
        EXPECT_EPOCH: begin
          required_records[line_epoch] = int'(expected[index][31:16]);
          required_haze[line_epoch] = int'(expected[index][63:48]);
          record_drops[line_epoch] = expected[index][64];
          haze_drops[line_epoch] = expected[index][65];
          epochs = line_epoch + 1;
        end
        EXPECT_RECORD: record_index[line_epoch].push_back(index);
        EXPECT_HAZE: haze_index[line_epoch].push_back(index);
        default: fail($sformatf("%s line %0d has kind %0d", path, index, kind));
      endcase
    end
    if (epochs == 0) begin
      fail($sformatf("%s holds no epoch", path));
    end
    $display("stream: %0d epochs, %0d records and %0d haze packets expected in the first", epochs,
             record_index[0].size(), haze_index[0].size());
    started = 1'b1;
  endtask

  function automatic void note_close(logic [8:0] closed_bin, int unsigned delay);
    close_cycles.push_back(cycle + delay);
    close_bins.push_back(closed_bin);
    close_delivered.push_back(1'b0);
  endfunction

  function automatic void forget_closes();
    close_cycles.delete();
    close_bins.delete();
    close_delivered.delete();
    haze_ends.delete();
    last_close = -1;
  endfunction

  // The close of a haze packet, from its tag and bin, in close order and not stale when written
  function automatic void check_close(logic [63:0] head);
    logic [7:0] tag;
    logic [8:0] packet_bin;
    int index;
    int later;
    int unsigned written;
    tag = head[TAG_LOW+:8];
    packet_bin = head[BIN_LOW+:9];
    index = -1;
    for (int close = close_cycles.size() - 1; close >= 0 && close >= int'(close_cycles.size()) - 512; close--) begin
      if (8'(close) == tag && close_bins[close] == packet_bin) begin
        index = close;
        break;
      end
    end
    if (index < 0) begin
      fail($sformatf("haze packet of bin %0d tag %0d matches no close of epoch %0d", packet_bin, tag, epoch));
      return;
    end
    if (index <= last_close) begin
      fail($sformatf("haze packet of close %0d (bin %0d) follows that of close %0d", index, packet_bin, last_close));
      return;
    end
    written = idle_end > WRITE_PATH ? idle_end - WRITE_PATH : 0;
    if (haze_ends.size() >= BUFFER_PACKETS && haze_ends[haze_ends.size() - BUFFER_PACKETS] > written) begin
      written = haze_ends[haze_ends.size() - BUFFER_PACKETS];
    end
    later = 0;
    for (int close = index + 1; close < close_cycles.size(); close++) begin
      if (close_cycles[close] <= written) begin
        later++;
      end
    end
    if (later >= STALE_CLOSES) begin
      fail($sformatf("haze packet of close %0d (bin %0d tag %0d) was written at least %0d closes after its close",
                     index, packet_bin, tag, later));
    end
    if (later > oldest_packet) begin
      oldest_packet = later;
    end
    close_delivered[index] = 1'b1;
    last_close = index;
    haze_ends.push_back(cycle);
  endfunction

  // How many of the last closes of the epoch sent no packet
  function automatic int missing_closes(int closes);
    int missing;
    missing = 0;
    for (int close = close_cycles.size() - closes; close < close_cycles.size(); close++) begin
      if (close < 0 || !close_delivered[close]) begin
        missing++;
        if (missing <= 3) begin
          $display("stream: close %0d of bin %0d sent no haze packet", close, close < 0 ? 0 : close_bins[close]);
        end
      end
    end
    return missing;
  endfunction

  // Check alternation of the next packets after a stall
  task automatic expect_alternation(int packets);
    alternation_left = packets;
    last_type = 8'h00;
  endtask

  function automatic bit drained();
    return record_next == record_index[epoch].size() && haze_next == haze_index[epoch].size();
  endfunction

  function automatic bit drops_allowed();
    return record_drops[epoch] || haze_drops[epoch];
  endfunction

  // Close an epoch at a core reset
  function automatic void end_epoch();
    if (records_received < required_records[epoch]) begin
      fail($sformatf("epoch %0d ended with %0d records, %0d required", epoch, records_received,
                     required_records[epoch]));
    end
    if (haze_received < required_haze[epoch]) begin
      fail($sformatf("epoch %0d ended with %0d haze packets, %0d required", epoch, haze_received,
                     required_haze[epoch]));
    end
    $display("stream: epoch %0d closed by a core reset after %0d records and %0d haze packets", epoch,
             records_received, haze_received);
    epoch++;
    if (epoch >= epochs) begin
      fail("more core resets than the case has epochs");
    end
    records_received = 0;
    haze_received = 0;
    record_next = 0;
    haze_next = 0;
    beat_count = 0;
    held_valid = 1'b0;
    forget_closes();
  endfunction

  function automatic void final_check();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    started = 1'b0;
    if (epoch != epochs - 1) begin
      fail($sformatf("the run ended in epoch %0d of %0d", epoch, epochs));
    end
    if (!record_drops[epoch] && record_next != record_index[epoch].size()) begin
      fail($sformatf("%0d of %0d records arrived", record_next, record_index[epoch].size()));
    end
    if (!haze_drops[epoch] && haze_next != haze_index[epoch].size()) begin
      fail($sformatf("%0d of %0d haze packets arrived", haze_next, haze_index[epoch].size()));
    end
    if (beat_count != 0) begin
      fail($sformatf("a packet was left open after %0d beats", beat_count));
    end
    $display("stream: %0d records and %0d haze packets checked in all", total_records, total_haze);
  endfunction

  // Records arrive in order; under drops the sequence number still counts written records
  function automatic void check_record();
    logic [63:0] head;
    logic [255:0] data;
    int found;
    head = beats[0];
    data = {beats[4], beats[3], beats[2], beats[1]};
    found = -1;
    for (int position = record_next; position < record_index[epoch].size(); position++) begin
      logic [383:0] line;
      logic [63:0] want_head;
      logic [255:0] want_data;
      line = expected[record_index[epoch][position]];
      want_head = line[319:256];
      want_data = line[255:0];
      if (record_drops[epoch]) begin
        want_head[SEQUENCE_LOW+:16] = head[SEQUENCE_LOW+:16];
        want_data[SEQUENCE_LOW+:16] = data[SEQUENCE_LOW+:16];
      end
      if (want_head == head && want_data == data) begin
        found = position;
        break;
      end
      if (!record_drops[epoch]) begin
        break;
      end
    end
    if (found < 0) begin
      logic [383:0] line;
      line = record_next < record_index[epoch].size() ? expected[record_index[epoch][record_next]] : '0;
      fail($sformatf("record %0d of epoch %0d: got header %h data %h, expected header %h data %h",
                     records_received, epoch, head, data, line[319:256], line[255:0]));
    end
    if (record_drops[epoch] && (head[SEQUENCE_LOW+:16] != 16'(records_received)
                                || data[SEQUENCE_LOW+:16] != 16'(records_received))) begin
      fail($sformatf("record %0d carries sequence number %0d", records_received, head[SEQUENCE_LOW+:16]));
    end
    record_next = found + 1;
    records_received++;
    total_records++;
    if (total_records % 16 == 0) begin
      $display("stream: %0d records checked", total_records);
    end
  endfunction

  // Haze packets arrive in tag order; a bin may be missing only where drops are allowed
  function automatic void check_haze();
    logic [63:0] head;
    logic [255:0] data;
    logic [15:0] marks;
    int found;
    head = beats[0];
    data = {beats[4], beats[3], beats[2], beats[1]};
    marks = head[MARKS_LOW+:16];
    found = -1;
    for (int position = haze_next; position < haze_index[epoch].size(); position++) begin
      logic [383:0] line;
      line = expected[haze_index[epoch][position]];
      if (line[256+TAG_LOW+:8] == head[TAG_LOW+:8] && line[256+BIN_LOW+:9] == head[BIN_LOW+:9]) begin
        found = position;
        break;
      end
      if (!haze_drops[epoch]) begin
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("haze packet %0d of epoch %0d: tag %0d bin %0d is out of order or unknown (next expected %0d)",
                     haze_received, epoch, head[TAG_LOW+:8], head[BIN_LOW+:9], haze_next));
    end
    begin
      logic [383:0] line;
      logic [15:0] possible;
      logic [15:0] want_marks;
      line = expected[haze_index[epoch][found]];
      possible = line[367:352];
      want_marks = line[256+MARKS_LOW+:16];
      if ((head & ~MARKS_FIELD) != (line[319:256] & ~MARKS_FIELD)) begin
        fail($sformatf("haze header %h, expected %h", head, line[319:256]));
      end
      if ((marks & ~possible) != (want_marks & ~possible)) begin
        fail($sformatf("haze bin %0d: updated marks %h, expected %h (free %h)", head[BIN_LOW+:9], marks,
                       want_marks, possible));
      end
      for (int lane = 0; lane < 16; lane++) begin
        logic [15:0] want;
        want = marks[lane] ? line[16*lane+:16] : 16'h0000;
        if (data[16*lane+:16] != want) begin
          fail($sformatf("haze bin %0d segment %0d: word %h, expected %h (marked %0d)", head[BIN_LOW+:9], lane,
                         data[16*lane+:16], want, marks[lane]));
        end
      end
    end
    haze_next = found + 1;
    haze_received++;
    total_haze++;
  endfunction

  function automatic void packet_done();
    logic [7:0] kind;
    kind = beats[0][63:56];
    if (alternation_left > 0) begin
      if (kind == last_type) begin
        fail($sformatf("two packets of type %0d in a row while both sources were waiting", kind));
      end
      last_type = kind;
      alternation_left--;
    end
    if (kind == RECORD_TYPE) begin
      check_record();
    end else begin
      check_haze();
      check_close(beats[0]);
    end
  endfunction

  // Parse one beat
  function automatic void take_beat(logic [63:0] data, logic last);
    beats[beat_count] = data;
    if (beat_count == 0) begin
      if (data[63:56] != RECORD_TYPE && data[63:56] != HAZE_TYPE) begin
        fail($sformatf("header %h has an unknown type", data));
      end
      if (data[55:48] != DATA_BEATS) begin
        fail($sformatf("header %h announces %0d data beats", data, data[55:48]));
      end
    end
    if (last != (beat_count == 4)) begin
      fail($sformatf("dma_last is %0d on beat %0d of a packet", last, beat_count));
    end
    beat_count++;
    if (beat_count == 5) begin
      beat_count = 0;
      packet_done();
    end
  endfunction

  // Beats, hold rule and reset behaviour
  always @(posedge clk) begin
    if (started) begin
      cycle++;
      idle_cycles = rst_n && !dma_valid && beat_count == 0 ? idle_cycles + 1 : 0;
      if (idle_cycles >= IDLE_STRETCH) begin
        idle_end = cycle;
      end
      if (!rst_n) begin
        reset_cycles++;
        if (reset_cycles == RESET_DELAY) begin
          end_epoch();
        end
        if (reset_cycles >= RESET_DELAY && dma_valid) begin
          fail("dma_valid is high while the core is in reset");
        end
      end else begin
        reset_cycles = 0;
      end
      if (reset_cycles < RESET_DELAY) begin
        if (rst_n && held_valid && !(dma_valid && dma_data == held_data && dma_last == held_last)) begin
          fail($sformatf("beat %h was withdrawn or changed before dma_ready", held_data));
        end
        quiet++;
        if (dma_valid && dma_ready) begin
          take_beat(dma_data, dma_last);
          quiet = 0;
        end
        held_valid = dma_valid && !dma_ready;
        held_data = dma_data;
        held_last = dma_last;
      end
    end
  end

endmodule
