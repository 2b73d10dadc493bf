module kk_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [129:0] pass_in,
  output logic [129:0] pass_out
);

  logic [129:0] west_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_stage <= '0;
      pass_out   <= '0;
    end else begin
      west_stage <= pass_in;
      pass_out   <= west_stage;
    end
  end

endmodule
