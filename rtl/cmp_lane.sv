// Compressor lane: input, requantizer, transpose, plane store, coder and packer.
module cmp_lane
  import cmp_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         rst_early_n,
  input  logic         ring_rst_n,

  // pixel input
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [8:0]   s_axis_tuser,

  // lane words to the FIFO at the top
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_header,
  input  logic         credit_return,

  // frame synchronization
  output logic         sync_hold,
  output logic [7:0]   sync_frame,
  input  logic         sync_go,
  input  logic         sync_drop,

  // configuration ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement, so the ports have no logic here.
  assign scan_out = 4'd0;

  // INPUT
  logic         slot_return;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic         beat_fill;
  logic         beat_sof;
  logic         beat_eof;
  logic [7:0]   beat_frame;
  logic         block_boundary;
  logic         block_start;
  logic         block_active;
  logic         sync_waiting;

  lane_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_early_n    (rst_early_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .sync_hold      (sync_hold),
    .sync_frame     (sync_frame),
    .sync_go        (sync_go),
    .sync_drop      (sync_drop),
    .sync_waiting   (sync_waiting),
    .slot_return    (slot_return),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_fill      (beat_fill),
    .beat_sof       (beat_sof),
    .beat_eof       (beat_eof),
    .beat_frame     (beat_frame),
    .block_boundary (block_boundary),
    .block_start    (block_start),
    .block_active   (block_active)
  );

  // CONFIGURATION
  logic [SEGMENTS*ENTRY_BITS-1:0] active_table;
  logic [9:0]                     active_threshold;
  logic                           new_tables;

  lane_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .block_boundary   (block_boundary),
    .block_start      (block_start),
    .block_active     (block_active),
    .sync_waiting     (sync_waiting),
    .active_table     (active_table),
    .active_threshold (active_threshold),
    .new_tables       (new_tables)
  );

  // REQUANTIZER
  logic        code_valid;
  logic [79:0] code_data;
  logic        code_first;
  logic        code_last;
  logic        code_eof;
  logic [9:0]  code_threshold;
  logic        code_sof;
  logic [7:0]  code_frame;
  logic        code_new_tables;

  requant u_requant (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (beat_valid),
    .in_data          (beat_data),
    .in_first         (beat_first),
    .in_last          (beat_last),
    .in_fill          (beat_fill),
    .in_sof           (beat_sof),
    .in_eof           (beat_eof),
    .in_frame         (beat_frame),
    .active_table     (active_table),
    .active_threshold (active_threshold),
    .new_tables       (new_tables),
    .out_valid        (code_valid),
    .out_code         (code_data),
    .out_first        (code_first),
    .out_last         (code_last),
    .out_eof          (code_eof),
    .block_threshold  (code_threshold),
    .block_sof        (code_sof),
    .block_frame      (code_frame),
    .block_new_tables (code_new_tables)
  );

  // TRANSPOSE AND PLANE STORE
  logic                 side_free;
  logic                 wr_en;
  logic                 wr_last;
  logic [6:0]           wr_addr0;
  logic [63:0]          wr_data0;
  logic [6:0]           wr_addr1;
  logic [63:0]          wr_data1;
  logic                 state_load;
  logic [PLANES*11-1:0] state_count;
  logic [9:0]           state_threshold;
  logic                 state_sof;
  logic                 state_eof;
  logic                 state_new_tables;
  logic [7:0]           state_frame;

  transpose u_transpose (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (code_valid),
    .in_code          (code_data),
    .in_first         (code_first),
    .in_last          (code_last),
    .in_eof           (code_eof),
    .in_threshold     (code_threshold),
    .in_sof           (code_sof),
    .in_frame         (code_frame),
    .in_new_tables    (code_new_tables),
    .slot_return      (slot_return),
    .side_free        (side_free),
    .wr_en            (wr_en),
    .wr_last          (wr_last),
    .wr_addr0         (wr_addr0),
    .wr_data0         (wr_data0),
    .wr_addr1         (wr_addr1),
    .wr_data1         (wr_data1),
    .state_load       (state_load),
    .state_count      (state_count),
    .state_threshold  (state_threshold),
    .state_sof        (state_sof),
    .state_eof        (state_eof),
    .state_new_tables (state_new_tables),
    .state_frame      (state_frame)
  );

  logic                 blk_valid;
  logic                 blk_take;
  logic [PLANES*11-1:0] blk_count;
  logic [9:0]           blk_threshold;
  logic                 blk_sof;
  logic                 blk_eof;
  logic                 blk_new_tables;
  logic [7:0]           blk_frame;
  logic                 rd_en;
  logic [6:0]           rd_addr;
  logic [127:0]         rd_data;
  logic                 rd_release;

  plane_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .side_free        (side_free),
    .wr_en            (wr_en),
    .wr_last          (wr_last),
    .wr_addr0         (wr_addr0),
    .wr_data0         (wr_data0),
    .wr_addr1         (wr_addr1),
    .wr_data1         (wr_data1),
    .state_load       (state_load),
    .state_count      (state_count),
    .state_threshold  (state_threshold),
    .state_sof        (state_sof),
    .state_eof        (state_eof),
    .state_new_tables (state_new_tables),
    .state_frame      (state_frame),
    .blk_valid        (blk_valid),
    .blk_take         (blk_take),
    .blk_count        (blk_count),
    .blk_threshold    (blk_threshold),
    .blk_sof          (blk_sof),
    .blk_eof          (blk_eof),
    .blk_new_tables   (blk_new_tables),
    .blk_frame        (blk_frame),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .rd_release       (rd_release)
  );

  // CODER AND STATISTICS
  logic                        stats_clear;
  logic [3:0]                  k_plane;
  logic [3:0]                  k_value;
  logic [PLANES-1:0]           fold_busy;
  logic                        fold_valid;
  logic [3:0]                  fold_plane;
  logic [9:0]                  fold_last;
  logic [8:0]                  fold_count;
  logic                        item_valid;
  logic                        item_ready;
  logic                        item_verbatim;
  logic [127:0]                item_data;
  logic [ONES_PER_CYCLE*5-1:0] item_length;
  logic                        item_block_last;
  logic                        block_sof;
  logic                        block_eof;
  logic                        block_new_tables;
  logic [7:0]                  block_frame;
  logic [PLANES-1:0]           block_verbatim;
  logic [PLANES*10-1:0]        block_count;
  logic                        block_done;

  plane_coder u_coder (
    .clk              (clk),
    .rst_n            (rst_n),
    .blk_valid        (blk_valid),
    .blk_take         (blk_take),
    .blk_count        (blk_count),
    .blk_threshold    (blk_threshold),
    .blk_sof          (blk_sof),
    .blk_eof          (blk_eof),
    .blk_new_tables   (blk_new_tables),
    .blk_frame        (blk_frame),
    .rd_en            (rd_en),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .rd_release       (rd_release),
    .stats_clear      (stats_clear),
    .k_plane          (k_plane),
    .k_value          (k_value),
    .fold_busy        (fold_busy),
    .fold_valid       (fold_valid),
    .fold_plane       (fold_plane),
    .fold_last        (fold_last),
    .fold_count       (fold_count),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_verbatim    (item_verbatim),
    .item_data        (item_data),
    .item_length      (item_length),
    .item_block_last  (item_block_last),
    .block_sof        (block_sof),
    .block_eof        (block_eof),
    .block_new_tables (block_new_tables),
    .block_frame      (block_frame),
    .block_verbatim   (block_verbatim),
    .block_count      (block_count),
    .block_done       (block_done)
  );

  rice_stats u_stats (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (stats_clear),
    .k_plane    (k_plane),
    .k_value    (k_value),
    .fold_busy  (fold_busy),
    .fold_valid (fold_valid),
    .fold_plane (fold_plane),
    .fold_last  (fold_last),
    .fold_count (fold_count)
  );

  // PACKER AND OUTPUT
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_last;
  logic         word_room;
  logic         header_valid;
  logic [127:0] header_data;
  logic         header_pad;
  logic         header_room;

  bit_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_verbatim    (item_verbatim),
    .item_data        (item_data),
    .item_length      (item_length),
    .item_block_last  (item_block_last),
    .block_sof        (block_sof),
    .block_eof        (block_eof),
    .block_new_tables (block_new_tables),
    .block_frame      (block_frame),
    .block_verbatim   (block_verbatim),
    .block_count      (block_count),
    .block_done       (block_done),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_room        (word_room),
    .header_valid     (header_valid),
    .header_data      (header_data),
    .header_pad       (header_pad),
    .header_room      (header_room)
  );

  lane_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_last     (word_last),
    .word_room     (word_room),
    .header_valid  (header_valid),
    .header_data   (header_data),
    .header_pad    (header_pad),
    .header_room   (header_room),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_header    (out_header),
    .credit_return (credit_return)
  );

endmodule
