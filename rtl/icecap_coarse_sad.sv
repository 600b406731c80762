module icecap_coarse_sad (
    input  logic                 clk,
    input  logic                 unit_clk,
    input  logic                 unit_enable,
    input  logic                 test_mode,

    // current block
    input  logic                 block_write,
    input  logic [1:0]           block_row,
    input  logic [31:0]          block_data,
    input  logic                 block_start,

    // reference taps, candidate a at columns 0 to 3, candidate b at 1 to 4
    input  logic [3:0][4:0][7:0] taps,

    // three cycles after the taps
    output logic [11:0]          sad_a,
    output logic [11:0]          sad_b
);

    logic [3:0]           next_block_clk;
    logic                 block_clk;
    logic [3:0][3:0][7:0] next_block;
    logic [3:0][3:0][7:0] block;

    logic [3:0][3:0][7:0] difference_a;
    logic [3:0][3:0][7:0] difference_b;
    logic [3:0][3:0]      carry_a;
    logic [3:0][3:0]      carry_b;
    logic [3:0][9:0]      row_sum_a;
    logic [3:0][9:0]      row_sum_b;

    // current block, loaded ahead of its search
    // The block gates hang off the core clock with the unit's enable, since a
    // gate driven by another gate's output leaves the order of the two latches
    // to the simulator.
    for (genvar row = 0; row < 4; row++) begin : g_next_block
        logic [31:0] word;

        icecap_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (unit_enable && block_write && (block_row == 2'(row))),
            .test_mode (test_mode),
            .gated_clk (next_block_clk[row])
        );

        always_ff @(posedge next_block_clk[row]) begin
            word <= block_data;
        end

        assign next_block[row] = word;
    end

    icecap_clock_gate u_block_clock_gate (
        .clk       (clk),
        .enable    (unit_enable & block_start),
        .test_mode (test_mode),
        .gated_clk (block_clk)
    );

    always_ff @(posedge block_clk) begin
        block <= next_block;
    end

    // absolute differences
    // The difference is kept as left + ~right, inverted when right is the
    // larger, and the missing one is added back as a carry in the row sum.
    function automatic logic [8:0] partial_difference(input logic [7:0] left, input logic [7:0] right);
        logic [8:0] sum;
        sum = {1'b0, left} + {1'b0, ~right};
        return {sum[8], sum[7:0] ^ {8{!sum[8]}}};
    endfunction

    always_ff @(posedge unit_clk) begin
        for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 4; column++) begin
                {carry_a[row][column], difference_a[row][column]} <= partial_difference(taps[row][column], block[row][column]);
                {carry_b[row][column], difference_b[row][column]} <= partial_difference(taps[row][column + 1], block[row][column]);
            end
        end
    end

    // row sums
    always_ff @(posedge unit_clk) begin
        for (int row = 0; row < 4; row++) begin
            row_sum_a[row] <= ({2'b0, difference_a[row][0]} + {2'b0, difference_a[row][1]})
                            + ({2'b0, difference_a[row][2]} + {2'b0, difference_a[row][3]})
                            + {7'b0, 3'(carry_a[row][0]) + 3'(carry_a[row][1]) + 3'(carry_a[row][2]) + 3'(carry_a[row][3])};
            row_sum_b[row] <= ({2'b0, difference_b[row][0]} + {2'b0, difference_b[row][1]})
                            + ({2'b0, difference_b[row][2]} + {2'b0, difference_b[row][3]})
                            + {7'b0, 3'(carry_b[row][0]) + 3'(carry_b[row][1]) + 3'(carry_b[row][2]) + 3'(carry_b[row][3])};
        end
    end

    // block sums
    always_ff @(posedge unit_clk) begin
        sad_a <= ({2'b0, row_sum_a[0]} + {2'b0, row_sum_a[1]}) + ({2'b0, row_sum_a[2]} + {2'b0, row_sum_a[3]});
        sad_b <= ({2'b0, row_sum_b[0]} + {2'b0, row_sum_b[1]}) + ({2'b0, row_sum_b[2]} + {2'b0, row_sum_b[3]});
    end

endmodule
