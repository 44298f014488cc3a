// Synchronizer with late resolution

module tlbi_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  int unsigned late_percent = 50;
  int unsigned changes = 0;
  int unsigned late_changes = 0;
  logic        sampled = 1'b0;
  logic        late = 1'b0;
  logic        stage1;
  logic        stage2;

  // Seed the draws, the same seed in every instance. Verilator takes seed 0
  // as a request for a random seed, so 0 is refused.
  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("late_seed=%d", seed));
    void'($value$plusargs("late_percent=%d", late_percent));
    if (seed == 0)
      $fatal(1, "tlbi_sync model: +late_seed must not be 0");
    void'($urandom(seed));
  end

  // Resolve a change of the input late at random, so that the first stage
  // still holds the value sampled one edge before. A change that follows a
  // late one at the next edge is also taken late, so that none is lost.
  always_ff @(posedge clk) begin
    sampled <= async_in;
    if (!rst_n) begin
      late <= 1'b0;
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      if (async_in != sampled) begin
        changes++;
        if (late || $urandom_range(99, 0) < late_percent) begin
          late_changes++;
          late <= 1'b1;
          stage1 <= sampled;
        end else begin
          late <= 1'b0;
          stage1 <= async_in;
        end
      end else begin
        late <= 1'b0;
        stage1 <= async_in;
      end
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

  // Count the changes resolved late
  final
    $display("SYNC_LATE %m: %0d of %0d changes late", late_changes, changes);

endmodule
