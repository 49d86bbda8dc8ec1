`timescale 1ns/1ps

// Self-checking top-level testbench of rpm_engine, driven by the reference model's cases
module rpm_tb;

  localparam int FWD_MAX = 8192;
  localparam int REV_MAX = 16384;
  localparam int OPS_MAX = 4096;
  localparam int ERROR_LIMIT = 40;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_EDGES = 262;
  localparam int LATENCY_LIMIT = 11;
  localparam int AHB_WAIT_LIMIT = 16;
  localparam int REV_HOLD_LIMIT = 4;
  localparam int REV_HELD_LIMIT = 67;
  localparam logic [23:0] NO_WAIT = 24'hFFFFFF;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_COUNTS = 8'h01;
  localparam logic [7:0] OP_PHASE = 8'h02;
  localparam logic [7:0] OP_DRAIN = 8'h03;
  localparam logic [7:0] OP_WAIT = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h05;
  localparam logic [7:0] OP_READ = 8'h06;
  localparam logic [7:0] OP_CORE_RESET = 8'h07;
  localparam logic [7:0] OP_FAB_RESET = 8'h08;
  localparam logic [7:0] OP_WAIT_READY = 8'h09;
  localparam logic [7:0] OP_READY_MODE = 8'h0A;
  localparam logic [7:0] OP_MEASURE = 8'h0B;
  localparam logic [7:0] OP_LATENCY = 8'h0C;
  localparam logic [7:0] OP_CORE_RESET_AHB = 8'h0D;
  localparam logic [7:0] OP_FAB_RESET_AHB = 8'h0E;
  localparam logic [7:0] OP_WAIT_FAB = 8'h10;
  localparam logic [7:0] OP_MARK = 8'h11;
  localparam logic [7:0] OP_UNTIL = 8'h12;

  // Reset placed a number of picoseconds before or after a rising edge
  localparam int EDGE_BEFORE = 1;
  localparam int EDGE_AFTER = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_BURSTS = 3;

  localparam logic [31:0] REG_STATUS = 32'h008;

  typedef struct packed {
    logic [15:0]  phase;
    logic [7:0]   gap;
    logic [7:0]   flags;
    logic [255:0] data;
    logic [15:0]  vrf;
    logic [103:0] tuple;
    logic [255:0] exp_data;
    logic [15:0]  exp_vrf;
    logic [7:0]   exp_strip;
    logic [7:0]   exp_status;
    logic [7:0]   alt_status;
  } fwd_record_t;

  typedef struct packed {
    logic [55:0]  pad;
    logic [15:0]  phase;
    logic [7:0]   gap;
    logic [7:0]   flags;
    logic [23:0]  wait_fwd;
    logic [255:0] data;
    logic [15:0]  vrf;
    logic [255:0] exp_data;
    logic [15:0]  exp_vrf;
    logic [7:0]   exp_push;
    logic [31:0]  exp_nhctx;
    logic [7:0]   exp_hit;
    logic [7:0]   exp_status;
    logic [255:0] alt_data;
    logic [7:0]   alt_push;
    logic [31:0]  alt_nhctx;
    logic [7:0]   alt_hit;
    logic [7:0]   alt_status;
  } rev_record_t;

  typedef struct packed {
    logic [7:0]  code;
    logic [23:0] pad;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] e;
    logic [31:0] f;
    logic [31:0] g;
  } op_t;

  logic [703:0]  fwd_mem [FWD_MAX];
  logic [1023:0] rev_mem [REV_MAX];
  logic [255:0]  ops_mem [OPS_MAX];

  // Clocks and resets
  real core_period = 0.889;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  // Resets fall just after time 0, so the synchronizers see an edge in every simulator
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.889;
    end
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    forever #1.0 fab_clk = ~fab_clk;
  end

  // Ports
  logic         fwd_in_valid = 1'b0;
  logic         fwd_in_ready;
  logic [255:0] fwd_in_data = '0;
  logic [15:0]  fwd_in_vrf = '0;
  logic [103:0] fwd_in_tuple = '0;
  logic         fwd_out_valid;
  logic         fwd_out_ready = 1'b1;
  logic [255:0] fwd_out_data;
  logic [15:0]  fwd_out_vrf;
  logic [7:0]   fwd_out_strip;
  logic [1:0]   fwd_out_status;
  logic         rev_in_valid = 1'b0;
  logic         rev_in_ready;
  logic [255:0] rev_in_data = '0;
  logic [15:0]  rev_in_vrf = '0;
  logic         rev_out_valid;
  logic         rev_out_ready = 1'b1;
  logic [255:0] rev_out_data;
  logic [15:0]  rev_out_vrf;
  logic [4:0]   rev_out_push;
  logic [31:0]  rev_out_nhctx;
  logic         rev_out_hit;
  logic [1:0]   rev_out_status;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [7:0]   scan_out;

  rpm_engine dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .fwd_in_valid   (fwd_in_valid),
    .fwd_in_ready   (fwd_in_ready),
    .fwd_in_data    (fwd_in_data),
    .fwd_in_vrf     (fwd_in_vrf),
    .fwd_in_tuple   (fwd_in_tuple),
    .fwd_out_valid  (fwd_out_valid),
    .fwd_out_ready  (fwd_out_ready),
    .fwd_out_data   (fwd_out_data),
    .fwd_out_vrf    (fwd_out_vrf),
    .fwd_out_strip  (fwd_out_strip),
    .fwd_out_status (fwd_out_status),
    .rev_in_valid   (rev_in_valid),
    .rev_in_ready   (rev_in_ready),
    .rev_in_data    (rev_in_data),
    .rev_in_vrf     (rev_in_vrf),
    .rev_out_valid  (rev_out_valid),
    .rev_out_ready  (rev_out_ready),
    .rev_out_data   (rev_out_data),
    .rev_out_vrf    (rev_out_vrf),
    .rev_out_push   (rev_out_push),
    .rev_out_nhctx  (rev_out_nhctx),
    .rev_out_hit    (rev_out_hit),
    .rev_out_status (rev_out_status),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // Run state
  string test_name;
  int errors = 0;
  int checked_fwd = 0;
  int checked_rev = 0;
  int checked_ahb = 0;
  int fwd_count = 0;
  int rev_count = 0;
  int min_fwd = 0;
  int min_rev = 0;
  int min_ahb = 0;

  int cur_phase = 0;
  int fwd_in_ptr = 0;
  int fwd_out_ptr = 0;
  int rev_in_ptr = 0;
  int rev_out_ptr = 0;
  int fwd_gap_count = 0;
  int rev_gap_count = 0;
  bit fwd_pending = 1'b0;
  bit rev_pending = 1'b0;
  bit abort_request = 1'b0;
  int abort_phase = 0;
  bit alt_switched = 1'b0;

  longint cycle = 0;
  longint fab_cycle = 0;
  longint mark_cycle = 0;
  int core_reset_edges = 1;
  int fab_reset_edges = 1;
  int fab_since_release = 0;
  int since_release = 0;
  bit released_once = 1'b0;
  bit ready_rise_seen = 1'b0;

  int fwd_ready_mode = READY_ALWAYS;
  int fwd_ready_arg = 0;
  int rev_ready_mode = READY_ALWAYS;
  int rev_ready_arg = 0;
  int fwd_burst_left = 0;
  bit fwd_burst_state = 1'b1;
  int rev_burst_left = 0;
  bit rev_burst_state = 1'b1;

  longint fwd_out_total = 0;
  longint rev_out_total = 0;
  longint fwd_stall_total = 0;
  longint rev_stall_total = 0;
  bit moved_at_edge = 1'b0;
  longint last_fwd_out_cycle = 0;
  longint longest_fwd_gap = 0;
  longint rev_accept_cycle [REV_MAX];
  longint rev_head_seen = -1;
  int latency_max = 0;
  int latency_samples = 0;
  int rev_low_stretch = 0;
  bit rev_ready_seen = 1'b0;
  bit ahb_trace = 1'b0;

  // Checks

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic fwd_record_t fwd_at(int index);
    return fwd_record_t'(fwd_mem[index]);
  endfunction

  function automatic rev_record_t rev_at(int index);
    return rev_record_t'(rev_mem[index]);
  endfunction

  function automatic int next_phase_fwd(int from, int phase);
    int index = from;
    while (index < fwd_count && int'(fwd_at(index).phase) <= phase) index++;
    return index;
  endfunction

  function automatic int next_phase_rev(int from, int phase);
    int index = from;
    while (index < rev_count && int'(rev_at(index).phase) <= phase) index++;
    return index;
  endfunction

  function automatic bit ready_value(int mode, int arg, ref int burst_left, ref bit burst_state);
    case (mode)
      READY_RANDOM: return $urandom_range(255) < arg;
      READY_LOW: return 1'b0;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_state = $urandom_range(1);
          burst_left = $urandom_range(arg < 1 ? 1 : arg, 1);
        end
        burst_left--;
        return burst_state;
      end
      default: return 1'b1;
    endcase
  endfunction

  function automatic void check_fwd_out();
    fwd_record_t record;
    bit status_ok;
    if (fwd_out_ptr >= fwd_in_ptr) begin
      fail($sformatf("cycle %0d: fwd_out gives a descriptor that was never sent (data %h)", cycle, fwd_out_data));
      return;
    end
    record = fwd_at(fwd_out_ptr);
    status_ok = fwd_out_status == record.exp_status[1:0];
    if (record.flags[0]) begin
      if (fwd_out_status == record.alt_status[1:0] && record.alt_status != record.exp_status) begin
        alt_switched = 1'b1;
      end else if (status_ok && alt_switched) begin
        status_ok = 1'b0;
      end
      status_ok = status_ok || fwd_out_status == record.alt_status[1:0];
    end
    if (fwd_out_data !== record.exp_data || fwd_out_vrf !== record.exp_vrf
        || fwd_out_strip !== record.exp_strip || !status_ok) begin
      fail($sformatf("cycle %0d: fwd descriptor %0d: seen data %h vrf %h strip %0d status %0d, expected data %h vrf %h strip %0d status %0d (or %0d)",
                     cycle, fwd_out_ptr, fwd_out_data, fwd_out_vrf, fwd_out_strip, fwd_out_status,
                     record.exp_data, record.exp_vrf, record.exp_strip, record.exp_status,
                     record.alt_status));
    end
    checked_fwd++;
    fwd_out_ptr++;
  endfunction

  function automatic bit rev_matches(rev_record_t record, bit alternative);
    if (alternative) begin
      return rev_out_data === record.alt_data && rev_out_push === record.alt_push[4:0]
             && rev_out_nhctx === record.alt_nhctx && rev_out_hit === record.alt_hit[0]
             && rev_out_status === record.alt_status[1:0];
    end
    return rev_out_data === record.exp_data && rev_out_push === record.exp_push[4:0]
           && rev_out_nhctx === record.exp_nhctx && rev_out_hit === record.exp_hit[0]
           && rev_out_status === record.exp_status[1:0];
  endfunction

  // Grouped reverse records: once one misses, none of its group may hit again
  bit gone_group [int];

  function automatic bit all_ports_moving();
    return fwd_in_valid && fwd_in_ready === 1'b1 && fwd_out_valid === 1'b1 && fwd_out_ready
           && rev_in_valid && rev_in_ready === 1'b1 && rev_out_valid === 1'b1 && rev_out_ready;
  endfunction

  function automatic void check_rev_out();
    rev_record_t record;
    int group;
    if (rev_out_ptr >= rev_in_ptr) begin
      fail($sformatf("cycle %0d: rev_out gives a descriptor that was never sent (data %h)", cycle, rev_out_data));
      return;
    end
    record = rev_at(rev_out_ptr);
    if (rev_out_vrf !== record.exp_vrf
        || !(rev_matches(record, 1'b0) || (record.flags[0] && rev_matches(record, 1'b1)))) begin
      fail($sformatf("cycle %0d: rev descriptor %0d: seen data %h vrf %h push %0d nhctx %h hit %0d status %0d, expected data %h vrf %h push %0d nhctx %h hit %0d status %0d%s",
                     cycle, rev_out_ptr, rev_out_data, rev_out_vrf, rev_out_push, rev_out_nhctx,
                     rev_out_hit, rev_out_status, record.exp_data, record.exp_vrf, record.exp_push,
                     record.exp_nhctx, record.exp_hit, record.exp_status,
                     record.flags[0] ? $sformatf(" (or hit %0d status %0d nhctx %h)", record.alt_hit,
                                                 record.alt_status, record.alt_nhctx) : ""));
    end
    group = int'(record.pad[15:0]);
    if (group != 0) begin
      if (rev_out_hit === 1'b0) begin
        gone_group[group] = 1'b1;
      end else if (gone_group.exists(group)) begin
        fail($sformatf("cycle %0d: rev descriptor %0d hits with nhctx %h, but its key (group %0d) has already missed",
                       cycle, rev_out_ptr, rev_out_nhctx, group));
      end
    end
    checked_rev++;
    rev_out_ptr++;
  endfunction

  // Edge counters
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!core_rst_n) begin
      core_reset_edges <= core_reset_edges + 1;
      since_release <= 0;
    end else begin
      core_reset_edges <= 0;
      since_release <= since_release + 1;
    end
  end

  always @(posedge fab_clk) begin
    fab_cycle <= fab_cycle + 1;
    if (!fab_rst_n) begin
      fab_reset_edges <= fab_reset_edges + 1;
      fab_since_release <= 0;
    end else begin
      fab_reset_edges <= 0;
      fab_since_release <= fab_since_release + 1;
    end
  end

  // Descriptor streams, driven and sampled on the falling edge
  always @(negedge core_clk) begin
    fwd_record_t fwd_next;
    rev_record_t rev_next;
    bit fwd_free;
    bit rev_free;

    // Transfers at the rising edge just passed
    fwd_free = !fwd_in_valid;
    rev_free = !rev_in_valid;
    if (fwd_pending) begin
      fwd_in_ptr++;
      fwd_free = 1'b1;
      fwd_gap_count = 0;
    end
    if (rev_pending) begin
      rev_accept_cycle[rev_in_ptr] = cycle;
      rev_in_ptr++;
      rev_free = 1'b1;
      rev_gap_count = 0;
    end
    fwd_pending = 1'b0;
    rev_pending = 1'b0;

    if (abort_request) begin
      abort_request = 1'b0;
      fwd_in_valid <= 1'b0;
      rev_in_valid <= 1'b0;
      fwd_in_ptr = next_phase_fwd(fwd_out_ptr, abort_phase);
      fwd_out_ptr = fwd_in_ptr;
      rev_in_ptr = next_phase_rev(rev_out_ptr, abort_phase);
      rev_out_ptr = rev_in_ptr;
      rev_head_seen = -1;
      alt_switched = 1'b0;
    end else begin
      // Next forward descriptor
      if (fwd_free) begin
        fwd_in_valid <= 1'b0;
        if (fwd_in_ptr < fwd_count) begin
          fwd_next = fwd_at(fwd_in_ptr);
          if (int'(fwd_next.phase) <= cur_phase) begin
            if (fwd_gap_count >= int'(fwd_next.gap)) begin
              fwd_in_valid <= 1'b1;
              fwd_in_data <= fwd_next.data;
              fwd_in_vrf <= fwd_next.vrf;
              fwd_in_tuple <= fwd_next.tuple;
            end else begin
              fwd_gap_count++;
            end
          end
        end
      end

      // Next reverse descriptor, held until the forward descriptor it waits for has left
      if (rev_free) begin
        rev_in_valid <= 1'b0;
        if (rev_in_ptr < rev_count) begin
          rev_next = rev_at(rev_in_ptr);
          if (int'(rev_next.phase) <= cur_phase
              && (rev_next.wait_fwd == NO_WAIT || fwd_out_ptr > int'(rev_next.wait_fwd))) begin
            if (rev_gap_count >= int'(rev_next.gap)) begin
              rev_in_valid <= 1'b1;
              rev_in_data <= rev_next.data;
              rev_in_vrf <= rev_next.vrf;
            end else begin
              rev_gap_count++;
            end
          end
        end
      end
    end
  end

  // Handshakes and outputs, after the inputs above have settled
  always @(negedge core_clk) begin
    int outstanding;
    #0.01;
    if (!core_rst_n || core_reset_edges > 0) begin
      if (fwd_in_ready === 1'b1) fail($sformatf("cycle %0d: fwd_in_ready high in core reset", cycle));
      if (rev_in_ready === 1'b1) fail($sformatf("cycle %0d: rev_in_ready high in core reset", cycle));
      if (fwd_out_valid === 1'b1) fail($sformatf("cycle %0d: fwd_out_valid high in core reset", cycle));
      if (rev_out_valid === 1'b1) fail($sformatf("cycle %0d: rev_out_valid high in core reset", cycle));
    end else if (since_release < CLEAR_CYCLES && released_once) begin
      if (fwd_in_ready === 1'b1) fail($sformatf("cycle %0d: fwd_in_ready high %0d cycles after core reset, before the table clear", cycle, since_release));
      if (rev_in_ready === 1'b1) fail($sformatf("cycle %0d: rev_in_ready high %0d cycles after core reset, before the table clear", cycle, since_release));
    end

    // Both readies rise together at a fixed edge after the release
    if (!core_rst_n || core_reset_edges > 0) begin
      ready_rise_seen = 1'b0;
    end else if (released_once && !ready_rise_seen && (fwd_in_ready === 1'b1 || rev_in_ready === 1'b1)) begin
      ready_rise_seen = 1'b1;
      if (fwd_in_ready !== 1'b1 || rev_in_ready !== 1'b1 || since_release != READY_EDGES) begin
        fail($sformatf("cycle %0d: fwd_in_ready %b and rev_in_ready %b rise %0d edges after core reset release, expected both at %0d",
                       cycle, fwd_in_ready, rev_in_ready, since_release, READY_EDGES));
      end
    end

    // rev_in_ready falls for a full buffer, or for a cycle per lookup held back for lrn_wait
    outstanding = rev_in_ptr - rev_out_ptr;
    if (core_rst_n && core_reset_edges == 0 && rev_ready_seen && rev_in_ready === 1'b0 && outstanding < 64) begin
      rev_low_stretch++;
      if (rev_low_stretch > REV_HOLD_LIMIT) begin
        fail($sformatf("cycle %0d: rev_in_ready low for %0d cycles with only %0d reverse descriptors held", cycle,
                       rev_low_stretch, outstanding));
      end
    end else begin
      rev_low_stretch = 0;
    end
    if (outstanding > REV_HELD_LIMIT) fail($sformatf("cycle %0d: %0d reverse descriptors held, at most %0d fit", cycle, outstanding, REV_HELD_LIMIT));
    if (!core_rst_n || core_reset_edges > 0) rev_ready_seen = 1'b0;
    else if (rev_in_ready === 1'b1) rev_ready_seen = 1'b1;

    fwd_out_ready <= ready_value(fwd_ready_mode, fwd_ready_arg, fwd_burst_left, fwd_burst_state);
    rev_out_ready <= ready_value(rev_ready_mode, rev_ready_arg, rev_burst_left, rev_burst_state);
  end

  always @(negedge core_clk) begin
    #0.02;
    if (core_rst_n && core_reset_edges == 0 && rev_out_valid === 1'b1 && rev_head_seen < 0) begin
      rev_head_seen = cycle + 1;
    end
  end

  // Transfers are taken as the ports stand at the rising edge itself, so a reset asserted between
  // the falling edge and the rising edge decides them as it does in the engine.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      if (fwd_in_ready === 1'b1) fail($sformatf("cycle %0d: fwd_in_ready high at an edge with core_rst_n low", cycle));
      if (rev_in_ready === 1'b1) fail($sformatf("cycle %0d: rev_in_ready high at an edge with core_rst_n low", cycle));
      if (fwd_out_valid === 1'b1) fail($sformatf("cycle %0d: fwd_out_valid high at an edge with core_rst_n low", cycle));
      if (rev_out_valid === 1'b1) fail($sformatf("cycle %0d: rev_out_valid high at an edge with core_rst_n low", cycle));
    end

    fwd_pending = fwd_in_valid && fwd_in_ready === 1'b1;
    rev_pending = rev_in_valid && rev_in_ready === 1'b1;
    moved_at_edge = all_ports_moving();
    if (core_rst_n && fwd_in_valid && fwd_in_ready !== 1'b1) fwd_stall_total++;
    if (core_rst_n && rev_in_valid && rev_in_ready !== 1'b1) rev_stall_total++;

    if (fwd_out_valid === 1'b1 && fwd_out_ready) begin
      check_fwd_out();
      fwd_out_total++;
      if (cycle - last_fwd_out_cycle > longest_fwd_gap) longest_fwd_gap = cycle - last_fwd_out_cycle;
      last_fwd_out_cycle = cycle;
    end
    if (rev_out_valid === 1'b1 && rev_out_ready) begin
      if (rev_out_ptr < rev_in_ptr && rev_head_seen >= 0) begin
        if (int'(rev_head_seen - rev_accept_cycle[rev_out_ptr]) - 1 > latency_max) begin
          latency_max = int'(rev_head_seen - rev_accept_cycle[rev_out_ptr]) - 1;
        end
        latency_samples++;
      end
      check_rev_out();
      rev_out_total++;
      rev_head_seen = -1;
    end
  end

  // AHB-Lite master: one transfer at a time, driven and sampled on the falling edge of fab_clk
  bit           ahb_request = 1'b0;
  bit           ahb_done = 1'b0;
  bit           ahb_aborted = 1'b0;
  bit           ahb_req_write;
  logic [31:0]  ahb_req_addr;
  logic [31:0]  ahb_req_data;
  logic [2:0]   ahb_req_size;
  logic [31:0]  ahb_result_data;
  bit           ahb_result_error;
  int           ahb_result_waits;
  int           ahb_state = 0;
  int           ahb_waits = 0;
  bit           ahb_error_first = 1'b0;

  always @(negedge fab_clk) begin
    if (!fab_rst_n && fab_reset_edges > 2) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("fab cycle %0d: HREADYOUT %b HRESP %b in fabric reset", fab_cycle, ahb_hreadyout, ahb_hresp));
      end
    end
    if (!fab_rst_n) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      if (ahb_state != 0) begin
        ahb_aborted = 1'b1;
        ahb_done = 1'b1;
        ahb_request = 1'b0;
      end
      ahb_state = 0;
    end else begin
      case (ahb_state)
        0: begin
          if (ahb_request && !ahb_done) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b10;
            ahb_haddr <= ahb_req_addr;
            ahb_hwrite <= ahb_req_write;
            ahb_hsize <= ahb_req_size;
            ahb_hburst <= 3'd0;
            ahb_hprot <= 4'b0011;
            ahb_waits = 0;
            ahb_error_first = 1'b0;
            ahb_state = 1;
            #0.01;
            if (ahb_hreadyout !== 1'b1) begin
              fail($sformatf("fab cycle %0d: HREADYOUT low with no transfer in progress, %0d cycles after fabric reset",
                             fab_cycle, fab_since_release));
              ahb_state = 3;
            end
          end
        end
        3: begin
          // The address phase lasts until HREADY is high at its edge.
          #0.01;
          if (ahb_hreadyout === 1'b1) ahb_state = 1;
        end
        1: begin
          ahb_hsel <= 1'b0;
          ahb_htrans <= 2'b00;
          ahb_hwdata <= ahb_req_write ? ahb_req_data : 32'hDEAD_BEEF;
          ahb_state = 2;
        end
        default: ;
      endcase
      if (ahb_state == 2) begin
        // Response at the rising edge ahead
        #0.01;
        if (ahb_hreadyout === 1'b1) begin
          if (ahb_hresp === 1'b1 && !ahb_error_first) begin
            fail($sformatf("fab cycle %0d: ERROR response without its first cycle (addr %h)", fab_cycle, ahb_req_addr));
          end
          if (ahb_trace) begin
            $display("fab cycle %0d: %s %h data %h: %s after %0d waits", fab_cycle, ahb_req_write ? "write" : "read",
                     ahb_req_addr, ahb_req_write ? ahb_req_data : ahb_hrdata, ahb_hresp === 1'b1 ? "ERROR" : "OKAY",
                     ahb_waits);
          end
          ahb_result_data = ahb_hrdata;
          ahb_result_error = ahb_hresp === 1'b1;
          ahb_result_waits = ahb_waits;
          ahb_done = 1'b1;
          ahb_request = 1'b0;
          ahb_state = 0;
        end else begin
          if (ahb_hresp === 1'b1) ahb_error_first = 1'b1;
          else if (ahb_error_first) fail($sformatf("fab cycle %0d: ERROR response with HRESP dropped in its second cycle", fab_cycle));
          ahb_waits++;
          if (ahb_waits > 400) begin
            fail($sformatf("fab cycle %0d: AHB access to %h holds HREADYOUT low for 400 cycles", fab_cycle, ahb_req_addr));
            ahb_result_error = 1'b1;
            ahb_result_waits = ahb_waits;
            ahb_done = 1'b1;
            ahb_request = 1'b0;
            ahb_state = 0;
          end
        end
      end
    end
  end

  task automatic ahb_start(bit write, logic [31:0] addr, logic [31:0] data, logic [2:0] size);
    ahb_req_write = write;
    ahb_req_addr = addr;
    ahb_req_data = data;
    ahb_req_size = size;
    ahb_aborted = 1'b0;
    ahb_done = 1'b0;
    ahb_request = 1'b1;
  endtask

  task automatic ahb_finish(output logic [31:0] data, output bit error, output int waits, output bit aborted);
    while (!ahb_done) @(negedge fab_clk);
    #0.05;
    data = ahb_result_data;
    error = ahb_result_error;
    waits = ahb_result_waits;
    aborted = ahb_aborted;
    ahb_done = 1'b0;
  endtask

  task automatic ahb_access(bit write, logic [31:0] addr, logic [31:0] data, logic [2:0] size,
                            output logic [31:0] result, output bit error, output int waits);
    bit aborted;
    ahb_start(write, addr, data, size);
    ahb_finish(result, error, waits, aborted);
  endtask

  // A pair of reads of one 64-bit value must both give the expected words or both the alternatives.
  int pair_choice = -1;

  task automatic check_read(logic [31:0] addr, logic [31:0] expected, logic [31:0] mask, bit expect_error,
                            bit has_alt, logic [31:0] alt, logic [2:0] size, logic [1:0] pair = 2'b00);
    logic [31:0] result;
    bit error;
    int waits;
    int choice;
    ahb_access(1'b0, addr, 32'h0, size, result, error, waits);
    checked_ahb++;
    if (waits > AHB_WAIT_LIMIT) begin
      fail($sformatf("AHB read %h: %0d wait states, limit %0d", addr, waits, AHB_WAIT_LIMIT));
    end
    choice = -1;
    if (!error && (result & mask) === (expected & mask)) choice = 0;
    else if (!error && has_alt && (result & mask) === (alt & mask)) choice = 1;
    if (error != expect_error) begin
      fail($sformatf("AHB read %h (size %0d): response %s, expected %s", addr, size,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end else if (!error && choice < 0) begin
      fail($sformatf("AHB read %h: data %h, expected %h%s under mask %h", addr, result, expected,
                     has_alt ? $sformatf(" or %h", alt) : "", mask));
    end else if (pair[1] && choice != pair_choice) begin
      fail($sformatf("AHB read %h: data %h is the %s word, but the first word of the entry was the %s one, so the entry is torn",
                     addr, result, choice == 1 ? "new" : "old", pair_choice == 1 ? "new" : "old"));
    end
    if (pair[0]) pair_choice = choice;
  endtask

  task automatic check_write(logic [31:0] addr, logic [31:0] data, logic [2:0] size, bit expect_error);
    logic [31:0] result;
    bit error;
    int waits;
    ahb_access(1'b1, addr, data, size, result, error, waits);
    checked_ahb++;
    if (waits > AHB_WAIT_LIMIT) begin
      fail($sformatf("AHB write %h: %0d wait states, limit %0d", addr, waits, AHB_WAIT_LIMIT));
    end
    if (error != expect_error) begin
      fail($sformatf("AHB write %h (size %0d): response %s, expected %s", addr, size,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  // A core reset ends every access with ERROR at once, the first one after its release too.
  task automatic expect_quick_error(string when);
    logic [31:0] result;
    bit error;
    int waits;
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, result, error, waits);
    checked_ahb++;
    if (!error) fail($sformatf("AHB read of STATUS %s: OKAY (data %h), expected ERROR", when, result));
    else if (waits > 4) fail($sformatf("AHB read of STATUS %s: ERROR after %0d wait states", when, waits));
  endtask

  task automatic abort_streams();
    abort_phase = cur_phase;
    abort_request = 1'b1;
    @(negedge core_clk);
    #0.1;
  endtask

  task automatic core_reset_hold(int hold);
    int elapsed;
    longint start;
    start = cycle;
    repeat (16) @(negedge core_clk);
    expect_quick_error("during core reset");
    while (cycle - start < hold) @(negedge core_clk);
  endtask

  task automatic core_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released_once = 1'b1;
    @(negedge fab_clk);
    expect_quick_error("in the first cycle after core reset");
  endtask

  task automatic wait_ready(int timeout);
    logic [31:0] result;
    bit error;
    int waits;
    longint start;
    start = cycle;
    forever begin
      ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, result, error, waits);
      if (!error && result[0]) break;
      if (cycle - start > timeout) begin
        fail($sformatf("cycle %0d: STATUS.init_done not set %0d cycles after reset", cycle, timeout));
        break;
      end
      repeat (16) @(negedge fab_clk);
    end
    checked_ahb++;
  endtask

  function automatic bit streams_idle();
    return (fwd_in_ptr >= fwd_count || int'(fwd_at(fwd_in_ptr).phase) > cur_phase)
           && (rev_in_ptr >= rev_count || int'(rev_at(rev_in_ptr).phase) > cur_phase)
           && fwd_out_ptr == fwd_in_ptr && rev_out_ptr == rev_in_ptr && !fwd_in_valid && !rev_in_valid;
  endfunction

  task automatic drain(int timeout);
    longint start;
    start = cycle;
    while (!streams_idle()) begin
      @(negedge core_clk);
      if (cycle - start > timeout) begin
        fail($sformatf("cycle %0d: phase %0d not drained after %0d cycles: forward %0d sent, %0d out; reverse %0d sent, %0d out", cycle, cur_phase, timeout, fwd_in_ptr, fwd_out_ptr,
                       rev_in_ptr, rev_out_ptr));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Exact counts over the window, so that a single lost cycle shows. A stall cycle is one in which
  // the source offers a descriptor and the engine's ready is low.
  task automatic measure(op_t op);
    longint fwd_start;
    longint rev_start;
    longint fwd_stall_start;
    longint rev_stall_start;
    longint fwd_moved;
    longint rev_moved;
    longint fwd_stalls;
    longint rev_stalls;
    real fwd_rate;
    real rev_rate;
    repeat (op.a) @(negedge core_clk);
    fwd_start = fwd_out_total;
    rev_start = rev_out_total;
    fwd_stall_start = fwd_stall_total;
    rev_stall_start = rev_stall_total;
    longest_fwd_gap = 0;
    last_fwd_out_cycle = cycle;
    repeat (op.b) @(negedge core_clk);
    #0.1;
    fwd_moved = fwd_out_total - fwd_start;
    rev_moved = rev_out_total - rev_start;
    fwd_stalls = fwd_stall_total - fwd_stall_start;
    rev_stalls = rev_stall_total - rev_stall_start;
    fwd_rate = real'(fwd_moved) / real'(op.b);
    rev_rate = real'(rev_moved) / real'(op.b);
    if (op.c[0]) begin
      $display("FIGURE cycles %0d", op.b);
      $display("FIGURE fwd_descriptors %0d", fwd_moved);
      $display("FIGURE rev_descriptors %0d", rev_moved);
      $display("FIGURE fwd_stall_cycles %0d", fwd_stalls);
      $display("FIGURE rev_stall_cycles %0d", rev_stalls);
      $display("FIGURE fwd_per_cycle %0.6f", fwd_rate);
      $display("FIGURE rev_per_cycle %0.6f", rev_rate);
    end
    if (op.c[2]) begin
      $display("FIGURE hot_cycles %0d", op.b);
      $display("FIGURE hot_fwd_descriptors %0d", fwd_moved);
      $display("FIGURE hot_rev_descriptors %0d", rev_moved);
      $display("FIGURE hot_fwd_stall_cycles %0d", fwd_stalls);
      $display("FIGURE hot_rev_stall_cycles %0d", rev_stalls);
      $display("FIGURE hot_fwd_per_cycle %0.6f", fwd_rate);
      $display("FIGURE hot_rev_per_cycle %0.6f", rev_rate);
    end
    if (op.c[1]) begin
      $display("forward progress under one hot reverse slice: %0d descriptors in %0d cycles (%0.3f a cycle), longest gap %0d cycles",
               fwd_out_total - fwd_start, op.b, fwd_rate, longest_fwd_gap);
      if (fwd_out_total - fwd_start < op.d) begin
        fail($sformatf("forward path moved %0d descriptors in %0d cycles, expected at least %0d",
                       fwd_out_total - fwd_start, op.b, op.d));
      end
      if (longest_fwd_gap > op.e) begin
        fail($sformatf("forward path stood still for %0d cycles, limit %0d", longest_fwd_gap, op.e));
      end
    end
  endtask

  // Core reset during an access, at a chosen point of the register handshake
  task automatic core_reset_during_access(op_t op);
    logic [31:0] result;
    bit error;
    int waits;
    bit aborted;
    longint asserted;
    ahb_start(op.a[0], op.b, op.c, 3'd2);
    @(negedge fab_clk);
    repeat (op.d) @(negedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    asserted = fab_cycle;
    abort_streams();
    ahb_finish(result, error, waits, aborted);
    checked_ahb++;
    if (fab_cycle - asserted > 16) begin
      fail($sformatf("access to %h ended %0d fab cycles after the core reset", op.b, fab_cycle - asserted));
    end
    if (!error && !op.a[0] && result !== op.f) begin
      fail($sformatf("access to %h caught by a core reset returned OKAY with %h, expected %h", op.b, result, op.f));
    end
    core_reset_hold(op.e);
    core_release();
  endtask

  // Fabric reset during an access; the core keeps running
  task automatic fab_reset_during_access(op_t op);
    logic [31:0] result;
    bit error;
    int waits;
    bit aborted;
    ahb_start(op.a[0], op.b, op.c, 3'd2);
    @(negedge fab_clk);
    repeat (op.d[15:0]) @(negedge fab_clk);
    #(0.3 + op.d[31:16] / 1000.0);
    fab_rst_n = 1'b0;
    ahb_finish(result, error, waits, aborted);
    repeat (op.e) @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    if (op.f[31]) first_read_after_fab_reset({20'h0, op.f[11:0]}, op.g);
    else first_access_after_fab_reset();
  endtask

  task automatic first_access_after_fab_reset();
    logic [31:0] result;
    bit error;
    int waits;
    @(negedge fab_clk);
    ahb_access(1'b0, REG_STATUS, 32'h0, 3'd2, result, error, waits);
    checked_ahb++;
    if (error || !result[0]) begin
      fail($sformatf("AHB read of STATUS in the first cycle after fabric reset: %s, data %h, expected OKAY with init_done",
                     error ? "ERROR" : "OKAY", result));
    end
  endtask

  // A short fabric reset can end while the core still acknowledges the access it cut off, and
  // the next access must not take that acknowledge or its data.
  task automatic first_read_after_fab_reset(logic [31:0] addr, logic [31:0] expected);
    logic [31:0] result;
    bit error;
    int waits;
    @(negedge fab_clk);
    ahb_access(1'b0, addr, 32'h0, 3'd2, result, error, waits);
    checked_ahb++;
    if (error || result[23:0] !== expected[23:0]) begin
      fail($sformatf("AHB read of %h in the first cycle after fabric reset: %s, data %h, expected OKAY with %h in bits 23:0",
                     addr, error ? "ERROR" : "OKAY", result, expected));
    end
  endtask

  // A reset placed next to an edge must meet transfers on every descriptor port at that edge, or
  // it tests nothing. Before the edge the ports show what the edge would move, and after it the
  // rising-edge block has recorded what it moved.
  function automatic void reset_meets_transfers(string what, bit after_edge);
    bit moving;
    string place;
    moving = after_edge ? moved_at_edge : all_ports_moving();
    place = "just before";
    if (after_edge) place = "just after";
    if (moving) $display("cycle %0d: %s %s an edge at which every descriptor port moves", cycle, what, place);
    else fail($sformatf("cycle %0d: the %s %s an edge meets no transfer on some descriptor port", cycle, what, place));
  endfunction

  // A fabric reset next to the edge that ends an access, which must end normally: a read with
  // its data and a write with its effect, checked by a later read
  task automatic fab_reset_at_end(op_t op);
    logic [31:0] result;
    bit error;
    int waits;
    bit aborted;
    ahb_start(op.a[0], op.b, op.c, 3'd2);

    // The master flags the end at the falling edge before the edge that ends the access.
    do begin
      @(negedge fab_clk);
      #0.05;
    end while (!ahb_done);
    if (op.d == EDGE_BEFORE) #(0.95 - op.e / 1000.0);
    else #(0.95 + op.e / 1000.0);
    fab_rst_n = 1'b0;
    ahb_finish(result, error, waits, aborted);
    checked_ahb++;
    if (error || aborted || (!op.a[0] && result !== op.f)) begin
      fail($sformatf("AHB %s of %h with a fabric reset %0d ps %s the edge that ends it: %s, data %h, expected OKAY%s",
                     op.a[0] ? "write" : "read", op.b, op.e, op.d == EDGE_BEFORE ? "before" : "after",
                     aborted ? "abandoned" : (error ? "ERROR" : "OKAY"), result,
                     op.a[0] ? "" : $sformatf(" with %h", op.f)));
    end
    repeat (op.g) @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    first_access_after_fab_reset();
  endtask

  // Pending table and register crossing checks
  localparam logic [7:0] OP_FAB_RESET_FIRST = 8'h20;
  localparam logic [7:0] OP_FAB_RESET_END = 8'h21;

  // A fabric reset, alone or right behind a read, then a read in the first cycle after it that
  // must end with its data, its HREADYOUT rising no earlier than edge op.e after fab_rst_n rises
  task automatic fab_reset_first_read(op_t op);
    logic [31:0] result;
    bit error;
    int waits;
    bit aborted;
    longint released;
    longint edges;
    if (op.f[0]) check_read(op.b, op.c, op.d, 1'b0, 1'b0, 32'h0, 3'd2);
    else @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    repeat (op.a) @(negedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    released = fab_cycle;

    // The master flags the end at the falling edge after HREADYOUT rises, so sample just after it.
    @(negedge fab_clk);
    ahb_start(1'b0, op.b, 32'h0, 3'd2);
    do begin
      @(negedge fab_clk);
      #0.02;
    end while (!ahb_done);
    edges = fab_cycle - released;
    ahb_finish(result, error, waits, aborted);
    checked_ahb++;
    $display("fabric reset of %0d cycles (behind a read %0d): HREADYOUT of the first read rose at edge %0d after the release",
             op.a, op.f[0], edges);
    if (error || (result & op.d) !== (op.c & op.d)) begin
      fail($sformatf("AHB read of %h after a fabric reset of %0d cycles: %s, data %h, expected OKAY with %h under mask %h",
                     op.b, op.a, error ? "ERROR" : "OKAY", result, op.c, op.d));
    end
    if (edges < longint'(op.e)) begin
      fail($sformatf("AHB read of %h after a fabric reset of %0d cycles: HREADYOUT rose at fab_clk edge %0d after the release, expected no earlier than edge %0d",
                     op.b, op.a, edges, op.e));
    end
  endtask

  // Sequencer
  initial begin
    op_t op;
    int pc;
    string file;

    ahb_trace = $test$plusargs("ahb_trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < OPS_MAX; i++) ops_mem[i] = '0;
    $readmemh($sformatf("tests/cases/%s.ops.hex", test_name), ops_mem);
    $readmemh($sformatf("tests/cases/%s.fwd.hex", test_name), fwd_mem);
    $readmemh($sformatf("tests/cases/%s.rev.hex", test_name), rev_mem);
    op = op_t'(ops_mem[0]);
    if (op.code != OP_COUNTS) begin
      $display("case %s could not be read", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    fwd_count = op.a;
    rev_count = op.b;
    min_fwd = op.c;
    min_rev = op.d;
    min_ahb = op.e;
    $display("case %s: %0d forward and %0d reverse descriptors, core clock %0.3f ns", test_name, fwd_count,
             rev_count, core_period);

    // Power-up reset
    repeat (10) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    released_once = 1'b1;
    @(negedge fab_clk);
    expect_quick_error("in the first cycle after power-up reset");

    pc = 1;
    forever begin
      op = op_t'(ops_mem[pc]);
      pc++;
      case (op.code)
        OP_END: break;
        OP_PHASE: begin
          cur_phase = op.a;
          alt_switched = 1'b0;
        end
        OP_DRAIN: drain(op.a);
        OP_WAIT: repeat (op.a) @(negedge core_clk);
        OP_WAIT_FAB: repeat (op.a) @(negedge fab_clk);
        OP_WRITE: check_write(op.a, op.b, op.c[2:0], op.d[0]);
        OP_READ: check_read(op.a, op.b, op.c, op.d[0], op.f[0], op.e, op.g[2:0], op.f[2:1]);
        OP_WAIT_READY: wait_ready(op.a);
        OP_READY_MODE: begin
          fwd_ready_mode = op.a;
          fwd_ready_arg = op.b;
          rev_ready_mode = op.c;
          rev_ready_arg = op.d;
        end
        OP_MEASURE: measure(op);
        OP_LATENCY: begin
          $display("reverse latency over %0d descriptors", latency_samples);
          $display("FIGURE rev_latency_max %0d", latency_max);
          if (latency_samples == 0) fail("no reverse descriptor was timed");
          if (latency_max > LATENCY_LIMIT) begin
            fail($sformatf("reverse latency %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
          end
        end
        OP_CORE_RESET: begin
          if (op.d == EDGE_BEFORE) begin
            @(negedge core_clk);
            #(core_period / 2.0 - op.e / 1000.0);
          end else if (op.d == EDGE_AFTER) begin
            @(posedge core_clk);
            #(op.e / 1000.0);
          end else begin
            @(posedge core_clk);
            #(0.1 + op.c / 1000.0);
          end
          if (op.d != 0) reset_meets_transfers("core reset", op.d == EDGE_AFTER);
          core_rst_n = 1'b0;
          abort_streams();
          if (op.b != 0) cur_phase = op.b;
          core_reset_hold(op.a);
          core_release();
        end
        OP_CORE_RESET_AHB: core_reset_during_access(op);
        OP_FAB_RESET: begin
          @(negedge fab_clk);
          #0.3;
          fab_rst_n = 1'b0;
          repeat (op.a) @(negedge fab_clk);
          #0.3;
          fab_rst_n = 1'b1;
          first_access_after_fab_reset();
        end
        OP_FAB_RESET_AHB: fab_reset_during_access(op);
        OP_FAB_RESET_FIRST: fab_reset_first_read(op);
        OP_FAB_RESET_END: fab_reset_at_end(op);
        OP_MARK: mark_cycle = cycle;
        OP_UNTIL: begin
          if (cycle - mark_cycle > op.a) begin
            fail($sformatf("schedule point %0d passed at %0d cycles", op.a, cycle - mark_cycle));
          end
          while (cycle - mark_cycle < op.a) @(negedge core_clk);
        end
        default: begin
          fail($sformatf("unknown op %h at %0d", op.code, pc - 1));
          break;
        end
      endcase
    end

    // Closing checks
    repeat (20) @(negedge core_clk);
    $display("checked %0d forward, %0d reverse descriptors and %0d register accesses (at least %0d, %0d, %0d)",
             checked_fwd, checked_rev, checked_ahb, min_fwd, min_rev, min_ahb);
    if (checked_fwd < min_fwd || checked_rev < min_rev || checked_ahb < min_ahb) begin
      fail("fewer transactions checked than the case holds");
    end
    $display("cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish in 400 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
