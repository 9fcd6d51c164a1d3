// Reads of core registers cross to clk_core and back with a four-phase
// request and acknowledge. The core side loads a holding register and raises
// its acknowledge, and the register side takes the holding register once it
// sees that acknowledge. A core reset sets a flag that stays up until the
// core side has seen the request low, and while the register side sees the
// flag it ends every read at once with data 0. So neither reset can hang the
// port or pair a request with a stale acknowledge, at any clock ratio.
module hzc_reg_cdc (
    input  wire        reg_clk,
    input  wire        reg_reset,
    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        read_request,
    input  wire [1:0]  read_select,
    output wire        read_done,
    output wire [31:0] read_data,
    input  wire        cull_enable,
    input  wire        retest_enable,
    output wire        core_cull_enable,
    output wire        core_retest_enable,
    input  wire [31:0] status,
    input  wire [31:0] prim_count,
    input  wire [31:0] culled_count,
    input  wire [31:0] spill_count
);

    reg        request;
    reg        acknowledge;
    reg        core_recovering;
    reg [31:0] hold;
    wire       request_seen;
    wire       acknowledge_seen;
    wire       recovering_seen;

    // The synchronizers on this crossing are never reset, so after either
    // reset they show the real level on the other side and not a cleared one.

    // Register side
    hzc_sync u_acknowledge_sync (
        .clk   (reg_clk),
        .reset (1'b0),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    hzc_sync u_recovering_sync (
        .clk   (reg_clk),
        .reset (1'b0),
        .d     (core_recovering),
        .q     (recovering_seen)
    );

    // Read handshake
    wire request_start = read_request & !request & !acknowledge_seen & !recovering_seen;

    always @(posedge reg_clk) begin
        if (reg_reset)
            request <= 1'b0;
        else if (request)
            request <= !acknowledge_seen & !recovering_seen;
        else
            request <= request_start;
    end

    assign read_done = request ? (acknowledge_seen | recovering_seen) : (read_request & recovering_seen);
    assign read_data = (request & acknowledge_seen) ? hold : 32'd0;

    // Core side
    hzc_sync u_request_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (request),
        .q     (request_seen)
    );

    // Core reset flag
    always @(posedge core_clk) begin
        if (core_reset)
            core_recovering <= 1'b1;
        else if (!request_seen)
            core_recovering <= 1'b0;
    end

    wire serve = request_seen & !core_recovering;

    reg [31:0] selected;

    always @(*) begin
        case (read_select)
            2'd0:    selected = status;
            2'd1:    selected = prim_count;
            2'd2:    selected = culled_count;
            default: selected = spill_count;
        endcase
    end

    always @(posedge core_clk) begin
        if (serve & !acknowledge)
            hold <= selected;
    end

    always @(posedge core_clk) begin
        if (core_reset)
            acknowledge <= 1'b0;
        else
            acknowledge <= serve;
    end

    // CONTROL into the core
    hzc_sync #(
        .WIDTH (2)
    ) u_control_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     ({retest_enable, cull_enable}),
        .q     ({core_retest_enable, core_cull_enable})
    );

endmodule
