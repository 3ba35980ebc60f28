`timescale 1ns/1ps

module cdpc_tb;

  // SPECIFIED TIMING
  localparam int FRAME = 64;
  localparam int WORDS = 56;
  localparam int CLOSE_FRAMES = 8;
  localparam int TAKE_LATENCY = 8;
  localparam int WRITE_START = 334;
  localparam int WRITE_DONE = 461;
  localparam int FIRST_DRAW = 9;
  localparam int PULSE_LATENCY = 482;
  localparam int PULSE_CENTRE = 8;           // output sample of the pulse centre
  localparam int PULSE_TAPS = 17;
  localparam int RESPONSE_LIMIT = 40;        // ring cycles from a request's last byte
  localparam int FRAME_SPACING = 32;         // ring cycles between first bytes
  localparam int FLAG_DELAY = 16;            // core cycles allowed from an event to its sticky bit
  localparam int OPEN_MARGIN = 16;           // core cycles allowed around a stream's open and close
  localparam int RESET_SETTLE = 3;           // core edges for smp_* to reach zero in reset
  localparam real RING_PERIOD = 8.0;
  localparam real RING_PHASE = 5.3;          // keeps ring edges off the core edges
  localparam int WATCHDOG_CYCLES = 200000;    // per test
  localparam int IDLE_CYCLES = 512;
  localparam int ACK_TIMEOUT = 26;           // ring cycles before a request without acknowledge fails
  localparam int GAIN_SETTLE = 10;           // core cycles from the handshake to the new gain
  localparam int ENGINE_LATENCY = 320;       // blk_start to output position 0
  localparam int BLOCK_POINTS = 64;
  localparam int BLOCK_SAMPLES = 128;
  localparam int BLOCK_SPACING = 128;        // least between two blk_start
  localparam int BANK_SETTLE = 3;            // cfg_swap to cfg_bank on an idle engine
  localparam int RDATA_DELAY = 2;            // cfg_re to cfg_rdata

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_TABLE = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_GAIN_X = 16'h0010;
  localparam logic [15:0] REG_GAIN_Y = 16'h0011;
  localparam logic [15:0] REG_COEF_X = 16'h0100;
  localparam logic [15:0] REG_COEF_Y = 16'h0200;
  localparam logic [15:0] REG_COEF_XY = 16'h0300;
  localparam logic [15:0] REG_RING_STATUS = 16'h8000;
  localparam logic [31:0] DESIGN_ID = 32'h43445043;
  localparam logic [31:0] UNITY_GAIN = 32'h40000000;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;

  // STATUS BITS
  localparam int IN_UNDERRUN = 0;
  localparam int IN_OVERRUN = 1;
  localparam int RATE_BREACH = 2;
  localparam int OUT_UNDERRUN = 3;
  localparam int OUT_OVERRUN = 4;
  localparam int CORE_RESET = 5;
  localparam int FLAGS = 6;
  localparam int STREAM_OPEN = 8;

  // TAKE CLASSES
  localparam int NORMAL = 0;
  localparam int ZERO = 1;
  localparam int FREE = 2;

  // PLAN FIELDS
  localparam int PLAN_ARRIVALS = 0;
  localparam int PLAN_TAKES = 1;
  localparam int PLAN_STREAMS = 2;
  localparam int PLAN_GAIN_X = 3;
  localparam int PLAN_GAIN_Y = 4;
  localparam int PLAN_RESET_ASSERT = 5;
  localparam int PLAN_RESET_RELEASE = 6;
  localparam int PLAN_SWAP = 7;
  localparam int PLAN_STREAM = 8;            // ten words a stream
  localparam int NONE = -1;
  localparam int SILENT = 255;               // take that no stream answers
  localparam int IGNORED = 254;              // take at edge 0 or 1 of a stream
  localparam int HELD = 253;                 // take before E or before any stream: zero word, reader stays
  localparam int UNFLAGGED = 2;              // edges before a first write at which a read is unspecified but not flagged

  // PORTS
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        sym_valid = 1'b0;
  logic [11:0] sym_x = 12'h000;
  logic [11:0] sym_y = 12'h000;
  logic        take = 1'b0;
  logic        slip = 1'b0;
  wire  [23:0] smp_x0;
  wire  [23:0] smp_x1;
  wire  [23:0] smp_y0;
  wire  [23:0] smp_y1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = 20'h00000;
  wire  [19:0] scan_out;

  cdpc_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sym_valid      (sym_valid),
    .sym_x          (sym_x),
    .sym_y          (sym_y),
    .take           (take),
    .slip           (slip),
    .smp_x0         (smp_x0),
    .smp_x1         (smp_x1),
    .smp_y0         (smp_y0),
    .smp_y1         (smp_y1),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ENGINE ON ITS OWN
  // Only engine_direct drives this engine, which shares clk and rst_n with the tile and nothing else. Its
  // inputs stay low in every other test, so those tests run as they did without it.
  logic        engine_start = 1'b0;
  logic [11:0] engine_symbol = 12'h000;
  logic        engine_write = 1'b0;
  logic        engine_read = 1'b0;
  logic [6:0]  engine_bin = 7'd0;
  logic [31:0] engine_wdata = 32'd0;
  logic        engine_swap = 1'b0;
  wire         engine_valid;
  wire  [39:0] engine_sample;
  wire  [31:0] engine_rdata;
  wire         engine_bank;
  wire  [3:0]  engine_scan_out;

  cdpc_engine u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .blk_start  (engine_start),
    .blk_sym    (engine_symbol),
    .out_valid  (engine_valid),
    .out_sample (engine_sample),
    .cfg_we     (engine_write),
    .cfg_re     (engine_read),
    .cfg_addr   (engine_bin),
    .cfg_wdata  (engine_wdata),
    .cfg_rdata  (engine_rdata),
    .cfg_swap   (engine_swap),
    .cfg_bank   (engine_bank),
    .scan_en    (1'b0),
    .scan_in    (4'h0),
    .scan_out   (engine_scan_out)
  );

  // CLOCKS
  real period_ns = 1.0;
  int  cycle = 0;                            // clk edges so far
  int  ring_cycle = 0;                       // ring_clk edges so far

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // VERDICT
  string test_name = "workload";
  int    errors = 0;

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR at core edge %0d, ring edge %0d: %s", cycle, ring_cycle, text);
    if (errors >= 12) begin
      finish_run();
    end
  endtask

  int watchdog_from = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (cycle - watchdog_from >= WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no verdict after %0d core cycles of test %s", WATCHDOG_CYCLES, test_name));
        finish_run();
      end
    end
  end

  // VECTORS
  logic [31:0] plan [0:63];
  logic [55:0] arrival [0:16383];            // {edge, sym_x, sym_y}
  logic [55:0] take_list [0:16383];          // {edge, stream, word}
  logic [95:0] expected [0:16383];           // {smp_x0, smp_x1, smp_y0, smp_y1}
  logic [95:0] expected_new [0:4095];        // swap: every block on the new table
  logic [95:0] expected_mixed [0:4095];      // swap: new table, tail from the old one
  logic [95:0] expected_gain [0:16383];      // ring_reset_pending: X on the plan's gain_x
  logic [95:0] observed [0:16383];
  logic [31:0] table_a [0:127];
  logic [31:0] table_b [0:127];
  logic [31:0] table_c [0:127];              // ring_reset_pending: the table after the core reset
  logic [11:0] block_points [0:127];         // engine_direct: blk_sym of A, then B
  logic [39:0] block_samples [0:255];        // engine_direct: the model's out_sample of A, then B
  int arrivals = 0;
  int takes = 0;
  int streams = 0;

  function automatic string case_file(input string suffix);
    return {"tests/cases/", test_name, "_", suffix, ".hex"};
  endfunction

  task automatic need_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"missing vector file ", path, " (run tests/cases/gen_cases.py)"});
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    need_file(case_file("plan"));
    $readmemh(case_file("plan"), plan);
    arrivals = plan[PLAN_ARRIVALS];
    takes = plan[PLAN_TAKES];
    streams = plan[PLAN_STREAMS];
    if (arrivals > 0) begin
      need_file(case_file("sym"));
      $readmemh(case_file("sym"), arrival);
    end
    if (takes > 0) begin
      need_file(case_file("take"));
      $readmemh(case_file("take"), take_list);
      need_file(case_file("words"));
      $readmemh(case_file("words"), expected);
    end
    if (test_name == "swap") begin
      need_file(case_file("b"));
      $readmemh(case_file("b"), expected_new);
      need_file(case_file("ab"));
      $readmemh(case_file("ab"), expected_mixed);
    end
    if (test_name == "ring_reset_pending") begin
      need_file(case_file("g"));
      $readmemh(case_file("g"), expected_gain);
      need_file(case_file("table"));
      $readmemh(case_file("table"), table_c);
    end
    if (test_name == "engine_direct") begin
      need_file(case_file("points"));
      $readmemh(case_file("points"), block_points);
      need_file(case_file("samples"));
      $readmemh(case_file("samples"), block_samples);
    end
    need_file("tests/cases/table_a.hex");
    $readmemh("tests/cases/table_a.hex", table_a);
    need_file("tests/cases/table_b.hex");
    $readmemh("tests/cases/table_b.hex", table_b);
  endtask

  function automatic int stream_field(input int stream, input int field);
    return int'(plan[PLAN_STREAM + 10 * stream + field]);
  endfunction

  function automatic int stream_start(input int stream);
    return stream_field(stream, 0);
  endfunction

  function automatic int stream_frames(input int stream);
    return stream_field(stream, 1);
  endfunction

  function automatic int stream_close(input int stream);
    return stream_field(stream, 2);
  endfunction

  function automatic int word_base(input int stream);
    return stream_field(stream, 3);
  endfunction

  function automatic int take_edge(input int index);
    return int'(take_list[index][55:24]);
  endfunction

  function automatic int take_stream(input int index);
    return int'(take_list[index][23:16]);
  endfunction

  function automatic int take_word(input int index);
    return int'(take_list[index][15:0]);
  endfunction

  // TEST TIMELINE
  int origin = 1000000000;                   // core edge of the test's edge 0
  bit traffic_on = 1'b0;
  int reset_from = -1;                       // first core edge in a core reset
  int reset_to = -1;                         // first core edge after it

  function automatic int at(input int tick);
    return origin + tick;
  endfunction

  task automatic wait_edge(input int tick);
    while (cycle < at(tick)) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // STICKY FLAG BOOKKEEPING
  int event_time [0:FLAGS-1][0:255];
  int event_count [0:FLAGS-1];
  int clear_from [0:FLAGS-1];
  int clear_to [0:FLAGS-1];

  initial begin
    for (int flag = 0; flag < FLAGS; flag++) begin
      event_count[flag] = 0;
      clear_from[flag] = -1000000;
      clear_to[flag] = -1000000;
    end
  end

  task automatic note_event(input int flag, input int time_edge);
    int count;
    count = event_count[flag];
    if (count > 0 && event_time[flag][count - 1] == time_edge) begin
      return;
    end
    if (count == 256) begin
      event_time[flag][255] = time_edge;
      return;
    end
    event_time[flag][count] = time_edge;
    event_count[flag] = count + 1;
  endtask

  task automatic note_clear(input int flag, input int from_edge, input int to_edge);
    clear_from[flag] = from_edge;
    clear_to[flag] = to_edge;
  endtask

  // 1 set, 0 clear, -1 either, for a read whose core access lies between request and response
  function automatic int flag_expectation(input int flag, input int request, input int response);
    bit sure;
    bit maybe;
    int when;
    sure = 1'b0;
    maybe = 1'b0;
    for (int index = 0; index < event_count[flag]; index++) begin
      when = event_time[flag][index];
      if (when > clear_to[flag] && when + FLAG_DELAY < request) begin
        sure = 1'b1;
      end else if (when >= clear_from[flag] - FLAG_DELAY && when <= response) begin
        maybe = 1'b1;
      end
    end
    if (sure) begin
      return 1;
    end
    return maybe ? -1 : 0;
  endfunction

  function automatic int open_until(input int stream);
    int close;
    close = stream_close(stream);
    if (stream == 0 && reset_from >= 0) begin
      return reset_from;
    end
    return close == NONE ? 2000000000 : at(close);
  endfunction

  function automatic int open_expectation(input int request, input int response);
    int verdict;
    int from_edge;
    int to_edge;
    verdict = 0;
    for (int stream = 0; stream < streams; stream++) begin
      from_edge = at(stream_start(stream));
      to_edge = open_until(stream);
      if (request >= from_edge + OPEN_MARGIN && response <= to_edge - OPEN_MARGIN) begin
        return 1;
      end
      if (!(response < from_edge - OPEN_MARGIN || request > to_edge + OPEN_MARGIN)) begin
        verdict = -1;
      end
    end
    return verdict;
  endfunction

  // SYMBOL PLAYER
  int next_arrival = 0;

  always @(negedge clk) begin
    if (traffic_on && next_arrival < arrivals && at(int'(arrival[next_arrival][55:24])) == cycle + 1) begin
      sym_valid = 1'b1;
      sym_x = arrival[next_arrival][23:12];
      sym_y = arrival[next_arrival][11:0];
      next_arrival = next_arrival + 1;
    end else begin
      sym_valid = 1'b0;
      sym_x = 12'h000;
      sym_y = 12'h000;
    end
  end

  // TAKE PLAYER
  int  next_take = 0;
  bit  check_valid [0:31];
  int  check_class [0:31];
  int  check_word [0:31];
  int  check_stream [0:31];
  int  check_edge [0:31];
  logic [95:0] check_value [0:31];
  int  early_takes = 0;
  int  late_takes = 0;
  int  held_takes = 0;

  // X words follow GAIN_X writes: old gain before the write's first byte, new gain from GAIN_SETTLE
  // cycles after its response, either one in between.
  int  gain_from [0:15];
  int  gain_to [0:15];
  bit  gain_alternate [0:15];
  int  gain_changes = 0;
  int  normal_takes [0:3];
  bit  slip_wiggle = 1'b0;                   // slip is not read in the base revision

  initial begin
    for (int slot = 0; slot < 32; slot++) begin
      check_valid[slot] = 1'b0;
    end
    for (int stream = 0; stream < 4; stream++) begin
      normal_takes[stream] = 0;
    end
  end

  task automatic schedule_check(input int index, input int tick);
    int stream;
    int word;
    int relative;
    int block;
    int offset;
    int slot;
    int late_all;
    int late_tail;
    stream = take_stream(index);
    word = take_word(index);
    if (stream == IGNORED) begin
      return;
    end
    slot = (tick + TAKE_LATENCY) % 32;
    check_valid[slot] = 1'b1;
    check_word[slot] = word;
    check_stream[slot] = stream;
    check_edge[slot] = tick;
    check_value[slot] = 96'd0;
    if (stream == SILENT) begin
      check_class[slot] = ZERO;
      if (reset_to >= 0 && tick >= reset_to) begin
        note_event(OUT_UNDERRUN, tick);
      end
      return;
    end
    if (stream == HELD) begin
      check_class[slot] = ZERO;
      held_takes = held_takes + 1;
      note_event(OUT_UNDERRUN, tick);
      return;
    end
    relative = tick - at(stream_start(stream));
    block = word / WORDS;
    offset = word % WORDS;
    late_all = WRITE_START + FRAME * (block + 4);
    late_tail = WRITE_START + FRAME * (block + 3);
    if (relative <= WRITE_DONE + FRAME * block) begin
      check_class[slot] = ZERO;
      early_takes = early_takes + 1;
      note_event(OUT_UNDERRUN, tick);
    end else if (relative > late_all || (offset < 8 && relative > late_tail)) begin
      check_class[slot] = FREE;
      late_takes = late_takes + 1;
      note_event(OUT_OVERRUN, tick);
    end else if (relative >= late_all - UNFLAGGED || (offset < 8 && relative >= late_tail - UNFLAGGED)) begin
      check_class[slot] = FREE;
    end else begin
      check_class[slot] = NORMAL;
      check_value[slot] = expected[word_base(stream) + word];
      normal_takes[stream] = normal_takes[stream] + 1;
    end
  endtask

  always @(negedge clk) begin
    if (traffic_on && next_take < takes && at(take_edge(next_take)) == cycle + 1) begin
      take = 1'b1;
      slip = slip_wiggle && (take_word(next_take) % 7 == 3);
      schedule_check(next_take, cycle + 1);
      next_take = next_take + 1;
    end else begin
      take = 1'b0;
      slip = slip_wiggle && (cycle % 5 == 0);
    end
  end

  // OUTPUT CHECKER
  bit          checking = 1'b0;
  logic [95:0] shown = 96'd0;
  int          good_words [0:3];
  int          data_good_words = 0;
  int          words_compared = 0;
  int          zero_words = 0;
  int          free_words = 0;

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      good_words[stream] = 0;
    end
  end

  function automatic bit reset_settling(input int tick);
    return reset_from >= 0 && tick >= reset_from && tick < reset_from + RESET_SETTLE;
  endfunction

  function automatic bit reset_holds(input int tick);
    return reset_from >= 0 && tick >= reset_from + RESET_SETTLE && tick <= reset_to;
  endfunction

  function automatic string word_text(input logic [95:0] value);
    return $sformatf("%06x %06x %06x %06x", value[95:72], value[71:48], value[47:24], value[23:0]);
  endfunction

  task automatic mismatch(input int slot, input logic [95:0] seen, input logic [95:0] wanted);
    if (check_stream[slot] == HELD) begin
      fail($sformatf("early take at edge %0d, which must leave the reader at word 0: smp_x0 x1 y0 y1 = %s, expected %s",
                     check_edge[slot] - origin, word_text(seen), word_text(wanted)));
      return;
    end
    fail($sformatf("stream %0d word %0d (frame %0d word %0d), take at edge %0d: smp_x0 x1 y0 y1 = %s, expected %s",
                   check_stream[slot], check_word[slot], check_word[slot] / WORDS, check_word[slot] % WORDS,
                   check_edge[slot] - origin, word_text(seen), word_text(wanted)));
  endtask

  task automatic judge(input int slot, input logic [95:0] seen);
    int stream;
    int word;
    stream = check_stream[slot];
    word = check_word[slot];
    if (reset_settling(cycle)) begin
      return;
    end
    if (reset_holds(cycle)) begin
      if (seen !== 96'd0) begin
        mismatch(slot, seen, 96'd0);
      end
      return;
    end
    if (stream != SILENT && stream != HELD) begin
      observed[word_base(stream) + word] = seen;
    end
    words_compared = words_compared + (check_class[slot] == NORMAL ? 1 : 0);
    zero_words = zero_words + (check_class[slot] == ZERO ? 1 : 0);
    free_words = free_words + (check_class[slot] == FREE ? 1 : 0);
    case (check_class[slot])
      NORMAL: begin
        if (test_name == "swap") begin
          swap_word(word, seen);
        end else if (gain_changes > 0 && stream == 0) begin
          gain_word(slot, seen);
        end else if (seen !== check_value[slot]) begin
          mismatch(slot, seen, check_value[slot]);
        end else begin
          good_words[stream] = good_words[stream] + 1;
          if (word < WORDS * (stream_frames(stream) - CLOSE_FRAMES)) begin
            data_good_words = data_good_words + 1;
          end
        end
      end
      ZERO: begin
        if (seen !== 96'd0) begin
          mismatch(slot, seen, 96'd0);
        end
      end
      default: begin
      end
    endcase
  endtask

  always @(negedge clk) begin
    logic [95:0] seen;
    int slot;
    seen = {smp_x0, smp_x1, smp_y0, smp_y1};
    slot = cycle % 32;
    if (checking) begin
      if (check_valid[slot]) begin
        check_valid[slot] = 1'b0;
        judge(slot, seen);
      end else if (seen !== shown && !reset_settling(cycle)) begin
        fail($sformatf("smp_* changed from %s to %s with no take %0d edges before", word_text(shown), word_text(seen), TAKE_LATENCY));
      end
      if (reset_holds(cycle) && seen !== 96'd0) begin
        fail($sformatf("smp_* = %s while rst_n is applied", word_text(seen)));
      end
    end
    shown = seen;
  end

  // SWAP TRACKING
  int  swap_request = 2000000000;            // core edge of the swap request's first byte
  int  swap_response = 2000000000;           // core edge of its response's first byte
  bit  frame_old [0:1];
  bit  frame_new [0:1];
  bit  head_old [0:1][0:7];
  bit  head_new [0:1][0:7];
  bit  head_mixed [0:1][0:7];
  bit  on_new [0:1];
  int  switches [0:1];
  int  switch_block [0:1];

  initial begin
    for (int pol = 0; pol < 2; pol++) begin
      frame_old[pol] = 1'b1;
      frame_new[pol] = 1'b1;
      on_new[pol] = 1'b0;
      switches[pol] = 0;
      switch_block[pol] = -1;
    end
  end

  function automatic logic [47:0] pol_part(input logic [95:0] value, input int pol);
    return pol == 0 ? value[95:48] : value[47:0];
  endfunction

  task automatic swap_word(input int word, input logic [95:0] seen);
    int offset;
    int block;
    bit new_table;
    bit fits;
    offset = word % WORDS;
    block = word / WORDS;
    for (int pol = 0; pol < 2; pol++) begin
      if (offset < 8) begin
        head_old[pol][offset] = pol_part(seen, pol) === pol_part(expected[word], pol);
        head_new[pol][offset] = pol_part(seen, pol) === pol_part(expected_new[word], pol);
        head_mixed[pol][offset] = pol_part(seen, pol) === pol_part(expected_mixed[word], pol);
      end else begin
        frame_old[pol] = frame_old[pol] && pol_part(seen, pol) === pol_part(expected[word], pol);
        frame_new[pol] = frame_new[pol] && pol_part(seen, pol) === pol_part(expected_new[word], pol);
      end
      if (offset == WORDS - 1) begin
        if (!frame_old[pol] && !frame_new[pol]) begin
          fail($sformatf("swap: block %0d of %s matches neither table in words 8 to 55", block, pol == 0 ? "X" : "Y"));
        end
        new_table = on_new[pol] || !frame_old[pol];
        if (on_new[pol] && !frame_new[pol]) begin
          fail($sformatf("swap: block %0d of %s went back to the old table", block, pol == 0 ? "X" : "Y"));
        end
        if (new_table && at(WRITE_DONE + FRAME * block) < swap_request) begin
          fail($sformatf("swap: block %0d of %s, complete before the swap was sent, uses the new table", block, pol == 0 ? "X" : "Y"));
        end
        if (!new_table && at(FIRST_DRAW + FRAME * block) > swap_response) begin
          fail($sformatf("swap: block %0d of %s, started after the swap was answered, uses the old table", block, pol == 0 ? "X" : "Y"));
        end
        fits = 1'b1;
        for (int head = 0; head < 8; head++) begin
          if (!new_table) begin
            fits = fits && head_old[pol][head];
          end else if (on_new[pol] || block == 0) begin
            fits = fits && head_new[pol][head];
          end else begin
            fits = fits && head_mixed[pol][head];
          end
        end
        if (!fits) begin
          fail($sformatf("swap: words 0 to 7 of block %0d of %s do not match its table and the tail of block %0d",
                         block, pol == 0 ? "X" : "Y", block - 1));
        end
        if (new_table && !on_new[pol]) begin
          switches[pol] = switches[pol] + 1;
          switch_block[pol] = block;
        end
        on_new[pol] = new_table;
        frame_old[pol] = 1'b1;
        frame_new[pol] = 1'b1;
      end
    end
    good_words[0] = good_words[0] + 1;
  endtask

  // GAIN TRACKING
  function automatic int gain_choice(input int tick);
    int state;
    state = 0;
    for (int change = 0; change < gain_changes; change++) begin
      if (tick > gain_to[change]) begin
        state = gain_alternate[change];
      end else if (tick >= gain_from[change]) begin
        return 2;
      end
    end
    return state;
  endfunction

  task automatic gain_word(input int slot, input logic [95:0] seen);
    int index;
    int choice;
    bit x_good;
    index = word_base(check_stream[slot]) + check_word[slot];
    choice = gain_choice(check_edge[slot]);
    x_good = (choice != 1 && seen[95:48] === expected[index][95:48]) || (choice != 0 && seen[95:48] === expected_gain[index][95:48]);
    if (!x_good || seen[47:0] !== expected[index][47:0]) begin
      mismatch(slot, seen, choice == 1 ? {expected_gain[index][95:48], expected[index][47:0]} : expected[index]);
    end else begin
      good_words[check_stream[slot]] = good_words[check_stream[slot]] + 1;
    end
  endtask

  // RING MONITOR
  logic [63:0] rx_frame [0:1023];
  int  rx_length [0:1023];
  int  rx_first [0:1023];                    // ring edge that launched byte 0
  int  rx_core [0:1023];                     // core edge count when byte 0 was seen
  int  rx_count = 0;                         // frames seen and ended
  int  rx_claimed = 0;                       // frames that a check has taken
  bit  rx_open = 1'b0;
  bit  ring_watch = 1'b0;
  int  ring_reset_edges = 0;

  always @(posedge ring_clk) begin
    ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  always @(negedge ring_clk) begin
    int index;
    index = rx_count % 1024;
    if (ring_watch && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail("ring_out_valid is unknown");
    end
    if (ring_watch && ring_reset_edges >= 2 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is high while ring_rst_n is applied");
    end
    if (ring_watch && ring_out_valid === 1'b1) begin
      if (!rx_open) begin
        rx_open = 1'b1;
        rx_frame[index] = 64'd0;
        rx_length[index] = 0;
        rx_first[index] = ring_cycle;
        rx_core[index] = cycle;
      end
      rx_frame[index][63 - 8 * rx_length[index] -: 8] = ring_out_data;
      rx_length[index] = rx_length[index] + 1;
      if (rx_length[index] == 8) begin
        rx_open = 1'b0;
        rx_count = rx_count + 1;
      end
    end else if (rx_open) begin
      rx_open = 1'b0;
      rx_count = rx_count + 1;
    end
  end

  // RING DRIVER
  int tx_first = 0;                          // ring edge that samples byte 0
  int tx_core = 0;                           // core edge count when byte 0 was driven
  int ring_free = 0;                         // earliest ring edge for the next first byte

  task automatic ring_drive(input logic [63:0] frame, input int length, input bit held);
    @(negedge ring_clk);
    while (ring_cycle + 1 < ring_free) begin
      @(negedge ring_clk);
    end
    for (int index = 0; index < length; index++) begin
      if (index > 0) begin
        @(negedge ring_clk);
      end
      if (index == 0) begin
        tx_first = ring_cycle + 1;
        tx_core = cycle;
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
    end
    if (!held) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  function automatic logic [63:0] request(input logic [7:0] hop, input logic [1:0] op, input logic [15:0] address,
                                          input logic [31:0] data);
    return {hop, 6'b000000, op, address, data};
  endfunction

  task automatic wait_frame(input int index, input int limit);
    while (rx_count <= index && ring_cycle <= limit) begin
      @(negedge ring_clk);
    end
  endtask

  // One process serves every request and judges its response, so that this code is built once.
  localparam int JOB_PLAIN = 0;
  localparam int JOB_EXPECT = 1;
  localparam int JOB_STATUS = 2;
  localparam int JOB_CLEAR = 3;

  int          call_kind;
  logic [1:0]  call_op;
  logic [15:0] call_address;
  logic [31:0] call_data;
  bit          call_failing;
  bit          call_swap;
  logic [31:0] call_expect;
  bit          call_either;                  // either outcome of the error bit is right
  string       call_what;
  logic [31:0] call_result;
  bit          call_answered;
  int          call_delay;                   // ring cycles from the last byte to the response
  int          call_request_core;
  int          call_response_core;
  int          calls_made = 0;
  int          calls_done = 0;

  task automatic ring_job(input int kind, input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                          input bit failing, input bit swap, input string what);
    call_kind = kind;
    call_op = op;
    call_address = address;
    call_data = data;
    call_failing = failing;
    call_swap = swap;
    call_what = what;
    call_either = 1'b0;
    calls_made = calls_made + 1;
    wait (calls_done == calls_made);
  endtask

  task automatic serve_request();
    int index;
    int last;
    int finish;
    logic [63:0] response;
    string what;
    what = $sformatf("ring %s of %04x", call_op == OP_WRITE ? "write" : (call_op == OP_READ ? "read" : $sformatf("op %0d", call_op)),
                     call_address);
    index = rx_claimed;
    ring_drive(request(8'h00, call_op, call_address, call_data), 8, 1'b0);
    call_request_core = tx_core;
    last = tx_first + 7;
    wait_frame(index, last + RESPONSE_LIMIT + 8);
    call_answered = rx_count > index;
    if (!call_answered) begin
      fail({what, ": no response within ", $sformatf("%0d", RESPONSE_LIMIT), " ring cycles"});
      call_result = 32'hxxxxxxxx;
      call_response_core = cycle;
      ring_free = ring_cycle + 2;
      return;
    end
    rx_claimed = index + 1;
    response = rx_frame[index % 1024];
    call_delay = rx_first[index % 1024] - last;
    call_response_core = rx_core[index % 1024];
    call_result = response[31:0];
    finish = rx_first[index % 1024] + rx_length[index % 1024] - 1;
    if (rx_first[index % 1024] > last + RESPONSE_LIMIT) begin
      fail($sformatf("%s: response starts %0d ring cycles after the last byte", what, rx_first[index % 1024] - last));
    end
    if (rx_length[index % 1024] != 8) begin
      fail($sformatf("%s: response of %0d bytes", what, rx_length[index % 1024]));
    end
    if (response[63:56] !== 8'h00 || response[55] !== 1'b1 || (response[54] !== call_failing && !call_either)
        || response[53:50] !== 4'd0 || response[49:48] !== call_op || response[47:32] !== call_address) begin
      fail($sformatf("%s: response %016x, expected hop 0, response bit, error bit %0d, op %0d and the address",
                     what, response, call_failing, call_op));
    end
    if (response[54] === 1'b1 && response[31:0] !== 32'd0) begin
      fail($sformatf("%s: refused, but the response carries %08x, not 0", what, response[31:0]));
    end
    if (response[54] === 1'b0 && call_op == OP_WRITE && response[31:0] !== call_data) begin
      fail($sformatf("%s: response carries %08x, not the written %08x", what, response[31:0], call_data));
    end
    if (!call_swap && finish > tx_first + FRAME_SPACING - 1) begin
      fail($sformatf("%s: response still on ring_out %0d ring cycles after the first byte", what, finish - tx_first));
    end
    ring_free = tx_first + FRAME_SPACING;
    if (finish + 1 > ring_free) begin
      ring_free = finish + 1;
    end
  endtask

  int status_reads = 0;
  int status_bits_judged = 0;

  task automatic judge_status();
    logic [31:0] value;
    int verdict;
    value = call_result;
    status_reads = status_reads + 1;
    for (int flag = 0; flag < FLAGS; flag++) begin
      verdict = flag_expectation(flag, call_request_core, call_response_core);
      status_bits_judged = status_bits_judged + (verdict >= 0 ? 1 : 0);
      if (verdict >= 0 && value[flag] !== verdict[0]) begin
        fail($sformatf("%s: STATUS = %08x, bit %0d should be %0d", call_what, value, flag, verdict));
      end
    end
    verdict = open_expectation(call_request_core, call_response_core);
    status_bits_judged = status_bits_judged + (verdict >= 0 ? 1 : 0);
    if (verdict >= 0 && value[STREAM_OPEN] !== verdict[0]) begin
      fail($sformatf("%s: STATUS = %08x, stream_open should be %0d", call_what, value, verdict));
    end
    if (value[31:9] !== 23'd0 || value[7:6] !== 2'd0) begin
      fail($sformatf("%s: STATUS = %08x has bits beyond the map", call_what, value));
    end
  endtask

  initial begin
    forever begin
      wait (calls_made > calls_done);
      serve_request();
      case (call_answered ? call_kind : JOB_PLAIN)
        JOB_EXPECT: begin
          if (call_result !== call_expect) begin
            fail($sformatf("%s: register %04x reads %08x, expected %08x", call_what, call_address, call_result, call_expect));
          end
        end
        JOB_STATUS: begin
          judge_status();
        end
        JOB_CLEAR: begin
          for (int flag = 0; flag < FLAGS; flag++) begin
            if (call_data[flag]) begin
              note_clear(flag, call_request_core, call_response_core);
            end
          end
        end
        default: begin
        end
      endcase
      calls_done = calls_done + 1;
    end
  end

  task automatic swap_across_reset();
    call_kind = JOB_PLAIN;
    call_op = OP_WRITE;
    call_address = REG_TABLE;
    call_data = 32'd1;
    call_failing = 1'b0;
    call_swap = 1'b1;
    call_what = "";
    call_either = 1'b1;
    calls_made = calls_made + 1;
    wait (calls_done == calls_made);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    ring_job(JOB_PLAIN, OP_WRITE, address, data, 1'b0, 1'b0, "");
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    call_expect = value;
    ring_job(JOB_EXPECT, OP_READ, address, 32'd0, 1'b0, 1'b0, what);
  endtask

  task automatic reg_refused(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data);
    ring_job(JOB_PLAIN, op, address, data, 1'b1, 1'b0, "");
  endtask

  task automatic swap_tables(input logic [31:0] value);
    ring_job(JOB_PLAIN, OP_WRITE, REG_TABLE, value, 1'b0, 1'b1, "");
    swap_request = call_request_core;
    swap_response = call_response_core;
  endtask

  task automatic load_table(input bit second);
    for (int bin = 0; bin < 128; bin++) begin
      reg_write(REG_COEF_XY + 16'(bin), second ? table_b[bin] : table_a[bin]);
    end
  endtask

  task automatic status_expect(input string where);
    ring_job(JOB_STATUS, OP_READ, REG_STATUS, 32'd0, 1'b0, 1'b0, where);
  endtask

  task automatic status_clear(input logic [31:0] mask);
    ring_job(JOB_CLEAR, OP_WRITE, REG_STATUS, mask, 1'b0, 1'b0, "");
  endtask

  // ENGINE BLOCK PLAYER
  int          blocks = 0;
  int          block_edge [0:63];            // core edge that samples blk_start
  int          block_kind [0:63];            // 0 for A, 1 for B
  bit          block_alone [0:63];           // sent alone and recorded as the reference
  int          block_misses [0:63];
  int          block_first_miss [0:63];
  int          block_lows [0:63];            // edges of its window with out_valid low
  logic [39:0] block_seen [0:63];
  logic [39:0] block_wanted [0:63];
  logic [39:0] alone [0:255];                // out_sample of A and B sent alone, by output position
  int          blocks_judged = 0;
  bit          engine_watch = 1'b0;
  int          stray_valid = 0;              // edges with out_valid high outside every block's window
  int          first_stray = -1;
  int          engine_samples = 0;

  always @(negedge clk) begin
    int point;
    engine_start = 1'b0;
    engine_symbol = 12'h000;
    for (int index = 0; index < blocks; index++) begin
      point = cycle + 1 - block_edge[index];
      if (point >= 0 && point < BLOCK_POINTS) begin
        engine_start = (point == 0);
        engine_symbol = block_points[BLOCK_POINTS * block_kind[index] + point];
      end
    end
  end

  // ENGINE OUTPUT CHECKER
  function automatic string block_text(input int index);
    string kind;
    kind = block_kind[index] == 0 ? "A" : "B";
    if (block_alone[index] || index == 0) begin
      return $sformatf("block %0d (%s alone, blk_start at edge %0d)", index, kind, block_edge[index]);
    end
    return $sformatf("block %0d (%s, blk_start at edge %0d, %0d cycles after block %0d)", index, kind, block_edge[index],
                     block_edge[index] - block_edge[index - 1], index - 1);
  endfunction

  task automatic judge_block(input int index);
    string reference;
    reference = block_kind[index] == 0 ? "block A alone" : "block B alone";
    if (block_alone[index]) begin
      reference = "the model";
    end
    blocks_judged = blocks_judged + 1;
    if (block_lows[index] > 0) begin
      fail($sformatf("engine_direct: %s: out_valid low on %0d of the %0d edges from edge %0d", block_text(index),
                     block_lows[index], BLOCK_SAMPLES, block_edge[index] + ENGINE_LATENCY));
    end
    if (block_misses[index] > 0) begin
      fail($sformatf("engine_direct: %s: %0d of %0d samples unlike %s, first at position %0d (%010x, expected %010x)",
                     block_text(index), block_misses[index], BLOCK_SAMPLES, reference, block_first_miss[index],
                     block_seen[index], block_wanted[index]));
    end
  endtask

  task automatic watch_engine();
    int owner;
    int position;
    int slot;
    logic [39:0] wanted;
    owner = -1;
    for (int index = 0; index < blocks; index++) begin
      if (cycle >= block_edge[index] + ENGINE_LATENCY && cycle < block_edge[index] + ENGINE_LATENCY + BLOCK_SAMPLES) begin
        owner = index;
      end
    end
    if (owner < 0) begin
      if (engine_valid !== 1'b0) begin
        if (stray_valid == 0) begin
          first_stray = cycle;
        end
        stray_valid = stray_valid + 1;
      end
      return;
    end

    position = cycle - block_edge[owner] - ENGINE_LATENCY;
    slot = BLOCK_SAMPLES * block_kind[owner] + position;
    if (engine_valid !== 1'b1) begin
      block_lows[owner] = block_lows[owner] + 1;
    end
    if (block_alone[owner]) begin
      alone[slot] = engine_sample;
      wanted = block_samples[slot];
    end else begin
      wanted = alone[slot];
    end
    if (engine_sample !== wanted) begin
      if (block_misses[owner] == 0) begin
        block_first_miss[owner] = position;
        block_seen[owner] = engine_sample;
        block_wanted[owner] = wanted;
      end
      block_misses[owner] = block_misses[owner] + 1;
    end
    engine_samples = engine_samples + 1;
    if (position == BLOCK_SAMPLES - 1) begin
      judge_block(owner);
    end
  endtask

  always @(negedge clk) begin
    if (engine_watch) begin
      watch_engine();
    end
  end

  // TRACE
  bit tracing = 1'b0;

  always @(posedge clk) begin
    if (tracing) begin
      $display("TRACE %0d %b%b %b %03x %03x %b%b %06x %06x %06x %06x %b %02x %b %02x %b%b %05x %05x", cycle, rst_n, ring_rst_n,
               sym_valid, sym_x, sym_y, take, slip, smp_x0, smp_x1, smp_y0, smp_y1, ring_in_valid, ring_in_data,
               ring_out_valid, ring_out_data, scan_en, test_mode, scan_in, scan_out);
    end
  end

  // COMMON STEPS
  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (24) @(negedge clk);
    @(negedge ring_clk);
    #(1.7);
    ring_rst_n = 1'b1;
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    note_event(CORE_RESET, cycle);
    repeat (4) @(negedge clk);
    if ({smp_x0, smp_x1, smp_y0, smp_y1} !== 96'd0) begin
      fail("smp_* are not zero after reset");
    end
    checking = 1'b1;
    ring_watch = 1'b1;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic check_reset_values();
    reg_expect(REG_ID, DESIGN_ID, "ID");
    status_expect("STATUS after reset");
    status_clear(32'h3F);
    status_expect("STATUS cleared");
    reg_expect(REG_TABLE, 32'd0, "TABLE after reset");
    reg_expect(REG_GAIN_X, UNITY_GAIN, "GAIN_X after reset");
    reg_expect(REG_GAIN_Y, UNITY_GAIN, "GAIN_Y after reset");
    reg_expect(REG_RING_STATUS, 32'd0, "RING_STATUS after reset");
  endtask

  task automatic prepare_tables(input bit both);
    load_table(1'b0);
    reg_expect(REG_COEF_X, table_a[0], "COEF_X bin 0 after the load");
    reg_expect(REG_COEF_Y + 16'd127, table_a[127], "COEF_Y bin 127 after the load");
    swap_tables(32'd1);
    reg_expect(REG_TABLE, 32'd1, "TABLE after the first swap");
    if (both) begin
      load_table(1'b1);
      reg_expect(REG_COEF_XY + 16'd5, table_b[5], "COEF_XY bin 5 after the second load");
    end
    if (plan[PLAN_GAIN_X] != UNITY_GAIN) begin
      reg_write(REG_GAIN_X, plan[PLAN_GAIN_X]);
      reg_expect(REG_GAIN_X, plan[PLAN_GAIN_X], "GAIN_X");
    end
    if (plan[PLAN_GAIN_Y] != UNITY_GAIN) begin
      reg_write(REG_GAIN_Y, plan[PLAN_GAIN_Y]);
      reg_expect(REG_GAIN_Y, plan[PLAN_GAIN_Y], "GAIN_Y");
    end
  endtask

  task automatic start_traffic();
    int tick;
    @(negedge clk);
    origin = cycle + 2;
    traffic_on = 1'b1;
    for (int stream = 0; stream < streams; stream++) begin
      for (int flag = 0; flag < 3; flag++) begin
        for (int side = 0; side < 2; side++) begin
          tick = stream_field(stream, 4 + 2 * flag + side);
          if (tick != NONE) begin
            note_event(flag, at(tick));
          end
        end
      end
    end
  endtask

  task automatic finish_traffic();
    while (next_take < takes || next_arrival < arrivals) begin
      @(negedge clk);
    end
    wait_cycles(TAKE_LATENCY + 4);
    for (int stream = 0; stream < streams; stream++) begin
      if (stream_close(stream) != NONE) begin
        wait_edge(stream_close(stream) + 1);
      end
    end
  endtask

  task automatic expect_every_word(input string what);
    for (int stream = 0; stream < streams; stream++) begin
      if (normal_takes[stream] == 0 || good_words[stream] != normal_takes[stream]) begin
        fail($sformatf("%s: stream %0d delivered %0d good words of %0d", what, stream, good_words[stream], normal_takes[stream]));
      end
    end
  endtask

  // Both tables hold table A, so that swaps in traffic leave every word as the model has it.
  int write_delay = 0;                       // response delay of a plain GAIN_X write, in ring cycles

  task automatic prepare_same_tables();
    load_table(1'b0);
    swap_tables(32'd1);
    reg_expect(REG_TABLE, 32'd1, "TABLE after the first swap");
    load_table(1'b0);
    reg_expect(REG_COEF_XY + 16'd5, table_a[5], "COEF_XY bin 5 after the second load");
    reg_write(REG_GAIN_X, UNITY_GAIN);
    write_delay = call_delay;
  endtask

  // Drives a frame from the current ring_clk falling edge on, and parks the input after it.
  task automatic ring_send(input logic [63:0] frame);
    for (int index = 0; index < 8; index++) begin
      if (index > 0) begin
        @(negedge ring_clk);
      end else begin
        tx_first = ring_cycle + 1;
        tx_core = cycle;
      end
      ring_in_valid = 1'b1;
      ring_in_data = frame[63 - 8 * index -: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  logic [63:0] got_frame;
  int          got_delay;
  int          got_core;

  task automatic collect_response(input int index, input int last, input logic [63:0] wanted, input string what);
    wait_frame(index, last + RESPONSE_LIMIT + 8);
    got_frame = 64'hx;
    got_delay = RESPONSE_LIMIT + 8;
    got_core = cycle;
    if (rx_count <= index) begin
      fail({what, ": no response within ", $sformatf("%0d", RESPONSE_LIMIT), " ring cycles"});
      return;
    end
    got_frame = rx_frame[index % 1024];
    got_delay = rx_first[index % 1024] - last;
    got_core = rx_core[index % 1024];
    rx_claimed = index + 1;
    if (got_delay > RESPONSE_LIMIT || rx_length[index % 1024] != 8) begin
      fail($sformatf("%s: response of %0d bytes %0d ring cycles after the last byte", what, rx_length[index % 1024], got_delay));
    end
    if (got_frame !== wanted) begin
      fail($sformatf("%s: response %016x, expected %016x", what, got_frame, wanted));
    end
  endtask

  function automatic logic [63:0] answer(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                                         input bit error);
    return {8'h00, 1'b1, error, 4'b0000, op, address, error ? 32'd0 : data};
  endfunction

  // TESTS
  task automatic test_workload();
    int data_words;
    int span;
    real busy_from;
    prepare_tables(1'b0);
    start_traffic();
    busy_from = $realtime;
    wait_edge(1000);
    status_expect("STATUS in the stream");
    data_words = WORDS * (stream_frames(0) - CLOSE_FRAMES);
    wait_edge(take_edge(data_words - 1) + TAKE_LATENCY + 1);
    $display("FIGURE busy_from_ns %0.1f", busy_from);
    $display("FIGURE busy_to_ns %0.1f", $realtime);
    span = take_edge(data_words) - take_edge(0);
    finish_traffic();
    status_expect("STATUS after the stream");
    $display("workload: %0d symbols sent, %0d of %0d data words good over %0d cycles", next_arrival, data_good_words, data_words, span);
    $display("FIGURE symbols_per_kcycle %0.1f", 1000.0 * data_good_words / span);
  endtask

  task automatic test_restart();
    prepare_tables(1'b0);
    start_traffic();
    wait_edge(600);
    status_expect("STATUS in the first stream");
    wait_edge(stream_close(0) + 40);
    status_expect("STATUS after the first stream");
    status_clear(32'h3F);
    status_expect("STATUS cleared between the streams");
    finish_traffic();
    status_expect("STATUS after the second stream");
    if (good_words[0] == 0 || good_words[1] == 0) begin
      fail("restart: a stream delivered no checked word");
    end
  endtask

  task automatic test_stall();
    prepare_tables(1'b0);
    start_traffic();
    wait_edge(700);
    status_expect("STATUS after the stall");
    wait_edge(stream_close(0) - 400);
    status_expect("STATUS before the close");
    wait_edge(stream_close(0) + 20);
    status_expect("STATUS after the close");
    finish_traffic();
    status_expect("STATUS at the end");
  endtask

  task automatic core_reset_pulse(input bit symbol_after);
    wait_edge(plan[PLAN_RESET_ASSERT] - 1);
    #(period_ns * 0.2);
    rst_n = 1'b0;

    // Nothing but the reset itself and the first-cycle accesses may set a flag from here on.
    for (int flag = 0; flag < FLAGS; flag++) begin
      note_clear(flag, reset_from, reset_to - 1);
    end

    // The synchronizer releases the domain at the second edge, so the ports first sample at the third.
    wait_edge(plan[PLAN_RESET_RELEASE] - 3);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    note_event(CORE_RESET, reset_to);
    if (symbol_after) begin
      note_event(RATE_BREACH, reset_to);
    end
  endtask

  task automatic test_core_reset();
    prepare_tables(1'b1);
    start_traffic();
    reset_from = at(plan[PLAN_RESET_ASSERT]);
    reset_to = at(plan[PLAN_RESET_RELEASE]);
    fork
      core_reset_pulse(1'b1);
    join_none

    // A swap waits for the engines' weighting boundaries, so rst_n is meant to find it in flight.
    wait_edge(plan[PLAN_RESET_ASSERT] - 80);
    swap_across_reset();
    wait_edge(plan[PLAN_RESET_ASSERT] + 80);
    reg_refused(OP_READ, REG_GAIN_X, 32'd0);
    reg_expect(REG_RING_STATUS, 32'd0, "RING_STATUS in core reset");
    if (cycle >= reset_to) begin
      fail("bench: the ring checks in core reset ran past its end");
    end
    wait_edge(plan[PLAN_RESET_RELEASE] + 60);
    reg_expect(REG_GAIN_X, UNITY_GAIN, "GAIN_X after core reset");
    reg_expect(REG_GAIN_Y, UNITY_GAIN, "GAIN_Y after core reset");
    reg_expect(REG_TABLE, 32'd0, "TABLE after core reset");
    status_expect("STATUS after core reset");
    status_clear(32'h3F);
    status_expect("STATUS cleared after core reset");
    finish_traffic();
    status_expect("STATUS at the end");
    if (good_words[1] != normal_takes[1] || normal_takes[1] < WORDS * (stream_frames(1) - 1)) begin
      fail($sformatf("core_reset: %0d good words of %0d after the reset", good_words[1], normal_takes[1]));
    end
  endtask

  task automatic test_ring_reset();
    logic [31:0] gain_x;
    int index;
    gain_x = plan[PLAN_GAIN_X];
    prepare_tables(1'b0);
    start_traffic();
    wait_edge(100);

    // truncated frame for this tile
    ring_drive(request(8'h00, OP_WRITE, REG_GAIN_X, 32'h12345678), 5, 1'b0);
    ring_free = tx_first + FRAME_SPACING;
    reg_expect(REG_RING_STATUS, 32'd1, "RING_STATUS after a truncated frame");
    reg_write(REG_COEF_X + 16'd10, 32'h0bad0010);

    // ring reset while a response leaves
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_COEF_X + 16'd9, 32'h0bad0009), 8, 1'b0);
    while (!rx_open && rx_count <= index && ring_cycle < tx_first + 7 + RESPONSE_LIMIT) begin
      @(negedge ring_clk);
    end
    if (!rx_open) begin
      fail("ring_reset: the response to the write of COEF_X bin 9 did not start");
    end
    #(1.3);
    ring_rst_n = 1'b0;
    wait_frame(index, ring_cycle + 10);
    rx_claimed = rx_count;
    ring_free = 0;
    ring_drive(request(8'h00, OP_WRITE, REG_COEF_X + 16'd10, 32'h0bad1110), 8, 1'b0);
    repeat (4) @(negedge ring_clk);
    if (rx_count != rx_claimed) begin
      fail("ring_reset: ring_out carried a frame during ring reset");
    end

    // frame in the first ring cycle after the reset, the third ring edge after ring_rst_n rises
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_free = 0;
    status_expect("STATUS in the first frame after ring reset");

    reg_expect(REG_COEF_X + 16'd9, 32'h0bad0009, "COEF_X bin 9, written as ring reset came");
    reg_expect(REG_COEF_X + 16'd10, 32'h0bad0010, "COEF_X bin 10, written during ring reset");
    reg_expect(REG_RING_STATUS, 32'd0, "RING_STATUS after ring reset");
    reg_expect(REG_GAIN_X, gain_x, "GAIN_X after ring reset");
    reg_expect(REG_TABLE, 32'd1, "TABLE after ring reset");
    status_expect("STATUS after ring reset");
    finish_traffic();
    status_expect("STATUS at the end");
  endtask

  task automatic test_swap();
    prepare_tables(1'b1);
    swap_request = 2000000000;
    swap_response = 2000000000;
    start_traffic();
    wait_edge(plan[PLAN_SWAP]);
    swap_tables(32'd1);
    for (int bin = 0; bin < 4; bin++) begin
      reg_write(REG_COEF_XY + 16'(bin), 32'h7e5a0000 + 32'(bin));
    end
    reg_expect(REG_TABLE, 32'd0, "TABLE after the swap in traffic");
    reg_expect(REG_COEF_X, 32'h7e5a0000, "COEF_X bin 0 after the swap");
    reg_expect(REG_COEF_Y + 16'd1, 32'h7e5a0001, "COEF_Y bin 1 after the swap");
    finish_traffic();
    for (int pol = 0; pol < 2; pol++) begin
      if (switches[pol] != 1) begin
        fail($sformatf("swap: %s switched tables %0d times", pol == 0 ? "X" : "Y", switches[pol]));
      end else if (switch_block[pol] >= stream_frames(0) - CLOSE_FRAMES) begin
        fail($sformatf("swap: %s switched only in the closing frames", pol == 0 ? "X" : "Y"));
      end
    end
    $display("swap: X switched at block %0d, Y at block %0d", switch_block[0], switch_block[1]);
    status_expect("STATUS at the end");
  endtask

  task automatic test_takes();
    prepare_tables(1'b0);
    slip_wiggle = 1'b1;
    start_traffic();
    wait_edge(20);
    status_expect("STATUS after the takes at edges 0 and 1");
    wait_edge(590);
    status_expect("STATUS after the takes before E and into block 2");
    wait_edge(760);
    status_expect("STATUS after the take next to the overrun limit");
    finish_traffic();
    if (held_takes == 0 || early_takes == 0 || late_takes == 0) begin
      fail($sformatf("bench: the schedule made %0d held, %0d early and %0d late takes", held_takes, early_takes, late_takes));
    end
    status_expect("STATUS after the late takes");
    status_clear(32'h08);
    status_expect("STATUS after clearing out_underrun");
    status_clear(32'h00);
    status_expect("STATUS after writing zero");
    status_clear(32'h10);
    status_expect("STATUS after clearing out_overrun");
    status_clear(32'h01);
    status_expect("STATUS after clearing a clear bit");
  endtask

  task automatic forward_expect(input logic [63:0] frame, input int length, input logic [63:0] leaving, input string what);
    int index;
    index = rx_claimed;
    ring_drive(frame, length, 1'b0);
    wait_frame(index, tx_first + length + 8);
    if (rx_count <= index) begin
      fail({what, ": nothing left on ring_out"});
      return;
    end
    rx_claimed = index + 1;
    if (rx_first[index % 1024] != tx_first + 3) begin
      fail($sformatf("%s: byte 0 sampled at ring edge %0d left at edge %0d", what, tx_first, rx_first[index % 1024]));
    end
    if (rx_length[index % 1024] != length) begin
      fail($sformatf("%s: %0d bytes left for %0d sent", what, rx_length[index % 1024], length));
    end
    if ((rx_frame[index % 1024] >> (64 - 8 * length)) !== (leaving >> (64 - 8 * length))) begin
      fail($sformatf("%s: %016x left, expected %016x", what, rx_frame[index % 1024], leaving));
    end
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != rx_claimed) begin
      fail({what, ": the tile answered a frame that was not its own"});
      rx_claimed = rx_count;
    end
    ring_free = tx_first + FRAME_SPACING;
  endtask

  task automatic test_ring();
    int index;

    // refused requests
    reg_refused(OP_WRITE, REG_ID, 32'hffffffff);
    reg_expect(REG_ID, DESIGN_ID, "ID after a write");
    reg_refused(2'd2, REG_STATUS, 32'h00000000);
    reg_refused(2'd3, REG_GAIN_X, 32'h11112222);
    reg_refused(OP_READ, 16'h0003, 32'd0);
    reg_refused(OP_READ, 16'h0012, 32'd0);
    reg_refused(OP_READ, 16'h0180, 32'd0);
    reg_refused(OP_READ, 16'h0400, 32'd0);
    reg_refused(OP_READ, 16'h7fff, 32'd0);
    reg_refused(OP_READ, 16'h8001, 32'd0);
    reg_refused(OP_WRITE, 16'h0012, 32'h5a5a5a5a);
    reg_expect(REG_GAIN_X, UNITY_GAIN, "GAIN_X after refused requests");

    // ignored control bits
    index = rx_claimed;
    ring_drive({8'h00, 8'h3d, REG_ID, 32'd0}, 8, 1'b0);
    wait_frame(index, tx_first + 7 + RESPONSE_LIMIT);
    if (rx_count <= index || rx_frame[index % 1024] !== {8'h00, 8'hbd, REG_ID, DESIGN_ID}) begin
      fail($sformatf("ring: a read with byte 1 bits 5 to 2 set was answered with %016x", rx_frame[index % 1024]));
    end
    rx_claimed = rx_count;
    ring_free = tx_first + FRAME_SPACING;

    // configuration
    reg_write(REG_GAIN_X, 32'h3a001234);
    reg_write(REG_GAIN_Y, 32'hc0004000);
    reg_expect(REG_GAIN_X, 32'h3a001234, "GAIN_X");
    reg_expect(REG_GAIN_Y, 32'hc0004000, "GAIN_Y");
    reg_write(REG_COEF_X + 16'd5, 32'h11110005);
    reg_write(REG_COEF_Y + 16'd5, 32'h22220005);
    reg_expect(REG_COEF_X + 16'd5, 32'h11110005, "COEF_X bin 5");
    reg_expect(REG_COEF_Y + 16'd5, 32'h22220005, "COEF_Y bin 5");
    reg_expect(REG_COEF_XY + 16'd5, 32'h11110005, "COEF_XY bin 5 reads as COEF_X");
    reg_write(REG_COEF_XY + 16'd127, 32'h3333007f);
    reg_expect(REG_COEF_X + 16'd127, 32'h3333007f, "COEF_X bin 127 after COEF_XY");
    reg_expect(REG_COEF_Y + 16'd127, 32'h3333007f, "COEF_Y bin 127 after COEF_XY");
    reg_write(REG_TABLE, 32'd0);
    reg_expect(REG_TABLE, 32'd0, "TABLE after writing 0");
    swap_tables(32'd1);
    reg_expect(REG_TABLE, 32'd1, "TABLE after a swap");

    // table 0 is the shadow now
    reg_write(REG_COEF_X + 16'd6, 32'h44440006);
    reg_write(REG_COEF_Y + 16'd5, 32'h55550005);
    reg_write(REG_COEF_Y + 16'd6, 32'h66660006);
    reg_expect(REG_COEF_Y + 16'd5, 32'h55550005, "COEF_Y bin 5 with table 1 active");
    reg_expect(REG_COEF_Y + 16'd6, 32'h66660006, "COEF_Y bin 6 with table 1 active");
    reg_expect(REG_COEF_X + 16'd6, 32'h44440006, "COEF_X bin 6 with table 1 active");
    swap_tables(32'd1);
    reg_expect(REG_TABLE, 32'd0, "TABLE after a second swap");
    reg_expect(REG_COEF_X + 16'd5, 32'h11110005, "COEF_X bin 5 after two swaps");
    reg_expect(REG_COEF_Y + 16'd5, 32'h22220005, "COEF_Y bin 5 after two swaps");
    reg_expect(REG_COEF_Y + 16'd127, 32'h3333007f, "COEF_Y bin 127 after two swaps");

    // forwarding
    forward_expect(request(8'h03, OP_READ, REG_ID, 32'hdeadbeef), 8, request(8'h02, OP_READ, REG_ID, 32'hdeadbeef),
                   "request passing through");
    forward_expect({8'h00, 8'h80, REG_GAIN_X, 32'h01020304}, 8, {8'h00, 8'h80, REG_GAIN_X, 32'h01020304},
                   "response with hop 0");
    forward_expect({8'h05, 8'hc1, REG_STATUS, 32'ha5a5a5a5}, 8, {8'h05, 8'hc1, REG_STATUS, 32'ha5a5a5a5},
                   "response with hop 5");
    reg_expect(REG_GAIN_X, 32'h3a001234, "GAIN_X after a passing response");

    // truncated frames
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_GAIN_X, 32'h0badcafe), 5, 1'b0);
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != index) begin
      fail("ring: a truncated frame for this tile was answered");
      rx_claimed = rx_count;
    end
    ring_free = tx_first + FRAME_SPACING;
    reg_expect(REG_GAIN_X, 32'h3a001234, "GAIN_X after a truncated write");
    reg_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after a truncated frame");
    reg_write(REG_RING_STATUS, 32'h1);
    reg_expect(REG_RING_STATUS, 32'h0, "RING_STATUS cleared");

    // cut after the first address byte, with ring_in_data not parked at zero
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_GAIN_Y, 32'h0badcafe), 3, 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h11;
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != index) begin
      fail("ring: a frame of three bytes for this tile was answered");
      rx_claimed = rx_count;
    end
    ring_free = tx_first + FRAME_SPACING;
    reg_expect(REG_GAIN_Y, 32'hc0004000, "GAIN_Y after a frame of three bytes");
    reg_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after a frame of three bytes");
    reg_write(REG_RING_STATUS, 32'h1);

    // cut after byte 1, with the high byte of RING_STATUS on ring_in_data in the idle cycle
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_GAIN_Y, 32'h0badcafe), 2, 1'b1);
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = REG_RING_STATUS[15:8];
    @(negedge ring_clk);
    ring_in_data = 8'h00;
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != index) begin
      fail("ring: a frame of two bytes for this tile was answered");
      rx_claimed = rx_count;
    end
    ring_free = tx_first + FRAME_SPACING;
    reg_expect(REG_GAIN_Y, 32'hc0004000, "GAIN_Y after a frame of two bytes");
    reg_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after a frame of two bytes");
    reg_write(REG_RING_STATUS, 32'h1);
    reg_expect(REG_ID, DESIGN_ID, "ID after a frame of two bytes");
    forward_expect(request(8'h02, OP_WRITE, REG_GAIN_Y, 32'h0badcafe), 4, request(8'h01, OP_WRITE, REG_GAIN_Y, 32'h0badcafe),
                   "truncated frame passing through");
    reg_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after a truncated frame passing through");
    reg_write(REG_RING_STATUS, 32'h1);
    forward_expect(request(8'h02, OP_READ, REG_ID, 32'd0), 1, request(8'h02, OP_READ, REG_ID, 32'd0),
                   "frame cut after byte 0 passing through");
    reg_expect(REG_RING_STATUS, 32'h1, "RING_STATUS after a frame of one byte");
    reg_write(REG_RING_STATUS, 32'h1);

    // busy drops
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_GAIN_Y, 32'h1111aaaa), 8, 1'b1);
    ring_free = 0;
    ring_drive(request(8'h00, OP_WRITE, REG_GAIN_Y, 32'h2222bbbb), 8, 1'b0);
    wait_frame(index, tx_first + 7 + RESPONSE_LIMIT);
    if (rx_count <= index || rx_frame[index % 1024] !== {8'h00, 8'h80, REG_GAIN_Y, 32'h1111aaaa}) begin
      fail("ring: the first of two frames back to back was not answered as sent");
    end
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != index + 1) begin
      fail("ring: a frame that came while the node was busy was not dropped");
    end
    rx_claimed = rx_count;
    ring_free = ring_cycle + 2;
    reg_expect(REG_GAIN_Y, 32'h1111aaaa, "GAIN_Y after a busy drop");
    reg_expect(REG_RING_STATUS, 32'h2, "RING_STATUS after a busy drop");
    reg_write(REG_RING_STATUS, 32'h2);
    reg_expect(REG_RING_STATUS, 32'h0, "RING_STATUS cleared again");

    index = rx_claimed;
    ring_drive(request(8'h00, OP_READ, REG_GAIN_X, 32'd0), 8, 1'b0);
    while (!rx_open && rx_count <= index && ring_cycle < tx_first + 7 + RESPONSE_LIMIT) begin
      @(negedge ring_clk);
    end
    ring_free = 0;
    ring_drive(request(8'h01, OP_READ, REG_ID, 32'd0), 8, 1'b0);
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != index + 1 || rx_frame[index % 1024][31:0] !== 32'h3a001234) begin
      fail("ring: a frame passing through while the node sent its response was not dropped");
    end
    rx_claimed = rx_count;
    ring_free = ring_cycle + 2;
    reg_expect(REG_RING_STATUS, 32'h2, "RING_STATUS after a busy drop of a passing frame");
    reg_write(REG_RING_STATUS, 32'h3);
    reg_expect(REG_RING_STATUS, 32'h0, "RING_STATUS at the end");
    status_expect("STATUS at the end");

    // requests that meet a core reset
    sweep_core_reset("STATUS write", REG_STATUS, 32'h00000020, 32'h00000000, 32'h00000020);
    sweep_core_reset("GAIN_X write", REG_GAIN_X, 32'h12345678, 32'h12345678, UNITY_GAIN);
    sweep_core_reset("TABLE swap", REG_TABLE, 32'd1, 32'd1, 32'd0);
  endtask

  // A write whose last byte is sampled at ring edge e, with rst_n applied at e + offset ns by core_reset_now,
  // and the register read back once the response is in and the core domain is out of reset.
  real reset_released;                       // ns after edge e at which rst_n rose

  task automatic request_across_reset(input logic [15:0] address, input logic [31:0] data, input real offset, input int length,
                                      output bit refused, output logic [31:0] value);
    int index;
    int last;
    real edge_time;
    @(negedge ring_clk);
    while (ring_cycle + 1 < ring_free) begin
      @(negedge ring_clk);
    end
    index = rx_claimed;
    edge_time = $realtime + RING_PERIOD / 2.0 + 7.0 * RING_PERIOD;
    fork
      ring_send(request(8'h00, OP_WRITE, address, data));
      begin
        #(edge_time + offset - period_ns * 0.2 - $realtime);
        core_reset_now(length);
        reset_released = $realtime - edge_time;
      end
    join
    last = tx_first + 7;
    wait_frame(index, last + RESPONSE_LIMIT + 8);
    refused = rx_count > index && rx_frame[index % 1024][54] === 1'b1;
    collect_response(index, last, answer(OP_WRITE, address, data, refused),
                     $sformatf("write of %04x with rst_n low from e + %0.2f to e + %0.2f ns", address, offset, reset_released));
    ring_free = tx_first + FRAME_SPACING;
    if (rx_count > index && rx_first[index % 1024] + 8 > ring_free) begin
      ring_free = rx_first[index % 1024] + 8;
    end
    while (cycle < reset_to) begin
      @(negedge clk);
    end
    ring_job(JOB_PLAIN, OP_READ, address, 32'd0, 1'b0, 1'b0, "");
    value = call_result;
  endtask

  // Resets of about three core cycles start from just after e to 40 ns later in steps of 2.5 ns, followed by
  // resets of about 1.4 ns and long ones. The offsets keep rst_n off the rising edges of both clocks.
  localparam int SWEEP_POINTS = 24;

  function automatic real sweep_offset(input int point);
    real short_offset [0:3] = '{1.45, 5.45, 13.45, 17.45};
    real long_offset [0:2] = '{0.8, 8.3, 18.3};
    if (point < 17) begin
      return 0.8 + 2.5 * point;
    end
    return point < 21 ? short_offset[point - 17] : long_offset[point - 21];
  endfunction

  function automatic int sweep_length(input int point);
    int long_length [0:2] = '{30, 60, 30};
    if (point < 17) begin
      return 5;
    end
    return point < 21 ? 3 : long_length[point - 21];
  endfunction

  // A request with an error response must leave no effect, so its register reads the reset value. One with a
  // success response was executed, either after the reset (the written value reads back) or before it, when the
  // reset has returned the register to its reset value. The ports do not show which of the two came first, so
  // either value is accepted after a success.
  task automatic sweep_core_reset(input string what, input logic [15:0] address, input logic [31:0] data,
                                  input logic [31:0] written, input logic [31:0] reset_value);
    bit refused;
    logic [31:0] value;
    string outcome;
    int failed_requests;
    int written_values;
    int reset_values;
    int broken;
    failed_requests = 0;
    written_values = 0;
    reset_values = 0;
    broken = 0;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      request_across_reset(address, data, sweep_offset(point), sweep_length(point), refused, value);
      failed_requests = failed_requests + (refused ? 1 : 0);
      written_values = written_values + (!refused && value === written ? 1 : 0);
      reset_values = reset_values + (!refused && value === reset_value ? 1 : 0);
      if (refused ? value !== reset_value : value !== written && value !== reset_value) begin
        broken = broken + 1;
        if (broken == 1) begin
          outcome = "a success";
          if (refused) begin
            outcome = "an error";
          end
          fail($sformatf("ring: %s with rst_n low from e + %0.2f to e + %0.2f ns got %s response, then %04x reads %08x",
                         what, sweep_offset(point), reset_released, outcome, address, value));
        end
      end
    end
    $display("ring: %s across core reset, %0d placements: %0d error responses, %0d successes with the written value, %0d with the reset value, %0d broke the rule",
             what, SWEEP_POINTS, failed_requests, written_values, reset_values, broken);
    if (broken > 1) begin
      fail($sformatf("ring: %s across core reset broke the rule at %0d of %0d placements", what, broken, SWEEP_POINTS));
    end
  endtask

  task automatic test_isolated();
    logic [23:0] sample;
    int total;
    int magnitude [0:1][0:1023];
    int peak [0:1];
    int centre [0:1];
    int limit;
    int word;
    real i_part;
    real q_part;
    prepare_tables(1'b0);
    start_traffic();
    finish_traffic();
    total = 2 * WORDS * stream_frames(0);
    for (int pol = 0; pol < 2; pol++) begin
      peak[pol] = 0;
      centre[pol] = -1;
      for (int n = 0; n < total; n++) begin
        sample = observed[n / 2][95 - 48 * pol - 24 * (n % 2) -: 24];
        i_part = $itor($signed(sample[23:12]));
        q_part = $itor($signed(sample[11:0]));
        magnitude[pol][n] = int'($sqrt(i_part * i_part + q_part * q_part));
        if (magnitude[pol][n] > peak[pol]) begin
          peak[pol] = magnitude[pol][n];
          centre[pol] = n;
        end
      end
      if (centre[pol] != PULSE_CENTRE) begin
        fail($sformatf("isolated: the %s pulse peaks at sample %0d, not %0d", pol == 0 ? "X" : "Y", centre[pol], PULSE_CENTRE));
      end
      limit = peak[pol] / 32;
      for (int n = PULSE_TAPS; n < total; n++) begin
        if (magnitude[pol][n] > limit) begin
          fail($sformatf("isolated: %s sample %0d (block %0d) has magnitude %0d outside the pulse", pol == 0 ? "X" : "Y", n,
                         n / (2 * WORDS), magnitude[pol][n]));
        end
      end
      limit = peak[pol] / 50 + 12;
      for (int k = 1; k <= PULSE_CENTRE; k++) begin
        if (magnitude[pol][PULSE_CENTRE + k] - magnitude[pol][PULSE_CENTRE - k] > limit
            || magnitude[pol][PULSE_CENTRE - k] - magnitude[pol][PULSE_CENTRE + k] > limit) begin
          fail($sformatf("isolated: the %s pulse is not centred on sample %0d (%0d against %0d at distance %0d)",
                         pol == 0 ? "X" : "Y", PULSE_CENTRE, magnitude[pol][PULSE_CENTRE - k], magnitude[pol][PULSE_CENTRE + k], k));
        end
      end
    end
    word = -1;
    for (int index = 0; index < takes; index++) begin
      if (take_stream(index) == 0 && take_word(index) == PULSE_CENTRE / 2) begin
        word = index;
      end
    end
    if (word < 0 || take_edge(word) + TAKE_LATENCY != PULSE_LATENCY) begin
      fail("isolated: the pulse centre is not presented at edge 482");
    end else begin
      $display("FIGURE symbol_to_sample_cycles %0d", take_edge(word) + TAKE_LATENCY);
    end
    status_expect("STATUS at the end");
  endtask

  task automatic test_rate();
    prepare_tables(1'b0);
    start_traffic();
    wait_edge(400);
    status_expect("STATUS after the overrun");
    wait_edge(stream_field(0, 9) + 40);
    status_expect("STATUS after the symbols inside the idle count");
    status_clear(32'h3F);
    status_expect("STATUS cleared");
    finish_traffic();
    status_expect("STATUS after the second stream");
    if (good_words[1] != normal_takes[1] || normal_takes[1] < WORDS * (stream_frames(1) - 1)) begin
      fail($sformatf("rate: %0d good words of %0d in the second stream", good_words[1], normal_takes[1]));
    end
  endtask

  task automatic test_restart_edge();
    prepare_tables(1'b0);
    start_traffic();
    wait_edge(stream_field(0, 8) + 40);
    status_expect("STATUS after a symbol at c + 512");
    status_clear(32'h3F);
    status_expect("STATUS in the stream opened 513 cycles after that symbol");
    wait_edge(stream_start(2) + 600);
    status_expect("STATUS in the stream opened at c + 513");
    finish_traffic();
    status_expect("STATUS at the end");
    expect_every_word("restart_edge");
    if (stream_start(2) != stream_close(1) + IDLE_CYCLES + 1 || stream_start(1) != stream_field(0, 8) + IDLE_CYCLES + 1) begin
      fail("bench: the streams do not open on the edge of the idle count");
    end
    if (good_words[2] == WORDS * stream_frames(2)) begin
      $display("restart_edge: every word of the stream opened at c + 513 matched on the planned schedule, so symbol 0's pulse centre came at edge %0d",
               take_edge(word_base(2) + PULSE_CENTRE / 2) - stream_start(2) + TAKE_LATENCY);
    end
  endtask

  task automatic test_restart_early();
    prepare_tables(1'b0);
    start_traffic();
    wait_edge(stream_field(0, 9) + 40);
    status_expect("STATUS after a restart 530 cycles after the last symbol of an open stream");
    status_clear(32'h3F);
    wait_edge(stream_close(1) + 40);
    status_expect("STATUS after the stream with the latest close");
    wait_edge(stream_start(2) + 700);
    status_expect("STATUS after a symbol 512 cycles after the last one");
    status_clear(32'h3F);
    wait_edge(stream_close(2) + 40);
    status_expect("STATUS after symbols 513 cycles after the last one");
    finish_traffic();
    status_expect("STATUS at the end");
    expect_every_word("restart_early");
  endtask

  task automatic test_early_takes();
    int clear_done;
    prepare_tables(1'b0);
    start_traffic();

    // takes before the stream
    wait_edge(40);
    status_expect("STATUS after takes before any stream");
    status_clear(32'h08);
    status_expect("STATUS cleared before the stream");

    // takes at edges 2 to 299, then 465 to 469 alone
    wait_edge(stream_start(0) + 20);
    status_expect("STATUS after takes at edges 2 to 19");
    wait_edge(stream_start(0) + 300);
    status_clear(32'h08);
    clear_done = call_response_core;
    status_expect("STATUS after takes at edges 465 to 469");
    if (clear_done >= at(stream_start(0) + 465)) begin
      fail("bench: the clear of out_underrun ended after the take at edge 465");
    end

    // one extra take while frame 8 is taken on its earliest edges
    status_clear(32'h08);
    clear_done = call_response_core;
    status_expect("STATUS after an extra take into an incomplete block");
    if (clear_done >= at(stream_start(0) + 1030)) begin
      fail("bench: the clear of out_underrun ended after the extra take");
    end
    wait_edge(stream_start(0) + 1200);
    status_clear(32'h08);
    status_expect("STATUS after the hub has fallen back on plan");

    // early takes in the next stream
    wait_edge(stream_start(1) - 200);
    status_clear(32'h08);
    wait_edge(stream_start(1) + 480);
    status_expect("STATUS after takes at edges 2 to 469 of the second stream");
    finish_traffic();
    status_expect("STATUS at the end");
    expect_every_word("early_takes");
    $display("early_takes: %0d takes before E or before the stream gave zero words and left the reader at word 0", held_takes);
  endtask

  task automatic core_reset_now(input int length);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    reset_from = cycle + 1;
    reset_to = reset_from + length;
    for (int flag = 0; flag < FLAGS; flag++) begin
      note_clear(flag, reset_from, reset_to - 1);
    end
    while (cycle < reset_to - 3) begin
      @(negedge clk);
    end
    #(period_ns * 0.2);
    rst_n = 1'b1;
    note_event(CORE_RESET, reset_to);
  endtask

  task automatic test_ring_busy();
    int index;
    int last;
    logic [31:0] new_word;
    new_word = table_a[9] ^ 32'h01230456;
    prepare_same_tables();
    start_traffic();

    // a write right behind a swap that waits for the engines
    wait_edge(plan[PLAN_SWAP]);
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_TABLE, 32'd1), 8, 1'b1);
    last = tx_first + 7;
    ring_free = 0;
    ring_drive(request(8'h00, OP_WRITE, REG_COEF_XY + 16'd9, new_word), 8, 1'b0);
    collect_response(index, last, answer(OP_WRITE, REG_TABLE, 32'd1, 1'b0), "ring_busy: swap in traffic");
    $display("ring_busy: swap answered %0d ring cycles after its last byte, a GAIN_X write %0d", got_delay, write_delay);
    if (got_delay <= write_delay) begin
      fail("bench: the swap was answered as fast as a GAIN_X write, so it did not wait for the engines");
    end
    repeat (RESPONSE_LIMIT) @(negedge ring_clk);
    if (rx_count != index + 1 || rx_open) begin
      fail("ring_busy: the COEF_XY write sent behind the swap was answered");
    end
    rx_claimed = rx_count;
    ring_free = ring_cycle + 2;
    reg_expect(REG_RING_STATUS, 32'h2, "RING_STATUS after the write behind the swap");
    reg_expect(REG_TABLE, 32'd0, "TABLE after the swap in traffic");
    reg_expect(REG_COEF_X + 16'd9, table_a[9], "COEF_X bin 9 after the dropped write");
    reg_expect(REG_COEF_Y + 16'd9, table_a[9], "COEF_Y bin 9 after the dropped write");
    reg_write(REG_COEF_XY + 16'd9, new_word);
    reg_expect(REG_COEF_X + 16'd9, new_word, "COEF_X bin 9 after the write was repeated");
    reg_expect(REG_COEF_Y + 16'd9, new_word, "COEF_Y bin 9 after the write was repeated");
    reg_write(REG_RING_STATUS, 32'h2);
    reg_expect(REG_RING_STATUS, 32'h0, "RING_STATUS cleared");
    status_expect("STATUS in the stream");
    finish_traffic();
    status_expect("STATUS after the stream");
    expect_every_word("ring_busy");

    // requests during a long core reset fail within the acknowledge time-out
    wait_edge(plan[PLAN_RESET_ASSERT] - 1);
    fork
      core_reset_now(plan[PLAN_RESET_RELEASE] - plan[PLAN_RESET_ASSERT]);
    join_none
    wait_edge(plan[PLAN_RESET_ASSERT] + 40);
    reg_refused(OP_WRITE, REG_GAIN_X, 32'h12345678);
    last = call_delay;
    reg_refused(OP_READ, REG_TABLE, 32'd0);
    $display("ring_busy: requests in core reset answered %0d and %0d ring cycles after their last byte", last, call_delay);
    if (last > ACK_TIMEOUT + write_delay || call_delay > ACK_TIMEOUT + write_delay) begin
      fail($sformatf("ring_busy: a request in core reset was answered later than %0d ring cycles", ACK_TIMEOUT + write_delay));
    end
    reg_expect(REG_RING_STATUS, 32'h0, "RING_STATUS in core reset");
    if (cycle >= reset_to) begin
      fail("bench: the requests in core reset ran past its end");
    end
    wait_edge(plan[PLAN_RESET_RELEASE] + 60);
    reg_expect(REG_GAIN_X, UNITY_GAIN, "GAIN_X after the write refused in core reset");
    reg_expect(REG_TABLE, 32'd0, "TABLE after the long core reset");
    reg_expect(REG_COEF_X + 16'd9, new_word, "COEF_X bin 9 after the long core reset");
    status_expect("STATUS after the long core reset");
  endtask

  task automatic test_ring_reset_pending();
    int index;
    int last;
    int hits;
    int active;
    bit alternate;
    logic [31:0] gain;
    string delays;
    prepare_same_tables();
    start_traffic();

    // Each swap starts in another eighth of the 64-cycle frame, so that some swaps wait for the engines
    // long enough for the GAIN_X write to reach the bridge first.
    wait_edge(plan[PLAN_SWAP]);
    hits = 0;
    active = 1;
    alternate = 1'b0;
    delays = "";
    for (int attempt = 0; attempt < 8; attempt++) begin
      @(negedge ring_clk);
      while (ring_cycle + 1 < ring_free || ((cycle - origin) % FRAME) / 8 != attempt) begin
        @(negedge ring_clk);
      end
      index = rx_count;
      ring_send(request(8'h00, OP_WRITE, REG_TABLE, 32'd1));
      last = tx_first + 7;

      // A short ring reset once the node has had three ring edges after the last byte to raise its
      // request, then a GAIN_X write in the first ring cycle after the reset.
      repeat (3) @(negedge ring_clk);
      #(1.3);
      ring_rst_n = 1'b0;
      @(negedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
      @(negedge ring_clk);
      @(negedge ring_clk);
      if (rx_count != index || rx_open) begin
        fail("ring_reset_pending: a response left for the swap cut by ring reset");
      end
      rx_claimed = rx_count;
      alternate = !alternate;
      gain = alternate ? plan[PLAN_GAIN_X] : UNITY_GAIN;
      gain_from[gain_changes] = cycle;
      gain_to[gain_changes] = 2000000000;
      gain_alternate[gain_changes] = alternate;
      gain_changes = gain_changes + 1;
      ring_send(request(8'h00, OP_WRITE, REG_GAIN_X, gain));
      collect_response(index, tx_first + 7, answer(OP_WRITE, REG_GAIN_X, gain, 1'b0),
                       "ring_reset_pending: GAIN_X write after a swap cut by ring reset");
      gain_to[gain_changes - 1] = got_core + GAIN_SETTLE;
      ring_free = tx_first + FRAME_SPACING;
      hits = hits + (got_delay >= write_delay + 2 ? 1 : 0);
      delays = $sformatf("%s %0d", delays, got_delay);
      active = 1 - active;
      reg_expect(REG_GAIN_X, gain, "GAIN_X after its write behind a swap cut by ring reset");
      reg_expect(REG_TABLE, 32'(active), "TABLE after a swap cut by ring reset");
    end
    $display("ring_reset_pending: GAIN_X responses%s ring cycles after the last byte, a plain write %0d; %0d waited for a swap",
             delays, write_delay, hits);
    if (hits == 0) begin
      fail("bench: no GAIN_X write reached the bridge before the swap ahead of it was done");
    end
    reg_expect(REG_RING_STATUS, 32'd0, "RING_STATUS after the ring resets");

    // A core reset while the node waits for a swap's acknowledge. Table 0 gets other bins as the shadow
    // first, so that a swap replayed after the reset shows in the next stream's words.
    for (int bin = 0; bin < 4; bin++) begin
      reg_write(REG_COEF_XY + 16'(bin), table_c[bin]);
    end
    status_expect("STATUS before the core reset");
    if (cycle >= at(plan[PLAN_RESET_ASSERT])) begin
      fail("bench: the ring work before the last swap ran past its planned edge");
    end
    // The core reset is shorter than a ring period and falls between two ring edges, so that the node
    // can miss it and go on waiting with its request high.
    wait_edge(plan[PLAN_RESET_ASSERT]);
    index = rx_claimed;
    ring_drive(request(8'h00, OP_WRITE, REG_TABLE, 32'd1), 8, 1'b0);
    last = tx_first + 7;
    wait_cycles(28);
    @(posedge ring_clk);
    @(negedge clk);
    core_reset_now(5);
    collect_response(index, last, answer(OP_WRITE, REG_TABLE, 32'd1, 1'b1), "ring_reset_pending: swap cut by a core reset");
    $display("ring_reset_pending: the swap cut by a core reset failed %0d ring cycles after its last byte", got_delay);
    if (got_delay > ACK_TIMEOUT + write_delay) begin
      fail($sformatf("ring_reset_pending: the swap cut by a core reset failed later than %0d ring cycles", ACK_TIMEOUT + write_delay));
    end
    ring_free = tx_first + FRAME_SPACING;
    reg_expect(REG_TABLE, 32'd0, "TABLE after a core reset cut a swap");
    reg_expect(REG_GAIN_X, UNITY_GAIN, "GAIN_X after the core reset");
    status_expect("STATUS after the core reset");
    status_clear(32'h3F);
    repeat (ACK_TIMEOUT + RESPONSE_LIMIT) @(negedge ring_clk);
    reg_expect(REG_TABLE, 32'd0, "TABLE later after the core reset");
    if (at(stream_start(1)) < reset_to + IDLE_CYCLES + 1) begin
      fail("bench: the stream after the core reset starts inside the idle count");
    end
    finish_traffic();
    status_expect("STATUS at the end");
    expect_every_word("ring_reset_pending");
  endtask

  task automatic plan_block(input int start_edge, input int kind, input bit by_itself);
    block_edge[blocks] = start_edge;
    block_kind[blocks] = kind;
    block_alone[blocks] = by_itself;
    block_misses[blocks] = 0;
    block_lows[blocks] = 0;
    blocks = blocks + 1;
  endtask

  task automatic shadow_expect(input int bin, input logic [31:0] value, input string what);
    engine_read = 1'b1;
    engine_bin = 7'(bin);
    @(negedge clk);
    engine_read = 1'b0;
    repeat (RDATA_DELAY) @(negedge clk);
    if (engine_rdata !== value) begin
      fail($sformatf("engine_direct: shadow bin %0d %s reads %08x, expected %08x", bin, what, engine_rdata, value));
    end
  endtask

  task automatic shadow_load();
    for (int bin = 0; bin < BLOCK_SAMPLES; bin++) begin
      engine_write = 1'b1;
      engine_bin = 7'(bin);
      engine_wdata = table_a[bin];
      @(negedge clk);
    end
    engine_write = 1'b0;
    engine_wdata = 32'd0;
  endtask

  task automatic engine_swap_expect(input logic bank);
    engine_swap = 1'b1;
    @(negedge clk);
    engine_swap = 1'b0;
    repeat (BANK_SETTLE) @(negedge clk);
    if (engine_bank !== bank) begin
      fail($sformatf("engine_direct: cfg_bank is not %0d %0d cycles after a swap on the idle engine", bank, BANK_SETTLE));
    end
  endtask

  task automatic wait_engine_edge(input int target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  task automatic test_engine_direct();
    int drain;
    int last_output;
    int start;

    // Table A loaded, read back and swapped in
    @(negedge clk);
    if (engine_bank !== 1'b0) begin
      fail("engine_direct: cfg_bank is not 0 after reset");
    end
    shadow_load();
    for (int bin = 0; bin < BLOCK_SAMPLES; bin++) begin
      shadow_expect(bin, table_a[bin], "after the load");
    end
    engine_swap_expect(1'b1);

    // A and B alone, recorded
    // Groups of blocks start 192 cycles after the last output of the group before, so the engine has
    // drained and gated its clock by then.
    drain = ENGINE_LATENCY + BLOCK_SAMPLES + 192;
    last_output = ENGINE_LATENCY + BLOCK_SAMPLES - 1;
    engine_watch = 1'b1;
    start = cycle + 8;
    plan_block(start, 0, 1'b1);
    start = start + drain;
    plan_block(start, 1, 1'b1);
    start = start + drain;

    // B behind A at the least spacing and around A's last output
    // The engine can count a block out on an internal edge a few cycles away from the port's last output,
    // so B is started at every spacing within 8 cycles of that output.
    plan_block(start, 0, 1'b0);
    plan_block(start + BLOCK_SPACING, 1, 1'b0);
    start = start + BLOCK_SPACING + drain;
    for (int spacing = last_output - 8; spacing <= last_output + 8; spacing++) begin
      plan_block(start, 0, 1'b0);
      plan_block(start + spacing, 1, 1'b0);
      start = start + spacing + drain;
    end

    // Chains at both spacings
    for (int index = 0; index < 6; index++) begin
      plan_block(start + BLOCK_SPACING * index, index % 2, 1'b0);
    end
    start = start + 5 * BLOCK_SPACING + drain;
    for (int index = 0; index < 4; index++) begin
      plan_block(start + last_output * index, index % 2, 1'b0);
    end
    start = start + 3 * last_output + drain;
    wait_engine_edge(start);

    // Table A in the other table, A weighted by it
    shadow_load();
    shadow_expect(5, table_a[5], "after the second load");
    engine_swap_expect(1'b0);
    start = cycle + 8;
    plan_block(start, 0, 1'b0);
    wait_engine_edge(start + drain);
    if (engine_rdata !== table_a[5]) begin
      fail($sformatf("engine_direct: cfg_rdata changed to %08x across a swap and a block with no read", engine_rdata));
    end
    engine_swap_expect(1'b1);

    // Write and read together
    // The shadow table was weighted from last, so a read that is wrongly done here shows a coefficient
    // and not the bin read before.
    engine_write = 1'b1;
    engine_read = 1'b1;
    engine_bin = 7'd9;
    engine_wdata = ~table_a[9];
    @(negedge clk);
    engine_write = 1'b0;
    engine_read = 1'b0;
    engine_wdata = 32'd0;
    repeat (RDATA_DELAY + 2) begin
      @(negedge clk);
      if (engine_rdata !== table_a[5]) begin
        fail($sformatf("engine_direct: cfg_rdata changed to %08x after a write and a read together", engine_rdata));
      end
    end
    shadow_expect(9, ~table_a[9], "written together with a read");
    engine_bin = 7'd0;

    engine_watch = 1'b0;
    if (blocks_judged != blocks) begin
      fail($sformatf("engine_direct: %0d of %0d blocks judged", blocks_judged, blocks));
    end
    if (stray_valid > 0) begin
      fail($sformatf("engine_direct: out_valid high on %0d edges outside every block, first at edge %0d", stray_valid, first_stray));
    end
    $display("engine_direct: %0d blocks, B behind A at 128 and at %0d to %0d cycles, chains at 128 and %0d, %0d samples compared",
             blocks, last_output - 8, last_output + 8, last_output, engine_samples);
  endtask

  // Clears what one test leaves behind, so that the next test of a run starts as in a run of its own.
  task automatic clear_test_state();
    traffic_on = 1'b0;
    checking = 1'b0;
    ring_watch = 1'b0;
    wait_cycles(TAKE_LATENCY + 4);
    origin = 1000000000;
    reset_from = -1;
    reset_to = -1;
    for (int flag = 0; flag < FLAGS; flag++) begin
      event_count[flag] = 0;
      clear_from[flag] = -1000000;
      clear_to[flag] = -1000000;
    end
    next_arrival = 0;
    next_take = 0;
    for (int slot = 0; slot < 32; slot++) begin
      check_valid[slot] = 1'b0;
    end
    early_takes = 0;
    late_takes = 0;
    held_takes = 0;
    gain_changes = 0;
    for (int stream = 0; stream < 4; stream++) begin
      normal_takes[stream] = 0;
      good_words[stream] = 0;
    end
    slip_wiggle = 1'b0;
    data_good_words = 0;
    words_compared = 0;
    zero_words = 0;
    free_words = 0;
    swap_request = 2000000000;
    swap_response = 2000000000;
    for (int pol = 0; pol < 2; pol++) begin
      frame_old[pol] = 1'b1;
      frame_new[pol] = 1'b1;
      on_new[pol] = 1'b0;
      switches[pol] = 0;
      switch_block[pol] = -1;
    end
    rx_open = 1'b0;
    rx_claimed = rx_count;
    ring_free = 0;
    status_reads = 0;
    status_bits_judged = 0;
    engine_watch = 1'b0;
    blocks = 0;
    blocks_judged = 0;
    stray_valid = 0;
    first_stray = -1;
    engine_samples = 0;
    watchdog_from = cycle;
  endtask

  // MAIN
  // +test= takes one test or a comma-separated list, run one after the other from a fresh reset.
  string test_list = "workload";

  task automatic run_test();
    int errors_before;
    int frames_before;
    errors_before = errors;
    frames_before = rx_claimed;
    load_vectors();
    power_on();
    check_reset_values();
    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "swap": test_swap();
      "takes": test_takes();
      "ring": test_ring();
      "isolated": test_isolated();
      "rate": test_rate();
      "restart_edge": test_restart_edge();
      "ring_busy": test_ring_busy();
      "restart_early": test_restart_early();
      "ring_reset_pending": test_ring_reset_pending();
      "early_takes": test_early_takes();
      "engine_direct": test_engine_direct();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (4) @(negedge ring_clk);
    if (rx_count != rx_claimed || rx_open) begin
      fail($sformatf("%0d frames left on ring_out that no request asked for", rx_count - rx_claimed + rx_open));
    end
    if (next_take != takes || next_arrival != arrivals) begin
      fail("bench: traffic did not play to its end");
    end
    $display("%s: %0d words compared, %0d zero words, %0d not judged (overrun), %0d STATUS reads judging %0d bits, %0d ring frames",
             test_name, words_compared, zero_words, free_words, status_reads, status_bits_judged, rx_claimed - frames_before);
    if (errors == errors_before) begin
      $display("TEST PASS %s", test_name);
    end else begin
      $display("TEST FAIL %s: %0d errors", test_name, errors - errors_before);
    end
  endtask

  initial begin
    int from;
    void'($value$plusargs("test=%s", test_list));
    tracing = $test$plusargs("trace");
    from = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        if (from > 0) begin
          clear_test_state();
        end
        test_name = test_list.substr(from, index - 1);
        run_test();
        from = index + 1;
      end
    end
    finish_run();
  end

endmodule
