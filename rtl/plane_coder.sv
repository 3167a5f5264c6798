// Bit-plane coder that turns a stored block into Rice codes and verbatim words.
module plane_coder
  import cmp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // block hand-off from the plane store
  input  logic                         blk_valid,
  output logic                         blk_take,
  input  logic [PLANES*11-1:0]         blk_count,
  input  logic [9:0]                   blk_threshold,
  input  logic                         blk_sof,
  input  logic                         blk_eof,
  input  logic                         blk_new_tables,
  input  logic [7:0]                   blk_frame,

  // read port of the taken side
  output logic                         rd_en,
  output logic [6:0]                   rd_addr,
  input  logic [127:0]                 rd_data,
  output logic                         rd_release,

  // Rice statistics
  output logic                         stats_clear,
  output logic [3:0]                   k_plane,
  input  logic [3:0]                   k_value,
  input  logic [PLANES-1:0]            fold_busy,     // planes with a fold in flight
  output logic                         fold_valid,
  output logic [3:0]                   fold_plane,
  output logic [9:0]                   fold_last,
  output logic [8:0]                   fold_count,

  // codes and verbatim words to the packer
  output logic                         item_valid,
  input  logic                         item_ready,
  output logic                         item_verbatim,
  output logic [127:0]                 item_data,
  output logic [ONES_PER_CYCLE*5-1:0]  item_length,   // lane i in [5i+4:5i]
  output logic                         item_block_last,

  // state of the oldest block that the packer has not closed
  output logic                         block_sof,
  output logic                         block_eof,
  output logic                         block_new_tables,
  output logic [7:0]                   block_frame,
  output logic [PLANES-1:0]            block_verbatim,
  output logic [PLANES*10-1:0]         block_count,
  input  logic                         block_done
);

  localparam int LANES = ONES_PER_CYCLE;
  localparam int BUFFER_WORDS = 8;

  // BLOCK STATE QUEUE
  // Entry 0 or 1 holds the block being read, the other the oldest block
  // still in the pipeline. A third block is not taken until the packer
  // has closed the oldest.
  logic                         reading;
  logic [1:0]                   info_used;
  logic                         info_write;
  logic                         info_read;
  logic [1:0][PLANES-1:0]       info_verbatim;
  logic [1:0][PLANES*10-1:0]    info_count;
  logic [1:0]                   info_sof;
  logic [1:0]                   info_eof;
  logic [1:0]                   info_new_tables;
  logic [1:0][7:0]              info_frame;
  logic [PLANES-1:0]            fresh_nonzero;
  logic [PLANES-1:0]            fresh_verbatim;
  logic [PLANES*10-1:0]         fresh_count;

  assign blk_take = blk_valid && !reading && !rd_release && info_used != 2'd2;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      fresh_nonzero[plane] = blk_count[11*plane +: 11] != 11'd0;
      fresh_verbatim[plane] = blk_count[11*plane +: 11] > {1'b0, blk_threshold};
      fresh_count[10*plane +: 10] = fresh_verbatim[plane] ? 10'd0 : blk_count[11*plane +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_used <= 2'd0;
      info_write <= 1'b0;
      info_read <= 1'b0;
    end else begin
      info_used <= info_used + {1'b0, blk_take} - {1'b0, block_done};
      if (blk_take) begin
        info_write <= !info_write;
      end
      if (block_done) begin
        info_read <= !info_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blk_take) begin
      info_verbatim[info_write] <= fresh_verbatim;
      info_count[info_write] <= fresh_count;
      info_sof[info_write] <= blk_sof;
      info_eof[info_write] <= blk_eof;
      info_new_tables[info_write] <= blk_new_tables;
      info_frame[info_write] <= blk_frame;
    end
  end

  assign block_verbatim = info_verbatim[info_read];
  assign block_count = info_count[info_read];
  assign block_sof = info_sof[info_read];
  assign block_eof = info_eof[info_read];
  assign block_new_tables = info_new_tables[info_read];
  assign block_frame = info_frame[info_read];

  // PLANE SEQUENCER
  // One token per read, MSB plane first, zero planes skipped. A block with
  // only zero planes sends one empty token so that its end still passes
  // down the pipeline. The next read is worked out both for a block taken
  // in this cycle and for the block in the registers, and picked last.
  logic [PLANES-1:0] planes_left;
  logic [PLANES-1:0] planes_verbatim;
  logic [2:0]        word_index;
  logic              first_token;
  logic              token_sof;
  logic [3:0]        outstanding;   // issued and not yet in the head register
  logic              active;
  logic [3:0]        fresh_plane;
  logic [PLANES-1:0] fresh_rest;
  logic [3:0]        left_plane;
  logic [PLANES-1:0] left_rest;
  logic [PLANES-1:0] planes_now;
  logic [PLANES-1:0] verbatim_now;
  logic [2:0]        word_now;
  logic              first_now;
  logic              sof_now;
  logic [3:0]        plane_now;
  logic [PLANES-1:0] rest_now;
  logic              empty_now;
  logic              last_now;
  logic              issue;
  logic              buffer_pop;

  function automatic logic [3:0] highest(input logic [PLANES-1:0] planes);
    highest = 4'd0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (planes[plane]) begin
        highest = plane[3:0];
      end
    end
  endfunction

  function automatic logic [PLANES-1:0] without(input logic [PLANES-1:0] planes, input logic [3:0] plane);
    without = planes;
    for (int index = 0; index < PLANES; index++) begin
      if (plane == index[3:0]) begin
        without[index] = 1'b0;
      end
    end
  endfunction

  assign fresh_plane = highest(fresh_nonzero);
  assign fresh_rest = without(fresh_nonzero, fresh_plane);
  assign left_plane = highest(planes_left);
  assign left_rest = without(planes_left, left_plane);

  assign active = blk_take || reading;
  assign planes_now = blk_take ? fresh_nonzero : planes_left;
  assign verbatim_now = blk_take ? fresh_verbatim : planes_verbatim;
  assign word_now = blk_take ? 3'd0 : word_index;
  assign first_now = blk_take || first_token;
  assign sof_now = blk_take ? blk_sof : token_sof;
  assign plane_now = blk_take ? fresh_plane : left_plane;
  assign rest_now = blk_take ? fresh_rest : left_rest;
  assign empty_now = blk_take ? fresh_nonzero == '0 : planes_left == '0;
  assign last_now = empty_now || (word_now == 3'd7 && rest_now == '0);
  assign issue = active && outstanding != BUFFER_WORDS[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      if (active) begin
        reading <= !(issue && last_now);
      end
      outstanding <= outstanding + {3'd0, issue} - {3'd0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      planes_verbatim <= verbatim_now;
      token_sof <= sof_now;
      first_token <= first_now && !issue;
      if (issue && word_now == 3'd7) begin
        planes_left <= rest_now;
      end else begin
        planes_left <= planes_now;
      end
      if (issue) begin
        word_index <= word_now + 3'd1;
      end else begin
        word_index <= word_now;
      end
    end
  end

  // READ TOKENS
  // Stage 0 drives the read, stage 2 sees its data and stage 3 holds the
  // word with its segment counts.
  logic [3:0]      token_valid;
  logic [3:0]      token_empty;
  logic [3:0]      token_verbatim;
  logic [3:0][3:0] token_plane;
  logic [3:0][2:0] token_word;
  logic [3:0]      token_first;
  logic [3:0]      token_last;
  logic [3:0]      token_block_sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 4'd0;
      rd_en <= 1'b0;
      rd_release <= 1'b0;
    end else begin
      token_valid <= {token_valid[2:0], issue};
      rd_en <= issue && !empty_now;
      rd_release <= issue && last_now;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= {plane_now, word_now};
    end
  end

  always_ff @(posedge clk) begin
    token_empty[0] <= empty_now;
    token_verbatim[0] <= verbatim_now[plane_now];
    token_plane[0] <= plane_now;
    token_word[0] <= word_now;
    token_first[0] <= first_now;
    token_last[0] <= last_now;
    token_block_sof[0] <= sof_now;
    token_empty[3:1] <= token_empty[2:0];
    token_verbatim[3:1] <= token_verbatim[2:0];
    token_plane[3:1] <= token_plane[2:0];
    token_word[3:1] <= token_word[2:0];
    token_first[3:1] <= token_first[2:0];
    token_last[3:1] <= token_last[2:0];
    token_block_sof[3:1] <= token_block_sof[2:0];
  end

  // SEGMENT COUNTS
  logic [7:0][4:0] segment_ones;
  logic [127:0]    count_word;
  logic [7:0][4:0] count_ones;

  always_comb begin
    for (int segment = 0; segment < 8; segment++) begin
      logic [3:0][2:0] nibble;
      for (int quarter = 0; quarter < 4; quarter++) begin
        nibble[quarter] = {2'd0, rd_data[16*segment+4*quarter]} + {2'd0, rd_data[16*segment+4*quarter+1]}
                        + {2'd0, rd_data[16*segment+4*quarter+2]} + {2'd0, rd_data[16*segment+4*quarter+3]};
      end
      segment_ones[segment] = ({2'd0, nibble[0]} + {2'd0, nibble[1]}) + ({2'd0, nibble[2]} + {2'd0, nibble[3]});
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[2]) begin
      count_word <= rd_data;
      count_ones <= segment_ones;
    end
  end

  // PREFIX COUNTS
  // Ones before each segment, as a tree of three adder levels.
  logic [3:0][5:0] pair;
  logic [6:0]      half;
  logic [6:0]      three;
  logic [7:1][7:0] prefix;
  logic [7:0]      total;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pair[index] = {1'b0, count_ones[2*index]} + {1'b0, count_ones[2*index+1]};
    end
    half = {1'b0, pair[0]} + {1'b0, pair[1]};
    three = {1'b0, pair[2]} + {2'd0, count_ones[6]};
    prefix[1] = {3'd0, count_ones[0]};
    prefix[2] = {2'd0, pair[0]};
    prefix[3] = {2'd0, pair[0]} + {3'd0, count_ones[2]};
    prefix[4] = {1'b0, half};
    prefix[5] = {1'b0, half} + {3'd0, count_ones[4]};
    prefix[6] = {1'b0, half} + {2'd0, pair[2]};
    prefix[7] = {1'b0, half} + {1'b0, three};
    total = {1'b0, half} + ({2'd0, pair[2]} + {2'd0, pair[3]});
  end

  // READ-AHEAD BUFFER
  logic [BUFFER_WORDS-1:0][127:0]    buffer_word;
  logic [BUFFER_WORDS-1:0][7:1][7:0] buffer_prefix;
  logic [BUFFER_WORDS-1:0][7:0]      buffer_total;
  logic [BUFFER_WORDS-1:0]           buffer_empty;
  logic [BUFFER_WORDS-1:0]           buffer_verbatim;
  logic [BUFFER_WORDS-1:0][3:0]      buffer_plane;
  logic [BUFFER_WORDS-1:0][2:0]      buffer_word_index;
  logic [BUFFER_WORDS-1:0]           buffer_first;
  logic [BUFFER_WORDS-1:0]           buffer_last;
  logic [BUFFER_WORDS-1:0]           buffer_sof;
  logic [2:0]                        buffer_in;
  logic [2:0]                        buffer_out;
  logic [3:0]                        buffer_stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_in <= 3'd0;
      buffer_out <= 3'd0;
      buffer_stored <= 4'd0;
    end else begin
      if (token_valid[3]) begin
        buffer_in <= buffer_in == 3'(BUFFER_WORDS - 1) ? 3'd0 : buffer_in + 3'd1;
      end
      if (buffer_pop) begin
        buffer_out <= buffer_out == 3'(BUFFER_WORDS - 1) ? 3'd0 : buffer_out + 3'd1;
      end
      buffer_stored <= buffer_stored + {3'd0, token_valid[3]} - {3'd0, buffer_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid[3]) begin
      buffer_word[buffer_in] <= count_word;
      buffer_prefix[buffer_in] <= prefix;
      buffer_total[buffer_in] <= total;
      buffer_empty[buffer_in] <= token_empty[3];
      buffer_verbatim[buffer_in] <= token_verbatim[3];
      buffer_plane[buffer_in] <= token_plane[3];
      buffer_word_index[buffer_in] <= token_word[3];
      buffer_first[buffer_in] <= token_first[3];
      buffer_last[buffer_in] <= token_last[3];
      buffer_sof[buffer_in] <= token_block_sof[3];
    end
  end

  // HEAD REGISTER
  logic                  advance;
  logic                  upper;
  logic                  head_valid;
  logic                  head_fresh;    // no group issued from this word yet
  logic [127:0]          head_word;
  logic [7:1][7:0]       head_prefix;
  logic                  head_empty;
  logic                  head_verbatim;
  logic [3:0]            head_plane;
  logic [2:0]            head_word_index;
  logic                  head_first;
  logic                  head_last;
  logic                  head_sof;
  logic [LANES-1:0][7:0] rank;
  logic [7:0]            remaining;
  logic                  head_coded;
  logic                  head_done;
  logic                  head_load;

  assign head_coded = !head_empty && !head_verbatim;
  assign head_done = !head_coded || remaining <= 8'(LANES);
  assign head_load = upper && (!head_valid || head_done);
  assign buffer_pop = head_load && buffer_stored != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      remaining <= 8'd0;
    end else if (head_load) begin
      head_valid <= buffer_stored != 4'd0;
      head_fresh <= 1'b1;
      remaining <= buffer_total[buffer_out];
    end else if (upper) begin
      head_fresh <= 1'b0;
      remaining <= remaining - 8'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || head_load) begin
        rank[lane] <= 8'(lane);
      end else if (upper) begin
        rank[lane] <= rank[lane] + 8'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      head_word <= buffer_word[buffer_out];
      head_prefix <= buffer_prefix[buffer_out];
      head_empty <= buffer_empty[buffer_out];
      head_verbatim <= buffer_verbatim[buffer_out];
      head_plane <= buffer_plane[buffer_out];
      head_word_index <= buffer_word_index[buffer_out];
      head_first <= buffer_first[buffer_out];
      head_last <= buffer_last[buffer_out];
      head_sof <= buffer_sof[buffer_out];
    end
  end

  // RANK SELECT
  logic [LANES-1:0]       select_live;
  logic [LANES-1:0][15:0] select_data;
  logic [LANES-1:0][3:0]  select_local;
  logic [LANES-1:0][2:0]  select_segment;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] above;
      logic [3:0] base;
      above[0] = 1'b1;
      for (int segment = 1; segment < 8; segment++) begin
        above[segment] = rank[lane] >= head_prefix[segment];
      end
      select_live[lane] = head_coded && remaining > 8'(lane);
      select_data[lane] = 16'd0;
      select_segment[lane] = 3'd0;
      base = 4'd0;
      for (int segment = 0; segment < 8; segment++) begin
        if (above[segment] && (segment == 7 || !above[(segment+1)%8])) begin
          select_data[lane] = select_data[lane] | head_word[16*segment +: 16];
          select_segment[lane] = select_segment[lane] | segment[2:0];
          if (segment != 0) begin
            base = base | 4'(head_prefix[segment]);
          end
        end
      end
      select_local[lane] = 4'(rank[lane]) - base;
    end
  end

  // STAGE 1
  logic                   stage1_valid;
  logic                   stage1_verbatim;
  logic                   stage1_coded;
  logic [3:0]             stage1_plane;
  logic [2:0]             stage1_word;
  logic                   stage1_plane_first;
  logic                   stage1_plane_last;
  logic                   stage1_block_first;
  logic                   stage1_block_last;
  logic                   stage1_sof;
  logic [LANES-1:0]       stage1_live;
  logic [127:0]           stage1_data;    // verbatim word, or lane i's segment in [16i+15:16i]
  logic [LANES-1:0][3:0]  stage1_local;
  logic [LANES-1:0][2:0]  stage1_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (upper) begin
      stage1_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upper) begin
      stage1_verbatim <= head_verbatim && !head_empty;
      stage1_coded <= head_coded;
      stage1_plane <= head_plane;
      stage1_word <= head_word_index;
      stage1_plane_first <= head_coded && head_fresh && head_word_index == 3'd0;
      stage1_plane_last <= head_coded && head_done && head_word_index == 3'd7;
      stage1_block_first <= head_first && head_fresh;
      stage1_block_last <= head_last && head_done;
      stage1_sof <= head_sof;
      stage1_live <= select_live;
      stage1_local <= select_local;
      stage1_segment <= select_segment;
      if (head_verbatim) begin
        stage1_data <= head_word;
      end else begin
        stage1_data <= '0;
        for (int lane = 0; lane < LANES; lane++) begin
          stage1_data[16*lane +: 16] <= select_data[lane];
        end
      end
    end
  end

  // ONE POSITIONS
  // The local-th one of a segment is found in two steps: its nibble from
  // the nibble counts, then its place inside the nibble. Every nibble is
  // tried at once and the right one is picked at the end.
  logic [LANES-1:0][3:0] found;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0]     segment_bits;
      logic [2:0][2:0] nibble;
      logic [3:0][3:0] preceding;
      logic [3:0][1:0] place;
      logic [3:0]      chosen;
      segment_bits = stage1_data[16*lane +: 16];
      for (int quarter = 0; quarter < 3; quarter++) begin
        nibble[quarter] = {2'd0, segment_bits[4*quarter]} + {2'd0, segment_bits[4*quarter+1]}
                        + {2'd0, segment_bits[4*quarter+2]} + {2'd0, segment_bits[4*quarter+3]};
      end
      preceding[0] = 4'd0;
      preceding[1] = {1'b0, nibble[0]};
      preceding[2] = {1'b0, nibble[0]} + {1'b0, nibble[1]};
      preceding[3] = {1'b0, nibble[0]} + {1'b0, nibble[1]} + {1'b0, nibble[2]};
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [1:0] wanted;
        logic [1:0] seen;
        wanted = 2'(stage1_local[lane]) - 2'(preceding[quarter]);
        place[quarter] = 2'd0;
        seen = 2'd0;
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          if (segment_bits[4*quarter+bit_index] && seen == wanted) begin
            place[quarter] = bit_index[1:0];
          end
          seen = seen + {1'b0, segment_bits[4*quarter+bit_index]};
        end
        chosen[quarter] = stage1_local[lane] >= preceding[quarter] && (quarter == 3 || stage1_local[lane] < preceding[(quarter+1)%4]);
      end
      found[lane] = 4'd0;
      for (int quarter = 0; quarter < 4; quarter++) begin
        if (chosen[quarter]) begin
          found[lane] = found[lane] | {quarter[1:0], place[quarter]};
        end
      end
    end
  end

  // STAGE 2
  logic                   stage2_valid;
  logic                   stage2_verbatim;
  logic                   stage2_coded;
  logic [3:0]             stage2_plane;
  logic                   stage2_plane_first;
  logic                   stage2_plane_last;
  logic                   stage2_block_first;
  logic                   stage2_block_last;
  logic                   stage2_sof;
  logic [LANES-1:0]       stage2_live;
  logic [LANES-1:0][9:0]  stage2_position;
  logic [127:0]           stage2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (upper) begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (upper) begin
      stage2_verbatim <= stage1_verbatim;
      stage2_coded <= stage1_coded;
      stage2_plane <= stage1_plane;
      stage2_plane_first <= stage1_plane_first;
      stage2_plane_last <= stage1_plane_last;
      stage2_block_first <= stage1_block_first;
      stage2_block_last <= stage1_block_last;
      stage2_sof <= stage1_sof;
      stage2_live <= stage1_live;
      stage2_data <= stage1_data;
      for (int lane = 0; lane < LANES; lane++) begin
        stage2_position[lane] <= {stage1_word, stage1_segment[lane], found[lane]};
      end
    end
  end

  // RUNS
  // A run is the distance from the previous one of the plane, minus one.
  // Position all-ones before the first one of a plane makes the first run
  // equal to its position.
  logic                  k_request;
  logic                  sof_start;
  logic                  k_stall;
  logic                  transfer;
  logic [9:0]            last_one;
  logic [8:0]            plane_ones;
  logic [LANES-1:0][9:0] run;
  logic [9:0]            last_one_next;
  logic [8:0]            plane_ones_next;
  logic [2:0]            group_ones;
  logic                  next_request;
  logic [3:0]            next_plane;

  assign k_request = stage2_valid && stage2_coded && stage2_plane_first;
  assign sof_start = stage2_valid && stage2_block_first && stage2_sof;
  assign transfer = advance && stage2_valid && !k_stall;
  assign upper = advance && !k_stall;

  // K HAZARD
  // The first group of a coded plane waits in stage 2 while a fold of the
  // same plane is still in the statistics. The wait is decided a cycle
  // ahead for the group that will then be in stage 2, so that the stall
  // comes from a register. A group of a block that opens a frame never
  // waits, because the statistics restart under it.
  always_comb begin
    if (upper) begin
      next_request = stage1_valid && stage1_coded && stage1_plane_first && !(stage1_block_first && stage1_sof);
      next_plane = stage1_plane;
    end else begin
      next_request = k_request && !sof_start;
      next_plane = stage2_plane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_stall <= 1'b0;
    end else begin
      k_stall <= next_request && (fold_busy[next_plane] || (fold_valid && fold_plane == next_plane));
    end
  end

  always_comb begin
    logic [9:0] previous;
    previous = stage2_plane_first ? 10'h3ff : last_one;
    last_one_next = previous;
    group_ones = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      run[lane] = stage2_position[lane] + ~previous;
      previous = stage2_position[lane];
      if (stage2_live[lane]) begin
        last_one_next = stage2_position[lane];
        group_ones = group_ones + 3'd1;
      end
    end
    plane_ones_next = (stage2_plane_first ? 9'd0 : plane_ones) + {6'd0, group_ones};
  end

  always_ff @(posedge clk) begin
    if (transfer && stage2_coded) begin
      last_one <= last_one_next;
      plane_ones <= plane_ones_next;
    end
  end

  assign stats_clear = transfer && sof_start;
  assign k_plane = stage2_plane;
  assign fold_valid = transfer && stage2_coded && stage2_plane_last;
  assign fold_plane = stage2_plane;
  assign fold_last = last_one_next;
  assign fold_count = plane_ones_next;

  // STAGE 3
  logic                  stage3_valid;
  logic                  stage3_verbatim;
  logic                  stage3_block_last;
  logic [LANES-1:0]      stage3_live;
  logic [LANES-1:0][9:0] stage3_run;
  logic [3:0]            stage3_k;
  logic [127:0]          stage3_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= stage2_valid && !k_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      stage3_verbatim <= stage2_verbatim;
      stage3_block_last <= stage2_block_last;
      stage3_live <= stage2_live;
      stage3_run <= run;
      stage3_data <= stage2_data;
      if (k_request) begin
        stage3_k <= sof_start ? 4'd0 : k_value;
      end
    end
  end

  // RICE CODES
  // Bit 0 of a code is sent first: q ones, a zero, then the k low bits of
  // the run. A quotient above QUOTIENT_MAX sends eight ones and the run.
  logic [LANES-1:0][ESCAPE_BITS-1:0] code;
  logic [LANES-1:0][4:0]             code_length;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [9:0]  quotient;
      logic [9:0]  low_mask;
      logic [ESCAPE_BITS-1:0] unary;
      logic [ESCAPE_BITS-1:0] remainder;
      quotient = stage3_run[lane] >> stage3_k;
      low_mask = ~(10'h3ff << stage3_k);
      unary = ~({ESCAPE_BITS{1'b1}} << quotient[2:0]);
      remainder = {8'd0, stage3_run[lane] & low_mask} << ({1'b0, quotient[2:0]} + 4'd1);
      if (!stage3_live[lane]) begin
        code[lane] = '0;
        code_length[lane] = 5'd0;
      end else if (quotient > 10'(QUOTIENT_MAX)) begin
        code[lane] = {stage3_run[lane], {(QUOTIENT_MAX+1){1'b1}}};
        code_length[lane] = 5'(ESCAPE_BITS);
      end else begin
        code[lane] = unary | remainder;
        code_length[lane] = {2'd0, quotient[2:0]} + {1'b0, stage3_k} + 5'd1;
      end
    end
  end

  // OUTPUT REGISTER
  assign advance = !item_valid || item_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (advance) begin
      item_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage3_valid) begin
      item_verbatim <= stage3_verbatim;
      item_block_last <= stage3_block_last;
      if (stage3_verbatim) begin
        item_data <= stage3_data;
        item_length <= '0;
      end else begin
        item_data <= '0;
        for (int lane = 0; lane < LANES; lane++) begin
          item_data[ESCAPE_BITS*lane +: ESCAPE_BITS] <= code[lane];
          item_length[5*lane +: 5] <= code_length[lane];
        end
      end
    end
  end

endmodule
