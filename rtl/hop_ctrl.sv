// ==========================================================================
// hop_ctrl.sv  Staging, hop strobe and commit on clk_adc
// ==========================================================================

module hop_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_clocked_n,
  input  logic         ring_clear_n,

  input  logic         arm_level,
  input  logic         fifo_empty,
  input  logic [31:0]  freq,
  input  logic [15:0]  phase,
  input  logic [4:0]   decim,
  input  logic [4:0]   shift,
  input  logic [3:0]   dc_step,
  input  logic [3:0]   iq_step,
  input  logic [95:0]  hb_coef,
  input  logic         swap,

  input  logic         strobe_q,
  input  logic         cfg_taken,

  output logic         commit,
  output logic [31:0]  stg_freq,
  output logic [223:0] stg_off,
  output logic [15:0]  stg_phase,
  output logic [4:0]   stg_decim,
  output logic [4:0]   stg_shift,
  output logic [3:0]   stg_dc_step,
  output logic [3:0]   stg_iq_step,
  output logic [95:0]  stg_hb_coef,
  output logic         stg_swap,
  output logic [7:0]   commit_count,
  output logic [7:0]   ignored_count,
  output logic         cfg_busy,
  output logic         arm_ack
);

  logic        copy;
  logic        copied;
  logic [3:0]  settle;
  logic        staged;
  logic        strobe_last;
  logic        strobe_rise;
  logic        ack_due;
  logic [31:0] offset3;
  logic [31:0] offset5;
  logic [31:0] offset6;
  logic [31:0] offset7;

  // ------------------------------------------------------------------------
  // Staging copy
  // ------------------------------------------------------------------------
  // The shadow registers are frozen while the arm level is up, so they are
  // stable here. A copy torn by a ring reset is caught by the settle delay.
  assign copy = arm_level && fifo_empty && !copied && !cfg_busy && ring_clear_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stg_freq    <= '0;
      stg_phase   <= '0;
      stg_decim   <= '0;
      stg_shift   <= '0;
      stg_dc_step <= '0;
      stg_iq_step <= '0;
      stg_hb_coef <= '0;
      stg_swap    <= 1'b0;
    end else if (copy) begin
      stg_freq    <= freq;
      stg_phase   <= phase;
      stg_decim   <= decim;
      stg_shift   <= shift;
      stg_dc_step <= dc_step;
      stg_iq_step <= iq_step;
      stg_hb_coef <= hb_coef;
      stg_swap    <= swap;
    end
  end

  // Lane offsets k x F
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset3 <= '0;
      offset5 <= '0;
      offset6 <= '0;
      offset7 <= '0;
    end else begin
      offset3 <= (stg_freq << 1) + stg_freq;
      offset5 <= (stg_freq << 2) + stg_freq;
      offset6 <= (stg_freq << 2) + (stg_freq << 1);
      offset7 <= (stg_freq << 3) - stg_freq;
    end
  end

  assign stg_off = {offset7, offset6, offset5, stg_freq << 2, offset3, stg_freq << 1, stg_freq};

  // ------------------------------------------------------------------------
  // Staged flag
  // ------------------------------------------------------------------------
  // Set four edges after the copy. A reset of either domain in between, or
  // the arm level falling, abandons the copy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copied <= 1'b0;
      settle <= '0;
      staged <= 1'b0;
    end else if (!ring_clear_n || !arm_level) begin
      copied <= 1'b0;
      settle <= '0;
      staged <= 1'b0;
    end else begin
      settle <= {settle[2:0], copy};

      if (copy) begin
        copied <= 1'b1;
      end

      if (commit) begin
        staged <= 1'b0;
      end else if (settle[3]) begin
        staged <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Strobe and commit
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_last <= 1'b0;
    end else begin
      strobe_last <= strobe_q;
    end
  end

  assign strobe_rise = strobe_q && !strobe_last;
  assign commit      = strobe_rise && staged;

  // The counts feed the Gray codes that clk_ring samples, so they clear
  // through the reset taken at a clock edge.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      commit_count  <= '0;
      ignored_count <= '0;
    end else if (!ring_clear_n) begin
      commit_count  <= '0;
      ignored_count <= '0;
    end else begin
      if (commit) begin
        commit_count <= commit_count + 8'd1;
      end

      if (strobe_rise && !staged) begin
        ignored_count <= ignored_count + 8'd1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Busy and acknowledge
  // ------------------------------------------------------------------------
  // cfg_busy ignores the ring reset, because the staged values must hold
  // until the channel filter has taken them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_busy <= 1'b0;
    end else if (commit) begin
      cfg_busy <= 1'b1;
    end else if (cfg_taken) begin
      cfg_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_due <= 1'b0;
      arm_ack <= 1'b0;
    end else if (!ring_clear_n) begin
      ack_due <= 1'b0;
      arm_ack <= 1'b0;
    end else begin
      if (commit) begin
        ack_due <= 1'b1;
      end else if (cfg_taken) begin
        ack_due <= 1'b0;
      end

      if (!arm_level) begin
        arm_ack <= 1'b0;
      end else if (cfg_taken && ack_due) begin
        arm_ack <= 1'b1;
      end
    end
  end

endmodule
