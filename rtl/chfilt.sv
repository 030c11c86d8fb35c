// ==========================================================================
// chfilt.sv  Decimating channel filter on SRAM delay lines
// ==========================================================================

module chfilt (
  input  logic        clk,
  input  logic        rst_n,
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

  logic        take;
  logic [4:0]  decim;
  logic [5:0]  window_last;
  logic [7:0]  lag_offset [NUM_PAIRS];
  logic [4:0]  out_shift;
  logic [3:0]  out_dc_step;
  output_tag_t config_tag;

  assign take        = hb_valid & hb_first;
  assign window_last = {decim, 1'b1};
  assign config_tag  = '{deliver: out_en, dc_step: out_dc_step, shift: out_shift};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decim       <= 5'd0;
      out_shift   <= 5'd0;
      out_dc_step <= 4'd0;
      out_en      <= 1'b0;
      active_bank <= 1'b0;
      cfg_taken   <= 1'b0;
      for (int p = 0; p < NUM_PAIRS; p++) begin
        lag_offset[p] <= 8'(2 * p);
      end
    end else begin
      cfg_taken <= take;
      if (take) begin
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

  // countdown is the number of samples still to come before the newest sample
  // of the next output, so a sample that arrives with it at zero completes an
  // output window. x(0) loads 6D - 2.
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_sample_i;
  logic [15:0] write_sample_q;
  logic [7:0]  arrival_address;
  logic [7:0]  fill_count;
  logic [7:0]  fill_next;
  logic [7:0]  countdown;
  logic [7:0]  first_countdown;
  logic        trigger;

  assign arrival_address = take ? 8'd0 : write_address + 8'd1;
  assign fill_next       = (fill_count == 8'hff) ? fill_count : fill_count + 8'd1;
  assign first_countdown = 8'd6 * {3'b000, stg_decim} + 8'd4;
  assign trigger         = hb_valid & ~hb_first & (countdown == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable  <= 1'b0;
      write_address <= 8'hff;
      fill_count    <= 8'd0;
      countdown     <= 8'd5;
    end else begin
      write_enable <= hb_valid;
      if (take) begin
        write_address <= 8'd0;
        fill_count    <= 8'd1;
        countdown     <= first_countdown;
      end else if (hb_valid) begin
        write_address <= arrival_address;
        fill_count    <= fill_next;
        if (trigger) begin
          countdown <= {3'b000, decim};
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
  // Read schedule
  // --------------------------------------------------------------------------

  // A window reads word j of the coefficient bank and lag 2Dp + j of pair p
  // in cycle j. A configuration taken at x(0) cuts the window in progress,
  // because x(0) goes to address 0 and could meet one of its reads.
  logic        window_pending;
  logic [7:0]  pending_base;
  logic [7:0]  pending_fill;
  logic [7:0]  window_fill;
  logic        window_start;
  logic        window_continue;
  logic        next_read_valid;
  logic [5:0]  next_read_index;
  logic [7:0]  next_lag [NUM_PAIRS];
  logic [7:0]  next_fill;

  logic        read_valid;
  logic        read_first;
  logic        read_last;
  logic [5:0]  read_index;
  logic [7:0]  read_lag [NUM_PAIRS];
  logic [7:0]  read_address [NUM_PAIRS];
  logic        read_zero [NUM_PAIRS];
  logic        read_bank;
  output_tag_t read_tag;

  assign window_start    = window_pending & ~take & (~read_valid | read_last);
  assign window_continue = read_valid & ~read_last & ~take;
  assign next_read_valid = window_start | window_continue;
  assign next_read_index = window_start ? 6'd0 : read_index + 6'd1;
  assign next_fill       = window_start ? pending_fill : window_fill;

  always_comb begin
    for (int p = 0; p < NUM_PAIRS; p++) begin
      next_lag[p] = window_start ? lag_offset[p] : read_lag[p] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      read_valid     <= 1'b0;
      read_first     <= 1'b0;
      read_last      <= 1'b0;
    end else begin
      if (take) begin
        window_pending <= 1'b0;
      end else if (trigger) begin
        window_pending <= 1'b1;
      end else if (window_start) begin
        window_pending <= 1'b0;
      end
      read_valid <= next_read_valid;
      read_first <= window_start;
      read_last  <= next_read_valid & (next_read_index == window_last);
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      pending_base <= arrival_address;
      pending_fill <= fill_next;
    end
    if (window_start) begin
      window_fill <= pending_fill;
    end
    read_index <= next_read_index;
    read_bank  <= active_bank;
    read_tag   <= config_tag;
    for (int p = 0; p < NUM_PAIRS; p++) begin
      read_lag[p]  <= next_lag[p];
      read_zero[p] <= next_lag[p] >= next_fill;
      if (window_start) begin
        read_address[p] <= pending_base - lag_offset[p];
      end else begin
        read_address[p] <= read_address[p] - 8'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (write_enable && read_valid) begin
      for (int p = 0; p < NUM_PAIRS; p++) begin
        assert (write_address != read_address[p])
          else $error("delay line %0d read and written at address %0d", p, write_address);
      end
    end
    if (trigger && window_pending && !window_start) begin
      $error("output window overrun");
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Coefficient banks
  // --------------------------------------------------------------------------

  // Each bank's controls are registered, taking the filter's next read when
  // the bank is active and the host's request when it is the shadow.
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

  // stages: macro access, macro output, capture
  logic       readback_valid [3];
  logic [1:0] readback_lane [3];
  logic       readback_bank [3];
  logic [47:0] readback_word;

  assign readback_word = coef_capture[readback_bank[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 3; s++) begin
        readback_valid[s] <= 1'b0;
      end
      rb_valid <= 1'b0;
      rb_data  <= 16'h0000;
    end else begin
      readback_valid[0] <= cw_valid & cw_read;
      readback_valid[1] <= readback_valid[0];
      readback_valid[2] <= readback_valid[1];
      rb_valid          <= readback_valid[2];
      if (readback_valid[2]) begin
        case (readback_lane[2])
          2'd0:    rb_data <= readback_word[15:0];
          2'd1:    rb_data <= readback_word[31:16];
          2'd2:    rb_data <= readback_word[47:32];
          default: rb_data <= 16'h0000;
        endcase
      end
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
  logic        capture_bank;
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
    capture_bank <= dout_bank;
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

  logic [47:0] coef_word;
  logic [39:0] acc_i [NUM_PAIRS];
  logic [39:0] acc_q [NUM_PAIRS];
  logic        acc_done [NUM_PAIRS];

  assign coef_word = coef_capture[capture_bank];

  mac_pair u_mac_pair0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .operand_valid (capture_valid),
    .operand_first (capture_first),
    .operand_last  (capture_last),
    .coef          (coef_word[15:0]),
    .sample_i      (sample_capture_i[0]),
    .sample_q      (sample_capture_q[0]),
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
    .acc_i         (acc_i[2]),
    .acc_q         (acc_q[2]),
    .acc_done      (acc_done[2])
  );

  // tag through the three MAC stages
  output_tag_t partial_tag;
  output_tag_t product_tag;
  output_tag_t acc_tag;

  always_ff @(posedge clk) begin
    partial_tag <= capture_tag;
    product_tag <= partial_tag;
    acc_tag     <= product_tag;
  end

  // --------------------------------------------------------------------------
  // Pair sum, rounding, shift and saturation
  // --------------------------------------------------------------------------

  logic               sum_valid;
  output_tag_t        sum_tag;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] pair_total_i;
  logic signed [39:0] pair_total_q;

  logic               round_valid;
  output_tag_t        round_tag;
  logic signed [39:0] round_bias;
  logic signed [39:0] rounded_i;
  logic signed [39:0] rounded_q;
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

  assign round_bias = (sum_tag.shift == 5'd0) ? 40'sd0 : 40'sd1 <<< (sum_tag.shift - 5'd1);
  assign shifted_i  = rounded_i >>> round_tag.shift;
  assign shifted_q  = rounded_q >>> round_tag.shift;

  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end
    if (value < -40'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    sum_tag   <= acc_tag;
    sum_i     <= pair_total_i;
    sum_q     <= pair_total_q;
    round_tag <= sum_tag;
    rounded_i <= sum_i + round_bias;
    rounded_q <= sum_q + round_bias;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      round_valid <= 1'b0;
      fo_i        <= 16'h0000;
      fo_q        <= 16'h0000;
      fo_dc_step  <= 4'd0;
      fo_toggle   <= 1'b0;
    end else begin
      sum_valid   <= acc_done[0];
      round_valid <= sum_valid;
      if (round_valid && round_tag.deliver) begin
        fo_i       <= saturate16(shifted_i);
        fo_q       <= saturate16(shifted_q);
        fo_dc_step <= round_tag.dc_step;
        fo_toggle  <= ~fo_toggle;
      end
    end
  end

endmodule
