// Unit testbench of uoc_way_group with the behavioural macro model

module way_group_tb;

  logic         clk;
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
  );

  // Macro enables, way w in bits 2w+1:2w
  wire [7:0] data_ce = {dut.u_data_w3_h1.ce, dut.u_data_w3_h0.ce, dut.u_data_w2_h1.ce, dut.u_data_w2_h0.ce,
                        dut.u_data_w1_h1.ce, dut.u_data_w1_h0.ce, dut.u_data_w0_h1.ce, dut.u_data_w0_h0.ce};
  wire [7:0] data_we = {dut.u_data_w3_h1.we, dut.u_data_w3_h0.we, dut.u_data_w2_h1.we, dut.u_data_w2_h0.we,
                        dut.u_data_w1_h1.we, dut.u_data_w1_h0.we, dut.u_data_w0_h1.we, dut.u_data_w0_h0.we};
  wire       tag_ce  = dut.u_tag.ce;
  wire       tag_we  = dut.u_tag.we;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // Reference contents
  logic [63:0]  ref_tag [64][4];
  logic [511:0] ref_data [64][4];
  logic [3:0]   ref_valid [64];

  int checks;
  int errors;
  int hit_lookups;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s", what);
    end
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

  int sets [4] = '{5, 17, 0, 63};
  logic [3:0] doms [4] = '{4'd3, 4'd3, 4'd9, 4'd14};

  initial begin
    logic [63:0] entry;
    logic [59:0] key;
    int set;
    int hits;

    for (int s = 0; s < 64; s++) begin
      ref_valid[s] = 4'b0000;
    end
    checks = 0;
    errors = 0;
    hit_lookups = 0;
    rst_n = 1'b0;
    idle_inputs();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill four ways of four sets
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        fill(sets[s], w, make_entry(sets[s], w, doms[(s + w) % 4], 4'(1 + (s * 4 + w) % 8)), make_line());
      end
    end

    // Hits on every way, pipelined across sets
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        add_lookup(sets[s], ref_tag[sets[s]][w][59:0], 4'b1111);
      end
    end
    run_lookups();

    // Misses on context, entry offset, privilege, domain, a masked valid bit and another set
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

    // Replace way 2 of one set, then check that the other three entries survived the merge
    set = sets[0];
    key = ref_tag[set][2][59:0];
    fill(set, 2, make_entry(set, 6, 4'd7, 4'd8), make_line());
    add_lookup(set, key, 4'b1111);
    run_lookups();
    look_up_set(set);
    check_owners(set);

    duplicate_compare(sets[1], 3);

    // A lookup right after a fill sees the new line
    set = sets[3];
    entry = make_entry(set, 5, 4'd1, 4'd2);
    fill(set, 0, entry, make_line());
    look_up_set(set);
    check_owners(set);

    // The tag words in the macro hold exactly the reference entries
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 4; w++) begin
        check(dut.u_tag.u_macro.memory[sets[s]][64*w +: 64] === ref_tag[sets[s]][w], "tag word in the macro");
      end
    end

    check(scan_out == 2'b00, "scan_out");

    @(negedge clk);
    idle_inputs();
    repeat (2) @(negedge clk);
    if (errors == 0) begin
      $display("way_group_tb: %0d checks passed", checks);
      $display("BENCH PASS");
    end
    else begin
      $display("way_group_tb: %0d of %0d checks failed", errors, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule
