// ==========================================================================
// offsets_check_tb.sv  Grade lane offsets against release 1.1
// ==========================================================================

module offsets_check_tb;

  localparam int CYCLES      = 200000;
  localparam int MIN_COMMITS = 1000;
  localparam int MIN_WINDOWS = 1000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_clear_n;
  logic         arm_level;
  logic         fifo_empty;
  logic [31:0]  freq;
  logic [15:0]  phase;
  logic [4:0]   decim;
  logic [4:0]   shift;
  logic [3:0]   dc_step;
  logic [3:0]   iq_step;
  logic [95:0]  hb_coef;
  logic         swap;
  logic         strobe_q;
  logic         cfg_taken;

  logic         released_commit;
  logic [31:0]  released_freq;
  logic [223:0] released_off;
  logic [15:0]  released_phase;
  logic [4:0]   released_decim;
  logic [4:0]   released_shift;
  logic [3:0]   released_dc_step;
  logic [3:0]   released_iq_step;
  logic [95:0]  released_hb_coef;
  logic         released_swap;
  logic [7:0]   released_commit_count;
  logic [7:0]   released_ignored_count;
  logic         released_busy;
  logic         released_ack;

  logic         grade_commit;
  logic [31:0]  grade_freq;
  logic [223:0] grade_off;
  logic [15:0]  grade_phase;
  logic [4:0]   grade_decim;
  logic [4:0]   grade_shift;
  logic [3:0]   grade_dc_step;
  logic [3:0]   grade_iq_step;
  logic [95:0]  grade_hb_coef;
  logic         grade_swap;
  logic [7:0]   grade_commit_count;
  logic [7:0]   grade_ignored_count;
  logic         grade_busy;
  logic         grade_ack;

  hop_ctrl_released u_released (
    .clk, .rst_n, .ring_clear_n, .arm_level, .fifo_empty, .freq, .phase, .decim, .shift,
    .dc_step, .iq_step, .hb_coef, .swap, .strobe_q, .cfg_taken,
    .commit(released_commit), .stg_freq(released_freq), .stg_off(released_off),
    .stg_phase(released_phase), .stg_decim(released_decim), .stg_shift(released_shift),
    .stg_dc_step(released_dc_step), .stg_iq_step(released_iq_step), .stg_hb_coef(released_hb_coef),
    .stg_swap(released_swap), .commit_count(released_commit_count),
    .ignored_count(released_ignored_count), .cfg_busy(released_busy), .arm_ack(released_ack)
  );

  hop_ctrl u_grade (
    .clk, .rst_n, .ring_clear_n, .arm_level, .fifo_empty, .freq, .phase, .decim, .shift,
    .dc_step, .iq_step, .hb_coef, .swap, .strobe_q, .cfg_taken,
    .commit(grade_commit), .stg_freq(grade_freq), .stg_off(grade_off),
    .stg_phase(grade_phase), .stg_decim(grade_decim), .stg_shift(grade_shift),
    .stg_dc_step(grade_dc_step), .stg_iq_step(grade_iq_step), .stg_hb_coef(grade_hb_coef),
    .stg_swap(grade_swap), .commit_count(grade_commit_count),
    .ignored_count(grade_ignored_count), .cfg_busy(grade_busy), .arm_ack(grade_ack)
  );

  // Every output but stg_off
  logic [190:0] released_rest;
  logic [190:0] grade_rest;

  assign released_rest = {released_commit, released_freq, released_phase, released_decim, released_shift,
                          released_dc_step, released_iq_step, released_hb_coef, released_swap,
                          released_commit_count, released_ignored_count, released_busy, released_ack};
  assign grade_rest    = {grade_commit, grade_freq, grade_phase, grade_decim, grade_shift,
                          grade_dc_step, grade_iq_step, grade_hb_coef, grade_swap,
                          grade_commit_count, grade_ignored_count, grade_busy, grade_ack};

  always #1 clk = ~clk;

  // ------------------------------------------------------------------------
  // Lane model
  // ------------------------------------------------------------------------
  // The grade adds the low halves of each lane's two addends at one edge and
  // the high halves with that carry at the next. Lane 7 adds the inverted
  // word and a carry in of one.
  function automatic void addends(int k, logic [31:0] word,
                                  output logic [31:0] first, output logic [31:0] second,
                                  output logic carry_in);
    carry_in = 1'b0;
    case (k)
      3:       begin first = word << 1; second = word;      end
      5:       begin first = word << 2; second = word;      end
      6:       begin first = word << 2; second = word << 1; end
      default: begin first = word << 3; second = ~word; carry_in = 1'b1; end
    endcase
  endfunction

  function automatic logic [16:0] low_sum(int k, logic [31:0] word);
    logic [31:0] first;
    logic [31:0] second;
    logic        carry_in;

    addends(k, word, first, second, carry_in);
    return {1'b0, first[15:0]} + {1'b0, second[15:0]} + 17'(carry_in);
  endfunction

  function automatic logic [31:0] grade_lane(int k, logic [31:0] word_before, logic [16:0] low_before);
    logic [31:0] first;
    logic [31:0] second;
    logic        carry_in;

    addends(k, word_before, first, second, carry_in);
    return {first[31:16] + second[31:16] + 16'(low_before[16]), low_before[15:0]};
  endfunction

  // Low sums as one word, lanes 7, 6, 5 and 3
  function automatic logic [67:0] low_sums(logic [31:0] word);
    return {low_sum(7, word), low_sum(6, word), low_sum(5, word), low_sum(3, word)};
  endfunction

  function automatic logic [223:0] grade_off_model(logic [31:0] word, logic [31:0] word_before,
                                                   logic [67:0] lows_before);
    return {grade_lane(7, word_before, lows_before[67:51]), grade_lane(6, word_before, lows_before[50:34]),
            grade_lane(5, word_before, lows_before[33:17]), word << 2,
            grade_lane(3, word_before, lows_before[16:0]), word << 1, word};
  endfunction

  // ------------------------------------------------------------------------
  // Checks at every edge
  // ------------------------------------------------------------------------
  // Sampled at the rising edge, so every value is the cycle's own. A copy
  // loads stg_freq at the edge it is seen, the released offsets follow at
  // the next edge and the grade's one edge later, so the grade's stg_off
  // may differ in the cycle that starts one edge after the copy's edge. The
  // low sums reset to zero, but lane 7's sum for a zero word is 10000 with
  // its carry, so lane 7 also reads FFFF0000 in the cycle that starts at the
  // first edge out of reset. Both windows must hold the grade's model, every
  // other cycle the released stg_off.
  int           cycle;
  int           copies;
  int           copy_windows;
  int           reset_windows;
  int           differing_windows;
  int           commits;
  int           mismatches;
  int           window_mismatches;
  int           wrong_commits;
  logic [1:0]   copy_edges;
  logic [1:0]   reset_edges;
  logic [31:0]  staged_word;
  logic [31:0]  word_before;
  logic [67:0]  lows;
  logic [67:0]  lows_before;
  logic [223:0] expected_off;

  task automatic mismatch(string what);
    mismatches++;
    if (mismatches <= 5)
      $display("cycle %0d: %s", cycle, what);
  endtask

  initial begin
    cycle             = 0;
    copies            = 0;
    copy_windows      = 0;
    reset_windows     = 0;
    differing_windows = 0;
    commits           = 0;
    mismatches        = 0;
    window_mismatches = 0;
    wrong_commits     = 0;
    copy_edges        = '0;
    reset_edges       = '1;
    staged_word       = '0;
    word_before       = '0;
    lows              = '0;
    lows_before       = '0;
  end

  always @(posedge clk) begin
    if (grade_rest !== released_rest)
      mismatch($sformatf("outputs %h, released %h", grade_rest, released_rest));

    if (rst_n && !reset_edges[0] && (copy_edges[1] || reset_edges[1])) begin
      copy_windows      += int'(copy_edges[1]);
      reset_windows     += int'(reset_edges[1]);
      differing_windows += int'(grade_off !== released_off);
      expected_off       = grade_off_model(released_freq, word_before, lows_before);
      if (grade_off !== expected_off) begin
        window_mismatches++;
        mismatch($sformatf("settling stg_off %h, expected %h", grade_off, expected_off));
      end
    end else if (grade_off !== released_off) begin
      mismatch($sformatf("stg_off %h, released %h", grade_off, released_off));
    end

    // Lanes k x F at a commit
    if (released_commit) begin
      logic wrong;
      commits++;
      wrong = released_freq !== staged_word;
      if (wrong)
        mismatch($sformatf("commit: stg_freq %h, staged %h", released_freq, staged_word));
      for (int k = 1; k <= 7; k++) begin
        logic [31:0] lane;
        lane = staged_word * 32'(k);
        if (released_off[32*(k-1) +: 32] !== lane) begin
          wrong = 1'b1;
          mismatch($sformatf("commit: released lane %0d %h, expected %h", k, released_off[32*(k-1) +: 32], lane));
        end
        if (grade_off[32*(k-1) +: 32] !== lane) begin
          wrong = 1'b1;
          mismatch($sformatf("commit: grade lane %0d %h, expected %h", k, grade_off[32*(k-1) +: 32], lane));
        end
      end
      wrong_commits += int'(wrong);
    end

    // History for the next edge
    word_before = released_freq;
    lows_before = lows;
    lows        = rst_n ? low_sums(released_freq) : '0;
    reset_edges = {reset_edges[0], !rst_n};
    copy_edges  = {copy_edges[0], rst_n && u_released.copy};
    if (!rst_n)
      staged_word = '0;
    else if (u_released.copy) begin
      copies++;
      staged_word = freq;
    end
    cycle++;
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------
  // New fields every cycle, a full-scale or carry-edge word one time in
  // four. The arm level stays up for about 24 cycles and down for about
  // two, sometimes one, so that copies come in pairs two edges apart, and
  // strobe rises every six cycles or so commit most copies.
  function automatic logic [31:0] word();
    case ($urandom_range(15))
      0:       return 32'hffffffff;
      1:       return 32'h0000ffff;
      2:       return {16'($urandom), 16'hffff};
      3:       return 32'h80000000;
      default: return $urandom;
    endcase
  endfunction

  int reset_cycles;
  int clear_cycles;

  initial begin
    ring_clear_n = 1'b1;
    arm_level    = 1'b0;
    fifo_empty   = 1'b1;
    freq         = '0;
    phase        = '0;
    decim        = '0;
    shift        = '0;
    dc_step      = '0;
    iq_step      = '0;
    hb_coef      = '0;
    swap         = 1'b0;
    strobe_q     = 1'b0;
    cfg_taken    = 1'b0;
    reset_cycles = 0;
    clear_cycles = 0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int step = 0; step < CYCLES; step++) begin
      @(negedge clk);

      // Domain resets
      if (reset_cycles > 0)
        reset_cycles--;
      else if ($urandom_range(3999) == 0)
        reset_cycles = $urandom_range(3, 1);
      rst_n = reset_cycles == 0;

      if (clear_cycles > 0)
        clear_cycles--;
      else if ($urandom_range(299) == 0)
        clear_cycles = $urandom_range(4, 1);
      ring_clear_n = clear_cycles == 0;

      // Handshake
      if (arm_level)
        arm_level = $urandom_range(23) != 0;
      else
        arm_level = $urandom_range(1) == 0;
      fifo_empty = $urandom_range(7) != 0;
      if ($urandom_range(2) == 0)
        strobe_q = !strobe_q;
      cfg_taken = $urandom_range(5) == 0;

      // Fields
      freq    = word();
      phase   = 16'($urandom);
      decim   = 5'($urandom);
      shift   = 5'($urandom);
      dc_step = 4'($urandom);
      iq_step = 4'($urandom);
      hb_coef = {$urandom, $urandom, $urandom};
      swap    = 1'($urandom);
    end

    @(negedge clk);
    $display("offsets check: %0d cycles, %0d copies, %0d copy and %0d reset windows (%0d differing), %0d commits",
             cycle, copies, copy_windows, reset_windows, differing_windows, commits);
    $display("offsets check: %0d mismatches, %0d in windows, %0d wrong commits",
             mismatches, window_mismatches, wrong_commits);
    if (mismatches != 0 || commits < MIN_COMMITS || differing_windows < MIN_WINDOWS) begin
      $display("OFFSETS CHECK FAIL");
      $fatal(1, "offsets check failed");
    end
    $display("OFFSETS CHECK PASS");
    $finish;
  end

endmodule
