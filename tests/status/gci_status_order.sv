// BIST status order properties

module gci_status_order (
  input logic       clk,
  input logic       rst_n,
  input logic       bist_run,
  input logic       run_sync,
  input logic       run_busy,
  input logic       run_done,
  input logic [9:0] run_fail,
  input logic       bist_run_core,
  input logic       bist_busy,
  input logic       bist_done,
  input logic [9:0] bist_fail
);

  logic       past_valid = 1'b0;
  logic       run_last = 1'b0;
  logic [3:0] run_age = '0;
  logic       busy_seen;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  // Hold run for eight cycles after each change
  // A TAP update takes tens of tck cycles, and tck runs at 10 MHz at most, so run never changes faster.
  always_ff @(posedge clk) begin
    run_last <= bist_run;
    if (bist_run != run_last) run_age <= '0;
    else if (run_age != 4'd15) run_age <= run_age + 4'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) busy_seen <= 1'b0;
    else if (bist_busy) busy_seen <= 1'b1;
  end

  always_comb begin
    assume (past_valid || !rst_n);
    if (past_valid && bist_run != run_last) assume (run_age >= 4'd8);
  end

  always_ff @(posedge clk) begin
    if (past_valid && rst_n && $past(rst_n)) begin
      // Change one status bit a cycle
      one_change: assert ((bist_run_core != $past(bist_run_core)) + (bist_busy != $past(bist_busy))
        + (bist_done != $past(bist_done)) <= 2'd1);

      // Change the fail copy only while done reads 0
      fail_under_done: assert (bist_fail == $past(bist_fail) || !bist_done && !$past(bist_done));

      // Keep the flags final while the run reads done
      fail_final: assert (!(run_done && $past(run_done)) || run_fail == $past(run_fail));
    end

    if (past_valid && rst_n) begin
      // Show done with the flags of the finished run
      done_true: assert (!(bist_run_core && bist_done && !bist_busy)
        || bist_fail == run_fail && run_done && !run_busy);

      // Show a cancelled run only after a reset
      cancel_after_reset: assert (!(bist_run_core && !bist_busy && !bist_done) || !busy_seen);
    end
  end

endmodule

bind gci_mbist gci_status_order u_status_order (.*);
