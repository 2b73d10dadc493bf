module kk_lane_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         enable_rise,

  input  logic         sym_valid,
  input  logic         sym_half,
  input  logic         sym_buffer,
  input  logic         sym_first,
  input  logic         sym_last,
  input  logic         sym_gate,

  output logic         lane_valid,
  output logic [6:0]   lane_t,
  output logic         lane_half,
  output logic         lane_buffer,
  output logic         lane_first,
  output logic         lane_gate,
  output logic         lane_init,

  output logic         load_ren,
  output logic [7:0]   load_addr,
  input  logic [127:0] acc_a_q,
  input  logic         load_ready,
  output logic         load_valid,
  output logic [6:0]   load_index,
  output logic [127:0] load_words,

  output logic         busy
);

  // a bin issued on lane_valid in cycle c is read from accumulator port A
  // in cycle c + READ_STAGE + 1 and written on port B in cycle c + WRITE_STAGE
  localparam int READ_STAGE  = 10;
  localparam int WRITE_STAGE = 14;

  logic symbol_start;

  assign symbol_start = enable && sym_valid;

  // symbol schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_t     <= 7'd0;
    end else if (!enable) begin
      lane_valid <= 1'b0;
      lane_t     <= 7'd0;
    end else if (sym_valid) begin
      lane_valid <= 1'b1;
      lane_t     <= 7'd0;
    end else if (lane_valid) begin
      lane_valid <= lane_t != 7'd127;
      lane_t     <= lane_t + 7'd1;
    end
  end

  // symbol tags, held for the whole symbol
  logic lane_last;
  logic init_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_half   <= 1'b0;
      lane_buffer <= 1'b0;
      lane_first  <= 1'b0;
      lane_last   <= 1'b0;
      lane_gate   <= 1'b0;
      lane_init   <= 1'b0;
    end else if (symbol_start) begin
      lane_half   <= sym_half;
      lane_buffer <= sym_buffer;
      lane_first  <= sym_first;
      lane_last   <= sym_last;
      lane_gate   <= sym_gate;
      lane_init   <= init_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_pending <= 1'b1;
    end else if (enable_rise) begin
      init_pending <= 1'b1;
    end else if (symbol_start) begin
      init_pending <= 1'b0;
    end
  end

  // copy of the lane pipeline occupancy
  logic [WRITE_STAGE-1:0] valid_history;
  logic [WRITE_STAGE-1:0] final_history;
  logic [READ_STAGE-2:0]  read_history;
  logic                   final_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_history <= '0;
      final_history <= '0;
      read_history  <= '0;
    end else if (!enable) begin
      valid_history <= '0;
      final_history <= '0;
      read_history  <= '0;
    end else begin
      valid_history <= {valid_history[WRITE_STAGE-2:0], lane_valid};
      final_history <= {final_history[WRITE_STAGE-2:0], lane_valid && lane_last && lane_t == 7'd127};
      read_history  <= {read_history[READ_STAGE-3:0], lane_valid && !lane_first};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_buffer <= 1'b0;
    end else if (symbol_start && sym_last) begin
      final_buffer <= sym_buffer;
    end
  end

  // complete flags
  logic [1:0] complete;
  logic       oldest;
  logic       load_select;
  logic       load_armed;
  logic       loading;
  logic       load_start;
  logic       load_draining;
  logic       block_done;

  assign block_done  = final_history[WRITE_STAGE-1];
  assign load_select = complete[oldest] ? oldest : !oldest;
  assign load_start  = enable && load_ready && load_armed && !loading && !load_draining && (complete != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 2'b00;
      oldest   <= 1'b0;
    end else if (!enable) begin
      complete <= 2'b00;
    end else begin
      if (block_done) begin
        complete[final_buffer] <= 1'b1;
        if (!complete[!final_buffer]) begin
          oldest <= final_buffer;
        end
      end

      if (load_start) begin
        complete[load_select] <= 1'b0;
      end

      if (symbol_start && sym_first) begin
        complete[sym_buffer] <= 1'b0;
      end
    end
  end

  // a new load waits until load_ready has fallen after the previous one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_armed <= 1'b1;
    end else if (load_start) begin
      load_armed <= 1'b0;
    end else if (!load_ready || !enable) begin
      load_armed <= 1'b1;
    end
  end

  // load reads, only in cycles in which the lanes leave port A free
  logic       load_buffer;
  logic [6:0] issue_index;
  logic       slot_free;

  assign slot_free = !read_history[READ_STAGE-2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading     <= 1'b0;
      load_buffer <= 1'b0;
      issue_index <= 7'd0;
      load_ren    <= 1'b0;
    end else if (!enable) begin
      loading     <= 1'b0;
      issue_index <= 7'd0;
      load_ren    <= 1'b0;
    end else begin
      load_ren <= loading && slot_free;
      if (load_start) begin
        loading     <= 1'b1;
        load_buffer <= load_select;
        issue_index <= 7'd0;
      end else if (loading && slot_free) begin
        loading     <= issue_index != 7'd127;
        issue_index <= issue_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_addr <= {load_buffer, issue_index};
  end

  // load beats, three cycles after each read request
  logic [2:0] returning;
  logic [6:0] return_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning    <= 3'd0;
      return_index <= 7'd0;
      load_valid   <= 1'b0;
      load_index   <= 7'd0;
    end else if (!enable) begin
      returning    <= 3'd0;
      return_index <= 7'd0;
      load_valid   <= 1'b0;
    end else begin
      returning  <= {returning[1:0], load_ren};
      load_valid <= returning[2];
      if (load_start) begin
        return_index <= 7'd0;
      end else if (returning[2]) begin
        return_index <= return_index + 7'd1;
      end
      if (returning[2]) begin
        load_index <= return_index;
      end
    end
  end

  // the load words are clocked only as a bin returns from the accumulators
  logic load_words_clk;

  kk_clock_gate u_load_words_gate (
    .clk     (clk),
    .enable  (returning[2]),
    .scan_en (scan_en),
    .gclk    (load_words_clk)
  );

  always_ff @(posedge load_words_clk) begin
    load_words <= acc_a_q;
  end

  assign load_draining = load_ren || (returning != 3'd0) || load_valid;

  assign busy = lane_valid || (valid_history != '0) || loading || load_draining || (enable && complete != 2'b00);

  // invariants
  symbols_apart : assert property (
    @(posedge clk) disable iff (!rst_n) symbol_start |-> !lane_valid || lane_t == 7'd127
  );

  last_beat_after_reads : assert property (
    @(posedge clk) disable iff (!rst_n) load_valid |-> !loading || load_index != 7'd127
  );

  block_done_alone : assert property (
    @(posedge clk) disable iff (!rst_n) block_done |-> !(symbol_start && sym_first && sym_buffer == final_buffer)
  );

endmodule
