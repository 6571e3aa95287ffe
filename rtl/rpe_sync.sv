// Two-stage synchronizer

module rpe_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The constraints find the first stage by its name
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  // Sample the foreign signal, then let it settle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= '0;
      sync_q <= '0;
    end else begin
      meta_q <= data_in;
      sync_q <= meta_q;
    end
  end

  assign data_out = sync_q;

endmodule
