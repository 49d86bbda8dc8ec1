--- a/tb/rpm_tb.sv
+++ b/tb/rpm_tb.sv
@@ -43,7 +43,10 @@
   localparam int READY_LOW = 2;
   localparam int READY_BURSTS = 3;
 
+  localparam logic [31:0] REG_CTRL = 32'h000;
+  localparam logic [31:0] REG_EPOCH_LENGTH = 32'h004;
   localparam logic [31:0] REG_STATUS = 32'h008;
+  localparam logic [31:0] REG_MAP_LOW = 32'h800;
 
   typedef struct packed {
     logic [15:0]  phase;
@@ -233,7 +236,10 @@
   longint fab_cycle = 0;
   longint mark_cycle = 0;
   int core_reset_edges = 1;
-  int fab_reset_edges = 1;
+  // The in-reset check starts at the fourth edge of the power-up reset and the third of later
+  // ones. The slave's response flops have no reset value, so a state left from power-up can look
+  // like a cut-off transfer and get an ERROR.
+  int fab_reset_edges = -1;
   int fab_since_release = 0;
   int since_release = 0;
   bit released_once = 1'b0;
@@ -585,8 +591,13 @@
   int           ahb_waits = 0;
   bit           ahb_error_first = 1'b0;
 
+  // Cycles that answer a transfer driven in fabric reset, which its own task judges
+  longint       reset_answer_first = -1;
+  longint       reset_answer_last = -1;
+
   always @(negedge fab_clk) begin
-    if (!fab_rst_n && fab_reset_edges > 2) begin
+    if (!fab_rst_n && fab_reset_edges > 2
+        && (fab_cycle < reset_answer_first || fab_cycle > reset_answer_last)) begin
       if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
         fail($sformatf("fab cycle %0d: HREADYOUT %b HRESP %b in fabric reset", fab_cycle, ahb_hreadyout, ahb_hresp));
       end
@@ -1035,6 +1046,330 @@
     end
   endtask
 
+  // Transfers at the edges of a fabric reset. E1 is the first fab_clk edge after fab_rst_n rises
+  // and E3 the first outside the synchronized reset.
+  localparam int PLACE_AFTER_EDGE = 0;
+  localparam int PLACE_MID_CYCLE = 1;
+  localparam int PLACE_BEFORE_EDGE = 2;
+
+  function automatic string place_name(int place);
+    case (place)
+      PLACE_AFTER_EDGE: return "5 ps after a rising edge";
+      PLACE_MID_CYCLE: return "0.3 ns after a falling edge";
+      default: return "5 ps before a rising edge";
+    endcase
+  endfunction
+
+  function automatic string access_name(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  function automatic string response_name(bit error);
+    if (error) return "ERROR";
+    return "OKAY";
+  endfunction
+
+  task automatic next_bus_cycle();
+    @(negedge fab_clk);
+    #0.05;
+  endtask
+
+  task automatic expect_register(logic [31:0] addr, logic [31:0] expected, string when);
+    logic [31:0] result;
+    bit error;
+    int waits;
+    ahb_access(1'b0, addr, 32'h0, 3'd2, result, error, waits);
+    checked_ahb++;
+    if (error || result !== expected) begin
+      fail($sformatf("fab cycle %0d: read of %h %s: %s with %h, expected OKAY with %h", fab_cycle, addr,
+                     when, response_name(error), result, expected));
+    end
+  endtask
+
+  // The bench's master is requested in reset and starts at the first falling edge that sees
+  // fab_rst_n high, so its address phase is sampled at E1 after a release before that falling
+  // edge and at E2 after one behind it. The master sees HREADYOUT at the falling edge after the
+  // rising edge that registers it.
+  task automatic access_at_release(bit write, logic [31:0] addr, logic [31:0] data, int place,
+                                   logic [31:0] expected);
+    longint released;
+    int address_edge;
+    int rise_edge;
+    logic [31:0] result;
+    bit error;
+    int waits;
+    bit aborted;
+    string what;
+    string failing;
+    string release_place;
+
+    @(negedge fab_clk);
+    #0.3;
+    fab_rst_n = 1'b0;
+    ahb_start(write, addr, data, 3'd2);
+    repeat (3) @(posedge fab_clk);
+    case (place)
+      PLACE_AFTER_EDGE: #0.005;
+      PLACE_MID_CYCLE: #1.3;
+      default: #1.995;
+    endcase
+    fab_rst_n = 1'b1;
+    released = fab_cycle;
+
+    address_edge = 0;
+    rise_edge = 0;
+    do begin
+      @(negedge fab_clk);
+      #0.02;
+      if (address_edge == 0 && ahb_hsel && ahb_htrans[1]) begin
+        address_edge = int'(fab_cycle - released) + 1;
+      end else if (address_edge > 0 && rise_edge == 0 && ahb_hreadyout === 1'b1) begin
+        rise_edge = int'(fab_cycle - released);
+      end
+    end while (!ahb_done);
+    ahb_finish(result, error, waits, aborted);
+    checked_ahb++;
+
+    release_place = "5 ps before E1";
+    if (place == PLACE_AFTER_EDGE) release_place = "5 ps after E0";
+    else if (place == PLACE_MID_CYCLE) release_place = "0.3 ns after the falling edge";
+    what = $sformatf("%s of %h with fab_rst_n released %s", access_name(write), addr, release_place);
+    failing = $sformatf("first %s after fabric reset (%h, fab_rst_n released %s)", access_name(write), addr,
+                        release_place);
+    $display("fab cycle %0d: %s, address phase at E%0d: %s%s, HREADYOUT rose at E%0d", fab_cycle, what,
+             address_edge, response_name(error), write ? "" : $sformatf(" with %h", result), rise_edge);
+    if (address_edge != (place == PLACE_AFTER_EDGE ? 1 : 2)) begin
+      fail($sformatf("fab cycle %0d: %s: address phase at E%0d, expected E%0d", fab_cycle, failing, address_edge,
+                     place == PLACE_AFTER_EDGE ? 1 : 2));
+    end
+    if (aborted || error || (!write && result !== expected)) begin
+      fail($sformatf("fab cycle %0d: %s: %s%s, expected OKAY%s", fab_cycle, failing,
+                     aborted ? "abandoned" : response_name(error), write ? "" : $sformatf(" with %h", result),
+                     write ? "" : $sformatf(" with %h", expected)));
+    end
+    if (rise_edge < 4) begin
+      fail($sformatf("fab cycle %0d: %s: HREADYOUT high at E%0d, expected low through E3", fab_cycle, failing,
+                     rise_edge));
+    end else if (rise_edge < 9) begin
+      fail($sformatf("fab cycle %0d: %s: HREADYOUT rose at E%0d, expected no earlier than E9", fab_cycle, failing,
+                     rise_edge));
+    end
+    if (write) expect_register(addr, expected, {"after the ", failing});
+  endtask
+
+  // A master that runs through the fabric reset drives one transfer straight onto the bus. The
+  // bench's master drives the bus idle at every falling edge in reset, so this one drives 50 ps
+  // later and is called at that point. fab_rst_n can be set to reset_level reset_at ns after the
+  // falling edge. The answer is traced a cycle per character: w wait, e and E the two ERROR
+  // cycles, o OKAY.
+  task automatic reset_transfer(bit write, logic [31:0] addr, logic [31:0] data, int waits_expected,
+                                string where, real reset_at = -1.0, bit reset_level = 1'b0);
+    int edge_number;
+    string expected;
+    string seen;
+    string outcome;
+    int waits;
+
+    if (ahb_hreadyout !== 1'b1) begin
+      fail($sformatf("fab cycle %0d: HREADYOUT %b where a transfer inside the fabric reset is to start", fab_cycle,
+                     ahb_hreadyout));
+    end
+    edge_number = fab_reset_edges + 1;
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = addr;
+    ahb_hwrite = write;
+    ahb_hsize = 3'd2;
+    ahb_hburst = 3'd0;
+    ahb_hprot = 4'b0011;
+    reset_answer_first = fab_cycle + 1;
+    reset_answer_last = fab_cycle + waits_expected + 2;
+    if (reset_at >= 0.0) begin
+      #(reset_at - 0.05);
+      fab_rst_n = reset_level;
+    end
+    next_bus_cycle();
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
+
+    expected = "";
+    repeat (waits_expected) expected = {expected, "w"};
+    expected = {expected, "eE"};
+    seen = "";
+    repeat (20) begin
+      case ({ahb_hreadyout, ahb_hresp})
+        2'b00: seen = {seen, "w"};
+        2'b01: seen = {seen, "e"};
+        2'b11: seen = {seen, "E"};
+        2'b10: seen = {seen, "o"};
+        default: seen = {seen, "x"};
+      endcase
+      if (ahb_hreadyout !== 1'b0) break;
+      next_bus_cycle();
+    end
+    checked_ahb++;
+
+    waits = 0;
+    while (waits < seen.len() && seen[waits] == "w") waits++;
+    outcome = seen.substr(waits, seen.len() - 1);
+    if (outcome == "eE") outcome = "the two-cycle ERROR";
+    else if (outcome == "o") outcome = "OKAY";
+    else outcome = $sformatf("responses %s", outcome);
+    $display("fab cycle %0d: %s of %h sampled at reset edge %0d (%s): %0d wait states, then %s", fab_cycle,
+             access_name(write), addr, edge_number, where, waits, outcome);
+    if (seen != expected) begin
+      fail($sformatf("fab cycle %0d: %s of %h sampled inside the fabric reset at its edge %0d (%s): answered %s, expected %s (w wait, e and E ERROR, o OKAY)",
+                     fab_cycle, access_name(write), addr, edge_number, where, seen, expected));
+    end
+  endtask
+
+  // One fabric reset with transfers at its first or second edge, right behind the ERROR, and at
+  // its last edge, with fab_rst_n rising 5 ps after that edge
+  task automatic transfers_in_reset(bit write, logic [31:0] addr, logic [31:0] data, int first_edge, int place,
+                                    logic [31:0] unchanged);
+    string fall;
+    real fall_at;
+
+    fall = $sformatf("fab_rst_n fell %s", place_name(place));
+    fall_at = place == PLACE_MID_CYCLE ? 0.3 : 0.995;
+    if (place == PLACE_AFTER_EDGE) begin
+      @(posedge fab_clk);
+      #0.005;
+      fab_rst_n = 1'b0;
+    end
+    next_bus_cycle();
+    if (first_edge == 1) begin
+      reset_transfer(write, addr, data, 0, fall, place == PLACE_AFTER_EDGE ? -1.0 : fall_at, 1'b0);
+    end else begin
+      if (place != PLACE_AFTER_EDGE) begin
+        #(fall_at - 0.05);
+        fab_rst_n = 1'b0;
+      end
+      next_bus_cycle();
+      reset_transfer(write, addr, data, 2, fall);
+    end
+    reset_transfer(write, addr, data, 2, "right behind the ERROR");
+
+    repeat (2) next_bus_cycle();
+    reset_transfer(write, addr, data, 2, "the last, fab_rst_n rising 5 ps after it", 1.005, 1'b1);
+    expect_register(addr, unchanged, $sformatf("after the %ss inside the fabric reset", access_name(write)));
+  endtask
+
+  // A read waiting for the core, cut off by fab_rst_n falling 0.3 ns after a falling edge. The
+  // master goes on sampling in reset. The read ends at the first reset edge with the two-cycle
+  // ERROR, or with OKAY and its data if the core's acknowledge is seen at that very edge.
+  task automatic read_cut_by_reset(logic [31:0] addr, logic [31:0] expected, int waits_before);
+    string seen;
+    string outcome;
+    bit okay;
+
+    // HRDATA is first set to another value, so that an OKAY without the read's data shows
+    expect_register(REG_STATUS, 32'h1, "before a read that the fabric reset cuts off");
+    next_bus_cycle();
+    ahb_hsel = 1'b1;
+    ahb_htrans = 2'b10;
+    ahb_haddr = addr;
+    ahb_hwrite = 1'b0;
+    ahb_hsize = 3'd2;
+    ahb_hburst = 3'd0;
+    ahb_hprot = 4'b0011;
+    next_bus_cycle();
+    ahb_hsel = 1'b0;
+    ahb_htrans = 2'b00;
+    ahb_hwdata = 32'hDEAD_BEEF;
+    for (int wait_state = 1; wait_state < waits_before; wait_state++) next_bus_cycle();
+    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
+      fail($sformatf("fab cycle %0d: read of %h ended before its wait state %0d, in which the fabric reset cuts it off",
+                     fab_cycle, addr, waits_before));
+      return;
+    end
+    #0.25;
+    fab_rst_n = 1'b0;
+
+    seen = "";
+    repeat (4) begin
+      next_bus_cycle();
+      case ({ahb_hreadyout, ahb_hresp})
+        2'b00: seen = {seen, "w"};
+        2'b01: seen = {seen, "e"};
+        2'b11: seen = {seen, "E"};
+        2'b10: seen = {seen, "o"};
+        default: seen = {seen, "x"};
+      endcase
+      if (ahb_hreadyout !== 1'b0) break;
+    end
+    checked_ahb++;
+    okay = seen == "o" && ahb_hrdata === expected;
+    outcome = $sformatf("responses %s", seen);
+    if (seen == "eE") outcome = "the two-cycle ERROR at the first reset edge";
+    else if (okay) outcome = $sformatf("OKAY with %h at the first reset edge", ahb_hrdata);
+    $display("fab cycle %0d: read of %h cut off by fab_rst_n in its wait state %0d: %s", fab_cycle, addr,
+             waits_before, outcome);
+    if (seen != "eE" && !okay) begin
+      fail($sformatf("fab cycle %0d: read of %h that the fabric reset cuts off in its wait state %0d: answered %s with HRDATA %h, expected eE, or o with %h (w wait, e and E ERROR, o OKAY)",
+                     fab_cycle, addr, waits_before, seen, ahb_hrdata, expected));
+    end
+
+    repeat (2) @(negedge fab_clk);
+    #0.3;
+    fab_rst_n = 1'b1;
+    first_access_after_fab_reset();
+    expect_register(addr, expected, "after a read that the fabric reset cuts off");
+  endtask
+
+  task automatic run_fab_reset_edges();
+    logic [31:0] ctrl_start;
+    logic [31:0] epoch_start;
+    logic [31:0] ctrl;
+    logic [31:0] epoch;
+    logic [31:0] map_low;
+    bit error;
+    int waits;
+    longint start;
+
+    // Values left by the case
+    start = fab_cycle;
+    ahb_access(1'b0, REG_CTRL, 32'h0, 3'd2, ctrl_start, error, waits);
+    if (error) fail($sformatf("fab cycle %0d: read of CTRL ended with ERROR", fab_cycle));
+    ahb_access(1'b0, REG_EPOCH_LENGTH, 32'h0, 3'd2, epoch_start, error, waits);
+    if (error) fail($sformatf("fab cycle %0d: read of EPOCH_LENGTH ended with ERROR", fab_cycle));
+    ahb_access(1'b0, REG_MAP_LOW + 32'h8, 32'h0, 3'd2, map_low, error, waits);
+    if (error) fail($sformatf("fab cycle %0d: read of MAP_LOW[1] ended with ERROR", fab_cycle));
+    ctrl = ctrl_start;
+    epoch = epoch_start;
+
+    // Phases at E1 and E2
+    for (int place = PLACE_AFTER_EDGE; place <= PLACE_BEFORE_EDGE; place++) begin
+      epoch = 32'h00A1_5A40 + 32'h0001_0110 * place;
+      access_at_release(1'b1, REG_EPOCH_LENGTH, epoch, place, epoch);
+      ctrl = {31'h0, ~ctrl[0]};
+      access_at_release(1'b1, REG_CTRL, ctrl, place, ctrl);
+      access_at_release(1'b0, REG_EPOCH_LENGTH, 32'h0, place, epoch);
+      access_at_release(1'b0, REG_MAP_LOW + 32'h8, 32'h0, place, map_low);
+    end
+
+    // Phases sampled in reset
+    transfers_in_reset(1'b1, REG_EPOCH_LENGTH, 32'h0000_0C20, 1, PLACE_AFTER_EDGE, epoch);
+    transfers_in_reset(1'b1, REG_CTRL, {31'h0, ~ctrl[0]}, 1, PLACE_BEFORE_EDGE, ctrl);
+    transfers_in_reset(1'b0, REG_EPOCH_LENGTH, 32'h0, 1, PLACE_MID_CYCLE, epoch);
+    transfers_in_reset(1'b0, REG_CTRL, 32'h0, 1, PLACE_AFTER_EDGE, ctrl);
+    transfers_in_reset(1'b1, REG_CTRL, {31'h0, ~ctrl[0]}, 2, PLACE_MID_CYCLE, ctrl);
+    transfers_in_reset(1'b0, REG_EPOCH_LENGTH, 32'h0, 2, PLACE_BEFORE_EDGE, epoch);
+
+    // Data phases cut off
+    read_cut_by_reset(REG_EPOCH_LENGTH, epoch, 1);
+    read_cut_by_reset(REG_MAP_LOW + 32'h8, map_low, 4);
+
+    // Restore
+    check_write(REG_CTRL, ctrl_start, 3'd2, 1'b0);
+    check_write(REG_EPOCH_LENGTH, epoch_start, 3'd2, 1'b0);
+    expect_register(REG_CTRL, ctrl_start, "after its restore");
+    expect_register(REG_EPOCH_LENGTH, epoch_start, "after its restore");
+    $display("fab cycle %0d: fabric reset edge checks took %0d fab cycles", fab_cycle, fab_cycle - start);
+  endtask
+
   // Sequencer
   initial begin
     op_t op;
@@ -1150,6 +1485,8 @@
       endcase
     end
 
+    if (test_name == "fab_reset") run_fab_reset_edges();
+
     // Closing checks
     repeat (20) @(negedge core_clk);
     $display("checked %0d forward, %0d reverse descriptors and %0d register accesses (at least %0d, %0d, %0d)",
