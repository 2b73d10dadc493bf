// a register behind a clock gate may change only at an edge for which its
// load condition was true, or by its asynchronous clear; bound into the units
// that own the gated banks
module kk_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             clear,
  input logic             load,
  input logic [WIDTH-1:0] value
);

  // the first edges after power-up carry unknown values
  int unsigned edges = 0;

  always @(posedge clk) begin
    if (edges < 8) begin
      edges <= edges + 1;
    end
  end

  held_unless_loaded : assert property (
    @(posedge clk) disable iff (edges < 8 || clear) !load |=> $stable(value)
  ) else $error("GATING CHECK %m: the register changed at an edge without its load condition");

endmodule

// a gated clock may rise only at an edge for which its load condition was
// true: this also holds where the registers would load the same value anyway
module kk_edge_check (
  input logic clk,
  input logic gclk,
  input logic clear,
  input logic load
);

  int unsigned edges = 0;

  always @(posedge clk) begin
    if (edges < 8) begin
      edges <= edges + 1;
    end
  end

  always @(posedge gclk) begin
    if (edges >= 8 && !clear && !load) begin
      $error("GATING CHECK %m: the gated clock rose at an edge without its load condition");
    end
  end

endmodule

bind kk_sram_2p kk_hold_check #(.WIDTH(32)) u_a_capture_hold (.clk(clk), .clear(1'b0), .load(a_read), .value(a_q));
bind kk_sram_2p kk_hold_check #(.WIDTH(32)) u_b_capture_hold (.clk(clk), .clear(1'b0), .load(b_read), .value(b_q));
bind kk_lane_control kk_hold_check #(.WIDTH(128)) u_load_words_hold (
  .clk(clk), .clear(1'b0), .load(returning[2]), .value(load_words));
bind kk_registers kk_hold_check #(.WIDTH(43)) u_command_hold (
  .clk(clk), .clear(!rst_n), .load(accept || !rst_n), .value({command_write, command_word, command_wdata}));
bind kk_registers kk_hold_check #(.WIDTH(33)) u_answer_hold (
  .clk(clk), .clear(1'b0), .load(decode || window_answer), .value({ack_error, ack_rdata}));
bind kk_registers kk_hold_check #(.WIDTH(88)) u_config_hold (
  .clk(clk), .clear(!rst_n), .load(register_write || !rst_n), .value({energy_limit, noise_shift, gain_shift, threshold, mean_floor}));
