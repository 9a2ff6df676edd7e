// Sign tree unit testbench
`timescale 1ns/1ps

`ifndef GCI_TREE_LANES
`define GCI_TREE_LANES 8
`endif

module gci_sign_tree_tb;
  localparam int LANES = `GCI_TREE_LANES;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_RECORDS = 256;
  localparam int RESULT = 0;
  localparam int STOP = 1;
  localparam int FLUSH = 2;
  localparam int IDLE = 3;
  localparam int END = 4;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                flush = 1'b0;
  logic                stop = 1'b0;
  logic [LANES-1:0]    lane_result_valid = '0;
  logic [LANES*68-1:0] lane_result_sum_i = '0;
  logic [LANES*68-1:0] lane_result_sum_q = '0;
  logic [LANES*6-1:0]  lane_result_hypothesis = '0;
  logic [LANES-1:0]    lane_result_active = '0;
  logic [LANES*8-1:0]  lane_result_bin = '0;
  wire                 record_valid;
  wire  [7:0]          record_bin;
  wire  [5:0]          first_frequency;
  wire  [5:0]          second_frequency;
  wire  [2:0]          first_sign;
  wire  [2:0]          second_sign;
  wire  [17:0]         first_magnitude;
  wire  [17:0]         second_magnitude;
  wire  [24:0]         noise_sum;
  wire                 busy;

  gci_sign_tree #(.LANES(LANES)) dut (
    .clk(clk), .rst_n(rst_n), .flush(flush), .stop(stop), .lane_result_valid(lane_result_valid),
    .lane_result_sum_i(lane_result_sum_i), .lane_result_sum_q(lane_result_sum_q),
    .lane_result_hypothesis(lane_result_hypothesis), .lane_result_active(lane_result_active),
    .lane_result_bin(lane_result_bin), .record_valid(record_valid), .record_bin(record_bin),
    .first_frequency(first_frequency), .second_frequency(second_frequency), .first_sign(first_sign),
    .second_sign(second_sign), .first_magnitude(first_magnitude), .second_magnitude(second_magnitude),
    .noise_sum(noise_sum), .busy(busy)
  );

  // Clock at the sign-off period
  real period_ns = 9.775;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Vectors
  string       folder;
  logic [31:0]  info [4];
  logic [223:0] events [MAX_EVENTS];
  logic [191:0] expected [MAX_RECORDS];
  int event_count = 0;
  int record_count = 0;
  int end_cycle = 0;

  int errors = 0;
  int cycle = 0;
  int next_event = 0;
  int next_record = 0;
  int records_seen = 0;
  int stops = 0;
  int flushes = 0;
  int idles = 0;

  // Print every error but the busy flag's, whose first five tell the story
  int busy_errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors - busy_errors <= 100) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic fail_busy(string message);
    busy_errors++;
    errors++;
    if (busy_errors <= 5) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int expected_bin(int index);
    return int'(expected[index][127:120]);
  endfunction

  // Apply the events of one cycle
  task automatic apply_events();
    lane_result_valid = '0;
    stop = 1'b0;
    flush = 1'b0;
    while (next_event < event_count && int'(events[next_event][223:200]) == cycle) begin
      logic [223:0] word;
      int kind;
      int lane;
      word = events[next_event];
      kind = int'(word[199:196]);
      lane = int'(word[195:192]);
      case (kind)
        RESULT: begin
          lane_result_valid[lane] = 1'b1;
          lane_result_active[lane] = word[188];
          lane_result_hypothesis[6*lane +: 6] = word[185:180];
          lane_result_bin[8*lane +: 8] = word[179:172];
          for (int k = 0; k < 4; k++) begin
            lane_result_sum_i[68*lane + 17*k +: 17] = word[80 + 20*k +: 17];
            lane_result_sum_q[68*lane + 17*k +: 17] = word[20*k +: 17];
          end
        end
        STOP: begin
          stop = 1'b1;
          stops++;
          $display("tree bench: stop at cycle %0d", cycle);
        end
        FLUSH: begin
          flush = 1'b1;
          flushes++;
          $display("tree bench: flush at cycle %0d", cycle);
        end
        IDLE: begin
          idles++;
          if (busy !== 1'b0) fail_busy("busy while the tree holds nothing");
        end
        default: ;
      endcase
      next_event++;
    end
  endtask

  // Check the outputs of one cycle
  task automatic check_outputs();
    logic [63:0] record_a;
    logic [63:0] record_b;
    if (record_valid === 1'b1) begin
      record_a = {record_bin, first_frequency, first_sign, second_frequency, second_sign, 13'd0, noise_sum};
      record_b = {14'd0, first_magnitude, 14'd0, second_magnitude};
      records_seen++;
      if (next_record >= record_count) begin
        fail($sformatf("record for bin %0d, which did not finish", record_bin));
      end else if (cycle <= int'(expected[next_record][191:160])) begin
        fail($sformatf("record for bin %0d, which did not finish (next due is bin %0d, ending in cycle %0d)",
                       record_bin, expected_bin(next_record), int'(expected[next_record][191:160])));
      end else begin
        if (record_a !== expected[next_record][127:64])
          fail($sformatf("record %0d A is %h, expected %h (bin %0d)", next_record, record_a,
                         expected[next_record][127:64], expected_bin(next_record)));
        if (record_b !== expected[next_record][63:0])
          fail($sformatf("record %0d B is %h, expected %h (bin %0d)", next_record, record_b,
                         expected[next_record][63:0], expected_bin(next_record)));
        $display("tree bench: record %0d of bin %0d at cycle %0d, due by %0d", next_record, record_bin, cycle,
                 int'(expected[next_record][159:128]));
        next_record++;
      end
    end else if (record_valid !== 1'b0) begin
      fail("record_valid unknown");
    end

    // A record that is due keeps the tree busy, and one past its time is lost
    if (next_record < record_count) begin
      if (cycle > int'(expected[next_record][159:128])) begin
        fail($sformatf("record %0d of bin %0d missing by cycle %0d", next_record, expected_bin(next_record),
                       int'(expected[next_record][159:128])));
        next_record++;
      end else if (cycle > int'(expected[next_record][191:160]) && record_valid !== 1'b1 && busy !== 1'b1) begin
        fail_busy($sformatf("busy low while the record of bin %0d is due", expected_bin(next_record)));
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("tree=%s", folder)) folder = $sformatf("tests/tree/lanes%0d", LANES);
    $display("tree bench: LANES=%0d, vectors from %s", LANES, folder);
    info[0] = '0;
    $readmemh({folder, "/info.hex"}, info);
    if (info[0] !== 32'(LANES)) begin
      $display("ERROR: %s/info.hex is missing or not for %0d lanes", folder, LANES);
      $display("BENCH FAIL");
      $finish;
    end
    event_count = int'(info[1]);
    record_count = int'(info[2]);
    end_cycle = int'(info[3]);
    if (event_count > MAX_EVENTS || record_count > MAX_RECORDS) begin
      $display("ERROR: %0d events and %0d records do not fit the bench", event_count, record_count);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
    if (record_count > 0) $readmemh({folder, "/expect.hex"}, expected, 0, record_count - 1);
    $display("tree bench: %0d events, %0d records, %0d cycles", event_count, record_count, end_cycle);

    // Release reset
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Check and drive on the falling edge, one cycle at a time
    while (cycle <= end_cycle) begin
      @(posedge clk);
      cycle++;
      @(negedge clk);
      check_outputs();
      apply_events();
    end

    if (next_event != event_count) fail($sformatf("%0d events not applied", event_count - next_event));
    if (next_record != record_count) fail($sformatf("%0d records missing at the end", record_count - next_record));
    $display("tree bench: %0d records checked, %0d stops, %0d flushes, %0d idle checks, %0d errors (%0d of busy)",
             records_seen, stops, flushes, idles, errors, busy_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #1000000;
    $display("ERROR: watchdog at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
