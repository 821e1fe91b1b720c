module stx_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         disp_valid,
    output wire         disp_ready,
    input  wire [127:0] disp_data,
    output wire         stx_valid,
    input  wire         stx_ready,
    output wire [63:0]  stx_data,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         tck,
    input  wire         trst_n,
    input  wire         jtag_tms,
    input  wire         jtag_tdi,
    output wire         jtag_tdo,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [17:0]  scan_in,
    output wire [17:0]  scan_out
);

    // chains are stitched by the flow
    assign scan_out = 18'd0;

    // resets
    wire core_rst_n;
    wire apb_rst_n;
    wire core_rst_apb_n;

    stx_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_rst_n)
    );

    stx_reset_sync u_apb_reset_sync (
        .clk(pclk),
        .rst_n_in(presetn),
        .scan_mode(scan_mode),
        .rst_n_out(apb_rst_n)
    );

    // The core reset is also taken into the APB domain, where it clears the
    // transfer register and starts a new copy even after a short pulse.
    stx_reset_sync u_core_reset_apb_sync (
        .clk(pclk),
        .rst_n_in(rst_n),
        .scan_mode(scan_mode),
        .rst_n_out(core_rst_apb_n)
    );

    // apb registers
    wire         request_n;
    wire [130:0] transfer;
    wire         acknowledge;
    wire         restart_request;
    wire         restart_busy;

    stx_apb_regs u_apb_regs (
        .pclk(pclk),
        .rst_n(apb_rst_n),
        .core_rst_n(core_rst_apb_n),
        .scan_en(scan_en),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .request_n(request_n),
        .transfer(transfer),
        .acknowledge_async(acknowledge),
        .restart_request(restart_request),
        .restart_busy_async(restart_busy)
    );

    // core settings
    wire         between_columns;
    wire         copy_waiting;
    wire         settings_valid;
    wire [130:0] settings;

    stx_top_settings #(
        .WIDTH(131)
    ) u_settings (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .request_n_async(request_n),
        .transfer(transfer),
        .between_columns(between_columns),
        .acknowledge(acknowledge),
        .copy_waiting(copy_waiting),
        .settings_valid(settings_valid),
        .settings(settings)
    );

    wire [8:0]  horizon = settings[8:0];
    wire [7:0]  slope = settings[16:9];
    wire [7:0]  ground_invalid = settings[24:17];
    wire [7:0]  sky_invalid = settings[32:25];
    wire [4:0]  min_valid = settings[37:33];
    wire [89:0] penalty = settings[127:38];
    wire [2:0]  object_shift = settings[130:128];

    // restart, drain and bist ports
    wire        restart_closed;
    wire        abandon;
    wire        frame_reset;
    wire        close_input;
    wire        idle_at_boundary;
    wire        loader_idle;
    wire        column_handed;
    wire        column_left;
    wire        drained;
    wire        engine_start;
    wire        bist_start;
    wire [3:0]  bist_done;
    wire [19:0] bist_fail;
    wire [3:0]  engine_done;
    wire [19:0] engine_fail;
    wire        bist_ended;

    stx_top_control u_control (
        .clk(clk),
        .rst_n(core_rst_n),
        .restart_request_async(restart_request),
        .restart_busy(restart_busy),
        .restart_closed(restart_closed),
        .abandon(abandon),
        .frame_reset(frame_reset),
        .close_input(close_input),
        .idle_at_boundary(idle_at_boundary),
        .loader_idle(loader_idle),
        .column_handed(column_handed),
        .column_left(column_left),
        .drained(drained),
        .engine_start(engine_start),
        .bist_start(bist_start),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .engine_done(engine_done),
        .engine_fail(engine_fail)
    );

    // link input
    wire         grant;
    wire         beat_valid;
    wire [127:0] beat_data;
    wire [7:0]   beat_row;

    stx_link_rx u_link_rx (
        .clk(clk),
        .rst_n(core_rst_n),
        .disp_valid(disp_valid),
        .disp_data(disp_data),
        .disp_ready(disp_ready),
        .settings_valid(settings_valid),
        .hold_at_boundary(close_input || copy_waiting),
        .close(restart_closed),
        .frame_reset(frame_reset),
        .grant(grant),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_row(beat_row),
        .between_columns(between_columns),
        .idle_at_boundary(idle_at_boundary)
    );

    // reduction
    wire       cell_valid;
    wire [7:0] cell_row;
    wire [7:0] cell_disparity;
    wire       cell_disparity_valid;

    stx_reduce u_reduce (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_row(beat_row),
        .min_valid(min_valid),
        .cell_valid(cell_valid),
        .cell_row(cell_row),
        .cell_disparity(cell_disparity),
        .cell_disparity_valid(cell_disparity_valid)
    );

    // scoring
    wire       cost_valid;
    wire [7:0] cost_row;
    wire [7:0] cost_disparity;
    wire       cost_disparity_valid;
    wire [7:0] cost_ground;
    wire [7:0] cost_sky;

    stx_score u_score (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cell_valid(cell_valid),
        .cell_row(cell_row),
        .cell_disparity(cell_disparity),
        .cell_disparity_valid(cell_disparity_valid),
        .horizon(horizon),
        .slope(slope),
        .ground_invalid(ground_invalid),
        .sky_invalid(sky_invalid),
        .cost_valid(cost_valid),
        .cost_row(cost_row),
        .cost_disparity(cost_disparity),
        .cost_disparity_valid(cost_disparity_valid),
        .cost_ground(cost_ground),
        .cost_sky(cost_sky)
    );

    // prefix sums
    wire        prefix_valid;
    wire [7:0]  prefix_row;
    wire [79:0] prefix_data;

    stx_prefix u_prefix (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cost_valid(cost_valid),
        .cost_row(cost_row),
        .cost_disparity(cost_disparity),
        .cost_disparity_valid(cost_disparity_valid),
        .cost_ground(cost_ground),
        .cost_sky(cost_sky),
        .prefix_valid(prefix_valid),
        .prefix_row(prefix_row),
        .prefix_data(prefix_data)
    );

    // loader
    wire [3:0]   ld_wr_valid;
    wire [3:0]   ld_wr_half;
    wire [31:0]  ld_wr_row;
    wire [319:0] ld_wr_data;
    wire [3:0]   ld_col_valid;
    wire [3:0]   ld_col_half;
    wire [35:0]  ld_col_index;
    wire [359:0] cfg_penalty;
    wire [11:0]  cfg_object_shift;
    wire [3:0]   ld_release;
    wire [3:0]   ld_release_half;

    stx_load u_load (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .row_valid(prefix_valid),
        .row(prefix_row),
        .row_data(prefix_data),
        .penalty(penalty),
        .object_shift(object_shift),
        .ld_release(ld_release),
        .ld_release_half(ld_release_half),
        .grant_enable(!restart_closed),
        .abandon(abandon),
        .frame_reset(frame_reset),
        .bist_ended(bist_ended),
        .grant(grant),
        .idle(loader_idle),
        .column_handed(column_handed),
        .ld_wr_valid(ld_wr_valid),
        .ld_wr_half(ld_wr_half),
        .ld_wr_row(ld_wr_row),
        .ld_wr_data(ld_wr_data),
        .ld_col_valid(ld_col_valid),
        .ld_col_half(ld_col_half),
        .ld_col_index(ld_col_index),
        .cfg_penalty(cfg_penalty),
        .cfg_object_shift(cfg_object_shift)
    );

    // engines
    wire [3:0]   res_valid;
    wire [255:0] res_data;
    wire [3:0]   res_ready;

    stx_engine u_engine0 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_wr_valid(ld_wr_valid[0]),
        .ld_wr_half(ld_wr_half[0]),
        .ld_wr_row(ld_wr_row[7:0]),
        .ld_wr_data(ld_wr_data[79:0]),
        .ld_col_valid(ld_col_valid[0]),
        .ld_col_half(ld_col_half[0]),
        .ld_col_index(ld_col_index[8:0]),
        .cfg_penalty(cfg_penalty[89:0]),
        .cfg_object_shift(cfg_object_shift[2:0]),
        .ld_release(ld_release[0]),
        .ld_release_half(ld_release_half[0]),
        .res_valid(res_valid[0]),
        .res_data(res_data[63:0]),
        .res_ready(res_ready[0]),
        .bist_start(bist_start),
        .bist_busy(),
        .bist_done(bist_done[0]),
        .bist_fail(bist_fail[4:0]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(4'd0),
        .scan_out()
    );

    stx_engine u_engine1 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_wr_valid(ld_wr_valid[1]),
        .ld_wr_half(ld_wr_half[1]),
        .ld_wr_row(ld_wr_row[15:8]),
        .ld_wr_data(ld_wr_data[159:80]),
        .ld_col_valid(ld_col_valid[1]),
        .ld_col_half(ld_col_half[1]),
        .ld_col_index(ld_col_index[17:9]),
        .cfg_penalty(cfg_penalty[179:90]),
        .cfg_object_shift(cfg_object_shift[5:3]),
        .ld_release(ld_release[1]),
        .ld_release_half(ld_release_half[1]),
        .res_valid(res_valid[1]),
        .res_data(res_data[127:64]),
        .res_ready(res_ready[1]),
        .bist_start(bist_start),
        .bist_busy(),
        .bist_done(bist_done[1]),
        .bist_fail(bist_fail[9:5]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(4'd0),
        .scan_out()
    );

    stx_engine u_engine2 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_wr_valid(ld_wr_valid[2]),
        .ld_wr_half(ld_wr_half[2]),
        .ld_wr_row(ld_wr_row[23:16]),
        .ld_wr_data(ld_wr_data[239:160]),
        .ld_col_valid(ld_col_valid[2]),
        .ld_col_half(ld_col_half[2]),
        .ld_col_index(ld_col_index[26:18]),
        .cfg_penalty(cfg_penalty[269:180]),
        .cfg_object_shift(cfg_object_shift[8:6]),
        .ld_release(ld_release[2]),
        .ld_release_half(ld_release_half[2]),
        .res_valid(res_valid[2]),
        .res_data(res_data[191:128]),
        .res_ready(res_ready[2]),
        .bist_start(bist_start),
        .bist_busy(),
        .bist_done(bist_done[2]),
        .bist_fail(bist_fail[14:10]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(4'd0),
        .scan_out()
    );

    stx_engine u_engine3 (
        .clk(clk),
        .rst_n(core_rst_n),
        .ld_wr_valid(ld_wr_valid[3]),
        .ld_wr_half(ld_wr_half[3]),
        .ld_wr_row(ld_wr_row[31:24]),
        .ld_wr_data(ld_wr_data[319:240]),
        .ld_col_valid(ld_col_valid[3]),
        .ld_col_half(ld_col_half[3]),
        .ld_col_index(ld_col_index[35:27]),
        .cfg_penalty(cfg_penalty[359:270]),
        .cfg_object_shift(cfg_object_shift[11:9]),
        .ld_release(ld_release[3]),
        .ld_release_half(ld_release_half[3]),
        .res_valid(res_valid[3]),
        .res_data(res_data[255:192]),
        .res_ready(res_ready[3]),
        .bist_start(bist_start),
        .bist_busy(),
        .bist_done(bist_done[3]),
        .bist_fail(bist_fail[19:15]),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(4'd0),
        .scan_out()
    );

    // collector
    wire        credit_return;
    wire        record_valid;
    wire [63:0] record_data;

    stx_collect #(
        .CREDITS(4)
    ) u_collect (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(res_ready),
        .frame_reset(frame_reset),
        .credit_return(credit_return),
        .record_valid(record_valid),
        .record_data(record_data)
    );

    // stream output
    stx_stream_tx u_stream_tx (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .record_valid(record_valid),
        .record_data(record_data),
        .credit_return(credit_return),
        .column_left(column_left),
        .stx_valid(stx_valid),
        .stx_data(stx_data),
        .stx_ready(stx_ready)
    );

    // memory bist
    wire bist_request;
    wire bist_ack;
    wire bist_waiting;
    wire bist_running;
    wire bist_finished;
    wire [19:0] bist_result;

    stx_mbist_seq u_mbist_seq (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .bist_request_async(bist_request),
        .bist_ack(bist_ack),
        .waiting(bist_waiting),
        .running(bist_running),
        .done(bist_finished),
        .fail(bist_result),
        .restart_busy(restart_busy),
        .close_input(close_input),
        .drained(drained),
        .engine_start(engine_start),
        .engine_done(engine_done),
        .engine_fail(engine_fail),
        .bist_ended(bist_ended)
    );

    // jtag tap
    stx_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(jtag_tms),
        .tdi(jtag_tdi),
        .tdo(jtag_tdo),
        .core_reset_async(!core_rst_n),
        .bist_request(bist_request),
        .bist_ack_async(bist_ack),
        .bist_waiting_async(bist_waiting),
        .bist_running_async(bist_running),
        .bist_done_async(bist_finished),
        .bist_fail_async(bist_result)
    );

endmodule
