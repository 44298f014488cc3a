// SYNC acknowledgement proof on the top

module tlbi_top_sync_ack_proof
  import tlbi_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic                 hclk,
  input logic                 hresetn,
  input logic                 ref_clk,
  input logic                 ref_rst_n,
  input logic                 cmd_valid,
  input logic [CMD_W-1:0]     cmd_data,
  input logic                 cmd_done_ready,
  input logic                 fill_valid,
  input logic [1:0]           fill_slice,
  input logic [FILL_W-1:0]    fill_data,
  input logic                 lookup0_req_valid,
  input logic [REQ_W-1:0]     lookup0_req_data,
  input logic                 lookup0_resp_ready,
  input logic                 lookup1_req_valid,
  input logic [REQ_W-1:0]     lookup1_req_data,
  input logic                 lookup1_resp_ready,
  input logic                 lookup2_req_valid,
  input logic [REQ_W-1:0]     lookup2_req_data,
  input logic                 lookup2_resp_ready,
  input logic                 lookup3_req_valid,
  input logic [REQ_W-1:0]     lookup3_req_data,
  input logic                 lookup3_resp_ready,
  input logic                 hsel,
  input logic [31:0]          haddr,
  input logic [1:0]           htrans,
  input logic                 hwrite,
  input logic [2:0]           hsize,
  input logic [2:0]           hburst,
  input logic [3:0]           hprot,
  input logic [31:0]          hwdata,
  input logic                 hready,
  input logic                 scan_en,
  input logic                 test_mode,
  input logic [12:0]          scan_in
);

  logic                 cmd_ready;
  logic                 cmd_done_valid;
  logic [SYNC_ID_W-1:0] cmd_done_id;
  logic                 fill_ready;
  logic                 lookup0_req_ready;
  logic                 lookup0_resp_valid;
  logic [RESP_W-1:0]    lookup0_resp_data;
  logic                 lookup1_req_ready;
  logic                 lookup1_resp_valid;
  logic [RESP_W-1:0]    lookup1_resp_data;
  logic                 lookup2_req_ready;
  logic                 lookup2_resp_valid;
  logic [RESP_W-1:0]    lookup2_resp_data;
  logic                 lookup3_req_ready;
  logic                 lookup3_resp_valid;
  logic [RESP_W-1:0]    lookup3_resp_data;
  logic                 hreadyout;
  logic                 hresp;
  logic [31:0]          hrdata;
  logic [12:0]          scan_out;

  tlbi_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_done_valid(cmd_done_valid),
    .cmd_done_ready(cmd_done_ready),
    .cmd_done_id(cmd_done_id),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slice(fill_slice),
    .fill_data(fill_data),
    .lookup0_req_valid(lookup0_req_valid),
    .lookup0_req_ready(lookup0_req_ready),
    .lookup0_req_data(lookup0_req_data),
    .lookup0_resp_valid(lookup0_resp_valid),
    .lookup0_resp_ready(lookup0_resp_ready),
    .lookup0_resp_data(lookup0_resp_data),
    .lookup1_req_valid(lookup1_req_valid),
    .lookup1_req_ready(lookup1_req_ready),
    .lookup1_req_data(lookup1_req_data),
    .lookup1_resp_valid(lookup1_resp_valid),
    .lookup1_resp_ready(lookup1_resp_ready),
    .lookup1_resp_data(lookup1_resp_data),
    .lookup2_req_valid(lookup2_req_valid),
    .lookup2_req_ready(lookup2_req_ready),
    .lookup2_req_data(lookup2_req_data),
    .lookup2_resp_valid(lookup2_resp_valid),
    .lookup2_resp_ready(lookup2_resp_ready),
    .lookup2_resp_data(lookup2_resp_data),
    .lookup3_req_valid(lookup3_req_valid),
    .lookup3_req_ready(lookup3_req_ready),
    .lookup3_req_data(lookup3_req_data),
    .lookup3_resp_valid(lookup3_resp_valid),
    .lookup3_resp_ready(lookup3_resp_ready),
    .lookup3_resp_data(lookup3_resp_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Functional mode
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
  end

  // Check from the first reset edge after the first clock edge, when the root and the stations share one reset
  logic clocked = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    if (clocked & !u_top.root_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Partition ports of the tree
  logic                          root_reset_n;
  logic [SLICES-1:0]             slice_reset_n;
  logic                          root_valid;
  logic [SLICES-1:0]             root_slice;
  logic [TREE_W-1:0]             root_data;
  logic [SLICES-1:0]             root_sync_ack;
  logic [SLICES-1:0]             slice_valid;
  logic [SLICES-1:0][TREE_W-1:0] slice_data;
  logic [SLICES-1:0]             slice_sync_ack;

  assign root_reset_n = u_top.root_reset_n;
  assign slice_reset_n = u_top.slice_reset_n;
  assign root_valid = u_top.root_tree_valid;
  assign root_slice = u_top.root_tree_slice;
  assign root_data = u_top.root_tree_data;
  assign root_sync_ack = u_top.root_tree_sync_ack;
  assign slice_valid = u_top.slice_tree_valid;
  assign slice_data = u_top.slice_tree_data;
  assign slice_sync_ack = u_top.slice_tree_sync_ack;

  localparam int DEPTH = TREE_CREDITS;
  localparam int SUM_W = 8;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    // SYNCs not yet acknowledged, at the root's ports and at the slice's
    logic             sync_sent;
    logic [SUM_W-1:0] unanswered;
    logic             sync_received;
    logic [SUM_W-1:0] slice_unanswered;

    assign sync_sent = root_valid & root_slice[slice] & root_data[TREE_SYNC_BIT];
    assign sync_received = slice_valid[slice] & slice_data[slice][TREE_SYNC_BIT];

    always_ff @(posedge clk) begin
      if (!root_reset_n) begin
        unanswered <= '0;
      end else begin
        unanswered <= unanswered + SUM_W'(sync_sent) - SUM_W'(root_sync_ack[slice]);
      end
    end

    always_ff @(posedge clk) begin
      if (!slice_reset_n[slice]) begin
        slice_unanswered <= '0;
      end else begin
        slice_unanswered <= slice_unanswered + SUM_W'(sync_received) - SUM_W'(slice_sync_ack[slice]);
      end
    end

    // Take the slice proof's result from the slice's own first reset edge on
    // Take the bound as well, because without it the free root can send enough SYNCs to wrap the counts.
    logic slice_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!slice_reset_n[slice]) begin
        slice_reset_seen <= 1'b1;
      end
    end

    always_comb begin
      if (slice_reset_seen) begin
        assume (slice_unanswered <= SUM_W'(DEPTH + 1));
        if (slice_reset_n[slice] & slice_sync_ack[slice]) begin
          assume (slice_unanswered + SUM_W'(sync_received) != '0);
        end
      end
    end

    // Invariants
    always_comb begin
      // Same reset cycles as the root
      if (clocked) begin
        assert (slice_reset_n[slice] == root_reset_n);
      end
      assert (!reset_seen | clocked);
      assert (!reset_seen | slice_reset_seen);

      if (reset_seen) begin
        // SYNCs unanswered at the root are unanswered at the slice or held in the station
        assert (unanswered == slice_unanswered + SUM_W'(sync_received) + SUM_W'(root_sync_ack[slice]));

        // Acknowledge each SYNC received at most once, at the root's ports
        if (root_reset_n & root_sync_ack[slice]) begin
          assert (unanswered + SUM_W'(sync_sent) != '0);
        end
      end
    end

    // Show an acknowledgement reaching the root for one SYNC and for the most that the slice holds
    always_comb begin
      if (reset_seen) begin
        cover (root_reset_n & root_sync_ack[slice] & (unanswered == SUM_W'(1)));
        cover (root_reset_n & root_sync_ack[slice] & (unanswered == SUM_W'(DEPTH + 1)));
      end
    end
  end

endmodule
