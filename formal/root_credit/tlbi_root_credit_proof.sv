// Root credit proof

module tlbi_root_credit_proof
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

  // Messages sent to the slice whose credit has not yet returned
  logic             sent;
  logic [SUM_W-1:0] outstanding;

  assign sent = tree_valid & tree_slice[SLICE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + SUM_W'(sent) - SUM_W'(tree_credit[SLICE]);
    end
  end

  // Return a credit only for a message sent
  // The other slices' credits stay free, because the bound below needs only this slice's.
  always_comb begin
    if (rst_n & tree_credit[SLICE]) begin
      assume (outstanding + SUM_W'(sent) != '0);
    end
  end

  // Sender's credit count and the credit in the return register
  logic [SUM_W-1:0] credit;
  logic [SUM_W-1:0] returned;

  assign credit = SUM_W'(u_root.u_sender.credit[SLICE]);
  assign returned = SUM_W'(u_root.tree_credit_q[SLICE]);

  // Invariants
  always_comb begin
    if (reset_seen) begin
      // Every credit is held, on its way back or spent on a message
      assert (credit + returned + outstanding + SUM_W'(sent) == SUM_W'(TREE_CREDITS));
      assert (credit <= SUM_W'(TREE_CREDITS));

      // Send only against a free credit
      assert (outstanding + SUM_W'(sent) <= SUM_W'(TREE_CREDITS));
    end
  end

  // Show every credit in use, a credit returned then, and a ninth message on a returned credit
  logic             full_before = 1'b0;
  logic [SUM_W-1:0] sent_total;

  always_ff @(posedge clk) begin
    full_before <= rst_n & (outstanding + SUM_W'(sent) == SUM_W'(TREE_CREDITS));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_total <= '0;
    end else if (sent && (sent_total != '1)) begin
      sent_total <= sent_total + 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      cover (rst_n & (outstanding + SUM_W'(sent) == SUM_W'(TREE_CREDITS)));
      cover (rst_n & full_before & tree_credit[SLICE]);
      cover (rst_n & sent & (sent_total == SUM_W'(TREE_CREDITS)));
    end
  end

endmodule
