module vlu_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic        hold_we,
  input  logic [7:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge,
  output logic [31:0] read_data,

  output logic [7:0]  partition,
  output logic        strided_enable,

  input  logic        fill_valid,
  input  logic        completion_valid,
  input  logic        write0_valid,
  input  logic        write1_valid,
  input  logic        head_wait
);

  localparam logic [7:0] PARTITION_ADDRESS        = 8'h00;
  localparam logic [7:0] STRIDED_ENABLE_ADDRESS   = 8'h01;
  localparam logic [7:0] LINES_FETCHED_ADDRESS    = 8'h02;
  localparam logic [7:0] LOADS_COMPLETED_ADDRESS  = 8'h03;
  localparam logic [7:0] VRF_WRITES_ADDRESS       = 8'h04;
  localparam logic [7:0] HEAD_WAIT_CYCLES_ADDRESS = 8'h05;

  logic request_sync;

  vlu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // access from the hold registers
  logic access;

  assign access = request_sync && !acknowledge && rst_n;

  // acknowledge and read data are not reset, so that a reset here never changes an access the other side is finishing
  always_ff @(posedge clk) begin
    acknowledge <= request_sync && (acknowledge || rst_n);
  end

  logic [31:0] lines_fetched;
  logic [31:0] loads_completed;
  logic [31:0] vrf_writes;
  logic [31:0] head_wait_cycles;
  logic [31:0] selected;

  always_comb begin
    case (hold_addr)
      PARTITION_ADDRESS:        selected = {24'd0, partition};
      STRIDED_ENABLE_ADDRESS:   selected = {31'd0, strided_enable};
      LINES_FETCHED_ADDRESS:    selected = lines_fetched;
      LOADS_COMPLETED_ADDRESS:  selected = loads_completed;
      VRF_WRITES_ADDRESS:       selected = vrf_writes;
      HEAD_WAIT_CYCLES_ADDRESS: selected = head_wait_cycles;
      default:                  selected = 32'd0;
    endcase
  end

  logic read_clk;

  vlu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= selected;
  end

  // writable registers
  logic write;

  assign write = access && hold_we;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition      <= 8'd128;
      strided_enable <= 1'b1;
    end else if (write) begin
      if (hold_addr == PARTITION_ADDRESS) begin
        partition <= hold_wdata == 32'd0 || hold_wdata > 32'd128 ? 8'd128 : hold_wdata[7:0];
      end
      if (hold_addr == STRIDED_ENABLE_ADDRESS) begin
        strided_enable <= hold_wdata[0];
      end
    end
  end

  // counters
  logic [1:0] vrf_write_count;

  assign vrf_write_count = {1'b0, write0_valid} + {1'b0, write1_valid};

  vlu_counter u_lines_fetched (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({1'b0, fill_valid}),
    .count     (lines_fetched)
  );

  vlu_counter u_loads_completed (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({1'b0, completion_valid}),
    .count     (loads_completed)
  );

  vlu_counter u_vrf_writes (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment (vrf_write_count),
    .count     (vrf_writes)
  );

  vlu_counter u_head_wait_cycles (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .increment ({1'b0, head_wait}),
    .count     (head_wait_cycles)
  );

endmodule
