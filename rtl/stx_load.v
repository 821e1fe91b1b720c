module stx_load (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        row_valid,
    input  wire [7:0]  row,
    input  wire [79:0] row_data,
    input  wire [89:0] penalty,
    input  wire [2:0]  object_shift,
    input  wire [3:0]  ld_release,
    input  wire [3:0]  ld_release_half,
    input  wire        grant_enable,
    input  wire        abandon,
    input  wire        frame_reset,
    input  wire        bist_ended,
    output reg         grant,
    output wire        idle,
    output reg         column_handed,
    output reg  [3:0]   ld_wr_valid,
    output wire [3:0]   ld_wr_half,
    output wire [31:0]  ld_wr_row,
    output wire [319:0] ld_wr_data,
    output reg  [3:0]   ld_col_valid,
    output wire [3:0]   ld_col_half,
    output wire [35:0]  ld_col_index,
    output wire [359:0] cfg_penalty,
    output wire [11:0]  cfg_object_shift
);

    reg [8:0] column;
    reg       loading;
    reg       handing;
    reg [3:0] half_next;
    reg [7:0] busy;
    reg [1:0] grant_engine;
    reg       grant_pending;
    reg [3:0] release_valid;
    reg [3:0] release_half;
    reg [1:0] handed_engine;

    wire [1:0] engine = column[1:0];
    wire       half = half_next[engine];
    wire       first = row_valid && (row == 8'd0);
    wire       last = row_valid && (row == 8'd255);

    assign idle = !loading && !handing && !column_handed;

    // engine releases, registered on arrival
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_valid <= 4'd0;
            release_half <= 4'd0;
        end else begin
            release_valid <= ld_release;
            release_half <= ld_release_half;
        end
    end

    // busy flags per engine and half
    integer e;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 8'd0;
        end else if (bist_ended) begin
            busy <= 8'd0;
        end else begin
            for (e = 0; e < 4; e = e + 1) begin
                if (release_valid[e])
                    busy[4*release_half[e]+e] <= 1'b0;
            end
            if (first)
                busy[{half, engine}] <= 1'b1;
            else if (abandon && loading)
                busy[{half, engine}] <= 1'b0;
        end
    end

    // column state
    wire [8:0] column_following = (column == 9'd479) ? 9'd0 : column + 9'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= 9'd0;
            loading <= 1'b0;
            handing <= 1'b0;
            half_next <= 4'd0;
        end else if (frame_reset) begin
            column <= 9'd0;
            loading <= 1'b0;
            handing <= 1'b0;
        end else begin
            handing <= last;
            if (first)
                loading <= 1'b1;
            else if (last || abandon)
                loading <= 1'b0;
            if (last) begin
                column <= column_following;
                half_next[engine] <= !half;
            end
        end
    end

    // column credit for the link input
    // One credit is outstanding at a time, so the half found free here is the
    // one that row 0 of the next column will take.
    wire grant_free = !busy[{half_next[grant_engine], grant_engine}];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= 1'b0;
            grant_pending <= 1'b0;
            grant_engine <= 2'd0;
        end else if (frame_reset) begin
            grant <= 1'b0;
            grant_pending <= 1'b0;
            grant_engine <= 2'd0;
        end else begin
            grant <= 1'b0;
            if (first) begin
                grant_pending <= 1'b0;
                grant_engine <= engine + 2'd1;
            end else if (!grant_pending && grant_enable && grant_free) begin
                grant <= 1'b1;
                grant_pending <= 1'b1;
            end
        end
    end

    // row writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ld_wr_valid <= 4'd0;
        else
            ld_wr_valid <= row_valid ? (4'd1 << engine) : 4'd0;
    end

    // hand-over one cycle after the last row
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_col_valid <= 4'd0;
            handed_engine <= 2'd0;
            column_handed <= 1'b0;
        end else begin
            ld_col_valid <= handing ? (4'd1 << handed_engine) : 4'd0;
            column_handed <= handing;
            if (last)
                handed_engine <= engine;
        end
    end

    // The penalties and the invalid shift are taken at row 1, because row 0 of
    // the next column can arrive in the hand-over cycle of this one.
    wire settings_load = row_valid && (row == 8'd1);
    wire settings_clk;

    stx_clock_gate u_settings_clock_gate (
        .clk(clk),
        .enable(settings_load),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    // load registers, one bank for each engine
    // Each engine's bank is placed beside its pins. The row and column registers load only
    // for their own engine, and the settings load in every bank at once.
    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : engine_load
            wire        write_clk;
            reg         wr_half;
            reg  [7:0]  wr_row;
            reg  [79:0] wr_data;
            reg         col_half;
            reg  [8:0]  col_index;
            reg  [89:0] settings_penalty;
            reg  [2:0]  settings_object_shift;

            stx_clock_gate u_write_clock_gate (
                .clk(clk),
                .enable(row_valid && engine == g),
                .test_enable(scan_en),
                .gated_clk(write_clk)
            );

            always @(posedge write_clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_half <= 1'b0;
                    wr_row <= 8'd0;
                    wr_data <= 80'd0;
                end else begin
                    wr_half <= half;
                    wr_row <= row;
                    wr_data <= row_data;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    col_half <= 1'b0;
                    col_index <= 9'd0;
                end else if (last && engine == g) begin
                    col_half <= half;
                    col_index <= column;
                end
            end

            // The settings banks are equal, and keep stops synthesis from merging them.
            (* keep *)
            always @(posedge settings_clk or negedge rst_n) begin
                if (!rst_n) begin
                    settings_penalty <= 90'd0;
                    settings_object_shift <= 3'd0;
                end else begin
                    settings_penalty <= penalty;
                    settings_object_shift <= object_shift;
                end
            end

            assign ld_wr_half[g] = wr_half;
            assign ld_wr_row[8*g +: 8] = wr_row;
            assign ld_wr_data[80*g +: 80] = wr_data;
            assign ld_col_half[g] = col_half;
            assign ld_col_index[9*g +: 9] = col_index;
            assign cfg_penalty[90*g +: 90] = settings_penalty;
            assign cfg_object_shift[3*g +: 3] = settings_object_shift;
        end
    endgenerate

endmodule
