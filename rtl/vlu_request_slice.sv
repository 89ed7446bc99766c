module vlu_request_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  output logic        room,
  input  logic [47:0] push_address,
  input  logic [6:0]  push_tag,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [47:0] request_address,
  output logic [6:0]  request_tag
);

  logic        output_valid;
  logic        skid_valid;
  logic [47:0] skid_address;
  logic [6:0]  skid_tag;
  logic        pop;
  logic        output_free;
  logic        output_load;
  logic        skid_load;
  logic        output_valid_next;
  logic        skid_valid_next;

  assign pop         = output_valid && request_ready;
  assign output_free = !output_valid || pop;
  assign output_load = output_free && (skid_valid || push);
  assign skid_load   = push && !(output_free && !skid_valid);

  always_comb begin
    if (output_free) begin
      output_valid_next = skid_valid || push;
      skid_valid_next   = skid_valid && push;
    end else begin
      output_valid_next = 1'b1;
      skid_valid_next   = skid_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      room         <= 1'b0;
    end else begin
      output_valid <= output_valid_next;
      skid_valid   <= skid_valid_next;
      room         <= !skid_valid_next;
    end
  end

  assign request_valid = output_valid;

  // output and skid registers
  logic output_clk;
  logic skid_clk;

  vlu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  vlu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    request_address <= skid_valid ? skid_address : push_address;
    request_tag     <= skid_valid ? skid_tag : push_tag;
  end

  always_ff @(posedge skid_clk) begin
    skid_address <= push_address;
    skid_tag     <= push_tag;
  end

endmodule
