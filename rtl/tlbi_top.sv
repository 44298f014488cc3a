// TLBI subsystem top

module tlbi_top
  import tlbi_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ref_clk,
  input  logic                 ref_rst_n,
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [CMD_W-1:0]     cmd_data,
  output logic                 cmd_done_valid,
  input  logic                 cmd_done_ready,
  output logic [SYNC_ID_W-1:0] cmd_done_id,
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [1:0]           fill_slice,
  input  logic [FILL_W-1:0]    fill_data,
  input  logic                 lookup0_req_valid,
  output logic                 lookup0_req_ready,
  input  logic [REQ_W-1:0]     lookup0_req_data,
  output logic                 lookup0_resp_valid,
  input  logic                 lookup0_resp_ready,
  output logic [RESP_W-1:0]    lookup0_resp_data,
  input  logic                 lookup1_req_valid,
  output logic                 lookup1_req_ready,
  input  logic [REQ_W-1:0]     lookup1_req_data,
  output logic                 lookup1_resp_valid,
  input  logic                 lookup1_resp_ready,
  output logic [RESP_W-1:0]    lookup1_resp_data,
  input  logic                 lookup2_req_valid,
  output logic                 lookup2_req_ready,
  input  logic [REQ_W-1:0]     lookup2_req_data,
  output logic                 lookup2_resp_valid,
  input  logic                 lookup2_resp_ready,
  output logic [RESP_W-1:0]    lookup2_resp_data,
  input  logic                 lookup3_req_valid,
  output logic                 lookup3_req_ready,
  input  logic [REQ_W-1:0]     lookup3_req_data,
  output logic                 lookup3_resp_valid,
  input  logic                 lookup3_resp_ready,
  output logic [RESP_W-1:0]    lookup3_resp_data,
  input  logic                 hsel,
  input  logic [31:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  input  logic [2:0]           hburst,
  input  logic [3:0]           hprot,
  input  logic [31:0]          hwdata,
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [12:0]           scan_in,
  output logic [12:0]           scan_out
);

  // Register images of CMD_STATUS, BUSY and the four SLICEN_FILLS
  localparam int STATUS_W = 32 + 16 + SLICES * 32;
  localparam int SENSOR_W = TEMP_W + DROOP_W + 1;

  // Reset distribution
  logic              clk_reset_n;
  logic              ref_reset_n;
  logic [SLICES-1:0] slice_reset_n;
  logic              root_reset_n;
  logic              top_reset_n;

  // Command link between pins and root
  logic                 root_cmd_valid;
  logic                 root_cmd_ready;
  logic [CMD_W-1:0]     root_cmd_data;
  logic                 root_done_valid;
  logic                 root_done_ready;
  logic [SYNC_ID_W-1:0] root_done_id;

  // Tree
  logic                          root_tree_valid;
  logic [SLICES-1:0]             root_tree_slice;
  logic [TREE_W-1:0]             root_tree_data;
  logic [SLICES-1:0]             root_tree_credit;
  logic [SLICES-1:0]             root_tree_sync_ack;
  logic [SLICES-1:0]             slice_tree_valid;
  logic [SLICES-1:0][TREE_W-1:0] slice_tree_data;
  logic [SLICES-1:0]             slice_tree_credit;
  logic [SLICES-1:0]             slice_tree_sync_ack;

  // Fill
  logic [SLICES-1:0]             slice_fill_valid;
  logic [SLICES-1:0]             slice_fill_ready;
  logic [SLICES-1:0][FILL_W-1:0] slice_fill_data;

  // Configuration and status
  logic [3:0]              discard_limit;
  logic [7:0]              hold_timeout;
  logic [15:0]             root_cmd_count;
  logic [15:0]             root_sync_count;
  logic [7:0]              root_buffer_level;
  logic [SLICES-1:0][15:0] slice_fill_count;
  logic [SLICES-1:0][15:0] slice_discard_count;
  logic [SLICES-1:0]       slice_busy;
  logic [SLICES-1:0]       slice_hold;
  logic [SLICES-1:0][31:0] slice_fills;
  logic [STATUS_W-1:0]     status;

  // Crossings
  logic                         fill_ctrl_toggle;
  logic [11:0]                  fill_ctrl_data;
  logic                         fill_ctrl_ack;
  logic                         sensor_cfg_toggle;
  logic [SENSOR_CFG_W-1:0]      sensor_cfg_data;
  logic                         sensor_cfg_ack;
  logic                         codes_toggle;
  logic [SENSOR_W-1:0]          codes_data;
  logic                         codes_ack;
  logic                         status_request;
  logic                         status_ack;
  logic [STATUS_W+SENSOR_W-1:0] status_snapshot;
  logic                         sensor_valid;
  logic                         clk_reset_to_hclk;
  logic                         clk_reset_to_hclk_ack;
  logic                         clk_reset_to_ref;
  logic                         clk_reset_to_ref_ack;
  logic                         hclk_reset_to_clk;
  logic                         hclk_reset_to_clk_ack;
  logic                         hclk_reset_to_ref;
  logic                         hclk_reset_to_ref_ack;
  logic                         ref_reset_to_clk;
  logic                         ref_reset_to_clk_ack;
  logic                         ref_reset_to_hclk;
  logic                         ref_reset_to_hclk_ack;

  // Sensor pins
  logic [SENSOR_CFG_W-1:0] sensor_cfg;
  logic [TEMP_W-1:0]       temp_code;
  logic [DROOP_W-1:0]      droop_code;
  logic                    strobe;

  // Synchronize the asynchronous resets
  tlbi_reset_sync u_clk_reset_sync (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(clk_reset_n)
  );

  tlbi_reset_sync u_ref_reset_sync (
    .clk(ref_clk),
    .async_rst_n(ref_rst_n),
    .test_mode(test_mode),
    .rst_n(ref_reset_n)
  );

  // Pipeline the clk reset, one stage placed near each partition. The stages
  // are kept apart so that synthesis does not merge them into one register.
  for (genvar i = 0; i < SLICES; i++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk) begin
      slice_reset_n[i] <= clk_reset_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    root_reset_n <= clk_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_reset_n <= clk_reset_n;
  end

  // Command stage
  tlbi_station_skid #(
    .WIDTH(CMD_W)
  ) u_cmd_station (
    .clk(clk),
    .rst_n(root_reset_n),
    .in_valid(cmd_valid),
    .in_ready(cmd_ready),
    .in_data(cmd_data),
    .out_valid(root_cmd_valid),
    .out_ready(root_cmd_ready),
    .out_data(root_cmd_data)
  );

  // SYNC completion stage, which keeps the root's spacing of one completion every second cycle
  tlbi_station_skid #(
    .WIDTH(SYNC_ID_W),
    .SPACED(1'b1)
  ) u_done_station (
    .clk(clk),
    .rst_n(root_reset_n),
    .in_valid(root_done_valid),
    .in_ready(root_done_ready),
    .in_data(root_done_id),
    .out_valid(cmd_done_valid),
    .out_ready(cmd_done_ready),
    .out_data(cmd_done_id)
  );

  // Root partition
  tlbi_root u_root (
    .clk(clk),
    .rst_n(root_reset_n),
    .cmd_valid(root_cmd_valid),
    .cmd_ready(root_cmd_ready),
    .cmd_data(root_cmd_data),
    .cmd_done_valid(root_done_valid),
    .cmd_done_ready(root_done_ready),
    .cmd_done_id(root_done_id),
    .tree_valid(root_tree_valid),
    .tree_slice(root_tree_slice),
    .tree_data(root_tree_data),
    .tree_credit(root_tree_credit),
    .tree_sync_ack(root_tree_sync_ack),
    .status_cmd_count(root_cmd_count),
    .status_sync_count(root_sync_count),
    .status_buffer_level(root_buffer_level),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  // Tree stations, one above each slice
  for (genvar i = 0; i < SLICES; i++) begin : g_tree
    tlbi_station_tree u_station (
      .clk(clk),
      .rst_n(slice_reset_n[i]),
      .root_valid(root_tree_valid),
      .root_select(root_tree_slice[i]),
      .root_data(root_tree_data),
      .root_credit(root_tree_credit[i]),
      .root_sync_ack(root_tree_sync_ack[i]),
      .slice_valid(slice_tree_valid[i]),
      .slice_data(slice_tree_data[i]),
      .slice_credit(slice_tree_credit[i]),
      .slice_sync_ack(slice_tree_sync_ack[i])
    );
  end

  // Fill stage and stations
  tlbi_station_fill u_fill_station (
    .clk(clk),
    .rst_n(top_reset_n),
    .station_rst_n(slice_reset_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slice(fill_slice),
    .fill_data(fill_data),
    .slice_valid(slice_fill_valid),
    .slice_ready(slice_fill_ready),
    .slice_data(slice_fill_data)
  );

  // Slice 0
  tlbi_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .lookup_req_valid(lookup0_req_valid),
    .lookup_req_ready(lookup0_req_ready),
    .lookup_req_data(lookup0_req_data),
    .lookup_resp_valid(lookup0_resp_valid),
    .lookup_resp_ready(lookup0_resp_ready),
    .lookup_resp_data(lookup0_resp_data),
    .fill_valid(slice_fill_valid[0]),
    .fill_ready(slice_fill_ready[0]),
    .fill_data(slice_fill_data[0]),
    .tree_valid(slice_tree_valid[0]),
    .tree_data(slice_tree_data[0]),
    .tree_credit(slice_tree_credit[0]),
    .tree_sync_ack(slice_tree_sync_ack[0]),
    .config_discard_limit(discard_limit),
    .config_hold_timeout(hold_timeout),
    .status_fill_count(slice_fill_count[0]),
    .status_discard_count(slice_discard_count[0]),
    .status_busy(slice_busy[0]),
    .status_hold(slice_hold[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  // Slice 1
  tlbi_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .lookup_req_valid(lookup1_req_valid),
    .lookup_req_ready(lookup1_req_ready),
    .lookup_req_data(lookup1_req_data),
    .lookup_resp_valid(lookup1_resp_valid),
    .lookup_resp_ready(lookup1_resp_ready),
    .lookup_resp_data(lookup1_resp_data),
    .fill_valid(slice_fill_valid[1]),
    .fill_ready(slice_fill_ready[1]),
    .fill_data(slice_fill_data[1]),
    .tree_valid(slice_tree_valid[1]),
    .tree_data(slice_tree_data[1]),
    .tree_credit(slice_tree_credit[1]),
    .tree_sync_ack(slice_tree_sync_ack[1]),
    .config_discard_limit(discard_limit),
    .config_hold_timeout(hold_timeout),
    .status_fill_count(slice_fill_count[1]),
    .status_discard_count(slice_discard_count[1]),
    .status_busy(slice_busy[1]),
    .status_hold(slice_hold[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  // Slice 2
  tlbi_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .lookup_req_valid(lookup2_req_valid),
    .lookup_req_ready(lookup2_req_ready),
    .lookup_req_data(lookup2_req_data),
    .lookup_resp_valid(lookup2_resp_valid),
    .lookup_resp_ready(lookup2_resp_ready),
    .lookup_resp_data(lookup2_resp_data),
    .fill_valid(slice_fill_valid[2]),
    .fill_ready(slice_fill_ready[2]),
    .fill_data(slice_fill_data[2]),
    .tree_valid(slice_tree_valid[2]),
    .tree_data(slice_tree_data[2]),
    .tree_credit(slice_tree_credit[2]),
    .tree_sync_ack(slice_tree_sync_ack[2]),
    .config_discard_limit(discard_limit),
    .config_hold_timeout(hold_timeout),
    .status_fill_count(slice_fill_count[2]),
    .status_discard_count(slice_discard_count[2]),
    .status_busy(slice_busy[2]),
    .status_hold(slice_hold[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  // Slice 3
  tlbi_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .lookup_req_valid(lookup3_req_valid),
    .lookup_req_ready(lookup3_req_ready),
    .lookup_req_data(lookup3_req_data),
    .lookup_resp_valid(lookup3_resp_valid),
    .lookup_resp_ready(lookup3_resp_ready),
    .lookup_resp_data(lookup3_resp_data),
    .fill_valid(slice_fill_valid[3]),
    .fill_ready(slice_fill_ready[3]),
    .fill_data(slice_fill_data[3]),
    .tree_valid(slice_tree_valid[3]),
    .tree_data(slice_tree_data[3]),
    .tree_credit(slice_tree_credit[3]),
    .tree_sync_ack(slice_tree_sync_ack[3]),
    .config_discard_limit(discard_limit),
    .config_hold_timeout(hold_timeout),
    .status_fill_count(slice_fill_count[3]),
    .status_discard_count(slice_discard_count[3]),
    .status_busy(slice_busy[3]),
    .status_hold(slice_hold[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  // The top's own chains are stitched after placement
  assign scan_out[12:10] = 3'b000;

  // Status as the registers show it
  for (genvar i = 0; i < SLICES; i++) begin : g_fills
    assign slice_fills[i] = {slice_discard_count[i], slice_fill_count[i]};
  end

  assign status = {slice_fills, slice_hold, slice_busy, root_buffer_level, root_sync_count, root_cmd_count};

  // Crossings, clk side
  tlbi_crossing_clk #(
    .STATUS_W(STATUS_W),
    .SENSOR_W(SENSOR_W)
  ) u_crossing_clk (
    .clk(clk),
    .rst_n(top_reset_n),
    .status(status),
    .discard_limit(discard_limit),
    .hold_timeout(hold_timeout),
    .fill_ctrl_toggle(fill_ctrl_toggle),
    .fill_ctrl_data(fill_ctrl_data),
    .fill_ctrl_ack(fill_ctrl_ack),
    .codes_toggle(codes_toggle),
    .codes_data(codes_data),
    .codes_ack(codes_ack),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_snapshot(status_snapshot),
    .sensor_valid(sensor_valid),
    .reset_to_hclk(clk_reset_to_hclk),
    .reset_to_hclk_ack(clk_reset_to_hclk_ack),
    .reset_to_ref(clk_reset_to_ref),
    .reset_to_ref_ack(clk_reset_to_ref_ack),
    .hclk_reset(hclk_reset_to_clk),
    .hclk_reset_ack(hclk_reset_to_clk_ack),
    .ref_reset(ref_reset_to_clk),
    .ref_reset_ack(ref_reset_to_clk_ack)
  );

  // AHB-Lite registers on hclk
  tlbi_ahb_slave #(
    .STATUS_W(STATUS_W),
    .SENSOR_W(SENSOR_W)
  ) u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr[7:2]),
    .htrans(htrans),
    .hwrite(hwrite),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .fill_ctrl_toggle(fill_ctrl_toggle),
    .fill_ctrl_data(fill_ctrl_data),
    .fill_ctrl_ack(fill_ctrl_ack),
    .sensor_cfg_toggle(sensor_cfg_toggle),
    .sensor_cfg_data(sensor_cfg_data),
    .sensor_cfg_ack(sensor_cfg_ack),
    .reset_to_clk(hclk_reset_to_clk),
    .reset_to_clk_ack(hclk_reset_to_clk_ack),
    .reset_to_ref(hclk_reset_to_ref),
    .reset_to_ref_ack(hclk_reset_to_ref_ack),
    .clk_reset(clk_reset_to_hclk),
    .clk_reset_ack(clk_reset_to_hclk_ack),
    .ref_reset(ref_reset_to_hclk),
    .ref_reset_ack(ref_reset_to_hclk_ack),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_snapshot(status_snapshot),
    .sensor_valid(sensor_valid)
  );

  // Sensor readout on ref_clk
  tlbi_sensor_readout u_readout (
    .ref_clk(ref_clk),
    .rst_n(ref_reset_n),
    .strobe(strobe),
    .temp_code(temp_code),
    .droop_code(droop_code),
    .cfg(sensor_cfg),
    .codes_toggle(codes_toggle),
    .codes_data(codes_data),
    .codes_ack(codes_ack),
    .sensor_cfg_toggle(sensor_cfg_toggle),
    .sensor_cfg_data(sensor_cfg_data),
    .sensor_cfg_ack(sensor_cfg_ack),
    .reset_to_clk(ref_reset_to_clk),
    .reset_to_clk_ack(ref_reset_to_clk_ack),
    .reset_to_hclk(ref_reset_to_hclk),
    .reset_to_hclk_ack(ref_reset_to_hclk_ack),
    .clk_reset(clk_reset_to_ref),
    .clk_reset_ack(clk_reset_to_ref_ack),
    .hclk_reset(hclk_reset_to_ref),
    .hclk_reset_ack(hclk_reset_to_ref_ack),
    .hresetn(hresetn)
  );

  // Thermal and droop sensor
  thermal_droop_sensor u_sensor (
    .ref_clk(ref_clk),
    .cfg(sensor_cfg),
    .temp_code(temp_code),
    .droop_code(droop_code),
    .strobe(strobe)
  );

endmodule
