module vlu_load_table (
  input  logic       clk,
  input  logic       scan_en,

  input  logic       write_valid,
  input  logic [4:0] write_id,
  input  logic [2:0] write_nf,
  input  logic [1:0] write_eew,
  input  logic [1:0] write_emul,
  input  logic [4:0] write_vd,
  input  logic       write_err,

  input  logic [4:0] read_id,
  output logic [2:0] read_nf,
  output logic [1:0] read_eew,
  output logic [1:0] read_emul,
  output logic [4:0] read_vd,
  output logic       read_err
);

  typedef struct packed {
    logic [2:0] nf;
    logic [1:0] eew;
    logic [1:0] emul;
    logic [4:0] vd;
    logic       err;
  } entry_t;

  entry_t entries [32];
  entry_t selected;

  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    vlu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_id == 5'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry.nf   <= write_nf;
      entry.eew  <= write_eew;
      entry.emul <= write_emul;
      entry.vd   <= write_vd;
      entry.err  <= write_err;
    end

    assign entries[index] = entry;
  end

  assign selected  = entries[read_id];
  assign read_nf   = selected.nf;
  assign read_eew  = selected.eew;
  assign read_emul = selected.emul;
  assign read_vd   = selected.vd;
  assign read_err  = selected.err;

endmodule
