module vlu_queue #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [47:0] request_base,
  input  logic [31:0] request_stride,
  input  logic [2:0]  request_nf,
  input  logic [1:0]  request_eew,
  input  logic [1:0]  request_emul,
  input  logic [9:0]  request_vl,
  input  logic [4:0]  request_vd,
  input  logic        request_strided,
  input  logic [4:0]  request_id,
  input  logic        strided_enable,
  output logic        credit,

  output logic        accepted_valid,
  output logic [4:0]  accepted_id,
  output logic [2:0]  accepted_nf,
  output logic [1:0]  accepted_eew,
  output logic [1:0]  accepted_emul,
  output logic [4:0]  accepted_vd,
  output logic        accepted_err,

  output logic        head_valid,
  input  logic        head_pop,
  output logic [47:0] head_base,
  output logic [31:0] head_stride,
  output logic [9:0]  head_vl,
  output logic [4:0]  head_id,
  output logic        head_strided,
  output logic        head_null,
  output logic [6:0]  head_segment,
  output logic [6:0]  head_quotient,
  output logic [5:0]  head_remainder,
  output logic [9:0]  head_hi_element,
  output logic [5:0]  head_hi_byte,
  output logic [5:0]  head_rotate_base,
  output logic [5:0]  head_rotate_step,
  output logic        head_last,
  output logic        head_split
);

  localparam int STORAGE_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORAGE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STORAGE_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(QUEUE_DEPTH);

  // quotient and remainder by the field count, indexed by {nf, value}
  wire [9:0] division [1024];

  for (genvar nf = 0; nf < 8; nf++) begin : g_fields
    for (genvar value = 0; value < 128; value++) begin : g_value
      assign division[nf * 128 + value] = {7'(value / (nf + 1)), 3'(value % (nf + 1))};
    end
  end

  // occupancy from acceptance until the entry is freed
  logic                     accept;
  logic [COUNT_WIDTH-1:0]   used;
  logic [COUNT_WIDTH-1:0]   used_next;
  logic                     ready;

  assign accept = request_valid && ready;

  always_comb begin
    used_next = used;
    if (accept && !head_pop) begin
      used_next = used + 1'b1;
    end else if (!accept && head_pop) begin
      used_next = used - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used   <= '0;
      ready  <= 1'b0;
      credit <= 1'b0;
    end else begin
      used   <= used_next;
      ready  <= used_next != FULL_COUNT;
      credit <= head_pop;
    end
  end

  assign request_ready = ready;

  // input register
  logic        input_clk;
  logic        input_valid;
  logic [47:0] input_base;
  logic [31:0] input_stride;
  logic [2:0]  input_nf;
  logic [1:0]  input_eew;
  logic [1:0]  input_emul;
  logic [9:0]  input_vl;
  logic [4:0]  input_vd;
  logic        input_strided;
  logic [4:0]  input_id;
  logic        input_strided_enable;

  vlu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  // the strided enable is sampled with the handshake, so a register write in the same edge is not seen
  always_ff @(posedge input_clk) begin
    input_base           <= request_base;
    input_stride         <= request_stride;
    input_nf             <= request_nf;
    input_eew            <= request_eew;
    input_emul           <= request_emul;
    input_vl             <= request_vl;
    input_vd             <= request_vd;
    input_strided        <= request_strided;
    input_id             <= request_id;
    input_strided_enable <= strided_enable;
  end

  // load table write
  assign accepted_valid = input_valid;
  assign accepted_id    = input_id;
  assign accepted_nf    = input_nf;
  assign accepted_eew   = input_eew;
  assign accepted_emul  = input_emul;
  assign accepted_vd    = input_vd;
  assign accepted_err   = input_strided && !input_strided_enable;

  // per-load constants
  logic [3:0]  fields;
  logic [6:0]  segment;
  logic [5:0]  offset;
  logic [6:0]  first_span;
  logic [6:0]  span_units;
  logic [6:0]  line_units;
  logic [5:0]  element_mask;
  logic [6:0]  strided_end;
  logic        split;
  logic        null_load;
  logic [9:0]  span_division;
  logic [9:0]  line_division;
  logic [9:0]  unit_hi_element;
  logic [5:0]  unit_hi_byte;
  logic        single_line;
  logic [6:0]  quotient;
  logic [5:0]  remainder;
  logic [9:0]  hi_element;
  logic [5:0]  hi_byte;
  logic        last;

  assign fields       = {1'b0, input_nf} + 4'd1;
  assign segment      = {3'b000, fields} << input_eew;
  assign offset       = input_base[5:0];
  assign first_span   = 7'd64 - {1'b0, offset};
  assign span_units   = first_span >> input_eew;
  assign line_units   = 7'd64 >> input_eew;
  assign element_mask = (6'd1 << input_eew) - 6'd1;
  assign null_load    = input_vl == 10'd0 || (input_strided && !input_strided_enable);

  // a strided segment that runs past the line takes two lines
  assign strided_end = {1'b0, offset} + segment;
  assign split       = strided_end > 7'd64;

  // first line end and line step
  assign span_division   = division[{input_nf, span_units}];
  assign line_division   = division[{input_nf, line_units}];
  assign unit_hi_element = {3'b000, span_division[9:3]};
  assign unit_hi_byte    = ({3'b000, span_division[2:0]} << input_eew) | (first_span[5:0] & element_mask);
  assign single_line     = input_vl <= unit_hi_element;
  assign quotient        = line_division[9:3];
  assign remainder       = {3'b000, line_division[2:0]} << input_eew;

  always_comb begin
    if (input_strided) begin
      hi_element = split ? 10'd0 : 10'd1;
      hi_byte    = split ? -offset : 6'd0;
      last       = null_load || (input_vl == 10'd1 && !split);
    end else if (single_line) begin
      hi_element = input_vl;
      hi_byte    = 6'd0;
      last       = 1'b1;
    end else begin
      hi_element = unit_hi_element;
      hi_byte    = unit_hi_byte;
      last       = null_load;
    end
  end

  typedef struct packed {
    logic [47:0] base;
    logic [31:0] stride;
    logic [9:0]  vl;
    logic [4:0]  id;
    logic        strided;
    logic        null_load;
    logic [6:0]  segment;
    logic [6:0]  quotient;
    logic [5:0]  remainder;
    logic [9:0]  hi_element;
    logic [5:0]  hi_byte;
    logic [5:0]  rotate_base;
    logic [5:0]  rotate_step;
    logic        last;
    logic        split;
  } entry_t;

  entry_t incoming;

  assign incoming.base        = input_base;
  assign incoming.stride      = input_stride;
  assign incoming.vl          = input_vl;
  assign incoming.id          = input_id;
  assign incoming.strided     = input_strided;
  assign incoming.null_load   = null_load;
  assign incoming.segment     = segment;
  assign incoming.quotient    = quotient;
  assign incoming.remainder   = remainder;
  assign incoming.hi_element  = hi_element;
  assign incoming.hi_byte     = hi_byte;
  assign incoming.rotate_base = -offset;
  assign incoming.rotate_step = segment[5:0] - input_stride[5:0];
  assign incoming.last        = last;
  assign incoming.split       = input_strided && split;

  // head register and storage behind it
  logic                     head_free;
  logic                     head_load;
  logic                     from_storage;
  logic                     to_storage;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [COUNT_WIDTH-1:0]   stored;
  entry_t                   entries [STORAGE_DEPTH];
  entry_t                   oldest;
  entry_t                   head_entry;

  assign head_free    = !head_valid || head_pop;
  assign from_storage = head_free && stored != '0;
  assign head_load    = from_storage || (head_free && input_valid);
  assign to_storage   = input_valid && !(head_free && stored == '0);
  assign oldest       = entries[read_pointer];

  for (genvar index = 0; index < STORAGE_DEPTH; index++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    vlu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (to_storage && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= incoming;
    end

    assign entries[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid    <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (head_free) begin
        head_valid <= stored != '0 || input_valid;
      end
      if (from_storage) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      if (to_storage) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (to_storage && !from_storage) begin
        stored <= stored + 1'b1;
      end else if (!to_storage && from_storage) begin
        stored <= stored - 1'b1;
      end
    end
  end

  logic head_clk;

  vlu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= from_storage ? oldest : incoming;
  end

  assign head_base        = head_entry.base;
  assign head_stride      = head_entry.stride;
  assign head_vl          = head_entry.vl;
  assign head_id          = head_entry.id;
  assign head_strided     = head_entry.strided;
  assign head_null        = head_entry.null_load;
  assign head_segment     = head_entry.segment;
  assign head_quotient    = head_entry.quotient;
  assign head_remainder   = head_entry.remainder;
  assign head_hi_element  = head_entry.hi_element;
  assign head_hi_byte     = head_entry.hi_byte;
  assign head_rotate_base = head_entry.rotate_base;
  assign head_rotate_step = head_entry.rotate_step;
  assign head_last        = head_entry.last;
  assign head_split       = head_entry.split;

endmodule
