// The mask output queue is a 14-entry FIFO behind a skid register and the
// pin registers, 16 words in all, so the walker's 16 credits never overflow
// it. The FIFO is read whenever the pin and skid registers are not both
// full, which is known from flops alone. A word read while the pin register
// is held waits in the skid register, so mask_ready reaches only the valid
// flops, the pin data enable and the credit flop.
module hzc_out_queue (
    input  wire        clk,
    input  wire        reset_early,
    input  wire        reset,
    input  wire        push,
    input  wire [63:0] push_bits,
    input  wire [23:0] push_tag,
    output wire        pop,
    output wire        empty,
    output wire        mask_valid,
    input  wire        mask_ready,
    output wire [63:0] mask_bits,
    output wire [23:0] mask_tag
);

    localparam DEPTH = 14;

    reg [87:0] entry [0:DEPTH-1];
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [3:0]  count;
    reg        skid_valid;
    reg [87:0] skid_word;
    reg        out_valid;
    reg [87:0] out_word;
    reg        credit;

    wire       fifo_read = (count != 4'd0) & !(out_valid & skid_valid);
    wire [87:0] head = entry[read_pointer];

    // FIFO
    always @(posedge clk) begin
        if (push)
            entry[write_pointer] <= {push_tag, push_bits};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 4'd0;
        end else begin
            if (push)
                write_pointer <= (write_pointer == DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
            if (fifo_read)
                read_pointer <= (read_pointer == DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;
            count <= count + {3'd0, push} - {3'd0, fifo_read};
        end
    end

    // Skid register
    always @(posedge clk) begin
        if (fifo_read & out_valid)
            skid_word <= head;
    end

    always @(posedge clk) begin
        if (reset)
            skid_valid <= 1'b0;
        else
            skid_valid <= out_valid & !mask_ready & (skid_valid | fifo_read);
    end

    // Pin registers
    always @(posedge clk) begin
        if ((skid_valid | fifo_read) & (!out_valid | mask_ready))
            out_word <= skid_valid ? skid_word : head;
    end

    always @(posedge clk) begin
        if (reset_early | reset)
            out_valid <= 1'b0;
        else
            out_valid <= (out_valid & !mask_ready) | skid_valid | fifo_read;
    end

    // Credit back to the walker
    always @(posedge clk) begin
        if (reset)
            credit <= 1'b0;
        else
            credit <= out_valid & mask_ready;
    end

    assign pop = credit;
    assign empty = (count == 4'd0) & !skid_valid & !out_valid;
    assign mask_valid = out_valid;
    assign mask_bits = out_word[63:0];
    assign mask_tag = out_word[87:64];

endmodule
