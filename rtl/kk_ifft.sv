module kk_ifft #(
  parameter int IFFT_POINTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,

  output logic         load_ready,
  input  logic         load_valid,
  input  logic [6:0]   load_index,
  input  logic [127:0] load_words,

  output logic [3:0]   fb_a_ren,
  output logic [31:0]  fb_a_addr,
  input  logic [127:0] fb_a_q,
  output logic [3:0]   fb_b_wen,
  output logic [31:0]  fb_b_addr,
  output logic [127:0] fb_b_din,

  output logic         out_valid,
  output logic         out_last,
  output logic [8:0]   out_lag0,
  output logic [31:0]  out_point0,
  output logic [8:0]   out_lag1,
  output logic [31:0]  out_point1,

  output logic [10:0]  transform_cycles,
  output logic         busy
);

  if (IFFT_POINTS != 2) begin : g_unsupported_points
    $fatal(1, "kk_ifft implements IFFT_POINTS = 2 only, got %0d", IFFT_POINTS);
  end

  localparam int READ_TO_WRITE = 9;
  localparam int TRANSFORM_LENGTH = 5 * 256 + 5 * READ_TO_WRITE;
  localparam logic [2:0] RADIX_TWO_PASS = 3'd4;
  localparam logic [2:0] READOUT = 3'd5;

  // start the read-out 9 cycles after the last write of the fifth pass, so that with
  // the detector's 23 cycles det_valid rises exactly 290 cycles after that write
  localparam int READOUT_GAP = 9;
  localparam logic [3:0] READOUT_WAIT = 4'(READOUT_GAP - 1);

  // position of a point, butterfly count[7:1] with point {count[0], slot} in the radix-4 passes
  function automatic logic [8:0] position_of(input logic [2:0] pass_index, input logic [7:0] count, input logic slot);
    logic [1:0] digit;
    logic [8:0] position;
    digit = {count[0], slot};
    case (pass_index)
      3'd0:    position = {digit, count[7:1]};
      3'd1:    position = {count[7:6], digit, count[5:1]};
      3'd2:    position = {count[7:4], digit, count[3:1]};
      3'd3:    position = {count[7:2], digit, count[1]};
      3'd4:    position = {count, slot};
      default: position = {count[0], slot, count[2:1], count[4:3], count[6:5], count[7]};
    endcase
    return position;
  endfunction

  function automatic logic [1:0] bank_of(input logic [8:0] position);
    return position[1:0] + position[3:2] + position[5:4] + position[7:6] + {1'b0, position[8]};
  endfunction

  function automatic logic [15:0] halve(input logic [15:0] value);
    return {value[15], value[15:1]} + {15'd0, value[0]};
  endfunction

  function automatic logic [15:0] quarter_sum(input logic signed [16:0] x, input logic signed [16:0] y);
    logic signed [18:0] sum;
    sum = 19'(x) + 19'(y) + 19'sd2;
    return 16'(sum >>> 2);
  endfunction

  function automatic logic [15:0] quarter_difference(input logic signed [16:0] x, input logic signed [16:0] y);
    logic signed [18:0] difference;
    difference = 19'(x) - 19'(y) + 19'sd2;
    return 16'(difference >>> 2);
  endfunction

  function automatic logic [15:0] half_round(input logic signed [16:0] x);
    logic signed [17:0] sum;
    sum = 18'(x) + 18'sd1;
    return 16'(sum >>> 1);
  endfunction

  // clock gates
  logic load_accept;
  logic load_clk;
  logic datapath_active;
  logic datapath_clk;

  kk_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load_accept),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  kk_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (datapath_active),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // load beats
  logic         engaged;
  logic [6:0]   load_count;
  logic         load_stage_valid;
  logic         load_stage_last;
  logic [6:0]   load_stage_index;
  logic [127:0] load_stage_words;

  assign load_accept = enable && load_valid && !engaged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count       <= '0;
      load_stage_valid <= 1'b0;
      load_stage_last  <= 1'b0;
    end else if (!enable) begin
      load_count       <= '0;
      load_stage_valid <= 1'b0;
      load_stage_last  <= 1'b0;
    end else begin
      load_stage_valid <= load_accept;
      load_stage_last  <= load_accept && load_count == 7'd127;
      if (load_accept) begin
        load_count <= load_count + 7'd1;
      end
    end
  end

  always_ff @(posedge load_clk) begin
    load_stage_index <= load_index;
    load_stage_words <= load_words;
  end

  // halve and rotate into the banks
  logic [1:0]        load_digits;
  logic [3:0][31:0]  halved;
  logic [3:0][31:0]  rotated;

  assign load_digits = load_stage_index[1:0] + load_stage_index[3:2] + load_stage_index[5:4] + {1'b0, load_stage_index[6]};

  for (genvar k = 0; k < 4; k++) begin : g_load_lane
    logic [1:0] lane;

    assign halved[k]  = {halve(load_stage_words[32*k+16 +: 16]), halve(load_stage_words[32*k +: 16])};
    assign lane       = 2'(k) - load_digits;
    assign rotated[k] = halved[lane];
  end

  // pass sequencer
  logic         reading;
  logic [7:0]   read_count;
  logic [2:0]   pass;
  logic         transforming;
  logic [3:0]   readout_wait;
  logic [10:0]  cycle_count;
  logic         last_write_next;
  logic [8:0]   pass_valid;
  logic [7:0]   write_count;
  logic         out_done;

  assign last_write_next = (load_stage_valid && load_stage_last) || (pass_valid[8] && write_count == 8'd255);
  assign out_done        = out_valid && out_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engaged          <= 1'b0;
      reading          <= 1'b0;
      read_count       <= '0;
      pass             <= '0;
      transforming     <= 1'b0;
      readout_wait     <= '0;
      cycle_count      <= '0;
      transform_cycles <= '0;
    end else if (!enable) begin
      engaged      <= 1'b0;
      reading      <= 1'b0;
      read_count   <= '0;
      pass         <= '0;
      transforming <= 1'b0;
      readout_wait <= '0;
      cycle_count  <= '0;
    end else begin
      if (load_accept && load_count == 7'd127) begin
        engaged <= 1'b1;
      end else if (out_done) begin
        engaged <= 1'b0;
        pass    <= '0;
      end

      if (transforming) begin
        cycle_count <= cycle_count + 11'd1;
      end

      // start each pass in the cycle after the previous pass's last write
      if (last_write_next) begin
        if (!transforming) begin
          transforming <= 1'b1;
          pass         <= '0;
          reading      <= 1'b1;
          cycle_count  <= '0;
        end else if (pass != RADIX_TWO_PASS) begin
          pass    <= pass + 3'd1;
          reading <= 1'b1;
        end else begin
          transforming     <= 1'b0;
          pass             <= READOUT;
          readout_wait     <= READOUT_WAIT;
          transform_cycles <= cycle_count + 11'd1;
        end
      end else if (reading) begin
        read_count <= read_count + 8'd1;
        if (read_count == 8'd255) begin
          reading <= 1'b0;
        end
      end

      if (readout_wait != 4'd0) begin
        readout_wait <= readout_wait - 4'd1;
        if (readout_wait == 4'd1) begin
          reading <= 1'b1;
        end
      end
    end
  end

  assign load_ready = !engaged;
  assign busy       = engaged || load_stage_valid || load_count != 7'd0;

  // read addresses
  logic [1:0][8:0] read_position;
  logic [1:0][1:0] read_bank;

  for (genvar slot = 0; slot < 2; slot++) begin : g_read_slot
    assign read_position[slot] = position_of(pass, read_count, 1'(slot));
    assign read_bank[slot]     = bank_of(read_position[slot]);
  end

  for (genvar k = 0; k < 4; k++) begin : g_read_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fb_a_ren[k] <= 1'b0;
      end else begin
        fb_a_ren[k] <= enable && reading && (read_bank[0] == 2'(k) || read_bank[1] == 2'(k));
      end
    end

    always_ff @(posedge datapath_clk) begin
      fb_a_addr[8*k +: 8] <= {pass[0], read_bank[0] == 2'(k) ? read_position[0][8:2] : read_position[1][8:2]};
    end
  end

  // read stages 0 to 2
  logic [2:0]           readout_valid;
  logic [2:0]           readout_last;
  logic [2:0][1:0][1:0] select_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_valid    <= '0;
      readout_valid <= '0;
      readout_last  <= '0;
      select_bank   <= '0;
    end else if (!enable) begin
      pass_valid    <= '0;
      readout_valid <= '0;
      readout_last  <= '0;
    end else begin
      pass_valid    <= {pass_valid[7:0], reading && pass != READOUT};
      readout_valid <= {readout_valid[1:0], reading && pass == READOUT};
      readout_last  <= {readout_last[1:0], read_count == 8'd255};
      select_bank   <= {select_bank[1:0], read_bank};
    end
  end

  // stage 2, bank select and read-out
  logic [1:0][31:0] pair;
  logic [1:0][31:0] pair_previous;
  logic [7:0]       out_count;

  always_ff @(posedge datapath_clk) begin
    pair[0]       <= fb_a_q[32*select_bank[2][0] +: 32];
    pair[1]       <= fb_a_q[32*select_bank[2][1] +: 32];
    pair_previous <= pair;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_count <= '0;
    end else if (!enable) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
      out_count <= '0;
    end else begin
      out_valid <= readout_valid[2];
      out_last  <= readout_valid[2] && readout_last[2];
      if (out_valid) begin
        out_count <= out_count + 8'd1;
      end
    end
  end

  assign out_point0 = pair[0];
  assign out_point1 = pair[1];
  assign out_lag0   = {out_count, 1'b0};
  assign out_lag1   = {out_count, 1'b1};

  // butterfly phase, a and b first, then c and d
  logic       radix_two;
  logic [7:0] twiddle_count;
  logic       phase;
  logic [1:0] later_phase;

  assign radix_two = pass == RADIX_TWO_PASS;
  assign phase     = twiddle_count[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_count <= '0;
      write_count   <= '0;
      later_phase   <= '0;
    end else if (!enable) begin
      twiddle_count <= '0;
      write_count   <= '0;
      later_phase   <= '0;
    end else begin
      if (pass_valid[4]) begin
        twiddle_count <= twiddle_count + 8'd1;
      end
      if (pass_valid[8]) begin
        write_count <= write_count + 8'd1;
      end
      later_phase <= {later_phase[0], phase && !radix_two};
    end
  end

  // stage 4, first adders
  logic signed [15:0] point_real [4];
  logic signed [15:0] point_imag [4];
  logic signed [15:0] second_real;
  logic signed [15:0] second_imag;

  assign point_real[0] = pair_previous[0][31:16];
  assign point_imag[0] = pair_previous[0][15:0];
  assign point_real[1] = pair_previous[1][31:16];
  assign point_imag[1] = pair_previous[1][15:0];
  assign point_real[2] = pair[0][31:16];
  assign point_imag[2] = pair[0][15:0];
  assign point_real[3] = pair[1][31:16];
  assign point_imag[3] = pair[1][15:0];

  assign second_real = radix_two ? point_real[1] : point_real[2];
  assign second_imag = radix_two ? point_imag[1] : point_imag[2];

  logic signed [16:0] sum_real [4];
  logic signed [16:0] sum_imag [4];

  always_ff @(posedge datapath_clk) begin
    if (pass_valid[4] && (radix_two || !phase)) begin
      sum_real[0] <= 17'(point_real[0]) + 17'(second_real);
      sum_imag[0] <= 17'(point_imag[0]) + 17'(second_imag);
      sum_real[1] <= 17'(point_real[0]) - 17'(second_real);
      sum_imag[1] <= 17'(point_imag[0]) - 17'(second_imag);
      sum_real[2] <= 17'(point_real[1]) + 17'(point_real[3]);
      sum_imag[2] <= 17'(point_imag[1]) + 17'(point_imag[3]);
      sum_real[3] <= 17'(point_real[1]) - 17'(point_real[3]);
      sum_imag[3] <= 17'(point_imag[1]) - 17'(point_imag[3]);
    end
  end

  // stage 5, second adders and scaling
  logic [3:0][31:0] scaled;

  always_ff @(posedge datapath_clk) begin
    if (pass_valid[5] && (radix_two || !later_phase[0])) begin
      if (radix_two) begin
        scaled[0] <= {half_round(sum_real[0]), half_round(sum_imag[0])};
        scaled[1] <= {half_round(sum_real[1]), half_round(sum_imag[1])};
      end else begin
        scaled[0] <= {quarter_sum(sum_real[0], sum_real[2]), quarter_sum(sum_imag[0], sum_imag[2])};
        scaled[1] <= {quarter_difference(sum_real[1], sum_imag[3]), quarter_sum(sum_imag[1], sum_real[3])};
        scaled[2] <= {quarter_difference(sum_real[0], sum_real[2]), quarter_difference(sum_imag[0], sum_imag[2])};
        scaled[3] <= {quarter_sum(sum_real[1], sum_imag[3]), quarter_difference(sum_imag[1], sum_real[3])};
      end
    end
  end

  // stage 4, twiddle indexes
  logic [6:0] butterfly;
  logic [6:0] step;
  logic [6:0] first_step;
  logic [8:0] second_index;

  assign butterfly = twiddle_count[7:1];

  always_comb begin
    case (pass)
      3'd0:    step = butterfly;
      3'd1:    step = {butterfly[4:0], 2'd0};
      3'd2:    step = {butterfly[2:0], 4'd0};
      3'd3:    step = {butterfly[0], 6'd0};
      default: step = '0;
    endcase
  end

  always_ff @(posedge datapath_clk) begin
    first_step   <= phase ? step : 7'd0;
    second_index <= phase ? {1'b0, step, 1'b0} + {2'd0, step} : {2'd0, step};
  end

  // stage 5, twiddle lookup
  logic signed [15:0] cosine [2];
  logic signed [15:0] sine [2];
  logic signed [15:0] twiddle_cosine [2];
  logic        [14:0] first_sine;
  logic signed [15:0] second_sine;

  kk_twiddle_rom u_first_rom (
    .index  ({1'b0, first_step, 1'b0}),
    .cosine (cosine[0]),
    .sine   (sine[0])
  );

  kk_twiddle_rom u_second_rom (
    .index  (second_index),
    .cosine (cosine[1]),
    .sine   (sine[1])
  );

  // the first multiplier only sees W[0] to W[254], so the sign of its sine is not stored
  always_ff @(posedge datapath_clk) begin
    twiddle_cosine <= cosine;
    first_sine     <= sine[0][14:0];
    second_sine    <= sine[1];
  end

  // stages 6 and 7, multipliers
  logic [1:0][31:0] product;

  kk_complex_multiplier u_first_multiplier (
    .clk     (datapath_clk),
    .point   (later_phase[1] ? scaled[2] : scaled[0]),
    .cosine  (twiddle_cosine[0]),
    .sine    ({1'b0, first_sine}),
    .product (product[0])
  );

  kk_complex_multiplier u_second_multiplier (
    .clk     (datapath_clk),
    .point   (later_phase[1] ? scaled[3] : scaled[1]),
    .cosine  (twiddle_cosine[1]),
    .sine    (second_sine),
    .product (product[1])
  );

  // stage 8, write addresses
  logic [1:0][8:0] write_position;
  logic [1:0][1:0] write_bank;

  for (genvar slot = 0; slot < 2; slot++) begin : g_write_slot
    assign write_position[slot] = position_of(pass, write_count, 1'(slot));
    assign write_bank[slot]     = bank_of(write_position[slot]);
  end

  // write port
  // a bank's address and data load only at the edge before its write
  for (genvar k = 0; k < 4; k++) begin : g_write_bank
    logic pass_hit;
    logic first_slot;
    logic bank_write;
    logic bank_clk;

    assign first_slot = write_bank[0] == 2'(k);
    assign pass_hit   = first_slot || write_bank[1] == 2'(k);
    assign bank_write = enable && (load_stage_valid || (pass_valid[8] && pass_hit));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fb_b_wen[k] <= 1'b0;
      end else begin
        fb_b_wen[k] <= bank_write;
      end
    end

    kk_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (bank_write),
      .scan_en (scan_en),
      .gclk    (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (load_stage_valid) begin
        fb_b_addr[8*k +: 8]  <= {1'b0, load_stage_index};
        fb_b_din[32*k +: 32] <= rotated[k];
      end else begin
        fb_b_addr[8*k +: 8]  <= {!pass[0], first_slot ? write_position[0][8:2] : write_position[1][8:2]};
        fb_b_din[32*k +: 32] <= first_slot ? product[0] : product[1];
      end
    end
  end

  assign datapath_active = reading || load_stage_valid || pass_valid != '0 || readout_valid != '0;

  // checks
  // assertions sample rst_n at the clock, which lint takes for a mixed reset
  /* verilator lint_off SYNCASYNCNET */
  a_load_ready : assert property (@(posedge clk) disable iff (!rst_n) enable && load_valid |-> !engaged);
  a_load_order : assert property (@(posedge clk) disable iff (!rst_n) load_accept |-> load_index == load_count);
  a_read_banks : assert property (@(posedge clk) disable iff (!rst_n) reading |-> read_bank[0] != read_bank[1]);
  a_write_banks : assert property (@(posedge clk) disable iff (!rst_n) pass_valid[8] |-> write_bank[0] != write_bank[1]);
  a_readout_start : assert property (@(posedge clk) disable iff (!rst_n || !enable)
    $past(enable && last_write_next && transforming && radix_two, READOUT_GAP) |-> reading && pass == READOUT && read_count == 8'd0);
  a_transform_length : assert property (@(posedge clk) disable iff (!rst_n) enable && last_write_next && transforming && radix_two |-> cycle_count + 11'd1 == 11'(TRANSFORM_LENGTH));

  for (genvar k = 0; k < 4; k++) begin : g_check_bank
    // every pass write lands on the index read 9 cycles earlier, in the other frame
    a_read_to_write : assert property (@(posedge clk) disable iff (!rst_n) fb_b_wen[k] && !$past(load_stage_valid) |->
      $past(fb_a_ren[k], READ_TO_WRITE) && fb_b_addr[8*k +: 7] == $past(fb_a_addr[8*k +: 7], READ_TO_WRITE) && fb_b_addr[8*k+7] != $past(fb_a_addr[8*k+7], READ_TO_WRITE));
    a_frames : assert property (@(posedge clk) disable iff (!rst_n) fb_a_ren[k] && fb_b_wen[k] |-> fb_a_addr[8*k+7] != fb_b_addr[8*k+7]);
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
