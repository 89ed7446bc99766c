Release 1.2, bench and model: a write to a status counter clears it at the
vclk edge of the access, and a count in that cycle is lost. The bench models
the clear in its counter checks and tests it in its registers, vclk_reset and
cfgclk_reset runs. Applied by make (eco/clear.mk) to copies in build/clear/src.

diff -ruN a/model/vlu_model.py b/model/vlu_model.py
--- a/model/vlu_model.py
+++ b/model/vlu_model.py
@@ -8,6 +8,12 @@
 COMPLETION_DELAY = 1
 PARTITION = 0x00
 STRIDED_ENABLE = 0x01
+LINES_FETCHED = 0x02
+LOADS_COMPLETED = 0x03
+VRF_WRITES = 0x04
+HEAD_WAIT_CYCLES = 0x05
+COUNTERS = (LINES_FETCHED, LOADS_COMPLETED, VRF_WRITES, HEAD_WAIT_CYCLES)
+COUNTER_MASK = (1 << 32) - 1
 SLOTS = 128
 
 
@@ -176,7 +182,9 @@
 
 
 def register_reset():
-    return {PARTITION: SLOTS, STRIDED_ENABLE: 1}
+    registers = {PARTITION: SLOTS, STRIDED_ENABLE: 1}
+    registers.update({address: 0 for address in COUNTERS})
+    return registers
 
 
 def register_write(registers, address, data):
@@ -185,6 +193,24 @@
         registers[PARTITION] = SLOTS if data == 0 or data > SLOTS else data
     elif address == STRIDED_ENABLE:
         registers[STRIDED_ENABLE] = data & 1
+    elif address in COUNTERS:
+        registers[address] = 0
+
+
+def register_edge(registers, counts, access=None):
+    # counts maps a counter's address to its increment at this edge, and access is
+    # (write, address, data). A read and a write alike return the register's value
+    # from before the edge, 0 for an unlisted address.
+    value = None
+    if access is not None:
+        write, address, data = access
+        value = registers.get(address, 0)
+    for counter in COUNTERS:
+        registers[counter] = (registers[counter] + counts.get(counter, 0)) & COUNTER_MASK
+    # a write to a counter clears it whatever the data, and the count of its edge is lost
+    if access is not None and write:
+        register_write(registers, address, data)
+    return value
 
 
 def field_window(load, descriptor, f):
@@ -461,6 +487,33 @@
     if registers[STRIDED_ENABLE] != 0:
         raise AssertionError("STRIDED_ENABLE takes a bit other than bit 0")
 
+    # counters, their clear and the value an access returns
+    registers = register_reset()
+    for _ in range(5):
+        register_edge(registers, {LINES_FETCHED: 1, LOADS_COMPLETED: 1, VRF_WRITES: 2, HEAD_WAIT_CYCLES: 1})
+    counts = {address: registers[address] for address in COUNTERS}
+    for address in COUNTERS:
+        value = register_edge(registers, {address: 1}, (True, address, 0xFFFFFFFF))
+        if value != counts[address] or registers[address] != 0:
+            raise AssertionError(f"a clear of {address:#x} in a counting cycle returns {value} and leaves {registers[address]}")
+        for other in COUNTERS:
+            if other != address and registers[other] != counts[other]:
+                raise AssertionError(f"a clear of {address:#x} moves {other:#x}")
+        register_edge(registers, {address: 1})
+        if register_edge(registers, {}, (False, address, 0)) != 1:
+            raise AssertionError(f"{address:#x} does not count from its clearing edge")
+        counts[address] = 1
+    for address in (PARTITION, STRIDED_ENABLE, 0x06, 0x82, 0xFF):
+        value = register_edge(registers, {}, (True, address, 1))
+        if address > STRIDED_ENABLE and value != 0:
+            raise AssertionError(f"a write to unlisted {address:#x} returns {value}")
+        if any(registers[counter] != counts[counter] for counter in COUNTERS):
+            raise AssertionError(f"a write to {address:#x} moves a counter")
+    registers[VRF_WRITES] = COUNTER_MASK
+    register_edge(registers, {VRF_WRITES: 2})
+    if registers[VRF_WRITES] != 1:
+        raise AssertionError("VRF_WRITES does not wrap at 32 bits")
+
 
 def check_spec_claims(rng, memory):
     # loads of one or two fields that share no register with the load before them never hold
