// Lane FIFO at the top level: bus pipeline from the lane, 256-word buffer, credit return.
module lane_fifo (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lane_valid,
  input  logic [127:0] lane_data,
  input  logic         lane_header,
  output logic         credit_return,

  input  logic         row_read,     // read the row at the read pointer
  input  logic         block_start,  // the row read is a block's header row
  output logic [255:0] row_data,     // held until the next read
  output logic         block_ready   // a complete block is waiting
);

  // BUS PIPELINE
  // Two register stages carry the bus over the inner lane to the FIFO, so
  // the lane's output register reaches the SRAM write in four cycles.
  logic         stage1_valid;
  logic         stage1_header;
  logic [127:0] stage1_data;
  logic         stage2_valid;
  logic         stage2_header;
  logic [127:0] stage2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= lane_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_header <= lane_header;
    stage1_data <= lane_data;
    stage2_header <= stage1_header;
    stage2_data <= stage1_data;
  end

  // WRITE ADDRESS
  // Blocks are an even number of words, so a block starts on a row. Its
  // first data word goes to the high half and the low half is kept for
  // the header, which arrives last.
  logic       block_open;   // data words written, header not yet
  logic [7:0] write_word;   // next free word
  logic [6:0] header_row;
  logic [7:0] data_word;

  assign data_word = block_open ? write_word : (write_word | 8'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      write_word <= 8'd0;
    end else if (stage2_valid && stage2_header) begin
      block_open <= 1'b0;
    end else if (stage2_valid) begin
      block_open <= 1'b1;
      write_word <= data_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid && !stage2_header && !block_open) begin
      header_row <= data_word[7:1];
    end
  end

  // WRITE STAGE
  logic         write_enable;
  logic         write_low;
  logic         write_high;
  logic         header_written;
  logic [6:0]   write_row;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      header_written <= 1'b0;
    end else begin
      write_enable <= stage2_valid;
      header_written <= stage2_valid && stage2_header;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_header) begin
      write_row <= header_row;
      write_low <= 1'b1;
      write_high <= 1'b0;
    end else begin
      write_row <= data_word[7:1];
      write_low <= !data_word[0];
      write_high <= data_word[0];
    end
    write_data <= stage2_data;
  end

  // STORAGE
  // Macros 0 and 1 hold the low word of a row, 2 and 3 the high word. All
  // four see every write, and the mask selects the half.
  logic [6:0] read_row;
  genvar      index;

  for (index = 0; index < 4; index++) begin : g_sram
    sram_tp_128x64 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_row),
      .write_data    (write_data[64*(index%2) +: 64]),
      .write_mask    ({64{(index < 2) ? write_low : write_high}}),
      .read_enable   (row_read),
      .read_address  (read_row),
      .read_data     (row_data[64*index +: 64])
    );
  end

  // READ POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= 7'd0;
    end else if (row_read) begin
      read_row <= read_row + 7'd1;
    end
  end

  // COMPLETE BLOCKS
  // The count rises on the edge that writes the header, so the merger's
  // first read of that row comes at least one edge after the write.
  logic [7:0] complete_blocks;  // 0 to 128

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_blocks <= 8'd0;
    end else if (header_written && !block_start) begin
      complete_blocks <= complete_blocks + 8'd1;
    end else if (block_start && !header_written) begin
      complete_blocks <= complete_blocks - 8'd1;
    end
  end

  assign block_ready = complete_blocks != 8'd0;

  // CREDIT RETURN
  // Three stages, the last two spaced along the route to the lane.
  logic [2:0] credit_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_stage <= 3'd0;
    end else begin
      credit_stage <= {credit_stage[1:0], row_read};
    end
  end

  assign credit_return = credit_stage[2];

endmodule
