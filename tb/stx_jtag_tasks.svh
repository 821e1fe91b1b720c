// JTAG driver tasks shared by the top's testbenches, included inside a module that declares tck,
// jtag_tms, jtag_tdi and jtag_tdo and a task fail(string). Inputs change on the falling edge of
// tck. The instruction register's capture value is compared with !==, so an unknown bit fails.
task automatic jtag_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
endtask

task automatic jtag_move(input bit tms);
    bit tdo;

    jtag_step(tms, 1'b0, tdo);
endtask

task automatic jtag_shift(input int width, input logic [31:0] data, output logic [31:0] captured);
    bit tdo;

    captured = 32'h0;
    for (int i = 0; i < width; i++) begin
        jtag_step(i == width - 1, data[i], tdo);
        captured[i] = tdo;
    end
endtask

task automatic jtag_ir_scan(input logic [3:0] instruction);
    logic [31:0] captured;

    jtag_move(1'b1);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    jtag_shift(4, {28'h0, instruction}, captured);
    jtag_move(1'b1);
    jtag_move(1'b0);
    if (captured[3:0] !== 4'b0001)
        fail($sformatf("instruction register captured %04b, expected 0001", captured[3:0]));
endtask

task automatic jtag_dr_scan(input int width, input logic [31:0] data, output logic [31:0] captured);
    jtag_move(1'b1);
    jtag_move(1'b0);
    jtag_move(1'b0);
    jtag_shift(width, data, captured);
    jtag_move(1'b1);
    jtag_move(1'b0);
endtask
