// Shift-warp at the macros. Each of the eight macros has its own read-address driver registers, loaded with
// the column start (8 + i) and the bank once per pass and then stepped locally: one sample at a time, and on
// to the next column at the end of a 17-sample post column. Read data is captured straight from the macro
// pins, and each quadrant interpolates post samples n and n + 1 by the shift's fraction.

module dse_warp (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        read_load,
    input  wire [3:0]  read_start,
    input  wire [7:0]  read_fraction,
    input  wire        read_bank,
    input  wire        column_end,
    input  wire        read_stop,
    input  wire        pre_read_next,
    input  wire        capture_enable,
    output wire [3:0]  post_read_enable,
    output wire [35:0] post_read_address,
    input  wire [95:0] post_read_data,
    output wire [3:0]  pre_read_enable,
    output wire [31:0] pre_read_address,
    input  wire [95:0] pre_read_data,
    output wire [95:0] warp_sample,
    output wire [95:0] pre_sample
);

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : quad
            // The driver and fraction registers of the four quadrants share their inputs, so they are marked
            // keep, on the registers and on their processes, to stop synthesis merging the copies.

            // post read-address driver
            (* keep *) reg       post_enable;
            (* keep *) reg       post_bank;
            (* keep *) reg [7:0] post_offset;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    post_enable <= 1'b0;
                end else begin
                    post_enable <= read_load | (post_enable & ~read_stop);
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (read_load) begin
                    post_bank <= read_bank;
                    post_offset <= {4'd0, read_start};
                end else if (post_enable) begin
                    post_offset <= post_offset + (column_end ? 8'd16 : 8'd1);
                end
            end

            assign post_read_enable[q] = post_enable;
            assign post_read_address[9*q +: 9] = {post_bank, post_offset};

            // pre read-address driver
            (* keep *) reg       pre_enable;
            (* keep *) reg       pre_bank;
            (* keep *) reg [6:0] pre_offset;

            (* keep *)
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pre_enable <= 1'b0;
                end else begin
                    pre_enable <= pre_read_next;
                end
            end

            (* keep *)
            always @(posedge clk) begin
                if (read_load) begin
                    pre_bank <= read_bank;
                    pre_offset <= 7'd0;
                end else if (pre_enable) begin
                    pre_offset <= pre_offset + 7'd1;
                end
            end

            assign pre_read_enable[q] = pre_enable;
            assign pre_read_address[8*q +: 8] = {pre_bank, pre_offset};

            // read-data capture and interpolation
            wire       capture_clk;
            (* keep *) reg [7:0] fraction;
            reg [23:0] post_data;
            reg [23:0] post_previous;
            reg [23:0] pre_data;
            reg [23:0] warp;

            dse_clock_gate u_capture_gate (
                .clk(clk),
                .enable(capture_enable),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            (* keep *)
            always @(posedge clk) begin
                if (read_load) begin
                    fraction <= read_fraction;
                end
            end

            wire signed [11:0] first_i;
            wire signed [11:0] first_q;
            wire signed [11:0] second_i;
            wire signed [11:0] second_q;
            wire signed [8:0]  first_weight;
            wire signed [8:0]  second_weight;
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [20:0] blend_i;
            wire signed [20:0] blend_q;
            /* verilator lint_on UNUSEDSIGNAL */

            assign first_i = post_previous[23:12];
            assign first_q = post_previous[11:0];
            assign second_i = post_data[23:12];
            assign second_q = post_data[11:0];

            // a + ((b - a) f >>> 8) is computed as (a (255 - f) + a + b f) >>> 8, which is the same value
            // but needs one adder tree instead of a subtractor, a multiplier and an adder in series
            assign first_weight = {1'b0, ~fraction};
            assign second_weight = {1'b0, fraction};
            assign blend_i = first_i * first_weight + $signed({{9{first_i[11]}}, first_i}) + second_i * second_weight;
            assign blend_q = first_q * first_weight + $signed({{9{first_q[11]}}, first_q}) + second_q * second_weight;

            always @(posedge capture_clk) begin
                post_data <= post_read_data[24*q +: 24];
                pre_data <= pre_read_data[24*q +: 24];
                post_previous <= post_data;
                warp <= {blend_i[19:8], blend_q[19:8]};
            end

            assign warp_sample[24*q +: 24] = warp;
            assign pre_sample[24*q +: 24] = pre_data;
        end
    endgenerate

endmodule
