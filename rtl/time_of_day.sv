// Time-of-day counter with rate trim, stepping and the step guard
//
// The counter adds the increment every cycle. Rate and step commands are
// decided one cycle ahead, so the increment, the step and the fraction carry
// of each cycle sit in registers when the 64-bit add starts. A step also
// advances the epoch and starts the guard, and a step that arrives while the
// guard runs is held until the first cycle after it.
module time_of_day (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  incr_ns_staged,
    input  logic [31:0] incr_frac_staged,
    input  logic [63:0] step_staged,
    input  logic [31:0] guard_time,
    input  logic        step_request,
    input  logic        rate_request,
    output logic [63:0] tod_ns,
    output logic [31:0] tod_frac,
    output logic [1:0]  tod_epoch,
    output logic        step_pending,
    output logic        guard_active,
    output logic        step_applied
);

    localparam logic [7:0]  INCR_NS_RESET = 8'd8;
    localparam logic [31:0] INCR_FRAC_RESET = 32'h2355_5555;

    logic [7:0]  incr_ns;
    logic [31:0] incr_frac;
    logic [7:0]  incr_ns_next;
    logic [31:0] incr_frac_next;
    logic [32:0] frac_ahead;
    logic [63:0] addend;
    logic [64:0] ns_sum;
    logic [31:0] guard_count;
    logic        guard_done_next;
    logic        step_take;

    // Increment of the next cycle
    assign incr_ns_next = rate_request ? incr_ns_staged : incr_ns;
    assign incr_frac_next = rate_request ? incr_frac_staged : incr_frac;

    // Step of the next cycle
    assign guard_done_next = step_applied ? (guard_time == '0) : (guard_count <= 32'd1);
    assign step_take = (step_request || step_pending) && guard_done_next;

    // Nanosecond sum
    // The carry from the fraction enters as bit 0 of both operands, so one
    // adder gives tod_ns + addend + carry in bits 64:1.
    assign ns_sum = {tod_ns, frac_ahead[32]} + {addend, frac_ahead[32]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            incr_ns <= INCR_NS_RESET;
            incr_frac <= INCR_FRAC_RESET;
            tod_ns <= '0;
            tod_frac <= '0;
            frac_ahead <= {1'b0, INCR_FRAC_RESET};
            addend <= {56'd0, INCR_NS_RESET};
            tod_epoch <= '0;
            step_applied <= 1'b0;
            step_pending <= 1'b0;
            guard_count <= '0;
        end else begin
            // increment and step for the next cycle
            incr_ns <= incr_ns_next;
            incr_frac <= incr_frac_next;
            frac_ahead <= {1'b0, frac_ahead[31:0]} + {1'b0, incr_frac_next};
            if (step_take) begin
                addend <= step_staged + {56'd0, incr_ns_next};
            end else begin
                addend <= {56'd0, incr_ns_next};
            end
            step_applied <= step_take;
            step_pending <= (step_request || step_pending) && !step_take;

            // counter
            tod_frac <= frac_ahead[31:0];
            tod_ns <= ns_sum[64:1];
            tod_epoch <= tod_epoch + {1'b0, step_applied};

            // guard
            if (step_applied) begin
                guard_count <= guard_time;
            end else if (guard_active) begin
                guard_count <= guard_count - 32'd1;
            end
        end
    end

    assign guard_active = guard_count != '0;

endmodule
