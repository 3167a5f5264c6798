// Merges whole blocks from the four lane FIFOs onto the output stream in frame order.
module block_merger (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_early_n,  // clears m_axis_tvalid a cycle ahead

  input  logic [3:0]        block_ready,
  input  logic [3:0][255:0] row_data,
  output logic [3:0]        row_read,
  output logic [3:0]        block_start,

  output logic [255:0]      m_axis_tdata,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,
  output logic              m_axis_tlast,
  output logic [1:0]        m_axis_tuser
);

  // CURRENT BLOCK
  logic [1:0]   lane;        // lane whose block goes out next
  logic [3:0]   lane_select;
  logic [6:0]   rows_left;   // rows after the header row still to send
  logic [3:0]   loaded;      // the FIFO's read data holds an unsent row
  logic [255:0] lane_row;
  logic         header_row;
  logic         last_row;
  logic         send;
  logic         skid_valid;

  assign lane_select = 4'd1 << lane;
  assign lane_row = row_data[lane];
  assign header_row = rows_left == 7'd0;
  assign last_row = header_row ? (lane_row[6:0] == 7'd0) : (rows_left == 7'd1);
  assign send = loaded[lane] && !skid_valid;

  // FIFO READS
  // A FIFO's read data is a pipeline stage: it is read again only when its
  // row is sent. An idle FIFO reads the header row of its next complete
  // block ahead, so the change to the next lane costs no cycle.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (send && lane_select[index]) begin
        row_read[index] = !last_row || block_ready[index];
        block_start[index] = last_row && block_ready[index];
      end else begin
        row_read[index] = !loaded[index] && block_ready[index];
        block_start[index] = !loaded[index] && block_ready[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 4'd0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (row_read[index]) begin
          loaded[index] <= 1'b1;
        end else if (send && lane_select[index]) begin
          loaded[index] <= 1'b0;
        end
      end
    end
  end

  // BLOCK SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= 2'd0;
      rows_left <= 7'd0;
    end else if (send) begin
      if (last_row) begin
        lane <= lane + 2'd1;
      end
      if (header_row) begin
        rows_left <= lane_row[6:0];
      end else begin
        rows_left <= rows_left - 7'd1;
      end
    end
  end

  // OUTPUT REGISTER SLICE
  // The skid register takes a row when the output stalls, so m_axis_tready
  // never reaches the FIFO read enables.
  logic [255:0] skid_data;
  logic         skid_last;
  logic [1:0]   skid_user;
  logic         output_free;

  assign output_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (send) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send && !output_free) begin
      skid_data <= lane_row;
      skid_last <= last_row;
      skid_user <= lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_early_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      m_axis_tvalid <= skid_valid || send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'd0;
    end else if (output_free && skid_valid) begin
      m_axis_tlast <= skid_last;
      m_axis_tuser <= skid_user;
    end else if (output_free && send) begin
      m_axis_tlast <= last_row;
      m_axis_tuser <= lane;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      m_axis_tdata <= skid_data;
    end else if (output_free && send) begin
      m_axis_tdata <= lane_row;
    end
  end

endmodule
