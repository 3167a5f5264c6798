// Waxwing-CMP top level: four compressor lanes, their FIFOs and the block merger.
module waxwing_cmp (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic [127:0] s0_axis_tdata,
  input  logic         s0_axis_tvalid,
  output logic         s0_axis_tready,
  input  logic         s0_axis_tlast,
  input  logic [8:0]   s0_axis_tuser,
  input  logic [127:0] s1_axis_tdata,
  input  logic         s1_axis_tvalid,
  output logic         s1_axis_tready,
  input  logic         s1_axis_tlast,
  input  logic [8:0]   s1_axis_tuser,
  input  logic [127:0] s2_axis_tdata,
  input  logic         s2_axis_tvalid,
  output logic         s2_axis_tready,
  input  logic         s2_axis_tlast,
  input  logic [8:0]   s2_axis_tuser,
  input  logic [127:0] s3_axis_tdata,
  input  logic         s3_axis_tvalid,
  output logic         s3_axis_tready,
  input  logic         s3_axis_tlast,
  input  logic [8:0]   s3_axis_tuser,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // RESETS
  // Outputs 0 to 3 go to the lanes, output 4 is the top's own reset.
  logic [4:0] rst_early_fanout_n;
  logic [4:0] rst_fanout_n;
  logic [3:0] ring_rst_fanout_n;
  logic       top_rst_n;
  logic       top_rst_early_n;

  reset_sync #(
    .OUTPUTS (5)
  ) u_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_early_out_n (rst_early_fanout_n),
    .rst_out_n       (rst_fanout_n)
  );

  // The ring reset goes to the lanes straight from its synchronizer. Its
  // eight-cycle minimum leaves no room for fan-out stages, and at 4 ns the
  // lanes need none.
  reset_sync #(
    .OUTPUTS (4),
    .FANOUT  (1'b0)
  ) u_ring_reset (
    .clk             (ring_clk),
    .rst_n           (ring_rst_n),
    .rst_early_out_n (),
    .rst_out_n       (ring_rst_fanout_n)
  );

  assign top_rst_n = rst_fanout_n[4];
  assign top_rst_early_n = rst_early_fanout_n[4];

  // LANES
  logic [3:0]        ring_valid;
  logic [3:0][31:0]  ring_data;
  logic [3:0]        out_valid;
  logic [3:0][127:0] out_data;
  logic [3:0]        out_header;
  logic [3:0]        credit_return;
  logic [3:0]        sync_hold;
  logic [3:0][7:0]   sync_frame;
  logic [3:0]        sync_go;
  logic [3:0]        sync_drop;

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  cmp_lane u_lane0 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_fanout_n[0]),
    .rst_early_n   (rst_early_fanout_n[0]),
    .ring_rst_n    (ring_rst_fanout_n[0]),
    .s_axis_tdata  (s0_axis_tdata),
    .s_axis_tvalid (s0_axis_tvalid),
    .s_axis_tready (s0_axis_tready),
    .s_axis_tlast  (s0_axis_tlast),
    .s_axis_tuser  (s0_axis_tuser),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .out_valid     (out_valid[0]),
    .out_data      (out_data[0]),
    .out_header    (out_header[0]),
    .credit_return (credit_return[0]),
    .sync_hold     (sync_hold[0]),
    .sync_frame    (sync_frame[0]),
    .sync_go       (sync_go[0]),
    .sync_drop     (sync_drop[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );
  cmp_lane u_lane1 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_fanout_n[1]),
    .rst_early_n   (rst_early_fanout_n[1]),
    .ring_rst_n    (ring_rst_fanout_n[1]),
    .s_axis_tdata  (s1_axis_tdata),
    .s_axis_tvalid (s1_axis_tvalid),
    .s_axis_tready (s1_axis_tready),
    .s_axis_tlast  (s1_axis_tlast),
    .s_axis_tuser  (s1_axis_tuser),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .out_valid     (out_valid[1]),
    .out_data      (out_data[1]),
    .out_header    (out_header[1]),
    .credit_return (credit_return[1]),
    .sync_hold     (sync_hold[1]),
    .sync_frame    (sync_frame[1]),
    .sync_go       (sync_go[1]),
    .sync_drop     (sync_drop[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );
  cmp_lane u_lane2 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_fanout_n[2]),
    .rst_early_n   (rst_early_fanout_n[2]),
    .ring_rst_n    (ring_rst_fanout_n[2]),
    .s_axis_tdata  (s2_axis_tdata),
    .s_axis_tvalid (s2_axis_tvalid),
    .s_axis_tready (s2_axis_tready),
    .s_axis_tlast  (s2_axis_tlast),
    .s_axis_tuser  (s2_axis_tuser),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .out_valid     (out_valid[2]),
    .out_data      (out_data[2]),
    .out_header    (out_header[2]),
    .credit_return (credit_return[2]),
    .sync_hold     (sync_hold[2]),
    .sync_frame    (sync_frame[2]),
    .sync_go       (sync_go[2]),
    .sync_drop     (sync_drop[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );
  cmp_lane u_lane3 (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_fanout_n[3]),
    .rst_early_n   (rst_early_fanout_n[3]),
    .ring_rst_n    (ring_rst_fanout_n[3]),
    .s_axis_tdata  (s3_axis_tdata),
    .s_axis_tvalid (s3_axis_tvalid),
    .s_axis_tready (s3_axis_tready),
    .s_axis_tlast  (s3_axis_tlast),
    .s_axis_tuser  (s3_axis_tuser),
    .ring_in_valid (ring_valid[3]),
    .ring_in_data  (ring_data[3]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .out_valid     (out_valid[3]),
    .out_data      (out_data[3]),
    .out_header    (out_header[3]),
    .credit_return (credit_return[3]),
    .sync_hold     (sync_hold[3]),
    .sync_frame    (sync_frame[3]),
    .sync_go       (sync_go[3]),
    .sync_drop     (sync_drop[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // LANE FIFOS
  logic [3:0]        row_read;
  logic [3:0]        block_start;
  logic [3:0][255:0] row_data;
  logic [3:0]        block_ready;

  lane_fifo u_fifo0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (out_valid[0]),
    .lane_data     (out_data[0]),
    .lane_header   (out_header[0]),
    .credit_return (credit_return[0]),
    .row_read      (row_read[0]),
    .block_start   (block_start[0]),
    .row_data      (row_data[0]),
    .block_ready   (block_ready[0])
  );
  lane_fifo u_fifo1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (out_valid[1]),
    .lane_data     (out_data[1]),
    .lane_header   (out_header[1]),
    .credit_return (credit_return[1]),
    .row_read      (row_read[1]),
    .block_start   (block_start[1]),
    .row_data      (row_data[1]),
    .block_ready   (block_ready[1])
  );
  lane_fifo u_fifo2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (out_valid[2]),
    .lane_data     (out_data[2]),
    .lane_header   (out_header[2]),
    .credit_return (credit_return[2]),
    .row_read      (row_read[2]),
    .block_start   (block_start[2]),
    .row_data      (row_data[2]),
    .block_ready   (block_ready[2])
  );
  lane_fifo u_fifo3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .lane_valid    (out_valid[3]),
    .lane_data     (out_data[3]),
    .lane_header   (out_header[3]),
    .credit_return (credit_return[3]),
    .row_read      (row_read[3]),
    .block_start   (block_start[3]),
    .row_data      (row_data[3]),
    .block_ready   (block_ready[3])
  );

  // MERGER
  block_merger u_merger (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .rst_early_n   (top_rst_early_n),
    .block_ready   (block_ready),
    .row_data      (row_data),
    .row_read      (row_read),
    .block_start   (block_start),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // FRAME SYNCHRONIZATION
  frame_sync u_frame_sync (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .sync_hold  (sync_hold),
    .sync_frame (sync_frame),
    .sync_go    (sync_go),
    .sync_drop  (sync_drop)
  );

  // TOP SCAN CHAIN
  // The top's chain is stitched after placement, until then its output is 0.
  assign scan_out[16] = 1'b0;

endmodule
