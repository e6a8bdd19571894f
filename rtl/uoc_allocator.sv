// Victim choice and occupancy of the cache. In a fill's compare cycle (its slot k+1) the allocator picks
// the first invalid usable way below quota, else walks the pseudo-LRU tree over the usable ways (at quota,
// over the domain's own valid lines), and registers the victim for the merge in k+2. Occupancy is counted
// per domain and per way group, so that the upper group or everything can be cleared at once, and an
// eviction moves one line from the old owner, read from the tag in k+2, to the new one in k+3.
module uoc_allocator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             iso,
  input  logic             hi_on,
  input  logic [7:0]       way_disable,
  input  logic [16*8-1:0]  dom_allow,
  input  logic [16*10-1:0] dom_quota,
  output logic [16*10-1:0] dom_occupancy,

  input  logic [3:0]       s1_dom,

  input  logic             s2_fill,
  input  logic [3:0]       s2_dom,
  input  logic [7:0]       s2_valid_row,
  input  logic [6:0]       s2_lru_row,
  input  logic             install_ok,
  input  logic [3:0]       match_lo,
  input  logic [3:0]       match_hi,
  input  logic [3:0]       dom_match_lo,
  input  logic [3:0]       dom_match_hi,

  output logic             fill_install,
  output logic [2:0]       fill_victim,
  output logic             fill_write_lo,
  output logic             fill_write_hi,
  output logic [3:0]       fill_way,
  input  logic [3:0]       victim_owner_lo,
  input  logic [3:0]       victim_owner_hi,

  output logic             fill_inc,
  output logic [3:0]       fill_dom,
  output logic             drop_inc,

  input  logic             clear_all,
  input  logic             clear_hi,
  input  logic             clear_dom,
  input  logic [3:0]       clear_dom_id
);

  // Usable ways, registered from cycle 1
  logic [7:0] usable_q;
  logic [7:0] allow;
  logic [7:0] usable;

  assign allow = dom_allow[8*s1_dom +: 8];

  always_ff @(posedge clk) begin
    usable_q <= allow & ~way_disable & {{4{hi_on & ~iso}}, 4'hF};
  end

  assign usable = usable_q & {{4{~iso}}, 4'hF};

  // Quota, registered from the occupancy of the cycle before
  logic [15:0] at_quota_q;
  logic [15:0][8:0] occupancy_lo;
  logic [15:0][8:0] occupancy_hi;
  logic [15:0][9:0] occupancy;

  for (genvar d = 0; d < 16; d++) begin : g_total
    assign occupancy[d] = {1'b0, occupancy_lo[d]} + {1'b0, occupancy_hi[d]};
    assign dom_occupancy[10*d +: 10] = occupancy[d];
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 16; d++) begin
      at_quota_q[d] <= occupancy[d] >= dom_quota[10*d +: 10];
    end
  end

  // Restricted tree walk
  // A way is picked when it is a candidate and every bit on its path points to it or finds no candidate
  // on the side it points to. The picks are one-hot for a non-empty candidate set, and each is a flat
  // AND of terms, because the domain matches that form the candidates at quota arrive late.
  function automatic logic [7:0] tree_pick(input logic [7:0] candidates, input logic [6:0] lru);
    logic       left_any;
    logic       right_any;
    logic [3:0] pair_any;
    logic [7:0] pick;
    left_any = |candidates[3:0];
    right_any = |candidates[7:4];
    pair_any[0] = |candidates[1:0];
    pair_any[1] = |candidates[3:2];
    pair_any[2] = |candidates[5:4];
    pair_any[3] = |candidates[7:6];
    pick[0] = candidates[0] & (~lru[0] | ~right_any) & (~lru[1] | ~pair_any[1]) & (~lru[3] | ~candidates[1]);
    pick[1] = candidates[1] & (~lru[0] | ~right_any) & (~lru[1] | ~pair_any[1]) & (lru[3] | ~candidates[0]);
    pick[2] = candidates[2] & (~lru[0] | ~right_any) & (lru[1] | ~pair_any[0]) & (~lru[4] | ~candidates[3]);
    pick[3] = candidates[3] & (~lru[0] | ~right_any) & (lru[1] | ~pair_any[0]) & (lru[4] | ~candidates[2]);
    pick[4] = candidates[4] & (lru[0] | ~left_any) & (~lru[2] | ~pair_any[3]) & (~lru[5] | ~candidates[5]);
    pick[5] = candidates[5] & (lru[0] | ~left_any) & (~lru[2] | ~pair_any[3]) & (lru[5] | ~candidates[4]);
    pick[6] = candidates[6] & (lru[0] | ~left_any) & (lru[2] | ~pair_any[2]) & (~lru[6] | ~candidates[7]);
    pick[7] = candidates[7] & (lru[0] | ~left_any) & (lru[2] | ~pair_any[2]) & (lru[6] | ~candidates[6]);
    return pick;
  endfunction

  // Victim in cycle 2
  // Below quota the victim depends only on registered rows. At quota it depends on the domain matches,
  // which come late from the tag macros, so both are formed apart and quota picks one at the end.
  logic       at_quota;
  logic       duplicate;
  logic [7:0] own_lines;
  logic [7:0] own_usable;
  logic [7:0] invalid_usable;
  logic [7:0] first_invalid;
  logic [7:0] below_pick;
  logic [7:0] own_pick;
  logic [7:0] victim;
  logic       no_candidate;
  logic       install;
  logic       drop;

  assign at_quota = at_quota_q[s2_dom];
  assign duplicate = |{match_hi, match_lo};
  assign own_lines = {dom_match_hi, dom_match_lo};
  assign own_usable = usable & own_lines;
  assign invalid_usable = usable & ~s2_valid_row;
  assign first_invalid = invalid_usable & ~(invalid_usable - 8'd1);

  assign below_pick = |invalid_usable ? first_invalid : tree_pick(usable, s2_lru_row);
  assign own_pick = tree_pick(own_usable, s2_lru_row);
  assign victim = at_quota ? own_pick : below_pick;
  assign no_candidate = at_quota ? ~|own_usable : ~|usable;
  assign install = s2_fill & install_ok & ~duplicate & ~no_candidate;
  assign drop = s2_fill & install_ok & ~duplicate & no_candidate;

  // Cycle 2 to 3
  logic [7:0] valid_row_q;
  logic [3:0] dom_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_install <= 1'b0;
      fill_write_lo <= 1'b0;
      fill_write_hi <= 1'b0;
      drop_inc <= 1'b0;
    end
    else begin
      fill_install <= install;
      fill_write_lo <= install & |victim[3:0];
      fill_write_hi <= install & |victim[7:4];
      drop_inc <= drop;
    end
  end

  always_ff @(posedge clk) begin
    fill_victim[2] <= |victim[7:4];
    fill_victim[1] <= |{victim[7:6], victim[3:2]};
    fill_victim[0] <= |{victim[7], victim[5], victim[3], victim[1]};
    fill_way <= victim[3:0] | victim[7:4];
    valid_row_q <= s2_valid_row;
    dom_q <= s2_dom;
  end

  assign fill_inc = fill_install;
  assign fill_dom = dom_q;

  // Cycle 3 to 4: occupancy move
  logic [3:0] owner;
  logic       moved;
  logic       add_q;
  logic       take_q;
  logic       group_q;
  logic [3:0] add_dom_q;
  logic [3:0] take_dom_q;

  logic       victim_valid;

  assign owner = fill_victim[2] ? victim_owner_hi : victim_owner_lo;
  assign moved = owner != dom_q;
  assign victim_valid = valid_row_q[fill_victim];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_q <= 1'b0;
      take_q <= 1'b0;
    end
    else begin
      add_q <= fill_install & (~victim_valid | moved);
      take_q <= fill_install & victim_valid & moved;
    end
  end

  always_ff @(posedge clk) begin
    group_q <= fill_victim[2];
    add_dom_q <= dom_q;
    take_dom_q <= owner;
  end

  // Occupancy counters
  // The clears win over a move in the same cycle, which can only meet them when isolation is raised out
  // of sequence.
  always_ff @(posedge clk) begin
    for (int d = 0; d < 16; d++) begin
      if (!rst_n || clear_all || (clear_dom && clear_dom_id == 4'(d))) begin
        occupancy_lo[d] <= 9'd0;
      end
      else if (add_q && !group_q && add_dom_q == 4'(d)) begin
        occupancy_lo[d] <= occupancy_lo[d] + 9'd1;
      end
      else if (take_q && !group_q && take_dom_q == 4'(d)) begin
        occupancy_lo[d] <= occupancy_lo[d] - 9'd1;
      end
      if (!rst_n || clear_all || clear_hi || (clear_dom && clear_dom_id == 4'(d))) begin
        occupancy_hi[d] <= 9'd0;
      end
      else if (add_q && group_q && add_dom_q == 4'(d)) begin
        occupancy_hi[d] <= occupancy_hi[d] + 9'd1;
      end
      else if (take_q && group_q && take_dom_q == 4'(d)) begin
        occupancy_hi[d] <= occupancy_hi[d] - 9'd1;
      end
    end
  end

  // Checks
  installed_usable: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    install |-> (victim & usable) != 8'd0 && (victim & (victim - 8'd1)) == 8'd0);
  own_at_quota: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (install && at_quota) |-> (victim & own_lines & s2_valid_row) != 8'd0);
  occupancy_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(take_q && !group_q && occupancy_lo[take_dom_q] == 9'd0) && !(take_q && group_q && occupancy_hi[take_dom_q] == 9'd0));

endmodule
