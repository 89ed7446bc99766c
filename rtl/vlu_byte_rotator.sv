module vlu_byte_rotator (
  input  logic [511:0]    line,
  input  logic [3:0][5:0] rotate,
  output logic [511:0]    rotated
);

  logic [6:0][63:0][7:0] level;

  assign level[0] = line;

  // each quarter of every level takes its own copy of the amount
  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    for (genvar lane = 0; lane < 64; lane++) begin : g_lane
      assign level[stage+1][lane] = rotate[lane/16][stage] ? level[stage][(lane + (1 << stage)) % 64] : level[stage][lane];
    end
  end

  assign rotated = level[6];

endmodule
