module vlu #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         vclk,
  input  logic         vrst_n,
  input  logic         cfgclk,
  input  logic         cfgrst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         vi_req_valid,
  output logic         vi_req_ready,
  input  logic [47:0]  vi_req_base,
  input  logic [31:0]  vi_req_stride,
  input  logic [2:0]   vi_req_nf,
  input  logic [1:0]   vi_req_eew,
  input  logic [1:0]   vi_req_emul,
  input  logic [9:0]   vi_req_vl,
  input  logic [4:0]   vi_req_vd,
  input  logic         vi_req_strided,
  input  logic [4:0]   vi_req_id,

  output logic         vi_cpl_valid,
  output logic [4:0]   vi_cpl_id,
  output logic         vi_cpl_err,
  output logic         vi_credit,

  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [47:0]  l1_req_addr,
  output logic [6:0]   l1_req_tag,
  input  logic         l1_fill_valid,
  output logic         l1_fill_ready,
  input  logic [511:0] l1_fill_data,
  input  logic [6:0]   l1_fill_tag,

  output logic         vrf0_wr_valid,
  output logic [4:0]   vrf0_wr_reg,
  output logic [511:0] vrf0_wr_data,
  output logic [63:0]  vrf0_wr_be,
  output logic         vrf1_wr_valid,
  output logic [4:0]   vrf1_wr_reg,
  output logic [511:0] vrf1_wr_data,
  output logic [63:0]  vrf1_wr_be,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // chains are stitched in the layout flow
  assign scan_out = 9'd0;

  // resets
  logic rst_n;
  logic cfg_rst_n;

  vlu_reset_sync u_vclk_reset (
    .clk         (vclk),
    .async_rst_n (vrst_n),
    .rst_n       (rst_n)
  );

  vlu_reset_sync u_cfgclk_reset (
    .clk         (cfgclk),
    .async_rst_n (cfgrst_n),
    .rst_n       (cfg_rst_n)
  );

  // registers and register port
  logic        request;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        cfg_ack_register;
  logic [7:0]  partition;
  logic        strided_enable;
  logic        fill_valid;
  logic        cpl_valid;
  logic        wr0_valid;
  logic        wr1_valid;
  logic        head_wait;

  vlu_register_port u_register_port (
    .clk          (cfgclk),
    .rst_n        (cfg_rst_n),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack_register),
    .cfg_rdata    (cfg_rdata),
    .vclk_request (request),
    .hold_we      (hold_we),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data)
  );

  assign cfg_ack = cfg_ack_register && cfg_rst_n;

  vlu_registers u_registers (
    .clk              (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .hold_we          (hold_we),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .partition        (partition),
    .strided_enable   (strided_enable),
    .fill_valid       (fill_valid),
    .completion_valid (cpl_valid),
    .write0_valid     (wr0_valid),
    .write1_valid     (wr1_valid),
    .head_wait        (head_wait)
  );

  // queue with input register
  logic        request_ready;
  logic        credit;
  logic        accepted_valid;
  logic [4:0]  accepted_id;
  logic [2:0]  accepted_nf;
  logic [1:0]  accepted_eew;
  logic [1:0]  accepted_emul;
  logic [4:0]  accepted_vd;
  logic        accepted_err;
  logic        head_valid;
  logic        head_pop;
  logic [47:0] head_base;
  logic [31:0] head_stride;
  logic [9:0]  head_vl;
  logic [4:0]  head_id;
  logic        head_strided;
  logic        head_null;
  logic [6:0]  head_segment;
  logic [6:0]  head_quotient;
  logic [5:0]  head_remainder;
  logic [9:0]  head_hi_element;
  logic [5:0]  head_hi_byte;
  logic [5:0]  head_rotate_base;
  logic [5:0]  head_rotate_step;
  logic        head_last;
  logic        head_split;

  vlu_queue #(.QUEUE_DEPTH(QUEUE_DEPTH)) u_queue (
    .clk              (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .request_valid    (vi_req_valid),
    .request_ready    (request_ready),
    .request_base     (vi_req_base),
    .request_stride   (vi_req_stride),
    .request_nf       (vi_req_nf),
    .request_eew      (vi_req_eew),
    .request_emul     (vi_req_emul),
    .request_vl       (vi_req_vl),
    .request_vd       (vi_req_vd),
    .request_strided  (vi_req_strided),
    .request_id       (vi_req_id),
    .strided_enable   (strided_enable),
    .credit           (credit),
    .accepted_valid   (accepted_valid),
    .accepted_id      (accepted_id),
    .accepted_nf      (accepted_nf),
    .accepted_eew     (accepted_eew),
    .accepted_emul    (accepted_emul),
    .accepted_vd      (accepted_vd),
    .accepted_err     (accepted_err),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_vl          (head_vl),
    .head_id          (head_id),
    .head_strided     (head_strided),
    .head_null        (head_null),
    .head_segment     (head_segment),
    .head_quotient    (head_quotient),
    .head_remainder   (head_remainder),
    .head_hi_element  (head_hi_element),
    .head_hi_byte     (head_hi_byte),
    .head_rotate_base (head_rotate_base),
    .head_rotate_step (head_rotate_step),
    .head_last        (head_last),
    .head_split       (head_split)
  );

  assign vi_req_ready = request_ready && rst_n;
  assign vi_credit    = credit && rst_n;

  // load table
  logic [4:0] table_id;
  logic [2:0] table_nf;
  logic [1:0] table_eew;
  logic [1:0] table_emul;
  logic [4:0] table_vd;
  logic       table_err;

  vlu_load_table u_load_table (
    .clk         (vclk),
    .scan_en     (scan_en),
    .write_valid (accepted_valid),
    .write_id    (accepted_id),
    .write_nf    (accepted_nf),
    .write_eew   (accepted_eew),
    .write_emul  (accepted_emul),
    .write_vd    (accepted_vd),
    .write_err   (accepted_err),
    .read_id     (table_id),
    .read_nf     (table_nf),
    .read_eew    (table_eew),
    .read_emul   (table_emul),
    .read_vd     (table_vd),
    .read_err    (table_err)
  );

  // address generator and line request slice
  logic        retire_valid;
  logic [4:0]  retire_id;
  logic        request_room;
  logic        request_push;
  logic [47:0] request_address;
  logic [6:0]  request_tag;
  logic        alloc_valid;
  logic        alloc_null;
  logic [6:0]  alloc_slot;
  logic [45:0] alloc_descriptor;
  logic        line_request_valid;

  vlu_addr_gen u_addr_gen (
    .clk              (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_pop         (head_pop),
    .head_base        (head_base),
    .head_stride      (head_stride),
    .head_vl          (head_vl),
    .head_id          (head_id),
    .head_strided     (head_strided),
    .head_null        (head_null),
    .head_segment     (head_segment),
    .head_quotient    (head_quotient),
    .head_remainder   (head_remainder),
    .head_hi_element  (head_hi_element),
    .head_hi_byte     (head_hi_byte),
    .head_rotate_base (head_rotate_base),
    .head_rotate_step (head_rotate_step),
    .head_last        (head_last),
    .head_split       (head_split),
    .partition        (partition),
    .retire_valid     (retire_valid),
    .retire_id        (retire_id),
    .request_room     (request_room),
    .request_push     (request_push),
    .request_address  (request_address),
    .request_tag      (request_tag),
    .alloc_valid      (alloc_valid),
    .alloc_null       (alloc_null),
    .alloc_slot       (alloc_slot),
    .alloc_descriptor (alloc_descriptor)
  );

  vlu_request_slice u_request_slice (
    .clk             (vclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .push            (request_push),
    .room            (request_room),
    .push_address    (request_address),
    .push_tag        (request_tag),
    .request_valid   (line_request_valid),
    .request_ready   (l1_req_ready),
    .request_address (l1_req_addr),
    .request_tag     (l1_req_tag)
  );

  assign l1_req_valid = line_request_valid && rst_n;

  // fill register
  logic         fill_ready;
  logic         fill_accept;
  logic         fill_clk;
  logic [6:0]   fill_tag;
  logic [511:0] fill_line;

  assign l1_fill_ready = fill_ready && rst_n;
  assign fill_accept   = l1_fill_valid && l1_fill_ready;

  always_ff @(posedge vclk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fill_ready <= 1'b1;
      fill_valid <= fill_accept;
    end
  end

  vlu_clock_gate u_fill_gate (
    .clk         (vclk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_tag  <= l1_fill_tag;
    fill_line <= l1_fill_data;
  end

  // line and descriptor buffers
  logic         read_enable;
  logic [6:0]   read_address;
  logic [511:0] read_line;
  logic [45:0]  read_descriptor;

  vlu_line_buffer u_line_buffer (
    .clk          (vclk),
    .write_enable (fill_valid),
    .write_slot   (fill_tag),
    .write_line   (fill_line),
    .read_enable  (read_enable),
    .read_slot    (read_address),
    .read_line    (read_line)
  );

  vlu_descriptor_buffer u_descriptor_buffer (
    .clk              (vclk),
    .write_enable     (alloc_valid),
    .write_slot       (alloc_slot),
    .write_descriptor (alloc_descriptor),
    .read_enable      (read_enable),
    .read_slot        (read_address),
    .read_descriptor  (read_descriptor)
  );

  // line tracker
  logic         pick0_valid;
  logic [511:0] pick0_data;
  logic [5:0]   pick0_rotate;
  logic [2:0]   pick0_nf;
  logic [1:0]   pick0_eew;
  logic [1:0]   pick0_accumulator;
  logic [4:0]   pick0_reg_base;
  logic [9:0]   pick0_d0;
  logic [9:0]   pick0_d1;
  logic         pick0_last;
  logic         pick1_valid;
  logic [511:0] pick1_data;
  logic [5:0]   pick1_rotate;
  logic [2:0]   pick1_nf;
  logic [1:0]   pick1_eew;
  logic [1:0]   pick1_accumulator;
  logic [4:0]   pick1_reg_base;
  logic [9:0]   pick1_d0;
  logic [9:0]   pick1_d1;
  logic         pick1_last;
  logic [4:0]   cpl_id;
  logic         cpl_err;

  vlu_tracker u_tracker (
    .clk               (vclk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_valid        (fill_valid),
    .fill_tag          (fill_tag),
    .alloc_valid       (alloc_valid),
    .alloc_null        (alloc_null),
    .retire_valid      (retire_valid),
    .retire_id         (retire_id),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_line         (read_line),
    .read_descriptor   (read_descriptor),
    .table_id          (table_id),
    .table_nf          (table_nf),
    .table_eew         (table_eew),
    .table_emul        (table_emul),
    .table_vd          (table_vd),
    .table_err         (table_err),
    .pick0_valid       (pick0_valid),
    .pick0_data        (pick0_data),
    .pick0_rotate      (pick0_rotate),
    .pick0_nf          (pick0_nf),
    .pick0_eew         (pick0_eew),
    .pick0_accumulator (pick0_accumulator),
    .pick0_reg_base    (pick0_reg_base),
    .pick0_d0          (pick0_d0),
    .pick0_d1          (pick0_d1),
    .pick0_last        (pick0_last),
    .pick1_valid       (pick1_valid),
    .pick1_data        (pick1_data),
    .pick1_rotate      (pick1_rotate),
    .pick1_nf          (pick1_nf),
    .pick1_eew         (pick1_eew),
    .pick1_accumulator (pick1_accumulator),
    .pick1_reg_base    (pick1_reg_base),
    .pick1_d0          (pick1_d0),
    .pick1_d1          (pick1_d1),
    .pick1_last        (pick1_last),
    .cpl_valid         (cpl_valid),
    .cpl_id            (cpl_id),
    .cpl_err           (cpl_err),
    .head_wait         (head_wait)
  );

  assign vi_cpl_valid = cpl_valid && rst_n;
  assign vi_cpl_id    = cpl_id;
  assign vi_cpl_err   = cpl_err;

  // unpack pipes, even fields on port 0 and odd fields on port 1
  vlu_unpack_pipe u_pipe0 (
    .clk              (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick0_valid),
    .pick_data        (pick0_data),
    .pick_rotate      (pick0_rotate),
    .pick_nf          (pick0_nf),
    .pick_eew         (pick0_eew),
    .pick_accumulator (pick0_accumulator),
    .pick_reg_base    (pick0_reg_base),
    .pick_d0          (pick0_d0),
    .pick_d1          (pick0_d1),
    .pick_last        (pick0_last),
    .wr_valid         (wr0_valid),
    .wr_reg           (vrf0_wr_reg),
    .wr_data          (vrf0_wr_data),
    .wr_be            (vrf0_wr_be)
  );

  vlu_unpack_pipe u_pipe1 (
    .clk              (vclk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .pick_valid       (pick1_valid),
    .pick_data        (pick1_data),
    .pick_rotate      (pick1_rotate),
    .pick_nf          (pick1_nf),
    .pick_eew         (pick1_eew),
    .pick_accumulator (pick1_accumulator),
    .pick_reg_base    (pick1_reg_base),
    .pick_d0          (pick1_d0),
    .pick_d1          (pick1_d1),
    .pick_last        (pick1_last),
    .wr_valid         (wr1_valid),
    .wr_reg           (vrf1_wr_reg),
    .wr_data          (vrf1_wr_data),
    .wr_be            (vrf1_wr_be)
  );

  assign vrf0_wr_valid = wr0_valid && rst_n;
  assign vrf1_wr_valid = wr1_valid && rst_n;

endmodule
