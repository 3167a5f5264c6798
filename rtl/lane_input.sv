// Pixel stream input with skid buffer, frame synchronization and block framing.
module lane_input
  import cmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_early_n,

  // AXI4-Stream input
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [8:0]   s_axis_tuser,

  // frame synchronization
  output logic         sync_hold,
  output logic [7:0]   sync_frame,
  input  logic         sync_go,
  input  logic         sync_drop,
  output logic         sync_waiting,    // from rst_n until sync_go

  // space in the transpose, eight beats a pulse
  input  logic         slot_return,

  // beat to the requantizer
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_first,
  output logic         beat_last,
  output logic         beat_fill,
  output logic         beat_sof,        // on the first beat
  output logic         beat_eof,        // on the last beat
  output logic [7:0]   beat_frame,      // on the first beat

  // table copy window
  output logic         block_boundary,  // a table copy may land at the end of this cycle
  output logic         block_start,
  output logic         block_active     // first beat of a block issued, last not yet
);

  localparam int CREDITS = 16;   // beats held by the transpose

  // SKID BUFFER
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [7:0]   head_frame;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;
  logic [7:0]   skid_frame;

  // CONTROL STATE
  logic         sync_mode;
  logic         fill_mode;
  logic         sof_pending;
  logic [6:0]   beat_count;
  logic [4:0]   credit;

  logic         accept;
  logic         store;
  logic         pop;
  logic         head_valid_next;
  logic         skid_valid_next;
  logic         sync_mode_next;
  logic         fill_mode_next;
  logic         ready_next;

  // ISSUE
  assign beat_valid = credit != 5'd0 && (fill_mode || (head_valid && !sync_mode));
  assign beat_data = head_data;
  assign beat_first = beat_count == 7'd0;
  assign beat_last = beat_count == 7'(BEATS_PER_BLOCK - 1);
  assign beat_fill = fill_mode;
  assign beat_sof = sof_pending;
  assign beat_eof = fill_mode || head_last;
  assign beat_frame = head_frame;

  assign block_start = beat_valid && beat_first;
  assign block_boundary = beat_valid ? beat_last : beat_first;

  // BUFFER CONTROL
  // While synchronizing, only a start-of-frame beat is kept and the rest
  // are discarded as they are accepted.
  assign accept = s_axis_tvalid && s_axis_tready;
  assign store = accept && (s_axis_tuser[0] || !sync_mode);
  assign pop = (beat_valid && !fill_mode) || (sync_mode && sync_drop);

  assign sync_hold = sync_mode && head_valid;
  assign sync_frame = head_frame;
  assign sync_waiting = sync_mode;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (pop) begin
      head_valid_next = skid_valid || store;
      skid_valid_next = 1'b0;
    end else if (store) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid;
    end

    sync_mode_next = sync_mode && !sync_go;

    fill_mode_next = fill_mode;
    if (beat_valid && beat_last) begin
      fill_mode_next = 1'b0;
    end else if (beat_valid && head_last) begin
      fill_mode_next = 1'b1;
    end

    if (!rst_n) begin
      head_valid_next = 1'b0;
      skid_valid_next = 1'b0;
      sync_mode_next = 1'b1;
      fill_mode_next = 1'b0;
    end
  end

  // The ready is registered, so it is computed from the next occupancy.
  // It stays low while a start beat is held and while fill beats are made.
  assign ready_next = !fill_mode_next && !skid_valid_next && !(sync_mode_next && head_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    head_valid <= head_valid_next;
    skid_valid <= skid_valid_next;
    sync_mode <= sync_mode_next;
    fill_mode <= fill_mode_next;
  end

  // BUFFER DATA
  // The data registers are loaded from control flops alone and the valid
  // bits say what they hold, so s_axis_tvalid drives no wide enable.
  always_ff @(posedge clk) begin
    if (pop && skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
      head_frame <= skid_frame;
    end else if (pop || !head_valid) begin
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
      head_frame <= s_axis_tuser[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      skid_data <= s_axis_tdata;
      skid_last <= s_axis_tlast;
      skid_frame <= s_axis_tuser[8:1];
    end
  end

  // BLOCK FRAMING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 7'd0;
      sof_pending <= 1'b1;
      block_active <= 1'b0;
    end else if (beat_valid) begin
      beat_count <= beat_count + 7'd1;
      block_active <= !beat_last;
      if (beat_last) begin
        sof_pending <= beat_eof;
      end else if (beat_first) begin
        sof_pending <= 1'b0;
      end
    end
  end

  // TRANSPOSE CREDITS
  // A beat is issued only when the transpose has room for it, so the
  // requantizer never stalls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 5'(CREDITS);
    end else begin
      credit <= credit - 5'(beat_valid) + (slot_return ? 5'd8 : 5'd0);
    end
  end

endmodule
