`timescale 1ns / 1ps

module stx_top_bist_final_tb;

    localparam logic [31:0] IDCODE_VALUE = 32'h1057_1001;
    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BIST_START = 4'b1000;
    localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

    localparam int BIST_WAITING = 0;
    localparam int BIST_RUNNING = 1;
    localparam int BIST_DONE = 2;
    localparam int BIST_REFUSED = 3;
    localparam int STATUS_POLLS = 200;
    localparam real TIME_LIMIT_NS = 500000.0;

    logic clk;
    logic rst_n;
    logic disp_valid;
    logic disp_ready;
    logic [127:0] disp_data;
    logic stx_valid;
    logic stx_ready;
    logic [63:0] stx_data;
    logic pclk;
    logic presetn;
    logic [11:0] apb_paddr;
    logic apb_psel;
    logic apb_penable;
    logic apb_pwrite;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic apb_pready;
    logic apb_pslverr;
    logic tck;
    logic trst_n;
    logic jtag_tms;
    logic jtag_tdi;
    logic jtag_tdo;
    logic scan_en;
    logic scan_mode;
    logic [17:0] scan_in;
    logic [17:0] scan_out;

    stx_top dut (
        .clk(clk),
        .rst_n(rst_n),
        .disp_valid(disp_valid),
        .disp_ready(disp_ready),
        .disp_data(disp_data),
        .stx_valid(stx_valid),
        .stx_ready(stx_ready),
        .stx_data(stx_data),
        .pclk(pclk),
        .presetn(presetn),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .tck(tck),
        .trst_n(trst_n),
        .jtag_tms(jtag_tms),
        .jtag_tdi(jtag_tdi),
        .jtag_tdo(jtag_tdo),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    initial begin
        clk = 1'b0;
        forever #4.348 clk = ~clk;
    end

    initial begin
        pclk = 1'b0;
        #3.1;
        forever #10.0 pclk = ~pclk;
    end

    initial begin
        tck = 1'b0;
        #7.3;
        forever #25.0 tck = ~tck;
    end

    task automatic fail(input string reason);
        $display("BIST-FINAL FAIL %s", reason);
        $finish;
    endtask

    // jtag driver, inputs changed on the falling edge of tck
    `include "stx_jtag_tasks.svh"

    // the run
    logic [19:0] expected_fail;
    logic [31:0] captured;
    logic [23:0] status;
    int polls;
    bit seen_running;

    initial begin
        $timeformat(-9, 1, " ns", 1);
        expected_fail = 20'h0;
        void'($value$plusargs("expect_fail=%h", expected_fail));

        rst_n = 1'b1;
        presetn = 1'b1;
        trst_n = 1'b1;
        disp_valid = 1'b0;
        disp_data = 128'h0;
        stx_ready = 1'b1;
        apb_paddr = 12'h0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'h0;
        jtag_tms = 1'b1;
        jtag_tdi = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 18'h0;

        // The resets start released so that the reset synchronizers fill with
        // ones, and a flop behind a closed clock gate is then cleared by the
        // falling edge of its reset.
        repeat (12)
            @(negedge clk);
        rst_n = 1'b0;
        presetn = 1'b0;
        trst_n = 1'b0;
        repeat (6)
            @(negedge pclk);
        presetn = 1'b1;
        @(negedge tck);
        trst_n = 1'b1;
        jtag_move(1'b0);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (400)
            @(negedge clk);

        // idcode from Test-Logic-Reset
        jtag_dr_scan(32, 32'h0, captured);
        if (captured !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads %08h, expected %08h", captured, IDCODE_VALUE));

        // no result before the request
        jtag_ir_scan(IR_BIST_STATUS);
        jtag_dr_scan(24, 32'h0, captured);
        status = captured[23:0];
        if (status !== 24'h0)
            fail($sformatf("BIST_STATUS %06h before the request", status));

        // request and poll
        jtag_ir_scan(IR_BIST_START);
        jtag_dr_scan(1, 32'h1, captured);
        $display("bist-final: BIST requested at %t", $realtime);
        jtag_ir_scan(IR_BIST_STATUS);
        seen_running = 1'b0;
        polls = 0;
        do begin
            jtag_dr_scan(24, 32'h0, captured);
            status = captured[23:0];
            polls++;
            if ($isunknown(status))
                fail($sformatf("BIST_STATUS %06h has unknown bits", status));
            if (status[BIST_REFUSED])
                fail($sformatf("BIST refused, status %06h", status));
            if (status[BIST_RUNNING])
                seen_running = 1'b1;
            if (polls > STATUS_POLLS)
                fail($sformatf("BIST not done after %0d status reads, status %06h", polls, status));
        end while (!status[BIST_DONE]);
        $display("bist-final: BIST done at %t after %0d status reads", $realtime, polls);

        // result
        for (int e = 0; e < 4; e++)
            for (int m = 0; m < 5; m++)
                if (status[4 + 5 * e + m])
                    $display("bist-final: fail bit %0d, engine %0d macro %0d", 4 + 5 * e + m, e, m);
        if (!seen_running)
            fail($sformatf("BIST_STATUS never showed running, status %06h", status));
        if (status[1:0] !== 2'b00)
            fail($sformatf("BIST done with waiting or running still set, status %06h", status));
        if (status[23:4] !== expected_fail)
            fail($sformatf("BIST_STATUS %06h, fail bits %05h, expected %05h", status, status[23:4], expected_fail));
        $display("bist-final: BIST_STATUS %06h, fail bits %05h as expected", status, status[23:4]);
        $display("BIST-FINAL PASS");
        $finish;
    end

    // watchdog
    initial begin
        #(TIME_LIMIT_NS);
        fail($sformatf("time limit of %0.0f ns reached", TIME_LIMIT_NS));
    end

endmodule
