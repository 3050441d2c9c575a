// Pulses of one clock controller's output in test mode, per capture trigger and while shifting
module capture_pulse_monitor #(
  parameter string NAME = "core",
  parameter int SYNC_STAGES = 2
) (
  input logic func_clk,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic trigger,
  input logic pulse
);

  int expected_pulses = 2;
  int failures = 0;

  realtime func_edge_ns = -1.0;
  realtime scan_edge_ns = -1.0;
  int edges_since_trigger = 0;
  int edges_in_test_mode = 0;

  // capture windows
  int triggers = 0;
  bit window = 1'b0;
  realtime trigger_ns;
  realtime rises[$];
  int rise_edges[$];
  realtime highs[$];

  // everything else in test mode
  int entry_edges = 0;
  int stray_edges = 0;
  int shift_functional_edges = 0;
  int shift_scan_edges = 0;
  int shift_scan_clocks = 0;

  initial void'($value$plusargs("capture_pulses=%d", expected_pulses));

  function automatic void failure(string text);
    failures++;
    $display("CAPTURE FAIL %s %0.3f ns %s", NAME, $realtime, text);
  endfunction

  always @(posedge func_clk) begin
    func_edge_ns = $realtime;
    edges_since_trigger++;
    if (test_mode === 1'b1) edges_in_test_mode++;
  end

  always @(posedge scan_clk) begin
    scan_edge_ns = $realtime;
    if (test_mode === 1'b1 && scan_en === 1'b1) shift_scan_clocks++;
  end

  always @(posedge test_mode) edges_in_test_mode = 0;

  function automatic void close_window();
    string line;
    if (!window) return;
    window = 1'b0;
    line = $sformatf("CAPTURE %s trigger %0d at %0.3f ns: %0d pulses", NAME, triggers, trigger_ns, rises.size());
    foreach (rises[i])
      line = {line, $sformatf(" [edge %0d, +%0.4f ns, high %0.4f ns]", rise_edges[i], rises[i] - trigger_ns,
                              i < highs.size() ? highs[i] : -1.0)};
    if (rises.size() >= 2) line = {line, $sformatf(" spacing %0.4f ns", rises[1] - rises[0])};
    $display("%s", line);
    if (rises.size() != expected_pulses)
      failure($sformatf("trigger %0d at %0.3f ns gave %0d pulses, expected %0d", triggers, trigger_ns, rises.size(),
                        expected_pulses));
  endfunction

  // a capture trigger opens a window that the next trigger or the start of a shift closes
  always @(posedge trigger) begin
    if (test_mode === 1'b1 && scan_en === 1'b0) begin
      close_window();
      triggers++;
      window = 1'b1;
      trigger_ns = $realtime;
      edges_since_trigger = 0;
      rises.delete();
      rise_edges.delete();
      highs.delete();
    end
  end

  always @(posedge scan_en) close_window();

  // Each rising edge is classified a picosecond later, once every clock edge of the same instant has been seen.
  // Edges in functional mode are not counted.
  always @(posedge pulse) begin
    realtime at;
    logic in_test;
    logic shifting;
    at = $realtime;
    in_test = test_mode;
    shifting = test_mode === 1'b1 && scan_en === 1'b1;
    #(0.001);
    if (in_test === 1'b1 && shifting) begin
      if (at == scan_edge_ns) shift_scan_edges++;
      else begin
        shift_functional_edges++;
        failure($sformatf("edge at %0.3f ns while shifting, not on a scan_clk edge", at));
      end
    end else if (in_test === 1'b1 && at == func_edge_ns && window) begin
      rises.push_back(at);
      rise_edges.push_back(edges_since_trigger);
    end else if (in_test === 1'b1 && at == func_edge_ns && triggers == 0 && edges_in_test_mode <= SYNC_STAGES) begin
      // Until its synchronizer has seen test mode, the controller still passes the functional clock
      entry_edges++;
      $display("CAPTURE %s entering test mode: functional edge %0d at %0.3f ns", NAME, edges_in_test_mode, at);
    end else if (in_test === 1'b1) begin
      stray_edges++;
      failure($sformatf("edge at %0.3f ns outside a capture window (%s)", at,
                        at == func_edge_ns ? "functional edge" : at == scan_edge_ns ? "scan edge" : "no clock edge"));
    end
  end

  always @(negedge pulse)
    if (window && rises.size() > highs.size()) highs.push_back($realtime - rises[rises.size() - 1]);

  final begin
    close_window();
    $display("CAPTURE %s shifting: %0d functional edges, %0d scan edges of %0d scan_clk edges", NAME,
             shift_functional_edges, shift_scan_edges, shift_scan_clocks);
    $display("CAPTURE %s triggers %0d, edges on entering test mode %0d, other edges %0d", NAME, triggers,
             entry_edges, stray_edges);
    if (triggers == 0) failure("no capture trigger seen");
    if (shift_scan_clocks == 0) failure("no shift seen");
    if (shift_scan_edges != shift_scan_clocks)
      failure($sformatf("%0d scan edges passed while shifting, of %0d", shift_scan_edges, shift_scan_clocks));
    if (failures == 0) $display("CAPTURE %s PASS", NAME);
    else $display("CAPTURE %s FAIL %0d", NAME, failures);
  end

endmodule
