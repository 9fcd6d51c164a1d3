// Bin-end sweep and the survivor memory port. Records are stored by the
// mask unit during the bin and read back in order, one a cycle, into a
// two-entry buffer at the inner corner from which the walker takes them.
// A read is issued only when the buffer will have room for its data.
module hzc_sweep (
    input  wire         clk,
    input  wire         reset,
    input  wire         start,
    input  wire [10:0]  survivors,
    output wire         active,
    input  wire         store,
    input  wire [9:0]   store_index,
    input  wire [63:0]  store_data,
    output wire         record_valid,
    output wire [63:0]  record_data,
    input  wire         record_take,
    output wire [3:0]   surv_enable,
    output wire [3:0]   surv_write,
    output wire [31:0]  surv_address,
    output wire [255:0] surv_write_data,
    input  wire [255:0] surv_read_data
);

    reg        running;
    reg [10:0] total;
    reg [10:0] next;
    reg        pending;
    reg [1:0]  pending_bank;
    reg [1:0]  held;
    reg        write_slot;
    reg        read_slot;
    reg [63:0] buffer [0:1];

    // Read while the buffer has room for the data in flight
    wire [1:0] committed = held + {1'b0, pending};
    wire room = (committed < 2'd2) | ((committed == 2'd2) & record_take);
    wire read = running & (next != total) & room;

    always @(posedge clk) begin
        if (reset) begin
            running <= 1'b0;
            pending <= 1'b0;
            held <= 2'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            if (start)
                running <= 1'b1;
            else if ((next == total) & !pending & (held == 2'd0))
                running <= 1'b0;
            pending <= read;
            held <= held + {1'b0, pending} - {1'b0, record_take};
            if (pending)
                write_slot <= !write_slot;
            if (record_take)
                read_slot <= !read_slot;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            total <= survivors;
            next <= 11'd0;
        end else if (read) begin
            next <= next + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (read)
            pending_bank <= next[1:0];
    end

    // Corner buffer
    always @(posedge clk) begin
        if (pending)
            buffer[write_slot] <= surv_read_data[64*pending_bank +: 64];
    end

    assign active = running;
    assign record_valid = (held != 2'd0);
    assign record_data = buffer[read_slot];

    // Memory port, shared with the mask unit's stores during the bin
    wire [1:0] bank = store ? store_index[1:0] : next[1:0];
    wire [7:0] row = store ? store_index[9:2] : next[9:2];
    wire [3:0] bank_select = 4'd1 << bank;

    assign surv_enable = (store | read) ? bank_select : 4'd0;
    assign surv_write = store ? bank_select : 4'd0;
    assign surv_address = {4{row}};
    assign surv_write_data = {4{store_data}};

endmodule
