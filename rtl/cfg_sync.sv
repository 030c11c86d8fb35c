// ==========================================================================
// cfg_sync.sv  Crossings between clk_ring, clk_adc and clk_dec
// ==========================================================================

module cfg_sync (
  input  logic        clk_ring,
  input  logic        rst_ring_clocked_n,
  input  logic        ring_clear_n,
  input  logic        adc_clear_n,
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic        ring_clear_adc_n,
  input  logic        rst_adc_clocked_n,
  input  logic        clk_dec,
  input  logic        rst_dec_n,
  input  logic        rst_dec_clocked_n,
  input  logic        ring_clear_dec_n,

  input  logic        push,
  input  logic        push_read,
  input  logic [9:0]  push_addr,
  input  logic [15:0] push_data,
  input  logic        arm_set,
  input  logic        snap_set,
  output logic        fifo_full,
  output logic        armed,
  output logic        rb_pending,
  output logic        rb_ready,
  output logic [15:0] rb_word,
  output logic        snap_pending,
  output logic        snap_ready,
  output logic [95:0] snap_word,
  output logic        ring_bank,
  output logic        ring_out_en,
  output logic [7:0]  ring_commit_count,
  output logic [7:0]  ring_ignored_count,

  output logic        arm_level,
  output logic        fifo_empty,
  input  logic        arm_ack,
  input  logic        cfg_busy,
  input  logic        commit,
  input  logic [7:0]  commit_count,
  input  logic [7:0]  ignored_count,

  input  logic        active_bank,
  input  logic        out_en,
  output logic        cw_valid,
  output logic        cw_read,
  output logic [1:0]  cw_lane,
  output logic [7:0]  cw_word,
  output logic [15:0] cw_data,
  input  logic        rb_valid,
  input  logic [15:0] rb_data,

  // Only the integer halves of the DC estimates are captured
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] dc_e_i,
  input  logic [31:0] dc_e_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] w_new_i,
  input  logic [11:0] w_new_q,
  input  logic [15:0] w_block,
  input  logic [15:0] out_count
);

  logic        write_clear;
  logic        read_clear;
  logic [26:0] head;
  logic        head_read;
  logic [1:0]  head_lane;
  logic [7:0]  head_word;
  logic [15:0] head_data;
  logic        head_no_lane;
  logic        pop;

  logic        arm_request;
  logic        ack_ring;

  logic        readback_wait;
  logic        readback_full;
  logic        readback_local;
  logic        readback_idle;
  logic [15:0] readback_hold;
  logic        readback_full_ring;
  logic        readback_taken;
  logic        readback_taken_adc;
  logic        readback_capture;
  logic        readback_load;
  logic        readback_zero;

  logic        snapshot_request;
  logic        snapshot_request_dec;
  logic        snapshot_ack;
  logic        snapshot_ack_ring;
  logic        snapshot_take;
  logic        snapshot_capture;
  logic [95:0] snapshot_hold;

  logic [7:0]  commit_gray;
  logic [7:0]  ignored_gray;
  logic [7:0]  commit_gray_ring;
  logic [7:0]  ignored_gray_ring;
  logic        bank_adc;
  logic        out_en_adc;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int index = 6; index >= 0; index--) begin
      binary[index] = binary[index + 1] ^ gray[index];
    end
    return binary;
  endfunction

  // ------------------------------------------------------------------------
  // Coefficient FIFO
  // ------------------------------------------------------------------------
  assign write_clear = !ring_clear_n || !adc_clear_n;
  assign read_clear  = !ring_clear_adc_n;

  coef_fifo #(
    .WIDTH (27)
  ) u_coef_fifo (
    .clk_write           (clk_ring),
    .rst_write_clocked_n (rst_ring_clocked_n),
    .write_clear         (write_clear),
    .push                (push),
    .push_entry          ({push_read, push_addr, push_data}),
    .full                (fifo_full),
    .clk_read            (clk_adc),
    .rst_read_n          (rst_adc_n),
    .rst_read_clocked_n  (rst_adc_clocked_n),
    .read_clear          (read_clear),
    .pop                 (pop),
    .head                (head),
    .empty               (fifo_empty)
  );

  assign head_read    = head[26];
  assign head_lane    = head[25:24];
  assign head_word    = head[23:16];
  assign head_data    = head[15:0];
  assign head_no_lane = (head_lane == 2'd3);

  // Nothing reaches the bank while a commit is on its way through the data
  // path, and a read waits until the previous answer has been taken.
  assign readback_idle = !readback_wait && !readback_load && !readback_full && !readback_taken_adc;

  assign pop = !fifo_empty
            && !cfg_busy
            && !commit
            && ring_clear_adc_n
            && (!head_read || readback_idle);

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= pop && !head_no_lane;
    end
  end

  always_ff @(posedge clk_adc) begin
    if (pop) begin
      cw_read <= head_read;
      cw_lane <= head_lane;
      cw_word <= head_word;
      cw_data <= head_data;
    end
  end

  // ------------------------------------------------------------------------
  // Arm level and acknowledge
  // ------------------------------------------------------------------------
  always_ff @(posedge clk_ring or negedge rst_ring_clocked_n) begin
    if (!rst_ring_clocked_n) begin
      arm_request <= 1'b0;
    end else if (!adc_clear_n || ack_ring) begin
      arm_request <= 1'b0;
    end else if (arm_set) begin
      arm_request <= 1'b1;
    end
  end

  assign armed = arm_request || ack_ring;

  sync_2ff u_arm_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (arm_request),
    .q     (arm_level)
  );

  sync_2ff u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (arm_ack),
    .q     (ack_ring)
  );

  // ------------------------------------------------------------------------
  // Read-back answer
  // ------------------------------------------------------------------------
  assign readback_local = pop && head_read && head_no_lane;

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      readback_wait <= 1'b0;
      readback_full <= 1'b0;
    end else if (read_clear) begin
      readback_wait <= 1'b0;
      readback_full <= 1'b0;
    end else begin
      if (pop && head_read && !head_no_lane) begin
        readback_wait <= 1'b1;
      end else if (rb_valid) begin
        readback_wait <= 1'b0;
      end

      if (readback_load) begin
        readback_full <= 1'b1;
      end else if (readback_taken_adc) begin
        readback_full <= 1'b0;
      end
    end
  end

  // The answer is held one edge after it is decided, through a load bit and
  // a zero bit of its own, because the read-back flags before them clear
  // asynchronously. The held word has no reset, so an adc reset cannot
  // change it while clk_ring may be capturing it. The snapshot word is held
  // the same way.
  always_ff @(posedge clk_adc or negedge rst_adc_clocked_n) begin
    if (!rst_adc_clocked_n) begin
      readback_load <= 1'b0;
      readback_zero <= 1'b0;
    end else begin
      readback_load <= readback_local || (readback_wait && rb_valid);
      readback_zero <= readback_local;
    end
  end

  always_ff @(posedge clk_adc) begin
    if (readback_load) begin
      readback_hold <= readback_zero ? 16'h0000 : rb_data;
    end
  end

  sync_2ff u_readback_full_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (readback_full),
    .q     (readback_full_ring)
  );

  always_ff @(posedge clk_ring or negedge rst_ring_clocked_n) begin
    if (!rst_ring_clocked_n) begin
      readback_taken <= 1'b0;
    end else begin
      readback_taken <= readback_full_ring;
    end
  end

  sync_2ff u_readback_taken_sync (
    .clk   (clk_adc),
    .rst_n (rst_adc_n),
    .d     (readback_taken),
    .q     (readback_taken_adc)
  );

  assign readback_capture = readback_full_ring && !readback_taken && rb_pending && adc_clear_n;

  always_ff @(posedge clk_ring or negedge rst_ring_clocked_n) begin
    if (!rst_ring_clocked_n) begin
      rb_pending <= 1'b0;
      rb_ready   <= 1'b0;
      rb_word    <= '0;
    end else begin
      if (!adc_clear_n) begin
        rb_pending <= 1'b0;
      end else if (push && push_read) begin
        rb_pending <= 1'b1;
      end else if (readback_capture) begin
        rb_pending <= 1'b0;
      end

      if (!adc_clear_n || (push && push_read)) begin
        rb_ready <= 1'b0;
      end else if (readback_capture) begin
        rb_ready <= 1'b1;
      end

      if (readback_capture) begin
        rb_word <= readback_hold;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Snapshot of the clk_dec loop state
  // ------------------------------------------------------------------------
  assign snapshot_capture = snapshot_request && snapshot_ack_ring;

  always_ff @(posedge clk_ring or negedge rst_ring_clocked_n) begin
    if (!rst_ring_clocked_n) begin
      snapshot_request <= 1'b0;
      snap_pending     <= 1'b0;
    end else if (!adc_clear_n) begin
      snapshot_request <= 1'b0;
      snap_pending     <= 1'b0;
    end else if (snap_set) begin
      snap_pending <= 1'b1;
    end else if (snapshot_capture) begin
      snapshot_request <= 1'b0;
      snap_pending     <= 1'b0;
    end else if (snap_pending && !snapshot_request && !snapshot_ack_ring) begin
      snapshot_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_ring or negedge rst_ring_clocked_n) begin
    if (!rst_ring_clocked_n) begin
      snap_ready <= 1'b0;
      snap_word  <= '0;
    end else if (!adc_clear_n || snap_set) begin
      snap_ready <= 1'b0;
    end else if (snapshot_capture) begin
      snap_ready <= 1'b1;
      snap_word  <= snapshot_hold;
    end
  end

  // The handshake and the loop state that the snapshot takes clear through
  // the reset taken at a clk_dec edge, so an adc reset can neither start a
  // take nor change the values taken while clk_ring may be capturing.
  sync_2ff u_snapshot_request_sync (
    .clk   (clk_dec),
    .rst_n (rst_dec_clocked_n),
    .d     (snapshot_request),
    .q     (snapshot_request_dec)
  );

  assign snapshot_take = snapshot_request_dec && !snapshot_ack && ring_clear_dec_n;

  always_ff @(posedge clk_dec or negedge rst_dec_clocked_n) begin
    if (!rst_dec_clocked_n) begin
      snapshot_ack <= 1'b0;
    end else if (!ring_clear_dec_n) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_request_dec) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk_dec) begin
    if (snapshot_take) begin
      snapshot_hold <= {w_block,
                        out_count,
                        {{4{w_new_q[11]}}, w_new_q},
                        {{4{w_new_i[11]}}, w_new_i},
                        dc_e_q[31:16],
                        dc_e_i[31:16]};
    end
  end

  sync_2ff u_snapshot_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_ring)
  );

  // ------------------------------------------------------------------------
  // Counters and levels for STATUS
  // ------------------------------------------------------------------------
  // The Gray counts clear through the reset taken at a clock edge, so they
  // change only in step with clk_adc, after the reset has reached the
  // counts' mask in clk_ring.
  always_ff @(posedge clk_adc or negedge rst_adc_clocked_n) begin
    if (!rst_adc_clocked_n) begin
      commit_gray  <= '0;
      ignored_gray <= '0;
    end else begin
      commit_gray  <= commit_count ^ (commit_count >> 1);
      ignored_gray <= ignored_count ^ (ignored_count >> 1);
    end
  end

  always_ff @(posedge clk_adc or negedge rst_adc_n) begin
    if (!rst_adc_n) begin
      bank_adc   <= 1'b0;
      out_en_adc <= 1'b0;
    end else begin
      bank_adc   <= active_bank;
      out_en_adc <= out_en;
    end
  end

  sync_2ff #(
    .WIDTH (8)
  ) u_commit_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (commit_gray),
    .q     (commit_gray_ring)
  );

  sync_2ff #(
    .WIDTH (8)
  ) u_ignored_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (ignored_gray),
    .q     (ignored_gray_ring)
  );

  assign ring_commit_count  = gray_to_binary(commit_gray_ring);
  assign ring_ignored_count = gray_to_binary(ignored_gray_ring);

  sync_2ff u_bank_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (bank_adc),
    .q     (ring_bank)
  );

  sync_2ff u_out_en_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_clocked_n),
    .d     (out_en_adc),
    .q     (ring_out_en)
  );

endmodule
