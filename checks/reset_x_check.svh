// ---------------------------------------------------------------------------
// reset_x_check.svh
// Unknown control output tally for the reset benches
// ---------------------------------------------------------------------------
// Included in a bench module that declares core_clk, release_ps, check_ps
// and a function check_all(report) calling check() on each control output.
// A bench with a required value calls violation() where it is not met.

// Unknown outputs, each reported once
int unsigned unknown_count = 0;
int unsigned failures = 0;
string       reported[$];

function automatic void check(string name, logic unknown, bit report);
  bit seen = 1'b0;
  if (unknown) begin
    unknown_count++;
    foreach (reported[i]) begin
      seen |= reported[i] == name;
    end
    if (report && !seen) begin
      reported.push_back(name);
      failures++;
      $display("unknown  %-26s at %0d ps", name, $time);
    end
  end
endfunction

// Required values that were not met, each reported by the bench once
int unsigned violations = 0;

function automatic void violation(string text);
  violations++;
  $display("violated %s at %0d ps", text, $time);
endfunction

// Samples on every core_clk fall after release
bit          checking = 1'b0;
int unsigned samples = 0;

always @(negedge core_clk) begin
  if (checking) begin
    samples++;
    check_all(1'b1);
  end
end

// A two-state simulation would pass without checking anything
task automatic check_power_up(string level);
  check_all(1'b0);
  $display("unknown before reset: %0d control outputs", unknown_count);
  if (unknown_count == 0) begin
    $display("RESET X FAIL %s: nothing unknown before reset, not a four-state run", level);
    $finish;
  end
endtask

task automatic sample_after_release();
  #(release_ps);
  checking = 1'b1;
  #(check_ps);
  checking = 1'b0;
  $display("checked  %0d samples from %0d ps", samples, $time - check_ps);
endtask

task automatic verdict(string level);
  if (failures == 0 && violations == 0 && samples > 0) begin
    $display("RESET X PASS %s", level);
  end else if (violations == 0) begin
    $display("RESET X FAIL %s: %0d control outputs unknown after reset", level, failures);
  end else begin
    $display("RESET X FAIL %s: %0d control outputs unknown and %0d requirements violated after reset",
             level, failures, violations);
  end
  $finish;
endtask

task automatic check_after_release(string level);
  sample_after_release();
  verdict(level);
endtask
