// Reset synchronizer with an early tap one cycle ahead of the domain reset
module hzc_reset_sync (
    input  wire clk,
    input  wire rst_n_pin,
    output wire reset_early,
    output wire reset
);

    // Assertion is synchronous as well, because no ASAP7 scan flop has an
    // asynchronous set or reset, so the clock must run while the pin is low.
    reg stage1;
    reg stage2;
    reg stage3;

    always @(posedge clk) begin
        stage1 <= rst_n_pin;
        stage2 <= stage1;
        stage3 <= stage2;
    end

    assign reset_early = !stage2;
    assign reset = !stage3;

endmodule
