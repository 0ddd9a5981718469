// ----------------------------------------------------------------------
// spi_regs.sv    SPI slave and register file
// ----------------------------------------------------------------------

module spi_regs (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         init_done,

    input  logic         spi_sclk,
    input  logic         spi_cs_n,
    input  logic         spi_mosi,
    output logic         spi_miso,
    output logic         irq,
    input  logic         scan_mode,
    input  logic         scan_en,

    output logic         cfg_adapt,
    output logic         cfg_train,
    output logic [4:0]   cfg_step_ff,
    output logic [4:0]   cfg_step_fb,
    output logic [15:0]  cfg_q0,
    output logic [15:0]  cfg_q1,
    output logic [15:0]  cfg_rmeas,
    output logic [15:0]  cfg_lock_thr,
    output logic [15:0]  cfg_lock_hyst,
    output logic [255:0] cfg_tap_en,
    output logic [7:0]   cfg_dbg_tap,

    input  logic         st_lock,
    input  logic         st_init_done,
    input  logic         st_pn63_pol,
    input  logic         st_pass_busy,
    input  logic [15:0]  st_mse,
    input  logic [15:0]  st_seg_count,
    input  logic [15:0]  st_busy_cycles,
    input  logic [15:0]  st_pass_cycles,
    input  logic [15:0]  st_pass_count,
    input  logic [31:0]  st_dbg_grad,
    input  logic [15:0]  st_dbg_capp,
    input  logic [15:0]  st_dbg_coef,

    input  logic         ev_seg_error,
    input  logic         ev_pass_late,
    input  logic         ev_lock_change,
    input  logic         ev_drop,
    input  logic         ev_overflow,
    input  logic         ev_pass_done,
    input  logic         ev_segment
);

    // ------------------------------------------------------------------
    // Register addresses
    // ------------------------------------------------------------------

    localparam logic [6:0] ADDR_ID          = 7'h00;
    localparam logic [6:0] ADDR_CTRL        = 7'h01;
    localparam logic [6:0] ADDR_STEP        = 7'h02;
    localparam logic [6:0] ADDR_Q0          = 7'h03;
    localparam logic [6:0] ADDR_Q1          = 7'h04;
    localparam logic [6:0] ADDR_RMEAS       = 7'h05;
    localparam logic [6:0] ADDR_LOCK_THR    = 7'h06;
    localparam logic [6:0] ADDR_LOCK_HYST   = 7'h07;
    localparam logic [6:0] ADDR_STATUS      = 7'h08;
    localparam logic [6:0] ADDR_IRQ_EN      = 7'h09;
    localparam logic [6:0] ADDR_IRQ_STATUS  = 7'h0A;
    localparam logic [6:0] ADDR_MSE         = 7'h0B;
    localparam logic [6:0] ADDR_DROPPED     = 7'h0C;
    localparam logic [6:0] ADDR_SEG_ERRORS  = 7'h0D;
    localparam logic [6:0] ADDR_SEG_COUNT   = 7'h0E;
    localparam logic [6:0] ADDR_BUSY_CYCLES = 7'h0F;
    localparam logic [6:0] ADDR_PASS_CYCLES = 7'h10;
    localparam logic [6:0] ADDR_PASS_COUNT  = 7'h11;
    localparam logic [6:0] ADDR_DBG_TAP     = 7'h12;
    localparam logic [6:0] ADDR_DBG_GRAD_LO = 7'h13;
    localparam logic [6:0] ADDR_DBG_GRAD_HI = 7'h14;
    localparam logic [6:0] ADDR_DBG_CAPP    = 7'h15;
    localparam logic [6:0] ADDR_DBG_COEF    = 7'h16;
    localparam logic [6:0] ADDR_TAP_EN      = 7'h20;

    localparam logic [15:0] CHIP_ID = 16'hDFE2;

    // ------------------------------------------------------------------
    // Input synchronizers and edges
    // ------------------------------------------------------------------

    logic sclk_sync;
    logic cs_n_sync;
    logic mosi_sync;

    cell_sync2 #(.RESET_VALUE(1'b0)) u_sclk_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_sclk),
        .q     (sclk_sync)
    );

    cell_sync2 #(.RESET_VALUE(1'b1)) u_cs_n_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    cell_sync2 #(.RESET_VALUE(1'b0)) u_mosi_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_mosi),
        .q     (mosi_sync)
    );

    logic sclk_last;
    logic cs_n_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_last <= 1'b0;
            cs_n_last <= 1'b1;
        end else begin
            sclk_last <= sclk_sync;
            cs_n_last <= cs_n_sync;
        end
    end

    logic frame_start;
    logic sclk_rise;
    logic sclk_fall;

    assign frame_start = cs_n_last && !cs_n_sync;
    assign sclk_rise   = sclk_sync && !sclk_last;
    assign sclk_fall   = !sclk_sync && sclk_last;

    // ------------------------------------------------------------------
    // Frame
    // ------------------------------------------------------------------

    // A frame is taken only if it starts with the core initialized; one
    // that is already running at reset release is ignored to its end.
    logic        frame_on;
    logic [4:0]  bit_count;
    logic [15:0] frame_shift;
    logic        header_done;
    logic        frame_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_on    <= 1'b0;
            bit_count   <= '0;
            header_done <= 1'b0;
            frame_done  <= 1'b0;
        end else begin
            header_done <= 1'b0;
            frame_done  <= 1'b0;
            if (cs_n_sync) begin
                frame_on  <= 1'b0;
                bit_count <= '0;
            end else if (frame_start) begin
                frame_on  <= init_done;
                bit_count <= '0;
            end else if (frame_on && sclk_rise && bit_count != 5'd25) begin
                bit_count   <= bit_count + 1'b1;
                header_done <= bit_count == 5'd7;
                frame_done  <= bit_count == 5'd23;
            end
        end
    end

    logic shift_clk;

    cell_clock_gate u_cg_shift (
        .clk     (clk),
        .en      (!cs_n_sync && !frame_start && frame_on && sclk_rise && bit_count != 5'd25),
        .test_en (scan_en),
        .gclk    (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_shift <= '0;
        end else begin
            frame_shift <= {frame_shift[14:0], mosi_sync};
        end
    end

    logic       frame_read;
    logic [6:0] frame_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_read <= 1'b0;
            frame_addr <= '0;
        end else if (header_done) begin
            frame_read <= frame_shift[7];
            frame_addr <= frame_shift[6:0];
        end
    end

    // ------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------

    logic        write;
    logic [15:0] write_data;

    assign write      = frame_done && !frame_read && init_done;
    assign write_data = frame_shift[15:0];

    logic write_status;
    logic write_irq_status;
    logic write_dropped;
    logic write_seg_errors;

    assign write_status     = write && frame_addr == ADDR_STATUS;
    assign write_irq_status = write && frame_addr == ADDR_IRQ_STATUS;
    assign write_dropped    = write && frame_addr == ADDR_DROPPED;
    assign write_seg_errors = write && frame_addr == ADDR_SEG_ERRORS;

    logic [4:0] irq_en;
    logic       config_clk;

    cell_clock_gate u_cg_config (
        .clk     (clk),
        .en      (write),
        .test_en (scan_en),
        .gclk    (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_adapt     <= 1'b1;
            cfg_train     <= 1'b1;
            cfg_step_ff   <= 5'd12;
            cfg_step_fb   <= 5'd5;
            cfg_q0        <= 16'h0010;
            cfg_q1        <= 16'h0001;
            cfg_rmeas     <= 16'h0100;
            cfg_lock_thr  <= 16'h0400;
            cfg_lock_hyst <= 16'h0100;
            cfg_dbg_tap   <= '0;
        end else begin
            case (frame_addr)
                ADDR_CTRL:      {cfg_train, cfg_adapt} <= write_data[1:0];
                ADDR_STEP:      {cfg_step_fb, cfg_step_ff} <= {write_data[12:8], write_data[4:0]};
                ADDR_Q0:        cfg_q0 <= write_data;
                ADDR_Q1:        cfg_q1 <= write_data;
                ADDR_RMEAS:     cfg_rmeas <= write_data;
                ADDR_LOCK_THR:  cfg_lock_thr <= write_data;
                ADDR_LOCK_HYST: cfg_lock_hyst <= write_data;
                ADDR_DBG_TAP:   cfg_dbg_tap <= write_data[7:0];
                default:        ;
            endcase
        end
    end

    // IRQ_EN stays on the free clock. A gated register loads in scan
    // shift, and the scan run checks with SEGMENT enabled before scan
    // mode that irq is held low in it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_en        <= '0;
        end else if (write && frame_addr == ADDR_IRQ_EN) begin
            irq_en <= write_data[4:0];
        end
    end

    for (genvar i = 0; i < 16; i++) begin : g_tap_en
        logic word_clk;

        cell_clock_gate u_cg (
            .clk     (clk),
            .en      (write && frame_addr == ADDR_TAP_EN + 7'(i)),
            .test_en (scan_en),
            .gclk    (word_clk)
        );

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                cfg_tap_en[16*i +: 16] <= 16'hFFFF;
            end else begin
                cfg_tap_en[16*i +: 16] <= write_data;
            end
        end
    end

    // ------------------------------------------------------------------
    // Sticky bits and counters
    // ------------------------------------------------------------------

    // An event in the cycle of a clearing write wins, so no event is lost.
    logic       seg_error_sticky;
    logic       overflow_sticky;
    logic       pass_late_sticky;
    logic       segment_event;
    logic [4:0] irq_status;
    logic [4:0] irq_events;

    assign irq_events = {segment_event, ev_pass_done, ev_overflow, ev_seg_error, ev_lock_change};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_error_sticky <= 1'b0;
            overflow_sticky  <= 1'b0;
            pass_late_sticky <= 1'b0;
            segment_event    <= 1'b0;
            irq_status       <= '0;
        end else begin
            segment_event    <= ev_segment;
            seg_error_sticky <= ev_seg_error || (seg_error_sticky && !(write_status && write_data[4]));
            overflow_sticky  <= ev_overflow  || (overflow_sticky  && !(write_status && write_data[5]));
            pass_late_sticky <= ev_pass_late || (pass_late_sticky && !(write_status && write_data[6]));
            irq_status       <= irq_events | (irq_status & ~({5{write_irq_status}} & write_data[4:0]));
        end
    end

    logic [15:0] dropped;
    logic [15:0] seg_errors;
    logic        dropped_clk;
    logic        seg_errors_clk;

    cell_clock_gate u_cg_dropped (
        .clk     (clk),
        .en      (write_dropped || (ev_drop && dropped != 16'hFFFF)),
        .test_en (scan_en),
        .gclk    (dropped_clk)
    );

    cell_clock_gate u_cg_seg_errors (
        .clk     (clk),
        .en      (write_seg_errors || (ev_seg_error && seg_errors != 16'hFFFF)),
        .test_en (scan_en),
        .gclk    (seg_errors_clk)
    );

    always_ff @(posedge dropped_clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped <= '0;
        end else if (write_dropped) begin
            dropped <= {15'd0, ev_drop};
        end else begin
            dropped <= dropped + 1'b1;
        end
    end

    always_ff @(posedge seg_errors_clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_errors <= '0;
        end else if (write_seg_errors) begin
            seg_errors <= {15'd0, ev_seg_error};
        end else begin
            seg_errors <= seg_errors + 1'b1;
        end
    end

    // The pin is held low in scan mode, where the register is on a chain
    logic irq_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_pending <= 1'b0;
        end else begin
            irq_pending <= |(irq_status & irq_en);
        end
    end

    assign irq = irq_pending && !scan_mode;

    // ------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------

    logic [6:0]  read_addr;
    logic [15:0] read_value;

    assign read_addr = frame_shift[6:0];

    always_comb begin
        read_value = '0;
        case (read_addr)
            ADDR_ID:          read_value = CHIP_ID;
            ADDR_CTRL:        read_value = {14'd0, cfg_train, cfg_adapt};
            ADDR_STEP:        read_value = {3'd0, cfg_step_fb, 3'd0, cfg_step_ff};
            ADDR_Q0:          read_value = cfg_q0;
            ADDR_Q1:          read_value = cfg_q1;
            ADDR_RMEAS:       read_value = cfg_rmeas;
            ADDR_LOCK_THR:    read_value = cfg_lock_thr;
            ADDR_LOCK_HYST:   read_value = cfg_lock_hyst;
            ADDR_STATUS:      read_value = {9'd0, pass_late_sticky, overflow_sticky, seg_error_sticky,
                                            st_pass_busy, st_pn63_pol, st_init_done, st_lock};
            ADDR_IRQ_EN:      read_value = {11'd0, irq_en};
            ADDR_IRQ_STATUS:  read_value = {11'd0, irq_status};
            ADDR_MSE:         read_value = st_mse;
            ADDR_DROPPED:     read_value = dropped;
            ADDR_SEG_ERRORS:  read_value = seg_errors;
            ADDR_SEG_COUNT:   read_value = st_seg_count;
            ADDR_BUSY_CYCLES: read_value = st_busy_cycles;
            ADDR_PASS_CYCLES: read_value = st_pass_cycles;
            ADDR_PASS_COUNT:  read_value = st_pass_count;
            ADDR_DBG_TAP:     read_value = {8'd0, cfg_dbg_tap};
            ADDR_DBG_GRAD_LO: read_value = st_dbg_grad[15:0];
            ADDR_DBG_GRAD_HI: read_value = st_dbg_grad[31:16];
            ADDR_DBG_CAPP:    read_value = st_dbg_capp;
            ADDR_DBG_COEF:    read_value = st_dbg_coef;
            default: begin
                if (read_addr[6:4] == 3'b010) begin
                    read_value = cfg_tap_en[16*read_addr[3:0] +: 16];
                end
            end
        endcase
    end

    // ------------------------------------------------------------------
    // MISO
    // ------------------------------------------------------------------

    // The value is taken whole one cycle after the eighth rising edge and
    // leaves from the eighth falling edge on, bit 15 first.
    logic        read_on;
    logic [15:0] read_shift;
    logic        read_out;
    logic        read_clk;

    assign read_out = sclk_fall && read_on && bit_count >= 5'd8 && bit_count <= 5'd23;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_on  <= 1'b0;
            spi_miso <= 1'b0;
        end else if (cs_n_sync || !frame_on) begin
            read_on  <= 1'b0;
            spi_miso <= 1'b0;
        end else begin
            if (header_done) begin
                read_on <= frame_shift[7];
            end
            if (sclk_fall) begin
                spi_miso <= read_out && read_shift[15];
            end
        end
    end

    cell_clock_gate u_cg_read (
        .clk     (clk),
        .en      (!cs_n_sync && frame_on && (header_done || read_out)),
        .test_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_shift <= '0;
        end else if (read_out) begin
            read_shift <= {read_shift[14:0], 1'b0};
        end else begin
            read_shift <= read_value;
        end
    end

endmodule
