// Level-0 pyramid memory, bank r holds tile row r of every block
module hzc_sram_l0 (
    input  wire         clk,
    input  wire [3:0]   enable,
    input  wire [3:0]   write,
    input  wire [31:0]  address,
    input  wire [511:0] write_data,
    output wire [511:0] read_data
);

    fakeram_256x128 u_bank0 (
        .clk     (clk),
        .ce_in   (enable[0]),
        .we_in   (write[0]),
        .addr_in (address[7:0]),
        .wd_in   (write_data[127:0]),
        .rd_out  (read_data[127:0])
    );

    fakeram_256x128 u_bank1 (
        .clk     (clk),
        .ce_in   (enable[1]),
        .we_in   (write[1]),
        .addr_in (address[15:8]),
        .wd_in   (write_data[255:128]),
        .rd_out  (read_data[255:128])
    );

    fakeram_256x128 u_bank2 (
        .clk     (clk),
        .ce_in   (enable[2]),
        .we_in   (write[2]),
        .addr_in (address[23:16]),
        .wd_in   (write_data[383:256]),
        .rd_out  (read_data[383:256])
    );

    fakeram_256x128 u_bank3 (
        .clk     (clk),
        .ce_in   (enable[3]),
        .we_in   (write[3]),
        .addr_in (address[31:24]),
        .wd_in   (write_data[511:384]),
        .rd_out  (read_data[511:384])
    );

endmodule
