// ==========================================================================
// chfilt.sv  Decimating channel filter on SRAM delay lines
// ==========================================================================

module chfilt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

  input  logic        hb_valid,
  input  logic        hb_first,
  input  logic [15:0] hb_i,
  input  logic [15:0] hb_q,

  input  logic [4:0]  stg_decim,
  input  logic [4:0]  stg_shift,
  input  logic [3:0]  stg_dc_step,
  input  logic        stg_swap,
  output logic        cfg_taken,
  output logic        out_en,
  output logic        active_bank,

  input  logic        cw_valid,
  input  logic        cw_read,
  input  logic [1:0]  cw_lane,
  input  logic [7:0]  cw_word,
  input  logic [15:0] cw_data,
  output logic        rb_valid,
  output logic [15:0] rb_data,

  output logic [15:0] fo_i,
  output logic [15:0] fo_q,
  output logic [3:0]  fo_dc_step,
  output logic        fo_toggle
);

  localparam int NUM_PAIRS = 3;

  typedef struct packed {
    logic       deliver;
    logic [3:0] dc_step;
    logic [4:0] shift;
  } output_tag_t;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // A configuration arrives with x(0) but is applied only once every window
  // of the old one has issued its reads, because those windows finish with
  // the old taps, D and shift. Its own windows wait until then.
  logic        take;
  logic        apply;
  logic        config_waiting;
  logic [4:0]  decim;
  logic [5:0]  window_last;
  logic [7:0]  lag_offset [NUM_PAIRS];
  logic [4:0]  out_shift;
  logic [3:0]  out_dc_step;
  output_tag_t config_tag;
  logic [4:0]  due_count;
  logic        read_valid;
  logic        read_last;

  assign take        = hb_valid & hb_first;
  assign apply       = (take | config_waiting) & (due_count == 5'd0) & (~read_valid | read_last);
  assign window_last = {decim, 1'b1};
  assign config_tag  = {out_en, out_dc_step, out_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_waiting <= 1'b0;
      decim          <= 5'd0;
      out_shift      <= 5'd0;
      out_dc_step    <= 4'd0;
      out_en         <= 1'b0;
      active_bank    <= 1'b0;
      cfg_taken      <= 1'b0;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        lag_offset[p] <= 8'(2 * p);
      end
    end else begin
      config_waiting <= (take | config_waiting) & ~apply;
      cfg_taken      <= apply;
      if (apply) begin
        decim       <= stg_decim;
        out_shift   <= stg_shift;
        out_dc_step <= stg_dc_step;
        out_en      <= out_en | stg_swap;
        active_bank <= active_bank ^ stg_swap;
        for (int p = 0; p < NUM_PAIRS; p++) begin
          lag_offset[p] <= 8'(p) * {2'b00, stg_decim, 1'b0} + 8'(2 * p);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample writes and output triggers
  // --------------------------------------------------------------------------

  // countdown reaches zero on the newest sample of every output, so x(0)
  // loads 6D - 2 and each trigger reloads D - 1. Until the new configuration
  // is applied, its D is still the staged one.
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_sample_i;
  logic [15:0] write_sample_q;
  logic [7:0]  arrival_address;
  logic [7:0]  fill_count;
  logic [7:0]  fill_next;
  logic [7:0]  countdown;
  logic [7:0]  first_countdown;
  logic [4:0]  stream_decim;
  logic        trigger;

  assign arrival_address = write_address + 8'd1;
  assign fill_next       = (fill_count == 8'hff) ? fill_count : fill_count + 8'd1;
  assign first_countdown = 8'd6 * {3'b000, stg_decim} + 8'd4;
  assign stream_decim    = config_waiting ? stg_decim : decim;
  assign trigger         = hb_valid & ~hb_first & (countdown == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= 8'hff;
      fill_count    <= 8'd0;
      countdown     <= 8'd5;
    end else begin
      write_enable <= hb_valid;
      if (hb_valid) begin
        write_address <= arrival_address;
      end
      if (take) begin
        fill_count <= 8'd1;
        countdown  <= first_countdown;
      end else if (hb_valid) begin
        fill_count <= fill_next;
        if (trigger) begin
          countdown <= {3'b000, stream_decim};
        end else begin
          countdown <= countdown - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_sample_i <= hb_i;
    write_sample_q <= hb_q;
  end

  // --------------------------------------------------------------------------
  // Window queue
  // --------------------------------------------------------------------------

  // The next due window is kept as its newest sample's address and the fill
  // count there, and the ones queued behind it follow D samples apart.
  // Triggers of a waiting configuration are counted apart until it is applied.
  logic        due_trigger;
  logic        waiting_trigger;
  logic        window_start;
  logic [4:0]  due_remaining;
  logic [7:0]  due_base;
  logic [7:0]  due_fill;
  logic [8:0]  due_fill_step;
  logic [7:0]  decim_step;
  logic [4:0]  waiting_count;
  logic [7:0]  waiting_base;
  logic [7:0]  waiting_fill;

  assign due_trigger     = trigger & ~config_waiting;
  assign waiting_trigger = trigger & config_waiting;
  assign window_start    = (due_count != 5'd0) & (~read_valid | read_last);
  assign due_remaining   = due_count - 5'(window_start);
  assign decim_step      = {3'b000, decim} + 8'd1;
  assign due_fill_step   = {1'b0, due_fill} + {1'b0, decim_step};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due_count     <= 5'd0;
      waiting_count <= 5'd0;
    end else begin
      if (apply) begin
        due_count <= waiting_count + 5'(trigger);
      end else begin
        due_count <= due_remaining + 5'(due_trigger);
      end
      if (take || apply) begin
        waiting_count <= 5'd0;
      end else if (waiting_trigger) begin
        waiting_count <= waiting_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      if (waiting_count == 5'd0) begin
        due_base <= arrival_address;
        due_fill <= fill_next;
      end else begin
        due_base <= waiting_base;
        due_fill <= waiting_fill;
      end
    end else if (due_trigger && due_remaining == 5'd0) begin
      due_base <= arrival_address;
      due_fill <= fill_next;
    end else if (window_start) begin
      due_base <= due_base + decim_step;
      due_fill <= due_fill_step[8] ? 8'hff : due_fill_step[7:0];
    end
    if (waiting_trigger && waiting_count == 5'd0) begin
      waiting_base <= arrival_address;
      waiting_fill <= fill_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read schedule
  // --------------------------------------------------------------------------

  logic [7:0]  window_fill;
  logic        window_continue;
  logic        next_read_valid;
  logic [5:0]  next_read_index;
  logic [7:0]  next_lag [NUM_PAIRS];
  logic [7:0]  next_fill;

  logic        read_first;
  logic [5:0]  read_index;
  logic [7:0]  read_lag [NUM_PAIRS];
  logic [7:0]  read_address [NUM_PAIRS];
  logic        read_zero [NUM_PAIRS];
  logic        read_bank;
  output_tag_t read_tag;

  assign window_continue = read_valid & ~read_last;
  assign next_read_valid = window_start | window_continue;
  assign next_read_index = window_start ? 6'd0 : read_index + 6'd1;
  assign next_fill       = window_start ? due_fill : window_fill;

  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      next_lag[p] = window_start ? lag_offset[p] : read_lag[p] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= next_read_valid;
      read_first <= window_start;
      read_last  <= next_read_valid & (next_read_index == window_last);
    end
  end

  // read addresses and zero flags
  always_ff @(posedge clk) begin
    if (window_start) begin
      window_fill <= due_fill;
    end
    read_index <= next_read_index;
    read_bank  <= active_bank;
    read_tag   <= config_tag;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      read_lag[p]  <= next_lag[p];
      read_zero[p] <= next_lag[p] >= next_fill;
      if (window_start) begin
        read_address[p] <= due_base - lag_offset[p];
      end else begin
        read_address[p] <= read_address[p] - 8'd1;
      end
    end
  end

  // address, span and queue checks
  logic [8:0] window_span;

  assign window_span = {1'b0, write_address - due_base} + 9'd7 * {1'b0, decim_step};

  // The checks read rst_n as data, so they stay quiet while reset is held.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    if (rst_n && write_enable && read_valid) begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        assert (write_address != read_address[p])
          else $error("delay line %0d read and written at address %0d", p, write_address);
      end
    end
    if (rst_n && window_start) begin
      assert (window_span < 9'd256)
        else $error("delay line overrun, window %0d samples behind the newest", write_address - due_base);
    end
    if (rst_n) begin
      assert (!(due_trigger && due_remaining == 5'd31) && !(waiting_trigger && waiting_count == 5'd31))
        else $error("window queue overflow");
      assert (!(take && config_waiting))
        else $error("configuration taken while another waits");
    end
  end
  /* verilator lint_on SYNCASYNCNET */

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  // filter or host per bank
  logic        host_write;
  logic        host_read;
  logic        bank_enable [2];
  logic        bank_write [2];
  logic [7:0]  bank_address [2];
  logic [15:0] coef_write_data;
  logic [2:0]  coef_write_lanes;
  logic [47:0] coef_write_mask;
  logic [47:0] bank_data [2];
  logic [47:0] coef_capture [2];

  assign host_write      = cw_valid & ~cw_read & (cw_lane != 2'd3);
  assign host_read       = cw_valid & cw_read & (cw_lane != 2'd3);
  assign coef_write_mask = {{16{coef_write_lanes[2]}}, {16{coef_write_lanes[1]}}, {16{coef_write_lanes[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        bank_enable[b] <= 1'b0;
        bank_write[b]  <= 1'b0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (active_bank == 1'(b)) begin
          bank_enable[b] <= next_read_valid;
          bank_write[b]  <= 1'b0;
        end else begin
          bank_enable[b] <= host_write | host_read;
          bank_write[b]  <= host_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (active_bank == 1'(b)) begin
        bank_address[b] <= {2'b00, next_read_index};
      end else begin
        bank_address[b] <= cw_word;
      end
    end
    coef_write_data  <= cw_data;
    coef_write_lanes <= 3'(1 << cw_lane);
  end

  sram_coef u_coef_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data ({3{coef_write_data}}),
    .write_mask (coef_write_mask),
    .read_data  (bank_data[0])
  );

  sram_coef u_coef_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data ({3{coef_write_data}}),
    .write_mask (coef_write_mask),
    .read_data  (bank_data[1])
  );

  always_ff @(posedge clk) begin
    coef_capture[0] <= bank_data[0];
    coef_capture[1] <= bank_data[1];
  end

  // --------------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------------

  // three read-back stages
  logic        readback_valid [3];
  logic [1:0]  readback_lane [3];
  logic        readback_bank [3];
  logic [47:0] readback_word;

  assign readback_word = coef_capture[readback_bank[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        readback_valid[s] <= 1'b0;
      end
      rb_valid <= 1'b0;
    end else begin
      readback_valid[0] <= cw_valid & cw_read;
      readback_valid[1] <= readback_valid[0];
      readback_valid[2] <= readback_valid[1];
      rb_valid          <= readback_valid[2];
    end
  end

  // The answer is held for clk_ring from here, so it clears through the
  // reset taken at a clock edge.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      rb_data <= 16'h0000;
    end else if (readback_valid[2]) begin
      case (readback_lane[2])
        2'd0:    rb_data <= readback_word[15:0];
        2'd1:    rb_data <= readback_word[31:16];
        2'd2:    rb_data <= readback_word[47:32];
        default: rb_data <= 16'h0000;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    readback_lane[0] <= cw_lane;
    readback_bank[0] <= ~active_bank;
    readback_lane[1] <= readback_lane[0];
    readback_bank[1] <= readback_bank[0];
    readback_lane[2] <= readback_lane[1];
    readback_bank[2] <= readback_bank[1];
  end

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  logic [15:0] dline_data_i [NUM_PAIRS];
  logic [15:0] dline_data_q [NUM_PAIRS];

  sram_dline u_dline_i0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_sample_i),
    .read_enable   (read_valid),
    .read_address  (read_address[0]),
    .read_data     (dline_data_i[0])
  );

  sram_dline u_dline_i1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_sample_i),
    .read_enable   (read_valid),
    .read_address  (read_address[1]),
    .read_data     (dline_data_i[1])
  );

  sram_dline u_dline_i2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_sample_i),
    .read_enable   (read_valid),
    .read_address  (read_address[2]),
    .read_data     (dline_data_i[2])
  );

  sram_dline u_dline_q0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_sample_q),
    .read_enable   (read_valid),
    .read_address  (read_address[0]),
    .read_data     (dline_data_q[0])
  );

  sram_dline u_dline_q1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_sample_q),
    .read_enable   (read_valid),
    .read_address  (read_address[1]),
    .read_data     (dline_data_q[1])
  );

  sram_dline u_dline_q2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_sample_q),
    .read_enable   (read_valid),
    .read_address  (read_address[2]),
    .read_data     (dline_data_q[2])
  );

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The clear is the only gate between a macro output and its capture
  // register. It zeroes a lag at or beyond the fill count.
  logic        dout_valid;
  logic        dout_first;
  logic        dout_last;
  logic        dout_zero [NUM_PAIRS];
  logic        dout_bank;
  output_tag_t dout_tag;

  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  output_tag_t capture_tag;
  logic [15:0] sample_capture_i [NUM_PAIRS];
  logic [15:0] sample_capture_q [NUM_PAIRS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid    <= 1'b0;
      dout_first    <= 1'b0;
      dout_last     <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last  <= 1'b0;
    end else begin
      dout_valid    <= read_valid;
      dout_first    <= read_first;
      dout_last     <= read_last;
      capture_valid <= dout_valid;
      capture_first <= dout_first;
      capture_last  <= dout_last;
    end
  end

  always_ff @(posedge clk) begin
    dout_bank    <= read_bank;
    dout_tag     <= read_tag;
    capture_tag  <= dout_tag;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      dout_zero[p] <= read_zero[p];
      if (dout_zero[p]) begin
        sample_capture_i[p] <= 16'h0000;
        sample_capture_q[p] <= 16'h0000;
      end else begin
        sample_capture_i[p] <= dline_data_i[p];
        sample_capture_q[p] <= dline_data_q[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // MAC pairs
  // --------------------------------------------------------------------------

  // The rounding constant r starts the accumulation of pair 0, in the cycle
  // after the first operand. It is decoded from capture_tag and registered
  // beside product_tag, so that the decode lies outside the accumulator's
  // cycle (decoded from product_tag, it took 1.1 ns of the worst setup path
  // in the routed r10 layout).
  logic [47:0]        coef_word;
  output_tag_t        product_tag;
  logic signed [39:0] round_bias;
  logic signed [39:0] acc_i [NUM_PAIRS];
  logic signed [39:0] acc_q [NUM_PAIRS];
  logic [2:0]         acc_done;

  // The bank flag selects 48 coefficient bits. From one register its
  // fanout took 1.4 ns of the worst setup path at global route (run r13),
  // so each pair takes the flag from a register of its own; keep stops
  // synthesis from merging the copies.
  (* keep *) logic [NUM_PAIRS-1:0] capture_bank;

  always_ff @(posedge clk) begin
    capture_bank <= {NUM_PAIRS{dout_bank}};
  end

  for (genvar p = 0; p < NUM_PAIRS; p++) begin : g_coef
    assign coef_word[16*p +: 16] = capture_bank[p] ? coef_capture[1][16*p +: 16] : coef_capture[0][16*p +: 16];
  end

  mac_pair u_mac_pair0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_valid (capture_valid),
    .operand_first (capture_first),
    .operand_last  (capture_last),
    .coef          (coef_word[15:0]),
    .sample_i      (sample_capture_i[0]),
    .sample_q      (sample_capture_q[0]),
    .acc_start     (round_bias),
    .acc_i         (acc_i[0]),
    .acc_q         (acc_q[0]),
    .acc_done      (acc_done[0])
  );

  mac_pair u_mac_pair1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_valid (capture_valid),
    .operand_first (capture_first),
    .operand_last  (capture_last),
    .coef          (coef_word[31:16]),
    .sample_i      (sample_capture_i[1]),
    .sample_q      (sample_capture_q[1]),
    .acc_start     (40'sd0),
    .acc_i         (acc_i[1]),
    .acc_q         (acc_q[1]),
    .acc_done      (acc_done[1])
  );

  mac_pair u_mac_pair2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_valid (capture_valid),
    .operand_first (capture_first),
    .operand_last  (capture_last),
    .coef          (coef_word[47:32]),
    .sample_i      (sample_capture_i[2]),
    .sample_q      (sample_capture_q[2]),
    .acc_start     (40'sd0),
    .acc_i         (acc_i[2]),
    .acc_q         (acc_q[2]),
    .acc_done      (acc_done[2])
  );

  // --------------------------------------------------------------------------
  // Pair sum, shift and saturation
  // --------------------------------------------------------------------------

  output_tag_t        acc_tag;
  output_tag_t        sum_tag;
  logic               sum_valid;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] pair_total_i;
  logic signed [39:0] pair_total_q;
  logic signed [39:0] shifted_i;
  logic signed [39:0] shifted_q;

  always_comb begin
    pair_total_i = 40'sd0;
    pair_total_q = 40'sd0;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      pair_total_i = pair_total_i + acc_i[p];
      pair_total_q = pair_total_q + acc_q[p];
    end
  end

  assign shifted_i = sum_i >>> sum_tag.shift;
  assign shifted_q = sum_q >>> sum_tag.shift;

  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end
    if (value < -40'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // tags and pair sums
  always_ff @(posedge clk) begin
    product_tag <= capture_tag;
    round_bias  <= (capture_tag.shift == 5'd0) ? 40'sd0 : 40'sd1 <<< (capture_tag.shift - 5'd1);
    acc_tag     <= product_tag;
    sum_tag     <= acc_tag;
    sum_i       <= pair_total_i;
    sum_q       <= pair_total_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      fo_i       <= 16'h0000;
      fo_q       <= 16'h0000;
      fo_dc_step <= 4'd0;
      fo_toggle  <= 1'b0;
    end else begin
      sum_valid <= &acc_done;
      if (sum_valid && sum_tag.deliver) begin
        fo_i       <= saturate16(shifted_i);
        fo_q       <= saturate16(shifted_q);
        fo_dc_step <= sum_tag.dc_step;
        fo_toggle  <= ~fo_toggle;
      end
    end
  end

endmodule
