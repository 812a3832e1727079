// ----------------------------------------------------------------------------
// ifu_rstsync.sv : reset synchronizer and registered domain reset
// ----------------------------------------------------------------------------

module ifu_rstsync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  // The only asynchronous-reset flops of the unit, mapped to DFFASRHQNx1.
  // Stage one is preset and stage two cleared, so that each cell's QN output
  // drives the next stage directly, with no inverter between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= ~stage1;
    end
  end

  // Stage two changes as soon as rst_n falls, at any point of the cycle, so
  // stage three may go metastable on it and stage four gives it a cycle to
  // settle. Both edges of the domain reset then come from a plain flop.
  always_ff @(posedge clk) begin
    stage3 <= ~stage2;
    stage4 <= stage3;
  end

  assign reset = stage4;

endmodule
