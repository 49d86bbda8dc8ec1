// Control registers, counters, epoch timer and the register side of the chain map
module rpm_regs
  import rpm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              access,
  input  logic [11:2]       address,
  input  logic              write,
  input  logic [31:0]       write_data,
  output logic              done,
  output logic [31:0]       read_data,

  output logic              map_access,
  output logic              map_write,
  output logic [7:0]        map_index,
  output logic [BIND_W-1:0] map_write_data,
  input  logic [BIND_W-1:0] map_read_data,

  input  logic              init_done,
  input  logic              fwd_sent,
  input  logic              fwd_bad,
  input  logic              rev_sent,
  input  logic              rev_hit,
  input  logic              rev_error,

  output logic              md1,
  output logic              epoch_tick
);

  localparam logic [23:0] EPOCH_RESET = 24'h10_0000;
  localparam logic [23:0] EPOCH_MIN = 24'd32;

  logic        is_map;
  logic        is_high;
  logic        map_read;
  logic        read_pending;
  logic        read_high;
  logic [31:0] map_low;
  logic [23:0] epoch_length;
  logic [23:0] epoch_count;
  logic [31:0] fwd_count;
  logic [31:0] rev_count;
  logic [31:0] hit_count;
  logic [31:0] error_count;
  logic        low_clk;
  logic        epoch_clk;
  logic        epoch_write;
  logic [23:0] epoch_value;

  // Decode
  assign is_map = address[11];
  assign is_high = address[2];
  assign map_read = access & is_map & ~write;
  assign map_access = access & is_map & (~write | is_high);
  assign map_write = write;
  assign map_index = address[10:3];
  assign map_write_data = {write_data, map_low};

  // A chain map read answers one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= map_read;
    end
  end

  always_ff @(posedge clk) begin
    if (map_read) begin
      read_high <= is_high;
    end
  end

  assign done = (access & ~map_read) | read_pending;

  always_comb begin
    if (read_pending) begin
      read_data = read_high ? map_read_data[63:32] : map_read_data[31:0];
    end else begin
      case (address[4:2])
        3'd0:    read_data = {31'd0, md1};
        3'd1:    read_data = {8'd0, epoch_length};
        3'd2:    read_data = {31'd0, init_done};
        3'd4:    read_data = fwd_count;
        3'd5:    read_data = rev_count;
        3'd6:    read_data = hit_count;
        3'd7:    read_data = error_count;
        default: read_data = 32'd0;
      endcase
    end
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      md1 <= 1'b0;
    end else if (access && write && !is_map && address[4:2] == 3'd0) begin
      md1 <= write_data[0];
    end
  end

  assign epoch_write = access & write & ~is_map & (address[4:2] == 3'd1);

  // A length below 32 is raised to 32. Under full load the ager's pass needs about 1,700
  // cycles, which must fit in 64 epochs, and a shorter epoch would let a stamp wrap unseen.
  assign epoch_value = (write_data[23:5] == 19'd0) ? EPOCH_MIN : write_data[23:0];

  // The gate opens in reset too, because the reset is synchronous.
  rpm_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (~rst_n | epoch_write),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!rst_n) begin
      epoch_length <= EPOCH_RESET;
    end else begin
      epoch_length <= epoch_value;
    end
  end

  rpm_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (~rst_n | (access & write & is_map & ~is_high)),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      map_low <= 32'd0;
    end else begin
      map_low <= write_data;
    end
  end

  // Epoch timer: counts down from EPOCH_LENGTH and ticks at 1. A write
  // restarts the epoch with the new length.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_count <= EPOCH_RESET;
      epoch_tick <= 1'b0;
    end else begin
      epoch_tick <= (epoch_count <= 24'd1) & ~epoch_write;
      if (epoch_write) begin
        epoch_count <= epoch_value;
      end else if (epoch_count <= 24'd1) begin
        epoch_count <= epoch_length;
      end else begin
        epoch_count <= epoch_count - 1'b1;
      end
    end
  end

  // Counters
  logic fwd_sent_q;
  logic fwd_bad_q;
  logic rev_sent_q;
  logic rev_hit_q;
  logic rev_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_sent_q <= 1'b0;
      fwd_bad_q <= 1'b0;
      rev_sent_q <= 1'b0;
      rev_hit_q <= 1'b0;
      rev_error_q <= 1'b0;
      fwd_count <= 32'd0;
      rev_count <= 32'd0;
      hit_count <= 32'd0;
      error_count <= 32'd0;
    end else begin
      fwd_sent_q <= fwd_sent;
      fwd_bad_q <= fwd_bad;
      rev_sent_q <= rev_sent;
      rev_hit_q <= rev_hit;
      rev_error_q <= rev_error;
      fwd_count <= fwd_count + 32'(fwd_sent_q);
      rev_count <= rev_count + 32'(rev_sent_q);
      hit_count <= hit_count + 32'(rev_hit_q);
      error_count <= error_count + 32'(fwd_bad_q) + 32'(rev_error_q);
    end
  end


endmodule
