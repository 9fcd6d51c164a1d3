// Draw-order scoreboard. An entry opens when a primitive enters the input
// queue with a depth function or write bit other than the youngest entry's,
// and counts that draw's primitives until they leave the pipeline. Draws
// finish in order, so only the oldest entry counts down, and it closes once
// empty unless it is also the youngest. Entries are numbered in allocation
// order modulo 16, the same numbering that the walker keeps.
module hzc_scoreboard (
    input  wire       clk,
    input  wire       reset,
    input  wire       push,
    input  wire [1:0] push_kind,
    input  wire [3:0] push_state,
    input  wire       finish,
    output wire       hold,
    output wire [3:0] oldest_draw,
    output wire [4:0] draws_held
);

    reg [4:0] count [0:15];
    reg [3:0] oldest;
    reg [3:0] youngest;
    reg [4:0] held;
    reg [3:0] youngest_state;

    wire primitive_word = push & (push_kind == 2'd0);
    wire opening = primitive_word & ((held == 5'd0) | (push_state != youngest_state));
    wire joining = primitive_word & !opening;
    wire [3:0] newest = youngest + 4'd1;

    // The oldest entry closes when its last primitive finishes, or when it
    // is already empty and stops being the youngest
    wire [4:0] oldest_count = count[oldest];
    wire oldest_joined = joining & (oldest == youngest);
    wire emptied = finish ? (oldest_count == 5'd1) : (oldest_count == 5'd0);
    wire closing = (held != 5'd0) & emptied & !oldest_joined & ((oldest != youngest) | opening);

    integer entry;

    always @(posedge clk) begin
        if (reset) begin
            for (entry = 0; entry < 16; entry = entry + 1)
                count[entry] <= 5'd0;
        end else begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (opening & (newest == entry[3:0]))
                    count[entry] <= 5'd1;
                else
                    count[entry] <= count[entry]
                                  + {4'd0, joining & (youngest == entry[3:0])}
                                  - {4'd0, finish & (oldest == entry[3:0])};
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            oldest <= 4'd0;
            youngest <= 4'd15;
            held <= 5'd0;
        end else begin
            if (closing)
                oldest <= oldest + 4'd1;
            if (opening)
                youngest <= newest;
            if (opening & !closing)
                held <= held + 5'd1;
            else if (closing & !opening)
                held <= held - 5'd1;
        end
    end

    always @(posedge clk) begin
        if (opening)
            youngest_state <= push_state;
    end

    // Two more words can enter the queue after hold is raised in the cycle
    // that held reaches 14 (the word in the pin register and the word taken
    // in that cycle), and each may open an entry, so the count stays
    // within 16.
    assign hold = (held >= 5'd14);
    assign oldest_draw = oldest;
    assign draws_held = held;

endmodule