bind kk_whitening_lane kk_hold_check #(.WIDTH(32)) u_bin_delay0_hold (
  .clk(clk), .clear(1'b0), .load(datapath_shift && bin_pointer[0]), .value(bin_delay[0]));
bind kk_whitening_lane kk_hold_check #(.WIDTH(32)) u_bin_delay1_hold (
  .clk(clk), .clear(1'b0), .load(datapath_shift && bin_pointer[1]), .value(bin_delay[1]));
bind kk_whitening_lane kk_hold_check #(.WIDTH(32)) u_bin_delay2_hold (
  .clk(clk), .clear(1'b0), .load(datapath_shift && bin_pointer[2]), .value(bin_delay[2]));
bind kk_whitening_lane kk_hold_check #(.WIDTH(32)) u_bin_delay3_hold (
  .clk(clk), .clear(1'b0), .load(datapath_shift && bin_pointer[3]), .value(bin_delay[3]));
bind kk_whitening_lane kk_hold_check #(.WIDTH(16)) u_template_delay0_hold (
  .clk(clk), .clear(1'b0), .load(datapath_shift && !template_pointer), .value(template_delay[0]));
bind kk_whitening_lane kk_hold_check #(.WIDTH(16)) u_template_delay1_hold (
  .clk(clk), .clear(1'b0), .load(datapath_shift && template_pointer), .value(template_delay[1]));
bind kk_whitening_lane kk_hold_check #(.WIDTH(16)) u_template_word_hold (
  .clk(clk), .clear(1'b0), .load(reg_nt_wen), .value(template_word));
bind kk_ifft kk_hold_check #(.WIDTH(40)) u_write_bank0_hold (
  .clk(clk), .clear(1'b0), .load(g_write_bank[0].bank_write), .value({fb_b_addr[7:0], fb_b_din[31:0]}));
bind kk_ifft kk_hold_check #(.WIDTH(40)) u_write_bank1_hold (
  .clk(clk), .clear(1'b0), .load(g_write_bank[1].bank_write), .value({fb_b_addr[15:8], fb_b_din[63:32]}));
bind kk_ifft kk_hold_check #(.WIDTH(40)) u_write_bank2_hold (
  .clk(clk), .clear(1'b0), .load(g_write_bank[2].bank_write), .value({fb_b_addr[23:16], fb_b_din[95:64]}));
bind kk_ifft kk_hold_check #(.WIDTH(40)) u_write_bank3_hold (
  .clk(clk), .clear(1'b0), .load(g_write_bank[3].bank_write), .value({fb_b_addr[31:24], fb_b_din[127:96]}));

bind kk_sram_2p kk_edge_check u_a_capture_edge (.clk(clk), .gclk(a_capture_clk), .clear(1'b0), .load(a_read));
bind kk_sram_2p kk_edge_check u_b_capture_edge (.clk(clk), .gclk(b_capture_clk), .clear(1'b0), .load(b_read));
bind kk_lane_control kk_edge_check u_load_words_edge (.clk(clk), .gclk(load_words_clk), .clear(1'b0), .load(returning[2]));
bind kk_registers kk_edge_check u_command_edge (.clk(clk), .gclk(command_clk), .clear(!rst_n), .load(accept));
bind kk_registers kk_edge_check u_answer_edge (.clk(clk), .gclk(answer_clk), .clear(1'b0), .load(decode || window_answer));
bind kk_registers kk_edge_check u_config_edge (.clk(clk), .gclk(config_clk), .clear(!rst_n), .load(register_write));
bind kk_whitening_lane kk_edge_check u_datapath_edge (.clk(clk), .gclk(datapath_clk), .clear(1'b0), .load(datapath_shift));
bind kk_whitening_lane kk_edge_check u_bin_delay0_edge (.clk(clk), .gclk(g_bin_delay[0].bin_clk), .clear(1'b0), .load(datapath_shift && bin_pointer[0]));
bind kk_whitening_lane kk_edge_check u_bin_delay1_edge (.clk(clk), .gclk(g_bin_delay[1].bin_clk), .clear(1'b0), .load(datapath_shift && bin_pointer[1]));
bind kk_whitening_lane kk_edge_check u_bin_delay2_edge (.clk(clk), .gclk(g_bin_delay[2].bin_clk), .clear(1'b0), .load(datapath_shift && bin_pointer[2]));
bind kk_whitening_lane kk_edge_check u_bin_delay3_edge (.clk(clk), .gclk(g_bin_delay[3].bin_clk), .clear(1'b0), .load(datapath_shift && bin_pointer[3]));
bind kk_whitening_lane kk_edge_check u_template_delay0_edge (.clk(clk), .gclk(g_template_delay[0].template_clk), .clear(1'b0), .load(datapath_shift && !template_pointer));
bind kk_whitening_lane kk_edge_check u_template_delay1_edge (.clk(clk), .gclk(g_template_delay[1].template_clk), .clear(1'b0), .load(datapath_shift && template_pointer));
bind kk_whitening_lane kk_edge_check u_template_word_edge (.clk(clk), .gclk(template_clk), .clear(1'b0), .load(reg_nt_wen));
bind kk_ifft kk_edge_check u_load_edge (.clk(clk), .gclk(load_clk), .clear(1'b0), .load(load_accept));
bind kk_ifft kk_edge_check u_datapath_edge (.clk(clk), .gclk(datapath_clk), .clear(1'b0), .load(datapath_active));
bind kk_ifft kk_edge_check u_write_bank0_edge (.clk(clk), .gclk(g_write_bank[0].bank_clk), .clear(1'b0), .load(g_write_bank[0].bank_write));
bind kk_ifft kk_edge_check u_write_bank1_edge (.clk(clk), .gclk(g_write_bank[1].bank_clk), .clear(1'b0), .load(g_write_bank[1].bank_write));
bind kk_ifft kk_edge_check u_write_bank2_edge (.clk(clk), .gclk(g_write_bank[2].bank_clk), .clear(1'b0), .load(g_write_bank[2].bank_write));
bind kk_ifft kk_edge_check u_write_bank3_edge (.clk(clk), .gclk(g_write_bank[3].bank_clk), .clear(1'b0), .load(g_write_bank[3].bank_write));
bind kk_detector kk_edge_check u_datapath_edge (.clk(clk), .gclk(datapath_clk), .clear(1'b0), .load(in_valid || busy));
