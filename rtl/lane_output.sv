// Lane output register with the credit count for the lane's FIFO at the top.
module lane_output
  import cmp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // data words from the packer
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_last,
  output logic         word_room,

  // headers from the packer
  input  logic         header_valid,
  input  logic [127:0] header_data,
  input  logic         header_pad,
  output logic         header_room,

  // lane port
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_header,
  input  logic         credit_return
);

  localparam int DATA_WORDS = 4;
  localparam int HEADERS = 2;

  // DATA QUEUE
  logic [DATA_WORDS-1:0][127:0] data_queue;
  logic [DATA_WORDS-1:0]        last_queue;
  logic [1:0]                   data_in;
  logic [1:0]                   data_out;
  logic [2:0]                   data_used;
  logic                         data_pop;

  assign word_room = data_used != 3'(DATA_WORDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_in <= 2'd0;
      data_out <= 2'd0;
      data_used <= 3'd0;
    end else begin
      if (word_valid) begin
        data_in <= data_in + 2'd1;
      end
      if (data_pop) begin
        data_out <= data_out + 2'd1;
      end
      data_used <= data_used + {2'd0, word_valid} - {2'd0, data_pop};
    end
  end

  // The free slot is written in every cycle with room, so the write
  // enable does not wait for word_valid.
  always_ff @(posedge clk) begin
    if (word_room) begin
      data_queue[data_in] <= word_data;
      last_queue[data_in] <= word_last;
    end
  end

  // HEADER QUEUE
  // Entry 0 is always the oldest header, so its pad flag and data need no
  // read multiplexer.
  logic [HEADERS-1:0][127:0] header_queue;
  logic [HEADERS-1:0]        pad_queue;
  logic [1:0]                header_used;
  logic                      header_pop;

  assign header_room = header_used != 2'(HEADERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_used <= 2'd0;
    end else begin
      header_used <= header_used + {1'b0, header_valid} - {1'b0, header_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid && (header_used == 2'd0 || (header_used == 2'd1 && header_pop))) begin
      header_queue[0] <= header_data;
      pad_queue[0] <= header_pad;
    end else if (header_pop) begin
      header_queue[0] <= header_queue[1];
      pad_queue[0] <= pad_queue[1];
    end
    if (header_valid) begin
      header_queue[1] <= header_data;
      pad_queue[1] <= header_pad;
    end
  end

  // SEQUENCE
  // A block is its data words, a zero word where the header asks for one,
  // then the header. The first data word also pays for the header's slot.
  logic       tail;          // all data words of the block are sent
  logic       pad_sent;
  logic       first;
  logic [8:0] credits;
  logic       send_data;
  logic       send_pad;
  logic       send_header;
  logic [1:0] cost;

  assign send_data = !tail && data_used != 3'd0 && (credits >= 9'd2 || (!first && credits != 9'd0));
  assign send_pad = tail && header_used != 2'd0 && pad_queue[0] && !pad_sent && credits != 9'd0;
  assign send_header = tail && header_used != 2'd0 && (!pad_queue[0] || pad_sent);
  assign data_pop = send_data;
  assign header_pop = send_header;

  always_comb begin
    if (send_data && first) begin
      cost = 2'd2;
    end else if (send_data || send_pad) begin
      cost = 2'd1;
    end else begin
      cost = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= 1'b0;
      pad_sent <= 1'b0;
      first <= 1'b1;
      credits <= 9'(FIFO_WORDS);
    end else begin
      if (send_data) begin
        tail <= last_queue[data_out];
        first <= 1'b0;
      end else if (send_header) begin
        tail <= 1'b0;
        first <= 1'b1;
      end
      if (send_pad) begin
        pad_sent <= 1'b1;
      end else if (send_header) begin
        pad_sent <= 1'b0;
      end
      credits <= credits + {7'd0, credit_return, 1'b0} - {7'd0, cost};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_header <= 1'b0;
    end else begin
      out_valid <= send_data || send_pad || send_header;
      out_header <= send_header;
    end
  end

  always_ff @(posedge clk) begin
    if (send_data) begin
      out_data <= data_queue[data_out];
    end else if (send_pad) begin
      out_data <= '0;
    end else if (send_header) begin
      out_data <= header_queue[0];
    end
  end

endmodule
