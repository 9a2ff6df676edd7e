// Macro BIST port monitor

`timescale 1ns/1ps

module gci_bist_monitor #(
  parameter int    Width = 32,
  parameter int    Depth = 1024,
  parameter int    Index = 0,
  parameter string Name  = "bank 0"
) (
  input wire             clk,
  input wire             bist_en,
  input wire             men,
  input wire             wen,
  input wire             ren,
  input wire [$clog2(Depth)-1:0] addr,
  input wire [Width-1:0] din,
  input wire [Width-1:0] bm,
  input wire [Width-1:0] dout,
  input wire             port_men,
  input wire             port_wen,
  input wire [$clog2(Depth)-1:0] port_addr,
  input wire [Width-1:0] port_din
);

  localparam int MaxOperations = 10 * Depth;
  localparam int ErrorLimit = 5;

  logic         expect_write [MaxOperations];
  int           expect_address [MaxOperations];
  logic         expect_value [MaxOperations];
  int           expected = 0;
  int           seen = 0;
  int           writes = 0;
  int           reads = 0;
  int           stream_errors = 0;
  int           read_mismatches = 0;
  int           low_address = -1;
  int           high_address = -1;
  logic         read_pending = 1'b0;
  logic         read_value;
  int           read_address;

  // Runs, exits and the clear that follows an exit
  int           runs = 0;
  int           exits = 0;
  int           exit_seen = 0;
  int           idle_errors = 0;
  int           cleared = 0;
  logic         bist_en_previous = 1'b0;
  logic         access_previous = 1'b0;
  logic         clear_seen [Depth];

  // Planted read fault and the bad reads of the current run
  int           fault_address = -1;
  logic         fault_hit = 1'b0;
  logic         fault_level = 1'b0;
  int           run_mismatches = 0;

  // Take the fault from the run's plusargs
  initial begin
    int macro;
    macro = -1;
    void'($value$plusargs("fault_macro=%d", macro));
    if (macro == Index)
      void'($value$plusargs("fault_address=%d", fault_address));
  end

  // Build the March C- operations this macro must see
  // Addresses above the macro's last word are skipped, as the controller disables the macro there.
  function automatic void push(input logic write, input int address, input logic value);
    if (address < Depth) begin
      expect_write[expected] = write;
      expect_address[expected] = address;
      expect_value[expected] = value;
      expected++;
    end
  endfunction

  function automatic void plan(input int last);
    expected = 0;
    for (int address = 0; address <= last; address++)
      push(1'b1, address, 1'b0);
    for (int address = 0; address <= last; address++) begin
      push(1'b0, address, 1'b0);
      push(1'b1, address, 1'b1);
    end
    for (int address = 0; address <= last; address++) begin
      push(1'b0, address, 1'b1);
      push(1'b1, address, 1'b0);
    end
    for (int address = last; address >= 0; address--) begin
      push(1'b0, address, 1'b0);
      push(1'b1, address, 1'b1);
    end
    for (int address = last; address >= 0; address--) begin
      push(1'b0, address, 1'b1);
      push(1'b1, address, 1'b0);
    end
    for (int address = 0; address <= last; address++)
      push(1'b0, address, 1'b0);
  endfunction

  function automatic void stream_error(input string text);
    stream_errors++;
    if (stream_errors <= ErrorLimit)
      $display("%11.3f us  ERROR: macro %0d (%s): %s", $realtime / 1000.0, Index, Name, text);
  endfunction

  // Check each access against the plan
  always @(posedge clk) begin
    if (read_pending) begin
      read_pending = 1'b0;
    end

    // Start a new plan at each rise of A_BIST_EN and keep the count of a cancelled run at its fall
    if (bist_en === 1'b1 && bist_en_previous !== 1'b1) begin
      runs++;
      seen = 0;
      run_mismatches = 0;
      writes = 0;
      reads = 0;
      low_address = -1;
      high_address = -1;
    end
    if (bist_en === 1'b0 && bist_en_previous === 1'b1) begin
      exits++;
      exit_seen = seen;
      cleared = 0;
      foreach (clear_seen[address])
        clear_seen[address] = 1'b0;
    end

    // Require an idle cycle on both ports before and after every change of A_BIST_EN
    if ((bist_en ^ bist_en_previous) === 1'b1 && (port_men !== 1'b0 || men !== 1'b0 || access_previous)) begin
      idle_errors++;
      if (idle_errors <= ErrorLimit)
        $display("%11.3f us  ERROR: macro %0d (%s): access next to A_BIST_EN going from %b to %b",
                 $realtime / 1000.0, Index, Name, bist_en_previous, bist_en);
    end
    access_previous = port_men !== 1'b0 || men !== 1'b0;
    bist_en_previous = bist_en;

    // Count the words the sequencer clears on the functional port
    if (bist_en === 1'b0 && port_men === 1'b1 && port_wen === 1'b1 && port_din === '0
        && (^port_addr) !== 1'bx && !clear_seen[port_addr]) begin
      clear_seen[port_addr] = 1'b1;
      cleared++;
    end

    // Mark a read of the fault address until the next access
    // The mark and its level change in the nonblocking region, so every register that samples A_DOUT at this edge
    // still sees the true pins.
    if (bist_en === 1'b1 && men === 1'b1)
      fault_hit <= fault_address >= 0 && ren === 1'b1 && wen === 1'b0 && int'(addr) == fault_address;

    if (bist_en === 1'b1 && men === 1'b1) begin
      if ((^{wen, ren, addr}) === 1'bx || !(wen ^ ren)) begin
        stream_error($sformatf("access with wen %b ren %b address %h", wen, ren, addr));
      end else if (seen >= expected) begin
        stream_error($sformatf("access %0d beyond the %0d planned", seen + 1, expected));
      end else begin
        if (wen !== expect_write[seen] || int'(addr) != expect_address[seen])
          stream_error($sformatf("access %0d is %s at %0d, planned %s at %0d", seen, wen ? "write" : "read",
                                 addr, expect_write[seen] ? "write" : "read", expect_address[seen]));
        if (wen && (din !== {Width{expect_value[seen]}} || bm !== {Width{1'b1}}))
          stream_error($sformatf("write %0d at %0d carries data %h mask %h", seen, addr, din, bm));
        if (wen)
          writes++;
        else
          reads++;
        if (!wen) begin
          read_pending = 1'b1;
          read_value = expect_value[seen];
          read_address = addr;
          if (fault_address >= 0)
            fault_level <= !expect_value[seen];
        end
        if (low_address < 0 || int'(addr) < low_address)
          low_address = addr;
        if (int'(addr) > high_address)
          high_address = addr;
      end
      seen++;
    end
  end

  // Read data at the macro pins, half a cycle after the read
  always @(negedge clk) begin
    if (read_pending && dout !== {Width{read_value}}) begin
      read_mismatches++;
      run_mismatches++;
      if (read_mismatches <= ErrorLimit)
        $display("%11.3f us  macro %0d (%s): read at %0d returns %h", $realtime / 1000.0, Index, Name,
                 read_address, dout);
    end
  end

  // Verdict line for this macro
  // A broken macro passes here only when its stuck bit reached the pins and the chip flagged it.
  task automatic report(input logic fail_flag, input logic broken, inout int problems);
    logic  ok;
    string verdict;
    if (broken)
      ok = fail_flag === 1'b1 && read_mismatches > 0;
    else
      ok = fail_flag === 1'b0 && read_mismatches == 0;
    ok = ok && seen == expected && stream_errors == 0 && idle_errors == 0;
    if (!ok)
      verdict = "FAIL";
    else if (broken)
      verdict = "flagged as forced";
    else
      verdict = "pass";
    $display("bist netlist: macro %0d (%s): fail flag %b, %0d of %0d March accesses (%0d writes, %0d reads, addresses %0d to %0d), %0d sequence errors, %0d bad reads at the pins: %s",
             Index, Name, fail_flag, seen, expected, writes, reads, low_address, high_address, stream_errors,
             read_mismatches, verdict);
    if (!ok)
      problems++;
  endtask

  // Verdict line for one run of the address search on this macro alone
  // The fail flag must agree with the bad reads seen at the pins in the same run.
  task automatic report_search(input int last, input logic fail_flag, inout int problems);
    logic  ok;
    string verdict;
    ok = fail_flag !== 1'bx && fail_flag === (run_mismatches > 0) && seen == expected && stream_errors == 0
         && idle_errors == 0;
    if (!ok)
      verdict = "FAIL";
    else if (fail_flag)
      verdict = "fails";
    else
      verdict = "passes";
    $display("bist netlist: search to address %0d: macro %0d (%s): fail flag %b, %0d of %0d March accesses, %0d bad reads at the pins: %s",
             last, Index, Name, fail_flag, seen, expected, run_mismatches, verdict);
    if (!ok)
      problems++;
  endtask

  // Verdict line for a run cancelled through the TAP
  // Every macro must have left BIST through its normal exit part way through the run, and every sample bank must
  // then have been cleared to zero on its functional port.
  task automatic report_cancel(input string reset, input int exits_before, input logic clears, inout int problems);
    logic  ok;
    string clear_text;
    string verdict;
    if (clears)
      clear_text = $sformatf("%0d of %0d words cleared", cleared, Depth);
    else
      clear_text = "not cleared by the sequencer";
    ok = exits == exits_before + 1 && exit_seen > 0 && exit_seen < expected && stream_errors == 0
         && idle_errors == 0 && (!clears || cleared == Depth);
    if (ok)
      verdict = "cancelled";
    else
      verdict = "FAIL";
    $display("bist netlist: %s: macro %0d (%s): A_BIST_EN fell after %0d of %0d March accesses, %0d exits, %0d accesses next to A_BIST_EN, %0d sequence errors, %s: %s",
             reset, Index, Name, exit_seen, expected, exits - exits_before, idle_errors, stream_errors, clear_text,
             verdict);
    if (!ok)
      problems++;
  endtask

endmodule
