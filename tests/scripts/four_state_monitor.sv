// Unknown control outputs of the top-level bench's device, after each reset has acted
module four_state_monitor;

  // Each domain is judged from the point where its reset is defined to act: the third
  // core_clk edge with core_rst_n low, and fabric_rst_n low at all for the AHB-Lite
  // outputs, which the pin forces without a clock.
  int core_low_edges = 0;
  bit core_acted = 1'b0;
  bit fabric_acted = 1'b0;
  int core_samples = 0;
  int fabric_samples = 0;
  int failures = 0;
  int early_unknown = 0;

  always @(posedge croaker_wge_tb.dut.core_clk) begin
    if (croaker_wge_tb.dut.core_rst_n === 1'b0) begin
      core_low_edges <= core_low_edges + 1;
      if (core_low_edges >= 2) begin
        core_acted <= 1'b1;
      end
    end
    else begin
      core_low_edges <= 0;
    end
  end

  always @(croaker_wge_tb.dut.fabric_rst_n) begin
    if (croaker_wge_tb.dut.fabric_rst_n === 1'b0) begin
      fabric_acted = 1'b1;
    end
  end

  // Core outputs, sampled mid-cycle
  always @(negedge croaker_wge_tb.dut.core_clk) begin
    if (core_acted) begin
      core_samples++;
      check("fill_ready", croaker_wge_tb.dut.fill_ready);
      check("drain_valid", croaker_wge_tb.dut.drain_valid);
      check("drain_last", croaker_wge_tb.dut.drain_last);
    end
  end

  // AHB-Lite outputs, at both fabric_clk edges
  always @(croaker_wge_tb.dut.fabric_clk) begin
    if (fabric_acted) begin
      fabric_samples++;
      check("ahb_hreadyout", croaker_wge_tb.dut.ahb_hreadyout);
      check("ahb_hresp", croaker_wge_tb.dut.ahb_hresp);
    end
    else if ((unknown(croaker_wge_tb.dut.ahb_hreadyout) || unknown(croaker_wge_tb.dut.ahb_hresp)) && early_unknown < 4) begin
      early_unknown++;
      $display("four_state: note: at %0t, before fabric_rst_n was low, fabric_rst_n=%b ahb_hreadyout=%b ahb_hresp=%b",
               $time, croaker_wge_tb.dut.fabric_rst_n, croaker_wge_tb.dut.ahb_hreadyout, croaker_wge_tb.dut.ahb_hresp);
    end
  end

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit is known,
  // so each bit is compared on its own.
  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic check(string name, logic value);
    if (unknown(value)) begin
      failures++;
      if (failures <= 10) begin
        $display("FOUR_STATE FAIL %s is %b at %0t", name, value, $time);
      end
    end
  endtask

  final begin
    if (!core_acted || !fabric_acted || core_samples == 0 || fabric_samples == 0) begin
      $display("FOUR_STATE FAIL no sample after both resets (core %0d, fabric %0d)", core_samples, fabric_samples);
    end
    else if (failures != 0) begin
      $display("FOUR_STATE FAIL %0d unknown values in %0d core and %0d fabric samples", failures, core_samples, fabric_samples);
    end
    else begin
      $display("FOUR_STATE PASS %0d core and %0d fabric samples", core_samples, fabric_samples);
    end
  end

endmodule
