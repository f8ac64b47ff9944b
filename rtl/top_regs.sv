// Top registers: time of day, 1PPS capture and interrupts
//
// A request is decoded in the cycle it arrives and answered in the next. Reads
// of TOD_NS_LO and PPS_NS_LO also load the upper half and the fraction in the
// same cycle, so the three words belong together. Step and rate commands leave
// as one-cycle pulses to the counter.
module top_regs (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        req,
    input  logic        write,
    input  logic [5:0]  addr,
    input  logic [31:0] wdata,
    output logic        resp,
    output logic        err,
    output logic [31:0] rdata,

    input  logic [63:0] tod_ns,
    input  logic [31:0] tod_frac,
    input  logic [1:0]  tod_epoch,
    input  logic        step_pending,
    input  logic        guard_active,
    input  logic        step_applied,
    output logic [7:0]  incr_ns,
    output logic [31:0] incr_frac,
    output logic [63:0] step_offset,
    output logic [31:0] guard_time,
    output logic        step_request,
    output logic        rate_request,

    input  logic [63:0] pps_ns,
    input  logic [31:0] pps_frac,
    input  logic [31:0] pps_count,
    input  logic        pps_event,

    input  logic [3:0]  port_irq,
    output logic        irq
);

    // Word offsets from 0x100
    localparam logic [5:0] TOD_NS_LO     = 6'h00;
    localparam logic [5:0] TOD_NS_HI     = 6'h01;
    localparam logic [5:0] TOD_FRAC      = 6'h02;
    localparam logic [5:0] TOD_INCR_NS   = 6'h04;
    localparam logic [5:0] TOD_INCR_FRAC = 6'h05;
    localparam logic [5:0] TOD_STEP_LO   = 6'h06;
    localparam logic [5:0] TOD_STEP_HI   = 6'h07;
    localparam logic [5:0] TOD_CTRL      = 6'h08;
    localparam logic [5:0] TOD_STATUS    = 6'h09;
    localparam logic [5:0] TOD_GUARD     = 6'h0A;
    localparam logic [5:0] PPS_NS_LO     = 6'h0C;
    localparam logic [5:0] PPS_NS_HI     = 6'h0D;
    localparam logic [5:0] PPS_FRAC      = 6'h0E;
    localparam logic [5:0] PPS_COUNT     = 6'h0F;
    localparam logic [5:0] IRQ_STATUS    = 6'h10;
    localparam logic [5:0] IRQ_ENABLE    = 6'h11;

    localparam logic [31:0] GUARD_RESET = 32'd131072;

    logic [31:0] tod_hi_held;
    logic [31:0] tod_frac_held;
    logic [31:0] pps_hi_held;
    logic [31:0] pps_frac_held;
    logic        pps_flag;
    logic        step_flag;
    logic [3:0]  port_enable;
    logic        pps_enable;
    logic        step_enable;
    logic [31:0] read_value;
    logic        mapped;
    logic        refused;
    logic        write_ok;
    logic        clear_pps;
    logic        clear_step;

    // Read decode
    always_comb begin
        read_value = '0;
        mapped = 1'b1;
        case (addr)
            TOD_NS_LO:     read_value = tod_ns[31:0];
            TOD_NS_HI:     read_value = tod_hi_held;
            TOD_FRAC:      read_value = tod_frac_held;
            TOD_INCR_NS:   read_value = {24'd0, incr_ns};
            TOD_INCR_FRAC: read_value = incr_frac;
            TOD_STEP_LO:   read_value = step_offset[31:0];
            TOD_STEP_HI:   read_value = step_offset[63:32];
            TOD_CTRL:      read_value = '0;
            TOD_STATUS:    read_value = {26'd0, guard_active, step_pending, 2'd0, tod_epoch};
            TOD_GUARD:     read_value = guard_time;
            PPS_NS_LO:     read_value = pps_ns[31:0];
            PPS_NS_HI:     read_value = pps_hi_held;
            PPS_FRAC:      read_value = pps_frac_held;
            PPS_COUNT:     read_value = pps_count;
            IRQ_STATUS:    read_value = {22'd0, step_flag, pps_flag, 4'd0, port_irq};
            IRQ_ENABLE:    read_value = {22'd0, step_enable, pps_enable, 4'd0, port_enable};
            default:       mapped = 1'b0;
        endcase
    end

    // Writes that would change a pending step
    assign refused = step_pending && (addr == TOD_STEP_LO || addr == TOD_STEP_HI || (addr == TOD_CTRL && wdata[0]));
    assign write_ok = req && write && mapped && !refused;

    assign clear_pps = write_ok && addr == IRQ_STATUS && wdata[8];
    assign clear_step = write_ok && addr == IRQ_STATUS && wdata[9];

    // Response
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resp <= 1'b0;
            err <= 1'b0;
            rdata <= '0;
        end else begin
            resp <= req;
            err <= req && (!mapped || (write && refused));
            if (req) begin
                rdata <= write ? '0 : read_value;
            end
        end
    end

    // Words held by the LO reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tod_hi_held <= '0;
            tod_frac_held <= '0;
            pps_hi_held <= '0;
            pps_frac_held <= '0;
        end else if (req && !write) begin
            if (addr == TOD_NS_LO) begin
                tod_hi_held <= tod_ns[63:32];
                tod_frac_held <= tod_frac;
            end
            if (addr == PPS_NS_LO) begin
                pps_hi_held <= pps_ns[63:32];
                pps_frac_held <= pps_frac;
            end
        end
    end

    // Staged time settings
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            incr_ns <= 8'd8;
            incr_frac <= 32'h2355_5555;
            step_offset <= '0;
            guard_time <= GUARD_RESET;
            port_enable <= '0;
            pps_enable <= 1'b0;
            step_enable <= 1'b0;
        end else if (write_ok) begin
            case (addr)
                TOD_INCR_NS:   incr_ns <= wdata[7:0];
                TOD_INCR_FRAC: incr_frac <= wdata;
                TOD_STEP_LO:   step_offset[31:0] <= wdata;
                TOD_STEP_HI:   step_offset[63:32] <= wdata;
                TOD_GUARD:     guard_time <= wdata;
                IRQ_ENABLE: begin
                    port_enable <= wdata[3:0];
                    pps_enable <= wdata[8];
                    step_enable <= wdata[9];
                end
                default: ;
            endcase
        end
    end

    // Commands and interrupts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_request <= 1'b0;
            rate_request <= 1'b0;
            pps_flag <= 1'b0;
            step_flag <= 1'b0;
            irq <= 1'b0;
        end else begin
            step_request <= write_ok && addr == TOD_CTRL && wdata[0];
            rate_request <= write_ok && addr == TOD_CTRL && wdata[1];
            pps_flag <= pps_event || (pps_flag && !clear_pps);
            step_flag <= step_applied || (step_flag && !clear_step);
            irq <= |(port_irq & port_enable) || (pps_flag && pps_enable) || (step_flag && step_enable);
        end
    end

endmodule
