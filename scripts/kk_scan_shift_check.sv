`timescale 1ns / 1ps

module kk_scan_shift_check;

  localparam int CHAINS = 16;
  localparam int CHAIN_LIMIT = 600;
  localparam int EXTRA_BITS = 256;
  localparam int MAX_CYCLES = CHAIN_LIMIT + EXTRA_BITS;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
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
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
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

  int length [CHAINS];
  string domain [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  // chain lengths and clocks as the stitch recorded them
  task automatic read_chains(input string path, output bit complete);
    int file;
    int chain;
    int count;
    string line;
    string name;
    bit seen [CHAINS];
    complete = 1'b1;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  scan chain list      cannot open %s", path);
      complete = 1'b0;
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", chain, name, count) != 3) continue;
      if (chain < 0 || chain >= CHAINS || count < 1 || count > CHAIN_LIMIT) begin
        $display("FAIL  scan chain list      bad entry: chain %0d of %0d flops", chain, count);
        complete = 1'b0;
        continue;
      end
      length[chain] = count;
      domain[chain] = name;
      seen[chain] = 1'b1;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i]) begin
        $display("FAIL  scan chain list      chain %0d missing from %s", i, path);
        complete = 1'b0;
      end
    end
  endtask

  // one xorshift generator a chain, seeded apart
  task automatic make_patterns(input int seed);
    bit [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9e37_79b9 * (i + 1) ^ seed;
      if (state == 0) state = 1;
      for (int n = 0; n < MAX_CYCLES; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i][n] = state[0];
      end
    end
  endtask

  function automatic bit in_phase(input int chain, input int phase);
    return (chain == CHAINS - 1) == (phase == 1);
  endfunction

  string chain_file = "scan_chains.txt";
  real period_ns = 40.0;
  int seed = 1;
  int flops = -1;
  int longest = 0;
  int total = 0;
  int cycles;
  int passed = 0;
  int failed = 0;
  bit complete;
  string other_clocks = "";

  initial begin
    void'($value$plusargs("chains=%s", chain_file));
    void'($value$plusargs("shift_period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flops=%d", flops));
    read_chains(chain_file, complete);
    if (!complete) begin
      $display("0 passed, 1 failed");
      $fatal(1, "scan chain list incomplete");
    end
    make_patterns(seed);
    foreach (length[i]) begin
      if (length[i] > longest) longest = length[i];
      total += length[i];
      first_error[i] = -1;
    end
    cycles = longest + EXTRA_BITS;

    // every scan flop of the netlist on some chain of the list, and the
    // list's clocks as the shift below applies them
    for (int i = 0; i < CHAINS; i++) begin
      if (domain[i] != (i == CHAINS - 1 ? "hclk" : "clk")) begin
        other_clocks = {other_clocks, $sformatf(" %0d:%s", i, domain[i])};
      end
    end
    if (total == flops && other_clocks == "") begin
      passed++;
      $display("PASS  scan chain list      %0d flops in %0d chains, as in the netlist", total, CHAINS);
    end else begin
      failed++;
      $display("FAIL  scan chain list      %0d flops in %0d chains, %0d scan flops in the netlist, other clocks:%s",
               total, CHAINS, flops, other_clocks);
    end

    // chains 0 to 14 shift with clk alone and chain 15 with hclk alone, so a
    // flop on the other clock breaks its chain; the inputs change on the falling
    // edge and the outputs are read just before it
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < cycles; n++) begin
        for (int i = 0; i < CHAINS; i++) begin
          if (in_phase(i, phase)) scan_in[i] = pattern[i][n];
        end
        #(period_ns / 2.0);
        if (phase == 0) clk = 1'b1;
        else hclk = 1'b1;
        #(period_ns / 2.0 - 1.0);
        for (int i = 0; i < CHAINS; i++) begin
          if (in_phase(i, phase) && n + 1 >= length[i]) begin
            checked[i]++;
            if ($isunknown(scan_out[i])) begin
              unknowns[i]++;
              if (first_error[i] < 0) first_error[i] = n + 1 - length[i];
            end else if (scan_out[i] !== pattern[i][n + 1 - length[i]]) begin
              mismatches[i]++;
              if (first_error[i] < 0) first_error[i] = n + 1 - length[i];
            end
          end
        end
        #1.0;
        clk = 1'b0;
        hclk = 1'b0;
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && unknowns[i] == 0 && checked[i] > 0) begin
        passed++;
        $display("PASS  scan shift chain %2d  %0d flops on %s, %0d bits arrived after %0d shifts",
                 i, length[i], domain[i], checked[i], length[i]);
      end else begin
        failed++;
        $display("FAIL  scan shift chain %2d  %0d flops on %s, %0d of %0d bits wrong, %0d unknown, first at bit %0d",
                 i, length[i], domain[i], mismatches[i], checked[i], unknowns[i], first_error[i]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "scan shift failed on %0d chains", failed);
    $finish;
  end

endmodule
