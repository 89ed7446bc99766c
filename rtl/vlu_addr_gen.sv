module vlu_addr_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  output logic        head_pop,
  input  logic [47:0] head_base,
  input  logic [31:0] head_stride,
  input  logic [9:0]  head_vl,
  input  logic [4:0]  head_id,
  input  logic        head_strided,
  input  logic        head_null,
  input  logic [6:0]  head_segment,
  input  logic [6:0]  head_quotient,
  input  logic [5:0]  head_remainder,
  input  logic [9:0]  head_hi_element,
  input  logic [5:0]  head_hi_byte,
  input  logic [5:0]  head_rotate_base,
  input  logic [5:0]  head_rotate_step,
  input  logic        head_last,
  input  logic        head_split,

  input  logic [7:0]  partition,
  input  logic        retire_valid,
  input  logic [4:0]  retire_id,

  input  logic        request_room,
  output logic        request_push,
  output logic [47:0] request_address,
  output logic [6:0]  request_tag,

  output logic        alloc_valid,
  output logic        alloc_null,
  output logic [6:0]  alloc_slot,
  output logic [45:0] alloc_descriptor
);

  // progress through the head load, used from its second line on
  logic        first;
  logic [41:0] work_line;
  logic [47:0] work_element_address;
  logic [9:0]  work_lo_element;
  logic [5:0]  work_lo_byte;
  logic [9:0]  work_hi_element;
  logic [5:0]  work_hi_byte;
  logic [5:0]  work_rotate_base;
  logic        work_last;
  logic        work_split;

  // the line to allocate in this cycle
  logic [41:0] line;
  logic [47:0] element_address;
  logic [9:0]  lo_element;
  logic [5:0]  lo_byte;
  logic [9:0]  hi_element;
  logic [5:0]  hi_byte;
  logic [5:0]  rotate_base;
  logic        last;
  logic        split;

  assign line            = first ? head_base[47:6] : work_line;
  assign element_address = first ? head_base : work_element_address;
  assign lo_element      = first ? 10'd0 : work_lo_element;
  assign lo_byte         = first ? 6'd0 : work_lo_byte;
  assign hi_element      = first ? head_hi_element : work_hi_element;
  assign hi_byte         = first ? head_hi_byte : work_hi_byte;
  assign rotate_base     = first ? head_rotate_base : work_rotate_base;
  assign last            = first ? head_last : work_last;
  assign split           = first ? head_split : work_split;

  // each next value is computed from both the head entry and the working registers and then
  // selected, which keeps the select out of the adders
  function automatic logic [16:0] step_position(
    input logic [9:0] element,
    input logic [5:0] position,
    input logic [6:0] quotient,
    input logic [5:0] remainder,
    input logic [6:0] segment
  );
    logic [6:0]  byte_sum;
    logic        wrap;
    logic [5:0]  byte_next;
    logic [10:0] element_next;
    byte_sum      = {1'b0, position} + {1'b0, remainder};
    wrap          = byte_sum >= segment;
    byte_next     = 6'(wrap ? byte_sum - segment : byte_sum);
    element_next  = {1'b0, element} + {4'b0000, quotient} + {10'd0, wrap};
    step_position = {element_next, byte_next};
  endfunction

  // unit-stride next line, one line further in (e, s)
  logic [41:0] line_plus_one;
  logic [16:0] head_step;
  logic [16:0] work_step;
  logic [16:0] step;
  logic [5:0]  step_byte;
  logic [10:0] step_element;
  logic        unit_next_last;

  assign line_plus_one  = first ? head_base[47:6] + 42'd1 : work_line + 42'd1;
  assign head_step      = step_position(head_hi_element, head_hi_byte, head_quotient, head_remainder, head_segment);
  assign work_step      = step_position(work_hi_element, work_hi_byte, head_quotient, head_remainder, head_segment);
  assign step           = first ? head_step : work_step;
  assign step_element   = step[16:6];
  assign step_byte      = step[5:0];
  assign unit_next_last = {1'b0, head_vl} <= step_element;

  // strided next element
  logic [47:0] stride;
  logic [47:0] next_element_address;
  logic [5:0]  next_offset;
  logic [6:0]  next_end;
  logic        next_split;
  logic [10:0] element_plus_one;
  logic [10:0] element_plus_two;

  assign stride               = {{16{head_stride[31]}}, head_stride};
  assign next_element_address = first ? head_base + stride : work_element_address + stride;
  assign next_offset          = element_address[5:0] + head_stride[5:0];
  assign next_end             = {1'b0, next_offset} + head_segment;
  assign next_split           = next_end > 7'd64;
  assign element_plus_one     = {1'b0, lo_element} + 11'd1;
  assign element_plus_two     = {1'b0, lo_element} + 11'd2;

  logic [41:0] next_line;
  logic [47:0] next_work_element_address;
  logic [9:0]  next_lo_element;
  logic [5:0]  next_lo_byte;
  logic [9:0]  next_hi_element;
  logic [5:0]  next_hi_byte;
  logic [5:0]  next_rotate_base;
  logic        next_last;
  logic        next_work_split;

  always_comb begin
    next_line                 = line_plus_one;
    next_work_element_address = element_address;
    next_lo_element           = hi_element;
    next_lo_byte              = hi_byte;
    next_hi_element           = step_element[9:0];
    next_hi_byte              = step_byte;
    next_rotate_base          = rotate_base;
    next_last                 = unit_next_last;
    next_work_split           = 1'b0;
    if (!head_strided) begin
      if (unit_next_last) begin
        next_hi_element = head_vl;
        next_hi_byte    = 6'd0;
      end
    end else if (split) begin
      next_hi_element = element_plus_one[9:0];
      next_hi_byte    = 6'd0;
      next_last       = element_plus_one == {1'b0, head_vl};
    end else begin
      next_line                 = next_element_address[47:6];
      next_work_element_address = next_element_address;
      next_lo_element           = element_plus_one[9:0];
      next_lo_byte              = 6'd0;
      next_hi_element           = next_split ? element_plus_one[9:0] : element_plus_two[9:0];
      next_hi_byte              = next_split ? -next_offset : 6'd0;
      next_rotate_base          = rotate_base + head_rotate_step;
      next_last                 = element_plus_two == {1'b0, head_vl} && !next_split;
      next_work_split           = next_split;
    end
  end

  // allocation
  logic [6:0] pointer;
  logic [7:0] slots_used;
  logic [7:0] load_slots;
  logic       allocate;
  logic       load_retire;

  assign allocate     = head_valid && !slots_used[7] && load_slots < partition && (head_null || request_room);
  assign head_pop     = allocate && last;
  assign request_push = allocate && !head_null;

  // before the first line the head entry may be stale, with the id of a load that is still retiring
  assign load_retire = retire_valid && !first && retire_id == head_id;

  assign request_address = {line, 6'd0};
  assign request_tag     = pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first       <= 1'b1;
      pointer     <= 7'd0;
      slots_used  <= 8'd0;
      load_slots  <= 8'd0;
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= allocate;
      if (allocate) begin
        first   <= last;
        pointer <= pointer + 7'd1;
      end
      if (allocate && !retire_valid) begin
        slots_used <= slots_used + 8'd1;
      end else if (!allocate && retire_valid) begin
        slots_used <= slots_used - 8'd1;
      end
      if (allocate && last) begin
        load_slots <= 8'd0;
      end else if (allocate && !load_retire) begin
        load_slots <= load_slots + 8'd1;
      end else if (!allocate && load_retire) begin
        load_slots <= load_slots - 8'd1;
      end
    end
  end

  // working registers
  logic work_clk;

  vlu_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (allocate && !last),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_line            <= next_line;
    work_element_address <= next_work_element_address;
    work_lo_element      <= next_lo_element;
    work_lo_byte         <= next_lo_byte;
    work_hi_element      <= next_hi_element;
    work_hi_byte         <= next_hi_byte;
    work_rotate_base     <= next_rotate_base;
    work_last            <= next_last;
    work_split           <= next_work_split;
  end

  // descriptor register, written into the buffer in the next cycle
  logic descriptor_clk;

  vlu_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (allocate),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    alloc_null       <= head_null;
    alloc_slot       <= pointer;
    alloc_descriptor <= {1'b0, head_null, last, hi_byte, hi_element, lo_byte, lo_element, rotate_base, head_id};
  end

endmodule
