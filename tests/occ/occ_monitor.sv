// OCC output monitor

module occ_monitor #(
  parameter string NAME = "core",
  parameter real   SCAN_PERIOD = 10.0
) (
  input logic clk_out,
  input logic test_mode,
  input logic scan_en,
  input logic checking,
  input logic [1:0] expect_source,
  input var real func_period,
  input var real func_rise,
  input var real scan_rise
);

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_FUNC = 2'd1;
  localparam logic [1:0] SOURCE_SCAN = 2'd2;
  localparam logic [1:0] SOURCE_ANY = 2'd3;

  int  errors;
  int  phases;
  int  func_pulses;
  int  scan_pulses;
  int  stray_pulses;
  real worst_ratio = 1.0e9;
  real worst_time;

  real        last_rise = -1.0;
  real        last_fall = -1.0;
  logic [1:0] rise_source;

  function automatic real period_of(logic [1:0] source);
    if (source == SOURCE_FUNC) begin
      return func_period;
    end
    if (source == SOURCE_SCAN) begin
      return SCAN_PERIOD;
    end
    // Hold an edge made by a select change to the longer period
    return (func_period > SCAN_PERIOD) ? func_period : SCAN_PERIOD;
  endfunction

  function automatic string source_name(logic [1:0] source);
    case (source)
      SOURCE_FUNC: return "func";
      SOURCE_SCAN: return "scan";
      default:     return "select";
    endcase
  endfunction

  task automatic judge(string kind, real length, logic [1:0] source);
    real ratio;
    ratio = length / period_of(source);
    phases++;
    if (ratio < worst_ratio) begin
      worst_ratio = ratio;
      worst_time = $realtime;
    end
    if (ratio < 0.45) begin
      errors++;
      $display("occ %s: FAIL %s phase of %.3f ns before %.3f ns is %.1f%% of the %s period",
               NAME, kind, length, $realtime, 100.0 * ratio, source_name(source));
    end
  endtask

  // Reset the window counts at each capture start
  task automatic clear_counts();
    func_pulses = 0;
    scan_pulses = 0;
    stray_pulses = 0;
  endtask

  // Measure each phase and attribute each rising edge to its source
  always @(posedge clk_out) begin
    if (func_rise == $realtime) begin
      rise_source = SOURCE_FUNC;
    end else if (scan_rise == $realtime) begin
      rise_source = SOURCE_SCAN;
    end else begin
      rise_source = SOURCE_NONE;
    end
    if (checking && last_fall >= 0.0) begin
      judge("low", $realtime - last_fall, rise_source);
    end
    if (checking) begin
      if (rise_source == SOURCE_FUNC) begin
        func_pulses++;
      end else if (rise_source == SOURCE_SCAN) begin
        scan_pulses++;
      end else begin
        stray_pulses++;
      end
      if (expect_source != SOURCE_ANY && rise_source != expect_source) begin
        errors++;
        $display("occ %s: FAIL %s edge at %.3f ns where only %s edges may pass",
                 NAME, source_name(rise_source), $realtime, source_name(expect_source));
      end
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if (checking && last_rise >= 0.0) begin
      judge("high", $realtime - last_rise, rise_source);
    end
    last_fall = $realtime;
  end

  // Flag an unknown output
  always @(clk_out) begin
    if (checking && $isunknown(clk_out)) begin
      errors++;
      $display("occ %s: FAIL clk_out unknown at %.3f ns", NAME, $realtime);
    end
  end

endmodule
