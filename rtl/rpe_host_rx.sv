// Host stream receiver

module rpe_host_rx (
  input  logic        clk,
  input  logic        rst_n,

  // Host stream
  input  logic [31:0] host_tdata,
  input  logic        host_tvalid,
  input  logic        host_tlast,
  output logic        host_tready,

  // Host FIFO write side
  output logic        fifo_write,
  output logic [32:0] fifo_data,
  input  logic [4:0]  fifo_level
);

  logic       accept;
  logic [5:0] level_ahead;

  assign accept = host_tvalid && host_tready;

  // Register the port, then write the word a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= accept;
      fifo_data  <= {host_tlast, host_tdata};
    end
  end

  // Count the words already on their way into the FIFO
  assign level_ahead = 6'(fifo_level) + 6'(fifo_write) + 6'(accept);

  // Offer a place only when the word taken next cycle still fits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tready <= 1'b0;
    end else begin
      host_tready <= (level_ahead < 6'd16);
    end
  end

endmodule
