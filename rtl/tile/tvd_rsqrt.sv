module tvd_rsqrt (
  input  logic        clk,
  input  logic [6:0]  index,
  output logic [15:0] value
);

  logic [15:0] table_value;

  // 2^16 / sqrt((index + 0.5) / 32), rounded, for index 32 to 127
  always_comb begin
    case (index)
      7'd32: table_value = 16'd65030;
      7'd33: table_value = 16'd64052;
      7'd34: table_value = 16'd63117;
      7'd35: table_value = 16'd62222;
      7'd36: table_value = 16'd61363;
      7'd37: table_value = 16'd60540;
      7'd38: table_value = 16'd59748;
      7'd39: table_value = 16'd58987;
      7'd40: table_value = 16'd58254;
      7'd41: table_value = 16'd57548;
      7'd42: table_value = 16'd56867;
      7'd43: table_value = 16'd56210;
      7'd44: table_value = 16'd55574;
      7'd45: table_value = 16'd54960;
      7'd46: table_value = 16'd54366;
      7'd47: table_value = 16'd53791;
      7'd48: table_value = 16'd53233;
      7'd49: table_value = 16'd52693;
      7'd50: table_value = 16'd52169;
      7'd51: table_value = 16'd51660;
      7'd52: table_value = 16'd51165;
      7'd53: table_value = 16'd50685;
      7'd54: table_value = 16'd50218;
      7'd55: table_value = 16'd49763;
      7'd56: table_value = 16'd49321;
      7'd57: table_value = 16'd48890;
      7'd58: table_value = 16'd48470;
      7'd59: table_value = 16'd48061;
      7'd60: table_value = 16'd47663;
      7'd61: table_value = 16'd47273;
      7'd62: table_value = 16'd46894;
      7'd63: table_value = 16'd46523;
      7'd64: table_value = 16'd46161;
      7'd65: table_value = 16'd45807;
      7'd66: table_value = 16'd45462;
      7'd67: table_value = 16'd45124;
      7'd68: table_value = 16'd44793;
      7'd69: table_value = 16'd44470;
      7'd70: table_value = 16'd44153;
      7'd71: table_value = 16'd43843;
      7'd72: table_value = 16'd43540;
      7'd73: table_value = 16'd43243;
      7'd74: table_value = 16'd42951;
      7'd75: table_value = 16'd42666;
      7'd76: table_value = 16'd42386;
      7'd77: table_value = 16'd42112;
      7'd78: table_value = 16'd41843;
      7'd79: table_value = 16'd41579;
      7'd80: table_value = 16'd41320;
      7'd81: table_value = 16'd41065;
      7'd82: table_value = 16'd40816;
      7'd83: table_value = 16'd40571;
      7'd84: table_value = 16'd40330;
      7'd85: table_value = 16'd40093;
      7'd86: table_value = 16'd39861;
      7'd87: table_value = 16'd39632;
      7'd88: table_value = 16'd39408;
      7'd89: table_value = 16'd39187;
      7'd90: table_value = 16'd38970;
      7'd91: table_value = 16'd38756;
      7'd92: table_value = 16'd38546;
      7'd93: table_value = 16'd38340;
      7'd94: table_value = 16'd38136;
      7'd95: table_value = 16'd37936;
      7'd96: table_value = 16'd37739;
      7'd97: table_value = 16'd37545;
      7'd98: table_value = 16'd37354;
      7'd99: table_value = 16'd37166;
      7'd100: table_value = 16'd36980;
      7'd101: table_value = 16'd36798;
      7'd102: table_value = 16'd36618;
      7'd103: table_value = 16'd36441;
      7'd104: table_value = 16'd36266;
      7'd105: table_value = 16'd36093;
      7'd106: table_value = 16'd35924;
      7'd107: table_value = 16'd35756;
      7'd108: table_value = 16'd35591;
      7'd109: table_value = 16'd35428;
      7'd110: table_value = 16'd35267;
      7'd111: table_value = 16'd35109;
      7'd112: table_value = 16'd34953;
      7'd113: table_value = 16'd34798;
      7'd114: table_value = 16'd34646;
      7'd115: table_value = 16'd34496;
      7'd116: table_value = 16'd34347;
      7'd117: table_value = 16'd34201;
      7'd118: table_value = 16'd34056;
      7'd119: table_value = 16'd33913;
      7'd120: table_value = 16'd33772;
      7'd121: table_value = 16'd33633;
      7'd122: table_value = 16'd33496;
      7'd123: table_value = 16'd33360;
      7'd124: table_value = 16'd33225;
      7'd125: table_value = 16'd33093;
      7'd126: table_value = 16'd32962;
      7'd127: table_value = 16'd32832;
      default: table_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    value <= table_value;
  end

endmodule
