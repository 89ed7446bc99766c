module vlu_line_buffer (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [6:0]   write_slot,
  input  logic [511:0] write_line,

  input  logic         read_enable,
  input  logic [6:0]   read_slot,
  output logic [511:0] read_line
);

  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    vlu_sram_128x64 u_macro (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_slot),
      .write_data    (write_line[64*slice +: 64]),
      .read_enable   (read_enable),
      .read_address  (read_slot),
      .read_data     (read_line[64*slice +: 64])
    );
  end

endmodule
