module hai_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // plain synchronizer, because no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst = ~second_stage;

endmodule
