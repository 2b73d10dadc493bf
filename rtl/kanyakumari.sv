module kanyakumari #(
  parameter int IFFT_POINTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         fft_valid,
  input  logic         fft_sos,
  input  logic [127:0] fft_data,

  input  logic [129:0] pass_in,
  output logic [129:0] pass_out,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [8:0]   det_lag,
  output logic [15:0]  det_metric,
  output logic         det_flag,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic core_rst_n;

  // core reset
  kk_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

  kk_passthrough u_passthrough (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // configuration and status
  logic         enable;
  logic         enable_rise;
  logic [31:0]  energy_limit;
  logic [2:0]   noise_shift;
  logic [4:0]   gain_shift;
  logic [15:0]  threshold;
  logic [31:0]  mean_floor;
  logic         lanes_busy;
  logic         ifft_busy;
  logic         detector_busy;
  logic [10:0]  transform_cycles;
  logic         framing_error;
  logic         dropped_result;

  // bridge
  logic         req;
  logic         req_write;
  logic [9:0]   req_word;
  logic [31:0]  req_wdata;
  logic         ack;
  logic [31:0]  ack_rdata;
  logic         ack_error;
  logic         core_running;

  kk_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .req          (req),
    .req_write    (req_write),
    .req_word     (req_word),
    .req_wdata    (req_wdata),
    .ack          (ack),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .core_running (core_running)
  );

  // template window
  logic [3:0]   reg_nt_wen;
  logic [3:0]   reg_nt_ren;
  logic [6:0]   reg_nt_addr;
  logic [15:0]  reg_nt_template;

  // mbist
  logic         mbist_request;
  logic         mbist_allowed;
  logic         mbist_busy;
  logic [15:0]  mbist_mask;
  logic         bist_en;
  logic         bist_a_wen;
  logic         bist_a_ren;
  logic [7:0]   bist_a_addr;
  logic         bist_b_wen;
  logic         bist_b_ren;
  logic [7:0]   bist_b_addr;
  logic [31:0]  bist_din;
  logic         bist_check_a;
  logic         bist_check_b;
  logic [31:0]  bist_expect;
  logic [15:0]  bist_fail;

  // macro ports, lane k in bits of lane k
  logic         sb_a_wen;
  logic [7:0]   sb_a_addr;
  logic [127:0] sb_a_din;
  logic [3:0]   sb_b_ren;
  logic [31:0]  sb_b_addr;
  logic [127:0] sb_b_q;
  logic [3:0]   nt_a_wen;
  logic [31:0]  nt_a_addr;
  logic [127:0] nt_a_din;
  logic [127:0] nt_a_bm;
  logic [3:0]   nt_b_ren;
  logic [31:0]  nt_b_addr;
  logic [127:0] nt_b_q;
  logic [3:0]   acc_a_ren;
  logic [31:0]  acc_a_addr;
  logic [127:0] acc_a_q;
  logic [3:0]   acc_b_wen;
  logic [31:0]  acc_b_addr;
  logic [127:0] acc_b_din;
  logic [3:0]   fb_a_ren;
  logic [31:0]  fb_a_addr;
  logic [127:0] fb_a_q;
  logic [3:0]   fb_b_wen;
  logic [31:0]  fb_b_addr;
  logic [127:0] fb_b_din;

  kk_registers u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .req              (req),
    .req_write        (req_write),
    .req_word         (req_word),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .core_running     (core_running),
    .enable           (enable),
    .enable_rise      (enable_rise),
    .energy_limit     (energy_limit),
    .noise_shift      (noise_shift),
    .gain_shift       (gain_shift),
    .threshold        (threshold),
    .mean_floor       (mean_floor),
    .reg_nt_wen       (reg_nt_wen),
    .reg_nt_ren       (reg_nt_ren),
    .reg_nt_addr      (reg_nt_addr),
    .reg_nt_template  (reg_nt_template),
    .nt_b_q           (nt_b_q),
    .lanes_busy       (lanes_busy),
    .ifft_busy        (ifft_busy),
    .detector_busy    (detector_busy),
    .det_valid        (det_valid),
    .det_ready        (det_ready),
    .det_flag         (det_flag),
    .transform_cycles (transform_cycles),
    .framing_error    (framing_error),
    .dropped_result   (dropped_result),
    .mbist_request    (mbist_request),
    .mbist_allowed    (mbist_allowed),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_mask       (mbist_mask)
  );

  kk_mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .start_request (mbist_request),
    .start_pin     (mbist_start),
    .allowed       (mbist_allowed),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .mask          (mbist_mask),
    .any_fail      (mbist_fail),
    .bist_en       (bist_en),
    .bist_a_wen    (bist_a_wen),
    .bist_a_ren    (bist_a_ren),
    .bist_a_addr   (bist_a_addr),
    .bist_b_wen    (bist_b_wen),
    .bist_b_ren    (bist_b_ren),
    .bist_b_addr   (bist_b_addr),
    .bist_din      (bist_din),
    .bist_check_a  (bist_check_a),
    .bist_check_b  (bist_check_b),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail)
  );

  // symbol handoff
  logic         sym_valid;
  logic         sym_half;
  logic         sym_buffer;
  logic         sym_first;
  logic         sym_last;
  logic         sym_gate;

  kk_spectrum_input u_spectrum_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .enable        (enable),
    .enable_rise   (enable_rise),
    .mbist_busy    (mbist_busy),
    .energy_limit  (energy_limit),
    .fft_valid     (fft_valid),
    .fft_sos       (fft_sos),
    .fft_data      (fft_data),
    .sb_wen        (sb_a_wen),
    .sb_addr       (sb_a_addr),
    .sb_din        (sb_a_din),
    .sym_valid     (sym_valid),
    .sym_half      (sym_half),
    .sym_buffer    (sym_buffer),
    .sym_first     (sym_first),
    .sym_last      (sym_last),
    .sym_gate      (sym_gate),
    .framing_error (framing_error)
  );

  // lane command broadcast
  logic         lane_valid;
  logic [6:0]   lane_t;
  logic         lane_half;
  logic         lane_buffer;
  logic         lane_first;
  logic         lane_gate;
  logic         lane_init;

  // block load
  logic         load_ren;
  logic [7:0]   load_addr;
  logic         load_ready;
  logic         load_valid;
  logic [6:0]   load_index;
  logic [127:0] load_words;

  kk_lane_control u_lane_control (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .enable      (enable),
    .enable_rise (enable_rise),
    .sym_valid   (sym_valid),
    .sym_half    (sym_half),
    .sym_buffer  (sym_buffer),
    .sym_first   (sym_first),
    .sym_last    (sym_last),
    .sym_gate    (sym_gate),
    .lane_valid  (lane_valid),
    .lane_t      (lane_t),
    .lane_half   (lane_half),
    .lane_buffer (lane_buffer),
    .lane_first  (lane_first),
    .lane_gate   (lane_gate),
    .lane_init   (lane_init),
    .load_ren    (load_ren),
    .load_addr   (load_addr),
    .acc_a_q     (acc_a_q),
    .load_ready  (load_ready),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_words  (load_words),
    .busy        (lanes_busy)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    kk_whitening_lane u_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .enable          (enable),
      .noise_shift     (noise_shift),
      .gain_shift      (gain_shift),
      .lane_valid      (lane_valid),
      .lane_t          (lane_t),
      .lane_half       (lane_half),
      .lane_buffer     (lane_buffer),
      .lane_first      (lane_first),
      .lane_gate       (lane_gate),
      .lane_init       (lane_init),
      .sb_ren          (sb_b_ren[lane]),
      .sb_addr         (sb_b_addr[8*lane +: 8]),
      .sb_q            (sb_b_q[32*lane +: 32]),
      .nt_a_wen        (nt_a_wen[lane]),
      .nt_a_addr       (nt_a_addr[8*lane +: 8]),
      .nt_a_din        (nt_a_din[32*lane +: 32]),
      .nt_a_bm         (nt_a_bm[32*lane +: 32]),
      .nt_b_ren        (nt_b_ren[lane]),
      .nt_b_addr       (nt_b_addr[8*lane +: 8]),
      .nt_b_q          (nt_b_q[32*lane +: 32]),
      .acc_a_ren       (acc_a_ren[lane]),
      .acc_a_addr      (acc_a_addr[8*lane +: 8]),
      .acc_a_q         (acc_a_q[32*lane +: 32]),
      .acc_b_wen       (acc_b_wen[lane]),
      .acc_b_addr      (acc_b_addr[8*lane +: 8]),
      .acc_b_din       (acc_b_din[32*lane +: 32]),
      .reg_nt_wen      (reg_nt_wen[lane]),
      .reg_nt_ren      (reg_nt_ren[lane]),
      .reg_nt_addr     (reg_nt_addr),
      .reg_nt_template (reg_nt_template),
      .load_ren        (load_ren),
      .load_addr       (load_addr)
    );
  end

  // inverse transform and detector
  logic         out_valid;
  logic         out_last;
  logic [8:0]   out_lag0;
  logic [31:0]  out_point0;
  logic [8:0]   out_lag1;
  logic [31:0]  out_point1;

  kk_ifft #(
    .IFFT_POINTS (IFFT_POINTS)
  ) u_ifft (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .load_ready       (load_ready),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_words       (load_words),
    .fb_a_ren         (fb_a_ren),
    .fb_a_addr        (fb_a_addr),
    .fb_a_q           (fb_a_q),
    .fb_b_wen         (fb_b_wen),
    .fb_b_addr        (fb_b_addr),
    .fb_b_din         (fb_b_din),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_lag0         (out_lag0),
    .out_point0       (out_point0),
    .out_lag1         (out_lag1),
    .out_point1       (out_point1),
    .transform_cycles (transform_cycles),
    .busy             (ifft_busy)
  );

  kk_detector u_detector (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .threshold  (threshold),
    .mean_floor (mean_floor),
    .in_valid   (out_valid),
    .in_last    (out_last),
    .in_lag0    (out_lag0),
    .in_point0  (out_point0),
    .in_lag1    (out_lag1),
    .in_point1  (out_point1),
    .det_valid  (det_valid),
    .det_ready  (det_ready),
    .det_lag    (det_lag),
    .det_metric (det_metric),
    .det_flag   (det_flag),
    .dropped    (dropped_result),
    .busy       (detector_busy)
  );

  // macros, fail mask order sb, nt, acc, fb

  kk_sram_2p sb0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (sb_a_wen),
    .a_ren        (1'b0),
    .a_addr       (sb_a_addr),
    .a_din        (sb_a_din[31:0]),
    .a_bm         ('1),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (sb_b_ren[0]),
    .b_addr       (sb_b_addr[7:0]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (sb_b_q[31:0]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[0])
  );

  kk_sram_2p sb1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (sb_a_wen),
    .a_ren        (1'b0),
    .a_addr       (sb_a_addr),
    .a_din        (sb_a_din[63:32]),
    .a_bm         ('1),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (sb_b_ren[1]),
    .b_addr       (sb_b_addr[15:8]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (sb_b_q[63:32]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[1])
  );

  kk_sram_2p sb2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (sb_a_wen),
    .a_ren        (1'b0),
    .a_addr       (sb_a_addr),
    .a_din        (sb_a_din[95:64]),
    .a_bm         ('1),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (sb_b_ren[2]),
    .b_addr       (sb_b_addr[23:16]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (sb_b_q[95:64]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[2])
  );

  kk_sram_2p sb3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (sb_a_wen),
    .a_ren        (1'b0),
    .a_addr       (sb_a_addr),
    .a_din        (sb_a_din[127:96]),
    .a_bm         ('1),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (sb_b_ren[3]),
    .b_addr       (sb_b_addr[31:24]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (sb_b_q[127:96]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[3])
  );

  kk_sram_2p nt0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (nt_a_wen[0]),
    .a_ren        (1'b0),
    .a_addr       (nt_a_addr[7:0]),
    .a_din        (nt_a_din[31:0]),
    .a_bm         (nt_a_bm[31:0]),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (nt_b_ren[0]),
    .b_addr       (nt_b_addr[7:0]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (nt_b_q[31:0]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[4])
  );

  kk_sram_2p nt1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (nt_a_wen[1]),
    .a_ren        (1'b0),
    .a_addr       (nt_a_addr[15:8]),
    .a_din        (nt_a_din[63:32]),
    .a_bm         (nt_a_bm[63:32]),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (nt_b_ren[1]),
    .b_addr       (nt_b_addr[15:8]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (nt_b_q[63:32]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[5])
  );

  kk_sram_2p nt2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (nt_a_wen[2]),
    .a_ren        (1'b0),
    .a_addr       (nt_a_addr[23:16]),
    .a_din        (nt_a_din[95:64]),
    .a_bm         (nt_a_bm[95:64]),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (nt_b_ren[2]),
    .b_addr       (nt_b_addr[23:16]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (nt_b_q[95:64]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[6])
  );

  kk_sram_2p nt3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (nt_a_wen[3]),
    .a_ren        (1'b0),
    .a_addr       (nt_a_addr[31:24]),
    .a_din        (nt_a_din[127:96]),
    .a_bm         (nt_a_bm[127:96]),
    .a_q          (),
    .b_wen        (1'b0),
    .b_ren        (nt_b_ren[3]),
    .b_addr       (nt_b_addr[31:24]),
    .b_din        ('0),
    .b_bm         ('0),
    .b_q          (nt_b_q[127:96]),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[7])
  );

  kk_sram_2p acc0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (acc_a_ren[0]),
    .a_addr       (acc_a_addr[7:0]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (acc_a_q[31:0]),
    .b_wen        (acc_b_wen[0]),
    .b_ren        (1'b0),
    .b_addr       (acc_b_addr[7:0]),
    .b_din        (acc_b_din[31:0]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[8])
  );

  kk_sram_2p acc1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (acc_a_ren[1]),
    .a_addr       (acc_a_addr[15:8]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (acc_a_q[63:32]),
    .b_wen        (acc_b_wen[1]),
    .b_ren        (1'b0),
    .b_addr       (acc_b_addr[15:8]),
    .b_din        (acc_b_din[63:32]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[9])
  );

  kk_sram_2p acc2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (acc_a_ren[2]),
    .a_addr       (acc_a_addr[23:16]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (acc_a_q[95:64]),
    .b_wen        (acc_b_wen[2]),
    .b_ren        (1'b0),
    .b_addr       (acc_b_addr[23:16]),
    .b_din        (acc_b_din[95:64]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[10])
  );

  kk_sram_2p acc3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (acc_a_ren[3]),
    .a_addr       (acc_a_addr[31:24]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (acc_a_q[127:96]),
    .b_wen        (acc_b_wen[3]),
    .b_ren        (1'b0),
    .b_addr       (acc_b_addr[31:24]),
    .b_din        (acc_b_din[127:96]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[11])
  );

  kk_sram_2p fb0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (fb_a_ren[0]),
    .a_addr       (fb_a_addr[7:0]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (fb_a_q[31:0]),
    .b_wen        (fb_b_wen[0]),
    .b_ren        (1'b0),
    .b_addr       (fb_b_addr[7:0]),
    .b_din        (fb_b_din[31:0]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[12])
  );

  kk_sram_2p fb1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (fb_a_ren[1]),
    .a_addr       (fb_a_addr[15:8]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (fb_a_q[63:32]),
    .b_wen        (fb_b_wen[1]),
    .b_ren        (1'b0),
    .b_addr       (fb_b_addr[15:8]),
    .b_din        (fb_b_din[63:32]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[13])
  );

  kk_sram_2p fb2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (fb_a_ren[2]),
    .a_addr       (fb_a_addr[23:16]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (fb_a_q[95:64]),
    .b_wen        (fb_b_wen[2]),
    .b_ren        (1'b0),
    .b_addr       (fb_b_addr[23:16]),
    .b_din        (fb_b_din[95:64]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[14])
  );

  kk_sram_2p fb3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_wen        (1'b0),
    .a_ren        (fb_a_ren[3]),
    .a_addr       (fb_a_addr[31:24]),
    .a_din        ('0),
    .a_bm         ('0),
    .a_q          (fb_a_q[127:96]),
    .b_wen        (fb_b_wen[3]),
    .b_ren        (1'b0),
    .b_addr       (fb_b_addr[31:24]),
    .b_din        (fb_b_din[127:96]),
    .b_bm         ('1),
    .b_q          (),
    .bist_en      (bist_en),
    .bist_a_wen   (bist_a_wen),
    .bist_a_ren   (bist_a_ren),
    .bist_a_addr  (bist_a_addr),
    .bist_b_wen   (bist_b_wen),
    .bist_b_ren   (bist_b_ren),
    .bist_b_addr  (bist_b_addr),
    .bist_din     (bist_din),
    .bist_check_a (bist_check_a),
    .bist_check_b (bist_check_b),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail[15])
  );

endmodule
