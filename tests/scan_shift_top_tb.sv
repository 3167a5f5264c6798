// Scan shift through every chain of the top netlist, on stand-in lanes.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 17;
  localparam int TOP_CHAIN = 16;
  localparam int WINDOW = 384;      // bits that must match once a chain's output is found
  localparam int MAX_CYCLES = 4000;

  // CLOCKS AND PORTS
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire  [3:0]   s_axis_tready;
  wire          m_axis_tvalid;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire  [1:0]   m_axis_tuser;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;

  // Both clocks run at the shift period, in phase.
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  waxwing_cmp dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b0),
    .s0_axis_tdata  (128'd0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (s_axis_tready[0]),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tuser  (9'd0),
    .s1_axis_tdata  (128'd0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (s_axis_tready[1]),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tuser  (9'd0),
    .s2_axis_tdata  (128'd0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tready (s_axis_tready[2]),
    .s2_axis_tlast  (1'b0),
    .s2_axis_tuser  (9'd0),
    .s3_axis_tdata  (128'd0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tready (s_axis_tready[3]),
    .s3_axis_tlast  (1'b0),
    .s3_axis_tuser  (9'd0),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b0),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The netlist instantiates the lanes without parameters.
  defparam dut.u_lane1.LANE = 1;
  defparam dut.u_lane2.LANE = 2;
  defparam dut.u_lane3.LANE = 3;

  // PATTERN AND RESPONSE
  logic [MAX_CYCLES-1:0] pattern  [CHAINS];
  logic [MAX_CYCLES-1:0] response [CHAINS];
  int                    length   [CHAINS];
  logic                  inverted [CHAINS];
  logic [31:0]           lfsr;

  // Runs of 1 to 32 equal bits, as in the lane bench.
  initial begin
    lfsr = 32'h5eed_c0de;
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

  function automatic bit window_matches(int chain, int candidate, logic polarity);
    for (int bit_index = 0; bit_index < WINDOW; bit_index++) begin
      if (response[chain][candidate + bit_index] !== (pattern[chain][bit_index] ^ polarity)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // SHIFT
  int scan_flops;
  int expected;
  int found;
  int failures;

  initial begin
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("BENCH FAIL +scan_flops missing");
      $finish;
    end
    failures = 0;
    found = 0;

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
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("FAIL chain %0d: pattern not seen at scan_out[%0d] within %0d cycles",
                 chain, chain, MAX_CYCLES - WINDOW);
        failures++;
        continue;
      end
      $display("chain %0d: %0d flops, output %0s", chain, length[chain],
               inverted[chain] ? "inverted" : "true");

      // Lane chains: the stand-in's flops, which do not invert, and
      // nothing but wiring and buffers on the top's side.
      if (chain != TOP_CHAIN) begin
        expected = chain + 1;
        if (length[chain] != expected || inverted[chain]) begin
          $display("FAIL chain %0d: %0d flops, output %0s, the stand-in lane gives %0d, output true",
                   chain, length[chain], inverted[chain] ? "inverted" : "true", expected);
          failures++;
        end
        continue;
      end

      // Every SDFH stage inverts, so the polarity follows the length.
      if (inverted[chain] != length[chain][0]) begin
        $display("FAIL chain %0d: output %0s after %0d inverting stages", chain,
                 inverted[chain] ? "inverted" : "true", length[chain]);
        failures++;
      end
      if (length[chain] != scan_flops) begin
        $display("FAIL chain %0d holds %0d flops, the netlist has %0d scan flops", chain,
                 length[chain], scan_flops);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("BENCH PASS %0d top scan flops on chain %0d, 16 lane chains", scan_flops, TOP_CHAIN);
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
