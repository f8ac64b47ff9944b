// One histogram bank: a 512-word SRAM behind a four-stage read-modify-write pipeline
//
// An operation reads port A in its issue cycle, its data is captured from the
// macro output in the next, the forwarding select and the saturating increment
// take the third, and port B writes in the fourth. Each operation compares its
// address with the three writing operations issued before it and takes the
// youngest match's result instead of the SRAM data, because the macro has no
// conflict handling. After reset the bank writes zero to every word, one per
// cycle, before it reports ready.
module hist_bank (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        update_valid,
    input  logic [8:0]  update_addr,

    // Register access, held stable by the requester until access_done
    input  logic        access_valid,
    input  logic        access_write,
    input  logic        access_clear,
    input  logic [8:0]  access_addr,
    input  logic [31:0] access_wdata,
    output logic        access_take,
    output logic        access_done,
    output logic [31:0] access_rdata,

    output logic        saturated,
    output logic        ready
);

    typedef enum logic [1:0] {
        OP_ZERO,
        OP_INCREMENT,
        OP_KEEP,
        OP_LOAD
    } op_t;

    // Initial clear
    logic [8:0] clear_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_addr <= '0;
            ready      <= 1'b0;
        end else if (!ready) begin
            clear_addr <= clear_addr + 9'd1;
            ready      <= &clear_addr;
        end
    end

    // Issue, RX update first
    op_t        issue_op;
    logic       issue_access;
    logic       issue_read;
    logic       issue_write;
    logic [8:0] issue_addr;

    assign access_take = ready & ~update_valid & access_valid;

    always_comb begin
        issue_op     = OP_ZERO;
        issue_access = 1'b0;
        issue_read   = 1'b0;
        issue_write  = 1'b0;
        issue_addr   = clear_addr;
        if (!ready) begin
            issue_write = 1'b1;
        end else if (update_valid) begin
            issue_op    = OP_INCREMENT;
            issue_read  = 1'b1;
            issue_write = 1'b1;
            issue_addr  = update_addr;
        end else if (access_valid) begin
            issue_access = 1'b1;
            issue_read   = ~access_write;
            issue_write  = access_write | access_clear;
            issue_addr   = access_addr;
            if (access_write) begin
                issue_op = OP_LOAD;
            end else if (access_clear) begin
                issue_op = OP_ZERO;
            end else begin
                issue_op = OP_KEEP;
            end
        end
    end

    // SRAM
    logic [31:0] ram_data;
    logic        write_enable;
    logic [8:0]  write_addr;
    logic [31:0] write_result;

    hist_ram u_ram (
        .clk     (clk),
        .rd_en   (issue_read),
        .rd_addr (issue_addr),
        .rd_data (ram_data),
        .wr_en   (write_enable),
        .wr_addr (write_addr),
        .wr_data (write_result)
    );

    // Capture stage, straight from A_DOUT because the macro's clock-to-output leaves little of the cycle
    op_t         capture_op;
    logic        capture_access;
    logic        capture_write;
    logic [8:0]  capture_addr;
    logic [31:0] ram_captured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_op     <= OP_ZERO;
            capture_access <= 1'b0;
            capture_write  <= 1'b0;
            capture_addr   <= '0;
            ram_captured   <= '0;
        end else begin
            capture_op     <= issue_op;
            capture_access <= issue_access;
            capture_write  <= issue_write;
            capture_addr   <= issue_addr;
            ram_captured   <= ram_data;
        end
    end

    // Forwarding compare against the three older writing operations
    op_t        modify_op;
    logic       modify_access;
    logic       modify_write;
    logic [8:0] modify_addr;
    logic       retired1_write;
    logic [8:0] retired1_addr;
    logic       match_modify;
    logic       match_write;
    logic       match_retired1;

    assign match_modify   = modify_write & (modify_addr == capture_addr);
    assign match_write    = write_enable & (write_addr == capture_addr);
    assign match_retired1 = retired1_write & (retired1_addr == capture_addr);

    logic from_write;
    logic from_retired1;
    logic from_retired2;
    logic from_ram;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            modify_op     <= OP_ZERO;
            modify_access <= 1'b0;
            modify_write  <= 1'b0;
            modify_addr   <= '0;
            from_write    <= 1'b0;
            from_retired1 <= 1'b0;
            from_retired2 <= 1'b0;
            from_ram      <= 1'b0;
        end else begin
            modify_op     <= capture_op;
            modify_access <= capture_access;
            modify_write  <= capture_write;
            modify_addr   <= capture_addr;
            from_write    <= match_modify;
            from_retired1 <= ~match_modify & match_write;
            from_retired2 <= ~match_modify & ~match_write & match_retired1;
            from_ram      <= ~match_modify & ~match_write & ~match_retired1;
        end
    end

    // Modify stage
    logic [31:0] retired1_result;
    logic [31:0] retired2_result;
    logic [31:0] current;
    logic [31:0] incremented;
    logic [31:0] result;

    assign current = ({32{from_write}} & write_result)
                   | ({32{from_retired1}} & retired1_result)
                   | ({32{from_retired2}} & retired2_result)
                   | ({32{from_ram}} & ram_captured);

    assign incremented = (current + 32'd1) | {32{&current}};

    always_comb begin
        case (modify_op)
            OP_INCREMENT: result = incremented;
            OP_KEEP:      result = current;
            OP_LOAD:      result = access_wdata;
            default:      result = 32'd0;
        endcase
    end

    assign access_done  = modify_access;
    assign access_rdata = current;

    // Write stage and the two retired results kept for forwarding
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable    <= 1'b0;
            write_addr      <= '0;
            write_result    <= '0;
            retired1_write  <= 1'b0;
            retired1_addr   <= '0;
            retired1_result <= '0;
            retired2_result <= '0;
            saturated       <= 1'b0;
        end else begin
            write_enable    <= modify_write;
            write_addr      <= modify_addr;
            write_result    <= result;
            retired1_write  <= write_enable;
            retired1_addr   <= write_addr;
            retired1_result <= write_result;
            retired2_result <= retired1_result;
            saturated       <= (modify_op == OP_INCREMENT) & (&current);
        end
    end

endmodule
