module vlu_descriptor_buffer (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [6:0]  write_slot,
  input  logic [45:0] write_descriptor,

  input  logic        read_enable,
  input  logic [6:0]  read_slot,
  output logic [45:0] read_descriptor
);

  logic [45:0] macro_data [4];
  logic [1:0]  read_macro;

  for (genvar index = 0; index < 4; index++) begin : g_macro
    vlu_sram_32x46 u_macro (
      .clk           (clk),
      .write_enable  (write_enable && write_slot[6:5] == 2'(index)),
      .write_address (write_slot[4:0]),
      .write_data    (write_descriptor),
      .read_enable   (read_enable && read_slot[6:5] == 2'(index)),
      .read_address  (read_slot[4:0]),
      .read_data     (macro_data[index])
    );
  end

  // select the macro read at the last edge
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_macro <= read_slot[6:5];
    end
  end

  assign read_descriptor = macro_data[read_macro];

endmodule
