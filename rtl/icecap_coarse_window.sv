module icecap_coarse_window (
    input  logic                 clk,
    input  logic                 unit_clk,
    input  logic                 unit_enable,
    input  logic                 test_mode,

    // reference window, ten rows of 24 columns
    input  logic                 window_shift,
    input  logic                 extra_write,
    input  logic [3:0]           extra_row,
    input  logic [31:0]          extra_data,

    // candidate strip, four rows of 20 columns turned in a ring
    input  logic                 strip_load,
    input  logic                 strip_advance,
    input  logic [2:0]           strip_step,

    output logic [3:0][4:0][7:0] taps
);

    logic       shift_clk;
    logic [9:0] extra_clk;

    logic [7:0] window [10][20];
    logic [9:0][3:0][7:0] extra;
    logic [7:0] strip [4][20];
    logic [7:0] strip_source [20];

    // window
    // The gates below hang off the core clock with the unit's enable, since a
    // gate driven by another gate's output leaves the order of the two latches
    // to the simulator.
    // Columns 20 to 23 take the next macroblock's word while the current
    // one is searched, and the shift by one word makes them columns 16 to 19.
    icecap_clock_gate u_shift_clock_gate (
        .clk       (clk),
        .enable    (unit_enable & window_shift),
        .test_mode (test_mode),
        .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        for (int row = 0; row < 10; row++) begin
            for (int column = 0; column < 16; column++) begin
                window[row][column] <= window[row][column + 4];
            end
            for (int column = 16; column < 20; column++) begin
                window[row][column] <= extra[row][column - 16];
            end
        end
    end

    for (genvar row = 0; row < 10; row++) begin : g_extra
        logic [31:0] word;

        icecap_clock_gate u_extra_clock_gate (
            .clk       (clk),
            .enable    (unit_enable && extra_write && (extra_row == 4'(row))),
            .test_mode (test_mode),
            .gated_clk (extra_clk[row])
        );

        always_ff @(posedge extra_clk[row]) begin
            word <= extra_data;
        end

        assign extra[row] = word;
    end

    // strip
    // Each cycle turns the strip by two columns, so nine cycles cover
    // horizontal offsets -8 to 9. Moving to the next vertical offset turns
    // the rows that move up by four more, back to the window's alignment.
    // Outside a search the strip keeps turning, as its contents are unused.
    always_comb begin
        for (int column = 0; column < 20; column++) begin
            case (strip_step)
                3'd0:    strip_source[column] = window[4][column];
                3'd1:    strip_source[column] = window[5][column];
                3'd2:    strip_source[column] = window[6][column];
                3'd3:    strip_source[column] = window[7][column];
                3'd4:    strip_source[column] = window[8][column];
                default: strip_source[column] = window[9][column];
            endcase
        end
    end

    always_ff @(posedge unit_clk) begin
        if (strip_load) begin
            for (int row = 0; row < 4; row++) begin
                for (int column = 0; column < 16; column++) begin
                    strip[row][column] <= window[row][column + 4];
                end
                for (int column = 16; column < 20; column++) begin
                    strip[row][column] <= extra[row][column - 16];
                end
            end
        end else if (strip_advance) begin
            for (int row = 0; row < 3; row++) begin
                for (int column = 0; column < 20; column++) begin
                    strip[row][column] <= strip[row + 1][(column + 4) % 20];
                end
            end
            for (int column = 0; column < 20; column++) begin
                strip[3][column] <= strip_source[column];
            end
        end else begin
            for (int row = 0; row < 4; row++) begin
                for (int column = 0; column < 20; column++) begin
                    strip[row][column] <= strip[row][(column + 2) % 20];
                end
            end
        end
    end

    always_comb begin
        for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 5; column++) begin
                taps[row][column] = strip[row][column];
            end
        end
    end

endmodule
