module kk_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_request,
  input  logic        start_pin,
  input  logic        allowed,

  output logic        busy,
  output logic        done,
  output logic [15:0] mask,
  output logic        any_fail,

  output logic        bist_en,
  output logic        bist_a_wen,
  output logic        bist_a_ren,
  output logic [7:0]  bist_a_addr,
  output logic        bist_b_wen,
  output logic        bist_b_ren,
  output logic [7:0]  bist_b_addr,
  output logic [31:0] bist_din,
  output logic        bist_check_a,
  output logic        bist_check_b,
  output logic [31:0] bist_expect,
  input  logic [15:0] bist_fail
);

  // both pin registers reset to 1, so a pin held high through reset does not
  // count as a rising edge
  logic pin_sample;
  logic pin_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_sample <= 1'b1;
      pin_last   <= 1'b1;
    end else begin
      pin_sample <= start_pin;
      pin_last   <= pin_sample;
    end
  end

  logic start;

  assign start = !busy && (start_request || (pin_sample && !pin_last && allowed));

  // sequence
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_CROSS,
    PHASE_LEAVE
  } phase_t;

  phase_t     phase;
  logic       port_b;
  logic [2:0] element;
  logic       step;
  logic [8:0] count;
  logic [2:0] tail;

  // march c- elements: w0, up (r0 w1), up (r1 w0), down (r0 w1), down (r1 w0), r0
  logic march_pair;
  logic march_down;
  logic march_read;
  logic march_write;
  logic march_value;

  always_comb begin
    march_pair  = 1'b0;
    march_down  = 1'b0;
    march_read  = 1'b0;
    march_write = 1'b0;
    march_value = 1'b0;
    case (element)
      3'd0: begin
        march_write = 1'b1;
      end
      3'd1: begin
        march_pair  = 1'b1;
        march_value = step;
      end
      3'd2: begin
        march_pair  = 1'b1;
        march_value = !step;
      end
      3'd3: begin
        march_pair  = 1'b1;
        march_down  = 1'b1;
        march_value = step;
      end
      3'd4: begin
        march_pair  = 1'b1;
        march_down  = 1'b1;
        march_value = !step;
      end
      default: begin
        march_read = 1'b1;
      end
    endcase
    if (march_pair) begin
      march_read  = !step;
      march_write = step;
    end
  end

  logic [7:0] march_address;
  logic       element_done;
  logic       march_done;
  logic       cross_value;

  assign march_address = march_down ? ~count[7:0] : count[7:0];
  assign element_done  = (count[7:0] == 8'hFF) && (!march_pair || step);
  assign march_done    = element_done && (element == 3'd5);
  assign cross_value   = count[0] ^ count[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= PHASE_IDLE;
      port_b  <= 1'b0;
      element <= '0;
      step    <= 1'b0;
      count   <= '0;
      tail    <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          port_b  <= 1'b0;
          element <= '0;
          step    <= 1'b0;
          count   <= '0;
          tail    <= '0;
          if (start) begin
            phase <= PHASE_ENTER;
          end
        end
        PHASE_ENTER: begin
          phase <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (march_pair) begin
            step <= !step;
          end
          if (!march_pair || step) begin
            count <= count + 9'd1;
          end
          if (element_done) begin
            count   <= '0;
            element <= element + 3'd1;
          end
          if (march_done) begin
            element <= '0;
            port_b  <= 1'b1;
            if (port_b) begin
              phase <= PHASE_CROSS;
            end
          end
        end
        PHASE_CROSS: begin
          count <= count + 9'd1;
          if (count == 9'h1FF) begin
            phase <= PHASE_LEAVE;
          end
        end
        default: begin
          tail <= tail + 3'd1;
          if (tail == 3'd4) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // port commands are registered and broadcast to all macros. In the cross
  // element port B reads, one cycle later, the word that port A has just written.
  logic bist_en_run;
  logic cross_write;
  logic read_even;
  logic read_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_run <= 1'b0;
      bist_a_wen  <= 1'b0;
      bist_a_ren  <= 1'b0;
      bist_a_addr <= '0;
      bist_b_wen  <= 1'b0;
      bist_b_ren  <= 1'b0;
      bist_b_addr <= '0;
      bist_din    <= '0;
      cross_write <= 1'b0;
      read_even   <= 1'b0;
      read_odd    <= 1'b0;
    end else begin
      bist_en_run <= (phase == PHASE_ENTER) || (phase == PHASE_MARCH) || (phase == PHASE_CROSS) ||
                     ((phase == PHASE_LEAVE) && (tail < 3'd2));
      bist_a_wen  <= ((phase == PHASE_MARCH) && !port_b && march_write) || (phase == PHASE_CROSS);
      bist_a_ren  <= (phase == PHASE_MARCH) && !port_b && march_read;
      bist_b_wen  <= (phase == PHASE_MARCH) && port_b && march_write;
      bist_b_ren  <= ((phase == PHASE_MARCH) && port_b && march_read) || cross_write;
      cross_write <= phase == PHASE_CROSS;
      if (phase == PHASE_CROSS) begin
        bist_a_addr <= count[7:0];
        bist_din    <= {16{cross_value, !cross_value}};
      end else if (phase == PHASE_MARCH) begin
        if (!port_b) begin
          bist_a_addr <= march_address;
        end
        bist_din <= {32{march_value}};
      end
      if (cross_write) begin
        bist_b_addr <= bist_a_addr;
      end else if ((phase == PHASE_MARCH) && port_b) begin
        bist_b_addr <= march_address;
      end
      read_even <= cross_write ? bist_din[0] : march_value;
      read_odd  <= cross_write ? bist_din[1] : march_value;
    end
  end

  // A core reset clears the port commands at once, possibly right after an
  // access. The macros must not see BIST_EN change in the cycle after an
  // access, so a register without reset holds BIST_EN for one more clk edge:
  // it falls only once both ports have rested for an edge. In a run without
  // reset it falls one edge after bist_en_run, still inside the rest that
  // closes the run.
  logic bist_en_held;

  always_ff @(posedge clk) begin
    bist_en_held <= bist_en_run;
  end

  assign bist_en = bist_en_run || bist_en_held;

  // compare at the capture registers, two cycles after the read
  logic check_a_stage;
  logic check_b_stage;
  logic expect_even_stage;
  logic expect_odd_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a_stage     <= 1'b0;
      check_b_stage     <= 1'b0;
      expect_even_stage <= 1'b0;
      expect_odd_stage  <= 1'b0;
      bist_check_a      <= 1'b0;
      bist_check_b      <= 1'b0;
      bist_expect       <= '0;
    end else begin
      check_a_stage     <= bist_a_ren;
      check_b_stage     <= bist_b_ren;
      expect_even_stage <= read_even;
      expect_odd_stage  <= read_odd;
      bist_check_a      <= check_a_stage;
      bist_check_b      <= check_b_stage;
      bist_expect       <= {16{expect_odd_stage, expect_even_stage}};
    end
  end

  // result
  logic [15:0] mask_next;

  assign mask_next = start ? '0 : (mask | (bist_fail & {16{busy}}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      mask     <= '0;
      any_fail <= 1'b0;
    end else begin
      mask     <= mask_next;
      any_fail <= |mask_next;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if ((phase == PHASE_LEAVE) && (tail == 3'd4)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // invariants, where disable iff reads the reset as a synchronous signal
  logic port_a_active;
  logic port_b_active;

  assign port_a_active = bist_a_wen || bist_a_ren;
  assign port_b_active = bist_b_wen || bist_b_ren;

  /* verilator lint_off SYNCASYNCNET */
  one_port_per_word : assert property (
    @(posedge clk) disable iff (!rst_n)
    port_a_active && port_b_active |-> bist_a_addr != bist_b_addr
  );

  access_only_when_enabled : assert property (
    @(posedge clk) disable iff (!rst_n)
    port_a_active || port_b_active |-> bist_en && busy
  );

  idle_around_enable_change : assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_en != $past(bist_en) |-> !port_a_active && !port_b_active && !$past(port_a_active || port_b_active)
  );

  enable_only_when_busy : assert property (
    @(posedge clk) disable iff (!rst_n)
    bist_en || $past(bist_en) |-> busy
  );

  request_only_when_free : assert property (
    @(posedge clk) disable iff (!rst_n)
    start_request |-> !busy
  );

  done_after_run : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(busy && done)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
