// ==========================================================================
// output_scoreboard.sv  Baseband output scoreboard and rate measurement
// ==========================================================================

module output_scoreboard (
  input logic        bb_clk,
  input logic        bb_valid,
  input logic [15:0] bb_i,
  input logic [15:0] bb_q,
  input logic        adc_rst_n,
  input logic        hop_strobe,
  input longint      adc_edge
);

  import bench_pkg::*;

  localparam int     FLAG_END         = 0;
  localparam int     FLAG_REQUIRED    = 1;
  localparam int     FLAG_OPTIONAL    = 2;
  localparam int     FLAG_ALTERNATIVE = 3;
  localparam int     LOOKAHEAD        = 64;
  localparam longint SETTLE_EDGES     = 64;
  localparam int     RATE_MINIMUM     = 500;
  localparam int     RATE_OUTPUTS     = 200;

  // ------------------------------------------------------------------------
  // Expected list
  // ------------------------------------------------------------------------

  logic [31:0] out_words [0:3*MAX_OUTPUTS+2];

  int          record_count;
  int          record_flag  [MAX_OUTPUTS+1];
  logic [15:0] record_i     [MAX_OUTPUTS+1];
  logic [15:0] record_q     [MAX_OUTPUTS+1];
  int          record_next  [MAX_OUTPUTS+1];
  int          branch_a     [MAX_OUTPUTS+1];
  int          branch_b     [MAX_OUTPUTS+1];
  bit          loaded;

  // An alternative record {3, na, nb} is followed by na records of one outcome
  // and nb of the other. The last record of the first outcome jumps past both.
  function automatic bit load_expected();
    int after;

    foreach (out_words[index]) out_words[index] = '0;
    out_words[0] = UNREAD;
    $readmemh(case_path("out.hex"), out_words);
    if (out_words[0] == UNREAD) begin
      fail("scoreboard", {case_path("out.hex"), " missing or empty"});
      return 1'b0;
    end

    record_count = MAX_OUTPUTS;
    for (int record = 0; record < MAX_OUTPUTS; record++) begin
      record_flag[record] = int'(out_words[3*record]);
      record_i[record]    = out_words[3*record+1][15:0];
      record_q[record]    = out_words[3*record+2][15:0];
      record_next[record] = record + 1;
      if (record_flag[record] == FLAG_END) begin
        record_count = record;
        break;
      end
      if (record_flag[record] > FLAG_ALTERNATIVE) begin
        fail("scoreboard", $sformatf("out.hex record %0d has flag %0d", record, record_flag[record]));
        return 1'b0;
      end
    end
    record_flag[record_count] = FLAG_END;

    for (int record = 0; record < record_count; record++) begin
      if (record_flag[record] == FLAG_ALTERNATIVE) begin
        branch_a[record] = record + 1;
        branch_b[record] = record + 1 + int'(out_words[3*record+1]);
        after            = branch_b[record] + int'(out_words[3*record+2]);
        if (after > record_count) begin
          fail("scoreboard", $sformatf("out.hex alternative at record %0d runs past the list", record));
          return 1'b0;
        end
        if (branch_b[record] > branch_a[record]) record_next[branch_b[record] - 1] = after;
        if (branch_a[record] == branch_b[record]) branch_a[record] = after;
        if (branch_b[record] == after) branch_b[record] = after;
      end
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------------
  // Matching state
  // ------------------------------------------------------------------------

  int          active [$];
  int          dropped [$];
  int          observed;
  int          matched;
  int          matched_optional;
  bit          have_last;
  logic [15:0] last_i;
  logic [15:0] last_q;
  int          last_record;
  int          held_record = -1;
  bit          trace;

  function automatic void add_position(ref int positions [$], input int position);
    int pending [$];
    int current;
    pending.push_back(position);
    while (pending.size() > 0) begin
      current = pending.pop_front();
      if (record_flag[current] == FLAG_ALTERNATIVE) begin
        pending.push_back(branch_a[current]);
        pending.push_back(branch_b[current]);
      end else begin
        if (positions.find_first_index(item) with (item == current).size() == 0) positions.push_back(current);
        if (record_flag[current] == FLAG_OPTIONAL) pending.push_back(record_next[current]);
      end
    end
  endfunction

  function automatic bit record_matches(int record, logic [15:0] value_i, logic [15:0] value_q);
    return (record_flag[record] == FLAG_REQUIRED || record_flag[record] == FLAG_OPTIONAL)
           && record_i[record] == value_i && record_q[record] == value_q;
  endfunction

  // first required record still open
  function automatic int current_record();
    int best = -1;
    foreach (active[index]) begin
      if (record_flag[active[index]] == FLAG_REQUIRED && (best < 0 || active[index] < best)) best = active[index];
    end
    if (best < 0) begin
      foreach (active[index]) if (best < 0 || active[index] < best) best = active[index];
    end
    return best;
  endfunction

  function automatic int required_from(int first);
    int count = 0;
    for (int record = first; record < record_count; record++) begin
      if (record_flag[record] == FLAG_REQUIRED) count++;
    end
    return count;
  endfunction

  function automatic bit reached_end();
    foreach (active[index]) if (record_flag[active[index]] == FLAG_END) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void restart_after(int record);
    active.delete();
    add_position(active, record_next[record]);
  endfunction

  // The search follows the list into both outcomes of an alternative. path
  // returns the records passed over on the way to the one found.
  function automatic int find_later(logic [15:0] value_i, logic [15:0] value_q, ref int path [$]);
    int frontier [$];
    int following [$];
    int successors [$];
    int parent [int];
    int found = -1;

    foreach (active[index]) begin
      if (record_flag[active[index]] != FLAG_END) begin
        frontier.push_back(active[index]);
        parent[active[index]] = -1;
      end
    end

    for (int depth = 0; depth < LOOKAHEAD && found < 0 && frontier.size() > 0; depth++) begin
      following.delete();
      foreach (frontier[index]) begin
        successors.delete();
        add_position(successors, record_next[frontier[index]]);
        foreach (successors[next]) begin
          if (record_flag[successors[next]] != FLAG_END && !parent.exists(successors[next])) begin
            parent[successors[next]] = frontier[index];
            following.push_back(successors[next]);
            if (found < 0 && record_matches(successors[next], value_i, value_q)) found = successors[next];
          end
        end
      end
      frontier = following;
    end

    path.delete();
    if (found >= 0) begin
      for (int record = parent[found]; record >= 0; record = parent[record]) path.push_front(record);
    end
    return found;
  endfunction

  function automatic void score(logic [15:0] value_i, logic [15:0] value_q);
    int    next_active [$];
    int    current;
    int    found;
    int    path [$];
    string seen;
    bit    any_required;

    observed++;
    seen = complex_text(value_i, value_q);

    foreach (active[index]) begin
      if (record_matches(active[index], value_i, value_q)) begin
        add_position(next_active, record_next[active[index]]);
        if (record_flag[active[index]] == FLAG_REQUIRED) any_required = 1'b1;
        last_record = active[index];
      end
    end
    if (next_active.size() > 0) begin
      if (trace) $display("TRACE output %0d %s at clk_adc edge %0d is record %0d", observed - 1, seen, adc_edge, last_record);
      held_record = -1;
      active    = next_active;
      matched++;
      if (!any_required) matched_optional++;
      have_last = 1'b1;
      last_i    = value_i;
      last_q    = value_q;
      return;
    end

    // A record kept open after the last mismatch gives way when it fails again.
    if (held_record >= 0 && active.size() > 1) begin
      foreach (active[index]) begin
        if (active[index] == held_record) begin
          active.delete(index);
          break;
        end
      end
    end
    held_record = -1;
    current     = current_record();

    if (record_flag[current] == FLAG_END) begin
      fail("scoreboard", $sformatf("extra output %0d %s after the end of the expected list (%0d records)",
                                   observed - 1, seen, record_count));
      return;
    end

    if (have_last && value_i == last_i && value_q == last_q) begin
      fail("scoreboard", $sformatf("duplicated output %0d %s repeats expected record %0d; record %0d %s still due",
                                   observed - 1, seen, last_record, current,
                                   complex_text(record_i[current], record_q[current])));
      return;
    end

    foreach (dropped[index]) begin
      if (record_matches(dropped[index], value_i, value_q)) begin
        fail("scoreboard", $sformatf("reordered output %0d %s is expected record %0d, reported missing earlier",
                                     observed - 1, seen, dropped[index]));
        dropped.delete(index);
        return;
      end
    end

    found = find_later(value_i, value_q, path);
    if (found >= 0) begin
      fail("scoreboard", $sformatf("dropped outputs: %0d expected records from record %0d %s never appeared; output %0d %s is record %0d",
                                   path.size(), path[0], complex_text(record_i[path[0]], record_q[path[0]]),
                                   observed - 1, seen, found));
      foreach (path[index]) begin
        if (record_flag[path[index]] == FLAG_REQUIRED) dropped.push_back(path[index]);
      end
      restart_after(found);
      last_record = found;
      have_last   = 1'b1;
      last_i      = value_i;
      last_q      = value_q;
      return;
    end

    // The record due stays open as well, in case the output was an extra one.
    fail("scoreboard", $sformatf("corrupted or extra output %0d: expected record %0d %s, seen %s",
                                 observed - 1, current, complex_text(record_i[current], record_q[current]), seen));
    restart_after(current);
    add_position(active, current);
    held_record = current;
    last_record = current;
    have_last   = 1'b1;
    last_i      = value_i;
    last_q      = value_q;
  endfunction

  // ------------------------------------------------------------------------
  // Sustained rate
  // ------------------------------------------------------------------------

  longint disturbance_edge = 0;
  longint segment_start    = -1;
  longint segment_first;
  longint segment_last;
  int     segment_count;
  longint best_first;
  longint best_last;
  int     best_count;

  // steady-state segments
  always @(adc_edge) begin
    if (hop_strobe || !adc_rst_n) disturbance_edge = adc_edge;
  end

  function automatic void measure(longint sample_edge);
    if (segment_start != disturbance_edge) begin
      segment_start = disturbance_edge;
      segment_count = 0;
    end
    if (sample_edge < segment_start + SETTLE_EDGES) return;
    if (segment_count == 0) segment_first = sample_edge;
    segment_last = sample_edge;
    segment_count++;
    if (segment_count > best_count) begin
      best_count = segment_count;
      best_first = segment_first;
      best_last  = segment_last;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Power-up window
  // ------------------------------------------------------------------------

  // The divider and the port registers have no reset, so the outputs are
  // judged only from the first bb_clk edge at or after a clk_adc edge taken
  // with adc_rst_n low. Edge times are compared, not event order, because in
  // the RTL that bb_clk edge falls in the same time step as its clk_adc edge,
  // while a divider starting high gives a bb_clk edge at time zero.
  longint reset_edge_time = -1;
  longint judged_from     = -1;

  // adc_edge can change at time zero as it takes its start value
  always @(adc_edge) begin
    if (adc_edge >= 0 && adc_rst_n === 1'b0 && reset_edge_time < 0) reset_edge_time = adc_edge_time(adc_edge);
  end

  // ------------------------------------------------------------------------
  // Sampling
  // ------------------------------------------------------------------------

  initial begin
    trace  = $test$plusargs("trace_outputs");
    loaded = load_expected();
    if (loaded) add_position(active, 0);
  end

  always @(posedge bb_clk) begin
    automatic longint edge_time = $time;
    #(SAMPLE_DELAY);
    if (judged_from < 0 && reset_edge_time >= 0 && edge_time >= reset_edge_time) begin
      judged_from = edge_time;
      if (!shift_mode) note("scoreboard", $sformatf("outputs judged from the bb_clk edge at %0d ps", edge_time));
    end
    if (!shift_mode && judged_from >= 0) begin
      if (bb_valid === 1'b1) begin
        if (loaded) score(bb_i, bb_q);
        measure(adc_edge);
      end else if (bb_valid !== 1'b0) begin
        fail("scoreboard", "bb_valid is neither 0 nor 1");
      end
    end
  end

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  task automatic finish_check();
    string test_name;
    int    current;
    longint rate;

    if (!loaded) fail("scoreboard", "out.hex could not be used", 1'b1);
    if (!shift_mode && judged_from < 0) begin
      fail("scoreboard", "outputs never judged: no bb_clk edge followed a clk_adc edge in reset", 1'b1);
    end

    if (loaded && !reached_end()) begin
      current = current_record();
      fail("scoreboard", $sformatf("missing outputs: expected record %0d %s never appeared, %0d required records from there on",
                                   current, complex_text(record_i[current], record_q[current]),
                                   required_from(current)), 1'b1);
    end
    if (dropped.size() > 0) begin
      note("scoreboard", $sformatf("%0d required records were reported dropped", dropped.size()));
    end

    $display("SUMMARY outputs: %0d seen, %0d matched (%0d optional), %0d expected records",
             observed, matched, matched_optional, record_count);

    if ($value$plusargs("test=%s", test_name) && test_name == "workload") begin
      if (best_count < RATE_OUTPUTS || best_last <= best_first) begin
        fail("scoreboard", $sformatf("rate not measurable: longest steady segment holds %0d outputs", best_count), 1'b1);
      end else begin
        rate = (longint'(best_count) - 1) * 1000 / (best_last - best_first);
        $display("SUMMARY rate: %0d outputs over clk_adc edges %0d to %0d", best_count, best_first, best_last);
        $display("FIGURE out_per_kcycle %0d", rate);
        if (rate < longint'(RATE_MINIMUM)) fail("scoreboard", $sformatf("sustained rate %0d per 1000 clk_adc cycles is below %0d",
                                                              rate, RATE_MINIMUM), 1'b1);
      end
    end
  endtask

endmodule
