// Scan shift through every chain of the lane netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int WINDOW = 384;      // bits that must match once a chain's output is found
  localparam int MAX_CYCLES = 12000;

  // CLOCKS AND PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;
  wire          s_axis_tready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          out_header;
  wire          sync_hold;
  wire  [7:0]   sync_frame;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  // Both clocks run at the shift period, in phase.
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  cmp_lane dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b0),
    .rst_early_n    (1'b0),
    .ring_rst_n     (1'b0),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (9'd0),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_header     (out_header),
    .credit_return  (1'b0),
    .sync_hold      (sync_hold),
    .sync_frame     (sync_frame),
    .sync_go        (1'b0),
    .sync_drop      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN AND RESPONSE
  logic [MAX_CYCLES-1:0] pattern  [CHAINS];
  logic [MAX_CYCLES-1:0] response [CHAINS];
  int                    length   [CHAINS];
  logic                  inverted [CHAINS];
  logic [31:0]           lfsr;

  // Runs of 1 to 32 equal bits. Every flop's output also drives the
  // functional logic, and a random pattern took three times as long.
  initial begin
    lfsr = 32'h1ace_b00c;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int run;
      logic level;
      run = 0;
      level = 1'b0;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        if (run == 0) begin
          for (int step = 0; step < 5; step++) begin
            lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          end
          run = 1 + lfsr[4:0];
          level = ~level;
        end
        pattern[chain][cycle] = level;
        run--;
      end
      length[chain] = -1;
    end
  end

  // Chain of length L shows the bit sent in cycle t at cycle t + L, so the
  // window that ends in the current cycle is tried for L = cycle - WINDOW + 1.
  function automatic bit window_matches(int chain, int candidate, logic polarity);
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (response[chain][candidate + bit_index] !== (pattern[chain][bit_index] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // SHIFT
  string clock_name [CHAINS] = '{"clk", "clk", "clk", "ring_clk"};
  int scan_flops;
  int found;
  int total;
  int failures;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("BENCH FAIL +scan_flops missing");
      $finish;
    end
    failures = 0;
    found = 0;

    // The response is read and the next bit driven at the falling edge, half
    // a period away from the shifting edge.
    for (int cycle = 0; cycle < MAX_CYCLES && found < CHAINS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int candidate;
        candidate = cycle - WINDOW + 1;
        if (length[chain] >= 0 || candidate < 1) continue;
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (length[chain] < 0 && window_matches(chain, candidate, polarity[0])) begin
            length[chain] = candidate;
            inverted[chain] = polarity[0];
            found++;
          end
        end
      end
    end

    // REPORT
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("FAIL chain %0d: pattern not seen at scan_out[%0d] within %0d cycles",
                 chain, chain, MAX_CYCLES - WINDOW);
        failures++;
        continue;
      end
      $display("chain %0d on %0s: %0d flops, output %0s", chain, clock_name[chain],
               length[chain], inverted[chain] ? "inverted" : "true");
      total += length[chain];

      // Every SDFH stage inverts, so the polarity follows the length.
      if (inverted[chain] != length[chain][0]) begin
        $display("FAIL chain %0d: output %0s after %0d inverting stages", chain,
                 inverted[chain] ? "inverted" : "true", length[chain]);
        failures++;
      end
    end

    if (failures == 0 && total != scan_flops) begin
      $display("FAIL chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops);
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS %0d scan flops in %0d chains", total, CHAINS);
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
