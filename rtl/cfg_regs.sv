// ==========================================================================
// cfg_regs.sv  Configuration registers and write status
// ==========================================================================

module cfg_regs #(
  parameter int NUM_PAIRS = 3
) (
  input  logic        clk,
  input  logic        rst_clocked_n,
  input  logic        scan_mode,
  input  logic        adc_clear_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [15:0] req_data,
  output logic [15:0] resp_data,

  output logic [31:0] freq,
  output logic [15:0] phase,
  output logic [4:0]  decim,
  output logic [4:0]  shift,
  output logic [3:0]  dc_step,
  output logic [3:0]  iq_step,
  output logic [95:0] hb_coef,
  output logic        swap,

  output logic        push,
  output logic        push_read,
  output logic [9:0]  push_addr,
  output logic [15:0] push_data,
  output logic        arm_set,
  output logic        snap_set,
  input  logic        fifo_full,
  input  logic        armed,
  input  logic        rb_pending,
  input  logic        rb_ready,
  input  logic [15:0] rb_word,
  input  logic        snap_pending,
  input  logic        snap_ready,
  input  logic [95:0] snap_word,
  input  logic        bank,
  input  logic        out_en,
  input  logic [7:0]  commit_count,
  input  logic [7:0]  ignored_count
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_STATUS     = 10'h001;
  localparam logic [9:0] ADDR_ARM        = 10'h002;
  localparam logic [9:0] ADDR_COMMITS    = 10'h003;
  localparam logic [9:0] ADDR_IGNORED    = 10'h004;
  localparam logic [9:0] ADDR_COEF_ADDR  = 10'h030;
  localparam logic [9:0] ADDR_COEF_DATA  = 10'h031;
  localparam logic [9:0] ADDR_RB_ADDR    = 10'h032;
  localparam logic [9:0] ADDR_RB_DATA    = 10'h033;
  localparam logic [9:0] ADDR_SNAP       = 10'h040;
  localparam logic [9:0] ADDR_SNAP_DC_I  = 10'h041;
  localparam logic [9:0] ADDR_SNAP_DC_Q  = 10'h042;
  localparam logic [9:0] ADDR_SNAP_W_I   = 10'h043;
  localparam logic [9:0] ADDR_SNAP_W_Q   = 10'h044;
  localparam logic [9:0] ADDR_SNAP_OUTS  = 10'h045;
  localparam logic [9:0] ADDR_SNAP_BLOCK = 10'h046;

  localparam int NUM_SHADOW = 13;

  // FREQ_LO, FREQ_HI, PHASE, DECIM, OUT_SHIFT, DC_STEP, IQ_STEP, HB_COEF1 to 6
  localparam logic [9:0] SHADOW_ADDR [NUM_SHADOW] = '{
    10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016,
    10'h020, 10'h021, 10'h022, 10'h023, 10'h024, 10'h025
  };

  localparam logic [15:0] SHADOW_MASK [NUM_SHADOW] = '{
    16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h001F, 16'h001F, 16'h000F, 16'h000F,
    16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF
  };

  localparam logic [15:0] ID_VALUE = {12'hDDC, 4'(NUM_PAIRS)};

  localparam logic [15:0] WRITE_REFUSED  = 16'h0000;
  localparam logic [15:0] WRITE_ACCEPTED = 16'h0001;
  localparam logic [15:0] WRITE_ERROR    = 16'h0002;

  logic [15:0]           shadow [NUM_SHADOW];
  logic [NUM_SHADOW-1:0] shadow_select;
  logic [NUM_SHADOW-1:0] shadow_write;
  logic [NUM_SHADOW-1:0] shadow_clk;
  logic                  shadow_hit;

  logic        is_status;
  logic        is_arm;
  logic        is_coef_addr;
  logic        is_coef_data;
  logic        is_rb_addr;
  logic        is_snap;
  logic        writable;
  logic        adc_reset;
  logic        frozen;
  logic        error;
  logic        refused;
  logic        write_ok;
  logic [15:0] write_status;
  logic [15:0] read_value;
  logic [15:0] status_word;

  logic [9:0]  coef_addr;
  logic [9:0]  rb_addr;
  logic        xreset;
  logic        adc_seen;

  // ------------------------------------------------------------------------
  // Decode and write status
  // ------------------------------------------------------------------------
  always_comb begin
    for (int index = 0; index < NUM_SHADOW; index++) begin
      shadow_select[index] = (req_addr == SHADOW_ADDR[index]);
    end
  end

  assign shadow_hit   = |shadow_select;
  assign is_status    = (req_addr == ADDR_STATUS);
  assign is_arm       = (req_addr == ADDR_ARM);
  assign is_coef_addr = (req_addr == ADDR_COEF_ADDR);
  assign is_coef_data = (req_addr == ADDR_COEF_DATA);
  assign is_rb_addr   = (req_addr == ADDR_RB_ADDR);
  assign is_snap      = (req_addr == ADDR_SNAP);

  assign writable  = shadow_hit || is_status || is_arm || is_coef_addr || is_coef_data || is_rb_addr || is_snap;
  assign adc_reset = !(adc_clear_n && adc_seen);
  assign frozen    = armed && (shadow_hit || is_coef_addr || is_coef_data || is_rb_addr || is_arm);

  assign error = !writable || (is_arm && !req_data[0]);

  assign refused = adc_reset
                || frozen
                || (fifo_full && (is_coef_data || is_rb_addr))
                || (rb_pending && is_rb_addr)
                || (snap_pending && is_snap);

  assign write_ok = req_valid && req_write && !error && !refused;

  always_comb begin
    if (error) begin
      write_status = WRITE_ERROR;
    end else if (refused) begin
      write_status = WRITE_REFUSED;
    end else begin
      write_status = WRITE_ACCEPTED;
    end
  end

  // ------------------------------------------------------------------------
  // Shadow registers
  // ------------------------------------------------------------------------
  assign shadow_write = write_ok ? shadow_select : '0;

  for (genvar index = 0; index < NUM_SHADOW; index++) begin : g_shadow
    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (shadow_write[index]),
      .test_en (scan_mode),
      .gclk    (shadow_clk[index])
    );

    logic [15:0] value;

    always_ff @(posedge shadow_clk[index] or negedge rst_clocked_n) begin
      if (!rst_clocked_n) begin
        value <= '0;
      end else begin
        value <= req_data & SHADOW_MASK[index];
      end
    end

    assign shadow[index] = value;
  end

  assign freq    = {shadow[1], shadow[0]};
  assign phase   = shadow[2];
  assign decim   = shadow[3][4:0];
  assign shift   = shadow[4][4:0];
  assign dc_step = shadow[5][3:0];
  assign iq_step = shadow[6][3:0];
  assign hb_coef = {shadow[12], shadow[11], shadow[10], shadow[9], shadow[8], shadow[7]};

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      coef_addr <= '0;
      rb_addr   <= '0;
      swap      <= 1'b0;
    end else if (write_ok) begin
      if (is_coef_addr) begin
        coef_addr <= req_data[9:0];
      end

      if (is_coef_data) begin
        coef_addr <= coef_addr + 10'd1;
      end

      if (is_rb_addr) begin
        rb_addr <= req_data[9:0];
      end

      if (is_arm) begin
        swap <= req_data[1];
      end
    end
  end

  // adc_seen restarts at 0 with a ring reset, so the first word answered
  // after it reads ADC_RESET = 1 and is refused if it is a write.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      adc_seen <= 1'b0;
    end else begin
      adc_seen <= adc_clear_n;
    end
  end

  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      xreset <= 1'b1;
    end else if (!adc_clear_n) begin
      xreset <= 1'b1;
    end else if (write_ok && is_status && req_data[2]) begin
      xreset <= 1'b0;
    end
  end

  // Coefficient path and handshakes
  assign push      = write_ok && (is_coef_data || is_rb_addr);
  assign push_read = is_rb_addr;
  assign push_addr = is_rb_addr ? req_data[9:0] : coef_addr;
  assign push_data = req_data;
  assign arm_set   = write_ok && is_arm;
  assign snap_set  = write_ok && is_snap;

  // ------------------------------------------------------------------------
  // Read multiplexer
  // ------------------------------------------------------------------------
  assign status_word = {8'd0, out_en, fifo_full, bank, snap_ready, rb_ready, xreset, adc_reset, armed};

  // adc_clear_n samples adc_rst_n itself, so the counts read 0 before an adc
  // reset can change their Gray codes on the way from clk_adc.
  always_comb begin
    read_value = '0;
    case (req_addr)
      ADDR_ID:         read_value = ID_VALUE;
      ADDR_STATUS:     read_value = status_word;
      ADDR_COMMITS:    if (adc_clear_n) read_value = {8'd0, commit_count};
      ADDR_IGNORED:    if (adc_clear_n) read_value = {8'd0, ignored_count};
      ADDR_COEF_ADDR:  read_value = {6'd0, coef_addr};
      ADDR_RB_ADDR:    read_value = {6'd0, rb_addr};
      ADDR_RB_DATA:    read_value = rb_word;
      ADDR_SNAP_DC_I:  read_value = snap_word[15:0];
      ADDR_SNAP_DC_Q:  read_value = snap_word[31:16];
      ADDR_SNAP_W_I:   read_value = snap_word[47:32];
      ADDR_SNAP_W_Q:   read_value = snap_word[63:48];
      ADDR_SNAP_OUTS:  read_value = snap_word[79:64];
      ADDR_SNAP_BLOCK: read_value = snap_word[95:80];
      default:         read_value = '0;
    endcase

    for (int index = 0; index < NUM_SHADOW; index++) begin
      if (shadow_select[index]) begin
        read_value = shadow[index];
      end
    end
  end

  assign resp_data = req_write ? write_status : read_value;

endmodule
