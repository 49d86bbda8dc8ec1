// Reverse descriptor buffer of 64 rows, indexed by tag. Window bytes 0 to 23
// go into three regfiles when the row is allocated. The fourth regfile is
// written once per descriptor when its delay-line slot reaches R8: with the
// binding on a hit, else with bytes 24 to 31, so the two never compete for
// its write port. Rows leave from the head in arrival order once answered.
// The regfiles do not keep their read data without a read, so while R9 is
// held its row stays in use and is read again every cycle.
module rpm_desc_buffer
  import rpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    allocate,
  input  logic [191:0]            allocate_data,
  input  logic [VRF_W-1:0]        allocate_vrf,
  input  logic [1:0]              allocate_status,
  output logic [TAG_W-1:0]        tail,
  input  logic                    taken,
  output logic                    room,

  input  logic                    line_valid,
  input  logic                    line_lookup,
  input  logic [1:0]              line_slice,
  input  logic [TAG_W-1:0]        line_tag,
  input  logic [63:0]             line_bytes,

  input  logic [3:0]              rsp_valid,
  input  logic [3:0][TAG_W-1:0]   rsp_tag,
  input  logic [3:0]              rsp_hit,
  input  logic [3:0][BIND_W-1:0]  rsp_bind,

  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [DATA_W-1:0]       out_window,
  output logic [VRF_W-1:0]        out_vrf,
  output logic [1:0]              out_status,
  output logic                    out_hit
);

  localparam int STAGES = 4;
  localparam int ROWS = BUFFER_ROWS;

  // Delay line from R3 to R8, beside the lookup in the slice
  logic [STAGES-1:0]   stage_valid;
  logic [STAGES-1:0]   stage_lookup;
  logic [1:0]          stage_slice [STAGES];
  logic [TAG_W-1:0]    stage_tag [STAGES];
  logic [63:0]         stage_bytes [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], line_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_lookup <= {stage_lookup[STAGES-2:0], line_lookup};
    stage_slice[0] <= line_slice;
    stage_tag[0] <= line_tag;
    stage_bytes[0] <= line_bytes;
    for (int i = 1; i < STAGES; i++) begin
      stage_slice[i] <= stage_slice[i-1];
      stage_tag[i] <= stage_tag[i-1];
      stage_bytes[i] <= stage_bytes[i-1];
    end
  end

  // R8: response or tail bytes into the fourth regfile
  logic              answer_valid;
  logic              answer_lookup;
  logic [1:0]        answer_slice;
  logic              response_valid;
  logic              answer_hit;
  logic [TAG_W-1:0]  answer_row;
  logic [63:0]       answer_data;

  assign answer_valid = stage_valid[STAGES-1];
  assign answer_lookup = stage_lookup[STAGES-1];
  assign answer_slice = stage_slice[STAGES-1];
  assign response_valid = answer_lookup & rsp_valid[answer_slice];
  assign answer_hit = response_valid & rsp_hit[answer_slice];
  assign answer_row = response_valid ? rsp_tag[answer_slice] : stage_tag[STAGES-1];
  assign answer_data = answer_hit ? rsp_bind[answer_slice] : stage_bytes[STAGES-1];

  // Pointers and occupancy
  logic [TAG_W-1:0] head;
  logic [TAG_W:0]   used;
  logic [TAG_W:0]   used_next;
  logic [ROWS-1:0]  row_done;
  logic [ROWS-1:0]  row_hit;
  logic             issue;
  logic             hold;
  logic             handoff;
  logic             read;
  logic [TAG_W-1:0] read_row;

  // A row counts as used from the edge that takes its descriptor on rev_in
  // until R9 hands it on, so rev_in_ready falls exactly when the 64th row is
  // spoken for.
  assign used_next = used + (TAG_W+1)'(taken) - (TAG_W+1)'(handoff);
  assign room = (used_next < (TAG_W+1)'(ROWS));
  assign issue = row_done[head] & (~out_valid | out_ready);
  assign hold = out_valid & ~out_ready;
  assign handoff = out_valid & out_ready;

  // R9's row is the one before the head, read again while R9 is held
  assign read = issue | hold;
  assign read_row = hold ? head - 1'b1 : head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      head <= '0;
      used <= '0;
      out_valid <= 1'b0;
    end else begin
      tail <= tail + TAG_W'(allocate);
      head <= head + TAG_W'(issue);
      used <= used_next;
      out_valid <= issue | (out_valid & ~out_ready);
    end
  end

  // Row flags
  for (genvar r = 0; r < ROWS; r++) begin : g_flag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_done[r] <= 1'b0;
      end else if (issue && head == r) begin
        row_done[r] <= 1'b0;
      end else if (answer_valid && answer_row == r) begin
        row_done[r] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (answer_valid && answer_row == r) begin
        row_hit[r] <= answer_hit;
      end
    end
  end

  // Side flops: vrf and status, written with the row
  logic [VRF_W-1:0] row_vrf [ROWS];
  logic [1:0]       row_status [ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_side
    logic side_clk;

    rpm_clock_gate u_side_gate (
      .clk         (clk),
      .enable      (allocate && tail == r),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    logic [VRF_W-1:0] vrf;
    logic [1:0]       status;

    always_ff @(posedge side_clk) begin
      vrf <= allocate_vrf;
      status <= allocate_status;
    end

    assign row_vrf[r] = vrf;
    assign row_status[r] = status;
  end

  // Head row read, beside the regfile read
  logic read_clk;

  rpm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    out_vrf <= row_vrf[head];
    out_status <= row_status[head];
    out_hit <= row_hit[head];
  end

  // Regfiles: bytes 0..7, 8..15, 16..23, then binding or bytes 24..31
  for (genvar m = 0; m < 3; m++) begin : g_window
    rpm_regfile_64x64 u_rows (
      .clk           (clk),
      .write         (allocate),
      .write_address (tail),
      .write_data    (allocate_data[191-64*m -: 64]),
      .read          (read),
      .read_address  (read_row),
      .read_data     (out_window[255-64*m -: 64])
    );
  end

  rpm_regfile_64x64 u_answer (
    .clk           (clk),
    .write         (answer_valid),
    .write_address (answer_row),
    .write_data    (answer_data),
    .read          (read),
    .read_address  (read_row),
    .read_data     (out_window[63:0])
  );

endmodule
