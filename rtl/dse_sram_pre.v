// Pre-frame kernel memory, 256x32, two banks of 128

module dse_sram_pre (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [23:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [23:0] read_data
);

    wire write_select_n;
    wire read_select_n;

    // port 0 only writes, and bits 31:24 are never written
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] port0_data;
    wire [31:0] port1_data;
    /* verilator lint_on UNUSEDSIGNAL */

    // chip selects stay inactive during scan shift
    assign write_select_n = ~(write_enable & ~scan_en);
    assign read_select_n = ~(read_enable & ~scan_en);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0(clk),
        .csb0(write_select_n),
        .web0(1'b0),
        .wmask0(4'b0111),
        .addr0(write_address),
        .din0({8'b0, write_data}),
        .dout0(port0_data),
        .clk1(clk),
        .csb1(read_select_n),
        .addr1(read_address),
        .dout1(port1_data)
    );

    assign read_data = port1_data[23:0];

endmodule
