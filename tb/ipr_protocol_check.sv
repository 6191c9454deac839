// ============================================================================
// ipr_protocol_check.sv : port protocol assertions of ipr
// ============================================================================

module ipr_protocol_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         judge,
  input  logic         cfg_judge,
  input  logic         coef_valid,
  input  logic         coef_ready,
  input  logic         coef_header,
  input  logic [127:0] coef_data,
  input  logic         inter_valid,
  input  logic         inter_ready,
  input  logic         inter_mb_start,
  input  logic         inter_pic_start,
  input  logic [2:0]   inter_pic_id,
  input  logic [127:0] inter_data,
  input  logic         recon_valid,
  input  logic         recon_ready,
  input  logic [4:0]   recon_block,
  input  logic         recon_pic_start,
  input  logic         recon_mb_end,
  input  logic         recon_pic_end,
  input  logic [127:0] recon_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output int           violations
);

  initial violations = 0;

  function automatic void violation(input string text);
    violations++;
    $display("PROTOCOL ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Valid/ready streams
  // ==========================================================================

  // Sources on the inputs stay up through a core reset, as an upstream unit would
  recon_held: assert property (@(posedge clk) disable iff (!rst_n || !judge)
      recon_valid && !recon_ready |=> recon_valid)
    else violation("recon_valid fell before its block was taken");

  recon_stable: assert property (@(posedge clk) disable iff (!rst_n || !judge)
      recon_valid && !recon_ready |=> $stable({recon_block, recon_pic_start, recon_mb_end, recon_pic_end, recon_data}))
    else violation("recon_* changed while recon_ready was 0");

  coef_held: assert property (@(posedge clk) disable iff (!judge)
      coef_valid && !coef_ready |=> coef_valid && $stable({coef_header, coef_data}))
    else violation("testbench coefficient source dropped or changed a beat");

  inter_held: assert property (@(posedge clk) disable iff (!judge)
      inter_valid && !inter_ready |=> inter_valid && $stable({inter_mb_start, inter_pic_start, inter_pic_id, inter_data}))
    else violation("testbench inter source dropped or changed a beat");

  // ==========================================================================
  // Known control outputs
  // ==========================================================================

  always @(posedge clk) begin
    if (judge && rst_n) begin
      core_known: assert (!$isunknown({coef_ready, inter_ready, recon_valid}))
        else violation("coef_ready, inter_ready or recon_valid is unknown");
      if (recon_valid) begin
        recon_known: assert (!$isunknown({recon_block, recon_pic_start, recon_mb_end, recon_pic_end}))
          else violation("recon sideband is unknown while recon_valid is 1");
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_judge && cfg_rst_n) begin
      ack_known: assert (!$isunknown(reg_ack))
        else violation("reg_ack is unknown");
    end
  end

  // ==========================================================================
  // Ports held off in reset
  // ==========================================================================

  // The first edge after an assertion is not judged, because the port flops
  // take the synchronized reset on that edge. After the release the port
  // flops still see the synchronized reset on the first two edges, so the
  // values sampled up to the third edge are judged.
  localparam int QUIET_EDGES = 3;

  int core_quiet_edges = 0;
  int cfg_quiet_edges  = 0;

  always @(posedge clk) begin
    if (judge && core_quiet_edges > 0) begin
      core_quiet: assert (!coef_ready && !inter_ready && !recon_valid)
        else violation($sformatf("coef_ready %b inter_ready %b recon_valid %b during core reset or before its release has passed the synchronizer",
                                 coef_ready, inter_ready, recon_valid));
    end
    core_quiet_edges <= !rst_n ? QUIET_EDGES : (core_quiet_edges > 0 ? core_quiet_edges - 1 : 0);
  end

  always @(posedge cfg_clk) begin
    if (cfg_judge && cfg_quiet_edges > 0) begin
      cfg_quiet: assert (!reg_ack)
        else violation("reg_ack is 1 during register-port reset or before its release has passed the synchronizer");
    end
    cfg_quiet_edges <= !cfg_rst_n ? QUIET_EDGES : (cfg_quiet_edges > 0 ? cfg_quiet_edges - 1 : 0);
  end

  // ==========================================================================
  // Macroblock framing on the output
  // ==========================================================================

  logic [23:0] blocks_seen = '0;
  int          block_count = 0;

  always @(posedge clk) begin
    if (judge && recon_valid && recon_ready) begin
      block_range: assert (recon_block < 5'd24)
        else violation($sformatf("block index %0d is out of range", recon_block));
      if (recon_block < 5'd24) begin
        block_once: assert (!blocks_seen[recon_block])
          else violation($sformatf("block %0d left twice in one macroblock", recon_block));
        blocks_seen[recon_block] = 1'b1;
      end
      pic_start_place: assert (!recon_pic_start || block_count == 0)
        else violation($sformatf("recon_pic_start on block %0d of 24 in a macroblock", block_count + 1));
      block_count++;
      mb_end_place: assert (recon_mb_end == (block_count == 24))
        else violation($sformatf("recon_mb_end is %b on block %0d of 24 in a macroblock",
                                 recon_mb_end, block_count));
      pic_end_place: assert (!recon_pic_end || recon_mb_end)
        else violation("recon_pic_end without recon_mb_end");
      if (recon_mb_end || block_count >= 24) begin
        blocks_seen = '0;
        block_count = 0;
      end
    end
    if (!rst_n) begin
      blocks_seen = '0;
      block_count = 0;
    end
  end

  // ==========================================================================
  // Register handshake
  // ==========================================================================

  req_held: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !cfg_judge)
      reg_req && !reg_ack |=> reg_req && $stable({reg_we, reg_addr, reg_wdata}))
    else violation("testbench dropped or changed a register request before reg_ack");

  ack_after_req: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !cfg_judge)
      $rose(reg_ack) |-> reg_req)
    else violation("reg_ack rose without reg_req");

  ack_held: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !cfg_judge)
      reg_ack && reg_req |=> reg_ack)
    else violation("reg_ack fell while reg_req was still 1");

  rdata_stable: assert property (@(posedge cfg_clk) disable iff (!cfg_rst_n || !cfg_judge)
      reg_ack && reg_req |=> !reg_ack || $stable(reg_rdata))
    else violation("reg_rdata changed while reg_ack was 1");

endmodule
