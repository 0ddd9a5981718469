// ----------------------------------------------------------------------
// in_fifo.sv    Sample capture and input FIFO to core_clk
// ----------------------------------------------------------------------

module in_fifo (
    input  logic        sym_clk,
    input  logic        sym_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic [9:0]  smp_data,
    input  logic        smp_valid,
    input  logic        smp_seg_sync,
    input  logic        smp_fld_sync,

    input  logic        init_done,
    input  logic        rd_en,
    output logic        rd_empty,
    output logic [12:0] rd_data,
    output logic        ev_drop,
    output logic        ev_overflow
);

    localparam int DEPTH = 16;
    localparam int AW    = 4;

    function automatic logic [AW:0] bin_to_gray(logic [AW:0] bin);
        return bin ^ (bin >> 1);
    endfunction

    // ------------------------------------------------------------------
    // Capture on sym_clk
    // ------------------------------------------------------------------

    // The capture registers have no reset, so the word of the first edge
    // after the sym_clk reset is released is already seen and counted.
    logic [12:0] capture;

    always_ff @(posedge sym_clk) begin
        capture <= {smp_fld_sync, smp_seg_sync, smp_valid, smp_data};
    end

    logic capture_seg;
    assign capture_seg = capture[11];

    // ------------------------------------------------------------------
    // Opening
    // ------------------------------------------------------------------

    logic init_done_sym;
    logic opened;
    logic open_now;

    cell_sync2 #(.RESET_VALUE(1'b0)) u_init_sync (
        .clk   (sym_clk),
        .rst_n (sym_rst_n),
        .d     (init_done),
        .q     (init_done_sym)
    );

    assign open_now = opened || (init_done_sym && capture_seg);

    always_ff @(posedge sym_clk or negedge sym_rst_n) begin
        if (!sym_rst_n) begin
            opened <= 1'b0;
        end else if (open_now) begin
            opened <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------

    logic [DEPTH-1:0][12:0] storage;
    logic [AW:0]   wr_bin;
    logic [AW:0]   wr_gray;
    logic [AW:0]   rd_gray_sym;
    logic          full;
    logic          write;
    logic          drop_toggle;
    logic          overflow_toggle;

    assign full  = wr_gray == {~rd_gray_sym[AW:AW-1], rd_gray_sym[AW-2:0]};
    assign write = open_now && !full;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        cell_clock_gate u_cg (
            .clk     (sym_clk),
            .en      (write && wr_bin[AW-1:0] == AW'(i)),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            storage[i] <= capture;
        end
    end

    always_ff @(posedge sym_clk or negedge sym_rst_n) begin
        if (!sym_rst_n) begin
            wr_bin          <= '0;
            wr_gray         <= '0;
            drop_toggle     <= 1'b0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write) begin
                wr_bin  <= wr_bin + 1'b1;
                wr_gray <= bin_to_gray(wr_bin + 1'b1);
            end
            if (!write) begin
                drop_toggle <= !drop_toggle;
            end
            if (open_now && full) begin
                overflow_toggle <= !overflow_toggle;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------

    logic [AW:0] rd_bin;
    logic [AW:0] rd_gray;
    logic [AW:0] wr_gray_core;

    for (genvar i = 0; i <= AW; i++) begin : g_ptr_sync
        cell_sync2 #(.RESET_VALUE(1'b0)) u_wr_sync (
            .clk   (core_clk),
            .rst_n (core_rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_core[i])
        );
        cell_sync2 #(.RESET_VALUE(1'b0)) u_rd_sync (
            .clk   (sym_clk),
            .rst_n (sym_rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_sym[i])
        );
    end

    // ------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------

    assign rd_empty = rd_gray == wr_gray_core;
    assign rd_data  = storage[rd_bin[AW-1:0]];

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rd_bin  <= '0;
            rd_gray <= '0;
        end else if (rd_en && !rd_empty) begin
            rd_bin  <= rd_bin + 1'b1;
            rd_gray <= bin_to_gray(rd_bin + 1'b1);
        end
    end

    // ------------------------------------------------------------------
    // Events to core_clk
    // ------------------------------------------------------------------

    logic drop_core;
    logic overflow_core;
    logic drop_seen;
    logic overflow_seen;

    cell_sync2 #(.RESET_VALUE(1'b0)) u_drop_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (drop_toggle),
        .q     (drop_core)
    );

    cell_sync2 #(.RESET_VALUE(1'b0)) u_overflow_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (overflow_toggle),
        .q     (overflow_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_seen     <= 1'b0;
            overflow_seen <= 1'b0;
        end else begin
            drop_seen     <= drop_core;
            overflow_seen <= overflow_core;
        end
    end

    assign ev_drop     = drop_core ^ drop_seen;
    assign ev_overflow = overflow_core ^ overflow_seen;

endmodule
