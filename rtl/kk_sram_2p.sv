module kk_sram_2p (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_q,

  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_q,

  input  logic        bist_en,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [7:0]  bist_a_addr,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [7:0]  bist_b_addr,
  input  logic [31:0] bist_din,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic [31:0] bist_expect,
  output logic        bist_fail
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK       (clk),
    .A_MEN       (a_wen | a_ren),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_wen | bist_a_ren),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ('1),
    .B_CLK       (clk),
    .B_MEN       (b_wen | b_ren),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_wen | bist_b_ren),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ('1)
  );

  // capture registers at the macro pins, clocked only in the cycle after a
  // read of their port, since the macro holds its output between reads
  logic a_read;
  logic b_read;
  logic a_capture_clk;
  logic b_capture_clk;

  always_ff @(posedge clk) begin
    a_read <= a_ren || bist_a_ren;
    b_read <= b_ren || bist_b_ren;
  end

  kk_clock_gate u_a_capture_gate (
    .clk     (clk),
    .enable  (a_read),
    .scan_en (scan_en),
    .gclk    (a_capture_clk)
  );

  kk_clock_gate u_b_capture_gate (
    .clk     (clk),
    .enable  (b_read),
    .scan_en (scan_en),
    .gclk    (b_capture_clk)
  );

  always_ff @(posedge a_capture_clk) begin
    a_q <= a_dout;
  end

  always_ff @(posedge b_capture_clk) begin
    b_q <= b_dout;
  end

  // bist comparator
  logic mismatch;

  assign mismatch = (bist_check_a && (a_q != bist_expect)) || (bist_check_b && (b_q != bist_expect));

  always_ff @(posedge clk) begin
    bist_fail <= mismatch;
  end

endmodule
