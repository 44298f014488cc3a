// Slice lookup pipeline

module tlbi_slice_lookup
  import tlbi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           lookup_req_valid,
  output logic                           lookup_req_ready,
  input  logic [REQ_W-1:0]               lookup_req_data,

  input  logic                           slot_lookup,
  input  logic                           lookup_slot_next,
  output logic                           lookup_waiting_next,
  output logic                           lookup_credit_next,
  output logic                           request_issue,
  output logic [SET_W-1:0]               request_set,

  input  logic [WAYS-1:0][63:0]          tag_read,
  input  logic [WAYS-1:0][63:0]          data_read,
  output logic [SET_W-1:0]               compare_set,
  input  logic [WAYS-1:0]                entry_valid,
  input  logic [GEN_W-1:0]               generation,

  output logic                           hit_update,
  output logic [SET_W-1:0]               hit_set,
  output logic [WAYS-1:0]                hit_way,

  output logic                           result_valid,
  output logic [RESP_ID_LSB+REQ_ID_W-1:0] result,
  input  logic                           response_leaving,
  output logic [2:0]                     outstanding_next,
  output logic [2:0]                     held_next
);

  localparam int DATA_USED_W = DATA_PERM_LSB + PERM_W;
  localparam logic [2:0] RESPONSE_SLOTS = 3'd4;

  logic                   request_valid;
  logic                   request_waiting;
  logic                   request_arrival;
  logic [PAGE_W-1:0]      request_page;
  logic [VMID_W-1:0]      request_vmid;
  logic [ASID_W-1:0]      request_asid;
  logic [REQ_ID_W-1:0]    request_id;

  logic                   compare_valid;
  logic [VTAG_W-1:0]      compare_tag;
  logic [VMID_W-1:0]      compare_vmid;
  logic [ASID_W-1:0]      compare_asid;
  logic [REQ_ID_W-1:0]    compare_id;
  logic [WAYS-1:0]        way_hit;
  logic [WAYS-1:0][DATA_USED_W-1:0] data_used;

  logic                   select_valid;
  logic [WAYS-1:0]        select_hit;
  logic [WAYS-1:0][DATA_USED_W-1:0] select_data;
  logic [REQ_ID_W-1:0]    select_id;
  logic [SET_W-1:0]       select_set;
  logic                   lower_hit;
  logic [DATA_USED_W-1:0] selected_data;
  logic                   result_hit;
  logic [PAGE_W-1:0]      result_address;

  logic [2:0]             occupancy;

  // Request register
  assign request_issue = slot_lookup & request_valid;
  assign request_waiting = request_valid & ~request_issue;
  assign request_arrival = lookup_req_valid & lookup_req_ready;
  assign request_set = request_page[SET_W-1:0];
  assign lookup_waiting_next = request_waiting | lookup_req_ready;

  // Raise ready only when the request register is sure to be free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      lookup_req_ready <= 1'b0;
    end else begin
      request_valid <= request_arrival | request_waiting;
      lookup_req_ready <= lookup_slot_next | (~request_waiting & ~lookup_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_req_ready) begin
      request_page <= lookup_req_data[REQ_VA_LSB +: PAGE_W];
      request_vmid <= lookup_req_data[REQ_VMID_LSB +: VMID_W];
      request_asid <= lookup_req_data[REQ_ASID_LSB +: ASID_W];
      request_id <= lookup_req_data[REQ_ID_LSB +: REQ_ID_W];
    end
  end

  // Follow the array read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= request_issue;
    end
  end

  always_ff @(posedge clk) begin
    compare_tag <= request_page[PAGE_W-1:SET_W];
    compare_set <= request_page[SET_W-1:0];
    compare_vmid <= request_vmid;
    compare_asid <= request_asid;
    compare_id <= request_id;
  end

  // Compare the four tags
  for (genvar way = 0; way < WAYS; way++) begin : gen_compare
    logic [63:0] tag_word;

    assign tag_word = tag_read[way];
    assign way_hit[way] = entry_valid[way]
                        & (tag_word[TAG_VTAG_LSB +: VTAG_W] == compare_tag)
                        & (tag_word[TAG_VMID_LSB +: VMID_W] == compare_vmid)
                        & (tag_word[TAG_GLOBAL_BIT] | (tag_word[TAG_ASID_LSB +: ASID_W] == compare_asid));
    assign data_used[way] = data_read[way][DATA_USED_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_hit <= way_hit & {WAYS{compare_valid}};
    select_data <= data_used;
    select_id <= compare_id;
    select_set <= compare_set;
  end

  // Select the lowest hitting way
  always_comb begin
    lower_hit = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      hit_way[way] = select_hit[way] & ~lower_hit;
      lower_hit = lower_hit | select_hit[way];
    end
  end

  always_comb begin
    selected_data = '0;
    for (int way = 0; way < WAYS; way++) begin
      selected_data = selected_data | (select_data[way] & {DATA_USED_W{hit_way[way]}});
    end
  end

  // Build the response word, with the generation on a miss
  assign result_hit = |select_hit;
  assign result_address = result_hit ? selected_data[DATA_PA_LSB +: PAGE_W] : {{(PAGE_W-GEN_W){1'b0}}, generation};

  assign result_valid = select_valid;
  assign result[RESP_HIT_BIT] = result_hit;
  assign result[RESP_PERM_LSB +: PERM_W] = selected_data[DATA_PERM_LSB +: PERM_W];
  assign result[RESP_ATTR_LSB +: ATTR_W] = selected_data[DATA_ATTR_LSB +: ATTR_W];
  assign result[RESP_PA_LSB +: PAGE_W] = result_address;
  assign result[RESP_ID_LSB +: REQ_ID_W] = select_id;

  // Touch the hit way in the replacement state
  assign hit_update = select_valid & result_hit;
  assign hit_set = select_set;

  // Count lookups that have read the arrays and are not yet taken, less a
  // response that the port takes in this cycle. A lookup issues only while
  // fewer than four are past the arrays, so the output register and the three
  // skid entries always have room for it, because nothing after the arrays
  // can stall.
  assign outstanding_next = occupancy + {2'b00, request_issue} - {2'b00, response_leaving};

  // Count for the SYNC acknowledgement, which subtracts each response a cycle after it leaves
  assign held_next = occupancy + {2'b00, request_issue};
  assign lookup_credit_next = outstanding_next < RESPONSE_SLOTS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
    end else begin
      occupancy <= outstanding_next;
    end
  end

endmodule
