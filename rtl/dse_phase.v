// Phase unit at the centre of the block. It sums the four lane correlations (or takes one lane for the final
// vectors), normalizes the vector to 17 bits, and runs a vectoring CORDIC of two iterations a cycle whose angle
// path adds k times the arctangent constants, so it gives k times the phase. The quadrant correction and
// iteration 0 share the normalization cycle. The angle table is rebuilt after every accepted kernel by one
// shared shift-and-add multiplier.

module dse_phase (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,
    input  wire                kernel_accept,
    input  wire [15:0]         active_scale,
    input  wire [127:0]        lane_x,
    input  wire [127:0]        lane_y,
    input  wire                vector_load,
    input  wire                vector_sum,
    input  wire [1:0]          vector_lane,
    output wire signed [13:0]  steer_step,
    output wire                steer_zero,
    output wire signed [19:0]  final_x,
    output wire signed [21:0]  final_angle,
    output wire                final_zero,
    output reg  [4:0]          sum_shift
);

    genvar i;

    // Angle table: h, then a0 to a5, each k times its constant by radix-4 shift and add, most significant
    // digit first. A run takes 63 cycles, and the table is first needed about 100 cycles after it starts.
    reg            table_load;
    reg            table_run;
    reg [2:0]      table_index;
    reg [3:0]      table_digit;
    reg [15:0]     table_scale;
    reg [17:0]     table_triple;
    reg [30:0]     table_sum;
    reg [19*7-1:0] table_entry;
    reg [17:0]     table_constant;
    reg [17:0]     table_multiple;
    wire [1:0]     digit;
    wire [32:0]    table_base;
    wire [32:0]    table_next;
    wire           table_done;
    wire           table_clk;
    wire           entry_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_load <= 1'b0;
            table_run <= 1'b0;
            table_index <= 3'd0;
            table_digit <= 4'd0;
        end else begin
            table_load <= kernel_accept;
            if (table_load) begin
                table_run <= 1'b1;
                table_index <= 3'd0;
                table_digit <= 4'd8;
            end else if (table_run) begin
                if (table_digit == 4'd0) begin
                    table_run <= (table_index != 3'd6);
                    table_index <= table_index + 3'd1;
                    table_digit <= 4'd8;
                end else begin
                    table_digit <= table_digit - 4'd1;
                end
            end
        end
    end

    always @(*) begin
        case (table_index)
            3'd0:    table_constant = 18'd102944;
            3'd1:    table_constant = 18'd51472;
            3'd2:    table_constant = 18'd30386;
            3'd3:    table_constant = 18'd16055;
            3'd4:    table_constant = 18'd8150;
            3'd5:    table_constant = 18'd4091;
            default: table_constant = 18'd2047;
        endcase
    end

    assign digit = table_constant[2*table_digit +: 2];

    always @(*) begin
        case (digit)
            2'd0:    table_multiple = 18'd0;
            2'd1:    table_multiple = {2'd0, table_scale};
            2'd2:    table_multiple = {1'b0, table_scale, 1'b0};
            default: table_multiple = table_triple;
        endcase
    end

    assign table_base = (table_digit == 4'd8) ? 33'd0 : {table_sum, 2'b00};
    assign table_next = table_base + {15'd0, table_multiple};
    assign table_done = table_run & (table_digit == 4'd0);

    dse_clock_gate u_table_gate (
        .clk(clk),
        .enable(table_load | table_run),
        .test_enable(scan_en),
        .gated_clk(table_clk)
    );

    dse_clock_gate u_entry_gate (
        .clk(clk),
        .enable(table_done),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    // the scale is stable from the cycle after the accept until the next accept
    always @(posedge table_clk) begin
        table_scale <= active_scale;
        table_triple <= {2'd0, active_scale} + {1'b0, active_scale, 1'b0};
        table_sum <= table_next[30:0];
    end

    always @(posedge entry_clk) begin
        table_entry <= {table_entry[19*6-1:0], table_next[32:14]};
    end

    // angles per iteration, with T_i = 2^(16-i) from iteration 6 on
    wire [21:0] half_turn;
    wire [22*16-1:0] angle;

    assign half_turn = {3'd0, table_entry[19*6 +: 19]};

    generate
        for (i = 0; i < 6; i = i + 1) begin : table_angle
            assign angle[22*i +: 22] = {3'd0, table_entry[19*(5-i) +: 19]};
        end
        for (i = 6; i < 16; i = i + 1) begin : shifted_angle
            assign angle[22*i +: 22] = {6'd0, table_scale >> (i - 2)};
        end
    endgenerate

    // input vector: four-lane sum or one lane
    reg                vector_valid;
    reg                vector_is_sum;
    reg signed [33:0]  vector_x;
    reg signed [33:0]  vector_y;
    wire [34*4-1:0]    wide_x;
    wire [34*4-1:0]    wide_y;
    reg signed [33:0]  single_x;
    reg signed [33:0]  single_y;
    wire signed [33:0] total_x;
    wire signed [33:0] total_y;
    reg  [7:0]         stage_valid;
    wire               cordic_enable;
    wire               cordic_clk;

    generate
        for (i = 0; i < 4; i = i + 1) begin : lane_extend
            assign wide_x[34*i +: 34] = {{2{lane_x[32*i+31]}}, lane_x[32*i +: 32]};
            assign wide_y[34*i +: 34] = {{2{lane_y[32*i+31]}}, lane_y[32*i +: 32]};
        end
    endgenerate

    assign total_x = wide_x[33:0] + wide_x[67:34] + wide_x[101:68] + wide_x[135:102];
    assign total_y = wide_y[33:0] + wide_y[67:34] + wide_y[101:68] + wide_y[135:102];

    always @(*) begin
        case (vector_lane)
            2'd0:    single_x = wide_x[33:0];
            2'd1:    single_x = wide_x[67:34];
            2'd2:    single_x = wide_x[101:68];
            default: single_x = wide_x[135:102];
        endcase
        case (vector_lane)
            2'd0:    single_y = wide_y[33:0];
            2'd1:    single_y = wide_y[67:34];
            2'd2:    single_y = wide_y[101:68];
            default: single_y = wide_y[135:102];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector_valid <= 1'b0;
            stage_valid <= 8'd0;
        end else begin
            vector_valid <= vector_load;
            stage_valid <= {stage_valid[6:0], vector_valid};
        end
    end

    assign cordic_enable = vector_load | vector_valid | (|stage_valid);

    dse_clock_gate u_cordic_gate (
        .clk(clk),
        .enable(cordic_enable),
        .test_enable(scan_en),
        .gated_clk(cordic_clk)
    );

    always @(posedge cordic_clk) begin
        vector_is_sum <= vector_sum;
        if (vector_sum) begin
            vector_x <= total_x;
            vector_y <= total_y;
        end else begin
            vector_x <= single_x;
            vector_y <= single_y;
        end
    end

    // normalization: smallest right shift that brings both components into 17 bits
    wire [16:0]        spread;
    reg  [4:0]         shift;
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [33:0] shifted_x;
    wire signed [33:0] shifted_y;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [19:0] short_x;
    wire signed [19:0] short_y;
    wire               vector_zero;
    integer            j;

    generate
        for (i = 0; i < 17; i = i + 1) begin : sign_spread
            assign spread[i] = (vector_x[16+i] ^ vector_x[33]) | (vector_y[16+i] ^ vector_y[33]);
        end
    endgenerate

    always @(*) begin
        shift = 5'd0;
        for (j = 0; j < 17; j = j + 1) begin
            if (spread[j]) begin
                shift = j[4:0] + 5'd1;
            end
        end
    end

    assign shifted_x = vector_x >>> shift;
    assign shifted_y = vector_y >>> shift;
    // the shifted components fit 17 bits, so their low 20 bits are already sign-extended
    assign short_x = shifted_x[19:0];
    assign short_y = shifted_y[19:0];
    assign vector_zero = (vector_x == 34'sd0) & (vector_y == 34'sd0);

    // quadrant correction and iteration 0
    // The normalized components have the signs of the vector register, so the four sums are formed at once and
    // the signs only select among them. The offset of 128 in the start angle is the rounding term of the steering
    // step, added here so that the shift update needs no adder for it.
    wire signed [19:0] sum_xy;
    wire signed [19:0] difference_xy;
    wire signed [19:0] difference_yx;
    wire signed [19:0] negated_sum;
    wire signed [21:0] start_up;
    wire signed [21:0] start_down;
    wire signed [21:0] turn_up;
    wire signed [21:0] turn_down;
    reg  signed [19:0] start_x;
    reg  signed [19:0] start_y;
    reg  signed [21:0] start_z;

    assign sum_xy = short_x + short_y;
    assign difference_xy = short_x - short_y;
    assign difference_yx = short_y - short_x;
    // ~(a >>> n) equals (~a) >>> n, so -x0 - y0 takes one adder on the inverted components
    assign negated_sum = ~short_x + ~short_y + 20'sd2;

    assign start_up = 22'sd128 + angle[21:0];
    assign start_down = 22'sd128 - angle[21:0];
    assign turn_up = 22'sd128 + half_turn + angle[21:0];
    assign turn_down = 22'sd128 - half_turn - angle[21:0];

    always @(*) begin
        if (!vector_x[33] & !vector_y[33]) begin
            start_x = sum_xy;
            start_y = difference_yx;
            start_z = start_up;
        end else if (!vector_x[33]) begin
            start_x = difference_xy;
            start_y = sum_xy;
            start_z = start_down;
        end else if (!vector_y[33]) begin
            start_x = difference_yx;
            start_y = negated_sum;
            start_z = turn_up;
        end else begin
            start_x = negated_sum;
            start_y = difference_xy;
            start_z = turn_down;
        end
    end

    always @(posedge cordic_clk) begin
        if (vector_valid & vector_is_sum) begin
            sum_shift <= shift;
        end
    end

    // CORDIC pipeline, two iterations a stage
    // Stage s holds the input of iteration 2s + 1 and stage 8 the result of iteration 15. On the angle path
    // stage 5 runs one iteration ahead and holds z12, from which the steering step is taken. Entry i - 1 of
    // the iteration vectors is the result of iteration i.
    reg  [20*9-1:0]  stage_x;
    reg  [20*8-1:0]  stage_y;
    reg  [22*9-1:0]  stage_z;
    reg  [8:0]       stage_zero;
    wire [20*15-1:0] iteration_x;
    wire [20*14-1:0] iteration_y;
    // iterations 10 and 11 leave their angles to the z12 select
    /* verilator lint_off UNDRIVEN */
    /* verilator lint_off UNUSEDSIGNAL */
    wire [22*15-1:0] iteration_z;
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on UNDRIVEN */

    generate
        for (i = 1; i < 16; i = i + 1) begin : iteration
            wire signed [19:0] x_in;
            wire signed [19:0] y_in;
            wire signed [19:0] y_step;
            wire               y_positive;

            if (i % 2 == 1) begin : from_stage
                assign x_in = stage_x[20*(i/2) +: 20];
                assign y_in = stage_y[20*(i/2) +: 20];
            end else begin : from_iteration
                assign x_in = iteration_x[20*(i-2) +: 20];
                assign y_in = iteration_y[20*(i-2) +: 20];
            end

            assign y_positive = ~y_in[19];
            assign y_step = y_in >>> i;
            assign iteration_x[20*(i-1) +: 20] = y_positive ? x_in + y_step : x_in - y_step;

            if (i < 15) begin : y_path
                wire signed [19:0] x_step;

                assign x_step = x_in >>> i;
                assign iteration_y[20*(i-1) +: 20] = y_positive ? y_in - x_step : y_in + x_step;
            end

            if (i < 10 || i > 11) begin : angle_path
                wire signed [21:0] z_in;

                if (i == 12) begin : from_steering_stage
                    assign z_in = stage_z[22*5 +: 22];
                end else if (i % 2 == 1) begin : from_stage
                    assign z_in = stage_z[22*(i/2) +: 22];
                end else begin : from_iteration
                    assign z_in = iteration_z[22*(i-2) +: 22];
                end

                assign iteration_z[22*(i-1) +: 22] = y_positive ? z_in + angle[22*i +: 22] : z_in - angle[22*i +: 22];
            end
        end
    endgenerate

    // angle up to z12
    // The four sums z10 +/- a10 +/- a11 are formed beside the y adders of iterations 9 and 10, and the signs of
    // y10 and y11 pick one. The pick is written as and-or terms because synthesis shares the adders of a case or
    // ?: select behind one multiplexer, which would put a third carry chain after y11.
    wire signed [21:0] z10;
    wire               y10_positive;
    wire               y11_positive;
    wire        [21:0] pair_sum;
    wire        [21:0] pair_difference;
    wire signed [21:0] z12_up_up;
    wire signed [21:0] z12_up_down;
    wire signed [21:0] z12_down_up;
    wire signed [21:0] z12_down_down;
    wire signed [21:0] z12;

    assign z10 = iteration_z[22*8 +: 22];
    assign y10_positive = ~iteration_y[20*8+19];
    assign y11_positive = ~iteration_y[20*9+19];
    assign pair_sum = angle[22*10 +: 22] + angle[22*11 +: 22];
    assign pair_difference = angle[22*10 +: 22] - angle[22*11 +: 22];
    assign z12_up_up = z10 + pair_sum;
    assign z12_up_down = z10 + pair_difference;
    assign z12_down_up = z10 - pair_difference;
    assign z12_down_down = z10 - pair_sum;
    assign z12 = ({22{y10_positive & y11_positive}} & z12_up_up)
               | ({22{y10_positive & ~y11_positive}} & z12_up_down)
               | ({22{~y10_positive & y11_positive}} & z12_down_up)
               | ({22{~y10_positive & ~y11_positive}} & z12_down_down);

    integer s;

    always @(posedge cordic_clk) begin
        stage_x[19:0] <= start_x;
        stage_y[19:0] <= start_y;
        stage_z[21:0] <= start_z;
        stage_zero[0] <= vector_zero;
        for (s = 1; s < 8; s = s + 1) begin
            stage_x[20*s +: 20] <= iteration_x[20*(2*s-1) +: 20];
            stage_y[20*s +: 20] <= iteration_y[20*(2*s-1) +: 20];
            if (s == 5) begin
                stage_z[22*s +: 22] <= z12;
            end else begin
                stage_z[22*s +: 22] <= iteration_z[22*(2*s-1) +: 22];
            end
            stage_zero[s] <= stage_zero[s-1];
        end
        stage_x[20*8 +: 20] <= iteration_x[20*14 +: 20];
        stage_z[22*8 +: 22] <= iteration_z[22*14 +: 22];
        stage_zero[8] <= stage_zero[7];
    end

    assign steer_step = stage_z[22*5+8 +: 14];
    assign steer_zero = stage_zero[5];
    assign final_x = stage_x[20*8 +: 20];
    assign final_angle = stage_z[22*8 +: 22];
    assign final_zero = stage_zero[8];

endmodule
