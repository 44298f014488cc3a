// Slice SYNC acknowledgement proof

module tlbi_slice_sync_ack_proof
  import tlbi_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   lookup_req_valid,
  input logic [REQ_W-1:0]       lookup_req_data,
  input logic                   lookup_resp_ready,
  input logic                   fill_valid,
  input logic [FILL_W-1:0]      fill_data,
  input logic                   tree_valid,
  input logic [TREE_W-1:0]      tree_data,
  input logic [3:0]             config_discard_limit,
  input logic [7:0]             config_hold_timeout,
  input logic                   scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  localparam int DEPTH = TREE_CREDITS;
  localparam int SUM_W = 8;

  logic                   lookup_req_ready;
  logic                   lookup_resp_valid;
  logic [RESP_W-1:0]      lookup_resp_data;
  logic                   fill_ready;
  logic                   tree_credit;
  logic                   tree_sync_ack;
  logic [15:0]            status_fill_count;
  logic [15:0]            status_discard_count;
  logic                   status_busy;
  logic                   status_hold;
  logic [SCAN_CHAINS-1:0] scan_out;

  tlbi_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_ready(lookup_req_ready),
    .lookup_req_data(lookup_req_data),
    .lookup_resp_valid(lookup_resp_valid),
    .lookup_resp_ready(lookup_resp_ready),
    .lookup_resp_data(lookup_resp_data),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .tree_valid(tree_valid),
    .tree_data(tree_data),
    .tree_credit(tree_credit),
    .tree_sync_ack(tree_sync_ack),
    .config_discard_limit(config_discard_limit),
    .config_hold_timeout(config_hold_timeout),
    .status_fill_count(status_fill_count),
    .status_discard_count(status_discard_count),
    .status_busy(status_busy),
    .status_hold(status_hold),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Check from the first reset edge on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Functional mode
  always_comb begin
    assume (!scan_en);
  end

  // Messages sent to the slice whose credit has not yet returned
  logic [SUM_W-1:0] credits_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + SUM_W'(tree_valid) - SUM_W'(tree_credit);
    end
  end

  // Send a message only against a free credit
  // The root sees each credit later than the slice returns it, so its own count never allows more.
  always_comb begin
    if (rst_n & tree_valid) begin
      assume (credits_used < SUM_W'(DEPTH));
    end
  end

  // SYNCs received and not yet acknowledged
  logic             sync_received;
  logic [SUM_W-1:0] unanswered;

  assign sync_received = tree_valid & tree_data[TREE_SYNC_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unanswered <= '0;
    end else begin
      unanswered <= unanswered + SUM_W'(sync_received) - SUM_W'(tree_sync_ack);
    end
  end

  // Walker and message FIFO state
  logic                 message_valid;
  logic                 message_sync;
  logic                 sync_pending;
  logic [2:0]           read_pointer;
  logic [2:0]           write_pointer;
  logic [SUM_W-1:0]     count;
  logic                 empty;
  logic                 head_sync;
  logic [DEPTH-1:0]     stored_sync;
  logic [DEPTH-1:0]     held_sync;
  logic [SUM_W-1:0]     queued_syncs;

  assign message_valid = u_slice.u_walker.message_valid;
  assign message_sync = u_slice.u_walker.message_data[TREE_SYNC_BIT];
  assign sync_pending = u_slice.u_walker.sync_pending;
  assign read_pointer = u_slice.u_walker.u_fifo.read_pointer;
  assign write_pointer = u_slice.u_walker.u_fifo.write_pointer;
  assign count = SUM_W'(u_slice.u_walker.u_fifo.count);
  assign empty = u_slice.u_walker.u_fifo.empty;
  assign head_sync = u_slice.u_walker.u_fifo.head_sync;

  // Mark the SYNCs between the read and write pointers
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [2:0] offset;

    assign offset = 3'(entry) - read_pointer;
    assign stored_sync[entry] = u_slice.u_walker.u_fifo.gen_entry[entry].stored[TREE_SYNC_BIT];
    assign held_sync[entry] = stored_sync[entry] & (count > SUM_W'(offset));
  end

  always_comb begin
    queued_syncs = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      queued_syncs = queued_syncs + SUM_W'(held_sync[entry]);
    end
  end

  // Invariants
  always_comb begin
    if (reset_seen) begin
      // Message FIFO within its credits
      assert (credits_used == SUM_W'(message_valid) + count + SUM_W'(tree_credit));
      assert (credits_used <= SUM_W'(DEPTH));
      assert (empty == (count == '0));
      assert (write_pointer == read_pointer + count[2:0]);
      assert (empty | (head_sync == stored_sync[read_pointer]));

      // Return a credit only for a message received
      if (rst_n & tree_credit) begin
        assert (credits_used + SUM_W'(tree_valid) != '0);
      end

      // Every SYNC received is registered, queued, pending or acknowledged
      assert (!(sync_pending & tree_sync_ack));
      assert (unanswered == SUM_W'(message_valid & message_sync) + queued_syncs
                          + SUM_W'(sync_pending) + SUM_W'(tree_sync_ack));
      assert (unanswered <= SUM_W'(DEPTH + 1));

      // Acknowledge each SYNC received at most once
      if (rst_n & tree_sync_ack) begin
        assert (unanswered + SUM_W'(sync_received) != '0);
      end
    end
  end

  // Show that SYNCs are acknowledged, also with every credit in use
  always_comb begin
    if (reset_seen) begin
      cover (rst_n & tree_sync_ack & (unanswered == SUM_W'(1)));
      cover (rst_n & tree_sync_ack & (unanswered == SUM_W'(DEPTH + 1)));
    end
  end

endmodule
