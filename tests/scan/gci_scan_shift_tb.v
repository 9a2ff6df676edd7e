// Scan shift bench
`timescale 1ns/1ps
module gci_scan_shift_tb;
  localparam integer CHAINS = 4;
  localparam integer WIDTH = 16384;
  localparam integer MARGIN = 64;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;
  wire [7:0] out_data;
  wire out_valid;
  wire out_last;
  wire out_irq;
  wire ring_sdo;
  wire tap_tdo;

  reg [WIDTH-1:0] sent [0:CHAINS-1];
  reg [WIDTH-1:0] seen [0:CHAINS-1];
  reg [WIDTH-1:0] window;
  integer length [0:CHAINS-1];
  integer longest;
  integer cycles;
  integer seed;
  integer chain;
  integer cycle;
  integer lag;
  integer measured;
  integer compared;
  integer mismatches;
  integer unknown;
  integer closest;
  integer closest_count;
  integer count;
  integer value;

  // Run clk at the 40 ns shift period
  always #20 clk = ~clk;

  // Hold the TAP and the ring clock still, since scan mode moves the ring registers onto clk
  gci_chip dut (
    .clk(clk), .rst_n(rst_n),
    .link_data(8'h00), .link_valid(1'b0), .link_frame(1'b0), .link_strobe(1'b0),
    .out_data(out_data), .out_valid(out_valid), .out_last(out_last), .out_irq(out_irq), .out_ready(1'b0),
    .ring_clk(1'b0), .ring_sdi(1'b0), .ring_load(1'b0), .ring_sdo(ring_sdo),
    .tap_tck(1'b0), .tap_tms(1'b1), .tap_tdi(1'b0), .tap_trst_n(1'b0), .tap_tdo(tap_tdo),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    // Read the chain lengths
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan-shift: ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // Shift the longest chain twice over, with a margin each side of the lag search
    cycles = 2 * (longest + MARGIN);
    if (cycles > WIDTH) begin
      $display("scan-shift: ERROR %0d cycles exceed the bench width of %0d", cycles, WIDTH);
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      sent[chain] = {WIDTH{1'b0}};
      seen[chain] = {WIDTH{1'bx}};
      for (cycle = 0; cycle < cycles; cycle = cycle + 1)
        sent[chain][cycle] = $random(seed);
    end

    // Reset for eight cycles and release 4 ns after a rising edge
    $display("scan-shift: reset with scan_mode=1, scan_en=1, clk at 40 ns");
    repeat (8) @(posedge clk);
    #4 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Drive each bit 10 ns after a rising edge and read the outputs 5 ns before the next
    $display("scan-shift: shifting %0d cycles through chains of %0d, %0d, %0d and %0d", cycles,
             length[0], length[1], length[2], length[3]);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(posedge clk);
      #10;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = sent[chain][cycle];
      #25;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][cycle] = scan_out[chain];
      if (cycle % 500 == 499)
        $display("scan-shift: cycle %0d of %0d at %0d ns", cycle + 1, cycles, $time);
    end

    // Compare each chain at its expected length and find the lag at which it matches exactly
    window = {WIDTH{1'b0}};
    for (cycle = longest + MARGIN; cycle < cycles; cycle = cycle + 1)
      window[cycle] = 1'b1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared = 0;
      mismatches = 0;
      unknown = 0;
      for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
        compared = compared + 1;
        if (seen[chain][cycle] !== sent[chain][cycle - length[chain]])
          mismatches = mismatches + 1;
        if (seen[chain][cycle] === 1'bx || seen[chain][cycle] === 1'bz)
          unknown = unknown + 1;
      end
      measured = -1;
      closest = -1;
      closest_count = WIDTH;
      for (lag = 0; lag <= longest + MARGIN && measured < 0; lag = lag + 1) begin
        if (((seen[chain] ^ (sent[chain] << lag)) & window) === {WIDTH{1'b0}})
          measured = lag;
        count = $countones((seen[chain] ^ (sent[chain] << lag)) & window);
        if (count < closest_count) begin
          closest = lag;
          closest_count = count;
        end
      end
      if (measured >= 0)
        $display("scan-shift: chain %0d length expected %0d, measured %0d, ", chain, length[chain], measured,
                 "bits compared %0d, mismatches %0d, unknown %0d", compared, mismatches, unknown);
      else
        $display("scan-shift: chain %0d length expected %0d, measured none (closest lag %0d), ", chain, length[chain],
                 closest, "bits compared %0d, mismatches %0d, unknown %0d", compared, mismatches, unknown);
    end
    $display("scan-shift: bench done");
    $finish;
  end
endmodule
