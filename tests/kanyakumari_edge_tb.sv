`timescale 1ns / 1ps

module kanyakumari_edge_tb;

  import kk_model_pkg::*;

  localparam real HCLK_PERIOD = 16.025;
  localparam real DRIVE_NS = 1.0;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         fft_valid = 1'b0;
  logic         fft_sos = 1'b0;
  logic [127:0] fft_data = '0;
  logic [129:0] pass_in = '0;
  logic [129:0] pass_out;
  logic         det_valid;
  logic         det_ready = 1'b1;
  logic [8:0]   det_lag;
  logic [15:0]  det_metric;
  logic         det_flag;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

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
    .hready(hreadyout),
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

  string test_name = "energy_limit";
  int seed = 1;
  real period_ns = 7.042;
  kk_random stimulus;
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // clocks
  initial begin : core_clock
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : fabric_clock
    #3.3;
    forever begin
      #8.012;
      hclk = 1'b1;
      #8.013;
      hclk = 1'b0;
    end
  end

  initial begin : power_up
    #0.5;
    rst_n <= 1'b0;
    hresetn <= 1'b0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic start_up();
    wait_cycles(12);
    #0.3 rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= #(DRIVE_NS) 1'b1;
    repeat (8) @(posedge hclk);
  endtask

  // bus, one transfer at a time; status 0 OKAY, 1 ERROR, 2 hung
  task automatic ahb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output int status);
    int waits;
    status = 2;
    read_data = '0;
    @(posedge hclk);
    hsel <= #(DRIVE_NS) 1'b1;
    haddr <= #(DRIVE_NS) address;
    htrans <= #(DRIVE_NS) 2'b10;
    hwrite <= #(DRIVE_NS) write;
    hsize <= #(DRIVE_NS) 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    hsel <= #(DRIVE_NS) 1'b0;
    htrans <= #(DRIVE_NS) 2'b00;
    hwrite <= #(DRIVE_NS) 1'b0;
    hwdata <= #(DRIVE_NS) data;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        status = (hresp === 1'b1) ? 1 : 0;
        read_data = hrdata;
        return;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("transfer to %h did not end", address));
        return;
      end
    end
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    int status;
    ahb_transfer(1'b1, address, data, ignored, status);
    if (status != 0) fail($sformatf("write of %h to %h answered status %0d", data, address, status));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int status;
    ahb_transfer(1'b0, address, '0, data, status);
    if (status != 0) fail($sformatf("read of %h answered status %0d", address, status));
  endtask

  task automatic check_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask,
                                string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, data, address,
                     expected, mask));
  endtask

  // spectrum source, one symbol at a time with the nominal spacing, and
  // optionally a pause of fft_valid before the last beat. last_beat_edge is
  // the number of the clk edge that samples the last beat, as `cycle` reads
  // right after that edge.
  longint last_beat_edge = -1;

  task automatic send_symbol(kk_symbol entry, int pause = 0);
    // inputs change DRIVE_NS after a clk edge, never after an hclk edge
    @(posedge clk);
    for (int t = 0; t < BEATS; t++) begin
      if (t == BEATS - 1 && pause > 0) begin
        fft_valid <= #(DRIVE_NS) 1'b0;
        wait_cycles(pause);
      end
      fft_valid <= #(DRIVE_NS) 1'b1;
      fft_sos <= #(DRIVE_NS) (t == 0);
      fft_data <= #(DRIVE_NS) entry.beat(t);
      @(posedge clk);
    end
    last_beat_edge = cycle;
    fft_valid <= #(DRIVE_NS) 1'b0;
    fft_sos <= #(DRIVE_NS) 1'b0;
    wait_cycles(START_SPACING - BEATS + 2);
  endtask

  function automatic int signed_between(int low, int high);
    return stimulus.chance(50) ? stimulus.between(low, high) : -stimulus.between(low, high);
  endfunction

  function automatic kk_symbol random_symbol(int low, int high);
    kk_symbol entry;
    entry = new();
    for (int b = 0; b < BINS; b++) begin
      entry.bin_i[b] = signed_between(low, high);
      entry.bin_q[b] = signed_between(low, high);
    end
    return entry;
  endfunction

  function automatic longint energy_of(kk_symbol entry);
    longint energy;
    energy = 0;
    for (int b = 0; b < BINS; b++) energy += power16(entry.bin_i[b], entry.bin_q[b]);
    return energy;
  endfunction

  task automatic wait_idle(string what);
    wait_cycles(40);
    check_register(REG_STATUS, 32'h2, 32'h3, what);
  endtask

  // noise estimates through the template window, every seventh bin and the
  // bins of the last beat
  task automatic check_noise(kk_symbol expected, bit initial_estimate, string what);
    logic [31:0] data;
    int power;
    int mismatches;
    int picked[$];
    mismatches = 0;
    for (int b = 1; b < BINS; b += 7) picked.push_back(b);
    for (int b = BINS - LANES; b < BINS; b++) picked.push_back(b);
    foreach (picked[n]) begin
      automatic int b = picked[n];
      read_register(REG_TEMPLATE + 12'(4 * b), data);
      power = power16(expected.bin_i[b], expected.bin_q[b]);
      if (initial_estimate && power < 1) power = 1;
      if (data[15:0] !== power[15:0]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: noise of bin %0d reads %0d, expected %0d", what, b, data[15:0],
                         power));
      end
    end
  endtask

  // A symbol whose energy equals ENERGY_LIMIT passes the gate and one a unit
  // above is held back. With noise_shift 0 a passed symbol replaces the
  // estimate by its own power, so the window shows which symbol was taken.
  task automatic energy_session(longint offset, string what);
    kk_symbol first;
    kk_symbol probe;
    longint energy;
    first = random_symbol(4000, 8000);
    probe = random_symbol(600, 2000);
    energy = energy_of(probe);
    write_register(REG_ENERGY_LIMIT, 32'(energy - offset));
    write_register(REG_CTRL, 32'h1);
    wait_cycles(8);
    send_symbol(first);
    send_symbol(probe);
    wait_cycles(200);
    write_register(REG_CTRL, 32'h0);
    wait_idle(what);
    if (offset <= 0) check_noise(probe, 1'b0, what);
    else check_noise(first, 1'b1, what);
  endtask

  task automatic test_energy_limit();
    start_up();
    write_register(REG_LANE_CONFIG, 32'h0000_1000);
    energy_session(0, "symbol at the energy limit");
    energy_session(1, "symbol one above the energy limit");
    energy_session(-1, "symbol one below the energy limit");
  endtask

  // A symbol is complete only with its last beat, however long fft_valid
  // pauses before it. Taken as the first symbol after ENABLE rises, it sets
  // every noise estimate to its power. A window access refused while
  // enabled leaves bin 506's word in the command registers, which must not
  // reach the noise macros while the lanes write bin 126 of each. Beats
  // while ENABLE is low are ignored, and count no framing errors.
  task automatic test_last_beat_pause();
    kk_symbol entry;
    logic [31:0] data;
    int status;
    start_up();
    write_register(REG_LANE_CONFIG, 32'h0000_1000);
    write_register(REG_CTRL, 32'h1);
    ahb_transfer(1'b0, REG_TEMPLATE + 12'(4 * 506), '0, data, status);
    if (status != 1) fail($sformatf("window read while enabled answered status %0d", status));
    entry = random_symbol(600, 8000);
    send_symbol(entry, 3);
    wait_cycles(200);
    write_register(REG_CTRL, 32'h0);
    wait_idle("after a pause before the last beat");
    check_noise(entry, 1'b1, "pause before the last beat");
    send_symbol(random_symbol(600, 8000));
    for (int t = 0; t < 20; t++) begin
      fft_valid <= #(DRIVE_NS) 1'b1;
      @(posedge clk);
    end
    fft_valid <= #(DRIVE_NS) 1'b0;
    wait_cycles(8);
    check_register(REG_FRAMING_ERRORS, 32'h0, '1, "framing errors after beats while disabled");
  endtask

  // A coupling fault that only the first read-write element of March C-
  // finds, given by +sram_coupling with one macro, raises mbist_fail within
  // that element of port A's march, which ends about 770 cycles after the
  // start.
  task automatic test_mbist_coupling();
    string macro;
    logic [15:0] expected;
    longint started;
    longint flagged;
    expected = '0;
    if ($value$plusargs("sram_coupling=%s", macro))
      for (int m = 0; m < 16; m++) if (macro_name(m) == macro) expected[m] = 1'b1;
    if (expected == '0) begin
      fail("mbist_coupling needs +sram_coupling with one macro");
      return;
    end
    start_up();
    write_register(REG_MBIST_CTRL, 32'h1);
    started = cycle;
    flagged = -1;
    while (cycle < started + 7000 && mbist_done !== 1'b1) begin
      @(posedge clk);
      if (flagged < 0 && mbist_fail === 1'b1) flagged = cycle - started;
    end
    if (flagged < 0 || flagged > 770)
      fail($sformatf("mbist_fail rose %0d cycles after the start, expected within the first read-write element",
                     flagged));
    if (mbist_done !== 1'b1) fail("MBIST did not end");
    check_register(REG_MBIST_RESULT, {16'h0, expected}, '1, "MBIST_RESULT with a coupling fault");
  endtask

  // The fail flag and mask rise as the failing port's own march reads the
  // fault. Port A's march ends about 2,570 cycles after the start and port
  // B's about 5,130. A fault in port A's writes is read on port B as well,
  // but only in the cross element after port B's march, so the mask is read
  // while port B's march runs. +sram_fault=macro faults every macro.
  task automatic test_mbist_port();
    string macro;
    string port;
    logic [15:0] expected;
    longint started;
    longint flagged;
    longint earliest;
    longint latest;
    logic [31:0] data;
    port = "A";
    void'($value$plusargs("sram_fault_port=%s", port));
    if (!$value$plusargs("sram_fault=%s", macro)) begin
      fail("mbist_port needs +sram_fault");
      return;
    end
    expected = (macro == "macro") ? 16'hFFFF : '0;
    for (int m = 0; m < 16; m++) if (macro_name(m) == macro) expected[m] = 1'b1;
    if (expected == '0) begin
      fail($sformatf("no macro named %s", macro));
      return;
    end
    earliest = (port == "B") ? 2570 : 0;
    latest = (port == "B") ? 5130 : 2570;
    start_up();
    write_register(REG_MBIST_CTRL, 32'h1);
    started = cycle;
    flagged = -1;
    while (cycle < started + latest + 40) begin
      @(posedge clk);
      if (flagged < 0 && mbist_fail === 1'b1) flagged = cycle - started;
    end
    if (flagged < earliest || flagged > latest)
      fail($sformatf("mbist_fail rose %0d cycles after the start, expected within port %s's march",
                     flagged, port));
    check_register(REG_MBIST_RESULT, {16'h0, expected}, '1,
                   $sformatf("MBIST_RESULT after port %s's march", port));
    while (cycle < started + 7000 && mbist_done !== 1'b1) @(posedge clk);
    if (mbist_done !== 1'b1) fail("MBIST did not end");
    check_register(REG_MBIST_RESULT, {16'h0, expected}, '1, "MBIST_RESULT at the end");
  endtask

  // Full-scale blocks through the detector. The templates are MBIST's
  // closing pattern, 0xAA in both bytes of even words and 0x55 of odd ones,
  // and bin 4t + k sits in word t of its lane's macro. With ENERGY_LIMIT at 0
  // every estimate keeps the first symbol's 8192, and GAIN_SHIFT 10 brings a
  // bin at 16384 well past the 2047 limit.
  localparam int FULL_SCALE = 16384;
  localparam int SATURATED = 2047;

  int whitening_r;
  int whitening_shift;

  function automatic int template_of(int b);
    return ((b / LANES) % 2 == 1) ? 85 : -86;
  endfunction

  function automatic void lane_of(int template, int xi, int xq, output int yi, output int yq);
    lane_output(xi, xq, template, template, whitening_r, whitening_shift, yi, yq);
  endfunction

  // a bin on an axis whose lane output is saturated with the given signs
  function automatic void saturated_bin(int template, int sign_i, int sign_q, output int xi,
                                        output int xq);
    int axes[4][2] = '{'{FULL_SCALE, 0}, '{0, FULL_SCALE}, '{-FULL_SCALE, 0}, '{0, -FULL_SCALE}};
    int yi;
    int yq;
    foreach (axes[a]) begin
      lane_of(template, axes[a][0], axes[a][1], yi, yq);
      if (yi == sign_i * SATURATED && yq == sign_q * SATURATED) begin
        xi = axes[a][0];
        xq = axes[a][1];
        return;
      end
    end
    fail($sformatf("no bin on an axis saturates template %0d with signs %0d, %0d", template,
                   sign_i, sign_q));
  endfunction

  // Each output component follows s = XI + XQ (I) or XQ - XI (Q) alone, in
  // steps of about a third, so every target is met by values of both parities.
  function automatic void exact_bin(int template, int target_i, int target_q, output int xi,
                                    output int xq);
    int yi;
    int yq;
    int found_i[$];
    int found_q[$];
    for (int s = -3 * SATURATED; s <= 3 * SATURATED; s++) begin
      lane_of(template, 0, s, yi, yq);
      if (yi == target_i) found_i.push_back(s);
      if (yi == target_q) found_q.push_back(s);
    end
    foreach (found_i[m])
      foreach (found_q[n])
        if ((found_i[m] - found_q[n]) % 2 == 0) begin
          xi = (found_i[m] - found_q[n]) / 2;
          xq = (found_i[m] + found_q[n]) / 2;
          lane_of(template, xi, xq, yi, yq);
          if (yi == target_i && yq == target_q) return;
        end
    fail($sformatf("no bin gives template %0d the output %0d, %0d", template, target_i,
                   target_q));
  endfunction

  // The first block sums to the same word (PEAK_I, PEAK_Q) in every bin, so
  // the transform puts all of its power at lag 0, in the first pair, 512
  // times the mean, and the block saturates. Its mean of 589,809 makes the
  // divider's remainder wrap so that the quotient ends at 0xFFFE, which only
  // the saturation test replaces. The second block has every component at
  // +-16376 with random signs, an unsaturated peak and a sum between 2^28 and
  // 2^29, whose bit 28 the divider needs.
  localparam int PEAK_I = 12380;
  localparam int PEAK_Q = 12195;

  task automatic test_detector_full_scale();
    kk_model model;
    kk_symbol block[$];
    kk_symbol entry;
    int e;
    int u;
    int total_i;
    int total_q;
    int sign_i;
    int sign_q;
    int signs[BINS][2];
    int exact[2][2];
    result_t expected[2];
    logic [8:0] lags[$];
    logic [15:0] metrics[$];
    logic flags[$];
    longint deadline;

    // reference and stimulus
    whitening_r = reciprocal(8192, e, u);
    whitening_shift = e + 10;
    model = new();
    model.write_lane_config(32'h0000_0A00);
    model.energy_limit = 0;
    for (int b = 0; b < BINS; b++)
      model.write_template(b, (template_of(b) > 0) ? 32'h5555_5555 : 32'hAAAA_AAAA);
    model.set_enable(1'b1, 0, 0, 0);

    total_i = 0;
    total_q = 0;
    for (int t = 0; t < BLOCK_SYMBOLS - 1; t++) begin
      sign_i = (t == 1) ? -1 : 1;
      sign_q = (t == 1 || t == 2) ? -1 : 1;
      total_i += sign_i * SATURATED;
      total_q += sign_q * SATURATED;
      entry = new();
      for (int b = 0; b < BINS; b++)
        saturated_bin(template_of(b), sign_i, sign_q, entry.bin_i[b], entry.bin_q[b]);
      block.push_back(entry);
    end
    exact_bin(-86, 2 * PEAK_I - total_i, 2 * PEAK_Q - total_q, exact[0][0], exact[0][1]);
    exact_bin(85, 2 * PEAK_I - total_i, 2 * PEAK_Q - total_q, exact[1][0], exact[1][1]);
    entry = new();
    for (int b = 0; b < BINS; b++) begin
      entry.bin_i[b] = exact[(b / LANES) % 2][0];
      entry.bin_q[b] = exact[(b / LANES) % 2][1];
    end
    block.push_back(entry);

    for (int b = 0; b < BINS; b++) begin
      signs[b][0] = stimulus.chance(50) ? 1 : -1;
      signs[b][1] = stimulus.chance(50) ? 1 : -1;
    end
    entry = new();
    for (int b = 0; b < BINS; b++)
      saturated_bin(template_of(b), signs[b][0], signs[b][1], entry.bin_i[b], entry.bin_q[b]);
    for (int t = 0; t < BLOCK_SYMBOLS; t++) block.push_back(entry);

    foreach (block[t]) begin
      model.symbol_i = block[t].bin_i;
      model.symbol_q = block[t].bin_q;
      model.hand_on(t);
    end
    foreach (expected[n]) expected[n] = model.expected[n].result;

    // the blocks must be the ones described
    if (expected[0].lag != 0 || expected[0].peak != longint'(PEAK_I) * PEAK_I + longint'(PEAK_Q) * PEAK_Q
        || expected[0].mean != expected[0].peak >> 9 || expected[0].metric != 65535)
      fail($sformatf("first block: peak %0d at lag %0d, mean %0d, metric %0d", expected[0].peak,
                     expected[0].lag, expected[0].mean, expected[0].metric));
    if (expected[1].mean[19] !== 1'b1 || expected[1].mean >= (1 << 20)
        || expected[1].peak >> 8 >= expected[1].mean)
      fail($sformatf("second block: peak %0d, mean %0d", expected[1].peak, expected[1].mean));

    // the two blocks
    start_up();
    write_register(REG_MBIST_CTRL, 32'h1);
    deadline = cycle + 7000;
    while (cycle < deadline && mbist_done !== 1'b1) @(posedge clk);
    if (mbist_done !== 1'b1) fail("MBIST did not end");
    write_register(REG_ENERGY_LIMIT, 32'h0);
    write_register(REG_LANE_CONFIG, 32'h0000_0A00);
    write_register(REG_CTRL, 32'h1);
    wait_cycles(8);
    fork
      foreach (block[t]) send_symbol(block[t]);
      begin
        deadline = cycle + 2 * BLOCK_SYMBOLS * (START_SPACING + 2) + 2500;
        while (lags.size() < 2 && cycle < deadline) begin
          @(posedge clk);
          if (det_valid === 1'b1 && det_ready === 1'b1) begin
            lags.push_back(det_lag);
            metrics.push_back(det_metric);
            flags.push_back(det_flag);
          end
        end
      end
    join
    if (lags.size() != 2) fail($sformatf("%0d results of two full-scale blocks", lags.size()));
    foreach (lags[n])
      if (lags[n] !== 9'(expected[n].lag) || metrics[n] !== 16'(expected[n].metric)
          || flags[n] !== expected[n].flag)
        fail($sformatf("full-scale block %0d: lag %0d, metric %h, flag %b; expected %0d, %h, %b",
                       n, lags[n], metrics[n], flags[n], expected[n].lag,
                       16'(expected[n].metric), expected[n].flag));
  endtask


  // A core reset at several points of an MBIST run, each right after a clk
  // edge inside a March element, where every edge performs a BIST access on
  // every macro. The macro model, whose rule checks are armed once the ports
  // have rested after power-up, stops the run if a macro sees BIST_EN change
  // in the cycle after an access. After each reset mbist_done and mbist_fail
  // are low, and a whole run afterwards ends and finds no fault.
  localparam real CORE_RESET_NS = 64.1;

  task automatic test_mbist_reset();
    int points[3] = '{300, 2700, 5400};
    longint started;
    start_up();
    foreach (points[p]) begin
      write_register(REG_MBIST_CTRL, 32'h1);
      started = cycle;
      while (cycle < started + points[p]) @(posedge clk);
      if (mbist_done !== 1'b0) fail($sformatf("MBIST ended before the reset at cycle %0d", points[p]));
      #2.0 rst_n <= 1'b0;
      #(CORE_RESET_NS) rst_n <= 1'b1;
      wait_cycles(2);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail($sformatf("mbist_done %b and mbist_fail %b after a core reset at cycle %0d of a run",
                       mbist_done, mbist_fail, points[p]));
      repeat (8) @(posedge hclk);
      check_register(REG_STATUS, 32'h2, 32'h3, $sformatf("STATUS after a core reset at cycle %0d of MBIST", points[p]));
    end
    write_register(REG_MBIST_CTRL, 32'h1);
    started = cycle;
    while (cycle < started + 7000 && mbist_done !== 1'b1) @(posedge clk);
    if (mbist_done !== 1'b1) fail("MBIST after the core resets did not end");
    if (mbist_fail !== 1'b0) fail("MBIST after the core resets raised mbist_fail");
    check_register(REG_MBIST_RESULT, 32'h0, '1, "MBIST_RESULT of a whole run after the core resets");
  endtask

  // A clear of ENABLE at each clk edge around a symbol's hand-off to the
  // lanes. The hand-off of a symbol whose last beat is sampled at edge n is
  // loaded at edge n + 4 and taken at n + 5. The cycle at which ENABLE falls
  // is placed from the ports as the interface describes it (AHB-Lite slave,
  // "In simulation without metastability"): the slave raises its request one
  // hclk period after the edge that samples the address phase, the bus being
  // idle before, the core decodes the write in the clk cycle that begins at
  // the third rising clk edge after that hclk edge, and ENABLE falls at the
  // edge that ends that cycle. +handoff_symbol=N clears around the hand-off
  // of symbol N of a block (2 by default, 16 for a block's last); the run
  // sweeps the launch of the write until every wanted edge has been hit, and
  // fails for an edge that it could not hit. The design's assertions judge
  // each clear; the bench also wants no result for a cancelled block, no
  // framing error, STATUS idle after each clear, and an exact run afterwards.
  bit result_seen = 1'b0;

  always @(posedge clk) if (det_valid === 1'b1) result_seen <= 1'b1;

  task automatic write_control_timed(logic [31:0] data, output longint change_edge);
    logic [31:0] ignored;
    realtime raised;
    int counted;
    int waits;
    change_edge = -1;
    @(posedge hclk);
    hsel <= #(DRIVE_NS) 1'b1;
    haddr <= #(DRIVE_NS) REG_CTRL;
    htrans <= #(DRIVE_NS) 2'b10;
    hwrite <= #(DRIVE_NS) 1'b1;
    hsize <= #(DRIVE_NS) 3'd2;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    hsel <= #(DRIVE_NS) 1'b0;
    htrans <= #(DRIVE_NS) 2'b00;
    hwrite <= #(DRIVE_NS) 1'b0;
    hwdata <= #(DRIVE_NS) data;
    fork
      begin
        @(posedge hclk);
        raised = $realtime;
        counted = 0;
        while (counted < 4) begin
          @(posedge clk);
          if ($realtime > raised) counted++;
        end
        change_edge = cycle;
      end
      begin
        waits = 0;
        do begin
          @(posedge hclk);
          waits++;
        end while (hreadyout !== 1'b1 && waits < 400);
        if (hreadyout !== 1'b1 || hresp === 1'b1) fail($sformatf("the write of %h to CTRL did not end with OKAY", data));
      end
    join
  endtask

  task automatic handoff_trial(int symbols, int lead, int skew, output longint offset);
    longint launch;
    longint change_edge;
    write_register(REG_CTRL, 32'h1);
    wait_cycles(8 + skew);
    // each send_symbol takes 147 edges, the last beat sampled at the 129th
    launch = cycle + longint'(symbols - 1) * 147 + 129 - lead;
    fork
      for (int t = 0; t < symbols; t++) send_symbol(random_symbol(600, 8000));
      begin
        while (cycle < launch) @(posedge clk);
        write_control_timed(32'h0, change_edge);
      end
    join
    offset = change_edge - last_beat_edge;
    wait_idle($sformatf("after a clear at edge n %s %0d of symbol %0d's hand-off",
                        offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, symbols));
    check_register(REG_FRAMING_ERRORS, 32'h0, '1, "framing errors after a clear around a hand-off");
  endtask

  task automatic test_disable_handoff();
    int symbols;
    int first;
    int last;
    bit hit[int];
    int lead;
    int trials;
    int latency;
    longint offset;
    kk_symbol entry;
    symbols = 2;
    void'($value$plusargs("handoff_symbol=%d", symbols));
    if (symbols < 1 || symbols > BLOCK_SYMBOLS) begin
      fail($sformatf("+handoff_symbol=%0d is not a symbol of a block", symbols));
      return;
    end
    // edges n - 1 to n + 7 for a symbol inside a block, n + 3 to n + 5 for the
    // slower runs of a block's last symbol
    first = (symbols == BLOCK_SYMBOLS) ? 3 : -1;
    last = (symbols == BLOCK_SYMBOLS) ? 5 : 7;
    start_up();
    write_register(REG_LANE_CONFIG, 32'h0000_1000);
    // The write waits for the first hclk edge after its launch, so the edges
    // at which ENABLE can fall are 2 or 3 clk cycles apart for a given phase
    // of hclk against the symbol's clk edges. The first trial measures the
    // latency from launch to fall; each missing edge is then aimed at with
    // the symbols started 0 to 7 clk cycles later, which moves that phase by
    // 7.042 ns each, modulo an hclk period, and then with the launch a cycle
    // earlier.
    trials = 0;
    latency = 10;
    for (int e = first; e <= last; e++) begin
      for (int attempt = 0; attempt < 16 && !hit.exists(e); attempt++) begin
        lead = latency - e + attempt / 8;
        handoff_trial(symbols, lead, attempt % 8, offset);
        trials++;
        $display("trial %0d: symbols started %0d cycles later, launch %0d cycles before n, ENABLE fell at edge n %s %0d",
                 trials, attempt % 8, lead, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
        if (trials == 1) latency = int'(offset) + lead;
        if (offset >= first && offset <= last) hit[int'(offset)] = 1'b1;
      end
    end
    for (int e = first; e <= last; e++)
      if (!hit.exists(e)) fail($sformatf("no clear of ENABLE fell at edge n %s %0d of symbol %0d's hand-off in %0d trials",
                                         e < 0 ? "-" : "+", e < 0 ? -e : e, symbols, trials));
    $display("clears of ENABLE at edges n %0d to n + %0d of symbol %0d's hand-off, %0d trials",
             first, last, symbols, trials);
    if (result_seen) fail("a result came out of a cancelled block");
    // the next run is exact: its first symbol sets every noise estimate
    write_register(REG_CTRL, 32'h1);
    wait_cycles(8);
    entry = random_symbol(600, 8000);
    send_symbol(entry);
    wait_cycles(200);
    write_register(REG_CTRL, 32'h0);
    wait_idle("after the clears around a hand-off");
    check_noise(entry, 1'b1, "first symbol after the clears around a hand-off");
  endtask

  // A clear and a set of ENABLE within the detector's result latency cancel
  // the block. The detector takes the block's last input RESULT_LATENCY
  // edges before its result, placed by a first block that runs to its result
  // and repeated exactly by later blocks, which start at the same edges after
  // ENABLE rises. Later blocks clear ENABLE so that it falls 1 to 3 edges
  // after that input and is set again by the next write, before the edge at
  // which the result would have been due. The run wants no result from those
  // blocks, and fails for a case that it could not hit.
  localparam int RESULT_LATENCY = 23;

  int results = 0;
  longint first_result_edge = -1;

  always @(posedge clk)
    if (det_valid === 1'b1 && det_ready === 1'b1) begin
      if (results == 0) first_result_edge = cycle;
      results++;
    end

  task automatic reenable_block(kk_symbol block[$], int skew, int lead, output longint first_edge,
                                output longint clear_edge, output longint set_edge);
    longint launch;
    clear_edge = -1;
    set_edge = -1;
    write_register(REG_CTRL, 32'h1);
    wait_cycles(8 + skew);
    first_edge = cycle;
    fork
      foreach (block[t]) send_symbol(block[t]);
      begin
        if (lead >= 0) begin
          while (cycle < first_edge + lead) @(posedge clk);
          write_control_timed(32'h0, clear_edge);
          write_control_timed(32'h1, set_edge);
        end
      end
    join
    wait_cycles(2500);
    write_register(REG_CTRL, 32'h0);
    wait_idle("after a block with ENABLE cleared and set again");
  endtask

  task automatic test_reenable_result();
    kk_symbol block[$];
    longint first_edge;
    longint clear_edge;
    longint set_edge;
    longint last_input;
    int latency;
    int trials;
    bit hit[int];
    for (int t = 0; t < BLOCK_SYMBOLS; t++) block.push_back(random_symbol(600, 8000));
    start_up();
    // MBIST leaves its closing pattern in every macro, the templates included
    write_register(REG_MBIST_CTRL, 32'h1);
    first_edge = cycle + 7000;
    while (cycle < first_edge && mbist_done !== 1'b1) @(posedge clk);
    if (mbist_done !== 1'b1) fail("MBIST did not end");
    write_register(REG_LANE_CONFIG, 32'h0000_1000);

    // the first block places the detector's last input, RESULT_LATENCY
    // edges before the first edge that samples det_valid high
    reenable_block(block, 0, -1, first_edge, clear_edge, set_edge);
    if (results != 1) begin
      fail($sformatf("the first block gave %0d results", results));
      return;
    end
    last_input = first_result_edge - first_edge - RESULT_LATENCY;

    // the write's latency from its launch is found by the first trial, and
    // the symbols start 0 to 7 cycles later to move hclk against them
    latency = 10;
    trials = 0;
    for (int e = 1; e <= 3; e++) begin
      for (int attempt = 0; attempt < 16 && !hit.exists(e); attempt++) begin
        int lead;
        longint fell;
        lead = int'(last_input) + e - latency - attempt / 8;
        reenable_block(block, attempt % 8, lead - attempt % 8, first_edge, clear_edge, set_edge);
        trials++;
        fell = clear_edge - first_edge - last_input;
        $display("trial %0d: ENABLE fell %0d and rose %0d edges after the last input", trials, fell,
                 set_edge - first_edge - last_input);
        if (trials == 1) latency += int'(fell) - e;
        if (fell >= 1 && fell <= 3 && set_edge - first_edge - last_input < RESULT_LATENCY)
          hit[int'(fell)] = 1'b1;
      end
    end
    for (int e = 1; e <= 3; e++)
      if (!hit.exists(e))
        fail($sformatf("no trial cleared ENABLE %0d edges after the detector's last input and set it again in time, %0d trials",
                       e, trials));
    if (results != 1) fail($sformatf("%0d results came out of cancelled blocks", results - 1));
    check_register(REG_FRAMING_ERRORS, 32'h0, '1, "framing errors after the cancelled blocks");
  endtask

  initial begin : main
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(longint'(seed) * 7 + 3);
    case (test_name)
      "energy_limit": test_energy_limit();
      "last_beat_pause": test_last_beat_pause();
      "mbist_port": test_mbist_port();
      "mbist_coupling": test_mbist_coupling();
      "detector_full_scale": test_detector_full_scale();
      "mbist_reset": test_mbist_reset();
      "disable_handoff": test_disable_handoff();
      "reenable_result": test_reenable_result();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // a run of disable_handoff with a block's last symbol takes up to 48
  // blocks' time
  initial begin : watchdog
    string text;
    realtime limit;
    limit = 200000.0;
    if ($value$plusargs("test=%s", text) && (text == "disable_handoff" || text == "reenable_result"))
      limit = 900000.0;
    #(limit);
    fail("watchdog: the run did not end in time");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
