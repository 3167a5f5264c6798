// Three-stage requantizer mapping eight pixels a cycle to 10-bit codes.
module requant
  import cmp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // beat from the input
  input  logic                           in_valid,
  input  logic [127:0]                   in_data,
  input  logic                           in_first,
  input  logic                           in_last,
  input  logic                           in_fill,
  input  logic                           in_sof,
  input  logic                           in_eof,
  input  logic [7:0]                     in_frame,

  // active configuration
  input  logic [SEGMENTS*ENTRY_BITS-1:0] active_table,
  input  logic [9:0]                     active_threshold,
  input  logic                           new_tables,

  // codes to the transpose
  output logic                           out_valid,
  output logic [79:0]                    out_code,   // pixel k in [10k+9:10k]
  output logic                           out_first,
  output logic                           out_last,
  output logic                           out_eof,

  // block state, taken with the first beat
  output logic [9:0]                     block_threshold,
  output logic                           block_sof,
  output logic [7:0]                     block_frame,
  output logic                           block_new_tables
);

  // TABLE FIELDS
  logic [15:0] threshold [SEGMENTS];
  logic [15:0] base [SEGMENTS];
  logic [3:0]  step [SEGMENTS];
  logic [9:0]  code [SEGMENTS];

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      threshold[s] = active_table[ENTRY_BITS*s+30 +: 16];
      base[s] = active_table[ENTRY_BITS*s+14 +: 16];
      step[s] = active_table[ENTRY_BITS*s+10 +: 4];
      code[s] = active_table[ENTRY_BITS*s +: 10];
    end
  end

  // STAGE 1: SEGMENT SELECT
  // The highest segment at or below the pixel is found by a tree of
  // multiplexers. A node takes its upper half when any threshold there is
  // reached, so every select is ready soon after the compares.
  localparam int FIELD_BITS = 30;

  logic [FIELD_BITS-1:0] field [SEGMENTS];
  logic [15:0]           pixel_select [PIXELS_PER_BEAT];
  logic [SEGMENTS-1:0]   reached [PIXELS_PER_BEAT];
  logic [FIELD_BITS-1:0] node1 [PIXELS_PER_BEAT][8];
  logic [FIELD_BITS-1:0] node2 [PIXELS_PER_BEAT][4];
  logic [FIELD_BITS-1:0] node3 [PIXELS_PER_BEAT][2];
  logic [FIELD_BITS-1:0] selected [PIXELS_PER_BEAT];
  logic [7:0]            any1 [PIXELS_PER_BEAT];
  logic [3:0]            any2 [PIXELS_PER_BEAT];

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      field[s] = {base[s], step[s], code[s]};
    end
    for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
      pixel_select[k] = in_data[16*k +: 16];
      reached[k][0] = 1'b1;
      for (int s = 1; s < SEGMENTS; s++) begin
        reached[k][s] = pixel_select[k] >= threshold[s];
      end
      for (int i = 0; i < 8; i++) begin
        node1[k][i] = reached[k][2*i+1] ? field[2*i+1] : field[2*i];
        any1[k][i] = reached[k][2*i+1] || reached[k][2*i];
      end
      for (int i = 0; i < 4; i++) begin
        node2[k][i] = any1[k][2*i+1] ? node1[k][2*i+1] : node1[k][2*i];
        any2[k][i] = any1[k][2*i+1] || any1[k][2*i];
      end
      for (int i = 0; i < 2; i++) begin
        node3[k][i] = any2[k][2*i+1] ? node2[k][2*i+1] : node2[k][2*i];
      end
      selected[k] = (any2[k][3] || any2[k][2]) ? node3[k][1] : node3[k][0];
    end
  end

  logic        valid1;
  logic        first1;
  logic        last1;
  logic        fill1;
  logic        eof1;
  logic [15:0] pixel1 [PIXELS_PER_BEAT];
  logic [15:0] base1 [PIXELS_PER_BEAT];
  logic [3:0]  step1 [PIXELS_PER_BEAT];
  logic [9:0]  code1 [PIXELS_PER_BEAT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    first1 <= in_first;
    last1 <= in_last;
    fill1 <= in_fill;
    eof1 <= in_eof;
    for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
      pixel1[k] <= pixel_select[k];
      base1[k] <= selected[k][29:14];
      step1[k] <= selected[k][13:10];
      code1[k] <= selected[k][9:0];
    end
  end

  // BLOCK STATE
  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      block_threshold <= active_threshold > 10'(THRESHOLD_MAX) ? 10'(THRESHOLD_MAX) : active_threshold;
      block_sof <= in_sof;
      block_frame <= in_frame;
      block_new_tables <= new_tables;
    end
  end

  // STAGE 2: SUBTRACT
  logic [16:0] difference [PIXELS_PER_BEAT];

  always_comb begin
    for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
      difference[k] = {1'b0, pixel1[k]} - {1'b0, base1[k]};
    end
  end

  logic        valid2;
  logic        first2;
  logic        last2;
  logic        fill2;
  logic        eof2;
  logic [15:0] offset2 [PIXELS_PER_BEAT];
  logic [3:0]  step2 [PIXELS_PER_BEAT];
  logic [9:0]  code2 [PIXELS_PER_BEAT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    first2 <= first1;
    last2 <= last1;
    fill2 <= fill1;
    eof2 <= eof1;
    for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
      offset2[k] <= difference[k][16] ? 16'd0 : difference[k][15:0];
      step2[k] <= step1[k];
      code2[k] <= code1[k];
    end
  end

  // STAGE 3: SHIFT, ADD AND SATURATE
  // Fill pixels are forced to code 0 here, whatever segment they selected.
  logic [15:0] shifted [PIXELS_PER_BEAT];
  logic [10:0] sum [PIXELS_PER_BEAT];
  logic [9:0]  result [PIXELS_PER_BEAT];

  always_comb begin
    for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
      shifted[k] = offset2[k] >> step2[k];
      sum[k] = {1'b0, code2[k]} + {1'b0, shifted[k][9:0]};
      if (fill2) begin
        result[k] = 10'd0;
      end else if (sum[k][10] || shifted[k][15:10] != 6'd0) begin
        result[k] = 10'd1023;
      end else begin
        result[k] = sum[k][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    out_first <= first2;
    out_last <= last2;
    out_eof <= eof2;
    for (int k = 0; k < PIXELS_PER_BEAT; k++) begin
      out_code[10*k +: 10] <= result[k];
    end
  end

endmodule
