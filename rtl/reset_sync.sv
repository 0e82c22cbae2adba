// Reset synchronizer, asserted at once and released on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;  // first stage, feeds only the second

  // These are the only asynchronous-reset flops of the block. They stay out
  // of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_out <= meta;
    end
  end

endmodule
