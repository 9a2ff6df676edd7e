// Sign patterns and top-two search

module gci_sign_tree #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                stop,
  input  logic [LANES-1:0]    lane_result_valid,
  input  logic [LANES*68-1:0] lane_result_sum_i,
  input  logic [LANES*68-1:0] lane_result_sum_q,
  input  logic [LANES*6-1:0]  lane_result_hypothesis,
  input  logic [LANES-1:0]    lane_result_active,
  input  logic [LANES*8-1:0]  lane_result_bin,
  output logic                record_valid,
  output logic [7:0]          record_bin,
  output logic [5:0]          first_frequency,
  output logic [5:0]          second_frequency,
  output logic [2:0]          first_sign,
  output logic [2:0]          second_sign,
  output logic [17:0]         first_magnitude,
  output logic [17:0]         second_magnitude,
  output logic [24:0]         noise_sum,
  output logic                busy
);

  localparam int LAST_FREQUENCY = 63;
  localparam int PASSES = (64 + LANES - 1) / LANES;
  localparam logic [4:0] LAST_READ = 5'(4 * LANES - 1);

  logic [4:0] read_count;

  // Take the lane results that count
  // A result in the cycle of a stop still counts. The lanes see a stop two cycles late and may end a pass in
  // between, so results are dropped for 15 cycles after a stop or a flush, well before the next search can start.
  // A lane flushed while its last word is in the multiplier presents an early result with the first word of the
  // next search. That of a later lane is dropped, because it comes before lane 0 starts a pass and would keep the
  // tree busy. That of lane 0 is ranked as frequency 0, which the full pass redoes 40 cycles later.
  logic [3:0]       stop_count;
  logic [LANES-1:0] accepted;

  always_comb begin
    accepted = lane_result_valid & lane_result_active;
    if (read_count == 5'd0) begin
      accepted[LANES-1:1] = '0;
    end
    if (flush || stop_count != 4'd0) begin
      accepted = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_count <= '0;
    end else if (stop || flush) begin
      stop_count <= 4'd15;
    end else if (stop_count != 4'd0) begin
      stop_count <= stop_count - 4'd1;
    end
  end

  // Read each lane in four cycles
  // Lane l is read in cycles 4*l to 4*l + 3 after lane 0 presented its result, one sign pair a cycle. Lane 0 is
  // read in its own result cycle, so this cycle's results are taken beside the held ones.
  logic [2:0]       read_lane;
  logic [1:0]       read_pair;
  logic [LANES-1:0] read_slot;
  logic [LANES-1:0] taken;
  logic [LANES-1:0] held;
  logic             read_valid;

  assign read_lane  = read_count[4:2];
  assign read_pair  = read_count[1:0];
  assign held       = taken | accepted;
  assign read_valid = |(held & read_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
    end else if (flush || read_count == LAST_READ) begin
      read_count <= '0;
    end else if (read_count != 5'd0 || accepted[0]) begin
      read_count <= read_count + 5'd1;
    end
  end

  // Keep the lane slot in one-hot form beside the count
  // The flags use the slot, and the count drives only the wide select. A select that shares its count with the
  // flag logic maps into about twice the cells.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= LANES'(1);
    end else if (flush || read_count == LAST_READ) begin
      read_slot <= LANES'(1);
    end else if (read_pair == 2'd3) begin
      read_slot <= read_slot << 1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= '0;
    end else if (flush) begin
      taken <= '0;
    end else begin
      taken <= held & ~(read_pair == 2'd3 ? read_slot : '0);
    end
  end

  // Check the lane schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(lane_result_valid[lane] && taken[lane]))
          else $error("lane %0d result overwritten before the tree read it", lane);
        assert (!accepted[lane] ||
                (lane == 0 ? read_count == 5'd0 : read_count != 5'd0 && read_count <= 5'(4 * lane)))
          else $error("lane %0d result arrives at read count %0d, outside the read of its pass", lane, read_count);
      end
    end
  end

  // Register the selected lane
  logic        select_valid;
  logic [1:0]  select_pair;
  logic [5:0]  select_frequency;
  logic [67:0] select_sum_i;
  logic [67:0] select_sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_pair <= '0;
      select_frequency <= '0;
      select_sum_i <= '0;
      select_sum_q <= '0;
    end else begin
      select_valid <= read_valid && !flush;
      select_pair <= read_pair;
      select_frequency <= lane_result_hypothesis[read_lane*6 +: 6];
      select_sum_i <= lane_result_sum_i[read_lane*68 +: 68];
      select_sum_q <= lane_result_sum_q[read_lane*68 +: 68];
    end
  end

  // Record bin
  // Every lane of a pass has the same bin, so lane 0 gives it at the start of the last pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_bin <= '0;
    end else if (accepted[0] && lane_result_hypothesis[5:0] == 6'(LANES * (PASSES - 1))) begin
      record_bin <= lane_result_bin[7:0];
    end
  end

  // Split the bit sums
  logic signed [16:0] bit_i [4];
  logic signed [16:0] bit_q [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bit_i[k] = select_sum_i[k*17 +: 17];
      bit_q[k] = select_sum_q[k*17 +: 17];
    end
  end

  // Three-term sum with the signs of B2 and B3 fixed for the pair
  // Bit 1 of the pattern is bit 0 of the pair, and bit 2 is bit 1. A negated term is taken as its complement,
  // and the ones that complete it are added as the pair bits.
  function automatic logic signed [18:0] signed_term(input logic signed [16:0] value, input logic negative);
    return 19'(value) ^ {19{negative}};
  endfunction

  logic               three_valid;
  logic [1:0]         three_pair;
  logic [5:0]         three_frequency;
  logic signed [18:0] three_i;
  logic signed [18:0] three_q;
  logic signed [16:0] second_bit_i;
  logic signed [16:0] second_bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      three_valid <= 1'b0;
      three_pair <= '0;
      three_frequency <= '0;
      three_i <= '0;
      three_q <= '0;
      second_bit_i <= '0;
      second_bit_q <= '0;
    end else begin
      three_valid <= select_valid && !flush;
      three_pair <= select_pair;
      three_frequency <= select_frequency;
      three_i <= 19'(bit_i[0]) + signed_term(bit_i[2], select_pair[0]) + signed_term(bit_i[3], select_pair[1]) +
                 19'(select_pair[0]) + 19'(select_pair[1]);
      three_q <= 19'(bit_q[0]) + signed_term(bit_q[2], select_pair[0]) + signed_term(bit_q[3], select_pair[1]) +
                 19'(select_pair[0]) + 19'(select_pair[1]);
      second_bit_i <= bit_i[1];
      second_bit_q <= bit_q[1];
    end
  end

  // Two patterns that differ in the sign of B1, the lower pattern first
  logic               pattern_valid;
  logic [1:0]         pattern_pair;
  logic [5:0]         pattern_frequency;
  logic signed [18:0] pattern_i [2];
  logic signed [18:0] pattern_q [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_valid <= 1'b0;
      pattern_pair <= '0;
      pattern_frequency <= '0;
      pattern_i <= '{default: '0};
      pattern_q <= '{default: '0};
    end else begin
      pattern_valid <= three_valid && !flush;
      pattern_pair <= three_pair;
      pattern_frequency <= three_frequency;
      pattern_i[0] <= three_i + 19'(second_bit_i);
      pattern_i[1] <= three_i - 19'(second_bit_i);
      pattern_q[0] <= three_q + 19'(second_bit_q);
      pattern_q[1] <= three_q - 19'(second_bit_q);
    end
  end

  // Absolute values and which part is larger
  logic [18:0] pattern_absolute_i [2];
  logic [18:0] pattern_absolute_q [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      pattern_absolute_i[n] = pattern_i[n] < 0 ? 19'(-pattern_i[n]) : 19'(pattern_i[n]);
      pattern_absolute_q[n] = pattern_q[n] < 0 ? 19'(-pattern_q[n]) : 19'(pattern_q[n]);
    end
  end

  logic        absolute_valid;
  logic [1:0]  absolute_pair;
  logic [5:0]  absolute_frequency;
  logic [18:0] absolute_i [2];
  logic [18:0] absolute_q [2];
  logic [1:0]  i_larger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      absolute_pair <= '0;
      absolute_frequency <= '0;
      absolute_i <= '{default: '0};
      absolute_q <= '{default: '0};
      i_larger <= '0;
    end else begin
      absolute_valid <= pattern_valid && !flush;
      absolute_pair <= pattern_pair;
      absolute_frequency <= pattern_frequency;
      absolute_i <= pattern_absolute_i;
      absolute_q <= pattern_absolute_q;
      for (int n = 0; n < 2; n++) begin
        i_larger[n] <= pattern_absolute_i[n] >= pattern_absolute_q[n];
      end
    end
  end

  // Magnitudes
  logic [18:0] larger [2];
  logic [18:0] smaller [2];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      larger[n] = i_larger[n] ? absolute_i[n] : absolute_q[n];
      smaller[n] = i_larger[n] ? absolute_q[n] : absolute_i[n];
    end
  end

  logic        magnitude_valid;
  logic [1:0]  magnitude_pair;
  logic [5:0]  magnitude_frequency;
  logic [17:0] magnitude [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_pair <= '0;
      magnitude_frequency <= '0;
      magnitude <= '{default: '0};
    end else begin
      magnitude_valid <= absolute_valid && !flush;
      magnitude_pair <= absolute_pair;
      magnitude_frequency <= absolute_frequency;
      for (int n = 0; n < 2; n++) begin
        magnitude[n] <= 18'(larger[n] + (smaller[n] >> 2) + (smaller[n] >> 3));
      end
    end
  end

  // Running best of the frequency
  // The first pair starts it, and a later pattern replaces it only when strictly larger, so a tie keeps the
  // lowest pattern.
  logic        pair_odd;
  logic [17:0] pair_magnitude;

  assign pair_odd       = magnitude[1] > magnitude[0];
  assign pair_magnitude = pair_odd ? magnitude[1] : magnitude[0];

  logic        frequency_valid;
  logic [5:0]  frequency;
  logic [17:0] frequency_magnitude;
  logic [2:0]  frequency_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_valid <= 1'b0;
      frequency <= '0;
      frequency_magnitude <= '0;
      frequency_sign <= '0;
    end else begin
      frequency_valid <= magnitude_valid && magnitude_pair == 2'd3 && !flush;
      frequency <= magnitude_frequency;
      if (magnitude_valid && (magnitude_pair == 2'd0 || pair_magnitude > frequency_magnitude)) begin
        frequency_magnitude <= pair_magnitude;
        frequency_sign <= {magnitude_pair, pair_odd};
      end
    end
  end

  // Top two and noise floor
  logic        bin_start;
  logic [5:0]  held_first_frequency;
  logic [2:0]  held_first_sign;
  logic [17:0] held_first_magnitude;
  logic [5:0]  held_second_frequency;
  logic [2:0]  held_second_sign;
  logic [17:0] held_second_magnitude;
  logic [24:0] held_noise_sum;

  // Start each bin from empty places
  assign bin_start = frequency == 6'd0;
  assign held_first_frequency = bin_start ? 6'd0 : first_frequency;
  assign held_first_sign = bin_start ? 3'd0 : first_sign;
  assign held_first_magnitude = bin_start ? 18'd0 : first_magnitude;
  assign held_second_frequency = bin_start ? 6'd0 : second_frequency;
  assign held_second_sign = bin_start ? 3'd0 : second_sign;
  assign held_second_magnitude = bin_start ? 18'd0 : second_magnitude;
  assign held_noise_sum = bin_start ? 25'd0 : noise_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_frequency <= '0;
      first_sign <= '0;
      first_magnitude <= '0;
      second_frequency <= '0;
      second_sign <= '0;
      second_magnitude <= '0;
      noise_sum <= '0;
    end else if (frequency_valid) begin
      if (frequency_magnitude > held_first_magnitude) begin
        first_frequency <= frequency;
        first_sign <= frequency_sign;
        first_magnitude <= frequency_magnitude;
        second_frequency <= held_first_frequency;
        second_sign <= held_first_sign;
        second_magnitude <= held_first_magnitude;
      end else if (frequency_magnitude > held_second_magnitude) begin
        first_frequency <= held_first_frequency;
        first_sign <= held_first_sign;
        first_magnitude <= held_first_magnitude;
        second_frequency <= frequency;
        second_sign <= frequency_sign;
        second_magnitude <= frequency_magnitude;
      end else begin
        first_frequency <= held_first_frequency;
        first_sign <= held_first_sign;
        first_magnitude <= held_first_magnitude;
        second_frequency <= held_second_frequency;
        second_sign <= held_second_sign;
        second_magnitude <= held_second_magnitude;
      end
      noise_sum <= held_noise_sum + 25'(frequency_magnitude);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= frequency_valid && frequency == 6'(LAST_FREQUENCY) && !flush;
    end
  end

  // Results not yet ranked
  assign busy = |taken || select_valid || three_valid || pattern_valid || absolute_valid || magnitude_valid ||
                frequency_valid;

endmodule
