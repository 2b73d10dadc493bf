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
