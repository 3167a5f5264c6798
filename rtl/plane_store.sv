// Two-sided plane store with block state and hand-off to the coder.
module plane_store
  import cmp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // write port from the transpose
  output logic                 side_free,
  input  logic                 wr_en,
  input  logic                 wr_last,
  input  logic [6:0]           wr_addr0,
  input  logic [63:0]          wr_data0,
  input  logic [6:0]           wr_addr1,
  input  logic [63:0]          wr_data1,

  // block state of the side being written
  input  logic                 state_load,
  input  logic [PLANES*11-1:0] state_count,
  input  logic [9:0]           state_threshold,
  input  logic                 state_sof,
  input  logic                 state_eof,
  input  logic                 state_new_tables,
  input  logic [7:0]           state_frame,

  // hand-off to the coder
  output logic                 blk_valid,
  input  logic                 blk_take,
  output logic [PLANES*11-1:0] blk_count,
  output logic [9:0]           blk_threshold,
  output logic                 blk_sof,
  output logic                 blk_eof,
  output logic                 blk_new_tables,
  output logic [7:0]           blk_frame,

  // read port of the taken side
  input  logic                 rd_en,
  input  logic [6:0]           rd_addr,
  output logic [127:0]         rd_data,
  input  logic                 rd_release
);

  // SIDE STATE
  logic                 write_side;
  logic                 read_side;
  logic [1:0]           full;
  logic                 taken;
  logic [PLANES*11-1:0] side_count [2];
  logic [9:0]           side_threshold [2];
  logic [1:0]           side_sof;
  logic [1:0]           side_eof;
  logic [1:0]           side_new_tables;
  logic [7:0]           side_frame [2];

  assign side_free = !full[write_side];
  assign blk_valid = full[read_side] && !taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_side <= 1'b0;
      read_side <= 1'b0;
      full <= 2'b00;
      taken <= 1'b0;
    end else begin
      if (wr_last) begin
        write_side <= !write_side;
        full[write_side] <= 1'b1;
      end
      if (blk_take) begin
        taken <= 1'b1;
      end
      if (rd_release) begin
        read_side <= !read_side;
        full[read_side] <= 1'b0;
        taken <= 1'b0;
      end
    end
  end

  for (genvar side = 0; side < 2; side++) begin : g_state
    logic                 state_clock;
    logic [PLANES*11-1:0] count;
    logic [9:0]           threshold;
    logic                 sof;
    logic                 eof;
    logic                 new_tables;
    logic [7:0]           frame;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (state_load && write_side == 1'(side)),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      count <= state_count;
      threshold <= state_threshold;
      sof <= state_sof;
      eof <= state_eof;
      new_tables <= state_new_tables;
      frame <= state_frame;
    end

    assign side_count[side] = count;
    assign side_threshold[side] = threshold;
    assign side_sof[side] = sof;
    assign side_eof[side] = eof;
    assign side_new_tables[side] = new_tables;
    assign side_frame[side] = frame;
  end

  assign blk_count = side_count[read_side];
  assign blk_threshold = side_threshold[read_side];
  assign blk_sof = side_sof[read_side];
  assign blk_eof = side_eof[read_side];
  assign blk_new_tables = side_new_tables[read_side];
  assign blk_frame = side_frame[read_side];

  // SRAMS
  // A side is owned by the transpose from its first write to its last and
  // by the coder from the take to the release, so the write and the read
  // never meet on one SRAM.
  logic [63:0] ram_data [2][2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic write_here;
    logic read_here;

    assign write_here = wr_en && write_side == 1'(side);
    assign read_here = rd_en && read_side == 1'(side);

    sram_sp_128x64 u_ram0 (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? wr_addr0 : rd_addr),
      .wdata (wr_data0),
      .rdata (ram_data[side][0])
    );

    sram_sp_128x64 u_ram1 (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? wr_addr1 : rd_addr),
      .wdata (wr_data1),
      .rdata (ram_data[side][1])
    );
  end

  // READ DATA
  // Odd planes were written swapped, so their low half is in SRAM 1.
  logic read_side_q;
  logic odd_plane_q;

  always_ff @(posedge clk) begin
    read_side_q <= read_side;
    odd_plane_q <= rd_addr[3];
  end

  always_ff @(posedge clk) begin
    rd_data[63:0] <= ram_data[read_side_q][odd_plane_q];
    rd_data[127:64] <= ram_data[read_side_q][!odd_plane_q];
  end

endmodule
