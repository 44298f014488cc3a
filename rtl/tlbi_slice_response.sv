// Slice lookup response register and skid buffer

module tlbi_slice_response
  import tlbi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            result_valid,
  input  logic [RESP_ID_LSB+REQ_ID_W-1:0] result,
  output logic                            lookup_resp_valid,
  input  logic                            lookup_resp_ready,
  output logic [RESP_W-1:0]               lookup_resp_data,
  output logic                            response_taken,
  output logic                            response_leaving
);

  localparam int RESULT_W = RESP_ID_LSB + REQ_ID_W;
  // The output register and three skid entries hold the four responses that the lookup's grant allows
  localparam int SKID_DEPTH = 3;

  logic [SKID_DEPTH-1:0][RESULT_W-1:0] skid;
  logic [1:0]            skid_write;
  logic [1:0]            skid_read;
  logic [2:0]            skid_count;
  logic                  skid_empty;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  output_load;
  logic [RESULT_W-1:0]   output_data;

  // Refill the output register when it is empty or being taken. The ready
  // input drives this load directly, because a registered ready would halve
  // the response rate.
  assign skid_empty = skid_count == 3'd0;
  assign output_load = ~lookup_resp_valid | lookup_resp_ready;
  assign skid_push = result_valid & (~skid_empty | ~output_load);
  assign skid_pop = output_load & ~skid_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_resp_valid <= 1'b0;
      skid_write <= 2'd0;
      skid_read <= 2'd0;
      skid_count <= 3'd0;
      response_taken <= 1'b0;
    end else begin
      if (output_load) begin
        lookup_resp_valid <= ~skid_empty | result_valid;
      end
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
      skid_count <= skid_count + {2'b00, skid_push} - {2'b00, skid_pop};
      response_taken <= response_leaving;
    end
  end

  // Free a response's place in the lookup count in the cycle the port takes it
  assign response_leaving = lookup_resp_valid & lookup_resp_ready;

  // Write every result into the free tail entry, which only a push keeps
  always_ff @(posedge clk) begin
    if (result_valid) begin
      skid[skid_write] <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      output_data <= skid[skid_read];
    end else if (output_load & result_valid) begin
      output_data <= result;
    end
  end

  assign lookup_resp_data = {{(RESP_W-RESULT_W){1'b0}}, output_data};

endmodule
