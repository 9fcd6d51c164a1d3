// The register file on clk_reg holds ID, CONTROL and the register port's pin
// registers. A local register is answered in the cycle after its request is
// seen, and a read of a core register is handed to the crossing as a level
// and answered when the crossing returns. The request pin is sampled gated
// by reg_ack, so a request still high in its acknowledge cycle is never
// taken again.
module hzc_regs (
    input  wire        clk,
    input  wire        reset_early,
    input  wire        reset,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [7:0]  reg_addr,
    // Only CONTROL is writable, and it has two bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] reg_rdata,
    output wire        reg_ack,
    output wire        cull_enable,
    output wire        retest_enable,
    output wire        read_request,
    output wire [1:0]  read_select,
    input  wire        read_done,
    input  wire [31:0] read_data
);

    localparam [31:0] ID_VALUE = 32'h485A4301;

    reg        pin_request;
    reg        pin_write;
    reg [7:0]  pin_address;
    reg [1:0]  pin_write_data;
    reg        acknowledge;
    reg [31:0] acknowledge_data;
    reg [1:0]  control;
    reg        core_read;
    reg [1:0]  core_select;

    // Pin registers
    always @(posedge clk) begin
        pin_request <= reg_req & !acknowledge;
        pin_write <= reg_write;
        pin_address <= reg_addr;
        pin_write_data <= reg_wdata[1:0];
    end

    // Decode
    // Nothing starts in the cycle before the reset, so a write is never
    // applied without its acknowledge.
    wire start = pin_request & !core_read & !acknowledge & !reset_early;
    wire core_register = (pin_address >= 8'h02) & (pin_address <= 8'h05);
    wire core_start = start & !pin_write & core_register;
    wire local_done = start & !core_start;
    wire control_write = start & pin_write & (pin_address == 8'h01);

    reg [31:0] local_data;

    always @(*) begin
        case (pin_address)
            8'h00:   local_data = ID_VALUE;
            8'h01:   local_data = {30'd0, control};
            default: local_data = 32'd0;
        endcase
    end

    // CONTROL
    always @(posedge clk) begin
        if (reset)
            control <= 2'b11;
        else if (control_write)
            control <= pin_write_data;
    end

    // Core register read
    always @(posedge clk) begin
        if (reset)
            core_read <= 1'b0;
        else if (core_start)
            core_read <= 1'b1;
        else if (read_done)
            core_read <= 1'b0;
    end

    always @(posedge clk) begin
        if (core_start)
            core_select <= pin_address[1:0] - 2'd2;
    end

    // Acknowledge and read data
    always @(posedge clk) begin
        if (reset_early | reset) begin
            acknowledge <= 1'b0;
            acknowledge_data <= 32'd0;
        end else begin
            acknowledge <= local_done | read_done;
            if (local_done & !pin_write)
                acknowledge_data <= local_data;
            else if (read_done)
                acknowledge_data <= read_data;
            else
                acknowledge_data <= 32'd0;
        end
    end

    assign reg_ack = acknowledge;
    assign reg_rdata = acknowledge_data;
    assign cull_enable = control[0];
    assign retest_enable = control[1];
    assign read_request = core_read;
    assign read_select = core_select;

endmodule
