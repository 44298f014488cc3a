// Slice partition

module tlbi_slice
  import tlbi_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lookup_req_valid,
  output logic                   lookup_req_ready,
  input  logic [REQ_W-1:0]       lookup_req_data,
  output logic                   lookup_resp_valid,
  input  logic                   lookup_resp_ready,
  output logic [RESP_W-1:0]      lookup_resp_data,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [FILL_W-1:0]      fill_data,

  input  logic                   tree_valid,
  input  logic [TREE_W-1:0]      tree_data,
  output logic                   tree_credit,
  output logic                   tree_sync_ack,

  input  logic [3:0]             config_discard_limit,
  input  logic [7:0]             config_hold_timeout,
  output logic [15:0]            status_fill_count,
  output logic [15:0]            status_discard_count,
  output logic                   status_busy,
  output logic                   status_hold,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic                  slot_walk;
  logic                  slot_fill;
  logic                  slot_lookup;
  logic                  lookup_slot_next;
  logic                  walk_request_next;
  logic                  fill_request_next;
  logic                  lookup_waiting_next;
  logic                  lookup_credit_next;

  logic                  request_issue;
  logic [SET_W-1:0]      request_set;
  logic [SET_W-1:0]      compare_set;
  logic [WAYS-1:0]       lookup_valid;
  logic                  hit_update;
  logic [SET_W-1:0]      hit_set;
  logic [WAYS-1:0]       hit_way;
  logic                  result_valid;
  logic [RESP_ID_LSB+REQ_ID_W-1:0] result;
  logic                  response_taken;
  logic                  response_leaving;
  logic [2:0]            outstanding_next;
  logic [2:0]            held_next;

  logic [SET_W-1:0]      walk_set;
  logic [WAYS-1:0]       clear_way;
  logic [SET_W-1:0]      clear_set;
  logic                  clear_all;
  logic [GEN_W-1:0]      generation;
  logic                  take_invalidate;

  logic [SET_W-1:0]      fill_read_set;
  logic [SET_W-1:0]      fill_set;
  logic [63:0]           fill_tag_word;
  logic [63:0]           fill_data_word;
  logic [WAYS-1:0]       fill_entry_valid;
  logic [2:0]            fill_entry_plru;
  logic [WAYS-1:0]       fill_write_way;

  logic [SET_W-1:0]      array_address;
  logic [WAYS-1:0]       tag_enable;
  logic [WAYS-1:0]       data_enable;
  logic [WAYS-1:0][63:0] tag_read;
  logic [WAYS-1:0][63:0] data_read;

  // Chains are stitched after placement
  assign scan_out = '0;

  tlbi_slice_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .walk_request_next(walk_request_next),
    .fill_request_next(fill_request_next),
    .lookup_waiting_next(lookup_waiting_next),
    .lookup_credit_next(lookup_credit_next),
    .lookup_slot_next(lookup_slot_next),
    .slot_walk(slot_walk),
    .slot_fill(slot_fill),
    .slot_lookup(slot_lookup)
  );

  tlbi_slice_lookup u_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_req_valid(lookup_req_valid),
    .lookup_req_ready(lookup_req_ready),
    .lookup_req_data(lookup_req_data),
    .slot_lookup(slot_lookup),
    .lookup_slot_next(lookup_slot_next),
    .lookup_waiting_next(lookup_waiting_next),
    .lookup_credit_next(lookup_credit_next),
    .request_issue(request_issue),
    .request_set(request_set),
    .tag_read(tag_read),
    .data_read(data_read),
    .compare_set(compare_set),
    .entry_valid(lookup_valid),
    .generation(generation),
    .hit_update(hit_update),
    .hit_set(hit_set),
    .hit_way(hit_way),
    .result_valid(result_valid),
    .result(result),
    .response_leaving(response_leaving),
    .outstanding_next(outstanding_next),
    .held_next(held_next)
  );

  tlbi_slice_response u_response (
    .clk(clk),
    .rst_n(rst_n),
    .result_valid(result_valid),
    .result(result),
    .lookup_resp_valid(lookup_resp_valid),
    .lookup_resp_ready(lookup_resp_ready),
    .lookup_resp_data(lookup_resp_data),
    .response_taken(response_taken),
    .response_leaving(response_leaving)
  );

  tlbi_slice_walker u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tree_valid(tree_valid),
    .tree_data(tree_data),
    .tree_credit(tree_credit),
    .tree_sync_ack(tree_sync_ack),
    .hold(status_hold),
    .slot_walk(slot_walk),
    .walk_request_next(walk_request_next),
    .walk_set(walk_set),
    .tag_read(tag_read),
    .clear_way(clear_way),
    .clear_set(clear_set),
    .clear_all(clear_all),
    .generation(generation),
    .take_invalidate(take_invalidate),
    .outstanding_next(held_next),
    .response_taken(response_taken),
    .busy(status_busy)
  );

  tlbi_slice_fill u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_data(fill_data),
    .config_discard_limit(config_discard_limit),
    .config_hold_timeout(config_hold_timeout),
    .slot_fill(slot_fill),
    .fill_request_next(fill_request_next),
    .fill_read_set(fill_read_set),
    .fill_set(fill_set),
    .fill_tag_word(fill_tag_word),
    .fill_data_word(fill_data_word),
    .entry_valid(fill_entry_valid),
    .entry_plru(fill_entry_plru),
    .fill_write_way(fill_write_way),
    .generation(generation),
    .take_invalidate(take_invalidate),
    .hold(status_hold),
    .status_fill_count(status_fill_count),
    .status_discard_count(status_discard_count)
  );

  tlbi_slice_entries u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_set(compare_set),
    .lookup_valid(lookup_valid),
    .fill_read_set(fill_read_set),
    .fill_entry_valid(fill_entry_valid),
    .fill_entry_plru(fill_entry_plru),
    .fill_set(fill_set),
    .fill_write_way(fill_write_way),
    .clear_all(clear_all),
    .clear_set(clear_set),
    .clear_way(clear_way),
    .hit_update(hit_update),
    .hit_set(hit_set),
    .hit_way(hit_way)
  );

  // Address the arrays for this cycle's operation
  always_comb begin
    if (slot_walk) begin
      array_address = walk_set;
    end else if (slot_fill) begin
      array_address = fill_set;
    end else begin
      array_address = request_set;
    end
  end

  // Read tags for walks and lookups, data for lookups only
  assign tag_enable = {WAYS{slot_walk | request_issue}} | fill_write_way;
  assign data_enable = {WAYS{request_issue}} | fill_write_way;

  tlbi_sram_256x64 u_tag0 (
    .clk(clk),
    .enable(tag_enable[0]),
    .write_enable(fill_write_way[0]),
    .address(array_address),
    .write_data(fill_tag_word),
    .read_data(tag_read[0])
  );

  tlbi_sram_256x64 u_tag1 (
    .clk(clk),
    .enable(tag_enable[1]),
    .write_enable(fill_write_way[1]),
    .address(array_address),
    .write_data(fill_tag_word),
    .read_data(tag_read[1])
  );

  tlbi_sram_256x64 u_tag2 (
    .clk(clk),
    .enable(tag_enable[2]),
    .write_enable(fill_write_way[2]),
    .address(array_address),
    .write_data(fill_tag_word),
    .read_data(tag_read[2])
  );

  tlbi_sram_256x64 u_tag3 (
    .clk(clk),
    .enable(tag_enable[3]),
    .write_enable(fill_write_way[3]),
    .address(array_address),
    .write_data(fill_tag_word),
    .read_data(tag_read[3])
  );

  tlbi_sram_256x64 u_data0 (
    .clk(clk),
    .enable(data_enable[0]),
    .write_enable(fill_write_way[0]),
    .address(array_address),
    .write_data(fill_data_word),
    .read_data(data_read[0])
  );

  tlbi_sram_256x64 u_data1 (
    .clk(clk),
    .enable(data_enable[1]),
    .write_enable(fill_write_way[1]),
    .address(array_address),
    .write_data(fill_data_word),
    .read_data(data_read[1])
  );

  tlbi_sram_256x64 u_data2 (
    .clk(clk),
    .enable(data_enable[2]),
    .write_enable(fill_write_way[2]),
    .address(array_address),
    .write_data(fill_data_word),
    .read_data(data_read[2])
  );

  tlbi_sram_256x64 u_data3 (
    .clk(clk),
    .enable(data_enable[3]),
    .write_enable(fill_write_way[3]),
    .address(array_address),
    .write_data(fill_data_word),
    .read_data(data_read[3])
  );

endmodule
