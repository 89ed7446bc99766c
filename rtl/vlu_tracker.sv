module vlu_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [6:0]   fill_tag,
  input  logic         alloc_valid,
  input  logic         alloc_null,
  output logic         retire_valid,
  output logic [4:0]   retire_id,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [511:0] read_line,
  input  logic [45:0]  read_descriptor,
  output logic [4:0]   table_id,
  input  logic [2:0]   table_nf,
  input  logic [1:0]   table_eew,
  input  logic [1:0]   table_emul,
  input  logic [4:0]   table_vd,
  input  logic         table_err,
  output logic         pick0_valid,
  output logic         pick1_valid,
  output logic [511:0] pick0_data,
  output logic [511:0] pick1_data,
  output logic [5:0]   pick0_rotate,
  output logic [5:0]   pick1_rotate,
  output logic [2:0]   pick0_nf,
  output logic [2:0]   pick1_nf,
  output logic [1:0]   pick0_eew,
  output logic [1:0]   pick1_eew,
  output logic [1:0]   pick0_accumulator,
  output logic [1:0]   pick1_accumulator,
  output logic [4:0]   pick0_reg_base,
  output logic [4:0]   pick1_reg_base,
  output logic [9:0]   pick0_d0,
  output logic [9:0]   pick1_d0,
  output logic [9:0]   pick0_d1,
  output logic [9:0]   pick1_d1,
  output logic         pick0_last,
  output logic         pick1_last,
  output logic         cpl_valid,
  output logic [4:0]   cpl_id,
  output logic         cpl_err,
  output logic         head_wait
);

  localparam int SLOTS = 128;
  localparam int FIELDS = 8;
  localparam int COMPLETION_DELAY = 5;

  // a descriptor position (e, s) split for element width w
  typedef struct packed {
    logic [9:0] element_offset;
    logic [9:0] next_element_offset;
    logic [2:0] field;
    logic [2:0] field_byte;
  } position_t;

  typedef struct packed {
    logic [1:0] write_count;
    logic [4:0] first_register;
  } write_plan_t;

  typedef struct packed {
    logic [511:0]                   data;
    logic [5:0]                     rotate_base;
    position_t                      low;
    position_t                      high;
    logic                           last;
    logic                           null_line;
    logic [4:0]                     id;
    logic                           error;
    logic [2:0]                     nf;
    logic [1:0]                     eew;
    logic [1:0]                     emul;
    logic [4:0]                     vd;
  } line_t;

  function automatic position_t split_position(
    input logic [9:0] element,
    input logic [5:0] segment_byte,
    input logic [1:0] eew
  );
    position_t position;
    position.element_offset = element << eew;
    position.next_element_offset = (element + 10'd1) << eew;
    position.field = 3'(segment_byte >> eew);
    position.field_byte = 3'(segment_byte) & ((3'd1 << eew) - 3'd1);
    return position;
  endfunction

  // d(e, s) for one field, with s split as field * w + field_byte
  function automatic logic [9:0] destination(
    input position_t  position,
    input logic [2:0] field
  );
    if (position.field > field) begin
      return position.next_element_offset;
    end
    if (position.field == field) begin
      return position.element_offset | 10'(position.field_byte);
    end
    return position.element_offset;
  endfunction

  // writes of the accumulator rules, from the window [start, finish) and the last bit
  function automatic write_plan_t plan_writes(
    input logic [9:0] start,
    input logic [9:0] finish,
    input logic       last,
    input logic [4:0] group_register
  );
    write_plan_t plan;
    logic        register_step;
    logic        partial_last;
    register_step = start[9:6] != finish[9:6];
    partial_last = last && finish[5:0] != 6'd0;
    plan.write_count = 2'(register_step) + 2'(partial_last);
    plan.first_register = group_register + 5'(start[9:6]);
    return plan;
  endfunction

  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] filled_next;
  logic [6:0]       head;
  logic [6:0]       allocation_pointer;
  logic [7:0]       pending;
  logic             arriving_valid;
  logic             current_valid;
  logic             skid_valid;
  logic [1:0]       pick_count;
  logic [1:0]       spill_full;
  logic [1:0][4:0]  spill_register;
  line_t            arriving;
  line_t            current;
  line_t            skid;
  write_plan_t [FIELDS-1:0] arriving_plan;
  write_plan_t [FIELDS-1:0] current_plan;
  write_plan_t [FIELDS-1:0] skid_plan;
  logic             current_final;
  logic             room;
  logic             hold;
  logic             done;
  logic             current_free;
  logic             current_load;
  logic             skid_load;
  logic             current_clock;
  logic             skid_clock;

  // slot states
  always_comb begin
    filled_next = filled;
    if (read_enable) begin
      filled_next[head] = 1'b0;
    end
    if (fill_valid) begin
      filled_next[fill_tag] = 1'b1;
    end
    if (alloc_valid && alloc_null) begin
      filled_next[allocation_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      head <= '0;
      allocation_pointer <= '0;
      pending <= '0;
    end else begin
      filled <= filled_next;
      head <= head + 7'(read_enable);
      allocation_pointer <= allocation_pointer + 7'(alloc_valid);
      pending <= pending + 8'(alloc_valid) - 8'(read_enable);
    end
  end

  assign head_wait = pending != 8'd0 && !filled[head];

  // head read
  assign current_final = current.null_line || pick_count == current.nf[2:1];

  // a line read now needs the current or the skid register when it arrives; a line in its last pick
  // cycle counts as leaving even if it is held, because a hold drains both spills and never repeats
  assign room = !current_valid
             || (!skid_valid && !arriving_valid)
             || (current_final && !(skid_valid && arriving_valid));

  assign read_enable = filled[head] && room;
  assign read_address = head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arriving_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      arriving_valid <= read_enable;
      retire_valid <= arriving_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_id <= read_descriptor[4:0];
  end

  // arriving line and its write plan
  assign table_id = read_descriptor[4:0];

  always_comb begin
    arriving.data = read_line;
    arriving.rotate_base = read_descriptor[10:5];
    arriving.low = split_position(read_descriptor[20:11], read_descriptor[26:21], table_eew);
    arriving.high = split_position(read_descriptor[36:27], read_descriptor[42:37], table_eew);
    arriving.last = read_descriptor[43];
    arriving.null_line = read_descriptor[44];
    arriving.id = read_descriptor[4:0];
    arriving.error = table_err;
    arriving.nf = table_nf;
    arriving.eew = table_eew;
    arriving.emul = table_emul;
    arriving.vd = table_vd;
  end

  logic [FIELDS-1:0] field_present;

  assign field_present = FIELDS'((16'd2 << table_nf) - 16'd1);

  for (genvar field = 0; field < FIELDS; field++) begin : g_plan
    write_plan_t plan;

    assign plan = plan_writes(
      destination(arriving.low, 3'(field)),
      destination(arriving.high, 3'(field)),
      arriving.last,
      table_vd + (5'(field) << table_emul)
    );
    assign arriving_plan[field].write_count = field_present[field] && !arriving.null_line ? plan.write_count : 2'd0;
    assign arriving_plan[field].first_register = plan.first_register;
  end

  // current and skid registers
  assign current_free = !current_valid || done;
  assign current_load = current_free && (skid_valid || arriving_valid);
  assign skid_load = arriving_valid && (skid_valid || !current_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      current_valid <= !current_free || skid_valid || arriving_valid;
      skid_valid <= current_free ? skid_valid && arriving_valid : skid_valid || arriving_valid;
    end
  end

  vlu_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current <= skid_valid ? skid : arriving;
    current_plan <= skid_valid ? skid_plan : arriving_plan;
  end

  vlu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= arriving;
    skid_plan <= arriving_plan;
  end

  // pick loop
  logic [2:0]  field0;
  logic [2:0]  field1;
  write_plan_t plan0;
  write_plan_t plan1;
  logic        writes0;
  logic        writes1;
  logic        double0;
  logic        double1;
  logic        spill_conflict0;
  logic        spill_conflict1;

  assign field0 = {pick_count, 1'b0};
  assign field1 = {pick_count, 1'b1};
  assign plan0 = current_plan[field0];
  assign plan1 = current_plan[field1];
  assign writes0 = current_valid && plan0.write_count != 2'd0;
  assign writes1 = current_valid && plan1.write_count != 2'd0;
  assign double0 = current_valid && plan0.write_count == 2'd2;
  assign double1 = current_valid && plan1.write_count == 2'd2;

  // pipe 1 would write the register that pipe 0 sends from its spill in the same cycle, and the reverse
  assign spill_conflict0 = spill_full[0] && !spill_full[1] && writes1 && plan1.first_register == spill_register[0];
  assign spill_conflict1 = spill_full[1] && !spill_full[0] && writes0 && plan0.first_register == spill_register[1];

  assign hold = (spill_full[0] && double0)
             || (spill_full[1] && double1)
             || spill_conflict0
             || spill_conflict1;

  assign done = current_valid && current_final && !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_count <= '0;
      spill_full <= '0;
    end else begin
      pick_count <= current_free ? 2'd0 : pick_count + 2'(!hold);
      spill_full[0] <= !hold && (double0 || (spill_full[0] && writes0));
      spill_full[1] <= !hold && (double1 || (spill_full[1] && writes1));
    end
  end

  always_ff @(posedge clk) begin
    spill_register[0] <= plan0.first_register + 5'(double0);
    spill_register[1] <= plan1.first_register + 5'(double1);
  end

  // pick outputs
  assign pick0_valid = current_valid && !current.null_line && !hold;
  assign pick1_valid = current_valid && !current.null_line && !hold && field1 <= current.nf;
  assign pick0_data = current.data;
  assign pick1_data = current.data;
  assign pick0_rotate = (6'(field0) << current.eew) - current.rotate_base;
  assign pick1_rotate = (6'(field1) << current.eew) - current.rotate_base;
  assign pick0_nf = current.nf;
  assign pick1_nf = current.nf;
  assign pick0_eew = current.eew;
  assign pick1_eew = current.eew;
  assign pick0_accumulator = pick_count;
  assign pick1_accumulator = pick_count;
  assign pick0_reg_base = current.vd + (5'(field0) << current.emul);
  assign pick1_reg_base = current.vd + (5'(field1) << current.emul);
  assign pick0_d0 = destination(current.low, field0);
  assign pick1_d0 = destination(current.low, field1);
  assign pick0_d1 = destination(current.high, field0);
  assign pick1_d1 = destination(current.high, field1);
  assign pick0_last = current.last;
  assign pick1_last = current.last;

  // completion delay
  logic [COMPLETION_DELAY-1:0]      completion_valid;
  logic [COMPLETION_DELAY-1:0][4:0] completion_id;
  logic [COMPLETION_DELAY-1:0]      completion_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= '0;
    end else begin
      completion_valid <= {completion_valid[COMPLETION_DELAY-2:0], done && (current.last || current.null_line)};
    end
  end

  always_ff @(posedge clk) begin
    completion_id <= {completion_id[COMPLETION_DELAY-2:0], current.id};
    completion_error <= {completion_error[COMPLETION_DELAY-2:0], current.error};
  end

  assign cpl_valid = completion_valid[COMPLETION_DELAY-1];
  assign cpl_id = completion_id[COMPLETION_DELAY-1];
  assign cpl_err = completion_error[COMPLETION_DELAY-1];

endmodule
