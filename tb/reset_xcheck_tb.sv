// Control outputs known in and after reset, at the top or (XCHECK_SLICE) one slice, through a
// power-up, a core reset in mid-traffic and, at the top, a fabric reset in mid-access
`timescale 1ns/1ps

module reset_xcheck_tb;

  // Synchronous resets need a few edges before the outputs they clear are known, so sampling starts
  // at the fourth edge of the power-up reset and then never stops.
  localparam int SETTLE_EDGES = 4;
  localparam int READY_CYCLES = 320;
  localparam int TRAFFIC_CYCLES = 500;
  localparam int CORE_RESET_CYCLES = 30;
  localparam int FAB_RESET_CYCLES = 4;
  localparam real CORE_PERIOD = 0.889;
  localparam real FAB_PERIOD = 2.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  bit traffic = 1'b0;

`ifdef XCHECK_SLICE
  localparam int PENDING_LEARNS = 10;

  logic         lrn_credit, lrn_wait, rsp_valid, rsp_hit, init_done;
  logic         lkp_valid = 1'b0;
  logic [5:0]   lkp_tag = '0;
  logic [7:0]   lkp_index = '0;
  logic [119:0] lkp_key = '0;
  logic         lrn_valid = 1'b0;
  logic         lrn_invalidate = 1'b0;
  logic [7:0]   lrn_index = '0;
  logic [119:0] lrn_key = '0;
  logic [63:0]  lrn_bind = '0;
  logic         epoch_tick = 1'b0;

  rpm_slice dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(1'b0), .test_mode(1'b0),
    .scan_in('0), .scan_out(),
    .lkp_valid(lkp_valid), .lkp_tag(lkp_tag), .lkp_index(lkp_index), .lkp_key(lkp_key),
    .lrn_valid(lrn_valid), .lrn_invalidate(lrn_invalidate), .lrn_index(lrn_index), .lrn_key(lrn_key),
    .lrn_bind(lrn_bind), .lrn_credit(lrn_credit), .lrn_wait(lrn_wait), .rsp_valid(rsp_valid), .rsp_tag(),
    .rsp_hit(rsp_hit), .rsp_bind(), .init_done(init_done), .epoch_tick(epoch_tick)
  );

  localparam int CORE_OUTPUTS = 5;
  wire [CORE_OUTPUTS-1:0] core_outputs = {lrn_credit, lrn_wait, rsp_valid, rsp_hit, init_done};
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"lrn_credit", "lrn_wait", "rsp_valid", "rsp_hit",
                                                   "init_done"};
  localparam int CHECKED = CORE_OUTPUTS;

  // Traffic as the top sends it: a lookup in most cycles, and learns and invalidates only with a
  // credit, over a few sets so that joins, claims and writes occur. Nothing is sent before
  // init_done, and a core reset returns every credit.
  int credits = 0;
  logic [119:0] keys [16];
  int lookups = 0;
  int learns = 0;
  int hits = 0;
  int returned = 0;

  always @(posedge core_clk) begin
    if (lkp_valid) lookups++;
    if (lrn_valid) learns++;
    if (rsp_valid === 1'b1 && rsp_hit === 1'b1) hits++;
    if (lrn_credit === 1'b1) returned++;
  end

  function automatic bit traffic_seen();
    $display("traffic: %0d lookups, %0d learns and invalidates, %0d hits, %0d credits returned", lookups,
             learns, hits, returned);
    return lookups > 0 && learns > 0 && hits > 0 && returned > 0;
  endfunction

  initial for (int i = 0; i < 16; i++) keys[i] = {$urandom, $urandom, $urandom, $urandom};

  always @(negedge core_clk) begin
    int pick;
    lkp_valid <= 1'b0;
    lrn_valid <= 1'b0;
    epoch_tick <= ($urandom_range(63) == 0);
    if (!core_rst_n) begin
      credits = 0;
    end else if (init_done !== 1'b1) begin
      credits = PENDING_LEARNS;
    end else if (traffic) begin
      if (lrn_credit === 1'b1) credits++;
      if ($urandom_range(3) != 0) begin
        pick = $urandom_range(15);
        lkp_valid <= 1'b1;
        lkp_tag <= 6'($urandom);
        lkp_index <= 8'(pick % 4);
        lkp_key <= keys[pick];
      end
      if (credits > 0 && $urandom_range(2) == 0) begin
        pick = $urandom_range(15);
        credits--;
        lrn_valid <= 1'b1;
        lrn_invalidate <= ($urandom_range(5) == 0);
        lrn_index <= 8'(pick % 4);
        lrn_key <= keys[pick];
        lrn_bind <= {$urandom, 24'h0, 8'($urandom_range(3))};
      end
    end
  end
`else
  logic fwd_in_ready, fwd_out_valid, rev_in_ready, rev_out_valid, rev_out_hit;
  logic ahb_hreadyout, ahb_hresp;
  logic [1:0] fwd_out_status, rev_out_status;
  logic [4:0] rev_out_push;
  logic [7:0] scan_out;

  logic         fwd_in_valid = 1'b0;
  logic [255:0] fwd_in_data = '0;
  logic [15:0]  fwd_in_vrf = '0;
  logic [103:0] fwd_in_tuple = '0;
  logic         fwd_out_ready = 1'b0;
  logic         rev_in_valid = 1'b0;
  logic [255:0] rev_in_data = '0;
  logic [15:0]  rev_in_vrf = '0;
  logic         rev_out_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;

  rpm_engine dut (
    .core_clk(core_clk), .fab_clk(fab_clk), .core_rst_n(core_rst_n), .fab_rst_n(fab_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out),
    .fwd_in_valid(fwd_in_valid), .fwd_in_data(fwd_in_data), .fwd_in_vrf(fwd_in_vrf),
    .fwd_in_tuple(fwd_in_tuple), .fwd_in_ready(fwd_in_ready), .fwd_out_valid(fwd_out_valid),
    .fwd_out_ready(fwd_out_ready), .fwd_out_data(), .fwd_out_vrf(), .fwd_out_strip(),
    .fwd_out_status(fwd_out_status),
    .rev_in_valid(rev_in_valid), .rev_in_ready(rev_in_ready), .rev_in_data(rev_in_data),
    .rev_in_vrf(rev_in_vrf), .rev_out_valid(rev_out_valid), .rev_out_ready(rev_out_ready),
    .rev_out_data(), .rev_out_vrf(), .rev_out_push(rev_out_push), .rev_out_nhctx(),
    .rev_out_hit(rev_out_hit), .rev_out_status(rev_out_status),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'd2), .ahb_hburst('0), .ahb_hprot(4'b0011), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(), .ahb_hresp(ahb_hresp)
  );

  localparam int CORE_OUTPUTS = 22;
  wire [CORE_OUTPUTS-1:0] core_outputs = {fwd_in_ready, fwd_out_valid, fwd_out_status,
                                          rev_in_ready, rev_out_valid, rev_out_hit,
                                          rev_out_status, rev_out_push, scan_out};
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{
    "fwd_in_ready", "fwd_out_valid", "fwd_out_status[1]", "fwd_out_status[0]",
    "rev_in_ready", "rev_out_valid", "rev_out_hit", "rev_out_status[1]", "rev_out_status[0]",
    "rev_out_push[4]", "rev_out_push[3]", "rev_out_push[2]", "rev_out_push[1]", "rev_out_push[0]",
    "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]", "scan_out[2]",
    "scan_out[1]", "scan_out[0]"};
  localparam int FAB_OUTPUTS = 2;
  wire [FAB_OUTPUTS-1:0] fab_outputs = {ahb_hreadyout, ahb_hresp};
  localparam string FAB_NAMES [FAB_OUTPUTS] = '{"ahb_hreadyout", "ahb_hresp"};
  localparam int CHECKED = CORE_OUTPUTS + FAB_OUTPUTS;

  // Descriptors: good NSH headers on chains 1 to 4, and return packets that are half replies to
  // recent forward flows, so that learns, hits and inserted headers all occur. Readies toggle.
  logic [103:0] recent_tuple [8];
  logic [15:0]  recent_vrf [8];

  initial for (int i = 0; i < 8; i++) begin
    recent_tuple[i] = '0;
    recent_vrf[i] = '0;
  end

  function automatic logic [255:0] nsh_window();
    logic [255:0] window;
    window = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    window[255:224] = 32'h0FC2_0201;
    window[207:200] = 8'($urandom_range(4, 1));
    window[199:192] = 8'($urandom_range(255, 1));
    return window;
  endfunction

  function automatic logic [255:0] ipv4_window(int pick, bit reply);
    logic [255:0] window;
    logic [103:0] tuple;
    window = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    window[255:248] = 8'h45;
    window[207:192] = 16'h0000;
    window[183:176] = 8'd6;
    if (reply) begin
      tuple = recent_tuple[pick];
      window[159:128] = tuple[71:40];
      window[127:96] = tuple[103:72];
      window[95:80] = tuple[15:0];
      window[79:64] = tuple[31:16];
    end
    return window;
  endfunction

  // A source holds a descriptor until the edge that takes it.
  bit fwd_taken = 1'b0;
  bit rev_taken = 1'b0;

  int fwd_moved = 0;
  int rev_moved = 0;
  int rev_hits = 0;
  int accesses = 0;

  always @(posedge core_clk) begin
    fwd_taken <= fwd_in_valid && fwd_in_ready === 1'b1;
    rev_taken <= rev_in_valid && rev_in_ready === 1'b1;
    if (fwd_out_valid === 1'b1 && fwd_out_ready) fwd_moved++;
    if (rev_out_valid === 1'b1 && rev_out_ready) begin
      rev_moved++;
      if (rev_out_hit === 1'b1) rev_hits++;
    end
  end

  function automatic bit traffic_seen();
    $display("traffic: %0d forward and %0d reverse descriptors out, %0d reverse hits, %0d AHB-Lite accesses ended",
             fwd_moved, rev_moved, rev_hits, accesses);
    return fwd_moved > 0 && rev_moved > 0 && rev_hits > 0 && accesses > 0;
  endfunction

  always @(negedge core_clk) begin
    int pick;
    bit reply;
    logic [103:0] tuple;
    logic [15:0] vrf;
    fwd_out_ready <= traffic && ($urandom_range(7) != 0);
    rev_out_ready <= traffic && ($urandom_range(7) != 0);
    if (!traffic) begin
      fwd_in_valid <= 1'b0;
      rev_in_valid <= 1'b0;
    end else begin
      if (!fwd_in_valid || fwd_taken) begin
        pick = $urandom_range(7);
        tuple = {$urandom, $urandom, 8'd6, $urandom};
        vrf = 16'($urandom);
        fwd_in_valid <= 1'b1;
        fwd_in_data <= nsh_window();
        fwd_in_vrf <= vrf;
        fwd_in_tuple <= tuple;
        recent_tuple[pick] = tuple;
        recent_vrf[pick] = vrf;
      end
      if (!rev_in_valid || rev_taken) begin
        pick = $urandom_range(7);
        reply = $urandom_range(1);
        rev_in_valid <= 1'b1;
        rev_in_data <= ipv4_window(pick, reply);
        rev_in_vrf <= reply ? recent_vrf[pick] : 16'($urandom);
      end
    end
  end

  // AHB-Lite master, reset with fab_rst_n as the interface requires: it maps chains 1 to 4 after
  // each core reset, then reads STATUS, CTRL and the counters in turn.
  localparam logic [31:0] REG_CTRL = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h008;
  localparam logic [31:0] REG_MAP = 32'h800;

  bit          ahb_on = 1'b0;
  int          ahb_state = 0;
  int          ahb_step = 0;
  logic        ready_at_edge = 1'b1;
  logic        error_at_edge = 1'b0;
  logic [31:0] next_addr;
  logic [31:0] next_data;
  bit          next_write;

  always @(posedge fab_clk) begin
    ready_at_edge <= ahb_hreadyout;
    error_at_edge <= ahb_hresp;
  end

  always @(negedge fab_clk) begin
    if (ahb_step < 8) begin
      next_write = 1'b1;
      next_addr = REG_MAP + 32'(8 * (ahb_step / 2 + 1) + 4 * (ahb_step % 2));
      next_data = (ahb_step % 2) ? {24'($urandom), 8'(ahb_step + 1)} : $urandom;
    end else begin
      next_write = ($urandom_range(7) == 0);
      next_addr = next_write ? REG_CTRL : 32'(4 * $urandom_range(7));
      next_data = 32'($urandom_range(1));
    end
    if (!fab_rst_n) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_state = 0;
    end else begin
      case (ahb_state)
        0: if (ahb_on) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= 2'b10;
          ahb_haddr <= next_addr;
          ahb_hwrite <= next_write;
          ahb_hwdata <= next_data;
          ahb_state = 1;
        end
        1: if (ready_at_edge === 1'b1) begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_state = 2;
        end
        default: if (ready_at_edge === 1'b1) begin
          accesses++;
          if (error_at_edge === 1'b0 && ahb_step < 8) ahb_step++;
          ahb_state = 0;
        end
      endcase
    end
  end
`endif

  int unknown_samples [CHECKED];
  int first_unknown [CHECKED];
  int cycle = 0;
  bit checking = 1'b0;
  string stage = "power-up reset";

  initial for (int i = 0; i < CHECKED; i++) first_unknown[i] = -1;

  function automatic void sample(int index, logic value);
    if (!$isunknown(value)) return;
    if (unknown_samples[index] == 0) begin
      first_unknown[index] = cycle;
      $display("%s unknown at cycle %0d, %s", output_name(index), cycle, stage);
    end
    unknown_samples[index]++;
  endfunction

  // Names run from the most significant bit down, as in the concatenations above.
  always @(negedge core_clk) begin
    if (checking)
      for (int i = 0; i < CORE_OUTPUTS; i++) sample(i, core_outputs[CORE_OUTPUTS-1-i]);
    cycle++;
  end

`ifndef XCHECK_SLICE
  always @(negedge fab_clk) if (checking)
    for (int i = 0; i < FAB_OUTPUTS; i++) sample(CORE_OUTPUTS + i, fab_outputs[FAB_OUTPUTS-1-i]);
`endif

  function automatic string output_name(int index);
`ifdef XCHECK_SLICE
    return CORE_NAMES[index];
`else
    return index < CORE_OUTPUTS ? CORE_NAMES[index] : FAB_NAMES[index - CORE_OUTPUTS];
`endif
  endfunction

  // Resets fall just after time 0, so the synchronizers see an edge.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(negedge fab_clk);
    checking = 1'b1;
    repeat (16 - SETTLE_EDGES) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    stage = "after power-up";
    repeat (READY_CYCLES) @(negedge core_clk);

    // Traffic, then a core reset in the middle of it
    stage = "in traffic";
    traffic = 1'b1;
`ifndef XCHECK_SLICE
    ahb_on = 1'b1;
`endif
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    stage = "in a core reset in mid-traffic";
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
`ifndef XCHECK_SLICE
    ahb_step = 0;
`endif
    stage = "after a core reset in mid-traffic";
    repeat (READY_CYCLES + TRAFFIC_CYCLES) @(negedge core_clk);

`ifndef XCHECK_SLICE
    // A fabric reset while an access waits for its acknowledge, with both paths moving
    wait (ahb_state == 2);
    @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    stage = "in a fabric reset in mid-access";
    repeat (FAB_RESET_CYCLES) @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    stage = "after a fabric reset in mid-access";
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
`endif
    checking = 1'b0;

    begin
      int failed;
      failed = 0;
      for (int i = 0; i < CHECKED; i++)
        if (unknown_samples[i] > 0) begin
          $error("%s unknown in %0d samples, first at cycle %0d", output_name(i), unknown_samples[i],
                 first_unknown[i]);
          failed++;
        end
      // A run without traffic would check only idle outputs.
      if (!traffic_seen()) begin
        $error("no traffic reached the design");
        failed++;
      end
      if (failed == 0)
        $display("XCHECK PASS: %0d control outputs known for %0d cycles, in and after each reset", CHECKED,
                 cycle);
      else
        $display("XCHECK FAIL: %0d failures among %0d control outputs and the traffic check", failed, CHECKED);
    end
    $finish;
  end

  initial begin
    #(CORE_PERIOD * (4 * READY_CYCLES + 5 * TRAFFIC_CYCLES + 400) + FAB_PERIOD * 40);
    $error("reset X check did not finish");
    $finish;
  end

endmodule
