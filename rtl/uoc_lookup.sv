// Lookup pipeline of the micro-op cache. Lookups, fill operations and the invalidate walk enter the input
// register in acceptance order, read the tag macros and the valid and LRU rows in cycle 1, compare in
// cycle 2 and are decided in cycle 3, where the line register loads from the way groups or the fill buffer
// and the response is registered for cycle 4. Queue space for eight micro-ops is reserved when an
// operation enters and the unused part is returned at the line register, so the queue never overflows.
module uoc_lookup #(
  parameter int QUEUE_DEPTH = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         flush,
  input  logic         flush_pin,
  input  logic         iso,
  input  logic         hi_on,
  input  logic [7:0]   way_disable,

  input  logic         fe_req_valid,
  output logic         fe_req_ready,
  input  logic [47:0]  fe_req_vaddr,
  input  logic [11:0]  fe_req_ctx,
  input  logic [3:0]   fe_req_dom,
  input  logic [1:0]   fe_req_priv,
  input  logic [3:0]   fe_req_limit,
  output logic         fe_rsp_valid,
  output logic         fe_rsp_hit,
  output logic [3:0]   fe_rsp_count,

  input  logic         fill_pending,
  input  logic         fill_pending_next,
  input  logic [47:0]  fill_vaddr,
  input  logic [11:0]  fill_ctx,
  input  logic [3:0]   fill_dom,
  input  logic [1:0]   fill_priv,
  input  logic         fill_deliver_ok,
  input  logic [3:0]   fill_deliver_count,
  input  logic [511:0] fill_uops,
  output logic         fill_issue,
  output logic         fill_release,

  input  logic         command_busy,
  input  logic         power_draining,
  input  logic         fill_ahead_command,
  input  logic         fill_ahead_power,
  input  logic         hold_next,
  input  logic         walk_issue,
  input  logic [5:0]   walk_set,
  input  logic [3:0]   walk_dom,
  input  logic         clear_all,
  input  logic         clear_hi,
  output logic         pipe_empty,

  output logic         tag_read,
  output logic [5:0]   tag_set,
  output logic [59:0]  cmp_key,
  output logic [3:0]   cmp_valid_lo,
  output logic [3:0]   cmp_valid_hi,
  output logic         cmp_lookup,
  input  logic [3:0]   match_lo,
  input  logic [3:0]   match_hi,
  input  logic [3:0]   dom_match_lo,
  input  logic [3:0]   dom_match_hi,
  input  logic [3:0]   hit_count_lo,
  input  logic [3:0]   hit_count_hi,
  input  logic [511:0] line_lo,
  input  logic [511:0] line_hi,

  output logic [3:0]   s1_dom,
  output logic         s2_fill,
  output logic [3:0]   s2_dom,
  output logic [7:0]   s2_valid_row,
  output logic [6:0]   s2_lru_row,
  input  logic         fill_install,
  input  logic [2:0]   fill_victim,

  output logic         out_valid,
  output logic [3:0]   out_count,
  output logic [511:0] out_uops,
  input  logic [3:0]   sent_count,

  output logic         hit_inc,
  output logic [3:0]   hit_dom
);

  localparam logic [8:0] DEPTH = 9'(QUEUE_DEPTH);

  // Cycle 1: input register
  logic        ready_q;
  logic        accept;
  logic        s1_valid;
  logic        s1_fill;
  logic        s1_walk;
  logic        s1_live;
  logic        s1_reserved;
  logic [5:0]  s1_set;
  logic [41:0] s1_tag;
  logic [11:0] s1_ctx;
  logic [1:0]  s1_priv;
  logic [3:0]  s1_limit;

  // Cycle 2: compare
  logic        s2_valid;
  logic        s2_walk;
  logic        s2_live;
  logic        s2_reserved;
  logic [5:0]  s2_set;
  logic [3:0]  s2_limit;
  logic [7:0]  s2_cmp_valid;

  // Cycle 3: decision
  logic        s3_valid;
  logic        s3_fill;
  logic        s3_walk;
  logic        s3_live;
  logic        s3_reserved;
  logic [5:0]  s3_set;
  logic [3:0]  s3_dom;
  logic [3:0]  s3_limit;
  logic [7:0]  s3_match;
  logic        s3_match_lo;
  logic        s3_match_hi;
  logic        s3_line_lo;
  logic [3:0]  s3_count_lo;
  logic [3:0]  s3_count_hi;

  // Cycle 4: response and line register
  logic        s4_valid;
  logic        rsp_valid_q;
  logic        rsp_hit_q;
  logic        touch_q;
  logic [3:0]  rsp_count_q;
  logic [5:0]  s4_set;
  logic [2:0]  s4_way;
  logic [3:0]  s4_dom;
  logic        out_valid_q;
  logic [3:0]  out_count_q;
  logic [511:0] line_q;

  // State arrays
  logic [63:0][7:0] valid_q;
  logic [63:0][6:0] lru_q;

  // Queue space
  logic [8:0]  space_q;
  logic [8:0]  space_base;
  logic [8:0]  space_next;
  logic [3:0]  space_return;

  // Kills
  // A miss response kills every lookup behind it in the pipeline and the one accepted in the same cycle.
  // A flush, registered at the pin, kills everything accepted up to the cycle before.
  logic        miss_kill;

  assign miss_kill = rsp_valid_q & ~touch_q;

  // Acceptance and issue
  assign accept = fe_req_valid & ready_q;
  assign fe_req_ready = ready_q;

  // While a command or a power-down holds the pipeline, only the beats accepted before it issue.
  logic fill_allowed;

  assign fill_allowed = ~(command_busy & ~fill_ahead_command) & ~(power_draining & ~fill_ahead_power);
  assign fill_issue = fill_pending & fill_allowed & ~s1_valid & ~s2_valid & ~s3_valid & (space_q >= 9'd8) & rst_n;

  // The input register loads from the pins unless a fill or walk issues, which never meets an acceptance.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_fill <= 1'b0;
      s1_walk <= 1'b0;
      s1_live <= 1'b0;
      s1_reserved <= 1'b0;
    end
    else begin
      s1_valid <= accept | fill_issue | walk_issue;
      s1_fill <= fill_issue;
      s1_walk <= walk_issue;
      s1_live <= accept & ~miss_kill;
      s1_reserved <= accept | (fill_issue & ~flush);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      s1_tag <= {fill_vaddr[4:0], fill_vaddr[47:11]};
      s1_ctx <= fill_ctx;
      s1_priv <= fill_priv;
    end
    else begin
      s1_tag <= {fe_req_vaddr[4:0], fe_req_vaddr[47:11]};
      s1_ctx <= fe_req_ctx;
      s1_priv <= fe_req_priv;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_issue) begin
      s1_set <= fill_vaddr[10:5];
      s1_dom <= fill_dom;
    end
    else if (walk_issue) begin
      s1_set <= walk_set;
      s1_dom <= walk_dom;
    end
    else begin
      s1_set <= fe_req_vaddr[10:5];
      s1_dom <= fe_req_dom;
    end
  end

  always_ff @(posedge clk) begin
    s1_limit <= fe_req_limit;
  end

  assign tag_read = s1_valid;
  assign tag_set = s1_set;

  // Cycle 1 to 2
  logic [7:0] valid_row;
  logic [7:0] usable_ways;

  assign valid_row = valid_q[s1_set];
  assign usable_ways = ~way_disable & {{4{hi_on & ~iso}}, 4'hF};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_fill <= 1'b0;
      s2_walk <= 1'b0;
      s2_live <= 1'b0;
      s2_reserved <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
      s2_fill <= s1_fill;
      s2_walk <= s1_walk;
      s2_live <= s1_live & ~miss_kill & ~flush;
      s2_reserved <= s1_reserved & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    s2_set <= s1_set;
    s2_dom <= s1_dom;
    s2_limit <= s1_limit;
    cmp_key <= {s1_tag[41:37], s1_priv, s1_dom, s1_ctx, s1_tag[36:0]};
    s2_valid_row <= valid_row;
    s2_cmp_valid <= valid_row & usable_ways;
    s2_lru_row <= lru_q[s1_set];
  end

  assign cmp_valid_lo = s2_cmp_valid[3:0];
  assign cmp_valid_hi = s2_cmp_valid[7:4];
  assign cmp_lookup = s2_valid & ~s2_fill & ~s2_walk & s2_live;

  // Cycle 2 to 3
  // A walk keeps the domain matches in the match register, since it has no use for the key matches. The
  // group hits are registered apart, and once more for the line select, which fans out to 512 muxes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_fill <= 1'b0;
      s3_walk <= 1'b0;
      s3_live <= 1'b0;
      s3_reserved <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
      s3_fill <= s2_fill;
      s3_walk <= s2_walk;
      s3_live <= s2_live & ~miss_kill & ~flush;
      s3_reserved <= s2_reserved & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_dom <= s2_dom;
    s3_limit <= s2_limit;
    s3_match <= s2_walk ? {dom_match_hi, dom_match_lo} : {match_hi, match_lo};
    s3_match_lo <= |match_lo;
    s3_match_hi <= |match_hi;
    s3_line_lo <= |match_lo;
    s3_count_lo <= hit_count_lo;
    s3_count_hi <= hit_count_hi;
  end

  // Cycle 3: hit decision
  // A hit on ways 4-7 that meets the isolation enable here becomes a miss, because the clamps have
  // already zeroed its line.
  logic       s3_lookup;
  logic       hit_lo;
  logic       hit_hi;
  logic       hit;
  logic       fill_deliver;
  logic [3:0] stored_count;
  logic [3:0] hit_deliver;
  logic [3:0] delivered;
  logic [2:0] hit_way;

  assign s3_lookup = s3_valid & ~s3_fill & ~s3_walk & s3_live & ~miss_kill & ~flush;
  assign hit_lo = s3_match_lo;
  assign hit_hi = s3_match_hi & ~iso;
  assign hit = s3_lookup & (hit_lo | hit_hi);
  assign fill_deliver = s3_valid & s3_fill & fill_deliver_ok & ~flush;
  assign stored_count = hit_lo ? s3_count_lo : s3_count_hi;
  assign hit_deliver = (stored_count < s3_limit) ? stored_count : s3_limit;
  assign fill_release = s3_valid & s3_fill;

  always_comb begin
    if (hit) begin
      delivered = hit_deliver;
    end
    else if (fill_deliver) begin
      delivered = fill_deliver_count;
    end
    else begin
      delivered = 4'd0;
    end
  end

  always_comb begin
    hit_way[2] = ~hit_lo;
    hit_way[1] = hit_lo ? (s3_match[2] | s3_match[3]) : (s3_match[6] | s3_match[7]);
    hit_way[0] = hit_lo ? (s3_match[1] | s3_match[3]) : (s3_match[5] | s3_match[7]);
  end

  // Cycle 3 to 4
  // The response register takes fe_flush from the pin, so that the response of the lookup in cycle 4
  // is killed and still leaves straight from a flop, because the west outputs settle about 150 ps
  // after the edge. A copy of the hit flop serves the LRU, the kill and the counters, so that the port
  // flop drives the pin alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_hit_q <= 1'b0;
      touch_q <= 1'b0;
      rsp_count_q <= 4'd0;
      out_valid_q <= 1'b0;
    end
    else begin
      s4_valid <= s3_valid & ~s3_walk;
      rsp_valid_q <= s3_lookup & ~flush_pin;
      rsp_hit_q <= hit & ~flush_pin;
      touch_q <= hit & ~flush_pin;
      rsp_count_q <= (hit & ~flush_pin) ? hit_deliver : 4'd0;
      out_valid_q <= hit | fill_deliver;
    end
  end

  always_ff @(posedge clk) begin
    s4_set <= s3_set;
    s4_way <= hit_way;
    s4_dom <= s3_dom;
    out_count_q <= delivered;
  end

  // Line register
  always_ff @(posedge clk) begin
    if (s3_fill) begin
      line_q <= fill_uops;
    end
    else if (s3_line_lo) begin
      line_q <= line_lo;
    end
    else begin
      line_q <= line_hi;
    end
  end

  // Cycle 4: response and delivery
  assign fe_rsp_valid = rsp_valid_q;
  assign fe_rsp_hit = rsp_hit_q;
  assign fe_rsp_count = rsp_count_q;

  assign out_valid = out_valid_q;
  assign out_count = out_count_q;
  assign out_uops = line_q;

  assign hit_inc = touch_q;
  assign hit_dom = s4_dom;

  assign pipe_empty = ~s1_valid & ~s2_valid & ~s3_valid & ~s4_valid;

  // Queue space
  // The unused part of a reservation comes back one cycle after the line register, to keep the count's
  // adder off the hit decision, and a fill takes its share in cycle 1, when ready is already low. A flush
  // empties the queue, so the count restarts from the depth, less the lookup accepted in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_return <= 4'd0;
    end
    else begin
      space_return <= (s3_reserved & ~flush) ? (4'd8 - delivered) : 4'd0;
    end
  end

  always_comb begin
    if (flush) begin
      space_base = DEPTH;
    end
    else if (s1_fill && s1_reserved) begin
      space_base = space_q + 9'(space_return) + 9'(sent_count) - 9'd8;
    end
    else begin
      space_base = space_q + 9'(space_return) + 9'(sent_count);
    end
  end

  assign space_next = accept ? (space_base - 9'd8) : space_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= DEPTH;
    end
    else begin
      space_q <= space_next;
    end
  end

  // Request ready
  // Ready stays low while a fill waits or runs its first three cycles, so that the lookups accepted
  // after a fill beat issue after it and no tag read falls into its merge and write cycles. The pin
  // handshake only steers the last mux, to keep the path from fe_req_valid short. The reset pin clears
  // ready on the edge at which it is first sampled low, while the logic takes its registered copy.
  logic fill_block_next;
  logic room_accept;
  logic room_idle;

  assign fill_block_next = fill_pending_next | fill_issue | (s1_valid & s1_fill) | s2_fill;
  assign room_accept = space_base >= 9'd16;
  assign room_idle = space_base >= 9'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end
    else begin
      ready_q <= rst_pin_n & ~hold_next & ~fill_block_next & (accept ? room_accept : room_idle);
    end
  end

  // LRU touch
  // A fill touches its victim in cycle 3 and a hit touches its way with the response in cycle 4. Both
  // write only the bits on the way's path, so back-to-back hits to one set keep each other's update.
  logic       lookup_touch;
  logic       touch;
  logic [5:0] touch_set;
  logic [2:0] touch_way;
  logic [6:0] touch_mask;
  logic [6:0] touch_bits;

  assign lookup_touch = touch_q;
  assign touch = fill_install | lookup_touch;
  assign touch_set = fill_install ? s3_set : s4_set;
  assign touch_way = fill_install ? fill_victim : s4_way;

  always_comb begin
    touch_mask = 7'd0;
    touch_bits = 7'd0;
    touch_mask[0] = 1'b1;
    touch_bits[0] = ~touch_way[2];
    if (touch_way[2]) begin
      touch_mask[2] = 1'b1;
      touch_bits[2] = ~touch_way[1];
      touch_mask[5 + touch_way[1]] = 1'b1;
      touch_bits[5 + touch_way[1]] = ~touch_way[0];
    end
    else begin
      touch_mask[1] = 1'b1;
      touch_bits[1] = ~touch_way[1];
      touch_mask[3 + touch_way[1]] = 1'b1;
      touch_bits[3 + touch_way[1]] = ~touch_way[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (!rst_n) begin
        lru_q[set] <= 7'd0;
      end
      else if (touch && touch_set == 6'(set)) begin
        lru_q[set] <= (lru_q[set] & ~touch_mask) | touch_bits;
      end
    end
  end

  // Valid bits
  // Clears of all lines or of the upper group win over a fill's set in the same cycle.
  logic       walk_clear;
  logic [7:0] install_way;
  logic [7:0] group_keep;

  assign walk_clear = s3_valid & s3_walk;
  assign group_keep = {{4{~clear_hi}}, 4'hF};

  always_comb begin
    install_way = 8'd0;
    install_way[fill_victim] = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < 64; set++) begin
      if (!rst_n || clear_all) begin
        valid_q[set] <= 8'd0;
      end
      else if (walk_clear && s3_set == 6'(set)) begin
        valid_q[set] <= valid_q[set] & ~s3_match & group_keep;
      end
      else if (fill_install && s3_set == 6'(set)) begin
        valid_q[set] <= (valid_q[set] | install_way) & group_keep;
      end
      else begin
        valid_q[set] <= valid_q[set] & group_keep;
      end
    end
  end

  // Checks
  no_ready_in_reset: assert property (@(posedge clk)
    ready_q |-> rst_n);
  one_way_hits: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s3_lookup |-> (s3_match & (s3_match - 8'd1)) == 8'd0);
  space_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    space_q <= DEPTH);
  reservation_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (accept || fill_issue) |-> space_q >= 9'd8);
  space_not_negative: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !space_next[8]);
  one_touch: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(fill_install && lookup_touch));
  fill_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(fill_issue && (accept || walk_issue)));

endmodule
