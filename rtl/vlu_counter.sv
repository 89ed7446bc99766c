module vlu_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic count_clk;

  // the clock also runs in reset, so that the synchronous clear lands
  vlu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (increment != 2'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
