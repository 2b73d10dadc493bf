module kk_complex_multiplier (
  input  logic               clk,
  input  logic [31:0]        point,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic [31:0]        product
);

  logic signed [15:0] real_part;
  logic signed [15:0] imag_part;

  assign real_part = point[31:16];
  assign imag_part = point[15:0];

  // twiddle halves, low byte unsigned and high byte signed
  logic signed [8:0] cosine_low;
  logic signed [7:0] cosine_high;
  logic signed [8:0] sine_low;
  logic signed [7:0] sine_high;

  assign cosine_low  = {1'b0, cosine[7:0]};
  assign cosine_high = cosine[15:8];
  assign sine_low    = {1'b0, sine[7:0]};
  assign sine_high   = sine[15:8];

  // stage 1, partial products
  // the high products keep only the 22 bits that reach the result
  logic signed [23:0] real_cosine_low_next;
  logic signed [21:0] real_cosine_high_next;
  logic signed [23:0] real_sine_low_next;
  logic signed [21:0] real_sine_high_next;
  logic signed [23:0] imag_cosine_low_next;
  logic signed [21:0] imag_cosine_high_next;
  logic signed [23:0] imag_sine_low_next;
  logic signed [21:0] imag_sine_high_next;

  assign real_cosine_low_next  = real_part * cosine_low;
  assign real_cosine_high_next = real_part * cosine_high;
  assign real_sine_low_next    = real_part * sine_low;
  assign real_sine_high_next   = real_part * sine_high;
  assign imag_cosine_low_next  = imag_part * cosine_low;
  assign imag_cosine_high_next = imag_part * cosine_high;
  assign imag_sine_low_next    = imag_part * sine_low;
  assign imag_sine_high_next   = imag_part * sine_high;

  logic signed [23:0] real_cosine_low;
  logic signed [21:0] real_cosine_high;
  logic signed [23:0] real_sine_low;
  logic signed [21:0] real_sine_high;
  logic signed [23:0] imag_cosine_low;
  logic signed [21:0] imag_cosine_high;
  logic signed [23:0] imag_sine_low;
  logic signed [21:0] imag_sine_high;

  always_ff @(posedge clk) begin
    real_cosine_low  <= real_cosine_low_next;
    real_cosine_high <= real_cosine_high_next;
    real_sine_low    <= real_sine_low_next;
    real_sine_high   <= real_sine_high_next;
    imag_cosine_low  <= imag_cosine_low_next;
    imag_cosine_high <= imag_cosine_high_next;
    imag_sine_low    <= imag_sine_low_next;
    imag_sine_high   <= imag_sine_high_next;
  end

  // stage 2, rounded sums
  logic signed [29:0] real_sum;
  logic signed [29:0] imag_sum;
  logic signed [15:0] real_rounded;
  logic signed [15:0] imag_rounded;

  assign real_sum = (30'(real_cosine_high) <<< 8) - (30'(imag_sine_high) <<< 8)
                  + 30'(real_cosine_low) - 30'(imag_sine_low) + 30'sd8192;
  assign imag_sum = (30'(real_sine_high) <<< 8) + (30'(imag_cosine_high) <<< 8)
                  + 30'(real_sine_low) + 30'(imag_cosine_low) + 30'sd8192;

  assign real_rounded = 16'(real_sum >>> 14);
  assign imag_rounded = 16'(imag_sum >>> 14);

  always_ff @(posedge clk) begin
    product <= {real_rounded, imag_rounded};
  end

endmodule
