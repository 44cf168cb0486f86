// FFT twiddle octant table for 512 points

module pnm_fft_table512 (
  input  logic [5:0]  index,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [31:0] entry;

  // Look up round(32768 cos) and round(32768 sin) of 2 pi index / 512
  // The cosine of index 0 is 32767, the largest value that fits.
  always_comb begin
    case (index)
      6'd0: entry = {16'd0, 16'd32767};
      6'd1: entry = {16'd402, 16'd32766};
      6'd2: entry = {16'd804, 16'd32758};
      6'd3: entry = {16'd1206, 16'd32746};
      6'd4: entry = {16'd1608, 16'd32729};
      6'd5: entry = {16'd2009, 16'd32706};
      6'd6: entry = {16'd2411, 16'd32679};
      6'd7: entry = {16'd2811, 16'd32647};
      6'd8: entry = {16'd3212, 16'd32610};
      6'd9: entry = {16'd3612, 16'd32568};
      6'd10: entry = {16'd4011, 16'd32522};
      6'd11: entry = {16'd4410, 16'd32470};
      6'd12: entry = {16'd4808, 16'd32413};
      6'd13: entry = {16'd5205, 16'd32352};
      6'd14: entry = {16'd5602, 16'd32286};
      6'd15: entry = {16'd5998, 16'd32214};
      6'd16: entry = {16'd6393, 16'd32138};
      6'd17: entry = {16'd6787, 16'd32058};
      6'd18: entry = {16'd7180, 16'd31972};
      6'd19: entry = {16'd7571, 16'd31881};
      6'd20: entry = {16'd7962, 16'd31786};
      6'd21: entry = {16'd8351, 16'd31686};
      6'd22: entry = {16'd8740, 16'd31581};
      6'd23: entry = {16'd9127, 16'd31471};
      6'd24: entry = {16'd9512, 16'd31357};
      6'd25: entry = {16'd9896, 16'd31238};
      6'd26: entry = {16'd10279, 16'd31114};
      6'd27: entry = {16'd10660, 16'd30986};
      6'd28: entry = {16'd11039, 16'd30853};
      6'd29: entry = {16'd11417, 16'd30715};
      6'd30: entry = {16'd11793, 16'd30572};
      6'd31: entry = {16'd12167, 16'd30425};
      6'd32: entry = {16'd12540, 16'd30274};
      6'd33: entry = {16'd12910, 16'd30118};
      6'd34: entry = {16'd13279, 16'd29957};
      6'd35: entry = {16'd13646, 16'd29792};
      6'd36: entry = {16'd14010, 16'd29622};
      6'd37: entry = {16'd14373, 16'd29448};
      6'd38: entry = {16'd14733, 16'd29269};
      6'd39: entry = {16'd15091, 16'd29086};
      6'd40: entry = {16'd15447, 16'd28899};
      6'd41: entry = {16'd15800, 16'd28707};
      6'd42: entry = {16'd16151, 16'd28511};
      6'd43: entry = {16'd16500, 16'd28311};
      6'd44: entry = {16'd16846, 16'd28106};
      6'd45: entry = {16'd17190, 16'd27897};
      6'd46: entry = {16'd17531, 16'd27684};
      6'd47: entry = {16'd17869, 16'd27467};
      6'd48: entry = {16'd18205, 16'd27246};
      6'd49: entry = {16'd18538, 16'd27020};
      6'd50: entry = {16'd18868, 16'd26791};
      6'd51: entry = {16'd19195, 16'd26557};
      6'd52: entry = {16'd19520, 16'd26320};
      6'd53: entry = {16'd19841, 16'd26078};
      6'd54: entry = {16'd20160, 16'd25833};
      6'd55: entry = {16'd20475, 16'd25583};
      6'd56: entry = {16'd20788, 16'd25330};
      6'd57: entry = {16'd21097, 16'd25073};
      6'd58: entry = {16'd21403, 16'd24812};
      6'd59: entry = {16'd21706, 16'd24548};
      6'd60: entry = {16'd22006, 16'd24279};
      6'd61: entry = {16'd22302, 16'd24008};
      6'd62: entry = {16'd22595, 16'd23732};
      6'd63: entry = {16'd22884, 16'd23453};
    endcase
  end

  assign cosine = entry[15:0];
  assign sine = entry[31:16];

endmodule
