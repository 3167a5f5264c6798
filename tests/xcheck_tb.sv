// Four-state check that no control output of the top is unknown once reset has acted.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam int LANES = 4;
  localparam int BLOCKS = 3;               // blocks per lane, one frame
  localparam int BEATS = 128 * BLOCKS;
  localparam int MAIN_RESET_CYCLES = 24;   // minimum length of rst_n
  localparam int RING_RESET_CYCLES = 8;    // minimum length of ring_rst_n
  localparam int MAIN_RESET_EDGES = 4;     // two synchronizer and two fan-out stages
  localparam int RING_RESET_EDGES = 2;     // two synchronizer stages
  localparam int WATCHDOG = 3000;
  localparam int ERROR_LIMIT = 10;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always #2.0 ring_clk = ~ring_clk;

  // DESIGN
  logic                rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic [3:0][127:0]   s_tdata = '0;
  logic [3:0]          s_tvalid = '0;
  wire  [3:0]          s_tready;
  logic [3:0]          s_tlast = '0;
  logic [3:0][8:0]     s_tuser = '0;
  wire  [255:0]        m_axis_tdata;
  wire                 m_axis_tvalid;
  logic                m_axis_tready = 1'b0;
  wire                 m_axis_tlast;
  wire  [1:0]          m_axis_tuser;
  logic                ring_in_valid = 1'b0;
  logic [31:0]         ring_in_data = '0;
  wire                 ring_out_valid;
  wire  [31:0]         ring_out_data;
  wire  [16:0]         scan_out;

  waxwing_cmp dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tuser  (s_tuser[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tuser  (s_tuser[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tuser  (s_tuser[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tuser  (s_tuser[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  // Every output but m_axis_tdata and ring_out_data.
  int errors = 0;

  // Bits are tested one by one, since $isunknown of a masked argument in
  // this automatic task reported known values as unknown in Icarus 13.
  task automatic check_known(string name, logic [16:0] value, int width, int cycle);
    string text;
    bit unknown;
    text = "";
    unknown = 1'b0;
    for (int index = width - 1; index >= 0; index--) begin
      text = {text, $sformatf("%b", value[index])};
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      errors++;
      if (errors <= ERROR_LIMIT) begin
        $display("FAIL %s is %s in cycle %0d", name, text, cycle);
      end
    end
  endtask

  // Both resets are low from time 0, so the first edge of each clock
  // samples them. The logic behind the ports is in reset from the edge
  // MAIN_RESET_EDGES (RING_RESET_EDGES) after that, and every cycle from
  // then on is checked.
  int clk_cycle = 0;
  int ring_cycle = 0;
  int checked_cycles = 0;
  int checked_ring_cycles = 0;

  always @(posedge clk) clk_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  always @(negedge clk) begin
    if (clk_cycle > MAIN_RESET_EDGES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        check_known($sformatf("s%0d_axis_tready", lane), s_tready[lane], 1, clk_cycle);
      end
      check_known("m_axis_tvalid", m_axis_tvalid, 1, clk_cycle);
      check_known("m_axis_tlast", m_axis_tlast, 1, clk_cycle);
      check_known("m_axis_tuser", m_axis_tuser, 2, clk_cycle);
      check_known("scan_out", scan_out, 17, clk_cycle);
      checked_cycles++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle > RING_RESET_EDGES) begin
      check_known("ring_out_valid", ring_out_valid, 1, ring_cycle);
      checked_ring_cycles++;
    end
  end

  // RESETS
  initial begin
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // SOURCES
  // One frame of three blocks per lane (sparse, dense, nearly empty), with
  // a gap now and then. Inputs change on the falling edge.
  function automatic logic [127:0] pixels(int beat);
    logic [127:0] data;
    for (int pixel = 0; pixel < 8; pixel++) begin
      case (beat / 128)
        0:       data[16*pixel +: 16] = 16'($urandom_range(255, 0));
        1:       data[16*pixel +: 16] = 16'($urandom);
        default: data[16*pixel +: 16] = ($urandom_range(63, 0) == 0) ? 16'h4000 : 16'd0;
      endcase
    end
    return data;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_source
    initial begin
      int beat;
      beat = 0;
      wait (rst_n);
      repeat (4 + lane) @(negedge clk);
      while (beat < BEATS) begin
        logic ready;
        s_tvalid[lane] = $urandom_range(7, 0) != 0;
        s_tdata[lane] = pixels(beat);
        s_tlast[lane] = beat == BEATS - 1;
        s_tuser[lane] = (beat == 0) ? {8'd7, 1'b1} : 9'd0;
        ready = s_tready[lane];
        @(negedge clk);
        if (s_tvalid[lane] && ready === 1'b1) begin
          beat++;
        end
      end
      s_tvalid[lane] = 1'b0;
      s_tlast[lane] = 1'b0;
    end
  end

  // OUTPUT READY
  int blocks_out = 0;

  // Outputs are registered, so the values read at the falling edge are
  // those of the transfer at the next rising edge.
  always @(negedge clk) begin
    if (rst_n) begin
      m_axis_tready = $urandom_range(3, 0) != 0;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
      blocks_out++;
    end
  end

  // RING
  // A write and a commit to lane 0, a status read of lane 2 and a no-operation word.
  logic [31:0] ring_words [4] = '{
    {2'd1, 3'd0, 3'd0, 8'h40, 16'd200},
    {2'd2, 3'd0, 3'd0, 8'h00, 16'd0},
    {2'd0, 3'd2, 3'd0, 8'h41, 16'd0},
    {2'd3, 3'd0, 3'd0, 8'h00, 16'd0}
  };
  int ring_out_words = 0;

  initial begin
    wait (ring_rst_n);
    repeat (20) @(negedge ring_clk);
    foreach (ring_words[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_words[index];
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      repeat (3) @(negedge ring_clk);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_out_words++;
    end
  end

  // END OF RUN
  initial begin
    wait (blocks_out == LANES * BLOCKS && ring_out_words == 4 || clk_cycle == WATCHDOG);
    repeat (50) @(posedge clk);
    $display("checked %0d clk and %0d ring_clk cycles; %0d blocks out, %0d ring words out",
             checked_cycles, checked_ring_cycles, blocks_out, ring_out_words);
    if (blocks_out != LANES * BLOCKS || ring_out_words != 4) begin
      $display("FAIL traffic incomplete at the watchdog (%0d of %0d blocks, %0d of 4 ring words)",
               blocks_out, LANES * BLOCKS, ring_out_words);
      errors++;
    end
    if (errors > ERROR_LIMIT) begin
      $display("%0d failures in all, the first %0d listed", errors, ERROR_LIMIT);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
