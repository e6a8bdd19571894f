// Unit testbench of uoc_way_group with the behavioural macro model

module way_group_tb;

`ifndef CLOCK_PERIOD_NS
  `define CLOCK_PERIOD_NS 1.0
`endif
  localparam int PERIOD_PS = int'(`CLOCK_PERIOD_NS * 1000.0);
  localparam int HIGH_PS = PERIOD_PS / 2;
  localparam int LOW_PS = PERIOD_PS - HIGH_PS;

  wire          clk;
  logic         rst_n;
  logic         tag_read;
  logic [5:0]   tag_set;
  logic [59:0]  cmp_key;
  logic [3:0]   cmp_valid;
  logic         cmp_lookup;
  logic [3:0]   match;
  logic [3:0]   dom_match;
  logic [3:0]   hit_count;
  logic [511:0] line;
  logic         fill_write;
  logic [3:0]   fill_way;
  logic [5:0]   fill_set;
  logic [63:0]  fill_entry;
  logic [511:0] fill_data;
  logic [3:0]   victim_owner;
  logic [1:0]   scan_out;
  logic         scan_en = 1'b0;

  uoc_way_group dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tag_read     (tag_read),
    .tag_set      (tag_set),
    .cmp_key      (cmp_key),
    .cmp_valid    (cmp_valid),
    .cmp_lookup   (cmp_lookup),
    .match        (match),
    .dom_match    (dom_match),
    .hit_count    (hit_count),
    .line         (line),
    .fill_write   (fill_write),
    .fill_way     (fill_way),
    .fill_set     (fill_set),
    .fill_entry   (fill_entry),
    .fill_data    (fill_data),
    .victim_owner (victim_owner),
    .scan_out     (scan_out)
`ifdef UOC_CLOCK_GATES
    , .scan_en    (scan_en)
`endif
  );

  // Macro enables, way w in bits 2w+1:2w
  wire [7:0] data_ce = {dut.u_data_w3_h1.ce, dut.u_data_w3_h0.ce, dut.u_data_w2_h1.ce, dut.u_data_w2_h0.ce,
                        dut.u_data_w1_h1.ce, dut.u_data_w1_h0.ce, dut.u_data_w0_h1.ce, dut.u_data_w0_h0.ce};
  wire [7:0] data_we = {dut.u_data_w3_h1.we, dut.u_data_w3_h0.we, dut.u_data_w2_h1.we, dut.u_data_w2_h0.we,
                        dut.u_data_w1_h1.we, dut.u_data_w1_h0.we, dut.u_data_w0_h1.we, dut.u_data_w0_h0.we};
  wire       tag_ce  = dut.u_tag.ce;
  wire       tag_we  = dut.u_tag.we;

  // 1 ns clock unless CLOCK_PERIOD_NS is given
  logic base_clk = 1'b0;
  logic clock_on = 1'b1;
  bit   clock_stopped;

  always begin
    #(LOW_PS / 1000.0) base_clk = 1'b1;
    #(HIGH_PS / 1000.0) base_clk = 1'b0;
  end

  // A stop holds clk low and takes effect in the low phase, as at the upper group's clock gate
  always @(base_clk or clock_stopped) begin
    if (!base_clk) begin
      clock_on = !clock_stopped;
    end
  end

  assign clk = base_clk & clock_on;

  // Staging gates: tag words 0-3, then data words 0-7
  localparam int GATES = 12;

  wire [GATES-1:0] gate_enable;
  wire [GATES-1:0] gate_clk;
  int              gate_pulses [GATES];

