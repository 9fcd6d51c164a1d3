// Synchronizer whose input wire is slower than that of the request
// synchronizer by a fixed amount just over one core period: its first
// stage samples the value of the edge before, and may in addition resolve
// one edge late as hzc_sync_late does.
module hzc_sync_skew #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);
    (* anyconst *) wire skewed;
    (* anyseq *) wire [WIDTH-1:0] late;
    reg [WIDTH-1:0] previous;
    reg [WIDTH-1:0] previous2;
    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    always @(posedge clk) begin
        previous <= d;
        previous2 <= previous;
    end

    wire [WIDTH-1:0] arrived = skewed ? previous : d;
    wire [WIDTH-1:0] arrived_before = skewed ? previous2 : previous;
    wire [WIDTH-1:0] resolved = (late & arrived_before) | (~late & arrived);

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
