// Transaction-level reference model of the micro-op cache
`timescale 1ns/1ps
package uoc_model_pkg;

  localparam int SETS = 64;
  localparam int WAYS = 8;
  localparam int DOMAINS = 16;
  localparam logic [31:0] ID_VALUE = 32'h554F_4301;

  typedef enum int {OP_LOOKUP, OP_FILL, OP_COMMAND} op_kind_t;

  // {entry, priv, dom, ctx, vtag}, the order of the tag entry
  typedef struct packed {
    logic [4:0]  entry;
    logic [1:0]  priv;
    logic [3:0]  dom;
    logic [11:0] ctx;
    logic [36:0] vtag;
  } line_key_t;

  typedef struct {
    int           kind;
    longint       accepted;
    bit           killed;
    line_key_t    key;
    logic [5:0]   set;
    logic [3:0]   limit;
    logic [3:0]   count;
    logic [3:0]   deliver;
    bit           first;
    bit           last;
    bit           blocked;
    logic [511:0] uops;
    bit           command_op;
    logic [3:0]   command_dom;
  } op_t;

  typedef struct {
    longint     cycle;
    longint     accepted;
    bit         hit;
    logic [3:0] count;
    logic [3:0] dom;
    int         way;
  } response_t;

  typedef struct {
    logic [63:0] data;
    longint      accepted;
    longint      due;
  } uop_t;

  function automatic line_key_t make_key(logic [47:0] vaddr, logic [11:0] ctx, logic [3:0] dom, logic [1:0] priv);
    line_key_t key;
    key.entry = vaddr[4:0];
    key.priv = priv;
    key.dom = dom;
    key.ctx = ctx;
    key.vtag = vaddr[47:11];
    return key;
  endfunction

  function automatic int min_count(int a, int b);
    return (a < b) ? a : b;
  endfunction

  class uoc_model;

    // array state
    bit           valid [SETS][WAYS];
    line_key_t    tag   [SETS][WAYS];
    logic [3:0]   count [SETS][WAYS];
    logic [511:0] data  [SETS][WAYS];
    logic [6:0]   lru   [SETS];

    // configuration
    logic [7:0]   allow [DOMAINS];
    logic [9:0]   quota [DOMAINS];
    logic [7:0]   way_disable;

    // counters and occupancy
    int unsigned  occupancy [DOMAINS];
    int unsigned  hits      [DOMAINS];
    int unsigned  fills     [DOMAINS];
    int unsigned  drops;
    longint       last_hit_cycle;
    logic [3:0]   last_hit_dom;

    // power and isolation inputs, by cycle
    bit           iso_history [longint];
    longint       upper_off_from;
    longint       upper_on_from;
    bit           clear_pending;

    // domain command in progress
    bit           command_busy;
    logic [3:0]   command_dom;
    bit           command_op;

    // ordering
    op_t          pending  [$];
    response_t    responses [$];
    uop_t         stream   [$];
    longint       miss_kill_until;
    longint       flush_cycle;
    bit           deadline_enable;
    int           execute_delay;

    // last outcome, for tests that steer the array
    int           last_way;
    bit           last_installed;
    bit           last_dropped;

    function new();
      // a flush in a+3 still kills the lookup of cycle a, so execution waits for it
      execute_delay = 3;
      upper_off_from = 64'h7FFF_FFFF_FFFF_FFFF;
      upper_on_from = 64'h7FFF_FFFF_FFFF_FFFF;
      clear_pending = 0;
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        lru[s] = '0;
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          tag[s][w] = '0;
          count[s][w] = '0;
          data[s][w] = '0;
        end
      end
      for (int d = 0; d < DOMAINS; d++) begin
        allow[d] = 8'hFF;
        quota[d] = 10'd512;
        occupancy[d] = 0;
        hits[d] = 0;
        fills[d] = 0;
      end
      way_disable = '0;
      drops = 0;
      last_hit_cycle = -100;
      last_hit_dom = '0;
      command_busy = 0;
      pending.delete();
      responses.delete();
      clear_pending = 0;
      stream.delete();
      miss_kill_until = -100;
      flush_cycle = -100;
      deadline_enable = 0;
    endfunction

    // pseudo-LRU

    function void touch(int set, int way);
      logic [2:0] w;
      w = way[2:0];
      lru[set][0] = ~w[2];
      if (w[2] == 0)
        lru[set][1] = ~w[1];
      else
        lru[set][2] = ~w[1];
      lru[set][3 + w[2:1]] = ~w[0];
    endfunction

    function int walk(int set, logic [7:0] candidates);
      logic [6:0] bits;
      bit upper;
      bit pair;
      bit leaf;
      int base;
      bits = lru[set];
      if (candidates == 0)
        return -1;
      if ((candidates[3:0] != 0) && (candidates[7:4] != 0))
        upper = bits[0];
      else
        upper = (candidates[7:4] != 0);
      base = upper ? 4 : 0;
      if ((candidates[base +: 2] != 0) && (candidates[base + 2 +: 2] != 0))
        pair = upper ? bits[2] : bits[1];
      else
        pair = (candidates[base + 2 +: 2] != 0);
      base = base + (pair ? 2 : 0);
      if (candidates[base] && candidates[base + 1])
        leaf = bits[3 + base / 2];
      else
        leaf = candidates[base + 1];
      return base + (leaf ? 1 : 0);
    endfunction

    // masks

    function bit iso_seen(longint from_cycle, longint to_cycle);
      for (longint c = from_cycle; c <= to_cycle; c++)
        if (iso_history.exists(c) && iso_history[c])
          return 1;
      return 0;
    endfunction

    function logic [7:0] enabled_ways(longint accepted);
      logic [7:0] mask;
      mask = ~way_disable;
      if (upper_off(accepted) || iso_seen(accepted, accepted + 2))
        mask &= 8'h0F;
      return mask;
    endfunction

    function logic [7:0] usable_ways(logic [3:0] dom, longint accepted);
      return allow[dom] & enabled_ways(accepted);
    endfunction

    // the upper group is off for work accepted from the cycle after the request until two cycles after isolation drops
    function bit upper_off(longint accepted);
      return accepted >= upper_off_from && accepted < upper_on_from;
    endfunction

    function void power_request(longint cycle);
      upper_off_from = cycle + 1;
      upper_on_from = 64'h7FFF_FFFF_FFFF_FFFF;
      clear_pending = 1;
    endfunction

    function void power_restored(longint iso_low_cycle);
      upper_on_from = iso_low_cycle + 2;
    endfunction

    // a core reset with the request or the isolation enable high leaves the group off
    function void power_reset(longint cycle, bit off);
      if (off) begin
        if (!(upper_off_from <= cycle && upper_on_from > cycle)) begin
          upper_off_from = cycle;
          upper_on_from = 64'h7FFF_FFFF_FFFF_FFFF;
        end
      end else begin
        upper_off_from = 64'h7FFF_FFFF_FFFF_FFFF;
        upper_on_from = 64'h7FFF_FFFF_FFFF_FFFF;
      end
      clear_pending = 0;
    endfunction

    function int effective_quota(logic [3:0] dom);
      return (quota[dom] > 512) ? 512 : int'(quota[dom]);
    endfunction

    function void clear_upper();
      for (int s = 0; s < SETS; s++)
        for (int w = 4; w < WAYS; w++)
          if (valid[s][w]) begin
            valid[s][w] = 0;
            occupancy[tag[s][w].dom]--;
          end
    endfunction

    function void clear_all();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          valid[s][w] = 0;
      for (int d = 0; d < DOMAINS; d++)
        occupancy[d] = 0;
    endfunction

    function void clear_domain(logic [3:0] dom);
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++)
          if (valid[s][w] && tag[s][w].dom == dom)
            valid[s][w] = 0;
      occupancy[dom] = 0;
    endfunction

    // inspection

    function int find_way(line_key_t key, logic [5:0] set, logic [7:0] enabled);
      for (int w = 0; w < WAYS; w++)
        if (valid[set][w] && enabled[w] && tag[set][w] == key)
          return w;
      return -1;
    endfunction

    function int holds(logic [47:0] vaddr, logic [11:0] ctx, logic [3:0] dom, logic [1:0] priv);
      return find_way(make_key(vaddr, ctx, dom, priv), vaddr[10:5], 8'hFF);
    endfunction

    function int lines_in_set(logic [5:0] set);
      int n;
      n = 0;
      for (int w = 0; w < WAYS; w++)
        n += valid[set][w];
      return n;
    endfunction

    // acceptance, called in the cycle of each handshake in acceptance order

    function void accept_lookup(longint cycle, logic [47:0] vaddr, logic [11:0] ctx, logic [3:0] dom,
                                logic [1:0] priv, logic [3:0] limit);
      op_t op;
      op = '{default: '0};
      op.kind = OP_LOOKUP;
      op.accepted = cycle;
      op.key = make_key(vaddr, ctx, dom, priv);
      op.set = vaddr[10:5];
      op.limit = limit;
      pending.push_back(op);
    endfunction

    function void accept_fill(longint cycle, logic [47:0] vaddr, logic [11:0] ctx, logic [3:0] dom,
                              logic [1:0] priv, logic [3:0] fill_count, logic [3:0] deliver, bit first,
                              bit last, logic [511:0] uops);
      op_t op;
      op = '{default: '0};
      op.kind = OP_FILL;
      op.accepted = cycle;
      op.key = make_key(vaddr, ctx, dom, priv);
      op.set = vaddr[10:5];
      op.count = fill_count;
      op.deliver = deliver;
      op.first = first;
      op.last = last;
      op.uops = uops;
      op.blocked = command_busy && (command_op == 0) && (command_dom == dom);
      pending.push_back(op);
    endfunction

    function void accept_command(longint cycle, bit op_code, logic [3:0] dom);
      op_t op;
      op = '{default: '0};
      op.kind = OP_COMMAND;
      op.accepted = cycle;
      op.command_op = op_code;
      op.command_dom = dom;
      command_busy = 1;
      command_op = op_code;
      command_dom = dom;
      pending.push_back(op);
    endfunction

    // the command op is queued after this cycle's lookup and before its beat
    function void command_done();
      command_busy = 0;
    endfunction

    // fe_flush high in this cycle
    function void flush(longint cycle);
      response_t kept [$];
      foreach (pending[i])
        if (pending[i].accepted <= cycle)
          pending[i].killed = 1;
      foreach (responses[i])
        if (responses[i].cycle <= cycle)
          kept.push_back(responses[i]);
      responses = kept;
      if (miss_kill_until > cycle)
        miss_kill_until = cycle;
      flush_cycle = cycle;
    endfunction

    // after the bench has checked rn_uop of this cycle
    function void end_of_cycle(longint cycle);
      uop_t kept [$];
      if (cycle == flush_cycle + 1) begin
        foreach (stream[i])
          if (stream[i].accepted > flush_cycle)
            kept.push_back(stream[i]);
        stream = kept;
      end
    endfunction

    function void set_iso(longint cycle, bit iso);
      iso_history[cycle] = iso;
      if (iso_history.exists(cycle - 64))
        iso_history.delete(cycle - 64);
    endfunction

    // execute operations accepted execute_delay cycles ago, then apply isolation
    function void tick(longint cycle);
      while (pending.size() > 0 && pending[0].accepted <= cycle - execute_delay) begin
        op_t op;
        op = pending.pop_front();
        if (clear_pending && op.accepted >= upper_off_from) begin
          clear_upper();
          clear_pending = 0;
        end
        case (op.kind)
          OP_LOOKUP:  execute_lookup(op);
          OP_FILL:    execute_fill(op);
          OP_COMMAND: execute_command(op);
        endcase
      end
      if (clear_pending && cycle - execute_delay >= upper_off_from) begin
        clear_upper();
        clear_pending = 0;
      end
      if (iso_history.exists(cycle) && iso_history[cycle])
        clear_upper();
    endfunction

    function void push_uops(logic [511:0] uops, int n, longint accepted, bit is_hit);
      longint due;
      due = (is_hit && deadline_enable && stream.size() == 0 && n > 0) ? accepted + 7 : -1;
      for (int i = 0; i < n; i++) begin
        uop_t u;
        u.data = uops[64*i +: 64];
        u.accepted = accepted;
        u.due = (i == 0) ? due : -1;
        stream.push_back(u);
      end
    endfunction

    function void execute_lookup(op_t op);
      response_t rsp;
      int way;
      if (op.killed || op.accepted <= miss_kill_until)
        return;
      way = find_way(op.key, op.set, enabled_ways(op.accepted));
      rsp.cycle = op.accepted + 4;
      rsp.accepted = op.accepted;
      rsp.dom = op.key.dom;
      rsp.way = way;
      last_way = way;
      if (way >= 0) begin
        rsp.hit = 1;
        rsp.count = 4'(min_count(count[op.set][way], op.limit));
        touch(op.set, way);
        push_uops(data[op.set][way], rsp.count, op.accepted, 1);
      end else begin
        rsp.hit = 0;
        rsp.count = 0;
        miss_kill_until = op.accepted + 4;
      end
      responses.push_back(rsp);
    endfunction

    function void execute_fill(op_t op);
      logic [7:0] enabled;
      logic [7:0] usable;
      logic [7:0] candidates;
      logic [3:0] dom;
      int way;
      last_installed = 0;
      last_dropped = 0;
      last_way = -1;
      if (!op.killed)
        push_uops(op.uops, min_count(op.count, op.deliver), op.accepted, 0);
      if (!(op.first && op.last) || op.blocked)
        return;
      dom = op.key.dom;
      enabled = enabled_ways(op.accepted);
      usable = allow[dom] & enabled;
      if (find_way(op.key, op.set, enabled) >= 0)
        return;
      if (usable == 0) begin
        drops++;
        last_dropped = 1;
        return;
      end
      way = -1;
      if (occupancy[dom] < effective_quota(dom)) begin
        for (int w = WAYS - 1; w >= 0; w--)
          if (usable[w] && !valid[op.set][w])
            way = w;
        if (way < 0)
          way = walk(op.set, usable);
      end else begin
        candidates = '0;
        for (int w = 0; w < WAYS; w++)
          candidates[w] = usable[w] && valid[op.set][w] && tag[op.set][w].dom == dom;
        way = walk(op.set, candidates);
      end
      if (way < 0) begin
        drops++;
        last_dropped = 1;
        return;
      end

      // occupancy moves with the line
      if (!valid[op.set][way]) begin
        occupancy[dom]++;
      end else if (tag[op.set][way].dom != dom) begin
        occupancy[tag[op.set][way].dom]--;
        occupancy[dom]++;
      end

      valid[op.set][way] = 1;
      tag[op.set][way] = op.key;
      count[op.set][way] = op.count;
      data[op.set][way] = op.uops;
      touch(op.set, way);
      fills[dom]++;
      last_installed = 1;
      last_way = way;
    endfunction

    function void execute_command(op_t op);
      if (op.command_op)
        clear_all();
      else
        clear_domain(op.command_dom);
    endfunction

    // responses and counters

    function bit response_due(longint cycle, output response_t rsp);
      if (responses.size() > 0 && responses[0].cycle == cycle) begin
        rsp = responses.pop_front();
        if (rsp.hit) begin
          hits[rsp.dom]++;
          last_hit_cycle = cycle;
          last_hit_dom = rsp.dom;
        end
        return 1;
      end
      return 0;
    endfunction

    function bit idle();
      return pending.size() == 0 && responses.size() == 0 && stream.size() == 0;
    endfunction

    // registers

    // A read taken at the edge that ends cycle c does not yet see a hit whose response is in c.
    function bit read_register(logic [11:0] address, logic [31:0] status, longint cycle, output logic [31:0] value);
      int d;
      d = address[5:2];
      value = '0;
      address[1:0] = 2'b00;
      case (address)
        12'h000: value = ID_VALUE;
        12'h004: value = status;
        12'h008: value = {24'b0, way_disable};
        12'h00C: value = drops;
        default: begin
          if (address >= 12'h100 && address < 12'h140)
            value = {24'b0, allow[d]};
          else if (address >= 12'h140 && address < 12'h180)
            value = {22'b0, quota[d]};
          else if (address >= 12'h180 && address < 12'h1C0)
            value = occupancy[d];
          else if (address >= 12'h200 && address < 12'h240)
            value = hits[d] - ((last_hit_cycle == cycle && last_hit_dom == 4'(d)) ? 1 : 0);
          else if (address >= 12'h240 && address < 12'h280)
            value = fills[d];
          else
            return 0;
        end
      endcase
      return 1;
    endfunction

    // returns 1 for OKAY
    function bit write_register(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
      logic [31:0] old;
      logic [31:0] merged;
      int d;
      d = address[5:2];
      address[1:0] = 2'b00;
      if (address == 12'h008)
        old = {24'b0, way_disable};
      else if (address >= 12'h100 && address < 12'h140)
        old = {24'b0, allow[d]};
      else if (address >= 12'h140 && address < 12'h180)
        old = {22'b0, quota[d]};
      else
        return 0;
      for (int b = 0; b < 4; b++)
        merged[8*b +: 8] = strobe[b] ? value[8*b +: 8] : old[8*b +: 8];
      if (address == 12'h008) begin
        if (merged[7:0] != way_disable)
          clear_all();
        way_disable = merged[7:0];
      end else if (address < 12'h140) begin
        allow[d] = merged[7:0];
      end else begin
        quota[d] = merged[9:0];
      end
      return 1;
    endfunction

    function bit writable(logic [11:0] address);
      return address[11:2] == 10'h002 || (address >= 12'h100 && address < 12'h180);
    endfunction

  endclass

endpackage
