module vlu_register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        vclk_request,
  output logic        hold_we,
  output logic [7:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic acknowledge_sync;

  vlu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // handshake
  logic request;
  logic start;
  logic finish;

  // a new access waits until the other side has withdrawn the last acknowledge, and the hold
  // registers stay as they are in reset, since the other side may still be reading them
  assign start  = rst_n && cfg_req && !request && !cfg_ack && !acknowledge_sync;
  assign finish = request && acknowledge_sync;

  // the request reaches the vclk side only outside this side's reset, which asserts at once, so
  // that a power-up request is flushed from the vclk synchronizer before the vclk reset ends
  assign vclk_request = request && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // hold registers and read data copy
  logic hold_clk;
  logic copy_clk;

  vlu_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  vlu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= cfg_we;
    hold_addr  <= cfg_addr;
    hold_wdata <= cfg_wdata;
  end

  always_ff @(posedge copy_clk) begin
    cfg_rdata <= read_data;
  end

endmodule
