`timescale 1ns/1ps

module zel_tb;

  // LIMITS
  localparam int PROGRAM_WORDS = 32768;
  localparam int ROW_TABLE_WORDS = 131072;    // 128 rows of 1,024 pairs
  localparam int EXPECT_WORDS = 65536;
  localparam int FRAME_ENTRIES = 256;
  localparam int ROW_ENTRIES = 4096;
  localparam int PAIRS = 1024;
  localparam int LINK_WORDS = 256;

  localparam real FAB_PERIOD_NS = 13.333;
  localparam int FIFO_FULL_WORDS = 510;

  // PROGRAM OPERATIONS
  localparam logic [3:0] OP_IDLE = 4'h0;
  localparam logic [3:0] OP_WORD = 4'h1;
  localparam logic [3:0] OP_ROW = 4'h2;
  localparam logic [3:0] OP_FABRIC = 4'h3;
  localparam logic [3:0] OP_RESET = 4'h4;
  localparam logic [3:0] OP_BIST = 4'h5;
  localparam logic [3:0] OP_HOLD = 4'h6;
  localparam logic [3:0] OP_NOISE = 4'h7;
  localparam logic [3:0] OP_END = 4'hF;

  // BIST OPERATIONS
  localparam logic [3:0] BIST_ALL = 4'h0;
  localparam logic [3:0] BIST_LINK_FILL = 4'h1;
  localparam logic [3:0] BIST_LINK_CHECK = 4'h2;

  // FRAME CHECKS
  localparam logic [3:0] CHECK_EXACT = 4'h0;
  localparam logic [3:0] CHECK_CUT = 4'h1;
  localparam logic [3:0] CHECK_RESET = 4'h2;
  localparam logic [3:0] FRAMES_END = 4'hF;

  // FABRIC MODES
  localparam int FABRIC_READY = 0;
  localparam int FABRIC_STALL = 1;
  localparam int FABRIC_RANDOM = 2;

  // DESIGN PORTS
  logic clk_pix;
  logic clk_fab;
  logic rst_pix_n;
  logic rst_fab_n;
  logic pix_valid;
  logic pix_frame_start;
  logic pix_row_start;
  logic [23:0] pix_data;
  logic [127:0] pass_in_data;
  logic [15:0] pass_in_byte_enable;
  logic pass_in_valid;
  logic [127:0] pass_out_data;
  logic [15:0] pass_out_byte_enable;
  logic pass_out_valid;
  logic rec_valid;
  logic rec_ready;
  logic [63:0] rec_data;
  logic scan_enable;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic bist_enable;
  logic [3:0] bist_select;
  logic [9:0] bist_addr;
  logic [31:0] bist_wdata;
  logic bist_write;
  logic bist_read;
  logic [31:0] bist_rdata;

  zel dut (
    .clk_pix            (clk_pix),
    .clk_fab            (clk_fab),
    .rst_pix_n          (rst_pix_n),
    .rst_fab_n          (rst_fab_n),
    .pix_valid          (pix_valid),
    .pix_frame_start    (pix_frame_start),
    .pix_row_start      (pix_row_start),
    .pix_data           (pix_data),
    .pass_in_data       (pass_in_data),
    .pass_in_byte_enable(pass_in_byte_enable),
    .pass_in_valid      (pass_in_valid),
    .pass_out_data      (pass_out_data),
    .pass_out_byte_enable(pass_out_byte_enable),
    .pass_out_valid     (pass_out_valid),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_rdata         (bist_rdata)
  );

  // CASE DATA
  logic [31:0] program_words [0:PROGRAM_WORDS-1];
  logic [23:0] row_table [0:ROW_TABLE_WORDS-1];
  logic [63:0] expect_words [0:EXPECT_WORDS-1];
  logic [31:0] frame_table [0:FRAME_ENTRIES-1];
  logic [31:0] link_table [0:4*LINK_WORDS-1];    // fill of LINK0 and LINK1, then their expected words

  string test_name;
  string case_dir;
  real period_ns;
  int seed;
  int frame_total;
  int expect_total;
  int frame_mode [0:FRAME_ENTRIES-1];
  int frame_base [0:FRAME_ENTRIES-1];
  int frame_count [0:FRAME_ENTRIES-1];
  int frame_row_first [0:FRAME_ENTRIES-1];
  int frame_rows [0:FRAME_ENTRIES-1];
  int row_y [0:ROW_ENTRIES-1];
  int row_start [0:ROW_ENTRIES-1];
  int row_numbered [0:ROW_ENTRIES-1];
  int row_capped [0:ROW_ENTRIES-1];

  // BENCH STATE
  int errors;
  bit reset_acted;
  bit noise_on;
  int fabric_mode;
  longint pix_cycles;
  longint cycles_at_start;
  longint cycles_at_end;
  longint row_pixels;
  real row_time_ns;
  longint pass_checks;

  // reset bookkeeping
  int fab_edges_since_pix_reset;
  int fab_edges_since_fab_release;
  bit pix_reset_seen;
  bit fab_release_seen;
  real pix_fall_ns;
  real fab_fall_ns;
  int minimum_pulses;

  // checker
  int frame_index;
  int frame_first_word;
  int word_index;
  int received_words;
  int received_records;
  int frame_records;
  int sticky;
  bit sticky_unknown;
  bit frame_reset;
  bit frame_pix_reset;
  bit frame_fab_reset;
  int row_pointer;
  int buffered;
  logic [63:0] row_buffer [0:255];
  int frame_delivered;
  int frame_dropped;
  bit frame_lost_marker;
  int cut_rows;
  int cut_records;
  int lost_markers;
  int interrupted_frames;
  int overflow_records;
  int stall_start_words;
  bit stall_cut_pending;

  // SMALL HELPERS
  function automatic bit is_marker(logic [63:0] word);
    return word[63];
  endfunction

  function automatic bit is_frame_end(logic [63:0] word);
    return word[63] & word[62];
  endfunction

  function automatic int marker_y(logic [63:0] word);
    return int'(word[61:51]);
  endfunction

  function automatic int saturate(longint value, int bits);
    longint limit;
    limit = (longint'(1) << bits) - 1;
    return int'((value > limit) ? limit : value);
  endfunction

  // Only the first errors are printed, to keep a broken run's log short.
  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endtask

  // CASE LOADING
  task automatic load_case();
    int index;
    int base;
    int rows_seen;
    logic [63:0] word;

    for (int i = 0; i < PROGRAM_WORDS; i++) program_words[i] = {OP_END, 28'h0};
    for (int i = 0; i < FRAME_ENTRIES; i++) frame_table[i] = {FRAMES_END, 28'h0};
    $readmemh({case_dir, "/program.hex"}, program_words);
    $readmemh({case_dir, "/rows.hex"}, row_table);
    $readmemh({case_dir, "/frames.hex"}, frame_table);
    $readmemh({case_dir, "/expect.hex"}, expect_words);
    // Only a case that reads the link lists through BIST has their file.
    for (int i = 0; i < PROGRAM_WORDS && program_words[i][31:28] != OP_END; i++) begin
      if (program_words[i][31:28] == OP_BIST && program_words[i][27:24] != BIST_ALL) begin
        for (int j = 0; j < 4 * LINK_WORDS; j++) link_table[j] = 32'hx;
        $readmemh({case_dir, "/link_words.hex"}, link_table);
        for (int j = 0; j < 4 * LINK_WORDS; j++)
          if (^link_table[j] === 1'bx) begin
            fail($sformatf("link word %0d of %s is missing", j, case_dir));
            break;
          end
        break;
      end
    end

    // frames and their rows
    frame_total = 0;
    base = 0;
    rows_seen = 0;
    while (frame_total < FRAME_ENTRIES && frame_table[frame_total][31:28] != FRAMES_END) begin
      index = frame_total;
      frame_mode[index] = int'(frame_table[index][31:28]);
      frame_count[index] = int'(frame_table[index][19:0]);
      frame_base[index] = base;
      frame_row_first[index] = rows_seen;
      frame_rows[index] = 0;
      if (base + frame_count[index] > EXPECT_WORDS)
        fail($sformatf("%s holds more expected words than the bench's %0d", case_dir, EXPECT_WORDS));
      for (int i = 0; i < frame_count[index] && base + i < EXPECT_WORDS; i++) begin
        word = expect_words[base + i];
        if (^word === 1'bx) begin
          fail($sformatf("expected word %0d of %s is missing", base + i, case_dir));
          break;
        end
        if (is_marker(word) && !is_frame_end(word) && rows_seen == ROW_ENTRIES) begin
          fail($sformatf("%s holds more rows than the bench's %0d", case_dir, ROW_ENTRIES));
        end else if (is_marker(word) && !is_frame_end(word)) begin
          row_y[rows_seen] = marker_y(word);
          row_numbered[rows_seen] = int'(word[41:33]);
          row_capped[rows_seen] = int'(word[32:17]);
          row_start[rows_seen] = base + i - int'(word[50:42]);
          rows_seen++;
          frame_rows[index]++;
        end
      end
      if (frame_count[index] == 0 || !is_frame_end(expect_words[base + frame_count[index] - 1]))
        fail($sformatf("frame %0d of %s does not end with a frame-end marker", index, case_dir));
      base += frame_count[index];
      frame_total++;
    end
    expect_total = base;
    if (program_words[0] === 32'hx || program_words[0][31:28] == OP_END)
      fail($sformatf("no program in %s", case_dir));
    $display("case %s: %0d frames, %0d expected words", case_dir, frame_total, expect_total);
  endtask

  // CLOCKS
  task automatic run_clock_pix();
    forever begin
      #(period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  endtask

  task automatic run_clock_fab(real phase_ns);
    #(phase_ns);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      clk_fab = ~clk_fab;
    end
  endtask

  task automatic count_edges();
    fork
      forever begin
        @(posedge clk_pix);
        pix_cycles++;
      end
      forever begin
        @(posedge clk_fab);
        fab_edges_since_pix_reset++;
        fab_edges_since_fab_release++;
      end
    join
  endtask

  // PASS-THROUGH
  // Every negative edge compares the outputs with the inputs driven two edges before, then drives new inputs.
  task automatic run_pass_through();
    logic [144:0] driven [0:1];
    logic [144:0] word;
    longint edges;

    edges = 0;
    driven[0] = {pass_in_valid, pass_in_byte_enable, pass_in_data};
    driven[1] = driven[0];
    forever begin
      @(negedge clk_pix);
      if (edges >= 1) begin
        if ({pass_out_valid, pass_out_byte_enable, pass_out_data} !== driven[1]) begin
          fail($sformatf("pass-through out %h, expected %h",
                         {pass_out_valid, pass_out_byte_enable, pass_out_data}, driven[1]));
        end
        pass_checks++;
      end
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      {pass_in_valid, pass_in_byte_enable, pass_in_data} = word;
      driven[1] = driven[0];
      driven[0] = word;
      edges++;
    end
  endtask

  // PIXEL STREAM
  task automatic drive_word(bit valid, bit frame_start, bit row_start, logic [23:0] data);
    @(negedge clk_pix);
    pix_valid = valid;
    pix_frame_start = frame_start;
    pix_row_start = row_start;
    pix_data = data;
  endtask

  // Idle cycles carry random markers and data, which the port must ignore.
  task automatic drive_idle(int cycles);
    logic [31:0] noise;
    for (int i = 0; i < cycles; i++) begin
      noise = $urandom;
      drive_word(1'b0, noise[25], noise[24], noise[23:0]);
    end
  endtask

  task automatic drive_row(logic [31:0] command);
    int index;
    int rotation;
    realtime first;

    index = int'(command[15:0]);
    rotation = int'(command[25:16]);
    for (int j = 0; j < PAIRS; j++) begin
      drive_word(1'b1, command[27] && j == 0, j == 0, row_table[index * PAIRS + ((j + rotation) % PAIRS)]);
      if (j == 0)
        first = $realtime;
    end
    row_pixels += 2 * PAIRS;
    row_time_ns += $realtime - first + period_ns;
    if ($realtime - first > (PAIRS - 1) * period_ns + 0.01)
      fail("row words were not driven on consecutive cycles");
  endtask

  // RESETS
  // A reset marks the frame in delivery only once that frame has delivered a word. A frame that a reset
  // cuts before its first word is not marked, so it must still come out as the case expects.
  function automatic bit frame_begun();
    return received_words > frame_first_word;
  endfunction

  task automatic pix_pin_fall();
    rst_pix_n = 1'b0;
    pix_fall_ns = $realtime;
    fab_edges_since_pix_reset = 0;
    pix_reset_seen = 1'b1;
    sticky = 0;
    sticky_unknown = 1'b0;
    if (frame_begun()) begin
      frame_reset = 1'b1;
      frame_pix_reset = 1'b1;
    end
  endtask

  task automatic fab_pin_fall();
    rst_fab_n = 1'b0;
    fab_fall_ns = $realtime;
    if (frame_begun()) begin
      frame_reset = 1'b1;
      frame_fab_reset = 1'b1;
    end
    // The second step lets the simulator finish an asynchronous reset that it carries through a gate
    // into the next time slot.
    fork
      begin
        #0.001;
        #0.001;
        if (rec_valid !== 1'b0)
          fail("rec_valid did not fall at once with rst_fab_n");
      end
    join_none
  endtask

  task automatic release_fab();
    rst_fab_n = 1'b1;
    fab_edges_since_fab_release = 0;
    fab_release_seen = 1'b1;
  endtask

  // A held stream may stretch its pulse to the next negative edge, never by a whole cycle.
  task automatic check_low_time(string pin, real low_ns, real minimum_ns, bit held);
    real longest_ns;

    longest_ns = minimum_ns + (held ? period_ns : 0.0) + 0.001;
    if (low_ns < minimum_ns - 0.001 || low_ns > longest_ns)
      fail($sformatf("%s was low for %0.3f ns, not the minimum pin low time of %0.3f ns", pin, low_ns, minimum_ns));
    minimum_pulses++;
  endtask

  // Every pulse has the minimum pin low time of the record port's Resets section: one clk_pix cycle for
  // rst_pix_n and one clk_fab cycle for rst_fab_n, alone or together. Phase p delays the pulse by p eighths
  // of a clk_fab period. With both pins, stagger s > 0 lets rst_fab_n fall s eighths of a clk_pix period
  // after rst_pix_n, and s < 0 lets rst_pix_n fall -s eighths of a clk_fab period after rst_fab_n, so the
  // two pulses overlap by at least an eighth of a period. A held stream releases rst_pix_n at a negative
  // edge, so its next word is sampled on the second rising edge after the release.
  task automatic pulse_reset(int which, int phase, int stagger, bit hold_stream);
    real pix_rise_ns;
    real fab_rise_ns;

    #(phase * FAB_PERIOD_NS / 8.0);
    $display("reset %0s at %0.1f ns, phase %0d, stagger %0d", which == 1 ? "rst_pix_n" : which == 2 ? "rst_fab_n" :
             "both", $realtime, phase, stagger);
    fork
      begin
        if (which != 2) begin
          if (which == 3 && stagger < 0)
            #(-stagger * FAB_PERIOD_NS / 8.0);
          pix_pin_fall();
          if (hold_stream) begin
            #(period_ns - 0.001);
            @(negedge clk_pix);
          end else begin
            #(period_ns);
          end
          rst_pix_n = 1'b1;
          pix_rise_ns = $realtime;
          check_low_time("rst_pix_n", pix_rise_ns - pix_fall_ns, period_ns, hold_stream);
        end
      end
      begin
        if (which != 1) begin
          if (which == 3 && stagger > 0)
            #(stagger * period_ns / 8.0);
          fab_pin_fall();
          #(FAB_PERIOD_NS);
          release_fab();
          fab_rise_ns = $realtime;
          check_low_time("rst_fab_n", fab_rise_ns - fab_fall_ns, FAB_PERIOD_NS, 1'b0);
        end
      end
    join
    if (which == 3 && !(pix_fall_ns < fab_rise_ns && fab_fall_ns < pix_rise_ns))
      fail("the two reset pulses did not overlap");
  endtask

  // Long resets in vertical blanking, with the stream idle: rst_pix_n stays low for pix_cycles and rst_fab_n
  // for fab_cycles clk_pix cycles, both from the same negative edge. No frame is open, so none is hit.
  task automatic hold_reset(int which, int pix_cycles, int fab_cycles);
    int cycles;

    cycles = (pix_cycles > fab_cycles) ? pix_cycles : fab_cycles;
    $display("reset %0s held at %0.1f ns, %0d and %0d cycles", which == 1 ? "rst_pix_n" : which == 2 ? "rst_fab_n" :
             "both", $realtime, pix_cycles, fab_cycles);
    drive_word(1'b0, 1'b0, 1'b0, 24'h0);
    if (word_index != 0 || buffered != 0)
      fail($sformatf("a held reset came while frame %0d was still being delivered", frame_index));
    if (which != 2) begin
      rst_pix_n = 1'b0;
      fab_edges_since_pix_reset = 0;
      pix_reset_seen = 1'b1;
      sticky = 0;
      sticky_unknown = 1'b0;
    end
    if (which != 1)
      rst_fab_n = 1'b0;
    // The second step lets the simulator finish an asynchronous reset that it carries through a gate
    // into the next time slot.
    #0.001;
    #0.001;
    if (which != 1 && rec_valid !== 1'b0)
      fail("rec_valid did not fall at once with rst_fab_n");
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      drive_word(1'b0, 1'b0, 1'b0, 24'h0);
      if (which != 2 && cycle == pix_cycles)
        rst_pix_n = 1'b1;
      if (which != 1 && cycle == fab_cycles)
        release_fab();
    end
  endtask

  // BIST
  function automatic int bist_address_bits(int macro);
    return macro <= 7 ? 10 : macro <= 9 ? 8 : 9;
  endfunction

  function automatic logic [31:0] bist_pattern(int macro, int address, int pass);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (macro * 1031 + address + 1) ^ {macro[3:0], 28'h0} ^ (pass * 32'h5A5A_A5A5);
    return value;
  endfunction

  task automatic bist_request(bit write, bit read, int macro, int address, logic [31:0] data);
    @(negedge clk_pix);
    bist_select = macro[3:0];
    bist_addr = address[9:0];
    bist_wdata = data;
    bist_write = write;
    bist_read = read;
  endtask

  task automatic bist_quiet();
    @(negedge clk_pix);
    bist_write = 1'b0;
    bist_read = 1'b0;
    bist_select = 4'hF;
    bist_addr = 10'h0;
    bist_wdata = 32'h0;
  endtask

  // Reads are checked in their cycle n + 5 by a parallel process fed from this queue.
  logic [31:0] bist_expect_queue [$];
  int bist_read_cycle_queue [$];
  string bist_where_queue [$];
  string bist_where;
  int bist_reads;
  int bist_held_checks;
  bit bist_active;

  // Between reads bist_rdata holds the word of the last read (zero before the first), so writes and
  // ignored requests must leave it alone.
  task automatic bist_check_reads();
    int cycle;
    logic [31:0] last_read;
    cycle = 0;
    last_read = 32'h0;
    while (bist_active) begin
      @(negedge clk_pix);
      cycle++;
      while (bist_read_cycle_queue.size() > 0 && bist_read_cycle_queue[0] + 5 == cycle) begin
        if (bist_rdata !== bist_expect_queue[0])
          fail($sformatf("BIST read data %h, expected %h%s", bist_rdata, bist_expect_queue[0],
                         bist_where_queue[0]));
        last_read = bist_expect_queue[0];
        bist_reads++;
        void'(bist_read_cycle_queue.pop_front());
        void'(bist_expect_queue.pop_front());
        void'(bist_where_queue.pop_front());
      end
      if (bist_rdata !== last_read) begin
        fail($sformatf("bist_rdata %h in cycle %0d, expected the last read's %h", bist_rdata, cycle, last_read));
      end
      bist_held_checks++;
    end
  endtask

  int bist_cycle;

  task automatic bist_step(bit write, bit read, int macro, int address, logic [31:0] data, logic [31:0] expected);
    bist_request(write, read, macro, address, data);
    bist_cycle++;
    if (read) begin
      bist_read_cycle_queue.push_back(bist_cycle);
      bist_expect_queue.push_back(expected);
      bist_where_queue.push_back(bist_where);
    end
  endtask

  // LINK LISTS THROUGH BIST
  // The fill writes every word of LINK0 and LINK1 from the case's table. The check comes after the case's
  // last frame and reads every word back against the model's link lists, so a word that the contour
  // writer put at another address than BIST reads shows. Both keep the minimum spacing of the BIST port
  // section: bist_enable four cycles after both pins fell, requests from the next cycle, bist_enable
  // low in the cycle after the last request, and the pins released six cycles after that.
  int link_reads;

  task automatic bist_link_lists(bit check);
    int macro;
    int index;
    int reads_before;

    if (check)
      wait_frames(frame_total, 20000);
    $display("BIST %0s of LINK0 and LINK1 at %0.1f ns", check ? "check" : "fill", $realtime);
    @(negedge clk_pix);
    pix_pin_fall();
    fab_pin_fall();
    repeat (4) @(negedge clk_pix);
    bist_enable = 1'b1;

    bist_cycle = 0;
    bist_active = 1'b1;
    reads_before = bist_reads;
    fork
      bist_check_reads();
    join_none
    for (int bank = 0; bank < 2; bank++) begin
      macro = 8 + bank;
      for (int address = 0; address < LINK_WORDS; address++) begin
        index = (check ? 2 * LINK_WORDS : 0) + bank * LINK_WORDS + address;
        bist_where = $sformatf(" at LINK%0d address %0d", bank, address);
        if (check)
          bist_step(1'b0, 1'b1, macro, address, 32'h0, link_table[index]);
        else
          bist_step(1'b1, 1'b0, macro, address, link_table[index], 32'h0);
      end
    end
    bist_where = "";

    bist_quiet();
    bist_enable = 1'b0;
    bist_cycle++;
    repeat (5) begin
      bist_quiet();
      bist_cycle++;
    end
    if (bist_read_cycle_queue.size() != 0)
      fail($sformatf("%0d BIST reads were not checked", bist_read_cycle_queue.size()));
    bist_active = 1'b0;
    if (check)
      link_reads += bist_reads - reads_before;

    // The pins rise just after the falling edge, so that the checker's last look at bist_rdata comes first.
    @(negedge clk_pix);
    #0.001;
    rst_pix_n = 1'b1;
    release_fab();
    $display("BIST %0s done, %0d link words read back", check ? "check" : "fill", link_reads);
  endtask

  // Both resets are held through the whole sequence of the BIST port section.
  task automatic run_bist();
    int addresses [$];
    int bits;
    int limit;
    logic [31:0] stored [int];
    int key;
    int macro;

    $display("BIST of port A of all twelve macros");
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (5) @(negedge clk_pix);
    bist_enable = 1'b1;
    repeat (4) @(negedge clk_pix);

    bist_cycle = 0;
    bist_active = 1'b1;
    fork
      bist_check_reads();
    join_none

    // The second pass takes the macros in reverse order, and each pass ends by reading every written word
    // of every macro again, so that a write which also reached another macro shows.
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 12; step++) begin
        macro = (pass == 0) ? step : 11 - step;
        bits = bist_address_bits(macro);
        limit = 1 << bits;
        addresses.delete();
        addresses.push_back(0);
        addresses.push_back(limit - 1);
        for (int b = 0; b < bits; b++) begin
          addresses.push_back(1 << b);
          addresses.push_back((limit - 1) ^ (1 << b));
        end
        // Writes, a write-through, then reads of every written address.
        foreach (addresses[i]) begin
          key = macro * 1024 + addresses[i];
          stored[key] = bist_pattern(macro, addresses[i], pass);
          bist_step(1'b1, 1'b0, macro, addresses[i], stored[key], 32'h0);
        end
        key = macro * 1024 + 5;
        stored[key] = ~bist_pattern(macro, 5, pass);
        bist_step(1'b1, 1'b1, macro, 5, stored[key], stored[key]);
        bist_step(1'b0, 1'b1, macro, 5, 32'h0, stored[key]);
        // Address bits above the macro's size are not decoded.
        if (bits < 10)
          bist_step(1'b0, 1'b1, macro, limit + 1, 32'h0, stored[macro * 1024 + 1]);
        foreach (addresses[i])
          bist_step(1'b0, 1'b1, macro, addresses[i], 32'h0, stored[macro * 1024 + addresses[i]]);
      end
      // Select 12 to 15 and a request with bist_enable low reach no macro.
      bist_step(1'b1, 1'b0, 12 + pass, 0, 32'hDEAD_BEEF, 32'h0);
      bist_step(1'b0, 1'b1, 0, 0, 32'h0, stored[0]);
      foreach (stored[written])
        bist_step(1'b0, 1'b1, written / 1024, written % 1024, 32'h0, stored[written]);
    end
    repeat (8) begin
      bist_quiet();
      bist_cycle++;
    end
    if (bist_read_cycle_queue.size() != 0)
      fail($sformatf("%0d BIST reads were not checked", bist_read_cycle_queue.size()));
    bist_active = 1'b0;

    bist_enable = 1'b0;
    repeat (7) @(negedge clk_pix);
    pix_reset_seen = 1'b1;
    fab_edges_since_pix_reset = 0;
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    fab_edges_since_fab_release = 0;
    fab_release_seen = 1'b1;
    $display("BIST done: %0d reads checked, bist_rdata checked in %0d cycles", bist_reads, bist_held_checks);
  endtask

  // Random BIST requests with a reset pin high must be ignored, and bist_rdata must read zero.
  task automatic run_bist_noise();
    logic [31:0] noise;
    forever begin
      @(negedge clk_pix);
      if (reset_acted && (rst_pix_n || rst_fab_n) && bist_rdata !== 32'h0)
        fail($sformatf("bist_rdata %h with a reset pin high", bist_rdata));
      if (noise_on) begin
        noise = $urandom;
        bist_enable = noise[0];
        bist_write = noise[1];
        bist_read = noise[2];
        bist_select = noise[7:4];
        bist_addr = noise[17:8];
        bist_wdata = $urandom;
      end
    end
  endtask

  // RECORD PORT
  task automatic run_record_port();
    bit holding;
    logic [63:0] held;
    bit ready;
    logic [31:0] noise;

    holding = 1'b0;
    held = '0;
    forever begin
      @(negedge clk_fab);
      if (reset_acted) begin
        if (rec_valid !== 1'b0 && rec_valid !== 1'b1)
          fail("rec_valid is unknown");
        if (!rst_fab_n && rec_valid)
          fail("rec_valid high while rst_fab_n is low");
        if (pix_reset_seen && fab_edges_since_pix_reset >= 4 && (fab_edges_since_pix_reset <= 8 || !rst_pix_n) &&
            rec_valid)
          fail("rec_valid high more than four clk_fab cycles after rst_pix_n fell");
        if (fab_release_seen && fab_edges_since_fab_release <= 1 && rec_valid)
          fail("rec_valid high in the first cycle after rst_fab_n was released");
        if (holding && rst_fab_n && !(pix_reset_seen && fab_edges_since_pix_reset <= 8)) begin
          if (!rec_valid)
            fail("rec_valid withdrawn without a reset");
          else if (rec_data !== held)
            fail($sformatf("rec_data changed from %h to %h while rec_ready was low", held, rec_data));
        end
      end

      noise = $urandom;
      case (fabric_mode)
        FABRIC_STALL: ready = 1'b0;
        FABRIC_RANDOM: ready = noise[1:0] != 2'b00;
        default: ready = 1'b1;
      endcase

      holding = 1'b0;
      if (reset_acted && rec_valid === 1'b1) begin
        if (ready) begin
          if (^rec_data === 1'bx)
            fail("rec_data is unknown with rec_valid high");
          else
            take_word(rec_data);
        end else begin
          holding = 1'b1;
          held = rec_data;
        end
      end
      rec_ready = ready;
    end
  endtask

  // RECORD CHECKER
  task automatic start_frame();
    word_index = 0;
    frame_first_word = received_words;
    frame_records = 0;
    frame_reset = 1'b0;
    frame_pix_reset = 1'b0;
    frame_fab_reset = 1'b0;
    row_pointer = frame_index < frame_total ? frame_row_first[frame_index] : 0;
    buffered = 0;
    frame_delivered = 0;
    frame_dropped = 0;
    frame_lost_marker = 1'b0;
  endtask

  task automatic next_frame();
    frame_index++;
    start_frame();
  endtask

  function automatic string describe(logic [63:0] word);
    if (!word[63])
      return $sformatf("record x %0d y %0d angle %0d step %0d link %0d",
                       word[63:47], word[46:30], word[29:18], word[17:8], word[7:0]);
    if (!word[62])
      return $sformatf("row marker y %0d n %0d numbered %0d dropped %0d cut %0d low %h",
                       word[61:51], word[50:42], word[41:33], word[32:17], word[16], word[15:0]);
    return $sformatf("frame-end y %0d delivered %0d dropped %0d interrupted %0d short %0d lost %0d low %h",
                     word[61:51], word[50:31], word[30:11], word[10], word[9], word[8], word[7:0]);
  endfunction

  // A row marker carries the drops since the last written marker: the expected row's own cap drops plus
  // what the bench has counted since. After an interrupted frame that count is only bounded from below.
  function automatic logic [63:0] adjusted(logic [63:0] word, logic [63:0] expected);
    logic [63:0] result;
    int carried;

    result = expected;
    if (is_marker(expected) && !is_frame_end(expected)) begin
      carried = saturate(longint'(sticky) + expected[32:17], 16);
      result[32:17] = carried[15:0];
      if (sticky_unknown && is_marker(word) && !is_frame_end(word) && word[32:17] >= expected[32:17])
        result[32:17] = word[32:17];
    end
    return result;
  endfunction

  task automatic check_exact(logic [63:0] word, logic [63:0] expected);
    logic [63:0] wanted;
    logic [63:0] expected_end;

    wanted = adjusted(word, expected);
    if (is_marker(expected) && !is_frame_end(expected)) begin
      sticky = 0;
      sticky_unknown = 1'b0;
    end
    if (word !== wanted)
      fail($sformatf("frame %0d word %0d: got %s, expected %s", frame_index, word_index,
                     describe(word), describe(wanted)));
    // Drops are counted from the frame-end marker that arrived, which a lost record moves off its place.
    if (is_frame_end(word)) begin
      expected_end = expect_words[frame_base[frame_index] + frame_count[frame_index] - 1];
      overflow_records += int'(word[30:11]) - int'(expected_end[30:11]);
    end
  endtask

  task automatic lose_row(int row);
    sticky = saturate(longint'(sticky) + row_numbered[row] + row_capped[row], 16);
    frame_dropped += row_numbered[row] + row_capped[row] + 1;
    frame_lost_marker = 1'b1;
    lost_markers++;
  endtask

  // Cut rule: a row delivers a prefix of its records, then its marker; a row marker refused by the full
  // FIFO can only follow a row that delivered nothing.
  task automatic check_cut(logic [63:0] word);
    int last_row;
    int row;
    int delivered;
    int drops;
    logic [63:0] expected_end;

    last_row = frame_row_first[frame_index] + frame_rows[frame_index];
    if (!is_marker(word)) begin
      if (buffered >= 255)
        fail("more than 255 records before a row marker");
      else
        row_buffer[buffered++] = word;
      return;
    end

    if (!is_frame_end(word)) begin
      row = row_pointer;
      while (row < last_row && row_y[row] != marker_y(word))
        row++;
      if (row == last_row) begin
        fail($sformatf("frame %0d: unexpected %s", frame_index, describe(word)));
        return;
      end
      for (int r = row_pointer; r < row; r++)
        lose_row(r);
      delivered = buffered;
      for (int i = 0; i < delivered && i < row_numbered[row]; i++)
        if (row_buffer[i] !== expect_words[row_start[row] + i])
          fail($sformatf("row %0d record %0d: got %s, expected %s", row_y[row], i,
                         describe(row_buffer[i]), describe(expect_words[row_start[row] + i])));
      if (delivered > row_numbered[row])
        fail($sformatf("row %0d delivered %0d of %0d records", row_y[row], delivered, row_numbered[row]));
      drops = row_capped[row] + row_numbered[row] - delivered;
      sticky = saturate(longint'(sticky) + drops, 16);
      if (delivered < row_numbered[row]) begin
        cut_rows++;
        cut_records += row_numbered[row] - delivered;
      end
      // A record is refused only with fewer than three entries free, so the first cut after a stall
      // follows at least 510 words that the FIFO held.
      if (word[16] && stall_cut_pending) begin
        $display("first cut behind the stall after %0d words", received_words - stall_start_words);
        if (received_words - stall_start_words < FIFO_FULL_WORDS)
          fail($sformatf("row %0d was cut after %0d words behind the stall, fewer than a full FIFO's %0d",
                         row_y[row], received_words - stall_start_words, FIFO_FULL_WORDS));
        stall_cut_pending = 1'b0;
      end
      if (word[50:42] != delivered[8:0] || word[41:33] != row_numbered[row][8:0] ||
          word[16] != (delivered < row_numbered[row]) || word[15:0] != 16'h0 ||
          (sticky_unknown ? word[32:17] < sticky[15:0] : word[32:17] != sticky[15:0]))
        fail($sformatf("row %0d after %0d records: got %s, expected n %0d numbered %0d dropped %0d cut %0d",
                       row_y[row], delivered, describe(word), delivered, row_numbered[row], sticky,
                       delivered < row_numbered[row]));
      sticky = 0;
      sticky_unknown = 1'b0;
      frame_delivered += delivered;
      frame_dropped += drops;
      buffered = 0;
      row_pointer = row + 1;
      return;
    end

    if (buffered != 0)
      fail($sformatf("frame %0d: %0d records without a row marker", frame_index, buffered));
    for (int r = row_pointer; r < last_row; r++)
      lose_row(r);
    expected_end = expect_words[frame_base[frame_index] + frame_count[frame_index] - 1];
    if (word[61:51] != expected_end[61:51] || word[50:31] != frame_delivered[19:0] ||
        word[30:11] != frame_dropped[19:0] || word[10] || word[9] != expected_end[9] ||
        word[8] != frame_lost_marker || word[7:0] != 8'h0)
      fail($sformatf("frame %0d: got %s, expected y %0d delivered %0d dropped %0d short %0d lost %0d",
                     frame_index, describe(word), expected_end[61:51], frame_delivered, frame_dropped,
                     expected_end[9], frame_lost_marker));
    overflow_records += frame_dropped - int'(expected_end[30:11]);
    next_frame();
  endtask

  // A frame hit by a reset delivers an exact prefix until the reset; rst_fab_n alone then gives its
  // frame-end marker with the interrupted bit, a reset of rst_pix_n gives nothing more.
  function automatic bit prefix_allowed();
    if (!frame_reset)
      return 1'b1;
    if (frame_fab_reset)
      return 1'b0;
    return fab_edges_since_pix_reset <= 4;
  endfunction

  task automatic check_reset_frame(logic [63:0] word, output bit again);
    logic [63:0] expected;
    logic [63:0] expected_end;
    int expected_total;

    again = 1'b0;
    expected = expect_words[frame_base[frame_index] + word_index];
    expected_end = expect_words[frame_base[frame_index] + frame_count[frame_index] - 1];
    if (prefix_allowed() && !is_frame_end(expected) && word === adjusted(word, expected)) begin
      check_exact(word, expected);
      if (!word[63])
        frame_records++;
      word_index++;
      return;
    end
    if (!frame_reset) begin
      fail($sformatf("frame %0d word %0d before its reset: got %s, expected %s", frame_index, word_index,
                     describe(word), describe(expected)));
      word_index++;
      return;
    end

    if (is_frame_end(word) && word[10] && !frame_pix_reset) begin
      expected_total = int'(expected_end[50:31]) + int'(expected_end[30:11]);
      if (word[61:51] != expected_end[61:51] || word[9] != expected_end[9] || word[7:0] != 8'h0 ||
          word[50:31] < frame_records || word[50:31] > expected_end[50:31] ||
          int'(word[50:31]) + int'(word[30:11]) < expected_total)
        fail($sformatf("interrupted frame %0d: got %s, frame %s, %0d records received", frame_index,
                       describe(word), describe(expected_end), frame_records));
      interrupted_frames++;
      sticky_unknown = 1'b1;
      next_frame();
      return;
    end
    if (frame_pix_reset) begin
      interrupted_frames++;
      next_frame();
      again = 1'b1;
      return;
    end
    fail($sformatf("frame %0d after rst_fab_n: got %s, expected its interrupted frame-end marker",
                   frame_index, describe(word)));
  endtask

  task automatic take_word(logic [63:0] word);
    bit again;
    received_words++;
    if (!word[63])
      received_records++;
    again = 1'b1;
    while (again) begin
      again = 1'b0;
      if (frame_index >= frame_total) begin
        fail($sformatf("unexpected word after the last frame: %s", describe(word)));
        return;
      end
      case (frame_mode[frame_index])
        CHECK_CUT: check_cut(word);
        CHECK_RESET: check_reset_frame(word, again);
        default: begin
          if (frame_reset && frame_pix_reset)
            fail($sformatf("frame %0d was hit by a reset that the case does not plan", frame_index));
          check_exact(word, expect_words[frame_base[frame_index] + word_index]);
          word_index++;
          if (is_frame_end(word) || word_index >= frame_count[frame_index])
            next_frame();
        end
      endcase
    end
  endtask

  // Fabric and reset events act a number of clk_pix cycles after their place in the program, so they can
  // fall in the middle of a row.
  // The event word is the task's own copy, because the program moves on before the event acts.
  task automatic spawn_event(logic [31:0] event_word);
    fork
      begin
        if (event_word[31:28] == OP_FABRIC) begin
          repeat (int'(event_word[27:12])) @(negedge clk_pix);
          fabric_mode = int'(event_word[1:0]);
          if (fabric_mode == FABRIC_STALL) begin
            stall_start_words = received_words;
            stall_cut_pending = 1'b1;
          end
          $display("fabric %0s at %0.1f ns", fabric_mode == FABRIC_STALL ? "stalled" :
                   fabric_mode == FABRIC_RANDOM ? "random" : "ready", $realtime);
        end else begin
          repeat (int'(event_word[15:0])) @(negedge clk_pix);
          pulse_reset(int'(event_word[25:24]), int'(event_word[23:20]), int'($signed(event_word[19:16])), 1'b0);
        end
      end
    join_none
  endtask

  // PROGRAM
  task automatic run_program();
    logic [31:0] command;
    int pc;

    pc = 0;
    cycles_at_start = pix_cycles;
    forever begin
      command = program_words[pc];
      pc++;
      case (command[31:28])
        OP_IDLE: drive_idle(int'(command[27:0]));
        OP_WORD: drive_word(1'b1, command[26], command[25], command[23:0]);
        OP_ROW: drive_row(command);
        OP_FABRIC: spawn_event(command);
        OP_RESET: begin
          if (command[27])
            pulse_reset(int'(command[25:24]), int'(command[23:20]), int'($signed(command[19:16])), 1'b1);
          else
            spawn_event(command);
        end
        OP_BIST: begin
          case (command[27:24])
            BIST_ALL: run_bist();
            BIST_LINK_FILL: bist_link_lists(1'b0);
            BIST_LINK_CHECK: bist_link_lists(1'b1);
            default: fail($sformatf("unknown BIST operation %h at %0d", command, pc - 1));
          endcase
        end
        OP_HOLD: hold_reset(int'(command[25:24]), int'(command[23:12]), int'(command[11:0]));
        OP_NOISE: noise_on = command[0];
        OP_END: break;
        default: begin
          fail($sformatf("unknown program word %h at %0d", command, pc - 1));
          break;
        end
      endcase
    end
    noise_on = 1'b0;
    cycles_at_end = pix_cycles;
  endtask

  task automatic wait_frames(int frames, int limit);
    int waited;
    waited = 0;
    while (frame_index < frames && waited < limit) begin
      @(negedge clk_fab);
      waited++;
    end
    if (frame_index < frames)
      fail($sformatf("only %0d of %0d frames arrived within %0d clk_fab cycles", frame_index, frames, limit));
  endtask

  // WATCHDOG
  task automatic watchdog(real limit_ns);
    #(limit_ns);
    fail($sformatf("watchdog: %0d of %0d frames checked at %0.1f ns", frame_index, frame_total, $realtime));
    $display("BENCH FAIL");
    $error("the watchdog ended the run");
    $finish;
  endtask

  // MAIN
  initial begin
    real fab_phase_ns;
    real limit_ns;
    longint program_cycles;
    string cases_root;
    string power_up;
    int link_checks;

    // Every bench variable is set here, so random start values never reach a check.
    clk_pix = 1'b0;
    clk_fab = 1'b0;
    rst_pix_n = 1'b1;
    rst_fab_n = 1'b1;
    pix_valid = 1'b0;
    pix_frame_start = 1'b0;
    pix_row_start = 1'b0;
    pix_data = 24'h0;
    rec_ready = 1'b0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0;
    bist_enable = 1'b0;
    bist_select = 4'hF;
    bist_addr = 10'h0;
    bist_wdata = 32'h0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    pass_in_data = '0;
    pass_in_byte_enable = '0;
    pass_in_valid = 1'b0;
    errors = 0;
    reset_acted = 1'b0;
    noise_on = 1'b0;
    fabric_mode = FABRIC_READY;
    pix_cycles = 0;
    cycles_at_start = 0;
    cycles_at_end = 0;
    row_pixels = 0;
    row_time_ns = 0.0;
    pass_checks = 0;
    fab_edges_since_pix_reset = 0;
    fab_edges_since_fab_release = 0;
    pix_reset_seen = 1'b0;
    fab_release_seen = 1'b0;
    pix_fall_ns = 0.0;
    fab_fall_ns = 0.0;
    minimum_pulses = 0;
    link_reads = 0;
    bist_where = "";
    frame_index = 0;
    received_words = 0;
    received_records = 0;
    sticky = 0;
    sticky_unknown = 1'b0;
    cut_rows = 0;
    cut_records = 0;
    lost_markers = 0;
    interrupted_frames = 0;
    overflow_records = 0;
    stall_start_words = 0;
    stall_cut_pending = 1'b0;
    bist_reads = 0;
    bist_held_checks = 0;
    bist_cycle = 0;
    bist_active = 1'b0;
    start_frame();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.928;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("fab_phase_ns=%f", fab_phase_ns))
      fab_phase_ns = 1.7;
    if (!$value$plusargs("cases=%s", cases_root))
      cases_root = "tests/cases";
    if (!$value$plusargs("power_up=%s", power_up))
      power_up = "long";
    void'($urandom(seed));
    case_dir = {cases_root, "/", test_name};
    load_case();

    program_cycles = 0;
    link_checks = 0;
    for (int i = 0; i < PROGRAM_WORDS && program_words[i][31:28] != OP_END; i++) begin
      if (program_words[i][31:28] == OP_BIST && program_words[i][27:24] == BIST_LINK_CHECK)
        link_checks++;
      case (program_words[i][31:28])
        OP_IDLE: program_cycles += program_words[i][27:0];
        OP_ROW: program_cycles += PAIRS;
        OP_BIST: program_cycles += 3000;
        OP_HOLD: program_cycles += 8192;
        default: program_cycles += 1;
      endcase
    end
    limit_ns = (program_cycles + 20000) * period_ns + 40000.0 * FAB_PERIOD_NS;
    $display("test %s: clk_pix %0.3f ns, clk_fab %0.3f ns, %0d program cycles", test_name, period_ns,
             FAB_PERIOD_NS, program_cycles);

    fork
      run_clock_pix();
      run_clock_fab(fab_phase_ns);
      count_edges();
      run_pass_through();
      run_record_port();
      run_bist_noise();
      watchdog(limit_ns);
    join_none

    // Power-up: both pins low together for one cycle of each clock. With +power_up=minimum each pin
    // rises after exactly one cycle of its own clock, from the same instant.
    #1;
    rst_pix_n = 1'b0;
    rst_fab_n = 1'b0;
    if (power_up == "minimum") begin
      pix_fall_ns = $realtime;
      fab_fall_ns = $realtime;
      fork
        begin
          #(period_ns);
          rst_pix_n = 1'b1;
          check_low_time("rst_pix_n", $realtime - pix_fall_ns, period_ns, 1'b0);
        end
        begin
          #(FAB_PERIOD_NS);
          release_fab();
          check_low_time("rst_fab_n", $realtime - fab_fall_ns, FAB_PERIOD_NS, 1'b0);
        end
      join
      @(negedge clk_pix);
      reset_acted = 1'b1;
    end else begin
      #(FAB_PERIOD_NS > period_ns ? FAB_PERIOD_NS : period_ns);
      @(negedge clk_pix);
      reset_acted = 1'b1;
      rst_pix_n = 1'b1;
      rst_fab_n = 1'b1;
      fab_release_seen = 1'b1;
      fab_edges_since_fab_release = 0;
    end

    run_program();
    wait_frames(frame_total, 20000);
    repeat (200) @(negedge clk_fab);

    // RESULTS
    if (frame_index < frame_total)
      overflow_records += expect_total - received_words;
    $display("checked %0d words in %0d of %0d frames, %0d records; %0d pass-through cycles", received_words,
             frame_index, frame_total, received_records, pass_checks);
    $display("cut rows %0d, cut records %0d, lost row markers %0d, interrupted frames %0d", cut_rows,
             cut_records, lost_markers, interrupted_frames);
    $display("reset pulses at the minimum pin low time: %0d", minimum_pulses);
    $display("FIGURE cycles %0d", cycles_at_end - cycles_at_start);
    // The pass-through is compared at every falling edge but the first.
    if (pass_checks + 2 < pix_cycles)
      fail($sformatf("the pass-through was compared in only %0d of %0d cycles", pass_checks, pix_cycles));
    if (link_reads != link_checks * 2 * LINK_WORDS)
      fail($sformatf("%0d link words were read back through BIST, the case plans %0d", link_reads,
                     link_checks * 2 * LINK_WORDS));
    if (test_name == "workload") begin
      $display("FIGURE pixel_rate_mpps %0.1f", row_pixels * 1000.0 / row_time_ns);
      $display("FIGURE record_overflows %0d", overflow_records);
    end
    if (test_name == "stall" || test_name == "bist") begin
      if (cut_rows == 0)
        fail("the stall never filled the FIFO");
      if (test_name == "bist" && received_words < 600)
        fail($sformatf("only %0d words passed the FIFO, fewer than its 512 addresses", received_words));
    end
    if (test_name == "workload" && overflow_records != 0)
      fail($sformatf("%0d records lost to a full FIFO", overflow_records));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("the bench found %0d errors", errors);
    end
    $finish;
  end

endmodule
