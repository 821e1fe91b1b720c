`timescale 1ns / 1ps

module stx_tap_status_tb;

    localparam real TCK_PERIOD_NS = 50.0;
    localparam real CORE_PERIOD_NS = 8.696;
    // a status input changes this far before or after a rising tck edge
    localparam real NEAR_NS = 5.0;
    // rst_n falls NEAR_NS before a tck edge, so the short pulse ends before that edge
    localparam real SHORT_RESET_NS = 2.0;
    localparam real RESET_WIDTHS_NS [2] = '{SHORT_RESET_NS, 3.0 * TCK_PERIOD_NS};

    localparam int SKEW_TOGETHER = 0;
    localparam int SKEW_FALL_FIRST = 1;
    localparam int SKEW_RISE_FIRST = 2;

    localparam int STAGE_OTHER = -1;
    localparam int STAGE_IDLE = 0;
    localparam int STAGE_WAITING = 1;
    localparam int STAGE_RUNNING = 2;
    localparam int STAGE_DONE = 3;

    localparam int TO_RUNNING = 0;
    localparam int TO_DONE = 1;

    localparam logic [3:0] INSTRUCTION_BIST_START = 4'b1000;

    // Two edges through the synchronizer and two of the running hold. Captures after that must not
    // read running once a run has ended with a request queued.
    localparam int BRIDGE_EDGES = 4;
    localparam int DRAIN_EDGES = 40;
    // rise of a one-cycle done against a tck edge, caught by the synchronizer only from -8.0 to -1.0
    localparam real DONE_OFFSETS_NS [6] = '{-12.0, -8.0, -4.0, -1.0, 1.0, 20.0};

    logic tck;
    logic trst_n;
    logic tms;
    logic tdi;
    wire tdo;
    logic clk;
    logic rst_n;
    wire core_rst_n;
    wire core_rst_tck_early_n;
    wire core_rst_tck_n;
    wire bist_request;
    logic bist_ack_async;
    logic bist_waiting_async;
    logic bist_running_async;
    logic bist_done_async;
    logic [19:0] bist_fail_async;

    // resets as stx_top derives them
    stx_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_n_in(rst_n),
        .scan_mode(1'b0),
        .rst_n_out(core_rst_n)
    );

    stx_reset_sync u_core_reset_tck_sync (
        .clk(tck),
        .rst_n_in(rst_n),
        .scan_mode(1'b0),
        .rst_n_out(core_rst_tck_early_n)
    );

    stx_reset_sync u_core_reset_tck_hold (
        .clk(tck),
        .rst_n_in(core_rst_tck_early_n),
        .scan_mode(1'b0),
        .rst_n_out(core_rst_tck_n)
    );

    stx_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .core_reset_async(!core_rst_n),
        .core_rst_n(core_rst_tck_n),
        .bist_request(bist_request),
        .bist_ack_async(bist_ack_async),
        .bist_waiting_async(bist_waiting_async),
        .bist_running_async(bist_running_async),
        .bist_done_async(bist_done_async),
        .bist_fail_async(bist_fail_async)
    );

    initial begin
        tck = 1'b0;
        forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end

    initial begin
        clk = 1'b0;
        forever #(CORE_PERIOD_NS / 2.0) clk = ~clk;
    end

    // checker state
    string scenario;
    bit checking;
    bit scenario_failed;
    int scenarios = 0;
    int failed_scenarios = 0;
    int checks = 0;
    int edge_index;
    int stage;
    bit reset_open;
    bit request_open;
    bit queued;
    bit run_ended;
    int edges_after_end;
    logic [19:0] fail_bits;
    logic [23:0] captured;

    function automatic string stage_name(input int value);
        case (value)
            STAGE_IDLE: return "0";
            STAGE_WAITING: return "waiting";
            STAGE_RUNNING: return "running";
            STAGE_DONE: return "done";
            default: return "no state";
        endcase
    endfunction

    function automatic string skew_name(input int skew);
        case (skew)
            SKEW_TOGETHER: return "together";
            SKEW_FALL_FIRST: return "falling bit first";
            default: return "rising bit first";
        endcase
    endfunction

    function automatic int stage_of(input logic [23:0] status);
        if (status === 24'h000000)
            return STAGE_IDLE;
        if (status === 24'h000001)
            return STAGE_WAITING;
        if (status === 24'h000002)
            return STAGE_RUNNING;
        if (status === {fail_bits, 4'b0100})
            return STAGE_DONE;
        return STAGE_OTHER;
    endfunction

    task automatic miss(input string reason);
        if (!scenario_failed) begin
            scenario_failed = 1'b1;
            failed_scenarios++;
            $display("TAP STATUS FAIL %s: %s", scenario, reason);
        end
    endtask

    // status as a BIST_STATUS capture would take it on every rising edge
    always @(posedge tck) begin
        captured <= u_tap.status;
        if (run_ended)
            edges_after_end <= edges_after_end + 1;
    end

    always @(negedge tck) begin
        int next;

        if (checking) begin
            edge_index++;
            checks++;
            next = stage_of(captured);
            // bit 0 also shows an open request, so running may read 000003 then
            if (request_open && captured === 24'h000003)
                next = STAGE_RUNNING;
            if (reset_open) begin
                // Bit 3 (refused) is left out because only a request changes it. No scenario starts a new
                // run after its core reset, so the run state must read 0 until the scenario ends.
                if (captured[23:4] != 20'd0 || captured[2:0] != 3'd0)
                    miss($sformatf("edge %0d captures %06h in the core reset, expected 0", edge_index, captured));
                stage = next;
            end else if (next == STAGE_OTHER) begin
                miss($sformatf("edge %0d captures %06h, which is no state", edge_index, captured));
            end else if (queued && run_ended && stage == STAGE_RUNNING && next == STAGE_WAITING) begin
                stage = next;
                queued = 1'b0;
            end else if (queued && next == STAGE_RUNNING && edges_after_end > BRIDGE_EDGES) begin
                miss($sformatf("edge %0d captures %06h %0d tck edges after the end of the first run, expected waiting",
                               edge_index, captured, edges_after_end));
            end else if (queued && next == STAGE_DONE) begin
                miss($sformatf("edge %0d captures done with a run queued", edge_index));
            end else if (next != stage && next != stage + 1) begin
                miss($sformatf("edge %0d captures %s after %s", edge_index, stage_name(next), stage_name(stage)));
            end else begin
                stage = next;
            end
        end
    end

    task automatic begin_scenario(input string name, input logic [19:0] fail_value);
        checking = 1'b0;
        bist_waiting_async = 1'b0;
        bist_running_async = 1'b0;
        bist_done_async = 1'b0;
        bist_fail_async = 20'd0;
        bist_ack_async = 1'b0;
        tms = 1'b0;
        tdi = 1'b0;
        rst_n = 1'b1;
        @(negedge tck);
        trst_n = 1'b0;
        @(negedge tck);
        trst_n = 1'b1;
        repeat (3)
            @(negedge tck);

        scenario = name;
        scenarios++;
        scenario_failed = 1'b0;
        fail_bits = fail_value;
        edge_index = 0;
        stage = STAGE_IDLE;
        reset_open = 1'b0;
        request_open = 1'b0;
        queued = 1'b0;
        run_ended = 1'b0;
        edges_after_end = 0;
        checking = 1'b1;
    endtask

    task automatic expect_stage(input int target, input int edges);
        repeat (edges)
            @(negedge tck);
        #1;
        if (stage != target)
            miss($sformatf("%s is not shown %0d tck edges on, capture %06h", stage_name(target), edges, captured));
    endtask

    task automatic raise_waiting();
        @(posedge tck);
        #(TCK_PERIOD_NS / 2.0);
        bist_waiting_async = 1'b1;
    endtask

    task automatic drive_falling(input int transition);
        if (transition == TO_RUNNING)
            bist_waiting_async = 1'b0;
        else
            bist_running_async = 1'b0;
    endtask

    task automatic drive_rising(input int transition);
        if (transition == TO_RUNNING)
            bist_running_async = 1'b1;
        else
            bist_done_async = 1'b1;
    endtask

    // The sequencer changes both bits on one core edge. A skew moves one of them to
    // the far side of a tck edge, as a synchronizer bit resolving an edge late would.
    task automatic transition(input int to, input int skew);
        @(posedge tck);
        #(TCK_PERIOD_NS - NEAR_NS - CORE_PERIOD_NS);
        if (to == TO_DONE)
            bist_fail_async = fail_bits;
        #(CORE_PERIOD_NS);
        if (skew != SKEW_RISE_FIRST)
            drive_falling(to);
        if (skew != SKEW_FALL_FIRST)
            drive_rising(to);
        #(2.0 * NEAR_NS);
        if (skew == SKEW_RISE_FIRST)
            drive_falling(to);
        if (skew == SKEW_FALL_FIRST)
            drive_rising(to);
    endtask

    task automatic clear_outputs();
        bist_waiting_async = 1'b0;
        bist_running_async = 1'b0;
        bist_done_async = 1'b0;
        bist_fail_async = 20'd0;
    endtask

    // The core reset clears the sequencer at once. With late set, the status
    // synchronizer takes the cleared outputs one tck edge later than the reset
    // synchronizers take rst_n, even where rst_n has risen again by then.
    task automatic core_reset(input real width, input bit late);
        rst_n = 1'b0;
        reset_open = 1'b1;
        if (!late)
            clear_outputs();
        fork
            begin
                #(width);
                rst_n = 1'b1;
            end
            if (late) begin
                @(posedge tck);
                #(NEAR_NS);
                clear_outputs();
            end
        join
    endtask

    // a whole run with the given skews
    task automatic run_through(input int start_skew, input int end_skew, input logic [19:0] fail_value);
        begin_scenario($sformatf("run, to running %s, to done %s", skew_name(start_skew), skew_name(end_skew)),
                       fail_value);
        raise_waiting();
        expect_stage(STAGE_WAITING, 6);
        transition(TO_RUNNING, start_skew);
        expect_stage(STAGE_RUNNING, 6);
        transition(TO_DONE, end_skew);
        expect_stage(STAGE_DONE, 6);
        expect_stage(STAGE_DONE, 6);
    endtask

    // a core reset in a settled state, rst_n falling just before a tck edge
    task automatic reset_in_state(input int state, input real width, input bit late, input logic [19:0] fail_value);
        string name;

        name = $sformatf("core reset in %s, rst_n low for %0.1f ns", stage_name(state), width);
        if (late)
            name = {name, ", synchronizer late"};
        begin_scenario(name, fail_value);
        raise_waiting();
        expect_stage(STAGE_WAITING, 6);
        if (state >= STAGE_RUNNING) begin
            transition(TO_RUNNING, SKEW_TOGETHER);
            expect_stage(STAGE_RUNNING, 6);
        end
        if (state == STAGE_DONE) begin
            transition(TO_DONE, SKEW_TOGETHER);
            expect_stage(STAGE_DONE, 6);
        end
        @(posedge tck);
        #(TCK_PERIOD_NS - NEAR_NS);
        core_reset(width, late);
        expect_stage(STAGE_IDLE, 3);
        expect_stage(STAGE_IDLE, 8);
    endtask

    // a short core reset just before the rising edge delay + 1 after that of a transition
    task automatic reset_in_transition(input int to, input int skew, input int delay, input logic [19:0] fail_value);
        begin_scenario($sformatf("core reset ahead of edge %0d after the change to %s, %s", delay + 1,
                                 stage_name(to == TO_RUNNING ? STAGE_RUNNING : STAGE_DONE), skew_name(skew)),
                       fail_value);
        raise_waiting();
        expect_stage(STAGE_WAITING, 6);
        if (to == TO_DONE) begin
            transition(TO_RUNNING, SKEW_TOGETHER);
            expect_stage(STAGE_RUNNING, 6);
        end
        transition(to, skew);
        #((delay + 1) * TCK_PERIOD_NS - 2.0 * NEAR_NS);
        core_reset(SHORT_RESET_NS, 1'b0);
        expect_stage(STAGE_IDLE, 3);
        expect_stage(STAGE_IDLE, 8);
    endtask

    // jtag
    task automatic jtag_step(input logic tms_value, input logic tdi_value);
        @(negedge tck);
        tms = tms_value;
        tdi = tdi_value;
    endtask

    // from and back to Run-Test/Idle
    task automatic shift_register(input bit instruction_register, input logic [31:0] value, input int length);
        jtag_step(1'b1, 1'b0);
        if (instruction_register)
            jtag_step(1'b1, 1'b0);
        jtag_step(1'b0, 1'b0);
        jtag_step(1'b0, 1'b0);
        for (int index = 0; index < length; index++)
            jtag_step(index == length - 1, value[index]);
        jtag_step(1'b1, 1'b0);
        jtag_step(1'b0, 1'b0);
    endtask

    task automatic request_run();
        shift_register(1'b0, 32'd1, 1);
        request_open = 1'b1;
    endtask

    // sequencer side of the handshake
    task automatic release_acknowledge();
        wait (bist_request === 1'b0);
        #(3.0 * CORE_PERIOD_NS);
        bist_ack_async = 1'b0;
        repeat (4)
            @(posedge tck);
        #1;
        request_open = 1'b0;
    endtask

    task automatic take_request();
        wait (bist_request === 1'b1);
        #(3.0 * CORE_PERIOD_NS);
        bist_done_async = 1'b0;
        bist_fail_async = 20'd0;
        #(CORE_PERIOD_NS);
        bist_waiting_async = 1'b1;
        bist_ack_async = 1'b1;
        release_acknowledge();
    endtask

    // With a request queued the sequencer raises done for one core cycle, takes the request on the
    // next edge and raises waiting with the acknowledge on the one after.
    task automatic finish_queued(input real offset, input logic [19:0] fail_value);
        @(posedge tck);
        #(TCK_PERIOD_NS + offset - CORE_PERIOD_NS);
        bist_fail_async = fail_value;
        #(CORE_PERIOD_NS);
        bist_running_async = 1'b0;
        bist_done_async = 1'b1;
        run_ended = 1'b1;
        #(CORE_PERIOD_NS);
        bist_done_async = 1'b0;
        bist_fail_async = 20'd0;
        #(CORE_PERIOD_NS);
        bist_waiting_async = 1'b1;
        bist_ack_async = 1'b1;
        release_acknowledge();
    endtask

    // a second request during a run, taken when the run ends
    task automatic queued_run(input real offset, input logic [19:0] first_fail, input logic [19:0] second_fail);
        string side;

        side = offset < 0.0 ? "before" : "after";
        begin_scenario($sformatf("queued run, done rising %0.1f ns %s a tck edge", offset < 0.0 ? -offset : offset, side),
                       second_fail);
        shift_register(1'b1, INSTRUCTION_BIST_START, 4);
        request_run();
        take_request();
        expect_stage(STAGE_WAITING, 6);
        transition(TO_RUNNING, SKEW_TOGETHER);
        expect_stage(STAGE_RUNNING, 6);

        request_run();
        queued = 1'b1;
        expect_stage(STAGE_RUNNING, 6);

        finish_queued(offset, first_fail);
        expect_stage(STAGE_WAITING, 2);
        expect_stage(STAGE_WAITING, DRAIN_EDGES);
        transition(TO_RUNNING, SKEW_TOGETHER);
        expect_stage(STAGE_RUNNING, 6);
        transition(TO_DONE, SKEW_TOGETHER);
        expect_stage(STAGE_DONE, 6);
        expect_stage(STAGE_DONE, 6);
    endtask

    initial begin
        logic [19:0] fail_value;

        trst_n = 1'b1;
        tms = 1'b0;
        tdi = 1'b0;
        rst_n = 1'b0;
        bist_ack_async = 1'b0;
        bist_waiting_async = 1'b0;
        bist_running_async = 1'b0;
        bist_done_async = 1'b0;
        bist_fail_async = 20'd0;
        checking = 1'b0;
        #(2.0 * TCK_PERIOD_NS);
        rst_n = 1'b1;

        // runs
        fail_value = 20'h5AD6B;
        for (int start_skew = SKEW_TOGETHER; start_skew <= SKEW_RISE_FIRST; start_skew++) begin
            for (int end_skew = SKEW_TOGETHER; end_skew <= SKEW_RISE_FIRST; end_skew++) begin
                run_through(start_skew, end_skew, fail_value);
                fail_value = ~fail_value;
            end
        end

        // core resets
        for (int state = STAGE_WAITING; state <= STAGE_DONE; state++) begin
            foreach (RESET_WIDTHS_NS[index]) begin
                reset_in_state(state, RESET_WIDTHS_NS[index], 1'b0, 20'h10842);
                reset_in_state(state, RESET_WIDTHS_NS[index], 1'b1, 20'h10842);
            end
        end
        for (int to = TO_RUNNING; to <= TO_DONE; to++)
            for (int skew = SKEW_TOGETHER; skew <= SKEW_RISE_FIRST; skew++)
                for (int delay = 0; delay <= 3; delay++)
                    reset_in_transition(to, skew, delay, 20'hF0F0F);

        // runs with a request queued
        foreach (DONE_OFFSETS_NS[index])
            queued_run(DONE_OFFSETS_NS[index], 20'h0F0F0, 20'h36A5C);

        checking = 1'b0;
        if (failed_scenarios != 0) begin
            $display("TAP STATUS FAIL %0d of %0d scenarios, %0d captures checked", failed_scenarios, scenarios, checks);
            $fatal(1);
        end
        $display("TAP STATUS PASS %0d scenarios, %0d captures checked", scenarios, checks);
        $finish;
    end

endmodule
