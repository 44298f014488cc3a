// Slice valid and replacement bits

module tlbi_slice_entries
  import tlbi_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [SET_W-1:0] lookup_set,
  output logic [WAYS-1:0]  lookup_valid,

  input  logic [SET_W-1:0] fill_read_set,
  output logic [WAYS-1:0]  fill_entry_valid,
  output logic [2:0]       fill_entry_plru,
  input  logic [SET_W-1:0] fill_set,
  input  logic [WAYS-1:0]  fill_write_way,

  input  logic             clear_all,
  input  logic [SET_W-1:0] clear_set,
  input  logic [WAYS-1:0]  clear_way,

  input  logic             hit_update,
  input  logic [SET_W-1:0] hit_set,
  input  logic [WAYS-1:0]  hit_way
);

  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][WAYS-1:0] valid_next;
  logic [SETS-1:0][2:0]      plru;
  logic [SETS-1:0][2:0]      plru_next;
  logic                      fill_touch;
  logic [2:0]                fill_plru_value;
  logic [2:0]                fill_plru_mask;
  logic [2:0]                hit_plru_value;
  logic [2:0]                hit_plru_mask;
  logic [WAYS-1:0]           read_set_ways;
  logic [WAYS-1:0]           read_clear_ways;
  logic [2:0]                read_plru;

  // Point the tree away from the way just used
  assign fill_touch = |fill_write_way;
  assign fill_plru_value = {fill_write_way[2], fill_write_way[0], fill_write_way[0] | fill_write_way[1]};
  assign fill_plru_mask = {fill_write_way[2] | fill_write_way[3], fill_write_way[0] | fill_write_way[1], 1'b1};
  assign hit_plru_value = {hit_way[2], hit_way[0], hit_way[0] | hit_way[1]};
  assign hit_plru_mask = {hit_way[2] | hit_way[3], hit_way[0] | hit_way[1], 1'b1};

  // Set on a fill, clear on a walk match or invalidate-all, clear winning
  for (genvar index = 0; index < SETS; index++) begin : gen_set
    logic fill_select;
    logic clear_select;
    logic hit_select;

    assign fill_select = fill_set == SET_W'(index);
    assign clear_select = clear_set == SET_W'(index);
    assign hit_select = hit_set == SET_W'(index);
    // A walk clears only a way that is valid in its data cycle, so a fill into
    // an invalid way that still holds a matching tag is kept.
    assign valid_next[index] = (valid[index] | (fill_write_way & {WAYS{fill_select}}))
                             & ~(clear_way & valid[index] & {WAYS{clear_select}})
                             & ~{WAYS{clear_all}};

    // Let a fill win over a hit on the same set
    always_comb begin
      plru_next[index] = plru[index];
      if (fill_touch & fill_select) begin
        plru_next[index] = (plru[index] & ~fill_plru_mask) | (fill_plru_value & fill_plru_mask);
      end else if (hit_update & hit_select) begin
        plru_next[index] = (plru[index] & ~hit_plru_mask) | (hit_plru_value & hit_plru_mask);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      plru <= '0;
    end else begin
      valid <= valid_next;
      plru <= plru_next;
    end
  end

  // Read the lookup set
  assign lookup_valid = valid[lookup_set];

  // Read the next fill's set a cycle ahead, with this cycle's updates applied
  assign read_set_ways = fill_write_way & {WAYS{fill_set == fill_read_set}};
  assign read_clear_ways = (clear_way & valid[fill_read_set] & {WAYS{clear_set == fill_read_set}})
                         | {WAYS{clear_all}};

  always_comb begin
    read_plru = plru[fill_read_set];
    if (fill_touch & (fill_set == fill_read_set)) begin
      read_plru = (read_plru & ~fill_plru_mask) | (fill_plru_value & fill_plru_mask);
    end else if (hit_update & (hit_set == fill_read_set)) begin
      read_plru = (read_plru & ~hit_plru_mask) | (hit_plru_value & hit_plru_mask);
    end
  end

  always_ff @(posedge clk) begin
    fill_entry_valid <= (valid[fill_read_set] | read_set_ways) & ~read_clear_ways;
    fill_entry_plru <= read_plru;
  end

endmodule
