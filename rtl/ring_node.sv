// ==========================================================================
// ring_node.sv  Register ring node with one-cycle pass-through
// ==========================================================================

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        clear_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [15:0] req_data,
  input  logic [15:0] resp_data
);

  logic [3:0]  hop;
  logic [1:0]  op;
  logic        request;
  logic        accept;
  logic        take;
  logic [31:0] word_out;

  assign hop     = ring_in_data[31:28];
  assign op      = ring_in_data[27:26];
  assign request = !op[1];

  // rst_n falls asynchronously and reaches the valid bit alone, so a word is
  // either taken whole or dropped. The data bits and the answer are gated by
  // the same reset taken at a clock edge, and the port registers have no
  // reset, so a word already on ring_out is never cut short.
  assign accept = ring_in_valid && rst_n && clear_n;
  assign take   = ring_in_valid && rst_clocked_n && clear_n;

  // Request for this node
  assign req_valid = accept && request && (hop == 4'd0);
  assign req_write = (op == 2'd0);
  assign req_addr  = ring_in_data[25:16];
  assign req_data  = ring_in_data[15:0];

  // Outgoing word
  always_comb begin
    word_out = ring_in_data;
    if (request && hop != 4'd0) begin
      word_out[31:28] = hop - 4'd1;
    end else if (request) begin
      word_out = {4'd0, 1'b1, op[0], req_addr, resp_data};
    end
  end

  always_ff @(posedge clk) begin
    ring_out_valid <= accept;
    ring_out_data  <= take ? word_out : 32'd0;
  end

endmodule
