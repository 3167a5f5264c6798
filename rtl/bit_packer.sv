// Packs Rice codes and verbatim words into lane words and builds each block's header.
module bit_packer
  import cmp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // codes and verbatim words from the coder
  input  logic                         item_valid,
  output logic                         item_ready,
  input  logic                         item_verbatim,
  input  logic [127:0]                 item_data,
  input  logic [ONES_PER_CYCLE*5-1:0]  item_length,
  input  logic                         item_block_last,

  // state of the block being closed
  input  logic                         block_sof,
  input  logic                         block_eof,
  input  logic                         block_new_tables,
  input  logic [7:0]                   block_frame,
  input  logic [PLANES-1:0]            block_verbatim,
  input  logic [PLANES*10-1:0]         block_count,
  output logic                         block_done,

  // data words and headers to the output
  output logic                         word_valid,
  output logic [127:0]                 word_data,
  output logic                         word_last,      // last data word of a block
  input  logic                         word_room,
  output logic                         header_valid,
  output logic [127:0]                 header_data,
  output logic                         header_pad,     // a zero word goes before the header
  input  logic                         header_room
);

  localparam int LANES = ONES_PER_CYCLE;

  // CONCATENATION
  // Codes are joined pairwise in a tree, so a code's offset is one sum of
  // lengths from the level below rather than a chain of additions.
  logic [7:0][127:0] leaf;
  logic [7:0][7:0]   leaf_length;
  logic [3:0][127:0] pair;
  logic [3:0][7:0]   pair_length;
  logic [1:0][127:0] quad;
  logic [1:0][7:0]   quad_length;
  logic [127:0]      joined;
  logic [7:0]        joined_length;

  always_comb begin
    leaf = '0;
    leaf_length = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leaf[lane] = {{(128-ESCAPE_BITS){1'b0}}, item_data[ESCAPE_BITS*lane +: ESCAPE_BITS]};
      leaf_length[lane] = {3'd0, item_length[5*lane +: 5]};
    end
    for (int index = 0; index < 4; index++) begin
      pair[index] = leaf[2*index] | (leaf[2*index+1] << leaf_length[2*index]);
      pair_length[index] = leaf_length[2*index] + leaf_length[2*index+1];
    end
    for (int index = 0; index < 2; index++) begin
      quad[index] = pair[2*index] | (pair[2*index+1] << pair_length[2*index]);
      quad_length[index] = pair_length[2*index] + pair_length[2*index+1];
    end
    if (item_verbatim) begin
      joined = item_data;
      joined_length = 8'd128;
    end else begin
      joined = quad[0] | (quad[1] << quad_length[0]);
      joined_length = quad_length[0] + quad_length[1];
    end
  end

  // INPUT REGISTERS
  // The ready to the coder comes from a register. An item accepted while
  // the chunk register is stuck waits in the spare register.
  logic         chunk_valid;
  logic [127:0] chunk;
  logic [7:0]   chunk_length;
  logic         chunk_last;
  logic         spare_valid;
  logic [127:0] spare;
  logic [7:0]   spare_length;
  logic         spare_last;
  logic         take;
  logic         accept;
  logic         chunk_free;

  assign item_ready = !spare_valid;
  assign accept = item_valid && !spare_valid;
  assign chunk_free = !chunk_valid || take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (chunk_free) begin
        chunk_valid <= spare_valid || accept;
      end
      spare_valid <= spare_valid ? !chunk_free : accept && !chunk_free;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_free && spare_valid) begin
      chunk <= spare;
      chunk_length <= spare_length;
      chunk_last <= spare_last;
    end else if (chunk_free && accept) begin
      chunk <= joined;
      chunk_length <= joined_length;
      chunk_last <= item_block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !chunk_free) begin
      spare <= joined;
      spare_length <= joined_length;
      spare_last <= item_block_last;
    end
  end

  // ACCUMULATOR
  // fill counts the valid bits from bit 0, at most two words. Bits above
  // fill are always zero, so rounding fill up pads a block with zeros. A
  // word that is exactly full is held until a later bit or its block's end
  // arrives, because only then is it known whether it ends the block.
  logic [255:0] accumulator;
  logic [8:0]   fill;
  logic [1:0]   marks;          // word i of the accumulator ends a block
  logic [15:0]  block_bits;
  logic         header_wait;
  logic [15:0]  header_bits;
  logic         full;
  logic         emit;
  logic [8:0]   base;
  logic [8:0]   sum;
  logic [8:0]   fill_next;
  logic [255:0] placed_low;
  logic [255:0] placed;
  logic [1:0]   marks_base;

  assign full = fill[8] || (fill[7] && (fill[6:0] != 7'd0 || marks[0]));
  assign emit = full && word_room;
  assign base = emit ? {1'b0, fill[8], fill[6:0]} : fill;
  assign take = chunk_valid && base <= 9'd128 && (!chunk_last || (header_room && !header_wait));
  assign sum = base + {1'b0, chunk_length};
  // base and fill share their low seven bits, so the shift by fill[6:0]
  // starts from registers and only the last step waits for emit.
  assign placed_low = {128'd0, chunk} << fill[6:0];
  assign placed = base[7] ? {placed_low[127:0], 128'd0} : placed_low;
  assign marks_base = emit ? {1'b0, marks[1]} : marks;

  always_comb begin
    if (!chunk_last) begin
      fill_next = sum;
    end else if (block_bits == 16'd0 && chunk_length == 8'd0) begin
      fill_next = base + 9'd128;
    end else begin
      fill_next = {sum[8:7] + {1'b0, sum[6:0] != 7'd0}, 7'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill <= 9'd0;
      marks <= 2'd0;
      block_bits <= 16'd0;
    end else begin
      if (take) begin
        accumulator <= (emit ? {128'd0, accumulator[255:128]} : accumulator) | placed;
        fill <= fill_next;
      end else if (emit) begin
        accumulator <= {128'd0, accumulator[255:128]};
        fill <= base;
      end
      if (take && chunk_last) begin
        marks <= marks_base | (fill_next[8] ? 2'b10 : 2'b01);
      end else begin
        marks <= marks_base;
      end
      if (take) begin
        block_bits <= chunk_last ? 16'd0 : block_bits + {8'd0, chunk_length};
      end
    end
  end

  assign word_valid = emit;
  assign word_data = accumulator[127:0];
  assign word_last = marks[0];

  // HEADER
  // The data words of a block are its bits rounded up to whole words, at
  // least one. A zero word is added when that count is even, so the block
  // with its header fills whole beats, and beats_m1 is then half the data
  // word count, rounded down.
  logic [9:0] data_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_wait <= 1'b0;
    end else begin
      header_wait <= take && chunk_last;
    end
  end

  always_ff @(posedge clk) begin
    if (take && chunk_last) begin
      header_bits <= block_bits + {8'd0, chunk_length};
    end
  end

  always_comb begin
    data_words = {1'b0, header_bits[15:7]} + {9'd0, header_bits[6:0] != 7'd0};
    if (data_words == 10'd0) begin
      data_words = 10'd1;
    end
  end

  assign header_valid = header_wait;
  assign header_pad = !data_words[0];
  assign block_done = header_wait;

  assign header_data = {block_frame, block_count, block_verbatim, block_new_tables, block_eof, block_sof, data_words[7:1]};

endmodule
