module kk_whitening_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [2:0]  noise_shift,
  input  logic [4:0]  gain_shift,

  input  logic        lane_valid,
  input  logic [6:0]  lane_t,
  input  logic        lane_half,
  input  logic        lane_buffer,
  input  logic        lane_first,
  input  logic        lane_gate,
  input  logic        lane_init,

  output logic        sb_ren,
  output logic [7:0]  sb_addr,
  input  logic [31:0] sb_q,

  output logic        nt_a_wen,
  output logic [7:0]  nt_a_addr,
  output logic [31:0] nt_a_din,
  output logic [31:0] nt_a_bm,
  output logic        nt_b_ren,
  output logic [7:0]  nt_b_addr,
  input  logic [31:0] nt_b_q,

  output logic        acc_a_ren,
  output logic [7:0]  acc_a_addr,
  input  logic [31:0] acc_a_q,
  output logic        acc_b_wen,
  output logic [7:0]  acc_b_addr,
  output logic [31:0] acc_b_din,

  input  logic        reg_nt_wen,
  input  logic        reg_nt_ren,
  input  logic [6:0]  reg_nt_addr,
  input  logic [15:0] reg_nt_template,

  input  logic        load_ren,
  input  logic [7:0]  load_addr
);

  // stage k holds the bin that was on lane_valid k cycles earlier
  logic [13:1] stage_valid;
  logic [13:1] stage_first;
  logic [13:1] stage_buffer;
  logic [6:1]  stage_gate;
  logic [6:1]  stage_init;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_first  <= '0;
      stage_buffer <= '0;
      stage_gate   <= '0;
      stage_init   <= '0;
    end else begin
      stage_valid  <= {stage_valid[12:1], lane_valid} & {13{enable}};
      stage_first  <= {stage_first[12:1], lane_first};
      stage_buffer <= {stage_buffer[12:1], lane_buffer};
      stage_gate   <= {stage_gate[5:1], lane_gate};
      stage_init   <= {stage_init[5:1], lane_init};
    end
  end

  // every symbol issues t = 0 to 127 without a gap, so a counter per stage
  // follows t, and a cancel clears the counters with the pipeline
  logic [6:0] noise_read_t;
  logic [6:0] noise_write_t;
  logic [6:0] sum_read_t;
  logic [6:0] sum_write_t;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_read_t  <= 7'd0;
      noise_write_t <= 7'd0;
      sum_read_t    <= 7'd0;
      sum_write_t   <= 7'd0;
    end else if (!enable) begin
      noise_read_t  <= 7'd0;
      noise_write_t <= 7'd0;
      sum_read_t    <= 7'd0;
      sum_write_t   <= 7'd0;
    end else begin
      noise_read_t  <= noise_read_t + 7'(stage_valid[3]);
      noise_write_t <= noise_write_t + 7'(stage_valid[6]);
      sum_read_t    <= sum_read_t + 7'(stage_valid[10]);
      sum_write_t   <= sum_write_t + 7'(stage_valid[13]);
    end
  end

  // datapath clock
  logic datapath_clk;
  logic datapath_shift;

  assign datapath_shift = stage_valid[13:3] != '0;

  kk_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (datapath_shift),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // symbol buffer read in stage 2, so that the word waits in the capture
  // register in stage 4, where the bin power takes it
  logic [6:0] read_t;
  logic       read_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_ren <= 1'b0;
    end else begin
      sb_ren <= stage_valid[1] && enable;
    end
  end

  always_ff @(posedge clk) begin
    read_t    <= lane_t;
    read_half <= lane_half;
    sb_addr   <= {read_half, read_t};
  end

  // noise and template read, shared with the register window while idle
  logic [6:0] nt_b_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nt_b_ren <= 1'b0;
    end else begin
      nt_b_ren <= (stage_valid[3] && enable) || reg_nt_ren;
    end
  end

  always_ff @(posedge clk) begin
    nt_b_index <= stage_valid[3] ? noise_read_t : reg_nt_addr;
  end

  assign nt_b_addr = {1'b0, nt_b_index};

  // bin and template delays up to the correlation, held in place: each entry
  // loads once in four (bin) or two (template) datapath edges through its own
  // gate, and the entry read is the one that the next edge overwrites. the bin
  // pointer is one-hot, so that the read is an and-or of register outputs
  logic [3:0]  bin_pointer;
  logic        template_pointer;
  logic [3:0][31:0] bin_delay;
  logic [1:0][15:0] template_delay;
  logic [31:0] bin_8;
  logic [15:0] template_8;
  logic [15:0] noise_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_pointer      <= 4'b0001;
      template_pointer <= 1'b0;
    end else if (datapath_shift) begin
      bin_pointer      <= {bin_pointer[2:0], bin_pointer[3]};
      template_pointer <= !template_pointer;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_bin_delay
    logic bin_clk;

    kk_clock_gate u_gate (
      .clk     (clk),
      .enable  (datapath_shift && bin_pointer[entry]),
      .scan_en (scan_en),
      .gclk    (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
      bin_delay[entry] <= sb_q;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_template_delay
    logic template_clk;

    kk_clock_gate u_gate (
      .clk     (clk),
      .enable  (datapath_shift && template_pointer == 1'(entry)),
      .scan_en (scan_en),
      .gclk    (template_clk)
    );

    always_ff @(posedge template_clk) begin
      template_delay[entry] <= nt_b_q[31:16];
    end
  end

  always_comb begin
    bin_8 = '0;
    for (int entry = 0; entry < 4; entry++) begin
      bin_8 |= bin_delay[entry] & {32{bin_pointer[entry]}};
    end
  end

  assign template_8 = template_pointer ? template_delay[1] : template_delay[0];
  assign noise_6    = nt_b_q[15:0];

  // bin power
  logic [15:0] power_6;

  kk_bin_power u_power (
    .clk   (datapath_clk),
    .bin   (sb_q),
    .power (power_6)
  );

  // noise update
  logic signed [17:0] noise_difference;
  logic signed [17:0] noise_step;
  logic [15:0]        noise_smoothed;
  logic [15:0]        noise_next;

  always_comb begin
    noise_difference = 18'(power_6) - 18'(noise_6);
    noise_step       = noise_difference >>> noise_shift;
    noise_smoothed   = 16'(18'(noise_6) + noise_step);
    if (stage_init[6]) begin
      noise_next = (power_6 == 16'd0) ? 16'd1 : power_6;
    end else if (stage_gate[6]) begin
      noise_next = noise_smoothed;
    end else begin
      noise_next = noise_6;
    end
  end

  // noise write, shared with the template write while idle
  logic [15:0] noise_7;
  logic [15:0] template_word;
  logic [6:0]  nt_a_index;
  logic        noise_mask;
  logic        template_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nt_a_wen      <= 1'b0;
      noise_mask    <= 1'b0;
      template_mask <= 1'b0;
    end else begin
      nt_a_wen      <= (stage_valid[6] && enable) || reg_nt_wen;
      noise_mask    <= stage_valid[6];
      template_mask <= !stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    nt_a_index <= stage_valid[6] ? noise_write_t : reg_nt_addr;
  end

  // the template half is masked off in noise writes, so its word loads only
  // for a template write
  logic template_clk;

  kk_clock_gate u_template_gate (
    .clk     (clk),
    .enable  (reg_nt_wen),
    .scan_en (scan_en),
    .gclk    (template_clk)
  );

  always_ff @(posedge template_clk) begin
    template_word <= reg_nt_template;
  end

  always_ff @(posedge datapath_clk) begin
    noise_7 <= noise_next;
  end

  assign nt_a_addr = {1'b0, nt_a_index};
  assign nt_a_din  = {template_word, noise_7};
  assign nt_a_bm   = {{16{template_mask}}, {16{noise_mask}}};

  // reciprocal, stages 8 to 10
  logic [14:0] reciprocal_10;
  logic [3:0]  exponent_10;

  kk_reciprocal u_reciprocal (
    .clk        (datapath_clk),
    .estimate   (noise_7),
    .reciprocal (reciprocal_10),
    .exponent   (exponent_10)
  );

  // correlation with the conjugate template, split at the bin's bytes
  logic signed [7:0] x_i_high;
  logic signed [8:0] x_i_low;
  logic signed [7:0] x_q_high;
  logic signed [8:0] x_q_low;
  logic signed [7:0] template_i;
  logic signed [7:0] template_q;

  assign x_i_high   = bin_8[31:24];
  assign x_i_low    = {1'b0, bin_8[23:16]};
  assign x_q_high   = bin_8[15:8];
  assign x_q_low    = {1'b0, bin_8[7:0]};
  assign template_i = template_8[15:8];
  assign template_q = template_8[7:0];

  logic signed [16:0] correlation_i_high_9;
  logic signed [17:0] correlation_i_low_9;
  logic signed [16:0] correlation_q_high_9;
  logic signed [17:0] correlation_q_low_9;

  always_ff @(posedge datapath_clk) begin
    correlation_i_high_9 <= 17'(x_i_high) * 17'(template_i) + 17'(x_q_high) * 17'(template_q);
    correlation_i_low_9  <= 18'(x_i_low) * 18'(template_i) + 18'(x_q_low) * 18'(template_q);
    correlation_q_high_9 <= 17'(x_q_high) * 17'(template_i) - 17'(x_i_high) * 17'(template_q);
    correlation_q_low_9  <= 18'(x_q_low) * 18'(template_i) - 18'(x_i_low) * 18'(template_q);
  end

  logic signed [24:0] correlation_i_10;
  logic signed [24:0] correlation_q_10;

  always_ff @(posedge datapath_clk) begin
    correlation_i_10 <= (25'(correlation_i_high_9) <<< 8) + 25'(correlation_i_low_9);
    correlation_q_10 <= (25'(correlation_q_high_9) <<< 8) + 25'(correlation_q_low_9);
  end

  // multiply by the reciprocal in two parts
  // r lies in 16384 to 32766, so its bit 14 is a constant one
  logic signed [7:0]  reciprocal_low;
  logic signed [8:0]  reciprocal_high;

  assign reciprocal_low  = {1'b0, reciprocal_10[6:0]};
  assign reciprocal_high = {2'b01, reciprocal_10[13:7]};

  logic signed [31:0] scaled_i_low_11;
  logic signed [32:0] scaled_i_high_11;
  logic signed [31:0] scaled_q_low_11;
  logic signed [32:0] scaled_q_high_11;
  logic [3:0]         exponent_11;

  always_ff @(posedge datapath_clk) begin
    scaled_i_low_11  <= 32'(correlation_i_10) * 32'(reciprocal_low);
    scaled_i_high_11 <= 33'(correlation_i_10) * 33'(reciprocal_high);
    scaled_q_low_11  <= 32'(correlation_q_10) * 32'(reciprocal_low);
    scaled_q_high_11 <= 33'(correlation_q_10) * 33'(reciprocal_high);
    exponent_11      <= exponent_10;
  end

  logic signed [39:0] scaled_i_12;
  logic signed [39:0] scaled_q_12;
  logic [3:0]         exponent_12;

  always_ff @(posedge datapath_clk) begin
    scaled_i_12 <= 40'(scaled_i_low_11) + (40'(scaled_i_high_11) <<< 7);
    scaled_q_12 <= 40'(scaled_q_low_11) + (40'(scaled_q_high_11) <<< 7);
    exponent_12 <= exponent_11;
  end

  // shift and saturate to +-2047
  function automatic logic [11:0] limit(input logic signed [39:0] value, input logic [5:0] shift);
    logic signed [39:0] shifted;
    shifted = value >>> shift;
    if (shifted > 40'sd2047) begin
      return 12'sd2047;
    end else if (shifted < -40'sd2047) begin
      return -12'sd2047;
    end
    return shifted[11:0];
  endfunction

  logic [5:0]  total_shift;
  logic [11:0] whitened_i_13;
  logic [11:0] whitened_q_13;

  assign total_shift = 6'(exponent_12) + 6'(gain_shift);

  always_ff @(posedge datapath_clk) begin
    whitened_i_13 <= limit(scaled_i_12, total_shift);
    whitened_q_13 <= limit(scaled_q_12, total_shift);
  end

  // accumulator read, shared with the block load in the cycles the lane leaves free
  logic sum_read;

  assign sum_read = stage_valid[10] && !stage_first[10] && enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_ren <= 1'b0;
    end else begin
      acc_a_ren <= sum_read || load_ren;
    end
  end

  always_ff @(posedge clk) begin
    acc_a_addr <= sum_read ? {stage_buffer[10], sum_read_t} : load_addr;
  end

  // accumulation, the first symbol of a block overwrites
  logic [15:0] addend_i;
  logic [15:0] addend_q;

  assign addend_i = {{4{whitened_i_13[11]}}, whitened_i_13};
  assign addend_q = {{4{whitened_q_13[11]}}, whitened_q_13};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_b_wen <= 1'b0;
    end else begin
      acc_b_wen <= stage_valid[13] && enable;
    end
  end

  always_ff @(posedge clk) begin
    acc_b_addr <= {stage_buffer[13], sum_write_t};
  end

  always_ff @(posedge datapath_clk) begin
    if (stage_first[13]) begin
      acc_b_din <= {addend_i, addend_q};
    end else begin
      acc_b_din <= {acc_a_q[31:16] + addend_i, acc_a_q[15:0] + addend_q};
    end
  end

  // invariants
  load_in_free_cycle : assert property (
    @(posedge clk) disable iff (!rst_n) sum_read |-> !load_ren
  );

  window_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n) (reg_nt_wen || reg_nt_ren) |-> stage_valid == '0 && !lane_valid
  );

  noise_ports_apart : assert property (
    @(posedge clk) disable iff (!rst_n) nt_a_wen && nt_b_ren |-> nt_a_addr != nt_b_addr
  );

  sum_ports_apart : assert property (
    @(posedge clk) disable iff (!rst_n) acc_a_ren && acc_b_wen |-> acc_a_addr != acc_b_addr
  );

  bin_pointer_one_hot : assert property (
    @(posedge clk) disable iff (!rst_n) $onehot(bin_pointer)
  );

  reciprocal_in_range : assert property (
    @(posedge clk) disable iff (!rst_n) stage_valid[10] |-> reciprocal_10[14]
  );

endmodule
