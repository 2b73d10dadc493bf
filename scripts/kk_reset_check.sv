`timescale 1ns / 1ps

module kk_reset_check;

  localparam real CLK_PERIOD = 7.042;
  localparam real HCLK_PERIOD = 16.025;
  localparam real CORE_RESET_NS = 64.1;
  localparam real FABRIC_RESET_NS = 80.1;
  localparam int CHECK_CYCLES = 64;
  localparam int ITEMS = 7;

  // ports, every input known and in the functional mode
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         fft_valid = 1'b0;
  logic         fft_sos = 1'b0;
  logic [127:0] fft_data = '0;
  logic [129:0] pass_in = '0;
  wire  [129:0] pass_out;
  wire          det_valid;
  logic         det_ready = 1'b0;
  wire  [8:0]   det_lag;
  wire  [15:0]  det_metric;
  wire          det_flag;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         mbist_start = 1'b0;
  wire          mbist_done;
  wire          mbist_fail;

  kanyakumari dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .fft_valid(fft_valid),
    .fft_sos(fft_sos),
    .fft_data(fft_data),
    .pass_in(pass_in),
    .pass_out(pass_out),
    .det_valid(det_valid),
    .det_ready(det_ready),
    .det_lag(det_lag),
    .det_metric(det_metric),
    .det_flag(det_flag),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // resets held for their minimum lengths from time 0
  initial begin
    #(CORE_RESET_NS);
    rst_n = 1'b1;
  end

  initial begin
    #(FABRIC_RESET_NS);
    hresetn = 1'b1;
  end

  string names [ITEMS] = '{"det_valid", "hreadyout", "hresp", "mbist_done", "mbist_fail",
                           "pass_out", "scan_out"};
  int samples [ITEMS];
  int unknown [ITEMS];
  realtime first_unknown [ITEMS];
  string unknown_bits [ITEMS];

  function automatic string bit_list(input logic [255:0] value, input int width);
    string text = "";
    int shown = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i]) && shown < 16) begin
        text = {text, $sformatf(" [%0d]", i)};
        shown++;
      end
    end
    return text;
  endfunction

  task automatic sample(input int item, input logic [255:0] value, input int width);
    bit known = 1'b1;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) known = 1'b0;
    end
    samples[item]++;
    if (!known) begin
      if (unknown[item] == 0) begin
        first_unknown[item] = $realtime;
        unknown_bits[item] = bit_list(value, width);
      end
      unknown[item]++;
    end
  endtask

  // the outputs of both domains, read in the middle of each cycle of either clock
  bit checking = 1'b0;

  always @(negedge clk or negedge hclk) begin
    if (checking) begin
      sample(0, 256'(det_valid), 1);
      sample(1, 256'(hreadyout), 1);
      sample(2, 256'(hresp), 1);
      sample(3, 256'(mbist_done), 1);
      sample(4, 256'(mbist_fail), 1);
      sample(5, 256'(pass_out), 130);
      sample(6, 256'(scan_out), 16);
    end
  end

  int passed = 0;
  int failed = 0;

  initial begin
    #(FABRIC_RESET_NS);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    for (int i = 0; i < ITEMS; i++) begin
      string label;
      label = {names[i], "                "};
      label = label.substr(0, 15);
      if (samples[i] > 0 && unknown[i] == 0) begin
        passed++;
        $display("PASS  known after reset  %s %0d samples, none unknown", label, samples[i]);
      end else begin
        failed++;
        $display("FAIL  known after reset  %s %0d of %0d samples unknown, first at %0.1f ns, bits%s",
                 label, unknown[i], samples[i], first_unknown[i], unknown_bits[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "%0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
