module kk_twiddle_rom (
  input  logic [8:0]         index,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // first eighth of the circle, W[0] to W[64]
  function automatic logic [31:0] entry_of(input logic [6:0] step);
    logic [31:0] value;
    case (step)
      7'd0:  value = {16'd16384, 16'd0};
      7'd1:  value = {16'd16383, 16'd201};
      7'd2:  value = {16'd16379, 16'd402};
      7'd3:  value = {16'd16373, 16'd603};
      7'd4:  value = {16'd16364, 16'd804};
      7'd5:  value = {16'd16353, 16'd1005};
      7'd6:  value = {16'd16340, 16'd1205};
      7'd7:  value = {16'd16324, 16'd1406};
      7'd8:  value = {16'd16305, 16'd1606};
      7'd9:  value = {16'd16284, 16'd1806};
      7'd10: value = {16'd16261, 16'd2006};
      7'd11: value = {16'd16235, 16'd2205};
      7'd12: value = {16'd16207, 16'd2404};
      7'd13: value = {16'd16176, 16'd2603};
      7'd14: value = {16'd16143, 16'd2801};
      7'd15: value = {16'd16107, 16'd2999};
      7'd16: value = {16'd16069, 16'd3196};
      7'd17: value = {16'd16029, 16'd3393};
      7'd18: value = {16'd15986, 16'd3590};
      7'd19: value = {16'd15941, 16'd3786};
      7'd20: value = {16'd15893, 16'd3981};
      7'd21: value = {16'd15843, 16'd4176};
      7'd22: value = {16'd15791, 16'd4370};
      7'd23: value = {16'd15736, 16'd4563};
      7'd24: value = {16'd15679, 16'd4756};
      7'd25: value = {16'd15619, 16'd4948};
      7'd26: value = {16'd15557, 16'd5139};
      7'd27: value = {16'd15493, 16'd5330};
      7'd28: value = {16'd15426, 16'd5520};
      7'd29: value = {16'd15357, 16'd5708};
      7'd30: value = {16'd15286, 16'd5897};
      7'd31: value = {16'd15213, 16'd6084};
      7'd32: value = {16'd15137, 16'd6270};
      7'd33: value = {16'd15059, 16'd6455};
      7'd34: value = {16'd14978, 16'd6639};
      7'd35: value = {16'd14896, 16'd6823};
      7'd36: value = {16'd14811, 16'd7005};
      7'd37: value = {16'd14724, 16'd7186};
      7'd38: value = {16'd14635, 16'd7366};
      7'd39: value = {16'd14543, 16'd7545};
      7'd40: value = {16'd14449, 16'd7723};
      7'd41: value = {16'd14354, 16'd7900};
      7'd42: value = {16'd14256, 16'd8076};
      7'd43: value = {16'd14155, 16'd8250};
      7'd44: value = {16'd14053, 16'd8423};
      7'd45: value = {16'd13949, 16'd8595};
      7'd46: value = {16'd13842, 16'd8765};
      7'd47: value = {16'd13733, 16'd8935};
      7'd48: value = {16'd13623, 16'd9102};
      7'd49: value = {16'd13510, 16'd9269};
      7'd50: value = {16'd13395, 16'd9434};
      7'd51: value = {16'd13279, 16'd9598};
      7'd52: value = {16'd13160, 16'd9760};
      7'd53: value = {16'd13039, 16'd9921};
      7'd54: value = {16'd12916, 16'd10080};
      7'd55: value = {16'd12792, 16'd10238};
      7'd56: value = {16'd12665, 16'd10394};
      7'd57: value = {16'd12537, 16'd10549};
      7'd58: value = {16'd12406, 16'd10702};
      7'd59: value = {16'd12274, 16'd10853};
      7'd60: value = {16'd12140, 16'd11003};
      7'd61: value = {16'd12004, 16'd11151};
      7'd62: value = {16'd11866, 16'd11297};
      7'd63: value = {16'd11727, 16'd11442};
      7'd64: value = {16'd11585, 16'd11585};
      default: value = '0;
    endcase
    return value;
  endfunction

  logic [1:0]         quadrant;
  logic [6:0]         offset;
  logic               upper;
  logic [6:0]         eighth;
  logic [31:0]        entry;
  logic signed [15:0] first_cosine;
  logic signed [15:0] first_sine;

  assign quadrant = index[8:7];
  assign offset   = index[6:0];

  // second eighth from the first, cos(pi/2 - x) = sin(x)
  assign upper  = offset > 7'd64;
  assign eighth = upper ? 7'd0 - offset : offset;
  assign entry  = entry_of(eighth);

  assign first_cosine = upper ? entry[15:0] : entry[31:16];
  assign first_sine   = upper ? entry[31:16] : entry[15:0];

  // rotate by a multiple of pi/2
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine = first_cosine;
        sine   = first_sine;
      end
      2'd1: begin
        cosine = -first_sine;
        sine   = first_cosine;
      end
      2'd2: begin
        cosine = -first_cosine;
        sine   = -first_sine;
      end
      default: begin
        cosine = first_sine;
        sine   = -first_cosine;
      end
    endcase
  end

endmodule
