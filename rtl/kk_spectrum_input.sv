module kk_spectrum_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         enable_rise,
  input  logic         mbist_busy,
  input  logic [31:0]  energy_limit,

  input  logic         fft_valid,
  input  logic         fft_sos,
  input  logic [127:0] fft_data,

  output logic         sb_wen,
  output logic [7:0]   sb_addr,
  output logic [127:0] sb_din,

  output logic         sym_valid,
  output logic         sym_half,
  output logic         sym_buffer,
  output logic         sym_first,
  output logic         sym_last,
  output logic         sym_gate,

  output logic         framing_error
);

  localparam int START_SPACING = 144;

  // port registers
  logic         port_valid;
  logic         port_sos;
  logic [127:0] port_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sos   <= 1'b0;
    end else begin
      port_valid <= fft_valid;
      port_sos   <= fft_sos;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= fft_data;
  end

  // framing events
  logic       symbol_open;
  logic       dropping;
  logic [6:0] beat_index;
  logic [7:0] start_gap;
  logic [3:0] symbol_count;
  logic       block_buffer;
  logic       write_half;

  logic beat;
  logic start;
  logic early;
  logic accept;
  logic write;
  logic complete;
  logic stray;
  logic error;

  assign beat     = port_valid && enable && !mbist_busy;
  assign start    = beat && port_sos;
  assign early    = start && (start_gap < 8'(START_SPACING));
  assign accept   = start && !early;
  assign write    = accept || (beat && !port_sos && symbol_open);
  assign complete = beat && !port_sos && symbol_open && (beat_index == 7'd127);
  assign stray    = beat && !port_sos && !symbol_open && !dropping;
  assign error    = early || (accept && symbol_open) || stray;

  // framing state, cleared while disabled so that a start is awaited
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_open  <= 1'b0;
      dropping     <= 1'b0;
      beat_index   <= 7'd0;
      start_gap    <= 8'(START_SPACING);
      symbol_count <= 4'd0;
      block_buffer <= 1'b0;
      write_half   <= 1'b0;
    end else if (!enable) begin
      symbol_open  <= 1'b0;
      dropping     <= 1'b0;
      beat_index   <= 7'd0;
      start_gap    <= 8'(START_SPACING);
      symbol_count <= 4'd0;
      block_buffer <= 1'b0;
      write_half   <= 1'b0;
    end else begin
      if (accept) begin
        start_gap <= 8'd1;
      end else if (start_gap < 8'(START_SPACING)) begin
        start_gap <= start_gap + 8'd1;
      end

      // an early start is dropped together with its beats
      if (start) begin
        symbol_open <= accept;
        dropping    <= early;
        beat_index  <= 7'd1;
      end else if (beat && (symbol_open || dropping)) begin
        beat_index <= beat_index + 7'd1;
        if (beat_index == 7'd127) begin
          symbol_open <= 1'b0;
          dropping    <= 1'b0;
        end
      end

      // an error discards the block, which restarts in the same buffer
      if (error) begin
        symbol_count <= 4'd0;
      end else if (complete) begin
        symbol_count <= symbol_count + 4'd1;
      end

      if (complete) begin
        write_half <= !write_half;
      end

      if (complete && symbol_count == 4'd15) begin
        block_buffer <= !block_buffer;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      framing_error <= error;
    end
  end

  // symbol buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_wen <= 1'b0;
    end else begin
      sb_wen <= write;
    end
  end

  always_ff @(posedge clk) begin
    sb_addr <= {write_half, accept ? 7'd0 : beat_index};
    sb_din  <= port_data;
  end

  // bin powers, two cycles after the port registers
  logic [3:0][15:0] bin_power;

  for (genvar k = 0; k < 4; k++) begin : g_power
    kk_bin_power u_power (
      .clk   (clk),
      .bin   (port_data[32*k +: 32]),
      .power (bin_power[k])
    );
  end

  // beat flags and symbol tags follow the powers
  logic [3:2] energy_valid;
  logic [3:2] energy_restart;
  logic [4:2] tag_complete;
  logic [4:2] tag_half;
  logic [4:2] tag_buffer;
  logic [4:2] tag_first;
  logic [4:2] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid   <= '0;
      energy_restart <= '0;
      tag_complete   <= '0;
      tag_half       <= '0;
      tag_buffer     <= '0;
      tag_first      <= '0;
      tag_last       <= '0;
    end else begin
      energy_valid   <= {energy_valid[2], write} & {2{enable}};
      energy_restart <= {energy_restart[2], accept};
      tag_complete   <= {tag_complete[3:2], complete} & {3{enable}};
      tag_half       <= {tag_half[3:2], write_half};
      tag_buffer     <= {tag_buffer[3:2], block_buffer};
      tag_first      <= {tag_first[3:2], symbol_count == 4'd0};
      tag_last       <= {tag_last[3:2], symbol_count == 4'd15};
    end
  end

  // symbol energy
  logic [17:0] beat_energy;
  logic [24:0] energy;

  assign beat_energy = 18'(bin_power[0]) + 18'(bin_power[1]) + 18'(bin_power[2]) + 18'(bin_power[3]);

  always_ff @(posedge clk) begin
    if (energy_valid[3]) begin
      energy <= (energy_restart[3] ? 25'd0 : energy) + 25'(beat_energy);
    end
  end

  // handoff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid  <= 1'b0;
      sym_half   <= 1'b0;
      sym_buffer <= 1'b0;
      sym_first  <= 1'b0;
      sym_last   <= 1'b0;
      sym_gate   <= 1'b0;
    end else begin
      sym_valid <= tag_complete[4] && enable;
      if (tag_complete[4]) begin
        sym_half   <= tag_half[4];
        sym_buffer <= tag_buffer[4];
        sym_first  <= tag_first[4];
        sym_last   <= tag_last[4];
        sym_gate   <= 32'(energy) <= energy_limit;
      end
    end
  end

  // invariants
  start_awaited_after_enable : assert property (
    @(posedge clk) disable iff (!rst_n) enable_rise |-> !symbol_open && !dropping && symbol_count == 4'd0
  );

  complete_without_error : assert property (
    @(posedge clk) disable iff (!rst_n) complete |-> !error
  );

  // a hand-off loaded at the edge at which ENABLE falls is high for the one
  // cycle after it, and the lane control, which starts a symbol only on
  // enable && sym_valid, discards it
  handoff_only_when_enabled : assert property (
    @(posedge clk) disable iff (!rst_n) sym_valid |-> enable || $past(enable)
  );

endmodule
