module kk_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req,
  input  logic         req_write,
  input  logic [9:0]   req_word,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         core_running,

  output logic         enable,
  output logic         enable_rise,
  output logic [31:0]  energy_limit,
  output logic [2:0]   noise_shift,
  output logic [4:0]   gain_shift,
  output logic [15:0]  threshold,
  output logic [31:0]  mean_floor,

  output logic [3:0]   reg_nt_wen,
  output logic [3:0]   reg_nt_ren,
  output logic [6:0]   reg_nt_addr,
  output logic [15:0]  reg_nt_template,
  input  logic [127:0] nt_b_q,

  input  logic         lanes_busy,
  input  logic         ifft_busy,
  input  logic         detector_busy,
  input  logic         det_valid,
  input  logic         det_ready,
  input  logic         det_flag,
  input  logic [10:0]  transform_cycles,
  input  logic         framing_error,
  input  logic         dropped_result,

  output logic         mbist_request,
  output logic         mbist_allowed,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [15:0]  mbist_mask
);

  localparam logic [9:0] WORD_CTRL             = 10'd0;
  localparam logic [9:0] WORD_STATUS           = 10'd1;
  localparam logic [9:0] WORD_ENERGY_LIMIT     = 10'd2;
  localparam logic [9:0] WORD_LANE_CONFIG      = 10'd3;
  localparam logic [9:0] WORD_THRESHOLD        = 10'd4;
  localparam logic [9:0] WORD_MEAN_FLOOR       = 10'd5;
  localparam logic [9:0] WORD_FRAMING_ERRORS   = 10'd6;
  localparam logic [9:0] WORD_DROPPED_RESULTS  = 10'd7;
  localparam logic [9:0] WORD_MBIST_CTRL       = 10'd8;
  localparam logic [9:0] WORD_MBIST_RESULT     = 10'd9;
  localparam logic [9:0] WORD_TRANSFORM_CYCLES = 10'd10;

  // request synchronizer
  logic req_synced;

  kk_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  // the synchronizer shows its reset value for two cycles, so core_running
  // rises only once req_synced is a real sample. A request that was already
  // high across the reset is refused until it has been seen low.
  logic running_stage;
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_stage <= 1'b0;
      core_running  <= 1'b0;
      armed         <= 1'b0;
    end else begin
      running_stage <= 1'b1;
      core_running  <= running_stage;
      if (core_running && !req_synced) begin
        armed <= 1'b1;
      end
    end
  end

  // bridge sequence
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_DECODE,
    BRIDGE_WINDOW,
    BRIDGE_ACK
  } bridge_state_t;

  bridge_state_t state;
  logic [1:0]    window_wait;
  logic          accept;

  assign accept = (state == BRIDGE_IDLE) && armed && req_synced;

  // command captured from the held request
  logic        command_write;
  logic [9:0]  command_word;
  logic [31:0] command_wdata;

  // the command registers are clocked only as a request is accepted. This
  // gate and the configuration's are also open while the core reset is
  // asserted, so that a simulation which starts in reset, and so sees no
  // falling edge of it, still loads the reset values
  logic command_clk;

  kk_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (accept || !rst_n),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_word  <= '0;
      command_wdata <= '0;
    end else begin
      command_write <= req_write;
      command_word  <= req_word;
      command_wdata <= req_wdata;
    end
  end

  assign reg_nt_addr     = command_word[8:2];
  assign reg_nt_template = command_wdata[31:16];

  // status and events from the other units are registered here first,
  // because those units lie up to the width of the core away. ENABLE and
  // MBIST only change through this bridge, so a view one cycle old is safe.
  logic idle;
  logic blocked;
  logic framing_event;
  logic dropped_event;
  logic mbist_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle          <= 1'b1;
      blocked       <= 1'b0;
      framing_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      idle          <= !enable && !lanes_busy && !ifft_busy && !detector_busy;
      blocked       <= enable || lanes_busy || ifft_busy || detector_busy || mbist_busy;
      framing_event <= framing_error;
      dropped_event <= dropped_result;
    end
  end

  assign mbist_failed = |mbist_mask;

  // decode
  logic decode;
  logic window;
  logic write_ctrl;
  logic write_mbist_start;
  logic command_error;
  logic enable_set;

  assign decode            = state == BRIDGE_DECODE;
  assign window            = command_word[9];
  assign write_ctrl        = command_write && (command_word == WORD_CTRL);
  assign write_mbist_start = command_write && (command_word == WORD_MBIST_CTRL) && command_wdata[0];
  assign command_error     = blocked && (window || write_mbist_start || (write_ctrl && command_wdata[0] && !enable));
  assign enable_set        = decode && !command_error && write_ctrl && command_wdata[0] && !enable;

  logic register_write;

  assign register_write = decode && command_write && !window && !command_error;

  // a result taken with its flag set stays visible until ENABLE rises; the
  // clear wins over a take in the cycle of the rise, as for the counters
  logic detected;
  logic detected_take;

  assign detected_take = det_valid && det_ready && det_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detected <= 1'b0;
    end else if (enable_set) begin
      detected <= 1'b0;
    end else if (detected_take) begin
      detected <= 1'b1;
    end
  end

  // read data
  logic [15:0] framing_errors;
  logic [15:0] dropped_results;
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (command_word)
      WORD_CTRL:             read_data[0] = enable;
      WORD_STATUS:           read_data[6:0] = {detected, det_valid, mbist_failed, mbist_done, mbist_busy, idle, enable};
      WORD_ENERGY_LIMIT:     read_data = energy_limit;
      WORD_LANE_CONFIG:      read_data = {19'd0, gain_shift, 5'd0, noise_shift};
      WORD_THRESHOLD:        read_data[15:0] = threshold;
      WORD_MEAN_FLOOR:       read_data = mean_floor;
      WORD_FRAMING_ERRORS:   read_data[15:0] = framing_errors;
      WORD_DROPPED_RESULTS:  read_data[15:0] = dropped_results;
      WORD_MBIST_CTRL:       read_data[0] = mbist_busy;
      WORD_MBIST_RESULT:     read_data[15:0] = mbist_mask;
      WORD_TRANSFORM_CYCLES: read_data[10:0] = transform_cycles;
      default:               read_data = '0;
    endcase
  end

  // the lane registers the window signals once more, so a window write lands
  // in the macro at the edge that raises ack, and a read takes nt_b_q three
  // cycles after reg_nt_ren
  logic [31:0] template_word;
  logic        window_done;

  assign template_word = nt_b_q[32*command_word[1:0] +: 32];
  assign window_done   = window_wait == (command_write ? 2'd1 : 2'd3);

  // a request withdrawn before its acknowledge is dropped without one, so a
  // late acknowledge can never answer the slave's next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= BRIDGE_IDLE;
      window_wait <= '0;
      ack         <= 1'b0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          if (accept) begin
            state <= BRIDGE_DECODE;
          end
        end
        BRIDGE_DECODE: begin
          window_wait <= '0;
          if (!req_synced) begin
            state <= BRIDGE_IDLE;
          end else if (window && !command_error) begin
            state <= BRIDGE_WINDOW;
          end else begin
            state <= BRIDGE_ACK;
            ack   <= 1'b1;
          end
        end
        BRIDGE_WINDOW: begin
          window_wait <= window_wait + 2'd1;
          if (!req_synced) begin
            state <= BRIDGE_IDLE;
          end else if (window_done) begin
            state <= BRIDGE_ACK;
            ack   <= 1'b1;
          end
        end
        default: begin
          if (!req_synced) begin
            state <= BRIDGE_IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer held for the slave, without reset, clocked only as it is loaded
  logic window_answer;
  logic answer_clk;

  assign window_answer = (state == BRIDGE_WINDOW) && window_done && !command_write;

  kk_clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (decode || window_answer),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (decode) begin
      ack_error <= command_error;
      ack_rdata <= (command_write || command_error) ? '0 : read_data;
    end else begin
      ack_rdata <= template_word;
    end
  end

  // template window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_nt_wen <= '0;
      reg_nt_ren <= '0;
    end else begin
      reg_nt_wen <= '0;
      reg_nt_ren <= '0;
      if (decode && window && !command_error) begin
        reg_nt_wen[command_word[1:0]] <= command_write;
        reg_nt_ren[command_word[1:0]] <= !command_write;
      end
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable        <= 1'b0;
      enable_rise   <= 1'b0;
      mbist_request <= 1'b0;
    end else begin
      enable_rise   <= enable_set;
      mbist_request <= register_write && write_mbist_start;
      if (register_write && (command_word == WORD_CTRL)) begin
        enable <= command_wdata[0];
      end
    end
  end

  // configuration, clocked only by a register write
  logic config_clk;

  kk_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (register_write || !rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_limit <= 32'hFFFF_FFFF;
      noise_shift  <= 3'd4;
      gain_shift   <= 5'd16;
      threshold    <= 16'h0800;
      mean_floor   <= 32'd1;
    end else begin
      case (command_word)
        WORD_ENERGY_LIMIT: begin
          energy_limit <= command_wdata;
        end
        WORD_LANE_CONFIG: begin
          noise_shift <= command_wdata[2:0];
          gain_shift  <= command_wdata[12:8];
        end
        WORD_THRESHOLD: begin
          threshold <= command_wdata[15:0];
        end
        WORD_MEAN_FLOOR: begin
          mean_floor <= command_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // event counters are cleared as ENABLE rises. An event registered in the
  // cycle of the rise arrives with enable_rise and is dropped, so the rise wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_errors  <= '0;
      dropped_results <= '0;
    end else if (enable_set) begin
      framing_errors  <= '0;
      dropped_results <= '0;
    end else if (!enable_rise) begin
      if (framing_event && !(&framing_errors)) begin
        framing_errors <= framing_errors + 16'd1;
      end
      if (dropped_event && !(&dropped_results)) begin
        dropped_results <= dropped_results + 16'd1;
      end
    end
  end

  // mbist interlock
  logic bridge_busy;

  assign bridge_busy   = req_synced || (state != BRIDGE_IDLE);
  assign mbist_allowed = idle && !bridge_busy;

  // invariants, where disable iff reads the reset as a synchronous signal
  /* verilator lint_off SYNCASYNCNET */
  window_only_when_idle : assert property (
    @(posedge clk) disable iff (!rst_n)
    |{reg_nt_wen, reg_nt_ren} |-> $onehot({reg_nt_wen, reg_nt_ren}) && !enable && !mbist_busy
  );

  mbist_request_when_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    mbist_request |-> !mbist_busy && !enable
  );

  ack_only_when_answered : assert property (
    @(posedge clk) disable iff (!rst_n)
    ack |-> state == BRIDGE_ACK
  );

  error_reads_zero : assert property (
    @(posedge clk) disable iff (!rst_n)
    ack && ack_error |-> ack_rdata == '0
  );

  detected_cleared_on_rise : assert property (
    @(posedge clk) disable iff (!rst_n)
    enable_set |=> !detected
  );

  detected_set_on_take : assert property (
    @(posedge clk) disable iff (!rst_n)
    detected_take && !enable_set |=> detected
  );

  enable_rise_pulse : assert property (
    @(posedge clk) disable iff (!rst_n)
    enable_rise |-> enable && !$past(enable)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
