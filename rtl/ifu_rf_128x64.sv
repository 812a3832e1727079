// ----------------------------------------------------------------------------
// ifu_rf_128x64.sv : 128x64 1R1W register file wrapper
// ----------------------------------------------------------------------------

module ifu_rf_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // The write clock runs only in a cycle that writes, or in scan. The
  // macro's clock pin charges about 2.42 mW at 900 MHz (its Liberty view),
  // and the workload writes rarely, so the gate takes that current out of
  // the supply next to the macro. The read clock stays free, since the read
  // enable holds f0_valid, which is high in every cycle.
  logic write_clk;

  ifu_clkgate write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 macro (
    .rclk      (clk),
    .wclk      (write_clk),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
