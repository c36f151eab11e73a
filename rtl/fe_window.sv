// ============================================================================
// fe_window.sv   Window sum and variance of one burst
// ============================================================================

module fe_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Sum update, the leaving energy one cycle ahead of the entering one
  input  logic        restart,
  input  logic        sub_enable,
  input  logic [11:0] sub_energy,
  input  logic        add_enable,
  input  logic [11:0] add_energy,

  // Completed window
  input  logic        emit,
  input  logic [7:0]  emit_address,
  input  logic [16:0] recip,

  // Latest two variances, and whether either holds the address asked for
  // a cycle before
  output logic        var_new,
  output logic [7:0]  var_address,
  output logic [15:0] var_value,
  output logic [15:0] prev_value,
  input  logic [7:0]  query_address,
  output logic        var_match,
  output logic        prev_match
);

  logic [19:0]     sum;
  logic [19:0]     sum_base;
  logic [11:0]     leaving;
  logic [6:0]      difference_low;
  logic [1:0][6:0] difference_high;
  logic [11:0]     partial_low;
  logic            partial_down;
  logic [7:0]      partial_high;
  logic [7:0]      partial_minus;
  logic [7:0]      partial_plus;
  logic            pending;
  logic [11:0]     entering;
  logic [6:0]      sum_low;
  logic [1:0][6:0] sum_mid;
  logic [12:0]     low_sum;
  logic [7:0]      sum_high;
  logic            var_valid;
  logic            prev_valid;
  logic [7:0]      prev_address;
  logic            emit_d1;
  logic            emit_d2;
  logic [7:0]      address_d1;
  logic [7:0]      address_d2;
  logic [16:0]     recip_d1;
  logic [27:0]     product_low;
  logic [28:0]     product_high;
  logic [36:0]     product;

  // Running sum, over two cycles
  // The sum changes at most once a slot, so the leaving energy is taken off
  // in the cycle before the entering one is added. Each cycle carries across
  // 6 bits only: the upper 6 of the low 12 bits are formed for both carries
  // out of the lower 6, and the top 8 bits of the sum are taken from three
  // candidates by the carries out of the low 12.
  assign sum_base = restart ? '0 : sum;
  assign leaving  = sub_enable ? sub_energy : 12'd0;

  assign difference_low     = {1'b0, sum_base[5:0]} - {1'b0, leaving[5:0]};
  assign difference_high[0] = {1'b0, sum_base[11:6]} - {1'b0, leaving[11:6]};
  assign difference_high[1] = {1'b0, sum_base[11:6]} - {1'b0, leaving[11:6]} - 7'd1;

  always_ff @(posedge clk) begin
    partial_low   <= {difference_high[difference_low[6]][5:0], difference_low[5:0]};
    partial_down  <= difference_high[difference_low[6]][6];
    partial_high  <= sum_base[19:12];
    partial_minus <= sum_base[19:12] - 8'd1;
    partial_plus  <= sum_base[19:12] + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (clear) begin
      pending <= 1'b0;
    end else begin
      pending <= restart | sub_enable;
    end
  end

  assign entering    = add_enable ? add_energy : 12'd0;
  assign sum_low     = {1'b0, partial_low[5:0]} + {1'b0, entering[5:0]};
  assign sum_mid[0]  = {1'b0, partial_low[11:6]} + {1'b0, entering[11:6]};
  assign sum_mid[1]  = {1'b0, partial_low[11:6]} + {1'b0, entering[11:6]} + 7'd1;
  assign low_sum     = {sum_mid[sum_low[6]], sum_low[5:0]};

  always_comb begin
    if (partial_down & !low_sum[12]) begin
      sum_high = partial_minus;
    end else if (!partial_down & low_sum[12]) begin
      sum_high = partial_plus;
    end else begin
      sum_high = partial_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (clear) begin
      sum <= '0;
    end else if (pending | add_enable) begin
      sum <= {sum_high, low_sum[11:0]};
    end
  end

  // Multiply, first half: two partial products
  always_ff @(posedge clk) begin
    recip_d1     <= recip;
    address_d1   <= emit_address;
    product_low  <= sum * recip_d1[7:0];
    product_high <= sum * recip_d1[16:8];
    address_d2   <= address_d1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_d1 <= 1'b0;
      emit_d2 <= 1'b0;
    end else if (clear) begin
      emit_d1 <= 1'b0;
      emit_d2 <= 1'b0;
    end else begin
      emit_d1 <= emit;
      emit_d2 <= emit_d1;
    end
  end

  // Multiply, second half: sum, scale and saturate
  assign product = 37'(product_low) + (37'(product_high) << 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      var_new    <= 1'b0;
      var_valid  <= 1'b0;
      prev_valid <= 1'b0;
      var_match  <= 1'b0;
      prev_match <= 1'b0;
    end else if (clear) begin
      var_new    <= 1'b0;
      var_valid  <= 1'b0;
      prev_valid <= 1'b0;
      var_match  <= 1'b0;
      prev_match <= 1'b0;
    end else begin
      var_new <= emit_d2;
      if (emit_d2) begin
        var_valid  <= 1'b1;
        prev_valid <= var_valid;
        var_match  <= address_d2 == query_address;
        prev_match <= var_valid & (var_address == query_address);
      end else begin
        var_match  <= var_valid & (var_address == query_address);
        prev_match <= prev_valid & (prev_address == query_address);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_d2) begin
      var_address  <= address_d2;
      prev_address <= var_address;
      prev_value   <= var_value;
      if (product[36:28] != '0) begin
        var_value <= 16'hFFFF;
      end else begin
        var_value <= product[27:12];
      end
    end
  end

endmodule
