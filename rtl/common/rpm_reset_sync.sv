// Reset synchronizer: asserts as soon as the raw reset is low, from the pin
// through both flops' asynchronous clears, and releases on the second rising
// edge of clk at which the raw reset is high.

module rpm_reset_sync (
  input  logic clk,
  input  logic rst_raw_n,
  output logic rst_n
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_raw_n) begin
    if (!rst_raw_n) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_n <= stage1;
    end
  end

endmodule
