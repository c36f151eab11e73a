// ============================================================================
// llr_unit.sv   Max-log LLRs scaled by inverse variance
// ============================================================================

module llr_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Sample from the history, variance five cycles later
  input  logic        sample_valid,
  input  logic [31:0] sample,
  input  logic        sample_mod,
  input  logic [1:0]  sample_llr_shift,
  input  logic [5:0]  sample_impulse_k,
  input  logic [1:0]  sample_erase_shift,
  input  logic        sample_first,
  input  logic        sample_last,
  input  logic [15:0] variance,

  // LLR stream
  output logic        llr_valid,
  output logic [5:0]  llr0,
  output logic [5:0]  llr1,
  output logic [5:0]  llr2,
  output logic        llr_erased,
  output logic        llr_mod,
  output logic        llr_first,
  output logic        llr_last,

  output logic        llr_idle
);

  localparam int METRIC_STAGES = 5;
  localparam int STAGES        = 11;

  // ==========================================================================
  // Reciprocal table, floor(2^20 / (64 + f))
  // ==========================================================================

  typedef logic [14:0] recip_table_t [64];

  function automatic recip_table_t recip_table();
    recip_table_t entries;
    for (int f = 0; f < 64; f++) begin
      entries[f] = 15'((1 << 20) / (64 + f));
    end
    return entries;
  endfunction

  localparam recip_table_t RECIP = recip_table();

  // ==========================================================================
  // Control pipeline
  // ==========================================================================

  logic [STAGES:1]        valid_pipe;
  logic [STAGES:1]        mod_pipe;
  logic [STAGES:1]        first_pipe;
  logic [STAGES:1]        last_pipe;
  logic [STAGES:1][1:0]   llr_shift_pipe;
  logic [STAGES:1][1:0]   erase_shift_pipe;
  logic [METRIC_STAGES+1:1][5:0]  impulse_k_pipe;
  logic [METRIC_STAGES+1:1][11:0] energy_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-1:1], sample_valid};
    end
  end

  always_ff @(posedge clk) begin
    mod_pipe         <= {mod_pipe[STAGES-1:1], sample_mod};
    first_pipe       <= {first_pipe[STAGES-1:1], sample_first};
    last_pipe        <= {last_pipe[STAGES-1:1], sample_last};
    llr_shift_pipe   <= {llr_shift_pipe[STAGES-1:1], sample_llr_shift};
    erase_shift_pipe <= {erase_shift_pipe[STAGES-1:1], sample_erase_shift};
    impulse_k_pipe   <= {impulse_k_pipe[METRIC_STAGES:1], sample_impulse_k};
    energy_pipe      <= {energy_pipe[METRIC_STAGES:1], sample[11:0]};
  end

  // ==========================================================================
  // Max-log metrics
  // ==========================================================================

  // The metrics take seven cycles, as the variance path does, so the sample
  // goes to the correlator as it is read.

  // Correlations, three cycles
  logic [7:0][19:0] corr;

  fe_correlator u_correlator (
    .clk      (clk),
    .sample_i (sample[31:22]),
    .sample_q (sample[21:12]),
    .corr     (corr)
  );

  // Label groups: group[j][0] holds the points whose label bit j is 0.
  // QPSK uses the odd 8PSK points, each twice, so both cases have four.
  logic [2:0][1:0][3:0][19:0] group;
  logic [2:0][1:0][1:0][19:0] pair_max;
  logic [2:0][1:0][19:0]      group_max;
  logic [2:0][10:0]           metric_low;
  logic [2:0][9:0]            metric_high;
  logic [2:0][19:0]           metric;
  logic                       group_mod;

  assign group_mod = mod_pipe[3];

  always_comb begin
    if (group_mod) begin
      group[0][0] = {corr[7], corr[4], corr[3], corr[0]};
      group[0][1] = {corr[6], corr[5], corr[2], corr[1]};
      group[1][0] = {corr[7], corr[6], corr[1], corr[0]};
      group[1][1] = {corr[5], corr[4], corr[3], corr[2]};
      group[2][0] = {corr[3], corr[2], corr[1], corr[0]};
      group[2][1] = {corr[7], corr[6], corr[5], corr[4]};
    end else begin
      group[0][0] = {corr[7], corr[1], corr[7], corr[1]};
      group[0][1] = {corr[5], corr[3], corr[5], corr[3]};
      group[1][0] = {corr[3], corr[1], corr[3], corr[1]};
      group[1][1] = {corr[7], corr[5], corr[7], corr[5]};
      group[2][0] = {corr[3], corr[1], corr[3], corr[1]};
      group[2][1] = {corr[7], corr[5], corr[7], corr[5]};
    end
  end

  // Maxima of the groups, by pairs
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      for (int g = 0; g < 2; g++) begin
        for (int h = 0; h < 2; h++) begin
          if (signed'(group[j][g][2*h]) >= signed'(group[j][g][2*h+1])) begin
            pair_max[j][g][h] <= group[j][g][2*h];
          end else begin
            pair_max[j][g][h] <= group[j][g][2*h+1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      for (int g = 0; g < 2; g++) begin
        if (signed'(pair_max[j][g][0]) >= signed'(pair_max[j][g][1])) begin
          group_max[j][g] <= pair_max[j][g][0];
        end else begin
          group_max[j][g] <= pair_max[j][g][1];
        end
      end
    end
  end

  // Metric of each bit, positive for 0, low 10 bits first
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      metric_low[j]  <= {1'b0, group_max[j][0][9:0]} - {1'b0, group_max[j][1][9:0]};
      metric_high[j] <= group_max[j][0][19:10] - group_max[j][1][19:10];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      metric[j] <= {metric_high[j] - 10'(metric_low[j][10]), metric_low[j][9:0]};
    end
  end

  // ==========================================================================
  // Inverse variance
  // ==========================================================================

  // Leading one and mantissa, impulse product
  logic [15:0] variance_floor;
  logic [3:0]  lead;
  logic [5:0]  mantissa;
  logic [3:0]  lead_q;
  logic [5:0]  mantissa_q;
  logic [21:0] impulse_level;

  assign variance_floor = (variance == '0) ? 16'd1 : variance;

  always_comb begin
    lead     = '0;
    mantissa = '0;
    for (int p = 0; p < 16; p++) begin
      if (variance_floor[p]) begin
        lead     = 4'(p);
        mantissa = 6'((22'(variance_floor) << 6) >> p);
      end
    end
  end

  always_ff @(posedge clk) begin
    lead_q        <= lead;
    mantissa_q    <= mantissa;
    impulse_level <= variance * impulse_k_pipe[METRIC_STAGES];
  end

  // Reciprocal of the mantissa, shift and impulse flag
  logic [14:0]      recip_q;
  logic [4:0]       shift_q;
  logic             impulse_q;

  always_ff @(posedge clk) begin
    recip_q   <= RECIP[mantissa_q];
    shift_q   <= 5'(lead_q) + 5'(llr_shift_pipe[METRIC_STAGES+1]);
    impulse_q <= (impulse_k_pipe[METRIC_STAGES+1] != '0) & (22'({energy_pipe[METRIC_STAGES+1], 6'd0}) > impulse_level);
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // Product of metric and reciprocal, in two halves
  logic [2:0][27:0] product_low;
  logic [2:0][26:0] product_high;
  logic [2:0][19:0] product;
  logic [4:0]       shift_d1;
  logic [4:0]       shift_d2;
  logic [2:0]       impulse_pipe;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      product_low[j]  <= 28'(signed'(metric[j])) * signed'({1'b0, recip_q[7:0]});
      product_high[j] <= 27'(signed'(metric[j])) * signed'({1'b0, recip_q[14:8]});
    end
    shift_d1 <= shift_q;
  end

  // Only the product divided by 2^15 is kept, which rounds down as the
  // whole division does.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      logic [34:0] full;

      full       = 35'(signed'(product_low[j])) + (35'(signed'(product_high[j])) <<< 8);
      product[j] <= full[34:15];
    end
    shift_d2 <= shift_d1;
  end

  // Divide by 2^(p + llr_shift), rounding down
  logic [2:0][19:0] scaled;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      scaled[j] <= signed'(product[j]) >>> shift_d2;
    end
  end

  always_ff @(posedge clk) begin
    impulse_pipe <= {impulse_pipe[1:0], impulse_q};
  end

  // Saturate and erase
  logic [2:0][5:0] saturated;
  logic [2:0][5:0] erased;
  logic [1:0]      erase_shift;

  assign erase_shift = erase_shift_pipe[STAGES-1];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      logic [4:0] magnitude;

      if (signed'(scaled[j]) > 20'sd31) begin
        saturated[j] = 6'd31;
      end else if (signed'(scaled[j]) < -20'sd31) begin
        saturated[j] = -6'sd31;
      end else begin
        saturated[j] = scaled[j][5:0];
      end

      magnitude = saturated[j][5] ? 5'(-saturated[j]) : saturated[j][4:0];
      magnitude = magnitude >> erase_shift;
      if (erase_shift == '0) begin
        erased[j] = '0;
      end else if (saturated[j][5]) begin
        erased[j] = -{1'b0, magnitude};
      end else begin
        erased[j] = {1'b0, magnitude};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
    end else if (clear) begin
      llr_valid <= 1'b0;
    end else begin
      llr_valid <= valid_pipe[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    llr0       <= impulse_pipe[2] ? erased[0] : saturated[0];
    llr1       <= impulse_pipe[2] ? erased[1] : saturated[1];
    llr2       <= !mod_pipe[STAGES-1] ? 6'd0 : (impulse_pipe[2] ? erased[2] : saturated[2]);
    llr_erased <= impulse_pipe[2];
    llr_mod    <= mod_pipe[STAGES-1];
    llr_first  <= first_pipe[STAGES-1];
    llr_last   <= last_pipe[STAGES-1];
  end

  assign llr_idle = (valid_pipe == '0) & !llr_valid;

endmodule
