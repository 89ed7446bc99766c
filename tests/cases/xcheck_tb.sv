`timescale 1ns/1ps

module xcheck_tb;

  logic          vclk = 1'b0;
  logic          cfgclk = 1'b0;
  logic          vrst_n = 1'b0;
  logic          cfgrst_n = 1'b0;

  wire           vi_req_ready;
  wire           vi_cpl_valid;
  wire   [4:0]   vi_cpl_id;
  wire           vi_cpl_err;
  wire           vi_credit;
  wire           l1_req_valid;
  wire   [47:0]  l1_req_addr;
  wire   [6:0]   l1_req_tag;
  wire           l1_fill_ready;
  wire           vrf0_wr_valid;
  wire   [4:0]   vrf0_wr_reg;
  wire   [511:0] vrf0_wr_data;
  wire   [63:0]  vrf0_wr_be;
  wire           vrf1_wr_valid;
  wire   [4:0]   vrf1_wr_reg;
  wire   [511:0] vrf1_wr_data;
  wire   [63:0]  vrf1_wr_be;
  wire           cfg_ack;
  wire   [31:0]  cfg_rdata;
  wire   [8:0]   scan_out;

  vlu dut (
    .vclk           (vclk),
    .vrst_n         (vrst_n),
    .cfgclk         (cfgclk),
    .cfgrst_n       (cfgrst_n),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out),
    .vi_req_valid   (1'b0),
    .vi_req_ready   (vi_req_ready),
    .vi_req_base    (48'd0),
    .vi_req_stride  (32'd0),
    .vi_req_nf      (3'd0),
    .vi_req_eew     (2'd0),
    .vi_req_emul    (2'd0),
    .vi_req_vl      (10'd0),
    .vi_req_vd      (5'd0),
    .vi_req_strided (1'b0),
    .vi_req_id      (5'd0),
    .vi_cpl_valid   (vi_cpl_valid),
    .vi_cpl_id      (vi_cpl_id),
    .vi_cpl_err     (vi_cpl_err),
    .vi_credit      (vi_credit),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (1'b1),
    .l1_req_addr    (l1_req_addr),
    .l1_req_tag     (l1_req_tag),
    .l1_fill_valid  (1'b0),
    .l1_fill_ready  (l1_fill_ready),
    .l1_fill_data   (512'd0),
    .l1_fill_tag    (7'd0),
    .vrf0_wr_valid  (vrf0_wr_valid),
    .vrf0_wr_reg    (vrf0_wr_reg),
    .vrf0_wr_data   (vrf0_wr_data),
    .vrf0_wr_be     (vrf0_wr_be),
    .vrf1_wr_valid  (vrf1_wr_valid),
    .vrf1_wr_reg    (vrf1_wr_reg),
    .vrf1_wr_data   (vrf1_wr_data),
    .vrf1_wr_be     (vrf1_wr_be),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       (8'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  always #0.6095 vclk = ~vclk;
  always #2.5 cfgclk = ~cfgclk;

  // control outputs that must be known once each reset has acted
  wire [7:0] controls = {vi_req_ready, vi_cpl_valid, vi_credit, l1_req_valid, l1_fill_ready,
                         vrf0_wr_valid, vrf1_wr_valid, cfg_ack};

  initial begin
    if ($test$plusargs("skip_reset")) begin
      vrst_n = 1'b1;
      cfgrst_n = 1'b1;
    end
    repeat (4) @(posedge cfgclk);
    #0.2;
    vrst_n = 1'b1;
    cfgrst_n = 1'b1;
    repeat (20) @(posedge vclk);
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge vclk);
      if ((^controls) === 1'bx) begin
        $display("XCHECK FAIL control outputs %b at %0t", controls, $time);
        $finish;
      end
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
