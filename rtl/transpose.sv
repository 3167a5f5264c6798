// Bit-plane transpose of 64-pixel groups into the plane store.
module transpose
  import cmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // codes from the requantizer
  input  logic                 in_valid,
  input  logic [79:0]          in_code,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_eof,
  input  logic [9:0]           in_threshold,
  input  logic                 in_sof,
  input  logic [7:0]           in_frame,
  input  logic                 in_new_tables,

  // eight beats of space freed
  output logic                 slot_return,

  // plane store write port
  input  logic                 side_free,
  output logic                 wr_en,
  output logic                 wr_last,
  output logic [6:0]           wr_addr0,
  output logic [63:0]          wr_data0,
  output logic [6:0]           wr_addr1,
  output logic [63:0]          wr_data1,

  // block state
  output logic                 state_load,
  output logic [PLANES*11-1:0] state_count,
  output logic [9:0]           state_threshold,
  output logic                 state_sof,
  output logic                 state_eof,
  output logic                 state_new_tables,
  output logic [7:0]           state_frame
);

  // ACCUMULATOR
  // Beat b of a group fills bits 8b+7:8b of every plane slice.
  logic [6:0]  beat_count;
  logic [2:0]  slot;
  logic [63:0] accumulator [PLANES];
  logic        accumulator_full;
  logic        transfer;

  assign slot = beat_count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 7'd0;
    end else if (in_valid) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // Each slot is its own bank behind a clock gate.
  for (genvar b = 0; b < 8; b++) begin : g_slot
    logic       slot_clock;
    logic [7:0] bank [PLANES];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && slot == 3'(b)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      for (int p = 0; p < PLANES; p++) begin
        for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
          bank[p][k] <= in_code[10*k+p];
        end
      end
    end

    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      assign accumulator[p][8*b +: 8] = bank[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_full <= 1'b0;
    end else if (in_valid && slot == 3'd7) begin
      accumulator_full <= 1'b1;
    end else if (transfer) begin
      accumulator_full <= 1'b0;
    end
  end

  // HOLDING REGISTER
  // A full group moves to the holding register when it is empty or in its
  // last write. The first write of a block waits for a free side.
  logic [63:0] holding [PLANES];
  logic        holding_valid;
  logic [2:0]  drain_step;
  logic [3:0]  drain_group;
  logic        drain_end;

  assign wr_en = holding_valid && side_free;
  assign drain_end = wr_en && drain_step == 3'd4;
  assign transfer = accumulator_full && (!holding_valid || drain_end);
  assign wr_last = drain_end && drain_group == 4'd15;

  // Space is returned when a drain starts, four cycles before the drain
  // ends. A drain never stops once started, and a beat issued after the
  // return needs four cycles through the input and the requantizer, so it
  // reaches the accumulator no sooner than the edge that empties it.
  assign slot_return = wr_en && drain_step == 3'd0;

  logic holding_clock;

  clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (holding_clock)
  );

  always_ff @(posedge holding_clock) begin
    for (int p = 0; p < PLANES; p++) begin
      holding[p] <= accumulator[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_valid <= 1'b0;
      drain_step <= 3'd0;
      drain_group <= 4'd0;
    end else begin
      if (transfer) begin
        holding_valid <= 1'b1;
      end else if (drain_end) begin
        holding_valid <= 1'b0;
      end
      if (drain_end) begin
        drain_step <= 3'd0;
        drain_group <= drain_group + 4'd1;
      end else if (wr_en) begin
        drain_step <= drain_step + 3'd1;
      end
    end
  end

  // PLANE WRITES
  // Step i writes planes 2i and 2i+1. Even groups put even planes in SRAM 0
  // and odd groups put them in SRAM 1.
  logic       odd_group;
  logic [2:0] word;

  assign odd_group = drain_group[0];
  assign word = drain_group[3:1];

  always_comb begin
    wr_addr0 = {drain_step, odd_group, word};
    wr_addr1 = {drain_step, !odd_group, word};
    wr_data0 = '0;
    wr_data1 = '0;
    for (int i = 0; i < PLANES / 2; i++) begin
      if (drain_step == 3'(i)) begin
        wr_data0 = odd_group ? holding[2*i+1] : holding[2*i];
        wr_data1 = odd_group ? holding[2*i] : holding[2*i+1];
      end
    end
  end

  // POPCOUNTS
  logic [3:0]  beat_ones [PLANES];
  logic [3:0]  ones [PLANES];
  logic        ones_valid;
  logic        ones_first;
  logic        ones_last;
  logic        ones_eof;
  logic [10:0] count [PLANES];
  logic [10:0] count_next [PLANES];

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      beat_ones[p] = '0;
      for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
        beat_ones[p] = beat_ones[p] + 4'(in_code[10*k+p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ones_valid <= 1'b0;
    end else begin
      ones_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ones_first <= in_first;
    ones_last <= in_last;
    ones_eof <= in_eof;
    for (int p = 0; p < PLANES; p++) begin
      ones[p] <= beat_ones[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      count_next[p] = (ones_first ? 11'd0 : count[p]) + 11'(ones[p]);
      state_count[11*p +: 11] = count_next[p];
    end
  end

  always_ff @(posedge clk) begin
    if (ones_valid) begin
      for (int p = 0; p < PLANES; p++) begin
        count[p] <= count_next[p];
      end
    end
  end

  // BLOCK STATE
  // The state goes to the plane store one cycle after the block's last
  // beat, while the side holding the block's first groups is still the
  // side being written.
  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      state_threshold <= in_threshold;
      state_sof <= in_sof;
      state_frame <= in_frame;
      state_new_tables <= in_new_tables;
    end
  end

  assign state_load = ones_valid && ones_last;
  assign state_eof = ones_eof;

endmodule
