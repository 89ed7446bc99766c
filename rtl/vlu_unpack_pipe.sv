module vlu_unpack_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pick_valid,
  input  logic [511:0] pick_data,
  input  logic [5:0]   pick_rotate,
  input  logic [2:0]   pick_nf,
  input  logic [1:0]   pick_eew,
  input  logic [1:0]   pick_accumulator,
  input  logic [4:0]   pick_reg_base,
  input  logic [9:0]   pick_d0,
  input  logic [9:0]   pick_d1,
  input  logic         pick_last,
  output logic         wr_valid,
  output logic [4:0]   wr_reg,
  output logic [511:0] wr_data,
  output logic [63:0]  wr_be
);

  localparam int QUARTERS = 4;
  localparam int ACCUMULATORS = 4;

  // input registers
  logic                     picked_valid;
  logic                     picked_clk;
  logic [511:0]             picked_line;
  logic [QUARTERS-1:0][5:0] picked_rotate;
  logic [4:0]               picked_pattern;
  logic [1:0]               picked_accumulator;
  logic [4:0]               picked_reg_base;
  logic [9:0]               picked_d0;
  logic [9:0]               picked_d1;
  logic                     picked_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
    end else begin
      picked_valid <= pick_valid;
    end
  end

  vlu_clock_gate u_picked_gate (
    .clk         (clk),
    .enable      (pick_valid),
    .test_enable (scan_en),
    .gated_clk   (picked_clk)
  );

  // synthesis would merge the quarter copies, which have equal inputs, so they are kept
  (* keep *)
  always_ff @(posedge picked_clk) begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      picked_rotate[quarter] <= pick_rotate;
    end
  end

  always_ff @(posedge picked_clk) begin
    picked_line <= pick_data;
    picked_pattern <= {pick_nf, pick_eew};
    picked_accumulator <= pick_accumulator;
    picked_reg_base <= pick_reg_base;
    picked_d0 <= pick_d0;
    picked_d1 <= pick_d1;
    picked_last <= pick_last;
  end

  // rotate
  logic [511:0] line_rotated;

  vlu_byte_rotator u_rotator (
    .line    (picked_line),
    .rotate  (picked_rotate),
    .rotated (line_rotated)
  );

  // window lanes
  logic [9:0]  window_span;
  logic        window_crosses;
  logic [6:0]  low_end;
  logic [63:0] low_lanes;
  logic [63:0] high_lanes;

  assign window_span = picked_d1 - {picked_d0[9:6], 6'd0};
  assign window_crosses = window_span > 10'd64;
  assign low_end = window_crosses ? 7'd64 : window_span[6:0];

  assign low_lanes = ({64{1'b1}} << picked_d0[5:0]) & ~({64{1'b1}} << low_end);
  assign high_lanes = window_crosses ? ~({64{1'b1}} << picked_d1[5:0]) : 64'd0;

  // write decisions
  // the first write always goes to register d0/64, and the second, made only when a crossing
  // range comes on the last line, to the register after it
  logic       fills_register;
  logic       flushes;
  logic       write_first;
  logic       write_second;
  logic [4:0] first_reg;

  assign fills_register = picked_d1[5:0] == 6'd0 && picked_d1 != picked_d0;
  assign flushes = picked_last && picked_d1[5:0] != 6'd0;
  assign write_first = window_crosses || fills_register || flushes;
  assign write_second = window_crosses && picked_last;
  assign first_reg = picked_reg_base + 5'(picked_d0[9:6]);

  // rotated line registers
  logic                     rotated_valid;
  logic                     rotated_clk;
  logic [511:0]             rotated_line;
  logic [QUARTERS-1:0][4:0] rotated_pattern;
  logic [63:0]              rotated_low_lanes;
  logic [63:0]              rotated_high_lanes;
  logic                     rotated_write_first;
  logic                     rotated_write_second;
  logic                     rotated_last;
  logic [4:0]               rotated_first_reg;
  logic [4:0]               rotated_second_reg;
  logic [1:0]               rotated_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
    end else begin
      rotated_valid <= picked_valid;
    end
  end

  vlu_clock_gate u_rotated_gate (
    .clk         (clk),
    .enable      (picked_valid),
    .test_enable (scan_en),
    .gated_clk   (rotated_clk)
  );

  (* keep *)
  always_ff @(posedge rotated_clk) begin
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      rotated_pattern[quarter] <= picked_pattern;
    end
  end

  always_ff @(posedge rotated_clk) begin
    rotated_line <= line_rotated;
    rotated_low_lanes <= low_lanes;
    rotated_high_lanes <= high_lanes;
    rotated_write_first <= write_first;
    rotated_write_second <= write_second;
    rotated_last <= picked_last;
    rotated_first_reg <= first_reg;
    rotated_second_reg <= first_reg + 5'd1;
    rotated_accumulator <= picked_accumulator;
  end

  // gather
  logic [511:0] line_gathered;

  vlu_field_gather u_gather (
    .line     (rotated_line),
    .pattern  (rotated_pattern),
    .gathered (line_gathered)
  );

  // gathered line registers
  logic         gathered_valid;
  logic         gathered_clk;
  logic [511:0] gathered_line;
  logic [63:0]  gathered_low_lanes;
  logic [63:0]  gathered_high_lanes;
  logic         gathered_write_first;
  logic         gathered_write_second;
  logic         gathered_last;
  logic [4:0]   gathered_first_reg;
  logic [4:0]   gathered_second_reg;
  logic [1:0]   gathered_accumulator;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gathered_valid <= 1'b0;
    end else begin
      gathered_valid <= rotated_valid;
    end
  end

  vlu_clock_gate u_gathered_gate (
    .clk         (clk),
    .enable      (rotated_valid),
    .test_enable (scan_en),
    .gated_clk   (gathered_clk)
  );

  always_ff @(posedge gathered_clk) begin
    gathered_line <= line_gathered;
    gathered_low_lanes <= rotated_low_lanes;
    gathered_high_lanes <= rotated_high_lanes;
    gathered_write_first <= rotated_write_first;
    gathered_write_second <= rotated_write_second;
    gathered_last <= rotated_last;
    gathered_first_reg <= rotated_first_reg;
    gathered_second_reg <= rotated_second_reg;
    gathered_accumulator <= rotated_accumulator;
  end

  // accumulator read
  logic [ACCUMULATORS-1:0][511:0] accumulator_data;
  logic [ACCUMULATORS-1:0][63:0]  accumulator_enables;
  logic [511:0]                   current_data;
  logic [63:0]                    current_enables;

  assign current_data = accumulator_data[gathered_accumulator];
  assign current_enables = accumulator_enables[gathered_accumulator];

  // merge
  logic [63:0][7:0] merged;
  logic [63:0][7:0] refreshed;
  logic [63:0]      update_lanes;
  logic [63:0]      first_enables;
  logic [63:0]      remaining_enables;
  logic             first_valid;
  logic             second_valid;

  for (genvar lane = 0; lane < 64; lane++) begin : g_merge
    assign merged[lane] = gathered_low_lanes[lane] ? gathered_line[8*lane +: 8] : current_data[8*lane +: 8];
    assign refreshed[lane] = update_lanes[lane] ? gathered_line[8*lane +: 8] : current_data[8*lane +: 8];
  end

  assign update_lanes = gathered_low_lanes | gathered_high_lanes;
  assign first_enables = current_enables | gathered_low_lanes;
  assign remaining_enables = (gathered_write_first ? 64'd0 : first_enables) | (gathered_last ? 64'd0 : gathered_high_lanes);
  assign first_valid = gathered_valid && gathered_write_first;
  assign second_valid = gathered_valid && gathered_write_second;

  // accumulators
  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_accumulator
    logic         update;
    logic         accumulator_clk;
    logic [511:0] stored_data;
    logic [63:0]  stored_enables;

    assign update = gathered_valid && gathered_accumulator == 2'(index);

    // the gate opens in reset as well, so that the enables can be cleared
    vlu_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      (update || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (!rst_n) begin
        stored_enables <= 64'd0;
      end else begin
        stored_enables <= remaining_enables;
      end
    end

    always_ff @(posedge accumulator_clk) begin
      stored_data <= refreshed;
    end

    assign accumulator_data[index] = stored_data;
    assign accumulator_enables[index] = stored_enables;
  end

  // spill
  logic         spill_valid;
  logic         spill_next_valid;
  logic         spill_clk;
  logic [4:0]   spill_reg;
  logic [511:0] spill_data;
  logic [63:0]  spill_be;

  assign spill_next_valid = spill_valid ? first_valid : second_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= spill_next_valid;
    end
  end

  vlu_clock_gate u_spill_gate (
    .clk         (clk),
    .enable      (spill_next_valid),
    .test_enable (scan_en),
    .gated_clk   (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_reg <= spill_valid ? gathered_first_reg : gathered_second_reg;
    spill_data <= spill_valid ? merged : gathered_line;
    spill_be <= spill_valid ? first_enables : gathered_high_lanes;
  end

  // the tracker holds any pick that would make two writes while the spill is full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spill_valid && second_valid));
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= spill_valid || first_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_reg <= spill_valid ? spill_reg : gathered_first_reg;
    wr_data <= spill_valid ? spill_data : merged;
    wr_be <= spill_valid ? spill_be : first_enables;
  end

endmodule
