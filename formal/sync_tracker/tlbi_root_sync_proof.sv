// SYNC tracker proof on the root

module tlbi_root_sync_proof
  import tlbi_pkg::*;
#(
  parameter int SLICE = 0
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   cmd_valid,
  input logic [CMD_W-1:0]       cmd_data,
  input logic                   cmd_done_ready,
  input logic [SLICES-1:0]      tree_credit,
  input logic [SLICES-1:0]      tree_sync_ack,
  input logic                   scan_en,
  input logic [SCAN_CHAINS-1:0] scan_in
);

  localparam int QUEUE_DEPTH = 12;
  localparam int SYNC_DEPTH = 16;
  localparam int SUM_W = 8;

  logic                   cmd_ready;
  logic                   cmd_done_valid;
  logic [SYNC_ID_W-1:0]   cmd_done_id;
  logic                   tree_valid;
  logic [SLICES-1:0]      tree_slice;
  logic [TREE_W-1:0]      tree_data;
  logic [15:0]            status_cmd_count;
  logic [15:0]            status_sync_count;
  logic [7:0]             status_buffer_level;
  logic [SCAN_CHAINS-1:0] scan_out;

  tlbi_root #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_root (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_done_valid(cmd_done_valid),
    .cmd_done_ready(cmd_done_ready),
    .cmd_done_id(cmd_done_id),
    .tree_valid(tree_valid),
    .tree_slice(tree_slice),
    .tree_data(tree_data),
    .tree_credit(tree_credit),
    .tree_sync_ack(tree_sync_ack),
    .status_cmd_count(status_cmd_count),
    .status_sync_count(status_sync_count),
    .status_buffer_level(status_buffer_level),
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

  // SYNCs sent to the slice and not yet acknowledged
  logic             sync_sent;
  logic [SUM_W-1:0] unanswered;

  assign sync_sent = tree_valid & tree_slice[SLICE] & tree_data[TREE_SYNC_BIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unanswered <= '0;
    end else begin
      unanswered <= unanswered + SUM_W'(sync_sent) - SUM_W'(tree_sync_ack[SLICE]);
    end
  end

  // Acknowledge each SYNC received at most once
  // The other slices' acknowledgements stay free, because the bound below needs only this slice's.
  always_comb begin
    if (rst_n & tree_sync_ack[SLICE]) begin
      assume (unanswered + SUM_W'(sync_sent) != '0);
    end
  end

  // Commands between the buffer read and the queue push
  logic [SUM_W-1:0] in_flight;

  assign in_flight = SUM_W'(u_root.read_valid) + SUM_W'(u_root.u_convert.decode_valid)
                   + SUM_W'(u_root.u_convert.range_valid) + SUM_W'(u_root.u_convert.message_valid);

  // Order queue of the tracker
  logic [SYNC_DEPTH-1:0] order_read_select;
  logic [SYNC_DEPTH-1:0] order_write_select;
  logic [SUM_W-1:0]      order_count;
  logic [SYNC_DEPTH-1:0] order_write_expected;

  assign order_read_select = u_root.u_sync_tracker.u_order.read_select;
  assign order_write_select = u_root.u_sync_tracker.u_order.write_select;
  assign order_count = SUM_W'(u_root.u_sync_tracker.u_order.count);

  // Expect the write pointer count entries past the read pointer
  for (genvar entry = 0; entry < SYNC_DEPTH; entry++) begin : g_order_entry
    logic [SYNC_DEPTH-1:0] write_match;

    for (genvar read = 0; read < SYNC_DEPTH; read++) begin : g_read
      localparam int OFFSET = (entry - read + SYNC_DEPTH) % SYNC_DEPTH;

      assign write_match[read] = order_read_select[read]
                               & ((order_count == SUM_W'(OFFSET)) | ((OFFSET == 0) & (order_count == SUM_W'(SYNC_DEPTH))));
    end

    assign order_write_expected[entry] = |write_match;
  end

  // Slice queue
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [SUM_W-1:0]       count;
  logic [QUEUE_DEPTH-1:0] write_expected;
  logic [QUEUE_DEPTH-1:0] held_sync;
  logic [SUM_W-1:0]       queued_syncs;

  assign read_select = u_root.g_queue[SLICE].u_queue.read_select;
  assign write_select = u_root.g_queue[SLICE].u_queue.write_select;
  assign count = SUM_W'(u_root.g_queue[SLICE].u_queue.count);

  // Mark the SYNCs between the read and write pointers
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic [QUEUE_DEPTH-1:0] held_match;
    logic [QUEUE_DEPTH-1:0] write_match;

    for (genvar read = 0; read < QUEUE_DEPTH; read++) begin : g_read
      localparam int OFFSET = (entry - read + QUEUE_DEPTH) % QUEUE_DEPTH;

      assign held_match[read] = read_select[read] & (count > SUM_W'(OFFSET));
      assign write_match[read] = read_select[read]
                               & ((count == SUM_W'(OFFSET)) | ((OFFSET == 0) & (count == SUM_W'(QUEUE_DEPTH))));
    end

    assign held_sync[entry] = (|held_match) & u_root.g_queue[SLICE].u_queue.g_entry[entry].word[TREE_SYNC_BIT];
    assign write_expected[entry] = |write_match;
  end

  always_comb begin
    queued_syncs = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queued_syncs = queued_syncs + SUM_W'(held_sync[entry]);
    end
  end

  // Acknowledgements not yet matched to a completion
  logic [SUM_W-1:0] ack_count;
  logic [SUM_W-1:0] ack_registered;

  assign ack_count = SUM_W'(u_root.u_sync_tracker.ack_count[SLICE]);
  assign ack_registered = SUM_W'(u_root.tree_sync_ack_q[SLICE]);

  // Invariants
  always_comb begin
    if (reset_seen) begin
      // Tree output register
      assert ((tree_slice & (tree_slice - 1'b1)) == '0);
      assert (tree_valid == (tree_slice != '0));

      // Order queue and its reservations
      assert ((order_read_select != '0) && ((order_read_select & (order_read_select - 1'b1)) == '0));
      assert (order_write_select == order_write_expected);
      assert (order_count <= SUM_W'(SYNC_DEPTH));
      assert (SUM_W'(u_root.u_sync_tracker.reserved) == order_count + in_flight);
      assert (SUM_W'(u_root.u_sync_tracker.reserved) <= SUM_W'(SYNC_DEPTH));

      // Slice queue and its reservations
      assert ((read_select != '0) && ((read_select & (read_select - 1'b1)) == '0));
      assert (write_select == write_expected);
      assert (count <= SUM_W'(QUEUE_DEPTH));
      assert (SUM_W'(u_root.queue_reserved[SLICE]) == count + in_flight);
      assert (SUM_W'(u_root.queue_reserved[SLICE]) <= SUM_W'(QUEUE_DEPTH));

      // Every outstanding SYNC is queued, on the tree, at the slice or acknowledged
      assert (unanswered <= SUM_W'(SYNC_DEPTH));
      assert (order_count == ack_count + ack_registered + unanswered + SUM_W'(sync_sent) + queued_syncs);
      assert (ack_count <= order_count);

      // Every slice acknowledged only while a SYNC is outstanding
      assert (!(&u_root.u_sync_tracker.acked) | u_root.u_sync_tracker.pending);
    end
  end

  // Show that the assumptions still let a SYNC complete
  always_comb begin
    if (reset_seen) begin
      cover (&u_root.u_sync_tracker.acked);
      cover (u_root.u_sync_tracker.complete & (order_count == SUM_W'(1)));
    end
  end

endmodule
