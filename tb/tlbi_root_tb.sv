// TLBI root partition testbench

`timescale 1ns/1ps

module tlbi_root_tb;

  localparam int SLICES = 4;
  localparam int CREDITS = 8;
  localparam int BUFFER_DEPTH = 128;
  localparam int READY_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;

  localparam logic [35:0] LAST_PAGE = 36'hF_FFFF_FFFF;

  // Command opcodes and fields
  localparam logic [3:0] OP_ALL = 4'd0;
  localparam logic [3:0] OP_VMID = 4'd1;
  localparam logic [3:0] OP_ASID = 4'd2;
  localparam logic [3:0] OP_RANGE = 4'd3;
  localparam logic [3:0] OP_SYNC = 4'd4;

  // Clock
  real  clk_period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Ports
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         cmd_done_valid;
  logic         cmd_done_ready = 1'b0;
  logic [15:0]  cmd_done_id;
  logic         tree_valid;
  logic [3:0]   tree_slice;
  logic [107:0] tree_data;
  logic [3:0]   tree_credit = '0;
  logic [3:0]   tree_sync_ack = '0;
  logic [15:0]  status_cmd_count;
  logic [15:0]  status_sync_count;
  logic [7:0]   status_buffer_level;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

  tlbi_root dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .cmd_done_valid      (cmd_done_valid),
    .cmd_done_ready      (cmd_done_ready),
    .cmd_done_id         (cmd_done_id),
    .tree_valid          (tree_valid),
    .tree_slice          (tree_slice),
    .tree_data           (tree_data),
    .tree_credit         (tree_credit),
    .tree_sync_ack       (tree_sync_ack),
    .status_cmd_count    (status_cmd_count),
    .status_sync_count   (status_sync_count),
    .status_buffer_level (status_buffer_level),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Inputs for the next rising edge
  logic         drive_rst_n = 1'b0;
  logic         drive_cmd_valid = 1'b0;
  logic [127:0] drive_cmd_data = '0;
  logic         drive_done_ready = 1'b0;
  logic [3:0]   drive_credit = '0;
  logic [3:0]   drive_sync_ack = '0;

  // Change the inputs at the falling edge. In the model of the RTL that the mutant runs build,
  // an input changed at a rising edge can reach some flops an edge late, as the simulator orders the logic.
  always @(negedge clk) begin
    rst_n = drive_rst_n;
    cmd_valid = drive_cmd_valid;
    cmd_data = drive_cmd_data;
    cmd_done_ready = drive_done_ready;
    tree_credit = drive_credit;
    tree_sync_ack = drive_sync_ack;
  end

  // Run state
  string       test_name;
  int unsigned seed;
  longint      cycle = 0;
  int          errors = 0;
  bit          finished = 1'b0;

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void start_case(string name);
    $display("CASE %s", name);
  endfunction

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic longint unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Reference model of the tree messages

  function automatic logic [107:0] pack_message(bit sync, bit all, bit use_asid, bit any_global,
                                                 logic [15:0] vmid, logic [15:0] asid,
                                                 logic [7:0] first_set, logic [7:0] last_set,
                                                 logic [27:0] tag, logic [27:0] mask);
    return {mask, tag, last_set, first_set, asid, vmid, any_global, use_asid, all, sync};
  endfunction

  // First and last 4 KB page of a range command
  function automatic void range_pages(logic [127:0] command, output logic [35:0] first_page,
                                      output logic [35:0] last_page);
    longint unsigned pages;
    longint unsigned start;
    longint unsigned stop;
    case (command[5:4])
      2'd0: pages = 1;
      2'd1: pages = 4;
      default: pages = 16;
    endcase
    start = longint'(command[99:64]) & ~(pages - 1);
    stop = start + (longint'(command[119:100]) + 1) * pages - 1;
    if (stop > longint'(LAST_PAGE))
      stop = longint'(LAST_PAGE);
    first_page = start[35:0];
    last_page = stop[35:0];
  endfunction

  function automatic logic [107:0] expected_message(logic [127:0] command);
    logic [3:0]  opcode = command[3:0];
    logic [15:0] vmid = command[31:16];
    logic [15:0] asid = command[47:32];
    bit          qualified = command[6];
    logic [35:0] first_page;
    logic [35:0] last_page;
    logic [27:0] differ;
    logic [27:0] mask;
    bit          above;
    case (opcode)
      OP_SYNC: return pack_message(1, 0, 0, 0, '0, '0, '0, '0, '0, '0);
      OP_VMID: return pack_message(0, 0, 0, 0, vmid, '0, 8'd0, 8'd255, '0, '0);
      OP_ASID: return pack_message(0, 0, 1, 0, vmid, asid, 8'd0, 8'd255, '0, '0);
      OP_RANGE: begin
        range_pages(command, first_page, last_page);
        if (!qualified)
          asid = '0;
        if (first_page[35:8] == last_page[35:8])
          return pack_message(0, 0, qualified, qualified, vmid, asid, first_page[7:0], last_page[7:0],
                              first_page[35:8], '1);
        differ = first_page[35:8] ^ last_page[35:8];
        above = 1'b0;
        for (int bit_index = 27; bit_index >= 0; bit_index--) begin
          above = above | differ[bit_index];
          mask[bit_index] = ~above;
        end
        return pack_message(0, 0, qualified, qualified, vmid, asid, 8'd0, 8'd255, first_page[35:8], mask);
      end
      default: return pack_message(0, 1, 0, 0, '0, '0, '0, '0, '0, '0);
    endcase
  endfunction

  // A walk message removes a page of its VMID when the page's set is walked and its masked tag matches
  function automatic bit message_removes(logic [107:0] message, logic [35:0] page);
    logic [7:0]  first_set = message[43:36];
    logic [7:0]  last_set = message[51:44];
    logic [27:0] tag = message[79:52];
    logic [27:0] mask = message[107:80];
    return (page[7:0] >= first_set) && (page[7:0] <= last_set) && (((page[35:8] ^ tag) & mask) == '0);
  endfunction

  function automatic string describe(logic [107:0] message);
    return $sformatf("sync %0d all %0d use_asid %0d global %0d vmid %h asid %h sets %0d..%0d tag %h mask %h",
                     message[0], message[1], message[2], message[3], message[19:4], message[35:20],
                     message[43:36], message[51:44], message[79:52], message[107:80]);
  endfunction

  // ------------------------------------------------------------------
  // Stimulus and slice settings, changed by the runs

  int link_percent = 100;
  int done_ready_percent = 100;
  int take_percent [SLICES] = '{100, 100, 100, 100};
  int ack_delay_max [SLICES] = '{4, 4, 4, 4};

  logic [127:0] pending_commands [$];

  // ------------------------------------------------------------------
  // Bench records

  typedef struct {
    logic [127:0] command;
    logic [107:0] message;
    int           number;
  } expected_t;

  expected_t    expected [SLICES][$];
  logic [107:0] held [SLICES][$];
  int           in_flight [SLICES];
  int           syncs_open [SLICES];
  int           ack_countdown [SLICES];
  int           acks_given [SLICES];
  int           messages_received [SLICES];

  logic [15:0]  expected_sync [$];
  int           commands_taken = 0;
  int           syncs_done = 0;
  int           commands_total = 0;
  int           resets = 0;

  bit           reset_seen = 1'b0;
  bit           reset_previous = 1'b0;
  int           cycles_since_reset = 0;
  bit           ready_seen_since_reset = 1'b0;
  bit           done_valid_previous = 1'b0;
  bit           done_ready_previous = 1'b0;
  logic [15:0]  done_id_previous;
  bit           done_taken_previous = 1'b0;
  logic [15:0]  cmd_count_previous;
  logic [15:0]  sync_count_previous;
  int           low_level_cycles = 0;

  function automatic void report_error(string where, string text);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d %s: %s", cycle, where, text);
  endfunction

  function automatic void clear_records();
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice].delete();
      held[slice].delete();
      in_flight[slice] = 0;
      syncs_open[slice] = 0;
      ack_countdown[slice] = 0;
      acks_given[slice] = 0;
      messages_received[slice] = 0;
    end
    expected_sync.delete();
    commands_taken = 0;
    syncs_done = 0;
  endfunction

  function automatic int fewest_acks();
    int fewest = acks_given[0];
    for (int slice = 1; slice < SLICES; slice++)
      if (acks_given[slice] < fewest)
        fewest = acks_given[slice];
    return fewest;
  endfunction

  function automatic int most_received();
    int most = messages_received[0];
    for (int slice = 1; slice < SLICES; slice++)
      if (messages_received[slice] > most)
        most = messages_received[slice];
    return most;
  endfunction

  // ------------------------------------------------------------------
  // Checks on the outputs as they stand at each edge

  function automatic void check_reset_outputs();
    if (cmd_ready !== 1'b0 || cmd_done_valid !== 1'b0 || tree_valid !== 1'b0 || tree_slice !== 4'b0000)
      report_error("reset", $sformatf("cmd_ready %b cmd_done_valid %b tree_valid %b tree_slice %b after a reset edge",
                                      cmd_ready, cmd_done_valid, tree_valid, tree_slice));
    if (status_cmd_count !== 16'd0 || status_sync_count !== 16'd0 || status_buffer_level !== 8'd0)
      report_error("reset", $sformatf("status %h %h %h after a reset edge",
                                      status_cmd_count, status_sync_count, status_buffer_level));
  endfunction

  function automatic void check_tree();
    int slice;
    expected_t entry;
    logic [35:0] first_page;
    logic [35:0] last_page;
    logic [107:0] care;
    if (!tree_valid) begin
      if (tree_slice !== 4'b0000)
        report_error("tree", $sformatf("tree_slice %b while tree_valid is low", tree_slice));
      return;
    end
    if (!$onehot(tree_slice)) begin
      report_error("tree", $sformatf("tree_slice %b is not one-hot while tree_valid is high", tree_slice));
      return;
    end
    slice = $clog2(tree_slice);
    if (in_flight[slice] >= CREDITS) begin
      report_error("tree", $sformatf("slice %0d got a message with %0d messages unanswered by credits",
                                     slice, in_flight[slice]));
    end
    in_flight[slice]++;
    messages_received[slice]++;
    held[slice].push_back(tree_data);
    if (expected[slice].size() == 0) begin
      report_error("tree", $sformatf("slice %0d got a message with none due: %s", slice, describe(tree_data)));
      return;
    end
    entry = expected[slice].pop_front();

    // Compare every field, but the tag bits that a range's mask ignores
    care = '1;
    if (entry.command[3:0] == OP_RANGE)
      care[79:52] = entry.message[107:80];
    if (((tree_data ^ entry.message) & care) != '0)
      report_error("tree", $sformatf("slice %0d, command %0d (%h): got %s, expected %s", slice, entry.number,
                                     entry.command, describe(tree_data), describe(entry.message)));

    // Cover the range's first, last and a middle page, whatever the conversion
    if (entry.command[3:0] == OP_RANGE) begin
      range_pages(entry.command, first_page, last_page);
      if (!message_removes(tree_data, first_page) || !message_removes(tree_data, last_page) ||
          !message_removes(tree_data, first_page + (last_page - first_page) / 2))
        report_error("tree", $sformatf("slice %0d, command %0d: %s leaves part of pages %h..%h", slice,
                                       entry.number, describe(tree_data), first_page, last_page));
    end
  endfunction

  function automatic void check_link();
    expected_t entry;
    if (!(cmd_valid && cmd_ready))
      return;
    entry.command = pending_commands.pop_front();
    entry.message = expected_message(entry.command);
    entry.number = commands_total;
    commands_total++;
    commands_taken++;
    for (int slice = 0; slice < SLICES; slice++)
      expected[slice].push_back(entry);
    if (entry.command[3:0] == OP_SYNC)
      expected_sync.push_back(entry.command[63:48]);
  endfunction

  function automatic void check_done();
    bit taken = cmd_done_valid && cmd_done_ready;
    if (done_valid_previous && !done_ready_previous) begin
      if (!cmd_done_valid)
        report_error("done", "cmd_done_valid fell before its transfer");
      else if (cmd_done_id !== done_id_previous)
        report_error("done", $sformatf("cmd_done_id changed from %h to %h before its transfer",
                                       done_id_previous, cmd_done_id));
    end
    if (cmd_done_valid) begin
      if (expected_sync.size() == 0)
        report_error("done", $sformatf("completion %h with no SYNC outstanding", cmd_done_id));
      else begin
        if (cmd_done_id !== expected_sync[0])
          report_error("done", $sformatf("completion %h, expected SYNC %h", cmd_done_id, expected_sync[0]));
        if (fewest_acks() <= syncs_done)
          report_error("done", $sformatf("SYNC %h completed with acknowledgements %0d %0d %0d %0d for %0d SYNCs",
                                         expected_sync[0], acks_given[0], acks_given[1], acks_given[2],
                                         acks_given[3], syncs_done + 1));
      end
    end
    if (taken) begin
      if (done_taken_previous)
        report_error("done", "completions in two consecutive cycles");
      if (expected_sync.size() != 0)
        void'(expected_sync.pop_front());
      syncs_done++;
    end
    done_valid_previous = cmd_done_valid;
    done_ready_previous = cmd_done_ready;
    done_id_previous = cmd_done_id;
    done_taken_previous = taken;
  endfunction

  function automatic void check_status();
    logic [15:0] commands = 16'(commands_taken);
    logic [15:0] step;
    step = status_cmd_count - cmd_count_previous;
    if (step > 16'd1)
      report_error("status", $sformatf("status_cmd_count moved from %0d to %0d", cmd_count_previous, status_cmd_count));
    if (commands - status_cmd_count >= 16'h8000)
      report_error("status", $sformatf("status_cmd_count %0d ahead of %0d commands", status_cmd_count, commands_taken));
    step = status_sync_count - sync_count_previous;
    if (step > 16'd1)
      report_error("status", $sformatf("status_sync_count moved from %0d to %0d", sync_count_previous, status_sync_count));
    if (16'(fewest_acks()) - status_sync_count >= 16'h8000)
      report_error("status", $sformatf("status_sync_count %0d ahead of the acknowledgements", status_sync_count));
    if (status_buffer_level > 8'(BUFFER_DEPTH))
      report_error("status", $sformatf("status_buffer_level %0d", status_buffer_level));
    if (int'(status_buffer_level) > commands_taken - most_received())
      report_error("status", $sformatf("status_buffer_level %0d with %0d commands taken and %0d sent", status_buffer_level,
                                       commands_taken, most_received()));

    // Ready falls only when the buffer is full
    if (status_buffer_level < 8'(BUFFER_DEPTH - 8))
      low_level_cycles++;
    else
      low_level_cycles = 0;
    if (low_level_cycles > 2 && !cmd_ready)
      report_error("link", $sformatf("cmd_ready low with the buffer at %0d", status_buffer_level));
    cmd_count_previous = status_cmd_count;
    sync_count_previous = status_sync_count;
  endfunction

  // Count returns seen by the root at this edge
  function automatic void count_returns();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (tree_credit[slice])
        in_flight[slice]--;
      if (tree_sync_ack[slice])
        acks_given[slice]++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Clocked bench: checks first, then the drive for the next cycle

  always @(posedge clk) begin
    cycle++;

    if (reset_seen && reset_previous)
      check_reset_outputs();

    if (reset_seen && rst_n && !reset_previous) begin
      cycles_since_reset++;
      if (cmd_ready)
        ready_seen_since_reset = 1'b1;
      if (!ready_seen_since_reset && cycles_since_reset > READY_CYCLES)
        report_error("reset", $sformatf("cmd_ready still low %0d cycles after reset", cycles_since_reset));
      check_tree();
      check_done();
      count_returns();
      check_link();
      check_status();
    end

    // Transfers on the edges of the reset are dropped with everything in flight
    if (!rst_n) begin
      if (cmd_valid && cmd_ready)
        void'(pending_commands.pop_front());
      clear_records();
      reset_seen = 1'b1;
      cycles_since_reset = 0;
      ready_seen_since_reset = 1'b0;
      done_valid_previous = 1'b0;
      done_taken_previous = 1'b0;
      cmd_count_previous = '0;
      sync_count_previous = '0;
      low_level_cycles = 0;
    end
    reset_previous = !rst_n;

    drive_link();
    drive_done();
    drive_slices();
  end

  // Present a command, and hold it until its transfer
  function automatic void drive_link();
    bit holding = cmd_valid && !cmd_ready;
    if (holding && pending_commands.size() != 0)
      return;
    if (pending_commands.size() != 0 && chance(link_percent)) begin
      drive_cmd_valid = 1'b1;
      drive_cmd_data = pending_commands[0];
    end else begin
      drive_cmd_valid = 1'b0;
      drive_cmd_data = {random_word(), random_word()};
    end
  endfunction

  function automatic void drive_done();
    drive_done_ready = chance(done_ready_percent);
  endfunction

  // Each slice's walker takes a message, returns its credit, and acknowledges a SYNC after a delay
  function automatic void drive_slices();
    logic [3:0] credit = '0;
    logic [3:0] ack = '0;
    logic [107:0] message;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (rst_n && syncs_open[slice] != 0) begin
        if (ack_countdown[slice] > 0)
          ack_countdown[slice]--;
        else begin
          ack[slice] = 1'b1;
          syncs_open[slice]--;
          ack_countdown[slice] = random_below(ack_delay_max[slice] + 1);
        end
      end
      if (rst_n && syncs_open[slice] == 0 && held[slice].size() != 0 && chance(take_percent[slice])) begin
        message = held[slice].pop_front();
        credit[slice] = 1'b1;
        if (message[0]) begin
          syncs_open[slice]++;
          ack_countdown[slice] = random_below(ack_delay_max[slice] + 1);
        end
      end
    end
    drive_credit = credit;
    drive_sync_ack = ack;
  endfunction

  // ------------------------------------------------------------------
  // Commands

  function automatic logic [127:0] make_command(logic [3:0] opcode);
    logic [127:0] word = {random_word(), random_word()};
    word[3:0] = opcode;
    return word;
  endfunction

  function automatic logic [127:0] range_command(logic [1:0] granule, logic [19:0] count, logic [35:0] base,
                                                 bit qualified);
    logic [127:0] word = make_command(OP_RANGE);
    word[5:4] = granule;
    word[6] = qualified;
    word[99:64] = base;
    word[119:100] = count;
    return word;
  endfunction

  function automatic logic [19:0] random_count();
    case (random_below(8))
      0, 1, 2, 3: return 20'(random_below(4));
      4, 5: return 20'(random_below(300));
      6: return 20'(random_below(70000));
      default: return 20'(random_word());
    endcase
  endfunction

  function automatic logic [35:0] random_base();
    logic [35:0] base = 36'(random_word());
    case (random_below(6))
      0: base[7:0] = 8'hF0 | 8'(random_below(16));
      1: base = LAST_PAGE - 36'(random_below(5000));
      2: base[35:8] = 28'h7FF_FFFF;
      default: ;
    endcase
    return base;
  endfunction

  function automatic logic [127:0] random_command();
    int pick = random_below(100);
    logic [127:0] word;
    if (pick < 6)
      word = make_command(OP_ALL);
    else if (pick < 18)
      word = make_command(OP_VMID);
    else if (pick < 30)
      word = make_command(OP_ASID);
    else if (pick < 80)
      word = range_command(2'(random_below(4)), random_count(), random_base(), chance(50));
    else if (pick < 95)
      word = make_command(OP_SYNC);
    else
      word = make_command(4'(5 + random_below(11)));
    return word;
  endfunction

  task automatic queue_random(int count);
    repeat (count)
      pending_commands.push_back(random_command());
  endtask

  // ------------------------------------------------------------------
  // Run helpers

  task automatic set_slices(int percent, int delay_max);
    for (int slice = 0; slice < SLICES; slice++) begin
      take_percent[slice] = percent;
      ack_delay_max[slice] = delay_max;
    end
  endtask

  task automatic start_reset(int length);
    drive_rst_n = 1'b0;
    repeat (length)
      @(posedge clk);
    drive_rst_n = 1'b1;
    @(posedge clk);
    resets++;
  endtask

  function automatic bit quiet();
    if (pending_commands.size() != 0 || cmd_valid || expected_sync.size() != 0)
      return 1'b0;
    for (int slice = 0; slice < SLICES; slice++)
      if (expected[slice].size() != 0 || held[slice].size() != 0 || syncs_open[slice] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Let every command through, then compare the status outputs with the records
  task automatic drain(string label);
    int waited = 0;
    link_percent = 100;
    done_ready_percent = 70;
    set_slices(70, 6);
    while (!quiet() && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!quiet()) begin
      report_error("drain", $sformatf("%s: still busy after %0d cycles, %0d commands unsent, %0d %0d %0d %0d messages due, %0d SYNCs open",
                                      label, waited, pending_commands.size(), expected[0].size(), expected[1].size(),
                                      expected[2].size(), expected[3].size(), expected_sync.size()));
      return;
    end
    repeat (6)
      @(posedge clk);
    if (status_cmd_count !== 16'(commands_taken) || status_sync_count !== 16'(syncs_done) ||
        status_buffer_level !== 8'd0)
      report_error("status", $sformatf("%s: status %0d commands, %0d SYNCs, level %0d, expected %0d, %0d, 0", label,
                                       status_cmd_count, status_sync_count, status_buffer_level, commands_taken,
                                       syncs_done));
    for (int slice = 0; slice < SLICES; slice++)
      if (in_flight[slice] != 0)
        report_error("drain", $sformatf("%s: slice %0d has %0d credits outstanding", label, slice, in_flight[slice]));
    note($sformatf("%s: %0d commands and %0d SYNCs through, in %0d cycles", label, commands_taken, syncs_done, waited));
  endtask

  // Send every queued command under the present settings
  task automatic send_all(int limit);
    int waited = 0;
    while ((pending_commands.size() != 0 || cmd_valid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_commands.size() != 0)
      report_error("link", $sformatf("%0d commands still unsent after %0d cycles", pending_commands.size(), limit));
  endtask

  task automatic wait_link_stall(int limit);
    int low = 0;
    int waited = 0;
    while (low < 16 && waited < limit) begin
      @(posedge clk);
      low = cmd_ready ? 0 : low + 1;
      waited++;
    end
    if (low < 16)
      report_error("link", $sformatf("cmd_ready still high after %0d cycles", limit));
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic test_commands();
    logic [19:0] counts [11] = '{0, 1, 2, 3, 15, 16, 255, 256, 4095, 65535, 20'hF_FFFF};
    logic [35:0] bases [9];
    int number = 0;
    start_case("every opcode, with random unused and reserved fields");
    for (int opcode = 0; opcode < 16; opcode++) begin
      pending_commands.push_back(make_command(4'(opcode)));
      pending_commands.push_back(make_command(OP_SYNC));
    end
    drain("opcodes");

    start_case("ranges of each granule and page count");
    bases = '{36'h0, 36'h1_2345_6780, 36'h1_2345_678B, 36'h0_0000_00FF, 36'h3_0000_00F3, 36'h7_FFFF_FF00,
              LAST_PAGE, LAST_PAGE - 36'd100, 36'hA_5A5A_5A01};
    for (int granule = 0; granule < 4; granule++)
      foreach (counts[c])
        foreach (bases[b]) begin
          pending_commands.push_back(range_command(2'(granule), counts[c], bases[b], number % 2 == 1));
          number++;
          if (number % 10 == 0)
            pending_commands.push_back(make_command(OP_SYNC));
        end
    drain("ranges");

    start_case("random commands with gaps on the link and slow slices");
    link_percent = 40;
    set_slices(30, 20);
    done_ready_percent = 30;
    queue_random(300);
    send_all(20000);
    drain("random mix");
  endtask

  task automatic test_full();
    int level_checks = 0;
    start_case("buffer fills while every slice holds its credits");
    set_slices(0, 0);
    queue_random(BUFFER_DEPTH + 100);
    wait_link_stall(2000);
    repeat (40) begin
      @(posedge clk);
      if (cmd_ready)
        report_error("link", "cmd_ready rose with every slice stalled");
      if (status_buffer_level !== 8'(BUFFER_DEPTH))
        level_checks++;
    end
    if (level_checks != 0)
      report_error("status", $sformatf("status_buffer_level %0d, not %0d, with cmd_ready low", status_buffer_level,
                                       BUFFER_DEPTH));
    for (int slice = 0; slice < SLICES; slice++)
      if (in_flight[slice] != CREDITS)
        report_error("tree", $sformatf("slice %0d holds %0d messages, expected all %0d credits used", slice,
                                       in_flight[slice], CREDITS));
    note($sformatf("buffer full after %0d commands", commands_taken));

    start_case("one slice takes messages while the others hold");
    take_percent[1] = 100;
    repeat (200)
      @(posedge clk);
    drain("full buffer");

    start_case("one slice slow, the others at full rate");
    set_slices(100, 2);
    take_percent[2] = 5;
    queue_random(300);
    send_all(20000);
    drain("slow slice");
  endtask

  task automatic test_syncs();
    start_case("completions held while SYNCs and invalidations stream in");
    done_ready_percent = 0;
    set_slices(100, 3);
    for (int count = 0; count < 80; count++)
      pending_commands.push_back(count % 2 == 0 ? make_command(OP_SYNC) : random_command());
    repeat (3000)
      @(posedge clk);
    if (!cmd_done_valid)
      report_error("done", "no completion offered while held");
    note($sformatf("%0d commands taken with completions held", commands_taken));
    done_ready_percent = 100;
    drain("held completions");

    start_case("one slice acknowledges late");
    set_slices(100, 2);
    ack_delay_max[3] = 300;
    done_ready_percent = 50;
    for (int count = 0; count < 40; count++)
      pending_commands.push_back(count % 4 == 0 ? make_command(OP_SYNC) : random_command());
    repeat (2000)
      @(posedge clk);
    drain("late slice");

    start_case("SYNCs back to back at full rate");
    set_slices(100, 0);
    done_ready_percent = 100;
    for (int count = 0; count < 64; count++)
      pending_commands.push_back(make_command(OP_SYNC));
    repeat (600)
      @(posedge clk);
    drain("back to back");

    start_case("acknowledgements at random delays on each slice");
    for (int slice = 0; slice < SLICES; slice++) begin
      take_percent[slice] = 20 + random_below(81);
      ack_delay_max[slice] = random_below(60);
    end
    done_ready_percent = 60;
    for (int count = 0; count < 120; count++)
      pending_commands.push_back(count % 3 == 0 ? make_command(OP_SYNC) : random_command());
    repeat (3000)
      @(posedge clk);
    drain("random acknowledgements");
  endtask

  task automatic test_reset();
    for (int round = 0; round < 10; round++) begin
      start_case($sformatf("reset %0d in mid-traffic", round));
      link_percent = 50 + random_below(51);
      done_ready_percent = random_below(101);
      for (int slice = 0; slice < SLICES; slice++) begin
        take_percent[slice] = random_below(101);
        ack_delay_max[slice] = random_below(30);
      end
      queue_random(50 + random_below(250));
      repeat (30 + random_below(900))
        @(posedge clk);
      note($sformatf("reset with %0d commands taken and %0d SYNCs open", commands_taken, expected_sync.size()));

      // Keep a command waiting on the link, to be taken in the first cycle of ready
      link_percent = 100;
      queue_random(4);
      start_reset(1 + random_below(6));
    end
    drain("after resets");
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 48; phase++) begin
      start_case($sformatf("random phase %0d", phase));
      link_percent = 20 + random_below(81);
      done_ready_percent = random_below(4) == 0 ? 0 : 10 + random_below(91);
      for (int slice = 0; slice < SLICES; slice++) begin
        take_percent[slice] = random_below(5) == 0 ? 0 : 5 + random_below(96);
        ack_delay_max[slice] = random_below(40);
      end
      queue_random(20 + random_below(150));
      repeat (50 + random_below(600))
        @(posedge clk);
    end
    drain("random");
  endtask

  // ------------------------------------------------------------------
  // Run selection, watchdog and verdict

  int watchdog_cycles = 150000;

  task automatic finish_run();
    finished = 1'b1;
    $display("SUMMARY %s seed %0d: %0d cycles, %0d commands, %0d resets, errors %0d", test_name, seed, cycle,
             commands_total, resets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    @(posedge clk);
    while (!finished && cycle < watchdog_cycles && errors < ERROR_LIMIT)
      @(posedge clk);
    if (!finished) begin
      if (errors < ERROR_LIMIT)
        report_error("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "commands";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state ^= 64'(seed) * 64'h0000_0100_0000_01B3 + 64'(test_name.len());
    $display("RUN %s seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    // Reset from power-up
    repeat (4)
      @(posedge clk);
    start_reset(3);

    case (test_name)
      "commands": test_commands();
      "full": test_full();
      "syncs": test_syncs();
      "reset": test_reset();
      "random": test_random();
      default: report_error("bench", {"no run named ", test_name});
    endcase
    finish_run();
  end

endmodule