`ifdef UOC_CLOCK_GATES
  for (genvar w = 0; w < 4; w++) begin : g_probe_tag
    assign gate_enable[w] = dut.g_tag_stage[w].u_gate.enable;
    assign gate_clk[w] = dut.g_tag_stage[w].u_gate.gated_clk;
  end

  for (genvar word = 0; word < 8; word++) begin : g_probe_data
    assign gate_enable[4 + word] = dut.g_data_stage[word].u_gate.enable;
    assign gate_clk[4 + word] = dut.g_data_stage[word].u_gate.gated_clk;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_pulses
    always @(posedge gate_clk[gate]) begin
      gate_pulses[gate]++;
    end
  end
`endif

  function automatic string gate_name(input int gate);
    if (gate < 4) begin
      return $sformatf("g_tag_stage[%0d]", gate);
    end
    return $sformatf("g_data_stage[%0d]", gate - 4);
  endfunction

  // Reference contents
  logic [63:0]  ref_tag [64][4];
  logic [511:0] ref_data [64][4];
  logic [3:0]   ref_valid [64];

  int checks;
  int errors;
  int hit_lookups;
  int edges;
  int fill_edges;

  // Cases and gate checks
  string case_name;
  bit    case_open;
  int    case_start;
  int    case_failures;
  string case_first;
  int    cases_passed;
  int    cases_failed;
  int    stray_failures;
  int    messages;
  bit    gate_checks_on;
  int    gate_checks;
  int    gate_errors;
  int    gate_enable_failures [GATES];
  int    gate_clock_failures [GATES];

  function automatic void report(input string what);
    if (case_open) begin
      case_failures++;
      if (case_failures == 1) begin
        case_first = $sformatf("edge %0d: %s", edges, what);
      end
    end else begin
      stray_failures++;
    end
    if (messages < 30) begin
      $display("CHECK FAIL edge %0d: %s%s", edges, case_open ? {"[", case_name, "] "} : "", what);
    end
    messages++;
  endfunction

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      report(what);
    end
  endtask

  function automatic void gate_check(input bit ok, input int gate, input bit enable_check, input string what);
    gate_checks++;
    if (!ok) begin
      gate_errors++;
      if (enable_check) begin
        gate_enable_failures[gate]++;
      end else begin
        gate_clock_failures[gate]++;
      end
      report($sformatf("gate %s %s", gate_name(gate), what));
    end
  endfunction

  function automatic void case_begin(input string name);
    case_name = name;
    case_open = 1'b1;
    case_start = edges;
    case_failures = 0;
    case_first = "";
  endfunction

  function automatic void case_end(input string note = "");
    if (case_failures == 0) begin
      cases_passed++;
      $display("PASS %s: %0d cycles%s", case_name, edges - case_start, note);
    end else begin
      cases_failed++;
      $display("FAIL %s: %0d checks failed in %0d cycles, first at %s", case_name, case_failures,
               edges - case_start, case_first);
    end
    case_open = 1'b0;
  endfunction

  // Every rising edge: each gate's enable against fill_write, then the gated clocks in mid-phase, where a
  // pulse is due with fill_write or scan enable
  always @(posedge clk) begin
    logic pulse_due;
    edges++;
    if (fill_write === 1'b1) begin
      fill_edges++;
    end
`ifdef UOC_CLOCK_GATES
    if (gate_checks_on) begin
      pulse_due = fill_write | scan_en;
      for (int gate = 0; gate < GATES; gate++) begin
        gate_check(gate_enable[gate] === fill_write, gate, 1'b1,
                   $sformatf("enable %b with fill_write %b", gate_enable[gate], fill_write));
      end
      #(HIGH_PS / 2000.0);
      for (int gate = 0; gate < GATES; gate++) begin
        gate_check(gate_clk[gate] === pulse_due, gate, 1'b0,
                   $sformatf("gated clock %b in the high phase, expected %b", gate_clk[gate], pulse_due));
      end
      @(negedge clk);
      #(LOW_PS / 2000.0);
      for (int gate = 0; gate < GATES; gate++) begin
        gate_check(gate_clk[gate] === 1'b0, gate, 1'b0, $sformatf("gated clock %b in the low phase", gate_clk[gate]));
      end
    end
`endif
  end

  // Pulses of every staging gate since the last call must equal the count given
  task automatic check_pulses(input int expected, input string where);
`ifdef UOC_CLOCK_GATES
    for (int gate = 0; gate < GATES; gate++) begin
      gate_check(gate_pulses[gate] == expected, gate, 1'b0,
                 $sformatf("%0d gated clock pulses %s, expected %0d", gate_pulses[gate], where, expected));
      gate_pulses[gate] = 0;
    end
`endif
  endtask

  // With the clock stopped, clk and every gated clock stay low
  task automatic check_stopped();
    check(clk === 1'b0, "clk not held low in the stop");
`ifdef UOC_CLOCK_GATES
    for (int gate = 0; gate < GATES; gate++) begin
      gate_check(gate_clk[gate] === 1'b0, gate, 1'b0, $sformatf("gated clock %b in the stop", gate_clk[gate]));
    end
`endif
  endtask

  function automatic logic [3:0] way_bits(input logic [1:0] data_way);
    return 4'b0001 << data_way;
  endfunction

  function automatic logic [7:0] ce_bits(input logic [3:0] ways);
    logic [7:0] bits;
    for (int w = 0; w < 4; w++) begin
      bits[2*w]   = ways[w];
      bits[2*w+1] = ways[w];
    end
    return bits;
  endfunction

  function automatic logic [63:0] make_entry(input int set, input int way, input logic [3:0] dom, input logic [3:0] count);
    logic [36:0] vtag;
    logic [11:0] ctx;
    logic [4:0]  entry;
    vtag  = {$urandom(), 5'(set)};
    ctx   = 12'h100 + 12'(way);
    entry = 5'(way * 4);
    return {count, entry, 2'b01, dom, ctx, vtag};
  endfunction

  function automatic logic [511:0] make_line();
    logic [511:0] data;
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = $urandom();
    end
    return data;
  endfunction

  // Inputs that are not in use carry noise
  task automatic idle_inputs();
    tag_read   = 1'b0;
    tag_set    = 6'($urandom());
    cmp_key    = 60'({$urandom(), $urandom()});
    cmp_valid  = 4'($urandom());
    cmp_lookup = 1'b0;
    fill_write = 1'b0;
    fill_way   = 4'($urandom());
    fill_set   = 6'($urandom());
    fill_entry = {$urandom(), $urandom()};
    fill_data  = make_line();
  endtask

  // One fill in slots k to k+3, checking the fill compare, the victim's owner and the write enables
  task automatic fill(input int set, input int way, input logic [63:0] entry, input logic [511:0] data);
    logic [3:0] same_dom;
    for (int w = 0; w < 4; w++) begin
      same_dom[w] = ref_valid[set][w] && ref_tag[set][w][52:49] == entry[52:49];
    end

    @(negedge clk);
    idle_inputs();
    tag_read = 1'b1;
    tag_set  = 6'(set);

    @(negedge clk);
    idle_inputs();
    cmp_key   = entry[59:0];
    cmp_valid = ref_valid[set];
    #0.1;
    check(match == 4'b0000, "fill compare found a duplicate");
    check(dom_match == same_dom, "fill compare dom_match");
    check(data_ce == 8'h00, "data macro enabled by a fill compare");

    @(negedge clk);
    idle_inputs();
    fill_write = 1'b1;
    fill_way   = way_bits(2'(way));
    fill_set   = 6'(set);
    fill_entry = entry;
    fill_data  = data;
    #0.1;
    if (ref_valid[set][way]) begin
      check(victim_owner == ref_tag[set][way][52:49], "victim_owner");
    end
    check(!tag_ce && data_ce == 8'h00, "macro enabled in the merge slot");

    @(negedge clk);
    idle_inputs();
    #0.1;
    check(tag_ce && tag_we, "tag macro not written");
    check(data_ce == ce_bits(way_bits(2'(way))) && data_we == ce_bits(way_bits(2'(way))), "data macro enables of the write");

    ref_tag[set][way]   = entry;
    ref_data[set][way]  = data;
    ref_valid[set][way] = 1'b1;
  endtask

  // Back-to-back lookups, one tag read per cycle
  typedef struct {
    int          set;
    logic [59:0] key;
    logic [3:0]  valid;
  } lookup_t;

  lookup_t lookups[$];

  task automatic run_lookups();
    int count = lookups.size();
    logic [3:0] expect_match [$];
    for (int c = 0; c < count + 2; c++) begin
      @(negedge clk);
      idle_inputs();

      if (c < count) begin
        tag_read = 1'b1;
        tag_set  = 6'(lookups[c].set);
      end

      if (c >= 1 && c <= count) begin
        lookup_t lookup = lookups[c-1];
        logic [3:0] hit = 4'b0000;
        logic [3:0] same_dom = 4'b0000;
        logic [3:0] count_expect = 4'd0;
        for (int w = 0; w < 4; w++) begin
          if (lookup.valid[w] && ref_tag[lookup.set][w][59:0] == lookup.key) begin
            hit[w] = 1'b1;
            count_expect = ref_tag[lookup.set][w][63:60];
          end
          same_dom[w] = lookup.valid[w] && ref_tag[lookup.set][w][52:49] == lookup.key[52:49];
        end
        cmp_key    = lookup.key;
        cmp_valid  = lookup.valid;
        cmp_lookup = 1'b1;
        #0.1;
        check(match == hit, $sformatf("lookup %0d: match %b, expected %b", c - 1, match, hit));
        check(dom_match == same_dom, $sformatf("lookup %0d: dom_match %b, expected %b", c - 1, dom_match, same_dom));
        check(hit_count == count_expect, $sformatf("lookup %0d: hit_count", c - 1));
        check(data_ce == ce_bits(hit), $sformatf("lookup %0d: data ce %b", c - 1, data_ce));
        check(!tag_we && data_we == 8'h00, $sformatf("lookup %0d: write during a lookup", c - 1));
        expect_match.push_back(hit);
        if (hit != 4'b0000) begin
          hit_lookups++;
        end
      end

      if (c >= 2) begin
        lookup_t lookup = lookups[c-2];
        logic [3:0] hit = expect_match.pop_front();
        logic [511:0] line_expect = '0;
        for (int w = 0; w < 4; w++) begin
          if (hit[w]) begin
            line_expect = ref_data[lookup.set][w];
          end
        end
        #0.1;
        check(line === line_expect, $sformatf("lookup %0d: line", c - 2));
      end
    end
    lookups.delete();
  endtask

  function automatic void add_lookup(input int set, input logic [59:0] key, input logic [3:0] valid);
    lookup_t lookup;
    lookup.set   = set;
    lookup.key   = key;
    lookup.valid = valid;
    lookups.push_back(lookup);
  endfunction

  // Every valid entry of a set reads back as a hit
  task automatic look_up_set(input int set);
    for (int w = 0; w < 4; w++) begin
      if (ref_valid[set][w]) begin
        add_lookup(set, ref_tag[set][w][59:0], ref_valid[set]);
      end
    end
    run_lookups();
  endtask

  // Fill compare on a key that is already there
  task automatic duplicate_compare(input int set, input int way);
    @(negedge clk);
    idle_inputs();
    tag_read = 1'b1;
    tag_set  = 6'(set);
    @(negedge clk);
    idle_inputs();
    cmp_key   = ref_tag[set][way][59:0];
    cmp_valid = ref_valid[set];
    #0.1;
    check(match == way_bits(2'(way)), "duplicate not found by the fill compare");
    check(data_ce == 8'h00, "data macro enabled by a fill compare");
    @(negedge clk);
    idle_inputs();
    #0.1;
    check(line === '0, "line selected by a fill compare");
  endtask

  // Victim owner of each way, read on the held tag word after a read of the set
  task automatic check_owners(input int set);
    @(negedge clk);
    idle_inputs();
    tag_read = 1'b1;
    tag_set  = 6'(set);
    @(negedge clk);
    idle_inputs();
    for (int w = 0; w < 4; w++) begin
      fill_way = way_bits(2'(w));
      #0.1;
      check(victim_owner == ref_tag[set][w][52:49], $sformatf("set %0d way %0d: victim_owner", set, w));
    end
  endtask

  // The tag words in the macro hold exactly the reference entries of a set
  task automatic check_tag_words(input int set);
    for (int w = 0; w < 4; w++) begin
      if (ref_valid[set][w]) begin
        check(dut.u_tag.u_macro.memory[set][64*w +: 64] === ref_tag[set][w],
              $sformatf("set %0d way %0d: tag word in the macro", set, w));
      end
    end
  endtask

  // Fills into ways 0 to 3 of a set, then every way read back
  task automatic fill_every_way(input int set, input logic [3:0] dom);
    for (int w = 0; w < 4; w++) begin
      fill(set, w, make_entry(set, w, dom + 4'(w), 4'(1 + w)), make_line());
    end
    look_up_set(set);
    check_owners(set);
    check_tag_words(set);
  endtask

  int sets [4] = '{5, 17, 0, 63};
  logic [3:0] doms [4] = '{4'd3, 4'd3, 4'd9, 4'd14};

  initial begin
    logic [63:0] entry;
    logic [59:0] key;
    int set;
    int hits;
    int failed_total;
    int fills_before;

    for (int s = 0; s < 64; s++) begin
      ref_valid[s] = 4'b0000;
    end
    checks = 0;
    errors = 0;
    hit_lookups = 0;
    $display("way_group_tb: %0d ps clock", PERIOD_PS);
    rst_n = 1'b0;
    idle_inputs();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    gate_checks_on = 1'b1;
    check_pulses(0, "in the reset");

    // Fill four ways of four sets
    case_begin("fills of four ways in four sets");
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        fill(sets[s], w, make_entry(sets[s], w, doms[(s + w) % 4], 4'(1 + (s * 4 + w) % 8)), make_line());
      end
    end
    case_end();

    // Hits on every way, pipelined across sets
    case_begin("pipelined hits on every way");
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        add_lookup(sets[s], ref_tag[sets[s]][w][59:0], 4'b1111);
      end
    end
    run_lookups();
    case_end();

    // Misses on context, entry offset, privilege, domain, a masked valid bit and another set
    case_begin("misses");
    set = sets[0];
    key = ref_tag[set][1][59:0];
    hits = hit_lookups;
    add_lookup(set, key ^ (60'd1 << 40), 4'b1111);
    add_lookup(set, key ^ (60'd1 << 57), 4'b1111);
    add_lookup(set, key ^ (60'd1 << 53), 4'b1111);
    add_lookup(set, key ^ (60'd1 << 50), 4'b1111);
    add_lookup(set, key, 4'b1101);
    add_lookup(sets[1], key, 4'b1111);
    add_lookup(set, key, 4'b0010);
    run_lookups();
    check(hit_lookups == hits + 1, "miss cases");
    case_end();

    // Replace way 2 of one set, then check that the other three entries survived the merge
    case_begin("replacement of way 2");
    set = sets[0];
    key = ref_tag[set][2][59:0];
    fill(set, 2, make_entry(set, 6, 4'd7, 4'd8), make_line());
    add_lookup(set, key, 4'b1111);
    run_lookups();
    look_up_set(set);
    check_owners(set);
    case_end();

    case_begin("duplicate compare");
    duplicate_compare(sets[1], 3);
    case_end();

    // A lookup right after a fill sees the new line
    case_begin("lookup right after a fill");
    set = sets[3];
    entry = make_entry(set, 5, 4'd1, 4'd2);
    fill(set, 0, entry, make_line());
    look_up_set(set);
    check_owners(set);
    case_end();

    case_begin("tag words in the macro");
    for (int s = 0; s < 4; s++) begin
      check_tag_words(sets[s]);
    end
    check(scan_out == 2'b00, "scan_out");
    case_end();

    // Every staging gate pulses once per fill and at no other edge
    case_begin("fill into every way");
    check_pulses(fill_edges, "since the reset");
    fills_before = fill_edges;
    fill_every_way(40, 4'd2);
    fill_every_way(41, 4'd11);
    check(fill_edges - fills_before == 8, "fills counted");
    check_pulses(8, "over eight fills");
    case_end();

    // 300 cycles of lookups and idle inputs with noise on the fill inputs, then a fill of way 1
    case_begin("fill after a long stretch without fills");
    fills_before = fill_edges;
    for (int round = 0; round < 10; round++) begin
      for (int s = 0; s < 4; s++) begin
        look_up_set(sets[s]);
      end
      repeat (10) begin
        @(negedge clk);
        idle_inputs();
      end
    end
    check(fill_edges == fills_before, "fill_write in the stretch");
    check_pulses(0, "in the stretch");
    fill(sets[1], 1, make_entry(sets[1], 1, 4'd5, 4'd3), make_line());
    look_up_set(sets[1]);
    check_tag_words(sets[1]);
    check_pulses(1, "over the fill");
    case_end();

    // The upper group after a restore: its clock is held low for 50 cycles, in which fill_write toggles
    // at the gates' open latches and must not reach the staging. The domain reset then stays on for four
    // cycles of the running clock, the valid bits are gone, and every way is filled again.
    case_begin("fill after a clock stop and restore");
    @(negedge clk);
    idle_inputs();
    rst_n = 1'b0;
    clock_stopped = 1'b1;
    repeat (50) begin
      @(negedge base_clk);
      idle_inputs();
      fill_write = 1'($urandom_range(0, 1));
      #(LOW_PS / 2000.0);
      check_stopped();
      @(posedge base_clk);
      fill_write = 1'($urandom_range(0, 1));
      #(HIGH_PS / 2000.0);
      check_stopped();
    end

    // fill_write high when the stop is lifted, but low again before the first rising edge
    @(negedge base_clk);
    idle_inputs();
    fill_write = 1'b1;
    clock_stopped = 1'b0;
    #(LOW_PS / 2000.0);
    fill_write = 1'b0;
    for (int s = 0; s < 64; s++) begin
      ref_valid[s] = 4'b0000;
    end
    repeat (4) begin
      @(negedge clk);
      idle_inputs();
    end
    rst_n = 1'b1;
    check_pulses(0, "in the stop and the domain reset");
    fill_every_way(sets[2], 4'd6);
    fill_every_way(sets[3], 4'd13);
    check_pulses(8, "over eight fills after the restore");
    case_end(", after 50 cycles with the clock stopped");

`ifdef UOC_CLOCK_GATES
    // Scan enable for eight cycles opens every staging gate without a fill, and no macro is written
    case_begin("scan enable opens every staging gate");
    @(negedge clk);
    idle_inputs();
    scan_en = 1'b1;
    repeat (8) begin
      @(negedge clk);
      idle_inputs();
      #0.1;
      check(!tag_we && data_we == 8'h00, "macro written with scan enable");
    end
    scan_en = 1'b0;
    check_pulses(8, "with scan enable");
    fill(sets[0], 3, make_entry(sets[0], 3, 4'd4, 4'd6), make_line());
    look_up_set(sets[0]);
    check_tag_words(sets[0]);
    check_pulses(1, "over the fill after scan");
    case_end();
`endif

    @(negedge clk);
    idle_inputs();
    repeat (2) @(negedge clk);

    $display("way_group_tb: %0d functional checks, %0d failed", checks, errors);
`ifdef UOC_CLOCK_GATES
    $display("clock gates: %0d staging gate checks, %0d failed, %0d edges with fill_write", gate_checks,
             gate_errors, fill_edges);
    if (gate_checks == 0) begin
      report("no clock gate check ran");
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_enable_failures[gate] + gate_clock_failures[gate] > 0) begin
        $display("GATE FAIL %s: %0d enable and %0d gated clock checks failed", gate_name(gate),
                 gate_enable_failures[gate], gate_clock_failures[gate]);
      end
    end
`endif
    failed_total = cases_failed + (stray_failures > 0 ? 1 : 0);
    if (stray_failures > 0) begin
      $display("%0d failed checks outside any case", stray_failures);
    end
    $display("way_group_tb: %0d passed, %0d failed", cases_passed, failed_total);
    if (failed_total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #100000;
    $display("CHECK FAIL watchdog expired at edge %0d", edges);
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
