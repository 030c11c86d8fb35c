// ==========================================================================
// ring_host.sv  Register ring host executing the case's operations
// ==========================================================================

module ring_host (
  input  logic        clk_ring,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);

  import bench_pkg::*;

  // ------------------------------------------------------------------------
  // Operation kinds and fields
  // ------------------------------------------------------------------------

  localparam int OP_END         = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_READ        = 2;
  localparam int OP_WAIT        = 3;
  localparam int OP_POLL        = 4;
  localparam int OP_WRITE_RETRY = 5;
  localparam int OP_ARM_TIMED   = 6;
  localparam int OP_RAW         = 7;
  localparam int OP_NO_ANSWER   = 8;
  localparam int OP_SNAP_CHECK  = 9;
  localparam int OP_STROBE_REL  = 10;

  localparam logic [1:0] RING_WRITE          = 2'd0;
  localparam logic [1:0] RING_READ           = 2'd1;
  localparam logic [1:0] RING_WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] RING_READ_RESPONSE  = 2'd3;
  localparam logic [15:0] STATUS_REFUSED     = 16'h0000;

  localparam logic [9:0] ADDRESS_SNAP_DC_I  = 10'h041;
  localparam logic [9:0] ADDRESS_SNAP_DC_Q  = 10'h042;
  localparam logic [9:0] ADDRESS_SNAP_W_I   = 10'h043;
  localparam logic [9:0] ADDRESS_SNAP_W_Q   = 10'h044;
  localparam logic [9:0] ADDRESS_SNAP_OUTS  = 10'h045;
  localparam logic [9:0] ADDRESS_SNAP_BLOCK = 10'h046;

  function automatic logic [31:0] request(logic [1:0] kind, logic [9:0] address, logic [15:0] data);
    return {4'd0, kind, address, data};
  endfunction

  function automatic string op_name(int kind);
    case (kind)
      OP_WRITE:       return "WRITE";
      OP_READ:        return "READ";
      OP_WAIT:        return "WAIT";
      OP_POLL:        return "POLL";
      OP_WRITE_RETRY: return "WRITE_RETRY";
      OP_ARM_TIMED:   return "ARM_TIMED";
      OP_RAW:         return "RAW";
      OP_NO_ANSWER:   return "NOANS";
      OP_SNAP_CHECK:  return "SNAP_CHECK";
      OP_STROBE_REL:  return "STROBE_REL";
      default:        return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Case files
  // ------------------------------------------------------------------------

  logic [31:0] op_words      [0:4*MAX_OPS+3];
  logic [31:0] response_words[0:MAX_RESPONSE-1];
  logic [31:0] snap_dc_words [0:MAX_SNAP_DC-1];
  logic [31:0] snap_w_words  [0:MAX_SNAP_W-1];
  int          op_count;

  function automatic void load_ops();
    foreach (op_words[index]) op_words[index] = '0;
    op_words[0]       = UNREAD;
    response_words[0] = UNREAD;
    snap_dc_words[0]  = UNREAD;
    snap_w_words[0]   = UNREAD;
    $readmemh(case_path("ops.hex"), op_words);
    $readmemh(case_path("resp.hex"), response_words);
    $readmemh(case_path("snapdc.hex"), snap_dc_words);
    $readmemh(case_path("snapw.hex"), snap_w_words);
    if (op_words[0] == UNREAD)       fail("ring", {case_path("ops.hex"), " missing or empty"});
    if (response_words[0] == UNREAD) fail("ring", {case_path("resp.hex"), " missing or empty"});
    if (snap_dc_words[0] == UNREAD)  fail("ring", {case_path("snapdc.hex"), " missing or empty"});
    if (snap_w_words[0] == UNREAD)   fail("ring", {case_path("snapw.hex"), " missing or empty"});
    if (op_words[0] == UNREAD) op_words[0] = OP_END;
    op_count = MAX_OPS;
    for (int record = 0; record < MAX_OPS; record++) begin
      if (op_words[4*record] == OP_END) begin
        op_count = record;
        break;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Ring clock history and idle-cycle monitor
  // ------------------------------------------------------------------------

  int     op_index;
  bit     ops_done;
  bit     trace;
  bit     arm_seen;
  longint arm_adc_edge;
  longint edge_times [$];
  longint answer_edge = -1;
  int     words_sent;
  int     answers_scored;
  int     extra_reads;

  always @(posedge clk_ring) edge_times.push_back($time);

  // words nobody asked for
  always @(posedge clk_ring) begin
    longint this_edge;
    #(SAMPLE_DELAY);
    this_edge = longint'(edge_times.size()) - 1;
    if (!shift_mode) begin
      if (ring_out_valid === 1'b1 && this_edge != answer_edge) begin
        fail("ring", $sformatf("unexpected ring word %08h at ring edge %0d, no request was taken there (duplicate answer?)",
                               ring_out_data, this_edge));
      end
      if (ring_out_valid !== 1'b1 && ring_out_data !== 32'h0) begin
        fail("ring", $sformatf("ring_out_data is %08h while ring_out_valid is low", ring_out_data));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bus cycles
  // ------------------------------------------------------------------------

  // The cursor is the ring edge that took the previous word. The next word is
  // driven INPUT_DELAY after it.
  longint cursor;
  longint cursor_time;

  task automatic drive_idle();
    #(cursor_time + INPUT_DELAY - $time);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic exchange(input logic [31:0] word, output logic answer_valid, output logic [31:0] answer);
    #(cursor_time + INPUT_DELAY - $time);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    answer_edge   = cursor + 1;
    @(posedge clk_ring);
    cursor++;
    cursor_time = $time;
    #(SAMPLE_DELAY);
    answer_valid = (ring_out_valid === 1'b1);
    answer       = ring_out_data;
    words_sent++;
    if (trace) begin
      $display("TRACE ring edge %0d op %0d sent %08h answer %s", cursor, op_index, word,
               answer_valid ? $sformatf("%08h", answer) : "none");
    end
  endtask

  // The next word goes to the first ring edge after clk_adc edge adc_index.
  // A strict wait fails when an earlier word already took a later edge.
  task automatic wait_for_adc_edge(int index, longint adc_index, bit strict);
    longint moment;
    int     first_after;
    moment = adc_edge_time(adc_index);
    if (cursor_time > moment) begin
      if (strict) begin
        first_after = int'(cursor);
        while (first_after > 0 && edge_times[first_after - 1] > moment) first_after--;
        if (longint'(first_after) < cursor) begin
          fail("ring", $sformatf("late WAIT at op %0d: the previous word was taken at ring edge %0d, %0d edges (%0d ps) after edge %0d, the first after clk_adc edge %0d",
                                 index, cursor, cursor - longint'(first_after), cursor_time - edge_times[first_after],
                                 first_after, adc_index));
        end
      end
      return;
    end
    drive_idle();
    do begin
      @(posedge clk_ring);
      cursor++;
    end while ($time <= moment);
    cursor_time = $time;
  endtask

  // ------------------------------------------------------------------------
  // Scoring
  // ------------------------------------------------------------------------

  int          response_index;
  logic [31:0] last_answer;
  bit          have_answer;

  function automatic string field_difference(logic [31:0] expected, logic [31:0] seen);
    string text = "";
    if (expected[31:28] != seen[31:28]) text = {text, " HOP"};
    if (expected[27:26] != seen[27:26]) text = {text, " OP"};
    if (expected[25:16] != seen[25:16]) text = {text, " ADDR"};
    if (expected[15:0]  != seen[15:0])  text = {text, " DATA"};
    return text;
  endfunction

  function automatic void score_answer(int index, int kind, logic [31:0] sent, logic answer_valid,
                                       logic [31:0] answer, logic [31:0] mask);
    logic [31:0] expected;
    int          other;

    if (response_index >= MAX_RESPONSE) begin
      fail("ring", $sformatf("op %0d: resp.hex has no entry %0d", index, response_index));
      return;
    end
    expected = response_words[response_index];
    answers_scored++;

    if (!answer_valid) begin
      fail("ring", $sformatf("missing answer to op %0d (%s, word %08h): expected %08h",
                             index, op_name(kind), sent, expected));
    end else if ((answer & mask) != (expected & mask)) begin
      other = -1;
      for (int offset = -4; offset <= 4; offset++) begin
        if (offset != 0 && response_index + offset >= 0 && response_index + offset < MAX_RESPONSE
            && response_words[response_index + offset] == answer) begin
          other = response_index + offset;
          break;
        end
      end
      if (have_answer && answer == last_answer) begin
        fail("ring", $sformatf("duplicated answer to op %0d (%s, word %08h): %08h repeats the previous answer, expected %08h",
                               index, op_name(kind), sent, answer, expected));
      end else if (other >= 0) begin
        fail("ring", $sformatf("reordered answer to op %0d (%s, word %08h): %08h is response %0d, expected response %0d %08h",
                               index, op_name(kind), sent, answer, other, response_index, expected));
      end else begin
        fail("ring", $sformatf("corrupted answer to op %0d (%s, word %08h): expected %08h, seen %08h (%s differ)",
                               index, op_name(kind), sent, expected & mask, answer & mask,
                               field_difference(expected & mask, answer & mask)));
      end
    end
    if (answer_valid) begin
      last_answer = answer;
      have_answer = 1'b1;
    end
    response_index++;
  endfunction

  // read answers outside resp.hex
  function automatic bit check_read_answer(int index, int kind, logic [9:0] address, logic answer_valid,
                                           logic [31:0] answer);
    if (!answer_valid) begin
      fail("ring", $sformatf("missing answer to a read of %03h in op %0d (%s)", address, index, op_name(kind)));
      return 1'b0;
    end
    if (answer[31:16] != {4'd0, RING_READ_RESPONSE, address}) begin
      fail("ring", $sformatf("corrupted answer to a read of %03h in op %0d (%s): %08h",
                             address, index, op_name(kind), answer));
      return 1'b0;
    end
    last_answer = answer;
    have_answer = 1'b1;
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Operations
  // ------------------------------------------------------------------------

  task automatic snap_check(int index, logic [31:0] outs_range, logic [31:0] block_range);
    logic [9:0]  addresses [6] = '{ADDRESS_SNAP_OUTS, ADDRESS_SNAP_BLOCK, ADDRESS_SNAP_DC_I,
                                   ADDRESS_SNAP_DC_Q, ADDRESS_SNAP_W_I, ADDRESS_SNAP_W_Q};
    logic [15:0] values [6];
    logic        answer_valid;
    logic [31:0] answer;
    bit          usable = 1'b1;

    for (int read = 0; read < 6; read++) begin
      exchange(request(RING_READ, addresses[read], 16'h0), answer_valid, answer);
      usable       &= check_read_answer(index, OP_SNAP_CHECK, addresses[read], answer_valid, answer);
      values[read]  = answer[15:0];
    end
    answers_scored++;
    if (!usable) return;

    if (values[0] < outs_range[15:0] || values[0] > outs_range[31:16]) begin
      fail("ring", $sformatf("op %0d SNAP_OUTS %0d outside %0d to %0d", index, values[0], outs_range[15:0], outs_range[31:16]));
    end else if (int'(values[0]) >= MAX_SNAP_DC) begin
      fail("ring", $sformatf("op %0d SNAP_OUTS %0d beyond snapdc.hex", index, values[0]));
    end else if ({values[2], values[3]} != snap_dc_words[int'(values[0])]) begin
      fail("ring", $sformatf("op %0d DC snapshot after %0d outputs: expected %s, seen %s", index, values[0],
                             complex_text(snap_dc_words[int'(values[0])][31:16], snap_dc_words[int'(values[0])][15:0]),
                             complex_text(values[2], values[3])));
    end

    if (values[1] < block_range[15:0] || values[1] > block_range[31:16]) begin
      fail("ring", $sformatf("op %0d SNAP_BLOCK %0d outside %0d to %0d", index, values[1], block_range[15:0], block_range[31:16]));
    end else if (int'(values[1]) >= MAX_SNAP_W) begin
      fail("ring", $sformatf("op %0d SNAP_BLOCK %0d beyond snapw.hex", index, values[1]));
    end else if ({values[4], values[5]} != snap_w_words[int'(values[1])]) begin
      fail("ring", $sformatf("op %0d weight snapshot W(%0d): expected %s, seen %s", index, values[1],
                             complex_text(snap_w_words[int'(values[1])][31:16], snap_w_words[int'(values[1])][15:0]),
                             complex_text(values[4], values[5])));
    end
  endtask

  task automatic run_op(int index);
    int          kind    = int'(op_words[4*index]);
    logic [31:0] address = op_words[4*index+1];
    logic [31:0] data    = op_words[4*index+2];
    logic [31:0] mask    = op_words[4*index+3];
    logic [31:0] word;
    logic        answer_valid;
    logic [31:0] answer;

    case (kind)
      OP_WRITE: begin
        word = request(RING_WRITE, address[9:0], data[15:0]);
        exchange(word, answer_valid, answer);
        score_answer(index, kind, word, answer_valid, answer, '1);
      end

      OP_READ: begin
        word = request(RING_READ, address[9:0], 16'h0);
        exchange(word, answer_valid, answer);
        score_answer(index, kind, word, answer_valid, answer, mask);
      end

      OP_WAIT: wait_for_adc_edge(index, longint'(data), mask[0]);

      OP_POLL: begin
        word = request(RING_READ, address[9:0], 16'h0);
        do begin
          exchange(word, answer_valid, answer);
          if (!check_read_answer(index, kind, address[9:0], answer_valid, answer)) break;
          extra_reads++;
        end while ((answer[15:0] & mask[15:0]) != data[15:0]);
      end

      OP_WRITE_RETRY: begin
        word = request(RING_WRITE, address[9:0], data[15:0]);
        forever begin
          exchange(word, answer_valid, answer);
          if (!answer_valid || answer[15:0] != STATUS_REFUSED) break;
          if (answer[31:16] != {4'd0, RING_WRITE_RESPONSE, address[9:0]}) break;
          extra_reads++;
        end
        score_answer(index, kind, word, answer_valid, answer, '1);
      end

      OP_ARM_TIMED: begin
        wait_for_adc_edge(index, longint'(mask), 1'b1);
        word = request(RING_WRITE, address[9:0], data[15:0]);
        exchange(word, answer_valid, answer);
        if (adc_clearance(cursor_time) < MIN_CLEARANCE) begin
          fail("ring", $sformatf("op %0d: ARM taken at ring edge %0d only %0d ps from a clk_adc edge",
                                 index, cursor, adc_clearance(cursor_time)));
        end
        arm_seen     = 1'b1;
        arm_adc_edge = adc_edge_after(cursor_time);
        if (data[31:24] != 0) request_strobe(arm_adc_edge + longint'(data[23:16]), longint'(data[31:24]), "ring");
        score_answer(index, kind, word, answer_valid, answer, '1);
      end

      OP_STROBE_REL: begin
        if (!arm_seen) fail("ring", $sformatf("op %0d STROBE_REL without an earlier ARM_TIMED", index));
        else request_strobe(arm_adc_edge + longint'(data), longint'(mask), "ring");
      end

      OP_RAW: begin
        exchange(data, answer_valid, answer);
        score_answer(index, kind, data, answer_valid, answer, '1);
      end

      OP_NO_ANSWER: begin
        exchange(data, answer_valid, answer);
        answers_scored++;
        if (answer_valid) begin
          fail("ring", $sformatf("op %0d word %08h sent in or just after a ring reset was answered with %08h",
                                 index, data, answer));
        end
      end

      OP_SNAP_CHECK: snap_check(index, data, mask);

      default: fail("ring", $sformatf("op %0d has unknown kind %0d", index, kind));
    endcase
  endtask

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    trace         = $test$plusargs("trace_ring");
    load_ops();

    @(posedge clk_ring);
    cursor      = 0;
    cursor_time = $time;

    for (op_index = 0; op_index < op_count; op_index++) run_op(op_index);
    drive_idle();
    ops_done = 1'b1;
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  task automatic finish_check();
    if (!ops_done) begin
      fail("ring", $sformatf("ring operations not finished: op %0d of %0d (%s) still running",
                             op_index, op_count, op_name(int'(op_words[4*op_index]))), 1'b1);
    end
    $display("SUMMARY ring: %0d ops, %0d words sent, %0d answers scored, %0d poll and retry reads",
             op_count, words_sent, answers_scored, extra_reads);
  endtask

endmodule
