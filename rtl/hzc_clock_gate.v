// Clock gate around the kit ICG cell
module hzc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire test_enable,
    output wire gclk
);

    // Open while in reset so that every gated flop sees its synchronous reset
    wire gate_enable = enable | reset;

    ICGx2_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (test_enable),
        .GCLK (gclk)
    );

endmodule
