// Skid station

module tlbi_station_skid #(
  parameter int WIDTH = 8,
  // With SPACED set, the output register is loaded only while it is empty, so words leave at most one every
  // second cycle, as SYNC completions must at the pins.
  parameter bit SPACED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_take;
  logic             out_free;
  logic             skid_next;

  assign in_take = in_valid & in_ready;
  assign out_free = SPACED ? ~out_valid : (out_ready | ~out_valid);

  // Park a word in the skid entry while the output stalls
  assign skid_next = ~out_free & (skid_valid | in_take);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready <= ~skid_next;
      skid_valid <= skid_next;
      if (out_free) begin
        out_valid <= skid_valid | in_take;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Load the output word whenever it is free, and the skid word whenever it
  // is empty. Only the valid flops decide what is passed on, so in_valid
  // stays off the data enables.
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
