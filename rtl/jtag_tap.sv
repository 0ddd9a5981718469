// ----------------------------------------------------------------------
// jtag_tap.sv    IEEE 1149.1 TAP with private test instructions
// ----------------------------------------------------------------------

module jtag_tap (
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    output logic         tdo_en,

    input  logic         test_mode,
    input  logic         bist_done,
    input  logic [131:0] bist_status,

    output logic         ir_scan_mode,
    output logic         bist_req
);

    // ------------------------------------------------------------------
    // Instructions
    // ------------------------------------------------------------------

    localparam logic [3:0] IR_IDCODE      = 4'b0001;
    localparam logic [3:0] IR_SCAN_MODE   = 4'b1000;
    localparam logic [3:0] IR_BIST_RUN    = 4'b1001;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
    localparam logic [3:0] IR_BYPASS      = 4'b1111;
    localparam logic [3:0] IR_CAPTURE     = 4'b0101;

    localparam logic [31:0] IDCODE = 32'h8DFE0001;

    // ------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET = 4'h0,
        RUN_TEST_IDLE    = 4'h1,
        SELECT_DR        = 4'h2,
        CAPTURE_DR       = 4'h3,
        SHIFT_DR         = 4'h4,
        EXIT1_DR         = 4'h5,
        PAUSE_DR         = 4'h6,
        EXIT2_DR         = 4'h7,
        UPDATE_DR        = 4'h8,
        SELECT_IR        = 4'h9,
        CAPTURE_IR       = 4'hA,
        SHIFT_IR         = 4'hB,
        EXIT1_IR         = 4'hC,
        PAUSE_IR         = 4'hD,
        EXIT2_IR         = 4'hE,
        UPDATE_IR        = 4'hF
    } tap_state_t;

    tap_state_t state;
    tap_state_t state_next;

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // ------------------------------------------------------------------
    // Instruction register
    // ------------------------------------------------------------------

    logic [3:0] ir_shift;
    logic [3:0] ir;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_shift <= '0;
        end else begin
            case (state)
                CAPTURE_IR: ir_shift <= IR_CAPTURE;
                SHIFT_IR:   ir_shift <= {tdi, ir_shift[3:1]};
                default:    ;
            endcase
        end
    end

    // The instruction becomes current on the falling edge of tck in
    // Update-IR, and IDCODE on the falling edge in Test-Logic-Reset.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir <= IR_IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: ir <= IR_IDCODE;
                UPDATE_IR:        ir <= ir_shift;
                default:          ;
            endcase
        end
    end

    // SCAN_MODE and BIST_RUN act as BYPASS while test_mode is low, and
    // unknown codes always do. BIST_STATUS reads whatever test_mode is.
    logic [3:0] instruction;

    always_comb begin
        case (ir)
            IR_IDCODE:      instruction = IR_IDCODE;
            IR_BIST_STATUS: instruction = IR_BIST_STATUS;
            IR_SCAN_MODE,
            IR_BIST_RUN:    instruction = test_mode ? ir : IR_BYPASS;
            default:        instruction = IR_BYPASS;
        endcase
    end

    // Scan mode has a register of its own that loads with the
    // instruction. A decode of the four instruction bits could pulse high
    // while they change at Update-IR, for example from BIST_RUN to
    // BIST_STATUS, and reach the scan enable and the reset bypass.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_scan_mode <= 1'b0;
        end else begin
            case (state)
                TEST_LOGIC_RESET: ir_scan_mode <= 1'b0;
                UPDATE_IR:        ir_scan_mode <= ir_shift == IR_SCAN_MODE;
                default:          ;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // BIST request
    // ------------------------------------------------------------------

    // The request follows the instruction on the falling edge in
    // Update-IR and drops at Capture-IR, so that every Update-IR of
    // BIST_RUN gives the core a fresh rising edge.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            bist_req <= 1'b0;
        end else if (!test_mode || state == TEST_LOGIC_RESET || state == CAPTURE_IR) begin
            bist_req <= 1'b0;
        end else if (state == UPDATE_IR) begin
            bist_req <= ir_shift == IR_BIST_RUN;
        end
    end

    // ------------------------------------------------------------------
    // Data registers
    // ------------------------------------------------------------------

    logic bist_done_tck;

    cell_sync2 #(.RESET_VALUE(1'b0)) u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (bist_done),
        .q     (bist_done_tck)
    );

    // IDCODE uses the low 32 bits of the status register.
    logic [131:0] data_shift;
    logic         bypass;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            data_shift <= '0;
            bypass     <= 1'b0;
        end else if (state == CAPTURE_DR) begin
            bypass <= 1'b0;
            case (instruction)
                IR_IDCODE:      data_shift[31:0] <= IDCODE;
                IR_BIST_STATUS: data_shift <= bist_done_tck ? bist_status : '0;
                default:        ;
            endcase
        end else if (state == SHIFT_DR) begin
            bypass <= tdi;
            case (instruction)
                IR_IDCODE:      data_shift[31:0] <= {tdi, data_shift[31:1]};
                IR_BIST_STATUS: data_shift <= {tdi, data_shift[131:1]};
                default:        ;
            endcase
        end
    end

    logic data_out;
    assign data_out = (instruction == IR_IDCODE || instruction == IR_BIST_STATUS) ? data_shift[0] : bypass;

    // ------------------------------------------------------------------
    // TDO on the falling edge
    // ------------------------------------------------------------------

    // The pad drives only in Shift-IR and Shift-DR and is released
    // everywhere else, so that other parts can share the TDO line.
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo    <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
            case (state)
                SHIFT_IR: tdo <= ir_shift[0];
                SHIFT_DR: tdo <= data_out;
                default:  tdo <= 1'b0;
            endcase
        end
    end

endmodule
