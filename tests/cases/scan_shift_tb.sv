`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int VCLK_CHAINS = 8;
  localparam int LONGEST = 2048;
  localparam int CYCLES = LONGEST + 64;

  logic              vclk = 1'b0;
  logic              cfgclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] returned [CYCLES];
  int                length [CHAINS];
  int                flops;
  int                total = 0;
  bit                failed = 1'b0;
  string             lengths = "";

  vlu dut (
    .vclk           (vclk),
    .vrst_n         (1'b1),
    .cfgclk         (cfgclk),
    .cfgrst_n       (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .vi_req_valid   (1'b0),
    .vi_req_ready   (),
    .vi_req_base    (48'd0),
    .vi_req_stride  (32'd0),
    .vi_req_nf      (3'd0),
    .vi_req_eew     (2'd0),
    .vi_req_emul    (2'd0),
    .vi_req_vl      (10'd0),
    .vi_req_vd      (5'd0),
    .vi_req_strided (1'b0),
    .vi_req_id      (5'd0),
    .vi_cpl_valid   (),
    .vi_cpl_id      (),
    .vi_cpl_err     (),
    .vi_credit      (),
    .l1_req_valid   (),
    .l1_req_ready   (1'b1),
    .l1_req_addr    (),
    .l1_req_tag     (),
    .l1_fill_valid  (1'b0),
    .l1_fill_ready  (),
    .l1_fill_data   (512'd0),
    .l1_fill_tag    (7'd0),
    .vrf0_wr_valid  (),
    .vrf0_wr_reg    (),
    .vrf0_wr_data   (),
    .vrf0_wr_be     (),
    .vrf1_wr_valid  (),
    .vrf1_wr_reg    (),
    .vrf1_wr_data   (),
    .vrf1_wr_be     (),
    .cfg_req        (1'b0),
    .cfg_we         (1'b0),
    .cfg_addr       (8'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack        (),
    .cfg_rdata      ()
  );

  // Only one clock runs at a time, so a flip-flop on the other clock
  // breaks the chain that holds it.
  task automatic shift(input bit on_cfgclk, input realtime half_period);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = $urandom;
      sent[cycle] = scan_in;
      #(half_period);
      returned[cycle] = scan_out;
      if (on_cfgclk) begin
        cfgclk = 1'b1;
      end else begin
        vclk = 1'b1;
      end
      #(half_period);
      vclk = 1'b0;
      cfgclk = 1'b0;
    end
  endtask

  // Every stage inverts, so the pattern comes back inverted after an odd
  // count. The length is the shortest delay at which every returned bit
  // matches, and zero means that none does.
  function automatic int measure(input int chain);
    int found = 0;
    int cycle;
    for (int delay = LONGEST; delay >= 1; delay--) begin
      cycle = delay;
      while (cycle < CYCLES && returned[cycle][chain] === (sent[cycle - delay][chain] ^ delay[0])) begin
        cycle++;
      end
      if (cycle == CYCLES) begin
        found = delay;
      end
    end
    return found;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL no +flops=N given");
      $finish;
    end

    // vclk chains, then the cfgclk chain
    shift(1'b0, 5.0);
    for (int chain = 0; chain < VCLK_CHAINS; chain++) begin
      length[chain] = measure(chain);
    end
    shift(1'b1, 2.5);
    length[VCLK_CHAINS] = measure(VCLK_CHAINS);

    // results
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops", chain, length[chain]);
      if (length[chain] == 0) begin
        $display("chain %0d does not return its pattern within %0d cycles", chain, LONGEST);
        failed = 1'b1;
      end
      total += length[chain];
      lengths = {lengths, $sformatf(" %0d", length[chain])};
    end
    if (total != flops) begin
      $display("chains hold %0d flip-flops, the netlist has %0d", total, flops);
      failed = 1'b1;
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS chain lengths%s", lengths);
    end
    $finish;
  end

endmodule
