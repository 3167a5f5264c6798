// Top-level testbench that replays one case folder and compares every output beat with the model.
`timescale 1ns / 1ps

module waxwing_cmp_tb;

  // LIMITS
  localparam int LANES = 4;
  localparam int BEAT_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 32768;
  localparam int PLAN_DEPTH = 4096;
  localparam int SEGMENT_DEPTH = 512;
  localparam int ALTERNATIVE_DEPTH = 2048;
  localparam int ALTERNATIVES = 32;
  localparam int RING_DEPTH = 4096;
  localparam int EVENT_DEPTH = 4096;
  localparam int GATE_DEPTH = 64;
  localparam int ERROR_LIMIT = 10;
  localparam int QUIET_CYCLES = 256;
  localparam int SYNC_TAKE_CYCLES = 16;
  localparam int MAIN_RESET_STAGES = 4;   // two synchronizer and two fan-out stages
  localparam int RING_RESET_STAGES = 2;   // two synchronizer stages
  localparam int INITIAL_MAIN_RESET = 24;
  localparam int INITIAL_RING_RESET = 10;
  localparam int MAIN_RESET_MIN = 24;
  localparam int RING_RESET_MIN = 8;

  // EVENT KINDS
  localparam int EVENT_MAIN_RESET = 1;
  localparam int EVENT_RING_RESET = 2;
  localparam int EVENT_READY = 3;
  localparam int EVENT_GATE = 4;
  localparam int EVENT_WINDOW = 5;
  localparam int EVENT_PRELUDE = 6;
  localparam int EVENT_BOTH_RESET = 7;
  localparam int EVENT_COVER = 8;
  localparam int EVENT_TIMEOUT = 9;
  localparam int EVENT_TRIGGER_RESET = 10;
  localparam int EVENT_HOLD_SOF = 11;
  localparam int EVENT_PATTERN = 12;     // m_axis_tready high for the first cycles of each period

  // CLOCKS
  real period_ns;
  realtime clk_low;
  realtime clk_high;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit clocks_on = 1'b0;

  initial begin : main_clock
    wait (clocks_on);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (clocks_on);
    forever #2.0 ring_clk = ~ring_clk;
  end

  // DESIGN PORTS
  logic rst_n;
  logic ring_hold_n;                      // ring reset from ring-cycle events
  logic both_hold_n;                      // ring side of a reset of both domains
  wire ring_rst_n = ring_hold_n & both_hold_n;
  logic [127:0] s_tdata [LANES];
  logic s_tvalid [LANES];
  logic s_tlast [LANES];
  logic [8:0] s_tuser [LANES];
  wire s_tready [LANES];
  wire [255:0] m_tdata;
  wire m_tvalid;
  logic m_tready;
  wire m_tlast;
  wire [1:0] m_tuser;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [16:0] scan_out;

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
    .m_axis_tdata   (m_tdata),
    .m_axis_tvalid  (m_tvalid),
    .m_axis_tready  (m_tready),
    .m_axis_tlast   (m_tlast),
    .m_axis_tuser   (m_tuser),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // CASE DATA
  string test_name;
  string case_dir;
  logic [31:0] counts [0:8];
  logic [139:0] beat_mem [LANES * BEAT_DEPTH];
  logic [259:0] expect_mem [LANES * EXPECT_DEPTH];
  logic [31:0] plan_mem [LANES * PLAN_DEPTH];
  logic [47:0] ring_mem [RING_DEPTH];
  logic [63:0] ring_expect_mem [RING_DEPTH];
  logic [63:0] event_mem [EVENT_DEPTH];
  int beat_count [LANES];
  int expect_count [LANES];
  int gate_beat [LANES][GATE_DEPTH];
  longint gate_cycle [LANES][GATE_DEPTH];
  int gate_count [LANES];
  longint ready_time [EVENT_DEPTH];
  bit ready_level [EVENT_DEPTH];
  int ready_count = 0;
  int ready_next = 0;
  longint pattern_start = -1;
  int pattern_period = 0;
  int pattern_high = 0;
  int ring_count;
  int event_count;
  longint ring_time [RING_DEPTH];         // ring cycle in which word i is sampled

  // OUTPUT PLAN
  int segment_count [LANES];
  int segment_first [LANES][SEGMENT_DEPTH];
  int segment_alternatives [LANES][SEGMENT_DEPTH];
  int segment_reset [LANES][SEGMENT_DEPTH];
  int alternative_base [LANES][ALTERNATIVE_DEPTH];
  int alternative_beats [LANES][ALTERNATIVE_DEPTH];
  int alternative_pre [LANES][ALTERNATIVE_DEPTH];
  int alternative_post [LANES][ALTERNATIVE_DEPTH];

  // RUN STATE
  int errors = 0;
  bit finished = 1'b0;
  int timeout_cycles = -1;
  int prelude_cycles = 0;
  bit hold_sof = 1'b0;
  int cover_required = 0;
  longint window_start = -1;
  longint window_end = -1;
  bit status_follows = 1'b0;             // zeros goes on to the status sequence once its case has passed
  bit case_passed = 1'b0;
  bit status_run = 1'b0;                 // the status sequence drives the ports itself

  // REPORTING
  task automatic finish_run(input bit pass);
    if (finished)
      return;
    finished = 1'b1;
    if (pass && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors == 0 ? 1 : errors);
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run(1'b0);
  endtask

  // CASE LOADING
  function automatic bit file_exists(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  task automatic require_file(input string name);
    if (!file_exists(name)) begin
      $display("ERROR missing case file %s", name);
      errors++;
      finish_run(1'b0);
    end
  endtask

  task automatic load_plan(input int lane);
    int word;
    int base;
    int alternative;
    word = 1;
    base = 0;
    alternative = 0;
    segment_count[lane] = int'(plan_mem[lane * PLAN_DEPTH]);
    if (segment_count[lane] < 1 || segment_count[lane] > SEGMENT_DEPTH) begin
      fail($sformatf("lane %0d plan has %0d segments", lane, segment_count[lane]));
      finish_run(1'b0);
    end
    for (int segment = 0; segment < segment_count[lane]; segment++) begin
      segment_reset[lane][segment] = int'(plan_mem[lane * PLAN_DEPTH + word][31:16]);
      segment_alternatives[lane][segment] = int'(plan_mem[lane * PLAN_DEPTH + word][15:0]);
      segment_first[lane][segment] = alternative;
      word++;
      if (segment_alternatives[lane][segment] < 1 || segment_alternatives[lane][segment] > ALTERNATIVES) begin
        fail($sformatf("lane %0d segment %0d has %0d alternatives", lane, segment, segment_alternatives[lane][segment]));
        finish_run(1'b0);
      end
      for (int index = 0; index < segment_alternatives[lane][segment]; index++) begin
        alternative_pre[lane][alternative] = int'(plan_mem[lane * PLAN_DEPTH + word][31:24]);
        alternative_post[lane][alternative] = int'(plan_mem[lane * PLAN_DEPTH + word][23:16]);
        alternative_beats[lane][alternative] = int'(plan_mem[lane * PLAN_DEPTH + word][15:0]);
        alternative_base[lane][alternative] = base;
        base += alternative_beats[lane][alternative];
        alternative++;
        word++;
      end
    end
    if (base != expect_count[lane]) begin
      fail($sformatf("lane %0d plan covers %0d expected beats, the count is %0d", lane, base, expect_count[lane]));
      finish_run(1'b0);
    end
  endtask

  task automatic load_case();
    string name;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      errors++;
      finish_run(1'b0);
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("ERROR no +period_ns given");
      errors++;
      finish_run(1'b0);
    end
    case_dir = {"tests/cases/", test_name, "/"};

    name = {case_dir, "counts.hex"};
    require_file(name);
    if (finished)
      return;
    $readmemh(name, counts);
    for (int lane = 0; lane < LANES; lane++) begin
      beat_count[lane] = int'(counts[lane]);
      expect_count[lane] = int'(counts[LANES + lane]);
      if (beat_count[lane] > BEAT_DEPTH || expect_count[lane] > EXPECT_DEPTH) begin
        fail($sformatf("lane %0d case is larger than the bench arrays", lane));
        finish_run(1'b0);
      end
    end
    ring_count = int'(counts[2 * LANES]);
    if (ring_count > RING_DEPTH) begin
      fail("ring list is larger than the bench array");
      finish_run(1'b0);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      name = $sformatf("%slane%0d.hex", case_dir, lane);
      require_file(name);
      if (finished)
        return;
      if (beat_count[lane] > 0)
        $readmemh(name, beat_mem, lane * BEAT_DEPTH, lane * BEAT_DEPTH + beat_count[lane] - 1);
      name = $sformatf("%sexpect%0d.hex", case_dir, lane);
      require_file(name);
      if (finished)
        return;
      if (expect_count[lane] > 0)
        $readmemh(name, expect_mem, lane * EXPECT_DEPTH, lane * EXPECT_DEPTH + expect_count[lane] - 1);
      name = $sformatf("%splan%0d.hex", case_dir, lane);
      require_file(name);
      if (finished)
        return;
      $readmemh(name, plan_mem, lane * PLAN_DEPTH);
      load_plan(lane);
    end

    name = {case_dir, "ring.hex"};
    require_file(name);
    name = {case_dir, "ringout.hex"};
    require_file(name);
    name = {case_dir, "events.hex"};
    require_file(name);
    if (finished)
      return;
    if (ring_count > 0)
      $readmemh({case_dir, "ring.hex"}, ring_mem, 0, ring_count - 1);
    if (ring_count > 0)
      $readmemh({case_dir, "ringout.hex"}, ring_expect_mem, 0, ring_count - 1);
    for (int index = 0; index < ring_count; index++)
      ring_time[index] = (index == 0 ? -1 : ring_time[index - 1]) + 1 + longint'(ring_mem[index][47:32]);

    $readmemh({case_dir, "events.hex"}, event_mem);
    event_count = int'(event_mem[0]);
    if (event_count >= EVENT_DEPTH) begin
      fail("event list is larger than the bench array");
      finish_run(1'b0);
    end
    for (int lane = 0; lane < LANES; lane++)
      gate_count[lane] = 0;
    for (int index = 1; index <= event_count; index++) begin
      case (int'(event_mem[index][63:56]))
        EVENT_MAIN_RESET, EVENT_RING_RESET, EVENT_BOTH_RESET, EVENT_TRIGGER_RESET: ;
        EVENT_READY: begin
          ready_time[ready_count] = longint'(event_mem[index][31:0]);
          ready_level[ready_count] = event_mem[index][32];
          if (ready_count > 0 && ready_time[ready_count] <= ready_time[ready_count - 1]) begin
            fail("ready events are not in time order");
            finish_run(1'b0);
          end
          ready_count++;
        end
        EVENT_GATE: begin
          int lane;
          lane = int'(event_mem[index][55:52]);
          if (lane >= LANES || gate_count[lane] >= GATE_DEPTH) begin
            fail($sformatf("gate event in line %0d does not fit", index));
            finish_run(1'b0);
          end
          gate_beat[lane][gate_count[lane]] = int'(event_mem[index][51:32]);
          gate_cycle[lane][gate_count[lane]] = longint'(event_mem[index][31:0]);
          gate_count[lane]++;
        end
        EVENT_WINDOW: begin
          window_start = longint'(event_mem[index][31:0]);
          window_end = longint'(event_mem[index][55:32]);
        end
        EVENT_PRELUDE: prelude_cycles = int'(event_mem[index][55:32]);
        EVENT_COVER: cover_required = int'(event_mem[index][55:32]);
        EVENT_TIMEOUT: timeout_cycles = int'(event_mem[index][31:0]);
        EVENT_HOLD_SOF: hold_sof = 1'b1;
        EVENT_PATTERN: begin
          pattern_start = longint'(event_mem[index][31:0]);
          pattern_period = int'(event_mem[index][55:44]);
          pattern_high = int'(event_mem[index][43:32]);
          if (pattern_period == 0) begin
            fail("ready pattern with no period");
            finish_run(1'b0);
          end
        end
        default: begin
          fail($sformatf("unknown event kind %0d in line %0d", event_mem[index][63:56], index));
          finish_run(1'b0);
        end
      endcase
    end
    if (timeout_cycles <= 0) begin
      fail("the case gives no watchdog limit");
      finish_run(1'b0);
    end
    if (finished)
      return;
    $display("case %s: beats %0d %0d %0d %0d, expected beats %0d %0d %0d %0d, ring words %0d, events %0d",
             test_name, beat_count[0], beat_count[1], beat_count[2], beat_count[3],
             expect_count[0], expect_count[1], expect_count[2], expect_count[3], ring_count, event_count);
  endtask

  // RESET DRIVERS
  int main_reset_left;                    // low samples of rst_n still to give
  int ring_reset_left;                    // low samples of ring_hold_n still to give
  int prelude_left;
  bit both_active = 1'b0;                 // a reset of both domains is holding both_hold_n low
  int both_ring_length = 0;
  bit both_release = 1'b0;                // set by the ring side when its part is done

  // RING DOMAIN STATE
  bit ring_seen_low = 1'b0;
  bit ring_started = 1'b0;
  longint ring_cycle = 0;
  logic [4:0] ring_samples = '1;
  int ring_next = 0;
  int queue_word [RING_DEPTH];
  bit queue_optional [RING_DEPTH];
  int queue_head = 0;
  int queue_tail = 0;
  int both_low_count = 0;
  bit ring_done = 1'b0;
  int ring_lost = 0;

  // MAIN DOMAIN STATE
  bit main_seen_low = 1'b0;
  bit started = 1'b0;
  longint cycle = 0;
  logic [MAIN_RESET_STAGES:0] main_samples = '1;
  bit in_reset;                           // the logic behind the ports is in reset at this edge
  bit in_reset_before = 1'b0;
  int reset_ordinal = 0;
  bit event_done [EVENT_DEPTH];

  // SOURCES
  int source_pointer [LANES];
  bit source_took [LANES];
  bit take_check_armed = 1'b0;
  longint take_deadline = 0;

  // OUTPUT CHECKER
  int current_segment [LANES];
  bit waiting_reset [LANES];
  bit alive [LANES][ALTERNATIVES];
  int position [LANES][ALTERNATIVES];
  int table_tag [LANES];
  int next_lane = 0;
  int block_beat = 0;
  longint output_beats = 0;
  int first_frame [LANES];
  bit first_frame_seen [LANES];
  bit frames_checked = 1'b1;

  // FIGURES AND COVERS
  longint window_stall_cycles = 0;
  longint window_beats = 0;
  longint window_first = -1;
  longint window_last = -1;
  longint window_output_idle = 0;
  int input_stall_run [LANES];
  int output_stall_run = 0;
  int input_stall_hits [LANES];
  string stall_blocks [LANES];            // input beat index at each long stall, for the log
  int output_stall_hits = 0;
  longint quiet_count = 0;

  function automatic string header_text(input logic [127:0] header);
    return $sformatf("beats %0d sof %0d eof %0d new_tables %0d frame %0d verbatim %03h",
                     int'(header[6:0]) + 1, header[7], header[8], header[9], header[127:120], header[19:10]);
  endfunction

  // Alternatives of the lane's current segment that agree with the tables now active.
  task automatic open_segment(input int lane);
    int count;
    int first;
    count = 0;
    for (int index = 0; index < ALTERNATIVES; index++) begin
      alive[lane][index] = 1'b0;
      position[lane][index] = 0;
    end
    if (current_segment[lane] >= segment_count[lane])
      return;
    first = segment_first[lane][current_segment[lane]];
    for (int index = 0; index < segment_alternatives[lane][current_segment[lane]]; index++) begin
      if (alternative_pre[lane][first + index] == table_tag[lane] || alternative_pre[lane][first + index] == 255) begin
        alive[lane][index] = 1'b1;
        count++;
      end
    end
    if (count == 0)
      fail($sformatf("lane %0d segment %0d has no alternative for table set %0d", lane, current_segment[lane], table_tag[lane]));
  endtask

  task automatic jump_after_reset(input int ordinal);
    for (int lane = 0; lane < LANES; lane++) begin
      int target;
      target = -1;
      for (int segment = 0; segment < segment_count[lane]; segment++)
        if (segment_reset[lane][segment] == ordinal && target < 0)
          target = segment;
      if (target < 0) begin
        fail($sformatf("lane %0d has no expected stream after reset %0d", lane, ordinal));
        continue;
      end
      if (target < current_segment[lane])
        fail($sformatf("lane %0d reached segment %0d, past the start of reset %0d's stream", lane, current_segment[lane], ordinal));
      current_segment[lane] = target;
      waiting_reset[lane] = 1'b0;
      table_tag[lane] = 0;
      first_frame_seen[lane] = 1'b0;
      open_segment(lane);
    end
    next_lane = 0;
    block_beat = 0;
    frames_checked = 1'b0;
  endtask

  task automatic close_segment(input int lane, input int finished_index);
    int first;
    first = segment_first[lane][current_segment[lane]];
    if (segment_alternatives[lane][current_segment[lane]] > 1)
      $display("lane %0d segment %0d matched alternative %0d of %0d (table set %0d to %0d) at cycle %0d",
               lane, current_segment[lane], finished_index, segment_alternatives[lane][current_segment[lane]],
               alternative_pre[lane][first + finished_index], alternative_post[lane][first + finished_index], cycle);
    table_tag[lane] = alternative_post[lane][first + finished_index];
    current_segment[lane]++;
    if (current_segment[lane] < segment_count[lane] && segment_reset[lane][current_segment[lane]] != 0)
      waiting_reset[lane] = 1'b1;
    else
      open_segment(lane);
  endtask

  task automatic check_beat(input int lane, input logic [256:0] beat);
    int first;
    int matched;
    int complete;
    int longer;
    int shown;
    logic [259:0] expected;
    if (current_segment[lane] >= segment_count[lane] || waiting_reset[lane]) begin
      fail($sformatf("lane %0d sent a beat after its last expected block (cycle %0d, %s)",
                     lane, cycle, block_beat == 0 ? header_text(beat[127:0]) : "inside a block"));
      finish_run(1'b0);
      return;
    end
    first = segment_first[lane][current_segment[lane]];
    matched = 0;
    shown = -1;
    for (int index = 0; index < segment_alternatives[lane][current_segment[lane]]; index++) begin
      if (!alive[lane][index])
        continue;
      if (position[lane][index] >= alternative_beats[lane][first + index]) begin
        alive[lane][index] = 1'b0;
        continue;
      end
      expected = expect_mem[lane * EXPECT_DEPTH + alternative_base[lane][first + index] + position[lane][index]];
      if (shown < 0)
        shown = index;
      if (expected[256:0] == beat) begin
        position[lane][index]++;
        matched++;
      end
      else
        alive[lane][index] = 1'b0;
    end
    if (matched == 0) begin
      $display("ERROR output mismatch: lane %0d, cycle %0d, segment %0d, beat %0d of the block", lane, cycle, current_segment[lane], block_beat);
      if (shown >= 0) begin
        expected = expect_mem[lane * EXPECT_DEPTH + alternative_base[lane][first + shown] + position[lane][shown]];
        $display("  expected tlast %0d data %064h", expected[256], expected[255:0]);
        if (block_beat == 0)
          $display("  expected header: %s", header_text(expected[127:0]));
      end
      $display("  received tlast %0d data %064h", beat[256], beat[255:0]);
      if (block_beat == 0)
        $display("  received header: %s", header_text(beat[127:0]));
      errors++;
      finish_run(1'b0);
      return;
    end

    // first block after a reset: every lane on the same frame
    if (block_beat == 0 && !first_frame_seen[lane]) begin
      first_frame_seen[lane] = 1'b1;
      first_frame[lane] = int'(beat[127:120]);
    end

    complete = -1;
    longer = 0;
    for (int index = 0; index < segment_alternatives[lane][current_segment[lane]]; index++) begin
      if (!alive[lane][index])
        continue;
      if (position[lane][index] == alternative_beats[lane][first + index]) begin
        if (complete < 0)
          complete = index;
      end
      else
        longer++;
    end
    if (complete >= 0) begin
      if (longer > 0)
        fail($sformatf("lane %0d segment %0d: one alternative ends where another goes on", lane, current_segment[lane]));
      close_segment(lane, complete);
    end
  endtask

  // MAIN DOMAIN
  task automatic sample_main_reset();
    bit sample;
    sample = rst_n;
    main_samples = {main_samples[MAIN_RESET_STAGES - 1:0], sample};
    in_reset = !main_samples[MAIN_RESET_STAGES];
    if (started)
      cycle++;
    else if (main_seen_low && sample) begin
      started = 1'b1;
      cycle = -longint'(MAIN_RESET_STAGES);
    end
    if (!sample)
      main_seen_low = 1'b1;
    if (!sample && main_reset_left > 0) begin
      main_reset_left--;
      if (main_reset_left == 0)
        rst_n <= 1'b1;
    end
    if (started && sample && main_samples[1] == 1'b0) begin
      if (cycle >= 0) begin
        take_check_armed = 1'b1;
        take_deadline = cycle + longint'(MAIN_RESET_STAGES) + longint'(SYNC_TAKE_CYCLES);
        for (int lane = 0; lane < LANES; lane++)
          source_took[lane] = 1'b0;
      end
    end
    if (started && in_reset && !in_reset_before && cycle > 0) begin
      reset_ordinal++;
      $display("main reset %0d reaches the logic at cycle %0d", reset_ordinal, cycle);
      jump_after_reset(reset_ordinal);
    end
    in_reset_before = in_reset;
    if (both_active && both_release) begin
      both_active = 1'b0;
      both_hold_n <= 1'b1;
    end
  endtask

  task automatic start_main_reset(input int length);
    rst_n <= 1'b0;
    main_reset_left = length;
  endtask

  task automatic start_both_reset(input int main_length, input int ring_length);
    if (main_length < MAIN_RESET_MIN || ring_length < RING_RESET_MIN)
      fail("a reset event is shorter than the specified minimum");
    start_main_reset(main_length);
    both_ring_length = ring_length;
    both_active = 1'b1;
    both_hold_n <= 1'b0;
  endtask

  task automatic run_main_events();
    int kind;
    longint time_field;
    int argument;
    if (prelude_left > 0) begin
      prelude_left--;
      if (prelude_left == 0) begin
        start_both_reset(MAIN_RESET_MIN, RING_RESET_MIN);
        m_tready <= 1'b1;
      end
      return;
    end
    if (!started)
      return;
    if (ready_next < ready_count && cycle == ready_time[ready_next]) begin
      m_tready <= ready_level[ready_next];
      ready_next++;
      if (pattern_start >= 0 && cycle >= pattern_start)
        pattern_start = -1;
    end
    else if (pattern_start >= 0 && cycle >= pattern_start)
      m_tready <= (cycle - pattern_start) % longint'(pattern_period) < longint'(pattern_high);
    for (int index = 1; index <= event_count; index++) begin
      if (event_done[index])
        continue;
      kind = int'(event_mem[index][63:56]);
      argument = int'(event_mem[index][55:32]);
      time_field = longint'(event_mem[index][31:0]);
      case (kind)
        EVENT_MAIN_RESET:
          if (cycle == time_field) begin
            event_done[index] = 1'b1;
            if (argument < MAIN_RESET_MIN)
              fail("a main reset event is shorter than the specified minimum");
            start_main_reset(argument);
          end
        EVENT_BOTH_RESET:
          if (cycle == time_field) begin
            event_done[index] = 1'b1;
            start_both_reset(argument >> 12, argument & 32'hFFF);
          end
        EVENT_TRIGGER_RESET:
          if (longint'(source_pointer[0]) == time_field && !in_reset && main_reset_left == 0) begin
            event_done[index] = 1'b1;
            if (argument < MAIN_RESET_MIN)
              fail("a main reset event is shorter than the specified minimum");
            $display("main reset triggered at lane 0 beat %0d, cycle %0d", time_field, cycle);
            start_main_reset(argument);
          end
        default: event_done[index] = 1'b1;
      endcase
    end
  endtask

  // Reset rules at the ports, from the sampled history of rst_n.
  task automatic check_reset_rules();
    if (!main_seen_low)
      return;
    if (in_reset) begin
      if (m_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is not low while the top is in reset (cycle %0d)", cycle));
      for (int lane = 0; lane < LANES; lane++)
        if (s_tready[lane] !== 1'b0)
          fail($sformatf("s%0d_axis_tready is not low while the lane is in reset (cycle %0d)", lane, cycle));
    end
    if (started && cycle >= 0 && !in_reset) begin
      if ($isunknown({m_tvalid, m_tlast, m_tuser, s_tready[0], s_tready[1], s_tready[2], s_tready[3]}))
        fail($sformatf("unknown value on a control output at cycle %0d", cycle));
    end
  endtask

  function automatic bit gated(input int lane, input int index, input longint next_cycle);
    for (int gate = 0; gate < gate_count[lane]; gate++)
      if (gate_beat[lane][gate] == index && next_cycle < gate_cycle[lane][gate])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_random();
    for (int lane = 0; lane < LANES; lane++) begin
      s_tdata[lane] <= {$urandom, $urandom, $urandom, $urandom};
      s_tvalid[lane] <= $urandom_range(1, 0) == 1;
      s_tlast[lane] <= $urandom_range(15, 0) == 0;
      s_tuser[lane] <= 9'($urandom);
    end
    m_tready <= $urandom_range(1, 0) == 1;
  endtask

  task automatic drive_sources();
    bit reset_near;
    logic [139:0] beat;
    if (prelude_left > 0) begin
      drive_random();
      return;
    end
    reset_near = !rst_n || main_reset_left > 0 || main_samples[MAIN_RESET_STAGES - 1:0] != '1;
    for (int lane = 0; lane < LANES; lane++) begin
      bit offered;
      offered = started && s_tvalid[lane] && !s_tready[lane];
      if (started && s_tvalid[lane] && s_tready[lane]) begin
        source_pointer[lane]++;
        source_took[lane] = 1'b1;
      end
      if (!started || cycle < -1 || source_pointer[lane] >= beat_count[lane]) begin
        s_tvalid[lane] <= 1'b0;
        continue;
      end
      beat = beat_mem[lane * BEAT_DEPTH + source_pointer[lane]];
      s_tdata[lane] <= beat[127:0];
      s_tlast[lane] <= beat[128];
      s_tuser[lane] <= beat[137:129];

      // a beat once offered stays until it is taken
      if (offered)
        s_tvalid[lane] <= 1'b1;
      else if (gated(lane, source_pointer[lane], cycle + 1))
        s_tvalid[lane] <= 1'b0;
      else if (hold_sof && beat[129] && reset_near)
        s_tvalid[lane] <= 1'b0;
      else
        s_tvalid[lane] <= 1'b1;
    end
    if (take_check_armed && cycle == take_deadline) begin
      take_check_armed = 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        if (!source_took[lane] && source_pointer[lane] < beat_count[lane])
          fail($sformatf("lane %0d took no beat within %0d cycles after the reset ended", lane, SYNC_TAKE_CYCLES));
    end
  endtask

  task automatic check_output();
    if (!started || cycle < 0 || !(m_tvalid && m_tready))
      return;
    output_beats++;
    quiet_count = 0;
    if (m_tuser !== 2'(next_lane)) begin
      fail($sformatf("m_axis_tuser is %0d at cycle %0d, the round-robin order gives lane %0d", m_tuser, cycle, next_lane));
      finish_run(1'b0);
      return;
    end
    check_beat(next_lane, {m_tlast, m_tdata});
    block_beat++;
    if (m_tlast) begin
      next_lane = (next_lane + 1) % LANES;
      block_beat = 0;
    end
    if (!frames_checked && first_frame_seen[0] && first_frame_seen[1] && first_frame_seen[2] && first_frame_seen[3]) begin
      frames_checked = 1'b1;
      for (int lane = 1; lane < LANES; lane++)
        if (first_frame[lane] != first_frame[0])
          fail($sformatf("after reset %0d lane %0d started on frame %0d and lane 0 on frame %0d",
                         reset_ordinal, lane, first_frame[lane], first_frame[0]));
      $display("after reset %0d every lane started on frame %0d", reset_ordinal, first_frame[0]);
    end
  endtask

  task automatic count_figures();
    bit stalled;
    int taken;
    if (!started || cycle < 0)
      return;

    // stall covers
    for (int lane = 0; lane < LANES; lane++) begin
      if (s_tvalid[lane] && !s_tready[lane]) begin
        input_stall_run[lane]++;
        if (input_stall_run[lane] == 3 && input_stall_hits[lane] < 24)
          stall_blocks[lane] = $sformatf("%s %0d", stall_blocks[lane], source_pointer[lane]);
      end
      else begin
        if (s_tvalid[lane] && s_tready[lane] && input_stall_run[lane] >= 3)
          input_stall_hits[lane]++;
        input_stall_run[lane] = 0;
      end
    end
    if (m_tvalid && !m_tready)
      output_stall_run++;
    else begin
      if (m_tvalid && m_tready && output_stall_run >= 3)
        output_stall_hits++;
      output_stall_run = 0;
    end

    // workload window
    if (cycle < window_start || cycle > window_end)
      return;
    stalled = 1'b0;
    taken = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (s_tvalid[lane] && !s_tready[lane])
        stalled = 1'b1;
      if (s_tvalid[lane] && s_tready[lane])
        taken++;
    end
    if (stalled)
      window_stall_cycles++;
    if (!m_tvalid)
      window_output_idle++;
    if (taken > 0) begin
      window_beats += longint'(taken);
      if (window_first < 0)
        window_first = cycle;
      window_last = cycle;
    end
  endtask

  // STREAM COVERS
  // Stalls of three or more cycles with the transfer that ends them, one hit per stall, written as
  // in "SVA cover property vs Covergroups", section "Build it: temporal coverage in the interfaces".
  // They are counted by the simulator only with --coverage-user, so count_figures keeps the same counts.
  wire [LANES - 1:0] input_stall;
  wire [LANES - 1:0] input_transfer;
  wire output_stall = m_tvalid & ~m_tready;
  wire output_transfer = m_tvalid & m_tready;

  for (genvar lane = 0; lane < LANES; lane++) begin : stream_covers
    assign input_stall[lane] = s_tvalid[lane] & ~s_tready[lane];
    assign input_transfer[lane] = s_tvalid[lane] & s_tready[lane];
    input_stall_3: cover property (@(posedge clk) disable iff (!started)
      input_stall[lane] ##1 input_stall[lane] ##1 input_stall[lane] ##1 input_transfer[lane]);
  end

  output_stall_3: cover property (@(posedge clk) disable iff (!started)
    output_stall ##1 output_stall ##1 output_stall ##1 output_transfer);

  // The stall covers rely on every source holding its beat until it is taken.
  output_hold: assert property (@(posedge clk) disable iff (!started || in_reset)
    output_stall |=> m_tvalid && $stable(m_tdata) && $stable(m_tlast) && $stable(m_tuser))
    else fail("the output beat changed or was withdrawn before it was taken");

  // FINISH
  task automatic check_finish();
    bit done;
    if (!started)
      return;
    if (cycle >= longint'(timeout_cycles)) begin
      fail($sformatf("watchdog: the run did not finish in %0d cycles", timeout_cycles));
      for (int lane = 0; lane < LANES; lane++)
        $display("  lane %0d: source beat %0d of %0d, segment %0d of %0d%s", lane, source_pointer[lane], beat_count[lane],
                 current_segment[lane], segment_count[lane], waiting_reset[lane] ? " (waiting for a reset)" : "");
      $display("  ring: %0s", ring_done ? "done" : "words outstanding");
      finish_run(1'b0);
      return;
    end
    done = ring_done && main_reset_left == 0 && !in_reset;
    for (int index = 1; index <= event_count; index++)
      if (!event_done[index])
        done = 1'b0;
    if (ready_next < ready_count)
      done = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (source_pointer[lane] < beat_count[lane] || current_segment[lane] < segment_count[lane])
        done = 1'b0;
    if (!done) begin
      quiet_count = 0;
      return;
    end
    quiet_count++;
    if (quiet_count < longint'(QUIET_CYCLES))
      return;

    for (int lane = 0; lane < LANES; lane++)
      $display("COVER input_stall_3 lane %0d hits %0d (at beats%s)", lane, input_stall_hits[lane], stall_blocks[lane]);
    $display("COVER output_stall_3 hits %0d", output_stall_hits);
    for (int lane = 0; lane < LANES; lane++)
      if (cover_required[lane] && input_stall_hits[lane] == 0)
        fail($sformatf("the run must stall input %0d for three cycles and did not", lane));
    if (cover_required[LANES] && output_stall_hits == 0)
      fail("the run must stall the output for three cycles and did not");
    if (window_end >= 0) begin
      if (window_first < 0 || window_last <= window_first)
        fail("no beats were taken in the measured window");
      else begin
        $display("window cycles %0d to %0d: %0d beats, output idle %0d cycles", window_first, window_last, window_beats, window_output_idle);
        $display("FIGURE input_stall_cycles %0d", window_stall_cycles);
        $display("FIGURE pixels_per_cycle %0.2f", real'(window_beats * 8) / real'(window_last - window_first + 1));
      end
    end
    $display("output beats %0d, ring words cleared by a ring reset %0d", output_beats, ring_lost);
    if (status_follows) begin
      $display("case %s passed at cycle %0d, the status sequence follows", test_name, cycle);
      case_passed = 1'b1;
      return;
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run(1'b1);
  endtask

  // START
  initial begin : start
    load_case();
    if (finished)
      disable start;
    clk_low = $floor(period_ns * 500.0) / 1000.0;
    clk_high = period_ns - clk_low;
    prelude_left = prelude_cycles;
    if (prelude_cycles > 0) begin
      rst_n = 1'b1;
      ring_hold_n = 1'b1;
      both_hold_n = 1'b1;
      main_reset_left = 0;
      ring_reset_left = 0;
    end
    else begin
      rst_n = 1'b0;
      ring_hold_n = 1'b0;
      both_hold_n = 1'b1;
      main_reset_left = INITIAL_MAIN_RESET;
      ring_reset_left = INITIAL_RING_RESET;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      s_tdata[lane] = '0;
      s_tvalid[lane] = 1'b0;
      s_tlast[lane] = 1'b0;
      s_tuser[lane] = '0;
    end
    m_tready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      source_pointer[lane] = 0;
      source_took[lane] = 1'b0;
      current_segment[lane] = 0;
      waiting_reset[lane] = 1'b0;
      table_tag[lane] = 0;
      input_stall_run[lane] = 0;
      input_stall_hits[lane] = 0;
      stall_blocks[lane] = "";
      first_frame_seen[lane] = 1'b0;
      first_frame[lane] = 0;
      open_segment(lane);
    end
    for (int index = 0; index < EVENT_DEPTH; index++)
      event_done[index] = 1'b0;
    status_follows = test_name == "zeros";
    clocks_on = 1'b1;

    if (status_follows) begin
      wait (case_passed);
      run_status();
    end
  end

  always @(posedge clk) begin
    if (!finished && !case_passed) begin
      sample_main_reset();
      run_main_events();
      check_reset_rules();
      drive_sources();
      check_output();
      count_figures();
      check_finish();
    end
  end

  // RING DOMAIN
  task automatic check_ring_word(input logic [31:0] word);
    logic [31:0] care;
    logic [31:0] value;
    while (queue_head < queue_tail) begin
      care = ring_expect_mem[queue_word[queue_head]][63:32];
      value = ring_expect_mem[queue_word[queue_head]][31:0];
      if ((word & care) == (value & care)) begin
        queue_head++;
        return;
      end
      if (!queue_optional[queue_head]) begin
        fail($sformatf("ring word %0d left as %08h, expected %08h under mask %08h", queue_word[queue_head], word, value, care));
        queue_head++;
        return;
      end
      ring_lost++;
      queue_head++;
    end
    fail($sformatf("ring word %08h left the ring with no word outstanding", word));
  endtask

  always @(posedge ring_clk) begin
    bit sample;
    if (!finished && !case_passed) begin
      sample = ring_rst_n;
      ring_samples = {ring_samples[3:0], sample};
      if (ring_started)
        ring_cycle++;
      else if (ring_seen_low && sample) begin
        ring_started = 1'b1;
        ring_cycle = -longint'(RING_RESET_STAGES);
      end
      if (!sample)
        ring_seen_low = 1'b1;

      // reset ports
      if (!sample && ring_reset_left > 0) begin
        ring_reset_left--;
        if (ring_reset_left == 0)
          ring_hold_n <= 1'b1;
      end
      if (both_active && !both_release && !sample) begin
        both_low_count++;
        if (both_low_count == both_ring_length)
          both_release <= 1'b1;
      end
      if (!both_active && both_release) begin
        both_release <= 1'b0;
        both_low_count = 0;
      end

      // ring valid cleared while the ring logic is in reset
      if (ring_seen_low && !ring_samples[3] && !ring_samples[4] && ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low while the ring logic is in reset");
      if (ring_started && $isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");

      if (ring_started) begin
        // events in ring cycles
        for (int index = 1; index <= event_count; index++) begin
          if (int'(event_mem[index][63:56]) == EVENT_RING_RESET && ring_cycle == longint'(event_mem[index][31:0])) begin
            if (int'(event_mem[index][55:32]) < RING_RESET_MIN)
              fail("a ring reset event is shorter than the specified minimum");
            ring_hold_n <= 1'b0;
            ring_reset_left = int'(event_mem[index][55:32]);
          end
        end

        // words out, then the word sampled at this edge
        if (ring_out_valid)
          check_ring_word(ring_out_data);
        if (ring_in_valid) begin
          queue_word[queue_tail] = ring_next - 1;
          queue_optional[queue_tail] = 1'b0;
          queue_tail++;
        end
        if (!ring_samples[RING_RESET_STAGES])
          for (int index = queue_head; index < queue_tail; index++)
            queue_optional[index] = 1'b1;

        // next word
        if (ring_next < ring_count && ring_time[ring_next] == ring_cycle + 1) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_mem[ring_next][31:0];
          ring_next++;
        end
        else begin
          ring_in_valid <= 1'b0;
          ring_in_data <= '0;
        end

        ring_done <= ring_next == ring_count && !ring_in_valid && ring_reset_left == 0 && ring_hold_n
                     && both_hold_n && pending_words() == 0;
      end
      else if (ring_seen_low) begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
      else begin
        ring_in_valid <= $urandom_range(1, 0) == 1;
        ring_in_data <= $urandom;
      end
    end
  end

  function automatic int pending_words();
    int count;
    count = 0;
    for (int index = queue_head; index < queue_tail; index++)
      if (!queue_optional[index])
        count++;
    return count;
  endfunction

  // STATUS SEQUENCE
  // The zeros run goes on to this sequence once its case has passed. Its sources send all-zero
  // frames, and only the status reads and the new_tables flags are checked.
  localparam int STATUS_FRAME_BEATS = 512;     // four blocks
  localparam int STATUS_LAG = 24;              // ring cycles for a status bit to follow its cause
  localparam int STATUS_HOLD = 48;             // ring cycles over which a held state is read
  localparam int STATUS_WATCHDOG = 40000;      // clk cycles
  localparam int SOURCE_WAIT = 4000;           // clk cycles
  localparam int LATE_LANE = 3;
  localparam int STOPPED_LANE = 1;
  localparam int NO_LIMIT = 32'h7FFF_FFFF;
  localparam logic [7:0] STATUS_ADDRESS = 8'h41;
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_COMMIT = 2'd2;

  // status covers
  localparam int COVER_WAITING = 0;            // bits 3:1 are 101, as after rst_n
  localparam int COVER_STARTED = 1;            // bit 1 clear
  localparam int COVER_HELD = 2;               // bits 2 and 0 set
  localparam int COVER_LOADED = 3;             // bit 3 clear
  localparam int COVER_DEFAULTS_AGAIN = 4;     // bit 3 set after it was seen clear
  localparam int STATUS_COVERS = 5;

  longint status_cycle = 0;
  longint status_ring_cycle = 0;
  bit status_polling = 1'b0;
  int poll_lane = 0;
  logic [31:0] command_word;
  bit command_waiting = 1'b0;
  logic [31:0] sent_word [$];
  longint sent_cycle [$];
  logic [3:0] status_value [LANES];
  longint status_sent [LANES];                 // ring cycle in which the last status read was sent
  int status_reads [LANES];
  int commits_back = 0;
  bit tables_loaded_seen [LANES];
  int status_hits [STATUS_COVERS][LANES];
  int source_beat [LANES];                     // beats taken since the source restarted
  int source_limit [LANES];                    // the source offers beats below this index only
  int source_frame [LANES];                    // frame number of beat 0
  logic [MAIN_RESET_STAGES:0] status_reset_samples = '1;
  int output_block_beat = 0;
  int output_blocks [LANES];
  int new_table_blocks [LANES];

  function automatic string status_text(input logic [LANES - 1:0] lanes, input logic [3:0] care, input logic [3:0] value);
    return $sformatf("lanes %04b status %04b under mask %04b", lanes, value, care);
  endfunction

  task automatic count_status_covers(input int lane, input logic [3:0] value);
    if (value[3:1] == 3'b101)
      status_hits[COVER_WAITING][lane]++;
    if (!value[1])
      status_hits[COVER_STARTED][lane]++;
    if (value[2] && value[0])
      status_hits[COVER_HELD][lane]++;
    if (!value[3]) begin
      status_hits[COVER_LOADED][lane]++;
      tables_loaded_seen[lane] = 1'b1;
    end
    else if (tables_loaded_seen[lane])
      status_hits[COVER_DEFAULTS_AGAIN][lane]++;
  endtask

  // sources, output headers and watchdog
  always @(posedge clk) begin
    if (status_run && !finished) begin
      status_cycle++;
      if (status_cycle > longint'(STATUS_WATCHDOG)) begin
        fail($sformatf("watchdog: the status sequence did not finish in %0d cycles", STATUS_WATCHDOG));
        finish_run(1'b0);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (s_tvalid[lane] && s_tready[lane])
          source_beat[lane]++;
        if (s_tvalid[lane] && !s_tready[lane])
          continue;
        s_tvalid[lane] <= source_beat[lane] < source_limit[lane];
        s_tdata[lane] <= '0;
        s_tuser[lane] <= {8'(source_frame[lane] + source_beat[lane] / STATUS_FRAME_BEATS),
                          source_beat[lane] % STATUS_FRAME_BEATS == 0};
        s_tlast[lane] <= source_beat[lane] % STATUS_FRAME_BEATS == STATUS_FRAME_BEATS - 1;
      end

      status_reset_samples = {status_reset_samples[MAIN_RESET_STAGES - 1:0], rst_n};
      if (!status_reset_samples[MAIN_RESET_STAGES])
        output_block_beat = 0;
      else if (m_tvalid && m_tready) begin
        if (output_block_beat == 0) begin
          output_blocks[int'(m_tuser)]++;
          if (m_tdata[9])
            new_table_blocks[int'(m_tuser)]++;
        end
        output_block_beat = m_tlast ? 0 : output_block_beat + 1;
      end
    end
  end

  // status reads and commands on the ring
  always @(posedge ring_clk) begin
    logic [31:0] word;
    logic [31:0] sent;
    longint sent_time;
    int lane;
    if (status_run && !finished) begin
      status_ring_cycle++;

      if (ring_out_valid) begin
        word = ring_out_data;
        if (sent_word.size() == 0)
          fail($sformatf("ring word %08h left the ring with no word outstanding", word));
        else begin
          sent = sent_word.pop_front();
          sent_time = sent_cycle.pop_front();
          lane = int'(sent[29:27]);
          if (word[31:30] != sent[31:30] || word[29:27] != 3'(sent[29:27] - 3'd4) || word[23:16] != sent[23:16] || !word[24])
            fail($sformatf("ring word %08h left as %08h", sent, word));
          else if (word[31:30] == OP_READ) begin
            status_value[lane] = word[3:0];
            status_sent[lane] = sent_time;
            status_reads[lane]++;
            count_status_covers(lane, word[3:0]);
          end
          else begin
            commits_back++;
            if (word[26])
              fail($sformatf("the commit to lane %0d was dropped (word %08h)", lane, word));
          end
        end
      end

      if (command_waiting || status_polling) begin
        if (command_waiting)
          word = command_word;
        else begin
          word = {OP_READ, 3'(poll_lane), 3'b000, STATUS_ADDRESS, 16'h0000};
          poll_lane = (poll_lane + 1) % LANES;
        end
        command_waiting = 1'b0;
        ring_in_valid <= 1'b1;
        ring_in_data <= word;
        sent_word.push_back(word);
        sent_cycle.push_back(status_ring_cycle);
      end
      else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

  // Reads each lane in the mask until a read sent at or after ring cycle since shows the value.
  task automatic wait_status(input logic [LANES - 1:0] lanes, input logic [3:0] care, input logic [3:0] value,
                             input longint since, input string what);
    logic [LANES - 1:0] reached;
    string took;
    reached = '0;
    took = "";
    while ((reached & lanes) != lanes) begin
      @(negedge ring_clk);
      if (finished)
        return;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && !reached[lane] && status_sent[lane] >= since && (status_value[lane] & care) == (value & care)) begin
          reached[lane] = 1'b1;
          took = $sformatf("%s lane %0d %0d", took, lane, status_ring_cycle - since);
        end
      if ((reached & lanes) != lanes && status_ring_cycle - since >= longint'(STATUS_LAG)) begin
        for (int lane = 0; lane < LANES; lane++)
          if (lanes[lane] && !reached[lane])
            fail($sformatf("%s: lane %0d status reads %04b %0d ring cycles on, expected %04b under mask %04b",
                           what, lane, status_value[lane], STATUS_LAG, value, care));
        finish_run(1'b0);
        return;
      end
    end
    $display("status %s: %s, ring cycles%s", what, status_text(lanes, care, value), took);
  endtask

  // Every read of the lanes in the mask for the next length ring cycles must show the value.
  task automatic hold_status(input logic [LANES - 1:0] lanes, input logic [3:0] care, input logic [3:0] value,
                             input int length, input string what);
    longint start;
    int last_reads [LANES];
    int seen [LANES];
    start = status_ring_cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      last_reads[lane] = status_reads[lane];
      seen[lane] = 0;
    end
    while (status_ring_cycle - start < longint'(length)) begin
      @(negedge ring_clk);
      if (finished)
        return;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lanes[lane] || status_reads[lane] == last_reads[lane])
          continue;
        last_reads[lane] = status_reads[lane];
        seen[lane]++;
        if ((status_value[lane] & care) != (value & care))
          fail($sformatf("%s: lane %0d status reads %04b, expected %04b under mask %04b",
                         what, lane, status_value[lane], value, care));
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && seen[lane] < length / LANES - 2)
        fail($sformatf("%s: only %0d status reads of lane %0d came back in %0d ring cycles", what, seen[lane], lane, length));
    $display("status %s: %s held for %0d ring cycles", what, status_text(lanes, care, value), length);
  endtask

  task automatic wait_source(input int lane, input string what);
    longint start;
    start = status_cycle;
    while (source_beat[lane] < source_limit[lane]) begin
      @(negedge clk);
      if (finished)
        return;
      if (status_cycle - start > longint'(SOURCE_WAIT)) begin
        fail($sformatf("%s: lane %0d took beat %0d of %0d in %0d cycles", what, lane, source_beat[lane], source_limit[lane], SOURCE_WAIT));
        finish_run(1'b0);
        return;
      end
    end
  endtask

  task automatic start_source(input int lane, input int frame);
    source_frame[lane] = frame;
    source_beat[lane] = 0;
    source_limit[lane] = NO_LIMIT;
  endtask

  task automatic run_status();
    longint mark;
    logic [LANES - 1:0] stopped;
    logic [LANES - 1:0] others;

    $display("status sequence: status register reads on all-zero frames");
    stopped = LANES'(1) << STOPPED_LANE;
    others = ~stopped;
    for (int lane = 0; lane < LANES; lane++) begin
      source_beat[lane] = 0;
      source_limit[lane] = 0;
      source_frame[lane] = 0;
      status_value[lane] = '0;
      status_sent[lane] = -1;
      status_reads[lane] = 0;
      tables_loaded_seen[lane] = 1'b0;
      output_blocks[lane] = 0;
      new_table_blocks[lane] = 0;
      for (int index = 0; index < STATUS_COVERS; index++)
        status_hits[index][lane] = 0;
    end

    // both resets, every source idle
    @(posedge clk);
    rst_n <= 1'b0;
    ring_hold_n <= 1'b0;
    both_hold_n <= 1'b1;
    m_tready <= 1'b1;
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int lane = 0; lane < LANES; lane++) begin
      s_tdata[lane] <= '0;
      s_tvalid[lane] <= 1'b0;
      s_tlast[lane] <= 1'b0;
      s_tuser[lane] <= '0;
    end
    status_run = 1'b1;
    fork
      begin
        repeat (INITIAL_MAIN_RESET) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (INITIAL_RING_RESET) @(posedge ring_clk);
        ring_hold_n <= 1'b1;
      end
    join
    repeat (RING_RESET_STAGES) @(posedge ring_clk);
    status_polling = 1'b1;

    // after rst_n, sources idle
    mark = status_ring_cycle;
    wait_status('1, 4'b1111, 4'b1010, mark, "after the first reset");
    hold_status('1, 4'b1111, 4'b1010, STATUS_HOLD, "with every source idle");

    // three sources start, the late lane holds the others
    for (int lane = 0; lane < LANES; lane++)
      if (lane != LATE_LANE)
        start_source(lane, 20);
    hold_status('1, 4'b0110, 4'b0010, STATUS_HOLD, "while the late source has sent nothing");

    // late source starts
    mark = status_ring_cycle;
    start_source(LATE_LANE, 20);
    wait_status('1, 4'b0010, 4'b0000, mark, "after the late source starts");
    wait_status('1, 4'b0100, 4'b0100, mark, "blocks in progress");

    // source stopped in mid-block, commit held
    source_limit[STOPPED_LANE] = (source_beat[STOPPED_LANE] / 128 + 1) * 128 + 64;
    wait_source(STOPPED_LANE, "stop in mid-block");
    mark = status_ring_cycle;
    wait_status(stopped, 4'b0100, 4'b0100, mark, "source stopped in mid-block");
    command_word = {OP_COMMIT, 3'(STOPPED_LANE), 3'b000, 8'h00, 16'h0000};
    command_waiting = 1'b1;
    while (commits_back == 0) begin
      @(negedge ring_clk);
      if (finished)
        return;
      if (status_ring_cycle - mark > longint'(STATUS_LAG)) begin
        fail("the commit word did not come back from the ring");
        finish_run(1'b0);
        return;
      end
    end
    mark = status_ring_cycle;
    wait_status(stopped, 4'b0001, 4'b0001, mark, "commit sent");
    hold_status(stopped, 4'b1111, 4'b1101, STATUS_HOLD, "commit waiting for the block");

    // block finished, copy made
    source_limit[STOPPED_LANE] = (source_beat[STOPPED_LANE] / 128 + 1) * 128;
    wait_source(STOPPED_LANE, "finish the block");
    mark = status_ring_cycle;
    $display("lane %0d source finished its block at cycle %0d, ring cycle %0d", STOPPED_LANE, status_cycle, mark);
    wait_status(stopped, 4'b0100, 4'b0000, mark, "block finished");
    wait_status(stopped, 4'b1000, 4'b0000, mark, "tables copied");
    wait_status(stopped, 4'b0001, 4'b0000, mark, "commit done");
    hold_status(stopped, 4'b1111, 4'b0000, STATUS_HOLD, "source paused at a block boundary");

    // first block under the new tables
    source_limit[STOPPED_LANE] = NO_LIMIT;
    mark = status_cycle;
    while (new_table_blocks[STOPPED_LANE] == 0) begin
      @(negedge clk);
      if (finished)
        return;
      if (status_cycle - mark > longint'(SOURCE_WAIT)) begin
        fail($sformatf("lane %0d sent no block with new_tables in %0d cycles after the commit", STOPPED_LANE, SOURCE_WAIT));
        finish_run(1'b0);
        return;
      end
    end
    $display("lane %0d sent its first block under the new tables %0d cycles after its source resumed", STOPPED_LANE, status_cycle - mark);
    hold_status(stopped, 4'b1010, 4'b0000, STATUS_HOLD, "streaming after the commit");
    hold_status(others, 4'b1010, 4'b1000, STATUS_HOLD, "streaming on default tables");

    // sources stopped, then a main reset alone
    for (int lane = 0; lane < LANES; lane++)
      source_limit[lane] = source_beat[lane];
    mark = status_cycle;
    while (s_tvalid[0] || s_tvalid[1] || s_tvalid[2] || s_tvalid[3]) begin
      @(negedge clk);
      if (status_cycle - mark > longint'(SOURCE_WAIT)) begin
        fail("a source beat was not taken before the main reset");
        finish_run(1'b0);
        return;
      end
    end
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (MAIN_RESET_MIN) @(posedge clk);
    rst_n <= 1'b1;
    @(negedge ring_clk);
    mark = status_ring_cycle;
    $display("main reset alone for %0d cycles ended at cycle %0d, ring cycle %0d", MAIN_RESET_MIN, status_cycle, mark);
    wait_status('1, 4'b1111, 4'b1010, mark, "after the main reset alone");
    hold_status('1, 4'b1111, 4'b1010, STATUS_HOLD / 2, "with every source idle after the main reset");

    // sources start again on a new frame
    mark = status_ring_cycle;
    for (int lane = 0; lane < LANES; lane++)
      start_source(lane, 40);
    wait_status('1, 4'b0010, 4'b0000, mark, "after the sources start again");

    // drain the ring and judge
    status_polling = 1'b0;
    mark = status_ring_cycle;
    while (sent_word.size() > 0) begin
      @(negedge ring_clk);
      if (status_ring_cycle - mark > longint'(STATUS_LAG)) begin
        fail("status reads did not come back from the ring");
        finish_run(1'b0);
        return;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("COVER status lane %0d: waiting %0d started %0d held %0d loaded %0d defaults_again %0d, output blocks %0d, new_tables %0d",
               lane, status_hits[COVER_WAITING][lane], status_hits[COVER_STARTED][lane], status_hits[COVER_HELD][lane],
               status_hits[COVER_LOADED][lane], status_hits[COVER_DEFAULTS_AGAIN][lane], output_blocks[lane], new_table_blocks[lane]);
      if (status_hits[COVER_WAITING][lane] == 0 || status_hits[COVER_STARTED][lane] == 0)
        fail($sformatf("lane %0d never read as waiting or as started", lane));
      if (lane == STOPPED_LANE) begin
        if (status_hits[COVER_HELD][lane] == 0 || status_hits[COVER_LOADED][lane] == 0 || status_hits[COVER_DEFAULTS_AGAIN][lane] == 0)
          fail($sformatf("lane %0d missed a status cover", lane));
        if (new_table_blocks[lane] != 1)
          fail($sformatf("lane %0d sent %0d blocks with new_tables after one commit", lane, new_table_blocks[lane]));
      end
      else begin
        if (status_hits[COVER_LOADED][lane] != 0)
          fail($sformatf("lane %0d read bit 3 clear without a commit", lane));
        if (new_table_blocks[lane] != 0)
          fail($sformatf("lane %0d sent a block with new_tables without a commit", lane));
      end
    end
    $display("status sequence cycles %0d", status_cycle);
    $display("FIGURE cycles %0d", cycle + status_cycle);
    finish_run(1'b1);
  endtask

  // STATUS COVERS
  // The same states as status_hits, on the read words that leave the ring.
  wire status_out = ring_out_valid && ring_out_data[31:30] == OP_READ && ring_out_data[23:16] == STATUS_ADDRESS;

  for (genvar lane = 0; lane < LANES; lane++) begin : status_covers
    wire lane_out = status_out && ring_out_data[29:27] == 3'(lane + 4);
    status_waiting: cover property (@(posedge ring_clk) disable iff (!status_run)
      lane_out && ring_out_data[3:1] == 3'b101);
    status_started: cover property (@(posedge ring_clk) disable iff (!status_run)
      lane_out && !ring_out_data[1]);
    status_held: cover property (@(posedge ring_clk) disable iff (!status_run)
      lane_out && ring_out_data[2] && ring_out_data[0]);
    status_loaded: cover property (@(posedge ring_clk) disable iff (!status_run)
      lane_out && !ring_out_data[3]);
    status_defaults_again: cover property (@(posedge ring_clk) disable iff (!status_run)
      lane_out && ring_out_data[3] && tables_loaded_seen[lane]);
  end

endmodule
