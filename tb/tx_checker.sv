// ==========================================================================
// tx_checker.sv  Random TX bus stimulus and pass-through check
// ==========================================================================

module tx_checker (
  input  logic        clk_tx,
  input  logic        tx_rst_n,
  output logic [96:0] tx_in,
  input  logic [96:0] tx_out
);

  import bench_pkg::*;

  localparam int unsigned SEED = 32'd20250611;

  function automatic logic [96:0] random_word();
    logic [96:0] word;
    word[31:0]  = $urandom;
    word[63:32] = $urandom;
    word[95:64] = $urandom;
    word[96]    = ($urandom % 4) != 0;
    return word;
  endfunction

  // ------------------------------------------------------------------------
  // Reference pipeline
  // ------------------------------------------------------------------------

  // The reference reset synchronizer asserts at once and releases after two
  // edges. Its output clears the valid bit of both stages at the next edge.
  logic        sync_first;
  logic        sync_second;
  logic        reset_fell;
  logic [96:0] stage1;
  logic [96:0] stage2;
  logic [96:0] stage3;
  logic        dropped1;
  logic        dropped2;
  longint      edges_seen;
  int          words_checked;
  int          valid_words;
  int          cleared_words;

  always @(negedge tx_rst_n) reset_fell = 1'b1;

  initial begin
    void'($urandom(SEED));
    tx_in       = random_word();
    sync_first  = 1'b0;
    sync_second = 1'b0;
    reset_fell  = 1'b0;
  end

  always @(posedge clk_tx) begin
    logic clear;

    if (!tx_rst_n || reset_fell) begin
      sync_first  = 1'b0;
      sync_second = 1'b0;
    end
    clear = !sync_second;

    stage3   = stage2;
    dropped2 = dropped1 || (stage1[96] && clear);
    stage2   = {stage1[96] && !clear, stage1[95:0]};
    dropped1 = tx_in[96] && clear;
    stage1   = {tx_in[96] && !clear, tx_in[95:0]};
    if (clear && tx_in[96]) cleared_words++;

    sync_second = sync_first;
    sync_first  = tx_rst_n;
    reset_fell  = 1'b0;
    edges_seen++;

    #(SAMPLE_DELAY);
    if (edges_seen >= 2 && !shift_mode) check_output();

    #(INPUT_DELAY - SAMPLE_DELAY);
    tx_in = random_word();
  end

  function automatic void check_output();
    words_checked++;
    if (stage2[96]) valid_words++;
    if (tx_out === stage2) return;

    if (tx_out[95:0] !== stage2[95:0]) begin
      if (tx_out[95:0] === stage1[95:0]) begin
        fail("tx", $sformatf("tx_out at clk_tx edge %0d carries the word sent one cycle earlier, not two", edges_seen - 1));
      end else if (edges_seen >= 3 && tx_out[95:0] === stage3[95:0]) begin
        fail("tx", $sformatf("tx_out at clk_tx edge %0d carries the word sent three cycles earlier, not two", edges_seen - 1));
      end else begin
        fail("tx", $sformatf("tx_out[95:0] at clk_tx edge %0d corrupted: expected %024h, seen %024h",
                             edges_seen - 1, stage2[95:0], tx_out[95:0]));
      end
    end
    if (tx_out[96] !== stage2[96]) begin
      fail("tx", $sformatf("tx_out[96] at clk_tx edge %0d is %b, expected %b%s", edges_seen - 1, tx_out[96], stage2[96],
                           dropped2 ? " (cleared by tx_rst_n)" : ""));
    end
  endfunction

  // ------------------------------------------------------------------------
  // End of run
  // ------------------------------------------------------------------------

  task automatic finish_check();
    if (words_checked == 0 && !shift_mode) fail("tx", "no TX word was checked", 1'b1);
    $display("SUMMARY tx: %0d words checked, %0d valid, %0d valid words dropped by tx_rst_n",
             words_checked, valid_words, cleared_words);
  endtask

endmodule
