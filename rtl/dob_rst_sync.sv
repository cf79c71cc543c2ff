// ----------------------------------------------------------------------------
// dob_rst_sync.sv
// Reset synchronizer, asynchronous assert, synchronous release
// ----------------------------------------------------------------------------

module dob_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_stage1;
  logic rst_stage2;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      rst_stage1 <= 1'b0;
      rst_stage2 <= 1'b0;
    end else begin
      rst_stage1 <= 1'b1;
      rst_stage2 <= rst_stage1;
    end
  end

  // Scan drives every reset pin straight from the port
  assign rst_sync_n = test_mode ? rst_async_n : rst_stage2;

endmodule
