// Signals of every port of larkana_uoc, and the block connected to them by name

logic         clk = 1'b0;
logic         rst_n = 1'b0;
logic         aclk_en;
logic         fe_req_valid = 1'b0;
logic         fe_req_ready;
logic [47:0]  fe_req_vaddr = '0;
logic [11:0]  fe_req_ctx = '0;
logic [3:0]   fe_req_dom = '0;
logic [1:0]   fe_req_priv = '0;
logic [3:0]   fe_req_limit = '0;
logic         fe_rsp_valid;
logic         fe_rsp_hit;
logic [3:0]   fe_rsp_count;
logic         fe_flush = 1'b0;
logic         fl_valid = 1'b0;
logic         fl_ready;
logic [47:0]  fl_vaddr = '0;
logic [11:0]  fl_ctx = '0;
logic [3:0]   fl_dom = '0;
logic [1:0]   fl_priv = '0;
logic [3:0]   fl_count = '0;
logic [3:0]   fl_deliver = '0;
logic         fl_first = 1'b0;
logic         fl_last = 1'b0;
logic [511:0] fl_uops = '0;
logic         dc_valid = 1'b0;
logic         dc_ready;
logic         dc_op = 1'b0;
logic [3:0]   dc_dom = '0;
logic         dc_done;
logic [7:0]   rn_uop_valid;
logic [511:0] rn_uop;
logic [3:0]   rn_credit = '0;
logic         s_axi_aresetn = 1'b0;
logic         s_axi_awvalid = 1'b0;
logic         s_axi_awready;
logic [11:0]  s_axi_awaddr = '0;
logic [2:0]   s_axi_awprot = '0;
logic         s_axi_wvalid = 1'b0;
logic         s_axi_wready;
logic [31:0]  s_axi_wdata = '0;
logic [3:0]   s_axi_wstrb = '0;
logic         s_axi_bvalid;
logic         s_axi_bready = 1'b0;
logic [1:0]   s_axi_bresp;
logic         s_axi_arvalid = 1'b0;
logic         s_axi_arready;
logic [11:0]  s_axi_araddr = '0;
logic [2:0]   s_axi_arprot = '0;
logic         s_axi_rvalid;
logic         s_axi_rready = 1'b0;
logic [31:0]  s_axi_rdata;
logic [1:0]   s_axi_rresp;
logic         pm_sw_off_req = 1'b0;
logic         pm_sw_off_ack;
logic         pm_iso_en = 1'b0;
logic         scan_en = 1'b0;
logic         test_mode = 1'b0;
logic [17:0]  scan_in = '0;
logic [17:0]  scan_out;

larkana_uoc dut (.*);

// Unknown bits on the outputs
// The data lanes of rn_uop count only while their valid bit is set, and s_axi_rdata only while
// s_axi_rvalid is high. scan_out is checked only where scan_mask has ones, because outside scan shift it
// shows the last flop of each chain, and most of those have no reset.
function automatic string unknown_outputs(logic [17:0] scan_mask);
  string found = "";
  if ($isunknown(fe_req_ready)) found = {found, " fe_req_ready"};
  if ($isunknown(fe_rsp_valid)) found = {found, " fe_rsp_valid"};
  if ($isunknown(fe_rsp_hit)) found = {found, " fe_rsp_hit"};
  if ($isunknown(fe_rsp_count)) found = {found, " fe_rsp_count"};
  if ($isunknown(fl_ready)) found = {found, " fl_ready"};
  if ($isunknown(dc_ready)) found = {found, " dc_ready"};
  if ($isunknown(dc_done)) found = {found, " dc_done"};
  if ($isunknown(rn_uop_valid)) found = {found, " rn_uop_valid"};
  for (int lane = 0; lane < 8; lane++) begin
    if (rn_uop_valid[lane] !== 1'b0 && $isunknown(rn_uop[64*lane +: 64])) begin
      found = {found, $sformatf(" rn_uop[lane %0d]", lane)};
    end
  end
  if ($isunknown(s_axi_awready)) found = {found, " s_axi_awready"};
  if ($isunknown(s_axi_wready)) found = {found, " s_axi_wready"};
  if ($isunknown(s_axi_bvalid)) found = {found, " s_axi_bvalid"};
  if ($isunknown(s_axi_bresp)) found = {found, " s_axi_bresp"};
  if ($isunknown(s_axi_arready)) found = {found, " s_axi_arready"};
  if ($isunknown(s_axi_rvalid)) found = {found, " s_axi_rvalid"};
  if ($isunknown(s_axi_rresp)) found = {found, " s_axi_rresp"};
  if (s_axi_rvalid !== 1'b0 && $isunknown(s_axi_rdata)) found = {found, " s_axi_rdata"};
  if ($isunknown(pm_sw_off_ack)) found = {found, " pm_sw_off_ack"};
  if ($isunknown(scan_out & scan_mask)) found = {found, " scan_out"};
  return found;
endfunction
