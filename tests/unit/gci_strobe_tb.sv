// Strobe near the end of a bin, core unit testbench
`timescale 1ns/1ps

module gci_strobe_tb;
  parameter int LANES = 8;
  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam int LAST_LANE = 63 - LANES * (PASSES - 1);
  localparam int MAX_EPOCHS = 512;
  localparam int MAX_ROWS = 128;
  localparam int FILL_SEARCHES = 39;
  localparam int QUIET_GAP = 360;
  localparam int LATE_SUMS = 40;
  localparam int ATTEMPTS = 3;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] link_data = 8'd0;
  logic       link_valid = 1'b0;
  logic       link_frame = 1'b0;
  logic       link_strobe = 1'b0;
  wire  [7:0] out_data;
  wire        out_valid;
  wire        out_last;
  wire        out_irq;
  logic       out_ready = 1'b1;
  logic       ring_clk = 1'b0;
  logic       ring_sdi = 1'b0;
  logic       ring_load = 1'b0;
  wire        ring_sdo;
  wire        tap_tdo;
  wire        tap_tdo_en;
  wire  [3:0] scan_out;

  // Hold the TAP in reset, so that no BIST request reaches the core
  gci_core #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .link_data(link_data), .link_valid(link_valid), .link_frame(link_frame),
    .link_strobe(link_strobe), .out_data(out_data), .out_valid(out_valid), .out_last(out_last),
    .out_irq(out_irq), .out_ready(out_ready), .ring_clk(ring_clk), .ring_sdi(ring_sdi), .ring_load(ring_load),
    .ring_sdo(ring_sdo), .tap_tck(1'b0), .tap_tms(1'b1), .tap_tdi(1'b0), .tap_trst_n(1'b0),
    .tap_tdo(tap_tdo), .tap_tdo_en(tap_tdo_en), .scan_en(1'b0), .scan_mode(1'b0), .scan_in(4'd0),
    .scan_out(scan_out)
  );

  always #4.8875 clk = ~clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60) $display("ERROR %0t: %s", $time, message);
  endfunction

  // Vectors
  string       folder;
  logic [63:0] info [5];
  logic [23:0] sums [MAX_EPOCHS * 3];
  logic [63:0] expected [MAX_EPOCHS * 7];
  logic [31:0] outcome [MAX_ROWS];
  int epochs = 0;
  int rows = 0;
  int bin_total = 0;

  // Bin, offset and counter step of each search that ended at a target offset
  int searches_started = 0;
  int search_bin [MAX_EPOCHS];
  int search_offset [MAX_EPOCHS];
  int search_step [MAX_EPOCHS];
  string missed_targets [$];

  // Core cycles, strobes at the sequencer and lane results
  int cycle = 0;
  int strobes_seen = 0;
  int strobe_cycle [MAX_EPOCHS + 2];
  int overruns_at_strobe [MAX_EPOCHS + 3];
  int last_result [256];
  int first_of_last_pass [256];

  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (dut.u_sequencer.strobe) begin
        strobe_cycle[strobes_seen] = cycle;
        overruns_at_strobe[strobes_seen] = int'(dut.u_sequencer.search_overruns);
        strobes_seen++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (dut.result_valid[lane] && dut.result_active[lane]) begin
          int hypothesis;
          int bin_number;
          hypothesis = int'(dut.result_hypothesis[6*lane +: 6]);
          bin_number = int'(dut.result_bin[8*lane +: 8]);
          if (hypothesis == 63) last_result[bin_number] = cycle;
          if (hypothesis == LANES * (PASSES - 1)) first_of_last_pass[bin_number] = cycle;
        end
      end
    end
  end

  task automatic forget_results();
    for (int b = 0; b < 256; b++) begin
      last_result[b] = -1;
      first_of_last_pass[b] = -1;
    end
  endtask

  // Cycle of a bin's last lane result
  // A strobe before that result may stop the lanes first, and the cycle then follows from the first result of the
  // last pass and the lane stagger.
  function automatic int reference_cycle(int bin_number, output bit found);
    found = 1'b1;
    if (last_result[bin_number] >= 0) begin
      if (first_of_last_pass[bin_number] >= 0 && last_result[bin_number] - first_of_last_pass[bin_number] != LAST_LANE)
        fail($sformatf("bin %0d: last pass results %0d cycles apart, expected %0d", bin_number,
                       last_result[bin_number] - first_of_last_pass[bin_number], LAST_LANE));
      return last_result[bin_number];
    end
    if (first_of_last_pass[bin_number] >= 0) return first_of_last_pass[bin_number] + LAST_LANE;
    found = 1'b0;
    return 0;
  endfunction

  // Link driver
  int link_cycles = 0;
  int strobe_link = 0;
  int epoch = 0;
  int late_from = 0;
  int late_count = 0;

  task automatic link_cycle(bit strobe, bit valid, bit frame, logic [7:0] data);
    @(posedge dut.link_clk);
    #5;
    link_strobe = strobe;
    link_valid = valid;
    link_frame = frame;
    link_data = valid ? data : 8'd0;
    link_cycles++;
  endtask

  task automatic send_sum(int index);
    logic [23:0] word;
    word = sums[index];
    link_cycle(0, 1, 1, word[7:0]);
    link_cycle(0, 1, 0, word[15:8]);
    link_cycle(0, 1, 0, word[23:16]);
  endtask

  // Send idle cycles up to a link cycle, with the late sums of the sub-epoch inside the search
  task automatic idle_until(int target);
    while (link_cycles < target) begin
      if (late_count > 0 && link_cycles - strobe_link >= LATE_SUMS && link_cycles + 3 <= target) begin
        send_sum(late_from);
        late_from++;
        late_count--;
      end else begin
        link_cycle(0, 0, 0, 0);
      end
    end
    if (late_count > 0) fail("late sums left over at a strobe");
  endtask

  // Strobe in a given link cycle, then the next sub-epoch's sums, the first few at once
  // Each write inside the commit delays the commit and the search by one core cycle, which sets the phase of the
  // search against the link clock.
  task automatic strobe_at(int target, int early);
    if (epoch >= epochs) begin
      fail("sub-epochs of the vectors used up");
      finish_run();
    end
    idle_until(target - 1);
    if (link_cycles != target - 1) fail($sformatf("strobe due in link cycle %0d is late", target));
    link_cycle(1, 0, 0, 0);
    strobe_link = link_cycles;
    for (int b = 0; b < early; b++) send_sum(3 * epoch + b);
    link_cycle(0, 0, 0, 0);
    late_from = 3 * epoch + early;
    late_count = bin_total - early;
    epoch++;
  endtask

  // Configuration ring
  task automatic ring_write(logic [63:0] cfg);
    logic [95:0] frame;
    frame = {32'd0, cfg};
    for (int n = 0; n < 96; n++) begin
      ring_sdi = frame[n];
      #40 ring_clk = 1;
      #50 ring_clk = 0;
      #10;
    end
    ring_load = 1;
    #40 ring_clk = 1;
    #50 ring_clk = 0;
    #10 ring_load = 0;
    for (int n = 0; n < 4; n++) begin
      #50 ring_clk = 1;
      #50 ring_clk = 0;
    end
  endtask

  // Result stream, kept by search number
  logic [63:0] received [MAX_EPOCHS][$];
  bit          arrived [MAX_EPOCHS];
  logic [63:0] stream_word;
  logic [63:0] stream_words [$];
  int stream_bytes = 0;

  always @(posedge dut.link_clk) begin
    if (rst_n && out_valid && out_ready) begin
      stream_word = {stream_word[55:0], out_data};
      stream_bytes++;
      if (stream_bytes % 8 == 0) stream_words.push_back(stream_word);
      if (out_last) begin
        int number;
        if (stream_bytes % 8 != 0 || stream_words.size() == 0) begin
          fail($sformatf("buffer of %0d bytes", stream_bytes));
        end else begin
          number = int'(stream_words[0][31:0]);
          if (number >= MAX_EPOCHS || arrived[number]) begin
            fail($sformatf("buffer with search number %0d", number));
          end else begin
            received[number] = stream_words;
            arrived[number] = 1'b1;
          end
        end
        stream_words.delete();
        stream_bytes = 0;
      end
    end
  end

  // Expected outcome of a strobe at an offset from a bin's last lane result
  function automatic int find_row(int bin_number, int offset);
    for (int row = 0; row < rows; row++) begin
      if (int'(outcome[row][31:24]) == bin_number && int'($signed(outcome[row][23:16])) == offset) return row;
    end
    return -1;
  endfunction

  function automatic string describe(int number);
    if (search_bin[number] < 0) return "";
    return $sformatf(" (offset %0d from bin %0d)", search_offset[number], search_bin[number]);
  endfunction

  // Compare a received buffer and counter step with the model, and list the offsets that fail
  int checked = 0;
  int checked_incomplete = 0;
  string failing_offsets [256];

  task automatic check_buffer(int number);
    int errors_before;
    int bin_number;
    errors_before = errors;
    check_words(number);
    bin_number = search_bin[number];
    if (errors != errors_before && bin_number >= 0)
      failing_offsets[bin_number] = {failing_offsets[bin_number], $sformatf(" %0d", search_offset[number])};
  endtask

  task automatic check_words(int number);
    logic [63:0] header;
    int keep;
    int incomplete;
    int step;
    int row;
    if (!arrived[number]) begin
      fail($sformatf("search %0d%s: no buffer", number, describe(number)));
      return;
    end
    header = expected[7 * number];
    keep = bin_total;
    incomplete = 0;
    step = 0;
    if (search_bin[number] >= 0) begin
      row = find_row(search_bin[number], search_offset[number]);
      if (row < 0) begin
        fail($sformatf("search %0d%s: no expected outcome", number, describe(number)));
        return;
      end
      keep = int'(outcome[row][15:8]);
      incomplete = int'(outcome[row][7:4]);
      step = int'(outcome[row][3:0]);
      header[55:48] = 8'(keep);
      header[40] = incomplete[0];
    end
    if (search_step[number] != step)
      fail($sformatf("search %0d%s: search-overrun counter stepped by %0d, expected %0d", number, describe(number),
                     search_step[number], step));
    if (received[number].size() != 1 + 2 * keep) begin
      fail($sformatf("search %0d%s: %0d words, expected %0d (header %h, expected %h)", number, describe(number),
                     received[number].size(), 1 + 2 * keep, received[number][0], header));
    end else begin
      if (received[number][0] !== header)
        fail($sformatf("search %0d%s: header %h, expected %h", number, describe(number), received[number][0], header));
      for (int w = 1; w < 1 + 2 * keep; w++) begin
        if (received[number][w] !== expected[7 * number + w])
          fail($sformatf("search %0d%s: word %0d is %h, expected %h", number, describe(number), w,
                         received[number][w], expected[7 * number + w]));
      end
    end
    checked++;
    if (incomplete != 0) checked_incomplete++;
  endtask

  // Cycles from a search's strobe to the last lane result of each bin, by early sums
  int delay [4][3];
  bit delay_known [4][3];

  task automatic learn_delays(int strobe_index, int early);
    for (int b = 0; b < bin_total; b++) begin
      if (last_result[b] < 0) begin
        fail($sformatf("calibration: no result of h = 63 in bin %0d", b));
      end else begin
        int measured;
        measured = last_result[b] - strobe_cycle[strobe_index];
        if (delay_known[early][b] && delay[early][b] != measured)
          fail($sformatf("calibration: bin %0d ends %0d cycles after the strobe with %0d early sums, before %0d", b,
                         measured, early, delay[early][b]));
        delay[early][b] = measured;
        delay_known[early][b] = 1'b1;
      end
    end
  endtask

  task automatic finish_run();
    repeat (4000) @(posedge clk);
    if (strobes_seen != epoch) fail($sformatf("%0d strobes sent, %0d reached the sequencer", epoch, strobes_seen));

    // Counter steps, the last search's step being unknown
    overruns_at_strobe[strobes_seen] = int'(dut.u_sequencer.search_overruns);
    for (int n = 0; n + 1 < searches_started; n++)
      search_step[n] = overruns_at_strobe[n + 3 <= strobes_seen ? n + 3 : strobes_seen] - overruns_at_strobe[n + 2];
    for (int n = 0; n < searches_started; n++) check_buffer(n);

    $display("strobe bench: %0d searches, %0d buffers checked (%0d incomplete), search overruns %0d",
             searches_started, checked, checked_incomplete, dut.u_sequencer.search_overruns);
    for (int b = 0; b < bin_total; b++)
      if (failing_offsets[b] != "") $display("strobe bench: offsets from bin %0d that fail:%s", b, failing_offsets[b]);
    if (missed_targets.size() == 0) $display("strobe bench: every target offset hit");
    foreach (missed_targets[n]) $display("strobe bench: offset not hit: %s", missed_targets[n]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL, %0d errors", errors);
    $finish;
  endtask

  // Runs
  initial begin
    if (!$value$plusargs("strobe=%s", folder)) folder = "tests/strobe";
    info[1] = '0;
    $readmemh({folder, "/info.hex"}, info);
    if (info[1] !== 64'(LANES)) begin
      $display("ERROR: %s/info.hex is missing or not for %0d lanes", folder, LANES);
      $display("BENCH FAIL");
      $finish;
    end
    bin_total = int'(info[2]);
    epochs = int'(info[3]);
    rows = int'(info[4]);
    if (epochs > MAX_EPOCHS || rows > MAX_ROWS || bin_total != 3) begin
      $display("ERROR: the vectors do not fit the bench");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/sums.hex"}, sums, 0, 3 * epochs - 1);
    $readmemh({folder, "/expect.hex"}, expected, 0, 7 * epochs - 1);
    $readmemh({folder, "/outcome.hex"}, outcome, 0, rows - 1);
    $display("strobe bench: LANES=%0d, %0d bins, %0d sub-epochs, %0d targets from %s", LANES, bin_total, epochs, rows,
             folder);
    for (int n = 0; n < MAX_EPOCHS; n++) begin
      search_bin[n] = -1;
      search_step[n] = 0;
    end
    forget_results();

    // Reset, bank clear and configuration
    repeat (20) @(posedge clk);
    #1 rst_n = 1;
    for (int n = 0; n < 4; n++) begin
      #50 ring_clk = 1;
      #50 ring_clk = 0;
    end
    ring_write(info[0]);
    repeat (1100) @(posedge clk);

    // Fill the window with complete searches
    // The early sums cycle through 0 to 3, which puts each bin's end on every phase of the link clock.
    strobe_at(link_cycles + 1, 0);
    for (int n = 0; n < FILL_SEARCHES; n++) begin
      strobe_at(strobe_link + QUIET_GAP, n % 4);
      if (n > 0) learn_delays(n, (n - 1) % 4);
      forget_results();
      searches_started++;
    end
    $display("strobe bench: window filled with %0d complete searches", searches_started);
    for (int early = 0; early < 4; early++)
      $display("strobe bench: with %0d early sums the bins end %0d, %0d and %0d cycles after the strobe", early,
               delay[early][0], delay[early][1], delay[early][2]);

    // Each target: a search ended at the offset, then a complete search
    for (int target = 0; target < rows; target++) begin
      int bin_number;
      int offset;
      bit hit;
      bin_number = int'(outcome[target][31:24]);
      offset = int'($signed(outcome[target][23:16]));
      hit = 1'b0;
      for (int attempt = 0; attempt < ATTEMPTS && !hit; attempt++) begin
        int early;
        int number;
        int measured;
        bit found;

        // Pick the early sums that put the strobe on a link edge
        early = 0;
        for (int e = 0; e < 4; e++) if (((delay[e][bin_number] + offset) % 4 + 4) % 4 == 0) early = e;

        // Start the search, end it at the offset, and measure the offset
        strobe_at(strobe_link + QUIET_GAP, early);
        forget_results();
        number = searches_started;
        strobe_at(strobe_link + (delay[early][bin_number] + offset) / 4, 0);
        searches_started += 2;
        wait (strobes_seen > number + 2);
        repeat (12) @(posedge clk);
        measured = reference_cycle(bin_number, found);
        if (!found) begin
          fail($sformatf("search %0d: no lane result of the last pass of bin %0d", number, bin_number));
          continue;
        end
        measured = strobe_cycle[number + 2] - measured;
        search_bin[number] = bin_number;
        search_offset[number] = measured;
        hit = measured == offset;
        if (!hit) begin
          $display("strobe bench: search %0d, offset %0d from bin %0d measured %0d, steering", number, offset,
                   bin_number, measured);
          delay[early][bin_number] -= measured - offset;
        end
      end
      if (!hit) begin
        missed_targets.push_back($sformatf("%0d from bin %0d", offset, bin_number));
        fail($sformatf("offset %0d from bin %0d not hit in %0d attempts", offset, bin_number, ATTEMPTS));
      end
      if (target % 11 == 10) $display("strobe bench: %0d of %0d targets run", target + 1, rows);
    end

    // End the last search once it has completed
    strobe_at(strobe_link + QUIET_GAP, 0);
    searches_started++;
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    #50000000;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
