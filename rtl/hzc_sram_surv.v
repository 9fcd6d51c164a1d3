// Survivor record memory, record n in bank n mod 4 at address n / 4
module hzc_sram_surv (
    input  wire         clk,
    input  wire [3:0]   enable,
    input  wire [3:0]   write,
    input  wire [31:0]  address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram_256x64 u_bank0 (
        .clk     (clk),
        .ce_in   (enable[0]),
        .we_in   (write[0]),
        .addr_in (address[7:0]),
        .wd_in   (write_data[63:0]),
        .rd_out  (read_data[63:0])
    );

    fakeram_256x64 u_bank1 (
        .clk     (clk),
        .ce_in   (enable[1]),
        .we_in   (write[1]),
        .addr_in (address[15:8]),
        .wd_in   (write_data[127:64]),
        .rd_out  (read_data[127:64])
    );

    fakeram_256x64 u_bank2 (
        .clk     (clk),
        .ce_in   (enable[2]),
        .we_in   (write[2]),
        .addr_in (address[23:16]),
        .wd_in   (write_data[191:128]),
        .rd_out  (read_data[191:128])
    );

    fakeram_256x64 u_bank3 (
        .clk     (clk),
        .ce_in   (enable[3]),
        .we_in   (write[3]),
        .addr_in (address[31:24]),
        .wd_in   (write_data[255:192]),
        .rd_out  (read_data[255:192])
    );

endmodule
