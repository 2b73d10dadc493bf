module kk_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [15:0] threshold,
  input  logic [31:0] mean_floor,

  input  logic        in_valid,
  input  logic        in_last,
  input  logic [8:0]  in_lag0,
  input  logic [31:0] in_point0,
  input  logic [8:0]  in_lag1,
  input  logic [31:0] in_point1,

  output logic        det_valid,
  input  logic        det_ready,
  output logic [8:0]  det_lag,
  output logic [15:0] det_metric,
  output logic        det_flag,

  output logic        dropped,
  output logic        busy
);

  // last beat to det_valid
  localparam int RESULT_LATENCY = 23;

  // clock gate
  logic datapath_clk;

  kk_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (in_valid || busy),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // control
  logic [3:0]  stage_valid;
  logic [3:0]  stage_last;
  logic        accumulating;
  logic        complete;
  logic        dividing;
  logic [3:0]  division_step;
  logic        finishing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= '0;
      stage_last    <= '0;
      accumulating  <= 1'b0;
      complete      <= 1'b0;
      dividing      <= 1'b0;
      division_step <= '0;
      finishing     <= 1'b0;
    end else if (!enable) begin
      stage_valid   <= '0;
      stage_last    <= '0;
      accumulating  <= 1'b0;
      complete      <= 1'b0;
      dividing      <= 1'b0;
      division_step <= '0;
      finishing     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], in_valid};
      stage_last  <= {stage_last[2:0], in_valid && in_last};
      if (stage_valid[3]) begin
        accumulating <= !stage_last[3];
      end
      complete  <= stage_valid[3] && stage_last[3];
      finishing <= dividing && division_step == 4'd15;
      if (complete) begin
        dividing      <= 1'b1;
        division_step <= '0;
      end else if (dividing) begin
        division_step <= division_step + 4'd1;
        if (division_step == 4'd15) begin
          dividing <= 1'b0;
        end
      end
    end
  end

  assign busy = stage_valid != '0 || accumulating || complete || dividing || finishing;

  // stage 0, input registers
  logic [1:0][8:0]  lag;
  logic [1:0][31:0] point;

  always_ff @(posedge datapath_clk) begin
    lag[0]   <= in_lag0;
    lag[1]   <= in_lag1;
    point[0] <= in_point0;
    point[1] <= in_point1;
  end

  // stage 1, square partials of x = 256 h + l
  // bit 1 of a square is always 0 and is not stored
  logic [1:0][8:0]       square_lag;
  logic [1:0][1:0][13:0] high_square;
  logic [1:0][1:0][15:0] mixed;
  logic [1:0][1:0][14:0] low_square;

  for (genvar slot = 0; slot < 2; slot++) begin : g_square
    for (genvar part = 0; part < 2; part++) begin : g_component
      logic signed [7:0]  high;
      logic        [7:0]  low;
      logic signed [15:0] mixed_next;
      /* verilator lint_off UNUSEDSIGNAL */
      logic        [14:0] high_square_next;
      logic        [15:0] low_square_next;
      /* verilator lint_on UNUSEDSIGNAL */

      assign high = point[slot][16*part+8 +: 8];
      assign low  = point[slot][16*part +: 8];

      assign high_square_next = 15'(high * high);
      assign mixed_next       = high * $signed({1'b0, low});
      assign low_square_next  = low * low;

      always_ff @(posedge datapath_clk) begin
        high_square[slot][part] <= {high_square_next[14:2], high_square_next[0]};
        mixed[slot][part]       <= mixed_next;
        low_square[slot][part]  <= {low_square_next[15:2], low_square_next[0]};
      end
    end

    always_ff @(posedge datapath_clk) begin
      square_lag[slot] <= lag[slot];
    end
  end

  // stage 2, power
  logic [1:0][8:0]  power_lag;
  logic [1:0][30:0] power;

  for (genvar slot = 0; slot < 2; slot++) begin : g_power
    logic [1:0][14:0] high_full;
    logic [1:0][15:0] low_full;
    logic [30:0]      power_next;

    for (genvar part = 0; part < 2; part++) begin : g_component
      assign high_full[part] = {high_square[slot][part][13:1], 1'b0, high_square[slot][part][0]};
      assign low_full[part]  = {low_square[slot][part][14:1], 1'b0, low_square[slot][part][0]};
    end

    assign power_next = ({16'd0, high_full[0]} << 16)
                      + ({16'd0, high_full[1]} << 16)
                      + (31'($signed(mixed[slot][0])) << 9)
                      + (31'($signed(mixed[slot][1])) << 9)
                      + {15'd0, low_full[0]}
                      + {15'd0, low_full[1]};

    always_ff @(posedge datapath_clk) begin
      power[slot]     <= power_next;
      power_lag[slot] <= square_lag[slot];
    end
  end

  // stage 3, pair sum and pair peak
  logic        second_wins;
  logic [31:0] pair_sum;
  logic [30:0] pair_power;
  logic [8:0]  pair_lag;

  assign second_wins = power[1] > power[0] || (power[1] == power[0] && power_lag[1] < power_lag[0]);

  always_ff @(posedge datapath_clk) begin
    pair_sum   <= {1'b0, power[0]} + {1'b0, power[1]};
    pair_power <= second_wins ? power[1] : power[0];
    pair_lag   <= second_wins ? power_lag[1] : power_lag[0];
  end

  // stage 4, block sum and peak
  logic [39:0] sum;
  logic [30:0] peak;
  logic [8:0]  peak_lag;
  logic        pair_wins;

  assign pair_wins = pair_power > peak || (pair_power == peak && pair_lag < peak_lag);

  always_ff @(posedge datapath_clk) begin
    if (stage_valid[3]) begin
      if (!accumulating) begin
        sum      <= {8'd0, pair_sum};
        peak     <= pair_power;
        peak_lag <= pair_lag;
      end else begin
        sum <= sum + {8'd0, pair_sum};
        if (pair_wins) begin
          peak     <= pair_power;
          peak_lag <= pair_lag;
        end
      end
    end
  end

  // floor and saturation tests
  logic [30:0] mean;
  logic        above_floor;
  logic        saturated;

  assign mean = sum[39:9];

  always_ff @(posedge datapath_clk) begin
    if (complete) begin
      above_floor <= {1'b0, mean} >= mean_floor && mean != 31'd0;
      saturated   <= {8'd0, peak[30:8]} >= mean;
    end
  end

  // restoring division of peak * 256 by the mean
  // an unsaturated quotient has 16 bits, so the remainder starts from peak >> 8
  logic [30:0] remainder;
  logic [7:0]  dividend;
  logic [15:0] quotient;
  logic [31:0] shifted;
  logic        fits;
  logic [30:0] difference;

  assign shifted    = {remainder, dividend[7]};
  assign fits       = shifted >= {1'b0, mean};
  assign difference = shifted[30:0] - mean;

  always_ff @(posedge datapath_clk) begin
    if (complete) begin
      remainder <= {8'd0, peak[30:8]};
      dividend  <= peak[7:0];
      quotient  <= '0;
    end else if (dividing) begin
      dividend <= {dividend[6:0], 1'b0};
      quotient <= {quotient[14:0], fits};
      if (fits) begin
        remainder <= difference;
      end else begin
        remainder <= shifted[30:0];
      end
    end
  end

  // result
  // peak * 256 > threshold * mean when the quotient exceeds the threshold, or equals it with a remainder
  logic [15:0] metric;
  logic        flag;
  logic        room;

  always_comb begin
    if (!above_floor) begin
      metric = '0;
      flag   = 1'b0;
    end else if (saturated) begin
      metric = 16'hffff;
      flag   = 1'b1;
    end else begin
      metric = quotient;
      flag   = quotient > threshold || (quotient == threshold && remainder != 31'd0);
    end
  end

  assign room = !det_valid || det_ready;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_lag    <= '0;
      det_metric <= '0;
      det_flag   <= 1'b0;
    end else if (finishing && enable && room) begin
      det_lag    <= peak_lag;
      det_metric <= metric;
      det_flag   <= flag;
    end
  end

  // a new result that finds the register full is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      det_valid <= (finishing && enable) || (det_valid && !det_ready);
      dropped   <= finishing && enable && !room;
    end
  end

  // checks
  // assertions sample rst_n at the clock, which lint takes for a mixed reset
  /* verilator lint_off SYNCASYNCNET */
  a_no_beats_in_division : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> !(complete || dividing || finishing));
  a_last_with_valid : assert property (@(posedge clk) disable iff (!rst_n) in_last |-> in_valid);
  // only -32768 - 32768j has a power beyond 31 bits
  a_power_width0 : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_point0 != 32'h8000_8000);
  a_power_width1 : assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> in_point1 != 32'h8000_8000);
  // ENABLE can be cleared and set again within the result latency, which
  // cancels the block, so the latency is checked only where ENABLE stayed set.
  // The history feeds this check alone, and synthesis removes it
  logic [RESULT_LATENCY-3:0] enable_history;

  always_ff @(posedge clk) begin
    enable_history <= {enable_history[RESULT_LATENCY-4:0], enable};
  end

  // a deep history only costs simulation time
  /* verilator lint_off TICKCOUNT */
  a_result_latency : assert property (@(posedge clk) disable iff (!rst_n || !enable)
    $past(in_valid && in_last && enable, RESULT_LATENCY - 1) && &enable_history |-> finishing);
  /* verilator lint_on TICKCOUNT */
  a_result_held : assert property (@(posedge clk) disable iff (!rst_n)
    det_valid && !det_ready |=> det_valid && $stable(det_lag) && $stable(det_metric) && $stable(det_flag));
  /* verilator lint_on SYNCASYNCNET */

endmodule
