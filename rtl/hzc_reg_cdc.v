// Reads of core registers cross to clk_core and back with a four-phase
// request and acknowledge. The core side loads a holding register and raises
// its acknowledge, and the register side takes the holding register once it
// sees that acknowledge. The core side of the handshake keeps running through
// a core reset and answers with data 0 then, so a core reset never breaks the
// handshake and a read never waits for it. CONTROL reaches the core through a
// plain synchronizer.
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
    reg [31:0] hold;
    wire       request_seen;
    wire       acknowledge_seen;

    // The synchronizers on this crossing are never reset, so after either
    // reset they show the real level on the other side and not a cleared one.

    // Register side
    hzc_sync u_acknowledge_sync (
        .clk   (reg_clk),
        .reset (1'b0),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // A register reset drops the request without an acknowledge. The next
    // request waits until the acknowledge is seen low, and the register
    // reset's minimum length lets the core side see the drop first.
    wire request_start = read_request & !request & !acknowledge_seen;

    always @(posedge reg_clk) begin
        if (reg_reset)
            request <= 1'b0;
        else if (request)
            request <= !acknowledge_seen;
        else
            request <= request_start;
    end

    assign read_done = request & acknowledge_seen;
    assign read_data = hold;

    // Core side
    // The acknowledge follows the request and has no reset, because the
    // register side must see every acknowledge that it caused.
    hzc_sync u_request_sync (
        .clk   (core_clk),
        .reset (1'b0),
        .d     (request),
        .q     (request_seen)
    );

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
        if (request_seen & !acknowledge)
            hold <= core_reset ? 32'd0 : selected;
    end

    always @(posedge core_clk) begin
        acknowledge <= request_seen;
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
