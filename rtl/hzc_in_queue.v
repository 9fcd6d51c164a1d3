// The input queue holds the primitive port's pin registers and a 9-entry
// FIFO in front of the walker. prim_ready is a flop, raised only when the
// FIFO has room for every word that can still arrive: after this edge it
// holds count + pin_valid - word_take words, the word taken in this cycle
// enters the pin register, and one more may be taken in the next cycle. So
// the FIFO never overflows, and while the walker takes the head every cycle
// it keeps seven words. With seven draws in the pipeline and one in the
// walker that lets the scoreboard reach its 16 entries, so that its own
// hold, not the FIFO, makes the 17th draw wait (plan, Ordering).
module hzc_in_queue (
    input  wire         clk,
    input  wire         reset_early,
    input  wire         reset,
    input  wire         prim_valid,
    output wire         prim_ready,
    input  wire [127:0] prim_data,
    input  wire         hold,
    output wire         push,
    output wire [127:0] push_data,
    output wire         word_valid,
    output wire [127:0] word_data,
    input  wire         word_take,
    output wire         empty
);

    localparam DEPTH = 9;

    reg         ready;
    reg         pin_valid;
    reg [127:0] pin_data;
    reg [127:0] entry [0:DEPTH-1];
    reg [3:0]   write_pointer;
    reg [3:0]   read_pointer;
    reg [3:0]   count;

    // Pin registers
    always @(posedge clk) begin
        if (reset)
            pin_valid <= 1'b0;
        else
            pin_valid <= prim_valid & ready;
    end

    always @(posedge clk) begin
        if (ready)
            pin_data <= prim_data;
    end

    // FIFO
    always @(posedge clk) begin
        if (pin_valid)
            entry[write_pointer] <= pin_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 4'd0;
        end else begin
            if (pin_valid)
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            if (word_take)
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            count <= count + {3'd0, pin_valid} - {3'd0, word_take};
        end
    end

    // Ready with room for the words in flight
    wire [3:0] committed = count + {3'd0, pin_valid} + {3'd0, ready} - {3'd0, word_take};

    always @(posedge clk) begin
        if (reset_early | reset)
            ready <= 1'b0;
        else
            ready <= !hold & (committed < DEPTH);
    end

    assign prim_ready = ready;
    assign push = pin_valid;
    assign push_data = pin_data;
    assign word_valid = (count != 4'd0);
    assign word_data = entry[read_pointer];
    assign empty = !pin_valid & (count == 4'd0);

endmodule
