// ============================================================================
// mbist_ctrl.sv   March C- memory BIST controller
// ============================================================================

module mbist_ctrl (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                tap_rst_n,

  // Start request from the TAP, a toggle in the tck domain
  input  logic                                start_toggle,
  output logic                                start_ack,

  // Datapath
  input  logic                                fe_idle,
  input  logic                                engine_busy,
  output logic                                clear,
  output logic                                fe_hold,
  output logic                                drain,

  // Collars
  output rhone_pkg::bist_bus_t                bist_bus,
  input  logic [rhone_pkg::NUM_MACROS-1:0]    bist_fail,

  // Status, held stable between runs
  output logic                                status_busy,
  output logic                                status_done,
  output logic                                status_pass,
  output logic [rhone_pkg::NUM_MACROS-1:0]    status_fail
);

  import rhone_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENTER,
    MARCH,
    FLUSH,
    EXIT
  } state_t;

  state_t                state;
  logic [2:0]            guard_count;
  logic                  guard_done;
  logic                  aborting;
  logic                  start_sync;
  logic                  start_seen;
  logic [1:0]            arm_count;
  logic                  armed;
  logic                  start_request;
  logic [NUM_MACROS-1:0] fail_q;

  // March position
  logic [1:0]            phase;
  logic [2:0]            element;
  logic                  operation;
  logic [7:0]            address;
  logic                  last_operation;
  logic                  descending;
  logic                  last_address;
  logic                  op_write;
  logic                  op_polarity;

  // ==========================================================================
  // Start request
  // ==========================================================================

  cdc_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  // After either reset the toggle level is copied for a few cycles without
  // starting a run, so that no reset can look like a request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_count  <= 2'd0;
      armed      <= 1'b0;
      start_seen <= 1'b0;
      start_ack  <= 1'b0;
    end else begin
      start_seen <= start_sync;
      start_ack  <= start_seen;
      if (!tap_rst_n) begin
        arm_count <= 2'd0;
        armed     <= 1'b0;
      end else if (!armed) begin
        arm_count <= arm_count + 2'd1;
        armed     <= (arm_count == 2'd3);
      end
    end
  end

  assign start_request = armed & tap_rst_n & (start_sync != start_seen);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  assign guard_done = (guard_count == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      guard_count <= 3'd0;
      aborting    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          guard_count <= 3'd0;
          aborting    <= 1'b0;
          if (start_request) begin
            state <= SETTLE;
          end
        end

        // Entry waits a fixed time under clear, whatever the consumer does,
        // so that a run never hangs on a held decoded word.
        SETTLE: begin
          guard_count <= guard_count + 3'd1;
          if (!tap_rst_n) begin
            aborting    <= 1'b1;
            guard_count <= 3'd0;
            state       <= EXIT;
          end else if (guard_done) begin
            state <= ENTER;
          end
        end

        ENTER: begin
          guard_count <= guard_count + 3'd1;
          if (!tap_rst_n) begin
            aborting    <= 1'b1;
            guard_count <= 3'd0;
            state       <= FLUSH;
          end else if (guard_done) begin
            state <= MARCH;
          end
        end

        MARCH: begin
          if (!tap_rst_n) begin
            aborting <= 1'b1;
            state    <= FLUSH;
          end else if (last_operation && last_address && element == 3'd5 && phase == 2'd3) begin
            state <= FLUSH;
          end
        end

        FLUSH: begin
          guard_count <= guard_count + 3'd1;
          if (!tap_rst_n) begin
            aborting <= 1'b1;
          end
          if (guard_done) begin
            state <= EXIT;
          end
        end

        EXIT: begin
          guard_count <= guard_count + 3'd1;
          if (guard_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Eight cycles of clear must end every functional access before the BIST
  // enables rise.
  always_ff @(posedge clk) begin
    if (rst_n && state == ENTER && guard_count == 3'd0) begin
      assert (fe_idle && !engine_busy) else $error("datapath still busy at BIST entry");
    end
  end

  // ==========================================================================
  // March C- position
  // ==========================================================================

  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  // Phases: port A solid, port A checkerboard, port B solid, port B checkerboard.
  assign descending     = (element == 3'd3) | (element == 3'd4);
  assign last_operation = (element == 3'd0) | (element == 3'd5) | operation;
  assign last_address   = descending ? (address == 8'd0) : (address == 8'd255);
  assign op_write       = (element == 3'd0) | operation;
  assign op_polarity    = (element == 3'd2) | (element == 3'd4) ? ~operation : operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 2'd0;
      element   <= 3'd0;
      operation <= 1'b0;
      address   <= 8'd0;
    end else if (state != MARCH) begin
      phase     <= 2'd0;
      element   <= 3'd0;
      operation <= 1'b0;
      address   <= 8'd0;
    end else if (!last_operation) begin
      operation <= 1'b1;
    end else begin
      operation <= 1'b0;
      if (!last_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end else if (element != 3'd5) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else begin
        element <= 3'd0;
        phase   <= phase + 2'd1;
        address <= 8'd0;
      end
    end
  end

  // ==========================================================================
  // Broadcast bus and datapath controls
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_bus <= '0;
      clear    <= 1'b0;
      fe_hold  <= 1'b0;
      drain    <= 1'b0;
    end else begin
      bist_bus.bist_en      <= (state == ENTER) | (state == MARCH) | (state == FLUSH);
      bist_bus.port_b       <= phase[1];
      bist_bus.men          <= (state == MARCH) & tap_rst_n;
      bist_bus.wen          <= op_write;
      bist_bus.ren          <= ~op_write;
      bist_bus.addr         <= address;
      bist_bus.polarity     <= op_polarity;
      bist_bus.checkerboard <= phase[0];
      bist_bus.compare      <= ~op_write;
      bist_bus.clear_fail   <= (state == ENTER) & (guard_count == 3'd0);
      clear                 <= (state == SETTLE) | (state == ENTER) | (state == MARCH) | (state == FLUSH) | (state == EXIT);
      fe_hold               <= (state != IDLE) | start_request;
      drain                 <= (state != IDLE) | start_request;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q      <= '0;
      status_busy <= 1'b0;
      status_done <= 1'b0;
      status_pass <= 1'b0;
      status_fail <= '0;
    end else begin
      fail_q      <= bist_fail;
      status_busy <= (state != IDLE) | start_request;
      if (state == IDLE && start_request) begin
        status_done <= 1'b0;
      end
      if (state == FLUSH && guard_done && !aborting && tap_rst_n) begin
        status_done <= 1'b1;
        status_pass <= ~|fail_q;
        status_fail <= fail_q;
      end
    end
  end

endmodule
