// Memory BIST bench for the chip

`timescale 1ns/1ps

// Macro instances, flattened with escaped names in the netlist
`ifdef GCI_BIST_RTL
`define GCI_MACRO_0 dut.u_core.u_sample_buffer.g_bank[0].u_bank_ram.u_sram
`define GCI_MACRO_1 dut.u_core.u_sample_buffer.g_bank[1].u_bank_ram.u_sram
`define GCI_MACRO_2 dut.u_core.u_sample_buffer.g_bank[2].u_bank_ram.u_sram
`define GCI_MACRO_3 dut.u_core.u_sample_buffer.g_bank[3].u_bank_ram.u_sram
`define GCI_MACRO_4 dut.u_core.u_sample_buffer.g_bank[4].u_bank_ram.u_sram
`define GCI_MACRO_5 dut.u_core.u_sample_buffer.g_bank[5].u_bank_ram.u_sram
`define GCI_MACRO_6 dut.u_core.u_sample_buffer.g_bank[6].u_bank_ram.u_sram
`define GCI_MACRO_7 dut.u_core.u_sample_buffer.g_bank[7].u_bank_ram.u_sram
`define GCI_MACRO_8 dut.u_core.u_result_buffer.g_result[0].u_result_ram.u_sram
`define GCI_MACRO_9 dut.u_core.u_result_buffer.g_result[1].u_result_ram.u_sram
`else
`define GCI_MACRO_0 dut.\u_core.u_sample_buffer.g_bank[0].u_bank_ram.u_sram 
`define GCI_MACRO_1 dut.\u_core.u_sample_buffer.g_bank[1].u_bank_ram.u_sram 
`define GCI_MACRO_2 dut.\u_core.u_sample_buffer.g_bank[2].u_bank_ram.u_sram 
`define GCI_MACRO_3 dut.\u_core.u_sample_buffer.g_bank[3].u_bank_ram.u_sram 
`define GCI_MACRO_4 dut.\u_core.u_sample_buffer.g_bank[4].u_bank_ram.u_sram 
`define GCI_MACRO_5 dut.\u_core.u_sample_buffer.g_bank[5].u_bank_ram.u_sram 
`define GCI_MACRO_6 dut.\u_core.u_sample_buffer.g_bank[6].u_bank_ram.u_sram 
`define GCI_MACRO_7 dut.\u_core.u_sample_buffer.g_bank[7].u_bank_ram.u_sram 
`define GCI_MACRO_8 dut.\u_core.u_result_buffer.g_result[0].u_result_ram.u_sram 
`define GCI_MACRO_9 dut.\u_core.u_result_buffer.g_result[1].u_result_ram.u_sram 
`endif

module gci_bist_tb;

  // Chip constants
  localparam real CorePeriod = 9.775;
  localparam real TckPeriod = 100.0;
  localparam real RingPeriod = 100.0;
  localparam logic [31:0] IdCode = 32'h26C1_B001;
  localparam logic [3:0] IrIdcode = 4'b0001;
  localparam logic [3:0] IrBistCtrl = 4'b1000;
  localparam logic [3:0] IrBistStatus = 4'b1001;
  localparam logic [3:0] IrBypass = 4'b1111;
  localparam logic [3:0] IrUnused = 4'b0110;
  localparam logic [31:0] BypassPattern = 32'hB38F_1D4A;
  localparam logic [9:0] AllMacros = 10'h3FF;
  localparam logic [9:0] LastAddress = 10'd1023;

  // TAP controller states
  localparam int TapReset = 0;
  localparam int TapIdle = 1;
  localparam int TapSelectDr = 2;
  localparam int TapCaptureDr = 3;
  localparam int TapShiftDr = 4;
  localparam int TapExit1Dr = 5;
  localparam int TapPauseDr = 6;
  localparam int TapExit2Dr = 7;
  localparam int TapUpdateDr = 8;
  localparam int TapSelectIr = 9;
  localparam int TapCaptureIr = 10;
  localparam int TapShiftIr = 11;
  localparam int TapExit1Ir = 12;
  localparam int TapPauseIr = 13;
  localparam int TapExit2Ir = 14;
  localparam int TapUpdateIr = 15;

  // Ports
  logic clk = 1'b0;
`ifdef GCI_BIST_RTL
  // Assert rst_n 1 ns after time 0, because the RTL's asynchronous resets miss a level set at time 0 and the
  // first clk edge would then meet unknown reset synchronizers.
  logic rst_n;
  initial #(1.0) rst_n = 1'b0;
`else
  logic rst_n = 1'b0;
