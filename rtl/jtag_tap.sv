// ============================================================================
// jtag_tap.sv   IEEE 1149.1 test access port with BIST registers
// ============================================================================

module jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h0000_0001
) (
  input  logic                             tck,
  input  logic                             trst_n,
  input  logic                             tms,
  input  logic                             tdi,
  output logic                             tdo,

  // BIST control, crossing into the core domain
  output logic                             start_toggle,
  input  logic                             start_ack,
  input  logic                             status_busy,
  input  logic                             status_done,
  input  logic                             status_pass,
  input  logic [rhone_pkg::NUM_MACROS-1:0] status_fail
);

  import rhone_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_START  = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam int         STATUS_BITS    = 3 + NUM_MACROS;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic        dr_out;
  logic        ack_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        pending;
  logic [STATUS_BITS-1:0] status_word;

  // ==========================================================================
  // Controller
  // ==========================================================================

  // Every register here is reset straight from trst_n, with no release
  // synchronizer, so that the first tck edge after the release is taken. The
  // release is safe because tms is 1 while trst_n rises, which holds
  // Test-Logic-Reset whichever edge first sees it.

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ==========================================================================
  // Instruction register
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= 4'b0001;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // ==========================================================================
  // Status from the core domain
  // ==========================================================================

  cdc_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({start_ack, status_busy, status_done}),
    .q     ({ack_sync, busy_sync, done_sync})
  );

  // Pass and fail are loaded with done and then held for the whole next run,
  // so the synchronized done qualifies them without a synchronizer of their own.
  assign pending     = start_toggle ^ ack_sync;
  assign status_word = {status_fail & {NUM_MACROS{done_sync}}, status_pass & done_sync, done_sync, busy_sync | pending};

  // ==========================================================================
  // Data registers
  // ==========================================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift     <= '0;
      start_toggle <= 1'b0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          case (instruction)
            IR_IDCODE:      dr_shift <= IDCODE;
            IR_BIST_STATUS: dr_shift <= {{(32 - STATUS_BITS){1'b0}}, status_word};
            default:        dr_shift <= '0;
          endcase
        end

        SHIFT_DR: begin
          case (instruction)
            IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
            IR_BIST_STATUS: dr_shift[STATUS_BITS-1:0] <= {tdi, dr_shift[STATUS_BITS-1:1]};
            default:        dr_shift[0] <= tdi;
          endcase
        end

        UPDATE_DR: begin
          if (instruction == IR_BIST_START && dr_shift[0]) begin
            start_toggle <= ~start_toggle;
          end
        end

        default: ;
      endcase
    end
  end

  assign dr_out = dr_shift[0];

  // ==========================================================================
  // Test data out, on the falling edge
  // ==========================================================================

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
