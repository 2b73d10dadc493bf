module kk_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  // the byte offset and htrans[0] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_word,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_running
);

  localparam logic [8:0] LAST_REGISTER_WORD = 9'd10;

  // synchronizers
  logic ack_synced;
  logic running_synced;

  kk_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_synced)
  );

  kk_sync u_running_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_running),
    .q     (running_synced)
  );

  // the synchronizers show their reset value for two cycles after hresetn,
  // and neither view is trusted until then
  logic settle_stage;
  logic settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle_stage <= 1'b0;
      settled      <= 1'b0;
    end else begin
      settle_stage <= 1'b1;
      settled      <= settle_stage;
    end
  end

  // address phase
  logic transfer;
  logic mapped;
  logic local_error;

  assign transfer    = hsel && htrans[1] && hready;
  assign mapped      = haddr[11] || (haddr[10:2] <= LAST_REGISTER_WORD);
  assign local_error = (hsize != 3'd2) || !mapped || (settled && !running_synced);

  // data phase, held in the response registers
  logic waiting;

  assign waiting = !hreadyout && !hresp;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= '0;
      req       <= 1'b0;
    end else if (hreadyout) begin
      hresp  <= 1'b0;
      hrdata <= '0;
      if (transfer) begin
        hreadyout <= 1'b0;
        hresp     <= local_error;
      end
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (req) begin
      if (ack_synced) begin
        req       <= 1'b0;
        hreadyout <= !ack_error;
        hresp     <= ack_error;
        hrdata    <= ack_rdata;
      end else if (!running_synced) begin
        req   <= 1'b0;
        hresp <= 1'b1;
      end
    end else if (settled) begin
      if (!running_synced) begin
        hresp <= 1'b1;
      end else if (!ack_synced) begin
        req <= 1'b1;
      end
    end
  end

  // request held for the core, without reset
  always_ff @(posedge hclk) begin
    if (hreadyout && transfer) begin
      req_write <= hwrite;
      req_word  <= haddr[11:2];
    end
    if (waiting && !req) begin
      req_wdata <= hwdata;
    end
  end

  // protocol checks, where disable iff reads the reset as a synchronous signal
  /* verilator lint_off SYNCASYNCNET */
  req_in_data_phase : assert property (
    @(posedge hclk) disable iff (!hresetn)
    req |-> waiting
  );

  req_after_ack_low : assert property (
    @(posedge hclk) disable iff (!hresetn)
    req && !$past(req) |-> $past(settled && !ack_synced)
  );

  request_stable : assert property (
    @(posedge hclk) disable iff (!hresetn)
    req && $past(req) |-> $stable(req_write) && $stable(req_word) && $stable(req_wdata)
  );

  error_two_cycles : assert property (
    @(posedge hclk) disable iff (!hresetn)
    hresp && !hreadyout |=> hresp && hreadyout
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
