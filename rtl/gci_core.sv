// Coherent integrator core

module gci_core #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] link_data,
  input  logic       link_valid,
  input  logic       link_frame,
  input  logic       link_strobe,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_last,
  output logic       out_irq,
  input  logic       out_ready,
  input  logic       ring_clk,
  input  logic       ring_sdi,
  input  logic       ring_load,
  output logic       ring_sdo,
  input  logic       tap_tck,
  input  logic       tap_tms,
  input  logic       tap_tdi,
  input  logic       tap_trst_n,
  output logic       tap_tdo,
  output logic       tap_tdo_en,
  input  logic       scan_en,
  input  logic       scan_mode,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Lane of hypothesis 63
  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam int LAST_LANE = 63 - LANES * (PASSES - 1);

  // Clocks and resets
  logic core_rst_n;
  logic ring_clock;
  logic ring_rst_n;
  logic link_clk;
  logic link_edge;

  // Configuration and status
  logic [63:0] cfg_pending;
  logic        cfg_loaded;
  logic [31:0] status;
  logic [23:0] f_base;
  logic [23:0] f_step;
  logic [23:0] f_second;
  logic [7:0]  bin_count;

  // Link receiver
  logic        receive_enable;
  logic [6:0]  epoch;
  logic        strobe;
  logic        strobe_first;
  logic        receiving;
  logic [7:0]  link_drops;
  logic        write_request;
  logic [2:0]  write_bank;
  logic [9:0]  write_row;
  logic [31:0] write_data;

  // Sample buffer
  logic         clear_active;
  logic [9:0]   clear_row;
  logic         read_valid;
  logic [2:0]   read_bank;
  logic [9:0]   read_row;
  logic         commit_read;
  logic         commit_ring;
  logic         commit_zero;
  logic [9:0]   commit_row;
  logic [6:0]   commit_epoch;
  logic [255:0] bank_read;
  logic [7:0]   bank_loaded;

  // Lanes
  logic                stream_valid;
  logic                stream_first;
  logic                stream_bin_start;
  logic [2:0]          stream_bank;
  logic [7:0]          stream_bin;
  logic                search_flush;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_first;
  logic [LANES*24-1:0] lane_word;
  logic [LANES*24-1:0] lane_step;
  logic [LANES*6-1:0]  lane_hypothesis;
  logic [LANES-1:0]    lane_active;
  logic [LANES*8-1:0]  lane_bin;
  logic                lane_flush;
  logic [LANES-1:0]    result_valid;
  logic [LANES*68-1:0] result_sum_i;
  logic [LANES*68-1:0] result_sum_q;
  logic [LANES*6-1:0]  result_hypothesis;
  logic [LANES-1:0]    result_active;
  logic [LANES*8-1:0]  result_bin;
  logic                bin_ended;
  logic [7:0]          ended_bin;

  // Records and result buffers
  logic        record_valid;
  logic [7:0]  record_bin;
  logic [5:0]  first_frequency;
  logic [5:0]  second_frequency;
  logic [2:0]  first_sign;
  logic [2:0]  second_sign;
  logic [17:0] first_magnitude;
  logic [17:0] second_magnitude;
  logic [24:0] noise_sum;
  logic        search_start;
  logic [6:0]  search_w0;
  logic [7:0]  search_bins;
  logic        search_stop;
  logic        search_abort;
  logic        discard;
  logic        tree_busy;
  logic        search_busy;
  logic        result_overrun;
  logic [7:0]  search_overruns;
  logic [7:0]  result_overruns;
  logic        drain_active;
  logic        drain_ready;
  logic        drain_word_valid;
  logic        drain_word_last;
  logic [63:0] drain_word;
  logic        drain_word_taken;
  logic        drain_buffer_done;

  // Memory BIST
  logic [9:0]   bist_select;
  logic [9:0]   bist_last;
  logic         bist_run;
  logic [9:0]   bist_fail;
  logic         bist_done;
  logic         bist_busy;
  logic         bist_run_core;
  logic         bist_request;
  logic         bist_grant;
  logic         bist_en;
  logic [9:0]   bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [9:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [127:0] result_bist_read;

  // Leave the scan chains to the flow
  assign scan_out = 4'd0;

  // Collect inputs without a function here
  logic unused;

  assign unused = &{1'b0, scan_in, cfg_loaded, cfg_pending[63:62]};

  // Synchronize the core reset
  gci_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_rst_n)
  );

  // Clock the ring from clk in scan mode
  gci_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (ring_clock)
  );

  // Synchronize the ring reset
  gci_reset_sync u_ring_reset (
    .clk         (ring_clock),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ring_rst_n)
  );

  // Divide the link clock
  gci_link_clock u_link_clock (
    .clk       (clk),
    .rst_n_pad (rst_n),
    .scan_en   (scan_en),
    .link_clk  (link_clk),
    .link_edge (link_edge)
  );

  // Assemble the ring status
  assign status = {6'd0, bist_request, receiving, result_overruns, search_overruns, link_drops};

  gci_cfg_ring u_cfg_ring (
    .ring_clk    (ring_clock),
    .ring_rst_n  (ring_rst_n),
    .ring_sdi    (ring_sdi),
    .ring_load   (ring_load),
    .ring_sdo    (ring_sdo),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .cfg_pending (cfg_pending),
    .cfg_loaded  (cfg_loaded),
    .status      (status)
  );

  // Receive the link
  gci_link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .link_clk      (link_clk),
    .link_edge     (link_edge),
    .link_data     (link_data),
    .link_valid    (link_valid),
    .link_frame    (link_frame),
    .link_strobe   (link_strobe),
    .enable        (receive_enable),
    .bin_count     (bin_count),
    .epoch         (epoch),
    .strobe        (strobe),
    .strobe_first  (strobe_first),
    .receiving     (receiving),
    .drops         (link_drops),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data)
  );

  // Sequence the banks and lanes
  gci_sequencer #(.LANES(LANES)) u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .cfg_pending      (cfg_pending[61:0]),
    .f_base           (f_base),
    .f_step           (f_step),
    .f_second         (f_second),
    .strobe           (strobe),
    .strobe_first     (strobe_first),
    .write_request    (write_request),
    .receive_enable   (receive_enable),
    .bin_count        (bin_count),
    .epoch            (epoch),
    .clear_active     (clear_active),
    .clear_row        (clear_row),
    .read_valid       (read_valid),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .commit_read      (commit_read),
    .commit_ring      (commit_ring),
    .commit_zero      (commit_zero),
    .commit_row       (commit_row),
    .commit_epoch     (commit_epoch),
    .stream_valid     (stream_valid),
    .stream_first     (stream_first),
    .stream_bin_start (stream_bin_start),
    .stream_bank      (stream_bank),
    .stream_bin       (stream_bin),
    .search_flush     (search_flush),
    .search_start     (search_start),
    .search_w0        (search_w0),
    .search_bins      (search_bins),
    .search_stop      (search_stop),
    .search_abort     (search_abort),
    .discard          (discard),
    .bin_ended        (bin_ended),
    .ended_bin        (ended_bin),
    .tree_busy        (tree_busy),
    .search_busy      (search_busy),
    .result_overrun   (result_overrun),
    .bist_request     (bist_request),
    .bist_grant       (bist_grant),
    .search_overruns  (search_overruns),
    .result_overruns  (result_overruns)
  );

  // Hold the sample window
  gci_sample_buffer u_sample_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear_active  (clear_active),
    .clear_row     (clear_row),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .write_request (write_request),
    .write_bank    (write_bank),
    .write_row     (write_row),
    .write_data    (write_data),
    .commit_read   (commit_read),
    .commit_ring   (commit_ring),
    .commit_zero   (commit_zero),
    .commit_row    (commit_row),
    .commit_epoch  (commit_epoch),
    .bist_en       (bist_en),
    .bist_men      (bist_men[7:0]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din[31:0]),
    .bank_read     (bank_read),
    .bank_loaded   (bank_loaded)
  );

  // Route words to the lanes
  gci_xbar #(.LANES(LANES)) u_xbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bank_read        (bank_read),
    .bank_loaded      (bank_loaded),
    .stream_valid     (stream_valid),
    .stream_first     (stream_first),
    .stream_bin_start (stream_bin_start),
    .stream_bank      (stream_bank),
    .stream_bin       (stream_bin),
    .flush            (search_flush),
    .f_base           (f_base),
    .f_step           (f_step),
    .f_second         (f_second),
    .lane_valid       (lane_valid),
    .lane_first       (lane_first),
    .lane_word        (lane_word),
    .lane_step        (lane_step),
    .lane_hypothesis  (lane_hypothesis),
    .lane_active      (lane_active),
    .lane_bin         (lane_bin),
    .lane_flush       (lane_flush)
  );

  // Rotate and accumulate
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gci_lane u_lane (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .flush             (lane_flush),
      .word_valid        (lane_valid[lane]),
      .word_first        (lane_first[lane]),
      .word              (lane_word[24*lane +: 24]),
      .step              (lane_step[24*lane +: 24]),
      .hypothesis        (lane_hypothesis[6*lane +: 6]),
      .active            (lane_active[lane]),
      .bin               (lane_bin[8*lane +: 8]),
      .result_valid      (result_valid[lane]),
      .result_sum_i      (result_sum_i[68*lane +: 68]),
      .result_sum_q      (result_sum_q[68*lane +: 68]),
      .result_hypothesis (result_hypothesis[6*lane +: 6]),
      .result_active     (result_active[lane]),
      .result_bin        (result_bin[8*lane +: 8])
    );
  end

  // Find the end of each bin, the result of its last active lane
  assign bin_ended = result_valid[LAST_LANE] && result_hypothesis[6*LAST_LANE +: 6] == 6'd63;
  assign ended_bin = result_bin[8*LAST_LANE +: 8];

  // Rank the frequencies
  // A strobe stops the tree, which completes its pass. Only BIST entry flushes it.
  gci_sign_tree #(.LANES(LANES)) u_sign_tree (
    .clk                    (clk),
    .rst_n                  (core_rst_n),
    .flush                  (discard),
    .stop                   (search_stop),
    .lane_result_valid      (result_valid),
    .lane_result_sum_i      (result_sum_i),
    .lane_result_sum_q      (result_sum_q),
    .lane_result_hypothesis (result_hypothesis),
    .lane_result_active     (result_active),
    .lane_result_bin        (result_bin),
    .record_valid           (record_valid),
    .record_bin             (record_bin),
    .first_frequency        (first_frequency),
    .second_frequency       (second_frequency),
    .first_sign             (first_sign),
    .second_sign            (second_sign),
    .first_magnitude        (first_magnitude),
    .second_magnitude       (second_magnitude),
    .noise_sum              (noise_sum),
    .busy                   (tree_busy)
  );

  // Check that a record follows the end of its bin
  // A lane result counts up to the cycle in which an aborting strobe reaches the sequencer, and none counts after
  // it until the next search starts.
  logic       end_open;
  logic       end_seen;
  logic [7:0] end_bin;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_open <= 1'b0;
      end_seen <= 1'b0;
      end_bin  <= 8'd0;
    end else begin
      if (search_start) begin
        end_open <= 1'b1;
      end else if (search_stop || discard) begin
        end_open <= 1'b0;
      end
      if (bin_ended && end_open && !discard) begin
        end_seen <= 1'b1;
        end_bin  <= ended_bin;
      end else if (record_valid || discard) begin
        end_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!record_valid || (end_seen && end_bin == record_bin))
        else $error("record of bin %0d written, but the lanes did not end that bin", record_bin);
    end
  end

  // Store the results
  gci_result_buffer u_result_buffer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .search_start      (search_start),
    .search_w0         (search_w0),
    .search_bins       (search_bins),
    .search_abort      (search_abort),
    .discard           (discard),
    .search_busy       (search_busy),
    .result_overrun    (result_overrun),
    .record_valid      (record_valid),
    .record_bin        (record_bin),
    .first_frequency   (first_frequency),
    .second_frequency  (second_frequency),
    .first_sign        (first_sign),
    .second_sign       (second_sign),
    .first_magnitude   (first_magnitude),
    .second_magnitude  (second_magnitude),
    .noise_sum         (noise_sum),
    .drain_active      (drain_active),
    .drain_ready       (drain_ready),
    .drain_word_valid  (drain_word_valid),
    .drain_word_last   (drain_word_last),
    .drain_word        (drain_word),
    .drain_word_taken  (drain_word_taken),
    .drain_buffer_done (drain_buffer_done),
    .bist_en           (bist_en),
    .bist_men          (bist_men[9:8]),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr[8:0]),
    .bist_din          (bist_din),
    .bist_read         (result_bist_read)
  );

  // Drain the results
  gci_out_port u_out_port (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .link_clk          (link_clk),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_irq           (out_irq),
    .drain_active      (drain_active),
    .drain_ready       (drain_ready),
    .drain_word_valid  (drain_word_valid),
    .drain_word_last   (drain_word_last),
    .drain_word        (drain_word),
    .drain_word_taken  (drain_word_taken),
    .drain_buffer_done (drain_buffer_done)
  );

  // Test the memories through the TAP
  gci_tap u_tap (
    .tck           (tap_tck),
    .trst_n        (tap_trst_n),
    .tms           (tap_tms),
    .tdi           (tap_tdi),
    .tdo           (tap_tdo),
    .tdo_en        (tap_tdo_en),
    .bist_select   (bist_select),
    .bist_last     (bist_last),
    .bist_run      (bist_run),
    .bist_fail     (bist_fail),
    .bist_done     (bist_done),
    .bist_busy     (bist_busy),
    .bist_run_core (bist_run_core)
  );

  gci_mbist u_mbist (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_run         (bist_run),
    .bist_select      (bist_select),
    .bist_last        (bist_last),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_run_core    (bist_run_core),
    .bist_fail        (bist_fail),
    .bist_request     (bist_request),
    .bist_grant       (bist_grant),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bank_bist_read   (bank_read),
    .result_bist_read (result_bist_read)
  );

endmodule
