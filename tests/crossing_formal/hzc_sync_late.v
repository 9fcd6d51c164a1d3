// Formal model of the synchronizer wrapper
module hzc_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    // A first stage that resolves one edge late takes the input of the edge
    // before in place of this edge's input.
`ifdef LATE_RESOLUTION
    (* anyseq *) wire [WIDTH-1:0] late;
    reg [WIDTH-1:0] previous;

    always @(posedge clk)
        previous <= d;

    wire [WIDTH-1:0] resolved = (late & previous) | (~late & d);
`else
    wire [WIDTH-1:0] resolved = d;
`endif

    always @(posedge clk) begin
        if (reset) begin
            stage1 <= {WIDTH{1'b0}};
            stage2 <= {WIDTH{1'b0}};
        end else begin
            stage1 <= resolved;
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
