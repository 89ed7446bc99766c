module vlu_field_gather (
  input  logic [511:0]    line,
  input  logic [3:0][4:0] pattern,
  output logic [511:0]    gathered
);

  localparam int PATTERNS = 32;

  // pattern is {NF - 1, log2 of the element width}
  function automatic int source_lane(int lane, int pattern_code);
    int fields;
    int width;
    int offset;
    fields = (pattern_code >> 2) + 1;
    width = 1 << (pattern_code & 3);
    offset = lane % width;
    return ((lane - offset) * fields + offset) % 64;
  endfunction

  function automatic logic [PATTERNS-1:0] patterns_taking(int lane, int source);
    logic [PATTERNS-1:0] taking;
    for (int code = 0; code < PATTERNS; code++) begin
      taking[code] = source_lane(lane, code) == source;
    end
    return taking;
  endfunction

  logic [63:0][7:0]         line_bytes;
  logic [63:0][7:0]         gathered_bytes;
  logic [3:0][PATTERNS-1:0] decoded;

  assign line_bytes = line;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    assign decoded[quarter] = PATTERNS'(1) << pattern[quarter];
  end

  // one select per distinct source byte, the patterns that take it
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [63:0] selected;

    for (genvar source = 0; source < 64; source++) begin : g_source
      assign selected[source] = |(decoded[lane/16] & patterns_taking(lane, source));
    end

    always_comb begin
      gathered_bytes[lane] = '0;
      for (int source = 0; source < 64; source++) begin
        gathered_bytes[lane] |= {8{selected[source]}} & line_bytes[source];
      end
    end
  end

  assign gathered = gathered_bytes;

endmodule
