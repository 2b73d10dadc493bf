module kk_reciprocal (
  input  logic        clk,
  input  logic [15:0] estimate,
  output logic [14:0] reciprocal,
  output logic [3:0]  exponent
);

  // seed y0 = floor(2^30 / d) and remainder 2^30 mod d for d = 32768 + 512 i + 256
  function automatic logic [63:0][14:0] seed_table();
    logic [63:0][14:0] table_words;
    for (int i = 0; i < 64; i++) begin
      table_words[i] = 15'((2 ** 30) / (32768 + 512 * i + 256));
    end
    return table_words;
  endfunction

  function automatic logic [63:0][15:0] remainder_table();
    logic [63:0][15:0] table_words;
    for (int i = 0; i < 64; i++) begin
      table_words[i] = 16'((2 ** 30) % (32768 + 512 * i + 256));
    end
    return table_words;
  endfunction

  localparam logic [63:0][14:0] SEED      = seed_table();
  localparam logic [63:0][15:0] REMAINDER = remainder_table();

  // normalize
  logic [15:0] divisor;
  logic [15:0] shifted_8;
  logic [15:0] shifted_4;
  logic [15:0] shifted_2;
  logic [14:0] fraction;
  logic [3:0]  zeros;

  always_comb begin
    divisor   = (estimate == 16'd0) ? 16'd1 : estimate;
    zeros[3]  = divisor[15:8] == 8'd0;
    shifted_8 = zeros[3] ? divisor << 8 : divisor;
    zeros[2]  = shifted_8[15:12] == 4'd0;
    shifted_4 = zeros[2] ? shifted_8 << 4 : shifted_8;
    zeros[1]  = shifted_4[15:14] == 2'd0;
    shifted_2 = zeros[1] ? shifted_4 << 2 : shifted_4;
    zeros[0]  = !shifted_2[15];
    fraction  = zeros[0] ? {shifted_2[13:0], 1'b0} : shifted_2[14:0];
  end

  // stage 1, table lookup
  logic signed [8:0]  offset_1;
  logic signed [15:0] seed_1;
  logic signed [16:0] remainder_1;
  logic [3:0]         exponent_1;

  always_ff @(posedge clk) begin
    offset_1    <= {!fraction[8], fraction[7:0]};
    seed_1      <= {1'b0, SEED[fraction[14:9]]};
    remainder_1 <= {1'b0, REMAINDER[fraction[14:9]]};
    exponent_1  <= ~zeros;
  end

  // stage 2, Newton step
  // nn * y0 equals 2^30 - remainder + offset * y0 with offset = nn[8:0] - 256, so
  // u = 65536 - (nn * y0 >> 15) is 32768 + correction and needs only a short product
  logic signed [25:0] newton_sum;
  logic signed [8:0]  correction_2;
  logic signed [15:0] seed_2;
  logic [3:0]         exponent_2;

  assign newton_sum = 26'(remainder_1) - 26'(offset_1) * 26'(seed_1) + 26'sd32767;

  always_ff @(posedge clk) begin
    correction_2 <= 9'(newton_sum >>> 15);
    seed_2       <= seed_1;
    exponent_2   <= exponent_1;
  end

  // stage 3, r = y0 * u >> 15 taken as y0 + (y0 * correction >> 15)
  logic [14:0] refined;

  assign refined = 15'(26'(seed_2) + ((26'(seed_2) * 26'(correction_2)) >>> 15));

  always_ff @(posedge clk) begin
    reciprocal <= refined;
    exponent   <= exponent_2;
  end

endmodule
