// Synchronizer model

module pae_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sample;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    sync_sample u_sample (
      .clk      (clk),
      .async_in (async_in[b]),
      .sample   (sample[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
    end else begin
      stage1 <= sample;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
