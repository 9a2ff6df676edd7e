// Sample buffer sequencer

module gci_sequencer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [61:0] cfg_pending,
  output logic [23:0] f_base,
  output logic [23:0] f_step,
  output logic [23:0] f_second,
  input  logic        strobe,
  input  logic        strobe_first,
  input  logic        write_request,
  output logic        receive_enable,
  output logic [7:0]  bin_count,
  output logic [6:0]  epoch,
  output logic        clear_active,
  output logic [9:0]  clear_row,
  output logic        read_valid,
  output logic [2:0]  read_bank,
  output logic [9:0]  read_row,
  output logic        commit_read,
  output logic        commit_ring,
  output logic        commit_zero,
  output logic [9:0]  commit_row,
  output logic [6:0]  commit_epoch,
  output logic        stream_valid,
  output logic        stream_first,
  output logic        stream_bin_start,
  output logic [2:0]  stream_bank,
  output logic [7:0]  stream_bin,
  output logic        search_flush,
  output logic        search_start,
  output logic [6:0]  search_w0,
  output logic [7:0]  search_bins,
  output logic        search_stop,
  output logic        search_abort,
  output logic        discard,
  input  logic        bin_ended,
  input  logic [7:0]  ended_bin,
  input  logic        tree_busy,
  input  logic        search_busy,
  input  logic        result_overrun,
  input  logic        bist_request,
  output logic        bist_grant,
  output logic [7:0]  search_overruns,
  output logic [7:0]  result_overruns
);

  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);
  localparam logic [3:0] DRAIN_CYCLES = 4'd10;

  typedef enum logic [2:0] {
    CLEAR  = 3'd0,
    IDLE   = 3'd1,
    COMMIT = 3'd2,
    DRAIN  = 3'd3,
    SEARCH = 3'd4,
    FINISH = 3'd5,
    STOP   = 3'd6,
    BIST   = 3'd7
  } sequencer_state_t;

  sequencer_state_t state;

  logic        search_enable;
  logic        phase_restrict;
  logic [3:0]  bit_phase;
  logic [7:0]  pending_bins;

  logic        held;
  logic        search_pending;
  logic [3:0]  drain_count;
  logic [4:0]  commit_group;
  logic        commit_final;
  logic [9:0]  ring_base;
  logic        abort_pending;

  logic [7:0]  bin;
  logic [3:0]  pass;
  logic [5:0]  index;
  logic [5:0]  offset;
  logic [5:0]  window_offset;
  logic [9:0]  row_base;
  logic        gap;

  logic        schedule_first;
  logic        schedule_bin_start;
  logic [7:0]  schedule_bin;
  logic        delay_valid;
  logic        delay_first;
  logic        delay_bin_start;
  logic [2:0]  delay_bank;
  logic [7:0]  delay_bin;

  logic        epoch_strobe;
  logic        search_ending;
  logic        search_running;
  logic        abort;
  logic        bist_entry;
  logic        commit_done;
  logic        drain_done;
  logic        start_commit;
  logic [6:0]  start_epoch;
  logic [3:0]  start_octet;
  logic [2:0]  start_row;
  logic [6:0]  window_start;
  logic [6:0]  window_modulo;
  logic [3:0]  window_phase;
  logic        trigger;
  logic [6:0]  epoch_next;
  logic [6:0]  commit_epoch_next;
  logic        search_done;
  logic [8:0]  search_overruns_sum;
  logic [8:0]  result_overruns_sum;

  // Reduce sub-epoch counts
  function automatic logic [6:0] modulo_40(input logic [6:0] value);
    if (value >= 7'd80) begin
      return value - 7'd80;
    end else if (value >= 7'd40) begin
      return value - 7'd40;
    end
    return value;
  endfunction

  function automatic logic [6:0] next_epoch(input logic [6:0] value);
    return (value == 7'd119) ? 7'd0 : value + 7'd1;
  endfunction

  // Decode this cycle's events
  assign epoch_next        = next_epoch(epoch);
  assign commit_epoch_next = next_epoch(commit_epoch);
  assign epoch_strobe      = strobe && !strobe_first;
  assign search_ending     = bin_ended && ended_bin + 8'd1 == search_bins;
  assign search_running    = (state == SEARCH) || (state == FINISH && !search_ending);
  assign abort             = epoch_strobe && search_running;
  assign bist_entry        = bist_request && state != STOP && state != BIST;
  assign drain_done        = (drain_count == DRAIN_CYCLES);
  assign commit_done       = commit_final && !write_request;
  assign search_done       = !gap && index == 6'd39 && pass == LAST_PASS && bin + 8'd1 == search_bins;

  always_comb begin
    start_commit = 1'b0;
    start_epoch  = epoch;
    if (state == IDLE || (state == FINISH && search_ending)) begin
      start_commit = epoch_strobe;
    end else if (state == DRAIN) begin
      start_commit = drain_done;
      start_epoch  = commit_epoch;
    end else if (state == COMMIT) begin
      start_commit = commit_done && (held || epoch_strobe);
      start_epoch  = commit_epoch_next;
    end
  end

  // Find the ring row of a new commit, (s div 8) mod 5
  assign start_octet   = start_epoch[6:3];
  assign start_row     = (start_octet >= 4'd10) ? 3'(start_octet - 4'd10)
                       : (start_octet >= 4'd5) ? 3'(start_octet - 4'd5) : start_octet[2:0];

  // Find the window of the committed sub-epoch
  assign window_start  = (commit_epoch >= 7'd39) ? commit_epoch - 7'd39 : commit_epoch + 7'd81;
  assign window_modulo = modulo_40(window_start);

  always_comb begin
    if (window_modulo >= 7'd30) begin
      window_phase = 4'(window_modulo - 7'd30);
    end else if (window_modulo >= 7'd20) begin
      window_phase = 4'(window_modulo - 7'd20);
    end else if (window_modulo >= 7'd10) begin
      window_phase = 4'(window_modulo - 7'd10);
    end else begin
      window_phase = 4'(window_modulo);
    end
  end

  assign trigger = search_enable && bin_count != 8'd0 && (!phase_restrict || window_phase == bit_phase);

  // Apply the configuration
  // The load is taken at every accepted strobe, so an unchanged pending copy keeps the active one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count      <= 8'd0;
      f_base         <= 24'd0;
      f_step         <= 24'd0;
      f_second       <= 24'd0;
      search_enable  <= 1'b0;
      phase_restrict <= 1'b0;
      bit_phase      <= 4'd0;
    end else if (strobe) begin
      bin_count      <= pending_bins;
      f_base         <= cfg_pending[31:8];
      f_step         <= cfg_pending[55:32];
      f_second       <= cfg_pending[31:8] + cfg_pending[55:32];
      search_enable  <= cfg_pending[56];
      phase_restrict <= cfg_pending[57];
      bit_phase      <= cfg_pending[61:58];
    end
  end

  assign pending_bins = (cfg_pending[7:0] > 8'd192) ? 8'd192 : cfg_pending[7:0];

  // Step the control state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= CLEAR;
      receive_enable <= 1'b0;
      clear_active   <= 1'b0;
      clear_row      <= 10'd0;
      epoch          <= 7'd0;
      commit_epoch   <= 7'd0;
      held           <= 1'b0;
      search_pending <= 1'b0;
      drain_count    <= 4'd0;
      bist_grant     <= 1'b0;
      search_w0      <= 7'd0;
      window_offset  <= 6'd0;
      discard        <= 1'b0;
    end else begin
      discard <= 1'b0;
      if (bist_entry) begin
        state          <= STOP;
        receive_enable <= 1'b0;
        clear_active   <= 1'b0;
        held           <= 1'b0;
        search_pending <= 1'b0;
        drain_count    <= 4'd0;
        discard        <= 1'b1;
      end else begin
        if (epoch_strobe && (state == IDLE || state == FINISH || state == SEARCH)) begin
          epoch <= epoch_next;
        end else if (epoch_strobe && (state == COMMIT || state == DRAIN) && !held) begin
          epoch <= epoch_next;
          held  <= 1'b1;
        end

        if (start_commit) begin
          state          <= COMMIT;
          commit_epoch   <= start_epoch;
          search_pending <= 1'b0;
          if (state == COMMIT) begin
            held <= 1'b0;
          end
        end else begin
          case (state)
            CLEAR: begin
              clear_active <= 1'b1;
              if (clear_active) begin
                clear_row <= clear_row + 10'd1;
              end
              if (clear_active && clear_row == 10'd1023) begin
                state          <= IDLE;
                clear_active   <= 1'b0;
                receive_enable <= 1'b1;
              end
            end
            IDLE: begin
              if (search_pending && !search_busy) begin
                state          <= SEARCH;
                search_pending <= 1'b0;
              end
            end
            COMMIT: begin
              if (commit_done) begin
                state          <= IDLE;
                search_pending <= trigger;
                search_w0      <= window_start;
                window_offset  <= 6'(window_modulo);
              end
            end
            DRAIN: begin
              drain_count <= drain_count + 4'd1;
            end
            SEARCH: begin
              if (abort) begin
                state        <= DRAIN;
                drain_count  <= 4'd0;
                commit_epoch <= epoch;
              end else if (search_done) begin
                state <= FINISH;
              end
            end
            FINISH: begin
              if (abort) begin
                state        <= DRAIN;
                drain_count  <= 4'd0;
                commit_epoch <= epoch;
              end else if (search_ending) begin
                state <= IDLE;
              end
            end
            STOP: begin
              drain_count <= drain_count + 4'd1;
              if (drain_done) begin
                state      <= BIST;
                bist_grant <= 1'b1;
              end
            end
            BIST: begin
              if (!bist_request) begin
                state      <= CLEAR;
                bist_grant <= 1'b0;
                clear_row  <= 10'd0;
                epoch      <= 7'd0;
              end
            end
          endcase
        end
      end
    end
  end

  // Step the commit
  // Each group of eight bins is read, written back as zero and later written to the ring. The ring write of a
  // group follows the read of the next group, so one link write between them still finds the data in the bank
  // read register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_read  <= 1'b0;
      commit_ring  <= 1'b0;
      commit_final <= 1'b0;
      commit_zero  <= 1'b0;
      commit_group <= 5'd0;
      commit_row   <= 10'd0;
      ring_base    <= 10'd0;
    end else if (bist_entry || (state == COMMIT && commit_done && !start_commit)) begin
      commit_read  <= 1'b0;
      commit_ring  <= 1'b0;
      commit_final <= 1'b0;
      commit_zero  <= 1'b0;
    end else if (start_commit) begin
      commit_read  <= 1'b1;
      commit_ring  <= 1'b0;
      commit_final <= 1'b0;
      commit_zero  <= 1'b0;
      commit_group <= 5'd0;
      commit_row   <= {4'b1111, 5'd0, start_epoch[0]};
      ring_base    <= {7'd0, start_row};
    end else if (state == COMMIT && !write_request) begin
      if (commit_read) begin
        commit_read <= 1'b0;
        if (commit_group == 5'd0) begin
          commit_zero <= 1'b1;
        end else begin
          commit_ring <= 1'b1;
          commit_row  <= ring_base;
        end
      end else if (commit_ring) begin
        commit_ring  <= 1'b0;
        commit_final <= 1'b0;
        commit_zero  <= 1'b1;
        commit_row  <= {4'b1111, commit_group, commit_epoch[0]};
        ring_base   <= ring_base + 10'd40;
      end else begin
        commit_zero  <= 1'b0;
        commit_group <= commit_group + 5'd1;
        if (commit_group == 5'd23) begin
          commit_ring  <= 1'b1;
          commit_final <= 1'b1;
          commit_row   <= ring_base;
        end else begin
          commit_read <= 1'b1;
          commit_row  <= {4'b1111, commit_group + 5'd1, commit_epoch[0]};
        end
      end
    end
  end

  // Schedule the search
  // In IDLE a commit starts exactly at an epoch strobe, so the strobe stands in for start_commit here and keeps
  // the commit step off the schedule registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_start <= 1'b0;
      search_bins  <= 8'd0;
      bin          <= 8'd0;
      pass         <= 4'd0;
      index        <= 6'd0;
      offset       <= 6'd0;
      row_base     <= 10'd0;
      gap          <= 1'b0;
    end else begin
      search_start <= 1'b0;
      if (state == IDLE && search_pending && !search_busy && !epoch_strobe && !bist_entry) begin
        search_start <= 1'b1;
        search_bins  <= bin_count;
        bin          <= 8'd0;
        pass         <= 4'd0;
        index        <= 6'd0;
        offset       <= window_offset;
        row_base     <= 10'd0;
        gap          <= 1'b0;
      end else if (state == SEARCH) begin
        if (gap) begin
          gap <= 1'b0;
        end else if (index == 6'd39) begin
          index  <= 6'd0;
          offset <= window_offset;
          if (pass == LAST_PASS) begin
            pass     <= 4'd0;
            bin      <= bin + 8'd1;
            row_base <= row_base + 10'd5;
            gap      <= 1'b1;
          end else begin
            pass <= pass + 4'd1;
          end
        end else begin
          index  <= index + 6'd1;
          offset <= (offset == 6'd39) ? 6'd0 : offset + 6'd1;
        end
      end
    end
  end

  // Request bank reads and feed the lanes
  // The stream trails the first read of each word by two cycles, the bank read register and the lane select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid         <= 1'b0;
      read_bank          <= 3'd0;
      read_row           <= 10'd0;
      schedule_first     <= 1'b0;
      schedule_bin_start <= 1'b0;
      schedule_bin       <= 8'd0;
      delay_valid        <= 1'b0;
      delay_first        <= 1'b0;
      delay_bin_start    <= 1'b0;
      delay_bank         <= 3'd0;
      delay_bin          <= 8'd0;
      stream_valid       <= 1'b0;
      stream_first       <= 1'b0;
      stream_bin_start   <= 1'b0;
      stream_bank        <= 3'd0;
      stream_bin         <= 8'd0;
      search_flush       <= 1'b0;
    end else begin
      search_flush <= abort || bist_entry;
      if (abort || bist_entry) begin
        read_valid   <= 1'b0;
        delay_valid  <= 1'b0;
        stream_valid <= 1'b0;
      end else begin
        read_valid         <= state == SEARCH && !gap;
        read_bank          <= offset[2:0] + bin[2:0];
        read_row           <= row_base + {7'd0, offset[5:3]};
        schedule_first     <= index == 6'd0;
        schedule_bin_start <= index == 6'd0 && pass == 4'd0;
        schedule_bin       <= bin;
        delay_valid        <= read_valid;
        delay_first        <= schedule_first;
        delay_bin_start    <= schedule_bin_start;
        delay_bank         <= read_bank;
        delay_bin          <= schedule_bin;
        stream_valid       <= delay_valid;
        stream_first       <= delay_first;
        stream_bin_start   <= delay_bin_start;
        stream_bank        <= delay_bank;
        stream_bin         <= delay_bin;
      end
    end
  end

  // Signal the abort
  // The tree takes the lane results up to the stop and completes the pass it holds. The result buffer is closed
  // only when the tree is idle, so every record of a finished bin is in first.
  assign search_stop = abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      search_abort  <= 1'b0;
    end else begin
      search_abort <= abort_pending && !tree_busy;
      if (abort) begin
        abort_pending <= 1'b1;
      end else if (!tree_busy) begin
        abort_pending <= 1'b0;
      end
    end
  end

  // Count overruns
  assign search_overruns_sum = {1'b0, search_overruns} + 9'd1;
  assign result_overruns_sum = {1'b0, result_overruns} + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_overruns <= 8'd0;
      result_overruns <= 8'd0;
    end else begin
      if (abort && !search_overruns_sum[8]) begin
        search_overruns <= search_overruns_sum[7:0];
      end
      if (result_overrun && !result_overruns_sum[8]) begin
        result_overruns <= result_overruns_sum[7:0];
      end
    end
  end

  // Check the final ring write flag
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (commit_final == (commit_ring && commit_group == 5'd24))
        else $error("commit_final out of step with the commit group");
    end
  end

endmodule
