// Keys cubic coefficients (a = -0.5) for the 16 phases, scaled to 256
module ddb_dp_keys_table (
  input  logic [3:0]       phase,
  output logic [5:0]       tap0,
  output logic [9:0]       tap1,
  output logic [9:0]       tap2,
  output logic [5:0]       tap3
);

  // Taps 0 and 3 lie between -19 and 0, so they are held as 6-bit signed values.
  always_comb begin
    case (phase)
      4'd0:    {tap0, tap1, tap2, tap3} = {6'sd0,   10'sd256, 10'sd0,   6'sd0};
      4'd1:    {tap0, tap1, tap2, tap3} = {-6'sd7,  10'sd253, 10'sd10,  6'sd0};
      4'd2:    {tap0, tap1, tap2, tap3} = {-6'sd12, 10'sd247, 10'sd23,  -6'sd2};
      4'd3:    {tap0, tap1, tap2, tap3} = {-6'sd16, 10'sd237, 10'sd39,  -6'sd4};
      4'd4:    {tap0, tap1, tap2, tap3} = {-6'sd18, 10'sd222, 10'sd58,  -6'sd6};
      4'd5:    {tap0, tap1, tap2, tap3} = {-6'sd19, 10'sd206, 10'sd78,  -6'sd9};
      4'd6:    {tap0, tap1, tap2, tap3} = {-6'sd19, 10'sd186, 10'sd100, -6'sd11};
      4'd7:    {tap0, tap1, tap2, tap3} = {-6'sd18, 10'sd166, 10'sd122, -6'sd14};
      4'd8:    {tap0, tap1, tap2, tap3} = {-6'sd16, 10'sd144, 10'sd144, -6'sd16};
      4'd9:    {tap0, tap1, tap2, tap3} = {-6'sd14, 10'sd122, 10'sd166, -6'sd18};
      4'd10:   {tap0, tap1, tap2, tap3} = {-6'sd11, 10'sd100, 10'sd186, -6'sd19};
      4'd11:   {tap0, tap1, tap2, tap3} = {-6'sd9,  10'sd78,  10'sd206, -6'sd19};
      4'd12:   {tap0, tap1, tap2, tap3} = {-6'sd6,  10'sd58,  10'sd222, -6'sd18};
      4'd13:   {tap0, tap1, tap2, tap3} = {-6'sd4,  10'sd39,  10'sd237, -6'sd16};
      4'd14:   {tap0, tap1, tap2, tap3} = {-6'sd2,  10'sd23,  10'sd247, -6'sd12};
      default: {tap0, tap1, tap2, tap3} = {6'sd0,   10'sd10,  10'sd253, -6'sd7};
    endcase
  end

endmodule
