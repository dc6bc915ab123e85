// Refinement unit at the centre. A cycle counter started by each accepted kernel runs the fixed schedule:
// three passes of 102 read cycles, each steered by the phase of the previous pass through the shift update,
// and then the final combination of the five final vectors into the result and its tag. The shift update
// cycle only adds and limits the shift, so the read-address generators see it at the end of that cycle.

module dse_refine (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               kernel_accept,
    input  wire               kernel_bank,
    input  wire               kernel_overrun,
    input  wire               kernel_framing,
    input  wire               active_line_start,
    input  wire [11:0]        seed_limited,
    input  wire               seed_clipped,
    input  wire [2:0]         line_index,
    input  wire signed [13:0] steer_step,
    input  wire               steer_zero,
    input  wire signed [19:0] final_x,
    input  wire signed [21:0] final_angle,
    input  wire               final_zero,
    input  wire [4:0]         sum_shift,
    output reg                read_load,
    output wire [3:0]         read_start,
    output reg                fraction_load,
    output wire [7:0]         read_fraction,
    output reg                read_bank,
    output reg                column_end,
    output reg                read_stop,
    output reg                pre_read_next,
    output reg                capture_enable,
    output reg                accumulate_next,
    output reg                first_next,
    output reg                vector_load,
    output reg                vector_sum,
    output reg  [1:0]         vector_lane,
    output reg                kernel_start,
    output reg                result_load,
    output wire [15:0]        seed_value,
    output reg                result_valid,
    output reg  [15:0]        result_axial,
    output reg  [11:0]        result_lateral,
    output reg  [11:0]        result_elevational,
    output reg  [15:0]        result_magnitude,
    output reg  [7:0]         result_tag
);

    reg       busy;
    reg [8:0] cycle;
    wire      refine_clk;

    dse_clock_gate u_refine_gate (
        .clk(clk),
        .enable(busy | kernel_accept),
        .test_enable(scan_en),
        .gated_clk(refine_clk)
    );

    // kernel cycle counter, equal to the cycle number from the kernel's last word
    always @(posedge refine_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            cycle <= 9'd0;
        end else if (kernel_accept) begin
            busy <= 1'b1;
            cycle <= 9'd3;
        end else begin
            busy <= (cycle != 9'd353);
            cycle <= cycle + 9'd1;
        end
    end

    // pass sequence
    reg       read_on;
    reg [4:0] position;
    reg [2:0] column;
    reg       pair_delayed;
    reg [2:0] load_delayed;
    wire      pair;

    assign pair = read_on & (position != 5'd16);

    always @(posedge refine_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_load <= 1'b0;
            fraction_load <= 1'b0;
            kernel_start <= 1'b0;
            read_on <= 1'b0;
            position <= 5'd0;
            column <= 3'd0;
            column_end <= 1'b0;
            read_stop <= 1'b0;
            pre_read_next <= 1'b0;
            pair_delayed <= 1'b0;
            accumulate_next <= 1'b0;
            load_delayed <= 3'd0;
            first_next <= 1'b0;
            capture_enable <= 1'b0;
        end else begin
            read_load <= kernel_accept | (busy & ((cycle == 9'd116) | (cycle == 9'd230)));
            fraction_load <= read_load;
            kernel_start <= kernel_accept;
            read_on <= read_load | (read_on & ~((column == 3'd5) & (position == 5'd16)));
            if (read_load | (position == 5'd16)) begin
                position <= 5'd0;
            end else if (read_on) begin
                position <= position + 5'd1;
            end
            if (read_load) begin
                column <= 3'd0;
            end else if (position == 5'd16) begin
                column <= column + 3'd1;
            end
            column_end <= read_on & (position == 5'd15);
            read_stop <= read_on & (position == 5'd15) & (column == 3'd5);
            pre_read_next <= pair;
            pair_delayed <= pre_read_next;
            accumulate_next <= pair_delayed;
            load_delayed <= {load_delayed[1:0], read_load};
            first_next <= load_delayed[2];
            capture_enable <= read_on | pre_read_next | pair_delayed;
        end
    end

    // phase unit and final combination strobes
    reg magnitude_load;
    reg final_step;

    always @(posedge refine_clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_load <= 1'b0;
            vector_sum <= 1'b0;
            vector_lane <= 2'd0;
            magnitude_load <= 1'b0;
            final_step <= 1'b0;
            result_load <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            vector_sum <= busy & ((cycle == 9'd109) | (cycle == 9'd223) | (cycle == 9'd337));
            vector_load <= busy & ((cycle == 9'd109) | (cycle == 9'd223) | ((cycle >= 9'd337) & (cycle <= 9'd341)));
            // the lanes follow the sum, lane q selected at counter value 338 + q
            vector_lane <= cycle[1:0] + 2'd2;
            magnitude_load <= busy & (cycle == 9'd347);
            final_step <= busy & (cycle >= 9'd348) & (cycle <= 9'd351);
            result_load <= busy & (cycle == 9'd351);
            result_valid <= result_load;
        end
    end

    // kernel state handed over by the tile writer
    reg overrun;
    reg framing;

    always @(posedge refine_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank <= 1'b0;
            overrun <= 1'b0;
            framing <= 1'b0;
        end else if (kernel_accept) begin
            read_bank <= kernel_bank;
            overrun <= kernel_overrun;
            framing <= kernel_framing;
        end
    end

    // shift update and margin limit
    reg  signed [11:0] shift;
    reg                margin;
    wire signed [13:0] step;
    wire signed [14:0] shift_sum;
    wire               shift_high;
    wire               shift_low;
    reg  signed [11:0] shift_next;
    reg                shift_clipped;

    assign step = steer_zero ? 14'sd0 : steer_step;
    assign shift_sum = {{3{shift[11]}}, shift} + {step[13], step};
    assign shift_high = ~shift_sum[14] & (shift_sum[13:11] != 3'b000);
    assign shift_low = shift_sum[14] & (shift_sum[13:11] != 3'b111);

    always @(*) begin
        if (kernel_start) begin
            shift_next = active_line_start ? 12'sd0 : seed_limited;
            shift_clipped = ~active_line_start & seed_clipped;
        end else if (shift_high) begin
            shift_next = 12'sd2047;
            shift_clipped = 1'b1;
        end else if (shift_low) begin
            shift_next = -12'sd2048;
            shift_clipped = 1'b1;
        end else begin
            shift_next = shift_sum[11:0];
            shift_clipped = 1'b0;
        end
    end

    always @(posedge refine_clk) begin
        if (read_load) begin
            shift <= shift_next;
            margin <= shift_clipped | (margin & ~kernel_start);
        end
    end

    // column start 8 + i, where i is the integer part of the shift
    assign read_start = {~shift_next[11], shift_next[10:8]};
    assign read_fraction = shift[7:0];

    // magnitude of the summed correlation
    /* verilator lint_off UNUSEDSIGNAL */
    wire [36:0] magnitude_wide;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [15:0] magnitude;

    assign magnitude_wide = {17'd0, final_x} << sum_shift;

    always @(posedge refine_clk) begin
        if (magnitude_load) begin
            if (magnitude_wide[36:28] != 9'd0) begin
                magnitude <= 16'hffff;
            end else begin
                magnitude <= magnitude_wide[27:12];
            end
        end
    end

    // final combination of the lane angles, lane 0 to 3 in turn
    // Every angle carries the CORDIC's offset of 128. The four offsets make up the axial rounding term of 512,
    // and they cancel in the lateral and elevational differences.
    reg  signed [23:0] axial_sum;
    reg  signed [23:0] lateral_sum;
    reg  signed [23:0] elevational_sum;
    reg  [1:0]         final_lane;
    wire signed [23:0] angle;
    wire signed [23:0] axial_next;
    wire signed [23:0] lateral_next;
    wire signed [23:0] elevational_next;

    assign angle = final_zero ? 24'sd128 : {{2{final_angle[21]}}, final_angle};
    assign axial_next = axial_sum + angle;
    assign lateral_next = final_lane[0] ? lateral_sum + angle : lateral_sum - angle;
    assign elevational_next = final_lane[1] ? elevational_sum + angle : elevational_sum - angle;

    always @(posedge refine_clk) begin
        if (magnitude_load) begin
            axial_sum <= 24'sd0;
            lateral_sum <= 24'sd1024;
            elevational_sum <= 24'sd1024;
            final_lane <= 2'd0;
        end else if (final_step) begin
            axial_sum <= axial_next;
            lateral_sum <= lateral_next;
            elevational_sum <= elevational_next;
            final_lane <= final_lane + 2'd1;
        end
    end

    // Four angles of at most about 870,000 each keep every result far inside its field, so the saturation
    // of the axial, lateral and elevational results never acts and is left out.
    wire signed [15:0] axial_result;
    wire               quality;

    assign axial_result = {{4{shift[11]}}, shift} + {{2{axial_next[23]}}, axial_next[23:10]};
    assign quality = (magnitude != 16'd0) & ~margin;
    assign seed_value = axial_result;

    always @(posedge refine_clk) begin
        if (result_load) begin
            result_axial <= axial_result;
            result_lateral <= lateral_next[22:11];
            result_elevational <= elevational_next[22:11];
            result_magnitude <= magnitude;
            result_tag <= {line_index, active_line_start, framing, overrun, margin, quality};
        end
    end

    // refinement loop bound
    // The count starts in the cycle after the last accumulate strobe, so it reads one less than the loop length
    // at the first strobe of the next pass, and 13 bounds the loop at 14 cycles.
    reg [3:0] loop_gap;

    always @(posedge refine_clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_gap <= 4'd0;
        end else if (accumulate_next | kernel_start) begin
            loop_gap <= 4'd0;
        end else if (loop_gap != 4'd15) begin
            loop_gap <= loop_gap + 4'd1;
        end
    end

    // The bound is checked in functional use and in capture after a reset. In shift, scan_en opens the unit's
    // clock gate and test_clk clocks it from whatever the chains hold, and a capture after a shift starts from
    // that state, so the check is off while scan_en is high and from then until the next reset. Synthesis
    // removes assertions (chformal -remove) but numbers its cells in the order that it reads them, so it reads
    // the check as the frozen RTL has it, and its netlist stays that of the frozen RTL.
`ifndef SYNTHESIS
    reg shifted;

    always @(posedge refine_clk or negedge rst_n) begin
        if (!rst_n) begin
            shifted <= 1'b0;
        end else if (scan_en) begin
            shifted <= 1'b1;
        end
    end

    always @(posedge refine_clk) begin
        if (rst_n & ~scan_en & ~shifted & first_next) begin
            assert (loop_gap <= 4'd13);
        end
    end
`else
    always @(posedge refine_clk) begin
        if (rst_n & first_next) begin
            assert (loop_gap <= 4'd13);
        end
    end
`endif

endmodule
