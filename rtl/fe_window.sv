// ============================================================================
// fe_window.sv   Window sum and variance of one burst
// ============================================================================

module fe_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // Sum update
  input  logic        restart,
  input  logic        add_enable,
  input  logic [11:0] add_energy,
  input  logic        sub_enable,
  input  logic [11:0] sub_energy,

  // Completed window
  input  logic        emit,
  input  logic [7:0]  emit_address,
  input  logic [16:0] recip,

  // Latest two variances, for the bypass
  output logic        var_new,
  output logic        var_valid,
  output logic [7:0]  var_address,
  output logic [15:0] var_value,
  output logic        prev_valid,
  output logic [7:0]  prev_address,
  output logic [15:0] prev_value
);

  logic [19:0] sum;
  logic [19:0] sum_base;
  logic [19:0] sum_next;
  logic        emit_d1;
  logic        emit_d2;
  logic [7:0]  address_d1;
  logic [7:0]  address_d2;
  logic [16:0] recip_d1;
  logic [27:0] product_low;
  logic [28:0] product_high;
  logic [36:0] product;

  // Running sum
  assign sum_base = restart ? '0 : sum;
  assign sum_next = sum_base + (add_enable ? 20'(add_energy) : 20'd0) - (sub_enable ? 20'(sub_energy) : 20'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (clear) begin
      sum <= '0;
    end else if (restart | add_enable | sub_enable) begin
      sum <= sum_next;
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
    end else if (clear) begin
      var_new    <= 1'b0;
      var_valid  <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      var_new <= emit_d2;
      if (emit_d2) begin
        var_valid  <= 1'b1;
        prev_valid <= var_valid;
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