`endif
  logic ring_clk = 1'b0;
  logic ring_load = 1'b0;
  wire  ring_sdo;
  logic tap_tck = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_trst_n = 1'b0;
  wire  tap_tdo;

  gci_chip dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_data       (8'h00),
    .link_valid      (1'b0),
    .link_frame      (1'b0),
    .link_strobe     (1'b0),
    .out_ready       (1'b1),
    .ring_clk        (ring_clk),
    .ring_sdi        (1'b0),
    .ring_load       (ring_load),
    .ring_sdo        (ring_sdo),
    .tap_tck         (tap_tck),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_trst_n      (tap_trst_n),
    .tap_tdo         (tap_tdo),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (4'h0)
  );

  // Port monitors on the ten macros
  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(0), .Name("bank 0")) u_monitor_0 (
    .clk     (`GCI_MACRO_0 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_0 .A_BIST_EN),
    .men     (`GCI_MACRO_0 .A_BIST_MEN),
    .wen     (`GCI_MACRO_0 .A_BIST_WEN),
    .ren     (`GCI_MACRO_0 .A_BIST_REN),
    .addr    (`GCI_MACRO_0 .A_BIST_ADDR),
    .din     (`GCI_MACRO_0 .A_BIST_DIN),
    .bm      (`GCI_MACRO_0 .A_BIST_BM),
    .dout    (`GCI_MACRO_0 .A_DOUT),
    .port_men  (`GCI_MACRO_0 .A_MEN),
    .port_wen  (`GCI_MACRO_0 .A_WEN),
    .port_addr (`GCI_MACRO_0 .A_ADDR),
    .port_din  (`GCI_MACRO_0 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(1), .Name("bank 1")) u_monitor_1 (
    .clk     (`GCI_MACRO_1 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_1 .A_BIST_EN),
    .men     (`GCI_MACRO_1 .A_BIST_MEN),
    .wen     (`GCI_MACRO_1 .A_BIST_WEN),
    .ren     (`GCI_MACRO_1 .A_BIST_REN),
    .addr    (`GCI_MACRO_1 .A_BIST_ADDR),
    .din     (`GCI_MACRO_1 .A_BIST_DIN),
    .bm      (`GCI_MACRO_1 .A_BIST_BM),
    .dout    (`GCI_MACRO_1 .A_DOUT),
    .port_men  (`GCI_MACRO_1 .A_MEN),
    .port_wen  (`GCI_MACRO_1 .A_WEN),
    .port_addr (`GCI_MACRO_1 .A_ADDR),
    .port_din  (`GCI_MACRO_1 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(2), .Name("bank 2")) u_monitor_2 (
    .clk     (`GCI_MACRO_2 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_2 .A_BIST_EN),
    .men     (`GCI_MACRO_2 .A_BIST_MEN),
    .wen     (`GCI_MACRO_2 .A_BIST_WEN),
    .ren     (`GCI_MACRO_2 .A_BIST_REN),
    .addr    (`GCI_MACRO_2 .A_BIST_ADDR),
    .din     (`GCI_MACRO_2 .A_BIST_DIN),
    .bm      (`GCI_MACRO_2 .A_BIST_BM),
    .dout    (`GCI_MACRO_2 .A_DOUT),
    .port_men  (`GCI_MACRO_2 .A_MEN),
    .port_wen  (`GCI_MACRO_2 .A_WEN),
    .port_addr (`GCI_MACRO_2 .A_ADDR),
    .port_din  (`GCI_MACRO_2 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(3), .Name("bank 3")) u_monitor_3 (
    .clk     (`GCI_MACRO_3 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_3 .A_BIST_EN),
    .men     (`GCI_MACRO_3 .A_BIST_MEN),
    .wen     (`GCI_MACRO_3 .A_BIST_WEN),
    .ren     (`GCI_MACRO_3 .A_BIST_REN),
    .addr    (`GCI_MACRO_3 .A_BIST_ADDR),
    .din     (`GCI_MACRO_3 .A_BIST_DIN),
    .bm      (`GCI_MACRO_3 .A_BIST_BM),
    .dout    (`GCI_MACRO_3 .A_DOUT),
    .port_men  (`GCI_MACRO_3 .A_MEN),
    .port_wen  (`GCI_MACRO_3 .A_WEN),
    .port_addr (`GCI_MACRO_3 .A_ADDR),
    .port_din  (`GCI_MACRO_3 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(4), .Name("bank 4")) u_monitor_4 (
    .clk     (`GCI_MACRO_4 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_4 .A_BIST_EN),
    .men     (`GCI_MACRO_4 .A_BIST_MEN),
    .wen     (`GCI_MACRO_4 .A_BIST_WEN),
    .ren     (`GCI_MACRO_4 .A_BIST_REN),
    .addr    (`GCI_MACRO_4 .A_BIST_ADDR),
    .din     (`GCI_MACRO_4 .A_BIST_DIN),
    .bm      (`GCI_MACRO_4 .A_BIST_BM),
    .dout    (`GCI_MACRO_4 .A_DOUT),
    .port_men  (`GCI_MACRO_4 .A_MEN),
    .port_wen  (`GCI_MACRO_4 .A_WEN),
    .port_addr (`GCI_MACRO_4 .A_ADDR),
    .port_din  (`GCI_MACRO_4 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(5), .Name("bank 5")) u_monitor_5 (
    .clk     (`GCI_MACRO_5 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_5 .A_BIST_EN),
    .men     (`GCI_MACRO_5 .A_BIST_MEN),
    .wen     (`GCI_MACRO_5 .A_BIST_WEN),
    .ren     (`GCI_MACRO_5 .A_BIST_REN),
    .addr    (`GCI_MACRO_5 .A_BIST_ADDR),
    .din     (`GCI_MACRO_5 .A_BIST_DIN),
    .bm      (`GCI_MACRO_5 .A_BIST_BM),
    .dout    (`GCI_MACRO_5 .A_DOUT),
    .port_men  (`GCI_MACRO_5 .A_MEN),
    .port_wen  (`GCI_MACRO_5 .A_WEN),
    .port_addr (`GCI_MACRO_5 .A_ADDR),
    .port_din  (`GCI_MACRO_5 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(6), .Name("bank 6")) u_monitor_6 (
    .clk     (`GCI_MACRO_6 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_6 .A_BIST_EN),
    .men     (`GCI_MACRO_6 .A_BIST_MEN),
    .wen     (`GCI_MACRO_6 .A_BIST_WEN),
    .ren     (`GCI_MACRO_6 .A_BIST_REN),
    .addr    (`GCI_MACRO_6 .A_BIST_ADDR),
    .din     (`GCI_MACRO_6 .A_BIST_DIN),
    .bm      (`GCI_MACRO_6 .A_BIST_BM),
    .dout    (`GCI_MACRO_6 .A_DOUT),
    .port_men  (`GCI_MACRO_6 .A_MEN),
    .port_wen  (`GCI_MACRO_6 .A_WEN),
    .port_addr (`GCI_MACRO_6 .A_ADDR),
    .port_din  (`GCI_MACRO_6 .A_DIN)
  );

  gci_bist_monitor #(.Width(32), .Depth(1024), .Index(7), .Name("bank 7")) u_monitor_7 (
    .clk     (`GCI_MACRO_7 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_7 .A_BIST_EN),
    .men     (`GCI_MACRO_7 .A_BIST_MEN),
    .wen     (`GCI_MACRO_7 .A_BIST_WEN),
    .ren     (`GCI_MACRO_7 .A_BIST_REN),
    .addr    (`GCI_MACRO_7 .A_BIST_ADDR),
    .din     (`GCI_MACRO_7 .A_BIST_DIN),
    .bm      (`GCI_MACRO_7 .A_BIST_BM),
    .dout    (`GCI_MACRO_7 .A_DOUT),
    .port_men  (`GCI_MACRO_7 .A_MEN),
    .port_wen  (`GCI_MACRO_7 .A_WEN),
    .port_addr (`GCI_MACRO_7 .A_ADDR),
    .port_din  (`GCI_MACRO_7 .A_DIN)
  );

  gci_bist_monitor #(.Width(64), .Depth(512), .Index(8), .Name("result A")) u_monitor_8 (
    .clk     (`GCI_MACRO_8 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_8 .A_BIST_EN),
    .men     (`GCI_MACRO_8 .A_BIST_MEN),
    .wen     (`GCI_MACRO_8 .A_BIST_WEN),
    .ren     (`GCI_MACRO_8 .A_BIST_REN),
    .addr    (`GCI_MACRO_8 .A_BIST_ADDR),
    .din     (`GCI_MACRO_8 .A_BIST_DIN),
    .bm      (`GCI_MACRO_8 .A_BIST_BM),
    .dout    (`GCI_MACRO_8 .A_DOUT),
    .port_men  (`GCI_MACRO_8 .A_MEN),
    .port_wen  (`GCI_MACRO_8 .A_WEN),
    .port_addr (`GCI_MACRO_8 .A_ADDR),
    .port_din  (`GCI_MACRO_8 .A_DIN)
  );

  gci_bist_monitor #(.Width(64), .Depth(512), .Index(9), .Name("result B")) u_monitor_9 (
    .clk     (`GCI_MACRO_9 .A_BIST_CLK),
    .bist_en (`GCI_MACRO_9 .A_BIST_EN),
    .men     (`GCI_MACRO_9 .A_BIST_MEN),
    .wen     (`GCI_MACRO_9 .A_BIST_WEN),
    .ren     (`GCI_MACRO_9 .A_BIST_REN),
    .addr    (`GCI_MACRO_9 .A_BIST_ADDR),
    .din     (`GCI_MACRO_9 .A_BIST_DIN),
    .bm      (`GCI_MACRO_9 .A_BIST_BM),
    .dout    (`GCI_MACRO_9 .A_DOUT),
    .port_men  (`GCI_MACRO_9 .A_MEN),
    .port_wen  (`GCI_MACRO_9 .A_WEN),
    .port_addr (`GCI_MACRO_9 .A_ADDR),
    .port_din  (`GCI_MACRO_9 .A_DIN)
  );

  // Run settings
  int break_macro = -1;
  int fault_macro = -1;
  int fault_address = -1;
  int fault_bit = 0;
  int expect_address = -1;
  real poll_us = 10.0;
  real limit_us = 800.0;
  real core_period = CorePeriod;
  logic [31:0] expect_idcode = IdCode;
  int expect_bypass_delay = 1;
  int tms_reset_cycles = 5;
  int trst_cycles = 3;
  real cancel_after_us = 15.0;
  int errors = 0;
  logic finished = 1'b0;

  // Reporting
  function automatic void note(input string text);
    $display("%11.3f us  %s", $realtime / 1000.0, text);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 25)
      $display("%11.3f us  ERROR: %s", $realtime / 1000.0, text);
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endtask

  // Core clock on an exact 9.775 ns grid
  initial begin : core_clock
    longint half;
    half = 0;
    void'($value$plusargs("core_period=%f", core_period));
    #(5.0);
    forever begin
      clk = ~clk;
      half++;
      #(5.0 + half * core_period / 2.0 - $realtime);
    end
  end

  // Ring and TAP clocks, off the core clock's grid
  initial begin : ring_clock
    #(23.3);
    forever begin
      ring_clk = 1'b1;
      #(RingPeriod / 2.0);
      ring_clk = 1'b0;
      #(RingPeriod / 2.0);
    end
  end

  // Stop tap_tck low on its own grid while tck_hold is set
  logic tck_hold = 1'b0;
  logic tck_parked = 1'b0;

  initial begin : tap_clock
    #(61.7);
    forever begin
      if (tck_hold) begin
        tck_parked = 1'b1;
        while (tck_hold)
          #(TckPeriod);
        tck_parked = 1'b0;
      end
      tap_tck = 1'b1;
      #(TckPeriod / 2.0);
      tap_tck = 1'b0;
      #(TckPeriod / 2.0);
    end
  end

  // Delay from the clk port to the rise of A_BIST_EN at bank 0, which shows whether delays were annotated
  real clk_edge_ns = 0.0;
  logic bist_en_timed = 1'b0;

  always @(posedge clk)
    clk_edge_ns = $realtime;

  always @(posedge `GCI_MACRO_0 .A_BIST_EN) begin
    if (!bist_en_timed && rst_n) begin
      bist_en_timed = 1'b1;
      $display("bist netlist: A_BIST_EN of bank 0 rose %0.3f ns after the clk edge at the port", $realtime - clk_edge_ns);
    end
  end

  // Times of the last rise and fall of A_BIST_EN at bank 0
  real bist_en_rise_ns = 0.0;
  real bist_en_fall_ns = 0.0;

  always @(posedge `GCI_MACRO_0 .A_BIST_EN)
    bist_en_rise_ns = $realtime;

  always @(negedge `GCI_MACRO_0 .A_BIST_EN)
    bist_en_fall_ns = $realtime;

  // Watchdog on simulated time
  initial begin : watchdog
    if ($test$plusargs("fault_macro="))
      limit_us = 3000.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("no verdict after %0.1f us of simulated time", limit_us));
    finish_run();
  end

  // Stuck data-out bit for the negative run
  initial begin : break_macro_force
    if ($value$plusargs("break_macro=%d", break_macro)) begin
      note($sformatf("forcing A_DOUT[0] of macro %0d to 0", break_macro));
      case (break_macro)
        0: force `GCI_MACRO_0 .A_DOUT[0] = 1'b0;
        1: force `GCI_MACRO_1 .A_DOUT[0] = 1'b0;
        2: force `GCI_MACRO_2 .A_DOUT[0] = 1'b0;
        3: force `GCI_MACRO_3 .A_DOUT[0] = 1'b0;
        4: force `GCI_MACRO_4 .A_DOUT[0] = 1'b0;
        5: force `GCI_MACRO_5 .A_DOUT[0] = 1'b0;
        6: force `GCI_MACRO_6 .A_DOUT[0] = 1'b0;
        7: force `GCI_MACRO_7 .A_DOUT[0] = 1'b0;
        8: force `GCI_MACRO_8 .A_DOUT[0] = 1'b0;
        9: force `GCI_MACRO_9 .A_DOUT[0] = 1'b0;
        default: begin
          fail($sformatf("no macro %0d to break", break_macro));
          finish_run();
        end
      endcase
    end
  end

  // Planted read fault
  // The monitor of the fault macro marks a BIST read of the fault address, and the chosen bit of A_DOUT then reads
  // the wrong level until the macro's next BIST access, so the read registers capture it at the following edge.
  // Icarus Verilog forces a bit select only to a constant, so each level has its own force.
  initial begin : fault_settings
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    expect_address = fault_address;
    void'($value$plusargs("expect_address=%d", expect_address));
    if (fault_macro >= 0)
      note($sformatf("fault planted: A_DOUT[%0d] of macro %0d reads the wrong level at BIST address %0d",
                     fault_bit, fault_macro, fault_address));
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_0
    always @(u_monitor_0.fault_hit or u_monitor_0.fault_level)
      if (!u_monitor_0.fault_hit || fault_bit != b)
        release `GCI_MACRO_0 .A_DOUT[b];
      else if (u_monitor_0.fault_level)
        force `GCI_MACRO_0 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_0 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_1
    always @(u_monitor_1.fault_hit or u_monitor_1.fault_level)
      if (!u_monitor_1.fault_hit || fault_bit != b)
        release `GCI_MACRO_1 .A_DOUT[b];
      else if (u_monitor_1.fault_level)
        force `GCI_MACRO_1 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_1 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_2
    always @(u_monitor_2.fault_hit or u_monitor_2.fault_level)
      if (!u_monitor_2.fault_hit || fault_bit != b)
        release `GCI_MACRO_2 .A_DOUT[b];
      else if (u_monitor_2.fault_level)
        force `GCI_MACRO_2 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_2 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_3
    always @(u_monitor_3.fault_hit or u_monitor_3.fault_level)
      if (!u_monitor_3.fault_hit || fault_bit != b)
        release `GCI_MACRO_3 .A_DOUT[b];
      else if (u_monitor_3.fault_level)
        force `GCI_MACRO_3 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_3 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_4
    always @(u_monitor_4.fault_hit or u_monitor_4.fault_level)
      if (!u_monitor_4.fault_hit || fault_bit != b)
        release `GCI_MACRO_4 .A_DOUT[b];
      else if (u_monitor_4.fault_level)
        force `GCI_MACRO_4 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_4 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_5
    always @(u_monitor_5.fault_hit or u_monitor_5.fault_level)
      if (!u_monitor_5.fault_hit || fault_bit != b)
        release `GCI_MACRO_5 .A_DOUT[b];
      else if (u_monitor_5.fault_level)
        force `GCI_MACRO_5 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_5 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_6
    always @(u_monitor_6.fault_hit or u_monitor_6.fault_level)
      if (!u_monitor_6.fault_hit || fault_bit != b)
        release `GCI_MACRO_6 .A_DOUT[b];
      else if (u_monitor_6.fault_level)
        force `GCI_MACRO_6 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_6 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 32; b++) begin : g_fault_7
    always @(u_monitor_7.fault_hit or u_monitor_7.fault_level)
      if (!u_monitor_7.fault_hit || fault_bit != b)
        release `GCI_MACRO_7 .A_DOUT[b];
      else if (u_monitor_7.fault_level)
        force `GCI_MACRO_7 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_7 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 64; b++) begin : g_fault_8
    always @(u_monitor_8.fault_hit or u_monitor_8.fault_level)
      if (!u_monitor_8.fault_hit || fault_bit != b)
        release `GCI_MACRO_8 .A_DOUT[b];
      else if (u_monitor_8.fault_level)
        force `GCI_MACRO_8 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_8 .A_DOUT[b] = 1'b0;
  end

  for (genvar b = 0; b < 64; b++) begin : g_fault_9
    always @(u_monitor_9.fault_hit or u_monitor_9.fault_level)
      if (!u_monitor_9.fault_hit || fault_bit != b)
        release `GCI_MACRO_9 .A_DOUT[b];
      else if (u_monitor_9.fault_level)
        force `GCI_MACRO_9 .A_DOUT[b] = 1'b1;
      else
        force `GCI_MACRO_9 .A_DOUT[b] = 1'b0;
  end

  // TAP driver
  // tap_tms and tap_tdi change a tenth of a period after the falling edge, and tap_tdo is sampled at the rising edge.
  int tap_state = TapReset;

  function automatic int tap_next(input int state, input logic tms);
    case (state)
      TapReset:     return tms ? TapReset : TapIdle;
      TapIdle:      return tms ? TapSelectDr : TapIdle;
      TapSelectDr:  return tms ? TapSelectIr : TapCaptureDr;
      TapCaptureDr: return tms ? TapExit1Dr : TapShiftDr;
      TapShiftDr:   return tms ? TapExit1Dr : TapShiftDr;
      TapExit1Dr:   return tms ? TapUpdateDr : TapPauseDr;
      TapPauseDr:   return tms ? TapExit2Dr : TapPauseDr;
      TapExit2Dr:   return tms ? TapUpdateDr : TapShiftDr;
      TapUpdateDr:  return tms ? TapSelectDr : TapIdle;
      TapSelectIr:  return tms ? TapReset : TapCaptureIr;
      TapCaptureIr: return tms ? TapExit1Ir : TapShiftIr;
      TapShiftIr:   return tms ? TapExit1Ir : TapShiftIr;
      TapExit1Ir:   return tms ? TapUpdateIr : TapPauseIr;
      TapPauseIr:   return tms ? TapExit2Ir : TapPauseIr;
      TapExit2Ir:   return tms ? TapUpdateIr : TapShiftIr;
      default:      return tms ? TapSelectDr : TapIdle;
    endcase
  endfunction

  real capture_ns = 0.0;
  real update_ns = 0.0;

  // A stopped tap_tck is low, so tap_tms and tap_tdi are set before it starts again and its first edge takes them.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    if (tck_parked) begin
      tap_tms = tms;
      tap_tdi = tdi;
      tck_hold = 1'b0;
    end else begin
      @(negedge tap_tck);
      #(TckPeriod / 10.0);
      tap_tms = tms;
      tap_tdi = tdi;
    end
    @(posedge tap_tck);
    if (tap_state == TapCaptureDr)
      capture_ns = $realtime;
    if (tap_state == TapUpdateDr)
      update_ns = $realtime;
    if (!tap_trst_n)
      tap_state = TapReset;
    tdo = tap_tdo;
    if (tap_state == TapShiftDr || tap_state == TapShiftIr) begin
      if (tdo !== 1'b0 && tdo !== 1'b1)
        fail($sformatf("tap_tdo is %b in a shift state", tdo));
    end else if (tdo !== 1'bz) begin
      fail($sformatf("tap_tdo is driven (%b) in TAP state %0d", tdo, tap_state));
    end
    tap_state = tap_trst_n ? tap_next(tap_state, tms) : TapReset;
  endtask

  task automatic tck_stop();
    tck_hold = 1'b1;
    wait (tck_parked);
  endtask

  task automatic tap_idle(input int cycles);
    logic tdo;
    repeat (cycles) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic tdo;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR shifted out %b, not 0001", captured));
  endtask

  // Shift a data register and stay in Update-DR
  task automatic tap_dr_to_update(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], tdo);
      data_out[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    tap_dr_to_update(length, data_in, data_out);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  logic [31:0] idcode_read;

  task automatic check_idcode(input string when);
    logic [31:0] value;
    tap_dr(32, 32'h0, value);
    idcode_read = value;
    if (value !== expect_idcode)
      fail($sformatf("IDCODE %s reads %08h, not %08h", when, value, expect_idcode));
    else
      note($sformatf("IDCODE %s reads %08h", when, value));
  endtask

  task automatic bist_ctrl_load(input logic run, input logic [9:0] last, input logic [9:0] select,
                                input logic [20:0] previous);
    logic [31:0] value;
    tap_dr(21, {11'h0, run, last, select}, value);
    if (value[20:0] !== previous)
      fail($sformatf("BIST_CTRL captured %06h, expected %06h", value[20:0], previous));
    note($sformatf("BIST_CTRL written with run %b, last %0d, select %03h", run, last, select));
  endtask

  task automatic bist_ctrl_write(input logic run, input logic [20:0] previous);
    bist_ctrl_load(run, LastAddress, AllMacros, previous);
  endtask

  task automatic bist_status_read(output logic [15:0] status);
    logic [31:0] value;
    tap_dr(16, 32'h0, value);
    status = value[15:0];
    if (status[15:13] !== 3'b000)
      fail($sformatf("BIST_STATUS %04h has nonzero bits [15:13]", status));
  endtask


  // BYPASS through an instruction
  // The register captures 0, so bit k of tap_tdo must carry bit k - 1 of the pattern.
  task automatic check_bypass(input logic [3:0] code, input string name);
    logic [31:0] value;
    int measured;
    tap_ir(code);
    tap_dr(32, BypassPattern, value);
    measured = -1;
    for (int delay = 4; delay >= 0; delay--) begin
      if (value === (BypassPattern << delay))
        measured = delay;
    end
    if (measured != expect_bypass_delay)
      fail($sformatf("BYPASS by %s %b: pattern %08h came out as %08h, delay %0d TCK, expected %0d TCK", name, code,
                     BypassPattern, value, measured, expect_bypass_delay));
    $display("bist netlist: BYPASS by %s %b: pattern %08h out as %08h, delay %0d TCK (expected %0d)", name, code,
             BypassPattern, value, measured, expect_bypass_delay);
  endtask

  // Walk the TAP to Run-Test/Idle by the shortest path
  function automatic logic tms_toward_idle(input int state);
    case (state)
      TapReset, TapSelectDr, TapSelectIr, TapUpdateDr, TapUpdateIr: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  task automatic tap_to_idle();
    logic tdo;
    for (int step = 0; step < 8 && tap_state != TapIdle; step++)
      tap_step(tms_toward_idle(tap_state), 1'b0, tdo);
  endtask

  // Start a BIST_STATUS shift and leave it part way, so a reset must come from deep inside Shift-DR
  task automatic enter_status_shift();
    logic tdo;
    tap_ir(IrBistStatus);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    repeat (6) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    logic tdo;
    enter_status_shift();
    note($sformatf("TAP reset by tap_tms high for %0d TCK from Shift-DR of BIST_STATUS", tms_reset_cycles));
    repeat (tms_reset_cycles) tap_step(1'b1, 1'b0, tdo);
    tap_to_idle();
  endtask

  // Assert tap_trst_n in Shift-DR, so tap_tdo must also be released at once
  // The reset is released through the TAP's synchronizer, so tap_tms is held low for long enough that Run-Test/Idle
  // is reached however many TCK edges the release takes.
  task automatic tap_reset_by_trst();
    logic tdo;
    enter_status_shift();
    if (trst_cycles > 0) begin
      note($sformatf("TAP reset by tap_trst_n low for %0d TCK from Shift-DR of BIST_STATUS", trst_cycles));
      @(negedge tap_tck);
      #(TckPeriod / 4.0);
      tap_trst_n = 1'b0;
      repeat (trst_cycles) tap_step(1'b0, 1'b0, tdo);
      @(negedge tap_tck);
      #(TckPeriod / 10.0);
      tap_trst_n = 1'b1;
    end else begin
      note("tap_trst_n left high");
    end
    tap_to_idle();
    tap_idle(4);
  endtask

  // Check what a TAP reset during a run must leave
  int cancel_exits [10];

  task automatic check_cancelled(input string reset);
    logic [31:0] value;
    logic [15:0] status;
    check_idcode($sformatf("after the %s, without an instruction", reset));

    // Read the status ahead of BIST_CTRL, whose Update-DR writes the zeros shifted in
    tap_ir(IrBistStatus);
    bist_status_read(status);
    tap_ir(IrBistCtrl);
    tap_dr(21, 32'h0, value);
    if (value[20:0] !== 21'h0)
      fail($sformatf("BIST_CTRL reads %06h after the %s, not 0", value[20:0], reset));
    $display("bist netlist: %s: BIST_CTRL %06h, BIST_STATUS %04h (run %b busy %b done %b)", reset, value[20:0],
             status, status[12], status[11], status[10]);
    if (status !== 16'h0000)
      fail($sformatf("BIST_STATUS %04h after the %s, expected run, busy and done clear", status, reset));

    // Leave time for the bank clear that follows the exit
    tap_idle(int'(2.0 * 1024 * core_period / TckPeriod) + 10);
    check_exits(reset);
  endtask

  // Check that every macro left BIST through its exit since note_exits, and every bank was cleared
  task automatic check_exits(input string reset);
    int problems;
    problems = 0;
    u_monitor_0.report_cancel(reset, cancel_exits[0], 1'b1, problems);
    u_monitor_1.report_cancel(reset, cancel_exits[1], 1'b1, problems);
    u_monitor_2.report_cancel(reset, cancel_exits[2], 1'b1, problems);
    u_monitor_3.report_cancel(reset, cancel_exits[3], 1'b1, problems);
    u_monitor_4.report_cancel(reset, cancel_exits[4], 1'b1, problems);
    u_monitor_5.report_cancel(reset, cancel_exits[5], 1'b1, problems);
    u_monitor_6.report_cancel(reset, cancel_exits[6], 1'b1, problems);
    u_monitor_7.report_cancel(reset, cancel_exits[7], 1'b1, problems);
    u_monitor_8.report_cancel(reset, cancel_exits[8], 1'b0, problems);
    u_monitor_9.report_cancel(reset, cancel_exits[9], 1'b0, problems);
    if (problems != 0)
      fail($sformatf("%0d macros not cancelled cleanly by the %s", problems, reset));
    else
      note($sformatf("%s: BIST cancelled through its exit on all ten macros", reset));
  endtask

  task automatic note_exits();
    cancel_exits[0] = u_monitor_0.exits;
    cancel_exits[1] = u_monitor_1.exits;
    cancel_exits[2] = u_monitor_2.exits;
    cancel_exits[3] = u_monitor_3.exits;
    cancel_exits[4] = u_monitor_4.exits;
    cancel_exits[5] = u_monitor_5.exits;
    cancel_exits[6] = u_monitor_6.exits;
    cancel_exits[7] = u_monitor_7.exits;
    cancel_exits[8] = u_monitor_8.exits;
    cancel_exits[9] = u_monitor_9.exits;
  endtask

  // Start a run and cancel it by a TAP reset part way through
  task automatic cancelled_run(input string reset, input real after_us);
    logic [15:0] status;
    tap_ir(IrBistCtrl);
    bist_ctrl_write(1'b0, 21'h0);
    bist_ctrl_write(1'b1, {1'b0, LastAddress, AllMacros});
    tap_ir(IrBistStatus);
    bist_status_read(status);
    if (status[11] !== 1'b1 || status[12] !== 1'b1)
      fail($sformatf("BIST_STATUS %04h after the request, expected busy and run seen", status));
    note_exits();
    tap_idle(int'(after_us * 1000.0 / TckPeriod));
    note($sformatf("March accesses %0d/%0d on bank 0 before the %s", u_monitor_0.seen, u_monitor_0.expected,
                   reset));
    if (reset == "TMS reset")
      tap_reset_by_tms();
    else
      tap_reset_by_trst();
    check_cancelled(reset);
  endtask

  // Per-macro results
  int macro_problems = 0;

  task automatic report_macros(input logic [9:0] flags);
    u_monitor_0.report(flags[0], break_macro == 0 || fault_macro == 0, macro_problems);
    u_monitor_1.report(flags[1], break_macro == 1 || fault_macro == 1, macro_problems);
    u_monitor_2.report(flags[2], break_macro == 2 || fault_macro == 2, macro_problems);
    u_monitor_3.report(flags[3], break_macro == 3 || fault_macro == 3, macro_problems);
    u_monitor_4.report(flags[4], break_macro == 4 || fault_macro == 4, macro_problems);
    u_monitor_5.report(flags[5], break_macro == 5 || fault_macro == 5, macro_problems);
    u_monitor_6.report(flags[6], break_macro == 6 || fault_macro == 6, macro_problems);
    u_monitor_7.report(flags[7], break_macro == 7 || fault_macro == 7, macro_problems);
    u_monitor_8.report(flags[8], break_macro == 8 || fault_macro == 8, macro_problems);
    u_monitor_9.report(flags[9], break_macro == 9 || fault_macro == 9, macro_problems);
  endtask

  task automatic plan_all(input int last);
    u_monitor_0.plan(last);
    u_monitor_1.plan(last);
    u_monitor_2.plan(last);
    u_monitor_3.plan(last);
    u_monitor_4.plan(last);
    u_monitor_5.plan(last);
    u_monitor_6.plan(last);
    u_monitor_7.plan(last);
    u_monitor_8.plan(last);
    u_monitor_9.plan(last);
  endtask

  task automatic report_search(input int macro, input int last, input logic fail_flag);
    case (macro)
      0: u_monitor_0.report_search(last, fail_flag, macro_problems);
      1: u_monitor_1.report_search(last, fail_flag, macro_problems);
      2: u_monitor_2.report_search(last, fail_flag, macro_problems);
      3: u_monitor_3.report_search(last, fail_flag, macro_problems);
      4: u_monitor_4.report_search(last, fail_flag, macro_problems);
      5: u_monitor_5.report_search(last, fail_flag, macro_problems);
      6: u_monitor_6.report_search(last, fail_flag, macro_problems);
      7: u_monitor_7.report_search(last, fail_flag, macro_problems);
      8: u_monitor_8.report_search(last, fail_flag, macro_problems);
      default: u_monitor_9.report_search(last, fail_flag, macro_problems);
    endcase
  endtask

  // One March C- run through the TAP, leaving run cleared
  // The first status read waits for the run's own length, ten accesses a word, then it polls every 2 us.
  logic [20:0] ctrl_value = '0;

  task automatic bist_run(input logic [9:0] last, input logic [9:0] select, output logic [15:0] status);
    int polls;
    tap_ir(IrBistCtrl);
    bist_ctrl_load(1'b0, last, select, ctrl_value);
    bist_ctrl_load(1'b1, last, select, {1'b0, last, select});
    ctrl_value = {1'b1, last, select};

    tap_ir(IrBistStatus);
    tap_idle(int'(10.0 * (last + 1) * core_period / TckPeriod));
    bist_status_read(status);
    polls = 1;
    while (status[10] !== 1'b1 && (^status) !== 1'bx && polls < 100) begin
      tap_idle(int'(2000.0 / TckPeriod));
      bist_status_read(status);
      polls++;
    end
    if (status[10] !== 1'b1 || status[11] !== 1'b0 || status[12] !== 1'b1)
      fail($sformatf("BIST_STATUS %04h after %0d polls of the run to address %0d, expected done, not busy, run seen",
                     status, polls, last));

    tap_ir(IrBistCtrl);
    bist_ctrl_load(1'b0, last, select, ctrl_value);
    ctrl_value = {1'b0, last, select};
  endtask

  // One run of the search on a single macro
  task automatic search_run(input int macro, input int last, output logic fail_flag);
    logic [15:0] status;
    plan_all(last);
    bist_run(10'(last), 10'(1 << macro), status);
    fail_flag = status[macro];
    if ((status[9:0] & ~10'(1 << macro)) !== 10'h0)
      fail($sformatf("run to address %0d on macro %0d alone gave fail flags %03h", last, macro, status[9:0]));
    report_search(macro, last, fail_flag);
  endtask

  // Find the planted fault by its macro and first failing address, through the TAP alone
  // No register holds the failing address, so it is found as the smallest last address whose run fails.
  task automatic find_fault();
    logic [15:0] status;
    logic fail_flag;
    int macro;
    int low;
    int high;
    int middle;
    int runs;
    string outcome;
    real started_us;

    // Whole March C- on all ten macros
    plan_all(LastAddress);
    started_us = $realtime / 1000.0;
    bist_run(LastAddress, AllMacros, status);
    $display("bist netlist: BIST_STATUS %04h after the run on all macros, done %b busy %b run %b fail flags %03h, run took %0.1f us",
             status, status[10], status[11], status[12], status[9:0], $realtime / 1000.0 - started_us);
    report_macros(status[9:0]);
    if ($countones(status[9:0]) != 1 || (^status[9:0]) === 1'bx) begin
      fail($sformatf("fail flags %03h, expected exactly one macro flagged", status[9:0]));
      return;
    end
    for (int index = 0; index < 10; index++)
      if (status[index])
        macro = index;
    $display("bist netlist: macro %0d flagged alone", macro);

    // Bisect on last with the flagged macro alone
    low = 0;
    high = macro < 8 ? 1023 : 511;
    runs = 0;
    while (low < high) begin
      middle = (low + high) / 2;
      search_run(macro, middle, fail_flag);
      runs++;
      if (fail_flag) begin
        high = middle;
        outcome = "fails";
      end else begin
        low = middle + 1;
        outcome = "passes";
      end
      $display("bist netlist: search run %0d: last %0d %s, first failing address in %0d to %0d", runs, middle,
               outcome, low, high);
    end

    // Confirm that the address found fails
    search_run(macro, low, fail_flag);
    if (!fail_flag) begin
      fail($sformatf("macro %0d passes up to address %0d, so none of its addresses fails", macro, low));
      return;
    end
    $display("bist netlist: result: macro %0d, address %0d, after %0d search runs", macro, low, runs + 1);
    if (macro != fault_macro || low != expect_address)
      fail($sformatf("macro %0d first fails at address %0d, expected macro %0d, address %0d", macro, low, fault_macro,
                     expect_address));
    if (macro_problems != 0)
      fail($sformatf("%0d macro checks failed", macro_problems));
  endtask

  // Status crossing
  // Every capture is judged against the run last requested. A done read while the core sees run but before that
  // run's A_BIST_EN has fallen is the previous run's result.
  localparam logic [9:0] StatusSelect = 10'h001;
  localparam logic [9:0] StatusLongLast = 10'd200;
  localparam logic [9:0] StatusShortLast = 10'd63;
  localparam int StatusStopCycles = 3000;
  localparam int StatusResetCycles = 4;
  localparam int StatusResetWaitCycles = 1200;

  real march_extra_ns = 0.0;
  real request_ns = 0.0;
  logic [9:0] flags_expected = '0;
  logic [9:0] flags_previous = '0;
  logic result_held = 1'b0;
  logic [9:0] flags_held = '0;
  int status_captures = 0;
  int status_errors = 0;

  function automatic logic [9:0] flags_for(input logic [9:0] select, input logic forced);
    logic [9:0] broken;
    broken = {9'h0, forced};
    if (break_macro >= 0)
      broken[break_macro] = 1'b1;
    return broken & select;
  endfunction

  function automatic logic run_ended();
    return bist_en_fall_ns > request_ns && bist_en_fall_ns < capture_ns;
  endfunction

  function automatic void status_fail(input logic [15:0] status, input string text);
    status_errors++;
    fail($sformatf("BIST_STATUS %04h captured at %0.3f us: %s", status, capture_ns / 1000.0, text));
  endfunction

  task automatic status_poll(output logic [15:0] status);
    bist_status_read(status);
    status_captures++;
  endtask

  task automatic check_capture(input logic [15:0] status);
    logic ended;
    logic [9:0] flags;
    ended = run_ended();
    flags = ended ? flags_expected : flags_previous;
    if ((^status) === 1'bx)
      status_fail(status, "unknown bits");
    else if (status[12] && !status[11] && !status[10])
      status_fail(status, "run seen, neither busy nor done");
    else if (status[10] && status[12] && !ended)
      status_fail(status, "done of the previous run while the new run is seen and has not ended");
    else if (status[10] && status[9:0] !== flags)
      status_fail(status, $sformatf("done with fail flags %03h, expected %03h of the %s run", status[9:0], flags,
                                    ended ? "current" : "previous"));
    else if (result_held && (status[10] !== 1'b1 || status[9:0] !== flags_held))
      status_fail(status, $sformatf("done with fail flags %03h read earlier, not held", flags_held));
    if (ended && status[10] === 1'b1 && !result_held) begin
      result_held = 1'b1;
      flags_held = status[9:0];
    end
  endtask

  // Request a run through BIST_CTRL and select BIST_STATUS
  task automatic status_request(input logic [9:0] last, input logic [20:0] previous, input logic forced);
    plan_all(last);
    flags_previous = flags_expected;
    flags_expected = flags_for(StatusSelect, forced);
    tap_ir(IrBistCtrl);
    if (previous[20])
      bist_ctrl_load(1'b0, previous[19:10], previous[9:0], previous);
    bist_ctrl_load(1'b1, last, StatusSelect, {1'b0, previous[19:0]});
    request_ns = update_ns;
    result_held = 1'b0;
    tap_ir(IrBistStatus);
  endtask

  // Poll with tap_tck stopped in Run-Test/Idle across the end of a run
  task automatic status_tck_stopped();
    logic [15:0] status;
    logic [15:0] expected;
    logic tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    note("TAP reset by tap_tms, in Run-Test/Idle");
    status_request(StatusLongLast, 21'h0, 1'b0);
    status_poll(status);
    note($sformatf("status with tck stopped: first poll BIST_STATUS %04h", status));
    if (status[12:10] !== 3'b110)
      status_fail(status, "expected run seen, busy, not done, just after the request");

    tck_stop();
    note($sformatf("tap_tck stopped in Run-Test/Idle for %0d clk cycles", StatusStopCycles));
    repeat (StatusStopCycles) @(posedge clk);
    status_poll(status);
    expected = {3'b000, 3'b101, flags_expected};
    $display("bist netlist: status with tck stopped: BIST_STATUS %04h at the first poll after the run, expected %04h",
             status, expected);
    if (!run_ended())
      status_fail(status, $sformatf("the run to address %0d had not ended", StatusLongLast));
    else if (status !== expected)
      status_fail(status, $sformatf("first poll after the run's end, expected %04h", expected));
    result_held = status === expected;
    flags_held = status[9:0];

    // Keep the run's length for aiming the polls of the next step
    march_extra_ns = bist_en_fall_ns - bist_en_rise_ns - 10.0 * (StatusLongLast + 1) * core_period;
    note($sformatf("A_BIST_EN high for %0.1f clk cycles on a run to address %0d", (bist_en_fall_ns - bist_en_rise_ns)
                   / core_period, StatusLongLast));
    status_poll(status);
    check_capture(status);
    note($sformatf("status with tck stopped: next poll BIST_STATUS %04h", status));
  endtask

  // Poll with tap_tck running until the run's result has been read three times
  // One capture is aimed at a chosen TCK edge after the expected fall of busy, two clk cycles after A_BIST_EN falls,
  // because a gap at the end of a run may last a single TCK, which a poll every 21 TCK would mostly miss.
  task automatic status_poll_across_end(input logic [9:0] last, input int edge_index, input string name);
    logic [15:0] status;
    int polls;
    int after_done;
    logic aimed;
    real busy_fall_ns;
    int edges;
    int pad;
    aimed = 1'b0;
    polls = 0;
    after_done = -1;
    while (after_done < 2 && polls < 60) begin
      if (!aimed && bist_en_rise_ns > request_ns) begin
        busy_fall_ns = bist_en_rise_ns + 10.0 * (last + 1) * core_period + march_extra_ns + 2.0 * core_period;
        edges = int'($floor((busy_fall_ns - $realtime) / TckPeriod));
        pad = edges + edge_index - 3;
        if (pad < 0) begin
          aimed = 1'b1;
          note($sformatf("%s: too late to aim a capture at TCK edge %0d after %0.3f us", name, edge_index,
                         busy_fall_ns / 1000.0));
        end else if (pad < 21) begin
          aimed = 1'b1;
          tap_idle(pad);
          note($sformatf("%s: capture aimed at TCK edge %0d after the expected fall of busy at %0.3f us", name,
                         edge_index, busy_fall_ns / 1000.0));
        end
      end
      status_poll(status);
      polls++;
      check_capture(status);
      if (result_held)
        after_done++;
      note($sformatf("%s: poll %0d: BIST_STATUS %04h captured at %0.3f us (run %b busy %b done %b)", name, polls,
                     status, capture_ns / 1000.0, status[12], status[11], status[10]));
    end
    if (!result_held)
      status_fail(status, $sformatf("%s: no done with the run's fail flags after %0d polls", name, polls));
    $display("bist netlist: %s: BIST_STATUS %04h after %0d polls, fail flags %03h, expected %03h", name, status, polls,
             status[9:0], flags_expected);
  endtask

  // Read the status after rst_n pulsed with tap_tck stopped, so rst_n cleared the result
  task automatic status_after_core_reset();
    logic [15:0] status;
    tck_stop();
    @(posedge clk);
    #(3.0);
    rst_n = 1'b0;
    repeat (StatusResetCycles) @(posedge clk);
    #(3.0);
    rst_n = 1'b1;
    note($sformatf("rst_n low for %0d clk cycles with tap_tck stopped, first poll %0d clk cycles later",
                   StatusResetCycles, StatusResetWaitCycles));
    repeat (StatusResetWaitCycles) @(posedge clk);
    status_poll(status);
    $display("bist netlist: status after rst_n: BIST_STATUS %04h at the first poll (run %b busy %b done %b)", status,
             status[12], status[11], status[10]);
    if (status[11:0] !== 12'h000)
      status_fail(status, "first poll after rst_n, expected neither busy nor done and no fail flags");
    status_poll(status);
    note($sformatf("status after rst_n: next poll BIST_STATUS %04h", status));
    if (status !== 16'h1000)
      status_fail(status, "second poll after rst_n, expected 1000 with the request still set");

    // Clear the request, which must leave nothing behind
    tap_ir(IrBistCtrl);
    bist_ctrl_load(1'b0, StatusShortLast, StatusSelect, {1'b1, StatusShortLast, StatusSelect});
    tap_ir(IrBistStatus);
    status_poll(status);
    note($sformatf("status after rst_n: BIST_STATUS %04h with run cleared", status));
    if (status !== 16'h0000)
      status_fail(status, "with run cleared after rst_n, expected 0000");
  endtask

  // Status checks across the end of runs, a new request and rst_n
  // The second run has A_DOUT[0] of bank 0 stuck at 0, so its done must carry fail flag 0.
  task automatic status_crossing();
    note("status crossing: select 001, tap_tck stopped across the end of a run to address 200");
    status_tck_stopped();

    status_request(StatusShortLast, {1'b1, StatusLongLast, StatusSelect}, 1'b0);
    status_poll_across_end(StatusShortLast, 3, "status run A");

    if (break_macro != 0)
      force `GCI_MACRO_0 .A_DOUT[0] = 1'b0;
    note("status run B: A_DOUT[0] of bank 0 stuck at 0, run cleared and set again");
    status_request(StatusShortLast, {1'b1, StatusShortLast, StatusSelect}, 1'b1);
    status_poll_across_end(StatusShortLast, 2, "status run B");
    if (break_macro != 0)
      release `GCI_MACRO_0 .A_DOUT[0];

    status_after_core_reset();
    $display("bist netlist: status crossing: %0d captures, %0d errors", status_captures, status_errors);
  endtask

  // Configuration ring status
  // ring_load is set and ring_sdo sampled at the falling ring_clk edge, half a period away from the edges that load
  // and shift. The zeros shifted in behind the status word leave the configuration at its reset value.
  real ring_load_ns = 0.0;

  task automatic ring_status_read(output logic [31:0] status);
    logic [95:0] ring;
    @(negedge ring_clk);
    ring_load = 1'b1;
    @(posedge ring_clk);
    ring_load_ns = $realtime;
    @(negedge ring_clk);
    ring_load = 1'b0;
    for (int index = 0; index < 96; index++) begin
      if (index > 0)
        @(negedge ring_clk);
      ring[index] = ring_sdo;
    end
    status = ring[95:64];
  endtask

  // Check bist_active, R[89], in the ring status
  // The link stays idle, so every other status bit must read 0.
  task automatic check_ring_status(input logic [31:0] status, input logic active, input string when);
    logic [31:0] expected;
    expected = {6'd0, active, 25'd0};
    $display("bist netlist: %s: ring status %08h loaded at %0.3f us, bist_active %b, expected %08h", when, status,
             ring_load_ns / 1000.0, status[25], expected);
    if (status !== expected)
      fail($sformatf("ring status %08h in %s, expected %08h", status, when, expected));
  endtask

  // TAP updates with tap_tck stopped
  // BIST_CTRL takes its value at the falling tck edge in Update-DR and is cleared at the falling edge in
  // Test-Logic-Reset, so with tap_tck parked low right after that edge the run must still start or stop.
  localparam logic [9:0] UpdateStopLast = 10'd900;
  localparam int UpdateStopCycles = 4110;
  localparam int ResetStopCycles = 2000;

  // Request a run and stop tap_tck in Update-DR
  task automatic update_dr_tck_stopped(input logic [20:0] previous);
    logic [31:0] value;
    logic [31:0] status;
    logic [20:0] control;
    logic tdo;
    control = {1'b1, UpdateStopLast, AllMacros};
    plan_all(UpdateStopLast);
    tap_ir(IrBistCtrl);

    // Shift the request in and stop after the falling edge in Update-DR
    tap_dr_to_update(21, {11'h0, control}, value);
    if (value[20:0] !== previous)
      fail($sformatf("BIST_CTRL captured %06h, expected %06h", value[20:0], previous));
    tck_stop();
    note($sformatf("BIST_CTRL shifted with run 1, last %0d, select %03h, tap_tck stopped low in Update-DR",
                   UpdateStopLast, AllMacros));

    // Read the ring with no tck edge after the one in Update-DR
    // The read comes 4,110 clk cycles after the stop, well inside the 9,030 cycles of a run to address 900.
    repeat (UpdateStopCycles) @(posedge clk);
    ring_status_read(status);
    check_ring_status(status, 1'b1, "Update-DR with tck stopped");

    // Leave Update-DR by one more edge, which starts the run where the update waits for the rising edge
    tap_step(1'b0, 1'b0, tdo);
    tap_idle(20);
    ring_status_read(status);
    check_ring_status(status, 1'b1, "Run-Test/Idle after Update-DR");

    // Clear the request, then wait out the exit and the bank clear
    bist_ctrl_load(1'b0, UpdateStopLast, AllMacros, control);
    tap_idle(int'(1024 * core_period / TckPeriod) + 20);
  endtask

  // Cancel a run by a TMS reset and stop tap_tck in Test-Logic-Reset
  task automatic tms_reset_tck_stopped(input logic [20:0] previous);
    logic [31:0] status;
    logic tdo;
    plan_all(LastAddress);
    bist_ctrl_load(1'b1, LastAddress, AllMacros, previous);
    note_exits();

    // Check that the run has started, some 1,200 clk cycles into it
    tap_idle(20);
    ring_status_read(status);
    check_ring_status(status, 1'b1, "Run-Test/Idle before the TMS reset");
    note($sformatf("March accesses %0d/%0d on bank 0, %0d clk cycles after Update-DR, before the TMS reset",
                   u_monitor_0.seen, u_monitor_0.expected, int'(($realtime - update_ns) / core_period)));

    // Go from Run-Test/Idle to Shift-IR
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // Hold tap_tms high into Test-Logic-Reset and stop there
    repeat (tms_reset_cycles) tap_step(1'b1, 1'b0, tdo);
    tck_stop();
    note($sformatf("tap_tms high for %0d TCK from Shift-IR, then tap_tck stopped low", tms_reset_cycles));

    // Read the ring with tck still stopped
    // 2,000 clk cycles leave some 900 beyond the exit, the 1,024-cycle bank clear and the ring's status delay, and
    // 7,000 before an uncancelled run would end.
    repeat (ResetStopCycles) @(posedge clk);
    ring_status_read(status);
    check_ring_status(status, 1'b0, "Test-Logic-Reset with tck stopped");
    check_exits("TMS reset with tck stopped");

    // Restart tap_tck, then wait out a late cancel and its bank clear
    tap_to_idle();
    tap_idle(int'(1024 * core_period / TckPeriod) + 20);
  endtask

  // Run both cases and count their errors
  task automatic tck_stopped_updates();
    int errors_before;
    errors_before = errors;
    note("TAP updates with tck stopped: select 3ff, Update-DR of a run to address 900");
    update_dr_tck_stopped({1'b0, StatusShortLast, StatusSelect});
    note("TAP updates with tck stopped: TMS reset from Shift-IR during a run to address 1023");
    tms_reset_tck_stopped({1'b0, UpdateStopLast, AllMacros});
    $display("bist netlist: TAP updates with tck stopped: %0d errors", errors - errors_before);
  endtask

  // Test sequence
  initial begin : test_sequence
    logic [15:0] status;
    logic tdo;
    int polls;
    real started_us;

    void'($value$plusargs("poll_us=%f", poll_us));
    void'($value$plusargs("idcode=%h", expect_idcode));
    void'($value$plusargs("bypass_delay=%d", expect_bypass_delay));
    void'($value$plusargs("tms_reset_cycles=%d", tms_reset_cycles));
    void'($value$plusargs("trst_cycles=%d", trst_cycles));
    void'($value$plusargs("cancel_after_us=%f", cancel_after_us));
    plan_all(LastAddress);

    // Release rst_n 3 ns after a clk edge, after eight cycles low
    repeat (8) @(posedge clk);
    #(3.0);
    rst_n = 1'b1;
    note("rst_n released");

    // Release tap_trst_n, then reset the TAP through tap_tms as well
    repeat (3) @(posedge tap_tck);
    @(negedge tap_tck);
    #(TckPeriod / 10.0);
    tap_trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    note("TAP reset, in Run-Test/Idle");

    // Read the IDCODE selected by the reset
    check_idcode("after reset");

    // Search for the planted fault in place of the other checks
    if (fault_macro >= 0) begin
      find_fault();
      tap_ir(IrIdcode);
      check_idcode("after the fault runs");
      $display("bist netlist: IDCODE %08h (expected %08h), %0d bench errors", idcode_read, expect_idcode, errors);
      finish_run();
      disable test_sequence;
    end

    // Pass a pattern through BYPASS, by its code and by an unused one
    check_bypass(IrBypass, "BYPASS");
    check_bypass(IrUnused, "unused code");

    // Cancel a run by each TAP reset
    cancelled_run("TMS reset", cancel_after_us);
    cancelled_run("TRST reset", cancel_after_us + 10.0);

    // Request the run with select and last set first
    tap_ir(IrBistCtrl);
    bist_ctrl_write(1'b0, 21'h0);
    bist_ctrl_write(1'b1, {1'b0, LastAddress, AllMacros});
    started_us = $realtime / 1000.0;

    // Poll BIST_STATUS until done
    tap_ir(IrBistStatus);
    bist_status_read(status);
    note($sformatf("first poll: BIST_STATUS %04h", status));
    if (status[11] !== 1'b1 || status[10] !== 1'b0 || status[12] !== 1'b1)
      fail($sformatf("BIST_STATUS %04h just after the request, expected busy, not done, run seen", status));
    polls = 1;
    while (status[10] !== 1'b1 && (^status) !== 1'bx) begin
      tap_idle(int'(poll_us * 1000.0 / TckPeriod));
      bist_status_read(status);
      polls++;
      note($sformatf("poll %0d: BIST_STATUS %04h, busy %b done %b, March accesses %0d/%0d on bank 0, %0d/%0d on result A",
                     polls, status, status[11], status[10], u_monitor_0.seen, u_monitor_0.expected,
                     u_monitor_8.seen, u_monitor_8.expected));
    end
    if ((^status) === 1'bx)
      fail($sformatf("BIST_STATUS %04h has unknown bits", status));

    // Check the final status and each macro
    $display("bist netlist: BIST_STATUS %04h after %0d polls, done %b busy %b run %b fail flags %03h, run took %0.1f us",
             status, polls, status[10], status[11], status[12], status[9:0], $realtime / 1000.0 - started_us);
    if (status[11] !== 1'b0 || status[12] !== 1'b1)
      fail($sformatf("BIST_STATUS %04h at done, busy still set or run not seen", status));
    if (status[9:0] !== 10'h0)
      fail($sformatf("fail flags %03h set", status[9:0]));
    report_macros(status[9:0]);
    if (macro_problems != 0)
      fail($sformatf("%0d macro checks failed", macro_problems));

    // Clear the request and check that done holds
    tap_ir(IrBistCtrl);
    bist_ctrl_write(1'b0, {1'b1, LastAddress, AllMacros});
    tap_ir(IrBistStatus);
    bist_status_read(status);
    note($sformatf("after run cleared: BIST_STATUS %04h", status));
    if (status[10] !== 1'b1 || status[12] !== 1'b0 || status[11] !== 1'b0)
      fail($sformatf("BIST_STATUS %04h after run cleared, expected done, not busy, run not seen", status));

    // Read BIST_STATUS across the end of runs, a new request and rst_n
    status_crossing();

    // Start and cancel runs with tap_tck stopped right after the update
    tck_stopped_updates();

    // Load IDCODE by instruction
    tap_ir(IrIdcode);
    check_idcode("by instruction");

    $display("bist netlist: IDCODE %08h (expected %08h), %0d bench errors", idcode_read, expect_idcode, errors);
    finish_run();
  end

endmodule
