// TLBI top-level testbench

`timescale 1ns/1ps

module tlbi_tb;

  import tlbi_model_pkg::*;
  import sensor_stim_pkg::*;

  localparam int PORTS = 4;

  // Clocks
  real  clk_period_ns;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic ref_clk = 1'b0;

  initial begin
    clk_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Keep hclk and ref_clk a little off their nominal periods, so that their
  // phase against clk drifts through every alignment
  real hclk_period_ns = 1.004;

  initial begin
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    #0.31;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  initial begin
    #2.7;
    forever #5.015 ref_clk = ~ref_clk;
  end

  // Inputs change this long after the edge of their clock, clear of any
  // clock that the design derives from it
  real drive_ns = 0.1;

  // Resets
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ref_rst_n = 1'b0;

  // Command link and completion
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_done_valid;
  logic         cmd_done_ready = 1'b0;
  logic [15:0]  cmd_done_id;

  // Fill port
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [1:0]   fill_slice = 2'd0;
  logic [127:0] fill_data = '0;

  // Lookup ports
  logic        req_valid [PORTS];
  logic        req_ready [PORTS];
  logic [95:0] req_data [PORTS];
  logic        resp_valid [PORTS];
  logic        resp_ready [PORTS];
  logic [63:0] resp_data [PORTS];

  initial
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = 1'b0;
      req_data[port] = '0;
      resp_ready[port] = 1'b0;
    end

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [2:0]  hburst = 3'b000;
  logic [3:0]  hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // Scan, held off
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  // The only slave on the bus drives its own hready
  assign hready = hreadyout;

  tlbi_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ref_clk            (ref_clk),
    .ref_rst_n          (ref_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .cmd_done_valid     (cmd_done_valid),
    .cmd_done_ready     (cmd_done_ready),
    .cmd_done_id        (cmd_done_id),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_slice         (fill_slice),
    .fill_data          (fill_data),
    .lookup0_req_valid  (req_valid[0]),
    .lookup0_req_ready  (req_ready[0]),
    .lookup0_req_data   (req_data[0]),
    .lookup0_resp_valid (resp_valid[0]),
    .lookup0_resp_ready (resp_ready[0]),
    .lookup0_resp_data  (resp_data[0]),
    .lookup1_req_valid  (req_valid[1]),
    .lookup1_req_ready  (req_ready[1]),
    .lookup1_req_data   (req_data[1]),
    .lookup1_resp_valid (resp_valid[1]),
    .lookup1_resp_ready (resp_ready[1]),
    .lookup1_resp_data  (resp_data[1]),
    .lookup2_req_valid  (req_valid[2]),
    .lookup2_req_ready  (req_ready[2]),
    .lookup2_req_data   (req_data[2]),
    .lookup2_resp_valid (resp_valid[2]),
    .lookup2_resp_ready (resp_ready[2]),
    .lookup2_resp_data  (resp_data[2]),
    .lookup3_req_valid  (req_valid[3]),
    .lookup3_req_ready  (req_ready[3]),
    .lookup3_req_data   (req_data[3]),
    .lookup3_resp_valid (resp_valid[3]),
    .lookup3_resp_ready (resp_ready[3]),
    .lookup3_resp_data  (resp_data[3]),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Run state
  tlbi_model    model = new();
  random_source rng;
  string        test_name;
  int unsigned  seed;
  longint       cycle = 0;
  int           errors = 0;
  bit           finished = 1'b0;

  function automatic void report_error(string where, string text);
    errors++;
    if (errors <= 25)
      $display("ERROR %0.3f ns cycle %0d %s: %s", $realtime, cycle, where, text);
    else if (errors == 26)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  function automatic void start_case(string name);
    $display("CASE %s", name);
  endfunction

  // Page tables of the table walker model
  int unsigned versions[bit [67:0]];
  bit          global_pages[bit [51:0]];

  function automatic bit [63:0] mix(bit [63:0] value);
    value ^= value >> 30;
    value *= 64'hBF58_476D_1CE4_E5B9;
    value ^= value >> 27;
    value *= 64'h94D0_49BB_1331_11EB;
    value ^= value >> 31;
    return value;
  endfunction

  function automatic entry_t translation(logic [35:0] page, logic [15:0] vmid, logic [15:0] asid);
    entry_t      entry;
    bit          is_global = global_pages.exists({vmid, page});
    logic [15:0] owner = is_global ? 16'h0000 : asid;
    int unsigned version = 0;
    bit [63:0]   hash;
    if (versions.exists({vmid, owner, page}))
      version = versions[{vmid, owner, page}];
    hash = mix({page, vmid, owner[11:0]} ^ (64'(version) << 52) ^ 64'h5DEE_CE66_D1CE_0001);
    entry.page = page;
    entry.vmid = vmid;
    entry.asid = asid;
    entry.is_global = is_global;
    entry.pa = hash[35:0];
    entry.attr = hash[39:36];
    entry.perm = hash[42:40];
    return entry;
  endfunction

  function automatic void remap(logic [35:0] page, logic [15:0] vmid, logic [15:0] asid);
    logic [15:0] owner = global_pages.exists({vmid, page}) ? 16'h0000 : asid;
    if (versions.exists({vmid, owner, page}))
      versions[{vmid, owner, page}]++;
    else
      versions[{vmid, owner, page}] = 1;
  endfunction

  // ------------------------------------------------------------------
  // Lookup ports

  typedef struct {
    logic [35:0] page;
    logic [15:0] vmid;
    logic [15:0] asid;
  } target_t;

  typedef struct {
    logic [95:0] word;
    logic [35:0] page;
    logic [15:0] vmid;
    logic [15:0] asid;
    logic [15:0] id;
    int          epoch;
    longint      sent;
    bit          directed;
  } request_t;

  typedef struct {
    logic [15:0] id;
    logic [63:0] word;
    longint      cycle;
    longint      sent;
  } response_log_t;

  localparam int PORT_IDLE = 0;
  localparam int PORT_DIRECTED = 1;
  localparam int PORT_STREAM = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;
  localparam int READY_PULSE = 3;

  int            port_mode [PORTS];
  int unsigned   stream_load [PORTS];
  target_t       pool [PORTS][$];
  bit            junk_reserved = 1'b0;
  target_t       directed [PORTS][$];
  int            directed_pending [PORTS];
  prediction     directed_expect [PORTS][$];
  bit            have_request [PORTS];
  request_t      current_request [PORTS];
  prediction     current_expect [PORTS];
  logic [15:0]   next_id [PORTS];
  request_t      outstanding [PORTS][$];
  prediction     outstanding_expect [PORTS][$];
  int            resp_mode [PORTS];
  int unsigned   resp_ready_pct [PORTS];
  int unsigned   resp_pulse_gap = 37;
  bit            resp_seen [PORTS];
  logic [63:0]   resp_first [PORTS];
  longint        resp_first_cycle [PORTS];
  response_log_t response_log [PORTS][$];
  bit            keep_response_log = 1'b0;

  // Port statistics
  longint        lookups_taken [PORTS];
  longint        responses [PORTS];
  longint        hit_count [PORTS];
  longint        miss_count [PORTS];
  int            max_hit_latency = 0;
  int            max_miss_latency = 0;
  bit            measure_latency = 1'b0;

  // Latency bounds after response stalls. A port's ready_since is the cycle
  // since which it has been ready without a break, or -1 while it is low.
  // Index 0 of the counts is for lookups with the port ready from their own
  // cycle on, index 1 for lookups taken in the last cycle of a stall.
  bit            bound_latency = 1'b0;
  longint        ready_since [PORTS] = '{default: -1};
  longint        bounded_count [2] = '{default: 0};
  int            bounded_worst [2] = '{default: 0};

  // ------------------------------------------------------------------
  // Table walker model and fills

  typedef struct {
    int          slice;
    logic [35:0] page;
    logic [15:0] vmid;
    logic [15:0] asid;
    longint      generation;
    int          epoch;
    longint      due;
    longint      miss_cycle;
    entry_t      entry;
  } walk_t;

  typedef struct {
    int           slice;
    logic [127:0] word;
    longint       generation;
    int           epoch;
    longint       miss_cycle;
  } fill_t;

  typedef struct {
    logic [35:0] page;
    logic [15:0] vmid;
    logic [15:0] asid;
    longint      generation;
    int          epoch;
    longint      cycle;
  } miss_t;

  walk_t       walks [$];
  bit          walker_auto [PORTS];
  int unsigned walk_delay_min [PORTS];
  int unsigned walk_delay_max [PORTS];
  bit          walker_skip [bit [37:0]];
  int unsigned long_walk_pct = 0;
  int unsigned walk_limit = 64;
  miss_t       miss_log [PORTS][$];
  fill_t       fill_queue [$];
  bit          fill_enable = 1'b1;
  bit          have_fill = 1'b0;
  fill_t       current_fill;
  longint      fills_transferred [PORTS];
  longint      last_fill_cycle [PORTS];
  longint      fill_stall_cycles = 0;

  // ------------------------------------------------------------------
  // Command link and completions

  logic [127:0] cmd_queue [$];
  bit           have_command = 1'b0;
  logic [127:0] current_command;
  longint       commands_sent = 0;
  longint       last_command_cycle = 0;
  longint       cmd_stall_cycles = 0;
  longint       cmd_stall_run = 0;
  logic [15:0]  next_sync_id = 16'h0100;
  longint       sync_sent_cycle [bit [15:0]];
  longint       sync_seen_cycle [bit [15:0]];
  longint       sync_taken_cycle [bit [15:0]];
  int           done_mode = READY_ALWAYS;
  int unsigned  done_ready_pct = 50;
  bit           done_seen = 1'b0;
  logic [15:0]  done_first_id;
  longint       syncs_taken = 0;
  longint       done_transfer_cycle = -2;
  logic [15:0]  done_transfer_id;

  // ------------------------------------------------------------------
  // Reset tracking on clk

  bit     clk_in_reset = 1'b1;
  bit     flush_ports = 1'b0;
  int     edges_low = 0;
  int     edges_high = 0;
  bit     check_ready_rise = 1'b0;
  bit     ready_up [PORTS + 2];

  // Per-cycle record of lookups taken and of cycles with no fill pending
  bit     record_history = 1'b0;
  longint history_start = 0;
  bit     history_taken [PORTS][$];
  bit     history_quiet [PORTS][$];

  // Fill burst on one slice: the cycle of each fill and the lookups taken by then
  int     burst_slice = -1;
  longint burst_cycles [$];
  longint burst_lookups [$];

  function automatic bit fill_pending(int slice);
    foreach (walks[index])
      if (walks[index].slice == slice)
        return 1'b1;
    foreach (fill_queue[index])
      if (fill_queue[index].slice == slice)
        return 1'b1;
    if (have_fill && current_fill.slice == slice)
      return 1'b1;
    return cycle - last_fill_cycle[slice] < 16;
  endfunction

  function automatic bit ports_idle_now();
    if (cmd_ready || cmd_done_valid || fill_ready)
      return 1'b0;
    for (int port = 0; port < PORTS; port++)
      if (req_ready[port] || resp_valid[port])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int walks_in_flight(int port);
    int count = 0;
    foreach (walks[index])
      if (walks[index].slice == port)
        count++;
    foreach (fill_queue[index])
      if (fill_queue[index].slice == port)
        count++;
    return count;
  endfunction

  // A miss starts a table walk, or joins one open for the same generation
  function automatic void walker_miss(int port, request_t request, longint generation);
    walk_t walk;
    miss_t miss;
    miss = '{page: request.page, vmid: request.vmid, asid: request.asid, generation: generation,
             epoch: request.epoch, cycle: cycle};
    miss_log[port].push_back(miss);
    if (miss_log[port].size() > 256)
      void'(miss_log[port].pop_front());
    if (!walker_auto[port] || walker_skip.exists({2'(port), request.page}))
      return;
    // Join a walk of the same page and generation, whether open or queued as a fill
    foreach (walks[index])
      if (walks[index].slice == port && walks[index].page == request.page
          && walks[index].vmid == request.vmid && walks[index].asid == request.asid
          && walks[index].generation == generation && walks[index].epoch == request.epoch)
        return;
    foreach (fill_queue[index])
      if (fill_queue[index].slice == port && fill_queue[index].word[35:0] == request.page
          && fill_queue[index].word[51:36] == request.vmid && fill_queue[index].word[67:52] == request.asid
          && fill_queue[index].generation == generation && fill_queue[index].epoch == request.epoch)
        return;
    // The walker of a port has a limited number of walks in flight
    if (walks_in_flight(port) >= walk_limit)
      return;
    walk.slice = port;
    walk.page = request.page;
    walk.vmid = request.vmid;
    walk.asid = request.asid;
    walk.generation = generation;
    walk.epoch = request.epoch;
    walk.due = cycle + rng.between(walk_delay_min[port], walk_delay_max[port]);
    walk.miss_cycle = cycle;
    if (long_walk_pct > 0 && rng.chance(long_walk_pct))
      walk.due = cycle + rng.between(1000, 3000);
    walk.entry = translation(request.page, request.vmid, request.asid);
    walks.push_back(walk);
  endfunction

  // A lookup takes at most 7 cycles with its port ready from the request's
  // own cycle on, and at most 8 when taken in the last cycle of a stall
  function automatic void check_latency(int port, longint sent, int latency);
    int kind;
    int bound;
    if (ready_since[port] >= 0 && ready_since[port] <= sent)
      kind = 0;
    else if (ready_since[port] == sent + 1)
      kind = 1;
    else
      return;
    bound = 7 + kind;
    bounded_count[kind]++;
    if (latency > bounded_worst[kind])
      bounded_worst[kind] = latency;
    if (latency > bound && kind == 0)
      report_error($sformatf("lookup%0d", port),
                   $sformatf("request of cycle %0d answered after %0d cycles with the port ready from its cycle on, bound 7",
                             sent, latency));
    else if (latency > bound)
      report_error($sformatf("lookup%0d", port),
                   $sformatf("request taken in cycle %0d, the last of a response stall, answered after %0d cycles, bound 8",
                             sent, latency));
  endfunction

  function automatic void handle_response(int port, logic [63:0] word, longint first_cycle);
    request_t  request;
    prediction expected;
    response_t response;
    string     message;
    longint    generation;
    int        latency;

    response = decode_response(word);
    if (outstanding[port].size() == 0) begin
      report_error($sformatf("lookup%0d", port),
                   $sformatf("response %s with no request outstanding", response_text(response)));
      return;
    end
    request = outstanding[port].pop_front();
    expected = outstanding_expect[port].pop_front();
    responses[port]++;
    if (request.directed && directed_pending[port] > 0)
      directed_pending[port]--;
    if (keep_response_log)
      response_log[port].push_back('{id: response.id, word: word, cycle: cycle, sent: request.sent});
    if (response.id != request.id) begin
      report_error($sformatf("lookup%0d", port),
                   $sformatf("response identifier %04h, expected %04h (order or loss)", response.id, request.id));
      return;
    end
    if (response.format_error)
      report_error($sformatf("lookup%0d", port),
                   $sformatf("response %016h has nonzero bits outside its fields", word));
    if (request.epoch != model.epoch)
      return;
    latency = int'(first_cycle - request.sent);
    if (bound_latency)
      check_latency(port, request.sent, latency);
    if (response.hit) begin
      hit_count[port]++;
      if (measure_latency && latency > max_hit_latency)
        max_hit_latency = latency;
      message = model.check_hit(port, request.page, request.vmid, request.asid, request.sent,
                                request.epoch, cycle, response);
      if (message != "")
        report_error($sformatf("lookup%0d", port), message);
      model.hit_seen(port, request.page, request.vmid, request.asid, request.sent, response);
    end else begin
      miss_count[port]++;
      if (measure_latency && latency > max_miss_latency)
        max_miss_latency = latency;
      message = model.check_miss(port, request.sent, response, generation);
      if (message != "")
        report_error($sformatf("lookup%0d", port), message);
      walker_miss(port, request, generation);
    end
    if (expected == null)
      return;
    if (!expected.accepts(response))
      report_error($sformatf("lookup%0d", port),
                   $sformatf("page %09h vmid %04h asid %04h: expected %s, seen %s", request.page,
                             request.vmid, request.asid, expected.text(), response_text(response)));
  endfunction

  // ------------------------------------------------------------------
  // Drivers and monitors on clk. Outputs are sampled at the edge, and the
  // inputs chosen there are applied drive_ns later.

  // Apply the inputs chosen at the edge
  logic         next_cmd_valid = 1'b0;
  logic [127:0] next_cmd_data = '0;
  logic         next_cmd_done_ready = 1'b0;
  logic         next_fill_valid = 1'b0;
  logic [1:0]   next_fill_slice = 2'd0;
  logic [127:0] next_fill_data = '0;
  logic         next_req_valid [PORTS] = '{default: 1'b0};
  logic [95:0]  next_req_data [PORTS] = '{default: '0};
  logic         next_resp_ready [PORTS] = '{default: 1'b0};

  always @(posedge clk) begin
    #(drive_ns);
    cmd_valid = next_cmd_valid;
    cmd_data = next_cmd_data;
    cmd_done_ready = next_cmd_done_ready;
    fill_valid = next_fill_valid;
    fill_slice = next_fill_slice;
    fill_data = next_fill_data;
    for (int port = 0; port < PORTS; port++) begin
      req_valid[port] = next_req_valid[port];
      req_data[port] = next_req_data[port];
      resp_ready[port] = next_resp_ready[port];
    end
  end

  always @(posedge clk) begin
    longint now;
    bit     accept;
    bit     burst_edge;
    bit     taken_now [PORTS];
    bit     present;
    string  message;
    message_t decoded;
    walk_t    walk;
    target_t  target;

    now = cycle;
    accept = !clk_in_reset;
    cycle <= cycle + 1;

    // Reset behaviour of the ports
    if (!rst_n) begin
      edges_low++;
      edges_high = 0;
      if (edges_low >= 7 && !ports_idle_now())
        report_error("reset", $sformatf("a ready or valid output is high %0d edges after rst_n fell", edges_low - 1));
    end else begin
      edges_high++;
      if (check_ready_rise) begin
        if (cmd_ready)
          ready_up[0] = 1'b1;
        if (fill_ready)
          ready_up[1] = 1'b1;
        for (int port = 0; port < PORTS; port++)
          if (req_ready[port])
            ready_up[port + 2] = 1'b1;
        if (edges_high == 9) begin
          check_ready_rise = 1'b0;
          for (int index = 0; index < PORTS + 2; index++)
            if (!ready_up[index])
              report_error("reset", $sformatf("ready output %0d still low 8 cycles after rst_n rose", index));
        end
      end
    end

    // Command link
    if (cmd_valid && cmd_ready) begin
      if (accept) begin
        decoded = model.command(now, current_command);
        commands_sent++;
        last_command_cycle = now;
        if (decoded.sync)
          sync_sent_cycle[decoded.sync_id] = now;
      end
      have_command = 1'b0;
    end else if (cmd_valid) begin
      cmd_stall_cycles++;
    end
    if (cmd_valid && !cmd_ready)
      cmd_stall_run++;
    else
      cmd_stall_run = 0;
    if (flush_ports) begin
      have_command = 1'b0;
      cmd_queue.delete();
    end
    if (!have_command && cmd_queue.size() > 0) begin
      current_command = cmd_queue.pop_front();
      have_command = 1'b1;
    end
    next_cmd_valid = have_command;
    next_cmd_data = current_command;

    // Completions
    if (cmd_done_valid) begin
      if (!done_seen) begin
        done_seen = 1'b1;
        done_first_id = cmd_done_id;
        if (accept) begin
          message = model.sync_seen(now, cmd_done_id);
          if (message != "")
            report_error("cmd_done", message);
          sync_seen_cycle[cmd_done_id] = now;
        end
      end else if (cmd_done_id != done_first_id) begin
        report_error("cmd_done", $sformatf("cmd_done_id changed from %04h to %04h before the transfer",
                                           done_first_id, cmd_done_id));
      end
      if (cmd_done_ready) begin
        done_seen = 1'b0;
        syncs_taken++;
        sync_taken_cycle[cmd_done_id] = now;
      end
    end else if (done_seen && rst_n) begin
      report_error("cmd_done", $sformatf("cmd_done_valid fell before SYNC %04h was taken", done_first_id));
      done_seen = 1'b0;
    end

    // Completions leave at most one every second cycle, so valid stays low
    // in the cycle after a transfer
    if (cmd_done_valid && accept && done_transfer_cycle == now - 1)
      report_error("cmd_done", $sformatf("cmd_done_valid with SYNC %04h in the cycle after SYNC %04h was taken (ready %0b)",
                                         cmd_done_id, done_transfer_id, cmd_done_ready));
    if (cmd_done_valid && cmd_done_ready && accept) begin
      done_transfer_cycle = now;
      done_transfer_id = cmd_done_id;
    end
    case (done_mode)
      READY_ALWAYS: next_cmd_done_ready = 1'b1;
      READY_RANDOM: next_cmd_done_ready = rng.chance(done_ready_pct);
      default: next_cmd_done_ready = 1'b0;
    endcase

    // Table walks that are due become fills
    for (int index = 0; index < walks.size(); index++)
      if (walks[index].due <= now) begin
        walk = walks[index];
        fill_queue.push_back('{slice: walk.slice, word: fill_word(walk.entry, walk.generation[15:0]),
                               generation: walk.generation, epoch: walk.epoch, miss_cycle: walk.miss_cycle});
        walks.delete(index);
        index--;
      end

    // Fill port
    burst_edge = 1'b0;
    if (fill_valid && fill_ready) begin
      if (accept) begin
        if (current_fill.epoch == model.epoch && now - current_fill.miss_cycle >= FILL_WINDOW)
          report_error("bench", "a fill went out more than 32768 cycles after its miss");
        model.fill(now, current_fill.slice, current_fill.word, current_fill.generation, current_fill.epoch);
        fills_transferred[current_fill.slice]++;
        last_fill_cycle[current_fill.slice] = now;
        if (current_fill.slice == burst_slice) begin
          burst_cycles.push_back(now);
          burst_edge = 1'b1;
        end
      end
      have_fill = 1'b0;
    end else if (fill_valid) begin
      fill_stall_cycles++;
    end
    if (flush_ports) begin
      have_fill = 1'b0;
      fill_queue.delete();
      walks.delete();
    end
    if (!have_fill && fill_enable && fill_queue.size() > 0) begin
      current_fill = fill_queue.pop_front();
      have_fill = 1'b1;
    end
    next_fill_valid = have_fill;
    next_fill_slice = 2'(current_fill.slice);
    next_fill_data = current_fill.word;

    // Lookup ports. While rst_n is low a response port may show anything until it goes idle,
    // and from power-up the reset reaches the slices only after its synchronizer.
    for (int port = 0; port < PORTS; port++) begin
      if (!resp_ready[port])
        ready_since[port] = -1;
      else if (ready_since[port] < 0)
        ready_since[port] = now;
      if (!rst_n) begin
        resp_seen[port] = 1'b0;
      end else if (resp_valid[port]) begin
        if (!resp_seen[port]) begin
          resp_seen[port] = 1'b1;
          resp_first[port] = resp_data[port];
          resp_first_cycle[port] = now;
        end else if (resp_data[port] != resp_first[port]) begin
          report_error($sformatf("lookup%0d", port),
                       $sformatf("response changed from %016h to %016h before the transfer",
                                 resp_first[port], resp_data[port]));
        end
        if (resp_ready[port]) begin
          resp_seen[port] = 1'b0;
          handle_response(port, resp_data[port], resp_first_cycle[port]);
        end
      end else if (resp_seen[port] && rst_n) begin
        report_error($sformatf("lookup%0d", port), "response valid fell before the transfer");
        resp_seen[port] = 1'b0;
      end

      taken_now[port] = req_valid[port] && req_ready[port];
      if (req_valid[port] && req_ready[port]) begin
        if (accept) begin
          current_request[port].sent = now;
          current_request[port].epoch = model.epoch;
          outstanding[port].push_back(current_request[port]);
          outstanding_expect[port].push_back(current_expect[port]);
          lookups_taken[port]++;
        end
        have_request[port] = 1'b0;
      end
      if (record_history) begin
        history_taken[port].push_back(taken_now[port]);
        history_quiet[port].push_back(!fill_pending(port));
      end
      if (flush_ports) begin
        have_request[port] = 1'b0;
        directed[port].delete();
        directed_expect[port].delete();
        directed_pending[port] = 0;
      end
      if (!have_request[port]) begin
        present = 1'b0;
        if (directed[port].size() > 0) begin
          target = directed[port].pop_front();
          current_expect[port] = directed_expect[port].pop_front();
          current_request[port].directed = 1'b1;
          present = 1'b1;
        end else if (port_mode[port] == PORT_STREAM && pool[port].size() > 0
                     && rng.chance(stream_load[port])) begin
          target = pool[port][rng.below(pool[port].size())];
          current_expect[port] = null;
          current_request[port].directed = 1'b0;
          present = 1'b1;
        end
        if (present) begin
          current_request[port].page = target.page;
          current_request[port].vmid = target.vmid;
          current_request[port].asid = target.asid;
          current_request[port].id = next_id[port];
          current_request[port].word = request_word(target.page, target.vmid, target.asid, next_id[port],
                                                    junk_reserved ? 12'(rng.next()) : 12'h000);
          next_id[port]++;
          have_request[port] = 1'b1;
        end
      end
      next_req_valid[port] = have_request[port];
      next_req_data[port] = current_request[port].word;
      case (resp_mode[port])
        READY_ALWAYS: next_resp_ready[port] = 1'b1;
        READY_RANDOM: next_resp_ready[port] = rng.chance(resp_ready_pct[port]);
        READY_PULSE: next_resp_ready[port] = now % resp_pulse_gap == 0;
        default: next_resp_ready[port] = 1'b0;
      endcase
    end
    if (burst_edge)
      burst_lookups.push_back(lookups_taken[burst_slice]);
    flush_ports = 1'b0;
  end

  // ------------------------------------------------------------------
  // Waiting and traffic helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  function automatic logic [15:0] new_sync_id();
    next_sync_id++;
    return next_sync_id;
  endfunction

  task automatic send_command(logic [127:0] word);
    cmd_queue.push_back(word);
  endtask

  task automatic send_sync(output logic [15:0] id);
    id = new_sync_id();
    cmd_queue.push_back(command_sync(id));
  endtask

  // Wait for a SYNC to be seen on cmd_done; returns the cycle
  task automatic wait_sync(logic [15:0] id, int limit, output longint seen);
    longint start = cycle;
    while (!sync_seen_cycle.exists(id) && cycle - start < limit && !finished)
      @(posedge clk);
    if (!sync_seen_cycle.exists(id)) begin
      report_error("cmd_done", $sformatf("SYNC %04h not completed within %0d cycles", id, limit));
      seen = -1;
    end else
      seen = sync_seen_cycle[id];
  endtask

  task automatic sync_and_wait(int limit);
    logic [15:0] id;
    longint      seen;
    send_sync(id);
    wait_sync(id, limit, seen);
  endtask

  // Wait until the command queue has gone out on the link
  task automatic wait_commands_sent(int limit);
    longint start = cycle;
    while ((cmd_queue.size() > 0 || have_command) && cycle - start < limit)
      @(posedge clk);
    if (cmd_queue.size() > 0 || have_command)
      report_error("cmd", $sformatf("commands not taken within %0d cycles", limit));
  endtask

  task automatic wait_lookups_done(int limit);
    longint start = cycle;
    bit     busy = 1'b1;
    while (busy && cycle - start < limit) begin
      @(posedge clk);
      busy = 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (directed_pending[port] > 0)
          busy = 1'b1;
    end
    if (busy)
      report_error("lookup", $sformatf("lookups not answered within %0d cycles", limit));
  endtask

  // Wait for the fills of one slice, or of all with slice -1
  task automatic wait_fills_done(int limit, int slice = -1);
    longint start = cycle;
    bit     busy = 1'b1;
    while (busy && cycle - start < limit) begin
      @(posedge clk);
      if (slice < 0)
        busy = walks.size() > 0 || fill_queue.size() > 0 || have_fill;
      else begin
        busy = have_fill && current_fill.slice == slice;
        foreach (walks[index])
          if (walks[index].slice == slice)
            busy = 1'b1;
        foreach (fill_queue[index])
          if (fill_queue[index].slice == slice)
            busy = 1'b1;
      end
    end
    if (busy)
      report_error("fill", $sformatf("fills not taken within %0d cycles", limit));
  endtask

  // Finish every command and fill, then resolve the fills in the model
  task automatic quiesce(int limit = 6000);
    string message;
    wait_lookups_done(4000);
    wait_fills_done(4000);
    sync_and_wait(limit);
    wait_cycles(48);
    message = model.settle(cycle);
    if (message != "")
      report_error("model", message);
  endtask

  task automatic lookup(int port, logic [35:0] page, logic [15:0] vmid, logic [15:0] asid,
                        prediction expected);
    directed[port].push_back('{page: page, vmid: vmid, asid: asid});
    directed_expect[port].push_back(expected);
    directed_pending[port]++;
  endtask

  // Look up a page with the model's prediction attached
  task automatic lookup_predicted(int port, logic [35:0] page, logic [15:0] vmid, logic [15:0] asid);
    lookup(port, page, vmid, asid, model.predict(port, page, vmid, asid));
  endtask

  function automatic prediction expect_miss();
    prediction result = new();
    result.may_hit = 1'b0;
    result.may_miss = 1'b1;
    return result;
  endfunction

  function automatic prediction expect_hit(entry_t entry);
    prediction result = new();
    result.may_hit = 1'b1;
    result.may_miss = 1'b0;
    result.allowed.push_back(entry);
    return result;
  endfunction

  function automatic void set_walker(int port, bit automatic_fill, int unsigned delay_min,
                                     int unsigned delay_max);
    walker_auto[port] = automatic_fill;
    walk_delay_min[port] = delay_min;
    walk_delay_max[port] = delay_max;
  endfunction

  function automatic void set_all_walkers(bit automatic_fill, int unsigned delay_min,
                                          int unsigned delay_max);
    for (int port = 0; port < PORTS; port++)
      set_walker(port, automatic_fill, delay_min, delay_max);
  endfunction

  // Send a fill built by a test
  task automatic send_fill(int slice, entry_t entry, longint generation, int miss_epoch);
    fill_queue.push_back('{slice: slice, word: fill_word(entry, generation[15:0]),
                           generation: generation, epoch: miss_epoch, miss_cycle: cycle});
  endtask

  // Look up a page and wait for its miss; returns the miss record
  task automatic miss_on(int port, logic [35:0] page, logic [15:0] vmid, logic [15:0] asid,
                         output miss_t miss);
    longint start = cycle;
    bit     found = 1'b0;
    miss_log[port].delete();
    lookup(port, page, vmid, asid, null);
    while (!found && cycle - start < 2000) begin
      @(posedge clk);
      foreach (miss_log[port][index])
        if (miss_log[port][index].page == page && miss_log[port][index].vmid == vmid
            && miss_log[port][index].asid == asid) begin
          miss = miss_log[port][index];
          found = 1'b1;
        end
    end
    if (!found) begin
      report_error($sformatf("lookup%0d", port), $sformatf("no miss on page %09h within 2000 cycles", page));
      miss = '{default: '0};
    end
  endtask

  // Wait until the fill window that follows rst_n has passed
  task automatic wait_fill_window();
    note($sformatf("waiting for the fill window to end at cycle %0d", model.window_end()));
    wait_until(model.window_end());
  endtask

  // Rate of lookups taken over the cycles of a window with no fill pending
  function automatic real window_rate(int port, longint first, longint last, output longint counted);
    longint taken = 0;
    counted = 0;
    for (longint at = first; at <= last; at++) begin
      longint index = at - history_start;
      if (index < 0 || index >= history_taken[port].size())
        continue;
      if (history_quiet[port][index]) begin
        counted++;
        if (history_taken[port][index])
          taken++;
      end
    end
    if (counted == 0)
      return -1.0;
    return 100.0 * real'(taken) / real'(counted);
  endfunction

  task automatic start_history();
    for (int port = 0; port < PORTS; port++) begin
      history_taken[port].delete();
      history_quiet[port].delete();
    end
    @(posedge clk);
    history_start = cycle;
    record_history = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master on hclk

  task automatic ahb_address(logic [31:0] address, bit write);
    hsel <= #(drive_ns) 1'b1;
    haddr <= #(drive_ns) address;
    htrans <= #(drive_ns) 2'b10;
    hwrite <= #(drive_ns) write;
    hsize <= #(drive_ns) 3'b010;
    hburst <= #(drive_ns) 3'b000;
    hprot <= #(drive_ns) 4'b0011;
  endtask

  task automatic ahb_idle();
    hsel <= #(drive_ns) 1'b0;
    htrans <= #(drive_ns) 2'b00;
    hwrite <= #(drive_ns) 1'b0;
  endtask

  // End a phase at the next edge with hready high
  task automatic ahb_phase_end();
    int waited = 0;
    @(posedge hclk);
    while (!hreadyout && waited < 16) begin
      waited++;
      @(posedge hclk);
    end
    if (waited > 0)
      report_error("ahb", $sformatf("hreadyout low for %0d cycles, zero wait states expected", waited));
  endtask

  task automatic ahb_check_response(logic [31:0] address);
    if (hresp)
      report_error("ahb", $sformatf("ERROR response to the access of %08h", address));
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    @(posedge hclk);
    ahb_address(address, 1'b1);
    ahb_phase_end();
    ahb_idle();
    hwdata <= #(drive_ns) data;
    ahb_phase_end();
    ahb_check_response(address);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    @(posedge hclk);
    ahb_address(address, 1'b0);
    ahb_phase_end();
    ahb_idle();
    ahb_phase_end();
    ahb_check_response(address);
    data = hrdata;
  endtask

  // A write and a read of the same register in the next cycle
  task automatic ahb_write_read(logic [31:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge hclk);
    ahb_address(address, 1'b1);
    ahb_phase_end();
    ahb_address(address, 1'b0);
    hwdata <= #(drive_ns) data;
    ahb_phase_end();
    ahb_check_response(address);
    ahb_idle();
    ahb_phase_end();
    ahb_check_response(address);
    read_data = hrdata;
  endtask

  task automatic check_register(string name, logic [31:0] address, logic [31:0] expected);
    logic [31:0] value;
    ahb_read(address, value);
    if (value !== expected)
      report_error("ahb", $sformatf("%s at %02h reads %08h, expected %08h", name, address, value, expected));
  endtask

  function automatic logic [31:0] fills_address(int slice);
    return REG_SLICE_FILLS + 32'(4 * slice);
  endfunction

  // Status registers are snapshots of clk, so let them catch up first
  task automatic settle_status();
    wait_cycles(80);
  endtask

  // Compare the fill counters with the fills that the model resolved
  task automatic check_fill_counters(output int unsigned written_total, output int unsigned discarded_total);
    logic [31:0] value;
    written_total = 0;
    discarded_total = 0;
    settle_status();
    for (int slice = 0; slice < PORTS; slice++) begin
      int unsigned written;
      int unsigned discarded;
      int unsigned sent = model.fills_sent[slice];
      ahb_read(fills_address(slice), value);
      written = value[15:0];
      discarded = value[31:16];
      written_total += written;
      discarded_total += discarded;
      if (((written + discarded) & 32'hFFFF) != (sent & 32'hFFFF))
        report_error("ahb", $sformatf("SLICE%0d_FILLS %08h: %0d written and %0d discarded, but %0d fills were sent",
                                      slice, value, written, discarded, sent));
      else if (sent < 65536 && (written < model.written_sure[slice] || discarded < model.discarded_sure[slice]))
        report_error("ahb", $sformatf("SLICE%0d_FILLS %08h: expected at least %0d written and %0d discarded",
                                      slice, value, model.written_sure[slice], model.discarded_sure[slice]));
    end
  endtask

  task automatic check_command_status();
    logic [31:0] expected;
    settle_status();
    expected = {16'(model.syncs_completed), 16'(model.commands_taken)};
    check_register("CMD_STATUS", REG_CMD_STATUS, expected);
  endtask

  // Poll BUSY until a bit pattern shows, within a number of hclk cycles
  task automatic wait_busy(logic [31:0] mask, logic [31:0] value, int limit, output bit seen);
    logic [31:0] read_value;
    int          spent = 0;
    seen = 1'b0;
    while (!seen && spent < limit) begin
      ahb_read(REG_BUSY, read_value);
      spent += 3;
      if ((read_value & mask) == value)
        seen = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic clear_port_state();
    for (int port = 0; port < PORTS; port++) begin
      outstanding[port].delete();
      outstanding_expect[port].delete();
      resp_seen[port] = 1'b0;
      miss_log[port].delete();
      directed_pending[port] = directed[port].size() + int'(have_request[port] && current_request[port].directed);
    end
    done_seen = 1'b0;
  endtask

  // Drop rst_n between two clk edges, as an asynchronous reset may
  task automatic clk_reset_fall();
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b0;
    clk_in_reset = 1'b1;
    edges_low = 0;
    model.reset_fall(cycle);
    note("rst_n falls");
  endtask

  task automatic clk_reset_rise();
    @(posedge clk);
    #(clk_period_ns * 0.61);
    clear_port_state();
    rst_n = 1'b1;
    clk_in_reset = 1'b0;
    for (int index = 0; index < PORTS + 2; index++)
      ready_up[index] = 1'b0;
    check_ready_rise = 1'b1;
    model.reset_rise(cycle);
    note("rst_n rises");
  endtask

  // One clk edge of rst_n, starting now
  task automatic clk_reset_pulse();
    rst_n = 1'b0;
    clk_in_reset = 1'b1;
    edges_low = 0;
    model.reset_fall(cycle);
    note("rst_n falls for one clk edge");
    @(posedge clk);
    #(clk_period_ns * 0.3);
    clear_port_state();
    rst_n = 1'b1;
    clk_in_reset = 1'b0;
    for (int index = 0; index < PORTS + 2; index++)
      ready_up[index] = 1'b0;
    check_ready_rise = 1'b1;
    model.reset_rise(cycle);
    note("rst_n rises");
  endtask

  task automatic ref_reset(int length_ns);
    #0.77;
    ref_rst_n = 1'b0;
    #(length_ns);
    ref_rst_n = 1'b1;
  endtask

  task automatic start_up();
    for (int port = 0; port < PORTS; port++) begin
      port_mode[port] = PORT_IDLE;
      stream_load[port] = 100;
      resp_mode[port] = READY_ALWAYS;
      resp_ready_pct[port] = 50;
      next_id[port] = 16'h0000;
      have_request[port] = 1'b0;
      resp_seen[port] = 1'b0;
      directed_pending[port] = 0;
      lookups_taken[port] = 0;
      responses[port] = 0;
      hit_count[port] = 0;
      miss_count[port] = 0;
      fills_transferred[port] = 0;
      last_fill_cycle[port] = -1000;
      set_walker(port, 1'b1, 8, 24);
    end
    rst_n = 1'b0;
    hresetn = 1'b0;
    ref_rst_n = 1'b0;
    wait_cycles(48);
    ref_rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= #(drive_ns) 1'b1;
    clk_reset_rise();
    wait_cycles(12);
  endtask

  // ------------------------------------------------------------------
  // Traffic helpers

  int unsigned fresh_count = 0;

  // A page that no other part of the run uses
  function automatic logic [35:0] fresh_page();
    fresh_count++;
    return {28'h0F0_0000 + 28'(fresh_count / 97), 8'((fresh_count * 37) % 256)};
  endfunction

  function automatic logic [127:0] one_page(logic [15:0] vmid, logic [35:0] page);
    return command_range(vmid, 16'h0000, page, 2'd0, 20'd0, 1'b0);
  endfunction

  // Send a fill of a fresh page with the current generation, so that the
  // slice writes a fill and its count of discards restarts
  task automatic write_one_fill(int port, output entry_t entry);
    miss_t miss;
    logic [35:0] page = fresh_page();
    walker_skip[{2'(port), page}] = 1'b1;
    miss_on(port, page, 16'h0E0E, 16'h0001, miss);
    entry = translation(page, 16'h0E0E, 16'h0001);
    send_fill(port, entry, miss.generation, miss.epoch);
    wait_fills_done(1000, port);
  endtask

  // Make a slice discard fills in a row: misses, one unrelated
  // invalidation, then the fills with their old generation
  task automatic make_discards(int port, int count);
    miss_t       misses [$];
    miss_t       miss;
    logic [35:0] page;
    for (int index = 0; index < count; index++) begin
      page = fresh_page();
      walker_skip[{2'(port), page}] = 1'b1;
      miss_on(port, page, 16'h0E0E, 16'h0001, miss);
      misses.push_back(miss);
    end
    send_command(one_page(16'h0D0D, fresh_page()));
    sync_and_wait(4000);
    foreach (misses[index])
      send_fill(port, translation(misses[index].page, 16'h0E0E, 16'h0001), misses[index].generation,
                misses[index].epoch);
    wait_fills_done(1000, port);
    wait_cycles(24);
  endtask

  // Make every slice discard fills in a row at once. Take all the misses
  // before the invalidation, because a slice already in its hold would keep
  // the SYNC back.
  task automatic make_discards_everywhere(int count);
    miss_t       misses [PORTS][$];
    miss_t       miss;
    logic [35:0] page;
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < count; index++) begin
        page = fresh_page();
        walker_skip[{2'(port), page}] = 1'b1;
        miss_on(port, page, 16'h0E0E, 16'h0001, miss);
        misses[port].push_back(miss);
      end
    send_command(one_page(16'h0D0D, fresh_page()));
    sync_and_wait(4000);
    for (int port = 0; port < PORTS; port++)
      foreach (misses[port][index])
        send_fill(port, translation(misses[port][index].page, 16'h0E0E, 16'h0001), misses[port][index].generation,
                  misses[port][index].epoch);
    wait_fills_done(1000);
    wait_cycles(24);
  endtask

  // A miss after every invalidation has finished returns exactly the count
  task automatic check_generation_exact(int port);
    miss_t       miss;
    logic [35:0] page = fresh_page();
    walker_skip[{2'(port), page}] = 1'b1;
    miss_on(port, page, 16'h0E0E, 16'h0002, miss);
    if (miss.generation != longint'(model.issued))
      report_error($sformatf("lookup%0d", port),
                   $sformatf("generation %0d after every command finished, expected %0d invalidations",
                             miss.generation, model.issued));
  endtask

  function automatic void set_pool(int port, target_t targets[$]);
    pool[port] = targets;
  endfunction

  // ------------------------------------------------------------------
  // Workload: full load on every port with fills and walks

  task automatic test_workload();
    target_t     working [PORTS][$];
    target_t     fresh [PORTS][$];
    target_t     target;
    logic [15:0] id;
    longint      seen;
    longint      sent;
    longint      start;
    longint      counted;
    longint      baseline = 0;
    longint      full_scan = 0;
    real         lookup_rate = 1000.0;
    real         walk_rate = 1000.0;
    real         rate;
    real         fill_rate;
    real         combined_rate;
    real         warm_rate = 1000.0;
    longint      span;
    real         discarded_pct;
    longint      warm_start;
    longint      warm_taken [PORTS];
    longint      warm_fills [PORTS];
    logic [127:0] walks_kind [3];
    int unsigned written_total;
    int unsigned discarded_total;

    // Working sets: 96 pages a port in two 1 MB regions, every eighth global
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 96; index++) begin
        target.page = {28'h004_0000 + 28'(port * 16 + index / 48), 8'((index % 48) * 5)};
        target.vmid = 16'h0100 + 16'(port);
        target.asid = 16'h0020 + 16'(index % 2);
        if (index % 8 == 7)
          global_pages[{target.vmid, target.page}] = 1'b1;
        working[port].push_back(target);
      end

    wait_fill_window();
    measure_latency = 1'b1;

    start_case("R11 warm-up at full load with unrelated invalidations");
    set_all_walkers(1'b1, 20, 80);
    warm_start = cycle;
    for (int port = 0; port < PORTS; port++) begin
      set_pool(port, working[port]);
      stream_load[port] = 100;
      port_mode[port] = PORT_STREAM;
      warm_taken[port] = lookups_taken[port];
      warm_fills[port] = fills_transferred[port];
    end
    for (int round = 0; round < 8; round++) begin
      wait_cycles(300);
      send_command(one_page(16'h0777, fresh_page()));
      send_sync(id);
    end
    wait_cycles(300);
    for (int port = 0; port < PORTS; port++) begin
      rate = 100.0 * real'(lookups_taken[port] - warm_taken[port] + fills_transferred[port] - warm_fills[port])
             / real'(cycle - warm_start);
      if (rate < warm_rate)
        warm_rate = rate;
    end
    note($sformatf("warm-up: lookups and fills together %0.1f per 100 cycles, least slice", warm_rate));

    start_case("R6 fill burst on slice 0 at full lookup load");
    for (int index = 0; index < 64; index++) begin
      target.page = {28'h004_8000, 8'(index * 4 + 1)};
      target.vmid = 16'h0100;
      target.asid = 16'h0020;
      working[0].push_back(target);
      lookup(0, target.page, target.vmid, target.asid, null);
    end
    set_walker(0, 1'b1, 40, 40);
    burst_cycles.delete();
    burst_lookups.delete();
    burst_slice = 0;
    wait_cycles(400);
    burst_slice = -1;
    set_pool(0, working[0]);
    set_walker(0, 1'b1, 20, 80);
    // The first fills only fill the skid registers of the fill path, so
    // count from the tenth, when each transfer waits for an array cycle
    if (burst_cycles.size() != 64) begin
      report_error("fill", $sformatf("the burst transferred %0d fills to slice 0, expected 64", burst_cycles.size()));
      fill_rate = 0.0;
      combined_rate = 0.0;
    end else begin
      span = burst_cycles[63] - burst_cycles[9];
      fill_rate = 100.0 * 54.0 / real'(span);
      combined_rate = 100.0 * real'(54 + burst_lookups[63] - burst_lookups[9]) / real'(span);
      note($sformatf("fill burst: fills 10 to 64 in cycles %0d to %0d, fills %0.1f and with lookups %0.1f per 100 cycles",
                     burst_cycles[9], burst_cycles[63], fill_rate, combined_rate));
    end
    if (fill_rate < 45.0)
      report_error("fill", $sformatf("fills took %0.1f of 100 cycles behind full lookup load, fills and lookups should alternate",
                                     fill_rate));
    if (combined_rate < 95.0)
      report_error("fill", $sformatf("lookups and fills together %0.1f per 100 cycles during the burst, expected one a cycle",
                                     combined_rate));

    start_case("lookup rate with no walk and no fill pending");
    wait_cycles(400);
    start_history();
    start = cycle;
    wait_cycles(1200);
    for (int port = 0; port < PORTS; port++) begin
      rate = window_rate(port, start, cycle - 1, counted);
      note($sformatf("slice %0d: %0.1f lookups per 100 cycles over %0d quiet cycles", port, rate, counted));
      if (counted < 600)
        report_error("workload", $sformatf("slice %0d had only %0d cycles with no fill pending", port, counted));
      if (rate < lookup_rate)
        lookup_rate = rate;
    end

    start_case("R7 full walks at full load: scan time, walk lookup rate and hit latency");
    for (int round = 0; round < 3; round++) begin
      send_sync(id);
      wait_sync(id, 2000, seen);
      if (seen - sync_sent_cycle[id] > baseline)
        baseline = seen - sync_sent_cycle[id];
    end
    note($sformatf("SYNC alone completes in %0d cycles", baseline));
    walks_kind[0] = command_word(OP_INV_VMID, 16'h0999, 16'h0000, 16'h0000);
    walks_kind[1] = command_word(OP_INV_ASID, 16'h0100, 16'h7FFF, 16'h0000);
    walks_kind[2] = command_range(16'h0999, 16'h0000, {28'h004_00FF, 8'hF0}, 2'd0, 20'd31, 1'b0);
    foreach (walks_kind[kind]) begin
      longint walk_sent;
      longint scan;
      start_history();
      send_command(walks_kind[kind]);
      send_sync(id);
      wait_sync(id, 4000, seen);
      walk_sent = sync_sent_cycle[id] - 1;
      scan = seen - sync_sent_cycle[id] - baseline;
      if (scan > full_scan)
        full_scan = scan;
      for (int port = 0; port < PORTS; port++) begin
        rate = window_rate(port, walk_sent + 32, seen - 32, counted);
        if (counted < 200)
          report_error("workload", $sformatf("slice %0d: only %0d quiet cycles inside walk %0d", port, counted, kind));
        else if (rate < walk_rate)
          walk_rate = rate;
      end
      note($sformatf("walk %0d adds %0d cycles to its SYNC", kind, scan));
    end

    start_case("R7 full walks with fills arriving");
    for (int round = 0; round < 3; round++) begin
      for (int port = 0; port < PORTS; port++)
        for (int index = 0; index < 6; index++) begin
          target.page = {28'h004_9000 + 28'(round), 8'(index * 40 + port * 3)};
          target.vmid = 16'h0100 + 16'(port);
          target.asid = 16'h0021;
          pool[port].push_back(target);
        end
      send_command(walks_kind[round]);
      send_sync(id);
      wait_sync(id, 4000, seen);
    end

    start_case("mixed commands at full load");
    for (int round = 0; round < 12; round++) begin
      int port = round % PORTS;
      target = working[port][rng.below(working[port].size())];
      remap(target.page, target.vmid, target.asid);
      case (round % 4)
        0: send_command(one_page(target.vmid, target.page));
        1: send_command(command_range(target.vmid, target.asid, target.page, 2'd1, 20'd3, 1'b1));
        2: send_command(command_range(target.vmid, target.asid, target.page, 2'd0, 20'd0, 1'b1));
        default: send_command(command_word(OP_INV_ASID, target.vmid, 16'h0021, 16'h0000));
      endcase
      send_sync(id);
      wait_cycles(180);
    end

    for (int port = 0; port < PORTS; port++)
      port_mode[port] = PORT_IDLE;
    record_history = 1'b0;
    measure_latency = 1'b0;
    quiesce();
    check_fill_counters(written_total, discarded_total);
    discarded_pct = 100.0 * real'(discarded_total) / real'(written_total + discarded_total);

    $display("FIGURE hit_latency_cycles %0d", max_hit_latency);
    $display("FIGURE lookup_rate_pct %0.1f", lookup_rate);
    $display("FIGURE walk_lookup_rate_pct %0.1f", walk_rate);
    $display("FIGURE full_scan_cycles %0d", full_scan);
    $display("FIGURE lookup_fill_rate_pct %0.1f", combined_rate);
    $display("FIGURE fill_rate_pct %0.1f", fill_rate);
    $display("FIGURE warm_lookup_fill_rate_pct %0.1f", warm_rate);
    $display("FIGURE discarded_fill_pct %0.1f", discarded_pct);
    note($sformatf("longest miss response %0d cycles, %0d fills written and %0d discarded",
                   max_miss_latency, written_total, discarded_total));

    if (max_hit_latency > 7)
      report_error("workload", $sformatf("hit_latency_cycles %0d over the bar of 7", max_hit_latency));
    if (max_hit_latency == 0)
      report_error("workload", "no hit was measured");
    if (lookup_rate < 100.0)
      report_error("workload", $sformatf("lookup_rate_pct %0.1f under the bar of 100", lookup_rate));
    if (walk_rate < 50.0)
      report_error("workload", $sformatf("walk_lookup_rate_pct %0.1f under the bar of 50", walk_rate));
    if (full_scan > 520)
      report_error("workload", $sformatf("full_scan_cycles %0d over the bar of 520", full_scan));
    if (full_scan < 256)
      report_error("workload", $sformatf("full_scan_cycles %0d is shorter than one read of every set", full_scan));
  endtask

  // ------------------------------------------------------------------
  // Every command type against the model's exact conversion

  typedef struct {
    logic [35:0] page;
    logic [15:0] vmid;
    logic [15:0] asid;
    bit          is_global;
  } member_t;

  member_t population [$];

  function automatic void add_member(logic [35:0] page, logic [15:0] vmid, logic [15:0] asid, bit is_global);
    int in_set = 0;
    foreach (population[index]) begin
      if (population[index].page[7:0] == page[7:0])
        in_set++;
      if (population[index].page == page && population[index].vmid == vmid)
        if (is_global || population[index].is_global || population[index].asid == asid)
          return;
    end
    // Four a set at most, so that no fill evicts and the image stays exact
    if (in_set >= 4)
      return;
    if (is_global)
      global_pages[{vmid, page}] = 1'b1;
    else if (global_pages.exists({vmid, page}))
      return;
    population.push_back('{page: page, vmid: vmid, asid: asid, is_global: is_global});
  endfunction

  // Pages around a range and across the sets and tags it touches
  function automatic void build_population(logic [127:0] word);
    logic [36:0] first_page;
    logic [36:0] last_page;
    logic [15:0] vmid = word[31:16];
    logic [15:0] asid = word[47:32];
    logic [35:0] pages [$];
    logic [35:0] tag_flips [$];
    logic [36:0] span;
    int          shift;

    population.delete();
    case (word[5:4])
      2'd0: shift = 0;
      2'd1: shift = 2;
      default: shift = 4;
    endcase
    first_page = {1'b0, word[99:64]} & ~((37'd1 << shift) - 37'd1);
    last_page = first_page + ((37'(word[119:100]) + 37'd1) << shift) - 37'd1;
    if (last_page > 37'(LARGEST_PAGE))
      last_page = 37'(LARGEST_PAGE);
    span = last_page - first_page;

    pages.push_back(first_page[35:0]);
    pages.push_back(last_page[35:0]);
    if (first_page > 0)
      pages.push_back(36'(first_page - 1));
    if (last_page < 37'(LARGEST_PAGE))
      pages.push_back(36'(last_page + 1));
    pages.push_back(36'(first_page + 1));
    pages.push_back(36'(last_page - 1));
    pages.push_back(36'(first_page + span / 2));
    for (int index = 0; index < 6; index++)
      pages.push_back(36'(first_page + (span == 0 ? 0 : rng.next() % span)));
    // Same sets under neighbouring and distant tags
    pages.push_back(first_page[35:0] + 36'h100);
    pages.push_back(first_page[35:0] - 36'h100);
    pages.push_back(last_page[35:0] + 36'h200);
    pages.push_back(first_page[35:0] ^ 36'h800_0000_00);
    pages.push_back({first_page[35:8] ^ 28'h1, 8'(first_page[7:0] + 8'd3)});
    pages.push_back({last_page[35:8] ^ 28'h2, last_page[7:0]});
    pages.push_back({first_page[35:8] ^ 28'h4, 8'(first_page[7:0] - 8'd1)});
    pages.push_back({28'(rng.next()), 8'(rng.next())});

    // Add the first page's tag with each bit flipped, each in a set of its own
    for (int bit_index = 0; bit_index < 28; bit_index++)
      tag_flips.push_back({first_page[35:8] ^ (28'd1 << bit_index), 8'(first_page[7:0] + 8'(bit_index * 9 + 5))});

    foreach (pages[index]) begin
      if (index % 4 == 3) begin
        add_member(pages[index], vmid, asid, 1'b1);
        add_member(pages[index], vmid ^ 16'h0001, asid, 1'b0);
      end else begin
        add_member(pages[index], vmid, asid, 1'b0);
        add_member(pages[index], vmid, asid ^ 16'h0001, 1'b0);
        add_member(pages[index], vmid ^ 16'h0001, asid, 1'b0);
      end
    end
    foreach (tag_flips[index])
      add_member(tag_flips[index], vmid, asid, 1'b0);
  endfunction

  // Fill the population into every slice and check that each entry hits
  task automatic prime_population();
    set_all_walkers(1'b1, 4, 16);
    send_command(command_word(OP_INV_ALL, 16'h0000, 16'h0000, 16'h0000));
    quiesce();
    foreach (population[index])
      for (int port = 0; port < PORTS; port++)
        lookup_predicted(port, population[index].page, population[index].vmid, population[index].asid);
    quiesce();
    set_all_walkers(1'b0, 4, 16);
    verify_population();
  endtask

  // Look up every member, under its own and under another ASID
  task automatic verify_population();
    foreach (population[index])
      for (int port = 0; port < PORTS; port++) begin
        lookup_predicted(port, population[index].page, population[index].vmid, population[index].asid);
        lookup_predicted(port, population[index].page, population[index].vmid,
                         population[index].asid ^ 16'h0100);
      end
    wait_lookups_done(4000);
  endtask

  task automatic command_case(string name, logic [127:0] word);
    int        kept = 0;
    int        removed = 0;
    message_t  message = decode_command(word);
    start_case($sformatf("command %s", name));
    build_population(word);
    prime_population();
    send_command(word);
    quiesce();
    foreach (population[index])
      if (model.predict(0, population[index].page, population[index].vmid, population[index].asid).may_hit)
        kept++;
      else
        removed++;
    note($sformatf("sets %02h to %02h, tag mask %07h: %0d of %0d entries removed on every slice", message.first_set,
                   message.last_set, message.mask, removed, kept + removed));
    verify_population();
  endtask

  task automatic test_commands();
    string        names [$];
    logic [127:0] words [$];
    logic [35:0]  base;
    logic [15:0] ids [$];
    logic [15:0] id;
    longint      seen;
    longint      reported;

    // Count past bit 13 of CMD_STATUS and of every generation while the fill window runs
    start_case("CMD_STATUS and the generations past 8192 commands in one reset period");
    for (int index = 0; index < 8448; index++)
      if (index % 64 == 63)
        send_sync(id);
      else if (index % 4 == 1)
        send_command(one_page(16'h0D0D, fresh_page()));
      else if (index % 8 == 3)
        send_command(command_word(4'(5 + index % 11), 16'h0D0D, 16'h0001, 16'(index)));
      else
        send_command(command_word(OP_INV_ALL, 16'h0D0D, 16'h0001, 16'h0000));
    reported = 0;
    while ((cmd_queue.size() > 0 || have_command) && cycle < 40000) begin
      @(posedge clk);
      if (commands_sent >= reported + 2048) begin
        reported += 2048;
        note($sformatf("%0d commands taken", commands_sent));
      end
    end
    wait_commands_sent(100);
    sync_and_wait(4000);
    check_command_status();
    for (int port = 0; port < PORTS; port++)
      check_generation_exact(port);

    wait_fill_window();

    base = {28'h012_3456, 8'h80};
    names.push_back("SYNC alone removes nothing");
    words.push_back(command_sync(16'h7001));
    names.push_back("invalidate all");
    words.push_back(command_word(OP_INV_ALL, 16'h0042, 16'h0007, 16'h0000));
    names.push_back("by VMID, global entries included");
    words.push_back(command_word(OP_INV_VMID, 16'h0042, 16'h0007, 16'h0000));
    names.push_back("by ASID, global entries kept");
    words.push_back(command_word(OP_INV_ASID, 16'h0042, 16'h0007, 16'h0000));
    names.push_back("VA one 4 KB page");
    words.push_back(command_range(16'h0042, 16'h0007, base + 36'h3, 2'd0, 20'd0, 1'b0));
    names.push_back("VA 4 KB pages across sets in one 1 MB region");
    words.push_back(command_range(16'h0042, 16'h0007, base + 36'h10, 2'd0, 20'd29, 1'b0));
    names.push_back("VA 4 KB pages across a 1 MB boundary");
    words.push_back(command_range(16'h0042, 16'h0007, {28'h012_3456, 8'hF8}, 2'd0, 20'd11, 1'b0));
    names.push_back("VA 4 KB pages across a 1 MB boundary, ASID-qualified");
    words.push_back(command_range(16'h0042, 16'h0007, {28'h012_3457, 8'hFE}, 2'd0, 20'd3, 1'b1));
    names.push_back("VA 16 KB granules from an unaligned base, ASID-qualified");
    words.push_back(command_range(16'h0042, 16'h0007, base + 36'h6, 2'd1, 20'd5, 1'b1));
    names.push_back("VA 16 KB granules across a 1 MB boundary");
    words.push_back(command_range(16'h0042, 16'h0007, {28'h012_345F, 8'hF1}, 2'd1, 20'd5, 1'b0));
    names.push_back("VA 64 KB granules across several 1 MB regions");
    words.push_back(command_range(16'h0042, 16'h0007, base + 36'h15, 2'd2, 20'd40, 1'b0));
    names.push_back("VA granule code 3 taken as 64 KB");
    words.push_back(command_range(16'h0042, 16'h0007, base + 36'h2F, 2'd3, 20'd2, 1'b1));
    names.push_back("VA one whole 1 MB region");
    words.push_back(command_range(16'h0042, 16'h0007, {28'h012_3456, 8'h00}, 2'd0, 20'd255, 1'b0));
    names.push_back("VA a million pages");
    words.push_back(command_range(16'h0042, 16'h0007, base, 2'd0, 20'hFFFFF, 1'b1));
    names.push_back("VA across the top tag bit");
    words.push_back(command_range(16'h0042, 16'h0007, {28'h7FF_FFFF, 8'hFC}, 2'd0, 20'd7, 1'b0));
    names.push_back("VA limited at the largest page");
    words.push_back(command_range(16'h0042, 16'h0007, {28'hFFF_FFF0, 8'h40}, 2'd2, 20'hFFFF0, 1'b0));
    names.push_back("VA limited at the largest page inside the last 1 MB region");
    words.push_back(command_range(16'h0042, 16'h0007, {28'hFFF_FFFF, 8'hC4}, 2'd0, 20'h00100, 1'b0));
    names.push_back("VA with reserved bits set");
    words.push_back(command_range(16'h0042, 16'h0007, base + 36'h9, 2'd0, 20'd4, 1'b0)
                    | {8'hA5, 20'h0, 36'h0, 16'h0, 16'h0, 16'h0, 9'h1FF, 7'h0});
    foreach (words[index])
      command_case(names[index], words[index]);

    for (int opcode = 5; opcode < 16; opcode++) begin
      start_case($sformatf("reserved opcode %0d taken as invalidate all", opcode));
      population.delete();
      for (int index = 0; index < 6; index++)
        add_member({28'h020_0000 + 28'(index), 8'(opcode * 9 + index)}, 16'(opcode), 16'h0003, index == 5);
      prime_population();
      send_command(command_word(4'(opcode), 16'h0042, 16'h0007, 16'hBEEF));
      quiesce();
      verify_population();
    end

    start_case("several SYNCs outstanding with cmd_done_ready held");
    build_population(command_range(16'h0042, 16'h0007, base, 2'd0, 20'd40, 1'b0));
    prime_population();
    done_mode = READY_HELD;
    for (int index = 0; index < 12; index++) begin
      foreach (population[member])
        if (member % 12 == index) begin
          send_command(one_page(population[member].vmid, population[member].page));
          break;
        end
      send_sync(id);
      ids.push_back(id);
    end
    wait_cycles(300);
    if (cmd_queue.size() > 0 || have_command)
      report_error("cmd", "24 commands not all taken while 12 completions were held");
    if (!cmd_done_valid)
      report_error("cmd_done", "no completion offered after 300 cycles of held cmd_done_ready");
    done_mode = READY_ALWAYS;
    foreach (ids[index])
      wait_sync(ids[index], 2000, seen);
    for (int index = 1; index < ids.size(); index++)
      if (sync_taken_cycle[ids[index]] <= sync_taken_cycle[ids[index - 1]])
        report_error("cmd_done", $sformatf("SYNC %04h taken before SYNC %04h", ids[index], ids[index - 1]));
    quiesce();
    verify_population();
    check_generation_exact(0);
    check_command_status();

    // The completion monitor checks the spacing at the pins as well
    start_case("SYNCs back to back with cmd_done_ready held: completions one every second cycle");
    for (int count = 2; count <= 4; count++) begin
      ids.delete();
      done_mode = READY_HELD;
      for (int index = 0; index < count; index++) begin
        send_sync(id);
        ids.push_back(id);
      end
      wait_commands_sent(100);
      for (int index = 1; index < count; index++)
        if (sync_sent_cycle[ids[index]] != sync_sent_cycle[ids[index - 1]] + 1)
          report_error("bench", $sformatf("SYNC %04h sent in cycle %0d, not right after SYNC %04h", ids[index],
                                          sync_sent_cycle[ids[index]], ids[index - 1]));
      wait_cycles(200);
      if (!cmd_done_valid)
        report_error("cmd_done", "no completion offered after 200 cycles of held cmd_done_ready");
      done_mode = READY_ALWAYS;
      foreach (ids[index])
        wait_sync(ids[index], 500, seen);
      wait_cycles(8);
      for (int index = 1; index < count; index++)
        if (!sync_taken_cycle.exists(ids[index]) || !sync_taken_cycle.exists(ids[index - 1]))
          report_error("cmd_done", $sformatf("SYNC %04h or %04h never taken", ids[index - 1], ids[index]));
        else if (sync_taken_cycle[ids[index]] - sync_taken_cycle[ids[index - 1]] < 2)
          report_error("cmd_done", $sformatf("SYNC %04h taken in cycle %0d, SYNC %04h in cycle %0d, at most one every second cycle",
                                             ids[index - 1], sync_taken_cycle[ids[index - 1]], ids[index],
                                             sync_taken_cycle[ids[index]]));
      note($sformatf("%0d SYNCs sent in cycles %0d to %0d, taken in cycles %0d to %0d", count,
                     sync_sent_cycle[ids[0]], sync_sent_cycle[ids[count - 1]],
                     sync_taken_cycle.exists(ids[0]) ? sync_taken_cycle[ids[0]] : -1,
                     sync_taken_cycle.exists(ids[count - 1]) ? sync_taken_cycle[ids[count - 1]] : -1));
    end
    check_command_status();
  endtask

  // ------------------------------------------------------------------
  // Back-pressure on every port, a full command buffer and exhausted credits

  task automatic wait_link_stall(int limit, output bit stalled);
    longint start = cycle;
    while (cmd_stall_run < 64 && cycle - start < limit)
      @(posedge clk);
    stalled = cmd_stall_run >= 64;
  endtask

  task automatic test_backpressure();
    logic [15:0] id;
    logic [15:0] ids [$];
    longint      seen;
    longint      earlier;
    longint      accepted;
    longint      frozen;
    bit          flag;
    logic [31:0] value;
    entry_t      entry;
    miss_t       miss;
    target_t     target;
    logic [35:0] page;
    target_t     targets [PORTS][$];
    logic [35:0] resident [$];
    longint      stall_counts [PORTS];
    longint      count_before_reset;
    int unsigned written_total;
    int unsigned discarded_total;
    target_t     latency_targets [$];
    logic [35:0] miss_page;
    longint      walk_end;
    longint      ready_from;
    longint      settled;
    int          fill_number;
    int          counted_hits;
    int          slow_hits;

    // Neither of the first two cases writes a fill, so run them inside the
    // fill window that follows power-up
    start_case("full command buffer with every completion held");
    done_mode = READY_HELD;
    earlier = commands_sent;
    for (int index = 0; index < 400; index++)
      if (index % 2 == 0) begin
        send_sync(id);
        ids.push_back(id);
      end else
        send_command(one_page(16'h0D0D, fresh_page()));
    wait_link_stall(4000, flag);
    accepted = commands_sent - earlier;
    note($sformatf("the link stalled after %0d commands with completions held", accepted));
    if (!flag)
      report_error("cmd", "cmd_ready never fell with 400 commands behind held completions");
    else if (accepted < 128)
      report_error("cmd", $sformatf("cmd_ready fell after %0d commands, the buffer alone holds 128", accepted));
    settle_status();
    ahb_read(REG_BUSY, value);
    if (flag && value[7:0] != 8'h80)
      report_error("ahb", $sformatf("BUSY level %02h with the command buffer full, expected 80", value[7:0]));
    earlier = commands_sent;
    wait_cycles(200);
    if (commands_sent != earlier)
      report_error("cmd", "commands taken while the buffer was full and every completion held");
    done_mode = READY_ALWAYS;
    foreach (ids[index])
      wait_sync(ids[index], 6000, seen);
    wait_commands_sent(2000);
    ids.delete();
    quiesce();
    check_generation_exact(1);

    start_case("exhausted credits behind long walks on slice 0");
    pool[0].delete();
    pool[0].push_back('{page: 36'h0_0000_5678, vmid: 16'h0D0D, asid: 16'h0001});
    stream_load[0] = 100;
    port_mode[0] = PORT_STREAM;
    set_walker(0, 1'b0, 8, 8);
    wait_cycles(20);
    earlier = cycle;
    for (int index = 0; index < 14; index++)
      send_command(command_word(OP_INV_VMID, 16'h0D10 + 16'(index), 16'h0000, 16'h0000));
    send_sync(id);
    for (int index = 0; index < 16; index++)
      send_command(one_page(16'h0D0D, fresh_page()));
    wait_commands_sent(2000);
    wait_sync(id, 14 * 600, seen);
    note($sformatf("14 full walks under full load on slice 0 finished in %0d cycles", seen - earlier));
    port_mode[0] = PORT_IDLE;
    quiesce();
    check_generation_exact(0);
    wait_fill_window();

    // Reset while every slice holds its walker and its root queue is full,
    // so that each queue has all its places taken when rst_n falls. The
    // cases below must then see the same stall count as before the reset.
    start_case("rst_n alone with a full root queue on every slice behind discard holds");
    ahb_write(REG_FILL_CTRL, 32'h0000_FF04);
    wait_cycles(40);
    make_discards_everywhere(4);
    wait_busy(32'h0000_F000, 32'h0000_F000, 400, flag);
    if (!flag)
      report_error("ahb", "BUSY shows no fill hold on every slice after four discards in a row on each");
    earlier = commands_sent;
    for (int index = 0; index < 200; index++)
      send_command(one_page(16'h0D0D, fresh_page()));
    wait_link_stall(4000, flag);
    count_before_reset = commands_sent - earlier;
    note($sformatf("the link stalled after %0d commands behind holds on every slice", count_before_reset));
    if (!flag)
      report_error("cmd", "cmd_ready never fell while every slice held its walker");
    clk_reset_fall();
    while (edges_low < 8)
      @(posedge clk);
    flush_ports = 1'b1;
    wait_cycles(2);
    clk_reset_rise();
    wait_fill_window();

    // Hold one slice's walker at a time while the other three run free, so
    // that its root queue alone fills. The slices have equal queues and
    // credits, and rst_n has emptied them, so the link must stall after the
    // count seen before the reset. The first commands remove entries of the
    // held slice, where a lost message shows.
    for (int port = 0; port < PORTS; port++) begin
      start_case($sformatf("exhausted credits and a full root queue behind a discard hold on slice %0d", port));
      check_generation_exact(port);
      resident.delete();
      for (int index = 0; index < 24; index++) begin
        resident.push_back(fresh_page());
        send_fill(port, translation(resident[index], 16'h0E10, 16'h0005), longint'(model.issued), model.epoch);
      end
      wait_fills_done(1000, port);
      make_discards(port, 4);
      wait_busy(32'h0000_1000 << port, 32'h0000_1000 << port, 400, flag);
      if (!flag)
        report_error("ahb", $sformatf("BUSY shows no fill hold on slice %0d after four discards in a row", port));
      frozen = model.issued;
      earlier = commands_sent;
      for (int index = 0; index < 200; index++) begin
        if (index < resident.size())
          send_command(one_page(16'h0E10, resident[index]));
        else
          send_command(one_page(16'h0D0D, fresh_page()));
        if (index % 25 == 24) begin
          send_sync(id);
          ids.push_back(id);
        end
      end
      wait_link_stall(4000, flag);
      stall_counts[port] = commands_sent - earlier;
      note($sformatf("the link stalled after %0d commands behind the hold", stall_counts[port]));
      if (!flag)
        report_error("cmd", $sformatf("cmd_ready never fell while slice %0d held its walker", port));
      else if (stall_counts[port] != count_before_reset)
        report_error("cmd", $sformatf("the link took %0d commands behind a hold of slice %0d after rst_n and %0d behind holds on every slice before it, but rst_n empties every queue",
                                      stall_counts[port], port, count_before_reset));
      if (sync_seen_cycle.exists(ids[0]))
        report_error("cmd_done", $sformatf("SYNC %04h completed while slice %0d held its walker", ids[0], port));
      page = fresh_page();
      walker_skip[{2'(port), page}] = 1'b1;
      miss_on(port, page, 16'h0E0E, 16'h0003, miss);
      if (miss.generation != frozen)
        report_error($sformatf("lookup%0d", port), $sformatf("generation %0d during the hold, expected it held at %0d",
                                                             miss.generation, frozen));
      entry = translation(page, 16'h0E0E, 16'h0003);
      send_fill(port, entry, miss.generation, miss.epoch);
      foreach (ids[index])
        wait_sync(ids[index], 8000, seen);
      wait_commands_sent(2000);
      ids.delete();
      lookup(port, page, 16'h0E0E, 16'h0003, expect_hit(entry));
      foreach (resident[index])
        lookup(port, resident[index], 16'h0E10, 16'h0005, expect_miss());
      quiesce();
      check_generation_exact(port);
    end
    ahb_write(REG_FILL_CTRL, FILL_CTRL_RESET);

    start_case("long back-pressure on every valid/ready port");
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < 64; index++) begin
        target.page = {28'h005_0000 + 28'(index % 3), 8'(index * 7 + port)};
        target.vmid = 16'h0300 + 16'(port % 2);
        target.asid = 16'h0030 + 16'(index % 2);
        targets[port].push_back(target);
      end
      set_pool(port, targets[port]);
      stream_load[port] = 100;
      port_mode[port] = PORT_STREAM;
      set_walker(port, 1'b1, 10, 100);
    end
    wait_cycles(600);
    resp_mode[0] = READY_HELD;
    resp_mode[1] = READY_RANDOM;
    resp_ready_pct[1] = 20;
    resp_mode[2] = READY_RANDOM;
    resp_ready_pct[2] = 50;
    resp_mode[3] = READY_RANDOM;
    resp_ready_pct[3] = 80;
    done_mode = READY_RANDOM;
    done_ready_pct = 10;
    wait_cycles(20);
    earlier = lookups_taken[0];
    for (int round = 0; round < 100; round++) begin
      int port = round % PORTS;
      if (round == 10) begin
        accepted = lookups_taken[0] - earlier;
        note($sformatf("lookup0 took %0d requests while its responses were held", accepted));
        if (accepted > 8)
          report_error("lookup0", $sformatf("%0d requests taken while responses were held", accepted));
        resp_mode[0] = READY_RANDOM;
        resp_ready_pct[0] = 30;
      end
      if (round == 40) begin
        resp_mode[3] = READY_ALWAYS;
        set_walker(3, 1'b1, 30, 30);
        for (int index = 0; index < 32; index++)
          lookup(3, {28'h005_1000, 8'(index * 9)}, 16'h0301, 16'h0031, null);
      end
      if (round == 50) begin
        resp_mode[3] = READY_RANDOM;
        set_walker(3, 1'b1, 10, 100);
      end
      if (round == 70) begin
        resp_mode[2] = READY_HELD;
        done_mode = READY_HELD;
      end
      if (round == 90) begin
        resp_mode[2] = READY_RANDOM;
        done_mode = READY_RANDOM;
      end
      target = targets[port][rng.below(targets[port].size())];
      if (round % 3 == 0)
        send_sync(id);
      else begin
        remap(target.page, target.vmid, target.asid);
        send_command(command_range(target.vmid, target.asid, target.page, 2'd0, 20'd0, round % 2));
      end
      wait_cycles(40);
    end
    for (int port = 0; port < PORTS; port++) begin
      resp_mode[port] = READY_ALWAYS;
      port_mode[port] = PORT_IDLE;
    end
    done_mode = READY_ALWAYS;
    quiesce();
    note($sformatf("stalls: %0d command cycles, %0d fill cycles", cmd_stall_cycles, fill_stall_cycles));
    if (fill_stall_cycles == 0)
      report_error("fill", "fill_ready never held a fill back");
    check_fill_counters(written_total, discarded_total);
    check_generation_exact(2);
    check_command_status();

    // Port 1 sends a request every cycle during full walks and stalls its
    // responses for 1 to 12 cycles, with a fill for slice 1 sent in each
    // cycle from four before the end of the stall to two after it, at both
    // phases of the walk. Every lookup is held to the bounds of the
    // interface's Lookups section.
    start_case("lookup latency after response stalls on slice 1 during full walks, with a fill around each stall's end");
    set_walker(1, 1'b0, 8, 24);

    // Resident pages of port 1
    for (int index = 0; index < 8; index++) begin
      target.page = {28'h005_2000 + 28'(index), 8'hF0 + 8'(index)};
      target.vmid = 16'h0320;
      target.asid = 16'h0033;
      latency_targets.push_back(target);
      send_fill(1, translation(target.page, target.vmid, target.asid), longint'(model.issued), model.epoch);
    end
    wait_fills_done(1000, 1);
    quiesce();

    // Full load, with one page that always misses
    miss_page = {28'h005_2100, 8'hF8};
    walker_skip[{2'd1, miss_page}] = 1'b1;
    set_pool(1, latency_targets);
    pool[1].push_back('{page: miss_page, vmid: 16'h0320, asid: 16'h0033});
    stream_load[1] = 100;
    resp_mode[1] = READY_ALWAYS;
    port_mode[1] = PORT_STREAM;
    miss_log[1].delete();
    bounded_count = '{default: 0};
    bounded_worst = '{default: 0};
    bound_latency = 1'b1;
    walk_end = cycle;
    fill_number = 0;
    for (int stall = 1; stall <= 12; stall++)
      for (int offset = -4; offset <= 2; offset++)
        for (int shift = 0; shift < 2; shift++) begin
          // Queue the next walk of every set before this one ends
          if (walk_end - cycle < 200) begin
            send_command(command_word(OP_INV_VMID, 16'h0D20, 16'h0000, 16'h0000));
            walk_end = (walk_end > cycle ? walk_end : cycle) + 510;
          end
          wait_cycles(12 + shift);

          // Give the fill the generation of the latest miss
          if (miss_log[1].size() > 0)
            miss = miss_log[1][miss_log[1].size() - 1];
          else
            miss = '{page: miss_page, vmid: 16'h0320, asid: 16'h0033, generation: longint'(model.issued),
                     epoch: model.epoch, cycle: cycle};
          page = {28'h005_2200 + 28'(fill_number), 8'(fill_number % 224)};
          fill_number++;

          // Stall and fill
          resp_mode[1] = READY_HELD;
          if (offset < 0) begin
            wait_cycles(stall + offset > 0 ? stall + offset : 0);
            send_fill(1, translation(page, 16'h0321, 16'h0033), miss.generation, miss.epoch);
            wait_cycles(stall + offset > 0 ? -offset : stall);
          end else
            wait_cycles(stall);
          resp_mode[1] = READY_ALWAYS;
          if (offset >= 0) begin
            wait_cycles(offset);
            send_fill(1, translation(page, 16'h0321, 16'h0033), miss.generation, miss.epoch);
          end
          wait_cycles(16);
        end
    bound_latency = 1'b0;
    note($sformatf("%0d lookups with the port ready from their cycle on, longest %0d cycles; %0d taken in the last cycle of a stall, longest %0d cycles",
                   bounded_count[0], bounded_worst[0], bounded_count[1], bounded_worst[1]));
    if (bounded_count[0] == 0 || bounded_count[1] == 0)
      report_error("bench", "the stalls left a latency bound unmeasured");
    if (fills_transferred[1] == 0)
      report_error("bench", "no fill reached slice 1");

    // With no walk and no fill, the responses left from a stall drain while
    // the port takes one a cycle, and the hits after them take 4 cycles again
    start_case("hits back at 4 cycles after a response stall on slice 1 at full load, no walk and no fill");
    set_pool(1, latency_targets);
    sync_and_wait(4000);
    wait_fills_done(1000, 1);
    wait_cycles(40);
    for (int stall = 1; stall <= 10; stall++) begin
      wait_cycles(24);
      resp_mode[1] = READY_HELD;
      wait_cycles(stall);
      resp_mode[1] = READY_ALWAYS;
      wait_cycles(2);
      ready_from = ready_since[1];
      response_log[1].delete();
      keep_response_log = 1'b1;
      wait_cycles(80);
      keep_response_log = 1'b0;

      // Hits requested once the stall has drained
      settled = ready_from;
      counted_hits = 0;
      slow_hits = 0;
      foreach (response_log[1][index]) begin
        longint sent = response_log[1][index].sent;
        if (!response_log[1][index].word[0] || sent < ready_from)
          continue;
        if (response_log[1][index].cycle - sent > 4 && sent + 1 > settled)
          settled = sent + 1;
        if (sent >= ready_from + 8) begin
          counted_hits++;
          if (response_log[1][index].cycle - sent > 4)
            slow_hits++;
        end
      end
      note($sformatf("%0d-cycle stall: hits take 4 cycles from the request %0d cycles after the port is ready",
                     stall, settled - ready_from));
      if (counted_hits < 60)
        report_error("lookup1", $sformatf("only %0d hits 8 to 80 cycles after a %0d-cycle stall", counted_hits, stall));
      if (slow_hits > 0)
        report_error("lookup1", $sformatf("%0d of %0d hits requested 8 to 80 cycles after a %0d-cycle stall took more than 4 cycles",
                                          slow_hits, counted_hits, stall));
    end
    port_mode[1] = PORT_IDLE;
    quiesce();
    check_fill_counters(written_total, discarded_total);
    check_command_status();
  endtask

  // ------------------------------------------------------------------
  // Collisions on one set

  task automatic wait_command_count(longint count, output longint transfer);
    longint start = cycle;
    while (commands_sent < count && cycle - start < 4000)
      @(posedge clk);
    transfer = last_command_cycle;
    if (commands_sent < count)
      report_error("cmd", "command not taken within 4000 cycles");
  endtask

  task automatic read_fills(int slice, output int unsigned written, output int unsigned discarded);
    logic [31:0] value;
    settle_status();
    ahb_read(fills_address(slice), value);
    written = value[15:0];
    discarded = value[31:16];
  endtask

  task automatic test_collisions();
    target_t     background [$];
    target_t     target;
    logic [15:0] id;
    logic [15:0] held_id;
    logic [15:0] held_ids [$];
    longint      seen;
    longint      transfer;
    longint      earlier;
    longint      response_cycle;
    miss_t       miss;
    miss_t       second;
    entry_t      entry;
    entry_t      other;
    logic [35:0] page;
    prediction   either;
    int unsigned written_before;
    int unsigned discarded_before;
    int unsigned written_after;
    int unsigned discarded_after;
    int unsigned written_total;
    int unsigned discarded_total;
    entry_t      kept_entry;
    entry_t      late_entry;
    entry_t      others [3];
    longint      fill_sent;

    wait_fill_window();

    // Port 0 reads set 5A at full load from three resident pages
    for (int index = 0; index < 3; index++) begin
      target.page = {28'h006_0000 + 28'(index), 8'h5A};
      target.vmid = 16'h0400;
      target.asid = 16'h0040;
      background.push_back(target);
    end
    set_walker(0, 1'b1, 4, 8);
    set_pool(0, background);
    stream_load[0] = 100;
    port_mode[0] = PORT_STREAM;
    wait_cycles(200);

    start_case("R1 a waiting fill against a one-set invalidation, an invalidate-all and a SYNC on one busy set");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -4; offset < 32; offset++) begin
        page = {28'h006_1000 + 28'(kind * 64 + offset + 4), 8'h5A};
        walker_skip[{2'd0, page}] = 1'b1;
        miss_on(0, page, 16'h0400, 16'h0040, miss);
        entry = translation(page, 16'h0400, 16'h0040);
        if (offset < 0) begin
          send_fill(0, entry, miss.generation, miss.epoch);
          wait_cycles(-offset);
        end
        earlier = commands_sent;
        case (kind)
          0: send_command(one_page(16'h0400, page));
          1: send_command(command_word(OP_INV_ALL, 16'h0000, 16'h0000, 16'h0000));
          default: ;
        endcase
        send_sync(id);
        wait_command_count(earlier + 1, transfer);
        if (offset >= 0) begin
          wait_until(transfer + offset);
          send_fill(0, entry, miss.generation, miss.epoch);
        end
        wait_sync(id, 3000, seen);
        wait_fills_done(500, 0);
        wait_cycles(32);
        if (kind == 2) begin
          lookup(0, page, 16'h0400, 16'h0040, expect_hit(entry));
          wait_lookups_done(500);
          send_command(one_page(16'h0400, page));
          sync_and_wait(3000);
        end else begin
          lookup(0, page, 16'h0400, 16'h0040, expect_miss());
          wait_lookups_done(500);
        end
      end
    port_mode[0] = PORT_IDLE;
    quiesce();
    check_fill_counters(written_total, discarded_total);

    start_case("two misses on one page with differing fills, spaced");
    page = {28'h006_2000, 8'h33};
    walker_skip[{2'd1, page}] = 1'b1;
    read_fills(1, written_before, discarded_before);
    miss_on(1, page, 16'h0401, 16'h0041, miss);
    miss_on(1, page, 16'h0401, 16'h0041, second);
    if (second.generation != miss.generation)
      report_error("lookup1", "two misses with no command between them returned different generations");
    entry = translation(page, 16'h0401, 16'h0041);
    other = entry;
    other.pa = entry.pa ^ 36'hF_FFFF_FFFF;
    other.attr = entry.attr ^ 4'hF;
    other.perm = entry.perm ^ 3'h7;
    send_fill(1, entry, miss.generation, miss.epoch);
    wait_cycles(50);
    send_fill(1, other, second.generation, second.epoch);
    wait_fills_done(500);
    wait_cycles(32);
    for (int index = 0; index < 4; index++)
      lookup(1, page, 16'h0401, 16'h0041, expect_hit(entry));
    wait_lookups_done(500);
    read_fills(1, written_after, discarded_after);
    if (written_after - written_before != 2 || discarded_after != discarded_before)
      report_error("ahb", $sformatf("SLICE1_FILLS counted %0d written and %0d discarded of two fills of one page",
                                    written_after - written_before, discarded_after - discarded_before));

    start_case("two misses on one page with differing fills, back to back");
    page = {28'h006_2000, 8'h34};
    walker_skip[{2'd1, page}] = 1'b1;
    miss_on(1, page, 16'h0401, 16'h0041, miss);
    miss_on(1, page, 16'h0401, 16'h0041, second);
    entry = translation(page, 16'h0401, 16'h0041);
    other = entry;
    other.pa = {entry.pa[35:18], ~entry.pa[17:0]};
    other.attr = ~entry.attr;
    send_fill(1, entry, miss.generation, miss.epoch);
    send_fill(1, other, second.generation, second.epoch);
    wait_fills_done(500);
    wait_cycles(32);
    either = expect_hit(entry);
    either.allowed.push_back(other);
    response_log[1].delete();
    keep_response_log = 1'b1;
    for (int index = 0; index < 6; index++)
      lookup(1, page, 16'h0401, 16'h0041, either);
    wait_lookups_done(500);
    keep_response_log = 1'b0;
    foreach (response_log[1][index])
      if (response_log[1][index].word[43:1] != response_log[1][0].word[43:1])
        report_error("lookup1", "repeated lookups of one page with two entries gave different translations");
    send_command(one_page(16'h0401, {28'h006_2000, 8'h33}));
    send_command(one_page(16'h0401, page));
    sync_and_wait(3000);
    lookup(1, {28'h006_2000, 8'h33}, 16'h0401, 16'h0041, expect_miss());
    lookup(1, page, 16'h0401, 16'h0041, expect_miss());
    wait_lookups_done(500);

    start_case("held lookup response across an invalidation of its page and a SYNC");
    page = {28'h006_3000, 8'h44};
    set_walker(2, 1'b1, 4, 8);
    miss_on(2, page, 16'h0402, 16'h0042, miss);
    wait_fills_done(500);
    wait_cycles(32);
    entry = translation(page, 16'h0402, 16'h0042);
    lookup(2, page, 16'h0402, 16'h0042, expect_hit(entry));
    wait_lookups_done(500);
    resp_mode[2] = READY_HELD;
    wait_cycles(4);
    response_log[2].delete();
    keep_response_log = 1'b1;
    lookup(2, page, 16'h0402, 16'h0042, expect_hit(entry));
    lookup(2, page, 16'h0402, 16'h0042, null);
    wait_cycles(30);
    if (!resp_seen[2])
      report_error("lookup2", "no response offered 30 cycles after the request");
    send_command(one_page(16'h0402, page));
    send_sync(held_id);
    wait_cycles(400);
    if (sync_seen_cycle.exists(held_id))
      report_error("cmd_done", $sformatf("SYNC %04h completed while a response read before its clear was held",
                                         held_id));
    resp_mode[2] = READY_ALWAYS;
    wait_sync(held_id, 3000, seen);
    wait_lookups_done(500);
    keep_response_log = 1'b0;
    if (response_log[2].size() > 0) begin
      response_cycle = response_log[2][0].cycle;
      if (seen <= response_cycle)
        report_error("cmd_done", $sformatf("SYNC %04h seen at cycle %0d, the held response was taken at %0d",
                                           held_id, seen, response_cycle));
    end else
      report_error("lookup2", "the held response never arrived");
    lookup(2, page, 16'h0402, 16'h0042, expect_miss());
    wait_lookups_done(500);

    // Responses leave one at a time, so that a SYNC that counts them wrongly completes between two
    start_case("one to five held responses on each slice against an invalidation and six SYNCs");
    for (int port = 0; port < PORTS; port++) begin
      page = {28'h006_4000 + 28'(port), 8'h66 + 8'(port)};
      entry = translation(page, 16'h0403, 16'h0043);
      set_walker(port, 1'b1, 4, 8);
      for (int count = 1; count <= 5; count++) begin
        // The response buffer holds four, so a fifth lookup reads the arrays
        // only after the port takes a response, which is after the clear
        int read_before;
        read_before = count < 4 ? count : 4;
        miss_on(port, page, 16'h0403, 16'h0043, miss);
        wait_fills_done(500, port);
        wait_cycles(32);
        resp_mode[port] = READY_HELD;
        wait_cycles(4);
        response_log[port].delete();
        keep_response_log = 1'b1;
        for (int index = 0; index < count; index++)
          lookup(port, page, 16'h0403, 16'h0043, index < read_before ? expect_hit(entry) : expect_miss());
        wait_cycles(30);
        send_command(one_page(16'h0403, page));
        held_ids.delete();
        for (int index = 0; index < 6; index++) begin
          send_sync(id);
          held_ids.push_back(id);
        end
        wait_cycles(150);
        if (sync_seen_cycle.exists(held_ids[0]))
          report_error("cmd_done", $sformatf("SYNC %04h completed while slice %0d held %0d responses read before the clear",
                                             held_ids[0], port, read_before));
        resp_mode[port] = READY_PULSE;
        foreach (held_ids[index])
          wait_sync(held_ids[index], 3000, seen);
        resp_mode[port] = READY_ALWAYS;
        wait_lookups_done(500);
        keep_response_log = 1'b0;
        if (response_log[port].size() != count)
          report_error($sformatf("lookup%0d", port), $sformatf("%0d of %0d held responses arrived",
                                                               response_log[port].size(), count));
        else if (sync_seen_cycle[held_ids[0]] <= response_log[port][read_before - 1].cycle)
          report_error("cmd_done", $sformatf("SYNC %04h seen at cycle %0d, before the last of %0d held responses of slice %0d was taken at %0d",
                                             held_ids[0], sync_seen_cycle[held_ids[0]], read_before, port,
                                             response_log[port][read_before - 1].cycle));
      end
    end

    // With the hold off and no lookups, each step moves the fill's write cycle
    // by one against the take. A fill of the current generation meets an
    // invalidate-all, and a fill whose page was invalidated after its miss
    // meets an unrelated one-set walk.
    start_case("R1 a fill in each cycle around an invalidation, quiet slice, discard hold off");
    ahb_write(REG_FILL_CTRL, 32'h0000_2000);
    wait_cycles(40);
    for (int kind = 0; kind < 2; kind++)
      for (int offset = -2; offset < 22; offset++) begin
        page = {28'h006_5000 + 28'(kind * 64 + offset + 2), 8'h77};
        walker_skip[{2'd0, page}] = 1'b1;
        miss_on(0, page, 16'h0404, 16'h0044, miss);
        entry = translation(page, 16'h0404, 16'h0044);
        if (kind == 1) begin
          send_command(one_page(16'h0404, page));
          sync_and_wait(3000);
        end
        if (offset < 0) begin
          send_fill(0, entry, miss.generation, miss.epoch);
          wait_cycles(-offset);
        end
        earlier = commands_sent;
        if (kind == 0)
          send_command(command_word(OP_INV_ALL, 16'h0000, 16'h0000, 16'h0000));
        else
          send_command(one_page(16'h0404, {page[35:8], 8'h17}));
        send_sync(id);
        wait_command_count(earlier + 1, transfer);
        if (offset >= 0) begin
          wait_until(transfer + offset);
          send_fill(0, entry, miss.generation, miss.epoch);
        end
        wait_sync(id, 3000, seen);
        wait_fills_done(500, 0);
        wait_cycles(32);
        lookup(0, page, 16'h0404, 16'h0044, expect_miss());
        wait_lookups_done(500);
      end
    ahb_write(REG_FILL_CTRL, FILL_CTRL_RESET);

    // Set C8 of slice 3 holds A in way 0 and three entries of another VMID in
    // ways 1 to 3. A one-page walk removes A and leaves its tag in way 0.
    // Port 3 then looks up F in every cycle while a walk by A's VMID reads
    // every set, and the fill of F goes into way 0. Each step moves the fill
    // by one cycle against the walk's read of set C8.
    start_case("fill into an invalid way that keeps a matching tag, in each cycle around a walk's read of its set");
    set_walker(3, 1'b0, 8, 24);
    kept_entry = translation({28'h006_6000, 8'hC8}, 16'h0410, 16'h0045);
    late_entry = translation({28'h006_6010, 8'hC8}, 16'h0412, 16'h0045);
    walker_skip[{2'd3, late_entry.page}] = 1'b1;

    // Fill A into way 0 and the other VMID into ways 1 to 3
    send_fill(3, kept_entry, longint'(model.issued), model.epoch);
    wait_fills_done(500, 3);
    for (int way = 1; way < 4; way++) begin
      others[way - 1] = translation({28'h006_6000 + 28'(way), 8'hC8}, 16'h0411, 16'h0045);
      send_fill(3, others[way - 1], longint'(model.issued), model.epoch);
      wait_fills_done(500, 3);
    end
    wait_cycles(32);
    lookup(3, kept_entry.page, kept_entry.vmid, kept_entry.asid, expect_hit(kept_entry));
    foreach (others[index])
      lookup(3, others[index].page, others[index].vmid, others[index].asid, expect_hit(others[index]));
    wait_lookups_done(500);
    for (int offset = 0; offset < 24; offset++) begin
      // Leave A's tag in the invalid way 0
      send_command(one_page(16'h0410, kept_entry.page));
      sync_and_wait(3000);
      read_fills(3, written_before, discarded_before);
      set_pool(3, '{'{page: late_entry.page, vmid: late_entry.vmid, asid: late_entry.asid}});
      stream_load[3] = 100;
      port_mode[3] = PORT_STREAM;
      wait_cycles(16);
      miss_log[3].delete();
      earlier = commands_sent;
      send_command(command_word(OP_INV_VMID, 16'h0410, 16'h0000, 16'h0000));
      send_sync(id);
      wait_command_count(earlier + 1, transfer);

      // Take the fill's generation from a miss after the walker took the walk
      miss.generation = -1;
      while (miss.generation != longint'(model.issued) && cycle - transfer < 300) begin
        @(posedge clk);
        if (miss_log[3].size() > 0)
          miss = miss_log[3][miss_log[3].size() - 1];
      end
      if (miss.generation != longint'(model.issued))
        report_error("lookup3", "no miss returned the generation of the walk by VMID 0410 within 300 cycles");
      // The walk reads set C8 about 2 * 200 cycles after it starts
      wait_until(transfer + 400 + offset);
      send_fill(3, late_entry, miss.generation, miss.epoch);
      wait_fills_done(500, 3);
      fill_sent = last_fill_cycle[3];
      wait_sync(id, 3000, seen);
      port_mode[3] = PORT_IDLE;
      wait_cycles(32);

      // F stays, A is gone, and F's fill is counted as written
      lookup(3, late_entry.page, late_entry.vmid, late_entry.asid, expect_hit(late_entry));
      lookup(3, kept_entry.page, kept_entry.vmid, kept_entry.asid, expect_miss());
      wait_lookups_done(500);
      read_fills(3, written_after, discarded_after);
      note($sformatf("fill of F sent %0d cycles after the walk command, written %0d and discarded %0d",
                     fill_sent - transfer, written_after - written_before, discarded_after - discarded_before));
      if (written_after - written_before != 1 || discarded_after != discarded_before)
        report_error("ahb", $sformatf("SLICE3_FILLS counted %0d written and %0d discarded of one fill with the current generation",
                                      written_after - written_before, discarded_after - discarded_before));

      // Put A back into way 0
      send_command(one_page(16'h0412, late_entry.page));
      sync_and_wait(3000);
      send_fill(3, kept_entry, longint'(model.issued), model.epoch);
      wait_fills_done(500, 3);
      wait_cycles(16);
    end

    quiesce();
    check_fill_counters(written_total, discarded_total);
    check_generation_exact(3);
    check_command_status();
  endtask

  // ------------------------------------------------------------------
  // Generations and the discard hold

  // Cycles to the completion of a SYNC waiting behind a discard hold, from the
  // transfer of the discard that starts the hold or of the fill that ends it.
  // Each fill goes alone, so that it reaches the arrays in a fixed time.
  task automatic hold_span(int port, bit end_by_fill, output longint span);
    miss_t       misses [$];
    miss_t       miss;
    logic [35:0] page;
    logic [15:0] id;
    longint      seen;
    longint      start;
    entry_t      entry;

    write_one_fill(port, entry);
    for (int index = 0; index < 4; index++) begin
      page = fresh_page();
      walker_skip[{2'(port), page}] = 1'b1;
      miss_on(port, page, 16'h0E0E, 16'h0001, miss);
      misses.push_back(miss);
    end
    send_command(one_page(16'h0D0D, fresh_page()));
    sync_and_wait(4000);
    page = fresh_page();
    walker_skip[{2'(port), page}] = 1'b1;
    miss_on(port, page, 16'h0E0E, 16'h0004, miss);
    entry = translation(page, 16'h0E0E, 16'h0004);

    foreach (misses[index]) begin
      send_fill(port, translation(misses[index].page, 16'h0E0E, 16'h0001), misses[index].generation,
                misses[index].epoch);
      wait_fills_done(1000, port);
      wait_cycles(24);
    end
    start = last_fill_cycle[port];
    send_sync(id);
    if (end_by_fill) begin
      wait_cycles(40);
      send_fill(port, entry, miss.generation, miss.epoch);
      wait_fills_done(1000, port);
      start = last_fill_cycle[port];
    end
    wait_sync(id, 3000, seen);
    span = seen - start;
  endtask

  task automatic test_generation();
    longint      timeout_span;
    longint      fill_span;
    logic [15:0] id;
    logic [15:0] ids [$];
    longint      seen;
    longint      start;
    longint      hit_cycle;
    longint      worst;
    longint      hits_before;
    miss_t       miss;
    entry_t      entry;
    logic [35:0] page;
    bit          stop;
    bit          hold_seen;
    logic [31:0] value;
    int unsigned written_before;
    int unsigned discarded_before;
    int unsigned written_after;
    int unsigned discarded_after;
    int unsigned written_total;
    int unsigned discarded_total;

    wait_fill_window();

    for (int round = 0; round < 2; round++) begin
      int count = round == 0 ? 256 : 512;
      start_case($sformatf("R2 generation wrap: %0d invalidations between a miss and its fill", count));
      page = fresh_page();
      walker_skip[{2'd0, page}] = 1'b1;
      read_fills(0, written_before, discarded_before);
      miss_on(0, page, 16'h0500, 16'h0050, miss);
      send_command(one_page(16'h0500, page));
      for (int index = 1; index < count; index++)
        send_command(one_page(16'h0D0D, fresh_page()));
      sync_and_wait(20000);
      if (longint'(model.issued) - miss.generation != count)
        report_error("model", "invalidation count does not match the case");
      entry = translation(page, 16'h0500, 16'h0050);
      send_fill(0, entry, miss.generation, miss.epoch);
      wait_fills_done(500);
      wait_cycles(32);
      lookup(0, page, 16'h0500, 16'h0050, expect_miss());
      wait_lookups_done(500);
      read_fills(0, written_after, discarded_after);
      if (discarded_after - discarded_before != 1 || written_after != written_before)
        report_error("ahb", $sformatf("SLICE0_FILLS: %0d written and %0d discarded for one fill of generation %04h, expected one discard",
                                      written_after - written_before, discarded_after - discarded_before,
                                      miss.generation[15:0]));
    end
    write_one_fill(0, entry);

    start_case("discard hold: unrelated invalidations every 100 cycles against 150-cycle table walks");
    page = fresh_page();
    set_walker(1, 1'b1, 150, 150);
    hits_before = hit_count[1];
    stop = 1'b0;
    hold_seen = 1'b0;
    hit_cycle = -1;
    start = cycle;
    fork
      begin
        while (!stop) begin
          send_command(one_page(16'h0D0D, fresh_page()));
          send_sync(id);
          ids.push_back(id);
          wait_cycles(100);
        end
      end
      begin
        while (hit_cycle < 0 && cycle - start < 6000) begin
          lookup(1, page, 16'h0501, 16'h0051, null);
          wait_cycles(20);
          if (hit_count[1] != hits_before)
            hit_cycle = cycle;
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          ahb_read(REG_BUSY, value);
          if (value[13])
            hold_seen = 1'b1;
        end
      end
    join
    if (hit_cycle < 0)
      report_error("lookup1", "port 1 never hit while unrelated invalidations streamed in");
    else
      note($sformatf("port 1 hit %0d cycles after the stream began", hit_cycle - start));
    if (hit_cycle - start > 3000)
      report_error("lookup1", $sformatf("port 1 took %0d cycles to hit, bound 3000", hit_cycle - start));
    if (!hold_seen)
      report_error("ahb", "BUSY never showed the fill hold of slice 1");
    worst = 0;
    foreach (ids[index]) begin
      wait_sync(ids[index], 6000, seen);
      if (seen - sync_sent_cycle[ids[index]] > worst)
        worst = seen - sync_sent_cycle[ids[index]];
    end
    note($sformatf("longest SYNC during the stream: %0d cycles", worst));
    if (worst > 2048 + 400)
      report_error("cmd_done", $sformatf("a SYNC took %0d cycles, the hold may add at most 2048", worst));
    ids.delete();
    quiesce();

    start_case("discard hold off with FILL_CTRL discard limit 0");
    ahb_write(REG_FILL_CTRL, 32'h0000_2000);
    wait_cycles(40);
    page = fresh_page();
    hits_before = hit_count[1];
    stop = 1'b0;
    hold_seen = 1'b0;
    start = cycle;
    fork
      begin
        while (cycle - start < 2500) begin
          send_command(one_page(16'h0D0D, fresh_page()));
          send_sync(id);
          ids.push_back(id);
          wait_cycles(100);
        end
        stop = 1'b1;
      end
      begin
        while (!stop) begin
          lookup(1, page, 16'h0501, 16'h0051, null);
          wait_cycles(20);
        end
      end
      begin
        while (!stop) begin
          ahb_read(REG_BUSY, value);
          if (value[15:12] != 0)
            hold_seen = 1'b1;
        end
      end
    join
    if (hit_count[1] != hits_before)
      report_error("lookup1", "a fill was written with the hold off and an invalidation inside every table walk");
    if (hold_seen)
      report_error("ahb", "BUSY showed a fill hold with discard limit 0");
    worst = 0;
    foreach (ids[index]) begin
      wait_sync(ids[index], 6000, seen);
      if (seen - sync_sent_cycle[ids[index]] > worst)
        worst = seen - sync_sent_cycle[ids[index]];
    end
    note($sformatf("longest SYNC with the hold off: %0d cycles", worst));
    if (worst > 300)
      report_error("cmd_done", $sformatf("a SYNC took %0d cycles with the hold off", worst));
    ids.delete();
    hits_before = hit_count[1];
    for (int index = 0; index < 20; index++) begin
      lookup(1, page, 16'h0501, 16'h0051, null);
      wait_cycles(20);
    end
    if (hit_count[1] == hits_before)
      report_error("lookup1", "no hit after the invalidations stopped");
    quiesce();

    start_case("discard hold ends at its timeout");
    ahb_write(REG_FILL_CTRL, 32'h0000_0204);
    wait_cycles(40);
    write_one_fill(2, entry);
    make_discards(2, 4);
    start = cycle;
    send_command(one_page(16'h0D0D, fresh_page()));
    send_sync(id);
    fork
      wait_sync(id, 3000, seen);
      wait_busy(32'h0000_4000, 32'h0000_4000, 120, hold_seen);
    join
    note($sformatf("SYNC behind a hold of 128 cycles took %0d cycles", seen - start));
    if (seen - start > 128 + 300)
      report_error("cmd_done", $sformatf("SYNC took %0d cycles behind a hold timeout of 128", seen - start));
    if (!hold_seen)
      report_error("ahb", "BUSY never showed the fill hold of slice 2");

    start_case("discard hold ends when a fill is written");
    ahb_write(REG_FILL_CTRL, FILL_CTRL_RESET);
    wait_cycles(40);
    write_one_fill(2, entry);
    make_discards(2, 4);
    send_command(one_page(16'h0D0D, fresh_page()));
    send_sync(id);
    wait_cycles(400);
    if (sync_seen_cycle.exists(id))
      report_error("cmd_done", $sformatf("SYNC %04h passed a slice in its discard hold", id));
    write_one_fill(2, entry);
    start = cycle;
    wait_sync(id, 600, seen);
    note($sformatf("SYNC completed %0d cycles after the fill", seen - start));
    lookup(2, entry.page, entry.vmid, entry.asid, expect_hit(entry));

    // A hold that times out and one that a fill ends differ only in the
    // cycles of the hold, so the two spans differ by the timeout
    start_case("discard hold lasts its timeout of 2 units of 64 cycles");
    ahb_write(REG_FILL_CTRL, 32'h0000_0204);
    wait_cycles(40);
    hold_span(0, 1'b0, timeout_span);
    hold_span(0, 1'b1, fill_span);
    note($sformatf("SYNC %0d cycles after the discard that started a hold, %0d after the fill that ended one",
                   timeout_span, fill_span));
    if (timeout_span - fill_span != 128)
      report_error("cmd_done", $sformatf("the discard hold lasted %0d cycles, its timeout is 128", timeout_span - fill_span));
    ahb_write(REG_FILL_CTRL, FILL_CTRL_RESET);
    quiesce();
    check_fill_counters(written_total, discarded_total);
    check_generation_exact(3);
  endtask

  // ------------------------------------------------------------------
  // Sensor helpers

  function automatic logic [31:0] sensor_value(logic [11:0] temperature, logic [9:0] droop);
    return {1'b0, 5'b0, droop, 4'b0, temperature};
  endfunction

  task automatic set_sensor_codes(logic [11:0] temperature, logic [9:0] droop);
    temp_code_stim = temperature;
    droop_code_stim = droop;
  endtask

  // Wait until the sensor model sees a configuration, in clk cycles
  task automatic wait_sensor_config(logic [7:0] value, int limit, output bit seen);
    longint start = cycle;
    while (cfg_seen !== value && cycle - start < limit)
      @(posedge clk);
    seen = cfg_seen === value;
  endtask

  task automatic wait_sensor_register(logic [31:0] value, int limit, output bit seen);
    logic [31:0] read_value;
    longint      start = cycle;
    seen = 1'b0;
    while (!seen && cycle - start < limit) begin
      ahb_read(REG_SENSOR, read_value);
      seen = read_value === value;
    end
  endtask

  // Time between two strobes of the sensor model, in ns
  task automatic strobe_period(output real period);
    int unsigned count;
    real         first;
    count = strobe_count;
    while (strobe_count == count)
      @(posedge ref_clk);
    first = $realtime;
    count = strobe_count;
    while (strobe_count == count)
      @(posedge ref_clk);
    period = $realtime - first;
  endtask

  // Configuration reaches the sensor and sets its strobe interval
  task automatic check_sensor_interval(logic [7:0] value);
    bit  seen;
    real period;
    real expected = 10.03 * real'(1 << (value[3:1] + 4));
    ahb_write(REG_SENSOR_CFG, 32'(value));
    wait_sensor_config(value, 2000, seen);
    if (!seen) begin
      report_error("sensor", $sformatf("SENSOR_CFG %02h did not reach the sensor within 2000 cycles", value));
      return;
    end
    strobe_period(period);
    note($sformatf("SENSOR_CFG %02h: strobe every %0.1f ns", value, period));
    if (period < expected - 11.0 || period > expected + 11.0)
      report_error("sensor", $sformatf("strobe every %0.1f ns with SENSOR_CFG %02h, expected %0.1f", period,
                                       value, expected));
  endtask

  // Four discards in a row on a quiet slice, then an invalidation and a
  // SYNC: with the hold on the SYNC waits for a fill
  task automatic check_hold_effect(int port, bit expect_hold);
    logic [15:0] id;
    longint      seen;
    entry_t      entry;
    write_one_fill(port, entry);
    make_discards(port, 4);
    send_command(one_page(16'h0D0D, fresh_page()));
    send_sync(id);
    if (expect_hold) begin
      wait_cycles(400);
      if (sync_seen_cycle.exists(id))
        report_error("cmd_done", $sformatf("SYNC %04h passed slice %0d, whose discard hold should be on", id, port));
      write_one_fill(port, entry);
      wait_sync(id, 600, seen);
    end else begin
      wait_sync(id, 300, seen);
    end
  endtask

  // ------------------------------------------------------------------
  // rst_n alone in mid-traffic

  task automatic start_streams(int unsigned region);
    target_t target;
    for (int port = 0; port < PORTS; port++) begin
      pool[port].delete();
      for (int index = 0; index < 48; index++) begin
        target.page = {28'h007_0000 + 28'(region * 4 + index % 2), 8'(index * 5 + port)};
        target.vmid = 16'h0600 + 16'(port);
        target.asid = 16'h0060;
        pool[port].push_back(target);
      end
      stream_load[port] = 100;
      port_mode[port] = PORT_STREAM;
      set_walker(port, 1'b1, 10, 60);
    end
  endtask

  task automatic stop_streams();
    for (int port = 0; port < PORTS; port++)
      port_mode[port] = PORT_IDLE;
  endtask

  task automatic test_reset_clk();
    logic [15:0] id;
    logic [15:0] first_id;
    longint      seen;
    longint      start;
    logic [31:0] value;
    logic [31:0] codes;
    logic [31:0] latest;
    int unsigned strobes;
    bit          flag;
    bit          bad_code;
    miss_t       miss;
    entry_t      entry;
    logic [35:0] page;
    int          old_epoch;
    int unsigned written;
    int unsigned discarded;
    int unsigned written_total;
    int unsigned discarded_total;

    wait_fill_window();

    start_case("traffic before rst_n");
    start_streams(0);
    for (int round = 0; round < 10; round++) begin
      send_command(one_page(16'h0600 + 16'(round % PORTS), pool[round % PORTS][round].page));
      send_sync(id);
      wait_cycles(100);
    end

    start_case("R3 a miss before rst_n whose fill arrives after it");
    page = {28'h007_1000, 8'h21};
    walker_skip[{2'd3, page}] = 1'b1;
    miss_on(3, page, 16'h0603, 16'h0060, miss);
    entry = translation(page, 16'h0603, 16'h0060);
    send_command(one_page(16'h0603, page));
    sync_and_wait(3000);
    note($sformatf("page %09h missed at generation %0d and was invalidated", page, miss.generation));

    start_case("rst_n alone with SYNCs outstanding and every port busy");
    done_mode = READY_HELD;
    for (int index = 0; index < 3; index++)
      send_sync(id);
    for (int index = 0; index < 20; index++)
      send_command(one_page(16'h0D0D, fresh_page()));
    wait_cycles(60);
    old_epoch = model.epoch;
    clk_reset_fall();
    while (edges_low < 8)
      @(posedge clk);
    flush_ports = 1'b1;
    stop_streams();
    set_all_walkers(1'b0, 8, 24);
    wait_cycles(2);

    // The first transfers after the reset wait on the ports from now on
    first_id = new_sync_id();
    send_command(command_sync(first_id));
    send_fill(3, entry, miss.generation, old_epoch);
    for (int port = 0; port < PORTS; port++)
      lookup(port, pool[port][0].page, pool[port][0].vmid, pool[port][0].asid, expect_miss());
    done_mode = READY_ALWAYS;
    wait_cycles(20);
    clk_reset_rise();

    start_case("first transfers after rst_n");
    wait_sync(first_id, 400, seen);
    wait_lookups_done(400);
    wait_fills_done(400);
    if (commands_sent == 0)
      report_error("cmd", "no command taken after rst_n");
    read_fills(3, written, discarded);
    if (written != 0 || discarded != 1)
      report_error("ahb", $sformatf("SLICE3_FILLS after rst_n shows %0d written and %0d discarded, expected the old fill discarded",
                                    written, discarded));
    lookup(3, page, 16'h0603, 16'h0060, expect_miss());
    for (int port = 0; port < PORTS; port++)
      lookup(port, pool[port][1].page, pool[port][1].vmid, pool[port][1].asid, expect_miss());
    wait_lookups_done(400);
    check_command_status();

    start_case("traffic inside the fill window after rst_n");
    start_streams(1);
    for (int round = 0; round < 10; round++) begin
      send_command(one_page(16'h0600 + 16'(round % PORTS), pool[round % PORTS][round].page));
      send_sync(id);
      wait_cycles(100);
    end
    stop_streams();
    quiesce();
    check_fill_counters(written_total, discarded_total);
    if (written_total != 0)
      report_error("ahb", $sformatf("%0d fills written inside the fill window after rst_n", written_total));
    check_generation_exact(0);

    // The pulse starts on the ref_clk edge that sends the new codes, so that
    // they reach clk in its reset and the reset ends before the next ref_clk
    // edge. Only a reset indication held until ref_clk has seen it makes the
    // readout send them again.
    start_case("one cycle of rst_n as new sensor codes cross: SENSOR shows them, not older codes");
    ahb_write(REG_SENSOR_CFG, 32'h0000_0007);
    wait_sensor_config(8'h07, 2000, flag);
    if (!flag)
      report_error("sensor", "SENSOR_CFG 07 did not reach the sensor");
    set_sensor_codes(12'h6B2, 10'h19D);
    codes = sensor_value(12'h6B2, 10'h19D);
    wait_sensor_register(codes, 4000, flag);
    if (!flag)
      report_error("ahb", $sformatf("SENSOR never read %08h", codes));
    strobes = strobe_count;
    while (strobe_count == strobes)
      @(posedge ref_clk);
    set_sensor_codes(12'h0E4, 10'h2A8);
    latest = sensor_value(12'h0E4, 10'h2A8);
    strobes = strobe_count;
    while (strobe_count == strobes)
      @(posedge ref_clk);
    @(posedge ref_clk);
    set_sensor_codes(12'hF5F, 10'h3C1);
    clk_reset_pulse();
    flag = 1'b0;
    bad_code = 1'b0;
    start = cycle;
    while (!flag && cycle - start < 1000) begin
      ahb_read(REG_SENSOR, value);
      if (value === latest)
        flag = 1'b1;
      else if (value !== codes && !bad_code) begin
        report_error("ahb", $sformatf("SENSOR reads %08h after one cycle of rst_n, expected %08h", value, latest));
        bad_code = 1'b1;
      end
    end
    if (!flag)
      report_error("ahb", $sformatf("SENSOR still shows %08h 1000 cycles after one cycle of rst_n, not the codes %08h sent during it",
                                    value, latest));
    check_command_status();
  endtask

  // ------------------------------------------------------------------
  // hresetn and ref_rst_n alone

  task automatic test_reset_hclk();
    logic [15:0] id;
    logic [31:0] value;
    logic [31:0] codes;
    logic [31:0] fresh;
    int unsigned strobes;
    bit          seen;
    bit          stale_seen;
    bit          bad_code;
    longint      start;

    start_streams(0);
    port_mode[3] = PORT_IDLE;
    set_sensor_codes(12'h3C5, 10'h1A6);
    codes = sensor_value(12'h3C5, 10'h1A6);

    start_case("R5 ref_rst_n alone: SENSOR stale until the next capture, SENSOR_CFG sent again");
    ahb_write(REG_SENSOR_CFG, 32'h0000_0023);
    ahb_write(REG_SENSOR_CFG, 32'h0000_0023);
    wait_sensor_config(8'h23, 2000, seen);
    if (!seen)
      report_error("sensor", "SENSOR_CFG 23 did not reach the sensor");
    wait_sensor_register(codes, 3000, seen);
    if (!seen)
      report_error("ahb", $sformatf("SENSOR never read %08h", codes));
    stale_seen = 1'b0;
    bad_code = 1'b0;
    fork
      ref_reset(25);
      begin
        start = cycle;
        while (cycle - start < 1500) begin
          ahb_read(REG_SENSOR, value);
          if (value === SENSOR_RESET)
            stale_seen = 1'b1;
          else if (value != codes) begin
            if (!bad_code)
              report_error("ahb", $sformatf("SENSOR reads %08h around ref_rst_n, expected %08h or %08h",
                                            value, codes, SENSOR_RESET));
            bad_code = 1'b1;
          end
        end
      end
    join
    if (!stale_seen)
      report_error("ahb", "SENSOR never read stale after ref_rst_n");
    wait_sensor_config(8'h23, 2000, seen);
    if (!seen)
      report_error("sensor", "SENSOR_CFG 23 was not sent again after ref_rst_n");
    wait_sensor_register(codes, 3000, seen);
    if (!seen)
      report_error("ahb", "SENSOR did not show the codes again after ref_rst_n");
    check_register("SENSOR_CFG", REG_SENSOR_CFG, 32'h0000_0023);

    start_case("a short reset missed by a slower domain: one hclk cycle of hresetn");
    ahb_write(REG_FILL_CTRL, 32'h0000_2000);
    @(posedge hclk);
    hresetn <= #(drive_ns) 1'b0;
    @(posedge hclk);
    hresetn <= #(drive_ns) 1'b1;
    ahb_read(REG_SENSOR, value);
    if (value !== SENSOR_RESET)
      report_error("ahb", $sformatf("SENSOR reads %08h right after hresetn, expected %08h", value, SENSOR_RESET));
    check_register("SENSOR_CFG", REG_SENSOR_CFG, SENSOR_CFG_RESET);
    check_register("FILL_CTRL", REG_FILL_CTRL, FILL_CTRL_RESET);
    wait_sensor_config(8'h01, 2000, seen);
    if (!seen)
      report_error("sensor", $sformatf("the sensor still sees SENSOR_CFG %02h after one cycle of hresetn", cfg_seen));
    wait_cycles(1000);
    if (cfg_seen !== 8'h01)
      report_error("sensor", $sformatf("the sensor sees SENSOR_CFG %02h, not the default, after hresetn", cfg_seen));
    wait_sensor_register(codes, 3000, seen);
    if (!seen)
      report_error("ahb", "SENSOR did not show the codes again after hresetn");

    wait_fill_window();

    start_case("FILL_CTRL discard limit 0 before hresetn");
    ahb_write(REG_FILL_CTRL, 32'h0000_2000);
    wait_cycles(40);
    check_hold_effect(3, 1'b0);

    start_case("R4 hresetn alone in mid-traffic and a write in its first cycle");
    @(posedge hclk);
    ahb_address(REG_FILL_CTRL, 1'b1);
    @(posedge hclk);
    hwdata <= #(drive_ns) 32'h0000_2000;
    hresetn <= #(drive_ns) 1'b0;
    ahb_idle();
    repeat (9) @(posedge hclk);
    hresetn <= #(drive_ns) 1'b1;
    ahb_address(REG_SENSOR_CFG, 1'b1);
    ahb_phase_end();
    ahb_address(REG_SENSOR_CFG, 1'b0);
    hwdata <= #(drive_ns) 32'h0000_0035;
    ahb_phase_end();
    ahb_check_response(REG_SENSOR_CFG);
    ahb_idle();
    ahb_phase_end();
    ahb_check_response(REG_SENSOR_CFG);
    if (hrdata !== 32'h0000_0035)
      report_error("ahb", $sformatf("the write in the first cycle after hresetn reads back %08h, expected 00000035", hrdata));
    check_register("FILL_CTRL", REG_FILL_CTRL, FILL_CTRL_RESET);
    check_register("ID", REG_ID, ID_VALUE);
    wait_sensor_config(8'h35, 2000, seen);
    if (!seen)
      report_error("sensor", "SENSOR_CFG 35 written after hresetn did not reach the sensor");

    start_case("FILL_CTRL default reaches the slices after hresetn");
    wait_cycles(40);
    check_hold_effect(3, 1'b1);

    // The stim changes right after a capture, so that the codes before the
    // reset can only come from a copy that the reset should have marked stale
    start_case("hresetn right after a capture: SENSOR reads 80000000, then the next codes");
    ahb_write(REG_SENSOR_CFG, SENSOR_CFG_RESET);
    set_sensor_codes(12'h5A1, 10'h0C3);
    codes = sensor_value(12'h5A1, 10'h0C3);
    wait_sensor_register(codes, 3000, seen);
    if (!seen)
      report_error("ahb", $sformatf("SENSOR never read %08h", codes));
    strobes = strobe_count;
    while (strobe_count == strobes)
      @(posedge ref_clk);
    set_sensor_codes(12'h3A7, 10'h21E);
    fresh = sensor_value(12'h3A7, 10'h21E);
    @(posedge hclk);
    hresetn <= #(drive_ns) 1'b0;
    @(posedge hclk);
    hresetn <= #(drive_ns) 1'b1;
    seen = 1'b0;
    bad_code = 1'b0;
    start = cycle;
    while (!seen && cycle - start < 2000) begin
      ahb_read(REG_SENSOR, value);
      if (value === fresh)
        seen = 1'b1;
      else if (value !== SENSOR_RESET && !bad_code) begin
        report_error("ahb", $sformatf("SENSOR reads %08h after hresetn, expected exactly %08h until it reads %08h",
                                      value, SENSOR_RESET, fresh));
        bad_code = 1'b1;
      end
    end
    if (!seen)
      report_error("ahb", $sformatf("SENSOR did not read %08h after hresetn", fresh));
    stop_streams();
    quiesce();
    check_generation_exact(1);
  endtask

  // ------------------------------------------------------------------
  // Crossings around short resets, for synchronizers that resolve late

  logic [7:0] forbidden_cfg = 8'h00;
  bit         watch_cfg = 1'b0;
  bit         forbidden_cfg_seen = 1'b0;

  // Watch for a configuration that must not reach the sensor
  always @(posedge ref_clk)
    if (watch_cfg && cfg_seen === forbidden_cfg)
      forbidden_cfg_seen = 1'b1;

  task automatic test_crossings();
    logic [7:0]  written;
    logic [31:0] value;
    logic [31:0] codes;
    longint      start;
    bit          seen;
    bit          bad_code;
    int          missed = 0;

    // Drop hresetn right after the write's data phase, so that the sender
    // sends the new word on the reset's first edge, where its toggle also
    // returns to zero. The default sent after the previous reset left the
    // toggle at one, so the toggle changes on that edge.
    start_case("a SENSOR_CFG write sent on the first edge of hresetn never reaches the sensor");
    for (int attempt = 0; attempt < 16; attempt++) begin
      written = 8'h21 + 8'(2 * attempt);
      wait_cycles(400);
      forbidden_cfg = written;
      forbidden_cfg_seen = 1'b0;
      watch_cfg = 1'b1;
      ahb_write(REG_SENSOR_CFG, 32'(written));
      hresetn <= #(drive_ns) 1'b0;
      @(posedge hclk);
      hresetn <= #(drive_ns) 1'b1;
      wait_cycles(400);
      watch_cfg = 1'b0;
      if (forbidden_cfg_seen) begin
        missed++;
        report_error("sensor", $sformatf("the sensor saw SENSOR_CFG %02h, written just before hresetn, in attempt %0d",
                                         written, attempt));
      end
      if (cfg_seen !== SENSOR_CFG_RESET[7:0])
        report_error("sensor", $sformatf("the sensor sees SENSOR_CFG %02h after hresetn in attempt %0d, not the default",
                                         cfg_seen, attempt));
    end
    note($sformatf("%0d of 16 writes just before hresetn reached the sensor", missed));
    check_register("SENSOR_CFG", REG_SENSOR_CFG, SENSOR_CFG_RESET);

    // A copy of the status taken in the cycle after the reset's first edge
    // carries the clk side's stale codes, and hclk must drop it.
    start_case("single-cycle rst_n pulses while SENSOR is read: SENSOR keeps its codes");
    set_sensor_codes(12'h2C9, 10'h137);
    codes = sensor_value(12'h2C9, 10'h137);
    wait_sensor_register(codes, 4000, seen);
    if (!seen)
      report_error("ahb", $sformatf("SENSOR never read %08h", codes));
    missed = 0;
    for (int pulse = 0; pulse < 400; pulse++) begin
      wait_cycles(rng.between(1, 40));
      #(clk_period_ns * 0.37);
      clk_reset_pulse();
      bad_code = 1'b0;
      start = cycle;
      while (cycle - start < 140) begin
        ahb_read(REG_SENSOR, value);
        if (value !== codes && !bad_code) begin
          bad_code = 1'b1;
          missed++;
          report_error("ahb", $sformatf("SENSOR reads %08h after rst_n pulse %0d, expected %08h", value, pulse,
                                        codes));
        end
      end
    end
    note($sformatf("%0d of 400 rst_n pulses changed SENSOR", missed));
  endtask

  // ------------------------------------------------------------------
  // Registers and the sensor readout

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] read_only [$];
    logic [31:0] unmapped [$];
    logic [3:0]  walkers_seen;
    logic [15:0] id;
    longint      seen;
    longint      start;
    bit          flag;
    int unsigned count;
    int unsigned written;
    int unsigned discarded;

    start_case("register reset values");
    check_register("SENSOR", REG_SENSOR, SENSOR_RESET);
    check_register("ID", REG_ID, ID_VALUE);
    check_register("FILL_CTRL", REG_FILL_CTRL, FILL_CTRL_RESET);
    check_register("SENSOR_CFG", REG_SENSOR_CFG, SENSOR_CFG_RESET);
    check_register("CMD_STATUS", REG_CMD_STATUS, 32'h0);
    check_register("BUSY", REG_BUSY, 32'h0);
    for (int slice = 0; slice < PORTS; slice++)
      check_register($sformatf("SLICE%0d_FILLS", slice), fills_address(slice), 32'h0);

    start_case("read-write registers read back their fields");
    ahb_write(REG_FILL_CTRL, 32'hFFFF_FFFF);
    check_register("FILL_CTRL", REG_FILL_CTRL, FILL_CTRL_FIELDS);
    ahb_write(REG_FILL_CTRL, 32'hA5A5_A5A5);
    check_register("FILL_CTRL", REG_FILL_CTRL, 32'hA5A5_A5A5 & FILL_CTRL_FIELDS);
    ahb_write(REG_FILL_CTRL, 32'h0000_0000);
    check_register("FILL_CTRL", REG_FILL_CTRL, 32'h0000_0000);
    ahb_write(REG_SENSOR_CFG, 32'hFFFF_FFFF);
    check_register("SENSOR_CFG", REG_SENSOR_CFG, SENSOR_CFG_FIELDS);
    ahb_write(REG_SENSOR_CFG, 32'h5A5A_5A5A);
    check_register("SENSOR_CFG", REG_SENSOR_CFG, 32'h0000_005A);

    start_case("a read in the cycle after a write returns the new value");
    ahb_write_read(REG_FILL_CTRL, 32'h0000_1203, value);
    if (value !== 32'h0000_1203)
      report_error("ahb", $sformatf("FILL_CTRL reads %08h in the cycle after writing 00001203", value));
    ahb_write_read(REG_SENSOR_CFG, 32'h0000_0037, value);
    if (value !== 32'h0000_0037)
      report_error("ahb", $sformatf("SENSOR_CFG reads %08h in the cycle after writing 00000037", value));

    start_case("unmapped addresses read zero and read-only registers ignore writes");
    unmapped = '{32'h18, 32'h1C, 32'h30, 32'h34, 32'h3C, 32'h40, 32'h80, 32'hFC};
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      check_register("unmapped", unmapped[index], 32'h0);
    end
    read_only = '{REG_ID, REG_SENSOR, REG_CMD_STATUS, REG_BUSY, fills_address(0), fills_address(1),
                  fills_address(2), fills_address(3)};
    foreach (read_only[index])
      ahb_write(read_only[index], 32'hFFFF_FFFF);
    check_register("ID", REG_ID, ID_VALUE);
    check_register("CMD_STATUS", REG_CMD_STATUS, 32'h0);
    check_register("BUSY", REG_BUSY, 32'h0);
    for (int slice = 0; slice < PORTS; slice++)
      check_register($sformatf("SLICE%0d_FILLS", slice), fills_address(slice), 32'h0);
    ahb_read(REG_SENSOR, value);
    if (value[30:26] != 0 || value[15:12] != 0)
      report_error("ahb", $sformatf("SENSOR reads %08h after a write of ones", value));

    start_case("decode on haddr[7:2], hsel and htrans");
    ahb_write(32'hABC0_0004, 32'h0000_0305);
    check_register("FILL_CTRL through an alias", REG_FILL_CTRL, 32'h0000_0305);
    check_register("ID through an alias", 32'hFFFF_FF00, ID_VALUE);
    @(posedge hclk);
    hsel <= #(drive_ns) 1'b0;
    haddr <= #(drive_ns) REG_FILL_CTRL;
    htrans <= #(drive_ns) 2'b10;
    hwrite <= #(drive_ns) 1'b1;
    @(posedge hclk);
    ahb_idle();
    hwdata <= #(drive_ns) 32'h0000_0F0F;
    @(posedge hclk);
    @(posedge hclk);
    hsel <= #(drive_ns) 1'b1;
    haddr <= #(drive_ns) REG_FILL_CTRL;
    htrans <= #(drive_ns) 2'b00;
    hwrite <= #(drive_ns) 1'b1;
    @(posedge hclk);
    ahb_idle();
    hwdata <= #(drive_ns) 32'h0000_0E0E;
    @(posedge hclk);
    check_register("FILL_CTRL after unselected and idle writes", REG_FILL_CTRL, 32'h0000_0305);
    ahb_write(REG_FILL_CTRL, FILL_CTRL_RESET);
    ahb_write(REG_SENSOR_CFG, SENSOR_CFG_RESET);

    start_case("CMD_STATUS and BUSY follow the command link");
    send_command(one_page(16'h0D0D, fresh_page()));
    send_command(command_word(OP_INV_ASID, 16'h0D0D, 16'h0001, 16'h0000));
    send_sync(id);
    send_command(command_word(4'd9, 16'h0D0D, 16'h0001, 16'h0000));
    sync_and_wait(3000);
    check_command_status();
    set_all_walkers(1'b0, 8, 8);
    pool[0].delete();
    pool[0].push_back('{page: 36'h0_0000_1234, vmid: 16'h0D0D, asid: 16'h0001});
    stream_load[0] = 100;
    port_mode[0] = PORT_STREAM;
    wait_cycles(20);
    send_command(command_word(OP_INV_VMID, 16'h0D0E, 16'h0000, 16'h0000));
    send_sync(id);
    walkers_seen = 4'h0;
    start = cycle;
    while (!sync_seen_cycle.exists(id) && cycle - start < 3000) begin
      ahb_read(REG_BUSY, value);
      if (!sync_seen_cycle.exists(id))
        walkers_seen |= value[11:8];
    end
    port_mode[0] = PORT_IDLE;
    note($sformatf("walker busy bits seen during a full walk: %h", walkers_seen));
    if (walkers_seen != 4'hF)
      report_error("ahb", $sformatf("BUSY showed walker busy bits %h during a full walk, expected all four", walkers_seen));
    wait_busy(32'h0000_FFFF, 32'h0, 200, flag);
    if (!flag)
      report_error("ahb", "BUSY not zero once every command finished");

    start_case("fills inside the window after rst_n are counted as discarded");
    for (int index = 0; index < 3; index++)
      send_fill(2, translation(fresh_page(), 16'h0D0D, 16'h0001), 0, model.epoch);
    wait_fills_done(200);
    read_fills(2, written, discarded);
    if (written != 0 || discarded != 3)
      report_error("ahb", $sformatf("SLICE2_FILLS counted %0d written and %0d discarded of three fills in the window",
                                    written, discarded));

    start_case("sensor codes appear in SENSOR with stale clear");
    set_sensor_codes(12'hA5C, 10'h2B3);
    wait_sensor_register(sensor_value(12'hA5C, 10'h2B3), 3000, flag);
    if (!flag)
      report_error("ahb", $sformatf("SENSOR never read %08h", sensor_value(12'hA5C, 10'h2B3)));
    set_sensor_codes(12'h123, 10'h0F0);
    wait_sensor_register(sensor_value(12'h123, 10'h0F0), 3000, flag);
    if (!flag)
      report_error("ahb", $sformatf("SENSOR never read %08h", sensor_value(12'h123, 10'h0F0)));

    start_case("the interval field sets the strobe rate");
    check_sensor_interval(8'h01);
    check_sensor_interval(8'h03);
    check_sensor_interval(8'h07);
    check_sensor_interval(8'hA5);
    ahb_write(REG_SENSOR_CFG, 32'h0000_0000);
    wait_sensor_config(8'h00, 2000, flag);
    if (!flag)
      report_error("sensor", "SENSOR_CFG 00 did not reach the sensor");
    else begin
      count = strobe_count;
      wait_cycles(1500);
      if (strobe_count != count)
        report_error("sensor", "the sensor strobed while disabled");
    end
    ahb_write(REG_SENSOR_CFG, SENSOR_CFG_RESET);
    set_sensor_codes(12'h777, 10'h155);
    wait_sensor_register(sensor_value(12'h777, 10'h155), 3000, flag);
    if (!flag)
      report_error("ahb", "SENSOR did not follow the codes once the sensor was enabled again");
  endtask

  // ------------------------------------------------------------------
  // Randomized traffic against the safety model

  function automatic logic [127:0] random_command(ref target_t targets [PORTS][$]);
    target_t      target = targets[rng.below(PORTS)][rng.below(40)];
    int           choice = rng.below(100);
    logic [127:0] word;
    if (choice < 30)
      word = command_range(target.vmid, target.asid, target.page, 2'(rng.below(4)), 20'd0, rng.chance(50));
    else if (choice < 45)
      word = command_range(target.vmid, target.asid, 36'(target.page - 36'(rng.below(8))), 2'(rng.below(4)),
                           rng.chance(5) ? 20'(rng.next()) : 20'(rng.below(40)), rng.chance(50));
    else if (choice < 53)
      word = command_word(OP_INV_ASID, target.vmid, target.asid, 16'h0000);
    else if (choice < 57)
      word = command_word(OP_INV_VMID, target.vmid, 16'h0000, 16'h0000);
    else if (choice < 60)
      word = command_word(OP_INV_ALL, 16'h0000, 16'h0000, 16'h0000);
    else if (choice < 62)
      word = command_word(4'(rng.between(5, 15)), target.vmid, target.asid, 16'(rng.next()));
    else
      word = command_sync(new_sync_id());
    word[15:7] = 9'(rng.next());
    word[127:120] = 8'(rng.next());
    return word;
  endfunction

  task automatic test_random();
    target_t      targets [PORTS][$];
    target_t      target;
    logic [127:0] word;
    message_t     message;
    longint       phase_end;
    int unsigned  written_total;
    int unsigned  discarded_total;

    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < 40; index++) begin
        target.page = {28'h012_3400 + 28'(rng.below(3)), 8'(8'h30 + 8'(rng.below(10)))};
        target.vmid = 16'h0200 + 16'(rng.below(2));
        target.asid = 16'h0040 + 16'(rng.below(2));
        if (rng.chance(15))
          global_pages[{target.vmid, target.page}] = 1'b1;
        targets[port].push_back(target);
      end

    wait_fill_window();
    start_case($sformatf("randomized traffic with seed %0d", seed));
    junk_reserved = 1'b1;
    long_walk_pct = 3;
    for (int port = 0; port < PORTS; port++) begin
      set_pool(port, targets[port]);
      port_mode[port] = PORT_STREAM;
      set_walker(port, 1'b1, 5, 200);
    end

    for (int phase = 0; phase < 8; phase++) begin
      for (int port = 0; port < PORTS; port++) begin
        stream_load[port] = rng.between(30, 100);
        resp_mode[port] = rng.chance(50) ? READY_ALWAYS : READY_RANDOM;
        resp_ready_pct[port] = rng.between(20, 90);
      end
      done_mode = rng.chance(50) ? READY_ALWAYS : READY_RANDOM;
      done_ready_pct = rng.between(5, 80);
      if (phase == 3)
        resp_mode[rng.below(PORTS)] = READY_HELD;
      if (phase == 5)
        done_mode = READY_HELD;
      phase_end = cycle + 900;
      // Keep the walks within what four slices can do under lookup load
      while (cycle < phase_end) begin
        wait_cycles(rng.between(20, 250));
        word = random_command(targets);
        message = decode_command(word);
        // Change the tables of every page that the command removes
        if (!message.sync)
          for (int port = 0; port < PORTS; port++)
            foreach (targets[port][index])
              if (message_matches(message, translation(targets[port][index].page, targets[port][index].vmid,
                                                       targets[port][index].asid)))
                remap(targets[port][index].page, targets[port][index].vmid, targets[port][index].asid);
        send_command(word);
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      resp_mode[port] = READY_ALWAYS;
      port_mode[port] = PORT_IDLE;
    end
    done_mode = READY_ALWAYS;
    long_walk_pct = 0;
    wait_fills_done(4000);
    quiesce(20000);
    note($sformatf("hits %0d %0d %0d %0d, misses %0d %0d %0d %0d", hit_count[0], hit_count[1], hit_count[2],
                   hit_count[3], miss_count[0], miss_count[1], miss_count[2], miss_count[3]));
    check_fill_counters(written_total, discarded_total);
    note($sformatf("%0d fills written and %0d discarded", written_total, discarded_total));
    check_command_status();
    check_generation_exact(rng.below(PORTS));
  endtask

  // ------------------------------------------------------------------
  // All sets of all slices: replacement, one-set walks and invalidate-all

  localparam logic [15:0] SETS_VMID = 16'h0800;
  localparam logic [15:0] SETS_ASID = 16'h0080;

  // Entries of one set, the same on all slices
  function automatic entry_t set_entry(int set_index, int number);
    return translation({28'h0C0_0000 + 28'(number), 8'(set_index)}, SETS_VMID, SETS_ASID);
  endfunction

  // Fill entries into all sets of all slices, set by set, with the
  // generation that a miss on each slice has just returned
  task automatic fill_sets(int first, int count);
    for (int port = 0; port < PORTS; port++)
      check_generation_exact(port);
    for (int number = first; number < first + count; number++)
      for (int set_index = 0; set_index < SETS; set_index++)
        for (int port = 0; port < PORTS; port++)
          send_fill(port, set_entry(set_index, number), longint'(model.issued), model.epoch);
    wait_fills_done(SETS * PORTS * count + 2000);
    quiesce();
  endtask

  // Look up the entries of each set that are present or were filled in the
  // last rounds. The present ways go in an order that leaves way (set + round)
  // mod 4 as the next victim, and the sets go in an order that ends with set
  // round, so that a tree that follows the hits of another set shows.
  task automatic verify_sets(int count, int round, int oldest = -1);
    for (int step = 0; step < SETS; step++) begin
      int     set_index = (round + 1 + step) % SETS;
      int     target = (set_index + round) % WAYS;
      int     first_half = target / 2;
      int     ways [$];
      slot_t  slot;
      entry_t entry;
      bit     present;

      // Entries no longer present, which must miss
      for (int number = oldest >= 0 ? oldest : (count > 6 ? count - 6 : 0); number < count; number++) begin
        entry = set_entry(set_index, number);
        present = 1'b0;
        for (int way = 0; way < WAYS; way++)
          if (model.image[set_index][way].state == SLOT_SURE && model.image[set_index][way].entry.page == entry.page)
            present = 1'b1;
        if (!present)
          for (int port = 0; port < PORTS; port++)
            lookup_predicted(port, entry.page, SETS_VMID, SETS_ASID);
      end

      // Present entries: the target's half first with the target leading,
      // then the other half in an order that alternates
      ways = '{target, target ^ 1};
      if ((set_index / 4 + round) % 2 == 0)
        ways = {ways, (1 - first_half) * 2, (1 - first_half) * 2 + 1};
      else
        ways = {ways, (1 - first_half) * 2 + 1, (1 - first_half) * 2};
      foreach (ways[index]) begin
        slot = model.image[set_index][ways[index]];
        if (slot.state != SLOT_SURE)
          continue;
        for (int port = 1; port < PORTS; port++)
          if (model.image[port * SETS + set_index][ways[index]].entry.page != slot.entry.page)
            report_error("model", $sformatf("slices 0 and %0d differ in set %02h way %0d", port, set_index,
                                            ways[index]));
        for (int port = 0; port < PORTS; port++)
          lookup_predicted(port, slot.entry.page, SETS_VMID, SETS_ASID);
      end
    end
    wait_lookups_done(8000);
  endtask

  task automatic test_sets();
    int          way;
    slot_t       slot;
    int unsigned written_total;
    int unsigned discarded_total;

    wait_fill_window();
    set_all_walkers(1'b0, 8, 24);

    start_case("four fills into each set of each slice");
    fill_sets(0, 4);
    verify_sets(4, 0);

    // Two fills in a row show the tree as the first fill left it, and a
    // single fill shows it as the hits left it
    start_case("rounds of replacement after hits in varied orders");
    for (int round = 1; round <= 4; round++) begin
      fill_sets(2 * round + 2, 2);
      verify_sets(2 * round + 4, round);
    end
    fill_sets(12, 1);
    verify_sets(13, 5);

    // Each walk clears one way, chosen so that the neighbouring sets and the
    // set that differs in bit 7 hold other entries in that way
    start_case("one-set walks clear one way of their own set only");
    for (int set_index = 0; set_index < SETS; set_index++) begin
      way = (set_index + 2 * (set_index / 128)) % WAYS;
      slot = model.image[set_index][way];
      if (slot.state != SLOT_SURE) begin
        report_error("model", $sformatf("set %02h way %0d is not known before its walk", set_index, way));
        continue;
      end
      send_command(one_page(SETS_VMID, slot.entry.page));
    end
    quiesce();
    verify_sets(13, 6);

    start_case("invalidate-all with all four ways of each set valid");
    fill_sets(13, 1);
    verify_sets(14, 7);
    send_command(command_word(OP_INV_ALL, 16'h0000, 16'h0000, 16'h0000));
    quiesce();
    verify_sets(14, 8, 0);
    check_fill_counters(written_total, discarded_total);
    note($sformatf("%0d fills written and %0d discarded", written_total, discarded_total));
    check_command_status();
  endtask

  // ------------------------------------------------------------------
  // Fills held at a busy slice, back to back and mixed with fills to the
  // other slices

  localparam logic [15:0] STALL_VMID = 16'h0A00;
  localparam logic [15:0] STALL_ASID = 16'h00A0;
  localparam logic [15:0] STALL_WALK_VMID = 16'h0A0F;

  logic [35:0] stall_pages [PORTS][$];

  // Look up every page on its own slice until all the misses return the
  // generation of the last invalidation sent
  task automatic stall_misses();
    bit current = 1'b0;
    for (int attempt = 0; attempt < 8 && !current; attempt++) begin
      for (int port = 0; port < PORTS; port++) begin
        miss_log[port].delete();
        foreach (stall_pages[port][index])
          lookup(port, stall_pages[port][index], STALL_VMID, STALL_ASID, expect_miss());
      end
      wait_lookups_done(2000);
      current = 1'b1;
      for (int port = 0; port < PORTS; port++)
        foreach (miss_log[port][index])
          if (miss_log[port][index].vmid == STALL_VMID && miss_log[port][index].generation != longint'(model.issued))
            current = 1'b0;
      if (!current)
        wait_cycles(16);
    end
    if (!current)
      report_error("lookup", "misses still return an older generation after eight tries");
  endtask

  task automatic send_stall_fill(int slice, logic [35:0] page);
    send_fill(slice, translation(page, STALL_VMID, STALL_ASID), longint'(model.issued), model.epoch);
  endtask

  task automatic test_fill_stall();
    target_t     background [$];
    target_t     target;
    int          others_after [10] = '{0, 0, 0, 1, 0, 1, 1, 0, 1, 2};
    int          other;
    int          port;
    longint      stalls_before;
    entry_t      entry;
    int unsigned written_total;
    int unsigned discarded_total;

    wait_fill_window();
    set_all_walkers(1'b0, 8, 24);

    // Keep every port at full load with lookups that miss
    for (int lookup_port = 0; lookup_port < PORTS; lookup_port++) begin
      background.delete();
      for (int index = 0; index < 16; index++) begin
        target.page = {28'h00B_0000 + 28'(lookup_port), 8'(index * 16 + 3)};
        target.vmid = STALL_VMID + 16'h0001;
        target.asid = STALL_ASID;
        background.push_back(target);
      end
      set_pool(lookup_port, background);
      stream_load[lookup_port] = 100;
      port_mode[lookup_port] = PORT_STREAM;
    end

    for (int slice = 0; slice < PORTS; slice++) begin
      start_case($sformatf("slice %0d: ten fills back to back during a full walk at full lookup load, among six to the others",
                           slice));

      // Take ten fresh pages for this slice and two for each other slice
      for (port = 0; port < PORTS; port++) begin
        stall_pages[port].delete();
        for (int index = 0; index < (port == slice ? 10 : 2); index++)
          stall_pages[port].push_back(fresh_page());
      end

      // Walk every set of every slice for a VMID that holds no entry
      send_command(command_word(OP_INV_VMID, STALL_WALK_VMID, 16'h0000, 16'h0000));
      wait_commands_sent(500);
      stall_misses();

      // Send the fills back to back. The last two go to other slices, so
      // that a word of another slice is on the fill port while this slice
      // still holds fills.
      stalls_before = fill_stall_cycles;
      other = 0;
      foreach (stall_pages[slice][index]) begin
        send_stall_fill(slice, stall_pages[slice][index]);
        repeat (others_after[index]) begin
          port = (slice + 1 + other % 3) % PORTS;
          send_stall_fill(port, stall_pages[port][other / 3]);
          other++;
        end
      end
      wait_fills_done(2000);
      note($sformatf("slice %0d: 16 fills sent, fill_ready low for %0d cycles with a fill waiting", slice,
                     fill_stall_cycles - stalls_before));
      if (fill_stall_cycles - stalls_before < 8)
        report_error("bench", $sformatf("fill port stalled only %0d cycles", fill_stall_cycles - stalls_before));
      quiesce();

      // Every fill hits with its own translation on its own slice and misses on the others
      for (int owner = 0; owner < PORTS; owner++)
        foreach (stall_pages[owner][index]) begin
          entry = translation(stall_pages[owner][index], STALL_VMID, STALL_ASID);
          for (int lookup_port = 0; lookup_port < PORTS; lookup_port++)
            lookup(lookup_port, entry.page, STALL_VMID, STALL_ASID,
                   lookup_port == owner ? expect_hit(entry) : expect_miss());
        end
      wait_lookups_done(4000);
    end

    for (int lookup_port = 0; lookup_port < PORTS; lookup_port++)
      port_mode[lookup_port] = PORT_IDLE;
    quiesce();
    check_fill_counters(written_total, discarded_total);
    note($sformatf("%0d fills written and %0d discarded", written_total, discarded_total));
    if (discarded_total != 0)
      report_error("ahb", $sformatf("%0d fills discarded, none expected", discarded_total));
    check_command_status();
  endtask

  // ------------------------------------------------------------------
  // Run selection, watchdog and verdict

  int unsigned watchdog_cycles = 160000;

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY %s seed %0d: %0d cycles, lookups %0d %0d %0d %0d, fills %0d %0d %0d %0d, commands %0d, SYNCs taken %0d, errors %0d",
             test_name, seed, cycle, lookups_taken[0], lookups_taken[1], lookups_taken[2], lookups_taken[3],
             fills_transferred[0], fills_transferred[1], fills_transferred[2], fills_transferred[3],
             commands_sent, syncs_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    @(posedge clk);
    while (!finished && cycle < watchdog_cycles)
      @(posedge clk);
    if (!finished) begin
      report_error("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // Each run has its own process, which keeps the compiled code of one run
  // apart from the others
  bit started = 1'b0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) * 64'h0000_0001_0000_0001 + 64'(test_name.len()));
    start_up();
    $display("RUN %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
    case (test_name)
      "workload", "commands", "backpressure", "collisions", "generation", "reset_clk", "reset_hclk",
      "registers", "random", "sets", "crossings": started = 1'b1;
      "fill_stall": started = 1'b1;
      default: begin
        report_error("bench", {"no run named ", test_name});
        finish_run();
      end
    endcase
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commands") begin
      test_commands();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "collisions") begin
      test_collisions();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "generation") begin
      test_generation();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_hclk") begin
      test_reset_hclk();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "crossings") begin
      test_crossings();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sets") begin
      test_sets();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill_stall") begin
      test_fill_stall();
      finish_run();
    end
  end

endmodule
