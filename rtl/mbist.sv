// ----------------------------------------------------------------------
// mbist.sv    March C- sequencer and BIST status collection
// ----------------------------------------------------------------------

module mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         start_req,
    output logic         active,
    output logic         done,
    output logic [131:0] status,

    output logic         bist_en,
    output logic         bist_req,
    output logic         bist_we,
    output logic         bist_port,
    output logic [7:0]   bist_addr,
    output logic         bist_bg,
    output logic         bist_cmp,
    output logic         bist_clear,
    output logic         bist_shift,
    output logic         bist_si_out,
    input  logic         bist_so_in
);

    localparam int MACROS     = 13;
    localparam int CHAIN_BITS = 10 * MACROS;
    localparam int DRAIN      = 4;

    // ------------------------------------------------------------------
    // Start request from tck
    // ------------------------------------------------------------------

    // Both registers reset to 1, so a request that is already high when the
    // core leaves reset does not start a second run over the reset.
    logic start_sync;
    logic start_last;
    logic start;

    cell_sync2 #(.RESET_VALUE(1'b1)) u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_req),
        .q     (start_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_last <= 1'b1;
        end else begin
            start_last <= start_sync;
        end
    end

    assign start = start_sync && !start_last;

    // ------------------------------------------------------------------
    // March elements
    // ------------------------------------------------------------------

    // up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0
    logic [2:0] element;
    logic [7:0] address;
    logic       write_phase;

    logic has_read;
    logic has_write;
    logic downward;
    logic read_bg;
    logic write_bg;
    logic is_read;
    logic last_address;
    logic last_op;

    assign has_read     = element != 3'd0;
    assign has_write    = element != 3'd5;
    assign downward     = element >= 3'd3;
    assign read_bg      = element == 3'd2 || element == 3'd4;
    assign write_bg     = element == 3'd1 || element == 3'd3;
    assign is_read      = has_read && !write_phase;
    assign last_address = downward ? address == 8'd0 : address == 8'd255;
    assign last_op      = last_address && element == 3'd5;

    // ------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE   = 3'd0,
        CLEAR  = 3'd1,
        MARCH  = 3'd2,
        SWITCH = 3'd3,
        FLUSH  = 3'd4,
        SHIFT  = 3'd5,
        FINISH = 3'd6,
        HOLD   = 3'd7
    } bist_state_t;

    bist_state_t state;
    logic [7:0]  count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            count       <= '0;
            element     <= '0;
            address     <= '0;
            write_phase <= 1'b0;
            active      <= 1'b0;
            done        <= 1'b0;
            bist_en     <= 1'b0;
            bist_req    <= 1'b0;
            bist_we     <= 1'b0;
            bist_port   <= 1'b0;
            bist_addr   <= '0;
            bist_bg     <= 1'b0;
            bist_cmp    <= 1'b0;
            bist_clear  <= 1'b0;
            bist_shift  <= 1'b0;
        end else begin
            bist_req   <= 1'b0;
            bist_we    <= 1'b0;
            bist_cmp   <= 1'b0;
            bist_clear <= 1'b0;
            bist_shift <= 1'b0;

            case (state)
                // The macros need both ports idle in the cycle before and
                // the cycle after bist_en rises. Functional requests that
                // were registered before active rose reach the macros in
                // the hold cycle, the clear cycle is the idle one before,
                // and the registered commands give the one after.
                HOLD: begin
                    state      <= CLEAR;
                    bist_clear <= 1'b1;
                end

                CLEAR: begin
                    state       <= MARCH;
                    bist_en     <= 1'b1;
                    element     <= '0;
                    address     <= '0;
                    write_phase <= 1'b0;
                end

                MARCH: begin
                    bist_req  <= 1'b1;
                    bist_we   <= !is_read;
                    bist_cmp  <= is_read;
                    bist_bg   <= is_read ? read_bg : write_bg;
                    bist_addr <= address;

                    if (is_read && has_write) begin
                        write_phase <= 1'b1;
                    end else begin
                        write_phase <= 1'b0;
                        if (last_op) begin
                            state <= bist_port ? FLUSH : SWITCH;
                            count <= '0;
                        end else if (last_address) begin
                            element <= element + 1'b1;
                            address <= element >= 3'd2 ? 8'd255 : 8'd0;
                        end else begin
                            address <= downward ? address - 1'b1 : address + 1'b1;
                        end
                    end
                end

                // One idle cycle on each side of the port change.
                SWITCH: begin
                    count <= count + 1'b1;
                    if (count == 8'd1) begin
                        state       <= MARCH;
                        bist_port   <= 1'b1;
                        element     <= '0;
                        address     <= '0;
                        write_phase <= 1'b0;
                    end
                end

                // The last compare lands two cycles after its read.
                FLUSH: begin
                    count <= count + 1'b1;
                    if (count == 8'(DRAIN - 1)) begin
                        state <= SHIFT;
                        count <= '0;
                    end
                end

                SHIFT: begin
                    if (count != 8'(CHAIN_BITS)) begin
                        bist_shift <= 1'b1;
                        count      <= count + 1'b1;
                    end else begin
                        state <= FINISH;
                        done  <= 1'b1;
                    end
                end

                // IDLE and FINISH
                default: begin
                    if (start) begin
                        state     <= HOLD;
                        active    <= 1'b1;
                        done      <= 1'b0;
                        bist_port <= 1'b0;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------

    logic [CHAIN_BITS-1:0] chain;
    logic                  chain_clk;

    cell_clock_gate u_cg_chain (
        .clk     (clk),
        .en      (bist_clear || bist_shift),
        .test_en (scan_en),
        .gclk    (chain_clk)
    );

    always_ff @(posedge chain_clk or negedge rst_n) begin
        if (!rst_n) begin
            chain <= '0;
        end else if (bist_clear) begin
            chain <= '0;
        end else begin
            chain <= {bist_so_in, chain[CHAIN_BITS-1:1]};
        end
    end

    logic any_fail;

    always_comb begin
        any_fail = 1'b0;
        for (int m = 0; m < MACROS; m++) begin
            any_fail = any_fail || chain[10*m];
        end
    end

    assign status      = done ? {chain, any_fail, 1'b1} : '0;
    assign bist_si_out = 1'b0;

endmodule
