// Larkana-UOC micro-op cache, top level
module larkana_uoc #(
  parameter int QUEUE_DEPTH = 160,
  parameter int RENAME_CREDITS = 48
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk_en,

  // Fetch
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
  input  logic         fe_flush,

  // Decoder fill
  input  logic         fl_valid,
  output logic         fl_ready,
  input  logic [47:0]  fl_vaddr,
  input  logic [11:0]  fl_ctx,
  input  logic [3:0]   fl_dom,
  input  logic [1:0]   fl_priv,
  input  logic [3:0]   fl_count,
  input  logic [3:0]   fl_deliver,
  input  logic         fl_first,
  input  logic         fl_last,
  input  logic [511:0] fl_uops,

  // Domain commands
  input  logic         dc_valid,
  output logic         dc_ready,
  input  logic         dc_op,
  input  logic [3:0]   dc_dom,
  output logic         dc_done,

  // Rename
  output logic [7:0]   rn_uop_valid,
  output logic [511:0] rn_uop,
  input  logic [3:0]   rn_credit,

  // AXI4-Lite
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Power
  input  logic         pm_sw_off_req,
  output logic         pm_sw_off_ack,
  input  logic         pm_iso_en,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // Pin registers
  // The isolation enable has no reset, so that a core reset never opens the clamps of a domain that is off.
  logic rst_q_n;
  logic iso_q;
  logic flush_q;
  // Kept by name, since the power intent names this net as the isolation signal.
  (* keep *) logic clamp_enable;

  always_ff @(posedge clk) begin
    iso_q <= pm_iso_en;
    flush_q <= fe_flush;
  end

  // The core reset is sampled at aclk edges only, so that the register port and the core logic enter and
  // leave reset on the same edge. A pulse of two core cycles always covers one of them.
  always_ff @(posedge clk) begin
    if (aclk_en)
      rst_q_n <= rst_n;
  end

  // Scan data in the isolation register must not clamp the upper group's chains.
  assign clamp_enable = iso_q & ~test_mode;

  // Clocks
  logic aclk;
  logic hi_clk;
  logic hi_clock_enable;

  uoc_clock_gate u_aclk_gate (
    .clk         (clk),
    .enable      (aclk_en),
    .test_enable (test_mode),
    .gated_clk   (aclk)
  );

  uoc_clock_gate u_hi_gate (
    .clk         (clk),
    .enable      (hi_clock_enable),
    .test_enable (test_mode),
    .gated_clk   (hi_clk)
  );

  // Internal nets
  logic         tag_read;
  logic [5:0]   tag_set;
  logic [59:0]  cmp_key;
  logic [3:0]   cmp_valid_lo;
  logic [3:0]   cmp_valid_hi;
  logic         cmp_lookup;
  logic [3:0]   match_lo;
  logic [3:0]   dom_match_lo;
  logic [3:0]   hit_count_lo;
  logic [511:0] line_lo;
  logic [3:0]   victim_owner_lo;
  logic [1:0]   scan_out_lo;
  logic [3:0]   match_hi_raw;
  logic [3:0]   dom_match_hi_raw;
  logic [3:0]   hit_count_hi_raw;
  logic [511:0] line_hi_raw;
  logic [3:0]   victim_owner_hi_raw;
  logic [1:0]   scan_out_hi_raw;
  logic [3:0]   match_hi;
  logic [3:0]   dom_match_hi;
  logic [3:0]   hit_count_hi;
  logic [511:0] line_hi;
  logic [3:0]   victim_owner_hi;
  logic [1:0]   scan_out_hi;

  logic         fill_pending;
  logic         fill_pending_next;
  logic         fill_nonempty;
  logic         fill_issue;
  logic         fill_release;
  logic [47:0]  head_vaddr;
  logic [11:0]  head_ctx;
  logic [3:0]   head_dom;
  logic [1:0]   head_priv;
  logic [3:0]   head_count;
  logic [3:0]   head_deliver_count;
  logic         head_install_ok;
  logic         head_deliver_ok;
  logic [511:0] head_uops;

  logic [3:0]   s1_dom;
  logic         s2_fill;
  logic [3:0]   s2_dom;
  logic [7:0]   s2_valid_row;
  logic [6:0]   s2_lru_row;
  logic         fill_install;
  logic [2:0]   fill_victim;
  logic         fill_write_lo;
  logic         fill_write_hi;
  logic [3:0]   fill_way;
  logic [63:0]  fill_entry;

  logic         inval_busy;
  logic         inval_busy_next;
  logic         walk_issue;
  logic [5:0]   walk_set;
  logic [3:0]   walk_dom;
  logic         clear_all;
  logic         clear_dom;
  logic [3:0]   clear_dom_id;
  logic         command_mark;
  logic         drop_now;
  logic [3:0]   drop_dom;
  logic         walk_drop;
  logic         power_mark;
  logic         fill_ahead_command;
  logic         fill_ahead_power;
  logic         ahead_command;
  logic         ahead_power;
  logic         pipe_empty;

  logic         hi_on;
  logic         power_draining;
  logic         power_hold_next;
  logic         hi_clear_pulse;
  logic         hi_reset;
  logic         hi_rst_n;
  logic         clear_hi;
  logic         hold_next;

  logic         out_valid;
  logic [3:0]   out_count;
  logic [511:0] out_uops;
  logic [3:0]   sent_count;

  logic [7:0]       way_disable;
  logic             way_disable_flush;
  logic [16*8-1:0]  dom_allow;
  logic [16*10-1:0] dom_quota;
  logic [16*10-1:0] dom_occupancy;
  logic             hit_inc;
  logic [3:0]       hit_dom;
  logic             fill_inc;
  logic [3:0]       fill_dom;
  logic             drop_inc;

  assign hold_next = inval_busy_next | power_hold_next;
  assign clear_hi = iso_q | hi_clear_pulse;
  assign hi_rst_n = rst_q_n & ~hi_reset;
  assign fill_entry = {head_count, head_vaddr[4:0], head_priv, head_dom, head_ctx, head_vaddr[47:11]};

  // Lookup pipeline
  uoc_lookup #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_lookup (
    .clk                (clk),
    .rst_n              (rst_q_n),
    .rst_pin_n          (rst_n),
    .flush              (flush_q),
    .flush_pin          (fe_flush),
    .iso                (iso_q),
    .hi_on              (hi_on),
    .way_disable        (way_disable),
    .fe_req_valid       (fe_req_valid),
    .fe_req_ready       (fe_req_ready),
    .fe_req_vaddr       (fe_req_vaddr),
    .fe_req_ctx         (fe_req_ctx),
    .fe_req_dom         (fe_req_dom),
    .fe_req_priv        (fe_req_priv),
    .fe_req_limit       (fe_req_limit),
    .fe_rsp_valid       (fe_rsp_valid),
    .fe_rsp_hit         (fe_rsp_hit),
    .fe_rsp_count       (fe_rsp_count),
    .fill_pending       (fill_pending),
    .fill_pending_next  (fill_pending_next),
    .fill_vaddr         (head_vaddr),
    .fill_ctx           (head_ctx),
    .fill_dom           (head_dom),
    .fill_priv          (head_priv),
    .fill_deliver_ok    (head_deliver_ok),
    .fill_deliver_count (head_deliver_count),
    .fill_uops          (head_uops),
    .fill_issue         (fill_issue),
    .fill_release       (fill_release),
    .command_busy       (inval_busy),
    .power_draining     (power_draining),
    .fill_ahead_command (fill_ahead_command),
    .fill_ahead_power   (fill_ahead_power),
    .hold_next          (hold_next),
    .walk_issue         (walk_issue),
    .walk_set           (walk_set),
    .walk_dom           (walk_dom),
    .clear_all          (clear_all),
    .clear_hi           (clear_hi),
    .pipe_empty         (pipe_empty),
    .tag_read           (tag_read),
    .tag_set            (tag_set),
    .cmp_key            (cmp_key),
    .cmp_valid_lo       (cmp_valid_lo),
    .cmp_valid_hi       (cmp_valid_hi),
    .cmp_lookup         (cmp_lookup),
    .match_lo           (match_lo),
    .match_hi           (match_hi),
    .dom_match_lo       (dom_match_lo),
    .dom_match_hi       (dom_match_hi),
    .hit_count_lo       (hit_count_lo),
    .hit_count_hi       (hit_count_hi),
    .line_lo            (line_lo),
    .line_hi            (line_hi),
    .s1_dom             (s1_dom),
    .s2_fill            (s2_fill),
    .s2_dom             (s2_dom),
    .s2_valid_row       (s2_valid_row),
    .s2_lru_row         (s2_lru_row),
    .fill_install       (fill_install),
    .fill_victim        (fill_victim),
    .out_valid          (out_valid),
    .out_count          (out_count),
    .out_uops           (out_uops),
    .sent_count         (sent_count),
    .hit_inc            (hit_inc),
    .hit_dom            (hit_dom)
  );

  // Fill buffer
  uoc_fill_buffer u_fill (
    .clk                (clk),
    .rst_n              (rst_q_n),
    .rst_pin_n          (rst_n),
    .flush              (flush_q),
    .fl_valid           (fl_valid),
    .fl_ready           (fl_ready),
    .fl_vaddr           (fl_vaddr),
    .fl_ctx             (fl_ctx),
    .fl_dom             (fl_dom),
    .fl_priv            (fl_priv),
    .fl_count           (fl_count),
    .fl_deliver         (fl_deliver),
    .fl_first           (fl_first),
    .fl_last            (fl_last),
    .fl_uops            (fl_uops),
    .command_mark       (command_mark),
    .power_mark         (power_mark),
    .drop_now           (drop_now),
    .drop_dom           (drop_dom),
    .walk_drop          (walk_drop),
    .walk_dom           (walk_dom),
    .issue              (fill_issue),
    .release_head       (fill_release),
    .pending            (fill_pending),
    .pending_next       (fill_pending_next),
    .nonempty           (fill_nonempty),
    .head_ahead_command (fill_ahead_command),
    .head_ahead_power   (fill_ahead_power),
    .ahead_command      (ahead_command),
    .ahead_power        (ahead_power),
    .head_vaddr         (head_vaddr),
    .head_ctx           (head_ctx),
    .head_dom           (head_dom),
    .head_priv          (head_priv),
    .head_count         (head_count),
    .head_deliver_count (head_deliver_count),
    .head_install_ok    (head_install_ok),
    .head_deliver_ok    (head_deliver_ok),
    .head_uops          (head_uops)
  );

  // Allocator
  uoc_allocator u_alloc (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .iso             (iso_q),
    .hi_on           (hi_on),
    .way_disable     (way_disable),
    .dom_allow       (dom_allow),
    .dom_quota       (dom_quota),
    .dom_occupancy   (dom_occupancy),
    .s1_dom          (s1_dom),
    .s2_fill         (s2_fill),
    .s2_dom          (s2_dom),
    .s2_valid_row    (s2_valid_row),
    .s2_lru_row      (s2_lru_row),
    .install_ok      (head_install_ok),
    .match_lo        (match_lo),
    .match_hi        (match_hi),
    .dom_match_lo    (dom_match_lo),
    .dom_match_hi    (dom_match_hi),
    .fill_install    (fill_install),
    .fill_victim     (fill_victim),
    .fill_write_lo   (fill_write_lo),
    .fill_write_hi   (fill_write_hi),
    .fill_way        (fill_way),
    .victim_owner_lo (victim_owner_lo),
    .victim_owner_hi (victim_owner_hi),
    .fill_inc        (fill_inc),
    .fill_dom        (fill_dom),
    .drop_inc        (drop_inc),
    .clear_all       (clear_all),
    .clear_hi        (clear_hi),
    .clear_dom       (clear_dom),
    .clear_dom_id    (clear_dom_id)
  );

  // Invalidate engine
  uoc_invalidate u_inval (
    .clk               (clk),
    .rst_n             (rst_q_n),
    .rst_pin_n         (rst_n),
    .dc_valid          (dc_valid),
    .dc_ready          (dc_ready),
    .dc_op             (dc_op),
    .dc_dom            (dc_dom),
    .dc_done           (dc_done),
    .way_disable_flush (way_disable_flush),
    .pipe_empty        (pipe_empty),
    .ahead_beats       (ahead_command),
    .busy              (inval_busy),
    .busy_next         (inval_busy_next),
    .walk_issue        (walk_issue),
    .walk_set          (walk_set),
    .walk_dom          (walk_dom),
    .clear_all         (clear_all),
    .clear_dom         (clear_dom),
    .clear_dom_id      (clear_dom_id),
    .command_mark      (command_mark),
    .drop_now          (drop_now),
    .drop_dom          (drop_dom),
    .walk_drop         (walk_drop)
  );

  // Power controller
  uoc_power_ctrl u_power (
    .clk             (clk),
    .rst_n           (rst_q_n),
    .iso             (iso_q),
    .pm_sw_off_req   (pm_sw_off_req),
    .pm_sw_off_ack   (pm_sw_off_ack),
    .pipe_empty      (pipe_empty),
    .inval_busy      (inval_busy),
    .ahead_beats     (ahead_power),
    .hi_on           (hi_on),
    .draining        (power_draining),
    .hold_next       (power_hold_next),
    .power_mark      (power_mark),
    .hi_clear        (hi_clear_pulse),
    .hi_clock_enable (hi_clock_enable),
    .hi_reset        (hi_reset)
  );

  // Way groups
  uoc_way_group u_wg_lo (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .tag_read     (tag_read),
    .tag_set      (tag_set),
    .cmp_key      (cmp_key),
    .cmp_valid    (cmp_valid_lo),
    .cmp_lookup   (cmp_lookup),
    .match        (match_lo),
    .dom_match    (dom_match_lo),
    .hit_count    (hit_count_lo),
    .line         (line_lo),
    .fill_write   (fill_write_lo),
    .fill_way     (fill_way),
    .fill_set     (head_vaddr[10:5]),
    .fill_entry   (fill_entry),
    .fill_data    (head_uops),
    .victim_owner (victim_owner_lo),
    .scan_out     (scan_out_lo)
  );

  uoc_way_group u_wg_hi (
    .clk          (hi_clk),
    .rst_n        (hi_rst_n),
    .tag_read     (tag_read),
    .tag_set      (tag_set),
    .cmp_key      (cmp_key),
    .cmp_valid    (cmp_valid_hi),
    .cmp_lookup   (cmp_lookup),
    .match        (match_hi_raw),
    .dom_match    (dom_match_hi_raw),
    .hit_count    (hit_count_hi_raw),
    .line         (line_hi_raw),
    .fill_write   (fill_write_hi),
    .fill_way     (fill_way),
    .fill_set     (head_vaddr[10:5]),
    .fill_entry   (fill_entry),
    .fill_data    (head_uops),
    .victim_owner (victim_owner_hi_raw),
    .scan_out     (scan_out_hi_raw)
  );

  // Clamps on everything that leaves the switched domain
  uoc_clamp #(
    .WIDTH (530)
  ) u_clamp (
    .in    ({line_hi_raw, match_hi_raw, dom_match_hi_raw, victim_owner_hi_raw, hit_count_hi_raw, scan_out_hi_raw}),
    .clamp (clamp_enable),
    .out   ({line_hi, match_hi, dom_match_hi, victim_owner_hi, hit_count_hi, scan_out_hi})
  );

  // Op queue
  uoc_op_queue #(
    .QUEUE_DEPTH    (QUEUE_DEPTH),
    .RENAME_CREDITS (RENAME_CREDITS)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_q_n),
    .flush        (flush_q),
    .in_valid     (out_valid),
    .in_count     (out_count),
    .in_uops      (out_uops),
    .sent_count   (sent_count),
    .rn_uop_valid (rn_uop_valid),
    .rn_uop       (rn_uop),
    .rn_credit    (rn_credit)
  );

  // Configuration and counters
  uoc_axi_regs u_regs (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_q_n),
    .rst_pin_n         (rst_n),
    .s_axi_aresetn     (s_axi_aresetn),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .way_disable       (way_disable),
    .way_disable_flush (way_disable_flush),
    .dom_allow         (dom_allow),
    .dom_quota         (dom_quota),
    .dom_occupancy     (dom_occupancy),
    .hit_inc           (hit_inc),
    .hit_dom           (hit_dom),
    .fill_inc          (fill_inc),
    .fill_dom          (fill_dom),
    .drop_inc          (drop_inc),
    .status            ({fill_nonempty, inval_busy, iso_q, pm_sw_off_ack})
  );

  // Scan chains are stitched after the floorplan. Only the upper group's two chains leave through the clamp.
  assign scan_out = {scan_out_hi, 16'd0};

endmodule
