// ==========================================================================
// sine_table.sv  Quarter-wave sine and cosine lookup, two stages
// ==========================================================================

module sine_table (
  input  logic       clk,
  input  logic [9:0] phase,
  output logic [8:0] sine_size,
  output logic       sine_negative,
  output logic [8:0] cosine_size,
  output logic       cosine_negative
);

  // round(511 sin(2 pi (2n+1) / 2048)), n = 255 down to 0
  localparam logic [256*9-1:0] QUARTER = {
    9'd511, 9'd511, 9'd511, 9'd511, 9'd511, 9'd511, 9'd511, 9'd510, 9'd510, 9'd510, 9'd510, 9'd510,
    9'd509, 9'd509, 9'd509, 9'd509, 9'd508, 9'd508, 9'd508, 9'd507, 9'd507, 9'd507, 9'd506, 9'd506,
    9'd505, 9'd505, 9'd504, 9'd504, 9'd503, 9'd503, 9'd502, 9'd501, 9'd501, 9'd500, 9'd500, 9'd499,
    9'd498, 9'd498, 9'd497, 9'd496, 9'd495, 9'd495, 9'd494, 9'd493, 9'd492, 9'd491, 9'd490, 9'd489,
    9'd489, 9'd488, 9'd487, 9'd486, 9'd485, 9'd484, 9'd483, 9'd482, 9'd481, 9'd480, 9'd478, 9'd477,
    9'd476, 9'd475, 9'd474, 9'd473, 9'd472, 9'd470, 9'd469, 9'd468, 9'd467, 9'd465, 9'd464, 9'd463,
    9'd461, 9'd460, 9'd459, 9'd457, 9'd456, 9'd454, 9'd453, 9'd451, 9'd450, 9'd448, 9'd447, 9'd445,
    9'd444, 9'd442, 9'd441, 9'd439, 9'd437, 9'd436, 9'd434, 9'd433, 9'd431, 9'd429, 9'd427, 9'd426,
    9'd424, 9'd422, 9'd420, 9'd419, 9'd417, 9'd415, 9'd413, 9'd411, 9'd410, 9'd408, 9'd406, 9'd404,
    9'd402, 9'd400, 9'd398, 9'd396, 9'd394, 9'd392, 9'd390, 9'd388, 9'd386, 9'd384, 9'd382, 9'd380,
    9'd378, 9'd375, 9'd373, 9'd371, 9'd369, 9'd367, 9'd365, 9'd362, 9'd360, 9'd358, 9'd356, 9'd353,
    9'd351, 9'd349, 9'd347, 9'd344, 9'd342, 9'd340, 9'd337, 9'd335, 9'd333, 9'd330, 9'd328, 9'd325,
    9'd323, 9'd321, 9'd318, 9'd316, 9'd313, 9'd311, 9'd308, 9'd306, 9'd303, 9'd301, 9'd298, 9'd296,
    9'd293, 9'd290, 9'd288, 9'd285, 9'd283, 9'd280, 9'd277, 9'd275, 9'd272, 9'd269, 9'd267, 9'd264,
    9'd261, 9'd259, 9'd256, 9'd253, 9'd251, 9'd248, 9'd245, 9'd242, 9'd239, 9'd237, 9'd234, 9'd231,
    9'd228, 9'd226, 9'd223, 9'd220, 9'd217, 9'd214, 9'd211, 9'd209, 9'd206, 9'd203, 9'd200, 9'd197,
    9'd194, 9'd191, 9'd188, 9'd185, 9'd182, 9'd180, 9'd177, 9'd174, 9'd171, 9'd168, 9'd165, 9'd162,
    9'd159, 9'd156, 9'd153, 9'd150, 9'd147, 9'd144, 9'd141, 9'd138, 9'd135, 9'd132, 9'd129, 9'd126,
    9'd123, 9'd120, 9'd117, 9'd113, 9'd110, 9'd107, 9'd104, 9'd101, 9'd98, 9'd95, 9'd92, 9'd89,
    9'd86, 9'd83, 9'd80, 9'd77, 9'd73, 9'd70, 9'd67, 9'd64, 9'd61, 9'd58, 9'd55, 9'd52,
    9'd49, 9'd45, 9'd42, 9'd39, 9'd36, 9'd33, 9'd30, 9'd27, 9'd24, 9'd20, 9'd17, 9'd14,
    9'd11, 9'd8, 9'd5, 9'd2
  };

  logic [1:0] quadrant;
  logic [7:0] mirrored;
  logic [8:0] rising;
  logic [8:0] falling;

  // table read
  assign mirrored = ~phase[7:0];

  always_ff @(posedge clk) begin
    quadrant <= phase[9:8];
    rising   <= QUARTER[9*phase[7:0] +: 9];
    falling  <= QUARTER[9*mirrored +: 9];
  end

  // Values leave as sign and magnitude, and the mixers apply the sign to
  // their Booth digits.
  always_ff @(posedge clk) begin
    sine_size       <= quadrant[0] ? falling : rising;
    cosine_size     <= quadrant[0] ? rising : falling;
    sine_negative   <= quadrant[1];
    cosine_negative <= quadrant[1] ^ quadrant[0];
  end

endmodule
