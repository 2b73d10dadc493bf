module kk_bin_power (
  input  logic        clk,
  input  logic [31:0] bin,
  output logic [15:0] power
);

  // each square is built from byte products as h * h * 2^16 + h * l * 2^9 + l * l
  logic signed [7:0]  i_high;
  logic signed [8:0]  i_low;
  logic signed [7:0]  q_high;
  logic signed [8:0]  q_low;

  assign i_high = bin[31:24];
  assign i_low  = {1'b0, bin[23:16]};
  assign q_high = bin[15:8];
  assign q_low  = {1'b0, bin[7:0]};

  // byte products
  logic signed [16:0] high_terms;
  logic signed [17:0] cross_terms;
  logic signed [17:0] low_terms;

  always_ff @(posedge clk) begin
    high_terms  <= 17'(i_high) * 17'(i_high) + 17'(q_high) * 17'(q_high);
    cross_terms <= 18'(i_high) * 18'(i_low) + 18'(q_high) * 18'(q_low);
    low_terms   <= 18'(i_low) * 18'(i_low) + 18'(q_low) * 18'(q_low);
  end

  // sum, shift and limit
  logic [16:0] scaled;

  assign scaled = 17'(((34'(high_terms) <<< 16) + (34'(cross_terms) <<< 9) + 34'(low_terms)) >>> 15);

  // the sum is at most 2^31, reached only at I = Q = -32768
  always_ff @(posedge clk) begin
    power <= scaled[16] ? 16'hFFFF : scaled[15:0];
  end

endmodule
