module stx_prefix (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cost_valid,
    input  wire [7:0]  cost_row,
    input  wire [7:0]  cost_disparity,
    input  wire        cost_disparity_valid,
    input  wire [7:0]  cost_ground,
    input  wire [7:0]  cost_sky,
    output reg         prefix_valid,
    output reg  [7:0]  prefix_row,
    output wire [79:0] prefix_data
);

    reg        square_valid;
    reg [15:0] square;
    reg [7:0]  square_row;
    reg        square_first_ground;
    reg        square_first_sky;
    reg        square_first_square_low;
    reg        square_first_square_high;
    reg        square_first_count;
    reg        square_first_disparity;
    reg [7:0]  square_disparity;
    reg        square_disparity_valid;
    reg [7:0]  square_ground;
    reg [7:0]  square_sky;

    reg [15:0] sum_ground;
    reg [15:0] sum_sky;
    reg [23:0] sum_square;
    reg [7:0]  sum_count;
    reg [15:0] sum_disparity;

    // valid flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            prefix_valid <= 1'b0;
        end else begin
            square_valid <= cost_valid;
            prefix_valid <= square_valid;
        end
    end

    // square of the disparity
    wire square_clk;

    stx_clock_gate u_square_clock_gate (
        .clk(clk),
        .enable(cost_valid),
        .test_enable(scan_en),
        .gated_clk(square_clk)
    );

    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            square <= 16'd0;
            square_row <= 8'd0;
            square_disparity <= 8'd0;
            square_disparity_valid <= 1'b0;
            square_ground <= 8'd0;
            square_sky <= 8'd0;
        end else begin
            square <= cost_disparity * cost_disparity;
            square_row <= cost_row;
            square_disparity <= cost_disparity;
            square_disparity_valid <= cost_disparity_valid;
            square_ground <= cost_ground;
            square_sky <= cost_sky;
        end
    end

    // row-0 flag, one copy for each running sum and two for the square sum
    // Each copy drives the select of one field only, and keep stops synthesis from merging the
    // equal copies back into one flop.
    wire cost_first = cost_row == 8'd0;

    (* keep *)
    always @(posedge square_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_first_ground <= 1'b0;
            square_first_sky <= 1'b0;
            square_first_square_low <= 1'b0;
            square_first_square_high <= 1'b0;
            square_first_count <= 1'b0;
            square_first_disparity <= 1'b0;
        end else begin
            square_first_ground <= cost_first;
            square_first_sky <= cost_first;
            square_first_square_low <= cost_first;
            square_first_square_high <= cost_first;
            square_first_count <= cost_first;
            square_first_disparity <= cost_first;
        end
    end

    // running sums, restarted at row 0
    wire sum_clk;

    stx_clock_gate u_sum_clock_gate (
        .clk(clk),
        .enable(square_valid),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_ground <= 16'd0;
            sum_sky <= 16'd0;
            sum_square <= 24'd0;
            sum_count <= 8'd0;
            sum_disparity <= 16'd0;
            prefix_row <= 8'd0;
        end else begin
            sum_ground <= (square_first_ground ? 16'd0 : sum_ground) + {8'd0, square_ground};
            sum_sky <= (square_first_sky ? 16'd0 : sum_sky) + {8'd0, square_sky};
            sum_square <= {square_first_square_high ? 12'd0 : sum_square[23:12],
                           square_first_square_low ? 12'd0 : sum_square[11:0]} + {8'd0, square};
            sum_count <= (square_first_count ? 8'd0 : sum_count) + {7'd0, square_disparity_valid};
            sum_disparity <= (square_first_disparity ? 16'd0 : sum_disparity)
                             + {8'd0, square_disparity};
            prefix_row <= square_row;
        end
    end

    assign prefix_data = {sum_disparity, sum_count, sum_square, sum_sky, sum_ground};

endmodule