diff -ruN a/tb/vlu_tb.sv b/tb/vlu_tb.sv
--- a/tb/vlu_tb.sv
+++ b/tb/vlu_tb.sv
@@ -149,6 +149,7 @@
 
   typedef struct {
     int epoch;
+    int cycle;
     int lines;
     int completions;
     int writes;
@@ -175,6 +176,7 @@
   int alignments = 3;
   int stride_kinds = 12;
   int port_kinds = 6;
+  int counter_count = 4;
   int scale = 1;
 
   string test_name;
@@ -281,6 +283,21 @@
   bit cfg_req_before = 0;
   logic [31:0] cfg_rdata_before;
 
+  // A counter reads its count less the count at its clearing edge, which lies from clear_low to
+  // clear_high. The arrays follow the counter addresses.
+  string counter_names [4] = '{"LINES_FETCHED", "LOADS_COMPLETED", "VRF_WRITES", "HEAD_WAIT_CYCLES"};
+  int clear_low [4];
+  int clear_high [4];
+  bit clear_open [4];
+  counts_t access_low;
+  counts_t access_high;
+
+  // counts at each vclk edge, kept while a clear test records them
+  bit recording = 0;
+  int lines_at [int];
+  int completions_at [int];
+  int writes_at [int];
+
   function automatic void fail(string message);
     errors++;
     $display("BENCH FAIL cycle %0d: %s", cycle, message);
@@ -356,6 +373,7 @@
   function automatic counts_t snapshot();
     counts_t counts;
     counts.epoch = reset_epoch;
+    counts.cycle = cycle;
     counts.lines = seen_lines;
     counts.completions = seen_completions;
     counts.writes = seen_writes;
@@ -371,6 +389,21 @@
     return counts;
   endfunction
 
+  function automatic int counter_index(logic [7:0] address);
+    if (address >= LINES_FETCHED && address <= HEAD_WAIT_CYCLES) return int'(address - LINES_FETCHED);
+    return -1;
+  endfunction
+
+  // head wait cycles are bounded by the cycles out of reset
+  function automatic int counted(counts_t counts, int index);
+    case (index)
+      0: return counts.lines;
+      1: return counts.completions;
+      2: return counts.writes;
+      default: return counts.cycles;
+    endcase
+  endfunction
+
   // load shapes
   function automatic int widest_emul(int fields);
     if (fields == 1) return 3;
@@ -629,6 +662,10 @@
     seen_writes = 0;
     cycles_out_of_reset = 0;
     reset_epoch++;
+    for (int index = 0; index < counter_count; index++) begin
+      clear_low[index] = 0;
+      clear_high[index] = 0;
+    end
     partition_value = 128;
     partition_other = -1;
     enable_value = 1;
@@ -833,6 +870,12 @@
     fill_edge();
     refresh_partition_bound();
 
+    if (recording) begin
+      lines_at[cycle] = total_lines;
+      completions_at[cycle] = total_completions;
+      writes_at[cycle] = total_writes;
+    end
+
     if ((flight_order.size() != 0 || offer_valid) && cycle - last_progress > STALL_LIMIT) begin
       fail("no progress with loads in flight");
       last_progress = cycle;
@@ -974,22 +1017,22 @@
         end
       end
       LINES_FETCHED: begin
-        if (!counter_ok(int'(value), low.lines, latest.lines, low.total_lines, latest.total_lines, same)) begin
-          fail($sformatf("LINES_FETCHED reads %0d, expected %0d to %0d", value, low.lines, latest.lines));
+        if (!counter_ok(int'(value), low.lines - clear_high[0], latest.lines - clear_low[0], low.total_lines, latest.total_lines, same)) begin
+          fail($sformatf("LINES_FETCHED reads %0d, expected %0d to %0d", value, low.lines - clear_high[0], latest.lines - clear_low[0]));
         end
       end
       LOADS_COMPLETED: begin
-        if (!counter_ok(int'(value), low.completions, latest.completions, low.total_completions, latest.total_completions, same)) begin
-          fail($sformatf("LOADS_COMPLETED reads %0d, expected %0d to %0d", value, low.completions, latest.completions));
+        if (!counter_ok(int'(value), low.completions - clear_high[1], latest.completions - clear_low[1], low.total_completions, latest.total_completions, same)) begin
+          fail($sformatf("LOADS_COMPLETED reads %0d, expected %0d to %0d", value, low.completions - clear_high[1], latest.completions - clear_low[1]));
         end
       end
       VRF_WRITES: begin
-        if (!counter_ok(int'(value), low.writes, latest.writes, low.total_writes, latest.total_writes, same)) begin
-          fail($sformatf("VRF_WRITES reads %0d, expected %0d to %0d", value, low.writes, latest.writes));
+        if (!counter_ok(int'(value), low.writes - clear_high[2], latest.writes - clear_low[2], low.total_writes, latest.total_writes, same)) begin
+          fail($sformatf("VRF_WRITES reads %0d, expected %0d to %0d", value, low.writes - clear_high[2], latest.writes - clear_low[2]));
         end
       end
       HEAD_WAIT_CYCLES: begin
-        limit = latest.cycles;
+        limit = latest.cycles - clear_low[3];
         if (!same && low.cycles + (latest.total_cycles - low.total_cycles) > limit) limit = low.cycles + (latest.total_cycles - low.total_cycles);
         if (int'(value) > limit) fail($sformatf("HEAD_WAIT_CYCLES reads %0d after %0d cycles", value, limit));
         if (same && head_wait_epoch == high.epoch && int'(value) < head_wait_last) fail("HEAD_WAIT_CYCLES went down");
@@ -1012,6 +1055,7 @@
     int edges;
     bit same;
     bit quiet;
+    int index;
     value = '0;
     done = 0;
     while (host_busy) @(posedge cfgclk);
@@ -1037,6 +1081,12 @@
     one_back = low;
     two_back = low;
 
+    // a write cut short by a cfgclk reset may still clear its counter, but not after this
+    for (int k = 0; k < counter_count; k++) begin
+      if (clear_open[k]) clear_high[k] = counted(low, k);
+      clear_open[k] = 0;
+    end
+
     // wait for the acknowledge
     edges = 0;
     waited = 0;
@@ -1076,12 +1126,32 @@
         enable_other = -1;
       end
       // the read data is loaded with the vclk acknowledge, which passes a two-flop synchronizer
-      // before cfg_ack, so a counter read returns a count from two cfgclk edges back at the latest
-      if (!write) check_read(address, value, low, high, two_back.epoch == high.epoch ? two_back : high);
+      // before cfg_ack, so a counter read returns a count from two cfgclk edges back at the latest.
+      // A write loads it too, with the value from before the write.
+      if (!write || (address != PARTITION && address != STRIDED_ENABLE)) begin
+        check_read(address, value, low, high, two_back.epoch == high.epoch ? two_back : high);
+      end
+      access_low = low;
+      access_high = two_back;
       for (int k = 0; k < linger && cfgrst_n; k++) @(posedge cfgclk);
     end
     host_write_busy = 0;
 
+    // clearing edge of a counter write
+    index = counter_index(address);
+    if (write && index >= 0) begin
+      if (!done) begin
+        clear_open[index] = 1;
+      end else if (reset_epoch == low.epoch) begin
+        clear_low[index] = counted(low, index);
+        clear_high[index] = counted(two_back, index);
+      end else if (reset_epoch == high.epoch) begin
+        clear_low[index] = 0;
+        clear_high[index] = counted(high, index);
+      end
+      if (index == 3) head_wait_epoch = -1;
+    end
+
     // withdraw the request
     #(INPUT_DELAY);
     cfg_req = 0;
@@ -1487,6 +1557,35 @@
       reset_during_transfer(kind);
     end
     wait_idle(200000);
+
+    // clear as first access after reset
+    stop_register_traffic();
+    for (int index = 0; index < counter_count; index++) begin
+      vclk_reset_then_clear(index, 1);
+      vclk_reset_then_clear(index, 0);
+    end
+  endtask
+
+  task automatic vclk_reset_then_clear(int index, bit at_once);
+    logic [31:0] value;
+    logic [31:0] unknown [4];
+    fill_random_script(scaled(20));
+    wait_busy_traffic();
+    @(posedge vclk);
+    assert_vclk_reset();
+    wait_edges(5);
+    #(INPUT_DELAY);
+    vrst_n = 1;
+    script.push_front(one_line_load(1));
+    if (at_once) begin
+      host_return_time = -1.0;
+      register_clear(index, random_word(), value);
+      wait_idle(200000);
+      register_read(LINES_FETCHED + 8'(index), value);
+    end else begin
+      wait_idle(200000);
+      check_idle_clear(index, random_word(), unknown, 0);
+    end
   endtask
 
   task automatic reset_during_transfer(int kind);
@@ -1516,6 +1615,7 @@
 
   task automatic test_cfg_reset();
     logic [31:0] value;
+    logic [31:0] counters [4];
     bit done;
 
     set_l1(4, 40, 1, 80, 10);
@@ -1571,6 +1671,37 @@
     register_read(STRIDED_ENABLE, value);
     release_strided();
     register_write(STRIDED_ENABLE, 1);
+
+    // clear as first access after reset
+    for (int index = 0; index < counter_count; index++) begin
+      fill_random_script(scaled(30));
+      wait_busy_traffic();
+      cfg_reset(4);
+      register_clear(index, random_word(), value);
+      wait_edges(100);
+      register_read(LINES_FETCHED + 8'(index), value);
+    end
+
+    // and on an idle block
+    for (int index = 0; index < counter_count; index++) begin
+      fill_random_script(scaled(10));
+      wait_idle(200000);
+      read_counters(counters);
+      cfg_reset(4);
+      check_idle_clear(index, random_word(), counters, 1);
+    end
+
+    // reset during a clear
+    fill_random_script(scaled(30));
+    wait_busy_traffic();
+    fork
+      register_call(1, LINES_FETCHED + 8'(random_below(4)), random_word(), 0, value, done);
+    join_none
+    wait (cfg_req);
+    #(CFG_PERIOD * 1.3);
+    cfg_reset(4);
+    read_counters(counters);
+
     register_traffic = 1;
     wait_idle(200000);
   endtask
@@ -1596,6 +1727,210 @@
     end
   endtask
 
+  // counter clears
+  task automatic register_clear(int index, logic [31:0] data, output logic [31:0] value);
+    bit done;
+    register_call(1, LINES_FETCHED + 8'(index), data, 0, value, done);
+    if (!done) fail($sformatf("clear of %s was not completed", counter_names[index]));
+  endtask
+
+  task automatic read_counters(output logic [31:0] values [4]);
+    for (int index = 0; index < counter_count; index++) register_read(LINES_FETCHED + 8'(index), values[index]);
+  endtask
+
+  // clear on an idle block
+  task automatic check_idle_clear(int index, logic [31:0] data, logic [31:0] earlier [4], bit known);
+    logic [31:0] value;
+    logic [31:0] later [4];
+    register_clear(index, data, value);
+    if (value == 0) fail($sformatf("%s is 0 before its clear, which then shows nothing", counter_names[index]));
+    if (known && value != earlier[index]) fail($sformatf("clear of %s returned %0d, expected the count %0d", counter_names[index], value, earlier[index]));
+    read_counters(later);
+    for (int k = 0; k < counter_count; k++) begin
+      if (k == index && later[k] != 0) fail($sformatf("%s reads %0d after its clear on an idle block", counter_names[k], later[k]));
+      if (k != index && known && later[k] != earlier[k]) begin
+        fail($sformatf("%s moved from %0d to %0d with a clear of %s", counter_names[k], earlier[k], later[k], counter_names[index]));
+      end
+    end
+  endtask
+
+  task automatic idle_clear(int index, logic [31:0] data);
+    logic [31:0] earlier [4];
+    read_counters(earlier);
+    check_idle_clear(index, data, earlier, 1);
+  endtask
+
+  // A clear that meets a fill, completion or write. The clear returns the count from before its
+  // edge, which places that edge among the edges of its access, and the count at that edge must be
+  // lost. The line counter counts in the cycle after the fill handshake.
+  task automatic clear_in_count(int index, output bit met);
+    logic [31:0] earlier;
+    logic [31:0] later;
+    int lag;
+    int start;
+    int first;
+    int last;
+    int total;
+    int previous;
+    int current;
+    bit found;
+    bit matched;
+    bit counted_each;
+    met = 0;
+    lag = index == 0 ? 1 : 0;
+    set_l1(16, 16, 0, 100, 0);
+    set_issue(0, 0);
+    register_clear(index, random_word(), earlier);
+    lines_at.delete();
+    completions_at.delete();
+    writes_at.delete();
+    recording = 1;
+    start = bench_total(index);
+
+    for (int k = 0; k < scaled(100); k++) script.push_back(one_line_load(1));
+    wait_edges(40);
+    register_clear(index, random_word(), earlier);
+    first = access_low.cycle + 1;
+    last = access_high.cycle;
+    wait_idle(20000);
+    register_read(LINES_FETCHED + 8'(index), later);
+    recording = 0;
+
+    found = 0;
+    matched = 0;
+    counted_each = 1;
+    total = bench_total(index);
+    for (int clearing = first; clearing <= last; clearing++) begin
+      previous = recorded(index, clearing - 1 - lag);
+      current = recorded(index, clearing - lag);
+      if (previous - start == int'(earlier)) begin
+        found = 1;
+        if (int'(later) == total - current) matched = 1;
+        if (current == previous) counted_each = 0;
+      end
+    end
+    if (!found) begin
+      fail($sformatf("clear of %s returned %0d, a count of no edge of its access", counter_names[index], earlier));
+    end else if (!matched) begin
+      fail($sformatf("%s reads %0d after a clear that returned %0d, with %0d counted in all", counter_names[index], later, earlier, total - start));
+    end
+    met = found && matched && counted_each;
+  endtask
+
+  function automatic int bench_total(int index);
+    case (index)
+      0: return total_lines;
+      1: return total_completions;
+      default: return total_writes;
+    endcase
+  endfunction
+
+  function automatic int recorded(int index, int at);
+    if (!lines_at.exists(at)) return -1;
+    case (index)
+      0: return lines_at[at];
+      1: return completions_at[at];
+      default: return writes_at[at];
+    endcase
+  endfunction
+
+  // A clear in a cycle in which the head slot waits. The same load runs twice at a fixed L1 latency,
+  // first alone and then with a clear inside its wait, and the two parts of the second count must
+  // add up to one less than the first.
+  task automatic clear_in_head_wait(int latency);
+    load_t load;
+    logic [31:0] total;
+    logic [31:0] value;
+    logic [31:0] earlier;
+    logic [31:0] later;
+    int waited;
+    load = make_load(1, 3, 0, 8, random_base(0, 3), 0, 0);
+    set_l1(latency, latency, 0, 100, 0);
+    set_issue(0, 0);
+
+    // the wait alone, counted from a clear
+    register_clear(3, random_word(), value);
+    script.push_back(load);
+    wait_idle(5000);
+    register_read(HEAD_WAIT_CYCLES, total);
+    if (total < latency || total > latency + 8) fail($sformatf("HEAD_WAIT_CYCLES counted %0d after a clear, for one fill after %0d cycles", total, latency));
+    register_clear(3, random_word(), value);
+    if (value != total) fail($sformatf("clear of HEAD_WAIT_CYCLES returned %0d, expected the count %0d", value, total));
+
+    // the same wait, cleared inside
+    request_cycles.delete();
+    script.push_back(load);
+    waited = 0;
+    while (request_cycles.size() == 0 && waited < 1000) begin
+      @(posedge vclk);
+      waited++;
+    end
+    wait_edges(latency / 4);
+    register_clear(3, random_word(), earlier);
+    wait_idle(5000);
+    register_read(HEAD_WAIT_CYCLES, later);
+    if (earlier == 0 || later == 0) begin
+      fail($sformatf("clear of HEAD_WAIT_CYCLES outside the wait: %0d before it, %0d after", earlier, later));
+    end else if (earlier + later != total - 1) begin
+      fail($sformatf("HEAD_WAIT_CYCLES counted %0d before a clear in a waiting cycle and %0d after it, expected %0d in all", earlier, later, total - 1));
+    end
+  endtask
+
+  // writes to other addresses and reads leave the counters
+  task automatic check_other_writes();
+    logic [31:0] earlier [4];
+    logic [31:0] later [4];
+    logic [7:0] others [$];
+    read_counters(earlier);
+
+    // unlisted addresses one bit away from a counter's
+    others = '{8'h06, 8'h07, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h12, 8'h13, 8'h14, 8'h15, 8'h22, 8'h23,
+               8'h24, 8'h25, 8'h42, 8'h43, 8'h44, 8'h45, 8'h82, 8'h83, 8'h84, 8'h85, 8'hFD};
+    register_write(PARTITION, 32'd128);
+    register_write(STRIDED_ENABLE, 32'd1);
+    foreach (others[k]) register_write(others[k], random_word());
+
+    read_counters(later);
+    for (int k = 0; k < counter_count; k++) begin
+      if (earlier[k] == 0) fail($sformatf("%s is 0, so writes elsewhere show nothing", counter_names[k]));
+      if (later[k] != earlier[k]) fail($sformatf("%s moved from %0d to %0d with writes to other addresses", counter_names[k], earlier[k], later[k]));
+    end
+  endtask
+
+  task automatic test_clears();
+    bit met;
+    int tries;
+
+    // writes elsewhere, clears when idle
+    set_issue(0, 0);
+    set_l1(4, 24, 0, 100, 0);
+    fill_random_script(40);
+    wait_idle(100000);
+    check_other_writes();
+    idle_clear(0, 32'd0);
+    idle_clear(1, 32'hFFFF_FFFF);
+    idle_clear(2, random_word());
+    idle_clear(3, 32'h0000_0001);
+
+    // counts since the clearing edge
+    fill_random_script(40);
+    wait_idle(100000);
+    read_all_registers();
+
+    // clears that meet a count
+    for (int index = 0; index < counter_count - 1; index++) begin
+      met = 0;
+      tries = 0;
+      while (!met && tries < 4) begin
+        clear_in_count(index, met);
+        tries++;
+      end
+      if (!met) fail($sformatf("no clear of %s met a count in %0d tries", counter_names[index], tries));
+    end
+    clear_in_head_wait(60);
+    clear_in_head_wait(150);
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [7:0] unlisted [$];
@@ -1670,6 +2005,8 @@
     wait_idle(100000);
     stop_register_traffic();
     read_all_registers();
+
+    test_clears();
   endtask
 
   task automatic measure_phase(string name, int limit);
