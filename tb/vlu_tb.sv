`timescale 1ns/1ps

module vlu_tb #(
  parameter int QUEUE_DEPTH = 4
);

  localparam int LINE_BYTES = 64;
  localparam int REGISTERS = 32;
  localparam int IDS = 32;
  localparam int SLOTS = 128;
  localparam int READY_EDGE = 3;
  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 4000;
  localparam int ACK_LIMIT = 400;
  localparam int ACK_EDGES_LOW = 5;
  localparam int ACK_EDGES_HIGH = 6;
  localparam int ACK_EDGES_AFTER_RESET = 16;
  localparam int QUIET_CFG_EDGES = 8;
  localparam int QUIET_VCLK_EDGES = 40;
  localparam int FILL_TO_WRITE_LIMIT = 9;
  localparam real LINE_RATE_LIMIT = 99.0;
  localparam real INPUT_DELAY = 0.2;
  localparam real CFG_PERIOD = 5.0;
  localparam real WATCHDOG = 400000.0;
  localparam int FLUSH_VCLK_EDGES = 2048;
  localparam int FLUSH_CFGCLK_EDGES = 256;

  localparam logic [7:0] PARTITION = 8'h00;
  localparam logic [7:0] STRIDED_ENABLE = 8'h01;
  localparam logic [7:0] LINES_FETCHED = 8'h02;
  localparam logic [7:0] LOADS_COMPLETED = 8'h03;
  localparam logic [7:0] VRF_WRITES = 8'h04;
  localparam logic [7:0] HEAD_WAIT_CYCLES = 8'h05;

  logic vclk = 0;
  logic vrst_n = 1;
  logic cfgclk = 0;
  logic cfgrst_n = 1;
  logic scan_en = 0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  logic vi_req_valid = 0;
  logic vi_req_ready;
  logic [47:0] vi_req_base = '0;
  logic [31:0] vi_req_stride = '0;
  logic [2:0] vi_req_nf = '0;
  logic [1:0] vi_req_eew = '0;
  logic [1:0] vi_req_emul = '0;
  logic [9:0] vi_req_vl = '0;
  logic [4:0] vi_req_vd = '0;
  logic vi_req_strided = 0;
  logic [4:0] vi_req_id = '0;

  logic vi_cpl_valid;
  logic [4:0] vi_cpl_id;
  logic vi_cpl_err;
  logic vi_credit;

  logic l1_req_valid;
  logic l1_req_ready = 0;
  logic [47:0] l1_req_addr;
  logic [6:0] l1_req_tag;
  logic l1_fill_valid = 0;
  logic l1_fill_ready;
  logic [511:0] l1_fill_data = '0;
  logic [6:0] l1_fill_tag = '0;

  logic vrf0_wr_valid;
  logic [4:0] vrf0_wr_reg;
  logic [511:0] vrf0_wr_data;
  logic [63:0] vrf0_wr_be;
  logic vrf1_wr_valid;
  logic [4:0] vrf1_wr_reg;
  logic [511:0] vrf1_wr_data;
  logic [63:0] vrf1_wr_be;

  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  vlu dut (
    .vclk           (vclk),
    .vrst_n         (vrst_n),
    .cfgclk         (cfgclk),
    .cfgrst_n       (cfgrst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .vi_req_valid   (vi_req_valid),
    .vi_req_ready   (vi_req_ready),
    .vi_req_base    (vi_req_base),
    .vi_req_stride  (vi_req_stride),
    .vi_req_nf      (vi_req_nf),
    .vi_req_eew     (vi_req_eew),
    .vi_req_emul    (vi_req_emul),
    .vi_req_vl      (vi_req_vl),
    .vi_req_vd      (vi_req_vd),
    .vi_req_strided (vi_req_strided),
    .vi_req_id      (vi_req_id),
    .vi_cpl_valid   (vi_cpl_valid),
    .vi_cpl_id      (vi_cpl_id),
    .vi_cpl_err     (vi_cpl_err),
    .vi_credit      (vi_credit),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_addr    (l1_req_addr),
    .l1_req_tag     (l1_req_tag),
    .l1_fill_valid  (l1_fill_valid),
    .l1_fill_ready  (l1_fill_ready),
    .l1_fill_data   (l1_fill_data),
    .l1_fill_tag    (l1_fill_tag),
    .vrf0_wr_valid  (vrf0_wr_valid),
    .vrf0_wr_reg    (vrf0_wr_reg),
    .vrf0_wr_data   (vrf0_wr_data),
    .vrf0_wr_be     (vrf0_wr_be),
    .vrf1_wr_valid  (vrf1_wr_valid),
    .vrf1_wr_reg    (vrf1_wr_reg),
    .vrf1_wr_data   (vrf1_wr_data),
    .vrf1_wr_be     (vrf1_wr_be),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata)
  );

  typedef struct {
    logic [47:0] base;
    logic [31:0] stride;
    int fields;
    int eew;
    int emul;
    int vl;
    int vd;
    bit strided;
    int id;
    bit error;
    int number;
  } load_t;

  typedef struct {
    logic [47:0] address;
    int number;
    int picks;
  } line_t;

  typedef struct {
    int epoch;
    int lines;
    int completions;
    int writes;
    int cycles;
    int total_lines;
    int total_completions;
    int total_writes;
    int total_cycles;
    int partition;
    int partition_other;
    int enable;
    int enable_other;
  } counts_t;

  // loop bounds are variables, because verilator unrolls every loop with a constant
  // bound and the bench would then take many minutes to compile
  int lane_count = LINE_BYTES;
  int register_count = REGISTERS;
  int id_count = IDS;
  int slot_count = SLOTS;
  int register_addresses = 6;
  int most_fields = 8;
  int width_codes = 4;
  int alignments = 3;
  int stride_kinds = 12;
  int port_kinds = 6;
  int scale = 1;

  string test_name;
  int seed;
  int errors = 0;
  int cycle = 0;
  logic [63:0] random_state;
  logic [63:0] memory_seed;
  real vclk_period;

  // traffic knobs
  int issue_gap_pct = 0;
  int issue_eager_pct = 0;
  int l1_latency_min = 16;
  int l1_latency_max = 16;
  bit l1_reorder = 0;
  int l1_ready_pct = 100;
  int fill_gap_pct = 0;

  // vector issue
  load_t script [$];
  load_t offer;
  bit offer_valid = 0;
  int credits = QUEUE_DEPTH;
  bit id_busy [IDS];
  load_t flight [IDS];
  int flight_order [$];
  int accepted = 0;

  // l1
  line_t expected_lines [$];
  bit tag_busy [SLOTS];
  line_t tag_line [SLOTS];
  int tag_due [SLOTS];
  int fill_waiting [$];
  int load_outstanding [int];
  bit request_waiting = 0;
  logic [47:0] request_address;
  logic [6:0] request_tag;
  bit request_ready_next = 0;
  bit fill_offer = 0;
  int fill_tag = 0;

  // register file of the vector unit
  logic [7:0] vrf [REGISTERS][LINE_BYTES];
  logic [7:0] golden [REGISTERS][LINE_BYTES];
  int owners [REGISTERS][LINE_BYTES];
  logic [7:0] footprint_value [IDS][REGISTERS][LINE_BYTES];
  bit footprint_enable [IDS][REGISTERS][LINE_BYTES];

  // reset state
  bit vclk_started = 0;
  bit cfg_started = 0;
  bit cfgclk_stopped = 0;
  bit vclk_in_reset = 0;
  int edges_since_release = 0;
  int last_progress = 0;

  // what the bench saw
  int seen_lines = 0;
  int seen_completions = 0;
  int seen_writes = 0;
  int cycles_out_of_reset = 0;
  int reset_epoch = 0;
  int total_lines = 0;
  int total_completions = 0;
  int total_writes = 0;
  int total_cycles = 0;

  // measurements
  bit measuring = 0;
  int measure_first_fill = -1;
  int measure_first_write = -1;
  int measure_last_write = -1;
  int measure_picks = 0;
  int last_fill_cycle = -1;
  int first_write_after_fill = -1;
  int request_cycles [$];

  // register model
  int partition_value = 128;
  int partition_other = -1;
  int enable_value = 1;
  int enable_other = -1;
  int partition_bound = 128;
  bit host_busy = 0;
  bit host_write_busy = 0;
  logic [7:0] host_write_address;
  int host_write_stored;
  bit strided_hold = 0;
  bit register_traffic = 0;
  bit traffic_active = 0;
  bit host_call = 0;
  bit call_claimed = 0;
  bit call_write;
  logic [7:0] call_address;
  logic [31:0] call_data;
  int call_linger;
  logic [31:0] call_value;
  bit call_done;
  realtime host_return_time = -1.0;
  int head_wait_last = 0;
  int head_wait_epoch = -1;
  int cfg_quiet_edges = 0;
  bit cfg_ack_before = 0;
  bit cfg_req_before = 0;
  logic [31:0] cfg_rdata_before;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int scaled(int count);
    return count * scale;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [7:0] memory_byte(logic [47:0] address);
    logic [63:0] mixed;
    mixed = {16'h0, address} ^ memory_seed;
    mixed = mixed * 64'h9E3779B97F4A7C15;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58476D1CE4E5B9;
    mixed = mixed ^ (mixed >> 32);
    return mixed[7:0];
  endfunction

  function automatic logic [511:0] line_data(logic [47:0] address);
    logic [511:0] data;
    for (int j = 0; j < lane_count; j++) begin
      data[8*j +: 8] = memory_byte(address + 48'(j));
    end
    return data;
  endfunction

  function automatic logic [47:0] load_address(load_t load, int f, int e, int i);
    longint offset;
    int w;
    w = 1 << load.eew;
    if (load.strided) begin
      offset = longint'(e) * longint'($signed(load.stride)) + longint'(f * w + i);
    end else begin
      offset = longint'((e * load.fields + f) * w + i);
    end
    return load.base + offset[47:0];
  endfunction

  function automatic int stored_value(logic [7:0] address, logic [31:0] data);
    if (address == PARTITION) begin
      if (data == 0 || data > 128) return 128;
      return int'(data[7:0]);
    end
    if (address == STRIDED_ENABLE) return int'(data[0]);
    return -1;
  endfunction

  function automatic counts_t snapshot();
    counts_t counts;
    counts.epoch = reset_epoch;
    counts.lines = seen_lines;
    counts.completions = seen_completions;
    counts.writes = seen_writes;
    counts.cycles = cycles_out_of_reset;
    counts.total_lines = total_lines;
    counts.total_completions = total_completions;
    counts.total_writes = total_writes;
    counts.total_cycles = total_cycles;
    counts.partition = partition_value;
    counts.partition_other = partition_other;
    counts.enable = enable_value;
    counts.enable_other = enable_other;
    return counts;
  endfunction

  // load shapes
  function automatic int widest_emul(int fields);
    if (fields == 1) return 3;
    if (fields == 2) return 2;
    if (fields <= 4) return 1;
    return 0;
  endfunction

  function automatic int longest_vl(int eew, int emul);
    return (LINE_BYTES << emul) >> eew;
  endfunction

  function automatic logic [47:0] random_base(int alignment, int eew);
    logic [47:0] base;
    int offset;
    base = {random_word()[15:0], random_word()};
    case (alignment)
      0: base[5:0] = 6'd0;
      1: begin
        offset = random_range(1, (LINE_BYTES >> eew) - 1) << eew;
        base[5:0] = 6'(offset);
      end
      2: begin
        if (eew == 0) begin
          base[5:0] = 6'(random_range(1, 63));
        end else begin
          base[5:0] = 6'(random_range(0, 63));
          if ((base[5:0] & 6'((1 << eew) - 1)) == 0) base[0] = 1'b1;
        end
      end
      default: base = 48'hFFFF_FFFF_FFFF - 48'(random_range(0, 600));
    endcase
    return base;
  endfunction

  function automatic logic [31:0] random_stride(int fields, int eew);
    int segment;
    int magnitude;
    segment = fields << eew;
    case (random_below(10))
      0: magnitude = 0;
      1: magnitude = random_range(1, 7);
      2: magnitude = segment;
      3: magnitude = segment + random_range(1, 9);
      4: magnitude = LINE_BYTES * random_range(1, 4);
      5: magnitude = 4096;
      6: magnitude = random_range(1, 300);
      7: magnitude = (1 << 20) + random_range(0, 5000);
      8: magnitude = random_range(1, 32'h7FFF_FFFF);
      default: magnitude = random_range(1, segment);
    endcase
    if (chance(50)) return -magnitude;
    return magnitude;
  endfunction

  function automatic load_t make_load(int fields, int eew, int emul, int vl, logic [47:0] base, bit strided, logic [31:0] stride);
    load_t load;
    load.fields = fields;
    load.eew = eew;
    load.emul = emul;
    load.vl = vl;
    load.vd = random_below(REGISTERS - (fields << emul) + 1);
    load.base = base;
    load.strided = strided;
    load.stride = stride;
    load.id = 0;
    load.error = 0;
    load.number = 0;
    return load;
  endfunction

  function automatic int random_vl(int eew, int emul, int vl0_pct);
    int longest;
    longest = longest_vl(eew, emul);
    if (chance(vl0_pct)) return 0;
    case (random_below(5))
      0: return random_range(1, 4);
      1: return longest;
      2: return random_range(1, longest < 24 ? longest : 24);
      default: return random_range(1, longest);
    endcase
  endfunction

  function automatic load_t random_load(int strided_pct, int vl0_pct);
    int fields;
    int eew;
    int emul;
    int vl;
    fields = random_range(1, 8);
    eew = random_below(4);
    emul = random_below(widest_emul(fields) + 1);
    vl = random_vl(eew, emul, vl0_pct);
    return make_load(fields, eew, emul, vl, random_base(random_below(4), eew), chance(strided_pct), random_stride(fields, eew));
  endfunction

  function automatic load_t short_load(int fields);
    int eew;
    int emul;
    int longest;
    eew = random_below(4);
    emul = random_below(widest_emul(fields) + 1);
    longest = 128 / (fields << eew);
    if (longest < 1) longest = 1;
    if (longest > longest_vl(eew, emul)) longest = longest_vl(eew, emul);
    return make_load(fields, eew, emul, random_range(1, longest), random_base(random_range(1, 2), eew), 0, 0);
  endfunction

  function automatic load_t one_line_load(bit aligned);
    int fields;
    int eew;
    int vl;
    logic [47:0] base;
    fields = random_range(1, 2);
    eew = random_below(4);
    vl = (LINE_BYTES / (fields << eew));
    if (!aligned || chance(30)) vl = random_range(1, vl);
    base = random_base(0, eew);
    if (!aligned) base[5:0] = 6'(random_below(LINE_BYTES - vl * (fields << eew) + 1));
    return make_load(fields, eew, random_below(widest_emul(fields) + 1), vl, base, 0, 0);
  endfunction

  // a load whose last pick leaves a write in one port's spill, then a load whose first
  // write on the other port goes to that register
  task automatic add_conflict_pair();
    load_t first;
    load_t second;
    int fields;
    int eew;
    int w;
    int extra;
    int target;
    fields = random_range(1, 2);
    eew = random_below(width_codes);
    w = 1 << eew;
    extra = w * random_range(1, w < 16 ? 16 / w : 1);
    first = make_load(fields, eew, 1, (LINE_BYTES + extra) / w, random_base(0, eew), 0, 0);
    if (fields == 1) first.base[5:0] = 6'(random_range(1, LINE_BYTES - extra));
    else first.base[5:0] = 6'(random_range(1, w));
    first.vd = random_below(REGISTERS - 2 * fields + 1);
    target = first.vd + 2 * (fields - 1) + 1;
    second = make_load(3 - fields, random_below(width_codes), 0, 1, random_base(0, 0), 0, 0);
    second.vd = fields == 1 ? target - 1 : target;
    script.push_back(first);
    script.push_back(second);
  endtask

  // line requests of a load
  task automatic push_lines(load_t load);
    line_t line;
    int w;
    int segment;
    int offset;
    int total;
    int count;
    logic [47:0] start;
    w = 1 << load.eew;
    segment = load.fields * w;
    line.number = load.number;
    line.picks = (load.fields + 1) / 2;
    if (!load.strided) begin
      offset = int'(load.base[5:0]);
      total = load.vl * segment;
      count = (offset + total + LINE_BYTES - 1) / LINE_BYTES;
      for (int k = 0; k < count; k++) begin
        line.address = load.base - 48'(offset) + 48'(LINE_BYTES * k);
        expected_lines.push_back(line);
      end
    end else begin
      for (int e = 0; e < load.vl; e++) begin
        start = load_address(load, 0, e, 0);
        line.address = {start[47:6], 6'd0};
        expected_lines.push_back(line);
        if (int'(start[5:0]) + segment > LINE_BYTES) begin
          line.address = line.address + 48'(LINE_BYTES);
          expected_lines.push_back(line);
        end
      end
    end
  endtask

  // footprint of a load in the register file
  task automatic claim_footprint(load_t load);
    int w;
    int d;
    int register;
    int byte_index;
    w = 1 << load.eew;
    for (int f = 0; f < load.fields; f++) begin
      for (int e = 0; e < load.vl; e++) begin
        for (int i = 0; i < w; i++) begin
          d = e * w + i;
          register = load.vd + (f << load.emul) + d / LINE_BYTES;
          byte_index = d % LINE_BYTES;
          footprint_value[load.id][register][byte_index] = memory_byte(load_address(load, f, e, i));
          footprint_enable[load.id][register][byte_index] = 1;
          owners[register][byte_index]++;
        end
      end
    end
  endtask

  task automatic release_footprint(load_t load, bit check);
    int last;
    bit reported;
    reported = 0;
    last = load.vd + (load.fields << load.emul);
    for (int register = load.vd; register < last; register++) begin
      for (int b = 0; b < lane_count; b++) begin
        if (footprint_enable[load.id][register][b]) begin
          footprint_enable[load.id][register][b] = 0;
          owners[register][b]--;
          golden[register][b] = footprint_value[load.id][register][b];
          if (check && owners[register][b] == 0 && vrf[register][b] != golden[register][b] && !reported) begin
            fail($sformatf("load %0d completed with register %0d byte %0d = %h, expected %h",
                           load.id, register, b, vrf[register][b], golden[register][b]));
            reported = 1;
          end
        end
      end
    end
  endtask

  // vclk reset of the block and of its neighbours
  task automatic reset_vclk_models();
    bit known;
    for (int register = 0; register < register_count; register++) begin
      for (int b = 0; b < lane_count; b++) begin
        if (owners[register][b] != 0 && vrf[register][b] != golden[register][b]) begin
          known = 0;
          foreach (flight_order[k]) begin
            if (footprint_enable[flight_order[k]][register][b] && footprint_value[flight_order[k]][register][b] == vrf[register][b]) known = 1;
          end
          if (!known) fail($sformatf("register %0d byte %0d holds a value of no load at the vclk reset", register, b));
        end
        golden[register][b] = vrf[register][b];
        owners[register][b] = 0;
      end
    end
    foreach (flight_order[k]) begin
      for (int register = 0; register < register_count; register++) begin
        for (int b = 0; b < lane_count; b++) footprint_enable[flight_order[k]][register][b] = 0;
      end
    end
    for (int id = 0; id < id_count; id++) id_busy[id] = 0;
    if (offer_valid) id_busy[offer.id] = 1;
    flight_order.delete();
    credits = QUEUE_DEPTH;
    expected_lines.delete();
    for (int tag = 0; tag < slot_count; tag++) tag_busy[tag] = 0;
    fill_waiting.delete();
    load_outstanding.delete();
    request_waiting = 0;
    fill_offer = 0;
    seen_lines = 0;
    seen_completions = 0;
    seen_writes = 0;
    cycles_out_of_reset = 0;
    reset_epoch++;
    partition_value = 128;
    partition_other = -1;
    enable_value = 1;
    enable_other = -1;
    if (host_write_busy && host_write_address == PARTITION) partition_other = host_write_stored;
    if (host_write_busy && host_write_address == STRIDED_ENABLE) enable_other = host_write_stored;
  endtask

  task automatic check_quiet_ports();
    if (vi_req_ready !== 1'b0) fail("vi_req_ready high in vclk reset");
    if (vi_cpl_valid !== 1'b0) fail("vi_cpl_valid high in vclk reset");
    if (vi_credit !== 1'b0) fail("vi_credit high in vclk reset");
    if (l1_req_valid !== 1'b0) fail("l1_req_valid high in vclk reset");
    if (l1_fill_ready !== 1'b0) fail("l1_fill_ready high in vclk reset");
    if (vrf0_wr_valid !== 1'b0) fail("vrf0_wr_valid high in vclk reset");
    if (vrf1_wr_valid !== 1'b0) fail("vrf1_wr_valid high in vclk reset");
  endtask

  // vrf write ports
  task automatic check_write(int port, logic [4:0] register, logic [511:0] data, logic [63:0] enable);
    logic [7:0] value;
    bit matched;
    bit reported;
    reported = 0;
    for (int b = 0; b < lane_count; b++) begin
      if (enable[b]) begin
        value = data[8*b +: 8];
        if (owners[register][b] == 0) begin
          if (!reported) fail($sformatf("port %0d writes register %0d byte %0d, which no load in flight owns", port, register, b));
          reported = 1;
        end else begin
          matched = 0;
          foreach (flight_order[k]) begin
            if (footprint_enable[flight_order[k]][register][b] && footprint_value[flight_order[k]][register][b] == value) matched = 1;
          end
          if (!matched && !reported) begin
            fail($sformatf("port %0d writes register %0d byte %0d = %h, the value of no load in flight", port, register, b, value));
            reported = 1;
          end
        end
        vrf[register][b] = value;
      end
    end
    seen_writes++;
    total_writes++;
    last_progress = cycle;
    if (measuring && measure_first_write < 0) measure_first_write = cycle;
    if (measuring) measure_last_write = cycle;
    if (last_fill_cycle >= 0 && first_write_after_fill < 0) first_write_after_fill = cycle;
  endtask

  task automatic complete_load();
    load_t load;
    int id;
    if (flight_order.size() == 0) begin
      fail($sformatf("completion of id %0d with no load in flight", vi_cpl_id));
      return;
    end
    id = flight_order.pop_front();
    load = flight[id];
    if (vi_cpl_id != 5'(id) || vi_cpl_err != load.error) begin
      fail($sformatf("completion id %0d err %0d, expected id %0d err %0d", vi_cpl_id, vi_cpl_err, id, load.error));
    end
    release_footprint(load, 1);
    id_busy[id] = 0;
    seen_completions++;
    total_completions++;
    last_progress = cycle;
  endtask

  task automatic accept_offer();
    load_t load;
    load = offer;
    offer_valid = 0;
    credits--;
    if (credits < 0) fail("load accepted with all queue entries taken");
    if (load.strided && enable_other >= 0) fail("strided load accepted while the strided enable is uncertain");
    load.number = accepted++;
    load.error = load.strided && enable_value == 0;
    flight[load.id] = load;
    flight_order.push_back(load.id);
    if (load.vl != 0 && !load.error) begin
      claim_footprint(load);
      push_lines(load);
    end
    last_progress = cycle;
  endtask

  // l1 request and fill
  task automatic request_edge();
    line_t line;
    int count;
    if (!l1_req_valid) begin
      if (request_waiting) fail("l1_req_valid fell before the request was accepted");
      request_waiting = 0;
      return;
    end
    if (l1_req_addr[5:0] != 6'd0) fail($sformatf("l1 request %h is not line-aligned", l1_req_addr));
    if (request_waiting) begin
      if (l1_req_addr != request_address || l1_req_tag != request_tag) fail("l1 request changed before it was accepted");
    end else if (tag_busy[l1_req_tag]) begin
      fail($sformatf("l1 request tag %0d is already outstanding", l1_req_tag));
    end
    if (expected_lines.size() == 0) begin
      fail($sformatf("l1 request %h that no load needs", l1_req_addr));
      request_waiting = !l1_req_ready;
      request_address = l1_req_addr;
      request_tag = l1_req_tag;
      return;
    end
    line = expected_lines[0];
    count = 1;
    if (load_outstanding.exists(line.number)) count += load_outstanding[line.number];
    if (count > partition_bound) fail($sformatf("load holds %0d line requests, partition %0d", count, partition_bound));
    if (l1_req_ready) begin
      void'(expected_lines.pop_front());
      if (l1_req_addr != line.address) fail($sformatf("l1 request %h, expected %h", l1_req_addr, line.address));
      tag_busy[l1_req_tag] = 1;
      tag_line[l1_req_tag] = line;
      tag_due[l1_req_tag] = cycle + random_range(l1_latency_min, l1_latency_max);
      fill_waiting.push_back(int'(l1_req_tag));
      load_outstanding[line.number] = count;
      request_waiting = 0;
      request_cycles.push_back(cycle);
      last_progress = cycle;
    end else begin
      request_waiting = 1;
      request_address = l1_req_addr;
      request_tag = l1_req_tag;
    end
  endtask

  task automatic fill_edge();
    line_t line;
    if (!(fill_offer && l1_fill_valid && l1_fill_ready)) return;
    line = tag_line[fill_tag];
    tag_busy[fill_tag] = 0;
    foreach (fill_waiting[k]) begin
      if (fill_waiting[k] == fill_tag) begin
        fill_waiting.delete(k);
        break;
      end
    end
    load_outstanding[line.number]--;
    fill_offer = 0;
    seen_lines++;
    total_lines++;
    last_progress = cycle;
    last_fill_cycle = cycle;
    first_write_after_fill = -1;
    if (measuring) begin
      if (measure_first_fill < 0) measure_first_fill = cycle;
      measure_picks += line.picks;
    end
  endtask

  task automatic refresh_partition_bound();
    int possible;
    possible = partition_value;
    if (partition_other > possible) possible = partition_other;
    if (host_write_busy && host_write_address == PARTITION && host_write_stored > possible) possible = host_write_stored;
    if (flight_order.size() == 0) partition_bound = possible;
    else if (possible > partition_bound) partition_bound = possible;
  endtask

  task automatic vclk_edge();
    bit settled;
    cycle++;
    if (!vclk_started) return;
    if (!vrst_n) begin
      check_quiet_ports();
      if (!vclk_in_reset) reset_vclk_models();
      vclk_in_reset = 1;
      edges_since_release = 0;
      last_progress = cycle;
      return;
    end
    vclk_in_reset = 0;
    edges_since_release++;
    cycles_out_of_reset++;
    total_cycles++;
    settled = edges_since_release > READY_EDGE;

    // both readies rise at the third edge after the release at the latest, so they are seen from the fourth
    if (settled && l1_fill_ready !== 1'b1) fail("l1_fill_ready low out of reset");
    if (settled && credits > 0 && vi_req_ready !== 1'b1) fail($sformatf("vi_req_ready low with %0d credits", credits));

    // vrf writes, then completion in the same cycle
    if (vrf0_wr_valid && vrf1_wr_valid && vrf0_wr_reg == vrf1_wr_reg) fail($sformatf("both ports write register %0d", vrf0_wr_reg));
    if (vrf0_wr_valid) check_write(0, vrf0_wr_reg, vrf0_wr_data, vrf0_wr_be);
    if (vrf1_wr_valid) check_write(1, vrf1_wr_reg, vrf1_wr_data, vrf1_wr_be);
    if (vi_cpl_valid) complete_load();

    // credits and loads
    if (vi_credit) begin
      credits++;
      last_progress = cycle;
      if (credits > QUEUE_DEPTH) fail($sformatf("more than %0d credits returned", QUEUE_DEPTH));
    end
    if (vi_req_valid && vi_req_ready) accept_offer();

    request_edge();
    fill_edge();
    refresh_partition_bound();

    if ((flight_order.size() != 0 || offer_valid) && cycle - last_progress > STALL_LIMIT) begin
      fail("no progress with loads in flight");
      last_progress = cycle;
    end
  endtask

  // inputs for the next vclk cycle
  task automatic plan_vclk();
    int free_id;
    int start;
    int due [$];
    if (!offer_valid && script.size() != 0 && (credits > 0 || chance(issue_eager_pct)) && !chance(issue_gap_pct)) begin
      free_id = -1;
      start = random_below(IDS);
      for (int k = 0; k < id_count; k++) begin
        if (free_id < 0 && !id_busy[(start + k) % IDS]) free_id = (start + k) % IDS;
      end
      if (free_id >= 0) begin
        offer = script.pop_front();
        if (strided_hold && offer.strided) offer.strided = 0;
        offer.id = free_id;
        id_busy[free_id] = 1;
        offer_valid = 1;
      end
    end

    request_ready_next = chance(l1_ready_pct);

    if (!fill_offer && !vclk_in_reset && fill_waiting.size() != 0 && !chance(fill_gap_pct)) begin
      if (!l1_reorder) begin
        if (tag_due[fill_waiting[0]] <= cycle + 1) begin
          fill_offer = 1;
          fill_tag = fill_waiting[0];
        end
      end else begin
        foreach (fill_waiting[k]) begin
          if (tag_due[fill_waiting[k]] <= cycle + 1) due.push_back(fill_waiting[k]);
        end
        if (due.size() != 0) begin
          fill_offer = 1;
          fill_tag = due[random_below(due.size())];
        end
      end
    end
  endtask

  task automatic drive_vclk();
    vi_req_valid = offer_valid;
    if (offer_valid) begin
      vi_req_base = offer.base;
      vi_req_stride = offer.stride;
      vi_req_nf = 3'(offer.fields - 1);
      vi_req_eew = 2'(offer.eew);
      vi_req_emul = 2'(offer.emul);
      vi_req_vl = 10'(offer.vl);
      vi_req_vd = 5'(offer.vd);
      vi_req_strided = offer.strided;
      vi_req_id = 5'(offer.id);
    end else begin
      vi_req_base = {random_word()[15:0], random_word()};
      vi_req_stride = random_word();
      {vi_req_nf, vi_req_eew, vi_req_emul, vi_req_vl, vi_req_vd, vi_req_strided, vi_req_id} = 28'(random_word());
    end
    l1_req_ready = request_ready_next;

    // offers held through a vclk reset, which the block must not take
    if (vclk_in_reset) begin
      l1_req_ready = 1;
      l1_fill_valid = 1;
      l1_fill_tag = 7'(random_word());
    end else if (fill_offer) begin
      l1_fill_valid = 1;
      l1_fill_tag = 7'(fill_tag);
      l1_fill_data = line_data(tag_line[fill_tag].address);
    end else begin
      l1_fill_valid = 0;
      l1_fill_tag = 7'(random_word());
      for (int k = 0; k < lane_count / 4; k++) l1_fill_data[32*k +: 32] = random_word();
    end
  endtask

  // register port monitor
  always @(posedge cfgclk) begin
    if (cfg_started) begin
      if (!cfgrst_n) begin
        if (cfg_ack !== 1'b0) fail("cfg_ack high in cfgclk reset");
        cfg_quiet_edges = 0;
        cfg_ack_before = 0;
        cfg_req_before = 0;
      end else begin
        if (cfg_ack && !cfg_ack_before && !cfg_req) fail("cfg_ack rose with no request");
        if (cfg_ack_before && !cfg_ack && cfg_req && cfg_req_before) fail("cfg_ack fell while cfg_req was high");
        if (cfg_ack_before && cfg_ack && cfg_rdata != cfg_rdata_before) fail("cfg_rdata changed while cfg_ack was high");
        cfg_quiet_edges++;
        cfg_ack_before = cfg_ack;
        cfg_req_before = cfg_req;
        cfg_rdata_before = cfg_rdata;
      end
    end
  end

  // a read that meets a vclk reset may return the value from before the reset
  function automatic bit register_ok(logic [31:0] value, int current, int other, int earlier, int earlier_other, bit same_epoch);
    if (value == 32'(current) || (other >= 0 && value == 32'(other))) return 1;
    if (same_epoch) return 0;
    return value == 32'(earlier) || (earlier_other >= 0 && value == 32'(earlier_other));
  endfunction

  function automatic bit counter_ok(int value, int low, int high, int low_total, int high_total, bit same_epoch);
    int limit;
    if (same_epoch) return value >= low && value <= high;
    limit = low + (high_total - low_total);
    if (high > limit) limit = high;
    return value >= 0 && value <= limit;
  endfunction

  task automatic check_read(logic [7:0] address, logic [31:0] value, counts_t low, counts_t high, counts_t latest);
    bit same;
    int limit;
    same = low.epoch == high.epoch;
    case (address)
      PARTITION: begin
        if (!register_ok(value, partition_value, partition_other, low.partition, low.partition_other, same)) begin
          fail($sformatf("PARTITION reads %0d, expected %0d", value, partition_value));
        end
        if (same) begin
          partition_value = int'(value);
          partition_other = -1;
        end
      end
      STRIDED_ENABLE: begin
        if (!register_ok(value, enable_value, enable_other, low.enable, low.enable_other, same)) begin
          fail($sformatf("STRIDED_ENABLE reads %0d, expected %0d", value, enable_value));
        end
        if (same) begin
          enable_value = int'(value[0]);
          enable_other = -1;
          strided_hold = 0;
        end
      end
      LINES_FETCHED: begin
        if (!counter_ok(int'(value), low.lines, latest.lines, low.total_lines, latest.total_lines, same)) begin
          fail($sformatf("LINES_FETCHED reads %0d, expected %0d to %0d", value, low.lines, latest.lines));
        end
      end
      LOADS_COMPLETED: begin
        if (!counter_ok(int'(value), low.completions, latest.completions, low.total_completions, latest.total_completions, same)) begin
          fail($sformatf("LOADS_COMPLETED reads %0d, expected %0d to %0d", value, low.completions, latest.completions));
        end
      end
      VRF_WRITES: begin
        if (!counter_ok(int'(value), low.writes, latest.writes, low.total_writes, latest.total_writes, same)) begin
          fail($sformatf("VRF_WRITES reads %0d, expected %0d to %0d", value, low.writes, latest.writes));
        end
      end
      HEAD_WAIT_CYCLES: begin
        limit = latest.cycles;
        if (!same && low.cycles + (latest.total_cycles - low.total_cycles) > limit) limit = low.cycles + (latest.total_cycles - low.total_cycles);
        if (int'(value) > limit) fail($sformatf("HEAD_WAIT_CYCLES reads %0d after %0d cycles", value, limit));
        if (same && head_wait_epoch == high.epoch && int'(value) < head_wait_last) fail("HEAD_WAIT_CYCLES went down");
        head_wait_last = int'(value);
        head_wait_epoch = same ? high.epoch : -1;
      end
      default: begin
        if (value != 32'd0) fail($sformatf("unlisted address %h reads %h", address, value));
      end
    endcase
  endtask

  // register port host
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data, input int linger, output logic [31:0] value, output bit done);
    counts_t low;
    counts_t high;
    counts_t one_back;
    counts_t two_back;
    int waited;
    int edges;
    bit same;
    bit quiet;
    value = '0;
    done = 0;
    while (host_busy) @(posedge cfgclk);
    host_busy = 1;
    if ($realtime != host_return_time) @(posedge cfgclk);
    while (!cfgrst_n) @(posedge cfgclk);
    #(INPUT_DELAY);

    // away from both resets the acknowledge is seen five to six cfgclk edges after the request
    quiet = cfg_quiet_edges >= QUIET_CFG_EDGES && vrst_n && edges_since_release >= QUIET_VCLK_EDGES;
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    if (write) begin
      host_write_busy = 1;
      host_write_address = address;
      host_write_stored = stored_value(address, data);
      if (address == PARTITION) partition_other = host_write_stored;
      if (address == STRIDED_ENABLE) enable_other = host_write_stored;
    end
    low = snapshot();
    one_back = low;
    two_back = low;

    // wait for the acknowledge
    edges = 0;
    waited = 0;
    forever begin
      @(posedge cfgclk);
      edges++;
      if (!cfgrst_n) break;
      if (!vrst_n || low.epoch != reset_epoch) quiet = 0;
      if (cfg_ack) begin
        done = 1;
        break;
      end
      waited = vrst_n ? waited + 1 : 0;
      if (quiet && edges >= ACK_EDGES_HIGH) begin
        fail($sformatf("no cfg_ack for address %h %0d cfgclk edges after cfg_req", address, edges));
        break;
      end
      if (waited > ACK_EDGES_AFTER_RESET) begin
        fail($sformatf("no cfg_ack for address %h %0d cfgclk edges after the resets", address, waited));
        break;
      end
      two_back = one_back;
      one_back = snapshot();
    end
    if (done && quiet && edges < ACK_EDGES_LOW) fail($sformatf("cfg_ack after %0d cfgclk edges, expected %0d to %0d", edges, ACK_EDGES_LOW, ACK_EDGES_HIGH));

    if (done) begin
      value = cfg_rdata;
      high = snapshot();
      same = low.epoch == high.epoch;
      if (write && same && address == PARTITION) begin
        partition_value = host_write_stored;
        partition_other = -1;
      end
      if (write && same && address == STRIDED_ENABLE) begin
        enable_value = host_write_stored;
        enable_other = -1;
      end
      // the read data is loaded with the vclk acknowledge, which passes a two-flop synchronizer
      // before cfg_ack, so a counter read returns a count from two cfgclk edges back at the latest
      if (!write) check_read(address, value, low, high, two_back.epoch == high.epoch ? two_back : high);
      for (int k = 0; k < linger && cfgrst_n; k++) @(posedge cfgclk);
    end
    host_write_busy = 0;

    // withdraw the request
    #(INPUT_DELAY);
    cfg_req = 0;
    cfg_we = random_word()[0];
    cfg_addr = 8'(random_word());
    cfg_wdata = random_word();
    waited = 0;
    forever begin
      @(posedge cfgclk);
      if (!cfgrst_n || !cfg_ack) break;
      waited++;
      if (waited > ACK_LIMIT) begin
        fail("cfg_ack stayed high after cfg_req fell");
        break;
      end
    end
    host_return_time = $realtime;
    host_busy = 0;
  endtask

  // every access goes through one host process, so the simulator builds the host once
  task automatic register_call(input bit write, input logic [7:0] address, input logic [31:0] data, input int linger, output logic [31:0] value, output bit done);
    while (call_claimed) @(posedge cfgclk);
    call_claimed = 1;
    call_write = write;
    call_address = address;
    call_data = data;
    call_linger = linger;
    host_call = 1;
    wait (!host_call);
    value = call_value;
    done = call_done;
    call_claimed = 0;
  endtask

  initial begin
    forever begin
      wait (host_call);
      register_access(call_write, call_address, call_data, call_linger, call_value, call_done);
      host_call = 0;
    end
  end

  task automatic register_read(logic [7:0] address, output logic [31:0] value);
    bit done;
    register_call(0, address, '0, 0, value, done);
    if (!done) fail($sformatf("read of %h was not completed", address));
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    bit done;
    if (address == STRIDED_ENABLE) hold_strided();
    register_call(1, address, data, 0, value, done);
    if (!done) fail($sformatf("write of %h was not completed", address));
    release_strided();
  endtask

  // strided loads wait while the strided enable may change
  task automatic hold_strided();
    strided_hold = 1;
    while (offer_valid && offer.strided) @(posedge vclk);
  endtask

  task automatic release_strided();
    if (enable_other < 0) strided_hold = 0;
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address < register_addresses; address++) register_read(8'(address), value);
  endtask

  // background register traffic
  initial begin
    logic [31:0] value;
    int choice;
    logic [7:0] address;
    forever begin
      wait (register_traffic);
      traffic_active = 1;
      choice = random_below(100);
      if (choice < 55) begin
        register_read(8'(random_below(6)), value);
      end else if (choice < 65) begin
        address = 8'(random_range(6, 255));
        register_read(address, value);
      end else if (choice < 82) begin
        if (chance(70)) register_write(PARTITION, random_range(4, 128));
        else if (chance(60)) register_write(PARTITION, chance(50) ? random_range(129, 255) : random_range(0, 3));
        else register_write(PARTITION, {random_word()[31:8], 8'(random_range(1, 128))} | 32'h100);
      end else if (choice < 92) begin
        register_write(STRIDED_ENABLE, chance(75) ? 1 : 0);
      end else begin
        address = 8'(chance(50) ? random_range(2, 5) : random_range(6, 255));
        register_write(address, random_word());
      end
      if (enable_value == 0 && enable_other < 0 && chance(50)) register_write(STRIDED_ENABLE, 1);
      traffic_active = 0;
      repeat (random_below(4)) @(posedge cfgclk);
    end
  end

  // resets
  task automatic assert_vclk_reset();
    #(vclk_period * 0.45);
    vrst_n = 0;
  endtask

  task automatic cfg_reset(int edges);
    @(posedge cfgclk);
    #(CFG_PERIOD * 0.35);
    cfgrst_n = 0;
    repeat (edges) @(posedge cfgclk);
    #(INPUT_DELAY);
    cfgrst_n = 1;
    host_return_time = $realtime;
  endtask

  // With scan_en high every chain shifts scan_in by one flip-flop a cycle of
  // its clock. After a flush of ones longer than any chain, scan_out is low
  // in every form of the block: the RTL ties it low, and in the final netlist
  // every scan stage inverts and every chain has an odd length (Interface
  // specification, Scan). The flush runs inside the reset that starts the
  // run, before any other output is judged, and the synchronous resets that
  // follow clear what it shifted in.
  task automatic flush_scan_chains();
    scan_en = 1;
    scan_in = '1;
    fork
      repeat (FLUSH_VCLK_EDGES) @(posedge vclk);
      repeat (FLUSH_CFGCLK_EDGES) @(posedge cfgclk);
    join
    repeat (4) begin
      @(negedge vclk);
      if (scan_out !== 9'd0) fail($sformatf("scan_out reads %b after a flush of ones, expected all low", scan_out));
    end
    @(posedge vclk);
    #(INPUT_DELAY);
    scan_en = 0;
    scan_in = '0;
    repeat (2) @(posedge cfgclk);
    repeat (2) @(posedge vclk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (script.size() != 0 || offer_valid || flight_order.size() != 0 || fill_waiting.size() != 0) begin
      @(posedge vclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d scripted, %0d in flight", script.size(), flight_order.size()));
        return;
      end
    end
    repeat (6) @(posedge vclk);
  endtask

  task automatic wait_edges(int edges);
    repeat (edges) @(posedge vclk);
  endtask

  task automatic set_l1(int latency_min, int latency_max, bit reorder, int ready_pct, int gap_pct);
    l1_latency_min = latency_min;
    l1_latency_max = latency_max;
    l1_reorder = reorder;
    l1_ready_pct = ready_pct;
    fill_gap_pct = gap_pct;
  endtask

  task automatic set_issue(int gap_pct, int eager_pct);
    issue_gap_pct = gap_pct;
    issue_eager_pct = eager_pct;
  endtask

  task automatic stop_register_traffic();
    register_traffic = 0;
    while (traffic_active || host_busy) @(posedge cfgclk);
  endtask

  task automatic start_measure();
    measuring = 1;
    measure_first_fill = -1;
    measure_first_write = -1;
    measure_last_write = -1;
    measure_picks = 0;
  endtask

  function automatic real measured_rate();
    if (measure_first_fill < 0 || measure_last_write <= measure_first_fill) return 0.0;
    return 100.0 * real'(measure_picks) / real'(measure_last_write - measure_first_fill);
  endfunction

  // a short phase is judged from its first write, so that the fill-to-write latency is left out
  // and one line a cycle gives 100%
  function automatic real write_span_rate();
    if (measure_first_write < 0 || measure_last_write < measure_first_write) return 0.0;
    return 100.0 * real'(measure_picks) / real'(measure_last_write - measure_first_write + 1);
  endfunction

  task automatic final_checks();
    stop_register_traffic();
    wait_idle(200000);
    for (int register = 0; register < register_count; register++) begin
      for (int b = 0; b < lane_count; b++) begin
        if (vrf[register][b] != golden[register][b]) begin
          fail($sformatf("register %0d byte %0d = %h at the end, expected %h", register, b, vrf[register][b], golden[register][b]));
          register = REGISTERS;
          break;
        end
      end
    end
    if (credits != QUEUE_DEPTH) fail($sformatf("%0d credits at the end", credits));
    read_all_registers();
  endtask

  // tests
  task automatic test_fields();
    set_l1(4, 24, 0, 100, 0);
    set_issue(10, 0);
    for (int pass = 0; pass < scaled(2); pass++) begin
      for (int fields = 1; fields <= most_fields; fields++) begin
        for (int eew = 0; eew < width_codes; eew++) begin
          for (int alignment = 0; alignment < alignments; alignment++) begin
            int emul;
            int vl;
            emul = widest_emul(fields);
            vl = longest_vl(eew, emul);
            if (pass > 0) vl = random_range(1, vl);
            script.push_back(make_load(fields, eew, emul, vl, random_base(alignment, eew), 0, 0));
          end
        end
      end
    end
    for (int k = 0; k < scaled(40); k++) script.push_back(random_load(0, 0));
    wait_idle(100000);
  endtask

  task automatic test_strided();
    set_l1(2, 30, 0, 90, 10);
    set_issue(10, 0);
    for (int kind = 0; kind < stride_kinds; kind++) begin
      for (int alignment = 0; alignment < alignments; alignment++) begin
        for (int repeat_index = 0; repeat_index < scaled(2); repeat_index++) begin
          load_t load;
          int fields;
          int eew;
          int emul;
          int segment;
          int longest;
          fields = random_range(1, 8);
          eew = random_below(4);
          emul = random_below(widest_emul(fields) + 1);
          segment = fields << eew;
          longest = longest_vl(eew, emul);
          load = make_load(fields, eew, emul, random_range(1, longest < 40 ? longest : 40), random_base(alignment, eew), 1, 0);
          case (kind)
            0: load.stride = 0;
            1: load.stride = 4096;
            2: load.stride = -4096;
            3: load.stride = 32'h4000_0000 + 32'(LINE_BYTES * random_below(1000));
            4: load.stride = -(32'h3000_0000 + 32'(random_range(1, 999)));
            5: load.stride = segment;
            6: load.stride = -segment;
            7: load.stride = random_range(1, segment);
            8: load.stride = -random_range(1, segment);
            9: load.stride = LINE_BYTES * random_range(1, 3);
            10: load.stride = -(LINE_BYTES * random_range(1, 3));
            default: load.stride = random_stride(fields, eew);
          endcase
          if (alignment == 1 && kind >= 7) load.stride = load.stride & ~32'((1 << eew) - 1);
          if (alignment == 0 && kind >= 7) load.stride = load.stride & ~32'(LINE_BYTES - 1);
          script.push_back(load);
          if (chance(25)) script.push_back(random_load(0, 0));
        end
      end
    end
    script.push_back(make_load(1, 0, 3, 512, random_base(2, 0), 1, 3));
    script.push_back(make_load(1, 0, 3, 512, random_base(0, 0), 1, -32'd64));
    script.push_back(make_load(2, 3, 2, 32, random_base(2, 3), 1, 32'd9));
    wait_idle(100000);
  endtask

  task automatic test_back_to_back();
    real rate;
    int gaps;
    int total;
    logic [31:0] stride;

    // one line a cycle
    set_l1(16, 16, 0, 100, 0);
    set_issue(0, 0);
    request_cycles.delete();
    start_measure();
    total = scaled(300);
    for (int k = 0; k < total; k++) script.push_back(one_line_load(k % 4 != 3));
    wait_idle(20000);
    measuring = 0;
    gaps = 0;
    for (int k = 16; k < request_cycles.size(); k++) begin
      if (request_cycles[k] != request_cycles[k - 1] + 1) gaps++;
    end
    rate = write_span_rate();
    $display("back-to-back one-line loads: %0d requests, %0d gaps", request_cycles.size(), gaps);
    $display("FIGURE back_to_back_rate_pct %0.1f", rate);
    if (request_cycles.size() != total) fail($sformatf("%0d line requests for %0d one-line loads", request_cycles.size(), total));
    if (gaps != 0) fail("back-to-back one-line loads did not get one line request a cycle");
    if (rate < LINE_RATE_LIMIT) fail("back-to-back one-line loads did not retire one line a cycle");

    // consecutive loads that write one register from both ports
    for (int k = 0; k < scaled(40); k++) add_conflict_pair();
    wait_idle(20000);

    // loads with no line, alone
    for (int k = 0; k < scaled(6); k++) begin
      request_cycles.delete();
      stride = random_stride(1, 0);
      script.push_back(make_load(random_range(1, 8), random_below(4), 0, 0, random_base(random_below(4), 0), k % 2, stride));
      wait_idle(2000);
      if (request_cycles.size() != 0) fail("a load with vl = 0 made a line request");
    end

    // loads with no line between one-line loads
    set_l1(16, 16, 0, 100, 0);
    for (int k = 0; k < scaled(120); k++) begin
      if (k % 3 == 1) script.push_back(make_load(random_range(1, 8), random_below(4), 0, 0, random_base(1, 0), chance(50), 64));
      else script.push_back(one_line_load(chance(50)));
    end
    wait_idle(20000);
  endtask

  task automatic test_reorder();
    set_l1(1, 80, 1, 60, 30);
    set_issue(20, 30);
    for (int k = 0; k < scaled(400); k++) script.push_back(random_load(30, 8));
    wait_idle(200000);
    set_l1(1, 6, 1, 25, 60);
    for (int k = 0; k < scaled(60); k++) script.push_back(random_load(30, 5));
    wait_idle(200000);
  endtask

  task automatic fill_random_script(int count);
    for (int k = 0; k < count; k++) script.push_back(random_load(30, 5));
  endtask

  task automatic wait_busy_traffic();
    int waited;
    waited = 0;
    while (!(flight_order.size() >= 3 && fill_waiting.size() >= 2 && credits < QUEUE_DEPTH) && waited < 3000) begin
      @(posedge vclk);
      waited++;
    end
  endtask

  task automatic test_vclk_reset();
    logic [31:0] value;
    bit done;

    set_l1(4, 40, 1, 80, 10);
    set_issue(5, 20);
    fill_random_script(400);

    // reset with a register access waiting on the vclk side
    register_traffic = 1;
    wait_busy_traffic();
    stop_register_traffic();
    fork
      register_call(1, PARTITION, 32'd77, 0, value, done);
    join_none
    wait (cfg_req);
    @(posedge vclk);
    assert_vclk_reset();
    $display("vclk reset with %0d loads in flight, %0d fills outstanding, access pending", flight_order.size(), fill_waiting.size());
    wait_edges(5);
    #(INPUT_DELAY);
    vrst_n = 1;
    wait (!host_busy);
    register_read(PARTITION, value);

    // reset while the acknowledge is held
    register_traffic = 1;
    wait_edges(300);
    wait_busy_traffic();
    stop_register_traffic();
    fork
      register_call(0, LINES_FETCHED, '0, 12, value, done);
    join_none
    wait (cfg_ack);
    @(posedge vclk);
    assert_vclk_reset();
    $display("vclk reset with %0d loads in flight, %0d fills outstanding, acknowledge held", flight_order.size(), fill_waiting.size());
    wait_edges(4);
    #(INPUT_DELAY);
    vrst_n = 1;
    wait (!host_busy);

    // reset with no access, then an access in the first cycle after it
    wait_edges(200);
    wait_busy_traffic();
    @(posedge vclk);
    assert_vclk_reset();
    $display("vclk reset with %0d loads in flight, %0d fills outstanding", flight_order.size(), fill_waiting.size());
    wait_edges(6);
    #(INPUT_DELAY);
    vrst_n = 1;
    host_return_time = -1.0;
    register_write(PARTITION, 32'd33);
    register_read(PARTITION, value);
    register_read(LOADS_COMPLETED, value);

    // reset during a write to the strided enable
    register_traffic = 1;
    wait_edges(400);
    wait_busy_traffic();
    stop_register_traffic();
    hold_strided();
    fork
      register_call(1, STRIDED_ENABLE, 32'd0, 0, value, done);
    join_none
    wait (cfg_req);
    repeat (3) @(posedge vclk);
    assert_vclk_reset();
    wait_edges(4);
    #(INPUT_DELAY);
    vrst_n = 1;
    wait (!host_busy);
    register_read(STRIDED_ENABLE, value);
    release_strided();
    register_write(STRIDED_ENABLE, 1);

    // resets that meet a transfer offered on each port
    register_traffic = 1;
    fill_random_script(scaled(200));
    for (int kind = 0; kind < port_kinds; kind++) begin
      wait_edges(150);
      reset_during_transfer(kind);
    end
    wait_idle(200000);
  endtask

  task automatic reset_during_transfer(int kind);
    bit seen;
    int waited;
    seen = 0;
    waited = 0;
    while (!seen && waited < 5000) begin
      @(posedge vclk);
      #(vclk_period * 0.45);
      case (kind)
        0: seen = vi_req_valid && vi_req_ready;
        1: seen = l1_req_valid && l1_req_ready;
        2: seen = l1_fill_valid && l1_fill_ready;
        3: seen = vrf0_wr_valid || vrf1_wr_valid;
        4: seen = vi_cpl_valid;
        default: seen = vi_credit;
      endcase
      waited++;
    end
    vrst_n = 0;
    $display("vclk reset on port %0d with %0d loads in flight, offered transfer %0d", kind, flight_order.size(), seen);
    wait_edges(4);
    #(INPUT_DELAY);
    vrst_n = 1;
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    bit done;

    // power-up states with a write requested
    set_l1(4, 24, 0, 100, 0);
    power_up_from(STRIDED_ENABLE, 32'd0);
    power_up_from(PARTITION, 32'd21);

    set_l1(4, 40, 1, 80, 10);
    set_issue(5, 10);
    fill_random_script(350);

    // reset with an access waiting for its acknowledge
    register_traffic = 1;
    wait_busy_traffic();
    stop_register_traffic();
    fork
      register_call(1, PARTITION, 32'd21, 0, value, done);
    join_none
    wait (cfg_req);
    cfg_reset(4);
    $display("cfgclk reset with %0d loads in flight", flight_order.size());
    register_read(PARTITION, value);

    // reset while the acknowledge is held
    wait_edges(200);
    fork
      register_call(0, VRF_WRITES, '0, 10, value, done);
    join_none
    wait (cfg_ack);
    cfg_reset(5);
    register_read(VRF_WRITES, value);

    // reset during a write that has been acknowledged
    wait_edges(200);
    fork
      register_call(1, PARTITION, 32'd9, 10, value, done);
    join_none
    wait (cfg_ack);
    @(posedge cfgclk);
    cfg_reset(3);
    register_read(PARTITION, value);
    if (value != 32'd9) fail("an acknowledged write was lost in a cfgclk reset");

    // reset with the host idle, then an access in the first cycle after it
    wait_edges(100);
    cfg_reset(4);
    register_read(LINES_FETCHED, value);

    // reset during a write to the strided enable
    wait_edges(100);
    hold_strided();
    fork
      register_call(1, STRIDED_ENABLE, 32'd0, 0, value, done);
    join_none
    wait (cfg_req);
    #(CFG_PERIOD * 1.3);
    cfg_reset(4);
    register_read(STRIDED_ENABLE, value);
    release_strided();
    register_write(STRIDED_ENABLE, 1);
    register_traffic = 1;
    wait_idle(200000);
  endtask

  // The register port's state at power-up, with a write request in the hold registers and cfgclk
  // not yet running, is reached from the ports. The vclk side is held in reset while the request is
  // loaded, then the cfgclk reset asserts and cfgclk stops.
  task automatic power_up_from(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;

    wait_edges(20);
    assert_vclk_reset();
    @(posedge cfgclk);
    #(INPUT_DELAY);
    cfg_req = 1;
    cfg_we = 1;
    cfg_addr = address;
    cfg_wdata = data;
    @(posedge cfgclk);
    #(INPUT_DELAY);
    cfgrst_n = 0;
    cfg_req = 0;
    cfgclk_stopped = 1;

    // the vclk reset ends, and cfgclk starts only after the vclk side has left its reset
    wait_edges(3);
    #(INPUT_DELAY);
    vrst_n = 1;
    wait_edges(20);
    cfgclk_stopped = 0;
    repeat (4) @(posedge cfgclk);
    #(INPUT_DELAY);
    cfgrst_n = 1;
    host_return_time = $realtime;

    // no access was made, so both registers hold their reset values
    register_read(STRIDED_ENABLE, value);
    register_read(PARTITION, value);
    script.push_back(make_load(2, 2, 0, 8, random_base(0, 2), 1, 32'd64));
    wait_idle(5000);
    if (enable_value != 1 || partition_value != 128) fail("a register changed at power-up with no request");
  endtask

  task automatic quiet_head_wait(load_t load, int latency, int expected_lines);
    logic [31:0] value;
    int previous;
    int waited_for;
    set_l1(latency, latency, 0, 100, 0);
    register_read(HEAD_WAIT_CYCLES, value);
    previous = int'(value);
    request_cycles.delete();
    script.push_back(load);
    wait_idle(5000);
    register_read(HEAD_WAIT_CYCLES, value);
    waited_for = int'(value) - previous;
    if (request_cycles.size() != expected_lines) fail($sformatf("%0d line requests, expected %0d", request_cycles.size(), expected_lines));
    if (expected_lines == 0 && waited_for != 0) fail($sformatf("HEAD_WAIT_CYCLES counted %0d for a load with no line", waited_for));
    // the slot is allocated before its request leaves the request slice and marked filled
    // after the fill, so the count may exceed the l1 latency by a few cycles
    if (expected_lines == 1 && (waited_for < latency || waited_for > latency + 8)) begin
      fail($sformatf("HEAD_WAIT_CYCLES counted %0d for one fill after %0d cycles", waited_for, latency));
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unlisted [$];
    int partitions [$];

    // reset values
    set_issue(0, 0);
    read_all_registers();
    if (head_wait_last != 0) fail("HEAD_WAIT_CYCLES is not 0 after reset");

    // unlisted and read-only addresses
    unlisted = '{8'h06, 8'h07, 8'h08, 8'h09, 8'h0F, 8'h10, 8'h20, 8'h40, 8'h80, 8'hFF, 8'h81, 8'h42, 8'h24, 8'h12};
    foreach (unlisted[k]) register_read(unlisted[k], value);
    foreach (unlisted[k]) register_write(unlisted[k], random_word());
    for (int address = 2; address < register_addresses; address++) register_write(8'(address), 32'hFFFF_FFFF);
    read_all_registers();

    // partition values
    partitions = '{0, 1, 2, 64, 127, 128, 129, 200, 255, 3, 32'h105, 32'h180, 32'h1_0000, 32'h8000_0040, 32'h7FFF_FF01, 5};
    foreach (partitions[k]) begin
      register_write(PARTITION, partitions[k]);
      register_read(PARTITION, value);
    end
    register_write(PARTITION, 32'hFFFF_FF00);
    register_read(PARTITION, value);
    register_write(STRIDED_ENABLE, 32'hFFFF_FFFE);
    register_read(STRIDED_ENABLE, value);
    register_write(STRIDED_ENABLE, 32'h0000_0003);
    register_read(STRIDED_ENABLE, value);
    read_all_registers();

    // head wait counter on a quiet block
    quiet_head_wait(make_load(1, 3, 0, 8, random_base(0, 3), 0, 0), 20, 1);
    quiet_head_wait(make_load(2, 0, 0, 5, random_base(0, 0) + 48'(random_range(1, LINE_BYTES - 10)), 0, 0), 7, 1);
    quiet_head_wait(make_load(3, 1, 0, 0, random_base(0, 1), 0, 0), 7, 0);
    read_all_registers();

    // the partition limits the lines a load holds
    partitions = '{1, 2, 3, 7};
    foreach (partitions[k]) begin
      register_write(PARTITION, partitions[k]);
      set_l1(24, 24, 0, 100, 0);
      for (int n = 0; n < scaled(6); n++) script.push_back(make_load(1, 0, 3, 512, random_base(2, 0), 0, 0));
      script.push_back(make_load(1, 0, 3, 60, random_base(2, 0), 1, 32'd100));
      script.push_back(make_load(2, 3, 2, 32, random_base(1, 3), 1, -32'd60));
      wait_idle(50000);
    end
    set_l1(20, 40, 1, 100, 0);
    for (int n = 0; n < scaled(30); n++) script.push_back(make_load(1, 0, 3, 512, random_base(2, 0), 0, 0));
    register_write(PARTITION, 2);
    wait_edges(300);
    register_write(PARTITION, 6);
    wait_edges(300);
    register_write(PARTITION, 1);
    wait_edges(200);
    register_write(PARTITION, 128);
    wait_idle(50000);

    // refused strided loads
    register_write(STRIDED_ENABLE, 0);
    set_l1(2, 20, 1, 100, 0);
    for (int n = 0; n < scaled(40); n++) script.push_back(random_load(60, 15));
    wait_idle(50000);
    register_write(STRIDED_ENABLE, 1);
    for (int n = 0; n < scaled(20); n++) script.push_back(random_load(60, 10));
    wait_idle(50000);

    // counters while they count
    register_traffic = 1;
    set_issue(10, 10);
    fill_random_script(100);
    wait_idle(100000);
    stop_register_traffic();
    read_all_registers();
  endtask

  task automatic measure_phase(string name, int limit, bit short_phase);
    real rate;
    wait_idle(limit);
    measuring = 0;
    rate = short_phase ? write_span_rate() : measured_rate();
    $display("FIGURE %s %0.1f", name, rate);
    if (rate < LINE_RATE_LIMIT) fail($sformatf("%s is %0.1f, below %0.0f", name, rate, LINE_RATE_LIMIT));
  endtask

  task automatic test_workload();
    set_l1(16, 16, 0, 100, 0);
    set_issue(0, 0);

    // sustained mix
    start_measure();
    for (int pass = 0; pass < scaled(6); pass++) begin
      for (int fields = 1; fields <= most_fields; fields++) begin
        for (int eew = 0; eew < width_codes; eew++) begin
          int emul;
          emul = random_below(widest_emul(fields) + 1);
          script.push_back(make_load(fields, eew, emul, random_vl(eew, emul, 0), random_base(pass % 2 == 0 ? 0 : random_range(1, 2), eew), 0, 0));
          if (chance(30)) script.push_back(random_load(100, 0));
        end
      end
    end
    for (int k = script.size() - 1; k > 0; k--) begin
      int other;
      load_t swap;
      other = random_below(k + 1);
      swap = script[k];
      script[k] = script[other];
      script[other] = swap;
    end
    measure_phase("line_rate_pct", 200000, 0);

    // short unaligned loads of each field count
    for (int fields = 1; fields <= most_fields; fields++) begin
      int picks;
      start_measure();
      picks = 0;
      while (picks < 240) begin
        load_t load;
        load = short_load(fields);
        script.push_back(load);
        picks += ((fields + 1) / 2) * ((int'(load.base[5:0]) + load.vl * (fields << load.eew) + LINE_BYTES - 1) / LINE_BYTES);
      end
      measure_phase($sformatf("line_rate_nf%0d_pct", fields), 50000, 1);
    end
  endtask

  task automatic test_latency();
    int worst;
    int latency;
    set_issue(0, 0);
    worst = 0;
    for (int k = 0; k < scaled(10); k++) begin
      load_t load;
      int fields;
      int eew;
      fields = 1 + k % most_fields;
      eew = random_below(width_codes);
      load = make_load(fields, eew, 0, 1, random_base(0, eew), 0, 0);
      load.base[5:0] = 6'(random_below(LINE_BYTES - (fields << eew) + 1));
      set_l1(3 + k, 3 + k, 0, 100, 0);
      wait_edges(20);
      last_fill_cycle = -1;
      first_write_after_fill = -1;
      script.push_back(load);
      wait_idle(5000);
      latency = first_write_after_fill - last_fill_cycle;
      if (last_fill_cycle < 0 || first_write_after_fill < 0) fail("no fill or no write in the latency run");
      if (latency > worst) worst = latency;
    end
    quiet_head_wait(make_load(1, 3, 0, 8, random_base(0, 3), 0, 0), 16, 1);
    $display("FIGURE fill_to_write_cycles %0d", worst);
    if (worst > FILL_TO_WRITE_LIMIT) fail($sformatf("fill to write takes %0d cycles, above %0d", worst, FILL_TO_WRITE_LIMIT));
  endtask

  task automatic test_random();
    int phases;
    register_traffic = 1;
    phases = scaled(6);
    for (int phase = 0; phase < phases; phase++) begin
      case (random_below(4))
        0: set_l1(16, 16, 0, 100, 0);
        1: set_l1(1, 60, 1, 70, 20);
        2: set_l1(1, 4, 1, 40, 50);
        default: set_l1(5, 30, 0, 90, 5);
      endcase
      set_issue(random_below(40), random_below(50));
      for (int k = 0; k < scaled(100); k++) begin
        if (chance(8)) add_conflict_pair();
        else script.push_back(random_load(35, 6));
      end
      wait_idle(200000);
    end
  endtask

  // clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", vclk_period)) vclk_period = 1.219;
    period_ps = $rtoi(vclk_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      vclk = 1;
      #(real'(high_ps) / 1000.0);
      vclk = 0;
    end
  end

  initial begin
    #1.37;
    forever begin
      cfgclk = 1;
      #(CFG_PERIOD / 2.0);
      cfgclk = 0;
      #(CFG_PERIOD / 2.0);
      if (cfgclk_stopped) wait (!cfgclk_stopped);
    end
  end

  // vclk side of the bench
  initial begin
    forever begin
      @(posedge vclk);
      vclk_edge();
      plan_vclk();
      #(INPUT_DELAY);
      drive_vclk();
    end
  end

  initial begin
    #(WATCHDOG);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    logic [63:0] name_hash;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scale=%d", scale)) scale = 1;
    name_hash = 64'hCBF29CE484222325;
    for (int k = 0; k < test_name.len(); k++) name_hash = (name_hash ^ 64'(test_name.getc(k))) * 64'h100000001B3;
    random_state = name_hash ^ (64'(seed) * 64'h9E3779B97F4A7C15) ^ 64'h2545F4914F6CDD1D;
    memory_seed = {random_word(), random_word()};
    for (int register = 0; register < register_count; register++) begin
      for (int b = 0; b < lane_count; b++) begin
        vrf[register][b] = 8'(random_word());
        golden[register][b] = vrf[register][b];
        owners[register][b] = 0;
        for (int id = 0; id < id_count; id++) footprint_enable[id][register][b] = 0;
      end
    end
    for (int id = 0; id < id_count; id++) id_busy[id] = 0;
    for (int tag = 0; tag < slot_count; tag++) tag_busy[tag] = 0;

    // both resets at the start
    #1.0;
    vrst_n = 0;
    cfgrst_n = 0;
    if (test_name == "vclk_reset") flush_scan_chains();
    vclk_started = 1;
    cfg_started = 1;
    repeat (4) @(posedge cfgclk);
    #(INPUT_DELAY);
    cfgrst_n = 1;
    @(posedge vclk);
    #(INPUT_DELAY);
    vrst_n = 1;
    wait_edges(2);

    $display("test %s seed %0d vclk %0d ps", test_name, seed, $rtoi(vclk_period * 1000.0 + 0.5));
    case (test_name)
      "fields": test_fields();
      "strided": test_strided();
      "back_to_back": test_back_to_back();
      "reorder": test_reorder();
      "vclk_reset": test_vclk_reset();
      "cfgclk_reset": test_cfg_reset();
      "registers": test_registers();
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks();
    $display("%0d loads, %0d lines, %0d writes, %0d cycles", accepted, total_lines, total_writes, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
