// Configuration ring stage, shadow tables and active tables of one lane.
module lane_config
  import cmp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ring_clk,
  input  logic                           ring_rst_n,
  input  logic                           scan_en,

  // ring
  input  logic                           ring_in_valid,
  input  logic [31:0]                    ring_in_data,
  output logic                           ring_out_valid,
  output logic [31:0]                    ring_out_data,

  // copy window and status from the input
  input  logic                           block_boundary,
  input  logic                           block_start,
  input  logic                           block_active,
  input  logic                           sync_waiting,

  // active configuration
  output logic [SEGMENTS*ENTRY_BITS-1:0] active_table,   // segment s in [46s+45:46s]
  output logic [9:0]                     active_threshold,
  output logic                           new_tables
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_COMMIT = 2'd2;
  localparam logic [1:0] OP_NONE = 2'd3;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h40;
  localparam logic [7:0] ADDRESS_STATUS = 8'h41;
  localparam logic [3:0] STEP_DEFAULT = 4'd6;

  // RING STAGE
  // The word is registered on entry and decoded from the register, so the
  // gated shadow banks see only this lane's own flops.
  logic        stage_valid;
  logic [31:0] stage_word;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_word <= ring_in_data;
  end

  logic [1:0]  word_op;
  logic [2:0]  word_hop;
  logic [7:0]  word_address;
  logic [15:0] word_data;

  assign word_op = stage_word[31:30];
  assign word_hop = stage_word[29:27];
  assign word_address = stage_word[23:16];
  assign word_data = stage_word[15:0];

  // RING RESET
  // The shadow is cleared two ring cycles after the request falls, so a
  // copy made while the main side still sees the request reads whole tables.
  logic [1:0] ring_reset_delay;
  logic       shadow_clear;

  always_ff @(posedge ring_clk) begin
    ring_reset_delay <= {ring_reset_delay[0], ring_rst_n};
  end

  assign shadow_clear = !ring_rst_n && !ring_reset_delay[1];

  // COMMIT HANDSHAKE, RING SIDE
  logic request;
  logic acknowledge;
  logic acknowledge_ring;
  logic pending;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  assign pending = request || acknowledge_ring;

  // DECODE
  logic target;
  logic write;
  logic commit;
  logic write_taken;
  logic dropped;

  assign target = stage_valid && word_hop == 3'd0 && word_op != OP_NONE;
  assign write = target && word_op == OP_WRITE;
  assign commit = target && word_op == OP_COMMIT;
  assign write_taken = write && !pending;
  assign dropped = (write || commit) && pending;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (commit && !pending) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // SHADOW TABLES
  // Each register is its own bank behind a clock gate.
  logic [15:0] shadow_threshold [SEGMENTS];
  logic [15:0] shadow_base [SEGMENTS];
  logic [3:0]  shadow_step [SEGMENTS];
  logic [9:0]  shadow_code [SEGMENTS];
  logic [9:0]  shadow_density;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_shadow
    logic        threshold_clock;
    logic        base_clock;
    logic        field_clock;
    logic [15:0] threshold;
    logic [15:0] base;
    logic [3:0]  step;
    logic [9:0]  code;

    clock_gate u_threshold_gate (
      .clk         (ring_clk),
      .enable      (shadow_clear || (write_taken && word_address == 8'(4*s))),
      .test_enable (scan_en),
      .gated_clk   (threshold_clock)
    );

    clock_gate u_base_gate (
      .clk         (ring_clk),
      .enable      (shadow_clear || (write_taken && word_address == 8'(4*s+1))),
      .test_enable (scan_en),
      .gated_clk   (base_clock)
    );

    clock_gate u_field_gate (
      .clk         (ring_clk),
      .enable      (shadow_clear || (write_taken && word_address == 8'(4*s+2))),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge threshold_clock) begin
      if (shadow_clear) begin
        threshold <= s == 0 ? 16'h0000 : 16'hffff;
      end else begin
        threshold <= word_data;
      end
    end

    always_ff @(posedge base_clock) begin
      if (shadow_clear) begin
        base <= 16'd0;
      end else begin
        base <= word_data;
      end
    end

    always_ff @(posedge field_clock) begin
      if (shadow_clear) begin
        step <= STEP_DEFAULT;
        code <= 10'd0;
      end else begin
        step <= word_data[13:10];
        code <= word_data[9:0];
      end
    end

    assign shadow_threshold[s] = threshold;
    assign shadow_base[s] = base;
    assign shadow_step[s] = step;
    assign shadow_code[s] = code;
  end

  logic density_clock;

  clock_gate u_density_shadow_gate (
    .clk         (ring_clk),
    .enable      (shadow_clear || (write_taken && word_address == ADDRESS_THRESHOLD)),
    .test_enable (scan_en),
    .gated_clk   (density_clock)
  );

  always_ff @(posedge density_clock) begin
    if (shadow_clear) begin
      shadow_density <= 10'(THRESHOLD_DEFAULT);
    end else begin
      shadow_density <= word_data[9:0];
    end
  end

  // STATUS
  // Every synchronizer takes a clk register with no logic in between, so no
  // glitch can be captured. The bits cross apart, and one read may show
  // them from different clk cycles.
  logic sync_waiting_ring;
  logic block_active_ring;
  logic tables_default;
  logic tables_default_ring;

  sync_2ff u_waiting_sync (
    .clk (ring_clk),
    .d   (sync_waiting),
    .q   (sync_waiting_ring)
  );

  sync_2ff u_block_active_sync (
    .clk (ring_clk),
    .d   (block_active),
    .q   (block_active_ring)
  );

  sync_2ff u_tables_default_sync (
    .clk (ring_clk),
    .d   (tables_default),
    .q   (tables_default_ring)
  );

  // READ BACK
  logic [3:0]  read_segment;
  logic [15:0] read_data;

  assign read_segment = word_address[5:2];

  always_comb begin
    read_data = 16'd0;
    if (word_address[7:6] == 2'd0) begin
      case (word_address[1:0])
        2'd0: read_data = shadow_threshold[read_segment];
        2'd1: read_data = shadow_base[read_segment];
        2'd2: read_data = {2'd0, shadow_step[read_segment], shadow_code[read_segment]};
        default: read_data = 16'd0;
      endcase
    end else if (word_address == ADDRESS_THRESHOLD) begin
      read_data = {6'd0, shadow_density};
    end else if (word_address == ADDRESS_STATUS) begin
      read_data = {12'd0, tables_default_ring, block_active_ring, sync_waiting_ring, pending};
    end
  end

  // RING OUTPUT
  assign ring_out_valid = stage_valid && ring_rst_n;

  always_comb begin
    ring_out_data = stage_word;
    ring_out_data[29:27] = word_hop - 3'd1;
    ring_out_data[26] = stage_word[26] || dropped;
    ring_out_data[25] = stage_word[25] || (target && pending);
    ring_out_data[24] = stage_word[24] || target;
    if (target && word_op == OP_READ) begin
      ring_out_data[15:0] = read_data;
    end
  end

  // COMMIT HANDSHAKE, MAIN SIDE
  // The shadow is frozen while the request is high, so it is copied
  // without a second synchronizer on the data.
  logic request_main;
  logic copy;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_main)
  );

  assign copy = rst_n && request_main && !acknowledge && block_boundary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (copy) begin
      acknowledge <= 1'b1;
    end else if (!request_main) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tables_default <= 1'b1;
    end else if (copy) begin
      tables_default <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_tables <= 1'b0;
    end else if (copy) begin
      new_tables <= 1'b1;
    end else if (block_start) begin
      new_tables <= 1'b0;
    end
  end

  // ACTIVE TABLES
  // Segment 0 has no active threshold, because the requantizer never
  // reads it.
  logic active_enable;

  assign active_enable = copy || !rst_n;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_active
    logic        segment_clock;
    logic [15:0] threshold;
    logic [15:0] base;
    logic [3:0]  step;
    logic [9:0]  code;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (segment_clock)
    );

    if (s == 0) begin : g_first
      assign threshold = 16'd0;
    end else begin : g_rest
      always_ff @(posedge segment_clock) begin
        if (!rst_n) begin
          threshold <= 16'hffff;
        end else begin
          threshold <= shadow_threshold[s];
        end
      end
    end

    always_ff @(posedge segment_clock) begin
      if (!rst_n) begin
        base <= 16'd0;
        step <= STEP_DEFAULT;
        code <= 10'd0;
      end else begin
        base <= shadow_base[s];
        step <= shadow_step[s];
        code <= shadow_code[s];
      end
    end

    assign active_table[ENTRY_BITS*s +: ENTRY_BITS] = {threshold, base, step, code};
  end

  logic density_active_clock;

  clock_gate u_density_active_gate (
    .clk         (clk),
    .enable      (active_enable),
    .test_enable (scan_en),
    .gated_clk   (density_active_clock)
  );

  always_ff @(posedge density_active_clock) begin
    if (!rst_n) begin
      active_threshold <= 10'(THRESHOLD_DEFAULT);
    end else begin
      active_threshold <= shadow_density;
    end
  end

endmodule
