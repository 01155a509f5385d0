// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST instructions.
module wcb_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        bist_run,
  input  logic [10:0] bist_status
);

  localparam logic [3:0]  IR_IDCODE = 4'h1;
  localparam logic [3:0]  IR_BIST_START = 4'h4;
  localparam logic [3:0]  IR_BIST_STATUS = 4'h5;
  localparam logic [31:0] IDCODE_VALUE = 32'h0C5E_A001;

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

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;          // shared by every data register, shifted out at bit 0
  logic [10:0] status_previous;
  logic [10:0] status_stable;
  logic        tdo_next;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // INSTRUCTION REGISTER
  // The shift stage moves on the rising edge of tck. The instruction is loaded on the falling
  // edge in Update-IR and Test-Logic-Reset, as IEEE 1149.1 requires, so that a tck stopped low
  // there still leaves the new instruction in force.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= '0;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // STATUS FILTER
  // The status bits cross from the core clock one by one, so a capture during their
  // change could mix old and new bits. Take a value only once two samples agree.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_previous <= '0;
      status_stable <= '0;
    end
    else begin
      status_previous <= bist_status;
      if (status_previous == bist_status)
        status_stable <= status_previous;
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end
    else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= IDCODE_VALUE;
        IR_BIST_START:  dr_shift <= {31'd0, bist_run};
        IR_BIST_STATUS: dr_shift <= {21'd0, status_stable};
        default:        dr_shift <= '0;
      endcase
    end
    else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {21'd0, tdi, dr_shift[10:1]};
        default:        dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // RUN BIT
  // Loaded on the falling edge in Update-DR, like the instruction.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_run <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_run <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_BIST_START)
      bist_run <= dr_shift[0];
  end

  // TEST DATA OUT
  always_comb begin
    case (state)
      SHIFT_IR: tdo_next = ir_shift[0];
      SHIFT_DR: tdo_next = dr_shift[0];
      default:  tdo_next = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= tdo_next;
  end

endmodule
